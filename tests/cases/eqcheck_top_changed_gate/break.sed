# The NAND of desc_valid and desc_ready in the descriptor queue becomes a NOR; the equivalence check must fail.
s/^ NAND2\(x[0-9a-z]*_ASAP7_75t_[A-Z]* _130830_ (\.A(\)/ NOR2\1/
