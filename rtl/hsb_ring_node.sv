// Register ring node on ring_clk and the ring side of the register transfer.
// A packet waits in the input register until the output register is free and no transfer runs. A write to this
// node updates its register and passes on, a read leaves as a read response, and any other packet passes unchanged.
// After a write, or while the core asks for a reload, every register is copied into the transfer copy and offered
// to the core with a four-phase request and acknowledge. The copy has no reset, so a ring reset in the middle of a
// handshake never shows the core a half-changed value. While the core is in reset its acknowledge never comes, so
// the request drops as soon as we see the core's up flag low, and the core reloads every register once it is up.
module hsb_ring_node
  import hsb_pkg::*;
(
  input  logic                ring_clk,
  input  logic                rst_n,
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [RING_W-1:0]   ring_out_data,
  output logic                xfer_req,
  input  logic                xfer_ack,
  input  logic                core_reload,
  input  logic                core_pending,
  input  logic                core_up,
  output logic [23:0]         xfer_slot_cycles,
  output logic [7:0]          xfer_expire_slots,
  output logic [7:0]          xfer_exp_table,
  output logic [EXPAND_W-1:0] xfer_expand,
  output logic [THRESH_W-1:0] xfer_thresh
);

  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_READ = 4'd2;
  localparam logic [3:0] CMD_RESPONSE = 4'd3;
  localparam logic [15:0] IDENTITY = 16'h4853;
  localparam logic [7:0] EXP_RESET = 8'h50;
  localparam logic [EXPAND_W-1:0] MAG_RESET = {7'd90, 7'd54, 7'd34, 7'd22, 7'd14, 7'd8, 7'd4, 7'd0};
  localparam logic [THRESH_W-1:0] THRESH_RESET = {7'd72, 7'd44, 7'd28, 7'd18, 7'd11, 7'd6, 7'd2};

  // packet registers
  logic              in_valid;
  logic [RING_W-1:0] in_data;

  // registers
  logic [23:0]         slot_cycles;
  logic [7:0]          expire_slots;
  logic [7:0]          exp_table;
  logic [EXPAND_W-1:0] magnitudes;
  logic [THRESH_W-1:0] thresholds;

  // transfer
  logic copy_now;
  logic copy_settle;
  logic ack_sync;
  logic reload_sync;
  logic pending_sync;
  logic up_sync;
  logic busy;
  logic start;

  // packet fields
  logic [3:0]  command;
  logic [7:0]  node;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        ours;
  logic        write_ours;
  logic        read_ours;
  logic        move;
  logic        accept;
  logic        in_valid_next;
  logic [15:0] read_data;

  hsb_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  hsb_sync u_reload_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_reload),
    .q     (reload_sync)
  );

  hsb_sync u_pending_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_pending),
    .q     (pending_sync)
  );

  hsb_sync u_up_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (up_sync)
  );

  assign command = in_data[35:32];
  assign node = in_data[31:24];
  assign address = in_data[23:16];
  assign write_data = in_data[15:0];
  assign ours = node == RING_NODE_ID;
  assign write_ours = ours && command == CMD_WRITE;
  assign read_ours = ours && command == CMD_READ;

  // a reload waits for no packet, and packets wait for every transfer
  assign busy = copy_now || copy_settle || xfer_req || ack_sync;
  assign start = !busy && reload_sync;
  assign move = in_valid && (!ring_out_valid || ring_out_ready) && !busy && !reload_sync;
  assign accept = ring_in_valid && ring_in_ready;
  assign in_valid_next = accept || (in_valid && !move);

  // read mux
  always_comb begin
    read_data = 16'h0000;
    if (address == 8'h00) begin
      read_data = IDENTITY;
    end else if (address == 8'h01) begin
      read_data = slot_cycles[15:0];
    end else if (address == 8'h02) begin
      read_data[7:0] = slot_cycles[23:16];
    end else if (address == 8'h03) begin
      read_data[7:0] = expire_slots;
    end else if (address == 8'h04) begin
      read_data[7:0] = exp_table;
    end else if (address[7:3] == 5'b00001) begin
      read_data[MAG_W-1:0] = magnitudes[address[2:0]*MAG_W +: MAG_W];
    end else if (address[7:3] == 5'b00010 && address[2:0] != 3'd0) begin
      read_data[MAG_W-1:0] = thresholds[(int'(address[2:0]) - 1)*MAG_W +: MAG_W];
    end else if (address == 8'h18) begin
      read_data[0] = pending_sync;
    end
  end

  // input register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      ring_in_ready <= !in_valid_next && !(start || (move && write_ours) || copy_now || copy_settle || xfer_req || ack_sync);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      in_data <= ring_in_data;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (move) begin
      ring_out_valid <= 1'b1;
    end else if (ring_out_ready) begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (move) begin
      ring_out_data <= in_data;
      if (read_ours) begin
        ring_out_data[35:32] <= CMD_RESPONSE;
        ring_out_data[15:0] <= read_data;
      end
    end
  end

  // register writes
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      slot_cycles <= 24'h000000;
      expire_slots <= 8'h00;
      exp_table <= EXP_RESET;
      magnitudes <= MAG_RESET;
      thresholds <= THRESH_RESET;
    end else if (move && write_ours) begin
      if (address == 8'h01) begin
        slot_cycles[15:0] <= write_data;
      end
      if (address == 8'h02) begin
        slot_cycles[23:16] <= write_data[7:0];
      end
      if (address == 8'h03) begin
        expire_slots <= write_data[7:0];
      end
      if (address == 8'h04) begin
        exp_table <= write_data[7:0];
      end
      // The table writes decode each slot at a constant position. A variable offset here becomes a part-select
      // with a negative base in the flattened netlist, and Verilator reads that select wrongly.
      for (int i = 0; i < 8; i++) begin
        if (address == 8'h08 + 8'(i)) begin
          magnitudes[i*MAG_W +: MAG_W] <= write_data[MAG_W-1:0];
        end
      end
      for (int i = 0; i < 7; i++) begin
        if (address == 8'h11 + 8'(i)) begin
          thresholds[i*MAG_W +: MAG_W] <= write_data[MAG_W-1:0];
        end
      end
    end
  end

  // handshake: copy, settle one cycle, then request until acknowledged
  // A request dropped for a core reset may still be taken by the core as its reset ends. That capture and its
  // acknowledge are over within three core cycles of the drop (2.1 ns), and the next copy and request come two
  // and three ring cycles after it (8 and 12 ns), so neither disturbs them.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      copy_now <= 1'b0;
      copy_settle <= 1'b0;
      xfer_req <= 1'b0;
    end else begin
      copy_now <= start || (move && write_ours);
      copy_settle <= copy_now;
      xfer_req <= up_sync && (copy_settle || (xfer_req && !ack_sync));
    end
  end

  always_ff @(posedge ring_clk) begin
    if (copy_now) begin
      xfer_slot_cycles <= slot_cycles;
      xfer_expire_slots <= expire_slots;
      xfer_exp_table <= exp_table;
      xfer_expand <= magnitudes;
      xfer_thresh <= thresholds;
    end
  end

endmodule
