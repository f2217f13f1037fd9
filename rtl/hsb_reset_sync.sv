// Reset synchronizers for both clock domains and the per-bank reset copies
module hsb_reset_sync
  import hsb_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic             core_rst_sync_n,
  output logic             ring_rst_sync_n,
  output logic [BANKS-1:0] bank_rst_n
);

  // pin resets are asynchronous, so both edges pass two flops
  hsb_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_sync_n)
  );

  hsb_sync u_ring_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_sync_n)
  );

  // one copy per bank, placed beside it
  always_ff @(posedge core_clk) begin
    bank_rst_n <= {BANKS{core_rst_sync_n}};
  end

endmodule
