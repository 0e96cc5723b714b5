# TARGETS
set top_layer M7
set bus_share 3                      ;# one M7 track in this many is the encoder core's
set corners {slow typical fast}
set min_m7_cover 0.99                ;# share of M7 outside the reserved tracks that OBS must block

set pin_sides {
  west  {rec_* bnd_* src_*}
  east  {res_* s_axi_*}
  south {clk rst_n axi_clk axi_rst_n scan_*}
}

set port_clocks {
  clk     {rec_* bnd_* src_* res_* rst_n scan_*?[0-6]?}
  axi_clk {s_axi_* axi_rst_n scan_*?7?}
}

# Clock periods and port budgets (max, min) of each mode, in ps
set modes {
  func {
    clocks  {}
    budgets {
      {rec_* bnd_*}           {clk 380 0}
      {src_*}                 {clk 470 0}
      {res_*}                 {clk 420 0}
      {s_axi_*}               {axi_clk 940 0}
      {scan_*}                {clk 0 0}
    }
    scan_en 0
  }
  shift {
    clocks  {clk 5000 axi_clk 5000}
    budgets {
      {scan_*?[0-6]?}                  {clk 2000 0}
      {scan_*?7?}                      {axi_clk 2000 0}
      {rec_* bnd_* src_* res_* s_axi_*} {clk 0 0}
    }
    scan_en 1
  }
}

set failures 0
set checks 0

proc verdict {name passed figures} {
  global failures checks
  incr checks
  if {$passed} {
    puts "PASS $name: $figures"
  } else {
    puts "FAIL $name: $figures"
    incr failures
  }
}

