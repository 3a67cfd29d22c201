// Top level of the block: four slices, key derivation, registers behind APB.
// Keys that a slice misses are requested from the top, derived on one AES round unit and broadcast
// to every slice. Configuration reaches the slices from core-domain registers through one register
// stage, and their events and status are registered before the counters and key manager use them.
module psp_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          apb_pclk,
  input  logic          apb_presetn,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          in0_valid,
  output logic          in0_ready,
  input  logic [511:0]  in0_data,
  input  logic          in0_sop,
  input  logic          in0_eop,
  input  logic [5:0]    in0_empty,
  input  logic [6:0]    in0_psp_offset,
  output logic          out0_valid,
  input  logic          out0_ready,
  output logic [511:0]  out0_data,
  output logic          out0_sop,
  output logic          out0_eop,
  output logic [5:0]    out0_empty,
  output logic [511:0]  out0_desc,

  input  logic          in1_valid,
  output logic          in1_ready,
  input  logic [511:0]  in1_data,
  input  logic          in1_sop,
  input  logic          in1_eop,
  input  logic [5:0]    in1_empty,
  input  logic [6:0]    in1_psp_offset,
  output logic          out1_valid,
  input  logic          out1_ready,
  output logic [511:0]  out1_data,
  output logic          out1_sop,
  output logic          out1_eop,
  output logic [5:0]    out1_empty,
  output logic [511:0]  out1_desc,

  input  logic          in2_valid,
  output logic          in2_ready,
  input  logic [511:0]  in2_data,
  input  logic          in2_sop,
  input  logic          in2_eop,
  input  logic [5:0]    in2_empty,
  input  logic [6:0]    in2_psp_offset,
  output logic          out2_valid,
  input  logic          out2_ready,
  output logic [511:0]  out2_data,
  output logic          out2_sop,
  output logic          out2_eop,
  output logic [5:0]    out2_empty,
  output logic [511:0]  out2_desc,

  input  logic          in3_valid,
  output logic          in3_ready,
  input  logic [511:0]  in3_data,
  input  logic          in3_sop,
  input  logic          in3_eop,
  input  logic [5:0]    in3_empty,
  input  logic [6:0]    in3_psp_offset,
  output logic          out3_valid,
  input  logic          out3_ready,
  output logic [511:0]  out3_data,
  output logic          out3_sop,
  output logic          out3_eop,
  output logic [5:0]    out3_empty,
  output logic [511:0]  out3_desc,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  logic          core_reset_n;
  logic          apb_reset_n;
  logic          slice_reset_stage;
  logic          slice_reset_n;

  logic          core_start;
  logic [9:0]    core_addr;
  logic          core_write;
  logic [15:0]   core_wdata;
  logic          core_up;
  logic          core_ack;
  logic [31:0]   core_rdata;
  logic          core_err;
  logic [255:0]  staged_key;

  logic          cmd_valid;
  logic [9:0]    cmd_addr;
  logic          cmd_write;
  logic [15:0]   cmd_wdata;
  logic [255:0]  cmd_key;
  logic          key_hold;
  logic [31:0]   manager_rdata;
  logic          manager_err;
  logic [31:0]   counter_rdata;

  logic [1:0]    slot_gen;
  logic [1:0]    slot_valid;
  logic [3:0]    copy_valid;
  logic [15:0]   version_mask;
  logic          cookie_allowed;
  logic          cookie_required;
  logic [1:0]    cfg_slot_gen;
  logic [1:0]    cfg_slot_valid;
  logic [15:0]   cfg_version_mask;
  logic          cfg_cookie_allowed;
  logic          cfg_cookie_required;

  logic [3:0]    key_req_valid;
  logic [127:0]  key_req_spi;
  logic [3:0]    key_req_gen;
  logic [3:0]    key_req_ready;
  logic          key_fill_valid;
  logic [31:0]   key_fill_spi;
  logic          key_fill_gen;
  logic          key_fill_err;
  logic [255:0]  key_fill_key;

  logic [3:0]    evt_packet;
  logic [3:0]    evt_hit;
  logic [3:0]    evt_miss;
  logic [3:0]    evt_error;
  logic [7:0]    sts_gen_busy;
  logic [3:0]    packet_event;
  logic [3:0]    hit_event;
  logic [3:0]    miss_event;
  logic [3:0]    error_event;
  logic [7:0]    gen_busy;
  logic [1:0]    slices_busy;

  logic          head_valid;
  logic [31:0]   head_spi;
  logic          head_gen;
  logic          head_pop;
  logic          current_hold;
  logic [31:0]   current_spi;
  logic          current_gen;
  logic          next_hold;
  logic [31:0]   next_spi;
  logic          next_gen;
  logic [3:0]    queue_pending;
  logic [3:0]    round_unit_pending;

  logic          write_request;
  logic [5:0]    write_row;
  logic [127:0]  write_data;
  logic          write_done;
  logic          zero_request;
  logic [1:0]    zero_copy;
  logic [127:0]  zero_block;
  logic          zero_taken;
  logic          zero_done;
  logic [127:0]  zero_result;
  logic          rotation_done;

  logic          fill_load;
  logic [31:0]   fill_spi;
  logic          fill_gen;
  logic          fill_err;
  logic [255:0]  fill_key;

  // Descriptors
  // The reserved descriptor bits are zero by the interface specification (Descriptor). They are
  // tied here, at the block's ports, so that each is a constant of the top itself and not an
  // output of a slice that the top's timing sees as a pin without an arc.
  localparam logic [511:0] DESC_DEFINED = {25'd0, 7'h7F, 23'd0, 17'h1FFFF, 4'd0, 4'hF, 1'b0, {431{1'b1}}};
  logic [511:0]  slice_desc [4];

  assign out0_desc = slice_desc[0] & DESC_DEFINED;
  assign out1_desc = slice_desc[1] & DESC_DEFINED;
  assign out2_desc = slice_desc[2] & DESC_DEFINED;
  assign out3_desc = slice_desc[3] & DESC_DEFINED;

  // resets
  psp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_reset_n)
  );

  psp_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_reset_n)
  );

  always_ff @(posedge core_clk) begin
    slice_reset_stage <= core_reset_n;
    slice_reset_n     <= slice_reset_stage;
  end

  // APB and crossing into the core domain
  psp_apb_regs u_apb_regs (
    .clk        (apb_pclk),
    .rst_n      (apb_reset_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .staged_key (staged_key),
    .core_start (core_start),
    .core_addr  (core_addr),
    .core_write (core_write),
    .core_wdata (core_wdata),
    .core_up    (core_up),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_err   (core_err)
  );

  psp_cdc u_cdc (
    .apb_clk     (apb_pclk),
    .apb_rst_n   (apb_reset_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .apb_start   (core_start),
    .apb_addr    (core_addr),
    .apb_write   (core_write),
    .apb_wdata   (core_wdata),
    .apb_key     (staged_key),
    .apb_core_up (core_up),
    .apb_ack     (core_ack),
    .apb_rdata   (core_rdata),
    .apb_err     (core_err),
    .cmd_valid   (cmd_valid),
    .cmd_addr    (cmd_addr),
    .cmd_write   (cmd_write),
    .cmd_wdata   (cmd_wdata),
    .cmd_key     (cmd_key),
    .key_hold    (key_hold),
    .rsp_rdata   (manager_rdata | counter_rdata),
    .rsp_err     (manager_err)
  );

  // core-domain registers and rotation
  psp_key_manager u_key_manager (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .cmd_valid       (cmd_valid),
    .cmd_addr        (cmd_addr),
    .cmd_write       (cmd_write),
    .cmd_wdata       (cmd_wdata),
    .cmd_key         (cmd_key),
    .key_hold        (key_hold),
    .rsp_rdata       (manager_rdata),
    .rsp_err         (manager_err),
    .slot_gen        (slot_gen),
    .slot_valid      (slot_valid),
    .copy_valid      (copy_valid),
    .version_mask    (version_mask),
    .cookie_allowed  (cookie_allowed),
    .cookie_required (cookie_required),
    .slices_busy     (slices_busy),
    .queue_pending   (queue_pending | round_unit_pending),
    .write_request   (write_request),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_done      (write_done),
    .zero_request    (zero_request),
    .zero_copy       (zero_copy),
    .zero_block      (zero_block),
    .zero_taken      (zero_taken),
    .zero_done       (zero_done),
    .zero_result     (zero_result),
    .rotation_done   (rotation_done)
  );

  // key requests, derivation and broadcast
  psp_miss_arbiter u_miss_arbiter (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .request_valid (key_req_valid),
    .request_spi   (key_req_spi),
    .request_gen   (key_req_gen),
    .request_ready (key_req_ready),
    .head_valid    (head_valid),
    .head_spi      (head_spi),
    .head_gen      (head_gen),
    .head_pop      (head_pop),
    .current_hold  (current_hold),
    .current_spi   (current_spi),
    .current_gen   (current_gen),
    .next_hold     (next_hold),
    .next_spi      (next_spi),
    .next_gen      (next_gen),
    .pending       (queue_pending)
  );

  psp_kdf u_kdf (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .head_valid    (head_valid),
    .head_spi      (head_spi),
    .head_gen      (head_gen),
    .head_pop      (head_pop),
    .copy_valid    (copy_valid),
    .zero_request  (zero_request),
    .zero_copy     (zero_copy),
    .zero_block    (zero_block),
    .zero_taken    (zero_taken),
    .zero_done     (zero_done),
    .zero_result   (zero_result),
    .write_request (write_request),
    .write_row     (write_row),
    .write_data    (write_data),
    .write_done    (write_done),
    .current_hold  (current_hold),
    .current_spi   (current_spi),
    .current_gen   (current_gen),
    .next_hold     (next_hold),
    .next_spi      (next_spi),
    .next_gen      (next_gen),
    .pending       (round_unit_pending),
    .fill_load     (fill_load),
    .fill_spi      (fill_spi),
    .fill_gen      (fill_gen),
    .fill_err      (fill_err),
    .fill_key      (fill_key)
  );

  psp_key_bcast u_key_bcast (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .load       (fill_load),
    .spi        (fill_spi),
    .gen        (fill_gen),
    .err        (fill_err),
    .key        (fill_key),
    .fill_valid (key_fill_valid),
    .fill_spi   (key_fill_spi),
    .fill_gen   (key_fill_gen),
    .fill_err   (key_fill_err),
    .fill_key   (key_fill_key)
  );

  // configuration stage
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_slot_gen        <= 2'b00;
      cfg_slot_valid      <= 2'b00;
      cfg_version_mask    <= 16'h000A;
      cfg_cookie_allowed  <= 1'b1;
      cfg_cookie_required <= 1'b0;
    end else begin
      cfg_slot_gen        <= slot_gen;
      cfg_slot_valid      <= slot_valid;
      cfg_version_mask    <= version_mask;
      cfg_cookie_allowed  <= cookie_allowed;
      cfg_cookie_required <= cookie_required;
    end
  end

  // slice events and status
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      packet_event <= 4'b0000;
      hit_event    <= 4'b0000;
      miss_event   <= 4'b0000;
      error_event  <= 4'b0000;
      gen_busy     <= 8'h00;
    end else begin
      packet_event <= evt_packet;
      hit_event    <= evt_hit;
      miss_event   <= evt_miss;
      error_event  <= evt_error;
      gen_busy     <= sts_gen_busy;
    end
  end

  assign slices_busy = gen_busy[1:0] | gen_busy[3:2] | gen_busy[5:4] | gen_busy[7:6];

  psp_counters u_counters (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .packet_event    (packet_event),
    .hit_event       (hit_event),
    .miss_event      (miss_event),
    .error_event     (error_event),
    .derived_event   (key_fill_valid && !key_fill_err),
    .rotation_event  (rotation_done),
    .key_error_event (key_fill_valid && key_fill_err),
    .cmd_valid       (cmd_valid),
    .cmd_addr        (cmd_addr),
    .cmd_write       (cmd_write),
    .rsp_rdata       (counter_rdata)
  );

  // slices
  psp_slice u_slice0 (
    .core_clk            (core_clk),
    .rst_n               (slice_reset_n),
    .in_valid            (in0_valid),
    .in_ready            (in0_ready),
    .in_data             (in0_data),
    .in_sop              (in0_sop),
    .in_eop              (in0_eop),
    .in_empty            (in0_empty),
    .in_psp_offset       (in0_psp_offset),
    .out_valid           (out0_valid),
    .out_ready           (out0_ready),
    .out_data            (out0_data),
    .out_sop             (out0_sop),
    .out_eop             (out0_eop),
    .out_empty           (out0_empty),
    .out_desc            (slice_desc[0]),
    .key_req_valid       (key_req_valid[0]),
    .key_req_ready       (key_req_ready[0]),
    .key_req_spi         (key_req_spi[31:0]),
    .key_req_gen         (key_req_gen[0]),
    .key_fill_valid      (key_fill_valid),
    .key_fill_spi        (key_fill_spi),
    .key_fill_gen        (key_fill_gen),
    .key_fill_err        (key_fill_err),
    .key_fill_key        (key_fill_key),
    .cfg_slot_gen        (cfg_slot_gen),
    .cfg_slot_valid      (cfg_slot_valid),
    .cfg_version_mask    (cfg_version_mask),
    .cfg_cookie_allowed  (cfg_cookie_allowed),
    .cfg_cookie_required (cfg_cookie_required),
    .evt_packet          (evt_packet[0]),
    .evt_hit             (evt_hit[0]),
    .evt_miss            (evt_miss[0]),
    .evt_error           (evt_error[0]),
    .sts_gen_busy        (sts_gen_busy[1:0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[7:0]),
    .scan_out            (scan_out[7:0])
  );

  psp_slice u_slice1 (
    .core_clk            (core_clk),
    .rst_n               (slice_reset_n),
    .in_valid            (in1_valid),
    .in_ready            (in1_ready),
    .in_data             (in1_data),
    .in_sop              (in1_sop),
    .in_eop              (in1_eop),
    .in_empty            (in1_empty),
    .in_psp_offset       (in1_psp_offset),
    .out_valid           (out1_valid),
    .out_ready           (out1_ready),
    .out_data            (out1_data),
    .out_sop             (out1_sop),
    .out_eop             (out1_eop),
    .out_empty           (out1_empty),
    .out_desc            (slice_desc[1]),
    .key_req_valid       (key_req_valid[1]),
    .key_req_ready       (key_req_ready[1]),
    .key_req_spi         (key_req_spi[63:32]),
    .key_req_gen         (key_req_gen[1]),
    .key_fill_valid      (key_fill_valid),
    .key_fill_spi        (key_fill_spi),
    .key_fill_gen        (key_fill_gen),
    .key_fill_err        (key_fill_err),
    .key_fill_key        (key_fill_key),
    .cfg_slot_gen        (cfg_slot_gen),
    .cfg_slot_valid      (cfg_slot_valid),
    .cfg_version_mask    (cfg_version_mask),
    .cfg_cookie_allowed  (cfg_cookie_allowed),
    .cfg_cookie_required (cfg_cookie_required),
    .evt_packet          (evt_packet[1]),
    .evt_hit             (evt_hit[1]),
    .evt_miss            (evt_miss[1]),
    .evt_error           (evt_error[1]),
    .sts_gen_busy        (sts_gen_busy[3:2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  psp_slice u_slice2 (
    .core_clk            (core_clk),
    .rst_n               (slice_reset_n),
    .in_valid            (in2_valid),
    .in_ready            (in2_ready),
    .in_data             (in2_data),
    .in_sop              (in2_sop),
    .in_eop              (in2_eop),
    .in_empty            (in2_empty),
    .in_psp_offset       (in2_psp_offset),
    .out_valid           (out2_valid),
    .out_ready           (out2_ready),
    .out_data            (out2_data),
    .out_sop             (out2_sop),
    .out_eop             (out2_eop),
    .out_empty           (out2_empty),
    .out_desc            (slice_desc[2]),
    .key_req_valid       (key_req_valid[2]),
    .key_req_ready       (key_req_ready[2]),
    .key_req_spi         (key_req_spi[95:64]),
    .key_req_gen         (key_req_gen[2]),
    .key_fill_valid      (key_fill_valid),
    .key_fill_spi        (key_fill_spi),
    .key_fill_gen        (key_fill_gen),
    .key_fill_err        (key_fill_err),
    .key_fill_key        (key_fill_key),
    .cfg_slot_gen        (cfg_slot_gen),
    .cfg_slot_valid      (cfg_slot_valid),
    .cfg_version_mask    (cfg_version_mask),
    .cfg_cookie_allowed  (cfg_cookie_allowed),
    .cfg_cookie_required (cfg_cookie_required),
    .evt_packet          (evt_packet[2]),
    .evt_hit             (evt_hit[2]),
    .evt_miss            (evt_miss[2]),
    .evt_error           (evt_error[2]),
    .sts_gen_busy        (sts_gen_busy[5:4]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  psp_slice u_slice3 (
    .core_clk            (core_clk),
    .rst_n               (slice_reset_n),
    .in_valid            (in3_valid),
    .in_ready            (in3_ready),
    .in_data             (in3_data),
    .in_sop              (in3_sop),
    .in_eop              (in3_eop),
    .in_empty            (in3_empty),
    .in_psp_offset       (in3_psp_offset),
    .out_valid           (out3_valid),
    .out_ready           (out3_ready),
    .out_data            (out3_data),
    .out_sop             (out3_sop),
    .out_eop             (out3_eop),
    .out_empty           (out3_empty),
    .out_desc            (slice_desc[3]),
    .key_req_valid       (key_req_valid[3]),
    .key_req_ready       (key_req_ready[3]),
    .key_req_spi         (key_req_spi[127:96]),
    .key_req_gen         (key_req_gen[3]),
    .key_fill_valid      (key_fill_valid),
    .key_fill_spi        (key_fill_spi),
    .key_fill_gen        (key_fill_gen),
    .key_fill_err        (key_fill_err),
    .key_fill_key        (key_fill_key),
    .cfg_slot_gen        (cfg_slot_gen),
    .cfg_slot_valid      (cfg_slot_valid),
    .cfg_version_mask    (cfg_version_mask),
    .cfg_cookie_allowed  (cfg_cookie_allowed),
    .cfg_cookie_required (cfg_cookie_required),
    .evt_packet          (evt_packet[3]),
    .evt_hit             (evt_hit[3]),
    .evt_miss            (evt_miss[3]),
    .evt_error           (evt_error[3]),
    .sts_gen_busy        (sts_gen_busy[7:6]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  // own chains are stitched in the layout
  assign scan_out[35:32] = 4'b0000;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[35:32];

endmodule
