// Miss tracker: TRACKER_DEPTH entries of SPI, generation, waiting count and key.
// The issuing lookup is compared with every held entry while its tag SRAMs are read, and
// when the tag compare misses, the packet merges with the matching entry or takes the
// free entry chosen in the same cycle. New entries queue their key requests in the order
// they were taken. An entry is freed once it holds its key, no packet waits on it, its own
// request has moved and no cache write is in progress.
module psp_miss_tracker #(
  parameter int TRACKER_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // lookup issue and its outcome in the next cycle
  input  logic         issue,
  input  logic [31:0]  issue_spi,
  input  logic         issue_generation,
  output logic         room,
  input  logic         lookup_miss,
  output logic [$clog2(TRACKER_DEPTH)-1:0] lookup_entry,

  // registered broadcast
  input  logic         fill_valid,
  input  logic [31:0]  fill_spi,
  input  logic         fill_generation,
  input  logic         fill_error,
  input  logic [255:0] fill_key,
  input  logic         cache_busy,

  // packets at the head and leaving
  output logic [TRACKER_DEPTH-1:0] filled,
  output logic [TRACKER_DEPTH-1:0] key_error,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] key_select,
  output logic [255:0] key,
  input  logic         depart,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] depart_entry,

  // key requests
  output logic         key_req_valid,
  input  logic         key_req_ready,
  output logic [31:0]  key_req_spi,
  output logic         key_req_gen,

  input  logic [1:0]   cfg_slot_gen,
  output logic [1:0]   generation_busy
);

  localparam int TRACKER_BITS = $clog2(TRACKER_DEPTH);

  logic [TRACKER_DEPTH-1:0] held;
  logic [TRACKER_DEPTH-1:0] requested;
  logic [31:0]  entry_spi [TRACKER_DEPTH];
  logic         entry_generation [TRACKER_DEPTH];
  logic [6:0]   entry_waiting [TRACKER_DEPTH];
  logic [255:0] entry_key [TRACKER_DEPTH];

  logic [TRACKER_DEPTH-1:0] issue_match;
  logic [TRACKER_DEPTH-1:0] lookup_match;
  logic [TRACKER_DEPTH-1:0] fill_match;
  logic [TRACKER_DEPTH-1:0] release_entry;
  logic [TRACKER_BITS-1:0]  match_index;
  logic [TRACKER_BITS-1:0]  free_index;
  logic         lookup_pending;
  logic         lookup_merge;
  logic [31:0]  lookup_spi;
  logic         lookup_generation;
  logic         allocate;
  logic         allocate_filled;
  logic [TRACKER_DEPTH-1:0] allocate_candidate;
  logic [6:0]   waiting_merged [TRACKER_DEPTH];
  logic [6:0]   waiting_kept [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] departing;

  logic [TRACKER_BITS-1:0] request_entry [TRACKER_DEPTH];
  logic [TRACKER_BITS-1:0] request_write;
  logic [TRACKER_BITS-1:0] request_read;
  logic [TRACKER_BITS:0]   request_count;
  logic [TRACKER_BITS-1:0] request_current;
  logic         request_load;
  logic         request_moved;
  logic         request_hold;
  logic         request_waiting;
  logic [TRACKER_BITS-1:0] request_next_entry;
  logic [TRACKER_BITS:0]   request_count_kept;
  logic [TRACKER_BITS:0]   request_count_loaded;
  logic [1:0]   slot_busy [TRACKER_DEPTH];

  // compare at the issue
  for (genvar j = 0; j < TRACKER_DEPTH; j++) begin : g_match
    assign issue_match[j] = held[j] & (entry_spi[j] == issue_spi) & (entry_generation[j] == issue_generation);
    assign fill_match[j] = fill_valid & held[j] & (entry_spi[j] == fill_spi) & (entry_generation[j] == fill_generation);
  end

  always_comb begin
    match_index = '0;
    free_index = '0;
    for (int j = TRACKER_DEPTH - 1; j >= 0; j--) begin
      if (issue_match[j]) begin
        match_index = TRACKER_BITS'(j);
      end
      if (!held[j]) begin
        free_index = TRACKER_BITS'(j);
      end
    end
  end

  assign room = ~&held;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      lookup_match <= '0;
      allocate_candidate <= '0;
    end else begin
      lookup_pending <= issue;
      lookup_match <= issue ? issue_match : '0;
      for (int j = 0; j < TRACKER_DEPTH; j++) begin
        allocate_candidate[j] <= issue & ~(|issue_match) & (free_index == TRACKER_BITS'(j));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      lookup_merge <= |issue_match;
      lookup_entry <= (|issue_match) ? match_index : free_index;
      lookup_spi <= issue_spi;
      lookup_generation <= issue_generation;
    end
  end

  // outcome of the tag compare
  assign allocate = lookup_pending & lookup_miss & ~lookup_merge;
  assign allocate_filled = fill_valid & (fill_spi == lookup_spi) & (fill_generation == lookup_generation);

  // Both waiting counts are ready before the late tag compare picks one.
  for (genvar j = 0; j < TRACKER_DEPTH; j++) begin : g_waiting
    assign departing[j] = depart & (depart_entry == TRACKER_BITS'(j));
    assign waiting_kept[j] = entry_waiting[j] - {6'd0, departing[j]};
    assign waiting_merged[j] = entry_waiting[j] + {6'd0, ~departing[j]};
  end

  // An entry that the lookup in flight may merge with is kept, and so is one whose request
  // has not moved, because its index is still queued.
  for (genvar j = 0; j < TRACKER_DEPTH; j++) begin : g_release
    assign release_entry[j] = held[j] & filled[j] & requested[j] & (entry_waiting[j] == 7'd0)
                            & ~cache_busy & ~lookup_match[j] & ~(issue & issue_match[j]);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= '0;
      filled <= '0;
      requested <= '0;
      key_error <= '0;
      for (int j = 0; j < TRACKER_DEPTH; j++) begin
        entry_waiting[j] <= 7'd0;
      end
    end else begin
      for (int j = 0; j < TRACKER_DEPTH; j++) begin
        if (lookup_miss & allocate_candidate[j]) begin
          held[j] <= 1'b1;
          filled[j] <= allocate_filled;
          key_error[j] <= fill_error;
          requested[j] <= 1'b0;
          entry_waiting[j] <= 7'd1;
        end else begin
          if (release_entry[j]) begin
            held[j] <= 1'b0;
          end
          if (fill_match[j]) begin
            filled[j] <= 1'b1;
            key_error[j] <= fill_error;
          end
          if (request_moved & (request_current == TRACKER_BITS'(j))) begin
            requested[j] <= 1'b1;
          end
          entry_waiting[j] <= (lookup_miss & lookup_match[j]) ? waiting_merged[j] : waiting_kept[j];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < TRACKER_DEPTH; j++) begin
      if (lookup_miss & allocate_candidate[j]) begin
        entry_spi[j] <= lookup_spi;
        entry_generation[j] <= lookup_generation;
      end
      if ((lookup_miss & allocate_candidate[j] & allocate_filled) | fill_match[j]) begin
        entry_key[j] <= fill_key;
      end
    end
  end

  assign key = entry_key[key_select];

  // key requests in the order the entries were taken
  always_ff @(posedge core_clk) begin
    if (allocate) begin
      request_entry[request_write] <= lookup_entry;
    end
  end

  // The next request and both next counts are ready before key_req_ready, which only selects
  // between holding the request and loading the next one.
  assign request_moved = key_req_valid & key_req_ready;
  assign request_hold = key_req_valid & ~key_req_ready;
  assign request_waiting = request_count != '0;
  assign request_load = ~request_hold & request_waiting;
  assign request_next_entry = request_entry[request_read];
  assign request_count_kept = request_count + (TRACKER_BITS+1)'(allocate);
  assign request_count_loaded = request_count + (TRACKER_BITS+1)'(allocate) - (TRACKER_BITS+1)'(1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
      key_req_valid <= 1'b0;
      key_req_spi <= 32'd0;
      key_req_gen <= 1'b0;
      request_current <= '0;
    end else begin
      if (allocate) begin
        request_write <= request_write + 1'b1;
      end
      if (request_load) begin
        request_read <= request_read + 1'b1;
      end
      request_count <= request_load ? request_count_loaded : request_count_kept;
      if (~request_hold) begin
        key_req_valid <= request_waiting;
        key_req_spi <= request_waiting ? entry_spi[request_next_entry] : 32'd0;
        key_req_gen <= request_waiting ? entry_generation[request_next_entry] : 1'b0;
      end
      if (request_load) begin
        request_current <= request_next_entry;
      end
    end
  end

  // entries of a slot at its other generation
  for (genvar j = 0; j < TRACKER_DEPTH; j++) begin : g_busy
    assign slot_busy[j][0] = held[j] & ~entry_spi[j][31] & (entry_generation[j] != cfg_slot_gen[0]);
    assign slot_busy[j][1] = held[j] & entry_spi[j][31] & (entry_generation[j] != cfg_slot_gen[1]);
  end

  always_comb begin
    generation_busy = 2'b00;
    for (int j = 0; j < TRACKER_DEPTH; j++) begin
      generation_busy = generation_busy | slot_busy[j];
    end
  end

endmodule
