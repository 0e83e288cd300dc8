# DELAYF trial: link 0 receive clock and lanes 0 and 1, one LVDS output
LOCATE COMP "rx_clk" SITE "R7";
LOCATE COMP "rx_data[0]" SITE "U6";
LOCATE COMP "rx_data[1]" SITE "R4";
LOCATE COMP "result" SITE "R1";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "result" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clk" 300 MHz;
