// Port arbitration at stage A. A readout takes the port whenever it asks. Otherwise
// the queue head reads for a combine if it matches no request in R, C1 or C2 and the
// write buffer has room for it counting those requests; failing that the oldest
// buffered word is written back. A write without reading passes A without the port.
module hsb_bank_arbiter
  import hsb_pkg::*;
#(
  parameter int WB_DEPTH = 4
) (
  input  logic                        readout_valid,
  input  logic [BANK_ADDR_W-1:0]      readout_addr,
  input  logic                        head_valid,
  input  logic                        head_op,
  input  logic [BANK_ADDR_W-1:0]      head_addr,
  input  logic [2:0]                  flight_valid,
  input  logic [2:0][BANK_ADDR_W-1:0] flight_addr,
  input  logic [WB_DEPTH-1:0]         wb_valid,
  input  logic [BANK_ADDR_W-1:0]      wb_addr,
  output logic                        head_issue,
  output logic                        writeback,
  output logic                        port_read,
  output logic                        port_enable,
  output logic [BANK_ADDR_W-1:0]      port_addr
);

  localparam int COUNT_W = $clog2(WB_DEPTH + 4);

  logic [COUNT_W-1:0] occupancy;
  logic               room;
  logic               hazard;
  logic               ready;
  logic               combine_read;

  // buffered words plus requests that will reach the buffer
  always_comb begin
    occupancy = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      occupancy = occupancy + COUNT_W'(wb_valid[i]);
    end
    for (int k = 0; k < 3; k++) begin
      occupancy = occupancy + COUNT_W'(flight_valid[k]);
    end
  end

  assign room = occupancy < COUNT_W'(WB_DEPTH);

  // same word still in flight
  always_comb begin
    hazard = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (flight_valid[k] && flight_addr[k] == head_addr) begin
        hazard = 1'b1;
      end
    end
  end

  assign ready = head_valid & ~hazard;

  // priority: readout, forced write-back, combine read, write-back
  assign combine_read = ~readout_valid & ready & head_op & room;
  assign writeback = ~readout_valid & wb_valid[0] & ~combine_read;
  assign head_issue = head_op ? combine_read : ready & (room | writeback);

  assign port_read = readout_valid | combine_read;
  assign port_enable = port_read | writeback;

  always_comb begin
    if (readout_valid) begin
      port_addr = readout_addr;
    end else if (combine_read) begin
      port_addr = head_addr;
    end else begin
      port_addr = wb_addr;
    end
  end

endmodule
