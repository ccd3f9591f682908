module kielder_mra (
  input          core_clk,
  input          rst_n,

  input  [511:0] s_axis_tdata,
  input          s_axis_tvalid,
  output         s_axis_tready,

  output [511:0] m_axis_tdata,
  output         m_axis_tvalid,
  input          m_axis_tready,

  input          scan_en,
  input          scan_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  input          tap_tck,
  input          tap_tms,
  input          tap_tdi,
  input          tap_trst_n,
  output         tap_tdo,
  output         tap_tdo_en
);

localparam SLOTS = 16;

// A credit leaves the counter one cycle before its descriptor is accepted
// and is counted again 13 cycles later (ten to the output register, two
// back to the west edge), so 13 entries keep one descriptor per cycle.
localparam BUFFER_DEPTH = 13;

// chains are stitched after placement
assign scan_out = 16'd0;

// core reset
wire rst;
wire rst_next;

reset_sync reset_sync (
  .clk(core_clk),
  .rst_n_async(rst_n),
  .scan_mode(scan_mode),
  .rst(rst),
  .rst_next(rst_next)
);

// P0
wire         bist_hold;
wire         output_stall;
wire         credit_return;
wire         p0_valid;
wire [383:0] p0_data;
wire [15:0]  p0_address_first;
wire [32:0]  address_read_data;
wire         p0_address_write;

ingress #(.CREDITS(BUFFER_DEPTH)) ingress (
  .clk(core_clk),
  .rst(rst),
  .scan_en(scan_en),
  .s_axis_tdata(s_axis_tdata[383:0]),
  .s_axis_tvalid(s_axis_tvalid),
  .s_axis_tready(s_axis_tready),
  .hold(bist_hold | rst_next | output_stall),
  .credit_return(credit_return),
  .address_write(p0_address_write),
  .address_read_data(address_read_data),
  .p0_valid(p0_valid),
  .p0_data(p0_data),
  .p0_address_first(p0_address_first)
);

// configuration
wire        p0_configuration;
wire        p0_packet;
wire        p0_qp_write;
wire        p0_qp_read;
wire        p0_region_write;
wire        p0_region_read;
wire [37:0] p1_qp_read_data;
wire [37:0] p2_reply;

config_unit #(.SLOTS(SLOTS)) config_unit (
  .clk(core_clk),
  .rst(rst),
  .p0_valid(p0_valid),
  .p0_type(p0_data[7:0]),
  .p0_operation(p0_data[15:8]),
  .p0_index(p0_data[31:16]),
  .p0_word0_lsb(p0_data[32]),
  .p0_configuration(p0_configuration),
  .p0_packet(p0_packet),
  .p0_address_write(p0_address_write),
  .p0_qp_write(p0_qp_write),
  .p0_qp_read(p0_qp_read),
  .p0_region_write(p0_region_write),
  .p0_region_read(p0_region_read),
  .address_read_data(address_read_data),
  .p1_qp_read_data(p1_qp_read_data),
  .p2_reply(p2_reply)
);

// P1
wire         p1_valid;
wire         p1_packet;
wire         p1_track;
wire         p1_multiple;
wire         p1_response;
wire [5:0]   p1_row;
wire [7:0]   p1_opcode;
wire [23:0]  p1_psn;
wire [7:0]   p1_syndrome;
wire [63:0]  p1_address;
wire [31:0]  p1_key;
wire [31:0]  p1_dma_length;
wire [2:0]   p1_mtu_code;
wire         p1_row_clear;
wire         p1_region_write;
wire [38:0]  p1_region_length;
wire         p1_region_valid;
wire         p1_region_read;

qp_match qp_match (
  .clk(core_clk),
  .rst(rst),
  .scan_en(scan_en),
  .p0_valid(p0_valid),
  .p0_packet(p0_packet),
  .p0_configuration(p0_configuration),
  .p0_qp_write(p0_qp_write),
  .p0_qp_read(p0_qp_read),
  .p0_region_write(p0_region_write),
  .p0_region_read(p0_region_read),
  .p0_address_first(p0_address_first),
  .p0_opcode(p0_data[15:8]),
  .p0_qpn(p0_data[71:48]),
  .p0_psn(p0_data[103:80]),
  .p0_index(p0_data[21:16]),
  .p0_word0(p0_data[63:32]),
  .p0_word1(p0_data[127:64]),
  .p0_region_length(p0_data[166:128]),
  .p0_region_valid(p0_data[191]),
  .p0_virtual_address(p0_data[167:104]),
  .p0_remote_key(p0_data[199:168]),
  .p0_dma_length(p0_data[231:200]),
  .p1_valid(p1_valid),
  .p1_packet(p1_packet),
  .p1_track(p1_track),
  .p1_multiple(p1_multiple),
  .p1_response(p1_response),
  .p1_row(p1_row),
  .p1_opcode(p1_opcode),
  .p1_psn(p1_psn),
  .p1_syndrome(p1_syndrome),
  .p1_address(p1_address),
  .p1_key(p1_key),
  .p1_dma_length(p1_dma_length),
  .p1_mtu_code(p1_mtu_code),
  .p1_row_clear(p1_row_clear),
  .p1_region_write(p1_region_write),
  .p1_region_length(p1_region_length),
  .p1_region_valid(p1_region_valid),
  .p1_region_read(p1_region_read),
  .p1_qp_read_data(p1_qp_read_data)
);

