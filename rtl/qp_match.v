module qp_match (
  input              clk,
  input              rst,
  input              scan_en,

  input              p0_valid,
  input              p0_packet,
  input              p0_configuration,
  input              p0_qp_write,
  input              p0_qp_read,
  input              p0_region_write,
  input              p0_region_read,
  input      [15:0]  p0_address_first,
  input      [7:0]   p0_opcode,
  input      [23:0]  p0_qpn,
  input      [23:0]  p0_psn,
  input      [5:0]   p0_index,
  input      [31:0]  p0_word0,
  input      [63:0]  p0_word1,
  input      [38:0]  p0_region_length,
  input              p0_region_valid,
  input      [63:0]  p0_virtual_address,
  input      [31:0]  p0_remote_key,
  input      [31:0]  p0_dma_length,

  output reg         p1_valid,
  output reg         p1_packet,
  output             p1_track,
  output             p1_multiple,
  output reg         p1_response,
  output     [5:0]   p1_row,
  output reg [7:0]   p1_opcode,
  output reg [23:0]  p1_psn,
  output     [7:0]   p1_syndrome,
  output reg [63:0]  p1_address,
  output reg [31:0]  p1_key,
  output reg [31:0]  p1_dma_length,
  output     [2:0]   p1_mtu_code,
  output reg         p1_row_clear,
  output reg         p1_region_write,
  output reg [38:0]  p1_region_length,
  output reg         p1_region_valid,
  output reg         p1_region_read,
  output     [37:0]  p1_qp_read_data
);

// request opcodes 0x00 to 0x0C, 0x13, 0x14, 0x16, 0x17, 0x1C, 0x1D and responses 0x0D to 0x12
wire reliable_opcode = (p0_opcode <= 8'h14) | (p0_opcode == 8'h16) | (p0_opcode == 8'h17) |
                       (p0_opcode == 8'h1C) | (p0_opcode == 8'h1D);
wire response_opcode = (p0_opcode >= 8'h0D) & (p0_opcode <= 8'h12);

// P1 descriptor register
reg p1_candidate;

always @(posedge clk) begin
  if (rst) begin
    p1_valid <= 1'b0;
    p1_packet <= 1'b0;
    p1_candidate <= 1'b0;
    p1_response <= 1'b0;
    p1_row_clear <= 1'b0;
    p1_region_write <= 1'b0;
    p1_region_read <= 1'b0;
  end else begin
    p1_valid <= p0_valid;
    p1_packet <= p0_packet;
    p1_candidate <= p0_packet & reliable_opcode;
    p1_response <= p0_packet & response_opcode;
    p1_row_clear <= p0_qp_write;
    p1_region_write <= p0_region_write;
    p1_region_read <= p0_region_read;
  end
end

always @(posedge clk) begin
  p1_opcode <= p0_opcode;
  p1_psn <= p0_psn;
  p1_address <= p0_configuration ? p0_word1 : p0_virtual_address;
  p1_key <= p0_configuration ? p0_word0 : p0_remote_key;
  p1_dma_length <= p0_dma_length;
  p1_region_length <= p0_region_length;
  p1_region_valid <= p0_region_valid;
end

assign p1_syndrome = p1_address[7:0];

// qp table and P0 compares
// The compare runs in P0 against the table as it will be after the QP
// write now in P1, so P1 only picks the lowest hit. A QP write or read
// loads the one-hot of its index instead, which then selects the entry.
// The address index of an entry is decoded from its own flops and selects
// from the one-hot address hit, which keeps an encoder and a compare off
// the P0 path.
reg  [63:0] match;
wire [63:0] match_next;
wire [37:0] qp_entry [0:63];

wire [37:0] table_data = rst ? 38'd0 : p1_address[37:0];
wire [15:0] written_index = 16'd1 << p1_address[27:24];
wire        written_hit = p1_address[37] & (p1_address[23:0] == p0_qpn) & (|(written_index & p0_address_first));

genvar i;
generate
  for (i = 0; i < 64; i = i + 1) begin : table_entry
    localparam [5:0] INDEX = i;

    reg  [37:0] entry;
    wire        entry_clock;
    wire        write = p1_row_clear & match[i];
    wire [15:0] stored_index = 16'd1 << entry[27:24];
    wire        stored_hit = entry[37] & (entry[23:0] == p0_qpn) & (|(stored_index & p0_address_first));
    wire        hit = write ? written_hit : stored_hit;

    clock_gate entry_gate (
      .clock(clk),
      .enable(rst | write),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always @(posedge entry_clock) begin
      entry <= table_data;
    end

    assign qp_entry[i] = entry;
    assign match_next[i] = p0_packet ? hit : ((p0_qp_write | p0_qp_read) & (p0_index == INDEX));
  end
endgenerate

always @(posedge clk) begin
  if (rst)
    match <= 64'd0;
  else
    match <= match_next;
end

// lowest hit, its row and MTU code
// A radix-4 priority tree picks the lowest hit and carries its row, so the
// P1 row that addresses the 64x64 macros passes three select levels. Each
// leaf holds the row the entry stands for: its own index for a request and
// for a QP write or read, its peer row for a response.
localparam LEAF = 9;

wire [64*LEAF-1:0] leaf_data;
wire [16*LEAF-1:0] level1_data;
wire [15:0]        level1_any;
wire [15:0]        level1_several;
wire [4*LEAF-1:0]  level2_data;
wire [3:0]         level2_any;
wire [3:0]         level2_several;
wire [LEAF-1:0]    picked;
wire               picked_any;
wire               picked_several;

generate
  for (i = 0; i < 64; i = i + 1) begin : leaf
    localparam [5:0] INDEX = i;

    assign leaf_data[i*LEAF +: LEAF] = {(p1_response ? qp_entry[i][33:28] : INDEX), qp_entry[i][36:34]};
  end

  for (i = 0; i < 16; i = i + 1) begin : level1
    first_of_four #(.WIDTH(LEAF)) node (
      .valid(match[4*i +: 4]),
      .several_below(4'd0),
      .data(leaf_data[4*i*LEAF +: 4*LEAF]),
      .any(level1_any[i]),
      .several(level1_several[i]),
      .first(level1_data[i*LEAF +: LEAF])
    );
  end

  for (i = 0; i < 4; i = i + 1) begin : level2
    first_of_four #(.WIDTH(LEAF)) node (
      .valid(level1_any[4*i +: 4]),
      .several_below(level1_several[4*i +: 4]),
      .data(level1_data[4*i*LEAF +: 4*LEAF]),
      .any(level2_any[i]),
      .several(level2_several[i]),
      .first(level2_data[i*LEAF +: LEAF])
    );
  end
endgenerate

first_of_four #(.WIDTH(LEAF)) level3 (
  .valid(level2_any),
  .several_below(level2_several),
  .data(level2_data),
  .any(picked_any),
  .several(picked_several),
  .first(picked)
);

assign p1_track = p1_candidate & picked_any;
assign p1_multiple = picked_several;
assign p1_row = picked[8:3];
assign p1_mtu_code = picked[2:0];

// qp read, whose match is the one-hot of its index
reg [37:0] read_data;
integer n;

always @(*) begin
  read_data = 38'd0;
  for (n = 0; n < 64; n = n + 1)
    read_data = read_data | ({38{match[n]}} & qp_entry[n]);
end

assign p1_qp_read_data = read_data;

endmodule
