// Top-level testbench: guiro_mrc_top through its pins against the model's packets
`timescale 1ns / 1ps

// Checks and stimulus that reach inside the design need its names, which a
// netlist run lacks, and the side pipelines, which the golden build lacks
`ifndef NETLIST
`ifndef GOLDEN_BUILD
`define DUT_PIPELINES
`endif
`endif

module tb_top #(
  parameter bit GOLDEN = 1'b0
);
  import guiro_pkg::*;

  localparam int WIDTH         = LINE_WIDTH;
  localparam int PERIOD_CLOCKS = LINE_PERIOD;

  // Settings from the run script
  string dir;
  string test;
  int    stall_percent;
  int    timeout_us;
  int    allowed_errors;
  int    event_line;
  int    limit_ms;
  int    forced_wanted;
  int    drain_wanted;
  int    errors_wanted;
  int    band_errors_wanted;
  int    latency_limit_ms;
  int    page_gap;
  int    reused_wanted;
  int    overlap_wanted [2];
  int    walk_page;
  int    walk_delay_us;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    if (!$value$plusargs("test=%s", test))
      test = "pages";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 60000;
    if (!$value$plusargs("errors=%h", allowed_errors))
      allowed_errors = 0;
    if (!$value$plusargs("event_line=%d", event_line))
      event_line = 4;
    if (!$value$plusargs("limit_ms=%d", limit_ms))
      limit_ms = 200;
    if (!$value$plusargs("forced=%d", forced_wanted))
      forced_wanted = 0;
    if (!$value$plusargs("drain_lines=%d", drain_wanted))
      drain_wanted = 0;
    if (!$value$plusargs("error_packets=%d", errors_wanted))
      errors_wanted = -1;
    if (!$value$plusargs("band_errors=%h", band_errors_wanted))
      band_errors_wanted = -1;
    if (!$value$plusargs("latency_ms=%d", latency_limit_ms))
      latency_limit_ms = 0;
    if (!$value$plusargs("page_gap=%d", page_gap))
      page_gap = 5;
    if (!$value$plusargs("reused=%d", reused_wanted))
      reused_wanted = 0;
    if (!$value$plusargs("pool_overlap=%d", overlap_wanted[0]))
      overlap_wanted[0] = 0;
    if (!$value$plusargs("pool_overlap_back=%d", overlap_wanted[1]))
      overlap_wanted[1] = 0;
    if (!$value$plusargs("walk_page=%d", walk_page))
      walk_page = 1;
    if (!$value$plusargs("walk_delay_us=%d", walk_delay_us))
      walk_delay_us = 0;
  end

  // Board
  logic ref_clk = 1'b0;

  // The reference clock can be stopped (lost) by a test
  bit ref_running = 1'b1;

  always #20.0 ref_clk = ref_running && !ref_clk;

  logic        front_rx_clk;
  logic [3:0]  front_rx_data;
  logic        back_rx_clk;
  logic [3:0]  back_rx_data;
  logic        front_sdram_clk;
  logic        front_sdram_cke;
  logic        front_sdram_cs_n;
  logic        front_sdram_ras_n;
  logic        front_sdram_cas_n;
  logic        front_sdram_we_n;
  logic [1:0]  front_sdram_ba;
  logic [12:0] front_sdram_a;
  logic [3:0]  front_sdram_dqm;
  wire  [31:0] front_sdram_dq;
  logic        back_sdram_clk;
  logic        back_sdram_cke;
  logic        back_sdram_cs_n;
  logic        back_sdram_ras_n;
  logic        back_sdram_cas_n;
  logic        back_sdram_we_n;
  logic [1:0]  back_sdram_ba;
  logic [12:0] back_sdram_a;
  logic [3:0]  back_sdram_dqm;
  wire  [31:0] back_sdram_dq;
  logic        ft_clk;
  wire  [31:0] ft_data;
  wire  [3:0]  ft_be;
  logic        ft_txe_n;
  logic        ft_rxf_n;
  logic        ft_wr_n;
  logic        ft_rd_n;
  logic        ft_oe_n;
  logic        ft_siwu_n;
  logic        ft_reset_n;
  wire         ft_wakeup_n;
  wire  [1:0]  ft_gpio;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso;
  logic        flash_wp_n;
  logic        flash_hold_n;
  logic        programn_out;

  // The synthesized netlist has its parameters built in
`ifdef NETLIST
  guiro_mrc_top dut (.*);
`else
  guiro_mrc_top #(.GOLDEN(GOLDEN)) dut (.*);
`endif

  // Sensor front ends, each on its own drifting clock. They stream their
  // pages from the files, so they keep a single line.
  lvds_source #(.START_NS(700.0), .MAX_ROWS(1)) front_source (
    .rx_clk  (front_rx_clk),
    .rx_data (front_rx_data)
  );

  lvds_source #(.START_NS(900.0), .MAX_ROWS(1)) back_source (
    .rx_clk  (back_rx_clk),
    .rx_data (back_rx_data)
  );

  initial begin
    front_source.period_ns      = 25.0;
    front_source.drift          = 0.002;
    front_source.drift_cycle_ns = 211000.0;
    back_source.period_ns       = 24.97;
    back_source.drift           = 0.003;
    back_source.drift_cycle_ns  = 157000.0;
  end

  // Memories, bridge and flash
  // A reset of the SDRAM domain runs the part's init sequence again
  logic front_reinit;
  logic back_reinit;

`ifdef DUT_PIPELINES
  assign front_reinit = dut.g_sides.front.band.sdram_local_rst_n !== 1'b1;
  assign back_reinit  = dut.g_sides.back.band.sdram_local_rst_n !== 1'b1;
`else
  assign front_reinit = 1'b0;
  assign back_reinit  = 1'b0;
`endif

  // The front part pulls DQ high and the back part does not, so between
  // them the early enable is checked for first words of all zeros and of
  // all ones
  sdram_model #(.IDLE_HIGH(1'b1)) front_memory (
    .clk(front_sdram_clk), .cke(front_sdram_cke), .cs_n(front_sdram_cs_n), .ras_n(front_sdram_ras_n),
    .cas_n(front_sdram_cas_n), .we_n(front_sdram_we_n), .ba(front_sdram_ba), .a(front_sdram_a),
    .dqm(front_sdram_dqm), .dq(front_sdram_dq), .reinit(front_reinit)
  );

  sdram_model back_memory (
    .clk(back_sdram_clk), .cke(back_sdram_cke), .cs_n(back_sdram_cs_n), .ras_n(back_sdram_ras_n),
    .cas_n(back_sdram_cas_n), .we_n(back_sdram_we_n), .ba(back_sdram_ba), .a(back_sdram_a),
    .dqm(back_sdram_dqm), .dq(back_sdram_dq), .reinit(back_reinit)
  );

`ifdef DUT_PIPELINES
  // The memories see the FPGA's DQ enable, because an undriven bus and a
  // word of zeros read alike in Verilator
  always @* begin
    front_memory.enable_known = 1'b1;
    front_memory.fpga_enable  = !dut.g_sides.front.band.phy.g_lane[0].released;
    back_memory.enable_known  = 1'b1;
    back_memory.fpga_enable   = !dut.g_sides.back.band.phy.g_lane[0].released;
  end
`endif

  ft_bridge_model bridge (
    .ft_clk   (ft_clk),
    .ft_data  (ft_data),
    .ft_be    (ft_be),
    .ft_txe_n (ft_txe_n),
    .ft_rxf_n (ft_rxf_n),
    .ft_wr_n  (ft_wr_n),
    .ft_rd_n  (ft_rd_n),
    .ft_oe_n  (ft_oe_n),
    .ft_reset_n (ft_reset_n)
  );

  // The netlist run reaches no pin inside the design and needs no flash
`ifdef NETLIST
  wire flash_sck = 1'b0;
`else
  wire flash_sck = dut.flash_clock.cclk;
