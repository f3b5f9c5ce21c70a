LOCATE COMP "clk" SITE "A24";
LOCATE COMP "d" SITE "AA22";
LOCATE COMP "q" SITE "AA23";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d" IO_TYPE=LVCMOS33;
IOBUF PORT "q" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
