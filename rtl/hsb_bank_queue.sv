// Shift FIFO with the oldest entry in slot 0 and a clock gate on every slot.
// A pop moves each entry down one slot and a push fills the first slot left empty,
// so the oldest entry always comes straight from its own flops.
module hsb_bank_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [DEPTH-1:0]       valid,
  output logic [DEPTH*WIDTH-1:0] entries
);

  logic [DEPTH:0]   slot_valid;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] fill;

  assign slot_valid = {1'b0, valid};

  // slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             load;
    logic             slot_clk;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] next;

    assign kept[i] = pop ? slot_valid[i+1] : slot_valid[i];

    if (i == 0) begin : g_head
      assign fill[i] = push & ~kept[i];
    end else begin : g_tail
      assign fill[i] = push & ~kept[i] & kept[i-1];
    end

    if (i == DEPTH - 1) begin : g_last
      assign next = push_data;
    end else begin : g_shift
      assign next = slot_valid[i+1] ? entries[(i+1)*WIDTH +: WIDTH] : push_data;
    end

    assign load = (pop & slot_valid[i+1]) | fill[i];

    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= next;
    end

    assign entries[i*WIDTH +: WIDTH] = data;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept | fill;
    end
  end

endmodule