# A check that stops on an error fails with the error as its figure.
proc check {name script} {
  if {[catch {uplevel #0 $script} message]} {
    verdict $name 0 "cannot check: [lindex [split $message "\n"] 0]"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc expected_side {name} {
  dict for {side patterns} $::pin_sides {
    if {[matches $name $patterns]} {
      return $side
    }
  }
  return none
}

proc expected_clock {name} {
  dict for {clock patterns} $::port_clocks {
    if {[matches $name $patterns]} {
      return $clock
    }
  }
  return none
}

# Names and directions of two port lists, compared bit by bit
proc compare_ports {reference ports} {
  set faults {}
  dict for {name direction} $reference {
    if {![dict exists $ports $name]} {
      lappend faults "$name missing"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend faults "$name [dict get $ports $name] (RTL $direction)"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $reference $name]} {
      lappend faults "$name not in the RTL"
    }
  }
  return $faults
}

proc port_figures {ports faults} {
  set text "[dict size $ports] bits, [llength $faults] differences"
  if {[llength $faults]} {
    append text ": [join [lrange $faults 0 7] {, }]"
  }
  return $text
}

proc bits {name msb lsb} {
  if {$msb eq ""} {
    return [list $name]
  }
  set names {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Runs a command with its report caught, and fails on an error or a warning in it.
proc without_warnings {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings, first [lindex $warnings 0]"
  }
}

set view_dir [setting VIEW_DIR]
proc view {name} {
  set path [file join $::view_dir $name]
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# LEVEL
# The top and clocks come from the level's design file, the outline from its flow configuration.
set design_top ""
set outline {}
check level {
  set script {
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
for clock in design["clocks"]:
    print(clock["port"], round(1000 * clock["period_ns"]))
}
  set lines [split [string trim [exec [setting VIEW_PYTHON] -c $script [setting VIEW_DESIGN]]] "\n"]
  set name [lindex $lines 0]
  set periods {}
  foreach line [lrange $lines 1 end] {
    dict set periods {*}$line
  }
  set clocks {}
  foreach clock {clk axi_clk} {
    if {![dict exists $periods $clock]} {
      error "no clock $clock in [setting VIEW_DESIGN]"
    }
    lappend clocks $clock [dict get $periods $clock]
  }
  if {![regexp -line {^[ \t]*export[ \t]+DIE_AREA[ \t]*=[ \t]*0[ \t]+0[ \t]+([0-9.]+)[ \t]+([0-9.]+)[ \t]*$} [read_text [setting VIEW_CONFIG]] -> width height]} {
    error "no DIE_AREA from the origin in [setting VIEW_CONFIG]"
  }
  if {![regexp {^\w+$} $name]} {
    error "no top in [setting VIEW_DESIGN]"
  }
  dict set modes func clocks $clocks
  set outline [list $width $height]
  set design_top $name
  verdict level 1 "top $design_top, die $width x $height um, [join [lmap {clock period} $clocks {string cat "$clock $period ps"}] {, }] in functional mode"
}
if {$design_top eq ""} {
  puts "check_views: $checks checks, $failures failed"
  exit 1
}

# RTL PORTS
# The ANSI port list of the top's module; a port without a direction takes the one before it.
proc rtl_ports {path} {
  set text [read_text $path]
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  set start -1
  if {[regexp -indices "\\mmodule\\s+$::design_top\\M" $text found]} {
    set start [lindex $found 0]
  }
  set end [string first ");" $text $start]
  if {$start < 0 || $end < 0} {
    error "no module $::design_top in $path"
  }
  set ports {}
  set direction ""
  foreach item [split [string range $text $start $end] ","] {
    if {[regexp {\m(input|output|inout)\M(.*)$} $item -> direction rest]} {
      set range ""
      if {[regexp {\[([^\]]*)\]} $rest -> range] && ![regexp {^\s*(\d+)\s*:\s*(\d+)\s*$} $range]} {
        error "cannot read the range \[$range\] in $path"
      }
    } elseif {$direction eq ""} {
      continue
    }
    if {![regexp {([A-Za-z_][A-Za-z0-9_]*)\s*\)?\s*$} $item -> name]} {
      error "cannot read the port in '[string trim $item]'"
    }
    lassign [split $range ":"] msb lsb
    foreach bit [bits $name [string trim $msb] [string trim $lsb]] {
      dict set ports $bit $direction
    }
  }
  if {![dict size $ports]} {
    error "no ports in $path"
  }
  return $ports
}

set rtl {}
check rtl_ports {
  set rtl [rtl_ports [setting VIEW_RTL]]
  verdict rtl_ports 1 "[dict size $rtl] port bits in [file tail [setting VIEW_RTL]]"
}
if {![dict size $rtl]} {
  puts "check_views: $checks checks, $failures failed"
  exit 1
}

# LEF
set master NULL
set supply {}
check lef_read {
  foreach lef [setting VIEW_LEFS] {
    read_lef $lef
  }
  without_warnings [list read_lef [view $design_top.lef]]
  set db     [ord::get_db]
  set tech   [$db getTech]
  set dbu    [$tech getDbUnitsPerMicron]
  set master [$db findMaster $design_top]
  if {$master == "NULL"} {
    error "no macro $design_top in $design_top.lef"
  }
  set macros [lmap {- name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read_text [view $design_top.lef]]] {set name}]
  verdict lef_read [expr {[$master getType] eq "BLOCK" && $macros eq [list $design_top]}] \
    "[llength [setting VIEW_LEFS]] kit LEFs, then macro $design_top of class [$master getType], macros [join $macros {, }] in $design_top.lef"
}

if {$master == "NULL"} {
  foreach name {lef_pins lef_outline lef_supply lef_top_layer lef_obstructions lef_reserved_tracks lef_pin_sides} {
    verdict $name 0 "not checked, because $design_top.lef could not be read"
  }
} else {
  set lef_ports {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supply [$mterm getName] $mterm
    } else {
      dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }

  check lef_pins {
    set faults [compare_ports $rtl $lef_ports]
    verdict lef_pins [expr {![llength $faults]}] [port_figures $lef_ports $faults]
  }

  check lef_outline {
    lassign [$master getOrigin] origin_x origin_y
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    verdict lef_outline [expr {abs($width - [lindex $outline 0]) < 0.0005 && abs($height - [lindex $outline 1]) < 0.0005
                               && $origin_x == 0 && $origin_y == 0}] \
      [format "%.3f x %.3f um at (%.3f, %.3f) (fixed %.3f x %.3f)" $width $height \
        [microns $origin_x] [microns $origin_y] {*}$outline]
  }

  # Every shape of the macro, as {owner layer box}
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [$box getTechLayer] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list OBS [$box getTechLayer] $box]
  }

  set m7 [$tech findLayer $top_layer]
  set top_level [$m7 getRoutingLevel]

  check lef_supply {
    set figures {}
    set passed [expr {[dict exists $supply VDD] && [dict exists $supply VSS]}]
    foreach {name type} {VDD POWER VSS GROUND} {
      if {![dict exists $supply $name]} {
        lappend figures "no $name"
        continue
      }
      set mterm [dict get $supply $name]
      set lefts {}
      set widths {}
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          if {[$box getTechLayer] == $m7} {
            lappend lefts [$box xMin]
            lappend widths [$box getDX]
          }
        }
      }
      set lefts [lsort -integer -unique $lefts]
      set steps {}
      foreach a [lrange $lefts 0 end-1] b [lrange $lefts 1 end] {
        lappend steps [expr {$b - $a}]
      }
      set steps [lsort -integer -unique $steps]
      set widths [lsort -integer -unique $widths]
      if {[$mterm getSigType] ne $type || ![llength $lefts] || [lsort -unique $layers] ne [list $top_layer]} {
        set passed 0
      }
      lappend figures [format "%s (%s) %d shapes on %s, %s um wide, every %s um from %.3f um" $name \
        [$mterm getSigType] [llength $lefts] [join [lsort -unique $layers] /] \
        [join [lmap width $widths {format %.3f [microns $width]}] /] \
        [join [lmap step $steps {format %.3f [microns $step]}] /] \
        [expr {[llength $lefts] ? [microns [lindex $lefts 0]] : 0}]]
    }
    verdict lef_supply $passed [join $figures {; }]
  }

  proc above_top {layer top_level} {
    if {[$layer getType] eq "ROUTING"} {
      return [expr {[$layer getRoutingLevel] > $top_level}]
    }
    if {[$layer getType] eq "CUT"} {
      set upper [$layer getUpperLayer]
      return [expr {$upper != "NULL" && [$upper getRoutingLevel] > $top_level}]
    }
    return 0
  }

  check lef_top_layer {
    set high {}
    foreach shape $shapes {
      lassign $shape owner layer
      if {[above_top $layer $top_level]} {
        dict incr high "$owner on [$layer getName]"
      }
    }
    verdict lef_top_layer [expr {![dict size $high]}] \
      "[llength $shapes] shapes, [tcl::mathop::+ 0 {*}[dict values $high]] above $top_layer[expr {[dict size $high] ? ": [join [lrange [dict keys $high] 0 7] {, }]" : ""}]"
  }

  check lef_obstructions {
    set blocked {}
    foreach shape $shapes {
      lassign $shape owner layer
      if {$owner eq "OBS" && [$layer getType] eq "ROUTING"} {
        dict set blocked [$layer getRoutingLevel] 1
      }
    }
    set open {}
    for {set level 1} {$level <= $top_level} {incr level} {
      if {![dict exists $blocked $level]} {
        lappend open [[$tech findRoutingLayer $level] getName]
      }
    }
    verdict lef_obstructions [expr {![llength $open]}] \
      "OBS on routing layers [join [lmap level [lsort -integer [dict keys $blocked]] {[$tech findRoutingLayer $level] getName}] {, }][expr {[llength $open] ? ", none on [join $open {, }]" : ""}]"
  }

  # RESERVED M7 TRACKS
  # The kit's first M7 track lies at its track offset from the die's west edge, and every third
  # track from there is reserved. Each must keep room for a wire and its spacing on both sides.
  check lef_reserved_tracks {
    set tracks [read_text [setting VIEW_TRACKS]]
    if {![regexp "make_tracks\\s+$top_layer\\s+-x_offset\\s+(\\S+)\\s+-x_pitch\\s+(\\S+)" $tracks -> offset pitch]} {
      error "no $top_layer track offset in [setting VIEW_TRACKS]"
    }
    set offset [expr {round($offset * $dbu)}]
    set pitch  [expr {round($pitch * $dbu)}]
    if {$pitch != [$m7 getPitch]} {
      error "track pitch [microns $pitch] um differs from the layer's [microns [$m7 getPitch]] um"
    }
    set period [expr {$bus_share * $pitch}]
    set clear  [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set width  [$master getWidth]
    set height [$master getHeight]
    set reserved [expr {($width - $offset) / $period + 1}]

    set closed {}
    set covered 0.0
    foreach shape $shapes {
      lassign $shape owner layer box
      if {$layer != $m7} {
        continue
      }
      if {$owner eq "OBS"} {
        set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
      }
      set first [expr {max(0, ([$box xMin] - $offset - $clear) / $period)}]
      for {set index $first} {$index < $reserved} {incr index} {
        set x [expr {$offset + $index * $period}]
        if {$x - $clear >= [$box xMax]} {
          break
        }
        if {[$box xMin] < $x + $clear && [$box xMax] > $x - $clear} {
          dict set closed [format %.3f [microns $x]] $owner
        }
      }
    }
    set free_area [expr {(double($width) - $reserved * 2 * $clear) * $height}]
    set cover [expr {$covered / $free_area}]
    verdict lef_reserved_tracks [expr {![dict size $closed] && $cover >= $min_m7_cover}] \
      [format "%d reserved tracks every %.3f um from %.3f um, %d closed%s; OBS blocks %.2f%% of %s elsewhere (at least %.0f%%)" \
        $reserved [microns $period] [microns $offset] [dict size $closed] \
        [expr {[dict size $closed] ? " ([join [lrange [dict keys $closed] 0 5] {, }])" : ""}] \
        [expr {100 * $cover}] $top_layer [expr {100 * $min_m7_cover}]]
  }

  check lef_pin_sides {
    set width  [$master getWidth]
    set height [$master getHeight]
    set wrong {}
    set groups {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[dict exists $supply $name]} {
        continue
      }
      set sides {}
      set layers {}
      set directions {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
          lappend directions [[$box getTechLayer] getDirection]
          if {[$box xMin] <= 0} { lappend sides west }
          if {[$box xMax] >= $width} { lappend sides east }
          if {[$box yMin] <= 0} { lappend sides south }
          if {[$box yMax] >= $height} { lappend sides north }
        }
      }
      set sides [lsort -unique $sides]
      set expected [expected_side $name]
      set direction [expr {$expected in {west east} ? "HORIZONTAL" : "VERTICAL"}]
      if {$sides ne [list $expected] || [lsort -unique $directions] ne [list $direction]} {
        lappend wrong "$name ([join $sides /] on [join [lsort -unique $layers] /], expected $expected on a [string tolower $direction] layer)"
      }
      if {![regexp {^(rec|bnd|src|res|s_axi)_} $name -> group]} {
        regsub {\[\d+\]$} $name {} group
      } else {
        append group _*
      }
      dict lappend groups "$group [join $sides /] [join [lsort -unique $layers] /]" $name
    }
    foreach key [lsort [dict keys $groups]] {
      puts "INFO pin map $key: [llength [dict get $groups $key]] pins"
    }
    verdict lef_pin_sides [expr {![llength $wrong]}] \
      "[dict size $lef_ports] signal pins, [llength $wrong] off their die edge or its layer direction[expr {[llength $wrong] ? ": [join [lrange $wrong 0 7] {, }]" : ""}]"
  }
}

