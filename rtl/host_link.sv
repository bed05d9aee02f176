// Host link: the two sides' packet queues, the bridge bus and the commands
//
// Each side's packets cross from core_clk to ft_clk in a 512-word
// asynchronous FIFO. In ft_clk the scheduler orders them with the link's own
// packets, the port moves words over the bridge, and the command unit carries
// out what the host sends. Register commands leave here as a request and
// acknowledge handshake toward the register bus in core_clk. While ref_clk is
// lost the core is held in reset but ft_clk runs on, so the link ends the
// open pages and answers commands by itself.
module host_link
  import guiro_pkg::*;
(
  // Core domain
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [1:0]  side_valid,
  output logic [1:0]  side_ready,
  input  logic [31:0] side_word [2],
  input  logic [1:0]  side_first,
  input  logic [1:0]  soft_request,
  output logic [1:0]  quiet,
  input  logic [1:0]  page_taken,

  output logic        link_up,
  output logic        link_lost,
  output logic [1:0]  packet_queued,
  output logic [1:0]  soft_page_ended,

  // Register handshake toward core_clk
  output logic        request,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  output logic        command_sequence,
  input  logic        acknowledge,
  input  logic        reply_sequence,
  input  logic [1:0]  reply_status,
  input  logic [31:0] reply_data,

  // Bridge domain
  input  logic        ft_clk,
  input  logic        ft_rst_n,
  input  logic        ft_power_rst_n,

  input  logic        core_restarted,
  output logic        restart_ack,
  input  logic        reference_stopped,

  output logic [31:0] pin_data,
  output logic        pin_drive,
  output logic        pin_wr_n,
  output logic        pin_rd_n,
  output logic        pin_oe_n,
  input  logic [31:0] pin_data_in,
  input  logic        pin_txe_n,
  input  logic        pin_rxf_n,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reboot_n
);

  // Bridge reset, seen in core_clk
  logic link_before;

  sync_level link_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .level  (ft_rst_n),
    .synced (link_up)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_before <= 1'b0;
      link_lost   <= 1'b0;
    end else begin
      link_before <= link_up;
      link_lost   <= link_before && !link_up;
    end
  end

  // Lost reference clock, from the oscillator's watch
  logic reference_down;

  sync_level reference_sync (
    .clk    (ft_clk),
    .rst_n  (ft_rst_n),
    .level  (reference_stopped),
    .synced (reference_down)
  );

  // Side queues
  logic [1:0]  fifo_push_valid;
  logic [1:0]  fifo_push_ready;
  logic [31:0] fifo_push_word [2];
  logic [1:0]  fifo_valid;
  logic [1:0]  fifo_ready;
  logic [31:0] fifo_word [2];
  logic [1:0]  fifo_running;
  logic [1:0]  head_valid;
  logic [1:0]  head_ready;
  logic [31:0] head_word [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    /* verilator lint_off UNUSEDSIGNAL */
    // The writer stops on ready alone, so the fill level is not needed
    logic [9:0] free;
    /* verilator lint_on UNUSEDSIGNAL */

    host_side_writer #(.SIDE(s[0])) writer (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .link_up         (link_up),
      .soft_request    (soft_request[s]),
      .quiet           (quiet[s]),
      .page_taken      (page_taken[s]),
      .in_valid        (side_valid[s]),
      .in_ready        (side_ready[s]),
      .in_word         (side_word[s]),
      .in_first        (side_first[s]),
      .fifo_valid      (fifo_push_valid[s]),
      .fifo_ready      (fifo_push_ready[s]),
      .fifo_word       (fifo_push_word[s]),
      .packet_queued   (packet_queued[s]),
      .soft_page_ended (soft_page_ended[s])
    );

    async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) queue (
      .write_clk    (core_clk),
      .write_rst_n  (core_rst_n),
      .write_valid  (fifo_push_valid[s]),
      .write_ready  (fifo_push_ready[s]),
      .write_data   (fifo_push_word[s]),
      .write_free   (free),
      .read_clk     (ft_clk),
      .read_rst_n   (ft_rst_n),
      .read_valid   (fifo_valid[s]),
      .read_ready   (fifo_ready[s]),
      .read_data    (fifo_word[s]),
      .read_running (fifo_running[s])
    );

    // The block RAM's clock to output takes two thirds of an ft_clk cycle,
    // so its word goes straight into a register with nothing in between, the
    // output register of the block RAM that Yosys does not map. Its enable
    // comes from flops alone, because the slice behind it is ready whenever
    // its skid entry is empty. A core reset empties both with the FIFO.
    logic        stage_valid;
    logic        stage_load;
    logic        stage_ready;
    logic [31:0] stage_word;

    assign stage_load    = !stage_valid || stage_ready;
    assign fifo_ready[s] = stage_load;

    always_ff @(posedge ft_clk or negedge ft_rst_n) begin
      if (!ft_rst_n)
        stage_valid <= 1'b0;
      else if (!fifo_running[s])
        stage_valid <= 1'b0;
      else if (stage_load)
        stage_valid <= fifo_valid[s];
    end

    always_ff @(posedge ft_clk) begin
      if (stage_load)
        stage_word <= fifo_word[s];
    end

    host_slice #(.WIDTH(32)) head (
      .clk       (ft_clk),
      .rst_n     (ft_rst_n),
      .flush     (!fifo_running[s]),
      .in_valid  (stage_valid),
      .in_ready  (stage_ready),
      .in_data   (stage_word),
      .out_valid (head_valid[s]),
      .out_ready (head_ready[s]),
      .out_data  (head_word[s])
    );
  end

  // Bridge side
  logic        local_valid;
  logic        local_ready;
  logic [31:0] local_word;
  logic        local_last;
  logic        reply_valid;
  logic        reply_ready;
  logic [31:0] reply_word;
  logic        reply_last;
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_word;
  logic [4:0]  tx_event;
  logic        port_valid;
  logic        port_ready;
  logic [31:0] port_word;
  logic [4:0]  port_event;
  logic        commit_valid;
  logic [4:0]  commit_event;
  logic        rx_valid;
  logic [31:0] rx_word;
  logic        rx_room;

  host_slice #(.WIDTH(33)) local_slice (
    .clk       (ft_clk),
    .rst_n     (ft_rst_n),
    .flush     (1'b0),
    .in_valid  (reply_valid),
    .in_ready  (reply_ready),
    .in_data   ({reply_last, reply_word}),
    .out_valid (local_valid),
    .out_ready (local_ready),
    .out_data  ({local_last, local_word})
  );

  host_scheduler scheduler (
    .clk            (ft_clk),
    .rst_n          (ft_rst_n),
    .power_rst_n    (ft_power_rst_n),
    .side_valid     (head_valid),
    .side_ready     (head_ready),
    .side_word      (head_word),
    .side_running   (fifo_running),
    .local_valid    (local_valid),
    .local_ready    (local_ready),
    .local_word     (local_word),
    .local_last     (local_last),
    .core_restarted (core_restarted),
    .reference_down (reference_down),
    .restart_ack    (restart_ack),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_word        (tx_word),
    .tx_event       (tx_event),
    .commit_valid   (commit_valid),
    .commit_event   (commit_event)
  );

  host_slice #(.WIDTH(37)) tx_slice (
    .clk       (ft_clk),
    .rst_n     (ft_rst_n),
    .flush     (1'b0),
    .in_valid  (tx_valid),
    .in_ready  (tx_ready),
    .in_data   ({tx_event, tx_word}),
    .out_valid (port_valid),
    .out_ready (port_ready),
    .out_data  ({port_event, port_word})
  );

  host_port port (
    .clk          (ft_clk),
    .rst_n        (ft_rst_n),
    .power_rst_n  (ft_power_rst_n),
    .tx_valid     (port_valid),
    .tx_ready     (port_ready),
    .tx_word      (port_word),
    .tx_event     (port_event),
    .commit_valid (commit_valid),
    .commit_event (commit_event),
    .rx_valid     (rx_valid),
    .rx_word      (rx_word),
    .rx_room      (rx_room),
    .pin_data     (pin_data),
    .pin_drive    (pin_drive),
    .pin_wr_n     (pin_wr_n),
    .pin_rd_n     (pin_rd_n),
    .pin_oe_n     (pin_oe_n),
    .pin_data_in  (pin_data_in),
    .pin_txe_n    (pin_txe_n),
    .pin_rxf_n    (pin_rxf_n)
  );

  host_command command (
    .clk              (ft_clk),
    .rst_n            (ft_rst_n),
    .rx_valid         (rx_valid),
    .rx_word          (rx_word),
    .rx_room          (rx_room),
    .core_running     (&fifo_running),
    .reference_down   (reference_down),
    .request          (request),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_data     (command_data),
    .command_sequence (command_sequence),
    .acknowledge      (acknowledge),
    .reply_sequence   (reply_sequence),
    .reply_status     (reply_status),
    .reply_data       (reply_data),
    .local_valid      (reply_valid),
    .local_ready      (reply_ready),
    .local_word       (reply_word),
    .local_last       (reply_last),
    .flash_sck        (flash_sck),
    .flash_cs_n       (flash_cs_n),
    .flash_mosi       (flash_mosi),
    .flash_miso       (flash_miso),
    .reboot_n         (reboot_n)
  );

endmodule
