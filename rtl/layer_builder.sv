// Layer builder of one side: mask lines, background rows and records as packets
//
// The planes and run codes of a released line come ahead of its color, so the
// keep bit of every run is resolved before the color streams through the pixel
// pipeline at one pixel a cycle. An even line leaves the sums of its 2x2 blocks
// in the background RAM, and the odd line below finishes each block in place,
// so the row is sent from that RAM while the next even line refills it behind
// the sender. Finished lines and records become jobs for a packet emitter that
// sends each packet whole.
module layer_builder
  import guiro_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             side,
  input  logic [1:0][23:0] paper_white,

  // Band stream
  input  logic             line_valid,
  output logic             line_ready,
  input  logic [3:0]       line_tag,
  input  logic [31:0]      line_word,
  output logic             line_done,

  // Ticket resolution
  output logic             tres_req_valid,
  input  logic             tres_req_ready,
  output logic [1:0]       tres_page,
  output logic [11:0]      tres_ticket,
  input  logic             tres_rsp_valid,
  input  logic             tres_keep,

  // Packets
  output logic             out_valid,
  input  logic             out_ready,
  output logic [31:0]      out_word,
  output logic             out_first,

  // Status
  output logic             page_start_sent,
  output logic             mask_sent,
  output logic             record_sent,
  output logic             page_end_sent,
  output logic [13:0]      page_end_lines,
  output logic [13:0]      current_line
);

  localparam int PLANE_WORDS = 160;
  localparam int COLOR_WORDS = 3840;
  localparam int BG_WORDS    = 1920;

  typedef enum logic [2:0] {
    JOB_PAGE_START,
    JOB_MASK,
    JOB_BACKGROUND,
    JOB_RECORD,
    JOB_PAGE_END,
    JOB_ERROR
  } job_kind_t;

  typedef struct packed {
    job_kind_t   kind;
    logic [31:0] header;
    logic [31:0] extra;
  } job_t;

  function automatic job_t make_job(input job_kind_t kind, input logic [31:0] header,
                                    input logic [31:0] extra);
    job_t job;
    job.kind   = kind;
    job.header = header;
    job.extra  = extra;
    return job;
  endfunction

  function automatic logic [31:0] header_word(input packet_type_t kind, input logic [1:0] page,
                                              input logic [13:0] line, input logic [10:0] length);
    return {kind, side, page, line, length};
  endfunction

  // Input skid, with its head always in the first register. Each entry
  // carries its tag decoded one-hot (tags above 8 leave it clear), so that
  // the intake decisions start from single flops.
  logic [40:0] skid [4];
  logic [2:0]  skid_count;
  logic        skid_valid;
  logic [8:0]  head_kind;
  logic [31:0] head_word;
  logic        head_pop;
  logic        skid_push;
  logic [40:0] skid_entry;

  assign line_ready = skid_count <= 3'd2;
  assign skid_push  = line_valid && line_ready;
  assign head_kind  = skid[0][40:32];
  assign head_word  = skid[0][31:0];
  assign skid_entry = {9'(line_tag <= 4'd8 ? 9'd1 << line_tag : 9'd0), line_word};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (head_pop) begin
        if (skid_push && 3'(i) == skid_count - 3'd1)
          skid[i] <= skid_entry;
        else if (i < 3)
          skid[i] <= skid[i + 1];
      end else if (skid_push && 3'(i) == skid_count) begin
        skid[i] <= skid_entry;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_valid <= 1'b0;
    end else begin
      skid_count <= skid_count + 3'(skid_push) - 3'(head_pop);
      skid_valid <= skid_push || skid_count > 3'd1 || (skid_count == 3'd1 && !head_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Intake

  typedef enum logic [2:0] {
    TAKE_IDLE,
    TAKE_PLANES,
    TAKE_COUNT,
    TAKE_CODES,
    TAKE_COLOR,
    TAKE_RECORD,
    TAKE_PAGE_END
  } take_state_t;

  take_state_t take_state;
  logic [8:0]  take_index;
  logic [1:0]  page_number;
  logic        page_odd;
  logic [13:0] line_number;
  logic        line_last;
  logic        line_odd;
  logic        planes_loaded;
  logic [8:0]  plane_address;
  logic [11:0] code_left;
  logic        code_last;
  logic        code_half;
  logic [13:0] record_line;

  logic        processing;
  logic        line_abort;
  logic        line_begin;
  logic        line_finished;
  logic        line_jobs;
  logic [11:0] color_words_left;
  logic        color_words_more;
  logic        color_take;

  // Jobs from the intake
  logic        intake_job;
  job_t        intake_job_data;
  logic [3:0]  job_count;

  // Record words
  logic [31:0] record_fifo [32];
  logic [4:0]  record_write;
  logic [4:0]  record_mark;
  logic [4:0]  record_read;
  logic [5:0]  record_count;
  logic        record_push;
  logic        record_pop;

  // Plane RAM writes
  logic        plane_write;
  logic [8:0]  plane_write_address;

  // Codes into the resolver
  logic        code_valid;
  logic [15:0] code_value;
  logic        code_taken;

  // Run count of the line, clamped, taken in TAKE_COUNT
  logic        count_load;
  logic [11:0] count_value;

  logic        can_start;
  assign can_start   = !processing && !line_jobs && job_count <= 4'd6;
  assign code_valid  = take_state == TAKE_CODES && skid_valid && head_kind[4];
  assign code_value  = code_half ? head_word[31:16] : head_word[15:0];
  assign count_load  = take_state == TAKE_COUNT && head_pop;
  assign plane_write_address = plane_address;
  assign count_value = head_word[11:0] > 12'(MAX_RUNS) ? 12'(MAX_RUNS) : head_word[11:0];

  always_comb begin
    head_pop            = color_take;
    intake_job          = 1'b0;
    intake_job_data     = '0;
    record_push         = 1'b0;
    plane_write         = 1'b0;
    line_abort          = 1'b0;
    line_begin          = 1'b0;

    case (take_state)
      TAKE_IDLE: begin
        if (skid_valid && can_start) begin
          head_pop = 1'b1;
          if (head_kind[0]) begin
            line_begin = 1'b1;
          end else if (head_kind[5] || head_kind[7]) begin
            head_pop    = record_count <= 6'd24;
            record_push = head_pop;
          end else if (head_kind[6]) begin
            intake_job      = 1'b1;
            intake_job_data = make_job(JOB_PAGE_START,
                                       header_word(PKT_PAGE_START, head_word[1:0], 14'd0, 11'd2), head_word);
          end else if (head_kind[8]) begin
            intake_job      = 1'b1;
            intake_job_data = make_job(JOB_ERROR,
                                       header_word(PKT_ERROR, page_number, head_word[29:16], 11'd2), head_word);
          end
        end
      end

      TAKE_PLANES: begin
        if (skid_valid) begin
          if (plane_address[8] ? head_kind[3] : head_kind[2]) begin
            head_pop    = 1'b1;
            plane_write = 1'b1;
          end else begin
            line_abort = 1'b1;
          end
        end
      end

      TAKE_COUNT: begin
        if (skid_valid) begin
          if (head_kind[4])
            head_pop = 1'b1;
          else
            line_abort = 1'b1;
        end
      end

      TAKE_CODES: begin
        if (skid_valid) begin
          if (head_kind[4]) begin
            head_pop = code_taken && (code_half || code_last);
          end else begin
            line_abort = 1'b1;
          end
        end
      end

      TAKE_COLOR: begin
        if (skid_valid && !head_kind[1] && color_words_more)
          line_abort = 1'b1;
      end

      TAKE_RECORD, TAKE_PAGE_END: begin
        if (skid_valid && !(take_state == TAKE_RECORD ? head_kind[5] : head_kind[7])) begin
          line_abort = 1'b1;
        end else if (skid_valid && record_count <= 6'd31) begin
          head_pop    = 1'b1;
          record_push = 1'b1;
          if (take_index == 9'd7) begin
            intake_job = 1'b1;
            if (take_state == TAKE_RECORD)
              intake_job_data = make_job(JOB_RECORD,
                                         header_word(PKT_RECORD, page_number, record_line, 11'd8), '0);
            else
              intake_job_data = make_job(JOB_PAGE_END,
                                         header_word(PKT_PAGE_END, page_number, record_line, 11'd8), '0);
          end
        end
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_state    <= TAKE_IDLE;
      take_index    <= '0;
      page_number   <= '0;
      page_odd      <= 1'b0;
      line_number   <= '0;
      line_last     <= 1'b0;
      line_odd      <= 1'b0;
      planes_loaded <= 1'b0;
      plane_address <= '0;
      code_left     <= '0;
      code_last     <= 1'b0;
      code_half     <= 1'b0;
      record_line   <= '0;
    end else begin
      case (take_state)
        TAKE_IDLE: begin
          take_index <= '0;
          if (head_pop) begin
            if (head_kind[0]) begin
              page_odd      <= head_word[31];
              line_last     <= head_word[30];
              line_number   <= head_word[13:0];
              line_odd      <= head_word[0];
              planes_loaded <= 1'b0;
              plane_address <= '0;
              take_state    <= TAKE_PLANES;
            end
            if (head_kind[5]) begin
              take_index <= 9'd1;
              take_state <= TAKE_RECORD;
            end
            if (head_kind[6]) begin
              page_number <= head_word[1:0];
              page_odd    <= head_word[0];
            end
            if (head_kind[7]) begin
              take_index  <= 9'd1;
              record_line <= head_word[13:0];
              take_state  <= TAKE_PAGE_END;
            end
          end
        end

        TAKE_PLANES: begin
          if (head_pop) begin
            plane_address <= plane_address == 9'(PLANE_WORDS - 1) ? 9'd256 : plane_address + 9'd1;
            if (plane_address == 9'(256 + PLANE_WORDS - 1)) begin
              planes_loaded <= 1'b1;
              take_state    <= TAKE_COUNT;
            end
          end
        end

        TAKE_COUNT: begin
          if (head_pop) begin
            code_left  <= count_value;
            code_last  <= head_word[11:0] == 12'd1;
            code_half  <= 1'b0;
            if (head_word[11:0] == '0)
              take_state <= TAKE_COLOR;
            else
              take_state <= TAKE_CODES;
          end
        end

        TAKE_CODES: begin
          if (code_taken) begin
            code_half <= !code_half;
            code_left <= code_left - 12'd1;
            code_last <= code_left == 12'd2;
            if (code_last)
              take_state <= TAKE_COLOR;
          end
        end

        TAKE_COLOR: begin
          if (!color_words_more)
            take_state <= TAKE_IDLE;
        end

        TAKE_RECORD, TAKE_PAGE_END: begin
          if (head_pop) begin
            take_index <= take_index + 9'd1;
            if (take_state == TAKE_RECORD && take_index == 9'd1)
              record_line <= head_word[29:16];
            if (take_index == 9'd7)
              take_state <= TAKE_IDLE;
          end
        end

        default: take_state <= TAKE_IDLE;
      endcase

      if (line_abort)
        take_state <= TAKE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push)
      record_fifo[record_write] <= head_word;
  end

  // A record cut short by an error is taken back out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= '0;
      record_mark  <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else begin
      if (record_push)
        record_write <= record_write + 5'd1;
      if (record_pop)
        record_read <= record_read + 5'd1;
      record_count <= record_count + 6'(record_push) - 6'(record_pop);
      if (intake_job)
        record_mark <= record_write + 5'(record_push);
      if (line_abort && (take_state == TAKE_RECORD || take_state == TAKE_PAGE_END)) begin
        record_write <= record_mark;
        record_count <= record_count - 6'(record_write - record_mark) - 6'(record_pop);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ticket resolution and keep bits

  // Codes in run order: bit 1 marks a ticket, bit 0 holds a resolved keep
  logic [1:0]  pending [16];
  logic [3:0]  pending_write;
  logic [3:0]  pending_read;
  logic [4:0]  pending_count;
  logic        pending_pop;

  // Answers come in request order without a ready, so we bound the requests
  logic        answer [8];
  logic [2:0]  answer_write;
  logic [2:0]  answer_read;
  logic [3:0]  answer_count;
  logic [3:0]  asked;
  logic [3:0]  answer_skip;
  logic        answer_store;
  logic        answer_pop;

  logic        is_ticket;
  logic        resolve_room;
  logic        asked_step;
  logic        ask_valid;
  logic        ask_ready;

  assign is_ticket    = code_value[15];
  assign ask_valid    = code_valid && is_ticket && resolve_room;
  assign code_taken   = code_valid && resolve_room && (!is_ticket || ask_ready);
  assign answer_store = tres_rsp_valid && answer_skip == '0;
  assign asked_step   = ask_valid && ask_ready;

  // Lookups leave through a register slice, so the intake decision that asks
  // stays apart from the engine's union RAM address. The ticket pools take a
  // lookup a cycle, so the slice keeps its spare word.
  stream_slice #(.WIDTH(14), .SPARE(1'b1)) ask_slice (
    .clk, .rst_n,
    .in_valid (ask_valid),
    .in_ready (ask_ready),
    .in_data  ({page_number, code_value[11:0]}),
    .out_valid(tres_req_valid),
    .out_ready(tres_req_ready),
    .out_data ({tres_page, tres_ticket})
  );

  // Keep bits, 32 to a word
  logic [31:0] keep_fifo [128];
  logic [6:0]  keep_write;
  logic [6:0]  keep_read;
  logic [7:0]  keep_count;
  logic [31:0] keep_pack;
  logic [4:0]  keep_fill;
  logic        keep_fill_last;
  logic [11:0] runs_open;
  logic        keep_last;
  logic        keep_bit;
  logic        keep_ready;
  logic        keep_push;
  logic        keep_pop;
  logic        keep_flush;

  // Counts are compared a cycle ahead into flags, so that the keep path starts
  // from flops: pending_any, answer_any and keep_stored mark a non-empty FIFO,
  // resolve_room the room for one more code, and keep_last the line's last run
  logic        pending_any;
  logic        answer_any;
  logic        keep_stored;

  assign keep_ready  = pending_any && (!pending[pending_read][1] || answer_any);
  assign keep_bit    = pending[pending_read][1] ? answer[answer_read] : pending[pending_read][0];
  assign pending_pop = keep_ready;
  assign answer_pop  = keep_ready && pending[pending_read][1];
  assign keep_push   = keep_ready && (keep_fill_last || keep_last);

  // Room for a code after this step, from the counts before it
  logic room_pending;
  logic room_asked;

  always_comb begin
    if (code_taken == pending_pop)
      room_pending = pending_count <= 5'd14;
    else if (code_taken)
      room_pending = pending_count <= 5'd13;
    else
      room_pending = pending_count <= 5'd15;

    if (asked_step == answer_pop)
      room_asked = asked <= 4'd6;
    else if (asked_step)
      room_asked = asked <= 4'd5;
    else
      room_asked = asked <= 4'd7;
  end

  always_ff @(posedge clk) begin
    if (code_taken)
      pending[pending_write] <= {is_ticket, code_value == 16'h0001};
    if (answer_store)
      answer[answer_write] <= tres_keep;
    if (keep_push)
      keep_fifo[keep_write] <= keep_pack | (32'(keep_bit) << keep_fill);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read  <= '0;
      pending_count <= '0;
      answer_write  <= '0;
      answer_read   <= '0;
      answer_count  <= '0;
      asked         <= '0;
      answer_skip   <= '0;
      keep_write    <= '0;
      keep_read     <= '0;
      keep_count    <= '0;
      keep_pack     <= '0;
      keep_fill      <= '0;
      keep_fill_last <= 1'b0;
      runs_open      <= '0;
      keep_last      <= 1'b0;
      resolve_room   <= 1'b1;
      pending_any    <= 1'b0;
      answer_any     <= 1'b0;
      keep_stored    <= 1'b0;
    end else begin
      if (code_taken)
        pending_write <= pending_write + 4'd1;
      if (pending_pop)
        pending_read <= pending_read + 4'd1;
      pending_count <= pending_count + 5'(code_taken) - 5'(pending_pop);

      if (answer_store)
        answer_write <= answer_write + 3'd1;
      if (answer_pop)
        answer_read <= answer_read + 3'd1;
      answer_count <= answer_count + 4'(answer_store) - 4'(answer_pop);
      asked        <= asked + 4'(asked_step) - 4'(answer_pop);
      if (tres_rsp_valid && answer_skip != '0)
        answer_skip <= answer_skip - 4'd1;

      resolve_room <= room_pending && room_asked;
      pending_any <= code_taken || (pending_pop ? pending_count != 5'd1 : pending_any);
      answer_any  <= answer_store || (answer_pop ? answer_count != 4'd1 : answer_any);
      keep_stored <= keep_push || (keep_pop ? keep_count != 8'd1 : keep_stored);

      if (keep_ready) begin
        runs_open <= runs_open - 12'd1;
        keep_last <= runs_open == 12'd2;
        if (keep_push) begin
          keep_pack      <= '0;
          keep_fill      <= '0;
          keep_fill_last <= 1'b0;
        end else begin
          keep_pack      <= keep_pack | (32'(keep_bit) << keep_fill);
          keep_fill      <= keep_fill + 5'd1;
          keep_fill_last <= keep_fill == 5'd30;
        end
      end
      if (keep_push)
        keep_write <= keep_write + 7'd1;
      if (keep_pop)
        keep_read <= keep_read + 7'd1;
      keep_count <= keep_count + 8'(keep_push) - 8'(keep_pop);

      // Runs of the line still to be resolved, from its run count
      if (count_load) begin
        runs_open <= count_value;
        keep_last <= head_word[11:0] == 12'd1;
      end
      if (line_begin) begin
        runs_open <= '0;
        keep_last <= 1'b0;
      end

      // A line that ends early leaves no codes or answers behind
      if (keep_flush) begin
        pending_read  <= pending_write + 4'(code_taken);
        pending_count <= '0;
        answer_read   <= answer_write + 3'(answer_store);
        answer_count  <= '0;
        asked         <= '0;
        answer_skip   <= asked - answer_count + 4'(asked_step) - 4'(answer_store);
        keep_read     <= keep_write + 7'(keep_push);
        keep_count    <= '0;
        keep_pack     <= '0;
        keep_fill     <= '0;
        keep_fill_last <= 1'b0;
        resolve_room  <= 1'b1;
        pending_any   <= 1'b0;
        answer_any    <= 1'b0;
        keep_stored   <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Plane RAM: fg words at 0, paper words at 256

  logic [31:0] plane_ram [512];
  logic [31:0] plane_read_data;
  logic        plane_read;
  logic [8:0]  plane_read_address;

  always_ff @(posedge clk) begin
    if (plane_write)
      plane_ram[plane_write_address] <= head_word;
    if (plane_read)
      plane_read_data <= plane_ram[plane_read_address];
  end

  // --------------------------------------------------------------------------
  // Pixel pipeline

  logic [12:0] pixel_x;
  logic [1:0]  color_phase;
  logic [23:0] color_hold;
  logic        mask_bank;
  logic [1:0]  bank_busy;

  // Plane words of this group of 32 pixels and of the next one
  logic [31:0] fg_current;
  logic [31:0] paper_current;
  logic        current_valid;
  logic [31:0] fg_next;
  logic [31:0] paper_next;
  logic        next_valid;
  logic [31:0] fg_fetched;
  logic [7:0]  fetch_group;
  logic [1:0]  fetch_step;

  // Runs
  logic        previous_fg;
  logic        run_keep;
  logic [11:0] runs_pending;
  logic        runs_left;
  logic [31:0] keep_shift;
  logic [5:0]  keep_left;
  logic        keep_left_one;
  logic        keep_any;

  // Flags that keep compares out of the issue decision: pixels left in the
  // line, and room in the mask bank and the background RAM. Room only grows
  // during a line, so room_ok may lag a cycle, and it leaves one block to
  // spare because the pixel may move on meanwhile. It starts each line low,
  // until it has been worked out for that line.
  logic        pixel_more;
  logic        room_ok;

  // Background row still to be sent, for the write guard
  logic        bg_busy;
  logic [11:0] bg_send_pixel;

  logic        issue;
  logic [23:0] pixel_rgb;
  logic        pixel_fg;
  logic        pixel_paper;
  logic        run_start;
  logic        needs_keep;
  logic        have_keep;
  logic        keep_use;
  logic        new_keep;
  logic        pixel_mask;
  logic        guard_ok;
  logic        color_ok;
  logic [11:0] block;

  assign pixel_fg    = fg_current[0];
  assign pixel_paper = paper_current[0];
  assign run_start   = pixel_fg && !previous_fg;
  assign needs_keep  = run_start && runs_left;
  assign have_keep   = keep_any;
  assign new_keep    = keep_shift[0];
  assign pixel_mask  = pixel_fg && (run_start ? needs_keep && new_keep : run_keep);
  assign block       = pixel_x[12:1];
  assign guard_ok    = line_odd ? !bg_busy : (!bg_busy || {1'b0, bg_send_pixel} > {1'b0, block} + 13'd1);
  assign color_ok    = color_phase == 2'd3 || (skid_valid && head_kind[1]);
  assign issue       = processing && pixel_more && current_valid && color_ok && room_ok
                       && (!needs_keep || have_keep);
  assign color_take  = issue && color_phase != 2'd3;
  assign keep_use    = issue && needs_keep;
  assign keep_pop    = keep_stored && (!keep_any || (keep_left_one && keep_use));

  always_comb begin
    case (color_phase)
      2'd0:    pixel_rgb = head_word[23:0];
      2'd1:    pixel_rgb = {head_word[15:0], color_hold[7:0]};
      2'd2:    pixel_rgb = {head_word[7:0], color_hold[15:0]};
      default: pixel_rgb = color_hold;
    endcase
  end

  // Plane prefetch: fg word, then paper word, one group ahead
  always_comb begin
    plane_read         = 1'b0;
    plane_read_address = {1'b0, fetch_group};
    if (fetch_step == 2'd0 && processing && planes_loaded && !next_valid && fetch_group != 8'(PLANE_WORDS))
      plane_read = 1'b1;
    else if (fetch_step == 2'd1) begin
      plane_read         = 1'b1;
      plane_read_address = {1'b1, fetch_group};
    end
  end

  logic process_read;

  assign process_read   = issue && line_odd && !pixel_x[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing       <= 1'b0;
      color_words_left <= '0;
      pixel_x          <= '0;
      color_phase      <= '0;
      color_hold       <= '0;
      mask_bank        <= 1'b0;
      current_valid    <= 1'b0;
      next_valid       <= 1'b0;
      fg_current       <= '0;
      paper_current    <= '0;
      fg_next          <= '0;
      paper_next       <= '0;
      fg_fetched       <= '0;
      fetch_group      <= '0;
      fetch_step       <= '0;
      previous_fg      <= 1'b0;
      run_keep         <= 1'b0;
      runs_pending     <= '0;
      runs_left        <= 1'b0;
      keep_shift       <= '0;
      keep_left        <= '0;
      keep_left_one    <= 1'b0;
      keep_any         <= 1'b0;
      pixel_more       <= 1'b0;
      color_words_more <= 1'b0;
      room_ok          <= 1'b0;
    end else begin
      room_ok <= guard_ok && !bank_busy[mask_bank];

      // Plane words
      case (fetch_step)
        2'd0: if (plane_read) fetch_step <= 2'd1;
        2'd1: begin
          fg_fetched <= plane_read_data;
          fetch_step <= 2'd2;
        end
        default: begin
          fg_next     <= fg_fetched;
          paper_next  <= plane_read_data;
          next_valid  <= 1'b1;
          fetch_group <= fetch_group + 8'd1;
          fetch_step  <= 2'd0;
        end
      endcase

      if ((!current_valid || (issue && pixel_x[4:0] == 5'd31)) && next_valid) begin
        fg_current    <= fg_next;
        paper_current <= paper_next;
        current_valid <= 1'b1;
        next_valid    <= 1'b0;
      end else if (issue && pixel_x[4:0] == 5'd31) begin
        current_valid <= 1'b0;
      end else if (issue) begin
        fg_current    <= fg_current >> 1;
        paper_current <= paper_current >> 1;
      end

      // Pixel issue
      if (issue) begin
        pixel_x     <= pixel_x + 13'd1;
        color_phase <= color_phase + 2'd1;
        case (color_phase)
          2'd0:    color_hold <= {16'd0, head_word[31:24]};
          2'd1:    color_hold <= {8'd0, head_word[31:16]};
          2'd2:    color_hold <= head_word[31:8];
          default: color_hold <= '0;
        endcase
        if (color_phase != 2'd3) begin
          color_words_left <= color_words_left - 12'd1;
          color_words_more <= color_words_left != 12'd1;
        end
        previous_fg <= pixel_fg;
        pixel_more  <= pixel_x != 13'(LINE_WIDTH - 1);
        if (run_start)
          run_keep <= needs_keep && new_keep;
        if (needs_keep) begin
          runs_pending <= runs_pending - 12'd1;
          runs_left    <= runs_pending != 12'd1;
        end
      end

      // The run count arrives before any pixel of its line
      if (count_load) begin
        runs_pending <= count_value;
        runs_left    <= count_value != '0;
      end

      // Keep bits wait in a shift register, refilled a word ahead of use
      if (keep_pop) begin
        keep_shift    <= keep_fifo[keep_read];
        keep_left     <= 6'd32;
        keep_left_one <= 1'b0;
        keep_any      <= 1'b1;
      end else if (keep_use) begin
        keep_shift    <= keep_shift >> 1;
        keep_left     <= keep_left - 6'd1;
        keep_left_one <= keep_left == 6'd2;
        keep_any      <= !keep_left_one;
      end

      // Line start and end
      if (line_begin) begin
        processing       <= 1'b1;
        color_words_left <= 12'(COLOR_WORDS);
        color_words_more <= 1'b1;
        pixel_x          <= '0;
        color_phase      <= '0;
        current_valid    <= 1'b0;
        next_valid       <= 1'b0;
        fetch_group      <= '0;
        fetch_step       <= '0;
        previous_fg      <= 1'b0;
        runs_pending     <= '0;
        runs_left        <= 1'b0;
        keep_left        <= '0;
        keep_left_one    <= 1'b0;
        keep_any         <= 1'b0;
        pixel_more       <= 1'b1;
        room_ok          <= 1'b0;
      end
      if (line_abort) begin
        processing       <= 1'b0;
        color_words_left <= '0;
        color_words_more <= 1'b0;
      end else if (line_finished) begin
        processing <= 1'b0;
        mask_bank  <= !mask_bank;
      end
    end
  end

  // Stage 1: one pixel
  logic        s1_valid;
  logic [12:0] s1_x;
  logic        s1_mask;
  logic [23:0] s1_rgb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_x     <= '0;
      s1_mask  <= 1'b0;
      s1_rgb   <= '0;
    end else begin
      s1_valid <= issue && !line_abort;
      if (issue) begin
        s1_x    <= pixel_x;
        s1_mask <= pixel_mask;
        s1_rgb  <= pixel_paper ? paper_white[page_odd] : pixel_rgb;
      end
    end
  end

  // Stage 2: mask words and pixel pairs
  logic        s2_valid;
  logic [11:0] s2_block;
  logic [1:0]  s2_count;
  logic [8:0]  s2_sum [3];
  logic        held_use;
  logic [23:0] held_rgb;
  logic [30:0] mask_pack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_block  <= '0;
      s2_count  <= '0;
      held_use  <= 1'b0;
      held_rgb  <= '0;
      mask_pack <= '0;
      for (int c = 0; c < 3; c++)
        s2_sum[c] <= '0;
    end else begin
      s2_valid <= s1_valid && s1_x[0] && !line_abort;
      if (s1_valid) begin
        if (s1_x[4:0] != 5'd31)
          mask_pack[s1_x[4:0]] <= s1_mask;
        if (!s1_x[0]) begin
          held_use <= !s1_mask;
          held_rgb <= s1_rgb;
        end else begin
          s2_block <= s1_x[12:1];
          s2_count <= 2'(held_use) + 2'(!s1_mask);
          for (int c = 0; c < 3; c++)
            s2_sum[c] <= (held_use ? 9'(held_rgb[8*c +: 8]) : 9'd0)
                         + (!s1_mask ? 9'(s1_rgb[8*c +: 8]) : 9'd0);
        end
      end
    end
  end

  // Mask RAM, two banks of 160 words
  logic [31:0] mask_ram [512];
  logic [31:0] mask_read_data;
  logic        mask_read;
  logic [8:0]  mask_read_address;

  always_ff @(posedge clk) begin
    if (s1_valid && s1_x[4:0] == 5'd31)
      mask_ram[{mask_bank, s1_x[12:5]}] <= {s1_mask, mask_pack};
    if (mask_read)
      mask_read_data <= mask_ram[mask_read_address];
  end

  // Background RAM: partial sums {count, blue, green, red} or block values,
  // in five banks of 512 words. Each bank reads through its block RAM's
  // output register, and the bank multiplexer behind it feeds the reader's
  // own register, so a word read in cycle t is in bg_read_data in cycle t + 2.
  // The banks read in every cycle, so that the sender's room decision does
  // not reach their clock enables, and bg_read only marks the reads that
  // are used.
  localparam int BG_BANKS = 5;

  logic        bg_write;
  logic [11:0] bg_write_address;
  logic [28:0] bg_write_data;
  logic        bg_read;
  logic [11:0] bg_read_address;
  logic [28:0] bg_read_data;
  logic        send_read;
  logic [11:0] send_read_address;
  logic [2:0]  read_bank [2];
  logic [35:0] bank_data [BG_BANKS];

  assign bg_read         = process_read || send_read;
  assign bg_read_address = process_read ? block : send_read_address;
  assign bg_read_data    = bank_data[read_bank[1]][28:0];

  // Writes leave registers, because the pixel pipeline and the banks are
  // placed apart. A write lands a cycle later, which no read depends on:
  // an odd line reads the sums of the line before, and the sender of a row
  // stays ahead of the even line that overwrites it.
  logic        bank_write;
  logic [11:0] bank_write_address;
  logic [28:0] bank_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_write <= 1'b0;
    else
      bank_write <= bg_write;
  end

  always_ff @(posedge clk) begin
    bank_write_address <= bg_write_address;
    bank_write_data    <= bg_write_data;
    read_bank[0] <= bg_read_address[11:9];
    read_bank[1] <= read_bank[0];
  end

  for (genvar bank = 0; bank < BG_BANKS; bank++) begin : g_bank
    background_bank bank_ram (
      .clk,
      .write        (bank_write && bank_write_address[11:9] == 3'(bank)),
      .write_address(bank_write_address[8:0]),
      .write_data   ({7'd0, bank_write_data}),
      .used         (bg_read && bg_read_address[11:9] == 3'(bank)),
      .read_address (bg_read_address[8:0]),
      .read_data    (bank_data[bank])
    );
  end

  // Stage 3: block totals. The partial sums of a block were read with its
  // even pixel and are held until its pair is complete.
  logic        s3_valid;
  logic [11:0] s3_block;
  logic [2:0]  s3_count;
  logic [9:0]  s3_sum [3];
  logic [10:0] s3_odd [3];
  logic [28:0] partial;
  logic [1:0]  partial_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid        <= 1'b0;
      s3_block        <= '0;
      s3_count        <= '0;
      partial         <= '0;
      partial_pending <= '0;
      for (int c = 0; c < 3; c++) begin
        s3_sum[c] <= '0;
        s3_odd[c] <= '0;
      end
    end else begin
      partial_pending <= {partial_pending[0], process_read};
      if (partial_pending[1])
        partial <= bg_read_data;
      s3_valid <= s2_valid && (line_odd || line_last) && !line_abort;
      if (s2_valid) begin
        s3_block <= s2_block;
        for (int c = 0; c < 3; c++) begin
          logic [9:0] sum;
          sum       = 10'(s2_sum[c]) + (line_odd ? 10'(partial[9*c +: 9]) : 10'd0);
          s3_sum[c] <= sum;
          s3_odd[c] <= {sum, 1'b1} + 11'd2;
        end
        s3_count <= 3'(s2_count) + (line_odd ? 3'(partial[28:27]) : 3'd0);
      end
    end
  end

  // Stage 4: the mean of three pixels. Division by 6 is a multiply by
  // 683/4096, which is exact for every sum of three pixels. The products are
  // registered inside the multipliers, which sit in their own column of the
  // die, away from the rest of the pipeline. Their registers have no reset,
  // and the mean is read only behind third_valid.
  logic        third_valid;
  logic [11:0] third_block;
  logic [2:0]  third_count;
  logic [9:0]  third_sum [3];
  logic [20:0] third_scaled [3];
  logic [7:0]  third_mean [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_valid <= 1'b0;
      third_block <= '0;
      third_count <= '0;
      for (int c = 0; c < 3; c++)
        third_sum[c] <= '0;
    end else begin
      third_valid <= s3_valid && !line_abort;
      if (s3_valid) begin
        third_block <= s3_block;
        third_count <= s3_count;
        for (int c = 0; c < 3; c++)
          third_sum[c] <= s3_sum[c];
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  // Only the quotient bits of each product are kept
  for (genvar c = 0; c < 3; c++) begin : g_third
    product_register #(.A_WIDTH(11), .B_WIDTH(10), .P_WIDTH(21)) scale (
      .clk     (clk),
      .enable  (s3_valid),
      .a       (s3_odd[c]),
      .b       (10'd683),
      .product (third_scaled[c])
    );

    assign third_mean[c] = third_scaled[c][19:12];
  end

  // Stages 5 and 6: rounded mean, then the block to the left or the first
  // block above where no pixel counts
  function automatic logic [7:0] block_mean(input logic [9:0] sum, input logic [7:0] mean_of_three,
                                            input logic [2:0] count);
    logic [9:0] half;
    logic [9:0] quarter;
    half    = sum + 10'd1;
    quarter = sum + 10'd2;
    case (count)
      3'd1:    return sum[7:0];
      3'd2:    return half[8:1];
      3'd3:    return mean_of_three;
      default: return quarter[9:2];
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic        mean_valid;
  logic [11:0] mean_block;
  logic        mean_empty;
  logic [23:0] mean_value;
  logic        s4_valid;
  logic [11:0] s4_block;
  logic [23:0] s4_value;
  logic [23:0] row_first;
  logic        first_row;

  assign first_row = line_number[13:1] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
      mean_block <= '0;
      mean_empty <= 1'b0;
      mean_value <= '0;
    end else begin
      mean_valid <= third_valid && !line_abort;
      if (third_valid) begin
        mean_block <= third_block;
        mean_empty <= third_count == '0;
        for (int c = 0; c < 3; c++)
          mean_value[8*c +: 8] <= block_mean(third_sum[c], third_mean[c], third_count);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_block  <= '0;
      s4_value  <= '0;
      row_first <= '0;
    end else begin
      s4_valid <= mean_valid && !line_abort;
      if (mean_valid) begin
        logic [23:0] value;
        if (!mean_empty) begin
          value = mean_value;
        end else if (mean_block != '0) begin
          value = s4_value;
        end else if (!first_row) begin
          value = row_first;
        end else begin
          value = paper_white[page_odd];
        end
        s4_block <= mean_block;
        s4_value <= value;
        if (mean_block == '0)
          row_first <= value;
      end
    end
  end

  always_comb begin
    bg_write         = 1'b0;
    bg_write_address = s4_block;
    bg_write_data    = {5'd0, s4_value};
    if (s2_valid && !line_odd && !line_last) begin
      bg_write         = 1'b1;
      bg_write_address = s2_block;
      bg_write_data    = {s2_count, s2_sum[2], s2_sum[1], s2_sum[0]};
    end else if (s4_valid) begin
      bg_write = 1'b1;
    end
  end

  // Line end: all pixels through the pipeline and room for two jobs
  logic pipeline_empty;

  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !third_valid && !mean_valid && !s4_valid
                          && !bank_write;
  assign line_finished  = processing && pixel_x == 13'(LINE_WIDTH) && pipeline_empty
                          && job_count <= 4'd6 && !line_jobs;
  assign line_done      = line_finished;
  assign keep_flush     = line_finished || line_abort;

  // --------------------------------------------------------------------------
  // Jobs

  job_t        job_fifo [8];
  job_t        job_head;
  logic [2:0]  job_write;
  logic [2:0]  job_read;
  logic        job_push;
  job_t        job_in;
  logic        job_pop;
  job_t        line_job [2];
  logic        line_job_second;
  logic        line_has_row;

  // Intake jobs reach the FIFO a cycle late, from a register, so that the
  // intake decision does not drive the FIFO's write enables. One job in this
  // register is not yet in job_count, which the eight entries leave room for.
  logic        intake_job_held;
  job_t        intake_job_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_job_held <= 1'b0;
      intake_job_hold <= '0;
    end else begin
      intake_job_held <= intake_job;
      if (intake_job)
        intake_job_hold <= intake_job_data;
    end
  end

  always_comb begin
    job_push = line_jobs || intake_job_held;
    job_in   = line_jobs ? line_job[line_job_second] : intake_job_hold;
  end

  always_ff @(posedge clk) begin
    if (job_push)
      job_fifo[job_write] <= job_in;
  end

  assign job_head = job_fifo[job_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write       <= '0;
      job_read        <= '0;
      job_count       <= '0;
      line_jobs       <= 1'b0;
      line_job_second <= 1'b0;
      line_has_row    <= 1'b0;
      line_job[0]     <= '0;
      line_job[1]     <= '0;
    end else begin
      if (job_push)
        job_write <= job_write + 3'd1;
      if (job_pop)
        job_read <= job_read + 3'd1;
      job_count <= job_count + 4'(job_push) - 4'(job_pop);

      if (line_finished) begin
        line_jobs       <= 1'b1;
        line_job_second <= 1'b0;
        line_has_row    <= line_odd || line_last;
        line_job[0]     <= make_job(JOB_MASK, header_word(PKT_MASK, page_number, line_number, 11'(PLANE_WORDS)),
                                    32'(mask_bank));
        line_job[1]     <= make_job(JOB_BACKGROUND,
                                    header_word(PKT_BACKGROUND, page_number, {1'b0, line_number[13:1]},
                                                11'(BG_WORDS)), '0);
      end else if (line_jobs) begin
        line_job_second <= 1'b1;
        if (line_job_second || !line_has_row)
          line_jobs <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet emitter

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_PAYLOAD,
    SEND_DONE
  } send_state_t;

  send_state_t send_state;
  job_kind_t   send_kind;
  logic [31:0] send_extra;
  logic [11:0] send_index;
  logic [11:0] send_length;
  logic        sending_bank;

  // Three stages in front of an eight-word output FIFO: the RAM read, the
  // mask RAM's bare data register or the background bank's output register,
  // and the packing
  logic [32:0] out_fifo [8];
  logic [2:0]  out_write;
  logic [2:0]  out_read;
  logic [3:0]  out_count;
  logic        out_push;
  logic [32:0] out_data;
  logic        out_pop;

  logic        stage_word_valid;
  logic [32:0] stage_word;
  logic        stage_mask;
  logic        stage_bg;
  logic [1:0]  stage_phase;
  logic [23:0] pack_hold;
  logic        late_valid;
  logic [32:0] late_word;
  logic        late_mask;
  logic        late_bg;
  logic [1:0]  late_phase;
  logic [31:0] late_mask_data;
  logic        held_valid;
  logic [32:0] held_word;
  logic        held_mask;
  logic        held_bg;
  logic [1:0]  held_phase;
  logic [31:0] held_data;
  logic        room;
  logic        send_item;

  assign room      = out_count + 4'(stage_word_valid || stage_mask || stage_bg)
                     + 4'(late_valid || late_mask || late_bg) + 4'(held_valid || held_mask || held_bg) <= 4'd4;
  assign job_pop   = send_state == SEND_IDLE && job_count != '0 && room;
  assign send_item = send_state == SEND_PAYLOAD && room;

  always_comb begin
    mask_read         = send_item && send_kind == JOB_MASK;
    mask_read_address = {sending_bank, send_index[7:0]};
    send_read         = send_item && send_kind == JOB_BACKGROUND;
    send_read_address = send_index;
    record_pop        = send_item && (send_kind == JOB_RECORD || send_kind == JOB_PAGE_END);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state       <= SEND_IDLE;
      send_kind        <= JOB_PAGE_START;
      send_extra       <= '0;
      send_index       <= '0;
      send_length      <= '0;
      sending_bank     <= 1'b0;
      stage_word_valid <= 1'b0;
      stage_word       <= '0;
      stage_mask       <= 1'b0;
      stage_bg         <= 1'b0;
      stage_phase      <= '0;
      bg_busy          <= 1'b0;
      bg_send_pixel    <= '0;
      bank_busy        <= '0;
      page_start_sent  <= 1'b0;
      mask_sent        <= 1'b0;
      record_sent      <= 1'b0;
      page_end_sent    <= 1'b0;
      page_end_lines   <= '0;
    end else begin
      stage_word_valid <= 1'b0;
      stage_mask       <= 1'b0;
      stage_bg         <= 1'b0;
      page_start_sent  <= 1'b0;
      mask_sent        <= 1'b0;
      record_sent      <= 1'b0;
      page_end_sent    <= 1'b0;

      case (send_state)
        SEND_IDLE: begin
          send_index <= '0;
          if (job_pop) begin
            send_kind        <= job_head.kind;
            send_extra       <= job_head.extra;
            sending_bank     <= job_head.extra[0];
            stage_word_valid <= 1'b1;
            stage_word       <= {1'b1, job_head.header};
            send_state       <= SEND_PAYLOAD;
            case (job_head.kind)
              JOB_PAGE_START, JOB_ERROR: send_length <= 12'd2;
              JOB_MASK:                  send_length <= 12'(PLANE_WORDS);
              JOB_BACKGROUND:            send_length <= 12'(BG_WIDTH);
              default:                   send_length <= 12'd8;
            endcase
            page_start_sent <= job_head.kind == JOB_PAGE_START;
            mask_sent       <= job_head.kind == JOB_MASK;
            record_sent     <= job_head.kind == JOB_RECORD;
            page_end_sent   <= job_head.kind == JOB_PAGE_END;
            page_end_lines  <= job_head.header[24:11];
          end
        end

        SEND_PAYLOAD: begin
          if (send_item) begin
            send_index  <= send_index + 12'd1;
            stage_phase <= send_index[1:0];
            case (send_kind)
              JOB_PAGE_START: begin
                stage_word_valid <= 1'b1;
                stage_word       <= {1'b0, send_index == '0 ? send_extra : 32'(LINE_WIDTH)};
              end
              JOB_ERROR: begin
                stage_word_valid <= 1'b1;
                stage_word       <= {1'b0, send_index == '0 ? {28'd0, send_extra[3:0]}
                                                            : {18'd0, send_extra[29:16]}};
              end
              JOB_MASK: stage_mask <= 1'b1;
              JOB_BACKGROUND: begin
                stage_bg      <= 1'b1;
                bg_send_pixel <= send_index + 12'd1;
              end
              default: begin
                stage_word_valid <= 1'b1;
                stage_word       <= {1'b0, record_fifo[record_read]};
              end
            endcase
            if (send_index + 12'd1 == send_length)
              send_state <= SEND_DONE;
          end
        end

        default: begin
          send_state <= SEND_IDLE;
          if (send_kind == JOB_BACKGROUND)
            bg_busy <= 1'b0;
          if (send_kind == JOB_MASK)
            bank_busy[sending_bank] <= 1'b0;
        end
      endcase

      // A finished line holds its mask bank, and its row holds the RAM
      if (line_finished) begin
        bank_busy[mask_bank] <= 1'b1;
        if (line_odd || line_last) begin
          bg_busy       <= 1'b1;
          bg_send_pixel <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid     <= 1'b0;
      late_word      <= '0;
      late_mask      <= 1'b0;
      late_bg        <= 1'b0;
      late_phase     <= '0;
      late_mask_data <= '0;
      held_valid <= 1'b0;
      held_word  <= '0;
      held_mask  <= 1'b0;
      held_bg    <= 1'b0;
      held_phase <= '0;
      held_data  <= '0;
    end else begin
      late_valid     <= stage_word_valid;
      late_word      <= stage_word;
      late_mask      <= stage_mask;
      late_bg        <= stage_bg;
      late_phase     <= stage_phase;
      late_mask_data <= mask_read_data;
      held_valid     <= late_valid;
      held_word      <= late_word;
      held_mask      <= late_mask;
      held_bg        <= late_bg;
      held_phase     <= late_phase;
      held_data      <= late_mask ? late_mask_data : {8'd0, bg_read_data[23:0]};
    end
  end

  // Four background pixels make three words
  always_comb begin
    out_push = held_valid || held_mask || (held_bg && held_phase != 2'd0);
    out_data = held_word;
    if (held_mask)
      out_data = {1'b0, held_data};
    else if (held_bg) begin
      case (held_phase)
        2'd1:    out_data = {1'b0, held_data[7:0], pack_hold[23:0]};
        2'd2:    out_data = {1'b0, held_data[15:0], pack_hold[15:0]};
        default: out_data = {1'b0, held_data[23:0], pack_hold[7:0]};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_hold <= '0;
    end else if (held_bg) begin
      case (held_phase)
        2'd0:    pack_hold <= held_data[23:0];
        2'd1:    pack_hold <= {8'd0, held_data[23:8]};
        2'd2:    pack_hold <= {16'd0, held_data[23:16]};
        default: pack_hold <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (out_push)
      out_fifo[out_write] <= out_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read  <= '0;
      out_count <= '0;
    end else begin
      if (out_push)
        out_write <= out_write + 3'd1;
      if (out_pop)
        out_read <= out_read + 3'd1;
      out_count <= out_count + 4'(out_push) - 4'(out_pop);
    end
  end

  // Output register. The host link sits far from the side, so the word and
  // valid leave flops here and the FIFO is read only into this register. It
  // is reset with the FIFO, so a reset never leaves part of a packet in it.
  logic        slice_valid;
  logic [32:0] slice_data;
  logic        slice_load;

  assign slice_load = !slice_valid || out_ready;
  assign out_pop    = out_count != '0 && slice_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_data  <= '0;
    end else if (slice_load) begin
      slice_valid <= out_count != '0;
      slice_data  <= out_fifo[out_read];
    end
  end

  assign out_valid    = slice_valid;
  assign out_word     = slice_data[31:0];
  assign out_first    = slice_data[32];
  assign current_line = line_number;

endmodule

// One bank of the background RAM, 512 x 36, read through the output register
/* verilator lint_off DECLFILENAME */
module background_bank (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        used,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);

`ifdef SYNTHESIS
  // Yosys maps no block RAM with its output register, so the bank is a
  // DP16KD in the 36-bit pseudo dual port mode that Yosys itself uses, with
  // REGMODE OUTREG on both halves of the read word
  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) memory (
    .CLKA(clk), .CEA(write), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    // Byte enables on ADA3:0 and the word address on 13:5
    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
    .ADA5(write_address[0]), .ADA6(write_address[1]), .ADA7(write_address[2]), .ADA8(write_address[3]), .ADA9(write_address[4]), .ADA10(write_address[5]), .ADA11(write_address[6]), .ADA12(write_address[7]), .ADA13(write_address[8]),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
    .ADB5(read_address[0]), .ADB6(read_address[1]), .ADB7(read_address[2]), .ADB8(read_address[3]), .ADB9(read_address[4]), .ADB10(read_address[5]), .ADB11(read_address[6]), .ADB12(read_address[7]), .ADB13(read_address[8]),
    .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]), .DIA4(write_data[4]), .DIA5(write_data[5]),
    .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
    .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
    .DIB0(write_data[18]), .DIB1(write_data[19]), .DIB2(write_data[20]), .DIB3(write_data[21]), .DIB4(write_data[22]), .DIB5(write_data[23]),
    .DIB6(write_data[24]), .DIB7(write_data[25]), .DIB8(write_data[26]), .DIB9(write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
    .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]), .DIB15(write_data[33]), .DIB16(write_data[34]), .DIB17(write_data[35]),
    .DOA0(read_data[0]), .DOA1(read_data[1]), .DOA2(read_data[2]), .DOA3(read_data[3]), .DOA4(read_data[4]), .DOA5(read_data[5]),
    .DOA6(read_data[6]), .DOA7(read_data[7]), .DOA8(read_data[8]), .DOA9(read_data[9]), .DOA10(read_data[10]), .DOA11(read_data[11]),
    .DOA12(read_data[12]), .DOA13(read_data[13]), .DOA14(read_data[14]), .DOA15(read_data[15]), .DOA16(read_data[16]), .DOA17(read_data[17]),
    .DOB0(read_data[18]), .DOB1(read_data[19]), .DOB2(read_data[20]), .DOB3(read_data[21]), .DOB4(read_data[22]), .DOB5(read_data[23]),
    .DOB6(read_data[24]), .DOB7(read_data[25]), .DOB8(read_data[26]), .DOB9(read_data[27]), .DOB10(read_data[28]), .DOB11(read_data[29]),
    .DOB12(read_data[30]), .DOB13(read_data[31]), .DOB14(read_data[32]), .DOB15(read_data[33]), .DOB16(read_data[34]), .DOB17(read_data[35])
  );
`else
  logic [35:0] memory [512];
  logic [35:0] latched;

  always_ff @(posedge clk) begin
    if (write)
      memory[write_address] <= write_data;
    latched   <= memory[read_address];
    read_data <= latched;
  end
  /* verilator lint_on DECLFILENAME */

  // The two ports of a block RAM give no defined word when they meet on one
  // address, so the layer builder must never use a word read in its write cycle
  always_ff @(posedge clk) begin
    if (write && used && write_address == read_address)
      $fatal(1, "assertion: background bank read and written at word %0d in one cycle", write_address);
  end
`endif

endmodule
