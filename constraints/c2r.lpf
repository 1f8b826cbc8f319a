# reference clock, reg_clk and both pll inputs
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "ref_clk" SITE "A12";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;

# board reset
LOCATE COMP "board_rst_n" SITE "E16";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# spi port, sampled by reg_clk
LOCATE COMP "spi_sck" SITE "B13";
LOCATE COMP "spi_cs_n" SITE "B14";
LOCATE COMP "spi_mosi" SITE "A14";
LOCATE COMP "spi_miso" SITE "A15";
LOCATE COMP "irq_n" SITE "D16";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;

# ingress link, rx_eclk and rx_sclk
FREQUENCY PORT "rx_clk_p" 300 MHZ;

# nextpnr derives no clock through ECLKSYNCB and CLKDIVF, so both rx clocks are given by name
FREQUENCY NET "rx_gear.eclk" 300 MHZ;
FREQUENCY NET "rx_sclk" 150 MHZ;

LOCATE COMP "rx_clk_p" SITE "H2";
LOCATE COMP "rx_data_p[0]" SITE "H3";
LOCATE COMP "rx_data_p[1]" SITE "K2";
LOCATE COMP "rx_data_p[2]" SITE "K3";
LOCATE COMP "rx_data_p[3]" SITE "L2";
LOCATE COMP "rx_data_p[4]" SITE "K1";
LOCATE COMP "rx_data_p[5]" SITE "N3";
LOCATE COMP "rx_data_p[6]" SITE "P4";
LOCATE COMP "rx_data_p[7]" SITE "P6";
LOCATE COMP "rx_data_p[8]" SITE "R4";
LOCATE COMP "rx_data_p[9]" SITE "R6";
LOCATE COMP "rx_data_p[10]" SITE "V4";
LOCATE COMP "rx_data_p[11]" SITE "U6";
LOCATE COMP "rx_data_p[12]" SITE "W4";
LOCATE COMP "rx_data_p[13]" SITE "W5";
LOCATE COMP "rx_data_p[14]" SITE "T3";
LOCATE COMP "rx_data_p[15]" SITE "R3";
IOBUF PORT "rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# egress link, tx_eclk and tx_sclk
LOCATE COMP "tx_clk_p" SITE "H24";
LOCATE COMP "tx_data_p[0]" SITE "D23";
LOCATE COMP "tx_data_p[1]" SITE "D25";
LOCATE COMP "tx_data_p[2]" SITE "F25";
LOCATE COMP "tx_data_p[3]" SITE "F22";
LOCATE COMP "tx_data_p[4]" SITE "J21";
LOCATE COMP "tx_data_p[5]" SITE "K22";
LOCATE COMP "tx_data_p[6]" SITE "K23";
LOCATE COMP "tx_data_p[7]" SITE "K25";
LOCATE COMP "tx_data_p[8]" SITE "L25";
LOCATE COMP "tx_data_p[9]" SITE "P23";
LOCATE COMP "tx_data_p[10]" SITE "R23";
LOCATE COMP "tx_data_p[11]" SITE "V23";
LOCATE COMP "tx_data_p[12]" SITE "W23";
LOCATE COMP "tx_data_p[13]" SITE "T24";
LOCATE COMP "tx_data_p[14]" SITE "P25";
LOCATE COMP "tx_data_p[15]" SITE "V26";
IOBUF PORT "tx_clk_p" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[4]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[5]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[6]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[7]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[8]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[9]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[10]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[11]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[12]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[13]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[14]" IO_TYPE=LVDS;
IOBUF PORT "tx_data_p[15]" IO_TYPE=LVDS;
