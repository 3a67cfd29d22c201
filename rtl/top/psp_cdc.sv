// Toggle handshake between the APB and core clock domains.
// A request flips a toggle beside held address, data and staged key; the core answers by flipping its
// own toggle beside held read data and error. Each side also synchronizes the other domain's reset and
// takes a toggle change only while it sees the other domain out of reset. A toggle takes one register
// more than a reset on its way in, so a change caused by a reset always arrives while that reset is
// seen and is dropped: a reset of one domain alone neither sends nor answers a command.
module psp_cdc (
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         apb_start,
  input  logic [9:0]   apb_addr,
  input  logic         apb_write,
  input  logic [15:0]  apb_wdata,
  input  logic [255:0] apb_key,
  output logic         apb_core_up,
  output logic         apb_ack,
  output logic [31:0]  apb_rdata,
  output logic         apb_err,

  output logic         cmd_valid,
  output logic [9:0]   cmd_addr,
  output logic         cmd_write,
  output logic [15:0]  cmd_wdata,
  output logic [255:0] cmd_key,
  input  logic         key_hold,
  input  logic [31:0]  rsp_rdata,
  input  logic         rsp_err
);

  logic        request_toggle;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [15:0] request_wdata;
  logic        ack_sync;
  logic        ack_late;
  logic        ack_seen;

  logic        request_sync;
  logic        request_late;
  logic        request_seen;
  logic        apb_up;
  logic        new_command;
  logic        command_done;
  logic        ack_toggle;
  logic [31:0] response_rdata;
  logic        response_err;

  // APB side: request
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (apb_start) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_start) begin
      request_addr  <= apb_addr;
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

  // APB side: core reset and answer
  psp_sync u_core_up_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (apb_core_up)
  );

  psp_sync u_ack_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  always_ff @(posedge apb_clk) begin
    ack_late <= ack_sync;
    ack_seen <= ack_late;
  end

  assign apb_ack   = apb_core_up && (ack_late != ack_seen);
  assign apb_rdata = response_rdata;
  assign apb_err   = response_err;

  // core side: APB reset and request
  psp_sync u_apb_up_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (apb_rst_n),
    .sync_out (apb_up)
  );

  psp_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  always_ff @(posedge core_clk) begin
    request_late <= request_sync;
    request_seen <= request_late;
  end

  assign new_command = core_rst_n && apb_up && (request_late != request_seen);

  // command capture
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid    <= 1'b0;
      command_done <= 1'b0;
    end else begin
      cmd_valid    <= new_command;
      command_done <= cmd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (new_command) begin
      cmd_addr  <= request_addr;
      cmd_write <= request_write;
      cmd_wdata <= request_wdata;
    end
  end

  // staged key copy, held while a rotation uses it
  always_ff @(posedge core_clk) begin
    if (new_command && !key_hold) begin
      cmd_key <= apb_key;
    end
  end

  // core side: answer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (command_done) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_done) begin
      response_rdata <= rsp_rdata;
      response_err   <= rsp_err;
    end
  end

endmodule
