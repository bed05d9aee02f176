// Unit testbench of the color unit and the window engine

module tb_pixel;
  import guiro_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Register bus
  reg_req_t req;
  reg_rsp_t rsp, rsp_color, rsp_descreen, rsp_threshold, rsp_stroke;

  assign rsp = rsp_color | rsp_descreen | rsp_threshold | rsp_stroke;

  // Units
  color_cfg_t   color_cfg_matrix, color_cfg_filter, color_cfg;
  window_cfg_t  window_cfg_threshold, window_cfg_stroke, window_cfg;
  logic         stroke_enable;
  logic [3:0]   soft_reset;
  logic         window_page_start;
  logic [13:0]  color_line, color_height, window_line, window_height;
  logic [31:0]  color_pages, window_pages, foreground, strokes;

  logic         rx_valid;
  rx_beat_t     rx_beat;
  logic         color_valid;
  color_beat_t  color_beat;
  logic         feed_valid;
  color_beat_t  feed_beat;
  logic         window_valid;
  window_beat_t window_beat;

  assign color_cfg  = color_cfg_matrix | color_cfg_filter;
  assign window_cfg = window_cfg_threshold | window_cfg_stroke;

  regs_color regs_color (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (req),
    .rsp        (rsp_color),
    .soft_reset (soft_reset[0]),
    .cfg        (color_cfg_matrix),
    .line       (color_line),
    .height     (color_height),
    .pages      (color_pages)
  );

  regs_descreen regs_descreen (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (req),
    .rsp        (rsp_descreen),
    .soft_reset (soft_reset[1]),
    .cfg        (color_cfg_filter),
    .line       (color_line),
    .height     (color_height),
    .pages      (color_pages)
  );

  regs_threshold regs_threshold (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (req),
    .rsp        (rsp_threshold),
    .soft_reset (soft_reset[2]),
    .cfg        (window_cfg_threshold),
    .page_start (window_page_start),
    .line       (window_line),
    .height     (window_height),
    .pages      (window_pages)
  );

  regs_stroke regs_stroke (
    .clk           (clk),
    .rst_n         (rst_n),
    .req           (req),
    .rsp           (rsp_stroke),
    .soft_reset    (soft_reset[3]),
    .cfg           (window_cfg_stroke),
    .stroke_enable (stroke_enable),
    .line          (window_line),
    .height        (window_height),
    .pages         (window_pages),
    .foreground    (foreground),
    .strokes       (strokes)
  );

  color_unit color_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .status_rst_n (rst_n),
    .cfg         (color_cfg),
    .line        (color_line),
    .height      (color_height),
    .pages       (color_pages),
    .rx_valid    (rx_valid),
    .rx_beat     (rx_beat),
    .color_valid (color_valid),
    .color_beat  (color_beat)
  );

  // The window engine is fed from the model's color dump, not from the color unit
  window_engine window_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .status_rst_n  (rst_n),
    .cfg           (window_cfg),
    .stroke_enable (stroke_enable),
    .page_start    (window_page_start),
    .line          (window_line),
    .height        (window_height),
    .pages         (window_pages),
    .foreground    (foreground),
    .strokes       (strokes),
    .color_valid   (feed_valid),
    .color_beat    (feed_beat),
    .window_valid  (window_valid),
    .window_beat   (window_beat)
  );

  // Stimulus. Every line starts with an operation: 0 one cycle of beats
  // (kind 4 is no beat), 1 register write, 2 register read with its expected
  // data, 3 idle cycles, 9 end.
  int          stimulus, color_expect, window_expect;
  longint      line_cycles;
  int          stimulus_line;
  longint      cycle;
  logic        finished;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    $fatal(1, "pixel unit testbench failed");
  endtask

  // Inputs change on the falling edge, so the units see them settled at the
  // next rising edge.
  task automatic register_access(input logic write, input logic [11:0] address,
                                 input logic [31:0] data);
    @(negedge clk);
    rx_valid   = 1'b0;
    feed_valid = 1'b0;
    req.valid  = 1'b1;
    req.write  = write;
    req.addr   = address;
    req.wdata  = write ? data : 32'd0;
    @(negedge clk);
    req = '0;
    if (!rsp.ack)
      fail($sformatf("stimulus line %0d: no answer from register %03h", stimulus_line, address));
    if (rsp.error)
      fail($sformatf("stimulus line %0d: register %03h answered with an error", stimulus_line,
                     address));
    if (!write && rsp.rdata !== data)
      fail($sformatf("stimulus line %0d: register %03h read %08h, expected %08h", stimulus_line,
                     address, rsp.rdata, data));
  endtask

  initial begin
    string  path;
    int     operation, count, kind_rx, kind_color;
    logic [35:0] data_rx, data_color;
    logic [31:0] address, data;

    cycle         = 0;
    finished      = 1'b0;
    stimulus_line = 0;
    req           = '0;
    rx_valid      = 1'b0;
    rx_beat       = '0;
    feed_valid    = 1'b0;
    feed_beat     = '0;

    if (!$value$plusargs("stimulus=%s", path))
      fail("no +stimulus= file");
    stimulus = $fopen(path, "r");
    if (stimulus == 0)
      fail({"cannot open ", path});
    if (!$value$plusargs("expect_color=%s", path))
      fail("no +expect_color= file");
    color_expect = $fopen(path, "r");
    if (color_expect == 0)
      fail({"cannot open ", path});
    if (!$value$plusargs("expect_window=%s", path))
      fail("no +expect_window= file");
    window_expect = $fopen(path, "r");
    if (window_expect == 0)
      fail({"cannot open ", path});

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    forever begin
      stimulus_line++;
      if ($fscanf(stimulus, "%d", operation) != 1)
        fail($sformatf("stimulus line %0d: no operation (file ends without 9)", stimulus_line));

      case (operation)
        0: begin
          if ($fscanf(stimulus, "%d %h %d %h", kind_rx, data_rx, kind_color, data_color) != 4)
            fail($sformatf("stimulus line %0d: bad beat line", stimulus_line));
          @(negedge clk);
          rx_valid        = kind_rx != 4;
          rx_beat.kind    = beat_kind_t'(kind_rx[1:0]);
          rx_beat.last    = data_rx[24];
          rx_beat.rgb     = data_rx[23:0];
          feed_valid      = kind_color != 4;
          feed_beat.kind  = beat_kind_t'(kind_color[1:0]);
          feed_beat.last  = data_color[33];
          feed_beat.rgb   = data_color[32:9];
          feed_beat.luma  = data_color[8:1];
          feed_beat.paper = data_color[0];
        end

        1, 2: begin
          if ($fscanf(stimulus, "%h %h", address, data) != 2)
            fail($sformatf("stimulus line %0d: bad register line", stimulus_line));
          register_access(operation == 1, address[11:0], data);
        end

        3: begin
          if ($fscanf(stimulus, "%d", count) != 1)
            fail($sformatf("stimulus line %0d: bad idle line", stimulus_line));
          @(negedge clk);
          rx_valid   = 1'b0;
          feed_valid = 1'b0;
          repeat (count - 1) @(negedge clk);
        end

        9: break;

        default:
          fail($sformatf("stimulus line %0d: unknown operation %0d", stimulus_line, operation));
      endcase
    end

    // Drain, then every expected beat must have been seen
    @(negedge clk);
    rx_valid   = 1'b0;
    feed_valid = 1'b0;
    repeat (100) @(negedge clk);
    finished = 1'b1;
    if ($fscanf(color_expect, "%d", operation) == 1)
      fail($sformatf("color unit: output ended after %0d beats, more were expected",
                     color_checker.beats));
    if ($fscanf(window_expect, "%d", operation) == 1)
      fail($sformatf("window engine: output ended after %0d beats, more were expected",
                     window_checker.beats));

    $display("color unit: %0d beats, %0d lines, %0d to %0d cycles per line",
             color_checker.beats, color_checker.lines, color_checker.fastest,
             color_checker.slowest);
    $display("window engine: %0d beats, %0d lines, %0d to %0d cycles per line",
             window_checker.beats, window_checker.lines, window_checker.fastest,
             window_checker.slowest);
    $display("color unit flush: %0d lines of %0d cycles, at most %0d beats in 9 cycles",
             color_flush.lines, line_cycles, color_flush.busiest);
    $display("window engine flush: %0d lines of %0d cycles, at most %0d beats in 9 cycles",
             window_flush.lines, line_cycles, window_flush.busiest);
    $display("PASS");
    $finish;
  end

  // Output checks. Every expected line is a beat: kind, data, last. An abort
  // that arrives early skips the rest of its page's pixels.
  pixel_checker #(.DATA_BITS(33), .NAME("color unit")) color_checker (
    .clk      (clk),
    .file     (color_expect),
    .finished (finished),
    .cycle    (cycle),
    .valid    (color_valid),
    .kind     (color_beat.kind),
    .last     (color_beat.last),
    .data     ({color_beat.rgb, color_beat.luma, color_beat.paper})
  );

  pixel_checker #(.DATA_BITS(27), .NAME("window engine")) window_checker (
    .clk      (clk),
    .file     (window_expect),
    .finished (finished),
    .cycle    (cycle),
    .valid    (window_valid),
    .kind     (window_beat.kind),
    .last     (window_beat.last),
    .data     ({window_beat.paper, window_beat.stroke, window_beat.fg, window_beat.contrast,
                window_beat.rgb565})
  );

  // Flush rate: each flushed line takes one line period of 5,184 sensor
  // clocks at 40 MHz, 11,664 cycles at 90 MHz, with at most four beats in
  // any nine cycles. State 2 of both sequencers is the replay, and a beat
  // leaves 15 and 10 cycles after it enters, one more than each pipeline's
  // stages.
  initial
    if (!$value$plusargs("flush_cycles=%d", line_cycles))
      line_cycles = 64'd11_664;

  flush_monitor #(.LATENCY(15), .NAME("color unit")) color_flush (
    .clk         (clk),
    .cycle       (cycle),
    .line_cycles (line_cycles),
    .replay      (color_unit.state == 2'd2),
    .valid       (color_valid),
    .pixel       (color_beat.kind == BEAT_PIXEL),
    .last        (color_beat.last)
  );

  flush_monitor #(.LATENCY(10), .NAME("window engine")) window_flush (
    .clk         (clk),
    .cycle       (cycle),
    .line_cycles (line_cycles),
    .replay      (window_engine.state == 2'd2),
    .valid       (window_valid),
    .pixel       (window_beat.kind == BEAT_PIXEL),
    .last        (window_beat.last)
  );

  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit))
      limit = 64'd50_000_000;
    wait (cycle > limit);
    $display("FAIL: time-out after %0d cycles", limit);
    $fatal(1, "pixel unit testbench failed");
  end

endmodule
