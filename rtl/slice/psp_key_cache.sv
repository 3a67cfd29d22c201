// Key cache: two banks, each a 256x34 tag SRAM (SPI, valid, generation) and two 256x128 key
// SRAMs. A lookup reads both tag SRAMs at the SPI's two hashed indices, at most every second
// cycle, and compares in the read cycle. The cycles it leaves free serve the fill engine and
// the scrubs. A fill reads both places, picks its victim among those not pinned, writes the
// tag and then the key in the next cycle that the bank's key read leaves free. After a reset
// every tag is cleared, and after a generation change a pass clears every entry whose
// generation is not the current one of its slot.
module psp_key_cache (
  input  logic         core_clk,
  input  logic         rst_n,

  // packet at the head of the check queue
  input  logic         token_valid,
  input  logic [3:0]   token_error,
  input  logic [31:0]  token_spi,
  input  logic [7:0]   token_index0,
  input  logic [7:0]   token_index1,
  output logic         lookup_issue,
  output logic         issue_generation,
  input  logic         tracker_room,
  output logic         lookup_miss,
  input  logic [7:0]   tracker_entry,

  // outcome in the tag read cycle
  output logic         outcome_valid,
  output logic         outcome_hit,
  output logic         outcome_miss,
  output logic         outcome_bank,
  output logic [7:0]   outcome_key_ref,
  output logic         outcome_generation,
  output logic         evt_hit,
  output logic         evt_miss,

  // key read of a packet that hit
  input  logic         key_read_valid,
  input  logic         key_read_bank,
  input  logic [7:0]   key_read_index,
  output logic         key_data_valid,
  output logic [255:0] key_data,

  // registered broadcast
  input  logic         fill_valid,
  input  logic [31:0]  fill_spi,
  input  logic         fill_generation,
  input  logic         fill_error,
  input  logic [255:0] fill_key,
  output logic         cache_busy,

  // pins of the fill's places
  output logic [7:0]   pin_index0,
  output logic [7:0]   pin_index1,
  input  logic         pinned0,
  input  logic         pinned1,

  input  logic [1:0]   cfg_slot_gen,
  input  logic [1:0]   cfg_slot_valid,
  output logic         scrub_done,
  output logic [1:0]   generation_busy
);

  import psp_pkg::*;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_READ,
    FILL_CAPTURE,
    FILL_WRITE,
    FILL_KEY_WRITE
  } fill_state_t;

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_CHECK,
    SCRUB_WRITE
  } scrub_state_t;

  // lookup
  logic         issued_last;
  logic         lookup_read;
  logic         lookup_valid;
  logic         lookup_active;
  logic [31:0]  lookup_spi;
  logic         lookup_generation;
  logic         lookup_slot_valid;
  logic [7:0]   lookup_index0;
  logic [7:0]   lookup_index1;
  logic [33:0]  tag_data [2];
  logic [1:0]   tag_hit;
  logic         hit;

  // fill engine
  fill_state_t  fill_state;
  logic [31:0]  engine_spi;
  logic         engine_generation;
  logic [255:0] engine_key;
  logic [7:0]   engine_index [2];
  logic [7:0]   fill_index0;
  logic [7:0]   fill_index1;
  logic         engine_bank;
  logic [1:0]   engine_same;
  logic [1:0]   engine_stale;
  logic         replacement;
  logic         fill_takes;
  logic         engine_first;
  logic         lookup_active_last;
  logic [1:0]   lookup_pinned_at_fill;
  logic [1:0]   pinned_at_fill;
  logic         engine_read;
  logic [1:0]   engine_write;
  logic [1:0]   place_pinned;
  logic         generation_current;
  logic         write_ok;
  logic         write_bank;
  logic         last_hit;
  logic         last_hit_bank;
  logic [7:0]   last_hit_index;

  // scrubs
  scrub_state_t scrub_state;
  logic [7:0]   reset_index;
  logic [7:0]   scrub_index;
  logic [1:0]   scrub_clear;
  logic [1:0]   generation_seen;
  logic [1:0]   scrub_pending;
  logic [1:0]   scrub_slots;
  logic [1:0]   generation_change;
  logic         scrub_holding;
  logic         scrub_read;
  logic [1:0]   scrub_write;
  logic         reset_write;

  // SRAM ports
  logic [1:0]   tag_enable;
  logic [1:0]   tag_write;
  logic [7:0]   tag_address [2];
  logic [33:0]  tag_write_data [2];
  logic [1:0]   key_read;
  logic [1:0]   key_write;
  logic [1:0]   key_enable;
  logic [7:0]   key_address [2];
  logic [127:0] key_high [2];
  logic [127:0] key_low [2];
  logic         key_read_bank_last;

  // lookup issue, at most every second cycle
  assign lookup_issue = token_valid & ~issued_last & scrub_done & ((token_error != ERR_OK) | tracker_room);
  assign lookup_read = lookup_issue & (token_error == ERR_OK);
  assign issue_generation = cfg_slot_gen[token_spi[31]];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issued_last <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_active <= 1'b0;
    end else begin
      issued_last <= lookup_issue;
      lookup_valid <= lookup_issue;
      lookup_active <= lookup_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lookup_issue) begin
      lookup_spi <= token_spi;
      lookup_generation <= issue_generation;
      lookup_slot_valid <= cfg_slot_valid[token_spi[31]];
      lookup_index0 <= token_index0;
      lookup_index1 <= token_index1;
    end
  end

  // tag compare in the read cycle
  for (genvar b = 0; b < 2; b++) begin : g_compare
    assign tag_hit[b] = tag_data[b][32] & (tag_data[b][31:0] == lookup_spi) & (tag_data[b][33] == lookup_generation);
  end

  assign hit = lookup_active & lookup_slot_valid & (|tag_hit);
  assign lookup_miss = lookup_active & ~hit;

  assign outcome_valid = lookup_valid;
  assign outcome_hit = hit;
  assign outcome_miss = lookup_miss;
  assign outcome_bank = ~tag_hit[0];
  assign outcome_key_ref = hit ? (tag_hit[0] ? lookup_index0 : lookup_index1) : tracker_entry;
  assign outcome_generation = lookup_generation;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
    end else begin
      evt_hit <= hit;
      evt_miss <= lookup_miss;
    end
  end

  // The engine takes the broadcast one cycle after it arrived at the slice's pins, and reads
  // both places in the same cycle when no lookup does. Its write avoids every place pinned from
  // the arrival to the write, so the pins of the arrival cycle are taken from the lookup that
  // was active then and from the queue's pin compare, whose records stay live for one cycle
  // after their packet has left. A broadcast that arrives while the engine is busy is not
  // written into the cache. Derived keys come at most every 56 cycles, and the engine is done
  // within about ten.
  psp_spi_hash u_fill_hash (
    .spi    (fill_spi),
    .index0 (fill_index0),
    .index1 (fill_index1)
  );

  assign fill_takes = (fill_state == FILL_IDLE) & fill_valid & ~fill_error & scrub_done
                    & (fill_generation == cfg_slot_gen[fill_spi[31]]);

  assign scrub_holding = (scrub_state == SCRUB_CHECK) | (scrub_state == SCRUB_WRITE);
  assign engine_read = (fill_takes | (fill_state == FILL_READ)) & ~lookup_read & ~scrub_holding;

  // pins since the broadcast arrived
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      engine_first <= 1'b0;
      lookup_active_last <= 1'b0;
    end else begin
      engine_first <= fill_takes;
      lookup_active_last <= lookup_active;
    end
  end

  // Lookups issue at most every second cycle, so the index registers still hold the lookup
  // that was active in the arrival cycle.
  always_ff @(posedge core_clk) begin
    if (fill_takes) begin
      lookup_pinned_at_fill[0] <= (lookup_active | lookup_active_last) & (lookup_index0 == fill_index0);
      lookup_pinned_at_fill[1] <= (lookup_active | lookup_active_last) & (lookup_index1 == fill_index1);
    end else if (cache_busy) begin
      lookup_pinned_at_fill[0] <= lookup_pinned_at_fill[0] | (lookup_active & (lookup_index0 == engine_index[0]));
      lookup_pinned_at_fill[1] <= lookup_pinned_at_fill[1] | (lookup_active & (lookup_index1 == engine_index[1]));
    end
    if (engine_first) begin
      pinned_at_fill[0] <= pinned0;
      pinned_at_fill[1] <= pinned1;
    end
  end

  // victim choice among the places that are not pinned, then or now
  assign place_pinned[0] = pinned_at_fill[0]
                         | lookup_pinned_at_fill[0]
                         | pinned0
                         | (lookup_active & (lookup_index0 == engine_index[0]))
                         | (last_hit & ~last_hit_bank & (last_hit_index == engine_index[0]));
  assign place_pinned[1] = pinned_at_fill[1]
                         | lookup_pinned_at_fill[1]
                         | pinned1
                         | (lookup_active & (lookup_index1 == engine_index[1]))
                         | (last_hit & last_hit_bank & (last_hit_index == engine_index[1]));
  assign generation_current = engine_generation == cfg_slot_gen[engine_spi[31]];

  always_comb begin
    write_ok = generation_current & ~(&place_pinned);
    if (~place_pinned[0] & engine_same[0]) begin
      write_bank = 1'b0;
    end else if (~place_pinned[1] & engine_same[1]) begin
      write_bank = 1'b1;
    end else if (~place_pinned[0] & engine_stale[0]) begin
      write_bank = 1'b0;
    end else if (~place_pinned[1] & engine_stale[1]) begin
      write_bank = 1'b1;
    end else if (~place_pinned[replacement]) begin
      write_bank = replacement;
    end else begin
      write_bank = ~replacement;
    end
  end

  assign engine_write[0] = (fill_state == FILL_WRITE) & ~lookup_read & write_ok & ~write_bank;
  assign engine_write[1] = (fill_state == FILL_WRITE) & ~lookup_read & write_ok & write_bank;

  // the record of the last hit reaches the queue's pin compare one cycle late
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_hit <= 1'b0;
    end else begin
      last_hit <= hit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hit) begin
      last_hit_bank <= outcome_bank;
      last_hit_index <= outcome_key_ref;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      replacement <= 1'b0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_takes & engine_read) begin
            fill_state <= FILL_CAPTURE;
          end else if (fill_takes) begin
            fill_state <= FILL_READ;
          end
        end
        FILL_READ: begin
          if (engine_read) begin
            fill_state <= FILL_CAPTURE;
          end
        end
        FILL_CAPTURE: begin
          fill_state <= FILL_WRITE;
        end
        FILL_WRITE: begin
          if (~lookup_read & write_ok) begin
            fill_state <= FILL_KEY_WRITE;
            replacement <= ~replacement;
          end else if (~lookup_read) begin
            fill_state <= FILL_IDLE;
          end
        end
        FILL_KEY_WRITE: begin
          if (key_write[engine_bank]) begin
            fill_state <= FILL_IDLE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_takes) begin
      engine_spi <= fill_spi;
      engine_generation <= fill_generation;
      engine_key <= fill_key;
      engine_index[0] <= fill_index0;
      engine_index[1] <= fill_index1;
    end
    if (fill_state == FILL_CAPTURE) begin
      for (int b = 0; b < 2; b++) begin
        engine_same[b] <= tag_data[b][32] & (tag_data[b][31:0] == engine_spi) & (tag_data[b][33] == engine_generation);
        engine_stale[b] <= ~tag_data[b][32] | (tag_data[b][33] != cfg_slot_gen[tag_data[b][31]]);
      end
    end
    if ((fill_state == FILL_WRITE) & ~lookup_read) begin
      engine_bank <= write_bank;
    end
  end

  assign cache_busy = fill_state != FILL_IDLE;
  assign pin_index0 = cache_busy ? engine_index[0] : fill_index0;
  assign pin_index1 = cache_busy ? engine_index[1] : fill_index1;

  // clear after reset
  assign reset_write = ~scrub_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scrub_done <= 1'b0;
      reset_index <= 8'd0;
    end else if (~scrub_done) begin
      reset_index <= reset_index + 8'd1;
      if (reset_index == 8'd255) begin
        scrub_done <= 1'b1;
      end
    end
  end

  // clear of stale generations
  assign generation_change = generation_seen ^ cfg_slot_gen;
  assign scrub_read = (scrub_state == SCRUB_READ) & ~lookup_read & (fill_state == FILL_IDLE) & ~fill_takes;
  assign scrub_write = (scrub_state == SCRUB_WRITE) & ~lookup_read ? scrub_clear : 2'b00;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      generation_seen <= cfg_slot_gen;
      scrub_pending <= 2'b00;
      scrub_slots <= 2'b00;
      scrub_state <= SCRUB_IDLE;
      scrub_index <= 8'd0;
      scrub_clear <= 2'b00;
    end else begin
      generation_seen <= cfg_slot_gen;
      case (scrub_state)
        SCRUB_IDLE: begin
          scrub_pending <= scrub_pending | generation_change;
          if ((scrub_pending != 2'b00) & scrub_done) begin
            scrub_state <= SCRUB_READ;
            scrub_slots <= scrub_pending;
            scrub_pending <= generation_change;
            scrub_index <= 8'd0;
          end
        end
        SCRUB_READ: begin
          scrub_pending <= scrub_pending | generation_change;
          if (scrub_read) begin
            scrub_state <= SCRUB_CHECK;
          end
        end
        SCRUB_CHECK: begin
          scrub_pending <= scrub_pending | generation_change;
          for (int b = 0; b < 2; b++) begin
            scrub_clear[b] <= tag_data[b][32] & (tag_data[b][33] != cfg_slot_gen[tag_data[b][31]]);
          end
          scrub_state <= SCRUB_WRITE;
        end
        SCRUB_WRITE: begin
          scrub_pending <= scrub_pending | generation_change;
          if (~lookup_read) begin
            scrub_index <= scrub_index + 8'd1;
            if (scrub_index == 8'd255) begin
              scrub_state <= SCRUB_IDLE;
              scrub_slots <= 2'b00;
            end else begin
              scrub_state <= SCRUB_READ;
            end
          end
        end
        default: begin
          scrub_state <= SCRUB_IDLE;
        end
      endcase
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_busy
    assign generation_busy[k] = scrub_pending[k] | scrub_slots[k] | generation_change[k]
                              | (lookup_active & (lookup_spi[31] == k[0]) & (lookup_generation != cfg_slot_gen[k]));
  end

  // tag SRAM ports
  for (genvar b = 0; b < 2; b++) begin : g_tag_port
    assign tag_enable[b] = lookup_read | reset_write | engine_read | engine_write[b] | scrub_read | scrub_write[b];
    assign tag_write[b] = reset_write | engine_write[b] | scrub_write[b];
    assign tag_write_data[b] = engine_write[b] ? {engine_generation, 1'b1, engine_spi} : 34'd0;
    always_comb begin
      if (lookup_read) begin
        tag_address[b] = (b == 0) ? token_index0 : token_index1;
      end else if (reset_write) begin
        tag_address[b] = reset_index;
      end else if (fill_takes & engine_read) begin
        tag_address[b] = (b == 0) ? fill_index0 : fill_index1;
      end else if (engine_read | engine_write[b]) begin
        tag_address[b] = engine_index[b];
      end else begin
        tag_address[b] = scrub_index;
      end
    end
  end

  psp_sram_256x34 u_tag0 (
    .clk        (core_clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address[0]),
    .write_data (tag_write_data[0]),
    .read_data  (tag_data[0])
  );

  psp_sram_256x34 u_tag1 (
    .clk        (core_clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address[1]),
    .write_data (tag_write_data[1]),
    .read_data  (tag_data[1])
  );

  // key SRAM ports, the read of a leaving packet first
  for (genvar b = 0; b < 2; b++) begin : g_key_port
    assign key_read[b] = key_read_valid & (key_read_bank == b[0]);
    assign key_write[b] = (fill_state == FILL_KEY_WRITE) & (engine_bank == b[0]) & ~key_read[b];
    assign key_enable[b] = key_read[b] | key_write[b];
    assign key_address[b] = key_read[b] ? key_read_index : engine_index[b];
  end

  psp_sram_256x128 u_key0_hi (
    .clk        (core_clk),
    .enable     (key_enable[0]),
    .write      (key_write[0]),
    .address    (key_address[0]),
    .write_data (engine_key[255:128]),
    .read_data  (key_high[0])
  );

  psp_sram_256x128 u_key0_lo (
    .clk        (core_clk),
    .enable     (key_enable[0]),
    .write      (key_write[0]),
    .address    (key_address[0]),
    .write_data (engine_key[127:0]),
    .read_data  (key_low[0])
  );

  psp_sram_256x128 u_key1_hi (
    .clk        (core_clk),
    .enable     (key_enable[1]),
    .write      (key_write[1]),
    .address    (key_address[1]),
    .write_data (engine_key[255:128]),
    .read_data  (key_high[1])
  );

  psp_sram_256x128 u_key1_lo (
    .clk        (core_clk),
    .enable     (key_enable[1]),
    .write      (key_write[1]),
    .address    (key_address[1]),
    .write_data (engine_key[127:0]),
    .read_data  (key_low[1])
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      key_data_valid <= 1'b0;
    end else begin
      key_data_valid <= key_read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (key_read_valid) begin
      key_read_bank_last <= key_read_bank;
    end
  end

  assign key_data = key_read_bank_last ? {key_high[1], key_low[1]} : {key_high[0], key_low[0]};

endmodule
