// Write buffer: finished words wait oldest first until the port is free for them.
// Every port read compares its address with all entries and takes the newest match,
// so a read never sees a stale word while its update is still buffered.
module hsb_bank_wbuf
  import hsb_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   push,
  input  logic [BANK_ADDR_W-1:0] push_addr,
  input  logic [WORD_W-1:0]      push_word,
  input  logic                   pop,
  output logic [DEPTH-1:0]       valid,
  output logic [BANK_ADDR_W-1:0] head_addr,
  output logic [WORD_W-1:0]      head_word,
  input  logic [BANK_ADDR_W-1:0] forward_addr,
  output logic                   forward_hit,
  output logic [WORD_W-1:0]      forward_word
);

  localparam int ENTRY_W = BANK_ADDR_W + WORD_W;

  logic [DEPTH*ENTRY_W-1:0] entries;

  hsb_bank_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_data   ({push_addr, push_word}),
    .pop         (pop),
    .valid       (valid),
    .entries     (entries)
  );

  assign head_addr = entries[WORD_W +: BANK_ADDR_W];
  assign head_word = entries[0 +: WORD_W];

  // forwarding, newest match wins
  always_comb begin
    forward_hit = 1'b0;
    forward_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && entries[i*ENTRY_W + WORD_W +: BANK_ADDR_W] == forward_addr) begin
        forward_hit = 1'b1;
        forward_word = entries[i*ENTRY_W +: WORD_W];
      end
    end
  end

endmodule
