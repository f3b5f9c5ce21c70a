# BOARD OSCILLATOR AND RESET
LOCATE COMP "clk_osc" SITE "A24";
LOCATE COMP "rst_btn_n" SITE "AA22";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "rst_btn_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
FREQUENCY PORT "clk_osc" 30.72 MHZ;

# SAMPLE LINK
# Only the _p side is named. nextpnr places the complement ball itself and rejects a LOCATE on a B or D pin.
# The forwarded clock sits on PCLKT6_0, a C/D pair, for the dedicated route into the bank 6 edge clock.
LOCATE COMP "lnk_clk_p" SITE "H2";
LOCATE COMP "lnk_d_p[0]" SITE "H3";
LOCATE COMP "lnk_d_p[1]" SITE "K2";
LOCATE COMP "lnk_d_p[2]" SITE "L2";
LOCATE COMP "lnk_d_p[3]" SITE "N1";
LOCATE COMP "lnk_d_p[4]" SITE "P4";
LOCATE COMP "lnk_d_p[5]" SITE "R4";
LOCATE COMP "lnk_d_p[6]" SITE "V4";
LOCATE COMP "lnk_d_p[7]" SITE "W4";
LOCATE COMP "lnk_d_p[8]" SITE "T3";
IOBUF PORT "lnk_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lnk_d_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "lnk_clk_p" 245.76 MHZ;

