// Component engine of one side: runs, labels, merges, votes, run codes and tickets
//
// The run extractor queues the runs of each line with their sums. The
// controller then takes every line through the five steps of the line
// procedure: slot and ticket returns, forced decisions, the scan (which also
// decides the closes), and the write-out of the hold. All table work goes
// through the merge loop one operation a cycle, and the vote, the ticket
// pools and the output queues hang off it.
//
// The extractor and the ticket lookups run on the core clock, everything
// from the run FIFO's read side to the output queues on the loop clock.
// Every port is on the core clock, and the crossings are all inside.
module component_engine
  import guiro_pkg::*;
  import component_pkg::*;
(
  input  logic              clk,
  input  logic              loop_clk,
  input  logic              rst_n,

  input  logic              window_valid,
  input  window_beat_t      window,
  input  vote_cfg_t         vote_cfg,
  input  logic [7:0]        vote_min_edge,
  input  logic [8:0]        vote_max_edge,
  input  logic [6:0]        vote_dot_pixels,

  // To the band
  output logic              code_valid,
  input  logic              code_ready,
  output code_beat_t        code_beat,
  output logic              rec_valid,
  input  logic              rec_ready,
  output record_t           rec,
  output logic              rec_page_odd,
  output logic              eng_page_odd,
  output logic [14:0]       release_line,
  output logic              page_done_valid,
  input  logic              page_done_ready,
  output page_counters_t    page_counters,
  output logic              eng_abort_valid,
  output logic [3:0]        eng_abort_code,
  input  logic              band_abort,
  input  logic [1:0][14:0]  read_line,
  input  logic [7:0]        page_refused,

  // Ticket resolution
  input  logic              tres_req_valid,
  output logic              tres_req_ready,
  input  logic [1:0]        tres_page,
  input  logic [11:0]       tres_ticket,
  output logic              tres_rsp_valid,
  output logic              tres_keep,

  output logic [13:0]       peak_hold_runs
);

  localparam int RING = 3072;

  typedef enum logic [4:0] {
    ST_INIT,
    ST_IDLE,
    ST_LINE_WAIT,
    ST_RETURNS,
    ST_RETURNS_WAIT,
    ST_FORCED,
    ST_SCAN,
    ST_FLUSH,
    ST_WRITE,
    ST_LINE_END,
    ST_FINAL_SCAN,
    ST_FINAL_FLUSH,
    ST_FINAL_WRITE,
    ST_DONE,
    ST_ABORT,
    ST_DROP
  } state_t;

  state_t      state;
  logic        clear;
  logic [31:0] sequence_number;
  logic [13:0] line;
  logic        page_start;
  logic        page_end;
  logic        pool_ready;
  logic        walk_busy;
  logic        skipping;
  logic        head_end, head_abort, head_overrun_abort;
  logic        abort_now, abort_from_engine, abort_drop;
  logic [1:0][14:0] read_line_loop;
  logic [13:0] peak_hold_loop;

  // ---------------------------------------------------------------------------
  // Resets: asserted in both domains at once, released by two flops of each

  logic core_rst_n, loop_rst_n;

  sync_reset core_reset (.clk, .request_n(rst_n), .rst_n(core_rst_n));
  sync_reset loop_reset (.clk(loop_clk), .request_n(rst_n), .rst_n(loop_rst_n));

  // ---------------------------------------------------------------------------
  // Runs, on the core clock

  localparam int BODY = $bits(run_entry_t) - 3;
  localparam int WORD = BODY + 11;

  logic            run_push;
  run_entry_t      run_entry;
  logic [5:0]      run_vote_high;
  logic            run_refused;

  component_runs runs (
    .clk,
    .rst_n (core_rst_n),
    .window_valid,
    .window,
    .vote_cfg,
    .vote_min_edge,
    .vote_max_edge,
    .vote_dot_pixels,
    .page_refused,
    .push     (run_push),
    .entry    (run_entry),
    .vote_high(run_vote_high),
    .refused  (run_refused)
  );

  // Run FIFO word: kind, overrun mark, refused page, high voting bits, body
  logic            fifo_push, fifo_room, fifo_spare;
  logic [WORD-1:0] fifo_word;
  /* verilator lint_off UNUSEDSIGNAL */
  // Occupancy figures for the testbench
  logic [10:0]     fifo_level;
  logic            fifo_read_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  // Overrun. A run FIFO without room for an entry has its page dropped up
  // to the page's end, and an abort entry marked as overrun takes the spare
  // place. A page that starts while the FIFO is still full is owed as a
  // page start and an overrun abort, both written once there is a place, so
  // the controller counts every page the window stream starts.
  logic       discarding, owed_abort;
  logic [2:0] owed_pages;
  logic [3:0] owed_refused;
  logic       run_ends_page, run_starts_page, blocked, marker;

  assign run_ends_page   = run_entry.kind == ENTRY_PAGE_END || run_entry.kind == ENTRY_PAGE_ABORT;
  assign run_starts_page = run_entry.kind == ENTRY_PAGE_START;
  assign blocked         = owed_abort || owed_pages != '0;
  assign marker          = blocked && fifo_spare;

  always_comb begin
    fifo_push = marker || (run_push && !discarding && !blocked && fifo_room);
    fifo_word = {run_entry.kind, 1'b0, run_refused, run_vote_high, BODY'(run_entry)};
    if (owed_abort)
      fifo_word = {ENTRY_PAGE_ABORT, 1'b1, 1'b0, 6'd0, BODY'({13'(ERR_OVERRUN), 102'd0})};
    else if (blocked)
      fifo_word = {ENTRY_PAGE_START, 1'b0, owed_refused[0], 6'd0, BODY'(0)};
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discarding   <= 1'b0;
      owed_abort   <= 1'b0;
      owed_pages   <= '0;
      owed_refused <= '0;
    end else begin
      if (marker) begin
        if (owed_abort) begin
          owed_abort <= 1'b0;
        end else begin
          owed_abort   <= 1'b1;
          owed_pages   <= owed_pages - 1'b1;
          owed_refused <= owed_refused >> 1;
        end
      end

      if (run_push) begin
        if (discarding) begin
          if (run_ends_page) discarding <= 1'b0;
        end else if (run_starts_page) begin
          if (blocked || !fifo_room) begin
            discarding <= 1'b1;
            owed_pages <= owed_pages + 1'b1 - 3'(marker && !owed_abort);
            owed_refused[2'(owed_pages - 3'(marker && !owed_abort))] <= run_refused;
          end
        end else if (!blocked && !fifo_room) begin
          owed_abort <= 1'b1;
          discarding <= !run_ends_page;
        end
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (run_push && !discarding && run_starts_page && owed_pages == 3'd4)
      $fatal(1, "assertion: a fifth page owed to a full run FIFO");
  end
`endif

  logic            fifo_pop;
  logic            head_valid;
  logic [WORD-1:0] head_word;
  run_entry_t      head, lower_head;
  logic [2:0]      head_tag;
  entry_kind_t     head_kind;
  logic            head_overrun, head_refused;
  logic [120:0]    head_vote;

  component_fifo #(.DEPTH(1024), .WIDTH(WORD)) run_fifo (
    .write_clk  (clk),
    .write_rst_n(core_rst_n),
    .push       (fifo_push),
    .push_data  (fifo_word),
    .room       (fifo_room),
    .spare      (fifo_spare),
    .level      (fifo_level),
    .read_clk   (loop_clk),
    .read_rst_n (loop_rst_n),
    .pop        (fifo_pop),
    .head_valid,
    .head       (head_word),
    .head_tag,
    .read_empty (fifo_read_empty)
  );

  // The kind comes from its own register in the FIFO
  assign head_kind    = entry_kind_t'(head_tag);
  assign head_overrun = head_word[WORD-4];
  assign head_refused = head_word[WORD-5];
  assign head_vote    = head_word[120:0];
  assign head         = {head_word[WORD-1 -: 3], head_word[BODY-1:0]};

  always_comb begin
    lower_head      = head;
    lower_head.kind = head_kind;
  end

  // ---------------------------------------------------------------------------
  // Hold: a ring of labels and a table of the held lines

  logic [13:0] hold_line  [16];
  logic [12:0] hold_start [16];
  logic [11:0] hold_count [16];
  logic [3:0]  hold_first;
  logic [4:0]  hold_lines;
  logic [13:0] hold_runs;
  logic [12:0] hold_tail;

  logic        label_valid;
  label_t      label;
  logic [11:0] label_index;
  logic [12:0] hold_read_address;
  label_t      hold_read_data;
  logic [12:0] scan_hold_address;
  logic        write_hold_read;
  logic [12:0] write_hold_address;

  assign hold_read_address = write_hold_read ? write_hold_address : scan_hold_address;

  component_ram #(.DEPTH(8192), .WIDTH($bits(label_t))) hold (
    .clk(loop_clk),
    .write_enable (label_valid),
    .write_address(hold_tail + 13'(label_index)),
    .write_data   (label),
    .read_enable  (1'b1),
    .read_address (hold_read_address),
    .read_data    (hold_read_data)
  );

  // ---------------------------------------------------------------------------
  // Run ring and scan generator

  logic        write_due, write_settle;
  logic        ring_write;
  logic [11:0] ring_write_address, ring_read_address;
  logic [25:0] ring_write_data, ring_read_data;

  component_ram #(.DEPTH(RING), .WIDTH(26)) run_ring (
    .clk(loop_clk),
    .write_enable (ring_write),
    .write_address(ring_write_address),
    .write_data   (ring_write_data),
    .read_enable  (1'b1),
    .read_address (ring_read_address),
    .read_data    (ring_read_data)
  );

  logic        scan_start, scan_done;
  logic [11:0] upper_ring, lower_ring, lower_count;
  logic        scan_pop;
  logic        scan_op_valid;
  loop_op_t    scan_op;
  logic        op_room;

  // Count and hold address of the newest held line, which the scan takes
  // as its upper runs. They are registers beside the hold table and follow
  // each change to it, because a read of the table at the newest line
  // (first plus count minus one) made the scan start too slow.
  logic [11:0] upper_count;
  logic [12:0] upper_hold;

  component_scan scan (
    .clk(loop_clk), .rst_n(loop_rst_n), .clear,
    .start             (scan_start),
    .final_line        (state == ST_FINAL_SCAN),
    .upper_ring,
    .upper_hold,
    .upper_count,
    .done              (scan_done),
    .lower_ring,
    .lower_count,
    .head_valid,
    .head              (lower_head),
    .pop               (scan_pop),
    .ring_write,
    .ring_write_address,
    .ring_write_data,
    .ring_read_address,
    .ring_read_data,
    .hold_read_address (scan_hold_address),
    .hold_read_data,
    .op_valid          (scan_op_valid),
    .op                (scan_op),
    .op_room
  );

  // ---------------------------------------------------------------------------
  // Forced queue

  logic        forced_push;
  logic [9:0]  forced_slot;
  logic [10:0] forced_count, forced_issued;
  logic        forced_reading;
  logic [9:0]  forced_read_slot;
  logic        forced_fetch;

  component_ram #(.DEPTH(1024), .WIDTH(10)) forced_queue (
    .clk(loop_clk),
    .write_enable (forced_push),
    .write_address(forced_count[9:0]),
    .write_data   (forced_slot),
    .read_enable  (forced_fetch),
    .read_address (forced_issued[9:0]),
    .read_data    (forced_read_slot)
  );

  // ---------------------------------------------------------------------------
  // Operation queue in front of the merge loop

  logic       queue_push, queue_pop, queue_valid;
  loop_op_t   queue_in, queue_head;
  logic [4:0] queue_count;
  logic       control_op_valid;
  loop_op_t   control_op;

  component_queue #(.WIDTH($bits(loop_op_t)), .DEPTH(16)) op_queue (
    .clk(loop_clk), .rst_n(loop_rst_n), .clear,
    .push      (queue_push),
    .push_data (queue_in),
    .pop       (queue_pop),
    .head_valid(queue_valid),
    .head      (queue_head),
    .count     (queue_count)
  );

  logic write_reading;
  always_ff @(posedge loop_clk or negedge loop_rst_n) begin
    if (!loop_rst_n) op_room <= 1'b0;
    else op_room <= queue_count <= 5'd11;
  end

  // Held line being written out
  logic [11:0] write_issued, write_total;
  logic [12:0] write_start;
  logic        write_active;
  logic        write_last;
  logic [13:0] write_line_number;

  // Forced queue and hold reads land in a register before they become
  // operations, because a block RAM output has no time left for the queue
  logic       forced_arrived, write_arrived, written_last;
  logic [9:0] forced_arrived_slot;
  label_t     write_arrived_label;

  always_ff @(posedge loop_clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      forced_arrived <= 1'b0;
      write_arrived  <= 1'b0;
    end else if (clear) begin
      forced_arrived <= 1'b0;
      write_arrived  <= 1'b0;
    end else begin
      forced_arrived <= forced_reading;
      write_arrived  <= write_reading;
    end
  end

  always_ff @(posedge loop_clk) begin
    forced_arrived_slot <= forced_read_slot;
    write_arrived_label <= hold_read_data;
    written_last        <= write_last;
  end

  always_comb begin
    queue_push = 1'b0;
    queue_in   = control_op;
    if (scan_op_valid) begin
      queue_push = 1'b1;
      queue_in   = scan_op;
    end else if (forced_arrived) begin
      queue_push       = 1'b1;
      queue_in         = '0;
      queue_in.kind    = OP_FORCE;
      queue_in.label   = {1'b0, forced_arrived_slot};
    end else if (write_arrived) begin
      queue_push     = 1'b1;
      queue_in       = '0;
      queue_in.kind  = OP_WRITE;
      queue_in.label = write_arrived_label;
      queue_in.last  = written_last;
      queue_in.line  = write_line_number;
    end else if (control_op_valid) begin
      queue_push = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge loop, vote and tickets

  logic        loop_ready, loop_idle;
  logic        run_done;
  logic [13:0] run_y0;
  logic        decision_valid;
  decision_t   decision;
  logic [4:0]  record_free;
  logic        vote_valid, vote_keep, voted_forced, voted_early;
  logic [9:0]  voted_slot;
  ticket_t     voted_ticket;
  logic [13:0] voted_line;
  record_t     vote_record;
  logic        merge_code_valid, merge_code_last, merge_code_empty;
  logic [15:0] merge_code;
  logic [13:0] merge_code_line;
  logic        code_room;
  logic        ticket_available, ticket_take;
  ticket_t     next_ticket;
  logic        join_valid, join_room, writes_idle;
  union_write_t join_write, decision_write;
  logic        return_start, return_busy, return_late;
  logic [15:0] peak_tickets;
  logic [10:0] peak_slots;
  logic [31:0] overflows;
  logic        init_start, init_busy;
  logic        slot_return, line_done, release_all;
  logic        final_phase;

  assign queue_pop   = loop_ready && queue_valid;
  assign final_phase = state == ST_FINAL_SCAN || state == ST_FINAL_FLUSH || state == ST_FINAL_WRITE;

  component_merge merge (
    .clk(loop_clk), .rst_n(loop_rst_n), .clear,
    .init_start,
    .init_busy,
    .page_start,
    .slot_return,
    .line_done,
    .release_all,
    .peak_slots,
    .overflows,
    .line,
    .decision_line   (final_phase ? line - 14'd1 : line),
    .pool            (sequence_number[0]),
    .op_valid        (queue_valid),
    .op_ready        (loop_ready),
    .op              (queue_head),
    .idle            (loop_idle),
    .label_valid,
    .label,
    .forced_push,
    .forced_slot,
    .run_done,
    .run_y0,
    .decision_valid,
    .decision,
    .record_free,
    .keep_write      (vote_valid),
    .keep_slot       (voted_slot),
    .keep_value      (vote_keep),
    .code_valid      (merge_code_valid),
    .code            (merge_code),
    .code_last       (merge_code_last),
    .code_empty      (merge_code_empty),
    .code_line       (merge_code_line),
    .code_room,
    .ticket_available,
    .next_ticket,
    .ticket_take,
    .join_valid,
    .join_write,
    .join_room
  );

  vote_cfg_t  vote_sampled;
  logic [7:0] min_edge_sampled;
  logic [8:0] max_edge_sampled;
  logic [6:0] dot_pixels_sampled;

  vote_pipeline vote (
    .clk(loop_clk), .rst_n(loop_rst_n), .clear,
    .cfg      (vote_sampled),
    .min_edge (min_edge_sampled),
    .max_edge (max_edge_sampled),
    .dot_pixels (dot_pixels_sampled),
    .in_valid (decision_valid),
    .in       (decision),
    .out_valid(vote_valid),
    .out_slot  (voted_slot),
    .out_forced(voted_forced),
    .out_early (voted_early),
    .out_ticket(voted_ticket),
    .out_line  (voted_line),
    .keep     (vote_keep),
    .record   (vote_record)
  );

  always_comb begin
    decision_write              = '0;
    decision_write.pool         = sequence_number[0];
    decision_write.number        = voted_ticket.number;
    decision_write.entry.root    = 1'b1;
    decision_write.entry.lap     = voted_ticket.lap;
    decision_write.entry.decided = 1'b1;
    decision_write.entry.keep    = vote_keep;
    decision_write.entry.line    = voted_line;
  end

  ticket_pools tickets (
    .clk(loop_clk), .rst_n(loop_rst_n), .clear,
    .lookup_clk  (clk),
    .lookup_rst_n(core_rst_n),
    .page_start,
    .page_end,
    .pool          (sequence_number[0]),
    .page          (sequence_number[1:0]),
    .pool_ready,
    .walk_busy,
    .available     (ticket_available),
    .next_ticket,
    .take          (ticket_take),
    .peak          (peak_tickets),
    .join_valid,
    .join_write,
    .decision_valid(vote_valid && voted_ticket.valid),
    .decision_write,
    .join_room,
    .writes_idle,
    .return_start,
    .line,
    .read_line   (read_line_loop),
    .return_busy,
    .return_late,
    .tres_req_valid,
    .tres_req_ready,
    .tres_page,
    .tres_ticket,
    .tres_rsp_valid,
    .tres_keep
  );

  // ---------------------------------------------------------------------------
  // Output queues, from the loop clock to the core clock

  logic [4:0] code_count, record_count;
  logic       outputs_empty;

  component_cross_queue #(.WIDTH($bits(code_beat_t)), .DEPTH(16)) code_queue (
    .write_clk  (loop_clk),
    .write_rst_n(loop_rst_n),
    .push       (merge_code_valid),
    .push_data  ({sequence_number[0], merge_code_line, merge_code_last, merge_code_empty, merge_code}),
    .count      (code_count),
    .read_clk   (clk),
    .read_rst_n (core_rst_n),
    .pop        (code_ready),
    .head_valid (code_valid),
    .head       (code_beat)
  );

  assign code_room = code_count <= 5'd12;

  component_cross_queue #(.WIDTH($bits(record_t) + 1), .DEPTH(16)) record_queue (
    .write_clk  (loop_clk),
    .write_rst_n(loop_rst_n),
    .push       (vote_valid && vote_keep),
    .push_data  ({sequence_number[0], vote_record}),
    .count      (record_count),
    .read_clk   (clk),
    .read_rst_n (core_rst_n),
    .pop        (rec_ready),
    .head_valid (rec_valid),
    .head       ({rec_page_odd, rec})
  );

  assign record_free   = 5'd16 - record_count;
  assign outputs_empty = code_count == '0 && record_count == '0;

  // ---------------------------------------------------------------------------
  // Page counters

  logic [31:0] decided_count, kept_count, forced_count_page, early_count;

  always_ff @(posedge loop_clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      decided_count     <= '0;
      kept_count        <= '0;
      forced_count_page <= '0;
      early_count       <= '0;
    end else if (page_start) begin
      decided_count     <= '0;
      kept_count        <= '0;
      forced_count_page <= '0;
      early_count       <= '0;
    end else if (vote_valid) begin
      decided_count     <= decided_count + 1'b1;
      kept_count        <= kept_count + 32'(vote_keep);
      forced_count_page <= forced_count_page + 32'(voted_forced);
      early_count       <= early_count + 32'(voted_early);
    end
  end

  // The counters and the peak of the hold stay still from the page done
  // request until its answer, and the band reads them only in between
  assign page_counters  = {sequence_number, peak_tickets, 5'd0, peak_slots, overflows, early_count,
                           forced_count_page, kept_count, decided_count, 18'd0, line};
  assign peak_hold_runs = peak_hold_loop;

  // ---------------------------------------------------------------------------
  // Engine to band: release line with its page, page done, engine abort
  //
  // One handshake carries them in the order the controller makes them. A
  // page done is answered only once the band has taken it.

  logic        status_request, status_answer, status_idle;
  logic        sent_parity, sent_done, sent_abort;
  logic [14:0] sent_release;
  logic [3:0]  sent_code;
  logic        abort_owed, abort_owed_parity;
  logic [3:0]  abort_owed_code;
  logic        send_abort, send_done, send_release;
  logic        done_ready_to_send;
  logic [14:0] release_loop;
  logic        page_done_loop;

  assign status_idle  = status_request == status_answer;
  assign send_abort   = status_idle && abort_owed && outputs_empty;
  assign send_done    = status_idle && !abort_owed && done_ready_to_send;
  assign send_release = status_idle && !abort_owed && !done_ready_to_send && !page_done_loop && writes_idle
                     && (sent_parity != sequence_number[0] || sent_release != release_loop);

  always_ff @(posedge loop_clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      status_request <= 1'b0;
      sent_parity    <= 1'b0;
      sent_release   <= '0;
      sent_done      <= 1'b0;
      sent_abort     <= 1'b0;
      sent_code      <= ERR_STALL;
      abort_owed     <= 1'b0;
    end else begin
      if (send_abort || send_done || send_release) status_request <= !status_request;
      if (send_abort) begin
        sent_parity <= abort_owed_parity;
        sent_done   <= 1'b0;
        sent_abort  <= 1'b1;
        sent_code   <= abort_owed_code;
        abort_owed  <= 1'b0;
      end else if (send_done || send_release) begin
        sent_parity  <= sequence_number[0];
        sent_release <= send_done ? {1'b0, line} : release_loop;
        sent_done    <= send_done;
        sent_abort   <= 1'b0;
      end

      // The page's abort, sent once the band has taken every code and record
      if (abort_now && abort_from_engine) begin
        abort_owed        <= 1'b1;
        abort_owed_parity <= sequence_number[0];
        abort_owed_code   <= head_overrun_abort ? ERR_OVERRUN : ERR_STALL;
      end
    end
  end

  logic status_request_core, status_seen;

  sync_level status_to_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .level (status_request),
    .synced(status_request_core)
  );

  sync_level status_to_loop (
    .clk   (loop_clk),
    .rst_n (loop_rst_n),
    .level (status_seen),
    .synced(status_answer)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_seen     <= 1'b0;
      eng_page_odd    <= 1'b0;
      release_line    <= '0;
      page_done_valid <= 1'b0;
      eng_abort_valid <= 1'b0;
      eng_abort_code  <= ERR_STALL;
    end else begin
      eng_abort_valid <= 1'b0;
      if (page_done_valid) begin
        if (page_done_ready) begin
          page_done_valid <= 1'b0;
          status_seen     <= status_request_core;
        end
      end else if (status_request_core != status_seen) begin
        eng_page_odd <= sent_parity;
        if (sent_abort) begin
          eng_abort_valid <= 1'b1;
          eng_abort_code  <= sent_code;
        end else begin
          release_line <= sent_release;
        end
        if (sent_done) page_done_valid <= 1'b1;
        else status_seen <= status_request_core;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Band to engine: read lines, and a band abort with the page it is for

  logic                band_request, band_answer, band_request_loop, band_seen;
  logic [1:0][14:0]    band_read_line;
  logic                band_abort_held, band_abort_parity, band_abort_pending, band_abort_pending_parity;
  logic                band_abort_loop;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      band_request       <= 1'b0;
      band_read_line     <= '0;
      band_abort_held    <= 1'b0;
      band_abort_parity  <= 1'b0;
      band_abort_pending <= 1'b0;
      band_abort_pending_parity <= 1'b0;
    end else if (band_request == band_answer) begin
      band_request       <= !band_request;
      band_read_line     <= read_line;
      band_abort_held    <= band_abort_pending || band_abort;
      band_abort_parity  <= band_abort ? eng_page_odd : band_abort_pending_parity;
      band_abort_pending <= 1'b0;
    end else if (band_abort) begin
      band_abort_pending        <= 1'b1;
      band_abort_pending_parity <= eng_page_odd;
    end
  end

  sync_level band_to_loop (
    .clk   (loop_clk),
    .rst_n (loop_rst_n),
    .level (band_request),
    .synced(band_request_loop)
  );

  sync_level band_to_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .level (band_seen),
    .synced(band_answer)
  );

  always_ff @(posedge loop_clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      band_seen       <= 1'b0;
      read_line_loop  <= '0;
      band_abort_loop <= 1'b0;
    end else begin
      band_abort_loop <= 1'b0;
      if (band_request_loop != band_seen) begin
        band_seen       <= band_request_loop;
        read_line_loop  <= band_read_line;
        band_abort_loop <= band_abort_held && band_abort_parity == sequence_number[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Controller

  logic drained;
  assign drained = loop_idle && !queue_valid && !scan_start && !write_active && !forced_reading
                && !write_reading && !forced_arrived && !write_arrived && writes_idle && !return_busy
                && !control_op_valid;

  logic [13:0] line_min_y0;
  logic        page_open, before_end;
  logic [13:0] written_limit;
  logic [14:0] release_next;

  assign head_end   = head_valid && head_kind == ENTRY_PAGE_END;
  assign head_abort = head_valid && head_kind == ENTRY_PAGE_ABORT;
  assign head_overrun_abort = head_abort && head_overrun;
  assign page_open  = state != ST_INIT && state != ST_IDLE && state != ST_ABORT && state != ST_DROP;
  assign before_end = page_open && !final_phase && state != ST_DONE;

  // Hold write-out rule of step 5, registered: its inputs change only between
  // drains of the loop, which take longer than a cycle
  always_ff @(posedge loop_clk or negedge loop_rst_n) begin
    if (!loop_rst_n) write_due <= 1'b0;
    else write_due <= hold_lines != '0
                   && (final_phase || {1'b0, hold_line[hold_first]} + 15'd12 <= {1'b0, line}
                       || hold_runs > 14'(HOLD_RUNS - MAX_RUNS));
  end

  assign written_limit = hold_lines != '0 ? hold_line[hold_first] : line;

  // Engine errors: a late ticket, or the run FIFO's overrun entry (the engine
  // has fallen behind the pixels), each with its own code
  assign abort_from_engine = page_open && (return_late || (head_overrun_abort && before_end));
  assign abort_now = page_open && (band_abort_loop || abort_from_engine || (head_abort && before_end));

  // Whether the rest of the page still has to be taken out of the run FIFO
  assign abort_drop = before_end && !head_abort;

  assign fifo_pop = scan_pop
                 || (state == ST_IDLE && head_valid && (head_kind != ENTRY_PAGE_START || pool_ready))
                 || (state == ST_LINE_WAIT && head_valid
                     && (head_kind == ENTRY_LINE_START || head_kind == ENTRY_PAGE_END))
                 || (head_abort && before_end)
                 || (state == ST_DROP && head_valid);

  always_ff @(posedge loop_clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      state            <= ST_INIT;
      sequence_number  <= '0;
      line             <= '0;
      clear            <= 1'b0;
      init_start       <= 1'b1;
      page_start       <= 1'b0;
      scan_start       <= 1'b0;
      return_start     <= 1'b0;
      slot_return      <= 1'b0;
      release_all      <= 1'b0;
      control_op_valid <= 1'b0;
      page_done_loop   <= 1'b0;
      hold_lines       <= '0;
      hold_runs        <= '0;
      hold_first       <= '0;
      hold_tail        <= '0;
      upper_count      <= '0;
      upper_hold       <= '0;
      upper_ring       <= '0;
      forced_count     <= '0;
      forced_issued    <= '0;
      forced_reading   <= 1'b0;
      write_active     <= 1'b0;
      write_reading    <= 1'b0;
      write_settle     <= 1'b0;
      release_loop     <= '0;
      peak_hold_loop   <= '0;
      label_index      <= '0;
      line_min_y0      <= '1;
      skipping         <= 1'b0;
    end else begin
      clear            <= 1'b0;
      init_start       <= 1'b0;
      page_start       <= 1'b0;
      scan_start       <= 1'b0;
      return_start     <= 1'b0;
      slot_return      <= 1'b0;
      release_all      <= 1'b0;
      control_op_valid <= 1'b0;
      forced_reading   <= forced_fetch;
      write_reading    <= 1'b0;

      if (label_valid) label_index <= label_index + 1'b1;
      if (run_done && run_y0 < line_min_y0) line_min_y0 <= run_y0;
      if (forced_push) forced_count <= forced_count + 1'b1;
      if (forced_fetch) forced_issued <= forced_issued + 1'b1;

      if (abort_now) begin
        state            <= ST_ABORT;
        clear            <= 1'b1;
        page_done_loop   <= 1'b0;
        write_active     <= 1'b0;
        forced_count     <= '0;
        forced_issued    <= '0;
        forced_reading   <= 1'b0;
        if (abort_drop) state <= ST_DROP;
      end else begin
        case (state)
          ST_INIT: if (!init_busy && !init_start) state <= ST_IDLE;

          // The page state is cleared in every idle cycle, and the voting
          // block comes with the page start entry. A page start waits while
          // the page two before still resolves the verdicts of the same pool.
          ST_IDLE: begin
            line             <= '0;
            hold_lines       <= '0;
            hold_runs        <= '0;
            hold_first       <= '0;
            hold_tail        <= '0;
            upper_count      <= '0;
            upper_ring       <= '0;
            forced_count     <= '0;
            forced_issued    <= '0;
            // A page that the band refused is taken out of the run FIFO
            // untouched. Its start would clear the done flag of a verdict
            // table that an older page still reads.
            if (head_valid && head_kind == ENTRY_PAGE_START && pool_ready) begin
              if (head_refused) begin
                skipping <= 1'b1;
                state    <= ST_DROP;
              end else begin
                page_start <= 1'b1;
                state      <= ST_LINE_WAIT;
              end
            end
          end

          ST_LINE_WAIT: begin
            // The last page's figures stay until the next page has started
            if (page_start) begin
              release_loop   <= '0;
              peak_hold_loop <= '0;
            end
            if (head_valid && head_kind == ENTRY_LINE_START) state <= ST_RETURNS;
            else if (head_end) begin
              state      <= ST_FINAL_SCAN;
              scan_start <= 1'b1;
            end
          end

          // Step 1
          ST_RETURNS: begin
            if (writes_idle) begin
              slot_return  <= 1'b1;
              return_start <= 1'b1;
              state        <= ST_RETURNS_WAIT;
            end
          end
          ST_RETURNS_WAIT: begin
            if (!return_start && !return_busy) state <= ST_FORCED;
          end

          // Step 2
          ST_FORCED: begin
            if (forced_issued == forced_count && drained) begin
              forced_count  <= '0;
              forced_issued <= '0;
              label_index   <= '0;
              line_min_y0   <= '1;
              scan_start    <= 1'b1;
              state         <= ST_SCAN;
            end
          end

          // Steps 3 and 4
          ST_SCAN, ST_FINAL_SCAN: begin
            if (scan_done) begin
              control_op      <= '0;
              control_op.kind <= OP_FLUSH;
              control_op_valid <= 1'b1;
              if (state == ST_SCAN) state <= ST_FLUSH;
              else state <= ST_FINAL_FLUSH;
            end
          end
          ST_FLUSH, ST_FINAL_FLUSH: begin
            if (drained) begin
              if (state == ST_FLUSH) begin
                hold_line[hold_first + 4'(hold_lines)]  <= line;
                hold_start[hold_first + 4'(hold_lines)] <= hold_tail;
                hold_count[hold_first + 4'(hold_lines)] <= lower_count;
                hold_lines <= hold_lines + 1'b1;
                upper_count <= lower_count;
                upper_hold  <= hold_tail;
                hold_runs  <= hold_runs + 14'(lower_count);
                hold_tail  <= hold_tail + 13'(lower_count);
                if (hold_runs + 14'(lower_count) > peak_hold_loop)
                  peak_hold_loop <= hold_runs + 14'(lower_count);
                upper_ring <= lower_ring;
                state <= ST_WRITE;
              end else begin
                state <= ST_FINAL_WRITE;
              end
              write_settle <= 1'b1;
            end
          end

          // Step 5
          ST_WRITE, ST_FINAL_WRITE: begin
            write_settle <= 1'b0;
            if (!write_active) begin
              if (drained && !write_settle) begin
                if (write_due) begin
                  write_active      <= 1'b1;
                  write_issued      <= '0;
                  write_line_number <= hold_line[hold_first];
                  write_start       <= hold_start[hold_first];
                  write_total       <= hold_count[hold_first];
                end else if (state == ST_WRITE) begin
                  state <= ST_LINE_END;
                end else begin
                  release_all <= 1'b1;
                  state       <= ST_DONE;
                end
              end
            end else if (write_total == '0) begin
              if (op_room && !scan_op_valid) begin
                control_op       <= '0;
                control_op.kind  <= OP_EMPTY;
                control_op.last  <= 1'b1;
                control_op.line  <= write_line_number;
                control_op_valid <= 1'b1;
                write_settle     <= 1'b1;
                write_active     <= 1'b0;
                hold_first       <= hold_first + 1'b1;
                hold_lines       <= hold_lines - 1'b1;
                if (hold_lines == 5'd1) upper_count <= '0;
              end
            end else if (write_issued == write_total) begin
              write_settle <= 1'b1;
              write_active <= 1'b0;
              hold_first   <= hold_first + 1'b1;
              hold_lines   <= hold_lines - 1'b1;
              if (hold_lines == 5'd1) upper_count <= '0;
              hold_runs    <= hold_runs - 14'(write_total);
            end else if (op_room) begin
              write_reading <= 1'b1;
              write_last    <= write_issued + 12'd1 == write_total;
              write_issued  <= write_issued + 1'b1;
            end
          end

          // A record that the band has not taken yet keeps its bottom line
          // unreleased, so the release waits for an empty record queue. Its
          // count on this side lags the band, so empty means taken.
          ST_LINE_END: begin
            if (record_count == '0) release_loop <= release_next;
            line         <= line + 1'b1;
            state        <= ST_LINE_WAIT;
          end

          // Page done waits until the band has taken the page's codes and
          // records, for the page's last union table writes and for the walk
          // of the page before, so that the walk of this page can start at
          // once. Its answer comes once the band has taken it.
          ST_DONE: begin
            if (send_done) begin
              release_loop   <= {1'b0, line};
              page_done_loop <= 1'b1;
            end else if (page_done_loop && status_idle) begin
              page_done_loop  <= 1'b0;
              sequence_number <= sequence_number + 1'b1;
              state           <= ST_IDLE;
            end
          end

          // The output queues cannot be cleared from this side, so an abort
          // waits until the band has taken what they hold and has the abort
          ST_ABORT: begin
            if (outputs_empty && !abort_owed && status_idle) begin
              init_start      <= 1'b1;
              sequence_number <= sequence_number + 1'b1;
              state           <= ST_INIT;
            end
          end

          // Take the rest of an aborted or refused page out of the run FIFO
          ST_DROP: begin
            if (head_valid && (head_kind == ENTRY_PAGE_END || head_kind == ENTRY_PAGE_ABORT)) begin
              skipping <= 1'b0;
              if (skipping) begin
                sequence_number <= sequence_number + 1'b1;
                state           <= ST_IDLE;
              end else begin
                state <= ST_ABORT;
              end
            end
          end

          default: state <= ST_INIT;
        endcase
      end
    end
  end

  // Voting block of the next page, loaded in a process of its own. abort_now
  // is never set in ST_IDLE (page_open is low there), so leaving it out of
  // these enables changes nothing and takes it off their path.
  always_ff @(posedge loop_clk) begin
    if (state == ST_IDLE && head_valid && head_kind == ENTRY_PAGE_START)
      {vote_sampled, min_edge_sampled, max_edge_sampled, dot_pixels_sampled} <= head_vote;
  end

  assign line_done = state == ST_LINE_END && !abort_now;
  assign page_end  = state == ST_DONE && page_done_loop && status_idle && !abort_now;

  assign done_ready_to_send = state == ST_DONE && !page_done_loop && !release_all && outputs_empty && writes_idle
                           && !walk_busy && !abort_now;

  // Release candidate, registered every cycle. Its inputs are stable for
  // more than a cycle before the line end that takes it, and the register
  // keeps the compare out of that enable.
  always_ff @(posedge loop_clk) begin
    release_next <= {1'b0, written_limit < line_min_y0 ? written_limit : line_min_y0};
  end

  // Reads of the forced queue and of the hold for the write-out
  assign forced_fetch       = state == ST_FORCED && forced_issued != forced_count && op_room;
  assign write_hold_read    = (state == ST_WRITE || state == ST_FINAL_WRITE) && write_active
                           && write_total != '0 && write_issued != write_total && op_room;
  assign write_hold_address = write_start + 13'(write_issued);

endmodule
