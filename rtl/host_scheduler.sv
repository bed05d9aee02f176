// Packet order on the link: restart sequence, link errors, replies and the two sides
//
// Between two packets the scheduler picks, in this order: the restart
// sequence (2,048 zeros and a restart packet), a pending error 7 or 8 of a
// side, a reply or flash packet, and the two sides' packets by round robin.
// It follows each side's pages twice: as scheduled, to drop what is left of
// a page that the link has ended, and as taken by the bridge (the commit
// events), which survives a bridge reset and names the pages that get error 7
// afterwards.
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

  // Core restart
  input  logic        core_restarted,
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

  // Commit events: kind (4:3), side (2), page (1:0)
  localparam logic [1:0] EVENT_NONE  = 2'd0;
  localparam logic [1:0] EVENT_START = 2'd1;
  localparam logic [1:0] EVENT_MASK  = 2'd2;
  localparam logic [1:0] EVENT_END   = 2'd3;

  typedef enum logic [2:0] {
    PICK,
    ZEROS,
    RESTART,
    ERROR,
    LOCAL,
    SIDE_HEADER,
    SIDE_BODY
  } pick_state_t;

  // Pages as taken by the bridge. These live through a bridge reset.
  logic [1:0]       taken_open;
  logic [1:0]       taken_any;
  logic [1:0][1:0]  taken_page;
  logic [1:0][13:0] taken_lines;
  logic [31:0]      restart_count;
  logic [1:0]       commit_side;

  assign commit_side = {commit_event[2], !commit_event[2]};

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      taken_open  <= '0;
      taken_any   <= '0;
      taken_page  <= '0;
      taken_lines <= '0;
    end else if (commit_valid) begin
      for (int s = 0; s < 2; s++) begin
        if (commit_side[s]) begin
          case (commit_event[4:3])
            EVENT_START: begin
              taken_open[s]  <= 1'b1;
              taken_any[s]   <= 1'b1;
              taken_page[s]  <= commit_event[1:0];
              taken_lines[s] <= '0;
            end
            EVENT_MASK:
              taken_lines[s] <= taken_lines[s] + 1'b1;
            EVENT_END:
              taken_open[s] <= 1'b0;
            default: ;
          endcase
        end
      end
    end
  end

  // Scheduler
  pick_state_t      state;
  logic [10:0]      count;
  logic             restart_due;
  logic             link_errors_due;
  logic             core_seen;
  logic             core_handled;
  logic [1:0]       error_due;
  logic [1:0][3:0]  error_code;
  logic [1:0][1:0]  error_page;
  logic [1:0][13:0] error_lines;
  logic             error_side;
  logic             side;
  logic             next_side;
  logic             dropping;
  logic [1:0]       body_kind;
  logic [1:0]       body_page;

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

  // The acknowledge is raised once both error 8 packets are out and the core
  // runs again. While the core PLL is still unlocked, an acknowledge would
  // only make the reference domain raise the flag a second time.
  assign restart_ack = core_handled && !restart_due && error_due == '0 && side_running == 2'b11;

  // Head of the chosen side's FIFO
  packet_header_t header;
  logic           header_open;
  logic           header_killed;
  logic           header_ends;
  logic [1:0]     header_event;

  assign header        = side_word[side];
  assign header_open   = sched_open[side] && sched_page[side] == header.page;
  // A page start is never part of a killed page. The killed page's own end
  // can go down with the queue in a bridge reset, and its page number comes
  // back four pages later.
  assign header_killed = killed[side] && killed_page[side] == header.page
                         && header.kind != PKT_PAGE_START;
  assign header_ends   = header.kind == PKT_PAGE_END || header.kind == PKT_ERROR;

  always_comb begin
    case (header.kind)
      PKT_PAGE_START:          header_event = EVENT_START;
      PKT_MASK:                header_event = EVENT_MASK;
      PKT_PAGE_END, PKT_ERROR: header_event = EVENT_END;
      default:                 header_event = EVENT_NONE;
    endcase
  end

  // A packet of a page whose start never reached the bridge is replaced by
  // error 7, because the host has lost the beginning of that page
  logic header_lost;

  assign header_lost = !header_killed && !header_open && header.kind != PKT_PAGE_START
                       && header.kind != PKT_ERROR;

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
      ZEROS: tx_valid = 1'b1;
      RESTART: begin
        tx_valid = 1'b1;
        tx_word  = count[0] ? restart_count + 1'b1 : {PKT_RESTART, 17'd0, 11'd1};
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
        if (header_killed || header_lost) begin
          side_ready[side] = 1'b1;
        end else begin
          tx_valid         = side_valid[side];
          tx_word          = header;
          side_ready[side] = tx_ready;
          if (header.length == '0)
            tx_event = {header_event, side, header.page};
        end
      end
      SIDE_BODY: begin
        if (dropping) begin
          side_ready[side] = 1'b1;
        end else begin
          tx_valid         = side_valid[side];
          tx_word          = side_word[side];
          side_ready[side] = tx_ready;
          if (count == 11'd1)
            tx_event = {body_kind, side, body_page};
        end
      end
      default: ;
    endcase
  end

  logic word_out;

  assign word_out = tx_valid && tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= PICK;
      count           <= '0;
      restart_due     <= 1'b1;
      link_errors_due <= 1'b1;
      core_handled    <= 1'b0;
      error_due       <= '0;
      error_code      <= '0;
      error_page      <= '0;
      error_lines     <= '0;
      error_side      <= 1'b0;
      side            <= 1'b0;
      next_side       <= 1'b0;
      dropping        <= 1'b0;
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
            state <= ZEROS;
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
            side      <= side_pick;
            next_side <= !side_pick;
          end
        end

        ZEROS: begin
          if (word_out) begin
            count <= count + 1'b1;
            if (count == 11'(RESTART_ZEROS - 1)) begin
              state <= RESTART;
              count <= '0;
            end
          end
        end

        RESTART: begin
          if (word_out) begin
            count <= count + 1'b1;
            if (count[0]) begin
              state       <= PICK;
              restart_due <= 1'b0;
            end
          end
        end

        ERROR: begin
          if (word_out) begin
            count <= count + 1'b1;
            if (count[1:0] == 2'd2) begin
              state                 <= PICK;
              error_due[error_side] <= 1'b0;
            end
          end
        end

        LOCAL: begin
          if (word_out && local_last)
            state <= PICK;
        end

        SIDE_HEADER: begin
          if (side_valid[side] && side_ready[side]) begin
            count     <= header.length;
            body_kind <= header_event;
            body_page <= header.page;
            dropping  <= header_killed || header_lost;
            if (header.length == '0)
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
              case (header.kind)
                PKT_PAGE_START: begin
                  sched_open[side]  <= 1'b1;
                  sched_any[side]   <= 1'b1;
                  sched_page[side]  <= header.page;
                  sched_lines[side] <= '0;
                  killed[side]      <= 1'b0;
                end
                PKT_MASK:
                  sched_lines[side] <= sched_lines[side] + 1'b1;
                PKT_PAGE_END, PKT_ERROR:
                  if (header_open)
                    sched_open[side] <= 1'b0;
                default: ;
              endcase
            end
          end
        end

        SIDE_BODY: begin
          if (side_valid[side] && side_ready[side]) begin
            count <= count - 1'b1;
            if (count == 11'd1)
              state <= PICK;
          end
        end

        default: state <= PICK;
      endcase

      // Core restart: cut the side packet that the FIFO reset took away, then
      // the restart sequence and error 8 on each side. Packets of the link
      // itself are finished first.
      if (core_seen && !core_handled
          && (state == PICK || state == SIDE_HEADER || state == SIDE_BODY)) begin
        core_handled <= 1'b1;
        restart_due  <= 1'b1;
        state        <= PICK;
        for (int s = 0; s < 2; s++) begin
          error_due[s]   <= 1'b1;
          error_code[s]  <= 4'(ERR_CORE_RST);
          error_page[s]  <= sched_open[s] ? sched_page[s] : sched_page[s] + 2'(sched_any[s]);
          error_lines[s] <= sched_open[s] ? sched_lines[s] : '0;
          sched_open[s]  <= 1'b0;
          sched_any[s]   <= 1'b0;
          sched_page[s]  <= '0;
          killed[s]      <= 1'b0;
        end
      end else if (!core_seen && core_handled && restart_ack) begin
        core_handled <= 1'b0;
      end

      // A side packet whose FIFO was cleared under it is cut
      if ((state == SIDE_HEADER || state == SIDE_BODY) && !side_running[side])
        state <= PICK;
    end
  end

  // Restart count, kept through a bridge reset
  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n)
      restart_count <= '0;
    else if (state == RESTART && word_out && count[0])
      restart_count <= restart_count + 1'b1;
  end

endmodule
