// Hold buffer: a ring of 512 beats in two lanes of four 256x128 SRAMs.
// Beat k of the stream goes to lane k mod 2, row (k / 2) mod 256. Lane 0 writes in even
// cycles and reads in odd ones, lane 1 the other way round, so one beat can go in and one
// come out in every cycle. A beat waits in its lane's staging register until the lane's
// write phase, which is at most one cycle.
module psp_hold_buffer (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [511:0] write_data,

  output logic         read_ready,
  input  logic         read_request,
  output logic         read_data_valid,
  output logic [511:0] read_data
);

  logic         phase;
  logic         write_lane;
  logic [1:0]   stage_valid;
  logic [511:0] stage_data [2];
  logic [9:0]   written_count;
  logic [9:0]   read_pointer;
  logic         write_now;
  logic [9:0]   written_next;
  logic [9:0]   read_pointer_plus;
  logic         readable;
  logic         readable_after_read;
  logic         readable_without_read;

  logic [1:0]   lane_enable;
  logic [1:0]   lane_write;
  logic [7:0]   lane_address [2];
  logic [511:0] lane_read_data [2];

  // write side
  assign write_now = stage_valid[written_count[0]] & (phase == written_count[0]);
  assign written_next = written_count + {9'd0, write_now};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      write_lane <= 1'b0;
      stage_valid <= 2'b00;
      written_count <= 10'd0;
    end else begin
      phase <= ~phase;
      if (write_valid) begin
        write_lane <= ~write_lane;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (write_valid & (write_lane == lane[0])) begin
          stage_valid[lane] <= 1'b1;
        end else if (write_now & (written_count[0] == lane[0])) begin
          stage_valid[lane] <= 1'b0;
        end
      end
      written_count <= written_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (write_valid & (write_lane == lane[0])) begin
        stage_data[lane] <= write_data;
      end
    end
  end

  // read side
  assign read_pointer_plus = read_pointer + 10'd1;
  assign readable_after_read = written_next != read_pointer_plus;
  assign readable_without_read = written_next != read_pointer;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      readable <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer_plus;
      end
      readable <= read_request ? readable_after_read : readable_without_read;
      read_data_valid <= read_request;
    end
  end

  // The lane that was read, one copy of its register for each 128-bit column, so that each copy
  // sits beside its column's multiplexers (a single register drove 512 of them and set the worst
  // placed path). Synthesis keeps registers named *_dup apart.
  for (genvar column = 0; column < 4; column++) begin : g_read_lane
    logic read_lane_dup;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        read_lane_dup <= 1'b0;
      end else begin
        read_lane_dup <= read_pointer[0];
      end
    end

    assign read_data[column * 128 +: 128] = read_lane_dup
                                          ? lane_read_data[1][column * 128 +: 128]
                                          : lane_read_data[0][column * 128 +: 128];
  end

  // phase is the write lane of this cycle, so the other lane may read
  assign read_ready = readable & (phase != read_pointer[0]);

  // SRAM ports
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_port
    assign lane_write[lane] = phase == lane[0];
    assign lane_enable[lane] = lane_write[lane]
                             ? (write_now & (written_count[0] == lane[0]))
                             : (read_request & (read_pointer[0] == lane[0]));
    assign lane_address[lane] = lane_write[lane] ? written_count[8:1] : read_pointer[8:1];
  end

  psp_sram_256x128 u_lane0_col0 (
    .clk        (core_clk),
    .enable     (lane_enable[0]),
    .write      (lane_write[0]),
    .address    (lane_address[0]),
    .write_data (stage_data[0][127:0]),
    .read_data  (lane_read_data[0][127:0])
  );

  psp_sram_256x128 u_lane0_col1 (
    .clk        (core_clk),
    .enable     (lane_enable[0]),
    .write      (lane_write[0]),
    .address    (lane_address[0]),
    .write_data (stage_data[0][255:128]),
    .read_data  (lane_read_data[0][255:128])
  );

  psp_sram_256x128 u_lane0_col2 (
    .clk        (core_clk),
    .enable     (lane_enable[0]),
    .write      (lane_write[0]),
    .address    (lane_address[0]),
    .write_data (stage_data[0][383:256]),
    .read_data  (lane_read_data[0][383:256])
  );

  psp_sram_256x128 u_lane0_col3 (
    .clk        (core_clk),
    .enable     (lane_enable[0]),
    .write      (lane_write[0]),
    .address    (lane_address[0]),
    .write_data (stage_data[0][511:384]),
    .read_data  (lane_read_data[0][511:384])
  );

  psp_sram_256x128 u_lane1_col0 (
    .clk        (core_clk),
    .enable     (lane_enable[1]),
    .write      (lane_write[1]),
    .address    (lane_address[1]),
    .write_data (stage_data[1][127:0]),
    .read_data  (lane_read_data[1][127:0])
  );

  psp_sram_256x128 u_lane1_col1 (
    .clk        (core_clk),
    .enable     (lane_enable[1]),
    .write      (lane_write[1]),
    .address    (lane_address[1]),
    .write_data (stage_data[1][255:128]),
    .read_data  (lane_read_data[1][255:128])
  );

  psp_sram_256x128 u_lane1_col2 (
    .clk        (core_clk),
    .enable     (lane_enable[1]),
    .write      (lane_write[1]),
    .address    (lane_address[1]),
    .write_data (stage_data[1][383:256]),
    .read_data  (lane_read_data[1][383:256])
  );

  psp_sram_256x128 u_lane1_col3 (
    .clk        (core_clk),
    .enable     (lane_enable[1]),
    .write      (lane_write[1]),
    .address    (lane_address[1]),
    .write_data (stage_data[1][511:384]),
    .read_data  (lane_read_data[1][511:384])
  );

endmodule
