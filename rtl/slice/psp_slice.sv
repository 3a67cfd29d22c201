// One receive stream of Dawlish-PSP.
// A packet is written into the hold buffer while its header is extracted, checked and looked
// up in the key cache. Its record then waits in the packet queue, and when it reaches the head
// its beats are read back, realigned and sent with the descriptor beside them, in arrival
// order. Misses are merged in the tracker, which requests keys from the top.
module psp_slice #(
  parameter int TRACKER_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_empty,
  input  logic [6:0]   in_psp_offset,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_empty,
  output logic [511:0] out_desc,

  output logic         key_req_valid,
  input  logic         key_req_ready,
  output logic [31:0]  key_req_spi,
  output logic         key_req_gen,

  input  logic         key_fill_valid,
  input  logic [31:0]  key_fill_spi,
  input  logic         key_fill_gen,
  input  logic         key_fill_err,
  input  logic [255:0] key_fill_key,

  input  logic [1:0]   cfg_slot_gen,
  input  logic [1:0]   cfg_slot_valid,
  input  logic [15:0]  cfg_version_mask,
  input  logic         cfg_cookie_allowed,
  input  logic         cfg_cookie_required,

  output logic         evt_packet,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_error,
  output logic [1:0]   sts_gen_busy,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import psp_pkg::*;

  localparam int TRACKER_BITS = $clog2(TRACKER_DEPTH);
  localparam int TOKEN_DEPTH = 6;

  logic         reset_n;

  // broadcast, registered at the slice's edge
  logic         fill_valid;
  logic [31:0]  fill_spi;
  logic         fill_generation;
  logic         fill_error;
  logic [255:0] fill_key;

  // configuration, registered at the slice's edge
  logic [1:0]   slot_generation;
  logic [1:0]   slot_valid;
  logic [15:0]  version_mask;
  logic         cookie_allowed;
  logic         cookie_required;

  // input stage
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_eop;
  logic [5:0]   beat_empty;
  logic [6:0]   beat_offset;
  logic [7:0]   beat_number;
  logic         length_valid;
  logic [5:0]   length_queue_index;
  logic [7:0]   length_beats;
  logic [5:0]   length_empty;
  logic [2:0]   current_beats;

  // header path
  logic         header_valid;
  logic [63:0]  header_bytes;
  logic [6:0]   header_offset;
  logic         header_early_eop;
  logic [7:0]   header_early_length;
  logic [31:0]  header_spi;
  logic [7:0]   header_index0;
  logic [7:0]   header_index1;
  logic         token_valid;
  logic [3:0]   token_error;
  logic [31:0]  token_spi;
  logic [7:0]   token_index0;
  logic [7:0]   token_index1;
  logic [6:0]   token_offset;
  logic [8:0]   token_enc_start;

  // lookup
  logic         lookup_issue;
  logic         issue_generation;
  logic         tracker_room;
  logic         lookup_miss;
  logic [TRACKER_BITS-1:0] lookup_entry;
  logic         outcome_valid;
  logic         outcome_hit;
  logic         outcome_miss;
  logic         outcome_bank;
  logic [7:0]   outcome_key_ref;
  logic         outcome_generation;
  logic         key_read_valid;
  logic         key_data_valid;
  logic [255:0] key_data;
  logic         cache_busy;
  logic [7:0]   pin_index0;
  logic [7:0]   pin_index1;
  logic         pinned0;
  logic         pinned1;
  logic         scrub_done;
  logic [1:0]   cache_generation_busy;
  logic [1:0]   tracker_generation_busy;
  logic [TRACKER_DEPTH-1:0] tracker_filled;
  logic [TRACKER_DEPTH-1:0] tracker_key_error;
  logic [TRACKER_BITS-1:0]  tracker_key_select;
  logic [255:0] tracker_key;

  // read side
  logic         read_ready;
  logic         read_request;
  logic         read_data_valid;
  logic [511:0] read_data;
  logic [1:0]   buffer_count;
  logic         buffer_pop;
  logic         tag_sop;
  logic         tag_last;
  logic         tag_extra;
  logic [5:0]   tag_out_empty;
  logic [3:0]   context_error;
  logic [3:0]   context_shift;
  logic [6:0]   context_offset;
  logic [8:0]   context_enc_start;
  logic         context_hit;
  logic         context_bank;
  logic [7:0]   context_key_ref;
  logic         context_generation;
  logic [34:0]  tag_context;
  logic         head_valid;
  logic         head_sop;
  logic [511:0] head_data;
  logic [5:0]   head_offset;
  logic         key_read_bank;
  logic [7:0]   key_read_index;
  logic         head_start;
  logic         out_free;
  logic         stage_sop;
  logic         stage_eop;
  logic [5:0]   stage_out_empty;
  logic [34:0]  stage_context;
  logic         stage_move;
  logic [511:0] shifted_data;
  logic         packet_depart;
  logic         depart_release;
  logic [TRACKER_BITS-1:0] depart_entry;
  logic         unused_scan;
  logic [11:0]  unused_header_bits;

  // scan mode holds the internal reset inactive
  assign reset_n = rst_n | scan_mode;

  // Scan chains are stitched in the layout, and scan_en reaches only the inserted clock gates.
  assign scan_out = 8'd0;
  assign unused_scan = ^{scan_in, scan_en};

  // next header, S, D and the reserved bits are not checked
  assign unused_header_bits = {header_bytes[7:0], header_bytes[31:30], header_bytes[23:22]};

  // The configuration is static in normal use. Registering it here keeps the top's wiring out
  // of the SRAM address paths. These copies have no reset, so that a reset of the slice alone
  // does not look like a change of generation.
  always_ff @(posedge core_clk) begin
    slot_generation <= cfg_slot_gen;
    slot_valid <= cfg_slot_valid;
    version_mask <= cfg_version_mask;
    cookie_allowed <= cfg_cookie_allowed;
    cookie_required <= cfg_cookie_required;
  end

  // The top's broadcast register drives all four slices over long wires, so the broadcast is
  // registered at the pins before any logic sees it. The interface's rules for broadcasts are
  // counted in cycles and leave room for this cycle. The data registers need no enable, because
  // nothing reads them without fill_valid.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= key_fill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_spi <= key_fill_spi;
    fill_generation <= key_fill_gen;
    fill_error <= key_fill_err;
    fill_key <= key_fill_key;
  end

  psp_in_stage #(
    .TOKEN_DEPTH (TOKEN_DEPTH)
  ) u_in_stage (
    .core_clk           (core_clk),
    .rst_n              (reset_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_sop             (in_sop),
    .in_eop             (in_eop),
    .in_empty           (in_empty),
    .in_psp_offset      (in_psp_offset),
    .scrub_done         (scrub_done),
    .lookup_issue       (lookup_issue),
    .beat_read          (read_request),
    .packet_depart      (packet_depart),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_eop           (beat_eop),
    .beat_empty         (beat_empty),
    .beat_offset        (beat_offset),
    .beat_number        (beat_number),
    .length_valid       (length_valid),
    .length_queue_index (length_queue_index),
    .length_beats       (length_beats),
    .length_empty       (length_empty),
    .current_beats      (current_beats)
  );

  psp_hdr_extract u_hdr_extract (
    .core_clk            (core_clk),
    .rst_n               (reset_n),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_eop            (beat_eop),
    .beat_empty          (beat_empty),
    .beat_offset         (beat_offset),
    .beat_number         (beat_number),
    .header_valid        (header_valid),
    .header_bytes        (header_bytes),
    .header_offset       (header_offset),
    .header_early_eop    (header_early_eop),
    .header_early_length (header_early_length)
  );

  assign header_spi = {header_bytes[39:32], header_bytes[47:40], header_bytes[55:48], header_bytes[63:56]};

  psp_spi_hash u_spi_hash (
    .spi    (header_spi),
    .index0 (header_index0),
    .index1 (header_index1)
  );

  psp_hdr_check #(
    .TOKEN_DEPTH (TOKEN_DEPTH)
  ) u_hdr_check (
    .core_clk            (core_clk),
    .rst_n               (reset_n),
    .header_valid        (header_valid),
    .header_ext_length   (header_bytes[15:8]),
    .header_crypt_offset (header_bytes[21:16]),
    .header_flags        (header_bytes[29:24]),
    .header_spi          (header_spi),
    .header_offset       (header_offset),
    .header_early_eop    (header_early_eop),
    .header_early_length (header_early_length),
    .header_index0       (header_index0),
    .header_index1       (header_index1),
    .cfg_version_mask    (version_mask),
    .cfg_cookie_allowed  (cookie_allowed),
    .cfg_cookie_required (cookie_required),
    .token_pop           (lookup_issue),
    .token_valid         (token_valid),
    .token_error         (token_error),
    .token_spi           (token_spi),
    .token_index0        (token_index0),
    .token_index1        (token_index1),
    .token_offset        (token_offset),
    .token_enc_start     (token_enc_start)
  );

  psp_key_cache u_key_cache (
    .core_clk           (core_clk),
    .rst_n              (reset_n),
    .token_valid        (token_valid),
    .token_error        (token_error),
    .token_spi          (token_spi),
    .token_index0       (token_index0),
    .token_index1       (token_index1),
    .lookup_issue       (lookup_issue),
    .issue_generation   (issue_generation),
    .tracker_room       (tracker_room),
    .lookup_miss        (lookup_miss),
    .tracker_entry      (8'(lookup_entry)),
    .outcome_valid      (outcome_valid),
    .outcome_hit        (outcome_hit),
    .outcome_miss       (outcome_miss),
    .outcome_bank       (outcome_bank),
    .outcome_key_ref    (outcome_key_ref),
    .outcome_generation (outcome_generation),
    .evt_hit            (evt_hit),
    .evt_miss           (evt_miss),
    .key_read_valid     (key_read_valid),
    .key_read_bank      (key_read_bank),
    .key_read_index     (key_read_index),
    .key_data_valid     (key_data_valid),
    .key_data           (key_data),
    .fill_valid         (fill_valid),
    .fill_spi           (fill_spi),
    .fill_generation    (fill_generation),
    .fill_error         (fill_error),
    .fill_key           (fill_key),
    .cache_busy         (cache_busy),
    .pin_index0         (pin_index0),
    .pin_index1         (pin_index1),
    .pinned0            (pinned0),
    .pinned1            (pinned1),
    .cfg_slot_gen       (slot_generation),
    .cfg_slot_valid     (slot_valid),
    .scrub_done         (scrub_done),
    .generation_busy    (cache_generation_busy)
  );

  psp_miss_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_miss_tracker (
    .core_clk         (core_clk),
    .rst_n            (reset_n),
    .issue            (lookup_issue & (token_error == ERR_OK)),
    .issue_spi        (token_spi),
    .issue_generation (issue_generation),
    .room             (tracker_room),
    .lookup_miss      (lookup_miss),
    .lookup_entry     (lookup_entry),
    .fill_valid       (fill_valid),
    .fill_spi         (fill_spi),
    .fill_generation  (fill_generation),
    .fill_error       (fill_error),
    .fill_key         (fill_key),
    .cache_busy       (cache_busy),
    .filled           (tracker_filled),
    .key_error        (tracker_key_error),
    .key_select       (tracker_key_select),
    .key              (tracker_key),
    .depart           (packet_depart & depart_release),
    .depart_entry     (depart_entry),
    .key_req_valid    (key_req_valid),
    .key_req_ready    (key_req_ready),
    .key_req_spi      (key_req_spi),
    .key_req_gen      (key_req_gen),
    .cfg_slot_gen     (slot_generation),
    .generation_busy  (tracker_generation_busy)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sts_gen_busy <= 2'b00;
    end else begin
      sts_gen_busy <= cache_generation_busy | tracker_generation_busy;
    end
  end

  psp_pkt_queue #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_pkt_queue (
    .core_clk           (core_clk),
    .rst_n              (reset_n),
    .lookup_issue       (lookup_issue),
    .issue_error        (token_error),
    .issue_offset       (token_offset),
    .issue_enc_start    (token_enc_start),
    .outcome_valid      (outcome_valid),
    .outcome_hit        (outcome_hit),
    .outcome_miss       (outcome_miss),
    .outcome_bank       (outcome_bank),
    .outcome_key_ref    (outcome_key_ref),
    .outcome_generation (outcome_generation),
    .length_valid       (length_valid),
    .length_queue_index (length_queue_index),
    .length_beats       (length_beats),
    .length_empty       (length_empty),
    .current_beats      (current_beats),
    .tracker_filled     (tracker_filled),
    .tracker_key_error  (tracker_key_error),
    .read_ready         (read_ready),
    .read_request       (read_request),
    .read_data_valid    (read_data_valid),
    .buffer_count       (buffer_count),
    .buffer_pop         (buffer_pop),
    .tag_sop            (tag_sop),
    .tag_last           (tag_last),
    .tag_extra          (tag_extra),
    .tag_out_empty      (tag_out_empty),
    .context_error      (context_error),
    .context_shift      (context_shift),
    .context_offset     (context_offset),
    .context_enc_start  (context_enc_start),
    .context_hit        (context_hit),
    .context_bank       (context_bank),
    .context_key_ref    (context_key_ref),
    .context_generation (context_generation),
    .packet_depart      (packet_depart),
    .pin_index0         (pin_index0),
    .pin_index1         (pin_index1),
    .pinned0            (pinned0),
    .pinned1            (pinned1)
  );

  psp_hold_buffer u_hold_buffer (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .write_valid     (beat_valid),
    .write_data      (beat_data),
    .read_ready      (read_ready),
    .read_request    (read_request),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  // packet context carried beside its beats
  assign tag_context = {context_generation, context_key_ref, context_bank, context_hit,
                        context_enc_start, context_offset, context_shift, context_error};

  psp_realign u_realign (
    .core_clk        (core_clk),
    .rst_n           (reset_n),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .tag_sop         (tag_sop),
    .tag_last        (tag_last),
    .tag_extra       (tag_extra),
    .tag_out_empty   (tag_out_empty),
    .tag_context     (tag_context),
    .buffer_count    (buffer_count),
    .buffer_pop      (buffer_pop),
    .head_valid      (head_valid),
    .head_sop        (head_sop),
    .head_data       (head_data),
    .head_offset     (head_offset),
    .head_start      (head_start),
    .key_read_valid  (key_read_valid),
    .key_read_bank   (key_read_bank),
    .key_read_index  (key_read_index),
    .out_free        (out_free),
    .stage_sop       (stage_sop),
    .stage_eop       (stage_eop),
    .stage_out_empty (stage_out_empty),
    .stage_context   (stage_context),
    .stage_move      (stage_move),
    .shifted_data    (shifted_data)
  );

  psp_desc_build #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_desc_build (
    .core_clk           (core_clk),
    .rst_n              (reset_n),
    .head_valid         (head_valid),
    .head_sop           (head_sop),
    .head_data          (head_data),
    .head_offset        (head_offset),
    .head_start         (head_start),
    .stage_sop          (stage_sop),
    .stage_eop          (stage_eop),
    .stage_out_empty    (stage_out_empty),
    .stage_context      (stage_context),
    .stage_move         (stage_move),
    .shifted_data       (shifted_data),
    .out_free           (out_free),
    .key_data_valid     (key_data_valid),
    .key_data           (key_data),
    .tracker_key        (tracker_key),
    .tracker_key_select (tracker_key_select),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_sop            (out_sop),
    .out_eop            (out_eop),
    .out_empty          (out_empty),
    .out_desc           (out_desc),
    .packet_depart      (packet_depart),
    .depart_release     (depart_release),
    .depart_entry       (depart_entry),
    .evt_packet         (evt_packet),
    .evt_error          (evt_error)
  );

endmodule
