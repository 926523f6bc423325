set block [ord::get_db_block]

# clock sources
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

# macro clock pins off the tree
# the tree builder would put the memories on a tree of their own, balanced
# apart from the registers, so their clock pins are disconnected here and
# hung on the register tree once it is built
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $clock_nets $net] >= 0} {
      lappend ::macro_clock_pins $iterm [$net getName]
      $iterm disconnect
    }
  }
}
utl::info FLW 970 "[expr {[llength $::macro_clock_pins] / 2}] macro clock pins held off the tree"

# clock gates beside their registers
source [file join [file dirname [info script]] clock_gates.tcl]
