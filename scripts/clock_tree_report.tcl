set corner $::env(CLOCK_REPORT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "CLOCK TREE FAIL $message"
  exit 1
}

if {[catch {
  # design
  read_db $::env(CLOCK_REPORT_ODB)
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
      dict set flavors ${flavor}VT 1
    }
  }

  # libraries of the corner
  foreach flavor [dict keys $flavors] {
    foreach kind {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $kind $flavor $corner]
    }
  }
  read_liberty $lib_dir/fakeram7_128x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib

  # sign-off's parasitics
  # a layout whose names hold a slash gets a SPEF with another divider
  set spef $::env(CLOCK_REPORT_SPEF)
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # func mode with the tree built
  unset -nocomplain ::env(FLOW_SCAN_TIMING)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_REPORT_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail $message
}

# register and macro clock arrivals, late rise, by clock
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set kind [expr {[$inst isBlock] ? "macro" : "register"}]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] $kind [get_property $pin arrival_max_rise]
  }
}
if {![dict exists $arrivals core_clk] || ![dict exists $arrivals cfg_clk]} {
  fail "no register clock pins found for core_clk and cfg_clk"
}

# insertion delay and skew
puts [format "%-8s %-3s %-9s %6s %10s %10s %10s %9s" clock corner sinks count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
dict for {clock pairs} $arrivals {
  set by_kind {}
  foreach {kind arrival} $pairs {
    dict lappend by_kind $kind $arrival
  }
  dict for {kind values} $by_kind {
    set values [lsort -real $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %-6s %-9s %6d %10.1f %10.1f %10.1f %9.1f" $clock $corner $kind [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
}

# reach of the leaf nets on the routed block
# the tree's leaf repair moves a register more than 40 um from its leaf buffer
# to a nearer leaf or gives it a buffer of its own
# it does not depend on the corner, so it is given once
if {$corner eq "SS"} {
  set reach 40
  set farthest 0
  set beyond {}
  set pins 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[$inst isBlock] || $net eq "NULL"} continue
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      fail "no driver of the clock pin [get_full_name $pin]"
    }
    set box [$inst getBBox]
    set driver_box [$driver getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax] - [$driver_box xMin] - [$driver_box xMax]) / 2) \
      + abs(([$box yMin] + [$box yMax] - [$driver_box yMin] - [$driver_box yMax]) / 2)}]]
    incr pins
    if {$distance > $farthest} {
      set farthest $distance
    }
    if {$distance > $reach} {
      lappend beyond [format "%s %.1f um from %s" [$inst getName] $distance [$driver getName]]
    }
  }
  puts [format "leaf reach %-3s %d register clock pins, farthest %.1f um from its driver, %d beyond %d um %s" \
    $corner $pins $farthest [llength $beyond] $reach [lrange $beyond 0 4]]
}

# clock gates ahead of their registers
# a gate's enable must arrive by the gate's own clock, which leads the clock of
# its registers by the subtree below the gate: the lead of each gate is the
# median arrival of its registers less the gate's own, late rise
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set arrivals {}
  set waiting [list [[$inst findITerm GCLK] getNet]]
  while {[llength $waiting]} {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match BUF* $master]} {
        lappend waiting [[$sink findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend arrivals [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    fail "clock gate [$inst getName] clocks no register"
  }
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  set own [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lappend leads [list [expr {$median - $own}] [$inst getName] [llength $arrivals]]
}
if {![llength $leads]} {
  fail "no clock gate found"
}
set leads [lsort -real -index 0 $leads]
set values [lmap lead $leads {lindex $lead 0}]
puts [format "gate lead %-3s %d clock gates, their registers clocked after the gate by %.1f ps at the median, %.1f ps at most (%s, %d registers)" \
  $corner [llength $leads] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end] \
  [lindex [lindex $leads end] 1] [lindex [lindex $leads end] 2]]
