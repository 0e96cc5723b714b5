source [file join [file dirname [info script]] read_design.tcl]

set limit 80.0                   ;# percent of flops behind stall-driven gates, at least
set stall_patterns {*stall*}
set reset_patterns {*u_core_rst* *u_axi_rst*}
set levels 4                    ;# logic levels searched behind an enable
if {[info exists ::env(GATING_LEVELS)]} {
  set levels $::env(GATING_LEVELS)
}

set block [read_design clock_gating]

# CELLS AND NETS
proc kind {master} {
  if {[$master isBlock]} {
    return memory
  }
  set name [$master getName]
  switch -regexp -- $name {
    {^ICG}          { return gate }
    {^(DFF|SDF)}    { return flop }
    {^D[HL]Lx}      { return latch }
    {^TIE}          { return constant }
  }
  return logic
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc module_prefix {name} {
  if {[regexp {^([^/.]+)[/.]} $name -> prefix]} {
    return $prefix
  }
  return sru
}

# ENABLE CONES
# The cone behind a gate's ENA is searched back through logic to registers, ports and ties.
# Buffers and inverters cost no level, so long reset and stall fan-out trees do not hide the
# source. What each source is gives the enable's family.
proc enable_family {gate} {
  global levels stall_patterns reset_patterns
  set classes {}
  set seen {}
  set queue [list [list [[$gate findITerm ENA] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    if {$net == "NULL"} {
      dict set classes undriven 1
      continue
    }
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[input_port $net] ne ""} {
      dict set classes port 1
      continue
    }
    set source [driver $net]
    if {$source == "NULL"} {
      dict set classes undriven 1
      continue
    }
    set inst [$source getInst]
    set kind [kind [$inst getMaster]]
    switch -- $kind {
      flop - latch {
        if {[matches [$inst getName] $stall_patterns]} {
          dict set classes stall 1
        } elseif {[matches [$inst getName] $reset_patterns]} {
          dict set classes reset 1
        } else {
          dict set classes register 1
        }
      }
      gate - memory - constant {
        dict set classes $kind 1
      }
      default {
        set inputs [signal_inputs $inst]
        set next [expr {[llength $inputs] > 1 ? $level + 1 : $level}]
        if {$next > $levels} {
          dict set classes deeper 1
          continue
        }
        foreach input $inputs {
          lappend queue [list $input $next]
        }
      }
    }
  }
  return [join [lsort [dict keys $classes]] " + "]
}

# CLOCK PATHS
# A flop's clock is followed back through buffers, inverters and gates to its port. The result is
# the list of gates on the way, nearest first, and the root: a port name, or "logic".
array set path_of {}
proc clock_path {net} {
  global path_of
  if {$net == "NULL"} {
    return [list {} undriven]
  }
  if {[info exists path_of([$net getId])]} {
    return $path_of([$net getId])
  }
  set port [input_port $net]
  set source [driver $net]
  if {$port ne ""} {
    set result [list {} $port]
  } elseif {$source == "NULL"} {
    set result [list {} undriven]
  } else {
    set inst [$source getInst]
    set inputs [signal_inputs $inst]
    if {[kind [$inst getMaster]] eq "gate"} {
      lassign [clock_path [[$inst findITerm CLK] getNet]] gates root
      set result [list [concat [list $inst] $gates] $root]
    } elseif {[llength $inputs] == 1} {
      set result [clock_path [lindex $inputs 0]]
    } else {
      set result [list {} logic]
    }
  }
  set path_of([$net getId]) $result
  return $result
}

# USED SPARES
# A metal-only ECO records each spare that it used on a line "CELL SPARE MASTER X Y PINS -> NET".
# A spare flop is in use when its D has left the spare tie nets, and the record must name exactly
# those flops, so that neither a stray rewire nor a stale record goes unseen.
# tests/scan_shift/scan_netlist.tcl holds the same two procs, so change both together.
proc spare_tie_net {net} {
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [spare_cell [$inst getName]]
        && [string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc used_spare_flops {block check record} {
  set named [dict create]
  if {$record ne ""} {
    if {[catch {open $record} file]} {
      puts "FAIL $check: $file"
      exit 1
    }
    while {[gets $file line] >= 0} {
      if {![string match #* $line] && [regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\S+\s.*->\s*\S+\s*$} $line -> cell spare]} {
        dict set named $spare $cell
      }
    }
    close $file
  }

  set used [dict create]
  set mismatches {}
  dict for {name cell} $named {
    if {![spare_cell $name] || [$block findInst $name] == "NULL"} {
      lappend mismatches "$name (in the record, no spare cell of the layout)"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![spare_cell $name] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set tied [spare_tie_net [[$inst findITerm D] getNet]]
    set listed [dict exists $named $name]
    if {!$tied && !$listed} {
      lappend mismatches "$name (D off the tie nets, not in the record)"
    } elseif {$tied && $listed} {
      lappend mismatches "$name (in the record, D still on a tie net)"
    } elseif {!$tied} {
      dict set used $name [dict get $named $name]
    }
  }
  foreach mismatch $mismatches {
    puts "INFO layout and ECO record disagree: $mismatch"
  }
  if {[llength $mismatches]} {
    puts "FAIL $check: layout and ECO record disagree on [llength $mismatches] spare cells, such as [lindex $mismatches 0]"
    exit 1
  }
  return $used
}

set record [expr {[info exists ::env(CHECK_ECO_SPARES)] ? $::env(CHECK_ECO_SPARES) : ""}]
set used [used_spare_flops $block clock_gating $record]

# COUNT
set flops 0
set gated 0
set stall_gated 0
set roots [dict create]
set spare_roots [dict create]
set spare_flops 0
set spare_gated 0
set spare_stall 0
set used_lines {}
set used_ungated 0
set spare_clocks {}
set prefixes [dict create]
set family_of [dict create]
set gate_flops [dict create]
foreach inst [$block getInsts] {
  set kind [kind [$inst getMaster]]
  if {$kind eq "gate"} {
    dict set family_of [$inst getName] [enable_family $inst]
    dict incr gate_flops [$inst getName] 0
  }
}

foreach inst [$block getInsts] {
  if {[kind [$inst getMaster]] ne "flop"} {
    continue
  }
  lassign [clock_path [[$inst findITerm CLK] getNet]] gates root
  set behind_gate [expr {[llength $gates] > 0}]
  set behind_stall 0
  foreach gate $gates {
    if {[string match *stall* [dict get $family_of [$gate getName]]]} {
      set behind_stall 1
    }
  }
  if {$behind_gate} {
    dict incr gate_flops [[lindex $gates 0] getName]
  }
  incr flops
  incr gated $behind_gate
  incr stall_gated $behind_stall

  # Spare flops count like any other flop, and are reported apart. A used spare is a functional flop.
  if {[spare_cell [$inst getName]]} {
    lappend spare_clocks [list [$inst getName] $gates]
  }
  if {[dict exists $used [$inst getName]]} {
    incr used_ungated [expr {!$behind_gate}]
    lappend used_lines [format "%s (%s in the ECO record), %s, clocked from %s" [$inst getName] \
      [dict get $used [$inst getName]] [expr {$behind_stall ? "behind a stall-driven gate" : $behind_gate ? "behind a gate" : "ungated"}] $root]
  } elseif {[spare_cell [$inst getName]]} {
    incr spare_flops
    incr spare_gated $behind_gate
    incr spare_stall $behind_stall
    dict incr spare_roots $root
    continue
  }
  dict incr roots $root
  set prefix [module_prefix [$inst getName]]
  if {![dict exists $prefixes $prefix]} {
    dict set prefixes $prefix {0 0 0}
  }
  dict set prefixes $prefix [lmap total [dict get $prefixes $prefix] count [list 1 $behind_gate $behind_stall] {
    expr {$total + $count}
  }]
}

# SPARE GATES
# Each spare flop takes its clock from its own group's gate alone. The gate's enable and test
# enable sit on the group's tie cells, and on the low tie while no flop of the group is in use,
# so that idle spares take no clock edge.
proc tie_kind {net} {
  if {$net == "NULL"} {
    return ""
  }
  set source [driver $net]
  if {$source == "NULL" || ![spare_cell [[$source getInst] getName]]} {
    return ""
  }
  switch -glob -- [[[$source getInst] getMaster] getName] {
    TIELO* { return low }
    TIEHI* { return high }
  }
  return ""
}

set spare_gate_faults {}
set spare_gates [dict create]
foreach entry $spare_clocks {
  lassign $entry name gates
  regexp {^(.*_)flop\d+$} $name -> group
  set gate [lindex $gates 0]
  if {[llength $gates] != 1 || ![string match ${group}gate* [$gate getName]]} {
    lappend spare_gate_faults "$name (clocked through [llength $gates] gates, [join [lmap gate $gates {$gate getName}] {, }], not its group's gate alone)"
    continue
  }
  dict set spare_gates [$gate getName] $group
}
dict for {name group} $spare_gates {
  set gate [$block findInst $name]
  set enable [tie_kind [[$gate findITerm ENA] getNet]]
  set test [tie_kind [[$gate findITerm SE] getNet]]
  set in_use [llength [lsearch -all -glob [dict keys $used] ${group}flop*]]
  if {$test ne "low" || $enable eq "" || ($enable eq "high" && !$in_use) || ($enable eq "low" && $in_use)} {
    lappend spare_gate_faults "$name (enable on a [expr {$enable eq {} ? {net other than a spare tie} : "$enable tie"}], test enable on a [expr {$test eq {} ? {net other than a spare tie} : "$test tie"}], $in_use flops of the group in use)"
  }
}
puts [format "INFO spare gates %d, %d faults" [dict size $spare_gates] [llength $spare_gate_faults]]
foreach fault [lrange $spare_gate_faults 0 9] {
  puts "INFO spare gate fault: $fault"
}

proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

# REPORT
dict for {root count} $roots {
  puts [format "INFO %d flops clocked from %s" $count $root]
}

set families [dict create]
dict for {name family} $family_of {
  set counts [expr {[dict exists $families $family] ? [dict get $families $family] : {0 0}}]
  dict set families $family [list [expr {[lindex $counts 0] + 1}] [expr {[lindex $counts 1] + [dict get $gate_flops $name]}]]
}
puts [format "INFO %-42s %6s %7s %7s" "enable family" gates flops share]
foreach family [lsort [dict keys $families]] {
  lassign [dict get $families $family] count behind
  puts [format "INFO %-42s %6d %7d %6.1f%%" $family $count $behind [percent $behind $flops]]
}
foreach name [lsort [dict keys $family_of]] {
  if {![string match *stall* [dict get $family_of $name]]} {
    puts [format "INFO no stall in enable: %s (%s, %d flops)" $name [dict get $family_of $name] [dict get $gate_flops $name]]
  }
}

puts [format "INFO %-14s %7s %7s %7s %7s" prefix flops gated stall share]
foreach prefix [lsort [dict keys $prefixes]] {
  lassign [dict get $prefixes $prefix] count behind_gate behind_stall
  puts [format "INFO %-14s %7d %7d %7d %6.1f%%" $prefix $count $behind_gate $behind_stall [percent $behind_stall $count]]
}
puts [format "INFO spare flops %d: %d behind a gate, %d behind a stall-driven gate%s" \
  $spare_flops $spare_gated $spare_stall [join [lmap {root count} $spare_roots {format ", %d clocked from %s" $count $root}] ""]]
puts [format "INFO ungated functional flops %d, %d of them used spares" \
  [expr {$flops - $spare_flops - $gated + $spare_gated}] $used_ungated]
foreach line $used_lines {
  puts "INFO used spare flop $line"
}
puts [format "INFO gated %d of %d flops, %.2f%%" $gated $flops [percent $gated $flops]]

set share [percent $stall_gated $flops]
set passed [expr {$flops > 0 && [dict size $family_of] > 0 && $share >= $limit && [llength $spare_gate_faults] == 0}]
set used_note [expr {[dict size $used] ? ", used spares counted as functional flops: [join [dict keys $used] {, }]" : ""}]
puts [format "%s clock_gating: %d of %d flops behind stall-driven gates, %.2f%% (at least %.0f%%), %d of the flops spares behind %d spare gates, %d spare gate faults%s" \
  [expr {$passed ? "PASS" : "FAIL"}] $stall_gated $flops $share $limit $spare_flops [dict size $spare_gates] \
  [llength $spare_gate_faults] $used_note]
exit [expr {!$passed}]
