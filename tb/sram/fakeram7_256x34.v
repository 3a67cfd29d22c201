// Simulation model of fakeram7_256x34: writes replace the word, reads return the old word
module fakeram7_256x34 (
   output reg [33:0] rd_out,
   input      [7:0] addr_in,
   input             we_in,
   input      [33:0] wd_in,
   input             clk,
   input             ce_in
);

   reg [33:0] mem [0:255];

   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
      else begin
         rd_out <= {34{1'bx}};
      end
   end

endmodule
