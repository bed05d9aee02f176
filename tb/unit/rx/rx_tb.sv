// Front receiver with the clock and reset unit, driven by the sensor model
`timescale 1ns / 1ps

module rx_tb;
  import guiro_pkg::*;

  localparam int WIDTH = LINE_WIDTH;

  // Board clocks. The back sensor stays idle.
  logic ref_clk = 1'b0;
  logic ft_clk = 1'b0;
  logic back_rx_clk = 1'b0;

  logic ft_running = 1'b1;
  logic ref_running = 1'b1;

  always #20.0 ref_clk = ref_running && !ref_clk;
  always #5.0 if (ft_running) ft_clk = !ft_clk;

  // Front sensor
  logic       front_rx_clk;
  logic [3:0] front_rx_data;

  lvds_source #(.START_NS(1000.0)) source (
    .rx_clk  (front_rx_clk),
    .rx_data (front_rx_data)
  );

  // Clocks and resets
  logic       core_clk;
  logic       loop_clk;
  logic       sdram_clk;
  logic       sdram_clk_shift;
  logic       front_pll_clk;
  logic       back_pll_clk;
  logic       osc_clk;
  logic       front_eclk_stop;
  logic       front_divider_rst;
  logic       back_eclk_stop;
  logic       back_divider_rst;
  logic       power_rst_n;
  logic       ref_rst_n;
  logic       core_rst_n;
  logic       sdram_rst_n;
  logic       ft_rst_n;
  logic       front_rst_n;
  logic       back_rst_n;
  logic       front_fault;
  logic       back_fault;
  logic       front_good;
  logic       back_good;
  logic       bridge_good;
  logic [3:0] pll_locked;
  logic [7:0] front_edges;
  logic [7:0] back_edges;
  logic [7:0] bridge_edges;
  logic       reference_lost;
  logic       reference_stopped;
  logic       core_restarted;
  logic       restart_ack = 1'b0;
  logic       front_eclk;
  logic       front_sclk;

  clock_reset clocks (
    .ref_clk           (ref_clk),
    .front_rx_clk      (front_rx_clk),
    .back_rx_clk       (back_rx_clk),
    .ft_clk            (ft_clk),
    .front_sclk        (front_sclk),
    .back_sclk         (1'b0),
    .core_clk          (core_clk),
    .loop_clk          (loop_clk),
    .sdram_clk         (sdram_clk),
    .sdram_clk_shift   (sdram_clk_shift),
    .front_pll_clk     (front_pll_clk),
    .back_pll_clk      (back_pll_clk),
    .osc_clk           (osc_clk),
    .front_eclk_stop   (front_eclk_stop),
    .front_divider_rst (front_divider_rst),
    .back_eclk_stop    (back_eclk_stop),
    .back_divider_rst  (back_divider_rst),
    .power_rst_n       (power_rst_n),
    .ref_rst_n         (ref_rst_n),
    .core_rst_n        (core_rst_n),
    .sdram_rst_n       (sdram_rst_n),
    .ft_rst_n          (ft_rst_n),
    .front_rst_n       (front_rst_n),
    .back_rst_n        (back_rst_n),
    .front_fault       (front_fault),
    .back_fault        (back_fault),
    .front_good        (front_good),
    .back_good         (back_good),
    .bridge_good       (bridge_good),
    .pll_locked        (pll_locked),
    .front_edges       (front_edges),
    .back_edges        (back_edges),
    .bridge_edges      (bridge_edges),
    .reference_lost    (reference_lost),
    .reference_stopped (reference_stopped),
    .core_restarted    (core_restarted),
    .restart_ack       (restart_ack)
  );

  // Page starts that the pixel FIFO refused
  int refused_starts = 0;

  always @(posedge front_sclk)
    if (front.framer.emit && !front.framer.write_ready && front.framer.beat.kind == BEAT_PAGE_START)
      refused_starts++;

  // Test hooks: divider hold, sensor reset, core reset
  logic divider_hold = 1'b0;
  logic sensor_hold_n = 1'b1;
  logic core_hold_n = 1'b1;
  logic sensor_rst_n;
  logic rx_rst_n;

  assign sensor_rst_n = front_rst_n && sensor_hold_n;
  assign rx_rst_n     = core_rst_n && core_hold_n;

  // Receiver and its registers
  logic        rx_valid;
  rx_beat_t    rx_beat;
  logic        enable;
  logic        soft_reset;
  logic        locked;
  logic        page_open;
  logic [2:0]  slot;
  logic [13:0] line;
  logic [13:0] height;
  logic [31:0] pages;
  logic        lock_lost;
  logic        page_aborted;
  logic [3:0]  abort_code;

  sensor_rx front (
    .pll_clk      (front_pll_clk),
    .eclk_stop    (front_eclk_stop),
    .divider_rst  (front_divider_rst || divider_hold),
    .rx_data      (front_rx_data),
    .eclk         (front_eclk),
    .sclk         (front_sclk),
    .sensor_rst_n (sensor_rst_n),
    .clk          (core_clk),
    .rst_n        (rx_rst_n),
    .status_rst_n (rx_rst_n),
    .clock_fault  (front_fault),
    .enable       (enable),
    .rx_valid     (rx_valid),
    .rx_beat      (rx_beat),
    .locked       (locked),
    .page_open    (page_open),
    .slot         (slot),
    .line         (line),
    .height       (height),
    .pages        (pages),
    .lock_lost    (lock_lost),
    .page_aborted (page_aborted),
    .abort_code   (abort_code)
  );

  reg_req_t req = '0;
  reg_rsp_t rx_rsp;
  reg_rsp_t system_rsp;
  reg_rsp_t rsp;

  assign rsp = rx_rsp | system_rsp;

  regs_rx #(.SIDE(0)) rx_registers (
    .clk          (core_clk),
    .rst_n        (rx_rst_n),
    .req          (req),
    .rsp          (rx_rsp),
    .soft_reset   (soft_reset),
    .enable       (enable),
    .locked       (locked),
    .page_open    (page_open),
    .slot         (slot),
    .line         (line),
    .height       (height),
    .pages        (pages),
    .lock_lost    (lock_lost),
    .page_aborted (page_aborted),
    .abort_code   (abort_code)
  );

  regs_system system_registers (
    .clk            (core_clk),
    .rst_n          (rx_rst_n),
    .req            (req),
    .rsp            (system_rsp),
    .front_good     (front_good),
    .back_good      (back_good),
    .bridge_good    (bridge_good),
    .pll_locked     (pll_locked),
    .core_restarted (core_restarted),
    .reference_lost (reference_lost),
    .front_edges    (front_edges),
    .back_edges     (back_edges),
    .bridge_edges   (bridge_edges)
  );

  // Expected image
  logic [23:0] image [16 * WIDTH];
  int          image_rows = 0;

  task automatic load_expected(input string path);
    int file;
    int width;
    int rows;
    int maximum;
    int code;
    int red;
    int green;
    int blue;
    file = $fopen(path, "rb");
    if (file == 0)
      $fatal(1, "FAIL: cannot open expected image %s", path);
    code = $fscanf(file, "P6 %d %d %d", width, rows, maximum);
    if (code != 3 || width != WIDTH)
      $fatal(1, "FAIL: %s is not a P6 image %0d wide", path, WIDTH);
    code = $fgetc(file);
    image_rows = rows < 16 ? rows : 16;
    for (int i = 0; i < image_rows * WIDTH; i++) begin
      red   = $fgetc(file);
      green = $fgetc(file);
      blue  = $fgetc(file);
      if (blue < 0)
        $fatal(1, "FAIL: %s ends early", path);
      image[i] = {blue[7:0], green[7:0], red[7:0]};
    end
    $fclose(file);
  endtask

  // Output record
  logic [$bits(rx_beat_t)-1:0] got [$];
  int                          passed = 0;

  always @(posedge core_clk) begin
    if (rx_rst_n && $isunknown(rx_valid))
      $fatal(1, "FAIL: rx_valid is unknown at %0t", $time);
    if (rx_valid)
      got.push_back(rx_beat);
  end

  // The FIFO takes nothing while the core side is held in reset
  always @(posedge front_sclk) begin
    if (!rx_rst_n && front.write_ready)
      $fatal(1, "FAIL: pixel FIFO ready while the core side is in reset at %0t", $time);
  end

  function automatic string kind_name(input beat_kind_t kind);
    case (kind)
      BEAT_PIXEL:      return "pixel";
      BEAT_PAGE_START: return "page start";
      BEAT_PAGE_END:   return "page end";
      default:         return "abort";
    endcase
  endfunction

  typedef enum int {
    ENDS_NORMAL,
    ENDS_ABORT,
    ENDS_OPEN
  } ending_t;

  // One page of output: a start, pixels of rows first_row on in order, then
  // the ending asked for. With exact >= 0 the pixel count must match it.
  task automatic check_page(input string name, input int first_row, input int exact,
                            input int most, input ending_t ending, input logic [15:0] codes);
    rx_beat_t beat;
    int       pixels;
    bit       ended;
    int       row;
    int       column;
    pixels = 0;
    ended  = 1'b0;
    if (got.size() == 0)
      $fatal(1, "FAIL %s: no beats", name);
    beat = got[0];
    if (beat.kind != BEAT_PAGE_START)
      $fatal(1, "FAIL %s: first beat is %s, not a page start", name, kind_name(beat.kind));
    for (int i = 1; i < got.size(); i++) begin
      beat = got[i];
      if (ended)
        $fatal(1, "FAIL %s: beat %0d follows the end of the page", name, i);
      if (beat.kind == BEAT_PIXEL) begin
        row    = first_row + pixels / WIDTH;
        column = pixels % WIDTH;
        if (beat.rgb !== image[(row % image_rows) * WIDTH + column] || beat.last !== (column == WIDTH - 1))
          $fatal(1, "FAIL %s: pixel %0d (row %0d, column %0d) is %06h last %0d, expected %06h last %0d",
                 name, pixels, row, column, beat.rgb, beat.last,
                 image[(row % image_rows) * WIDTH + column], column == WIDTH - 1);
        pixels++;
      end else begin
        ended = 1'b1;
        case (ending)
          ENDS_NORMAL:
            if (beat.kind != BEAT_PAGE_END)
              $fatal(1, "FAIL %s: ends with %s code %0d, not a page end", name, kind_name(beat.kind), beat.rgb[3:0]);
          ENDS_ABORT:
            if (beat.kind != BEAT_PAGE_ABORT || !codes[beat.rgb[3:0]])
              $fatal(1, "FAIL %s: ends with %s code %0d, expected an abort with one of %04h", name,
                     kind_name(beat.kind), beat.rgb[3:0], codes);
          default:
            $fatal(1, "FAIL %s: ends with %s, expected no end", name, kind_name(beat.kind));
        endcase
      end
    end
    if (!ended && ending != ENDS_OPEN)
      $fatal(1, "FAIL %s: the page has no end after %0d pixels", name, pixels);
    if (exact >= 0 && pixels != exact)
      $fatal(1, "FAIL %s: %0d pixels, expected %0d", name, pixels, exact);
    if (pixels > most)
      $fatal(1, "FAIL %s: %0d pixels, at most %0d were sent", name, pixels, most);
    if (ending == ENDS_OPEN)
      $display("PASS %s: %0d pixels, left open", name, pixels);
    else
      $display("PASS %s: %0d pixels, then %s code %0d", name, pixels, kind_name(beat.kind), beat.rgb[3:0]);
    passed++;
    got.delete();
  endtask

  task automatic check_nothing(input string name);
    if (got.size() != 0)
      $fatal(1, "FAIL %s: %0d beats where no page may start", name, got.size());
    $display("PASS %s: no beats", name);
    passed++;
  endtask

  // Register access
  function automatic reg_req_t request(input logic write, input logic [11:0] address,
                                       input logic [31:0] data);
    reg_req_t result;
    result.valid = 1'b1;
    result.write = write;
    result.addr  = address;
    result.wdata = data;
    return result;
  endfunction

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge core_clk);
    req = request(1'b0, address, '0);
    @(negedge core_clk);
    req = '0;
    if (!rsp.ack)
      $fatal(1, "FAIL: no answer to a read of %03h", address);
    data = rsp.rdata;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge core_clk);
    req = request(1'b1, address, data);
    @(negedge core_clk);
    req = '0;
    if (!rsp.ack)
      $fatal(1, "FAIL: no answer to a write of %03h", address);
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== value)
      $fatal(1, "FAIL %s: register %03h reads %08h, expected %08h under mask %08h", name, address,
             data, value, mask);
    $display("PASS %s: register %03h = %08h", name, address, data);
    passed++;
  endtask

  // Waiting
  task automatic wait_locked(input string name, input real limit_us);
    real start;
    start = $realtime;
    while (!locked) begin
      @(posedge ref_clk);
      if ($realtime - start > limit_us * 1000.0)
        $fatal(1, "FAIL %s: no lock after %0.1f us", name, limit_us);
    end
  endtask

  task automatic wait_unlocked(input string name, input real limit_us);
    real start;
    start = $realtime;
    while (locked) begin
      @(posedge ref_clk);
      if ($realtime - start > limit_us * 1000.0)
        $fatal(1, "FAIL %s: lock still held after %0.1f us", name, limit_us);
    end
  endtask

  task automatic settle();
    repeat (400) @(posedge core_clk);
  endtask

  // Sheets
  task automatic sheet_start();
    source.set_page(1'b1);
    source.idle(100);
  endtask

  task automatic sheet_end();
    source.set_page(1'b0);
    source.idle(200);
    settle();
  endtask

  task automatic clean_page(input string name, input int first_row, input int lines);
    wait_locked(name, 2000.0);
    sheet_start();
    for (int i = 0; i < lines; i++)
      source.send_line(first_row + i, WIDTH);
    sheet_end();
    check_page(name, first_row, lines * WIDTH, lines * WIDTH, ENDS_NORMAL, '0);
  endtask

  // Test sequence
  string       page_path;
  string       expect_path;
  logic [31:0] data;
  int          slots_seen;

  initial begin
    if (!$value$plusargs("page=%s", page_path))
      $fatal(1, "FAIL: no +page=IMAGE given");
    if (!$value$plusargs("expect=%s", expect_path))
      expect_path = page_path;
    source.load_ppm(page_path);
    load_expected(expect_path);
    source.period_ns      = 25.0;
    source.drift          = 0.003;
    source.drift_cycle_ns = 300000.0;

    // An access in the first core cycle after reset
    wait (core_rst_n === 1'b1);
    req = request(1'b0, 12'h100, '0);
    @(posedge core_clk);
    #0.1;
    req = '0;
    if (!rsp.ack || rsp.rdata !== 32'h2)
      $fatal(1, "FAIL first access after core reset: ack %0d data %08h", rsp.ack, rsp.rdata);
    $display("PASS first access after core reset: control reads %08h", rsp.rdata);
    passed++;

    wait_locked("first lock", 2000.0);
    expect_register("version", 12'h00C, 32'hFFFF_FFFF, 32'h0002_0000);
    expect_register("front clock and PLL good", 12'h001, 32'h0000_2100, 32'h0000_2100);
    register_read(12'h00D, data);
    if (data < 32'd38 || data > 32'd42)
      $fatal(1, "FAIL front clock edges: %0d in 1 us", data);
    $display("PASS front clock edges: %0d in 1 us", data);
    passed++;

    // Alignment from each of the seven divider phases
    slots_seen = 0;
    for (int phase = 0; phase < 7; phase++) begin
      divider_hold = 1'b1;
      wait_unlocked("divider hold", 20.0);
      @(posedge front_rx_clk);
      repeat (phase + 1) @(front_eclk);
      #0.1;
      divider_hold = 1'b0;
      wait_locked("relock", 2000.0);
      settle();
      $display("phase %0d: locked at slot %0d", phase, slot);
      slots_seen |= 1 << slot;
    end
    if (slots_seen != 32'h7F)
      $fatal(1, "FAIL alignment: slots seen %02h, expected all seven", slots_seen);
    $display("PASS alignment: all seven slots");
    passed++;

    clean_page("clean page", 0, 3);

    // Line valid rising with page valid
    source.page_level = 1'b1;
    source.send_line(7, WIDTH);
    sheet_end();
    check_page("line valid with page valid", 7, 0, 0, ENDS_ABORT, 16'(1 << ERR_LINE));

    // Short line
    sheet_start();
    source.send_line(3, WIDTH);
    source.send_line(4, 3000);
    source.send_line(5, WIDTH);
    sheet_end();
    check_page("short line", 3, WIDTH + 3000, WIDTH + 3000, ENDS_ABORT, 16'(1 << ERR_LINE));
    clean_page("clean page after a short line", 6, 2);

    // Long line
    sheet_start();
    source.send_line(0, WIDTH);
    source.send_line(1, WIDTH + 7);
    source.send_line(2, WIDTH);
    sheet_end();
    check_page("long line", 0, 2 * WIDTH, 2 * WIDTH, ENDS_ABORT, 16'(1 << ERR_LINE));
    clean_page("clean page after a long line", 1, 2);

    // A word with broken spare bits in mid-line ends the page in band
    sheet_start();
    source.send_line(0, WIDTH);
    source.send_line(1, WIDTH, -1, 0.0, 1500);
    source.send_line(2, WIDTH);
    sheet_end();
    check_page("broken word", 0, WIDTH + 1500, WIDTH + 1500, ENDS_ABORT, 16'(1 << ERR_LOCK));
    clean_page("clean page after a broken word", 3, 2);

    // A 1.5 us gap in mid-line
    sheet_start();
    source.send_line(2, WIDTH);
    source.send_line(3, WIDTH, 2000, 1500.0);
    source.send_line(4, WIDTH);
    source.send_line(5, WIDTH);
    sheet_end();
    check_page("1.5 us gap", 2, -1, WIDTH + 2000, ENDS_ABORT, 16'((1 << ERR_LOCK) | (1 << ERR_CLOCK)));
    clean_page("clean page after a gap", 4, 2);

    // A long loss in mid-line. The sheet goes on with page valid high when
    // the clock returns, and nothing may start until its next rising edge.
    sheet_start();
    source.send_line(5, WIDTH);
    source.send_line(6, WIDTH, 1000, 30000.0);
    check_page("long loss", 5, -1, WIDTH + 1000, ENDS_ABORT, 16'((1 << ERR_LOCK) | (1 << ERR_CLOCK)));
    wait_locked("relock with page valid high", 2000.0);
    source.send_line(7, WIDTH);
    source.send_line(0, WIDTH);
    sheet_end();
    check_nothing("page valid high when the clock returns");
    clean_page("clean page after a loss", 1, 2);
    expect_register("front clock and PLL lock lost", 12'h002, 32'h0000_2100, 32'h0000_2100);

    // Sensor reset in mid-line
    sheet_start();
    source.send_line(2, WIDTH);
    fork
      source.send_line(3, WIDTH);
      begin
        repeat (2500) @(posedge front_sclk);
        sensor_hold_n = 1'b0;
        #200.0;
        sensor_hold_n = 1'b1;
      end
    join
    source.send_line(4, WIDTH);
    sheet_end();
    check_page("sensor reset", 2, -1, 2 * WIDTH, ENDS_ABORT, 16'(1 << ERR_SENSOR_RST));
    clean_page("clean page after a sensor reset", 5, 2);

    // Registers so far
    expect_register("lock and line error bits", 12'h102, 32'h0000_000B, 32'h0000_0003);
    expect_register("line errors", 12'h10E, 32'hFFFF_FFFF, 32'd3);
    expect_register("lines of the last page", 12'h104, 32'hFFFF_FFFF, 32'd2);
    register_write(12'h102, 32'hF);
    expect_register("errors cleared", 12'h102, 32'h0000_000F, 32'h0);

    // Core reset in mid-line, with an access in the first cycle after it
    sheet_start();
    source.send_line(6, WIDTH);
    fork
      source.send_line(7, WIDTH);
      begin
        repeat (2000) @(posedge front_sclk);
        @(negedge core_clk);
        core_hold_n = 1'b0;
        repeat (3000) @(posedge core_clk);
        check_page("core reset", 6, -1, 2 * WIDTH, ENDS_OPEN, '0);
        @(negedge core_clk);
        core_hold_n = 1'b1;
        req = request(1'b0, 12'h100, '0);
        @(negedge core_clk);
        req = '0;
        if (!rsp.ack || rsp.rdata !== 32'h2)
          $fatal(1, "FAIL access after core reset: ack %0d data %08h", rsp.ack, rsp.rdata);
        $display("PASS first access after a core reset: control reads %08h", rsp.rdata);
        passed++;
      end
    join
    source.send_line(0, WIDTH);
    sheet_end();
    check_nothing("rest of the sheet after a core reset");
    clean_page("clean page after a core reset", 1, 2);

    // A page valid edge that reaches the framer as a core reset ends is
    // refused by the restarting FIFO, offered again, and gives a whole page
    wait_locked("page start as a core reset ends", 2000.0);
    @(negedge core_clk);
    core_hold_n = 1'b0;
    repeat (100) @(posedge core_clk);
    refused_starts = 0;
    fork
      sheet_start();
      begin
        wait (front.framer.page_valid === 1'b1);
        @(negedge core_clk);
        core_hold_n = 1'b1;
      end
    join
    source.send_line(2, WIDTH);
    source.send_line(3, WIDTH);
    sheet_end();
    if (refused_starts == 0)
      $fatal(1, "FAIL page start as a core reset ends: the FIFO never refused it");
    check_page("page start as a core reset ends", 2, 2 * WIDTH, 2 * WIDTH, ENDS_NORMAL, '0);

    // Enable clear ignores page valid
    register_write(12'h100, 32'h0);
    wait_locked("disabled", 2000.0);
    sheet_start();
    source.send_line(3, WIDTH);
    sheet_end();
    check_nothing("receiver disabled");
    register_write(12'h100, 32'h2);
    clean_page("clean page after enable", 4, 1);

    // Registers after the run, which were reset with the core side
    expect_register("errors after the core reset", 12'h102, 32'h0000_000F, 32'h0);
    expect_register("line errors after the core reset", 12'h10E, 32'hFFFF_FFFF, 32'd0);
    expect_register("height of the last page", 12'h104, 32'hFFFF_FFFF, 32'd1);
    expect_register("pages since the core reset", 12'h105, 32'hFFFF_FFFF, 32'd2);
    expect_register("status", 12'h101, 32'h0000_000F, 32'h0000_0006);

    // Clock and reset unit: bridge clock loss
    if (core_restarted !== 1'b0)
      $fatal(1, "FAIL: core-restarted flag set without a core reset");
    ft_running = 1'b0;
    #3000.0;
    if (bridge_good !== 1'b0 || ft_rst_n !== 1'b0)
      $fatal(1, "FAIL bridge clock stop: good %0d, reset_n %0d", bridge_good, ft_rst_n);
    ft_running = 1'b1;
    #3000.0;
    if (bridge_good !== 1'b1 || ft_rst_n !== 1'b1)
      $fatal(1, "FAIL bridge clock back: good %0d, reset_n %0d", bridge_good, ft_rst_n);
    $display("PASS bridge clock loss resets the bridge domain until the clock is good");
    passed++;
    expect_register("bridge clock lost", 12'h002, 32'h0000_0400, 32'h0000_0400);

    // Core PLL lock loss restarts the core and sets the flag until the host
    // link acknowledges it
    force clocks.core_pll.LOCK = 1'b0;
    #1000.0;
    release clocks.core_pll.LOCK;
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    if (core_restarted !== 1'b1)
      $fatal(1, "FAIL: no core-restarted flag after a core reset");
    settle();
    expect_register("core restarted", 12'h002, 32'h0001_0800, 32'h0001_0800);
    restart_ack = 1'b1;
    repeat (4) @(posedge ref_clk);
    if (core_restarted !== 1'b0)
      $fatal(1, "FAIL: acknowledge does not clear the core-restarted flag");
    force clocks.core_pll.LOCK = 1'b0;
    #1000.0;
    release clocks.core_pll.LOCK;
    wait (core_rst_n === 1'b1);
    if (core_restarted !== 1'b0)
      $fatal(1, "FAIL: flag set while the acknowledge is still high");
    restart_ack = 1'b0;
    repeat (4) @(posedge ref_clk);
    if (core_restarted !== 1'b1)
      $fatal(1, "FAIL: a core reset during the acknowledge was lost");
    restart_ack = 1'b1;
    repeat (4) @(posedge ref_clk);
    restart_ack = 1'b0;
    if (core_restarted !== 1'b0)
      $fatal(1, "FAIL: second acknowledge does not clear the flag");
    $display("PASS core-restarted flag and its handshake");
    passed++;

    // Reference clock lost, at both ends of the oscillator's assumed range:
    // every domain but the bridge is held in reset, and the device starts
    // again as at power-on with the loss and the core restart flagged
    for (int trial = 0; trial < 2; trial++) begin
      realtime stopped;
      realtime lost_after;
      clocks.oscillator.error_percent = trial == 0 ? -15.0 : 15.0;
      #3000.0;
      if (ref_rst_n !== 1'b1)
        $fatal(1, "FAIL: reference reset with ref_clk running and the oscillator at %0.0f%%",
               clocks.oscillator.error_percent);
      ref_running = 1'b0;
      stopped = $realtime;
      while (ref_rst_n === 1'b1 && $realtime - stopped < 4000.0)
        #10.0;
      lost_after = $realtime - stopped;
      if (lost_after < 1000.0 || lost_after > 2600.0)
        $fatal(1, "FAIL: ref_clk called lost %0.0f ns after it stopped", lost_after);
      #100.0;
      if ({core_rst_n, sdram_rst_n, ft_rst_n, front_rst_n} !== 4'b0010 || power_rst_n !== 1'b1
          || reference_stopped !== 1'b1)
        $fatal(1, "FAIL: resets with ref_clk lost: core %b sdram %b bridge %b front %b power %b, stopped %b",
               core_rst_n, sdram_rst_n, ft_rst_n, front_rst_n, power_rst_n, reference_stopped);
      #10000.0;
      ref_running = 1'b1;
      stopped = $realtime;
      while (!(core_rst_n === 1'b1 && front_rst_n === 1'b1 && ft_rst_n === 1'b1) && $realtime - stopped < 20000.0)
        #10.0;
      if ({core_rst_n, sdram_rst_n, ft_rst_n, front_rst_n} !== 4'b1111 || !reference_lost || !core_restarted)
        $fatal(1, "FAIL after ref_clk returned: resets %b%b%b%b, lost flag %b, core restarted %b", core_rst_n,
               sdram_rst_n, ft_rst_n, front_rst_n, reference_lost, core_restarted);
      $display("PASS ref_clk loss with the oscillator at %0.0f%%: reset after %0.0f ns, running again %0.0f ns after its return",
               clocks.oscillator.error_percent, lost_after, $realtime - stopped);
      passed++;
      restart_ack = 1'b1;
      repeat (4) @(posedge ref_clk);
      restart_ack = 1'b0;
    end
    settle();
    expect_register("reference clock lost", 12'h002, 32'h0002_0000, 32'h0002_0000);

    $display("PASS rx_tb: %0d checks", passed);
    $finish;
  end

  initial begin
    #60ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
