// Context table: 32 records, binding, readout lookup, coverage, eviction, expiry, events and the table flush
//
// One binding engine serves the streams in turn. It matches the oldest ordered descriptor of a stream against the
// records, then either binds a retransmission or claims a record for a new transmission, evicting idle contexts
// until a record and pages are free, and gives the stream its page chain. Records are freed through one arbiter,
// one a cycle, for retiring records once no readout holds them, the flush, eviction and expiry; each freeing except a
// retiring record's gives one MAC event three cycles later. The readout lookup is a separate 32-way match. What the
// first beat needs is answered from registers in the next cycle, and the mask fields a cycle after that.
module hsb_ctx_table
  import hsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // applied registers and the flush
  input  logic                        tables_pending,
  output logic                        flush_done,
  input  logic [7:0]                  exp_table,
  input  logic [23:0]                 slot_cycles,
  input  logic [7:0]                  expire_slots,

  // descriptor queue heads
  input  logic [3:0]                  head_valid,
  input  logic [3:0]                  head_ordered,
  input  logic [3:0][50:0]            head_desc,
  output logic [3:0]                  head_pop,

  // streams
  input  logic [3:0]                  bind_req,
  input  logic [3:0][GEOM_W-1:0]      bind_geom,
  output logic [3:0]                  bind_ack,
  output logic [CTX_W-1:0]            bind_ctx,
  output logic                        bind_new,
  output logic [1:0]                  bind_rv,
  output logic [1:0]                  bind_qm,
  output logic [NCB_W-1:0]            bind_ncb,
  output logic [8:0]                  bind_zc,
  output logic                        bind_bg,
  output logic [9:0]                  bind_f,
  output logic [1:0]                  bind_exp,
  output logic [3:0]                  bind_npages,
  output logic [MAX_CHAIN*PAGE_W-1:0] bind_pages,
  output logic [3:0]                  bind_cov_valid,
  output logic [4*15-1:0]             bind_cov_start,
  output logic [4*16-1:0]             bind_cov_len,

  input  logic [3:0]                  done_valid,
  input  logic [3:0][CTX_W-1:0]       done_ctx,
  input  logic [3:0][1:0]             done_rv,
  input  logic [3:0][14:0]            done_start,
  input  logic [3:0][15:0]            done_len,

  // crossbar
  input  logic [CONTEXTS-1:0]         ctx_idle_words,

  // readout controller
  input  logic                        rd_accepted,
  input  logic [KEY_W-1:0]            rd_accepted_key,
  input  logic [2:0]                  rd_slot_new,
  input  logic [2:0]                  rd_slot_wait,
  input  logic [2:0][KEY_W-1:0]       rd_slot_key,
  input  logic                        rd_lookup_valid,
  input  logic [KEY_W-1:0]            rd_lookup_key,
  output logic                        rd_hit,
  output logic [CTX_W-1:0]            rd_ctx,
  output logic                        rd_busy,
  output logic [LAST_W-1:0]           rd_last,
  output logic [NCB_W-1:0]            rd_ncb,
  output logic [14:0]                 rd_fs,
  output logic [14:0]                 rd_fe,
  output logic [1:0]                  rd_exp,
  output logic [PAGE_W-1:0]           rd_head_page,
  output logic [1:0]                  rd_col_go,
  output logic [1:0][PAGE_W-1:0]      rd_col_head,
  output logic [1:0][1:0]             rd_col_exp,
  output logic [3:0]                  rd_cov_valid,
  output logic [4*15-1:0]             rd_cov_start,
  output logic [4*16-1:0]             rd_cov_len,
  input  logic                        rd_pending_valid,
  input  logic [CTX_W-1:0]            rd_pending_ctx,
  input  logic                        rd_active_valid,
  input  logic [CTX_W-1:0]            rd_active_ctx,
  input  logic                        rd_idle,

  // page allocator
  input  logic [7:0]                  pa_free_count,
  input  logic [PAGE_W-1:0]           pa_alloc_page,
  output logic                        pa_alloc,
  output logic                        pa_alloc_first,
  output logic [CTX_W-1:0]            pa_alloc_owner,
  output logic                        pa_release_valid,
  output logic [CTX_W-1:0]            pa_release_owner,
  output logic [3:0]                  pa_release_count,
  output logic [PAGE_W-1:0]           pa_walk_page,
  input  logic [PAGE_W-1:0]           pa_walk_next,

  // MAC events
  output logic                        mac_evt_valid,
  output logic [MAC_W-1:0]            mac_evt_data
);

  localparam int STREAMS = 4;

  function automatic logic [3:0] pages_of(input logic [NCB_W-1:0] ncb);
    pages_of = ncb[14:11] + 4'(|ncb[10:0]);
  endfunction

  function automatic logic [CTX_W-1:0] encode(input logic [CONTEXTS-1:0] onehot);
    encode = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (onehot[i]) begin
        encode = encode | CTX_W'(i);
      end
    end
  endfunction

  // records

  logic [CONTEXTS-1:0]  live;
  logic [CONTEXTS-1:0]  bound;
  logic [CONTEXTS-1:0]  retiring;
  logic [CONTEXTS-1:0]  rec_ndi;
  logic [CONTEXTS-1:0]  rec_bg;
  logic [KEY_W-1:0]     rec_key [CONTEXTS];
  logic [2:0]           rec_prio [CONTEXTS];
  logic [7:0]           rec_timer [CONTEXTS];
  logic [NCB_W-1:0]     rec_ncb [CONTEXTS];
  logic [3:0]           rec_pages [CONTEXTS];
  logic [LAST_W-1:0]    rec_last [CONTEXTS];
  logic [8:0]           rec_zc [CONTEXTS];
  logic [14:0]          rec_fs [CONTEXTS];
  logic [14:0]          rec_fe [CONTEXTS];
  logic [1:0]           rec_exp [CONTEXTS];
  logic [PAGE_W-1:0]    rec_head [CONTEXTS];
  logic [3:0]           rec_cov_valid [CONTEXTS];
  logic [3:1][14:0]     rec_cov_start [CONTEXTS];
  logic [3:0][14:0]     rec_cov_len [CONTEXTS];

  // readout lookup

  logic [CONTEXTS-1:0]  key_hit;
  logic [CONTEXTS-1:0]  lookup_match;
  logic [CONTEXTS-1:0]  lookup_q;
  logic [CONTEXTS-1:0]  accepted_match;
  logic [CONTEXTS-1:0]  match_q;
  logic [CONTEXTS-1:0]  held;
  logic [CONTEXTS-1:0]  idle;
  logic [CONTEXTS-1:0]  idle_q;
  logic [CONTEXTS-1:0]  lock;

  logic [NCB_W-1:0]     lk_ncb;
  logic [LAST_W-1:0]    lk_last;
  logic [14:0]          lk_fs;
  logic [14:0]          lk_fe;
  logic [1:0]           lk_exp;
  logic [PAGE_W-1:0]    lk_head;
  logic [3:0]           lk_cov_valid;
  logic [3:1][14:0]     lk_cov_start;
  logic [3:0][14:0]     lk_cov_len;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      key_hit[i] = live[i] & ~retiring[i] & (rec_key[i] == rd_lookup_key);
      lookup_match[i] = rd_lookup_valid & key_hit[i];
      accepted_match[i] = live[i] & ~retiring[i] & (rec_key[i] == rd_accepted_key);
      held[i] = (rd_active_valid & (rd_active_ctx == CTX_W'(i)))
              | (rd_pending_valid & (rd_pending_ctx == CTX_W'(i)))
              | match_q[i];
      idle[i] = live[i] & ~bound[i] & ~retiring[i] & ~held[i] & ~lock[i];
    end
  end

  // A waiting request holds its key's records through match_q, a cycle after the compare of the accepted key (see
  // the waiting requests below). In the cycle after its acceptance that compare itself keeps eviction and expiry off
  // those records, and the binding of its key waits.

  // record read by the one-hot match: the fields that the first beat needs, with the last beat's number kept in the
  // record so that the readout controller needs no subtraction
  // Every register that takes this read loads only while the lookup is valid, so the read leaves the valid out.
  always_comb begin
    lk_last = '0;
    lk_exp = '0;
    lk_head = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      lk_last = lk_last | (rec_last[i] & {LAST_W{key_hit[i]}});
      lk_exp = lk_exp | (rec_exp[i] & {2{key_hit[i]}});
      lk_head = lk_head | (rec_head[i] & {PAGE_W{key_hit[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_hit <= 1'b0;
    end else begin
      rd_hit <= |lookup_match;
    end
  end

  // a copy of the first beat's answer for each bank column: a hit on a record with no block in flight
  always_ff @(posedge clk) begin
    for (int col = 0; col < 2; col++) begin
      if (!rst_n) begin
        rd_col_go[col] <= 1'b0;
      end else begin
        rd_col_go[col] <= |(lookup_match & ~bound);
      end
      if (rd_lookup_valid) begin
        rd_col_head[col] <= lk_head;
        rd_col_exp[col] <= lk_exp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_lookup_valid) begin
      lookup_q <= key_hit;
      rd_ctx <= encode(key_hit);
      rd_busy <= |(key_hit & bound);
      rd_last <= lk_last;
      rd_exp <= lk_exp;
      rd_head_page <= lk_head;
    end
  end

  // The mask fields are read through the registered match a cycle after the match and registered, so the readout
  // controller has them a cycle after it uses the answer. The answer is used only in the cycle after its lookup and
  // only when the record was not bound, and an unbound record that a lookup matches is neither claimed nor written in
  // between.
  always_comb begin
    lk_ncb = '0;
    lk_fs = '0;
    lk_fe = '0;
    lk_cov_valid = '0;
    lk_cov_start = '0;
    lk_cov_len = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      lk_ncb = lk_ncb | (rec_ncb[i] & {NCB_W{lookup_q[i]}});
      lk_fs = lk_fs | (rec_fs[i] & {15{lookup_q[i]}});
      lk_fe = lk_fe | (rec_fe[i] & {15{lookup_q[i]}});
      lk_cov_valid = lk_cov_valid | (rec_cov_valid[i] & {4{lookup_q[i]}});
      lk_cov_start = lk_cov_start | (rec_cov_start[i] & {45{lookup_q[i]}});
      lk_cov_len = lk_cov_len | (rec_cov_len[i] & {60{lookup_q[i]}});
    end
  end

  logic [3:1][14:0] mask_start;
  logic [3:0][14:0] mask_len;

  always_ff @(posedge clk) begin
    rd_ncb <= lk_ncb;
    rd_fs <= lk_fs;
    rd_fe <= lk_fe;
    rd_cov_valid <= lk_cov_valid;
    mask_start <= lk_cov_start;
    mask_len <= lk_cov_len;
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rd_cov_start[15*r +: 15] = (r == 0) ? 15'd0 : mask_start[r];
      rd_cov_len[16*r +: 16] = {1'b0, mask_len[r]};
    end
  end

  // slot timer

  logic [23:0] slot_count;
  logic        slot_tick;
  logic [23:0] slot_before_last;
  logic        slot_short;
  logic        slot_off;
  logic        slot_end;
  logic        slot_low_full;

  // The slot length is taken a cycle after it reaches the table, because it comes from the core's registers across
  // the strip.
  always_ff @(posedge clk) begin
    slot_before_last <= slot_cycles - 24'd2;
    slot_short <= (slot_cycles <= 24'd1);
    slot_off <= (slot_cycles == 24'd0);
  end

  // slot_end tells a cycle ahead that the count has reached the last cycle of the slot, so the compare feeds one
  // register and not every bit of the count, and the upper half of the count steps on a flag that the lower half is
  // full, so no carry runs through all 24 bits. A new length thus counts from the second cycle after it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_tick <= 1'b0;
      slot_end <= slot_short;
      slot_low_full <= 1'b0;
    end else begin
      slot_tick <= 1'b0;
      slot_low_full <= 1'b0;
      if (slot_off || slot_end) begin
        slot_count <= '0;
        slot_tick <= !slot_off;
        slot_end <= slot_short;
      end else begin
        slot_count[11:0] <= slot_count[11:0] + 12'd1;
        slot_count[23:12] <= slot_count[23:12] + 12'(slot_low_full);
        slot_end <= slot_short || slot_count >= slot_before_last;
        slot_low_full <= (slot_count[11:0] == 12'hffe);
      end
    end
  end

  // eviction choice

  logic               victim_valid;
  logic [CTX_W-1:0]   victim_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
    end else begin
      idle_q <= idle;
    end
  end

  hsb_ctx_victim u_victim (
    .clk            (clk),
    .rst_n          (rst_n),
    .candidate      (idle_q),
    .priority_field (rec_prio),
    .timer          (rec_timer),
    .victim_valid   (victim_valid),
    .victim_ctx     (victim_ctx)
  );

  // binding engine

  typedef enum logic [3:0] {
    B_IDLE,
    B_LOAD,
    B_MATCH,
    B_SELECT,
    B_READ,
    B_GATHER,
    B_DECIDE,
    B_CHECK,
    B_RELEASE,
    B_SETTLE,
    B_ALLOC,
    B_WALK,
    B_ACK
  } bind_state_t;

  bind_state_t         b_state;
  logic [1:0]          b_stream;
  logic [1:0]          b_turn;
  logic [3:0]          b_count;
  logic [MAX_CHAIN-1:0] b_slot;

  // descriptor and block
  logic [KEY_W-1:0]    b_key;
  logic                b_ndi;
  logic [2:0]          b_prio;
  logic [NCB_W-1:0]    b_desc_ncb;
  logic [8:0]          b_geom_zc;
  logic                b_geom_bg;
  logic [9:0]          b_geom_f;
  logic [14:0]         b_fe;
  logic [14:0]         b_fs;
  logic [3:0]          b_need;
  logic [LAST_W-1:0]   b_last;

  // matched record
  logic                b_hit;
  logic [CTX_W-1:0]    b_idx;
  logic [CONTEXTS-1:0] b_sel_q;
  logic                b_lock;
  logic                r_bound;
  logic                r_ndi;
  logic                r_live;
  logic [PAGE_W-1:0]   r_head;
  logic [3:0]          b_old_pages;
  logic [PAGE_W-1:0]   b_walk;

  // answer to the stream
  logic [3:0]               o_ack;
  logic [CTX_W-1:0]         o_ctx;
  logic                     o_new;
  logic [1:0]               o_rv;
  logic [1:0]               o_qm;
  logic [NCB_W-1:0]         o_ncb;
  logic [8:0]               o_zc;
  logic                     o_bg;
  logic [9:0]               o_f;
  logic [1:0]               o_exp;
  logic [3:0]               o_pages_n;
  logic [MAX_CHAIN-1:0][PAGE_W-1:0] o_pages;
  logic [PAGE_W-1:0]    walk_page_q;
  logic [MAX_CHAIN-1:0] walk_slot_q;
  logic [MAX_CHAIN-1:0][PAGE_W-1:0] o_pages_bound;
  logic [3:0]               o_cov_valid;
  logic [3:1][14:0]         o_cov_start;
  logic [3:0][14:0]         o_cov_len;

  // stream picked this cycle
  logic [3:0]          eligible;
  logic                pick_valid;
  logic [1:0]          pick_stream;

  // matching for the binding; a record freed before the lock is set is caught by r_live in B_DECIDE
  logic [CONTEXTS-1:0] bind_match;
  logic [CONTEXTS-1:0] bind_match_q;

  // claim
  logic                reuse;
  logic                record_ok;
  logic                pages_ok;
  logic                claim;
  logic [CTX_W-1:0]    claim_ctx;
  logic [CTX_W-1:0]    first_free;
  logic                commit_retx;
  logic [3:0]          retx_pages;

  // arbiter requests from the engine
  logic                evict_base;
  logic                evict_req;
  logic                release_req;
  logic                engine_grant;

  // coverage state per stream
  logic [3:0]          open;

  // queue heads, registered for B_LOAD; a head changes only when the engine pops it
  logic [3:0][50:0]        head_q;

  always_ff @(posedge clk) begin
    head_q <= head_desc;
  end

  // stream inputs, registered as they arrive
  // A request stays up until its acknowledge, the geometry is held with it, and a block's report is a pulse on
  // fields that hold until the next binding, so each is taken a cycle late.
  logic [3:0]              req_q;
  logic [3:0][GEOM_W-1:0]  geom_q;
  logic [3:0]              done_q;
  logic [3:0][CTX_W-1:0]   done_ctx_q;
  logic [3:0][1:0]         done_rv_q;
  logic [3:0][14:0]        done_start_q;
  logic [3:0][14:0]        done_len_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 4'd0;
      done_q <= 4'd0;
    end else begin
      req_q <= bind_req;
      done_q <= done_valid;
    end
    geom_q <= bind_geom;
    done_ctx_q <= done_ctx;
    done_rv_q <= done_rv;
    done_start_q <= done_start;
    for (int s = 0; s < STREAMS; s++) begin
      done_len_q[s] <= done_len[s][14:0];
    end
  end

  // Eligibility is a cycle old. A stream leaves it only through its own binding, which o_ack and then open mask,
  // and a head becomes ordered but never unordered, so a stale bit only delays a pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 4'd0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        eligible[s] <= req_q[s] & head_valid[s] & head_ordered[s] & ~open[s] & ~o_ack[s];
      end
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_stream = b_turn;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(b_turn + 2'(k))]) begin
        pick_valid = 1'b1;
        pick_stream = 2'(b_turn + 2'(k));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      bind_match[i] = live[i] & ~retiring[i] & (rec_key[i] == b_key);
    end
    first_free = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (!live[i]) begin
        first_free = CTX_W'(i);
      end
    end
  end

  assign lock = {CONTEXTS{b_lock}} & b_sel_q;

  logic [3:0]         fq_count;
  logic               fq_valid;
  logic               rq_valid;
  logic               rq_done;
  logic               release_busy;

  // Room for the claim is judged on registered figures. Outside the engine, records and pages only come free, so
  // they are a lower bound. A freed record's pages reach them three cycles after the freeing (fq_valid, rq_valid,
  // rq_done), and no eviction is started before that.
  logic                check_q;
  logic                record_free_q;
  logic                pages_fresh_q;
  logic                pages_reuse_q;
  logic [CTX_W-1:0]    first_free_q;
  logic                sel_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= (b_state == B_CHECK);
    end
    pages_fresh_q <= {1'b0, pa_free_count} >= 9'(b_need);
    pages_reuse_q <= {1'b0, pa_free_count} + 9'(b_old_pages) >= 9'(b_need);
    record_free_q <= ~(&live);
    first_free_q <= first_free;
  end

  // The readout's two indices pick their bit of the selection, so their valid flags reach the test in two gates.
  assign sel_held = (rd_active_valid & b_sel_q[rd_active_ctx]) | (rd_pending_valid & b_sel_q[rd_pending_ctx])
                  | |(match_q & b_sel_q);

  // A request in the readout queue has not been matched yet. Its lookup would find a block that binds now, while it
  // must return its key's context as it was at the acceptance, or a miss, and the key may have no record to hold.
  // So a binding whose key equals the key of any waiting request gives up and is tried again once the request has
  // left for the pending slot or the generator. The compare with the slots is registered, and in the cycle after an
  // acceptance the accepted key's own compare holds the binding instead (bind_hold). The binding takes its own copy of
  // the key, which keeps these loads off b_key.
  logic [KEY_W-1:0] b_queue_key;
  logic             key_queued;
  logic             accepted_same;
  logic             bind_hold;

  always_ff @(posedge clk) begin
    if (b_state == B_LOAD) begin
      b_queue_key <= head_q[b_stream][KEY_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_queued <= 1'b0;
    end else begin
      key_queued <= |(rd_slot_wait & {rd_slot_key[2] == b_queue_key, rd_slot_key[1] == b_queue_key,
                                       rd_slot_key[0] == b_queue_key});
    end
  end

  assign accepted_same = rd_accepted_key == b_queue_key;
  assign bind_hold = rd_accepted & accepted_same;

  always_comb begin
    reuse = b_hit & ~sel_held;
    record_ok = reuse | record_free_q;
    pages_ok = reuse ? pages_reuse_q : pages_fresh_q;
    claim = (b_state == B_CHECK) & check_q & ~bind_hold & ~tables_pending & ~key_queued & record_ok & pages_ok;
    claim_ctx = reuse ? b_idx : first_free_q;
    evict_base = (b_state == B_CHECK) & check_q & ~bind_hold & ~release_busy & ~tables_pending & ~key_queued
               & ~(record_ok & pages_ok) & victim_valid;
    evict_req = evict_base & idle[victim_ctx];
    release_req = (b_state == B_RELEASE);
    retx_pages = pages_of(o_ncb);
    commit_retx = (b_state == B_DECIDE) & ~bind_hold & b_hit & r_live & ~r_bound & (r_ndi == b_ndi) & ~sel_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_state <= B_IDLE;
      b_turn <= 2'd0;
      b_lock <= 1'b0;
      o_ack <= 4'd0;
    end else begin
      o_ack <= 4'd0;
      case (b_state)
        B_IDLE: begin
          if (pick_valid && !tables_pending) begin
            b_stream <= pick_stream;
            b_state <= B_LOAD;
          end
        end
        B_LOAD: begin
          b_state <= B_MATCH;
        end
        B_MATCH: begin
          b_state <= B_SELECT;
        end
        B_SELECT: begin
          b_lock <= |bind_match_q;
          b_state <= B_READ;
        end
        B_READ: begin
          b_state <= B_GATHER;
        end
        B_GATHER: begin
          b_state <= B_DECIDE;
        end
        B_DECIDE: begin
          if (bind_hold) begin
            b_state <= B_DECIDE;
          end else if (b_hit && !r_live) begin
            b_state <= B_MATCH;
          end else if (b_hit && r_bound) begin
            b_lock <= 1'b0;
            b_turn <= b_stream + 2'd1;
            b_state <= B_IDLE;
          end else if (b_hit && r_ndi == b_ndi) begin
            if (commit_retx) begin
              b_state <= (retx_pages == 4'd1) ? B_ACK : B_WALK;
              o_ack <= (retx_pages == 4'd1) ? (4'd1 << b_stream) : 4'd0;
            end else begin
              b_lock <= 1'b0;
              b_turn <= b_stream + 2'd1;
              b_state <= B_IDLE;
            end
          end else begin
            b_state <= B_CHECK;
          end
        end
        B_CHECK: begin
          if (claim) begin
            b_lock <= 1'b0;
            b_state <= reuse ? B_RELEASE : B_ALLOC;
          end else if (tables_pending
                       || (check_q && !bind_hold && (key_queued || (!release_busy && !victim_valid)))) begin
            b_lock <= 1'b0;
            b_turn <= b_stream + 2'd1;
            b_state <= B_IDLE;
          end
        end
        B_RELEASE: begin
          if (engine_grant) begin
            b_state <= B_SETTLE;
          end
        end
        B_SETTLE: begin
          if (!release_busy) begin
            b_state <= B_ALLOC;
          end
        end
        B_ALLOC: begin
          if (b_count == o_pages_n - 4'd1) begin
            b_state <= B_ACK;
            o_ack <= 4'd1 << b_stream;
          end
        end
        B_WALK: begin
          if (b_count == o_pages_n - 4'd1) begin
            b_state <= B_ACK;
            o_ack <= 4'd1 << b_stream;
          end
        end
        B_ACK: begin
          b_lock <= 1'b0;
          b_turn <= b_stream + 2'd1;
          b_state <= B_IDLE;
        end
        default: begin
          b_state <= B_IDLE;
        end
      endcase
    end
  end

  // record read for the binding, by the registered one-hot match, in two steps: each group of eight records into a
  // register in B_READ, then the four groups in B_GATHER. The live and bound flags are taken in B_READ with the
  // groups, because a coverage write in between clears bound and changes the record.
  localparam int READ_GROUPS = 4;
  localparam int GROUP_RECORDS = CONTEXTS / READ_GROUPS;

  typedef struct packed {
    logic                ndi;
    logic                bg;
    logic [PAGE_W-1:0]   head;
    logic [NCB_W-1:0]    ncb;
    logic [8:0]          zc;
    logic [14:0]         fs;
    logic [14:0]         fe;
    logic [1:0]          exp;
    logic [3:0]          cov_valid;
    logic [3:1][14:0]    cov_start;
    logic [3:0][14:0]    cov_len;
  } view_t;

  view_t               rec_view [CONTEXTS];
  view_t               group_view [READ_GROUPS];
  view_t               group_q [READ_GROUPS];
  view_t               sel_view;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      rec_view[i] = '{ndi: rec_ndi[i], bg: rec_bg[i], head: rec_head[i], ncb: rec_ncb[i], zc: rec_zc[i], fs: rec_fs[i],
                      fe: rec_fe[i], exp: rec_exp[i], cov_valid: rec_cov_valid[i], cov_start: rec_cov_start[i],
                      cov_len: rec_cov_len[i]};
    end
    for (int g = 0; g < READ_GROUPS; g++) begin
      group_view[g] = '0;
      for (int k = 0; k < GROUP_RECORDS; k++) begin
        group_view[g] = group_view[g] | (rec_view[g*GROUP_RECORDS+k] & {$bits(view_t){b_sel_q[g*GROUP_RECORDS+k]}});
      end
    end
    sel_view = '0;
    for (int g = 0; g < READ_GROUPS; g++) begin
      sel_view = sel_view | group_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (b_state == B_READ) begin
      for (int g = 0; g < READ_GROUPS; g++) begin
        group_q[g] <= group_view[g];
      end
    end
  end

  // The geometry registers stand beside the streams' pins, so the engine's stream picks from them into a register
  // of its own every cycle, and B_MATCH takes the pick. A stream holds its geometry while its request waits, so a
  // return to B_MATCH from B_DECIDE takes the same value again.
  logic [8:0] pick_zc;
  logic       pick_bg;
  logic [9:0] pick_f;

  always_ff @(posedge clk) begin
    pick_zc <= geom_q[b_stream][GEOM_ZC_LO +: 9];
    pick_bg <= geom_q[b_stream][GEOM_BG];
    pick_f <= geom_q[b_stream][GEOM_F_LO +: 10];
  end

  // engine data path
  always_ff @(posedge clk) begin
    case (b_state)
      B_LOAD: begin
        b_key <= head_q[b_stream][KEY_W-1:0];
        b_ndi <= head_q[b_stream][DESC_NDI];
        o_rv <= head_q[b_stream][DESC_RV_LO +: 2];
        b_prio <= head_q[b_stream][DESC_PRIO_LO +: 3];
        o_qm <= head_q[b_stream][DESC_QM_LO +: 2];
        b_desc_ncb <= head_q[b_stream][DESC_NCB_LO +: NCB_W];
      end
      B_MATCH: begin
        bind_match_q <= bind_match;
        b_geom_zc <= pick_zc;
        b_geom_bg <= pick_bg;
        b_geom_f <= pick_f;
        b_fe <= pick_bg ? {3'd0, pick_zc, 3'd0} : ({2'd0, pick_zc, 4'd0} + {4'd0, pick_zc, 2'd0});
        b_need <= pages_of(b_desc_ncb);
        b_last <= LAST_W'((b_desc_ncb - NCB_W'(1)) >> BEAT_LANE_W);
      end
      B_SELECT: begin
        b_hit <= |bind_match_q;
        b_idx <= encode(bind_match_q);
        b_sel_q <= bind_match_q;
      end
      B_READ: begin
        b_fs <= b_fe - 15'(b_geom_f);
        r_live <= |(live & b_sel_q);
        r_bound <= |(bound & b_sel_q);
      end
      B_GATHER: begin
        r_ndi <= sel_view.ndi;
        r_head <= sel_view.head;
        o_ncb <= sel_view.ncb;
        o_zc <= sel_view.zc;
        o_bg <= sel_view.bg;
        o_f <= sel_view.fe[9:0] - sel_view.fs[9:0];
        o_exp <= sel_view.exp;
        o_cov_valid <= sel_view.cov_valid;
        o_cov_start <= sel_view.cov_start;
        o_cov_len <= sel_view.cov_len;
      end
      B_DECIDE: begin
        b_old_pages <= retx_pages;
        o_pages_n <= retx_pages;
        o_pages[0] <= r_head;
        b_walk <= r_head;
        b_count <= 4'd1;
        b_slot <= MAX_CHAIN'(2);
        o_ctx <= b_idx;
        o_new <= 1'b0;
      end
      B_CHECK: begin
        if (claim) begin
          o_ctx <= claim_ctx;
          o_new <= 1'b1;
          o_ncb <= b_desc_ncb;
          o_zc <= b_geom_zc;
          o_bg <= b_geom_bg;
          o_f <= b_geom_f;
          o_exp <= exp_table[2*o_qm +: 2];
          o_pages_n <= b_need;
          o_cov_valid <= 4'd0;
          b_count <= 4'd0;
          b_slot <= MAX_CHAIN'(1);
        end
      end
      B_ALLOC: begin
        for (int k = 0; k < MAX_CHAIN; k++) begin
          if (b_slot[k]) begin
            o_pages[k] <= pa_alloc_page;
          end
        end
        b_count <= b_count + 4'd1;
        b_slot <= b_slot << 1;
      end
      B_WALK: begin
        b_slot <= b_slot << 1;
        b_walk <= pa_walk_next;
        b_count <= b_count + 4'd1;
      end
      default: begin
      end
    endcase
    for (int k = 0; k < MAX_CHAIN; k++) begin
      if (walk_slot_q[k]) begin
        o_pages[k] <= walk_page_q;
      end
    end
  end

  // A page found by the walk is written into the chain a cycle later, from a register beside the allocator's
  // link table, so that only the walk's own pointer closes the loop through the table in one cycle. The binding's
  // registers take the page as it is written.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_slot_q <= '0;
    end else begin
      walk_slot_q <= (b_state == B_WALK) ? b_slot : '0;
    end
    walk_page_q <= pa_walk_next;
  end

  always_comb begin
    for (int k = 0; k < MAX_CHAIN; k++) begin
      o_pages_bound[k] = walk_slot_q[k] ? walk_page_q : o_pages[k];
    end
  end

  assign pa_alloc = (b_state == B_ALLOC);
  assign pa_alloc_first = (b_count == 4'd0);
  assign pa_alloc_owner = o_ctx;
  assign pa_walk_page = b_walk;

  // stream answer
  // The answer passes one more register, which can stand near the stream column. Each stream takes the
  // fields with its acknowledge, and the engine changes none of them in the cycle after B_ACK.
  logic [3:1][14:0] bind_start;
  logic [3:0][14:0] bind_len;

  assign head_pop = o_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_ack <= 4'd0;
    end else begin
      bind_ack <= o_ack;
    end
  end

  always_ff @(posedge clk) begin
    bind_ctx <= o_ctx;
    bind_new <= o_new;
    bind_rv <= o_rv;
    bind_qm <= o_qm;
    bind_ncb <= o_ncb;
    bind_zc <= o_zc;
    bind_bg <= o_bg;
    bind_f <= o_f;
    bind_exp <= o_exp;
    bind_npages <= o_pages_n;
    bind_pages <= o_pages_bound;
    bind_cov_valid <= o_cov_valid;
    bind_start <= o_cov_start;
    bind_len <= o_cov_len;
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      bind_cov_start[15*r +: 15] = (r == 0) ? 15'd0 : bind_start[r];
      bind_cov_len[16*r +: 16] = {1'b0, bind_len[r]};
    end
  end

  // coverage recording

  logic [3:0]             saved_valid;
  logic [14:0]            saved_len [STREAMS];
  logic [3:0]             done_wait;
  logic [CTX_W-1:0]       dw_ctx [STREAMS];
  logic [1:0]             dw_rv [STREAMS];
  logic [14:0]            dw_start [STREAMS];
  logic [14:0]            dw_cover [STREAMS];

  logic                   cov_pick;
  logic [1:0]             cov_pick_stream;
  logic [3:0]             cov_hot;
  logic [1:0]             cov_rv_pick;
  logic [14:0]            cov_start_pick;
  logic [14:0]            cov_len_pick;

  // registered pick, written to the record in the next cycle
  logic                   cov_write;
  logic [1:0]             cov_stream;
  logic [1:0]             cov_rv;
  logic [14:0]            cov_start;
  logic [14:0]            cov_len;

  always_comb begin
    cov_pick = 1'b0;
    cov_pick_stream = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (drained_q[s]) begin
        cov_pick = 1'b1;
        cov_pick_stream = 2'(s);
      end
    end
  end

  // A waiting block's words are counted out a cycle before its pick. No new word of the context can be issued while
  // the block holds it, so the count stays at zero, and the bit of the stream picked now is cleared at once.
  logic [3:0] drained_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 4'd0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        drained_q[s] <= done_wait[s] & ~(cov_pick & cov_pick_stream == 2'(s)) & ctx_idle_words[dw_ctx[s]];
      end
    end
  end

  // The pick clears done_wait at once, but open and bound fall only with the record write a cycle later. The
  // stream then cannot bind its next block, nor a readout see the context unbound, before the coverage is in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 4'd0;
      done_wait <= 4'd0;
      cov_write <= 1'b0;
    end else begin
      cov_write <= cov_pick;
      for (int s = 0; s < STREAMS; s++) begin
        if (o_ack[s]) begin
          open[s] <= 1'b1;
        end else if (cov_write && cov_stream == 2'(s)) begin
          open[s] <= 1'b0;
        end
        if (done_q[s] && open[s] && !done_wait[s]) begin
          done_wait[s] <= 1'b1;
        end else if (cov_pick && cov_pick_stream == 2'(s)) begin
          done_wait[s] <= 1'b0;
        end
      end
    end
  end

  // The pick selects one-hot: the lowest drained stream, or stream 0 when none is.
  always_comb begin
    cov_hot[0] = drained_q[0] | ~|drained_q[3:1];
    cov_hot[1] = drained_q[1] & ~drained_q[0];
    cov_hot[2] = drained_q[2] & ~|drained_q[1:0];
    cov_hot[3] = drained_q[3] & ~|drained_q[2:0];
    cov_rv_pick = '0;
    cov_start_pick = '0;
    cov_len_pick = '0;
    for (int s = 0; s < STREAMS; s++) begin
      cov_rv_pick = cov_rv_pick | (dw_rv[s] & {2{cov_hot[s]}});
      cov_start_pick = cov_start_pick | (dw_start[s] & {15{cov_hot[s]}});
      cov_len_pick = cov_len_pick | (dw_cover[s] & {15{cov_hot[s]}});
    end
  end

  always_ff @(posedge clk) begin
    cov_stream <= cov_pick_stream;
    cov_rv <= cov_rv_pick;
    cov_start <= cov_start_pick;
    cov_len <= cov_len_pick;
  end

  // The old length of the block's RV is kept from binding, so the maximum needs no record read. The maximum is
  // taken as the block's report waits, because the stream cannot bind again, and so change its saved length, before
  // the coverage is written.
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (o_ack[s]) begin
        saved_valid[s] <= o_cov_valid[o_rv];
        saved_len[s] <= o_cov_len[o_rv];
      end
      if (done_q[s] && open[s] && !done_wait[s]) begin
        dw_ctx[s] <= done_ctx_q[s];
        dw_rv[s] <= done_rv_q[s];
        dw_start[s] <= done_start_q[s];
        dw_cover[s] <= (saved_valid[s] && saved_len[s] > done_len_q[s]) ? saved_len[s] : done_len_q[s];
      end
    end
  end

  // The length picked must be the maximum of the saved and the reported length as they stand at the pick.
`ifndef SYNTHESIS
  logic        reset_seen = 1'b0;
  logic [14:0] check_len [STREAMS];
  logic [23:0] check_cycles;
  logic [23:0] check_cycles_old;
  logic        check_steady;
  logic        check_tick;
  logic [23:0] check_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (done_q[s] && open[s] && !done_wait[s]) begin
        check_len[s] <= done_len_q[s];
      end
      if (reset_seen && rst_n && cov_pick && cov_hot[s]) begin
        assert (dw_cover[s] == ((saved_valid[s] && saved_len[s] > check_len[s]) ? saved_len[s] : check_len[s]))
          else $error("context table: the coverage length of stream %0d is not the maximum at its pick", s);
      end
    end
  end

  // The slot timer must step as it did with the length taken at once, in every cycle whose length is the one of the
  // two cycles before.
  always_ff @(posedge clk) begin
    check_cycles <= slot_cycles;
    check_cycles_old <= check_cycles;
    check_steady <= rst_n && slot_cycles == check_cycles && slot_cycles == check_cycles_old;
    check_tick <= 1'b0;
    if (slot_cycles == 24'd0) begin
      check_count <= '0;
    end else if (slot_count >= slot_cycles - 24'd1) begin
      check_count <= '0;
      check_tick <= 1'b1;
    end else begin
      check_count <= slot_count + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && check_steady) begin
      assert (slot_count == check_count && slot_tick == check_tick)
        else $error("context table: the slot timer steps otherwise than with its length taken at once");
    end
    if (reset_seen && rst_n) begin
      assert (slot_low_full == (slot_count[11:0] == 12'hfff))
        else $error("context table: the slot count's flag of a full lower half is wrong");
    end
  end
`endif

  // expiry scan

  logic [CTX_W-1:0]  exp_ptr;
  logic              exp_cand;
  logic [CTX_W-1:0]  exp_ctx;
  logic              exp_base;
  logic              exp_req;
  logic              exp_grant;
  logic              exp_load;

  // Each record's timer is compared every cycle, so the scan reads one registered bit. A held candidate reads its bit
  // again in every cycle, so a threshold raised while it waits counts a cycle after it arrives. A record whose timer
  // was reset or that was freed in the meantime is bound or not live when the candidate is checked.
  logic [CONTEXTS-1:0] expired_q;

  assign exp_base = exp_cand & (expire_slots != 8'd0);
  assign exp_req = exp_base & expired_q[exp_ctx] & idle[exp_ctx];
  assign exp_load = ~exp_req | exp_grant;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      expired_q[i] <= live[i] & (expire_slots != 8'd0) & (rec_timer[i] >= expire_slots);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_ptr <= '0;
      exp_cand <= 1'b0;
    end else if (exp_load) begin
      exp_ptr <= exp_ptr + CTX_W'(1);
      exp_cand <= expired_q[exp_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (exp_load) begin
      exp_ctx <= exp_ptr;
    end
  end

  // An expiry frees a record only at the threshold of the cycle before, from which its expiry bit was taken.
`ifndef SYNTHESIS
  logic [7:0] check_expire;

  always_ff @(posedge clk) begin
    check_expire <= expire_slots;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && exp_grant) begin
      assert (check_expire != 8'd0 && rec_timer[exp_ctx] >= check_expire)
        else $error("context table: record %0d expired with timer %0d under threshold %0d", exp_ctx,
                    rec_timer[exp_ctx], check_expire);
    end
  end
`endif

  // flush

  typedef enum logic [2:0] {
    F_IDLE,
    F_WAIT,
    F_FREE,
    F_DRAIN,
    F_HOLD
  } flush_state_t;

  flush_state_t      f_state;
  logic [CTX_W-1:0]  f_ptr;
  logic              flush_req;
  logic              flush_grant;
  logic              evq_valid;

  assign flush_req = (f_state == F_FREE) & live[f_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_state <= F_IDLE;
      f_ptr <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (f_state)
        F_IDLE: begin
          if (tables_pending) begin
            f_state <= F_WAIT;
          end
        end
        F_WAIT: begin
          if (b_state == B_IDLE && bound == '0 && open == 4'd0 && rd_idle) begin
            f_ptr <= '0;
            f_state <= F_FREE;
          end
        end
        F_FREE: begin
          if (!flush_req || flush_grant) begin
            f_ptr <= f_ptr + CTX_W'(1);
            if (f_ptr == CTX_W'(CONTEXTS - 1)) begin
              f_state <= F_DRAIN;
            end
          end
        end
        F_DRAIN: begin
          if (!release_busy && !evq_valid && !evk_valid) begin
            flush_done <= 1'b1;
            f_state <= F_HOLD;
          end
        end
        F_HOLD: begin
          if (!tables_pending) begin
            f_state <= F_IDLE;
          end
        end
        default: begin
          f_state <= F_IDLE;
        end
      endcase
    end
  end

  // freeing arbiter: retiring, flush, engine, expiry

  logic [CONTEXTS-1:0] retire_ready;
  logic              retire_was;
  logic [CTX_W-1:0]  retire_was_ctx;
  logic              retire_req;

  logic              fr_valid;
  logic [CTX_W-1:0]  fr_ctx;
  logic              fr_kill;
  logic              fr_event;
  logic [1:0]        fr_reason;
  logic              fr_check;

  logic [CTX_W-1:0]  fq_ctx;
  logic              fq_release;
  logic [CTX_W-1:0]  evq_ctx;
  logic [1:0]        evq_reason;
  logic              evk_valid;
  logic [MAC_W-3:0]  evk_data;
  logic [MAC_W-3:0]  mac_word;

  // A retiring record goes once no readout can start on it or is reading it. The request that kept it from
  // being cleared in place may still be queued, and its next lookup finds the fresh record instead, so the end of
  // a readout of the old record is not a safe trigger. The registered answer covers a lookup that is just starting.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      retire_ready[i] = retiring[i]
                      & ~(rd_active_valid & (rd_active_ctx == CTX_W'(i)))
                      & ~(rd_pending_valid & (rd_pending_ctx == CTX_W'(i)))
                      & ~(rd_hit & (rd_ctx == CTX_W'(i)));
    end
  end

  // lowest ready record, one cycle old and checked again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_was <= 1'b0;
    end else begin
      retire_was <= |retire_ready;
    end
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (retire_ready[i]) begin
        retire_was_ctx <= CTX_W'(i);
      end
    end
  end

  // The check again compares the chosen index with the three readout indices directly, so those late inputs
  // reach the request without the 32-way decode.
  assign retire_req = retire_was & retiring[retire_was_ctx]
                    & ~(rd_active_valid & (rd_active_ctx == retire_was_ctx))
                    & ~(rd_pending_valid & (rd_pending_ctx == retire_was_ctx))
                    & ~(rd_hit & (rd_ctx == retire_was_ctx));

  always_comb begin
    fr_valid = 1'b1;
    fr_kill = 1'b1;
    fr_event = 1'b1;
    fr_reason = 2'd0;
    fr_check = 1'b0;
    fr_ctx = victim_ctx;
    flush_grant = 1'b0;
    engine_grant = 1'b0;
    exp_grant = 1'b0;
    if (retire_req) begin
      fr_ctx = retire_was_ctx;
      fr_event = 1'b0;
    end else if (flush_req) begin
      fr_ctx = f_ptr;
      fr_event = ~retiring[f_ptr];
      fr_reason = 2'd2;
      flush_grant = 1'b1;
    end else if (evict_req) begin
      engine_grant = 1'b1;
      fr_check = 1'b1;
    end else if (release_req) begin
      fr_ctx = b_idx;
      fr_kill = 1'b0;
      fr_event = 1'b0;
      engine_grant = 1'b1;
    end else if (exp_req) begin
      fr_ctx = exp_ctx;
      fr_reason = 2'd1;
      fr_check = 1'b1;
      exp_grant = 1'b1;
    end else begin
      fr_valid = 1'b0;
      fr_event = 1'b0;
    end
  end

  // The page count of a freed record is read a cycle after the choice, from the registered index. A record freed at
  // one edge cannot be claimed again at the next, so its count is still in place.
  // The compare of a key accepted at the last edge keeps an eviction or expiry of its records out of free_at alone,
  // and the grant goes ahead. Such a record is still live a cycle later, where a freed one is not, so its pages and
  // its event stop there (fq_void).
  logic fq_check;
  logic fq_void;

  assign fq_void = fq_check & live[fq_ctx];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_valid <= 1'b0;
      evq_valid <= 1'b0;
      evk_valid <= 1'b0;
      mac_evt_valid <= 1'b0;
    end else begin
      fq_valid <= fr_valid;
      evq_valid <= fr_valid & fr_event;
      evk_valid <= evq_valid & ~fq_void;
      mac_evt_valid <= evk_valid;
    end
  end

  always_ff @(posedge clk) begin
    fq_ctx <= fr_ctx;
    fq_check <= fr_check;
    fq_release <= ~fr_kill;
    evq_ctx <= fr_ctx;
    evq_reason <= fr_reason;
    evk_data <= {evq_reason, rec_key[evq_ctx]};
    mac_word <= evk_data;
  end

  // reserved event bits
  assign mac_evt_data = {2'b00, mac_word};

  assign fq_count = fq_release ? b_old_pages : rec_pages[fq_ctx];

  // release to the allocator, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_done <= 1'b0;
    end else begin
      rq_valid <= fq_valid & ~fq_void;
      rq_done <= rq_valid;
    end
    pa_release_owner <= fq_ctx;
    pa_release_count <= fq_count;
  end

  assign pa_release_valid = rq_valid;
  assign release_busy = fq_valid | rq_valid | rq_done;

  // record updates
  // A claim sets bound at once, which keeps lookups and freeing off the record, and writes the rest of it a cycle
  // later through an enable register beside each record. Until then the claimed record is not live, or, cleared in
  // place, is bound, and an old record that a new transmission leaves becomes retiring at the same edge as the new one
  // becomes live. The record's exponent is taken from the answer to the stream, so both always agree.
  logic [CONTEXTS-1:0] claim_at;
  logic [CONTEXTS-1:0] free_at;
  logic [CONTEXTS-1:0] claim_we;
  logic [CONTEXTS-1:0] old_we;
  logic [CONTEXTS-1:0] retx_we;
  logic [CONTEXTS-1:0] cov_we;

  // Claim and freeing decoded per record
  // Each record compares the indices that the sources hold in registers, and the late requests meet the result
  // in the last gates, instead of the arbiter's index and its compare. An evicted or expired record is tested for
  // idleness, expiry and the accepted key at its own index, which equals the test at the chosen index wherever the
  // index selects this record.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      claim_at[i] = claim & (reuse ? (b_idx == CTX_W'(i)) : (first_free_q == CTX_W'(i)));
      if (retire_req) begin
        free_at[i] = (retire_was_ctx == CTX_W'(i));
      end else if (flush_req) begin
        free_at[i] = (f_ptr == CTX_W'(i));
      end else begin
        free_at[i] = ((evict_base & (victim_ctx == CTX_W'(i)))
                     | (~evict_req & ~release_req & exp_base & expired_q[i] & (exp_ctx == CTX_W'(i))))
                   & idle[i] & ~(rd_accepted & accepted_match[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_we <= '0;
      old_we <= '0;
      retx_we <= '0;
      cov_we <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        claim_we[i] <= claim_at[i];
        old_we[i] <= claim && !reuse && b_hit && b_idx == CTX_W'(i);
        retx_we[i] <= commit_retx && b_idx == CTX_W'(i);
        cov_we[i] <= cov_pick && dw_ctx[cov_pick_stream] == CTX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      bound <= '0;
      retiring <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (claim_we[i]) begin
          live[i] <= 1'b1;
          retiring[i] <= 1'b0;
        end else if (free_at[i]) begin
          live[i] <= 1'b0;
          retiring[i] <= 1'b0;
        end else if (old_we[i]) begin
          retiring[i] <= 1'b1;
        end

        if (claim_at[i]) begin
          bound[i] <= 1'b1;
        end else if (free_at[i]) begin
          bound[i] <= 1'b0;
        end else if (commit_retx && b_idx == CTX_W'(i)) begin
          bound[i] <= 1'b1;
        end else if (cov_we[i]) begin
          bound[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (claim_we[i]) begin
        rec_key[i] <= b_key;
        rec_ndi[i] <= b_ndi;
        rec_ncb[i] <= b_desc_ncb;
        rec_pages[i] <= b_need;
        rec_last[i] <= b_last;
        rec_zc[i] <= b_geom_zc;
        rec_bg[i] <= b_geom_bg;
        rec_fs[i] <= b_fs;
        rec_fe[i] <= b_fe;
        rec_exp[i] <= o_exp;
      end

      if (claim_we[i] || retx_we[i]) begin
        rec_prio[i] <= b_prio;
        rec_timer[i] <= 8'd0;
      end else if (slot_tick && live[i] && rec_timer[i] != 8'hff) begin
        rec_timer[i] <= rec_timer[i] + 8'd1;
      end

      if (pa_alloc && pa_alloc_first && o_ctx == CTX_W'(i)) begin
        rec_head[i] <= pa_alloc_page;
      end

      if (claim_we[i]) begin
        rec_cov_valid[i] <= 4'd0;
      end else if (cov_we[i]) begin
        rec_cov_valid[i][cov_rv] <= 1'b1;
        rec_cov_len[i][cov_rv] <= cov_len;
        if (cov_rv != 2'd0) begin
          rec_cov_start[i][cov_rv] <= cov_start;
        end
      end
    end
  end

  // waiting readout requests
  // The records that a waiting key matches are found once, by the compare of the accepted key, and kept for its slot.
  // They cannot change while the request waits: a binding of that key waits, and the records are not idle, so none
  // is claimed or freed. Only a claim of that key decided in the cycle before the acceptance turns its record live
  // after the compare, so the slot takes that record as well. A record freed by a retirement or the flush leaves the
  // slot's set, since it may later be claimed for another key.
  logic [CONTEXTS-1:0] accepted_hold;
  logic [CONTEXTS-1:0] slot_match [3];
  logic [CONTEXTS-1:0] waiting_match;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      accepted_hold[i] = accepted_match[i] | (claim_we[i] & accepted_same);
    end
    waiting_match = accepted_hold & {CONTEXTS{rd_accepted}};
    for (int slot = 0; slot < 3; slot++) begin
      waiting_match = waiting_match | (slot_match[slot] & {CONTEXTS{rd_slot_wait[slot] & ~rd_slot_new[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (rd_slot_new[slot]) begin
        slot_match[slot] <= accepted_hold & ~free_at;
      end else begin
        slot_match[slot] <= slot_match[slot] & ~free_at;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      match_q <= waiting_match;
    end
  end

  // Each slot's set holds every record that its key matches, no eviction or expiry frees a record that a waiting key
  // matches, and no binding of a waiting key claims or commits.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        for (int i = 0; i < CONTEXTS; i++) begin
          if (rd_slot_wait[slot] && !rd_slot_new[slot] && live[i] && !retiring[i]
              && rec_key[i] == rd_slot_key[slot]) begin
            assert (slot_match[slot][i])
              else $error("context table: record %0d matches the key of readout slot %0d outside its set", i, slot);
          end
          if (free_at[i] && !retire_req && !flush_req && rd_slot_wait[slot]) begin
            assert (rec_key[i] != rd_slot_key[slot])
              else $error("context table: record %0d freed while readout slot %0d waits for its key", i, slot);
          end
        end
        if ((claim || commit_retx) && rd_slot_wait[slot]) begin
          assert (b_queue_key != rd_slot_key[slot])
            else $error("context table: a binding of the key of readout slot %0d went ahead", slot);
        end
      end
      if (fq_void) begin
        assert (match_q[fq_ctx])
          else $error("context table: a freeing of record %0d stopped with no readout request for it", fq_ctx);
      end
    end
  end
`endif

endmodule
