# Before the global placement, with the pins placed: registers held beside the output ports that
# they serve, such as the MAC event registers, which the context table in the center strip feeds,
# and beside the input ports that feed them through buffers alone, such as the descriptor queue's
# input register, which loads every cycle, and the ready registers of the descriptor and request
# ports beside their output pins.
source [file dirname [info script]]/top_hold.tcl
hold_registers port
hold_registers input
hold_registers handshake
