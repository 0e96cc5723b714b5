set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, or beside the clock pin of the gate
# in front of it, so that no leaf of the registers drives the SRAM's 25 fF pin. The buffer hangs
# on the net above the ungated leaves whose driver lies nearest, and climbs the tree while the
# SRAM is clocked more than 10 ps after those flops.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

estimate_parasitics -placement
set latencies {}
set parents {}
foreach sink $::free_clock_sinks {
  set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  lappend latencies [get_property $pin arrival_max_rise]
  set leaf [driver_of [$sink getNet]]
  if {$leaf eq ""} {
    continue
  }
  set parent [input_net $leaf]
  if {$parent ne "" && [driver_of $parent] ne ""} {
    dict set parents [$parent getName] [driver_of $parent]
  }
}
if {![dict size $parents]} {
  utl::error FLW 931 "Clock tree: no buffered net above the ungated flops for the SRAM clock pins."
}
set target [expr {[tcl::mathop::+ 0.0 {*}$latencies] / [llength $latencies]}]
puts [format "Clock tree: ungated flops of the SRAMs' clock at %.1f ps (SS, late)" $target]

set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry pin root sram
  lassign [center [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name driver} $parents {
    lassign [center [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $pin connect [$block findNet $best]

  # Just outside the macro, level with the pin, on the side that the pins face, or at the gate.
  set load [[$pin getInst] getName]/[[$pin getMTerm] getName]
  if {![[[$pin getInst] getMaster] isBlock]} {
    [$pin getInst] swapMaster [[ord::get_db] findMaster $::env(SRU_SRAM_GATE_CELL)]
  }
  if {[[[$pin getInst] getMaster] isBlock]} {
    set macro [[$pin getInst] getBBox]
    if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
      set x [expr {[$macro xMin] - 2 * $dbu}]
    } else {
      set x [expr {[$macro xMax] + 2 * $dbu}]
    }
  } else {
    set x $pin_x
  }
  set buffer [insert_buffer -buffer_cell $::env(SRU_SRAM_CLOCK_CELL) \
    -load_pins [get_pins $load] \
    -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]

  set net [$input getNet]
  set choices {}
  while {1} {
    estimate_parasitics -placement
    set gap [expr {[get_property [get_pins "$sram/clk"] arrival_max_rise] - $target}]
    lappend choices [list [expr {abs($gap)}] $net $gap]
    set driver [driver_of $net]
    if {$gap < 10.0 || $driver eq "" || [input_net $driver] eq ""} {
      break
    }
    set net [input_net $driver]
    $input disconnect
    $input connect $net
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] miss net gap
  $input disconnect
  $input connect $net

  # An SRAM still clocked more than 5 ps late takes the earlier net that the climb reached, and
  # delay buffers in front of its own buffer bring it back to within 5 ps. A late SRAM pin takes
  # from the hold of its inputs, which need 50 ps and sit in a hold room that is nearly full,
  # while an early one takes only from their setup, which has hundreds of ps to spare.
  set delays 0
  lassign [lindex [lsort -real -index 2 $choices] 0] miss early_net early_gap
  if {$gap > 5.0 && $early_gap < -5.0} {
    $input disconnect
    $input connect $early_net
    set net $early_net
    set gap $early_gap
    while {$gap < -5.0 && $delays < 8} {
      set delay [get_full_name [insert_buffer -buffer_cell $::env(SRU_CLOCK_DELAY_CELL) \
        -load_pins [get_pins [get_full_name $buffer]/A] \
        -buffer_name clkbuf_sram_delay -net_name clknet_sram_delay]]
      estimate_parasitics -placement
      set next [expr {[get_property [get_pins "$sram/clk"] arrival_max_rise] - $target}]
      if {$next > 5.0} {
        # One more buffer would make the SRAM late, so it comes out again.
        set delay_inst [$block findInst $delay]
        set delay_out [[$delay_inst findITerm Y] getNet]
        $input disconnect
        $input connect [[$delay_inst findITerm A] getNet]
        odb::dbInst_destroy $delay_inst
        odb::dbNet_destroy $delay_out
        break
      }
      set gap $next
      incr delays
    }
  }
  puts [format "Clock tree: %s/clk driven by %s from %s through %d delay buffers, %+.1f ps from the flops" \
    $sram [get_full_name $buffer] [$net getName] $delays $gap]
}

# TREE BALANCE
# axi_clk is a divided copy of clk, so paths between the two are timed as synchronous and the
# registers at either end must be clocked together. Its small tree comes out early, and buffers
# at its root delay it to the mean latency of the crossing registers of clk.
proc crossing_latency {clock other} {
  set latencies {}
  foreach {from to pin_key} [list $clock $other startpoint $other $clock endpoint] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [get_property $path $pin_key]]
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        lappend latencies [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  if {![llength $latencies]} {
    return ""
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$latencies] / [llength $latencies]}]
}

proc crossing_gap {} {
  estimate_parasitics -placement
  set core_latency [crossing_latency clk axi_clk]
  set axi_latency [crossing_latency axi_clk clk]
  if {$core_latency eq "" || $axi_latency eq ""} {
    utl::error FLW 932 "Clock tree: no paths between clk and axi_clk."
  }
  puts [format "Clock tree: crossing registers at %.1f ps on clk and %.1f ps on axi_clk (SS, late)" \
    $core_latency $axi_latency]
  return [expr {$core_latency - $axi_latency}]
}

set axi_root [[$block findBTerm axi_clk] getNet]
set buffer_delay 15.0
set gap [crossing_gap]
set step 0
while {$gap > 0.5 * $buffer_delay && $step < 12} {
  insert_buffer -buffer_cell $::env(SRU_CLOCK_DELAY_CELL) -net [get_nets [$axi_root getName]] \
    -buffer_name clkbuf_axi_delay -net_name clknet_axi_delay
  incr step
  set gap_before $gap
  set gap [crossing_gap]
  set buffer_delay [expr {max(1.0, $gap_before - $gap)}]
}
puts "Clock tree: $step delay buffers at the root of axi_clk."

# PORT BUFFERS
# Every port that switches must meet a buffer of its own. Scan stitching joins scan_in and
# scan_out straight to the flops, and the placement repair leaves a few inputs without one, so
# the missing buffers are put in here, and all of them are kept from later repair.
set kept 0
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[lsearch -glob $masters TIE*] >= 0} {
    continue
  }
  if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
    set name [[[lindex [$net getITerms] 0] getInst] getName]
    incr kept
  } else {
    # An output's buffer drives the port alone, so the other loads of its net keep their timing.
    if {[$bterm getIoType] eq "INPUT"} {
      set where [list -net [get_nets [$net getName]]]
    } else {
      set where [list -load_pins [get_ports [$bterm getName]]]
    }
    set name [get_full_name [insert_buffer -buffer_cell $::env(SRU_PORT_BUFFER_CELL) {*}$where \
      -buffer_name port_buffer -net_name port_net]]
    lappend added [$bterm getName]
  }
  set_dont_touch [get_cells $name]
}
puts "Ports: $kept buffers kept, [llength $added] added on [join $added {, }]."

# CONSTRAINTS
# The stage's SDC was written before the tree. Sourcing the flow's own SDC again puts the port
# budgets on the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SRU_FLOW_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
