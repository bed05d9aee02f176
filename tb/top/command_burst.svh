// Register commands waiting in the bridge, answered in order

  // Replies that the queued commands must get, two words each as in the
  // reply packet's payload
  logic [31:0] replies_wanted [$];

  task automatic queue_read(input logic [15:0] address, input logic [2:0] reply_status,
                            input logic [31:0] value);
    tag++;
    bridge.send_word({4'd2, tag, 4'd0, address});
    replies_wanted.push_back({4'd0, tag, 1'b0, reply_status, address});
    replies_wanted.push_back(value);
  endtask

  task automatic queue_write(input logic [15:0] address, input logic [31:0] value);
    tag++;
    bridge.send_word({4'd1, tag, 4'd0, address});
    bridge.send_word(value);
    replies_wanted.push_back({4'd0, tag, 1'b0, 3'd0, address});
    replies_wanted.push_back('0);
  endtask

  // Every reply in command order, and none more within 50 us of the last.
  // The link must have taken every word from the bridge, and exactly those.
  task automatic check_replies(input string what, input longint words_sent);
    realtime start;
    int      count;
    int      failed_before;
    count         = replies_wanted.size() / 2;
    failed_before = failures;
    start = $realtime;
    while (replies.size() < replies_wanted.size() && $realtime - start < 200000.0)
      #1000.0;
    #50000.0;
    if (replies.size() != replies_wanted.size())
      fail($sformatf("%s: %0d replies to %0d commands", what, replies.size() / 2, count));
    for (int i = 0; i < replies_wanted.size() && i + 1 < replies.size(); i += 2)
      if (replies[i][27:0] != replies_wanted[i][27:0] || replies[i + 1] != replies_wanted[i + 1])
        fail($sformatf("%s: reply %0d is tag %0d, status %0d, address %h, data %h, expected tag %0d, status %0d, address %h, data %h",
                       what, i / 2, replies[i][27:20], replies[i][18:16], replies[i][15:0], replies[i + 1],
                       replies_wanted[i][27:20], replies_wanted[i][18:16], replies_wanted[i][15:0],
                       replies_wanted[i + 1]));
    if (bridge.to_send.size() != 0 || bridge.words_out != words_sent)
      fail($sformatf("%s: the link took %0d words from the bridge and left %0d, of %0d sent", what,
                     bridge.words_out, bridge.to_send.size(), words_sent));
    if (failures == failed_before)
      $display("tb_top: %s: %0d replies in command order at %0t", what, count, $realtime);
    replies.delete();
    replies_wanted.delete();
  endtask

  // A lone read first, with nothing else in the bridge, then nineteen
  // commands queued at once, 26 words, more than the link's command queue
  // takes in one turn of the bus
  task automatic command_burst();
    longint turns;
    if (bridge.to_send.size() != 0 || replies.size() != 0)
      fail("the bridge or the host holds words before the command test");
    queue_read(16'h000C, 3'd0, 32'h0002_0000);
    check_replies("single read", bridge.words_out + 1);

    turns = bridge.read_turns;
    queue_read(16'h000C, 3'd0, 32'h0002_0000);
    queue_write(16'h0008, 32'hC0DE_0001);
    queue_read(16'h0008, 3'd0, 32'hC0DE_0001);
    queue_read(16'h0109, 3'd1, 32'h0);
    queue_write(16'h0128, 32'h3050_5060);
    queue_read(16'h0128, 3'd0, 32'h3050_5060);
    queue_write(16'h0008, 32'h1234_5678);
    queue_read(16'h0008, 3'd0, 32'h1234_5678);
    queue_read(16'h000C, 3'd0, 32'h0002_0000);
    queue_write(16'h025B, 32'h10FF_FFFF);
    queue_read(16'h025B, 3'd0, 32'h10FF_FFFF);
    queue_read(16'h1000, 3'd1, 32'h0);
    queue_write(16'h0228, 32'h3050_5060);
    queue_read(16'h0228, 3'd0, 32'h3050_5060);
    queue_write(16'h015B, 32'h10FF_FFFF);
    queue_read(16'h015B, 3'd0, 32'h10FF_FFFF);
    queue_write(16'h0008, 32'hFFFF_FFFF);
    queue_read(16'h0008, 3'd0, 32'hFFFF_FFFF);
    queue_read(16'h000C, 3'd0, 32'h0002_0000);
    check_replies("burst", bridge.words_out + longint'(bridge.to_send.size()));
    if (bridge.read_turns - turns < 2)
      fail($sformatf("the link read the burst in %0d turns of the bus, fewer than 2", bridge.read_turns - turns));
    $display("tb_top: the link read the burst in %0d turns of the bus", bridge.read_turns - turns);
  endtask
