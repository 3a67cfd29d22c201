// APB slave of the block.
// ID and the master-key staging registers answer without wait states. A legal access to a
// core-domain register is handed to the clock-domain crossing and completes when the core answers,
// or at once with PSLVERR while the core domain is seen in reset. The bus is watched through the
// reset, so a transfer that the master starts while the reset is still in the synchronizer is taken
// as soon as the reset ends, and an access phase held through a reset completes with PSLVERR only.
module psp_apb_regs
  import psp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic [255:0] staged_key,

  output logic         core_start,
  output logic [9:0]   core_addr,
  output logic         core_write,
  output logic [15:0]  core_wdata,
  input  logic         core_up,
  input  logic         core_ack,
  input  logic [31:0]  core_rdata,
  input  logic         core_err
);

  logic [9:0]  word;
  logic        is_id;
  logic        is_mkey;
  logic        is_rw;
  logic        is_status;
  logic        is_rotate;
  logic        is_counter;
  logic        local_ok;
  logic        core_ok;
  logic        decide;
  logic        waiting;
  logic        armed;
  logic        fresh;
  logic [31:0] mkey [8];

  // decode
  assign word       = paddr[11:2];
  assign is_id      = word == REG_ID[11:2];
  assign is_mkey    = word[9:3] == REG_MKEY0[11:5];
  assign is_rw      = word == REG_CTRL[11:2] || word == REG_VERSION_MASK[11:2];
  assign is_status  = word == REG_STATUS[11:2];
  assign is_rotate  = word == REG_ROTATE[11:2];
  assign is_counter = word[9:4] == REG_COUNTERS[11:6] || word == REG_DERIVED[11:2]
                      || word == REG_ROTATIONS[11:2] || word == REG_KEY_ERRORS[11:2];

  assign local_ok = (is_id && !pwrite) || (is_mkey && pwrite);
  assign core_ok  = is_rw || (is_status && !pwrite) || (is_rotate && pwrite) || (is_counter && !pwrite);

  // Set when the bus is idle or in a setup phase, cleared when a transfer is taken. It has no reset
  // and keeps watching the bus during reset, because the master can start a transfer before our
  // synchronized reset ends, and inputs that change at the clock edge can hide its setup phase.
  always_ff @(posedge clk) begin
    armed <= !decide && (armed || !psel || !penable);
  end

  assign decide = rst_n && psel && !pready && !waiting;
  assign fresh  = !penable || armed;

  assign core_start = decide && fresh && core_ok && core_up;
  assign core_addr  = word;
  assign core_write = pwrite;
  assign core_wdata = pwdata[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else if (decide) begin
      waiting <= core_start;
      pready  <= !core_start;
      pslverr <= !(fresh && local_ok) && !core_start;
      prdata  <= (fresh && is_id && !pwrite) ? BLOCK_ID : 32'd0;
    end else if (waiting && !core_up) begin
      waiting <= 1'b0;
      pready  <= 1'b1;
      pslverr <= 1'b1;
      prdata  <= 32'd0;
    end else if (waiting && core_ack) begin
      waiting <= 1'b0;
      pready  <= 1'b1;
      pslverr <= core_err;
      prdata  <= core_err ? 32'd0 : core_rdata;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end
  end

  // master-key staging, kept through an APB reset
  always_ff @(posedge clk) begin
    if (decide && fresh && is_mkey && pwrite) begin
      mkey[word[2:0]] <= pwdata;
    end
  end

  assign staged_key = {mkey[0], mkey[1], mkey[2], mkey[3], mkey[4], mkey[5], mkey[6], mkey[7]};

  logic unused_address_bits;
  assign unused_address_bits = paddr[1] ^ paddr[0];

endmodule
