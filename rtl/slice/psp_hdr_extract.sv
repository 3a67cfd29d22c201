// Header extraction: takes the first 8 bytes of the PSP header at byte offset p, which hold
// every field that the input checks and the lookup need. The descriptor's fields are taken
// again at the output.
// Beats 0 and 1 of a packet pass one after the other through a logarithmic byte rotator
// (rotate by p mod 64, in two registered stages), so one rotator serves both beats. The
// header byte p+i is then rotated byte i of beat 0 where p+i lies in beat 0, else of beat 1,
// and zero beyond the second beat or beyond the end of a short packet.
module psp_hdr_extract (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_eop,
  input  logic [5:0]   beat_empty,
  input  logic [6:0]   beat_offset,
  input  logic [7:0]   beat_number,

  output logic         header_valid,
  output logic [63:0]  header_bytes,
  output logic [6:0]   header_offset,
  output logic         header_early_eop,
  output logic [7:0]   header_early_length
);

  logic         window_beat;
  logic [311:0] rotate32;
  logic [183:0] rotate16;
  logic [119:0] rotate8;

  logic         stage_valid;
  logic         stage_second;
  logic         stage_eop;
  logic [6:0]   stage_offset;
  logic [7:0]   stage_length;
  logic [119:0] stage_bytes;

  logic [87:0]  rotate4;
  logic [71:0]  rotate2;
  logic [63:0]  rotate1;
  logic [63:0]  first_rotated;
  logic [63:0]  beat0_bytes;
  logic [63:0]  beat1_bytes;
  logic [63:0]  window;
  logic [7:0]   in_first_beat;
  logic [7:0]   in_packet;
  logic         window_done;

  assign window_beat = beat_valid & (beat_number < 8'd2);

  // stage A: rotate by 32, 16 and 8 bytes
  for (genvar i = 0; i < 39; i++) begin : g_rotate32
    assign rotate32[8*i +: 8] = beat_offset[5] ? beat_data[8*((i + 32) % 64) +: 8] : beat_data[8*i +: 8];
  end

  for (genvar i = 0; i < 23; i++) begin : g_rotate16
    assign rotate16[8*i +: 8] = beat_offset[4] ? rotate32[8*(i + 16) +: 8] : rotate32[8*i +: 8];
  end

  for (genvar i = 0; i < 15; i++) begin : g_rotate8
    assign rotate8[8*i +: 8] = beat_offset[3] ? rotate16[8*(i + 8) +: 8] : rotate16[8*i +: 8];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= window_beat & ((beat_number == 8'd1) | beat_eop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_beat) begin
      stage_second <= beat_number[0];
      stage_eop <= beat_eop;
      stage_offset <= beat_offset;
      stage_length <= {beat_number[0], ~beat_number[0], 6'd0} - {2'd0, beat_empty};
      stage_bytes <= rotate8;
    end
  end

  // stage B: rotate by 4, 2 and 1 bytes
  for (genvar i = 0; i < 11; i++) begin : g_rotate4
    assign rotate4[8*i +: 8] = stage_offset[2] ? stage_bytes[8*(i + 4) +: 8] : stage_bytes[8*i +: 8];
  end

  for (genvar i = 0; i < 9; i++) begin : g_rotate2
    assign rotate2[8*i +: 8] = stage_offset[1] ? rotate4[8*(i + 2) +: 8] : rotate4[8*i +: 8];
  end

  for (genvar i = 0; i < 8; i++) begin : g_rotate1
    assign rotate1[8*i +: 8] = stage_offset[0] ? rotate2[8*(i + 1) +: 8] : rotate2[8*i +: 8];
  end

  // beat 0 waits here for beat 1
  always_ff @(posedge core_clk) begin
    if (!stage_second) begin
      first_rotated <= rotate1;
    end
  end

  // combine the two beats
  assign beat0_bytes = stage_second ? first_rotated : rotate1;
  assign beat1_bytes = stage_second ? rotate1 : 64'd0;

  for (genvar i = 0; i < 8; i++) begin : g_window
    assign in_first_beat[i] = ({1'b0, stage_offset[5:0]} + 7'(i)) < 7'd64;
    assign in_packet[i] = ~stage_eop | (({1'b0, stage_offset} + 8'(i)) < stage_length);
    assign window[8*i +: 8] = ~in_packet[i] ? 8'd0
                            : stage_offset[6]
                            ? (in_first_beat[i] ? beat1_bytes[8*i +: 8] : 8'd0)
                            : (in_first_beat[i] ? beat0_bytes[8*i +: 8] : beat1_bytes[8*i +: 8]);
  end

  assign window_done = stage_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= window_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_done) begin
      header_bytes <= window;
      header_offset <= stage_offset;
      header_early_eop <= stage_eop;
      header_early_length <= stage_length;
    end
  end

endmodule
