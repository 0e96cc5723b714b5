set block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# CLOCK TREES
# Latency is taken at the clock pins of the flops, late at SS and early at FF. Clock gates and
# SRAMs are not counted as sinks, nor are the flops that no edge reaches, the spare flops behind
# their groups' closed gates.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set late {}
  set early {}
  set stopped 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr stopped
      continue
    }
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  puts [format "Clock %s: %d flops, %d more that no edge reaches" $name [llength $late] $stopped]
  puts [format "  insertion late (SS)  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
    [lindex $late 0] [mean $late] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
  puts [format "  insertion early (FF) min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
    [lindex $early 0] [mean $early] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# SRAM CLOCK PINS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    puts [format "SRAM %s: late %6.1f  early %6.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# CROSSING REGISTERS
# Registers at either end of a path between clk and axi_clk, with the mean late latency of each
# side. The trees are balanced when the two means agree.
proc worst_slack {paths} {
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

foreach {from to} {clk axi_clk axi_clk clk} {
  set between [list -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1]
  set paths [find_timing_paths {*}$between -path_delay max]
  if {![llength $paths]} {
    puts "Crossing $from to $to: no paths"
    continue
  }
  set launch {}
  set capture {}
  foreach path $paths {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] side {launch capture} {
      set clock_pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] 0]
      if {$clock_pin ne ""} {
        lappend $side [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  puts [format "Crossing %s to %s: %d endpoints, launch at %.1f, capture at %.1f, worst setup %.1f, hold %.1f ps" \
    $from $to [llength $paths] [mean $launch] [mean $capture] [worst_slack $paths] \
    [worst_slack [find_timing_paths {*}$between -path_delay min]]]
}
