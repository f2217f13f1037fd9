# The AOI21 that feeds the descriptor queue's desc_ready register becomes an OAI21; the equivalence check must fail.
s/^ AOI21\(x[0-9a-z]*_ASAP7_75t_[A-Z]* _165160_ (\.A1(\)/ OAI21\1/
