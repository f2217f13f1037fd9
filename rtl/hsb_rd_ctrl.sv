// Readout controller: request queue, lookup, beat generator and the lane-mask pipeline.
// Requests wait in three key slots that form a ring, and a key stays in the slot that took it until its request
// leaves. The head is looked up in the context table until its answer is final (a miss, or a hit on a context with no
// block in flight), and in each cycle that the head's answer is in hand the request behind it is looked up instead,
// so that it has its answer when the head leaves. A final answer starts at once when the generator is free, so the
// first beat reaches the read registers beside the banks at edge 2, or waits in the pending slot and starts right
// after the current readout's last beat. Each beat reads address {page, beat within the page} in every bank and walks
// the page chain through the allocator's link port. The lane mask of a beat (inside the coverage, outside the filler)
// is computed in the cycles that the banks take and meets the bank data in the gather, together with the bank hash
// and the last and miss flags.
module hsb_rd_ctrl
  import hsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_run,
  input  logic                   tables_pending,

  // request port
  input  logic                   rd_req_valid,
  output logic                   rd_req_ready,
  input  logic [KEY_W-1:0]       rd_req_data,

  // waiting requests for the context table
  output logic                   rd_accepted,
  output logic [KEY_W-1:0]       rd_accepted_key,
  output logic [2:0]             rd_slot_new,
  output logic [2:0]             rd_slot_wait,
  output logic [2:0][KEY_W-1:0]  rd_slot_key,

  // lookup in the context table
  output logic                   rd_lookup_valid,
  output logic [KEY_W-1:0]       rd_lookup_key,
  input  logic                   rd_hit,
  input  logic [CTX_W-1:0]       rd_ctx,
  input  logic                   rd_busy,
  input  logic [LAST_W-1:0]      rd_last,
  input  logic [NCB_W-1:0]       rd_ncb,
  input  logic [NCB_W-1:0]       rd_fs,
  input  logic [NCB_W-1:0]       rd_fe,
  input  logic [1:0]             rd_exp,
  input  logic [PAGE_W-1:0]      rd_head_page,
  input  logic [1:0]             rd_col_go,
  input  logic [1:0][PAGE_W-1:0] rd_col_head,
  input  logic [1:0][1:0]        rd_col_exp,
  input  logic [3:0]             rd_cov_valid,
  input  logic [4*NCB_W-1:0]     rd_cov_start,
  input  logic [4*16-1:0]        rd_cov_len,

  // readout state for the context table
  output logic                   rd_pending_valid,
  output logic [CTX_W-1:0]       rd_pending_ctx,
  output logic                   rd_active_valid,
  output logic [CTX_W-1:0]       rd_active_ctx,
  output logic                   rd_idle,

  // page chain
  output logic [PAGE_W-1:0]      link_rd_page,
  input  logic [PAGE_W-1:0]      link_rd_next,

  // bank read, registered beside each bank
  output logic [BANKS-1:0]                  bank_rd_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_rd_addr,
  output logic [BANKS-1:0][1:0]             bank_rd_exp,

  // beat description for the gather, aligned with the bank responses
  output logic                   beat_valid,
  output logic                   beat_last,
  output logic                   beat_miss,
  output logic [2:0]             beat_hash,
  output logic [BANKS*LANES-1:0] beat_mask
);

  localparam int BEAT_W = LAST_W;
  localparam int LIMITS = 14;
  localparam int LOW_W = BEAT_LANE_W;
  localparam int SPANS = BEAT_LANES / 16;

  // readout record: miss, context, last beat, exponent, head page
  typedef struct packed {
    logic               miss;
    logic [CTX_W-1:0]   ctx;
    logic [BEAT_W-1:0]  last;
    logic [1:0]         exp;
    logic [PAGE_W-1:0]  head;
  } record_t;

  // the record's mask fields: Ncb, filler bounds and coverage
  typedef struct packed {
    logic [NCB_W-1:0]   ncb;
    logic [NCB_W-1:0]   fs;
    logic [NCB_W-1:0]   fe;
    logic [3:0]         cov_valid;
    logic [4*NCB_W-1:0] cov_start;
    logic [4*16-1:0]    cov_len;
  } mask_t;

  // the sums behind the limits: each RV's interval ends inside Ncb (inner) or wraps past it (wraps), with its end
  // and its wrapped end
  typedef struct packed {
    logic [NCB_W-1:0]        fs;
    logic [NCB_W-1:0]        fe;
    logic [NCB_W-1:0]        ncb;
    logic [3:0]              inner;
    logic [3:0]              wraps;
    logic [3:0][NCB_W-1:0]   start;
    logic [3:0][NCB_W-1:0]   stop;
    logic [3:0][NCB_W-1:0]   over;
  } bounds_t;

  // request queue: key slots, and the head, second and tail by their place after the head's slot
  logic [2:0]            slot_wait;
  logic [2:0]            slot_wait_before;
  logic [2:0][KEY_W-1:0] slot_key;
  logic [2:0]            head_slot;
  logic [2:0]            second_slot;
  logic [2:0]            tail_slot;
  logic [2:0]            write_slot;
  logic                  head_valid;
  logic [KEY_W-1:0]      head_key;
  logic                  second_valid;
  logic [KEY_W-1:0]      second_key;
  logic                  tail_valid;
  logic [KEY_W-1:0]      tail_key;
  logic                  accept;
  logic                  head_final;
  logic                  head_leave;
  logic                  head_to_pending;
  logic                  head_valid_next;
  logic                  second_valid_next;
  logic                  tail_valid_next;
  logic                  pending_valid_next;
  logic                  ready_next;
  record_t               answer;

  // lookup state
  logic                  answer_ok;
  logic                  head_again;
  logic                  lookup_port;
  logic                  answer_ok_next;
  logic                  head_again_next;
  logic                  port_if_idle;
  logic                  port_if_accept;
  logic                  pick_valid;
  logic [KEY_W-1:0]      pick_key;

  // pending slot
  logic    pending_valid;
  record_t pending;

  // next readout to start
  logic              start_valid;
  record_t           start_rec;
  logic [BEAT_W-1:0] start_last;
  logic              take;
  logic              fast;

  // generator
  logic              gen_active;
  record_t           gen;
  logic [BEAT_W-1:0] gen_beat;
  logic [BEAT_W-1:0] gen_last_beat;
  logic [PAGE_W-1:0] gen_page;
  logic [PAGE_W-1:0] next_page;
  logic              gen_last;
  logic              at_last;

  // beat issued this cycle
  logic              issue;
  record_t           issue_rec;
  logic [BEAT_W-1:0] issue_beat;
  logic [PAGE_W-1:0] issue_page;
  logic              issue_last;

  // mask limits of the issued beat
  logic [LIMITS-1:0]       limit_below;
  logic [LIMITS-1:0]       limit_within;
  logic [LIMITS*LOW_W-1:0] limit_low;

  // delay line: stages 1 and 2 hold the beat and its mask fields, stage 3 the sums of the limits, stage 4 each limit
  // against the beat, stage 5 the mask and stage 6 the mask on its way to the gather
  logic                    stage_valid [1:6];
  logic                    stage_last [1:6];
  logic                    stage_miss [1:6];
  logic [2:0]              stage_hash [1:6];
  logic                    stage1_use;
  logic [BEAT_W-1:0]       stage1_beat;
  logic                    stage2_use;
  logic [BEAT_W-1:0]       stage2_beat;
  logic                    stage3_use;
  logic [BEAT_W-1:0]       stage3_beat;
  bounds_t                 stage3_bounds;
  logic [LIMITS-1:0]       stage4_below;
  logic [LIMITS-1:0]       stage4_within;
  logic [LIMITS-1:0][SPANS-1:0] stage4_span_less;
  logic [LIMITS-1:0][SPANS-1:0] stage4_span_same;
  logic [LIMITS-1:0][15:0]      stage4_lane_less;
  logic [BEAT_LANES-1:0]   mask_next;
  logic [BEAT_LANES-1:0]   stage5_mask;
  logic [BEAT_LANES-1:0]   stage6_mask;

  // answer of the context table
  assign answer.miss = !rd_hit;
  assign answer.ctx = rd_ctx;
  assign answer.last = rd_last;
  assign answer.exp = rd_exp;
  assign answer.head = rd_head_page;

  // The mask fields of an answer come a cycle after it is used. Each register that took the answer takes them then,
  // and a read in that cycle is served from the table's registers instead (the *_late flags).
  mask_t answer_mask;
  mask_t pending_mask;
  mask_t gen_mask;
  mask_t stage1_mask;
  mask_t stage2_mask;
  mask_t start_mask;
  mask_t issue_mask;
  mask_t limit_mask;
  logic  pending_late;
  logic  gen_late;
  logic  stage1_late;

  assign answer_mask.ncb = rd_ncb;
  assign answer_mask.fs = rd_fs;
  assign answer_mask.fe = rd_fe;
  assign answer_mask.cov_valid = rd_cov_valid;
  assign answer_mask.cov_start = rd_cov_start;
  assign answer_mask.cov_len = rd_cov_len;

  // the pending slot is older than the head
  assign head_final = answer_ok && (!rd_hit || !rd_busy);
  assign start_valid = pending_valid || head_final;
  assign start_rec = pending_valid ? pending : answer;
  assign start_last = start_rec.miss ? '0 : start_rec.last;

  // an idle generator issues the first beat from the start record at once; a busy one loads it with its last beat
  assign gen_last = gen_active && at_last;
  assign take = start_valid && (!gen_active || gen_last);
  assign fast = take && !gen_active;

  assign head_leave = head_final && (!pending_valid || take);
  assign head_to_pending = head_leave && (pending_valid || !take);
  assign pending_valid_next = (pending_valid && !take) || head_to_pending;

  // queue
  // The next state is worked out both without and with an acceptance, so that the port's valid, which arrives late
  // from the pin, only picks between the two at the last gate. The two results are kept as wires, or synthesis
  // folds the pick back into the state logic, away from the ready register beside the pin.
  (* keep *) logic head_valid_idle;
  (* keep *) logic second_valid_idle;
  (* keep *) logic second_valid_accept;
  (* keep *) logic tail_valid_idle;
  (* keep *) logic tail_valid_accept;
  (* keep *) logic ready_idle;
  (* keep *) logic ready_accept;
  (* keep *) logic busy_idle;

  assign accept = rd_req_valid && rd_req_ready;
  assign head_valid_idle = (head_valid && !head_leave) || second_valid;
  assign second_valid_idle = head_leave ? tail_valid : second_valid;
  assign second_valid_accept = head_leave ? tail_valid || second_valid : second_valid || head_valid;
  assign tail_valid_idle = !head_leave && tail_valid;
  assign tail_valid_accept = !head_leave && (tail_valid || second_valid);
  assign ready_idle = core_run && !tables_pending && !tail_valid_idle && !(second_valid_idle && pending_valid_next);
  assign ready_accept = core_run && !tables_pending && !tail_valid_accept
                      && !(second_valid_accept && pending_valid_next);
  assign head_valid_next = accept || head_valid_idle;
  assign second_valid_next = accept ? second_valid_accept : second_valid_idle;
  assign tail_valid_next = accept ? tail_valid_accept : tail_valid_idle;
  assign ready_next = accept ? ready_accept : ready_idle;

  // An accepted request takes the first slot after the waiting ones, which does not depend on head_leave.
  assign second_slot = {head_slot[1:0], head_slot[2]};
  assign tail_slot = {second_slot[1:0], second_slot[2]};
  assign write_slot = !head_valid ? head_slot : !second_valid ? second_slot : tail_slot;
  assign slot_wait = ({3{head_valid}} & head_slot) | ({3{second_valid}} & second_slot)
                   | ({3{tail_valid}} & tail_slot);

  always_comb begin
    head_key = '0;
    second_key = '0;
    tail_key = '0;
    for (int slot = 0; slot < 3; slot++) begin
      head_key = head_key | (slot_key[slot] & {KEY_W{head_slot[slot]}});
      second_key = second_key | (slot_key[slot] & {KEY_W{second_slot[slot]}});
      tail_key = tail_key | (slot_key[slot] & {KEY_W{tail_slot[slot]}});
    end
  end

  // The answer in the next cycle is the head's when the head was looked up and stays, or when the request behind it
  // was looked up and moves up. Whenever the head's answer is in hand, the lookup goes to the request behind it.
  // Where a request accepted now would be looked up next (lookup_port), the lookup key takes the port whether or not
  // the head leaves. A head that stays then has lost its answer, and it is looked up again a cycle later (head_again),
  // so a head that cannot leave has its answer in hand at least once in every three cycles.
  assign answer_ok_next = answer_ok ? second_valid && head_leave : head_valid && !head_again;
  assign head_again_next = answer_ok && !head_leave && lookup_port;

  // lookup_port is (answer_ok ? !tail_valid : !head_again && !second_valid), taken a cycle ahead and written out for
  // either value of accept, so that the port's valid only picks at the end.
  assign port_if_idle = answer_ok ? head_leave || (!lookup_port && !second_valid)
                                  : head_again ? !second_valid : !head_valid || !tail_valid;
  assign port_if_accept = answer_ok ? head_leave : !head_again && !(head_valid && second_valid);

  assign pick_valid = answer_ok ? !head_leave || tail_valid : head_again || second_valid;
  assign pick_key = (answer_ok && head_leave) ? tail_key : (answer_ok || head_again) ? head_key : second_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_accepted <= 1'b0;
      slot_wait_before <= '0;
      head_slot <= 3'b001;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      tail_valid <= 1'b0;
      answer_ok <= 1'b0;
      head_again <= 1'b0;
      lookup_port <= 1'b1;
      pending_valid <= 1'b0;
      rd_req_ready <= 1'b0;
      rd_lookup_valid <= 1'b0;
    end else begin
      rd_accepted <= accept;
      slot_wait_before <= slot_wait;
      if (head_leave) begin
        head_slot <= second_slot;
      end
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      tail_valid <= tail_valid_next;
      answer_ok <= answer_ok_next;
      head_again <= head_again_next;
      lookup_port <= accept ? port_if_accept : port_if_idle;
      pending_valid <= pending_valid_next;
      rd_req_ready <= ready_next;
      rd_lookup_valid <= lookup_port ? accept : pick_valid;
    end
  end

  // The port's key goes into registers alone, each through at most one select that is worked out from registers
  // only: a free slot loads it in every cycle, the accepted key's register always, and the lookup key where the
  // register lookup_port says so. head_leave picks among registers only.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (!slot_wait[slot]) begin
        slot_key[slot] <= rd_req_data;
      end
    end
    rd_accepted_key <= rd_req_data;
    if (lookup_port) begin
      rd_lookup_key <= rd_req_data;
    end else begin
      rd_lookup_key <= pick_key;
    end
  end

  // A slot that a head leaves is never the one that an acceptance at the same edge fills, so a slot that waits now
  // and did not before has just taken its key.
  assign rd_slot_wait = slot_wait;
  assign rd_slot_new = slot_wait & ~slot_wait_before;
  assign rd_slot_key = slot_key;

  // The head's slot is one-hot, the slot that a ready port fills is free, and each key that the context table
  // compares is that of its request. The checks start with the first reset, since a random start state may break
  // them.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert ($onehot(head_slot))
        else $error("readout controller: the head's slot is not one-hot");
      if (rd_req_ready) begin
        assert (!tail_valid && (slot_wait & write_slot) == '0)
          else $error("readout controller: request port ready with no free slot");
      end
      assert (lookup_port == (answer_ok ? !tail_valid : !head_again && !second_valid))
        else $error("readout controller: lookup_port differs from its definition");
      if (!answer_ok && !head_again && head_valid) begin
        assert (rd_lookup_valid && rd_lookup_key == head_key)
          else $error("readout controller: the head is not the lookup of a cycle that looks it up");
      end
      if (answer_ok) begin
        assert (rd_lookup_valid == second_valid && (!second_valid || rd_lookup_key == second_key))
          else $error("readout controller: the request behind the head is not looked up beside the head's answer");
      end
      if (rd_accepted) begin
        assert ($onehot(rd_slot_new))
          else $error("readout controller: an acceptance without exactly one new slot");
      end else begin
        assert (rd_slot_new == '0)
          else $error("readout controller: a new slot without an acceptance");
      end
      for (int slot = 0; slot < 3; slot++) begin
        if (rd_slot_new[slot]) begin
          assert (rd_accepted_key == slot_key[slot])
            else $error("readout controller: the accepted key is not that of slot %0d, which took it", slot);
        end
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (head_to_pending) begin
      pending <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_late <= 1'b0;
      gen_late <= 1'b0;
      stage1_late <= 1'b0;
    end else begin
      pending_late <= head_to_pending;
      gen_late <= take && !pending_valid;
      stage1_late <= fast && !pending_valid;
    end
  end

  assign start_mask = pending_late ? answer_mask : pending_mask;
  assign issue_mask = gen_late ? answer_mask : gen_mask;
  assign limit_mask = stage1_late ? answer_mask : stage1_mask;

  always_ff @(posedge clk) begin
    if (pending_late) begin
      pending_mask <= answer_mask;
    end
    if (take && pending_valid) begin
      gen_mask <= start_mask;
    end else if (gen_late) begin
      gen_mask <= answer_mask;
    end
    stage1_mask <= gen_active ? issue_mask : start_mask;
  end

  // generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end else if (take) begin
      gen_active <= gen_active || start_last != '0;
    end else if (gen_last) begin
      gen_active <= 1'b0;
    end
  end

  // at_last tells, a cycle ahead, that the beat counter will equal the last beat
  always_ff @(posedge clk) begin
    if (take) begin
      gen <= start_rec;
      gen_last_beat <= start_last;
      gen_page <= start_rec.head;
      gen_beat <= gen_active ? BEAT_W'(0) : BEAT_W'(1);
      at_last <= start_last == (gen_active ? BEAT_W'(0) : BEAT_W'(1));
    end else if (gen_active) begin
      gen_beat <= gen_beat + BEAT_W'(1);
      at_last <= gen_beat + BEAT_W'(1) == gen_last_beat;
      if (gen_beat[GROUP_W-1:0] == '1) begin
        gen_page <= next_page;
      end
    end
  end

  // link of the current page; the port may answer in the same or the next cycle
  assign link_rd_page = gen_page;

  always_ff @(posedge clk) begin
    next_page <= link_rd_next;
  end

  // beat issued to the banks
  assign issue = gen_active || fast;
  assign issue_rec = gen_active ? gen : start_rec;
  assign issue_beat = gen_active ? gen_beat : BEAT_W'(0);
  assign issue_page = gen_active ? gen_page : start_rec.head;
  assign issue_last = gen_active ? gen_last : start_last == '0;

  // bank read ports
  // Each bank column has its own copy of the state that picks the beat, which halves the fanout to the read
  // registers. A copy loads exactly as the register it follows.
  logic [1:0]                  col_answer_ok;
  logic [1:0]                  col_pending_valid;
  logic [1:0]                  col_pending_miss;
  logic [1:0][PAGE_W-1:0]      col_pending_head;
  logic [1:0][1:0]             col_pending_exp;
  logic [1:0]                  col_gen_active;
  logic [1:0]                  col_gen_miss;
  logic [1:0][PAGE_W-1:0]      col_gen_page;
  logic [1:0][GROUP_W-1:0]     col_gen_beat;
  logic [1:0][1:0]             col_gen_exp;

  always_ff @(posedge clk) begin
    for (int col = 0; col < 2; col++) begin
      if (!rst_n) begin
        col_answer_ok[col] <= 1'b0;
        col_pending_valid[col] <= 1'b0;
        col_gen_active[col] <= 1'b0;
      end else begin
        col_answer_ok[col] <= answer_ok_next;
        col_pending_valid[col] <= pending_valid_next;
        if (take) begin
          col_gen_active[col] <= gen_active || start_last != '0;
        end else if (gen_last) begin
          col_gen_active[col] <= 1'b0;
        end
      end
      if (head_to_pending) begin
        col_pending_miss[col] <= answer.miss;
        col_pending_head[col] <= answer.head;
        col_pending_exp[col] <= answer.exp;
      end
      if (take) begin
        col_gen_miss[col] <= start_rec.miss;
        col_gen_exp[col] <= start_rec.exp;
        col_gen_page[col] <= start_rec.head;
        col_gen_beat[col] <= gen_active ? GROUP_W'(0) : GROUP_W'(1);
      end else if (gen_active) begin
        col_gen_beat[col] <= gen_beat[GROUP_W-1:0] + GROUP_W'(1);
        if (gen_beat[GROUP_W-1:0] == '1) begin
          col_gen_page[col] <= next_page;
        end
      end
    end
  end

  logic [1:0]                  col_rd_valid;
  logic [1:0][BANK_ADDR_W-1:0] col_rd_addr;
  logic [1:0][1:0]             col_rd_exp;

  always_comb begin
    for (int col = 0; col < 2; col++) begin
      if (col_gen_active[col]) begin
        col_rd_valid[col] = !col_gen_miss[col];
        col_rd_addr[col] = {col_gen_page[col], col_gen_beat[col]};
        col_rd_exp[col] = col_gen_exp[col];
      end else if (col_pending_valid[col]) begin
        col_rd_valid[col] = !col_pending_miss[col];
        col_rd_addr[col] = {col_pending_head[col], GROUP_W'(0)};
        col_rd_exp[col] = col_pending_exp[col];
      end else begin
        col_rd_valid[col] = col_answer_ok[col] && rd_col_go[col];
        col_rd_addr[col] = {rd_col_head[col], GROUP_W'(0)};
        col_rd_exp[col] = rd_col_exp[col];
      end
    end
  end

  // A register beside each bank's read pins takes the pick, because the context table's outputs cannot reach
  // the far banks in the cycle of the match. It adds one edge to the readout latency.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        bank_rd_valid[bank] <= 1'b0;
      end else begin
        bank_rd_valid[bank] <= col_rd_valid[bank / (BANKS / 2)];
      end
      bank_rd_addr[bank] <= col_rd_addr[bank / (BANKS / 2)];
      bank_rd_exp[bank] <= col_rd_exp[bank / (BANKS / 2)];
    end
  end

  // sums of the lane limits of a beat
  // One sum gives each interval's end, and its compare with Ncb and its wrapped end share one difference, so stage 3
  // holds two carry networks in a row rather than three sums of three words.
  function automatic bounds_t mask_bounds(input mask_t fields);
    logic [16:0] cov_end;
    logic        cov_inside;
    mask_bounds.fs = fields.fs;
    mask_bounds.fe = fields.fe;
    mask_bounds.ncb = fields.ncb;
    for (int rv = 0; rv < 4; rv++) begin
      cov_end = 17'(fields.cov_start[rv*NCB_W +: NCB_W]) + 17'(fields.cov_len[rv*16 +: 16]);
      cov_inside = cov_end <= 17'(fields.ncb);
      mask_bounds.start[rv] = fields.cov_start[rv*NCB_W +: NCB_W];
      mask_bounds.stop[rv] = cov_end[NCB_W-1:0];
      mask_bounds.over[rv] = NCB_W'(cov_end - 17'(fields.ncb));
      mask_bounds.inner[rv] = fields.cov_valid[rv] && cov_inside;
      mask_bounds.wraps[rv] = fields.cov_valid[rv] && !cov_inside;
    end
  endfunction

  // lane limits: filler bounds, then per RV start, end and wrapped end, where an interval that is not valid has 0
  function automatic logic [LIMITS-1:0][NCB_W-1:0] bounds_limits(input bounds_t bounds);
    bounds_limits[0] = bounds.fs;
    bounds_limits[1] = bounds.fe;
    for (int rv = 0; rv < 4; rv++) begin
      bounds_limits[2+rv] = bounds.start[rv];
      bounds_limits[6+rv] = bounds.inner[rv] ? bounds.stop[rv] : bounds.wraps[rv] ? bounds.ncb : '0;
      bounds_limits[10+rv] = bounds.wraps[rv] ? bounds.over[rv] : '0;
    end
  endfunction

  // The fields are registered in stage 2 before any sum, because they come across the die from the context table
  // and through the late bypass. The sums follow in stage 3.

  // Stage 3 must hold the limits that the fields of stage 1 give, as before the fields had a stage of their own, so
  // a copy of that older path checks it in simulation.
`ifndef SYNTHESIS
  logic [LIMITS-1:0][NCB_W-1:0] check_limit [2:3];

  always_ff @(posedge clk) begin
    check_limit[2] <= bounds_limits(mask_bounds(limit_mask));
    check_limit[3] <= check_limit[2];
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && stage3_use) begin
      // An RV interval that is not valid has an unknown start on both sides in four-state simulation, so the
      // compare is exact.
      assert (bounds_limits(stage3_bounds) === check_limit[3])
        else $error("readout controller: the limits of stage 3 differ from those of its stage 1 fields");
    end
  end
`endif

  // each limit against the beat: all lanes below it, or the beat holds it
  // The beat is compared with every sum at once, and the registered flags of each interval pick among the results.
  function automatic logic beat_below(input logic [NCB_W-1:0] limit_value);
    beat_below = stage3_use && stage3_beat < limit_value[NCB_W-1:BEAT_LANE_W];
  endfunction

  function automatic logic beat_within(input logic [NCB_W-1:0] limit_value);
    beat_within = stage3_use && stage3_beat == BEAT_W'(limit_value[NCB_W-1:BEAT_LANE_W]);
  endfunction

  always_comb begin
    logic zero_within;
    zero_within = stage3_use && stage3_beat == '0;
    limit_below[0] = beat_below(stage3_bounds.fs);
    limit_within[0] = beat_within(stage3_bounds.fs);
    limit_low[0 +: LOW_W] = stage3_bounds.fs[LOW_W-1:0];
    limit_below[1] = beat_below(stage3_bounds.fe);
    limit_within[1] = beat_within(stage3_bounds.fe);
    limit_low[LOW_W +: LOW_W] = stage3_bounds.fe[LOW_W-1:0];
    for (int rv = 0; rv < 4; rv++) begin
      limit_below[2+rv] = beat_below(stage3_bounds.start[rv]);
      limit_within[2+rv] = beat_within(stage3_bounds.start[rv]);
      limit_low[(2+rv)*LOW_W +: LOW_W] = stage3_bounds.start[rv][LOW_W-1:0];
      if (stage3_bounds.inner[rv]) begin
        limit_below[6+rv] = beat_below(stage3_bounds.stop[rv]);
        limit_within[6+rv] = beat_within(stage3_bounds.stop[rv]);
        limit_low[(6+rv)*LOW_W +: LOW_W] = stage3_bounds.stop[rv][LOW_W-1:0];
      end else if (stage3_bounds.wraps[rv]) begin
        limit_below[6+rv] = beat_below(stage3_bounds.ncb);
        limit_within[6+rv] = beat_within(stage3_bounds.ncb);
        limit_low[(6+rv)*LOW_W +: LOW_W] = stage3_bounds.ncb[LOW_W-1:0];
      end else begin
        limit_below[6+rv] = 1'b0;
        limit_within[6+rv] = zero_within;
        limit_low[(6+rv)*LOW_W +: LOW_W] = '0;
      end
      if (stage3_bounds.wraps[rv]) begin
        limit_below[10+rv] = beat_below(stage3_bounds.over[rv]);
        limit_within[10+rv] = beat_within(stage3_bounds.over[rv]);
        limit_low[(10+rv)*LOW_W +: LOW_W] = stage3_bounds.over[rv][LOW_W-1:0];
      end else begin
        limit_below[10+rv] = 1'b0;
        limit_within[10+rv] = zero_within;
        limit_low[(10+rv)*LOW_W +: LOW_W] = '0;
      end
    end
  end

  // lane mask: outside the filler and inside some coverage interval
  // Stage 4 holds each limit's low bits decoded, per span of 16 lanes and per lane within a span, so that a lane's
  // compare with the limit is two gates and the 128 lanes do not share one deep compare tree.
  always_comb begin
    logic [LIMITS-1:0] below;
    logic              covered;
    for (int lane = 0; lane < BEAT_LANES; lane++) begin
      for (int index = 0; index < LIMITS; index++) begin
        below[index] = stage4_below[index]
                     || (stage4_within[index] && (stage4_span_less[index][lane / 16]
                                                  || (stage4_span_same[index][lane / 16]
                                                      && stage4_lane_less[index][lane % 16])));
      end
      covered = 1'b0;
      for (int rv = 0; rv < 4; rv++) begin
        covered = covered || (!below[2+rv] && below[6+rv]) || below[10+rv];
      end
      mask_next[lane] = covered && !(!below[0] && below[1]);
    end
  end

  // delay line matched to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue;
      for (int stage = 2; stage <= 6; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_last[1] <= issue_last;
    stage_miss[1] <= issue_rec.miss;
    stage_hash[1] <= bank_hash(issue_beat[GROUP_W-1:0], issue_page);
    stage1_use <= issue && !issue_rec.miss;
    stage1_beat <= issue_beat;
    stage2_use <= stage1_use;
    stage2_beat <= stage1_beat;
    stage2_mask <= limit_mask;
    stage3_use <= stage2_use;
    stage3_beat <= stage2_beat;
    stage3_bounds <= mask_bounds(stage2_mask);
    stage4_below <= limit_below;
    stage4_within <= limit_within;
    for (int index = 0; index < LIMITS; index++) begin
      for (int span = 0; span < SPANS; span++) begin
        stage4_span_less[index][span] <= span < int'(limit_low[index*LOW_W+4 +: LOW_W-4]);
        stage4_span_same[index][span] <= span == int'(limit_low[index*LOW_W+4 +: LOW_W-4]);
      end
      for (int lane = 0; lane < 16; lane++) begin
        stage4_lane_less[index][lane] <= lane < int'(limit_low[index*LOW_W +: 4]);
      end
    end
    stage5_mask <= mask_next;
    stage6_mask <= stage5_mask;
    for (int stage = 2; stage <= 6; stage++) begin
      stage_last[stage] <= stage_last[stage-1];
      stage_miss[stage] <= stage_miss[stage-1];
      stage_hash[stage] <= stage_hash[stage-1];
    end
  end

  assign beat_valid = stage_valid[6];
  assign beat_last = stage_last[6];
  assign beat_miss = stage_miss[6];
  assign beat_hash = stage_hash[6];
  assign beat_mask = stage6_mask;

  // readout state
  assign busy_idle = head_valid_idle || pending_valid_next || take || (gen_active && !gen_last) || issue
                   || stage_valid[1] || stage_valid[2] || stage_valid[3] || stage_valid[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_active_valid <= 1'b0;
      rd_idle <= 1'b1;
    end else begin
      rd_active_valid <= take ? !start_rec.miss : gen_active && !gen_last;
      rd_idle <= !accept && !busy_idle;
    end
  end

  always_ff @(posedge clk) begin
    rd_active_ctx <= take ? start_rec.ctx : gen.ctx;
  end

  assign rd_pending_valid = pending_valid && !pending.miss;
  assign rd_pending_ctx = pending.ctx;

endmodule
