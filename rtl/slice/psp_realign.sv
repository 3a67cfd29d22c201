// Realigner: shifts a packet up by SHIFT bytes (0 to 15) so that its encrypted region starts
// on a 16-byte boundary. Output beat k takes its top bytes from input beat k and its lowest
// SHIFT bytes from the top of input beat k-1. The shift is done as two byte multiplexers, by
// four bytes into the stage register and by one byte into the output register. When the
// carried bytes do not fit into the last beat, one more beat is made from them.
// Beats read from the hold buffer land in a three-entry buffer, so that nothing is lost when
// the output stalls. The third entry lets the reader run on while an added beat holds the
// buffer for a cycle, because a pause in the reads costs two cycles of lane phase.
module psp_realign (
  input  logic         core_clk,
  input  logic         rst_n,

  // beat read from the hold buffer, with its tags
  input  logic         read_data_valid,
  input  logic [511:0] read_data,
  input  logic         tag_sop,
  input  logic         tag_last,
  input  logic         tag_extra,
  input  logic [5:0]   tag_out_empty,
  input  logic [34:0]  tag_context,

  output logic [1:0]   buffer_count,
  output logic         buffer_pop,

  // head of the buffer, for the descriptor
  output logic         head_valid,
  output logic         head_sop,
  output logic [511:0] head_data,
  output logic [5:0]   head_offset,
  output logic         head_start,

  // key SRAM read as a first beat enters the stage register
  output logic         key_read_valid,
  output logic         key_read_bank,
  output logic [7:0]   key_read_index,

  // stage register
  input  logic         out_free,
  output logic         stage_sop,
  output logic         stage_eop,
  output logic [5:0]   stage_out_empty,
  output logic [34:0]  stage_context,
  output logic         stage_move,
  output logic [511:0] shifted_data
);

  logic [511:0] entry_data [3];
  logic         entry_sop [3];
  logic         entry_last [3];
  logic         entry_extra [3];
  logic [5:0]   entry_out_empty [3];
  logic [34:0]  entry_context [3];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;

  logic         stage_valid;
  logic         head_last;
  logic         head_extra;
  logic [5:0]   head_out_empty;
  logic         stage_single;
  logic         stage_ready;
  logic         stage_load;
  logic         extra_pending;
  logic         sop_loaded;
  logic         take_extra;
  logic         take_head;
  logic [119:0] carry_bytes;
  logic [631:0] window;
  logic [3:0]   word_shift;
  logic [535:0] word_shifted;
  logic [535:0] stage_bytes;
  logic [1:0]   stage_byte_shift;

  localparam int ERROR_LSB = 0;
  localparam int SHIFT_LSB = 4;
  localparam int OFFSET_LSB = 8;
  localparam int HIT_BIT = 24;
  localparam int BANK_BIT = 25;
  localparam int KEY_REF_LSB = 26;

  logic [34:0]  head_context;

  // three-entry buffer
  always_ff @(posedge core_clk) begin
    if (read_data_valid) begin
      entry_data[write_pointer] <= read_data;
      entry_sop[write_pointer] <= tag_sop;
      entry_last[write_pointer] <= tag_last;
      entry_extra[write_pointer] <= tag_extra;
      entry_out_empty[write_pointer] <= tag_out_empty;
      entry_context[write_pointer] <= tag_context;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (read_data_valid) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, read_data_valid} - {1'b0, buffer_pop};
    end
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign head_sop = entry_sop[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_extra = entry_extra[read_pointer];
  assign head_out_empty = entry_out_empty[read_pointer];
  assign head_context = entry_context[read_pointer];

  // A first beat leaves the stage only beside the packet's second beat, whose header bytes
  // the descriptor needs.
  assign stage_single = stage_eop | extra_pending;
  assign stage_ready = ~stage_sop | stage_single | (head_valid & ~head_sop);
  assign stage_move = stage_valid & stage_ready & out_free;
  assign stage_load = ~stage_valid | stage_move;

  // First beats are loaded at least two cycles apart, since each may read a key SRAM.
  assign take_extra = stage_load & extra_pending;
  assign take_head = stage_load & ~extra_pending & head_valid & ~(head_sop & sop_loaded);
  assign buffer_pop = take_head;
  assign head_start = take_head & head_sop;
  assign head_offset = head_context[OFFSET_LSB +: 6];
  assign key_read_valid = head_start & head_context[HIT_BIT] & (head_context[ERROR_LSB +: 4] == 4'd0);
  assign key_read_bank = head_context[BANK_BIT];
  assign key_read_index = head_context[KEY_REF_LSB +: 8];

  // stage A: window of the carried bytes and the new beat, shifted by whole words
  assign window = {take_extra ? 512'd0 : head_data, (take_extra | ~head_sop) ? carry_bytes : 120'd0};
  assign word_shift = take_extra ? ~stage_context[SHIFT_LSB +: 4] : ~head_context[SHIFT_LSB +: 4];

  for (genvar j = 0; j < 67; j++) begin : g_word_shift
    assign word_shifted[8*j +: 8] = word_shift[3]
                                  ? (word_shift[2] ? window[8*(j + 12) +: 8] : window[8*(j + 8) +: 8])
                                  : (word_shift[2] ? window[8*(j + 4) +: 8] : window[8*j +: 8]);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      extra_pending <= 1'b0;
      sop_loaded <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid <= take_extra | take_head;
        extra_pending <= take_head & head_last & head_extra;
      end
      sop_loaded <= head_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_head) begin
      carry_bytes <= head_data[511:392];
      stage_sop <= head_sop;
      stage_eop <= head_last & ~head_extra;
      stage_out_empty <= head_out_empty;
      stage_context <= head_context;
      stage_bytes <= word_shifted;
      stage_byte_shift <= word_shift[1:0];
    end else if (take_extra) begin
      stage_sop <= 1'b0;
      stage_eop <= 1'b1;
      stage_bytes <= word_shifted;
    end
  end

  // stage B: shift by single bytes into the output register
  for (genvar i = 0; i < 64; i++) begin : g_byte_shift
    assign shifted_data[8*i +: 8] = stage_byte_shift[1]
                                  ? (stage_byte_shift[0] ? stage_bytes[8*(i + 3) +: 8] : stage_bytes[8*(i + 2) +: 8])
                                  : (stage_byte_shift[0] ? stage_bytes[8*(i + 1) +: 8] : stage_bytes[8*i +: 8]);
  end

endmodule
