source [file join [file dirname [info script]] read_design.tcl]

# TARGETS
set target_utilization 53.0
set utilization_tolerance 1.0       ;# percentage points
set target_aspect 1.5               ;# core width over height
set aspect_tolerance 0.02           ;# relative
set outlines {
  sru      {{0 0 221.184 146.880} {2.16 2.16 219.024 144.720}}
  sru_dual {{0 0 254.016 172.800} {2.16 2.16 251.856 170.640}}
}
set min_layer M2
set max_layer M7
set max_strap_width 0.096
set chain_count 8
set chain_domains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 axi_clk}
set chain_spread 1                  ;# most flops a chain may differ from another of its clock

set pin_sides {
  west  {rec_* bnd_* src_*}
  east  {res_* s_axi_*}
  south {clk rst_n axi_clk axi_rst_n scan_*}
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

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the flow setting $name is not set"
  }
  return $::env($name)
}

# READ
if {[catch {
  foreach name {CHECK_DEF CHECK_NETLIST TECH_LEF SC_LEF} {
    if {![file readable [setting $name]]} {
      error "cannot read $name ([setting $name])"
    }
  }
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def [setting CHECK_DEF]
  if {[ord::get_db_block] == "NULL"} {
    error "no design in [setting CHECK_DEF]"
  }
} message]} {
  puts "FAIL read: $message"
  exit 1
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# NETLIST AREA
# The area the outline was drawn for: every cell and macro of the synthesized netlist.
proc module_area {modules name stack} {
  global db
  if {[lsearch -exact $stack $name] >= 0} {
    error "module $name instantiates itself"
  }
  set area 0.0
  foreach cell [dict get $modules $name] {
    set master [$db findMaster $cell]
    if {$master != "NULL"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    } elseif {[dict exists $modules $cell]} {
      set area [expr {$area + [module_area $modules $cell [concat $stack $name]]}]
    } else {
      error "cell $cell of module $name is in no LEF"
    }
  }
  return $area
}

proc netlist_area {path top} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\(\*.*?\*\)} $text {} text

  set modules {}
  set current ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
      set statement $rest
      set current ""
    }
    if {[regexp {^module\s+([^\s(;]+)} $statement -> name]} {
      set current $name
      dict set modules $name {}
      continue
    }
    if {$current eq "" || [regexp {^(input|output|inout|wire|reg|assign|supply0|supply1|tri|parameter|localparam)\M} $statement]} {
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} $statement -> cell]} {
      dict lappend modules $current $cell
    }
  }
  if {![dict exists $modules $top]} {
    error "no module $top in $path"
  }
  return [expr {[module_area $modules $top {}] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# OUTLINE
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]

if {[catch {netlist_area [setting CHECK_NETLIST] [$block getName]} start_area]} {
  verdict utilization 0 "cannot size the netlist: $start_area"
} else {
  set start_utilization [expr {100.0 * $start_area / $core_area}]
  verdict utilization [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "netlist %.1f um2 in core %.1f um2 is %.2f%% (target %.1f%% +- %.1f)" \
      $start_area $core_area $start_utilization $target_utilization $utilization_tolerance]
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc same_box {a b} {
  foreach x $a y $b {
    if {$x eq "" || $y eq "" || abs($x - $y) > 0.0005} {
      return 0
    }
  }
  return 1
}

set outline_figures [format "die {%s} core {%s} um, DIE_AREA {%s} CORE_AREA {%s}" \
  [box_microns $die] [box_microns $core] [setting DIE_AREA] [setting CORE_AREA]]
if {[dict exists $outlines [$block getName]]} {
  lassign [dict get $outlines [$block getName]] frozen_die frozen_core
  verdict outline [expr {[same_box [box_microns $die] $frozen_die] && [same_box [box_microns $core] $frozen_core]
                         && [same_box [setting DIE_AREA] $frozen_die] && [same_box [setting CORE_AREA] $frozen_core]}] \
    "$outline_figures (fixed: die {$frozen_die} core {$frozen_core})"
} else {
  verdict outline 0 "$outline_figures, no fixed outline for [$block getName]"
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "INFO placed cells and macros %.1f um2, %.2f%% of the core" \
  [expr {$placed_area / $dbu / $dbu}] [expr {100.0 * $placed_area / $dbu / $dbu / $core_area}]]

set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
  [format "core %.3f x %.3f um, %.3f:1 (target %.2f:1 +- %.0f%%)" \
    $core_width $core_height $aspect $target_aspect [expr {100 * $aspect_tolerance}]]

# TRACING
proc driving_port {net} {
  for {set depth 0} {$depth < 100 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set inputs [[$iterm getMTerm] getName] $iterm
      }
    }
    if {[[$driver getMTerm] getName] eq "GCLK" && [dict exists $inputs CLK]} {
      set net [[dict get $inputs CLK] getNet]
    } elseif {[dict size $inputs] == 1} {
      set net [[lindex [dict values $inputs] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A routed layout has wires. Items that judge room left for later stages say so instead.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
puts "INFO layout [expr {$routed ? {routed} : {not routed}}]"

# Every point of a net's routed wire, with the layer it lies on.
proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
    if {$opcode == 4 || $opcode == 5} {
      lappend points [list [$decoder getLayer] {*}[$decoder getPoint]]
    } elseif {$opcode == 6 || $opcode == 7} {
      set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach via_box [$via getBoxes] {
        lappend points [list [$via_box getTechLayer] {}]
      }
    }
  }
  return $points
}

# MACROS
set hold_buffer [$db findMaster [lindex [setting HOLD_BUF_CELL] 0]]
set buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight]}]
set keep_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set keep_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]

