LOCATE COMP "eth_rxc" SITE "K4";
LOCATE COMP "eth_rx_ctl" SITE "L4";
LOCATE COMP "eth_rxd[0]" SITE "N5";
LOCATE COMP "eth_rxd[1]" SITE "M4";
LOCATE COMP "eth_rxd[2]" SITE "J4";
LOCATE COMP "eth_rxd[3]" SITE "K5";
LOCATE COMP "eth_txc" SITE "J6";
LOCATE COMP "led[0]" SITE "AA23";
LOCATE COMP "led[1]" SITE "AB24";
LOCATE COMP "led[2]" SITE "AA24";
LOCATE COMP "led[3]" SITE "AB25";
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "eth_rxc" 125 MHZ;
