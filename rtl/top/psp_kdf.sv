// Key derivation on one iterated AES-256 round unit.
// A round takes two cycles: SubBytes and ShiftRows into the S-box register, then MixColumns and
// AddRoundKey with the round key read from the round-key SRAMs in the first cycle. A derived key is
// two 14-round blocks, AES(MK, B1 xor K1) then AES(MK, B2 xor K1), 56 cycles back to back. The block
// start value B1 xor K1 xor round key 0 is made from row 15 of the key copy, read in a free cycle
// during the previous key, and B2's start differs from B1's by the counter byte alone. The SRAMs are
// read for round keys in the S-box cycles; the key manager writes in cycles left free.
module psp_kdf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [31:0]  head_spi,
  input  logic         head_gen,
  output logic         head_pop,
  input  logic [3:0]   copy_valid,

  input  logic         zero_request,
  input  logic [1:0]   zero_copy,
  input  logic [127:0] zero_block,
  output logic         zero_taken,
  output logic         zero_done,
  output logic [127:0] zero_result,

  input  logic         write_request,
  input  logic [5:0]   write_row,
  input  logic [127:0] write_data,
  output logic         write_done,

  output logic         current_hold,
  output logic [31:0]  current_spi,
  output logic         current_gen,
  output logic         next_hold,
  output logic [31:0]  next_spi,
  output logic         next_gen,
  output logic [3:0]   pending,

  output logic         fill_load,
  output logic [31:0]  fill_spi,
  output logic         fill_gen,
  output logic         fill_err,
  output logic [255:0] fill_key
);

  // B1 xor B2: the counter byte
  localparam logic [127:0] SECOND_BLOCK_DELTA = {24'd0, 8'h03, 96'd0};

  logic         run;
  logic         phase_b;
  logic [3:0]   round;
  logic         current_second;
  logic         current_zero;
  logic [1:0]   current_base;
  logic         next_valid;
  logic         next_zero;
  logic [1:0]   next_base;
  logic         next_ready;
  logic [127:0] init;
  logic         whiten_issue;
  logic         whiten_data;
  logic [127:0] key_high;
  logic [127:0] state;
  logic [127:0] sub;
  logic [127:0] sub_next;
  logic [127:0] sbox_out;
  logic [127:0] mixed;
  logic [127:0] round_key;
  logic [127:0] final_block;
  logic [127:0] first_block;
  logic         ram_enable;
  logic         ram_write;
  logic [6:0]   ram_addr;

  logic         a_cycle;
  logic         b_cycle;
  logic         last_round;
  logic         block_end;
  logic         first_end;
  logic         key_end;
  logic         start;
  logic         later_end;
  logic         first_end_ahead;
  logic         block_end_ahead;
  logic         later_end_ahead;
  logic         start_ahead;
  logic         zero_fill;
  logic         head_ok;
  logic         error_pop;
  logic         take_zero;
  logic         take_head;
  logic         init_free;
  logic         read_round;
  logic [5:0]   round_row;
  logic         want_whiten;
  logic         issue_whiten;
  logic         issue_write;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // round-key SRAMs, high and low 64 bits of each round key
  psp_sram_128x64 u_round_key_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_addr),
    .write_data (write_data[127:64]),
    .read_data  (round_key[127:64])
  );

  psp_sram_128x64 u_round_key_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_addr),
    .write_data (write_data[63:0]),
    .read_data  (round_key[63:0])
  );

  // SubBytes and ShiftRows; byte 4c+r is row r of column c
  for (genvar n = 0; n < 16; n++) begin : g_sbox
    psp_aes_sbox u_sbox (
      .data_in  (state[127-8*n -: 8]),
      .data_out (sbox_out[127-8*n -: 8])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign sub_next[127-8*(4*c+r) -: 8] = sbox_out[127-8*(4*((c+r)%4)+r) -: 8];
    end
  end

  always_ff @(posedge clk) begin
    sub <= sub_next;
  end

  // MixColumns and AddRoundKey
  for (genvar c = 0; c < 4; c++) begin : g_mix_column
    logic [7:0] column [4];
    logic [7:0] total;
    for (genvar r = 0; r < 4; r++) begin : g_byte
      assign column[r] = sub[127-8*(4*c+r) -: 8];
    end
    assign total = column[0] ^ column[1] ^ column[2] ^ column[3];
    for (genvar r = 0; r < 4; r++) begin : g_mix_row
      assign mixed[127-8*(4*c+r) -: 8] = column[r] ^ total ^ xtime(column[r] ^ column[(r+1)%4]);
    end
  end

  assign final_block = sub ^ round_key;
  assign first_block = {32'd1, 8'h50, 8'h76, 8'h31, 8'h00, next_spi, 32'h0000_0100};

  // schedule
  assign a_cycle    = run && !phase_b;
  assign b_cycle    = run && phase_b;
  assign later_end  = block_end && !first_end;
  assign key_end    = block_end && current_second;
  assign init_free  = !run || current_second || current_zero;

  // Block ends and starts are decided a cycle early from registers alone, so that they and the
  // state register's selects come straight from flops. A B cycle always follows an A cycle with the
  // same round and flags, and next_ready is only set while a request waits, so it stands for
  // next_valid as well.
  assign first_end_ahead = a_cycle && last_round && !current_second && !current_zero;
  assign block_end_ahead = a_cycle && last_round;
  assign later_end_ahead = a_cycle && last_round && (current_second || current_zero);
  assign zero_fill       = next_valid && next_zero && !next_ready && init_free;
  assign start_ahead     = !start && (next_ready || whiten_data || zero_fill)
                           && (!run || later_end || later_end_ahead);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start     <= 1'b0;
      first_end <= 1'b0;
      block_end <= 1'b0;
    end else begin
      start     <= start_ahead;
      first_end <= first_end_ahead;
      block_end <= block_end_ahead;
    end
  end

  // queue head: derive, or answer at once when its key copy is not valid
  assign head_ok    = copy_valid[{head_spi[31], head_gen}];
  assign error_pop  = head_valid && !head_ok && !key_end;
  assign take_zero  = !next_valid && zero_request;
  assign take_head  = !next_valid && !zero_request && head_valid && head_ok;
  assign head_pop   = error_pop || take_head;
  assign zero_taken = take_zero;

  // SRAM use in the coming cycle
  assign read_round   = (b_cycle && !last_round) || first_end || start;
  assign round_row    = start ? {next_base, 4'd1} : first_end ? {current_base, 4'd1} : {current_base, round + 4'd1};
  assign want_whiten  = next_valid && !next_zero && !next_ready && !whiten_issue && !whiten_data && init_free;
  assign issue_whiten = !read_round && want_whiten;
  assign issue_write  = !read_round && !want_whiten && write_request && !ram_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      ram_addr   <= 7'd0;
    end else begin
      ram_enable <= read_round || issue_whiten || issue_write;
      ram_write  <= issue_write;
      if (read_round) begin
        ram_addr <= {1'b0, round_row};
      end else if (issue_whiten) begin
        ram_addr <= {1'b0, next_base, 4'd15};
      end else begin
        ram_addr <= {1'b0, write_row};
      end
    end
  end

  assign write_done = ram_write;

  // round sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run            <= 1'b0;
      phase_b        <= 1'b0;
      round          <= 4'd0;
      last_round     <= 1'b0;
      current_second <= 1'b0;
      current_zero   <= 1'b0;
      current_spi    <= 32'd0;
      current_gen    <= 1'b0;
      current_base   <= 2'd0;
    end else if (start) begin
      run            <= 1'b1;
      phase_b        <= 1'b0;
      round          <= 4'd1;
      last_round     <= 1'b0;
      current_second <= 1'b0;
      current_zero   <= next_zero;
      current_spi    <= next_spi;
      current_gen    <= next_gen;
      current_base   <= next_base;
    end else if (first_end) begin
      phase_b        <= 1'b0;
      round          <= 4'd1;
      last_round     <= 1'b0;
      current_second <= 1'b1;
    end else if (block_end) begin
      run            <= 1'b0;
      phase_b        <= 1'b0;
      current_second <= 1'b0;
      current_zero   <= 1'b0;
    end else if (b_cycle) begin
      phase_b <= 1'b0;
      round   <= round + 4'd1;
      last_round <= round == 4'd13;
    end else if (a_cycle) begin
      phase_b <= 1'b1;
    end
  end

  // State register, with its own copy of the two selects in each column
  for (genvar c = 0; c < 4; c++) begin : g_state_column
    logic load_init_dup;
    logic load_round_dup;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_init_dup  <= 1'b0;
        load_round_dup <= 1'b0;
      end else begin
        load_init_dup  <= start_ahead || first_end_ahead;
        load_round_dup <= a_cycle;
      end
    end

    always_ff @(posedge clk) begin
      if (load_init_dup) begin
        state[127-32*c -: 32] <= init[127-32*c -: 32];
      end else if (load_round_dup) begin
        state[127-32*c -: 32] <= mixed[127-32*c -: 32] ^ round_key[127-32*c -: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_end) begin
      key_high <= final_block;
    end
  end

  // next request and its start value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_zero    <= 1'b0;
      next_spi     <= 32'd0;
      next_gen     <= 1'b0;
      next_base    <= 2'd0;
      next_ready   <= 1'b0;
      whiten_issue <= 1'b0;
      whiten_data  <= 1'b0;
    end else begin
      whiten_issue <= issue_whiten;
      whiten_data  <= whiten_issue;
      if (start) begin
        next_valid <= 1'b0;
        next_ready <= 1'b0;
      end else if (take_zero) begin
        next_valid <= 1'b1;
        next_zero  <= 1'b1;
        next_base  <= zero_copy;
      end else if (take_head) begin
        next_valid <= 1'b1;
        next_zero  <= 1'b0;
        next_spi   <= head_spi;
        next_gen   <= head_gen;
        next_base  <= {head_spi[31], head_gen};
      end else if (whiten_data) begin
        next_ready <= 1'b1;
      end else if (zero_fill) begin
        next_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !next_zero) begin
      init <= init ^ SECOND_BLOCK_DELTA;
    end else if (whiten_data) begin
      init <= first_block ^ round_key;
    end else if (zero_fill) begin
      init <= zero_block;
    end
  end

  // outputs
  assign zero_done   = block_end && current_zero;
  assign zero_result = final_block;

  assign fill_load = key_end || error_pop;
  assign fill_spi  = key_end ? current_spi : head_spi;
  assign fill_gen  = key_end ? current_gen : head_gen;
  assign fill_err  = !key_end;
  assign fill_key  = key_end ? {key_high, final_block} : 256'd0;

  assign current_hold = run && !current_zero;
  assign next_hold    = next_valid && !next_zero;

  for (genvar i = 0; i < 4; i++) begin : g_pending
    assign pending[i] = (current_hold && {current_spi[31], current_gen} == 2'(i))
                        || (next_hold && {next_spi[31], next_gen} == 2'(i));
  end

endmodule
