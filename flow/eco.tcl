source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc read_parasitics {} {
  set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
read_parasitics

# The SDC is read once the wires are known, because its port budgets follow the clock tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# In the crossing pass the paths between clk and axi_clk keep hold against the SDC's 8 ps and
# the given pin skew, which is 2 ps over the SDC's own allowance between the two clocks. That pass
# loads the fast corner alone, because with both corners loaded the generated clock's latency
# mixes them and the crossings read some 13 ps better than sign-off reads them.
if {[info exists ::env(ECO_CROSSING_SKEW)] && $::env(ECO_CROSSING_SKEW) ne ""} {
  set crossing_uncertainty [expr {8 + $::env(ECO_CROSSING_SKEW)}]   ;# the SDC's 8 ps of hold uncertainty, plus the skew
  set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk]
  set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk]
  puts "ECO: hold uncertainty between clk and axi_clk $crossing_uncertainty ps"
}

# The shift pass repairs hold only on the scan paths, into the flops' SI pins, which the shift
# mode alone times. Every other endpoint has the same hold paths in both modes and is repaired by
# the functional passes, which also see its setup at 833 ps. Left in, the shift pass once put six
# hold buffers on an SRAM write-data input and broke its setup by 53 ps.
if {[info exists ::env(ECO_HOLD_SCOPE)] && $::env(ECO_HOLD_SCOPE) eq "scan"} {
  set functional {}
  foreach pin [all_registers -data_pins] {
    if {![string match */SI [get_full_name $pin]]} {
      lappend functional $pin
    }
  }
  set_false_path -hold -to $functional
  puts "ECO: hold repaired only on scan paths, [llength $functional] functional endpoints left out"
}

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Endpoints under the margins, and slew and load violations.
proc violations {setup_margin hold_margin} {
  set found {}
  foreach side {max min} margin [list $setup_margin $hold_margin] {
    set count 0
    foreach corner $::env(CORNERS) {
      incr count [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin]]
    }
    dict set found $side $count
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  return $found
}

# VIOLATIONS
set before [violations $setup_margin $hold_margin]
puts "ECO: [file tail $::env(ECO_SDC)], before: $before"

set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
  puts "ECO: nothing to fix, the layout is written unchanged."
  write_db $output
  exit
}

# STATE BEFORE
# Masters, places and pins of every instance and net, to find what the repair touched.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Fill cells are taken out, and decaps stay where they are. The placer then warns that spacer
# cells remain (DPL-0037) and treats the decaps as fixed cells.
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connections [net_pins $block]

# REPAIR
global_route -start_incremental
if {[dict get $before slew] + [dict get $before capacitance] > 0} {
  repair_design
}
if {[dict get $before max] > 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[dict get $before min] > 0} {
  repair_timing -hold -hold_margin $hold_margin
}

# PLACEMENT
# Unchanged cells are locked, so only new and resized cells move into place.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances $name] && [lindex [dict get $instances $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $name
  }
}

# A new or resized cell that finds no free site is given room by removing the decaps within 1 um
# of each such cell in its own row and the rows above and below, and only those. Legalization
# then runs once more.
if {[catch {detailed_placement} message]} {
  puts "ECO: $message"
  set reach_x [$block getDbUnitsPerMicron]
  set reach_y [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes [lmap name $changed {[$block findInst $name] getBBox}]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    set decap [$inst getBBox]
    foreach box $boxes {
      if {[$decap xMax] > [$box xMin] - $reach_x && [$decap xMin] < [$box xMax] + $reach_x
          && [$decap yMax] > [$box yMin] - $reach_y && [$decap yMin] < [$box yMax] + $reach_y} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  puts "ECO: $cleared decaps removed beside [llength $changed] new or resized cells."
  detailed_placement
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $instances $name] 2]
  }
}
check_placement -verbose

# WIRES
# Every net whose pins changed, or whose cells moved, loses its wires and is routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances $name] && [lindex [dict get $instances $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] new or resized cells, [llength $moved] moved, [dict size $touched] nets rerouted."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_parasitics
puts "ECO: [file tail $::env(ECO_SDC)], after: [violations $setup_margin $hold_margin]"
write_db $output
