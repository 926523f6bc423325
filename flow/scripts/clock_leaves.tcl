# register clock pins far from their leaf buffer
# the tree builder's last level can hang a register 100 um or more from its
# buffer, across the block: in run 011, match_queue.head_buffer[1] hung 128 um
# from its leaf buffer and saw 130 ps of clock slew at SS on placement wires,
# and seven pins saw more than 60 ps. sourced after the tree is built and
# before the timing repair.
# first, a register more than 40 um from its leaf buffer moves to a leaf
# buffer of the same tree at the same depth, which clocks it at about the same
# time, if that one is within 40 um and 20 um nearer.
set block [ord::get_db_block]
set far [ord::microns_to_dbu 40]
set gain [ord::microns_to_dbu 20]

# the net at the top of a buffer's chain of tree buffers, and its depth below it
proc ::clock_tree_root {inst} {
  set depth 0
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $depth]
    }
    set up [$driver getInst]
    if {![string match BUF* [[$up getMaster] getName]]} {
      return [list [$net getName] $depth]
    }
    set inst $up
    incr depth
  }
}
# the clock pin of a flop (the scan flops SDF* and the plain DFF*)
proc ::register_clock_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

# leaf buffers by tree and depth
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && [::register_clock_pin $iterm]} { incr registers }
  }
  if {!$registers} continue
  lassign [$inst getLocation] x y
  dict lappend leaves [::clock_tree_root $inst] [list $x $y $inst $output]
}

set moved 0
dict for {key buffers} $leaves {
  if {[llength $buffers] < 2} continue
  foreach buffer $buffers {
    lassign $buffer bx by binst bnet
    foreach iterm [$bnet getITerms] {
      if {[$iterm getInst] eq $binst || ![::register_clock_pin $iterm]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance <= $far} continue
      set best NULL
      set shortest $distance
      foreach other $buffers {
        lassign $other ox oy oinst onet
        if {$onet eq $bnet} continue
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d < $shortest} { set shortest $d; set best $onet }
      }
      if {$best ne "NULL" && $shortest <= $far && $shortest < $distance - $gain} {
        utl::info FLW 985 [format "%s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
          [$bnet getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $shortest]]
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
}
utl::info FLW 986 "$moved register clock pins moved to a nearer leaf of their tree"

estimate_parasitics -placement

# then the registers still more than 40 um from their leaf buffer get a buffer
# of their own beside them, on the same leaf net, one for each group within 30 um
set group_reach [ord::microns_to_dbu 30]
set added 0
dict for {key buffers} $leaves {
  foreach buffer $buffers {
    lassign $buffer bx by binst bnet
    set outliers {}
    foreach iterm [$bnet getITerms] {
      if {[$iterm getInst] eq $binst || ![::register_clock_pin $iterm]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $bx) + abs($y - $by) > $far} {
        lappend outliers [list $x $y $iterm]
      }
    }
    while {[llength $outliers]} {
      lassign [lindex $outliers 0] x0 y0
      set group {}
      set rest {}
      foreach outlier $outliers {
        lassign $outlier x y
        if {abs($x - $x0) + abs($y - $y0) <= $group_reach} {
          lappend group $outlier
        } else {
          lappend rest $outlier
        }
      }
      set outliers $rest
      set sx 0
      set sy 0
      set pins {}
      foreach member $group {
        lassign $member x y iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set cx [ord::dbu_to_microns [expr {$sx / [llength $group]}]]
      set cy [ord::dbu_to_microns [expr {$sy / [llength $group]}]]
      set name clkleaf_$added
      insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net [get_nets [$bnet getName]] \
        -load_pins $pins -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
      # the new net, found from a register, since insert_buffer appends a number
      # to the net name and ignores -net with a single load
      [[lindex $group 0 2] getNet] setSigType CLOCK
      utl::info FLW 987 [format "%s: %d registers of %s at %.0f %.0f" $name [llength $group] [$bnet getName] $cx $cy]
      incr added
    }
  }
}
utl::info FLW 988 "$added leaf buffers added beside registers far from theirs"

# last, a leaf buffer more than 10 um from the middle of its registers moves
# there. global routing keeps the nets above the leaves on M4 to M7 but takes a
# leaf net on the signal layers, M2 and M3 among them: in run 011 a leaf buffer
# 28 um from its 14 registers drove them over 23 um of M2, with 66 ps of slew
# at SS on global-route wires. the wire to the moved buffer is a net above the
# leaves.
set centred 0
dict for {key buffers} $leaves {
  foreach buffer $buffers {
    lassign $buffer bx by binst bnet
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$bnet getITerms] {
      if {![::register_clock_pin $iterm]} continue
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {!$count} continue
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    if {abs($cx - $bx) + abs($cy - $by) > [ord::microns_to_dbu 10]} {
      $binst setLocation $cx $cy
      $binst setPlacementStatus PLACED
      incr centred
    }
  }
}
utl::info FLW 989 "$centred leaf buffers moved to the middle of their registers"
