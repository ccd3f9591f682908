module sram_64x64 (
  input         clk,
  input         rst,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  input         bist_active,
  input         bist_clear,
  input         bist_read,
  input         bist_write,
  input  [7:0]  bist_address,
  input         bist_pattern,
  output        bist_fail,
  output [7:0]  bist_fail_address
);

// test multiplexers
// the engine sweeps 256 addresses, so the upper three quarters are skipped here
wire bist_in_range = (bist_address[7:6] == 2'b00);

wire        macro_read_enable   = bist_active ? (bist_read & bist_in_range) : read_enable;
wire [5:0]  macro_read_address  = bist_active ? bist_address[5:0] : read_address;
wire        macro_write_enable  = bist_active ? (bist_write & bist_in_range) : write_enable;
wire [5:0]  macro_write_address = bist_active ? bist_address[5:0] : write_address;
wire [63:0] macro_write_data    = bist_active ? {64{bist_pattern}} : write_data;
wire [63:0] macro_write_mask    = bist_active ? {64{1'b1}} : write_mask;

fakeregfile_64x64 macro (
  .rclk(clk),
  .ren_in(macro_read_enable),
  .raddr_in(macro_read_address),
  .rdata_out(read_data),
  .wclk(clk),
  .wen_in(macro_write_enable),
  .waddr_in(macro_write_address),
  .wdata_in(macro_write_data),
  .wmask_in(macro_write_mask)
);

// collar
reg       check;
reg       expected;
reg [7:0] check_address;
reg       fail;
reg [7:0] fail_address;

always @(posedge clk) begin
  if (rst)
    check <= 1'b0;
  else
    check <= bist_active & bist_read & bist_in_range;
  expected <= bist_pattern;
  check_address <= bist_address;
end

// Synthesis merges the expected flops of all 14 collars into one, so the
// pattern only picks between the two reductions of the word instead of
// entering every bit's compare across the macro row.
wire mismatch = check & (expected ? ~&read_data : |read_data);

// only a run's start clears the flags, not a core reset, because the tap
// samples them unsynchronized until its copy of done has fallen
always @(posedge clk) begin
  if (bist_clear) begin
    fail <= 1'b0;
    fail_address <= 8'd0;
  end else if (mismatch & ~fail) begin
    fail <= 1'b1;
    fail_address <= check_address;
  end
end

assign bist_fail = fail;
assign bist_fail_address = fail_address;

endmodule
