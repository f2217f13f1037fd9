// Stream word issue: finds the old-valid lanes of each word and its bank address, then offers it to the crossbar.
// A lane is old-valid when an earlier block's coverage holds it, or when a row of this block has already issued it.
// Each row keeps the interval from its start position to the end of its last issued word, so the test runs in
// issue order at the queue head, where the word is compared against every interval bound. The next stage turns
// the comparisons into lane masks.
module hsb_stream_issue
  import hsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic [14:0]                 ncb,
  input  logic [14:0]                 filler_start,
  input  logic [14:0]                 filler_end,
  input  logic [MAX_CHAIN*PAGE_W-1:0] pages,
  input  logic [3:0]                  cov_valid,
  input  logic [3:0]                  cov_wrap,
  input  logic [3:0]                  cov_full,
  input  logic [4*15-1:0]             cov_lo,
  input  logic [4*15-1:0]             cov_hi,
  input  logic                        row_load,
  input  logic [2:0]                  row_load_index,
  input  logic [14:0]                 row_load_start,

  input  logic                        head_valid,
  input  logic [10:0]                 head_word,
  input  logic [127:0]                head_data,
  input  logic [15:0]                 head_mask,
  input  logic [2:0]                  head_row,
  input  logic                        head_full,
  output logic                        head_take,

  output logic                        req_valid,
  output logic                        busy,
  output logic [2:0]                  req_bank,
  output logic [BANK_ADDR_W-1:0]      req_addr,
  output logic [LANES-1:0]            req_mask,
  output logic [LANES-1:0]            req_old,
  output logic [LANES*LLR_W-1:0]      req_data,
  input  logic [7:0]                  req_grant
);

  localparam int NB = 27;

  // row intervals of this block
  logic [14:0] row_lo [8];
  logic [14:0] row_hi [8];
  logic [7:0]  row_wrap;
  logic [7:0]  row_full;

  // interval bounds: coverage lo/hi, row lo/hi, Ncb, filler start and end
  logic [14:0] bound [NB];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bound[2*i] = cov_lo[15*i +: 15];
      bound[2*i+1] = cov_hi[15*i +: 15];
    end
    for (int r = 0; r < 8; r++) begin
      bound[8+2*r] = row_lo[r];
      bound[9+2*r] = row_hi[r];
    end
    bound[24] = ncb;
    bound[25] = filler_start;
    bound[26] = filler_end;
  end

  // word against bounds
  logic [NB-1:0] cmp_gt;
  logic [NB-1:0] cmp_eq;

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      cmp_gt[b] = (head_word > bound[b][14:4]);
      cmp_eq[b] = (head_word == bound[b][14:4]);
    end
  end

  // bank address; at 8 lanes, that of the word's low half
  logic [3:0]         head_chain;
  logic [PAGE_W-1:0]  head_page;
  logic [GROUP_W-1:0] head_group;
  logic [2:0]         head_low;
  logic [2:0]         head_bank;

  assign head_chain = head_word[10:7];
  assign head_group = head_word[6 -: GROUP_W];
  assign head_low = 3'(head_word << (GROUP_W - 4));

  always_comb begin
    head_page = '0;
    for (int c = 0; c < MAX_CHAIN; c++) begin
      if (head_chain == 4'(c)) begin
        head_page = pages[PAGE_W*c +: PAGE_W];
      end
    end
  end

  assign head_bank = head_low ^ bank_hash(head_group, head_page);

  // comparison register
  logic          v_valid;
  logic          v_stall;
  logic [NB-1:0] v_gt;
  logic [NB-1:0] v_eq;
  logic [3:0]    v_hi_lane [8];
  logic [7:0]    v_wrap;
  logic [7:0]    v_full;
  logic [2:0]    v_bank;
  logic [BANK_ADDR_W-1:0] v_addr;
  logic [15:0]   v_mask;
  logic [127:0]  v_data;
  logic [15:0]   v_old;

  assign head_take = head_valid && !v_stall;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      v_valid <= 1'b0;
    end else if (!v_stall) begin
      v_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      v_gt <= cmp_gt;
      v_eq <= cmp_eq;
      for (int r = 0; r < 8; r++) begin
        v_hi_lane[r] <= row_hi[r][3:0];
      end
      v_wrap <= row_wrap;
      v_full <= row_full;
      v_bank <= head_bank;
      v_addr <= {head_page, head_group};
      v_mask <= head_mask;
      v_data <= head_data;
    end
  end

  // Issue window. Entries stay where they were written, and an age matrix keeps each bank's words in order. A
  // word moves to the output register only when its crossbar slot will be empty as it arrives there, so the
  // crossbar takes every word that we send. The candidate comes from our own flops: the oldest word whose slot
  // is empty with no word of ours on its way to it, else the oldest word, which may also take a slot that the
  // crossbar grants in this cycle. The grant arrives late, so it only decides whether the candidate goes.
  // Six entries keep the combine rate at Qm 8, where a stream can send only every second cycle to a bank and
  // successive rows often share one. The same-bank part of the age matrix is kept in flops, so the wider window
  // adds no bank compare ahead of the candidate.
  // At 8 lanes every word takes two entries on a bank pair, so the window has twelve to look as far ahead in rows.
  // With six, rows that crowd onto one pair (Qm 6, Ncb = E = 25,344) stalled the stream in about 2% of cycles.
  localparam int WIN = (LANES == 16) ? 6 : 12;
  localparam int WW = BANK_ADDR_W + 2 * LANES + LANES * LLR_W;

  logic [WIN-1:0] win_valid;
  logic [2:0]     win_bank [WIN];
  logic [7:0]     win_hot [WIN];
  logic [WW-1:0]  win_word [WIN];
  logic [WIN-1:0] win_older [WIN];
  logic [WIN-1:0] win_before [WIN];
  logic [WIN-1:0] win_free;
  logic [WIN-1:0] win_load;
  logic [WIN-1:0] win_first;
  logic [WIN-1:0] win_idle;
  logic [WIN-1:0] win_spare;
  logic [WIN-1:0] win_cand;
  logic           spare_any;
  logic           win_take;

  logic           out_valid;
  logic [2:0]     out_bank;
  logic [7:0]     out_hot;
  logic [WW-1:0]  out_word;
  logic [7:0]     slot_busy;
  logic [7:0]     slot_idle;
  logic           send;

  assign slot_idle = ~out_hot & ~slot_busy;

  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      win_first[i] = win_valid[i];
      win_idle[i] = win_valid[i] && ((win_hot[i] & slot_idle) != '0);
      for (int j = 0; j < WIN; j++) begin
        if (j != i && win_older[i][j] && win_valid[j]) begin
          win_first[i] = 1'b0;
        end
        if (j != i && win_before[i][j] && win_valid[j]) begin
          win_idle[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < WIN; i++) begin
      win_spare[i] = win_idle[i];
      for (int j = 0; j < WIN; j++) begin
        if (j != i && win_older[i][j] && win_idle[j]) begin
          win_spare[i] = 1'b0;
        end
      end
    end
  end

  assign spare_any = (win_spare != '0);
  assign win_cand = spare_any ? win_spare : win_first;

  logic [2:0]    cand_bank;
  logic [7:0]    cand_hot;
  logic [WW-1:0] cand_word;

  always_comb begin
    cand_bank = '0;
    cand_hot = '0;
    cand_word = '0;
    for (int i = 0; i < WIN; i++) begin
      if (win_cand[i]) begin
        cand_bank = cand_bank | win_bank[i];
        cand_hot = cand_hot | win_hot[i];
        cand_word = cand_word | win_word[i];
      end
    end
  end

  assign send = ((cand_hot & ~out_hot & (~slot_busy | req_grant)) != '0);

  // At 8 lanes a word goes into the window as two bank words, the low half first. The high half's bank differs from
  // the low half's in bit 0, and a half with no lane to write is left out.
  logic          v_high;
  logic          v_load;
  logic          v_step;
  logic          v_last;
  logic [WW-1:0] v_word;

  if (LANES == 16) begin : g_whole
    assign v_high = 1'b0;
    assign v_load = 1'b1;
    assign v_last = 1'b1;
    assign v_word = {v_addr, v_mask, v_old, v_data};
  end else begin : g_halves
    logic high_done;

    assign v_high = high_done || v_mask[7:0] == '0;
    assign v_load = !v_high || v_mask[15:8] != '0;
    assign v_last = v_high || v_mask[15:8] == '0;
    assign v_word = v_high ? {v_addr, v_mask[15:8], v_old[15:8], v_data[127:64]}
                           : {v_addr, v_mask[7:0], v_old[7:0], v_data[63:0]};

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        high_done <= 1'b0;
      end else if (v_step) begin
        high_done <= !v_last;
      end
    end
  end

  // A new word takes the first free entry. Only our own valids decide that, so the stall and the entries' load
  // enables stay off the candidate logic.
  logic [2:0] v_entry_bank;

  assign v_entry_bank = v_bank ^ {2'b00, v_high};
  assign win_free = ~win_valid;
  assign win_take = v_valid && v_load && (win_free != '0);
  assign v_step = v_valid && (!v_load || (win_free != '0));
  assign v_stall = v_valid && !(v_step && v_last);

  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      win_load[i] = win_take && win_free[i];
      for (int j = 0; j < i; j++) begin
        if (win_free[j]) begin
          win_load[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIN; i++) begin
      if (!rst_n || clear) begin
        win_valid[i] <= 1'b0;
      end else begin
        win_valid[i] <= (win_valid[i] && !(send && win_cand[i])) || win_load[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIN; i++) begin
      if (win_load[i]) begin
        win_bank[i] <= v_entry_bank;
        win_hot[i] <= 8'(1) << v_entry_bank;
        win_word[i] <= v_word;
      end
      for (int j = 0; j < WIN; j++) begin
        if (win_load[i]) begin
          win_older[i][j] <= (j != i);
          win_before[i][j] <= (j != i) && (win_bank[j] == v_entry_bank);
        end else if (win_load[j]) begin
          win_older[i][j] <= 1'b0;
          win_before[i][j] <= 1'b0;
        end
      end
    end
  end

  // output register and our copy of the crossbar slots
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      out_hot <= '0;
      slot_busy <= '0;
    end else begin
      out_valid <= send;
      out_hot <= send ? cand_hot : 8'd0;
      slot_busy <= out_hot | (slot_busy & ~req_grant);
    end
  end

  always_ff @(posedge clk) begin
    out_bank <= cand_bank;
    out_word <= cand_word;
  end

  assign req_valid = out_valid;
  assign req_bank = out_bank;
  assign {req_addr, req_mask, req_old, req_data} = out_word;

  // row interval update
  logic [3:0]  head_top;
  logic [14:0] head_last;

  always_comb begin
    head_top = 4'd0;
    for (int l = 0; l < 16; l++) begin
      if (head_mask[l]) begin
        head_top = 4'(l);
      end
    end
  end

  assign head_last = {head_word, head_top};

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (!rst_n || clear) begin
        row_lo[r] <= '0;
        row_hi[r] <= '0;
        row_wrap[r] <= 1'b0;
        row_full[r] <= 1'b0;
      end else if (row_load && row_load_index == 3'(r)) begin
        row_lo[r] <= row_load_start;
        row_hi[r] <= row_load_start;
        row_wrap[r] <= 1'b0;
        row_full[r] <= 1'b0;
      end else if (head_take && head_row == 3'(r)) begin
        row_hi[r] <= head_last + 15'd1;
        row_wrap[r] <= (head_last < row_lo[r]);
        row_full[r] <= row_full[r] | head_full;
      end
    end
  end

  // lane masks
  function automatic logic [15:0] lanes_from(input logic [3:0] lane);
    for (int l = 0; l < 16; l++) begin
      lanes_from[l] = (4'(l) >= lane);
    end
  endfunction

  function automatic logic [15:0] at_or_above(input logic gt, input logic eq, input logic [3:0] lane);
    if (gt) begin
      at_or_above = 16'hffff;
    end else if (eq) begin
      at_or_above = lanes_from(lane);
    end else begin
      at_or_above = 16'h0000;
    end
  endfunction

  function automatic logic [15:0] below(input logic gt, input logic eq, input logic [3:0] lane);
    if (gt) begin
      below = 16'h0000;
    end else if (eq) begin
      below = ~lanes_from(lane);
    end else begin
      below = 16'hffff;
    end
  endfunction

  function automatic logic [15:0] in_interval(input logic full, input logic wrap, input logic [15:0] above_lo,
                                         input logic [15:0] below_hi);
    if (full) begin
      in_interval = 16'hffff;
    end else if (wrap) begin
      in_interval = above_lo | below_hi;
    end else begin
      in_interval = above_lo & below_hi;
    end
  endfunction

  logic [15:0] old_any;
  logic [15:0] lane_live;
  logic [15:0] cov_lanes [4];
  logic [15:0] row_lanes [8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cov_lanes[i] = in_interval(cov_full[i], cov_wrap[i],
                            at_or_above(v_gt[2*i], v_eq[2*i], cov_lo[15*i +: 4]),
                            below(v_gt[2*i+1], v_eq[2*i+1], cov_hi[15*i +: 4]));
      if (!cov_valid[i]) begin
        cov_lanes[i] = 16'h0000;
      end
    end
    for (int r = 0; r < 8; r++) begin
      row_lanes[r] = in_interval(v_full[r], v_wrap[r],
                            at_or_above(v_gt[8+2*r], v_eq[8+2*r], row_lo[r][3:0]),
                            below(v_gt[9+2*r], v_eq[9+2*r], v_hi_lane[r]));
    end
    old_any = '0;
    for (int i = 0; i < 4; i++) begin
      old_any = old_any | cov_lanes[i];
    end
    for (int r = 0; r < 8; r++) begin
      old_any = old_any | row_lanes[r];
    end
    lane_live = below(v_gt[24], v_eq[24], ncb[3:0])
              & ~(at_or_above(v_gt[25], v_eq[25], filler_start[3:0]) & below(v_gt[26], v_eq[26], filler_end[3:0]));
  end

  assign v_old = old_any & lane_live;
  assign busy = v_valid || (win_valid != '0) || out_valid || (slot_busy != '0);

endmodule
