// Packet queue: one narrow record per packet from its lookup outcome until it has left.
// Records are written in arrival order and copied one at a time into the head register.
// The head starts when its error is final (last beat in, or the beat that holds byte e+15)
// and, after a miss, when its tracker entry has the key. The reader then asks the hold buffer
// for the packet's beats one per cycle while the realigner has room, and tags each beat.
// A record stays live until the cycle after its packet's last beat has left, so that a cache
// entry it hit stays pinned.
module psp_pkt_queue #(
  parameter int TRACKER_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // token fields at the lookup issue
  input  logic         lookup_issue,
  input  logic [3:0]   issue_error,
  input  logic [6:0]   issue_offset,
  input  logic [8:0]   issue_enc_start,

  // lookup outcome, in the cycle after the issue
  input  logic         outcome_valid,
  input  logic         outcome_hit,
  input  logic         outcome_miss,
  input  logic         outcome_bank,
  input  logic [7:0]   outcome_key_ref,
  input  logic         outcome_generation,

  // packet length at the last beat
  input  logic         length_valid,
  input  logic [5:0]   length_queue_index,
  input  logic [7:0]   length_beats,
  input  logic [5:0]   length_empty,
  input  logic [2:0]   current_beats,

  input  logic [TRACKER_DEPTH-1:0] tracker_filled,
  input  logic [TRACKER_DEPTH-1:0] tracker_key_error,

  // hold buffer reads
  input  logic         read_ready,
  output logic         read_request,
  input  logic         read_data_valid,
  input  logic [1:0]   buffer_count,
  input  logic         buffer_pop,

  // tags of the beat read in the previous cycle
  output logic         tag_sop,
  output logic         tag_last,
  output logic         tag_extra,
  output logic [5:0]   tag_out_empty,
  output logic [3:0]   context_error,
  output logic [3:0]   context_shift,
  output logic [6:0]   context_offset,
  output logic [8:0]   context_enc_start,
  output logic         context_hit,
  output logic         context_bank,
  output logic [7:0]   context_key_ref,
  output logic         context_generation,

  input  logic         packet_depart,

  // pinned cache entries
  input  logic [7:0]   pin_index0,
  input  logic [7:0]   pin_index1,
  output logic         pinned0,
  output logic         pinned1
);

  import psp_pkg::*;

  localparam int TRACKER_BITS = $clog2(TRACKER_DEPTH);

  // token fields waiting for their outcome
  logic [3:0]  pipe_error;
  logic [6:0]  pipe_offset;
  logic [8:0]  pipe_enc_start;

  // record array
  logic [2:0]  record_error [64];
  logic [6:0]  record_offset [64];
  logic [8:0]  record_enc_start [64];
  logic        record_hit [64];
  logic        record_bank [64];
  logic [7:0]  record_key_ref [64];
  logic        record_generation [64];
  logic [7:0]  record_beats [64];
  logic [5:0]  record_empty [64];
  logic [63:0] record_eop_seen;
  logic [63:0] record_live;
  logic [5:0]  tail_pointer;
  logic [5:0]  load_pointer;
  logic [5:0]  free_pointer;
  logic [6:0]  unloaded_count;

  // head register
  logic        head_valid;
  logic        head_fresh;
  logic [5:0]  head_index;
  logic [3:0]  head_error;
  logic [6:0]  head_offset;
  logic [8:0]  head_enc_start;
  logic        head_hit;
  logic        head_wait_key;
  logic        head_bank;
  logic [7:0]  head_key_ref;
  logic        head_generation;
  logic        head_eop_seen;
  logic [7:0]  head_beats;
  logic [5:0]  head_empty;
  logic        head_length_ok;
  logic        head_length_error;

  logic        head_load;
  logic        head_bypass;
  logic        head_event;
  logic        load_event;
  logic [3:0]  load_error;
  logic [6:0]  load_offset;
  logic [8:0]  load_enc_start;
  logic        load_hit;
  logic        load_wait_key;
  logic        load_bank;
  logic [7:0]  load_key_ref;
  logic        load_generation;
  logic        load_eop_seen;
  logic [7:0]  load_beats;
  logic [5:0]  load_empty;
  logic [9:0]  load_need_bytes;
  logic [13:0] load_length;
  logic        load_length_ok;
  logic        load_length_error;
  logic [9:0]  head_need_bytes;
  logic [13:0] head_length;
  logic        head_length_ok_now;
  logic        head_length_error_now;
  logic        head_key_ok;
  logic        head_key_error;
  logic        head_ready;
  logic        start;
  logic [3:0]  start_error;
  logic [3:0]  start_shift;
  logic        start_eop_seen;
  logic [7:0]  start_beats;
  logic [5:0]  start_empty;

  // reader
  logic        reader_active;
  logic [5:0]  reader_index;
  logic [7:0]  reader_issued;
  logic        reader_eop_seen;
  logic [7:0]  reader_beats;
  logic [5:0]  reader_empty;
  logic        reader_event;
  logic        credit_ok;
  logic [2:0]  buffer_load;
  logic        read_last;
  logic [3:0]  read_shift;
  logic [5:0]  read_empty;

  // pins
  logic [63:0] pin_match;
  logic [63:0] pin_match_last;
  logic [63:0] pin_bank;

  // token fields follow the lookup
  always_ff @(posedge core_clk) begin
    if (lookup_issue) begin
      pipe_error <= issue_error;
      pipe_offset <= issue_offset;
      pipe_enc_start <= issue_enc_start;
    end
  end

  // record fields written at the outcome
  always_ff @(posedge core_clk) begin
    if (outcome_valid) begin
      record_error[tail_pointer] <= pipe_error[2:0];
      record_offset[tail_pointer] <= pipe_offset;
      record_enc_start[tail_pointer] <= pipe_enc_start;
      record_hit[tail_pointer] <= outcome_hit;
      record_bank[tail_pointer] <= outcome_bank;
      record_key_ref[tail_pointer] <= outcome_key_ref;
      record_generation[tail_pointer] <= outcome_generation;
    end
  end

  // length fields written at the last beat
  always_ff @(posedge core_clk) begin
    if (length_valid) begin
      record_beats[length_queue_index] <= length_beats;
      record_empty[length_queue_index] <= length_empty;
    end
  end

  // pointers, live and eop flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail_pointer <= 6'd0;
      load_pointer <= 6'd0;
      free_pointer <= 6'd0;
      unloaded_count <= 7'd0;
      record_eop_seen <= 64'd0;
      record_live <= 64'd0;
    end else begin
      if (outcome_valid) begin
        tail_pointer <= tail_pointer + 6'd1;
        record_live[tail_pointer] <= outcome_hit;
      end
      if (head_load) begin
        load_pointer <= load_pointer + 6'd1;
      end
      unloaded_count <= unloaded_count + {6'd0, outcome_valid} - {6'd0, head_load};
      if (length_valid) begin
        record_eop_seen[length_queue_index] <= 1'b1;
      end
      if (packet_depart) begin
        free_pointer <= free_pointer + 6'd1;
        record_live[free_pointer] <= 1'b0;
        record_eop_seen[free_pointer] <= 1'b0;
      end
    end
  end

  // head register, loaded straight from the outcome when the queue is empty
  assign head_load = (~head_valid | start) & ((unloaded_count != 7'd0) | outcome_valid);
  assign head_bypass = unloaded_count == 7'd0;
  assign load_event = length_valid & (length_queue_index == load_pointer);
  assign head_event = length_valid & (length_queue_index == head_index);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (start) begin
        head_valid <= 1'b0;
      end
      head_fresh <= head_event & ~head_load & ~head_length_ok;
    end
  end

  always_comb begin
    if (head_bypass) begin
      load_error = pipe_error;
      load_offset = pipe_offset;
      load_enc_start = pipe_enc_start;
      load_hit = outcome_hit;
      load_wait_key = outcome_miss;
      load_bank = outcome_bank;
      load_key_ref = outcome_key_ref;
      load_generation = outcome_generation;
    end else begin
      load_error = {1'b0, record_error[load_pointer]};
      load_offset = record_offset[load_pointer];
      load_enc_start = record_enc_start[load_pointer];
      load_hit = record_hit[load_pointer];
      load_wait_key = ~record_hit[load_pointer] & (record_error[load_pointer] == 3'd0);
      load_bank = record_bank[load_pointer];
      load_key_ref = record_key_ref[load_pointer];
      load_generation = record_generation[load_pointer];
    end
  end

  assign load_eop_seen = load_event | record_eop_seen[load_pointer];
  assign load_beats = load_event ? length_beats : record_beats[load_pointer];
  assign load_empty = load_event ? length_empty : record_empty[load_pointer];

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_index <= load_pointer;
      head_error <= load_error;
      head_offset <= load_offset;
      head_enc_start <= load_enc_start;
      head_hit <= load_hit;
      head_wait_key <= load_wait_key;
      head_bank <= load_bank;
      head_key_ref <= load_key_ref;
      head_generation <= load_generation;
      head_eop_seen <= load_eop_seen;
      head_beats <= load_beats;
      head_empty <= load_empty;
    end else if (head_event) begin
      head_eop_seen <= 1'b1;
      head_beats <= length_beats;
      head_empty <= length_empty;
    end
  end

  // Length checks are registered. A head whose last beat arrives after it was loaded waits
  // one cycle for them, unless its full beats already reach past the encrypted region's first
  // 16 bytes, when no length error can follow. Both candidates are ready before the late load
  // decision.
  assign load_need_bytes = {1'b0, load_enc_start} + 10'd16;
  assign load_length = {load_beats, 6'd0} - {8'd0, load_empty};
  assign load_length_ok = load_eop_seen | ({1'b0, current_beats, 6'd0} >= load_need_bytes);
  assign load_length_error = load_eop_seen & (load_length < {4'd0, load_need_bytes});
  assign head_need_bytes = {1'b0, head_enc_start} + 10'd16;
  assign head_length = {head_beats, 6'd0} - {8'd0, head_empty};
  assign head_length_ok_now = head_eop_seen | ({1'b0, current_beats, 6'd0} >= head_need_bytes);
  assign head_length_error_now = head_eop_seen & (head_length < {4'd0, head_need_bytes});

  always_ff @(posedge core_clk) begin
    head_length_ok <= head_load ? load_length_ok : head_length_ok_now;
    head_length_error <= head_load ? load_length_error : head_length_error_now;
  end

  // start of the head packet, with the read of its first beat
  assign head_key_ok = ~head_wait_key | tracker_filled[head_key_ref[TRACKER_BITS-1:0]];
  assign head_key_error = head_wait_key & tracker_key_error[head_key_ref[TRACKER_BITS-1:0]];
  assign head_ready = head_valid & ~head_fresh & ((head_error != ERR_OK) | head_length_ok) & head_key_ok;

  assign buffer_load = {1'b0, buffer_count} + {2'd0, read_data_valid};
  assign credit_ok = (buffer_load <= 3'd2) | ((buffer_load == 3'd3) & buffer_pop);

  assign start = ~reader_active & head_ready & read_ready & credit_ok;
  assign read_request = (reader_active | head_ready) & read_ready & credit_ok;

  always_comb begin
    if (head_error != ERR_OK) begin
      start_error = head_error;
    end else if (head_length_error) begin
      start_error = ERR_LENGTH;
    end else if (head_key_error) begin
      start_error = ERR_KEY;
    end else begin
      start_error = ERR_OK;
    end
  end

  assign start_shift = (start_error == ERR_OK) ? (4'd0 - head_enc_start[3:0]) : 4'd0;
  assign start_eop_seen = head_eop_seen | head_event;
  assign start_beats = head_event ? length_beats : head_beats;
  assign start_empty = head_event ? length_empty : head_empty;

  // reader state
  assign reader_event = length_valid & (length_queue_index == reader_index);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
    end else begin
      if (read_request) begin
        reader_active <= ~read_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      reader_index <= head_index;
      reader_issued <= 8'd1;
      reader_eop_seen <= start_eop_seen;
      reader_beats <= start_beats;
      reader_empty <= start_empty;
      context_error <= start_error;
      context_shift <= start_shift;
      context_offset <= head_offset;
      context_enc_start <= head_enc_start;
      context_hit <= head_hit;
      context_bank <= head_bank;
      context_key_ref <= head_key_ref;
      context_generation <= head_generation;
    end else begin
      if (read_request) begin
        reader_issued <= reader_issued + 8'd1;
      end
      if (reader_event) begin
        reader_eop_seen <= 1'b1;
        reader_beats <= length_beats;
        reader_empty <= length_empty;
      end
    end
  end

  // tags of each read
  always_comb begin
    if (reader_active) begin
      read_last = reader_eop_seen & (reader_issued == reader_beats - 8'd1);
      read_shift = context_shift;
      read_empty = reader_empty;
    end else begin
      read_last = start_eop_seen & (start_beats == 8'd1);
      read_shift = start_shift;
      read_empty = start_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_request) begin
      tag_sop <= ~reader_active;
      tag_last <= read_last;
      tag_extra <= {2'd0, read_shift} > read_empty;
      tag_out_empty <= read_empty - {2'd0, read_shift};
    end
  end

  // entries pinned by hit records
  // The compare is registered per record and the records are ORed in the next cycle, because
  // the fill's indices come from the hash of the broadcast register.
  for (genvar i = 0; i < 64; i++) begin : g_pin
    assign pin_match[i] = record_live[i] & (record_key_ref[i] == (record_bank[i] ? pin_index1 : pin_index0));
    assign pin_bank[i] = record_bank[i];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_match_last <= 64'd0;
    end else begin
      pin_match_last <= pin_match;
    end
  end

  assign pinned0 = |(pin_match_last & ~pin_bank);
  assign pinned1 = |(pin_match_last & pin_bank);

endmodule
