// Key requests of the four slices into the derivation queue.
// A round-robin pointer grants one slice a cycle through a registered ready, counting every request
// already granted against the queue's free entries. A request that moved is held one cycle and
// compared with every queued request and with the round unit's next and current keys; on an equal
// SPI and generation it is dropped, since that key's broadcast is still to come.
module psp_miss_arbiter #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   request_valid,
  input  logic [127:0] request_spi,
  input  logic [3:0]   request_gen,
  output logic [3:0]   request_ready,

  output logic         head_valid,
  output logic [31:0]  head_spi,
  output logic         head_gen,
  input  logic         head_pop,

  input  logic         current_hold,
  input  logic [31:0]  current_spi,
  input  logic         current_gen,
  input  logic         next_hold,
  input  logic [31:0]  next_spi,
  input  logic         next_gen,

  output logic [3:0]   pending
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  logic [1:0]               last_grant;
  logic [3:0]               candidates;
  logic [2:0]               rotated;
  logic [1:0]               pick_offset;
  logic [1:0]               pick;
  logic                     any_candidate;
  logic [POINTER_WIDTH:0]   queued;
  logic                     room;

  logic                     capture_valid;
  logic [31:0]              capture_spi;
  logic                     capture_gen;
  logic                     moved;
  logic [31:0]              moved_spi;
  logic                     moved_gen;

  logic [QUEUE_DEPTH-1:0]   entry_valid;
  logic [31:0]              entry_spi [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   entry_gen;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0]   entry_match;
  logic                     merge;
  logic                     push;

  // round-robin grant, starting after the last slice granted
  assign candidates = request_valid & ~request_ready;
  assign rotated    = 3'({candidates, candidates} >> (last_grant + 2'd1));

  always_comb begin
    pick_offset = 2'd0;
    if (rotated[0]) begin
      pick_offset = 2'd0;
    end else if (rotated[1]) begin
      pick_offset = 2'd1;
    end else if (rotated[2]) begin
      pick_offset = 2'd2;
    end else begin
      pick_offset = 2'd3;
    end
  end

  assign pick          = last_grant + 2'd1 + pick_offset;
  assign any_candidate = |candidates;

  always_comb begin
    queued = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queued = queued + {{POINTER_WIDTH{1'b0}}, entry_valid[i]};
    end
  end

  assign room = queued + {{POINTER_WIDTH{1'b0}}, capture_valid} + {{POINTER_WIDTH{1'b0}}, |request_ready}
                < (POINTER_WIDTH + 1)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ready <= 4'b0000;
      last_grant    <= 2'd3;
    end else begin
      request_ready <= 4'b0000;
      if (any_candidate && room) begin
        request_ready[pick] <= 1'b1;
        last_grant          <= pick;
      end
    end
  end

  // capture of the request that moved
  always_comb begin
    moved     = 1'b0;
    moved_spi = 32'd0;
    moved_gen = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (request_valid[s] && request_ready[s]) begin
        moved     = 1'b1;
        moved_spi = request_spi[32*s +: 32];
        moved_gen = request_gen[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_spi   <= 32'd0;
      capture_gen   <= 1'b0;
    end else begin
      capture_valid <= moved;
      capture_spi   <= moved_spi;
      capture_gen   <= moved_gen;
    end
  end

  // merge with a key whose broadcast is still to come
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_match
    assign entry_match[i] = entry_valid[i] && entry_spi[i] == capture_spi && entry_gen[i] == capture_gen;
  end

  assign merge = |entry_match
                 || (current_hold && current_spi == capture_spi && current_gen == capture_gen)
                 || (next_hold && next_spi == capture_spi && next_gen == capture_gen);
  assign push  = capture_valid && !merge;

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (head_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= read_pointer + 1'b1;
      end
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_spi[write_pointer] <= capture_spi;
      entry_gen[write_pointer] <= capture_gen;
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_spi   = entry_spi[read_pointer];
  assign head_gen   = entry_gen[read_pointer];

  // requests held here, by slot and generation
  for (genvar i = 0; i < 4; i++) begin : g_pending
    logic [QUEUE_DEPTH-1:0] entry_hit;
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      assign entry_hit[e] = entry_valid[e] && {entry_spi[e][31], entry_gen[e]} == 2'(i);
    end
    assign pending[i] = |entry_hit || (capture_valid && {capture_spi[31], capture_gen} == 2'(i));
  end

endmodule
