// Small show-ahead FIFO that stages SDRAM writes in core_clk
module sdram_stage_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head,
  output logic                empty,
  output logic [DEPTH_LOG2:0] count
);

  logic [WIDTH-1:0]      memory [1 << DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0]   count_up;
  logic [DEPTH_LOG2:0]   count_down;

  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (push)
      memory[write_pointer] <= push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;

      // Both counts are ready before push and pop are known
      if (push && !pop)
        count <= count_up;
      else if (pop && !push)
        count <= count_down;
    end
  end

  assign head  = memory[read_pointer];
  assign empty = count == '0;

endmodule
