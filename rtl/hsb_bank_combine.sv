// Combine pipeline from stage R to C2. A request carries its own fields through R
// while the port reads its word. C1 adds the expanded stored lanes that are old-valid
// to the new LLRs shifted down by the page exponent and saturates, and C2 recompresses
// the written lanes, keeps or clears the others and hands the word to the write buffer.
module hsb_bank_combine
  import hsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        issue,
  input  logic                        op,
  input  logic [BANK_ADDR_W-1:0]      addr,
  input  logic [1:0]                  exp,
  input  logic [LANES-1:0]            mask,
  input  logic [LANES-1:0]            old,
  input  logic [LANES*LLR_W-1:0]      data,
  input  logic [WORD_W-1:0]           stored_word,
  input  logic [LANES*(MAG_W+1)-1:0]  stored_value,
  input  logic [THRESH_W-1:0]         thresh,
  output logic [2:0]                  flight_valid,
  output logic [2:0][BANK_ADDR_W-1:0] flight_addr,
  output logic                        push,
  output logic [BANK_ADDR_W-1:0]      push_addr,
  output logic [WORD_W-1:0]           push_word
);

  localparam int VALUE_W = MAG_W + 1;
  localparam int SUM_W = 8;
  localparam int REQUEST_W = 1 + BANK_ADDR_W + 2 + 2 * LANES + LANES * LLR_W;

  logic                   r_valid;
  logic [REQUEST_W-1:0]   r_request;
  logic                   r_clk;

  logic                   c1_valid;
  logic [REQUEST_W-1:0]   c1_request;
  logic                   c1_clk;
  logic                   c1_op;
  logic [BANK_ADDR_W-1:0] c1_addr;
  logic [1:0]             c1_exp;
  logic [LANES-1:0]       c1_mask;
  logic [LANES-1:0]       c1_old;
  logic [LANES*LLR_W-1:0] c1_data;
  logic [LANES*SUM_W-1:0] c1_lane;

  logic                   c2_valid;
  logic                   c2_clk;
  logic [BANK_ADDR_W-1:0] c2_addr;
  logic [LANES-1:0]       c2_mask;
  logic [LANES*SUM_W-1:0] c2_lane;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      r_valid <= issue;
      c1_valid <= r_valid;
      c2_valid <= c1_valid;
    end
  end

  // R: request waits for its word
  hsb_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_request <= {op, addr, exp, mask, old, data};
  end

  // C1: expand, rescale, saturating add
  hsb_clock_gate u_gate_c1 (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (test_enable),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_request <= r_request;
  end

  assign {c1_op, c1_addr, c1_exp, c1_mask, c1_old, c1_data} = c1_request;

  for (genvar i = 0; i < LANES; i++) begin : g_add
    logic signed [LLR_W-1:0]   llr;
    logic signed [LLR_W-1:0]   scaled;
    logic signed [VALUE_W-1:0] previous;
    logic signed [SUM_W:0]     sum;
    logic        [SUM_W-1:0]   clamped;
    logic        [CODE_W-1:0]  kept_code;

    assign llr = c1_data[i*LLR_W +: LLR_W];
    assign scaled = llr >>> c1_exp;
    assign previous = (c1_op & c1_old[i]) ? stored_value[i*VALUE_W +: VALUE_W] : '0;
    assign sum = (SUM_W+1)'(previous) + (SUM_W+1)'(scaled);

    always_comb begin
      if (sum > 9'sd127) begin
        clamped = 8'd127;
      end else if (sum < -9'sd127) begin
        clamped = 8'h81;
      end else begin
        clamped = sum[SUM_W-1:0];
      end
    end

    // unwritten lanes carry their final code in the low bits
    assign kept_code = c1_op ? stored_word[i*CODE_W +: CODE_W] : '0;
    assign c1_lane[i*SUM_W +: SUM_W] = c1_mask[i] ? clamped : {4'b0000, kept_code};
  end

  // C2: recompress, enter the write buffer
  hsb_clock_gate u_gate_c2 (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (test_enable),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_addr <= c1_addr;
    c2_mask <= c1_mask;
    c2_lane <= c1_lane;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_compress
    logic signed [SUM_W-1:0] sum;
    logic        [MAG_W-1:0] magnitude;
    logic        [2:0]       level;
    logic        [CODE_W-1:0] code;

    assign sum = c2_lane[i*SUM_W +: SUM_W];
    assign magnitude = sum[SUM_W-1] ? -sum[MAG_W-1:0] : sum[MAG_W-1:0];

    // thresholds reached
    always_comb begin
      level = 3'd0;
      for (int k = 0; k < 7; k++) begin
        level = level + 3'(magnitude >= thresh[k*MAG_W +: MAG_W]);
      end
    end

    assign code = {(level != 3'd0) & sum[SUM_W-1], level};
    assign push_word[i*CODE_W +: CODE_W] = c2_mask[i] ? code : sum[CODE_W-1:0];
  end

  assign push = c2_valid;
  assign push_addr = c2_addr;

  // requests past A, for the hazard check and the buffer count
  assign flight_valid = {c2_valid, c1_valid, r_valid};
  assign flight_addr = {c2_addr, c1_addr, r_request[REQUEST_W-2 -: BANK_ADDR_W]};

endmodule
