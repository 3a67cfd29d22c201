// Self-checking testbench of psp_top
module psp_top_tb;

  import psp_pkg::*;
  import psp_crypto_pkg::*;
  import psp_pkt_pkg::*;

  localparam int STREAMS = 4;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int WIRE_EXTRA_BYTES = 24;
  localparam int MINIMUM_BYTES = 74;
  localparam int RESET_HOLD_PS = 40000;
  localparam int CLEAR_LIMIT_CYCLES = 300;
  localparam int CONFIG_DELAY_CYCLES = 16;
  localparam int FILL_VISIBLE_CYCLES = 16;
  localparam int ADDED_BEAT_SLACK = 16;
  localparam int KEY_ERROR_TARGET = 16400;
  localparam int TRACKER_DEPTH_MAX = 16;

  // Inputs change this long after the clock edge, clear of the edge in a netlist without delays
  localparam int DRIVE_DELAY_PS = 50;

  localparam int STATUS_SLOT0_GEN = 1;
  localparam int STATUS_ROT_BUSY = 4;

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;
  int failures;
  longint cycle;

  // Clocks, resets and scan
  logic core_clk;
  logic apb_pclk;
  logic core_rst_n;
  logic apb_presetn;
  logic scan_en;
  logic scan_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Packet streams
  logic in_valid [STREAMS];
  logic in_ready [STREAMS];
  logic [511:0] in_data [STREAMS];
  logic in_sop [STREAMS];
  logic in_eop [STREAMS];
  logic [5:0] in_empty [STREAMS];
  logic [6:0] in_psp_offset [STREAMS];
  logic out_valid [STREAMS];
  logic out_ready [STREAMS];
  logic [511:0] out_data [STREAMS];
  logic out_sop [STREAMS];
  logic out_eop [STREAMS];
  logic [5:0] out_empty [STREAMS];
  logic [511:0] out_desc [STREAMS];

  psp_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .in0_valid       (in_valid[0]),
    .in0_ready       (in_ready[0]),
    .in0_data        (in_data[0]),
    .in0_sop         (in_sop[0]),
    .in0_eop         (in_eop[0]),
    .in0_empty       (in_empty[0]),
    .in0_psp_offset  (in_psp_offset[0]),
    .out0_valid      (out_valid[0]),
    .out0_ready      (out_ready[0]),
    .out0_data       (out_data[0]),
    .out0_sop        (out_sop[0]),
    .out0_eop        (out_eop[0]),
    .out0_empty      (out_empty[0]),
    .out0_desc       (out_desc[0]),
    .in1_valid       (in_valid[1]),
    .in1_ready       (in_ready[1]),
    .in1_data        (in_data[1]),
    .in1_sop         (in_sop[1]),
    .in1_eop         (in_eop[1]),
    .in1_empty       (in_empty[1]),
    .in1_psp_offset  (in_psp_offset[1]),
    .out1_valid      (out_valid[1]),
    .out1_ready      (out_ready[1]),
    .out1_data       (out_data[1]),
    .out1_sop        (out_sop[1]),
    .out1_eop        (out_eop[1]),
    .out1_empty      (out_empty[1]),
    .out1_desc       (out_desc[1]),
    .in2_valid       (in_valid[2]),
    .in2_ready       (in_ready[2]),
    .in2_data        (in_data[2]),
    .in2_sop         (in_sop[2]),
    .in2_eop         (in_eop[2]),
    .in2_empty       (in_empty[2]),
    .in2_psp_offset  (in_psp_offset[2]),
    .out2_valid      (out_valid[2]),
    .out2_ready      (out_ready[2]),
    .out2_data       (out_data[2]),
    .out2_sop        (out_sop[2]),
    .out2_eop        (out_eop[2]),
    .out2_empty      (out_empty[2]),
    .out2_desc       (out_desc[2]),
    .in3_valid       (in_valid[3]),
    .in3_ready       (in_ready[3]),
    .in3_data        (in_data[3]),
    .in3_sop         (in_sop[3]),
    .in3_eop         (in_eop[3]),
    .in3_empty       (in_empty[3]),
    .in3_psp_offset  (in_psp_offset[3]),
    .out3_valid      (out_valid[3]),
    .out3_ready      (out_ready[3]),
    .out3_data       (out_data[3]),
    .out3_sop        (out_sop[3]),
    .out3_eop        (out_eop[3]),
    .out3_empty      (out_empty[3]),
    .out3_desc       (out_desc[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Verdict, printing the first failures and then one of each kind
  bit failure_kinds [string];

  function automatic void fail(string message);
    string kind;
    failures++;
    kind = message.substr(0, (message.len() < 24) ? message.len() - 1 : 23);
    if (failures <= 30 || !failure_kinds.exists(kind))
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failure_kinds[kind] = 1'b1;
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  // core_clk from +period_ns, apb_pclk at 10 ns with a phase that is not a multiple of the core period
  initial begin
    real period;
    int period_ps;
    int high_ps;
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = int'(period * 1000.0);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    forever begin
      #((period_ps - high_ps) * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    int phase_ps;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    phase_ps = 3217 + (phase_seed * 1931) % 5000;
    apb_pclk = 1'b0;
    #(phase_ps * 1ps);
    forever begin
      apb_pclk = 1'b1;
      #5000ps;
      apb_pclk = 1'b0;
      #5000ps;
    end
  end

  initial
    cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // One packet from its first beat in to its last beat out
  class flight_record;
    psp_packet packet;
    int codes;
    int expect_hit;
    int expect_generation;
    bit measured;
    longint sop_cycle;
    longint first_out_cycle;
    int code;
    int out_beat;
    int out_beats;
    int out_length;
    byte unsigned bytes[];
    logic [511:0] descriptor;
    bit data_reported;
  endclass

  // Models of the slot keys and the configuration
  typedef struct {
    longint first;
    longint last;
    logic generation;
    bit valid;
    key_t master;
  } slot_state_t;

  slot_state_t slot_states [2][$];
  key_t staged_key;
  key_t derived_keys [bit [287:0]];
  int rotations_done;
  int rotations_since_reset;

  typedef struct {
    longint first;
    longint last;
    psp_config_t settings;
  } config_state_t;

  config_state_t config_states [$];
  psp_config_t config_now;
  logic [31:0] ctrl_value;

  function automatic key_t expected_key(key_t master, logic [31:0] spi);
    bit [287:0] index;
    index = {master, spi};
    if (!derived_keys.exists(index))
      derived_keys[index] = derive_key(master, spi);
    return derived_keys[index];
  endfunction

  function automatic logic current_generation(int slot);
    return slot_states[slot][slot_states[slot].size() - 1].generation;
  endfunction

  function automatic void reset_models(longint at);
    for (int slot = 0; slot < 2; slot++) begin
      slot_state_t state;
      foreach (slot_states[slot][i])
        if (slot_states[slot][i].last > at + 5)
          slot_states[slot][i].last = at + 5;
      state.first = at;
      state.last = NEVER;
      state.generation = 1'b0;
      state.valid = 1'b0;
      state.master = '0;
      slot_states[slot].push_back(state);
    end
    foreach (config_states[i])
      if (config_states[i].last > at + 5)
        config_states[i].last = at + 5;
    config_now.version_mask = 16'h000A;
    config_now.cookie_allowed = 1'b1;
    config_now.cookie_required = 1'b0;
    begin
      config_state_t state;
      state.first = at;
      state.last = NEVER;
      state.settings = config_now;
      config_states.push_back(state);
    end
    ctrl_value = 32'h1;
    rotations_since_reset = 0;
  endfunction

  // Header codes under every configuration that the packet may have met between its first beat in and out.
  // The codes gather in the record, not in a local variable, because Verilator can lose a local variable
  // that a loop updates around a class method call.
  function automatic void allowed_codes(flight_record record);
    record.codes = 0;
    foreach (config_states[i])
      if (config_states[i].first <= record.first_out_cycle && config_states[i].last >= record.sop_cycle)
        record.codes = record.codes | (1 << header_error(record.packet, config_states[i].settings));
    if (header_undefined(record.packet))
      record.codes = record.codes | (1 << ERR_WINDOW) | (1 << ERR_SHORT);
  endfunction

  function automatic logic [31:0] packet_spi(psp_packet packet);
    logic [31:0] spi;
    for (int i = 0; i < 4; i++)
      spi[31 - 8 * i -: 8] = (packet.offset + 4 + i < packet.length) ? packet.data[packet.offset + 4 + i] : 8'h00;
    return spi;
  endfunction

  // Streams

  typedef struct {
    psp_packet packet;
    int gap;
    int expect_hit;
    int expect_generation;
    bit measured;
  } send_item_t;

  send_item_t send_queue [STREAMS][$];
  flight_record expected [STREAMS][$];
  flight_record leaving [STREAMS];
  int unsent [STREAMS];
  int valid_percent [STREAMS];
  int ready_percent [STREAMS];
  bit hold_output [STREAMS];
  bit garbage_fill;
  bit bench_running;

  // Core reset as the monitors see it
  longint core_fall_edge;
  longint core_rise_edge;
  bit recovering [STREAMS];
  bit flushed [STREAMS];

  // Per-stream results since the last core reset
  int departed [STREAMS];
  int errored [STREAMS];
  int ok_departed [STREAMS];
  int hit_departed [STREAMS];
  int key_errored [STREAMS];
  int length_errored [STREAMS];
  int stall_cycles [STREAMS];
  bit count_stalls;
  longint measured_departures [STREAMS][$];
  int measured_bits [STREAMS][$];
  longint all_departures [$];
  int max_latency;
  int packets_checked;

  // Previous output cycle, for the stability rule
  logic previous_valid [STREAMS];
  logic previous_ready [STREAMS];
  logic [511:0] previous_data [STREAMS];
  logic [511:0] previous_desc [STREAMS];
  logic [7:0] previous_flags [STREAMS];

  function automatic logic [511:0] beat_word(psp_packet packet, int k, bit garbage);
    logic [511:0] word;
    int index;
    for (int i = 0; i < 64; i++) begin
      index = 64 * k + i;
      if (index < packet.length)
        word[8 * i +: 8] = packet.data[index];
      else if (garbage)
        word[8 * i +: 8] = 8'($urandom);
      else
        word[8 * i +: 8] = 8'h00;
    end
    return word;
  endfunction

  // A packet counts as unsent until its last beat moves in, and as expected from its first beat in to its
  // first beat out, so the counts never show a gap between the driver and the monitor
  function automatic bit stream_quiet(int s);
    return unsent[s] == 0 && expected[s].size() == 0 && leaving[s] == null;
  endfunction

  function automatic bit all_quiet();
    return stream_quiet(0) && stream_quiet(1) && stream_quiet(2) && stream_quiet(3);
  endfunction

  function automatic void clear_stream_results();
    for (int s = 0; s < STREAMS; s++) begin
      departed[s] = 0;
      errored[s] = 0;
      ok_departed[s] = 0;
      hit_departed[s] = 0;
      key_errored[s] = 0;
      length_errored[s] = 0;
    end
  endfunction

  // Descriptor of the first beat against the header, the slot model and the run's expectation
  function automatic void check_descriptor(int s, flight_record record, logic [511:0] seen);
    int code;
    int slot;
    logic [31:0] spi;
    logic generation;
    logic hit;
    bit key_matched;
    bit invalid_possible;
    bit valid_possible;
    key_t key;
    logic [511:0] wanted;
    string name;

    name = $sformatf("stream %0d packet in at cycle %0d (length %0d, offset %0d)", s, record.sop_cycle,
                     record.packet.length, record.packet.offset);
    code = int'(seen[DESC_ERROR_LSB +: 4]);
    spi = packet_spi(record.packet);
    slot = int'(spi[31]);

    invalid_possible = 1'b0;
    valid_possible = 1'b0;
    foreach (slot_states[slot][i])
      if (slot_states[slot][i].first <= record.first_out_cycle && slot_states[slot][i].last >= record.sop_cycle) begin
        if (slot_states[slot][i].valid)
          valid_possible = 1'b1;
        else
          invalid_possible = 1'b1;
      end

    record.code = code;
    if (code == ERR_KEY) begin
      if (!record.codes[ERR_OK] || !invalid_possible) begin
        fail($sformatf("%s: error KEY, expected codes mask %0h with a valid key throughout", name, record.codes));
        record.code = ERR_KEY;
      end
    end else if (code > 15 || !record.codes[code] || (code == ERR_OK && !valid_possible)) begin
      fail($sformatf("%s: error code %0d, expected mask %0h (valid key possible %0d)", name, code, record.codes,
                     valid_possible));
    end

    if (code != ERR_OK) begin
      wanted = '0;
      wanted[DESC_ERROR_LSB +: 4] = 4'(code);
      if (seen !== wanted)
        fail($sformatf("%s: descriptor with error %0d has other fields set: %0h", name, code, seen));
      return;
    end

    generation = seen[DESC_KEY_GEN];
    hit = seen[DESC_HIT];
    key = seen[DESC_KEY_LSB +: 256];
    key_matched = 1'b0;
    foreach (slot_states[slot][i])
      if (slot_states[slot][i].first <= record.first_out_cycle && slot_states[slot][i].last >= record.sop_cycle
          && slot_states[slot][i].valid && slot_states[slot][i].generation == generation
          && expected_key(slot_states[slot][i].master, spi) == key)
        key_matched = 1'b1;
    if (!key_matched) begin
      key_t nearest;
      nearest = '0;
      foreach (slot_states[slot][i])
        if (slot_states[slot][i].valid && slot_states[slot][i].generation == generation
            && slot_states[slot][i].first <= record.first_out_cycle)
          nearest = expected_key(slot_states[slot][i].master, spi);
      fail($sformatf("%s: SPI %08h generation %0d key %064h, expected %064h", name, spi, generation, key, nearest));
    end

    if (record.expect_generation >= 0 && generation !== 1'(record.expect_generation))
      fail($sformatf("%s: KEY_GEN %0d, expected %0d", name, generation, record.expect_generation));
    if (record.expect_hit >= 0 && hit !== 1'(record.expect_hit))
      fail($sformatf("%s: HIT %0d, expected %0d", name, hit, record.expect_hit));

    wanted = descriptor(record.packet, ERR_OK, key, generation, hit);
    if (seen !== wanted)
      fail($sformatf("%s: descriptor %0h, expected %0h", name, seen, wanted));
  endfunction

  function automatic void check_beat(int s);
    flight_record record;
    int first;
    int count;
    if (leaving[s] == null) begin
      if (!out_sop[s])
        fail($sformatf("stream %0d: beat without out_sop outside a packet", s));
      if (expected[s].size() == 0) begin
        fail($sformatf("stream %0d: packet out that was never sent (desc %0h)", s, out_desc[s]));
        return;
      end
      record = expected[s].pop_front();
      leaving[s] = record;
      packets_checked++;
      record.first_out_cycle = cycle;
      record.descriptor = out_desc[s];
      record.out_beat = 0;
      record.data_reported = 1'b0;
      allowed_codes(record);
      check_descriptor(s, record, out_desc[s]);
      record.bytes = output_bytes(record.packet, record.code);
      record.out_length = record.bytes.size();
      record.out_beats = (record.out_length + 63) / 64;

      departed[s]++;
      if (record.code != ERR_OK)
        errored[s]++;
      if (record.code == ERR_OK) begin
        ok_departed[s]++;
        if (out_desc[s][DESC_HIT])
          hit_departed[s]++;
      end
      if (record.code == ERR_KEY)
        key_errored[s]++;
      if (record.code == ERR_LENGTH)
        length_errored[s]++;
      all_departures.push_back(cycle);
      if (record.measured) begin
        measured_departures[s].push_back(cycle);
        measured_bits[s].push_back(8 * (record.packet.length + WIRE_EXTRA_BYTES));
        if (int'(cycle - record.sop_cycle) > max_latency)
          max_latency = int'(cycle - record.sop_cycle);
      end
    end else begin
      record = leaving[s];
      if (out_sop[s])
        fail($sformatf("stream %0d: out_sop inside a packet", s));
      if (out_desc[s] !== record.descriptor)
        fail($sformatf("stream %0d: descriptor changed on beat %0d", s, record.out_beat));
    end

    first = 64 * record.out_beat;
    count = record.out_length - first;
    if (count > 64)
      count = 64;
    for (int i = 0; i < count; i++)
      if (out_data[s][8 * i +: 8] !== record.bytes[first + i] && !record.data_reported) begin
        fail($sformatf("stream %0d packet in at cycle %0d: output byte %0d is %02h, expected %02h", s,
                       record.sop_cycle, first + i, out_data[s][8 * i +: 8], record.bytes[first + i]));
        record.data_reported = 1'b1;
      end
    if (record.out_beat == record.out_beats - 1) begin
      if (!out_eop[s])
        fail($sformatf("stream %0d packet in at cycle %0d: no out_eop on beat %0d of %0d", s, record.sop_cycle,
                       record.out_beat, record.out_beats));
      if (int'(out_empty[s]) != 64 * record.out_beats - record.out_length)
        fail($sformatf("stream %0d packet in at cycle %0d: out_empty %0d, expected %0d", s, record.sop_cycle,
                       out_empty[s], 64 * record.out_beats - record.out_length));
      leaving[s] = null;
    end else begin
      if (out_eop[s]) begin
        fail($sformatf("stream %0d packet in at cycle %0d: out_eop on beat %0d of %0d", s, record.sop_cycle,
                       record.out_beat, record.out_beats));
        leaving[s] = null;
      end
      if (out_empty[s] != 6'd0)
        fail($sformatf("stream %0d: out_empty %0d on a beat that is not the last", s, out_empty[s]));
    end
    record.out_beat++;
  endfunction

  for (genvar s = 0; s < STREAMS; s++) begin : stream
    psp_packet current;
    send_item_t item;
    int beat_index;
    int beat_count;
    int gap;

    // Driver
    always @(posedge core_clk) begin
      flight_record record;
      bit last;

      if (current != null && in_valid[s] && in_ready[s] && core_rst_n) begin
        if (beat_index == 0) begin
          record = new();
          record.packet = current;
          record.expect_hit = item.expect_hit;
          record.expect_generation = item.expect_generation;
          record.measured = item.measured;
          record.sop_cycle = cycle;
          expected[s].push_back(record);
        end
        beat_index++;
        if (beat_index == beat_count) begin
          current = null;
          unsent[s]--;
          gap = item.gap;
        end
      end
      if (count_stalls && in_valid[s] && !in_ready[s])
        stall_cycles[s]++;

      if (!core_rst_n || !bench_running) begin
        if (current != null)
          unsent[s]--;
        current = null;
        beat_index = 0;
        gap = 0;
      end else if (current == null) begin
        if (gap > 0)
          gap--;
        else if (send_queue[s].size() != 0) begin
          item = send_queue[s].pop_front();
          current = item.packet;
          beat_index = 0;
          beat_count = (current.length + 63) / 64;
        end
      end

      if (current != null && (valid_percent[s] >= 100 || $urandom_range(99) < valid_percent[s])) begin
        last = (beat_index == beat_count - 1);
        in_valid[s] <= #(DRIVE_DELAY_PS * 1ps) 1'b1;
        in_data[s] <= #(DRIVE_DELAY_PS * 1ps) beat_word(current, beat_index, garbage_fill);
        in_sop[s] <= #(DRIVE_DELAY_PS * 1ps) (beat_index == 0);
        in_eop[s] <= #(DRIVE_DELAY_PS * 1ps) last;
        if (last)
          in_empty[s] <= #(DRIVE_DELAY_PS * 1ps) 6'(64 * beat_count - current.length);
        else
          in_empty[s] <= #(DRIVE_DELAY_PS * 1ps) garbage_fill ? 6'($urandom) : 6'd0;
        if (beat_index == 0)
          in_psp_offset[s] <= #(DRIVE_DELAY_PS * 1ps) 7'(current.offset);
        else
          in_psp_offset[s] <= #(DRIVE_DELAY_PS * 1ps) garbage_fill ? 7'($urandom) : 7'd0;
      end else begin
        in_valid[s] <= #(DRIVE_DELAY_PS * 1ps) 1'b0;
        in_data[s] <= #(DRIVE_DELAY_PS * 1ps) garbage_fill ? {16{$urandom}} : '0;
        in_sop[s] <= #(DRIVE_DELAY_PS * 1ps) garbage_fill ? 1'($urandom) : 1'b0;
        in_eop[s] <= #(DRIVE_DELAY_PS * 1ps) garbage_fill ? 1'($urandom) : 1'b0;
        in_empty[s] <= #(DRIVE_DELAY_PS * 1ps) garbage_fill ? 6'($urandom) : 6'd0;
        in_psp_offset[s] <= #(DRIVE_DELAY_PS * 1ps) garbage_fill ? 7'($urandom) : 7'd0;
      end
    end

    // Monitor
    always @(posedge core_clk) begin
      logic [7:0] flags;
      flags = {5'd0, out_sop[s], out_eop[s], out_valid[s]};

      if (recovering[s] && cycle >= core_fall_edge + 4) begin
        if (!flushed[s]) begin
          expected[s].delete();
          leaving[s] = null;
          flushed[s] = 1'b1;
        end
        if (out_valid[s] !== 1'b0)
          fail($sformatf("stream %0d: out_valid high %0d cycles after core_rst_n fell", s, cycle - core_fall_edge + 1));
        if (in_ready[s] === 1'b1 && cycle < core_rise_edge)
          fail($sformatf("stream %0d: in_ready high during core reset", s));
        if (in_ready[s] === 1'b1 && cycle >= core_rise_edge)
          recovering[s] = 1'b0;
        else if (cycle == core_rise_edge + CLEAR_LIMIT_CYCLES + 1)
          fail($sformatf("stream %0d: in_ready still low %0d cycles after core_rst_n rose", s,
                         CLEAR_LIMIT_CYCLES + 1));
      end else if (bench_running && !recovering[s]) begin
        if (!out_valid[s] && (out_data[s] !== '0 || out_desc[s] !== '0 || out_sop[s] !== 1'b0 || out_eop[s] !== 1'b0
                              || out_empty[s] !== 6'd0))
          fail($sformatf("stream %0d: output fields not zero while out_valid is low", s));
        if (previous_valid[s] && !previous_ready[s]
            && (out_valid[s] !== 1'b1 || out_data[s] !== previous_data[s] || out_desc[s] !== previous_desc[s]
                || flags !== previous_flags[s]))
          fail($sformatf("stream %0d: output beat changed before it moved", s));
        if (out_valid[s] === 1'b1 && out_ready[s])
          check_beat(s);
        else if (out_valid[s] !== 1'b0 && out_valid[s] !== 1'b1)
          fail($sformatf("stream %0d: out_valid unknown", s));
      end

      previous_valid[s] <= (out_valid[s] === 1'b1) && !(recovering[s] && cycle >= core_fall_edge);
      previous_ready[s] <= out_ready[s];
      previous_data[s] <= out_data[s];
      previous_desc[s] <= out_desc[s];
      previous_flags[s] <= flags;

      if (hold_output[s] || !bench_running)
        out_ready[s] <= #(DRIVE_DELAY_PS * 1ps) 1'b0;
      else
        out_ready[s] <= #(DRIVE_DELAY_PS * 1ps) (ready_percent[s] >= 100) || ($urandom_range(99) < ready_percent[s]);
    end
  end

  // APB master

  int apb_reset_count;
  bit apb_busy;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now,
                              output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
    int resets_at_start;
    string direction;
    direction = write ? "write" : "read";
    resets_at_start = apb_reset_count;
    apb_busy = 1'b1;

    // Setup phase from an edge, or from now when the access must start in the next cycle
    if (now) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : $urandom;
    end else begin
      @(posedge apb_pclk);
      resets_at_start = apb_reset_count;
      apb_psel <= #(DRIVE_DELAY_PS * 1ps) 1'b1;
      apb_penable <= #(DRIVE_DELAY_PS * 1ps) 1'b0;
      apb_pwrite <= #(DRIVE_DELAY_PS * 1ps) write;
      apb_paddr <= #(DRIVE_DELAY_PS * 1ps) address;
      apb_pwdata <= #(DRIVE_DELAY_PS * 1ps) write ? data : $urandom;
    end
    aborted = 1'b0;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    @(posedge apb_pclk);
    if (apb_reset_count != resets_at_start) begin
      aborted = 1'b1;
    end else begin
      apb_penable <= #(DRIVE_DELAY_PS * 1ps) 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (apb_reset_count != resets_at_start) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 100) begin
          fail($sformatf("APB %s of %03h: PREADY missing for %0d cycles", direction, address, waits));
          aborted = 1'b1;
          break;
        end
      end
    end
    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
        fail($sformatf("APB access of %03h: PSLVERR unknown", address));
      if (!write && ^apb_prdata === 1'bx)
        fail($sformatf("APB read of %03h: PRDATA unknown", address));
    end
    if (apb_reset_count == resets_at_start) begin
      apb_psel <= #(DRIVE_DELAY_PS * 1ps) 1'b0;
      apb_penable <= #(DRIVE_DELAY_PS * 1ps) 1'b0;
    end else begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, data, 1'b0, unused, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("APB write of %08h to %03h: PSLVERR %0d, aborted %0d", data, address, error, aborted));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("APB read of %03h: PSLVERR %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== wanted)
      fail($sformatf("register %s (%03h) reads %08h, expected %08h", name, address, data, wanted));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string name);
    logic [31:0] read_data;
    bit error;
    int waits;
    bit aborted;
    apb_transfer(write, address, data, 1'b0, read_data, error, waits, aborted);
    if (!error || aborted)
      fail($sformatf("%s %s of %03h completed without PSLVERR", name, write ? "write" : "read", address));
    if (!write && read_data !== 32'h0)
      fail($sformatf("%s read of %03h with PSLVERR returned %08h, expected 0", name, address, read_data));
  endtask

  // Master keys and rotation

  task automatic stage_key(input key_t key);
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    for (int word = 0; word < 8; word++) begin
      apb_transfer(1'b1, REG_MKEY0 + 12'(4 * word), key[255 - 32 * word -: 32], 1'b0, unused, error, waits, aborted);
      if (error || aborted || waits != 0)
        fail($sformatf("MKEY%0d write: PSLVERR %0d, aborted %0d, %0d wait states", word, error, aborted, waits));
    end
    staged_key = key;
  endtask

  function automatic void open_rotation(int slot, longint start);
    slot_state_t state;
    state.first = start;
    state.last = NEVER;
    state.generation = ~current_generation(slot);
    state.valid = 1'b1;
    state.master = staged_key;
    slot_states[slot].push_back(state);
  endfunction

  function automatic void close_rotation(int slot, bit happened, longint at);
    int last;
    last = slot_states[slot].size() - 1;
    if (happened) begin
      slot_states[slot][last - 1].last = at;
      rotations_done++;
      rotations_since_reset++;
    end else begin
      void'(slot_states[slot].pop_back());
      slot_states[slot][last - 1].last = NEVER;
    end
  endfunction

  task automatic rotate(input int slot, output bit accepted);
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    longint start;
    start = cycle;
    apb_transfer(1'b1, REG_ROTATE, 32'(slot), 1'b0, unused, error, waits, aborted);
    accepted = !error && !aborted;
    if (accepted)
      open_rotation(slot, start);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  task automatic wait_rotation(input int slot);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (!status[STATUS_ROT_BUSY])
        break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("rotation of slot %0d still busy after %0d polls", slot, polls));
        break;
      end
    end
    if (status[2 * slot + 1] !== current_generation(slot) || status[2 * slot] !== 1'b1)
      fail($sformatf("STATUS %08h after rotation of slot %0d, expected generation %0d and valid", status, slot,
                     current_generation(slot)));
    close_rotation(slot, 1'b1, cycle);
  endtask

  task automatic load_key(input int slot, input key_t key);
    bit accepted;
    stage_key(key);
    rotate(slot, accepted);
    if (!accepted)
      fail($sformatf("ROTATE of slot %0d refused", slot));
    else
      wait_rotation(slot);
  endtask

  function automatic key_t random_key();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Resets

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_fall_edge = cycle;
    core_rise_edge = NEVER;
    for (int s = 0; s < STREAMS; s++) begin
      recovering[s] = 1'b1;
      flushed[s] = 1'b0;
    end
    reset_models(cycle);
    clear_stream_results();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_rise_edge = cycle;
  endtask

  task automatic core_reset_pulse(input int hold_ps);
    core_reset_assert();
    #(hold_ps * 1ps);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_reset_count++;
  endtask

  task automatic apb_reset_pulse(input int hold_ps);
    apb_reset_assert();
    #(hold_ps * 1ps);
    apb_presetn = 1'b1;
  endtask

  task automatic wait_recovered();
    int waited;
    waited = 0;
    while (recovering[0] || recovering[1] || recovering[2] || recovering[3]) begin
      @(posedge core_clk);
      waited++;
      if (waited > CLEAR_LIMIT_CYCLES + 50)
        break;
    end
    @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int limit, input string stage);
    int waited;
    waited = 0;
    while (!all_quiet()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int s = 0; s < STREAMS; s++)
          if (expected[s].size() != 0 || send_queue[s].size() != 0 || leaving[s] != null)
            fail($sformatf("%s: stream %0d did not drain (%0d to send, %0d in flight, oldest in at cycle %0d)",
                           stage, s, send_queue[s].size(), expected[s].size(),
                           expected[s].size() != 0 ? expected[s][0].sop_cycle : -1));
        break;
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic start_up();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int s = 0; s < STREAMS; s++) begin
      in_valid[s] = 1'b0;
      in_data[s] = '0;
      in_sop[s] = 1'b0;
      in_eop[s] = 1'b0;
      in_empty[s] = '0;
      in_psp_offset[s] = '0;
      out_ready[s] = 1'b0;
      valid_percent[s] = 100;
      ready_percent[s] = 100;
      hold_output[s] = 1'b0;
      unsent[s] = 0;
      previous_valid[s] = 1'b0;
    end
    for (int slot = 0; slot < 2; slot++)
      slot_states[slot].delete();
    config_states.delete();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_reset_assert();
    apb_reset_count = 0;
    #(RESET_HOLD_PS * 1ps);
    #1733ps;
    apb_presetn = 1'b1;
    #2111ps;
    core_reset_release();
    bench_running = 1'b1;
    wait_recovered();
  endtask

  // Traffic tasks

  bit spi_used [logic [31:0]];

  function automatic logic [31:0] new_spi(int slot);
    logic [31:0] spi;
    do
      spi = {1'(slot), 31'($urandom)};
    while (spi_used.exists(spi));
    spi_used[spi] = 1'b1;
    return spi;
  endfunction

  function automatic psp_packet minimum_packet(logic [31:0] spi);
    return build_packet(MINIMUM_BYTES, 42, plain_header(spi, 1'b0, {$urandom, $urandom}, 64'h0));
  endfunction

  function automatic psp_packet sized_packet(logic [31:0] spi, int length);
    return build_packet(length, 42, plain_header(spi, 1'b0, {$urandom, $urandom}, 64'h0));
  endfunction

  function automatic void send(int s, psp_packet packet, int gap, int expect_hit, bit measured,
                               int expect_generation = -1);
    send_item_t item;
    item.packet = packet;
    item.gap = gap;
    item.expect_hit = expect_hit;
    item.expect_generation = expect_generation;
    item.measured = measured;
    send_queue[s].push_back(item);
    unsent[s]++;
  endfunction

  // Random packet with sizes, offsets, cookies and header faults
  function automatic psp_packet random_packet(logic [31:0] spi);
    psp_header_t header;
    int choice;
    int length;
    int offset;
    logic cookie;
    choice = $urandom_range(99);
    offset = (choice < 70) ? 42 : (choice < 90) ? 62 : $urandom_range(0, 127);
    cookie = ($urandom_range(99) < 30);
    header = plain_header(spi, cookie, {$urandom, $urandom}, {$urandom, $urandom});
    header.next_header = 8'($urandom);
    header.s = 1'($urandom);
    header.d = 1'($urandom);
    header.reserved = 2'($urandom);
    header.version = ($urandom_range(99) < 50) ? 4'd1 : 4'd3;
    header.crypt_offset = cookie ? 6'(2 + $urandom_range(0, 2)) : 6'($urandom_range(0, 2));
    choice = $urandom_range(99);
    if (choice < 3)
      header.fixed = 1'b0;
    else if (choice < 6)
      header.ext_len = 8'($urandom_range(0, 4));
    else if (choice < 9)
      header.version = 4'($urandom);
    else if (choice < 12 && cookie)
      header.crypt_offset = 6'($urandom_range(0, 1));
    else if (choice < 14)
      header.crypt_offset = 6'($urandom);
    choice = $urandom_range(99);
    if (choice < 20)
      length = $urandom_range(1, 64);
    else if (choice < 60)
      length = $urandom_range(74, 128);
    else if (choice < 90)
      length = $urandom_range(129, 600);
    else if (choice < 99)
      length = $urandom_range(601, 2000);
    else
      length = $urandom_range(2001, 9728);
    return build_packet(length, offset, header);
  endfunction

  // Counters against what left the streams since the last core reset
  task automatic check_counters(input string stage);
    logic [31:0] packets;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] errors;
    for (int s = 0; s < STREAMS; s++) begin
      apb_read(REG_COUNTERS + 12'(16 * s), packets);
      apb_read(REG_COUNTERS + 12'(16 * s + 4), hits);
      apb_read(REG_COUNTERS + 12'(16 * s + 8), misses);
      apb_read(REG_COUNTERS + 12'(16 * s + 12), errors);
      if (packets != 32'(departed[s]))
        fail($sformatf("%s: PACKETS%0d %0d, expected %0d", stage, s, packets, departed[s]));
      if (errors != 32'(errored[s]))
        fail($sformatf("%s: ERRORS%0d %0d, expected %0d", stage, s, errors, errored[s]));
      if (hits + misses < 32'(ok_departed[s] + key_errored[s])
          || hits + misses > 32'(ok_departed[s] + key_errored[s] + length_errored[s]))
        fail($sformatf("%s: HITS%0d %0d + MISSES%0d %0d, expected %0d to %0d lookups", stage, s, hits, s, misses,
                       ok_departed[s] + key_errored[s], ok_departed[s] + key_errored[s] + length_errored[s]));
      if (hits < 32'(hit_departed[s]) || hits > 32'(hit_departed[s] + length_errored[s]))
        fail($sformatf("%s: HITS%0d %0d, expected %0d to %0d", stage, s, hits, hit_departed[s],
                       hit_departed[s] + length_errored[s]));
    end
  endtask

  task automatic check_counter(input logic [11:0] address, input int wanted, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value != 32'(wanted))
      fail($sformatf("%s %0d, expected %0d", name, value, wanted));
  endtask

  // The old setting may apply until 16 cycles after the write ends, the new one from its start
  task automatic write_config(input logic [11:0] address, input logic [31:0] value);
    config_state_t state;
    int previous;
    state.first = cycle;
    state.last = NEVER;
    state.settings = config_now;
    if (address == REG_CTRL) begin
      state.settings.cookie_allowed = value[0];
      state.settings.cookie_required = value[1];
    end else begin
      state.settings.version_mask = value[15:0];
    end
    previous = config_states.size() - 1;
    config_states.push_back(state);
    config_now = state.settings;
    apb_write(address, value);
    config_states[previous].last = cycle + CONFIG_DELAY_CYCLES;
    if (address == REG_CTRL)
      ctrl_value = value & 32'h3;
  endtask

  function automatic real stream_gbps(int s);
    longint elapsed;
    longint bits;
    int count;
    count = measured_departures[s].size();
    if (count < 2)
      return 0.0;
    elapsed = measured_departures[s][count - 1] - measured_departures[s][0];
    bits = 0;
    for (int i = 0; i < count - 1; i++)
      bits += measured_bits[s][i];
    return real'(bits) / (real'(elapsed) * period_ns);
  endfunction

  function automatic void clear_measurement();
    for (int s = 0; s < STREAMS; s++) begin
      measured_departures[s].delete();
      measured_bits[s].delete();
      stall_cycles[s] = 0;
    end
    all_departures.delete();
    max_latency = 0;
  endfunction

  // Runs

  // Warm cache, then minimum-size packets back to back on all streams
  task automatic run_workload();
    logic [31:0] spis [STREAMS][8];
    bit index_used [256];
    logic [31:0] spi;
    real lowest;
    real rate;

    load_key(0, random_key());
    load_key(1, random_key());

    // warm up
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 8; k++) begin
        do
          spi = new_spi(k % 2);
        while (index_used[hash_index(0, spi)]);
        index_used[hash_index(0, spi)] = 1'b1;
        spis[s][k] = spi;
        send(s, minimum_packet(spi), 4, 0, 1'b0);
      end
    wait_quiet(20000, "warm-up");
    repeat (CONFIG_DELAY_CYCLES + 4) @(posedge core_clk);

    // measure
    clear_measurement();
    count_stalls = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 400; i++)
        send(s, minimum_packet(spis[s][i % 8]), 0, 1, 1'b1);
    wait_quiet(20000, "line rate");
    count_stalls = 1'b0;
    lowest = 1.0e9;
    for (int s = 0; s < STREAMS; s++) begin
      rate = stream_gbps(s);
      $display("stream %0d: %.1f Gb/s, %0d stall cycles", s, rate, stall_cycles[s]);
      if (rate < lowest)
        lowest = rate;
      if (stall_cycles[s] != 0)
        fail($sformatf("stream %0d: in_ready low for %0d cycles with minimum-size hits at line rate", s,
                       stall_cycles[s]));
    end
    $display("FIGURE line_gbps %.1f", lowest);
    $display("FIGURE hit_latency_cycles %0d", max_latency);

    // one miss among hits, with the top otherwise idle, must not back-pressure
    for (int missing = 0; missing < STREAMS; missing++) begin
      clear_measurement();
      count_stalls = 1'b1;
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < 120; i++)
          if (i == 20 && s == missing)
            send(s, minimum_packet(new_spi(s % 2)), 0, 0, 1'b0);
          else
            send(s, minimum_packet(spis[s][i % 8]), 0, 1, 1'b0);
      wait_quiet(20000, "one miss among hits");
      count_stalls = 1'b0;
      for (int s = 0; s < STREAMS; s++)
        if (stall_cycles[s] != 0)
          fail($sformatf("stream %0d: in_ready low for %0d cycles with one miss on stream %0d among hits", s,
                         stall_cycles[s], missing));
    end

    // one miss on every stream at once: back-pressure is allowed, and reported
    clear_measurement();
    count_stalls = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 120; i++)
        if (i == 20)
          send(s, minimum_packet(new_spi(s % 2)), 0, 0, 1'b0);
        else
          send(s, minimum_packet(spis[s][i % 8]), 0, 1, 1'b0);
    wait_quiet(20000, "one miss on every stream");
    count_stalls = 1'b0;
    $display("one miss on every stream at once: %0d, %0d, %0d and %0d stall cycles", stall_cycles[0],
             stall_cycles[1], stall_cycles[2], stall_cycles[3]);

    check_counters("workload");
    check_counter(REG_DERIVED, 40, "DERIVED");
    check_counter(REG_KEY_ERRORS, 0, "KEY_ERRORS");
    check_counter(REG_ROTATIONS, 2, "ROTATIONS");
  endtask

  // Distinct SPIs on every stream, so the derivation queue never runs dry
  task automatic run_keys();
    longint times [$];
    int first;
    int last;
    load_key(0, random_key());
    load_key(1, random_key());
    clear_measurement();
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 40; i++)
        send(s, minimum_packet(new_spi($urandom_range(0, 1))), 0, 0, 1'b0);
    wait_quiet(30000, "keys");
    times = all_departures;
    times.sort();
    first = 16;
    last = times.size() - 9;
    if (last > first)
      $display("FIGURE key_cycles %.1f", real'(times[last] - times[first]) / real'(last - first));
    else
      fail("too few departures to measure key_cycles");
    check_counters("keys");
    check_counter(REG_DERIVED, 160, "DERIVED");
    check_counter(REG_KEY_ERRORS, 0, "KEY_ERRORS");
  endtask

  // Registers, reset values, errors and counters
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int waits;
    bit aborted;
    bit accepted;
    logic [11:0] unmapped [$];
    logic [31:0] spis [STREAMS][10];
    bit index_used [256];
    logic [31:0] spi;
    key_t first_key;
    key_t second_key;

    // reset values
    apb_transfer(1'b0, REG_ID, 32'h0, 1'b0, data, error, waits, aborted);
    if (data !== BLOCK_ID || error || waits != 0)
      fail($sformatf("ID reads %08h with PSLVERR %0d and %0d wait states", data, error, waits));
    apb_check(REG_CTRL, 32'h1, "CTRL");
    apb_check(REG_VERSION_MASK, 32'hA, "VERSION_MASK");
    apb_check(REG_STATUS, 32'h0, "STATUS");
    for (int i = 0; i < 16; i++)
      apb_check(REG_COUNTERS + 12'(4 * i), 32'h0, $sformatf("counter %03h", REG_COUNTERS + 12'(4 * i)));
    apb_check(REG_DERIVED, 32'h0, "DERIVED");
    apb_check(REG_ROTATIONS, 32'h0, "ROTATIONS");
    apb_check(REG_KEY_ERRORS, 32'h0, "KEY_ERRORS");

    // address bits 1:0 are ignored
    apb_check(12'h001, BLOCK_ID, "ID at 001");
    apb_check(12'h003, BLOCK_ID, "ID at 003");
    apb_check(12'h006, 32'h1, "CTRL at 006");

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h080, 12'h0FC, 12'h14C, 12'h150, 12'h200,
                 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0, "unmapped");
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped");
    end

    // wrong direction
    apb_expect_error(1'b1, REG_ID, 32'h1234_5678, "ID");
    apb_expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    apb_expect_error(1'b1, REG_COUNTERS, 32'h55, "PACKETS0");
    apb_expect_error(1'b1, REG_COUNTERS + 12'h34, 32'h55, "ERRORS3");
    apb_expect_error(1'b1, REG_DERIVED, 32'h55, "DERIVED");
    apb_expect_error(1'b1, REG_ROTATIONS, 32'h55, "ROTATIONS");
    apb_expect_error(1'b1, REG_KEY_ERRORS, 32'h55, "KEY_ERRORS");
    apb_expect_error(1'b0, REG_ROTATE, 32'h0, "ROTATE");
    for (int word = 0; word < 8; word++)
      apb_expect_error(1'b0, REG_MKEY0 + 12'(4 * word), 32'h0, "MKEY");
    apb_check(REG_ID, BLOCK_ID, "ID after a write");
    apb_check(REG_STATUS, 32'h0, "STATUS after a write");
    apb_check(REG_COUNTERS, 32'h0, "PACKETS0 after a write");
    apb_check(REG_ROTATIONS, 32'h0, "ROTATIONS after a write");

    // read and write registers
    write_config(REG_CTRL, 32'h0);
    apb_check(REG_CTRL, 32'h0, "CTRL");
    write_config(REG_CTRL, 32'hFFFF_FFFF);
    apb_check(REG_CTRL, 32'h3, "CTRL");
    write_config(REG_VERSION_MASK, 32'hFFFF_FFFF);
    apb_check(REG_VERSION_MASK, 32'h0000_FFFF, "VERSION_MASK");
    write_config(REG_VERSION_MASK, 32'h0000_0002);
    apb_check(REG_VERSION_MASK, 32'h0000_0002, "VERSION_MASK");
    apb_expect_error(1'b1, 12'h00E + 12'h010, 32'h0, "unmapped");
    apb_check(REG_VERSION_MASK, 32'h0000_0002, "VERSION_MASK after an unmapped write");
    write_config(REG_CTRL, 32'h1);
    write_config(REG_VERSION_MASK, 32'hA);

    // keys, and a ROTATE refused while another waits
    first_key = random_key();
    load_key(0, first_key);
    load_key(1, random_key());
    apb_check(REG_STATUS, 32'hF, "STATUS after two loads");
    hold_output[0] = 1'b1;
    send(0, minimum_packet(new_spi(0)), 0, 0, 1'b0);
    repeat (150) @(posedge core_clk);
    second_key = random_key();
    load_key(0, second_key);
    stage_key(random_key());
    rotate(0, accepted);
    if (!accepted)
      fail("ROTATE of slot 0 refused while idle");
    repeat (60) @(posedge core_clk);
    read_status(status);
    if (!status[STATUS_ROT_BUSY] || status[STATUS_SLOT0_GEN] !== 1'b0)
      fail($sformatf("STATUS %08h while a rotation waits for an old-generation packet, expected ROT_BUSY", status));
    apb_expect_error(1'b1, REG_ROTATE, 32'h0, "ROTATE while busy");
    apb_expect_error(1'b1, REG_ROTATE, 32'h1, "ROTATE of the other slot while busy");
    hold_output[0] = 1'b0;
    wait_rotation(0);
    wait_quiet(5000, "rotation wait");

    // ROTATE reads only bit 0
    stage_key(random_key());
    apb_write(REG_ROTATE, 32'hFFFF_FFFF);
    open_rotation(1, cycle);
    wait_rotation(1);
    check_counter(REG_ROTATIONS, 5, "ROTATIONS");

    // counters against traffic: misses, then hits, then header errors
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 10; k++) begin
        do
          spi = new_spi(k % 2);
        while (index_used[hash_index(0, spi)]);
        index_used[hash_index(0, spi)] = 1'b1;
        spis[s][k] = spi;
        send(s, minimum_packet(spi), 8, 0, 1'b0);
      end
    wait_quiet(20000, "misses");
    repeat (20) @(posedge core_clk);
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 10; k++)
        send(s, sized_packet(spis[s][k], $urandom_range(74, 300)), 1, 1, 1'b0);
    wait_quiet(20000, "hits");

    // configuration: only version 1, then cookies required
    write_config(REG_VERSION_MASK, 32'h2);
    repeat (CONFIG_DELAY_CYCLES) @(posedge core_clk);
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 6; k++) begin
        psp_header_t header;
        header = plain_header(spis[s][k], k[0], {$urandom, $urandom}, {$urandom, $urandom});
        header.version = (k < 3) ? 4'd3 : 4'd1;
        send(s, build_packet(120, 42, header), 2, 1, 1'b0);
      end
    wait_quiet(20000, "version mask");
    write_config(REG_VERSION_MASK, 32'hA);
    write_config(REG_CTRL, 32'h3);
    repeat (CONFIG_DELAY_CYCLES) @(posedge core_clk);
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 4; k++)
        send(s, build_packet(120, 42, plain_header(spis[s][k], k[0], {$urandom, $urandom}, {$urandom, $urandom})),
             2, 1, 1'b0);
    wait_quiet(20000, "cookie required");
    write_config(REG_CTRL, 32'h0);
    repeat (CONFIG_DELAY_CYCLES) @(posedge core_clk);
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 4; k++)
        send(s, build_packet(120, 42, plain_header(spis[s][k], k[0], {$urandom, $urandom}, {$urandom, $urandom})),
             2, 1, 1'b0);
    wait_quiet(20000, "cookie not allowed");
    write_config(REG_CTRL, 32'h1);
    repeat (CONFIG_DELAY_CYCLES) @(posedge core_clk);

    // four more keys, one in bank 0 and three in bank 1
    second_bank_hits(24);

    check_counters("apb");
    check_counter(REG_DERIVED, 45, "DERIVED");
    check_counter(REG_KEY_ERRORS, 0, "KEY_ERRORS");
  endtask

  // Four SPIs that share one bank-0 place, each with a free bank-1 place. The first fill takes the bank-0 place
  // and the other three must go to bank 1, where lookups every second cycle then hit them.
  task automatic second_bank_hits(input int packets);
    bit taken [2][256];
    logic [31:0] group [4];
    logic [31:0] spi;
    int index0;

    // places of every SPI used so far
    foreach (spi_used[used]) begin
      taken[0][hash_index(0, used)] = 1'b1;
      taken[1][hash_index(1, used)] = 1'b1;
    end
    do
      index0 = $urandom_range(0, 255);
    while (taken[0][index0]);
    for (int k = 0; k < 4; k++) begin
      do
        spi = {1'b0, 31'($urandom)};
      while (spi_used.exists(spi) || hash_index(0, spi) != index0 || taken[1][hash_index(1, spi)]);
      spi_used[spi] = 1'b1;
      taken[1][hash_index(1, spi)] = 1'b1;
      group[k] = spi;
    end

    // fills one at a time
    for (int k = 0; k < 4; k++) begin
      send(k, minimum_packet(group[k]), 0, 0, 1'b0);
      wait_quiet(5000, "second bank fills");
      repeat (FILL_VISIBLE_CYCLES + 4) @(posedge core_clk);
    end

    // hits back to back
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < packets; i++)
        send(s, minimum_packet(group[(i < 8) ? i % 4 : $urandom_range(0, 3)]), 0, 1, 1'b0);
    wait_quiet(5000, "second bank hits");
  endtask

  // Rotation against outstanding misses, derivations, queued requests and held packets
  task automatic run_rotation();
    logic [31:0] status;
    logic [31:0] spi;
    logic [31:0] spis [$];
    bit accepted;
    key_t key;

    // misses on a slot before its first load
    for (int s = 0; s < STREAMS; s++)
      send(s, minimum_packet(new_spi(0)), 0, 0, 1'b0);
    stage_key(random_key());
    rotate(0, accepted);
    wait_rotation(0);
    load_key(1, random_key());
    wait_quiet(10000, "first load");

    // rotation with misses outstanding and requests queued at the top; four misses a stream leave the
    // trackers room, so every lookup is made before the rotation and keeps its generation
    stage_key(random_key());
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 4; i++)
        send(s, minimum_packet(new_spi(0)), 0, 0, 1'b0, int'(current_generation(0)));
    repeat (30) @(posedge core_clk);
    rotate(0, accepted);
    if (!accepted)
      fail("ROTATE with misses outstanding refused");
    wait_rotation(0);
    wait_quiet(20000, "rotation with misses outstanding");

    // two rotations in a row
    stage_key(random_key());
    rotate(0, accepted);
    apb_expect_error(1'b1, REG_ROTATE, 32'h0, "second ROTATE");
    wait_rotation(0);
    stage_key(random_key());
    rotate(0, accepted);
    if (!accepted)
      fail("ROTATE after the first completed refused");
    wait_rotation(0);
    for (int s = 0; s < STREAMS; s++)
      send(s, minimum_packet(new_spi(0)), 0, 0, 1'b0);
    wait_quiet(10000, "two rotations");

    // rotation during a derivation, at several delays
    for (int delay = 0; delay < 120; delay += 24) begin
      stage_key(random_key());
      send(delay / 24 % STREAMS, minimum_packet(new_spi(0)), 0, 0, 1'b0);
      repeat (delay) @(posedge core_clk);
      rotate(0, accepted);
      wait_rotation(0);
      wait_quiet(10000, "rotation during a derivation");
    end

    // a held packet blocks the second rotation; the same SPI must never get the key two rotations old
    spi = new_spi(0);
    hold_output[2] = 1'b1;
    send(2, minimum_packet(spi), 0, 0, 1'b0);
    repeat (200) @(posedge core_clk);
    stage_key(random_key());
    rotate(0, accepted);
    wait_rotation(0);
    stage_key(random_key());
    rotate(0, accepted);
    if (!accepted)
      fail("second ROTATE refused");
    send(1, minimum_packet(spi), 0, -1, 1'b0);
    repeat (300) @(posedge core_clk);
    read_status(status);
    if (!status[STATUS_ROT_BUSY] || status[STATUS_SLOT0_GEN] !== ~current_generation(0))
      fail($sformatf("STATUS %08h while a packet of the old generation is held, expected the rotation to wait",
                     status));
    hold_output[2] = 1'b0;
    wait_rotation(0);
    wait_quiet(10000, "held packet");
    for (int s = 0; s < STREAMS; s++)
      send(s, minimum_packet(spi), 2, -1, 1'b0, int'(current_generation(0)));
    wait_quiet(10000, "same SPI after two rotations");

    // MKEY written while a rotation waits changes only the next one
    hold_output[3] = 1'b1;
    send(3, minimum_packet(new_spi(1)), 0, 0, 1'b0);
    repeat (200) @(posedge core_clk);
    load_key(1, random_key());
    key = random_key();
    stage_key(key);
    rotate(1, accepted);
    if (!accepted)
      fail("ROTATE refused");
    stage_key(random_key());
    read_status(status);
    if (!status[STATUS_ROT_BUSY])
      fail($sformatf("STATUS %08h while a rotation waits for a held packet, expected ROT_BUSY", status));
    hold_output[3] = 1'b0;
    wait_rotation(1);
    wait_quiet(10000, "held packet of slot 1");
    for (int s = 0; s < STREAMS; s++)
      send(s, minimum_packet(new_spi(1)), 0, 0, 1'b0);
    wait_quiet(10000, "MKEY during a rotation");
    rotate(1, accepted);
    wait_rotation(1);
    for (int s = 0; s < STREAMS; s++)
      send(s, minimum_packet(new_spi(1)), 0, 0, 1'b0);
    wait_quiet(10000, "rotation after MKEY");

    check_counters("rotation");
    check_counter(REG_ROTATIONS, rotations_since_reset, "ROTATIONS");
    check_counter(REG_KEY_ERRORS, 4, "KEY_ERRORS");
  endtask

  // Traffic before any key, and after a core reset alone
  task automatic run_nokey();
    logic [31:0] status;
    int errors_after_reset;
    key_t first_key;
    key_t second_key;
    bit accepted;

    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 10; i++)
        send(s, minimum_packet(new_spi(i % 2)), 0, 0, 1'b0);
    wait_quiet(10000, "no key");
    for (int s = 0; s < STREAMS; s++)
      if (key_errored[s] != 10)
        fail($sformatf("stream %0d: %0d packets with error KEY before any key load, expected 10", s, key_errored[s]));
    check_counters("no key");
    check_counter(REG_KEY_ERRORS, 40, "KEY_ERRORS");
    check_counter(REG_DERIVED, 0, "DERIVED");
    apb_check(REG_STATUS, 32'h0, "STATUS");

    first_key = random_key();
    second_key = random_key();
    load_key(0, first_key);
    load_key(1, second_key);
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 30; i++)
        send(s, minimum_packet(new_spi(i % 2)), 1, 0, 1'b0);
    repeat (200) @(posedge core_clk);
    core_reset_pulse(RESET_HOLD_PS + $urandom_range(0, 900));
    wait_recovered();
    apb_check(REG_STATUS, 32'h0, "STATUS after a core reset");
    apb_check(REG_ROTATIONS, 32'h0, "ROTATIONS after a core reset");
    apb_check(REG_CTRL, 32'h1, "CTRL after a core reset");
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 10; i++)
        send(s, minimum_packet(new_spi(i % 2)), 0, 0, 1'b0);
    wait_quiet(10000, "after a core reset");
    errors_after_reset = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (key_errored[s] != departed[s] || departed[s] < 10)
        fail($sformatf("stream %0d: %0d of %0d packets with error KEY after a core reset, expected all and 10 or more",
                       s, key_errored[s], departed[s]));
      errors_after_reset += key_errored[s];
    end
    check_counters("after a core reset");
    check_counter(REG_KEY_ERRORS, errors_after_reset, "KEY_ERRORS");

    // the staged key survives the core reset
    rotate(0, accepted);
    if (!accepted)
      fail("ROTATE after a core reset refused");
    wait_rotation(0);
    for (int s = 0; s < STREAMS; s++)
      send(s, minimum_packet(new_spi(0)), 0, 0, 1'b0);
    wait_quiet(10000, "staged key after a core reset");
    for (int s = 0; s < STREAMS; s++)
      if (ok_departed[s] != 1)
        fail($sformatf("stream %0d: no packet left with the staged key after a core reset", s));
  endtask

  // One core-domain access cut by a reset of either domain, swept over the cycles of the access
  bit sweep_error;
  bit sweep_completed;
  bit sweep_transfer_done;
  longint sweep_reset_cycle;
  longint sweep_done_cycle;

  // An access still open four APB cycles after core_rst_n falls has been cut by the reset
  localparam int CUT_CYCLES = 45;

  task automatic sweep_access(input bit core_domain, input int offset_cycles, output bit error, output bit completed);
    bit after_error;
    logic [31:0] after_data;
    int after_waits;
    bit after_aborted;
    bit reset_done;

    reset_done = 1'b0;
    sweep_completed = 1'b0;
    sweep_error = 1'b0;
    sweep_transfer_done = 1'b0;
    fork
      begin
        logic [31:0] cut_data;
        bit cut_error;
        int cut_waits;
        bit cut_aborted;
        apb_transfer(1'b1, REG_ROTATE, 32'h0, 1'b0, cut_data, cut_error, cut_waits, cut_aborted);
        sweep_completed = !cut_aborted;
        sweep_error = cut_error;
        sweep_done_cycle = cycle;
        sweep_transfer_done = 1'b1;
      end
      begin
        repeat (offset_cycles) @(posedge core_clk);
        #(($urandom_range(0, 900)) * 1ps);
        sweep_reset_cycle = cycle;
        if (core_domain)
          core_reset_assert();
        else
          apb_reset_assert();
        #((RESET_HOLD_PS + $urandom_range(0, 300)) * 1ps);
        if (core_domain) begin
          core_reset_release();
        end else begin
          apb_presetn = 1'b1;
        end
        reset_done = 1'b1;
      end
    join_none
    wait (reset_done);
    wait (!apb_busy);

    // access in the first cycle after the reset ends
    apb_transfer(1'b0, core_domain ? REG_STATUS : REG_CTRL, 32'h0, 1'b1, after_data, after_error, after_waits,
                 after_aborted);
    if (after_aborted)
      fail("access after a reset aborted");
    else if (!core_domain && (after_error || after_data !== ctrl_value))
      fail($sformatf("first access after an APB reset: CTRL %08h with PSLVERR %0d, expected %08h", after_data,
                     after_error, ctrl_value));
    else if (core_domain && !after_error && after_data !== 32'h0)
      fail($sformatf("first access after a core reset: STATUS %08h, expected 0 or PSLVERR", after_data));
    wait (sweep_transfer_done);
    if (core_domain && sweep_completed && !sweep_error && sweep_done_cycle > sweep_reset_cycle + CUT_CYCLES)
      fail($sformatf("ROTATE still in progress %0d cycles after core_rst_n fell completed without PSLVERR",
                     sweep_done_cycle - sweep_reset_cycle));
    error = sweep_error;
    completed = sweep_completed;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] rotations;
    bit error;
    bit completed;
    int waits;
    bit aborted;
    int duration;
    int step;
    bit accepted;
    longint start;
    key_t key;

    load_key(0, random_key());
    load_key(1, random_key());

    // length of one core-domain access
    @(posedge apb_pclk);
    start = cycle;
    apb_transfer(1'b0, REG_STATUS, 32'h0, 1'b0, data, error, waits, aborted);
    duration = int'(cycle - start);
    $display("core-domain access: %0d core cycles, %0d wait states", duration, waits);

    // core reset alone in mid-traffic
    for (int s = 0; s < STREAMS; s++) begin
      valid_percent[s] = 80;
      ready_percent[s] = 70;
      for (int i = 0; i < 40; i++)
        send(s, random_packet(new_spi(i % 2)), $urandom_range(0, 3), -1, 1'b0);
    end
    repeat ($urandom_range(100, 400)) @(posedge core_clk);
    core_reset_pulse(RESET_HOLD_PS + $urandom_range(0, 900));
    wait_recovered();
    apb_check(REG_STATUS, 32'h0, "STATUS after a core reset");
    apb_check(REG_VERSION_MASK, 32'hA, "VERSION_MASK after a core reset");
    wait_quiet(40000, "core reset in mid-traffic");
    check_counters("core reset in mid-traffic");

    // long core reset: core-domain accesses fail at once, APB-domain ones work
    core_reset_assert();
    repeat (8) @(posedge apb_pclk);
    apb_transfer(1'b0, REG_CTRL, 32'h0, 1'b0, data, error, waits, aborted);
    if (!error || waits != 0)
      fail($sformatf("CTRL read during a core reset: PSLVERR %0d after %0d wait states", error, waits));
    apb_transfer(1'b1, REG_ROTATE, 32'h0, 1'b0, data, error, waits, aborted);
    if (!error || waits != 0)
      fail($sformatf("ROTATE during a core reset: PSLVERR %0d after %0d wait states", error, waits));
    apb_transfer(1'b0, REG_COUNTERS, 32'h0, 1'b0, data, error, waits, aborted);
    if (!error || waits != 0)
      fail($sformatf("PACKETS0 read during a core reset: PSLVERR %0d after %0d wait states", error, waits));
    apb_check(REG_ID, BLOCK_ID, "ID during a core reset");
    key = random_key();
    stage_key(key);
    repeat (4) @(posedge apb_pclk);
    core_reset_release();
    wait_recovered();
    apb_check(REG_STATUS, 32'h0, "STATUS after a long core reset");
    apb_check(REG_ROTATIONS, 32'h0, "ROTATIONS after a long core reset");

    // APB reset alone in mid-traffic keeps the core's keys and configuration
    load_key(0, random_key());
    write_config(REG_VERSION_MASK, 32'h0000_000E);
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 30; i++)
        send(s, random_packet(new_spi(0)), $urandom_range(0, 3), -1, 1'b0);
    repeat ($urandom_range(50, 200)) @(posedge core_clk);
    apb_reset_pulse(RESET_HOLD_PS + $urandom_range(0, 900));
    apb_check(REG_VERSION_MASK, 32'h0000_000E, "VERSION_MASK after an APB reset");
    apb_check(REG_STATUS, {28'h0, current_generation(1), 1'b0, current_generation(0), 1'b1}, "STATUS after an APB reset");
    wait_quiet(40000, "APB reset in mid-traffic");
    check_counters("APB reset in mid-traffic");
    for (int s = 0; s < STREAMS; s++) begin
      valid_percent[s] = 100;
      ready_percent[s] = 100;
    end

    // APB reset swept over a ROTATE: carried out once or not at all, never invented
    step = 1;
    for (int offset = 0; offset < duration + 12; offset += step) begin
      logic [31:0] rotations_after;
      logic generation_before;
      apb_read(REG_ROTATIONS, rotations);
      generation_before = current_generation(0);
      key = random_key();
      stage_key(key);
      open_rotation(0, cycle);
      sweep_access(1'b0, offset, error, completed);
      if (completed && error)
        fail($sformatf("ROTATE cut by an APB reset at cycle %0d of the access ended with PSLVERR", offset));
      forever begin
        read_status(status);
        if (!status[STATUS_ROT_BUSY])
          break;
      end
      apb_read(REG_ROTATIONS, rotations_after);
      if (rotations_after != rotations && rotations_after != rotations + 1)
        fail($sformatf("APB reset at cycle %0d of a ROTATE: ROTATIONS went from %0d to %0d", offset, rotations,
                       rotations_after));
      if ((status[STATUS_SLOT0_GEN] != generation_before) != (rotations_after == rotations + 1))
        fail($sformatf("APB reset at cycle %0d of a ROTATE: STATUS %08h against ROTATIONS %0d to %0d", offset,
                       status, rotations, rotations_after));
      if (completed && rotations_after != rotations + 1)
        fail($sformatf("ROTATE that completed before an APB reset at cycle %0d was not carried out", offset));
      close_rotation(0, rotations_after == rotations + 1, cycle);
      send(offset % STREAMS, minimum_packet(new_spi(0)), 0, 0, 1'b0);
      wait_quiet(5000, "key after an APB reset");
      apb_read(REG_ROTATIONS, rotations);
      if (rotations != rotations_after)
        fail($sformatf("ROTATIONS moved from %0d to %0d without a command after an APB reset", rotations_after,
                       rotations));
    end

    // core reset swept over a ROTATE: nothing replayed after it
    for (int offset = 0; offset < duration + 12; offset += step) begin
      key = random_key();
      stage_key(key);
      for (int s = 0; s < STREAMS; s++)
        send(s, minimum_packet(new_spi(0)), 0, -1, 1'b0);
      sweep_access(1'b1, offset, error, completed);
      wait_recovered();
      repeat (60) @(posedge core_clk);
      apb_check(REG_STATUS, 32'h0, $sformatf("STATUS after a core reset at cycle %0d of a ROTATE", offset));
      apb_check(REG_ROTATIONS, 32'h0, $sformatf("ROTATIONS after a core reset at cycle %0d of a ROTATE", offset));
      wait_quiet(5000, "core reset during ROTATE");
    end

    // the command path works after the sweeps, with the key staged before the last reset
    rotate(0, accepted);
    if (!accepted)
      fail("ROTATE after the sweeps refused");
    wait_rotation(0);
    for (int s = 0; s < STREAMS; s++)
      send(s, minimum_packet(new_spi(0)), 0, 0, 1'b0);
    wait_quiet(5000, "key after the sweeps");
    for (int s = 0; s < STREAMS; s++)
      if (ok_departed[s] == 0)
        fail($sformatf("stream %0d: no packet left with the staged key after the sweeps", s));

    // both resets together from a random state
    for (int round = 0; round < 3; round++) begin
      load_key(1, random_key());
      for (int s = 0; s < STREAMS; s++) begin
        valid_percent[s] = $urandom_range(50, 100);
        ready_percent[s] = $urandom_range(50, 100);
        for (int i = 0; i < 20; i++)
          send(s, random_packet(new_spi(1)), $urandom_range(0, 3), -1, 1'b0);
      end
      key = random_key();
      stage_key(key);
      fork
        begin
          logic [31:0] unused;
          bit unused_error;
          int unused_waits;
          bit unused_aborted;
          apb_transfer(1'b1, REG_CTRL, 32'h1, 1'b0, unused, unused_error, unused_waits, unused_aborted);
        end
        begin
          repeat ($urandom_range(0, 40)) @(posedge core_clk);
          #(($urandom_range(0, 900)) * 1ps);
          fork
            begin
              #(($urandom_range(0, 20000)) * 1ps);
              core_reset_pulse(RESET_HOLD_PS + $urandom_range(0, 900));
            end
            begin
              #(($urandom_range(0, 20000)) * 1ps);
              apb_reset_pulse(RESET_HOLD_PS + $urandom_range(0, 900));
            end
          join
        end
      join
      wait (!apb_busy);
      apb_transfer(1'b0, REG_ID, 32'h0, 1'b1, data, error, waits, aborted);
      if (error || aborted || data !== BLOCK_ID)
        fail($sformatf("first access after both resets: ID %08h with PSLVERR %0d, aborted %0d", data, error, aborted));
      wait_recovered();
      apb_check(REG_CTRL, 32'h1, "CTRL after both resets");
      apb_check(REG_STATUS, 32'h0, "STATUS after both resets");
      apb_check(REG_ROTATIONS, 32'h0, "ROTATIONS after both resets");
      wait_quiet(40000, "both resets");
      rotate(1, accepted);
      wait_rotation(1);
      for (int s = 0; s < STREAMS; s++)
        send(s, minimum_packet(new_spi(1)), 0, 0, 1'b0);
      wait_quiet(5000, "staged key after both resets");
      check_counters("both resets");
    end
  endtask

  // Random sizes, errors, SPIs shared between streams, back-pressure, a rotation and configuration changes
  task automatic run_mixed();
    logic [31:0] pool [$];
    bit accepted;
    int packets;
    packets = 300;
    garbage_fill = 1'b1;
    for (int i = 0; i < 24; i++)
      pool.push_back(new_spi(i % 2));
    load_key(0, random_key());
    if (seed % 2 == 1)
      load_key(1, random_key());
    for (int s = 0; s < STREAMS; s++) begin
      valid_percent[s] = $urandom_range(40, 100);
      ready_percent[s] = $urandom_range(30, 100);
      for (int i = 0; i < packets; i++)
        send(s, random_packet(pool[$urandom_range(0, pool.size() - 1)]), $urandom_range(0, 4), -1, 1'b0);
    end
    repeat ($urandom_range(500, 1500)) @(posedge core_clk);
    stage_key(random_key());
    rotate(0, accepted);
    write_config(REG_CTRL, 32'h0);
    wait_rotation(0);
    repeat ($urandom_range(200, 800)) @(posedge core_clk);
    write_config(REG_VERSION_MASK, 32'h0000_0002);
    repeat ($urandom_range(200, 800)) @(posedge core_clk);
    write_config(REG_CTRL, 32'h3);
    repeat (40) @(posedge core_clk);
    write_config(REG_VERSION_MASK, 32'h0000_000A);
    repeat ($urandom_range(200, 800)) @(posedge core_clk);
    write_config(REG_CTRL, 32'h1);
    wait_quiet(200000, "mixed");
    check_counters("mixed");
    check_counter(REG_ROTATIONS, rotations_since_reset, "ROTATIONS");
  endtask

  // Per-stream bound of the added-beat phase, outside the task for the reason given at allowed_codes
  int added_bound [STREAMS];

  // Line rate with packets of 129 to 164 bytes, which take three beats, then packets that the realigner
  // lengthens by a beat
  task automatic run_sizes();
    logic [31:0] spis [STREAMS][4];
    real lowest;
    real rate;
    load_key(0, random_key());
    load_key(1, random_key());
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 4; k++) begin
        spis[s][k] = new_spi(k % 2);
        send(s, minimum_packet(spis[s][k]), 4, 0, 1'b0);
      end
    wait_quiet(20000, "warm-up");
    repeat (CONFIG_DELAY_CYCLES + 4) @(posedge core_clk);
    clear_measurement();
    count_stalls = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < 200; i++)
        send(s, sized_packet(spis[s][i % 4], $urandom_range(129, 164)), 0, 1, 1'b1);
    wait_quiet(20000, "sizes");
    count_stalls = 1'b0;
    lowest = 1.0e9;
    for (int s = 0; s < STREAMS; s++) begin
      rate = stream_gbps(s);
      $display("stream %0d: %.1f Gb/s with 129 to 164 byte packets, %0d stall cycles", s, rate, stall_cycles[s]);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE sizes_gbps %.1f", lowest);
    if (lowest < 400.0)
      fail($sformatf("%.1f Gb/s with 129 to 164 byte packets, below 400", lowest));

    // With the cookie the shift is 14, and every other packet leaves with one more beat than it came in
    // with. The output must still move one beat a cycle.
    clear_measurement();
    for (int s = 0; s < STREAMS; s++) begin
      added_bound[s] = 0;
      for (int i = 0; i < 150; i++) begin
        psp_packet packet;
        int length;
        int beats_in;
        int beats_out;
        if (i % 2 == 0)
          length = 64 * $urandom_range(1, 3) + $urandom_range(51, 64);
        else
          length = $urandom_range(82, 600);
        packet = build_packet(length, 42, plain_header(spis[s][i % 4], 1'b1, {$urandom, $urandom},
                                                      {$urandom, $urandom}));
        beats_in = (length + 63) / 64;
        beats_out = (length + shift_of(packet) + 63) / 64;
        if (i < 149)
          added_bound[s] += (beats_out > beats_in) ? beats_out : beats_in;
        send(s, packet, 0, 1, 1'b1);
      end
    end
    wait_quiet(20000, "added beats");
    for (int s = 0; s < STREAMS; s++) begin
      longint elapsed;
      int count;
      count = measured_departures[s].size();
      elapsed = (count > 1) ? measured_departures[s][count - 1] - measured_departures[s][0] : 0;
      $display("stream %0d: packets with an added beat took %0d cycles from first to last departure, bound %0d",
               s, elapsed, added_bound[s]);
      if (count != 150 || elapsed > added_bound[s] + ADDED_BEAT_SLACK)
        fail($sformatf("stream %0d: %0d packets with an added beat left in %0d cycles, bound %0d + %0d", s, count,
                       elapsed, added_bound[s], ADDED_BEAT_SLACK));
    end
    check_counters("sizes");
  endtask

  // Before any key load every miss is answered with key_fill_err at once, one broadcast for each
  // distinct SPI, and KEY_ERRORS counts them. With the outputs held no tracker entry is freed.
  task automatic run_keyerrors();
    logic [31:0] requests;
    int depth;
    int total;
    int per_stream;
    int waited;
    psp_header_t header;

    // tracker depth from the requests of full trackers
    for (int s = 0; s < STREAMS; s++) begin
      hold_output[s] = 1'b1;
      for (int i = 0; i < TRACKER_DEPTH_MAX + 1; i++)
        send(s, minimum_packet(new_spi(i % 2)), 0, -1, 1'b0);
    end
    repeat (400) @(posedge core_clk);
    apb_read(REG_KEY_ERRORS, requests);
    depth = int'(requests) / STREAMS;
    $display("%0d key requests with every output held, so %0d tracker entries a slice", requests, depth);
    if (int'(requests) != STREAMS * depth || !(depth inside {4, 8, 16}))
      fail($sformatf("%0d key requests from four slices with full trackers, expected 4, 8 or 16 each", requests));
    for (int s = 0; s < STREAMS; s++)
      hold_output[s] = 1'b0;
    wait_quiet(20000, "full trackers");
    total = (TRACKER_DEPTH_MAX + 1) * STREAMS;

    // Packets with header errors are not looked up, so a full tracker must not hold them back
    clear_measurement();
    count_stalls = 1'b1;
    header = plain_header(32'h0, 1'b0, 64'h0, 64'h0);
    header.version = 4'd2;
    for (int s = 0; s < STREAMS; s++) begin
      hold_output[s] = 1'b1;
      for (int i = 0; i < depth; i++)
        send(s, minimum_packet(new_spi(i % 2)), 0, -1, 1'b0);
      for (int i = 0; i < 24; i++) begin
        header.spi = new_spi(i % 2);
        header.iv = {$urandom, $urandom};
        send(s, build_packet(MINIMUM_BYTES, 42, header), 0, -1, 1'b0);
      end
    end
    waited = 0;
    while ((unsent[0] != 0 || unsent[1] != 0 || unsent[2] != 0 || unsent[3] != 0) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    count_stalls = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      if (stall_cycles[s] != 0 || unsent[s] != 0)
        fail($sformatf("stream %0d: in_ready low for %0d cycles with header errors behind a full tracker, %0d unsent",
                       s, stall_cycles[s], unsent[s]));
    for (int s = 0; s < STREAMS; s++)
      hold_output[s] = 1'b0;
    wait_quiet(20000, "header errors behind full trackers");
    total += depth * STREAMS;

    // enough key errors to carry KEY_ERRORS past bit 14
    per_stream = (KEY_ERROR_TARGET - total + STREAMS - 1) / STREAMS;
    for (int s = 0; s < STREAMS; s++)
      for (int i = 0; i < per_stream; i++)
        send(s, minimum_packet(new_spi(i % 2)), 0, -1, 1'b0);
    wait_quiet(200000, "key errors");
    total += per_stream * STREAMS;
    for (int s = 0; s < STREAMS; s++)
      if (key_errored[s] != departed[s] - 24)
        fail($sformatf("stream %0d: %0d of %0d packets with error KEY, expected all but the 24 header errors", s,
                       key_errored[s], departed[s]));
    check_counter(REG_KEY_ERRORS, total, "KEY_ERRORS");
    check_counter(REG_DERIVED, 0, "DERIVED");
    check_counters("key errors");
  endtask

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", watchdog_cycles));
    failures = 0;
    packets_checked = 0;
    bench_running = 1'b0;
    garbage_fill = 1'b0;
    count_stalls = 1'b0;
    rotations_done = 0;
    apb_busy = 1'b0;
    void'($urandom(seed));
    $display("test %s, seed %0d, core_clk %.3f ns", test_name, seed, period_ns);
    if (psp_crypto_pkg::self_check() != 0)
      fail("AES-256 and CMAC known answers");
    start_up();
    case (test_name)
      "workload":  run_workload();
      "keys":      run_keys();
      "apb":       run_apb();
      "rotation":  run_rotation();
      "nokey":     run_nokey();
      "resets":    run_resets();
      "mixed":     run_mixed();
      "sizes":     run_sizes();
      "keyerrors": run_keyerrors();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge core_clk);
    $display("run %s ended at cycle %0d with %0d packets checked", test_name, cycle, packets_checked);
    finish_run();
  end

endmodule
