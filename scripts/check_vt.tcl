source [file join [file dirname [info script]] read_design.tcl]

set limit 28.0 ;# percent of standard cells that are SLVT, at most

set block [read_design slvt_share]

# COUNT
# Taps, fill and decaps have no signal pin and are left out, and so are the SRAMs.
set counts [dict create L 0 R 0 SL 0]
set spares [dict create L 0 R 0 SL 0]
set physical [dict create]
set foreign [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[physical_only $master]} {
    regsub {x?[0-9p]*b?_ASAP7_75t_\w+$} [$master getName] {} family
    dict incr physical $family
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
    if {[spare_cell [$inst getName]]} {
      dict incr spares $vt
    }
  } else {
    dict incr foreign [$master getName]
  }
}

# REPORT
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
foreach {vt name} {L LVT R RVT SL SLVT} {
  puts [format "INFO %-4s %7d cells %6.2f%%" $name [dict get $counts $vt] \
    [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0.0}]]
}
# Spare cells count as cells, and none may be SLVT.
set spare_count [tcl::mathop::+ {*}[dict values $spares]]
puts [format "INFO spare cells %d: LVT %d, RVT %d, SLVT %d" $spare_count \
  [dict get $spares L] [dict get $spares R] [dict get $spares SL]]
dict for {family count} $physical {
  puts [format "INFO left out: %d %s" $count $family]
}
dict for {master count} $foreign {
  puts [format "INFO not ASAP7 L, R or SL: %d %s" $count $master]
}

set left_out [expr {[dict size $physical] ? [tcl::mathop::+ {*}[dict values $physical]] : 0}]
set passed [expr {$cells > 0 && [dict size $foreign] == 0 && $share <= $limit && [dict get $spares SL] == 0}]
puts [format "%s slvt_share: %d of %d standard cells are SLVT, %.2f%% (at most %.0f%%, %d physical-only cells left out), %d spare cells, %d of them SLVT (none allowed)%s" \
  [expr {$passed ? "PASS" : "FAIL"}] [dict get $counts SL] $cells $share $limit $left_out \
  $spare_count [dict get $spares SL] \
  [expr {[dict size $foreign] ? ", [dict size $foreign] masters of no known Vt" : ""}]]
exit [expr {!$passed}]
