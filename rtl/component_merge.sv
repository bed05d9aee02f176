// Merge loop: find, merge and statistics read-modify-write of the component engine
//
// Operations enter in order, one a cycle. A link table read takes two cycles
// (the block RAM and a fabric register behind it), so read results wait in a
// small ready queue. S1 walks absorbed entries to the root, S2 carries out the
// operation against the cached survivor and is the only writer of the link
// table, and S3 merges statistics into the survivor's accumulator and is the
// only writer of the statistics table. The survivor stays cached in S2 and S3
// until another root takes its place, so a component running down a column
// costs no table traffic.
module component_merge
  import guiro_pkg::*;
  import component_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,

  // Free ring control
  input  logic           init_start,
  output logic           init_busy,
  input  logic           page_start,
  input  logic           slot_return,
  input  logic           line_done,
  input  logic           release_all,
  output logic [10:0]    peak_slots,
  output logic [31:0]    overflows,

  // Line being worked on, and the line that decisions carry
  input  logic [13:0]    line,
  input  logic [13:0]    decision_line,
  input  logic           pool,

  // Operations
  input  logic           op_valid,
  output logic           op_ready,
  input  loop_op_t       op,
  output logic           idle,

  // Labels of finished runs, forced queue, lowest y0 of the line
  output logic           label_valid,
  output label_t         label,
  output logic           forced_push,
  output logic [9:0]     forced_slot,
  output logic           run_done,
  output logic [13:0]    run_y0,

  // Decisions to the vote and keep bits back
  output logic           decision_valid,
  output decision_t      decision,
  input  logic [4:0]     record_free,
  input  logic           keep_write,
  input  logic [9:0]     keep_slot,
  input  logic           keep_value,

  // Codes
  output logic           code_valid,
  output logic [15:0]    code,
  output logic           code_last,
  output logic           code_empty,
  output logic [13:0]    code_line,
  input  logic           code_room,

  // Tickets
  input  logic           ticket_available,
  input  ticket_t        next_ticket,
  output logic           ticket_take,
  output logic           join_valid,
  output union_write_t   join_write,
  input  logic           join_room
);

  localparam int READY   = 4;

  // ---------------------------------------------------------------------------
  // Tables, each read through a fabric register

  logic              link_write;
  logic [9:0]        link_write_address;
  link_entry_t       link_write_entry;
  logic [9:0]        link_read_address;
  link_entry_t       link_read_data, link_q;

  component_ram #(.DEPTH(1024), .WIDTH($bits(link_entry_t))) link_table (
    .clk,
    .write_enable (link_write),
    .write_address(link_write_address),
    .write_data   (link_write_entry),
    .read_enable  (1'b1),
    .read_address (link_read_address),
    .read_data    (link_read_data)
  );

  logic              stats_write;
  logic [9:0]        stats_write_address;
  stats_t            stats_write_data;
  logic [9:0]        stats_read_address;
  stats_t            stats_read_data, stats_q;

  component_ram #(.DEPTH(1024), .WIDTH($bits(stats_t))) stats_table (
    .clk,
    .write_enable (stats_write),
    .write_address(stats_write_address),
    .write_data   (stats_write_data),
    .read_enable  (1'b1),
    .read_address (stats_read_address),
    .read_data    (stats_read_data)
  );

  always_ff @(posedge clk) begin
    link_q  <= link_read_data;
    stats_q <= stats_read_data;
  end

  // Last link write, registered. Every stage that holds a link entry takes
  // it in each cycle, so that no held entry is more than one write behind,
  // and a root that the write absorbed is followed to its parent.
  logic         last_valid;
  logic [9:0]   last_address;
  link_entry_t  last_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) last_valid <= 1'b0;
    else if (clear) last_valid <= 1'b0;
    else last_valid <= link_write;
  end

  always_ff @(posedge clk) begin
    last_address <= link_write_address;
    last_entry   <= link_write_entry;
  end

  typedef struct packed {
    logic [9:0]  address;
    link_entry_t entry;
  } held_t;

  typedef struct packed {
    logic        valid;
    logic [9:0]  address;
    link_entry_t entry;
  } write_t;

  write_t last;
  assign last = {last_valid, last_address, last_entry};

  // The last write is passed in, so that the function depends on its
  // arguments only (Icarus does not follow signals read inside a function)
  function automatic held_t apply(input held_t held, input write_t write);
    held_t result;
    result = held;
    if (write.valid && write.address == held.address) begin
      result.entry = write.entry;
      if (write.entry.kind == LINK_ABSORBED) result.address = write.entry.payload.number[9:0];
    end
    return result;
  endfunction

  // Keep bits of decided slots
  (* ram_style = "distributed" *)
  logic keep_bits [1024];
  always_ff @(posedge clk) begin
    if (keep_write) keep_bits[keep_slot] <= keep_value;
  end

  // ---------------------------------------------------------------------------
  // Free ring: head to free end is free, free end to tail waits for its line

  logic              ring_write;
  logic [9:0]        ring_write_address;
  logic [9:0]        ring_write_slot;
  logic [9:0]        ring_read_slot;
  logic [10:0]       head, free_end, tail, prefetch;
  logic [10:0]       marks [16];
  logic [10:0]       init_count;
  logic              retire, retiring;
  logic [9:0]        retire_slot, retiring_slot;
  logic              allocate;

  // Prefetched slots at the head, in a ring of four that is filled whenever it
  // and the read in flight leave room
  logic [9:0]        ready_slot [4];
  logic [1:0]        ready_first, ready_last;
  logic [2:0]        ready_count;
  logic              fetching;
  logic              fetch;

  // The relink pass below reads the ring too, so the prefetch waits for it
  logic              relink_busy, relink_read;
  logic [10:0]       relink_position;

  assign fetch = !init_busy && !relink_busy && prefetch != free_end && ready_count + 3'(fetching) < 3'd4;

  component_ram #(.DEPTH(1024), .WIDTH(10)) free_ring (
    .clk,
    .write_enable (ring_write),
    .write_address(ring_write_address),
    .write_data   (ring_write_slot),
    .read_enable  (fetch || relink_read),
    .read_address (relink_read ? relink_position[9:0] : prefetch[9:0]),
    .read_data    (ring_read_slot)
  );

  // A retired slot goes onto the ring one cycle after its operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) retiring <= 1'b0;
    else if (clear) retiring <= 1'b0;
    else retiring <= retire;
  end

  always_ff @(posedge clk) retiring_slot <= retire_slot;

  assign init_busy          = init_count != 11'd1024;
  assign ring_write         = init_busy || retiring;
  assign ring_write_address = init_busy ? init_count[9:0] : tail[9:0];
  assign ring_write_slot    = init_busy ? init_count[9:0] : retiring_slot;

  logic [10:0] in_use;
  assign in_use = 11'd1024 - (free_end - head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count  <= '0;
      head        <= '0;
      free_end    <= '0;
      tail        <= '0;
      prefetch    <= '0;
      ready_count <= '0;
      ready_first <= '0;
      ready_last  <= '0;
      fetching    <= 1'b0;
      peak_slots  <= '0;
    end else if (init_start) begin
      init_count  <= '0;
      head        <= '0;
      free_end    <= '0;
      tail        <= '0;
      prefetch    <= '0;
      ready_count <= '0;
      ready_first <= '0;
      ready_last  <= '0;
      fetching    <= 1'b0;
    end else if (init_busy) begin
      init_count <= init_count + 1'b1;
      if (init_count == 11'd1023) begin
        free_end <= 11'd1024;
        tail     <= 11'd1024;
      end
    end else begin
      if (retiring) tail <= tail + 1'b1;
      if (allocate) begin
        head        <= head + 1'b1;
        ready_first <= ready_first + 1'b1;
      end
      if (fetch) prefetch <= prefetch + 1'b1;
      if (fetching) ready_last <= ready_last + 1'b1;
      fetching    <= fetch;
      ready_count <= ready_count - 3'(allocate) + 3'(fetching);
      if (release_all) free_end <= tail;
      else if (slot_return && line >= 14'd13) free_end <= marks[4'(line - 14'd13)];
      if (line_done) marks[line[3:0]] <= tail;
      if (page_start) peak_slots <= '0;
      else if (in_use > peak_slots) peak_slots <= in_use;
    end
  end

  always_ff @(posedge clk) begin
    if (fetching) ready_slot[ready_last] <= ring_read_slot;
  end

  logic slot_free;
  assign slot_free = head != free_end;

  // ---------------------------------------------------------------------------
  // Relink pass. After a scan that absorbed a root, the slots waiting on the
  // ring are walked from the newest back to free end, and each absorbed slot
  // whose parent is absorbed too is pointed at the parent's parent. A parent
  // was a root when its child was absorbed, so it retired later and has been
  // relinked already, and after the pass every slot that a held label, the
  // forced queue or an upper run can name is at most one hop from its root.
  // The pass reads two copies of the link table's parents, one entry a
  // cycle, and runs while the loop is empty, so the loop's ports see only
  // its writes.

  typedef struct packed {
    logic       absorbed;
    logic [9:0] parent;
  } parent_t;

  parent_t     slot_parent, parent_parent, link_parent;
  logic [9:0]  relink_slot_address, relink_parent_address;

  assign link_parent = {link_write_entry.kind == LINK_ABSORBED, link_write_entry.payload.number[9:0]};

  component_ram #(.DEPTH(1024), .WIDTH($bits(parent_t))) slot_parents (
    .clk,
    .write_enable (link_write),
    .write_address(link_write_address),
    .write_data   (link_parent),
    .read_enable  (1'b1),
    .read_address (relink_slot_address),
    .read_data    (slot_parent)
  );

  component_ram #(.DEPTH(1024), .WIDTH($bits(parent_t))) parent_parents (
    .clk,
    .write_enable (link_write),
    .write_address(link_write_address),
    .write_data   (link_parent),
    .read_enable  (1'b1),
    .read_address (relink_parent_address),
    .read_data    (parent_parent)
  );

  logic        relink_flush, absorbed_line, flush_fired, absorb_fired;
  logic [10:0] relink_left;
  logic [6:1]  relink_valid;
  logic [9:0]  relink_slot [2:6];
  logic [9:0]  relink_parent [4:6];
  parent_t     relink_entry;
  logic        relink_write;
  logic [9:0]  relink_write_slot, relink_root;
  logic        previous_valid;
  logic [9:0]  previous_address;
  parent_t     previous_parent, chosen;

  assign relink_read           = relink_left != '0;
  assign relink_slot_address   = relink_slot[2];
  assign relink_parent_address = relink_parent[4];
  assign relink_busy           = relink_flush || relink_read || relink_valid != '0 || relink_write;

  // Writes of the last three cycles, which the parent read has missed: the
  // pass's own write, the last write and the one before it
  always_comb begin
    chosen = relink_entry;
    if (previous_valid && previous_address == relink_parent[6]) chosen = previous_parent;
    if (last_valid && last_address == relink_parent[6])
      chosen = {last_entry.kind == LINK_ABSORBED, last_entry.payload.number[9:0]};
    if (relink_write && relink_write_slot == relink_parent[6]) chosen = {1'b1, relink_root};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relink_flush   <= 1'b0;
      absorbed_line  <= 1'b0;
      relink_left    <= '0;
      relink_valid   <= '0;
      relink_write   <= 1'b0;
      previous_valid <= 1'b0;
    end else if (clear) begin
      relink_flush   <= 1'b0;
      absorbed_line  <= 1'b0;
      relink_left    <= '0;
      relink_valid   <= '0;
      relink_write   <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      relink_flush <= flush_fired;
      if (relink_flush) begin
        absorbed_line <= 1'b0;
        if (absorbed_line) begin
          relink_left     <= tail - free_end;
          relink_position <= tail - 11'd1;
        end
      end else if (absorb_fired) begin
        absorbed_line <= 1'b1;
      end
      if (relink_read) begin
        relink_left     <= relink_left - 1'b1;
        relink_position <= relink_position - 1'b1;
      end
      relink_valid   <= {relink_valid[5:4], relink_valid[3] && slot_parent.absorbed, relink_valid[2:1],
                         relink_read};
      relink_write   <= relink_valid[6] && chosen.absorbed;
      previous_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    relink_slot[2]    <= ring_read_slot;
    relink_slot[3]    <= relink_slot[2];
    relink_slot[4]    <= relink_slot[3];
    relink_parent[4]  <= slot_parent.parent;
    relink_slot[5]    <= relink_slot[4];
    relink_parent[5]  <= relink_parent[4];
    relink_slot[6]    <= relink_slot[5];
    relink_parent[6]  <= relink_parent[5];
    relink_entry      <= parent_parent;
    relink_write_slot <= relink_slot[6];
    relink_root       <= chosen.parent;
    previous_address  <= last_address;
    previous_parent   <= {last_entry.kind == LINK_ABSORBED, last_entry.payload.number[9:0]};
  end

  // ---------------------------------------------------------------------------
  // Issue: one link read a cycle, for the next operation or for a hop

  function automatic logic looks_up(input op_kind_t kind, input logic reject);
    return !reject && (kind == OP_TOUCH || kind == OP_PASS || kind == OP_FORCE || kind == OP_WRITE);
  endfunction

  logic         hop_issue;
  logic [9:0]   hop_address;
  logic         issue;
  logic [2:0]   queued;
  logic         read_1, read_2;
  loop_op_t     read_op_1, read_op_2;
  held_t        read_held_1, read_held_2;
  logic         read_override_1, read_override_2;
  held_t        arrived;

  assign issue             = op_valid && !hop_issue && queued + 3'(read_1) + 3'(read_2) < 3'(READY);
  assign op_ready          = issue;
  assign link_read_address = hop_issue ? hop_address : op.label.slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else if (clear) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= issue;
      read_2 <= read_1;
    end
  end

  // A write after the read was issued overrides the data that comes back
  always_ff @(posedge clk) begin
    read_op_1               <= op;
    read_held_1.address     <= op.label.slot;
    read_held_1.entry       <= '0;
    read_override_1         <= 1'b0;
    read_op_2               <= read_op_1;
    read_held_2             <= apply(read_held_1, last);
    read_override_2         <= read_override_1 || (last_valid && last_address == read_held_1.address);
  end

  always_comb begin
    arrived = read_held_2;
    if (!read_override_2) arrived.entry = link_q;
    arrived = apply(arrived, last);
  end

  // Ready queue: a ring of operations with their link entries, kept current
  loop_op_t     queue_op [READY];
  held_t        queue_held [READY];
  logic         queue_take;
  logic [1:0]   queue_first, queue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= '0;
      queue_first <= '0;
      queue_last  <= '0;
    end else if (clear) begin
      queued      <= '0;
      queue_first <= '0;
      queue_last  <= '0;
    end else begin
      queued <= queued - 3'(queue_take) + 3'(read_2);
      if (queue_take) queue_first <= queue_first + 1'b1;
      if (read_2) queue_last <= queue_last + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < READY; index++) begin
      if (read_2 && queue_last == 2'(index)) begin
        queue_op[index]   <= read_op_2;
        queue_held[index] <= arrived;
      end else begin
        queue_held[index] <= apply(queue_held[index], last);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S1: find. S1 looks at one operation a cycle and hands it to the find
  // output, which walks any absorbed entry to its root before S2 takes it.

  typedef enum logic [1:0] {FOUND_READY, FOUND_HOP, FOUND_WAIT, FOUND_EVALUATE} found_state_t;

  logic          s1_valid;
  loop_op_t      s1_op;
  held_t         s1_held, s1_now;
  logic          s1_leave, s1_hop;

  logic          found_valid;
  loop_op_t      found_op;
  held_t         found_held, found_now;
  found_state_t  found_state;
  logic          found_override;
  logic          found_free, found_hop;
  logic          s2_accept;

  // Survivor cache (S2 side)
  logic          survivor_valid;
  logic [9:0]    survivor_slot;
  ticket_t       survivor_ticket;
  logic [12:0]   survivor_xlast;
  logic          survivor_mark;

  // The last root handed to S2 is kept current too. An absorbed entry whose
  // parent is that root, or the survivor, needs no hop, which covers a held
  // line full of slots merged into one component.
  logic          recent_valid;
  held_t         recent, recent_now;
  logic [9:0]    s1_parent;
  logic          s1_absorbed, s1_to_survivor, s1_to_recent;
  held_t         s1_result;

  // A slot that the last write absorbed went to the survivor of that write,
  // which is still the survivor now. Every compare runs side by side: the
  // parent is compared both as held and as last written, and the recent root
  // is not used in a cycle in which the last write hit it.
  logic       s1_last, s1_cached, recent_hit;
  logic [9:0] held_parent, written_parent;
  assign recent_now     = apply(recent, last);
  assign s1_now         = apply(s1_held, last);
  assign s1_last        = last_valid && last_address == s1_held.address;
  assign s1_cached      = (survivor_valid && s1_held.address == survivor_slot)
                       || (s1_last && last_entry.kind == LINK_ABSORBED);
  assign held_parent    = s1_held.entry.payload.number[9:0];
  assign written_parent = last_entry.payload.number[9:0];
  assign s1_parent      = s1_last ? written_parent : held_parent;
  assign recent_hit     = last_valid && last_address == recent.address;
  assign s1_absorbed    = looks_up(s1_op.kind, s1_op.label.reject) && !s1_cached
                       && s1_now.entry.kind == LINK_ABSORBED;
  assign s1_to_survivor = survivor_valid
                       && (s1_last ? written_parent == survivor_slot : held_parent == survivor_slot);
  assign s1_to_recent   = recent_valid && !recent_hit && recent.entry.kind != LINK_ABSORBED
                       && (s1_last ? written_parent == recent.address : held_parent == recent.address);
  assign s1_hop         = s1_absorbed && !s1_to_survivor && !s1_to_recent;

  always_comb begin
    s1_result = s1_now;
    if (s1_absorbed && s1_to_survivor) s1_result.address = s1_parent;
    else if (s1_absorbed && s1_to_recent) s1_result = recent;
  end

  assign found_free = !found_valid || (found_state == FOUND_READY && s2_accept);
  assign s1_leave   = s1_valid && found_free;
  assign queue_take = queued != '0 && (!s1_valid || s1_leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s1_valid <= 1'b0;
    else if (clear) s1_valid <= 1'b0;
    else if (!s1_valid || s1_leave) s1_valid <= queued != '0;
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      s1_op   <= queue_op[queue_first];
      s1_held <= apply(queue_held[queue_first], last);
    end else begin
      s1_held <= s1_now;
    end
  end

  // Find output and its hops: read, wait for the fabric register, evaluate
  always_comb begin
    found_now = found_held;
    if (found_state == FOUND_EVALUATE && !found_override) found_now.entry = link_q;
    found_now = apply(found_now, last);
    found_hop = found_state == FOUND_EVALUATE && !(survivor_valid && found_now.address == survivor_slot)
             && found_now.entry.kind == LINK_ABSORBED;
  end

  assign hop_issue   = found_valid && found_state == FOUND_HOP;
  assign hop_address = found_held.address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid  <= 1'b0;
      recent_valid <= 1'b0;
    end else if (clear) begin
      found_valid  <= 1'b0;
      recent_valid <= 1'b0;
    end else begin
      if (found_free) found_valid <= s1_valid;
      if (found_valid && found_state == FOUND_READY && s2_accept
          && looks_up(found_op.kind, found_op.label.reject)) recent_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid && found_state == FOUND_READY && s2_accept) recent <= found_now;
    else recent <= recent_now;
  end

  always_ff @(posedge clk) begin
    if (found_free) begin
      found_op       <= s1_op;
      found_held     <= s1_result;
      found_override <= 1'b0;
      if (s1_hop) begin
        found_held.address <= s1_now.entry.payload.number[9:0];
        found_state        <= FOUND_HOP;
      end else begin
        found_state <= FOUND_READY;
      end
    end else begin
      case (found_state)
        FOUND_HOP: begin
          found_held     <= found_now;
          found_override <= 1'b0;
          found_state    <= FOUND_WAIT;
        end
        FOUND_WAIT: begin
          found_held     <= found_now;
          found_override <= last_valid && last_address == found_held.address;
          found_state    <= FOUND_EVALUATE;
        end
        FOUND_EVALUATE: begin
          found_held     <= found_now;
          found_override <= 1'b0;
          if (found_hop) begin
            found_held.address <= found_now.entry.payload.number[9:0];
            found_state        <= FOUND_HOP;
          end else begin
            found_state <= FOUND_READY;
          end
        end
        default: found_held <= found_now;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // S2: merge

  logic         s2_valid;
  loop_op_t     s2_op;
  held_t        s2_held, s2_snooped;

  assign s2_snooped = apply(s2_held, last);

  logic         run_survivor;
  logic         run_cont;
  logic         waiting, voted, voted_keep, vote_back;
  logic [9:0]   waiting_slot;
  logic         waiting_last;
  logic [13:0]  waiting_line;
  logic [4:0]   in_flight;
  logic         decided, overflowed;

  always_ff @(posedge clk) begin
    if (s2_accept) begin
      s2_op   <= found_op;
      s2_held <= found_now;
    end else begin
      s2_held <= s2_snooped;
    end
  end

  // Root and its entry: the write of the operation ahead may have absorbed
  // the root into the survivor, or written the root back
  logic         cached;
  logic [9:0]   root;
  link_entry_t  entry;
  link_entry_t  survivor_entry;

  // S2's two compares (the last write's slot, the survivor's slot) are made a
  // cycle early, against each value those slots can take after the operation
  // ahead, whose own decisions then pick the result
  logic         match_last, match_survivor;
  logic         equal_survivor, equal_ahead, equal_new, write_to_survivor;
  logic         s2_absorbed_last;

  // The slot coming into S2 is the find output's or S2's own, or the parent
  // that the last write moved either of them to. All three candidates are
  // compared with the three slots side by side, so the address select no
  // longer sits in front of the compares.
  logic [9:0] moved_to, new_slot;
  logic       found_moved, held_moved;
  logic [2:0] found_equal, held_equal, moved_equal, equal;

  assign moved_to    = last_entry.payload.number[9:0];
  assign new_slot    = ready_slot[ready_first];
  assign found_moved = last_valid && last_address == found_held.address && last_entry.kind == LINK_ABSORBED;
  assign held_moved  = last_valid && last_address == s2_held.address && last_entry.kind == LINK_ABSORBED;
  assign found_equal = {found_held.address == new_slot, found_held.address == s2_held.address,
                        found_held.address == survivor_slot};
  assign held_equal  = {s2_held.address == new_slot, 1'b1, s2_held.address == survivor_slot};
  assign moved_equal = {moved_to == new_slot, moved_to == s2_held.address, moved_to == survivor_slot};

  always_comb begin
    if (s2_accept) equal = found_moved ? moved_equal : found_equal;
    else equal = held_moved ? moved_equal : held_equal;
  end

  assign {equal_new, equal_ahead, equal_survivor} = equal;

  always_comb begin
    survivor_entry.kind    = LINK_OPEN;
    survivor_entry.payload = survivor_ticket;
    survivor_entry.xlast   = survivor_xlast;
    survivor_entry.mark    = survivor_mark;

    s2_absorbed_last = match_last && last_entry.kind == LINK_ABSORBED;
    cached           = match_survivor || s2_absorbed_last;
    root             = s2_absorbed_last ? survivor_slot : s2_held.address;
    if (cached) entry = survivor_entry;
    else if (match_last) entry = last_entry;
    else entry = s2_held.entry;
  end

  // What the operation does
  typedef enum logic [1:0] {DECIDE_NONE, DECIDE_CLOSE, DECIDE_FORCED, DECIDE_EARLY} decide_t;

  logic         open_root, decided_root;
  logic         take_survivor, absorb, swap, switch_out;
  logic         run_end, has_survivor, new_component, overflow_run;
  decide_t      decide;
  logic         write_code, hand_out;
  logic         join_needed;
  logic         s2_stall, s2_fire;
  logic         flush;

  assign open_root    = !s2_op.label.reject && entry.kind == LINK_OPEN;
  assign decided_root = !s2_op.label.reject && entry.kind == LINK_DECIDED;

  always_comb begin
    take_survivor = 1'b0;
    absorb        = 1'b0;
    switch_out    = 1'b0;
    decide        = DECIDE_NONE;
    write_code    = 1'b0;
    hand_out      = 1'b0;
    join_needed   = 1'b0;
    flush         = 1'b0;
    run_end       = 1'b0;

    case (s2_op.kind)
      OP_TOUCH: begin
        run_end = s2_op.run_end;
        if (open_root) begin
          if (!run_survivor) begin
            take_survivor = 1'b1;
            switch_out    = !cached && survivor_valid;
          end else if (!cached) begin
            absorb      = 1'b1;
            join_needed = entry.payload.valid && survivor_ticket.valid;
          end
        end
      end
      OP_RUN: run_end = 1'b1;
      OP_PASS: begin
        if (open_root && !cached && entry.mark != line[0] && entry.xlast == s2_op.x1)
          decide = DECIDE_CLOSE;
      end
      OP_FORCE: if (open_root && !cached) decide = DECIDE_FORCED;
      OP_WRITE: begin
        write_code = 1'b1;
        if (open_root && !entry.payload.valid) begin
          if (ticket_available) begin
            hand_out    = 1'b1;
            join_needed = 1'b1;
          end else begin
            decide = DECIDE_EARLY;
          end
        end
      end
      OP_EMPTY: write_code = 1'b1;
      OP_FLUSH: flush = 1'b1;
      default: ;
    endcase
  end

  // The survivor's slot goes to a root that already has a run on the line,
  // which encloses every component touched before it, so that no find of the
  // rest of the line walks through a slot absorbed there. Tickets and codes
  // follow the specification's survivor, whose ticket stays in the cache.
  assign swap          = absorb && entry.mark == line[0];
  assign has_survivor  = run_survivor || take_survivor;
  assign new_component = run_end && !has_survivor && slot_free;
  assign overflow_run  = run_end && !has_survivor && !slot_free;

  // Stalls come from registered conditions only, whatever the operation, so
  // each room keeps one operation of margin. An early decision holds every
  // later operation until its code is out.
  logic room_stall;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) room_stall <= 1'b1;
    else room_stall <= 6'(in_flight) + 6'd3 > 6'(record_free) || !join_room || !code_room
                    || (slot_free && (ready_count == 3'd0 || (ready_count == 3'd1 && prefetch != free_end)));
  end

  assign vote_back = keep_write && keep_slot == waiting_slot;
  assign s2_stall  = waiting || room_stall;
  assign s2_fire       = s2_valid && !s2_stall;
  assign s2_accept     = !s2_valid || !s2_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) s2_valid <= 1'b0;
    else if (clear) s2_valid <= 1'b0;
    else if (s2_accept) s2_valid <= found_valid && found_state == FOUND_READY;
  end

  // Link table writes. The relink pass writes only while the loop is empty.
  always_comb begin
    link_write         = 1'b0;
    link_write_address = root;
    link_write_entry   = entry;
    write_to_survivor  = switch_out || (new_component && survivor_valid) || (flush && survivor_valid);
    if (s2_fire) begin
      if (write_to_survivor) begin
        link_write         = 1'b1;
        link_write_address = survivor_slot;
        link_write_entry   = survivor_entry;
      end else if (swap) begin
        link_write                      = 1'b1;
        link_write_address              = survivor_slot;
        link_write_entry.kind           = LINK_ABSORBED;
        link_write_entry.payload        = '0;
        link_write_entry.payload.number = {2'd0, root};
      end else if (absorb) begin
        link_write                      = 1'b1;
        link_write_entry.kind           = LINK_ABSORBED;
        link_write_entry.payload        = '0;
        link_write_entry.payload.number = {2'd0, survivor_slot};
      end else if (decide != DECIDE_NONE) begin
        link_write            = 1'b1;
        link_write_entry.kind = LINK_DECIDED;
      end else if (hand_out) begin
        link_write               = 1'b1;
        link_write_entry.payload = next_ticket;
      end
    end
    if (relink_write) begin
      link_write                      = 1'b1;
      link_write_address              = relink_write_slot;
      link_write_entry                = '0;
      link_write_entry.kind           = LINK_ABSORBED;
      link_write_entry.payload.number = {2'd0, relink_root};
    end
  end

  // The compares of the next operation in S2, picked by this one's decisions
  always_ff @(posedge clk) begin
    if (s2_accept) begin
      match_last <= link_write && (write_to_survivor || swap ? equal_survivor : equal_ahead);
      if (s2_fire && flush) match_survivor <= 1'b0;
      else if (s2_fire && (take_survivor && !cached || swap)) match_survivor <= equal_ahead;
      else if (s2_fire && new_component) match_survivor <= equal_new;
      else match_survivor <= survivor_valid && equal_survivor;
    end else begin
      match_last     <= 1'b0;
      match_survivor <= survivor_valid && equal_survivor;
    end
  end

  assign flush_fired  = s2_fire && flush;
  assign absorb_fired = s2_fire && absorb;
  assign retire      = s2_fire && (absorb || decide != DECIDE_NONE);
  assign retire_slot = swap ? survivor_slot : root;
  assign allocate    = s2_fire && new_component;
  assign ticket_take = s2_fire && hand_out;

  // Union table: a join, or a fresh root for a ticket handed out, one cycle
  // after its operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) join_valid <= 1'b0;
    else if (clear) join_valid <= 1'b0;
    else join_valid <= s2_fire && join_needed;
  end

  always_ff @(posedge clk) begin
    join_write.pool  <= pool;
    join_write.entry <= '0;
    if (hand_out) begin
      join_write.number     <= next_ticket.number;
      join_write.entry.root <= 1'b1;
      join_write.entry.lap  <= next_ticket.lap;
    end else begin
      join_write.number        <= entry.payload.number;
      join_write.entry.lap     <= entry.payload.lap;
      join_write.entry.decided <= survivor_ticket.lap;
      join_write.entry.line    <= {2'd0, survivor_ticket.number};
    end
  end

  // Codes leave one cycle after their operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) code_valid <= 1'b0;
    else if (clear) code_valid <= 1'b0;
    else code_valid <= (s2_fire && write_code && decide == DECIDE_NONE)
                    || (waiting && (voted || vote_back) && code_room);
  end

  always_ff @(posedge clk) begin
    if (waiting) begin
      code_last  <= waiting_last;
      code_empty <= 1'b0;
      code_line  <= waiting_line;
      code       <= {15'd0, voted ? voted_keep : keep_value};
    end else begin
      code_last  <= s2_op.last;
      code_empty <= s2_op.kind == OP_EMPTY;
      code_line  <= s2_op.line;
      if (s2_op.kind == OP_EMPTY || s2_op.label.reject) code <= 16'h0000;
      else if (decided_root) code <= {15'd0, keep_bits[s2_held.address]};
      else if (entry.payload.valid) code <= {4'h8, entry.payload.number};
      else code <= {4'h8, next_ticket.number};
    end
  end

  // S2 state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_valid <= 1'b0;
      run_survivor   <= 1'b0;
      run_cont       <= 1'b0;
      waiting        <= 1'b0;
      voted          <= 1'b0;
      in_flight      <= '0;
      decided        <= 1'b0;
      overflowed     <= 1'b0;
      overflows      <= '0;
    end else if (clear) begin
      survivor_valid <= 1'b0;
      run_survivor   <= 1'b0;
      run_cont       <= 1'b0;
      waiting        <= 1'b0;
      voted          <= 1'b0;
      in_flight      <= '0;
      decided        <= 1'b0;
      overflowed     <= 1'b0;
    end else begin
      // Counters follow their events one cycle later
      decided    <= s2_fire && decide != DECIDE_NONE;
      overflowed <= s2_fire && overflow_run;
      in_flight  <= in_flight + 5'(decided) - 5'(keep_write);
      if (page_start) overflows <= '0;
      else if (overflowed) overflows <= overflows + 1'b1;

      if (waiting) begin
        if (vote_back) begin
          voted      <= 1'b1;
          voted_keep <= keep_value;
        end
        if ((voted || vote_back) && code_room) begin
          waiting <= 1'b0;
          voted   <= 1'b0;
        end
      end

      if (s2_fire) begin
        if (decide == DECIDE_EARLY) begin
          waiting      <= 1'b1;
          waiting_slot <= root;
          waiting_last <= s2_op.last;
          waiting_line <= s2_op.line;
        end
        if (take_survivor) begin
          run_survivor    <= 1'b1;
          survivor_valid  <= 1'b1;
          survivor_slot   <= root;
          survivor_ticket <= entry.payload;
          survivor_xlast  <= entry.xlast;
          survivor_mark   <= entry.mark;
        end
        if (absorb && !survivor_ticket.valid) survivor_ticket <= entry.payload;
        if (swap) survivor_slot <= root;
        if (s2_op.kind == OP_TOUCH && (s2_op.label.reject || decided_root)) run_cont <= 1'b1;

        if (run_end) begin
          run_survivor <= 1'b0;
          run_cont     <= 1'b0;
          if (has_survivor) begin
            survivor_xlast <= s2_op.x1;
            survivor_mark  <= line[0];
          end else if (new_component) begin
            survivor_valid  <= 1'b1;
            survivor_slot   <= ready_slot[ready_first];
            survivor_ticket <= '0;
            survivor_xlast  <= s2_op.x1;
            survivor_mark   <= line[0];
          end
        end
        if (flush) survivor_valid <= 1'b0;
      end
    end
  end

  assign stats_read_address = root;

  // ---------------------------------------------------------------------------
  // S3: statistics, two cycles after S2 while the read comes back

  typedef struct packed {
    logic        load;
    logic        absorb;
    logic        swap;
    logic        create;
    logic        fold;
    logic        run_end;
    logic        overflow;
    logic        decide;
    logic        writeback;
    logic [9:0]  slot;
    logic [12:0] x0;
    logic [12:0] x1;
    logic [12:0] length;
    run_sums_t   sums;
    logic        cont;
    logic        forced;
    logic        early;
    ticket_t     ticket;
    logic [13:0] line;
    logic [13:0] decision_line;
    logic        late;
    logic [13:0] top;
    logic        use_acc;
    logic        use_data;
    logic        use_run;
  } step_t;

  logic   s3a_valid, s3_valid;
  step_t  s3a;
  /* verilator lint_off UNUSEDSIGNAL */
  // The accumulator enable reads absorb and fold in S3a, so S3 leaves them
  step_t  s3;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3a_valid <= 1'b0;
      s3_valid  <= 1'b0;
    end else if (clear) begin
      s3a_valid <= 1'b0;
      s3_valid  <= 1'b0;
    end else begin
      s3a_valid <= s2_fire;
      s3_valid  <= s3a_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3a.load          <= take_survivor && !cached;
    s3a.absorb        <= absorb;
    s3a.swap          <= swap;
    s3a.create        <= new_component;
    s3a.fold          <= run_end && has_survivor;
    s3a.run_end       <= run_end;
    s3a.overflow      <= overflow_run;
    s3a.decide        <= decide != DECIDE_NONE;
    s3a.writeback     <= (take_survivor && !cached || new_component || flush) && survivor_valid;
    s3a.slot          <= new_component ? ready_slot[ready_first] : root;
    s3a.x0            <= s2_op.x0;
    s3a.x1            <= s2_op.x1;
    s3a.length        <= s2_op.x1 - s2_op.x0 + 13'd1;
    s3a.sums          <= s2_op.sums;
    s3a.cont          <= run_cont || (s2_op.kind == OP_TOUCH && (s2_op.label.reject || decided_root));
    s3a.forced        <= decide == DECIDE_FORCED;
    s3a.early         <= decide == DECIDE_EARLY;
    s3a.ticket        <= entry.payload;
    s3a.line          <= line;
    s3a.decision_line <= decision_line;
    s3a.use_acc       <= absorb || (run_end && has_survivor && !(take_survivor && !cached));
    s3a.use_data      <= take_survivor && !cached || absorb;
    s3a.use_run       <= run_end && (has_survivor || new_component);
    s3a.late          <= line >= 14'd1023;
    s3a.top           <= line - 14'd1023;
    s3                <= s3a;
  end

  // Statistics writes of the last two cycles, which the read has missed.
  // Whether they hit the slot read is found one stage early.
  // Each select is kept in four copies, one per group of fields, because a
  // single flip-flop driving all 231 bits costs up to 2 ns of routing. Each
  // copy has a kept process of its own, because Yosys merges equal
  // flip-flops even when the signal is kept.
  logic        written_1;
  logic [3:0]  hit_1, hit_2;
  logic [9:0]  written_address_1;
  stats_t      written_data_1, written_data_2;

  always_ff @(posedge clk) begin
    written_1         <= stats_write;
    written_address_1 <= stats_write_address;
    written_data_1    <= stats_write_data;
    written_data_2    <= written_data_1;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : hit_copy
    (* keep *)
    always_ff @(posedge clk) begin
      hit_1[copy] <= stats_write && stats_write_address == s3a.slot;
      hit_2[copy] <= written_1 && written_address_1 == s3a.slot;
    end
  end

  stats_t      acc;
  logic [9:0]  acc_slot;
  stats_t      data;

  always_comb begin
    data = stats_q;
    if (hit_2[0]) {data.x0, data.x1, data.y0, data.y1, data.xtop} = {written_data_2.x0, written_data_2.x1,
                    written_data_2.y0, written_data_2.y1, written_data_2.xtop};
    if (hit_1[0]) {data.x0, data.x1, data.y0, data.y1, data.xtop} = {written_data_1.x0, written_data_1.x1,
                    written_data_1.y0, written_data_1.y1, written_data_1.xtop};
    if (hit_2[1]) {data.n, data.s, data.cont, data.queued} = {written_data_2.n, written_data_2.s,
                    written_data_2.cont, written_data_2.queued};
    if (hit_1[1]) {data.n, data.s, data.cont, data.queued} = {written_data_1.n, written_data_1.s,
                    written_data_1.cont, written_data_1.queued};
    if (hit_2[2]) {data.csum, data.rsum} = {written_data_2.csum, written_data_2.rsum};
    if (hit_1[2]) {data.csum, data.rsum} = {written_data_1.csum, written_data_1.rsum};
    if (hit_2[3]) {data.gsum, data.bsum} = {written_data_2.gsum, written_data_2.bsum};
    if (hit_1[3]) {data.gsum, data.bsum} = {written_data_1.gsum, written_data_1.bsum};
  end

  // New accumulator: the sum of up to three members (the cached survivor, the
  // slot read, the run), added through a carry-save stage
  function automatic logic [31:0] add3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum, carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return sum + carry;
  endfunction

  // Minimum of the members in use (a, b, c with their use bits) from three
  // compares of the raw values, side by side; the use bits only steer the pick
  function automatic logic [12:0] low3(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c,
                                       input logic use_a, input logic use_b, input logic use_c);
    logic ab, ac, bc;
    ab = a <= b;
    ac = a <= c;
    bc = b <= c;
    if (use_a && (!use_b || ab) && (!use_c || ac)) return a;
    else if (use_b && (!use_c || bc)) return b;
    else return c;
  endfunction

  function automatic logic [12:0] high3(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c,
                                        input logic use_a, input logic use_b, input logic use_c);
    logic ab, ac, bc;
    ab = a >= b;
    ac = a >= c;
    bc = b >= c;
    if (use_a && (!use_b || ab) && (!use_c || ac)) return a;
    else if (use_b && (!use_c || bc)) return b;
    else return c;
  endfunction

  logic   use_acc, use_data, use_run;
  stats_t next_acc;
  logic   due;

  always_comb begin
    use_acc  = s3.use_acc;
    use_data = s3.use_data;
    use_run  = s3.use_run;

    next_acc.n    = 23'(add3(use_acc ? 32'(acc.n) : '0, use_data ? 32'(data.n) : '0,
                              use_run ? 32'(s3.length) : '0));
    next_acc.s    = 23'(add3(use_acc ? 32'(acc.s) : '0, use_data ? 32'(data.s) : '0,
                              use_run ? 32'(s3.sums.stroke) : '0));
    next_acc.csum = 31'(add3(use_acc ? 32'(acc.csum) : '0, use_data ? 32'(data.csum) : '0,
                              use_run ? 32'(s3.sums.contrast) : '0));
    next_acc.rsum = 28'(add3(use_acc ? 32'(acc.rsum) : '0, use_data ? 32'(data.rsum) : '0,
                              use_run ? 32'(s3.sums.red) : '0));
    next_acc.gsum = 29'(add3(use_acc ? 32'(acc.gsum) : '0, use_data ? 32'(data.gsum) : '0,
                              use_run ? 32'(s3.sums.green) : '0));
    next_acc.bsum = 28'(add3(use_acc ? 32'(acc.bsum) : '0, use_data ? 32'(data.bsum) : '0,
                              use_run ? 32'(s3.sums.blue) : '0));

    next_acc.x0 = low3(acc.x0, data.x0, s3.x0, use_acc, use_data, use_run);
    next_acc.x1 = high3(acc.x1, data.x1, s3.x1, use_acc, use_data, use_run);
    if (s3.create) begin
      next_acc.y0   = s3.line;
      next_acc.xtop = s3.x0;
    end else if (use_acc && use_data) begin
      next_acc.y0   = data.y0 < acc.y0 ? data.y0 : acc.y0;
      next_acc.xtop = data.y0 < acc.y0 || (data.y0 == acc.y0 && data.xtop < acc.xtop) ? data.xtop : acc.xtop;
    end else if (use_data) begin
      next_acc.y0   = data.y0;
      next_acc.xtop = data.xtop;
    end else begin
      next_acc.y0   = acc.y0;
      next_acc.xtop = acc.xtop;
    end
    if (use_run) next_acc.y1 = s3.line;
    else if (use_acc && use_data) next_acc.y1 = data.y1 > acc.y1 ? data.y1 : acc.y1;
    else if (use_data) next_acc.y1 = data.y1;
    else next_acc.y1 = acc.y1;

    next_acc.cont   = (use_acc && acc.cont) || (use_data && data.cont) || (use_run && s3.cont);
    next_acc.queued = (use_acc && acc.queued) || (use_data && data.queued);
  end

  // Forced queue: a survivor whose top line is 1,023 lines up is forced next
  // line. No open root is older than that, so the smaller y0 is the top line
  // exactly when either member's y0 is.
  assign due = use_run && s3.late && !next_acc.queued
            && ((use_acc && acc.y0 == s3.top) || (use_data && data.y0 == s3.top));

  // Accumulator enable, taken from S3a a cycle early in two kept copies,
  // each for half of the 231 bits
  logic [1:0] acc_take;

  for (genvar copy = 0; copy < 2; copy++) begin : acc_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) acc_take[copy] <= 1'b0;
      else if (clear) acc_take[copy] <= 1'b0;
      else acc_take[copy] <= s3a_valid && (s3a.load || s3a.absorb || s3a.create || s3a.fold);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_take[0]) begin
      {acc.x0, acc.x1, acc.y0, acc.y1, acc.xtop, acc.n, acc.s, acc.cont}
        <= {next_acc.x0, next_acc.x1, next_acc.y0, next_acc.y1, next_acc.xtop, next_acc.n, next_acc.s,
            next_acc.cont};
      acc.queued <= next_acc.queued || due;
    end
    if (acc_take[1])
      {acc.csum, acc.rsum, acc.gsum, acc.bsum} <= {next_acc.csum, next_acc.rsum, next_acc.gsum, next_acc.bsum};
    if (s3_valid && (s3.load || s3.create || s3.swap)) acc_slot <= s3.slot;
  end

  assign stats_write         = s3_valid && s3.writeback;
  assign stats_write_address = acc_slot;
  assign stats_write_data    = acc;

  // Run results and decisions, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_valid    <= 1'b0;
      forced_push    <= 1'b0;
      run_done       <= 1'b0;
      decision_valid <= 1'b0;
    end else if (clear) begin
      label_valid    <= 1'b0;
      forced_push    <= 1'b0;
      run_done       <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      label_valid    <= s3_valid && s3.run_end;
      forced_push    <= s3_valid && due;
      run_done       <= s3_valid && use_run;
      decision_valid <= s3_valid && s3.decide;
    end
  end

  always_ff @(posedge clk) begin
    label.reject    <= s3.overflow;
    label.slot      <= s3.create || s3.load || s3.swap ? s3.slot : acc_slot;
    forced_slot     <= s3.create || s3.load || s3.swap ? s3.slot : acc_slot;
    run_y0          <= next_acc.y0;
    decision.stats  <= data;
    decision.slot   <= s3.slot;
    decision.forced <= s3.forced;
    decision.early  <= s3.early;
    decision.ticket <= s3.ticket;
    decision.line   <= s3.decision_line;
  end

