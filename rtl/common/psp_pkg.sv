// Shared constants of Dawlish-PSP
package psp_pkg;

  // error codes, in priority order
  localparam logic [3:0] ERR_OK           = 4'd0;
  localparam logic [3:0] ERR_WINDOW       = 4'd1;
  localparam logic [3:0] ERR_SHORT        = 4'd2;
  localparam logic [3:0] ERR_VERSION      = 4'd3;
  localparam logic [3:0] ERR_FIXED        = 4'd4;
  localparam logic [3:0] ERR_EXT_LEN      = 4'd5;
  localparam logic [3:0] ERR_COOKIE       = 4'd6;
  localparam logic [3:0] ERR_CRYPT_OFFSET = 4'd7;
  localparam logic [3:0] ERR_LENGTH       = 4'd8;
  localparam logic [3:0] ERR_KEY          = 4'd9;

  // descriptor fields
  localparam int DESC_KEY_LSB         = 0;
  localparam int DESC_IV_LSB          = 256;
  localparam int DESC_SPI_LSB         = 320;
  localparam int DESC_COOKIE_LSB      = 352;
  localparam int DESC_NEXT_HEADER_LSB = 416;
  localparam int DESC_VERSION_LSB     = 424;
  localparam int DESC_COOKIE_PRESENT  = 428;
  localparam int DESC_S               = 429;
  localparam int DESC_D               = 430;
  localparam int DESC_SHIFT_LSB       = 432;
  localparam int DESC_PSP_OFFSET_LSB  = 440;
  localparam int DESC_ENC_OFFSET_LSB  = 448;
  localparam int DESC_ERROR_LSB       = 480;
  localparam int DESC_KEY_GEN         = 484;
  localparam int DESC_SLOT            = 485;
  localparam int DESC_HIT             = 486;

  // APB register addresses
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_VERSION_MASK = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_ROTATE       = 12'h010;
  localparam logic [11:0] REG_MKEY0        = 12'h020;
  localparam logic [11:0] REG_COUNTERS     = 12'h100;
  localparam logic [11:0] REG_DERIVED      = 12'h140;
  localparam logic [11:0] REG_ROTATIONS    = 12'h144;
  localparam logic [11:0] REG_KEY_ERRORS   = 12'h148;

  localparam logic [31:0] BLOCK_ID = 32'h5053_5001;

endpackage
