# port registers near the mean clock arrival
# sign-off holds every register on a port path to within 5 % of the period
# (50 ps at 1 GHz) of its clock's mean arrival at the registers, at every
# corner. the tree builder balances the ungated branch against the gated ones
# coarsely, and a few port registers on its latest leaves came 52 to 66 ps
# after the mean at SS. each register that lies more than PORT_CLOCK_WINDOW
# from the mean is moved to the nearest net of its own branch (the same clock
# gate, or none) whose driver switches early enough to bring it near the mean.
# sourced from clock_tree_post.tcl with the SDC read again and both corners
# loaded; the arrivals are the slow corner's, where the offsets are largest.
set block [ord::get_db_block]
set window 30
set wire_allowance 12
set reach [ord::microns_to_dbu 60]

# the registers on port paths: from every input but the scan enable (held in
# both of sign-off's modes) and to every output
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "scan_en" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# the rising clock arrival at a pin at the slow corner, midway between early
# and late, by the procedures that the SDC's at_mean_arrival uses
set corners [dict keys [lindex [::clock_arrival::measure [get_name [lindex [all_clocks] 0]]] 2]]
set ::port_clock_corner [expr {[llength $corners] > 1 ? "slow" : [lindex $corners 0]}]
proc ::port_clock_arrival {pin} {
  set pin [get_pins $pin]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set clock [get_name [get_property $pin clocks]]
  if {![dict exists $times $clock $::port_clock_corner]} {
    utl::error FLW 974 "no arrival of $clock at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times $clock $::port_clock_corner]]
}

# the buffers below a net (clock_tree_post.tcl), with their output arrivals
proc ::port_clock_branch {net} {
  set buffers {}
  foreach buffer [::clock_tree_buffers $net] {
    lassign $buffer x y inst output
    lappend buffers [list $x $y [::port_clock_arrival [$inst getName]/Y] $output]
  }
  return $buffers
}

sta::worst_slack_cmd max
set means {}
foreach clock [all_clocks] {
  dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $::port_clock_corner]
}
set branches {}
set moved {}
foreach name [lsort [dict keys $port_registers]] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {![llength $clock_pin]} continue

  # clock gates are no sinks of the tree, and moving one moves its branch
  set gate 0
  foreach output [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set gate 1
    }
  }
  if {$gate} continue
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} continue
  set mean [dict get $means [get_name $clocks]]
  set arrival [::port_clock_arrival $clock_pin]
  if {abs($arrival - $mean) <= $window} continue

  # the branch's root: up through buffers to a clock gate's output or the clock port
  set iterm [sta::sta_to_db_pin $clock_pin]
  set root [$iterm getNet]
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set root [[[$driver getInst] findITerm A] getNet]
  }
  if {![dict exists $branches [$root getName]]} {
    dict set branches [$root getName] [::port_clock_branch $root]
  }

  lassign [[$iterm getInst] getLocation] x y
  set current [$iterm getNet]
  set best NULL
  set shortest inf
  foreach candidate [dict get $branches [$root getName]] {
    lassign $candidate driver_x driver_y driver_arrival net
    set expected [expr {$driver_arrival + $wire_allowance}]
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$net ne $current && abs($expected - $mean) < $window - 10 && $distance < $reach && $distance < $shortest} {
      set best $net
      set shortest $distance
    }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 975 [format "%s: clocked %+.0f ps from the mean, no net of its branch within reach" \
      $name [expr {$arrival - $mean}]]
    continue
  }
  set old [$current getName]
  $iterm disconnect
  $iterm connect $best
  lappend moved $name $arrival $mean
  utl::info FLW 976 [format "%s moved from %s to %s, %.0f um away (clocked %+.0f ps from the mean)" \
    $name $old [$best getName] [ord::dbu_to_microns $shortest] [expr {$arrival - $mean}]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {name before mean} $moved {
  set after [::port_clock_arrival $name/CLK]
  utl::info FLW 977 [format "%s now %+.0f ps from the mean (was %+.0f)" $name [expr {$after - $mean}] \
    [expr {$before - $mean}]]
}
utl::info FLW 978 "[expr {[llength $moved] / 3}] of [dict size $port_registers] port registers moved nearer the mean arrival"
