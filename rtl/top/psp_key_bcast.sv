// Key broadcast register, one cycle per key, seen by all four slices
module psp_key_bcast (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic [31:0]  spi,
  input  logic         gen,
  input  logic         err,
  input  logic [255:0] key,

  output logic         fill_valid,
  output logic [31:0]  fill_spi,
  output logic         fill_gen,
  output logic         fill_err,
  output logic [255:0] fill_key
);

  always_ff @(posedge clk) begin
    if (!rst_n || !load) begin
      fill_valid <= 1'b0;
      fill_spi   <= 32'd0;
      fill_gen   <= 1'b0;
      fill_err   <= 1'b0;
      fill_key   <= 256'd0;
    end else begin
      fill_valid <= 1'b1;
      fill_spi   <= spi;
      fill_gen   <= gen;
      fill_err   <= err;
      fill_key   <= key;
    end
  end

endmodule
