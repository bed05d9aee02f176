// SDR SDRAM controller for the band of one side
//
// Each word of a command is one READ or WRITE of burst length 1, so transfers
// start and stop at any column, and rows stay open until another row of their
// bank or a refresh needs them. ACTIVE, PRECHARGE and REFRESH are chosen two
// cycles ahead into a register, so the word path depends only on registered
// flags. Near the end of a row or of a command, the bank of the row that
// follows is opened in a free slot, so a long transfer runs on without a gap.
module sdram_controller #(
  parameter int INIT_CYCLES      = 26700,
  parameter int REFRESH_INTERVAL = 1000,
  parameter int READ_LATENCY     = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Drops every command and word taken but not yet done, while the core
  // side of the FIFOs is in reset
  input  logic        flush,

  input  logic        command_valid,
  output logic        command_ready,
  input  logic [36:0] command,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,

  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_ready,

  output logic        initialized,
  output logic        overflow,

  output logic        pin_cke,
  output logic        pin_cs_n,
  output logic        pin_ras_n,
  output logic        pin_cas_n,
  output logic        pin_we_n,
  output logic [1:0]  pin_ba,
  output logic [12:0] pin_a,
  output logic [3:0]  pin_dqm,
  output logic [31:0] pin_dq_out,
  output logic        pin_dq_oe,
  input  logic [31:0] pin_dq_in
);

  // Part timing in cycles of 7.5 ns (assumed part)
  localparam int CAS_LATENCY   = 3;
  localparam int T_RCD         = 3;
  localparam int T_RP          = 3;
  localparam int T_RAS         = 6;
  localparam int T_RC          = 8;
  localparam int T_RRD         = 2;
  localparam int T_WR          = 2;
  localparam int T_RFC         = 9;
  localparam int T_MRD         = 2;
  // The DQ enable reaches the pads a cycle ahead of a WRITE, which with
  // CAS latency plus two would overlap the release of the last read word
  // (tHZ after it), so a WRITE waits a cycle more
  localparam int READ_TO_WRITE = CAS_LATENCY + 3;
  localparam int PREPARE_WORDS = 16;

  // Burst length 1, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE = 13'h030;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // Countdown of a timing rule: ok when a command may go this cycle, soon
  // when it may go next cycle, later when it may go the cycle after. Each
  // flag is registered, so the flags of the next cycle are the registered
  // flags one step on and no compare on the count lies on a decision path.
  typedef struct packed {
    logic [3:0] count;
    logic       ok;
    logic       soon;
    logic       later;
  } wait_t;

  function automatic wait_t wait_start(input int cycles);
    wait_t value;
    value.count = cycles == 0 ? 4'd0 : 4'(cycles - 1);
    value.ok    = cycles <= 1;
    value.soon  = cycles <= 2;
    value.later = cycles <= 3;
    return value;
  endfunction

  // One cycle on: ok is count 0, soon count 1 or less, later count 2 or less,
  // so each flag of the next cycle is the flag one step further out now, and
  // the ok flag of now is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic wait_t wait_step(input wait_t value);
    wait_t next;
    next.count = value.count == '0 ? '0 : value.count - 4'd1;
    next.ok    = value.soon;
    next.soon  = value.later;
    next.later = value.count <= 4'd3;
    return next;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The row after the current one is needed when the words left run past it
  function automatic logic row_crossing(input logic [12:0] words_after);
    return !words_after[12] && words_after != '0;
  endfunction

  // One flag a bank
  function automatic logic [3:0] bank_select(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

  // Init
  typedef enum logic [2:0] {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    RUN
  } init_state_t;

  init_state_t state;
  logic        in_run;
  logic [14:0] init_count;
  logic        init_done;
  logic [1:0]  init_refreshes;

  // Current command
  logic        current_valid;
  logic        current_write;
  logic [22:0] current_address;
  logic [11:0] current_left;
  logic        current_last;
  logic        current_hit;
  logic        current_ready;
  logic        word_blocked;
  logic        stale;
  logic        current_small;
  logic [12:0] after_row;
  logic        crossing;
  logic [13:0] next_block;
  logic        next_hit;
  logic        head_hit;
  logic        head_fresh;

  // Banks
  logic [3:0]  bank_open;
  logic [11:0] bank_row [4];
  wait_t [3:0] rcd_wait;
  wait_t [3:0] ras_wait;
  wait_t [3:0] rc_wait;
  wait_t [3:0] rp_wait;
  wait_t [3:0] wr_wait;
  /* verilator lint_off UNUSEDSIGNAL */
  // These rules are only ever checked now or only a cycle ahead
  wait_t       rrd_wait;
  wait_t       turn_wait;
  wait_t       command_wait;
  /* verilator lint_on UNUSEDSIGNAL */

  // Which banks hold a row
  function automatic logic [3:0] row_matches(input logic [11:0] row);
    logic [3:0] match;
    for (int b = 0; b < 4; b++)
      match[b] = bank_row[b] == row;
    return match;
  endfunction

  // Refresh
  logic [10:0] refresh_timer;
  logic        refresh_due;

  // Command slot chosen a cycle ahead
  logic        slow_valid;
  logic [3:0]  slow_command;
  logic [1:0]  slow_bank;
  logic [12:0] slow_address;

  // The slow command decoded as it is registered, one flag a bank, so the
  // timing rules do not decode it again
  logic [3:0]  slow_activate;
  logic [3:0]  slow_close;
  logic        slow_refresh;
  logic        slow_mode;

  logic [1:0]  current_bank;
  logic [11:0] current_row;

  assign current_bank = current_address[10:9];
  assign current_row  = current_address[22:11];


  logic        issue_word;
  logic        row_end;
  logic        load;

  // Two-entry buffers in front of the command and write FIFOs, so that no
  // FIFO read logic hangs off the word decision. A command always enters
  // the second entry, where what a load needs is worked out, and moves to
  // the head as a whole.
  logic        head_valid;
  logic [36:0] head_command;
  logic        head_small;
  logic        head_last;
  logic [12:0] head_after_row;
  logic [13:0] head_next_block;
  logic        second_valid;
  logic [36:0] second_command;
  logic        second_small;
  logic        second_last;
  logic [12:0] second_after_row;
  logic [13:0] second_next_block;
  logic        data_valid;
  logic [31:0] data_head;
  logic        data_second_valid;
  logic [1:0][31:0] data_slot;
  logic        data_write_slot;
  logic        data_read_slot;
  logic        data_take;

  logic running;

  // Nothing is taken while the controller is held in reset
  assign command_ready = running && !second_valid;
  assign write_ready   = running && !data_second_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running           <= 1'b0;
      head_valid        <= 1'b0;
      second_valid      <= 1'b0;
      data_valid        <= 1'b0;
      data_second_valid <= 1'b0;
      data_write_slot   <= 1'b0;
      data_read_slot    <= 1'b0;
    end else begin
      running <= 1'b1;
      if (flush) begin
        head_valid        <= 1'b0;
        second_valid      <= 1'b0;
        data_valid        <= 1'b0;
        data_second_valid <= 1'b0;
        data_write_slot   <= 1'b0;
        data_read_slot    <= 1'b0;
      end else begin
        if (load || !head_valid)
          head_valid <= second_valid;
        if (command_valid && command_ready)
          second_valid <= 1'b1;
        else if (load || !head_valid)
          second_valid <= 1'b0;
        if (data_take || !data_valid) begin
          data_valid        <= data_second_valid || (write_valid && write_ready);
          data_second_valid <= data_second_valid && write_valid && write_ready;
        end else if (write_valid && write_ready) begin
          data_second_valid <= 1'b1;
        end
        if (write_valid && write_ready)
          data_write_slot <= !data_write_slot;
        if (data_take)
          data_read_slot <= !data_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_ready) begin
      second_command    <= command;
      second_small      <= command[11:0] <= 12'(PREPARE_WORDS);
      second_last       <= command[11:0] == 12'd1;
      second_after_row  <= 13'(command[11:0]) + 13'(command[20:12]) - 13'd512;
      second_next_block <= command[34:21] + 14'd1;
    end
    if (load || !head_valid) begin
      head_command    <= second_command;
      head_small      <= second_small;
      head_last       <= second_last;
      head_after_row  <= second_after_row;
      head_next_block <= second_next_block;
    end
    // Write data goes from the FIFO's output register straight into a slot,
    // with no mux on the way
    if (write_valid && write_ready)
      data_slot[data_write_slot] <= write_data;
  end

  assign data_head = data_slot[data_read_slot];

  // --------------------------------------------------------------------------
  // Word path

  assign issue_word = current_valid && current_hit && !stale && current_ready && !word_blocked
                      && (!current_write || (data_valid && turn_wait.ok));
  assign row_end    = &current_address[8:0];
  assign load       = in_run && head_valid
                      && (!current_valid || (issue_word && current_last));

  assign data_take = issue_word && current_write;

  // --------------------------------------------------------------------------
  // Slow commands, decided a cycle before they go

  logic        prepare;
  logic [1:0]  prepare_bank;
  logic [11:0] prepare_row;
  logic        prepare_hit;
  logic        decide;
  logic [3:0]  decide_command;
  logic [1:0]  decide_bank;
  logic [12:0] decide_address;
  logic        decide_all;
  logic        all_precharge_soon;
  logic        all_refresh_soon;
  logic [3:0]  may_activate;
  logic [3:0]  may_precharge;
  logic        prepare_next;
  logic [1:0]  prepare_bank_next;
  logic [11:0] prepare_row_next;

  // A slow command is chosen over two cycles: the candidate first, from the
  // state of one cycle, then the decision, which is dropped when that state
  // has moved since, by a slow command or a new row. So slow commands are at
  // least three cycles apart, which every rule between them allows anyway.
  // The bank to prepare is chosen a cycle before the candidate. If the word
  // moves into that bank meanwhile, preparing it is what its own row needs.
  logic        candidate_stable;
  logic        candidate_refresh;
  logic        candidate_precharge_all;
  logic        candidate_refresh_ok;
  logic        candidate_valid;
  logic        candidate_ok;
  logic        candidate_precharge;
  logic [1:0]  candidate_bank;
  logic [11:0] candidate_row;
  logic [3:0]  candidate_activate;
  logic [3:0]  candidate_close;
  logic        run_go;
  assign prepare_bank_next = crossing ? next_block[1:0] : head_command[22:21];
  assign prepare_row_next  = crossing ? next_block[13:2] : head_command[34:23];
  assign prepare_hit       = crossing ? next_hit : head_hit;
  assign prepare_next      = current_valid && prepare_bank_next != current_bank && !prepare_hit
                             && (crossing ? current_address[8:4] == 5'h1F
                                          : head_valid && head_fresh && current_small);

  always_comb begin
    decide         = 1'b0;
    decide_command = CMD_NOP;
    decide_bank    = current_bank;
    decide_address = '0;
    decide_all     = 1'b0;

    case (state)
      INIT_PRECHARGE: begin
        decide         = init_done;
        decide_command = CMD_PRECHARGE;
        decide_all     = 1'b1;
      end

      INIT_REFRESH: begin
        decide         = init_done;
        decide_command = CMD_REFRESH;
      end

      INIT_MODE: begin
        decide         = init_done;
        decide_command = CMD_MODE;
        decide_bank    = 2'd0;
        decide_address = MODE;
      end

      RUN: begin
        if (candidate_stable) begin
          if (candidate_refresh) begin
            decide         = candidate_refresh_ok;
            decide_command = candidate_precharge_all ? CMD_PRECHARGE : CMD_REFRESH;
            decide_all     = candidate_precharge_all;
          end else if (candidate_valid) begin
            decide         = candidate_ok;
            decide_command = candidate_precharge ? CMD_PRECHARGE : CMD_ACTIVE;
            decide_bank    = candidate_bank;
            // A10 high on a PRECHARGE closes every bank, so a single-bank
            // precharge drives the address low whatever the row
            decide_address = candidate_precharge ? '0 : {1'b0, candidate_row};
          end
        end
      end

      default: ;
    endcase

    if (decide_all)
      decide_address = 13'h0400;
  end

  // --------------------------------------------------------------------------
  // State

  logic [22:0] word_next;
  logic        init_go;

  // An init command goes when its wait is over, the same test as its decision
  assign init_go = init_done && !slow_valid;
  assign run_go  = in_run && candidate_stable && !slow_valid;

  assign word_next = current_address + 23'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= INIT_WAIT;
      in_run         <= 1'b0;
      init_count     <= 15'(INIT_CYCLES);
      init_done      <= INIT_CYCLES == 0;
      init_refreshes <= '0;
      initialized    <= 1'b0;
      slow_valid     <= 1'b0;
      slow_command   <= CMD_NOP;
      slow_bank      <= '0;
      slow_address   <= '0;
      slow_activate  <= '0;
      slow_close     <= '0;
      slow_refresh   <= 1'b0;
      slow_mode      <= 1'b0;
      current_valid  <= 1'b0;
      current_write  <= 1'b0;
      current_address <= '0;
      current_left   <= '0;
      current_last   <= 1'b0;
      current_hit    <= 1'b0;
      current_ready  <= 1'b0;
      word_blocked   <= 1'b1;
      stale          <= 1'b1;
      current_small  <= 1'b0;
      after_row      <= '0;
      crossing       <= 1'b0;
      next_block     <= '0;
      next_hit       <= 1'b0;
      head_hit       <= 1'b0;
      head_fresh     <= 1'b0;
      bank_open      <= '0;
      all_precharge_soon <= 1'b0;
      all_refresh_soon   <= 1'b0;
      may_activate   <= '0;
      may_precharge  <= '0;
      prepare        <= 1'b0;
      prepare_bank   <= '0;
      prepare_row    <= '0;
      candidate_stable        <= 1'b0;
      candidate_refresh       <= 1'b0;
      candidate_precharge_all <= 1'b0;
      candidate_refresh_ok    <= 1'b0;
      candidate_valid         <= 1'b0;
      candidate_ok            <= 1'b0;
      candidate_precharge     <= 1'b0;
      candidate_bank          <= '0;
      candidate_row           <= '0;
      candidate_activate      <= '0;
      candidate_close         <= '0;
      rrd_wait       <= wait_start(0);
      turn_wait      <= wait_start(0);
      command_wait   <= wait_start(0);
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= '0;
        rcd_wait[b] <= wait_start(0);
        ras_wait[b] <= wait_start(0);
        rc_wait[b]  <= wait_start(0);
        rp_wait[b]  <= wait_start(0);
        wr_wait[b]  <= wait_start(0);
      end
    end else begin
      logic [3:0]  open_after;
      logic [11:0] row_after [4];
      wait_t [3:0] rcd_next;
      wait_t [3:0] ras_next;
      wait_t [3:0] rc_next;
      wait_t [3:0] rp_next;
      wait_t [3:0] wr_next;
      wait_t       rrd_next;
      wait_t       turn_next;
      wait_t       command_next;
      wait_t       write_wait;

      // Timing rules run down
      rrd_next     = wait_step(rrd_wait);
      turn_next    = wait_step(turn_wait);
      command_next = wait_step(command_wait);
      for (int b = 0; b < 4; b++) begin
        rcd_next[b] = wait_step(rcd_wait[b]);
        ras_next[b] = wait_step(ras_wait[b]);
        rc_next[b]  = wait_step(rc_wait[b]);
        rp_next[b]  = wait_step(rp_wait[b]);
        wr_next[b]  = wait_step(wr_wait[b]);
      end

      // The slow command of this cycle
      open_after = bank_open;
      for (int b = 0; b < 4; b++)
        row_after[b] = bank_row[b];
      for (int b = 0; b < 4; b++) begin
        if (slow_activate[b]) begin
          open_after[b] = 1'b1;
          row_after[b]  = slow_address[11:0];
          rcd_next[b]   = wait_start(T_RCD);
          ras_next[b]   = wait_start(T_RAS);
          rc_next[b]    = wait_start(T_RC);
          rrd_next      = wait_start(T_RRD);
        end
        if (slow_close[b]) begin
          open_after[b] = 1'b0;
          rp_next[b]    = wait_start(T_RP);
        end
      end
      if (slow_refresh) begin
        command_next = wait_start(T_RFC);
        for (int b = 0; b < 4; b++)
          rc_next[b] = wait_start(T_RFC);
      end
      if (slow_mode)
        command_next = wait_start(T_MRD);
      // A write keeps the soon and later flags of its bank. With tWR of two
      // cycles the count it starts is one that both flags already cover, and
      // this keeps the PRECHARGE flags below off the word decision.
      if (issue_word) begin
        if (current_write) begin
          write_wait            = wait_start(T_WR);
          write_wait.soon       = write_wait.soon && wr_next[current_bank].soon;
          write_wait.later      = write_wait.later && wr_next[current_bank].later;
          wr_next[current_bank] = write_wait;
        end else begin
          turn_next = wait_start(READ_TO_WRITE);
        end
      end

      bank_open    <= open_after;
      rrd_wait     <= rrd_next;
      turn_wait    <= turn_next;
      command_wait <= command_next;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= row_after[b];
        rcd_wait[b] <= rcd_next[b];
        ras_wait[b] <= ras_next[b];
        rc_wait[b]  <= rc_next[b];
        rp_wait[b]  <= rp_next[b];
        wr_wait[b]  <= wr_next[b];
      end

      // What the slow path may do next cycle
      all_precharge_soon <= 1'b1;
      all_refresh_soon   <= command_next.soon;
      for (int b = 0; b < 4; b++) begin
        may_activate[b]  <= !open_after[b] && rp_next[b].soon && rc_next[b].soon && rrd_next.soon
                            && command_next.soon;
        may_precharge[b] <= ras_next[b].soon && wr_next[b].soon;
        if (open_after[b] && !(ras_next[b].soon && wr_next[b].soon))
          all_precharge_soon <= 1'b0;
        if (!rp_next[b].soon || !rc_next[b].soon)
          all_refresh_soon <= 1'b0;
      end
      prepare      <= prepare_next;
      prepare_bank <= prepare_bank_next;
      prepare_row  <= prepare_row_next;

      // Candidate for the slow command
      candidate_stable        <= !slow_valid && !(decide && !slow_valid) && !(issue_word && row_end) && !load;
      candidate_refresh       <= refresh_due;
      candidate_precharge_all <= bank_open != '0;
      candidate_refresh_ok    <= bank_open != '0 ? all_precharge_soon : all_refresh_soon;
      if (current_valid && !stale && !current_hit) begin
        candidate_valid     <= 1'b1;
        candidate_precharge <= bank_open[current_bank];
        candidate_ok        <= bank_open[current_bank] ? may_precharge[current_bank] : may_activate[current_bank];
        candidate_bank      <= current_bank;
        candidate_row       <= current_row;
        for (int b = 0; b < 4; b++) begin
          candidate_activate[b] <= !bank_open[current_bank] && current_bank == 2'(b);
          candidate_close[b]    <= bank_open[current_bank] && current_bank == 2'(b);
        end
      end else begin
        candidate_valid     <= prepare;
        candidate_precharge <= bank_open[prepare_bank];
        candidate_ok        <= bank_open[prepare_bank] ? may_precharge[prepare_bank] : may_activate[prepare_bank];
        candidate_bank      <= prepare_bank;
        candidate_row       <= prepare_row;
        for (int b = 0; b < 4; b++) begin
          candidate_activate[b] <= prepare && !bank_open[prepare_bank] && prepare_bank == 2'(b);
          candidate_close[b]    <= prepare && bank_open[prepare_bank] && prepare_bank == 2'(b);
        end
      end

      // Next slow command
      slow_valid   <= decide && !slow_valid;
      slow_command <= decide && !slow_valid ? decide_command : CMD_NOP;
      slow_bank    <= decide_bank;
      slow_address <= decide_address;
      // The flags a bank come from the candidate decoded a cycle earlier,
      // the same decisions as decide and decide_command make
      for (int b = 0; b < 4; b++) begin
        slow_activate[b] <= run_go && !candidate_refresh && candidate_ok && candidate_activate[b];
        slow_close[b]    <= (state == INIT_PRECHARGE && init_done && !slow_valid)
                            || (run_go && (candidate_refresh ? candidate_refresh_ok && candidate_precharge_all
                                                             : candidate_ok && candidate_close[b]));
      end
      slow_refresh <= (state == INIT_REFRESH && init_done && !slow_valid)
                      || (run_go && candidate_refresh && candidate_refresh_ok && !candidate_precharge_all);
      slow_mode    <= state == INIT_MODE && init_done && !slow_valid;

      // Current command, its row and the rows that follow it
      if (load) begin
        current_valid   <= head_command[36:35] == OP_WRITE || head_command[36:35] == OP_READ;
        current_write   <= head_command[36:35] == OP_WRITE;
        current_address <= head_command[34:12];
        current_left    <= head_command[11:0];
        current_last    <= head_last;
        current_small   <= head_small;
        after_row       <= head_after_row;
        crossing        <= row_crossing(head_after_row);
        next_block      <= head_next_block;
      end else if (issue_word) begin
        current_address <= word_next;
        current_left    <= current_left - 12'd1;
        current_last    <= current_left == 12'd2;
        current_small   <= current_left <= 12'(PREPARE_WORDS + 1);
        if (current_last)
          current_valid <= 1'b0;
        if (row_end) begin
          after_row  <= after_row - 13'd512;
          crossing   <= row_crossing(after_row - 13'd512);
          next_block <= next_block + 14'd1;
        end
      end
      if (flush)
        current_valid <= 1'b0;

      // Row hits are compared on registers and so lag a cycle. A word waits a
      // cycle after anything that may change its own hit: a slow command, a
      // new row or a new command outside the block of the current address,
      // which is one past the last word once a command is done. A stale hit
      // on the way to another bank can at worst ask for an early PRECHARGE,
      // which tRAS holds back until the hit has caught up.
      // Each row is compared with every bank's row at once, and the bank
      // then picks its compare, so no row passes a bank mux first
      current_hit <= |(bank_open & bank_select(current_bank) & row_matches(current_row));
      next_hit    <= |(bank_open & bank_select(next_block[1:0]) & row_matches(next_block[13:2]));
      head_hit    <= |(bank_open & bank_select(head_command[22:21]) & row_matches(head_command[34:23]));
      head_fresh  <= !load;

      // Flags of the word path for the next cycle
      current_ready <= rcd_wait[current_bank].soon
                       && !slow_activate[current_bank];
      word_blocked  <= !in_run || (decide && !slow_valid) || refresh_due
                       || (in_run && refresh_timer == 11'(REFRESH_INTERVAL));
      stale       <= slow_valid || (issue_word && row_end)
                     || (load && head_command[34:21] != current_address[22:9]);

      // Refresh timer
      if (in_run) begin
        refresh_timer <= refresh_timer + 11'd1;
        if (refresh_timer == 11'(REFRESH_INTERVAL))
          refresh_due <= 1'b1;
      end
      if (slow_refresh && in_run) begin
        refresh_due   <= 1'b0;
        refresh_timer <= '0;
      end

      // Init sequence
      if (init_count != '0) begin
        init_count <= init_count - 15'd1;
        init_done  <= init_count == 15'd1;
      end
      case (state)
        INIT_WAIT: if (init_done) state <= INIT_PRECHARGE;
        INIT_PRECHARGE: begin
          if (init_go) begin
            state      <= INIT_REFRESH;
            init_count <= 15'(T_RP + 1);
            init_done  <= 1'b0;
          end
        end
        INIT_REFRESH: begin
          if (init_go) begin
            init_refreshes <= init_refreshes + 2'd1;
            init_count     <= 15'(T_RFC + 1);
            init_done      <= 1'b0;
            if (init_refreshes == 2'd1)
              state <= INIT_MODE;
          end
        end
        INIT_MODE: begin
          if (init_go) begin
            state         <= RUN;
            in_run        <= 1'b1;
            refresh_timer <= '0;
            initialized   <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  // The slow command flags must be those of the decision they stand for
  logic [3:0] expect_activate;
  logic [3:0] expect_close;
  logic       expect_refresh;
  logic       expect_mode;
  logic       expect_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_known <= 1'b0;
    end else begin
      expect_known <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        expect_activate[b] <= decide && !slow_valid && decide_command == CMD_ACTIVE && decide_bank == 2'(b);
        expect_close[b]    <= decide && !slow_valid && decide_command == CMD_PRECHARGE
                              && (decide_all || decide_bank == 2'(b));
      end
      expect_refresh <= decide && !slow_valid && decide_command == CMD_REFRESH;
      expect_mode    <= decide && !slow_valid && decide_command == CMD_MODE;
      if (expect_known && (slow_activate != expect_activate || slow_close != expect_close
                           || slow_refresh != expect_refresh || slow_mode != expect_mode))
        $fatal(1, "assertion: slow command flags %b %b %b %b, decision %b %b %b %b", slow_activate, slow_close,
               slow_refresh, slow_mode, expect_activate, expect_close, expect_refresh, expect_mode);
    end
  end

  // Each wait's registered flags must be those of its count, since the next
  // cycle's flags are taken from them and not from the count. The check
  // starts a cycle after reset, as the one above does.
  function automatic logic wait_consistent(input wait_t value);
    return value.ok == (value.count == '0) && value.soon == (value.count <= 4'd1)
           && value.later == (value.count <= 4'd2);
  endfunction

  logic wait_checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_checked <= 1'b0;
    end else begin
      wait_checked <= 1'b1;
      if (wait_checked && (!wait_consistent(rrd_wait) || !wait_consistent(turn_wait) || !wait_consistent(command_wait)))
        $fatal(1, "assertion: wait flags off their count: rrd %h turn %h command %h", rrd_wait, turn_wait,
               command_wait);
      for (int b = 0; b < 4; b++)
        if (wait_checked && (!wait_consistent(rcd_wait[b]) || !wait_consistent(ras_wait[b]) || !wait_consistent(rc_wait[b])
            || !wait_consistent(rp_wait[b]) || !wait_consistent(wr_wait[b])))
          $fatal(1, "assertion: wait flags off their count in bank %0d: rcd %h ras %h rc %h rp %h wr %h", b,
                 rcd_wait[b], ras_wait[b], rc_wait[b], rp_wait[b], wr_wait[b]);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Pin registers, placed in the I/O cells by the PHY

  // The PHY registers the DQ enable once more beside its pads, so pin_dq_oe
  // leaves here unregistered. It is the next value of the write flag joined
  // with its present value, which puts the enable at the pads a cycle before
  // the first word of a write run and holds it to the end of the last.
  logic write_next;
  logic write_pins;

  assign write_next = !slow_valid && issue_word && current_write;
  assign pin_dq_oe  = write_next || write_pins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_cke    <= 1'b0;
      pin_cs_n   <= 1'b1;
      pin_ras_n  <= 1'b1;
      pin_cas_n  <= 1'b1;
      pin_we_n   <= 1'b1;
      pin_ba     <= '0;
      pin_a      <= '0;
      pin_dqm    <= '1;
      write_pins <= 1'b0;
    end else begin
      pin_cke    <= 1'b1;
      pin_dqm    <= '0;
      write_pins <= write_next;
      if (slow_valid) begin
        {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= slow_command;
        pin_ba    <= slow_bank;
        pin_a     <= slow_address;
      end else if (issue_word) begin
        {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= current_write ? CMD_WRITE : CMD_READ;
        pin_ba    <= current_bank;
        pin_a     <= {4'b0000, current_address[8:0]};
      end else begin
        {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= CMD_NOP;
      end
    end
  end

  always_ff @(posedge clk) begin
    pin_dq_out <= data_head;
  end

  // Read data return. A READ chosen at cycle t is in the pin registers at
  // edge t + 1 and leaves the output register at edge t + 2. The word comes
  // back after CAS latency 3, half a period for the forwarded clock and the
  // clock to pad and board time, and is taken by the input register at edge
  // t + 6, out of the input cell at t + 7 and out of the PHY at t + 8.
  logic [READ_LATENCY-1:0] read_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      overflow  <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], issue_word && !current_write};
      if (read_valid && !read_ready)
        overflow <= 1'b1;
    end
  end

  assign read_valid = read_pipe[READ_LATENCY-1];
  assign read_data  = pin_dq_in;

endmodule
