Top: first synthesis
====================

With every unit but the banks in the top, synthesis gave 203,186 cells, 45,009 of them registers, and missed the clock
by an estimated 223 ps. The sign-off command runs about 105,000 cells at one level on this machine.

A synthesis of each unit alone showed where the cells are:

=================== ======== =========
Unit                Cells    Registers
=================== ======== =========
``hsb_stream`` x4   26,798   5,954
``hsb_xbar``        30,486   7,932
``hsb_ctx_table``   37,788   7,969
``hsb_page_alloc``  7,640    1,679
``hsb_desc_queue``  4,891    1,171
``hsb_rd_ctrl``     6,536    1,149
``hsb_gather``      4,122    771
=================== ======== =========

43,501 of the cells were ``AO32x1`` multiplexers that hold registers with an enable, since ASAP7 has no flop with an
enable pin. Letting synthesis turn enables into clock gates brought a stream unit to 21,149 cells but left the context
table at 37,295, because its registers are kept by name. Neither gating nor the lane count could halve the top. The
stream units follow the 16-LLR beat of the demapper port, so ``LANES`` does not shrink them.

The four stream units were therefore hardened as a second partition, ``hsb_stream``. The top's own logic then
synthesized to 93,455 cells (21,313 registers, 11.3% SLVT).
