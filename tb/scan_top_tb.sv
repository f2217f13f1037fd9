// Scan shift through the top's sixteen chains: 0 to 14 on core_clk, 15 on ring_clk.
`timescale 1ns/1ps
module scan_top_tb;

  localparam int CHAINS = 16;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  // both clocks at the shift rate of 100 MHz, a quarter period apart
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // functional inputs stay open: the shift must not depend on them
  umbrail_hsb dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clk(chain == CHAINS - 1 ? ring_clk : core_clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .errors(errors[chain])
    );
  end

  initial begin
    int total;
    wait (&done);
    total = 0;
    foreach (errors[chain])
      total += errors[chain];
    if (total == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d errors over %0d chains", total, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