# LIBERTY
# Each corner's model, its ports against the RTL and the clock of every timing arc. Bits with no
# arc are listed, because the interface leaves some unused.
foreach corner $corners {
  check "lib_$corner" {
    set path [view ${design_top}_$corner.lib]
    set read_fault ""
    catch {without_warnings [list read_liberty $path]} read_fault
    set library [sta::find_liberty ${design_top}_$corner]
    if {$library eq "NULL" || $library eq ""} {
      error "no library ${design_top}_$corner in $path"
    }
    set cell [$library find_liberty_cell $design_top]
    if {$cell eq "NULL" || $cell eq ""} {
      error "no cell $design_top in $path"
    }
    set lib_ports {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set lib_ports [$member name] [get_property $port direction]
        }
        $members finish
      } else {
        dict set lib_ports [$port name] [get_property $port direction]
      }
    }
    $ports finish
    set faults [compare_ports $rtl $lib_ports]

    # Related clocks, from the text, pin by pin
    set text [read_text $path]
    set related {}
    set pin ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        dict set related $pin {}
      } elseif {$pin ne "" && [regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> clock]} {
        dict lappend related $pin $clock
      }
    }
    set wrong_clock {}
    set no_arc {}
    dict for {pin clocks} $related {
      if {$pin in {clk axi_clk}} {
        continue
      }
      set clocks [lsort -unique $clocks]
      if {![llength $clocks]} {
        lappend no_arc $pin
      } elseif {$clocks ne [list [expected_clock $pin]]} {
        lappend wrong_clock "$pin ([join $clocks /])"
      }
    }
    set estimate [regexp {/\*[^*]*Estimate} $text]
    puts "INFO lib_$corner bits without arcs: [join $no_arc { }]"
    verdict "lib_$corner" [expr {$read_fault eq "" && ![llength $faults] && [dict size $related] == [dict size $lib_ports]
                               && ![llength $wrong_clock] && $estimate}] \
      "[expr {$read_fault eq "" ? "" : "read with $read_fault; "}][port_figures $lib_ports $faults]; [expr {[dict size $lib_ports] - [llength $no_arc]}] with arcs, [llength $wrong_clock] on the wrong clock[expr {[llength $wrong_clock] ? " ([join [lrange $wrong_clock 0 5] {, }])" : ""}], [llength $no_arc] without; estimate note [expr {$estimate ? "present" : "missing"}]"

    # Insertion delay, from the clock tree tables at the smallest input transition
    foreach clock {clk axi_clk} {
      set delays {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "pin\\(\"$clock\"\\).*?timing_type : $type;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[-0-9.e\]+)," $text -> delay]} {
          error "no $type table for $clock in $path"
        }
        lappend delays $delay
      }
      puts [format "INFO lib_%s %s insertion delay %s ps (min, max rise, smallest input transition)" $corner $clock [join $delays { to }]]
    }
  }
}

