module egress #(
  parameter GROUPS = 8
) (
  input          clk,
  input          rst,
  input          scan_en,

  input          in_valid,
  input  [511:0] in_data,
  output         in_ready,

  output [511:0] m_axis_tdata,
  output reg     m_axis_tvalid,
  input          m_axis_tready,

  output reg     output_stall
);

localparam WIDTH = 512 / GROUPS;

// output register and skid entry
reg skid_valid;

wire take = in_valid & ~skid_valid;
wire output_free = m_axis_tready | ~m_axis_tvalid;

always @(posedge clk) begin
  if (rst) begin
    m_axis_tvalid <= 1'b0;
    skid_valid <= 1'b0;
  end else if (output_free) begin
    m_axis_tvalid <= skid_valid | take;
    skid_valid <= 1'b0;
  end else if (take) begin
    skid_valid <= 1'b1;
  end
end

assign in_ready = ~skid_valid;

// stall flag for the ingress hold
// The ingress refuses one input cycle for each edge that keeps a descriptor
// in the output register. Such an edge delays every descriptor behind it by a
// cycle, and the idle input cycle takes that delay out of the buffer.
always @(posedge clk) begin
  if (rst)
    output_stall <= 1'b0;
  else
    output_stall <= m_axis_tvalid & ~m_axis_tready;
end

// data registers
// Both data registers load through clock gates. m_axis_tready then reaches
// a few gate enables instead of a select on every data bit, which keeps its
// 470 ps input budget.
wire output_load = output_free & (skid_valid | take);
wire skid_load = ~output_free & take;

genvar g;
generate
  for (g = 0; g < GROUPS; g = g + 1) begin : group
    reg [WIDTH-1:0] output_data;
    reg [WIDTH-1:0] skid_data;
    wire            output_clock;
    wire            skid_clock;

    clock_gate output_gate (
      .clock(clk),
      .enable(output_load),
      .test_enable(scan_en),
      .gated_clock(output_clock)
    );

    clock_gate skid_gate (
      .clock(clk),
      .enable(skid_load),
      .test_enable(scan_en),
      .gated_clock(skid_clock)
    );

    always @(posedge output_clock) begin
      output_data <= skid_valid ? skid_data : in_data[g*WIDTH +: WIDTH];
    end

    always @(posedge skid_clock) begin
      skid_data <= in_data[g*WIDTH +: WIDTH];
    end

    assign m_axis_tdata[g*WIDTH +: WIDTH] = output_data;
  end
endgenerate

endmodule
