// Companding table lookup: every 4-bit lane code to its signed LLR value
module hsb_bank_expand
  import hsb_pkg::*;
(
  input  logic [WORD_W-1:0]            word,
  input  logic [EXPAND_W-1:0]          magnitude_table,
  output logic [LANES*(MAG_W+1)-1:0]   value
);

  localparam int VALUE_W = MAG_W + 1;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [CODE_W-1:0]  code;
    logic [VALUE_W-1:0] magnitude;

    assign code = word[i*CODE_W +: CODE_W];
    assign magnitude = {1'b0, magnitude_table[code[2:0]*MAG_W +: MAG_W]};
    assign value[i*VALUE_W +: VALUE_W] = code[3] ? -magnitude : magnitude;
  end

endmodule
