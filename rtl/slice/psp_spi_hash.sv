// Bank indices of an SPI: CRC-8 of the 32-bit SPI, most significant bit first, initial value 0.
// Bank 0 uses the polynomial 0x07 and bank 1 the polynomial 0x2F. Each index bit is the
// parity of a fixed set of SPI bits, found from the polynomial at elaboration.
module psp_spi_hash (
  input  logic [31:0] spi,
  output logic [7:0]  index0,
  output logic [7:0]  index1
);

  // SPI bits that feed CRC bit out_bit
  function automatic logic [31:0] crc_taps(input logic [7:0] polynomial, input logic [2:0] out_bit);
    logic [31:0] taps;
    logic [7:0]  state;
    logic        feedback;
    taps = 32'd0;
    for (int k = 0; k < 32; k++) begin
      state = 8'd0;
      for (int n = 31; n >= 0; n--) begin
        feedback = state[7] ^ (n == k);
        state = {state[6:0], 1'b0} ^ (feedback ? polynomial : 8'd0);
      end
      taps[k] = state[out_bit];
    end
    return taps;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_bit
    localparam logic [31:0] TAPS0 = crc_taps(8'h07, 3'(j));
    localparam logic [31:0] TAPS1 = crc_taps(8'h2F, 3'(j));
    assign index0[j] = ^(spi & TAPS0);
    assign index1[j] = ^(spi & TAPS1);
  end

endmodule
