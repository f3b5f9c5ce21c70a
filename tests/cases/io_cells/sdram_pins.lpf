LOCATE COMP "clk_mem" SITE "A24";
LOCATE COMP "state" SITE "AA23";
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
IOBUF PORT "clk_mem" IO_TYPE=LVCMOS33;
IOBUF PORT "state" IO_TYPE=LVCMOS33;
