// Component engine against the model's window, code, record and counter dumps
module tb_component_engine;
  import guiro_pkg::*;

  localparam int WIDTH        = 5120;
  localparam int LINE_CYCLES  = 11664;
  localparam int LOOP_CYCLES  = 10206;

  // Controller states that count as work on a line (order of state_t)
  localparam int ST_IDLE     = 1;
  localparam int ST_LINE_WAIT = 2;
  localparam int ST_RETURNS  = 3;
  localparam int ST_LINE_END = 9;
  localparam int ST_SCAN     = 6;
  localparam int ST_FINAL_SCAN = 10;
  localparam int ST_DONE     = 13;
  localparam int ST_ABORT    = 14;
  localparam int ST_DROP     = 15;

  // Clocks, in picoseconds. With +clocks=exact both come from one VCO period
  // grid of 1,587 ps, core_clk at 7 and loop_clk at 8 periods, so their
  // rising edges meet every 88,872 ps. With +clocks=drift (the default) the
  // loop period is 12,703 ps against 11,111 ps, so the phase between the
  // clocks slips by 7 ps a loop cycle through every value. With +clocks=same
  // loop_clk is core_clk.
  logic   clk = 1'b0;
  logic   loop_tick = 1'b0;
  logic   loop_clk;
  logic   rst_n = 1'b0;
  string  clock_mode;
  int     same_clock;
  longint core_period, loop_period;

  initial begin
    if (!$value$plusargs("clocks=%s", clock_mode)) clock_mode = "drift";
    same_clock  = clock_mode == "same";
    core_period = clock_mode == "exact" ? 7 * 1587 : 11111;
    loop_period = clock_mode == "exact" ? 8 * 1587 : 12703;
    if (clock_mode != "exact" && clock_mode != "drift" && clock_mode != "same")
      $fatal(1, "+clocks= takes exact, drift or same");
  end

  always begin
    #(core_period - core_period / 2);
    clk = 1'b1;
    #(core_period / 2);
    clk = 1'b0;
  end

  always begin
    #(loop_period - loop_period / 2);
    loop_tick = 1'b1;
    #(loop_period / 2);
    loop_tick = 1'b0;
  end

  assign loop_clk = same_clock != 0 ? clk : loop_tick;

  // With +error=N the page must end with error N from the engine, after
  // output that is a prefix of the model's
  int error_code;
  int error_events = 0;
  initial if (!$value$plusargs("error=%d", error_code)) error_code = 0;

  logic              window_valid;
  window_beat_t      window;
  vote_cfg_t         vote_cfg;
  logic [7:0]        vote_min_edge;
  logic [8:0]        vote_max_edge;
  logic [6:0]        vote_dot_pixels;
  logic              code_valid, code_ready;
  code_beat_t        code_beat;
  logic              rec_valid, rec_ready, rec_page_odd, eng_page_odd;
  record_t           rec;
  logic [14:0]       release_line;
  logic              page_done_valid, page_done_ready;
  page_counters_t    page_counters;
  logic              eng_abort_valid;
  logic [3:0]        eng_abort_code;
  logic              tres_req_valid, tres_req_ready, tres_rsp_valid, tres_keep;
  logic [1:0]        tres_page;
  logic [11:0]       tres_ticket;
  logic [13:0]       peak_hold_runs;

  // With +lag=N the layer builder has read the lines up to N below the last
  // code beat taken, otherwise every line
  int          lag;
  int          last_code_line = 0;
  logic [14:0] read_line;
  initial if (!$value$plusargs("lag=%d", lag)) lag = -1;
  assign read_line = lag < 0 ? 15'h7fff : last_code_line > lag ? 15'(last_code_line - lag) : 15'd0;

  // Records and counters as flat vectors, word 0 in the low bits
  logic [255:0] record_bits, counter_bits;
  assign record_bits  = rec;
  assign counter_bits = page_counters;

  component_engine dut (
    .clk, .loop_clk, .rst_n,
    .window_valid, .window, .vote_cfg, .vote_min_edge, .vote_max_edge, .vote_dot_pixels,
    .code_valid, .code_ready, .code_beat,
    .rec_valid, .rec_ready, .rec, .rec_page_odd,
    .eng_page_odd, .release_line,
    .page_done_valid, .page_done_ready, .page_counters,
    .eng_abort_valid, .eng_abort_code,
    .band_abort     (1'b0),
    .read_line      ({read_line, read_line}),
    .page_refused   (8'd0),
    .tres_req_valid,
    .tres_req_ready,
    .tres_page,
    .tres_ticket,
    .tres_rsp_valid,
    .tres_keep,
    .peak_hold_runs
  );

  // Files and options
  string window_name, codes_name, records_name, counters_name, vote_name, report_name, tickets_name;
  int    height, pace, stall, drain, hold_from, hold_to, feeding, records_from, records_to;
  int    line_cycles;
  int    window_file, codes_file, records_file, counters_file, report_file;
  longint cycle = 0, loop_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge loop_clk) loop_cycle <= loop_cycle + 1;

  task automatic fail(input string message);
    $display("FAIL: %s (cycle %0d)", message, cycle);
    $fatal(1, "component engine mismatch");
  endtask

  function automatic int open_file(input string name, input string mode);
    int handle;
    handle = $fopen(name, mode);
    if (handle == 0) begin
      $display("FAIL: cannot open %s", name);
      $fatal(1, "missing file");
    end
    return handle;
  endfunction

  // Voting registers of the model's page, as hex words of registers 8 to 11
  initial begin
    logic [31:0] words [4];
    int vote_file, got;
    if (!$value$plusargs("window=%s", window_name)) $fatal(1, "+window= is needed");
    if (!$value$plusargs("codes=%s", codes_name)) $fatal(1, "+codes= is needed");
    if (!$value$plusargs("records=%s", records_name)) $fatal(1, "+records= is needed");
    if (!$value$plusargs("counters=%s", counters_name)) $fatal(1, "+counters= is needed");
    if (!$value$plusargs("vote=%s", vote_name)) $fatal(1, "+vote= is needed");
    if (!$value$plusargs("tickets=%s", tickets_name)) $fatal(1, "+tickets= is needed");
    if (!$value$plusargs("height=%d", height)) $fatal(1, "+height= is needed");
    if (!$value$plusargs("pace=%d", pace)) pace = 1;
    if (!$value$plusargs("period=%d", line_cycles)) line_cycles = LINE_CYCLES;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("drain=%d", drain)) drain = 0;
    if (!$value$plusargs("hold_from=%d", hold_from)) hold_from = -1;
    if (!$value$plusargs("hold_to=%d", hold_to)) hold_to = -1;
    if (!$value$plusargs("records_from=%d", records_from)) records_from = -1;
    if (!$value$plusargs("records_to=%d", records_to)) records_to = -1;
    if (!$value$plusargs("report=%s", report_name)) report_name = "";

    window_file   = open_file(window_name, "rb");
    codes_file    = open_file(codes_name, "r");
    records_file  = open_file(records_name, "r");
    counters_file = open_file(counters_name, "r");
    vote_file     = open_file(vote_name, "r");
    if (report_name != "") report_file = open_file(report_name, "w");

    got = $fscanf(vote_file, "%h %h %h %h %h", vote_cfg.enable, words[0], words[1], words[2], words[3]);
    if (got != 5) fail("vote file has no five words");
    vote_cfg.min_pixels   = words[0][22:0];
    vote_cfg.max_width    = words[1][12:0];
    vote_cfg.max_height   = words[1][26:16];
    vote_cfg.min_contrast = words[2][7:0];
    vote_cfg.min_stroke   = words[2][15:8];
    vote_cfg.max_fill     = words[2][24:16];
    vote_cfg.fill_area    = words[3][23:0];
    vote_min_edge         = words[3][31:24];
    vote_max_edge         = words[0][31:23];
    vote_dot_pixels       = words[2][31:25];
  end

  // Window beats, at the line rate of 5,120 pixels in 11,664 core cycles when
  // paced. +period gives another line period in core cycles, and the pixels
  // keep their place in the 5,184 clocks of a line. Inputs change 1 ps after
  // the clock edge. Verilator did not always carry an input written at the
  // edge through the engine's combinational logic before the next edge once
  // the testbench had two clocks, and the first pixel of a line was lost.
  task automatic beat(input beat_kind_t kind, input logic last, input logic [7:0] flags,
                      input logic [7:0] contrast, input logic [15:0] rgb565);
    #1;
    window_valid    = 1'b1;
    window.kind     = kind;
    window.last     = last;
    window.fg       = flags[0];
    window.stroke   = flags[1];
    window.paper    = flags[2];
    window.contrast = contrast;
    window.rgb565   = rgb565;
    @(posedge clk);
    #1;
    window_valid = 1'b0;
  endtask

  logic stream_done = 1'b0;
  logic second_done = 1'b0;

  // Second page
  string second_prefix;
  int    second_height = 0, second_window_file, page_index = 0;
  initial begin
    if ($value$plusargs("second=%s", second_prefix)) begin
      if (!$value$plusargs("second_height=%d", second_height)) $fatal(1, "+second_height= is needed");
      second_window_file = open_file({second_prefix, "window.bin"}, "rb");
    end
  end

  initial begin
    longint line_start;
    int     bytes [5];
    window_valid = 1'b0;
    window       = '0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (1100) @(posedge clk);

    beat(BEAT_PAGE_START, 1'b0, 8'd0, 8'd0, 16'd0);
    for (int y = 0; y < height; y++) begin
      // An expected error ends the page, so the rest of it is not fed
      if (error_code != 0 && error_events != 0) break;

      // With +drain each line waits until the engine has finished the last,
      // so that a line over its budget is measured without filling the FIFO
      if (drain != 0 && y > 0)
        while (int'(dut.state) != ST_LINE_WAIT || dut.head_valid || dut.fifo_level != '0 || !dut.fifo_read_empty)
          @(posedge clk);
      line_start = cycle;
      feeding    = y;
      for (int x = 0; x < WIDTH; x++) begin
        for (int b = 0; b < 5; b++) begin
          bytes[b] = $fgetc(window_file);
          if (bytes[b] < 0) fail($sformatf("window dump ends at line %0d", y));
        end
        if (pace != 0) while (cycle < line_start + longint'(x) * line_cycles / 5184) @(posedge clk);
        beat(BEAT_PIXEL, x == WIDTH - 1, 8'(bytes[0]), 8'(bytes[1]), {8'(bytes[3]), 8'(bytes[2])});
      end
      if (pace != 0) while (cycle < line_start + line_cycles) @(posedge clk);
    end
    beat(BEAT_PAGE_END, 1'b0, 8'd0, 8'd0, 16'd0);
    stream_done = 1'b1;

    // Line numbers past the page keep a hold of the records through the page end
    feeding = height;
    repeat (20000) @(posedge clk);
    feeding = height + 1;

    // With +second the errored page is followed, once the engine has ended
    // it and after four line periods, by a page that must come out whole
    if (second_height > 0) begin
      while (error_events == 0 || int'(dut.state) != ST_IDLE) @(posedge clk);
      repeat (4 * LINE_CYCLES) @(posedge clk);
      beat(BEAT_PAGE_START, 1'b0, 8'd0, 8'd0, 16'd0);
      for (int y = 0; y < second_height; y++) begin
        line_start = cycle;
        for (int x = 0; x < WIDTH; x++) begin
          for (int b = 0; b < 5; b++) begin
            bytes[b] = $fgetc(second_window_file);
            if (bytes[b] < 0) fail($sformatf("second window dump ends at line %0d", y));
          end
          while (cycle < line_start + longint'(x) * 9 / 4) @(posedge clk);
          beat(BEAT_PIXEL, x == WIDTH - 1, 8'(bytes[0]), 8'(bytes[1]), {8'(bytes[3]), 8'(bytes[2])});
        end
        while (cycle < line_start + LINE_CYCLES) @(posedge clk);
      end
      beat(BEAT_PAGE_END, 1'b0, 8'd0, 8'd0, 16'd0);
      second_done = 1'b1;
    end
  end

  // Band side: take codes and records, with random holds when asked. With
  // +hold_from and +hold_to the codes wait while those lines arrive, so that
  // S2 stalls on its full code queue and the lines behind wait in the run
  // FIFO, from which the scan then takes them back to back.
  // With +holdoff the band holds its code intake for 100 ns (nine core
  // cycles) as the page end reaches the engine, at the page done and at an
  // abort
  int     holdoff, holdoffs = 0;
  longint holdoff_until = 0;
  int     state_seen = 0;
  logic   stream_seen = 1'b0;
  initial if (!$value$plusargs("holdoff=%d", holdoff)) holdoff = 0;

  always @(posedge clk) begin
    if (holdoff != 0 && rst_n) begin
      if ((stream_done && !stream_seen)
          || (int'(dut.state) != state_seen && (int'(dut.state) == ST_FINAL_SCAN || int'(dut.state) == ST_DONE
                                               || int'(dut.state) == ST_ABORT || int'(dut.state) == ST_DROP))) begin
        holdoff_until = cycle + 9;
        holdoffs      = holdoffs + 1;
      end
      stream_seen = stream_done;
      state_seen  = int'(dut.state);
    end
  end

  initial feeding = -1;
  always @(posedge clk) begin
    #1;
    code_ready      <= cycle < holdoff_until ? 1'b0 : (stall == 0 || ($urandom % 8) != 0) && !(feeding >= hold_from && feeding < hold_to);
    rec_ready       <= (stall == 0 || ($urandom % 4) != 0) && !(feeding >= records_from && feeding < records_to);
    page_done_ready <= 1'b1;
  end

  // Codes
  int expected_line = -1, expected_count = 0, expected_index = 0, codes_seen = 0;

  task automatic next_code_line();
    int got;
    got = $fscanf(codes_file, "%d %d", expected_line, expected_count);
    if (got != 2) fail($sformatf("engine wrote a line after the model's last (line %0d)", code_beat.line));
    expected_index = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n && code_valid && code_ready) begin
      logic [15:0] expected;
      int got;
      if (expected_index == 0) next_code_line();
      if (code_beat.line != 14'(expected_line))
        fail($sformatf("code beat for line %0d, model writes line %0d", code_beat.line, expected_line));
      if (expected_count == 0) begin
        if (!code_beat.empty || !code_beat.last)
          fail($sformatf("line %0d has no runs but the beat is not an empty last one", expected_line));
        expected_index = 0;
      end else begin
        got = $fscanf(codes_file, "%h", expected);
        if (got != 1) fail("codes dump ends inside a line");
        if (code_beat.empty) fail($sformatf("empty beat for line %0d with runs", expected_line));
        if (code_beat.code != expected)
          fail($sformatf("line %0d run %0d: code %04h, model %04h", expected_line, expected_index,
                         code_beat.code, expected));
        if (code_beat.last != (expected_index == expected_count - 1))
          fail($sformatf("line %0d run %0d: last flag %0d", expected_line, expected_index, code_beat.last));
        expected_index = expected_index + 1;
        if (expected_index == expected_count) expected_index = 0;
      end
      codes_seen = codes_seen + 1;
      last_code_line = int'(code_beat.line);
      if (!code_beat.empty && code_beat.code[15]) begin
        named_line.push_back(int'(code_beat.line));
        named_ticket.push_back(int'(code_beat.code[11:0]));
        named_pool.push_back(code_beat.page_odd);
      end
    end
  end

  // Released lines name decided tickets only. The tickets of each line are
  // resolved in the union table 2,000 cycles after the release passes the
  // line, which leaves time for decisions on their way to the table.
  int     named_line [$];
  int     named_ticket [$];
  logic   named_pool [$];
  int     release_seen = 0, tickets_checked = 0;
  longint release_due [$];
  int     release_limit [$];

  function automatic logic [17:0] union_entry(input logic [12:0] address);
    logic [17:0] word;
    word[1:0]   = dut.tickets.union_table.slice_of[0].memory[address];
    word[3:2]   = dut.tickets.union_table.slice_of[1].memory[address];
    word[5:4]   = dut.tickets.union_table.slice_of[2].memory[address];
    word[7:6]   = dut.tickets.union_table.slice_of[3].memory[address];
    word[9:8]   = dut.tickets.union_table.slice_of[4].memory[address];
    word[11:10] = dut.tickets.union_table.slice_of[5].memory[address];
    word[13:12] = dut.tickets.union_table.slice_of[6].memory[address];
    word[15:14] = dut.tickets.union_table.slice_of[7].memory[address];
    word[17:16] = dut.tickets.union_table.slice_of[8].memory[address];
    return {word[15], word[17:16], word[14:0]};
  endfunction

  // Root, lap, decided, keep, line; a joined entry has the parent's lap in
  // bit 15 and the parent in bits 11:0
  function automatic bit ticket_decided(input logic pool, input logic [11:0] ticket);
    logic [17:0] entry;
    logic        lap;
    entry = union_entry({pool, ticket});
    for (int step = 0; step < 4096 && !entry[17]; step++) begin
      lap   = entry[15];
      entry = union_entry({pool, entry[11:0]});
      if (entry[16] != lap) return 1'b1;
    end
    return entry[17] && entry[15];
  endfunction

  // A record on its way to the band holds the release below its bottom line
  always @(posedge clk) begin
    if (rst_n && rec_valid && int'(release_line) > int'(record_bits[32 + 16 +: 14]) && !page_done_valid)
      fail($sformatf("release at line %0d passes the bottom line %0d of a record the band has not taken",
                     release_line, record_bits[32 + 16 +: 14]));
  end

  always @(posedge clk) begin
    if (rst_n && int'(release_line) > release_seen && !eng_abort_valid) begin
      release_due.push_back(cycle + 2000);
      release_limit.push_back(int'(release_line));
    end
    if (rst_n) release_seen = int'(release_line);
    // An aborted page's tickets are cleared with it, so its named lines are
    // never released
    if (rst_n && eng_abort_valid) begin
      named_line.delete();
      named_ticket.delete();
      named_pool.delete();
      release_due.delete();
      release_limit.delete();
    end
    if (release_due.size() != 0 && cycle >= release_due[0]) begin
      while (named_line.size() != 0 && named_line[0] < release_limit[0]) begin
        if (!ticket_decided(named_pool[0], 12'(named_ticket[0])))
          fail($sformatf("line %0d was released with ticket %0d of an open component", named_line[0],
                         named_ticket[0]));
        tickets_checked = tickets_checked + 1;
        void'(named_line.pop_front());
        void'(named_ticket.pop_front());
        void'(named_pool.pop_front());
      end
      void'(release_due.pop_front());
      void'(release_limit.pop_front());
    end
  end


  // Records
  int records_seen = 0;
  always @(posedge clk) begin
    if (rst_n && rec_valid && rec_ready) begin
      logic [31:0] expected [8];
      int got;
      got = $fscanf(records_file, "%h %h %h %h %h %h %h %h", expected[0], expected[1], expected[2],
                    expected[3], expected[4], expected[5], expected[6], expected[7]);
      if (got != 8) fail($sformatf("engine sent record %0d, the model has fewer", records_seen));
      for (int index = 0; index < 8; index++)
        if (record_bits[32*index +: 32] != expected[index])
          fail($sformatf("record %0d word %0d: %08h, model %08h", records_seen, index,
                         record_bits[32*index +: 32], expected[index]));
      records_seen = records_seen + 1;
    end
  end

  // Work per line: cycles from step 1 to the end of step 5, less the cycles in
  // which the scan waits for runs that have not arrived yet
  longint work = 0, span = 0, worst_work = 0, worst_span = 0;
  int     worst_line = 0, worst_span_line = 0, fifo_peak = 0;
  logic   in_line = 1'b0;

  always @(posedge clk) begin
    if (rst_n && int'(dut.fifo_level) > fifo_peak) fifo_peak = int'(dut.fifo_level);
  end

  always @(posedge loop_clk) begin
    if (rst_n) begin
      if (int'(dut.state) == ST_RETURNS && !in_line) begin
        in_line = 1'b1;
        work    = 0;
        span    = 0;
      end
      if (in_line) begin
        span = span + 1;
        if (!(int'(dut.state) == ST_SCAN && !dut.scan.emit && !dut.scan.advance_upper
              && !dut.scan.take_lower && dut.op_room && !dut.scan_done))
          work = work + 1;
        if (int'(dut.state) == ST_LINE_END) begin
          in_line = 1'b0;
          if (work > worst_work) begin
            worst_work = work;
            worst_line = int'(dut.line);
          end
          if (span > worst_span) begin
            worst_span      = span;
            worst_span_line = int'(dut.line);
          end
          if (report_name != "") $fwrite(report_file, "%0d %0d %0d %0d\n", dut.line, work, span, dut.fifo_level);
        end
      end
    end
  end

  // Port B busy with a lookup or the walk
  logic looking;
  assign looking = int'(dut.tickets.b_state) != 0;

  // Link table reads that meet a write to the same address in the same cycle
  longint link_collisions = 0, hop_collisions = 0;
  always @(posedge loop_clk) begin
    if (rst_n) begin
      link_collisions = link_collisions + longint'(dut.merge.collided_1);
      hop_collisions  = hop_collisions + longint'(dut.merge.hop_collided_1);
    end
  end

  // With +probe, a lookup is started during the page whenever the union
  // table's port A writes, at the entry being written, so that port B reads
  // meet writes to the same address. Their answers are not checked.
  int          probe;
  int          sweep_from, sweep_to, sweep_ticket, sweep_keep = -1, sweeps = 0, outstanding = 0;
  logic        sweeping = 1'b0, sweep_valid = 1'b0;
  logic        probing;
  logic        lookup_valid;
  logic [11:0] lookup_ticket;
  initial if (!$value$plusargs("probe=%d", probe)) probe = 0;

  assign tres_req_valid = probing ? dut.tickets.drain && !looking : sweeping ? sweep_valid : lookup_valid;
  assign tres_ticket    = probing ? dut.tickets.a_address[11:0] : sweeping ? 12'(sweep_ticket) : lookup_ticket;
  assign tres_page      = probing ? {1'b0, dut.tickets.a_address[12]} : sweeping ? 2'd0 : 2'(page_index);

  // With +sweep_from and +sweep_to, ticket +sweep_ticket of page 0 is looked
  // up while the engine works on those lines, one offered every cycle.
  // During the line's returns no lookup starts, except while the return
  // engine shortens a chain, so that port B reads fall on the shortening's
  // port A write if there is one. Every answer must be the model's keep bit.
  initial begin
    int tickets_file, ticket, keep;
    if (!$value$plusargs("sweep_from=%d", sweep_from)) sweep_from = -1;
    if (!$value$plusargs("sweep_to=%d", sweep_to)) sweep_to = -1;
    if (!$value$plusargs("sweep_ticket=%d", sweep_ticket)) sweep_ticket = 0;
    if (sweep_from >= 0) begin
      tickets_file = open_file(tickets_name, "r");
      while ($fscanf(tickets_file, "%h %d", ticket, keep) == 2)
        if (ticket == sweep_ticket) sweep_keep = keep;
      if (sweep_keep < 0) fail($sformatf("the model names no ticket %0d", sweep_ticket));
      while (int'(dut.line) < sweep_from || int'(dut.state) == ST_IDLE) @(posedge clk);
      sweeping = 1'b1;
      while (int'(dut.line) < sweep_to && !page_done) begin
        #1;
        sweep_valid = !(dut.tickets.return_busy && int'(dut.tickets.return_state) != 5);
        @(posedge clk);
        if (sweep_valid && tres_req_ready) outstanding++;
        if (tres_rsp_valid) begin
          if (tres_keep != sweep_keep[0])
            fail($sformatf("swept lookup of ticket %0d gave keep %0d, model %0d", sweep_ticket, tres_keep, sweep_keep));
          sweeps = sweeps + 1;
          outstanding--;
        end
      end
      #1;
      sweep_valid = 1'b0;
      while (outstanding > 0) begin
        @(posedge clk);
        if (tres_rsp_valid) begin
          if (tres_keep != sweep_keep[0])
            fail($sformatf("swept lookup of ticket %0d gave keep %0d, model %0d", sweep_ticket, tres_keep, sweep_keep));
          sweeps = sweeps + 1;
          outstanding--;
        end
      end
      sweeping = 1'b0;
      $display("sweep: %0d lookups of ticket %0d during lines %0d to %0d", sweeps, sweep_ticket, sweep_from,
               sweep_to - 1);
    end
  end

  // After the page, every ticket that the model resolved and that is still
  // out is looked up once. The lookups wait for the page-end walk and then
  // read the page's verdict table.
  logic        page_done = 1'b0;
  logic [12:0] out_first, out_end;
  initial begin
    int tickets_file, got, looked_up, keep;
    logic [11:0] ticket;
    longint walk_start;
    probing       = probe != 0;
    lookup_valid  = 1'b0;
    lookup_ticket = '0;
    if (error_code != 0 && second_height == 0) begin
      wait (stream_done);
      while (int'(dut.state) != ST_IDLE || dut.fifo_level != '0 || !dut.fifo_read_empty) @(posedge clk);
      repeat (100) @(posedge clk);
      if (error_events != 1) fail($sformatf("%0d errors from the engine, not 1", error_events));
      $display("PASS: page ended with error %0d after %0d code beats and %0d records equal to the model's",
               error_code, codes_seen, records_seen);
      report_figures();
      $finish;
    end
    wait (page_done);
    probing    = 1'b0;
    walk_start = cycle;
    while (!dut.tickets.resolved[page_index]) @(posedge clk);
    $display("walk: %0d tickets out resolved in %0d cycles", 13'(out_end - out_first), cycle - walk_start);
    tickets_file = open_file(tickets_name, "r");
    looked_up = 0;
    while ($fscanf(tickets_file, "%h %d", ticket, keep) == 2) begin
      if (12'(ticket - out_first[11:0]) >= 12'(out_end - out_first) && out_end - out_first != 13'd4096)
        continue;
      @(posedge clk);
      #1;
      lookup_valid  = 1'b1;
      lookup_ticket = ticket;
      @(posedge clk);
      while (!tres_req_ready) @(posedge clk);
      #1;
      lookup_valid = 1'b0;
      while (!tres_rsp_valid) @(posedge clk);
      if (tres_keep != keep[0])
        fail($sformatf("ticket %0d resolves to keep %0d, model %0d", ticket, tres_keep, keep));
      looked_up = looked_up + 1;
    end
    $display("PASS: %0d lines, %0d code beats, %0d records, %0d tickets looked up, counters equal",
             height, codes_seen, records_seen, looked_up);
    report_figures();
    $finish;
  end

  task automatic report_figures();
    $display("work: worst %0d loop cycles on line %0d, worst span %0d loop cycles on line %0d, budget %0d (%s clocks)",
             worst_work, worst_line, worst_span, worst_span_line, same_clock != 0 ? line_cycles : line_cycles * LOOP_CYCLES / LINE_CYCLES,
             clock_mode);
    $display("run FIFO peak %0d entries, page took %0d core cycles, %0d released tickets found decided",
             fifo_peak, cycle, tickets_checked);
    $display("link table collisions: %0d reads, %0d hops, all overridden", link_collisions, hop_collisions);
    if (holdoff != 0) $display("code intake held off %0d times", holdoffs);
    if (report_name != "") $fclose(report_file);
  endtask

  // Page end: counters, then nothing may be left in the dumps
  always @(posedge clk) begin
    if (rst_n && page_done_valid && page_done_ready) begin
      logic [31:0] expected [9];
      int got, extra_line, extra_count;
      logic [31:0] extra;
      got = $fscanf(counters_file, "%h %h %h %h %h %h %h %h %h", expected[0], expected[1], expected[2],
                    expected[3], expected[4], expected[5], expected[6], expected[7], expected[8]);
      if (got != 9) fail("counters file has no nine words");
      for (int index = 0; index < 8; index++)
        if (counter_bits[32*index +: 32] != expected[index])
          fail($sformatf("page counter word %0d: %08h, model %08h", index, counter_bits[32*index +: 32],
                         expected[index]));
      if (32'(peak_hold_runs) != expected[8])
        fail($sformatf("peak runs in the hold %0d, model %0d", peak_hold_runs, expected[8]));
      if (expected_index != 0) fail("page done inside a line of codes");
      out_first = dut.tickets.oldest[page_index];
      out_end   = dut.tickets.next[page_index];
      if ($fscanf(codes_file, "%d %d", extra_line, extra_count) == 2)
        fail($sformatf("model wrote line %0d, the engine did not", extra_line));
      if ($fscanf(records_file, "%h", extra) == 1) fail("model has more records than the engine sent");
      page_done = 1'b1;
    end
    if ((error_code == 0 || page_index != 0) && eng_abort_valid)
      fail($sformatf("engine ended the page with error %0d", eng_abort_code));
    if (error_code != 0 && page_index == 0) begin
      if (page_done_valid) fail($sformatf("page done on a page that must end with error %0d", error_code));
      if (eng_abort_valid && eng_abort_code != 4'(error_code))
        fail($sformatf("page ended with error %0d", eng_abort_code));
      if (eng_abort_valid) error_events = error_events + 1;

      // The band has taken every code and record of the errored page when
      // the abort arrives, so what follows belongs to the second page
      if (eng_abort_valid && second_height > 0) begin
        $display("second page: first page ended with error %0d after %0d code beats and %0d records",
                 eng_abort_code, codes_seen, records_seen);
        page_index     = 1;
        expected_index = 0;
        codes_file     = open_file({second_prefix, "codes.txt"}, "r");
        records_file   = open_file({second_prefix, "records.txt"}, "r");
        counters_file  = open_file({second_prefix, "counters.txt"}, "r");
        tickets_name   = {second_prefix, "tickets.txt"};
        height         = second_height;
      end
    end
  end

  // Time-out
  initial begin
    longint limit;
    #1;
    limit = (longint'(height) + longint'(second_height) + 40) * LINE_CYCLES * 3 + 200000;
    // An overrun is seen when its abort entry reaches the head of the run
    // FIFO, after the work queued ahead of it, which on a chain page takes
    // more than a million cycles
    if (error_code != 0) limit = limit + 8_000_000;
    if (drain != 0) limit = longint'(height) * 100_000_000;
    while (cycle < limit) @(posedge clk);
    fail("time-out: no page done");
  end

endmodule
