// Receiver of one sensor: deserializer, word alignment, line timing and the
// crossing into core_clk
//
// The PLL's edge clock runs the four IDDR71B lanes through ECLKSYNCB, and
// CLKDIVF divides it by 3.5 into sclk, which also leaves the unit for the
// clock monitor and the sensor reset. Pages are written into a 512-beat
// asynchronous FIFO in sclk and read out in core_clk, where the receiver
// ends a page itself when the sensor clock or its reset takes the writer away.
module sensor_rx
  import guiro_pkg::*;
#(
  // Gearbox output that holds the earliest bit of a word
  parameter int EARLIEST = 0
) (
  // Sensor domain
  input  logic        pll_clk,
  input  logic        eclk_stop,
  input  logic        divider_rst,
  input  logic [3:0]  rx_data,
  // eclk leaves the unit only so that the top level can name the net
  output logic        eclk,
  output logic        sclk,
  input  logic        sensor_rst_n,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,
  input  logic        clock_fault,
  input  logic        enable,

  output logic        rx_valid,
  output rx_beat_t    rx_beat,

  output logic        locked,
  output logic        page_open,
  output logic [2:0]  slot,
  output logic [13:0] line,
  output logic [13:0] height,
  output logic [31:0] pages,
  output logic        lock_lost,
  output logic        page_aborted,
  output logic [3:0]  abort_code
);

  // Clocks and lanes
  logic [3:0][6:0] lanes;

  ECLKSYNCB edge_sync (
    .ECLKI (pll_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("3.5")) divider (
    .CLKI    (eclk),
    .RST     (divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    IDDR71B gearbox (
      .D       (rx_data[lane]),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (divider_rst),
      .ALIGNWD (1'b0),
      .Q0      (lanes[lane][0]),
      .Q1      (lanes[lane][1]),
      .Q2      (lanes[lane][2]),
      .Q3      (lanes[lane][3]),
      .Q4      (lanes[lane][4]),
      .Q5      (lanes[lane][5]),
      .Q6      (lanes[lane][6])
    );
  end

  // Alignment and line timing in sclk
  logic [25:0] word;
  logic        sensor_locked;
  logic        word_locked;
  logic [2:0]  sensor_slot;
  logic        write_valid;
  logic        write_ready;
  rx_beat_t    write_beat;

  sensor_align #(.EARLIEST(EARLIEST)) align (
    .clk         (sclk),
    .rst_n       (sensor_rst_n),
    .lanes       (lanes),
    .word        (word),
    .locked      (sensor_locked),
    .word_locked (word_locked),
    .slot        (sensor_slot)
  );

  sensor_framer framer (
    .clk         (sclk),
    .rst_n       (sensor_rst_n),
    .word        (word),
    .locked      (word_locked),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_beat  (write_beat)
  );

  // Pixel FIFO
  logic       fifo_valid;
  rx_beat_t   fifo_beat;
  /* verilator lint_off UNUSEDSIGNAL */
  // The reader takes a beat every cycle, so neither fill level is needed
  logic [9:0] write_free;
  logic       read_running;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH($bits(rx_beat_t)), .DEPTH_LOG2(9)) pixel_fifo (
    .write_clk    (sclk),
    .write_rst_n  (sensor_rst_n),
    .write_valid  (write_valid),
    .write_ready  (write_ready),
    .write_data   (write_beat),
    .write_free   (write_free),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_valid   (fifo_valid),
    .read_ready   (1'b1),
    .read_data    (fifo_beat),
    .read_running (read_running)
  );

  // Status and faults into core_clk
  logic       clock_fault_seen;
  logic       sensor_reset_seen;
  logic       locked_seen;
  logic [2:0] slot_seen;
  logic [2:0] slot_before;

  sync_level #(.WIDTH(6)) status_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .level  ({clock_fault, !sensor_rst_n, sensor_locked, sensor_slot}),
    .synced ({clock_fault_seen, sensor_reset_seen, locked_seen, slot_seen})
  );

  // The slip changes only while unlocked, so a value seen twice in a row is
  // a whole one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_before <= '0;
      slot        <= '0;
      locked      <= 1'b0;
      lock_lost   <= 1'b0;
    end else begin
      slot_before <= slot_seen;
      if (slot_before == slot_seen)
        slot <= slot_seen;
      locked    <= locked_seen;
      lock_lost <= locked && !locked_seen;
    end
  end

  // The FIFO's block RAM output is registered once more in the fabric,
  // because the RAM is often placed far from the reader
  logic     reader_valid;
  rx_beat_t reader_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reader_valid <= 1'b0;
    else
      reader_valid <= fifo_valid;
  end

  always_ff @(posedge clk)
    reader_beat <= fifo_beat;

  sensor_reader reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .status_rst_n (status_rst_n),
    .fifo_valid   (reader_valid),
    .fifo_beat    (reader_beat),
    .clock_fault  (clock_fault_seen),
    .sensor_reset (sensor_reset_seen),
    .enable       (enable),
    .rx_valid     (rx_valid),
    .rx_beat      (rx_beat),
    .page_open    (page_open),
    .line         (line),
    .height       (height),
    .pages        (pages),
    .page_aborted (page_aborted),
    .abort_code   (abort_code)
  );

endmodule
