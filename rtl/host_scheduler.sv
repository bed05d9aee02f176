// Packet order on the link: restart sequence, link errors, replies and the two sides
//
// Between two packets the scheduler picks, in this order: the restart
// sequence (2,048 zeros and a restart packet), a pending error 7 or 8 of a
// side, a reply or flash packet, the two sides' packets by round robin, and
// a sync word when the last word out was zero and nothing else waits.
// It follows each side's pages twice: as scheduled, to drop what is left of
// a page that the link has ended, and as taken by the bridge (the commit
// events), which survives a bridge reset and names the pages that get error 7
// afterwards. The restart sequence is followed the same way, so that one cut
// by a bridge reset goes on where the bridge left it.
module host_scheduler
  import guiro_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        power_rst_n,

  // Side packet FIFOs
  input  logic [1:0]  side_valid,
  output logic [1:0]  side_ready,
  input  logic [31:0] side_word [2],
  input  logic [1:0]  side_running,

  // Replies and flash packets
  input  logic        local_valid,
  output logic        local_ready,
  input  logic [31:0] local_word,
  input  logic        local_last,

  // Core restart, and a lost ref_clk that holds the core in reset
  input  logic        core_restarted,
  input  logic        reference_down,
  output logic        restart_ack,

  // Port
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_word,
  output logic [4:0]  tx_event,
  input  logic        commit_valid,
  input  logic [4:0]  commit_event
);

  localparam int RESTART_ZEROS = 2048;

  // Commit events: kind (4:3), side (2), page (1:0). Words of the restart
  // sequence have kind none and their own code in bits 1:0, so a side
  // packet without a kind must leave its event at zero.
  localparam logic [1:0] EVENT_NONE  = 2'd0;
  localparam logic [1:0] EVENT_START = 2'd1;
  localparam logic [1:0] EVENT_MASK  = 2'd2;
  localparam logic [1:0] EVENT_END   = 2'd3;

  localparam logic [1:0] LINK_ZERO   = 2'd1;
  localparam logic [1:0] LINK_HEADER = 2'd2;
  localparam logic [1:0] LINK_NUMBER = 2'd3;

  typedef enum logic [2:0] {
    PICK,
    ZEROS,
    RESTART,
    ERROR,
    LOCAL,
    SIDE_HEADER,
    SIDE_BODY,
    SYNC
  } pick_state_t;

  // Pages as taken by the bridge. These live through a bridge reset. The
  // last page ended is kept as well, so that the rest of a page that the
  // link ended is still dropped after a second bridge reset. A page ended
  // by its own end or error packet has no rest.
  logic [1:0]       taken_open;
  logic [1:0]       taken_any;
  logic [1:0][1:0]  taken_page;
  logic [1:0][13:0] taken_lines;
  logic [1:0]       taken_ended;
  logic [1:0][1:0]  taken_ended_page;
  logic [31:0]      restart_number;
  logic [1:0]       commit_side;

  assign commit_side = {commit_event[2], !commit_event[2]};

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      taken_open       <= '0;
      taken_any        <= '0;
      taken_page       <= '0;
      taken_lines      <= '0;
      taken_ended      <= '0;
      taken_ended_page <= '0;
    end else if (commit_valid) begin
      for (int s = 0; s < 2; s++) begin
        if (commit_side[s]) begin
          case (commit_event[4:3])
            EVENT_START: begin
              taken_open[s]  <= 1'b1;
              taken_any[s]   <= 1'b1;
              taken_page[s]  <= commit_event[1:0];
              taken_lines[s] <= '0;
              taken_ended[s] <= 1'b0;
            end
            EVENT_MASK:
              taken_lines[s] <= taken_lines[s] + 1'b1;
            EVENT_END: begin
              taken_open[s]       <= 1'b0;
              taken_ended[s]      <= 1'b1;
              taken_ended_page[s] <= commit_event[1:0];
            end
            default: ;
          endcase
        end
      end
    end
  end

  // Restart sequence as taken by the bridge, also kept through a bridge
  // reset. The host must see exactly 2,048 zeros before the restart header,
  // however often the sequence is cut, so a sequence that a bridge reset
  // cut is finished from the first word that the bridge did not take.
  logic [11:0] zeros_taken;
  logic        header_taken;

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      zeros_taken  <= '0;
      header_taken <= 1'b0;
    end else if (commit_valid && commit_event[4:3] == EVENT_NONE) begin
      case (commit_event[1:0])
        LINK_ZERO:   zeros_taken <= zeros_taken + 1'b1;
        LINK_HEADER: header_taken <= 1'b1;
        LINK_NUMBER: begin
          zeros_taken  <= '0;
          header_taken <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // Error 7 owed for a page whose start the bridge never took. It is kept
  // through a bridge reset until the bridge takes the error's last word,
  // because the rest of that page may have been dropped by then, and then
  // no packet of the page would bring the error back.
  logic [1:0]      owed;
  logic [1:0][1:0] owed_page;

  // Scheduler
  pick_state_t      state;
  logic [10:0]      count;
  logic [10:0]      body_count;
  logic             restart_due;
  logic             resume;
  logic             tail_zero;
  logic             link_errors_due;
  logic             core_seen;
  logic             core_handled;
  logic             core_cut;
  logic [1:0]       error_due;
  logic [1:0][3:0]  error_code;
  logic [1:0][1:0]  error_page;
  logic [1:0][13:0] error_lines;
  logic             error_side;
  logic             side;
  logic             word_side;
  logic             next_side;
  logic [1:0]       body_kind;
  logic [1:0]       body_page;
  logic             body_last;

  // Pages as scheduled
  logic [1:0]       sched_open;
  logic [1:0]       sched_any;
  logic [1:0][1:0]  sched_page;
  logic [1:0][13:0] sched_lines;
  logic [1:0]       killed;
  logic [1:0][1:0]  killed_page;

  sync_level core_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .level  (core_restarted),
    .synced (core_seen)
  );

  // Core restart, taken between packets of the link itself. A lost ref_clk
  // stops the reference domain, which then cannot raise the core-restarted
  // flag, so the oscillator's lost level counts as one. Both levels overlap
  // when the clock returns, and the acknowledge waits for a running core in
  // any case, so one loss gives one restart.
  logic core_gone;

  assign core_gone = core_seen || reference_down;
  assign core_cut  = core_gone && !core_handled
                     && (state == PICK || state == SIDE_HEADER || state == SIDE_BODY);

  // The acknowledge is raised once both error 8 packets are out and the core
  // runs again. While the core PLL is still unlocked, an acknowledge would
  // only make the reference domain raise the flag a second time.
  assign restart_ack = core_handled && !restart_due && error_due == '0 && side_running == 2'b11;

  // Head of each side's FIFO
  packet_header_t [1:0] head;
  logic [1:0]           head_open;
  logic [1:0]           head_killed;
  logic [1:0]           head_lost;
  logic [1:0]           head_ends;
  logic [1:0]           head_empty;
  logic [1:0]           head_single;
  logic [1:0][1:0]      head_event;

  // A page start is never part of a killed page. The killed page's own end
  // can go down with the queue in a bridge reset, and its page number comes
  // back four pages later. A packet of a page whose start never reached the
  // bridge is replaced by error 7, because the host has lost the beginning
  // of that page.
  for (genvar s = 0; s < 2; s++) begin : g_head
    assign head[s]        = side_word[s];
    assign head_open[s]   = sched_open[s] && sched_page[s] == head[s].page;
    assign head_killed[s] = killed[s] && killed_page[s] == head[s].page
                            && head[s].kind != PKT_PAGE_START;
    assign head_lost[s]   = !head_killed[s] && !head_open[s] && head[s].kind != PKT_PAGE_START
                            && head[s].kind != PKT_ERROR;
    assign head_ends[s]   = head[s].kind == PKT_PAGE_END || head[s].kind == PKT_ERROR;
    assign head_empty[s]  = head[s].length == '0;
    assign head_single[s] = head[s].length == 11'd1;

    always_comb begin
      case (head[s].kind)
        PKT_PAGE_START:          head_event[s] = EVENT_START;
        PKT_MASK:                head_event[s] = EVENT_MASK;
        PKT_PAGE_END, PKT_ERROR: head_event[s] = EVENT_END;
        default:                 head_event[s] = EVENT_NONE;
      endcase
    end
  end

  // Decisions on the chosen header. Both sides' are registered while the
  // scheduler picks, because a head does not move before the header state
  // takes it, and the chosen side's are read from the registers.
  packet_header_t  header;
  logic [1:0]      decided_open;
  logic [1:0]      decided_killed;
  logic [1:0]      decided_lost;
  logic [1:0]      decided_drop;
  logic [1:0]      decided_ends;
  logic [1:0]      decided_empty;
  logic [1:0]      decided_single;
  logic [1:0][1:0] decided_event;
  logic            header_open;
  logic            header_killed;
  logic            header_lost;
  logic            header_drop;
  logic            header_ends;
  logic            header_empty;
  logic            header_single;
  logic [1:0]      header_event;

  assign header        = side_word[word_side];
  assign header_open   = decided_open[side];
  assign header_killed = decided_killed[side];
  assign header_lost   = decided_lost[side];
  assign header_drop   = decided_drop[side];
  assign header_ends   = decided_ends[side];
  assign header_empty  = decided_empty[side];
  assign header_single = decided_single[side];
  assign header_event  = decided_event[side];

  // Sides waiting with a packet
  logic [1:0] side_wanted;
  logic       side_pick;

  assign side_wanted = side_valid & side_running & ~error_due & {2{!restart_due && !link_errors_due}};
  assign side_pick   = side_wanted[next_side] ? next_side : !next_side;

  // Words out
  logic [31:0] error_word;

  always_comb begin
    case (count[1:0])
      2'd0:    error_word = {PKT_ERROR, error_side, error_page[error_side], error_lines[error_side], 11'd2};
      2'd1:    error_word = 32'(error_code[error_side]);
      default: error_word = {18'd0, error_lines[error_side]};
    endcase
  end

  always_comb begin
    tx_valid    = 1'b0;
    tx_word     = '0;
    tx_event    = '0;
    local_ready = 1'b0;
    side_ready  = '0;

    case (state)
      ZEROS: begin
        tx_valid = 1'b1;
        tx_event = {EVENT_NONE, 1'b0, LINK_ZERO};
      end
      RESTART: begin
        tx_valid = 1'b1;
        tx_word  = count[0] ? restart_number : {PKT_RESTART, 17'd0, 11'd1};
        tx_event = {EVENT_NONE, 1'b0, count[0] ? LINK_NUMBER : LINK_HEADER};
      end
      SYNC: begin
        tx_valid = 1'b1;
        tx_word  = {PKT_SYNC, 28'd0};
      end
      ERROR: begin
        tx_valid = 1'b1;
        tx_word  = error_word;
        if (count[1:0] == 2'd2)
          tx_event = {EVENT_END, error_side, error_page[error_side]};
      end
      LOCAL: begin
        tx_valid    = local_valid;
        tx_word     = local_word;
        local_ready = tx_ready;
      end
      SIDE_HEADER: begin
        tx_valid         = side_valid[side] && !header_drop;
        tx_word          = header;
        side_ready[side] = header_drop || tx_ready;
        if (header_empty && !header_drop && header_event != EVENT_NONE)
          tx_event = {header_event, side, header.page};
      end
      SIDE_BODY: begin
        tx_valid         = side_valid[side] && !header_drop;
        tx_word          = side_word[word_side];
        side_ready[side] = header_drop || tx_ready;
        if (body_last && !header_drop && body_kind != EVENT_NONE)
          tx_event = {body_kind, side, body_page};
      end
      default: ;
    endcase
  end

  // The link's own words are always valid, so they leave on tx_ready alone.
  // A dropped packet leaves at one word a cycle, the others as the port
  // takes them, and the drop decision holds from the pick to the packet's
  // end.
  logic side_take;

  assign side_take = side_valid[side] && (header_drop || tx_ready);

  // A mask line whose body is still on its way when the packet is cut
  logic cutting_mask;

  assign cutting_mask = state == SIDE_BODY && body_kind == EVENT_MASK && !header_drop
                        && !(side_take && body_last);

  // A restart packet with nothing after it already tells the host that the
  // link started again. A core restart that comes then, as after a lost
  // ref_clk whose core reset cut a side packet, sends no second sequence.
  logic restart_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restart_fresh <= 1'b0;
    else if (tx_valid && tx_ready)
      restart_fresh <= state == RESTART && count[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= PICK;
      count           <= '0;
      body_count      <= '0;
      restart_due     <= 1'b1;
      resume          <= 1'b1;
      link_errors_due <= 1'b1;
      core_handled    <= 1'b0;
      error_due       <= '0;
      error_code      <= '0;
      error_page      <= '0;
      error_lines     <= '0;
      error_side      <= 1'b0;
      next_side       <= 1'b0;
      body_last       <= 1'b0;
      body_kind       <= '0;
      body_page       <= '0;
      sched_open      <= '0;
      sched_any       <= '0;
      sched_page      <= '0;
      sched_lines     <= '0;
      killed          <= '0;
      killed_page     <= '0;
    end else begin
      case (state)
        PICK: begin
          count <= '0;
          if (restart_due) begin
            if (resume && header_taken) begin
              state <= RESTART;
              count <= 11'd1;
            end else if (resume && zeros_taken[11]) begin
              state <= RESTART;
            end else begin
              state <= ZEROS;
              if (resume)
                count <= zeros_taken[10:0];
            end
          end else if (link_errors_due) begin
            // After a bridge reset, every page that the bridge had not
            // finished ends with error 7, and its rest is dropped
            link_errors_due <= 1'b0;
            for (int s = 0; s < 2; s++) begin
              sched_open[s]  <= 1'b0;
              sched_any[s]   <= taken_any[s];
              sched_page[s]  <= taken_page[s];
              sched_lines[s] <= taken_lines[s];
              if (taken_open[s]) begin
                error_due[s]   <= 1'b1;
                error_code[s]  <= 4'(ERR_LINK_RST);
                error_page[s]  <= taken_page[s];
                error_lines[s] <= taken_lines[s];
                killed[s]      <= 1'b1;
                killed_page[s] <= taken_page[s];
              end else if (owed[s]) begin
                error_due[s]   <= 1'b1;
                error_code[s]  <= 4'(ERR_LINK_RST);
                error_page[s]  <= owed_page[s];
                error_lines[s] <= '0;
                killed[s]      <= 1'b1;
                killed_page[s] <= owed_page[s];
              end else begin
                killed[s]      <= taken_ended[s];
                killed_page[s] <= taken_ended_page[s];
              end
            end
          end else if (error_due[0]) begin
            state      <= ERROR;
            error_side <= 1'b0;
          end else if (error_due[1]) begin
            state      <= ERROR;
            error_side <= 1'b1;
          end else if (local_valid) begin
            state <= LOCAL;
          end else if (side_wanted != '0) begin
            state     <= SIDE_HEADER;
            next_side <= !side_pick;
          end else if (tail_zero) begin
            state <= SYNC;
          end
        end

        SYNC: begin
          if (tx_ready)
            state <= PICK;
        end

        ZEROS: begin
          resume <= 1'b0;
          if (tx_ready) begin
            count <= count + 1'b1;
            if (count == 11'(RESTART_ZEROS - 1)) begin
              state <= RESTART;
              count <= '0;
            end
          end
        end

        RESTART: begin
          resume <= 1'b0;
          if (tx_ready) begin
            count <= count + 1'b1;
            if (count[0]) begin
              state       <= PICK;
              restart_due <= 1'b0;
            end
          end
        end

        ERROR: begin
          if (tx_ready) begin
            count <= count + 1'b1;
            if (count[1:0] == 2'd2) begin
              state                 <= PICK;
              error_due[error_side] <= 1'b0;
            end
          end
        end

        LOCAL: begin
          if (local_valid && tx_ready && local_last)
            state <= PICK;
        end

        SIDE_HEADER: begin
          if (side_take) begin
            body_count <= header.length;
            body_last  <= header_single;
            body_kind  <= header_event;
            body_page  <= header.page;
            if (header_empty)
              state <= PICK;
            else
              state <= SIDE_BODY;

            if (header_killed) begin
              if (header_ends)
                killed[side] <= 1'b0;
            end else if (header_lost) begin
              error_due[side]   <= 1'b1;
              error_code[side]  <= 4'(ERR_LINK_RST);
              error_page[side]  <= header.page;
              error_lines[side] <= '0;
              if (!header_ends) begin
                killed[side]      <= 1'b1;
                killed_page[side] <= header.page;
              end
            end else begin
              case (header_event)
                EVENT_START: begin
                  sched_open[side]  <= 1'b1;
                  sched_any[side]   <= 1'b1;
                  sched_page[side]  <= header.page;
                  sched_lines[side] <= '0;
                  killed[side]      <= 1'b0;
                end
                EVENT_MASK:
                  sched_lines[side] <= sched_lines[side] + 1'b1;
                EVENT_END:
                  if (header_open)
                    sched_open[side] <= 1'b0;
                default: ;
              endcase
            end
          end
        end

        SIDE_BODY: begin
          if (side_take) begin
            body_count <= body_count - 1'b1;
            body_last  <= body_count == 11'd2;
            if (body_last)
              state <= PICK;
          end
        end

        default: state <= PICK;
      endcase

      // Core restart: cut the side packet that the FIFO reset took away, then
      // the restart sequence, unless one has just gone out, and error 8 on
      // each side. Packets of the link
      // itself are finished first. When a bridge reset came too, error 8
      // takes the place of an error 7 not yet sent, with its page and lines,
      // so that the host gets one error for the page and the count of lines
      // that reached it.
      if (core_cut) begin
        core_handled    <= 1'b1;
        restart_due     <= restart_due || !restart_fresh;
        link_errors_due <= 1'b0;
        state           <= PICK;
        for (int s = 0; s < 2; s++) begin
          error_due[s]   <= 1'b1;
          error_code[s]  <= 4'(ERR_CORE_RST);
          if (link_errors_due) begin
            error_page[s]  <= taken_open[s] ? taken_page[s] : taken_page[s] + 2'(taken_any[s]);
            error_lines[s] <= taken_open[s] ? taken_lines[s] : '0;
          end else if (!(error_due[s] && error_code[s] == 4'(ERR_LINK_RST))) begin
            error_page[s]  <= sched_open[s] ? sched_page[s] : sched_page[s] + 2'(sched_any[s]);
            error_lines[s] <= !sched_open[s] ? '0 : sched_lines[s] - 14'(cutting_mask && side == 1'(s));
          end
          sched_open[s]  <= 1'b0;
          sched_any[s]   <= 1'b0;
          sched_page[s]  <= '0;
          killed[s]      <= 1'b0;
        end
      end else if (!core_gone && core_handled && restart_ack) begin
        core_handled <= 1'b0;
      end

      // A side packet whose FIFO was cleared under it is cut. The host drops
      // it, so a cut mask line leaves the page's line count. Once its header
      // is out, only the restart sequence may follow, because the host
      // completes the cut packet with the next words it gets.
      if ((state == SIDE_HEADER || state == SIDE_BODY) && !side_running[side]) begin
        state <= PICK;
        if (cutting_mask)
          sched_lines[side] <= sched_lines[side] - 1'b1;
        if (state == SIDE_BODY && !header_drop)
          restart_due <= 1'b1;
      end
    end
  end

  // Owed errors. A core restart ends every page with error 8 and starts the
  // page numbers again, so it clears them.
  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      owed      <= '0;
      owed_page <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (commit_valid && commit_side[s] && commit_event[4:3] == EVENT_END
            && commit_event[1:0] == owed_page[s])
          owed[s] <= 1'b0;
        if (state == SIDE_HEADER && side == 1'(s) && side_take && !header_killed && header_lost) begin
          owed[s]      <= 1'b1;
          owed_page[s] <= header.page;
        end
        if (core_cut)
          owed[s] <= 1'b0;
      end
    end
  end

  // A zero last word leaves the host unsure whether its packet was whole
  // until the next header, so an idle link sends a sync word after it. The
  // word is compared after its register, to keep the compare out of the
  // word mux's path.
  logic [31:0] last_word;

  assign tail_zero = last_word == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_word <= '0;
    else if (tx_valid && tx_ready)
      last_word <= tx_word;
  end

  // Restart packet number, kept through a bridge reset. It holds the number
  // of the next restart packet, so that no adder sits in the word path.
  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n)
      restart_number <= 32'd1;
    else if (state == RESTART && tx_ready && count[0])
      restart_number <= restart_number + 1'b1;
  end

  // Chosen side. It follows the pick in every cycle of the pick state, and
  // the word mux has a copy of its own to keep its fanout off the control.
  // Both processes are kept, or synthesis merges the two registers.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      side <= 1'b0;
    else if (state == PICK)
      side <= side_pick;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_side <= 1'b0;
    else if (state == PICK)
      word_side <= side_pick;
  end

  // Header decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_open   <= '0;
      decided_killed <= '0;
      decided_lost   <= '0;
      decided_drop   <= '0;
      decided_ends   <= '0;
      decided_empty  <= '0;
      decided_single <= '0;
      decided_event  <= '0;
    end else if (state == PICK) begin
      decided_open   <= head_open;
      decided_killed <= head_killed;
      decided_lost   <= head_lost;
      decided_drop   <= head_killed | head_lost;
      decided_ends   <= head_ends;
      decided_empty  <= head_empty;
      decided_single <= head_single;
      decided_event  <= head_event;
    end
  end

endmodule