set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}

proc overlap {a_x1 a_y1 a_x2 a_y2 b_x1 b_y1 b_x2 b_y2} {
  return [expr {max(0, min($a_x2, $b_x2) - max($a_x1, $b_x1)) * max(0, min($a_y2, $b_y2) - max($a_y1, $b_y1))}]
}

# The level's macro plan gives each macro's wrapper, master, band line, side, edge and orientation.
set macro_plan [setting SRU_MACRO_PLAN]
set planned [expr {[llength $macro_plan] / 6}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == $planned && [llength $macro_plan] % 6 == 0}] \
  "[llength $macros] macros (plan $planned)"

set keepouts {}
set columns {}
foreach {unit master_name line side edge orient} $macro_plan {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])$unit\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict "macro $unit" 0 "expected one $master_name, found [llength $found]"
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2

  set actual [$inst getOrient]
  verdict "orientation $unit" [expr {$actual eq $orient && $actual in {R0 MY}}] \
    "$actual (plan $orient, pins face [expr {$actual eq "R0" ? "west" : "east"}])"

  if {$edge eq "north"} {
    set gap [expr {[$core yMax] - $y2}]
  } else {
    set gap [expr {$y1 - [$core yMin]}]
  }
  verdict "flush $unit" [expr {$gap == 0 && $x1 >= [$core xMin] && $x2 <= [$core xMax]}] \
    [format "%s edge gap %.3f um, at (%.3f, %.3f)-(%.3f, %.3f)" $edge [microns $gap] \
      [microns $x1] [microns $y1] [microns $x2] [microns $y2]]

  lappend keepouts [list $unit [expr {$x1 - $keep_x}] [expr {$y1 - $keep_y}] [expr {$x2 + $keep_x}] [expr {$y2 + $keep_y}]]
  set placed_edge [expr {$y1 + $y2 > [$core yMin] + [$core yMax] ? "north" : "south"}]
  lappend columns [list $unit $placed_edge [expr {$x1 - $keep_x}] [expr {$x2 + $keep_x}]]

  # Hold room: the soft blockage in front of the pins, deep enough for five buffers an input
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"
        && [driving_port [$iterm getNet]] ni {clk axi_clk}} {
      incr inputs
    }
  }
  set needed [expr {$inputs * [setting HOLD_ROOM_BUFFERS] * $buffer_area / (double($y2 - $y1) * [setting HOLD_ROOM_FILL])}]
  if {$actual eq "R0"} {
    set face $x1
  } else {
    set face $x2
  }
  set depth 0
  set room {}
  foreach soft $soft_blockages {
    set touches [expr {$actual eq "R0" ? abs([$soft xMax] + $keep_x - $face) <= 1 : abs([$soft xMin] - $keep_x - $face) <= 1}]
    if {$touches && [$soft yMin] <= $y1 && [$soft yMax] >= $y2} {
      set depth [$soft getDX]
      set room [list [$soft xMin] [$soft yMin] [$soft xMax] [$soft yMax]]
    }
  }
  set used 0.0
  if {$room ne {}} {
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] getType] ne "BLOCK"} {
        set cell_box [$cell getBBox]
        set used [expr {$used + [overlap {*}$room [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]}]
      }
    }
    set fill [expr {$used / (double([lindex $room 2] - [lindex $room 0]) * ([lindex $room 3] - [lindex $room 1]))}]
  } else {
    set fill 1.0
  }
  # Hold repair and fill cells take the room after placement, so its fill is judged before routing.
  if {$routed} {
    verdict "hold room $unit" [expr {$depth >= $needed}] \
      [format "%.3f um deep on the pin side (needs %.3f for %d inputs), %.0f%% filled after routing (the fill is judged on the placed layout)" \
        [microns $depth] [microns $needed] $inputs [expr {100 * $fill}]]
  } else {
    verdict "hold room $unit" [expr {$depth >= $needed && $fill <= [setting HOLD_ROOM_FILL]}] \
      [format "%.3f um deep on the pin side (needs %.3f for %d inputs), %.0f%% filled (at most %.0f%%)" \
        [microns $depth] [microns $needed] $inputs [expr {100 * $fill}] [expr {100 * [setting HOLD_ROOM_FILL]}]]
  }
}

