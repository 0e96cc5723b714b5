source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set corner $::env(CORNERS)
set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef $stem.spef

# The SDC is read once the wires are known, because its port budgets follow the clock tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
# One corner is loaded in this session. With several, every model gets the slow corner's
# clock-to-output, which hides hold at the top.
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $stem.lib
report_clock_latency -digits 1

# The SRAMs have only a typical view, which every corner reads, so each model is marked as an
# estimate.
set file [open $stem.lib]
set text [read $file]
close $file
set at [string first "library (" $text]
if {$at < 0} {
  error "no library group in $stem.lib"
}
set note "/* Estimate: the SRAMs inside have a typical view only, which stands in at every corner. */\n"
set file [open $stem.lib w]
puts -nonewline $file "[string range $text 0 $at-1]$note[string range $text $at end]"
close $file
