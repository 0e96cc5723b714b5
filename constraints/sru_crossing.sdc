# Times in ps. Read after sru_func.sdc in the functional mode of the release 1.2 sign-off.

# CLK AND AXI_CLK CROSSINGS
# The integration notes allow 25 ps of skew between the clk and axi_clk pins. It is added to the
# uncertainty of every path between the two clocks, for setup and for hold, so that each corner
# is timed against it.
set pin_skew 25
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {28 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}
