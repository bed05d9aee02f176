// Golden image guard and the reboot's wait for an idle flash (tests flash_guard, flash_reboot_busy)

  localparam logic [15:0] FLASH_UNLOCK_ADDRESS = 16'h0009;
  localparam logic [31:0] FLASH_UNLOCK_KEY     = 32'h554E_4C4B;
  localparam logic [2:0]  STATUS_REFUSED       = 3'd4;

  // Flash selects and the status reads among them
  int          flash_selects = 0;
  logic [7:0]  select_command;
  int          select_bits;
  int          busy_polls = 0;

  always @(negedge flash_cs_n) begin
    flash_selects++;
    select_bits = 0;
  end

  always @(posedge flash_sck)
    if (!flash_cs_n && select_bits < 8) begin
      select_command = {select_command[6:0], flash_mosi};
      select_bits++;
      if (select_bits == 8 && select_command == 8'h05 && flash.busy)
        busy_polls++;
    end

  // Reply to a tag, with its three status bits
  task automatic wait_guard_reply(input logic [7:0] want, output logic [2:0] status, output logic [31:0] data);
    realtime start;
    start = $realtime;
    forever begin
      for (int i = 0; i + 1 < replies.size(); i += 2)
        if (replies[i][27:20] == want) begin
          status = replies[i][18:16];
          data   = replies[i + 1];
          replies.delete(i + 1);
          replies.delete(i);
          return;
        end
      if ($realtime - start > 200000.0)
        fail($sformatf("no reply to flash command %h", want));
      @(posedge ref_clk);
    end
  endtask

  // An erase or program that the design must refuse: a reply with status 4
  // and the opcode and address, no flash packet, and no select
  task automatic flash_refused(input logic [7:0] send [$], input string what);
    logic [31:0] word;
    logic [31:0] data;
    logic [2:0]  status;
    int          selects;
    int          erases;
    int          programs;
    logic [7:0]  padded [$];
    padded = send;
    while (padded.size() < 4)
      padded.push_back(8'h00);
    selects  = flash_selects;
    erases   = flash.erases;
    programs = flash.programs;
    flash_tag++;
    bridge.send_word({4'd3, flash_tag, 4'd0, 8'd0, 8'(send.size())});
    for (int i = 0; i < send.size(); i += 4) begin
      word = '0;
      for (int b = 0; b < 4 && i + b < send.size(); b++)
        word[8 * b +: 8] = send[i + b];
      bridge.send_word(word);
    end
    wait_guard_reply(flash_tag, status, data);
    if (status != STATUS_REFUSED)
      fail($sformatf("%s: reply status %0d, expected %0d", what, status, STATUS_REFUSED));
    if (data != {padded[0], padded[1], padded[2], padded[3]})
      fail($sformatf("%s: reply data %h, expected %h%h%h%h", what, data, padded[0], padded[1], padded[2],
                     padded[3]));
    if (flash_packets.size() != 0)
      fail($sformatf("%s: a flash packet came", what));
    if (flash_selects != selects || flash.busy || flash.erases != erases || flash.programs != programs)
      fail($sformatf("%s: the flash was selected", what));
    $display("tb_top: %s refused", what);
  endtask

  task automatic flash_unlock(input logic [31:0] key, input bit want);
    logic [1:0]  status;
    logic [31:0] value;
    host_write(FLASH_UNLOCK_ADDRESS, key, status);
    if (status != 2'd0)
      fail($sformatf("write of %h to the flash unlock register: status %0d", key, status));
    expect_read(FLASH_UNLOCK_ADDRESS, 2'd0, value);
    if (value != 32'(want))
      fail($sformatf("flash unlock register reads %h after %h was written", value, key));
  endtask

  function automatic void add_address(ref logic [7:0] bytes [$], input logic [7:0] opcode,
                                      input logic [23:0] address);
    bytes = {opcode};
    push_address(bytes, address);
  endfunction

  // Erases and programs of the golden image and the jump page, locked and
  // unlocked, and the first page below the golden image
  task automatic flash_guard();
    localparam logic [23:0] GOLDEN_ADDRESS = 24'h80_0000;
    localparam logic [23:0] JUMP_ADDRESS   = 24'hFF_FF00;
    logic [7:0]  send [$];
    logic [7:0]  data [$];
    logic [7:0]  received [$];
    logic [31:0] value;

    expect_read(FLASH_UNLOCK_ADDRESS, 2'd0, value);
    if (value != 0)
      fail($sformatf("flash unlock register reads %h after reset", value));

    // With +force_unlock the register is held unlocked, and the first
    // refusal must fail
    if ($test$plusargs("force_unlock")) begin
`ifndef NETLIST
      force dut.link.command.flash_unlocked = 1'b1;
`else
      fail("the forced unlock needs the design's internal names");
`endif
    end

    // Locked: every erase and program at 0x800000 and above is refused
    flash_write_enable();
    add_address(send, 8'h20, GOLDEN_ADDRESS);
    flash_refused(send, "sector erase of 0x800000");
    add_address(send, 8'h20, JUMP_ADDRESS);
    flash_refused(send, "sector erase of the jump page");
    add_address(send, 8'hD8, GOLDEN_ADDRESS);
    flash_refused(send, "block erase of 0x800000");
    flash_refused({8'hC7}, "chip erase");
    add_address(send, 8'h02, GOLDEN_ADDRESS);
    send = {send, 8'h11, 8'h22, 8'h33, 8'h44};
    flash_refused(send, "program of 0x800000");
    add_address(send, 8'h02, JUMP_ADDRESS);
    send = {send, 8'h11, 8'h22, 8'h33, 8'h44};
    flash_refused(send, "program of the jump page");
    add_address(send, 8'h02, 24'h7F_FFFE);
    send = {send, 8'h11, 8'h22, 8'h33, 8'h44};
    flash_refused(send, "program of 0x7FFFFE to 0x800001");
    flash_transfer({8'h04}, 0, received);
    flash_unlock(32'h554E_4C4A, 1'b0);
    add_address(send, 8'h20, GOLDEN_ADDRESS);
    flash_refused(send, "sector erase of 0x800000 with a wrong key");
    expect_flash(GOLDEN_ADDRESS, {flash.pattern(GOLDEN_ADDRESS)}, "golden image after the refusals");
    expect_flash(JUMP_ADDRESS, {flash.pattern(JUMP_ADDRESS)}, "jump page after the refusals");

    // The last bytes below the golden image can be written without the key
    flash_erase(24'h7F_F000);
    flash_program(24'h7F_FFFC, {8'h01, 8'h02, 8'h03, 8'h04});
    expect_flash(24'h7F_FFFC, {8'h01, 8'h02, 8'h03, 8'h04}, "last bytes below the golden image");

    // Unlocked: the same erases and programs go through
    flash_unlock(FLASH_UNLOCK_KEY, 1'b1);
    flash_erase(GOLDEN_ADDRESS);
    flash_program(GOLDEN_ADDRESS, {8'h11, 8'h22, 8'h33, 8'h44});
    expect_flash(GOLDEN_ADDRESS, {8'h11, 8'h22, 8'h33, 8'h44, 8'hFF}, "golden image, unlocked");
    flash_erase(JUMP_ADDRESS);
    flash_program(JUMP_ADDRESS, {8'h55, 8'h66, 8'h77, 8'h88});
    expect_flash(JUMP_ADDRESS, {8'h55, 8'h66, 8'h77, 8'h88, 8'hFF}, "jump page, unlocked");
    $display("tb_top: erase and program of the golden image and the jump page accepted with the key");

    // Locked again
    flash_unlock(32'h0000_0000, 1'b0);
    flash_write_enable();
    add_address(send, 8'h20, GOLDEN_ADDRESS);
    flash_refused(send, "sector erase of 0x800000 after the lock");
    flash_transfer({8'h04}, 0, received);
    flash_read(GOLDEN_ADDRESS, 4, data);
    if ({data[0], data[1], data[2], data[3]} != 32'h1122_3344)
      fail("golden image changed after the lock");
    if (flash.errors != 0)
      fail($sformatf("the flash model saw %0d protocol errors", flash.errors));
  endtask

  // A reboot sent while an erase or program runs must wait for the status
  // read to show the flash idle, and only then pull PROGRAMN low for 1 ms
  task automatic reboot_behind(input string what);
    realtime start;
    realtime idle;
    string   problem;
    if (!flash.busy)
      fail($sformatf("the flash is not busy after the %s", what));
    programn_falls    = 0;
    programn_selected = 0;
    busy_polls        = 0;
    tag++;
    bridge.send_word({4'd4, tag, 20'd0});
    bridge.send_word(32'h5245_424F);
    start = $realtime;

    // With +miso_idle the flash seems idle to the design, and the busy check
    // on PROGRAMN must fail
    if ($test$plusargs("miso_idle"))
      force flash_miso = 1'b0;
    while (flash.busy)
      #100.0;
    idle = $realtime;
    while (programn_falls == 0) begin
      if ($realtime - idle > 20000.0)
        fail($sformatf("PROGRAMN not low within 20 us of the end of the %s", what));
      #100.0;
    end
    if (busy_polls < 2)
      fail($sformatf("the design read the busy status %0d times during the %s", busy_polls, what));
    while (programn_out !== 1'b1) begin
      if ($realtime - programn_fell > 2.0 * REBOOT_NS)
        fail("PROGRAMN still low 2 ms after it fell");
      #100.0;
    end
    problem = programn_problem();
    if (problem != "")
      fail(problem);
    $display("tb_top: reboot during the %s: sent at %0t, flash idle %0.1f ns later, PROGRAMN low %0.1f ns after that, %0d busy polls",
             what, start, idle - start, programn_fell - idle, busy_polls);
  endtask

  task automatic flash_reboot_busy();
    logic [7:0]  send [$];
    logic [7:0]  received [$];
    logic [31:0] value;

    flash_write_enable();
    add_address(send, 8'h20, 24'h00_0000);
    flash_transfer(send, 0, received);
    reboot_behind("sector erase");

    flash_write_enable();
    add_address(send, 8'h02, 24'h00_0010);
    send = {send, 8'hC0, 8'hC1, 8'hC2, 8'hC3};
    flash_transfer(send, 0, received);
    reboot_behind("page program");

    // The design still answers, and the program went through
    expect_read(16'h000C, 2'd0, value);
    expect_flash(24'h00_0010, {8'hC0, 8'hC1, 8'hC2, 8'hC3}, "program before the reboot");
    if (flash.errors != 0)
      fail($sformatf("the flash model saw %0d protocol errors", flash.errors));
  endtask
