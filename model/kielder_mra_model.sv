`timescale 1ns/1ps

package kielder_mra_model;

  localparam logic [31:0] ID_VALUE = 32'h4B4D5241;
  localparam logic [31:0] CAPABILITY_VALUE = 32'h00104010;

  localparam logic [7:0] TYPE_PACKET = 8'h01;
  localparam logic [7:0] TYPE_CONFIG = 8'hC0;

  localparam logic [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] OP_REGISTER_READ = 8'h02;
  localparam logic [7:0] OP_ADDRESS_WRITE = 8'h10;
  localparam logic [7:0] OP_ADDRESS_READ = 8'h11;
  localparam logic [7:0] OP_QP_WRITE = 8'h20;
  localparam logic [7:0] OP_QP_READ = 8'h21;
  localparam logic [7:0] OP_REGION_WRITE = 8'h30;
  localparam logic [7:0] OP_REGION_READ = 8'h31;

  // opcodes
  localparam logic [7:0] SEND_FIRST = 8'h00;
  localparam logic [7:0] SEND_MIDDLE = 8'h01;
  localparam logic [7:0] SEND_LAST = 8'h02;
  localparam logic [7:0] SEND_ONLY = 8'h04;
  localparam logic [7:0] WRITE_FIRST = 8'h06;
  localparam logic [7:0] WRITE_MIDDLE = 8'h07;
  localparam logic [7:0] WRITE_LAST = 8'h08;
  localparam logic [7:0] WRITE_LAST_IMMEDIATE = 8'h09;
  localparam logic [7:0] WRITE_ONLY = 8'h0A;
  localparam logic [7:0] WRITE_ONLY_IMMEDIATE = 8'h0B;
  localparam logic [7:0] READ_REQUEST = 8'h0C;
  localparam logic [7:0] READ_FIRST = 8'h0D;
  localparam logic [7:0] READ_MIDDLE = 8'h0E;
  localparam logic [7:0] READ_LAST = 8'h0F;
  localparam logic [7:0] READ_ONLY = 8'h10;
  localparam logic [7:0] ACKNOWLEDGE = 8'h11;
  localparam logic [7:0] ATOMIC_ACKNOWLEDGE = 8'h12;
  localparam logic [7:0] COMPARE_SWAP = 8'h13;
  localparam logic [7:0] FETCH_ADD = 8'h14;
  localparam logic [7:0] SEND_LAST_INVALIDATE = 8'h16;
  localparam logic [7:0] SEND_ONLY_INVALIDATE = 8'h17;
  localparam logic [7:0] FLUSH = 8'h1C;
  localparam logic [7:0] ATOMIC_WRITE = 8'h1D;

  // record flag bits
  localparam int HIT = 106;
  localparam int RETRANSMITTED = 107;
  localparam int OUT_OF_REGION = 108;
  localparam int UNTRACKED = 109;
  localparam int MULTIPLE = 110;

  localparam int SLOTS = 16;
  localparam int ROWS = 64;
  localparam longint AGE_LIMIT = 64'h800000;

  // psn arithmetic
  function automatic bit psn_ahead(logic [23:0] p, logic [23:0] expected);
    logic [23:0] distance;
    distance = p - expected;
    return distance != 0 && distance < 24'h800000;
  endfunction

  function automatic bit psn_at_or_ahead(logic [23:0] p, logic [23:0] expected);
    logic [23:0] distance;
    distance = p - expected;
    return distance < 24'h800000;
  endfunction

  // packet span
  function automatic logic [63:0] packet_count(logic [31:0] dma_length, logic [2:0] mtu_code);
    logic [63:0] mtu;
    logic [63:0] count;
    mtu = 64'd1 << (7 + mtu_code);
    count = ({32'd0, dma_length} + mtu - 1) >> (7 + mtu_code);
    if (count == 0)
      count = 1;
    return count;
  endfunction

  function automatic logic [63:0] span_value(logic [7:0] code);
    logic [4:0] exponent;
    logic [2:0] mantissa;
    exponent = code[7:3];
    mantissa = code[2:0];
    if (exponent == 0)
      return {61'd0, mantissa};
    return (64'd8 + mantissa) << (exponent - 1);
  endfunction

  function automatic logic [7:0] span_code(logic [63:0] count);
    for (int code = 0; code < 256; code++) begin
      if (span_value(code[7:0]) >= count)
        return code[7:0];
    end
    return 8'hFF;
  endfunction

  // opcode classes
  function automatic bit is_tracked_opcode(logic [7:0] opcode);
    return opcode <= FETCH_ADD || opcode inside {SEND_LAST_INVALIDATE, SEND_ONLY_INVALIDATE, FLUSH, ATOMIC_WRITE};
  endfunction

  function automatic bit is_response(logic [7:0] opcode);
    return opcode >= READ_FIRST && opcode <= ATOMIC_ACKNOWLEDGE;
  endfunction

  function automatic bit is_allocating(logic [7:0] opcode);
    return opcode == WRITE_FIRST || opcode == WRITE_ONLY || opcode == WRITE_ONLY_IMMEDIATE || opcode == READ_REQUEST;
  endfunction

  function automatic bit is_read_request(logic [7:0] opcode);
    return opcode == READ_REQUEST;
  endfunction

  function automatic bit is_positive(logic [7:0] opcode, logic [7:0] syndrome);
    if (opcode >= READ_FIRST && opcode <= READ_ONLY)
      return 1'b1;
    return syndrome[6:5] == 2'b00;
  endfunction

  // record fields
  typedef struct packed {
    logic [16:0] zero;
    logic        multiple;
    logic        untracked;
    logic        out_of_region;
    logic        retransmitted;
    logic        hit;
    logic [31:0] key;
    logic [63:0] address;
    logic [5:0]  row;
    logic [3:0]  slot;
  } record_t;

  function automatic string record_text(logic [127:0] record);
    record_t fields;
    fields = record;
    return $sformatf("hit=%0b retx=%0b oor=%0b untr=%0b mult=%0b row=%0d slot=%0d va=%h key=%h top=%h",
                     fields.hit, fields.retransmitted, fields.out_of_region, fields.untracked, fields.multiple,
                     fields.row, fields.slot, fields.address, fields.key, fields.zero);
  endfunction

  function automatic string descriptor_text(logic [511:0] descriptor);
    if (descriptor[7:0] == TYPE_PACKET)
      return $sformatf("packet op=%h qpn=%h psn=%h va=%h key=%h len=%h dst=%h ts=%h",
                       descriptor[15:8], descriptor[71:48], descriptor[103:80], descriptor[167:104],
                       descriptor[199:168], descriptor[231:200], descriptor[295:264], descriptor[383:328]);
    if (descriptor[7:0] == TYPE_CONFIG)
      return $sformatf("config op=%h index=%h w0=%h w1=%h w2=%h", descriptor[15:8], descriptor[31:16],
                       descriptor[63:32], descriptor[127:64], descriptor[191:128]);
    return $sformatf("type %h ts=%h", descriptor[7:0], descriptor[383:328]);
  endfunction

  class attribution_model;

    // flops
    bit          address_valid [16];
    logic [31:0] address_value [16];
    logic [37:0] qp_entry [ROWS];
    bit          request_learned [ROWS];
    bit          response_learned [ROWS];
    bit          region_valid [256];
    bit          region_known [256];
    bit          region_valid_before [256];
    bit          enable;

    // sequence state
    logic [23:0] expected_request [ROWS];
    logic [23:0] expected_response [ROWS];
    logic [3:0]  oldest [ROWS];
    int          count [ROWS];
    int          written [ROWS];

    // request window and store
    logic [23:0] slot_start [ROWS][SLOTS];
    logic [7:0]  slot_span [ROWS][SLOTS];
    logic [63:0] store_address [ROWS][SLOTS];
    logic [31:0] store_length [ROWS][SLOTS];
    logic [31:0] store_key [ROWS][SLOTS];
    longint      slot_age [ROWS][SLOTS];

    // region table
    logic [23:0] region_key [256];
    logic [63:0] region_base [256];
    logic [38:0] region_length [256];

    // last packet, for messages, and the record bits that may take either value
    string       last_note;
    logic [127:0] last_either;

    function new();
      core_reset();
      for (int row = 0; row < ROWS; row++) begin
        expected_request[row] = 0;
        expected_response[row] = 0;
        oldest[row] = 0;
        count[row] = 0;
        written[row] = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_start[row][slot] = 0;
          slot_span[row][slot] = 0;
          store_address[row][slot] = 0;
          store_length[row][slot] = 0;
          store_key[row][slot] = 0;
          slot_age[row][slot] = 0;
        end
      end
      for (int row = 0; row < 256; row++) begin
        region_key[row] = 0;
        region_base[row] = 0;
        region_length[row] = 0;
      end
    endfunction

    function void core_reset();
      for (int entry = 0; entry < 16; entry++) begin
        address_valid[entry] = 0;
        address_value[entry] = 0;
      end
      for (int row = 0; row < ROWS; row++) begin
        qp_entry[row] = 0;
        request_learned[row] = 0;
        response_learned[row] = 0;
      end
      for (int row = 0; row < 256; row++) begin
        region_valid[row] = 0;
        region_known[row] = 1;
      end
      enable = 0;
      last_note = "";
      last_either = '0;
    endfunction

    // the tables in SRAM become unreachable, so only the flops matter
    function void bist_start();
      for (int row = 0; row < ROWS; row++) begin
        request_learned[row] = 0;
        response_learned[row] = 0;
      end
      for (int row = 0; row < 256; row++) begin
        region_valid_before[row] = region_valid[row] || !region_known[row];
        region_valid[row] = 0;
        region_known[row] = 1;
      end
    endfunction

    // a run stopped near its start may not have cleared the valid bits yet
    function void bist_start_uncertain();
      for (int row = 0; row < 256; row++) begin
        if (region_valid_before[row])
          region_known[row] = 0;
      end
    endfunction

    function logic [7:0] region_row(logic [31:0] key);
      return key[15:8] ^ key[7:0];
    endfunction

    function bit in_region(logic [31:0] key, logic [63:0] address);
      logic [7:0] row;
      logic [64:0] limit;
      row = region_row(key);
      if (!region_valid[row])
        return 0;
      if (region_key[row] != key[31:8])
        return 0;
      limit = {1'b0, region_base[row]} + {26'd0, region_length[row]};
      return address >= region_base[row] && {1'b0, address} < limit;
    endfunction

    // length of a slot from its start; only retirement cuts the newest one at E
    function logic [63:0] slot_extent(int row, int slot, bit newest, bit retiring);
      logic [63:0] span;
      logic [23:0] to_expected;
      if (!newest)
        return {40'd0, slot_start[row][(slot + 1) % SLOTS] - slot_start[row][slot]};
      span = span_value(slot_span[row][slot]);
      if (!retiring)
        return span;
      to_expected = expected_request[row] - slot_start[row][slot];
      if (span < {40'd0, to_expected})
        return span;
      return {40'd0, to_expected};
    endfunction

    // a slot whose age is past 2^23 matches nothing until it is written again
    function int window_search(int row, logic [23:0] psn);
      int newest;
      int slot;
      newest = (oldest[row] + count[row] - 1 + SLOTS) % SLOTS;
      for (int k = 0; k < written[row]; k++) begin
        slot = (newest - k + SLOTS) % SLOTS;
        if (slot_age[row][slot] > AGE_LIMIT)
          continue;
        if ({40'd0, psn - slot_start[row][slot]} < slot_extent(row, slot, k == 0, 0))
          return slot;
      end
      return -1;
    endfunction

    // E moves from the row's stored value to the packet's PSN, which differ only when a clear request flag lets
    // the packet take its own PSN, and then on
    function void set_expected_request(int row, logic [23:0] psn, logic [23:0] expected);
      logic [23:0] gap;
      logic [23:0] advance;
      gap = psn - expected_request[row];
      advance = expected - psn;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_age[row][slot] += longint'(gap) + longint'(advance);
        if (slot_age[row][slot] > 2 * AGE_LIMIT)
          slot_age[row][slot] = 2 * AGE_LIMIT;
      end
      expected_request[row] = expected;
    endfunction

    function void retire(int row, logic [23:0] psn);
      logic [23:0] slot_end;
      logic [63:0] extent;
      int slot;
      while (count[row] > 0) begin
        slot = oldest[row];
        extent = slot_extent(row, slot, count[row] == 1, 1);
        slot_end = slot_start[row][slot] + extent[23:0];
        if (!psn_at_or_ahead(psn + 24'd1, slot_end))
          break;
        oldest[row] = oldest[row] + 1;
        count[row] = count[row] - 1;
      end
    endfunction

    function logic [127:0] packet_record(logic [383:0] descriptor);
      logic [7:0]  opcode;
      logic [23:0] qpn;
      logic [23:0] psn;
      logic [31:0] destination;
      logic [63:0] reth_address;
      logic [31:0] reth_key;
      logic [31:0] reth_length;
      logic [7:0]  syndrome;
      int          address_index;
      int          entry;
      int          match_count;
      int          row;
      int          slot;
      logic [2:0]  mtu_code;
      bit          response;
      bit          retransmitted;
      bit          resend;
      logic [23:0] expected;
      logic [23:0] offset;
      logic [23:0] age;
      logic [63:0] byte_offset;
      logic [63:0] count_n;
      record_t     record;

      opcode = descriptor[15:8];
      qpn = descriptor[71:48];
      psn = descriptor[103:80];
      reth_address = descriptor[167:104];
      syndrome = descriptor[111:104];
      reth_key = descriptor[199:168];
      reth_length = descriptor[231:200];
      destination = descriptor[295:264];
      record = '0;

      if (!enable)
        return '0;

      record.untracked = 1;
      last_note = "not tracked";

      // destination address
      address_index = -1;
      for (int index = 0; index < 16; index++) begin
        if (address_index < 0 && address_valid[index] && address_value[index] == destination)
          address_index = index;
      end
      if (address_index < 0)
        return record;

      // queue pair
      entry = -1;
      match_count = 0;
      for (int index = 0; index < ROWS; index++) begin
        if (qp_entry[index][37] && qp_entry[index][23:0] == qpn && qp_entry[index][27:24] == address_index) begin
          if (entry < 0)
            entry = index;
          match_count++;
        end
      end
      if (entry < 0)
        return record;
      record.multiple = match_count > 1;
      if (!is_tracked_opcode(opcode))
        return record;

      response = is_response(opcode);
      row = response ? int'(qp_entry[entry][33:28]) : entry;
      mtu_code = qp_entry[entry][36:34];

      // an empty window before either direction is learned
      if (!request_learned[row] && !response_learned[row]) begin
        oldest[row] = 0;
        count[row] = 0;
        written[row] = 0;
      end

      slot = -1;
      retransmitted = 0;
      if (response) begin
        expected = response_learned[row] ? expected_response[row] : psn;
        if (psn_at_or_ahead(psn, expected)) begin
          if (is_positive(opcode, syndrome)) begin
            expected_response[row] = psn + 24'd1;
            retire(row, psn);
            response_learned[row] = 1;
            if (request_learned[row] && psn_at_or_ahead(psn, expected_request[row]))
              request_learned[row] = 0;
            last_note = "response, positive";
          end else begin
            last_note = "response, negative";
          end
        end else begin
          retransmitted = 1;
          last_note = "response, behind";
        end
        slot = window_search(row, psn);
      end else begin
        expected = request_learned[row] ? expected_request[row] : psn;

        // a resend of requests that the row has seen answered
        resend = !request_learned[row] && response_learned[row] && !psn_at_or_ahead(psn, expected_response[row]);

        if (!resend && psn == expected) begin
          if (is_allocating(opcode)) begin
            count_n = packet_count(reth_length, mtu_code);
            set_expected_request(row, psn, is_read_request(opcode) ? psn + count_n[23:0] : psn + 24'd1);
            request_learned[row] = 1;
            if (count[row] < SLOTS) begin
              slot = (oldest[row] + count[row]) % SLOTS;
              slot_start[row][slot] = psn;
              age = expected_request[row] - psn;
              slot_age[row][slot] = longint'(age);
              slot_span[row][slot] = span_code(count_n);
              store_address[row][slot] = reth_address;
              store_length[row][slot] = reth_length;
              store_key[row][slot] = reth_key;
              count[row] = count[row] + 1;
              if (written[row] < SLOTS)
                written[row] = written[row] + 1;
              last_note = $sformatf("request, allocates slot %0d", slot);
            end else begin
              last_note = "request, ring full";
            end
          end else begin
            // the search sees the ages that this request's own move of E leaves
            set_expected_request(row, psn, psn + 24'd1);
            slot = window_search(row, psn);
            request_learned[row] = 1;
            last_note = "request, at expected";
          end
        end else if (!resend && psn_ahead(psn, expected)) begin
          slot = window_search(row, psn);
          last_note = "request, ahead";
        end else begin
          retransmitted = 1;
          slot = window_search(row, psn);
          last_note = "request, behind";
        end
      end
      record.retransmitted = retransmitted;

      // offset within the request
      if (slot < 0)
        return record;
      offset = psn - slot_start[row][slot];
      byte_offset = {40'd0, offset} << (7 + mtu_code);
      if (offset != 0 && byte_offset >= {32'd0, store_length[row][slot]}) begin
        last_note = {last_note, ", beyond length"};
        return record;
      end

      record.hit = 1;
      record.untracked = 0;
      record.slot = slot[3:0];
      record.row = row[5:0];
      record.address = store_address[row][slot] + byte_offset;
      record.key = store_key[row][slot];
      record.out_of_region = !in_region(record.key, record.address);
      if (!region_known[region_row(record.key)])
        last_either[OUT_OF_REGION] = 1;
      return record;
    endfunction

    function logic [31:0] register_value(logic [15:0] index);
      case (index)
        16'd0: return ID_VALUE;
        16'd1: return CAPABILITY_VALUE;
        16'd2: return {31'd0, enable};
        default: return 32'd0;
      endcase
    endfunction

    function logic [127:0] config_reply(logic [383:0] descriptor);
      logic [7:0]   operation;
      logic [15:0]  index;
      logic [31:0]  word0;
      logic [63:0]  word1;
      logic [63:0]  word2;
      logic [7:0]   row;
      logic [127:0] reply;

      operation = descriptor[15:8];
      index = descriptor[31:16];
      word0 = descriptor[63:32];
      word1 = descriptor[127:64];
      word2 = descriptor[191:128];
      row = region_row(word0);
      reply = '0;

      case (operation)
        OP_REGISTER_WRITE: begin
          if (index == 16'd2)
            enable = word0[0];
        end
        OP_REGISTER_READ:
          reply[31:0] = register_value(index);
        OP_ADDRESS_WRITE: begin
          address_value[index[3:0]] = word1[31:0];
          address_valid[index[3:0]] = word1[32];
        end
        OP_ADDRESS_READ:
          reply[32:0] = {address_valid[index[3:0]], address_value[index[3:0]]};
        OP_QP_WRITE: begin
          qp_entry[index[5:0]] = word1[37:0];
          request_learned[index[5:0]] = 0;
          response_learned[index[5:0]] = 0;
        end
        OP_QP_READ:
          reply[37:0] = qp_entry[index[5:0]];
        OP_REGION_WRITE: begin
          reply[0] = region_valid[row];
          last_either[0] = !region_known[row];
          region_known[row] = 1;
          region_valid[row] = word2[63];
          region_key[row] = word0[31:8];
          region_base[row] = word1;
          region_length[row] = word2[38:0];
        end
        OP_REGION_READ: begin
          if (!region_known[row])
            last_either = ~128'd0;
          if (region_valid[row])
            reply = {1'b1, region_key[row], region_length[row], region_base[row]};
        end
        default: ;
      endcase
      return reply;
    endfunction

    // one descriptor in stream order, returned as it leaves
    function logic [511:0] process(logic [511:0] descriptor);
      logic [127:0] record;
      last_either = '0;
      case (descriptor[7:0])
        TYPE_PACKET: record = packet_record(descriptor[383:0]);
        TYPE_CONFIG: begin
          record = config_reply(descriptor[383:0]);
          last_note = "configuration";
        end
        default: begin
          record = '0;
          last_note = "passed through";
        end
      endcase
      return {record, descriptor[383:0]};
    endfunction

    function string row_text(int row);
      return $sformatf("row %0d learned %0b%0b E=%h F=%h O=%0d C=%0d W=%0d", row, request_learned[row],
                       response_learned[row], expected_request[row], expected_response[row], oldest[row],
                       count[row], written[row]);
    endfunction

  endclass

endpackage
