set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc round_to {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# The timing repair that ends the floorplan stage runs before the flow bars any cells.
set_dont_use $::env(DONT_USE_CELLS)

# OUTLINE
# The flow has drawn the fixed outline. Its width is a whole number of sites and reserved M7
# periods, so the pattern of bus tracks is the same at both edges, and its height a whole number
# of rows and M4 tracks, so the macros flush with the north and south edges have their pins on
# track.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

set site       [[lindex [$block getRows] 0] getSite]
set m4         [$tech findLayer M4]
set m7         [$tech findLayer M7]
set m7_pitch   [$m7 getPitch]
set bus_pitch  [expr {3 * $m7_pitch}]
set x_step     [lcm [$site getWidth] $bus_pitch]
set y_step     [lcm [$site getHeight] [$m4 getPitch]]

set die        [$block getDieArea]
set die_width  [$die dx]
set die_height [$die dy]
set margin     [expr {[[$block getCoreArea] xMin] - [$die xMin]}]
if {[$die xMin] != 0 || [$die yMin] != 0 || $die_width % $x_step != 0 || $margin % $y_step != 0
    || ($die_height - 2 * $margin) % $y_step != 0} {
  error "the outline [microns $die_width] x [microns $die_height] um is off the site, track and bus grids"
}

set core [$block getCoreArea]
puts [format "Floorplan: core %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
  [microns [$core dx]] [microns [$core dy]] \
  [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}] \
  [expr {double([$core dx]) / [$core dy]}]]

# TRACKS
# One M7 track in three, counted from the die's west edge, carries the encoder core's buses
# overhead: the router gets the other two as interleaved sets at three times the pitch.
set grid       [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] m7_origin
lassign [$grid getGridPatternY 0] m7_y_origin m7_y_count m7_y_step
odb::dbTrackGrid_destroy $grid

set grid [odb::dbTrackGrid_create $block $m7]
foreach shift {1 2} {
  set origin [expr {$m7_origin + $shift * $m7_pitch}]
  $grid addGridPatternX $origin [expr {($die_width - $origin) / $bus_pitch + 1}] $bus_pitch
}
$grid addGridPatternY $m7_y_origin $m7_y_count $m7_y_step

# MACROS
# Bands run west to east, as the level's configuration gives them. Each macro sits on a band
# line, to its west or east, against the north or south edge, turned so that its pins face the
# logic it serves.
set band_names {}
set band_shares {}
foreach {name share} $::env(SRU_BANDS) {
  lappend band_names $name
  lappend band_shares $share
}
set band_width [expr {double([$core dx]) / [tcl::mathop::+ {*}$band_shares]}]
set band_lines {}
set line 0
foreach share [concat 0 $band_shares] {
  set line [expr {$line + $share}]
  lappend band_lines [expr {[$core xMin] + [round_to [expr {$line * $band_width}] [$site getWidth]]}]
}

set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight]}]

