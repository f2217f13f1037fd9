// Scan shift through the stream partition's netlist.
`timescale 1ns/1ps
module scan_stream_tb;

  logic clk = 1'b0;
  logic scan_in;
  logic scan_out;
  logic done;
  int errors;

  always #5 clk = ~clk;

  // functional inputs stay open: the shift must not depend on them
  hsb_stream dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_chain_check #(.CHAIN(0)) u_chain0 (.clk(clk), .scan_in(scan_in), .scan_out(scan_out), .done(done),
                                          .errors(errors));

  initial begin
    wait (done);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
