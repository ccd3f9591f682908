`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real TCK_PERIOD = 40.0;
  localparam RESET_CYCLES = 4;
  localparam CYCLES = 300;

  // s_axis_tready rises within four cycles of the release
  localparam CORE_LATENCY = 4;

  reg          core_clk;
  reg          rst_n;
  reg  [511:0] s_axis_tdata;
  reg          s_axis_tvalid;
  wire         s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire         m_axis_tvalid;
  reg          m_axis_tready;
  reg          scan_en;
  reg          scan_mode;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  reg          tap_tck;
  reg          tap_tms;
  reg          tap_tdi;
  reg          tap_trst_n;
  wire         tap_tdo;
  wire         tap_tdo_en;

  kielder_mra dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en)
  );

  // control outputs; the top has no tlast, interrupt or done port
  wire [17:0] core_controls = {s_axis_tready, m_axis_tvalid, scan_out};
  wire [1:0]  tap_controls = {tap_tdo, tap_tdo_en};

  integer cycle;
  integer index;
  integer unknown_samples;
  integer first_unknown [0:19];
  integer count_unknown [0:19];

  function [8*16-1:0] control_name(input integer control);
    begin
      case (control)
        17:      control_name = "s_axis_tready";
        16:      control_name = "m_axis_tvalid";
        18:      control_name = "tap_tdo";
        19:      control_name = "tap_tdo_en";
        default: control_name = "scan_out";
      endcase
    end
  endfunction

  task sample(input integer control, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (count_unknown[control] == 0)
          first_unknown[control] = cycle;
        count_unknown[control] = count_unknown[control] + 1;
        unknown_samples = unknown_samples + 1;
      end
    end
  endtask

  always #(TCK_PERIOD / 2) tap_tck = ~tap_tck;

  // TAP reset for one TCK period, with TMS high as it ends
  initial begin
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tap_trst_n = 1'b0;
    #(TCK_PERIOD);
    tap_trst_n = 1'b1;
  end

  initial begin
    core_clk = 1'b0;
    rst_n = 1'b0;
    s_axis_tdata = 512'd0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'd0;
    unknown_samples = 0;
    for (index = 0; index < 20; index = index + 1)
      count_unknown[index] = 0;

    // core reset for the minimum of four rising edges, released mid-cycle
    for (cycle = 1 - RESET_CYCLES; cycle < CORE_LATENCY + CYCLES; cycle = cycle + 1) begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      if (cycle == 0)
        rst_n = 1'b1;

      // the TAP outputs are defined from the start of its reset
      for (index = 0; index < 2; index = index + 1)
        sample(18 + index, tap_controls[1 - index]);
      if (cycle >= CORE_LATENCY)
        for (index = 0; index < 18; index = index + 1)
          sample(index, core_controls[index]);
    end

    for (index = 0; index < 20; index = index + 1)
      if (count_unknown[index] != 0) begin
        if (index < 16)
          $display("scan_out[%0d] unknown in %0d samples from cycle %0d", index, count_unknown[index],
                   first_unknown[index]);
        else
          $display("%0s unknown in %0d samples from cycle %0d", control_name(index), count_unknown[index],
                   first_unknown[index]);
      end
    if (unknown_samples == 0)
      $display("xcheck: PASS, 20 control outputs known for %0d cycles after reset", CYCLES);
    else
      $display("xcheck: FAIL, %0d unknown samples of control outputs", unknown_samples);
    $finish;
  end

endmodule
