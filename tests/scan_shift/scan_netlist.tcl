source [file join [file dirname [file normalize [info script]]] .. .. scripts read_design.tcl]

set out_dir $::env(SCAN_SHIFT_DIR)
set chain_count 8
file delete $out_dir/scan_chains.svh

if {[catch {
  foreach lef $::env(SCAN_SHIFT_LEFS) {
    read_lef $lef
  }
  read_def $::env(SCAN_SHIFT_DEF)
} message]} {
  puts "FAIL scan_shift: $message"
  exit 1
}
set block [ord::get_db_block]

# USED SPARES
# A metal-only ECO records each spare that it used on a line "CELL SPARE MASTER X Y PINS -> NET".
# A spare flop is in use when its D has left the spare tie nets, and the record must name exactly
# those flops, so that neither a stray rewire nor a stale record goes unseen.
# scripts/check_gating.tcl holds the same two procs, so change both together.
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

set record [expr {[info exists ::env(SCAN_SHIFT_ECO_SPARES)] ? $::env(SCAN_SHIFT_ECO_SPARES) : ""}]
set used [used_spare_flops $block scan_shift $record]

# NETLIST
# Taps, fill and decaps have no logic view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/sru_scan.v

# CHAIN FILE
# Lines "chain N CLOCK LENGTH scan_in[N] scan_out[N]", each followed by its flops in order.
set lengths [dict create]
set members [dict create]
if {[catch {open $::env(SCAN_SHIFT_CHAINS)} file]} {
  puts "FAIL scan_shift: $file"
  exit 1
}
while {[gets $file line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length]} {
    dict set lengths $chain $length
    dict set members $chain {}
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict lappend members $chain $name
  }
}
close $file

# POLARITY
# Every SDFH flop inverts, having only QN, and so does every inverter on a link. A link is
# followed from a scan_in port or a QN pin, through buffers and inverters, to the next SI pin.
proc next_stage {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set inverts [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $inverts}]]
          }
        }
      }
    }
  }
  return $found
}

# SPARE FLOPS
# Every scan flop is on a listed chain except the spare flops, which are known by name, and must
# be on none. A spare flop that the ECO put to use is a functional flop off the chains.
set listed [dict create]
dict for {chain names} $members {
  foreach name $names {
    dict set listed $name $chain
  }
}
set spare_flops 0
set functional {}
set spares_listed {}
set unlisted {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[spare_cell $name]} {
    if {[dict exists $used $name]} {
      lappend functional $name
    } else {
      incr spare_flops
    }
    if {[dict exists $listed $name]} {
      lappend spares_listed $name
    }
  } elseif {![dict exists $listed $name]} {
    lappend unlisted $name
  }
}
puts "INFO $spare_flops spare flops and [llength $functional] used spare flops, [llength $spares_listed] of them on a chain, [llength $unlisted] other scan flops on no chain"
foreach name $functional {
  puts "INFO functional flop off the chains: $name, a used spare ([dict get $used $name] in the ECO record)"
}
if {[llength $spares_listed]} {
  puts "FAIL scan_shift: [llength $spares_listed] spare flops on a chain, such as [lindex $spares_listed 0]"
}
if {[llength $unlisted]} {
  puts "FAIL scan_shift: [llength $unlisted] scan flops on no chain, such as [lindex $unlisted 0]"
}
if {[llength $spares_listed] || [llength $unlisted]} {
  exit 1
}

set problems 0
set spares_traced {}
set length_list {}
set invert_list {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts "FAIL scan_shift: chain $chain is not in $::env(SCAN_SHIFT_CHAINS)"
    exit 1
  }
  set length [dict get $lengths $chain]
  if {$length != [llength [dict get $members $chain]]} {
    puts "FAIL scan_shift: chain $chain lists [llength [dict get $members $chain]] flops for a length of $length"
    exit 1
  }
  foreach name [dict get $members $chain] {
    if {[$block findInst $name] == "NULL"} {
      puts "FAIL scan_shift: chain $chain names $name, which is not in the layout"
      exit 1
    }
  }

  # A net that keeps the port's name after the port has moved to another net becomes a second
  # driver of the port in the written netlist.
  set stale [$block findNet "scan_out\[$chain\]"]
  if {$stale != "NULL" && [$stale getBTerms] eq ""} {
    puts "INFO chain $chain: net scan_out\[$chain\] is no longer the port's net, so the netlist drives the port twice"
  }

  # The links are taken from the layout, so a broken one is left for the simulation to find.
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverters 0
  set traced 0
  set end ""
  while {$traced <= $length} {
    set loads [next_stage $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] loads after $traced flops"
      break
    }
    lassign [lindex $loads 0] kind stage inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      set end $stage
      break
    }
    incr traced
    if {[spare_cell [$stage getName]]} {
      lappend spares_traced [$stage getName]
    }
    set net [[$stage findITerm QN] getNet]
    if {$net == "NULL"} {
      set end "open QN after $traced flops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]" || $traced != $length} {
    incr problems
  }
  set invert [expr {($length + $inverters) % 2}]
  lappend length_list $length
  lappend invert_list $invert
  puts "INFO chain $chain: $length flops listed, $traced traced to $end, $inverters inverters on links, output [expr {$invert ? "inverted" : "true"}]"
}
if {[llength $spares_traced]} {
  puts "FAIL scan_shift: [llength $spares_traced] spare flops wired into a chain, such as [lindex $spares_traced 0]"
  exit 1
}

set header [open $out_dir/scan_chains.svh w]
puts $header "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join $length_list {, }]};"
puts $header "localparam bit CHAIN_INVERTS \[$chain_count\] = '{[join $invert_list {, }]};"
puts $header "localparam int SPARE_FLOPS = $spare_flops;"
puts $header "localparam int USED_SPARES = [llength $functional];"
puts $header "localparam string USED_SPARE_NAMES = \"[join $functional {, }]\";"
close $header
puts "INFO $problems chains differ from the chain file in the layout"
