`timescale 1ns/1ps

module kielder_mra_tb;

  import kielder_mra_model::*;

  // ports
  logic         core_clk;
  logic         rst_n;
  logic [511:0] s_axis_tdata;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         tap_tck;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_trst_n;
  wire          tap_tdo;
  wire          tap_tdo_en;

  kielder_mra dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en)
  );

  localparam logic [127:0] ALL_MASK = ~128'd0;

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle_limit;

  // scoreboard state
  attribution_model model;
  int      errors;
  int      compared;
  int      accepted;
  int      lost_in_reset;
  int      checks_done;
  longint  cycle;
  bit      judging;
  longint  writer_low_edges;
  int      latency_judged;
  int      min_latency;
  int      max_latency;
  int      reset_low_count;
  longint  reset_start;
  longint  release_cycle;
  bit      waiting_ready;
  bit      bist_pending;
  longint  bist_applied_cycle;
  bit      previous_ready_in;
  logic    previous_out_valid;
  logic    previous_out_ready;
  logic [511:0] previous_out_data;
  bit      previous_exempt;
  bit      ready_rose;
  int      ready_drops;
  longint  output_cycles [$];
  int      count_hit;
  int      count_retransmitted;
  int      count_out_of_region;
  int      count_untracked;
  int      count_multiple;

  // input-ready rule and descriptors held
  localparam int HELD_LIMIT = 13;
  localparam int REPORTED_BREACHES = 5;

  logic    request_level;
  bit      previous_request_level;
  longint  bist_exempt_from;
  longint  bist_exempt_until;
  bit      reset_exempt;
  logic [1:0] out_valid_history;
  logic [1:0] out_ready_history;
  longint  ready_rule_judged;
  longint  ready_rule_reset_edges;
  longint  ready_rule_bist_edges;
  int      ready_rule_breaches;
  int      held_count;
  int      held_peak;
  int      held_breaches;

  typedef struct {
    logic [511:0] data;
    logic [127:0] either;
    longint       accepted;
    longint       writer_low_edges;
    string        note;
  } expected_t;

  expected_t expected_queue [$];

  // tap controller as the bench expects it
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h14B4D001;
  localparam int STATUS_BITS = 127;

  tap_state_t tap_state;
  logic [3:0] tap_instruction;
  bit         tap_request;
  longint     first_tck_cycle;
  longint     last_status_cycle;
  event       tap_exit1_edge;
  realtime    capture_dr_time;
  longint     request_cycle;
  bit         bist_hold;
  int         expected_fail_address [14];
  bit         control_value;
  bit         traffic_on;
  bit         traffic_quiet;

  // stimulus state
  int      source_valid_percent;
  int      writer_ready_percent;
  int      writer_stall_cycles;
  int      writer_stall_left;
  bit      writer_pattern [$];

  // stimulus generator; a class, so that its methods stay out of line
  localparam int CONNECTIONS = 16;
  localparam int FLOWS = 2 * CONNECTIONS;

  class traffic_plan;

    // prng
    logic [63:0] prng_state;

    function logic [31:0] random32();
      prng_state = prng_state ^ (prng_state << 13);
      prng_state = prng_state ^ (prng_state >> 7);
      prng_state = prng_state ^ (prng_state << 17);
      return prng_state[63:32] ^ prng_state[31:0];
    endfunction

    function logic [63:0] random64();
      return {random32(), random32()};
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    function logic [511:0] random512();
      logic [511:0] value;
      for (int word = 0; word < 16; word++)
        value[word * 32 +: 32] = random32();
      return value;
    endfunction

    // descriptor construction
    function logic [511:0] packet(logic [7:0] opcode, logic [23:0] qpn, logic [23:0] psn, logic [63:0] field,
                                  logic [31:0] key, logic [31:0] length, logic [31:0] source,
                                  logic [31:0] destination);
      logic [511:0] descriptor;
      descriptor = '0;
      descriptor[7:0] = TYPE_PACKET;
      descriptor[15:8] = opcode;
      descriptor[23:16] = random32() & 8'h70;
      descriptor[39:24] = 16'hFFFF;
      descriptor[71:48] = qpn;
      descriptor[79:72] = random32() & 8'h80;
      descriptor[103:80] = psn;
      descriptor[167:104] = field;
      descriptor[199:168] = key;
      descriptor[231:200] = length;
      descriptor[263:232] = source;
      descriptor[295:264] = destination;
      descriptor[311:296] = 16'hC000 | random32();
      descriptor[327:312] = 16'd4791;
      return descriptor;
    endfunction

    function logic [63:0] acknowledge_field(logic [7:0] syndrome);
      return {32'd0, random32() & 32'h00FFFFFF, syndrome} & 64'h00000000FFFFFFFF;
    endfunction

    function logic [511:0] configuration(logic [7:0] operation, logic [15:0] index, logic [31:0] word0,
                                         logic [63:0] word1, logic [63:0] word2);
      logic [511:0] descriptor;
      descriptor = '0;
      descriptor[7:0] = TYPE_CONFIG;
      descriptor[15:8] = operation;
      descriptor[31:16] = index;
      descriptor[63:32] = word0;
      descriptor[127:64] = word1;
      descriptor[191:128] = word2;
      return descriptor;
    endfunction

    // hosts, connections and flows
    logic [31:0] host_address [16];
    bit          host_used [16];
    int          connection_count;
    int          connection_row [CONNECTIONS][2];
    logic [23:0] connection_qpn [CONNECTIONS][2];
    int          connection_host [CONNECTIONS][2];
    logic [2:0]  connection_mtu [CONNECTIONS];
    bit          row_used [64];
    bit          region_row_used [256];
    logic [23:0] flow_psn [FLOWS];
    logic [31:0] flow_key [FLOWS][2];
    logic [63:0] flow_base [FLOWS][2];
    logic [63:0] flow_size [FLOWS][2];
    logic [511:0] flow_pending [FLOWS][$];
    logic [511:0] flow_last_requests [FLOWS][$];
    logic [511:0] flow_last_acknowledge [FLOWS];
    bit          flow_has_acknowledge [FLOWS];
    int          other_percent;
    int          reserved_region_row;
    int          reserved_row [2];

    function logic [63:0] mtu_bytes(int connection);
      return 64'd1 << (7 + connection_mtu[connection]);
    endfunction

    function logic [31:0] new_key();
      logic [31:0] key;
      do
        key = random32();
      while (region_row_used[key[15:8] ^ key[7:0]]);
      region_row_used[key[15:8] ^ key[7:0]] = 1;
      return key;
    endfunction

    function int new_row();
      int row;
      do
        row = random_range(0, 63);
      while (row_used[row]);
      row_used[row] = 1;
      return row;
    endfunction

    function logic [63:0] region_size();
      case (random_range(0, 4))
        0: return 64'h10000;
        1: return 64'h100000;
        2: return 64'h1000000;
        3: return 64'h40000000;
        default: return 64'h400000000;
      endcase
    endfunction

    function void plan_traffic(int connections, int hosts);
      int index;
      for (int entry = 0; entry < 16; entry++)
        host_used[entry] = 0;
      for (int row = 0; row < 64; row++)
        row_used[row] = 0;
      for (int row = 0; row < 256; row++)
        region_row_used[row] = 0;
      if (reserved_region_row >= 0)
        region_row_used[reserved_region_row] = 1;
      foreach (reserved_row[side]) begin
        if (reserved_row[side] >= 0)
          row_used[reserved_row[side]] = 1;
      end
      for (int host = 0; host < hosts; host++) begin
        do
          index = random_range(0, 15);
        while (host_used[index]);
        host_used[index] = 1;
        host_address[index] = {8'd10, random32() & 24'hFFFFFF};
      end
      connection_count = connections;
      for (int connection = 0; connection < connections; connection++) begin
        connection_mtu[connection] = 3'(random_range(1, 5));
        for (int side = 0; side < 2; side++) begin
          do
            index = random_range(0, 15);
          while (!host_used[index] || (side == 1 && index == connection_host[connection][0]));
          connection_host[connection][side] = index;
          connection_row[connection][side] = new_row();
          connection_qpn[connection][side] = random32() & 24'h7FFFFF;
        end
      end
      for (int flow = 0; flow < 2 * connections; flow++) begin
        flow_psn[flow] = chance(15) ? 24'hFFFF00 | 24'(random32() & 8'hFF) : 24'(random32());
        flow_pending[flow].delete();
        flow_last_requests[flow].delete();
        flow_has_acknowledge[flow] = 0;
        for (int key = 0; key < 2; key++) begin
          flow_key[flow][key] = new_key();
          flow_size[flow][key] = region_size();
          flow_base[flow][key] = random64() & 64'hFFFFFFFFFFFFF000;
        end
      end
    endfunction

    function logic [63:0] qp_word(logic [23:0] qpn, int host, int peer, logic [2:0] mtu, bit valid);
      return {26'd0, valid, mtu, 6'(peer), 4'(host), qpn};
    endfunction

    // requests travel to the responder side, responses back to the requester side
    function logic [511:0] request_packet(int flow, logic [7:0] opcode, logic [23:0] psn, logic [63:0] field,
                                          logic [31:0] key, logic [31:0] length);
      int connection;
      int side;
      connection = flow / 2;
      side = flow % 2;
      return packet(opcode, connection_qpn[connection][1 - side], psn, field, key, length,
                    host_address[connection_host[connection][side]],
                    host_address[connection_host[connection][1 - side]]);
    endfunction

    function logic [511:0] response_packet(int flow, logic [7:0] opcode, logic [23:0] psn,
                                           logic [63:0] field);
      int connection;
      int side;
      connection = flow / 2;
      side = flow % 2;
      return packet(opcode, connection_qpn[connection][side], psn, field, 32'd0, 32'd0,
                    host_address[connection_host[connection][1 - side]],
                    host_address[connection_host[connection][side]]);
    endfunction

    function logic [31:0] message_length(int connection);
      logic [63:0] mtu;
      mtu = mtu_bytes(connection);
      case (random_range(0, 19))
        0, 1, 2, 3, 4: return random32() % 65;
        5, 6, 7, 8, 9: return 32'(random_range(1, int'(mtu)));
        10, 11, 12, 13, 14, 15: return 32'(random_range(int'(mtu) + 1, 8 * int'(mtu)));
        16, 17, 18: return 32'(random_range(8 * int'(mtu), 64 * int'(mtu)));
        default: return 32'(random_range(64 * int'(mtu), 200 * int'(mtu)));
      endcase
    endfunction

    function logic [63:0] message_address(int flow, int key, logic [31:0] length);
      logic [63:0] room;
      if (flow_size[flow][key] <= {32'd0, length} || chance(8))
        return flow_base[flow][key] + flow_size[flow][key] - {32'd0, length / 2};
      room = flow_size[flow][key] - {32'd0, length};
      return flow_base[flow][key] + (random64() % (room + 1));
    endfunction

    function logic [63:0] filler();
      return chance(50) ? random64() : 64'd0;
    endfunction

    function void queue_acknowledge(int flow, logic [23:0] psn);
      logic [511:0] descriptor;
      descriptor = response_packet(flow, ACKNOWLEDGE, psn, acknowledge_field(8'(random32() & 8'h1F)));
      flow_pending[flow].push_back(descriptor);
      flow_last_acknowledge[flow] = descriptor;
      flow_has_acknowledge[flow] = 1;
    endfunction

    function void queue_write(int flow, bit send);
      int          connection;
      int          key_choice;
      logic [31:0] length;
      logic [31:0] key;
      logic [63:0] address;
      logic [63:0] count;
      logic [23:0] first;
      logic [7:0]  opcode;
      int          lost;
      int          middle_acknowledge;
      logic [511:0] descriptor;
      connection = flow / 2;
      length = message_length(connection);
      key_choice = random_range(0, 1);
      key = chance(95) ? flow_key[flow][key_choice] : random32();
      address = message_address(flow, key_choice, length);
      count = packet_count(length, connection_mtu[connection]);
      first = flow_psn[flow];
      lost = (count > 1 && chance(4)) ? random_range(0, int'(count) - 1) : -1;
      middle_acknowledge = (count > 2 && chance(15)) ? random_range(0, int'(count) - 2) : -1;
      flow_last_requests[flow].delete();
      for (int index = 0; index < int'(count); index++) begin
        if (count == 1 && send)
          opcode = chance(25) ? SEND_ONLY_INVALIDATE : SEND_ONLY;
        else if (count == 1)
          opcode = chance(20) ? WRITE_ONLY_IMMEDIATE : WRITE_ONLY;
        else if (index == 0)
          opcode = send ? SEND_FIRST : WRITE_FIRST;
        else if (index == int'(count) - 1 && send)
          opcode = chance(25) ? SEND_LAST_INVALIDATE : SEND_LAST;
        else if (index == int'(count) - 1)
          opcode = chance(20) ? WRITE_LAST_IMMEDIATE : WRITE_LAST;
        else
          opcode = send ? SEND_MIDDLE : WRITE_MIDDLE;
        if (index == 0 && !send)
          descriptor = request_packet(flow, opcode, first, address, key, length);
        else
          descriptor = request_packet(flow, opcode, first + 24'(index), filler(), filler(), filler());
        flow_last_requests[flow].push_back(descriptor);
        if (index != lost)
          flow_pending[flow].push_back(descriptor);
        if (index == middle_acknowledge)
          queue_acknowledge(flow, first + 24'(index));
      end
      flow_psn[flow] = first + count[23:0];

      // a packet lost ahead of the monitor is resent after a sequence error
      if (lost >= 0) begin
        flow_pending[flow].push_back(response_packet(flow, ACKNOWLEDGE, first + 24'(lost), acknowledge_field(8'h60)));
        for (int index = lost; index < int'(count); index++)
          flow_pending[flow].push_back(flow_last_requests[flow][index]);
      end
      if (chance(80))
        queue_acknowledge(flow, first + count[23:0] - 24'd1);
    endfunction

    function void queue_read(int flow);
      int          connection;
      int          key_choice;
      logic [31:0] length;
      logic [63:0] count;
      logic [23:0] first;
      logic [7:0]  opcode;
      logic [511:0] descriptor;
      connection = flow / 2;
      length = message_length(connection);
      key_choice = random_range(0, 1);
      first = flow_psn[flow];
      count = packet_count(length, connection_mtu[connection]);
      descriptor = request_packet(flow, READ_REQUEST, first, message_address(flow, key_choice, length),
                                  chance(95) ? flow_key[flow][key_choice] : random32(), length);
      flow_last_requests[flow].delete();
      flow_last_requests[flow].push_back(descriptor);
      flow_pending[flow].push_back(descriptor);
      for (int index = 0; index < int'(count); index++) begin
        if (count == 1)
          opcode = READ_ONLY;
        else if (index == 0)
          opcode = READ_FIRST;
        else if (index == int'(count) - 1)
          opcode = READ_LAST;
        else
          opcode = READ_MIDDLE;
        descriptor = response_packet(flow, opcode, first + 24'(index),
                                     opcode == READ_MIDDLE ? filler() : acknowledge_field(8'd0));
        flow_last_requests[flow].push_back(descriptor);
        flow_pending[flow].push_back(descriptor);
      end
      flow_psn[flow] = first + count[23:0];
    endfunction

    // FLUSH and ATOMIC WRITE are answered by a plain acknowledge
    function void queue_atomic(int flow);
      logic [23:0] first;
      logic [7:0]  opcode;
      first = flow_psn[flow];
      case (random_range(0, 3))
        0: opcode = COMPARE_SWAP;
        1: opcode = FETCH_ADD;
        2: opcode = FLUSH;
        default: opcode = ATOMIC_WRITE;
      endcase
      flow_pending[flow].push_back(request_packet(flow, opcode, first, flow_base[flow][0] + (random64() & 64'hFF8),
                                                  flow_key[flow][0], random32()));
      flow_pending[flow].push_back(response_packet(flow, opcode inside {FLUSH, ATOMIC_WRITE} ? ACKNOWLEDGE :
                                                   ATOMIC_ACKNOWLEDGE, first, acknowledge_field(8'd0)));
      flow_psn[flow] = first + 24'd1;
    endfunction

    // go-back-N from a point of the last message
    function void queue_resend(int flow);
      int from;
      int total;
      logic [23:0] psn;
      total = flow_last_requests[flow].size();
      if (total == 0)
        return;
      from = random_range(0, total - 1);
      psn = flow_last_requests[flow][from][103:80];
      if (chance(60))
        flow_pending[flow].push_back(response_packet(flow, ACKNOWLEDGE, psn, acknowledge_field(8'h60)));
      for (int index = from; index < total; index++)
        flow_pending[flow].push_back(flow_last_requests[flow][index]);
    endfunction

    function void queue_operation(int flow);
      int choice;
      choice = random_range(0, 99);
      if (choice < 40)
        queue_write(flow, 0);
      else if (choice < 55)
        queue_write(flow, 1);
      else if (choice < 80)
        queue_read(flow);
      else if (choice < 85)
        queue_atomic(flow);
      else if (choice < 93)
        queue_resend(flow);
      else if (choice < 97 && flow_has_acknowledge[flow])
        flow_pending[flow].push_back(flow_last_acknowledge[flow]);
      else
        flow_pending[flow].push_back(response_packet(flow, ACKNOWLEDGE, flow_psn[flow],
                                                     acknowledge_field(8'h20 | 8'(random32() & 8'h1F))));
    endfunction

    // descriptors that the block must pass through or leave untracked
    function logic [511:0] other_descriptor();
      logic [511:0] descriptor;
      logic [7:0] opcode;
      int connection;
      connection = random_range(0, connection_count - 1);
      case (random_range(0, 5))
        0: begin
          descriptor = random512();
          descriptor[511:384] = '0;
          do
            descriptor[7:0] = random32();
          while (descriptor[7:0] == TYPE_PACKET || descriptor[7:0] == TYPE_CONFIG);
        end
        1: begin
          do
            opcode = 8'(random_range(8'h15, 8'hFF));
          while (is_tracked_opcode(opcode));
          descriptor = request_packet(2 * connection, opcode, random32(), random64(), random32(), random32());
        end
        2: begin
          descriptor = request_packet(2 * connection, WRITE_ONLY, random32(), random64(), random32(), random32());
          descriptor[71:48] = 24'h800000 | 24'(random32());
        end
        3: begin
          descriptor = request_packet(2 * connection, SEND_ONLY, random32(), random64(), random32(), random32());
          descriptor[295:264] = {8'd192, 24'(random32())};
        end
        4: descriptor = packet(8'h64, random32(), random32(), random64(), random32(), random32(), random32(),
                               random32());
        default: descriptor = packet(8'h81, connection_qpn[connection][0], random32(), 64'd0, 32'd0, 32'd0,
                                     random32(), host_address[connection_host[connection][0]]);
      endcase
      return descriptor;
    endfunction

    function logic [511:0] next_descriptor();
      int flow;
      if (chance(other_percent))
        return other_descriptor();
      flow = random_range(0, 2 * connection_count - 1);
      if (flow_pending[flow].size() == 0)
        queue_operation(flow);
      if (flow_pending[flow].size() == 0)
        queue_write(flow, 0);
      return flow_pending[flow].pop_front();
    endfunction

    // source queue and the checks that directed cases attach to descriptors
    typedef struct {
      logic [127:0] mask;
      logic [127:0] value;
      string        name;
      bit           seen;
      bit           only_hit;
    } intent_t;

    logic [511:0] source_queue [$];
    intent_t      intents [longint];
    longint       stamp;
    bit           junk_top_bits;

    // every descriptor gets its own timestamp
    function logic [511:0] push(logic [511:0] descriptor);
      stamp++;
      descriptor[383:328] = stamp[55:0];
      if (junk_top_bits && chance(20))
        descriptor[511:384] = {random64(), random64()};
      else
        descriptor[511:384] = '0;
      source_queue.push_back(descriptor);
      return descriptor;
    endfunction

    function void expect_record(logic [511:0] descriptor, logic [127:0] mask, logic [127:0] value,
                                string name);
      intent_t intent;
      intent.mask = mask;
      intent.value = value & mask;
      intent.name = name;
      intent.seen = 0;
      intent.only_hit = 0;
      intents[longint'(descriptor[383:328])] = intent;
    endfunction

    function void flush_source();
      foreach (source_queue[index])
        intents.delete(longint'(source_queue[index][383:328]));
      source_queue.delete();
    endfunction

    function void expect_region_if_hit(logic [511:0] descriptor, bit out_of_region, string name);
      expect_record(descriptor, 128'd1 << OUT_OF_REGION, 128'(out_of_region) << OUT_OF_REGION, name);
      intents[longint'(descriptor[383:328])].only_hit = 1;
    endfunction

    function new(int seed);
      stamp = 0;
      junk_top_bits = 0;
      prng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
      void'(random32());
      connection_count = 0;
      other_percent = 3;
      reserved_region_row = -1;
      reserved_row[0] = -1;
      reserved_row[1] = -1;
    endfunction

  endclass

  traffic_plan plan;

  // short forms for the bench
  function automatic logic [31:0] random32();
    return plan.random32();
  endfunction

  function automatic logic [63:0] random64();
    return plan.random64();
  endfunction

  function automatic int random_range(int low, int high);
    return plan.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return plan.chance(percent);
  endfunction

  function automatic logic [511:0] random512();
    return plan.random512();
  endfunction

  function automatic logic [63:0] filler();
    return plan.filler();
  endfunction

  function automatic logic [511:0] packet(logic [7:0] opcode, logic [23:0] qpn, logic [23:0] psn, logic [63:0] field,
                                          logic [31:0] key, logic [31:0] length, logic [31:0] source,
                                          logic [31:0] destination);
    return plan.packet(opcode, qpn, psn, field, key, length, source, destination);
  endfunction

  function automatic logic [63:0] acknowledge_field(logic [7:0] syndrome);
    return plan.acknowledge_field(syndrome);
  endfunction

  function automatic logic [511:0] configuration(logic [7:0] operation, logic [15:0] index, logic [31:0] word0,
                                                 logic [63:0] word1, logic [63:0] word2);
    return plan.configuration(operation, index, word0, word1, word2);
  endfunction

  function automatic logic [63:0] qp_word(logic [23:0] qpn, int host, int peer, logic [2:0] mtu, bit valid);
    return plan.qp_word(qpn, host, peer, mtu, valid);
  endfunction

  // messages
  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    tap_tck = 1'b0;
  end

  initial begin
    real high_ns;
    real low_ns;
    period_ns = 0.941;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core clock period %0.3f ns", period_ns);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // source queue and directed checks
  function automatic logic [511:0] push(logic [511:0] descriptor);
    return plan.push(descriptor);
  endfunction

  function automatic void expect_record(logic [511:0] descriptor, logic [127:0] mask, logic [127:0] value,
                                        string name);
    plan.expect_record(descriptor, mask, value, name);
  endfunction

  function automatic void flush_source();
    plan.flush_source();
  endfunction

  function automatic void expect_region_if_hit(logic [511:0] descriptor, bit out_of_region, string name);
    plan.expect_region_if_hit(descriptor, out_of_region, name);
  endfunction

  function automatic void expect_reply(logic [511:0] descriptor, logic [127:0] reply, string name);
    expect_record(descriptor, ALL_MASK, reply, name);
  endfunction

  function automatic logic [127:0] flags(bit hit, bit retransmitted, bit out_of_region, bit multiple);
    logic [127:0] value;
    value = '0;
    value[HIT] = hit;
    value[RETRANSMITTED] = retransmitted;
    value[OUT_OF_REGION] = out_of_region;
    value[UNTRACKED] = !hit;
    value[MULTIPLE] = multiple;
    return value;
  endfunction

  function automatic void expect_hit(logic [511:0] descriptor, int row, int slot, logic [63:0] address,
                                     logic [31:0] key, bit retransmitted, bit out_of_region, string name);
    logic [127:0] value;
    value = flags(1, retransmitted, out_of_region, 0);
    value[3:0] = slot[3:0];
    value[9:4] = row[5:0];
    value[73:10] = address;
    value[105:74] = key;
    expect_record(descriptor, ALL_MASK, value, name);
  endfunction

  function automatic void expect_untracked(logic [511:0] descriptor, bit retransmitted, string name);
    expect_record(descriptor, ALL_MASK, flags(0, retransmitted, 0, 0), name);
  endfunction

  // source and writer
  always @(posedge core_clk) begin
    if (!s_axis_tvalid || s_axis_tready) begin
      if (judging && plan.source_queue.size() > 0 && chance(source_valid_percent)) begin
        s_axis_tdata <= plan.source_queue.pop_front();
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tdata <= random512();
        s_axis_tvalid <= 1'b0;
      end
    end

    if (writer_pattern.size() > 0) begin
      m_axis_tready <= writer_pattern.pop_front();
    end else if (writer_stall_left > 0) begin
      writer_stall_left <= writer_stall_left - 1;
      m_axis_tready <= 1'b0;
    end else if (writer_stall_cycles > 0 && chance(2)) begin
      writer_stall_left <= random_range(1, writer_stall_cycles);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= chance(writer_ready_percent);
    end
  end

  // scoreboard
  task automatic compare_output(logic [511:0] data);
    expected_t entry;
    int latency;
    longint key;
    if (expected_queue.size() == 0) begin
      fail($sformatf("output with nothing expected: %s record %s", descriptor_text(data), record_text(data[511:384])));
      return;
    end
    entry = expected_queue.pop_front();
    compared++;
    if (data[7:0] == TYPE_PACKET) begin
      count_hit += int'(data[384 + HIT]);
      count_retransmitted += int'(data[384 + RETRANSMITTED]);
      count_out_of_region += int'(data[384 + OUT_OF_REGION]);
      count_untracked += int'(data[384 + UNTRACKED]);
      count_multiple += int'(data[384 + MULTIPLE]);
    end
    output_cycles.push_back(cycle);
    latency = int'(cycle - entry.accepted);
    if (latency > max_latency)
      max_latency = latency;
    if (latency < min_latency)
      min_latency = latency;
    if (writer_low_edges == entry.writer_low_edges) begin
      latency_judged++;
      if (latency > 12)
        fail($sformatf("latency %0d cycles with the writer ready from acceptance at cycle %0d", latency,
                       entry.accepted));
    end
    if ({data[511:384] & ~entry.either, data[383:0]} !== {entry.data[511:384] & ~entry.either, entry.data[383:0]}) begin
      if (data[383:0] !== entry.data[383:0])
        fail($sformatf("descriptor out of order or changed: got %s, expected %s", descriptor_text(data),
                       descriptor_text(entry.data)));
      else
        fail($sformatf("record mismatch for %s\n    expected %s\n    got      %s\n    model: %s",
                       descriptor_text(data), record_text(entry.data[511:384]), record_text(data[511:384]),
                       entry.note));
    end
    key = longint'(data[383:328]);
    if (plan.intents.exists(key) && plan.intents[key].only_hit && !data[384 + HIT]) begin
      plan.intents[key].seen = 1;
    end else if (plan.intents.exists(key)) begin
      if ((data[511:384] & plan.intents[key].mask) !== plan.intents[key].value)
        fail($sformatf("%s: got %s, intended %s (mask %h)", plan.intents[key].name, record_text(data[511:384]),
                       record_text(plan.intents[key].value), plan.intents[key].mask));
      if ((entry.data[511:384] & plan.intents[key].mask) !== plan.intents[key].value)
        fail($sformatf("%s: model gives %s, intended %s", plan.intents[key].name, record_text(entry.data[511:384]),
                       record_text(plan.intents[key].value)));
      plan.intents[key].seen = 1;
      checks_done++;
    end
  endtask

  always @(posedge core_clk) begin
    logic         in_valid;
    logic         in_ready;
    logic [511:0] in_data;
    logic         out_valid;
    logic         out_ready;
    logic [511:0] out_data;
    logic         reset_in;
    logic         test_mode;
    logic         request_now;
    bit           window;
    bit           bist_exempt;
    expected_t    entry;

    in_valid = s_axis_tvalid;
    in_ready = s_axis_tready;
    in_data = s_axis_tdata;
    out_valid = m_axis_tvalid;
    out_ready = m_axis_tready;
    out_data = m_axis_tdata;
    reset_in = rst_n;
    test_mode = scan_mode;
    request_now = request_level;
    cycle++;

    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // core reset
    if (!reset_in) begin
      if (reset_low_count == 0) begin
        model.core_reset();
        reset_start = cycle;
        bist_pending = 0;
        bist_hold = 0;
      end
      reset_low_count++;
    end else if (reset_low_count > 0) begin
      reset_low_count = 0;
      release_cycle = cycle;
      waiting_ready = 1;
      bist_pending = tap_request;
    end

    // the synchronizer may let the old state show for a few edges
    window = reset_start >= 0 && cycle - reset_start < 4;
    if (reset_start >= 0 && cycle - reset_start == 4) begin
      foreach (expected_queue[index])
        plan.intents.delete(longint'(expected_queue[index].data[383:328]));
      expected_queue.delete();
      judging = 1;
      ready_rose = 0;
    end

    if (judging && !window) begin
      if (!reset_in) begin
        if (in_ready)
          fail("s_axis_tready high during core reset");
        if (out_valid)
          fail("m_axis_tvalid high during core reset");
      end

      if (waiting_ready && in_ready)
        waiting_ready = 0;
      if (waiting_ready && cycle - release_cycle >= 4) begin
        fail("s_axis_tready did not rise within four cycles of the reset release");
        waiting_ready = 0;
      end

      // tready may fall only under backpressure or for BIST
      if (in_ready && !ready_rose)
        ready_rose = 1;
      if (ready_rose && !in_ready && reset_in)
        ready_drops++;

      if (bist_pending && reset_in && previous_ready_in && !in_ready) begin
        model.bist_start();
        bist_pending = 0;
        bist_hold = tap_request;
        bist_applied_cycle = cycle;
        if (!tap_request)
          model.bist_start_uncertain();
      end
      if (bist_hold && in_ready && reset_in)
        fail("s_axis_tready high while the BIST request is high");
    end

    if (judging) begin
      // input
      if (in_valid && in_ready) begin
        if (window || !reset_in) begin
          lost_in_reset++;
          plan.intents.delete(longint'(in_data[383:328]));
        end else begin
          entry.data = model.process(in_data);
          entry.either = model.last_either;
          entry.accepted = cycle;
          entry.writer_low_edges = writer_low_edges;
          entry.note = model.last_note;
          expected_queue.push_back(entry);
          accepted++;
        end
      end

      // output
      if (out_valid && out_ready)
        compare_output(out_data);
      else if (out_valid && !window && reset_in && expected_queue.size() == 0)
        fail("m_axis_tvalid high with no descriptor inside the block");

      // hold rule
      if (!window && !previous_exempt && reset_in && previous_out_valid && !previous_out_ready) begin
        if (!out_valid)
          fail("m_axis_tvalid fell before its transfer");
        else if (out_data !== previous_out_data)
          fail("m_axis_tdata changed while stalled");
      end

      // descriptors accepted and not yet delivered, until the reset acts; in scan mode it acts at its first edge
      if (in_valid && in_ready)
        held_count++;
      if (out_valid && out_ready)
        held_count--;
      if (held_count > held_peak)
        held_peak = held_count;
      if (held_count > HELD_LIMIT) begin
        held_breaches++;
        if (held_breaches <= REPORTED_BREACHES)
          fail($sformatf("%0d descriptors held, more than %0d", held_count, HELD_LIMIT));
      end
      if (!reset_in && (test_mode || cycle - reset_start == 3))
        held_count = 0;
    end

    // input-ready rule, outside a core reset and a BIST run
    // A reset is left out from its first edge until s_axis_tready is high again. The request takes three edges to be
    // seen, so a run is left out from the fourth edge after it rises through the fourth after it falls, and none
    // starts while the request is high at the fourth edge after rst_n rises.
    if (!reset_in) begin
      reset_exempt = 1;
      bist_exempt_from = -1;
    end else if (reset_exempt && in_ready) begin
      reset_exempt = 0;
    end
    if (request_now && !previous_request_level) begin
      bist_exempt_from = cycle + 3;
      bist_exempt_until = -1;
    end
    if (!request_now && previous_request_level)
      bist_exempt_until = cycle + 3;
    if (reset_in && cycle == release_cycle + 3 && request_now)
      bist_exempt_from = -1;
    bist_exempt = bist_exempt_from >= 0 && cycle >= bist_exempt_from &&
                  (bist_exempt_until < 0 || cycle <= bist_exempt_until);

    if (judging) begin
      if (reset_exempt) begin
        ready_rule_reset_edges++;
      end else if (bist_exempt) begin
        ready_rule_bist_edges++;
      end else begin
        ready_rule_judged++;
        if (in_ready !== !(out_valid_history[1] && !out_ready_history[1])) begin
          ready_rule_breaches++;
          if (ready_rule_breaches <= REPORTED_BREACHES)
            fail($sformatf("s_axis_tready %b two edges after m_axis_tvalid %b and m_axis_tready %b", in_ready,
                           out_valid_history[1], out_ready_history[1]));
        end
      end
    end
    out_valid_history = {out_valid_history[0], out_valid};
    out_ready_history = {out_ready_history[0], out_ready};
    previous_request_level = request_now;

    previous_ready_in = in_ready;
    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_data = out_data;
    previous_exempt = window || !reset_in;

    // a descriptor that sees this count unchanged from acceptance to departure had the writer ready throughout
    if (!out_ready)
      writer_low_edges++;
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((plan.source_queue.size() > 0 || s_axis_tvalid || expected_queue.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no progress: %0d queued, %0d inside the block", plan.source_queue.size(), expected_queue.size()));
    wait_cycles(2);
  endtask

  task automatic keep_source(int depth);
    while (plan.source_queue.size() >= depth)
      @(posedge core_clk);
  endtask

  // core reset, asserted and released away from the clock edge
  task automatic core_reset(int cycles);
    real offset;
    @(posedge core_clk);
    offset = period_ns * (0.1 + 0.8 * real'(random32() % 1000) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic load_configuration();
    void'(push(configuration(OP_REGISTER_WRITE, 16'd2, 32'd0, 64'd0, 64'd0)));
    for (int entry = 0; entry < 16; entry++) begin
      if (plan.host_used[entry])
        void'(push(configuration(OP_ADDRESS_WRITE, 16'(entry), 32'd0, {31'd0, 1'b1, plan.host_address[entry]}, 64'd0)));
    end
    for (int connection = 0; connection < plan.connection_count; connection++) begin
      for (int side = 0; side < 2; side++)
        void'(push(configuration(OP_QP_WRITE, 16'(plan.connection_row[connection][side]), 32'd0,
                                 qp_word(plan.connection_qpn[connection][side], plan.connection_host[connection][side],
                                         plan.connection_row[connection][1 - side], plan.connection_mtu[connection], 1),
                                 64'd0)));
    end
    for (int flow = 0; flow < 2 * plan.connection_count; flow++) begin
      for (int key = 0; key < 2; key++)
        void'(push(configuration(OP_REGION_WRITE, 16'd0, plan.flow_key[flow][key], plan.flow_base[flow][key],
                                 {1'b1, 24'd0, plan.flow_size[flow][key][38:0]})));
    end
    void'(push(configuration(OP_REGISTER_WRITE, 16'd2, 32'd1, 64'd0, 64'd0)));
  endtask

  task automatic run_traffic(int count);
    for (int index = 0; index < count; index++) begin
      keep_source(16);
      void'(push(plan.next_descriptor()));
    end
  endtask

  // tests
  task automatic test_workload();
    int total;
    int first;
    int last;
    real rate;
    total = 12000;
    plan.plan_traffic(12, 8);
    load_configuration();
    run_traffic(total);
    drain(2000);
    if (ready_drops > 0)
      fail($sformatf("s_axis_tready fell %0d times with the writer always ready", ready_drops));
    if (output_cycles.size() < total) begin
      fail($sformatf("only %0d descriptors left the block", output_cycles.size()));
    end else begin
      first = 200;
      last = output_cycles.size() - 200;
      rate = real'(last - first) / real'(output_cycles[last] - output_cycles[first]);
      $display("FIGURE descriptors_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", max_latency);
      if (min_latency != max_latency)
        fail($sformatf("latency varies from %0d to %0d cycles with the writer ready", min_latency, max_latency));
    end
  endtask

  task automatic test_backpressure();
    plan.plan_traffic(10, 6);
    load_configuration();
    source_valid_percent = 70;
    writer_ready_percent = 50;
    run_traffic(1500);
    writer_ready_percent = 90;
    writer_stall_cycles = 60;
    run_traffic(1500);
    writer_ready_percent = 20;
    writer_stall_cycles = 0;
    source_valid_percent = 100;
    run_traffic(1000);
    writer_ready_percent = 100;
    source_valid_percent = 30;
    run_traffic(500);
    writer_ready_percent = 70;
    source_valid_percent = 90;
    run_traffic(1000);
    drain(5000);
    writer_stalls();
  endtask

  // writer stalls of 1 to 8 edges after long ready stretches, then short random ones; the parser offers every cycle
  task automatic writer_stalls();
    logic [511:0] descriptor;
    $display("cycle %0d: writer stalls of 1 to 8 edges", cycle);
    source_valid_percent = 100;
    writer_ready_percent = 100;
    writer_stall_cycles = 0;
    for (int length = 1; length <= 8; length++) begin
      repeat (100) writer_pattern.push_back(1);
      repeat (length) writer_pattern.push_back(0);
    end
    repeat (100) writer_pattern.push_back(1);
    while (writer_pattern.size() > 0) begin
      keep_source(16);
      descriptor = push(configuration(OP_REGISTER_READ, 16'd0, 32'd0, 64'd0, 64'd0));
      expect_reply(descriptor, {96'd0, ID_VALUE}, "ID read around a writer stall");
    end

    $display("cycle %0d: short random writer stalls", cycle);
    repeat (150) begin
      repeat (random_range(1, 4)) writer_pattern.push_back(0);
      repeat (random_range(1, 24)) writer_pattern.push_back(1);
    end
    while (writer_pattern.size() > 0) begin
      keep_source(16);
      void'(push(plan.next_descriptor()));
    end
    drain(2000);
  endtask

  // configuration traffic
  function automatic logic [511:0] probe_write(int flow, logic [31:0] key, logic [63:0] address);
    logic [511:0] descriptor;
    descriptor = push(plan.request_packet(flow, WRITE_ONLY, plan.flow_psn[flow], address, key, 32'd64));
    plan.flow_psn[flow] = plan.flow_psn[flow] + 24'd1;
    return descriptor;
  endfunction

  function automatic logic [127:0] region_reply(int flow, int key);
    return {1'b1, plan.flow_key[flow][key][31:8], plan.flow_size[flow][key][38:0], plan.flow_base[flow][key]};
  endfunction

  function automatic logic [511:0] register_region(int flow, int key, bit valid);
    return push(configuration(OP_REGION_WRITE, 16'(random32()), plan.flow_key[flow][key], plan.flow_base[flow][key],
                              {valid, 24'(random32()), plan.flow_size[flow][key][38:0]}));
  endfunction

  task automatic configuration_action();
    logic [511:0] descriptor;
    logic [15:0]  index;
    logic [7:0]   operation;
    logic [23:0]  old_qpn;
    logic [31:0]  old_address;
    int           connection;
    int           side;
    int           flow;
    int           key;
    int           row;
    int           host;
    connection = random_range(0, plan.connection_count - 1);
    side = random_range(0, 1);
    flow = 2 * connection + (1 - side);
    key = random_range(0, 1);
    row = plan.connection_row[connection][side];
    case (random_range(0, 12))
      0: begin
        case (random_range(0, 5))
          0: index = 16'd0;
          1: index = 16'd1;
          2: index = 16'd2;
          3: index = 16'd3;
          4: index = 16'h8002;
          default: index = 16'(random32());
        endcase
        descriptor = push(configuration(OP_REGISTER_READ, index, random32(), random64(), random64()));
        if (index != 16'd2)
          expect_reply(descriptor, {96'd0, model.register_value(index)}, "register read");
      end
      1: begin
        case (random_range(0, 3))
          0: index = 16'd0;
          1: index = 16'd1;
          2: index = 16'h8002;
          default: index = 16'd3 + 16'(random32() & 16'h0FFF);
        endcase
        descriptor = push(configuration(OP_REGISTER_WRITE, index, 32'd0, random64(), random64()));
        expect_reply(descriptor, '0, "write to a read-only or unknown register");
        descriptor = push(configuration(OP_REGISTER_READ, 16'd2, 32'd0, 64'd0, 64'd0));
        expect_reply(descriptor, 128'd1, "CONTROL kept");
        descriptor = push(configuration(OP_REGISTER_READ, 16'd0, 32'd0, 64'd0, 64'd0));
        expect_reply(descriptor, {96'd0, ID_VALUE}, "ID kept");
      end
      2: begin
        do
          operation = random32();
        while (operation inside {OP_REGISTER_WRITE, OP_REGISTER_READ, OP_ADDRESS_WRITE, OP_ADDRESS_READ,
                                 OP_QP_WRITE, OP_QP_READ, OP_REGION_WRITE, OP_REGION_READ});
        descriptor = push(configuration(operation, 16'(random32()), random32(), random64(), random64()));
        expect_reply(descriptor, '0, "unknown operation");
        void'(push(plan.next_descriptor()));
      end
      3: begin
        index = 16'(random32());
        descriptor = push(configuration(OP_ADDRESS_READ, index, random32(), random64(), random64()));
        expect_reply(descriptor, {95'd0, plan.host_used[index[3:0]], plan.host_used[index[3:0]] ? plan.host_address[index[3:0]] :
                                  32'd0}, "address read");
      end
      4: begin
        descriptor = push(configuration(OP_QP_READ, {10'(random32()), 6'(row)}, random32(), random64(),
                                        random64()));
        expect_reply(descriptor, {64'd0, qp_word(plan.connection_qpn[connection][side], plan.connection_host[connection][side],
                                                 plan.connection_row[connection][1 - side], plan.connection_mtu[connection],
                                                 1)}, "QP read");
      end
      5: begin
        descriptor = push(configuration(OP_REGION_READ, 16'd0, plan.flow_key[flow][key], random64(), random64()));
        expect_reply(descriptor, region_reply(flow, key), "region read");
      end

      // QP write, then the old and the new QP in the next cycles
      6: begin
        old_qpn = plan.connection_qpn[connection][side];
        plan.connection_qpn[connection][side] = random32() & 24'h7FFFFF;
        void'(push(configuration(OP_QP_WRITE, 16'(row), 32'd0,
                                 qp_word(plan.connection_qpn[connection][side], plan.connection_host[connection][side],
                                         plan.connection_row[connection][1 - side], plan.connection_mtu[connection], 1),
                                 64'd0)));
        descriptor = plan.request_packet(flow, WRITE_ONLY, plan.flow_psn[flow], plan.flow_base[flow][key], plan.flow_key[flow][key], 32'd64);
        descriptor[71:48] = old_qpn;
        descriptor = push(descriptor);
        expect_untracked(descriptor, 0, "old QP after its entry was rewritten");
        plan.flow_psn[flow] = plan.flow_psn[flow] + 24'd1;
        descriptor = probe_write(flow, plan.flow_key[flow][key], plan.flow_base[flow][key]);
        expect_hit(descriptor, row, 0, plan.flow_base[flow][key], plan.flow_key[flow][key], 0, 0,
                   "new QP learns from its first packet");
      end
      7: begin
        void'(push(configuration(OP_QP_WRITE, 16'(row), 32'd0,
                                 qp_word(plan.connection_qpn[connection][side], plan.connection_host[connection][side],
                                         plan.connection_row[connection][1 - side], plan.connection_mtu[connection], 1),
                                 64'd0)));
        descriptor = push(plan.request_packet(flow, SEND_ONLY, plan.flow_psn[flow] - 24'd5, filler(), filler(), filler()));
        expect_record(descriptor, 128'd1 << RETRANSMITTED, '0, "reinstalled QP relearns");
      end

      // registration, then a lookup in the next cycle
      8: begin
        plan.flow_base[flow][key] = random64() & 64'hFFFFFFFFFFFF0000;
        plan.flow_size[flow][key] = plan.region_size();
        descriptor = register_region(flow, key, 1);
        expect_reply(descriptor, 128'd1, "registration over a valid row");
        descriptor = probe_write(flow, plan.flow_key[flow][key], plan.flow_base[flow][key] + 64'd64);
        expect_region_if_hit(descriptor, 0, "lookup right after registration");
      end
      9: begin
        descriptor = register_region(flow, key, 0);
        expect_reply(descriptor, 128'd1, "withdrawal of a valid row");
        descriptor = probe_write(flow, plan.flow_key[flow][key], plan.flow_base[flow][key]);
        expect_region_if_hit(descriptor, 1, "lookup right after withdrawal");
        descriptor = push(configuration(OP_REGION_READ, 16'd0, plan.flow_key[flow][key], 64'd0, 64'd0));
        expect_reply(descriptor, '0, "region read of a withdrawn row");
        descriptor = register_region(flow, key, 1);
        expect_reply(descriptor, 128'd0, "registration of an invalid row");
        descriptor = probe_write(flow, plan.flow_key[flow][key], plan.flow_base[flow][key] + plan.flow_size[flow][key] - 64'd1);
        expect_region_if_hit(descriptor, 0, "lookup of the last byte");
        descriptor = probe_write(flow, plan.flow_key[flow][key], plan.flow_base[flow][key] + plan.flow_size[flow][key]);
        expect_region_if_hit(descriptor, 1, "lookup just past the end");
      end

      // address write, then a packet to it in the next cycle
      10: begin
        host = plan.connection_host[connection][side];
        old_address = plan.host_address[host];
        plan.host_address[host] = {8'd10, 24'(random32())};
        void'(push(configuration(OP_ADDRESS_WRITE, {12'(random32()), 4'(host)}, 32'd0,
                                 {31'd0, 1'b1, plan.host_address[host]}, 64'd0)));
        descriptor = push(plan.request_packet(flow, SEND_ONLY, plan.flow_psn[flow], filler(), filler(), filler()));
        expect_record(descriptor, 128'd1 << RETRANSMITTED, '0, "packet to a moved address");
        descriptor[295:264] = old_address;
        descriptor = push(descriptor);
        expect_untracked(descriptor, 0, "packet to the old address");
        plan.flow_psn[flow] = plan.flow_psn[flow] + 24'd1;
      end

      // attribution off
      11: begin
        void'(push(configuration(OP_REGISTER_WRITE, 16'd2, 32'd0, random64(), random64())));
        repeat (random_range(1, 20)) begin
          descriptor = push(plan.next_descriptor());
          if (descriptor[7:0] == TYPE_PACKET)
            expect_record(descriptor, ALL_MASK, '0, "packet while disabled");
        end
        descriptor = push(configuration(OP_REGISTER_READ, 16'd2, 32'd0, 64'd0, 64'd0));
        expect_reply(descriptor, 128'd0, "CONTROL cleared");
        void'(push(configuration(OP_REGISTER_WRITE, 16'd2, 32'd1, 64'd0, 64'd0)));
      end
      default: begin
        descriptor = push(configuration(OP_REGISTER_READ, 16'd1, 32'd0, 64'd0, 64'd0));
        expect_reply(descriptor, {96'd0, CAPABILITY_VALUE}, "CAPABILITY");
        void'(push(plan.next_descriptor()));
      end
    endcase
  endtask

  task automatic test_config();
    logic [511:0] descriptor;
    plan.junk_top_bits = 1;
    plan.plan_traffic(8, 6);
    descriptor = push(configuration(OP_REGISTER_READ, 16'd0, 32'd0, 64'd0, 64'd0));
    expect_reply(descriptor, {96'd0, ID_VALUE}, "ID after reset");
    descriptor = push(configuration(OP_REGISTER_READ, 16'd2, 32'd0, 64'd0, 64'd0));
    expect_reply(descriptor, 128'd0, "CONTROL after reset");
    descriptor = push(configuration(OP_QP_READ, 16'd7, 32'd0, 64'd0, 64'd0));
    expect_reply(descriptor, 128'd0, "QP entry after reset");
    descriptor = push(configuration(OP_ADDRESS_READ, 16'd3, 32'd0, 64'd0, 64'd0));
    expect_reply(descriptor, 128'd0, "address entry after reset");
    load_configuration();
    for (int step = 0; step < 2500; step++) begin
      keep_source(16);
      if (chance(10))
        configuration_action();
      else
        void'(push(plan.next_descriptor()));
    end
    drain(2000);
  endtask

  // core reset in mid-traffic, followed by a fresh configuration
  task automatic reset_and_reload(int cycles);
    fork
      core_reset(cycles);
    join_none
    @(negedge rst_n);
    flush_source();
    load_configuration();
    @(posedge rst_n);
  endtask

  // core reset in scan mode, where it bypasses the synchronizer and acts at the first edge
  task automatic scan_mode_reset(int cycles);
    @(posedge core_clk);
    #(period_ns * 0.3);
    scan_mode = 1'b1;
    rst_n = 1'b0;
    flush_source();
    load_configuration();
    @(posedge core_clk);
    @(negedge core_clk);
    if (m_axis_tvalid)
      fail("m_axis_tvalid high after the first edge of a scan-mode reset");
    if (s_axis_tready)
      fail("s_axis_tready high after the first edge of a scan-mode reset");
    repeat (cycles - 1) @(posedge core_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    scan_mode = 1'b0;
  endtask

  task automatic test_resets();
    plan.plan_traffic(8, 6);
    load_configuration();
    run_traffic(600);
    for (int round = 0; round < 8; round++) begin
      writer_ready_percent = (round % 3 == 2) ? 30 : 100;
      writer_stall_cycles = (round % 4 == 3) ? 80 : 0;
      run_traffic(random_range(100, 400));
      reset_and_reload((round % 2 == 0) ? 4 : random_range(5, 40));
    end
    writer_ready_percent = 100;
    writer_stall_cycles = 0;
    run_traffic(400);

    // scan-mode reset with the writer stalled, so that descriptors wait at the output
    drain(2000);
    writer_ready_percent = 0;
    repeat (24)
      void'(push(plan.next_descriptor()));
    wait_cycles(30);
    scan_mode_reset(8);
    writer_ready_percent = 100;
    run_traffic(400);
    tap_resets_in_traffic();
    run_traffic(400);
    drain(2000);
  endtask

  // directed traffic
  function automatic logic [511:0] request(logic [7:0] opcode, logic [23:0] qpn, int host, logic [23:0] psn,
                                           logic [63:0] address, logic [31:0] key, logic [31:0] length);
    return push(packet(opcode, qpn, psn, address, key, length, 32'h0A630001, plan.host_address[host]));
  endfunction

  function automatic logic [511:0] response(logic [7:0] opcode, logic [23:0] qpn, int host, logic [23:0] psn,
                                            logic [7:0] syndrome);
    return push(packet(opcode, qpn, psn, acknowledge_field(syndrome), 32'd0, 32'd0, 32'h0A630002,
                       plan.host_address[host]));
  endfunction

  function automatic void set_address(int index, logic [31:0] address);
    plan.host_address[index] = address;
    plan.host_used[index] = 1;
    void'(push(configuration(OP_ADDRESS_WRITE, 16'(index), 32'd0, {31'd0, 1'b1, address}, 64'd0)));
  endfunction

  function automatic void set_qp(int row, logic [23:0] qpn, int host, int peer, logic [2:0] mtu);
    void'(push(configuration(OP_QP_WRITE, 16'(row), 32'd0, qp_word(qpn, host, peer, mtu, 1), 64'd0)));
  endfunction

  function automatic logic [511:0] set_region(logic [31:0] key, logic [63:0] base, logic [38:0] length, bit valid);
    return push(configuration(OP_REGION_WRITE, 16'd0, key, base, {valid, 24'd0, length}));
  endfunction

  function automatic void set_enable(bit enable);
    void'(push(configuration(OP_REGISTER_WRITE, 16'd2, {31'd0, enable}, 64'd0, 64'd0)));
  endfunction

  task automatic directed_setup();
    set_address(0, 32'h0A010001);
    set_address(1, 32'h0A010002);
    set_address(2, 32'h0A010003);
    set_address(3, 32'h0A010004);
    set_address(5, 32'h0A010001);
    set_enable(1);
  endtask

  // R1: both directions of one connection, two hosts with one QPN, a double entry
  task automatic case_directions();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key_a;
    logic [31:0] key_b;
    va = 64'h0000_1000_0000_0000;
    key_a = 32'h11223344;
    key_b = 32'h55667788;
    set_qp(1, 24'h000101, 0, 2, 3);
    set_qp(2, 24'h000202, 1, 1, 3);
    void'(set_region(key_a, va, 39'h100000, 1));
    d = request(WRITE_FIRST, 24'h000202, 1, 24'h001000, va, key_a, 32'd4096);
    expect_hit(d, 2, 0, va, key_a, 0, 0, "R1 WRITE from A kept in B's row");
    d = request(SEND_ONLY, 24'h000101, 0, 24'h700000, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 0, "R1 SEND from B in A's row");
    d = request(WRITE_MIDDLE, 24'h000202, 1, 24'h001001, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 2, 0, va + 64'd1024, key_a, 0, 0, "R1 WRITE MIDDLE not behind");
    d = response(ACKNOWLEDGE, 24'h000202, 1, 24'h700000, 8'h00);
    expect_untracked(d, 0, "R1 ACK of B's SEND");
    d = request(WRITE_MIDDLE, 24'h000202, 1, 24'h001002, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 2, 0, va + 64'd2048, key_a, 0, 0, "R1 WRITE kept after the ACK of B's SEND");
    d = request(WRITE_LAST, 24'h000202, 1, 24'h001003, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 2, 0, va + 64'd3072, key_a, 0, 0, "R1 WRITE LAST");
    d = response(ACKNOWLEDGE, 24'h000101, 0, 24'h001003, 8'h1F);
    expect_hit(d, 2, 0, va + 64'd3072, key_a, 0, 0, "R1 ACK of A's WRITE through the peer row");
    d = request(WRITE_ONLY, 24'h000101, 0, 24'h700001, va + 64'h8000, key_b, 32'd100);
    expect_hit(d, 1, 0, va + 64'h8000, key_b, 0, 1, "R1 WRITE from B in A's row");
    d = response(ACKNOWLEDGE, 24'h000202, 1, 24'h700001, 8'h00);
    expect_hit(d, 1, 0, va + 64'h8000, key_b, 0, 1, "R1 ACK of B's WRITE");
    d = request(WRITE_ONLY, 24'h000202, 1, 24'h001004, va + 64'h40, key_a, 32'd16);
    expect_hit(d, 2, 1, va + 64'h40, key_a, 0, 0, "R1 next WRITE from A");

    set_qp(10, 24'h0000C7, 2, 12, 2);
    set_qp(11, 24'h0000C7, 3, 13, 2);
    set_qp(12, 24'h000A12, 0, 10, 2);
    set_qp(13, 24'h000B13, 1, 11, 2);
    d = request(WRITE_ONLY, 24'h0000C7, 2, 24'h000500, va + 64'h1000, key_a, 32'd300);
    expect_hit(d, 10, 0, va + 64'h1000, key_a, 0, 0, "R1 shared QPN on the first host");
    d = request(WRITE_ONLY, 24'h0000C7, 3, 24'h000500, va + 64'h2000, key_a, 32'd300);
    expect_hit(d, 11, 0, va + 64'h2000, key_a, 0, 0, "R1 shared QPN on the second host");
    d = response(ACKNOWLEDGE, 24'h000A12, 0, 24'h000500, 8'h00);
    expect_hit(d, 10, 0, va + 64'h1000, key_a, 0, 0, "R1 ACK to the first host");
    d = response(ACKNOWLEDGE, 24'h000B13, 1, 24'h000500, 8'h00);
    expect_hit(d, 11, 0, va + 64'h2000, key_a, 0, 0, "R1 ACK to the second host");

    set_qp(20, 24'h00DD01, 0, 23, 1);
    set_qp(21, 24'h00DD01, 0, 23, 1);
    set_qp(22, 24'h00DD02, 5, 20, 1);
    d = request(WRITE_ONLY, 24'h00DD01, 0, 24'h123456, va + 64'h3000, key_a, 32'd8);
    expect_record(d, ALL_MASK, {flags(1, 0, 0, 1) | {22'd0, key_a, va + 64'h3000, 6'd20, 4'd0}},
                  "R1 double QP entry takes the lowest");
    d = request(8'h64, 24'h00DD01, 0, 24'h123457, 64'd0, 32'd0, 32'd0);
    expect_record(d, ALL_MASK, flags(0, 0, 0, 1), "R1 double QP entry, UD opcode");
    d = request(8'h15, 24'h00DD01, 0, 24'h123457, 64'd0, 32'd0, 32'd0);
    expect_record(d, ALL_MASK, flags(0, 0, 0, 1), "R1 double QP entry, first untracked opcode");

    // a double entry whose rows meet only at the last level of the priority tree
    set_qp(18, 24'h00DE01, 1, 23, 1);
    set_qp(60, 24'h00DE01, 1, 23, 1);
    d = request(8'h81, 24'h00DE01, 1, 24'h000200, 64'd0, 32'd0, 32'd0);
    expect_record(d, ALL_MASK, flags(0, 0, 0, 1), "R1 far double QP entry, CNP opcode");
    d = request(WRITE_ONLY, 24'h00DE01, 1, 24'h000200, va + 64'h4000, key_a, 32'd8);
    expect_record(d, ALL_MASK, {flags(1, 0, 0, 1) | {22'd0, key_a, va + 64'h4000, 6'd18, 4'd0}},
                  "R1 far double QP entry takes the lowest");
    d = request(8'hFF, 24'h00DE01, 1, 24'h000201, 64'd0, 32'd0, 32'd0);
    expect_record(d, ALL_MASK, flags(0, 0, 0, 1), "R1 far double QP entry, opcode 0xFF");
    d = request(WRITE_ONLY, 24'h00DD02, 0, 24'h000001, va, key_a, 32'd8);
    expect_untracked(d, 0, "R1 second address entry never matches");
    drain(500);
  endtask

  // R2: a QP installed on a used row, with random start PSNs
  task automatic case_reused_row();
    logic [511:0] d;
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] qpn;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'hA1B2C3D4;
    va = 64'h0000_2000_0000_0000;
    void'(set_region(key, va, 39'h1000000, 1));
    set_qp(6, 24'h000606, 1, 5, 1);
    for (int round = 0; round < 3; round++) begin
      qpn = 24'h050000 | 24'(round);
      first = random32();
      set_qp(5, qpn, 0, 6, 1);
      d = request(WRITE_ONLY, qpn, 0, first, va, key, 32'd256);
      expect_hit(d, 5, 0, va, key, 0, 0, "R2 first QP on the row");
      d = request(READ_REQUEST, qpn, 0, first + 24'd1, va + 64'h1000, key, 32'd1024);
      expect_hit(d, 5, 1, va + 64'h1000, key, 0, 0, "R2 READ of the first QP");

      // the new QP starts far behind the old one's PSN
      second = first + 24'h660000 + 24'(random32() & 16'hFFFF);
      qpn = 24'h060000 | 24'(round);
      set_qp(5, qpn, 0, 6, 1);
      d = request(WRITE_FIRST, qpn, 0, second, va + 64'h2000, key, 32'd700);
      expect_hit(d, 5, 0, va + 64'h2000, key, 0, 0, "R2 new QP learns");
      d = request(WRITE_MIDDLE, qpn, 0, second + 24'd1, 64'd0, 32'd0, 32'd0);
      expect_hit(d, 5, 0, va + 64'h2100, key, 0, 0, "R2 new QP WRITE MIDDLE");
      d = request(WRITE_LAST, qpn, 0, second + 24'd2, 64'd0, 32'd0, 32'd0);
      expect_hit(d, 5, 0, va + 64'h2200, key, 0, 0, "R2 new QP WRITE LAST");
      d = response(ACKNOWLEDGE, 24'h000606, 1, second + 24'd2, 8'h00);
      expect_hit(d, 5, 0, va + 64'h2200, key, 0, 0, "R2 ACK of the new QP");
      d = request(WRITE_ONLY, qpn, 0, second + 24'd3, va + 64'h3000, key, 32'd1);
      expect_hit(d, 5, 1, va + 64'h3000, key, 0, 0, "R2 new QP second request");
    end
    drain(500);
  endtask

  // R3: 1 MiB messages with an acknowledgement in the middle
  task automatic case_long_messages(logic [2:0] mtu);
    logic [511:0] d;
    logic [23:0] first;
    logic [63:0] va;
    logic [31:0] key;
    logic [63:0] size;
    int count;
    key = 32'h0BADF00D ^ 32'(mtu);
    va = 64'h0000_3000_0000_0000 + (64'(mtu) << 24);
    size = 64'd1 << (7 + mtu);
    count = 1048576 / int'(size);
    void'(set_region(key, va, 39'h200000, 1));
    set_qp(30, 24'h003030, 0, 31, mtu);
    set_qp(31, 24'h003131, 1, 30, mtu);
    first = random32();

    d = request(WRITE_FIRST, 24'h003030, 0, first, va, key, 32'h100000);
    expect_hit(d, 30, 0, va, key, 0, 0, "R3 WRITE FIRST");
    for (int index = 1; index < count; index++) begin
      keep_source(32);
      d = request(index == count - 1 ? WRITE_LAST : WRITE_MIDDLE, 24'h003030, 0, first + 24'(index), filler(),
                  filler(), filler());
      expect_hit(d, 30, 0, va + 64'(index) * size, key, 0, 0, "R3 WRITE packet");
      if (index == count / 4 + 40) begin
        d = response(ACKNOWLEDGE, 24'h003131, 1, first + 24'(count / 4 - 2), 8'h00);
        expect_hit(d, 30, 0, va + 64'(count / 4 - 2) * size, key, 0, 0, "R3 coalesced ACK in the middle");
      end
      if (index == count / 2) begin
        d = response(ACKNOWLEDGE, 24'h003131, 1, first + 24'(index), 8'h00);
        expect_hit(d, 30, 0, va + 64'(index) * size, key, 0, 0, "R3 ACK of the newest packet");
      end
    end
    d = response(ACKNOWLEDGE, 24'h003131, 1, first + 24'(count - 1), 8'h00);
    expect_hit(d, 30, 0, va + 64'(count - 1) * size, key, 0, 0, "R3 final ACK");

    first = first + 24'(count);
    d = request(READ_REQUEST, 24'h003030, 0, first, va + 64'h100000, key, 32'h100000);
    expect_hit(d, 30, 1, va + 64'h100000, key, 0, 0, "R3 READ request");
    for (int index = 0; index < count; index++) begin
      keep_source(32);
      d = response(index == 0 ? READ_FIRST : (index == count - 1 ? READ_LAST : READ_MIDDLE), 24'h003131, 1,
                   first + 24'(index), 8'h00);
      expect_hit(d, 30, 1, va + 64'h100000 + 64'(index) * size, key, 0, 0, "R3 READ response");
      if (index == count / 3) begin
        d = request(SEND_ONLY, 24'h003030, 0, first - 24'd3, 64'd0, 32'd0, 32'd0);
        expect_hit(d, 30, 0, va + 64'(count - 3) * size, key, 1, 0, "R3 late resend during the READ");
      end
    end
    d = request(WRITE_ONLY, 24'h003030, 0, first + 24'(count), va, key, 32'd8);
    expect_hit(d, 30, 2, va, key, 0, 0, "R3 request after the READ");
    drain(500);
  endtask

  // R4: resends of retired requests
  task automatic case_resend(logic [23:0] first);
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'h44440000 | 32'(first[7:0]);
    va = 64'h0000_4000_0000_0000 | 64'(first) << 12;
    void'(set_region(key, va, 39'h10000, 1));
    set_qp(40, 24'h004040, 2, 41, 1);
    set_qp(41, 24'h004141, 3, 40, 1);
    d = request(WRITE_FIRST, 24'h004040, 2, first, va, key, 32'd1024);
    expect_hit(d, 40, 0, va, key, 0, 0, "R4 WRITE FIRST");
    for (int index = 1; index < 4; index++) begin
      d = request(index == 3 ? WRITE_LAST : WRITE_MIDDLE, 24'h004040, 2, first + 24'(index), 64'd0, 32'd0, 32'd0);
      expect_hit(d, 40, 0, va + 64'(index) * 256, key, 0, 0, "R4 WRITE");
    end
    d = response(ACKNOWLEDGE, 24'h004141, 3, first + 24'd3, 8'h00);
    expect_hit(d, 40, 0, va + 64'd768, key, 0, 0, "R4 ACK retires the WRITE");
    d = request(READ_REQUEST, 24'h004040, 2, first + 24'd4, va + 64'h1000, key, 32'd768);
    expect_hit(d, 40, 1, va + 64'h1000, key, 0, 0, "R4 READ request");
    for (int index = 0; index < 3; index++) begin
      d = response(index == 0 ? READ_FIRST : (index == 2 ? READ_LAST : READ_MIDDLE), 24'h004141, 3,
                   first + 24'd4 + 24'(index), 8'h00);
      expect_hit(d, 40, 1, va + 64'h1000 + 64'(index) * 256, key, 0, 0, "R4 READ response");
    end

    // resend both, then a burst of the WRITE back to back
    for (int index = 0; index < 4; index++) begin
      d = request(index == 0 ? WRITE_FIRST : (index == 3 ? WRITE_LAST : WRITE_MIDDLE), 24'h004040, 2,
                  first + 24'(index), index == 0 ? va + 64'h777 : 64'd0, index == 0 ? key ^ 32'hFF : 32'd0,
                  index == 0 ? 32'd99 : 32'd0);
      expect_hit(d, 40, 0, va + 64'(index) * 256, key, 1, 0, "R4 resent WRITE of a retired slot");
    end
    d = request(READ_REQUEST, 24'h004040, 2, first + 24'd4, va + 64'h1000, key, 32'd768);
    expect_hit(d, 40, 1, va + 64'h1000, key, 1, 0, "R4 resent READ request");
    for (int index = 0; index < 3; index++) begin
      d = response(index == 0 ? READ_FIRST : (index == 2 ? READ_LAST : READ_MIDDLE), 24'h004141, 3,
                   first + 24'd4 + 24'(index), 8'h00);
      expect_hit(d, 40, 1, va + 64'h1000 + 64'(index) * 256, key, 1, 0, "R4 resent READ response");
    end
    for (int burst = 0; burst < 12; burst++) begin
      d = request(burst % 4 == 0 ? WRITE_FIRST : WRITE_MIDDLE, 24'h004040, 2, first + 24'(burst % 4), va,
                  key, 32'd1024);
      expect_hit(d, 40, 0, va + 64'(burst % 4) * 256, key, 1, 0, "R4 resend burst");
    end
    d = request(WRITE_ONLY, 24'h004040, 2, first + 24'd7, va + 64'h2000, key, 32'd10);
    expect_hit(d, 40, 2, va + 64'h2000, key, 0, 0, "R4 new request after the burst");
    d = response(ACKNOWLEDGE, 24'h004141, 3, first + 24'd7, 8'h00);
    expect_hit(d, 40, 2, va + 64'h2000, key, 0, 0, "R4 ACK after the burst");
    d = response(ACKNOWLEDGE, 24'h004141, 3, first + 24'd3, 8'h00);
    expect_hit(d, 40, 0, va + 64'd768, key, 1, 0, "R4 duplicate ACK");
    drain(500);
  endtask

  // R6 and R8: large regions and the region row hash
  task automatic case_regions();
    logic [511:0] d;
    logic [63:0] base;
    logic [31:0] key;
    set_qp(50, 24'h005050, 0, 51, 1);
    set_qp(51, 24'h005151, 1, 50, 1);

    key = 32'h5A5A0F01;
    base = 64'h0000_7000_0000_0000;
    d = set_region(key, base, 39'h400000000, 1);
    expect_reply(d, 128'd0, "R6 registration reply");
    d = push(configuration(OP_REGION_READ, 16'd0, key, 64'd0, 64'd0));
    expect_reply(d, {1'b1, key[31:8], 39'h400000000, base}, "R6 region read");
    d = request(WRITE_ONLY, 24'h005050, 0, 24'h000010, base + 64'h180000000, key, 32'd64);
    expect_hit(d, 50, 0, base + 64'h180000000, key, 0, 0, "R6 WRITE at 6 GB in a 16 GB region");
    d = request(WRITE_ONLY, 24'h005050, 0, 24'h000011, base + 64'h400000000, key, 32'd64);
    expect_hit(d, 50, 1, base + 64'h400000000, key, 0, 1, "R6 WRITE at 16 GB");
    d = request(WRITE_FIRST, 24'h005050, 0, 24'h000012, base + 64'h3FFFFFF00, key, 32'd512);
    expect_hit(d, 50, 2, base + 64'h3FFFFFF00, key, 0, 0, "R6 WRITE ending at the region end");
    d = request(WRITE_LAST, 24'h005050, 0, 24'h000013, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 50, 2, base + 64'h400000000, key, 0, 1, "R6 second packet past the end");

    key = 32'h5A5A1E01;
    base = 64'hFFFF_FFFC_0000_0000;
    void'(set_region(key, base, 39'h400000000, 1));
    d = request(WRITE_ONLY, 24'h005050, 0, 24'h000014, 64'hFFFF_FFFF_FFFF_FF00, key, 32'd64);
    expect_hit(d, 50, 3, 64'hFFFF_FFFF_FFFF_FF00, key, 0, 0, "R6 region ending at 2^64");
    d = request(WRITE_ONLY, 24'h005050, 0, 24'h000015, base - 64'd1, key, 32'd64);
    expect_hit(d, 50, 4, base - 64'd1, key, 0, 1, "R6 below a region ending at 2^64");

    d = set_region(32'h00012A07, 64'h0000_8000_0000_0000, 39'h100000, 1);
    expect_reply(d, 128'd0, "R8 first key registered");
    d = set_region(32'h00012B07, 64'h0000_9000_0000_0000, 39'h100000, 1);
    expect_reply(d, 128'd0, "R8 second key registered on its own row");
    d = request(WRITE_ONLY, 24'h005050, 0, 24'h000016, 64'h0000_8000_0000_0100, 32'h00012A07, 32'd64);
    expect_hit(d, 50, 5, 64'h0000_8000_0000_0100, 32'h00012A07, 0, 0, "R8 first key in region");
    d = request(WRITE_ONLY, 24'h005050, 0, 24'h000017, 64'h0000_9000_0000_0100, 32'h00012B07, 32'd64);
    expect_hit(d, 50, 6, 64'h0000_9000_0000_0100, 32'h00012B07, 0, 0, "R8 second key in region");
    d = push(configuration(OP_REGION_READ, 16'd0, 32'h00012A07, 64'd0, 64'd0));
    expect_reply(d, {1'b1, 24'h00012A, 39'h100000, 64'h0000_8000_0000_0000}, "R8 first key read back");
    d = set_region(32'h00022A07, 64'h0000_A000_0000_0000, 39'h100000, 1);
    expect_reply(d, 128'd1, "R8 colliding key reports the valid row");
    d = request(WRITE_ONLY, 24'h005050, 0, 24'h000018, 64'h0000_8000_0000_0100, 32'h00012A07, 32'd64);
    expect_hit(d, 50, 7, 64'h0000_8000_0000_0100, 32'h00012A07, 0, 1, "R8 evicted key");
    d = push(configuration(OP_REGION_READ, 16'd0, 32'h00012A07, 64'd0, 64'd0));
    expect_reply(d, {1'b1, 24'h00022A, 39'h100000, 64'h0000_A000_0000_0000}, "R8 row read with the old key");
    drain(500);
  endtask

  // S1: the old QP right after its entry is rewritten
  task automatic case_old_qp_after_write();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'h77001122;
    va = 64'h0000_5000_0000_0000;
    void'(set_region(key, va, 39'h100000, 1));
    set_qp(7, 24'h070707, 0, 8, 2);
    set_qp(8, 24'h080808, 1, 7, 2);
    for (int index = 0; index < 10; index++)
      void'(request(SEND_ONLY, 24'h070707, 0, 24'd4999990 + 24'(index), 64'd0, 32'd0, 32'd0));
    set_qp(7, 24'h171717, 0, 8, 2);
    d = request(WRITE_ONLY, 24'h070707, 0, 24'd5000000, va, key, 32'd64);
    expect_untracked(d, 0, "S1 old QP right after the QP write");
    d = request(WRITE_ONLY, 24'h171717, 0, 24'd1000, va + 64'h100, key, 32'd64);
    expect_hit(d, 7, 0, va + 64'h100, key, 0, 0, "S1 new QP learns its first PSN");
    d = request(SEND_ONLY, 24'h171717, 0, 24'd1001, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 0, "S1 new QP SEND");
    d = request(WRITE_ONLY, 24'h171717, 0, 24'd1002, va + 64'h200, key, 32'd64);
    expect_hit(d, 7, 1, va + 64'h200, key, 0, 0, "S1 new QP next WRITE");
    drain(500);
  endtask

  // S2: slots of the row's previous QP
  task automatic case_previous_slots(bit after_reset);
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'h99003344;
    va = 64'h0000_6000_0000_0000;
    if (!after_reset) begin
      void'(set_region(key, va, 39'h1000000, 1));
      set_qp(9, 24'h090909, 0, 19, 1);
      set_qp(19, 24'h191919, 1, 9, 1);
      for (int index = 0; index < 9; index++) begin
        d = request(READ_REQUEST, 24'h090909, 0, 24'd200 + 24'(100 * index), va + 64'(index) * 64'h10000, key,
                    32'd25600);
        expect_hit(d, 9, index, va + 64'(index) * 64'h10000, key, 0, 0, "S2 READ of the previous QP");
      end
    end else begin
      void'(set_region(key, va, 39'h1000000, 1));
      set_qp(19, 24'h191919, 1, 9, 1);
    end
    set_qp(9, 24'h292929, 0, 19, 1);
    d = request(WRITE_ONLY, 24'h292929, 0, 24'd1000, va + 64'h800000, key, 32'd64);
    expect_hit(d, 9, 0, va + 64'h800000, key, 0, 0, "S2 first request of the new QP");
    d = request(WRITE_MIDDLE, 24'h292929, 0, 24'd950, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 1, "S2 PSN of a slot left by the previous QP");
    d = response(READ_MIDDLE, 24'h191919, 1, 24'd950, 8'h00);
    expect_untracked(d, 0, "S2 response into a slot left by the previous QP");
    drain(500);
  endtask

  // S3: a gap, then a resend or a relearn
  task automatic case_gap();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'h33005566;
    va = 64'h0000_7700_0000_0000;
    void'(set_region(key, va, 39'h100000, 1));
    set_qp(14, 24'h141414, 2, 15, 1);
    set_qp(15, 24'h151515, 3, 14, 1);
    d = request(WRITE_ONLY, 24'h141414, 2, 24'd99, va, key, 32'd10);
    expect_hit(d, 14, 0, va, key, 0, 0, "S3 WRITE before the gap");
    for (int index = 1; index < 4; index++) begin
      d = request(index == 3 ? WRITE_LAST : WRITE_MIDDLE, 24'h141414, 2, 24'd100 + 24'(index), 64'd0, 32'd0, 32'd0);
      expect_untracked(d, 0, "S3 packet beyond the gap");
    end
    d = request(WRITE_ONLY, 24'h141414, 2, 24'd104, va + 64'h4000, key, 32'd10);
    expect_untracked(d, 0, "S3 nothing allocated beyond the gap");
    d = response(ACKNOWLEDGE, 24'h151515, 3, 24'd100, 8'h60);
    expect_untracked(d, 0, "S3 sequence error NAK");
    for (int index = 0; index < 4; index++) begin
      d = request(index == 0 ? WRITE_FIRST : (index == 3 ? WRITE_LAST : WRITE_MIDDLE), 24'h141414, 2,
                  24'd100 + 24'(index), index == 0 ? va + 64'h1000 : 64'd0, index == 0 ? key : 32'd0,
                  index == 0 ? 32'd1024 : 32'd0);
      expect_hit(d, 14, 1, va + 64'h1000 + 64'(index) * 256, key, 0, 0, "S3 resend from the gap is new");
    end

    // a loss that is never resent
    set_qp(16, 24'h161616, 2, 17, 1);
    set_qp(17, 24'h171716, 3, 16, 1);
    d = request(WRITE_ONLY, 24'h161616, 2, 24'd99, va, key, 32'd10);
    expect_hit(d, 16, 0, va, key, 0, 0, "S3 second row WRITE before the gap");
    d = request(WRITE_ONLY, 24'h161616, 2, 24'd101, va + 64'h100, key, 32'd10);
    expect_untracked(d, 0, "S3 WRITE beyond an unresent gap");
    d = response(ACKNOWLEDGE, 24'h171716, 3, 24'd101, 8'h00);
    expect_untracked(d, 0, "S3 ACK beyond the expected PSN");
    d = request(WRITE_ONLY, 24'h161616, 2, 24'd99, va + 64'h300, key, 32'd10);
    expect_hit(d, 16, 0, va, key, 1, 0, "S3 resend behind F while the request flag is clear");
    d = request(WRITE_ONLY, 24'h161616, 2, 24'd102, va + 64'h200, key, 32'd10);
    expect_hit(d, 16, 1, va + 64'h200, key, 0, 0, "S3 row relearns after the ACK");

    // a packet lost inside a request, in the analyzer's own capture path
    set_qp(32, 24'h323232, 2, 33, 1);
    set_qp(33, 24'h333233, 3, 32, 1);
    d = request(WRITE_FIRST, 24'h323232, 2, 24'd200, va + 64'h8000, key, 32'd1024);
    expect_hit(d, 32, 0, va + 64'h8000, key, 0, 0, "S3 WRITE FIRST before a capture loss");
    d = request(WRITE_MIDDLE, 24'h323232, 2, 24'd202, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 32, 0, va + 64'h8200, key, 0, 0, "S3 packet beyond a capture loss");
    d = request(WRITE_LAST, 24'h323232, 2, 24'd203, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 32, 0, va + 64'h8300, key, 0, 0, "S3 last packet beyond a capture loss");
    d = response(ACKNOWLEDGE, 24'h333233, 3, 24'd203, 8'h00);
    expect_hit(d, 32, 0, va + 64'h8300, key, 0, 0, "S3 ACK beyond the gap");
    d = request(WRITE_ONLY, 24'h323232, 2, 24'd204, va + 64'h9000, key, 32'd10);
    expect_hit(d, 32, 1, va + 64'h9000, key, 0, 0, "S3 row relearns after a capture loss");
    drain(500);
  endtask

  // S4: READs in both directions
  task automatic case_reads_both_ways();
    logic [511:0] d;
    logic [63:0] va_a;
    logic [63:0] va_b;
    logic [31:0] key_a;
    logic [31:0] key_b;
    logic [23:0] psn_a;
    logic [23:0] psn_b;
    key_a = 32'h24240102;
    key_b = 32'h25250304;
    va_a = 64'h0000_2424_0000_0000;
    va_b = 64'h0000_2525_0000_0000;
    psn_a = random32();
    psn_b = random32();
    void'(set_region(key_a, va_a, 39'h100000, 1));
    void'(set_region(key_b, va_b, 39'h100000, 1));
    set_qp(24, 24'h242424, 0, 25, 2);
    set_qp(25, 24'h252525, 1, 24, 2);
    d = request(READ_REQUEST, 24'h252525, 1, psn_a, va_a, key_a, 32'd1536);
    expect_hit(d, 25, 0, va_a, key_a, 0, 0, "S4 READ from A");
    d = request(READ_REQUEST, 24'h242424, 0, psn_b, va_b, key_b, 32'd1024);
    expect_hit(d, 24, 0, va_b, key_b, 0, 0, "S4 READ from B");
    for (int index = 0; index < 3; index++) begin
      d = response(index == 0 ? READ_FIRST : (index == 2 ? READ_LAST : READ_MIDDLE), 24'h242424, 0,
                   psn_a + 24'(index), 8'h00);
      expect_hit(d, 25, 0, va_a + 64'(index) * 512, key_a, 0, 0, "S4 response to A");
      if (index < 2) begin
        d = response(index == 0 ? READ_FIRST : READ_LAST, 24'h252525, 1, psn_b + 24'(index), 8'h00);
        expect_hit(d, 24, 0, va_b + 64'(index) * 512, key_b, 0, 0, "S4 response to B");
      end
    end
    d = request(READ_REQUEST, 24'h252525, 1, psn_a + 24'd3, va_a + 64'h800, key_a, 32'd100);
    expect_hit(d, 25, 1, va_a + 64'h800, key_a, 0, 0, "S4 second READ from A");
    d = response(READ_ONLY, 24'h242424, 0, psn_a + 24'd3, 8'h00);
    expect_hit(d, 25, 1, va_a + 64'h800, key_a, 0, 0, "S4 second response to A");
    drain(500);
  endtask

  // S5: registration and lookup back to back
  task automatic case_registration_lookup();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'h26262727;
    va = 64'h0000_2626_0000_0000;
    set_qp(26, 24'h262626, 0, 27, 1);
    set_qp(27, 24'h272727, 1, 26, 1);
    d = request(WRITE_ONLY, 24'h262626, 0, 24'h000100, va, key, 32'd64);
    expect_hit(d, 26, 0, va, key, 0, 1, "S5 key not yet registered");
    d = set_region(key, va, 39'h10000, 1);
    expect_reply(d, 128'd0, "S5 registration");
    d = request(WRITE_ONLY, 24'h262626, 0, 24'h000101, va + 64'h80, key, 32'd64);
    expect_hit(d, 26, 1, va + 64'h80, key, 0, 0, "S5 lookup in the next cycle");
    d = set_region(key, va + 64'h100000, 39'h10000, 1);
    expect_reply(d, 128'd1, "S5 re-registration");
    d = request(WRITE_ONLY, 24'h262626, 0, 24'h000102, va + 64'h80, key, 32'd64);
    expect_hit(d, 26, 2, va + 64'h80, key, 0, 1, "S5 old base after re-registration");
    d = set_region(key, va + 64'h100000, 39'h10000, 0);
    expect_reply(d, 128'd1, "S5 withdrawal");
    d = request(WRITE_ONLY, 24'h262626, 0, 24'h000103, va + 64'h100080, key, 32'd64);
    expect_hit(d, 26, 3, va + 64'h100080, key, 0, 1, "S5 lookup after withdrawal");
    d = push(configuration(OP_REGION_READ, 16'd0, key, 64'd0, 64'd0));
    expect_reply(d, '0, "S5 withdrawn row reads zero");
    drain(500);
  endtask

  // S6, and S2 after a core reset
  task automatic case_region_across_reset();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] first_key;
    logic [31:0] second_key;
    first_key = 32'h61616161;
    second_key = 32'h62620062;
    va = 64'h0000_6161_0000_0000;
    void'(set_region(first_key, va, 39'h100000, 1));
    set_qp(28, 24'h282828, 0, 29, 1);
    set_qp(29, 24'h292828, 1, 28, 1);
    d = request(WRITE_ONLY, 24'h282828, 0, 24'h000200, va, first_key, 32'd64);
    expect_hit(d, 28, 0, va, first_key, 0, 0, "S6 key before the reset");
    drain(500);
    core_reset(4);
    directed_setup();
    set_qp(28, 24'h282828, 0, 29, 1);
    set_qp(29, 24'h292828, 1, 28, 1);
    d = set_region(second_key, va + 64'h200000, 39'h100000, 1);
    expect_reply(d, 128'd0, "S6 registration after the reset");
    d = push(configuration(OP_REGION_READ, 16'd0, first_key, 64'd0, 64'd0));
    expect_reply(d, '0, "S6 withdrawn key reads zero after the reset");
    d = request(WRITE_ONLY, 24'h282828, 0, 24'h000300, va, first_key, 32'd64);
    expect_hit(d, 28, 0, va, first_key, 0, 1, "S6 withdrawn key after the reset");
    d = request(WRITE_ONLY, 24'h282828, 0, 24'h000301, va + 64'h200000, second_key, 32'd64);
    expect_hit(d, 28, 1, va + 64'h200000, second_key, 0, 0, "S6 registered key after the reset");
    drain(500);
    case_previous_slots(1);
  endtask

  // the newest slot's end for retirement, once before and once past the end of its span
  task automatic case_newest_end(logic [23:0] first);
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    logic [23:0] psn;
    key = 32'h42425A00;
    va = 64'h0000_4242_0000_0000;
    void'(set_region(key, va, 39'h1000000, 1));
    set_qp(42, 24'h424242, 2, 43, 1);
    set_qp(43, 24'h434343, 3, 42, 1);

    // E inside the span; the ID read moves the WRITE MIDDLE off the forwarding path of its allocation
    d = request(WRITE_FIRST, 24'h424242, 2, first, va, key, 32'd1024);
    expect_hit(d, 42, 0, va, key, 0, 0, "WRITE FIRST of four packets");
    d = push(configuration(OP_REGISTER_READ, 16'd0, 32'd0, 64'd0, 64'd0));
    expect_reply(d, {96'd0, ID_VALUE}, "ID read between the WRITE packets");
    d = request(WRITE_MIDDLE, 24'h424242, 2, first + 24'd1, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 42, 0, va + 64'd256, key, 0, 0, "WRITE MIDDLE inside the span");
    d = response(ACKNOWLEDGE, 24'h434343, 3, first + 24'd1, 8'h00);
    expect_hit(d, 42, 0, va + 64'd256, key, 0, 0, "ACK at E inside the span retires the WRITE");
    for (int index = 0; index < 16; index++) begin
      psn = first + 24'd2 + 24'(index);
      d = request(WRITE_ONLY, 24'h424242, 2, psn, va + 64'h10000 + 64'(index) * 64'h100, key, 32'd64);
      expect_hit(d, 42, (index + 1) % 16, va + 64'h10000 + 64'(index) * 64'h100, key, 0, 0,
                 "ring refilled after an ACK inside the span");
    end
    d = response(ACKNOWLEDGE, 24'h434343, 3, first + 24'd17, 8'h00);
    expect_hit(d, 42, 0, va + 64'h10F00, key, 0, 0, "ACK of the refilled ring");

    // E past the span, after a SEND
    psn = first + 24'd18;
    d = request(WRITE_FIRST, 24'h424242, 2, psn, va + 64'h20000, key, 32'd512);
    expect_hit(d, 42, 1, va + 64'h20000, key, 0, 0, "WRITE FIRST of two packets");
    d = push(configuration(OP_REGISTER_READ, 16'd0, 32'd0, 64'd0, 64'd0));
    expect_reply(d, {96'd0, ID_VALUE}, "ID read between the WRITE packets");
    d = request(WRITE_LAST, 24'h424242, 2, psn + 24'd1, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 42, 1, va + 64'h20100, key, 0, 0, "WRITE LAST at the end of the span");
    d = request(SEND_ONLY, 24'h424242, 2, psn + 24'd2, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 0, "SEND past the span");
    d = response(ACKNOWLEDGE, 24'h434343, 3, psn + 24'd1, 8'h00);
    expect_hit(d, 42, 1, va + 64'h20100, key, 0, 0, "ACK at the span end retires the WRITE");
    for (int index = 0; index < 16; index++) begin
      d = request(WRITE_ONLY, 24'h424242, 2, psn + 24'd3 + 24'(index), va + 64'h30000 + 64'(index) * 64'h100, key,
                  32'd64);
      expect_hit(d, 42, (index + 2) % 16, va + 64'h30000 + 64'(index) * 64'h100, key, 0, 0,
                 "ring refilled after an ACK at the span end");
    end
    drain(500);
  endtask

  // a resend and an ACK directly behind an allocation, each covered by an older slot
  task automatic case_behind_allocation(logic [23:0] first);
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'h46466B01;
    va = 64'h0000_4646_0000_0000;
    void'(set_region(key, va, 39'h1000000, 1));
    set_qp(46, 24'h464646, 2, 47, 1);
    set_qp(47, 24'h474747, 3, 46, 1);
    for (int index = 0; index < 3; index++) begin
      d = request(WRITE_ONLY, 24'h464646, 2, first + 24'(index), va + 64'(index) * 64'h1000, key, 32'd64);
      expect_hit(d, 46, index, va + 64'(index) * 64'h1000, key, 0, 0, "WRITE before the resend");
    end
    d = request(WRITE_ONLY, 24'h464646, 2, first, va + 64'h777, key ^ 32'h1, 32'd9);
    expect_hit(d, 46, 0, va, key, 1, 0, "resend of the oldest slot right after an allocation");
    d = request(WRITE_ONLY, 24'h464646, 2, first + 24'd3, va + 64'h3000, key, 32'd64);
    expect_hit(d, 46, 3, va + 64'h3000, key, 0, 0, "WRITE before the ACK");
    d = response(ACKNOWLEDGE, 24'h474747, 3, first + 24'd1, 8'h00);
    expect_hit(d, 46, 1, va + 64'h1000, key, 0, 0, "ACK of an older slot right after an allocation");
    drain(500);
  endtask

  // a READ whose span code reaches 2^24; at more than 2^23 packets its slot is past the age limit from the start
  task automatic case_huge_read();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    logic [23:0] first;
    key = 32'h48487C03;
    va = 64'h0000_4848_0000_0000;
    first = random32();
    void'(set_region(key, va, 39'h100000000, 1));
    set_qp(48, 24'h484848, 2, 49, 1);
    set_qp(49, 24'h494949, 3, 48, 1);
    d = request(READ_REQUEST, 24'h484848, 2, first, va, key, 32'hF0000100);
    expect_hit(d, 48, 0, va, key, 0, 0, "READ of 15,728,641 packets");
    d = push(configuration(OP_REGISTER_READ, 16'd0, 32'd0, 64'd0, 64'd0));
    expect_reply(d, {96'd0, ID_VALUE}, "ID read after the READ request");
    d = response(READ_FIRST, 24'h494949, 3, first, 8'h00);
    expect_untracked(d, 0, "first response of the long READ");
    d = response(READ_MIDDLE, 24'h494949, 3, first + 24'h654321, 8'h00);
    expect_untracked(d, 0, "response far into the long READ");
    drain(500);
  endtask

  // A READ of 2^24 packets takes E a whole turn and back to its own PSN, so it ages nothing and stays in the window,
  // with a span that covers every PSN. Its responses are searched from the macro word, not from a forwarded copy.
  task automatic case_whole_turn_read();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    logic [23:0] first;
    key = 32'h4646A000;
    va = 64'h0000_4646_0000_0000;
    first = random32();
    void'(set_region(key, va, 39'h100000000, 1));
    set_qp(62, 24'h626262, 2, 63, 1);
    set_qp(63, 24'h636363, 3, 62, 1);
    d = request(READ_REQUEST, 24'h626262, 2, first, va, key, 32'hFFFFFFFF);
    expect_hit(d, 62, 0, va, key, 0, 0, "READ of 2^24 packets");
    drain(50);
    d = response(READ_MIDDLE, 24'h636363, 3, first + 24'h654321, 8'h00);
    expect_hit(d, 62, 0, va + 64'h65432100, key, 0, 0, "response far into a READ of 2^24 packets");
    drain(500);
  endtask

  // a full ring, slot reuse, span rounding, extreme MTU codes and invalid entries
  task automatic case_full_ring();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    logic [23:0] first;
    logic [31:0] length;
    key = 32'h34350000;
    va = 64'h0000_3434_0000_0000;
    first = random32();
    void'(set_region(key, va, 39'h1000000, 1));
    set_qp(34, 24'h343434, 2, 35, 1);
    set_qp(35, 24'h353535, 3, 34, 1);
    for (int index = 0; index < 16; index++) begin
      d = request(WRITE_ONLY, 24'h343434, 2, first + 24'(index), va + 64'(index) * 64'h100, key, 32'd100);
      expect_hit(d, 34, index, va + 64'(index) * 64'h100, key, 0, 0, "ring slot filled");
    end
    d = request(WRITE_ONLY, 24'h343434, 2, first + 24'd16, va + 64'h5000, key, 32'd100);
    expect_untracked(d, 0, "17th request on a full ring");
    d = request(WRITE_FIRST, 24'h343434, 2, first + 24'd17, va + 64'h6000, key, 32'd1024);
    expect_untracked(d, 0, "18th request on a full ring");
    d = request(WRITE_ONLY, 24'h343434, 2, first, va + 64'h7000, key ^ 32'h1, 32'd9);
    expect_hit(d, 34, 0, va, key, 1, 0, "first slot not overwritten by the full ring");
    d = response(ACKNOWLEDGE, 24'h353535, 3, first + 24'd3, 8'h00);
    expect_hit(d, 34, 3, va + 64'h300, key, 0, 0, "ACK retires four slots");
    d = request(WRITE_ONLY, 24'h343434, 2, first + 24'd18, va + 64'h8000, key, 32'd100);
    expect_hit(d, 34, 0, va + 64'h8000, key, 0, 0, "request after retirement reuses slot 0");
    d = request(WRITE_ONLY, 24'h343434, 2, first, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 1, "resend of a request whose slot was written again");
    d = request(WRITE_ONLY, 24'h343434, 2, first + 24'd1, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 34, 1, va + 64'h100, key, 1, 0, "resend of the oldest slot still in the window");

    // span rounded up from 17 packets, and the length check past the last packet
    length = 32'd4342;
    d = request(WRITE_FIRST, 24'h343434, 2, first + 24'd19, va + 64'h10000, key, length);
    expect_hit(d, 34, 1, va + 64'h10000, key, 0, 0, "17-packet WRITE");
    for (int index = 1; index < 17; index++) begin
      d = request(index == 16 ? WRITE_LAST : WRITE_MIDDLE, 24'h343434, 2, first + 24'd19 + 24'(index), 64'd0,
                  32'd0, 32'd0);
      expect_hit(d, 34, 1, va + 64'h10000 + 64'(index) * 256, key, 0, 0, "17-packet WRITE packet");
    end
    d = request(SEND_ONLY, 24'h343434, 2, first + 24'd36, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 0, "packet inside the rounded span but past the DMA length");
    d = request(WRITE_ONLY, 24'h343434, 2, first + 24'd37, va + 64'h20000, key, 32'd0);
    expect_hit(d, 34, 2, va + 64'h20000, key, 0, 0, "zero-length WRITE");

    // the largest and smallest MTU codes
    set_qp(36, 24'h363636, 2, 37, 7);
    set_qp(37, 24'h373737, 3, 36, 7);
    d = request(WRITE_FIRST, 24'h363636, 2, 24'h000100, va + 64'h100000, key, 32'd100000);
    expect_hit(d, 36, 0, va + 64'h100000, key, 0, 0, "WRITE at MTU code 7");
    for (int index = 1; index < 7; index++) begin
      d = request(index == 6 ? WRITE_LAST : WRITE_MIDDLE, 24'h363636, 2, 24'h000100 + 24'(index), 64'd0, 32'd0,
                  32'd0);
      expect_hit(d, 36, 0, va + 64'h100000 + 64'(index) * 16384, key, 0, 0, "WRITE packet at MTU code 7");
    end
    set_qp(38, 24'h383838, 2, 39, 0);
    set_qp(39, 24'h393939, 3, 38, 0);
    d = request(READ_REQUEST, 24'h383838, 2, 24'h000200, va + 64'h200000, key, 32'd300);
    expect_hit(d, 38, 0, va + 64'h200000, key, 0, 0, "READ at MTU code 0");
    for (int index = 0; index < 3; index++) begin
      d = response(index == 0 ? READ_FIRST : (index == 2 ? READ_LAST : READ_MIDDLE), 24'h393939, 3,
                   24'h000200 + 24'(index), 8'h00);
      expect_hit(d, 38, 0, va + 64'h200000 + 64'(index) * 128, key, 0, 0, "READ response at MTU code 0");
    end

    // invalid entries and an empty region
    void'(push(configuration(OP_QP_WRITE, 16'd38, 32'd0, qp_word(24'h383838, 2, 39, 0, 0), 64'd0)));
    d = request(WRITE_ONLY, 24'h383838, 2, 24'h000203, va, key, 32'd8);
    expect_untracked(d, 0, "QP entry written invalid");
    void'(push(configuration(OP_ADDRESS_WRITE, 16'd3, 32'd0, {31'd0, 1'b0, plan.host_address[3]}, 64'd0)));
    d = response(ACKNOWLEDGE, 24'h353535, 3, first + 24'd37, 8'h00);
    expect_untracked(d, 0, "address entry written invalid");
    d = push(configuration(OP_ADDRESS_READ, 16'd3, 32'd0, 64'd0, 64'd0));
    expect_reply(d, {95'd0, 1'b0, plan.host_address[3]}, "invalid address entry read back");
    set_address(3, plan.host_address[3]);
    d = response(ACKNOWLEDGE, 24'h353535, 3, first + 24'd37, 8'h00);
    expect_hit(d, 34, 2, va + 64'h20000, key, 0, 0, "address entry valid again");
    void'(set_region(32'h3A3B0001, va, 39'd0, 1));
    d = request(WRITE_ONLY, 24'h343434, 2, first + 24'd38, va, 32'h3A3B0001, 32'd8);
    expect_hit(d, 34, 3, va, 32'h3A3B0001, 0, 1, "region of length zero");
    drain(500);
  endtask

  // a ring of 15 and a full ring, each read from the sequence macro
  // Drain before each request that tests the ring, so that its row comes from the macro word and not from a
  // forwarded copy: slot 0's live bit is decoded from the word's newest slot and count only on that path.
  task automatic case_full_ring_from_macro(logic [23:0] first);
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'h61626C00;
    va = 64'h0000_6161_0000_0000;
    void'(set_region(key, va, 39'h1000000, 1));
    set_qp(61, 24'h616161, 2, 62, 1);
    set_qp(62, 24'h626262, 3, 61, 1);

    for (int index = 0; index < 16; index++) begin
      d = request(WRITE_ONLY, 24'h616161, 2, first + 24'(index), va + 64'(index) * 64'h100, key, 32'd100);
      expect_hit(d, 61, index, va + 64'(index) * 64'h100, key, 0, 0, "ring slot filled");
    end
    d = response(ACKNOWLEDGE, 24'h626262, 3, first, 8'h00);
    expect_hit(d, 61, 0, va, key, 0, 0, "ACK retires slot 0 alone");
    drain(500);

    // slots 1 to 15 live, newest 15
    d = request(WRITE_ONLY, 24'h616161, 2, first + 24'd16, va + 64'h5000, key, 32'd100);
    expect_hit(d, 61, 0, va + 64'h5000, key, 0, 0, "request on a ring of 15 from the macro reuses slot 0");
    drain(500);

    // all slots live, newest 0
    d = request(WRITE_ONLY, 24'h616161, 2, first + 24'd17, va + 64'h6000, key, 32'd100);
    expect_untracked(d, 0, "request on a full ring from the macro");
    drain(500);
  endtask

  // S7: an address entry above 8 on a low QP row
  task automatic case_address_nine();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    key = 32'h09090003;
    va = 64'h0000_0909_0000_0000;
    set_address(9, 32'h0A010009);
    void'(set_region(key, va, 39'h100000, 1));
    set_qp(3, 24'h000903, 9, 4, 1);
    set_qp(4, 24'h000904, 2, 3, 1);
    d = request(WRITE_ONLY, 24'h000903, 9, 24'h000010, va, key, 32'd64);
    expect_hit(d, 3, 0, va, key, 0, 0, "S7 request from address entry 9");
    d = response(ACKNOWLEDGE, 24'h000904, 2, 24'h000010, 8'h00);
    expect_hit(d, 3, 0, va, key, 0, 0, "S7 ACK to address entry 9");
    drain(500);
  endtask

  // S8: a 16-packet WRITE retired by the ACK of its last packet after later SENDs
  task automatic case_span_sixteen();
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    logic [23:0] first;
    key = 32'h44450016;
    va = 64'h0000_4445_0000_0000;
    first = random32();
    void'(set_region(key, va, 39'h1000000, 1));
    set_qp(44, 24'h444444, 2, 45, 1);
    set_qp(45, 24'h454545, 3, 44, 1);
    d = request(WRITE_FIRST, 24'h444444, 2, first, va, key, 32'd4096);
    expect_hit(d, 44, 0, va, key, 0, 0, "S8 WRITE FIRST");
    for (int index = 1; index < 16; index++) begin
      d = request(index == 15 ? WRITE_LAST : WRITE_MIDDLE, 24'h444444, 2, first + 24'(index), 64'd0, 32'd0, 32'd0);
      expect_hit(d, 44, 0, va + 64'(index) * 256, key, 0, 0, "S8 WRITE packet");
    end
    for (int index = 16; index < 20; index++) begin
      d = request(SEND_ONLY, 24'h444444, 2, first + 24'(index), 64'd0, 32'd0, 32'd0);
      expect_untracked(d, 0, "S8 SEND past the WRITE");
    end
    d = response(ACKNOWLEDGE, 24'h454545, 3, first + 24'd15, 8'h00);
    expect_hit(d, 44, 0, va + 64'd3840, key, 0, 0, "S8 ACK of the last WRITE packet");
    for (int index = 0; index < 16; index++) begin
      d = request(WRITE_ONLY, 24'h444444, 2, first + 24'd20 + 24'(index), va + 64'h10000 + 64'(index) * 64'h100,
                  key, 32'd100);
      expect_hit(d, 44, (index + 1) % 16, va + 64'h10000 + 64'(index) * 64'h100, key, 0, 0,
                 "S8 ring refilled after the retirement");
    end
    drain(500);
  endtask

  // two 2 GiB READs at MTU 256 take E round 2^24; a slot is still matched at an age of 2^23 and not past it
  task automatic case_psn_turn(logic [23:0] first);
    logic [511:0] d;
    logic [63:0] va [2];
    logic [31:0] key [2];
    va = '{64'h1_0000_0000, 64'h2_0000_0000};
    key = '{32'h0000A000, 32'h0000A001};
    for (int index = 0; index < 2; index++)
      void'(set_region(key[index], va[index], 39'h80000000, 1));
    set_qp(52, 24'h525252, 2, 53, 1);
    set_qp(53, 24'h535353, 3, 52, 1);

    d = request(READ_REQUEST, 24'h525252, 2, first, va[0], key[0], 32'h80000000);
    expect_hit(d, 52, 0, va[0], key[0], 0, 0, "first 2 GiB READ");
    d = response(READ_FIRST, 24'h535353, 3, first, 8'h00);
    expect_hit(d, 52, 0, va[0], key[0], 0, 0, "response to a READ of age 2^23");
    d = request(READ_REQUEST, 24'h525252, 2, first, va[0], key[0], 32'h80000000);
    expect_hit(d, 52, 0, va[0], key[0], 1, 0, "resend of a READ of age 2^23");
    d = response(READ_LAST, 24'h535353, 3, first + 24'h7FFFFF, 8'h00);
    expect_hit(d, 52, 0, va[0] + 64'h7FFFFF00, key[0], 0, 0, "last response of the first READ");

    d = request(READ_REQUEST, 24'h525252, 2, first + 24'h800000, va[1], key[1], 32'h80000000);
    expect_hit(d, 52, 1, va[1], key[1], 0, 0, "second 2 GiB READ, E round to the first");
    d = response(READ_FIRST, 24'h535353, 3, first + 24'h800000, 8'h00);
    expect_hit(d, 52, 1, va[1], key[1], 0, 0, "first response of the second READ");
    d = response(READ_LAST, 24'h535353, 3, first - 24'd1, 8'h00);
    expect_hit(d, 52, 1, va[1] + 64'h7FFFFF00, key[1], 0, 0, "last response of the second READ");

    d = request(SEND_ONLY, 24'h525252, 2, first, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 0, "SEND at the first READ's PSN after the turn");
    d = response(ACKNOWLEDGE, 24'h535353, 3, first, 8'h1F);
    expect_untracked(d, 0, "ACK at the first READ's PSN after the turn");
    d = response(ACKNOWLEDGE, 24'h535353, 3, first, 8'h1F);
    expect_untracked(d, 1, "duplicate ACK after the turn");
    d = response(READ_MIDDLE, 24'h535353, 3, first - 24'h400000, 8'h00);
    expect_untracked(d, 1, "late response of the second READ, past the age of 2^23");
    d = request(READ_REQUEST, 24'h525252, 2, first, va[0], key[0], 32'h80000000);
    expect_untracked(d, 1, "resend of the first READ after the turn");
    drain(500);
  endtask

  // A positive response exactly 2^23 behind E is behind it, so it leaves the request flag set. A READ of 2^23 packets
  // is answered at its own PSN, either on the next cycle or once it has left the pipeline: a request one PSN later is
  // then behind E and retransmitted, where a cleared flag would relearn it, and a WRITE at E allocates the next slot.
  task automatic case_half_turn_response(logic [23:0] first, bit apart);
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    va = 64'h5_0000_0000;
    key = 32'h0000A030;
    void'(set_region(key, va, 39'h100000000, 1));
    set_qp(52, 24'h525252, 2, 53, 1);
    set_qp(53, 24'h535353, 3, 52, 1);

    d = request(READ_REQUEST, 24'h525252, 2, first, va, key, 32'h80000000);
    expect_hit(d, 52, 0, va, key, 0, 0, "2 GiB READ that takes E 2^23 ahead");
    if (apart)
      drain(50);
    d = response(READ_FIRST, 24'h535353, 3, first, 8'h00);
    expect_hit(d, 52, 0, va, key, 0, 0, "first response, 2^23 behind E");
    d = request(SEND_ONLY, 24'h525252, 2, first + 24'd1, 64'd0, 32'd0, 32'd0);
    expect_record(d, (128'd1 << HIT) | (128'd1 << RETRANSMITTED), (128'd1 << HIT) | (128'd1 << RETRANSMITTED),
                  "SEND behind E after a response 2^23 behind it");
    d = request(WRITE_ONLY, 24'h525252, 2, first + 24'h800000, va + 64'h80000000, key, 32'd64);
    expect_hit(d, 52, 1, va + 64'h80000000, key, 0, 0, "WRITE at E after a response 2^23 behind it");
    drain(500);
  endtask

  // eight 2 GiB READs at MTU 1024 take E round 2^24
  task automatic case_psn_turn_eight(logic [23:0] first);
    logic [511:0] d;
    logic [63:0] va;
    logic [31:0] key;
    logic [23:0] psn;
    key = 32'h0000A010;
    va = 64'h10_0000_0000;
    void'(set_region(key, va, 39'h400000000, 1));
    set_qp(56, 24'h565656, 2, 57, 3);
    set_qp(57, 24'h575757, 3, 56, 3);
    for (int index = 0; index < 8; index++) begin
      psn = first + (24'(index) << 21);
      d = request(READ_REQUEST, 24'h565656, 2, psn, va + (64'(index) << 31), key, 32'h80000000);
      expect_hit(d, 56, index, va + (64'(index) << 31), key, 0, 0, "2 GiB READ of eight");
      d = response(READ_FIRST, 24'h575757, 3, psn, 8'h00);
      expect_hit(d, 56, index, va + (64'(index) << 31), key, 0, 0, "first response of a READ of eight");
      d = response(READ_LAST, 24'h575757, 3, psn + 24'h1FFFFF, 8'h00);
      expect_hit(d, 56, index, va + (64'(index) << 31) + 64'h7FFFFC00, key, 0, 0,
                 "last response of a READ of eight");
    end

    d = response(READ_MIDDLE, 24'h575757, 3, first + 24'h800005, 8'h00);
    expect_hit(d, 56, 4, va + (64'd4 << 31) + 64'h1400, key, 1, 0, "late response to the READ of age 2^23");
    d = request(WRITE_MIDDLE, 24'h565656, 2, first + 24'h600007, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 0, "request ahead of E in a READ past the age of 2^23");
    d = request(SEND_ONLY, 24'h565656, 2, first, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 0, "SEND at the first READ's PSN after eight READs");
    d = response(ACKNOWLEDGE, 24'h575757, 3, first, 8'h1F);
    expect_untracked(d, 0, "ACK at the first READ's PSN after eight READs");
    d = response(READ_MIDDLE, 24'h575757, 3, first + 24'h800005, 8'h00);
    expect_untracked(d, 1, "late response once the SEND has aged its READ past 2^23");
    drain(500);
  endtask

  // A relearn ages the slots by E's jump to the request's own PSN as well as by the request's own packets. A READ of
  // 16 packets is acknowledged 2^23 - 1 ahead of its E, which clears the request flag, and a READ relearns 2^23 - 2
  // ahead of that acknowledgement, two PSNs behind the first READ's E: E has gone round once and one PSN more, so a
  // resend of the first READ must match nothing.
  task automatic case_relearn_turn(logic [23:0] first);
    logic [511:0] d;
    logic [63:0] va [2];
    logic [31:0] key [2];
    va = '{64'h3_0000_0000, 64'h4_0000_0000};
    key = '{32'h0000A020, 32'h0000A021};
    for (int index = 0; index < 2; index++)
      void'(set_region(key[index], va[index], 39'h100000, 1));
    set_qp(58, 24'h585858, 2, 59, 1);
    set_qp(59, 24'h595959, 3, 58, 1);

    d = request(READ_REQUEST, 24'h585858, 2, first, va[0], key[0], 32'd4096);
    expect_hit(d, 58, 0, va[0], key[0], 0, 0, "READ of 16 packets that a relearn takes a turn past");
    d = response(ACKNOWLEDGE, 24'h595959, 3, first + 24'h80000F, 8'h1F);
    d = request(READ_REQUEST, 24'h585858, 2, first + 24'd14, va[1], key[1], 32'd768);
    expect_hit(d, 58, 1, va[1], key[1], 0, 0, "READ that relearns two PSNs behind the first READ's E");
    drain(50);
    d = request(READ_REQUEST, 24'h585858, 2, first, va[0], key[0], 32'd4096);
    expect_untracked(d, 1, "resend of a READ that E has passed by a whole turn");
    drain(500);
  endtask

  // SEND with Invalidate, FLUSH and ATOMIC WRITE take one PSN each and allocate nothing, as a SEND Only does
  task automatic case_single_request(logic [7:0] opcode, logic [23:0] first);
    logic [511:0] d;
    logic [23:0] psn;
    void'(set_region(32'h00000011, 64'h1000, 39'h1000, 1));
    void'(set_region(32'h00000022, 64'h2000, 39'h1000, 1));
    void'(set_region(32'h00000033, 64'h3000, 39'h1000, 1));
    set_qp(54, 24'h545454, 2, 55, 1);
    set_qp(55, 24'h555555, 3, 54, 1);
    d = request(WRITE_ONLY, 24'h545454, 2, first, 64'h1000, 32'h11, 32'd64);
    expect_hit(d, 54, 0, 64'h1000, 32'h11, 0, 0, "WRITE that the row learns from");
    psn = first + 24'd1;
    if (opcode == SEND_LAST_INVALIDATE) begin
      d = request(SEND_FIRST, 24'h545454, 2, psn, 64'd0, 32'd0, 32'd0);
      expect_untracked(d, 0, "SEND FIRST ahead of a SEND LAST with Invalidate");
      psn = psn + 24'd1;
    end
    d = request(opcode, 24'h545454, 2, psn, 64'h9000, 32'h99, 32'd8);
    expect_untracked(d, 0, $sformatf("opcode %h at E", opcode));
    d = request(WRITE_ONLY, 24'h545454, 2, psn + 24'd1, 64'h2000, 32'h22, 32'd64);
    expect_hit(d, 54, 1, 64'h2000, 32'h22, 0, 0, $sformatf("WRITE after opcode %h", opcode));
    d = request(READ_REQUEST, 24'h545454, 2, psn + 24'd2, 64'h3000, 32'h33, 32'd64);
    expect_hit(d, 54, 2, 64'h3000, 32'h33, 0, 0, $sformatf("READ after opcode %h", opcode));
    d = request(opcode, 24'h545454, 2, psn, 64'h9000, 32'h99, 32'd8);
    expect_untracked(d, 1, $sformatf("resend of opcode %h", opcode));
    d = request(WRITE_ONLY, 24'h545454, 2, psn + 24'd1, 64'h2000, 32'h22, 32'd64);
    expect_hit(d, 54, 1, 64'h2000, 32'h22, 1, 0, $sformatf("resend of the WRITE after opcode %h", opcode));
    d = request(READ_REQUEST, 24'h545454, 2, psn + 24'd2, 64'h3000, 32'h33, 32'd64);
    expect_hit(d, 54, 2, 64'h3000, 32'h33, 1, 0, $sformatf("resend of the READ after opcode %h", opcode));
    d = response(READ_ONLY, 24'h555555, 3, psn + 24'd2, 8'h00);
    expect_hit(d, 54, 2, 64'h3000, 32'h33, 0, 0, $sformatf("response to the READ after opcode %h", opcode));
    drain(500);
  endtask

  // the other opcodes above 0x14 leave E where it is
  task automatic case_untracked_opcodes(logic [23:0] first);
    logic [511:0] d;
    logic [7:0] opcodes [7];
    opcodes = '{8'h15, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1E, 8'h1F};
    void'(set_region(32'h00000011, 64'h1000, 39'h1000, 1));
    void'(set_region(32'h00000022, 64'h2000, 39'h1000, 1));
    set_qp(54, 24'h545454, 2, 55, 1);
    set_qp(55, 24'h555555, 3, 54, 1);
    d = request(WRITE_ONLY, 24'h545454, 2, first, 64'h1000, 32'h11, 32'd64);
    expect_hit(d, 54, 0, 64'h1000, 32'h11, 0, 0, "WRITE that the row learns from");
    foreach (opcodes[index]) begin
      d = request(opcodes[index], 24'h545454, 2, first + 24'd1, 64'h9000, 32'h99, 32'd8);
      expect_untracked(d, 0, $sformatf("opcode %h at E", opcodes[index]));
      d = response(opcodes[index], 24'h555555, 3, first, 8'h00);
      expect_untracked(d, 0, $sformatf("opcode %h to the requester", opcodes[index]));
    end
    d = request(WRITE_ONLY, 24'h545454, 2, first + 24'd1, 64'h2000, 32'h22, 32'd64);
    expect_hit(d, 54, 1, 64'h2000, 32'h22, 0, 0, "WRITE at E after the untracked opcodes");
    drain(500);
  endtask

  // A relearn 11 PSNs behind the E of a 16-packet READ moves E almost a whole turn, which expires the READ's slot
  // before the relearning request searches. A WRITE and a relearn inside it are then attributed as usual.
  task automatic case_relearn_expiry(logic [7:0] opcode, logic [2:0] mtu, logic [23:0] first, bit from_macro);
    logic [511:0] d;
    logic [63:0] va [2];
    logic [31:0] key [2];
    logic [63:0] size;
    string name;
    va = '{64'h0000_2323_0000_0000, 64'h0000_2323_0010_0000};
    key = '{32'h2323B001, 32'h2323B002};
    size = 64'd1 << (7 + mtu);
    name = $sformatf("opcode %h at MTU code %0d from PSN %h", opcode, mtu, first);
    for (int index = 0; index < 2; index++)
      void'(set_region(key[index], va[index], 39'h100000, 1));
    set_qp(23, 24'h232323, 2, 0, mtu);
    set_qp(0, 24'h232300, 3, 23, mtu);

    // READ of 16 packets, answered
    d = request(READ_REQUEST, 24'h232323, 2, first, va[0], key[0], 32'(16 * size));
    expect_hit(d, 23, 0, va[0], key[0], 0, 0, {"READ of 16 packets ahead of a relearn, ", name});
    d = response(READ_FIRST, 24'h232300, 3, first, 8'h00);
    expect_hit(d, 23, 0, va[0], key[0], 0, 0, {"first response ahead of a relearn, ", name});
    d = response(READ_LAST, 24'h232300, 3, first + 24'd15, 8'h00);
    expect_hit(d, 23, 0, va[0] + 15 * size, key[0], 0, 0, {"last response ahead of a relearn, ", name});

    // F round to 64 PSNs behind the READ, with the request flag cleared
    d = response(ACKNOWLEDGE, 24'h232300, 3, first + 24'd16 + 24'h400000, 8'h1F);
    expect_untracked(d, 0, {"ACK a quarter turn past E, ", name});
    d = response(ACKNOWLEDGE, 24'h232300, 3, first + 24'hC00000, 8'h1F);
    expect_untracked(d, 0, {"ACK three quarters of a turn past the READ, ", name});
    d = response(ACKNOWLEDGE, 24'h232300, 3, first - 24'd64, 8'h1F);
    expect_untracked(d, 0, {"ACK 64 PSNs behind the READ, ", name});
    if (from_macro)
      drain(50);

    d = request(opcode, 24'h232323, 2, first + 24'd5, 64'h9000, 32'h99, 32'd8);
    expect_untracked(d, 0, {"relearn inside a READ whose slot its own move of E expires, ", name});

    // a new WRITE, then a relearn that its slot still covers
    d = request(WRITE_FIRST, 24'h232323, 2, first + 24'd6, va[1], key[1], 32'(4 * size));
    expect_hit(d, 23, 1, va[1], key[1], 0, 0, {"WRITE after the relearn, ", name});
    d = response(ACKNOWLEDGE, 24'h232300, 3, first + 24'd8, 8'h1F);
    expect_hit(d, 23, 1, va[1] + 2 * size, key[1], 0, 0, {"ACK past E inside the WRITE, ", name});
    d = request(WRITE_LAST, 24'h232323, 2, first + 24'd9, 64'd0, 32'd0, 32'd0);
    expect_hit(d, 23, 1, va[1] + 3 * size, key[1], 0, 0, {"relearn inside the WRITE, ", name});
    drain(500);
  endtask

  task automatic test_review();
    logic [511:0] d;
    logic [23:0] start_psns [7];
    logic [7:0] single_opcodes [5];
    logic [7:0] relearn_opcodes [7];
    start_psns = '{24'h000000, 24'h000003, 24'hFFFFFE, 24'hFFFF00, 24'h7FFFFF, 24'h800001, random32()};
    single_opcodes = '{SEND_ONLY, SEND_ONLY_INVALIDATE, SEND_LAST_INVALIDATE, FLUSH, ATOMIC_WRITE};
    relearn_opcodes = '{SEND_ONLY, SEND_ONLY, WRITE_MIDDLE, COMPARE_SWAP, SEND_ONLY_INVALIDATE, SEND_FIRST,
                        ATOMIC_WRITE};
    directed_setup();
    case_directions();
    case_reused_row();
    case_long_messages(3'd3);
    case_long_messages(3'd5);
    case_resend(24'd100);
    case_resend(24'hFFFFFE);
    case_regions();
    case_old_qp_after_write();
    case_previous_slots(0);
    case_gap();
    case_reads_both_ways();
    case_registration_lookup();
    case_address_nine();
    case_span_sixteen();
    case_newest_end(24'h3C5110);
    case_newest_end(24'h7E2040);
    case_behind_allocation(24'h2A3C50);
    case_behind_allocation(24'hFFFFFE);
    case_huge_read();
    case_whole_turn_read();
    case_full_ring();
    case_full_ring_from_macro(24'hFFFFF8);
    foreach (start_psns[index])
      case_psn_turn(start_psns[index]);
    case_half_turn_response(24'h000000, 0);
    case_half_turn_response(24'hFFFFFE, 0);
    case_half_turn_response(24'h7FFFFF, 1);
    for (int index = 0; index < 3; index++)
      case_psn_turn_eight(start_psns[2 * index]);
    case_relearn_turn(24'h6A0100);
    case_relearn_turn(24'h000040);
    foreach (relearn_opcodes[index])
      case_relearn_expiry(relearn_opcodes[index], 3'd1, start_psns[index], index == 1);
    case_relearn_expiry(SEND_ONLY, 3'd3, 24'hFFFFF8, 0);
    foreach (single_opcodes[index])
      case_single_request(single_opcodes[index], start_psns[index]);
    case_untracked_opcodes(random32());
    case_region_across_reset();
  endtask

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // one TCK period; TDO is taken just before the rising edge
  task automatic tck(bit tms, bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(20.0);
    tdo = tap_tdo;
    tdo_cycle = cycle;
    if (tap_tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
      fail($sformatf("tap_tdo_en is %b in TAP state %s", tap_tdo_en, tap_state.name()));
    if (first_tck_cycle < 0)
      first_tck_cycle = cycle;
    tap_tck = 1'b1;
    if (tap_state == CAPTURE_DR)
      capture_dr_time = $realtime;
    tap_state = tap_next(tap_state, tms);
    tap_edge_actions();
    #(20.0);
    tap_tck = 1'b0;
    tap_falling_edge_actions();
  endtask

  function automatic void tap_edge_actions();
    if (tap_state == TEST_LOGIC_RESET) begin
      tap_instruction = IR_IDCODE;
      stop_request();
    end
    if (tap_state == EXIT1_DR)
      ->tap_exit1_edge;
  endfunction

  // a TAP reset clears the request; a run stopped before it took the macros leaves the valid bits
  function automatic void stop_request();
    if (tap_request && bist_applied_cycle >= 0 && cycle - bist_applied_cycle < 40)
      model.bist_start_uncertain();
    tap_request = 0;
    bist_hold = 0;
  endfunction

  // Update-DR acts on the falling edge, and so does the reset of the request in Test-Logic-Reset
  function automatic void tap_falling_edge_actions();
    if (tap_state == TEST_LOGIC_RESET)
      request_level = 0;
    if (tap_state == UPDATE_DR && tap_instruction == IR_BIST_CONTROL) begin
      request_level = control_value;
      if (control_value && !tap_request) begin
        request_cycle = cycle;
        bist_pending = 1;
      end
      if (!control_value && tap_request) begin
        bist_hold = 0;
        bist_pending = 0;
      end
      tap_request = control_value;
    end
  endfunction

  // the TAP driver owns TCK, and the tests hand it one command at a time
  typedef enum int {TAP_IDLE, TAP_RESET_TMS, TAP_RESET_TRST, TAP_SHIFT_IR, TAP_SHIFT_DR, TAP_REQUEST_TRST} tap_command_t;

  tap_command_t tap_command;
  int           tap_length;
  logic [127:0] tap_value;
  int           tap_offset;
  logic [127:0] tap_captured;
  bit           tap_busy;
  int           tap_pause_at;
  int           tap_pause_length;
  longint       tdo_cycle;

  task automatic tap_do(tap_command_t command, int length, logic [127:0] value, int offset);
    tap_command = command;
    tap_length = length;
    tap_value = value;
    tap_offset = offset;
    tap_busy = 1;
    wait (!tap_busy);
  endtask

  initial begin
    bit tms_bits [$];
    bit tdi_bits [$];
    int sample_bits [$];
    bit tdo;
    tap_busy = 0;
    tap_pause_at = 0;
    tap_pause_length = 0;
    forever begin
      wait (tap_busy);
      tms_bits.delete();
      tdi_bits.delete();
      sample_bits.delete();
      tap_captured = '0;

      // tms and tdi for the command, from Run-Test/Idle
      case (tap_command)
        TAP_IDLE: begin
          repeat (tap_length) begin
            tms_bits.push_back(0);
            tdi_bits.push_back(0);
          end
        end
        TAP_RESET_TMS: begin
          tms_bits = '{1, 1, 1, 1, 1, 0};
          tdi_bits = '{0, 0, 0, 0, 0, 0};
        end
        TAP_SHIFT_IR: begin
          tms_bits = '{1, 1, 0, 0};
          tdi_bits = '{0, 0, 0, 0};
        end
        TAP_SHIFT_DR, TAP_REQUEST_TRST: begin
          tms_bits = '{1, 0, 0};
          tdi_bits = '{0, 0, 0};
          control_value = tap_value[0];
        end
        default: ;
      endcase
      foreach (tms_bits[index])
        sample_bits.push_back(-1);
      if (tap_command == TAP_SHIFT_IR || tap_command == TAP_SHIFT_DR || tap_command == TAP_REQUEST_TRST) begin
        for (int index = 0; index < tap_length; index++) begin
          // a pause before this bit: Exit1, Pause for tap_pause_length edges, Exit2 and back to Shift, with TDI
          // high all the way, so that a shift outside Shift-IR or Shift-DR moves the captured bits
          if (index > 0 && index == tap_pause_at) begin
            tms_bits[tms_bits.size() - 1] = 1;
            repeat (tap_pause_length) begin
              tms_bits.push_back(0);
              tdi_bits.push_back(1);
              sample_bits.push_back(-1);
            end
            tms_bits.push_back(1);
            tdi_bits.push_back(1);
            sample_bits.push_back(-1);
            tms_bits.push_back(0);
            tdi_bits.push_back(1);
            sample_bits.push_back(-1);
          end
          tms_bits.push_back(index == tap_length - 1);
          tdi_bits.push_back(tap_value[index]);
          sample_bits.push_back(index);
        end
        if (tap_command != TAP_REQUEST_TRST) begin
          tms_bits.push_back(1);
          tdi_bits.push_back(0);
          sample_bits.push_back(-1);
          tms_bits.push_back(0);
          tdi_bits.push_back(0);
          sample_bits.push_back(-1);
        end
      end

      foreach (tms_bits[index]) begin
        tck(tms_bits[index], tdi_bits[index], tdo);
        if (sample_bits[index] >= 0) begin
          tap_captured[sample_bits[index]] = tdo;
          last_status_cycle = tdo_cycle;
        end
      end

      // the request, then a TAP reset a given time after its Update-DR edge
      if (tap_command == TAP_REQUEST_TRST) begin
        tap_tms = 1'b1;
        #(20.0);
        tap_tck = 1'b1;
        tap_state = UPDATE_DR;
        tap_edge_actions();
        #(20.0);
        tap_tck = 1'b0;
        tap_falling_edge_actions();
        #(period_ns * (real'(tap_offset) + 0.3));
        fork
          begin
            wait_cycles(16);
            if (!s_axis_tready && rst_n)
              fail($sformatf("s_axis_tready low 16 cycles after a TAP reset %0d cycles into the request", tap_offset));
            bist_pending = 0;
          end
        join_none
      end

      // asynchronous reset at its minimum length, TCK stopped and TMS high at the release
      if (tap_command == TAP_RESET_TRST || tap_command == TAP_REQUEST_TRST) begin
        tap_tms = 1'b1;
        tap_trst_n = 1'b0;
        request_level = 0;
        stop_request();
        #(1.0);
        if (tap_tdo_en !== 1'b0)
          fail("tap_tdo_en high during TAP reset");
        #(39.0);
        if (tap_tdo_en !== 1'b0)
          fail("tap_tdo_en high during TAP reset");
        tap_trst_n = 1'b1;
        tap_state = TEST_LOGIC_RESET;
        tap_instruction = IR_IDCODE;
        #(1.0);
        tap_tck = 1'b1;
        #(19.0);
        tap_tck = 1'b0;
        tck(0, 0, tdo);
      end

      if (tap_command == TAP_SHIFT_IR) begin
        tap_instruction = tap_value[3:0];
        if (tap_captured[3:0] !== 4'b0001)
          fail($sformatf("Capture-IR gave %b", tap_captured[3:0]));
      end
      if (tap_command == TAP_RESET_TMS && tap_state != RUN_TEST_IDLE)
        fail("five TMS ones did not reach Test-Logic-Reset");
      tap_busy = 0;
    end
  end

  task automatic tck_idle(int count);
    tap_do(TAP_IDLE, count, '0, 0);
  endtask

  task automatic tap_reset_by_tms();
    tap_do(TAP_RESET_TMS, 0, '0, 0);
  endtask

  task automatic tap_reset_by_trst();
    tap_do(TAP_RESET_TRST, 0, '0, 0);
  endtask

  task automatic shift_ir(logic [3:0] value);
    tap_do(TAP_SHIFT_IR, 4, {124'd0, value}, 0);
  endtask

  task automatic shift_dr(int length, logic [127:0] value, output logic [127:0] captured);
    tap_do(TAP_SHIFT_DR, length, value, 0);
    captured = tap_captured;
  endtask

  // the same shifts with a stop in Pause-IR or Pause-DR before bit pause_at, for pause_length TCK edges
  task automatic shift_ir_paused(logic [3:0] value, int pause_at, int pause_length);
    tap_pause_at = pause_at;
    tap_pause_length = pause_length;
    shift_ir(value);
    tap_pause_at = 0;
  endtask

  task automatic shift_dr_paused(int length, logic [127:0] value, int pause_at, int pause_length,
                                 output logic [127:0] captured);
    tap_pause_at = pause_at;
    tap_pause_length = pause_length;
    shift_dr(length, value, captured);
    tap_pause_at = 0;
  endtask

  task automatic select(logic [3:0] instruction);
    if (tap_instruction != instruction)
      shift_ir(instruction);
  endtask

  task automatic read_idcode();
    logic [127:0] captured;
    select(IR_IDCODE);
    shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h", captured[31:0]));
  endtask

  // Pause-IR and Pause-DR hold the shift register and keep TDO off: IDCODE and BYPASS read whole through shifts that
  // stop in them, once for a single edge and once for several
  task automatic check_pauses();
    logic [127:0] captured;
    logic [15:0] pattern;
    shift_ir_paused(IR_IDCODE, 2, 1);
    shift_dr_paused(32, '0, 5, 1, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h through a shift with one edge in Pause-DR", captured[31:0]));
    shift_dr_paused(32, '0, 19, 6, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h through a shift with six edges in Pause-DR", captured[31:0]));
    pattern = random32();
    shift_ir_paused(IR_BYPASS, 3, 4);
    shift_dr_paused(17, {111'd0, 1'b0, pattern}, 9, 3, captured);
    if (captured[16:0] !== {pattern, 1'b0})
      fail($sformatf("BYPASS gave %h for %h through a shift with three edges in Pause-DR", captured[16:0],
                     pattern));
  endtask

  task automatic check_bypass(logic [3:0] instruction);
    logic [127:0] captured;
    logic [15:0] pattern;
    pattern = random32();
    shift_ir(instruction);
    shift_dr(17, {111'd0, 1'b0, pattern}, captured);
    if (captured[16:0] !== {pattern, 1'b0})
      fail($sformatf("BYPASS with instruction %b gave %h for %h", instruction, captured[16:0], pattern));
  endtask

  task automatic set_request(bit level);
    logic [127:0] captured;
    select(IR_BIST_CONTROL);
    shift_dr(1, {127'd0, level}, captured);
  endtask

  task automatic read_control(bit expected);
    logic [127:0] captured;
    select(IR_BIST_CONTROL);
    shift_dr(1, {127'd0, expected}, captured);
    if (captured[0] !== expected)
      fail($sformatf("BIST_CONTROL reads %b with the request at %b", captured[0], expected));
  endtask

  task automatic poll_done(output bit done);
    logic [127:0] captured;
    select(IR_BIST_STATUS);
    shift_dr(1, '0, captured);
    done = captured[0];
  endtask

  task automatic read_status(output logic [126:0] status);
    logic [127:0] captured;
    select(IR_BIST_STATUS);
    shift_dr(STATUS_BITS, {128{1'b1}}, captured);
    status = captured[126:0];
  endtask

  function automatic logic [126:0] passing_status();
    logic [126:0] status;
    status = '0;
    status[0] = 1;
    for (int macro = 0; macro < 14; macro++) begin
      if (expected_fail_address[macro] >= 0) begin
        status[1 + 9 * macro] = 1;
        status[2 + 9 * macro +: 8] = 8'(expected_fail_address[macro]);
      end
    end
    return status;
  endfunction

  function automatic string status_text(logic [126:0] status);
    string text;
    text = $sformatf("done %0b", status[0]);
    for (int macro = 0; macro < 14; macro++) begin
      if (status[1 + 9 * macro])
        text = {text, $sformatf(", macro %0d fails at %0d", macro, status[2 + 9 * macro +: 8])};
    end
    return text;
  endfunction

  // a run from the request to the full status read
  task automatic run_bist(bit figure);
    bit done;
    int polls;
    logic [126:0] status;
    set_request(1);
    polls = 0;
    done = 0;
    while (!done && polls < 100) begin
      tck_idle(8);
      poll_done(done);
      polls++;
    end
    if (!done)
      fail($sformatf("BIST not done after %0d polls", polls));
    read_status(status);
    if (figure)
      $display("FIGURE mbist_cycles %0d", last_status_cycle - first_tck_cycle);
    $display("BIST status: %s", status_text(status));
    if (status !== passing_status())
      fail($sformatf("BIST status %h, expected %h", status, passing_status()));
    read_control(1);
    set_request(0);
  endtask

  // traffic alongside the TAP; quiet mode leaves only ID reads at the source

  task automatic background_traffic();
    logic [511:0] descriptor;
    while (traffic_on) begin
      if (traffic_quiet) begin
        keep_source(1);
        descriptor = push(configuration(OP_REGISTER_READ, 16'd0, 32'd0, 64'd0, 64'd0));
        expect_reply(descriptor, {96'd0, ID_VALUE}, "ID read during the test");
      end else begin
        keep_source(16);
        void'(push(plan.next_descriptor()));
      end
    end
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!s_axis_tready && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!s_axis_tready)
      fail($sformatf("s_axis_tready still low %0d cycles after %s", limit, what));
  endtask

  // the host registers its regions again after a run, and reinstalls its QPs after an interrupted one
  task automatic reload_after_bist();
    flush_source();
    load_configuration();
  endtask

  function automatic void reserve_defect_rows();
    int address;
    if ($value$plusargs("ram_defect_address=%d", address) && address >= 0 && address < 256) begin
      plan.reserved_region_row = address;
      plan.reserved_row[0] = address / 4;
      for (int macro = 0; macro < 5; macro++)
        expected_fail_address[macro] = address;
    end
    if ($value$plusargs("regfile_defect_address=%d", address) && address >= 0 && address < 64) begin
      plan.reserved_row[1] = address;
      for (int macro = 5; macro < 14; macro++)
        expected_fail_address[macro] = address;
    end
  endfunction

  // MBIST through the TAP during traffic, and QPs that learn again after it
  task automatic test_mbist();
    logic [511:0] d;
    logic [126:0] status;
    logic [63:0] va;
    logic [31:0] key;
    int kept_row;
    int reused_row;
    int peer_row;
    int host;
    logic [23:0] psn;
    plan.plan_traffic(8, 6);

    // rows that learn before and after the run
    kept_row = plan.new_row();
    reused_row = plan.new_row();
    peer_row = plan.new_row();
    key = plan.new_key();
    va = random64() & 64'hFFFFFFFFFF000000;
    for (host = 0; !plan.host_used[host]; host++);
    load_configuration();
    set_qp(kept_row, 24'hBB0001, host, peer_row, 2);
    set_qp(reused_row, 24'hBB0002, host, peer_row, 2);
    set_qp(peer_row, 24'hBB0003, host, kept_row, 2);
    void'(set_region(key, va, 39'h1000000, 1));
    psn = random32();
    for (int index = 0; index < 6; index++) begin
      d = request(WRITE_ONLY, 24'hBB0001, host, psn + 24'(index), va + 64'(index) * 64, key, 32'd64);
      expect_hit(d, kept_row, index, va + 64'(index) * 64, key, 0, 0, "QP before the BIST run");
      d = request(WRITE_ONLY, 24'hBB0002, host, psn + 24'(index), va + 64'(index) * 64, key, 32'd64);
      expect_hit(d, reused_row, index, va + 64'(index) * 64, key, 0, 0, "QP before the BIST run");
    end

    traffic_on = 1;
    traffic_quiet = 0;
    fork
      background_traffic();
    join_none
    wait_cycles(300);

    // the sequence that the figure covers
    tap_reset_by_tms();
    read_idcode();
    run_bist(1);
    traffic_on = 0;
    wait_ready(40, "the request fell");
    if (bist_applied_cycle < 0)
      fail("s_axis_tready never fell for the BIST run");
    else if (bist_applied_cycle - request_cycle > 10)
      fail($sformatf("s_axis_tready fell %0d cycles after the request", bist_applied_cycle - request_cycle));

    // after the run
    read_control(0);
    read_status(status);
    if (status !== '0)
      fail($sformatf("BIST_STATUS after the request fell: %h", status));
    check_bypass(IR_BYPASS);
    check_bypass(4'b0110);
    check_pauses();
    read_idcode();

    // regions again, one QP kept and one installed on a used row, at new random PSNs
    for (int flow = 0; flow < 2 * plan.connection_count; flow++) begin
      for (int choice = 0; choice < 2; choice++)
        void'(register_region(flow, choice, 1));
    end
    psn = psn - 24'h400000 - 24'(random32() & 16'hFFFF);
    d = request(WRITE_ONLY, 24'hBB0001, host, psn, va, key, 32'd64);
    expect_hit(d, kept_row, 0, va, key, 0, 1, "kept QP learns an older PSN after BIST");
    void'(set_region(key, va, 39'h1000000, 1));
    d = request(WRITE_ONLY, 24'hBB0001, host, psn + 24'd1, va + 64'h1000, key, 32'd64);
    expect_hit(d, kept_row, 1, va + 64'h1000, key, 0, 0, "kept QP after its region is registered again");
    set_qp(reused_row, 24'hBB0004, host, peer_row, 2);
    d = request(WRITE_ONLY, 24'hBB0004, host, psn + 24'h123456, va + 64'h2000, key, 32'd64);
    expect_hit(d, reused_row, 0, va + 64'h2000, key, 0, 0, "QP installed after BIST on a used row");
    d = request(WRITE_MIDDLE, 24'hBB0004, host, psn + 24'h123450, 64'd0, 32'd0, 32'd0);
    expect_untracked(d, 1, "old slot of the used row after BIST");
    run_traffic(1500);
    drain(2000);
  endtask

  // core reset from another thread, with the configuration loaded again at once
  bit reset_thread_done;

  task automatic core_reset_reload(int cycles);
    rst_n = 1'b0;
    flush_source();
    load_configuration();
    #(period_ns * cycles);
    rst_n = 1'b1;
    reset_thread_done = 1;
  endtask

  task automatic wait_reset_thread();
    while (!reset_thread_done)
      @(posedge core_clk);
    wait_cycles(6);
  endtask

  task automatic expect_ready_for(int cycles, string what);
    int low;
    low = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (!s_axis_tready)
        low++;
    end
    if (low > 0)
      fail($sformatf("s_axis_tready low for %0d of %0d cycles %s", low, cycles, what));
  endtask

  task automatic expect_not_done(string what);
    bit done;
    poll_done(done);
    if (done)
      fail($sformatf("DONE reads 1 %s", what));
  endtask

  task automatic expect_zero_status(string what);
    logic [126:0] status;
    read_status(status);
    if (status !== '0)
      fail($sformatf("BIST_STATUS %s: %s", what, status_text(status)));
  endtask

  task automatic wait_done(output bit done);
    int polls;
    polls = 0;
    done = 0;
    while (!done && polls < 100) begin
      tck_idle(8);
      poll_done(done);
      polls++;
    end
  endtask

  task automatic quiet_traffic();
    traffic_quiet = 1;
    wait_cycles(40);
  endtask

  task automatic resume_traffic();
    reload_after_bist();
    traffic_quiet = 0;
    wait_cycles(200);
  endtask

  // a TAP reset that starts a given time after the Update-DR edge of the request
  task automatic request_then_tap_reset(int offset);
    select(IR_BIST_CONTROL);
    tap_do(TAP_REQUEST_TRST, 1, 128'd1, offset);
  endtask

  task automatic test_handshake();
    bit done;
    bit running;
    logic [126:0] status;
    int tap_offsets [12];
    int done_offsets [5];
    int captured_zero;
    int captured_result;
    tap_offsets = '{0, 1, 2, 3, 4, 5, 6, 8, 12, 20, 100, 1500};
    done_offsets = '{-2, -1, 0, 1, 2};
    captured_zero = 0;
    captured_result = 0;
    plan.plan_traffic(6, 4);
    load_configuration();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycles(200);
    tap_reset_by_tms();
    read_idcode();

    // core reset across the request rise
    for (int offset = -3; offset <= 6; offset++) begin
      $display("cycle %0d: core reset %0d cycles after the request rises", cycle, offset);
      quiet_traffic();
      select(IR_BIST_CONTROL);
      reset_thread_done = 0;
      fork
        begin
          @(tap_exit1_edge);
          #(60.0 + period_ns * (real'(offset) + 0.3));
          core_reset_reload(4);
        end
      join_none
      set_request(1);
      wait_reset_thread();
      wait_cycles(60);
      running = !s_axis_tready;
      if (offset >= 0 && running)
        fail($sformatf("BIST started after a core reset %0d cycles into the request", offset));
      if (running) begin
        wait_done(done);
        read_status(status);
        if (status !== passing_status())
          fail($sformatf("BIST status after a core reset at offset %0d: %s", offset, status_text(status)));
      end else begin
        if (offset == 0)
          expect_zero_status("after a core reset as the request rises");
        else
          expect_not_done($sformatf("after a core reset at offset %0d of the request", offset));
        expect_ready_for(100, "with the request left high across a core reset");
      end
      set_request(0);
      wait_ready(40, "the request fell");
      resume_traffic();
    end

    // TAP reset across the request rise and during the run
    for (int index = 0; index < 12; index++) begin
      $display("cycle %0d: TAP reset %0d cycles after the request rises", cycle, tap_offsets[index]);
      quiet_traffic();
      request_then_tap_reset(tap_offsets[index]);
      read_idcode();
      read_control(0);
      if (tap_offsets[index] == 100)
        expect_zero_status("after a TAP reset during the run");
      else
        expect_not_done($sformatf("after a TAP reset %0d cycles into the request", tap_offsets[index]));
      resume_traffic();
    end
    quiet_traffic();
    set_request(1);
    wait_cycles(800);
    tap_reset_by_tms();
    wait_ready(20, "a TAP reset by TMS");
    read_idcode();
    expect_not_done("after a TAP reset by TMS during the run");
    resume_traffic();

    // core reset across the request fall
    for (int offset = -2; offset <= 4; offset++) begin
      $display("cycle %0d: core reset %0d cycles after the request falls", cycle, offset);
      quiet_traffic();
      set_request(1);
      wait_cycles(150);
      reset_thread_done = 0;
      fork
        begin
          @(tap_exit1_edge);
          #(60.0 + period_ns * (real'(offset) + 0.3));
          core_reset_reload(4);
        end
      join_none
      set_request(0);
      wait_reset_thread();
      expect_ready_for(100, $sformatf("after a core reset at offset %0d of the request fall", offset));
      expect_not_done("with the request low");
      resume_traffic();
    end

    // status capture at each TCK edge around done
    for (int shift = 0; shift <= 4; shift++) begin
      $display("cycle %0d: status capture %0d TCK from done", cycle, shift);
      quiet_traffic();
      set_request(1);
      select(IR_BIST_STATUS);
      while (cycle < request_cycle + 2580 + 42 * shift - 120)
        tck_idle(1);
      read_status(status);
      if (status === '0)
        captured_zero++;
      else if (status === passing_status())
        captured_result++;
      else
        fail($sformatf("BIST_STATUS captured %0d TCK from done: %s", shift, status_text(status)));
      wait_done(done);
      if (!done)
        fail("BIST not done");
      set_request(0);
      wait_ready(40, "the request fell");
      resume_traffic();
    end

    if (captured_zero == 0 || captured_result == 0)
      fail($sformatf("status captures around done gave %0d zero and %0d full results", captured_zero,
                     captured_result));

    // TAP reset and core reset around done
    for (int shift = -1; shift <= 3; shift++) begin
      $display("cycle %0d: TAP reset %0d TCK from done", cycle, shift);
      quiet_traffic();
      set_request(1);
      select(IR_BIST_STATUS);
      while (cycle < request_cycle + 2580 + 42 * shift - 60)
        tck_idle(1);
      tap_reset_by_trst();
      wait_ready(20, "a TAP reset around done");
      read_idcode();
      if (shift == 2)
        expect_zero_status("after a TAP reset around done");
      else
        expect_not_done($sformatf("after a TAP reset %0d TCK from done", shift));
      resume_traffic();
    end
    for (int index = 0; index < 5; index++) begin
      $display("cycle %0d: core reset %0d cycles from done", cycle, done_offsets[index]);
      quiet_traffic();
      set_request(1);
      wait_cycles(int'(request_cycle + 2580 + done_offsets[index] - cycle));
      #(period_ns * 0.3);
      reset_thread_done = 0;
      core_reset_reload(4);
      wait_reset_thread();
      expect_ready_for(60, "after a core reset around done");
      if (done_offsets[index] == 0)
        expect_zero_status("after a core reset at done");
      else
        expect_not_done($sformatf("after a core reset %0d cycles from done", done_offsets[index]));
      set_request(0);
      wait_ready(40, "the request fell");
      resume_traffic();
    end

    // a new request still runs to the end
    quiet_traffic();
    run_bist(0);
    wait_ready(40, "the request fell");
    resume_traffic();
    traffic_on = 0;
    drain(2000);
  endtask

  // a core reset near the Capture-DR edge of BIST_STATUS, after a run whose result is held by the request
  task automatic test_bist_reset();
    bit done;
    logic [126:0] status;
    realtime start;
    int captured_zero;
    int captured_result;
    captured_zero = 0;
    captured_result = 0;
    plan.plan_traffic(6, 4);
    load_configuration();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycles(200);
    tap_reset_by_tms();
    read_idcode();

    // from five TCK periods before the edge that leaves Capture-DR to one after, in quarter periods
    for (int offset = -200; offset <= 40; offset += 10) begin
      quiet_traffic();
      set_request(1);
      wait_done(done);
      if (!done)
        fail("BIST not done before the status capture");

      // six idle periods, Select-DR-Scan and Capture-DR; the edge that leaves Capture-DR loads the register
      start = $realtime;
      reset_thread_done = 0;
      fork
        begin
          #(340.0 + real'(offset));
          core_reset_reload(4);
        end
      join_none
      tck_idle(6);
      read_status(status);
      wait_reset_thread();
      if (capture_dr_time - start < 339.9 || capture_dr_time - start > 340.1)
        fail($sformatf("Capture-DR left %0.1f ns after the idle periods began, not 340", capture_dr_time - start));
      if (status === '0) begin
        captured_zero++;
        $display("cycle %0d: core reset %0d ns from the capture edge, BIST_STATUS zero", cycle, offset);
      end else if (status === passing_status()) begin
        captured_result++;
        $display("cycle %0d: core reset %0d ns from the capture edge, BIST_STATUS holds the result", cycle, offset);
      end else begin
        fail($sformatf("BIST_STATUS captured with a core reset %0d ns from the capture edge: %s", offset,
                       status_text(status)));
      end
      expect_not_done($sformatf("after a core reset %0d ns from the capture edge", offset));
      set_request(0);
      wait_ready(40, "the request fell");
      resume_traffic();
    end
    if (captured_zero == 0 || captured_result == 0)
      fail($sformatf("captures around the core reset gave %0d zero and %0d full results", captured_zero,
                     captured_result));
    traffic_on = 0;
    drain(2000);
  endtask

  // TAP resets during traffic, alone and together with the core reset
  task automatic tap_resets_in_traffic();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycles(100);
    tap_reset_by_trst();
    read_idcode();
    wait_cycles(100);
    tap_reset_by_tms();
    read_idcode();
    check_bypass(IR_BYPASS);
    tap_reset_by_trst();
    read_idcode();

    // both at their minimum lengths, starting together and overlapped
    reset_thread_done = 0;
    fork
      core_reset_reload(4);
    join_none
    tap_reset_by_trst();
    wait_reset_thread();
    read_idcode();
    wait_cycles(200);
    fork
      begin
        #(15.0);
        reset_thread_done = 0;
        core_reset_reload(4);
      end
    join_none
    tap_reset_by_trst();
    wait_reset_thread();
    read_idcode();
    traffic_on = 0;
  endtask

  // settings and run
  initial begin
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tap_trst_n = 1'b0;
    errors = 0;
    count_hit = 0;
    count_retransmitted = 0;
    count_out_of_region = 0;
    count_untracked = 0;
    count_multiple = 0;
    compared = 0;
    accepted = 0;
    lost_in_reset = 0;
    checks_done = 0;
    cycle = 0;
    judging = 0;
    writer_low_edges = 0;
    latency_judged = 0;
    min_latency = 1000000;
    max_latency = 0;
    reset_low_count = 0;
    reset_start = -1;
    release_cycle = 0;
    waiting_ready = 0;
    bist_pending = 0;
    bist_applied_cycle = -1;
    previous_ready_in = 0;
    previous_out_valid = 0;
    previous_out_ready = 0;
    previous_out_data = '0;
    previous_exempt = 1;
    ready_rose = 0;
    ready_drops = 0;
    request_level = 0;
    previous_request_level = 0;
    bist_exempt_from = -1;
    bist_exempt_until = -1;
    reset_exempt = 1;
    out_valid_history = 2'b00;
    out_ready_history = 2'b11;
    ready_rule_judged = 0;
    ready_rule_reset_edges = 0;
    ready_rule_bist_edges = 0;
    ready_rule_breaches = 0;
    held_count = 0;
    held_peak = 0;
    held_breaches = 0;
    source_valid_percent = 100;
    writer_ready_percent = 100;
    writer_stall_cycles = 0;
    writer_stall_left = 0;
    model = new();
    tap_state = TEST_LOGIC_RESET;
    tap_instruction = IR_IDCODE;
    tap_request = 0;
    first_tck_cycle = -1;
    last_status_cycle = -1;
    request_cycle = -1;
    bist_hold = 0;
    traffic_on = 0;
    traffic_quiet = 0;
    for (int macro = 0; macro < 14; macro++)
      expected_fail_address[macro] = -1;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    plan = new(seed);
    reserve_defect_rows();
    cycle_limit = 200000;
    $display("test %s, seed %0d", test_name, seed);

    // power-up resets at their minimum lengths
    fork
      begin
        #(period_ns * 4);
        rst_n = 1'b1;
      end
      begin
        #(41.0);
        tap_trst_n = 1'b1;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "config": test_config();
      "resets": test_resets();
      "review": test_review();
      "mbist": test_mbist();
      "handshake": begin
        cycle_limit = 400000;
        test_handshake();
      end
      "bist_reset": begin
        cycle_limit = 400000;
        test_bist_reset();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int unseen;
    unseen = 0;
    foreach (plan.intents[key]) begin
      if (!plan.intents[key].seen) begin
        unseen++;
        if (unseen <= 5)
          fail($sformatf("%s never checked", plan.intents[key].name));
      end
    end
    if (compared < 100)
      fail($sformatf("only %0d descriptors compared", compared));
    $display("%0d descriptors accepted, %0d compared, %0d directed checks, %0d lost in reset, %0d cycles",
             accepted, compared, checks_done, lost_in_reset, cycle);
    $display("records: %0d hit, %0d retransmitted, %0d out of region, %0d untracked, %0d multiple", count_hit,
             count_retransmitted, count_out_of_region, count_untracked, count_multiple);
    $display("%0d descriptors held to 12 cycles, with the writer ready from acceptance to departure", latency_judged);
    $display("input-ready rule: %0d edges judged, %0d excluded around core resets, %0d in BIST runs",
             ready_rule_judged, ready_rule_reset_edges, ready_rule_bist_edges);
    $display("at most %0d descriptors held, against a limit of %0d", held_peak, HELD_LIMIT);
    if (ready_rule_judged == 0)
      fail("the input-ready rule judged no edge");
    if (ready_rule_breaches > REPORTED_BREACHES)
      fail($sformatf("s_axis_tready broke the input-ready rule at %0d edges", ready_rule_breaches));
    if (held_breaches > REPORTED_BREACHES)
      fail($sformatf("more than %0d descriptors held at %0d edges", HELD_LIMIT, held_breaches));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
