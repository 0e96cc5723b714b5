set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set site_area   [expr {double($site_width) * $row_height / $dbu / $dbu}]

# MASTERS
# Capacitance between VDD and VSS (fF) at TT and 0.7 V, from make decap-capacitance. Widths are
# 22, 14, 10, 6 and 4 sites, and the wider cells give more per site.
set capacitance {
  DECAPx10_ASAP7_75t_L 5.42  DECAPx10_ASAP7_75t_R 5.36  DECAPx10_ASAP7_75t_SL 5.47
  DECAPx6_ASAP7_75t_L  3.28  DECAPx6_ASAP7_75t_R  3.25  DECAPx6_ASAP7_75t_SL  3.31
  DECAPx4_ASAP7_75t_L  2.22  DECAPx4_ASAP7_75t_R  2.19  DECAPx4_ASAP7_75t_SL  2.23
  DECAPx2_ASAP7_75t_L  1.15  DECAPx2_ASAP7_75t_R  1.13  DECAPx2_ASAP7_75t_SL  1.16
  DECAPx1_ASAP7_75t_L  0.57  DECAPx1_ASAP7_75t_R  0.56  DECAPx1_ASAP7_75t_SL  0.57
}
set sizes {10 6 4 2 1}
foreach vt {L R SL} {
  foreach size $sizes {
    set master [$db findMaster DECAPx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 951 "Decap: no master DECAPx${size}_ASAP7_75t_$vt."
    }
    dict set decap_masters $vt $size $master
    dict set decap_sites $size [expr {[$master getWidth] / $site_width}]
  }
}
set narrowest [dict get $decap_sites 1]

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# TAKEN SITES
# Every placed instance and every hard blockage takes its sites. Intervals are kept per row
# level, in database units, with the Vt of the cell.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set vt  [vt_of [[$inst getMaster] getName]]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax] $vt]
  }
}

# The SRAM hold rooms are soft blockages. Decaps may go there, but under a tighter share.
set rooms {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend rooms [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax] ""]
  }
}

# FREE GAPS
# A gap is a run of free sites in one row, with the Vt of the cells on its left and right.
set gaps {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set cells {}
  if {[dict exists $taken $y]} {
    set cells [lsort -integer -index 0 [dict get $taken $y]]
  }
  set x $row_x
  set left_vt ""
  foreach cell [concat $cells [list [list $row_end $row_end ""]]] {
    lassign $cell start end vt
    if {$end <= $x} {
      continue
    }
    set start [expr {min($start, $row_end)}]
    if {$start - $x >= $site_width} {
      lappend gaps [list $y $x [expr {($start - $x) / $site_width}] [$row getOrient] $left_vt $vt]
    }
    set x [expr {max($x, $end)}]
    set left_vt $vt
    if {$x >= $row_end} {
      break
    }
  }
}

# CURRENT SOURCES
# The cells that switch together at the clock edge: the clock tree's buffers and gates (the
# drivers of clock nets), the stall register copies, the window's broadcast copies and the
# cells on the SRAM pins. Gaps within two rows and 1.08 um of them are filled first.
set sources [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set sources [[$iterm getInst] getName] clock
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *stall* $name]} {
    dict set sources $name stall
  } elseif {[string match *u_window/g_copy* $name]} {
    dict set sources $name broadcast
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        dict set sources [[$other getInst] getName] sram
      }
    }
  }
}

set reach_x [expr {round(1.08 * $dbu)}]
set reach_y [expr {2 * $row_height}]
set near [dict create]
dict for {name kind} $sources {
  set box [[$block findInst $name] getBBox]
  for {set y [expr {[$box yMin] - $reach_y}]} {$y <= [$box yMin] + $reach_y} {incr y $row_height} {
    dict lappend near $y [list [expr {[$box xMin] - $reach_x}] [expr {[$box xMax] + $reach_x}]]
  }
}

proc is_near {near y start end} {
  if {[dict exists $near $y]} {
    foreach span [dict get $near $y] {
      if {[lindex $span 0] < $end && [lindex $span 1] > $start} {
        return 1
      }
    }
  }
  return 0
}

# RESERVE
# Decaps take at most three quarters of the free sites in each bin of 20 rows by 100 sites
# (5.4 x 5.4 um), and at most half in a hold room. The rest stays free, in whole gaps or at the
# right-hand end of a gap, for the hold buffers and resized cells of later repairs and the ECO.
set bin_rows  20
set bin_sites 100
set share     0.75
set room_share 0.5

proc bin_of {rooms core row_height site_width bin_rows bin_sites y x} {
  set level [expr {($y - [$core yMin]) / $row_height / $bin_rows}]
  set index 0
  foreach room $rooms {
    lassign $room x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return "room$index/$level"
    }
    incr index
  }
  return "$level/[expr {($x - [$core xMin]) / $site_width / $bin_sites}]"
}

