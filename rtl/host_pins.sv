// I/O cells of the USB FIFO bridge
//
// Every bridge output leaves from an output register, and every input passes
// an input delay cell (SCLK_ZEROHOLD) into an input register, all on ft_clk,
// so the pin timing is that of the I/O budget. The data bus enable comes
// from a fabric flop that changes a cycle ahead of the first word of a write
// run, because nextpnr does not pack it into the I/O cells' tristate register.
module host_pins (
  input  logic        ft_clk,
  input  logic        rst_n,

  input  logic [31:0] pin_data,
  input  logic        pin_drive,
  input  logic        pin_wr_n,
  input  logic        pin_rd_n,
  input  logic        pin_oe_n,
  output logic [31:0] pin_data_in,
  output logic        pin_txe_n,
  output logic        pin_rxf_n,

  inout  wire  [31:0] ft_data,
  inout  wire  [3:0]  ft_be,
  input  logic        ft_txe_n,
  input  logic        ft_rxf_n,
  output logic        ft_wr_n,
  output logic        ft_rd_n,
  output logic        ft_oe_n,
  inout  wire         ft_wakeup_n,
  inout  wire  [1:0]  ft_gpio
);

  // Bus enable. pin_drive rises with the first word, too late for the slow
  // turn-on of the pad drivers, so the bus is also taken in the last idle
  // cycle before the write state. That is the second cycle with pin_oe_n
  // high after a read, or the first cycle after reset, as the port runs
  // them. The bridge then has a whole cycle after ft_oe_n rises to let go.
  logic release_bus;
  logic oe_high_before;
  logic oe_high_earlier;
  logic take_bus;

  assign take_bus = pin_drive || (pin_oe_n && oe_high_before && !oe_high_earlier);

  always_ff @(posedge ft_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_bus     <= 1'b1;
      oe_high_before  <= 1'b1;
      oe_high_earlier <= 1'b0;
    end else begin
      release_bus     <= !take_bus;
      oe_high_before  <= pin_oe_n;
      oe_high_earlier <= oe_high_before;
    end
  end

  // Data bus
  for (genvar i = 0; i < 32; i++) begin : g_data
    logic out_bit;
    logic in_bit;
    logic delayed_bit;

    ODDRX1F data_out (.SCLK(ft_clk), .RST(1'b0), .D0(pin_data[i]), .D1(pin_data[i]), .Q(out_bit));
    BB data_pad (.I(out_bit), .T(release_bus), .O(in_bit), .B(ft_data[i]));
    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) data_delay (.A(in_bit), .Z(delayed_bit));
    /* verilator lint_off PINCONNECTEMPTY */
    // The falling-edge half of the input register is not used
    IDDRX1F data_in (.SCLK(ft_clk), .RST(1'b0), .D(delayed_bit), .Q0(pin_data_in[i]), .Q1());
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Byte enables are driven as 1111 with the data, and not read
  for (genvar i = 0; i < 4; i++) begin : g_enable
    logic out_bit;
    /* verilator lint_off UNUSEDSIGNAL */
    // The bridge's byte enables on a read carry nothing that we use
    logic in_bit;
    /* verilator lint_on UNUSEDSIGNAL */

    ODDRX1F enable_out (.SCLK(ft_clk), .RST(1'b0), .D0(1'b1), .D1(1'b1), .Q(out_bit));
    BB enable_pad (.I(out_bit), .T(release_bus), .O(in_bit), .B(ft_be[i]));
  end

  // Strobes. The bridge clock stops before a bridge reset and comes back
  // while the link is still in reset, so a strobe register that held its
  // last value would write or read one word at the first edge with nobody
  // behind it. The reset therefore presets all three to their idle level.
  logic strobe_preset;

  assign strobe_preset = !rst_n;

  OFS1P3BX write_out (.SCLK(ft_clk), .SP(1'b1), .PD(strobe_preset), .D(pin_wr_n), .Q(ft_wr_n));
  OFS1P3BX read_out (.SCLK(ft_clk), .SP(1'b1), .PD(strobe_preset), .D(pin_rd_n), .Q(ft_rd_n));
  OFS1P3BX enable_out (.SCLK(ft_clk), .SP(1'b1), .PD(strobe_preset), .D(pin_oe_n), .Q(ft_oe_n));

  // Status inputs
  logic txe_delayed;
  logic rxf_delayed;

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) txe_delay (.A(ft_txe_n), .Z(txe_delayed));
  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) rxf_delay (.A(ft_rxf_n), .Z(rxf_delayed));

  /* verilator lint_off PINCONNECTEMPTY */
  IDDRX1F txe_in (.SCLK(ft_clk), .RST(1'b0), .D(txe_delayed), .Q0(pin_txe_n), .Q1());
  IDDRX1F rxf_in (.SCLK(ft_clk), .RST(1'b0), .D(rxf_delayed), .Q0(pin_rxf_n), .Q1());
  /* verilator lint_on PINCONNECTEMPTY */

  // Pins that we never drive
  /* verilator lint_off PINCONNECTEMPTY */
  BB wakeup_pad (.I(1'b0), .T(1'b1), .O(), .B(ft_wakeup_n));

  for (genvar i = 0; i < 2; i++) begin : g_gpio
    BB gpio_pad (.I(1'b0), .T(1'b1), .O(), .B(ft_gpio[i]));
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
