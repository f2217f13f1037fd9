# A layout database from a DEF and its LEFs, for the failing cases of the database checks.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
write_db $::env(CASE_DB)
