// ref_clk stopped for good in mid-page (test reference_lost)

  // The ready flags poll ref_clk, which is gone here, so replies are
  // polled on time alone
  task automatic reply_without_reference(input logic [7:0] want, output logic [1:0] status,
                                         output logic [31:0] data);
    realtime start;
    start = $realtime;
    forever begin
      for (int i = 0; i + 1 < replies.size(); i += 2) begin
        if (replies[i][27:20] == want) begin
          status = replies[i][17:16];
          data   = replies[i + 1];
          replies.delete(i + 1);
          replies.delete(i);
          return;
        end
      end
      if ($realtime - start > 200000.0)
        $fatal(1, "tb_top: FAIL at %0t: no reply to command %0d with ref_clk lost", $realtime, want);
      #100.0;
    end
  endtask

  task automatic command_without_reference(input logic [3:0] op, input logic [15:0] address,
                                           input logic [31:0] value, output logic [1:0] status,
                                           output logic [31:0] data);
    tag++;
    bridge.send_word({op, tag, 4'd0, address});
    if (op == 4'd1)
      bridge.send_word(value);
    reply_without_reference(tag, status, data);
  endtask

  // No register request may reach the core while it is held in reset
  bit      reference_gone = 1'b0;
  int      requests_in_reset = 0;

`ifdef DUT_PIPELINES
  always @(posedge ft_clk)
    if (reference_gone && dut.request === 1'b1)
      requests_in_reset++;
`endif

  task automatic reference_lost();
    realtime     stopped;
    realtime     settle_ns;
    logic [1:0]  read_status;
    logic [31:0] value;
    int          restarts_before;

    fork
      send_pages(0);
      send_pages(1);
      begin
        wait ((mask_lines[0] >= event_line && mask_lines[1] >= event_line) || pages_done[0] != 0
              || pages_done[1] != 0);
        if (pages_done[0] != 0 || pages_done[1] != 0)
          fail("a page ended before both sides had sent their event lines");
        restarts_before = restarts;
        // +hide_loss keeps the lost level from the link, as the design did
        // before the bridge domain ran on through the loss, and must fail
        if ($test$plusargs("hide_loss")) begin
`ifdef DUT_PIPELINES
          force dut.link.reference_down = 1'b0;
`else
          fail("hide_loss needs the design's internal names");
`endif
        end
        ref_running     = 1'b0;
        stopped         = $realtime;
        $display("tb_top: ref_clk stopped for good at %0t, host has %0d front and %0d back mask lines", stopped,
                 mask_lines[0], mask_lines[1]);

        // Error 8 on each side, after the restart sequence
        while (error_codes.size() < 2) begin
          if ($realtime - stopped > 100000.0)
            fail($sformatf("%0d error packets within 100 us of the loss of ref_clk, not 2", error_codes.size()));
          #100.0;
        end
        $display("tb_top: both error packets at the host %0.1f us after ref_clk stopped",
                 ($realtime - stopped) / 1000.0);
        reference_gone = 1'b1;
        if (error_codes[0] != int'(ERR_CORE_RST) || error_codes[1] != int'(ERR_CORE_RST))
          fail($sformatf("errors %0d and %0d after the loss of ref_clk, not 8 and 8", error_codes[0],
                         error_codes[1]));
        if (pages_errored[0] != 1 || pages_errored[1] != 1)
          fail($sformatf("the errors did not end the open pages (front %0d, back %0d)", pages_errored[0],
                         pages_errored[1]));
        if (restarts != restarts_before + 1)
          fail($sformatf("%0d restart packets after the loss of ref_clk, not 1", restarts - restarts_before));

        // Register commands answered by the link with the lost clock in bit 17
        command_without_reference(4'd2, 16'h0002, '0, read_status, value);
        if (read_status != 2'd3 || value != 32'h0002_0000)
          fail($sformatf("read of system register 2 with ref_clk lost: status %0d, data %h", read_status, value));
        command_without_reference(4'd1, 16'h0008, 32'h1234_5678, read_status, value);
        if (read_status != 2'd3 || value != 32'h0002_0000)
          fail($sformatf("write with ref_clk lost: status %0d, data %h", read_status, value));
        $display("tb_top: register commands with ref_clk lost: status 3, data %h", value);

        // Nothing more comes: no second error, restart or side packet
        settle_ns = 500000.0;
        #(settle_ns);
        if (error_codes.size() != 2 || restarts != restarts_before + 1)
          fail($sformatf("%0d error packets and %0d restarts by %0.0f us after the loss", error_codes.size(),
                         restarts - restarts_before, ($realtime - stopped) / 1000.0));
`ifdef DUT_PIPELINES
        if (dut.ft_rst_n !== 1'b1 || dut.core_rst_n !== 1'b0)
          fail($sformatf("with ref_clk lost the bridge reset is %b and the core reset %b", dut.ft_rst_n,
                         dut.core_rst_n));
`endif
        if (requests_in_reset != 0)
          fail($sformatf("%0d register requests toward the core in reset", requests_in_reset));
      end
    join
    wait_pages();
  endtask