# NETLIST
check netlist_ports {
  set text [read_text [view $design_top.v]]
  set start -1
  if {[regexp -indices "\\mmodule\\s+$design_top\\s*\\(" $text found]} {
    set start [lindex $found 0]
  }
  set end [string first "endmodule" $text $start]
  if {$start < 0 || $end < 0} {
    error "no module $design_top in $design_top.v"
  }
  set body [string range $text $start $end]
  set netlist_ports {}
  foreach {- direction msb lsb names} [regexp -all -inline {(?n)^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);} $body] {
    foreach name [split $names ","] {
      foreach bit [bits [string trim $name] $msb $lsb] {
        dict set netlist_ports $bit $direction
      }
    }
  }
  set scan_flops [regexp -all {(?n)^\s*SDFH\w+\s} $body]
  set faults [compare_ports $rtl $netlist_ports]
  verdict netlist_ports [expr {![llength $faults] && $scan_flops > 0}] \
    "[port_figures $netlist_ports $faults]; $scan_flops scan flops"
}

# SPEF
# The header and the port section of each corner's parasitics, and an end to the last net.
foreach corner $corners {
  check "spef_$corner" {
    set path [view ${design_top}_$corner.spef]
    set file [open $path]
    set design ""
    set names {}
    set spef_ports {}
    set section ""
    set nets 0
    while {[gets $file line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set nets 1
        break
      }
      if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
        continue
      }
      if {[regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS)\s*$} $line -> section]} {
        continue
      }
      if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
      } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\M} $line -> name direction]} {
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        dict set spef_ports [string map {\\ {}} $name] [dict get {I input O output B inout} $direction]
      }
    }
    seek $file [expr {max(0, [file size $path] - 4096)}]
    set tail [string trim [read $file]]
    close $file
    set ended [regexp {\n\*END$} $tail]
    set faults [compare_ports $rtl $spef_ports]
    verdict "spef_$corner" [expr {$design eq $design_top && ![llength $faults] && $nets && $ended}] \
      "design '$design', ports [port_figures $spef_ports $faults], nets [expr {$nets ? "follow" : "missing"}], [expr {$ended ? "complete" : "cut short"}]"
  }
}