`ifndef SYNTHESIS
  // Link table collisions. A read issued in the cycle of a write to the same
  // slot returns the old entry, so the override must be set when it arrives.
  logic collided_1, collided_2, hop_collided_1, hop_collided_2;

  always_ff @(posedge clk) begin
    collided_1     <= issue && link_write && link_write_address == link_read_address;
    collided_2     <= collided_1;
    hop_collided_1 <= hop_issue && link_write && link_write_address == link_read_address;
    hop_collided_2 <= hop_collided_1;
    if (!clear && read_2 && collided_2 && !read_override_2)
      $fatal(1, "assertion: link read met a write to slot %0d and kept the old entry", read_held_2.address);
    if (!clear && found_state == FOUND_EVALUATE && hop_collided_2 && !found_override)
      $fatal(1, "assertion: hop read met a write to slot %0d and kept the old entry", found_held.address);
    if (!clear && relink_busy && issue)
      $fatal(1, "assertion: an operation entered the loop during the relink pass");
  end
`endif

  assign idle = !read_1 && !read_2 && queued == '0 && !s1_valid && !found_valid && !s2_valid
             && !s3a_valid && !s3_valid && !label_valid && !forced_push && !run_done && !decision_valid
             && !code_valid && !join_valid && !retiring && !waiting && !decided && in_flight == '0
             && !init_busy && !relink_busy;

endmodule
