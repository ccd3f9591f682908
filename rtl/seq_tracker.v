module seq_tracker #(
  parameter SLOTS = 16
) (
  input              clk,
  input              rst,
  input              bist_start,

  // sequence word read
  input              p1_read,
  input  [5:0]       p1_row,

  // P2
  input  [5:0]       p2_row,
  output [SLOTS-1:0] p2_older_newest,

  // P3 descriptor
  input              p3_valid,
  input  [5:0]       p3_row,
  input              p3_track,
  input              p3_request,
  input              p3_response,
  input              p3_allocating,
  input              p3_read_request,
  input              p3_positive,
  input              p3_row_clear,
  input  [23:0]      p3_psn,
  input  [23:0]      p3_next_psn,
  input  [23:0]      p3_end_psn,
  input              p3_capped_allocation,
  input              p3_allocation_expired,

  // P3 window results
  input  [SLOTS-1:0] p3_slot_done,
  input  [SLOTS-1:0] p3_slot_expired,
  input              p3_newest_done,
  input              p3_capped_request,

  // P3 row view for the window
  output             p3_same_written,
  output             p3_same_allocated,
  output             p3_same_cleared,
  output             p3_copy_expired,
  output [23:0]      p3_copy_expected,
  output [23:0]      p3_older_expected,
  output             p3_copy_capped,
  output             p3_older_capped,
  output [SLOTS-1:0] p3_older_newest,
  output [SLOTS-1:0] p3_older_written,
  output [SLOTS-1:0] p3_newest,
  output [3:0]       p3_newest_index,
  output [3:0]       p3_older_newest_index,
  output             p3_search,
  output             p3_request_at,
  output             p3_allocate,
  output             p3_retransmitted,

  // BIST
  input              bist_active,
  input              bist_clear,
  input              bist_read,
  input              bist_write,
  input  [7:0]       bist_address,
  input              bist_pattern,
  output             bist_fail,
  output [7:0]       bist_fail_address
);

  localparam INDEX = (SLOTS > 8) ? 4 : 3;

  // row copies in flight, P4 newest
  reg              c4_written, c5_written, c6_written;
  reg              c4_store, c5_store;
  reg  [5:0]       c4_row, c5_row;
  reg              c4_request_learned, c5_request_learned, c6_request_learned;
  reg              c4_response_learned, c5_response_learned, c6_response_learned;
  reg  [23:0]      c4_expected, c5_expected, c6_expected;
  reg  [23:0]      c4_response_expected, c5_response_expected, c6_response_expected;
  reg  [SLOTS-1:0] c4_live, c5_live, c6_live;
  reg  [SLOTS-1:0] c4_written_mask, c5_written_mask, c6_written_mask;
  reg  [SLOTS-1:0] c4_newest, c5_newest, c6_newest;
  reg  [INDEX-1:0] c4_newest_index, c5_newest_index, c6_newest_index;
  reg  [SLOTS-1:0] c4_expired;
  reg  [4:0]       c5_written_count;
  reg              c4_capped, c5_capped, c6_capped;
  reg  [4:0]       c5_count;

  // learned flags
  reg  [63:0]      request_learned;
  reg  [63:0]      response_learned;

  // sequence word: E 23:0, F 47:24, newest slot 51:48, C 56:52, W 61:57, capped 62
  // the newest slot is kept instead of the oldest (O = N + 1 - C), so the window select needs no add
  // bit 63 is spare
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0]      memory_word;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_64x64 u_sequence_memory (
    .clk               (clk),
    .rst               (rst),
    .read_enable       (p1_read),
    .read_address      (p1_row),
    .read_data         (memory_word),
    .write_enable      (c5_store),
    .write_address     (c5_row),
    .write_data        ({1'b0, c5_capped, c5_written_count, c5_count, {(4-INDEX){1'b0}}, c5_newest_index,
                         c5_response_expected, c5_expected}),
    .write_mask        ({64{1'b1}}),
    .bist_active       (bist_active),
    .bist_clear        (bist_clear),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

  // P2 memory view, decoded to masks
  // The decode uses the slack after the macro's clock-to-output, so that P3 starts from masks.
  // The learned flags come from a wide flop read, so they are applied last.
  wire             memory_request = request_learned[p2_row];
  wire             memory_response = response_learned[p2_row];
  wire             memory_empty = ~memory_request & ~memory_response;
  wire [INDEX-1:0] word_newest_index = memory_word[48 +: INDEX];
  wire [4:0]       word_count = memory_word[56:52];
  wire [4:0]       word_written_count = memory_word[61:57];

  reg  [SLOTS-1:0] word_live;
  reg  [SLOTS-1:0] word_written_mask;
  reg  [SLOTS-1:0] word_newest;
  reg  [INDEX-1:0] to_newest;
  integer          s;

  always @(*) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      to_newest = word_newest_index - s[INDEX-1:0];
      word_live[s] = {1'b0, to_newest} < word_count;
      word_written_mask[s] = {1'b0, to_newest} < word_written_count;
      word_newest[s] = to_newest == {INDEX{1'b0}};
    end
  end

  // an empty row has oldest and count of zero, so its newest slot is the last one
  wire [23:0]      memory_expected = memory_empty ? 24'd0 : memory_word[23:0];
  wire [23:0]      memory_response_expected = memory_empty ? 24'd0 : memory_word[47:24];
  wire [SLOTS-1:0] memory_live = memory_empty ? {SLOTS{1'b0}} : word_live;
  wire [SLOTS-1:0] memory_written_mask = memory_empty ? {SLOTS{1'b0}} : word_written_mask;
  wire [SLOTS-1:0] memory_newest = memory_empty ? {1'b1, {(SLOTS-1){1'b0}}} : word_newest;
  wire [INDEX-1:0] memory_newest_index = memory_empty ? {INDEX{1'b1}} : word_newest_index;
  wire             memory_capped = ~memory_empty & memory_word[62];

  // row equalities with the descriptors ahead, registered from P1
  reg              same_as_p2;
  reg              same_as_p3;
  reg              same_as_c4;
  reg              same_as_c5;

  always @(posedge clk) begin
    same_as_p2 <= p1_row == p2_row;
    same_as_p3 <= p1_row == p3_row;
    same_as_c4 <= p1_row == c4_row;
    same_as_c5 <= p1_row == c5_row;
  end

  // P2 merge of the P5, P6 and P7 copies, newest first
  // The word is written from P5 and read at the end of P1, so the rows written by the three descriptors
  // ahead of the P4 one are not in this read, and the oldest of them collides with it. The P4 copy is taken in P3.
  wire             take4 = c4_written & same_as_p3;
  wire             take5 = c5_written & same_as_c4;
  wire             take6 = c6_written & same_as_c5;

  reg              m_request_learned;
  reg              m_response_learned;
  reg  [23:0]      m_expected;
  reg  [23:0]      m_response_expected;
  reg  [SLOTS-1:0] m_live;
  reg  [SLOTS-1:0] m_written_mask;
  reg  [SLOTS-1:0] m_newest;
  reg  [INDEX-1:0] m_newest_index;
  reg              m_capped;

  always @(*) begin
    if (take4) begin
      m_request_learned = c4_request_learned;
      m_response_learned = c4_response_learned;
      m_expected = c4_expected;
      m_response_expected = c4_response_expected;
      m_live = c4_live;
      m_written_mask = c4_written_mask;
      m_newest = c4_newest;
      m_newest_index = c4_newest_index;
      m_capped = c4_capped;
    end else if (take5) begin
      m_request_learned = c5_request_learned;
      m_response_learned = c5_response_learned;
      m_expected = c5_expected;
      m_response_expected = c5_response_expected;
      m_live = c5_live;
      m_written_mask = c5_written_mask;
      m_newest = c5_newest;
      m_newest_index = c5_newest_index;
      m_capped = c5_capped;
    end else if (take6) begin
      m_request_learned = c6_request_learned;
      m_response_learned = c6_response_learned;
      m_expected = c6_expected;
      m_response_expected = c6_response_expected;
      m_live = c6_live;
      m_written_mask = c6_written_mask;
      m_newest = c6_newest;
      m_newest_index = c6_newest_index;
      m_capped = c6_capped;
    end else begin
      m_request_learned = memory_request;
      m_response_learned = memory_response;
      m_expected = memory_expected;
      m_response_expected = memory_response_expected;
      m_live = memory_live;
      m_written_mask = memory_written_mask;
      m_newest = memory_newest;
      m_newest_index = memory_newest_index;
      m_capped = memory_capped;
    end
  end

  // the window's select skips the flag check, since an empty row never uses its newest entry
  assign p2_older_newest = take4 ? c4_newest : (take5 ? c5_newest : (take6 ? c6_newest : word_newest));

  // P3 older view
  reg              o_request_learned;
  reg              o_response_learned;
  reg  [23:0]      o_expected;
  reg  [23:0]      o_response_expected;
  reg  [SLOTS-1:0] o_live;
  reg  [SLOTS-1:0] o_written_mask;
  reg  [SLOTS-1:0] o_newest;
  reg  [INDEX-1:0] o_newest_index;
  reg              o_capped;
  reg              same_written;
  reg              same_allocated;
  reg              same_cleared;
  reg              same_expired;

  always @(posedge clk) begin
    o_request_learned <= m_request_learned;
    o_response_learned <= m_response_learned;
    o_expected <= m_expected;
    o_response_expected <= m_response_expected;
    o_live <= m_live;
    o_written_mask <= m_written_mask;
    o_newest <= m_newest;
    o_newest_index <= m_newest_index;
    o_capped <= m_capped;
  end

  // P3 row state: the P4 copy when it wrote this row, else the older view
  wire             sel = same_written;
  wire             request_learned_now = sel ? c4_request_learned : o_request_learned;
  wire             response_learned_now = sel ? c4_response_learned : o_response_learned;
  wire [23:0]      expected_now = sel ? c4_expected : o_expected;
  wire [23:0]      response_expected_now = sel ? c4_response_expected : o_response_expected;
  wire [SLOTS-1:0] live_now = sel ? c4_live : o_live;
  wire [SLOTS-1:0] written_mask_now = sel ? c4_written_mask : o_written_mask;
  wire [SLOTS-1:0] newest_now = sel ? c4_newest : o_newest;
  wire [INDEX-1:0] newest_index_now = sel ? c4_newest_index : o_newest_index;
  wire             capped_now = sel ? c4_capped : o_capped;

  // PSN compares, both candidates ahead of the select
  // a PSN is behind when its distance to the expected one is 2^23 or more
  wire             behind_copy = (p3_psn - c4_expected) >= 24'h800000;
  wire             behind_older = (p3_psn - o_expected) >= 24'h800000;
  wire             response_behind_copy = (p3_psn - c4_response_expected) >= 24'h800000;
  wire             response_behind_older = (p3_psn - o_response_expected) >= 24'h800000;
  wire             equal_copy = p3_psn == c4_expected;
  wire             equal_older = p3_psn == o_expected;
  wire             request_behind = sel ? behind_copy : behind_older;
  wire             response_behind = sel ? response_behind_copy : response_behind_older;
  // behind F, a request resends what the row has seen answered
  wire             answered = response_learned_now & response_behind;
  wire             at_expected = request_learned_now ? (sel ? equal_copy : equal_older) : ~answered;
  wire             at_response = ~response_learned_now | ~response_behind;

  wire             full = &live_now;
  wire             request_at = p3_track & p3_request & at_expected;
  wire             allocate = request_at & p3_allocating & ~full;
  wire             response_at = p3_track & p3_response & p3_positive & at_response;
  wire             written = request_at | response_at;

  assign p3_same_written = same_written;
  assign p3_same_allocated = same_allocated;
  assign p3_same_cleared = same_cleared;
  assign p3_copy_expired = same_expired;
  assign p3_copy_expected = c4_expected;
  assign p3_older_expected = o_expected;
  assign p3_copy_capped = c4_capped;
  assign p3_older_capped = o_capped;
  assign p3_older_newest = o_newest;
  assign p3_older_written = o_written_mask & ~({SLOTS{same_written}} & c4_expired);
  assign p3_newest = newest_now;
  assign p3_newest_index = {{(4-INDEX){1'b0}}, newest_index_now};
  assign p3_older_newest_index = {{(4-INDEX){1'b0}}, o_newest_index};
  assign p3_search = p3_track & ~(request_at & p3_allocating);
  assign p3_request_at = request_at;
  assign p3_allocate = allocate;
  assign p3_retransmitted = p3_track & (p3_request ? (request_learned_now ? request_behind : answered)
                                                   : answered);

  // retirement: live run from the oldest slot whose ends are reached
  // the newest slot is left out of the scan and decided last, since its end check is the slowest
  wire [SLOTS-1:0] blocked;
  wire [SLOTS-1:0] joined;
  wire [SLOTS-1:0] previous_live = {live_now[SLOTS-2:0], live_now[SLOTS-1]};
  wire [SLOTS-1:0] previous_newest = {newest_now[SLOTS-2:0], newest_now[SLOTS-1]};

  assign blocked = live_now & ~p3_slot_done & ~newest_now;
  assign joined = live_now & previous_live & ~previous_newest;

  localparam LEVELS = INDEX;
  wire [SLOTS-1:0] prefix_block [0:LEVELS];
  wire [SLOTS-1:0] prefix_join [0:LEVELS];

  assign prefix_block[0] = blocked;
  assign prefix_join[0] = joined;

  genvar level;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_prefix
      localparam SHIFT = 1 << level;
      wire [SLOTS-1:0] block_from = {prefix_block[level][SLOTS-1-SHIFT:0], prefix_block[level][SLOTS-1 -: SHIFT]};
      wire [SLOTS-1:0] join_from = {prefix_join[level][SLOTS-1-SHIFT:0], prefix_join[level][SLOTS-1 -: SHIFT]};
      assign prefix_block[level+1] = prefix_block[level] | (prefix_join[level] & block_from);
      assign prefix_join[level+1] = prefix_join[level] & join_from;
    end
  endgenerate

  wire [SLOTS-1:0] held = prefix_block[LEVELS];
  wire [SLOTS-1:0] held_before = {held[SLOTS-2:0], held[SLOTS-1]};
  wire [SLOTS-1:0] kept = live_now & ((newest_now & (held_before | {SLOTS{~p3_newest_done}})) |
                                      (~newest_now & held));

  // P3 new row state
  wire [SLOTS-1:0] allocation_slot = {newest_now[SLOTS-2:0], newest_now[SLOTS-1]};
  wire             clear_request = response_at & ~request_behind;

  wire             next_request_learned = request_at | (request_learned_now & ~clear_request);
  wire             next_response_learned = response_at | response_learned_now;
  wire [23:0]      next_expected = request_at ? (p3_read_request ? p3_end_psn : p3_next_psn) : expected_now;
  wire [23:0]      next_response_expected = response_at ? p3_next_psn : response_expected_now;
  wire [SLOTS-1:0] next_live = allocate ? (live_now | allocation_slot) : (response_at ? kept : live_now);
  wire [SLOTS-1:0] next_written_mask = (written_mask_now & ~({SLOTS{request_at}} & p3_slot_expired)) |
                                       ({SLOTS{allocate & ~p3_allocation_expired}} & allocation_slot);
  wire [SLOTS-1:0] next_newest = allocate ? allocation_slot : newest_now;
  wire [INDEX-1:0] next_newest_index = newest_index_now + {{(INDEX-1){1'b0}}, allocate};
  wire             next_capped = allocate ? p3_capped_allocation : (request_at ? p3_capped_request : capped_now);

  always @(posedge clk) begin
    if (rst) begin
      c4_written <= 1'b0;
      c4_store <= 1'b0;
      same_written <= 1'b0;
      same_allocated <= 1'b0;
      same_cleared <= 1'b0;
      same_expired <= 1'b0;
    end else begin
      c4_written <= p3_valid & (written | p3_row_clear);
      c4_store <= p3_valid & written;
      same_written <= p3_valid & (written | p3_row_clear) & same_as_p2;
      same_allocated <= p3_valid & allocate & same_as_p2;
      same_cleared <= p3_valid & p3_row_clear & same_as_p2;
      same_expired <= p3_valid & allocate & p3_allocation_expired & same_as_p2;
    end
  end

  // a QP write leaves an empty row, with both flags clear
  always @(posedge clk) begin
    c4_row <= p3_row;
    if (p3_row_clear) begin
      c4_request_learned <= 1'b0;
      c4_response_learned <= 1'b0;
      c4_expected <= 24'd0;
      c4_response_expected <= 24'd0;
      c4_live <= {SLOTS{1'b0}};
      c4_written_mask <= {SLOTS{1'b0}};
      c4_newest <= {1'b1, {(SLOTS-1){1'b0}}};
      c4_newest_index <= {INDEX{1'b1}};
      c4_expired <= {SLOTS{1'b0}};
      c4_capped <= 1'b0;
    end else begin
      c4_request_learned <= next_request_learned;
      c4_response_learned <= next_response_learned;
      c4_expected <= next_expected;
      c4_response_expected <= next_response_expected;
      c4_live <= next_live;
      c4_written_mask <= next_written_mask;
      c4_newest <= next_newest;
      c4_newest_index <= next_newest_index;
      c4_expired <= written_mask_now & ~next_written_mask;
      c4_capped <= next_capped;
    end
  end

  // P4 count for the memory word
  wire             live_none = ~|c4_live;
  wire             live_all = &c4_live;
  wire [SLOTS-1:0] c4_previous_live = {c4_live[SLOTS-2:0], c4_live[SLOTS-1]};
  wire [SLOTS-1:0] oldest_onehot = c4_live & ~c4_previous_live;
  reg  [INDEX-1:0] oldest_encoded;
  integer          e;

  always @(*) begin
    oldest_encoded = {INDEX{1'b0}};
    for (e = 0; e < SLOTS; e = e + 1)
      oldest_encoded = oldest_encoded | ({INDEX{oldest_onehot[e]}} & e[INDEX-1:0]);
  end

  wire [INDEX-1:0] live_span = c4_newest_index + 1'b1 - oldest_encoded;
  wire [4:0]       count_value = live_all ? SLOTS : (live_none ? 5'd0 : {{(5-INDEX){1'b0}}, live_span});

  // P4 written count, the same way from the written mask
  wire             written_none = ~|c4_written_mask;
  wire             written_all = &c4_written_mask;
  wire [SLOTS-1:0] c4_previous_written = {c4_written_mask[SLOTS-2:0], c4_written_mask[SLOTS-1]};
  wire [SLOTS-1:0] oldest_written_onehot = c4_written_mask & ~c4_previous_written;
  reg  [INDEX-1:0] oldest_written_encoded;
  integer          w;

  always @(*) begin
    oldest_written_encoded = {INDEX{1'b0}};
    for (w = 0; w < SLOTS; w = w + 1)
      oldest_written_encoded = oldest_written_encoded | ({INDEX{oldest_written_onehot[w]}} & w[INDEX-1:0]);
  end

  wire [INDEX-1:0] written_span = c4_newest_index + 1'b1 - oldest_written_encoded;
  wire [4:0]       written_count_value = written_all ? SLOTS :
                                         (written_none ? 5'd0 : {{(5-INDEX){1'b0}}, written_span});

  always @(posedge clk) begin
    if (rst) begin
      c5_written <= 1'b0;
      c5_store <= 1'b0;
      c6_written <= 1'b0;
    end else begin
      c5_written <= c4_written;
      c5_store <= c4_store;
      c6_written <= c5_written;
    end
  end

  always @(posedge clk) begin
    c5_row <= c4_row;
    c5_request_learned <= c4_request_learned;
    c5_response_learned <= c4_response_learned;
    c5_expected <= c4_expected;
    c5_response_expected <= c4_response_expected;
    c5_live <= c4_live;
    c5_written_mask <= c4_written_mask;
    c5_newest <= c4_newest;
    c5_newest_index <= c4_newest_index;
    c5_capped <= c4_capped;
    c5_count <= count_value;
    c5_written_count <= written_count_value;

    c6_request_learned <= c5_request_learned;
    c6_response_learned <= c5_response_learned;
    c6_expected <= c5_expected;
    c6_response_expected <= c5_response_expected;
    c6_live <= c5_live;
    c6_written_mask <= c5_written_mask;
    c6_newest <= c5_newest;
    c6_newest_index <= c5_newest_index;
    c6_capped <= c5_capped;
  end

  // P5 learned flags, written with the sequence word
  always @(posedge clk) begin
    if (rst | bist_start) begin
      request_learned <= 64'd0;
      response_learned <= 64'd0;
    end else if (c5_written) begin
      request_learned[c5_row] <= c5_request_learned;
      response_learned[c5_row] <= c5_response_learned;
    end
  end

endmodule
