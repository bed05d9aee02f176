// Host commands: register writes and reads, flash transactions and reboot
//
// Words from the host queue here, and the commands are carried out one at a
// time in arrival order. A register command crosses to core_clk by a request
// and acknowledge handshake and waits at most 4,096 cycles for the answer.
// Each register command flips a sequence bit that the answer must echo, so
// that an answer to a command that already timed out is never taken.
// Every write and read gets a reply packet, a flash transaction a flash
// packet, and a reboot with the right key holds PROGRAMN low for 1 ms once
// a status read shows the flash idle. An erase or program that reaches the
// golden image is refused with a reply unless the flash unlock register,
// which lives here on ft_clk, holds its key.
module host_command
  import guiro_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Words from the host
  input  logic        rx_valid,
  input  logic [31:0] rx_word,
  output logic        rx_room,

  // Register handshake with core_clk
  input  logic        core_running,
  input  logic        reference_down,
  output logic        request,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  output logic        command_sequence,
  input  logic        acknowledge,
  input  logic        reply_sequence,
  input  logic [1:0]  reply_status,
  input  logic [31:0] reply_data,

  // Replies and flash packets
  output logic        local_valid,
  input  logic        local_ready,
  output logic [31:0] local_word,
  output logic        local_last,

  // Flash and reboot pins
  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reboot_n
);

  localparam int          QUEUE_DEPTH   = 16;
  localparam int          WAIT_LIMIT    = 4096;
  localparam int          REBOOT_CYCLES = 100_000;
  localparam logic [31:0] REBOOT_KEY    = 32'h5245_424F;
  localparam logic [15:0] UNLOCK_ADDRESS = 16'h0009;
  localparam logic [31:0] UNLOCK_KEY     = 32'h554E_4C4B;

  localparam logic [3:0] OP_WRITE  = 4'd1;
  localparam logic [3:0] OP_READ   = 4'd2;
  localparam logic [3:0] OP_FLASH  = 4'd3;
  localparam logic [3:0] OP_REBOOT = 4'd4;

  localparam logic [2:0] STATUS_DONE     = 3'd0;
  localparam logic [2:0] STATUS_TIMEOUT  = 3'd2;
  localparam logic [2:0] STATUS_IN_RESET = 3'd3;
  localparam logic [2:0] STATUS_REFUSED  = 3'd4;

  // Command queue. A read burst can still land four words after the port
  // sees the room go, so the room is counted with that margin.
  logic [31:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_pop;
  logic [31:0] queue_head;
  logic        queue_valid;

  assign queue_head  = queue[queue_read];
  assign queue_valid = queue_count != '0;

  always_ff @(posedge clk) begin
    if (rx_valid)
      queue[queue_write] <= rx_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      rx_room     <= 1'b1;
    end else begin
      if (rx_valid)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + 5'(rx_valid) - 5'(queue_pop);

      // Room after this cycle, from compares of the count before it
      case ({rx_valid, queue_pop})
        2'b10:   rx_room <= queue_count <= 5'(QUEUE_DEPTH - 7);
        2'b01:   rx_room <= queue_count <= 5'(QUEUE_DEPTH - 5);
        default: rx_room <= queue_count <= 5'(QUEUE_DEPTH - 6);
      endcase
    end
  end

  // Acknowledge from core_clk
  logic acknowledge_seen;

  sync_level acknowledge_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .level  (acknowledge),
    .synced (acknowledge_seen)
  );

  // Answer fields, taken while the acknowledge is seen. The core holds them
  // from the cycle it raises the acknowledge until its next reply, so they
  // are still when taken, and the state machine reads them a cycle later.
  // The copies keep core_clk registers out of the state logic, whose paths
  // are then timed on clk alone.
  logic        acknowledge_before;
  logic        answer_sequence;
  logic [2:0]  answer_status;
  logic [31:0] answer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_before <= 1'b0;
      answer_sequence    <= 1'b0;
      answer_status      <= '0;
      answer_data        <= '0;
    end else begin
      acknowledge_before <= acknowledge_seen;
      if (acknowledge_seen) begin
        answer_sequence <= reply_sequence;
        answer_status   <= 3'(reply_status);
        answer_data     <= reply_data;
      end
    end
  end

  // A reply with status 3 carries the lost reference clock in bit 17, where
  // system register 2 has it, because the core cannot answer then
  logic [31:0] reset_result;

  assign reset_result = {14'd0, reference_down, 17'd0};

  // Flash engine
  logic        flash_start;
  logic        flash_done;
  logic        flash_payload_ready;
  logic [5:0]  flash_index;
  logic [31:0] flash_word;

  // Commands
  typedef enum logic [3:0] {
    COMMAND_IDLE,
    COMMAND_DATA,
    COMMAND_ISSUE,
    COMMAND_WAIT,
    COMMAND_RELEASE,
    COMMAND_REPLY,
    COMMAND_FLASH_CHECK,
    COMMAND_FLASH_DROP,
    COMMAND_FLASH,
    COMMAND_FLASH_SEND,
    COMMAND_REBOOT_POLL,
    COMMAND_REBOOT_PULSE
  } command_state_t;

  command_state_t state;
  logic [3:0]     op;
  logic [7:0]     tag;
  logic [7:0]     send_bytes;
  logic [7:0]     read_bytes;
  logic [2:0]     status;
  logic [31:0]    result;
  logic [12:0]    timer;
  logic [6:0]     word_index;
  logic           first_word;
  logic [6:0]     flash_words;
  logic [6:0]     drop_words;
  logic           poll_running;
  logic           reboot_go;

  // Golden image guard, on the first payload word, which is held in
  // command_data. Erase blocks of 4, 32 and 64 KB are aligned, so an erase
  // reaches 0x800000 and above exactly when its address does. A program is
  // judged on its last byte as if it did not wrap inside its page, and only a
  // program that starts in the page below 0x800000 can straddle it.
  logic        flash_unlocked;
  logic        flash_head_taken;
  logic [7:0]  flash_opcode;
  logic [23:0] flash_address;
  logic        flash_page_end;
  logic        flash_guarded;

  assign flash_opcode   = command_data[7:0];
  assign flash_address  = {command_data[15:8], command_data[23:16], command_data[31:24]};
  assign flash_page_end = 9'({1'b0, flash_address[7:0]} + 9'(send_bytes) - 9'd5) >= 9'd256;

  always_comb begin
    case (flash_opcode)
      8'h60, 8'hC7:        flash_guarded = 1'b1;
      8'h20, 8'h52, 8'hD8: flash_guarded = send_bytes < 8'd4 || flash_address[23];
      8'h02, 8'h32:        flash_guarded = send_bytes < 8'd4 || flash_address[23]
                                           || (send_bytes > 8'd4 && flash_address[23:8] == 16'h7FFF
                                               && flash_page_end);
      default:             flash_guarded = 1'b0;
    endcase
  end

  always_comb begin
    queue_pop = 1'b0;
    case (state)
      COMMAND_IDLE:       queue_pop = queue_valid;
      COMMAND_DATA:       queue_pop = queue_valid;
      COMMAND_FLASH:      queue_pop = queue_valid && flash_payload_ready;
      COMMAND_FLASH_DROP: queue_pop = queue_valid && drop_words != '0;
      default: ;
    endcase
  end

  // Packet words. The flash buffer's word comes last, through a single mux,
  // because its distributed RAM read is already two levels deep.
  logic [31:0] lead_word;

  always_comb begin
    local_valid = state == COMMAND_REPLY || state == COMMAND_FLASH_SEND;
    if (state == COMMAND_REPLY) begin
      // A reply is three words, so its last word is the one with index bit 1
      local_last = word_index[1];
      case (word_index[1:0])
        2'd0:    lead_word = {PKT_REPLY, 17'd0, 11'd2};
        2'd1:    lead_word = {4'd0, tag, 1'd0, status, command_address};
        default: lead_word = result;
      endcase
    end else begin
      local_last = word_index == flash_words;
      lead_word  = {PKT_FLASH, 3'd0, 6'd0, tag, 4'd0, flash_words};
    end
    local_word = state != COMMAND_REPLY && !first_word ? flash_word : lead_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= COMMAND_IDLE;
      op              <= '0;
      tag             <= '0;
      send_bytes      <= '0;
      read_bytes      <= '0;
      status          <= '0;
      result          <= '0;
      timer           <= '0;
      word_index      <= '0;
      first_word      <= 1'b1;
      flash_words     <= '0;
      drop_words      <= '0;
      flash_start     <= 1'b0;
      flash_index     <= '0;
      flash_head_taken <= 1'b0;
      flash_unlocked  <= 1'b0;
      poll_running    <= 1'b0;
      reboot_go       <= 1'b0;
      request         <= 1'b0;
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
      command_sequence <= 1'b0;
    end else begin
      flash_start <= 1'b0;
      reboot_go   <= 1'b0;

      case (state)
        COMMAND_IDLE: begin
          word_index <= '0;
          first_word <= 1'b1;
          if (queue_valid) begin
            op              <= queue_head[31:28];
            tag             <= queue_head[27:20];
            command_address <= queue_head[15:0];
            command_write   <= queue_head[31:28] == OP_WRITE;
            command_data    <= '0;
            send_bytes      <= queue_head[7:0];
            read_bytes      <= queue_head[15:8];
            flash_words     <= 7'((queue_head[15:8] + 9'd3) >> 2);
            drop_words      <= 7'((queue_head[7:0] + 9'd3) >> 2);
            flash_head_taken <= queue_head[7:0] == '0;
            case (queue_head[31:28])
              OP_WRITE, OP_REBOOT: state <= COMMAND_DATA;
              OP_READ:             state <= COMMAND_ISSUE;
              OP_FLASH:            state <= COMMAND_FLASH_CHECK;
              default: ;
            endcase
          end
        end

        COMMAND_DATA: begin
          if (queue_valid) begin
            command_data <= queue_head;
            if (op != OP_REBOOT) begin
              state <= COMMAND_ISSUE;
            end else if (queue_head == REBOOT_KEY) begin
              send_bytes <= 8'd1;
              read_bytes <= 8'd1;
              state      <= COMMAND_REBOOT_POLL;
            end else begin
              state <= COMMAND_IDLE;
            end
          end
        end

        // The flash unlock register is answered here, so that it works with
        // the core in reset and the core never sees it
        COMMAND_ISSUE: begin
          timer <= '0;
          if (command_address == UNLOCK_ADDRESS) begin
            if (command_write)
              flash_unlocked <= command_data == UNLOCK_KEY;
            status <= STATUS_DONE;
            result <= command_write ? '0 : 32'(flash_unlocked);
            state  <= COMMAND_REPLY;
          end else if (!core_running) begin
            status <= STATUS_IN_RESET;
            result <= reset_result;
            state  <= COMMAND_REPLY;
          end else begin
            // The bit flips with the request, after the command words have
            // settled, so a core that takes the new bit also takes them
            request          <= 1'b1;
            command_sequence <= !command_sequence;
            state            <= COMMAND_WAIT;
          end
        end

        COMMAND_WAIT: begin
          timer <= timer + 1'b1;
          if (acknowledge_before && answer_sequence == command_sequence) begin
            status  <= answer_status;
            result  <= answer_data;
            request <= 1'b0;
            timer   <= '0;
            state   <= COMMAND_RELEASE;
          end else if (!core_running || timer == 13'(WAIT_LIMIT - 1)) begin
            status  <= core_running ? STATUS_TIMEOUT : STATUS_IN_RESET;
            result  <= core_running ? '0 : reset_result;
            request <= 1'b0;
            timer   <= '0;
            state   <= COMMAND_RELEASE;
          end
        end

        // The next command waits for the acknowledge to fall, so that a late
        // answer is never taken for the next one
        COMMAND_RELEASE: begin
          timer <= timer + 1'b1;
          if (!acknowledge_seen || !core_running || timer == 13'(WAIT_LIMIT - 1))
            state <= COMMAND_REPLY;
        end

        COMMAND_REPLY: begin
          if (local_ready) begin
            word_index <= word_index + 1'b1;
            first_word <= 1'b0;
            if (local_last)
              state <= COMMAND_IDLE;
          end
        end

        // The first payload word is copied before it is judged, to keep the
        // queue's RAM read out of the guard's adder
        COMMAND_FLASH_CHECK: begin
          if (!flash_head_taken) begin
            if (queue_valid) begin
              command_data     <= queue_head;
              flash_head_taken <= 1'b1;
            end
          end else if (flash_guarded && !flash_unlocked) begin
            status          <= STATUS_REFUSED;
            result          <= {flash_opcode, flash_address};
            command_address <= '0;
            state           <= COMMAND_FLASH_DROP;
          end else begin
            flash_start <= 1'b1;
            state       <= COMMAND_FLASH;
          end
        end

        COMMAND_FLASH_DROP: begin
          if (drop_words == '0)
            state <= COMMAND_REPLY;
          else if (queue_valid)
            drop_words <= drop_words - 1'b1;
        end

        COMMAND_FLASH: begin
          if (flash_done)
            state <= COMMAND_FLASH_SEND;
        end

        // Status reads (05) until the busy bit is clear, then the pulse.
        // Commands behind the reboot wait until the pulse has ended.
        COMMAND_REBOOT_POLL: begin
          flash_index <= '0;
          if (!poll_running) begin
            flash_start  <= 1'b1;
            poll_running <= 1'b1;
          end else if (flash_done) begin
            poll_running <= 1'b0;
            if (!flash_word[0]) begin
              reboot_go <= 1'b1;
              state     <= COMMAND_REBOOT_PULSE;
            end
          end
        end

        COMMAND_REBOOT_PULSE: begin
          if (reboot_n && !reboot_go)
            state <= COMMAND_IDLE;
        end

        // The buffer index trails the word index by one, because the header
        // goes first
        default: begin
          if (local_ready) begin
            word_index  <= word_index + 1'b1;
            first_word  <= 1'b0;
            flash_index <= word_index[5:0];
            if (local_last)
              state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // A status poll sends one byte, so only the low byte of its word is set
  flash_spi flash (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (flash_start),
    .send_bytes    (send_bytes),
    .read_bytes    (read_bytes),
    .done          (flash_done),
    .payload_valid (state == COMMAND_REBOOT_POLL || (queue_valid && state == COMMAND_FLASH)),
    .payload_ready (flash_payload_ready),
    .payload_word  ({queue_head[31:8], state == COMMAND_REBOOT_POLL ? 8'h05 : queue_head[7:0]}),
    .buffer_index  (flash_index),
    .buffer_word   (flash_word),
    .sck           (flash_sck),
    .cs_n          (flash_cs_n),
    .mosi          (flash_mosi),
    .miso          (flash_miso)
  );

  // Reboot
  logic [16:0] reboot_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reboot_n     <= 1'b1;
      reboot_timer <= '0;
    end else if (reboot_go) begin
      reboot_n     <= 1'b0;
      reboot_timer <= 17'(REBOOT_CYCLES - 1);
    end else if (reboot_timer != '0) begin
      reboot_timer <= reboot_timer - 1'b1;
    end else begin
      reboot_n <= 1'b1;
    end
  end

endmodule
