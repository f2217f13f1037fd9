// Write port register beside a bank of the east column
module hsb_bank_port
  import hsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_op,
  input  logic [BANK_ADDR_W-1:0] in_addr,
  input  logic [1:0]             in_exp,
  input  logic [LANES-1:0]       in_mask,
  input  logic [LANES-1:0]       in_old,
  input  logic [LANES*LLR_W-1:0] in_data,
  output logic                   out_valid,
  output logic                   out_op,
  output logic [BANK_ADDR_W-1:0] out_addr,
  output logic [1:0]             out_exp,
  output logic [LANES-1:0]       out_mask,
  output logic [LANES-1:0]       out_old,
  output logic [LANES*LLR_W-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // the word registers load every cycle, like the crossbar's own, and the bank ignores them without out_valid
  always_ff @(posedge clk) begin
    out_op <= in_op;
    out_addr <= in_addr;
    out_exp <= in_exp;
    out_mask <= in_mask;
    out_old <= in_old;
    out_data <= in_data;
  end

endmodule
