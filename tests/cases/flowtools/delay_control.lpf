# ============================================================================
# delay_control.lpf
# Pins and clocks of the delay-line test block
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
LOCATE COMP "clk_a"     SITE "H2";
LOCATE COMP "clk_b"     SITE "N6";
FREQUENCY PORT "clk_a"  100.0 MHZ;
FREQUENCY PORT "clk_b"  125.0 MHZ;

# ----------------------------------------------------------------------------
# Other pins
# ----------------------------------------------------------------------------
LOCATE COMP "load"      SITE "AA22";
LOCATE COMP "step"      SITE "AA23";
LOCATE COMP "up"        SITE "AB24";
LOCATE COMP "pad_in"    SITE "L4";
LOCATE COMP "tap[0]"    SITE "A10";
LOCATE COMP "tap[1]"    SITE "A11";
LOCATE COMP "tap[2]"    SITE "E10";
LOCATE COMP "tap[3]"    SITE "D10";
LOCATE COMP "tap[4]"    SITE "B8";
LOCATE COMP "tap[5]"    SITE "C8";
LOCATE COMP "tap[6]"    SITE "A8";
LOCATE COMP "tap[7]"    SITE "A9";
LOCATE COMP "rx_out[0]" SITE "D9";
LOCATE COMP "rx_out[1]" SITE "C9";