# SDRAM A
LOCATE COMP "sda_clk" SITE "B23";
LOCATE COMP "sda_cke" SITE "A23";
LOCATE COMP "sda_cs_n" SITE "D22";
LOCATE COMP "sda_ras_n" SITE "C22";
LOCATE COMP "sda_cas_n" SITE "E21";
LOCATE COMP "sda_we_n" SITE "D21";
LOCATE COMP "sda_ba[0]" SITE "C21";
LOCATE COMP "sda_ba[1]" SITE "B21";
LOCATE COMP "sda_a[0]" SITE "A22";
LOCATE COMP "sda_a[1]" SITE "A21";
LOCATE COMP "sda_a[2]" SITE "A19";
LOCATE COMP "sda_a[3]" SITE "A18";
LOCATE COMP "sda_a[4]" SITE "B19";
LOCATE COMP "sda_a[5]" SITE "C19";
LOCATE COMP "sda_a[6]" SITE "D19";
LOCATE COMP "sda_a[7]" SITE "E19";
LOCATE COMP "sda_a[8]" SITE "D18";
LOCATE COMP "sda_a[9]" SITE "C18";
LOCATE COMP "sda_a[10]" SITE "E17";
LOCATE COMP "sda_a[11]" SITE "D17";
LOCATE COMP "sda_a[12]" SITE "C17";
LOCATE COMP "sda_dqm[0]" SITE "B17";
LOCATE COMP "sda_dq[0]" SITE "A17";
LOCATE COMP "sda_dq[1]" SITE "A16";
LOCATE COMP "sda_dq[2]" SITE "C16";
LOCATE COMP "sda_dq[3]" SITE "B16";
LOCATE COMP "sda_dq[4]" SITE "E16";
LOCATE COMP "sda_dq[5]" SITE "D16";
LOCATE COMP "sda_dq[6]" SITE "A15";
LOCATE COMP "sda_dq[7]" SITE "A14";
LOCATE COMP "sda_dqm[1]" SITE "A13";
LOCATE COMP "sda_dq[8]" SITE "A12";
LOCATE COMP "sda_dq[9]" SITE "D11";
LOCATE COMP "sda_dq[10]" SITE "E11";
LOCATE COMP "sda_dq[11]" SITE "B11";
LOCATE COMP "sda_dq[12]" SITE "C11";
LOCATE COMP "sda_dq[13]" SITE "A11";
LOCATE COMP "sda_dq[14]" SITE "A10";
LOCATE COMP "sda_dq[15]" SITE "B10";
LOCATE COMP "sda_dqm[2]" SITE "C10";
LOCATE COMP "sda_dq[16]" SITE "D10";
LOCATE COMP "sda_dq[17]" SITE "E10";
LOCATE COMP "sda_dq[18]" SITE "C9";
LOCATE COMP "sda_dq[19]" SITE "D9";
LOCATE COMP "sda_dq[20]" SITE "D8";
LOCATE COMP "sda_dq[21]" SITE "E8";
LOCATE COMP "sda_dq[22]" SITE "C8";
LOCATE COMP "sda_dq[23]" SITE "B8";
LOCATE COMP "sda_dqm[3]" SITE "A9";
LOCATE COMP "sda_dq[24]" SITE "A8";
LOCATE COMP "sda_dq[25]" SITE "A6";
LOCATE COMP "sda_dq[26]" SITE "A5";
LOCATE COMP "sda_dq[27]" SITE "B6";
LOCATE COMP "sda_dq[28]" SITE "C6";
LOCATE COMP "sda_dq[29]" SITE "D6";
LOCATE COMP "sda_dq[30]" SITE "E6";
LOCATE COMP "sda_dq[31]" SITE "C5";
IOBUF PORT "sda_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sda_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# SDRAM B
LOCATE COMP "sdb_clk" SITE "C25";
LOCATE COMP "sdb_cke" SITE "C26";
LOCATE COMP "sdb_cs_n" SITE "C23";
LOCATE COMP "sdb_ras_n" SITE "C24";
LOCATE COMP "sdb_cas_n" SITE "D23";
LOCATE COMP "sdb_we_n" SITE "D24";
LOCATE COMP "sdb_ba[0]" SITE "B26";
LOCATE COMP "sdb_ba[1]" SITE "B24";
LOCATE COMP "sdb_a[0]" SITE "D25";
LOCATE COMP "sdb_a[1]" SITE "E26";
LOCATE COMP "sdb_a[2]" SITE "E24";
LOCATE COMP "sdb_a[3]" SITE "D26";
LOCATE COMP "sdb_a[4]" SITE "F25";
LOCATE COMP "sdb_a[5]" SITE "F26";
LOCATE COMP "sdb_a[6]" SITE "E23";
LOCATE COMP "sdb_a[7]" SITE "F24";
LOCATE COMP "sdb_a[8]" SITE "F22";
LOCATE COMP "sdb_a[9]" SITE "F23";
LOCATE COMP "sdb_a[10]" SITE "H22";
LOCATE COMP "sdb_a[11]" SITE "H21";
LOCATE COMP "sdb_a[12]" SITE "J21";
LOCATE COMP "sdb_dqm[0]" SITE "K21";
LOCATE COMP "sdb_dq[0]" SITE "H23";
LOCATE COMP "sdb_dq[1]" SITE "L22";
LOCATE COMP "sdb_dq[2]" SITE "K22";
LOCATE COMP "sdb_dq[3]" SITE "J23";
LOCATE COMP "sdb_dq[4]" SITE "M21";
LOCATE COMP "sdb_dq[5]" SITE "M23";
LOCATE COMP "sdb_dq[6]" SITE "K23";
LOCATE COMP "sdb_dq[7]" SITE "L23";
LOCATE COMP "sdb_dqm[1]" SITE "H24";
LOCATE COMP "sdb_dq[8]" SITE "J24";
LOCATE COMP "sdb_dq[9]" SITE "H25";
LOCATE COMP "sdb_dq[10]" SITE "H26";
LOCATE COMP "sdb_dq[11]" SITE "K25";
LOCATE COMP "sdb_dq[12]" SITE "J26";
LOCATE COMP "sdb_dq[13]" SITE "K24";
LOCATE COMP "sdb_dq[14]" SITE "L24";
LOCATE COMP "sdb_dq[15]" SITE "L25";
LOCATE COMP "sdb_dqm[2]" SITE "M26";
LOCATE COMP "sdb_dq[16]" SITE "K26";
LOCATE COMP "sdb_dq[17]" SITE "L26";
LOCATE COMP "sdb_dq[18]" SITE "N26";
LOCATE COMP "sdb_dq[19]" SITE "N25";
LOCATE COMP "sdb_dq[20]" SITE "N24";
LOCATE COMP "sdb_dq[21]" SITE "M24";
LOCATE COMP "sdb_dq[22]" SITE "P23";
LOCATE COMP "sdb_dq[23]" SITE "P22";
LOCATE COMP "sdb_dqm[3]" SITE "P21";
LOCATE COMP "sdb_dq[24]" SITE "N23";
LOCATE COMP "sdb_dq[25]" SITE "R23";
LOCATE COMP "sdb_dq[26]" SITE "T22";
LOCATE COMP "sdb_dq[27]" SITE "R21";
LOCATE COMP "sdb_dq[28]" SITE "T23";
LOCATE COMP "sdb_dq[29]" SITE "V23";
LOCATE COMP "sdb_dq[30]" SITE "U22";
LOCATE COMP "sdb_dq[31]" SITE "U21";
IOBUF PORT "sdb_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdb_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# USB FIFO
LOCATE COMP "usb_clkout" SITE "W25";
LOCATE COMP "usb_d[0]" SITE "W26";
LOCATE COMP "usb_d[1]" SITE "V24";
LOCATE COMP "usb_d[2]" SITE "T26";
LOCATE COMP "usb_d[3]" SITE "U26";
LOCATE COMP "usb_d[4]" SITE "U25";
LOCATE COMP "usb_d[5]" SITE "V26";
LOCATE COMP "usb_d[6]" SITE "R26";
LOCATE COMP "usb_d[7]" SITE "T25";
LOCATE COMP "usb_rxf_n" SITE "P26";
LOCATE COMP "usb_txe_n" SITE "P25";
LOCATE COMP "usb_rd_n" SITE "P24";
LOCATE COMP "usb_wr_n" SITE "R24";
LOCATE COMP "usb_oe_n" SITE "U24";
LOCATE COMP "usb_siwu_n" SITE "T24";
IOBUF PORT "usb_clkout" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
FREQUENCY PORT "usb_clkout" 60 MHZ;

