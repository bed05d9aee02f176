`timescale 1ns / 1ps

// Component engine stand-in that replays the model's codes and records, with
// the engine's own ticket pools answering the layer builder's lookups
module stub_engine
  import guiro_pkg::*;
  import component_pkg::*;
#(
  parameter int MAX_LINES   = 64,
  parameter int MAX_CODES   = 64 * 2560,
  parameter int MAX_RECORDS = 8192
) (
  input  logic             clk,
  input  logic             rst_n,
  input  int               hold_lines,
  input  bit               release_at_end,
  input  int               ready_percent,

  input  logic             window_valid,
  input  window_beat_t     window_beat,

  output logic             code_valid,
  input  logic             code_ready,
  output code_beat_t       code_beat,
  output logic             rec_valid,
  input  logic             rec_ready,
  output record_t          rec,
  output logic             rec_page_odd,
  output logic             eng_page_odd,
  output logic [14:0]      release_line,
  output logic             page_done_valid,
  input  logic             page_done_ready,
  output page_counters_t   page_counters,
  output logic             eng_abort_valid,
  input  logic             band_abort,

  input  logic             tres_req_valid,
  output logic             tres_req_ready,
  input  logic [1:0]       tres_page,
  input  logic [11:0]      tres_ticket,
  output logic             tres_rsp_valid,
  output logic             tres_keep,
  input  logic [1:0]       reading_page,

  output int               pages_done,
  output int               aborts_seen
);

  string directory;

  // +engine_abort=PAGE,LINE ends that page as a late ticket return would,
  // +engine_abort_delay=CYCLES holds that abort back by so many cycles, and
  // +engine_cut=PAGE,LINE ends it once three codes of that code line are out
  int abort_page;
  int abort_line;
  int abort_wait;
  int cut_page;
  int cut_line;

  // +all_tickets writes every keep and reject code as a ticket, and
  // +chain=N makes those tickets chains of N joined tickets, the run at
  // position r of its line taking the ticket r mod N hops from its root
  bit all_tickets;
  int chain_length;

  initial begin
    string text;
    all_tickets = $test$plusargs("all_tickets");
    if (!$value$plusargs("chain=%d", chain_length))
      chain_length = 1;
    if (chain_length < 1 || chain_length > 256)
      $fatal(1, "stub_engine: +chain=%0d, 1 to 256 expected", chain_length);
    if (!$value$plusargs("case=%s", directory))
      $fatal(1, "stub_engine: +case=DIR is needed");
    abort_page = -1;
    if ($value$plusargs("engine_abort=%s", text))
      if ($sscanf(text, "%d,%d", abort_page, abort_line) != 2)
        $fatal(1, "stub_engine: +engine_abort=PAGE,LINE expected, got %s", text);
    abort_wait = 0;
    void'($value$plusargs("engine_abort_delay=%d", abort_wait));
    cut_page = -1;
    if ($value$plusargs("engine_cut=%s", text))
      if ($sscanf(text, "%d,%d", cut_page, cut_line) != 2)
        $fatal(1, "stub_engine: +engine_cut=PAGE,LINE expected, got %s", text);
  end

  // Page contents
  int          line_count;
  int          code_start [MAX_LINES + 1];
  logic [15:0] codes [MAX_CODES];
  int          record_count;
  logic [31:0] records [MAX_RECORDS][8];
  logic [31:0] counters [8];
  bit          keep_table [4][4096];

  // Union table entries of the page, written through port A at its start
  union_entry_t union_entries [TICKETS];
  int           union_total;

  // Progress of the page
  int  page;
  bit  active;
  bit  aborted;
  bit  window_open;
  bit  window_ended;
  int  restart_wait;
  int  window_lines;
  int  next_code_line;
  int  next_code;
  int  next_record;
  int  window_pages;

  task automatic load_page(input int number);
    int    file;
    int    line;
    int    count;
    int    value;
    int    total;
    string name;

    name = $sformatf("%s/codes_%0d.txt", directory, number);
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "stub_engine: cannot open %s", name);
    total      = 0;
    line_count = 0;
    while ($fscanf(file, "%d %d", line, count) == 2) begin
      if (line != line_count)
        $fatal(1, "stub_engine: %s lists line %0d where %0d was expected", name, line, line_count);
      code_start[line_count] = total;
      for (int i = 0; i < count; i++) begin
        if ($fscanf(file, "%h", value) != 1)
          $fatal(1, "stub_engine: %s ends inside line %0d", name, line);
        codes[total] = 16'(value);
        total++;
      end
      line_count++;
    end
    code_start[line_count] = total;
    $fclose(file);

    name = $sformatf("%s/records_%0d.txt", directory, number);
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "stub_engine: cannot open %s", name);
    record_count = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      records[record_count][0] = value;
      for (int i = 1; i < 8; i++) begin
        if ($fscanf(file, "%h", value) != 1)
          $fatal(1, "stub_engine: %s ends inside record %0d", name, record_count);
        records[record_count][i] = value;
      end
      record_count++;
    end
    $fclose(file);

    name = $sformatf("%s/counters_%0d.txt", directory, number);
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "stub_engine: cannot open %s", name);
    for (int i = 0; i < 8; i++) begin
      if ($fscanf(file, "%h", value) != 1)
        $fatal(1, "stub_engine: %s is short", name);
      counters[i] = value;
    end
    $fclose(file);

    name = $sformatf("%s/tickets_%0d.txt", directory, number);
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "stub_engine: cannot open %s", name);
    // Tickets that no code names are handed out too, as rejected roots
    for (int ticket = 0; ticket < TICKETS; ticket++) begin
      union_entries[ticket]         = '0;
      union_entries[ticket].root    = 1'b1;
      union_entries[ticket].decided = 1'b1;
    end
    union_total = 0;
    while ($fscanf(file, "%h %d", line, count) == 2) begin
      keep_table[number % 4][line] = count != 0;
      union_entries[line]         = '0;
      union_entries[line].root    = 1'b1;
      union_entries[line].decided = 1'b1;
      union_entries[line].keep    = count != 0;
      if (line + 1 > union_total)
        union_total = line + 1;
    end
    $fclose(file);

    // Resolved codes become tickets: reject chains first, then keep chains
    if (all_tickets) begin
      int base;
      int position;
      base = union_total;
      if (base + 2 * chain_length > TICKETS)
        $fatal(1, "stub_engine: page %0d needs more than %0d tickets", number, TICKETS);
      for (int keep = 0; keep < 2; keep++)
        for (int depth = 0; depth < chain_length; depth++) begin
          int ticket;
          ticket = base + keep * chain_length + depth;
          union_entries[ticket] = '0;
          keep_table[number % 4][ticket] = keep != 0;
          if (depth == 0) begin
            union_entries[ticket].root    = 1'b1;
            union_entries[ticket].decided = 1'b1;
            union_entries[ticket].keep    = keep != 0;
          end else begin
            union_entries[ticket].line = 14'(ticket - 1);
          end
        end
      union_total = base + 2 * chain_length;
      for (int index = 0; index < line_count; index++) begin
        position = 0;
        for (int code = code_start[index]; code < code_start[index + 1]; code++) begin
          if (!codes[code][15])
            codes[code] = 16'h8000 | 16'(base + (codes[code] == 16'h0001 ? chain_length : 0)
                                         + position % chain_length);
          position++;
        end
      end
    end
  endtask

  function automatic int record_bottom(input int index);
    return int'(records[index][1][29:16]);
  endfunction

  // Window stream: page starts and finished lines
  always @(posedge clk) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      window_lines <= 0;
      window_pages <= 0;
    end else if (window_valid) begin
      case (window_beat.kind)
        BEAT_PAGE_START: begin
          window_open  <= 1'b1;
          window_pages <= window_pages + 1;
        end
        BEAT_PIXEL: if (window_beat.last) window_lines <= window_lines + 1;
        default: window_open <= 1'b0;
      endcase
    end
  end

  // Codes, records, release and page done
  logic [14:0] codes_done;

  // Ticket pools: page start and end, and the page's union table writes
  logic         pools_start;
  logic         pools_end;
  logic [1:0]   pools_page;
  logic         pools_walking;
  logic         union_join;
  logic         union_decision;
  union_write_t union_write;
  logic         union_room;
  logic         ticket_take;
  int           union_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      page            = 0;
      active          = 0;
      aborted         = 0;
      window_ended    = 0;
      restart_wait    = -1;
      code_valid      <= 1'b0;
      rec_valid       <= 1'b0;
      page_done_valid <= 1'b0;
      eng_abort_valid <= 1'b0;
      eng_page_odd    <= 1'b0;
      release_line    <= '0;
      codes_done      = '0;
      pages_done      <= 0;
      aborts_seen     <= 0;
      pools_start     <= 1'b0;
      pools_end       <= 1'b0;
      pools_page      <= '0;
      union_join      <= 1'b0;
      union_decision  <= 1'b0;
      ticket_take     <= 1'b0;
      union_next      = 0;
      union_total     = 0;
    end else begin
      pools_start    <= 1'b0;
      pools_end      <= 1'b0;
      union_join     <= 1'b0;
      union_decision <= 1'b0;
      ticket_take    <= 1'b0;

      // The page's tickets are handed out and their entries written one a
      // cycle, after the page start has reached the pools
      if (active && !pools_start && union_next < union_total && union_room) begin
        union_write.pool   <= page[0];
        union_write.number <= 12'(union_next);
        union_write.entry  <= union_entries[union_next];
        union_join         <= !union_entries[union_next].root;
        union_decision     <= union_entries[union_next].root;
        ticket_take        <= 1'b1;
        union_next++;
      end

      // A page begins once the window stream has started it and no walk
      // reads the union tables
      if (!active && window_pages > page && !pools_walking) begin
        load_page(page);
        pools_start    <= 1'b1;
        pools_page     <= 2'(page);
        union_next     = 0;
        active         = 1;
        aborted        = 0;
        window_ended   = 0;
        restart_wait   = -1;
        next_code_line = 0;
        next_code      = 0;
        next_record    = 0;
        codes_done     = '0;
        release_line   <= '0;
      end

      if (active && !window_open && window_pages == page + 1)
        window_ended = 1;

      eng_abort_valid <= 1'b0;
      if (band_abort && active && !aborted) begin
        aborted = 1;
        aborts_seen <= aborts_seen + 1;
      end
      if (active && !aborted && page == abort_page && window_lines_page() >= abort_line) begin
        if (abort_wait == 0) begin
          aborted = 1;
          eng_abort_valid <= 1'b1;
          $display("stub_engine: page %0d aborted at %0t", page, $time);
        end else begin
          abort_wait--;
        end
      end

      // Handshakes of the last cycle
      if (code_valid && code_ready) begin
        if (!code_beat.empty)
          next_code++;
        if (code_beat.last) begin
          next_code_line++;
          codes_done = 15'(next_code_line);
        end
      end
      if (rec_valid && rec_ready)
        next_record++;
      if (active && !aborted && page == cut_page && next_code_line == cut_line
          && next_code >= code_start[cut_line] + 3) begin
        aborted = 1;
        eng_abort_valid <= 1'b1;
        $display("stub_engine: page %0d cut after code %0d of line %0d", page, next_code - code_start[cut_line],
                 cut_line);
      end

      if (active && !aborted) begin
        // Codes leave the hold a fixed number of lines after their window line
        if (!(code_valid && !code_ready)) begin
          if (next_code_line < line_count && union_next == union_total
              && (window_ended || next_code_line <= window_lines_page() - 1 - hold_lines)
              && $urandom_range(99) < ready_percent) begin
            code_valid         <= 1'b1;
            code_beat.page_odd <= page[0];
            code_beat.line     <= 14'(next_code_line);
            code_beat.empty    <= code_start[next_code_line + 1] == code_start[next_code_line];
            code_beat.last     <= code_start[next_code_line + 1] <= next_code + 1;
            if (code_start[next_code_line + 1] == code_start[next_code_line])
              code_beat.code <= 16'd0;
            else
              code_beat.code <= codes[next_code];
          end else begin
            code_valid <= 1'b0;
          end
        end

        // A record follows the close of its component, a line below its bottom
        if (!(rec_valid && !rec_ready)) begin
          if (next_record < record_count
              && (window_ended || record_bottom(next_record) <= window_lines_page() - 2)
              && $urandom_range(99) < ready_percent) begin
            rec_valid    <= 1'b1;
            rec_page_odd <= page[0];
            for (int i = 0; i < 8; i++)
              rec[32 * i +: 32] <= records[next_record][i];
          end else begin
            rec_valid <= 1'b0;
          end
        end

        // Lines are released once their codes and their records are in
        if (!release_at_end) begin
          logic [14:0] open_line;
          open_line = next_record < record_count ? 15'(record_bottom(next_record)) : 15'(line_count);
          release_line <= codes_done < open_line ? codes_done : open_line;
        end

        if (page_done_valid && page_done_ready) begin
          pools_end       <= 1'b1;
          page_done_valid <= 1'b0;
          release_line    <= 15'(line_count);
          active          = 0;
          page++;
          eng_page_odd    <= page[0];
          pages_done <= pages_done + 1;
        end else if (window_ended && next_code_line == line_count && next_record == record_count
                     && !code_valid && !rec_valid) begin
          page_done_valid <= 1'b1;
          for (int i = 0; i < 8; i++)
            page_counters[32 * i +: 32] <= counters[i];
        end
      end else begin
        code_valid      <= 1'b0;
        rec_valid       <= 1'b0;
        page_done_valid <= 1'b0;
        // Like the engine, keep the page's parity through the abort pulse and
        // take the next page only after the dropped page's end, one cycle of
        // ST_ABORT and the 1,024 cycles of the table init
        if (active && aborted && window_ended && restart_wait < 0)
          restart_wait = 1025;
        if (restart_wait > 0)
          restart_wait--;
        if (active && aborted && restart_wait == 0) begin
          active = 0;
          page++;
          eng_page_odd <= page[0];
        end
      end
    end
  end

  // Lines the window stream has finished on the current page
  int page_first_line;

  always @(posedge clk) begin
    if (!rst_n)
      page_first_line <= 0;
    else if (window_valid && window_beat.kind == BEAT_PAGE_START)
      page_first_line <= window_lines;
  end

  function automatic int window_lines_page();
    return window_lines - page_first_line;
  endfunction

  // The engine's ticket pools, with the page's union table and, after its
  // page-end walk, its verdict table
  ticket_pools pools (
    .clk, .rst_n,
    .lookup_clk    (clk),
    .lookup_rst_n  (rst_n),
    .clear         (1'b0),
    .page_start    (pools_start),
    .page_end      (pools_end),
    .pool          (pools_page[0]),
    .page          (pools_page),
    .pool_ready    (),
    .walk_busy     (pools_walking),
    .available     (),
    .next_ticket   (),
    .take          (ticket_take),
    .peak          (),
    .join_valid    (union_join),
    .join_write    (union_write),
    .decision_valid(union_decision),
    .decision_write(union_write),
    .join_room     (union_room),
    .writes_idle   (),
    .return_start  (1'b0),
    .line          ('0),
    .read_line     ('0),
    .return_busy   (),
    .return_late   (),
    .tres_req_valid,
    .tres_req_ready,
    .tres_page,
    .tres_ticket,
    .tres_rsp_valid,
    .tres_keep
  );

  always @(posedge clk) begin
    if (rst_n && tres_req_valid && tres_req_ready && tres_page != reading_page)
      $fatal(1, "stub_engine: ticket lookup for page %0d while page %0d is read", tres_page, reading_page);
  end

endmodule
