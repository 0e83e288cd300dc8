# Pins of the hold planted case
LOCATE COMP "clk" SITE "B3";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 100 MHz;

LOCATE COMP "enable" SITE "AL28";
LOCATE COMP "d" SITE "AK28";
LOCATE COMP "q" SITE "AK32";
IOBUF PORT "enable" IO_TYPE=LVCMOS33;
IOBUF PORT "d" IO_TYPE=LVCMOS33;
IOBUF PORT "q" IO_TYPE=LVCMOS33;
