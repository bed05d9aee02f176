// Register block of the whole device (block 0x00)
module regs_system
  import guiro_pkg::*;
#(
  parameter bit GOLDEN = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,

  input  reg_req_t   req,
  output reg_rsp_t   rsp,

  // ref_clk levels from the clock and reset unit
  input  logic       front_good,
  input  logic       back_good,
  input  logic       bridge_good,
  input  logic [3:0] pll_locked,
  input  logic       core_restarted,
  input  logic       reference_lost,
  input  logic [7:0] front_edges,
  input  logic [7:0] back_edges,
  input  logic [7:0] bridge_edges
);

  localparam logic [7:0]  BLOCK   = 8'h00;
  localparam logic [31:0] VERSION = 32'h0002_0000;

  logic       hit;
  logic [3:0] index;

  assign hit   = req.valid && req.addr[11:4] == BLOCK;
  assign index = req.addr[3:0];

  // Levels from ref_clk
  logic [6:0]  good_seen;
  logic        restarted_seen;
  logic        reference_seen;
  logic [23:0] edges_seen;
  logic [23:0] edges_before;
  logic [23:0] edges;

  sync_level #(.WIDTH(33)) status_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .level  ({reference_lost, pll_locked, bridge_good, back_good, front_good, core_restarted,
              bridge_edges, back_edges, front_edges}),
    .synced ({reference_seen, good_seen, restarted_seen, edges_seen})
  );

  // The counts change once a microsecond, so a value seen twice in a row is a
  // whole one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_before <= '0;
      edges        <= '0;
    end else begin
      edges_before <= edges_seen;
      if (edges_before == edges_seen)
        edges <= edges_seen;
    end
  end

  // Sticky losses. A clock or lock counts as lost when it goes from good to
  // bad, so a sensor that was never connected raises nothing. The core PLL
  // can only be seen lost through the restart that it causes.
  logic [6:0]  good_before;
  logic        restarted_before;
  logic [16:8] lost;
  logic [16:8] raised;
  logic [1:0]  control;
  logic [31:0] scratch;

  always_comb begin
    raised         = '0;
    raised[14:8]   = good_before & ~good_seen;
    raised[11]     = restarted_seen && !restarted_before;
    raised[16]     = restarted_seen && !restarted_before;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_before      <= '0;
      restarted_before <= 1'b0;
      lost             <= '0;
      control          <= 2'b10;
      scratch          <= '0;
    end else begin
      good_before      <= good_seen;
      restarted_before <= restarted_seen;

      if (hit && req.write && index == 4'd2)
        lost <= (lost & ~req.wdata[16:8]) | raised;
      else
        lost <= lost | raised;

      if (hit && req.write && index == 4'd0)
        control <= req.wdata[1:0];
      if (hit && req.write && index == 4'd8)
        scratch <= req.wdata;
    end
  end

  // Reads
  logic        known;
  logic [31:0] data;

  always_comb begin
    known = 1'b1;
    data  = '0;
    case (index)
      4'd0:  data = 32'(control);
      4'd1:  data = {16'd0, GOLDEN, good_seen, 6'd0, control};
      4'd2:  data = {14'd0, reference_seen, lost, 8'd0};
      4'd3:  data = 32'(LINE_WIDTH);
      4'd4, 4'd5, 4'd6, 4'd7:
             data = '0;
      4'd8:  data = scratch;
      4'd12: data = VERSION;
      4'd13: data = 32'(edges[7:0]);
      4'd14: data = 32'(edges[15:8]);
      4'd15: data = 32'(edges[23:16]);
      default: known = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp <= '0;
    end else begin
      rsp.ack   <= hit;
      rsp.error <= hit && !known;
      rsp.rdata <= hit && !req.write ? data : '0;
    end
  end

endmodule