# A macro is found by its master and by its wrapper's instance name, anywhere in the hierarchy.
set macro_spans {}
foreach {unit master_name line side edge orient} $::env(SRU_MACRO_PLAN) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])$unit\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Floorplan: expected one $master_name under $unit, found [llength $found]."
  }
  set inst   [lindex $found 0]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]

  set x [lindex $band_lines $line]
  if {$side eq "west"} {
    set x [expr {$x - $width}]
  }
  if {$edge eq "north"} {
    set y [expr {[$core yMax] - $height}]
  } else {
    set y [$core yMin]
  }
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus LOCKED

  # Hold room: the SRAMs want about 50 ps of hold on every input, some five buffers each, and
  # those go in front of the pins. A soft blockage keeps global placement out of that strip
  # and leaves it to the hold repair after the clock tree.
  set inputs 0
  foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master_name] 0]] {
    if {[get_property $lib_pin direction] eq "input" && ![get_property $lib_pin is_register_clock]} {
      incr inputs
    }
  }
  set room [expr {$inputs * $::env(HOLD_ROOM_BUFFERS) * $buffer_area / ($height * $::env(HOLD_ROOM_FILL))}]
  set room [expr {int(ceil($room / [$site getWidth])) * [$site getWidth]}]
  set keepout [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  if {$orient eq "R0"} {
    set room_box [list [expr {$x - $keepout - $room}] $y [expr {$x - $keepout}] [expr {$y + $height}]]
  } else {
    set room_box [list [expr {$x + $width + $keepout}] $y [expr {$x + $width + $keepout + $room}] [expr {$y + $height}]]
  }
  create_blockage -soft -region [lmap value $room_box {microns $value}]
  puts [format "Floorplan: %s at (%.3f, %.3f) %s, %d inputs, hold room %.3f um" \
    [$inst getName] [microns $x] [microns $y] $orient $inputs [microns $room]]

  lappend macro_spans [list $edge [expr {min($x, [lindex $room_box 0])}] \
    [expr {max($x + $width, [lindex $room_box 2])}] $y [expr {$y + $height}]]
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]] {
      lappend names $port
    }
  }
  return $names
}

set die_top    [microns $die_height]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set core_west  [microns [$core xMin]]
set core_east  [microns [$core xMax]]

# West: boundary rows nearest u_bnd_rows in the north, then reconstruction, then source rows.
set west_groups {bnd_* rec_* src_*}
set west_span [expr {($core_north - $core_south) / [llength $west_groups]}]
set top $core_north
foreach group $west_groups {
  set bottom [expr {$top - $west_span}]
  set_io_pin_constraint -group -order -pin_names [port_names $group]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $bottom $top] -pin_names [port_names $group]
  set top $bottom
}

# East: below u_unit_sums and its hold room, results above the AXI slave.
set east_top $core_north
foreach span $macro_spans {
  lassign $span edge low high bottom
  if {$edge eq "north" && [microns $high] >= $core_east} {
    set east_top [expr {min($east_top, [microns $bottom])}]
  }
}
set east_split [expr {$core_south + 0.6 * ($east_top - $core_south)}]
set_io_pin_constraint -group -order -pin_names [port_names res_*]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $east_split $east_top] -pin_names [port_names res_*]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $core_south $east_split] -pin_names [port_names s_axi_*]

# South: clocks and resets under the centre band, each scan chain's pair in its own stretch.
set centre [lsearch -exact $band_names centre]
set centre_west [microns [lindex $band_lines $centre]]
set centre_east [microns [lindex $band_lines [expr {$centre + 1}]]]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $centre_west $centre_east] \
  -pin_names [port_names {clk axi_clk rst_n axi_rst_n scan_en}]

# The free stretch of the south edge, less the macros there, is cut into one piece a chain.
set free [list [list $core_west $core_east]]
foreach span $macro_spans {
  lassign $span edge low high
  if {$edge ne "south"} {
    continue
  }
  set low  [microns $low]
  set high [microns $high]
  set cut {}
  foreach stretch $free {
    lassign $stretch west east
    if {$high <= $west || $low >= $east} {
      lappend cut $stretch
      continue
    }
    if {$low > $west} {
      lappend cut [list $west $low]
    }
    if {$high < $east} {
      lappend cut [list $high $east]
    }
  }
  set free $cut
}
set free_length 0.0
foreach stretch $free {
  set free_length [expr {$free_length + [lindex $stretch 1] - [lindex $stretch 0]}]
}

set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set along [expr {($chain + 0.5) * $free_length / $chains}]
  foreach stretch $free {
    lassign $stretch west east
    if {$along <= $east - $west} {
      set centre [expr {$west + $along}]
      break
    }
    set along [expr {$along - ($east - $west)}]
  }
  set pair [port_names [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]]
  set_io_pin_constraint -group -order -pin_names $pair
  set_io_pin_constraint -pin_names $pair \
    -region [format "bottom:%.3f-%.3f" [expr {$centre - 2.0}] [expr {$centre + 2.0}]]
}

