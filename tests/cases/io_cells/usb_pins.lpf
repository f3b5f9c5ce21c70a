LOCATE COMP "clk_host" SITE "W25";
LOCATE COMP "usb_d[0]" SITE "W26";
LOCATE COMP "usb_d[1]" SITE "V24";
LOCATE COMP "usb_rxf_n" SITE "P26";
LOCATE COMP "usb_txe_n" SITE "P25";
LOCATE COMP "usb_rd_n" SITE "P24";
LOCATE COMP "usb_wr_n" SITE "R24";
LOCATE COMP "usb_oe_n" SITE "U24";
LOCATE COMP "state" SITE "T24";
IOBUF PORT "clk_host" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
IOBUF PORT "state" IO_TYPE=LVCMOS33;
