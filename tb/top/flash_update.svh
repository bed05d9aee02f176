// Field update through the host's flash commands, then a reboot (test flash_update)

  // The configuration engine needs PROGRAMN low for at least this long. The
  // figure is assumed, see the interface document.
  localparam real PROGRAMN_MIN_NS = 55.0;
  localparam real REBOOT_NS       = 1.0e6;

  logic [7:0] flash_tag = 8'h80;

  // A flash transaction whose bytes read are returned
  task automatic flash_transfer(input logic [7:0] send [$], input int read_bytes, output logic [7:0] received [$]);
    logic [31:0] word;
    realtime     start;
    int          words;
    flash_tag++;
    words = (read_bytes + 3) / 4;
    bridge.send_word({4'd3, flash_tag, 4'd0, 8'(read_bytes), 8'(send.size())});
    for (int i = 0; i < send.size(); i += 4) begin
      word = '0;
      for (int b = 0; b < 4 && i + b < send.size(); b++)
        word[8 * b +: 8] = send[i + b];
      bridge.send_word(word);
    end
    start = $realtime;
    while (flash_packets.size() < 1 + words) begin
      if ($realtime - start > 200000.0)
        fail($sformatf("no flash packet for tag %h", flash_tag));
      #200.0;
    end
    word = flash_packets.pop_front();
    if (word != {PKT_FLASH, 9'd0, flash_tag, 4'd0, 7'(words)})
      fail($sformatf("flash packet header %h for tag %h", word, flash_tag));
    received = {};
    for (int i = 0; i < words; i++) begin
      word = flash_packets.pop_front();
      for (int b = 0; b < 4 && 4 * i + b < read_bytes; b++)
        received.push_back(word[8 * b +: 8]);
    end
  endtask

  function automatic void push_address(ref logic [7:0] bytes [$], input logic [23:0] address);
    bytes.push_back(address[23:16]);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
  endfunction

  task automatic flash_status(output logic [7:0] status_byte);
    logic [7:0] received [$];
    flash_transfer({8'h05}, 1, received);
    status_byte = received[0];
  endtask

  task automatic flash_write_enable();
    logic [7:0] received [$];
    logic [7:0] status_byte;
    flash_transfer({8'h06}, 0, received);
    flash_status(status_byte);
    if (status_byte[1:0] != 2'b10)
      fail($sformatf("flash status %h after write enable", status_byte));
  endtask

  // Polls the status until the busy bit clears. Every erase and program
  // must be seen busy at least once.
  task automatic flash_wait(input string what);
    logic [7:0] status_byte;
    int         polls;
    polls = 0;
    do begin
      flash_status(status_byte);
      polls++;
      if (polls > 100000)
        fail($sformatf("flash still busy after %s", what));
    end while (status_byte[0]);
    if (polls < 2)
      fail($sformatf("flash never busy during %s", what));
    if (status_byte[1])
      fail($sformatf("write enable latch still set after %s", what));
  endtask

  task automatic flash_erase(input logic [23:0] address);
    logic [7:0] send [$];
    logic [7:0] received [$];
    flash_write_enable();
    send = {8'h20};
    push_address(send, address);
    flash_transfer(send, 0, received);
    flash_wait($sformatf("the erase of %h", address));
  endtask

  task automatic flash_program(input logic [23:0] address, input logic [7:0] data [$]);
    logic [7:0] send [$];
    logic [7:0] received [$];
    flash_write_enable();
    send = {8'h02};
    push_address(send, address);
    foreach (data[i])
      send.push_back(data[i]);
    flash_transfer(send, 0, received);
    flash_wait($sformatf("the program at %h", address));
  endtask

  task automatic flash_read(input logic [23:0] address, input int count, output logic [7:0] data [$]);
    logic [7:0] send [$];
    send = {8'h03};
    push_address(send, address);
    flash_transfer(send, count, data);
  endtask

  task automatic expect_flash(input logic [23:0] address, input logic [7:0] want [$], input string what);
    logic [7:0] data [$];
    flash_read(address, want.size(), data);
    foreach (want[i])
      if (data[i] !== want[i]) begin
        fail($sformatf("%s: byte at %h reads %h, expected %h", what, address + 24'(i), data[i], want[i]));
        return;
      end
  endtask

  // PROGRAMN pulses and what the pins do during one
  int      programn_falls = 0;
  realtime programn_fell = 0.0;
  realtime programn_rose = 0.0;
  int      programn_selected = 0;

  always @(negedge programn_out) begin
    programn_falls++;
    programn_fell = $realtime;
    if (flash.busy)
      fail("PROGRAMN pulled low while the flash is busy");
  end

  always @(posedge programn_out)
    programn_rose = $realtime;

  always @(posedge ft_clk)
    if (programn_falls > 0 && programn_out === 1'b0 && flash_cs_n !== 1'b1)
      programn_selected++;

  // What is wrong with the last PROGRAMN pulse, or nothing
  function automatic string programn_problem();
    realtime width;
    width = programn_rose - programn_fell;
    if (programn_falls != 1)
      return $sformatf("%0d PROGRAMN pulses", programn_falls);
    if (width < PROGRAMN_MIN_NS)
      return $sformatf("PROGRAMN pulse of %0.1f ns, shorter than %0.1f ns", width, PROGRAMN_MIN_NS);
    if (width < REBOOT_NS - 10.0 || width > REBOOT_NS + 20.0)
      return $sformatf("PROGRAMN pulse of %0.1f ns, not 1 ms", width);
    if (programn_selected != 0)
      return $sformatf("flash selected for %0d ft_clk cycles while PROGRAMN was low", programn_selected);
    return "";
  endfunction

  // Reboot command, then the whole PROGRAMN pulse
  task automatic reboot(input bit cut_short);
    realtime start;
    tag++;
    bridge.send_word({4'd4, tag, 20'd0});
    bridge.send_word(32'h5245_424F);
    start = $realtime;
    while (programn_falls == 0) begin
      if ($realtime - start > 100000.0)
        fail("PROGRAMN not pulled low by the reboot");
      #100.0;
    end
    if (cut_short) begin
`ifndef NETLIST
      @(posedge ft_clk);
      force dut.link.command.reboot_timer = '0;
      @(posedge ft_clk);
      release dut.link.command.reboot_timer;
`else
      fail("the short pulse needs the design's internal names");
`endif
    end
    while (programn_out !== 1'b1) begin
      if ($realtime - programn_fell > 2.0 * REBOOT_NS)
        fail("PROGRAMN still low 2 ms after the reboot");
      #100.0;
    end
    $display("tb_top: PROGRAMN low for %0.1f ns from %0t", programn_rose - programn_fell, programn_fell);
  endtask

  task automatic flash_update();
    localparam int           IMAGE_BYTES    = 600;
    localparam int           CHUNK          = 128;
    localparam logic [23:0]  UPDATE_ADDRESS = 24'h000000;
    logic [7:0]  image [$];
    logic [7:0]  data [$];
    logic [7:0]  status_byte;
    logic [31:0] value;
    int          length;
    int          offset;
    string       problem;
    string       build_name;

    // Golden image guard, and a reboot behind a busy flash
    if ($test$plusargs("flash_guard")) begin
      flash_guard();
      return;
    end
    if ($test$plusargs("reboot_busy")) begin
      flash_reboot_busy();
      return;
    end

    // With +short_pulse the reboot timer is cut after one cycle, and the
    // pulse check must catch it
    if ($test$plusargs("short_pulse")) begin
      reboot(1'b1);
      problem = programn_problem();
      if (problem == "")
        fail($sformatf("the pulse check passed a pulse of %0.1f ns", programn_rose - programn_fell));
      $display("tb_top: the pulse check caught a cut pulse: %s", problem);
      return;
    end

    expect_read(16'h0001, 2'd0, value);
    if (value[15] !== GOLDEN)
      fail($sformatf("system control register %h, golden bit should be %0d", value, GOLDEN));
    build_name = GOLDEN ? "golden" : "whole";
    $display("tb_top: the %s build answers", build_name);
    expect_read(16'h000C, 2'd0, value);
    if (value != 32'h0002_0000)
      fail($sformatf("version reads %h", value));

    flash_transfer({8'h9F}, 3, data);
    if ({data[0], data[1], data[2]} != 24'hEF_4018)
      fail($sformatf("JEDEC ID %h %h %h", data[0], data[1], data[2]));
    flash_status(status_byte);
    if (status_byte != 8'h00)
      fail($sformatf("flash status %h at the start", status_byte));

    // A program without write enable changes nothing
    flash_transfer({8'h02, 8'h00, 8'h20, 8'h00, 8'h00, 8'h00}, 0, data);
    expect_flash(24'h002000, {8'h7A, 8'h7B}, "program without write enable");
    if (flash.ignored != 1)
      fail("the flash model did not see the program without write enable");

    // Update image: erase, program in pieces that stay inside a page, read back
    for (int i = 0; i < IMAGE_BYTES; i++)
      image.push_back(8'(i * 37 + 11) ^ 8'(i >> 8));
    flash_erase(UPDATE_ADDRESS);
    expect_flash(UPDATE_ADDRESS, {8'hFF, 8'hFF, 8'hFF, 8'hFF}, "erased sector");
    offset = 0;
    while (offset < IMAGE_BYTES) begin
      length = CHUNK;
      if (IMAGE_BYTES - offset < length)
        length = IMAGE_BYTES - offset;
      if (256 - (offset % 256) < length)
        length = 256 - (offset % 256);
      flash_program(UPDATE_ADDRESS + 24'(offset), image[offset:offset + length - 1]);
      offset += length;
    end
    for (offset = 0; offset < IMAGE_BYTES; offset += 200) begin
      length = IMAGE_BYTES - offset < 200 ? IMAGE_BYTES - offset : 200;
      expect_flash(UPDATE_ADDRESS + 24'(offset), image[offset:offset + length - 1], "update image");
    end
    expect_flash(UPDATE_ADDRESS + 24'(IMAGE_BYTES), {8'hFF}, "byte after the update image");
    $display("tb_top: update image of %0d bytes written and read back at %0t, %0d erases and %0d programs",
             IMAGE_BYTES, $realtime, flash.erases, flash.programs);

    // A program that runs past its page wraps to the page's start
    flash_erase(24'h001000);
    flash_program(24'h0010FC, {8'hA0, 8'hA1, 8'hA2, 8'hA3, 8'hA4, 8'hA5, 8'hA6, 8'hA7});
    expect_flash(24'h0010FC, {8'hA0, 8'hA1, 8'hA2, 8'hA3}, "page end");
    expect_flash(24'h001000, {8'hA4, 8'hA5, 8'hA6, 8'hA7, 8'hFF}, "page wrap");
    expect_flash(24'h001100, {8'hFF}, "next page");

    // Reboot: PROGRAMN low for 1 ms with the flash idle and deselected
    reboot(1'b0);
    problem = programn_problem();
    if (problem != "")
      fail(problem);

    // Nothing reconfigures here, so the design must still answer
    expect_read(16'h000C, 2'd0, value);
    if (flash.errors != 0)
      fail($sformatf("the flash model saw %0d protocol errors", flash.errors));
    $display("tb_top: flash update and reboot done, %0d erases, %0d programs", flash.erases, flash.programs);
  endtask

`include "flash_guard.svh"
