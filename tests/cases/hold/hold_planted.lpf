LOCATE COMP "clk" SITE "A24";
LOCATE COMP "d" SITE "AA22";
LOCATE COMP "q_forward" SITE "AA23";
LOCATE COMP "q_reverse" SITE "AB24";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d" IO_TYPE=LVCMOS33;
IOBUF PORT "q_forward" IO_TYPE=LVCMOS33;
IOBUF PORT "q_reverse" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
