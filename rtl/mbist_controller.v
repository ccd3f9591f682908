module mbist_controller #(
  parameter DRAIN_CYCLES = 16
) (
  input          clk,
  input          rst,
  input          bist_request,
  output         bist_hold,
  output         bist_start,
  output         bist_done,
  output         bist_active,
  output         bist_clear,
  output         bist_read,
  output         bist_write,
  output [7:0]   bist_address,
  output         bist_pattern,
  input  [13:0]  bist_fail,
  input  [111:0] bist_fail_address,
  output [13:0]  status_fail,
  output [111:0] status_fail_address
);

localparam COUNT_WIDTH = $clog2(DRAIN_CYCLES + 1);

localparam IDLE  = 3'd0;
localparam DRAIN = 3'd1;
localparam RUN   = 3'd2;
localparam FLUSH = 3'd3;
localparam DONE  = 3'd4;

// march c- elements, in order
localparam W0_UP    = 3'd0;
localparam R0W1_UP  = 3'd1;
localparam R1W0_UP  = 3'd2;
localparam R0W1_DN  = 3'd3;
localparam R1W0_DN  = 3'd4;
localparam R0_UP    = 3'd5;

// request from tck
wire request;

sync_2ff #(.WIDTH(1)) request_sync (
  .clk(clk),
  .rst(rst),
  .async_in(bist_request),
  .sync_out(request)
);

// the synchronizer reads low for two cycles after reset whatever the tap
// drives, so a low level only counts once those cycles have passed
reg [1:0] settle;
reg       armed;

reg [2:0]             state;
reg [COUNT_WIDTH-1:0] count;
reg [2:0]             element;
reg                   phase;
reg [7:0]             address;
reg                   hold;
reg                   active;
reg                   clear;
reg                   read;
reg                   write;
reg                   pattern;
reg                   done;

// operation at each step
function op_read;
  input [2:0] op_element;
  input       op_phase;
  op_read = (op_element != W0_UP) & ~op_phase;
endfunction

function op_write;
  input [2:0] op_element;
  input       op_phase;
  op_write = (op_element == W0_UP) | ((op_element != R0_UP) & op_phase);
endfunction

function op_pattern;
  input [2:0] op_element;
  input       op_phase;
  case (op_element)
    R0W1_UP: op_pattern = op_phase;
    R1W0_UP: op_pattern = ~op_phase;
    R0W1_DN: op_pattern = op_phase;
    R1W0_DN: op_pattern = ~op_phase;
    default: op_pattern = 1'b0;
  endcase
endfunction

// next step of the march
wire paired       = (element != W0_UP) & (element != R0_UP);
wire down         = (element == R0W1_DN) | (element == R1W0_DN);
wire address_end  = down ? (address == 8'd0) : (address == 8'd255);
wire element_end  = address_end & (~paired | phase);
wire last_step    = element_end & (element == R0_UP);
wire next_down    = (element == R1W0_UP) | (element == R0W1_DN);

reg [2:0] next_element;
reg       next_phase;
reg [7:0] next_address;

always @(*) begin
  next_element = element;
  next_phase = 1'b0;
  next_address = address;
  if (paired & ~phase) begin
    next_phase = 1'b1;
  end else if (~address_end) begin
    next_address = down ? address - 8'd1 : address + 8'd1;
  end else begin
    next_element = element + 3'd1;
    next_address = next_down ? 8'd255 : 8'd0;
  end
end

// handshake and sequencing
always @(posedge clk) begin
  if (rst) begin
    settle <= 2'b00;
    armed <= 1'b0;
    state <= IDLE;
    count <= {COUNT_WIDTH{1'b0}};
    element <= W0_UP;
    phase <= 1'b0;
    address <= 8'd0;
    hold <= 1'b0;
    active <= 1'b0;
    clear <= 1'b0;
    read <= 1'b0;
    write <= 1'b0;
    pattern <= 1'b0;
    done <= 1'b0;
  end else begin
    settle <= {settle[0], 1'b1};
    clear <= 1'b0;

    if (settle[1] & ~request)
      armed <= 1'b1;

    if (state != IDLE && !request) begin
      state <= IDLE;
      hold <= 1'b0;
      active <= 1'b0;
      read <= 1'b0;
      write <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (armed & request) begin
            armed <= 1'b0;
            state <= DRAIN;
            hold <= 1'b1;
            count <= DRAIN_CYCLES - 1;
          end
        end

        DRAIN: begin
          if (count == {COUNT_WIDTH{1'b0}}) begin
            state <= RUN;
            active <= 1'b1;
            clear <= 1'b1;
            element <= W0_UP;
            phase <= 1'b0;
            address <= 8'd0;
            read <= op_read(W0_UP, 1'b0);
            write <= op_write(W0_UP, 1'b0);
            pattern <= op_pattern(W0_UP, 1'b0);
          end else begin
            count <= count - 1'b1;
          end
        end

        RUN: begin
          if (last_step) begin
            state <= FLUSH;
            read <= 1'b0;
            write <= 1'b0;
          end else begin
            element <= next_element;
            phase <= next_phase;
            address <= next_address;
            read <= op_read(next_element, next_phase);
            write <= op_write(next_element, next_phase);
            pattern <= op_pattern(next_element, next_phase);
          end
        end

        // the collars flag the last read on this edge
        FLUSH: begin
          state <= DONE;
          done <= 1'b1;
        end

        // done, held until the request drops
        default: begin
        end
      endcase
    end
  end
end

assign bist_hold = hold;
assign bist_start = clear;
assign bist_done = done;
assign bist_active = active;
assign bist_clear = clear;
assign bist_read = read;
assign bist_write = write;
assign bist_address = address;
assign bist_pattern = pattern;

// collar flags, still from the end of a run until the next run starts
assign status_fail = bist_fail;
assign status_fail_address = bist_fail_address;

endmodule
