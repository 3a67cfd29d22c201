// Self-checking testbench of psp_slice, with a model of the top serving keys
`timescale 1ns / 1ps

module psp_slice_tb;

  import psp_pkg::*;
  import psp_pkt_pkg::*;
  import psp_crypto_pkg::*;

  localparam int KEY_CYCLES = 56;
  localparam int ERROR_ANSWER_CYCLES = 2;
  localparam int ROTATION_CYCLES = 40;
  localparam int TOGGLE_GUARD = 6;
  localparam int RESET_MIN_CYCLES = 16;
  localparam int CLEAR_MAX_CYCLES = 300;
  localparam int BUSY_RISE_CYCLES = 4;
  localparam int BUSY_FALL_LIMIT = 5000;
  localparam int EVENT_LAG_LIMIT = 4;
  localparam int LOOKUP_EVENT_LIMIT = 16;
  localparam int HIT_LATENCY_LIMIT = 13;
  localparam int CONFIG_CYCLES = 16;
  localparam int FREE_CYCLES = 16;
  localparam int READY_STREAK_CYCLES = 64;
  localparam int REQUEST_READY_LIMIT = 64;
  localparam int MAX_ERRORS = 10;
  localparam int WIRE_EXTRA_BYTES = 24;
  localparam real LINE_GBPS = 400.0;

  localparam int TAG_PROBE = 1;
  localparam int TAG_MEASURE = 2;
  localparam int TAG_LINE = 3;

  // Ports
  logic         core_clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [511:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_empty;
  logic [6:0]   in_psp_offset;
  logic         out_valid;
  logic         out_ready;
  logic [511:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [5:0]   out_empty;
  logic [511:0] out_desc;
  logic         key_req_valid;
  logic         key_req_ready;
  logic [31:0]  key_req_spi;
  logic         key_req_gen;
  logic         key_fill_valid;
  logic [31:0]  key_fill_spi;
  logic         key_fill_gen;
  logic         key_fill_err;
  logic [255:0] key_fill_key;
  logic [1:0]   cfg_slot_gen;
  logic [1:0]   cfg_slot_valid;
  logic [15:0]  cfg_version_mask;
  logic         cfg_cookie_allowed;
  logic         cfg_cookie_required;
  logic         evt_packet;
  logic         evt_hit;
  logic         evt_miss;
  logic         evt_error;
  logic [1:0]   sts_gen_busy;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  psp_slice dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_sop              (in_sop),
    .in_eop              (in_eop),
    .in_empty            (in_empty),
    .in_psp_offset       (in_psp_offset),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_sop             (out_sop),
    .out_eop             (out_eop),
    .out_empty           (out_empty),
    .out_desc            (out_desc),
    .key_req_valid       (key_req_valid),
    .key_req_ready       (key_req_ready),
    .key_req_spi         (key_req_spi),
    .key_req_gen         (key_req_gen),
    .key_fill_valid      (key_fill_valid),
    .key_fill_spi        (key_fill_spi),
    .key_fill_gen        (key_fill_gen),
    .key_fill_err        (key_fill_err),
    .key_fill_key        (key_fill_key),
    .cfg_slot_gen        (cfg_slot_gen),
    .cfg_slot_valid      (cfg_slot_valid),
    .cfg_version_mask    (cfg_version_mask),
    .cfg_cookie_allowed  (cfg_cookie_allowed),
    .cfg_cookie_required (cfg_cookie_required),
    .evt_packet          (evt_packet),
    .evt_hit             (evt_hit),
    .evt_miss            (evt_miss),
    .evt_error           (evt_error),
    .sts_gen_busy        (sts_gen_busy),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Clock
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    core_clk = 1'b0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // Run state
  string  test_name;
  int     seed;
  longint edge_count;
  longint max_edges;
  int     error_count;
  int     error_limit;
  bit     started;
  bit     finishing;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at edge %0d: %s", edge_count, message);
    if (error_count >= error_limit)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE at edge %0d: %s", edge_count, message);
  endfunction

  // Keys of the top model: one master key per loaded copy (epoch)
  class psp_key_model;
    static round_keys_t  round_keys [int];
    static block_t       k1 [int];
    static logic [255:0] memo [logic [63:0]];
    static int           seed;

    static function logic [63:0] mix64(logic [63:0] value);
      logic [63:0] z;
      z = value + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    static function logic [255:0] master_key(int epoch);
      logic [255:0] key;
      for (int i = 0; i < 4; i++)
        key[64*i +: 64] = mix64({32'(seed), 32'(epoch * 4 + i)});
      return key;
    endfunction

    static function logic [255:0] derived(logic [31:0] spi, int epoch);
      logic [63:0] index;
      index = {spi, 32'(epoch)};
      if (memo.exists(index))
        return memo[index];
      if (!round_keys.exists(epoch)) begin
        round_keys[epoch] = aes256_expand(master_key(epoch));
        k1[epoch] = cmac_k1(round_keys[epoch]);
      end
      memo[index] = derive_key_expanded(round_keys[epoch], k1[epoch], spi);
      return memo[index];
    endfunction
  endclass

  function automatic logic [255:0] model_key(logic [31:0] spi, int epoch);
    return psp_key_model::derived(spi, epoch);
  endfunction

  // Send queue of the parser model
  class psp_send;
    psp_flight flight;
    longint    ready_at;
    int        gap_beat;
    int        gap_cycles;

    function new(psp_flight flight, longint ready_at);
      this.flight = flight;
      this.ready_at = ready_at;
      gap_beat = -1;
      gap_cycles = 0;
    endfunction
  endclass

  psp_send   send_queue[$];
  psp_send   sending;
  int        sending_beat;
  longint    gap_until;
  int        gap_percent;
  bit        idle_zero;
  bit        no_backpressure;
  int        backpressure_cycles;
  int        packet_id;

  // Scoreboard state
  psp_flight     flights[$];
  psp_flight     recent[$];
  psp_flight     lookup_queue[$];
  psp_flight     judge_queue[$];
  longint        final_beat_edge [int];
  longint        departed_edges[$];
  bit            departed_errors[$];
  longint        lookup_floor;
  psp_cache_model cache;
  psp_slot_history history [2];
  bit            spi_seen [logic [31:0]];
  bit            used_place [2][256];

  // Configuration history at the ports
  longint        config_first[$];
  longint        config_last[$];
  psp_config_t   config_settings[$];

  // Lookup events waiting for the packet they belong to
  typedef struct {
    longint edge_at;
    bit     hit;
    int     ready_streak;
  } lookup_event_t;

  lookup_event_t lookup_events[$];

  // Broadcast writes judged again once the lookups around them are known
  typedef struct {
    logic [31:0] spi;
    logic        generation;
    int          epoch;
    longint      arrival;
    int          index [2];
    psp_place_t  prior [2];
    psp_place_t  later [2];
  } pending_fill_t;

  pending_fill_t pending_fills[$];

  // Last tracker activity per SPI and generation
  typedef struct {
    longint last_miss;
    longint last_left;
    longint last_fill;
    longint last_request;
    int     open_misses;
  } activity_t;

  typedef struct {
    logic [32:0] request;
    longint      miss_edge;
    int          ready_cycles;
  } expected_request_t;

  activity_t         tracker_activity [logic [32:0]];
  expected_request_t expected_requests[$];
  int                ready_streak;

  // Output monitor state
  logic         last_out_valid;
  logic         last_out_ready;
  logic [511:0] last_out_data;
  logic         last_out_sop;
  logic         last_out_eop;
  logic [5:0]   last_out_empty;
  logic [511:0] last_out_desc;
  logic         last_req_valid;
  logic         last_req_ready;
  logic [31:0]  last_req_spi;
  logic         last_req_gen;
  bit           last_sampled_reset;
  int           out_ready_percent;
  bit           out_hold_low;
  int           req_ready_percent;
  bit           req_hold_low;

  // Reset state
  bit     in_reset;
  bit     clear_done;
  longint reset_release_edge;
  longint reset_first_edge;
  bit     changed_since_reset [2];
  longint clear_done_edge;
  int     first_cycle_packets;

  // Counters
  longint count_in_packets;
  longint count_out_packets;
  longint count_hits;
  longint count_misses;
  longint count_errors;
  longint count_key_errors;
  longint count_requests;
  longint count_broadcasts;
  longint count_event_packets;
  longint count_event_errors;
  longint count_event_hits;
  longint count_event_misses;
  longint count_strict_hits;
  longint count_strict_misses;
  longint count_old_generation;
  int     max_outstanding;
  int     max_hit_latency;
  int     max_stream_latency;
  int     reset_clear_cycles_max;
  int     busy_fall_max;

  // Measured windows
  longint measure_first_edge;
  longint measure_last_edge;
  longint measure_bits;
  longint measure_bound_cycles;
  int     measure_packets;

  // Top model
  typedef struct {
    logic [31:0]  spi;
    logic         generation;
    logic         error;
    logic [255:0] key;
    int           epoch;
    longint       ready_at;
  } broadcast_t;

  typedef struct {
    logic [31:0] spi;
    logic        generation;
  } job_t;

  job_t        top_queue[$];
  bit          deriving;
  job_t        derive_job;
  longint      derive_done_at;
  broadcast_t  broadcast_queue[$];
  broadcast_t  broadcast_wire;
  bit          broadcast_wire_valid;
  longint      outstanding [logic [32:0]];
  logic        copy_valid [2][2];
  int          copy_epoch [2][2];
  logic        top_generation [2];
  int          epoch_counter;
  bit          rotation_wanted [2];
  bit          rotating;
  int          rotation_slot;
  longint      rotation_done_at;
  int          rotations_done [2];
  longint      last_valid_broadcast;
  longint      last_slot_broadcast [2];
  longint      last_toggle [2];
  bit          top_resets_with_slice;

  // Generation busy tracking
  longint busy_change_edge [2];
  bit     busy_rise_expected [2];
  bit     busy_rise_seen [2];
  longint busy_gone_edge [2];

  // Packet name in messages
  function automatic string flight_name(psp_flight flight);
    return $sformatf("packet %0d (SPI %08h, %0d bytes, offset %0d, header code %0d, in at edge %0d)",
                     flight.packet.id, flight.packet.spi(), flight.packet.length, flight.packet.offset,
                     flight.code, flight.sop_edge);
  endfunction

  // Pins of one cache place at a broadcast
  function automatic int pin_state(int bank, int index, longint now);
    int result;
    int state;
    psp_flight flight;
    result = PIN_NO;
    for (int i = 0; i < flights.size() + recent.size(); i++) begin
      flight = (i < flights.size()) ? flights[i] : recent[i - flights.size()];
      if (!flight.lookup || flight.sop_edge > now)
        continue;
      if (hash_index(bank, flight.packet.spi()) != index)
        continue;
      if (!flight.lookup_done || flight.lookup_edge >= now - 1)
        state = PIN_MAYBE;
      else if (!flight.lookup_hit)
        state = PIN_NO;
      else if (flight.left && flight.last_out_edge < now - 1)
        state = PIN_NO;
      else if (flight.bank == bank)
        state = flight.left ? PIN_MAYBE : PIN_YES;
      else if (flight.bank < 0)
        state = PIN_MAYBE;
      else
        state = PIN_NO;
      if (state == PIN_YES)
        result = PIN_YES;
      else if (state == PIN_MAYBE && result == PIN_NO)
        result = PIN_MAYBE;
    end
    return result;
  endfunction

  // Cache side of a broadcast
  function automatic void cache_fill(broadcast_t fill, longint now);
    int pins [2];
    int slot;
    int epoch;
    longint found;
    pending_fill_t item;
    slot = fill.spi[31];
    if (fill.error)
      return;
    // Packets that arrive after the broadcast may pin a place before the write, so until the second
    // judgement every place that is not surely pinned may be pinned
    for (int b = 0; b < 2; b++)
      pins[b] = (pin_state(b, hash_index(b, fill.spi), now) == PIN_YES) ? PIN_YES : PIN_MAYBE;
    if (history[slot].steady(now - TOGGLE_GUARD, now)) begin
      if (history[slot].generation_at(now) == fill.generation) begin
        for (int b = 0; b < 2; b++) begin
          item.index[b] = hash_index(b, fill.spi);
          item.prior[b] = cache.places[b][item.index[b]];
        end
        cache.fill(fill.spi, fill.generation, fill.epoch, now, pins, 1'b0);
        for (int b = 0; b < 2; b++)
          item.later[b] = cache.places[b][item.index[b]];
        item.spi = fill.spi;
        item.generation = fill.generation;
        item.epoch = fill.epoch;
        item.arrival = now;
        pending_fills.push_back(item);
      end
    end else begin
      found = history[slot].find(now - TOGGLE_GUARD, now, 1'b1, fill.generation, 1'b1, epoch);
      if (found >= 0)
        cache.fill(fill.spi, fill.generation, fill.epoch, now, pins, 1'b1);
    end
  endfunction

  // Bank that a packet hit, judged on the cache as it was before a broadcast, or -1
  function automatic int fill_hit_bank(psp_flight flight, pending_fill_t item);
    psp_place_t place;
    bit known [2];
    bit match [2];
    bit fill_place [2];
    int index;
    if (!flight.lookup_steady)
      return -1;
    if (flight.packet.spi() == item.spi)
      return flight.bank;
    for (int b = 0; b < 2; b++) begin
      index = hash_index(b, flight.packet.spi());
      fill_place[b] = index == item.index[b];
      place = fill_place[b] ? item.prior[b] : cache.places[b][index];
      known[b] = place.kind != PLACE_UNKNOWN && place.changed_at <= flight.sop_edge - VISIBLE_CYCLES;
      match[b] = place.kind == PLACE_VALID && place.spi == flight.packet.spi()
                 && place.generation == flight.lookup_generation && place.epoch == flight.lookup_epoch;
    end
    if (known[0] && match[0] && (!fill_place[0] || (known[1] && !match[1])))
      return 0;
    if (known[0] && !match[0] && known[1] && match[1])
      return 1;
    return -1;
  endfunction

  // The key cache's last-hit term in the place choice (last_hit_index) is an equivalent mutant site:
  // a write comes two cycles after the fill's own tag read or one cycle after a lookup's, and lookups
  // issue at most every second cycle, so the last-hit record is never set when a write picks its place.
  // A place is pinned for a write if it is pinned in any cycle from the arrival to the write, which
  // comes within VISIBLE_CYCLES. A packet of another SPI that hit the place around the broadcast proves
  // that the write did not go there: had it gone there first, the packet could not have hit.
  function automatic int fill_pin(int bank, pending_fill_t item);
    int result;
    int state;
    int hit_bank;
    longint arrival;
    psp_flight flight;
    result = PIN_NO;
    arrival = item.arrival;
    for (int i = 0; i < flights.size() + recent.size(); i++) begin
      flight = (i < flights.size()) ? flights[i] : recent[i - flights.size()];
      if (!flight.lookup || !flight.entered || flight.sop_edge >= arrival + VISIBLE_CYCLES)
        continue;
      if (hash_index(bank, flight.packet.spi()) != item.index[bank])
        continue;
      if (flight.left && flight.last_out_edge < arrival - 1)
        continue;
      state = PIN_MAYBE;
      if (flight.lookup_done) begin
        hit_bank = fill_hit_bank(flight, item);
        if (flight.lookup_hit && hit_bank == bank) begin
          if (flight.packet.spi() != item.spi || flight.lookup_edge < arrival - 1)
            state = (!flight.left || flight.last_out_edge > arrival + 1) ? PIN_YES : PIN_MAYBE;
        end else if (flight.lookup_edge < arrival - 1 && (!flight.lookup_hit || hit_bank >= 0)) begin
          state = PIN_NO;
        end
      end
      if (state == PIN_YES)
        result = PIN_YES;
      else if (state == PIN_MAYBE && result == PIN_NO)
        result = PIN_MAYBE;
    end
    return result;
  endfunction

  function automatic bit same_place(psp_place_t a, psp_place_t b);
    return a.kind == b.kind && a.spi == b.spi && a.generation == b.generation && a.epoch == b.epoch
           && a.changed_at == b.changed_at;
  endfunction

  // Judge a broadcast write again with the lookups of the cycles after it
  function automatic void refill(pending_fill_t item, longint now);
    int pins [2];
    for (int b = 0; b < 2; b++)
      if (!same_place(cache.places[b][item.index[b]], item.later[b]))
        return;
    for (int k = 0; k < 2; k++)
      if (!history[k].steady(item.arrival - TOGGLE_GUARD, now))
        return;
    for (int b = 0; b < 2; b++)
      pins[b] = fill_pin(b, item);
    for (int b = 0; b < 2; b++)
      cache.places[b][item.index[b]] = item.prior[b];
    cache.fill(item.spi, item.generation, item.epoch, item.arrival, pins, 1'b0);
  endfunction

  // Configuration history and the header codes that it allows
  function automatic void update_codes(psp_flight flight, longint now);
    flight.codes = 0;
    foreach (config_settings[i])
      if (config_first[i] <= now && config_last[i] >= flight.sop_edge)
        flight.codes = flight.codes | (1 << header_error(flight.packet, config_settings[i]));
    if (flight.lookup_state == LOOKUP_OPEN)
      flight.lookup = lookup_possible(flight.codes);
  endfunction

  function automatic void config_sample(longint now);
    psp_config_t settings;
    int last;
    settings.version_mask = cfg_version_mask;
    settings.cookie_allowed = cfg_cookie_allowed;
    settings.cookie_required = cfg_cookie_required;
    last = config_settings.size() - 1;
    if (last >= 0 && config_settings[last].version_mask == settings.version_mask
        && config_settings[last].cookie_allowed == settings.cookie_allowed
        && config_settings[last].cookie_required == settings.cookie_required)
      return;
    if (last >= 0)
      config_last[last] = now + CONFIG_CYCLES - 1;
    config_first.push_back(now);
    config_last.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    config_settings.push_back(settings);
    foreach (flights[i])
      if (flights[i].entered && !flights[i].left_first)
        update_codes(flights[i], now);
  endfunction

  function automatic string code_list(int codes);
    string text;
    text = "";
    for (int c = 0; c < 16; c++)
      if (codes & (1 << c))
        text = {text, (text == "") ? "" : " or ", $sformatf("%0d", c)};
    return text;
  endfunction

  // A miss must take a new entry and send its request when no entry can be held
  function automatic logic [32:0] request_key(logic [31:0] spi, logic generation);
    return {generation, spi};
  endfunction

  function automatic void touch_activity(logic [32:0] key);
    activity_t item;
    if (tracker_activity.exists(key))
      return;
    item.last_miss = -1000;
    item.last_left = -1000;
    item.last_fill = -1000;
    item.last_request = -1000;
    item.open_misses = 0;
    tracker_activity[key] = item;
  endfunction

  function automatic bit tracker_free(logic [32:0] key, longint at, int streak);
    activity_t item;
    if (outstanding.exists(key) || streak < READY_STREAK_CYCLES)
      return 1'b0;
    if (!tracker_activity.exists(key))
      return 1'b1;
    item = tracker_activity[key];
    return item.open_misses == 0 && at - item.last_left > FREE_CYCLES && at - item.last_miss > FREE_CYCLES
           && at - item.last_fill > VISIBLE_CYCLES + FREE_CYCLES && at - item.last_request > FREE_CYCLES;
  endfunction

  function automatic void note_miss(psp_flight flight, longint at, int streak);
    logic [32:0] key;
    expected_request_t expected;
    for (int g = 0; g < 2; g++) begin
      if (flight.lookup_steady && flight.lookup_generation != g)
        continue;
      key = request_key(flight.packet.spi(), g);
      if (flight.lookup_steady && tracker_free(key, at, streak)) begin
        expected.request = key;
        expected.miss_edge = at;
        expected.ready_cycles = 0;
        expected_requests.push_back(expected);
      end
      touch_activity(key);
      tracker_activity[key].last_miss = at;
      tracker_activity[key].open_misses++;
    end
  endfunction

  function automatic void note_left(psp_flight flight, longint now);
    logic [32:0] key;
    if (!flight.missed)
      return;
    for (int g = 0; g < 2; g++) begin
      if (flight.lookup_steady && flight.lookup_generation != g)
        continue;
      key = request_key(flight.packet.spi(), g);
      touch_activity(key);
      tracker_activity[key].last_left = now;
      tracker_activity[key].open_misses--;
    end
  endfunction

  function automatic void request_check(longint now);
    int index;
    if (key_req_valid && key_req_ready) begin
      index = -1;
      foreach (expected_requests[i])
        if (index < 0 && expected_requests[i].request == {key_req_gen, key_req_spi})
          index = i;
      if (index >= 0)
        expected_requests.delete(index);
    end
    for (int i = expected_requests.size() - 1; i >= 0; i--) begin
      if (key_req_ready)
        expected_requests[i].ready_cycles++;
      if (expected_requests[i].ready_cycles > REQUEST_READY_LIMIT) begin
        fail($sformatf("no key request for SPI %08h generation %0d, which missed at edge %0d with no tracker entry held",
                       expected_requests[i].request[31:0], expected_requests[i].request[32],
                       expected_requests[i].miss_edge));
        expected_requests.delete(i);
      end
    end
    ready_streak = key_req_ready ? ready_streak + 1 : 0;
  endfunction

  // Old-generation state of a slot that the slice must report
  function automatic bit holds_old(int slot, longint change_edge);
    logic [32:0] request;
    foreach (flights[i])
      if (flights[i].lookup && flights[i].packet.spi() >> 31 == slot && flights[i].lookup_done
          && flights[i].lookup_edge < change_edge)
        return 1'b1;
    if (outstanding.first(request))
      do
        if (request[31] == slot && request[32] != top_generation[slot])
          return 1'b1;
      while (outstanding.next(request));
    return 1'b0;
  endfunction

  function automatic bit holds_any(int slot);
    logic [32:0] request;
    foreach (flights[i])
      if (flights[i].lookup && flights[i].packet.spi() >> 31 == slot)
        return 1'b1;
    if (outstanding.first(request))
      do
        if (request[31] == slot)
          return 1'b1;
      while (outstanding.next(request));
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 256; i++)
        if (cache.places[b][i].kind == PLACE_VALID && cache.places[b][i].spi[31] == slot)
          return 1'b1;
    return 1'b0;
  endfunction

  // Beat that decides codes 2 and 8: the last one, or the one that holds byte e + 15
  function automatic int final_beat(psp_packet packet);
    int last_byte;
    last_byte = encrypted_start(packet) + 15;
    if (last_byte > int'(packet.length) - 1)
      last_byte = int'(packet.length) - 1;
    return last_byte / BEAT_BYTES;
  endfunction

  // Descriptor and data of a first beat
  function automatic void judge_key(psp_flight flight);
    int slot;
    int epoch;
    longint first;
    longint found;
    logic generation;
    logic [511:0] expected;
    int seen_error;
    slot = flight.packet.spi() >> 31;
    first = flight.sop_edge > lookup_floor ? flight.sop_edge : lookup_floor;
    seen_error = flight.seen_descriptor[DESC_ERROR_LSB +: 4];
    if (seen_error == ERR_KEY) begin
      count_key_errors++;
      if (flight.lookup_hit)
        fail($sformatf("%s left with error KEY although its lookup hit", flight_name(flight)));
      found = history[slot].find(first, flight.lookup_edge, 1'b0, 1'b0, 1'b0, epoch);
      if (found < 0)
        fail($sformatf("%s left with error KEY although slot %0d was valid over its lookup (edges %0d to %0d)",
                       flight_name(flight), slot, first, flight.lookup_edge));
      else
        lookup_floor = found;
      expected = descriptor(flight.packet, ERR_KEY, '0, 1'b0, 1'b0);
    end else begin
      generation = flight.seen_descriptor[DESC_KEY_GEN];
      found = history[slot].find(first, flight.lookup_edge, 1'b1, generation, 1'b1, epoch);
      if (found < 0) begin
        fail($sformatf("%s left with KEY_GEN %0d, which slot %0d did not hold with a valid key %s (edges %0d to %0d)",
                       flight_name(flight), generation, slot, "over its lookup", first, flight.lookup_edge));
        epoch = -1;
      end else begin
        lookup_floor = found;
      end
      expected = descriptor(flight.packet, ERR_OK, model_key(flight.packet.spi(), epoch), generation,
                            flight.lookup_hit);
      if (flight.lookup_hit)
        count_hits++;
      else
        count_misses++;
      if (found >= 0 && generation != history[slot].generation_at(edge_count))
        count_old_generation++;
    end
    if (flight.seen_descriptor !== expected)
      fail($sformatf("descriptor of %s\n  expected %h\n  seen     %h", flight_name(flight), expected,
                     flight.seen_descriptor));
  endfunction

  function automatic void first_beat(psp_flight flight, longint now);
    int seen_error;
    int out_length;
    bit allowed;
    logic [511:0] expected;
    seen_error = out_desc[DESC_ERROR_LSB +: 4];
    flight.seen_descriptor = out_desc;
    update_codes(flight, now);
    flight.left_first = 1'b1;
    flight.first_out_edge = now;
    // Loading the header extractor's stage registers in every cycle instead of on beats 0 and 1
    // (psp_hdr_extract, stage_bytes) is an equivalent mutant: they are read only in the cycle after
    // beat 0 or 1, and the copy of beat 0 is refreshed only while the beat register holds an even beat
    // number, which it never does between beats 0 and 1, so no error code or SPI can differ.
    allowed = (seen_error == ERR_KEY) ? (flight.codes & (1 << ERR_OK)) != 0 : (flight.codes & (1 << seen_error)) != 0;
    if (allowed) begin
      flight.code = (seen_error == ERR_KEY) ? ERR_OK : seen_error;
      if (flight.lookup_state == LOOKUP_DONE && !looked_up(flight.code))
        fail($sformatf("%s left with error %0d, which is not looked up, but a lookup event was taken as its own",
                       flight_name(flight), seen_error));
      if (flight.lookup_state == LOOKUP_SKIPPED && looked_up(flight.code))
        fail($sformatf("%s left with error %0d, which is looked up, but its lookup was judged skipped",
                       flight_name(flight), seen_error));
    end
    if (flight.lookup_state == LOOKUP_OPEN)
      flight.lookup = allowed ? looked_up(flight.code) : lookup_possible(flight.codes);
    if (!allowed) begin
      fail($sformatf("%s left with error %0d, expected %s%s", flight_name(flight), seen_error, code_list(flight.codes),
                     (flight.codes & (1 << ERR_OK)) ? " (or 9 for a key error)" : ""));
      flight.out_data = output_bytes(flight.packet, seen_error);
    end else if (flight.code != ERR_OK) begin
      expected = descriptor(flight.packet, flight.code, '0, 1'b0, 1'b0);
      if (out_desc !== expected)
        fail($sformatf("descriptor of %s\n  expected %h\n  seen     %h", flight_name(flight), expected, out_desc));
      flight.out_data = output_bytes(flight.packet, flight.code);
    end else begin
      flight.out_data = output_bytes(flight.packet, seen_error);
      if (flight.lookup_done)
        judge_key(flight);
      else
        judge_queue.push_back(flight);
    end
    if (allowed && (flight.code == ERR_OK || flight.code == ERR_SHORT || flight.code == ERR_LENGTH)) begin
      if (!final_beat_edge.exists(flight.packet.id))
        fail($sformatf("%s left at edge %0d before its beat %0d, which decides its length checks, moved in",
                       flight_name(flight), now, final_beat(flight.packet)));
      else if (now <= final_beat_edge[flight.packet.id])
        fail($sformatf("%s left at edge %0d, not after its beat %0d moved in at edge %0d", flight_name(flight), now,
                       final_beat(flight.packet), final_beat_edge[flight.packet.id]));
    end
    final_beat_edge.delete(flight.packet.id);
    if (seen_error != ERR_OK)
      count_errors++;
    out_length = flight.out_data.size();
    flight.out_beats = (out_length + BEAT_BYTES - 1) / BEAT_BYTES;
    flight.out_empty = flight.out_beats * BEAT_BYTES - out_length;
    departed_edges.push_back(now);
    departed_errors.push_back(seen_error != ERR_OK);
    if (flight.tag == TAG_PROBE && flight.lookup_done && flight.lookup_hit) begin
      if (now - flight.sop_edge > max_hit_latency)
        max_hit_latency = now - flight.sop_edge;
      if (now - flight.sop_edge > HIT_LATENCY_LIMIT)
        fail($sformatf("%s hit and left %0d cycles after its first beat came in, more than %0d", flight_name(flight),
                       now - flight.sop_edge, HIT_LATENCY_LIMIT));
    end
    if (flight.tag == TAG_LINE && flight.lookup_done && flight.lookup_hit)
      if (now - flight.sop_edge > max_stream_latency)
        max_stream_latency = now - flight.sop_edge;
  endfunction

  function automatic void output_beat(longint now);
    psp_flight flight;
    logic [511:0] expected;
    logic [511:0] mask;
    int valid_bytes;
    bit last;
    if (flights.size() == 0 || !flights[0].entered) begin
      fail($sformatf("output beat with no packet in flight: data %h", out_data));
      return;
    end
    flight = flights[0];
    if (flight.out_beat == 0) begin
      if (!out_sop)
        fail($sformatf("first output beat of %s without out_sop", flight_name(flight)));
      first_beat(flight, now);
      resolve_lookups();
    end else begin
      if (out_sop)
        fail($sformatf("out_sop on beat %0d of %s", flight.out_beat, flight_name(flight)));
      if (out_desc !== flight.seen_descriptor)
        fail($sformatf("out_desc changed on beat %0d of %s\n  first %h\n  now   %h", flight.out_beat,
                       flight_name(flight), flight.seen_descriptor, out_desc));
    end
    last = flight.out_beat == flight.out_beats - 1;
    if (out_eop !== last)
      fail($sformatf("out_eop %0b on beat %0d of %0d of %s", out_eop, flight.out_beat, flight.out_beats,
                     flight_name(flight)));
    if (out_empty !== (last ? 6'(flight.out_empty) : 6'd0))
      fail($sformatf("out_empty %0d on beat %0d of %s, expected %0d", out_empty, flight.out_beat,
                     flight_name(flight), last ? flight.out_empty : 0));
    valid_bytes = last ? BEAT_BYTES - flight.out_empty : BEAT_BYTES;
    mask = '0;
    for (int i = 0; i < valid_bytes; i++)
      mask[8*i +: 8] = 8'hFF;
    expected = '0;
    for (int i = 0; i < BEAT_BYTES; i++)
      if (BEAT_BYTES * flight.out_beat + i < flight.out_data.size())
        expected[8*i +: 8] = flight.out_data[BEAT_BYTES * flight.out_beat + i];
    if ((out_data & mask) !== (expected & mask))
      fail($sformatf("data of beat %0d of %s\n  expected %h\n  seen     %h", flight.out_beat, flight_name(flight),
                     expected & mask, out_data & mask));
    if ((out_data & ~mask) !== '0)
      fail($sformatf("unused bytes of the last beat of %s not zero (out_empty %0d)\n  seen %h", flight_name(flight),
                     out_empty, out_data & ~mask));
    flight.out_beat++;
    if (last || flight.out_beat >= flight.out_beats) begin
      flight.left = 1'b1;
      flight.last_out_edge = now;
      note_left(flight, now);
      void'(flights.pop_front());
      recent.push_back(flight);
      count_out_packets++;
      if (flight.tag == TAG_MEASURE) begin
        measure_last_edge = now;
      end
    end
  endfunction

  // Lookup outcome events, in lookup order
  function automatic void lookup_event(longint now);
    lookup_event_t item;
    if (evt_hit && evt_miss)
      fail("evt_hit and evt_miss in one cycle");
    if (evt_hit)
      count_event_hits++;
    if (evt_miss)
      count_event_misses++;
    item.edge_at = now;
    item.hit = evt_hit;
    item.ready_streak = ready_streak;
    lookup_events.push_back(item);
    resolve_lookups();
  endfunction

  // A packet whose header codes include both looked-up and other codes (a configuration change) waits
  // for its first beat out before the next event is handed on
  function automatic void resolve_lookups();
    psp_flight flight;
    bit looked;
    while (lookup_queue.size() > 0) begin
      flight = lookup_queue[0];
      if (flight.left_first)
        looked = flight.lookup;
      else if (lookup_events.size() == 0)
        break;
      else if (!lookup_possible(flight.codes))
        looked = 1'b0;
      else if (lookup_certain(flight.codes))
        looked = 1'b1;
      else
        break;
      if (looked && lookup_events.size() == 0)
        break;
      void'(lookup_queue.pop_front());
      if (!looked) begin
        flight.lookup = 1'b0;
        flight.lookup_state = LOOKUP_SKIPPED;
        continue;
      end
      take_lookup(flight, lookup_events.pop_front());
    end
    if (lookup_queue.size() == 0 && lookup_events.size() > 0) begin
      fail("lookup event with no packet waiting for its lookup");
      lookup_events.delete();
    end
    while (judge_queue.size() > 0 && judge_queue[0].lookup_done)
      judge_key(judge_queue.pop_front());
  endfunction

  function automatic void take_lookup(psp_flight flight, lookup_event_t item);
    int slot;
    int state;
    int expected;
    logic generation;
    int epoch;
    longint now;
    bit evt_hit;
    now = item.edge_at;
    evt_hit = item.hit;
    flight.lookup = 1'b1;
    flight.lookup_state = LOOKUP_DONE;
    flight.lookup_done = 1'b1;
    flight.lookup_edge = now;
    flight.lookup_hit = evt_hit;
    slot = flight.packet.spi() >> 31;
    if (history[slot].steady(flight.sop_edge, now)) begin
      state = history[slot].state_at(flight.sop_edge);
      generation = history[slot].generations[state];
      epoch = history[slot].epochs[state];
      flight.lookup_steady = 1'b1;
      flight.lookup_generation = generation;
      flight.lookup_epoch = epoch;
      expected = cache.expect_lookup(flight.packet.spi(), generation, epoch, history[slot].valids[state],
                                     flight.sop_edge);
      flight.expected_lookup = expected;
      if (expected == 1) begin
        count_strict_hits++;
        if (!evt_hit)
          fail($sformatf("%s missed, but its SPI was cached at generation %0d at least %0d cycles before",
                         flight_name(flight), generation, VISIBLE_CYCLES));
      end
      if (expected == 0) begin
        count_strict_misses++;
        if (evt_hit)
          fail($sformatf("%s hit, but no entry of its SPI at generation %0d can be in the cache",
                         flight_name(flight), generation));
      end
      if (evt_hit)
        flight.bank = cache.hit_bank(flight.packet.spi(), generation, epoch, flight.sop_edge);
    end
    if (!evt_hit) begin
      flight.missed = 1'b1;
      note_miss(flight, now, item.ready_streak);
    end
  endfunction

  // Top model: requests, derivation, broadcasts, rotation
  function automatic bit top_holds(logic [31:0] spi, logic generation);
    foreach (top_queue[i])
      if (top_queue[i].spi == spi && top_queue[i].generation == generation)
        return 1'b1;
    if (deriving && derive_job.spi == spi && derive_job.generation == generation)
      return 1'b1;
    foreach (broadcast_queue[i])
      if (broadcast_queue[i].spi == spi && broadcast_queue[i].generation == generation)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit top_holds_slot(int slot, logic generation);
    foreach (top_queue[i])
      if (top_queue[i].spi[31] == slot && top_queue[i].generation == generation)
        return 1'b1;
    if (deriving && derive_job.spi[31] == slot && derive_job.generation == generation)
      return 1'b1;
    foreach (broadcast_queue[i])
      if (broadcast_queue[i].spi[31] == slot && broadcast_queue[i].generation == generation)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void top_request(logic [31:0] spi, logic generation, longint now);
    broadcast_t answer;
    job_t job;
    int slot;
    slot = spi[31];
    if (top_holds(spi, generation))
      return;
    if (!copy_valid[slot][generation]) begin
      answer.spi = spi;
      answer.generation = generation;
      answer.error = 1'b1;
      answer.key = '0;
      answer.epoch = -1;
      answer.ready_at = now + ERROR_ANSWER_CYCLES;
      broadcast_queue.push_back(answer);
      return;
    end
    job.spi = spi;
    job.generation = generation;
    top_queue.push_back(job);
  endfunction

  function automatic void top_reset();
    top_queue.delete();
    broadcast_queue.delete();
    deriving = 1'b0;
    rotating = 1'b0;
    for (int k = 0; k < 2; k++) begin
      rotation_wanted[k] = 1'b0;
      top_generation[k] = 1'b0;
      copy_valid[k][0] = 1'b0;
      copy_valid[k][1] = 1'b0;
      copy_epoch[k][0] = -1;
      copy_epoch[k][1] = -1;
    end
  endfunction

  function automatic void top_step(longint now);
    broadcast_t result;
    int slot;
    int chosen;
    logic next_generation;

    // Derivation done
    if (deriving && now >= derive_done_at) begin
      result.spi = derive_job.spi;
      result.generation = derive_job.generation;
      result.error = 1'b0;
      result.epoch = copy_epoch[derive_job.spi[31]][derive_job.generation];
      result.key = model_key(result.spi, result.epoch);
      result.ready_at = now;
      broadcast_queue.push_back(result);
      deriving = 1'b0;
    end

    // Rotation swap
    if (rotating && now >= rotation_done_at && now - last_slot_broadcast[rotation_slot] >= TOGGLE_GUARD) begin
      slot = rotation_slot;
      next_generation = !top_generation[slot];
      epoch_counter++;
      copy_epoch[slot][next_generation] = epoch_counter;
      copy_valid[slot][next_generation] = 1'b1;
      top_generation[slot] = next_generation;
      rotating = 1'b0;
      rotation_wanted[slot] = 1'b0;
      rotations_done[slot]++;
      last_toggle[slot] = now + 1;
      history[slot].record(now + 1, next_generation, 1'b1, epoch_counter);
      busy_rise_expected[slot] = holds_any(slot);
      cache.set_slot(slot, next_generation, epoch_counter);
      if (!in_reset) begin
        busy_change_edge[slot] = now + 1;
        busy_rise_seen[slot] = 1'b0;
        busy_gone_edge[slot] = -1;
      end
      changed_since_reset[slot] = 1'b1;
    end

    // Rotation start or next derivation
    if (!deriving && !rotating && clear_done && !in_reset) begin
      chosen = -1;
      for (int k = 0; k < 2; k++)
        if (chosen < 0 && rotation_wanted[k] && !sts_gen_busy[k] && busy_change_edge[k] < 0
            && !top_holds_slot(k, !top_generation[k]))
          chosen = k;
      if (chosen >= 0) begin
        rotating = 1'b1;
        rotation_slot = chosen;
        rotation_done_at = now + ROTATION_CYCLES;
        cache.drop_generation(chosen, !top_generation[chosen], now);
      end else if (top_queue.size() > 0) begin
        derive_job = top_queue.pop_front();
        deriving = 1'b1;
        derive_done_at = now + KEY_CYCLES;
      end
    end

    // Broadcast for the next edge
    broadcast_wire_valid = 1'b0;
    if (!in_reset && clear_done) begin
      chosen = -1;
      foreach (broadcast_queue[i]) begin
        if (chosen >= 0)
          break;
        slot = broadcast_queue[i].spi[31];
        if (broadcast_queue[i].ready_at > now + 1)
          continue;
        if (!broadcast_queue[i].error && now + 1 - last_valid_broadcast < KEY_CYCLES)
          continue;
        if (now + 1 - last_toggle[slot] < TOGGLE_GUARD)
          continue;
        chosen = i;
      end
      if (chosen >= 0) begin
        broadcast_wire = broadcast_queue[chosen];
        broadcast_queue.delete(chosen);
        broadcast_wire_valid = 1'b1;
        slot = broadcast_wire.spi[31];
        if (!broadcast_wire.error)
          last_valid_broadcast = now + 1;
        last_slot_broadcast[slot] = now + 1;
      end
    end
  endfunction

  // Per-slot generation busy checks
  function automatic void busy_check(longint now);
    bit old_state;
    for (int k = 0; k < 2; k++) begin
      if (busy_change_edge[k] < 0) begin
        if (!changed_since_reset[k] && sts_gen_busy[k] && now > reset_first_edge + 2)
          fail($sformatf("sts_gen_busy[%0d] high with no generation change since reset", k));
        continue;
      end
      if (sts_gen_busy[k])
        busy_rise_seen[k] = 1'b1;
      if (now == busy_change_edge[k] + BUSY_RISE_CYCLES && busy_rise_expected[k] && !busy_rise_seen[k])
        fail($sformatf("sts_gen_busy[%0d] did not rise within %0d cycles of the generation change at edge %0d",
                       k, BUSY_RISE_CYCLES, busy_change_edge[k]));
      if (now < busy_change_edge[k] + BUSY_RISE_CYCLES)
        continue;
      old_state = holds_old(k, busy_change_edge[k]);
      if (old_state) begin
        busy_gone_edge[k] = -1;
        if (!sts_gen_busy[k])
          fail($sformatf("sts_gen_busy[%0d] low while the slice holds a lookup or request of the old generation", k));
      end else begin
        if (busy_gone_edge[k] < 0)
          busy_gone_edge[k] = now;
        if (!sts_gen_busy[k]) begin
          if (now - busy_gone_edge[k] > busy_fall_max)
            busy_fall_max = now - busy_gone_edge[k];
          busy_change_edge[k] = -1;
        end else if (now - busy_gone_edge[k] > BUSY_FALL_LIMIT) begin
          fail($sformatf("sts_gen_busy[%0d] still high %0d cycles after the old generation left", k,
                         BUSY_FALL_LIMIT));
          busy_change_edge[k] = -1;
        end
      end
    end
  endfunction

  // Reset of the slice as seen at its pin
  function automatic void reset_flush(longint now);
    flights.delete();
    recent.delete();
    lookup_queue.delete();
    judge_queue.delete();
    final_beat_edge.delete();
    departed_edges.delete();
    departed_errors.delete();
    outstanding.delete();
    lookup_events.delete();
    pending_fills.delete();
    tracker_activity.delete();
    expected_requests.delete();
    ready_streak = 0;
    if (sending != null && sending_beat > 0)
      sending = null;
    sending_beat = 0;
    gap_until = 0;
    for (int k = 0; k < 2; k++) begin
      busy_change_edge[k] = -1;
      changed_since_reset[k] = 1'b0;
    end
    if (top_resets_with_slice) begin
      top_reset();
      for (int k = 0; k < 2; k++) begin
        history[k].record(now + 1, 1'b0, 1'b0, -1);
        cache.set_slot(k, 1'b0, -1);
      end
    end
  endfunction

  // Cycle model, sampled on every rising edge
  always @(posedge core_clk) begin
    edge_count++;
    if (!finishing)
      cycle();
  end

  function automatic void cycle();
    longint now;
    psp_flight flight;
    logic [32:0] request;
    now = edge_count;
    config_sample(now);

    if (now > max_edges) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_edges));
      finish_run();
      return;
    end

    // Reset at the pin
    if (!rst_n) begin
      if (!in_reset) begin
        reset_first_edge = now;
        reset_flush(now);
      end else if (started) begin
        if (in_ready || out_valid || key_req_valid)
          fail($sformatf("in_ready %0b, out_valid %0b, key_req_valid %0b during reset", in_ready, out_valid,
                         key_req_valid));
        if (evt_packet || evt_hit || evt_miss || evt_error || sts_gen_busy != 2'b00)
          fail("event or sts_gen_busy high during reset");
      end
      in_reset = 1'b1;
      clear_done = 1'b0;
      last_sampled_reset = 1'b1;
      drive(now);
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      started = 1'b1;
      reset_release_edge = now;
      if (now - reset_first_edge < RESET_MIN_CYCLES)
        fail("bench drove a reset shorter than the minimum");
      cache.clear(now);
      lookup_floor = now;
    end
    if (!started) begin
      drive(now);
      return;
    end
    if (!clear_done) begin
      if (in_ready) begin
        clear_done = 1'b1;
        clear_done_edge = now;
        if (now - reset_release_edge > reset_clear_cycles_max)
          reset_clear_cycles_max = now - reset_release_edge;
      end else if (now - reset_release_edge > CLEAR_MAX_CYCLES) begin
        fail($sformatf("in_ready still low %0d cycles after reset", CLEAR_MAX_CYCLES));
        clear_done = 1'b1;
      end
      if (out_valid || key_req_valid)
        fail("out_valid or key_req_valid high before the cache clear ended");
    end

    // Input handshake
    if (in_valid && !in_ready && no_backpressure)
      backpressure_cycles++;
    if (in_valid && in_ready) begin
      if (sending == null) begin
        fail("bench error: beat accepted with nothing to send");
      end else begin
        flight = sending.flight;
        if (sending_beat == 0) begin
          flight.sop_edge = now;
          flight.code = header_error(flight.packet, config_settings[config_settings.size() - 1]);
          update_codes(flight, now);
          flight.entered = 1'b1;
          if (now == clear_done_edge)
            first_cycle_packets++;
          flights.push_back(flight);
          lookup_queue.push_back(flight);
          spi_seen[flight.packet.spi()] = 1'b1;
          count_in_packets++;
          if (flight.tag == TAG_MEASURE) begin
            if (measure_first_edge < 0)
              measure_first_edge = now;
            measure_bits += (flight.packet.length + WIRE_EXTRA_BYTES) * 8;
            measure_packets++;
          end
        end
        if (sending_beat == final_beat(flight.packet))
          final_beat_edge[flight.packet.id] = now;
        sending_beat++;
        if (sending_beat == flight.packet.beats()) begin
          flight.eop_edge = now;
          sending = null;
          sending_beat = 0;
        end else if (sending.gap_beat >= 0 && sending_beat == sending.gap_beat + 1) begin
          gap_until = now + sending.gap_cycles;
        end
      end
    end

    // Broadcast writes judged again, then lookup outcomes
    while (pending_fills.size() > 0 && now - pending_fills[0].arrival >= VISIBLE_CYCLES)
      refill(pending_fills.pop_front(), now);
    if (evt_hit || evt_miss)
      lookup_event(now);
    while (judge_queue.size() > 0 && now - judge_queue[0].first_out_edge > LOOKUP_EVENT_LIMIT) begin
      fail($sformatf("no lookup event for %s, %0d cycles after its first beat left",
                     flight_name(judge_queue[0]), LOOKUP_EVENT_LIMIT));
      judge_queue[0].lookup_done = 1'b1;
      void'(judge_queue.pop_front());
    end

    // Broadcast seen by the slice
    if (key_fill_valid) begin
      count_broadcasts++;
      request = {key_fill_gen, key_fill_spi};
      if (outstanding.exists(request))
        outstanding.delete(request);
      touch_activity(request);
      tracker_activity[request].last_fill = now;
      cache_fill(broadcast_wire, now);
    end

    // Output rules
    if (!out_valid && (out_data !== '0 || out_sop !== 1'b0 || out_eop !== 1'b0 || out_empty !== '0
                       || out_desc !== '0))
      fail("out_data, out_sop, out_eop, out_empty or out_desc not zero while out_valid is low");
    if (out_valid && !out_eop && out_empty !== '0)
      fail("out_empty not zero on a beat that is not the last");
    if (!last_sampled_reset && last_out_valid && !last_out_ready) begin
      if (!out_valid)
        fail("out_valid fell before the beat moved");
      else if (out_data !== last_out_data || out_sop !== last_out_sop || out_eop !== last_out_eop
               || out_empty !== last_out_empty || out_desc !== last_out_desc)
        fail("output changed while stalled");
    end
    if (out_valid && out_ready)
      output_beat(now);
    while (recent.size() > 0 && recent[0].last_out_edge < now - 2 * VISIBLE_CYCLES)
      void'(recent.pop_front());

    // Packet events
    if (evt_error && !evt_packet)
      fail("evt_error without evt_packet");
    if (evt_packet) begin
      count_event_packets++;
      if (evt_error)
        count_event_errors++;
      if (departed_edges.size() == 0) begin
        fail("evt_packet with no first beat left");
      end else begin
        if (evt_error != departed_errors[0])
          fail($sformatf("evt_error %0b for a first beat that left at edge %0d with error flag %0b", evt_error,
                         departed_edges[0], departed_errors[0]));
        void'(departed_edges.pop_front());
        void'(departed_errors.pop_front());
      end
    end
    if (departed_edges.size() > 0 && now - departed_edges[0] > EVENT_LAG_LIMIT) begin
      fail($sformatf("no evt_packet within %0d cycles of the first beat that left at edge %0d", EVENT_LAG_LIMIT,
                     departed_edges[0]));
      void'(departed_edges.pop_front());
      void'(departed_errors.pop_front());
    end

    // Key request handshake
    if (!key_req_valid && (key_req_spi !== '0 || key_req_gen !== 1'b0))
      fail("key_req_spi or key_req_gen not zero while key_req_valid is low");
    if (!last_sampled_reset && last_req_valid && !last_req_ready
        && (!key_req_valid || key_req_spi !== last_req_spi || key_req_gen !== last_req_gen))
      fail("key request withdrawn or changed before key_req_ready");
    if (key_req_valid && key_req_ready) begin
      request = {key_req_gen, key_req_spi};
      count_requests++;
      if (outstanding.exists(request))
        fail($sformatf("second request for SPI %08h generation %0d before its broadcast (tracker did not merge)",
                       key_req_spi, key_req_gen));
      if (!spi_seen.exists(key_req_spi))
        fail($sformatf("request for SPI %08h, which no packet carried", key_req_spi));
      outstanding[request] = now;
      touch_activity(request);
      tracker_activity[request].last_request = now;
      if (outstanding.num() > max_outstanding)
        max_outstanding = outstanding.num();
      top_request(key_req_spi, key_req_gen, now);
    end

    request_check(now);
    busy_check(now);
    last_sampled_reset = 1'b0;
    drive(now);
  endfunction

  // Inputs for the next edge
  function automatic void drive(longint now);
    logic [511:0] junk;
    logic [511:0] mask;
    bit next_valid;
    psp_packet packet;

    if (!finishing)
      top_step(now);

    // Broadcast
    key_fill_valid <= broadcast_wire_valid;
    key_fill_spi <= broadcast_wire_valid ? broadcast_wire.spi : '0;
    key_fill_gen <= broadcast_wire_valid ? broadcast_wire.generation : 1'b0;
    key_fill_err <= broadcast_wire_valid ? broadcast_wire.error : 1'b0;
    key_fill_key <= broadcast_wire_valid ? broadcast_wire.key : '0;

    // Slot state
    for (int k = 0; k < 2; k++) begin
      cfg_slot_gen[k] <= top_generation[k];
      cfg_slot_valid[k] <= copy_valid[k][top_generation[k]];
    end

    // Parser
    if (sending == null && send_queue.size() > 0 && send_queue[0].ready_at <= now + 1) begin
      sending = send_queue.pop_front();
      sending_beat = 0;
      gap_until = 0;
    end
    next_valid = sending != null && now + 1 >= gap_until && $urandom_range(99) >= gap_percent;
    for (int i = 0; i < 16; i++)
      junk[32*i +: 32] = idle_zero ? 32'h0 : $urandom;
    if (next_valid) begin
      packet = sending.flight.packet;
      in_valid <= 1'b1;
      mask = beat_mask(packet, sending_beat);
      in_data <= (packet.beat(sending_beat) & mask) | (junk & ~mask);
      in_sop <= sending_beat == 0;
      in_eop <= sending_beat == packet.beats() - 1;
      in_empty <= (sending_beat == packet.beats() - 1) ? 6'(packet.empty()) : (idle_zero ? 6'd0 : 6'($urandom));
      in_psp_offset <= (sending_beat == 0) ? 7'(packet.offset) : (idle_zero ? 7'd0 : 7'($urandom));
    end else begin
      in_valid <= 1'b0;
      in_data <= junk;
      in_sop <= idle_zero ? 1'b0 : 1'($urandom);
      in_eop <= idle_zero ? 1'b0 : 1'($urandom);
      in_empty <= idle_zero ? 6'd0 : 6'($urandom);
      in_psp_offset <= idle_zero ? 7'd0 : 7'($urandom);
    end

    // Ready signals
    out_ready <= !out_hold_low && $urandom_range(99) < out_ready_percent;
    key_req_ready <= !req_hold_low && $urandom_range(99) < req_ready_percent;

    // Previous sample
    last_out_valid = out_valid;
    last_out_ready = out_ready;
    last_out_data = out_data;
    last_out_sop = out_sop;
    last_out_eop = out_eop;
    last_out_empty = out_empty;
    last_out_desc = out_desc;
    last_req_valid = key_req_valid;
    last_req_ready = key_req_ready;
    last_req_spi = key_req_spi;
    last_req_gen = key_req_gen;
  endfunction

  function automatic logic [511:0] beat_mask(psp_packet packet, int k);
    logic [511:0] mask;
    int valid_bytes;
    valid_bytes = (k == packet.beats() - 1) ? BEAT_BYTES - packet.empty() : BEAT_BYTES;
    mask = '0;
    for (int i = 0; i < valid_bytes; i++)
      mask[8*i +: 8] = 8'hFF;
    return mask;
  endfunction

  // End of a run
  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("packets in %0d, out %0d, hits %0d, misses %0d, errors %0d (KEY %0d)", count_in_packets,
             count_out_packets, count_hits, count_misses, count_errors, count_key_errors);
    $display("lookups that had to hit %0d, had to miss %0d", count_strict_hits, count_strict_misses);
    $display("events: packet %0d, error %0d, hit %0d, miss %0d", count_event_packets, count_event_errors,
             count_event_hits, count_event_misses);
    $display("key requests %0d, broadcasts %0d, most requests outstanding %0d", count_requests, count_broadcasts,
             max_outstanding);
    $display("longest cache clear %0d cycles, longest sts_gen_busy fall %0d cycles", reset_clear_cycles_max,
             busy_fall_max);
    $display("packets taken in the first cycle of in_ready after a reset %0d", first_cycle_packets);
    $display("cycles %0d", edge_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // Sequencer tasks
  task automatic wait_edges(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic bit idle();
    return send_queue.size() == 0 && sending == null && flights.size() == 0 && lookup_queue.size() == 0
           && judge_queue.size() == 0 && top_queue.size() == 0 && !deriving && broadcast_queue.size() == 0
           && !broadcast_wire_valid && outstanding.num() == 0 && departed_edges.size() == 0 && !rotating;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf({"not idle after %0d cycles: %0d to send, %0d in flight, %0d without a lookup event, ",
                        "%0d without evt_packet, %0d requests outstanding, %0d in the top queue"},
                       limit, send_queue.size(), flights.size(), lookup_queue.size(), departed_edges.size(),
                       outstanding.num(), top_queue.size()));
        return;
      end
    end
    wait_edges(4);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || sending != null) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("parser still sending after %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic psp_flight queue_packet(psp_packet packet, longint ready_at, int tag);
    psp_flight flight;
    psp_send item;
    packet_id++;
    packet.id = packet_id;
    flight = new(packet, 0);
    flight.tag = tag;
    item = new(flight, ready_at);
    send_queue.push_back(item);
    return flight;
  endfunction

  function automatic psp_packet minimum_packet(logic [31:0] spi, bit cookie_present);
    psp_header_t header;
    header = plain_header(spi, cookie_present, {32'(packet_id), $urandom}, {$urandom, $urandom});
    header.version = $urandom_range(1) ? 4'd1 : 4'd3;
    return build_packet(cookie_present ? 82 : 74, 42, header);
  endfunction

  function automatic psp_packet sized_packet(logic [31:0] spi, int length, int offset, bit cookie_present);
    psp_header_t header;
    header = plain_header(spi, cookie_present, {32'(packet_id), $urandom}, {$urandom, $urandom});
    header.version = $urandom_range(1) ? 4'd1 : 4'd3;
    header.s = $urandom;
    header.d = $urandom;
    header.next_header = $urandom;
    return build_packet(length, offset, header);
  endfunction

  function automatic logic [31:0] fresh_spi(int slot);
    logic [31:0] spi;
    int index0;
    int index1;
    for (int tries = 0; tries < 200000; tries++) begin
      spi = $urandom;
      spi[31] = slot;
      index0 = hash_index(0, spi);
      index1 = hash_index(1, spi);
      if (spi[30:0] == 0 || used_place[0][index0] || used_place[1][index1])
        continue;
      used_place[0][index0] = 1'b1;
      used_place[1][index1] = 1'b1;
      return spi;
    end
    fail("no SPI left with unused places");
    return 32'h1;
  endfunction

  // An SPI of the slot with the given index in one bank and an unused place in the other
  function automatic logic [31:0] spi_at(int bank, int index, int slot);
    logic [31:0] spi;
    int other;
    for (int tries = 0; tries < 400000; tries++) begin
      spi = $urandom;
      spi[31] = slot;
      other = hash_index(1 - bank, spi);
      if (spi[30:0] == 0 || hash_index(bank, spi) != index || used_place[1 - bank][other])
        continue;
      used_place[1 - bank][other] = 1'b1;
      return spi;
    end
    fail("no SPI left with that index");
    return 32'h1;
  endfunction

  // SPI differences that keep one or both hashes (the CRC is linear)
  int low_both [65536];
  int low_bank0 [256];
  int low_bank1 [256];

  function automatic logic [15:0] both_hashes(logic [31:0] value);
    return {8'(hash_index(0, value)), 8'(hash_index(1, value))};
  endfunction

  function automatic void build_kernels();
    logic [15:0] syndrome;
    for (int i = 0; i < 65536; i++)
      low_both[i] = -1;
    for (int i = 0; i < 256; i++) begin
      low_bank0[i] = -1;
      low_bank1[i] = -1;
    end
    for (int v = 0; v < 65536; v++) begin
      syndrome = both_hashes(v);
      if (low_both[syndrome] < 0)
        low_both[syndrome] = v;
      if (low_bank0[syndrome[15:8]] < 0)
        low_bank0[syndrome[15:8]] = v;
      if (low_bank1[syndrome[7:0]] < 0)
        low_bank1[syndrome[7:0]] = v;
    end
  endfunction

  // A nonzero difference with both hashes zero; keep_slot leaves bit 31 alone
  function automatic logic [31:0] same_places_difference(bit keep_slot);
    logic [31:0] high;
    logic [31:0] difference;
    for (int tries = 0; tries < 1000; tries++) begin
      high = 32'($urandom_range(32767, 1)) << 16;
      high[31] = !keep_slot;
      if (low_both[both_hashes(high)] < 0)
        continue;
      difference = high | low_both[both_hashes(high)];
      if (both_hashes(difference) == 16'h0)
        return difference;
    end
    fail("bench error: no SPI difference with both hashes zero");
    return 32'h0;
  endfunction

  // A difference that keeps the index of one bank and moves the other
  function automatic logic [31:0] one_bank_difference(int bank);
    logic [31:0] high;
    logic [31:0] difference;
    int low;
    for (int tries = 0; tries < 1000; tries++) begin
      high = 32'($urandom_range(32767, 1)) << 16;
      low = (bank == 0) ? low_bank0[hash_index(0, high)] : low_bank1[hash_index(1, high)];
      if (low < 0)
        continue;
      difference = high | low;
      if (hash_index(bank, difference) == 0 && hash_index(1 - bank, difference) != 0)
        return difference;
    end
    fail("bench error: no SPI difference for one bank");
    return 32'h0;
  endfunction

  task automatic do_reset(int cycles, bit with_top);
    @(negedge core_clk);
    top_resets_with_slice = with_top;
    rst_n = 1'b0;
    wait_edges(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (!clear_done) begin
      @(negedge core_clk);
      waited++;
      if (waited > CLEAR_MAX_CYCLES + 50) begin
        fail("cache clear never ended");
        return;
      end
    end
  endtask

  task automatic rotate(int slot);
    int waited;
    int rotations_before;
    rotations_before = rotations_done[slot];
    @(negedge core_clk);
    rotation_wanted[slot] = 1'b1;
    waited = 0;
    while (rotations_done[slot] == rotations_before) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("rotation of slot %0d never started (sts_gen_busy %b)", slot, sts_gen_busy));
        return;
      end
    end
  endtask

  function automatic void request_rotation(int slot);
    rotation_wanted[slot] = 1'b1;
  endfunction

  // Broadcast as if derived for another slice
  function automatic void other_request(logic [31:0] spi);
    top_request(spi, top_generation[spi[31]], edge_count);
  endfunction

  // Broadcast at a chosen edge, outside the derivation queue
  function automatic void broadcast_at(logic [31:0] spi, longint at_edge);
    broadcast_t item;
    int slot;
    slot = spi[31];
    item.spi = spi;
    item.generation = top_generation[slot];
    item.error = !copy_valid[slot][top_generation[slot]];
    item.epoch = copy_epoch[slot][top_generation[slot]];
    item.key = item.error ? '0 : model_key(spi, item.epoch);
    item.ready_at = at_edge;
    broadcast_queue.push_back(item);
  endfunction

  task automatic setup(bit load_keys);
    do_reset(RESET_MIN_CYCLES + 4, 1'b1);
    wait_clear();
    if (load_keys) begin
      rotate(0);
      rotate(1);
      wait_idle(2000);
    end
  endtask

  // Warm the cache through misses, one packet per SPI
  task automatic warm(logic [31:0] spis[$]);
    foreach (spis[i])
      void'(queue_packet(minimum_packet(spis[i], i % 4 == 3), edge_count + 4 * i, 0));
    wait_idle(spis.size() * (KEY_CYCLES + 10) + 500);
  endtask

  // Line-rate arrival edges
  real schedule_cycles;
  longint schedule_start;

  function automatic longint next_arrival(int length);
    longint at;
    at = schedule_start + longint'($floor(schedule_cycles));
    schedule_cycles += (length + WIRE_EXTRA_BYTES) * 8.0 / LINE_GBPS / period_ns;
    return at;
  endfunction

  function automatic void start_schedule(longint at_edge);
    schedule_start = at_edge;
    schedule_cycles = 0.0;
  endfunction

  function automatic void start_measure();
    measure_first_edge = -1;
    measure_last_edge = -1;
    measure_bits = 0;
    measure_bound_cycles = 0;
    measure_packets = 0;
  endfunction

  function automatic real measured_gbps();
    longint cycles;
    cycles = measure_last_edge - measure_first_edge + 1;
    if (measure_first_edge < 0 || measure_last_edge < 0 || cycles <= 0)
      return 0.0;
    return measure_bits / (cycles * period_ns);
  endfunction

  function automatic int beats_out(psp_packet packet, int code);
    int length;
    length = packet.length + ((code == ERR_OK) ? shift_of(packet) : 0);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Bound on a saturated run: one beat a cycle each way, and two cycles for a one-beat packet
  function automatic int beat_cycles(psp_packet packet);
    int cycles;
    cycles = packet.beats();
    if (beats_out(packet, ERR_OK) > cycles)
      cycles = beats_out(packet, ERR_OK);
    if (cycles < 2)
      cycles = 2;
    return cycles;
  endfunction

  task automatic check_measure(string name, int slack);
    longint cycles;
    cycles = measure_last_edge - measure_first_edge + 1;
    $display("%s: %0d packets in %0d cycles, bound %0d + %0d, %.1f Gb/s on the wire", name, measure_packets,
             cycles, measure_bound_cycles, slack, measured_gbps());
    if (cycles > measure_bound_cycles + slack)
      fail($sformatf("%s took %0d cycles, more than one beat a cycle allows (%0d + %0d)", name, cycles,
                     measure_bound_cycles, slack));
  endtask

  function automatic void expect_no_backpressure(bit on);
    if (!on && no_backpressure && backpressure_cycles > 0)
      fail($sformatf("in_ready was low for %0d cycles with a beat waiting, where the slice must keep up",
                     backpressure_cycles));
    no_backpressure = on;
    backpressure_cycles = 0;
  endfunction

  function automatic logic [31:0] pick(logic [31:0] spis[$]);
    return spis[$urandom_range(spis.size() - 1)];
  endfunction

  // Runs
  task automatic run_workload();
    logic [31:0] pool[$];
    psp_packet packet;
    idle_zero = 1'b1;
    gap_percent = 0;
    setup(1'b1);
    for (int i = 0; i < 32; i++)
      pool.push_back(fresh_spi(i % 4 == 0));
    warm(pool);

    // Isolated hits for the latency
    for (int i = 0; i < 16; i++) begin
      void'(queue_packet(minimum_packet(pool[i], i % 2), edge_count + 2, TAG_PROBE));
      wait_idle(200);
      wait_edges(20);
    end

    // Isolated hits of three beats with a pause before the last one. Their error is known from
    // beat 1, so the last beat must not hold up the first beat out, whichever the lane phase.
    for (int pause = 0; pause < 8; pause++)
      for (int lead = 0; lead < 2; lead++) begin
        wait_edges(lead);
        void'(queue_packet(sized_packet(pool[pause], 150, 42, 1'b0), edge_count + 2, TAG_PROBE));
        send_queue[$].gap_beat = 1;
        send_queue[$].gap_cycles = pause;
        wait_idle(200);
        wait_edges(20);
      end

    // Line rate, then back to back
    expect_no_backpressure(1'b1);
    start_schedule(edge_count + 4);
    for (int i = 0; i < 1200; i++) begin
      packet = minimum_packet(pick(pool), $urandom_range(3) == 0);
      void'(queue_packet(packet, next_arrival(packet.length), TAG_LINE));
    end
    wait_sent(20000);
    start_measure();
    for (int i = 0; i < 1200; i++) begin
      packet = minimum_packet(pick(pool), $urandom_range(3) == 0);
      void'(queue_packet(packet, 0, TAG_MEASURE));
    end
    wait_idle(20000);
    expect_no_backpressure(1'b0);
    $display("hits in stream: largest latency %0d cycles", max_stream_latency);
    $display("FIGURE line_gbps %.1f", measured_gbps());
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    if (max_hit_latency == 0)
      fail("no isolated hit was measured");
    if (max_hit_latency > HIT_LATENCY_LIMIT)
      fail($sformatf("hit latency %0d cycles, more than %0d", max_hit_latency, HIT_LATENCY_LIMIT));
    if (count_misses != pool.size())
      fail($sformatf("%0d misses in the workload, expected only the %0d warm-up misses", count_misses,
                     pool.size()));
  endtask

  task automatic run_sizes();
    logic [31:0] pool[$];
    psp_packet packet;
    int length;
    int offset;
    bit cookie_present;
    gap_percent = 0;
    setup(1'b1);
    for (int i = 0; i < 32; i++)
      pool.push_back(fresh_spi(i % 3 == 0));
    warm(pool);

    // Three-beat packets back to back
    expect_no_backpressure(1'b1);
    start_measure();
    for (int i = 0; i < 600; i++) begin
      length = (i < 36) ? 129 + i : $urandom_range(164, 129);
      offset = $urandom_range(1) ? 42 : 62;
      cookie_present = $urandom_range(2) == 0;
      packet = sized_packet(pick(pool), length, offset, cookie_present);
      measure_bound_cycles += beat_cycles(packet);
      void'(queue_packet(packet, 0, TAG_MEASURE));
    end
    wait_idle(20000);
    expect_no_backpressure(1'b0);
    check_measure("129 to 164 bytes", 24);
    $display("FIGURE sizes_gbps %.1f", measured_gbps());

    // Random sizes, with the sizes where the realigner adds a beat
    start_measure();
    for (int i = 0; i < 260; i++) begin
      if (i % 40 == 20)
        length = $urandom_range(MAX_PACKET_BYTES, 4000);
      else if (i % 8 == 1)
        length = $urandom_range(117, 115);
      else
        length = $urandom_range(1518, 65);
      offset = $urandom_range(1) ? 42 : 62;
      cookie_present = $urandom_range(1);
      packet = sized_packet(pick(pool), length, offset, cookie_present);
      measure_bound_cycles += beat_cycles(packet);
      void'(queue_packet(packet, 0, TAG_MEASURE));
    end
    wait_idle(40000);
    check_measure("random sizes", 24);
    $display("FIGURE random_sizes_gbps %.1f", measured_gbps());
  endtask

  // Header with chosen fields, for the error run
  function automatic psp_header_t error_header(logic [31:0] spi);
    psp_header_t header;
    header = plain_header(spi, 1'b0, {$urandom, $urandom}, {$urandom, $urandom});
    return header;
  endfunction

  function automatic void send_header(logic [31:0] spi, int length, int offset, psp_header_t header, int gap_beat,
                                      int gap_cycles);
    psp_packet packet;
    psp_flight flight;
    header.spi = spi;
    packet = build_packet(length, offset, header);
    flight = queue_packet(packet, 0, 0);
    send_queue[$].gap_beat = gap_beat;
    send_queue[$].gap_cycles = gap_cycles;
  endfunction

  // A packet with a pause before its last beat, then a hit that follows the last beat at once
  task automatic follow_at_once(logic [31:0] pool[$], int length, psp_header_t header, int gap_cycles, bit after_hit);
    psp_flight leader;
    psp_flight follower;
    if (after_hit)
      void'(queue_packet(sized_packet(pick(pool), 123, 42, 1'b0), 0, 0));
    send_header(pick(pool), length, 42, header, (length + BEAT_BYTES - 1) / BEAT_BYTES - 2, gap_cycles);
    leader = send_queue[$].flight;
    follower = queue_packet(minimum_packet(pick(pool), 1'b0), 0, 0);
    wait_idle(500);
    if (follower.sop_edge != leader.eop_edge + 1)
      fail($sformatf("bench error: %s came in at edge %0d, not right after the last beat of %s", flight_name(follower),
                     follower.sop_edge, flight_name(leader)));
    if (!leader.left || !follower.left || follower.first_out_edge <= leader.last_out_edge)
      fail($sformatf("%s and %s did not leave one after the other", flight_name(leader), flight_name(follower)));
  endtask

  task automatic set_config(logic [15:0] mask, logic allowed, logic required);
    wait_idle(5000);
    cfg_version_mask = mask;
    cfg_cookie_allowed = allowed;
    cfg_cookie_required = required;
    wait_edges(20);
  endtask

  function automatic psp_header_t random_header();
    psp_header_t header;
    header.next_header = $urandom;
    header.v = $urandom_range(1);
    header.ext_len = ($urandom_range(9) < 8) ? 8'(1 + header.v) : 8'($urandom_range(4));
    header.reserved = $urandom;
    header.crypt_offset = ($urandom_range(3) == 0) ? 6'($urandom) : 6'($urandom_range(4));
    header.s = $urandom;
    header.d = $urandom;
    header.version = ($urandom_range(3) == 0) ? 4'($urandom) : (($urandom_range(1)) ? 4'd1 : 4'd3);
    header.fixed = $urandom_range(15) != 0;
    header.spi = '0;
    header.iv = {$urandom, $urandom};
    header.cookie = {$urandom, $urandom};
    return header;
  endfunction

  task automatic run_errors();
    logic [31:0] pool[$];
    psp_header_t header;
    psp_packet packet;
    int offset;
    int length;
    gap_percent = 0;
    setup(1'b1);
    for (int i = 0; i < 8; i++)
      pool.push_back(fresh_spi(i % 2));
    warm(pool);

    // Each code at the reset configuration
    header = error_header(0);
    send_header(pick(pool), 74, 42, header, -1, 0);
    send_header(pick(pool), 200, 113, header, -1, 0);
    header.v = 1;
    header.ext_len = 2;
    header.crypt_offset = 2;
    send_header(pick(pool), 200, 105, header, -1, 0);
    header = error_header(0);
    send_header(pick(pool), 57, 42, header, -1, 0);
    header.version = 0;
    send_header(pick(pool), 74, 42, header, -1, 0);
    header.version = 2;
    send_header(pick(pool), 74, 42, header, -1, 0);
    header = error_header(0);
    header.fixed = 0;
    send_header(pick(pool), 74, 42, header, -1, 0);
    header = error_header(0);
    header.ext_len = 0;
    send_header(pick(pool), 74, 42, header, -1, 0);
    header.ext_len = 2;
    send_header(pick(pool), 74, 42, header, -1, 0);
    header = error_header(0);
    header.v = 1;
    header.ext_len = 1;
    header.crypt_offset = 2;
    send_header(pick(pool), 90, 42, header, -1, 0);
    header.ext_len = 2;
    header.crypt_offset = 0;
    send_header(pick(pool), 90, 42, header, -1, 0);
    header.crypt_offset = 1;
    send_header(pick(pool), 90, 42, header, -1, 0);
    header.crypt_offset = 2;
    send_header(pick(pool), 81, 42, header, -1, 0);
    send_header(pick(pool), 82, 42, header, -1, 0);
    send_header(pick(pool), 65, 42, header, -1, 0);
    send_header(pick(pool), 66, 42, header, -1, 0);
    header = error_header(0);
    send_header(pick(pool), 73, 42, header, -1, 0);
    header.crypt_offset = 20;
    send_header(pick(pool), 100, 42, header, -1, 0);

    // Header window limits
    header = error_header(0);
    header.v = 1;
    header.ext_len = 2;
    header.crypt_offset = 2;
    send_header(pick(pool), 160, 104, header, -1, 0);
    send_header(pick(pool), 160, 105, header, -1, 0);
    send_header(pick(pool), 112, 105, header, -1, 0);
    header = error_header(0);
    send_header(pick(pool), 160, 112, header, -1, 0);
    send_header(pick(pool), 160, 113, header, -1, 0);
    send_header(pick(pool), 160, 105, header, -1, 0);
    send_header(pick(pool), 200, 127, header, -1, 0);
    send_header(pick(pool), 127, 112, header, -1, 0);
    send_header(pick(pool), 128, 112, header, -1, 0);
    send_header(pick(pool), 143, 112, header, -1, 0);
    send_header(pick(pool), 144, 112, header, -1, 0);

    // Priority: each packet breaks two rules
    header = error_header(0);
    header.version = 0;
    send_header(pick(pool), 200, 120, header, -1, 0);
    send_header(pick(pool), 50, 42, header, -1, 0);
    header.fixed = 0;
    send_header(pick(pool), 74, 42, header, -1, 0);
    header = error_header(0);
    header.fixed = 0;
    header.ext_len = 7;
    send_header(pick(pool), 74, 42, header, -1, 0);
    header = error_header(0);
    header.v = 1;
    header.ext_len = 0;
    header.crypt_offset = 2;
    send_header(pick(pool), 90, 42, header, -1, 0);
    header.ext_len = 1;
    header.crypt_offset = 0;
    send_header(pick(pool), 90, 42, header, -1, 0);
    header.ext_len = 2;
    send_header(pick(pool), 70, 42, header, -1, 0);
    header = error_header(0);
    header.v = 1;
    header.ext_len = 2;
    header.crypt_offset = 0;
    header.version = 0;
    send_header(pick(pool), 60, 42, header, -1, 0);

    // SHIFT and ENC_OFFSET edges
    header = error_header(0);
    for (int p = 0; p < 16; p++)
      send_header(pick(pool), 64 + p, p, header, -1, 0);
    header.crypt_offset = 1;
    send_header(pick(pool), 160, 109, header, -1, 0);
    header.crypt_offset = 63;
    send_header(pick(pool), 400, 112, header, -1, 0);
    send_header(pick(pool), 396, 112, header, -1, 0);
    send_header(pick(pool), 395, 112, header, -1, 0);
    send_header(pick(pool), 400, 111, header, -1, 0);
    send_header(pick(pool), 390, 99, header, -1, 0);
    header.v = 1;
    header.ext_len = 2;
    send_header(pick(pool), 400, 104, header, -1, 0);
    send_header(pick(pool), 388, 104, header, -1, 0);
    wait_idle(5000);

    // Single-beat packets, back to back
    for (int i = 0; i < 48; i++) begin
      header = error_header(0);
      offset = $urandom_range(16);
      header.crypt_offset = $urandom_range(3);
      length = $urandom_range(64, 1);
      if (i % 3 == 0)
        length = offset + 16 + 4 * header.crypt_offset + 16 + $urandom_range(8);
      if (length > 64)
        length = 64;
      send_header(pick(pool), length, offset, header, -1, 0);
    end
    wait_idle(5000);

    // The error is known before the first beat leaves, with gaps in the input
    header = error_header(0);
    header.crypt_offset = 63;
    send_header(pick(pool), 300, 42, header, 1, 40);
    send_header(pick(pool), 330, 42, header, 1, 40);
    header.crypt_offset = 60;
    send_header(pick(pool), 400, 42, header, 2, 30);
    send_header(pick(pool), 313, 42, header, 0, 30);
    send_header(pick(pool), 314, 42, header, 3, 30);
    header = error_header(0);
    send_header(pick(pool), 40, 42, header, -1, 0);
    send_header(pick(pool), 1000, 42, header, 0, 50);
    wait_idle(5000);

    // Header at every offset, with and without a gap after the first beat
    for (int p = 0; p <= 112; p++) begin
      header = error_header(0);
      if (p <= 104 && p % 2 == 1) begin
        header.v = 1;
        header.ext_len = 2;
        header.crypt_offset = 2 + p % 3;
      end else begin
        header.crypt_offset = p % 4;
      end
      length = p + 56 + $urandom_range(80);
      send_header(pick(pool), length, p, header, (p % 3 == 0) ? -1 : 0, p % 5);
    end
    wait_idle(5000);

    // Length error at the last beat, which holds byte e + 15, around the key of a miss
    header = error_header(0);
    header.crypt_offset = 60;
    for (int gap = 30; gap < 76; gap++) begin
      send_header(fresh_spi(gap % 2), 311 + gap % 3, 42, header, 3, gap);
      wait_idle(3000);
    end

    // Length error, then the next packet at once, over both lane phases. A header error whose last beat
    // comes after the header check is sent the same way, behind a hit.
    expect_no_backpressure(1'b1);
    header = error_header(0);
    header.crypt_offset = 1;
    for (int gap = 0; gap < 2; gap++)
      follow_at_once(pool, 70, header, gap, 1'b0);
    header.crypt_offset = 60;
    for (int gap = 0; gap < 4; gap++)
      follow_at_once(pool, 300, header, gap, gap % 2);
    header = error_header(0);
    header.v = 1;
    header.ext_len = 2;
    header.crypt_offset = 2;
    follow_at_once(pool, 81, header, 0, 1'b0);
    header = error_header(0);
    header.version = 0;
    header.crypt_offset = 63;
    for (int gap = 0; gap < 6; gap++)
      follow_at_once(pool, 240, header, gap, 1'b1);
    expect_no_backpressure(1'b0);

    // Other configurations
    set_config(16'h0000, 1'b1, 1'b0);
    header = error_header(0);
    send_header(pick(pool), 74, 42, header, -1, 0);
    set_config(16'h8001, 1'b0, 1'b0);
    for (int v = 0; v < 16; v++) begin
      header = error_header(0);
      header.version = v;
      send_header(pick(pool), 74, 42, header, -1, 0);
      header.v = 1;
      header.ext_len = 2;
      header.crypt_offset = 2;
      send_header(pick(pool), 82, 42, header, -1, 0);
    end
    set_config(16'hFFFF, 1'b1, 1'b1);
    header = error_header(0);
    send_header(pick(pool), 74, 42, header, -1, 0);
    header.v = 1;
    header.ext_len = 2;
    header.crypt_offset = 2;
    send_header(pick(pool), 82, 42, header, -1, 0);
    header.ext_len = 1;
    send_header(pick(pool), 82, 42, header, -1, 0);
    set_config(16'h0000, 1'b0, 1'b1);
    header = error_header(0);
    header.v = 1;
    header.ext_len = 2;
    header.crypt_offset = 2;
    header.version = 5;
    send_header(pick(pool), 82, 42, header, -1, 0);

    // Configuration changes in mid traffic
    config_traffic(pool);

    // Random headers under random configurations
    for (int round = 0; round < 6; round++) begin
      set_config((round == 0) ? 16'h000A : 16'($urandom), $urandom_range(1), $urandom_range(3) == 0);
      gap_percent = 15;
      out_ready_percent = 80;
      for (int i = 0; i < 70; i++) begin
        header = random_header();
        offset = ($urandom_range(3) == 0) ? $urandom_range(127) : (($urandom_range(1)) ? 42 : 62);
        length = $urandom_range(3) == 0 ? $urandom_range(offset + 40, 1) : $urandom_range(offset + 300, offset + 20);
        header.spi = pick(pool);
        packet = build_packet(length, offset, header);
        if (header_undefined(packet))
          continue;
        void'(queue_packet(packet, 0, 0));
      end
      wait_idle(20000);
      gap_percent = 0;
      out_ready_percent = 100;
    end
    set_config(16'h000A, 1'b1, 1'b0);
  endtask

  function automatic void random_config();
    int choice;
    choice = $urandom_range(5);
    cfg_version_mask = (choice == 0) ? 16'h000A : (choice == 1) ? 16'h0002 : (choice == 2) ? 16'h0008
                     : (choice == 3) ? 16'hFFFF : 16'($urandom);
    cfg_cookie_allowed = $urandom_range(3) != 0;
    cfg_cookie_required = $urandom_range(3) == 0;
  endfunction

  // Packets whose codes depend on the configuration, with changes between them. A packet whose first beat
  // arrives CONFIG_CYCLES after a change must see it; nearer ones may see either setting.
  task automatic config_traffic(logic [31:0] pool[$]);
    psp_header_t header;
    psp_packet packet;
    int offset;
    int length;
    for (int round = 0; round < 3; round++) begin
      out_ready_percent = (round == 1) ? 70 : 100;
      gap_percent = (round == 2) ? 20 : 0;
      for (int i = 0; i < 160; i++) begin
        header = random_header();
        header.spi = pick(pool);
        if ($urandom_range(1)) begin
          header.ext_len = 8'(1 + header.v);
          header.fixed = 1'b1;
          header.crypt_offset = header.v ? 6'($urandom_range(3, 1)) : 6'($urandom_range(2));
        end
        offset = ($urandom_range(3) == 0) ? $urandom_range(104) : 42;
        if ($urandom_range(4) == 0)
          length = $urandom_range(offset + 23, offset + 1);
        else
          length = $urandom_range(offset + 200, offset + 40);
        packet = build_packet(length, offset, header);
        if (header_undefined(packet))
          continue;
        void'(queue_packet(packet, 0, 0));
      end
      while (send_queue.size() > 0) begin
        wait_edges($urandom_range(40, 1));
        random_config();
      end
      wait_idle(20000);
    end
    out_ready_percent = 100;
    gap_percent = 0;
  endtask

  task automatic run_misses();
    logic [31:0] pool[$];
    logic [31:0] fresh[$];
    logic [31:0] spi;
    psp_packet packet;
    longint requests_before;
    gap_percent = 0;
    setup(1'b1);
    for (int i = 0; i < 24; i++)
      pool.push_back(fresh_spi(i % 3 == 0));
    warm(pool);

    // One miss among hits at line rate, idle top
    expect_no_backpressure(1'b1);
    start_schedule(edge_count + 4);
    for (int i = 0; i < 300; i++) begin
      spi = (i == 120) ? fresh_spi(0) : pick(pool);
      packet = minimum_packet(spi, $urandom_range(3) == 0);
      void'(queue_packet(packet, next_arrival(packet.length), 0));
    end
    wait_idle(20000);
    expect_no_backpressure(1'b0);

    // The same with one derivation ahead in the top
    no_backpressure = 1'b1;
    backpressure_cycles = 0;
    start_schedule(edge_count + 4);
    for (int i = 0; i < 300; i++) begin
      spi = (i == 120) ? fresh_spi(1) : pick(pool);
      packet = minimum_packet(spi, $urandom_range(3) == 0);
      void'(queue_packet(packet, next_arrival(packet.length), 0));
    end
    while (send_queue.size() > 300 - 116)
      @(negedge core_clk);
    other_request(fresh_spi(0));
    wait_idle(20000);
    $display("one miss behind one derivation: in_ready low for %0d cycles with a beat waiting",
             backpressure_cycles);
    no_backpressure = 1'b0;
    backpressure_cycles = 0;

    // More SPIs than tracker entries
    requests_before = count_requests;
    for (int i = 0; i < 40; i++) begin
      spi = fresh_spi(i % 2);
      fresh.push_back(spi);
      void'(queue_packet(minimum_packet(spi, 1'b0), 0, 0));
    end
    for (int i = 0; i < 40; i++)
      void'(queue_packet(minimum_packet(pick(pool), 1'b0), 0, 0));
    wait_idle(40 * (KEY_CYCLES + 10) + 2000);
    if (count_requests - requests_before != 40)
      fail($sformatf("%0d key requests for 40 new SPIs", count_requests - requests_before));
    $display("tracker: at most %0d requests outstanding", max_outstanding);
    if (max_outstanding < 4)
      fail($sformatf("at most %0d requests outstanding, the tracker has at least 4 entries", max_outstanding));

    // Many packets on one SPI merge into one request
    requests_before = count_requests;
    spi = fresh_spi(0);
    for (int i = 0; i < 24; i++)
      void'(queue_packet(minimum_packet(spi, i % 2), 0, 0));
    wait_idle(3000);
    if (count_requests - requests_before != 1)
      fail($sformatf("%0d key requests for 24 packets of one new SPI", count_requests - requests_before));
    requests_before = count_requests;
    fresh.delete();
    for (int i = 0; i < 3; i++)
      fresh.push_back(fresh_spi(i % 2));
    for (int i = 0; i < 30; i++)
      void'(queue_packet(minimum_packet(fresh[i % 3], 1'b0), 0, 0));
    wait_idle(3000);
    if (count_requests - requests_before != 3)
      fail($sformatf("%0d key requests for three new SPIs interleaved", count_requests - requests_before));

    // Requests held by the top
    req_hold_low = 1'b1;
    for (int i = 0; i < 10; i++) begin
      pool.push_back(fresh_spi(i % 2));
      void'(queue_packet(minimum_packet(pool[$], 1'b0), 0, 0));
      void'(queue_packet(minimum_packet(pick(pool), 1'b1), 0, 0));
    end
    wait_edges(300);
    req_hold_low = 1'b0;
    wait_idle(3000);

    // Hits and misses mixed, with broadcasts for other slices
    req_ready_percent = 60;
    out_ready_percent = 85;
    start_schedule(edge_count + 4);
    for (int i = 0; i < 400; i++) begin
      if ($urandom_range(15) == 0)
        pool.push_back(($urandom_range(1)) ? fresh_spi($urandom_range(1)) : $urandom);
      packet = minimum_packet(pick(pool), $urandom_range(1));
      void'(queue_packet(packet, next_arrival(packet.length), 0));
      if ($urandom_range(40) == 0)
        other_request($urandom_range(1) ? pick(pool) : $urandom);
    end
    wait_idle(20000);
    req_ready_percent = 100;
    out_ready_percent = 100;
  endtask

  // A sits in bank 0 and C in bank 1 at the places of A, and D holds the bank-0 place of C.
  // B shares both places of A.
  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
  } quad_t;

  function automatic quad_t make_quad(int slot);
    quad_t quad;
    quad.a = fresh_spi(slot);
    quad.b = quad.a ^ same_places_difference(1'b1);
    for (int tries = 0; tries < 1000; tries++) begin
      quad.c = quad.a ^ one_bank_difference(1);
      if (!used_place[0][hash_index(0, quad.c)])
        break;
    end
    used_place[0][hash_index(0, quad.c)] = 1'b1;
    for (int tries = 0; tries < 1000; tries++) begin
      quad.d = quad.c ^ one_bank_difference(0);
      if (!used_place[1][hash_index(1, quad.d)])
        break;
    end
    used_place[1][hash_index(1, quad.d)] = 1'b1;
    return quad;
  endfunction

  task automatic run_fills();
    logic [31:0] pool[$];
    logic [31:0] a;
    logic [31:0] b;
    quad_t quads[$];
    longint at;
    int offsets [58];
    bit stall;
    logic [31:0] spi;
    int bank1_index;
    gap_percent = 0;
    setup(1'b1);

    // Two SPIs sharing an index in one bank, broadcast without a request
    for (int i = 0; i < 4; i++) begin
      a = fresh_spi(i % 2);
      for (int tries = 0; tries < 1000; tries++) begin
        b = a ^ one_bank_difference(0);
        if (!used_place[1][hash_index(1, b)])
          break;
      end
      used_place[1][hash_index(1, b)] = 1'b1;
      other_request(a);
      other_request(b);
      pool.push_back(a);
      pool.push_back(b);
    end
    wait_idle(2000);
    wait_edges(20);
    foreach (pool[i])
      void'(queue_packet(minimum_packet(pool[i], 1'b0), edge_count + 2 * i, 0));
    wait_idle(2000);

    // Broadcast into a just-probed index, without and with a stall of the output
    // A negative offset sends the broadcast first, so the packet's pin is set between its arrival and write.
    // From entry 40 on the packet is of C, which hits bank 1.
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 16, 2, 4, 6, 8, 12, 16, 24, 40,
                -1, -2, -3, -4, -5, -6, -7, -8, -9, -10, -11, -12, -13, -14, -15, -3, -6, -9,
                -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, -2, 4};
    foreach (offsets[i]) begin
      quads.push_back(make_quad(i % 2));
      other_request(quads[i].a);
      other_request(quads[i].d);
      other_request(quads[i].c);
    end
    wait_idle($size(offsets) * 3 * KEY_CYCLES + 1000);
    foreach (offsets[i]) begin
      stall = (i >= 14 && i < 22) || (i >= 37 && i < 40) || i >= 56;
      wait_edges(KEY_CYCLES + 4);
      at = edge_count + 4 - ((offsets[i] < 0) ? offsets[i] : 0);
      if (stall)
        out_hold_low = 1'b1;
      void'(queue_packet(minimum_packet((i >= 40) ? quads[i].c : quads[i].a, i % 2), at, 0));
      broadcast_at(quads[i].b, at + offsets[i]);
      if (stall) begin
        wait_edges(offsets[i] + 24);
        out_hold_low = 1'b0;
      end
      wait_idle(2000);
    end
    wait_edges(20);
    foreach (quads[i]) begin
      void'(queue_packet(minimum_packet(quads[i].a, 1'b0), 0, 0));
      void'(queue_packet(minimum_packet(quads[i].b, 1'b0), 0, 0));
      void'(queue_packet(minimum_packet(quads[i].c, 1'b1), 0, 0));
      void'(queue_packet(minimum_packet(quads[i].d, 1'b0), 0, 0));
    end
    wait_idle(20000);

    // Both places pinned by hits in different banks, so the write is skipped
    quads.delete();
    for (int i = 0; i < 6; i++) begin
      quads.push_back(make_quad(i % 2));
      other_request(quads[i].a);
      other_request(quads[i].d);
      other_request(quads[i].c);
    end
    wait_idle(20 * KEY_CYCLES);
    foreach (quads[i]) begin
      wait_edges(KEY_CYCLES + 4);
      out_hold_low = 1'b1;
      void'(queue_packet(minimum_packet(quads[i].a, i % 2), edge_count + 2, 0));
      if (i < 4)
        void'(queue_packet(minimum_packet(quads[i].c, 1'b0), edge_count + 4, 0));
      wait_edges(24 + 8 * i);
      broadcast_at(quads[i].b, edge_count + 2);
      wait_edges(30);
      out_hold_low = 1'b0;
      wait_idle(2000);
      wait_edges(20);
      void'(queue_packet(minimum_packet(quads[i].a, 1'b0), 0, 0));
      void'(queue_packet(minimum_packet(quads[i].c, 1'b0), 0, 0));
      void'(queue_packet(minimum_packet(quads[i].b, 1'b1), 0, 0));
      wait_idle(2000);
    end

    // A hit in bank 1 at the bank-0 index of a broadcast pins nothing of it. E holds that bank-0 place and
    // the bank-1 place of X is free, so X goes to bank 1 and E stays.
    for (int i = 0; i < 4; i++) begin
      quads.delete();
      for (int tries = 0; tries < 20; tries++) begin
        quads.push_back(make_quad(i % 2));
        if (!used_place[0][hash_index(1, quads[$].a)])
          break;
      end
      bank1_index = hash_index(1, quads[$].a);
      used_place[0][bank1_index] = 1'b1;
      a = spi_at(0, bank1_index, i % 2);
      b = spi_at(0, bank1_index, (i + 1) % 2);
      other_request(quads[$].a);
      other_request(quads[$].d);
      other_request(quads[$].c);
      other_request(b);
      wait_idle(10 * KEY_CYCLES);
      wait_edges(KEY_CYCLES + 4);
      out_hold_low = 1'b1;
      void'(queue_packet(minimum_packet(quads[$].c, 1'b0), edge_count + 2, 0));
      wait_edges(20 + 2 * i);
      broadcast_at(a, edge_count + 2);
      wait_edges(30);
      out_hold_low = 1'b0;
      wait_idle(2000);
      void'(queue_packet(minimum_packet(b, 1'b0), 0, 0));
      void'(queue_packet(minimum_packet(a, 1'b1), 0, 0));
      void'(queue_packet(minimum_packet(quads[$].c, 1'b0), 0, 0));
      wait_idle(2000);
    end

    // A queue of waiting hits, every third one of C in bank 1, the rest at other bank-0 places. X shares the
    // bank-1 place of C and has a free bank-0 place, so it must go to bank 0 whatever queue slots the hits take.
    quads.delete();
    quads.push_back(make_quad(1));
    pool.delete();
    for (int i = 0; i < 8; i++)
      pool.push_back(fresh_spi(i % 2));
    other_request(quads[0].a);
    other_request(quads[0].d);
    other_request(quads[0].c);
    foreach (pool[i])
      other_request(pool[i]);
    wait_idle(20 * KEY_CYCLES);
    for (int round = 0; round < 6; round++) begin
      for (int tries = 0; tries < 1000; tries++) begin
        spi = quads[0].c ^ one_bank_difference(1);
        if (!used_place[0][hash_index(0, spi)])
          break;
      end
      used_place[0][hash_index(0, spi)] = 1'b1;
      wait_edges(KEY_CYCLES + 4);
      out_hold_low = 1'b1;
      for (int j = 0; j < 56; j++)
        void'(queue_packet(minimum_packet(((j + round) % 3 == 0) ? quads[0].c : pick(pool), j % 2), 0, 0));
      wait_sent(2000);
      wait_edges(12);
      broadcast_at(spi, edge_count + 2);
      wait_edges(30);
      out_hold_low = 1'b0;
      wait_idle(4000);
      void'(queue_packet(minimum_packet(spi, 1'b0), 0, 0));
      void'(queue_packet(minimum_packet(quads[0].c, 1'b1), 0, 0));
      wait_idle(2000);
    end

    // Hits waiting at other indices of both banks pin nothing that a fresh SPI needs
    quads.delete();
    quads.push_back(make_quad(0));
    other_request(quads[0].a);
    other_request(quads[0].d);
    other_request(quads[0].c);
    wait_idle(10 * KEY_CYCLES);
    for (int i = 0; i < 4; i++) begin
      spi = fresh_spi(i % 2);
      wait_edges(KEY_CYCLES + 4);
      out_hold_low = 1'b1;
      void'(queue_packet(minimum_packet(quads[0].a, 1'b0), edge_count + 2, 0));
      void'(queue_packet(minimum_packet(quads[0].c, 1'b1), edge_count + 4, 0));
      wait_edges(20);
      broadcast_at(spi, edge_count + 2);
      wait_edges(24 + 4 * i);
      void'(queue_packet(minimum_packet(spi, 1'b0), edge_count + 2, 0));
      wait_edges(20);
      out_hold_low = 1'b0;
      wait_idle(2000);
    end

    // A full tracker stalls a hit whose index the stall-ending fill shares
    quads.delete();
    for (int i = 0; i < 3; i++) begin
      quads.push_back(make_quad(0));
      other_request(quads[i].a);
      other_request(quads[i].d);
      other_request(quads[i].c);
    end
    wait_idle(20 * KEY_CYCLES);
    foreach (quads[i]) begin
      void'(queue_packet(minimum_packet(quads[i].b, 1'b0), 0, 0));
      for (int j = 0; j < 19; j++)
        void'(queue_packet(minimum_packet(fresh_spi(j % 2), 1'b0), 0, 0));
      for (int j = 0; j < 4; j++)
        void'(queue_packet(minimum_packet(quads[i].a, j % 2), 0, 0));
      wait_idle(40 * (KEY_CYCLES + 10));
      void'(queue_packet(minimum_packet(quads[i].a, 1'b0), 0, 0));
      void'(queue_packet(minimum_packet(quads[i].b, 1'b0), 0, 0));
      wait_idle(2000);
    end

    // A broadcast in the lookup cycle of its own SPI
    for (int i = 0; i < 12; i++) begin
      a = fresh_spi(i % 2);
      wait_edges(KEY_CYCLES + 4);
      at = edge_count + 4;
      void'(queue_packet(minimum_packet(a, 1'b0), at, 0));
      broadcast_at(a, at + 2 + i);
      for (int j = 0; j < 3; j++)
        void'(queue_packet(minimum_packet(a, 1'b1), at + 8 * (j + 1), 0));
      wait_idle(2000);
      void'(queue_packet(minimum_packet(a, 1'b0), 0, 0));
      wait_idle(2000);
    end
  endtask

  task automatic run_rotation();
    logic [31:0] pool0[$];
    logic [31:0] pool1[$];
    logic [31:0] late[$];
    logic [31:0] sleepers[$];
    quad_t trap;
    logic [31:0] spi;
    psp_packet packet;
    gap_percent = 0;
    setup(1'b1);
    for (int i = 0; i < 16; i++)
      pool0.push_back(fresh_spi(0));
    for (int i = 0; i < 6; i++)
      pool1.push_back(fresh_spi(1));
    for (int i = 0; i < 4; i++)
      sleepers.push_back(fresh_spi(0));
    warm(pool0);
    warm(pool1);
    warm(sleepers);

    // Misses outstanding and hits flowing when slot 0 rotates
    other_request(fresh_spi(1));
    for (int i = 0; i < 3; i++) begin
      late.push_back(fresh_spi(0));
      void'(queue_packet(minimum_packet(late[i], 1'b0), edge_count + 2 + 3 * i, 0));
    end
    start_schedule(edge_count + 12);
    for (int i = 0; i < 200; i++) begin
      spi = ($urandom_range(3) == 0) ? pick(pool1) : pick(pool0);
      packet = minimum_packet(spi, $urandom_range(1));
      void'(queue_packet(packet, next_arrival(packet.length) + i, 0));
    end
    wait_edges(20);
    request_rotation(0);
    wait_idle(10000);
    wait_edges(200);

    // Hits waiting in the queue, output stalled, when slot 0 rotates back
    out_hold_low = 1'b1;
    for (int i = 0; i < 24; i++)
      void'(queue_packet(minimum_packet(pick(pool0), i % 2), edge_count + 2 * i, 0));
    wait_sent(2000);
    rotate(0);
    wait_edges(30);
    out_hold_low = 1'b0;
    wait_idle(10000);

    // Entries cached two rotations ago must have been cleared
    foreach (sleepers[i])
      void'(queue_packet(minimum_packet(sleepers[i], 1'b0), edge_count + 2 * i, 0));
    wait_idle(2000);
    for (int i = 0; i < 48; i++)
      void'(queue_packet(minimum_packet(pick(pool0), 1'b0), edge_count + 3 * i, 0));
    wait_idle(10000);

    // An old-generation broadcast must not evict current entries
    trap = make_quad(1);
    other_request(trap.a);
    other_request(trap.d);
    other_request(trap.c);
    wait_idle(2000);
    spi = trap.a ^ same_places_difference(1'b0);
    other_request(fresh_spi(1));
    other_request(spi);
    rotate(0);
    wait_idle(5000);
    wait_edges(20);
    void'(queue_packet(minimum_packet(trap.a, 1'b0), 0, 0));
    void'(queue_packet(minimum_packet(trap.c, 1'b0), 0, 0));
    void'(queue_packet(minimum_packet(spi, 1'b0), 0, 0));
    wait_idle(2000);

    // Slot 1 rotates while slot 0 carries traffic, then slot 0 once more with misses queued
    start_schedule(edge_count + 4);
    for (int i = 0; i < 200; i++) begin
      spi = ($urandom_range(2) == 0) ? pick(pool1) : pick(pool0);
      packet = minimum_packet(spi, $urandom_range(1));
      void'(queue_packet(packet, next_arrival(packet.length) + i, 0));
    end
    wait_edges(60);
    request_rotation(1);
    wait_idle(10000);
    for (int i = 0; i < 6; i++)
      void'(queue_packet(minimum_packet(fresh_spi(0), 1'b0), edge_count + 2 + 2 * i, 0));
    wait_edges(10);
    rotate(0);
    wait_idle(10000);
    foreach (pool0[i])
      void'(queue_packet(minimum_packet(pool0[i], 1'b0), edge_count + 2 * i, 0));
    foreach (pool1[i])
      void'(queue_packet(minimum_packet(pool1[i], 1'b1), edge_count + 40 + 2 * i, 0));
    wait_idle(10000);
    $display("rotations: slot 0 %0d, slot 1 %0d; packets that left with a rotated generation %0d", rotations_done[0],
             rotations_done[1], count_old_generation);
    if (count_old_generation == 0)
      fail("no packet left with the generation before a rotation");
  endtask

  task automatic run_keyerr();
    logic [31:0] pool[$];
    logic [31:0] spi;
    longint requests_before;
    psp_packet packet;
    gap_percent = 0;
    setup(1'b0);
    for (int i = 0; i < 12; i++)
      pool.push_back(fresh_spi(i % 2));

    // No key loaded
    start_schedule(edge_count + 4);
    for (int i = 0; i < 150; i++) begin
      packet = minimum_packet(pick(pool), $urandom_range(1));
      void'(queue_packet(packet, next_arrival(packet.length) + 2 * i, 0));
    end
    wait_idle(20000);
    if (count_key_errors != 150)
      fail($sformatf("%0d of 150 packets left with error KEY before any key was loaded", count_key_errors));

    // One SPI at a time, so every miss finds its entry freed and sends a request
    for (int i = 0; i < 4; i++) begin
      spi = pool[i];
      requests_before = count_requests;
      for (int j = 0; j < 3; j++) begin
        void'(queue_packet(minimum_packet(spi, j % 2), 0, 0));
        wait_idle(2000);
        wait_edges(FREE_CYCLES + 8 * j);
      end
      if (count_requests - requests_before != 3)
        fail($sformatf("%0d key requests for three packets of SPI %08h sent one at a time", count_requests - requests_before,
                       spi));
    end

    // Slot 0 loaded in mid traffic, then slot 1
    start_schedule(edge_count + 4);
    for (int i = 0; i < 300; i++) begin
      packet = minimum_packet(pick(pool), $urandom_range(1));
      void'(queue_packet(packet, next_arrival(packet.length) + i, 0));
    end
    wait_edges(100);
    rotate(0);
    wait_edges(200);
    rotate(1);
    wait_idle(20000);
    foreach (pool[i])
      void'(queue_packet(minimum_packet(pool[i], 1'b0), edge_count + 2 * i, 0));
    wait_idle(5000);
  endtask

  task automatic random_traffic(logic [31:0] pool[$], int packets, bit realistic);
    psp_packet packet;
    int length;
    psp_header_t header;
    for (int i = 0; i < packets; i++) begin
      if (realistic || $urandom_range(9) < 7) begin
        length = ($urandom_range(9) < 6) ? 74 : $urandom_range(1518, 65);
        if ($urandom_range(60) == 0)
          length = $urandom_range(MAX_PACKET_BYTES, 2000);
        packet = sized_packet(pick(pool), length, ($urandom_range(3) == 0) ? 62 : 42, $urandom_range(2) == 0);
      end else begin
        header = random_header();
        header.spi = pick(pool);
        packet = build_packet($urandom_range(400, 1), $urandom_range(3) == 0 ? $urandom_range(127) : 42, header);
        if (header_undefined(packet))
          continue;
      end
      void'(queue_packet(packet, 0, 0));
    end
  endtask

  task automatic run_reset();
    logic [31:0] pool[$];
    psp_packet packet;
    setup(1'b1);
    for (int i = 0; i < 16; i++)
      pool.push_back(fresh_spi(i % 2));
    warm(pool);

    // Slice reset alone at the minimum length, in mid traffic, keys kept by the top
    out_ready_percent = 70;
    random_traffic(pool, 120, 1'b1);
    wait_edges(150);
    do_reset(RESET_MIN_CYCLES, 1'b0);
    random_traffic(pool, 60, 1'b1);
    wait_idle(20000);
    foreach (pool[i])
      void'(queue_packet(minimum_packet(pool[i], 1'b0), 0, 0));
    wait_idle(5000);

    // Reset with the top, a packet waiting for the first cycle of in_ready
    random_traffic(pool, 80, 1'b1);
    wait_edges(97);
    do_reset(RESET_MIN_CYCLES, 1'b1);
    while (send_queue.size() > 0)
      void'(send_queue.pop_back());
    void'(queue_packet(minimum_packet(pool[0], 1'b0), 0, 0));
    wait_clear();
    wait_idle(3000);
    rotate(0);
    rotate(1);
    random_traffic(pool, 60, 1'b1);
    wait_idle(20000);

    // Random traffic, then reset from wherever it stands
    for (int round = 0; round < 5; round++) begin
      out_ready_percent = $urandom_range(100, 40);
      gap_percent = $urandom_range(30);
      req_ready_percent = $urandom_range(100, 50);
      random_traffic(pool, 200, 1'b0);
      if ($urandom_range(1))
        other_request(pick(pool));
      wait_edges($urandom_range(900, 100));
      do_reset($urandom_range(RESET_MIN_CYCLES + 8, RESET_MIN_CYCLES), round % 2);
      if (round % 2) begin
        wait_clear();
        rotate(0);
        rotate(1);
      end
    end
    out_ready_percent = 100;
    gap_percent = 0;
    req_ready_percent = 100;
    wait_idle(40000);
    foreach (pool[i])
      void'(queue_packet(minimum_packet(pool[i], 1'b1), 0, 0));
    wait_idle(5000);
    if (first_cycle_packets < 2)
      fail($sformatf("only %0d packets were taken in the first cycle of in_ready after a reset", first_cycle_packets));
  endtask

  task automatic run_backpressure();
    logic [31:0] pool[$];
    gap_percent = 0;
    setup(1'b1);
    for (int i = 0; i < 40; i++)
      pool.push_back(($urandom_range(3) == 0) ? $urandom : fresh_spi(i % 2));
    void'(queue_packet(sized_packet(pool[0], MAX_PACKET_BYTES, 42, 1'b0), 0, 0));
    void'(queue_packet(sized_packet(pool[1], MAX_PACKET_BYTES, 62, 1'b1), 0, 0));
    for (int round = 0; round < 6; round++) begin
      out_ready_percent = $urandom_range(95, 25);
      gap_percent = $urandom_range(40);
      req_ready_percent = $urandom_range(100, 40);
      random_traffic(pool, 150, 1'b0);
      for (int i = 0; i < 4; i++)
        other_request(($urandom_range(1)) ? pick(pool) : $urandom);
      while (send_queue.size() > 20) begin
        @(negedge core_clk);
        if (round % 2 == 1 && $urandom_range(150) == 0)
          random_config();
      end
      if (round == 2) begin
        out_hold_low = 1'b1;
        wait_edges(400);
        out_hold_low = 1'b0;
      end
    end
    wait_idle(60000);
    out_ready_percent = 100;
    gap_percent = 0;
    req_ready_percent = 100;
    cfg_version_mask = 16'h000A;
    cfg_cookie_allowed = 1'b1;
    cfg_cookie_required = 1'b0;
  endtask

  function automatic logic [31:0] distinct_spi(int slot, ref bit taken [logic [31:0]]);
    logic [31:0] spi;
    do begin
      spi = $urandom;
      spi[31] = slot;
    end while (spi[30:0] == 0 || taken.exists(spi));
    taken[spi] = 1'b1;
    return spi;
  endfunction

  task automatic run_clear_fills();
    logic [31:0]  spis[$];
    bit           taken [logic [31:0]];
    psp_flight    second[$];
    psp_flight    flight;
    logic         generation;
    logic [255:0] key;
    int           old_epoch;
    int           new_epoch;
    int           fills_in_clear;
    int           clear_cycles;
    int           waited;
    int           hits;
    int           retired;
    int           wrong;
    gap_percent = 0;
    setup(1'b1);
    generation = top_generation[0];
    old_epoch = copy_epoch[0][generation];

    // Slot 0 at generation g, one miss per SPI
    for (int i = 0; i < 300; i++) begin
      spis.push_back(distinct_spi(0, taken));
      void'(queue_packet(minimum_packet(spis[i], i % 4 == 3), edge_count + 4 + 70 * i, 0));
    end
    wait_idle(300 * 70 + 5000);

    // Rotation to g', with slot 1 broadcasts kept coming while the clear runs
    rotate(0);
    waited = 0;
    while (!sts_gen_busy[0] && waited <= BUSY_RISE_CYCLES + 2) begin
      @(negedge core_clk);
      waited++;
    end
    if (!sts_gen_busy[0])
      fail("sts_gen_busy[0] did not rise after the rotation of slot 0");
    fills_in_clear = 0;
    clear_cycles = 0;
    while (sts_gen_busy[0] && clear_cycles < BUSY_FALL_LIMIT) begin
      if (broadcast_queue.size() == 0)
        broadcast_at(distinct_spi(1, taken), edge_count + 1);
      @(negedge core_clk);
      clear_cycles++;
      if (key_fill_valid && sts_gen_busy[0])
        fills_in_clear++;
    end
    $display("clear of slot 0: sts_gen_busy[0] high for %0d cycles, %0d broadcasts of slot 1 meanwhile",
             clear_cycles, fills_in_clear);
    if (fills_in_clear < 12)
      note($sformatf("only %0d broadcasts arrived during the clear, the test wants 12 or more", fills_in_clear));
    wait_idle(2000);

    // Back to g with a third master key
    rotate(0);
    if (top_generation[0] != generation)
      fail("bench error: slot 0 did not return to its first generation");
    new_epoch = copy_epoch[0][generation];

    // Every SPI must miss again and take the new key. A wrong packet fails two checks as it leaves, so
    // the error limit is lifted until all of them are counted.
    error_limit = MAX_ERRORS + 3 * spis.size();
    foreach (spis[i])
      second.push_back(queue_packet(minimum_packet(spis[i], i % 4 == 3), edge_count + 4 + 70 * i, 0));
    wait_idle(300 * 70 + 5000);
    hits = 0;
    retired = 0;
    wrong = 0;
    foreach (second[i]) begin
      flight = second[i];
      key = flight.seen_descriptor[DESC_KEY_LSB +: 256];
      if (!flight.left_first) begin
        wrong++;
        continue;
      end
      if (flight.seen_descriptor[DESC_HIT])
        hits++;
      if (key == model_key(spis[i], old_epoch))
        retired++;
      if (flight.seen_descriptor[DESC_HIT] || flight.seen_descriptor[DESC_ERROR_LSB +: 4] != ERR_OK
          || flight.seen_descriptor[DESC_KEY_GEN] != generation || key != model_key(spis[i], new_epoch))
        wrong++;
    end
    $display("after two rotations: %0d of %0d packets wrong, %0d hit, %0d with the key of two rotations ago",
             wrong, spis.size(), hits, retired);
    error_limit = MAX_ERRORS;
    if (wrong > 0)
      fail($sformatf("%0d of %0d packets wrong after two rotations, %0d hit, %0d with the key of two rotations ago",
                     wrong, spis.size(), hits, retired));
  endtask

  // Main
  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_empty = '0;
    in_psp_offset = '0;
    out_ready = 1'b0;
    key_req_ready = 1'b0;
    key_fill_valid = 1'b0;
    key_fill_spi = '0;
    key_fill_gen = 1'b0;
    key_fill_err = 1'b0;
    key_fill_key = '0;
    cfg_slot_gen = '0;
    cfg_slot_valid = '0;
    cfg_version_mask = 16'h000A;
    cfg_cookie_allowed = 1'b1;
    cfg_cookie_required = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    edge_count = 0;
    error_count = 0;
    error_limit = MAX_ERRORS;
    started = 1'b0;
    finishing = 1'b0;
    sending = null;
    sending_beat = 0;
    gap_until = 0;
    gap_percent = 0;
    idle_zero = 1'b0;
    no_backpressure = 1'b0;
    backpressure_cycles = 0;
    packet_id = 0;
    lookup_floor = 0;
    cache = new();
    for (int k = 0; k < 2; k++) begin
      history[k] = new();
      history[k].record(0, 1'b0, 1'b0, -1);
      busy_change_edge[k] = -1;
      busy_rise_expected[k] = 1'b0;
      busy_rise_seen[k] = 1'b0;
      busy_gone_edge[k] = -1;
      changed_since_reset[k] = 1'b0;
      last_slot_broadcast[k] = -100;
      last_toggle[k] = -100;
      rotations_done[k] = 0;
    end
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 256; i++)
        used_place[b][i] = 1'b0;
    last_out_valid = 1'b0;
    last_out_ready = 1'b0;
    last_out_data = '0;
    last_out_sop = 1'b0;
    last_out_eop = 1'b0;
    last_out_empty = '0;
    last_out_desc = '0;
    last_req_valid = 1'b0;
    last_req_ready = 1'b0;
    last_req_spi = '0;
    last_req_gen = 1'b0;
    last_sampled_reset = 1'b1;
    out_ready_percent = 100;
    out_hold_low = 1'b0;
    req_ready_percent = 100;
    req_hold_low = 1'b0;
    in_reset = 1'b0;
    clear_done = 1'b0;
    clear_done_edge = -1;
    first_cycle_packets = 0;
    reset_release_edge = 0;
    reset_first_edge = 0;
    count_in_packets = 0;
    count_out_packets = 0;
    count_hits = 0;
    count_misses = 0;
    count_errors = 0;
    count_key_errors = 0;
    count_requests = 0;
    count_broadcasts = 0;
    count_event_packets = 0;
    count_event_errors = 0;
    count_event_hits = 0;
    count_event_misses = 0;
    count_strict_hits = 0;
    count_strict_misses = 0;
    count_old_generation = 0;
    max_outstanding = 0;
    max_hit_latency = 0;
    max_stream_latency = 0;
    reset_clear_cycles_max = 0;
    busy_fall_max = 0;
    start_measure();
    deriving = 1'b0;
    broadcast_wire_valid = 1'b0;
    epoch_counter = 0;
    rotating = 1'b0;
    rotation_slot = 0;
    rotation_done_at = 0;
    last_valid_broadcast = -1000;
    top_resets_with_slice = 1'b1;
    top_reset();
    schedule_cycles = 0.0;
    schedule_start = 0;

    test_name = "workload";
    seed = 1;
    max_edges = 200000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_edges));
    void'($urandom(seed));
    psp_key_model::seed = seed;
    build_kernels();
    $display("test %s, seed %0d, clock %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     run_workload();
      "sizes":        run_sizes();
      "errors":       run_errors();
      "misses":       run_misses();
      "fills":        run_fills();
      "rotation":     run_rotation();
      "keyerr":       run_keyerr();
      "reset":        run_reset();
      "backpressure": run_backpressure();
      "clear_fills":  run_clear_fills();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(60000);
    if (count_out_packets == 0)
      fail("no packet left the slice");
    finish_run();
  end

endmodule
