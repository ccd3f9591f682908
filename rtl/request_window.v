module request_window #(
  parameter SLOTS = 16
) (
  input                    clk,
  input                    rst,

  // window read
  input                    p1_read,
  input  [5:0]             p1_row,

  // P2
  input  [23:0]            p2_psn,
  input  [23:0]            p2_next_psn,
  input  [SLOTS-1:0]       p2_older_newest,

  // P3 descriptor
  input  [5:0]             p3_row,
  input  [23:0]            p3_psn,
  input  [23:0]            p3_next_psn,
  input  [23:0]            p3_end_psn,
  input  [23:0]            p3_expected_next,
  input  [23:0]            p3_packets,
  input  [7:0]             p3_span_code,
  input  [23:0]            p3_span,
  input                    p3_span_large,
  input                    p3_read_request,

  // P3 row view
  input                    p3_same_written,
  input                    p3_same_allocated,
  input                    p3_same_cleared,
  input                    p3_copy_expired,
  input  [23:0]            p3_copy_expected,
  input  [23:0]            p3_older_expected,
  input                    p3_copy_capped,
  input                    p3_older_capped,
  input  [SLOTS-1:0]       p3_older_newest,
  input  [SLOTS-1:0]       p3_older_written,
  input  [SLOTS-1:0]       p3_newest,
  input  [3:0]             p3_newest_index,
  input  [3:0]             p3_older_newest_index,
  input                    p3_search,
  input                    p3_allocate,

  // P3 results
  output [SLOTS-1:0]       p3_slot_done,
  output [SLOTS-1:0]       p3_slot_expired,
  output                   p3_newest_done,
  output                   p3_capped_request,
  output                   p3_access,
  output [3:0]             p3_access_slot,
  output [SLOTS/4-1:0]     p3_access_bank,

  // P4 start of the picked request
  output reg               p4_from_copy,
  output reg               p4_from_newest,
  output reg [23:0]        p4_copy_start,
  output reg [23:0]        p4_newest_start,
  output reg [SLOTS*6-1:0] p4_bank_start,
  output reg [SLOTS/4-1:0] p4_bank_pick,

  // BIST, macros 0 to SLOTS/2-1
  input                    bist_active,
  input                    bist_clear,
  input                    bist_read,
  input                    bist_write,
  input  [7:0]             bist_address,
  input                    bist_pattern,
  output [SLOTS/2-1:0]     bist_fail,
  output [SLOTS*4-1:0]     bist_fail_address
);

  localparam MACROS = SLOTS / 2;
  localparam BANKS = SLOTS / 4;

  // P4 and P5 window copies: the whole macro word as its writer saw it
  reg  [5:0]        w4_row;
  reg               w4_allocated, w5_allocated;
  reg  [MACROS-1:0] w4_macro, w5_macro;
  reg  [63:0]       w4_word, w5_word;
  reg  [MACROS-1:0] w4_write;
  reg  [31:0]       w4_entry;
  reg               w4_upper;
  reg               w4_lower;

  // writer's own entry and compares, for the packet behind it
  reg  [23:0]       copy_start;
  reg  [7:0]        copy_code;
  reg  [23:0]       copy_span;
  reg               copy_large;
  reg  [SLOTS-1:0]  copy_above;

  wire [64*MACROS-1:0] memory_words;

  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_macro
      sram_64x64 u_window_memory (
        .clk               (clk),
        .rst               (rst),
        .read_enable       (p1_read),
        .read_address      (p1_row),
        .read_data         (memory_words[64*m +: 64]),
        .write_enable      (w4_write[m]),
        .write_address     (w4_row),
        .write_data        ({w4_entry, w4_entry}),
        .write_mask        ({{32{w4_upper}}, {32{w4_lower}}}),
        .bist_active       (bist_active),
        .bist_clear        (bist_clear),
        .bist_read         (bist_read),
        .bist_write        (bist_write),
        .bist_address      (bist_address),
        .bist_pattern      (bist_pattern),
        .bist_fail         (bist_fail[m]),
        .bist_fail_address (bist_fail_address[8*m +: 8])
      );
    end
  endgenerate

  // row equalities with the copies ahead, registered from P1
  reg               same_as_p3;
  reg               same_as_w4;

  always @(posedge clk) begin
    same_as_p3 <= p1_row == p3_row;
    same_as_w4 <= p1_row == w4_row;
  end

  // spans decoded ahead of the merge, off the select path
  wire [24*SLOTS-1:0] memory_span;
  wire [SLOTS-1:0]    memory_large;
  wire [47:0]         w4_span;
  wire [1:0]          w4_large;
  wire [47:0]         w5_span;
  wire [1:0]          w5_large;

  genvar k;
  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_decode
      span_decode u_decode (
        .code       (memory_words[32*k+24 +: 8]),
        .span       (memory_span[24*k +: 24]),
        .span_large (memory_large[k])
      );
    end
    for (k = 0; k < 2; k = k + 1) begin : g_copy_decode
      span_decode u_decode4 (
        .code       (w4_word[32*k+24 +: 8]),
        .span       (w4_span[24*k +: 24]),
        .span_large (w4_large[k])
      );
      span_decode u_decode5 (
        .code       (w5_word[32*k+24 +: 8]),
        .span       (w5_span[24*k +: 24]),
        .span_large (w5_large[k])
      );
    end
  endgenerate

  // P2 merge of the P5 and P6 copies, whole macro words, newest first
  // Windows are written from P4 and read at the end of P1, so the words of the two descriptors ahead of
  // the P4 one are not in this read, and the older one collides with it. The P4 copy is taken in P3.
  wire                 row4 = w4_allocated & same_as_p3;
  wire                 row5 = w5_allocated & same_as_w4;
  wire [64*MACROS-1:0] merged;
  wire [24*SLOTS-1:0]  merged_span;
  wire [SLOTS-1:0]     merged_large;

  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_merge
      wire take4 = row4 & w4_macro[m];
      wire take5 = row5 & w5_macro[m];
      assign merged[64*m +: 64] = take4 ? w4_word : (take5 ? w5_word : memory_words[64*m +: 64]);
      assign merged_span[48*m +: 48] = take4 ? w4_span : (take5 ? w5_span : memory_span[48*m +: 48]);
      assign merged_large[2*m +: 2] = take4 ? w4_large : (take5 ? w5_large : memory_large[2*m +: 2]);
    end
  endgenerate

  reg  [23:0] select_start;
  reg  [23:0] select_span;
  reg         select_large;
  integer     select_slot;

  always @(*) begin
    select_start = 24'd0;
    select_span = 24'd0;
    select_large = 1'b0;
    for (select_slot = 0; select_slot < SLOTS; select_slot = select_slot + 1) begin
      select_start = select_start | ({24{p2_older_newest[select_slot]}} & merged[32*select_slot +: 24]);
      select_span = select_span | ({24{p2_older_newest[select_slot]}} & merged_span[24*select_slot +: 24]);
      select_large = select_large | (p2_older_newest[select_slot] & merged_large[select_slot]);
    end
  end

  reg  [32*SLOTS-1:0] entry;
  reg  [23:0]         newest_start;
  reg  [23:0]         newest_span;
  reg                 newest_large;

  always @(posedge clk) begin
    entry <= merged;
    newest_start <= select_start;
    newest_span <= select_span;
    newest_large <= select_large;
  end

  // P2 compares against the packet now in P3, used when that packet allocates the next slot of this row.
  // Its E is then p+1 or p+n, both known here, so only its span is left for P3.
  wire [23:0] ahead_expected = p3_read_request ? p3_end_psn : p3_next_psn;

  reg  [23:0] copy_psn_offset;
  reg  [23:0] copy_next_offset;
  reg         copy_below;
  reg         copy_alloc_expected;

  always @(posedge clk) begin
    copy_psn_offset <= p2_psn - p3_psn;
    copy_next_offset <= p2_next_psn - p3_psn;
    copy_below <= p2_psn < p3_psn;
    copy_alloc_expected <= (p2_next_psn - ahead_expected) < 24'h800000;
  end

  // P3 per-slot compares against the packet PSN
  wire [SLOTS-1:0] above;
  wire [SLOTS-1:0] ordered;
  wire [SLOTS-1:0] end_reached;

  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
      localparam NEXT = (k + 1) % SLOTS;
      wire [23:0] start = entry[32*k +: 24];
      wire [23:0] next_start = entry[32*NEXT +: 24];
      assign above[k] = p3_psn >= start;
      assign ordered[k] = start <= next_start;
      assign end_reached[k] = (p3_next_psn - next_start) < 24'h800000;
    end
  endgenerate

  // Slot expiry at this packet's E. A slot expires once E has moved more than 2^23 past its start, counted over
  // every move since it was written, so that a slot behind a whole turn of the PSN stays out. A request that takes
  // its own PSN p as E moves E from the stored value to p and then on. With the per-slot compares below, the
  // move from p expires exactly the starts from p + 1 to E1 + 2^23 - 1 around the circle, and a longer move
  // expires every slot.
  wire [23:0]      expected_before = p3_same_written ? p3_copy_expected : p3_older_expected;
  wire [23:0]      move = p3_expected_next - expected_before;
  wire [23:0]      own_move = p3_read_request ? p3_packets : 24'd1;
  wire             far_move = (move[23] & |move[22:0]) | (move < own_move);
  wire             wrapped_move = p3_expected_next < p3_psn;
  wire             high_next = p3_expected_next[23];
  wire [23:0]      half_turn = p3_expected_next ^ 24'h800000;

  wire [SLOTS-1:0] entry_expired;

  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_expiry
      wire after_psn = ~above[k];
      wire below_half = entry[32*k +: 24] < half_turn;
      assign entry_expired[k] = far_move | (wrapped_move ? (after_psn | below_half)
                                                         : ((after_psn & (high_next | below_half)) |
                                                            (high_next & below_half)));
    end
  endgenerate

  wire             copy_below_half = copy_start < half_turn;
  wire             copy_expired = far_move | (wrapped_move ? (copy_below | copy_below_half)
                                                           : ((copy_below & (high_next | copy_below_half)) |
                                                              (high_next & copy_below_half)));

  assign p3_slot_expired = p3_same_allocated ? ((entry_expired & ~p3_newest) | ({SLOTS{copy_expired}} & p3_newest))
                                             : entry_expired;

  // slot k covers the PSN up to the next slot's start, as a circular interval
  wire [SLOTS-1:0] above_next = {above[0], above[SLOTS-1:1]};
  wire [SLOTS-1:0] covered = (ordered & above & ~above_next) | (~ordered & (above | ~above_next));

  // newest slot of the older view
  wire        newest_above = p3_psn >= newest_start;
  wire        newest_in_span;
  wire        next_in_span;
  wire        end_in_span;

  offset_below u_span_psn (
    .minuend    (p3_psn),
    .subtrahend (newest_start),
    .limit      (newest_span),
    .below      (newest_in_span)
  );

  offset_below u_span_next (
    .minuend    (p3_next_psn),
    .subtrahend (newest_start),
    .limit      (newest_span),
    .below      (next_in_span)
  );

  offset_below u_span_end (
    .minuend    (p3_end_psn),
    .subtrahend (newest_start),
    .limit      (newest_span),
    .below      (end_in_span)
  );

  wire        newest_covered = newest_large | newest_in_span;

  // retirement alone ends the newest slot at E when E comes first
  wire        span_end_reached = (p3_next_psn - newest_start - newest_span) < 24'h800000;
  wire        copy_expected_reached = (p3_next_psn - p3_copy_expected) < 24'h800000;
  wire        older_expected_reached = (p3_next_psn - p3_older_expected) < 24'h800000;
  wire        capped_now = p3_same_written ? p3_copy_capped : p3_older_capped;
  wire        expected_reached = p3_same_written ? copy_expected_reached : older_expected_reached;
  wire        newest_done_older = capped_now ? span_end_reached : expected_reached;
  wire        capped_next = ~newest_large & ~next_in_span;
  wire        capped_end = ~newest_large & ~end_in_span;

  // newest slot written by the P4 copy
  wire        below_copy = copy_below;
  wire        copy_in_span = copy_psn_offset < copy_span;
  wire        next_in_copy_span = copy_next_offset < copy_span;
  wire        end_in_copy_span;

  offset_below u_copy_end (
    .minuend    (p3_end_psn),
    .subtrahend (copy_start),
    .limit      (copy_span),
    .below      (end_in_copy_span)
  );

  wire        copy_covered = copy_large | copy_in_span;

  wire        copy_end_reached = (copy_next_offset - copy_span) < 24'h800000;
  wire        copy_done = p3_copy_capped ? copy_end_reached : copy_alloc_expected;
  wire        copy_capped_next = ~copy_large & ~next_in_copy_span;
  wire        copy_capped_end = ~copy_large & ~end_in_copy_span;

  // the older newest slot ends at the copy's start; its order was compared by the copy itself
  wire        older_below_copy = |(copy_above & p3_older_newest);
  wire        second_covered = older_below_copy ? (newest_above & below_copy) : (newest_above | below_copy);

  wire        older_present = |(p3_older_written & p3_older_newest);

  // retirement inputs
  assign p3_slot_done = p3_same_allocated ? ((end_reached & ~p3_older_newest) |
                                             ({SLOTS{copy_next_offset < 24'h800000}} & p3_older_newest))
                                          : end_reached;
  assign p3_newest_done = p3_same_allocated ? copy_done : newest_done_older;
  assign p3_capped_request = p3_same_allocated ? (p3_read_request ? copy_capped_end : copy_capped_next)
                                               : (older_present & (p3_read_request ? capped_end : capped_next));

  // older slots below the newest, nearest the newest first
  wire [SLOTS-1:0] older_newest_next = {p3_older_newest[SLOTS-2:0], p3_older_newest[SLOTS-1]};
  wire [SLOTS-1:0] candidate = p3_older_written & covered & ~p3_older_newest &
                               ~({SLOTS{p3_same_allocated}} & older_newest_next);
  wire [SLOTS-1:0] written_next = {p3_older_written[0], p3_older_written[SLOTS-1:1]};
  wire [SLOTS-1:0] chained = p3_older_written & written_next & ~p3_older_newest;

  localparam LEVELS = (SLOTS > 8) ? 4 : 3;
  wire [SLOTS-1:0] prefix_hit [0:LEVELS];
  wire [SLOTS-1:0] prefix_join [0:LEVELS];

  assign prefix_hit[0] = candidate;
  assign prefix_join[0] = chained;

  genvar level;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_prefix
      localparam SHIFT = 1 << level;
      wire [SLOTS-1:0] hit_from = {prefix_hit[level][SHIFT-1:0], prefix_hit[level][SLOTS-1:SHIFT]};
      wire [SLOTS-1:0] join_from = {prefix_join[level][SHIFT-1:0], prefix_join[level][SLOTS-1:SHIFT]};
      assign prefix_hit[level+1] = prefix_hit[level] | (prefix_join[level] & hit_from);
      assign prefix_join[level+1] = prefix_join[level] & join_from;
    end
  endgenerate

  wire [SLOTS-1:0] hit_after = {prefix_hit[LEVELS][0], prefix_hit[LEVELS][SLOTS-1:1]};
  wire [SLOTS-1:0] first_older = candidate & ~(chained & hit_after);

  // pick: the copy's slot, then the older newest slot, then the older slots
  wire        enabled = p3_search & ~p3_same_cleared;
  wire        pick_copy = enabled & p3_same_allocated & copy_covered & ~p3_copy_expired;
  wire        pick_newest = enabled & ~pick_copy & older_present &
                            (p3_same_allocated ? second_covered : newest_covered);
  wire        pick_older = enabled & ~pick_copy & ~pick_newest & |candidate;

  wire [SLOTS-1:0] allocation_slot = {p3_newest[SLOTS-2:0], p3_newest[SLOTS-1]};

  // store access: the slot of each candidate is known early, so the late picks only choose among four
  reg  [3:0]       older_slot;
  reg  [BANKS-1:0] older_bank;
  reg  [BANKS-1:0] newest_bank;
  reg  [BANKS-1:0] older_newest_bank;
  reg  [BANKS-1:0] allocation_bank;
  integer          access_index;

  always @(*) begin
    older_slot = 4'd0;
    older_bank = {BANKS{1'b0}};
    newest_bank = {BANKS{1'b0}};
    older_newest_bank = {BANKS{1'b0}};
    allocation_bank = {BANKS{1'b0}};
    for (access_index = 0; access_index < SLOTS; access_index = access_index + 1) begin
      older_slot = older_slot | ({4{first_older[access_index]}} & access_index[3:0]);
      older_bank[access_index/4] = older_bank[access_index/4] | first_older[access_index];
      newest_bank[access_index/4] = newest_bank[access_index/4] | p3_newest[access_index];
      older_newest_bank[access_index/4] = older_newest_bank[access_index/4] | p3_older_newest[access_index];
      allocation_bank[access_index/4] = allocation_bank[access_index/4] | allocation_slot[access_index];
    end
  end

  wire [3:0]       allocation_index = p3_newest_index + 4'd1;

  assign p3_access = p3_allocate | pick_copy | pick_newest | pick_older;
  assign p3_access_slot = p3_allocate ? allocation_index :
                          pick_copy ? p3_newest_index :
                          pick_newest ? p3_older_newest_index : older_slot;
  assign p3_access_bank = p3_allocate ? allocation_bank :
                          pick_copy ? newest_bank :
                          pick_newest ? older_newest_bank : ({BANKS{pick_older}} & older_bank);

  // start of an older pick, first half of the select
  reg  [SLOTS*6-1:0] bank_start;
  reg  [BANKS-1:0]   bank_pick;
  integer            bank;
  integer            lane;

  always @(*) begin
    bank_start = {(SLOTS*6){1'b0}};
    bank_pick = {BANKS{1'b0}};
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        bank_start[24*bank +: 24] = bank_start[24*bank +: 24] |
                                    ({24{first_older[4*bank+lane]}} & entry[32*(4*bank+lane) +: 24]);
        bank_pick[bank] = bank_pick[bank] | first_older[4*bank+lane];
      end
    end
  end

  always @(posedge clk) begin
    p4_from_copy <= pick_copy;
    p4_from_newest <= pick_newest;
    p4_copy_start <= copy_start;
    p4_newest_start <= newest_start;
    p4_bank_start <= bank_start;
    p4_bank_pick <= bank_pick;
  end

  // the packet's own view for the packet behind it
  wire [SLOTS-1:0] own_above = p3_same_allocated ? ((above & ~p3_newest) | ({SLOTS{~below_copy}} & p3_newest))
                                                 : above;

  // allocation: new entry and the sibling entry of its macro word
  wire [SLOTS-1:0] sibling_slot;
  wire [MACROS-1:0] allocation_macro;
  wire [MACROS-1:0] odd_slots;

  generate
    for (m = 0; m < MACROS; m = m + 1) begin : g_pair
      assign sibling_slot[2*m] = allocation_slot[2*m+1];
      assign sibling_slot[2*m+1] = allocation_slot[2*m];
      assign allocation_macro[m] = allocation_slot[2*m] | allocation_slot[2*m+1];
      assign odd_slots[m] = allocation_slot[2*m+1];
    end
  endgenerate

  wire        allocation_upper = |odd_slots;
  wire [31:0] new_entry = {p3_span_code, p3_psn};
  reg  [31:0] sibling_entry;
  integer     sibling_index;

  always @(*) begin
    sibling_entry = 32'd0;
    for (sibling_index = 0; sibling_index < SLOTS; sibling_index = sibling_index + 1)
      sibling_entry = sibling_entry | ({32{sibling_slot[sibling_index]}} & entry[32*sibling_index +: 32]);
    if (p3_same_allocated & |(sibling_slot & p3_newest))
      sibling_entry = {copy_code, copy_start};
  end

  always @(posedge clk) begin
    if (rst) begin
      w4_allocated <= 1'b0;
      w4_write <= {MACROS{1'b0}};
      w5_allocated <= 1'b0;
    end else begin
      w4_allocated <= p3_allocate;
      w4_write <= {MACROS{p3_allocate}} & allocation_macro;
      w5_allocated <= w4_allocated;
    end
  end

  always @(posedge clk) begin
    w4_row <= p3_row;
    w4_macro <= allocation_macro;
    w4_word <= allocation_upper ? {new_entry, sibling_entry} : {sibling_entry, new_entry};
    w4_entry <= new_entry;
    w4_upper <= allocation_upper;
    w4_lower <= ~allocation_upper;
    w5_macro <= w4_macro;
    w5_word <= w4_word;

    copy_start <= p3_psn;
    copy_code <= p3_span_code;
    copy_span <= p3_span;
    copy_large <= p3_span_large;
    copy_above <= own_above;
  end

endmodule
