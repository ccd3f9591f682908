module lookup_pipeline #(
  parameter SLOTS = 16
) (
  input          clk,
  input          rst,

  // descriptor in P1
  input          p1_valid,
  input          p1_packet,
  input          p1_track,
  input          p1_multiple,
  input          p1_response,
  input  [5:0]   p1_row,
  input  [7:0]   p1_opcode,
  input  [23:0]  p1_psn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   p1_syndrome,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [63:0]  p1_address,
  input  [31:0]  p1_key,
  input  [31:0]  p1_dma_length,
  input  [2:0]   p1_mtu_code,
  input          p1_row_clear,
  input          p1_region_write,
  input  [38:0]  p1_region_length,
  input          p1_region_valid,
  input          p1_region_read,

  // BIST
  input          bist_start,
  input          bist_active,
  input          bist_clear,
  input          bist_read,
  input          bist_write,
  input  [7:0]   bist_address,
  input          bist_pattern,
  output [13:0]  bist_fail,
  output [111:0] bist_fail_address,

  // result of the descriptor in P8
  output reg         p8_record_valid,
  output reg [127:0] p8_record
);

  localparam BANKS = SLOTS / 4;
  localparam MACROS = SLOTS / 2;

  // P2
  reg         p2_valid;
  reg         p2_packet;
  reg         p2_track;
  reg         p2_multiple;
  reg         p2_response;
  reg  [5:0]  p2_row;
  reg  [7:0]  p2_opcode;
  reg  [23:0] p2_psn;
  reg  [23:0] p2_next_psn;
  reg  [1:0]  p2_syndrome_type;
  reg  [63:0] p2_address;
  reg  [31:0] p2_key;
  reg  [31:0] p2_dma_length;
  reg  [2:0]  p2_mtu_code;
  reg         p2_row_clear;
  reg         p2_region_write;
  reg  [38:0] p2_region_length;
  reg         p2_region_valid;
  reg         p2_region_read;

  always @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_packet <= 1'b0;
      p2_track <= 1'b0;
      p2_row_clear <= 1'b0;
      p2_region_write <= 1'b0;
      p2_region_read <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_packet <= p1_valid & p1_packet;
      p2_track <= p1_valid & p1_track;
      p2_row_clear <= p1_valid & p1_row_clear;
      p2_region_write <= p1_valid & p1_region_write;
      p2_region_read <= p1_valid & p1_region_read;
    end
  end

  always @(posedge clk) begin
    p2_multiple <= p1_multiple;
    p2_response <= p1_response;
    p2_row <= p1_row;
    p2_opcode <= p1_opcode;
    p2_psn <= p1_psn;
    p2_next_psn <= p1_psn + 24'd1;
    p2_syndrome_type <= p1_syndrome[6:5];
    p2_address <= p1_address;
    p2_key <= p1_key;
    p2_dma_length <= p1_dma_length;
    p2_mtu_code <= p1_mtu_code;
    p2_region_length <= p1_region_length;
    p2_region_valid <= p1_region_valid;
  end

  // P2 opcode classes
  wire        request = p2_track & ~p2_response;
  wire        allocating = (p2_opcode == 8'h06) | (p2_opcode == 8'h0A) | (p2_opcode == 8'h0B) |
                           (p2_opcode == 8'h0C);
  wire        read_request = p2_opcode == 8'h0C;
  wire        acknowledge = (p2_opcode == 8'h11) | (p2_opcode == 8'h12);
  wire        positive = ((p2_opcode >= 8'h0D) & (p2_opcode <= 8'h10)) |
                         (acknowledge & (p2_syndrome_type == 2'b00));

  // P2 packet count, max(1, ceil(L / MTU))
  wire [24:0] whole = p2_dma_length[31:7] >> p2_mtu_code;
  wire [6:0]  above_mtu_mask = ~(7'h7F << p2_mtu_code);
  wire        partial = |p2_dma_length[6:0] | |(p2_dma_length[13:7] & above_mtu_mask);
  wire        round_up = partial | ~|whole;
  wire [25:0] whole_next = {1'b0, whole} + 26'd1;
  wire [25:0] count = round_up ? whole_next : {1'b0, whole};

  // bits more than three below the leading one of the count, for the span in P3
  // taken from the quotient ahead of its increment; when the increment makes a new leading one,
  // the count is a power of two and the shorter mask gives the same span
  wire [25:0] dropped;
  genvar      bit_index;

  generate
    for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin : g_dropped
      if (bit_index < 21) begin : g_mask
        assign dropped[bit_index] = |whole[24:bit_index+4];
      end else begin : g_clear
        assign dropped[bit_index] = 1'b0;
      end
    end
  endgenerate

  // P3
  reg         p3_valid;
  reg         p3_packet;
  reg         p3_track;
  reg         p3_multiple;
  reg         p3_request;
  reg         p3_response;
  reg         p3_allocating;
  reg         p3_read_request;
  reg         p3_positive;
  reg  [5:0]  p3_row;
  reg  [23:0] p3_psn;
  reg  [23:0] p3_next_psn;
  reg  [23:0] p3_end_psn;
  reg  [23:0] p3_expected_next;
  reg  [25:0] p3_count;
  reg  [25:0] p3_dropped;
  reg  [63:0] p3_address;
  reg  [31:0] p3_key;
  reg  [31:0] p3_dma_length;
  reg  [2:0]  p3_mtu_code;
  reg         p3_row_clear;
  reg         p3_region_write;
  reg  [38:0] p3_region_length;
  reg         p3_region_valid;
  reg         p3_region_read;

  always @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
      p3_packet <= 1'b0;
      p3_track <= 1'b0;
      p3_row_clear <= 1'b0;
      p3_region_write <= 1'b0;
      p3_region_read <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_packet <= p2_packet;
      p3_track <= p2_track;
      p3_row_clear <= p2_row_clear;
      p3_region_write <= p2_region_write;
      p3_region_read <= p2_region_read;
    end
  end

  always @(posedge clk) begin
    p3_multiple <= p2_multiple;
    p3_request <= request;
    p3_response <= p2_response;
    p3_allocating <= allocating;
    p3_read_request <= read_request;
    p3_positive <= positive;
    p3_row <= p2_row;
    p3_psn <= p2_psn;
    p3_next_psn <= p2_next_psn;
    p3_end_psn <= p2_psn + whole[23:0] + {23'd0, round_up};
    p3_expected_next <= read_request ? p2_psn + whole[23:0] + {23'd0, round_up} : p2_next_psn;
    p3_count <= count;
    p3_dropped <= dropped;
    p3_address <= p2_address;
    p3_key <= p2_key;
    p3_dma_length <= p2_dma_length;
    p3_mtu_code <= p2_mtu_code;
    p3_region_length <= p2_region_length;
    p3_region_valid <= p2_region_valid;
  end

  // P3 span of an allocation
  wire [7:0]  span_code;
  wire [23:0] span;
  wire        span_large;
  wire        span_exact;

  span_encode u_span (
    .count      (p3_count),
    .dropped    (p3_dropped),
    .code       (span_code),
    .span       (span),
    .span_large (span_large),
    .exact      (span_exact)
  );

  // for retirement, the newest end is capped by E when the span reaches past it
  wire        capped_allocation = p3_read_request ? (span_exact & (p3_count[25:24] == 2'b00))
                                                  : (p3_count == 26'd1);

  // a READ of more than 2^23 packets, modulo 2^24, leaves its slot expired as it writes it
  wire        allocation_expired = p3_read_request & p3_count[23] & |p3_count[22:0];

  // P3 sequence state and window
  wire [SLOTS-1:0] p2_older_newest;
  wire [SLOTS-1:0] slot_done;
  wire [SLOTS-1:0] slot_expired;
  wire             newest_done;
  wire             capped_request;
  wire             same_written;
  wire             same_allocated;
  wire             same_cleared;
  wire             copy_expired;
  wire [23:0]      copy_expected;
  wire [23:0]      older_expected;
  wire             copy_capped;
  wire             older_capped;
  wire [SLOTS-1:0] older_newest;
  wire [SLOTS-1:0] older_written;
  wire [SLOTS-1:0] newest;
  wire             search;
  wire             request_at;
  wire             allocate;
  wire             retransmitted;
  wire [3:0]       newest_index;
  wire [3:0]       older_newest_index;
  wire             access;
  wire [3:0]       access_slot;
  wire [BANKS-1:0] access_bank;

  seq_tracker #(.SLOTS(SLOTS)) u_seq_tracker (
    .clk                  (clk),
    .rst                  (rst),
    .bist_start           (bist_start),
    .p1_read              (p1_valid & p1_track),
    .p1_row               (p1_row),
    .p2_row               (p2_row),
    .p2_older_newest      (p2_older_newest),
    .p3_valid             (p3_valid),
    .p3_row               (p3_row),
    .p3_track             (p3_track),
    .p3_request           (p3_request),
    .p3_response          (p3_response),
    .p3_allocating        (p3_allocating),
    .p3_read_request      (p3_read_request),
    .p3_positive          (p3_positive),
    .p3_row_clear         (p3_row_clear),
    .p3_psn               (p3_psn),
    .p3_next_psn          (p3_next_psn),
    .p3_end_psn           (p3_end_psn),
    .p3_capped_allocation (capped_allocation),
    .p3_allocation_expired (allocation_expired),
    .p3_slot_done         (slot_done),
    .p3_slot_expired      (slot_expired),
    .p3_newest_done       (newest_done),
    .p3_capped_request    (capped_request),
    .p3_same_written      (same_written),
    .p3_same_allocated    (same_allocated),
    .p3_same_cleared      (same_cleared),
    .p3_copy_expired      (copy_expired),
    .p3_copy_expected     (copy_expected),
    .p3_older_expected    (older_expected),
    .p3_copy_capped       (copy_capped),
    .p3_older_capped      (older_capped),
    .p3_older_newest      (older_newest),
    .p3_older_written     (older_written),
    .p3_newest            (newest),
    .p3_newest_index      (newest_index),
    .p3_older_newest_index (older_newest_index),
    .p3_search            (search),
    .p3_request_at        (request_at),
    .p3_allocate          (allocate),
    .p3_retransmitted     (retransmitted),
    .bist_active          (bist_active),
    .bist_clear           (bist_clear),
    .bist_read            (bist_read),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_fail            (bist_fail[13]),
    .bist_fail_address    (bist_fail_address[111:104])
  );

  wire               p4_from_copy;
  wire               p4_from_newest;
  wire [23:0]        p4_copy_start;
  wire [23:0]        p4_newest_start;
  wire [SLOTS*6-1:0] p4_bank_start;
  wire [BANKS-1:0]   p4_bank_pick;

  request_window #(.SLOTS(SLOTS)) u_request_window (
    .clk                (clk),
    .rst                (rst),
    .p1_read            (p1_valid & p1_track),
    .p1_row             (p1_row),
    .p2_psn             (p2_psn),
    .p2_next_psn        (p2_next_psn),
    .p2_older_newest    (p2_older_newest),
    .p3_row             (p3_row),
    .p3_psn             (p3_psn),
    .p3_next_psn        (p3_next_psn),
    .p3_end_psn         (p3_end_psn),
    .p3_expected_next   (p3_expected_next),
    .p3_packets         (p3_count[23:0]),
    .p3_span_code       (span_code),
    .p3_span            (span),
    .p3_span_large      (span_large),
    .p3_read_request    (p3_read_request),
    .p3_same_written    (same_written),
    .p3_same_allocated  (same_allocated),
    .p3_same_cleared    (same_cleared),
    .p3_copy_expired    (copy_expired),
    .p3_copy_expected   (copy_expected),
    .p3_older_expected  (older_expected),
    .p3_copy_capped     (copy_capped),
    .p3_older_capped    (older_capped),
    .p3_older_newest    (older_newest),
    .p3_older_written   (older_written),
    .p3_newest          (newest),
    .p3_newest_index    (newest_index),
    .p3_older_newest_index (older_newest_index),
    .p3_search          (search),
    .p3_allocate        (allocate),
    .p3_slot_done       (slot_done),
    .p3_slot_expired    (slot_expired),
    .p3_newest_done     (newest_done),
    .p3_capped_request  (capped_request),
    .p3_access          (access),
    .p3_access_slot     (access_slot),
    .p3_access_bank     (access_bank),
    .p4_from_copy       (p4_from_copy),
    .p4_from_newest     (p4_from_newest),
    .p4_copy_start      (p4_copy_start),
    .p4_newest_start    (p4_newest_start),
    .p4_bank_start      (p4_bank_start),
    .p4_bank_pick       (p4_bank_pick),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_fail          (bist_fail[1+BANKS +: MACROS]),
    .bist_fail_address  (bist_fail_address[8*(1+BANKS) +: 8*MACROS])
  );

  wire [3:0]  p4_slot;
  wire [31:0] p5_stored_key;
  wire [63:0] p6_stored_address;
  wire [31:0] p6_stored_length;
  wire [31:0] p6_stored_key;

  request_store #(.SLOTS(SLOTS)) u_request_store (
    .clk                (clk),
    .rst                (rst),
    .p3_access          (access),
    .p3_write           (allocate),
    .p3_slot            (access_slot),
    .p3_bank            (access_bank),
    .p3_row             (p3_row),
    .p3_address         (p3_address),
    .p3_length          (p3_dma_length),
    .p3_key             (p3_key),
    .p4_slot            (p4_slot),
    .p5_key             (p5_stored_key),
    .p6_address         (p6_stored_address),
    .p6_length          (p6_stored_length),
    .p6_key             (p6_stored_key),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_fail          (bist_fail[1 +: BANKS]),
    .bist_fail_address  (bist_fail_address[8 +: 8*BANKS])
  );

  // P4
  reg         p4_packet;
  reg         p4_multiple;
  reg         p4_retransmitted;
  reg         p4_allocate;
  reg         p4_attributed;
  reg  [5:0]  p4_row;
  reg  [23:0] p4_psn;
  reg  [63:0] p4_address;
  reg  [31:0] p4_key;
  reg  [31:0] p4_dma_length;
  reg  [2:0]  p4_mtu_code;
  reg         p4_region_write;
  reg         p4_region_read;
  reg  [38:0] p4_region_length;
  reg         p4_region_valid;

  // A request at E searches with the ages that its own move of E leaves. Expired slots are the oldest, so the
  // pick among the slots unexpired before the move only stands when the move leaves its own slot unexpired.
  reg  [SLOTS-1:0] p4_moved_expired;

  always @(posedge clk) begin
    p4_moved_expired <= {SLOTS{request_at & ~allocate}} & slot_expired;
  end

  wire        p4_found = p4_attributed & ~p4_moved_expired[p4_slot];

  always @(posedge clk) begin
    if (rst) begin
      p4_packet <= 1'b0;
      p4_attributed <= 1'b0;
      p4_region_write <= 1'b0;
      p4_region_read <= 1'b0;
    end else begin
      p4_packet <= p3_packet;
      p4_attributed <= access;
      p4_region_write <= p3_region_write;
      p4_region_read <= p3_region_read;
    end
  end

  always @(posedge clk) begin
    p4_multiple <= p3_multiple;
    p4_retransmitted <= retransmitted;
    p4_allocate <= allocate;
    p4_row <= p3_row;
    p4_psn <= p3_psn;
    p4_address <= p3_address;
    p4_key <= p3_key;
    p4_dma_length <= p3_dma_length;
    p4_mtu_code <= p3_mtu_code;
    p4_region_length <= p3_region_length;
    p4_region_valid <= p3_region_valid;
  end

  wire [63:0] p7_address;
  wire        p7_length_ok;

  // P5
  reg         p5_packet;
  reg         p5_multiple;
  reg         p5_retransmitted;
  reg         p5_allocate;
  reg         p5_attributed;
  reg  [5:0]  p5_row;
  reg  [3:0]  p5_slot;
  reg  [63:0] p5_address;
  reg  [31:0] p5_key;
  reg  [31:0] p5_dma_length;
  reg  [2:0]  p5_mtu_code;
  reg         p5_region_write;
  reg         p5_region_read;
  reg  [38:0] p5_region_length;
  reg         p5_region_valid;

  always @(posedge clk) begin
    if (rst) begin
      p5_packet <= 1'b0;
      p5_attributed <= 1'b0;
      p5_region_write <= 1'b0;
      p5_region_read <= 1'b0;
    end else begin
      p5_packet <= p4_packet;
      p5_attributed <= p4_found;
      p5_region_write <= p4_region_write;
      p5_region_read <= p4_region_read;
    end
  end

  always @(posedge clk) begin
    p5_multiple <= p4_multiple;
    p5_retransmitted <= p4_retransmitted;
    p5_allocate <= p4_allocate;
    p5_row <= p4_row;
    p5_slot <= p4_slot;
    p5_address <= p4_address;
    p5_key <= p4_key;
    p5_dma_length <= p4_dma_length;
    p5_mtu_code <= p4_mtu_code;
    p5_region_length <= p4_region_length;
    p5_region_valid <= p4_region_valid;
  end

  // P5 region row: the request's key, or the key of a region operation
  wire        from_store = p5_attributed & ~p5_allocate;
  wire [31:0] region_key = from_store ? p5_stored_key : p5_key;
  wire        p8_inside;
  wire [127:0] p8_reply;

  // P6
  reg         p6_packet;
  reg         p6_multiple;
  reg         p6_retransmitted;
  reg         p6_allocate;
  reg         p6_attributed;
  reg  [5:0]  p6_row;
  reg  [3:0]  p6_slot;
  reg  [63:0] p6_address;
  reg  [31:0] p6_key;
  reg  [31:0] p6_dma_length;
  reg         p6_region_write;
  reg         p6_region_read;

  always @(posedge clk) begin
    if (rst) begin
      p6_packet <= 1'b0;
      p6_attributed <= 1'b0;
      p6_region_write <= 1'b0;
      p6_region_read <= 1'b0;
    end else begin
      p6_packet <= p5_packet;
      p6_attributed <= p5_attributed;
      p6_region_write <= p5_region_write;
      p6_region_read <= p5_region_read;
    end
  end

  always @(posedge clk) begin
    p6_multiple <= p5_multiple;
    p6_retransmitted <= p5_retransmitted;
    p6_allocate <= p5_allocate;
    p6_row <= p5_row;
    p6_slot <= p5_slot;
    p6_address <= p5_address;
    p6_key <= p5_key;
    p6_dma_length <= p5_dma_length;
  end

  address_generator #(.SLOTS(SLOTS)) u_address_generator (
    .clk             (clk),
    .p4_allocate     (p4_allocate),
    .p4_psn          (p4_psn),
    .p4_from_copy    (p4_from_copy),
    .p4_from_newest  (p4_from_newest),
    .p4_copy_start   (p4_copy_start),
    .p4_newest_start (p4_newest_start),
    .p4_bank_start   (p4_bank_start),
    .p4_bank_pick    (p4_bank_pick),
    .p5_mtu_code     (p5_mtu_code),
    .p6_base_address (p6_allocate ? p6_address : p6_stored_address),
    .p6_length       (p6_allocate ? p6_dma_length : p6_stored_length),
    .p7_address      (p7_address),
    .p7_length_ok    (p7_length_ok)
  );

  // P7
  reg         p7_packet;
  reg         p7_multiple;
  reg         p7_retransmitted;
  reg         p7_attributed;
  reg  [5:0]  p7_row;
  reg  [3:0]  p7_slot;
  reg  [31:0] p7_key;
  reg         p7_region_write;
  reg         p7_region_read;

  always @(posedge clk) begin
    if (rst) begin
      p7_packet <= 1'b0;
      p7_attributed <= 1'b0;
      p7_region_write <= 1'b0;
      p7_region_read <= 1'b0;
    end else begin
      p7_packet <= p6_packet;
      p7_attributed <= p6_attributed;
      p7_region_write <= p6_region_write;
      p7_region_read <= p6_region_read;
    end
  end

  always @(posedge clk) begin
    p7_multiple <= p6_multiple;
    p7_retransmitted <= p6_retransmitted;
    p7_row <= p6_row;
    p7_slot <= p6_slot;
    p7_key <= p6_allocate ? p6_key : p6_stored_key;
  end

  // P8
  reg         p8_packet;
  reg         p8_multiple;
  reg         p8_retransmitted;
  reg         p8_hit;
  reg  [5:0]  p8_row;
  reg  [3:0]  p8_slot;
  reg  [63:0] p8_address;
  reg  [31:0] p8_key;
  reg         p8_region_write;
  reg         p8_region_read;

  always @(posedge clk) begin
    if (rst) begin
      p8_packet <= 1'b0;
      p8_hit <= 1'b0;
      p8_region_write <= 1'b0;
      p8_region_read <= 1'b0;
    end else begin
      p8_packet <= p7_packet;
      p8_hit <= p7_attributed & p7_length_ok;
      p8_region_write <= p7_region_write;
      p8_region_read <= p7_region_read;
    end
  end

  always @(posedge clk) begin
    p8_multiple <= p7_multiple;
    p8_retransmitted <= p7_retransmitted;
    p8_row <= p7_row;
    p8_slot <= p7_slot;
    p8_address <= p7_address;
    p8_key <= p7_key;
  end

  region_table u_region_table (
    .clk               (clk),
    .rst               (rst),
    .bist_start        (bist_start),
    .p5_lookup         (p5_attributed),
    .p5_write          (p5_region_write),
    .p5_read           (p5_region_read),
    .p5_key            (region_key),
    .p5_base           (p5_address),
    .p5_length         (p5_region_length),
    .p5_valid          (p5_region_valid),
    .p8_address        (p8_address),
    .p8_key            (p8_key[31:8]),
    .p8_inside         (p8_inside),
    .p8_reply          (p8_reply),
    .bist_active       (bist_active),
    .bist_clear        (bist_clear),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .bist_fail         (bist_fail[0]),
    .bist_fail_address (bist_fail_address[7:0])
  );

  // record
  wire [127:0] packet_record = {17'd0, p8_multiple, ~p8_hit, p8_hit & ~p8_inside, p8_retransmitted, p8_hit,
                                {32{p8_hit}} & p8_key, {64{p8_hit}} & p8_address,
                                {6{p8_hit}} & p8_row, {4{p8_hit}} & p8_slot};

  always @(posedge clk) begin
    if (rst)
      p8_record_valid <= 1'b0;
    else
      p8_record_valid <= p8_packet | p8_region_write | p8_region_read;
  end

  always @(posedge clk)
    p8_record <= p8_packet ? packet_record : p8_reply;

endmodule
