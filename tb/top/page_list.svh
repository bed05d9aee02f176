// Page list of the front band: each page start against its entry's release

  // A page start that reaches the front band's color writer takes entry
  // sequence mod 4. We time it against the cycle in which the page four
  // before gave that entry up (page_used falling), and give both times from
  // the end of that page's last line period at the sensor. +list_window_us
  // fails a test in which any page from the fifth on starts further than that
  // from the release, before or after it, so that a test meant to sit at the
  // limit cannot drift away from it unnoticed.
`ifdef DUT_PIPELINES
  int      list_window_us = 0;
  realtime list_freed [4] = '{-1.0, -1.0, -1.0, -1.0};
  int      list_waiting [4] = '{-1, -1, -1, -1};
  realtime list_start [4];
  logic [3:0] list_used_before = '0;
  int      list_reports = 0;

  initial
    if (!$value$plusargs("list_window_us=%d", list_window_us))
      list_window_us = 0;

  function automatic real list_from_scan_end(input int page, input realtime moment);
    if (page < 0 || page >= scan_end[0].size())
      return -1.0;
    return (moment - scan_end[0][page]) * 1.0e-6;
  endfunction

  task automatic list_report(input int number, input realtime start, input realtime freed, input bit held);
    real margin_us;
    margin_us = (start - freed) * 1.0e-3;
    $display("tb_top: front page %0d %s its band entry %0.1f us %s the page four before released it; release %0.3f ms and start %0.3f ms after that page's last line period (%0.1f and %0.1f line periods)",
             number, held ? "found" : "took", margin_us < 0.0 ? -margin_us : margin_us,
             held ? "before" : "after", list_from_scan_end(number - 4, freed),
             list_from_scan_end(number - 4, start), list_from_scan_end(number - 4, freed) / 0.1296,
             list_from_scan_end(number - 4, start) / 0.1296);
    list_reports++;
    if (list_window_us > 0 && (margin_us > real'(list_window_us) || -margin_us > real'(list_window_us)))
      fail($sformatf("page list margin: front page %0d starts %0.1f us from its entry's release, beyond %0d us",
                     number, margin_us, list_window_us));
    $fflush;
  endtask

  always @(posedge dut.core_clk) begin
    logic [31:0] number;
    logic [1:0]  entry;

    // Releases
    for (int e = 0; e < 4; e++) begin
      if (list_used_before[e] && !dut.g_sides.front.band.page_used[e]) begin
        list_freed[e] = $realtime;
        if (list_waiting[e] >= 0) begin
          list_report(list_waiting[e], list_start[e], list_freed[e], 1'b1);
          list_waiting[e] = -1;
        end
      end
    end
    list_used_before = dut.g_sides.front.band.page_used;

    // Page starts on the color stream
    if (dut.g_sides.front.band.color_reg_valid && dut.g_sides.front.band.color_reg.kind == BEAT_PAGE_START) begin
      number = dut.g_sides.front.band.color_next_seq;
      entry  = number[1:0];
      if (number >= 4) begin
        if (dut.g_sides.front.band.page_used[entry]) begin
          list_waiting[entry] = int'(number);
          list_start[entry]   = $realtime;
        end else begin
          list_report(int'(number), $realtime, list_freed[entry], 1'b0);
        end
      end
    end
  end

  // A window asked for must have been measured
  task automatic list_final();
    if (list_window_us == 0)
      return;
    foreach (list_waiting[e])
      if (list_waiting[e] >= 0)
        fail($sformatf("page list margin: front page %0d found its entry held and it was never released",
                       list_waiting[e]));
    if (list_reports == 0)
      fail("page list margin: no front page from the fifth on reached the band");
  endtask
`else
  task automatic list_final();
    int window;
    if ($value$plusargs("list_window_us=%d", window))
      fail("the page list margin check needs the design's internal names");
  endtask
`endif
