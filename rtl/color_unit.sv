// Color matrix, descreen filter, luminance and paper mask of one side
//
// Each pixel is corrected by the matrix and kept in a two-line buffer. While
// pixel x of line n arrives, column x of line n-1 is filtered vertically with
// its neighbours above and below, and a five-column window filters the result
// horizontally two beats behind the input, so the last two pixels of a line
// leave with the first two beats of the next one. After a page end we replay
// the last line from the buffer with the line below replicated, push its tail
// out with two more beats and then pass the end beat on. The replay runs at
// the sensor's pixel rate with its line-end gap, so the units behind us see
// the flushed line arrive like a scanned one.
module color_unit
  import guiro_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,

  input  color_cfg_t  cfg,
  output logic [13:0] line,
  output logic [13:0] height,
  output logic [31:0] pages,

  input  logic        rx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Line ends come from the column counter, so rx_beat.last is not used.
  input  rx_beat_t    rx_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        color_valid,
  output color_beat_t color_beat
);

  localparam int WIDTH  = LINE_WIDTH;
  localparam int PERIOD = LINE_PERIOD;
  localparam int STAGES = 14;

  typedef struct packed {
    beat_kind_t  kind;
    logic [3:0]  code;
    logic        pixel;
    logic        emit;
    logic        top;
    logic        bottom;

    // Output column 0, 1, 5,118 and 5,119
    logic        first;
    logic        second;
    logic        second_last;
    logic        last;
    logic [12:0] column;
  } step_t;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    REPLAY,
    CLOSE
  } sequence_state_t;

  // Page sequencer. The depth counts the lines of the page up to 2.
  sequence_state_t state;
  logic [12:0]     column;
  logic [1:0]      depth;
  logic            tail;
  color_cfg_t      page_cfg;

  step_t           step_in;
  logic            step_in_valid;
  logic            accept;
  logic            page_start;

  // Replay pacing: a beat slot in four of every nine cycles, 40 MHz of 90 MHz
  logic [3:0]      pace;
  logic            slot;

  assign slot = !pace[0] && pace != 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pace <= '0;
    else if (state != REPLAY || pace == 4'd8)
      pace <= '0;
    else
      pace <= pace + 4'd1;
  end

  // Beats that arrive during a replay are dropped. The front end leaves page
  // valid low for several line periods between sheets, which covers it.
  assign accept     = rx_valid && (state == IDLE || state == RECEIVE);
  assign page_start = accept && rx_beat.kind == BEAT_PAGE_START;

  always_comb begin
    step_in             = '0;
    step_in.kind        = BEAT_PIXEL;
    step_in.column      = column;
    step_in.emit        = column >= 13'd2 ? depth != 2'd0 : depth == 2'd2;
    step_in.top         = depth == 2'd1;
    step_in.first       = column == 13'd2;
    step_in.second      = column == 13'd3;
    step_in.second_last = column == 13'd0;
    step_in.last        = column == 13'd1;
    step_in_valid       = 1'b0;

    case (state)
      // Slots past the last column are the line-end gap
      REPLAY: begin
        step_in_valid  = slot && (tail || column < 13'(WIDTH));
        step_in.pixel  = 1'b1;
        step_in.bottom = 1'b1;
      end

      CLOSE: begin
        step_in_valid = 1'b1;
        step_in.kind  = BEAT_PAGE_END;
      end

      default: begin
        if (accept) begin
          step_in.kind = rx_beat.kind;
          step_in.code = rx_beat.rgb[3:0];
          case (rx_beat.kind)
            BEAT_PIXEL: begin
              step_in_valid = state == RECEIVE;
              step_in.pixel = 1'b1;
            end
            BEAT_PAGE_END:
              step_in_valid = state == IDLE || depth == 2'd0;
            default:
              step_in_valid = 1'b1;
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      column <= '0;
      depth  <= '0;
      tail   <= 1'b0;
    end else begin
      case (state)
        REPLAY: begin
          if (slot) begin
            if (column == 13'(PERIOD - 1) || (tail && column == 13'd1)) begin
              column <= '0;
              tail   <= 1'b1;
              depth  <= 2'd2;
              if (tail)
                state <= CLOSE;
            end else begin
              column <= column + 13'd1;
            end
          end
        end

        CLOSE:
          state <= IDLE;

        default: begin
          if (accept) begin
            case (rx_beat.kind)
              BEAT_PAGE_START: begin
                state  <= RECEIVE;
                column <= '0;
                depth  <= '0;
              end

              BEAT_PIXEL: begin
                if (state == RECEIVE) begin
                  if (column == 13'(WIDTH - 1)) begin
                    column <= '0;
                    if (depth != 2'd2)
                      depth <= depth + 2'd1;
                  end else begin
                    column <= column + 13'd1;
                  end
                end
              end

              BEAT_PAGE_END: begin
                if (state == RECEIVE) begin
                  column <= '0;
                  tail   <= 1'b0;
                  if (depth == 2'd0)
                    state <= IDLE;
                  else
                    state <= REPLAY;
                end
              end

              default:
                state <= IDLE;
            endcase
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (page_start)
      page_cfg <= cfg;
  end

  // Page counts, on the core reset so that they keep the last page through
  // a soft reset of the side
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      line   <= '0;
      height <= '0;
      pages  <= '0;
    end else begin
      if (page_start)
        line <= '0;
      else if (accept && rx_beat.kind == BEAT_PIXEL && state == RECEIVE && column == 13'(WIDTH - 1))
        line <= line + 14'd1;

      if (accept && rx_beat.kind == BEAT_PAGE_END && state == RECEIVE)
        height <= line;

      if (state == CLOSE || (accept && rx_beat.kind == BEAT_PAGE_END && state == RECEIVE && depth == 2'd0))
        pages <= pages + 32'd1;
    end
  end

  // Control pipeline
  logic [STAGES:1] valid;
  step_t [STAGES:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], step_in_valid};
  end

  always_ff @(posedge clk) begin
    step[1] <= step_in;
    for (int i = 2; i <= STAGES; i++)
      step[i] <= step[i-1];
  end

  // Color matrix
  logic        [23:0] rgb_1, rgb_2, rgb_3;
  logic signed [20:0] product_2 [9];
  logic signed [22:0] total_3 [3];
  logic signed [13:0] shifted_3 [3];
  logic        [23:0] corrected_4;
  logic [8:0][11:0]   matrix;
  logic [2:0][8:0]    offset;

  assign offset = page_cfg.offset;

  // The coefficients get a register of their own. They change only at a page
  // start, a cycle ahead of the page's first pixel.
  always_ff @(posedge clk) begin
    matrix <= page_cfg.matrix;
    rgb_1  <= rx_beat.rgb;
    rgb_2  <= rgb_1;
    rgb_3  <= rgb_2;

    for (int c = 0; c < 3; c++)
      total_3[c] <= 23'(product_2[3*c]) + 23'(product_2[3*c+1]) + 23'(product_2[3*c+2]) + 23'sd512;
  end

  for (genvar i = 0; i < 9; i++) begin : g_matrix
    product_register #(.A_WIDTH(12), .B_WIDTH(9), .P_WIDTH(21), .SIGNED(1'b1)) matrix_product (
      .clk     (clk),
      .enable  (1'b1),
      .a       (matrix[i]),
      .b       ({1'b0, rgb_1[8*(i%3) +: 8]}),
      .product (product_2[i])
    );
  end

  always_comb begin
    for (int c = 0; c < 3; c++)
      shifted_3[c] = 14'(total_3[c] >>> 10) + 14'($signed(offset[c]));
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!page_cfg.matrix_enable)
        corrected_4[8*c +: 8] <= rgb_3[8*c +: 8];
      else if (shifted_3[c] < 14'sd0)
        corrected_4[8*c +: 8] <= 8'd0;
      else if (shifted_3[c] > 14'sd255)
        corrected_4[8*c +: 8] <= 8'd255;
      else
        corrected_4[8*c +: 8] <= 8'(shifted_3[c]);
    end
  end

  // Two-line buffer: bits 23:0 hold line n-1 and bits 47:24 line n-2
  logic [47:0] lines_4;

  line_buffer #(
    .DEPTH (WIDTH),
    .WIDTH (48)
  ) lines (
    .clk           (clk),
    .write_enable  (valid[4] && step[4].pixel),
    .write_address (step[4].column),
    .write_data    ({lines_4[23:0], corrected_4}),
    .read_enable   (valid[1] && step[1].pixel),
    .read_address  (step[1].column),
    .read_data     (lines_4)
  );

  // Vertical pass
  logic [23:0] above_4, center_4, below_4;
  logic [23:0] center_5, center_6;
  logic [8:0]  pair_5 [3];
  logic [15:0] near_6 [3];
  logic [16:0] far_6 [3];
  logic [29:0] vertical_6;

  assign center_4 = lines_4[23:0];
  assign above_4  = step[4].top ? lines_4[23:0] : lines_4[47:24];
  assign below_4  = step[4].bottom ? lines_4[23:0] : corrected_4;

  always_ff @(posedge clk) begin
    center_5 <= center_4;
    center_6 <= center_5;
    for (int c = 0; c < 3; c++)
      pair_5[c] <= 9'(above_4[8*c +: 8]) + 9'(below_4[8*c +: 8]);
  end

  for (genvar c = 0; c < 3; c++) begin : g_vertical
    product_register #(.A_WIDTH(8), .B_WIDTH(8), .P_WIDTH(16)) near (
      .clk     (clk),
      .enable  (1'b1),
      .a       (page_cfg.v0),
      .b       (center_5[8*c +: 8]),
      .product (near_6[c])
    );

    product_register #(.A_WIDTH(8), .B_WIDTH(9), .P_WIDTH(17)) far (
      .clk     (clk),
      .enable  (1'b1),
      .a       (page_cfg.v1),
      .b       (pair_5[c]),
      .product (far_6[c])
    );
  end

  always_comb begin
    for (int c = 0; c < 3; c++)
      vertical_6[10*c +: 10] = 10'((18'(near_6[c]) + 18'(far_6[c]) + 18'd128) >> 8);
  end

  // Horizontal window, newest column in tap 0
  logic [29:0] vertical_tap [5];
  logic [23:0] center_tap [3];

  // Pixel flag of stage 6, registered in two kept copies because it enables
  // over 200 flip-flops
  logic [1:0] shift_6;

  for (genvar copy = 0; copy < 2; copy++) begin : shift_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        shift_6[copy] <= 1'b0;
      else
        shift_6[copy] <= valid[5] && step[5].pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_6[0]) begin
      vertical_tap[0] <= vertical_6;
      for (int i = 1; i < 5; i++)
        vertical_tap[i] <= vertical_tap[i-1];
    end
    if (shift_6[1]) begin
      center_tap[0] <= center_6;
      center_tap[1] <= center_tap[0];
      center_tap[2] <= center_tap[1];
    end
  end

  // Horizontal pass, with the edge columns replicated
  logic [29:0] far_left_7, near_left_7, near_right_7, far_right_7;
  logic [9:0]  middle_8 [3];
  logic [10:0] inner_8 [3];
  logic [10:0] outer_8 [3];
  logic [23:0] plain_8, plain_9;
  logic [17:0] middle_9 [3];
  logic [18:0] inner_9 [3];
  logic [18:0] outer_9 [3];
  logic [17:0] middle_10 [3];
  logic [18:0] inner_10 [3];
  logic [18:0] outer_10 [3];
  logic [23:0] plain_10;
  logic [19:0] sum_10 [3];
  logic [23:0] filtered_11;

  assign far_left_7   = step[7].first ? vertical_tap[2] :
                        step[7].second ? vertical_tap[3] : vertical_tap[4];
  assign near_left_7  = step[7].first ? vertical_tap[2] : vertical_tap[3];
  assign near_right_7 = step[7].last ? vertical_tap[2] : vertical_tap[1];
  assign far_right_7  = step[7].last ? vertical_tap[2] :
                        step[7].second_last ? vertical_tap[1] : vertical_tap[0];

  always_ff @(posedge clk) begin
    plain_8 <= center_tap[2];
    plain_9 <= plain_8;
    for (int c = 0; c < 3; c++) begin
      middle_8[c] <= vertical_tap[2][10*c +: 10];
      inner_8[c]  <= 11'(near_left_7[10*c +: 10]) + 11'(near_right_7[10*c +: 10]);
      outer_8[c]  <= 11'(far_left_7[10*c +: 10]) + 11'(far_right_7[10*c +: 10]);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_horizontal
    product_register #(.A_WIDTH(8), .B_WIDTH(10), .P_WIDTH(18)) middle (
      .clk     (clk),
      .enable  (1'b1),
      .a       (page_cfg.h0),
      .b       (middle_8[c]),
      .product (middle_9[c])
    );

    product_register #(.A_WIDTH(8), .B_WIDTH(11), .P_WIDTH(19)) inner (
      .clk     (clk),
      .enable  (1'b1),
      .a       (page_cfg.h1),
      .b       (inner_8[c]),
      .product (inner_9[c])
    );

    product_register #(.A_WIDTH(8), .B_WIDTH(11), .P_WIDTH(19)) outer (
      .clk     (clk),
      .enable  (1'b1),
      .a       (page_cfg.h2),
      .b       (outer_8[c]),
      .product (outer_9[c])
    );
  end

  // The products are registered again in the fabric, because the
  // multipliers are often placed far from the adders
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      middle_10[c] <= middle_9[c];
      inner_10[c]  <= inner_9[c];
      outer_10[c]  <= outer_9[c];
    end
    plain_10 <= plain_9;
  end

  always_comb begin
    for (int c = 0; c < 3; c++)
      sum_10[c] = 20'(middle_10[c]) + 20'(inner_10[c]) + 20'(outer_10[c]) + 20'd128;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!page_cfg.descreen_enable)
        filtered_11[8*c +: 8] <= plain_10[8*c +: 8];
      else if (sum_10[c][19:16] != 4'd0)
        filtered_11[8*c +: 8] <= 8'd255;
      else
        filtered_11[8*c +: 8] <= sum_10[c][15:8];
    end
  end

  // Luminance and chroma spread, with the products registered again as above
  logic [7:0]  red_11, green_11, blue_11;
  logic [23:0] color_12, color_13, color_14;
  logic [23:0] weighted_12 [3];
  logic [23:0] weighted_13 [3];
  logic [7:0]  highest_12, lowest_12;
  logic [11:0] scaled_13;
  logic [7:0]  spread_13;
  logic [7:0]  luma_14, spread_14;

  assign red_11    = filtered_11[7:0];
  assign green_11  = filtered_11[15:8];
  assign blue_11   = filtered_11[23:16];
  assign scaled_13 = 12'((26'(weighted_13[0]) + 26'(weighted_13[1]) + 26'(weighted_13[2])
                         + 26'd8192) >> 14);

  logic [2:0][15:0] weights;

  assign weights = {page_cfg.kb, page_cfg.kg, page_cfg.kr};

  for (genvar c = 0; c < 3; c++) begin : g_luma
    product_register #(.A_WIDTH(16), .B_WIDTH(8), .P_WIDTH(24)) weight (
      .clk     (clk),
      .enable  (1'b1),
      .a       (weights[c]),
      .b       (filtered_11[8*c +: 8]),
      .product (weighted_12[c])
    );
  end

  always_ff @(posedge clk) begin
    color_12    <= filtered_11;
    highest_12  <= red_11 > green_11 ? (red_11 > blue_11 ? red_11 : blue_11)
                                     : (green_11 > blue_11 ? green_11 : blue_11);
    lowest_12   <= red_11 < green_11 ? (red_11 < blue_11 ? red_11 : blue_11)
                                     : (green_11 < blue_11 ? green_11 : blue_11);

    for (int c = 0; c < 3; c++)
      weighted_13[c] <= weighted_12[c];
    color_13    <= color_12;
    spread_13   <= highest_12 - lowest_12;

    color_14    <= color_13;
    luma_14     <= scaled_13[11:8] != 4'd0 ? 8'd255 : scaled_13[7:0];
    spread_14   <= spread_13;
  end

  // Output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      color_valid <= 1'b0;
    else
      color_valid <= valid[STAGES] && (step[STAGES].emit || step[STAGES].kind != BEAT_PIXEL);
  end

  always_ff @(posedge clk) begin
    color_beat.kind <= step[STAGES].kind;
    color_beat.last <= step[STAGES].kind == BEAT_PIXEL && step[STAGES].last;
    if (step[STAGES].kind == BEAT_PIXEL) begin
      color_beat.rgb   <= color_14;
      color_beat.luma  <= luma_14;
      color_beat.paper <= luma_14 >= page_cfg.paper_level && spread_14 <= page_cfg.paper_chroma;
    end else begin
      color_beat.rgb   <= {20'd0, step[STAGES].code};
      color_beat.luma  <= '0;
      color_beat.paper <= 1'b0;
    end
  end

endmodule
