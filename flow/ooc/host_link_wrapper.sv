// Host link for out-of-context runs, with fabric flops in place of the bridge's I/O registers
module host_link_wrapper
  import guiro_pkg::*;
(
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

  output logic        request,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  output logic        command_sequence,
  input  logic        acknowledge,
  input  logic        reply_sequence,
  input  logic [1:0]  reply_status,
  input  logic [31:0] reply_data,

  input  logic        ft_clk,
  input  logic        ft_rst_n,
  input  logic        ft_power_rst_n,

  input  logic        core_restarted,
  output logic        restart_ack,
  input  logic        reference_stopped,

  output logic [31:0] ft_data_out,
  output logic        ft_drive,
  output logic        ft_wr_n,
  output logic        ft_rd_n,
  output logic        ft_oe_n,
  input  logic [31:0] ft_data_in,
  input  logic        ft_txe_n,
  input  logic        ft_rxf_n,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reboot_n
);

  logic [31:0] pin_data;
  logic        pin_drive;
  logic        pin_wr_n;
  logic        pin_rd_n;
  logic        pin_oe_n;
  logic [31:0] pin_data_in;
  logic        pin_txe_n;
  logic        pin_rxf_n;
  logic        pin_sck;
  logic        pin_cs_n;
  logic        pin_mosi;
  logic        pin_miso;
  logic        pin_reboot_n;

  host_link link (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .side_valid        (side_valid),
    .side_ready        (side_ready),
    .side_word         (side_word),
    .side_first        (side_first),
    .soft_request      (soft_request),
    .quiet             (quiet),
    .page_taken        (page_taken),
    .link_up           (link_up),
    .link_lost         (link_lost),
    .packet_queued     (packet_queued),
    .soft_page_ended   (soft_page_ended),
    .request           (request),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_data      (command_data),
    .command_sequence  (command_sequence),
    .acknowledge       (acknowledge),
    .reply_sequence    (reply_sequence),
    .reply_status      (reply_status),
    .reply_data        (reply_data),
    .ft_clk            (ft_clk),
    .ft_rst_n          (ft_rst_n),
    .ft_power_rst_n    (ft_power_rst_n),
    .core_restarted    (core_restarted),
    .restart_ack       (restart_ack),
    .reference_stopped (reference_stopped),
    .pin_data          (pin_data),
    .pin_drive         (pin_drive),
    .pin_wr_n          (pin_wr_n),
    .pin_rd_n          (pin_rd_n),
    .pin_oe_n          (pin_oe_n),
    .pin_data_in       (pin_data_in),
    .pin_txe_n         (pin_txe_n),
    .pin_rxf_n         (pin_rxf_n),
    .flash_sck         (pin_sck),
    .flash_cs_n        (pin_cs_n),
    .flash_mosi        (pin_mosi),
    .flash_miso        (pin_miso),
    .reboot_n          (pin_reboot_n)
  );

  // Stand-ins for the I/O registers of host_pins and the flash pins
  always_ff @(posedge ft_clk) begin
    ft_data_out <= pin_data;
    ft_drive    <= pin_drive;
    ft_wr_n     <= pin_wr_n;
    ft_rd_n     <= pin_rd_n;
    ft_oe_n     <= pin_oe_n;
    pin_data_in <= ft_data_in;
    pin_txe_n   <= ft_txe_n;
    pin_rxf_n   <= ft_rxf_n;
    flash_sck   <= pin_sck;
    flash_cs_n  <= pin_cs_n;
    flash_mosi  <= pin_mosi;
    pin_miso    <= flash_miso;
    reboot_n    <= pin_reboot_n;
  end

endmodule
