// Readout response: a register beside the gather for each bank's data, then the output register, which undoes the
// bank permutation and zeroes the lanes that hold no data. The bank registers take the west column's long wires out
// of the cycle of the permutation.
module hsb_gather
  import hsb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         beat_valid,
  input  logic                         beat_last,
  input  logic                         beat_miss,
  input  logic [2:0]                   beat_hash,
  input  logic [BANKS*LANES-1:0]       beat_mask,
  input  logic [BANKS*LANES*OUT_W-1:0] bank_rsp_data,
  output logic                         rd_rsp_valid,
  output logic                         rd_rsp_last,
  output logic                         rd_rsp_miss,
  output logic [BANKS*LANES*OUT_W-1:0] rd_rsp_data
);

  localparam int GROUP_BITS = LANES * OUT_W;

  logic [BANKS*LANES*OUT_W-1:0] bank_data;
  logic [BANKS*LANES*OUT_W-1:0] data_next;

  always_ff @(posedge clk) begin
    bank_data <= bank_rsp_data;
  end

  // lane group g comes from bank g ^ hash; a miss carries an empty mask
  always_comb begin
    logic select;
    data_next = '0;
    for (int group = 0; group < BANKS; group++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        select = 3'(group ^ bank) == beat_hash;
        for (int lane = 0; lane < LANES; lane++) begin
          if (select && beat_mask[group*LANES+lane]) begin
            data_next[group*GROUP_BITS+lane*OUT_W +: OUT_W] = bank_data[bank*GROUP_BITS+lane*OUT_W +: OUT_W];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_rsp_valid <= 1'b0;
      rd_rsp_last <= 1'b0;
      rd_rsp_miss <= 1'b0;
    end else begin
      rd_rsp_valid <= beat_valid;
      rd_rsp_last <= beat_valid && beat_last;
      rd_rsp_miss <= beat_valid && beat_miss;
    end
  end

  always_ff @(posedge clk) begin
    rd_rsp_data <= data_next;
  end

endmodule
