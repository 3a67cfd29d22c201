// Core-domain registers and master-key rotation.
// A ROTATE write arms a rotation of one slot into the copy of its non-current generation. The
// rotation waits until no slice and no top queue holds that copy's generation, then expands the
// staged key one round key per step with its own four S-boxes and writes the 15 round keys into the
// round-key SRAMs. The round unit then encrypts the zero block, and row 15 of the copy takes
// K1 xor round key 0, the whitening that every derivation block of that copy starts with. Last, the
// slot's generation flips and the copy becomes valid.
module psp_key_manager
  import psp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic [9:0]   cmd_addr,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_wdata,
  input  logic [255:0] cmd_key,
  output logic         key_hold,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_err,

  output logic [1:0]   slot_gen,
  output logic [1:0]   slot_valid,
  output logic [3:0]   copy_valid,
  output logic [15:0]  version_mask,
  output logic         cookie_allowed,
  output logic         cookie_required,

  input  logic [1:0]   slices_busy,
  input  logic [3:0]   queue_pending,

  output logic         write_request,
  output logic [5:0]   write_row,
  output logic [127:0] write_data,
  input  logic         write_done,

  output logic         zero_request,
  output logic [1:0]   zero_copy,
  output logic [127:0] zero_block,
  input  logic         zero_taken,
  input  logic         zero_done,
  input  logic [127:0] zero_result,

  output logic         rotation_done
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    WRITE_FIRST,
    WRITE_SECOND,
    EXPAND,
    WRITE_ROUND,
    ZERO_REQUEST,
    ZERO_WAIT,
    WRITE_WHITEN
  } state_t;

  state_t       state;
  logic         rotation_slot;
  logic         rotation_copy;
  logic [3:0]   round_index;
  logic [255:0] window;
  logic [31:0]  sub_word;
  logic [31:0]  sub_word_next;
  logic [3:0]   settle;
  logic         accept;
  logic         rotate_write;
  logic [127:0] next_round_key;
  logic [31:0]  temp_word;
  logic [7:0]   round_constant;
  logic [127:0] doubled;
  logic [1:0]   copy_valid_bit_slot0;
  logic [1:0]   copy_valid_bit_slot1;

  // registers written over APB
  assign rotate_write = cmd_valid && cmd_write && cmd_addr == REG_ROTATE[11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cookie_allowed  <= 1'b1;
      cookie_required <= 1'b0;
      version_mask    <= 16'h000A;
    end else if (cmd_valid && cmd_write) begin
      if (cmd_addr == REG_CTRL[11:2]) begin
        cookie_allowed  <= cmd_wdata[0];
        cookie_required <= cmd_wdata[1];
      end
      if (cmd_addr == REG_VERSION_MASK[11:2]) begin
        version_mask <= cmd_wdata[15:0];
      end
    end
  end

  // read data and error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_rdata <= 32'd0;
      rsp_err   <= 1'b0;
    end else begin
      rsp_rdata <= 32'd0;
      rsp_err   <= rotate_write && key_hold;
      if (cmd_valid && !cmd_write) begin
        case (cmd_addr)
          REG_CTRL[11:2]:         rsp_rdata <= {30'd0, cookie_required, cookie_allowed};
          REG_VERSION_MASK[11:2]: rsp_rdata <= {16'd0, version_mask};
          REG_STATUS[11:2]:       rsp_rdata <= {27'd0, key_hold, slot_gen[1], slot_valid[1], slot_gen[0], slot_valid[0]};
          default:                rsp_rdata <= 32'd0;
        endcase
      end
    end
  end

  // slot state
  assign copy_valid_bit_slot0 = copy_valid[1:0];
  assign copy_valid_bit_slot1 = copy_valid[3:2];
  assign slot_valid[0]        = copy_valid_bit_slot0[slot_gen[0]];
  assign slot_valid[1]        = copy_valid_bit_slot1[slot_gen[1]];

  // The slices raise sts_gen_busy within 4 cycles of a generation change, behind one register
  // stage on each side, so a rotation samples it only 8 cycles after the last change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (rotation_done) begin
      settle <= 4'd8;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign accept = state == WAIT && settle == 4'd0 && !slices_busy[rotation_slot]
                  && !queue_pending[{rotation_slot, rotation_copy}];

  // round key expansion step
  assign round_constant = 8'h01 << (round_index[3:1] - 3'd1);
  assign temp_word      = round_index[0] ? sub_word : ({sub_word[23:0], sub_word[31:24]} ^ {round_constant, 24'd0});

  assign next_round_key[127:96] = window[255:224] ^ temp_word;
  assign next_round_key[95:64]  = window[223:192] ^ next_round_key[127:96];
  assign next_round_key[63:32]  = window[191:160] ^ next_round_key[95:64];
  assign next_round_key[31:0]   = window[159:128] ^ next_round_key[63:32];

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    psp_aes_sbox u_sbox (
      .data_in  (window[8*i+7:8*i]),
      .data_out (sub_word_next[8*i+7:8*i])
    );
  end

  always_ff @(posedge clk) begin
    sub_word <= sub_word_next;
  end

  assign doubled = {zero_result[126:0], 1'b0} ^ {120'd0, zero_result[127] ? 8'h87 : 8'h00};

  // rotation sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      key_hold      <= 1'b0;
      rotation_slot <= 1'b0;
      rotation_copy <= 1'b0;
      round_index   <= 4'd0;
      slot_gen      <= 2'b00;
      copy_valid    <= 4'b0000;
      rotation_done <= 1'b0;
    end else begin
      rotation_done <= 1'b0;
      case (state)
        IDLE: begin
          if (rotate_write) begin
            state         <= WAIT;
            key_hold      <= 1'b1;
            rotation_slot <= cmd_wdata[0];
            rotation_copy <= !slot_gen[cmd_wdata[0]];
          end
        end
        WAIT: begin
          if (accept) begin
            state                                    <= WRITE_FIRST;
            round_index                              <= 4'd0;
            copy_valid[{rotation_slot, rotation_copy}] <= 1'b0;
          end
        end
        WRITE_FIRST: begin
          if (write_done) begin
            state       <= WRITE_SECOND;
            round_index <= 4'd1;
          end
        end
        WRITE_SECOND: begin
          if (write_done) begin
            state       <= EXPAND;
            round_index <= 4'd2;
          end
        end
        EXPAND: begin
          state <= WRITE_ROUND;
        end
        WRITE_ROUND: begin
          if (write_done) begin
            if (round_index == 4'd14) begin
              state <= ZERO_REQUEST;
            end else begin
              state       <= EXPAND;
              round_index <= round_index + 4'd1;
            end
          end
        end
        ZERO_REQUEST: begin
          if (zero_taken) begin
            state <= ZERO_WAIT;
          end
        end
        ZERO_WAIT: begin
          if (zero_done) begin
            state       <= WRITE_WHITEN;
            round_index <= 4'd15;
          end
        end
        WRITE_WHITEN: begin
          if (write_done) begin
            state                                      <= IDLE;
            key_hold                                   <= 1'b0;
            slot_gen[rotation_slot]                    <= rotation_copy;
            copy_valid[{rotation_slot, rotation_copy}] <= 1'b1;
            rotation_done                              <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Round key 0 is written from the low half of the window first, then the halves swap back, so
  // the SRAM write data always comes straight from window[127:0].
  always_ff @(posedge clk) begin
    if (state == IDLE && rotate_write) begin
      window <= {cmd_key[127:0], cmd_key[255:128]};
    end else if (state == WRITE_FIRST && write_done) begin
      window <= {window[127:0], window[255:128]};
    end else if (state == EXPAND) begin
      window <= {window[127:0], next_round_key};
    end else if (state == ZERO_WAIT && zero_done) begin
      window[127:0] <= doubled ^ cmd_key[255:128];
    end
  end

  assign write_request = state == WRITE_FIRST || state == WRITE_SECOND || state == WRITE_ROUND
                         || state == WRITE_WHITEN;
  assign write_row     = {rotation_slot, rotation_copy, round_index};
  assign write_data    = window[127:0];

  assign zero_request = state == ZERO_REQUEST;
  assign zero_copy    = {rotation_slot, rotation_copy};
  assign zero_block   = cmd_key[255:128];

endmodule