# GDS
check gds_top {
  set path [view $design_top.gds]
  set script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, "%.3f" % box.width(), "%.3f" % box.height())
}
  set tops [split [string trim [exec -ignorestderr [setting VIEW_PYTHON] -c $script $path]] "\n"]
  set names [lmap top $tops {lindex $top 0}]
  verdict gds_top [expr {$names eq [list $design_top]}] \
    "top cells [join $names {, }][expr {[llength $tops] == 1 ? " ([lindex $tops 0 1] x [lindex $tops 0 2] um)" : ""}]"
}

# WRAPPER
# One macro of the top as a black box, each pin on a port of its own name, so that the hand-off
# SDCs apply as they stand.
set linked 0
check wrapper_link {
  set wrapper [file join $view_dir ${design_top}_wrapper.v]
  set declarations {}
  set connections {}
  set buses {}
  dict for {bit direction} $rtl {
    if {[regexp {^(\w+)\[(\d+)\]$} $bit -> name index]} {
      dict lappend buses $name $index
      dict set bus_directions $name $direction
    } else {
      lappend declarations "  $direction $bit;"
      lappend connections ".${bit}(${bit})"
    }
  }
  dict for {name indices} $buses {
    set indices [lsort -integer $indices]
    lappend declarations "  [dict get $bus_directions $name] \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    lappend connections ".${name}(${name})"
  }
  set names [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}]
  set file [open $wrapper w]
  puts $file "module ${design_top}_wrapper ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $design_top u_$design_top ([join $connections {, }]);"
  puts $file "endmodule"
  close $file

  without_warnings [list read_verilog $wrapper]
  without_warnings [list link_design ${design_top}_wrapper]
  set block [ord::get_db_block]
  set instances [$block getInsts]
  set connected {}
  foreach iterm [[lindex $instances 0] getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net != "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
      dict set connected $name 1
    }
  }
  set open {}
  foreach bit [dict keys $rtl] {
    if {![dict exists $connected $bit]} {
      lappend open $bit
    }
  }
  set linked [expr {[llength $instances] == 1}]
  verdict wrapper_link [expr {$linked && ![llength $open]}] \
    "[llength $instances] instance of [[[lindex $instances 0] getMaster] getName], [llength [$block getBTerms]] ports, [llength $open] port bits not on a pin of their name[expr {[llength $open] ? ": [join [lrange $open 0 7] {, }]" : ""}]"
}

