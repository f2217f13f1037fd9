// One bank SRAM: the kit macro that matches the word width
module hsb_sram
  import hsb_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [WORD_W-1:0] wdata,
  output logic [WORD_W-1:0] rdata
);

  if (LANES == 16) begin : g_256x64
    fakeram_256x64 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else if (LANES == 8) begin : g_256x32
    fakeram7_256x32 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end

endmodule
