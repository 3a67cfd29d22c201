// PSP packet builders and scoreboard model of a slice
package psp_pkt_pkg;

  import psp_pkg::*;

  localparam int BEAT_BYTES = 64;
  localparam int MAX_PACKET_BYTES = 9728;

  // Header fields as the builder writes them
  typedef struct {
    logic [7:0]  next_header;
    logic [7:0]  ext_len;
    logic [1:0]  reserved;
    logic [5:0]  crypt_offset;
    logic        s;
    logic        d;
    logic [3:0]  version;
    logic        v;
    logic        fixed;
    logic [31:0] spi;
    logic [63:0] iv;
    logic [63:0] cookie;
  } psp_header_t;

  typedef struct {
    logic [15:0] version_mask;
    logic        cookie_allowed;
    logic        cookie_required;
  } psp_config_t;

  class psp_packet;
    int unsigned  length;
    int unsigned  offset;
    byte unsigned data[];
    psp_header_t  header;
    int           id;

    function byte unsigned at(int unsigned index);
      if (index < length)
        return data[index];
      return 8'h00;
    endfunction

    function logic [31:0] spi();
      return {at(offset + 4), at(offset + 5), at(offset + 6), at(offset + 7)};
    endfunction

    function int beats();
      return (length + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function logic [511:0] beat(int k);
      logic [511:0] word;
      word = '0;
      for (int i = 0; i < BEAT_BYTES; i++)
        word[8*i +: 8] = at(BEAT_BYTES * k + i);
      return word;
    endfunction

    function int empty();
      return beats() * BEAT_BYTES - length;
    endfunction
  endclass

  typedef byte unsigned byte_array_t[];

  // Package functions are copied into every caller by Verilator, which made the bench too large to compile, so
  // the model functions are static methods of a class, with package-level names below
  class psp_model;

    // SPI hashes
    static function logic [7:0] crc8(logic [31:0] value, logic [7:0] polynomial);
      logic [7:0] crc;
      logic feedback;
      crc = 8'h00;
      for (int i = 31; i >= 0; i--) begin
        feedback = crc[7] ^ value[i];
        crc = {crc[6:0], 1'b0};
        if (feedback)
          crc = crc ^ polynomial;
      end
      return crc;
    endfunction

    static function int hash_index(int bank, logic [31:0] spi);
      if (bank == 0)
        return int'(crc8(spi, 8'h07));
      return int'(crc8(spi, 8'h2F));
    endfunction

    static function psp_header_t plain_header(logic [31:0] spi, logic cookie_present, logic [63:0] iv,
                                                 logic [63:0] cookie);
      psp_header_t header;
      header.next_header  = 8'd17;
      header.ext_len      = cookie_present ? 8'd2 : 8'd1;
      header.reserved     = 2'b00;
      header.crypt_offset = cookie_present ? 6'd2 : 6'd0;
      header.s            = 1'b0;
      header.d            = 1'b0;
      header.version      = 4'd1;
      header.v            = cookie_present;
      header.fixed        = 1'b1;
      header.spi          = spi;
      header.iv           = iv;
      header.cookie       = cookie;
      return header;
    endfunction

    // Ethernet, IPv4 or IPv6 and UDP in front of the PSP header where the offset fits them
    static function void write_outer_headers(psp_packet packet);
      int unsigned p;
      int unsigned udp_length;
      p = packet.offset;
      if (p != 42 && p != 62)
        return;
      for (int i = 0; i < 6; i++) begin
        packet.data[i] = 8'h02 + i;
        packet.data[6 + i] = 8'h0A + i;
      end
      udp_length = packet.length - p + 8;
      if (p == 42) begin
        packet.data[12] = 8'h08;
        packet.data[13] = 8'h00;
        packet.data[14] = 8'h45;
        packet.data[15] = 8'h00;
        packet.data[16] = 8'((packet.length - 14) >> 8);
        packet.data[17] = 8'(packet.length - 14);
        packet.data[22] = 8'd64;
        packet.data[23] = 8'd17;
      end else begin
        packet.data[12] = 8'h86;
        packet.data[13] = 8'hDD;
        packet.data[14] = 8'h60;
        packet.data[15] = 8'h00;
        packet.data[16] = 8'h00;
        packet.data[17] = 8'h00;
        packet.data[18] = 8'(udp_length >> 8);
        packet.data[19] = 8'(udp_length);
        packet.data[20] = 8'd17;
        packet.data[21] = 8'd64;
      end
      packet.data[p - 8] = 8'hC3;
      packet.data[p - 7] = 8'h51;
      packet.data[p - 6] = 8'h03;
      packet.data[p - 5] = 8'hE8;
      packet.data[p - 4] = 8'(udp_length >> 8);
      packet.data[p - 3] = 8'(udp_length);
    endfunction

    // Random payload, then outer headers, then the PSP header and cookie (bytes past the end are dropped)
    static function psp_packet build_packet(int unsigned length, int unsigned offset, psp_header_t header);
      psp_packet packet;
      byte unsigned bytes[24];
      packet = new();
      packet.length = length;
      packet.offset = offset;
      packet.header = header;
      packet.data = new[length];
      for (int unsigned i = 0; i < length; i++)
        packet.data[i] = 8'($urandom);
      if (length >= offset + 8)
        write_outer_headers(packet);
      bytes[0] = header.next_header;
      bytes[1] = header.ext_len;
      bytes[2] = {header.reserved, header.crypt_offset};
      bytes[3] = {header.s, header.d, header.version, header.v, header.fixed};
      for (int i = 0; i < 4; i++)
        bytes[4 + i] = header.spi[31 - 8*i -: 8];
      for (int i = 0; i < 8; i++) begin
        bytes[8 + i] = header.iv[63 - 8*i -: 8];
        bytes[16 + i] = header.cookie[63 - 8*i -: 8];
      end
      for (int i = 0; i < (header.v ? 24 : 16); i++)
        if (offset + i < length)
          packet.data[offset + i] = bytes[i];
      return packet;
    endfunction

    // Header checks
    static function int encrypted_start(psp_packet packet);
      return packet.offset + 16 + 4 * int'(packet.at(packet.offset + 2) & 8'h3F);
    endfunction

    static function int header_error(psp_packet packet, psp_config_t settings);
      int unsigned p;
      int unsigned length;
      logic v;
      logic [7:0] flags;
      logic [3:0] version;
      int unsigned crypt_offset;
      p = packet.offset;
      length = packet.length;
      if (p > 112)
        return ERR_WINDOW;
      flags = packet.at(p + 3);
      v = flags[1];
      if (v && p > 104)
        return ERR_WINDOW;
      if (length < p + 16 + 8 * v)
        return ERR_SHORT;
      version = flags[5:2];
      if (!settings.version_mask[version])
        return ERR_VERSION;
      if (!flags[0])
        return ERR_FIXED;
      if (packet.at(p + 1) != 8'(1 + v))
        return ERR_EXT_LEN;
      if ((v && !settings.cookie_allowed) || (!v && settings.cookie_required))
        return ERR_COOKIE;
      crypt_offset = packet.at(p + 2) & 8'h3F;
      if (4 * crypt_offset < 8 * v)
        return ERR_CRYPT_OFFSET;
      if (length < encrypted_start(packet) + 16)
        return ERR_LENGTH;
      return ERR_OK;
    endfunction

    // The cookie bit lies past the end of the packet, where WINDOW against SHORT is left open
    static function bit header_undefined(psp_packet packet);
      return packet.offset > 104 && packet.offset <= 112 && packet.length < packet.offset + 4;
    endfunction

    static function bit looked_up(int code);
      return code == ERR_OK || code == ERR_LENGTH;
    endfunction

    // Realignment
    static function int shift_of(psp_packet packet);
      return (16 - (encrypted_start(packet) % 16)) % 16;
    endfunction

    static function byte_array_t output_bytes(psp_packet packet, int error);
      byte_array_t bytes;
      int shift;
      shift = (error == ERR_OK) ? shift_of(packet) : 0;
      bytes = new[packet.length + shift];
      for (int i = 0; i < shift; i++)
        bytes[i] = 8'h00;
      for (int unsigned i = 0; i < packet.length; i++)
        bytes[shift + i] = packet.data[i];
      return bytes;
    endfunction

    // Descriptor
    static function logic [511:0] descriptor(psp_packet packet, int error, logic [255:0] key, logic generation,
                                                logic hit);
      logic [511:0] word;
      int unsigned p;
      int shift;
      logic [7:0] flags;
      word = '0;
      word[DESC_ERROR_LSB +: 4] = 4'(error);
      if (error != ERR_OK)
        return word;
      p = packet.offset;
      flags = packet.at(p + 3);
      shift = shift_of(packet);
      word[DESC_KEY_LSB +: 256] = key;
      for (int i = 0; i < 8; i++)
        word[DESC_IV_LSB + 63 - 8*i -: 8] = packet.at(p + 8 + i);
      word[DESC_SPI_LSB +: 32] = packet.spi();
      if (flags[1])
        for (int i = 0; i < 8; i++)
          word[DESC_COOKIE_LSB + 63 - 8*i -: 8] = packet.at(p + 16 + i);
      word[DESC_NEXT_HEADER_LSB +: 8] = packet.at(p);
      word[DESC_VERSION_LSB +: 4] = flags[5:2];
      word[DESC_COOKIE_PRESENT] = flags[1];
      word[DESC_S] = flags[7];
      word[DESC_D] = flags[6];
      word[DESC_SHIFT_LSB +: 4] = 4'(shift);
      word[DESC_PSP_OFFSET_LSB +: 8] = 8'(p + shift);
      word[DESC_ENC_OFFSET_LSB +: 9] = 9'(encrypted_start(packet) + shift);
      word[DESC_KEY_GEN] = generation;
      word[DESC_SLOT] = packet.spi() >> 31;
      word[DESC_HIT] = hit;
      return word;
    endfunction

  endclass

  // Package-level names of the model functions

  function automatic logic [7:0] crc8(logic [31:0] value, logic [7:0] polynomial);
    return psp_model::crc8(value, polynomial);
  endfunction

  function automatic int hash_index(int bank, logic [31:0] spi);
    return psp_model::hash_index(bank, spi);
  endfunction

  function automatic psp_header_t plain_header(logic [31:0] spi, logic cookie_present, logic [63:0] iv,
                                               logic [63:0] cookie);
    return psp_model::plain_header(spi, cookie_present, iv, cookie);
  endfunction

  function automatic void write_outer_headers(psp_packet packet);
    psp_model::write_outer_headers(packet);
  endfunction

  function automatic psp_packet build_packet(int unsigned length, int unsigned offset, psp_header_t header);
    return psp_model::build_packet(length, offset, header);
  endfunction

  function automatic int encrypted_start(psp_packet packet);
    return psp_model::encrypted_start(packet);
  endfunction

  function automatic int header_error(psp_packet packet, psp_config_t settings);
    return psp_model::header_error(packet, settings);
  endfunction

  function automatic bit header_undefined(psp_packet packet);
    return psp_model::header_undefined(packet);
  endfunction

  function automatic bit looked_up(int code);
    return psp_model::looked_up(code);
  endfunction

  function automatic int shift_of(psp_packet packet);
    return psp_model::shift_of(packet);
  endfunction

  function automatic byte_array_t output_bytes(psp_packet packet, int error);
    return psp_model::output_bytes(packet, error);
  endfunction

  function automatic logic [511:0] descriptor(psp_packet packet, int error, logic [255:0] key, logic generation,
                                              logic hit);
    return psp_model::descriptor(packet, error, key, generation, hit);
  endfunction

  // Generation, key-valid bit and master-key copy of one slot over time
  class psp_slot_history;
    longint times[$];
    logic   generations[$];
    logic   valids[$];
    int     epochs[$];

    function void record(longint time_edge, logic generation, logic valid, int epoch);
      times.push_back(time_edge);
      generations.push_back(generation);
      valids.push_back(valid);
      epochs.push_back(epoch);
    endfunction

    function int state_at(longint time_edge);
      int index;
      index = 0;
      for (int i = 0; i < times.size(); i++)
        if (times[i] <= time_edge)
          index = i;
      return index;
    endfunction

    function logic generation_at(longint time_edge);
      return generations[state_at(time_edge)];
    endfunction

    // Earliest edge in [first, last] with the wanted state, or -1
    function longint find(longint first, longint last, logic want_valid, logic want_generation,
                          bit match_generation, output int epoch);
      int index;
      index = state_at(first);
      epoch = 0;
      if (valids[index] == want_valid && (!match_generation || generations[index] == want_generation)) begin
        epoch = epochs[index];
        return first;
      end
      for (int i = index + 1; i < times.size(); i++) begin
        if (times[i] > last)
          break;
        if (valids[i] == want_valid && (!match_generation || generations[i] == want_generation)) begin
          epoch = epochs[i];
          return times[i];
        end
      end
      return -1;
    endfunction

    // True when one state holds over all of [first, last]
    function bit steady(longint first, longint last);
      int index;
      index = state_at(first);
      return index + 1 >= times.size() || times[index + 1] > last;
    endfunction
  endclass

  // Cache contents as far as the ports let us know them
  localparam byte PLACE_INVALID = 0;
  localparam byte PLACE_VALID   = 1;
  localparam byte PLACE_UNKNOWN = 2;

  localparam int PIN_NO    = 0;
  localparam int PIN_YES   = 1;
  localparam int PIN_MAYBE = 2;

  localparam int CLASS_FREE  = 1;
  localparam int CLASS_SAME  = 2;
  localparam int CLASS_OTHER = 4;

  localparam int VISIBLE_CYCLES = 16;

  localparam int LOOKUP_OPEN    = 0;
  localparam int LOOKUP_DONE    = 1;
  localparam int LOOKUP_SKIPPED = 2;

  localparam int LOOKUP_CODES = (1 << ERR_OK) | (1 << ERR_LENGTH);

  // Lookup codes among a set of possible header codes
  function automatic bit lookup_possible(int codes);
    return (codes & LOOKUP_CODES) != 0;
  endfunction

  function automatic bit lookup_certain(int codes);
    return (codes & ~LOOKUP_CODES) == 0;
  endfunction

  typedef struct {
    byte         kind;
    logic [31:0] spi;
    logic        generation;
    int          epoch;
    longint      changed_at;
  } psp_place_t;

  class psp_cache_model;
    psp_place_t places [2][256];
    logic       current_generation [2];
    int         current_epoch [2];

    function new();
      clear(0);
      for (int k = 0; k < 2; k++) begin
        current_generation[k] = 1'b0;
        current_epoch[k] = -1;
      end
    endfunction

    function void clear(longint now);
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 256; i++) begin
          places[b][i].kind = PLACE_INVALID;
          places[b][i].spi = '0;
          places[b][i].generation = 1'b0;
          places[b][i].epoch = 0;
          places[b][i].changed_at = now;
        end
    endfunction

    function void set_slot(int slot, logic generation, int epoch);
      current_generation[slot] = generation;
      current_epoch[slot] = epoch;
    endfunction

    // The old entries of a copy about to be reloaded must have been cleared by now
    function void drop_generation(int slot, logic generation, longint now);
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 256; i++)
          if (places[b][i].kind == PLACE_VALID && places[b][i].spi[31] == slot
              && places[b][i].generation == generation) begin
            places[b][i].kind = PLACE_INVALID;
            places[b][i].changed_at = now;
          end
    endfunction

    function bit is_current(psp_place_t place);
      int slot;
      slot = place.spi[31];
      return place.generation == current_generation[slot] && place.epoch == current_epoch[slot];
    endfunction

    function int classes(psp_place_t place, logic [31:0] spi, logic generation);
      if (place.kind == PLACE_INVALID)
        return CLASS_FREE;
      if (place.kind == PLACE_UNKNOWN)
        return CLASS_FREE | CLASS_SAME | CLASS_OTHER;
      if (!is_current(place))
        return CLASS_FREE;
      if (place.spi == spi && place.generation == generation)
        return CLASS_SAME;
      if (place.generation == generation)
        return CLASS_OTHER;
      // Current for its own slot but not the fill's generation
      return CLASS_FREE | CLASS_OTHER;
    endfunction

    static function int choose(int pin0, int pin1, int class0, int class1, int replace);
      if (!pin0 && class0 == CLASS_SAME)
        return 0;
      if (!pin1 && class1 == CLASS_SAME)
        return 1;
      if (!pin0 && class0 == CLASS_FREE)
        return 0;
      if (!pin1 && class1 == CLASS_FREE)
        return 1;
      if (replace == 0 && !pin0)
        return 0;
      if (replace == 1 && !pin1)
        return 1;
      if (!pin0)
        return 0;
      if (!pin1)
        return 1;
      return -1;
    endfunction

    // Every outcome that the pins, contents and replacement bit allow; places that differ become unknown
    function void fill(logic [31:0] spi, logic generation, int epoch, longint now, int pin [2], bit may_skip);
      int index [2];
      int mask [2];
      bit written_all [2];
      bit written_any [2];
      int target;
      psp_place_t place;
      for (int b = 0; b < 2; b++) begin
        index[b] = hash_index(b, spi);
        mask[b] = classes(places[b][index[b]], spi, generation);
        written_all[b] = 1'b1;
        written_any[b] = 1'b0;
      end
      for (int pin0 = 0; pin0 < 2; pin0++)
        for (int pin1 = 0; pin1 < 2; pin1++)
          for (int class0 = 1; class0 <= 4; class0 = class0 * 2)
            for (int class1 = 1; class1 <= 4; class1 = class1 * 2)
              for (int replace = 0; replace < 2; replace++)
                for (int skip = 0; skip < 2; skip++) begin
                  if ((pin[0] == PIN_NO && pin0) || (pin[0] == PIN_YES && !pin0))
                    continue;
                  if ((pin[1] == PIN_NO && pin1) || (pin[1] == PIN_YES && !pin1))
                    continue;
                  if (!(mask[0] & class0) || !(mask[1] & class1))
                    continue;
                  if (skip && !may_skip)
                    continue;
                  target = skip ? -1 : choose(pin0, pin1, class0, class1, replace);
                  for (int b = 0; b < 2; b++) begin
                    if (target == b)
                      written_any[b] = 1'b1;
                    else
                      written_all[b] = 1'b0;
                  end
                end
      for (int b = 0; b < 2; b++) begin
        place = places[b][index[b]];
        if (!written_any[b])
          continue;
        if (place.kind == PLACE_VALID && place.spi == spi && place.generation == generation
            && place.epoch == epoch)
          continue;
        if (written_all[b]) begin
          place.kind = PLACE_VALID;
          place.spi = spi;
          place.generation = generation;
          place.epoch = epoch;
        end else begin
          place.kind = PLACE_UNKNOWN;
        end
        place.changed_at = now;
        places[b][index[b]] = place;
      end
    endfunction

    // 1 when the lookup must hit, 0 when it must miss, -1 when either is allowed
    function int expect_lookup(logic [31:0] spi, logic generation, int epoch, bit valid, longint start);
      bit match [2];
      bit known [2];
      psp_place_t place;
      if (!valid)
        return 0;
      for (int b = 0; b < 2; b++) begin
        place = places[b][hash_index(b, spi)];
        known[b] = place.kind != PLACE_UNKNOWN && place.changed_at <= start - VISIBLE_CYCLES;
        match[b] = place.kind == PLACE_VALID && place.spi == spi && place.generation == generation
                   && place.epoch == epoch;
      end
      if ((known[0] && match[0]) || (known[1] && match[1]))
        return 1;
      if (known[0] && !match[0] && known[1] && !match[1])
        return 0;
      return -1;
    endfunction

    // Bank that a hit took, or -1
    function int hit_bank(logic [31:0] spi, logic generation, int epoch, longint start);
      bit match [2];
      bit known [2];
      psp_place_t place;
      for (int b = 0; b < 2; b++) begin
        place = places[b][hash_index(b, spi)];
        known[b] = place.kind != PLACE_UNKNOWN && place.changed_at <= start - VISIBLE_CYCLES;
        match[b] = place.kind == PLACE_VALID && place.spi == spi && place.generation == generation
                   && place.epoch == epoch;
      end
      if (known[0] && match[0])
        return 0;
      if (known[0] && !match[0] && known[1] && match[1])
        return 1;
      return -1;
    endfunction
  endclass

  // One packet from its first beat in to its last beat out
  class psp_flight;
    psp_packet    packet;
    int           code;
    int           codes;
    bit           lookup;
    int           lookup_state;
    bit           lookup_steady;
    logic         lookup_generation;
    int           lookup_epoch;
    bit           missed;
    longint       sop_edge;
    longint       eop_edge;
    bit           entered;
    bit           lookup_done;
    longint       lookup_edge;
    bit           lookup_hit;
    int           expected_lookup;
    int           bank;
    bit           left_first;
    longint       first_out_edge;
    bit           left;
    longint       last_out_edge;
    int           out_beat;
    int           out_beats;
    int           out_empty;
    byte unsigned out_data[];
    logic [511:0] seen_descriptor;
    int           tag;

    function new(psp_packet packet, int code);
      this.packet = packet;
      this.code = code;
      codes = 1 << code;
      lookup = looked_up(code);
      lookup_state = LOOKUP_OPEN;
      lookup_steady = 1'b0;
      lookup_generation = 1'b0;
      lookup_epoch = -1;
      missed = 1'b0;
      sop_edge = -1;
      eop_edge = -1;
      entered = 1'b0;
      lookup_done = 1'b0;
      lookup_edge = -1;
      lookup_hit = 1'b0;
      expected_lookup = -1;
      bank = -1;
      left_first = 1'b0;
      first_out_edge = -1;
      left = 1'b0;
      last_out_edge = -1;
      out_beat = 0;
      out_beats = 0;
      out_empty = 0;
      seen_descriptor = '0;
      tag = 0;
    endfunction
  endclass

endpackage