# CONSTRAINTS
# Each mode is read and written back out at once, as the timer understood it, to compare its
# clocks, case analysis, exceptions and port budgets with the interface's. The scenes follow
# both reads, because the timer cannot return to a mode read before.
set read_modes {}
dict for {mode targets} $modes {
  if {!$linked} {
    verdict "sdc_$mode" 0 "not checked, because the wrapper did not link"
    continue
  }
  check "sdc_$mode" {
    without_warnings [list read_sdc -mode $mode [view ${design_top}_$mode.sdc]]
    if {[sta::cmd_mode_name] ne $mode} {
      error "the timer is in mode [sta::cmd_mode_name], not $mode"
    }
    lappend read_modes $mode
    sta::update_generated_clks
    set faults {}
    set clock_figures {}
    dict for {clock period} [dict get $targets clocks] {
      set found [get_clocks -quiet $clock]
      if {![llength $found]} {
        lappend faults "no clock $clock"
        continue
      }
      set actual [get_property $found period]
      lappend clock_figures "$clock [format %g $actual] ps"
      if {abs($actual - $period) > 0.01} {
        lappend faults "$clock period $actual (target $period)"
      }
    }

    set written [file join $view_dir work ${design_top}_${mode}_read.sdc]
    file mkdir [file dirname $written]
    write_sdc $written
    set delays {}
    set case ""
    set exceptions 0
    set loads {}
    foreach line [split [read_text $written] "\n"] {
      if {[regexp {^set_(input|output)_delay\s} $line]} {
        if {![regexp {^set_\w+_delay\s+(\S+)\s.*-clock\s+\[get_clocks \{(\w+)\}\].*\[get_ports \{([^\}]+)\}\]} $line -> delay clock ports]} {
          error "cannot read '$line' in $written"
        }
        set sides [regexp -all -inline {\-(?:min|max)\M} $line]
        foreach port $ports {
          foreach side [expr {[llength $sides] ? [string map {- {}} $sides] : {min max}}] {
            dict set delays $port $side [list $clock [expr {double($delay)}]]
          }
        }
      } elseif {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{scan_en\}\]} $line -> case]} {
      } elseif {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path)\M} $line]} {
        incr exceptions
      } elseif {[regexp {^set_load\s.*\[get_ports \{([^\}]+)\}\]} $line -> ports]} {
        foreach port $ports {
          dict set loads $port 1
        }
      }
    }
    if {$case ne [dict get $targets scan_en]} {
      lappend faults "scan_en held at '$case' (target [dict get $targets scan_en])"
    }
    set stated [regexp -all -line {^set_(false_path|max_delay|min_delay|multicycle_path)\M} [read_text [view ${design_top}_$mode.sdc]]]
    if {$exceptions != $stated} {
      lappend faults "$exceptions exceptions written back of $stated"
    }
    set outputs [dict keys [dict filter $rtl value output]]
    foreach port $outputs {
      if {![dict exists $loads $port]} {
        lappend faults "$port has no load"
      }
    }

    set budgeted 0
    dict for {port direction} $rtl {
      if {$port in {clk axi_clk scan_en rst_n axi_rst_n}} {
        continue
      }
      set target ""
      foreach {patterns budget} [dict get $targets budgets] {
        if {[matches $port $patterns]} {
          set target $budget
          break
        }
      }
      if {$target eq ""} {
        lappend faults "$port has no budget here"
        continue
      }
      lassign $target clock max min
      foreach side {max min} value [list $max $min] {
        if {![dict exists $delays $port $side]} {
          lappend faults "$port has no $side delay"
        } elseif {[lindex [dict get $delays $port $side] 0] ne $clock
                  || abs([lindex [dict get $delays $port $side] 1] - $value) > 0.01} {
          lappend faults "$port $side [join [dict get $delays $port $side] { }] (target $clock $value)"
        } else {
          incr budgeted
        }
      }
    }
    verdict "sdc_$mode" [expr {![llength $faults]}] \
      "[join $clock_figures {, }], scan_en at $case, $exceptions exceptions, loads on [dict size $loads] of [llength $outputs] outputs, $budgeted port delays as budgeted, [llength $faults] faults[expr {[llength $faults] ? ": [join [lrange $faults 0 5] {, }]" : ""}]"
  }
}

