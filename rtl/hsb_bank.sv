// Bank partition: eight SRAMs on one port, an 8-entry request queue, the combine
// pipeline and the readout path. A readout owns the port whenever it asks, so its
// response follows the request by exactly three edges. Combines read at A, add the
// new LLRs in C1 and C2 and retire through the write buffer, which drains into the
// SRAMs on free port cycles and forwards its newest matching word to every read.
module hsb_bank
  import hsb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_in,
  output logic                   scan_out,
  input  logic [EXPAND_W-1:0]    cfg_expand,
  input  logic [THRESH_W-1:0]    cfg_thresh,
  input  logic                   wr_valid,
  input  logic                   wr_op,
  input  logic [BANK_ADDR_W-1:0] wr_addr,
  input  logic [1:0]             wr_exp,
  input  logic [LANES-1:0]       wr_mask,
  input  logic [LANES-1:0]       wr_old,
  input  logic [LANES*LLR_W-1:0] wr_data,
  output logic                   wr_credit,
  input  logic                   rd_valid,
  input  logic [BANK_ADDR_W-1:0] rd_addr,
  input  logic [1:0]             rd_exp,
  input  logic [LANES-1:0]       rd_mask,
  output logic                   rsp_valid,
  output logic [LANES*OUT_W-1:0] rsp_data
);

  localparam int QUEUE_DEPTH = 8;
  localparam int WB_DEPTH = 4;
  localparam int REQUEST_W = 1 + BANK_ADDR_W + 2 + 2 * LANES + LANES * LLR_W;
  localparam int VALUE_W = MAG_W + 1;

  // registered inputs
  logic                   wr_in_valid;
  logic                   wr_in_clk;
  logic [REQUEST_W-1:0]   wr_in_request;
  logic                   rd_in_valid;
  logic                   rd_in_clk;
  logic [BANK_ADDR_W-1:0] rd_in_addr;
  logic [1:0]             rd_in_exp;
  logic [LANES-1:0]       rd_in_mask;
  logic [EXPAND_W-1:0]    magnitude_table;
  logic [THRESH_W-1:0]    thresh_table;

  // queue head
  logic [QUEUE_DEPTH-1:0]           queue_valid;
  logic [QUEUE_DEPTH*REQUEST_W-1:0] queue_entries;
  logic                             head_op;
  logic [BANK_ADDR_W-1:0]           head_addr;
  logic [1:0]                       head_exp;
  logic [LANES-1:0]                 head_mask;
  logic [LANES-1:0]                 head_old;
  logic [LANES*LLR_W-1:0]           head_data;

  // port
  logic                        head_issue;
  logic                        writeback;
  logic                        port_read;
  logic                        port_enable;
  logic [BANK_ADDR_W-1:0]      port_addr;
  logic [MACROS-1:0]           sram_ce;
  logic [WORD_W-1:0]           sram_rdata [MACROS];
  logic                        read_valid;
  logic                        read_clk;
  logic [BANK_ADDR_W-1:0]      read_addr;
  logic [WORD_W-1:0]           read_word;
  logic                        word_clk;
  logic [WORD_W-1:0]           stored_word;
  logic [LANES*VALUE_W-1:0]    stored_value;

  // combine and write buffer
  logic [2:0]                  flight_valid;
  logic [2:0][BANK_ADDR_W-1:0] flight_addr;
  logic                        push;
  logic [BANK_ADDR_W-1:0]      push_addr;
  logic [WORD_W-1:0]           push_word;
  logic [WB_DEPTH-1:0]         wb_valid;
  logic [BANK_ADDR_W-1:0]      wb_addr;
  logic [WORD_W-1:0]           wb_word;
  logic                        forward_hit;
  logic [WORD_W-1:0]           forward_word;

  assign scan_out = 1'b0;

  // input registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_in_valid <= 1'b0;
      rd_in_valid <= 1'b0;
    end else begin
      wr_in_valid <= wr_valid;
      rd_in_valid <= rd_valid;
    end
  end

  hsb_clock_gate u_gate_wr_in (
    .clk         (core_clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (wr_in_clk)
  );

  always_ff @(posedge wr_in_clk) begin
    wr_in_request <= {wr_op, wr_addr, wr_exp, wr_mask, wr_old, wr_data};
  end

  hsb_clock_gate u_gate_rd_in (
    .clk         (core_clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (rd_in_clk)
  );

  always_ff @(posedge rd_in_clk) begin
    rd_in_addr <= rd_addr;
    rd_in_exp <= rd_exp;
    rd_in_mask <= rd_mask;
  end

  // companding tables, static while the bank holds data
  always_ff @(posedge core_clk) begin
    magnitude_table <= cfg_expand;
    thresh_table <= cfg_thresh;
  end

  // request queue
  hsb_bank_queue #(
    .WIDTH (REQUEST_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (wr_in_valid),
    .push_data   (wr_in_request),
    .pop         (head_issue),
    .valid       (queue_valid),
    .entries     (queue_entries)
  );

  assign {head_op, head_addr, head_exp, head_mask, head_old, head_data} = queue_entries[REQUEST_W-1:0];

  // A: port arbitration
  hsb_bank_arbiter #(
    .WB_DEPTH (WB_DEPTH)
  ) u_arbiter (
    .readout_valid (rd_in_valid),
    .readout_addr  (rd_in_addr),
    .head_valid    (queue_valid[0]),
    .head_op       (head_op),
    .head_addr     (head_addr),
    .flight_valid  (flight_valid),
    .flight_addr   (flight_addr),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .head_issue    (head_issue),
    .writeback     (writeback),
    .port_read     (port_read),
    .port_enable   (port_enable),
    .port_addr     (port_addr)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_ce
    assign sram_ce[m] = port_enable & (port_addr[BANK_ADDR_W-1 -: 3] == 3'(m));
  end

  // SRAMs
  hsb_sram u_sram0 (
    .clk   (core_clk),
    .ce    (sram_ce[0]),
    .we    (writeback),
    .addr  (port_addr[7:0]),
    .wdata (wb_word),
    .rdata (sram_rdata[0])
  );

  hsb_sram u_sram1 (
    .clk   (core_clk),
    .ce    (sram_ce[1]),
    .we    (writeback),
    .addr  (port_addr[7:0]),
    .wdata (wb_word),
    .rdata (sram_rdata[1])
  );

  hsb_sram u_sram2 (
    .clk   (core_clk),
    .ce    (sram_ce[2]),
    .we    (writeback),
    .addr  (port_addr[7:0]),
    .wdata (wb_word),
    .rdata (sram_rdata[2])
  );

  hsb_sram u_sram3 (
    .clk   (core_clk),
    .ce    (sram_ce[3]),
    .we    (writeback),
    .addr  (port_addr[7:0]),
    .wdata (wb_word),
    .rdata (sram_rdata[3])
  );

  hsb_sram u_sram4 (
    .clk   (core_clk),
    .ce    (sram_ce[4]),
    .we    (writeback),
    .addr  (port_addr[7:0]),
    .wdata (wb_word),
    .rdata (sram_rdata[4])
  );

  hsb_sram u_sram5 (
    .clk   (core_clk),
    .ce    (sram_ce[5]),
    .we    (writeback),
    .addr  (port_addr[7:0]),
    .wdata (wb_word),
    .rdata (sram_rdata[5])
  );

  hsb_sram u_sram6 (
    .clk   (core_clk),
    .ce    (sram_ce[6]),
    .we    (writeback),
    .addr  (port_addr[7:0]),
    .wdata (wb_word),
    .rdata (sram_rdata[6])
  );

  hsb_sram u_sram7 (
    .clk   (core_clk),
    .ce    (sram_ce[7]),
    .we    (writeback),
    .addr  (port_addr[7:0]),
    .wdata (wb_word),
    .rdata (sram_rdata[7])
  );

  // R: word select and forwarding
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= port_read;
    end
  end

  hsb_clock_gate u_gate_read (
    .clk         (core_clk),
    .enable      (port_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= port_addr;
  end

  assign read_word = forward_hit ? forward_word : sram_rdata[read_addr[BANK_ADDR_W-1 -: 3]];

  hsb_clock_gate u_gate_word (
    .clk         (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    stored_word <= read_word;
  end

  // expansion shared by C1 and O, which never hold a read word in the same cycle
  hsb_bank_expand u_expand (
    .word            (stored_word),
    .magnitude_table (magnitude_table),
    .value           (stored_value)
  );

  // R, C1, C2
  hsb_bank_combine u_combine (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .issue        (head_issue),
    .op           (head_op),
    .addr         (head_addr),
    .exp          (head_exp),
    .mask         (head_mask),
    .old          (head_old),
    .data         (head_data),
    .stored_word  (stored_word),
    .stored_value (stored_value),
    .thresh       (thresh_table),
    .flight_valid (flight_valid),
    .flight_addr  (flight_addr),
    .push         (push),
    .push_addr    (push_addr),
    .push_word    (push_word)
  );

  // W
  hsb_bank_wbuf #(
    .DEPTH (WB_DEPTH)
  ) u_wbuf (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .push         (push),
    .push_addr    (push_addr),
    .push_word    (push_word),
    .pop          (writeback),
    .valid        (wb_valid),
    .head_addr    (wb_addr),
    .head_word    (wb_word),
    .forward_addr (read_addr),
    .forward_hit  (forward_hit),
    .forward_word (forward_word)
  );

  // one credit for each request that entered the write buffer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_credit <= 1'b0;
    end else begin
      wr_credit <= push;
    end
  end

  // R, O and the response register
  hsb_bank_readout u_readout (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .request      (rd_in_valid),
    .exp          (rd_in_exp),
    .mask         (rd_in_mask),
    .stored_value (stored_value),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data)
  );

endmodule
