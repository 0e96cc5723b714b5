source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the tree, clocks stay ideal.
set ::clock_tree_built [expr {[file tail $::env(PATHS_ODB)] ni {3_place.odb 3_3_place_gp.odb}}]
read_sdc $::env(PATHS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

switch $::env(PATHS_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted      { read_spef $::env(PATHS_SPEF) }
  default        { error "unknown parasitics $::env(PATHS_PARASITICS)" }
}

# CLASSES
# The first rule that matches the start or end register names a failing path's class.
set rules {
  {sram_read        start {*u_macro/*}}
  {sram_write       end   {*u_macro/*}}
  {gate_enable      end   {*/ENA}}
  {stall            start {*stall*}}
  {broadcast        start {*u_window/g_copy*}}
  {position_loop    end   {*u_upscale/p_pos_q*}}
  {upscaler         end   {*u_upscale/*}}
  {window           end   {*u_window/*}}
  {boundary_rows    end   {*u_bnd/*}}
  {box_sums         end   {*u_box/*}}
  {wiener           end   {*u_wiener/*}}
  {self_guided      end   {*u_sgr[0-9]/*}}
  {unit_sums        end   {*u_unit*}}
  {solver           end   {*u_solver/*}}
  {result           end   {*u_result/*}}
  {registers        end   {*u_regs/*}}
  {input_buffers    end   {*u_*_buf/*}}
}

# Paths from an unclocked start, such as a bounded reset pin, have no launch clock.
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_property $clock full_name]
}

proc path_class {start end start_clock end_clock} {
  global rules
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return port
  }
  foreach rule $rules {
    lassign $rule class side pattern
    set name [expr {$side eq "start" ? $start : $end}]
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

# FAILING ENDPOINTS
# One line for each failing endpoint: class, slack, start, end, logic levels, cell and wire delay
# of the data path, and the capture clock's latency less the launch clock's.
set output [open $::env(PATHS_OUTPUT) w]
puts $output [join {class slack_ps start end levels cell_ps wire_ps skew_ps} "\t"]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $::env(PATHS_SLACK)]
foreach path_end $ends {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]

  set cell 0.0
  set wire 0.0
  set levels 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
          && [get_full_name [$pin instance]] eq [get_full_name [$previous_pin instance]]} {
        set cell [expr {$cell + $delay}]
        incr levels
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous [list $pin $arrival]
  }

  # The path object gives the skew in seconds.
  set skew [expr {[$path_end clk_skew] * 1e12}]
  set class [path_class $start $end $start_clock $end_clock]
  puts $output [format "%s\t%.1f\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $class [get_property $path_end slack] \
    $start $end $levels $cell $wire $skew]
}
close $output
puts "Paths: [llength $ends] endpoints under $::env(PATHS_SLACK) ps in $::env(PATHS_OUTPUT)"
