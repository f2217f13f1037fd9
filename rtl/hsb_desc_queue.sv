// Descriptor queues, four entries per stream
//
// An accepted descriptor is registered once and then written into the queue of the stream that it names. At that
// write we note, in a dependency matrix, every entry already queued with the same key, and an entry's dependency
// on another is cleared when that other leaves its queue. A head is ordered when its row is empty, so no earlier
// descriptor of its key waits on any stream.
module hsb_desc_queue
  import hsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_run,
  input  logic                 tables_pending,

  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [63:0]          desc_data,

  output logic [3:0]           head_valid,
  output logic [3:0]           head_ordered,
  output logic [3:0][50:0]     head_desc,
  input  logic [3:0]           head_pop
);

  localparam int STREAMS = 4;
  localparam int DEPTH = 4;
  localparam int ENTRIES = STREAMS * DEPTH;

  // input register
  logic        in_valid;
  logic        in_offered;
  logic        in_ready;
  logic [1:0]  in_stream;
  logic [50:0] in_desc;

  // entries, indexed {stream, slot}
  logic [ENTRIES-1:0]       entry_valid;
  logic [50:0]              entry_desc [ENTRIES];
  logic [ENTRIES-1:0]       entry_dep [ENTRIES];
  logic [1:0]               rd_ptr [STREAMS];
  logic [1:0]               wr_ptr [STREAMS];
  logic [2:0]               count [STREAMS];

  logic                     accept;
  logic [ENTRIES-1:0]       pop_mask;
  logic [ENTRIES-1:0]       write_mask;
  logic [ENTRIES-1:0]       same_key;
  logic [3:0]               write_slot;
  logic [2:0]               count_next [STREAMS];
  logic [STREAMS-1:0]       stream_in;
  logic [STREAMS-1:0]       room_keep;
  logic [STREAMS-1:0]       room_add;
  (* keep *) logic [STREAMS-1:0] room_all;
  (* keep *) logic          room_every;

  assign accept = desc_valid & desc_ready;
  assign write_slot = {in_stream, wr_ptr[in_stream]};

  always_comb begin
    pop_mask = '0;
    write_mask = '0;
    for (int s = 0; s < STREAMS; s++) begin
      pop_mask[{2'(s), rd_ptr[s]}] = head_pop[s];
    end
    write_mask[write_slot] = in_valid;
  end

  // same key among the entries that stay queued
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_key[e] = entry_valid[e] & ~pop_mask[e] & (entry_desc[e][KEY_W-1:0] == in_desc[KEY_W-1:0]);
    end
  end

  // heads
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      head_valid[s] = (count[s] != 3'd0);
      head_ordered[s] = (entry_dep[{2'(s), rd_ptr[s]}] == '0);
      head_desc[s] = entry_desc[{2'(s), rd_ptr[s]}];
    end
  end

  // occupancy next cycle, the input register counted against its stream
  // Room is worked out both without and with a descriptor accepted now for each stream, so the port's valid and
  // stream only select among the results. The count moves by a select among three values, not by an adder, so that
  // the results are ready early and synthesis keeps the late port signals at the last gates.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_in[s] = in_valid && in_stream == 2'(s);
      case ({stream_in[s], head_pop[s]})
        2'b10: count_next[s] = count[s] + 3'd1;
        2'b01: count_next[s] = count[s] - 3'd1;
        default: count_next[s] = count[s];
      endcase
      room_keep[s] = count_next[s] < 3'(DEPTH);
      room_add[s] = 3'(count_next[s] + 3'd1) < 3'(DEPTH);
    end
    for (int t = 0; t < STREAMS; t++) begin
      room_all[t] = core_run & ~tables_pending;
      for (int s = 0; s < STREAMS; s++) begin
        room_all[t] = room_all[t] & ((s == t) ? room_add[s] : room_keep[s]);
      end
    end
  end

  // The port's valid goes straight into a register, and the accept is formed after it from a copy of ready, since
  // the valid arrives late from the pin. The ready register stands beside the pin, so the room for either case is
  // kept as wires and the port's valid and stream only pick among them there.
  assign room_every = core_run & ~tables_pending & (&room_keep);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      desc_ready <= accept ? room_all[desc_data[DESC_STREAM_LO +: 2]] : room_every;
      in_ready <= desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_offered <= desc_valid;
  end

  assign in_valid = in_offered & in_ready;

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  logic check_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    check_valid <= rst_n && accept;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (in_valid == check_valid)
        else $error("descriptor queue: the input register's valid differs from the accept of the cycle before");
    end
  end
`endif

  // the input register loads every cycle and is used only in the cycle after an accept
  always_ff @(posedge clk) begin
    in_stream <= desc_data[DESC_STREAM_LO +: 2];
    in_desc <= desc_data[50:0];
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        rd_ptr[s] <= 2'd0;
        wr_ptr[s] <= 2'd0;
        count[s] <= 3'd0;
      end
      entry_valid <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        count[s] <= count_next[s];
        if (head_pop[s]) begin
          rd_ptr[s] <= rd_ptr[s] + 2'd1;
        end
        if (in_valid && in_stream == 2'(s)) begin
          wr_ptr[s] <= wr_ptr[s] + 2'd1;
        end
      end
      entry_valid <= (entry_valid & ~pop_mask) | write_mask;
    end
  end

  // entry contents and dependencies
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_mask[e]) begin
        entry_desc[e] <= in_desc;
        entry_dep[e] <= same_key;
      end else begin
        entry_dep[e] <= entry_dep[e] & ~pop_mask;
      end
    end
  end

endmodule
