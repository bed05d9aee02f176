FREQUENCY PORT "ref_clk" 25 MHz;
FREQUENCY PORT "ft_clk" 100 MHz;
LOCATE COMP "ref_clk" SITE "W25"; IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "ft_clk"  SITE "H3";  IOBUF PORT "ft_clk"  IO_TYPE=LVCMOS33;
LOCATE COMP "d[0]"  SITE "B4";  IOBUF PORT "d[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "d[1]"  SITE "A4";  IOBUF PORT "d[1]"  IO_TYPE=LVCMOS33;
LOCATE COMP "d[2]"  SITE "D5";  IOBUF PORT "d[2]"  IO_TYPE=LVCMOS33;
LOCATE COMP "d[3]"  SITE "C5";  IOBUF PORT "d[3]"  IO_TYPE=LVCMOS33;
LOCATE COMP "q[0]"  SITE "E6";  IOBUF PORT "q[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "q[1]"  SITE "D6";  IOBUF PORT "q[1]"  IO_TYPE=LVCMOS33;
LOCATE COMP "q[2]"  SITE "C6";  IOBUF PORT "q[2]"  IO_TYPE=LVCMOS33;
LOCATE COMP "q[3]"  SITE "B6";  IOBUF PORT "q[3]"  IO_TYPE=LVCMOS33;
LOCATE COMP "flag"  SITE "A5";  IOBUF PORT "flag"  IO_TYPE=LVCMOS33;
FREQUENCY NET "core_clk" 90 MHz;
FREQUENCY NET "loop_clk" 78.75 MHz;
