// AES S-box (FIPS 197) in the composite field GF((2^4)^2).
// The byte is moved into GF(2^4)[y]/(y^2 + y + 8) over GF(2^4) = GF(2)[x]/(x^4 + x + 1), inverted
// there as (h*y + l)^-1 = h*d^-1 * y + (h + l)*d^-1 with d = 8*h^2 + h*l + l^2, and moved back by one
// matrix that also applies the affine transform. This is about a third of the cells of a table.
module psp_aes_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = ({3'd0, a} & {7{b[0]}}) ^ ({2'd0, a, 1'd0} & {7{b[1]}}) ^ ({1'd0, a, 2'd0} & {7{b[2]}})
              ^ ({a, 3'd0} & {7{b[3]}});
    gf16_multiply[0] = product[0] ^ product[4];
    gf16_multiply[1] = product[1] ^ product[4] ^ product[5];
    gf16_multiply[2] = product[2] ^ product[5] ^ product[6];
    gf16_multiply[3] = product[3] ^ product[6];
  endfunction

  function automatic logic [3:0] inverse_of(input logic [3:0] value);
    case (value)
      4'h0: inverse_of = 4'h0;
      4'h1: inverse_of = 4'h1;
      4'h2: inverse_of = 4'h9;
      4'h3: inverse_of = 4'he;
      4'h4: inverse_of = 4'hd;
      4'h5: inverse_of = 4'hb;
      4'h6: inverse_of = 4'h7;
      4'h7: inverse_of = 4'h6;
      4'h8: inverse_of = 4'hf;
      4'h9: inverse_of = 4'h2;
      4'ha: inverse_of = 4'hc;
      4'hb: inverse_of = 4'h5;
      4'hc: inverse_of = 4'ha;
      4'hd: inverse_of = 4'h4;
      4'he: inverse_of = 4'h3;
      4'hf: inverse_of = 4'h8;
    endcase
  endfunction

  // into the composite field
  assign composite[7] = data_in[7] ^ data_in[5];
  assign composite[6] = data_in[7] ^ data_in[5] ^ data_in[3] ^ data_in[2];
  assign composite[5] = data_in[7] ^ data_in[6] ^ data_in[4] ^ data_in[1];
  assign composite[4] = data_in[6] ^ data_in[5] ^ data_in[4];
  assign composite[3] = data_in[4] ^ data_in[3];
  assign composite[2] = data_in[7] ^ data_in[6] ^ data_in[5] ^ data_in[4] ^ data_in[3] ^ data_in[2];
  assign composite[1] = data_in[2];
  assign composite[0] = data_in[7] ^ data_in[5] ^ data_in[0];

  assign high = composite[7:4];
  assign low  = composite[3:0];

  // norm: 8*h^2 + l^2 is linear, plus h*l
  assign norm[3] = high[3] ^ high[2] ^ high[0] ^ low[3];
  assign norm[2] = high[1] ^ low[3] ^ low[1];
  assign norm[1] = high[3] ^ high[2] ^ high[1] ^ low[2];
  assign norm[0] = high[2] ^ low[2] ^ low[0];

  assign norm_inverse = inverse_of(norm ^ gf16_multiply(high, low));
  assign inverse      = {gf16_multiply(high, norm_inverse), gf16_multiply(high ^ low, norm_inverse)};

  // back to the polynomial basis, with the affine transform
  assign data_out[7] = inverse[2] ^ inverse[1];
  assign data_out[6] = !(inverse[7] ^ inverse[6] ^ inverse[4]);
  assign data_out[5] = !(inverse[7] ^ inverse[6] ^ inverse[5] ^ inverse[3] ^ inverse[2] ^ inverse[1]);
  assign data_out[4] = inverse[5] ^ inverse[4] ^ inverse[3] ^ inverse[1] ^ inverse[0];
  assign data_out[3] = inverse[5] ^ inverse[2] ^ inverse[0];
  assign data_out[2] = inverse[6] ^ inverse[5] ^ inverse[3] ^ inverse[0];
  assign data_out[1] = !(inverse[5] ^ inverse[4] ^ inverse[3] ^ inverse[2] ^ inverse[1] ^ inverse[0]);
  assign data_out[0] = !(inverse[6] ^ inverse[2] ^ inverse[0]);

endmodule
