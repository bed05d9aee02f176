// Checks that a unit's flushed lines leave at the sensor rate
module flush_monitor #(
  parameter int LATENCY = 10,
  parameter     NAME    = "unit"
) (
  input logic   clk,
  input longint cycle,
  input longint line_cycles,
  input logic   replay,
  input logic   valid,
  input logic   pixel,
  input logic   last
);

  // Replay state delayed to the unit's output
  logic [LATENCY-1:0] replay_delay = '0;
  logic               flushing;
  logic [8:0]         recent = '0;
  longint             line_end = -1;

  int lines = 0;
  int busiest = 0;

  assign flushing = replay_delay[LATENCY-1];

  always @(posedge clk)
    replay_delay <= {replay_delay[LATENCY-2:0], replay};

  always @(negedge clk) begin
    logic [8:0] window;
    window = {recent[7:0], valid && pixel && flushing};
    recent = window;
    if ($countones(window) > busiest)
      busiest = $countones(window);
    if ($countones(window) > 4)
      fail($sformatf("%0d flushed beats in 9 cycles at cycle %0d", $countones(window), cycle));

    if (!flushing) begin
      line_end = -1;
    end else if (valid && pixel && last) begin
      if (line_end >= 0) begin
        if (cycle - line_end != line_cycles)
          fail($sformatf("flushed line took %0d cycles at cycle %0d, expected %0d",
                         cycle - line_end, cycle, line_cycles));
        lines++;
      end
      line_end = cycle;
    end
  end

  task automatic fail(input string message);
    $display("FAIL: %s flush: %s", NAME, message);
    $fatal(1, "pixel unit testbench failed");
  endtask

endmodule
