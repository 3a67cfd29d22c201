// Four-state check that no control output is unknown after reset
// The resets are held for the specification's minimum, with every data input unknown where the
// interface allows it and every control input idle. Each control output must then be 0 or 1 in
// every cycle, and so must each data output that the interface sets to zero while idle. RESET_X_TOP
// selects psp_top, else psp_slice (RTL or gate netlist).
`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset, in rising edges of each clock (interface specification, Resets)
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  // The reset reaches the slices at most 4 cycles after it is asserted.
  localparam int RESET_REACH_CYCLES = 4;

  // Cycles checked after release, beyond the 300-cycle cache clear
  localparam int CHECK_CYCLES = 400;
  localparam int APB_CHECK_CYCLES = 40;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  int   core_reset_cycles = CORE_RESET_CYCLES;
  int   apb_reset_cycles = APB_RESET_CYCLES;
  int   failures = 0;
  int   reported = 0;
  int   core_cycle = 0;
  int   apb_cycle = 0;
  bit   released = 1'b0;
  int   release_cycle = 0;
  int   apb_release_cycle = 0;
  bit   core_done = 1'b0;
  bit   apb_done = 1'b0;
  int   ready_cycle = -1;

  always #0.4715 core_clk = ~core_clk;

  // Rising edges seen so far
  always @(posedge core_clk) core_cycle++;
  always @(posedge apb_pclk) apb_cycle++;

  // Each failure is counted, and the first few are printed.
  task automatic report_unknown(input string name, input string domain, input int cycle);
    failures++;
    if (reported < 40 && released) begin
      $display("UNKNOWN %s at %s cycle %0d, after the release", name, domain, cycle);
    end else if (reported < 40) begin
      $display("UNKNOWN %s at %s cycle %0d, in reset", name, domain, cycle);
    end
    reported++;
  endtask

`ifdef RESET_X_TOP

  logic          core_rst_n = 1'b0;
  logic          apb_presetn = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'bx;
  logic [11:0]   apb_paddr = 'x;
  logic [31:0]   apb_pwdata = 'x;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  logic [3:0]    in_valid = '0;
  wire  [3:0]    in_ready;
  logic [511:0]  in_data [4];        // unpacked data inputs stay unknown
  logic [3:0]    in_sop = 'x;
  logic [3:0]    in_eop = 'x;
  logic [5:0]    in_empty [4];
  logic [6:0]    in_psp_offset [4];
  wire  [3:0]    out_valid;
  logic [3:0]    out_ready = '0;
  wire  [511:0]  out_data [4];
  wire  [3:0]    out_sop;
  wire  [3:0]    out_eop;
  wire  [5:0]    out_empty [4];
  wire  [511:0]  out_desc [4];
  logic [35:0]   scan_in = 'x;
  wire  [35:0]   scan_out;

  // The APB clock starts at a phase of its own.
  initial begin
    #3.1;
    forever #5 apb_pclk = ~apb_pclk;
  end

  psp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .in0_valid      (in_valid[0]),
    .in0_ready      (in_ready[0]),
    .in0_data       (in_data[0]),
    .in0_sop        (in_sop[0]),
    .in0_eop        (in_eop[0]),
    .in0_empty      (in_empty[0]),
    .in0_psp_offset (in_psp_offset[0]),
    .out0_valid     (out_valid[0]),
    .out0_ready     (out_ready[0]),
    .out0_data      (out_data[0]),
    .out0_sop       (out_sop[0]),
    .out0_eop       (out_eop[0]),
    .out0_empty     (out_empty[0]),
    .out0_desc      (out_desc[0]),
    .in1_valid      (in_valid[1]),
    .in1_ready      (in_ready[1]),
    .in1_data       (in_data[1]),
    .in1_sop        (in_sop[1]),
    .in1_eop        (in_eop[1]),
    .in1_empty      (in_empty[1]),
    .in1_psp_offset (in_psp_offset[1]),
    .out1_valid     (out_valid[1]),
    .out1_ready     (out_ready[1]),
    .out1_data      (out_data[1]),
    .out1_sop       (out_sop[1]),
    .out1_eop       (out_eop[1]),
    .out1_empty     (out_empty[1]),
    .out1_desc      (out_desc[1]),
    .in2_valid      (in_valid[2]),
    .in2_ready      (in_ready[2]),
    .in2_data       (in_data[2]),
    .in2_sop        (in_sop[2]),
    .in2_eop        (in_eop[2]),
    .in2_empty      (in_empty[2]),
    .in2_psp_offset (in_psp_offset[2]),
    .out2_valid     (out_valid[2]),
    .out2_ready     (out_ready[2]),
    .out2_data      (out_data[2]),
    .out2_sop       (out_sop[2]),
    .out2_eop       (out_eop[2]),
    .out2_empty     (out_empty[2]),
    .out2_desc      (out_desc[2]),
    .in3_valid      (in_valid[3]),
    .in3_ready      (in_ready[3]),
    .in3_data       (in_data[3]),
    .in3_sop        (in_sop[3]),
    .in3_eop        (in_eop[3]),
    .in3_empty      (in_empty[3]),
    .in3_psp_offset (in_psp_offset[3]),
    .out3_valid     (out_valid[3]),
    .out3_ready     (out_ready[3]),
    .out3_data      (out_data[3]),
    .out3_sop       (out_sop[3]),
    .out3_eop       (out_eop[3]),
    .out3_empty     (out_empty[3]),
    .out3_desc      (out_desc[3]),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both resets are released together once each clock has seen its minimum.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    wait (core_cycle >= core_reset_cycles && apb_cycle >= apb_reset_cycles);
    #0.2;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1'b1;
    release_cycle = core_cycle;
    apb_release_cycle = apb_cycle;
  end

  // Core domain
  always @(negedge core_clk) begin
    if (core_cycle >= RESET_REACH_CYCLES) begin
      for (int s = 0; s < 4; s++) begin
        if ($isunknown(in_ready[s])) report_unknown($sformatf("in%0d_ready", s), "core_clk", core_cycle);
        if ($isunknown(out_valid[s])) report_unknown($sformatf("out%0d_valid", s), "core_clk", core_cycle);
      end
    end
    if (released) begin
      for (int s = 0; s < 4; s++) begin
        if ($isunknown(out_sop[s])) report_unknown($sformatf("out%0d_sop", s), "core_clk", core_cycle);
        if ($isunknown(out_eop[s])) report_unknown($sformatf("out%0d_eop", s), "core_clk", core_cycle);
        if ($isunknown(out_empty[s])) report_unknown($sformatf("out%0d_empty", s), "core_clk", core_cycle);
        if ($isunknown(out_data[s])) report_unknown($sformatf("out%0d_data", s), "core_clk", core_cycle);
        if ($isunknown(out_desc[s])) report_unknown($sformatf("out%0d_desc", s), "core_clk", core_cycle);
      end
      if (ready_cycle < 0 && in_ready === 4'b1111) begin
        ready_cycle = core_cycle;
      end
    end
    out_ready = 4'($urandom);
    if (released && core_cycle >= release_cycle + CHECK_CYCLES) begin
      core_done = 1'b1;
    end
  end

  // APB domain
  always @(negedge apb_pclk) begin
    if (released) begin
      if ($isunknown(apb_pready)) report_unknown("apb_pready", "apb_pclk", apb_cycle);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", "apb_pclk", apb_cycle);
    end
    if (released && apb_cycle >= apb_release_cycle + APB_CHECK_CYCLES) begin
      apb_done = 1'b1;
    end
  end

`else

  logic          rst_n = 1'b0;
  logic          in_valid = 1'b0;
  wire           in_ready;
  logic [511:0]  in_data = 'x;
  logic          in_sop = 1'bx;
  logic          in_eop = 1'bx;
  logic [5:0]    in_empty = 'x;
  logic [6:0]    in_psp_offset = 'x;
  wire           out_valid;
  logic          out_ready = 1'b0;
  wire  [511:0]  out_data;
  wire           out_sop;
  wire           out_eop;
  wire  [5:0]    out_empty;
  wire  [511:0]  out_desc;
  wire           key_req_valid;
  logic          key_req_ready = 1'b0;
  wire  [31:0]   key_req_spi;
  wire           key_req_gen;
  wire  [1:0]    sts_gen_busy;
  wire           evt_packet;
  wire           evt_hit;
  wire           evt_miss;
  wire           evt_error;
  logic [7:0]    scan_in = 'x;
  wire  [7:0]    scan_out;

  // Configuration as the top's registers give it after reset; no broadcast, so its fields are zero.
  psp_slice dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_sop              (in_sop),
    .in_eop              (in_eop),
    .in_empty            (in_empty),
    .in_psp_offset       (in_psp_offset),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_sop             (out_sop),
    .out_eop             (out_eop),
    .out_empty           (out_empty),
    .out_desc            (out_desc),
    .key_req_valid       (key_req_valid),
    .key_req_ready       (key_req_ready),
    .key_req_spi         (key_req_spi),
    .key_req_gen         (key_req_gen),
    .key_fill_valid      (1'b0),
    .key_fill_spi        (32'd0),
    .key_fill_gen        (1'b0),
    .key_fill_err        (1'b0),
    .key_fill_key        (256'd0),
    .cfg_slot_gen        (2'b00),
    .cfg_slot_valid      (2'b00),
    .cfg_version_mask    (16'h000a),
    .cfg_cookie_allowed  (1'b1),
    .cfg_cookie_required (1'b0),
    .evt_packet          (evt_packet),
    .evt_hit             (evt_hit),
    .evt_miss            (evt_miss),
    .evt_error           (evt_error),
    .sts_gen_busy        (sts_gen_busy),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    wait (core_cycle >= core_reset_cycles);
    #0.2;
    rst_n = 1'b1;
    released = 1'b1;
    release_cycle = core_cycle;
    apb_done = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_cycle >= RESET_REACH_CYCLES) begin
      if ($isunknown(in_ready)) report_unknown("in_ready", "core_clk", core_cycle);
      if ($isunknown(out_valid)) report_unknown("out_valid", "core_clk", core_cycle);
    end
    if (released) begin
      if ($isunknown(key_req_valid)) report_unknown("key_req_valid", "core_clk", core_cycle);
      if ($isunknown(key_req_spi)) report_unknown("key_req_spi", "core_clk", core_cycle);
      if ($isunknown(key_req_gen)) report_unknown("key_req_gen", "core_clk", core_cycle);
      if ($isunknown(evt_packet)) report_unknown("evt_packet", "core_clk", core_cycle);
      if ($isunknown(evt_hit)) report_unknown("evt_hit", "core_clk", core_cycle);
      if ($isunknown(evt_miss)) report_unknown("evt_miss", "core_clk", core_cycle);
      if ($isunknown(evt_error)) report_unknown("evt_error", "core_clk", core_cycle);
      if ($isunknown(sts_gen_busy)) report_unknown("sts_gen_busy", "core_clk", core_cycle);
      if ($isunknown(out_sop)) report_unknown("out_sop", "core_clk", core_cycle);
      if ($isunknown(out_eop)) report_unknown("out_eop", "core_clk", core_cycle);
      if ($isunknown(out_empty)) report_unknown("out_empty", "core_clk", core_cycle);
      if ($isunknown(out_data)) report_unknown("out_data", "core_clk", core_cycle);
      if ($isunknown(out_desc)) report_unknown("out_desc", "core_clk", core_cycle);
      if (ready_cycle < 0 && in_ready === 1'b1) begin
        ready_cycle = core_cycle;
      end
    end
    out_ready = 1'($urandom);
    key_req_ready = 1'($urandom);
    if (released && core_cycle >= release_cycle + CHECK_CYCLES) begin
      core_done = 1'b1;
    end
  end

`endif

  // End
  initial begin
    wait (core_done && apb_done);
    if (ready_cycle < 0) begin
      $display("in_ready did not rise within %0d cycles of the release", CHECK_CYCLES);
    end else begin
      $display("in_ready rose %0d cycles after the release", ready_cycle - release_cycle);
    end
    if (failures == 0) begin
      $display("RESET_X PASS %0d core cycles after the release", core_cycle - release_cycle);
    end else begin
      $display("RESET_X FAIL %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