set intruders 0
set row_intrusions 0
foreach keepout $keepouts {
  lassign $keepout unit k1 l1 k2 l2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlap $k1 $l1 $k2 $l2 [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] > 0} {
      incr row_intrusions
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] ne "BLOCK"} {
      set cell_box [$cell getBBox]
      if {[overlap $k1 $l1 $k2 $l2 [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] > 0} {
        incr intruders
      }
    }
  }
}
verdict keepout [expr {$intruders == 0 && $row_intrusions == 0}] \
  [format "%d cells and %d rows within %.3f x %.3f um of a macro" $intruders $row_intrusions \
    [microns $keep_x] [microns $keep_y]]

# No x range may hold a macro against each edge: with the halos, a north and a south macro over
# one column either overlap or leave the logic a channel too narrow to pass.
set stacked {}
foreach north $columns {
  foreach south $columns {
    lassign $north north_unit north_edge north_x1 north_x2
    lassign $south south_unit south_edge south_x1 south_x2
    if {$north_edge eq "north" && $south_edge eq "south" && $north_x1 < $south_x2 && $south_x1 < $north_x2} {
      lappend stacked "$north_unit over $south_unit"
    }
  }
}
verdict macro_columns [expr {[llength $stacked] == 0}] \
  "[llength $stacked] north and south macros share an x range[expr {[llength $stacked] ? ": [join $stacked {, }]" : ""}]"

