# Times in ps, capacitances in fF.

# CLOCKS
# The layout is closed at 833 ps (1.2 GHz). The 1.06 GHz grade is the same layout timed at 943 ps.
# Sign-off takes that period from SRU_PERIOD, and the hand-off copy holds 833.
set clk_period [expr {[info exists ::env(SRU_PERIOD)] ? $::env(SRU_PERIOD) : 833}]
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk comes from a divide by 2 of clk outside the block, its rising edges on every other clk edge.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration notes allow 25 ps of skew between the clk and axi_clk pins. It is added to the
# uncertainty of every path between the two clocks, for setup and for hold, so that repair and
# every corner of sign-off see it.
set pin_skew 25
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {28 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get a wider derate.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Reconstruction and boundary rows
set_load 4 [get_ports {rec_ready bnd_ready}]

# Source rows and result records
set_load 8 [get_ports {src_ready res_valid res_data[*]}]

# AXI4-Lite slave
set_load 8 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Scan
set_load 8 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# clk
set outside [at_mean_arrival clk]

# Reconstruction rows (west)
set rec_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -max 380 $rec_inputs
set_input_delay {*}$outside -min 0 $rec_inputs
set_output_delay {*}$outside -max 380 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# Stripe-boundary rows (west)
set bnd_inputs [get_ports {bnd_valid bnd_data[*]}]
set_input_delay {*}$outside -max 380 $bnd_inputs
set_input_delay {*}$outside -min 0 $bnd_inputs
set_output_delay {*}$outside -max 380 [get_ports bnd_ready]
set_output_delay {*}$outside -min 0 [get_ports bnd_ready]

# Source rows (west)
set src_inputs [get_ports {src_valid src_data[*]}]
set_input_delay {*}$outside -max 470 $src_inputs
set_input_delay {*}$outside -min 0 $src_inputs
set_output_delay {*}$outside -max 470 [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]

# Result records (east)
set res_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 420 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 420 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs

# axi_clk
set outside [at_mean_arrival axi_clk]

# AXI4-Lite slave (east)
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$outside -max 940 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 940 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# RESETS
set resets [get_ports {rst_n axi_rst_n}]

# The resets are asynchronous and reach only the first stage of their two-flop synchronizers.
# Their paths are bounded to one clk period to keep the wires from the south pins short.
set_max_delay -ignore_clock_latency $clk_period -from $resets

# The first synchronizer stage is allowed to go metastable, so hold from the pins means nothing.
set_false_path -hold -from $resets

# SCAN
# The chains give scan_in no function and scan_out no defined value in functional mode. The ports
# get a delay so that the timer sees them, and their paths are cut.
set_input_delay 0 -clock clk [get_ports {scan_in[*]}]
set_output_delay 0 -clock clk [get_ports {scan_out[*]}]

# scan_in has no function in functional mode.
set_false_path -from [get_ports {scan_in[*]}]

# scan_out has no defined value in functional mode.
set_false_path -to [get_ports {scan_out[*]}]
