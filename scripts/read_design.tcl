# DESIGN
# CHECK_DEF is read if set, else CHECK_NETLIST with its top CHECK_TOP (sru). A design that cannot
# be read fails the check.
proc read_design {check} {
  set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef
  if {[info exists ::env(CHECK_LEFS)] && $::env(CHECK_LEFS) ne ""} {
    set lefs $::env(CHECK_LEFS)
  }

  suppress_message ORD 2011
  set source ""
  if {[catch {
    foreach lef $lefs {
      if {![file readable $lef]} {
        error "cannot read $lef"
      }
      read_lef $lef
    }
    if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
      set source $::env(CHECK_DEF)
      if {![file readable $source]} {
        error "cannot read it"
      }
      read_def $source
    } elseif {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
      set source $::env(CHECK_NETLIST)
      if {![file readable $source]} {
        error "cannot read it"
      }
      read_verilog $source
      link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "sru"}]
    } else {
      error "neither CHECK_DEF nor CHECK_NETLIST is set"
    }
    set block [ord::get_db_block]
    if {$block == "NULL" || [llength [$block getInsts]] == 0} {
      error "no cells"
    }
  } message]} {
    puts "FAIL $check: [expr {$source ne "" ? "$source: " : ""}]$message"
    exit 1
  }
  puts "INFO $check: read $source"
  return $block
}

# A cell with no signal pin (tap, fill, decap) has no logic.
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# SPARE CELLS
# Spare cells are told from the design's own cells by their instance names alone, the names that
# flow/spares.tcl gives them.
set ::spare_prefix spare_

proc spare_cell {name} {
  return [string match "${::spare_prefix}*" $name]
}
