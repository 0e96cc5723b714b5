# Worst setup and hold slack through the ports of one Liberty view in a wrapper, with ideal clocks
# at the wrapper's ports and the hand-off SDC of one mode. One corner is loaded per session,
# because with several loaded a model can take another corner's clock-to-output.
foreach name {VIEW_DIR VIEW_TECH_LEF VIEW_MODE VIEW_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL timing: $name is not set"
    exit 1
  }
}
set dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

if {[catch {
  read_lef $::env(VIEW_TECH_LEF)
  read_lef $dir/sru.lef
  read_liberty $dir/sru_$corner.lib
  read_verilog $dir/sru_wrapper.v
  link_design sru_wrapper
  read_sdc $dir/sru_$mode.sdc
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