`endif

  spi_flash_model flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // Failure
  int failures = 0;
  int header_failures = 0;

  // With +keep_going the run goes on after a mismatch, for debugging
  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("tb_top: FAIL at %0t: %s", $realtime, message);
      $fflush;
    end
    if (!$test$plusargs("keep_going"))
      $fatal(1, "tb_top: test %s failed", test);
  endtask

  // Expected packets of each side, from the model, as one word list with
  // the index of every packet's header
  logic [31:0] expected_words [2][$];
  int          expected_start [2][$];

  task automatic load_expected(input int side, input string path);
    int   file;
    int   code;
    int   index;
    logic [7:0] bytes [4];
    file = $fopen(path, "rb");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    forever begin
      for (int b = 0; b < 4; b++) begin
        code = $fgetc(file);
        if (code < 0)
          break;
        bytes[b] = 8'(code);
      end
      if (code < 0)
        break;
      expected_words[side].push_back({bytes[3], bytes[2], bytes[1], bytes[0]});
    end
    $fclose(file);
    index = 0;
    while (index < expected_words[side].size()) begin
      expected_start[side].push_back(index);
      index += 1 + int'(expected_words[side][index][10:0]);
    end
    if (index != expected_words[side].size())
      fail($sformatf("%s ends inside a packet", path));
  endtask

  // Pages of each side: image and its sequence number
  string page_image [2][$];

  task automatic load_list(input int side, input string path);
    int    file;
    int    code;
    string image;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      code = $fscanf(file, "%s\n", image);
      if (code == 1)
        page_image[side].push_back(image);
    end
    $fclose(file);
  endtask

  // Checker of one side's packets. Every packet must be the model's next
  // one. An error packet ends the page whose packets came so far, so those
  // are a prefix of the model's page, and the checker skips the rest of it.
  int  cursor [2] = '{0, 0};
  bit  page_open [2] = '{0, 0};
  int  pages_done [2] = '{0, 0};
  int  pages_errored [2] = '{0, 0};
  int  mask_lines [2] = '{0, 0};
  int  forced_records [2] = '{0, 0};
  int  error_codes [$];
  int  error_lines [$];

  // Page figures from the host's side: each packet counts at the arrival of
  // its last word, and a page's latency is the time from the end of its last
  // line period at the sensor to its last mask line at the host
  realtime packet_time = 0.0;
  realtime scan_end [2][$];
  longint  scan_end_words [2][$];
  longint  scan_end_cycles [2][$];
  realtime page_start_time [2] = '{0.0, 0.0};
  realtime first_mask_time [2] = '{0.0, 0.0};
  realtime last_mask_time [2] = '{0.0, 0.0};
  longint  page_words [2] = '{0, 0};
  longint  side_words [2] = '{0, 0};
  realtime side_first [2] = '{-1.0, -1.0};
  realtime side_last [2] = '{0.0, 0.0};
  int      total_mask_lines = 0;
  real     worst_latency_ms = 0.0;

  function automatic longint memory_words(input int side);
    return side ? back_memory.words_moved : front_memory.words_moved;
  endfunction

  function automatic longint memory_cycles(input int side);
    return side ? back_memory.cycles : front_memory.cycles;
  endfunction

  task automatic mark_scan_end(input int side);
    scan_end[side].push_back($realtime);
    scan_end_words[side].push_back(memory_words(side));
    scan_end_cycles[side].push_back(memory_cycles(side));
    reader_scan_end(side);
  endtask

  task automatic page_figures(input int side, input int lines);
    int     page;
    real    line_rate;
    real    megabytes;
    real    latency_ms;
    longint words;
    longint cycles;
    page      = pages_done[side] + pages_errored[side];
    line_rate = lines > 1 ? real'(lines - 1) / ((last_mask_time[side] - first_mask_time[side]) * 1.0e-9) : 0.0;
    megabytes = real'(page_words[side]) * 4.0e-6;
    $display("tb_top: side %0d page %0d: %0d mask lines at %0.0f lines/s, %0.2f MB at %0.2f MB/s", side, page,
             lines, line_rate, megabytes, megabytes / ((packet_time - page_start_time[side]) * 1.0e-9));
    if (page < scan_end[side].size()) begin
      latency_ms = (last_mask_time[side] - scan_end[side][page]) * 1.0e-6;
      if (latency_ms > worst_latency_ms)
        worst_latency_ms = latency_ms;
      words  = memory_words(side) - scan_end_words[side][page];
      cycles = memory_cycles(side) - scan_end_cycles[side][page];
      $display("tb_top: side %0d page %0d: last mask line %0.3f ms after the last scanned line, the SDRAM moving %0d words in %0d cycles (%0.1f%%) meanwhile",
               side, page, latency_ms, words, cycles, cycles > 0 ? 100.0 * real'(words) / real'(cycles) : 0.0);
      reader_figures(side, page);
      if (latency_limit_ms > 0 && latency_ms > real'(latency_limit_ms))
        fail($sformatf("side %0d page %0d: last mask line %0.3f ms after the last scanned line, over %0d ms",
                       side, page, latency_ms, latency_limit_ms));
    end
    $fflush;
  endtask

  function automatic bit at_page_start(input int side, input int packet);
    return packet < expected_start[side].size()
           && expected_words[side][expected_start[side][packet]][31:28] == PKT_PAGE_START;
  endfunction

  task automatic skip_page(input int side);
    cursor[side]++;
    while (cursor[side] < expected_start[side].size() && !at_page_start(side, cursor[side]))
      cursor[side]++;
  endtask

  task automatic check_side(input logic [31:0] words [$]);
    packet_header_t header;
    int side;
    int base;
    header = words[0];
    side   = int'(header.side);

    if (header.kind == PKT_ERROR) begin
      if (!allowed_errors[words[1][3:0]])
        fail($sformatf("side %0d: error %0d on page %0d after %0d lines", side, words[1][3:0],
                       header.page, words[2]));
      $display("tb_top: side %0d page %0d ends with error %0d after %0d lines (%0d mask lines here)",
               side, header.page, words[1][3:0], words[2], mask_lines[side]);
      error_codes.push_back(int'(words[1][3:0]));
      error_lines.push_back(int'(words[2]));
      if (page_open[side]) begin
        // Error 8 counts the lines that reached the host too
        if (words[1][3:0] == 4'(ERR_CORE_RST)
            && (int'(header.line) != mask_lines[side] || int'(words[2]) != mask_lines[side]))
          fail($sformatf("side %0d: error 8 gives %0d lines (header %0d) where the host has %0d", side,
                         words[2], header.line, mask_lines[side]));
        // Error 7 counts the lines that reached the host
        if (words[1][3:0] == 4'(ERR_LINK_RST)
            && (int'(header.line) != mask_lines[side] || int'(words[2]) != mask_lines[side]))
          fail($sformatf("side %0d: error 7 gives %0d lines (header %0d) where the host has %0d", side,
                         words[2], header.line, mask_lines[side]));
        skip_page(side);
        page_open[side] = 1'b0;
        pages_errored[side]++;
      end else if (at_page_start(side, cursor[side])
                   && expected_words[side][expected_start[side][cursor[side]]][26:25] == header.page
                   && words[1][3:0] inside {4'(ERR_LINK_RST), 4'(ERR_STALL), 4'(ERR_SOFT_RST)}) begin
        // A page whose start the link lost, one that ended at its start
        // because its pool was still held, or one behind a soft reset
        if (words[1][3:0] == 4'(ERR_SOFT_RST) && (header.line != '0 || words[2] != '0))
          fail($sformatf("side %0d: error 9 gives %0d lines (header %0d) for page %0d, whose start was not sent",
                         side, words[2], header.line, header.page));
        skip_page(side);
        pages_errored[side]++;
      end else if (words[1][3:0] inside {4'(ERR_LINK_RST), 4'(ERR_SOFT_RST)}) begin
        fail($sformatf("side %0d: error %0d for page %0d, which the host has whole or never saw start", side,
                       words[1][3:0], header.page));
      end
      return;
    end

    if (cursor[side] >= expected_start[side].size())
      fail($sformatf("side %0d: packet %h beyond the model's packets", side, words[0]));
    base = expected_start[side][cursor[side]];
    if (words.size() != 1 + int'(expected_words[side][base][10:0]) || words[0] != expected_words[side][base]) begin
      header_failures++;
      fail($sformatf("side %0d packet %0d: header %h, model %h", side, cursor[side], words[0],
                     expected_words[side][base]));
    end
    for (int i = 1; i < words.size(); i++)
      if (words[i] !== expected_words[side][base + i])
        fail($sformatf("side %0d packet %0d (header %h) word %0d: %h, model %h", side, cursor[side],
                       words[0], i, words[i], expected_words[side][base + i]));

    page_words[side] += words.size();
    side_words[side] += words.size();
    if (side_first[side] < 0.0)
      side_first[side] = packet_time;
    side_last[side] = packet_time;

    case (header.kind)
      PKT_PAGE_START: begin
        page_open[side]       = 1'b1;
        mask_lines[side]      = 0;
        page_start_time[side] = packet_time;
        page_words[side]      = words.size();
      end
      PKT_MASK: begin
        if (mask_lines[side] == 0)
          first_mask_time[side] = packet_time;
        last_mask_time[side] = packet_time;
        mask_lines[side]++;
        total_mask_lines++;
        if (mask_lines[side] % 512 == 0) begin
          $display("tb_top: side %0d mask line %0d at %0.3f ms", side, mask_lines[side], packet_time * 1.0e-6);
          $fflush;
        end
      end
      PKT_RECORD:
        if (words[1][30])
          forced_records[side]++;
      PKT_PAGE_END: begin
        page_figures(side, int'(header.line));
        page_open[side] = 1'b0;
        pages_done[side]++;
        $display("tb_top: side %0d page %0d complete, %0d lines, %0d packets checked", side,
                 header.page, header.line, cursor[side] + 1);
      end
      default: ;
    endcase
    cursor[side]++;
  endtask

  // Host: the received word stream, read from the words alone. Between
  // packets a zero word is a filler. A restart that cuts a packet puts
  // exactly 2,048 zeros before its restart header, so the cut packet is
  // completed by some of them and fewer than 2,048 fillers follow it. A
  // packet whose last word is not zero is therefore whole. One that ends in
  // zero is held until the next header, which lets it go unless it is a
  // restart header, or until the 2,048th filler after it, which lets it go
  // too. +no_drop keeps the cut packets, to show that the checker fails.
  localparam int RESTART_ZEROS = 2048;

  logic [31:0] packet [$];
  int          packet_left = 0;
  bit          in_packet = 1'b0;
  logic [31:0] held [$];
  realtime     held_time = 0.0;
  bit          held_valid = 1'b0;
  int          fillers = 0;
  int          restarts = 0;
  int          cut_packets = 0;
  int          syncs = 0;
  logic [31:0] replies [$];
  logic [31:0] flash_packets [$];

  // +dump_packets writes every side packet received, one word a line
  int packet_files [2] = '{0, 0};

  task automatic commit(input logic [31:0] words [$]);
    packet_header_t header;
    header = words[0];
    if ($test$plusargs("dump_packets") && header.kind inside {[PKT_PAGE_START:PKT_ERROR]}) begin
      if (packet_files[header.side] == 0)
        packet_files[header.side] = $fopen({dir, header.side ? "/back.received" : "/front.received"}, "w");
      foreach (words[i])
        $fwrite(packet_files[header.side], "%h\n", words[i]);
    end
    case (header.kind)
      PKT_REPLY: begin
        replies.push_back(words[1]);
        replies.push_back(words[2]);
      end
      PKT_RESTART: begin
        restarts++;
        $display("tb_top: restart packet %0d at %0t", words[1], $realtime);
      end
      PKT_SYNC:
        syncs++;
      PKT_FLASH: begin
        flash_packets.push_back(words[0]);
        for (int i = 1; i < words.size(); i++)
          flash_packets.push_back(words[i]);
      end
      PKT_PAGE_START, PKT_MASK, PKT_BACKGROUND, PKT_RECORD, PKT_PAGE_END, PKT_ERROR: begin
        if ($test$plusargs("check_queues"))
          check_queue(int'(header.side), words);
        check_side(words);
      end
      default:
        fail($sformatf("packet of unknown type, header %h", words[0]));
    endcase
  endtask

  // Link cuts: +cuts=KIND:WORD,... stops the bridge clock once the host has
  // word WORD (0 the header, "last" the last word) of the next packet of
  // that kind, and starts it again 4 us later, which resets the link. The
  // next cut is armed as the clock starts, so zeros:N stops the clock again
  // N words later, inside the restart sequence. A reply or flash cut sends
  // its command as it is armed, and its packet must reach the host exactly
  // when the cut was at its last word. +cut_packets is the number of packets
  // that the host must drop.
  string       cut_kinds [$];
  int          cut_words [$];
  int          cut_next = 0;
  bit          cut_armed = 1'b0;
  int          words_back = 0;
  event        cut_hit;
  event        link_ready;
  logic [7:0]  cut_tags [$];
  bit          cut_whole [$];

  function automatic int cut_type(input string name);
    case (name)
      "start":      return int'(PKT_PAGE_START);
      "mask":       return int'(PKT_MASK);
      "background": return int'(PKT_BACKGROUND);
      "record":     return int'(PKT_RECORD);
      "end":        return int'(PKT_PAGE_END);
      "error":      return int'(PKT_ERROR);
      "reply":      return int'(PKT_REPLY);
      "restart":    return int'(PKT_RESTART);
      "flash":      return int'(PKT_FLASH);
      "zeros":      return -1;
      default:      return -2;
    endcase
  endfunction

  function automatic bit cut_due(input int position);
    packet_header_t header;
    int             kind;
    if (!cut_armed)
      return 1'b0;
    kind = cut_type(cut_kinds[cut_next]);
    if (kind < 0)
      return words_back == cut_words[cut_next];
    header = packet[0];
    return position >= 0 && int'(header.kind) == kind
           && (position == cut_words[cut_next] || (cut_words[cut_next] < 0 && packet_left == 0));
  endfunction

  task automatic take(input logic [31:0] word);
    int position;
    position = -1;
    words_back++;
    if (in_packet) begin
      packet.push_back(word);
      packet_left--;
      position = packet.size() - 1;
    end else if (word == '0) begin
      fillers++;
      if (held_valid && fillers == RESTART_ZEROS) begin
        packet_time = held_time;
        commit(held);
        held_valid = 1'b0;
      end
    end else begin
      if (held_valid) begin
        if (word[31:28] == PKT_RESTART && !$test$plusargs("no_drop")) begin
          cut_packets++;
          $display("tb_top: packet %h cut by a link restart at %0t", held[0], $realtime);
        end else begin
          packet_time = held_time;
          commit(held);
        end
        held_valid = 1'b0;
      end
      packet      = {word};
      packet_left = int'(word[10:0]);
      in_packet   = 1'b1;
      position    = 0;
    end

    if (cut_due(position)) begin
      bridge.clock_running = 1'b0;
      cut_armed = 1'b0;
      if (cut_kinds[cut_next] == "reply" || cut_kinds[cut_next] == "flash")
        cut_whole[$] = packet_left == 0;
      $display("tb_top: bridge clock stopped for cut %0d (%s:%0d) at %0t", cut_next, cut_kinds[cut_next],
               cut_words[cut_next], $realtime);
      -> cut_hit;
    end

    if (in_packet && packet_left == 0) begin
      in_packet = 1'b0;
      fillers   = 0;
      if (word == '0) begin
        held       = packet;
        held_time  = $realtime;
        held_valid = 1'b1;
      end else begin
        packet_time = $realtime;
        commit(packet);
      end
    end
  endtask

  // The link must hand the bridge exactly the words that its scheduler
  // gave the port, whatever the stalls. A bridge reset loses the words still
  // in the port, so the list starts again there.
  logic [31:0] link_words [$];
  longint      link_checked = 0;

`ifndef NETLIST
  always @(posedge ft_clk) begin
    if (dut.link.port_valid && dut.link.port_ready)
      link_words.push_back(dut.link.port_word);
  end
