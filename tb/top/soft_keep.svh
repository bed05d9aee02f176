// Front register blocks across a soft reset between pages (test soft_keep)

  localparam int KEEP_BLOCKS = 9;

  logic [31:0] kept_value [KEEP_BLOCKS][16];
  logic [1:0]  kept_status [KEEP_BLOCKS][16];

  function automatic logic [15:0] keep_address(input int block, input int index);
    return 16'h0100 + 16'(block * 16 + index);
  endfunction

  // Bits that may read differently after a soft reset. Registers keep their
  // values, so the list holds only live copies of the sensor link's state,
  // which the receiver's core side clears in the hold and reads again from
  // the sensor domain after it: the lock bit (receiver register 1, bit 2)
  // and the word alignment (receiver register 12). Control (register 0) and
  // its mirror in register 1 are compared, because the test writes back the
  // value that they held.
  function automatic logic [31:0] keep_free_bits(input int block, input int index);
    if (block == 0 && index == 1)
      return 32'h0000_0004;
    if (block == 0 && index == 12)
      return 32'h0000_0007;
    return '0;
  endfunction

  task automatic keep_snapshot();
    for (int block = 0; block < KEEP_BLOCKS; block++)
      for (int index = 0; index < 16; index++)
        host_read(keep_address(block, index), kept_value[block][index], kept_status[block][index]);
  endtask

  // Every mismatch is listed before the test stops
  task automatic keep_compare();
    logic [31:0] value;
    logic [1:0]  status;
    logic [31:0] compared;
    int          changed;
    changed = 0;
    for (int block = 0; block < KEEP_BLOCKS; block++)
      for (int index = 0; index < 16; index++) begin
        host_read(keep_address(block, index), value, status);
        compared = ~keep_free_bits(block, index);
        if (status != kept_status[block][index] || (value & compared) != (kept_value[block][index] & compared)) begin
          changed++;
          $display("tb_top: FAIL at %0t: block 0x%02h register %0d: %h (status %0d) before the soft reset, %h (status %0d) after",
                   $realtime, 8'h10 + block, index, kept_value[block][index], kept_status[block][index], value,
                   status);
        end
      end
    if (changed != 0)
      fail($sformatf("%0d front registers changed across the soft reset", changed));
    else
      $display("tb_top: every front register of blocks 0x10 to 0x18 reads as before the soft reset");
  endtask

  // After the next page every block gives its height and one more page
  task automatic keep_counts(input int lines);
    logic [31:0] value;
    for (int block = 0; block < KEEP_BLOCKS; block++) begin
      expect_read(keep_address(block, 4), 2'd0, value);
      if (value != 32'(lines))
        fail($sformatf("block 0x%02h height %0d after the next page, not %0d", 8'h10 + block, value, lines));
      expect_read(keep_address(block, 5), 2'd0, value);
      if (value != kept_value[block][5] + 32'd1)
        fail($sformatf("block 0x%02h counts %0d pages finished after the next page, not %0d", 8'h10 + block,
                       value, kept_value[block][5] + 32'd1));
    end
  endtask

  // Hold of the front units
  bit soft_hold_seen = 1'b0;

`ifdef DUT_PIPELINES
  always @(posedge dut.core_clk)
    if (dut.g_sides.front.soft_held)
      soft_hold_seen = 1'b1;
`endif

  // One whole page, the soft reset bit set and 5 us later cleared with no
  // page open, every register read again, and the next page, which starts
  // as page 0. +change_address writes that register between the two reads,
  // so that the comparison can be seen to fail.
  task automatic soft_keep();
    logic [1:0]  status;
    logic [31:0] value;
    realtime     set_time;
    int          changed;

    send_page(0, 0);
    while (pages_done[0] == 0) begin
      if (error_codes.size() != 0)
        fail("the first front page ended with an error");
      #1000.0;
    end
    keep_snapshot();

    set_time = $realtime;
    host_write(16'h0100, 32'h3, status);
    if (status != 2'd0)
      fail($sformatf("setting the soft reset bit got status %0d", status));
    if ($realtime >= set_time + 5000.0)
      fail("the write of the soft reset bit took 5 us or more");
    #(set_time + 5000.0 - $realtime);
    host_write(16'h0100, 32'h2, status);
    if (status != 2'd0)
      fail($sformatf("clearing the soft reset bit got status %0d", status));
    if (!soft_hold_seen)
      fail("the soft reset bit did not hold the front units in reset");
    $display("tb_top: front soft reset bit set at %0t and cleared at %0t", set_time, $realtime);

    if ($value$plusargs("change_address=%h", changed)) begin
      expect_read(16'(changed), 2'd0, value);
      host_write(16'(changed), value ^ 32'h1, status);
    end
    keep_compare();

    wait_status(16'h0101, 2, "receiver locked");
    send_page(0, 1);
    wait_pages();
    keep_counts(model_page_lines(0, 1));
  endtask
