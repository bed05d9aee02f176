// Scan generator: merges the runs of a line with those of the line above into operations
//
// The upper runs come from the run ring (columns) and the hold (labels), the
// lower runs from the run FIFO, and each side keeps a window of up to six runs
// in registers. The compares that decide a step are made one cycle ahead, for
// each of the four ways the two windows can move, so a cycle only selects.
// One TOUCH, PASS or RUN goes out every cycle, and a touched upper run leaves
// together with its last touch. Lower runs are copied into the run ring as
// they are taken, and become the upper runs of the next line.
module component_scan
  import component_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              start,
  input  logic              final_line,
  input  logic [11:0]       upper_ring,
  input  logic [12:0]       upper_hold,
  input  logic [11:0]       upper_count,
  output logic              done,
  output logic [11:0]       lower_ring,
  output logic [11:0]       lower_count,

  // Lower runs, taken from the head of the run FIFO
  input  logic              head_valid,
  input  run_entry_t        head,
  output logic              pop,

  // Run ring and hold
  output logic              ring_write,
  output logic [11:0]       ring_write_address,
  output logic [25:0]       ring_write_data,
  output logic [11:0]       ring_read_address,
  input  logic [25:0]       ring_read_data,
  output logic [12:0]       hold_read_address,
  input  label_t            hold_read_data,

  // Operations
  output logic              op_valid,
  output loop_op_t          op,
  input  logic              op_room
);

  localparam int RING   = 3072;
  localparam int WINDOW = 6;

  function automatic logic [11:0] ring_add(input logic [11:0] position, input logic [11:0] offset);
    logic [12:0] sum;
    sum = 13'(position) + 13'(offset);
    return sum >= 13'(RING) ? 12'(sum - 13'(RING)) : sum[11:0];
  endfunction

  logic        active;
  logic        any_left;     // left != 0, kept as a register
  logic [11:0] upper_start;
  logic [12:0] hold_start;
  logic [11:0] upper_total, fetched, left;

  // Upper window, prefetched from the run ring (x0 and x1 + 1) and the hold.
  // A read lands in a register first, because the ring's block RAMs leave no
  // time for their output select and the window's input select in one cycle.
  logic        reading, arriving;
  logic [25:0] ring_q;
  label_t      hold_q;
  logic [12:0] upper_x0 [WINDOW];
  logic [13:0] upper_x1p [WINDOW];
  label_t      upper_label [WINDOW];
  logic [2:0]  upper_held;
  logic        touched;
  logic        advance_upper;
  logic [2:0]  upper_after;
  logic        fetch;

  assign upper_after       = upper_held - 3'(advance_upper);
  assign fetch             = active && fetched != upper_total
                          && upper_held + 3'(reading) + 3'(arriving) < 3'(WINDOW);
  assign ring_read_address = ring_add(upper_start, fetched);
  assign hold_read_address = hold_start + 13'(fetched);

  always_ff @(posedge clk) begin
    ring_q <= ring_read_data;
    hold_q <= hold_read_data;

    // The move is decided late, so the slot of an arriving run is found for
    // both cases and the move only picks (here and in the lower window)
    for (int index = 0; index < WINDOW; index++) begin
      if (advance_upper ? arriving && upper_held == 3'(index + 1)
                        : arriving && upper_held == 3'(index)) begin
        upper_x0[index]    <= ring_q[25:13];
        upper_x1p[index]   <= 14'(ring_q[12:0]);
        upper_label[index] <= hold_q;
      end else if (advance_upper && index < WINDOW - 1) begin
        upper_x0[index]    <= upper_x0[index + 1];
        upper_x1p[index]   <= upper_x1p[index + 1];
        upper_label[index] <= upper_label[index + 1];
      end
    end
  end

  // Lower window, refilled from the FIFO while it has room, up to the line's
  // end. The sums wait in a small ring beside it, so that a take shifts only
  // the columns.
  logic [12:0] lower_x0 [WINDOW];
  logic [13:0] lower_x1p [WINDOW];
  run_sums_t   lower_sums [8];
  logic [2:0]  sums_first;
  logic [2:0]  lower_held;
  logic        lower_ended;
  logic        take_lower;
  logic [2:0]  lower_after;
  logic        head_run;

  assign head_run    = head.kind == ENTRY_RUN || head.kind == ENTRY_RUN_END;
  assign pop         = active && !lower_ended && head_valid && lower_held < 3'(WINDOW - 1);
  assign lower_after = lower_held - 3'(take_lower);

  always_ff @(posedge clk) begin
    for (int index = 0; index < WINDOW; index++) begin
      if (take_lower ? pop && head_run && lower_held == 3'(index + 1)
                     : pop && head_run && lower_held == 3'(index)) begin
        lower_x0[index]  <= head.x0;
        lower_x1p[index] <= 14'(head.x1) + 14'd1;
      end else if (take_lower && index < WINDOW - 1) begin
        lower_x0[index]  <= lower_x0[index + 1];
        lower_x1p[index] <= lower_x1p[index + 1];
      end
    end
    if (pop && head_run) lower_sums[sums_first + lower_held] <= head.sums;
  end

  // Compares for the pair (upper i, lower j), at bit 3i + j: a is
  // U.x0 <= L.x1 + 1, b is U.x1 + 1 >= L.x0, and beyond is U.x1 > L.x1
  logic [8:0] pair_a, pair_b, pair_beyond;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        pair_a[3*i + j]      = 14'(upper_x0[i]) <= lower_x1p[j];
        pair_b[3*i + j]      = upper_x1p[i] >= 14'(lower_x0[j]);
        pair_beyond[3*i + j] = upper_x1p[i] > lower_x1p[j];
      end
    end
  end

  // Flags of the current pair, registered
  typedef struct packed {
    logic valid;
    logic touch;
    logic beyond;
    logic left;
    logic keeps;
    logic next;
  } flags_t;

  flags_t flags, next_flags;
  logic [3:0] candidate_valid, candidate_touch, candidate_beyond, candidate_left, candidate_keeps,
              candidate_next;

  // Flags for the pair the windows will show after moving by (i, j), at bit
  // 2i + j. An entry that is not in the window yet but will come makes them
  // invalid, and the next cycle computes them again without moving.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        candidate_valid[2*i + j]  = upper_held > 3'(i) && lower_held > 3'(j)
                                 && (lower_held > 3'(j + 1) || lower_ended)
                                 && (upper_held > 3'(i + 1) || left <= 12'(i + 1));
        candidate_touch[2*i + j]  = pair_a[3*i + j] && pair_b[3*i + j];
        candidate_beyond[2*i + j] = pair_beyond[3*i + j];
        candidate_left[2*i + j]   = !pair_b[3*i + j];
        candidate_keeps[2*i + j]  = lower_held > 3'(j + 1) && pair_b[3*i + j + 1];
        candidate_next[2*i + j]   = upper_held > 3'(i + 1) && left > 12'(i + 1) && pair_a[3*i + j + 3];
      end
    end
  end

  // The four cases, from registered flags
  logic c_valid, lower_over, ready;
  logic emit;
  loop_op_t next_op;

  always_comb begin
    c_valid    = lower_held != '0;
    lower_over = lower_ended && lower_held == '0;
    ready      = active && op_room;

    advance_upper = 1'b0;
    take_lower    = 1'b0;
    emit          = 1'b0;
    next_op       = '0;
    next_op.x0    = lower_x0[0];
    next_op.x1    = 13'(lower_x1p[0] - 14'd1);
    next_op.sums  = lower_sums[sums_first];
    next_op.label = upper_label[0];

    if (ready) begin
      if (any_left && c_valid) begin
        if (flags.valid) begin
          if (flags.touch) begin
            emit         = 1'b1;
            next_op.kind = OP_TOUCH;
            if (flags.beyond) begin
              next_op.run_end = 1'b1;
              take_lower      = 1'b1;
              advance_upper   = !flags.keeps;
            end else begin
              next_op.run_end = !flags.next;
              take_lower      = !flags.next;
              advance_upper   = 1'b1;
            end
          end else if (flags.left) begin
            emit          = !touched;
            next_op.kind  = OP_PASS;
            next_op.x1    = 13'(upper_x1p[0] - 14'd1);
            advance_upper = 1'b1;
          end else begin
            emit            = 1'b1;
            next_op.kind    = OP_RUN;
            next_op.run_end = 1'b1;
            next_op.label   = '0;
            take_lower      = 1'b1;
          end
        end
      end else if (any_left && lower_over && upper_held != '0) begin
        emit          = !touched;
        next_op.kind  = OP_PASS;
        next_op.x1    = 13'(upper_x1p[0] - 14'd1);
        advance_upper = 1'b1;
      end else if (!any_left && c_valid) begin
        emit            = 1'b1;
        next_op.kind    = OP_RUN;
        next_op.run_end = 1'b1;
        next_op.label   = '0;
        take_lower      = 1'b1;
      end
    end

    next_flags.valid  = candidate_valid[{advance_upper, take_lower}];
    next_flags.touch  = candidate_touch[{advance_upper, take_lower}];
    next_flags.beyond = candidate_beyond[{advance_upper, take_lower}];
    next_flags.left   = candidate_left[{advance_upper, take_lower}];
    next_flags.keeps  = candidate_keeps[{advance_upper, take_lower}];
    next_flags.next   = candidate_next[{advance_upper, take_lower}];
  end

  assign done = active && lower_over && !any_left && !op_valid;

  // The ring keeps x1 + 1 (at most 5,120), so a read needs no adder
  assign ring_write         = take_lower;
  assign ring_write_address = ring_add(lower_ring, lower_count);
  assign ring_write_data    = {lower_x0[0], lower_x1p[0][12:0]};

  always_ff @(posedge clk) begin
    op    <= next_op;
    flags <= next_flags;
    if (start || clear) flags.valid <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      any_left   <= 1'b0;
      reading    <= 1'b0;
      arriving   <= 1'b0;
      upper_held <= '0;
      lower_held <= '0;
      op_valid   <= 1'b0;
    end else if (clear) begin
      active     <= 1'b0;
      reading    <= 1'b0;
      arriving   <= 1'b0;
      upper_held <= '0;
      lower_held <= '0;
      op_valid   <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      lower_ended <= final_line;
      upper_start <= upper_ring;
      hold_start  <= upper_hold;
      upper_total <= upper_count;
      left        <= upper_count;
      any_left    <= upper_count != '0;
      lower_ring  <= ring_add(upper_ring, upper_count);
      lower_count <= '0;
      sums_first  <= '0;
      fetched     <= '0;
      reading     <= 1'b0;
      arriving    <= 1'b0;
      upper_held  <= '0;
      lower_held  <= '0;
      touched     <= 1'b0;
      op_valid    <= 1'b0;
    end else begin
      op_valid <= emit;
      if (done) active <= 1'b0;
      reading    <= fetch;
      arriving   <= reading;
      upper_held <= upper_after + 3'(arriving);
      lower_held <= lower_after + 3'(pop && head_run);
      if (fetch) fetched <= fetched + 1'b1;
      if (advance_upper) begin
        left     <= left - 1'b1;
        any_left <= left != 12'd1;
        touched  <= 1'b0;
      end else if (emit && next_op.kind == OP_TOUCH) begin
        touched <= 1'b1;
      end
      if (take_lower) begin
        lower_count <= lower_count + 1'b1;
        sums_first  <= sums_first + 1'b1;
      end
      if (pop && (head.kind == ENTRY_RUN_END || head.kind == ENTRY_LINE_END)) lower_ended <= 1'b1;
    end
  end

endmodule
