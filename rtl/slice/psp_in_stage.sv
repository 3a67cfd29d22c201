// Input register, beat counting and back-pressure of a slice.
// Every accepted beat is held here for one cycle with its beat number, and the packet's length
// is reported to the packet queue at its last beat. in_ready is registered and leaves room for
// the two beats that can still arrive after it falls, so the packets awaiting lookup, the
// packet queue and the hold buffer never overflow. Beats and packets are counted when they are
// in the beat register, one cycle after they were accepted, so that no adder follows the input
// ports. in_ready adds the beat in the register back to the occupancy counts.
module psp_in_stage #(
  parameter int TOKEN_DEPTH = 6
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

  input  logic         scrub_done,
  input  logic         lookup_issue,
  input  logic         beat_read,
  input  logic         packet_depart,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_eop,
  output logic [5:0]   beat_empty,
  output logic [6:0]   beat_offset,
  output logic [7:0]   beat_number,

  output logic         length_valid,
  output logic [5:0]   length_queue_index,
  output logic [7:0]   length_beats,
  output logic [5:0]   length_empty,

  output logic [2:0]   current_beats
);

  logic        accept;
  logic [5:0]  beat_queue_index;
  logic [5:0]  next_queue_index;
  logic [5:0]  packet_index;
  logic [7:0]  beat_count;
  logic [2:0]  seen_beats;
  logic [3:0]  pending_packets;
  logic [6:0]  open_packets;
  logic [9:0]  stored_beats;
  logic        accept_sop;
  logic        beat_first;
  logic        ready_next;

  localparam logic [3:0] PENDING_LIMIT = 4'(TOKEN_DEPTH - 2);

  assign accept = in_valid & in_ready;
  assign accept_sop = accept & in_sop;

  // beat register
  always_ff @(posedge core_clk) begin
    if (accept) begin
      beat_data <= in_data;
      beat_eop <= in_eop;
      beat_empty <= in_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_offset <= 7'd0;
    end else begin
      beat_valid <= accept;
      beat_first <= accept_sop;
      if (accept_sop) begin
        beat_offset <= in_psp_offset;
      end
    end
  end

  // numbers of the beat in the register
  assign beat_number = beat_first ? 8'd0 : beat_count;
  assign beat_queue_index = beat_first ? next_queue_index : packet_index;

  // Only full beats are counted. The last beat may end before byte e+15, and the packet queue
  // learns its length one cycle later, so counting it would let a short head start unchecked.
  always_comb begin
    if (~beat_valid) begin
      current_beats = seen_beats;
    end else if (beat_first) begin
      current_beats = {2'd0, ~beat_eop};
    end else if (beat_eop | (seen_beats == 3'd7)) begin
      current_beats = seen_beats;
    end else begin
      current_beats = seen_beats + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
      packet_index <= 6'd0;
      next_queue_index <= 6'd0;
      seen_beats <= 3'd0;
    end else if (beat_valid) begin
      beat_count <= beat_number + 8'd1;
      packet_index <= beat_queue_index;
      seen_beats <= current_beats;
      if (beat_first) begin
        next_queue_index <= next_queue_index + 6'd1;
      end
    end
  end

  // packet length at the last beat
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= beat_valid & beat_eop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid & beat_eop) begin
      length_queue_index <= beat_queue_index;
      length_beats <= beat_number + 8'd1;
      length_empty <= beat_empty;
    end
  end

  // occupancy counters
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_packets <= 4'd0;
      open_packets <= 7'd0;
      stored_beats <= 10'd0;
    end else begin
      pending_packets <= pending_packets + {3'd0, beat_first} - {3'd0, lookup_issue};
      open_packets <= open_packets + {6'd0, beat_first} - {6'd0, packet_depart};
      stored_beats <= stored_beats + {9'd0, beat_valid} - {9'd0, beat_read};
    end
  end

  // Two more beats can arrive before a new value of in_ready takes effect.
  assign ready_next = scrub_done
                    & ({1'b0, pending_packets} + {4'd0, beat_first} <= {1'b0, PENDING_LIMIT})
                    & ({1'b0, open_packets} + {7'd0, beat_first} <= 8'd62)
                    & ({1'b0, stored_beats} + {10'd0, beat_valid} <= 11'd510);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

endmodule
