# Worst setup and hold slack through the ports of one Liberty view in a wrapper, with ideal clocks
# at the wrapper's ports and the hand-off SDC of one mode. One corner is loaded per session,
# because with several loaded a model can take another corner's clock-to-output.
foreach name {VIEW_DIR VIEW_TOP VIEW_TECH_LEF VIEW_MODE VIEW_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL timing: $name is not set"
    exit 1
  }
}
set dir $::env(VIEW_DIR)
set top $::env(VIEW_TOP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

if {[catch {
  read_lef $::env(VIEW_TECH_LEF)
  read_lef $dir/$top.lef
  read_liberty $dir/${top}_$corner.lib
  read_verilog $dir/${top}_wrapper.v
  link_design ${top}_wrapper
  read_sdc $dir/${top}_$mode.sdc
} message]} {
  puts "FAIL timing $mode $corner: [lindex [split $message "\n"] 0]"
  exit 1
}

foreach side {max min} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts "FAIL timing $mode $corner: no $side path"
    exit 1
  }
  puts [format "TIMING %s %s %s: worst slack %.1f ps at %s" $mode $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] {*}$worst]
}