`endif

  int link_failures = 0;

  // In a run without resets every side packet must also be exactly what the
  // layer builder gave the link (+check_queues)
  logic [31:0] layer_words [2][$];
  int          queue_failures = 0;

`ifndef NETLIST
  always @(posedge dut.core_clk) begin
    for (int side = 0; side < 2; side++)
      if (dut.side_valid[side] && dut.side_ready[side])
        layer_words[side].push_back(dut.side_word[side]);
  end
`endif

  // Core cycles in which the link held back a layer builder, by the page
  // that the layer builder was sending. The count follows packet lengths,
  // so it is only meant for runs without a reset.
  localparam int HELD_PAGES = 4;

  longint held_cycles [2][HELD_PAGES];
  int     layer_page [2] = '{-1, -1};
  int     layer_left [2] = '{0, 0};

  initial
    foreach (held_cycles[side, page])
      held_cycles[side][page] = 0;

`ifndef NETLIST
  always @(posedge dut.core_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (dut.side_valid[side] && !dut.side_ready[side] && layer_page[side] inside {[0:HELD_PAGES - 1]})
        held_cycles[side][layer_page[side]]++;
      if (dut.side_valid[side] && dut.side_ready[side]) begin
        if (layer_left[side] == 0) begin
          layer_left[side] = int'(dut.side_word[side][10:0]);
          if (dut.side_word[side][31:28] == PKT_PAGE_START)
            layer_page[side]++;
        end else begin
          layer_left[side]--;
        end
      end
    end
  end
`endif

  task automatic check_queue(input int side, input logic [31:0] words [$]);
    foreach (words[i]) begin
      if (layer_words[side].size() == 0 || layer_words[side][0] != words[i]) begin
        queue_failures++;
        fail($sformatf("side %0d: the host got %h where the layer builder sent %h", side, words[i],
                       layer_words[side].size() == 0 ? 32'hx : layer_words[side][0]));
        return;
      end
      void'(layer_words[side].pop_front());
    end
  endtask

  task automatic check_link(input logic [31:0] word);
    if (link_words.size() == 0 || link_words[0] != word)
      link_failures++;
    if (link_words.size() == 0)
      fail($sformatf("the bridge took word %h that the link never sent", word));
    else if (link_words[0] != word)
      fail($sformatf("the bridge took word %h where the link sent %h (word %0d)", word, link_words[0],
                     link_checked));
    else
      void'(link_words.pop_front());
    link_checked++;
  endtask

  // The link's reset, read from inside the design by the link and strobe
  // checks. A netlist run keeps no internal name, so it takes the link as
  // released, which holds only for tests without resets.
`ifdef NETLIST
  wire link_rst_n = 1'b1;
`else
  wire link_rst_n = dut.ft_rst_n;
`endif

  // No strobe reaches the bridge while the link is in reset
  int strobe_failures = 0;

  always @(posedge ft_clk) begin
    if (link_rst_n !== 1'b1 && {ft_wr_n, ft_rd_n, ft_oe_n} !== 3'b111) begin
      strobe_failures++;
      fail($sformatf("strobes wr_n %b, rd_n %b, oe_n %b with the link in reset", ft_wr_n, ft_rd_n, ft_oe_n));
    end
  end

  logic [31:0] data_word;

  initial begin
    forever begin
      @(posedge ft_clk or negedge ft_clk or posedge ref_clk);
      while (bridge.waiting() > 0) begin
        data_word = bridge.take_word();
`ifndef NETLIST
        check_link(data_word);
`endif
        take(data_word);
      end
      // Link check: the port's words are lost in a bridge reset
      if (link_rst_n !== 1'b1)
        link_words.delete();
    end
  end

  // Host commands
  logic [7:0] tag = 8'd0;

  task automatic wait_reply(input logic [7:0] want, output logic [1:0] status, output logic [31:0] data);
    realtime start;
    start = $realtime;
    forever begin
      for (int i = 0; i + 1 < replies.size(); i += 2) begin
        if (replies[i][27:20] == want) begin
          status = replies[i][17:16];
          data   = replies[i + 1];
          replies.delete(i + 1);
          replies.delete(i);
          return;
        end
      end
      if ($realtime - start > 200000.0)
        $fatal(1, "tb_top: FAIL at %0t: no reply to command %0d", $realtime, want);
      @(posedge ref_clk);
    end
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] status);
    logic [31:0] ignored;
    tag++;
    bridge.send_word({4'd1, tag, 4'd0, address});
    bridge.send_word(data);
    wait_reply(tag, status, ignored);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] status);
    tag++;
    bridge.send_word({4'd2, tag, 4'd0, address});
    wait_reply(tag, status, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [1:0] want_status,
                             output logic [31:0] data);
    logic [1:0] status;
    host_read(address, data, status);
    if (status != want_status)
      fail($sformatf("read of %h: status %0d, expected %0d", address, status, want_status));
  endtask

  // A flash transaction and the packet that answers it
  task automatic flash_command(input logic [7:0] flash_tag, input logic [7:0] send [$], input int read_bytes,
                               input logic [31:0] want [$]);
    logic [31:0] word;
    realtime     start;
    bridge.send_word({4'd3, flash_tag, 4'd0, 8'(read_bytes), 8'(send.size())});
    for (int i = 0; i < send.size(); i += 4) begin
      word = '0;
      for (int b = 0; b < 4 && i + b < send.size(); b++)
        word[8 * b +: 8] = send[i + b];
      bridge.send_word(word);
    end
    start = $realtime;
    while (flash_packets.size() == 0) begin
      if ($realtime - start > 200000.0)
        fail("no flash packet");
      #1000.0;
    end
    word = flash_packets.pop_front();
    if (word != {PKT_FLASH, 9'd0, flash_tag, 4'd0, 7'(want.size())})
      fail($sformatf("flash packet header %h", word));
    for (int i = 0; i < want.size(); i++) begin
      word = flash_packets.pop_front();
      if (word != want[i])
        fail($sformatf("flash word %0d: %h, expected %h", i, word, want[i]));
    end
  endtask

  // Link cuts, armed one after the other once the link is up
  initial begin
    string list;
    string item;
    int    colon;
    int    word;
    logic [7:0] flash_tag;
    if ($value$plusargs("cuts=%s", list)) begin
      list = {list, ","};
      item = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list.getc(i) != ",") begin
          item = $sformatf("%s%c", item, list.getc(i));
          continue;
        end
        colon = -1;
        for (int j = 0; j < item.len(); j++)
          if (item.getc(j) == ":")
            colon = j;
        if (colon < 1 || cut_type(item.substr(0, colon - 1)) == -2)
          fail($sformatf("cannot read cut '%s'", item));
        word = -1;
        if (item.substr(colon + 1, item.len() - 1) != "last")
          word = item.substr(colon + 1, item.len() - 1).atoi();
        cut_kinds.push_back(item.substr(0, colon - 1));
        cut_words.push_back(word);
        item = "";
      end
      flash_tag = 8'h60;
      @(link_ready);
      while (cut_next < cut_kinds.size()) begin
        cut_armed = 1'b1;
        if (cut_kinds[cut_next] == "reply") begin
          tag++;
          cut_tags.push_back(tag);
          cut_whole.push_back(1'b0);
          bridge.send_word({4'd2, tag, 4'd0, 16'h000C});
        end else if (cut_kinds[cut_next] == "flash") begin
          flash_tag++;
          cut_tags.push_back(flash_tag);
          cut_whole.push_back(1'b0);
          bridge.send_word({4'd3, flash_tag, 4'd0, 8'd6, 8'd4});
          bridge.send_word(32'h0201_0003);
        end
        @(cut_hit);
        #4000.0;
        words_back = 0;
        bridge.clock_running = 1'b1;
        cut_next++;
      end
    end
  end

  // Every cut came, and each reply or flash packet reached the host exactly
  // when it was whole
  task automatic check_cuts();
    int wanted;
    int index;
    bit found;
    if (cut_next < cut_kinds.size())
      fail($sformatf("cut %0d (%s) never came", cut_next, cut_kinds[cut_next]));
    if ($value$plusargs("cut_packets=%d", wanted) && cut_packets != wanted)
      fail($sformatf("the host dropped %0d cut packets, not %0d", cut_packets, wanted));
    index = 0;
    foreach (cut_kinds[i]) begin
      if (cut_kinds[i] == "reply") begin
        found = 1'b0;
        for (int r = 0; r + 1 < replies.size(); r += 2)
          if (replies[r][27:20] == cut_tags[index])
            found = replies[r + 1] == 32'h0002_0000;
        if (found != cut_whole[index])
          fail($sformatf("reply %0d reached the host: %0d, whole: %0d", cut_tags[index], found,
                         cut_whole[index]));
        index++;
      end else if (cut_kinds[i] == "flash") begin
        found = 1'b0;
        for (int r = 0; r + 2 < flash_packets.size(); r++)
          if (flash_packets[r] == {PKT_FLASH, 9'd0, cut_tags[index], 4'd0, 7'd2})
            found = flash_packets[r + 1] == 32'h5E5F_5859 && flash_packets[r + 2] == 32'h0000_5C5D;
        if (found != cut_whole[index])
          fail($sformatf("flash packet %0d reached the host: %0d, whole: %0d", cut_tags[index], found,
                         cut_whole[index]));
        index++;
      end
    end
    $display("tb_top: %0d cuts, %0d packets dropped, %0d sync words", cut_next, cut_packets, syncs);
  endtask

`include "flash_update.svh"
`include "reference_lost.svh"
`include "loop_clock.svh"
`include "page_settings.svh"
`include "ticket_lines.svh"
`include "page_list.svh"
`include "record_fetch.svh"
`include "soft_keep.svh"
`include "command_burst.svh"

  // Register file numbers are decimal, or hexadecimal after 0x, as the model
  // reads them. We convert them here because $sscanf with %h would take a
  // decimal 24 as 0x24 and read the x of 0x as a digit.
  function automatic bit parse_number(input string text, input longint limit, output longint value);
    bit  hex;
    int  first;
    int  digit;
    byte symbol;
    value = 0;
    hex   = text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X");
    first = hex ? 2 : 0;
    if (text.len() == first || text.len() - first > 20)
      return 1'b0;
    for (int i = first; i < text.len(); i++) begin
      symbol = text.getc(i);
      if (symbol >= "0" && symbol <= "9")
        digit = int'(symbol) - int'("0");
      else if (hex && symbol >= "a" && symbol <= "f")
        digit = int'(symbol) - int'("a") + 10;
      else if (hex && symbol >= "A" && symbol <= "F")
        digit = int'(symbol) - int'("A") + 10;
      else
        return 1'b0;
      value = value * (hex ? 16 : 10) + longint'(digit);
      if (value > limit)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic apply_registers(input string path);
    int     file;
    int     code;
    string  text;
    string  command;
    string  address_text;
    string  data_text;
    string  rest;
    longint address;
    longint data;
    logic [1:0] status;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fgets(text, file) > 0) begin
      // A blank line is told by its first field alone, because $sscanf in
      // our Verilator returns -1 for a line that runs out of fields early.
      if ($sscanf(text, "%s", command) != 1)
        continue;
      code = $sscanf(text, "%s %s %s %s", command, address_text, data_text, rest);
      if (code == 4 || $sscanf(text, "%s %s %s", command, address_text, data_text) != 3 || command != "write")
        fail($sformatf("%s: cannot read '%s'", path, text));
      if (!parse_number(address_text, 64'hFFFF, address))
        fail($sformatf("%s: bad address '%s'", path, address_text));
      if (!parse_number(data_text, 64'hFFFF_FFFF, data))
        fail($sformatf("%s: bad data '%s'", path, data_text));
      host_write(address[15:0], data[31:0], status);
      if (status != 2'd0)
        fail($sformatf("write of %h to %h: status %0d", data[31:0], address[15:0], status));
    end
    $fclose(file);
  endtask

  // Waits for a register bit of both sides
  task automatic wait_status(input logic [15:0] address, input int bit_index, input string what);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    for (int side = 0; side < 2; side++) begin
      forever begin
        expect_read(address + 16'(side * 16'h100), 2'd0, data);
        if (data[bit_index])
          break;
        if ($realtime - start > 1000000.0)
          fail($sformatf("side %0d never reported %s", side, what));
        repeat (100) @(posedge ref_clk);
      end
    end
  endtask

  // Sensor pages. A page is page valid raised, its lines, and page valid
  // low for page_gap line periods. A gap stops the sensor clock before a line.
  int front_lines_sent = 0;
  int gap_line = -1;
  real gap_ns = 0.0;
  int drain_left = -1;

  // Lines of a side's page in the model's packets
  function automatic int model_page_lines(input int side, input int page);
    logic [31:0] header;
    int pages = 0;
    foreach (expected_start[side][packet]) begin
      header = expected_words[side][expected_start[side][packet]];
      if (header[31:28] == PKT_PAGE_END) begin
        if (pages == page)
          return int'(header[24:11]);
        pages++;
      end
    end
    return 0;
  endfunction

  // Lines of the page before this one that the host has yet to get
  function automatic int lines_to_come(input int side, input int page);
    if (page == 0 || pages_done[side] + pages_errored[side] >= page)
      return 0;
    return model_page_lines(side, page - 1) - (page_open[side] ? mask_lines[side] : 0);
  endfunction

  task automatic send_page(input int side, input int page);
    if (side == 0) begin
      front_source.open_ppm(page_image[side][page]);
      front_source.set_page(1'b1);
      front_source.idle(64);
      for (int row = 0; row < front_source.rows; row++) begin
        if (front_lines_sent == gap_line) begin
          drain_left = lines_to_come(0, page);
          $display("tb_top: front sensor clock stopped for %0.0f ns at %0t, %0d lines of the page before still to come",
                   gap_ns, $realtime, drain_left);
          front_source.send_line(row, WIDTH, 0, gap_ns);
        end else begin
          front_source.send_line(row, WIDTH);
        end
        front_lines_sent++;
      end
      mark_scan_end(side);
      front_source.set_page(1'b0);
      front_source.idle(page_gap * PERIOD_CLOCKS);
    end else begin
      back_source.open_ppm(page_image[side][page]);
      back_source.set_page(1'b1);
      back_source.idle(64);
      for (int row = 0; row < back_source.rows; row++)
        back_source.send_line(row, WIDTH);
      mark_scan_end(side);
      back_source.set_page(1'b0);
      back_source.idle(page_gap * PERIOD_CLOCKS);
    end
  endtask

  task automatic send_pages(input int side);
    for (int page = 0; page < page_image[side].size(); page++)
      send_page(side, page);
  endtask

  // Sensor sources by side
  task automatic source_page(input int side, input bit level);
    if (side == 0)
      front_source.set_page(level);
    else
      back_source.set_page(level);
  endtask

  task automatic source_cut(input int side, input bit level);
    if (side == 0) begin
      front_source.cut        = level;
      front_source.page_level = level ? 1'b0 : front_source.page_level;
    end else begin
      back_source.cut        = level;
      back_source.page_level = level ? 1'b0 : back_source.page_level;
    end
  endtask

  task automatic source_gap(input int side, input real duration_ns);
    if (side == 0)
      front_source.gap(duration_ns);
    else
      back_source.gap(duration_ns);
  endtask

  // Reset of one domain alone (+domain), caused the way the board would:
  // the PLL's lock lost, or ref_clk stopped. A reset of one side's SDRAM
  // domain has no cause of its own on the board, because both SDRAMs run
  // from one PLL, so for front_sdram and back_sdram the testbench holds that
  // band buffer's reset request low.
  string domain;
  int    domain_rows [2] = '{0, 0};
  bit    domain_cut = 1'b0;
  bit    domain_over = 1'b0;
  real   domain_ns;

  initial begin
    real microseconds;
    if (!$value$plusargs("domain=%s", domain))
      domain = "";
    if (!$value$plusargs("reset_us=%f", microseconds))
      microseconds = 20.0;
    domain_ns = microseconds * 1000.0;
  end

  function automatic bit [1:0] domain_sides();
    case (domain)
      "front_sensor", "front_sdram": return 2'b01;
      "back_sensor", "back_sdram":   return 2'b10;
      default:                       return 2'b11;
    endcase
  endfunction

  function automatic bit domain_running();
`ifdef DUT_PIPELINES
    case (domain)
      "core":         return dut.core_rst_n === 1'b1;
      "sdram":        return dut.g_sides.front.band.sdram_local_rst_n === 1'b1
                             && dut.g_sides.back.band.sdram_local_rst_n === 1'b1;
      "front_sdram":  return dut.g_sides.front.band.sdram_local_rst_n === 1'b1;
      "back_sdram":   return dut.g_sides.back.band.sdram_local_rst_n === 1'b1;
      "front_sensor": return dut.front_rst_n === 1'b1;
      "back_sensor":  return dut.back_rst_n === 1'b1;
      "reference":    return dut.clocks.ref_rst_n === 1'b1;
      default:        return 1'b1;
    endcase
`else
    return 1'b1;
`endif
  endfunction

  task automatic domain_cause(input bit apply);
`ifdef DUT_PIPELINES
    case (domain)
      "core":
        if (apply) force dut.clocks.core_pll.LOCK = 1'b0;
        else release dut.clocks.core_pll.LOCK;
      "sdram":
        if (apply) force dut.clocks.sdram_pll.LOCK = 1'b0;
        else release dut.clocks.sdram_pll.LOCK;
      "front_sdram":
        if (apply) force dut.g_sides.front.band.sdram_rst_n = 1'b0;
        else release dut.g_sides.front.band.sdram_rst_n;
      "back_sdram":
        if (apply) force dut.g_sides.back.band.sdram_rst_n = 1'b0;
        else release dut.g_sides.back.band.sdram_rst_n;
      "front_sensor":
        if (apply) force dut.clocks.front_pll.LOCK = 1'b0;
        else release dut.clocks.front_pll.LOCK;
      "back_sensor":
        if (apply) force dut.clocks.back_pll.LOCK = 1'b0;
        else release dut.clocks.back_pll.LOCK;
      "reference":
        ref_running = !apply;
      default:
        fail($sformatf("unknown domain %s", domain));
    endcase
`else
    fail("domain resets need the design's internal names");
`endif
  endtask

  // The reset comes once the sources of the sides that it reaches have sent
  // event_line lines of their first page. The sources of
  // the sides that it reaches end their sheet while the reset lasts, except
  // that a side whose receiver still runs (an SDRAM reset) finishes its line
  // first. A register read and those sides' next page start in the first
  // cycle after the reset ends.
  task automatic domain_event();
    bit [1:0]    sides;
    logic [7:0]  read_tag;
    logic [1:0]  read_status;
    logic [31:0] value;
    realtime     start;
    sides = domain_sides();
    wait ((!sides[0] || domain_rows[0] >= event_line) && (!sides[1] || domain_rows[1] >= event_line));
    $display("tb_top: %s reset for %0.0f ns at %0t", domain, domain_ns, $realtime);
    domain_cause(1'b1);
    start = $realtime;
    while (domain_running()) begin
      if ($realtime - start > 20000.0)
        fail($sformatf("the %s domain did not enter reset", domain));
      #100.0;
    end
    for (int side = 0; side < 2; side++)
      if (sides[side] && domain != "sdram" && domain != "front_sdram" && domain != "back_sdram")
        source_cut(side, 1'b1);
    domain_cut = 1'b1;
    #(domain_ns);
`ifdef DUT_PIPELINES
    if (domain == "reference" && (dut.core_rst_n !== 1'b0 || dut.front_rst_n !== 1'b0
                                  || dut.back_rst_n !== 1'b0 || dut.sdram_rst_n !== 1'b0))
      fail("a domain left reset while ref_clk was lost");
    if (domain == "reference" && dut.ft_rst_n !== 1'b1)
      fail("the bridge domain was reset while ref_clk was lost");
`endif
    domain_cause(1'b0);
    do
      #1.0;
    while (!domain_running());
    domain_over = 1'b1;
    tag++;
    read_tag = tag;
    bridge.send_word({4'd2, read_tag, 4'd0, 16'h000C});
    $display("tb_top: %s reset over at %0t, register read and next page sent", domain, $realtime);
    wait_reply(read_tag, read_status, value);
    // After a lost ref_clk the core may still be waiting for its PLL
    if (!(read_status == 2'd0 || (domain == "reference" && read_status == 2'd3))
        || (read_status == 2'd0 && value != 32'h0002_0000))
      fail($sformatf("read in the first cycle after the %s reset: status %0d, data %h", domain, read_status,
                     value));
    $display("tb_top: read after the %s reset: status %0d", domain, read_status);
  endtask

  // A side that the reset reaches: its first page until the reset, then its
  // second page from the first cycle after the reset. With +retry=1 that
  // page must give nothing, because the receiver is not locked yet, and it
  // is sent again once the receiver reports lock. Packets of a page that
  // should not have started would run past the model's and fail. With
  // +retry=2 the page must end with an error, because the SDRAM is not
  // initialized yet, and the third page follows once it is.
  task automatic domain_side(input int side);
    int retry;
    if (!domain_sides()[side]) begin
      send_pages(side);
      return;
    end
    if (side == 0)
      front_source.open_ppm(page_image[side][0]);
    else
      back_source.open_ppm(page_image[side][0]);
    source_page(side, 1'b1);
    for (int row = 0; row < (side == 0 ? front_source.rows : back_source.rows) && !domain_cut; row++) begin
      if (side == 0)
        front_source.send_line(row, WIDTH);
      else
        back_source.send_line(row, WIDTH);
      domain_rows[side]++;
    end
    if (!domain_cut)
      fail($sformatf("side %0d sent its whole first page before the %s reset", side, domain));
    source_page(side, 1'b0);
    wait (domain_over);
    source_cut(side, 1'b0);
    send_page(side, 1);
    if ($value$plusargs("retry=%d", retry)) begin
      if (retry == 2)
        wait_status(16'h0171, 2, "SDRAM initialized again");
      else
        wait_status(16'h0101, 2, "receiver locked again");
      send_page(side, retry);
    end else begin
      retry = 1;
    end
    for (int page = retry + 1; page < page_image[side].size(); page++)
      send_page(side, page);
  endtask

  // Core reset: the core PLL is made to lose lock
  task automatic core_reset(input real duration_ns);
    $display("tb_top: core PLL unlocked for %0.0f ns at %0t", duration_ns, $realtime);
`ifdef NETLIST
    fail("a netlist run cannot reach the core PLL");
`else
    force dut.clocks.core_pll.LOCK = 1'b0;
    #(duration_ns);
    release dut.clocks.core_pll.LOCK;
`endif
  endtask

  // Waits until both sides have given every page of the model
  task automatic wait_pages();
    realtime start;
    start = $realtime;
    while (cursor[0] < expected_start[0].size() || cursor[1] < expected_start[1].size()
           || page_open[0] || page_open[1]) begin
      if ($realtime - start > real'(timeout_us) * 1000.0)
        fail($sformatf("timed out with front at packet %0d of %0d, back at %0d of %0d", cursor[0],
                       expected_start[0].size(), cursor[1], expected_start[1].size()));
      #1000.0;
    end
  endtask

  // Debugging aid: +dump_streams writes each side's color and window pixel
  // beats in the layout of the model's --dump-color and --dump-window files,
  // the engine's run codes as in --dump-codes, and the band's words to the
  // layer builder, one tag and word a line
  int    stream_files [8];
  int    code_count [2] = '{0, 0};
  string code_text [2] = '{"", ""};

  task automatic dump_code(input int side, input code_beat_t beat);
    if (!beat.empty) begin
      code_count[side]++;
      code_text[side] = {code_text[side], $sformatf(" %04x", beat.code)};
    end
    if (beat.last) begin
      $fwrite(stream_files[4 + side], "%0d %0d%s\n", beat.line, code_count[side], code_text[side]);
      code_count[side] = 0;
      code_text[side]  = "";
    end
  endtask

  task automatic dump_color(input int file, input color_beat_t beat);
    $fwrite(file, "%c%c%c%c%c", beat.rgb[7:0], beat.rgb[15:8], beat.rgb[23:16], beat.luma, 8'(beat.paper));
  endtask

  task automatic dump_window(input int file, input window_beat_t beat);
    $fwrite(file, "%c%c%c%c%c", {5'd0, beat.paper, beat.stroke, beat.fg}, beat.contrast, beat.rgb565[7:0],
            beat.rgb565[15:8], 8'd0);
  endtask

`ifndef NETLIST
  // The stream dumps reach into the side pipelines, which the golden build lacks
  if (!GOLDEN) begin : g_dump
  initial begin
    if ($test$plusargs("dump_streams")) begin
      #1;
      stream_files[0] = $fopen({dir, "/front.color"}, "wb");
      stream_files[1] = $fopen({dir, "/front.window"}, "wb");
      stream_files[2] = $fopen({dir, "/back.color"}, "wb");
      stream_files[3] = $fopen({dir, "/back.window"}, "wb");
      stream_files[4] = $fopen({dir, "/front.codes"}, "w");
      stream_files[5] = $fopen({dir, "/back.codes"}, "w");
      stream_files[6] = $fopen({dir, "/front.band"}, "w");
      stream_files[7] = $fopen({dir, "/back.band"}, "w");
      forever begin
        @(posedge dut.core_clk);
        if (dut.g_sides.front.color_valid && dut.g_sides.front.color_beat.kind == BEAT_PIXEL)
          dump_color(stream_files[0], dut.g_sides.front.color_beat);
        if (dut.g_sides.front.window_valid && dut.g_sides.front.window_beat.kind == BEAT_PIXEL)
          dump_window(stream_files[1], dut.g_sides.front.window_beat);
        if (dut.g_sides.back.color_valid && dut.g_sides.back.color_beat.kind == BEAT_PIXEL)
          dump_color(stream_files[2], dut.g_sides.back.color_beat);
        if (dut.g_sides.back.window_valid && dut.g_sides.back.window_beat.kind == BEAT_PIXEL)
          dump_window(stream_files[3], dut.g_sides.back.window_beat);
        if (dut.g_sides.front.code_valid && dut.g_sides.front.code_ready)
          dump_code(0, dut.g_sides.front.code_beat);
        if (dut.g_sides.back.code_valid && dut.g_sides.back.code_ready)
          dump_code(1, dut.g_sides.back.code_beat);
        if (dut.g_sides.front.line_valid && dut.g_sides.front.line_ready)
          $fwrite(stream_files[6], "%0d %h\n", dut.g_sides.front.line_tag, dut.g_sides.front.line_word);
        if (dut.g_sides.back.line_valid && dut.g_sides.back.line_ready)
          $fwrite(stream_files[7], "%0d %h\n", dut.g_sides.back.line_tag, dut.g_sides.back.line_word);
      end
    end
  end
  end
`endif

`ifndef NETLIST
  // Page whose walk the front soft reset hold cut, seen in the cycle before
  // the hold starts
  int walk_cut_page = -1;

`ifdef DUT_PIPELINES
  always @(posedge dut.core_clk)
    if (dut.g_sides.front.quiet && !dut.g_sides.front.soft_held && dut.g_sides.front.engine.tickets.walk_pending)
      walk_cut_page = int'(dut.g_sides.front.engine.tickets.walk_page);
`endif

  // Soft reset pulse of the front side at a packet boundary with the front
  // queue full. The bridge runs slowly until the front writer is in a long
  // packet with its FIFO full, and the bit is set there. Its reply leaves at
  // the end of the packet that the link is sending, before the writer can
  // reach the end of its own, which lies more than a FIFO behind. The bridge
  // then lets out one word at a time until the writer has queued the
  // packet's last word into a full FIFO, and the bit is cleared there,
  // before error 9 can have gone in.
  task automatic soft_pulse();
    logic [1:0] status;
    int         steps;
    int         window;
    longint     taken;

    wait (mask_lines[0] >= event_line);
    bridge.stall_percent = 95;
    do
      @(posedge dut.core_clk);
    while (dut.link.g_side[0].writer.remaining < 11'd1024 || dut.link.g_side[0].writer.fifo_ready);
    bridge.stall_percent = 30;
    host_write(16'h0100, 32'h3, status);

    // Held bridge, then single words
    do
      @(posedge dut.core_clk);
    while (dut.link.g_side[0].writer.remaining > 11'd16);
    @(negedge ft_clk);
    bridge.stall_percent = 0;
    bridge.stall_left    = 1_000_000_000;
    repeat (40) @(posedge ft_clk);
    steps  = 0;
    window = 3;
    while (dut.link.g_side[0].writer.remaining != '0 || dut.link.g_side[0].writer.fifo_ready) begin
      if (dut.link.g_side[0].writer.error_step != '0 || steps == 20000)
        fail($sformatf("the front writer was not held at a boundary with a full FIFO (%0d words let out)", steps));
      // A word meets the bridge a few edges after the port saw ft_txe_n
      // low, so the window is widened until exactly one word gets through
      taken = bridge.words_in;
      @(negedge ft_clk);
      bridge.stall_left = 0;
      repeat (window) @(negedge ft_clk);
      bridge.stall_left = 1_000_000_000;
      repeat (40) @(posedge ft_clk);
      if (bridge.words_in == taken && window < 8)
        window++;
      else if (bridge.words_in > taken + 1 && window > 3)
        window--;
      steps++;
    end
    $display("tb_top: front writer at a boundary with a full FIFO after %0d single words, at %0t", steps,
             $realtime);

    // Bit cleared with the bridge still held
    fork
      host_write(16'h0100, 32'h2, status);
      begin
        wait (!dut.soft_request[0]);
        repeat (20) @(posedge dut.core_clk);
        if (dut.link.g_side[0].writer.error_step != '0)
          fail("error 9 began before the soft reset bit was cleared");
        $display("tb_top: soft reset bit cleared at %0t with error 9 not yet queued", $realtime);
        bridge.stall_left    = 0;
        bridge.stall_percent = stall_percent;
      end
    join
  endtask
`endif

`ifdef DUT_PIPELINES
  // Tickets handed out by each front page. A pool hands its tickets out in
  // order, so every ticket beyond the pool's size in one page was handed out
  // before in the same page and has come back.
  int tickets_taken [$];

  always @(posedge dut.core_clk) begin
    if (dut.g_sides.front.engine.tickets.page_start)
      tickets_taken.push_back(0);
    else if (dut.g_sides.front.engine.tickets.take && tickets_taken.size() > 0)
      tickets_taken[$]++;
  end

  // Page-end walks of the ticket pools: the longest walk, the cycles in
  // which a page start waited for one, and the engine page starts that took
  // the pool of a page still in the band
  int longest_walk [2] = '{0, 0};
  int walk_cycles [2] = '{0, 0};
  int start_waits [2] = '{0, 0};
  int pool_overlaps [2] = '{0, 0};

  always @(posedge dut.core_clk) begin
    walk_cycles[0] = dut.g_sides.front.engine.walk_busy ? walk_cycles[0] + 1 : 0;
    walk_cycles[1] = dut.g_sides.back.engine.walk_busy ? walk_cycles[1] + 1 : 0;
    for (int side = 0; side < 2; side++)
      if (walk_cycles[side] > longest_walk[side])
        longest_walk[side] = walk_cycles[side];
    if (dut.g_sides.front.engine.head_valid && dut.g_sides.front.engine.head_kind == component_pkg::ENTRY_PAGE_START
        && !dut.g_sides.front.engine.pool_ready)
      start_waits[0]++;
    if (dut.g_sides.back.engine.head_valid && dut.g_sides.back.engine.head_kind == component_pkg::ENTRY_PAGE_START
        && !dut.g_sides.back.engine.pool_ready)
      start_waits[1]++;
    if (dut.g_sides.front.engine.page_start
        && dut.g_sides.front.band.page_used[dut.g_sides.front.engine.sequence_number[1:0] ^ 2'd2])
      pool_overlaps[0]++;
    if (dut.g_sides.back.engine.page_start
        && dut.g_sides.back.band.page_used[dut.g_sides.back.engine.sequence_number[1:0] ^ 2'd2])
      pool_overlaps[1]++;
  end
`endif

  // Tests
  logic [31:0] data;
  logic [1:0]  status;
  int          page_limit;
  int          lines_wanted;

  initial begin
    #1;
    bridge.stall_percent = stall_percent;

    $timeformat(-9, 0, " ns", 0);
    load_list(0, {dir, "/front.list"});
    load_list(1, {dir, "/back.list"});
    load_expected(0, {dir, "/front.bin"});
    load_expected(1, {dir, "/back.bin"});

    // Link start: the restart sequence comes first
    wait (restarts > 0);

    // The command test takes the link's first commands, ahead of the polls below
    if (test == "command_burst")
      command_burst();
    apply_registers({dir, "/regs.txt"});
    // The golden build has neither SDRAM controllers nor receivers
    if (!GOLDEN) begin
      wait_status(16'h0171, 2, "SDRAM initialized");
      wait_status(16'h0101, 2, "receiver locked");
    end
    $display("tb_top: link up, registers written, SDRAM ready and receivers locked at %0t", $realtime);
    -> link_ready;

    // A lower page limit of the front receiver, to reach error 10 in a short
    // page through the same comparison
    if ($value$plusargs("page_limit=%d", page_limit)) begin
`ifdef DUT_PIPELINES
      force dut.g_sides.front.receiver.framer.page_limit = 14'(page_limit);
      $display("tb_top: front page limit forced to %0d lines", page_limit);
`else
      fail("the page limit needs the design's internal names");
`endif
    end

    case (test)
      "pages", "stalls": begin
        fork
          send_pages(0);
          send_pages(1);
        join
        wait_pages();
      end

`ifndef NETLIST
      // Bridge clock stopped in mid-page, or with +event_page_end just as the
      // first front page's end packet enters the link's queue. One register
      // read waits in the bridge through the reset and another reaches it in
      // the first cycle after the reset ends, and both must be answered.
      "link_reset": begin
        logic [7:0]  early_tag;
        logic [7:0]  late_tag;
        logic [31:0] value;
        fork
          send_pages(0);
          send_pages(1);
          begin
            if ($test$plusargs("event_page_end")) begin
              do
                @(posedge dut.core_clk);
              while (!(dut.link.g_side[0].writer.header_push
                       && dut.link.g_side[0].writer.header.kind == PKT_PAGE_END));
            end else begin
              wait (mask_lines[0] == event_line);
            end
            $display("tb_top: bridge clock stopped at %0t", $realtime);
            bridge.clock_running = 1'b0;
            #4000.0;
            if (dut.ft_rst_n !== 1'b0)
              fail("the stopped bridge clock did not reset the link");
            tag++;
            early_tag = tag;
            bridge.send_word({4'd2, early_tag, 4'd0, 16'h000C});
            bridge.clock_running = 1'b1;
            @(posedge dut.ft_rst_n);
            tag++;
            late_tag = tag;
            bridge.send_word({4'd2, late_tag, 4'd0, 16'h000C});
            $display("tb_top: link out of reset at %0t, register read sent", $realtime);
            wait (restarts > 1);
            wait_reply(early_tag, status, value);
            if (status != 2'd0 || value != 32'h0002_0000)
              fail($sformatf("read waiting through the bridge reset: status %0d, data %h", status, value));
            wait_reply(late_tag, status, value);
            if (status != 2'd0 || value != 32'h0002_0000)
              fail($sformatf("read in the first cycle after the bridge reset: status %0d, data %h", status,
                             value));
            $display("tb_top: both reads around the bridge reset answered");
          end
        join
        wait_pages();
        if (restarts < 2)
          fail("no restart packet after the bridge reset");
      end
`endif

      // Front sensor clock lost in mid-page, then a clean page
      "clock_loss": begin
        gap_line = event_line;
        gap_ns   = 6000.0;
        fork
          send_pages(0);
          send_pages(1);
        join
        wait_pages();
        if (error_codes.size() != 1 || error_codes[0] != int'(ERR_CLOCK))
          fail("the front page did not end with error 3 alone");
        if (drain_left < drain_wanted)
          fail($sformatf("%0d lines of the page before were still to come at the clock stop, not %0d",
                         drain_left, drain_wanted));
      end

      // Core reset while both sides send a page, then a page on each side
      // that starts from sequence number 0 again
      "core_reset": begin
        fork
          send_page(0, 0);
          send_page(1, 0);
          begin
            wait (mask_lines[0] >= event_line && mask_lines[1] >= event_line);
            core_reset(20000.0);
          end
        join
        wait (restarts > 1 && error_codes.size() >= 2);
        wait_status(16'h0101, 2, "receiver locked again");
        fork
          send_page(0, 1);
          send_page(1, 1);
        join
        wait_pages();
        if (error_codes.size() != 2 || error_codes[0] != int'(ERR_CORE_RST) || error_codes[1] != int'(ERR_CORE_RST))
          fail("the core reset did not end each side's page with error 8");
      end

`ifndef NETLIST
      // Register reads with a sensor clock stopped, and with the core in reset
      "registers": begin
        logic [31:0] value;
        expect_read(16'h000C, 2'd0, value);
        if (value != 32'h0002_0000)
          fail($sformatf("version reads %h", value));
        host_write(16'h0008, 32'hA5C3_0F1E, status);
        expect_read(16'h0008, 2'd0, value);
        if (value != 32'hA5C3_0F1E || status != 2'd0)
          fail($sformatf("scratch reads %h after a write with status %0d", value, status));
        expect_read(16'h0109, 2'd1, value);
        expect_read(16'h1000, 2'd1, value);

        // A configuration register of each side, and the voting block that
        // sits in the side pipeline itself
        for (int side = 0; side < 2; side++) begin
          host_write(16'h0128 + 16'(side * 16'h100), 32'h3050_5060, status);
          expect_read(16'h0128 + 16'(side * 16'h100), 2'd0, value);
          if (value != 32'h3050_5060)
            fail($sformatf("side %0d descreen weights read %h", side, value));
          host_write(16'h015B + 16'(side * 16'h100), 32'h10FF_FFFF, status);
          expect_read(16'h015B + 16'(side * 16'h100), 2'd0, value);
          if (value != 32'h10FF_FFFF)
            fail($sformatf("side %0d voting register 11 reads %h", side, value));
        end

        // Back sensor clock stopped: the back blocks still answer
        back_source.gap(30000.0);
        #3000.0;
        expect_read(16'h0201, 2'd0, value);
        expect_read(16'h0271, 2'd0, value);
        expect_read(16'h0002, 2'd0, value);
        if (!value[9])
          fail($sformatf("system error register %h does not show the back clock lost", value));
        $display("tb_top: registers answer with the back sensor clock stopped");

        // Core in reset: status 3 and no hang. The replies wait behind the
        // restart sequence that the core reset starts.
        fork
          core_reset(100000.0);
          begin
            #3000.0;
            expect_read(16'h0008, 2'd3, value);
            host_write(16'h0008, 32'h1, status);
            if (status != 2'd3)
              fail($sformatf("write with the core in reset: status %0d", status));
            $display("tb_top: status 3 with the core in reset");
          end
        join
        wait (restarts > 1 && error_codes.size() >= 2);
        do
          host_read(16'h0008, value, status);
        while (status == 2'd3);
        if (status != 2'd0 || value != '0)
          fail($sformatf("scratch reads %h after the core reset", value));
        expect_read(16'h0002, 2'd0, value);
        if (!value[16])
          fail($sformatf("system error register %h does not show the core restart", value));

        // A core that does not answer: status 2 after 4,096 cycles
        force dut.bus.acknowledge = 1'b0;
        expect_read(16'h0008, 2'd2, value);
        release dut.bus.acknowledge;
        expect_read(16'h000C, 2'd0, value);
        $display("tb_top: status 2 when the core does not answer");

        // A late answer. The link is kept from seeing the core's answer to a
        // read until it times out, and the core is kept from seeing the
        // request fall, so that it still holds that answer when the next
        // read is issued. The next read must not take it.
        host_write(16'h0008, 32'h600D_0008, status);
        force dut.link.command.acknowledge = 1'b0;
        fork
          expect_read(16'h000C, 2'd2, value);
          begin
            wait (dut.bus.acknowledge);
            force dut.bus.request_seen = 1'b1;
          end
        join
        fork
          host_read(16'h0008, value, status);
          begin
            wait (dut.request);
            repeat (4) @(posedge ft_clk);
            release dut.link.command.acknowledge;
            release dut.bus.request_seen;
          end
        join
        if (status != 2'd2)
          fail($sformatf("read behind a late answer: status %0d and data %h, expected status 2", status, value));
        expect_read(16'h0008, 2'd0, value);
        if (value != 32'h600D_0008)
          fail($sformatf("scratch reads %h after a late answer", value));
        $display("tb_top: a late answer is not taken for the next command");

        // Flash: JEDEC ID, then a read of six bytes from address 0x000102
        flash_command(8'h40, {8'h9F}, 3, {32'h0018_40EF});
        flash_command(8'h41, {8'h03, 8'h00, 8'h01, 8'h02}, 6, {32'h5E5F_5859, 32'h0000_5C5D});
        $display("tb_top: flash transactions read back the model's bytes");

        // Reboot: a wrong key does nothing, the right one pulls PROGRAMN low for 1 ms
        bridge.send_word({4'd4, 8'h50, 20'd0});
        bridge.send_word(32'h5245_424E);
        #20000.0;
        if (programn_out !== 1'b1)
          fail("PROGRAMN pulled low by a wrong reboot key");
        bridge.send_word({4'd4, 8'h51, 20'd0});
        bridge.send_word(32'h5245_424F);
        #20000.0;
        if (programn_out !== 1'b0)
          fail("PROGRAMN not pulled low by a reboot");
        #990000.0;
        if (programn_out !== 1'b1)
          fail("PROGRAMN still low 1 ms after the reboot");
        $display("tb_top: reboot held PROGRAMN low for 1 ms");
      end
`endif

      "flash_update":
        flash_update();

      // Ran at the link start
      "command_burst": ;

`ifdef DUT_PIPELINES
      "settings": begin
        fork
          send_settings_pages(0);
          send_settings_pages(1);
        join
        wait_pages();
      end
`endif

      "reference_lost":
        reference_lost();

      // Soft reset of the front side in mid-page, then one page a side
      "soft_reset": begin
        fork
          send_page(0, 0);
          send_page(1, 0);
          begin
            logic [31:0] value;
            wait (mask_lines[0] >= event_line);
            host_write(16'h0100, 32'h3, status);
            wait (error_codes.size() >= 1);

            // The threshold block of the held side still answers, and the
            // write behind that read clears the bit
            expect_read(16'h0131, 2'd0, value);
            host_write(16'h0100, 32'h2, status);
            if (status != 2'd0)
              fail($sformatf("clearing the soft reset bit got status %0d", status));
          end
        join
        wait_status(16'h0101, 2, "receiver locked");
        fork
          send_page(0, 1);
          send_page(1, 1);
        join
        wait_pages();
        if (error_codes.size() != 1 || error_codes[0] != int'(ERR_SOFT_RST))
          fail("the soft reset did not end the front page with error 9 alone");
      end

`ifndef NETLIST
      // Soft reset bit of the front side set and cleared while its error
      // waits for room in the full link FIFO
      "soft_pulse": begin
        fork
          send_page(0, 0);
          send_page(1, 0);
          soft_pulse();
        join
        wait_status(16'h0101, 2, "receiver locked");
        fork
          send_page(0, 1);
          send_page(1, 1);
        join
        wait_pages();
        if (error_codes.size() != 1 || error_codes[0] != int'(ERR_SOFT_RST))
          fail("the soft reset pulse did not end the front page with error 9 alone");
      end
`endif

      // Soft reset of the front side as the sensor sends line event_line,
      // while an earlier front page may still drain from the band
      "soft_tail": begin
        fork
          send_pages(0);
          send_pages(1);
          begin
            wait (front_lines_sent >= event_line);
            host_write(16'h0100, 32'h3, status);
            wait (error_codes.size() >= 1);
            host_write(16'h0100, 32'h2, status);
          end
        join
        wait_pages();
        if (error_codes.size() != 2 || error_codes[0] != int'(ERR_SOFT_RST)
            || error_codes[1] != int'(ERR_SOFT_RST))
          fail("the soft reset did not end both front pages with error 9");
      end

`ifdef DUT_PIPELINES
      // Soft reset of the front side between pages, which every front
      // register must keep
      "soft_keep":
        soft_keep();

      // Soft reset of the front side while the page-end walk of front page
      // walk_page runs, with the page before still draining. walk_delay_us
      // sets the bit that much later, so that the check of the cut walk can
      // be seen to fail.
      "soft_walk": begin
        fork
          send_pages(0);
          send_pages(1);
          begin
            wait (dut.g_sides.front.engine.tickets.walk_pending
                  && dut.g_sides.front.engine.tickets.walk_page == 2'(walk_page));
            // A build without zero-delay scheduling stops on a #0 at run
            // time, so the default of no delay skips the statement
            if (walk_delay_us > 0)
              #(real'(walk_delay_us) * 1000.0);
            host_write(16'h0100, 32'h3, status);
            wait (error_codes.size() >= 1);
            host_write(16'h0100, 32'h2, status);
          end
        join
        wait_pages();
        if (walk_cut_page != walk_page)
          fail($sformatf("the soft reset cut the walk of page %0d, not of page %0d", walk_cut_page, walk_page));
        if (error_codes.size() != 2 || error_codes[0] != int'(ERR_SOFT_RST)
            || error_codes[1] != int'(ERR_SOFT_RST))
          fail("the soft reset did not end both front pages with error 9");
      end
`endif

      // One domain reset alone in mid-traffic
      "domain_reset": begin
        fork
          domain_side(0);
          domain_side(1);
          domain_event();
        join
        wait_pages();

        // A lost ref_clk leaves its own flag and the core restart
        if (domain == "reference") begin
          logic [31:0] value;
          expect_read(16'h0002, 2'd0, value);
          if (!value[17] || !value[16])
            fail($sformatf("system error register %h does not show the lost reference clock and core restart",
                           value));
        end
      end

      // A sensor clock stopped in mid-line (+gap_side, +gap_ns), 40 us into
      // that side's receiver's event_line-th line of its first page
      "clock_gap": begin
        int  side;
        real stop_ns;
        if (!$value$plusargs("gap_side=%d", side))
          side = 0;
        if (!$value$plusargs("gap_ns=%f", stop_ns))
          stop_ns = 1500.0;
        fork
          send_pages(0);
          send_pages(1);
          begin
`ifdef DUT_PIPELINES
            wait ((side == 0 ? dut.g_sides.front.receiver.framer.lines : dut.g_sides.back.receiver.framer.lines)
                  >= 14'(event_line));
            #40000.0;
            if (side == 0 ? !dut.g_sides.front.receiver.framer.in_line : !dut.g_sides.back.receiver.framer.in_line)
              fail("the clock stop does not fall inside a line");
`else
            fail("the clock gap needs the design's internal names");
`endif
            $display("tb_top: side %0d sensor clock stopped for %0.0f ns in mid-line at %0t", side, stop_ns,
                     $realtime);
            source_gap(side, stop_ns);
          end
        join
        wait_pages();
        if (error_codes.size() != 1 || error_codes[0] != int'(ERR_CLOCK))
          fail("the page did not end with error 3 alone");
      end

      default:
        fail($sformatf("unknown test %s", test));
    endcase

    // Figures
    check_cuts();
    if (bridge.errors != 0)
      fail($sformatf("the bridge model saw %0d protocol errors", bridge.errors));
    if (errors_wanted >= 0 && error_codes.size() != errors_wanted)
      fail($sformatf("%0d error packets, not %0d", error_codes.size(), errors_wanted));
    if ($value$plusargs("error_lines=%d", lines_wanted))
      foreach (error_lines[i])
        if (error_lines[i] != lines_wanted)
          fail($sformatf("error %0d gives %0d lines, not %0d", error_codes[i], error_lines[i], lines_wanted));
    if (forced_records[0] < forced_wanted)
      fail($sformatf("%0d front records with the forced flag, not %0d", forced_records[0], forced_wanted));
    list_final();

    // Ticket reuse within one page
`ifdef DUT_PIPELINES
    begin
      int reused = 0;
      foreach (tickets_taken[page]) begin
        $display("tb_top: front page %0d handed out %0d tickets", page, tickets_taken[page]);
        if (tickets_taken[page] - TICKETS > reused)
          reused = tickets_taken[page] - TICKETS;
      end
      if (reused < reused_wanted)
        fail($sformatf("ticket reuse: %0d tickets handed out again within one front page, not %0d", reused,
                       reused_wanted));
    end
`else
    if (reused_wanted > 0 || overlap_wanted[0] > 0 || overlap_wanted[1] > 0)
      fail("the ticket reuse and pool overlap checks need the design's internal names");
`endif

    // Band full and late ticket bits of the front band block
    if (band_errors_wanted >= 0) begin
      logic [31:0] value;
      expect_read(16'h0172, 2'd0, value);
      $display("tb_top: front band error register %h", value);
      if (value[1:0] != band_errors_wanted[1:0])
        fail($sformatf("front band error register %h, expected bit 0 (band full) %0d and bit 1 (late ticket) %0d",
                       value, band_errors_wanted[0], band_errors_wanted[1]));
    end
    $display("tb_top: front %0d pages, %0d errored; back %0d pages, %0d errored", pages_done[0],
             pages_errored[0], pages_done[1], pages_errored[1]);
    for (int side = 0; side < 2; side++)
      if (side_words[side] != 0 && side_last[side] > side_first[side])
        $display("tb_top: %s side sent %0.2f MB in %0.3f ms, %0.2f MB/s", side ? "back" : "front",
                 real'(side_words[side]) * 4.0e-6, (side_last[side] - side_first[side]) * 1.0e-6,
                 real'(side_words[side]) * 4.0e-6 / ((side_last[side] - side_first[side]) * 1.0e-9));
    $display("tb_top: %0d mask lines in all, latest last mask line %0.3f ms after its page's last scanned line",
             total_mask_lines, worst_latency_ms);
    $display("tb_top: records with the forced flag: front %0d, back %0d", forced_records[0],
             forced_records[1]);
`ifdef DUT_PIPELINES
    $display("tb_top: longest page-end walk front %0d, back %0d cycles; page starts waited front %0d, back %0d cycles",
             longest_walk[0], longest_walk[1], start_waits[0], start_waits[1]);
    $display("tb_top: page starts that took the pool of a page still in the band: front %0d, back %0d",
             pool_overlaps[0], pool_overlaps[1]);
    for (int side = 0; side < 2; side++)
      if (pool_overlaps[side] < overlap_wanted[side])
        fail($sformatf("pool overlap: %0d %s page starts took the pool of a page still in the band, not %0d",
                       pool_overlaps[side], side ? "back" : "front", overlap_wanted[side]));
`endif
    ticketed_lines_check();
    records_fetched_check();
    for (int side = 0; side < 2; side++)
      $display("tb_top: %s layer builder held by the link for %0d, %0d, %0d and %0d core cycles on its first pages",
               side ? "back" : "front", held_cycles[side][0], held_cycles[side][1], held_cycles[side][2],
               held_cycles[side][3]);
    $display("tb_top: %0d words to the host, %0d refused by stalls, %0d restarts, %0d cut packets",
             bridge.words_in, bridge.refused, restarts, cut_packets);
    $display("tb_top: %0d words checked against the scheduler's output, %0d wrong", link_checked,
             link_failures);
    $display("tb_top: %0d strobes seen with the link in reset", strobe_failures);
    if ($test$plusargs("check_queues"))
      $display("tb_top: side packets checked against the layer builders' output, %0d wrong",
               queue_failures);
    if (failures != 0)
      $fatal(1, "tb_top: test %s failed with %0d mismatches, %0d of them in headers", test, failures,
             header_failures);
    $display("tb_top: PASS %s at %0t", test, $realtime);
    $finish;
  end

  initial begin
    #1;
    #(real'(limit_ms) * 1.0e6);
    fail($sformatf("simulation limit of %0d ms reached", limit_ms));
  end

endmodule
