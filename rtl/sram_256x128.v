module sram_256x128 (
  input          clk,
  input          rst,
  input          enable,
  input          write,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data,
  input          bist_active,
  input          bist_clear,
  input          bist_read,
  input          bist_write,
  input  [7:0]   bist_address,
  input          bist_pattern,
  output         bist_fail,
  output [7:0]   bist_fail_address
);

// test multiplexers
wire         macro_enable  = bist_active ? (bist_read | bist_write) : enable;
wire         macro_write   = bist_active ? bist_write : write;
wire [7:0]   macro_address = bist_active ? bist_address : address;
wire [127:0] macro_data    = bist_active ? {128{bist_pattern}} : write_data;

fakeram_256x128 macro (
  .clk(clk),
  .ce_in(macro_enable),
  .we_in(macro_write),
  .addr_in(macro_address),
  .wd_in(macro_data),
  .rd_out(read_data)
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
    check <= bist_active & bist_read;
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
