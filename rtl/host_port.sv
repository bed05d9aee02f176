// Bus side of the USB FIFO bridge in its 245 synchronous mode
//
// Words to the host wait in an eight-entry ring and leave through the output
// registers whenever the last ft_txe_n seen was low. The input registers show
// whether the bridge took each word three cycles after it was put out, so a
// refused word winds the ring back to it and everything after it is sent
// again. When the bridge has words for us and the command queue has room,
// the bus turns around, with one idle cycle each way, and reads a burst.
module host_port #(
  parameter int EVENT_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  power_rst_n,

  // Words to the host, with a commit event each
  input  logic                  tx_valid,
  output logic                  tx_ready,
  input  logic [31:0]           tx_word,
  input  logic [EVENT_BITS-1:0] tx_event,
  output logic                  commit_valid,
  output logic [EVENT_BITS-1:0] commit_event,

  // Words from the host
  output logic                  rx_valid,
  output logic [31:0]           rx_word,
  input  logic                  rx_room,

  // Pins, through the I/O registers
  output logic [31:0]           pin_data,
  output logic                  pin_drive,
  output logic                  pin_wr_n,
  output logic                  pin_rd_n,
  output logic                  pin_oe_n,
  input  logic [31:0]           pin_data_in,
  input  logic                  pin_txe_n,
  input  logic                  pin_rxf_n
);

  // Ring
  logic [31:0]           ring_word [8];
  logic [EVENT_BITS-1:0] ring_event [8];
  logic [3:0]            fill;
  logic [3:0]            send;
  logic [3:0]            commit;

  // The ring is full when the two counts differ by eight, which is a compare
  // and not a subtraction
  assign tx_ready = fill[2:0] != commit[2:0] || fill[3] == commit[3];

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      ring_word[fill[2:0]]  <= tx_word;
      ring_event[fill[2:0]] <= tx_event;
    end
  end

  // Bus direction
  typedef enum logic [2:0] {
    BUS_WRITE,
    BUS_RELEASE,
    BUS_READ,
    BUS_DRAIN,
    BUS_IDLE
  } bus_state_t;

  bus_state_t state;
  logic [1:0] wait_count;
  logic [5:0] burst;
  logic [5:0] written;
  logic       written_full;
  logic       oe_settled;

  // Words in flight. A word put out in cycle t meets the bridge at edge
  // t + 2, and the input register (IDDRX1F) shows ft_txe_n of that edge in
  // cycle t + 3, so three stages hold the ring index of each word.
  logic            pin_word_valid;
  logic [2:1]      sent_valid;
  logic [2:0][3:0] sent_index;
  logic            present;
  logic            refused;
  logic            accepted;
  logic            turn_wanted;

  assign accepted = sent_valid[2] && !pin_txe_n;
  assign refused  = sent_valid[2] && pin_txe_n;
  assign present  = state == BUS_WRITE && !refused && send != fill && !pin_txe_n && !turn_wanted;

  // The two words put out after a refused one are refused too, because
  // ft_txe_n stays high for at least three cycles once it rises (assumed of
  // the bridge, and checked by its model), so their stages are cleared.
  //
  // A bridge reset stops the clock with two words already at the bridge and
  // their answers in the input register, so the two older stages and their
  // indices run on the power reset: when the clock comes back, their commit
  // events still reach the scheduler's record of what the host has. The
  // word of the first stage sits in the output registers, where the reset's
  // preset on ft_wr_n takes it back, so that stage is cleared by the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pin_word_valid <= 1'b0;
    else
      pin_word_valid <= present;
  end

  always_ff @(posedge clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      sent_valid <= '0;
      sent_index <= '0;
    end else begin
      sent_valid <= refused ? 2'b00 : {sent_valid[1], pin_word_valid};
      sent_index <= {sent_index[1:0], send};
    end
  end

  // Reads. ft_rd_n put out low in cycle t meets the bridge at edge t + 2,
  // and the input registers show that edge's ft_rxf_n and the word on the
  // bus at it in cycle t + 3, which is the word handed over when both were
  // low (first-word fall-through)
  logic [2:0] read_stage;
  logic       read_low;

  // Writes get at least 63 words between two read bursts
  assign turn_wanted = !pin_rxf_n && rx_room && (send == fill || written_full);
  assign read_low    = state == BUS_READ && oe_settled && !pin_rxf_n && rx_room && burst != '1;
  assign rx_valid    = read_stage[2] && !pin_rxf_n;
  assign rx_word     = pin_data_in;

  assign commit_valid = accepted;
  assign commit_event = ring_event[sent_index[2][2:0]];

  // Outputs into the I/O registers
  assign pin_data  = ring_word[send[2:0]];
  assign pin_wr_n  = !present;
  assign pin_rd_n  = !read_low;
  assign pin_oe_n  = !(state == BUS_READ || state == BUS_DRAIN);
  assign pin_drive = state == BUS_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill         <= '0;
      send         <= '0;
      commit       <= '0;
      state        <= BUS_IDLE;
      wait_count   <= '0;
      burst        <= '0;
      written      <= '0;
      written_full <= 1'b0;
      oe_settled   <= 1'b0;
      read_stage   <= '0;
    end else begin
      if (tx_valid && tx_ready)
        fill <= fill + 1'b1;

      // Answers from the bridge. A refused word and the two put out after
      // it go again (see the stages below).
      if (present)
        send <= send + 1'b1;
      if (accepted)
        commit <= sent_index[2] + 1'b1;
      if (refused)
        send <= sent_index[2];

      read_stage <= {read_stage[1:0], read_low};

      // Turnaround
      case (state)
        BUS_WRITE: begin
          if (present && !written_full) begin
            written      <= written + 1'b1;
            written_full <= written == 6'd62;
          end
          if (turn_wanted) begin
            state      <= BUS_RELEASE;
            wait_count <= 2'd3;
          end
        end
        BUS_RELEASE: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            state      <= BUS_READ;
            burst      <= '0;
            oe_settled <= 1'b0;
          end
        end
        // ft_oe_n goes low a cycle ahead of ft_rd_n
        BUS_READ: begin
          oe_settled   <= 1'b1;
          written      <= '0;
          written_full <= 1'b0;
          if (read_low)
            burst <= burst + 1'b1;
          if (oe_settled && !read_low) begin
            state      <= BUS_DRAIN;
            wait_count <= 2'd1;
          end
        end
        BUS_DRAIN: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            state      <= BUS_IDLE;
            wait_count <= 2'd1;
          end
        end
        default: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0)
            state <= BUS_WRITE;
        end
      endcase
    end
  end

endmodule
