// Core-domain copies of the ring registers.
// The ring's request is synchronized, every value is captured in the first cycle that sees it, and the acknowledge
// follows the synchronized request. Timer and exponent values apply at the capture. New companding tables apply at
// once only on the first capture after reset, when the buffer is empty; later a change raises tables_pending and
// waits for the context table's flush_done before it reaches the banks. Each bank takes the tables through a copy
// register of its own, a cycle after they change, and the stream units take the run flag from a copy of their own.
module hsb_core_regs
  import hsb_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                ring_rst_n,
  input  logic                xfer_req,
  input  logic [23:0]         xfer_slot_cycles,
  input  logic [7:0]          xfer_expire_slots,
  input  logic [7:0]          xfer_exp_table,
  input  logic [EXPAND_W-1:0] xfer_expand,
  input  logic [THRESH_W-1:0] xfer_thresh,
  output logic                xfer_ack,
  output logic                core_reload,
  output logic                core_up,
  input  logic                flush_done,
  output logic                core_run,
  output logic                core_run_top,
  output logic                tables_pending,
  output logic [23:0]         slot_cycles,
  output logic [7:0]          expire_slots,
  output logic [7:0]          exp_table,
  output logic [BANKS-1:0][EXPAND_W-1:0] cfg_expand,
  output logic [BANKS-1:0][THRESH_W-1:0] cfg_thresh
);

  logic                req_sync;
  logic                ring_up;
  logic                capture;
  logic                compare;
  logic                apply;
  logic                running;
  logic                run_next;
  logic                run_stream;
  logic [EXPAND_W-1:0] staged_expand;
  logic [THRESH_W-1:0] staged_thresh;
  logic [EXPAND_W-1:0] table_expand;
  logic [THRESH_W-1:0] table_thresh;

  hsb_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // The ring's request flop is unknown until the ring's own reset has taken effect, which can be after
  // the core's reset ends at power-up. We capture nothing while the ring reset pin, synchronized here,
  // is low.
  hsb_sync u_ring_up_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_up)
  );

  assign capture = req_sync && !xfer_ack && ring_up;
  assign apply = tables_pending && flush_done;

  assign run_next = running || capture;

  // handshake and reload request
  // The run flag has copies for this block and for the other units. The stream column takes it through two
  // registers, so that the second can sit beside the column; the streams then start a cycle later, and a reset clears
  // both at once.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
      core_reload <= 1'b0;
      running <= 1'b0;
      run_stream <= 1'b0;
      core_run <= 1'b0;
      core_run_top <= 1'b0;
      compare <= 1'b0;
    end else begin
      xfer_ack <= req_sync;
      core_reload <= !running && !capture;
      running <= run_next;
      run_stream <= run_next;
      core_run <= run_stream;
      core_run_top <= run_next;
      compare <= capture && running;
    end
  end

  // values that apply at once
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_cycles <= 24'h000000;
      expire_slots <= 8'h00;
      exp_table <= 8'h00;
    end else if (capture) begin
      slot_cycles <= xfer_slot_cycles;
      expire_slots <= xfer_expire_slots;
      exp_table <= xfer_exp_table;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      staged_expand <= xfer_expand;
      staged_thresh <= xfer_thresh;
    end
  end

  // up flag for the ring
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // tables: at once after reset, otherwise after the flush
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tables_pending <= 1'b0;
      table_expand <= '0;
      table_thresh <= '0;
    end else if (capture && !running) begin
      table_expand <= xfer_expand;
      table_thresh <= xfer_thresh;
    end else if (apply) begin
      tables_pending <= 1'b0;
      table_expand <= staged_expand;
      table_thresh <= staged_thresh;
    end else if (compare && {staged_expand, staged_thresh} != {table_expand, table_thresh}) begin
      tables_pending <= 1'b1;
    end
  end

  // bank copies
  // The copies trail the tables by one cycle. After an apply the first new binding or readout reaches a bank
  // several cycles later, so the banks never use a stale table.
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      cfg_expand[bank] <= table_expand;
      cfg_thresh[bank] <= table_thresh;
    end
  end

endmodule
