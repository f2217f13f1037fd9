// Umbrail-HSB top-level testbench, checked against hsb_ref_pkg
`timescale 1ns / 1ps

module hsb_tb;
  import hsb_ref_pkg::*;

  // clocks
  real period_ns;
  real ring_phase_ns;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // stream ports
  logic llr_valid [4];
  logic [127:0] llr_data [4];
  logic llr_first [4];
  logic [37:0] llr_geom [4];
  wire [3:0] llr_ready;

  // descriptor, events, readout
  logic desc_valid;
  logic [63:0] desc_data;
  wire desc_ready;
  wire mac_evt_valid;
  wire [31:0] mac_evt_data;
  logic rd_req_valid;
  logic [27:0] rd_req_data;
  wire rd_req_ready;
  wire rd_rsp_valid;
  wire rd_rsp_last;
  wire rd_rsp_miss;
  wire [BEAT_W-1:0] rd_rsp_data;

  // ring and scan
  logic ring_in_valid;
  logic [35:0] ring_in_data;
  wire ring_in_ready;
  wire ring_out_valid;
  logic ring_out_ready;
  wire [35:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [31:0] scan_state;

  umbrail_hsb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .llr0_valid    (llr_valid[0]),
    .llr0_ready    (llr_ready[0]),
    .llr0_data     (llr_data[0]),
    .llr0_first    (llr_first[0]),
    .llr0_geom     (llr_geom[0]),
    .llr1_valid    (llr_valid[1]),
    .llr1_ready    (llr_ready[1]),
    .llr1_data     (llr_data[1]),
    .llr1_first    (llr_first[1]),
    .llr1_geom     (llr_geom[1]),
    .llr2_valid    (llr_valid[2]),
    .llr2_ready    (llr_ready[2]),
    .llr2_data     (llr_data[2]),
    .llr2_first    (llr_first[2]),
    .llr2_geom     (llr_geom[2]),
    .llr3_valid    (llr_valid[3]),
    .llr3_ready    (llr_ready[3]),
    .llr3_data     (llr_data[3]),
    .llr3_first    (llr_first[3]),
    .llr3_geom     (llr_geom[3]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .mac_evt_valid (mac_evt_valid),
    .mac_evt_data  (mac_evt_data),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_data   (rd_req_data),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_last   (rd_rsp_last),
    .rd_rsp_miss   (rd_rsp_miss),
    .rd_rsp_data   (rd_rsp_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state
  hsb_model model;
  string test_name;
  int seed;
  int errors;
  int rate_misses;
  longint cyc;
  longint rcyc;
  longint limit_cycles;
  int block_ids;
  bit trace;
  int request_ids;

  hsb_block stream_queue [4][$];
  hsb_block stream_block [4];
  int stream_beat [4];
  int stream_gap [4];
  bit stream_gap_done [4];
  int stall_pct [4];
  longint recent_new_at [4];
  int recent_new_pages [4];
  logic [27:0] recent_new_key [4];
  longint beat_log[$];
  bit log_beats;

  hsb_desc desc_queue[$];
  hsb_desc desc_current;
  int desc_stall_pct;

  hsb_request req_queue[$];
  hsb_request req_current;
  hsb_request outstanding[$];
  hsb_request finished[$];
  int req_stall_pct;
  longint last_rsp_cycle;
  longint last_rsp_end;
  bit check_latency;
  bit check_pipeline;
  int latency_worst;
  int latency_count;
  longint rsp_beats;

  // ring packets
  typedef struct {
    logic [35:0] packet;
    logic [35:0] expect_mask;
  } ring_item_t;
  logic [35:0] ring_send_queue[$];
  bit ring_busy;
  logic [35:0] ring_current;
  ring_item_t ring_expect[$];
  int ring_out_stall_pct;
  bit ring_xfer_pending;
  int ring_xfer_address;
  longint ring_xfer_edge;
  longint ring_xfer_done_cyc;
  longint ring_xfer_edges;
  logic [15:0] ring_read_data[$];
  bit ring_prev_hold;
  logic [35:0] ring_prev_data;

  // reset tracking
  int core_low_edges;
  int ring_low_edges;
  bit core_held;
  bit ring_held;
  bit core_reload_wait;
  bit core_reset_seen;
  bit ring_reset_seen;
  longint core_reset_effect_cyc;

  int events_seen [4];
  logic [27:0] event_keys[$];
  int event_reasons[$];
  longint event_cycles[$];

  // reporting
  // Combine rate misses do not count toward the stop at 20 errors, so that a sweep of E runs to its end and
  // prints its worst point.
  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at cycle %0d (%0t): %s", cyc, $time, text);
    if (errors - rate_misses >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int rnd(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  // clocks
  initial begin
    period_ns = 0.69;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 0;
    ring_phase_ns = 0.123;
    #(ring_phase_ns);
    forever #2.0 ring_clk = ~ring_clk;
  end

  // core-domain monitors and drivers, all sampled at the rising edge
  always @(posedge core_clk) begin
    bit effect;
    cyc = cyc + 1;
    effect = 0;
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges == 3) effect = 1;
    end else begin
      core_low_edges = 0;
    end

    // outputs are judged only once the first core reset has acted
    if (core_reset_seen) begin
      monitor_events();
      monitor_readout();
    end

    if (effect) begin
      core_reset_effect();
    end else if (core_low_edges >= 4 || core_held) begin
      check_core_quiet();
      drive_core_idle();
      if (core_rst_n === 1'b1 && core_low_edges == 0) core_release();
    end else begin
      streams_step();
      desc_step();
      request_step();
      check_core_known();
    end

    if (cyc > limit_cycles) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, limit_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // reset effects
  task automatic core_reset_effect();
    model.core_reset(cyc);
    core_reset_seen = 1;
    for (int s = 0; s < 4; s++) begin
      stream_queue[s].delete();
      stream_block[s] = null;
      stream_beat[s] = 0;
      llr_valid[s] <= 1'b0;
    end
    desc_queue.delete();
    desc_current = null;
    desc_valid <= 1'b0;
    req_queue.delete();
    req_current = null;
    rd_req_valid <= 1'b0;
    outstanding.delete();
    core_held = 1;
    core_reset_effect_cyc = cyc;
  endtask

  // the core reloads the ring registers; a ring reset that has not yet taken effect leaves them open
  task automatic core_release();
    core_held = 0;
    if (ring_held) begin
      core_reload_wait = 1;
    end else begin
      model.core_reload(cyc);
      if (ring_rst_n !== 1'b1) model.core_unknown = 1;
    end
  endtask

  task automatic check_core_quiet();
    if (llr_ready !== 4'b0) fail($sformatf("llr ready %b during core reset", llr_ready));
    if (desc_ready !== 1'b0) fail("desc_ready high during core reset");
    if (rd_req_ready !== 1'b0) fail("rd_req_ready high during core reset");
    if (rd_rsp_valid !== 1'b0) fail("rd_rsp_valid high during core reset");
    if (mac_evt_valid !== 1'b0) fail("mac_evt_valid high during core reset");
  endtask

  task automatic drive_core_idle();
    for (int s = 0; s < 4; s++) llr_valid[s] <= 1'b0;
    desc_valid <= 1'b0;
    rd_req_valid <= 1'b0;
  endtask

  task automatic check_core_known();
    if (!core_reset_seen) return;
    if ($isunknown({llr_ready, desc_ready, rd_req_ready, rd_rsp_valid, mac_evt_valid}))
      fail("a ready or valid output of the core is unknown");
    if (core_reload_wait && (llr_ready != 0 || desc_ready || rd_req_ready))
      fail("a core ready rose before the ring domain left reset");
  endtask

  // MAC events
  task automatic monitor_events();
    logic [27:0] key;
    int reason;
    int need;
    bit waiting;
    logic [27:0] waiting_key;
    bit in_place;
    string text;
    if (mac_evt_valid !== 1'b1) return;
    key = mac_evt_data[27:0];
    reason = mac_evt_data[29:28];
    if (mac_evt_data[31:30] != 2'b00) fail($sformatf("event word %08h has bits 31:30 set", mac_evt_data));
    need = 0;
    waiting = 0;
    model.clear_waiting();
    for (int s = 0; s < 4; s++) begin
      if (stream_block[s] != null && stream_beat[s] == 0)
        if (stream_block[s].t_present >= 0 && model.head_is_new(s)) begin
          waiting = 1;
          waiting_key = model.queue[s][0].key;
          in_place = model.clears_in_place(waiting_key, cyc);
          model.note_waiting(waiting_key, in_place, stream_block[s].t_present);
          if (!in_place) begin
            need += pages_of(model.queue[s][0].ncb);
          end else if (pages_of(model.queue[s][0].ncb) > pages_of(model.live_context(waiting_key).ncb)) begin
            need += pages_of(model.queue[s][0].ncb) - pages_of(model.live_context(waiting_key).ncb);
          end
        end
      if (recent_new_at[s] >= cyc - 2 * RACE) begin
        waiting = 1;
        need += recent_new_pages[s];
        model.note_waiting(recent_new_key[s], 0, recent_new_at[s]);
      end
    end
    if (trace) $display("TRACE %0d event key %07h reason %0d", cyc, key, reason);
    // the page need is the sum over every new transmission that may be binding, since one can hold pages
    // before its first beat is accepted
    text = model.mac_event(key, reason, cyc, need, waiting);
    if (text != "") fail(text);
    events_seen[reason]++;
    event_keys.push_back(key);
    event_reasons.push_back(reason);
    event_cycles.push_back(cyc);
  endtask

  // readout responses
  task automatic monitor_readout();
    hsb_request r;
    hsb_context keep[$];
    hsb_context c;
    logic [BEAT_W-1:0] expected;
    int b;
    int latency;
    if (rd_rsp_valid !== 1'b1) return;
    rsp_beats++;
    if (outstanding.size() == 0) begin
      fail("readout beat with no request outstanding");
      return;
    end
    r = outstanding[0];
    b = r.beats_seen;
    if (b == 0) begin
      r.t_first = cyc;
      model.candidates(r);
      model.readout_started(r);
      if (r.pinned != null) begin
        r.candidates.delete();
        r.candidates.push_back(r.pinned);
      end
      if (trace)
        $display("TRACE %0d readout key %07h accepted %0d, %0d candidates", cyc, r.key, r.t_accept, r.candidates.size());
      latency = int'(cyc - r.t_accept - 1);
      if (check_latency && last_rsp_end < r.t_accept) begin
        latency_count++;
        if (latency > latency_worst) latency_worst = latency;
        if (latency != READOUT_LATENCY)
          fail($sformatf("readout latency %0d edges on an idle block, key %07h, expected %0d", latency, r.key,
                         READOUT_LATENCY));
      end
      if (check_pipeline && last_rsp_end >= 0 && r.t_accept <= last_rsp_end - READOUT_LATENCY && cyc != last_rsp_end + 1)
        fail($sformatf("readout of key %07h started %0d cycles after the previous last beat", r.key, cyc - last_rsp_end - 1));
      if (r.candidates.size() == 0) fail($sformatf("bench: no state of key %07h fits the readout window", r.key));
    end else if (last_rsp_cycle != cyc - 1) begin
      fail($sformatf("gap inside the readout of key %07h before beat %0d", r.key, b));
    end
    last_rsp_cycle = cyc;
    if (rd_rsp_miss && !rd_rsp_last) fail("rd_rsp_miss without rd_rsp_last");

    foreach (r.candidates[i]) begin
      c = r.candidates[i];
      if (b >= c.beats()) continue;
      if (rd_rsp_miss !== !c.live) continue;
      if (rd_rsp_last !== (b == c.beats() - 1)) continue;
      if (!c.unchecked || !c.live) begin
        expected = c.beat(b);
        if (rd_rsp_data !== expected) continue;
      end
      keep.push_back(c);
    end
    if (keep.size() == 0 && r.candidates.size() != 0) report_mismatch(r, b);
    r.candidates = keep;
    r.beats_seen++;

    if (rd_rsp_last === 1'b1) begin
      r.t_last = cyc;
      r.was_miss = rd_rsp_miss;
      check_both(r);
      model.readout_finished(r, cyc);
      last_rsp_end = cyc;
      void'(outstanding.pop_front());
      foreach (model.requests[i])
        if (model.requests[i] == r) begin
          model.requests.delete(i);
          break;
        end
      r.candidates.delete();
      finished.push_back(r);
    end
  endtask

  // A readout that returned its context's data was served before any eviction or expiry of that context, so an
  // event for the key from its acceptance until the readout lets the context go means that both happened. A block
  // bound after the acceptance took a fresh context, whose event is then not told apart, and is left out.
  task automatic check_both(hsb_request r);
    // frees held over from before the first beat
    foreach (r.freed_at[i])
      if (r.freed_at[i] < r.t_last - READ_RELEASE)
        fail($sformatf("key %07h freed (reason %0d) at cycle %0d while a readout request accepted at cycle %0d matches it",
                       r.key, r.freed_reason[i], r.freed_at[i], r.t_accept));
    if (r.was_miss || model.bound_since(r.key, r.t_accept - 2)) return;
    foreach (event_keys[i])
      if (event_keys[i] == r.key && event_reasons[i] != EVT_FLUSHED && event_cycles[i] >= r.t_accept &&
          event_cycles[i] < r.t_last - READ_RELEASE)
        fail($sformatf("readout of key %07h accepted at cycle %0d returned data, and the key was freed (reason %0d) at cycle %0d",
                       r.key, r.t_accept, event_reasons[i], event_cycles[i]));
  endtask

  task automatic report_mismatch(hsb_request r, int b);
    hsb_context c;
    logic [BEAT_W-1:0] expected;
    int shown;
    c = r.candidates[r.candidates.size() - 1];
    $display("  readout of key %07h accepted at %0d, beat %0d: miss %b last %b, %0d candidate states", r.key, r.t_accept, b,
             rd_rsp_miss, rd_rsp_last, r.candidates.size());
    foreach (r.candidates[i])
      $display("  candidate %0d: live %b beats %0d window %0d..%0d blocks %0d", i, r.candidates[i].live,
               r.candidates[i].beats(), r.candidates[i].t_lo, r.candidates[i].t_hi, r.candidates[i].blocks);
    if (b < c.beats()) begin
      expected = c.beat(b);
      shown = 0;
      for (int lane = 0; lane < BEAT_LANES && shown < 6; lane++)
        if (rd_rsp_data[6*lane +: 6] !== expected[6*lane +: 6]) begin
          $display("  lane %0d (position %0d): seen %0d expected %0d", lane, b * BEAT_LANES + lane,
                   $signed(rd_rsp_data[6*lane +: 6]), $signed(expected[6*lane +: 6]));
          shown++;
        end
    end
    if (r.pinned != null)
      fail($sformatf("readout of key %07h accepted at cycle %0d does not return the context it matched then, beat %0d",
                     r.key, r.t_accept, b));
    else
      fail($sformatf("readout of key %07h does not match any allowed state at beat %0d", r.key, b));
  endtask

  // stream drivers
  task automatic streams_step();
    hsb_block blk;
    string text;
    bit go;
    for (int s = 0; s < 4; s++) begin
      blk = stream_block[s];
      if (llr_valid[s] && llr_ready[s] && blk != null) begin
        if (stream_beat[s] == 0) begin
          blk.t_first = cyc;
          text = model.bind_block(s, blk, cyc);
          if (trace)
            $display("TRACE %0d bind stream %0d block %0d key %07h descriptor %0d rv %0d E %0d", cyc, s, blk.id,
                     blk.desc.key, blk.desc.serial, blk.desc.rv, blk.e_len);
          if (text != "") fail(text);
          if (text == "" && blk.desc != null) begin
            if (model.live_context(blk.desc.key) != null) begin
              if (model.live_context(blk.desc.key).blocks == 1) begin
                recent_new_at[s] = cyc;
                recent_new_pages[s] = pages_of(model.live_context(blk.desc.key).ncb);
                recent_new_key[s] = blk.desc.key;
              end
            end
          end
        end
        if (log_beats) beat_log.push_back(cyc);
        stream_beat[s]++;
        if (stream_beat[s] == blk.beats()) begin
          blk.t_last = cyc;
          model.block_done(blk, cyc);
          if (trace) $display("TRACE %0d last beat stream %0d block %0d", cyc, s, blk.id);
          stream_block[s] = null;
          blk = null;
        end
      end else if (llr_valid[s] && llr_ready[s]) begin
        fail($sformatf("stream %0d transfer with no block", s));
      end

      if (llr_valid[s] && !llr_ready[s] && blk != null) continue;

      if (blk == null && stream_queue[s].size() > 0) begin
        if (!stream_queue[s][0].hold && cyc >= stream_queue[s][0].not_before) blk = stream_queue[s].pop_front();
      end
      if (blk != null && stream_block[s] == null) begin
        blk.t_current = cyc;
        stream_block[s] = blk;
        stream_beat[s] = 0;
        stream_gap[s] = 0;
        stream_gap_done[s] = 0;
      end
      if (blk == null) begin
        llr_valid[s] <= 1'b0;
        llr_data[s] <= {4{$urandom}};
        llr_first[s] <= 1'b0;
        llr_geom[s] <= {$urandom, $urandom};
        continue;
      end

      go = ($urandom % 100) >= stall_pct[s];
      if (blk.gap_at == stream_beat[s] && !stream_gap_done[s]) begin
        if (stream_gap[s] < blk.gap_len) begin
          stream_gap[s]++;
          go = 0;
        end else begin
          stream_gap_done[s] = 1;
        end
      end
      llr_valid[s] <= go;
      llr_data[s] <= blk.beat_data(stream_beat[s]);
      llr_first[s] <= (stream_beat[s] == 0);
      llr_geom[s] <= (stream_beat[s] == 0) ? blk.geometry() : 38'({$urandom, $urandom});
      if (go && stream_beat[s] == 0 && blk.t_present < 0) blk.t_present = cyc + 1;
    end
  endtask

  // descriptor driver
  task automatic desc_step();
    if (desc_valid && desc_ready && desc_current != null) begin
      model.accept_desc(desc_current, cyc);
      if (trace)
        $display("TRACE %0d descriptor %0d key %07h stream %0d ndi %0d rv %0d priority %0d Ncb %0d", cyc,
                 desc_current.serial, desc_current.key, desc_current.stream, desc_current.ndi, desc_current.rv,
                 desc_current.prio, desc_current.ncb);
      desc_current = null;
    end
    if (desc_valid && !desc_ready && desc_current != null) return;
    if (desc_current == null && desc_queue.size() > 0) begin
      if (cyc >= desc_queue[0].not_before) desc_current = desc_queue.pop_front();
    end
    if (desc_current == null || ($urandom % 100) < desc_stall_pct) begin
      desc_valid <= 1'b0;
      desc_data <= {$urandom, $urandom};
      if (desc_current != null) desc_data <= desc_current.pack();
    end else begin
      desc_valid <= 1'b1;
      desc_data <= desc_current.pack();
    end
  endtask

  // readout request driver
  task automatic request_step();
    bit ready_now;
    if (rd_req_valid && rd_req_ready && req_current != null) begin
      req_current.t_accept = cyc;
      model.requests.push_back(req_current);
      outstanding.push_back(req_current);
      req_current = null;
    end
    if (rd_req_valid && !rd_req_ready && req_current != null) return;
    if (req_current == null && req_queue.size() > 0) begin
      ready_now = cyc >= req_queue[0].not_before;
      if (req_queue[0].after_last != null) begin
        if (req_queue[0].after_last.t_last < 0 || cyc < req_queue[0].after_last.t_last) ready_now = 0;
      end
      if (ready_now) req_current = req_queue.pop_front();
    end
    if (req_current == null || ($urandom % 100) < req_stall_pct) begin
      rd_req_valid <= 1'b0;
      rd_req_data <= 28'($urandom);
    end else begin
      rd_req_valid <= 1'b1;
      rd_req_data <= req_current.key;
    end
  endtask

  // Outside scan shift scan_in carries no data, so it takes a fresh random value every cycle and any functional use
  // of it shows as a mismatch. It has its own generator to leave the $urandom sequence of the drivers unchanged.
  always @(posedge core_clk) begin
    scan_state = scan_state ^ (scan_state << 13);
    scan_state = scan_state ^ (scan_state >> 17);
    scan_state = scan_state ^ (scan_state << 5);
    if (scan_en === 1'b0) scan_in <= scan_state[15:0];
  end

  // ring domain
  always @(posedge ring_clk) begin
    bit effect;
    ring_item_t item;
    logic [35:0] packet;
    int address;
    rcyc = rcyc + 1;
    effect = 0;
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      if (ring_low_edges == 3) effect = 1;
    end else begin
      ring_low_edges = 0;
    end

    // packets leaving the node, judged once the first ring reset has acted
    if (ring_reset_seen && ring_out_valid === 1'b1 && ring_out_ready) begin
      if (ring_expect.size() == 0) begin
        fail($sformatf("ring packet %09h out with none expected", ring_out_data));
      end else begin
        item = ring_expect.pop_front();
        if ((ring_out_data & item.expect_mask) !== (item.packet & item.expect_mask))
          fail($sformatf("ring packet out %09h, expected %09h (mask %09h)", ring_out_data, item.packet, item.expect_mask));
        if (ring_out_data[35:32] == CMD_RESPONSE && ring_out_data[31:24] == NODE_ID)
          ring_read_data.push_back(ring_out_data[15:0]);
      end
    end
    if (ring_reset_seen && ring_prev_hold && !effect && ring_low_edges < 4 &&
        (ring_out_valid !== 1'b1 || ring_out_data !== ring_prev_data))
      fail("ring_out_valid or its packet changed before ring_out_ready");
    ring_prev_hold = ring_out_valid === 1'b1 && !ring_out_ready;
    ring_prev_data = ring_out_data;

    if (effect) begin
      model.ring_reset();
      ring_reset_seen = 1;
      ring_expect.delete();
      if (ring_xfer_pending || cyc - ring_xfer_done_cyc < 40) model.core_unknown = 1;
      ring_xfer_pending = 0;
      ring_busy = 0;
      ring_send_queue.delete();
      ring_in_valid <= 1'b0;
      ring_held = 1;
      ring_prev_hold = 0;
    end else if (ring_low_edges >= 4 || ring_held) begin
      if (ring_in_ready !== 1'b0) fail("ring_in_ready high during ring reset");
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high during ring reset");
      ring_in_valid <= 1'b0;
      ring_prev_hold = 0;
      if (ring_rst_n === 1'b1 && ring_low_edges == 0) begin
        ring_held = 0;
        if (core_reload_wait) begin
          core_reload_wait = 0;
          model.core_reload(cyc);
        end
      end
    end else begin
      if (ring_reset_seen && $isunknown({ring_in_ready, ring_out_valid})) fail("a ring ready or valid output is unknown");

      // a write transfer ends when ring_in_ready returns
      if (ring_xfer_pending && rcyc >= ring_xfer_edge + 2 && ring_in_ready === 1'b1) begin
        ring_xfer_pending = 0;
        ring_xfer_done_cyc = cyc;
        ring_xfer_edges = rcyc - ring_xfer_edge;
        model.transfer_done(ring_xfer_address, cyc);
      end

      if (ring_in_valid && ring_in_ready && ring_busy) begin
        packet = ring_current;
        address = packet[23:16];
        item.packet = packet;
        item.expect_mask = '1;
        if (packet[31:24] == NODE_ID && packet[35:32] == CMD_WRITE) begin
          model.ring_write(address, packet[15:0], cyc);
          if (model.writable(address)) begin
            ring_xfer_pending = 1;
            ring_xfer_address = address;
            ring_xfer_edge = rcyc;
          end
        end else if (packet[31:24] == NODE_ID && packet[35:32] == CMD_READ) begin
          item.packet[35:32] = CMD_RESPONSE;
          item.packet[15:0] = model.ring_reg[address];
          if (address == REG_STATUS) item.expect_mask[0] = 1'b0;
        end
        ring_expect.push_back(item);
        ring_busy = 0;
      end
      if (!(ring_in_valid && !ring_in_ready && ring_busy)) begin
        if (!ring_busy && ring_send_queue.size() > 0) begin
          ring_current = ring_send_queue.pop_front();
          ring_busy = 1;
        end
        ring_in_valid <= ring_busy;
        ring_in_data <= ring_busy ? ring_current : 36'({$urandom, $urandom});
      end
    end
    ring_out_ready <= ($urandom % 100) >= ring_out_stall_pct;
  end

  // ------------------------------------------------------------------
  // test helpers, called at the falling edge so that drivers see them at the next rising edge

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(longint when);
    while (cyc < when) @(negedge core_clk);
  endtask

  function automatic bit core_busy();
    for (int s = 0; s < 4; s++)
      if (stream_block[s] != null || stream_queue[s].size() != 0) return 1;
    return desc_current != null || desc_queue.size() != 0 || req_current != null || req_queue.size() != 0 ||
           outstanding.size() != 0;
  endfunction

  function automatic bit streams_busy();
    for (int s = 0; s < 4; s++)
      if (stream_block[s] != null || stream_queue[s].size() != 0) return 1;
    return desc_current != null || desc_queue.size() != 0;
  endfunction

  task automatic wait_idle(int settle = 64, int bound = 40000);
    longint start;
    start = cyc;
    while (core_busy()) begin
      @(negedge core_clk);
      if (cyc - start > bound) begin
        fail($sformatf("watchdog: traffic did not drain in %0d cycles", bound));
        dump_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
    wait_cycles(settle);
  endtask

  task automatic wait_streams(int bound = 40000);
    longint start;
    start = cyc;
    while (streams_busy()) begin
      @(negedge core_clk);
      if (cyc - start > bound) begin
        fail("watchdog: blocks did not drain");
        dump_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_gap(int stream, hsb_block blk, int bound = 20000);
    longint start;
    start = cyc;
    while (!(stream_block[stream] == blk && stream_gap[stream] >= 10)) begin
      @(negedge core_clk);
      if (cyc - start > bound) begin
        fail($sformatf("watchdog: block %0d did not reach its gap on stream %0d", blk.id, stream));
        dump_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic dump_state();
    for (int s = 0; s < 4; s++)
      $display("  stream %0d: block %0d beat %0d queued %0d ready %b valid %b", s,
               stream_block[s] == null ? -1 : stream_block[s].id, stream_beat[s], stream_queue[s].size(), llr_ready[s],
               llr_valid[s]);
    $display("  descriptors queued %0d, desc_ready %b; requests queued %0d outstanding %0d, rd_req_ready %b",
             desc_queue.size() + (desc_current != null), desc_ready, req_queue.size() + (req_current != null),
             outstanding.size(), rd_req_ready);
    for (int s = 0; s < 4; s++) $display("  model queue %0d: %0d descriptors", s, model.queue[s].size());
    $display("  live contexts %0d, pages %0d", model.live_count(), model.pages_used());
  endtask

  // descriptor and block construction
  function automatic hsb_desc make_desc(logic [27:0] key, int ndi, int rv, int prio, int qm_code, int ncb, int stream);
    hsb_desc d;
    d = new();
    d.key = key;
    d.ndi = ndi;
    d.rv = rv;
    d.prio = prio;
    d.qm_code = qm_code;
    d.ncb = ncb;
    d.stream = stream;
    d.reserved = 11'($urandom);
    return d;
  endfunction

  // fill: 0 random, 1 one LLR per position, 2 constant
  function automatic hsb_block make_block(hsb_desc d, int e_len, int zc, int bg, int f, int fill, int value = 0);
    hsb_block blk;
    hsb_map map;
    byte per_position[];
    blk = new();
    blk.id = block_ids++;
    blk.desc = d;
    blk.e_len = e_len;
    blk.zc = zc;
    blk.bg = bg;
    blk.f = f;
    blk.llr = new[blk.beats() * STREAM_LANES];
    foreach (blk.llr[i]) blk.llr[i] = byte'($urandom);
    if (fill == 1) begin
      map = new();
      map.build(e_len, zc, bg, f, d.ncb, d.rv, qm_of(d.qm_code));
      per_position = new[d.ncb];
      foreach (per_position[p]) per_position[p] = byte'($urandom);
      for (int i = 0; i < e_len; i++) blk.llr[i] = per_position[map.pos[i]];
    end else if (fill == 2) begin
      for (int i = 0; i < e_len; i++) blk.llr[i] = byte'(value);
    end
    return blk;
  endfunction

  task automatic send(hsb_desc d, hsb_block blk);
    desc_queue.push_back(d);
    stream_queue[d.stream].push_back(blk);
  endtask

  // geometry of each key's last new transmission as the sender sent it
  typedef struct {
    int ndi;
    int qm_code;
    int ncb;
    int e_len;
    int zc;
    int bg;
    int f;
  } sent_shape_t;
  sent_shape_t sent_shape[logic [27:0]];

  // one code block of a context; a retransmission repeats the geometry, Ncb and Qm of its new transmission
  task automatic transmit(output hsb_block blk, input logic [27:0] key, input int ndi, input int rv, input int prio,
                          input int qm_code, input int ncb, input int stream, input int e_len, input int zc,
                          input int bg, input int f, input int fill = 0, input int value = 0);
    hsb_desc d;
    sent_shape_t shape;
    if (sent_shape.exists(key) && sent_shape[key].ndi == ndi) begin
      shape = sent_shape[key];
      qm_code = shape.qm_code;
      ncb = shape.ncb;
      e_len = shape.e_len;
      zc = shape.zc;
      bg = shape.bg;
      f = shape.f;
    end else begin
      shape.ndi = ndi;
      shape.qm_code = qm_code;
      shape.ncb = ncb;
      shape.e_len = e_len;
      shape.zc = zc;
      shape.bg = bg;
      shape.f = f;
      sent_shape[key] = shape;
    end
    if (fill == 0 && e_len > ncb - f) fill = 1;
    if (e_len % qm_of(qm_code) != 0 || e_len < 16 * qm_of(qm_code) || e_len >= (1 << 18))
      fail($sformatf("bench: block of key %07h with E %0d outside the supported range for Qm %0d", key, e_len, qm_of(qm_code)));
    d = make_desc(key, ndi, rv, prio, qm_code, ncb, stream);
    blk = make_block(d, e_len, zc, bg, f, fill, value);
    send(d, blk);
  endtask

  task automatic read(logic [27:0] key, longint not_before = 0, hsb_block after = null);
    hsb_request r;
    r = read_handle(key, not_before, after);
  endtask

  function automatic hsb_request read_handle(logic [27:0] key, longint not_before = 0, hsb_block after = null);
    hsb_request r;
    r = new();
    r.key = key;
    r.id = request_ids++;
    r.not_before = not_before;
    r.after_last = after;
    req_queue.push_back(r);
    return r;
  endfunction

  task automatic read_wait(logic [27:0] key);
    read(key);
    wait_idle(8);
  endtask

  function automatic hsb_request last_finished();
    if (finished.size() == 0) return null;
    return finished[finished.size() - 1];
  endfunction

  // ring helpers
  function automatic logic [35:0] ring_packet(int command, int node, int address, int data);
    return {command[3:0], node[7:0], address[7:0], data[15:0]};
  endfunction

  task automatic ring_idle(int bound = 20000);
    longint start;
    start = rcyc;
    while (ring_busy || ring_send_queue.size() != 0 || ring_expect.size() != 0 || ring_xfer_pending) begin
      @(negedge ring_clk);
      if (rcyc - start > bound) begin
        fail("watchdog: ring did not drain");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic ring_write(int address, int data, bit wait_done = 1);
    ring_send_queue.push_back(ring_packet(CMD_WRITE, NODE_ID, address, data));
    if (wait_done) ring_idle();
  endtask

  task automatic ring_read(int address, output logic [15:0] data);
    ring_read_data.delete();
    ring_send_queue.push_back(ring_packet(CMD_READ, NODE_ID, address, 0));
    ring_idle();
    data = (ring_read_data.size() != 0) ? ring_read_data[0] : 16'hxxxx;
  endtask

  // wait until the exponent and timers are surely in use
  task automatic ring_settle();
    ring_idle();
    wait_cycles(48);
  endtask

  task automatic program_tables(int mag[8], int thr[8]);
    for (int i = 0; i < 8; i++) ring_write(REG_MAG0 + i, mag[i]);
    for (int i = 1; i < 8; i++) ring_write(REG_THR1 + i - 1, thr[i]);
    ring_settle();
  endtask

  task automatic program_other_tables();
    int mag[8];
    int thr[8];
    mag = '{0, 3, 9, 17, 27, 41, 63, 110};
    thr = '{0, 1, 5, 13, 22, 34, 52, 86};
    program_tables(mag, thr);
  endtask

  // resets
  task automatic core_reset(int length = 8);
    @(posedge core_clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    core_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic ring_reset(int length = 8);
    @(posedge ring_clk);
    #(4.0 * $urandom_range(90, 10) / 100.0);
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #(4.0 * $urandom_range(90, 10) / 100.0);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  // both pins fall and rise together, held for the ring's minimum, which covers the core's
  task automatic both_reset(int length = 8);
    @(posedge ring_clk);
    #(4.0 * $urandom_range(90, 10) / 100.0);
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    #(4.0 * $urandom_range(90, 10) / 100.0);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic wait_core_ready(int bound = 5000);
    longint start;
    start = cyc;
    while (!(desc_ready === 1'b1 && rd_req_ready === 1'b1)) begin
      @(negedge core_clk);
      if (cyc - start > bound) begin
        fail("watchdog: core readys did not rise after reset");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // common geometries

  // BG1 Zc 384 gives N = 25,344 and a filler region below 7,680
  localparam int BIG_ZC = 384;

  // BG2 lifting size with fe = 8 Zc at most Ncb and N = 50 Zc at least Ncb
  function automatic int fit_zc(int ncb);
    int zc;
    zc = ncb / 16;
    if (zc < 2) zc = 2;
    if (zc > 384) zc = 384;
    return zc;
  endfunction

  // E near a target, a whole number of 16-symbol groups
  function automatic int e_of(int qm_code, int target);
    int unit;
    unit = 16 * qm_of(qm_code);
    return (target / unit > 0) ? (target / unit) * unit : unit;
  endfunction

  function automatic logic [27:0] key_of(int n);
    return make_key(n * 7 + 1, 16'h1000 + n * 37, n % 16);
  endfunction

  // a small context on any stream: BG2, Zc 16, K 160, filler region ends at 128
  task automatic small_context(output hsb_block blk, input logic [27:0] key, input int ndi, input int prio,
                               input int stream, input int ncb = 1024, input int qm_code = 0);
    int e_len;
    e_len = qm_of(qm_code) * 16 * rnd(2, 8);
    if (e_len > ncb) e_len = qm_of(qm_code) * 16;
    transmit(blk, key, ndi, 0, prio, qm_code, ncb, stream, e_len, fit_zc(ncb), 1, 0);
  endtask

  // ------------------------------------------------------------------
  // workload: throughput, readout latency and power activity

  task automatic run_workload();
    hsb_block blocks[4];
    hsb_block all[$];
    hsb_block blk;
    hsb_request reads[$];
    logic [27:0] keys[$];
    longint win_lo;
    longint win_hi;
    longint count;
    longint first_beat;
    longint last_beat;
    real figure;
    real long_figure;
    real short_figure;
    int e_len;
    int ncb;

    e_len = 24576;
    ncb = 24576;

    // two rounds of new transmissions, four streams in step
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        keys.push_back(key_of(round * 4 + s));
        transmit(blocks[s], key_of(round * 4 + s), 0, 0, rnd(0, 7), s, ncb, s, e_len, BIG_ZC, 0, 0);
        all.push_back(blocks[s]);
      end
    end
    wait_streams();
    measure_window(all, 4, 8, win_lo, win_hi, count);
    figure = real'(count) / real'(win_hi - win_lo + 1);
    $display("FIGURE combine_llrs_per_cycle %0.2f", figure);
    $display("  combine window %0d..%0d: %0d cycles, %0d LLRs", win_lo, win_hi, win_hi - win_lo + 1, count);
    if (win_hi - win_lo + 1 < 1000) fail($sformatf("combine window only %0d cycles", win_hi - win_lo + 1));
    wait_idle(200);

    // retransmissions of the first round with RV 2
    all.delete();
    for (int s = 0; s < 4; s++) begin
      transmit(blocks[s], key_of(s), 0, 2, rnd(0, 7), s, ncb, (s + 1) % 4, e_len, BIG_ZC, 0, 0);
      all.push_back(blocks[s]);
    end
    wait_streams();
    measure_window(all, 0, 4, win_lo, win_hi, count);
    figure = real'(count) / real'(win_hi - win_lo + 1);
    $display("FIGURE retransmission_llrs_per_cycle %0.2f", figure);
    wait_idle(200);

    // back-to-back readouts of all eight contexts
    check_pipeline = 1;
    foreach (keys[i]) reads.push_back(read_handle(keys[i]));
    wait_idle(16);
    first_beat = reads[0].t_first;
    last_beat = reads[reads.size() - 1].t_last;
    count = 0;
    foreach (reads[i]) count += reads[i].beats_seen * BEAT_LANES;
    long_figure = real'(count) / real'(last_beat - first_beat + 1);
    $display("  readout window %0d..%0d: %0d beats, %0.2f LLRs per cycle", first_beat, last_beat, count / BEAT_LANES,
             long_figure);

    // latency on an idle block, over contexts whose first pages spread over the banks and macros
    for (int i = 0; i < 24; i++) begin
      small_context(blk, key_of(100 + i), 0, rnd(0, 7), i % 4, 128 * rnd(2, 16), i % 4);
      if (i % 6 == 5) wait_streams();
    end
    wait_idle(300);
    check_latency = 1;
    for (int i = 0; i < 24; i++) latency_probe(key_of(100 + i), 0);
    foreach (keys[i]) latency_probe(keys[i], 0);
    latency_probe(key_of(999), 1);
    check_latency = 0;
    check_pipeline = 0;
    $display("FIGURE readout_latency_cycles %0d", latency_worst);
    $display("  latency measured on %0d readouts on an idle block", latency_count);

    // combine while reading, for the activity window
    for (int s = 0; s < 4; s++) transmit(blk, key_of(s + 4), 0, 1, rnd(0, 7), s, ncb, s, e_len, BIG_ZC, 0, 0);
    for (int i = 0; i < 4; i++) read(key_of(i));
    wait_idle(100);
    for (int i = 0; i < 8; i++) read(key_of(i));
    wait_idle(16);

    // both base graphs with filler, every RV and Qm, on stream 0 alone
    for (int q = 0; q < 4; q++)
      for (int rv = 0; rv < 4; rv++) begin
        transmit(blk, key_of(130 + q), 0, rv, 4, q, 1400, 0, qm_of(q) * 16 * (4 + 3 * q), 28, 1, 64, 0);
        transmit(blk, key_of(134 + q), 0, rv, 4, q, 6000, 0, qm_of(q) * 16 * (20 + 10 * q), 96, 0, 40, 0);
      end
    wait_idle();
    for (int i = 0; i < 8; i++) read(key_of(130 + i));
    wait_idle(16);

    // back-to-back readouts of one-beat contexts: 64 requests over eight contexts of Ncb 128, valid held high
    for (int i = 0; i < 8; i++) transmit(blk, key_of(150 + i), 0, 0, rnd(0, 7), 0, 128, i % 4, 128, fit_zc(128), 1, 0);
    wait_idle();
    check_pipeline = 1;
    reads.delete();
    for (int i = 0; i < 64; i++) reads.push_back(read_handle(key_of(150 + i % 8)));
    wait_idle(16);
    check_pipeline = 0;
    first_beat = reads[0].t_first;
    last_beat = reads[reads.size() - 1].t_last;
    count = 0;
    foreach (reads[i]) count += reads[i].beats_seen * BEAT_LANES;
    short_figure = real'(count) / real'(last_beat - first_beat + 1);
    $display("  one-beat readout window %0d..%0d: %0d beats, %0.2f LLRs per cycle", first_beat, last_beat,
             count / BEAT_LANES, short_figure);
    if (short_figure < 127.0)
      fail($sformatf("back-to-back readouts of one-beat contexts give %0.2f LLRs per cycle", short_figure));
    if (short_figure < long_figure) long_figure = short_figure;
    $display("FIGURE readout_llrs_per_cycle %0.2f", long_figure);

    // back-to-back readouts of one to five beats and misses in random order, each starting right after the last
    for (int i = 0; i < 4; i++)
      transmit(blk, key_of(160 + i), 0, 0, 3, 0, 128 * (i + 2), i % 4, 128 * (i + 2), fit_zc(128 * (i + 2)), 1, 0);
    wait_idle();
    check_pipeline = 1;
    for (int i = 0; i < 200; i++) begin
      int pick;
      pick = rnd(0, 13);
      if (pick < 8) read(key_of(150 + pick));
      else if (pick < 12) read(key_of(160 + pick - 8));
      else read(key_of(990 + pick));
    end
    wait_idle(16);
    check_pipeline = 0;
  endtask

  // window inside the blocks of one round, where every stream is mid-block
  task automatic measure_window(hsb_block all[$], int from, int to, output longint lo, output longint hi,
                                output longint count);
    lo = 0;
    hi = 64'h7fffffffffffffff;
    for (int i = from; i < to; i++) begin
      if (all[i].t_first + 16 > lo) lo = all[i].t_first + 16;
      if (all[i].t_last - 16 < hi) hi = all[i].t_last - 16;
    end
    count = 0;
    foreach (beat_log[i])
      if (beat_log[i] >= lo && beat_log[i] <= hi) count += STREAM_LANES;
    for (int i = from; i < to; i++)
      $display("  block %0d, Qm %0d: %0d beats from cycle %0d to %0d, %0.2f beats per cycle", all[i].id,
               qm_of(all[i].desc.qm_code), all[i].beats(), all[i].t_first, all[i].t_last,
               real'(all[i].beats()) / real'(all[i].t_last - all[i].t_first + 1));
  endtask

  // one readout on an idle block; the data of lanes 0 and 127 of beat 0 are part of the check
  task automatic latency_probe(logic [27:0] key, bit miss);
    hsb_request r;
    r = read_handle(key);
    wait_idle(4);
    if (r.t_first < 0) return;
    if (r.was_miss != miss) fail($sformatf("latency readout of key %07h: miss %b", key, r.was_miss));
    $display("  latency key %07h: %0d edges%s", key, r.t_first - r.t_accept - 1, miss ? ", miss" : "");
  endtask

  // one fully written context, read once: BG2, Zc 64, F 0, QPSK, E = Ncb = 1,024
  task automatic run_lanes();
    hsb_block blk;
    hsb_request r;
    transmit(blk, key_of(40), 0, 0, 2, 0, 1024, 0, 1024, 64, 1, 0, 1);
    wait_idle();
    r = read_handle(key_of(40));
    wait_idle(16);
    if (r.beats_seen != (1024 + BEAT_LANES - 1) / BEAT_LANES)
      fail($sformatf("readout of Ncb 1,024 gave %0d beats of %0d lanes", r.beats_seen, BEAT_LANES));
  endtask

  // ------------------------------------------------------------------
  // arithmetic cases

  task automatic run_arith();
    hsb_block blk;
    hsb_request r;
    logic [27:0] key;

    // R1: codes of all ones, then a new transmission of zeros, then a combine on top
    key = key_of(1);
    transmit(blk, key, 0, 0, 3, 0, 2048, 0, 2048, fit_zc(2048), 1, 0, 2, -128);
    wait_idle();
    read_wait(key);
    transmit(blk, key, 1, 0, 3, 0, 2048, 1, 2048, fit_zc(2048), 1, 0, 2, 0);
    wait_idle();
    read_wait(key);
    transmit(blk, key, 1, 1, 3, 0, 2048, 2, 2048, fit_zc(2048), 1, 0, 2, 5);
    wait_idle();
    read_wait(key);
    // 0011 then 0100 into one word
    key = key_of(2);
    transmit(blk, key, 0, 0, 3, 0, 512, 0, 512, 16, 1, 0, 2, 12);
    wait_idle();
    transmit(blk, key, 1, 0, 3, 0, 512, 3, 512, 16, 1, 0, 2, 20);
    wait_idle();
    read_wait(key);

    // R2: blocks that wrap the buffer, one LLR per position
    key = key_of(3);
    transmit(blk, key, 0, 2, 2, 0, 1400, 0, 7200, 28, 1, 64, 1);
    wait_idle();
    read_wait(key);
    transmit(blk, key, 0, 3, 2, 0, 1400, 1, 7200, 28, 1, 64, 1);
    wait_idle();
    read_wait(key);
    key = key_of(4);
    transmit(blk, key, 0, 0, 2, 1, 3200, 2, 8192, 64, 1, 0, 1);
    wait_idle();
    read_wait(key);
    transmit(blk, key, 0, 2, 2, 1, 3200, 3, 8192, 64, 1, 0, 1);
    wait_idle();
    read_wait(key);
    key = key_of(5);
    transmit(blk, key, 1, 2, 2, 1, 3200, 0, 8192, 64, 1, 0, 1);
    wait_idle();
    read_wait(key);

    // R12: RV 0 then RV 2 with filler, BG1 Zc 384 and the largest buffer, then RV 3 across the wrap
    key = key_of(6);
    transmit(blk, key, 0, 0, 1, 0, NCB_MAX, 1, 9600, BIG_ZC, 0, 96);
    wait_idle();
    read_wait(key);
    transmit(blk, key, 0, 2, 1, 0, NCB_MAX, 2, 9600, BIG_ZC, 0, 96);
    wait_idle();
    read_wait(key);
    transmit(blk, key, 0, 3, 1, 0, NCB_MAX, 3, 9600, BIG_ZC, 0, 96);
    wait_idle();
    read_wait(key);

    // the specification's example geometry with every Qm and RV
    for (int q = 0; q < 4; q++)
      for (int rv = 0; rv < 4; rv++)
        transmit(blk, key_of(10 + q), 1, rv, 4, q, 1400, (q + rv) % 4, qm_of(q) * 16 * (2 + q), 28, 1, 64, 0);
    wait_idle();
    for (int q = 0; q < 4; q++) read(key_of(10 + q));
    wait_idle();

    // every Qm and RV on BG1 with filler, one LLR per position so that E may exceed L
    for (int q = 0; q < 4; q++)
      for (int rv = 0; rv < 4; rv++)
        transmit(blk, key_of(14 + q), 0, rv, 4, q, 6000, (q + rv + 1) % 4, qm_of(q) * 16 * (40 + 25 * q), 96, 0, 40, 1);
    wait_idle();
    for (int q = 0; q < 4; q++) read(key_of(14 + q));
    wait_idle();

    // readout of a context that does not exist, on an idle block
    check_latency = 1;
    r = read_handle(key_of(500));
    wait_idle(8);
    if (!r.was_miss) fail("readout of a context that does not exist did not miss");
    check_latency = 0;

    // Each of the 32 records keeps the coverage of RV 0 and RV 2 apart. RV 0 runs across the filler region
    // (positions 0 to 159) and RV 2 starts at 400, so the tail of RV 0 must still read back after RV 2.
    core_reset(8);
    wait_core_ready();
    for (int i = 0; i < RECORDS; i++) begin
      transmit(blk, key_of(640 + i), 0, 0, 3, (i % 3 == 2) ? 3 : i % 3, 800, i % 4, 128, 16, 1, 32);
      if (i % 8 == 7) wait_streams();
    end
    wait_idle();
    for (int i = 0; i < RECORDS; i++) begin
      transmit(blk, key_of(640 + i), 0, 2, 3, 0, 800, (i + 1) % 4, 128, 16, 1, 32);
      if (i % 8 == 7) wait_streams();
    end
    wait_idle();
    for (int i = 0; i < RECORDS; i++) read(key_of(640 + i));
    wait_idle();

    // filler edges, every RV: a buffer that ends with its filler region (Ncb 128 = fe, so RV 3 starts inside
    // the filler), and a filler region that starts at 0 (F 128 = fe)
    for (int rv = 0; rv < 4; rv++) transmit(blk, key_of(680), 0, rv, 3, 0, 128, rv, 64, 16, 1, 32, 1);
    for (int rv = 0; rv < 4; rv++) transmit(blk, key_of(681), 0, rv, 3, 1, 256, rv, 128, 16, 1, 128, 1);
    wait_idle();
    read(key_of(680));
    read(key_of(681));
    wait_idle();

    // the end of the buffer less than a group past the filler region, and the smallest buffer (L 16)
    for (int q = 0; q < 4; q++)
      for (int rv = 0; rv < 4; rv++) begin
        transmit(blk, key_of(682 + q), 0, rv, 3, q, 136, (q + rv) % 4, qm_of(q) * 16 * (1 + q), 16, 1, 32, 1);
        transmit(blk, key_of(686 + q), 0, rv, 3, q, 24, (q + rv + 2) % 4, qm_of(q) * 16, 2, 1, 8, 1);
      end
    wait_idle();
    for (int i = 0; i < 8; i++) read(key_of(682 + i));
    wait_idle();

    // RV 3 alone from k0 inside the filler region of a buffer that ends with it (fe = Ncb 128, fs 96 = L), on a
    // context written in full before, so that positions 64 to 95 hold old codes and must read 0 as not covered
    transmit(blk, key_of(690), 0, 0, 3, 0, 128, 0, 192, 16, 1, 32, 1);
    wait_idle();
    read_wait(key_of(690));
    transmit(blk, key_of(690), 1, 3, 3, 0, 128, 0, 64, 16, 1, 32, 1);
    wait_idle();
    read_wait(key_of(690));

    // QPSK rows 6 to 16 positions longer than L (BG2 Zc 29, F 0, Ncb 1,329, RV 1 from k0 319). The first row comes
    // back to its start just below a word boundary and ends where the second row has not yet been, so the copies
    // of its second pass there must combine.
    for (int i = 0; i < 4; i++) begin
      transmit(blk, key_of(691 + i), 0, 1, 3, 0, 1329, 0, 2 * (1329 + 6 + 2 * i + (i / 2) * 4), 29, 1, 0, 1);
      wait_idle();
      read_wait(key_of(691 + i));
    end
  endtask

  // ------------------------------------------------------------------
  // ordering cases

  task automatic run_order();
    hsb_block blk;
    hsb_block first;
    hsb_block second;
    hsb_block late;
    hsb_request r;
    hsb_request during;
    logic [27:0] key;
    logic [27:0] other;

    // review finding S1: a readout during an incomplete new transmission waits for the block's end
    key = key_of(20);
    transmit(blk, key, 0, 0, 2, 0, 4096, 0, 4096, BIG_ZC / 4, 0, 0);
    blk.gap_at = 100;
    blk.gap_len = 60;
    while (!(stream_block[0] == blk && stream_gap[0] >= 10)) @(negedge core_clk);
    r = read_handle(key);
    wait_idle();
    if (r.t_first <= blk.t_last) fail("review finding S1: readout started before the new transmission's last beat");
    // and during an incomplete retransmission
    transmit(blk, key, 0, 1, 2, 0, 4096, 1, 4096, BIG_ZC / 4, 0, 0);
    blk.gap_at = 40;
    blk.gap_len = 60;
    while (!(stream_block[1] == blk && stream_gap[1] >= 10)) @(negedge core_clk);
    r = read_handle(key);
    wait_idle();
    if (r.t_first <= blk.t_last) fail("review finding S1: readout started before the retransmission's last beat");

    // R7: request one cycle after the last beat, under full load
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < 4; s++) begin
        transmit(blk, key_of(30 + 4 * i + s), 0, 0, 3, s, 8192, s, e_of(s, 6144 + 512 * s), BIG_ZC / 2, 0, 0);
        read(key_of(30 + 4 * i + s), 0, blk);
      end
      wait_idle();
    end
    for (int s = 0; s < 4; s++) begin
      transmit(blk, key_of(30 + s), 0, 2, 3, s, 8192, s, e_of(s, 6144), BIG_ZC / 2, 0, 0);
      read(key_of(30 + s), 0, blk);
    end
    wait_idle();

    // R6: two streams, one context; RV 0 with E 12,000 then RV 2 from k0 10,368
    key = key_of(21);
    transmit(first, key, 0, 0, 2, 0, 20736, 0, 12000, BIG_ZC, 0, 0);
    transmit(second, key, 0, 2, 2, 0, 20736, 1, 12000, BIG_ZC, 0, 0);
    wait_idle();
    if (second.t_first <= first.t_last) fail("R6: the second block of one context bound before the first one's last beat");
    read_wait(key);

    // R6: a new transmission to a context being read goes to a fresh context
    during = read_handle(key);
    transmit(late, key, 1, 0, 2, 0, 20736, 2, 6000, BIG_ZC, 0, 0);
    late.hold = 1;
    while (during.beats_seen < 50) @(negedge core_clk);
    late.hold = 0;
    wait_idle();
    if (late.t_first > during.t_last) $display("  R6: the new transmission bound after the readout ended");
    read_wait(key);

    // a retransmission presented during a readout of its context binds after the readout's last beat
    during = read_handle(key);
    transmit(late, key, 1, 1, 2, 0, 20736, 3, 6000, BIG_ZC, 0, 0);
    late.hold = 1;
    while (during.beats_seen < 20) @(negedge core_clk);
    late.hold = 0;
    wait_idle();
    if (late.t_first <= during.t_last) fail("a retransmission bound while its context was being read");
    read_wait(key);

    // A request waits behind a long readout while a new transmission of its key binds and completes. The readout
    // must still return the context as it was at the acceptance.
    key = key_of(25);
    other = key_of(26);
    transmit(blk, key, 0, 0, 2, 1, 2048, 1, 2048, fit_zc(2048), 1, 0);
    transmit(first, other, 0, 0, 2, 0, 20736, 0, 12000, BIG_ZC, 0, 0);
    wait_idle();
    read_wait(key);
    during = read_handle(other);
    r = read_handle(key);
    transmit(late, key, 1, 0, 2, 1, 2048, 2, 1024, fit_zc(2048), 1, 0);
    late.hold = 1;
    while (r.t_accept < 0) @(negedge core_clk);
    r.pinned = model.live_context(key);
    wait_cycles(4);
    late.hold = 0;
    wait_idle();
    $display("  old data: request accepted at %0d, new transmission bound at %0d, its last beat at %0d, readout from %0d",
             r.t_accept, late.t_first, late.t_last, r.t_first);
    if (late.t_first <= r.t_accept + 1) fail("bench: the new transmission bound too early for the old-data case");
    read_wait(key);

    // the same with the request queued behind one that waits for a block in a 300-cycle gap
    transmit(first, other, 0, 1, 2, 0, 20736, 0, 12000, BIG_ZC, 0, 0);
    first.gap_at = 50;
    first.gap_len = 300;
    while (!(stream_block[0] == first && stream_gap[0] >= 10)) @(negedge core_clk);
    during = read_handle(other);
    r = read_handle(key);
    transmit(late, key, 0, 0, 2, 1, 2048, 2, 1024, fit_zc(2048), 1, 0);
    late.hold = 1;
    while (r.t_accept < 0) @(negedge core_clk);
    r.pinned = model.live_context(key);
    wait_cycles(4);
    late.hold = 0;
    wait_idle();
    $display("  old data, queued: request accepted at %0d, new transmission bound at %0d, its last beat at %0d, readout from %0d",
             r.t_accept, late.t_first, late.t_last, r.t_first);
    if (late.t_first <= r.t_accept + 1) fail("bench: the new transmission bound too early for the old-data case");
    read_wait(key);

    // review finding S3: descriptors of one context on two streams bind in acceptance order
    key = key_of(22);
    other = key_of(23);
    transmit(blk, key, 0, 0, 2, 0, 8192, 1, 4096, BIG_ZC / 2, 0, 0);
    wait_idle();
    transmit(first, other, 0, 0, 2, 0, 16384, 0, 16000, BIG_ZC, 0, 0);
    transmit(blk, key, 0, 1, 2, 0, 8192, 0, 4096, BIG_ZC / 2, 0, 0);
    transmit(second, key, 1, 0, 2, 0, 8192, 1, 2048, BIG_ZC / 2, 0, 0);
    wait_idle();
    if (!(blk.t_last < second.t_first)) fail("review finding S3: the newer descriptor bound before the older one");
    read_wait(key);
    read_wait(other);

    // two streams and a readout on one context, repeated at random offsets
    key = key_of(24);
    for (int i = 0; i < 8; i++) begin
      transmit(first, key, i / 3, i % 4, 2, 0, 4096, i % 4, 3072, BIG_ZC / 4, 0, 0);
      transmit(second, key, i / 3, (i + 1) % 4, 2, 0, 4096, (i + 1) % 4, 3072, BIG_ZC / 4, 0, 0);
      read(key, cyc + rnd(0, 300));
      wait_idle(rnd(0, 40));
    end
    read_wait(key);

    // a one-beat readout that waits for its block's coverage, then a request accepted right behind it: the second
    // readout starts on the cycle after the first one's last beat
    key = key_of(27);
    other = key_of(28);
    transmit(blk, other, 0, 0, 2, 0, 128, 1, 128, fit_zc(128), 1, 0);
    wait_idle();
    transmit(blk, key, 0, 0, 2, 0, 128, 0, 512, fit_zc(128), 1, 0);
    blk.gap_at = 10;
    blk.gap_len = 60;
    while (!(stream_block[0] == blk && stream_gap[0] >= 10)) @(negedge core_clk);
    check_pipeline = 1;
    r = read_handle(key);
    during = read_handle(other);
    wait_idle();
    check_pipeline = 0;
    if (r.t_first <= blk.t_last) fail("a one-beat readout started before its block's last beat");
    if (during.t_first != r.t_last + 1)
      fail($sformatf("readout accepted at %0d behind a one-beat readout ending at %0d started at %0d", during.t_accept,
                     r.t_last, during.t_first));
    // the same with a miss behind it
    transmit(blk, key, 0, 1, 2, 0, 128, 2, 512, fit_zc(128), 1, 0);
    blk.gap_at = 10;
    blk.gap_len = 60;
    while (!(stream_block[2] == blk && stream_gap[2] >= 10)) @(negedge core_clk);
    check_pipeline = 1;
    r = read_handle(key);
    during = read_handle(key_of(998));
    wait_idle();
    check_pipeline = 0;
    if (during.t_first != r.t_last + 1)
      fail($sformatf("miss accepted at %0d behind a one-beat readout ending at %0d started at %0d", during.t_accept,
                     r.t_last, during.t_first));
  endtask

  // ------------------------------------------------------------------
  // new transmissions of a key that a waiting readout request names

  // The request for a key with no context is accepted behind another request, then a new transmission of the key is
  // offered at once. The block must wait until the request is matched, so the readout is a miss and the block's
  // first beat is taken no earlier than the start of the request ahead, whose first address goes to the banks 7
  // cycles before its first beat.
  task automatic bind_behind(hsb_request ahead, hsb_request r, logic [27:0] key, string where);
    hsb_block late;
    hsb_context none;
    hsb_request again;

    while (r.t_accept < 0) @(negedge core_clk);
    transmit(late, key, 0, 0, 2, 1, 300, 3, 400, 20, 1, 0);
    none = new();
    none.key = key;
    r.pinned = none;
    wait_idle();
    $display("  %s: request accepted at %0d, the one ahead from %0d, miss %b in %0d beats from %0d, block bound at %0d",
             where, r.t_accept, ahead.t_first, r.was_miss, r.beats_seen, r.t_first, late.t_first);
    if (!r.was_miss || r.beats_seen != 1)
      fail($sformatf("%s: readout of key %07h with no context returned %0d beats, miss %b", where, key, r.beats_seen,
                     r.was_miss));
    if (late.t_first < ahead.t_first - 7)
      fail($sformatf("%s: new transmission of key %07h bound at %0d, before the request ahead started (first beat %0d)",
                     where, key, late.t_first, ahead.t_first));

    // the next readout returns the new block
    again = read_handle(key);
    again.pinned = model.live_context(key);
    wait_idle();
    if (again.was_miss || again.beats_seen != (300 + BEAT_LANES - 1) / BEAT_LANES)
      fail($sformatf("%s: later readout of key %07h returned %0d beats, miss %b", where, key, again.beats_seen,
                     again.was_miss));
  endtask

  task automatic run_bind_wait();
    hsb_block blk;
    hsb_request ahead;
    hsb_request r;
    logic [27:0] a;
    logic [27:0] b;
    logic [27:0] c;

    // at the queue head behind the pending slot, while two long readouts go on
    a = key_of(40);
    b = key_of(41);
    c = key_of(42);
    transmit(blk, a, 0, 0, 2, 0, 25344, 0, 25344, BIG_ZC, 0, 0);
    transmit(blk, b, 0, 0, 2, 0, 25344, 1, 25344, BIG_ZC, 0, 0);
    wait_idle();
    read(a);
    ahead = read_handle(b);
    r = read_handle(key_of(43));
    bind_behind(ahead, r, key_of(43), "behind the pending slot");

    // in the tail, behind a request that waits for a block in a gap
    transmit(blk, c, 0, 0, 2, 0, 4096, 0, 4096, BIG_ZC / 4, 0, 0);
    blk.gap_at = 240;
    blk.gap_len = 300;
    wait_gap(0, blk);
    ahead = read_handle(c);
    r = read_handle(key_of(44));
    bind_behind(ahead, r, key_of(44), "in the tail");

    // third, in the tail behind a sending readout and a request that waits for a block in a gap
    transmit(blk, c, 1, 0, 2, 0, 4096, 0, 4096, BIG_ZC / 4, 0, 0);
    blk.gap_at = 240;
    blk.gap_len = 300;
    wait_gap(0, blk);
    read(a);
    ahead = read_handle(c);
    r = read_handle(key_of(45));
    bind_behind(ahead, r, key_of(45), "third");
  endtask

  // ------------------------------------------------------------------
  // eviction and expiry

  // fill every record with idle one-page contexts; priorities from the list, the rest at 3
  task automatic fill_records(int base, int prio[$]);
    hsb_block blk;
    for (int i = 0; i < RECORDS; i++) begin
      small_context(blk, key_of(base + i), 0, (i < prio.size()) ? prio[i] : 3, i % 4, 1024);
      if (i % 8 == 7) wait_streams();
    end
    wait_idle(300);
  endtask

  task automatic run_evict();
    hsb_block blk;
    hsb_request r;
    int prio[$];
    int n;
    int victim;
    bit got;

    // review finding S4: priority 0 against 7
    prio = '{0, 7};
    fill_records(200, prio);
    n = event_keys.size();
    small_context(blk, key_of(300), 0, 0, 0, 1024);
    wait_idle(100);
    if (event_keys.size() != n + 1 || event_keys[n] != key_of(201) || event_reasons[n] != EVT_EVICTED)
      fail("review finding S4: the context with priority 7 was not the one evicted");
    r = read_handle(key_of(200));
    wait_idle(8);
    if (r.was_miss) fail("review finding S4: the context with priority 0 is gone");

    // R4: a request after the eviction misses
    r = read_handle(key_of(201));
    wait_idle(8);
    if (!r.was_miss) fail("R4: readout of an evicted context did not miss");

    // pages run out: nine large contexts, then one more
    core_reset(8);
    wait_core_ready();
    for (int i = 0; i < 9; i++) transmit(blk, key_of(310 + i), 0, 0, (i == 4) ? 6 : i % 4, 0, NCB_MAX, i % 4, 9600, BIG_ZC, 0, 0);
    wait_idle(300);

    // eleven one-page contexts take the last pages, so that all 128 are in use with no eviction
    n = event_keys.size();
    for (int i = 0; i < 11; i++) small_context(blk, key_of(330 + i), 0, i % 6, i % 4, 1024);
    wait_idle(300);
    if (event_keys.size() != n) fail("pages: an event while the 128 pages were enough");
    for (int i = 0; i < 9; i++) read(key_of(310 + i));
    for (int i = 0; i < 11; i++) read(key_of(330 + i));
    wait_idle(300);

    n = event_keys.size();
    transmit(blk, key_of(320), 0, 0, 0, 0, NCB_MAX, 1, 9600, BIG_ZC, 0, 0);
    wait_idle(100);
    if (event_keys.size() != n + 1 || event_keys[n] != key_of(314))
      fail("pages: expected exactly the priority-6 context to be evicted");
    for (int i = 0; i < 11; i++) read(key_of(310 + i));
    wait_idle();

    // R4: eviction and a request for the victim in the same cycle, swept over the offsets
    for (int offset = -10; offset <= 6; offset++) begin
      core_reset(8);
      wait_core_ready();
      victim = 400 + 40 * (offset + 10);
      prio = '{7};
      fill_records(victim, prio);
      transmit(blk, key_of(398), 0, 0, 0, 0, 1024, 0, 512, 64, 1, 0);
      blk.not_before = cyc + 20;
      r = read_handle(key_of(victim), cyc + 20 + offset);
      wait_idle(100);
      $display("  R4 offset %0d: request at %0d, first beat at %0d, victim read %s", offset, r.t_accept, blk.t_first,
               r.was_miss ? "missed" : "returned data");
      read_wait(key_of(victim));
    end

    // R4 with the request a cycle ahead of the eviction: the binding now takes longer to reach its eviction, so the
    // same race is swept further, across the cycle in which the engine frees the victim
    for (int offset = 7; offset <= 16; offset++) begin
      core_reset(8);
      wait_core_ready();
      victim = 400 + 40 * (offset + 10);
      prio = '{7};
      fill_records(victim, prio);
      transmit(blk, key_of(398), 0, 0, 0, 0, 1024, 0, 512, 64, 1, 0);
      blk.not_before = cyc + 20;
      r = read_handle(key_of(victim), cyc + 20 + offset);
      wait_idle(100);
      $display("  R4 offset %0d: request at %0d, first beat at %0d, victim read %s", offset, r.t_accept, blk.t_first,
               r.was_miss ? "missed" : "returned data");
      read_wait(key_of(victim));
    end

    // equal priorities: the oldest slot timer goes first
    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, 200);
    ring_settle();
    for (int i = 0; i < RECORDS; i++) begin
      small_context(blk, key_of(600 + i), 0, 5, i % 4, 1024);
      wait_idle(120);
    end
    n = event_keys.size();
    small_context(blk, key_of(700), 0, 5, 0, 1024);
    wait_idle(100);
    if (event_keys.size() != n + 1) fail("timer eviction: expected one event");
    else if (event_keys[n] != key_of(600) && event_keys[n] != key_of(601))
      fail($sformatf("timer eviction: evicted %07h, not the oldest context", event_keys[n]));

    // The same with the oldest timer on a context bound late, so that it sits in the other half of the records
    // from the younger ones, whose timers stay below 32.
    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, 100);
    ring_settle();
    for (int i = 0; i < RECORDS; i++) begin
      small_context(blk, key_of(720 + i), 0, 5, i % 4, 1024);
      if (i % 8 == 7) wait_streams();
    end
    wait_idle(100);
    read_wait(key_of(750));
    wait_cycles(1000);
    for (int i = 0; i < RECORDS; i++)
      if (i != 30) transmit(blk, key_of(720 + i), 0, 1, 5, 0, 1024, i % 4, 256, 16, 1, 0);
    wait_idle(100);
    n = event_keys.size();
    small_context(blk, key_of(760), 0, 5, 0, 1024);
    wait_idle(100);
    if (event_keys.size() != n + 1) fail("timer eviction, late binding: expected one event");
    else if (event_keys[n] != key_of(750))
      fail($sformatf("timer eviction, late binding: evicted %07h, not the oldest context %07h", event_keys[n], key_of(750)));

    // expiry: an idle context is freed once its timer reaches expire_slots, within 64 cycles
    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, 100);
    ring_write(REG_EXPIRE, 3);
    ring_settle();
    n = event_keys.size();
    small_context(blk, key_of(800), 0, 5, 1, 1024);
    wait_idle(20);
    got = 0;
    while (cyc - blk.t_first < 3 * 100 + 64 + 40) begin
      @(negedge core_clk);
      if (event_keys.size() > n) got = 1;
    end
    if (!got) fail("expiry: no event within expire_slots slots and 64 cycles");
    else if (event_reasons[n] != EVT_EXPIRED || event_keys[n] != key_of(800)) fail("expiry: wrong event");
    else if (event_cycles[n] - blk.t_first < 2 * 100 - 4) fail("expiry: context freed too early");
    r = read_handle(key_of(800));
    wait_idle(8);
    if (!r.was_miss) fail("expiry: readout of an expired context did not miss");
    // every binding restarts the timer
    small_context(blk, key_of(801), 0, 5, 2, 1024);
    wait_idle(20);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(150);
      transmit(blk, key_of(801), 0, 1, 5, 0, 1024, i % 4, 256, 16, 1, 0);
      wait_idle(4);
    end
    r = read_handle(key_of(801));
    wait_idle(8);
    if (r.was_miss) fail("expiry: a context retransmitted every 1.5 slots expired");
    ring_write(REG_EXPIRE, 0);
    ring_write(REG_SLOT_LO, 0);
    ring_settle();

    evict_after_expiry();

    for (int slot = 1; slot <= 2; slot++) begin
      short_slot_expiry(slot);
      short_slot_eviction(slot);
    end

    expiry_behind_waiting_reads(0);
    expiry_behind_waiting_reads(1);
    expiry_beside_request_stream();
    expiry_threshold_raised();
  endtask

  // Eighteen contexts bound first expire, while fourteen bound later keep 110 pages. With the timers stopped the
  // later ones are bound again at priority 0, so that all are equal in priority and timer. A new transmission of 13
  // pages then waits in a long gap, and a second one must evict an idle context at once rather than wait for it.
  task automatic evict_after_expiry();
    hsb_block blk;
    hsb_block waiting;
    hsb_block late;
    hsb_block older[$];
    longint oldest;
    longint newest;
    int n;

    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, 1000);
    ring_write(REG_EXPIRE, 5);
    ring_settle();
    n = event_keys.size();
    for (int i = 0; i < 18; i++) begin
      small_context(blk, key_of(1500 + i), 0, 3, i % 4, 1024);
      older.push_back(blk);
      if (i % 8 == 7) wait_streams();
    end
    wait_idle(20);
    oldest = older[0].t_first;
    newest = 0;
    foreach (older[i]) begin
      if (older[i].t_first < oldest) oldest = older[i].t_first;
      if (older[i].t_first > newest) newest = older[i].t_first;
    end

    // the later contexts bind once the older ones are a slot and a half old, well before they can expire
    wait_until_cycle(newest + 1500);
    for (int i = 0; i < 14; i++) small_context(blk, key_of(1520 + i), 0, 0, i % 4, (i < 12) ? 16384 : 14336);
    wait_idle(20);
    if (cyc >= oldest + 4 * 1000 - 8 || event_keys.size() != n)
      fail("bench: the later contexts of the expiry layout did not bind before the first expiry");

    while (event_keys.size() < n + 18 && cyc < newest + 5 * 1000 + 200) @(negedge core_clk);
    if (event_keys.size() != n + 18) fail("evict after expiry: the eighteen older contexts did not all expire");
    ring_write(REG_EXPIRE, 0);
    ring_write(REG_SLOT_LO, 0);
    ring_settle();
    if (event_keys.size() != n + 18) fail("evict after expiry: a later context expired too");
    for (int i = 0; i < 14; i++) transmit(blk, key_of(1520 + i), 0, 1, 0, 0, 1024, i % 4, 256, 16, 1, 0);
    wait_idle(100);

    transmit(waiting, key_of(1540), 0, 0, 0, 0, NCB_MAX, 0, 9600, BIG_ZC, 0, 0);
    waiting.gap_at = 20;
    waiting.gap_len = 1500;
    wait_gap(0, waiting);
    transmit(late, key_of(1541), 0, 0, 0, 0, NCB_MAX, 1, 9600, BIG_ZC, 0, 0);
    wait_idle();
    $display("  evict after expiry: second block presented at %0d and bound at %0d, the first's last beat at %0d",
             late.t_present, late.t_first, waiting.t_last);
    if (late.t_first - late.t_present > 1000)
      fail($sformatf("evict after expiry: a new transmission waited %0d cycles while idle contexts could be evicted",
                     late.t_first - late.t_present));
    read(key_of(1540));
    read(key_of(1541));
    for (int i = 0; i < 14; i++) read(key_of(1520 + i));
    wait_idle();
  endtask

  // With a slot of one or two cycles the timer counts cycles or pairs of them, so an idle context expires about
  // 64 slots after its binding.
  task automatic short_slot_expiry(int slot);
    hsb_block blk;
    hsb_request r;
    int n;

    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, slot);
    ring_write(REG_EXPIRE, 64);
    ring_settle();
    n = event_keys.size();
    small_context(blk, key_of(1700 + slot), 0, 5, slot, 1024);
    wait_streams();
    while (event_keys.size() == n && cyc - blk.t_first < slot * 64 + 64 + 40) @(negedge core_clk);
    if (event_keys.size() == n) begin
      fail($sformatf("slot length %0d: no expiry within 64 slots and 64 cycles", slot));
    end else begin
      $display("  slot length %0d: first beat at %0d, expired at %0d", slot, blk.t_first, event_cycles[n]);
      if (event_reasons[n] != EVT_EXPIRED || event_keys[n] != key_of(1700 + slot))
        fail($sformatf("slot length %0d: wrong expiry event", slot));
    end
    r = read_handle(key_of(1700 + slot));
    wait_idle(8);
    if (!r.was_miss) fail($sformatf("slot length %0d: readout of an expired context did not miss", slot));
    ring_write(REG_EXPIRE, 0);
    ring_write(REG_SLOT_LO, 0);
    ring_settle();
  endtask

  // All records are bound under the short slot and left for 300 cycles. Of the two contexts at priority 6 the one in
  // the low record is then bound again, and the other, whose timer is now far the larger, must be the victim. Timers
  // that stood still would tie, and the tree would take the low record.
  task automatic short_slot_eviction(int slot);
    hsb_block blk;
    hsb_block again;
    int prio[$];
    int n;
    int base;

    base = 1710 + 40 * slot;
    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, slot);
    ring_settle();
    for (int i = 0; i < RECORDS; i++) prio.push_back((i == 2 || i == 29) ? 6 : 3);
    fill_records(base, prio);

    transmit(again, key_of(base + 2), 0, 1, 6, 0, 1024, 0, 256, 16, 1, 0);
    wait_idle(4);
    read_wait(key_of(base + 2));
    n = event_keys.size();
    small_context(blk, key_of(base + 32), 0, 0, 1, 1024);
    wait_idle(20);
    if (event_keys.size() != n + 1 || event_reasons[n] != EVT_EVICTED)
      fail($sformatf("slot length %0d, eviction: expected one eviction", slot));
    else if (event_keys[n] != key_of(base + 29))
      fail($sformatf("slot length %0d, eviction: evicted %07h, not %07h, whose timer is the larger", slot, event_keys[n],
                     key_of(base + 29)));
    else
      $display("  slot length %0d: retransmission's first beat at %0d, eviction at %0d", slot, again.t_first,
               event_cycles[n]);
    ring_write(REG_SLOT_LO, 0);
    ring_settle();
  endtask

  // ------------------------------------------------------------------
  // expiry and binding beside waiting readout requests

  // The interface gives no time for a binding that none of its conditions holds up. The bench allows this many
  // cycles from the first beat's offer to its acceptance.
  localparam int BIND_WAIT = 64;

  // the small context of these cases: BG2, Zc 20, F 0, QPSK, Ncb 300, E 64
  task automatic tiny_context(output hsb_block blk, input logic [27:0] key, input int stream);
    transmit(blk, key, 0, 0, 3, 0, 300, stream, 64, 20, 1, 0);
  endtask

  function automatic int event_of(logic [27:0] key, int from);
    for (int i = from; i < event_keys.size(); i++)
      if (event_keys[i] == key) return i;
    return -1;
  endfunction

  // The timer has surely reached the threshold one slot later than expire slots after the first beat, and the core
  // uses the threshold at most 32 cycles after the transfer. From the later of the two the idle context must be
  // freed within 64 cycles, and its event leaves three cycles after that.
  function automatic longint expiry_due(hsb_block blk, int slot, int expire, longint uses_from);
    longint due;
    due = blk.t_first + longint'(expire + 1) * slot;
    if (uses_from > due) due = uses_from;
    return due + 64 + 3;
  endfunction

  task automatic check_expired(string where, logic [27:0] key, int from, longint due);
    int i;
    i = event_of(key, from);
    if (i < 0)
      fail($sformatf("%s: idle key %07h not freed by cycle %0d", where, key, due));
    else if (event_reasons[i] != EVT_EXPIRED)
      fail($sformatf("%s: key %07h freed with reason %0d, not expired", where, key, event_reasons[i]));
    else if (event_cycles[i] > due)
      fail($sformatf("%s: idle key %07h expired at cycle %0d, due by %0d", where, key, event_cycles[i], due));
    else
      $display("  %s: key %07h expired at %0d, due by %0d", where, key, event_cycles[i], due);
  endtask

  task automatic check_bound(string where, hsb_block blk);
    if (blk.t_first < 0 || blk.t_first - blk.t_present > BIND_WAIT)
      fail($sformatf("%s: first beat of key %07h offered at %0d, %s", where, blk.desc.key, blk.t_present,
                     blk.t_first < 0 ? "not yet taken" : $sformatf("taken at %0d", blk.t_first)));
    else
      $display("  %s: first beat of key %07h offered at %0d, taken at %0d", where, blk.desc.key, blk.t_present,
               blk.t_first);
  endtask

  // wait until the block's first beat is taken, or the cycle limit
  task automatic wait_bound(hsb_block blk, longint limit);
    while (blk.t_first < 0 && cyc < limit) @(negedge core_clk);
  endtask

  // Three requests wait to start: one for A, whose block stops after 20 beats, and two behind it for D and E,
  // with or without contexts. An idle context C must still expire once expire_slots is written, and a new key F
  // must still bind.
  task automatic expiry_behind_waiting_reads(bit live_behind);
    string where;
    hsb_block c_blk;
    hsb_block a_blk;
    hsb_block f_blk;
    hsb_block blk;
    hsb_request reads[$];
    logic [27:0] keys[5];
    longint uses_from;
    longint due;
    int n;

    where = live_behind ? "expiry behind waiting requests, D and E live" : "expiry behind waiting requests";
    foreach (keys[i]) keys[i] = key_of(1900 + 10 * live_behind + i);
    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, 32);
    ring_settle();

    // C, and D and E when live, idle with their coverage shown by a readout
    tiny_context(c_blk, keys[0], 1);
    if (live_behind) begin
      tiny_context(blk, keys[2], 2);
      tiny_context(blk, keys[3], 3);
    end
    wait_idle(8);
    read(keys[0]);
    if (live_behind) begin
      read(keys[2]);
      read(keys[3]);
    end
    wait_idle(8);

    // A on stream 0 stops after 20 beats, and the three requests queue
    transmit(a_blk, keys[1], 0, 0, 3, 0, NCB_MAX, 0, 8000, BIG_ZC, 0, 0);
    a_blk.gap_at = 20;
    a_blk.gap_len = 3000;
    wait_gap(0, a_blk);
    reads.push_back(read_handle(keys[1]));
    reads.push_back(read_handle(keys[2]));
    reads.push_back(read_handle(keys[3]));
    while (reads[2].t_accept < 0) @(negedge core_clk);

    n = event_keys.size();
    ring_write(REG_EXPIRE, 2);
    uses_from = ring_xfer_done_cyc + 32;
    due = expiry_due(c_blk, 32, 2, uses_from);
    wait_cycles(100);
    tiny_context(f_blk, keys[4], 1);
    wait_bound(f_blk, cyc + 200);
    wait_until_cycle(due + 1);
    check_expired(where, keys[0], n, due);
    check_bound(where, f_blk);

    wait_idle();
    if (reads[1].was_miss == live_behind || reads[2].was_miss == live_behind)
      fail($sformatf("%s: the readouts of D and E gave miss %b and %b", where, reads[1].was_miss, reads[2].was_miss));
    read_wait(keys[0]);
    if (!last_finished().was_miss) fail($sformatf("%s: readout of the expired key %07h did not miss", where, keys[0]));
    ring_write(REG_EXPIRE, 0);
    ring_settle();
  endtask

  // A request for a key with no context is accepted in every cycle for 3,000 cycles, each a miss right behind the
  // one before. C must still expire and F must still bind in that time.
  task automatic expiry_beside_request_stream();
    string where;
    hsb_block c_blk;
    hsb_block f_blk;
    hsb_request reads[$];
    longint uses_from;
    longint due;
    int n;

    where = "expiry beside back-to-back requests";
    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, 32);
    ring_settle();
    tiny_context(c_blk, key_of(1930), 1);
    wait_idle(8);
    read_wait(key_of(1930));

    check_pipeline = 1;
    for (int i = 0; i < 3000; i++) reads.push_back(read_handle(key_of(20000 + i)));
    while (reads[100].t_accept < 0) @(negedge core_clk);
    n = event_keys.size();
    ring_write(REG_EXPIRE, 2);
    uses_from = ring_xfer_done_cyc + 32;
    due = expiry_due(c_blk, 32, 2, uses_from);
    wait_cycles(100);
    tiny_context(f_blk, key_of(1931), 1);
    wait_bound(f_blk, cyc + 200);
    wait_until_cycle(due + 1);
    if (reads[reads.size() - 1].t_accept >= 0) fail($sformatf("bench: %s: the requests ended before the checks", where));
    check_expired(where, key_of(1930), n, due);
    check_bound(where, f_blk);
    wait_idle();
    check_pipeline = 0;
    $display("  %s: requests accepted from %0d to %0d", where, reads[0].t_accept, reads[reads.size() - 1].t_accept);
    read_wait(key_of(1930));
    if (!last_finished().was_miss) fail($sformatf("%s: readout of the expired key %07h did not miss", where, key_of(1930)));
    ring_write(REG_EXPIRE, 0);
    ring_settle();
  endtask

  // The threshold drops to 3 and at once rises to 255 while three requests wait: A's, one for a key with no context
  // and one for H. The idle context G has passed 3, so it may leave while the core can still use that threshold,
  // and never later, since no timer comes near 255. H is held by its request and may not leave at all.
  task automatic expiry_threshold_raised();
    string where;
    hsb_block a_blk;
    hsb_block g_blk;
    hsb_block h_blk;
    hsb_request reads[$];
    logic [27:0] keys[4];
    longint latest;
    int n;
    int i;

    where = "threshold raised behind waiting requests";
    foreach (keys[k]) keys[k] = key_of(1940 + k);
    core_reset(8);
    wait_core_ready();
    ring_write(REG_SLOT_LO, 32);
    ring_settle();
    tiny_context(g_blk, keys[1], 2);
    tiny_context(h_blk, keys[3], 3);
    wait_idle(8);
    read(keys[1]);
    read(keys[3]);
    wait_idle(8);
    wait_cycles(300);

    transmit(a_blk, keys[0], 0, 0, 3, 0, NCB_MAX, 0, 8000, BIG_ZC, 0, 0);
    a_blk.gap_at = 20;
    a_blk.gap_len = 1500;
    wait_gap(0, a_blk);
    reads.push_back(read_handle(keys[0]));
    reads.push_back(read_handle(keys[2]));
    reads.push_back(read_handle(keys[3]));
    while (reads[2].t_accept < 0) @(negedge core_clk);

    n = event_keys.size();
    ring_write(REG_EXPIRE, 3);
    ring_write(REG_EXPIRE, 255);
    latest = ring_xfer_done_cyc + 32 + 3 + RACE;
    wait_idle();
    wait_cycles(500);

    i = event_of(keys[1], n);
    if (i >= 0 && (event_reasons[i] != EVT_EXPIRED || event_cycles[i] > latest))
      fail($sformatf("%s: idle key %07h freed with reason %0d at cycle %0d, after expire_slots 255 was in use (%0d)",
                     where, keys[1], event_reasons[i], event_cycles[i], latest));
    else if (i >= 0)
      $display("  %s: idle key %07h expired at %0d, while the threshold of 3 could be in use", where, keys[1],
               event_cycles[i]);
    i = event_of(keys[3], n);
    if (i >= 0)
      fail($sformatf("%s: key %07h, held by its request until %0d, freed with reason %0d at cycle %0d", where, keys[3],
                     reads[2].t_last, event_reasons[i], event_cycles[i]));
    if (reads[2].was_miss) fail($sformatf("%s: readout of key %07h missed", where, keys[3]));

    read(keys[1]);
    read(keys[3]);
    wait_idle(8);
    ring_write(REG_EXPIRE, 0);
    ring_settle();
  endtask

  // ------------------------------------------------------------------
  // register ring

  task automatic run_ring();
    hsb_block blk;
    hsb_block long_block;
    hsb_request r;
    logic [15:0] value;
    int n;
    int command;
    int node;
    int mag[8];
    int thr[8];

    // reset values, masks and pass-through under backpressure
    ring_out_stall_pct = 30;
    for (int a = 0; a < 32; a++) ring_read(a, value);
    ring_write(REG_IDENTITY, 16'hffff);
    ring_write(REG_SLOT_HI, 16'hff05);
    ring_write(REG_EXPIRE, 16'h1200);
    ring_write('h05, 16'hbeef);
    ring_write('h10, 16'h1234);
    ring_write(REG_STATUS, 16'hffff);
    for (int a = 0; a < 32; a++) ring_read(a, value);
    for (int i = 0; i < 24; i++) begin
      node = (i % 3 == 0) ? NODE_ID : rnd(0, 255);
      command = rnd(0, 15);
      if (node == NODE_ID && command == CMD_WRITE) command = 0;
      ring_send_queue.push_back(ring_packet(command, node, rnd(0, 31), $urandom));
    end
    ring_idle();
    ring_out_stall_pct = 0;
    ring_write(REG_SLOT_HI, 0);
    ring_write(REG_EXPIRE, 0);
    ring_settle();

    // review finding S2: an exponent write during traffic applies to the next new transmission
    for (int s = 0; s < 4; s++) transmit(blk, key_of(40 + s), 0, 0, 2, s, 4096, s, e_of(s, 4096), BIG_ZC / 4, 0, 0);
    wait_idle();
    for (int s = 0; s < 4; s++) transmit(blk, key_of(40 + s), 0, 1, 2, s, 4096, s, e_of(s, 4096), BIG_ZC / 4, 0, 0);
    ring_write(REG_EXPONENT, 16'h00e4);
    ring_settle();
    wait_idle();
    for (int s = 0; s < 4; s++) transmit(blk, key_of(40 + s), 0, 2, 2, s, 4096, s, e_of(s, 4096), BIG_ZC / 4, 0, 0);
    for (int s = 0; s < 4; s++) transmit(blk, key_of(44 + s), 0, 0, 2, s, 4096, s, e_of(s, 4096), BIG_ZC / 4, 0, 0);
    wait_idle();
    for (int i = 0; i < 8; i++) read(key_of(40 + i));
    wait_idle();

    // review finding S5: a table write waits for bound blocks, flushes every context with reason 2, then applies
    transmit(long_block, key_of(48), 0, 0, 2, 0, 16384, 0, 16384, BIG_ZC, 0, 0);
    while (long_block.t_first < 0) @(negedge core_clk);
    n = events_seen[EVT_FLUSHED];
    ring_write(REG_MAG0 + 7, 100);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail("review finding S5: status shows no pending table update while a block is bound");
    if (desc_ready !== 1'b0 || rd_req_ready !== 1'b0)
      fail("review finding S5: desc_ready or rd_req_ready high during a pending table update");
    transmit(blk, key_of(49), 0, 0, 2, 0, 4096, 1, 4096, BIG_ZC / 4, 0, 0);
    r = read_handle(key_of(40));
    wait_idle();
    if (events_seen[EVT_FLUSHED] - n != 9)
      fail($sformatf("review finding S5: the table write flushed %0d contexts, expected 9", events_seen[EVT_FLUSHED] - n));
    if (blk.t_first <= long_block.t_last) fail("review finding S5: a block bound while the table update was pending");
    if (!r.was_miss) fail("review finding S5: readout after the flush did not miss");
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail("review finding S5: status still pending after the flush");
    read_wait(key_of(49));

    // whole tables, then back to the reset tables
    program_other_tables();
    for (int s = 0; s < 4; s++) transmit(blk, key_of(50 + s), 0, 0, 2, s, 2048, s, e_of(s, 2048), fit_zc(2048), 1, 0);
    wait_idle();
    for (int s = 0; s < 4; s++) transmit(blk, key_of(50 + s), 0, 1, 2, s, 2048, (s + 1) % 4, e_of(s, 2048), fit_zc(2048), 1, 0);
    wait_idle();
    for (int s = 0; s < 4; s++) read(key_of(50 + s));
    wait_idle();

    // a zero magnitude above index 0: a negative code of that index expands to 0, in a readout and in a combine
    mag = '{0, 0, 8, 14, 22, 34, 54, 90};
    thr = '{0, 2, 6, 11, 18, 28, 44, 72};
    program_tables(mag, thr);
    for (int s = 0; s < 4; s++) transmit(blk, key_of(190 + s), 0, 0, 2, 0, 2048, s, 2048, fit_zc(2048), 1, 0, 2, -4);
    wait_idle();
    for (int s = 0; s < 4; s++) read(key_of(190 + s));
    wait_idle();
    for (int s = 0; s < 4; s++) transmit(blk, key_of(190 + s), 0, 1, 2, 0, 2048, (s + 1) % 4, 2048, fit_zc(2048), 1, 0, 2, -3);
    wait_idle();
    for (int s = 0; s < 4; s++) read(key_of(190 + s));
    wait_idle();

    mag = '{0, 4, 8, 14, 22, 34, 54, 90};
    thr = '{0, 2, 6, 11, 18, 28, 44, 72};
    program_tables(mag, thr);
    ring_write(REG_EXPONENT, 16'h0050);
    ring_settle();
    for (int s = 0; s < 4; s++) transmit(blk, key_of(54 + s), 0, 0, 2, s, 2048, s, e_of(s, 2048), fit_zc(2048), 1, 0);
    wait_idle();
    for (int s = 0; s < 4; s++) read(key_of(54 + s));
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // R8: row starts at every phase modulo 128, four streams in step

  task automatic run_banks();
    hsb_block blocks[4];
    int residues[$];
    int rows;
    int qm_code;
    int e_len;
    longint start;
    longint stop;
    run_combine_rates();
    residues = '{0, 16, 32, 48, 64, 80, 96, 112, 8, 1, 63, 127, 0, 64};
    foreach (residues[i]) begin
      qm_code = (i < 8) ? 3 : i % 4;
      rows = 768 + residues[i];
      e_len = qm_of(qm_code) * rows;
      for (int s = 0; s < 4; s++)
        transmit(blocks[s], key_of(60 + s), i % 2, 0, 2, qm_code, e_len, s, e_len, fit_zc(e_len), 1, 0);
      wait_idle(40);
      start = blocks[0].t_first;
      stop = 0;
      for (int s = 0; s < 4; s++)
        if (blocks[s].t_last > stop) stop = blocks[s].t_last;
      $display("  R8: E/Qm mod 128 = %0d, Qm %0d, %0.1f LLRs per cycle", rows % 128, qm_of(qm_code),
               real'(4 * e_len) / real'(stop - start + 1));
      for (int s = 0; s < 4; s++) read(key_of(60 + s));
      wait_idle(8);
    end
  endtask

  // R8 at each Qm: new transmissions of BG1, Zc 384, F 0, RV 0 and Ncb 25,344 on all four streams. The descriptors
  // are accepted first, then the four blocks start together with valid held high. The rate is the best window of at
  // least 1,000 cycles while every stream is inside its block.
  localparam int RATE_WINDOW = 1000;
  // At 8 lanes the rate must reach half the 16-lane bound, at every Qm as at 16 lanes.
  localparam real RATE_MIN = (LANES == 16) ? 63.5 : 31.75;
  // A stream takes LANES LLRs a cycle at most, so a block of this E lasts at least 1,100 cycles, and the four
  // blocks, which start up to 60 cycles apart, still overlap for more than 1,000.
  localparam int RATE_E_MIN = 1100 * LANES;
  localparam int RATE_MIXES = 32;

  // Every point is a new transmission to keys 70 to 73 with the NDI flipped, so the four contexts are cleared in
  // place and no point waits for an eviction. Each point is read back, which checks its data and has its coverage
  // recorded before the next point binds.
  bit rate_ndi = 1;

  function automatic string rate_point_name(int qm_code[4], int e_len[4]);
    bit alike;
    alike = 1;
    for (int s = 1; s < 4; s++)
      if (qm_code[s] != qm_code[0] || e_len[s] != e_len[0]) alike = 0;
    if (alike) return $sformatf("Qm %0d, E %0d", qm_of(qm_code[0]), e_len[0]);
    return $sformatf("Qm %0d/%0d/%0d/%0d, E %0d/%0d/%0d/%0d", qm_of(qm_code[0]), qm_of(qm_code[1]),
                     qm_of(qm_code[2]), qm_of(qm_code[3]), e_len[0], e_len[1], e_len[2], e_len[3]);
  endfunction

  task automatic combine_point(input int qm_code[4], input int e_len[4], output real best);
    hsb_block blocks[4];
    longint lo;
    longint hi;
    int span;
    int per_cycle[];
    longint sum[];
    real rate;
    string name;

    name = rate_point_name(qm_code, e_len);
    for (int s = 0; s < 4; s++) begin
      transmit(blocks[s], key_of(70 + s), rate_ndi, 0, 2, qm_code[s], NCB_MAX, s, e_len[s], BIG_ZC, 0, 0);
      blocks[s].hold = 1;
    end
    rate_ndi = !rate_ndi;
    while (desc_queue.size() != 0 || desc_current != null) @(negedge core_clk);
    wait_cycles(4);
    beat_log.delete();
    log_beats = 1;
    for (int s = 0; s < 4; s++) blocks[s].hold = 0;
    wait_streams();
    log_beats = 0;

    // per-cycle LLRs and their running sums over the span where all four blocks are in progress
    lo = 0;
    hi = 64'h7fffffffffffffff;
    for (int s = 0; s < 4; s++) begin
      if (blocks[s].t_first > lo) lo = blocks[s].t_first;
      if (blocks[s].t_last < hi) hi = blocks[s].t_last;
    end
    span = int'(hi - lo + 1);
    if (span < RATE_WINDOW) begin
      fail($sformatf("combine at %s: the four blocks overlap for only %0d cycles", name, span));
      span = RATE_WINDOW;
    end
    per_cycle = new[span];
    sum = new[span + 1];
    foreach (per_cycle[i]) per_cycle[i] = 0;
    foreach (beat_log[i])
      if (beat_log[i] >= lo && beat_log[i] <= hi) per_cycle[beat_log[i] - lo] += STREAM_LANES;
    sum[0] = 0;
    foreach (per_cycle[i]) sum[i + 1] = sum[i] + per_cycle[i];

    // best window of at least RATE_WINDOW cycles
    best = 0.0;
    for (int a = 0; a + RATE_WINDOW <= span; a++)
      for (int b = a + RATE_WINDOW; b <= span; b++) begin
        rate = real'(sum[b] - sum[a]) / real'(b - a);
        if (rate > best) best = rate;
      end
    $display("  combine %s: %0.2f LLRs per cycle, best window of %0d cycles or more in %0d..%0d", name, best,
             RATE_WINDOW, lo, hi);
    if (best < RATE_MIN) begin
      rate_misses++;
      fail($sformatf("combine rate at %s is %0.2f LLRs per cycle, below %0.2f at %0d lanes", name, best, RATE_MIN,
                     LANES));
    end

    for (int s = 0; s < 4; s++) read(key_of(70 + s));
    wait_idle(8);
  endtask

  // Ncb = E at each Qm, then the blocks at Qm 6 and 8 that the rates run finds short of the rate at 16 lanes
  task automatic run_combine_rates();
    int qm_list[$];
    int e_list[$];
    int qm_code[4];
    int e_len[4];
    real best;
    real worst;
    string worst_point;
    qm_list = '{3, 2, 1, 0, 2, 2, 2, 2, 2, 3};
    e_list = '{25344, 25344, 25344, 25344, 24768, 24384, 23040, 21696, 21312, 22016};
    worst = 1.0e9;
    foreach (qm_list[i]) begin
      for (int s = 0; s < 4; s++) begin
        qm_code[s] = qm_list[i];
        e_len[s] = e_list[i];
      end
      combine_point(qm_code, e_len, best);
      if (best < worst) begin
        worst = best;
        worst_point = rate_point_name(qm_code, e_len);
      end
    end
    // The limits read the workload's figure, so this worst over the points shows as the least over the runs
    $display("FIGURE combine_llrs_per_cycle %0.2f", worst);
    $display("  combine rate over %0d points: worst %0.2f LLRs per cycle at %s", qm_list.size(), worst, worst_point);
  endtask

  // Every E from RATE_E_MIN to Ncb that starts each row on a whole word, at Qm 8, 6, 4 and 2 with all four streams
  // alike, then seeded mixes with at least two Qm among the streams
  task automatic run_rates();
    int qm_code[4];
    int e_len[4];
    int unit;
    int points[4];
    real qm_worst[4];
    int qm_worst_e[4];
    real mix_worst;
    string mix_worst_point;
    real best;
    real worst;
    string worst_point;
    bit alike;
    worst = 1.0e9;

    // sweep of E
    for (int q = 3; q >= 0; q--) begin
      unit = 16 * qm_of(q);
      points[q] = 0;
      qm_worst[q] = 1.0e9;
      for (int e = (RATE_E_MIN + unit - 1) / unit * unit; e <= NCB_MAX; e += unit) begin
        for (int s = 0; s < 4; s++) begin
          qm_code[s] = q;
          e_len[s] = e;
        end
        combine_point(qm_code, e_len, best);
        points[q]++;
        if (best < qm_worst[q]) begin
          qm_worst[q] = best;
          qm_worst_e[q] = e;
        end
        if (best < worst) begin
          worst = best;
          worst_point = rate_point_name(qm_code, e_len);
        end
      end
    end

    // mixes
    mix_worst = 1.0e9;
    for (int i = 0; i < RATE_MIXES; i++) begin
      do begin
        alike = 1;
        for (int s = 0; s < 4; s++) begin
          qm_code[s] = rnd(0, 3);
          unit = 16 * qm_of(qm_code[s]);
          e_len[s] = unit * rnd((RATE_E_MIN + unit - 1) / unit, NCB_MAX / unit);
          if (qm_code[s] != qm_code[0]) alike = 0;
        end
      end while (alike);
      combine_point(qm_code, e_len, best);
      if (best < mix_worst) begin
        mix_worst = best;
        mix_worst_point = rate_point_name(qm_code, e_len);
      end
      if (best < worst) begin
        worst = best;
        worst_point = rate_point_name(qm_code, e_len);
      end
    end

    // summary
    $display("  rates at %0d lanes, E from %0d, limit %0.2f LLRs per cycle:", LANES, RATE_E_MIN, RATE_MIN);
    for (int q = 3; q >= 0; q--)
      $display("    Qm %0d: %0d points, worst %0.2f at E %0d", qm_of(q), points[q], qm_worst[q], qm_worst_e[q]);
    $display("    mixes: %0d points, worst %0.2f at %s", RATE_MIXES, mix_worst, mix_worst_point);
    $display("  %0d points below %0.2f", rate_misses, RATE_MIN);
    $display("FIGURE combine_llrs_per_cycle %0.2f", worst);
    $display("  combine rate over %0d points: worst %0.2f LLRs per cycle at %s",
             points[0] + points[1] + points[2] + points[3] + RATE_MIXES, worst, worst_point);
  endtask

  // ------------------------------------------------------------------
  // random mixes

  typedef struct {
    int ndi;
    int qm_code;
    int ncb;
    int zc;
    int bg;
    int f;
    int e_len;
    bit used;
  } shape_t;

  task automatic random_shape(inout shape_t shape, input bit big);
    int k_len;
    int n_max;
    int fe;
    int l_len;
    int qm;
    shape.bg = rnd(0, 1);
    shape.qm_code = rnd(0, 3);
    do begin
      shape.zc = (big || rnd(0, 3) == 0) ? BIG_ZC : rnd(2, 256);
      k_len = (shape.bg ? 10 : 22) * shape.zc;
      fe = k_len - 2 * shape.zc;
      n_max = (shape.bg ? 50 : 66) * shape.zc;
      if (n_max > NCB_MAX) n_max = NCB_MAX;
    end while (fe > n_max || n_max < 64);
    shape.f = (rnd(0, 2) == 0) ? 0 : rnd(0, (fe < 900) ? fe : 900);
    shape.ncb = rnd((fe > shape.f + 16) ? fe : shape.f + 16, n_max);
    if (big && shape.ncb < 16000) shape.ncb = rnd(16000, n_max);
    l_len = shape.ncb - shape.f;
    qm = qm_of(shape.qm_code);
    if (rnd(0, 2) == 0) shape.e_len = qm * rnd(16, (3 * l_len / qm < 4000) ? ((3 * l_len / qm > 16) ? 3 * l_len / qm : 16) : 4000);
    else shape.e_len = qm * rnd(16, (l_len / qm < 3000) ? ((l_len / qm > 16) ? l_len / qm : 16) : 3000);
  endtask

  task automatic run_random(int blocks_total, int read_pct, int keys, bit big = 0);
    shape_t shapes[32];
    hsb_block blk;
    logic [27:0] key;
    int k;
    int rv;
    for (int i = 0; i < 32; i++) shapes[i].used = 0;
    for (int s = 0; s < 4; s++) stall_pct[s] = rnd(0, 30);
    desc_stall_pct = rnd(0, 20);
    req_stall_pct = rnd(0, 20);
    for (int n = 0; n < blocks_total; n++) begin
      k = rnd(0, keys - 1);
      key = key_of(900 + k);
      if (!shapes[k].used || rnd(0, 5) == 0) begin
        random_shape(shapes[k], big);
        shapes[k].ndi = shapes[k].used ? 1 - shapes[k].ndi : rnd(0, 1);
        shapes[k].used = 1;
        rv = (rnd(0, 3) == 0) ? rnd(1, 3) : 0;
      end else begin
        rv = rnd(0, 3);
      end
      transmit(blk, key, shapes[k].ndi, rv, rnd(0, 7), shapes[k].qm_code, shapes[k].ncb, rnd(0, 3), shapes[k].e_len,
               shapes[k].zc, shapes[k].bg, shapes[k].f, 0);
      if (rnd(0, 99) < read_pct) read(key_of(900 + rnd(0, keys)), cyc + rnd(0, 200));
      if (rnd(0, 9) == 0) read(key, 0, blk);
      if (n % 8 == 7) wait_streams();
      if (n % 32 == 31) wait_idle(rnd(0, 300));
    end
    wait_idle();
    for (int k2 = 0; k2 <= keys; k2++) read(key_of(900 + k2));
    wait_idle();
    for (int s = 0; s < 4; s++) stall_pct[s] = 0;
    desc_stall_pct = 0;
    req_stall_pct = 0;
  endtask

  // A mix with expiry on. The threshold swaps between 2 to 6 and 255 every 30 to 300 cycles, so that it often
  // rises while requests wait and contexts that were due are due no longer.
  task automatic run_random_expiry(int blocks_total, int read_pct, int keys);
    bit done;
    bit high;
    done = 0;
    high = 0;
    ring_write(REG_SLOT_LO, rnd(8, 32));
    ring_settle();
    fork
      begin
        run_random(blocks_total, read_pct, keys);
        done = 1;
      end
      while (!done) begin
        ring_write(REG_EXPIRE, high ? 255 : rnd(2, 6));
        high = !high;
        for (int i = rnd(30, 300); i > 0 && !done; i--) @(negedge core_clk);
      end
    join
    ring_write(REG_EXPIRE, 0);
    ring_write(REG_SLOT_LO, 0);
    ring_settle();
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic traffic_burst(int base, int ncb = 4096);
    hsb_block blk;
    for (int s = 0; s < 4; s++) begin
      transmit(blk, key_of(base + s), 0, 0, rnd(0, 7), s, ncb, s, e_of(s, ncb), fit_zc(ncb), 1, 0);
      transmit(blk, key_of(base + s), 0, 2, rnd(0, 7), s, ncb, (s + 1) % 4, e_of(s, ncb), fit_zc(ncb), 1, 0);
      read(key_of(base + s), cyc + rnd(100, 400));
    end
  endtask

  // an access in the first cycle after a reset: a new transmission and readouts wait at the ports
  task automatic first_cycle_access(int base, int qm_code, int ncb = 2048);
    hsb_block blk;
    transmit(blk, key_of(base), 0, 0, 1, qm_code, ncb, 0, e_of(qm_code, ncb), fit_zc(ncb), 1, 0);
    read(key_of(base + 1));
    read(key_of(base), 0, blk);
  endtask

  task automatic check_ring_values();
    logic [15:0] value;
    for (int a = 0; a < 25; a++) ring_read(a, value);
  endtask

  task automatic run_reset();
    hsb_block blk;
    hsb_request r;
    logic [15:0] value;

    // filler region from the start state
    // The first blocks of every stream have the largest filler end (BG1 Zc 384, F 16, fe 7,680), and their
    // retransmissions combine over all of positions 0 to fs, so that a filler bound kept from the start state shows.
    for (int s = 0; s < 4; s++)
      transmit(blk, key_of(180 + s), 0, 0, 2, s, NCB_MAX, s, e_of(s, 8064), BIG_ZC, 0, 16);
    wait_idle();
    for (int s = 0; s < 4; s++)
      transmit(blk, key_of(180 + s), 0, 0, 2, s, NCB_MAX, s, e_of(s, 8064), BIG_ZC, 0, 16);
    wait_idle();
    for (int s = 0; s < 4; s++) read(key_of(180 + s));
    wait_idle();

    // programmed tables and exponents, so that a reload of reset values would show
    program_other_tables();
    ring_write(REG_EXPONENT, 16'h001b);
    ring_settle();

    // core reset alone in mid-traffic
    for (int i = 0; i < 3; i++) begin
      traffic_burst(70 + 10 * i);
      wait_cycles(rnd(200, 2500));
      fork
        core_reset(8);
        begin
          wait (core_held);
          @(negedge core_clk);
          first_cycle_access(68 + 10 * i, i);
        end
      join
      wait_idle();
      r = read_handle(key_of(70 + 10 * i));
      wait_idle(8);
      if (!r.was_miss) fail("a context survived a core reset");
    end

    // ring reset alone in mid-traffic: ring registers reset, the core keeps its values
    traffic_burst(110);
    wait_cycles(rnd(200, 800));
    fork
      ring_reset(8);
      begin
        wait (ring_held);
        @(negedge ring_clk);
        ring_send_queue.push_back(ring_packet(CMD_READ, NODE_ID, REG_MAG0 + 1, 0));
        ring_send_queue.push_back(ring_packet(CMD_WRITE, 8'h11, 3, 16'h5555));
      end
    join
    wait_idle();
    ring_idle();
    check_ring_values();
    for (int s = 0; s < 4; s++) transmit(blk, key_of(120 + s), 0, 0, 2, s, 2048, s, e_of(s, 2048), fit_zc(2048), 1, 0);
    wait_idle();
    for (int s = 0; s < 4; s++) read(key_of(110 + s));
    for (int s = 0; s < 4; s++) read(key_of(120 + s));
    wait_idle();
    // software rewrites what it had changed; the first table write flushes the buffer
    program_other_tables();
    ring_write(REG_EXPONENT, 16'h001b);
    ring_settle();

    // both resets together at the minimum length, in mid-traffic
    traffic_burst(130);
    wait_cycles(rnd(200, 1500));
    fork
      both_reset(8);
      begin
        wait (core_held);
        @(negedge core_clk);
        first_cycle_access(140, 3);
      end
    join
    wait_idle();
    check_ring_values();

    // a core reset released while the ring domain is still in reset waits for it
    program_other_tables();
    fork
      begin
        @(posedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        core_reset(8);
        repeat (40) @(posedge core_clk);
        ring_rst_n = 1'b1;
      end
      begin
        wait (core_held);
        @(negedge core_clk);
        first_cycle_access(150, 2);
      end
    join
    wait_idle();
    check_ring_values();

    // each reset alone at its minimum length with no traffic, then a longer one
    core_reset(8);
    first_cycle_access(160, 1);
    wait_idle();
    ring_reset(8);
    ring_read(REG_IDENTITY, value);
    if (value !== 16'h4853) fail("identity register after a ring reset");
    core_reset(20);
    first_cycle_access(170, 0);
    wait_idle();
  endtask

  // a reset in each cycle of a ring-to-core transfer
  task automatic run_reset_sweep();
    int transfer_edges;
    int value;
    int base;

    ring_write(REG_EXPONENT, 16'h0000);
    ring_settle();
    transfer_edges = int'(ring_xfer_edges);
    $display("  a write transfer holds ring_in_ready low for %0d ring cycles", transfer_edges);
    base = 1000;

    // core reset: the core reloads the new value from the ring
    for (int offset = 0; offset <= (transfer_edges + 2) * 6; offset++) begin
      value = (offset % 2) ? 16'h00ff : 16'h0000;
      ring_write(REG_EXPONENT, value, 0);
      while (!ring_xfer_pending) @(negedge core_clk);
      repeat (offset) @(negedge core_clk);
      core_reset(8);
      first_cycle_access(base, 3, 512);
      wait_idle(8);
      ring_idle();
      base += 2;
    end

    // ring reset: the ring returns to reset values, the core may or may not have the write
    for (int offset = 0; offset <= transfer_edges + 2; offset++) begin
      ring_write(REG_EXPONENT, 16'h00ff, 0);
      while (!ring_xfer_pending) @(negedge ring_clk);
      repeat (offset) @(negedge ring_clk);
      fork
        ring_reset(8);
        traffic_burst(base, 1024);
      join
      wait_idle(8);
      ring_write(REG_EXPONENT, 16'h0050);
      ring_settle();
      first_cycle_access(base + 4, 3, 512);
      wait_idle(8);
      base += 6;
    end

    // both resets together
    for (int offset = 0; offset <= transfer_edges + 2; offset++) begin
      ring_write(REG_EXPONENT, 16'h00aa, 0);
      while (!ring_xfer_pending) @(negedge ring_clk);
      repeat (offset) @(negedge ring_clk);
      both_reset(8);
      first_cycle_access(base, 3, 512);
      wait_idle(8);
      base += 2;
    end
    check_ring_values();
  endtask

  // the ring during a held core reset: every packet passes and writes reach the core at its release
  task automatic run_ring_core_reset();
    hsb_block blk;
    hsb_block sent[$];
    logic [15:0] value;
    longint newest;
    int left;
    int n;

    // a slot of 500 cycles, so that the expiry written during the reset shows
    ring_out_stall_pct = 0;
    ring_write(REG_SLOT_LO, 500);
    ring_settle();
    @(posedge core_clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    core_rst_n = 1'b0;
    wait (core_held);
    @(negedge ring_clk);
    ring_send_queue.push_back(ring_packet(CMD_WRITE, 8'h11, REG_EXPIRE, 16'h1234));
    for (int i = 1; i <= 4; i++) begin
      ring_send_queue.push_back(ring_packet(CMD_WRITE, NODE_ID, REG_EXPIRE, i));
      ring_send_queue.push_back(ring_packet(CMD_READ, 8'h11, REG_EXPIRE, 0));
    end
    ring_send_queue.push_back(ring_packet(CMD_WRITE, NODE_ID, REG_EXPONENT, 16'h00e4));
    ring_send_queue.push_back(ring_packet(CMD_READ, NODE_ID, REG_EXPIRE, 0));
    ring_send_queue.push_back(ring_packet(CMD_READ, NODE_ID, REG_EXPIRE, 0));
    wait_cycles(3000);
    left = 12 - ring_send_queue.size() - ring_busy - ring_expect.size();
    if (left != 12) fail($sformatf("%0d of 12 ring packets left the node during a core reset", left));

    // release: the core reloads expire_slots 4 and exponent table 0xe4 before its readys rise
    @(posedge core_clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    core_rst_n = 1'b1;
    wait_core_ready();
    ring_idle();
    ring_read(REG_EXPIRE, value);
    if (value !== 16'h0004) fail($sformatf("expire_slots reads %04h after the core reset", value));
    n = event_keys.size();
    for (int s = 0; s < 4; s++) begin
      transmit(blk, key_of(200 + s), 0, 0, 2, s, 2048, s, e_of(s, 2048), fit_zc(2048), 1, 0);
      sent.push_back(blk);
    end
    wait_idle();
    for (int s = 0; s < 4; s++) read(key_of(200 + s));
    wait_idle();

    // every context expires within four slots and 64 cycles of its binding
    newest = 0;
    foreach (sent[i]) if (sent[i].t_first > newest) newest = sent[i].t_first;
    while (event_keys.size() < n + 4 && cyc < newest + 4 * 500 + 64) @(negedge core_clk);
    if (event_keys.size() != n + 4) fail($sformatf("%0d of 4 contexts expired after the core reset", event_keys.size() - n));
    for (int i = n; i < event_keys.size(); i++)
      if (event_reasons[i] != EVT_EXPIRED) fail($sformatf("event of reason %0d after the core reset", event_reasons[i]));
    ring_write(REG_SLOT_LO, 0);
    ring_settle();

    // a write offered in each core cycle from the fall of a short core reset until after the core is up
    for (int offset = 0; offset < 48; offset++) begin
      fork
        core_reset(8);
        begin
          wait (core_rst_n === 1'b0);
          repeat (offset) @(negedge core_clk);
          ring_write(REG_EXPONENT, (offset % 2) ? 16'h00c0 : 16'h0000, 0);
        end
      join
      first_cycle_access(220 + 2 * offset, 3, 512);
      wait_idle(8);
      ring_idle();
    end

    // two writes, the core reset in each core cycle of the first one's transfer
    for (int offset = 0; offset < 72; offset++) begin
      ring_write(REG_EXPONENT, 16'h0040, 0);
      ring_write(REG_EXPONENT, (offset % 2) ? 16'h00c0 : 16'h0080, 0);
      while (!ring_xfer_pending) @(negedge core_clk);
      repeat (offset) @(negedge core_clk);
      core_reset(8);
      first_cycle_access(320 + 2 * offset, 3, 512);
      wait_idle(8);
      ring_idle();
    end
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    model = new();
    errors = 0;
    rate_misses = 0;
    cyc = 0;
    rcyc = 0;
    block_ids = 0;
    request_ids = 0;
    last_rsp_cycle = -10;
    last_rsp_end = -1;
    latency_worst = 0;
    latency_count = 0;
    check_latency = 0;
    check_pipeline = 0;
    core_low_edges = 0;
    ring_low_edges = 0;
    core_held = 0;
    ring_held = 0;
    core_reload_wait = 0;
    core_reset_seen = 0;
    ring_reset_seen = 0;
    ring_busy = 0;
    ring_xfer_pending = 0;
    ring_xfer_done_cyc = -1000;
    ring_prev_hold = 0;
    ring_out_stall_pct = 0;
    desc_stall_pct = 0;
    req_stall_pct = 0;
    log_beats = 0;
    for (int s = 0; s < 4; s++) begin
      stall_pct[s] = 0;
      stream_block[s] = null;
      recent_new_at[s] = -1000;
      llr_valid[s] = 1'b0;
      llr_first[s] = 1'b0;
      llr_data[s] = '0;
      llr_geom[s] = '0;
    end
    for (int r = 0; r < 4; r++) events_seen[r] = 0;
    desc_valid = 1'b0;
    desc_data = '0;
    rd_req_valid = 1'b0;
    rd_req_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    scan_state = 32'h9e3779b9 ^ 32'(seed);
    if (scan_state == 0) scan_state = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    // watchdog, about three times each test's length on the RTL
    case (test_name)
      "evict", "random", "reset_sweep", "banks": limit_cycles = 150000;
      "rates": limit_cycles = (LANES == 16) ? 3000000 : 12000000;
      default: limit_cycles = 60000;
    endcase
    $display("hsb_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    // both resets from power-up at the ring's minimum length
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready();
    while (ring_held || ring_in_ready !== 1'b1) @(negedge ring_clk);

    case (test_name)
      "workload": begin
        log_beats = 1;
        run_workload();
      end
      "arith": run_arith();
      "order": begin
        run_order();
        wait_idle(100);
        run_bind_wait();
      end
      "evict": run_evict();
      "ring": begin
        run_ring();
        wait_idle(100);
        ring_idle();
        both_reset(8);
        wait_core_ready();
        while (ring_held || ring_in_ready !== 1'b1) @(negedge ring_clk);
        run_ring_core_reset();
      end
      "banks": run_banks();
      "rates": run_rates();
      "lanes": run_lanes();
      "random": begin
        run_random(60, 30, 16);
        run_random(60, 40, 28);
        run_random(40, 40, 24, 1);
        run_random_expiry(120, 60, 16);
      end
      "reset": run_reset();
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(100);
    ring_idle();
    $display("hsb_tb: %0d cycles, %0d readout beats, events %0d evicted %0d expired %0d flushed", cyc, rsp_beats,
             events_seen[0], events_seen[1], events_seen[2]);
    $display("FIGURE cycles %0d", cyc);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
