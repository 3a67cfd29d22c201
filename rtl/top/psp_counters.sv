// Event counters and their read-back
module psp_counters
  import psp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  packet_event,
  input  logic [3:0]  hit_event,
  input  logic [3:0]  miss_event,
  input  logic [3:0]  error_event,
  input  logic        derived_event,
  input  logic        rotation_event,
  input  logic        key_error_event,

  input  logic        cmd_valid,
  input  logic [9:0]  cmd_addr,
  input  logic        cmd_write,
  output logic [31:0] rsp_rdata
);

  localparam int SLICE_COUNTERS = 16;

  logic [31:0] slice_count [SLICE_COUNTERS];
  logic [SLICE_COUNTERS-1:0] slice_event;
  logic [31:0] derived_count;
  logic [31:0] rotation_count;
  logic [31:0] key_error_count;
  logic [31:0] selected;

  // PACKETS, HITS, MISSES, ERRORS of slice s at index 4s to 4s+3
  for (genvar s = 0; s < 4; s++) begin : g_slice_event
    assign slice_event[4*s]   = packet_event[s];
    assign slice_event[4*s+1] = hit_event[s];
    assign slice_event[4*s+2] = miss_event[s];
    assign slice_event[4*s+3] = error_event[s];
  end

  for (genvar i = 0; i < SLICE_COUNTERS; i++) begin : g_slice_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_count[i] <= 32'd0;
      end else if (slice_event[i]) begin
        slice_count[i] <= slice_count[i] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derived_count   <= 32'd0;
      rotation_count  <= 32'd0;
      key_error_count <= 32'd0;
    end else begin
      if (derived_event) begin
        derived_count <= derived_count + 32'd1;
      end
      if (rotation_event) begin
        rotation_count <= rotation_count + 32'd1;
      end
      if (key_error_event) begin
        key_error_count <= key_error_count + 32'd1;
      end
    end
  end

  // read-back
  always_comb begin
    if (cmd_addr[9:4] == REG_COUNTERS[11:6]) begin
      selected = slice_count[cmd_addr[3:0]];
    end else if (cmd_addr == REG_DERIVED[11:2]) begin
      selected = derived_count;
    end else if (cmd_addr == REG_ROTATIONS[11:2]) begin
      selected = rotation_count;
    end else if (cmd_addr == REG_KEY_ERRORS[11:2]) begin
      selected = key_error_count;
    end else begin
      selected = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_rdata <= 32'd0;
    end else if (cmd_valid && !cmd_write) begin
      rsp_rdata <= selected;
    end else begin
      rsp_rdata <= 32'd0;
    end
  end

endmodule
