// Readout after the port. The exponent and lane mask follow the word through R, and
// stage O shifts each expanded lane left by the exponent and right by two, saturates
// it to 6 bits, zeroes lanes outside the mask and drives the response register.
module hsb_bank_readout
  import hsb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       request,
  input  logic [1:0]                 exp,
  input  logic [LANES-1:0]           mask,
  input  logic [LANES*(MAG_W+1)-1:0] stored_value,
  output logic                       rsp_valid,
  output logic [LANES*OUT_W-1:0]     rsp_data
);

  localparam int VALUE_W = MAG_W + 1;
  localparam int WIDE_W = VALUE_W + 3;

  logic             r_valid;
  logic             r_clk;
  logic [1:0]       r_exp;
  logic [LANES-1:0] r_mask;

  logic             o_valid;
  logic             o_clk;
  logic [1:0]       o_exp;
  logic [LANES-1:0] o_mask;

  logic                   rsp_clk;
  logic [LANES*OUT_W-1:0] lane_out;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      o_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      r_valid <= request;
      o_valid <= r_valid;
      rsp_valid <= o_valid;
    end
  end

  // R
  hsb_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (request),
    .test_enable (test_enable),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_exp <= exp;
    r_mask <= mask;
  end

  // O: scale, saturate, zero empty lanes
  hsb_clock_gate u_gate_o (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (test_enable),
    .gated_clk   (o_clk)
  );

  always_ff @(posedge o_clk) begin
    o_exp <= r_exp;
    o_mask <= r_mask;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic signed [VALUE_W-1:0] value;
    logic signed [WIDE_W-1:0]  wide;
    logic signed [WIDE_W-3:0]  quarter;
    logic        [OUT_W-1:0]   clamped;

    assign value = stored_value[i*VALUE_W +: VALUE_W];
    assign wide = WIDE_W'(value) <<< o_exp;
    assign quarter = wide[WIDE_W-1:2];

    always_comb begin
      if (quarter > 9'sd31) begin
        clamped = 6'd31;
      end else if (quarter < -9'sd31) begin
        clamped = 6'h21;
      end else begin
        clamped = quarter[OUT_W-1:0];
      end
    end

    assign lane_out[i*OUT_W +: OUT_W] = o_mask[i] ? clamped : '0;
  end

  // response register
  hsb_clock_gate u_gate_rsp (
    .clk         (clk),
    .enable      (o_valid),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= lane_out;
  end

endmodule
