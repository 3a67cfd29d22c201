// Behaviour shared by the SRAM macros' simulation models: a write replaces the word, a read returns
// the old word one clock later, and the read data is unknown after a cycle without enable
module psp_sram_model #(
   parameter BITS = 128,
   parameter DEPTH = 256,
   parameter ADDR_WIDTH = 8
) (
   output reg [BITS-1:0]      rd_out,
   input      [ADDR_WIDTH-1:0] addr_in,
   input                      we_in,
   input      [BITS-1:0]      wd_in,
   input                      clk,
   input                      ce_in
);

   reg [BITS-1:0] mem [0:DEPTH-1];

   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
      else begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
