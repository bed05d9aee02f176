// Fully ticketed lines at the front layer builder (test ticket_drain)

  // Lookups and core cycles of each front line, counted from the line's start
  // in the layer builder to its end. +ticketed_lines=N fails unless page 0
  // has at least N lines whose 2,560 runs each took a lookup.
  int     ticketed_wanted;
  int     ticketed_lines [int];
  int     line_lookups;
  longint line_begin_time;
  longint line_cycles_worst = 0;
  longint layer_cycle = 0;

  initial if (!$value$plusargs("ticketed_lines=%d", ticketed_wanted)) ticketed_wanted = 0;

`ifdef DUT_PIPELINES
  always @(posedge dut.core_clk) begin
    layer_cycle <= layer_cycle + 1;
    if (dut.g_sides.front.layer.line_begin) begin
      line_lookups    <= 0;
      line_begin_time <= layer_cycle;
    end else if (dut.g_sides.front.tres_req_valid && dut.g_sides.front.tres_req_ready) begin
      line_lookups <= line_lookups + 1;
    end
    if (dut.g_sides.front.layer.line_done && line_lookups == MAX_RUNS) begin
      ticketed_lines[int'(dut.g_sides.front.layer.page_number)]++;
      if (layer_cycle - line_begin_time > line_cycles_worst)
        line_cycles_worst <= layer_cycle - line_begin_time;
    end
  end
`endif

  task automatic ticketed_lines_check();
`ifdef DUT_PIPELINES
    foreach (ticketed_lines[page])
      $display("tb_top: front page %0d (sequence modulo 4): %0d fully ticketed lines", page, ticketed_lines[page]);
    $display("tb_top: front layer builder, fully ticketed lines: %0d core cycles at worst", line_cycles_worst);
    if (ticketed_wanted > 0 && (!ticketed_lines.exists(0) || ticketed_lines[0] < ticketed_wanted))
      fail($sformatf("front page 0 has %0d fully ticketed lines, not %0d",
                     ticketed_lines.exists(0) ? ticketed_lines[0] : 0, ticketed_wanted));
`else
    if (ticketed_wanted > 0)
      fail("the ticketed line count needs the design's internal names");
`endif
  endtask
