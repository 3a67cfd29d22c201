// Simulation model of fakeram_256x128
module fakeram_256x128 (
   output [127:0] rd_out,
   input  [7:0] addr_in,
   input         we_in,
   input  [127:0] wd_in,
   input         clk,
   input         ce_in
);

   psp_sram_model #(.BITS(128), .DEPTH(256), .ADDR_WIDTH(8)) u_model (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
   );

endmodule
