# ECO round on the routed block
# The flow repairs slew, capacitance and hold against estimated wires. A round
# measures them on the extracted wires of the routed block that it reads
# (ECO_INPUT). It first swaps cells on the missing paths to another
# threshold-voltage flavor (eco_swap.tcl), which moves no wire. What the swaps
# leave, it repairs with new cells, gives the changed nets new guides by an
# incremental global route, routes every signal net again in detail from its
# guides, as the route stage does, and swaps once more on the extracted
# result. It writes 5_4_eco_more when its block still needs a round; the
# Makefile then runs a second round on it (ECO_ROUND numbers the files). With
# nothing to repair the block is written as it came.
source $::env(SCRIPTS_DIR)/load.tcl
set ::round $::env(ECO_ROUND)
# a flag that an earlier round left goes first, whatever this round finds
file delete $::env(RESULTS_DIR)/5_4_eco_more
load_design $::env(ECO_INPUT) 5_route.sdc

# the constraints against the built tree, as after the clock tree stage
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the cells that the flow's stages may use, as they set them
set_dont_use $::env(DONT_USE_CELLS)

set summary [open $::env(ECO_REPORT) [expr {$::round == 1 ? "w" : "a"}]]
proc note {text} {
  puts $::summary $text
  flush $::summary
  utl::info FLW 980 $text
}

# parasitics of the routed wires, read for every corner
# the extraction runs in a session of its own on the written block. in place,
# OpenRCX orders every net's wire, and in run 013 the route stage's block,
# extracted and written again, read 19,016 minimum-area markers on M2 at
# sign-off where the block as routed had none.
proc extract {odb name} {
  set script $::env(RESULTS_DIR)/$name.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $::env(RESULTS_DIR)/$name.spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  read_spef $::env(RESULTS_DIR)/$name.spef
  # the port budgets count from the register nearest the mean clock arrival,
  # which the SDC chooses as it is read. chosen before the extracted wires
  # were read, on run 013's block that register was 10 ps off the mean, and
  # the round read setup at -9.7 ps and hold at -16.1 ps where, chosen again
  # on the extracted wires as sign-off chooses it, they read -19.5 and -8.4 ps.
  read_sdc $::env(CLOCK_TREE_SDC_FILE)
}

# the rounds' aims and floors, in ps
# a round repairs hold and setup to 7 ps, and a further round follows while
# the extracted block reads hold under 1 ps or setup under 2 ps. the route
# stage's block of run 013, on extracted wires, had 146 endpoints under 0 ps
# of hold, 515 under 2 ps and 1,152 under 4 ps. after one round aimed at 4 ps
# (run 014), its route of the changed nets alone moved hold to -1.5 ps at 3
# endpoints and setup to -1.3 ps, and sign-off read -0.7 and -1.3 ps on the
# same block. a route of every net moves more wires than that; sign-off's
# closing notes (signoff help closing, asap7) give slack within 7 ps after
# such a route, hence the aim of 7 ps.
# the hold repair's own setup margins, for delay cells and for buffers, are
# explained where it runs.
# these stand here and not in the flow's settings, which every stage reads.
set ::hold_margin 7
set ::setup_margin 7
set ::hold_floor 1
set ::setup_floor 2
set ::delay_cell_setup_margin 110
set ::buffer_setup_margin 30

# worst slacks and misses; true while a round is needed
proc measure {when} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set hold_misses [sta::endpoint_violation_count min]
  set slew_misses [sta::max_slew_violation_count]
  set capacitance_misses [sta::max_capacitance_violation_count]
  note [format "%-8s setup %8.1f ps  hold %6.1f ps  hold misses %d  slew misses %d  capacitance misses %d" \
    $when [expr {$setup * 1e12}] [expr {$hold * 1e12}] $hold_misses $slew_misses $capacitance_misses]
  return [expr {$slew_misses + $capacitance_misses > 0 || $hold * 1e12 < $::hold_floor \
    || $setup * 1e12 < $::setup_floor}]
}

# Vt swaps, which move no wire, come first in a round and again after its
# route. aims in ps: with no route after them, the swaps keep 3 ps of hold and
# setup, where sign-off read within 1 ps of the round's slack on the same
# wires (run 014), and a cell is tried only where the other check has 15 ps.
source [file join [file dirname [info script]] eco_swap.tcl]
set ::swap_hold_aim 3
set ::swap_setup_aim 3
set ::swap_guard 15
proc swaps {when} {
  swap_round hold $::swap_hold_aim $::swap_setup_aim $::swap_guard
  swap_round setup $::swap_setup_aim $::swap_hold_aim $::swap_guard
  return [measure $when]
}