# PINS
set wrong_side {}
set placed 0
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr total
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set sides {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      incr placed
    }
    foreach shape [$bpin getBoxes] {
      if {[$shape xMin] <= [$die xMin]} { lappend sides west }
      if {[$shape xMax] >= [$die xMax]} { lappend sides east }
      if {[$shape yMin] <= [$die yMin]} { lappend sides south }
      if {[$shape yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  if {$expected eq "" || [lsort -unique $sides] ne [list $expected]} {
    lappend wrong_side "$name ([join [lsort -unique $sides] /], expected [expr {$expected eq "" ? "none" : $expected}])"
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0 && $placed >= $total}] \
  "$placed of $total pins placed, [llength $wrong_side] off their side[expr {[llength $wrong_side] ? ": [join [lrange $wrong_side 0 9] {, }]" : ""}]"

# Along each edge the pins keep the order of the released abstract (the flow's pin table).
set table [dict create]
set table_width 0.0
set table_height 0.0
if {[catch {
  set file [open [setting SRU_PIN_TABLE]]
  while {[gets $file line] >= 0} {
    if {![string match #* $line] && [llength $line] == 6} {
      lassign $line name layer x1 y1 x2 y2
      dict set table $name [list $x1 $y1 $x2 $y2]
      set table_width  [expr {max($table_width, $x2)}]
      set table_height [expr {max($table_height, $y2)}]
    }
  }
  close $file
} message]} {
  verdict pin_order 0 "cannot read the pin table: $message"
} else {
  proc edge_order {places width height} {
    set order [dict create]
    dict for {name box} $places {
      lassign $box x1 y1 x2 y2
      if {$x1 <= 0} {
        dict lappend order west [list $y1 $name]
      } elseif {$x2 >= $width} {
        dict lappend order east [list $y1 $name]
      } elseif {$y1 <= 0} {
        dict lappend order south [list $x1 $name]
      } else {
        dict lappend order north [list $x1 $name]
      }
    }
    dict for {side entries} $order {
      dict set order $side [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
    }
    return $order
  }
  set layout [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set layout [$bterm getName] [box_microns [$bterm getBBox]]
    }
  }
  set expected [edge_order $table $table_width $table_height]
  set actual [edge_order $layout [microns [$die xMax]] [microns [$die yMax]]]
  set out_of_order {}
  foreach side {west east south north} {
    set want [expr {[dict exists $expected $side] ? [dict get $expected $side] : {}}]
    set have [expr {[dict exists $actual $side] ? [dict get $actual $side] : {}}]
    if {$want ne $have} {
      lappend out_of_order $side
    }
  }
  verdict pin_order [expr {[dict size $table] == $total && [llength $out_of_order] == 0}] \
    "[dict size $table] pins in the table, [dict size $layout] in the layout, [llength $out_of_order] sides out of the table's order[expr {[llength $out_of_order] ? ": [join $out_of_order {, }]" : ""}]"
}

# LAYERS
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
verdict routing_layers [expr {[setting MIN_ROUTING_LAYER] eq $min_layer && [setting MAX_ROUTING_LAYER] eq $max_layer}] \
  "MIN_ROUTING_LAYER = [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER] (target $min_layer-$max_layer)"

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

set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layers {}
        if {[$sbox getTechVia] != "NULL"} {
          foreach via_box [[$sbox getTechVia] getBoxes] { lappend layers [$via_box getTechLayer] }
        } elseif {[$sbox getBlockVia] != "NULL"} {
          foreach via_box [[$sbox getBlockVia] getBoxes] { lappend layers [$via_box getTechLayer] }
        }
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        if {[above_top $layer $top_level]} {
          incr high_shapes
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    foreach point [wire_points $wire] {
      if {[above_top [lindex $point 0] $top_level]} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[above_top [$shape getTechLayer] $top_level]} {
        incr high_shapes
      }
    }
  }
}
verdict top_layer [expr {$high_shapes == 0}] "$high_shapes wires, vias or pins above $max_layer"

# RESERVED M7 TRACKS
# Every third M7 track, counted from the die's west edge, belongs to the buses overhead.
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
set grid [$block findTrackGrid $m7]
set tracks {}
set patterns [expr {$grid != "NULL" ? [$grid getNumGridPatternsX] : 0}]
set steps {}
for {set index 0} {$index < $patterns} {incr index} {
  lassign [$grid getGridPatternX $index] origin count step
  lappend steps $step
  for {set line 0} {$line < $count} {incr line} {
    lappend tracks [expr {$origin + $line * $step}]
  }
}
set first_track [expr {[llength $tracks] ? [tcl::mathfunc::min {*}$tracks] : 0}]
set lattice_start [expr {[$die xMin] + (($first_track - [$die xMin]) % $pitch)}]
set reserved {}
set free {}
for {set x $lattice_start; set index 0} {$x <= [$die xMax]} {incr x $pitch; incr index} {
  if {$index % 3 == 0} {
    lappend reserved $x
  } else {
    lappend free $x
  }
}
set track_set [dict create]
foreach x $tracks {
  dict set track_set $x 1
}
set on_reserved 0
foreach x $reserved {
  if {[dict exists $track_set $x]} {
    incr on_reserved
  }
}
set missing 0
foreach x $free {
  if {![dict exists $track_set $x]} {
    incr missing
  }
}
verdict m7_tracks [expr {[llength $tracks] > 0 && $on_reserved == 0 && $missing == 0 && $patterns == 2 && [lsort -unique $steps] eq [list [expr {3 * $pitch}]]}] \
  [format "%d router tracks in %d sets at %s um, %d of %d reserved positions used, %d other positions missing" \
    [llength $tracks] $patterns [join [lmap step [lsort -unique $steps] {microns $step}] /] $on_reserved [llength $reserved] $missing]

# A routed wire point on M7 at a reserved track's x would take the track from the buses.
set reserved_set [dict create]
foreach x $reserved {
  dict set reserved_set $x 1
}
set m7_points 0
set m7_taken 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach point [wire_points $wire] {
    lassign $point layer x
    if {$layer == $m7 && $x ne ""} {
      incr m7_points
      if {[dict exists $reserved_set $x]} {
        incr m7_taken
      }
    }
  }
}
verdict m7_wires [expr {$m7_taken == 0 && ($m7_points > 0 || !$routed)}] \
  "$m7_taken of $m7_points routed M7 wire points on a reserved track[expr {$routed ? {} : { (not routed)}}]"

