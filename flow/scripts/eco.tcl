# ECO round on the routed block
# The flow repairs slew, capacitance and hold against estimated wires. A round
# measures them on the extracted wires of the routed block that it reads
# (ECO_INPUT), repairs what misses, and routes again only the nets whose pins
# changed or moved and those of their neighbours, with the other nets held.
# The stage after it (eco_clean.tcl) checks that route with every net as an
# ordinary wire and routes the nets of its markers again. The Makefile runs two
# rounds, each with its clean-up, the second on the first one's block (ECO_ROUND
# numbers the files). With nothing to repair the block is written as it came.
source $::env(SCRIPTS_DIR)/load.tcl
set ::round $::env(ECO_ROUND)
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
# a round repairs hold to 4 ps and setup to 5 ps, and a further round follows
# while the extracted block reads hold under 1 ps or setup under 2 ps. the
# route stage's block of run 013, on extracted wires, had 146 endpoints under
# 0 ps of hold, 515 under 2 ps and 1,152 under 4 ps. after one round aimed at
# 4 ps (run 014), its own route moved hold to -1.5 ps at 3 endpoints and setup
# to -1.3 ps, and sign-off read -0.7 and -1.3 ps on the same block.
# the hold repair's own setup margins, for delay cells and for buffers, are
# explained where it runs.
# these stand here and not in the flow's settings, which every stage reads:
# ECO_HOLD_MARGIN and ECO_SETUP_MARGIN there are no longer read.
set ::hold_margin 4
set ::setup_margin 5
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

extract $::env(RESULTS_DIR)/$::env(ECO_INPUT) 5_4_eco_before_$::round
if {![measure before]} {
  note "nothing to repair: the block is written as it came"
  close $summary
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  return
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

# detailed routing of the given nets, with the other nets' wires held
# each net that keeps its wires is made special for the route, with its
# shapes copied as special wires that the router takes as fixed, and is
# turned back after it with its own wire and guides. its wire is detached for
# the route, since the router's write-back destroyed the wires of special nets
# in run 013, and its pins' access points are cleared, since with them the
# router of run 013 crashed while it wrote them back.
# the router does not apply every rule against the held wires: in run 014 it
# reported 3 violations where sign-off's check found 954, 904 of them between
# a routed net and a held one (corner spacing and end-of-line rules). routing
# among the other nets as ordinary wires, as the route stage does, sees every
# rule; in run 014 that route took 21 min for its first iteration and 33 min
# for its second, and stopped in its third on two flops' D pins without an
# access point (DRT-1231), so the rounds hold the other nets until that is
# solved. returns the names of the nets in the router's last violations.
proc route_nets {nets report} {
  release $nets
  set routed {}
  foreach net $nets {
    dict set routed [$net getName] 1
  }
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held_nets {}
  set held_shapes 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $path_iterator [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] FILLWIRE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] FILLWIRE
        }
        incr held_shapes
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held_nets $net $wire $guides
  }
  note "held as special wires: [expr {[llength $held_nets] / 3}] nets, $held_shapes shapes; [llength $nets] nets to route"

  # detailed routing as the flow's route stage does it
  set arguments [list -output_drc $report \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
  detailed_route {*}$arguments
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$arguments
    incr antenna_rounds
  }

  # the held nets back to ordinary nets with their own wires and guides
  foreach {net wire guides} $held_nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 981 "[$net getName] was routed while it was held"
    }
    $wire attach $net
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 982 "[$net getName] lost its wires in the ECO round"
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }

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

  # the nets of the edited cells and of their neighbours
  # a cell placed beside an old one can take the access point of the old
  # one's pin, and the router then stops on that pin (DRT-1231). the nets of
  # every cell within 1 um of an edited one in its row, and of those that
  # touch it from the rows above and below, are routed again as well. in run
  # 013, which took cells up to 1 um away in every direction, 581 new cells
  # brought 16,707 neighbours and 21,762 nets to route again. a neighbour's
  # clock net keeps its wires: hold buffers stand beside their flops, so in
  # run 013 the round routed most leaf nets near them again, and on 30,805
  # endpoints under 40 ps hold moved by -5.1 ps at the 5th percentile and
  # -7.4 ps at the 1st, which left 33 endpoints that had read 2 ps or more
  # below 0.
  set tile [ord::microns_to_dbu 5]
  set reach [ord::microns_to_dbu 1]
  set row_reach 0
  set tiles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend tiles "[expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]" $inst
  }
  set neighbours 0
  foreach inst $edited {
    set box [$inst getBBox]
    set near {}
    for {set column [expr {([$box xMin] - $reach) / $tile - 1}]} {$column <= ([$box xMax] + $reach) / $tile} {incr column} {
      for {set row [expr {([$box yMin] - $row_reach) / $tile - 1}]} {$row <= ([$box yMax] + $row_reach) / $tile} {incr row} {
        if {![dict exists $tiles $column,$row]} continue
        foreach other [dict get $tiles $column,$row] {
          set other_box [$other getBBox]
          if {[$other_box xMax] + $reach < [$box xMin] || [$other_box xMin] - $reach > [$box xMax]} continue
          if {[$other_box yMax] + $row_reach < [$box yMin] || [$other_box yMin] - $row_reach > [$box yMax]} continue
          lappend near $other
        }
      }
    }
    foreach cell [lsort -unique $near] {
      if {$cell ne $inst} {
        incr neighbours
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {$cell ne $inst && [$net getSigType] eq "CLOCK"} continue
        dict set touched [$net getName] $net
      }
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
  note [format "round %d: cells %d new, %d resized or moved, %d removed, %d neighbours; %d nets to route again" \
    $round $added $changed $removed $neighbours [dict size $touched]]

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  # the edited block before its detailed route
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed_$round.odb

  set violating [route_nets [dict values $touched] $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt]

  # what the router left, and what it does not check against held wires, is
  # routed again by the clean-up stage (eco_clean.tcl) among ordinary wires
  if {[llength $violating] > 0} {
    note "round $round: the router left violations on [llength $violating] nets"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  extract $::env(RESULTS_DIR)/5_4_eco.odb 5_4_eco_round$round
  return [measure "round $round"]
}

# one round a session: the clean-up stage routes between them in sessions of its own
repair_round $::round
close $summary
