// Stream realigner: cuts each row segment into runs of consecutive positions, rotates a run onto its word lanes
// and merges it into the row's partial word. A word leaves when the row's next position is outside it, so only
// the ends of a run give partial words. Rows are kept in a ring that turns by one row per segment, and issued
// words wait in a three-entry queue that takes up to two words a cycle.
module hsb_stream_align
  import hsb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [1:0]   qm_code,
  input  logic [14:0]  fe,
  input  logic [14:0]  u0,
  input  logic [10:0]  fe_word,
  input  logic [10:0]  fe_word_prev,

  input  logic         seg_valid,
  input  logic [127:0] seg_data,
  input  logic [2:0]   seg_row,
  input  logic [4:0]   seg_m,
  input  logic [1:0]   seg_pieces,
  input  logic [4:0]   seg_bound1,
  input  logic [4:0]   seg_bound2,
  input  logic [2:0]   seg_wrap,
  input  logic         seg_end_bound,
  input  logic [14:0]  seg_p0,
  input  logic         seg_last_group,
  input  logic [4:0]   seg_gl,
  input  logic [11:0]  seg_rot,
  output logic         piece_last,
  output logic         hold,

  input  logic         head_take,
  output logic         head_valid,
  output logic [10:0]  head_word,
  output logic [127:0] head_data,
  output logic [15:0]  head_mask,
  output logic [2:0]   head_row,
  output logic         head_full,
  output logic         busy
);

  // piece sequencer
  logic [1:0] piece;
  logic       piece_adv;

  assign piece_last = (piece == seg_pieces);
  assign piece_adv = seg_valid && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      piece <= '0;
    end else if (piece_adv) begin
      piece <= piece_last ? 2'd0 : piece + 2'd1;
    end
  end

  // run bounds and positions
  logic [4:0]  run_t0;
  logic [4:0]  run_t1;
  logic [14:0] run_start;
  logic        run_end_bound;
  logic        run_end_wrap;
  logic        run_row_end;
  logic [3:0]  run_lane;
  logic [4:0]  run_len;
  logic [5:0]  run_sum;
  logic        run_cross;
  logic [3:0]  run_rot;
  logic [10:0] run_word;
  logic        run_issue;
  logic [5:0]  run_count0;
  logic        run_full0;
  logic        run_full1;
  logic [127:0] run_data;
  logic [15:0] run_mask0;
  logic [15:0] run_mask1;

  always_comb begin
    case (piece)
      2'd0: run_t0 = 5'd0;
      2'd1: run_t0 = seg_bound1;
      default: run_t0 = seg_bound2;
    endcase
    if (piece_last) begin
      run_t1 = seg_m;
    end else if (piece == 2'd0) begin
      run_t1 = seg_bound1;
    end else begin
      run_t1 = seg_bound2;
    end
    case (piece)
      2'd0: run_start = seg_p0;
      2'd1: run_start = seg_wrap[0] ? u0 : fe;
      default: run_start = seg_wrap[1] ? u0 : fe;
    endcase
    run_end_bound = !piece_last || seg_end_bound;
    run_end_wrap = seg_wrap[piece];
    run_row_end = seg_last_group && piece_last;
  end

  assign run_lane = run_start[3:0];
  assign run_word = run_start[14:4];
  assign run_len = run_t1 - run_t0;
  assign run_sum = {2'b00, run_lane} + {1'b0, run_len};
  assign run_cross = (run_sum > 6'd16);
  // lane of the run's first position less its first segment lane, worked out when the segment was cut
  always_comb begin
    case (piece)
      2'd0: run_rot = seg_rot[3:0];
      2'd1: run_rot = seg_rot[7:4];
      default: run_rot = seg_rot[11:8];
    endcase
  end
  assign run_count0 = {1'b0, run_t0} + 6'd16 - {2'b00, run_lane};
  assign run_full0 = (run_count0 >= {1'b0, seg_gl});
  assign run_full1 = (run_t1 >= seg_gl);

  // a word leaves when the next position of the row is outside it; a wrap always ends the word
  always_comb begin
    if (run_row_end) begin
      run_issue = 1'b1;
    end else if (run_end_bound) begin
      if (run_end_wrap) begin
        run_issue = 1'b1;
      end else if (run_cross) begin
        run_issue = (run_word != fe_word_prev);
      end else begin
        run_issue = (run_word != fe_word);
      end
    end else begin
      run_issue = (run_sum == 6'd16);
    end
  end

  // rotate onto word lanes
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      run_data[8*l +: 8] = seg_data[8*((l - int'(run_rot)) & 15) +: 8];
      run_mask0[l] = (5'(l) >= {1'b0, run_lane}) && (6'(l) < run_sum);
      run_mask1[l] = run_cross && (6'(l + 16) < run_sum);
    end
  end

  // run register
  logic         a_valid;
  logic [2:0]   a_row;
  logic [127:0] a_data;
  logic [15:0]  a_mask0;
  logic [15:0]  a_mask1;
  logic         a_cross;
  logic [10:0]  a_word;
  logic         a_issue;
  logic         a_full0;
  logic         a_full1;
  logic         a_seg_last;
  logic         a_fire;

  assign a_fire = a_valid && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      a_valid <= 1'b0;
    end else if (!hold) begin
      a_valid <= piece_adv;
    end
  end

  always_ff @(posedge clk) begin
    if (piece_adv) begin
      a_row <= seg_row;
      a_data <= run_data;
      a_mask0 <= run_mask0;
      a_mask1 <= run_mask1;
      a_cross <= run_cross;
      a_word <= run_word;
      a_issue <= run_issue;
      a_full0 <= run_full0;
      a_full1 <= run_full1;
      a_seg_last <= piece_last;
    end
  end

  // row ring of partial words, slot 0 is the row in work
  logic         ring_valid [8];
  logic [127:0] ring_data [8];
  logic [15:0]  ring_mask [8];
  logic [127:0] merge_data;
  logic [15:0]  merge_mask;
  logic         next_valid;
  logic [127:0] next_data;
  logic [15:0]  next_mask;
  logic [2:0]   ring_last;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      merge_data[8*l +: 8] = a_mask0[l] ? a_data[8*l +: 8] : ring_data[0][8*l +: 8];
    end
  end

  assign merge_mask = (ring_valid[0] ? ring_mask[0] : 16'h0000) | a_mask0;
  assign next_valid = !a_issue;
  assign next_data = a_cross ? a_data : merge_data;
  assign next_mask = a_cross ? a_mask1 : merge_mask;
  assign ring_last = {qm_code, 1'b1};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || clear) begin
        ring_valid[i] <= 1'b0;
      end else if (a_fire) begin
        if (a_seg_last) begin
          ring_valid[i] <= (3'(i) == ring_last) ? next_valid : ring_valid[(i + 1) % 8];
        end else if (i == 0) begin
          ring_valid[i] <= next_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (a_fire) begin
        if (a_seg_last) begin
          if (3'(i) == ring_last) begin
            ring_data[i] <= next_data;
            ring_mask[i] <= next_mask;
          end else begin
            ring_data[i] <= ring_data[(i + 1) % 8];
            ring_mask[i] <= ring_mask[(i + 1) % 8];
          end
        end else if (i == 0) begin
          ring_data[i] <= next_data;
          ring_mask[i] <= next_mask;
        end
      end
    end
  end

  // issued words
  localparam int QW = 11 + 128 + 16 + 3 + 1;

  logic          word0_valid;
  logic          word1_valid;
  logic [QW-1:0] word0;
  logic [QW-1:0] word1;

  assign word0_valid = a_fire && (a_cross || a_issue);
  assign word1_valid = a_fire && a_cross && a_issue;
  assign word0 = {a_word, merge_data, merge_mask, a_row, a_cross ? a_full0 : a_full1};
  assign word1 = {a_word + 11'd1, a_data, a_mask1, a_row, a_full1};

  // word queue, head in entry 0
  logic [QW-1:0] queue [3];
  logic [1:0]    queue_count;
  logic [1:0]    queue_keep;
  logic [1:0]    queue_next;
  logic          queue_pop;

  assign queue_pop = head_take && (queue_count != 2'd0);
  assign queue_keep = queue_count - {1'b0, queue_pop};
  assign queue_next = queue_keep + {1'b0, word0_valid} + {1'b0, word1_valid};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_count <= '0;
      hold <= 1'b0;
    end else begin
      queue_count <= queue_next;
      hold <= (queue_next >= 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < queue_keep) begin
        if (queue_pop) begin
          queue[i] <= queue[(i + 1) % 3];
        end
      end else if (2'(i) == queue_keep) begin
        if (word0_valid) begin
          queue[i] <= word0;
        end
      end else if (2'(i) == queue_keep + 2'd1) begin
        if (word1_valid) begin
          queue[i] <= word1;
        end
      end
    end
  end

  assign head_valid = (queue_count != 2'd0);
  assign {head_word, head_data, head_mask, head_row, head_full} = queue[0];
  assign busy = seg_valid || a_valid || head_valid;

endmodule
