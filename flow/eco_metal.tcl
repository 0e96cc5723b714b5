source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(ECO_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spare_prefix spare_
set net_prefix   eco_

proc fail {message} {
  utl::error FLW 960 "Metal ECO: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no net on $inst_name/$pin_name"
  }
  return [$iterm getNet]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc output_net {inst} {
  return [[output_iterm $inst] getNet]
}

# The pin of a net nearest a point
proc net_point {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set location [centre [$iterm getInst]]
    if {$best eq {} || [distance $location $point] < [distance $best $point]} {
      set best $location
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$best eq {} || [distance $location $point] < [distance $best $point]} {
          set best $location
        }
      }
    }
  }
  return $best
}

# Every net of the repeater tree below a net, each with its count of inversions
proc repeater_tree {net inversions} {
  set found [list [list $net $inversions]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
      continue
    }
    set next [output_net $inst]
    if {$next eq "NULL"} {
      continue
    }
    set step [string match INV* [[$inst getMaster] getName]]
    lappend found {*}[repeater_tree $next [expr {($inversions + $step) % 2}]]
  }
  return $found
}

# The ports that a net ORs, through repeaters without inversion and OR gates
proc or_ports {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    return [lmap bterm $bterms {$bterm getName}]
  }
  set inst [driver $net]
  if {$inst eq ""} {
    return {}
  }
  set master [[$inst getMaster] getName]
  if {![string match OR* $master] && ![string match BUF* $master] && ![string match HB* $master]} {
    return {}
  }
  set ports {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set inputs [or_ports [$iterm getNet]]
      if {$inputs eq {}} {
        return {}
      }
      lappend ports {*}$inputs
    }
  }
  return [lsort -unique $ports]
}

proc source_net {source} {
  lassign $source kind argument extra
  switch -- $kind {
    pin {
      return [pin_net $argument $extra]
    }
    port {
      set bterm [$::block findBTerm $argument]
      if {$bterm eq "NULL"} {
        fail "no port $argument"
      }
      return [$bterm getNet]
    }
    or {
      set wanted [lsort -unique $argument]
      set candidates {}
      foreach port $wanted {
        foreach entry [repeater_tree [[$::block findBTerm $port] getNet] 0] {
          foreach iterm [[lindex $entry 0] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match OR* [[$inst getMaster] getName]]} {
              lappend candidates $inst
            }
          }
        }
      }
      # Follow OR gates forward until one covers every port
      while {[llength $candidates] > 0} {
        set next {}
        foreach inst [lsort -unique $candidates] {
          set net [output_net $inst]
          if {$net eq "NULL"} {
            continue
          }
          set covered [or_ports $net]
          if {$covered eq $wanted} {
            return $net
          }
          if {$covered eq {}} {
            continue
          }
          foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match OR* [[$load getMaster] getName]]} {
              lappend next $load
            }
          }
        }
        set candidates $next
      }
      fail "no net ORs $argument"
    }
  }
  fail "unknown tap source $source"
}