set free_sites [dict create]
set ordered {}
foreach gap $gaps {
  lassign $gap y x sites
  set bin [bin_of $rooms $core $row_height $site_width $bin_rows $bin_sites $y $x]
  dict incr free_sites $bin $sites
  set end [expr {$x + $sites * $site_width}]
  lappend ordered [list [expr {![is_near $near $y $x $end]}] $bin {*}$gap]
}
set budget [dict create]
dict for {bin sites} $free_sites {
  set limit [expr {[string match room* $bin] ? $room_share : $share}]
  dict set budget $bin [expr {int(floor($limit * $sites))}]
}

# PLACEMENT
# Each gap is filled from its left end with the widest decaps that fit, in the Vt of the cell on
# its left (the cell on its right at the start of a row), which is the rule the fill cells
# follow. Decaps are fixed (FIRM, FIXED in DEF), so that no later legalization moves them under
# routed wires.
set placed [dict create]
set count 0
foreach entry [lsort -integer -index 0 $ordered] {
  lassign $entry far bin y x sites orient left_vt right_vt
  set room [expr {min($sites, [dict get $budget $bin])}]
  if {$room < $narrowest} {
    continue
  }
  set vt [expr {$left_vt ne "" ? $left_vt : ($right_vt ne "" ? $right_vt : "R")}]
  foreach size $sizes {
    set width [dict get $decap_sites $size]
    while {$room >= $width} {
      set master [dict get $decap_masters $vt $size]
      set inst [odb::dbInst_create $block $master decap_$count]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend placed [expr {$far ? "spread" : "near"}] $inst
      incr count
      set x    [expr {$x + $width * $site_width}]
      set room [expr {$room - $width}]
      dict incr budget $bin [expr {-$width}]
    }
  }
}
global_connect

# REPORT
# By the floorplan's bands, split on the band lines as the floorplan draws them.
set band_names {}
set band_shares {}
foreach {name share} $::env(SRU_BANDS) {
  lappend band_names $name
  lappend band_shares $share
}
set bands [lsearch -all [lrepeat [llength $band_names] 1] 1]
set band_width [expr {double([$core dx]) / [tcl::mathop::+ {*}$band_shares]}]
set band_lines {}
set line 0
foreach share [concat 0 $band_shares] {
  set line [expr {$line + $share}]
  lappend band_lines [expr {[$core xMin] + round($line * $band_width / $site_width) * $site_width}]
}
lset band_lines end [expr {[$core xMax] + 1}]

proc band_of {band_lines x} {
  for {set band 0} {$band < [llength $band_lines] - 2} {incr band} {
    if {$x < [lindex $band_lines [expr {$band + 1}]]} {
      return $band
    }
  }
  return $band
}

foreach band $bands {
  set band_free($band) 0.0
  set band_cells($band) 0
  set band_area($band) 0.0
  set band_fF($band) 0.0
}
foreach gap $gaps {
  lassign $gap y x sites
  set end [expr {$x + $sites * $site_width}]
  foreach band $bands {
    set overlap [expr {min($end, [lindex $band_lines $band+1]) - max($x, [lindex $band_lines $band])}]
    if {$overlap > 0} {
      set band_free($band) [expr {$band_free($band) + $overlap / $site_width * $site_area}]
    }
  }
}
dict for {group instances} $placed {
  foreach inst $instances {
    set master [$inst getMaster]
    set band [band_of $band_lines [lindex [$inst getLocation] 0]]
    incr band_cells($band)
    set band_area($band) [expr {$band_area($band) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set band_fF($band) [expr {$band_fF($band) + [dict get $capacitance [$master getName]]}]
    dict incr group_cells $group
  }
}

puts "Decap: band        cells   area um2  free um2   share  cap pF"
set total_cells 0
set total_area 0.0
set total_free 0.0
set total_fF 0.0
foreach band $bands {
  puts [format "Decap: %-10s %7d %10.1f %9.1f %6.1f%% %7.1f" [lindex $band_names $band] \
    $band_cells($band) $band_area($band) $band_free($band) \
    [expr {100.0 * $band_area($band) / max($band_free($band), 1e-9)}] [expr {$band_fF($band) / 1000}]]
  incr total_cells $band_cells($band)
  set total_area [expr {$total_area + $band_area($band)}]
  set total_free [expr {$total_free + $band_free($band)}]
  set total_fF   [expr {$total_fF + $band_fF($band)}]
}
puts [format "Decap: %-10s %7d %10.1f %9.1f %6.1f%% %7.1f" total \
  $total_cells $total_area $total_free [expr {100.0 * $total_area / $total_free}] [expr {$total_fF / 1000}]]
puts [format "Decap: %d cells beside %d current sources (%s), %d spread over the rest" \
  [expr {[dict exists $group_cells near] ? [dict get $group_cells near] : 0}] [dict size $sources] \
  [join [lmap kind {clock stall broadcast sram} {
    format "%d %s" [llength [lsearch -all [dict values $sources] $kind]] $kind
  }] ", "] \
  [expr {[dict exists $group_cells spread] ? [dict get $group_cells spread] : 0}]]

check_placement
