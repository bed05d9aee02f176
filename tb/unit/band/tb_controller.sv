`timescale 1ns / 1ps

// Random commands through the SDRAM controller, PHY and part against a shadow memory
module tb_controller;
  parameter real LEAD_NS = 0.9375;
  // Speed grade of the read capture. The model's capture span takes the
  // IDDRX1F setup and hold of that grade (0.305 and 0.197 ns at grade 8,
  // 0.353 and 0.215 ns at grade 7), each with 0.35 ns of duty-cycle error
  // and jitter, as the I/O budget derives them.
  parameter int  GRADE   = 8;

  localparam real CAPTURE_SETUP = (GRADE == 7 ? 0.353 : 0.305) + 0.35;
  localparam real CAPTURE_HOLD  = (GRADE == 7 ? 0.215 : 0.197) + 0.35;

  int          seed;
  int          total;
  int          gap_percent;
  int          data_percent;

  logic clk = 1'b0;
  logic forward_clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // Rising edges at 3.75 - LEAD_NS + 7.5 k, where clk rises at 3.75 + 7.5 k
  initial begin
    #(7.5 - LEAD_NS);
    forever #3.75 forward_clk = ~forward_clk;
  end

  logic        command_valid;
  logic        command_ready;
  logic [36:0] command;
  logic        write_valid;
  logic        write_ready;
  logic [31:0] write_data;
  logic        read_valid;
  logic [31:0] read_data;
  logic        initialized;
  logic        overflow;

  logic        pin_cke;
  logic        pin_cs_n;
  logic        pin_ras_n;
  logic        pin_cas_n;
  logic        pin_we_n;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_out;
  logic        pin_dq_oe;
  logic [31:0] pin_dq_in;

  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_controller controller (
    .clk, .rst_n, .flush(1'b0), .command_valid, .command_ready, .command, .write_valid, .write_ready, .write_data,
    .read_valid, .read_data, .read_ready(1'b1), .initialized, .overflow,
    .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_a, .pin_dqm,
    .pin_dq_out, .pin_dq_oe, .pin_dq_in
  );

  sdram_phy phy (
    .clk, .forward_clk, .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
    .we_n(pin_we_n), .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq_out(pin_dq_out), .dq_oe(pin_dq_oe),
    .dq_in(pin_dq_in), .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_model #(.T_CAPTURE_SETUP(CAPTURE_SETUP), .T_CAPTURE_HOLD(CAPTURE_HOLD)) part (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq), .reinit(1'b0)
  );

  // Shadow memory, write data waiting for the controller and read words due
  logic [31:0] shadow [int];
  logic [31:0] data_queue [$];
  logic [32:0] due [$];
  int          commands_sent;
  int          words_read;
  int          words_written;
  longint      cycles;
  int          gap;

  function automatic logic [22:0] pick_address(output logic [11:0] length);
    // Ten blocks: two rows of two banks, two more rows of bank 0, and two
    // rows from 1,024 up, whose A10 is set
    logic [13:0] blocks [10] = '{14'h0100, 14'h0101, 14'h0104, 14'h0105, 14'h0200, 14'h0300, 14'h0102, 14'h0400,
                                 14'h1101, 14'h3FFD};
    logic [13:0] block;
    int          offset;
    int          choice;
    block  = blocks[$urandom_range(9)];
    choice = $urandom_range(99);
    if (choice < 30) begin
      // End exactly at the end of the block
      length = 12'($urandom_range(32, 1));
      offset = 512 - int'(length);
    end else if (choice < 45) begin
      // Cross into the next block
      length = 12'($urandom_range(128, 8));
      offset = 512 - $urandom_range(int'(length) - 1, 1);
    end else begin
      length = 12'($urandom_range(128, 1));
      offset = $urandom_range(511);
    end
    return {block, 9'd0} + 23'(offset);
  endfunction

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    $fatal(1, "tb_controller: mismatch");
  endtask

  // Commands and write data, on the falling edge so that the controller sees
  // them settled
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("commands=%d", total))
      total = 4000;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 30;
    if (!$value$plusargs("data=%d", data_percent))
      data_percent = 90;
    void'($urandom(seed));
    command_valid = 1'b0;
    command       = '0;
    write_valid   = 1'b0;
    write_data    = '0;
    commands_sent = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (initialized);

    while (commands_sent < total) begin
      @(negedge clk);
      if (command_valid && command_ready_seen) begin
        command_valid = 1'b0;
        commands_sent++;
      end
      if (!command_valid && commands_sent < total) begin
        if ($urandom_range(99) < gap_percent) begin
          // Idle for a while, sometimes long enough for the rows to close
          gap = $urandom_range(99) < 10 ? $urandom_range(400, 20) : $urandom_range(6);
          repeat (gap) @(negedge clk);
        end
        begin
          logic [11:0] length;
          logic [22:0] address;
          bit          is_write;
          address  = pick_address(length);
          is_write = $urandom_range(1) == 1;
          command  = {is_write ? 2'b01 : 2'b10, address, length};
          for (int i = 0; i < int'(length); i++) begin
            int where;
            where = int'(address) + i;
            if (is_write) begin
              logic [31:0] word;
              word         = $urandom;
              shadow[where] = word;
              data_queue.push_back(word);
            end else begin
              // Bit 32 marks a word that was written before
              due.push_back(shadow.exists(where) ? {1'b1, shadow[where]} : 33'd0);
            end
          end
          command_valid = 1'b1;
        end
      end
    end
    @(negedge clk);
    command_valid = 1'b0;
    while (due.size() != 0 || data_queue.size() != 0)
      @(negedge clk);
    repeat (20) @(negedge clk);
    $display("tb_controller: %0d commands, %0d words written, %0d read, %0d cycles, %0d refreshes",
             commands_sent, words_written, words_read, cycles, part.refreshes);
    $display("PASS");
    $finish;
  end

  // Handshakes are taken at the rising edge and acted on at the falling one
  logic command_ready_seen;

  always @(posedge clk) begin
    cycles++;
    command_ready_seen <= command_valid && command_ready;
    if (write_valid && write_ready) begin
      void'(data_queue.pop_front());
      words_written++;
    end
    if (read_valid) begin
      logic [32:0] expected;
      if (due.size() == 0)
        fail($sformatf("read word %0d was not asked for", words_read));
      expected = due.pop_front();
      if (expected[32] && read_data !== expected[31:0])
        fail($sformatf("read word %0d is %h, expected %h", words_read, read_data, expected[31:0]));
      words_read++;
    end
    if (overflow)
      fail("controller overflow");
  end

  always @(negedge clk) begin
    write_valid = data_queue.size() != 0 && $urandom_range(99) < data_percent;
    write_data  = data_queue.size() != 0 ? data_queue[0] : '0;
  end

  initial begin
    cycles = 0;
    words_read = 0;
    words_written = 0;
    #(20ms);
    $display("controller: current %b write %b address %h left %0d hit %b stale %b ready %b blocked %b data %b turn %b head %b %h open %b",
             controller.current_valid, controller.current_write, controller.current_address, controller.current_left,
             controller.current_hit, controller.stale, controller.current_ready, controller.word_blocked,
             controller.data_valid, controller.turn_wait.ok, controller.head_valid, controller.head_command,
             controller.bank_open);
    $display("controller: candidate stable %b valid %b ok %b precharge %b bank %0d prepare %b %0d may_precharge %b may_activate %b",
             controller.candidate_stable, controller.candidate_valid, controller.candidate_ok, controller.candidate_precharge,
             controller.candidate_bank, controller.prepare, controller.prepare_bank, controller.may_precharge,
             controller.may_activate);
    fail($sformatf("timeout after %0d commands, %0d words written, %0d read, %0d words due, %0d to write",
                   commands_sent, words_written, words_read, due.size(), data_queue.size()));
  end
endmodule
