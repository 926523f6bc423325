# clock gates beside their registers
# Synthesis gives one clock gate to each enable, whatever the spread of its
# registers: on run 016's tree, 166 gates drove 134 registers each at the
# median (263 at most), which lay up to 127 um from their median, and the
# gates themselves lay 10.8 um from it at the median and 60 um at most. The
# tree builder takes a gate's clock pin as a sink of the trunk and builds a
# subtree below its output, so a gate with a wide group of registers is
# clocked two buffer levels ahead of them, and its enable must arrive by that
# earlier clock. Sourced before the tree is built: the registers of each gate
# are split into groups of at most gate_registers within gate_reach of their
# median, by halving the wider side at its median. The first group keeps the
# gate, each other gets a copy of it on the same clock, enable and test enable,
# and each gate is placed at its group's median and legalized.
set block [ord::get_db_block]
set ::gate_registers 96
set ::gate_reach [ord::microns_to_dbu 40]

# the groups of a list of {x y iterm}
proc ::clock_gate_groups {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set middle [expr {[llength $sinks] / 2}]
  set x [lindex $xs $middle]
  set y [lindex $ys $middle]
  set reach 0
  foreach sink $sinks {
    lassign $sink sx sy
    set reach [expr {max($reach, abs($sx - $x) + abs($sy - $y))}]
  }
  if {[llength $sinks] <= $::gate_registers && $reach <= $::gate_reach} {
    return [list [list $x $y $sinks]]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  return [concat [::clock_gate_groups [lrange $sorted 0 [expr {$middle - 1}]]] \
                 [::clock_gate_groups [lrange $sorted $middle end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set moved 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $sinks] == 0} continue
  set groups [::clock_gate_groups $sinks]
  set index 0
  foreach group $groups {
    lassign $group x y members
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    incr index
  }
}
utl::info FLW 974 "clock gates: [llength $gates] with $copies copies, $moved placed at their registers' median"
detailed_placement
