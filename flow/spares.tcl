source [file join [file dirname [file normalize [info script]]] .. scripts read_design.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# GROUP CONTENTS
# Kind, master, count and the tie cell that holds the inputs. Every spare is RVT, the Vt of most
# neighbours, which draws no threshold implant and so can leave no narrow implant shape beside one.
set contents {
  gate   ICGx1_ASAP7_75t_R   1 tielo
  flop   SDFHx1_ASAP7_75t_R  2 tielo
  xor    XOR2x2_ASAP7_75t_R  2 tielo
  aoi    AOI22x1_ASAP7_75t_R 2 tiehi
  oai    OAI22x1_ASAP7_75t_R 2 tielo
  nand   NAND2x1_ASAP7_75t_R 3 tiehi
  nor    NOR2x1_ASAP7_75t_R  3 tielo
  bigbuf BUFx4f_ASAP7_75t_R  1 tielo
  buf    BUFx2_ASAP7_75t_R   2 tielo
  inv    INVx2_ASAP7_75t_R   2 tielo
  tielo  TIELOx1_ASAP7_75t_R 1 {}
  tiehi  TIEHIx1_ASAP7_75t_R 1 {}
}
foreach {kind master_name count tie} $contents {
  if {[$db findMaster $master_name] == "NULL"} {
    utl::error FLW 941 "Spares: no master $master_name."
  }
}

# The group's clock gate hangs on the clock port's net, and the group's flops on the gate's
# output, so an ECO needs no clock wire. Both the gate's enable and its test enable sit on the
# group's low tie, so the flops take no edge, in shift too, until an ECO moves the enable to the
# high tie. The tree builder then balances one gate a group instead of two idle flops.
set clock_net [[$block findBTerm clk] getNet]

# ROWS
# Free space is kept as occupied site intervals per row, each marked whether its cell is RVT.
# Soft blockages hold the hold-repair room beside the SRAM pins and count as occupied.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set levels [dict create]
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x($row_index) [$box xMin]
  set row_y($row_index) [$box yMin]
  set row_sites($row_index) [$row getSiteCount]
  set row_orient($row_index) [$row getOrient]
  set occupied($row_index) {}
  dict lappend levels [expr {([$box yMin] - $core_bottom) / $row_height}] $row_index
  incr row_index
}

