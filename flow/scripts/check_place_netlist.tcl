# Netlist of a saved layout, for the gate-level simulations of the scan chains and resets.
read_db $::env(DB_IN)
if {[ord::get_db_block] eq "NULL"} {
  utl::error FLW 971 "$::env(DB_IN) holds no design"
}
write_verilog $::env(NETLIST_OUT)