set sided [port_names {bnd_* rec_* src_* res_* s_axi_* clk axi_clk rst_n axi_rst_n scan_*}]
foreach port [port_names *] {
  if {[lsearch -exact $sided $port] < 0} {
    utl::error FLW 902 "Floorplan: port $port has no side."
  }
}

set excluded [list -exclude top:*]
foreach span $macro_spans {
  lassign $span edge low high
  if {$edge eq "south"} {
    lappend excluded -exclude [format "bottom:%.3f-%.3f" [microns $low] [microns $high]]
  }
}
# Pins of a group spread over most of the edge that the most crowded side gives each of them.
set east_pins [llength [port_names {res_* s_axi_*}]]
set west_pins [llength [port_names $west_groups]]
set pin_spacing [expr {0.8 * min(($east_top - $core_south) / $east_pins, ($core_north - $core_south) / $west_pins)}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance [format %.3f $pin_spacing] {*}$excluded

# RELEASED PINS
# The encoder core is wired to the pins of the released abstract (flow/pins.txt). A level that
# keeps that abstract puts every signal pin back to its place there. A level of another outline
# keeps the places that the placer chose above and deals them out along each edge in the table's
# order, so that each side holds the same pins in the same order.
set pin_table [open $::env(SRU_PIN_TABLE)]
set released [dict create]
while {[gets $pin_table line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    utl::error FLW 903 "Floorplan: unreadable line in the pin table: $line"
  }
  dict set released [lindex $line 0] [lrange $line 1 end]
}
close $pin_table

set table_width 0.0
set table_height 0.0
dict for {name place} $released {
  lassign $place layer x1 y1 x2 y2
  set table_width  [expr {max($table_width, $x2)}]
  set table_height [expr {max($table_height, $y2)}]
}

proc pin_side {x1 y1 x2 y2 width height} {
  if {$x1 <= 0} { return west }
  if {$x2 >= $width} { return east }
  if {$y1 <= 0} { return south }
  if {$y2 >= $height} { return north }
  return none
}

set moved 0
set slots [dict create]
set ranks [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $released $name]} {
    utl::error FLW 904 "Floorplan: port $name is not in the pin table."
  }
  lassign [dict get $released $name] layer x1 y1 x2 y2
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$::env(SRU_PIN_PLACES) eq "table"} {
    if {[microns [$box xMin]] != $x1 || [microns [$box yMin]] != $y1} {
      incr moved
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } else {
    set side [pin_side [$box xMin] [$box yMin] [$box xMax] [$box yMax] $die_width $die_height]
    if {$side ne [pin_side $x1 $y1 $x2 $y2 $table_width $table_height]} {
      utl::error FLW 906 "Floorplan: port $name is on the $side side, and on another in the pin table."
    }
    set along [expr {$side in {west east} ? "y" : "x"}]
    set centre [expr {$along eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    dict lappend slots $side [list $centre [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] \
      [microns [$box dx]] [microns [$box dy]] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict lappend ranks $side [list [expr {$along eq "y" ? $y1 : $x1}] $name $centre]
  }
  dict unset released $name
}
if {[dict size $released]} {
  utl::error FLW 905 "Floorplan: the pin table names ports that the design lacks: [dict keys $released]"
}

if {$::env(SRU_PIN_PLACES) eq "table"} {
  puts "Floorplan: every signal pin placed from the pin table, $moved of them away from the placer's place."
} else {
  dict for {side entries} $slots {
    set places [lsort -integer -index 0 $entries]
    set names [lsort -real -index 0 [dict get $ranks $side]]
    foreach place $places entry $names {
      lassign $place centre layer width height x y
      lassign $entry rank name placed
      if {$centre != $placed} {
        incr moved
      }
      place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size [list $width $height]
    }
  }
  puts "Floorplan: every signal pin dealt out along its side in the pin table's order, $moved of them away from the placer's place."
}
