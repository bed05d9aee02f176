# Bad case: master SPI port left enabled after configuration.
# Expect 1 error: SYSCONFIG MASTER_SPI_PORT must be DISABLE

SYSCONFIG MASTER_SPI_PORT=ENABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE CONFIG_IOVOLTAGE=3.3;

# Reference clock and core
FREQUENCY PORT "ref_clk" 25 MHz;
FREQUENCY NET "core_clk" 90 MHz;
FREQUENCY NET "loop_clk" 78.75 MHz;
FREQUENCY NET "osc_clk" 11.2 MHz;
LOCATE COMP "ref_clk"            SITE "W25";  IOBUF PORT "ref_clk"            IO_TYPE=LVCMOS33;

# Front sensor
FREQUENCY PORT "front_rx_clk" 40 MHz;
FREQUENCY NET "front_eclk" 140 MHz;
FREQUENCY NET "front_sclk" 40 MHz;
LOCATE COMP "front_rx_clk"       SITE "C2";   IOBUF PORT "front_rx_clk"       IO_TYPE=LVDS;
LOCATE COMP "front_rx_data[0]"   SITE "D4";   IOBUF PORT "front_rx_data[0]"   IO_TYPE=LVDS;
LOCATE COMP "front_rx_data[1]"   SITE "D2";   IOBUF PORT "front_rx_data[1]"   IO_TYPE=LVDS;
LOCATE COMP "front_rx_data[2]"   SITE "F2";   IOBUF PORT "front_rx_data[2]"   IO_TYPE=LVDS;
LOCATE COMP "front_rx_data[3]"   SITE "F5";   IOBUF PORT "front_rx_data[3]"   IO_TYPE=LVDS;

# Back sensor
FREQUENCY PORT "back_rx_clk" 40 MHz;
FREQUENCY NET "back_eclk" 140 MHz;
FREQUENCY NET "back_sclk" 40 MHz;
LOCATE COMP "back_rx_clk"        SITE "C25";  IOBUF PORT "back_rx_clk"        IO_TYPE=LVDS;
LOCATE COMP "back_rx_data[0]"    SITE "D23";  IOBUF PORT "back_rx_data[0]"    IO_TYPE=LVDS;
LOCATE COMP "back_rx_data[1]"    SITE "D25";  IOBUF PORT "back_rx_data[1]"    IO_TYPE=LVDS;
LOCATE COMP "back_rx_data[2]"    SITE "F25";  IOBUF PORT "back_rx_data[2]"    IO_TYPE=LVDS;
LOCATE COMP "back_rx_data[3]"    SITE "F22";  IOBUF PORT "back_rx_data[3]"    IO_TYPE=LVDS;

# SDRAM clocks
FREQUENCY NET "sdram_clk" 133.33 MHz;
FREQUENCY NET "sdram_clk_shift" 133.33 MHz;

