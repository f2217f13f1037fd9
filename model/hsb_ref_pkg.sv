// Umbrail-HSB reference model, exact to the bit at the ports
package hsb_ref_pkg;

  localparam int PAGE_LLRS = 2048;

  // lanes per bank word, as the RTL is built
`ifdef HSB_LANES_8
  localparam int LANES = 8;
`else
  localparam int LANES = 16;
`endif
  localparam int PAGES = 8 * LANES;

  localparam int RECORDS = 32;
  localparam int NCB_MAX = 25344;
  localparam int BEAT_LANES = 8 * LANES;
  localparam int BEAT_W = 6 * BEAT_LANES;
  localparam int STREAM_LANES = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [7:0] NODE_ID = 8'h2a;

  // ring commands and registers
  localparam int CMD_WRITE = 1;
  localparam int CMD_READ = 2;
  localparam int CMD_RESPONSE = 3;
  localparam int REG_IDENTITY = 'h00;
  localparam int REG_SLOT_LO = 'h01;
  localparam int REG_SLOT_HI = 'h02;
  localparam int REG_EXPIRE = 'h03;
  localparam int REG_EXPONENT = 'h04;
  localparam int REG_MAG0 = 'h08;
  localparam int REG_THR1 = 'h11;
  localparam int REG_STATUS = 'h18;

  // event reasons
  localparam int EVT_EVICTED = 0;
  localparam int EVT_EXPIRED = 1;
  localparam int EVT_FLUSHED = 2;

  // slack for races that the specification leaves to either order
  localparam int RACE = 6;

  // edges from a request's acceptance to its first beat's register on an idle block
  localparam int READOUT_LATENCY = 8;

  // The last word of a readout leaves the banks up to the readout latency before the last beat, and a binding may
  // race that by two cycles, so the bench lets a context go this many cycles before its readout's last beat.
  localparam int READ_RELEASE = READOUT_LATENCY + 2;

  // the specification gives no time for freed pages to return, so they count as held this long
  localparam int PAGE_RETURN = 300;

  // basic arithmetic
  function automatic int qm_of(int code);
    return 2 * (code + 1);
  endfunction

  function automatic int sat(int value, int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int pages_of(int ncb);
    return (ncb + PAGE_LLRS - 1) / PAGE_LLRS;
  endfunction

  function automatic int beats_of(int ncb);
    return (ncb + BEAT_LANES - 1) / BEAT_LANES;
  endfunction

  function automatic int k0_of(int rv, int bg, int zc, int ncb);
    int n;
    n = (bg != 0) ? 50 * zc : 66 * zc;
    case (rv)
      1: return ((bg != 0) ? 13 : 17) * ncb / n * zc;
      2: return ((bg != 0) ? 25 : 33) * ncb / n * zc;
      3: return ((bg != 0) ? 43 : 56) * ncb / n * zc;
      default: return 0;
    endcase
  endfunction

  // a slot length and threshold that the core may use from cycle 'since' through cycle 'through'
  typedef struct {
    longint since;
    longint through;
    int slot;
    int expire;
  } timer_setting_t;

  localparam longint NEVER = 64'h7fffffffffffffff;

  function automatic logic [27:0] make_key(int source, int dest, int process);
    return {process[3:0], dest[15:0], source[7:0]};
  endfunction

  // companding tables
  class hsb_tables;
    int mag[8];
    int thr[8];

    function new();
      set_reset();
    endfunction

    function void set_reset();
      mag[0] = 0;
      mag[1] = 4;
      mag[2] = 8;
      mag[3] = 14;
      mag[4] = 22;
      mag[5] = 34;
      mag[6] = 54;
      mag[7] = 90;
      thr[0] = 0;
      thr[1] = 2;
      thr[2] = 6;
      thr[3] = 11;
      thr[4] = 18;
      thr[5] = 28;
      thr[6] = 44;
      thr[7] = 72;
    endfunction

    function hsb_tables clone();
      hsb_tables copy;
      copy = new();
      for (int i = 0; i < 8; i++) begin
        copy.mag[i] = mag[i];
        copy.thr[i] = thr[i];
      end
      return copy;
    endfunction

    function bit same(hsb_tables other);
      for (int i = 0; i < 8; i++)
        if (mag[i] != other.mag[i] || (i > 0 && thr[i] != other.thr[i])) return 0;
      return 1;
    endfunction

    function int expand(int code);
      int m;
      m = code & 7;
      return ((code & 8) != 0) ? -mag[m] : mag[m];
    endfunction

    function int compress(int s);
      int a;
      int m;
      a = (s < 0) ? -s : s;
      m = 0;
      for (int k = 1; k < 8; k++)
        if (thr[k] <= a) m++;
      return ((s < 0 && m != 0) ? 8 : 0) | m;
    endfunction
  endclass

  // descriptor
  class hsb_desc;
    logic [27:0] key;
    int ndi;
    int rv;
    int prio;
    int qm_code;
    int ncb;
    int stream;
    logic [10:0] reserved;
    longint serial;
    longint t_accept;
    longint not_before;

    function new();
      serial = -1;
      t_accept = -1;
      not_before = 0;
      reserved = '0;
    endfunction

    function logic [63:0] pack();
      logic [63:0] word;
      word[27:0] = key;
      word[28] = ndi[0];
      word[30:29] = rv[1:0];
      word[33:31] = prio[2:0];
      word[35:34] = qm_code[1:0];
      word[50:36] = ncb[14:0];
      word[52:51] = stream[1:0];
      word[63:53] = reserved;
      return word;
    endfunction
  endclass

  // code block as sent on a stream, LLRs in stream order
  class hsb_block;
    hsb_desc desc;
    int e_len;
    int zc;
    int bg;
    int f;
    logic [37:0] geom_word;
    byte llr[];
    bit hold;
    longint not_before;
    int gap_at;
    int gap_len;
    longint t_present;
    longint t_current;
    longint t_first;
    longint t_last;
    int id;

    function new();
      hold = 0;
      not_before = 0;
      gap_at = -1;
      gap_len = 0;
      t_present = -1;
      t_current = -1;
      t_first = -1;
      t_last = -1;
    endfunction

    function int beats();
      return (e_len + STREAM_LANES - 1) / STREAM_LANES;
    endfunction

    function logic [37:0] geometry();
      logic [37:0] word;
      word[17:0] = e_len[17:0];
      word[26:18] = zc[8:0];
      word[27] = bg[0];
      word[37:28] = f[9:0];
      return word;
    endfunction

    // lanes past E carry whatever the padding holds
    function logic [127:0] beat_data(int beat);
      logic [127:0] word;
      for (int lane = 0; lane < STREAM_LANES; lane++)
        word[8*lane +: 8] = llr[beat * STREAM_LANES + lane];
      return word;
    endfunction
  endclass

  // block geometry and the position of each stream index
  class hsb_map;
    int pos[];

    function void build(int e_len, int zc, int bg, int f, int ncb, int rv, int qm);
      int k_len;
      int fs;
      int fe;
      int l_len;
      int k0;
      int r0;
      int rows;
      int n;
      int p;
      k_len = ((bg != 0) ? 10 : 22) * zc;
      fe = k_len - 2 * zc;
      fs = fe - f;
      l_len = ncb - f;
      k0 = k0_of(rv, bg, zc, ncb);
      r0 = ((k0 < fs) ? k0 : fs) + ((k0 - fe > 0) ? k0 - fe : 0);
      rows = e_len / qm;
      pos = new[e_len];
      for (int index = 0; index < e_len; index++) begin
        n = (r0 + (index % qm) * rows + index / qm) % l_len;
        p = (n < fs) ? n : n + f;
        pos[index] = p;
      end
    endfunction
  endclass

  // one state of a context, as a readout would see it
  class hsb_context;
    logic [27:0] key;
    bit live;
    longint t_lo;
    longint t_hi;
    longint t_bind;
    longint t_restart;
    int ndi;
    int prio;
    int qm_code;
    int exponent;
    int ncb;
    int e_len;
    int zc;
    int bg;
    int f;
    int blocks;
    bit unchecked;
    hsb_tables tables;
    byte unsigned code[];
    bit held[];

    function new();
      live = 0;
      blocks = 0;
      unchecked = 0;
    endfunction

    function hsb_context clone();
      hsb_context copy;
      copy = new();
      copy.key = key;
      copy.live = live;
      copy.t_lo = t_lo;
      copy.t_hi = t_hi;
      copy.t_bind = t_bind;
      copy.t_restart = t_restart;
      copy.ndi = ndi;
      copy.prio = prio;
      copy.qm_code = qm_code;
      copy.exponent = exponent;
      copy.ncb = ncb;
      copy.e_len = e_len;
      copy.zc = zc;
      copy.bg = bg;
      copy.f = f;
      copy.blocks = blocks;
      copy.unchecked = unchecked;
      copy.tables = tables;
      copy.code = new[code.size()](code);
      copy.held = new[held.size()](held);
      return copy;
    endfunction

    function int lane_value(int p);
      int v;
      if (!live || p >= ncb || !held[p]) return 0;
      v = tables.expand(code[p]) << exponent;
      return sat(v >>> 2, 31);
    endfunction

    function int beats();
      return live ? beats_of(ncb) : 1;
    endfunction

    function logic [BEAT_W-1:0] beat(int b);
      logic [BEAT_W-1:0] word;
      int v;
      for (int lane = 0; lane < BEAT_LANES; lane++) begin
        v = lane_value(BEAT_LANES * b + lane);
        word[6*lane +: 6] = v[5:0];
      end
      return word;
    endfunction

    // combine one block; copies of a position in one block must carry one LLR
    function void apply(hsb_map map, byte llr[], int count);
      int p;
      int x;
      for (int index = 0; index < count; index++) begin
        p = map.pos[index];
        x = int'(llr[index]) >>> exponent;
        if (!held[p]) begin
          code[p] = tables.compress(sat(x, 127));
          held[p] = 1;
        end else begin
          code[p] = tables.compress(sat(tables.expand(code[p]) + x, 127));
        end
      end
    endfunction
  endclass

  // every state that a key has passed through, newest last
  class hsb_history;
    hsb_context states[$];
    longint last_block_first;
    longint last_block_last;
    hsb_block busy_block;
    bit pruned;
    bit coverage_seen;
    longint last_read_end;

    function new();
      last_read_end = -1000;
      pruned = 0;
      coverage_seen = 0;
      last_block_first = -1;
      last_block_last = -1;
      busy_block = null;
    endfunction

    function hsb_context current();
      if (states.size() == 0) return null;
      return states[states.size() - 1];
    endfunction

    function void push(hsb_context state);
      states.push_back(state);
      while (states.size() > 6) begin
        void'(states.pop_front());
        pruned = 1;
      end
    endfunction
  endclass

  // readout request as the bench tracks it
  class hsb_request;
    logic [27:0] key;
    longint not_before;
    hsb_block after_last;
    longint t_accept;
    longint t_first;
    longint t_last;
    int beats_seen;
    bit dropped;
    bit was_miss;
    int expected_beats;
    hsb_context candidates[$];
    hsb_context pinned;
    int id;
    longint freed_at[$];
    int freed_reason[$];

    function new();
      not_before = 0;
      after_last = null;
      pinned = null;
      t_accept = -1;
      t_first = -1;
      t_last = -1;
      beats_seen = 0;
      dropped = 0;
      was_miss = 0;
    endfunction
  endclass

  // the whole block as seen at the ports
  class hsb_model;
    hsb_tables core_tables;
    int core_exponent[4];
    int slot_cycles;
    int expire_slots;
    longint timers_since;
    bit core_unknown;
    timer_setting_t timer_settings[$];

    logic [15:0] ring_reg[256];

    bit table_pending;
    bit table_required;
    hsb_tables pending_tables;
    longint table_transfer_at;

    longint exponent_open_until[4];

    hsb_desc queue[4][$];
    hsb_history history[logic [27:0]];
    hsb_request requests[$];
    longint desc_serial;
    longint now_cycle;
    string message;

    // pages freed recently, which may not be back in the allocator yet
    longint freed_at[$];
    int freed_pages[$];

    // new transmissions presented and waiting to bind, as the bench sees them at an event
    logic [27:0] waiting_keys[$];
    bit waiting_in_place[$];
    longint waiting_since[$];
    bit waiting_fresh;

    function new();
      core_tables = new();
      ring_reset();
      core_reload(0);
      desc_serial = 0;
      table_pending = 0;
      table_required = 0;
      for (int q = 0; q < 4; q++) exponent_open_until[q] = -1;
    endfunction

    // ring registers
    function void ring_reset();
      for (int a = 0; a < 256; a++) ring_reg[a] = 16'h0;
      ring_reg[REG_IDENTITY] = 16'h4853;
      ring_reg[REG_EXPONENT] = 16'h0050;
      ring_reg[REG_MAG0 + 0] = 0;
      ring_reg[REG_MAG0 + 1] = 4;
      ring_reg[REG_MAG0 + 2] = 8;
      ring_reg[REG_MAG0 + 3] = 14;
      ring_reg[REG_MAG0 + 4] = 22;
      ring_reg[REG_MAG0 + 5] = 34;
      ring_reg[REG_MAG0 + 6] = 54;
      ring_reg[REG_MAG0 + 7] = 90;
      ring_reg[REG_THR1 + 0] = 2;
      ring_reg[REG_THR1 + 1] = 6;
      ring_reg[REG_THR1 + 2] = 11;
      ring_reg[REG_THR1 + 3] = 18;
      ring_reg[REG_THR1 + 4] = 28;
      ring_reg[REG_THR1 + 5] = 44;
      ring_reg[REG_THR1 + 6] = 72;
    endfunction

    function logic [15:0] reg_mask(int address);
      case (address)
        REG_SLOT_LO: return 16'hffff;
        REG_SLOT_HI, REG_EXPIRE, REG_EXPONENT: return 16'h00ff;
        default: begin
          if (address >= REG_MAG0 && address <= REG_MAG0 + 7) return 16'h007f;
          if (address >= REG_THR1 && address <= REG_THR1 + 6) return 16'h007f;
          return 16'h0000;
        end
      endcase
    endfunction

    function bit writable(int address);
      return reg_mask(address) != 0;
    endfunction

    function bit table_address(int address);
      return (address >= REG_MAG0 && address <= REG_MAG0 + 7) || (address >= REG_THR1 && address <= REG_THR1 + 6);
    endfunction

    // the core may raise the pending bit and flush before ring_in_ready returns
    function void ring_write(int address, logic [15:0] data, longint now);
      if (writable(address)) begin
        ring_reg[address] = data & reg_mask(address);
        add_setting(now);
      end
      for (int q = 0; q < 4; q++)
        if (((ring_reg[REG_EXPONENT] >> (2 * q)) & 3) != core_exponent[q]) exponent_open_until[q] = 64'h7fffffffffffffff;
      if (table_address(address)) begin
        table_pending = 1;
        table_transfer_at = 64'h7fffffffffffffff;
      end
    endfunction

    function hsb_tables ring_tables();
      hsb_tables t;
      t = new();
      for (int i = 0; i < 8; i++) t.mag[i] = ring_reg[REG_MAG0 + i];
      for (int i = 1; i < 8; i++) t.thr[i] = ring_reg[REG_THR1 + i - 1];
      return t;
    endfunction

    // core copies taken from the ring, as at the end of a core reset
    function void core_reload(longint now);
      core_tables = ring_tables();
      for (int q = 0; q < 4; q++) core_exponent[q] = (ring_reg[REG_EXPONENT] >> (2 * q)) & 3;
      slot_cycles = {ring_reg[REG_SLOT_HI][7:0], ring_reg[REG_SLOT_LO]};
      expire_slots = ring_reg[REG_EXPIRE][7:0];
      timers_since = now;
      foreach (timer_settings[i])
        if (timer_settings[i].through > now) timer_settings[i].through = now;
      add_setting(now);
      core_unknown = 0;
      table_pending = 0;
      table_required = 0;
      for (int q = 0; q < 4; q++) exponent_open_until[q] = -1;
    endfunction

    // a write has reached the core: every register is transferred
    function void transfer_done(int address, longint now);
      hsb_tables incoming;
      int slot_new;
      incoming = ring_tables();
      slot_new = {ring_reg[REG_SLOT_HI][7:0], ring_reg[REG_SLOT_LO]};
      if (slot_new != slot_cycles || ring_reg[REG_EXPIRE][7:0] != expire_slots) timers_since = now + 32;
      slot_cycles = slot_new;
      expire_slots = ring_reg[REG_EXPIRE][7:0];
      for (int i = 0; i + 1 < timer_settings.size(); i++)
        if (timer_settings[i].through > now + 32) timer_settings[i].through = now + 32;
      for (int q = 0; q < 4; q++) begin
        if (exponent_open_until[q] > now + 40) exponent_open_until[q] = now + 40;
        core_exponent[q] = (ring_reg[REG_EXPONENT] >> (2 * q)) & 3;
      end
      if (table_address(address) || !incoming.same(core_tables)) begin
        table_pending = 1;
        table_required = table_required || !incoming.same(core_tables);
        table_transfer_at = now;
        pending_tables = incoming;
      end else if (table_pending && table_transfer_at > now) begin
        table_transfer_at = now;
        pending_tables = incoming;
      end
      core_unknown = 0;
    endfunction

    // The ring's slot length and threshold become possible at the core from the write's acceptance, and the ones
    // before stay possible until 32 cycles after ring_in_ready returns.
    function void add_setting(longint now);
      timer_setting_t next;
      next.since = now;
      next.through = NEVER;
      next.slot = {ring_reg[REG_SLOT_HI][7:0], ring_reg[REG_SLOT_LO]};
      next.expire = ring_reg[REG_EXPIRE][7:0];
      if (timer_settings.size() != 0) begin
        timer_setting_t last;
        last = timer_settings[timer_settings.size() - 1];
        if (last.through == NEVER && last.slot == next.slot && last.expire == next.expire) return;
      end
      timer_settings.push_back(next);
    endfunction

    // Whether a timer restarted at 'from' can have reached a threshold that the core may use at some cycle from
    // lo to hi. A slot ticks at most once in slot_cycles cycles of the shortest slot that the core may use, and
    // once more after every restart of the count. 'most' and 'least' give the largest timer and the smallest
    // threshold over the window for the report.
    function bit timer_reaches(longint from, longint lo, longint hi, output int most, output int least);
      longint edges[$];
      longint x0;
      longint x1;
      real ticks;
      int phases;
      int shortest;
      int threshold;
      int bound;
      bit reach;
      most = 0;
      least = 0;
      reach = 0;
      edges.push_back(from + 1);
      edges.push_back(hi + 1);
      foreach (timer_settings[i]) begin
        if (timer_settings[i].since > from + 1 && timer_settings[i].since <= hi) edges.push_back(timer_settings[i].since);
        if (timer_settings[i].through >= from + 1 && timer_settings[i].through < hi) edges.push_back(timer_settings[i].through + 1);
      end
      edges.sort();
      ticks = 0.0;
      phases = 0;
      for (int e = 0; e + 1 < edges.size(); e++) begin
        x0 = edges[e];
        x1 = edges[e + 1];
        if (x1 <= x0) continue;
        shortest = 0;
        threshold = 0;
        foreach (timer_settings[i]) begin
          if (timer_settings[i].since > x0 || timer_settings[i].through < x0) continue;
          if (timer_settings[i].slot != 0 && (shortest == 0 || timer_settings[i].slot < shortest))
            shortest = timer_settings[i].slot;
          if (timer_settings[i].expire != 0 && (threshold == 0 || timer_settings[i].expire < threshold))
            threshold = timer_settings[i].expire;
        end
        if (shortest != 0) begin
          phases++;
          ticks += real'(x1 - x0) / real'(shortest);
        end
        if (x1 - 1 < lo || threshold == 0) continue;
        bound = int'($floor(ticks)) + phases;
        if (bound > 255) bound = 255;
        if (bound > most) most = bound;
        if (least == 0 || threshold < least) least = threshold;
        if (bound >= threshold) reach = 1;
      end
      return reach;
    endfunction

    // core state after the core reset takes effect
    function void core_reset(longint now);
      hsb_context dead;
      foreach (history[key]) begin
        if (live_context(key) != null) begin
          dead = new();
          dead.key = key;
          dead.live = 0;
          dead.t_lo = now - RACE;
          dead.t_hi = now;
          history[key].push(dead);
        end
        history[key].busy_block = null;
      end
      for (int s = 0; s < 4; s++) queue[s].delete();
      requests.delete();
    endfunction

    function int live_count();
      int n;
      n = 0;
      foreach (history[key])
        if (live_context(key) != null) n++;
      return n;
    endfunction

    function int pages_used();
      int n;
      n = 0;
      foreach (history[key])
        if (live_context(key) != null) n += pages_of(history[key].current().ncb);
      return n;
    endfunction

    function bit waits_for(logic [27:0] key);
      foreach (waiting_keys[i])
        if (waiting_keys[i] == key) return 1;
      return 0;
    endfunction

    function bit bound_since(logic [27:0] key, longint since);
      if (!history.exists(key)) return 0;
      foreach (history[key].states[i])
        if (history[key].states[i].live && history[key].states[i].t_bind >= since) return 1;
      return 0;
    endfunction

    function hsb_context live_context(logic [27:0] key);
      if (!history.exists(key)) return null;
      if (history[key].current() == null) return null;
      if (!history[key].current().live) return null;
      return history[key].current();
    endfunction

    // descriptors
    function void accept_desc(hsb_desc d, longint now);
      d.serial = desc_serial++;
      d.t_accept = now;
      queue[d.stream].push_back(d);
    endfunction

    function bit queue_has_key_before(logic [27:0] key, longint serial, int skip_stream);
      for (int s = 0; s < 4; s++) begin
        if (s == skip_stream) continue;
        for (int i = 0; i < queue[s].size(); i++)
          if (queue[s][i].key == key && queue[s][i].serial < serial) return 1;
      end
      return 0;
    endfunction

    // the head descriptor of a stream is a new transmission
    function bit head_is_new(int stream);
      hsb_context c;
      if (queue[stream].size() == 0) return 0;
      c = live_context(queue[stream][0].key);
      if (c == null) return 1;
      return c.ndi != queue[stream][0].ndi;
    endfunction

    function bit reading(logic [27:0] key, longint now);
      foreach (requests[i])
        if (requests[i].key == key && requests[i].t_first >= 0 && requests[i].t_last < 0)
          if (now < requests[i].t_first + requests[i].expected_beats - 1 - READ_RELEASE) return 1;
      return 0;
    endfunction

    // a new transmission to this key would surely clear it in place: live, and no readout near it
    function bit clears_in_place(logic [27:0] key, longint now);
      if (live_context(key) == null) return 0;
      if (now - history[key].last_read_end < PAGE_RETURN) return 0;
      foreach (requests[i])
        if (requests[i].key == key) return 0;
      return 1;
    endfunction

    function void note_free(int pages, longint now);
      freed_at.push_back(now);
      freed_pages.push_back(pages);
    endfunction

    function void clear_waiting();
      waiting_keys.delete();
      waiting_in_place.delete();
      waiting_since.delete();
      waiting_fresh = 0;
    endfunction

    function void note_waiting(logic [27:0] key, bit in_place, longint since);
      waiting_keys.push_back(key);
      waiting_in_place.push_back(in_place);
      waiting_since.push_back(since);
      if (!in_place) waiting_fresh = 1;
    endfunction

    // binding at the first beat's acceptance; returns an empty string when legal
    function string bind_block(int stream, hsb_block blk, longint now);
      hsb_desc d;
      hsb_context prev;
      hsb_context next;
      hsb_map map;
      bit fresh;
      if (queue[stream].size() == 0) return "first beat accepted with no descriptor queued for the stream";
      d = queue[stream].pop_front();
      blk.desc = d;
      message = "";
      if (queue_has_key_before(d.key, d.serial, stream))
        message = $sformatf("key %07h (descriptor %0d, stream %0d) bound ahead of an earlier descriptor on another stream",
                         d.key, d.serial, stream);
      if (!history.exists(d.key)) history[d.key] = new();
      if (history[d.key].busy_block != null)
        message = $sformatf("key %07h bound while block %0d of the same key was still being received", d.key,
                         history[d.key].busy_block.id);
      if (table_pending) begin
        if (table_transfer_at > now - 4) message = "bench: binding inside the window of a table write";
        if (table_required && live_count() != 0)
          message = "binding while a table update is pending and contexts are still live";
        if (live_count() == 0) core_tables = pending_tables;
        table_pending = 0;
        table_required = 0;
      end
      prev = live_context(d.key);
      fresh = 1;
      if (prev != null) fresh = prev.ndi != d.ndi;
      if (prev != null && fresh) note_free(pages_of(prev.ncb), now);
      if (fresh) begin
        next = new();
        next.key = d.key;
        next.live = 1;
        next.ndi = d.ndi;
        next.qm_code = d.qm_code;
        next.exponent = core_exponent[d.qm_code];
        if (now < exponent_open_until[d.qm_code]) next.unchecked = 1;
        if (core_unknown) next.unchecked = 1;
        next.ncb = d.ncb;
        next.e_len = blk.e_len;
        next.zc = blk.zc;
        next.bg = blk.bg;
        next.f = blk.f;
        next.tables = core_tables;
        next.code = new[d.ncb];
        next.held = new[d.ncb];
        foreach (next.held[p]) begin
          next.held[p] = 0;
          next.code[p] = 0;
        end
      end else begin
        if (reading(d.key, now)) message = $sformatf("retransmission of key %07h bound while it is being read", d.key);
        next = prev.clone();
      end
      next.prio = d.prio;
      next.t_bind = now;
      // binding is not seen at the ports: it lies after the descriptor and the stream's previous block
      next.t_lo = (blk.t_current > d.t_accept + 1) ? blk.t_current : d.t_accept + 1;
      next.t_hi = now;
      // a block binds only once its first beat is offered, and the binding restarts the slot timer
      next.t_restart = next.t_lo;
      if (blk.t_present - 1 > next.t_restart) next.t_restart = blk.t_present - 1;
      next.blocks++;
      map = new();
      map.build(next.e_len, next.zc, next.bg, next.f, next.ncb, d.rv, qm_of(d.qm_code));
      next.apply(map, blk.llr, next.e_len);
      history[d.key].push(next);
      history[d.key].busy_block = blk;
      history[d.key].last_block_first = now;
      history[d.key].coverage_seen = 0;
      return message;
    endfunction

    function void block_done(hsb_block blk, longint now);
      if (blk.desc == null) return;
      if (!history.exists(blk.desc.key)) return;
      if (history[blk.desc.key].busy_block == blk) history[blk.desc.key].busy_block = null;
      history[blk.desc.key].last_block_last = now;
    endfunction

    // a readout that starts after a block's last beat proves that the block's coverage is recorded
    function void readout_finished(hsb_request r, longint now);
      hsb_history h;
      if (!history.exists(r.key)) return;
      h = history[r.key];
      h.last_read_end = now;
      // a new transmission during the readout took a fresh context, and the old one goes now
      for (int k = h.states.size() - 1; k > 0; k--) begin
        if (h.states[k].t_hi < r.t_accept - RACE) break;
        if (h.states[k].blocks == 1 && h.states[k - 1].live) begin
          note_free(pages_of(h.states[k - 1].ncb), now);
          break;
        end
      end
    endfunction

    function void readout_started(hsb_request r);
      if (!history.exists(r.key)) return;
      if (history[r.key].busy_block == null && r.t_first > history[r.key].last_block_last) history[r.key].coverage_seen = 1;
    endfunction

    // a context is surely idle when no block or readout holds it; coverage has no time bound in the
    // specification, so a block counts as recorded only once a readout has shown it or after a long quiet time
    function bit surely_idle(logic [27:0] key, longint now);
      if (history[key].busy_block != null) return 0;
      if (now - history[key].last_read_end < 2 * RACE) return 0;
      if (history[key].last_block_last >= 0 && !history[key].coverage_seen && now - history[key].last_block_last < 2000)
        return 0;
      foreach (requests[i])
        if (requests[i].key == key) return 0;
      return 1;
    endfunction

    // a MAC event; need_pages is the largest page need of a new transmission waiting to bind
    function string mac_event(logic [27:0] key, int reason, longint now, int need_pages, bit new_waiting);
      hsb_context c;
      hsb_context dead;
      hsb_context other;
      c = live_context(key);
      if (c == null) return $sformatf("event reason %0d for key %07h, which holds no live context", reason, key);
      now_cycle = now;
      message = check_event(c, key, reason, now, need_pages, new_waiting);
      note_free(pages_of(c.ncb), now);

      // follow the design after a reported fault, so that later checks stay meaningful
      dead = new();
      dead.key = key;
      dead.live = 0;
      dead.t_lo = now - RACE;
      dead.t_hi = now;
      history[key].push(dead);
      return message;
    endfunction

    // a new transmission to a key with a readout outstanding may leave the old record in place until it ends
    function void held_by_readouts(inout int records, inout int pages);
      hsb_history h;
      // pages of a context freed recently, or held by a readout that just ended, may not be back yet
      while (freed_at.size() > 0 && now_cycle - freed_at[0] >= PAGE_RETURN) begin
        void'(freed_at.pop_front());
        void'(freed_pages.pop_front());
      end
      foreach (freed_pages[i]) pages += freed_pages[i];
      foreach (history[key]) begin
        if (now_cycle - history[key].last_read_end < 64 && history[key].states.size() > 1) begin
          records++;
          pages += PAGES;
        end
      end
      foreach (requests[i]) begin
        if (!history.exists(requests[i].key)) continue;
        h = history[requests[i].key];
        for (int k = h.states.size() - 1; k > 0; k--) begin
          if (h.states[k].t_hi < requests[i].t_accept - RACE) break;
          if (h.states[k].blocks == 1 && h.states[k - 1].live) begin
            records++;
            pages += pages_of(h.states[k - 1].ncb);
            break;
          end
        end
      end
    endfunction

    function string check_event(hsb_context c, logic [27:0] key, int reason, longint now, int need_pages, bit new_waiting);
      hsb_context other;
      int held_records;
      int held_pages;
      longint restart;
      int most;
      int least;

      // a context that a block or a readout holds is never freed
      if (history[key].busy_block != null)
        if (history[key].busy_block.t_first >= 0 && history[key].busy_block.t_first <= now - 3) return $sformatf("key %07h freed (reason %0d) while its block %0d is being received", key, reason,
                         history[key].busy_block.id);
      foreach (requests[i]) begin
        if (requests[i].key != key || requests[i].t_accept < 0) continue;
        if (requests[i].t_first >= 0 && now >= requests[i].t_first + requests[i].expected_beats - 1 - READ_RELEASE) continue;
        if (requests[i].t_accept > now - 4 || c.t_hi > requests[i].t_accept - 2) continue;
        // A short readout may have let its context go before its first beat is seen, so the bench decides at its
        // last beat.
        if (requests[i].t_first < 0) begin
          requests[i].freed_at.push_back(now);
          requests[i].freed_reason.push_back(reason);
          continue;
        end
        return $sformatf("key %07h freed (reason %0d) while a readout request accepted at cycle %0d matches it", key, reason,
                         requests[i].t_accept);
      end

      case (reason)
        EVT_EVICTED: begin
          if (!new_waiting) return $sformatf("eviction of key %07h with no new transmission waiting to bind", key);
          held_records = 0;
          held_pages = 0;
          held_by_readouts(held_records, held_pages);
          // a new transmission that clears its context in place needs no record, and its own pages count as free
          if (waiting_keys.size() == 1 && waiting_in_place[0] && waiting_keys[0] == key && waiting_since[0] <= now - 2 * RACE)
            return $sformatf("evicted key %07h, which the new transmission waiting since cycle %0d clears in place", key,
                             waiting_since[0]);
          if (live_count() + held_records + int'(waiting_fresh) <= RECORDS && pages_used() + held_pages + need_pages <= PAGES)
            return $sformatf("eviction of key %07h while records (%0d live, %0d held by readouts) and pages (%0d used, %0d held, %0d needed) were free",
                             key, live_count(), held_records, pages_used(), held_pages, need_pages);
          foreach (history[other_key]) begin
            other = live_context(other_key);
            if (other == null) continue;
            if (other_key == key || !surely_idle(other_key, now)) continue;
            // the context that a waiting new transmission will reuse is not a candidate for that binding
            if (waits_for(other_key)) continue;
            if (other.prio > c.prio)
              return $sformatf("evicted key %07h (priority %0d) while idle key %07h has priority %0d", key, c.prio, other_key,
                               other.prio);
            if (other.prio == c.prio && slot_cycles != 0 && other.t_bind >= timers_since && c.t_bind >= timers_since &&
                c.t_bind - other.t_bind > slot_cycles + 4 && (now - other.t_bind) / slot_cycles < 250)
              return $sformatf("evicted key %07h (bound at %0d) before the older idle key %07h (bound at %0d), same priority",
                               key, c.t_bind, other_key, other.t_bind);
          end
        end
        EVT_EXPIRED: begin
          // The freeing came three cycles before the event, and the core must then have been able to use a threshold
          // that the timer had reached.
          restart = c.t_restart;
          for (int k = history[key].states.size() - 1; k >= 0; k--) begin
            if (!history[key].states[k].live) break;
            if (history[key].states[k].t_hi <= now - 4) begin
              restart = history[key].states[k].t_restart;
              break;
            end
          end
          if (!timer_reaches(restart, now - 3 - RACE, now, most, least)) begin
            if (least == 0) return $sformatf("expiry of key %07h with expiry off", key);
            return $sformatf("expiry of key %07h, whose slot timer is at most %0d, below the expire_slots of %0d in use",
                             key, most, least);
          end
        end
        EVT_FLUSHED: begin
          if (!table_pending) return $sformatf("flush of key %07h with no table update pending", key);
        end
        default: return $sformatf("event for key %07h with reason %0d", key, reason);
      endcase
      return "";
    endfunction

    // states that a readout accepted at t_accept and starting by t_first may return
    function void candidates(hsb_request r);
      hsb_history h;
      hsb_context none;
      int at_accept;
      r.candidates.delete();
      if (!history.exists(r.key) || history[r.key].states.size() == 0) begin
        none = new();
        none.key = r.key;
        none.live = 0;
        r.candidates.push_back(none);
        return;
      end
      h = history[r.key];
      r.expected_beats = 1;
      // A live context is being read from the cycle after the acceptance, so a block that binds later goes to a
      // fresh context or waits. A binding within a cycle of the acceptance may go either way.
      at_accept = -1;
      for (int i = 0; i < h.states.size(); i++)
        if (h.states[i].t_lo <= r.t_accept + 2) at_accept = i;
      for (int i = 0; i < h.states.size(); i++) begin
        if (h.states[i].t_lo > r.t_first) continue;
        if (i + 1 < h.states.size())
          if (h.states[i + 1].t_hi < r.t_accept - 1) continue;
        if (at_accept >= 0 && i > at_accept && h.states[at_accept].live && h.states[i].live) continue;
        r.candidates.push_back(h.states[i]);
        if (h.states[i].beats() > r.expected_beats) r.expected_beats = h.states[i].beats();
      end
      // before its first kept state the key held no context
      if (!h.pruned && h.states[0].live && h.states[0].t_hi >= r.t_accept - 1) begin
        none = new();
        none.key = r.key;
        none.live = 0;
        r.candidates.push_front(none);
      end
    endfunction
  endclass

endpackage