# ETHERNET
# Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs carry none and keep the default.
LOCATE COMP "eth_refclk" SITE "C2";
LOCATE COMP "eth_rxc" SITE "K4";
LOCATE COMP "eth_rx_ctl" SITE "L4";
LOCATE COMP "eth_rxd[0]" SITE "N5";
LOCATE COMP "eth_rxd[1]" SITE "M4";
LOCATE COMP "eth_rxd[2]" SITE "J4";
LOCATE COMP "eth_rxd[3]" SITE "K5";
LOCATE COMP "eth_txc" SITE "J6";
LOCATE COMP "eth_tx_ctl" SITE "K6";
LOCATE COMP "eth_txd[0]" SITE "H4";
LOCATE COMP "eth_txd[1]" SITE "L5";
LOCATE COMP "eth_txd[2]" SITE "F5";
LOCATE COMP "eth_txd[3]" SITE "F4";
LOCATE COMP "eth_mdc" SITE "D4";
LOCATE COMP "eth_mdio" SITE "D3";
LOCATE COMP "eth_rst_n" SITE "B1";
IOBUF PORT "eth_refclk" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "eth_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "eth_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "eth_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "eth_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "eth_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "eth_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
FREQUENCY PORT "eth_refclk" 125 MHZ;
FREQUENCY PORT "eth_rxc" 125 MHZ;

# STATUS LEDS
LOCATE COMP "led[0]" SITE "AA23";
LOCATE COMP "led[1]" SITE "AB24";
LOCATE COMP "led[2]" SITE "AA24";
LOCATE COMP "led[3]" SITE "AB25";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
