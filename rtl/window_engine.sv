// Adaptive threshold, Sobel gradients, local contrast and color delay of one side
//
// Four line buffers hold the luminance and paper bits of the lines above, so
// while pixel x of line n arrives, column x of line n-2 is complete over lines
// n-4 to n. Its column sum enters a 34-deep shift register, and two running
// sums slide the window width across it, one for the line in progress and one
// finishing the line before. Output runs 16 beats behind the input, so the last
// 16 pixels of a line leave with the first 16 beats of the next. After a page
// end we replay two lines from the buffers and then push the last tail out,
// at the sensor's pixel rate with its line-end gap.
module window_engine
  import guiro_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         status_rst_n,

  input  window_cfg_t  cfg,
  input  logic         stroke_enable,
  output logic         page_start,
  output logic [13:0]  line,
  output logic [13:0]  height,
  output logic [31:0]  pages,
  output logic [31:0]  foreground,
  output logic [31:0]  strokes,

  input  logic         color_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Line ends come from the column counter, and only the top 5/6/5 bits of
  // the color are delayed.
  input  color_beat_t  color_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         window_valid,
  output window_beat_t window_beat
);

  localparam int WIDTH  = LINE_WIDTH;
  localparam int PERIOD = LINE_PERIOD;
  localparam int LAG    = 16;
  localparam int STAGES = 9;

  typedef struct packed {
    beat_kind_t  kind;
    logic [3:0]  code;
    logic        pixel;
    logic        emit;
    logic [14:0] age;
    logic [12:0] column;
    logic        line_end;

    // Output column 0 and 5,119
    logic        first;
    logic        last;

    // Running sum of the line in progress
    logic        head_start;
    logic        head_run;
    logic        head_far;

    // Running sum finishing the line before
    logic        handover;
    logic        tail_run;
    logic        tail_near;
  } step_t;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    REPLAY,
    CLOSE
  } sequence_state_t;

  // Page sequencer. The depth counts the lines of the page up to 4, and the
  // flush numbers the replayed lines.
  sequence_state_t state;
  logic [12:0]     column, column_next;
  logic [2:0]      depth;
  logic [1:0]      flush;
  logic            enable;
  logic            stroke_allowed;
  logic [7:0]      offset;
  logic [10:0]     sobel_min;
  logic [7:0]      contrast_min;
  logic [7:0]      floor_level;
  logic [4:0]      radius;
  logic [5:0]      factor;
  logic [12:0]     head_column, far_column;
  logic [7:0]      area;
  logic            near_rows;
  logic            far_rows;

  step_t           step_in;
  logic            step_in_valid;
  logic            accept;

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
  assign accept     = color_valid && (state == IDLE || state == RECEIVE);
  assign page_start = accept && color_beat.kind == BEAT_PAGE_START;

  // A row of the window is taken from the line buffer entry of the given age
  // (0 is the line arriving). Rows above line 0 or below the last line repeat
  // the edge line.
  always_comb begin
    logic [2:0]  floor_age;
    logic [2:0]  age;
    logic [14:0] ages;

    step_in            = '0;
    step_in.kind       = BEAT_PIXEL;
    step_in.column     = column;
    step_in.emit       = column >= 13'(LAG) ? depth >= 3'd2 : depth >= 3'd3;
    step_in.first      = column == 13'(LAG);
    step_in.last       = column == 13'(LAG - 1);
    step_in.head_start = column == head_column;
    step_in.head_run   = column >= head_column;
    step_in.head_far   = column >= far_column;
    step_in.tail_run   = column < 13'(LAG);
    step_in.tail_near  = column < head_column;
    step_in.handover   = column == 13'd0;
    step_in.line_end   = column == 13'(WIDTH - 1);

    floor_age = state == REPLAY ? 3'(flush) : 3'd0;
    for (int i = 0; i < 5; i++) begin
      age = 3'(4 - i);
      if (age < floor_age)
        age = floor_age;
      if (age > depth)
        age = depth;
      ages[3*i +: 3] = age;
    end
    step_in.age = ages;

    step_in_valid = 1'b0;
    case (state)
      // Slots past the last column are the line-end gap
      REPLAY: begin
        step_in_valid = slot && column < 13'(WIDTH);
        step_in.pixel = 1'b1;
      end

      CLOSE: begin
        step_in_valid = 1'b1;
        step_in.kind  = BEAT_PAGE_END;
      end

      default: begin
        if (accept) begin
          step_in.kind = color_beat.kind;
          step_in.code = color_beat.rgb[3:0];
          case (color_beat.kind)
            BEAT_PIXEL: begin
              step_in_valid = state == RECEIVE;
              step_in.pixel = 1'b1;
            end
            BEAT_PAGE_END:
              step_in_valid = state == IDLE || depth == 3'd0;
            default:
              step_in_valid = 1'b1;
          endcase
        end
      end
    endcase
  end

  // Next column, also the read address of the line buffers, whose words
  // arrive a cycle after the beat they belong to would have read them. The
  // column's compares are registered with it, so that the address is one
  // multiplexer behind the sequencer's decision.
  logic column_lag_end;
  logic column_width_end;
  logic column_period_end;
  logic column_step;
  logic column_clear;

  always_comb begin
    column_step  = 1'b0;
    column_clear = 1'b0;
    case (state)
      REPLAY:
        if (slot) begin
          if ((flush == 2'd3 && column_lag_end) || column_period_end)
            column_clear = 1'b1;
          else
            column_step = 1'b1;
        end

      CLOSE: ;

      default:
        if (accept) begin
          case (color_beat.kind)
            BEAT_PAGE_START:
              column_clear = 1'b1;
            BEAT_PAGE_END:
              column_clear = state == RECEIVE;
            BEAT_PIXEL:
              if (state == RECEIVE) begin
                column_clear = column_width_end;
                column_step  = !column_width_end;
              end
            default: ;
          endcase
        end
    endcase
  end

  always_comb begin
    if (column_clear)
      column_next = '0;
    else if (column_step)
      column_next = column + 13'd1;
    else
      column_next = column;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column            <= '0;
      column_lag_end    <= 1'b0;
      column_width_end  <= 1'b0;
      column_period_end <= 1'b0;
    end else begin
      column            <= column_next;
      column_lag_end    <= column_next == 13'(LAG - 1);
      column_width_end  <= column_next == 13'(WIDTH - 1);
      column_period_end <= column_next == 13'(PERIOD - 1);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (column_lag_end != (column == 13'(LAG - 1)) || column_width_end != (column == 13'(WIDTH - 1))
        || column_period_end != (column == 13'(PERIOD - 1)))
      $fatal(1, "%m: registered column compares differ from column %0d", column);
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      depth  <= '0;
      flush  <= '0;
    end else begin
      case (state)
        REPLAY: begin
          if (slot) begin
            if (flush == 2'd3 && column_lag_end) begin
              state <= CLOSE;
            end else if (column_period_end) begin
              flush <= flush + 2'd1;
              if (depth != 3'd4)
                depth <= depth + 3'd1;
            end
          end
        end

        CLOSE:
          state <= IDLE;

        default: begin
          if (accept) begin
            case (color_beat.kind)
              BEAT_PAGE_START: begin
                state <= RECEIVE;
                depth <= '0;
              end

              BEAT_PIXEL: begin
                if (state == RECEIVE && column_width_end && depth != 3'd4)
                  depth <= depth + 3'd1;
              end

              BEAT_PAGE_END: begin
                if (state == RECEIVE) begin
                  flush <= 2'd1;
                  if (depth == 3'd0)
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
      else if (accept && color_beat.kind == BEAT_PIXEL && state == RECEIVE && column_width_end)
        line <= line + 14'd1;

      if (accept && color_beat.kind == BEAT_PAGE_END && state == RECEIVE)
        height <= line;

      if (state == CLOSE || (accept && color_beat.kind == BEAT_PAGE_END && state == RECEIVE && depth == 3'd0))
        pages <= pages + 32'd1;
    end
  end

  // Page configuration
  always_ff @(posedge clk) begin
    if (page_start) begin
      enable         <= cfg.enable;
      stroke_allowed <= stroke_enable;
      offset         <= cfg.c;
      sobel_min      <= cfg.sobel_min;
      contrast_min   <= cfg.contrast_min;
      floor_level    <= cfg.floor_level;

      radius         <= cfg.k[5:1];
      factor         <= {cfg.k[5:1], 1'b1};

      // Window edges in columns, so that no carry chain from the width
      // reaches the sequencer's compares
      head_column    <= 13'(LAG) - 13'(cfg.k[5:1]);
      far_column     <= 13'(LAG + 1) + 13'(cfg.k[5:1]);

      case (cfg.h)
        3'd5: begin
          area      <= 8'(cfg.k) + {cfg.k, 2'b00};
          near_rows <= 1'b1;
          far_rows  <= 1'b1;
        end
        3'd3: begin
          area      <= 8'(cfg.k) + {1'b0, cfg.k, 1'b0};
          near_rows <= 1'b1;
          far_rows  <= 1'b0;
        end
        default: begin
          area      <= 8'(cfg.k);
          near_rows <= 1'b0;
          far_rows  <= 1'b0;
        end
      endcase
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

  logic        pixel_2, pixel_5, pixel_6;

  assign pixel_2 = valid[2] && step[2].pixel;
  assign pixel_5 = valid[5] && step[5].pixel;
  assign pixel_6 = valid[6] && step[6].pixel;

  // Pixel flag of stage 4, which enables the shift registers below (about
  // 1,100 flip-flops). It is registered in four copies, one per group, and
  // each copy is kept, or Yosys would merge them again.
  logic [3:0] shift_4;

  for (genvar copy = 0; copy < 4; copy++) begin : shift_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        shift_4[copy] <= 1'b0;
      else
        shift_4[copy] <= valid[3] && step[3].pixel;
    end
  end

  // Input beat
  logic [8:0]  sample_1, sample_2;
  logic [15:0] rgb565_1, rgb565_2;

  always_ff @(posedge clk) begin
    sample_1 <= {color_beat.paper, color_beat.luma};
    rgb565_1 <= {color_beat.rgb[7:3], color_beat.rgb[15:10], color_beat.rgb[23:19]};
    sample_2 <= sample_1;
    rgb565_2 <= rgb565_1;
  end

  // Line buffers. Luminance and paper of ages 1 and 2 take nine bits each
  // from bit 0, then the luminance of ages 3 and 4. The color of ages 1 and
  // 2 takes sixteen bits each. Both are read every cycle at the sequencer's
  // next column, which is the address of the beat entering stage 1 in the
  // cycle after, so the words arrive with that beat in stage 2.
  logic [33:0] luma_lines_2;
  logic [31:0] color_lines_2;

  line_buffer #(
    .DEPTH (WIDTH),
    .WIDTH (34)
  ) luma_lines (
    .clk           (clk),
    .write_enable  (pixel_2),
    .write_address (step[2].column),
    .write_data    ({luma_lines_2[25:18], luma_lines_2[16:9], luma_lines_2[8:0], sample_2}),
    .read_enable   (state == RECEIVE || state == REPLAY),
    .read_address  (column_next),
    .read_data     (luma_lines_2)
  );

  line_buffer #(
    .DEPTH (WIDTH),
    .WIDTH (32)
  ) color_lines (
    .clk           (clk),
    .write_enable  (pixel_2),
    .write_address (step[2].column),
    .write_data    ({color_lines_2[15:0], rgb565_2}),
    .read_enable   (state == RECEIVE || state == REPLAY),
    .read_address  (column_next),
    .read_data     (color_lines_2)
  );

  // Window rows, top to bottom
  logic [14:0] age_2;
  logic [7:0]  row_3 [5];
  logic        paper_3;
  logic [15:0] rgb565_3;

  assign age_2 = step[2].age;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      case (age_2[3*i +: 3])
        3'd0:    row_3[i] <= sample_2[7:0];
        3'd1:    row_3[i] <= luma_lines_2[7:0];
        3'd2:    row_3[i] <= luma_lines_2[16:9];
        3'd3:    row_3[i] <= luma_lines_2[25:18];
        default: row_3[i] <= luma_lines_2[33:26];
      endcase
    end
    paper_3  <= luma_lines_2[17];
    rgb565_3 <= color_lines_2[31:16];
  end

  // Column sum over the window height
  logic [8:0]  upper_pair_4, lower_pair_4;
  logic [7:0]  middle_row_4;
  logic [23:0] center_rows_4;
  logic        paper_4;
  logic [15:0] rgb565_4;
  logic [10:0] column_sum_4;

  always_ff @(posedge clk) begin
    upper_pair_4  <= (far_rows ? 9'(row_3[0]) : 9'd0) + (near_rows ? 9'(row_3[1]) : 9'd0);
    lower_pair_4  <= (near_rows ? 9'(row_3[3]) : 9'd0) + (far_rows ? 9'(row_3[4]) : 9'd0);
    middle_row_4  <= row_3[2];
    center_rows_4 <= {row_3[3], row_3[2], row_3[1]};
    paper_4       <= paper_3;
    rgb565_4      <= rgb565_3;
  end

  assign column_sum_4 = 11'(upper_pair_4) + 11'(lower_pair_4) + 11'(middle_row_4);

  // Shift registers, newest column in tap 0
  logic [10:0] sum_tap [34];
  logic [23:0] luma_tap [18];
  logic        paper_tap [17];
  logic [15:0] rgb565_tap [17];

  always_ff @(posedge clk) begin
    if (shift_4[0]) begin
      sum_tap[0] <= column_sum_4;
      for (int i = 1; i < 34; i++)
        sum_tap[i] <= sum_tap[i-1];
    end
    if (shift_4[1]) begin
      luma_tap[0] <= center_rows_4;
      for (int i = 1; i < 9; i++)
        luma_tap[i] <= luma_tap[i-1];
    end
    if (shift_4[2]) begin
      for (int i = 9; i < 18; i++)
        luma_tap[i] <= luma_tap[i-1];
    end
    if (shift_4[3]) begin
      paper_tap[0]  <= paper_4;
      rgb565_tap[0] <= rgb565_4;
      for (int i = 1; i < 17; i++) begin
        paper_tap[i]  <= paper_tap[i-1];
        rgb565_tap[i] <= rgb565_tap[i-1];
      end
    end
  end

  // Running sum steps. Near the line ends the column entering the window on
  // the right repeats column 5,119, and the one leaving on the left repeats
  // column 0.
  logic [10:0] near_sum_5, far_sum_5;
  logic [10:0] first_sum, last_sum;
  logic [10:0] start_tap;
  logic [15:0] start_sum;
  logic [15:0] head_step_6, tail_step_6;

  // Taps of the window edges, selected by the radius itself. An index
  // computed from it put a carry chain ahead of the running sum steps.
  logic [10:0] near_taps [LAG + 1];
  logic [10:0] far_taps [LAG + 1];

  always_comb begin
    for (int r = 0; r <= LAG; r++) begin
      near_taps[r] = sum_tap[LAG - r];
      far_taps[r]  = sum_tap[LAG + 1 + r];
    end
  end

  // The edge taps are picked as the columns shift in, a cycle before the
  // running sums read them, so that the wide radius select has a cycle of its
  // own. The radius changes only at a page start, several shifts ahead of the
  // page's first pixel, so the held taps always equal the selected ones; the
  // simulation checks it on every pixel.
  logic [10:0] near_shifted [LAG + 1];
  logic [10:0] far_shifted [LAG + 1];
  logic [10:0] near_held, far_held;

  always_comb begin
    near_shifted[LAG] = column_sum_4;
    for (int r = 0; r < LAG; r++)
      near_shifted[r] = sum_tap[LAG - 1 - r];
    for (int r = 0; r <= LAG; r++)
      far_shifted[r] = sum_tap[LAG + r];
  end

  always_ff @(posedge clk) begin
    if (shift_4[0]) begin
      near_held <= near_shifted[radius];
      far_held  <= far_shifted[radius];
    end
  end

  assign near_sum_5 = near_held;
  assign far_sum_5  = far_held;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (pixel_5 && (near_held != near_taps[radius] || far_held != far_taps[radius]))
      $fatal(1, "%m: held window edge taps differ from the taps of radius %0d", radius);
`endif

  // The start multiplier reads a copy of tap 0 taken only at the handover, so
  // that the multiplier and its registers can sit together away from the
  // shift registers and the running sums.
  always_ff @(posedge clk) begin
    if (valid[4] && step[4].pixel && step[4].handover)
      start_tap <= column_sum_4;
  end

  product_register #(.A_WIDTH(6), .B_WIDTH(11), .P_WIDTH(16)) start_product (
    .clk     (clk),
    .enable  (pixel_5 && step[5].handover),
    .a       (factor),
    .b       (start_tap),
    .product (start_sum)
  );

  always_ff @(posedge clk) begin
    if (pixel_5 && step[5].handover)
      first_sum <= sum_tap[0];
    if (pixel_5 && step[5].line_end)
      last_sum <= sum_tap[0];

    head_step_6 <= 16'(near_sum_5) - 16'(step[5].head_far ? far_sum_5 : first_sum);
    tail_step_6 <= 16'(step[5].tail_near ? near_sum_5 : last_sum) - 16'(far_sum_5);
  end

  // 3x3 neighbourhood, columns replicated at the line ends
  logic [23:0] left_5, right_5;
  logic [23:0] left_6, middle_6, right_6;
  logic        paper_6;
  logic [15:0] rgb565_6;

  assign left_5  = step[5].first ? luma_tap[16] : luma_tap[17];
  assign right_5 = step[5].last ? luma_tap[16] : luma_tap[15];

  always_ff @(posedge clk) begin
    left_6   <= left_5;
    middle_6 <= luma_tap[16];
    right_6  <= right_5;
    paper_6  <= paper_tap[16];
    rgb565_6 <= rgb565_tap[16];
  end

  // Running sums
  logic [15:0] head_sum, tail_sum;
  logic [15:0] head_next_6, tail_next_6;
  logic [15:0] window_sum_7;

  assign head_next_6 = step[6].head_start ? start_sum : head_sum + head_step_6;
  assign tail_next_6 = (step[6].handover ? head_sum : tail_sum) + tail_step_6;

  always_ff @(posedge clk) begin
    if (pixel_6 && step[6].head_run)
      head_sum <= head_next_6;
    if (pixel_6 && step[6].tail_run)
      tail_sum <= tail_next_6;
    window_sum_7 <= step[6].tail_run ? tail_next_6 : head_next_6;
  end

  // Sobel and contrast, first step
  logic [9:0]  right_weight_7, left_weight_7, bottom_weight_7, top_weight_7;
  logic [7:0]  high_7 [3];
  logic [7:0]  low_7 [3];
  logic [7:0]  luma_7;
  logic [8:0]  level_7;
  logic        paper_7;
  logic [15:0] rgb565_7;

  function automatic logic [9:0] weigh(input logic [7:0] outer_a, input logic [7:0] inner,
                                       input logic [7:0] outer_b);
    return 10'(outer_a) + {1'b0, inner, 1'b0} + 10'(outer_b);
  endfunction

  function automatic logic [7:0] highest(input logic [23:0] column_luma);
    logic [7:0] a, b, c;
    {c, b, a} = column_luma;
    return a > b ? (a > c ? a : c) : (b > c ? b : c);
  endfunction

  function automatic logic [7:0] lowest(input logic [23:0] column_luma);
    logic [7:0] a, b, c;
    {c, b, a} = column_luma;
    return a < b ? (a < c ? a : c) : (b < c ? b : c);
  endfunction

  always_ff @(posedge clk) begin
    right_weight_7  <= weigh(right_6[7:0], right_6[15:8], right_6[23:16]);
    left_weight_7   <= weigh(left_6[7:0], left_6[15:8], left_6[23:16]);
    bottom_weight_7 <= weigh(left_6[23:16], middle_6[23:16], right_6[23:16]);
    top_weight_7    <= weigh(left_6[7:0], middle_6[7:0], right_6[7:0]);
    high_7[0]       <= highest(left_6);
    high_7[1]       <= highest(middle_6);
    high_7[2]       <= highest(right_6);
    low_7[0]        <= lowest(left_6);
    low_7[1]        <= lowest(middle_6);
    low_7[2]        <= lowest(right_6);
    luma_7          <= middle_6[15:8];
    level_7         <= 9'(middle_6[15:8]) + 9'(offset);
    paper_7         <= paper_6;
    rgb565_7        <= rgb565_6;
  end

  // Threshold product, gradients, contrast range
  logic [16:0]        limit_8;
  logic signed [10:0] gradient_x_8, gradient_y_8;
  logic [7:0]         high_8, low_8;
  logic [15:0]        window_sum_8;
  logic [7:0]         luma_8;
  logic               paper_8;
  logic [15:0]        rgb565_8;

  product_register #(.A_WIDTH(8), .B_WIDTH(9), .P_WIDTH(17)) limit_product (
    .clk     (clk),
    .enable  (1'b1),
    .a       (area),
    .b       (level_7),
    .product (limit_8)
  );

  always_ff @(posedge clk) begin
    gradient_x_8 <= $signed(11'(right_weight_7)) - $signed(11'(left_weight_7));
    gradient_y_8 <= $signed(11'(bottom_weight_7)) - $signed(11'(top_weight_7));
    high_8       <= high_7[0] > high_7[1] ? (high_7[0] > high_7[2] ? high_7[0] : high_7[2])
                                          : (high_7[1] > high_7[2] ? high_7[1] : high_7[2]);
    low_8        <= low_7[0] < low_7[1] ? (low_7[0] < low_7[2] ? low_7[0] : low_7[2])
                                        : (low_7[1] < low_7[2] ? low_7[1] : low_7[2]);
    window_sum_8 <= window_sum_7;
    luma_8       <= luma_7;
    paper_8      <= paper_7;
    rgb565_8     <= rgb565_7;
  end

  // Foreground, edge strength, contrast
  logic        foreground_9;
  logic [10:0] edge_9;
  logic [7:0]  contrast_9;
  logic        paper_9;
  logic [15:0] rgb565_9;

  always_ff @(posedge clk) begin
    foreground_9 <= enable && !paper_8
                    && (17'(window_sum_8) > limit_8 || luma_8 < floor_level);
    edge_9       <= 11'(gradient_x_8 < 0 ? -gradient_x_8 : gradient_x_8)
                    + 11'(gradient_y_8 < 0 ? -gradient_y_8 : gradient_y_8);
    contrast_9   <= high_8 - low_8;
    paper_9      <= paper_8;
    rgb565_9     <= rgb565_8;
  end

  // Output
  logic stroke_9;
  logic emit_9;

  assign stroke_9 = stroke_allowed && foreground_9 && edge_9 >= sobel_min
                    && contrast_9 >= contrast_min;
  assign emit_9   = valid[STAGES] && step[STAGES].kind == BEAT_PIXEL && step[STAGES].emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_valid <= 1'b0;
    else
      window_valid <= emit_9 || (valid[STAGES] && step[STAGES].kind != BEAT_PIXEL);
  end

  always_ff @(posedge clk) begin
    window_beat.kind <= step[STAGES].kind;
    if (step[STAGES].kind == BEAT_PIXEL) begin
      window_beat.last     <= step[STAGES].last;
      window_beat.fg       <= foreground_9;
      window_beat.stroke   <= stroke_9;
      window_beat.paper    <= paper_9;
      window_beat.contrast <= contrast_9;
      window_beat.rgb565   <= rgb565_9;
    end else begin
      window_beat.last     <= 1'b0;
      window_beat.fg       <= 1'b0;
      window_beat.stroke   <= 1'b0;
      window_beat.paper    <= 1'b0;
      window_beat.contrast <= '0;
      window_beat.rgb565   <= {12'd0, step[STAGES].code};
    end
  end

  // Page counts
  logic [31:0] foreground_count, stroke_count;

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      foreground <= '0;
      strokes    <= '0;
    end else if (valid[STAGES] && step[STAGES].kind == BEAT_PAGE_END) begin
      foreground <= foreground_count;
      strokes    <= stroke_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreground_count <= '0;
      stroke_count     <= '0;
    end else if (valid[STAGES] && step[STAGES].kind != BEAT_PIXEL) begin
      foreground_count <= '0;
      stroke_count     <= '0;
    end else if (emit_9) begin
      // The flags enable the counts rather than feed their adders, which
      // keeps the stroke compares out of the 32-bit carry chain
      if (foreground_9)
        foreground_count <= foreground_count + 32'd1;
      if (stroke_9)
        stroke_count <= stroke_count + 32'd1;
    end
  end

endmodule
