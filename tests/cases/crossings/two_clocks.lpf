# Pins of the crossing check testbench design, taken from the prototype's 3.3 V banks
FREQUENCY PORT "clk_a" 100 MHz;
FREQUENCY PORT "clk_b" 125 MHz;
LOCATE COMP "clk_a" SITE "A24";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_b" SITE "D13";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n" SITE "AE26";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "q[0]" SITE "D8";
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[1]" SITE "B8";
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[2]" SITE "C8";
IOBUF PORT "q[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[3]" SITE "A8";
IOBUF PORT "q[3]" IO_TYPE=LVCMOS33;
