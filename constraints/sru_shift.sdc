# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]

# The tester drives axi_clk in phase with clk and at the same rate.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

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

# Chains 0 to 6 (clk)
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Chain 7 (axi_clk)
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {rec_valid rec_data[*] bnd_valid bnd_data[*] src_valid src_data[*] res_ready s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set functional_outputs [get_ports {rec_ready bnd_ready src_ready res_valid res_data[*] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# The functional ports get a delay so that the timer sees them, and their paths are cut.
set_input_delay 0 -clock clk $functional_inputs
set_output_delay 0 -clock clk $functional_outputs

# The tester holds the functional inputs still while the chains shift.
set_false_path -from $functional_inputs

# The tester ignores the functional outputs while the chains shift.
set_false_path -to $functional_outputs

# RESETS
set resets [get_ports {rst_n axi_rst_n}]

# The resets are asynchronous and reach only the first stage of their two-flop synchronizers.
# Their paths keep the functional bound of one 833 ps clk period, which keeps the wires from the
# south pins short.
set_max_delay -ignore_clock_latency 833 -from $resets

# The first synchronizer stage is allowed to go metastable, so hold from the pins means nothing.
set_false_path -hold -from $resets
