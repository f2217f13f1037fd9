// Stream unit: binds each code block on its demapper stream, sets up the block and de-interleaves it. Qm beats
// (16 symbols) gather in one of two group buffers, and the emitter reads them back as one 16-LLR segment per row
// and cycle, with the row's running rank kept as its distances to the filler start and to the end of the buffer.
// The realigner merges segments into whole bank words and the issue stage adds old-valid lanes and the bank
// address. Coverage is reported once the crossbar has taken and counted the last word.
module hsb_stream
  import hsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_run,
  input  logic                        scan_en,
  input  logic                        scan_in,
  output logic                        scan_out,

  input  logic                        llr_valid,
  output logic                        llr_ready,
  input  logic [127:0]                llr_data,
  input  logic                        llr_first,
  input  logic [GEOM_W-1:0]           llr_geom,

  output logic                        bind_req,
  output logic [GEOM_W-1:0]           bind_geom,
  input  logic                        bind_ack,
  input  logic [CTX_W-1:0]            bind_ctx,
  input  logic [1:0]                  bind_rv,
  input  logic [1:0]                  bind_qm,
  input  logic [NCB_W-1:0]            bind_ncb,
  input  logic [8:0]                  bind_zc,
  input  logic                        bind_bg,
  input  logic [9:0]                  bind_f,
  input  logic [1:0]                  bind_exp,
  input  logic [MAX_CHAIN*PAGE_W-1:0] bind_pages,
  input  logic [3:0]                  bind_cov_valid,
  input  logic [4*15-1:0]             bind_cov_start,
  input  logic [4*16-1:0]             bind_cov_len,

  output logic                        done_valid,
  output logic [CTX_W-1:0]            done_ctx,
  output logic [1:0]                  done_rv,
  output logic [14:0]                 done_start,
  output logic [15:0]                 done_len,

  output logic                        req_valid,
  output logic [2:0]                  req_bank,
  output logic [BANK_ADDR_W-1:0]      req_addr,
  output logic [LANES-1:0]            req_mask,
  output logic [LANES-1:0]            req_old,
  output logic [LANES*LLR_W-1:0]      req_data,
  output logic [CTX_W-1:0]            req_ctx,
  output logic [1:0]                  req_exp,
  input  logic [7:0]                  req_grant
);

  // the chain is stitched after placement
  assign scan_out = 1'b0;


  // cycles between an empty crossbar and the report, covering the crossbar's counting pipeline
  localparam int DONE_DELAY = 3;

  typedef enum logic [1:0] {
    IDLE,
    BIND,
    SETUP,
    RUN
  } state_t;

  typedef enum logic [2:0] {
    SU_INIT,
    SU_WAIT,
    SU_RANK,
    SU_START,
    SU_ROWS,
    SU_END,
    SU_LEN,
    SU_DONE
  } setup_t;

  state_t state;
  setup_t setup_step;

  // Registered copies of the reset and of the block clear, which reach most of our flops. The reset then acts one
  // cycle after the port; llr_ready alone takes the port's reset, because it leaves the chip.
  logic rst_local_n;
  logic wipe;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
    wipe <= !rst_n || state == IDLE || state == BIND;
  end

  // block parameters
  logic [CTX_W-1:0]            blk_ctx;
  logic [1:0]                  blk_rv;
  logic [1:0]                  blk_qm;
  logic [1:0]                  blk_exp;
  logic [14:0]                 blk_ncb;
  logic [8:0]                  blk_zc;
  logic                        blk_bg;
  logic [9:0]                  blk_f;
  logic [17:0]                 blk_e;
  logic [MAX_CHAIN*PAGE_W-1:0] blk_pages;
  logic [3:0]                  blk_cov_valid;
  logic [4*15-1:0]             blk_cov_start;
  logic [4*16-1:0]             blk_cov_len;
  logic [3:0]                  qm_value;
  logic [2:0]                  qm_last;

  assign qm_value = {1'b0, blk_qm, 1'b0} + 4'd2;
  assign qm_last = {blk_qm, 1'b1};

  // loaded in every cycle of BIND, so the last load is the answer that came with bind_ack
  always_ff @(posedge clk) begin
    if (state == BIND) begin
      blk_ctx <= bind_ctx;
      blk_rv <= bind_rv;
      blk_qm <= bind_qm;
      blk_exp <= bind_exp;
      blk_ncb <= bind_ncb;
      blk_zc <= bind_zc;
      blk_bg <= bind_bg;
      blk_f <= bind_f;
      blk_e <= bind_geom[GEOM_E_LO +: 18];
      blk_pages <= bind_pages;
      blk_cov_valid <= bind_cov_valid;
      blk_cov_start <= bind_cov_start;
      blk_cov_len <= bind_cov_len;
    end
  end

  assign req_ctx = blk_ctx;
  assign req_exp = blk_exp;

  // binding request
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      bind_req <= 1'b0;
    end else if (state == IDLE && core_run && llr_valid && llr_first) begin
      bind_req <= 1'b1;
    end else if (bind_ack) begin
      bind_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      bind_geom <= llr_geom;
    end
  end

  // setup arithmetic
  logic [14:0] fill_end;
  logic [14:0] rank_fs;
  logic [14:0] rank_fe;
  logic [14:0] limit;
  logic [14:0] graph_n;
  logic [5:0]  rv_num;
  logic [14:0] u0;
  logic        fs_below_limit;
  logic        fs_above_zero;
  logic        fs_small;
  logic [14:0] real_fs;
  logic [14:0] real_fe;
  logic [16:0] block_r;
  logic [14:0] r_mod;
  logic [14:0] k0;
  logic [14:0] rank_k0;
  logic [14:0] s0;
  logic [14:0] s_row;
  logic [2:0]  setup_row;
  logic        e_ge_limit;
  logic [14:0] last_rank;
  logic [14:0] last_pos;
  logic [15:0] len_raw;
  logic [15:0] block_len;
  logic [16:0] cov_sum [4];
  logic [16:0] step_row;
  logic [15:0] e_last_a;
  logic [16:0] e_last_b;
  logic [4*15-1:0] cov_hi;
  logic [3:0]  cov_wrap;
  logic [3:0]  cov_full;
  logic [13:0] groups_total;
  logic [4:0]  rem_m;

  // multiplier, shift and add
  logic [7:0]  mul_a;
  logic [20:0] mul_b;
  logic [20:0] mul_acc;
  logic [3:0]  mul_count;

  // dividers: E / Qm then R mod L, and the k0 quotient
  logic        div_r_start;
  logic [17:0] div_r_dividend;
  logic [14:0] div_r_divisor;
  logic        div_r_busy;
  logic [17:0] div_r_quotient;
  logic [14:0] div_r_remainder;
  logic        div_k_start;
  logic        div_k_busy;
  logic [20:0] div_k_quotient;
  logic [14:0] div_k_remainder;
  logic [1:0]  chain_r;
  logic [1:0]  chain_k;

  hsb_stream_div #(.DW(18), .VW(15)) u_div_r (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .start     (div_r_start),
    .dividend  (div_r_dividend),
    .divisor   (div_r_divisor),
    .busy      (div_r_busy),
    .quotient  (div_r_quotient),
    .remainder (div_r_remainder)
  );

  hsb_stream_div #(.DW(21), .VW(15)) u_div_k (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .start     (div_k_start),
    .dividend  (mul_acc),
    .divisor   (graph_n),
    .busy      (div_k_busy),
    .quotient  (div_k_quotient),
    .remainder (div_k_remainder)
  );

  always_comb begin
    case ({blk_bg, blk_rv})
      3'b001: rv_num = 6'd17;
      3'b010: rv_num = 6'd33;
      3'b011: rv_num = 6'd56;
      3'b101: rv_num = 6'd13;
      3'b110: rv_num = 6'd25;
      3'b111: rv_num = 6'd43;
      default: rv_num = 6'd0;
    endcase
  end

  // R = E / Qm is a shift but for 64QAM, and R mod L is R itself when R < L, which is the common case; only the
  // rest goes through the divider
  logic [16:0] r_value;
  logic        r_ready;
  logic        r_short;

  always_comb begin
    case (blk_qm)
      2'd0: r_value = blk_e[17:1];
      2'd1: r_value = 17'(blk_e[17:2]);
      2'd2: r_value = div_r_quotient[16:0];
      default: r_value = 17'(blk_e[17:3]);
    endcase
  end

  assign r_ready = (blk_qm != 2'd2) || !div_r_busy;
  assign r_short = (r_value < {2'b00, limit});

  assign div_r_start = (setup_step == SU_INIT && state == SETUP && blk_qm == 2'd2)
                    || (setup_step == SU_WAIT && chain_r == 2'd0 && r_ready && !r_short);
  assign div_r_dividend = (setup_step == SU_INIT) ? blk_e : {1'b0, r_value};
  assign div_r_divisor = (setup_step == SU_INIT) ? {11'd0, qm_value} : limit;
  assign div_k_start = (setup_step == SU_WAIT) && (chain_k == 2'd0) && (mul_count == 4'd0);

  // sums for the next row start and for the last position of the block
  logic [15:0] s_next_a;
  logic [16:0] s_next_b;
  logic [16:0] len_wrap;

  assign s_next_a = {1'b0, s_row} + {1'b0, r_mod};
  assign s_next_b = {2'b00, s_row} + step_row;
  assign len_wrap = {1'b0, len_raw} + {2'b00, blk_ncb};

  // emitter ring, slot 0 is the row in work: distance to the filler start and to the end of the buffer
  logic signed [16:0] ring_dfs [8];
  logic signed [16:0] ring_dl [8];
  logic               row_load;
  logic [14:0]        row_load_start;

  assign row_load = (setup_step == SU_ROWS);
  assign row_load_start = (s_row < rank_fs) ? s_row : s_row + {5'd0, blk_f};

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state <= IDLE;
      setup_step <= SU_INIT;
      chain_r <= '0;
      chain_k <= '0;
      mul_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (core_run && llr_valid && llr_first) begin
            state <= BIND;
          end
        end
        BIND: begin
          if (bind_ack) begin
            state <= SETUP;
            setup_step <= SU_INIT;
          end
        end
        SETUP: begin
          case (setup_step)
            SU_INIT: begin
              setup_step <= SU_WAIT;
              chain_r <= 2'd0;
              chain_k <= (rv_num == 6'd0) ? 2'd3 : 2'd0;
              mul_count <= 4'd6;
            end
            SU_WAIT: begin
              if (mul_count != 4'd0) begin
                mul_count <= mul_count - 4'd1;
              end
              if (chain_r == 2'd0 && r_ready) begin
                chain_r <= r_short ? 2'd2 : 2'd1;
              end else if (chain_r == 2'd1 && !div_r_busy) begin
                chain_r <= 2'd2;
              end
              if (chain_k == 2'd0 && mul_count == 4'd0) begin
                chain_k <= 2'd1;
              end else if (chain_k == 2'd1 && !div_k_busy) begin
                chain_k <= 2'd2;
                mul_count <= 4'd8;
              end else if (chain_k == 2'd2 && mul_count == 4'd1) begin
                chain_k <= 2'd3;
              end
              if (chain_r == 2'd2 && chain_k == 2'd3) begin
                setup_step <= SU_RANK;
              end
            end
            SU_RANK: begin
              setup_step <= SU_START;
            end
            SU_START: begin
              setup_step <= SU_ROWS;
            end
            SU_ROWS: begin
              if (setup_row == qm_last) begin
                setup_step <= SU_END;
                state <= RUN;
              end
            end
            default: begin
            end
          endcase
        end
        default: begin
          // the block length is only needed for the report, so it is worked out while the block runs
          if (setup_step == SU_END) begin
            setup_step <= SU_LEN;
          end else if (setup_step == SU_LEN) begin
            setup_step <= SU_DONE;
          end
          if (done_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (setup_step)
      SU_INIT: begin
        fill_end <= blk_bg ? {3'd0, blk_zc, 3'd0} : {2'd0, blk_zc, 4'd0} + {4'd0, blk_zc, 2'd0};
        limit <= blk_ncb - {5'd0, blk_f};
        graph_n <= blk_bg ? {1'b0, blk_zc, 5'd0} + {2'b0, blk_zc, 4'd0} + {5'd0, blk_zc, 1'b0}
                          : {blk_zc, 6'd0} + {5'd0, blk_zc, 1'b0};
        mul_acc <= '0;
        mul_a <= {2'b00, rv_num};
        mul_b <= {6'd0, blk_ncb};
        for (int i = 0; i < 4; i++) begin
          cov_sum[i] <= {2'b00, blk_cov_start[15*i +: 15]} + {1'b0, blk_cov_len[16*i +: 16]};
        end
      end
      SU_WAIT: begin
        rank_fs <= (blk_f == 10'd0) ? blk_ncb : fill_end - {5'd0, blk_f};
        rank_fe <= (blk_f == 10'd0) ? blk_ncb : fill_end;
        real_fs <= (blk_f == 10'd0) ? 15'd0 : fill_end - {5'd0, blk_f};
        real_fe <= (blk_f == 10'd0) ? 15'd0 : fill_end;
        for (int i = 0; i < 4; i++) begin
          cov_wrap[i] <= (cov_sum[i] > {2'b00, blk_ncb});
          cov_hi[15*i +: 15] <= 15'(cov_sum[i] - {2'b00, blk_ncb});
          cov_full[i] <= (blk_cov_len[16*i +: 16] >= {1'b0, blk_ncb});
        end
        if (mul_count != 4'd0) begin
          if (mul_a[0]) begin
            mul_acc <= mul_acc + mul_b;
          end
          mul_a <= {1'b0, mul_a[7:1]};
          mul_b <= {mul_b[19:0], 1'b0};
        end
        if (chain_r == 2'd0 && r_ready) begin
          block_r <= r_value;
          if (r_short) begin
            r_mod <= r_value[14:0];
          end
        end
        if (chain_r == 2'd1 && !div_r_busy) begin
          r_mod <= div_r_remainder;
        end
        if (chain_k == 2'd1 && !div_k_busy) begin
          mul_acc <= '0;
          mul_a <= div_k_quotient[7:0];
          mul_b <= {12'd0, blk_zc};
        end
      end
      SU_RANK: begin
        k0 <= mul_acc[14:0];
        if (mul_acc[14:0] < rank_fs) begin
          rank_k0 <= mul_acc[14:0];
        end else if (mul_acc[14:0] >= rank_fe) begin
          rank_k0 <= mul_acc[14:0] - {5'd0, blk_f};
        end else begin
          rank_k0 <= rank_fs;
        end
        e_ge_limit <= (blk_e >= {3'd0, limit});
        e_last_a <= {1'b0, blk_e[14:0]} - 16'd1;
        e_last_b <= {2'b00, blk_e[14:0]} - 17'd1 - {2'b00, limit};
        for (int i = 0; i < 4; i++) begin
          if (!cov_wrap[i]) begin
            cov_hi[15*i +: 15] <= cov_sum[i][14:0];
          end
        end
        step_row <= {2'b00, r_mod} - {2'b00, limit};
        groups_total <= 14'((18'(block_r) + 18'd15) >> 4);
        rem_m <= {1'b0, 4'(block_r - 17'd1)} + 5'd1;
        u0 <= (rank_fs != 15'd0) ? 15'd0 : {5'd0, blk_f};
        fs_below_limit <= (rank_fs < limit);
        fs_above_zero <= (rank_fs != 15'd0);
        fs_small <= (rank_fs <= 15'd16);
      end
      SU_START: begin
        step_rem <= -17'(rem_m);
        wrap_rem <= 17'(limit) - 17'(rem_m);
        wrap_16 <= 17'(limit) - 17'sd16;
        s0 <= (rank_k0 >= limit) ? rank_k0 - limit : rank_k0;
        s_row <= (rank_k0 >= limit) ? rank_k0 - limit : rank_k0;
        setup_row <= '0;
      end
      SU_ROWS: begin
        s_row <= s_next_b[16] ? s_next_a[14:0] : s_next_b[14:0];
        setup_row <= setup_row + 3'd1;
      end
      SU_END: begin
        e_last_a <= {1'b0, s0} + e_last_a;
        e_last_b <= {2'b00, s0} + e_last_b;
      end
      SU_LEN: begin
        last_rank <= e_last_b[16] ? e_last_a[14:0] : e_last_b[14:0];
      end
      SU_DONE: begin
        last_pos <= (last_rank < rank_fs) ? last_rank : last_rank + {5'd0, blk_f};
        len_raw <= {1'b0, last_pos} + 16'd1 - {1'b0, k0};
      end
      default: begin
      end
    endcase
  end

  // len_raw holds from the second cycle of SU_DONE
  logic len_ready;

  always_ff @(posedge clk) begin
    len_ready <= (setup_step == SU_DONE);
  end

  always_comb begin
    if (e_ge_limit) begin
      block_len = {1'b0, blk_ncb};
    end else if (len_raw[15] || len_raw == 16'd0) begin
      block_len = len_wrap[15:0];
    end else begin
      block_len = len_raw;
    end
  end

  // input register and group buffers
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_move;
  logic         in_hold;
  logic         accept;
  logic [14:0]  accept_left;
  logic [14:0]  write_left;
  logic [127:0] group_buf0 [8];
  logic [127:0] group_buf1 [8];
  logic [1:0]   group_full;
  logic         write_sel;
  logic [2:0]   write_beat;
  logic         read_sel;
  logic         group_done;
  logic         group_release;
  logic         in_valid_next;
  logic [1:0]   group_full_next;
  logic         write_sel_next;
  logic [14:0]  accept_left_next;
  logic         open_next;
  logic         accept_left_more;
  logic [14:0]  accept_left_less;

  assign accept = llr_valid && llr_ready;
  assign in_move = in_valid && !group_full[write_sel];
  assign in_hold = in_valid && !in_move;
  assign group_done = in_move && ((write_beat == qm_last) || (write_left == 15'd1));

  always_comb begin
    in_valid_next = in_hold || accept;
    group_full_next = group_full;
    write_sel_next = write_sel;
    if (group_release) begin
      group_full_next[read_sel] = 1'b0;
    end
    if (group_done) begin
      group_full_next[write_sel] = 1'b1;
      write_sel_next = !write_sel;
    end
    accept_left_next = (state == BIND) ? 15'((19'(bind_geom[GEOM_E_LO +: 18]) + 19'd15) >> 4)
                                       : (accept ? accept_left_less : accept_left);
    open_next = (state == SETUP || state == RUN) && (accept ? accept_left_more : accept_left != 15'd0);
  end

  assign accept_left_more = (accept_left > 15'd1);
  assign accept_left_less = accept_left - 15'd1;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      in_valid <= 1'b0;
      group_full <= '0;
      write_sel <= 1'b0;
      read_sel <= 1'b0;
      write_beat <= '0;
      accept_left <= '0;
    end else begin
      in_valid <= in_valid_next;
      group_full <= group_full_next;
      write_sel <= write_sel_next;
      accept_left <= accept_left_next;
      if (group_release) begin
        read_sel <= !read_sel;
      end
      if (group_done) begin
        write_beat <= '0;
      end else if (in_move) begin
        write_beat <= write_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= core_run && open_next && !(in_valid_next && group_full_next[write_sel_next]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == BIND) begin
      write_left <= 15'((19'(bind_geom[GEOM_E_LO +: 18]) + 19'd15) >> 4);
    end else if (in_move) begin
      write_left <= write_left - 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_hold) begin
      in_data <= llr_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (in_move && !write_sel && write_beat == 3'(b)) begin
        group_buf0[b] <= in_data;
      end
      if (in_move && write_sel && write_beat == 3'(b)) begin
        group_buf1[b] <= in_data;
      end
    end
  end

  // segment select: row r lane t takes LLR t*Qm + r of the group
  localparam int QM_ROWS [4] = '{2, 4, 6, 8};
  localparam int SEL_BASE [4] = '{0, 2, 6, 12};

  logic [1023:0] group_bits;
  logic [19:0]   row_sel;
  logic [127:0]  seg_pick;
  logic [2:0]    emit_row;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      group_bits[128*b +: 128] = read_sel ? group_buf1[b] : group_buf0[b];
    end
    row_sel = '0;
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < QM_ROWS[q]; r++) begin
        row_sel[SEL_BASE[q] + r] = (blk_qm == 2'(q)) && (emit_row == 3'(r));
      end
    end
    seg_pick = '0;
    for (int t = 0; t < 16; t++) begin
      for (int q = 0; q < 4; q++) begin
        for (int r = 0; r < QM_ROWS[q]; r++) begin
          if (row_sel[SEL_BASE[q] + r]) begin
            seg_pick[8*t +: 8] = seg_pick[8*t +: 8] | group_bits[8*(QM_ROWS[q]*t + r) +: 8];
          end
        end
      end
    end
  end

  // emitter
  logic               emit_go;
  logic               emit_done;
  logic               emit_last_group;
  logic [13:0]        groups_left;
  logic signed [18:0] gl_count;
  logic [4:0]         gl_clamp;
  logic [4:0]         seg_len;
  logic signed [16:0] cur_dfs;
  logic signed [16:0] cur_dl;
  logic               case_a;
  logic [4:0]         bound [3];
  logic [2:0]         bound_wrap;
  logic [5:0]         dl_fs;
  logic [1:0]         pieces;
  logic               end_bound;
  logic [14:0]        p0;
  logic signed [16:0] plain_step;
  logic signed [16:0] wrap_step;
  logic signed [16:0] step_rem;
  logic signed [16:0] wrap_rem;
  logic signed [16:0] wrap_16;
  logic               dl_wrap;
  logic signed [16:0] dl_upd;
  logic signed [16:0] dfs_upd;
  logic               hold;
  logic               piece_last;
  logic               seg_valid;

  assign emit_last_group = (groups_left == 14'd0);
  assign seg_len = emit_last_group ? rem_m : 5'd16;
  assign cur_dfs = ring_dfs[0];
  assign cur_dl = ring_dl[0];
  assign case_a = (cur_dfs > 17'sd0);
  assign dl_fs = 6'(cur_dl[4:0]) + 6'(rank_fs[4:0]);

  always_comb begin
    bound[0] = 5'd31;
    bound[1] = 5'd31;
    bound[2] = 5'd31;
    bound_wrap = 3'b000;
    if (case_a && fs_below_limit) begin
      if (cur_dfs <= 17'sd16) begin
        bound[0] = cur_dfs[4:0];
      end
      if (cur_dl <= 17'sd16) begin
        bound[1] = cur_dl[4:0];
      end
      if (cur_dl <= 17'sd16 && fs_small && dl_fs <= 6'd16) begin
        bound[2] = dl_fs[4:0];
      end
      bound_wrap = 3'b010;
    end else begin
      if (cur_dl <= 17'sd16) begin
        bound[0] = cur_dl[4:0];
      end
      if (!case_a && fs_above_zero && cur_dl <= 17'sd16 && fs_small && dl_fs <= 6'd16) begin
        bound[1] = dl_fs[4:0];
      end
      bound_wrap = 3'b001;
    end
    pieces = 2'(bound[0] < seg_len) + 2'(bound[1] < seg_len) + 2'(bound[2] < seg_len);
    end_bound = (bound[0] == seg_len) || (bound[1] == seg_len) || (bound[2] == seg_len);
    p0 = case_a ? 15'(rank_fs - cur_dfs[14:0]) : 15'(blk_ncb - cur_dl[14:0]);
  end

  // the steps L - m and -m are set up per block, so each distance takes one adder after the wrap test
  assign plain_step = emit_last_group ? step_rem : -17'sd16;
  assign wrap_step = emit_last_group ? wrap_rem : wrap_16;
  assign dl_wrap = (cur_dl <= $signed({12'd0, seg_len}));
  assign dl_upd = dl_wrap ? cur_dl + wrap_step : cur_dl + plain_step;
  assign dfs_upd = dl_wrap ? cur_dfs + wrap_step : cur_dfs + plain_step;

  always_comb begin
    if (gl_count <= 19'sd0) begin
      gl_clamp = 5'd0;
    end else if (gl_count > 19'sd16) begin
      gl_clamp = 5'd17;
    end else begin
      gl_clamp = gl_count[4:0];
    end
  end

  assign emit_go = (state == RUN) && !emit_done && group_full[read_sel] && !hold && (!seg_valid || piece_last);
  assign group_release = emit_go && (emit_row == qm_last);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (row_load && setup_row == 3'(i)) begin
        ring_dfs[i] <= 17'(rank_fs) - 17'(s_row);
        ring_dl[i] <= 17'(limit) - 17'(s_row);
      end else if (emit_go) begin
        if (3'(i) == qm_last) begin
          ring_dfs[i] <= dfs_upd;
          ring_dl[i] <= dl_upd;
        end else begin
          ring_dfs[i] <= ring_dfs[(i + 1) % 8];
          ring_dl[i] <= ring_dl[(i + 1) % 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      emit_done <= 1'b0;
      emit_row <= '0;
    end else if (emit_go) begin
      if (emit_row == qm_last) begin
        emit_row <= '0;
        if (emit_last_group) begin
          emit_done <= 1'b1;
        end
      end else begin
        emit_row <= emit_row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      groups_left <= groups_total - 14'd1;
      gl_count <= 19'(limit);
    end else if (group_release) begin
      groups_left <= groups_left - 14'd1;
      gl_count <= gl_count - 19'sd16;
    end
  end

  // segment register
  logic [127:0] seg_data;
  logic [2:0]   seg_row;
  logic [4:0]   seg_m;
  logic [1:0]   seg_pieces;
  logic [4:0]   seg_bound1;
  logic [4:0]   seg_bound2;
  logic [2:0]   seg_wrap;
  logic         seg_end_bound;
  logic [14:0]  seg_p0;
  logic         seg_last_group;
  logic [4:0]   seg_gl;
  logic [11:0]  seg_rot;

  always_ff @(posedge clk) begin
    if (wipe) begin
      seg_valid <= 1'b0;
    end else if (emit_go) begin
      seg_valid <= 1'b1;
    end else if (!hold && piece_last) begin
      seg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_go) begin
      seg_data <= seg_pick;
      seg_row <= emit_row;
      seg_m <= seg_len;
      seg_pieces <= pieces;
      seg_bound1 <= bound[0];
      seg_bound2 <= bound[1];
      seg_wrap <= bound_wrap;
      seg_end_bound <= end_bound;
      seg_p0 <= p0;
      seg_last_group <= emit_last_group;
      seg_gl <= gl_clamp;
      seg_rot <= {4'((bound_wrap[1] ? u0[3:0] : rank_fe[3:0]) - bound[1][3:0]),
                  4'((bound_wrap[0] ? u0[3:0] : rank_fe[3:0]) - bound[0][3:0]),
                  p0[3:0]};
    end
  end

  // realigner and issue
  logic         align_busy;
  logic         issue_busy;
  logic         head_valid;
  logic [10:0]  head_word;
  logic [127:0] head_data;
  logic [15:0]  head_mask;
  logic [2:0]   head_row;
  logic         head_full;
  logic         head_take;

  hsb_stream_align u_align (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .clear          (wipe),
    .qm_code        (blk_qm),
    .fe             (rank_fe),
    .u0             (u0),
    .fe_word        (rank_fe[14:4]),
    .fe_word_prev   (rank_fe[14:4] - 11'd1),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_row        (seg_row),
    .seg_m          (seg_m),
    .seg_pieces     (seg_pieces),
    .seg_bound1     (seg_bound1),
    .seg_bound2     (seg_bound2),
    .seg_wrap       (seg_wrap),
    .seg_end_bound  (seg_end_bound),
    .seg_p0         (seg_p0),
    .seg_last_group (seg_last_group),
    .seg_gl         (seg_gl),
    .seg_rot        (seg_rot),
    .piece_last     (piece_last),
    .hold           (hold),
    .head_take      (head_take),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_data      (head_data),
    .head_mask      (head_mask),
    .head_row       (head_row),
    .head_full      (head_full),
    .busy           (align_busy)
  );

  hsb_stream_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .clear          (wipe),
    .ncb            (blk_ncb),
    .filler_start   (real_fs),
    .filler_end     (real_fe),
    .pages          (blk_pages),
    .cov_valid      (blk_cov_valid),
    .cov_wrap       (cov_wrap),
    .cov_full       (cov_full),
    .cov_lo         (blk_cov_start),
    .cov_hi         (cov_hi),
    .row_load       (row_load),
    .row_load_index (setup_row),
    .row_load_start (row_load_start),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_data      (head_data),
    .head_mask      (head_mask),
    .head_row       (head_row),
    .head_full      (head_full),
    .head_take      (head_take),
    .req_valid      (req_valid),
    .busy           (issue_busy),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_mask       (req_mask),
    .req_old        (req_old),
    .req_data       (req_data),
    .req_grant      (req_grant)
  );

  // coverage report
  logic [1:0] drain_count;
  logic       drained;

  assign drained = (state == RUN) && len_ready && emit_done && !align_busy && !issue_busy;

  always_ff @(posedge clk) begin
    if (!rst_local_n || !drained || done_valid) begin
      drain_count <= '0;
      done_valid <= 1'b0;
    end else if (drain_count == 2'(DONE_DELAY - 1)) begin
      done_valid <= 1'b1;
    end else begin
      drain_count <= drain_count + 2'd1;
    end
  end

  assign done_ctx = blk_ctx;
  assign done_rv = blk_rv;
  assign done_start = k0;

  always_ff @(posedge clk) begin
    done_len <= block_len;
  end

endmodule