proc mark {levels_name occupied_name x1 y1 x2 y2 rvt} {
  upvar $levels_name levels $occupied_name occupied
  upvar row_x row_x row_sites row_sites site_width site_width row_height row_height core_bottom core_bottom
  set first [expr {($y1 - $core_bottom) / $row_height}]
  set last  [expr {($y2 - 1 - $core_bottom) / $row_height}]
  for {set level $first} {$level <= $last} {incr level} {
    if {![dict exists $levels $level]} {
      continue
    }
    foreach row [dict get $levels $level] {
      set start [expr {max(0, ($x1 - $row_x($row)) / $site_width)}]
      set end   [expr {min($row_sites($row), ($x2 - $row_x($row) + $site_width - 1) / $site_width)}]
      if {$end > $start} {
        lappend occupied($row) [list $start $end $rvt]
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  mark levels occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [string match *_ASAP7_75t_R [[$inst getMaster] getName]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  mark levels occupied {*}[lindex $blockages end] 1
}
foreach row [array names occupied] {
  set occupied($row) [lsort -integer -index 0 $occupied($row)]
}

# Whether a point lies in the standard-cell area: on a row and outside every blockage
proc in_rows {levels x y} {
  upvar row_x row_x row_sites row_sites site_width site_width row_height row_height \
    core_bottom core_bottom blockages blockages
  set level [expr {int(floor(double($y - $core_bottom) / $row_height))}]
  if {![dict exists $levels $level]} {
    return 0
  }
  set on_row 0
  foreach row [dict get $levels $level] {
    if {$x >= $row_x($row) && $x <= $row_x($row) + $row_sites($row) * $site_width} {
      set on_row 1
    }
  }
  foreach box $blockages {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return $on_row
}

# GRID
# One group at the centre of each tile of the die cut 8 x 8, which gives tiles of 16 sites of the
# outline's 1.728 um step by 68 rows. A centre that falls on an SRAM, its halo or its hold room
# moves to the nearest standard-cell area and is kept if it lands more than half a tile from
# every other group.
set columns 8
set grid_rows 8
set pitch_x [expr {[$die dx] / $columns}]
set pitch_y [expr {[$die dy] / $grid_rows}]
set points {}
set moved {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {[$die xMin] + $column * $pitch_x + $pitch_x / 2}]
    set y [expr {[$die yMin] + $grid_row * $pitch_y + $pitch_y / 2}]
    if {[in_rows $levels $x $y]} {
      lappend points [list $column $grid_row $x $y]
      continue
    }
    set best {}
    foreach {step_x step_y} [list $site_width 0 -$site_width 0 0 $row_height 0 -$row_height] {
      for {set reach 1} {$reach * max(abs($step_x), abs($step_y)) <= max($pitch_x, $pitch_y)} {incr reach} {
        set candidate_x [expr {$x + $reach * $step_x}]
        set candidate_y [expr {$y + $reach * $step_y}]
        if {[in_rows $levels $candidate_x $candidate_y]} {
          set distance [expr {$reach * max(abs($step_x), abs($step_y))}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $candidate_x $candidate_y]
          }
          break
        }
      }
    }
    if {$best ne {}} {
      lappend moved [list $column $grid_row {*}[lrange $best 1 2]]
    }
  }
}
set spacing [expr {min($pitch_x, $pitch_y) / 2}]
set moved_kept {}
set dropped {}
foreach point $moved {
  lassign $point column grid_row x y
  set near 0
  foreach other $points {
    if {abs($x - [lindex $other 2]) + abs($y - [lindex $other 3]) <= $spacing} {
      set near 1
    }
  }
  if {$near} {
    lappend dropped ${column}_$grid_row
  } else {
    lappend points $point
    lappend moved_kept ${column}_$grid_row
  }
}

# PLACEMENT
# Each cell, widest first, takes the free sites nearest the group's point. A spare abuts only
# RVT cells and keeps one free site from any other, which the flow's fill of the neighbour's Vt
# then closes.
proc free_spot {levels occupied_name x y width} {
  upvar $occupied_name occupied
  upvar row_x row_x row_y row_y row_sites row_sites site_width site_width row_height row_height \
    core_bottom core_bottom
  set centre_level [expr {($y - $core_bottom) / $row_height}]
  for {set reach 4} {$reach <= 256} {set reach [expr {$reach * 2}]} {
    set best {}
    for {set level [expr {$centre_level - $reach}]} {$level <= $centre_level + $reach} {incr level} {
      if {![dict exists $levels $level]} {
        continue
      }
      foreach row [dict get $levels $level] {
        set target [expr {int(round(double($x - $row_x($row)) / $site_width - $width / 2.0))}]
        set window_start [expr {$target - 8 * $reach}]
        set window_end   [expr {$target + $width + 8 * $reach}]
        set previous_end 0
        set previous_rvt 1
        foreach interval [concat $occupied($row) [list [list $row_sites($row) $row_sites($row) 1]]] {
          lassign $interval start end rvt
          if {$end < $window_start} {
            set previous_end [expr {max($previous_end, $end)}]
            set previous_rvt $rvt
            continue
          }
          set gap_start [expr {$previous_end + ($previous_rvt ? 0 : 1)}]
          set gap_end   [expr {$start - ($rvt ? 0 : 1)}]
          if {$gap_end - $gap_start >= $width} {
            set site [expr {max($gap_start, min($gap_end - $width, $target))}]
            set centre_x [expr {$row_x($row) + ($site + $width / 2.0) * $site_width}]
            set centre_y [expr {$row_y($row) + $row_height / 2.0}]
            set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
              set best [list $distance $row $site]
            }
          }
          if {$start > $window_end} {
            break
          }
          set previous_end [expr {max($previous_end, $end)}]
          set previous_rvt $rvt
        }
      }
    }
    if {$best ne {}} {
      return [lrange $best 1 2]
    }
  }
  return {}
}

set order {}
foreach {kind master_name count tie} $contents {
  lappend order [list $kind $master_name $count $tie [[$db findMaster $master_name] getWidth]]
}
set order [lsort -integer -decreasing -index 4 $order]

set groups {}
set made [dict create]
set spare_area 0
foreach point [lsort -index 0 -integer [lsort -index 1 -integer $points]] {
  lassign $point column grid_row x y
  set prefix "${::spare_prefix}${column}_${grid_row}_"
  set group_box {}
  set cells [dict create]
  foreach entry $order {
    lassign $entry kind master_name count tie width
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set spot [free_spot $levels occupied $x $y [expr {$width / $site_width}]]
      if {$spot eq {}} {
        utl::error FLW 942 "Spares: no free sites for $prefix$kind$index."
      }
      lassign $spot row site
      set inst [odb::dbInst_create $block $master $prefix$kind$index]
      $inst setOrient $row_orient($row)
      $inst setLocation [expr {$row_x($row) + $site * $site_width}] $row_y($row)
      $inst setPlacementStatus FIRM
      set occupied($row) [lsort -integer -index 0 \
        [concat $occupied($row) [list [list $site [expr {$site + $width / $site_width}] 1]]]]
      dict set cells $kind$index [list $inst $tie]
      dict incr made $master_name
      set spare_area [expr {$spare_area + double($width) * [$master getHeight]}]

      set box [$inst getBBox]
      if {$group_box eq {}} {
        set group_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $group_box x1 y1 x2 y2
        set group_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }

  # TIES
  # Inputs go to the group's own tie cells and outputs stay open, but for the gate's output,
  # which clocks the flops. The gate and the flops stay free of dont_touch, because the tree
  # builder cannot connect a dont_touch sink.
  foreach tie {tielo tiehi} {
    set net($tie) [odb::dbNet_create $block "$prefix${tie}_net"]
    foreach iterm [[lindex [dict get $cells ${tie}0] 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net($tie)
      }
    }
  }
  set gate_clock [odb::dbNet_create $block "${prefix}clock_net"]
  $gate_clock setSigType CLOCK
  [[lindex [dict get $cells gate0] 0] findITerm GCLK] connect $gate_clock
  dict for {name entry} $cells {
    lassign $entry inst tie
    if {$tie eq {}} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        $iterm connect $net($tie)
      } elseif {[string match flop* $name]} {
        $iterm connect $gate_clock
      } else {
        $iterm connect $clock_net
      }
    }
    if {![string match flop* $name] && ![string match gate* $name]} {
      $inst setDoNotTouch 1
    }
  }
  $net(tielo) setDoNotTouch 1
  $net(tiehi) setDoNotTouch 1
  lassign $group_box x1 y1 x2 y2
  lappend groups [list $prefix [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
global_connect
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  utl::error FLW 943 "Spares: $violations placement violations."
}

# COVERAGE
# The farthest point of the standard-cell area from its nearest group, in Manhattan distance to
# the group's centre, sampled every 0.54 um along every second row
proc worst_distance {levels groups} {
  upvar row_x row_x row_y row_y row_sites row_sites site_width site_width row_height row_height \
    core_bottom core_bottom blockages blockages
  set worst 0
  set worst_at {}
  dict for {level rows} $levels {
    if {$level % 2} {
      continue
    }
    foreach row $rows {
      set y [expr {$row_y($row) + $row_height / 2}]
      set end [expr {$row_x($row) + $row_sites($row) * $site_width}]
      for {set x $row_x($row)} {$x <= $end} {incr x [expr {10 * $site_width}]} {
        set blocked 0
        foreach box $blockages {
          lassign $box x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        set nearest {}
        foreach group $groups {
          set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_at [list $x $y]
        }
      }
    }
  }
  return [list $worst {*}$worst_at]
}

# REPORT
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![spare_cell [$inst getName]]} {
    set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set free_area [expr {($row_area - $cell_area) / $dbu / $dbu}]
set spare_um2 [expr {$spare_area / $dbu / $dbu}]
lassign [worst_distance $levels $groups] worst worst_x worst_y
set widest 0
set tallest 0
foreach group $groups {
  set widest  [expr {max($widest, [lindex $group 3])}]
  set tallest [expr {max($tallest, [lindex $group 4])}]
}

puts [format "Spares: %d groups on a %d x %d grid, pitch %.3f x %.3f um" \
  [llength $groups] $columns $grid_rows [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}]]
puts "Spares: moved off the SRAMs: [join $moved_kept {, }]; left out, too near another group: [join $dropped {, }]"
set total 0
foreach {kind master_name count tie} $contents {
  puts [format "Spares: %-6s %-20s %4d" $kind $master_name [dict get $made $master_name]]
  incr total [dict get $made $master_name]
}
puts [format "Spares: %d cells, %.1f um2, %.2f%% of the core's free area of %.1f um2" \
  $total $spare_um2 [expr {100.0 * $spare_um2 / $free_area}] $free_area]
puts [format "Spares: groups at most %.3f x %.3f um" [expr {double($widest) / $dbu}] [expr {double($tallest) / $dbu}]]
puts [format "Spares: every point of the standard-cell area within %.2f um of a group, worst at (%.2f, %.2f)" \
  [expr {double($worst) / $dbu}] [expr {double($worst_x) / $dbu}] [expr {double($worst_y) / $dbu}]]
