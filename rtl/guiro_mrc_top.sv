// guiro-mrc: two side pipelines, the host link, registers, clocks and resets
//
// The golden build (GOLDEN = 1) leaves out both side pipelines but keeps the
// clocks, the host link, the register bus and the flash transactions, so it
// still answers the host and takes a new image. Its SDRAM pins idle with the
// parts deselected.
module guiro_mrc_top
  import guiro_pkg::*;
#(
  parameter bit GOLDEN     = 1'b0,
  parameter int BAND_SLOTS = LINE_SLOTS
) (
  input  logic        ref_clk,

  input  logic        front_rx_clk,
  input  logic [3:0]  front_rx_data,
  input  logic        back_rx_clk,
  input  logic [3:0]  back_rx_data,

  output logic        front_sdram_clk,
  output logic        front_sdram_cke,
  output logic        front_sdram_cs_n,
  output logic        front_sdram_ras_n,
  output logic        front_sdram_cas_n,
  output logic        front_sdram_we_n,
  output logic [1:0]  front_sdram_ba,
  output logic [12:0] front_sdram_a,
  output logic [3:0]  front_sdram_dqm,
  inout  wire  [31:0] front_sdram_dq,

  output logic        back_sdram_clk,
  output logic        back_sdram_cke,
  output logic        back_sdram_cs_n,
  output logic        back_sdram_ras_n,
  output logic        back_sdram_cas_n,
  output logic        back_sdram_we_n,
  output logic [1:0]  back_sdram_ba,
  output logic [12:0] back_sdram_a,
  output logic [3:0]  back_sdram_dqm,
  inout  wire  [31:0] back_sdram_dq,

  input  logic        ft_clk,
  inout  wire  [31:0] ft_data,
  inout  wire  [3:0]  ft_be,
  input  logic        ft_txe_n,
  input  logic        ft_rxf_n,
  output logic        ft_wr_n,
  output logic        ft_rd_n,
  output logic        ft_oe_n,
  output logic        ft_siwu_n,
  output logic        ft_reset_n,
  inout  wire         ft_wakeup_n,
  inout  wire  [1:0]  ft_gpio,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output logic        programn_out
);

  // Clocks and resets. The names of the clock nets are those of the LPF,
  // which gives each of them its frequency, so the edge clocks are kept as
  // nets of the top level although nothing here reads them.
  logic       core_clk;
  logic       loop_clk;
  logic       sdram_clk;
  logic       sdram_clk_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       front_eclk;
  logic       back_eclk;
  logic       osc_clk;
  logic       ref_rst_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       front_sclk;
  logic       back_sclk;
  logic       front_pll_clk;
  logic       back_pll_clk;
  logic       front_eclk_stop;
  logic       front_divider_rst;
  logic       back_eclk_stop;
  logic       back_divider_rst;
  logic       power_rst_n;
  logic       core_rst_n;
  logic       sdram_rst_n;
  logic       ft_rst_n;
  logic       front_rst_n;
  logic       back_rst_n;
  logic       front_fault;
  logic       back_fault;
  logic       front_good;
  logic       back_good;
  logic       bridge_good;
  logic [3:0] pll_locked;
  logic [7:0] front_edges;
  logic [7:0] back_edges;
  logic [7:0] bridge_edges;
  logic       reference_lost;
  logic       reference_stopped;
  logic       core_restarted;
  logic       restart_ack;

  clock_reset clocks (
    .ref_clk           (ref_clk),
    .front_rx_clk      (front_rx_clk),
    .back_rx_clk       (back_rx_clk),
    .ft_clk            (ft_clk),
    .front_sclk        (front_sclk),
    .back_sclk         (back_sclk),
    .core_clk          (core_clk),
    .loop_clk          (loop_clk),
    .sdram_clk         (sdram_clk),
    .sdram_clk_shift   (sdram_clk_shift),
    .front_pll_clk     (front_pll_clk),
    .back_pll_clk      (back_pll_clk),
    .osc_clk           (osc_clk),
    .front_eclk_stop   (front_eclk_stop),
    .front_divider_rst (front_divider_rst),
    .back_eclk_stop    (back_eclk_stop),
    .back_divider_rst  (back_divider_rst),
    .power_rst_n       (power_rst_n),
    .ref_rst_n         (ref_rst_n),
    .core_rst_n        (core_rst_n),
    .sdram_rst_n       (sdram_rst_n),
    .ft_rst_n          (ft_rst_n),
    .front_rst_n       (front_rst_n),
    .back_rst_n        (back_rst_n),
    .front_fault       (front_fault),
    .back_fault        (back_fault),
    .front_good        (front_good),
    .back_good         (back_good),
    .bridge_good       (bridge_good),
    .pll_locked        (pll_locked),
    .front_edges       (front_edges),
    .back_edges        (back_edges),
    .bridge_edges      (bridge_edges),
    .reference_lost    (reference_lost),
    .reference_stopped (reference_stopped),
    .core_restarted    (core_restarted),
    .restart_ack       (restart_ack)
  );

  // The link's restart count and its record of pages taken by the bridge
  // must live through a bridge reset and a loss of ref_clk, so they have a
  // reset of their own that only configuration asserts
  logic ft_power_rst_n;

  sync_reset ft_power_reset (
    .clk       (ft_clk),
    .request_n (power_rst_n),
    .rst_n     (ft_power_rst_n)
  );

  // Register bus
  reg_req_t    req;
  reg_rsp_t    system_rsp;
  reg_rsp_t    host_rsp;
  reg_rsp_t    front_rsp;
  reg_rsp_t    back_rsp;
  logic        request;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        command_sequence;
  logic        acknowledge;
  logic        reply_sequence;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;
  logic        command_done;

  reg_bus bus (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .request          (request),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_data     (command_data),
    .command_sequence (command_sequence),
    .acknowledge      (acknowledge),
    .reply_sequence   (reply_sequence),
    .reply_status     (reply_status),
    .reply_data       (reply_data),
    .req              (req),
    .rsp              (system_rsp | host_rsp | front_rsp | back_rsp),
    .command_done     (command_done)
  );

  regs_system #(.GOLDEN(GOLDEN)) system_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req            (req),
    .rsp            (system_rsp),
    .front_good     (front_good),
    .back_good      (back_good),
    .bridge_good    (bridge_good),
    .pll_locked     (pll_locked),
    .core_restarted (core_restarted),
    .reference_lost (reference_lost),
    .front_edges    (front_edges),
    .back_edges     (back_edges),
    .bridge_edges   (bridge_edges)
  );

  // Host link
  logic [1:0]  side_valid;
  logic [1:0]  side_ready;
  logic [31:0] side_word [2];
  logic [1:0]  side_first;
  logic [1:0]  soft_request;
  logic [1:0]  quiet;
  logic [1:0]  page_taken;
  logic        link_up;
  logic        link_lost;
  logic [1:0]  packet_queued;
  logic [1:0]  soft_page_ended;
  logic [31:0] pin_data;
  logic        pin_drive;
  logic        pin_wr_n;
  logic        pin_rd_n;
  logic        pin_oe_n;
  logic [31:0] pin_data_in;
  logic        pin_txe_n;
  logic        pin_rxf_n;
  logic        flash_sck;
  logic        reboot_n;

  host_link link (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .side_valid       (side_valid),
    .side_ready       (side_ready),
    .side_word        (side_word),
    .side_first       (side_first),
    .soft_request     (soft_request),
    .quiet            (quiet),
    .page_taken       (page_taken),
    .link_up          (link_up),
    .link_lost        (link_lost),
    .packet_queued    (packet_queued),
    .soft_page_ended  (soft_page_ended),
    .request          (request),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_data     (command_data),
    .command_sequence (command_sequence),
    .acknowledge      (acknowledge),
    .reply_sequence   (reply_sequence),
    .reply_status     (reply_status),
    .reply_data       (reply_data),
    .ft_clk           (ft_clk),
    .ft_rst_n         (ft_rst_n),
    .ft_power_rst_n   (ft_power_rst_n),
    .core_restarted   (core_restarted),
    .restart_ack      (restart_ack),
    .reference_stopped (reference_stopped),
    .pin_data         (pin_data),
    .pin_drive        (pin_drive),
    .pin_wr_n         (pin_wr_n),
    .pin_rd_n         (pin_rd_n),
    .pin_oe_n         (pin_oe_n),
    .pin_data_in      (pin_data_in),
    .pin_txe_n        (pin_txe_n),
    .pin_rxf_n        (pin_rxf_n),
    .flash_sck        (flash_sck),
    .flash_cs_n       (flash_cs_n),
    .flash_mosi       (flash_mosi),
    .flash_miso       (flash_miso),
    .reboot_n         (reboot_n)
  );

  regs_host host_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .req             (req),
    .rsp             (host_rsp),
    .link_up         (link_up),
    .link_lost       (link_lost),
    .packet_queued   (packet_queued),
    .soft_page_ended (soft_page_ended),
    .command_done    (command_done)
  );

  host_pins bridge_pins (
    .ft_clk      (ft_clk),
    .rst_n       (ft_rst_n),
    .pin_data    (pin_data),
    .pin_drive   (pin_drive),
    .pin_wr_n    (pin_wr_n),
    .pin_rd_n    (pin_rd_n),
    .pin_oe_n    (pin_oe_n),
    .pin_data_in (pin_data_in),
    .pin_txe_n   (pin_txe_n),
    .pin_rxf_n   (pin_rxf_n),
    .ft_data     (ft_data),
    .ft_be       (ft_be),
    .ft_txe_n    (ft_txe_n),
    .ft_rxf_n    (ft_rxf_n),
    .ft_wr_n     (ft_wr_n),
    .ft_rd_n     (ft_rd_n),
    .ft_oe_n     (ft_oe_n),
    .ft_wakeup_n (ft_wakeup_n),
    .ft_gpio     (ft_gpio)
  );

  assign ft_siwu_n  = 1'b1;
  // The bridge is reset at configuration only, so that it can still tell
  // the host about a loss of ref_clk
  assign ft_reset_n = power_rst_n;

  // Flash and reboot. The flash clock leaves on the configuration clock pin.
  USRMCLK flash_clock (
    .USRMCLKI  (flash_sck),
    .USRMCLKTS (1'b0)
  );

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;
  assign programn_out = reboot_n;

  // Side pipelines
  if (GOLDEN) begin : g_golden
    assign front_rsp    = '0;
    assign back_rsp     = '0;
    assign side_valid   = '0;
    assign side_word[0] = '0;
    assign side_word[1] = '0;
    assign side_first   = '0;
    assign soft_request = '0;
    assign page_taken   = '0;
    assign front_eclk   = 1'b0;
    assign front_sclk   = 1'b0;
    assign back_eclk    = 1'b0;
    assign back_sclk    = 1'b0;

    assign front_sdram_clk   = 1'b0;
    assign front_sdram_cke   = 1'b0;
    assign front_sdram_cs_n  = 1'b1;
    assign front_sdram_ras_n = 1'b1;
    assign front_sdram_cas_n = 1'b1;
    assign front_sdram_we_n  = 1'b1;
    assign front_sdram_ba    = '0;
    assign front_sdram_a     = '0;
    assign front_sdram_dqm   = '1;
    assign front_sdram_dq    = 'z;
    assign back_sdram_clk    = 1'b0;
    assign back_sdram_cke    = 1'b0;
    assign back_sdram_cs_n   = 1'b1;
    assign back_sdram_ras_n  = 1'b1;
    assign back_sdram_cas_n  = 1'b1;
    assign back_sdram_we_n   = 1'b1;
    assign back_sdram_ba     = '0;
    assign back_sdram_a      = '0;
    assign back_sdram_dqm    = '1;
    assign back_sdram_dq     = 'z;
  end else begin : g_sides
    side_pipeline #(.SIDE(1'b0), .BAND_SLOTS(BAND_SLOTS)) front (
      .clk             (core_clk),
      .loop_clk        (loop_clk),
      .rst_n           (core_rst_n),
      .req             (req),
      .rsp             (front_rsp),
      .packet_valid    (side_valid[0]),
      .packet_ready    (side_ready[0]),
      .packet_word     (side_word[0]),
      .packet_first    (side_first[0]),
      .soft_request    (soft_request[0]),
      .quiet           (quiet[0]),
      .page_taken      (page_taken[0]),
      .pll_clk         (front_pll_clk),
      .eclk_stop       (front_eclk_stop),
      .divider_rst     (front_divider_rst),
      .rx_data         (front_rx_data),
      .sensor_rst_n    (front_rst_n),
      .clock_fault     (front_fault),
      .eclk            (front_eclk),
      .sclk            (front_sclk),
      .sdram_clk       (sdram_clk),
      .sdram_clk_shift (sdram_clk_shift),
      .sdram_rst_n     (sdram_rst_n),
      .sdram_clk_out   (front_sdram_clk),
      .sdram_cke       (front_sdram_cke),
      .sdram_cs_n      (front_sdram_cs_n),
      .sdram_ras_n     (front_sdram_ras_n),
      .sdram_cas_n     (front_sdram_cas_n),
      .sdram_we_n      (front_sdram_we_n),
      .sdram_ba        (front_sdram_ba),
      .sdram_a         (front_sdram_a),
      .sdram_dqm       (front_sdram_dqm),
      .sdram_dq        (front_sdram_dq)
    );

    side_pipeline #(.SIDE(1'b1), .BAND_SLOTS(BAND_SLOTS)) back (
      .clk             (core_clk),
      .loop_clk        (loop_clk),
      .rst_n           (core_rst_n),
      .req             (req),
      .rsp             (back_rsp),
      .packet_valid    (side_valid[1]),
      .packet_ready    (side_ready[1]),
      .packet_word     (side_word[1]),
      .packet_first    (side_first[1]),
      .soft_request    (soft_request[1]),
      .quiet           (quiet[1]),
      .page_taken      (page_taken[1]),
      .pll_clk         (back_pll_clk),
      .eclk_stop       (back_eclk_stop),
      .divider_rst     (back_divider_rst),
      .rx_data         (back_rx_data),
      .sensor_rst_n    (back_rst_n),
      .clock_fault     (back_fault),
      .eclk            (back_eclk),
      .sclk            (back_sclk),
      .sdram_clk       (sdram_clk),
      .sdram_clk_shift (sdram_clk_shift),
      .sdram_rst_n     (sdram_rst_n),
      .sdram_clk_out   (back_sdram_clk),
      .sdram_cke       (back_sdram_cke),
      .sdram_cs_n      (back_sdram_cs_n),
      .sdram_ras_n     (back_sdram_ras_n),
      .sdram_cas_n     (back_sdram_cas_n),
      .sdram_we_n      (back_sdram_we_n),
      .sdram_ba        (back_sdram_ba),
      .sdram_a         (back_sdram_a),
      .sdram_dqm       (back_sdram_dqm),
      .sdram_dq        (back_sdram_dq)
    );
  end

endmodule
