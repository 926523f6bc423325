# Clean-up of the ECO round's route
# The round routes the nets that it changed with the other nets held as special
# wires, and the router does not apply every rule against those: in run 014 it
# reported 3 violations where sign-off's check found 954 markers, 904 of them
# between a routed net and a held one (end-of-line keep-out, corner and metal
# spacing). This stage checks the round's block with the router's own rule
# check, all nets as ordinary wires, takes the wires off the nets in its
# markers, and routes them again among the other nets, until the check finds
# nothing or the passes run out. A check that finds markers after the last pass
# fails the stage.
#
# Each check and each route runs in an OpenROAD session of its own on the
# written block: a second detailed route in one session stopped with DRT-0053
# in run 014, and the check over the whole block at once took more than the
# machine's 47 GB, so it runs in tiles of 50 um (about 15 GB at 8 threads).
#
# The router, reading a routed block, reuses the access points that it holds,
# and the round clears those of the held nets' pins. The route session
# therefore computes them first for every pin (pin_access), and a net with a
# pin that still has none keeps its wires and is named in the report. In run
# 015 the router stopped all the same on a scan flop's SE pin (DRT-1231) of a
# net that kept its wires; as the flow's notes on ECO routes advise, that
# net then loses its wires too and the route starts again.

set results $::env(RESULTS_DIR)
set round $::env(ECO_ROUND)
set summary [open $::env(ECO_REPORT) a]
proc note {text} {
  puts $::summary $text
  flush $::summary
  puts "\[INFO FLW-0983\] $text"
}

proc write_script {name body} {
  set script $::results/$name.tcl
  set file [open $script w]
  puts $file $body
  close $file
  return $script
}

proc session {name body} {
  set script [write_script $name $body]
  set log $::results/$name.log
  set status [catch {exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $log} message]
  set file [open $log]
  set text [read $file]
  close $file
  return [list $status $text]
}

# the same for a route: the router reports a pin without an access point
# (DRT-1231) as it meets it but stops only at the end of its iteration, in run
# 015 about ten minutes later, so the session is ended a minute after the
# first such report. returns the log's text, which ends in "written" when the
# block was written
proc route_session {name body} {
  set script [write_script $name $body]
  set log $::results/$name.log
  set pid [exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $log &]
  set seen 0
  while 1 {
    after 10000
    set file [open $log]
    set text [read $file]
    close $file
    if {[catch {exec ps -o stat= -p $pid} state] || [string match Z* [string trim $state]]} {
      break
    }
    if {[string first DRT-1231 $text] >= 0} {
      incr seen
      if {$seen >= 6} {
        exec kill $pid
        after 2000
        break
      }
    }
  }
  set file [open $log]
  set text [read $file]
  close $file
  return $text
}

# the router's rule check of a block, tile by tile; returns the markers as
# lists of net names
proc check {odb name} {
  lassign [session $name [string map [list @ODB@ $odb @OUT@ $::results/$name.rpt] {
read_db @ODB@
set step [ord::microns_to_dbu 50]
set die [[ord::get_db_block] getDieArea]
set out [open @OUT@ w]
set tile 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
    set part @OUT@.$tile
    drt::check_drc -box [list $x $y [expr {$x + $step}] [expr {$y + $step}]] -output_file $part
    set file [open $part]
    puts -nonewline $out [read $file]
    close $file
    file delete $part
    incr tile
  }
}
close $out
puts "checked $tile tiles"
}]] status text
  if {$status != 0 || ![regexp {checked (\d+) tiles} $text -> tiles] || $tiles == 0} {
    utl::error FLW 984 "the rule check of $odb did not run to its end (see $::results/$name.log)"
  }
  set file [open $::results/$name.rpt]
  set report [read $file]
  close $file
  set markers {}
  set kinds {}
  foreach {- kind} [regexp -all -inline {violation type: ([^\n]+)} $report] {
    dict incr kinds $kind
  }
  foreach line [split $report \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set nets {}
    foreach {- net} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $net
    }
    lappend markers $nets
  }
  if {[llength $markers] != [regexp -all {violation type:} $report]} {
    utl::error FLW 985 "$name.rpt: [regexp -all {violation type:} $report] markers, [llength $markers] source lines"
  }
  note "$name: [llength $markers] markers ($kinds)"
  return $markers
}