# REGISTERS
# The registers whose pins move set the point that taps and spares are chosen near.
set registers {}
foreach {inst_name pin_name net_name} $eco_pins {
  lappend registers [find_inst $inst_name]
}
set sum_x 0
set sum_y 0
foreach inst $registers {
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set focus [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]

# TAPS
set nets [dict create]
dict for {name tap} $eco_taps {
  lassign $tap kind first second
  if {$kind eq "pin"} {
    set net [pin_net $first $second]
  } elseif {$kind eq "tree"} {
    set best {}
    foreach entry [repeater_tree [source_net $first] 0] {
      lassign $entry candidate inversions
      if {$inversions != $second} {
        continue
      }
      set reach [distance [net_point $candidate $focus] $focus]
      if {$best eq {} || $reach < [lindex $best 1]} {
        set best [list $candidate $reach]
      }
    }
    if {$best eq {}} {
      fail "no net with $second inversions below $first"
    }
    set net [lindex $best 0]
  } else {
    fail "unknown tap kind $kind"
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    fail "tap $name is on [$net getSigType] net [$net getName]"
  }
  dict set nets $name $net
  lassign [net_point $net $focus] x y
  puts [format "ECO tap %-12s net %-28s driver %-36s pin nearest the registers at %.1f %.1f" $name \
    [$net getName] [expr {[driver $net] eq "" ? "port" : [[driver $net] getName]}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# STATE BEFORE
# Masters, places and status of every instance, and the pins of every net, to show afterwards
# that no cell moved and which nets changed.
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
proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set instances_before [instance_state $block]
set connections_before [net_pins $block]

# SPARES
# A spare is free while every input is on a tie net and its output is open.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}\\d+_\\d+_(\[a-z\]+)\\d+\$" [$inst getName] -> kind]} {
    continue
  }
  if {[output_net $inst] ne "NULL"} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp "^${spare_prefix}.*_tie(lo|hi)_net\$" [$net getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "ECO: [llength $insts] free spares of kind $kind"
}

# The new and rewired nets are routed below the layer that ECO_TOP_LAYER names, so that the
# layers above it keep their masks.
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
}
global_route -start_incremental

# Each cell, in order, takes the free spare of its kind nearest the mean of the points it joins:
# the pins of its tap nets nearest the registers, the spares already taken that drive it, and the
# registers that it drives.
set chosen [dict create]
set record {}
set cell_names {}
foreach {name kind inputs} $eco_cells {
  lappend cell_names $name
}
foreach {name kind inputs} $eco_cells {
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    fail "no free spare of kind $kind for $name"
  }
  set points {}
  foreach {pin net_name} $inputs {
    if {[dict exists $chosen $net_name]} {
      lappend points [centre [dict get $chosen $net_name]]
    } elseif {[dict exists $nets $net_name]} {
      lappend points [net_point [dict get $nets $net_name] $focus]
    } elseif {[lsearch -exact $cell_names $net_name] < 0} {
      fail "$name/$pin reads $net_name, which is neither a tap nor a cell"
    }
  }
  foreach {inst_name pin_name net_name} $eco_pins {
    if {$net_name eq $name} {
      lappend points [centre [find_inst $inst_name]]
    }
  }
  if {[llength $points] == 0} {
    set points [list $focus]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set anchor [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set best {}
  foreach inst [dict get $free $kind] {
    if {$best eq {} || [distance [centre $inst] $anchor] < [distance [centre $best] $anchor]} {
      set best $inst
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set chosen $name $best

  set net [odb::dbNet_create $block $net_prefix$name]
  if {$net eq "NULL"} {
    fail "net $net_prefix$name exists already"
  }
  dict set nets $name $net
}

# CONNECTIONS
# Inputs that the patch names leave their tie nets, and each output drives its own new net.
set held_ties {}
foreach {name kind inputs} $eco_cells {
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      if {[$tie isDoNotTouch]} {
        $tie setDoNotTouch 0
        lappend held_ties $tie
      }
    }
  }
  foreach {pin net_name} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
  }
  [output_iterm $inst] connect [dict get $nets $name]
  $inst setDoNotTouch 1
  lassign [centre $inst] x y
  set joined {}
  foreach {pin net_name} $inputs {
    lappend joined $pin=[[dict get $nets $net_name] getName]
  }
  lappend record [format "%-14s %-22s %-22s %7.2f %7.2f  %s -> %s" $name [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [join $joined " "] [[dict get $nets $name] getName]]
}
foreach tie [lsort -unique $held_ties] {
  $tie setDoNotTouch 1
}
foreach {inst_name pin_name net_name} $eco_pins {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  lappend record [format "%-14s %s/%s" "pin" $inst_name $pin_name]
}

# WIRES
# A net that lost a pin loses its wires and is routed again. A net that only gained pins keeps
# its wires, and the router adds the way to the new pins.
set touched {}
set rewired {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $connections_before $name]} {
    lappend touched $name
    lappend rewired $name
    continue
  }
  set before [dict get $connections_before $name]
  if {$before eq $pins} {
    continue
  }
  lappend touched $name
  foreach pin $before {
    if {[lsearch -exact $pins $pin] < 0} {
      lappend rewired $name
      break
    }
  }
}
foreach name $rewired {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $chosen] spares used, [llength $touched] nets with changed pins, [llength $rewired] of them routed anew: [lsort $rewired]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_metal_drc.rpt -droute_end_iter 64 -verbose 1

# CHECKS
# The ECO may change wires and vias alone: every instance keeps its master, place, orientation
# and status, and none is added or removed.
set instances_after [instance_state $block]
if {[dict size $instances_after] != [dict size $instances_before]} {
  fail "instance count changed from [dict size $instances_before] to [dict size $instances_after]"
}
dict for {name state} $instances_before {
  if {![dict exists $instances_after $name] || [dict get $instances_after $name] ne $state} {
    fail "instance $name changed"
  }
}
puts "ECO: instances unchanged ([dict size $instances_after])"

set record_file [open $::env(ECO_RECORD) w]
puts $record_file "# cell, spare, master, x and y (um), inputs -> output net"
puts $record_file [join $record \n]
puts $record_file "# nets with changed pins: [llength $touched]"
puts $record_file [join [lsort $touched] \n]
close $record_file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
