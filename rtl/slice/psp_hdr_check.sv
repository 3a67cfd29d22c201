// Header checks of one packet and the queue of packets waiting for their lookup.
// The error code is the first in priority order that applies among those that the first two
// beats decide. The length check against the encrypted region is left to the packet queue,
// which knows the packet's last beat.
module psp_hdr_check #(
  parameter int TOKEN_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         header_valid,
  input  logic [7:0]   header_ext_length,
  input  logic [5:0]   header_crypt_offset,
  input  logic [5:0]   header_flags,
  input  logic [31:0]  header_spi,
  input  logic [6:0]   header_offset,
  input  logic         header_early_eop,
  input  logic [7:0]   header_early_length,
  input  logic [7:0]   header_index0,
  input  logic [7:0]   header_index1,

  input  logic [15:0]  cfg_version_mask,
  input  logic         cfg_cookie_allowed,
  input  logic         cfg_cookie_required,

  input  logic         token_pop,
  output logic         token_valid,
  output logic [3:0]   token_error,
  output logic [31:0]  token_spi,
  output logic [7:0]   token_index0,
  output logic [7:0]   token_index1,
  output logic [6:0]   token_offset,
  output logic [8:0]   token_enc_start
);

  import psp_pkg::*;

  localparam int POINTER_BITS = $clog2(TOKEN_DEPTH);

  logic [3:0]  version;
  logic        cookie_present;
  logic        fixed_bit;
  logic [7:0]  header_end;
  logic        window_error;
  logic        short_error;
  logic        version_error;
  logic        fixed_error;
  logic        ext_length_error;
  logic        cookie_error;
  logic        crypt_offset_error;
  logic [3:0]  error_code;
  logic [8:0]  enc_start;

  logic [3:0]  entry_error [TOKEN_DEPTH];
  logic [31:0] entry_spi [TOKEN_DEPTH];
  logic [7:0]  entry_index0 [TOKEN_DEPTH];
  logic [7:0]  entry_index1 [TOKEN_DEPTH];
  logic [6:0]  entry_offset [TOKEN_DEPTH];
  logic [8:0]  entry_enc_start [TOKEN_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // header fields
  assign version = header_flags[5:2];
  assign cookie_present = header_flags[1];
  assign fixed_bit = header_flags[0];

  // checks
  assign header_end = {1'b0, header_offset} + 8'd16 + {4'd0, cookie_present, 3'd0};
  assign window_error = (header_offset > 7'd112) | (cookie_present & (header_offset > 7'd104));
  assign short_error = header_early_eop & (header_early_length < header_end);
  assign version_error = ~cfg_version_mask[version];
  assign fixed_error = ~fixed_bit;
  assign ext_length_error = header_ext_length != {6'd0, cookie_present, ~cookie_present};
  assign cookie_error = cookie_present ? ~cfg_cookie_allowed : cfg_cookie_required;
  assign crypt_offset_error = cookie_present & (header_crypt_offset < 6'd2);
  assign enc_start = {2'd0, header_offset} + 9'd16 + {1'b0, header_crypt_offset, 2'd0};

  always_comb begin
    if (window_error) begin
      error_code = ERR_WINDOW;
    end else if (short_error) begin
      error_code = ERR_SHORT;
    end else if (version_error) begin
      error_code = ERR_VERSION;
    end else if (fixed_error) begin
      error_code = ERR_FIXED;
    end else if (ext_length_error) begin
      error_code = ERR_EXT_LEN;
    end else if (cookie_error) begin
      error_code = ERR_COOKIE;
    end else if (crypt_offset_error) begin
      error_code = ERR_CRYPT_OFFSET;
    end else begin
      error_code = ERR_OK;
    end
  end

  // packets waiting for a lookup
  always_ff @(posedge core_clk) begin
    if (header_valid) begin
      entry_error[write_pointer] <= error_code;
      entry_spi[write_pointer] <= header_spi;
      entry_index0[write_pointer] <= header_index0;
      entry_index1[write_pointer] <= header_index1;
      entry_offset[write_pointer] <= header_offset;
      entry_enc_start[write_pointer] <= enc_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (header_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(TOKEN_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (token_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(TOKEN_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(header_valid) - (POINTER_BITS+1)'(token_pop);
    end
  end

  assign token_valid = count != '0;
  assign token_error = entry_error[read_pointer];
  assign token_spi = entry_spi[read_pointer];
  assign token_index0 = entry_index0[read_pointer];
  assign token_index1 = entry_index1[read_pointer];
  assign token_offset = entry_offset[read_pointer];
  assign token_enc_start = entry_enc_start[read_pointer];

endmodule
