// USB FIFO bridge (FT601 class, 245 synchronous mode) with programmable stalls
`timescale 1ns / 1ps

module ft_bridge_model #(
  parameter real PERIOD_NS = 10.0
) (
  output logic        ft_clk,
  inout  wire  [31:0] ft_data,
  inout  wire  [3:0]  ft_be,
  output logic        ft_txe_n,
  output logic        ft_rxf_n,
  input  logic        ft_wr_n,
  input  logic        ft_rd_n,
  input  logic        ft_oe_n,
  input  logic        ft_reset_n
);

  // Settings. A stall raises ft_txe_n for stall_min to stall_max cycles and
  // starts in a cycle with probability stall_percent. The device may see
  // ft_txe_n late, so a stall always lasts at least three cycles (assumed of
  // the part), and the model checks that it never takes a word right after
  // refusing one.
  int  stall_percent = 0;
  int  stall_min = 3;
  int  stall_max = 40;
  bit  clock_running = 1'b1;
  int  seed = 1;

  // Host side of the bridge
  logic [31:0] received [$];
  logic [31:0] to_send [$];
  longint      words_in = 0;
  longint      words_out = 0;
  longint      refused = 0;
  longint      read_turns = 0;
  int          errors = 0;

  // Clock
  initial begin
    ft_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      ft_clk = clock_running ? !ft_clk : 1'b0;
    end
  end

  // Bus. The bridge turns its drivers on in the cycle after it sees ft_oe_n
  // low at an edge, and lets go as soon as ft_oe_n rises.
  logic [31:0] data_out = '0;
  bit          oe_seen = 1'b0;
  logic        stalled = 1'b1;
  int          stall_left = 8;
  bit          refused_before = 1'b0;
  bit          host_drove = 1'b0;

  assign ft_data = !ft_oe_n && oe_seen ? data_out : 'z;
  assign ft_be   = !ft_oe_n && oe_seen ? 4'hF : 'z;

  // With no word for the device the bus carries junk from our own generator,
  // so that the stall sequence of $urandom stays as it was. Op 15 is no
  // command, so a word taken at the wrong edge shows as a lost or corrupted
  // command.
  logic [31:0] junk_state = '0;

  function automatic logic [31:0] next_junk();
    if (junk_state == '0)
      junk_state = 32'(seed) ^ 32'h9E37_79B9;
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return {4'hF, junk_state[27:0]};
  endfunction

  initial begin
    ft_txe_n = 1'b1;
    ft_rxf_n = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ft_bridge_model: ERROR at %0t: %s", $realtime, message);
  endtask

  always @(posedge ft_clk) begin
    if (ft_reset_n !== 1'b1) begin
      ft_txe_n <= 1'b1;
      ft_rxf_n <= 1'b1;
    end else begin
      // Write from the device
      if (ft_wr_n === 1'b0) begin
        if (!ft_oe_n)
          fail("ft_wr_n low while the bridge drives the bus");
        // The device's pad drivers turn on slowly, so the bus must already
        // be driven at the edge before each word
        if (!host_drove)
          fail($sformatf("word %h with the bus not driven at the edge before", ft_data));
        if (!ft_txe_n) begin
          if (refused_before)
            fail("word taken right after a refused one");
          if ($isunknown(ft_data) || ft_be !== 4'hF)
            fail($sformatf("written word %h with byte enables %b", ft_data, ft_be));
          received.push_back(ft_data);
          words_in++;
          refused_before = 1'b0;
        end else begin
          refused++;
          refused_before = 1'b1;
        end
      end else if (ft_wr_n !== 1'b1) begin
        fail("ft_wr_n is unknown");
      end else begin
        refused_before = 1'b0;
      end

      // Read by the device. The word handed over is the head, which is on
      // the bus at this edge (first-word fall-through).
      if (ft_rd_n === 1'b0 && !ft_rxf_n) begin
        if (ft_oe_n)
          fail("ft_rd_n low without ft_oe_n");
        else if (!oe_seen)
          fail("ft_rd_n low before the bridge drove the bus");
        void'(to_send.pop_front());
        words_out++;
      end

      // Status for the next cycle
      if (stall_left > 0) begin
        stall_left--;
      end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        stall_left = $urandom_range(stall_max, stall_min);
      end
      stalled  = stall_left > 0;
      ft_txe_n <= stalled;
      ft_rxf_n <= to_send.size() == 0;
      data_out <= to_send.size() != 0 ? to_send[0] : next_junk();
    end
    if (ft_oe_n === 1'b0 && !oe_seen)
      read_turns++;
    oe_seen <= ft_oe_n === 1'b0;
    // The device drives its byte enables as 1111 exactly when it drives the
    // data, which shows its drive in a two-state simulator too
    host_drove = ft_oe_n === 1'b1 && ft_be === 4'hF;
  end

  // Host tasks
  task automatic send_word(input logic [31:0] word);
    to_send.push_back(word);
  endtask

  function automatic int waiting();
    return received.size();
  endfunction

  function automatic logic [31:0] take_word();
    return received.pop_front();
  endfunction

endmodule
