// Scan shift through every chain of a level's gate netlist
// The same pattern goes into every chain at once: zeros, a walking one, zeros, then alternating
// bits. A chain of n flops gives it back n cycles later, inverted when n is odd, since each SDFH
// drives the next SI from QN. The runner defines SCAN_CHAINS, SCAN_DEPTH (the longest chain that
// can be measured) and, for psp_top, SCAN_TOP.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int DEPTH = `SCAN_DEPTH;
  localparam int CYCLES = 3 * DEPTH + 1;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled [0:CYCLES-1];

  // 100 MHz shift clock
  always #5 clock = ~clock;

  // Functional inputs are left open: in shift they reach no SI pin.
`ifdef SCAN_TOP
  psp_top dut (
    .core_clk    (clock),
    .apb_pclk    (clock),
    .core_rst_n  (1'b1),
    .apb_presetn (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  psp_slice dut (
    .core_clk  (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  function automatic logic pattern(input int cycle);
    if (cycle < DEPTH) begin
      return 1'b0;
    end
    if (cycle == DEPTH) begin
      return 1'b1;
    end
    if (cycle <= 2 * DEPTH) begin
      return 1'b0;
    end
    return cycle[0];
  endfunction

  // Shift
  // scan_out is sampled before the edge that takes the next bit, so a bit put on scan_in
  // before edge t is seen at sample t + n.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      sampled[cycle] = scan_out;
      scan_in = {CHAINS{pattern(cycle)}};
    end
    check();
    $finish;
  end

  // Per chain, the first sample that differs from the flushed value is the walking one. The
  // flushed value gives the chain's inversion, and every later sample must match the pattern.
  task automatic check();
    int length;
    int errors;
    int unknown;
    logic flushed;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed = sampled[DEPTH][chain];
      length = 0;
      for (int cycle = DEPTH + 1; cycle <= 2 * DEPTH && length == 0; cycle++) begin
        if (sampled[cycle][chain] !== flushed) begin
          length = cycle - DEPTH;
        end
      end

      errors = 0;
      unknown = 0;
      for (int cycle = DEPTH; cycle < CYCLES; cycle++) begin
        expected = pattern(cycle - length) ^ flushed;
        if (sampled[cycle][chain] !== 1'b0 && sampled[cycle][chain] !== 1'b1) begin
          unknown++;
        end else if (sampled[cycle][chain] !== expected) begin
          errors++;
        end
      end

      if (flushed !== 1'b0 && flushed !== 1'b1) begin
        $display("SCAN chain %0d unknown after %0d zeros", chain, DEPTH);
      end else if (length == 0) begin
        $display("SCAN chain %0d no walking one within %0d cycles", chain, DEPTH);
      end else begin
        $display("SCAN chain %0d length %0d inverted %0d mismatches %0d unknown %0d",
                 chain, length, flushed, errors, unknown);
      end
    end
    $display("SCAN DONE %0d chains, %0d cycles", CHAINS, CYCLES);
  endtask

endmodule
