// Restoring divider for the stream setup, one quotient bit a cycle
module hsb_stream_div #(
  parameter int DW = 18,
  parameter int VW = 15
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [DW-1:0] dividend,
  input  logic [VW-1:0] divisor,
  output logic          busy,
  output logic [DW-1:0] quotient,
  output logic [VW-1:0] remainder
);

  localparam int CW = $clog2(DW + 1);

  logic [CW-1:0] count;
  logic [VW-1:0] partial;
  logic [DW-1:0] shifter;
  logic [VW+1:0] trial;
  logic [VW-1:0] held;

  assign trial = {1'b0, partial, shifter[DW-1]} - {2'b00, held};
  assign busy = (count != '0);
  assign quotient = shifter;
  assign remainder = partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= CW'(DW);
    end else if (busy) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      partial <= '0;
      shifter <= dividend;
      held <= divisor;
    end else if (busy) begin
      if (trial[VW+1]) begin
        partial <= {partial[VW-2:0], shifter[DW-1]};
      end else begin
        partial <= trial[VW-1:0];
      end
      shifter <= {shifter[DW-2:0], ~trial[VW+1]};
    end
  end

endmodule
