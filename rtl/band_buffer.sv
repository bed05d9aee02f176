// Band buffer of one side: line slots and record ring in the side's SDRAM
//
// Lines take slots from a ring in arrival order, and the color, plane and code
// writers stage their words so that one arbiter can move whole chunks into the
// SDRAM write FIFO, one command per chunk. A table of four pages, indexed by
// sequence number, tags every slot and record with its page, so an error ends
// only its own page. The reader walks the table in page order and hands each
// released line and the records below it to the layer builder as one tagged
// word stream.
module band_buffer
  import guiro_pkg::*;
#(
  // Line slots of the ring; a testbench may use fewer to reach band full quickly
  parameter int RING_SLOTS = LINE_SLOTS
) (
  input  logic              clk,
  input  logic              rst_n,

  // Pipeline streams
  input  logic              color_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the color and the fg and paper planes are kept, and lines end by count
  input  color_beat_t       color_beat,
  input  logic              window_valid,
  input  window_beat_t      window_beat,
  /* verilator lint_on UNUSEDSIGNAL */

  // Component engine
  input  logic              code_valid,
  output logic              code_ready,
  input  code_beat_t        code_beat,
  input  logic              rec_valid,
  output logic              rec_ready,
  input  record_t           rec,
  input  logic              rec_page_odd,
  input  logic              eng_page_odd,
  input  logic [14:0]       release_line,
  input  logic              page_done_valid,
  output logic              page_done_ready,
  input  page_counters_t    page_counters,
  input  logic              eng_abort_valid,
  input  logic [3:0]        eng_abort_code,
  output logic              band_abort,
  output logic [1:0][14:0]  read_line,
  output logic [7:0]        page_refused,

  // Layer builder
  output logic              line_valid,
  input  logic              line_ready,
  output logic [3:0]        line_tag,
  output logic [31:0]       line_word,
  input  logic              line_done,

  // Status
  output logic              page_start,
  output logic              page_start_odd,
  output logic              sdram_initialized,
  output logic [10:0]       slots_in_use,
  output logic [15:0]       records_in_ring,
  output logic              band_full_event,
  output logic              stall_event,
  output logic              lost_page_event,
  output logic [13:0]       color_line,
  output logic              page_finished,
  output logic [14:0]       page_finished_lines,

  // SDRAM domain
  input  logic              sdram_clk,
  input  logic              sdram_forward_clk,
  input  logic              sdram_rst_n,
  output logic              sdram_clk_out,
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [12:0]       sdram_a,
  output logic [3:0]        sdram_dqm,
  inout  wire  [31:0]       sdram_dq
);

  localparam int COLOR_WORDS  = 3840;
  localparam int PLANE_WORDS  = 160;
  localparam int READ_DEPTH   = 512;
  localparam int READ_CHUNK   = 128;
  localparam int WRITE_DEPTH  = 512;
  localparam int WRITE_BACKLOG = 64;
  localparam int COLOR_CHUNK  = 32;
  localparam int PLANE_CHUNK  = 16;
  localparam int CODE_CHUNK   = 16;

  typedef struct packed {
    logic [22:0] address;
    logic [5:0]  length;
    logic        line_end;
    logic [1:0]  entry;
  } chunk_t;

  function automatic chunk_t make_chunk(input logic [22:0] address, input logic [5:0] length,
                                        input logic line_end, input logic [1:0] entry);
    chunk_t chunk;
    chunk.address  = address;
    chunk.length   = length;
    chunk.line_end = line_end;
    chunk.entry    = entry;
    return chunk;
  endfunction

  function automatic logic [31:0] word_of(input logic [255:0] words, input logic [2:0] index);
    case (index)
      3'd0:    return words[31:0];
      3'd1:    return words[63:32];
      3'd2:    return words[95:64];
      3'd3:    return words[127:96];
      3'd4:    return words[159:128];
      3'd5:    return words[191:160];
      3'd6:    return words[223:192];
      default: return words[255:224];
    endcase
  endfunction

  // A slot is named by its first 512-word block, so its base address needs no
  // multiplier and the next slot is eleven blocks on
  localparam int SLOT_BLOCKS = SLOT_WORDS / 512;
  localparam int FIRST_BLOCK = SLOT_BASE / 512;
  localparam int LAST_BLOCK  = FIRST_BLOCK + SLOT_BLOCKS * (RING_SLOTS - 1);

  function automatic logic [22:0] slot_base(input logic [13:0] slot);
    return {slot, 9'd0};
  endfunction

  function automatic logic [13:0] next_slot(input logic [13:0] slot);
    return slot == 14'(LAST_BLOCK) ? 14'(FIRST_BLOCK) : slot + 14'(SLOT_BLOCKS);
  endfunction

  // The run codes of a slot start at a fixed offset in one of its blocks, so
  // the code writer keeps that block number and needs no adder for it
  localparam int CODES_BLOCK  = SLOT_CODES / 512;
  localparam int CODES_OFFSET = SLOT_CODES % 512;

  function automatic logic [13:0] next_codes(input logic [13:0] block);
    return block == 14'(LAST_BLOCK + CODES_BLOCK) ? 14'(FIRST_BLOCK + CODES_BLOCK) : block + 14'(SLOT_BLOCKS);
  endfunction

  // --------------------------------------------------------------------------
  // SDRAM domain crossings

  logic        command_push;
  logic        command_push_ready;
  logic [36:0] command_word;
  logic        data_push;
  logic        data_push_ready;
  logic [31:0] data_word;
  logic [9:0]  data_free;
  logic        read_fifo_valid;
  logic        read_fifo_pop;
  logic        read_fifo_drop;
  logic [31:0] read_fifo_word;
  logic        read_raw_valid;
  logic        read_raw_ready;
  logic [31:0] read_raw_word;

  logic        ctrl_command_valid;
  logic        ctrl_command_ready;
  logic [36:0] ctrl_command;
  logic        ctrl_write_valid;
  logic        ctrl_write_ready;
  logic [31:0] ctrl_write_data;
  logic        ctrl_read_valid;
  logic        ctrl_read_ready;
  logic [31:0] ctrl_read_data;
  logic        ctrl_initialized;

  logic        command_running;
  logic        write_running;
  logic        read_running;

  // The SDRAM domain's reset request is asserted at once and released
  // through two flops here, so that its fanout starts beside the controller
  // and the incoming net, which comes from ref_clk, drives only these two
  logic [1:0]  sdram_reset_pipe;
  logic        sdram_local_rst_n;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n)
      sdram_reset_pipe <= '0;
    else
      sdram_reset_pipe <= {sdram_reset_pipe[0], 1'b1};
  end

  assign sdram_local_rst_n = sdram_reset_pipe[1];

  // Each FIFO holds both its sides in the AND of the two resets, so the core
  // reset reaches flops in sdram_clk. We give the FIFOs their own release of
  // the core reset, beside them, so that this path starts near its end and
  // not at the far end of the core reset net.
  logic [1:0]  fifo_reset_pipe;
  logic        fifo_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fifo_reset_pipe <= '0;
    else
      fifo_reset_pipe <= {fifo_reset_pipe[0], 1'b1};
  end

  assign fifo_rst_n = fifo_reset_pipe[1];

  async_fifo #(.WIDTH(37), .DEPTH_LOG2(4)) command_fifo (
    .write_clk(clk), .write_rst_n(fifo_rst_n), .write_valid(command_push), .write_ready(command_push_ready),
    .write_data(command_word), .write_free(),
    .read_clk(sdram_clk), .read_rst_n(sdram_local_rst_n), .read_valid(ctrl_command_valid),
    .read_ready(ctrl_command_ready), .read_data(ctrl_command), .read_running(command_running)
  );

  // The write FIFO's block RAM has its output register on, so its words
  // reach the controller from a register beside the RAM.
  sdram_write_fifo write_fifo (
    .write_clk(clk), .write_rst_n(fifo_rst_n), .write_valid(data_push), .write_ready(data_push_ready),
    .write_data(data_word), .write_free(data_free),
    .read_clk(sdram_clk), .read_rst_n(sdram_local_rst_n), .read_valid(ctrl_write_valid),
    .read_ready(ctrl_write_ready), .read_data(ctrl_write_data), .read_running(write_running)
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) read_fifo (
    .write_clk(sdram_clk), .write_rst_n(sdram_local_rst_n), .write_valid(ctrl_read_valid),
    .write_ready(ctrl_read_ready), .write_data(ctrl_read_data), .write_free(),
    .read_clk(clk), .read_rst_n(fifo_rst_n), .read_valid(read_raw_valid), .read_ready(read_raw_ready),
    .read_data(read_raw_word), .read_running(read_running)
  );

  // The read FIFO's block RAM is often placed far from the reader, so its
  // read enable follows a slice's registered ready, not the reader's decision
  stream_slice #(.WIDTH(32)) read_slice (
    .clk, .rst_n(fifo_rst_n),
    .in_valid  (read_raw_valid),
    .in_ready  (read_raw_ready),
    .in_data   (read_raw_word),
    .out_valid (read_fifo_valid),
    .out_ready (read_fifo_pop || read_fifo_drop),
    .out_data  (read_fifo_word)
  );

  // Controller and pins
  logic        pin_cke;
  logic        pin_cs_n;
  logic        pin_ras_n;
  logic        pin_cas_n;
  logic        pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_out;
  logic        pin_dq_oe;
  logic [31:0] pin_dq_in;

  // The controller's read data is the PHY's, passed straight through. The
  // read FIFO takes it from the PHY, so that its block RAM sees the PHY's
  // flops, for the hold delays after synthesis (tools/hold_delay.py), and not
  // the controller, which synthesis keeps as a module of its own.
  assign ctrl_read_data = pin_dq_in;

  // A FIFO whose core side is in reset shows nothing to the controller, and
  // the controller drops what it took from the FIFOs before, so that a
  // command cut short by the reset never takes the next page's words
  sdram_controller controller (
    .clk(sdram_clk), .rst_n(sdram_local_rst_n), .flush(!command_running || !write_running),
    .command_valid(ctrl_command_valid && command_running), .command_ready(ctrl_command_ready),
    .command(ctrl_command),
    .write_valid(ctrl_write_valid), .write_ready(ctrl_write_ready),
    .write_data(ctrl_write_data),
    .read_valid(ctrl_read_valid), .read_data(), .read_ready(ctrl_read_ready),
    .initialized(ctrl_initialized), .overflow(),
    .pin_cke(pin_cke), .pin_cs_n(pin_cs_n), .pin_ras_n(pin_ras_n), .pin_cas_n(pin_cas_n),
    .pin_we_n(pin_we_n), .pin_ba(pin_ba), .pin_a(pin_a), .pin_dqm(pin_dqm),
    .pin_dq_out(pin_dq_out), .pin_dq_oe(pin_dq_oe), .pin_dq_in(pin_dq_in)
  );

  sdram_phy phy (
    .clk(sdram_clk), .forward_clk(sdram_forward_clk),
    .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
    .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq_out(pin_dq_out), .dq_oe(pin_dq_oe), .dq_in(pin_dq_in),
    .sdram_clk(sdram_clk_out), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // SDRAM state in core_clk (crossing 9 and the domain reset)
  logic [1:0] initialized_sync;
  logic [2:0] sdram_reset_sync;
  logic       sdram_lost;
  logic       sdram_lost_color;
  logic       sdram_lost_plane;
  logic       sdram_lost_code;
  logic       sdram_lost_arbiter;
  logic       sdram_lost_reader;
  logic       sdram_ready;

  // The SDRAM reset is sampled here as a level, not used as a reset
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialized_sync <= '0;
      sdram_reset_sync <= '0;
    end else begin
      initialized_sync <= {initialized_sync[0], ctrl_initialized};
      sdram_reset_sync <= {sdram_reset_sync[1:0], sdram_rst_n};
    end
  end
  /* verilator lint_on SYNCASYNCNET */


  // The loss of the SDRAM is a register, set in the cycle after the sampled
  // reset request falls in the second flop, together with sdram_ready, and
  // it starts set as the core leaves reset. The edge is taken behind the
  // first flop, which drives only the second. It has several hundred loads,
  // so each group of loads gets its own copy, each in a kept process so
  // that Yosys does not merge the copies back into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sdram_lost <= 1'b1;
    else
      sdram_lost <= sdram_reset_sync[2] && !sdram_reset_sync[1];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sdram_lost_color <= 1'b1;
    else
      sdram_lost_color <= sdram_reset_sync[2] && !sdram_reset_sync[1];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sdram_lost_plane <= 1'b1;
    else
      sdram_lost_plane <= sdram_reset_sync[2] && !sdram_reset_sync[1];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sdram_lost_code <= 1'b1;
    else
      sdram_lost_code <= sdram_reset_sync[2] && !sdram_reset_sync[1];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sdram_lost_arbiter <= 1'b1;
    else
      sdram_lost_arbiter <= sdram_reset_sync[2] && !sdram_reset_sync[1];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sdram_lost_reader <= 1'b1;
    else
      sdram_lost_reader <= sdram_reset_sync[2] && !sdram_reset_sync[1];
  end
  assign sdram_ready       = initialized_sync[1] && sdram_reset_sync[2] && read_running;
  assign sdram_initialized = sdram_ready;

  // --------------------------------------------------------------------------
  // Page table

  logic [3:0]  page_used;
  logic [3:0]  page_tag;
  logic [29:0] page_number [4];
  logic [13:0] page_first [4];
  logic [13:0] page_second [4];
  logic [13:0] page_codes [4];
  logic [13:0] page_second_codes [4];
  logic [14:0] page_lines [4];
  logic [3:0]  page_color_end;
  logic [14:0] page_code_lines [4];
  logic [14:0] page_release [4];
  logic [3:0]  page_done;
  logic [3:0]  page_aborted;
  logic [3:0]  page_error [4];
  logic [13:0] page_error_lines [4];
  logic [15:0] page_record_end [4];
  logic [14:0] page_read [4];
  logic [14:0] page_read_next [4];
  logic [3:0]  abort_pending;
  logic [3:0]  page_records;
  logic [31:0] counters [32];

  // Abort requests on their way to the page table
  logic [3:0]  abort_held;
  logic [3:0]  notify_held;
  logic [3:0]  code_held [4];
  logic        band_full_held;
  logic        engine_abort_held;
  logic [1:0]  engine_entry_held;

  // Ring state
  logic [13:0] alloc_slot;
  logic [10:0] in_use;
  logic [10:0] in_use_kept;
  logic [10:0] in_use_added;
  logic [10:0] release_freed;
  logic [10:0] release_rolled;
  logic [15:0] ring_records;
  logic        record_taken;
  logic [10:0] color_held;
  logic [10:0] color_held_up;
  logic [10:0] color_held_down;
  logic [10:0] finish_free;
  logic [15:0] record_write;
  logic [15:0] record_read;

  // Sequence numbers of the streams (next page to start)
  logic [31:0] color_next_seq;
  logic [2:0]  window_next_seq;
  logic [2:0]  engine_seq;
  logic [1:0]  engine_entry;
  logic        engine_valid;

  // The engine works on the window stream's page or finishes the one before.
  // parity_seq holds the page of each parity among those two, so it changes
  // only when the window stream starts a page.
  logic [1:0][2:0] parity_seq;
  logic [1:0][2:0] parity_seq_next;

  assign engine_seq   = parity_seq[eng_page_odd];
  assign engine_entry = engine_seq[1:0];
  assign engine_valid = page_used[engine_entry] && page_tag[engine_entry] == engine_seq[2]
                        && !page_refused[engine_seq];

  // Latest color page of each parity
  logic [1:0]  color_seq;
  logic [1:0]  parity_entry [2];

  assign color_seq = color_next_seq[1:0] - 2'd1;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (color_seq[0] == p[0])
        parity_entry[p] = color_seq[1:0];
      else
        parity_entry[p] = color_seq[1:0] - 2'd1;
    end
  end

  // A refused page reads as a page with nothing read yet
  logic [1:0] parity_refused;

  // Registered, because the engine's late-return compare sits behind it. The
  // engine sees the reader as if it were a cycle slower.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_line <= '0;
    end else begin
      read_line[0] <= parity_refused[0] ? '0 : page_read[parity_entry[0]];
      read_line[1] <= parity_refused[1] ? '0 : page_read[parity_entry[1]];
    end
  end

  // --------------------------------------------------------------------------
  // Color writer

  logic        color_in_page;
  logic        color_lost;
  logic [1:0]  color_entry;
  logic [12:0] color_x;
  logic        color_x_first;
  logic        color_x_last;
  logic        color_active;
  logic [23:0] color_hold;
  logic [5:0]  color_chunk_words;
  logic [22:0] color_chunk_address;

  logic        color_stage_push;
  logic [31:0] color_stage_word;
  logic        color_stage_pop;
  logic [31:0] color_stage_head;
  logic [6:0]  color_stage_count;
  logic        color_chunk_push;
  chunk_t      color_chunk;
  logic        color_chunk_pop;
  chunk_t      color_chunk_head;
  logic        color_chunk_empty;
  logic [2:0]  color_chunk_count;
  logic        stage_write;
  logic [31:0] stage_write_word;
  logic        chunk_write;
  chunk_t      chunk_write_data;

  // Events for the page table
  logic        color_start;
  logic        color_allocate;
  logic        color_end;
  logic        color_abort;
  logic [3:0]  color_abort_code;
  logic        color_abort_notify;

  logic        pixel;
  logic        line_start;
  logic        stage_room;
  logic        stop_line;
  logic [23:0] rgb;
  logic        color_aborted;

  // Color beats are registered on entry, because the color unit is placed
  // far from the writer and the push decision fans out wide
  logic        color_reg_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  color_beat_t color_reg;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      color_reg_valid <= 1'b0;
    else
      color_reg_valid <= color_valid;
  end

  always_ff @(posedge clk)
    color_reg <= color_beat;

  assign pixel      = color_reg_valid && color_reg.kind == BEAT_PIXEL && color_in_page && !color_lost;
  assign line_start = pixel && color_x_first;
  assign stage_room = (stage_write ? color_stage_count <= 7'd62 : color_stage_count <= 7'd63)
                      && (chunk_write ? color_chunk_count <= 3'd1 : color_chunk_count <= 3'd2);
  assign rgb        = color_reg.rgb;

  assign color_start        = color_reg_valid && color_reg.kind == BEAT_PAGE_START
                              && !page_used[color_next_seq[1:0]];

  // A line stops early on an abort from anywhere, or when staging is full
  always_comb begin
    color_allocate     = 1'b0;
    color_end          = 1'b0;
    color_abort        = 1'b0;
    color_abort_code   = ERR_NONE;
    color_abort_notify = 1'b0;
    color_stage_push   = 1'b0;
    color_chunk_push   = 1'b0;
    stop_line          = 1'b0;

    if (color_reg_valid && color_in_page && !color_lost
        && (color_reg.kind == BEAT_PAGE_END || color_reg.kind == BEAT_PAGE_ABORT)) begin
      color_end = 1'b1;
      stop_line = color_active;
      if (color_reg.kind == BEAT_PAGE_ABORT) begin
        color_abort      = 1'b1;
        color_abort_code = rgb[3:0];
      end
    end

    if (line_start && !color_aborted) begin
      if (!sdram_ready) begin
        color_abort        = 1'b1;
        color_abort_code   = ERR_SDRAM_RST;
        color_abort_notify = 1'b1;
      end else if (in_use == 11'(RING_SLOTS) && release_freed == '0 && release_rolled == '0) begin
        color_abort        = 1'b1;
        color_abort_code   = ERR_STALL;
        color_abort_notify = 1'b1;
      end else begin
        color_allocate = 1'b1;
      end
    end

    if (color_active && color_aborted)
      stop_line = 1'b1;

    if (pixel && color_active && !stop_line && color_x[1:0] != 2'd0) begin
      if (!stage_room) begin
        color_abort        = 1'b1;
        color_abort_code   = ERR_STALL;
        color_abort_notify = 1'b1;
        stop_line          = 1'b1;
      end else begin
        color_stage_push = 1'b1;
        if (color_chunk_words == 6'(COLOR_CHUNK - 1))
          color_chunk_push = 1'b1;
      end
    end

    if (stop_line && color_active && color_chunk_words != '0)
      color_chunk_push = 1'b1;
  end

  // The word and chunk do not wait for the push decision
  always_comb begin
    case (color_x[1:0])
      2'd1:    color_stage_word = {rgb[7:0], color_hold[23:0]};
      2'd2:    color_stage_word = {rgb[15:0], color_hold[15:0]};
      default: color_stage_word = {rgb[23:0], color_hold[7:0]};
    endcase
    if (stop_line)
      color_chunk = make_chunk(color_chunk_address, color_chunk_words, 1'b0, color_entry);
    else
      color_chunk = make_chunk(color_chunk_address, 6'(COLOR_CHUNK), color_x_last, color_entry);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      color_in_page       <= 1'b0;
      color_lost          <= 1'b0;
      color_entry         <= '0;
      color_x             <= '0;
      color_x_first       <= 1'b1;
      color_x_last        <= 1'b0;
      color_active        <= 1'b0;
      color_hold          <= '0;
      color_chunk_words   <= '0;
      color_chunk_address <= '0;
      color_next_seq      <= '0;
      page_refused        <= '0;
      parity_refused      <= '0;
      color_aborted       <= 1'b0;
    end else begin
      // The page's abort flag as the page table will hold it next cycle,
      // from the abort requests already registered for it. An SDRAM loss
      // reaches it a cycle late, when sdram_ready is already low.
      if (color_reg_valid && color_reg.kind == BEAT_PAGE_START)
        color_aborted <= 1'b0;
      else
        color_aborted <= page_aborted[color_entry] || (abort_held[color_entry] && page_used[color_entry]);

      // A page that finds its entry still held is refused. Only its sequence
      // number is kept, and the reader sends it as a page start and error 4.
      if (color_reg_valid && color_reg.kind == BEAT_PAGE_START) begin
        color_in_page  <= 1'b1;
        color_lost     <= page_used[color_next_seq[1:0]];
        color_entry    <= color_next_seq[1:0];
        color_next_seq <= color_next_seq + 32'd1;
        page_refused[color_next_seq[2:0]]   <= page_used[color_next_seq[1:0]];
        parity_refused[color_next_seq[0]]   <= page_used[color_next_seq[1:0]];
        color_x        <= '0;
        color_x_first  <= 1'b1;
        color_x_last   <= 1'b0;
        color_active   <= 1'b0;
      end

      if (color_end) begin
        color_in_page <= 1'b0;
        color_active  <= 1'b0;
        color_x       <= '0;
        color_x_first <= 1'b1;
        color_x_last  <= 1'b0;
      end

      if (pixel) begin
        color_x       <= color_x_last ? '0 : color_x + 13'd1;
        color_x_first <= color_x_last;
        color_x_last  <= color_x == 13'(LINE_WIDTH - 2);
        case (color_x[1:0])
          2'd0:    color_hold <= rgb;
          2'd1:    color_hold <= {8'd0, rgb[23:8]};
          2'd2:    color_hold <= {16'd0, rgb[23:16]};
          default: color_hold <= '0;
        endcase
        if (color_allocate) begin
          color_active        <= 1'b1;
          color_chunk_address <= slot_base(alloc_slot);
          color_chunk_words   <= '0;
        end
        if (color_x_last)
          color_active <= 1'b0;
      end

      if (color_stage_push) begin
        if (color_chunk_push) begin
          color_chunk_words   <= '0;
          color_chunk_address <= color_chunk_address + 23'(COLOR_CHUNK);
        end else begin
          color_chunk_words <= color_chunk_words + 6'd1;
        end
      end

      if (stop_line) begin
        color_active      <= 1'b0;
        color_chunk_words <= '0;
      end

      if (sdram_lost_color) begin
        color_active      <= 1'b0;
        color_chunk_words <= '0;
      end
    end
  end

  assign page_start     = color_reg_valid && color_reg.kind == BEAT_PAGE_START;
  assign page_start_odd = color_next_seq[0];
  assign color_line     = color_x_first ? 14'(page_lines[color_entry]) : 14'(page_lines[color_entry] - 15'd1);

  // Staging writes land a cycle after their decision, so that the wide write
  // enables start at flops. The room check above counts the write in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      chunk_write <= 1'b0;
    end else begin
      stage_write <= color_stage_push && !sdram_lost_color;
      chunk_write <= color_chunk_push && !sdram_lost_color;
    end
  end

  always_ff @(posedge clk) begin
    stage_write_word <= color_stage_word;
    chunk_write_data <= color_chunk;
  end

  sdram_stage_fifo #(.WIDTH(32), .DEPTH_LOG2(6)) color_stage (
    .clk, .rst_n, .clear(sdram_lost_color), .push(stage_write), .push_data(stage_write_word),
    .pop(color_stage_pop), .head(color_stage_head), .empty(), .count(color_stage_count)
  );

  sdram_stage_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) color_chunks (
    .clk, .rst_n, .clear(sdram_lost_color), .push(chunk_write), .push_data(chunk_write_data),
    .pop(color_chunk_pop), .head(color_chunk_head), .empty(color_chunk_empty), .count(color_chunk_count)
  );

  // --------------------------------------------------------------------------
  // Plane writer

  logic        window_in_page;
  logic [1:0]  window_entry;
  logic        window_entry_valid;
  logic [12:0] window_x;
  logic [14:0] window_line;
  logic [13:0] window_slot;
  logic        window_active;
  logic [30:0] fg_word;
  logic [30:0] paper_word;
  logic [22:0] plane_chunk_address;

  logic        plane_push;
  logic        plane_chunk_push;
  chunk_t      plane_chunk;
  logic        plane_chunk_pop;
  chunk_t      plane_chunk_head;
  logic        plane_chunk_empty;
  logic [2:0]  plane_chunk_count;
  logic        fg_stage_pop;
  logic        paper_stage_pop;
  logic [31:0] fg_stage_head;
  logic [31:0] paper_stage_head;
  logic [5:0]  fg_stage_count;
  logic        plane_abort;
  logic        plane_stop;

  logic        window_pixel;
  logic [31:0] fg_next;
  logic [31:0] paper_next;
  logic [3:0]  plane_chunk_words;
  logic        plane_write;
  logic [31:0] fg_write_word;
  logic [31:0] paper_write_word;
  logic        plane_chunk_write;
  chunk_t      plane_chunk_data;

  // Window beats are registered on entry for the same reason as color beats
  logic         window_reg_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  window_beat_t window_reg;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_reg_valid <= 1'b0;
    else
      window_reg_valid <= window_valid;
  end

  always_ff @(posedge clk)
    window_reg <= window_beat;

  assign window_pixel      = window_reg_valid && window_reg.kind == BEAT_PIXEL && window_in_page;
  assign plane_chunk_words = window_x[8:5];

  // Pixels shift in from the top, so pixel x lands in bit x % 32 of its word
  assign fg_next    = {window_reg.fg, fg_word};
  assign paper_next = {window_reg.paper, paper_word};

  always_comb begin
    plane_push       = 1'b0;
    plane_chunk_push = 1'b0;
    plane_abort      = 1'b0;
    plane_stop       = window_active && (page_aborted[window_entry] || sdram_lost_plane
                       || (window_reg_valid && window_reg.kind != BEAT_PIXEL));

    if (window_pixel && window_active && !plane_stop && window_x[4:0] == 5'd31) begin
      if ((plane_write ? fg_stage_count >= 6'd31 : fg_stage_count >= 6'd32)
          || (plane_chunk_write ? plane_chunk_count >= 3'd2 : plane_chunk_count >= 3'd3)) begin
        plane_abort = 1'b1;
        plane_stop  = 1'b1;
      end else begin
        plane_push = 1'b1;
        if (plane_chunk_words == 4'(PLANE_CHUNK - 1))
          plane_chunk_push = 1'b1;
      end
    end

    if (plane_stop && plane_chunk_words != '0)
      plane_chunk_push = 1'b1;

    if (plane_stop)
      plane_chunk = make_chunk(plane_chunk_address, 6'(plane_chunk_words), 1'b0, window_entry);
    else
      plane_chunk = make_chunk(plane_chunk_address, 6'(PLANE_CHUNK), window_x == 13'(LINE_WIDTH - 1),
                               window_entry);
  end

  always_comb begin
    parity_seq_next = parity_seq;
    if (window_reg_valid && window_reg.kind == BEAT_PAGE_START) begin
      parity_seq_next[window_next_seq[0]]  = window_next_seq;
      parity_seq_next[!window_next_seq[0]] = window_next_seq - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_in_page      <= 1'b0;
      window_entry        <= '0;
      window_entry_valid  <= 1'b0;
      window_x            <= '0;
      window_line         <= '0;
      window_slot         <= '0;
      window_active       <= 1'b0;
      fg_word             <= '0;
      paper_word          <= '0;
      plane_chunk_address <= '0;
      window_next_seq     <= '0;
      parity_seq[0]       <= 3'd6;
      parity_seq[1]       <= 3'd7;
    end else begin
      parity_seq <= parity_seq_next;

      if (window_reg_valid && window_reg.kind == BEAT_PAGE_START) begin
        window_in_page     <= 1'b1;
        window_entry       <= window_next_seq[1:0];
        window_entry_valid <= page_used[window_next_seq[1:0]]
                              && page_tag[window_next_seq[1:0]] == window_next_seq[2]
                              && !page_refused[window_next_seq];
        window_slot        <= page_first[window_next_seq[1:0]];
        window_next_seq    <= window_next_seq + 3'd1;
        window_x           <= '0;
        window_line        <= '0;
      end else if (window_reg_valid && window_reg.kind != BEAT_PIXEL) begin
        window_in_page <= 1'b0;
        window_x       <= '0;
      end

      if (window_pixel) begin
        fg_word    <= fg_next[31:1];
        paper_word <= paper_next[31:1];
        if (window_x == '0) begin
          window_active       <= window_entry_valid && !page_aborted[window_entry]
                                 && window_line < page_lines[window_entry];
          plane_chunk_address <= slot_base(window_slot) + 23'(SLOT_FG);
        end
        if (window_x == 13'(LINE_WIDTH - 1)) begin
          window_x      <= '0;
          window_line   <= window_line + 15'd1;
          window_slot   <= next_slot(window_slot);
          window_active <= 1'b0;
        end else begin
          window_x <= window_x + 13'd1;
        end
        if (plane_chunk_push && !plane_stop)
          plane_chunk_address <= plane_chunk_address + 23'(PLANE_CHUNK);
      end

      if (plane_stop)
        window_active <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The engine takes a page's refused flag as the page start leaves its run
  // FIFO, so the color stream must have started the page first
  always_ff @(posedge clk) begin
    if (window_reg_valid && window_reg.kind == BEAT_PAGE_START && window_next_seq == color_next_seq[2:0])
      $fatal(1, "assertion: window page start of sequence %0d before its color page start", window_next_seq);
  end
`endif

  // Staging writes land a cycle after their decision, as in the color writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_write       <= 1'b0;
      plane_chunk_write <= 1'b0;
    end else begin
      plane_write       <= plane_push && !sdram_lost_plane;
      plane_chunk_write <= plane_chunk_push && !sdram_lost_plane;
    end
  end

  always_ff @(posedge clk) begin
    fg_write_word    <= fg_next;
    paper_write_word <= paper_next;
    plane_chunk_data <= plane_chunk;
  end

  sdram_stage_fifo #(.WIDTH(32), .DEPTH_LOG2(5)) fg_stage (
    .clk, .rst_n, .clear(sdram_lost_plane), .push(plane_write), .push_data(fg_write_word),
    .pop(fg_stage_pop), .head(fg_stage_head), .empty(), .count(fg_stage_count)
  );

  sdram_stage_fifo #(.WIDTH(32), .DEPTH_LOG2(5)) paper_stage (
    .clk, .rst_n, .clear(sdram_lost_plane), .push(plane_write), .push_data(paper_write_word),
    .pop(paper_stage_pop), .head(paper_stage_head), .empty(), .count()
  );

  sdram_stage_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) plane_chunks (
    .clk, .rst_n, .clear(sdram_lost_plane), .push(plane_chunk_write), .push_data(plane_chunk_data),
    .pop(plane_chunk_pop), .head(plane_chunk_head), .empty(plane_chunk_empty), .count(plane_chunk_count)
  );

  // --------------------------------------------------------------------------
  // Code writer

  // Beats wait in a two-entry buffer, so the engine sees a registered ready
  logic        beat_valid;
  code_beat_t  beat_in;
  logic        beat_ready;
  logic        beat_second_valid;
  code_beat_t  beat_second;
  code_beat_t  beat_next;
  logic        beat_same;
  logic        beat_first;
  logic [2:0]  beat_seq;

  logic        code_in_line;
  logic        code_continues;
  logic [13:0] code_line;
  logic        code_parity;
  logic [1:0]  code_entry;
  logic        code_drop;
  logic [13:0] code_slot_next;
  logic [13:0] code_codes_next;
  logic [11:0] code_count;
  logic [15:0] code_low;
  logic [4:0]  code_chunk_words;
  logic [22:0] code_chunk_address;
  logic [22:0] code_line_base;
  logic        count_pending;
  logic [11:0] count_value;

  logic        code_stage_push;
  logic [31:0] code_stage_word;
  logic        code_stage_write;
  logic [31:0] code_write_word;
  logic        code_stage_pop;
  logic [31:0] code_stage_head;
  logic [5:0]  code_stage_count;
  logic        code_chunk_push;
  chunk_t      code_chunk;
  logic        code_chunk_pop;
  chunk_t      code_chunk_head;
  logic        code_chunk_empty;
  logic [2:0]  code_chunk_count;

  logic        code_take;
  logic        code_cut;
  logic        chunk_out_push;
  chunk_t      chunk_out;
  logic        chunk_room;
  logic [1:0]  beat_entry;
  logic        beat_drop;
  logic [13:0] beat_slot;
  logic [22:0] beat_base;
  logic [4:0]  beat_chunk_words;
  logic [5:0]  beat_chunk_length;
  logic [5:0]  code_chunk_length;
  logic [22:0] beat_chunk_address;
  logic [22:0] beat_next_address;
  logic        beat_word;
  logic [11:0] beat_count;

  // Chunks and words reach their FIFOs a cycle late, through registers
  assign chunk_room = code_chunk_push ? code_chunk_count <= 3'd1 : code_chunk_count <= 3'd2;
  assign code_cut   = beat_valid && code_in_line && !code_continues && code_chunk_words != '0;
  assign beat_ready = !count_pending && !code_cut && chunk_room && !sdram_lost_code
                      && (code_stage_write ? code_stage_count <= 6'd29 : code_stage_count <= 6'd30);
  assign code_take  = beat_valid && beat_ready;

  assign code_ready = !beat_second_valid && !sdram_lost_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid        <= 1'b0;
      beat_second_valid <= 1'b0;
    end else if (code_take || !beat_valid) begin
      beat_valid        <= beat_second_valid || (code_valid && code_ready);
      beat_second_valid <= 1'b0;
    end else if (code_valid && code_ready) begin
      beat_second_valid <= 1'b1;
    end
  end

  // A beat is compared with the line it will follow as it enters beat_in, so
  // the compare stays out of the take decision. Once a beat is taken, the
  // code line is that beat's line. beat_seq follows parity_seq for the page
  // of the beat.
  assign beat_next = beat_second_valid ? beat_second : code_beat;

  always_ff @(posedge clk) begin
    if (code_take || !beat_valid) begin
      beat_in    <= beat_next;
      beat_seq   <= parity_seq_next[beat_next.page_odd];
      beat_first <= beat_next.line == '0;
      if (code_take)
        beat_same <= beat_next.line == beat_in.line && beat_next.page_odd == beat_in.page_odd;
      else
        beat_same <= beat_next.line == code_line && beat_next.page_odd == code_parity;
    end
    if (code_valid && code_ready && beat_valid && !code_take)
      beat_second <= code_beat;
    if (beat_valid && !code_take)
      beat_seq <= parity_seq_next[beat_in.page_odd];
  end

`ifndef SYNTHESIS
  // The early compare must match the code line that the beat will meet
  always_ff @(posedge clk) begin
    if (beat_valid && beat_same != (beat_in.line == code_line && beat_in.page_odd == code_parity))
      $fatal(1, "assertion: beat_same is %0d for line %0d of parity %0d after line %0d of parity %0d",
             beat_same, beat_in.line, beat_in.page_odd, code_line, code_parity);
  end
`endif

  // A beat of another line or page starts a new line, so a line that an abort
  // cut short leaves nothing behind
  assign code_continues = code_in_line && beat_same;
  assign beat_count     = code_continues ? code_count : '0;

  assign code_chunk_length = 6'(code_chunk_words) + 6'd1;

  always_comb begin
    beat_entry = beat_seq[1:0];
    beat_slot  = beat_first ? page_first[beat_entry] : code_slot_next;
    if (code_continues) begin
      beat_drop          = code_drop || page_aborted[code_entry];
      beat_base          = code_line_base;
      beat_chunk_words   = code_chunk_words;
      beat_chunk_length  = code_chunk_length;
      beat_chunk_address = code_chunk_address;
      beat_next_address  = code_chunk_address + 23'(code_chunk_length);
    end else begin
      beat_drop          = !(page_used[beat_entry] && page_tag[beat_entry] == beat_seq[2]) || page_aborted[beat_entry];
      beat_base          = slot_base(beat_slot);
      beat_chunk_words   = '0;
      beat_chunk_length  = 6'd1;
      beat_chunk_address = {beat_first ? page_codes[beat_entry] : code_codes_next, 9'(CODES_OFFSET)};
      beat_next_address  = {beat_first ? page_codes[beat_entry] : code_codes_next, 9'(CODES_OFFSET + 1)};
    end
  end

  // The word and chunk are worked out whether or not the beat is taken, so
  // that only the pushes wait for the take decision
  logic beat_chunk_end;

  assign beat_word      = !beat_drop && !beat_in.empty && (beat_count[0] || beat_in.last);
  assign beat_chunk_end = beat_word && (beat_chunk_words == 5'(CODE_CHUNK - 1) || beat_in.last);

  always_comb begin
    // The words of a line that was cut short still get their chunk
    if (code_cut)
      chunk_out = make_chunk(code_chunk_address, 6'(code_chunk_words), 1'b0, code_entry);
    else if (count_pending)
      chunk_out = make_chunk(code_line_base + 23'(SLOT_RUNS), 6'd1, 1'b1, code_entry);
    else
      chunk_out = make_chunk(beat_chunk_address, beat_chunk_length, 1'b0,
                             code_continues ? code_entry : beat_entry);

    if (count_pending)
      code_stage_word = {20'd0, count_value};
    else if (beat_count[0])
      code_stage_word = {beat_in.code, code_low};
    else
      code_stage_word = {16'd0, beat_in.code};

    code_stage_push = 1'b0;
    chunk_out_push  = 1'b0;
    if (code_cut) begin
      chunk_out_push = chunk_room;
    end else if (count_pending) begin
      code_stage_push = 1'b1;
      chunk_out_push  = 1'b1;
    end else if (code_take) begin
      code_stage_push = beat_word;
      chunk_out_push  = beat_chunk_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_in_line       <= 1'b0;
      code_line          <= '0;
      code_parity        <= 1'b0;
      code_entry         <= '0;
      code_drop          <= 1'b0;
      code_slot_next     <= next_slot('0);
      code_codes_next    <= next_slot('0) + 14'(CODES_BLOCK);
      code_count         <= '0;
      code_low           <= '0;
      code_chunk_words   <= '0;
      code_chunk_address <= '0;
      code_line_base     <= '0;
      count_pending      <= 1'b0;
      count_value        <= '0;
    end else begin
      if (count_pending)
        count_pending <= 1'b0;

      if (code_cut && chunk_room) begin
        code_in_line     <= 1'b0;
        code_chunk_words <= '0;
      end

      if (code_take) begin
        if (!code_continues) begin
          code_line      <= beat_in.line;
          code_parity    <= beat_in.page_odd;
          code_entry     <= beat_entry;
          code_drop      <= beat_drop;
          code_slot_next  <= beat_first ? page_second[beat_entry] : next_slot(code_slot_next);
          code_codes_next <= beat_first ? page_second_codes[beat_entry] : next_codes(code_codes_next);
          code_line_base <= beat_base;
        end
        code_low   <= beat_in.code;
        code_count <= beat_count + 12'(!beat_in.empty);
        if (beat_word) begin
          if (chunk_out_push) begin
            code_chunk_words   <= '0;
            code_chunk_address <= beat_next_address;
          end else begin
            code_chunk_words   <= 5'(beat_chunk_length);
            code_chunk_address <= beat_chunk_address;
          end
        end else if (!code_continues) begin
          code_chunk_words   <= beat_chunk_words;
          code_chunk_address <= beat_chunk_address;
        end
        if (beat_in.last) begin
          code_in_line  <= 1'b0;
          code_count    <= '0;
          count_pending <= !beat_drop;
          count_value   <= beat_count + 12'(!beat_in.empty);
        end else begin
          code_in_line <= 1'b1;
        end
      end

      if (sdram_lost_code) begin
        code_drop     <= 1'b1;
        count_pending <= 1'b0;
      end

      // The staged words are cleared, so a line that is cut later must not
      // push a chunk for them
      if (sdram_lost_code)
        code_chunk_words <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_chunk_push  <= 1'b0;
      code_chunk       <= '0;
      code_stage_write <= 1'b0;
    end else begin
      code_chunk_push  <= chunk_out_push && !sdram_lost_code;
      code_chunk       <= chunk_out;
      code_stage_write <= code_stage_push && !sdram_lost_code;
    end
  end

  always_ff @(posedge clk)
    code_write_word <= code_stage_word;

  sdram_stage_fifo #(.WIDTH(32), .DEPTH_LOG2(5)) code_stage (
    .clk, .rst_n, .clear(sdram_lost_code), .push(code_stage_write), .push_data(code_write_word),
    .pop(code_stage_pop), .head(code_stage_head), .empty(), .count(code_stage_count)
  );

  sdram_stage_fifo #(.WIDTH(32), .DEPTH_LOG2(2)) code_chunks (
    .clk, .rst_n, .clear(sdram_lost_code), .push(code_chunk_push), .push_data(code_chunk),
    .pop(code_chunk_pop), .head(code_chunk_head), .empty(code_chunk_empty), .count(code_chunk_count)
  );

  // --------------------------------------------------------------------------
  // Records and page done

  // Records enter through a register slice, so the ready that the engine's
  // record queue pops on is a flop here. A record waits in the slice for at
  // least a cycle and is moved in eight, so the slice takes a record only
  // when it is empty.
  logic        record_valid;
  logic        record_ready;
  record_t     record;
  logic        record_odd;

  stream_slice #(.WIDTH($bits(record_t) + 1), .SPARE(1'b0)) record_slice (
    .clk, .rst_n,
    .in_valid (rec_valid),
    .in_ready (rec_ready),
    .in_data  ({rec_page_odd, rec}),
    .out_valid(record_valid),
    .out_ready(record_ready),
    .out_data ({record_odd, record})
  );

  logic [2:0]  record_seq;
  logic [1:0]  record_entry;
  logic        record_seen;
  logic        record_dropped;
  logic        record_drop;
  logic        record_full;
  logic        record_request;
  logic        record_accept;
  logic [1:0]  done_entry;
  logic        done_seen;
  logic        done_open;
  logic        done_wanted;
  logic        done_capture;
  logic        done_skip;
  logic [2:0]  done_word;
  logic        done_finish;

  assign record_seq     = parity_seq[record_odd];
  assign record_entry   = record_seq[1:0];
  assign record_full    = ring_records == 16'(RECORD_RING) && !record_taken;
  assign record_request = record_valid && record_seen && !record_drop && !record_full && sdram_ready;

  // The page table lookup of a record is registered, so a record is decided
  // from its second cycle in the slice. An abort that reaches the page table
  // after that is caught by record_accept, and the record is not counted.
  assign record_drop = record_seen && record_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_seen    <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_seen    <= record_valid && !record_ready;
      record_dropped <= !(page_used[record_entry] && page_tag[record_entry] == record_seq[2])
                        || page_aborted[record_entry] || abort_held[record_entry];
    end
  end

  // Page done is registered both ways. done_seen is the engine's valid a cycle
  // late, and the ready is a one-cycle pulse from a flop, so the valid the
  // engine still shows in the pulse's cycle is not taken as a new page done.
  // The counters are captured only once the record slice is empty, because
  // page done must follow the page's last record.
  assign done_open    = done_seen && !page_done_ready;
  assign done_capture = done_open && done_wanted && !record_valid;
  assign done_skip    = done_open && !done_wanted;
  assign done_finish  = done_capture && done_word == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen       <= 1'b0;
      done_word       <= '0;
      page_done_ready <= 1'b0;
      done_entry      <= '0;
      done_wanted     <= 1'b0;
    end else begin
      done_seen       <= page_done_valid && !page_done_ready;
      page_done_ready <= done_finish || done_skip;
      // The engine keeps its page while page done waits, so the lookup is
      // registered, with the abort requests already on their way
      done_entry      <= engine_entry;
      done_wanted     <= engine_valid && !page_aborted[engine_entry] && !abort_held[engine_entry];
      if (done_capture)
        done_word <= done_word + 3'd1;
      else if (!done_open)
        done_word <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_capture)
      counters[{done_entry, done_word}] <= word_of(page_counters, done_word);
  end

  // --------------------------------------------------------------------------
  // Write arbiter

  typedef enum logic [2:0] {
    SOURCE_COLOR,
    SOURCE_FG,
    SOURCE_PAPER,
    SOURCE_CODE,
    SOURCE_RECORD
  } source_t;

  typedef enum logic [1:0] {
    ARBITER_IDLE,
    ARBITER_MOVE,
    ARBITER_COMMAND
  } arbiter_state_t;

  arbiter_state_t arbiter_state;
  source_t        source;
  chunk_t         chunk;
  logic [5:0]     moved;
  logic           writer_command;
  logic           record_busy;
  logic           writer_command_done;
  logic [36:0]    writer_command_word;

  // The word does not wait for the push decision
  always_comb begin
    case (source)
      SOURCE_COLOR: data_word = color_stage_head;
      SOURCE_FG:    data_word = fg_stage_head;
      SOURCE_PAPER: data_word = paper_stage_head;
      SOURCE_CODE:  data_word = code_stage_head;
      default:      data_word = word_of(record, moved[2:0]);
    endcase
  end

  always_comb begin
    data_push       = 1'b0;
    color_stage_pop = 1'b0;
    fg_stage_pop    = 1'b0;
    paper_stage_pop = 1'b0;
    code_stage_pop  = 1'b0;
    if (arbiter_state == ARBITER_MOVE && data_push_ready) begin
      data_push = 1'b1;
      case (source)
        SOURCE_COLOR: color_stage_pop = 1'b1;
        SOURCE_FG:    fg_stage_pop    = 1'b1;
        SOURCE_PAPER: paper_stage_pop = 1'b1;
        SOURCE_CODE:  code_stage_pop  = 1'b1;
        default: ;
      endcase
    end
  end

  assign writer_command      = arbiter_state == ARBITER_COMMAND;
  assign writer_command_word = {2'b01, chunk.address, 6'd0, chunk.length};
  assign record_busy         = arbiter_state != ARBITER_IDLE && source == SOURCE_RECORD;
  assign record_ready        = (record_valid && record_drop && !record_busy)
                               || (writer_command_done && source == SOURCE_RECORD);
  // A record whose page was aborted while it moved is written but not
  // counted, because the reader may already have ended that page and would
  // hand the record to the next one
  assign record_accept       = writer_command_done && source == SOURCE_RECORD && !page_aborted[chunk.entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arbiter_state   <= ARBITER_IDLE;
      source          <= SOURCE_COLOR;
      chunk           <= '0;
      moved           <= '0;
      color_chunk_pop <= 1'b0;
      plane_chunk_pop <= 1'b0;
      code_chunk_pop  <= 1'b0;
    end else begin
      color_chunk_pop <= 1'b0;
      plane_chunk_pop <= 1'b0;
      code_chunk_pop  <= 1'b0;

      case (arbiter_state)
        ARBITER_IDLE: begin
          moved <= '0;
          if (data_free >= 10'd32 && !color_chunk_pop && !plane_chunk_pop && !code_chunk_pop) begin
            if (!color_chunk_empty) begin
              source          <= SOURCE_COLOR;
              chunk           <= color_chunk_head;
              color_chunk_pop <= 1'b1;
              arbiter_state   <= ARBITER_MOVE;
            end else if (!plane_chunk_empty) begin
              source        <= SOURCE_FG;
              chunk         <= plane_chunk_head;
              chunk.line_end <= 1'b0;
              arbiter_state <= ARBITER_MOVE;
            end else if (!code_chunk_empty) begin
              source         <= SOURCE_CODE;
              chunk          <= code_chunk_head;
              code_chunk_pop <= 1'b1;
              arbiter_state  <= ARBITER_MOVE;
            end else if (record_request) begin
              source        <= SOURCE_RECORD;
              chunk         <= make_chunk({5'd0, record_write[14:0], 3'd0}, 6'd8, 1'b0, record_entry);
              arbiter_state <= ARBITER_MOVE;
            end
          end
        end

        ARBITER_MOVE: begin
          if (data_push) begin
            moved <= moved + 6'd1;
            if (moved + 6'd1 == chunk.length)
              arbiter_state <= ARBITER_COMMAND;
          end
        end

        ARBITER_COMMAND: begin
          if (writer_command_done) begin
            moved <= '0;
            if (source == SOURCE_FG) begin
              source          <= SOURCE_PAPER;
              chunk.address   <= plane_chunk_head.address + 23'(PLANE_WORDS);
              chunk.line_end  <= plane_chunk_head.line_end;
              plane_chunk_pop <= 1'b1;
              arbiter_state   <= ARBITER_MOVE;
            end else begin
              arbiter_state <= ARBITER_IDLE;
            end
          end
        end

        default: arbiter_state <= ARBITER_IDLE;
      endcase

      if (sdram_lost_arbiter) begin
        arbiter_state <= ARBITER_IDLE;
        moved         <= '0;
      end
    end
  end

  // Chunk completions
  logic code_line_written;

  assign code_line_written = writer_command_done && source == SOURCE_CODE && chunk.line_end;

  // --------------------------------------------------------------------------
  // Reader

  typedef enum logic [3:0] {
    READ_IDLE,
    READ_PAGE_START,
    READ_SETTLE,
    READ_DECIDE,
    READ_PLANES,
    READ_COUNT,
    READ_CODES,
    READ_COLOR,
    READ_RECORD_CHECK,
    READ_RECORD_FETCH,
    READ_RECORD_LOOK,
    READ_RECORD_EMIT,
    READ_PAGE_END,
    READ_ERROR,
    READ_FINISH
  } read_state_t;

  read_state_t read_state;
  logic [31:0] read_seq;
  logic [1:0]  read_entry;
  logic [14:0] read_line_index;
  logic [13:0] read_slot;
  logic [22:0] read_base;
  logic [11:0] read_left;
  logic [8:0]  read_index;
  logic        color_job_pending;

  // Read job in flight
  logic [22:0] job_address;
  logic [11:0] job_left;
  logic [9:0]  outstanding;
  logic [11:0] job_chunk;
  logic [9:0]  outstanding_added;
  logic [11:0] run_count;
  logic [11:0] code_words;
  logic        reader_command;
  logic        reader_command_done;
  logic [36:0] reader_command_word;

  // The chunk of the next read command is kept beside job_left, so that no
  // compare sits between a command and the counts it updates
  function automatic logic [11:0] chunk_of(input logic [11:0] left);
    return left >= 12'(READ_CHUNK) ? 12'(READ_CHUNK) : left;
  endfunction

  // Bottom line of the next record, read ahead of the record itself
  logic        look_valid;
  logic [13:0] look_bottom;
  logic        look_below;
  logic [15:0] record_limit;

  // Output skid
  logic        out_push;
  logic [35:0] out_data;
  logic        out_pop;
  logic [35:0] out_head;
  logic        out_empty;
  logic [2:0]  out_count;
  logic        out_room;

  // Line bookkeeping
  logic        handed_push;
  logic        handed_empty;
  logic [1:0]  handed_head;
  logic        line_finish;
  logic        page_finish;
  logic        mid_line;
  logic        fetching;

  // Entry of the page the reader is on, one-hot, from the end of
  // READ_PAGE_START to the end of READ_FINISH
  logic [3:0]  reader_on;

  // Lines the reader may take. The arbiter serves color before planes before
  // codes, and a line's codes can only be staged after its planes and color,
  // so a line whose codes are written has all its words in the SDRAM.
  // Both limits are registered before the compare, so the reader sees a
  // release two cycles late.
  logic [14:0] read_release;
  logic [14:0] read_code_lines;
  logic [14:0] released;

  logic        line_available;
  logic        line_last;
  logic        page_complete;
  logic        read_aborted;
  logic [3:0]  read_error;
  logic [13:0] read_error_lines;

  // Whether the page of read_seq holds its entry, or was refused at its
  // start. Both are registered, so the reader waits a cycle after each page.
  logic        read_found;
  logic        read_started;
  logic        read_settled;
  logic        read_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released       <= '0;
      read_release   <= '0;
      read_code_lines <= '0;
      read_aborted   <= 1'b0;
      read_error     <= '0;
      read_error_lines <= '0;
      record_limit   <= '0;
      line_available <= 1'b0;
      line_last      <= 1'b0;
      page_complete  <= 1'b0;
      read_found     <= 1'b0;
      read_started   <= 1'b0;
      read_settled   <= 1'b0;
    end else begin
      read_found      <= page_used[read_entry] && page_number[read_entry] == read_seq[31:2];
      read_started    <= color_next_seq != read_seq;
      read_settled    <= read_state == READ_IDLE;
      read_release    <= page_done[read_entry] ? page_lines[read_entry] : page_release[read_entry];
      read_code_lines <= page_code_lines[read_entry];
      released        <= read_code_lines < read_release ? read_code_lines : read_release;
      line_available  <= read_line_index < released;
      line_last       <= page_color_end[read_entry] && read_line_index + 15'd1 == page_lines[read_entry];
      page_complete  <= page_done[read_entry] && read_line_index == page_lines[read_entry];

      // The reader's page, a cycle late
      read_aborted     <= page_aborted[read_entry];
      read_error       <= page_error[read_entry];
      read_error_lines <= page_error_lines[read_entry];
      if (!(page_done[read_entry] || page_aborted[read_entry]))
        record_limit <= record_write;
      else
        record_limit <= page_records[read_entry] ? page_record_end[read_entry] : record_read;
    end
  end

  assign read_entry   = read_seq[1:0];
  assign out_room     = out_count <= 3'd2;
  assign code_words   = run_count > 12'(MAX_RUNS) ? 12'(MAX_RUNS / 2) : (run_count + 12'd1) >> 1;

  assign fetching     = read_state == READ_PLANES || read_state == READ_CODES || read_state == READ_COLOR
                        || read_state == READ_RECORD_EMIT;
  assign mid_line     = fetching || read_state == READ_COUNT || read_state == READ_RECORD_CHECK
                        || read_state == READ_RECORD_FETCH || read_state == READ_RECORD_LOOK
                        || read_state == READ_RECORD_EMIT;

  // The writers cannot stall, so the reader waits while more than
  // WRITE_BACKLOG words of write data are waiting for the SDRAM
  logic write_backlog_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_backlog_low <= 1'b0;
    else
      write_backlog_low <= data_free >= 10'(WRITE_DEPTH - WRITE_BACKLOG);
  end

  // A read command waits for room for a whole chunk, whatever its length, so
  // the credit check is a compare with a constant
  assign outstanding_added  = outstanding + 10'(job_chunk);
  assign reader_command      = job_chunk != '0 && outstanding <= 10'(READ_DEPTH - READ_CHUNK)
                               && sdram_ready && write_backlog_low;
  assign reader_command_word = {2'b10, job_address, job_chunk};

  // Command FIFO port, through one register: the writer goes first, since
  // its staging is the tighter
  logic command_slot_free;

  assign command_slot_free   = !command_push || command_push_ready;
  assign writer_command_done = writer_command && command_slot_free;
  assign reader_command_done = !writer_command && reader_command && command_slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_push <= 1'b0;
      command_word <= '0;
    end else if (sdram_lost_arbiter) begin
      command_push <= 1'b0;
    end else if (command_slot_free) begin
      command_push <= writer_command || reader_command;
      command_word <= writer_command ? writer_command_word : reader_command_word;
    end
  end

  // Words of the stream
  always_comb begin
    out_push      = 1'b0;
    out_data      = '0;
    read_fifo_pop = 1'b0;
    handed_push   = 1'b0;
    line_finish   = 1'b0;
    page_finish   = 1'b0;

    case (read_state)
      READ_PAGE_START: begin
        out_push = out_room;
        out_data = {4'd6, read_seq};
      end

      READ_DECIDE: begin
        if (!read_aborted && line_available && out_room) begin
          out_push    = 1'b1;
          out_data    = {4'd0, read_seq[0], line_last, 16'd0, read_line_index[13:0]};
          handed_push = 1'b1;
        end
      end

      READ_PLANES, READ_CODES, READ_COLOR, READ_RECORD_EMIT: begin
        if (read_fifo_valid && out_room) begin
          out_push      = 1'b1;
          read_fifo_pop = 1'b1;
          if (read_state == READ_PLANES)
            out_data = {read_index < 9'(PLANE_WORDS) ? 4'd2
                                                     : (read_index < 9'(2 * PLANE_WORDS) ? 4'd3 : 4'd4),
                        read_fifo_word};
          else if (read_state == READ_CODES)
            out_data = {4'd4, read_fifo_word};
          else if (read_state == READ_COLOR)
            out_data = {4'd1, read_fifo_word};
          else
            out_data = {4'd5, read_fifo_word};
        end
      end

      READ_RECORD_FETCH: read_fifo_pop = read_fifo_valid;

      READ_RECORD_CHECK: begin
        if (look_valid ? look_below
                       : (record_read == record_limit && job_left == '0))
          line_finish = 1'b1;
      end

      READ_PAGE_END: begin
        out_push = out_room;
        out_data = {4'd7, counters[{read_entry, read_index[2:0]}]};
      end

      READ_ERROR: begin
        out_push = out_room;
        if (read_lost)
          out_data = {4'd8, 2'b00, 14'd0, 12'd0, 4'(ERR_STALL)};
        else
          out_data = {4'd8, 2'b00, read_error_lines, 12'd0, read_error};
      end

      READ_FINISH: page_finish = !read_lost;

      default: ;
    endcase

    if (sdram_lost_reader) begin
      out_push      = out_push && !fetching && read_state != READ_DECIDE;
      read_fifo_pop = 1'b0;
      handed_push   = 1'b0;
      line_finish   = 1'b0;
    end
  end

  // The SDRAM controller finishes the read jobs that it has taken even while
  // this side is held in a soft reset, so words can arrive after the reset
  // for which no read is outstanding. They are dropped. The reader issues its
  // first read after a reset only once a line is released, long after the
  // controller's jobs (at most 512 words) have ended.
  assign read_fifo_drop = read_fifo_valid && outstanding == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state        <= READ_IDLE;
      read_seq          <= '0;
      read_line_index   <= '0;
      read_slot         <= '0;
      read_base         <= '0;
      read_left         <= '0;
      run_count         <= '0;
      read_index        <= '0;
      color_job_pending <= 1'b0;
      job_address       <= '0;
      job_left          <= '0;
      job_chunk         <= '0;
      outstanding       <= '0;
      look_valid        <= 1'b0;
      look_bottom       <= '0;
      look_below        <= 1'b0;
      reader_on         <= '0;
      read_lost         <= 1'b0;
    end else begin
      // Credit for read data in flight
      case ({reader_command_done, read_fifo_pop})
        2'b10:   outstanding <= outstanding_added;
        2'b11:   outstanding <= outstanding_added - 10'd1;
        2'b01:   outstanding <= outstanding - 10'd1;
        default: ;
      endcase

      if (reader_command_done) begin
        job_address <= job_address + 23'(job_chunk);
        job_left    <= job_left - job_chunk;
        job_chunk   <= chunk_of(job_left - job_chunk);
      end else if (job_left == '0 && color_job_pending) begin
        job_address       <= read_base;
        job_left          <= 12'(COLOR_WORDS);
        job_chunk         <= chunk_of(12'(COLOR_WORDS));
        color_job_pending <= 1'b0;
      end

      // The look-ahead record's bottom against the line, kept in a register.
      // read_line_index moves several cycles before the next check, and a
      // new bottom waits a cycle in READ_RECORD_LOOK.
      look_below <= look_bottom > read_line_index[13:0];

      case (read_state)
        READ_IDLE: begin
          if (read_settled && read_found) begin
            read_state <= READ_PAGE_START;
          end else if (read_settled && read_started) begin
            read_lost  <= 1'b1;
            read_state <= READ_PAGE_START;
          end
        end

        // A refused page owns no entry, so it goes straight to its error
        READ_PAGE_START: begin
          if (out_push && read_lost) begin
            read_state <= READ_ERROR;
          end else if (out_push) begin
            reader_on       <= 4'b0001 << read_entry;
            read_line_index <= '0;
            read_slot       <= page_first[read_entry];
            read_state      <= READ_SETTLE;
          end
        end

        // The line flags below are registered, so they need a cycle
        READ_SETTLE: read_state <= READ_DECIDE;

        READ_DECIDE: begin
          read_index <= '0;
          if (read_aborted) begin
            read_state <= READ_ERROR;
          end else if (out_push) begin
            read_base   <= slot_base(read_slot);
            job_address <= slot_base(read_slot) + 23'(SLOT_FG);
            job_left    <= 12'(2 * PLANE_WORDS + 1);
            job_chunk   <= chunk_of(12'(2 * PLANE_WORDS + 1));
            read_state  <= READ_PLANES;
          end else if (page_complete) begin
            read_state <= READ_PAGE_END;
          end
        end

        READ_PLANES: begin
          if (read_fifo_pop) begin
            read_index <= read_index + 9'd1;
            if (read_index == 9'(2 * PLANE_WORDS)) begin
              run_count  <= read_fifo_word[11:0];
              read_state <= READ_COUNT;
            end
          end
        end

        READ_COUNT: begin
          color_job_pending <= 1'b1;
          if (run_count != '0) begin
            job_address <= read_base + 23'(SLOT_CODES);
            job_left    <= code_words;
            job_chunk   <= chunk_of(code_words);
            read_left   <= code_words;
            read_state  <= READ_CODES;
          end else begin
            read_left  <= 12'(COLOR_WORDS);
            read_state <= READ_COLOR;
          end
        end

        READ_CODES: begin
          if (read_fifo_pop) begin
            read_left <= read_left - 12'd1;
            if (read_left == 12'd1) begin
              read_left  <= 12'(COLOR_WORDS);
              read_state <= READ_COLOR;
            end
          end
        end

        READ_COLOR: begin
          if (read_fifo_pop) begin
            read_left <= read_left - 12'd1;
            if (read_left == 12'd1)
              read_state <= READ_RECORD_CHECK;
          end
        end

        READ_RECORD_CHECK: begin
          read_index <= '0;
          if (line_finish) begin
            read_line_index <= read_line_index + 15'd1;
            read_slot       <= next_slot(read_slot);
            read_state      <= READ_SETTLE;
          end else if (job_left == '0 && !color_job_pending) begin
            if (look_valid) begin
              job_address <= {5'd0, record_read[14:0], 3'd0};
              job_left    <= 12'd8;
              job_chunk   <= 12'd8;
              read_state  <= READ_RECORD_EMIT;
            end else if (record_read != record_limit) begin
              job_address <= {5'd0, record_read[14:0], 3'd1};
              job_left    <= 12'd1;
              job_chunk   <= 12'd1;
              read_state  <= READ_RECORD_FETCH;
            end
          end
        end

        READ_RECORD_FETCH: begin
          if (read_fifo_pop) begin
            look_bottom <= read_fifo_word[29:16];
            look_valid  <= 1'b1;
            read_state  <= READ_RECORD_LOOK;
          end
        end

        // look_below catches up with the bottom just read
        READ_RECORD_LOOK: read_state <= READ_RECORD_CHECK;

        READ_RECORD_EMIT: begin
          if (read_fifo_pop) begin
            read_index <= read_index + 9'd1;
            if (read_index == 9'd7) begin
              look_valid <= 1'b0;
              read_state <= READ_RECORD_CHECK;
            end
          end
        end

        READ_PAGE_END: begin
          if (out_push) begin
            read_index <= read_index + 9'd1;
            if (read_index == 9'd7)
              read_state <= READ_FINISH;
          end
        end

        READ_ERROR: begin
          if (out_push)
            read_state <= READ_FINISH;
        end

        READ_FINISH: begin
          reader_on  <= '0;
          look_valid <= 1'b0;
          read_lost  <= 1'b0;
          read_seq   <= read_seq + 32'd1;
          read_state <= READ_IDLE;
        end

        default: read_state <= READ_IDLE;
      endcase

      if (sdram_lost_reader) begin
        job_left          <= '0;
        job_chunk         <= '0;
        color_job_pending <= 1'b0;
        outstanding       <= '0;
        look_valid <= 1'b0;
        if (mid_line || read_state == READ_DECIDE)
          read_state <= READ_DECIDE;
      end
    end
  end

  sdram_stage_fifo #(.WIDTH(36), .DEPTH_LOG2(2)) out_skid (
    .clk, .rst_n, .clear(1'b0), .push(out_push), .push_data(out_data),
    .pop(out_pop), .head(out_head), .empty(out_empty), .count(out_count)
  );

  // The layer builder's intake sits far from the reader, so the stream leaves
  // through a register slice and no ready or valid crosses between the two
  // units without a flop.
  logic out_slice_ready;

  assign out_pop = !out_empty && out_slice_ready;

  stream_slice #(.WIDTH(36)) out_slice (
    .clk, .rst_n,
    .in_valid (!out_empty),
    .in_ready (out_slice_ready),
    .in_data  (out_head),
    .out_valid(line_valid),
    .out_ready(line_ready),
    .out_data ({line_tag, line_word})
  );

  sdram_stage_fifo #(.WIDTH(2), .DEPTH_LOG2(2)) handed (
    .clk, .rst_n, .clear(sdram_lost_reader), .push(handed_push), .push_data(read_entry),
    .pop(line_done && !handed_empty), .head(handed_head), .empty(handed_empty), .count()
  );

  // --------------------------------------------------------------------------
  // Page table updates

  logic record_abort;
  logic engine_abort;

  // Abort requests are registered before they reach the page table

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_held        <= '0;
      notify_held       <= '0;
      band_full_held    <= 1'b0;
      engine_abort_held <= 1'b0;
      engine_entry_held <= '0;
      for (int e = 0; e < 4; e++)
        code_held[e] <= '0;
    end else begin
      logic [3:0] requests;
      logic [3:0] notifies;
      logic [3:0] codes [4];
      requests = '0;
      notifies = '0;
      for (int e = 0; e < 4; e++)
        codes[e] = ERR_NONE;
      if (color_abort) begin
        requests[color_entry] = 1'b1;
        codes[color_entry]    = color_abort_code;
        notifies[color_entry] = color_abort_notify;
      end
      if (plane_abort) begin
        requests[window_entry] = 1'b1;
        codes[window_entry]    = ERR_STALL;
        notifies[window_entry] = 1'b1;
      end
      if (record_abort) begin
        requests[record_entry] = 1'b1;
        codes[record_entry]    = ERR_STALL;
        notifies[record_entry] = 1'b1;
      end
      if (engine_abort) begin
        requests[engine_entry] = 1'b1;
        codes[engine_entry]    = eng_abort_code;
        notifies[engine_entry] = 1'b0;
      end
      abort_held        <= sdram_lost ? '0 : requests;
      notify_held       <= notifies;
      band_full_held    <= (color_abort && color_abort_code == ERR_STALL) || record_abort;
      engine_abort_held <= engine_abort;
      engine_entry_held <= engine_entry;
      for (int e = 0; e < 4; e++)
        code_held[e] <= codes[e];
    end
  end

  assign record_abort = record_valid && record_seen && !record_drop && record_full;
  assign engine_abort = eng_abort_valid && engine_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_used        <= '0;
      page_records     <= '0;
      page_tag         <= '0;
      page_color_end   <= '0;
      page_done        <= '0;
      page_aborted     <= '0;
      abort_pending    <= '0;
      alloc_slot       <= 14'(FIRST_BLOCK);
      in_use           <= '0;
      release_freed    <= '0;
      release_rolled   <= '0;
      ring_records     <= '0;
      record_taken     <= 1'b0;
      color_held       <= '0;
      finish_free      <= '0;
      record_write     <= '0;
      record_read      <= '0;
      band_abort       <= 1'b0;
      band_full_event  <= 1'b0;
      stall_event      <= 1'b0;
      lost_page_event  <= 1'b0;
      page_finished    <= 1'b0;
      page_finished_lines <= '0;
      for (int e = 0; e < 4; e++) begin
        page_first[e]       <= '0;
        page_second[e]      <= next_slot('0);
        page_codes[e]       <= 14'(CODES_BLOCK);
        page_second_codes[e] <= next_slot('0) + 14'(CODES_BLOCK);
        page_lines[e]       <= '0;
        page_code_lines[e]  <= '0;
        page_release[e]     <= '0;
        page_error[e]       <= '0;
        page_error_lines[e] <= '0;
        page_record_end[e]  <= '0;
        page_read[e]        <= '0;
        page_number[e]      <= '0;
      end
    end else begin
      logic [10:0] freed;
      logic        rollback;
      logic [10:0] held;
      logic [3:0]  abort_now;
      logic [3:0]  notify_now;
      logic [3:0]  abort_code [4];
      logic        stall_now;

      freed           = '0;
      rollback        = 1'b0;
      held            = '0;
      abort_now       = '0;
      notify_now      = '0;
      stall_now       = 1'b0;
      band_abort      <= 1'b0;
      band_full_event <= 1'b0;
      lost_page_event <= 1'b0;
      page_finished   <= 1'b0;
      for (int e = 0; e < 4; e++)
        abort_code[e] = ERR_NONE;

      // Page start on the color stream
      if (color_reg_valid && color_reg.kind == BEAT_PAGE_START) begin
        if (color_start) begin
          page_used[color_next_seq[1:0]]        <= 1'b1;
          page_tag[color_next_seq[1:0]]         <= color_next_seq[2];
          page_number[color_next_seq[1:0]]      <= color_next_seq[31:2];
          page_first[color_next_seq[1:0]]       <= alloc_slot;
          page_second[color_next_seq[1:0]]      <= next_slot(alloc_slot);
          page_codes[color_next_seq[1:0]]       <= alloc_slot + 14'(CODES_BLOCK);
          page_second_codes[color_next_seq[1:0]] <= next_slot(alloc_slot) + 14'(CODES_BLOCK);
          page_lines[color_next_seq[1:0]]       <= '0;
          page_color_end[color_next_seq[1:0]]   <= 1'b0;
          page_code_lines[color_next_seq[1:0]]  <= '0;
          page_release[color_next_seq[1:0]]     <= '0;
          page_done[color_next_seq[1:0]]        <= 1'b0;
          page_aborted[color_next_seq[1:0]]     <= 1'b0;
          page_error[color_next_seq[1:0]]       <= ERR_STALL;
          page_error_lines[color_next_seq[1:0]] <= '0;
          page_records[color_next_seq[1:0]]     <= 1'b0;
          page_read[color_next_seq[1:0]]        <= '0;
          abort_pending[color_next_seq[1:0]]    <= 1'b0;
        end else begin
          lost_page_event <= 1'b1;
          stall_now = 1'b1;
        end
      end

      // Line allocation
      if (color_allocate) begin
        page_lines[color_entry] <= page_lines[color_entry] + 15'd1;
        alloc_slot <= next_slot(alloc_slot);
      end

      if (color_end)
        page_color_end[color_entry] <= 1'b1;

      // Writes done
      if (code_line_written)
        page_code_lines[chunk.entry] <= page_code_lines[chunk.entry] + 15'd1;
      if (record_accept) begin
        record_write                 <= record_write + 16'd1;
        page_record_end[chunk.entry] <= record_write + 16'd1;
        page_records[chunk.entry]    <= 1'b1;
      end

      // Engine progress
      // A record still in the slice may lie below the engine's release line
      if (engine_valid && !page_done[engine_entry] && !record_valid)
        page_release[engine_entry] <= release_line;
      if (done_finish)
        page_done[done_entry] <= 1'b1;

      // Aborts, as collected a cycle earlier
      abort_now  = abort_held;
      notify_now = notify_held;
      for (int e = 0; e < 4; e++)
        abort_code[e] = code_held[e];
      band_full_event <= band_full_held;
      if (engine_abort_held)
        abort_pending[engine_entry_held] <= 1'b0;

      for (int e = 0; e < 4; e++) begin
        if (abort_now[e] && page_used[e] && !page_aborted[e]) begin
          page_aborted[e]     <= 1'b1;
          page_error[e]       <= abort_code[e];
          page_error_lines[e] <= 14'(page_lines[e]);
          if (notify_now[e] && !page_done[e])
            abort_pending[e] <= 1'b1;
          if (abort_code[e] == ERR_STALL)
            stall_now = 1'b1;
        end
      end

      // The newest page gives its slots back at once. When the reader is on
      // that page, it frees them itself a line later as it ends the page.
      if (abort_now[color_entry] && page_used[color_entry] && !page_aborted[color_entry]
          && color_in_page && !reader_on[color_entry]) begin
        rollback = 1'b1;
        page_lines[color_entry] <= '0;
        alloc_slot <= page_first[color_entry];
      end

      // Notify the engine once it works on the page
      if (engine_valid && abort_pending[engine_entry] && !engine_abort && !engine_abort_held) begin
        band_abort                  <= 1'b1;
        abort_pending[engine_entry] <= 1'b0;
      end

      // Slots of the newest page, picked from counts worked out beforehand
      case ({color_allocate, line_finish && read_entry == color_entry})
        2'b10:   held = color_start ? 11'd1 : color_held_up;
        2'b01:   held = color_start ? '1 : color_held_down;
        default: held = color_start ? '0 : color_held;
      endcase

      // Reader progress
      // A line and a page never finish in the same cycle (two reader states)
      if (line_finish) begin
        freed = 11'd1;
      end
      for (int e = 0; e < 4; e++)
        if (line_done && !handed_empty && handed_head == 2'(e))
          page_read[e] <= page_read_next[e];
      if (page_finish) begin
        page_used[read_entry]     <= 1'b0;
        abort_pending[read_entry] <= 1'b0;
        freed       = finish_free;
        if (page_records[read_entry])
          record_read <= page_record_end[read_entry];
        page_finished       <= !page_aborted[read_entry];
        page_finished_lines <= page_lines[read_entry];
      end else if (read_state == READ_RECORD_EMIT && read_fifo_pop && read_index == 9'd7) begin
        record_read <= record_read + 16'd1;
      end

      // The SDRAM domain was reset: every page with lines in the band ends
      if (sdram_lost) begin
        for (int e = 0; e < 4; e++) begin
          if (page_used[e] && (page_lines[e] != (reader_on[e] ? read_line_index : '0)
                               || (reader_on[e] && mid_line))) begin
            if (!page_aborted[e]) begin
              page_aborted[e]     <= 1'b1;
              page_error[e]       <= ERR_SDRAM_RST;
              page_error_lines[e] <= 14'(page_lines[e]);
              abort_pending[e]    <= !page_done[e];
            end
            page_lines[e]   <= reader_on[e] ? read_line_index : '0;
            page_records[e] <= 1'b0;
          end
        end
        freed       = '0;
        rollback    = 1'b0;
        held        = '0;
        record_read <= record_write;
      end

      // Slots given back count a cycle later, which only delays the next page;
      // a line start sees the ring as full only with nothing on its way back.
      if (sdram_lost)
        in_use <= '0;
      else if (color_allocate)
        in_use <= in_use_added;
      else
        in_use <= in_use_kept;
      release_freed   <= freed;
      release_rolled  <= rollback ? held : '0;
      ring_records    <= record_write - record_read;
      record_taken    <= sdram_lost || (page_finish && page_records[read_entry])
                         || (read_state == READ_RECORD_EMIT && read_fifo_pop && read_index == 9'd7);
      color_held  <= rollback ? '0 : held;
      stall_event <= stall_now;

      // Slots a finishing page still holds, ready before the reader ends it
      finish_free <= sdram_lost ? '0 : 11'(page_lines[read_entry] - read_line_index);
    end
  end

  // Each page's next read count is ready before the finished line's page is
  // known
  always_comb
    for (int e = 0; e < 4; e++)
      page_read_next[e] = page_read[e] + 15'd1;

  // Both counts are ready before the allocation is decided
  assign in_use_kept  = in_use - release_freed - release_rolled;
  assign in_use_added = in_use - release_freed - release_rolled + 11'd1;
  assign color_held_up   = color_held + 11'd1;
  assign color_held_down = color_held - 11'd1;

  assign slots_in_use    = in_use;
  assign records_in_ring = ring_records;

endmodule