# the round's start: measure the routed block and swap. writes the block and
# returns 0 when nothing is left to repair, 1 when a repair with new cells and a
# route must follow. a proc, since the flow runs this file as its main script,
# where a return outside a proc stops the session with an error (run 018)
proc start_round {} {
  extract $::env(RESULTS_DIR)/$::env(ECO_INPUT) 5_4_eco_before_$::round
  if {![measure before]} {
    note "nothing to repair: the block is written as it came"
  } elseif {![swaps "swaps"]} {
    note "the swaps repaired the block: no cell added and no wire routed again"
  } else {
    return 1
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  return 0
}

# routing layers and capacities as at global route, and the flow's padding
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# the nets to route again lose their wires and keep their guides, the old
# ones or those of the incremental global route
proc release {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# detailed routing of every signal net from its guides, as the route stage does
# a route of the changed nets alone, with the others held as special wires,
# left markers that the router does not check against held wires (954 at
# sign-off in run 014), and routes among the others as ordinary wires stopped
# on pins of untouched nets without access points (DRT-1231), once in run 014
# and five times in run 015, each time on another pin. a route of every net
# from its guides computes every pin's access anew; in run 015 such a route of
# the round's block passed the iterations where those routes had stopped, as
# the route stage does (29,374, 3,715 and 2,622 violations after its first
# three iterations). it costs about as long as the route stage.
# a second detailed route in one session stopped with DRT-0053 in run 014, so
# antennas are checked and reported here, as the route stage does, and not
# repaired by another route. returns the names of the nets in the router's
# last violations.
proc route_all {report} {
  set nets {}
  set unguided {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 983 "[llength $unguided] nets have no guides, among them [lrange $unguided 0 4]"
  }
  release $nets
  note "route of every signal net from its guides: [llength $nets] nets"

  # the route stage's arguments (the flow's detail_route.tcl)
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $report -verbose 1 -drc_report_iter_step 5 {*}$arguments

  # the nets named in the router's last violations
  set named {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set named $name 1
      }
    }
  }
  close $file
  return [dict keys $named]
}

# one round: repair on the extracted wires, place the new cells, route the
# nets that changed, and extract again
proc repair_round {round} {
  set block $::block
  remove_fillers

  # the placement and the connections before the repair
  set was {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set was [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  set net_pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [pins_of $net]
  }

  global_route -start_incremental

  # slew and capacitance, then hold, then setup
  # in run 013 the hold repair put a delay cell (HB4xp67, 99.5 ps at SS) on a
  # port net whose setup slack it read as about 100 ps, with the port budget
  # counted from a register 10 ps off the mean, and setup read -19.5 ps once
  # the budget was counted as sign-off counts it. the hold repair's setup
  # margin therefore covers a cell's delay at SS beyond what the repair
  # reckons: delay cells (HB*, up to about 100 ps at SS) go only where 110 ps
  # of setup slack remain, most of them scan links, and buffers (about 25 ps)
  # where 30 ps remain.
  repair_design_helper
  unset_dont_use HB*_ASAP7_75t_L
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::delay_cell_setup_margin -verbose
  set_dont_use HB*_ASAP7_75t_L
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::buffer_setup_margin -verbose
  repair_timing -setup -setup_margin $::setup_margin -verbose

  # slew once more, after the last hold repair
  repair_design_helper

  # legalize: cells that were there and kept their master stay put
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $was $name]} continue
    if {[lindex [dict get $was $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets to route again: those whose pins changed, or that touch a cell that
  # is new, resized or moved
  set touched {}
  set added 0
  set changed 0
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $was $name]} {
      incr added
    } elseif {[dict get $was $name] eq [list [[$inst getMaster] getName] $x $y]} {
      continue
    } else {
      incr changed
    }
    lappend edited $inst
  }

  # the nets of the edited cells, and those whose pins changed, get new
  # guides from the incremental global route. every signal net is routed
  # again in detail after it, so the neighbours of edited cells, whose nets
  # the held routes of runs 013 to 015 routed again to give the router their
  # pins, need no new guides.
  foreach inst $edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pins_of $net]} {
      dict set touched $name $net
    }
  }
  set removed [expr {[dict size $was] - ([llength [$block getInsts]] - $added)}]
  release [dict values $touched]
  note [format "round %d: cells %d new, %d resized or moved, %d removed; %d nets with new guides" \
    $round $added $changed $removed [dict size $touched]]

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  # the edited block before its detailed route
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed_$round.odb

  set violating [route_all $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt]
  if {[llength $violating] > 0} {
    note "round $round: the router left violations on [llength $violating] nets"
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$round.log]} {
    note "round $round: antenna violations, see 5_4_eco_antennas_$round.log"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  extract $::env(RESULTS_DIR)/5_4_eco.odb 5_4_eco_round$round
  if {![measure "round $round"]} {
    return 0
  }
  set needed [swaps "round $round swaps"]
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  return $needed
}

# one round a session: a second detailed route in one session stopped with
# DRT-0053 in run 014
if {[start_round] && [repair_round $::round]} {
  note "round $::round: the block needs another round"
  close [open $::env(RESULTS_DIR)/5_4_eco_more w]
}
close $summary