# Front SDRAM
LOCATE COMP "front_sdram_clk"    SITE "B4";   IOBUF PORT "front_sdram_clk"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_cke"    SITE "A4";   IOBUF PORT "front_sdram_cke"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_cs_n"   SITE "D5";   IOBUF PORT "front_sdram_cs_n"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_ras_n"  SITE "C5";   IOBUF PORT "front_sdram_ras_n"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_cas_n"  SITE "E6";   IOBUF PORT "front_sdram_cas_n"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_we_n"   SITE "D6";   IOBUF PORT "front_sdram_we_n"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_ba[0]"  SITE "C6";   IOBUF PORT "front_sdram_ba[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_ba[1]"  SITE "B6";   IOBUF PORT "front_sdram_ba[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[0]"   SITE "A5";   IOBUF PORT "front_sdram_a[0]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[1]"   SITE "A6";   IOBUF PORT "front_sdram_a[1]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[2]"   SITE "A8";   IOBUF PORT "front_sdram_a[2]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[3]"   SITE "A9";   IOBUF PORT "front_sdram_a[3]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[4]"   SITE "B8";   IOBUF PORT "front_sdram_a[4]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[5]"   SITE "C8";   IOBUF PORT "front_sdram_a[5]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[6]"   SITE "E8";   IOBUF PORT "front_sdram_a[6]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[7]"   SITE "D8";   IOBUF PORT "front_sdram_a[7]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[8]"   SITE "D9";   IOBUF PORT "front_sdram_a[8]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[9]"   SITE "C9";   IOBUF PORT "front_sdram_a[9]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[10]"  SITE "E10";  IOBUF PORT "front_sdram_a[10]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[11]"  SITE "D10";  IOBUF PORT "front_sdram_a[11]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_a[12]"  SITE "C10";  IOBUF PORT "front_sdram_a[12]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dqm[0]" SITE "D16";  IOBUF PORT "front_sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dqm[1]" SITE "E17";  IOBUF PORT "front_sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dqm[2]" SITE "A21";  IOBUF PORT "front_sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dqm[3]" SITE "B23";  IOBUF PORT "front_sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[0]"  SITE "E13";  IOBUF PORT "front_sdram_dq[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[1]"  SITE "E14";  IOBUF PORT "front_sdram_dq[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[2]"  SITE "D13";  IOBUF PORT "front_sdram_dq[2]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[3]"  SITE "D14";  IOBUF PORT "front_sdram_dq[3]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[4]"  SITE "B13";  IOBUF PORT "front_sdram_dq[4]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[5]"  SITE "B14";  IOBUF PORT "front_sdram_dq[5]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[6]"  SITE "A14";  IOBUF PORT "front_sdram_dq[6]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[7]"  SITE "A15";  IOBUF PORT "front_sdram_dq[7]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[8]"  SITE "E16";  IOBUF PORT "front_sdram_dq[8]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[9]"  SITE "B16";  IOBUF PORT "front_sdram_dq[9]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[10]" SITE "C16";  IOBUF PORT "front_sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[11]" SITE "A16";  IOBUF PORT "front_sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[12]" SITE "A17";  IOBUF PORT "front_sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[13]" SITE "B17";  IOBUF PORT "front_sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[14]" SITE "C17";  IOBUF PORT "front_sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[15]" SITE "D17";  IOBUF PORT "front_sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[16]" SITE "C18";  IOBUF PORT "front_sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[17]" SITE "D18";  IOBUF PORT "front_sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[18]" SITE "E19";  IOBUF PORT "front_sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[19]" SITE "D19";  IOBUF PORT "front_sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[20]" SITE "C19";  IOBUF PORT "front_sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[21]" SITE "B19";  IOBUF PORT "front_sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[22]" SITE "A18";  IOBUF PORT "front_sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[23]" SITE "A19";  IOBUF PORT "front_sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[24]" SITE "A22";  IOBUF PORT "front_sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[25]" SITE "B21";  IOBUF PORT "front_sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[26]" SITE "C21";  IOBUF PORT "front_sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[27]" SITE "D21";  IOBUF PORT "front_sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[28]" SITE "E21";  IOBUF PORT "front_sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[29]" SITE "C22";  IOBUF PORT "front_sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[30]" SITE "D22";  IOBUF PORT "front_sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "front_sdram_dq[31]" SITE "A23";  IOBUF PORT "front_sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# Back SDRAM
LOCATE COMP "back_sdram_clk"     SITE "AA22"; IOBUF PORT "back_sdram_clk"     IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_cke"     SITE "AA23"; IOBUF PORT "back_sdram_cke"     IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_cs_n"    SITE "AB24"; IOBUF PORT "back_sdram_cs_n"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_ras_n"   SITE "AA24"; IOBUF PORT "back_sdram_ras_n"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_cas_n"   SITE "AB25"; IOBUF PORT "back_sdram_cas_n"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_we_n"    SITE "AA25"; IOBUF PORT "back_sdram_we_n"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_ba[0]"   SITE "AE25"; IOBUF PORT "back_sdram_ba[0]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_ba[1]"   SITE "AD25"; IOBUF PORT "back_sdram_ba[1]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[0]"    SITE "AF25"; IOBUF PORT "back_sdram_a[0]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[1]"    SITE "AE26"; IOBUF PORT "back_sdram_a[1]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[2]"    SITE "AD26"; IOBUF PORT "back_sdram_a[2]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[3]"    SITE "AC26"; IOBUF PORT "back_sdram_a[3]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[4]"    SITE "AB26"; IOBUF PORT "back_sdram_a[4]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[5]"    SITE "AA26"; IOBUF PORT "back_sdram_a[5]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[6]"    SITE "V24";  IOBUF PORT "back_sdram_a[6]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[7]"    SITE "W26";  IOBUF PORT "back_sdram_a[7]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[8]"    SITE "V26";  IOBUF PORT "back_sdram_a[8]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[9]"    SITE "U25";  IOBUF PORT "back_sdram_a[9]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[10]"   SITE "U26";  IOBUF PORT "back_sdram_a[10]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[11]"   SITE "T26";  IOBUF PORT "back_sdram_a[11]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_a[12]"   SITE "P25";  IOBUF PORT "back_sdram_a[12]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dqm[0]"  SITE "V21";  IOBUF PORT "back_sdram_dqm[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dqm[1]"  SITE "R21";  IOBUF PORT "back_sdram_dqm[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dqm[2]"  SITE "M24";  IOBUF PORT "back_sdram_dqm[2]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dqm[3]"  SITE "H24";  IOBUF PORT "back_sdram_dqm[3]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[0]"   SITE "P26";  IOBUF PORT "back_sdram_dq[0]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[1]"   SITE "T25";  IOBUF PORT "back_sdram_dq[1]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[2]"   SITE "R26";  IOBUF PORT "back_sdram_dq[2]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[3]"   SITE "T24";  IOBUF PORT "back_sdram_dq[3]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[4]"   SITE "U24";  IOBUF PORT "back_sdram_dq[4]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[5]"   SITE "R24";  IOBUF PORT "back_sdram_dq[5]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[6]"   SITE "P24";  IOBUF PORT "back_sdram_dq[6]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[7]"   SITE "W23";  IOBUF PORT "back_sdram_dq[7]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[8]"   SITE "W22";  IOBUF PORT "back_sdram_dq[8]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[9]"   SITE "W21";  IOBUF PORT "back_sdram_dq[9]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[10]"  SITE "V23";  IOBUF PORT "back_sdram_dq[10]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[11]"  SITE "U22";  IOBUF PORT "back_sdram_dq[11]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[12]"  SITE "U21";  IOBUF PORT "back_sdram_dq[12]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[13]"  SITE "U23";  IOBUF PORT "back_sdram_dq[13]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[14]"  SITE "R23";  IOBUF PORT "back_sdram_dq[14]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[15]"  SITE "T22";  IOBUF PORT "back_sdram_dq[15]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[16]"  SITE "T23";  IOBUF PORT "back_sdram_dq[16]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[17]"  SITE "P23";  IOBUF PORT "back_sdram_dq[17]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[18]"  SITE "P22";  IOBUF PORT "back_sdram_dq[18]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[19]"  SITE "P21";  IOBUF PORT "back_sdram_dq[19]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[20]"  SITE "N23";  IOBUF PORT "back_sdram_dq[20]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[21]"  SITE "N26";  IOBUF PORT "back_sdram_dq[21]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[22]"  SITE "N25";  IOBUF PORT "back_sdram_dq[22]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[23]"  SITE "N24";  IOBUF PORT "back_sdram_dq[23]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[24]"  SITE "L25";  IOBUF PORT "back_sdram_dq[24]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[25]"  SITE "M26";  IOBUF PORT "back_sdram_dq[25]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[26]"  SITE "K26";  IOBUF PORT "back_sdram_dq[26]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[27]"  SITE "L26";  IOBUF PORT "back_sdram_dq[27]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[28]"  SITE "K25";  IOBUF PORT "back_sdram_dq[28]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[29]"  SITE "J26";  IOBUF PORT "back_sdram_dq[29]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[30]"  SITE "K24";  IOBUF PORT "back_sdram_dq[30]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "back_sdram_dq[31]"  SITE "L24";  IOBUF PORT "back_sdram_dq[31]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# USB FIFO bridge
FREQUENCY PORT "ft_clk" 100 MHz;
LOCATE COMP "ft_clk"             SITE "H3";   IOBUF PORT "ft_clk"             IO_TYPE=LVCMOS33;
LOCATE COMP "ft_data[0]"         SITE "K1";   IOBUF PORT "ft_data[0]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[1]"         SITE "L1";   IOBUF PORT "ft_data[1]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[2]"         SITE "N1";   IOBUF PORT "ft_data[2]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[3]"         SITE "N2";   IOBUF PORT "ft_data[3]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[4]"         SITE "N3";   IOBUF PORT "ft_data[4]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[5]"         SITE "M3";   IOBUF PORT "ft_data[5]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[6]"         SITE "P4";   IOBUF PORT "ft_data[6]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[7]"         SITE "P5";   IOBUF PORT "ft_data[7]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[8]"         SITE "P6";   IOBUF PORT "ft_data[8]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[9]"         SITE "N4";   IOBUF PORT "ft_data[9]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[10]"        SITE "R4";   IOBUF PORT "ft_data[10]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[11]"        SITE "T5";   IOBUF PORT "ft_data[11]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[12]"        SITE "R6";   IOBUF PORT "ft_data[12]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[13]"        SITE "T4";   IOBUF PORT "ft_data[13]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[14]"        SITE "V4";   IOBUF PORT "ft_data[14]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[15]"        SITE "U5";   IOBUF PORT "ft_data[15]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[16]"        SITE "U6";   IOBUF PORT "ft_data[16]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[17]"        SITE "U4";   IOBUF PORT "ft_data[17]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[18]"        SITE "W4";   IOBUF PORT "ft_data[18]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[19]"        SITE "V6";   IOBUF PORT "ft_data[19]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[20]"        SITE "W5";   IOBUF PORT "ft_data[20]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[21]"        SITE "W6";   IOBUF PORT "ft_data[21]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[22]"        SITE "T3";   IOBUF PORT "ft_data[22]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[23]"        SITE "U3";   IOBUF PORT "ft_data[23]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[24]"        SITE "R3";   IOBUF PORT "ft_data[24]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[25]"        SITE "P3";   IOBUF PORT "ft_data[25]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[26]"        SITE "P2";   IOBUF PORT "ft_data[26]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[27]"        SITE "P1";   IOBUF PORT "ft_data[27]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[28]"        SITE "T2";   IOBUF PORT "ft_data[28]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[29]"        SITE "R1";   IOBUF PORT "ft_data[29]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[30]"        SITE "V1";   IOBUF PORT "ft_data[30]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_data[31]"        SITE "U2";   IOBUF PORT "ft_data[31]"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_be[0]"           SITE "K3";   IOBUF PORT "ft_be[0]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_be[1]"           SITE "L3";   IOBUF PORT "ft_be[1]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_be[2]"           SITE "L2";   IOBUF PORT "ft_be[2]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_be[3]"           SITE "M1";   IOBUF PORT "ft_be[3]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_txe_n"           SITE "J3";   IOBUF PORT "ft_txe_n"           IO_TYPE=LVCMOS33;
LOCATE COMP "ft_rxf_n"           SITE "H2";   IOBUF PORT "ft_rxf_n"           IO_TYPE=LVCMOS33;
LOCATE COMP "ft_wr_n"            SITE "H1";   IOBUF PORT "ft_wr_n"            IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_rd_n"            SITE "K2";   IOBUF PORT "ft_rd_n"            IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_oe_n"            SITE "J1";   IOBUF PORT "ft_oe_n"            IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_siwu_n"          SITE "U1";   IOBUF PORT "ft_siwu_n"          IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_reset_n"         SITE "V3";   IOBUF PORT "ft_reset_n"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_wakeup_n"        SITE "T1";   IOBUF PORT "ft_wakeup_n"        IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_gpio[0]"         SITE "W1";   IOBUF PORT "ft_gpio[0]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "ft_gpio[1]"         SITE "W3";   IOBUF PORT "ft_gpio[1]"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# Flash and reboot
LOCATE COMP "flash_cs_n"         SITE "AB2";  IOBUF PORT "flash_cs_n"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "flash_mosi"         SITE "AE2";  IOBUF PORT "flash_mosi"         IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
LOCATE COMP "flash_miso"         SITE "AD2";  IOBUF PORT "flash_miso"         IO_TYPE=LVCMOS33;
LOCATE COMP "flash_wp_n"         SITE "AF2";  IOBUF PORT "flash_wp_n"         IO_TYPE=LVCMOS33;
LOCATE COMP "flash_hold_n"       SITE "AE1";  IOBUF PORT "flash_hold_n"       IO_TYPE=LVCMOS33;
LOCATE COMP "programn_out"       SITE "AA1";  IOBUF PORT "programn_out"       IO_TYPE=LVCMOS33 OPENDRAIN=ON;
