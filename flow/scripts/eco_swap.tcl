# Vt swaps on the routed block, sourced by eco.tcl
# A cell on a path that misses hold gets the next slower threshold-voltage
# flavor of the same cell (SLVT to LVT, LVT to RVT), and a cell on a path that
# misses setup the next faster one (RVT to LVT, LVT to SLVT, while SLVT stays
# within the requirements' share of the cells). The flavors of an ASAP7 cell
# share their footprint, pins and pin shapes, so the placement and the routed
# wires stay as they are, the parasitics of the last extraction still hold, and
# no route follows. A swap stands only where every pin of the cell keeps the
# other check's aim. The flow loads RVT for this alone: every stage before
# bars it (DONT_USE_CELLS).

set ::swap_slvt_share 0.28

# the flavor of a master next to it, slower or faster, or "" where there is none
proc swap_flavor {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavor]} {
    return ""
  }
  set steps [expr {$direction eq "slower" ? {SL L L R R {}} : {R L L SL SL {}}}]
  set next [dict get $steps $flavor]
  if {$next eq ""} {
    return ""
  }
  set name ${base}_ASAP7_75t_$next
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $other
}

# the worst slack of one kind (slack_max or slack_min) over a cell's pins, in ps
proc swap_cell_slack {inst property} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the standard cells that drive a path, from its endpoint back to its start
proc swap_path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    set cells [linsert $cells 0 $inst]
  }
  return $cells
}

# SLVT cells and all cells of the three flavors, as the target script counts
# them: physical-only cells (taps, fillers, decaps) are not cells of the share
set ::swap_physical_only {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
proc swap_slvt_count {} {
  set slvt 0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::swap_physical_only [$master getType]] >= 0} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      incr cells
      if {$flavor eq "SL"} {
        incr slvt
      }
    }
  }
  return [list $slvt $cells]
}

# passes of swaps on the paths under an aim, in ps. check is setup or hold:
# hold swaps cells to a slower flavor where setup keeps other_aim, setup to a
# faster one where hold keeps it. each pass swaps at most one cell a path, the
# one nearest the endpoint that has the slack, and the next pass times the
# paths again. returns the number of cells swapped.
proc swap_round {check aim other_aim guard} {
  if {$check eq "hold"} {
    set delay min
    set direction slower
    set other slack_max
  } else {
    set delay max
    set direction faster
    set other slack_min
  }
  lassign [swap_slvt_count] slvt cells
  set swaps {}
  set refused 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    # the paths are read out before any swap, since a swap invalidates them
    set missing {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $aim \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $path_end slack] < $aim} {
        lappend missing [swap_path_cells $path_end]
      }
    }
    if {[llength $missing] == 0} break
    set swapped 0
    set tried {}
    foreach path_cells $missing {
      foreach inst $path_cells {
        if {[dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        set master [$inst getMaster]
        set next [swap_flavor $master $direction]
        if {$next eq ""} continue
        set to_slvt [string match *_SL [$next getName]]
        if {$to_slvt && ($slvt + 1) > $::swap_slvt_share * $cells} continue
        if {[swap_cell_slack $inst $other] < $guard} continue
        $inst swapMaster $next
        if {[swap_cell_slack $inst $other] < $other_aim} {
          $inst swapMaster $master
          incr refused
          continue
        }
        incr slvt [expr {$to_slvt - [string match *_SL [$master getName]]}]
        lappend swaps "[$master getName] -> [$next getName]"
        incr swapped
        break
      }
    }
    note [format "%s swaps, pass %d: %d paths under %.1f ps, %d cells swapped" $check $pass [llength $missing] $aim $swapped]
    if {$swapped == 0} break
  }
  set kinds {}
  foreach swap $swaps {
    dict incr kinds $swap
  }
  note "$check swaps: [llength $swaps] cells, $refused refused for $other"
  dict for {kind count} $kinds {
    note "  $count x $kind"
  }
  lassign [swap_slvt_count] slvt cells
  note [format "SLVT after %s swaps: %d of %d cells, %.1f %% (at most %.0f %%)" \
          $check $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $::swap_slvt_share}]]
  return [llength $swaps]
}
