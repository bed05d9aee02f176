// Run extractor: cuts each line of the window stream into runs with their sums
//
// A page start entry carries the page's voting block instead of run fields,
// sampled as the page start beat passes, and whether the band refused the page.
module component_runs
  import guiro_pkg::*;
  import component_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         window_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // The paper bit is for the band only
  input  window_beat_t window,
  /* verilator lint_on UNUSEDSIGNAL */

  input  vote_cfg_t    vote_cfg,
  input  logic [7:0]   vote_min_edge,
  input  logic [8:0]   vote_max_edge,
  input  logic [6:0]   vote_dot_pixels,
  input  logic [7:0]   page_refused,

  output logic         push,
  output run_entry_t   entry,
  output logic [5:0]   vote_high,
  output logic         refused
);

  // Voting block, 121 bits: 115 in the run fields and 6 beside them
  logic [120:0] vote_block;
  assign vote_block = {vote_cfg, vote_min_edge, vote_max_edge, vote_dot_pixels};

  // Page starts seen, the band's index of its refused pages
  logic [2:0] page_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) page_count <= '0;
    else if (window_valid && window.kind == BEAT_PAGE_START) page_count <= page_count + 1'b1;
  end

  logic [12:0] column;
  logic        open;
  logic [12:0] start;
  run_sums_t   sums;

  // Sums with this pixel added
  run_sums_t base, added;
  always_comb begin
    base  = open ? sums : '0;
    added = base;
    added.stroke   = base.stroke + 13'(window.stroke);
    added.contrast = base.contrast + 21'(window.contrast);
    added.red      = base.red + 18'(window.rgb565[15:11]);
    added.green    = base.green + 19'(window.rgb565[10:5]);
    added.blue     = base.blue + 18'(window.rgb565[4:0]);
  end

  logic pixel;
  assign pixel = window_valid && window.kind == BEAT_PIXEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      open   <= 1'b0;
      push   <= 1'b0;
    end else begin
      push <= 1'b0;
      if (window_valid && window.kind != BEAT_PIXEL) begin
        column <= '0;
        open   <= 1'b0;
        push   <= 1'b1;
      end else if (pixel) begin
        if (column == '0) push <= 1'b1;
        if (window.last) begin
          column <= '0;
          open   <= 1'b0;
          push   <= 1'b1;
        end else begin
          column <= column + 1'b1;
          if (window.fg) open <= 1'b1;
          if (!window.fg && open) begin
            open <= 1'b0;
            push <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid && window.kind != BEAT_PIXEL) begin
      entry     <= '0;
      vote_high <= '0;
      refused   <= 1'b0;
      if (window.kind == BEAT_PAGE_START) begin
        entry.kind                <= ENTRY_PAGE_START;
        {vote_high, entry.x0, entry.x1, entry.sums} <= vote_block;
        refused                   <= page_refused[page_count];
      end else begin
        if (window.kind == BEAT_PAGE_END) entry.kind <= ENTRY_PAGE_END;
        else entry.kind <= ENTRY_PAGE_ABORT;
        entry.x0 <= {9'd0, window.rgb565[3:0]};
      end
    end else if (pixel) begin
      if (window.fg) begin
        sums <= added;
        if (!open) start <= column;
      end

      // A run ends on a background pixel or at the end of the line
      if (window.last) begin
        if (window.fg || open) entry.kind <= ENTRY_RUN_END;
        else entry.kind <= ENTRY_LINE_END;
        entry.x0   <= open ? start : column;
        entry.x1   <= window.fg ? column : column - 1'b1;
        entry.sums <= window.fg ? added : sums;
      end else if (!window.fg && open) begin
        entry.kind <= ENTRY_RUN;
        entry.x0   <= start;
        entry.x1   <= column - 1'b1;
        entry.sums <= sums;
      end else begin
        entry.kind <= ENTRY_LINE_START;
      end
    end
  end

endmodule