set strap_faults 0
set straps 0
set widest 0
set half_track [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] != $m7} {
        continue
      }
      incr straps
      set widest [expr {max($widest, [$sbox getDX])}]
      if {[$sbox getDX] > round($max_strap_width * $dbu)} {
        incr strap_faults
      }
      foreach x $reserved {
        if {[$sbox xMin] < $x + $half_track && [$sbox xMax] > $x - $half_track} {
          incr strap_faults
        }
      }
    }
  }
}
verdict m7_straps [expr {$straps > 0 && $strap_faults == 0}] \
  [format "%d M7 straps up to %.3f um wide (at most %.3f), %d on or beside a reserved track" \
    $straps [microns $widest] $max_strap_width $strap_faults]

# SCAN CHAINS
proc scan_loads {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Spare flops are scan flops that stay off every chain.
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[spare_cell [$inst getName]]} {
      dict set spare_flops [$inst getName] 0
    } else {
      dict set scan_flops [$inst getName] 0
    }
  }
}

set lengths [dict create clk {} axi_clk {}]
set excluded_on_chain 0
set bad_enable 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL"} {
    verdict "chain $chain" 0 "no scan_in\[$chain\] or scan_out\[$chain\] port"
    continue
  }
  set domain [dict get $chain_domains $chain]
  set net [$scan_in getNet]
  set length 0
  set fault ""
  set foreign 0
  set last "NULL"
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after [expr {$last == "NULL" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set fault "ends at $object"
      }
      break
    }
    set last $object
    incr length
    set pool [expr {[dict exists $spare_flops [$last getName]] ? "spare_flops" : "scan_flops"}]
    if {[dict get [set $pool] [$last getName]]} {
      set fault "loops at [$last getName]"
      break
    }
    dict set $pool [$last getName] 1
    if {[driving_port [[$last findITerm CLK] getNet]] ne $domain} {
      incr foreign
    }
    if {[driving_port [[$last findITerm SE] getNet]] ne "scan_en"} {
      incr bad_enable
    }
    foreach pattern [setting SCAN_EXCLUDE] {
      if {[string match $pattern [$last getName]]} {
        incr excluded_on_chain
      }
    }
    set net [[$last findITerm QN] getNet]
    if {$net == "NULL"} {
      set fault "[$last getName] drives nothing"
      break
    }
  }
  set ends_on_first_stage [expr {$last != "NULL" && [driving_port [[$last findITerm D] getNet]] in [setting SCAN_ASYNC_PORTS]}]
  verdict "chain $chain" [expr {$fault eq "" && $length > 0 && $foreign == 0 && !$ends_on_first_stage}] \
    [format "%d flops on %s, %d on another clock%s%s" $length $domain $foreign \
      [expr {$ends_on_first_stage ? ", ends on a synchronizer first stage" : ""}] \
      [expr {$fault eq "" ? "" : ", $fault"}]]
  dict lappend lengths $domain $length
}

set unchained 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    incr unchained
  }
}
set spares_on_chain [tcl::mathop::+ 0 {*}[dict values $spare_flops]]
verdict scan_flops [expr {$unchained == 0 && $excluded_on_chain == 0 && $bad_enable == 0 && $spares_on_chain == 0}] \
  "[dict size $scan_flops] scan flops, $unchained off every chain, $excluded_on_chain synchronizer flops on a chain, $bad_enable enables not on scan_en, [dict size $spare_flops] spare flops, $spares_on_chain of them on a chain"

dict for {domain counts} $lengths {
  if {[llength $counts] == 0} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  verdict "chain balance $domain" [expr {$spread <= $chain_spread}] \
    "lengths [join $counts /], spread $spread (at most $chain_spread)"
}

# VERDICT
puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures > 0}]
