// AES-256, AES-CMAC and the key derivation, for the testbenches
package psp_crypto_pkg;

  typedef logic [127:0] block_t;
  typedef logic [255:0] key_t;
  typedef logic [14:0][127:0] round_keys_t;
  typedef logic [7:0] byte_queue_t[$];

  // The round count is a variable, not a constant, so that Verilator keeps the round loop rolled where
  // it inlines the cipher, which keeps the bench's build small
  int unsigned cipher_rounds = 14;

  // GF(2^8) arithmetic, FIPS 197 Section 4.2
  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ term;
      term = xtime(term);
    end
    return product;
  endfunction

  // S-box from the inverse and the affine map, FIPS 197 Section 5.1.1
  function automatic logic [7:0] sbox_compute(input logic [7:0] x);
    logic [7:0] inverse;
    logic [7:0] power;
    logic [7:0] result;
    logic [7:0] affine_constant;
    affine_constant = 8'h63;
    inverse = 8'h01;
    power = x;
    for (int i = 1; i < 8; i++) begin
      power = gf_multiply(power, power);
      inverse = gf_multiply(inverse, power);
    end
    if (x == 8'h00)
      inverse = 8'h00;
    for (int i = 0; i < 8; i++)
      result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8]
                ^ inverse[(i + 7) % 8] ^ affine_constant[i];
    return result;
  endfunction

  typedef logic [7:0] sbox_table_t[256];

  function automatic sbox_table_t sbox_build();
    sbox_table_t table_values;
    for (int i = 0; i < 256; i++)
      table_values[i] = sbox_compute(8'(i));
    return table_values;
  endfunction

  localparam sbox_table_t SBOX = sbox_build();

  function automatic logic [7:0] sbox(input logic [7:0] x);
    return SBOX[x];
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] w);
    return {sbox(w[31:24]), sbox(w[23:16]), sbox(w[15:8]), sbox(w[7:0])};
  endfunction

  // Key expansion for Nk = 8, Nr = 14, FIPS 197 Section 5.2
  function automatic round_keys_t aes256_expand(input key_t key);
    logic [31:0] w[60];
    logic [31:0] temp;
    logic [7:0] rcon;
    round_keys_t round_keys;
    for (int i = 0; i < 8; i++)
      w[i] = key[255 - 32 * i -: 32];
    rcon = 8'h01;
    for (int i = 8; i < 60; i++) begin
      temp = w[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++)
      round_keys[r] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    return round_keys;
  endfunction

  // Cipher, FIPS 197 Section 5.1; state byte r + 4c is block byte r + 4c, first byte most significant
  function automatic block_t aes256_encrypt_expanded(input round_keys_t round_keys, input block_t plaintext);
    logic [7:0] state[16];
    logic [7:0] shifted[16];
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    block_t data;
    data = plaintext ^ round_keys[0];
    for (int round = 1; round <= cipher_rounds; round++) begin
      for (int i = 0; i < 16; i++)
        state[i] = sbox(data[127 - 8 * i -: 8]);

      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          shifted[r + 4 * c] = state[r + 4 * ((c + r) % 4)];

      if (round != cipher_rounds) begin
        for (int c = 0; c < 4; c++) begin
          a0 = shifted[4 * c];
          a1 = shifted[4 * c + 1];
          a2 = shifted[4 * c + 2];
          a3 = shifted[4 * c + 3];
          shifted[4 * c]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          shifted[4 * c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          shifted[4 * c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          shifted[4 * c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      end

      for (int i = 0; i < 16; i++)
        data[127 - 8 * i -: 8] = shifted[i];
      data = data ^ round_keys[round];
    end
    return data;
  endfunction

  function automatic block_t aes256_encrypt(input key_t key, input block_t plaintext);
    return aes256_encrypt_expanded(aes256_expand(key), plaintext);
  endfunction

  // CMAC subkeys, NIST SP 800-38B Section 6.1
  function automatic block_t cmac_double(input block_t x);
    return {x[126:0], 1'b0} ^ (x[127] ? 128'h87 : 128'h0);
  endfunction

  function automatic block_t cmac_k1(input round_keys_t round_keys);
    return cmac_double(aes256_encrypt_expanded(round_keys, 128'h0));
  endfunction

  function automatic block_t cmac_k2(input round_keys_t round_keys);
    return cmac_double(cmac_k1(round_keys));
  endfunction

  // CMAC of a message of any length, NIST SP 800-38B Section 6.2
  function automatic block_t aes256_cmac(input key_t key, input byte_queue_t message);
    round_keys_t round_keys;
    block_t chain;
    block_t last;
    int blocks;
    int length;
    round_keys = aes256_expand(key);
    length = message.size();
    blocks = (length + 15) / 16;
    if (blocks == 0)
      blocks = 1;
    chain = 128'h0;
    for (int b = 0; b < blocks - 1; b++) begin
      block_t data;
      for (int i = 0; i < 16; i++)
        data[127 - 8 * i -: 8] = message[16 * b + i];
      chain = aes256_encrypt_expanded(round_keys, chain ^ data);
    end
    last = 128'h0;
    for (int i = 0; i < 16; i++) begin
      int position;
      position = 16 * (blocks - 1) + i;
      if (position < length)
        last[127 - 8 * i -: 8] = message[position];
      else if (position == length)
        last[127 - 8 * i -: 8] = 8'h80;
    end
    if (length != 0 && length % 16 == 0)
      last = last ^ cmac_k1(round_keys);
    else
      last = last ^ cmac_k2(round_keys);
    return aes256_encrypt_expanded(round_keys, chain ^ last);
  endfunction

  // Derivation blocks and derived key, as the interface specification's Key derivation section
  function automatic block_t kdf_block(input logic [31:0] counter, input logic [31:0] spi);
    return {counter, 8'h50, 8'h76, 8'h31, 8'h00, spi, 32'h0000_0100};
  endfunction

  function automatic key_t derive_key_expanded(input round_keys_t round_keys, input block_t k1,
                                               input logic [31:0] spi);
    block_t first;
    block_t second;
    first = aes256_encrypt_expanded(round_keys, kdf_block(32'd1, spi) ^ k1);
    second = aes256_encrypt_expanded(round_keys, kdf_block(32'd2, spi) ^ k1);
    return {first, second};
  endfunction

  function automatic key_t derive_key(input key_t master_key, input logic [31:0] spi);
    round_keys_t round_keys;
    round_keys = aes256_expand(master_key);
    return derive_key_expanded(round_keys, cmac_k1(round_keys), spi);
  endfunction

  function automatic byte_queue_t bytes_of(input logic [511:0] value, input int length);
    byte_queue_t result;
    for (int i = 0; i < length; i++)
      result.push_back(value[8 * length - 1 - 8 * i -: 8]);
    return result;
  endfunction

  function automatic int check_value(input string name, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      $display("CRYPTO CHECK FAILED %s: expected %032h seen %032h", name, expected, seen);
      return 1;
    end
    return 0;
  endfunction

  // Known answers from FIPS 197 "Advanced Encryption Standard (AES)", Appendix C.3 (AES-256),
  // and NIST SP 800-38B "The CMAC Mode for Authentication", Appendix D.3 (AES-256, Examples 9 to 12).
  // Returns the number of mismatches.
  function automatic int self_check();
    int failures;
    key_t fips_key;
    key_t cmac_key;
    logic [511:0] message;
    round_keys_t round_keys;
    key_t derived;
    failures = 0;

    fips_key = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
    failures += check_value("FIPS 197 C.3 ciphertext",
                            aes256_encrypt(fips_key, 128'h00112233445566778899aabbccddeeff),
                            128'h8ea2b7ca516745bfeafc49904b496089);

    cmac_key = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;
    round_keys = aes256_expand(cmac_key);
    failures += check_value("SP 800-38B D.3 CIPH(0)", aes256_encrypt_expanded(round_keys, 128'h0),
                            128'he568f68194cf76d6174d4cc04310a854);
    failures += check_value("SP 800-38B D.3 K1", cmac_k1(round_keys), 128'hcad1ed03299eedac2e9a99808621502f);
    failures += check_value("SP 800-38B D.3 K2", cmac_k2(round_keys), 128'h95a3da06533ddb585d3533010c42a0d9);

    message = 512'h6bc1bee22e409f96e93d7e117393172aae2d8a571e03ac9c9eb76fac45af8e5130c81c46a35ce411e5fbc1191a0a52eff69f2445df4f9b17ad2b417be66c3710;
    failures += check_value("SP 800-38B Example 9", aes256_cmac(cmac_key, bytes_of(message >> 512, 0)),
                            128'h028962f61b7bf89efc6b551f4667d983);
    failures += check_value("SP 800-38B Example 10", aes256_cmac(cmac_key, bytes_of(message >> 384, 16)),
                            128'h28a7023f452e8f82bd4bf28d8c37c35c);
    failures += check_value("SP 800-38B Example 11", aes256_cmac(cmac_key, bytes_of(message >> 192, 40)),
                            128'haaf3d8f1de5640c232f5b169b9c911e6);
    failures += check_value("SP 800-38B Example 12", aes256_cmac(cmac_key, bytes_of(message, 64)),
                            128'he1992190549f6ed5696a2c056c315410);

    // The one-block shortcut of the derivation must equal the general CMAC
    derived = derive_key(cmac_key, 32'h8000_1234);
    failures += check_value("derivation block 1", derived[255:128],
                            aes256_cmac(cmac_key, bytes_of(512'(kdf_block(32'd1, 32'h8000_1234)), 16)));
    failures += check_value("derivation block 2", derived[127:0],
                            aes256_cmac(cmac_key, bytes_of(512'(kdf_block(32'd2, 32'h8000_1234)), 16)));
    return failures;
  endfunction

endpackage
