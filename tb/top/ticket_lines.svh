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
  // Where a line's cycles go: waiting for the band's stream, for a lookup's
  // grant, or for the output; kept for the worst line, and summed over all
  // fully ticketed lines with their count above the target and the line period
  int     line_starved, line_lookup_held, line_out_held, line_code_held;
  int     worst_starved, worst_lookup_held, worst_out_held, worst_code_held;
  longint ticketed_cycles_sum = 0;
  int     ticketed_count = 0, ticketed_over_target = 0, ticketed_over_period = 0;

  initial if (!$value$plusargs("ticketed_lines=%d", ticketed_wanted)) ticketed_wanted = 0;

`ifdef DUT_PIPELINES
  always @(posedge dut.core_clk) begin
    layer_cycle <= layer_cycle + 1;
    if (dut.g_sides.front.layer.line_begin) begin
      line_lookups     <= 0;
      line_begin_time  <= layer_cycle;
      line_starved     <= 0;
      line_lookup_held <= 0;
      line_out_held    <= 0;
      line_code_held   <= 0;
    end else begin
      if (dut.g_sides.front.tres_req_valid && dut.g_sides.front.tres_req_ready)
        line_lookups <= line_lookups + 1;
      if (dut.g_sides.front.layer.take_state != 0 && !dut.g_sides.front.layer.skid_valid)
        line_starved <= line_starved + 1;
      if (dut.g_sides.front.layer.code_valid && !dut.g_sides.front.layer.code_taken)
        line_code_held <= line_code_held + 1;
      if (dut.g_sides.front.tres_req_valid && !dut.g_sides.front.tres_req_ready)
        line_lookup_held <= line_lookup_held + 1;
      if (dut.g_sides.front.layer.out_valid && !dut.g_sides.front.layer.out_ready)
        line_out_held <= line_out_held + 1;
    end
    if (dut.g_sides.front.layer.line_done && line_lookups == MAX_RUNS) begin
      ticketed_lines[int'(dut.g_sides.front.layer.page_number)]++;
      ticketed_count      <= ticketed_count + 1;
      ticketed_cycles_sum <= ticketed_cycles_sum + (layer_cycle - line_begin_time);
      if (layer_cycle - line_begin_time > 10500) ticketed_over_target <= ticketed_over_target + 1;
      if (layer_cycle - line_begin_time > 11664) begin
        ticketed_over_period <= ticketed_over_period + 1;
        if (ticketed_over_period < 20)
          $display("tb_top: front layer builder, line %0d of page %0d: %0d core cycles, intake waiting for the band %0d, codes held %0d, lookup requests held %0d, output held %0d",
                   dut.g_sides.front.layer.line_number, dut.g_sides.front.layer.page_number,
                   layer_cycle - line_begin_time, line_starved, line_code_held, line_lookup_held, line_out_held);
      end
      if (layer_cycle - line_begin_time > line_cycles_worst) begin
        line_cycles_worst <= layer_cycle - line_begin_time;
        worst_starved     <= line_starved;
        worst_lookup_held <= line_lookup_held;
        worst_out_held    <= line_out_held;
        worst_code_held   <= line_code_held;
      end
    end
  end
`endif

  task automatic ticketed_lines_check();
`ifdef DUT_PIPELINES
    foreach (ticketed_lines[page])
      $display("tb_top: front page %0d (sequence modulo 4): %0d fully ticketed lines", page, ticketed_lines[page]);
    $display("tb_top: front layer builder, fully ticketed lines: %0d core cycles at worst", line_cycles_worst);
    $display("tb_top: front layer builder, worst ticketed line: intake waiting for the band %0d cycles, codes held %0d, lookup requests held %0d, output held %0d",
             worst_starved, worst_code_held, worst_lookup_held, worst_out_held);
    if (ticketed_count > 0)
      $display("tb_top: front layer builder, %0d fully ticketed lines: %0d core cycles on average, %0d above 10500, %0d above 11664",
               ticketed_count, ticketed_cycles_sum / ticketed_count, ticketed_over_target, ticketed_over_period);
    if (ticketed_wanted > 0 && (!ticketed_lines.exists(0) || ticketed_lines[0] < ticketed_wanted))
      fail($sformatf("front page 0 has %0d fully ticketed lines, not %0d",
                     ticketed_lines.exists(0) ? ticketed_lines[0] : 0, ticketed_wanted));
`else
    if (ticketed_wanted > 0)
      fail("the ticketed line count needs the design's internal names");
`endif
  endtask
