// A top with the real ports and partition names but almost no logic. Every control output comes
// from a reset flop, except rd_rsp_valid, whose flop only holds its own value and so stays unknown.
module hsb_bank (input logic core_clk, input logic rst_n, output logic wr_credit, output logic rsp_valid);
  always_ff @(posedge core_clk) begin
    wr_credit <= 1'b0;
    rsp_valid <= rst_n && !rsp_valid;
  end
endmodule

module hsb_stream (input logic clk, input logic rst_n, output logic llr_ready, output logic bind_req,
                   output logic done_valid, output logic req_valid);
  always_ff @(posedge clk) begin
    if (!rst_n)
      {llr_ready, bind_req, done_valid, req_valid} <= '0;
    else
      llr_ready <= 1'b1;
  end
endmodule

module umbrail_hsb (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         llr0_valid, llr1_valid, llr2_valid, llr3_valid,
  output logic         llr0_ready, llr1_ready, llr2_ready, llr3_ready,
  input  logic [127:0] llr0_data, llr1_data, llr2_data, llr3_data,
  input  logic         llr0_first, llr1_first, llr2_first, llr3_first,
  input  logic [37:0]  llr0_geom, llr1_geom, llr2_geom, llr3_geom,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  output logic         mac_evt_valid,
  output logic [31:0]  mac_evt_data,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [27:0]  rd_req_data,
  output logic         rd_rsp_valid,
  output logic         rd_rsp_last,
  output logic         rd_rsp_miss,
  output logic [767:0] rd_rsp_data,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [35:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [35:0]  ring_out_data
);

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic rsp_hold;

  always_ff @(posedge core_clk) core_rst_sync_n <= core_rst_n;
  always_ff @(posedge ring_clk) ring_rst_sync_n <= ring_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n)
      {llr0_ready, llr1_ready, llr2_ready, llr3_ready, desc_ready, mac_evt_valid, rd_req_ready} <= '0;
    else
      {desc_ready, rd_req_ready} <= 2'b11;
  end

  always_ff @(posedge core_clk) rsp_hold <= rsp_hold;

  assign rd_rsp_valid = rsp_hold;
  assign rd_rsp_last = 1'b0;
  assign rd_rsp_miss = 1'b0;
  assign rd_rsp_data = '0;
  assign mac_evt_data = '0;
  assign scan_out = '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n)
      {ring_in_ready, ring_out_valid} <= '0;
    else
      ring_in_ready <= 1'b1;
  end
  assign ring_out_data = '0;

  hsb_bank u_bank0 (.core_clk, .rst_n(core_rst_sync_n), .wr_credit(), .rsp_valid());
  hsb_bank u_bank1 (.core_clk, .rst_n(core_rst_sync_n), .wr_credit(), .rsp_valid());
  hsb_bank u_bank2 (.core_clk, .rst_n(core_rst_sync_n), .wr_credit(), .rsp_valid());
  hsb_bank u_bank3 (.core_clk, .rst_n(core_rst_sync_n), .wr_credit(), .rsp_valid());
  hsb_bank u_bank4 (.core_clk, .rst_n(core_rst_sync_n), .wr_credit(), .rsp_valid());
  hsb_bank u_bank5 (.core_clk, .rst_n(core_rst_sync_n), .wr_credit(), .rsp_valid());
  hsb_bank u_bank6 (.core_clk, .rst_n(core_rst_sync_n), .wr_credit(), .rsp_valid());
  hsb_bank u_bank7 (.core_clk, .rst_n(core_rst_sync_n), .wr_credit(), .rsp_valid());
  hsb_stream u_stream0 (.clk(core_clk), .rst_n(core_rst_sync_n), .llr_ready(), .bind_req(), .done_valid(), .req_valid());
  hsb_stream u_stream1 (.clk(core_clk), .rst_n(core_rst_sync_n), .llr_ready(), .bind_req(), .done_valid(), .req_valid());
  hsb_stream u_stream2 (.clk(core_clk), .rst_n(core_rst_sync_n), .llr_ready(), .bind_req(), .done_valid(), .req_valid());
  hsb_stream u_stream3 (.clk(core_clk), .rst_n(core_rst_sync_n), .llr_ready(), .bind_req(), .done_valid(), .req_valid());

endmodule
