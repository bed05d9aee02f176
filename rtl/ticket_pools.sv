// Ticket pools of one side: hand-out, union tables, returns and lookups
//
// Each page parity has its own pool of 4,096 tickets, handed out and returned
// in order by two 13-bit counters. Joins and decisions are queued into port A
// of the pool's union table, the return engine walks the oldest ticket to its
// root on port A at the start of a line, and port B walks the layer builder's
// lookups. Bit 12 of the hand-out counter is the ticket's lap, so a chain that
// reaches a parent handed out again ends there, because that parent's old set
// was decided and returned long enough ago. A return walk that passes more
// than one joined ticket goes down the chain a second time and points each
// ticket on it that is still out at the root. When a page ends, port B
// resolves each of its tickets still out into a keep bit in the page's
// verdict table, and from then on the page's lookups read that table, so the
// pool is free for the page two after while this page is still read. The
// lookups, the walk and the verdict tables run on the core clock, everything
// else on the loop clock, and page starts and walks cross by toggles.
module ticket_pools
  import guiro_pkg::*;
  import component_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              lookup_clk,
  input  logic              lookup_rst_n,

  input  logic              page_start,
  input  logic              page_end,
  input  logic              pool,
  input  logic [1:0]        page,
  output logic              pool_ready,
  output logic              walk_busy,

  // Hand-out
  output logic              available,
  output ticket_t           next_ticket,
  input  logic              take,
  output logic [15:0]       peak,

  // Union table writes
  input  logic              join_valid,
  input  union_write_t      join_write,
  input  logic              decision_valid,
  input  union_write_t      decision_write,
  output logic              join_room,
  output logic              writes_idle,

  // Returns
  input  logic              return_start,
  input  logic [13:0]       line,
  input  logic [1:0][14:0]  read_line,
  output logic              return_busy,
  output logic              return_late,

  // Layer builder lookups
  input  logic              tres_req_valid,
  output logic              tres_req_ready,
  input  logic [1:0]        tres_page,
  input  logic [11:0]       tres_ticket,
  output logic              tres_rsp_valid,
  output logic              tres_keep
);

  localparam int QUEUE = 12;

  logic [12:0] oldest [2];
  logic [12:0] next   [2];
  logic [12:0] out    [2];
  logic [12:0] out_count;
  logic        give_back;

  // Each pool also counts its tickets out (next minus oldest) in a register
  // of its own, so that the hand-out test in the merge loop is a register bit
  // behind the pool select rather than a 13-bit subtraction
  assign out_count   = out[pool];
  assign available   = !out_count[12];
  assign next_ticket = {1'b1, next[pool]};

  // Write queue. Whether it drains (queued != 0) is registered, once for
  // the logic and once more for the shift of its 372 flip-flops.
  union_write_t queue [QUEUE];
  logic [3:0]   queued, queued_next;
  logic         drain, shift;
  logic [3:0]   after_drain;
  assign after_drain = queued - 4'(drain);
  assign queued_next = after_drain + 4'(join_valid) + 4'(decision_valid);
  assign join_room   = queued <= 4'(QUEUE - 6);
  assign writes_idle = !drain;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      drain  <= 1'b0;
    end else if (clear) begin
      queued <= '0;
      drain  <= 1'b0;
    end else begin
      queued <= queued_next;
      drain  <= queued_next != '0;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) shift <= 1'b0;
    else if (clear) shift <= 1'b0;
    else shift <= queued_next != '0;
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int index = 0; index < QUEUE - 1; index++) queue[index] <= queue[index + 1];
    end
    if (join_valid) queue[after_drain] <= join_write;
    if (decision_valid) queue[after_drain + 4'(join_valid)] <= decision_write;
  end

  // Union tables, one memory with the pool as the top address bit
  logic [12:0] a_address, b_address;
  logic [17:0] a_read, b_read;
  logic [11:0] walk_address;
  logic        b_pool;
  logic [11:0] b_next;

  union_write_t oldest_write;
  union_entry_t shortcut;
  logic         shortcut_write;
  assign oldest_write = queue[0];
  assign a_address    = drain ? {oldest_write.pool, oldest_write.number} : {pool, walk_address};

  logic b_used;

  ticket_union_ram union_table (
    .a_clk       (clk),
    .a_write     (drain || shortcut_write),
    .a_address,
    .a_write_data(drain ? oldest_write.entry : shortcut),
    .a_read_data (a_read),
    .b_clk       (lookup_clk),
    .b_read      (b_used),
    .b_address,
    .b_read_data (b_read)
  );

  // Return engine
  typedef enum logic [3:0] {
    RETURN_IDLE, RETURN_CHECK, RETURN_READ, RETURN_WAIT, RETURN_EVALUATE,
    SHORTEN_READ, SHORTEN_WAIT, SHORTEN_EVALUATE, SHORTEN_WRITE
  } return_state_t;
  return_state_t return_state;
  logic [7:0]    returned;
  logic          walk_lap;
  /* verilator lint_off UNUSEDSIGNAL */
  // Returns look at the decision, not at the keep bit
  union_entry_t  walked;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          old_enough;
  logic [13:0]   latest;

  // Path compression after a long return walk
  logic          walk_deep, walk_first, walk_resume;
  logic [12:0]   chain_start;
  logic [11:0]   root_address;
  logic          root_lap;
  logic [11:0]   parent_address;
  logic          parent_lap;
  logic          still_out;
  logic          shorten_open;

  // Table outputs go through a register before any logic
  always_ff @(posedge clk) walked <= a_read;

  // The newest decision line that returns at this line, taken once per line
  always_ff @(posedge clk) latest <= line - 14'd1152;
  assign old_enough  = line >= 14'd1152 && walked.line <= latest;
  assign return_busy = return_state != RETURN_IDLE;
  // A chain is shortened only while its root is open or once the reader has
  // passed the root's decision line. Otherwise a lookup of a released line
  // may read the entry on the other clock while it is rewritten.
  assign shorten_open = !walked.decided || read_line[pool] > {1'b0, walked.line};

  assign give_back   = return_state == RETURN_EVALUATE
                    && (walked.lap != walk_lap || (walked.root && walked.decided && old_enough));

  // A joined ticket is rewritten only while it is out, because an index
  // behind oldest can be handed out again and get a fresh root meanwhile. An
  // out ticket that is joined has no other writer.
  assign shortcut_write = return_state == SHORTEN_WRITE && !drain && still_out;
  always_comb begin
    shortcut         = '0;
    shortcut.lap     = walk_lap;
    shortcut.decided = root_lap;
    shortcut.line    = {2'd0, root_address};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_state <= RETURN_IDLE;
      return_late  <= 1'b0;
      for (int index = 0; index < 2; index++) begin
        oldest[index] <= '0;
        next[index]   <= '0;
        out[index]    <= '0;
      end
      peak <= '0;
    end else if (clear) begin
      return_state <= RETURN_IDLE;
      return_late  <= 1'b0;
    end else begin
      return_late <= 1'b0;
      if (page_start) begin
        oldest[pool] <= '0;
        next[pool]   <= '0;
        out[pool]    <= '0;
        peak         <= '0;
      end else begin
        if (take) next[pool] <= next[pool] + 1'b1;
        out[pool] <= out[pool] + 13'(take) - 13'(give_back);
        if (16'(out_count) > peak) peak <= 16'(out_count);
      end

      case (return_state)
        RETURN_IDLE: begin
          if (return_start) begin
            returned     <= '0;
            return_state <= RETURN_CHECK;
          end
        end
        RETURN_CHECK: begin
          if (returned == 8'd128 || out_count == '0) begin
            return_state <= RETURN_IDLE;
          end else if (!drain) begin
            walk_address <= oldest[pool][11:0];
            walk_lap     <= oldest[pool][12];
            chain_start  <= oldest[pool];
            walk_first   <= 1'b1;
            walk_deep    <= 1'b0;
            return_state <= RETURN_READ;
          end
        end
        RETURN_READ: if (!drain) return_state <= RETURN_WAIT;
        RETURN_WAIT: return_state <= RETURN_EVALUATE;
        RETURN_EVALUATE: begin
          root_address <= walk_address;
          root_lap     <= walk_lap;
          walk_resume  <= walked.decided && old_enough;
          if (walked.lap != walk_lap) begin
            oldest[pool] <= oldest[pool] + 1'b1;
            returned     <= returned + 1'b1;
            return_state <= RETURN_CHECK;
          end else if (walked.root) begin
            if (walked.decided && old_enough) begin
              if (read_line[pool] <= {1'b0, walked.line}) return_late <= 1'b1;
              oldest[pool] <= oldest[pool] + 1'b1;
              returned     <= returned + 1'b1;
              return_state <= RETURN_CHECK;
            end else begin
              return_state <= RETURN_IDLE;
            end

            // Down the chain again from its start
            if (walk_deep && shorten_open) begin
              walk_address <= chain_start[11:0];
              walk_lap     <= chain_start[12];
              return_state <= SHORTEN_READ;
            end
          end else begin
            walk_address <= walked.line[11:0];
            walk_lap     <= walked.decided;
            walk_first   <= 1'b0;
            walk_deep    <= !walk_first;
            return_state <= RETURN_READ;
          end
        end

        // Compression: the same three-cycle read, then a write of the entry
        // with the root as its parent
        SHORTEN_READ: if (!drain) return_state <= SHORTEN_WAIT;
        SHORTEN_WAIT: return_state <= SHORTEN_EVALUATE;
        SHORTEN_EVALUATE: begin
          parent_address <= walked.line[11:0];
          parent_lap     <= walked.decided;
          still_out      <= 13'({walk_lap, walk_address} - oldest[pool]) < out_count;
          if (!(walked.root || walked.lap != walk_lap || walk_address == root_address
                || walked.line[11:0] == root_address))
            return_state <= SHORTEN_WRITE;
          else if (walk_resume)
            return_state <= RETURN_CHECK;
          else
            return_state <= RETURN_IDLE;
        end
        SHORTEN_WRITE: begin
          if (!drain) begin
            walk_address <= parent_address;
            walk_lap     <= parent_lap;
            return_state <= SHORTEN_READ;
          end
        end
        default: return_state <= RETURN_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // The page start clears the pool's counters and drops a return or hand-out
  // of its own cycle, so neither may be under way
  always_ff @(posedge clk) begin
    if (!clear && page_start && (return_busy || take))
      $fatal(1, "assertion: page start while the return engine is busy or a ticket is taken");
  end
`endif

  // Port B: the page-end walk, and the layer builder's lookups
  //
  // The walk first clears the done bits of the page's verdict table. It then
  // takes the page's tickets still out in hand-out order, follows each one's
  // chain to its root or to a ticket already done, and goes down the chain a
  // second time to mark every ticket on it done with the verdict. Every
  // ticket is marked once, so the walk needs at most three reads a ticket.
  // The write queue drains an entry a cycle, so the page's last decisions
  // are in the union table long before the 4,096-cycle clear ends.
  typedef enum logic [2:0] {
    B_IDLE, B_CLEAR, B_NEXT, B_FIND, B_MARK
  } port_b_state_t;
  port_b_state_t b_state;

  union_entry_t looked;
  logic [1:0]   fetched;
  logic [1:0]   b_page;
  logic         b_lap;

  // Walk state
  logic         walk_pending;
  logic         walk_pool;
  logic [1:0]   walk_page;
  logic [12:0]  walk_ticket;
  logic [12:0]  walk_end;
  logic [11:0]  walk_previous;
  logic [11:0]  walk_stop;
  logic         walk_keep;
  logic [3:0]   resolved;

  // Verdict tables of four pages, indexed like the band's page table by the
  // low bits of the sequence number: a done bit and the keep bit
  logic [1:0]   verdicts [4 * TICKETS];
  logic [13:0]  verdict_address;
  logic         verdict_write;
  logic [1:0]   verdict_word;
  logic [1:0]   verdict;

  // Lookups in flight, the oldest first: {page, ticket}
  localparam int LOOKUPS = 4;
  logic [13:0] lookup_queue [LOOKUPS];
  logic [2:0]  lookup_count;
  logic        lookup_room;
  logic        lookup_take;
  logic [1:0]  lookup_next;
  logic        lookup_issue;
  logic        read_valid, read_table;
  logic        looked_valid, looked_table;
  logic        lookup_hop;
  logic        lookup_pop;

  assign tres_req_ready  = lookup_room && b_state == B_IDLE && !walk_pending;
  assign b_address       = b_state == B_IDLE ? lookup_queue[lookup_next][12:0] : {b_pool, b_next};
  assign verdict_address = b_state == B_IDLE ? lookup_queue[lookup_next] : {b_page, b_next};
  assign verdict_write   = b_state == B_CLEAR || (b_state == B_MARK && (b_next == walk_stop || fetched == 2'd2));

  always_ff @(posedge lookup_clk) begin
    if (verdict_write) verdicts[verdict_address] <= b_state == B_CLEAR ? 2'b00 : {1'b1, walk_keep};
    verdict_word <= verdicts[verdict_address];
  end

  always_ff @(posedge lookup_clk) begin
    looked  <= b_read;
    verdict <= verdict_word;
  end

  // Lookups, one issued a cycle while port B is idle. The union table and
  // the verdict table are read side by side, and two cycles later the
  // oldest lookup is answered from one of them, or takes a hop to its parent.
  // A hop rewrites the oldest lookup and issues every lookup in flight again,
  // so the answers stay in request order and a hop costs three cycles.
  assign lookup_take  = tres_req_valid && tres_req_ready;
  assign lookup_next  = 2'(read_valid) + 2'(looked_valid);
  assign lookup_issue = b_state == B_IDLE && 3'(lookup_next) < lookup_count;
  assign lookup_hop   = looked_valid && !looked_table && !looked.root;
  assign lookup_pop   = looked_valid && !lookup_hop;

  always_ff @(posedge lookup_clk) begin
    for (int index = 0; index < LOOKUPS; index++) begin
      if (lookup_take && 3'(index) == lookup_count - 3'(lookup_pop))
        lookup_queue[index] <= {tres_page, tres_ticket};
      else if (lookup_pop && index < LOOKUPS - 1)
        lookup_queue[index] <= lookup_queue[index + 1];
    end
    if (lookup_hop)
      lookup_queue[0][11:0] <= looked.line[11:0];
  end

  always_ff @(posedge lookup_clk or negedge lookup_rst_n) begin
    if (!lookup_rst_n) begin
      lookup_count   <= '0;
      lookup_room    <= 1'b1;
      read_valid     <= 1'b0;
      read_table     <= 1'b0;
      looked_valid   <= 1'b0;
      looked_table   <= 1'b0;
      tres_rsp_valid <= 1'b0;
      tres_keep      <= 1'b0;
    end else begin
      lookup_count <= lookup_count + 3'(lookup_take) - 3'(lookup_pop);
      lookup_room  <= lookup_count + 3'(lookup_take) - 3'(lookup_pop) < 3'(LOOKUPS);
      read_valid   <= lookup_issue && !lookup_hop;
      read_table   <= resolved[lookup_queue[lookup_next][13:12]];
      looked_valid <= read_valid && !lookup_hop;
      looked_table <= read_table;

      tres_rsp_valid <= lookup_pop;
      tres_keep      <= looked_table ? verdict[0] : looked.keep;
    end
  end

  // Port B reads whose data is used, for the union table's collision check
  assign b_used = (lookup_issue && !lookup_hop && !resolved[lookup_queue[lookup_next][13:12]])
               || b_state == B_FIND || b_state == B_MARK;

  // Page starts and page ends cross to the core clock as toggles, each with
  // its data held until the other side answers. A page start carries its
  // page, a page end the pool's two counters for the walk.
  logic        start_request, start_seen, start_answer;
  logic [1:0]  start_page;
  logic        walk_request, walk_seen, walk_answer, walk_done;
  logic        walk_held_pool;
  logic [1:0]  walk_held_page;
  logic [12:0] walk_held_first, walk_held_end;
  logic        start_request_core, walk_request_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      walk_request  <= 1'b0;
    end else begin
      if (page_start) begin
        start_request <= !start_request;
        start_page    <= page;
      end
      if (page_end) begin
        walk_request    <= !walk_request;
        walk_held_pool  <= pool;
        walk_held_page  <= page;
        walk_held_first <= oldest[pool];
        walk_held_end   <= next[pool];
      end
    end
  end

  sync_level #(.WIDTH(2)) requests_to_core (
    .clk   (lookup_clk),
    .rst_n (lookup_rst_n),
    .level ({start_request, walk_request}),
    .synced({start_request_core, walk_request_core})
  );

  sync_level #(.WIDTH(2)) answers_to_loop (
    .clk   (clk),
    .rst_n (rst_n),
    .level ({start_seen, walk_done}),
    .synced({start_answer, walk_answer})
  );

  // The walk runs from the page end until its done toggle is back. A page
  // start waits for the answer to the last one and for the walk of its pool.
  assign walk_busy = walk_request != walk_answer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pool_ready <= 1'b1;
    else pool_ready <= !(walk_busy && walk_held_pool == pool) && start_request == start_answer;
  end

  always_ff @(posedge lookup_clk or negedge lookup_rst_n) begin
    if (!lookup_rst_n) begin
      b_state        <= B_IDLE;
      fetched        <= '0;
      walk_pending   <= 1'b0;
      resolved       <= '0;
      start_seen     <= 1'b0;
      walk_seen      <= 1'b0;
      walk_done      <= 1'b0;
    end else begin
      // A page's lookups read the union table until its walk has ended
      if (start_request_core != start_seen) begin
        start_seen           <= start_request_core;
        resolved[start_page] <= 1'b0;
      end
      if (walk_request_core != walk_seen) begin
        walk_seen    <= walk_request_core;
        walk_pending <= 1'b1;
        walk_pool    <= walk_held_pool;
        walk_page    <= walk_held_page;
        walk_ticket  <= walk_held_first;
        walk_end     <= walk_held_end;
      end

      case (b_state)
        // A walk waits for the lookups in flight
        B_IDLE: begin
          b_page <= walk_page;
          b_pool <= walk_pool;
          b_next <= '0;
          if (walk_pending && lookup_count == '0) b_state <= B_CLEAR;
        end

        // Walk
        B_CLEAR: begin
          b_next <= b_next + 1'b1;
          if (b_next == 12'(TICKETS - 1)) b_state <= B_NEXT;
        end
        B_NEXT: begin
          if (walk_ticket == walk_end) begin
            walk_pending        <= 1'b0;
            walk_done           <= !walk_done;
            resolved[walk_page] <= 1'b1;
            b_state             <= B_IDLE;
          end else begin
            b_next        <= walk_ticket[11:0];
            b_lap         <= walk_ticket[12];
            walk_previous <= walk_ticket[11:0];
            fetched       <= '0;
            b_state       <= B_FIND;
          end
        end
        B_FIND: begin
          if (fetched != 2'd2) begin
            fetched <= fetched + 1'b1;
          end else begin
            fetched <= '0;
            if (looked.lap != b_lap) begin
              // The parent was handed out again, so no line that names this
              // chain is read any more and its verdict does not matter
              walk_keep <= 1'b0;
              walk_stop <= walk_previous;
              b_next    <= walk_ticket[11:0];
              b_state   <= B_MARK;
            end else if (verdict[1] || looked.root) begin
              walk_keep <= verdict[1] ? verdict[0] : looked.keep;
              walk_stop <= b_next;
              b_next    <= walk_ticket[11:0];
              b_state   <= B_MARK;
            end else begin
              walk_previous <= b_next;
              b_next        <= looked.line[11:0];
              b_lap         <= looked.decided;
            end
          end
        end
        B_MARK: begin
          if (b_next == walk_stop) begin
            walk_ticket <= walk_ticket + 1'b1;
            b_state     <= B_NEXT;
          end else if (fetched != 2'd2) begin
            fetched <= fetched + 1'b1;
          end else begin
            b_next  <= looked.line[11:0];
            fetched <= '0;
          end
        end
        default: b_state <= B_IDLE;
      endcase
    end
  end

endmodule