# the nets to route again: of each marker the nets that are not clock nets,
# or its clock nets where it names no other
proc nets_of {markers} {
  set names {}
  foreach nets $markers {
    set signal {}
    foreach net $nets {
      if {![string match clknet* $net]} {
        lappend signal $net
      }
    }
    if {[llength $signal] == 0} {
      set signal $nets
    }
    foreach net $signal {
      dict set names $net 1
    }
  }
  return [dict keys $names]
}

# route the given nets again on the block, writing a new one; returns the pins
# that the router found without an access point, if it stopped on them
proc reroute {odb nets out name} {
  set list $::results/$name.nets
  set file [open $list w]
  puts $file [join $nets \n]
  close $file
  set text [route_session $name [string map [list @ODB@ $odb @OUT@ $out @LIST@ $list @REPORT@ $::env(REPORTS_DIR)/$name.rpt \
    @END@ $::env(DETAILED_ROUTE_END_ITERATION)] {
read_db @ODB@
set block [ord::get_db_block]
pin_access
set file [open @LIST@]
set released 0
set kept {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 986 "no net $name in the block"
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 987 "$name has no guides to route by"
  }
  set blocked {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} continue
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend blocked "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $blocked] > 0} {
    lappend kept "$name ($blocked)"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr released
  }
}
close $file
puts "released $released nets"
foreach net $kept {
  puts "kept with a pin without an access point: $net"
}
detailed_route -output_drc @REPORT@ -droute_end_iter @END@ -verbose 1
write_db @OUT@
puts "written @OUT@"
}]]
  set pins {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  foreach {- net} [regexp -all -line -inline {^kept with a pin without an access point: (.*)$} $text] {
    note "$name: kept as routed, a pin without an access point: $net"
  }
  if {[string first "written $out" $text] >= 0} {
    return {}
  }
  if {[llength $pins] == 0} {
    utl::error FLW 988 "the route of $name stopped (see $::results/$name.log)"
  }
  return $pins
}

# the nets on the named pins, read from the block
proc nets_on_pins {odb pins name} {
  set list $::results/$name.pins
  set file [open $list w]
  puts $file [join $pins \n]
  close $file
  lassign [session $name [string map [list @ODB@ $odb @LIST@ $list] {
read_db @ODB@
set block [ord::get_db_block]
set file [open @LIST@]
foreach pin [split [string trim [read $file]] \n] {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 989 "no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  puts "pin net [[$iterm getNet] getName]"
}
close $file
}]] status text
  if {$status != 0} {
    utl::error FLW 990 "the nets of the pins without access points were not read (see $::results/$name.log)"
  }
  set nets {}
  foreach {- net} [regexp -all -line -inline {^pin net (\S+)$} $text] {
    lappend nets $net
  }
  return $nets
}

set passes 3
set block_odb $results/5_4_eco.odb
set markers [check $block_odb 5_5_eco_check_${round}_0]
set pass 0
while {[llength $markers] > 0 && $pass < $passes} {
  incr pass
  set nets [nets_of $markers]
  set out $results/5_5_eco_clean_${round}_$pass.odb
  set attempt 0
  while 1 {
    incr attempt
    note "round $round, pass $pass, route $attempt: [llength $nets] nets routed again"
    set pins [reroute $block_odb $nets $out 5_5_eco_route_${round}_${pass}_$attempt]
    if {[llength $pins] == 0} break
    if {$attempt >= 3} {
      utl::error FLW 991 "round $round, pass $pass: the router stopped on pins without access points three times: $pins"
    }
    set more [nets_on_pins $block_odb $pins 5_5_eco_pins_${round}_${pass}_$attempt]
    note "round $round, pass $pass: the router stopped on [llength $pins] pins without an access point, whose nets lose their wires too: $more"
    set nets [lsort -unique [concat $nets $more]]
  }
  set block_odb $out
  set markers [check $block_odb 5_5_eco_check_${round}_$pass]
}
if {[llength $markers] > 0} {
  utl::error FLW 992 "the router's rule check finds [llength $markers] markers after $passes passes"
}
if {$block_odb ne "$results/5_4_eco.odb"} {
  file copy -force $block_odb $results/5_4_eco.odb
}
note "the router's rule check finds no marker on the ECO block (round $round, pass $pass)"
close $summary
