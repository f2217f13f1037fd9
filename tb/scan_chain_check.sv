// One scan chain in shift: a sparse known pattern in at scan_in, checked at scan_out.
module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int PATTERN_BITS = 512
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  int length;
  int invert;
  int seed;
  bit pattern [PATTERN_BITS];

  // Edges before the pattern shift in unknowns, which the check below counts on.
  initial begin
    scan_in = 1'bx;
    done = 1'b0;
    errors = 0;
    if (!$value$plusargs($sformatf("length%0d=%%d", CHAIN), length) ||
        !$value$plusargs($sformatf("invert%0d=%%d", CHAIN), invert)) begin
      $error("chain %0d: no +length%0d or +invert%0d", CHAIN, CHAIN, CHAIN);
      errors = 1;
      done = 1'b1;
    end else begin
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed + CHAIN));

      // A few ones and pairs lead a sparse random tail, so that few flops toggle in a cycle.
      foreach (pattern[index])
        pattern[index] = index < 8 ? 8'b1000_1101 >> index : ($urandom % 32 == 0);
      run();
    end
  end

  task automatic run();
    bit expected;
    int checked = 0;

    @(negedge clk);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < length + PATTERN_BITS + 2; cycle++) begin
      @(posedge clk);
      @(negedge clk);

      // the flops start unknown, so nothing known may come out before the chain's length
      if (cycle < length - 1) begin
        if (!$isunknown(scan_out)) begin
          if (errors < 10)
            $error("chain %0d: scan_out known (%b) after %0d edges, before the chain's %0d", CHAIN, scan_out,
                   cycle + 1, length);
          errors++;
        end
      end else begin
        expected = (cycle - length + 1 < PATTERN_BITS ? pattern[cycle - length + 1] : 1'b0) ^ invert[0];
        checked++;
        if (scan_out !== expected) begin
          if (errors < 10)
            $error("chain %0d: scan_out %b after %0d edges, expected %b", CHAIN, scan_out, cycle + 1, expected);
          errors++;
        end
      end
      scan_in = cycle + 1 < PATTERN_BITS ? pattern[cycle + 1] : 1'b0;
    end
    $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d errors", CHAIN, length,
             invert ? "inverting" : "not inverting", checked, errors);
    done = 1'b1;
  endtask

endmodule
