// Descriptor build and output register.
// The header fields are taken again from the packet's own first two beats as they leave the
// realigner's buffer: beat 0 is rotated by p mod 64 when it enters the stage register, and
// beat 1 when beat 0 moves on, which is when the descriptor is loaded beside the first beat.
// The key comes from the key SRAM read started when beat 0 entered the stage, or from the
// packet's tracker entry after a miss. Later beats carry the same descriptor, rebuilt from the
// header bytes kept from the first beat, because the output fields are zero while out_valid
// is low. A skid register behind the output register takes the beat that moves while the
// output stalls, so the pipeline moves on the skid's registered state and out_ready only
// selects what the output register loads.
module psp_desc_build #(
  parameter int TRACKER_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // head of the realigner's buffer
  input  logic         head_valid,
  input  logic         head_sop,
  input  logic [511:0] head_data,
  input  logic [5:0]   head_offset,
  input  logic         head_start,

  // stage register of the realigner
  input  logic         stage_sop,
  input  logic         stage_eop,
  input  logic [5:0]   stage_out_empty,
  input  logic [34:0]  stage_context,
  input  logic         stage_move,
  input  logic [511:0] shifted_data,
  output logic         out_free,

  // keys
  input  logic         key_data_valid,
  input  logic [255:0] key_data,
  input  logic [255:0] tracker_key,
  output logic [$clog2(TRACKER_DEPTH)-1:0] tracker_key_select,

  // packet output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_empty,
  output logic [511:0] out_desc,

  output logic         packet_depart,
  output logic         depart_release,
  output logic [$clog2(TRACKER_DEPTH)-1:0] depart_entry,

  output logic         evt_packet,
  output logic         evt_error
);

  import psp_pkg::*;

  localparam int TRACKER_BITS = $clog2(TRACKER_DEPTH);
  localparam int ERROR_LSB = 0;
  localparam int SHIFT_LSB = 4;
  localparam int OFFSET_LSB = 8;
  localparam int ENC_START_LSB = 15;
  localparam int HIT_BIT = 24;
  localparam int KEY_REF_LSB = 26;
  localparam int GENERATION_BIT = 34;

  logic [5:0]   rotate_amount;
  logic [439:0] rotate32;
  logic [311:0] rotate16;
  logic [247:0] rotate8;
  logic [215:0] rotate4;
  logic [199:0] rotate2;
  logic [191:0] rotated;
  logic [191:0] first_rotated;
  logic [191:0] second_rotated;
  logic [191:0] header;
  logic [191:0] header_source;
  logic [23:0]  in_first_beat;
  logic [6:0]   packet_offset;
  logic [16:0]  unused_header_bits;

  logic [255:0] key_hold;
  logic [255:0] packet_key;
  logic [255:0] desc_key;
  logic [255:0] desc_upper;
  logic [3:0]   packet_error;
  logic [3:0]   packet_shift;
  logic [7:0]   psp_offset;
  logic [8:0]   enc_offset;
  logic         out_take;
  logic         out_hold;
  logic         beat_release;
  logic [TRACKER_BITS-1:0] beat_entry;
  logic [511:0] beat_desc;
  logic [5:0]   beat_empty;

  // skid register
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [5:0]   skid_empty;
  logic [511:0] skid_desc;
  logic         skid_release;
  logic [TRACKER_BITS-1:0] skid_entry;

  // next content of the output register
  logic         next_valid;
  logic [511:0] next_data;
  logic         next_sop;
  logic         next_eop;
  logic [5:0]   next_empty;
  logic [511:0] next_desc;
  logic         next_release;
  logic [TRACKER_BITS-1:0] next_entry;
  logic         out_release;
  logic [TRACKER_BITS-1:0] out_entry;
  logic         packet_ok;
  logic         context_hit;
  logic         context_error_ok;
  logic [3:0]   context_error;
  logic         context_generation;
  logic [63:0]  byte_used;
  logic [511:0] beat_data;

  // rotator on the head of the buffer
  assign rotate_amount = head_offset;

  for (genvar i = 0; i < 55; i++) begin : g_rotate32
    assign rotate32[8*i +: 8] = rotate_amount[5] ? head_data[8*((i + 32) % 64) +: 8] : head_data[8*i +: 8];
  end

  for (genvar i = 0; i < 39; i++) begin : g_rotate16
    assign rotate16[8*i +: 8] = rotate_amount[4] ? rotate32[8*(i + 16) +: 8] : rotate32[8*i +: 8];
  end

  for (genvar i = 0; i < 31; i++) begin : g_rotate8
    assign rotate8[8*i +: 8] = rotate_amount[3] ? rotate16[8*(i + 8) +: 8] : rotate16[8*i +: 8];
  end

  for (genvar i = 0; i < 27; i++) begin : g_rotate4
    assign rotate4[8*i +: 8] = rotate_amount[2] ? rotate8[8*(i + 4) +: 8] : rotate8[8*i +: 8];
  end

  for (genvar i = 0; i < 25; i++) begin : g_rotate2
    assign rotate2[8*i +: 8] = rotate_amount[1] ? rotate4[8*(i + 2) +: 8] : rotate4[8*i +: 8];
  end

  for (genvar i = 0; i < 24; i++) begin : g_rotate1
    assign rotated[8*i +: 8] = rotate_amount[0] ? rotate2[8*(i + 1) +: 8] : rotate2[8*i +: 8];
  end

  // Beat 0's rotation is replaced by the packet's header bytes once the first beat has left.
  // The next packet's beat 0 comes only after this packet's last beat has left the stage.
  always_ff @(posedge core_clk) begin
    if (head_start) begin
      first_rotated <= rotated;
    end else if (stage_move & stage_sop) begin
      first_rotated <= header;
    end
  end

  // header bytes p to p+23 when the first beat moves to the output
  assign second_rotated = (head_valid & ~head_sop) ? rotated : 192'd0;
  assign header_source = stage_sop ? header : first_rotated;
  assign packet_offset = stage_context[OFFSET_LSB +: 7];

  for (genvar i = 0; i < 24; i++) begin : g_header
    assign in_first_beat[i] = ({1'b0, packet_offset[5:0]} + 7'(i)) < 7'd64;
    assign header[8*i +: 8] = packet_offset[6]
                            ? (in_first_beat[i] ? second_rotated[8*i +: 8] : 8'd0)
                            : (in_first_beat[i] ? first_rotated[8*i +: 8] : second_rotated[8*i +: 8]);
  end

  // extension length, crypt offset and the fixed bit are checked at the input only
  assign unused_header_bits = header_source[24:8];

  // key of the packet
  always_ff @(posedge core_clk) begin
    if (key_data_valid) begin
      key_hold <= key_data;
    end
  end

  assign context_error = stage_context[ERROR_LSB +: 4];
  assign context_hit = stage_context[HIT_BIT];
  assign context_error_ok = context_error == ERR_OK;
  assign context_generation = stage_context[GENERATION_BIT];
  assign tracker_key_select = stage_context[KEY_REF_LSB +: TRACKER_BITS];
  assign packet_key = context_hit ? (key_data_valid ? key_data : key_hold) : tracker_key;
  assign desc_key = context_error_ok ? packet_key : 256'd0;

  // upper half of the descriptor
  assign packet_error = context_error;
  assign packet_shift = stage_context[SHIFT_LSB +: 4];
  assign psp_offset = {1'b0, packet_offset} + {4'd0, packet_shift};
  assign enc_offset = stage_context[ENC_START_LSB +: 9] + {5'd0, packet_shift};
  assign packet_ok = context_error_ok;

  always_comb begin
    desc_upper = 256'd0;
    desc_upper[DESC_ERROR_LSB - 256 +: 4] = packet_error;
    if (packet_ok) begin
      desc_upper[DESC_IV_LSB - 256 +: 64] = {header_source[71:64], header_source[79:72], header_source[87:80], header_source[95:88],
                                             header_source[103:96], header_source[111:104], header_source[119:112], header_source[127:120]};
      desc_upper[DESC_SPI_LSB - 256 +: 32] = {header_source[39:32], header_source[47:40], header_source[55:48], header_source[63:56]};
      if (header_source[25]) begin
        desc_upper[DESC_COOKIE_LSB - 256 +: 64] = {header_source[135:128], header_source[143:136], header_source[151:144], header_source[159:152],
                                                   header_source[167:160], header_source[175:168], header_source[183:176], header_source[191:184]};
      end
      desc_upper[DESC_NEXT_HEADER_LSB - 256 +: 8] = header_source[7:0];
      desc_upper[DESC_VERSION_LSB - 256 +: 4] = header_source[29:26];
      desc_upper[DESC_COOKIE_PRESENT - 256] = header_source[25];
      desc_upper[DESC_S - 256] = header_source[31];
      desc_upper[DESC_D - 256] = header_source[30];
      desc_upper[DESC_SHIFT_LSB - 256 +: 4] = packet_shift;
      desc_upper[DESC_PSP_OFFSET_LSB - 256 +: 8] = psp_offset;
      desc_upper[DESC_ENC_OFFSET_LSB - 256 +: 9] = enc_offset;
      desc_upper[DESC_KEY_GEN - 256] = context_generation;
      desc_upper[DESC_SLOT - 256] = header_source[39];
      desc_upper[DESC_HIT - 256] = context_hit;
    end
  end

  // unused bytes of the last beat are zero
  for (genvar i = 0; i < 64; i++) begin : g_byte_used
    assign byte_used[i] = ~stage_eop | (({1'b0, stage_out_empty} + 7'(i)) < 7'd64);
    assign beat_data[8*i +: 8] = byte_used[i] ? shifted_data[8*i +: 8] : 8'd0;
  end

  // beat leaving the stage, with what its departure needs
  assign beat_empty = stage_eop ? stage_out_empty : 6'd0;
  assign beat_desc = {desc_upper, desc_key};
  assign beat_release = ~context_hit & (context_error_ok | (context_error >= ERR_LENGTH));
  assign beat_entry = stage_context[KEY_REF_LSB +: TRACKER_BITS];

  // The stage may move whenever the skid register is empty. The skid is filled only while the
  // output register holds a beat, and it is emptied first when that beat is taken.
  assign out_free = ~skid_valid;
  assign out_take = out_valid & out_ready;
  assign out_hold = out_valid & ~out_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= out_hold & (skid_valid | stage_move);
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_move) begin
      skid_data <= beat_data;
      skid_sop <= stage_sop;
      skid_eop <= stage_eop;
      skid_empty <= beat_empty;
      skid_desc <= beat_desc;
      skid_release <= beat_release;
      skid_entry <= beat_entry;
    end
  end

  // next output beat, zero when there is none
  always_comb begin
    if (skid_valid) begin
      next_valid = 1'b1;
      next_data = skid_data;
      next_sop = skid_sop;
      next_eop = skid_eop;
      next_empty = skid_empty;
      next_desc = skid_desc;
      next_release = skid_release;
      next_entry = skid_entry;
    end else if (stage_move) begin
      next_valid = 1'b1;
      next_data = beat_data;
      next_sop = stage_sop;
      next_eop = stage_eop;
      next_empty = beat_empty;
      next_desc = beat_desc;
      next_release = beat_release;
      next_entry = beat_entry;
    end else begin
      next_valid = 1'b0;
      next_data = 512'd0;
      next_sop = 1'b0;
      next_eop = 1'b0;
      next_empty = 6'd0;
      next_desc = 512'd0;
      next_release = 1'b0;
      next_entry = '0;
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 512'd0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_empty <= 6'd0;
      out_desc <= 512'd0;
    end else if (~out_hold) begin
      out_valid <= next_valid;
      out_data <= next_data;
      out_sop <= next_sop;
      out_eop <= next_eop;
      out_empty <= next_empty;
      out_desc <= next_desc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (~out_hold) begin
      out_release <= next_release;
      out_entry <= next_entry;
    end
  end

  // Departures are registered, so out_ready reaches no counter or pin behind the output. A
  // record thus stays live, and its cache entry pinned, for one cycle after the last beat left.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      packet_depart <= 1'b0;
    end else begin
      packet_depart <= out_take & out_eop;
    end
  end

  always_ff @(posedge core_clk) begin
    depart_release <= out_release;
    depart_entry <= out_entry;
  end

  // events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evt_packet <= 1'b0;
      evt_error <= 1'b0;
    end else begin
      evt_packet <= out_take & out_sop;
      evt_error <= out_take & out_sop & (out_desc[DESC_ERROR_LSB +: 4] != ERR_OK);
    end
  end

endmodule
