// Simulation model of fakeram7_256x34
module fakeram7_256x34 (
   output [33:0] rd_out,
   input  [7:0] addr_in,
   input         we_in,
   input  [33:0] wd_in,
   input         clk,
   input         ce_in
);

   psp_sram_model #(.BITS(34), .DEPTH(256), .ADDR_WIDTH(8)) u_model (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
   );

endmodule
