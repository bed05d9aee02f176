// Record fetches of each side's band reader (test record_drain)

  // Core cycles that each band reader spends on records between lines: the
  // check that starts a record, the read of its bottom line, the look-ahead
  // step and the read of its eight words. The codes are those of the band's
  // read_state_t, and a record word that leaves in any other state fails the
  // test, so that a change of that enum cannot go unnoticed.
  // +records_fetched=N fails unless the front reader fetched at least N
  // records in the whole test.
  localparam logic [3:0] READER_RECORD_CHECK = 4'd8;
  localparam logic [3:0] READER_RECORD_FETCH = 4'd9;
  localparam logic [3:0] READER_RECORD_LOOK  = 4'd10;
  localparam logic [3:0] READER_RECORD_EMIT  = 4'd11;

  int     fetched_wanted;
  longint reader_words [2] = '{0, 0};
  longint reader_lines [2] = '{0, 0};
  longint reader_cycles [2] = '{0, 0};
  longint reader_bottom [2] = '{0, 0};
  longint reader_emit [2] = '{0, 0};
  longint reader_held [2] = '{0, 0};
  longint reader_mark [2][$][6];

  initial if (!$value$plusargs("records_fetched=%d", fetched_wanted)) fetched_wanted = 0;

`ifdef DUT_PIPELINES
`define READER_COUNT(SIDE, PATH) \
  always @(posedge PATH.clk) begin \
    if (PATH.line_finish) \
      reader_lines[SIDE] <= reader_lines[SIDE] + 1; \
    else if (PATH.read_state inside {READER_RECORD_CHECK, READER_RECORD_FETCH, READER_RECORD_LOOK, \
                                     READER_RECORD_EMIT}) \
      reader_cycles[SIDE] <= reader_cycles[SIDE] + 1; \
    if (PATH.read_state == READER_RECORD_FETCH) \
      reader_bottom[SIDE] <= reader_bottom[SIDE] + 1; \
    if (PATH.read_state == READER_RECORD_EMIT) \
      reader_emit[SIDE] <= reader_emit[SIDE] + 1; \
    if (PATH.read_state == READER_RECORD_EMIT && PATH.read_fifo_valid && !PATH.out_room) \
      reader_held[SIDE] <= reader_held[SIDE] + 1; \
    if (PATH.out_push && PATH.out_data[35:32] == 4'd5) begin \
      reader_words[SIDE] <= reader_words[SIDE] + 1; \
      if (PATH.read_state != READER_RECORD_EMIT) \
        fail($sformatf("side %0d: a record word left the band reader in state %0d", SIDE, PATH.read_state)); \
    end \
  end

  `READER_COUNT(0, dut.g_sides.front.band)
  `READER_COUNT(1, dut.g_sides.back.band)
`undef READER_COUNT
`endif

  task automatic reader_scan_end(input int side);
    reader_mark[side].push_back('{reader_words[side], reader_lines[side], reader_cycles[side], reader_bottom[side],
                                  reader_emit[side], reader_held[side]});
  endtask

  task automatic reader_figures(input int side, input int page);
`ifdef DUT_PIPELINES
    longint records;
    longint lines;
    longint cycles;
    if (page < reader_mark[side].size()) begin
      records = (reader_words[side] - reader_mark[side][page][0]) / 8;
      lines   = reader_lines[side] - reader_mark[side][page][1];
      cycles  = reader_cycles[side] - reader_mark[side][page][2];
      $display("tb_top: side %0d page %0d: the band reader fetched %0d records on %0d lines in %0d core cycles meanwhile, %0.1f a record (%0.1f in bottom reads, %0.1f in record reads, %0.1f of them with a word held by the layer builder)",
               side, page, records, lines, cycles, records > 0 ? real'(cycles) / real'(records) : 0.0,
               records > 0 ? real'(reader_bottom[side] - reader_mark[side][page][3]) / real'(records) : 0.0,
               records > 0 ? real'(reader_emit[side] - reader_mark[side][page][4]) / real'(records) : 0.0,
               records > 0 ? real'(reader_held[side] - reader_mark[side][page][5]) / real'(records) : 0.0);
    end
`endif
  endtask

  task automatic records_fetched_check();
`ifdef DUT_PIPELINES
    $display("tb_top: band readers fetched front %0d, back %0d records", reader_words[0] / 8, reader_words[1] / 8);
    if (reader_words[0] / 8 < longint'(fetched_wanted))
      fail($sformatf("the front band reader fetched %0d records, not %0d", reader_words[0] / 8, fetched_wanted));
`else
    if (fetched_wanted > 0)
      fail("the record fetch count needs the design's internal names");
`endif
  endtask
