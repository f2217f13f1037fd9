// Power-up from an all-unknown state: both resets at their minimum length, then every control
// output of the top and of the partitions must be known in every cycle after its domain's reset.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 3000;
  localparam int CORE_CONTROLS = 10 + 8 * 2 + 4 * 4;
  localparam int RING_CONTROLS = 2;

  real core_half_ns = 0.345;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [3:0] llr_ready;
  logic desc_ready;
  logic mac_evt_valid;
  logic [31:0] mac_evt_data;
  logic rd_req_ready;
  logic rd_rsp_valid;
  logic rd_rsp_last;
  logic rd_rsp_miss;
  logic [767:0] rd_rsp_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [35:0] ring_out_data;
  logic [15:0] scan_out;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
  end

  always #(core_half_ns) core_clk = ~core_clk;

  // The ring clock's phase keeps its edges away from the core's.
  initial begin
    #1.1;
    forever #2 ring_clk = ~ring_clk;
  end

  umbrail_hsb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out),
    .llr0_valid(1'b0),
    .llr0_ready(llr_ready[0]),
    .llr0_data(128'b0),
    .llr0_first(1'b0),
    .llr0_geom(38'b0),
    .llr1_valid(1'b0),
    .llr1_ready(llr_ready[1]),
    .llr1_data(128'b0),
    .llr1_first(1'b0),
    .llr1_geom(38'b0),
    .llr2_valid(1'b0),
    .llr2_ready(llr_ready[2]),
    .llr2_data(128'b0),
    .llr2_first(1'b0),
    .llr2_geom(38'b0),
    .llr3_valid(1'b0),
    .llr3_ready(llr_ready[3]),
    .llr3_data(128'b0),
    .llr3_first(1'b0),
    .llr3_geom(38'b0),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(64'b0),
    .mac_evt_valid(mac_evt_valid),
    .mac_evt_data(mac_evt_data),
    .rd_req_valid(1'b0),
    .rd_req_ready(rd_req_ready),
    .rd_req_data(28'b0),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_last(rd_rsp_last),
    .rd_rsp_miss(rd_rsp_miss),
    .rd_rsp_data(rd_rsp_data),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(36'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data)
  );

  // control outputs by domain
  wire [CORE_CONTROLS-1:0] core_controls = {
    llr_ready, desc_ready, mac_evt_valid, rd_req_ready, rd_rsp_valid, rd_rsp_last, rd_rsp_miss,
    dut.u_bank0.wr_credit, dut.u_bank0.rsp_valid, dut.u_bank1.wr_credit, dut.u_bank1.rsp_valid,
    dut.u_bank2.wr_credit, dut.u_bank2.rsp_valid, dut.u_bank3.wr_credit, dut.u_bank3.rsp_valid,
    dut.u_bank4.wr_credit, dut.u_bank4.rsp_valid, dut.u_bank5.wr_credit, dut.u_bank5.rsp_valid,
    dut.u_bank6.wr_credit, dut.u_bank6.rsp_valid, dut.u_bank7.wr_credit, dut.u_bank7.rsp_valid,
    dut.u_stream0.llr_ready, dut.u_stream0.bind_req, dut.u_stream0.done_valid, dut.u_stream0.req_valid,
    dut.u_stream1.llr_ready, dut.u_stream1.bind_req, dut.u_stream1.done_valid, dut.u_stream1.req_valid,
    dut.u_stream2.llr_ready, dut.u_stream2.bind_req, dut.u_stream2.done_valid, dut.u_stream2.req_valid,
    dut.u_stream3.llr_ready, dut.u_stream3.bind_req, dut.u_stream3.done_valid, dut.u_stream3.req_valid
  };
  wire [RING_CONTROLS-1:0] ring_controls = {ring_in_ready, ring_out_valid};

  string core_names [CORE_CONTROLS];
  string ring_names [RING_CONTROLS] = '{"ring_in_ready", "ring_out_valid"};

  initial begin
    automatic string top [10] = '{"llr3_ready", "llr2_ready", "llr1_ready", "llr0_ready", "desc_ready", "mac_evt_valid",
                       "rd_req_ready", "rd_rsp_valid", "rd_rsp_last", "rd_rsp_miss"};
    automatic int index = 0;
    foreach (top[name])
      core_names[index++] = top[name];
    for (int bank = 0; bank < 8; bank++) begin
      core_names[index++] = $sformatf("u_bank%0d.wr_credit", bank);
      core_names[index++] = $sformatf("u_bank%0d.rsp_valid", bank);
    end
    for (int stream = 0; stream < 4; stream++) begin
      core_names[index++] = $sformatf("u_stream%0d.llr_ready", stream);
      core_names[index++] = $sformatf("u_stream%0d.bind_req", stream);
      core_names[index++] = $sformatf("u_stream%0d.done_valid", stream);
      core_names[index++] = $sformatf("u_stream%0d.req_valid", stream);
    end
  end

  int core_errors = 0;
  int ring_errors = 0;
  logic core_done = 1'b0;
  logic ring_done = 1'b0;

  // Each pin is low from power-up for the minimum number of its own clock's edges. With
  // +reset=together the core pin rises with the ring pin instead, as a board would hold both.
  initial begin
    string order;
    if ($value$plusargs("reset=%s", order) && order == "together") begin
      wait (ring_rst_n);
      @(negedge core_clk);
    end else begin
      repeat (RESET_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Bit i of the vectors is name CORE_CONTROLS-1-i, because the concatenation lists the first name
  // at the top.
  initial begin
    automatic int first_ready = -1;
    wait (core_rst_n);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int bit_index = 0; bit_index < CORE_CONTROLS; bit_index++) begin
        if ($isunknown(core_controls[bit_index])) begin
          if (core_errors < 20)
            $error("core cycle %0d after reset: %s is %b", cycle, core_names[CORE_CONTROLS - 1 - bit_index],
                   core_controls[bit_index]);
          core_errors++;
        end
      end
      if (first_ready < 0 && desc_ready === 1'b1)
        first_ready = cycle;
    end
    $display("core domain: %0d cycles checked, %0d unknown control outputs, desc_ready %0s", CHECK_CYCLES, core_errors,
             first_ready < 0 ? "never high" : $sformatf("first high %0d cycles after reset", first_ready));
    core_done = 1'b1;
  end

  initial begin
    wait (ring_rst_n);
    for (int cycle = 0; cycle < CHECK_CYCLES * 690 / 4000; cycle++) begin
      @(negedge ring_clk);
      for (int bit_index = 0; bit_index < RING_CONTROLS; bit_index++) begin
        if ($isunknown(ring_controls[bit_index])) begin
          if (ring_errors < 20)
            $error("ring cycle %0d after reset: %s is %b", cycle, ring_names[RING_CONTROLS - 1 - bit_index],
                   ring_controls[bit_index]);
          ring_errors++;
        end
      end
    end
    $display("ring domain: %0d cycles checked, %0d unknown control outputs", CHECK_CYCLES * 690 / 4000, ring_errors);
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    if (core_errors + ring_errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("%0d unknown control outputs after reset", core_errors + ring_errors);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