// BIST
wire         bist_request;
wire         bist_start;
wire         bist_done;
wire         bist_active;
wire         bist_clear;
wire         bist_read;
wire         bist_write;
wire [7:0]   bist_address;
wire         bist_pattern;
wire [13:0]  bist_fail;
wire [111:0] bist_fail_address;
wire [13:0]  status_fail;
wire [111:0] status_fail_address;

mbist_controller mbist_controller (
  .clk(core_clk),
  .rst(rst),
  .bist_request(bist_request),
  .bist_hold(bist_hold),
  .bist_start(bist_start),
  .bist_done(bist_done),
  .bist_active(bist_active),
  .bist_clear(bist_clear),
  .bist_read(bist_read),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_pattern(bist_pattern),
  .bist_fail(bist_fail),
  .bist_fail_address(bist_fail_address),
  .status_fail(status_fail),
  .status_fail_address(status_fail_address)
);

jtag_tap jtag_tap (
  .tap_tck(tap_tck),
  .tap_tms(tap_tms),
  .tap_tdi(tap_tdi),
  .tap_trst_n(tap_trst_n),
  .tap_tdo(tap_tdo),
  .tap_tdo_en(tap_tdo_en),
  .bist_request(bist_request),
  .bist_done(bist_done),
  .bist_fail(status_fail),
  .bist_fail_address(status_fail_address)
);

// P1 to P8
wire         p8_record_valid;
wire [127:0] p8_record;

lookup_pipeline #(.SLOTS(SLOTS)) lookup_pipeline (
  .clk(core_clk),
  .rst(rst),
  .p1_valid(p1_valid),
  .p1_packet(p1_packet),
  .p1_track(p1_track),
  .p1_multiple(p1_multiple),
  .p1_response(p1_response),
  .p1_row(p1_row),
  .p1_opcode(p1_opcode),
  .p1_psn(p1_psn),
  .p1_syndrome(p1_syndrome),
  .p1_address(p1_address),
  .p1_key(p1_key),
  .p1_dma_length(p1_dma_length),
  .p1_mtu_code(p1_mtu_code),
  .p1_row_clear(p1_row_clear),
  .p1_region_write(p1_region_write),
  .p1_region_length(p1_region_length),
  .p1_region_valid(p1_region_valid),
  .p1_region_read(p1_region_read),
  .bist_start(bist_start),
  .bist_active(bist_active),
  .bist_clear(bist_clear),
  .bist_read(bist_read),
  .bist_write(bist_write),
  .bist_address(bist_address),
  .bist_pattern(bist_pattern),
  .bist_fail(bist_fail),
  .bist_fail_address(bist_fail_address),
  .p8_record_valid(p8_record_valid),
  .p8_record(p8_record)
);

// descriptor buffer and output slice
wire         head_ready;
wire         head_valid;
wire [511:0] head_data;

descriptor_buffer #(.DEPTH(BUFFER_DEPTH)) descriptor_buffer (
  .clk(core_clk),
  .rst(rst),
  .scan_en(scan_en),
  .p0_valid(p0_valid),
  .p0_data(p0_data),
  .p1_valid(p1_valid),
  .p2_reply(p2_reply),
  .p8_record_valid(p8_record_valid),
  .p8_record(p8_record),
  .head_ready(head_ready),
  .head_valid(head_valid),
  .head_data(head_data),
  .credit_return(credit_return)
);

egress egress (
  .clk(core_clk),
  .rst(rst),
  .scan_en(scan_en),
  .in_valid(head_valid),
  .in_data(head_data),
  .in_ready(head_ready),
  .m_axis_tdata(m_axis_tdata),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready),
  .output_stall(output_stall)
);

endmodule
