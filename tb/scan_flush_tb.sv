`timescale 1ns/1ps

module scan_flush_tb;

  localparam CHAINS = 16;
  localparam HEADER_BITS = 16;
  localparam TAIL_BITS = 64;

  // 100 MHz, the shift rate of the scan_shift mode
  localparam real PERIOD = 10.0;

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

  integer length [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer longest;
  integer shortest;
  integer total_bits;
  integer cycle;
  integer chain;
  integer errors;

  // a marker with the chain number, so that crossed chains differ, then 0011 repeated
  function stream_bit(input integer chain_index, input integer index);
    reg [HEADER_BITS-1:0] header;
    begin
      header = {4'b1110, chain_index[3:0], ~chain_index[3:0], 4'b0100};
      if (index < HEADER_BITS)
        stream_bit = header[HEADER_BITS - 1 - index];
      else
        stream_bit = ((index - HEADER_BITS) % 4) >= 2;
    end
  endfunction

  // flop count of every chain, from the stitcher's hand-off
  task read_chains;
    reg [8*1024-1:0] path;
    reg [8*1024-1:0] line;
    reg [8*512-1:0]  instance_name;
    reg [8*64-1:0]   cell_name;
    reg [8*64-1:0]   branch;
    integer file;
    integer fields;
    integer number;
    integer chain_index;
    integer position;
    begin
      if (!$value$plusargs("chains=%s", path)) begin
        $display("scan_flush: FAIL, no +chains=FILE given");
        $finish;
      end
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("scan_flush: FAIL, cannot read %0s", path);
        $finish;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        length[chain] = 0;
      number = 0;
      while ($fgets(line, file) != 0) begin
        number = number + 1;
        if (first_char(line) != "#" && first_char(line) != "\n" && first_char(line) != 0) begin
          fields = $sscanf(line, "%d %d %s %s %s", chain_index, position, instance_name, cell_name, branch);
          if (fields != 5 || chain_index < 0 || chain_index >= CHAINS) begin
            $display("scan_flush: FAIL, line %0d of %0s not parsed", number, path);
            $finish;
          end
          if (branch != "lockup")
            length[chain_index] = length[chain_index] + 1;
        end
      end
      $fclose(file);
    end
  endtask

  function [7:0] first_char(input [8*1024-1:0] text);
    integer index;
    begin
      first_char = 0;
      for (index = 0; index < 1024; index = index + 1)
        if (text[8*index +: 8] != 0)
          first_char = text[8*index +: 8];
    end
  endfunction

  task check_outputs;
    reg expected;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= length[chain]) begin
          expected = stream_bit(chain, cycle - length[chain]) ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("chain %0d: shift %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
    end
  endtask

  initial begin
    read_chains;
    longest = 0;
    shortest = 1 << 30;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
    end
    if (shortest == 0) begin
      $display("scan_flush: FAIL, a chain of the hand-off has no flop");
      $finish;
    end
    total_bits = longest + HEADER_BITS + TAIL_BITS;

    // test mode, shift, TAP held in reset
    core_clk = 1'b0;
    rst_n = 1'b1;
    s_axis_tdata = 512'd0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 16'd0;
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tap_trst_n = 1'b0;

    // outputs sampled and inputs changed in the middle of the low phase
    for (cycle = 0; cycle <= total_bits; cycle = cycle + 1) begin
      #(PERIOD / 4);
      check_outputs;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream_bit(chain, cycle);
      #(PERIOD / 4);
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
    end

    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d  %4d flops  %0s  %0d mismatches", chain, length[chain],
               length[chain][0] ? "inverted" : "true    ", mismatches[chain]);
      if (mismatches[chain] != 0)
        errors = errors + 1;
    end
    if (errors == 0)
      $display("scan_flush: PASS, %0d chains of %0d to %0d flops, %0d bits shifted", CHAINS, shortest, longest,
               total_bits);
    else
      $display("scan_flush: FAIL, %0d chains deliver a wrong or unknown bit", errors);
    $finish;
  end

endmodule
