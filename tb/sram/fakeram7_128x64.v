// Simulation model of fakeram7_128x64
module fakeram7_128x64 (
   output [63:0] rd_out,
   input  [6:0] addr_in,
   input         we_in,
   input  [63:0] wd_in,
   input         clk,
   input         ce_in
);

   psp_sram_model #(.BITS(64), .DEPTH(128), .ADDR_WIDTH(7)) u_model (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
   );

endmodule
