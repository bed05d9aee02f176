// Core side of the register command handshake and the register bus
//
// The host link holds a command steady and raises request in ft_clk. Once
// the request is seen here, the command goes out on the bus for one cycle
// and the ORed answers of the blocks are gathered for ANSWER_CYCLES cycles,
// because the sides register the bus on the way in and on the way out.
// Acknowledge is then raised with the reply held steady until request falls
// again. An address that no block answers gives status 1 and data 0. The
// reply carries back the sequence bit of the command that it answers.
module reg_bus
  import guiro_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Handshake with ft_clk
  input  logic        request,
  input  logic        command_write,
  input  logic [15:0] command_address,
  input  logic [31:0] command_data,
  input  logic        command_sequence,
  output logic        acknowledge,
  output logic        reply_sequence,
  output logic [1:0]  reply_status,
  output logic [31:0] reply_data,

  // Bus
  output reg_req_t    req,
  input  reg_rsp_t    rsp,
  output logic        command_done
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_HELD
  } bus_state_t;

  // A block answers one cycle after it sees the request, a side's blocks see
  // it one cycle late and answer one cycle late, and the side's voting and
  // status blocks see it one more cycle late
  localparam int ANSWER_CYCLES = 4;

  bus_state_t state;
  logic       request_seen;
  logic       sequence_taken;
  reg_rsp_t   gathered;
  reg_rsp_t   answer;
  logic [2:0] wait_count;

  assign answer = gathered | (rsp.ack ? rsp : '0);

  sync_level request_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .level  (request),
    .synced (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= BUS_IDLE;
      req          <= '0;
      gathered     <= '0;
      wait_count   <= '0;
      acknowledge    <= 1'b0;
      reply_sequence <= 1'b0;
      reply_status   <= '0;
      reply_data     <= '0;
      sequence_taken <= 1'b0;
      command_done   <= 1'b0;
    end else begin
      req.valid    <= 1'b0;
      command_done <= 1'b0;

      case (state)
        BUS_IDLE: begin
          if (request_seen && !acknowledge) begin
            sequence_taken <= command_sequence;
            if (command_address[15:12] != 4'd0) begin
              reply_sequence <= command_sequence;
              reply_status   <= 2'd1;
              reply_data     <= '0;
              acknowledge    <= 1'b1;
              command_done   <= 1'b1;
              state          <= BUS_HELD;
            end else begin
              req.valid  <= 1'b1;
              req.write  <= command_write;
              req.addr   <= command_address[11:0];
              req.wdata  <= command_data;
              gathered   <= '0;
              wait_count <= '0;
              state      <= BUS_WAIT;
            end
          end
          if (!request_seen)
            acknowledge <= 1'b0;
        end

        // Exactly one block answers, in one of the cycles after the request
        BUS_WAIT: begin
          if (!req.valid) begin
            gathered   <= answer;
            wait_count <= wait_count + 3'd1;
            if (wait_count == 3'(ANSWER_CYCLES - 1)) begin
              reply_sequence <= sequence_taken;
              reply_status   <= answer.ack && !answer.error ? 2'd0 : 2'd1;
              reply_data     <= answer.rdata;
              acknowledge    <= 1'b1;
              command_done   <= 1'b1;
              state          <= BUS_HELD;
            end
          end
        end

        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state       <= BUS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
