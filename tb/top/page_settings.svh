// Pages with register files of their own (test settings)

  // run.sh writes a page's own register writes to FRONT_N.page.regs or
  // BACK_N.page.regs, and the model runs the page with them and with those of
  // the pages before it. By default the writes go out in the sheet gap ahead
  // of the page. +aim=before sends a page's single write so that its bus
  // cycle comes aim_cycles core_clk cycles ahead of the page's engine page
  // start (the window engine passing the page start on), and +aim=after
  // sends it aim_cycles after the previous page's engine page start, so that
  // the page before must keep its settings. The write must land within
  // AIM_WINDOW cycles of that page start, on the aimed side of it.
  localparam int AIM_WINDOW = 12;

  string aim;
  int    aim_cycles;

  initial begin
    if (!$value$plusargs("aim=%s", aim))
      aim = "gap";
    if (!$value$plusargs("aim_cycles=%d", aim_cycles))
      aim_cycles = 5;
  end

  // Run files of a side's page. A conditional of the two name literals
  // would give a packed value with a leading zero byte, so it is spelt out.
  function automatic string page_file(input int side, input int page, input string suffix);
    string label;
    if (side == 0)
      label = "front";
    else
      label = "back";
    return $sformatf("%s/%s_%0d%s", dir, label, page, suffix);
  endfunction

  function automatic string page_regs_path(input int side, input int page);
    return page_file(side, page, ".page.regs");
  endfunction

  function automatic bit page_has_regs(input int side, input int page);
    int file;
    if (page >= page_image[side].size())
      return 1'b0;
    file = $fopen(page_regs_path(side, page), "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // The single write of an aimed page file
  task automatic single_write(input int side, input int page, output logic [15:0] address, output logic [31:0] value);
    int     file;
    string  text;
    string  command;
    string  address_text;
    string  data_text;
    longint number;
    int     count;
    count = 0;
    file  = $fopen(page_regs_path(side, page), "r");
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%s", command) != 1)
        continue;
      if ($sscanf(text, "%s %s %s", command, address_text, data_text) != 3 || command != "write"
          || !parse_number(address_text, 64'hFFFF, number))
        fail($sformatf("%s: cannot read '%s'", page_regs_path(side, page), text));
      address = number[15:0];
      if (!parse_number(data_text, 64'hFFFF_FFFF, number))
        fail($sformatf("%s: bad data '%s'", page_regs_path(side, page), data_text));
      value = number[31:0];
      count++;
    end
    $fclose(file);
    if (count != 1 || address[11:4] != (side ? 8'h25 : 8'h15))
      fail($sformatf("%s: an aimed page file must hold one write to the voting block",
                     page_regs_path(side, page)));
  endtask

  // A page's own writes must change its packets in the model, or the test
  // could not tell which settings the design gave the page
  function automatic bit same_file(input string first, input string second);
    int one;
    int two;
    int a;
    int b;
    one = $fopen(first, "rb");
    two = $fopen(second, "rb");
    if (one == 0 || two == 0)
      return 1'b1;
    do begin
      a = $fgetc(one);
      b = $fgetc(two);
    end while (a == b && a >= 0);
    $fclose(one);
    $fclose(two);
    return a == b;
  endfunction

  initial begin
    #2;
    for (int side = 0; side < 2; side++)
      foreach (page_image[side][page])
        if (page_has_regs(side, page)
            && same_file(page_file(side, page, ".bin"), page_file(side, page, "_before.bin")))
          fail($sformatf("side %0d page %0d: its own register writes leave the model's packets unchanged", side,
                         page));
  end

  // Every page of a side must hand out at least +tickets=N tickets in the
  // model, so that its codes carry tickets into the layer builder
  initial begin
    int wanted;
    #2;
    if ($value$plusargs("tickets=%d", wanted)) begin
      for (int side = 0; side < 2; side++)
        foreach (page_image[side][page]) begin
          int    file;
          int    count;
          string text;
          string name;
          count = -1;
          file  = $fopen(page_file(side, page, ".log"), "r");
          if (file == 0)
            fail($sformatf("no model log for side %0d page %0d", side, page));
          while ($fgets(text, file) > 0)
            if ($sscanf(text, "%s %d", name, count) == 2 && name == "tickets_handed_out")
              break;
          $fclose(file);
          if (count < wanted)
            fail($sformatf("side %0d page %0d: the model hands out %0d tickets, fewer than %0d", side, page,
                           count, wanted));
          $display("tb_top: side %0d page %0d hands out %0d tickets in the model", side, page, count);
        end
    end
  end

`ifdef DUT_PIPELINES
  // Core cycles of each side's engine page starts, voting block writes and
  // page valid rises
  longint core_cycle = 0;
  longint engine_starts [2][$];
  longint vote_writes [2][$];
  longint page_rises [2][$];
  longint write_latency [2] = '{-1, -1};

  always @(posedge dut.core_clk) begin
    if (dut.g_sides.front.window_valid && dut.g_sides.front.window_beat.kind == BEAT_PAGE_START)
      engine_starts[0].push_back(core_cycle);
    if (dut.g_sides.back.window_valid && dut.g_sides.back.window_beat.kind == BEAT_PAGE_START)
      engine_starts[1].push_back(core_cycle);
    if (dut.g_sides.front.engine_req.valid && dut.g_sides.front.engine_req.write
        && dut.g_sides.front.engine_req.addr[11:4] == 8'h15)
      vote_writes[0].push_back(core_cycle);
    if (dut.g_sides.back.engine_req.valid && dut.g_sides.back.engine_req.write
        && dut.g_sides.back.engine_req.addr[11:4] == 8'h25)
      vote_writes[1].push_back(core_cycle);
    core_cycle++;
  end

  // The host's write latency to the voting block, from a write of the value
  // that the register already holds during the first page
  task automatic calibrate_write(input int side, input logic [15:0] address);
    logic [31:0] value;
    logic [1:0]  status;
    longint      sent;
    wait (engine_starts[side].size() > 0);
    expect_read(address, 2'd0, value);
    sent = core_cycle;
    host_write(address, value, status);
    if (status != 2'd0 || vote_writes[side].size() == 0 || vote_writes[side][$] < sent)
      fail($sformatf("side %0d: calibration write of %h not seen on the voting block", side, address));
    write_latency[side] = vote_writes[side][$] - sent;
    $display("tb_top: side %0d voting block write lands %0d core cycles after the host sends it", side,
             write_latency[side]);
  endtask

  // Sends a page file's write aimed at start_page's engine page start, from
  // the latencies of the page before it
  task automatic aimed_write(input int side, input int file_page, input int start_page, input int offset);
    logic [15:0] address;
    logic [31:0] value;
    logic [1:0]  status;
    longint      start_delay;
    longint      delay;
    longint      landing;
    single_write(side, file_page, address, value);
    if (start_page < 1 || write_latency[side] < 0 || engine_starts[side].size() < start_page)
      fail($sformatf("side %0d: no latencies to aim the write of page %0d with", side, file_page));
    start_delay = engine_starts[side][start_page - 1] - page_rises[side][start_page - 1];
    delay       = start_delay - write_latency[side] + longint'(offset);
    if (delay < 0)
      fail($sformatf("side %0d: the write of page %0d cannot be aimed %0d cycles from a page start %0d cycles after page valid",
                     side, file_page, offset, start_delay));
    repeat (delay) @(posedge dut.core_clk);
    host_write(address, value, status);
    if (status != 2'd0)
      fail($sformatf("write of %h to %h: status %0d", value, address, status));
    wait (engine_starts[side].size() > start_page);
    landing = vote_writes[side][$] - engine_starts[side][start_page];
    $display("tb_top: side %0d write of %h to %h for page %0d landed %0d core cycles from page %0d's engine page start",
             side, value, address, file_page, landing, start_page);
    if (offset < 0 ? landing < -AIM_WINDOW || landing > -1 : landing < 1 || landing > AIM_WINDOW)
      fail($sformatf("side %0d: the aimed write landed %0d cycles from the page start, outside %0d to %0d", side,
                     landing, offset < 0 ? -AIM_WINDOW : 1, offset < 0 ? -1 : AIM_WINDOW));
  endtask

  task automatic send_settings_pages(input int side);
    logic [15:0] address;
    logic [31:0] value;
    int          first_file;
    first_file = -1;
    foreach (page_image[side][page])
      if (first_file < 0 && page_has_regs(side, page))
        first_file = page;
    if (aim != "gap" && first_file >= 0)
      single_write(side, first_file, address, value);

    foreach (page_image[side][page]) begin
      if (aim == "gap" && page_has_regs(side, page))
        apply_registers(page_regs_path(side, page));
      page_rises[side].push_back(core_cycle);
      fork
        send_page(side, page);
        if (aim != "gap" && page == 0 && first_file >= 0)
          calibrate_write(side, address);
        if (aim == "before" && page_has_regs(side, page))
          aimed_write(side, page, page, -aim_cycles);
        if (aim == "after" && page_has_regs(side, page + 1))
          aimed_write(side, page + 1, page, aim_cycles);
      join
    end
  endtask
`endif