# SUPPLY REACH
# The encoder core's M8 and M9 grid is built over the macro in the wrapper, from the abstract
# alone, and drops V7 cuts from M8 onto the block's M7 supply straps. The straps lie inside the
# abstract's M7 strips of OBS, so each one must be seen to take cuts.
set wrapper_margin 8.64              ;# macro origin in the wrapper, 5 x 1.728 and 4 x 2.16 um
set wrapper_site asap7sc7p5t
set core_straps {
  M8 {1.6 10.8 2.7}
  M9 {1.6 21.6 5.4}
}                                    ;# width, pitch per net and offset, um
set core_cut_pitch 0.114             ;# V8
set supply_cut_pitch 0.078           ;# V7 width and spacing

set grid_built 0
if {!$linked || $master == "NULL"} {
  foreach name {grid_build supply_cuts grid_VDD grid_VSS} {
    verdict $name 0 "not checked, because $design_top.lef could not be read or the wrapper did not link"
  }
} else {
  check grid_build {
    set block [ord::get_db_block]
    set instance [$block findInst u_$design_top]
    set margin [expr {round($wrapper_margin * $dbu)}]
    set die_width [microns [expr {[$master getWidth] + 2 * $margin}]]
    set die_height [microns [expr {[$master getHeight] + 2 * $margin}]]
    without_warnings [list initialize_floorplan -die_area "0 0 $die_width $die_height" \
      -core_area "0 0 $die_width $die_height" -site $wrapper_site]
    $instance setOrigin $margin $margin
    $instance setPlacementStatus FIRM

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    set core_layers [dict keys $core_straps]
    define_pdn_grid -name core -voltage_domains CORE -pins [lindex $core_layers end]
    dict for {layer strap} $core_straps {
      lassign $strap width pitch offset
      add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
    }
    add_pdn_connect -grid core -layers $core_layers -cut_pitch $core_cut_pitch
    define_pdn_grid -name block -macro -instances u_$design_top -voltage_domains CORE
    add_pdn_connect -grid block -layers [list $top_layer [lindex $core_layers 0]] -cut_pitch $supply_cut_pitch

    set failed_vias [file join $view_dir work grid_failed_vias.rpt]
    file mkdir [file dirname $failed_vias]
    file delete $failed_vias
    without_warnings [list pdngen -failed_via_report $failed_vias]
    set failed [expr {[file exists $failed_vias] ? [regexp -all -line {\S} [read_text $failed_vias]] : 0}]

    set straps {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            dict incr straps "$net [[$box getTechLayer] getName]"
          }
        }
      }
    }
    set figures {}
    dict for {layer strap} $core_straps {
      lassign $strap width pitch
      set counts [lmap net {VDD VSS} {expr {[dict exists $straps "$net $layer"] ? [dict get $straps "$net $layer"] : 0}}]
      lappend figures "$layer $width um every $pitch um per net, [join $counts /] VDD/VSS straps"
    }
    set grid_built [expr {[tcl::mathop::* {*}[dict values $straps]] > 0 && [dict size $straps] == 4}]
    verdict grid_build [expr {$grid_built && !$failed}] \
      "[format "%s at (%.3f, %.3f) in a %.3f x %.3f um wrapper" $design_top $wrapper_margin $wrapper_margin $die_width $die_height]; [join $figures {; }]; $failed failed vias"
  }

  # Each V7 cut is credited to the supply pin shape that holds its M7 landing.
  check supply_cuts {
    if {!$grid_built} {
      error "no grid in the wrapper"
    }
    set cut_layer [$m7 getUpperLayer]
    set pins {}
    foreach net {VDD VSS} {
      if {![dict exists $supply $net]} {
        error "no $net pin in $design_top.lef"
      }
      foreach mpin [[dict get $supply $net] getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pins [list $net [[$box getTechLayer] getName] [expr {[$box xMin] + $margin}] \
            [expr {[$box yMin] + $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
    set cuts [lrepeat [llength $pins] 0]
    set astray 0
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            continue
          }
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          set landing {}
          set count 0
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] == $m7} {
              set landing [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            } elseif {[$shape getTechLayer] == $cut_layer} {
              incr count
            }
          }
          if {!$count} {
            continue
          }
          lassign $landing left bottom right top
          set index 0
          set found -1
          foreach pin $pins {
            lassign $pin owner layer pin_left pin_bottom pin_right pin_top
            if {$layer eq $top_layer && $owner eq $net && $left >= $pin_left && $right <= $pin_right
                && $bottom >= $pin_bottom && $top <= $pin_top} {
              set found $index
              break
            }
            incr index
          }
          if {$found < 0} {
            incr astray $count
          } else {
            lset cuts $found [expr {[lindex $cuts $found] + $count}]
          }
        }
      }
    }

    set figures {}
    set bare {}
    foreach net {VDD VSS} {
      set counts {}
      foreach pin $pins count $cuts {
        lassign $pin owner layer left
        if {$owner ne $net} {
          continue
        }
        lappend counts $count
        if {!$count} {
          lappend bare [format "%s %s x %.3f" $net $layer [microns [expr {$left - $margin}]]]
        }
      }
      set counts [lsort -integer $counts]
      puts [format "INFO supply_cuts %s: %d pins, %d to %d V7 cuts a pin, %d in all" $net [llength $counts] \
        [lindex $counts 0] [lindex $counts end] [tcl::mathop::+ 0 {*}$counts]]
      lappend figures "$net [llength $counts] pins, at least [lindex $counts 0] cuts"
    }
    verdict supply_cuts [expr {![llength $bare] && !$astray}] \
      "[join $figures {, }]; [llength $bare] pins without a V7 cut[expr {[llength $bare] ? " ([join [lrange $bare 0 5] {, }])" : ""}], $astray cuts off the pins of their net; V7 pitch $supply_cut_pitch um"
  }

  # check_power_grid sees the macro's pins, but joins every shape of one supply pin through a
  # single node, so it cannot find one strap left without cuts. supply_cuts covers that.
  foreach net {VDD VSS} {
    check "grid_$net" {
      if {!$grid_built} {
        error "no grid in the wrapper"
      }
      sta::redirect_string_begin
      set failed [catch {check_power_grid -net $net} message]
      set text [sta::redirect_string_end]
      puts -nonewline $text
      set open [regexp -all -inline -line {^\[WARNING PSM-\d+\][^\n]*} $text]
      set whole [regexp "All shapes on net $net are connected" $text]
      verdict "grid_$net" [expr {!$failed && $whole && ![llength $open]}] \
        "check_power_grid [expr {$failed ? "failed ($message)" : "passed"}], [llength $open] warnings[expr {[llength $open] ? ", first [lindex $open 0]" : ""}]"
    }
  }
}

# VERDICT
puts "check_views: $checks checks, $failures failed"
exit [expr {$failures > 0}]
