`timescale 1ns / 1ps

// Band buffer, layer builder and SDRAM against the model's packets
module tb_band;
  import guiro_pkg::*;

  parameter int RING_SLOTS = LINE_SLOTS;
  parameter int MAX_LINES  = 64;
  parameter int MAX_WORDS  = 1 << 21;
  // Lead of the forwarded SDRAM clock, which run.py takes from the PLL settings
  parameter real LEAD_NS   = 0.9375;
  // Pull-ups on the SDRAM bus (see sdram_model)
  parameter bit  IDLE_HIGH = 1'b0;

  localparam int WIDTH = LINE_WIDTH;

  // Case settings
  string   directory;
  int      page_total;
  int      page_lines [16];
  int      gap_lines;
  int      hold_lines;
  int      stall_percent;
  int      long_stall;
  int      engine_percent;
  int      rate_mhz;
  bit      release_at_end;
  bit      allow_errors;
  int      sdram_reset_at;
  longint  cycle_limit;

  // Clocks: core 90 MHz, SDRAM 133.33 MHz and the forwarded clock's source
  logic clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic forward_clk = 1'b0;

  always #5.5556 clk = ~clk;
  always #3.75 sdram_clk = ~sdram_clk;

  // Rising edges at 3.75 - LEAD_NS + 7.5 k, where sdram_clk rises at 3.75 + 7.5 k
  initial begin
    #(7.5 - LEAD_NS);
    forever #3.75 forward_clk = ~forward_clk;
  end

  logic rst_n = 1'b0;
  logic sdram_rst_n = 1'b0;
  logic sdram_reinit = 1'b0;

  // Streams into the band
  logic         color_valid;
  color_beat_t  color_beat;
  logic         window_valid;
  window_beat_t window_beat;

  // Engine ports
  logic             code_valid;
  logic             code_ready;
  code_beat_t       code_beat;
  logic             rec_valid;
  logic             rec_ready;
  record_t          rec;
  logic             rec_page_odd;
  logic             eng_page_odd;
  logic [14:0]      release_line;
  logic             page_done_valid;
  logic             page_done_ready;
  page_counters_t   page_counters;
  logic             band_abort;
  logic             eng_abort_valid;
  logic [1:0][14:0] read_line;

  // Band to layer builder
  logic        line_valid;
  logic        line_ready;
  logic [3:0]  line_tag;
  logic [31:0] line_word;
  logic        line_done;

  logic        tres_req_valid;
  logic        tres_req_ready;
  logic [1:0]  tres_page;
  logic [11:0] tres_ticket;
  logic        tres_rsp_valid;
  logic        tres_keep;

  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_word;
  logic        out_first;

  // Status
  logic        page_start;
  logic        page_start_odd;
  logic        sdram_initialized;
  logic [10:0] slots_in_use;
  logic [15:0] records_in_ring;
  logic [13:0] color_line;
  logic        page_finished;
  logic        band_full_event;
  logic        stall_event;
  logic        page_start_sent;
  logic        mask_sent;
  logic        record_sent;
  logic        page_end_sent;
  logic [13:0] page_end_lines;
  logic [13:0] layer_line;
  logic [14:0] page_finished_lines;
  logic [1:0][23:0] paper_white;

  // SDRAM pins
  logic        sdram_clk_out;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  band_buffer #(.RING_SLOTS(RING_SLOTS)) band (
    .clk, .rst_n,
    .color_valid, .color_beat, .window_valid, .window_beat,
    .code_valid, .code_ready, .code_beat, .rec_valid, .rec_ready, .rec, .rec_page_odd,
    .eng_page_odd, .release_line, .page_done_valid, .page_done_ready, .page_counters,
    .eng_abort_valid, .eng_abort_code(4'(ERR_STALL)), .band_abort, .read_line,
    .line_valid, .line_ready, .line_tag, .line_word, .line_done,
    .page_start, .page_start_odd, .sdram_initialized, .slots_in_use, .records_in_ring,
    .band_full_event, .stall_event, .lost_page_event(), .page_refused(), .color_line,
    .page_finished, .page_finished_lines,
    .sdram_clk, .sdram_forward_clk(forward_clk), .sdram_rst_n,
    .sdram_clk_out, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  layer_builder layer (
    .clk, .rst_n, .side(1'b0), .paper_white,
    .line_valid, .line_ready, .line_tag, .line_word, .line_done,
    .tres_req_valid, .tres_req_ready, .tres_page, .tres_ticket, .tres_rsp_valid, .tres_keep,
    .out_valid, .out_ready, .out_word, .out_first,
    .page_start_sent, .mask_sent, .record_sent, .page_end_sent, .page_end_lines,
    .current_line(layer_line)
  );

  // Register blocks of the band (0x17) and the layer builder (0x18)
  reg_req_t request = '0;
  reg_rsp_t band_response;
  reg_rsp_t layer_response;

  regs_band #(.BLOCK(8'h17)) band_registers (
    .clk, .rst_n, .request, .response(band_response), .soft_reset(), .enable(),
    .sdram_initialized, .band_full_event, .late_ticket_event(1'b0), .stall_event,
    .page_finished, .page_finished_lines, .current_line(color_line), .slots_in_use, .records_in_ring
  );

  regs_layer #(.BLOCK(8'h18)) layer_registers (
    .clk, .rst_n, .request, .response(layer_response), .soft_reset(), .enable(),
    .page_start, .page_start_odd, .paper_white,
    .page_start_sent, .mask_sent, .record_sent, .page_end_sent, .page_end_lines, .current_line(layer_line)
  );

  sdram_model #(.IDLE_HIGH(IDLE_HIGH)) sdram_part (
    .clk(sdram_clk_out), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq), .reinit(sdram_reinit)
  );

  int pages_done;
  int aborts_seen;

  stub_engine #(.MAX_LINES(MAX_LINES)) engine (
    .clk, .rst_n, .hold_lines, .release_at_end, .ready_percent(engine_percent),
    .window_valid, .window_beat,
    .code_valid, .code_ready, .code_beat, .rec_valid, .rec_ready, .rec, .rec_page_odd,
    .eng_page_odd, .release_line, .page_done_valid, .page_done_ready, .page_counters, .eng_abort_valid,
    .band_abort, .tres_req_valid, .tres_req_ready, .tres_page, .tres_ticket, .tres_rsp_valid, .tres_keep,
    .reading_page(layer.page_number), .pages_done, .aborts_seen
  );

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  initial begin
    int file;
    int count;
    if (!$value$plusargs("case=%s", directory))
      $fatal(1, "tb_band: +case=DIR is needed");
    file = $fopen({directory, "/pages.txt"}, "r");
    if (file == 0)
      $fatal(1, "tb_band: cannot open %s/pages.txt", directory);
    if ($fscanf(file, "%d", page_total) != 1 || page_total < 1 || page_total > 16)
      $fatal(1, "tb_band: bad page count in %s/pages.txt", directory);
    for (int i = 0; i < page_total; i++) begin
      count = $fscanf(file, "%d", page_lines[i]);
      if (count != 1 || page_lines[i] < 1 || page_lines[i] > MAX_LINES)
        $fatal(1, "tb_band: bad line count of page %0d", i);
    end
    $fclose(file);
    if (!$value$plusargs("gap=%d", gap_lines))
      gap_lines = 4;
    if (!$value$plusargs("hold=%d", hold_lines))
      hold_lines = 12;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("long_stall=%d", long_stall))
      long_stall = 0;
    if (!$value$plusargs("engine=%d", engine_percent))
      engine_percent = 100;
    if (!$value$plusargs("rate=%d", rate_mhz))
      rate_mhz = 40;
    if (!$value$plusargs("sdram_reset=%d", sdram_reset_at))
      sdram_reset_at = -1;
    release_at_end = $test$plusargs("release_at_end");
    allow_errors   = $test$plusargs("allow_errors");
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 50_000_000;
  end

  // --------------------------------------------------------------------------
  // Reset and SDRAM domain reset
  // --------------------------------------------------------------------------

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Where the color writer stands when the engine aborts, so that the abort
  // cases can show which pixel of a word and which word of a chunk they hit
  always @(posedge clk)
    if (eng_abort_valid)
      $display("tb_band: engine abort at cycle %0d, color pixel %0d, word %0d of its chunk, line %0s",
               cycle, band.color_x, band.color_chunk_words, band.color_active ? "open" : "closed");

  initial begin
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    @(posedge sdram_clk);
    #0.5;
    sdram_rst_n = 1'b1;
  end

  initial begin
    #1;
    if (sdram_reset_at >= 0) begin
      wait (cycle == longint'(sdram_reset_at));
      @(posedge sdram_clk);
      #0.5;
      sdram_rst_n  = 1'b0;
      sdram_reinit = 1'b1;
      repeat (8) @(posedge sdram_clk);
      #0.5;
      sdram_reinit = 1'b0;
      sdram_rst_n  = 1'b1;
      $display("tb_band: SDRAM domain reset at cycle %0d", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Color and window streams at the pixel rate
  // --------------------------------------------------------------------------

  logic [26:0] pixels [MAX_LINES * WIDTH];
  int          feed_page;
  bit          feeding_done;

  // Stimulus changes a little after the clock edge, so that no process sees it early
  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  task automatic idle_beats();
    color_valid  = 1'b0;
    window_valid = 1'b0;
  endtask

  initial begin
    int lines;
    int accumulator;
    color_valid  = 1'b0;
    window_valid = 1'b0;
    color_beat   = '0;
    window_beat  = '0;
    feeding_done = 0;
    wait (rst_n);
    wait (sdram_initialized);
    repeat (100) step();

    for (feed_page = 0; feed_page < page_total; feed_page++) begin
      lines = page_lines[feed_page];
      $readmemh($sformatf("%s/pixels_%0d.hex", directory, feed_page), pixels, 0, lines * WIDTH - 1);

      step();
      color_valid     = 1'b1;
      color_beat      = '0;
      color_beat.kind = BEAT_PAGE_START;
      step();
      idle_beats();
      step();
      window_valid     = 1'b1;
      window_beat      = '0;
      window_beat.kind = BEAT_PAGE_START;
      step();
      idle_beats();

      // Window line y comes with color line y + 2
      for (int period = 0; period < lines + 2; period++) begin
        int column;
        column      = 0;
        accumulator = 0;
        for (int tick = 0; tick < (WIDTH * 90 * 81) / (rate_mhz * 80); tick++) begin
          step();
          accumulator += rate_mhz;
          if (accumulator >= 90 && column < WIDTH) begin
            int base;
            accumulator -= 90;
            if (period < lines) begin
              base = period * WIDTH + column;
              color_valid      = 1'b1;
              color_beat.kind  = BEAT_PIXEL;
              color_beat.last  = column == WIDTH - 1;
              color_beat.rgb   = pixels[base][23:0];
              color_beat.luma  = '0;
              color_beat.paper = pixels[base][24];
            end else begin
              color_valid = 1'b0;
            end
            if (period >= 2) begin
              base = (period - 2) * WIDTH + column;
              window_valid       = 1'b1;
              window_beat        = '0;
              window_beat.kind   = BEAT_PIXEL;
              window_beat.last   = column == WIDTH - 1;
              window_beat.fg     = pixels[base][25];
              window_beat.paper  = pixels[base][26];
            end else begin
              window_valid = 1'b0;
            end
            column++;
          end else begin
            idle_beats();
          end
        end

        if (period == lines - 1) begin
          step();
          color_valid     = 1'b1;
          color_beat      = '0;
          color_beat.kind = BEAT_PAGE_END;
          step();
          idle_beats();
        end
      end

      step();
      window_valid     = 1'b1;
      window_beat      = '0;
      window_beat.kind = BEAT_PAGE_END;
      step();
      idle_beats();

      repeat (gap_lines * (WIDTH * 90 * 81) / (rate_mhz * 80)) step();
    end
    feeding_done = 1;
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  logic [31:0] expected [MAX_WORDS];
  int          expected_total;
  int          received;
  int          packet_left;
  int          skipping;
  int          errors_seen;
  int          stall_left;

  initial begin
    int file;
    int value;
    expected_total = 0;
    wait (directory.len() > 0);
    file = $fopen({directory, "/expected.hex"}, "r");
    if (file == 0)
      $fatal(1, "tb_band: cannot open %s/expected.hex", directory);
    while ($fscanf(file, "%h", value) == 1) begin
      expected[expected_total] = value;
      expected_total++;
    end
    $fclose(file);
    $display("tb_band: %0d pages, %0d expected words", page_total, expected_total);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_ready  <= 1'b0;
      stall_left <= 0;
    end else if (stall_left > 0) begin
      out_ready  <= 1'b0;
      stall_left <= stall_left - 1;
    end else if (long_stall > 0 && $urandom_range(99999) == 0) begin
      out_ready  <= 1'b0;
      stall_left <= long_stall;
    end else begin
      out_ready <= $urandom_range(99) >= stall_percent;
    end
  end

  // Packets of a page that ended in an error are skipped up to the next page start
  function automatic int next_page_start(input int from);
    int index;
    index = from;
    while (index < expected_total && expected[index][31:28] != 4'(PKT_PAGE_START))
      index += 1 + int'(expected[index][10:0]);
    return index;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      received    <= 0;
      packet_left <= 0;
      errors_seen <= 0;
    end else if (out_valid && out_ready) begin
      int index;
      index = received;
      if (packet_left == 0) begin
        if (!out_first)
          fail($sformatf("word %0d (%h) starts a packet but first is low", index, out_word));
        if (allow_errors && out_word[31:28] == 4'(PKT_ERROR) && expected[index][31:28] != 4'(PKT_ERROR)) begin
          if (out_word[26:25] != expected[index][26:25] && expected[index][31:28] != 4'(PKT_PAGE_START))
            fail($sformatf("error packet for page %0d where page %0d was expected", out_word[26:25],
                           expected[index][26:25]));
          $display("tb_band: error packet %h at expected word %0d", out_word, index);
          errors_seen <= errors_seen + 1;
          skipping    <= 2;
          packet_left <= 2;
        end else begin
          check(index);
          packet_left <= int'(out_word[10:0]);
          received    <= index + 1;
        end
      end else begin
        if (out_first)
          fail($sformatf("word %0d (%h) has first set inside a packet", index, out_word));
        if (skipping > 0) begin
          $display("tb_band: error payload %h", out_word);
          skipping <= skipping - 1;
          if (skipping == 1)
            received <= next_page_start(index);
        end else begin
          check(index);
          received <= index + 1;
        end
        packet_left <= packet_left - 1;
      end
    end
  end

  task automatic check(input int index);
    if (index >= expected_total)
      fail($sformatf("word %0d (%h) is past the %0d expected words", index, out_word, expected_total));
    if (out_word !== expected[index])
      fail($sformatf("expected word %0d is %h, got %h", index, expected[index], out_word));
  endtask

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    $fatal(1, "tb_band: mismatch");
  endtask

  // Trace of the band's progress with +debug
  bit debug;
  initial debug = $test$plusargs("debug");

  logic [3:0] reader_was;

  always @(posedge clk) begin
    reader_was <= band.read_state;
    if (debug && rst_n) begin
      if (reader_was != band.read_state)
        $display("%0d: reader state %0d line %0d released %0d", cycle, band.read_state,
                 band.read_line_index, band.released[band.read_entry]);
      if (band.color_allocate)
        $display("%0d: color line of entry %0d in slot %0d", cycle, band.color_entry, band.alloc_slot);
      if (band.code_line_written)
        $display("%0d: codes of a line written", cycle);
      if (line_done)
        $display("%0d: layer builder line done", cycle);
      if (band_abort)
        $display("%0d: band abort", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Register checks after the last packet

  int page_ends_seen;
  int stall_errors_seen;
  int last_page_lines;
  int last_page_masks;
  int masks_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      page_ends_seen    <= 0;
      stall_errors_seen <= 0;
      masks_seen        <= 0;
    end else if (out_valid && out_ready && packet_left == 0) begin
      case (out_word[31:28])
        4'(PKT_PAGE_START): masks_seen <= 0;
        4'(PKT_MASK):       masks_seen <= masks_seen + 1;
        4'(PKT_PAGE_END): begin
          page_ends_seen  <= page_ends_seen + 1;
          last_page_lines <= int'(out_word[24:11]);
          last_page_masks <= masks_seen;
        end
        4'(PKT_ERROR): stall_errors_seen <= stall_errors_seen + 1;
        default: ;
      endcase
    end
  end

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge clk);
    #0.5;
    request       = '0;
    request.valid = 1'b1;
    request.addr  = address;
    @(posedge clk);
    #0.5;
    request = '0;
    if (!(band_response.ack || layer_response.ack))
      fail($sformatf("no answer from register %h", address));
    data  = band_response.rdata | layer_response.rdata;
    error = band_response.error | layer_response.error;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    read_register(address, data, error);
    if (error || (data & mask) != value)
      fail($sformatf("register %h reads %h (error %b), expected %h under mask %h", address, data, error, value,
                     mask));
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic        error;
    expect_register(12'h173, '1, 32'd5120);
    expect_register(12'h171, 32'h4, 32'h4);
    expect_register(12'h175, '1, 32'(page_ends_seen));
    expect_register(12'h17C, '1, 32'd0);
    expect_register(12'h17D, '1, 32'd0);
    expect_register(12'h183, '1, 32'd5120);
    expect_register(12'h185, '1, 32'(page_ends_seen));
    expect_register(12'h188, '1, 32'hFFFFFF);
    if (page_ends_seen != 0) begin
      expect_register(12'h184, '1, 32'(last_page_lines));
      expect_register(12'h18C, '1, 32'(last_page_masks));
    end
    if (!allow_errors)
      expect_register(12'h17F, '1, 32'(stall_errors_seen));
    read_register(12'h17A, data, error);
    if (!error)
      fail("register 17A is not listed but answered without an error");
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  longint line_start_cycle;
  longint line_cycles_total;
  longint line_cycles_min;
  longint line_cycles_max;
  longint line_cycles_worst;
  longint line_walk_cycles;
  int     lines_built;

  // +line_limit=N fails a line that takes the layer builder more than N
  // cycles, not counting those in which the page-end walk holds port B
  int line_limit;
  initial if (!$value$plusargs("line_limit=%d", line_limit)) line_limit = 0;
  longint sdram_cycles_start;
  longint sdram_words_start;

  longint lookups_asked = 0;
  longint lookups_answered = 0;

  always @(posedge clk) begin
    lookups_asked    <= lookups_asked + longint'(tres_req_valid && tres_req_ready);
    lookups_answered <= lookups_answered + longint'(tres_rsp_valid);
  end

  // SDRAM cycles in which the controller had a transfer waiting
  longint sdram_demand = 0;

  always @(posedge sdram_clk)
    if (band.controller.current_valid || band.ctrl_command_valid)
      sdram_demand <= sdram_demand + 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      lines_built       <= 0;
      line_cycles_total <= 0;
      line_cycles_min   <= 1 << 30;
      line_cycles_max   <= 0;
      line_cycles_worst <= 0;
    end else begin
      if (layer.line_begin) begin
        line_start_cycle <= cycle;
        line_walk_cycles <= 0;
      end else if (engine.pools.b_state != 0) begin
        line_walk_cycles <= line_walk_cycles + 1;
      end
      if (line_done) begin
        lines_built       <= lines_built + 1;
        line_cycles_total <= line_cycles_total + (cycle - line_start_cycle);
        if (cycle - line_start_cycle < line_cycles_min)
          line_cycles_min <= cycle - line_start_cycle;
        if (cycle - line_start_cycle > line_cycles_worst)
          line_cycles_worst <= cycle - line_start_cycle;
        if (cycle - line_start_cycle - line_walk_cycles > line_cycles_max)
          line_cycles_max <= cycle - line_start_cycle - line_walk_cycles;
        if (line_limit > 0 && cycle - line_start_cycle - line_walk_cycles > line_limit)
          fail($sformatf("layer builder line %0d took %0d cycles besides %0d of the walk, over %0d",
                         layer.line_number, cycle - line_start_cycle - line_walk_cycles, line_walk_cycles,
                         line_limit));
      end
    end
  end

  initial begin
    wait (rst_n);
    wait (feeding_done || cycle >= cycle_limit);
    while (received < expected_total && cycle < cycle_limit)
      @(posedge clk);
    if (received < expected_total)
      fail($sformatf("timed out after %0d cycles with %0d of %0d words", cycle, received, expected_total));
    repeat (200) @(posedge clk);
    if (out_valid)
      fail("words left after the last expected one");
    if (!allow_errors && errors_seen != 0)
      fail("unexpected error packets");
    if (slots_in_use != 0 || records_in_ring != 0)
      fail($sformatf("the band still holds %0d slots and %0d records", slots_in_use, records_in_ring));
    check_registers();
    $display("band: SDRAM %0d words in %0d cycles (%0.3f), %0d cycles with work waiting,",
             sdram_part.words_moved, sdram_part.cycles, real'(sdram_part.words_moved) / real'(sdram_part.cycles),
             sdram_demand);
    $display("band: efficiency %0.3f, %0d refreshes", real'(sdram_part.words_moved) / real'(sdram_demand),
             sdram_part.refreshes);
    $display("layer builder: %0d lines, %0.1f cycles a line on average, %0d at best, %0d at worst",
             lines_built, real'(line_cycles_total) / real'(lines_built), line_cycles_min, line_cycles_worst);
    $display("layer builder: %0d cycles at worst besides the page-end walks", line_cycles_max);
    $display("layer builder: %0d lookups, %0d answers", lookups_asked, lookups_answered);
    $display("tb_band: %0d words checked, %0d error packets, %0d cycles", received, errors_seen, cycle);
    $display("PASS");
    $finish;
  end

endmodule
