// Eviction choice: the candidate with the largest priority field, then the largest slot timer
//
// A pipelined tree. The scores are registered, then the best of each group of four records, the best of each pair
// of groups and the best of those four. The result is four cycles old, so the user checks that the victim is still
// idle.
module hsb_ctx_victim
  import hsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [CONTEXTS-1:0]  candidate,
  input  logic [2:0]           priority_field [CONTEXTS],
  input  logic [7:0]           timer [CONTEXTS],
  output logic                 victim_valid,
  output logic [CTX_W-1:0]     victim_ctx
);

  localparam int QUAD = 4;
  localparam int QUADS = CONTEXTS / QUAD;
  localparam int SCORE_W = 12;

  logic [SCORE_W-1:0] score [CONTEXTS];
  logic [SCORE_W-1:0] quad_score [QUADS];
  logic [1:0]         quad_pick [QUADS];
  logic [SCORE_W-1:0] quad_score_q [QUADS];
  logic [1:0]         quad_pick_q [QUADS];

  logic [SCORE_W-1:0] pair_score [QUADS/2];
  logic [CTX_W-1:0]   pair_ctx [QUADS/2];
  logic [SCORE_W-1:0] pair_score_q [QUADS/2];
  logic [CTX_W-1:0]   pair_ctx_q [QUADS/2];
  logic [SCORE_W-1:0] half_score [2];
  logic [CTX_W-1:0]   half_ctx [2];
  logic [SCORE_W-1:0] best_score;
  logic [CTX_W-1:0]   best_ctx;

  logic [SCORE_W-1:0] low_score;
  logic [SCORE_W-1:0] high_score;
  logic               low_pick;
  logic               high_pick;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      score[i] <= candidate[i] ? {1'b1, priority_field[i], timer[i]} : '0;
    end
  end

  // stage 1, best of four
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      low_pick = score[4*q+1] > score[4*q];
      low_score = low_pick ? score[4*q+1] : score[4*q];
      high_pick = score[4*q+3] > score[4*q+2];
      high_score = high_pick ? score[4*q+3] : score[4*q+2];
      if (high_score > low_score) begin
        quad_score[q] = high_score;
        quad_pick[q] = {1'b1, high_pick};
      end else begin
        quad_score[q] = low_score;
        quad_pick[q] = {1'b0, low_pick};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUADS; q++) begin
      quad_score_q[q] <= quad_score[q];
      quad_pick_q[q] <= quad_pick[q];
    end
  end

  // stage 2, best of each pair of groups
  always_comb begin
    for (int p = 0; p < QUADS/2; p++) begin
      if (quad_score_q[2*p+1] > quad_score_q[2*p]) begin
        pair_score[p] = quad_score_q[2*p+1];
        pair_ctx[p] = {3'(2*p+1), quad_pick_q[2*p+1]};
      end else begin
        pair_score[p] = quad_score_q[2*p];
        pair_ctx[p] = {3'(2*p), quad_pick_q[2*p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < QUADS/2; p++) begin
      pair_score_q[p] <= pair_score[p];
      pair_ctx_q[p] <= pair_ctx[p];
    end
  end

  // stage 3, best of four
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (pair_score_q[2*h+1] > pair_score_q[2*h]) begin
        half_score[h] = pair_score_q[2*h+1];
        half_ctx[h] = pair_ctx_q[2*h+1];
      end else begin
        half_score[h] = pair_score_q[2*h];
        half_ctx[h] = pair_ctx_q[2*h];
      end
    end
    if (half_score[1] > half_score[0]) begin
      best_score = half_score[1];
      best_ctx = half_ctx[1];
    end else begin
      best_score = half_score[0];
      best_ctx = half_ctx[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= best_score[SCORE_W-1];
    end
  end

  always_ff @(posedge clk) begin
    victim_ctx <= best_ctx;
  end

endmodule
