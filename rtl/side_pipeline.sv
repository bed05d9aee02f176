// One side of guiro-mrc, from the sensor pins to the packets of its pages
//
// The units are wired as a chain of valid-only beat streams from the receiver
// to the component engine, with the band buffer taking the color and window
// streams and handing released lines to the layer builder. All register
// blocks of the side sit here on the register bus. A soft reset bit in any
// of them holds every unit in reset, once the host link has let the packet
// in flight finish, while the registers keep their values.
module side_pipeline
  import guiro_pkg::*;
#(
  parameter bit SIDE        = 1'b0,
  parameter int BAND_SLOTS  = LINE_SLOTS
) (
  // Core domain
  input  logic        clk,
  input  logic        loop_clk,
  input  logic        rst_n,

  input  reg_req_t    req,
  output reg_rsp_t    rsp,

  output logic        packet_valid,
  input  logic        packet_ready,
  output logic [31:0] packet_word,
  output logic        packet_first,
  output logic        soft_request,
  input  logic        quiet,
  output logic        page_taken,

  // Sensor domain
  input  logic        pll_clk,
  input  logic        eclk_stop,
  input  logic        divider_rst,
  input  logic [3:0]  rx_data,
  input  logic        sensor_rst_n,
  input  logic        clock_fault,
  output logic        eclk,
  output logic        sclk,

  // SDRAM domain
  input  logic        sdram_clk,
  input  logic        sdram_clk_shift,
  input  logic        sdram_rst_n,
  output logic        sdram_clk_out,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam logic [7:0] BLOCK_BASE = SIDE ? 8'h20 : 8'h10;

  // Soft reset of the units
  logic [8:0] soft_bits;
  logic       unit_rst_n;
  logic       soft_held;

  assign unit_rst_n = rst_n && !soft_held;

  // The request is registered, because the nine bits are spread over the
  // side's register blocks and the link writer sits across the die. The hold
  // and the writer's quiet both see the registered request, so the hold
  // still begins in the cycle after quiet. The extra cycle is the same as a
  // register write that reaches the bus one cycle later, which the
  // asynchronous command handshake allows anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_request <= 1'b0;
      soft_held    <= 1'b0;
    end else begin
      soft_request <= |soft_bits;
      soft_held    <= soft_request && (quiet || soft_held);
    end
  end

  // Receiver
  logic        rx_valid;
  rx_beat_t    rx_beat;
  logic        rx_enable;
  logic        rx_locked;
  logic        rx_page_open;
  logic [2:0]  rx_slot;
  logic [13:0] rx_line;
  logic [13:0] rx_height;
  logic [31:0] rx_pages;
  logic        rx_lock_lost;
  logic        rx_page_aborted;
  logic [3:0]  rx_abort_code;

  sensor_rx receiver (
    .pll_clk      (pll_clk),
    .eclk_stop    (eclk_stop),
    .divider_rst  (divider_rst),
    .rx_data      (rx_data),
    .eclk         (eclk),
    .sclk         (sclk),
    .sensor_rst_n (sensor_rst_n),
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .status_rst_n (rst_n),
    .clock_fault  (clock_fault),
    .enable       (rx_enable),
    .rx_valid     (rx_valid),
    .rx_beat      (rx_beat),
    .locked       (rx_locked),
    .page_open    (rx_page_open),
    .slot         (rx_slot),
    .line         (rx_line),
    .height       (rx_height),
    .pages        (rx_pages),
    .lock_lost    (rx_lock_lost),
    .page_aborted (rx_page_aborted),
    .abort_code   (rx_abort_code)
  );

  // Page starts for the link writer's count. The register is on the core
  // reset, so a start taken in the cycle before the hold still reaches it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      page_taken <= 1'b0;
    else
      page_taken <= rx_valid && rx_beat.kind == BEAT_PAGE_START;
  end

  // Color unit
  color_cfg_t  matrix_cfg;
  color_cfg_t  descreen_cfg;
  logic        color_valid;
  color_beat_t color_beat;
  logic [13:0] color_line;
  logic [13:0] color_height;
  logic [31:0] color_pages;

  color_unit color (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .status_rst_n (rst_n),
    .cfg         (matrix_cfg | descreen_cfg),
    .line        (color_line),
    .height      (color_height),
    .pages       (color_pages),
    .rx_valid    (rx_valid),
    .rx_beat     (rx_beat),
    .color_valid (color_valid),
    .color_beat  (color_beat)
  );

  // Window engine
  window_cfg_t  threshold_cfg;
  window_cfg_t  stroke_cfg;
  logic         stroke_enable;
  logic         window_page_start;
  logic [13:0]  window_line;
  logic [13:0]  window_height;
  logic [31:0]  window_pages;
  logic [31:0]  foreground;
  logic [31:0]  strokes;
  logic         window_valid;
  window_beat_t window_beat;

  window_engine window (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .status_rst_n  (rst_n),
    .cfg           (threshold_cfg | stroke_cfg),
    .stroke_enable (stroke_enable),
    .page_start    (window_page_start),
    .line          (window_line),
    .height        (window_height),
    .pages         (window_pages),
    .foreground    (foreground),
    .strokes       (strokes),
    .color_valid   (color_valid),
    .color_beat    (color_beat),
    .window_valid  (window_valid),
    .window_beat   (window_beat)
  );

  // Component engine
  vote_cfg_t        vote_cfg;
  logic [7:0]       vote_min_edge;
  logic [8:0]       vote_max_edge;
  logic [6:0]       vote_dot_pixels;
  logic             code_valid;
  logic             code_ready;
  code_beat_t       code_beat;
  logic             rec_valid;
  logic             rec_ready;
  record_t          rec;
  logic             rec_page_odd;
  logic             eng_page_odd;
  logic [14:0]      release_line;
  logic             page_done_valid;
  logic             page_done_ready;
  page_counters_t   page_counters;
  logic             eng_abort_valid;
  logic [3:0]       eng_abort_code;
  logic             band_abort;
  logic [1:0][14:0] read_line;
  logic [7:0]       page_refused;
  logic             tres_req_valid;
  logic             tres_req_ready;
  logic [1:0]       tres_page;
  logic [11:0]      tres_ticket;
  logic             tres_rsp_valid;
  logic             tres_keep;
  logic [13:0]      peak_hold_runs;

  component_engine engine (
    .clk             (clk),
    .loop_clk        (loop_clk),
    .rst_n           (unit_rst_n),
    .window_valid    (window_valid),
    .window          (window_beat),
    .vote_cfg        (vote_cfg),
    .vote_min_edge   (vote_min_edge),
    .vote_max_edge   (vote_max_edge),
    .vote_dot_pixels (vote_dot_pixels),
    .code_valid      (code_valid),
    .code_ready      (code_ready),
    .code_beat       (code_beat),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec             (rec),
    .rec_page_odd    (rec_page_odd),
    .eng_page_odd    (eng_page_odd),
    .release_line    (release_line),
    .page_done_valid (page_done_valid),
    .page_done_ready (page_done_ready),
    .page_counters   (page_counters),
    .eng_abort_valid (eng_abort_valid),
    .eng_abort_code  (eng_abort_code),
    .band_abort      (band_abort),
    .read_line       (read_line),
    .page_refused    (page_refused),
    .tres_req_valid  (tres_req_valid),
    .tres_req_ready  (tres_req_ready),
    .tres_page       (tres_page),
    .tres_ticket     (tres_ticket),
    .tres_rsp_valid  (tres_rsp_valid),
    .tres_keep       (tres_keep),
    .peak_hold_runs  (peak_hold_runs)
  );

  // Band buffer
  logic        line_valid;
  logic        line_ready;
  logic [3:0]  line_tag;
  logic [31:0] line_word;
  logic        line_done;
  logic        band_page_start;
  logic        band_page_start_odd;
  logic        sdram_initialized;
  logic [10:0] slots_in_use;
  logic [15:0] records_in_ring;
  logic        band_full_event;
  logic        stall_event;
  /* verilator lint_off UNUSEDSIGNAL */
  // Lost pages are already counted by their error packets
  logic        lost_page_event;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] band_line;
  logic        page_finished;
  logic [14:0] page_finished_lines;

  band_buffer #(.RING_SLOTS(BAND_SLOTS)) band (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .color_valid         (color_valid),
    .color_beat          (color_beat),
    .window_valid        (window_valid),
    .window_beat         (window_beat),
    .code_valid          (code_valid),
    .code_ready          (code_ready),
    .code_beat           (code_beat),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec                 (rec),
    .rec_page_odd        (rec_page_odd),
    .eng_page_odd        (eng_page_odd),
    .release_line        (release_line),
    .page_done_valid     (page_done_valid),
    .page_done_ready     (page_done_ready),
    .page_counters       (page_counters),
    .eng_abort_valid     (eng_abort_valid),
    .eng_abort_code      (eng_abort_code),
    .band_abort          (band_abort),
    .read_line           (read_line),
    .page_refused        (page_refused),
    .line_valid          (line_valid),
    .line_ready          (line_ready),
    .line_tag            (line_tag),
    .line_word           (line_word),
    .line_done           (line_done),
    .page_start          (band_page_start),
    .page_start_odd      (band_page_start_odd),
    .sdram_initialized   (sdram_initialized),
    .slots_in_use        (slots_in_use),
    .records_in_ring     (records_in_ring),
    .band_full_event     (band_full_event),
    .stall_event         (stall_event),
    .lost_page_event     (lost_page_event),
    .color_line          (band_line),
    .page_finished       (page_finished),
    .page_finished_lines (page_finished_lines),
    .sdram_clk           (sdram_clk),
    .sdram_forward_clk   (sdram_clk_shift),
    .sdram_rst_n         (sdram_rst_n),
    .sdram_clk_out       (sdram_clk_out),
    .sdram_cke           (sdram_cke),
    .sdram_cs_n          (sdram_cs_n),
    .sdram_ras_n         (sdram_ras_n),
    .sdram_cas_n         (sdram_cas_n),
    .sdram_we_n          (sdram_we_n),
    .sdram_ba            (sdram_ba),
    .sdram_a             (sdram_a),
    .sdram_dqm           (sdram_dqm),
    .sdram_dq            (sdram_dq)
  );

  // Layer builder
  logic [1:0][23:0] paper_white;
  logic             page_start_sent;
  logic             mask_sent;
  logic             record_sent;
  logic             page_end_sent;
  logic [13:0]      page_end_lines;
  logic [13:0]      layer_line;

  layer_builder layer (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .side            (SIDE),
    .paper_white     (paper_white),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_tag        (line_tag),
    .line_word       (line_word),
    .line_done       (line_done),
    .tres_req_valid  (tres_req_valid),
    .tres_req_ready  (tres_req_ready),
    .tres_page       (tres_page),
    .tres_ticket     (tres_ticket),
    .tres_rsp_valid  (tres_rsp_valid),
    .tres_keep       (tres_keep),
    .out_valid       (packet_valid),
    .out_ready       (packet_ready),
    .out_word        (packet_word),
    .out_first       (packet_first),
    .page_start_sent (page_start_sent),
    .mask_sent       (mask_sent),
    .record_sent     (record_sent),
    .page_end_sent   (page_end_sent),
    .page_end_lines  (page_end_lines),
    .current_line    (layer_line)
  );

  // Register blocks
  // The bus comes from the link at the far corner of the die, so each side
  // takes it into a register first and the link waits for the extra cycles
  reg_req_t side_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      side_req <= '0;
    else
      side_req <= req;
  end

  reg_rsp_t [8:0] block_rsp;
  reg_rsp_t       vote_rsp;
  reg_rsp_t       status_rsp;

  /* verilator lint_off UNUSEDSIGNAL */
  // Each block exports only part of the configuration structs
  logic band_enable;
  logic layer_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  regs_rx #(.SIDE(int'(SIDE))) rx_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (side_req),
    .rsp          (block_rsp[0]),
    .soft_reset   (soft_bits[0]),
    .enable       (rx_enable),
    .locked       (rx_locked),
    .page_open    (rx_page_open),
    .slot         (rx_slot),
    .line         (rx_line),
    .height       (rx_height),
    .pages        (rx_pages),
    .lock_lost    (rx_lock_lost),
    .page_aborted (rx_page_aborted),
    .abort_code   (rx_abort_code)
  );

  regs_color #(.SIDE(int'(SIDE))) color_regs (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (side_req),
    .rsp        (block_rsp[1]),
    .soft_reset (soft_bits[1]),
    .cfg        (matrix_cfg),
    .line       (color_line),
    .height     (color_height),
    .pages      (color_pages)
  );

  regs_descreen #(.SIDE(int'(SIDE))) descreen_regs (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (side_req),
    .rsp        (block_rsp[2]),
    .soft_reset (soft_bits[2]),
    .cfg        (descreen_cfg),
    .line       (color_line),
    .height     (color_height),
    .pages      (color_pages)
  );

  regs_threshold #(.SIDE(int'(SIDE))) threshold_regs (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (side_req),
    .rsp        (block_rsp[3]),
    .soft_reset (soft_bits[3]),
    .cfg        (threshold_cfg),
    .page_start (window_page_start),
    .line       (window_line),
    .height     (window_height),
    .pages      (window_pages)
  );

  regs_stroke #(.SIDE(int'(SIDE))) stroke_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .req           (side_req),
    .rsp           (block_rsp[4]),
    .soft_reset    (soft_bits[4]),
    .cfg           (stroke_cfg),
    .stroke_enable (stroke_enable),
    .line          (window_line),
    .height        (window_height),
    .pages         (window_pages),
    .foreground    (foreground),
    .strokes       (strokes)
  );

  regs_band #(.BLOCK(BLOCK_BASE + 8'h07)) band_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (side_req),
    .response            (block_rsp[7]),
    .soft_reset          (soft_bits[7]),
    .enable              (band_enable),
    .sdram_initialized   (sdram_initialized),
    .band_full_event     (band_full_event),
    .late_ticket_event   (eng_abort_valid && eng_abort_code == ERR_STALL),
    .stall_event         (stall_event),
    .page_finished       (page_finished),
    .page_finished_lines (page_finished_lines),
    .current_line        (band_line),
    .slots_in_use        (slots_in_use),
    .records_in_ring     (records_in_ring)
  );

  regs_layer #(.BLOCK(BLOCK_BASE + 8'h08)) layer_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (side_req),
    .response        (block_rsp[8]),
    .soft_reset      (soft_bits[8]),
    .enable          (layer_enable),
    .page_start      (band_page_start),
    .page_start_odd  (band_page_start_odd),
    .paper_white     (paper_white),
    .page_start_sent (page_start_sent),
    .mask_sent       (mask_sent),
    .record_sent     (record_sent),
    .page_end_sent   (page_end_sent),
    .page_end_lines  (page_end_lines),
    .current_line    (layer_line)
  );

  // Voting (block 5) and component status (block 6) have no module of their
  // own. The limits go to the engine, which takes them at its page start,
  // and the counters of the last page come back from it.
  logic [7:0]  vote_block;
  logic [7:0]  status_block;
  logic [1:0]  vote_control;
  logic [1:0]  status_control;
  logic [22:0] vote_pixels;
  logic [26:0] vote_size;
  logic [31:0] vote_levels;
  logic [23:0] vote_area;
  logic        counters_seen;
  logic [13:0] last_height;
  logic [31:0] done_pages;
  logic [13:0] engine_line;
  logic [3:0]  vote_index;
  logic        vote_hit;
  logic        status_hit;
  page_counters_t last_counters;
  logic [13:0]    last_hold_runs;
  logic           overrun_error;

  // The voting and status blocks sit by the engine, far from the other
  // register blocks, so they take the bus a cycle later from a copy of their
  // own. They answer a cycle later too, within the bus's answer window.
  reg_req_t    engine_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      engine_req <= '0;
    else
      engine_req <= side_req;
  end

  assign vote_block   = BLOCK_BASE + 8'h05;
  assign status_block = BLOCK_BASE + 8'h06;
  assign vote_index   = engine_req.addr[3:0];
  assign vote_hit     = engine_req.valid && engine_req.addr[11:4] == vote_block;
  assign status_hit   = engine_req.valid && engine_req.addr[11:4] == status_block;
  assign soft_bits[5] = vote_control[0];
  assign soft_bits[6] = status_control[0];

  assign vote_dot_pixels = vote_levels[31:25];

  always_comb begin
    vote_cfg              = '0;
    vote_cfg.enable       = vote_control[1];
    vote_cfg.min_pixels   = vote_pixels;
    vote_cfg.max_width    = vote_size[12:0];
    vote_cfg.max_height   = vote_size[26:16];
    vote_cfg.min_contrast = vote_levels[7:0];
    vote_cfg.min_stroke   = vote_levels[15:8];
    vote_cfg.max_fill     = vote_levels[24:16];
    vote_cfg.fill_area    = vote_area;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_control   <= 2'b10;
      status_control <= 2'b10;
      vote_pixels    <= 23'd64;
      vote_max_edge  <= 9'd320;
      vote_size      <= {11'd1024, 3'd0, 13'd5120};
      vote_levels    <= {7'd96, 9'd152, 8'd0, 8'd0};
      vote_area      <= 24'd294_912;
      vote_min_edge  <= 8'd23;
      counters_seen  <= 1'b0;
      last_counters  <= '0;
      last_hold_runs <= '0;
      overrun_error  <= 1'b0;
      last_height    <= '0;
      done_pages     <= '0;
      engine_line    <= '0;
    end else begin
      if (vote_hit && engine_req.write) begin
        case (vote_index)
          4'd0:    vote_control <= engine_req.wdata[1:0];
          4'd8: begin
            vote_pixels   <= engine_req.wdata[22:0];
            vote_max_edge <= engine_req.wdata[31:23];
          end
          4'd9:    vote_size    <= {engine_req.wdata[26:16], 3'd0, engine_req.wdata[12:0]};
          4'd10:   vote_levels  <= engine_req.wdata;
          4'd11: begin
            vote_area     <= engine_req.wdata[23:0];
            vote_min_edge <= engine_req.wdata[31:24];
          end
          default: ;
        endcase
      end
      if (status_hit && engine_req.write && vote_index == 4'd0)
        status_control <= engine_req.wdata[1:0];

      // Sticky line overrun, cleared by writing one
      if (status_hit && engine_req.write && vote_index == 4'd2 && engine_req.wdata[0])
        overrun_error <= 1'b0;
      if (eng_abort_valid && eng_abort_code == ERR_OVERRUN)
        overrun_error <= 1'b1;

      if (page_done_valid && page_done_ready) begin
        counters_seen  <= 1'b1;
        last_counters  <= page_counters;
        last_hold_runs <= peak_hold_runs;
        last_height    <= page_counters.word[0][13:0];
        done_pages     <= done_pages + 1'b1;
      end
      if (code_valid && code_ready)
        engine_line <= code_beat.line;
    end
  end

  logic        engine_known;
  logic [31:0] engine_data;

  always_comb begin
    engine_known = 1'b1;
    engine_data  = '0;
    case (vote_index)
      4'd0:  engine_data = 32'(vote_hit ? vote_control : status_control);
      4'd1:  engine_data = 32'(vote_hit ? vote_control : status_control);
      4'd2:  engine_data = 32'(status_hit && overrun_error);
      4'd3:  engine_data = 32'(LINE_WIDTH);
      4'd4:  engine_data = 32'(last_height);
      4'd5:  engine_data = done_pages;
      4'd6:  engine_data = '0;
      4'd7:  engine_data = 32'(engine_line);
      default: begin
        if (vote_hit) begin
          case (vote_index)
            4'd8:  engine_data = {vote_max_edge, vote_pixels};
            4'd9:  engine_data = 32'(vote_size);
            4'd10: engine_data = 32'(vote_levels);
            4'd11: engine_data = {vote_min_edge, vote_area};
            4'd12: engine_data = last_counters.word[1];
            4'd13: engine_data = last_counters.word[2];
            4'd14: engine_data = last_counters.word[3];
            default: engine_data = last_counters.word[4];
          endcase
        end else begin
          case (vote_index)
            4'd12: engine_data = 32'(last_counters.word[6][15:0]);
            4'd13: engine_data = 32'(last_counters.word[6][31:16]);
            4'd14: engine_data = last_counters.word[5];
            4'd15: engine_data = counters_seen ? 32'(last_hold_runs) : '0;
            default: engine_known = 1'b0;
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_rsp   <= '0;
      status_rsp <= '0;
    end else begin
      vote_rsp.ack     <= vote_hit;
      vote_rsp.error   <= vote_hit && !engine_known;
      vote_rsp.rdata   <= vote_hit && !engine_req.write ? engine_data : '0;
      status_rsp.ack   <= status_hit;
      status_rsp.error <= status_hit && !engine_known;
      status_rsp.rdata <= status_hit && !engine_req.write ? engine_data : '0;
    end
  end

  assign block_rsp[5] = vote_rsp;
  assign block_rsp[6] = status_rsp;

  // Answers of all blocks, registered on their way back to the link
  reg_rsp_t side_rsp;

  always_comb begin
    side_rsp = '0;
    for (int b = 0; b < 9; b++)
      side_rsp = side_rsp | block_rsp[b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rsp <= '0;
    else
      rsp <= side_rsp;
  end

endmodule
