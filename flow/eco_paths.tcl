source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the routed wires, and the release 1.2 constraints
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PATHS_SPEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc worst {label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts [format "PATHS %-34s %-4s none" $label $side]
    return
  }
  set path [lindex $paths 0]
  puts [format "PATHS %-34s %-4s %8.1f ps  %s -> %s" $label $side [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# STALL COPY THAT STATUS READS
set stall_pin [get_pins {u_stall/stall_q[6]$_SDFF_PP0_/QN}]
foreach side {max min} {
  worst "stall copy 6" $side -through $stall_pin
}

# CROSSINGS
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach side {max min} {
    worst "$from to $to" $side -from [get_clocks $from] -to [get_clocks $to]
  }
}

# NEW NETS
# Each net of the ECO, where the layout has it
foreach net [get_nets -quiet eco_*] {
  foreach side {max min} {
    worst "through [get_full_name $net]" $side -through $net
  }
}

# WHOLE DESIGN
foreach side {max min} {
  worst "all" $side
}

# The new path from STALLED into the AXI read data
if {[llength [get_nets -quiet eco_stalled_n]] > 0} {
  report_checks -path_delay min_max -through [get_nets eco_stalled_n] -to [get_pins {u_regs/read_data_q[4]$_SDFF_PP0_/D}] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
