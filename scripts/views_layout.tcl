set design chiemsee_pau
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# abstract
# the writer covers every layer that holds a shape. the cover stays on M1 to
# M8, which the block's cells, signals and grid fill, and is taken off M9 and
# the implant layers, so that the chip grid meets the supply straps on M9 as
# plain pins. the keep-out corner lies under the cover like the rest.
set covered {M1 M2 M3 M4 M5 M6 M7 M8}
set cover_file $out/$design.cover.lef
write_abstract_lef -bloat_occupied_layers $cover_file
set source [open $cover_file]
set lef [open $out/$design.lef w]
set in_obstruction 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $covered}]
  }
  if {$keep} {
    puts $lef $line
  }
}
close $source
close $lef
file delete $cover_file

# netlists
# the integration netlist leaves out every cell without a signal pin (taps,
# fillers, decaps). the physical one keeps them, with the supply connections.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
puts "physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v

# parasitics
# only when sign-off has left none. the kit has one set of extraction rules,
# so one file serves every corner.
if {$::env(VIEWS_EXTRACT) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(VIEWS_EXTRACT)
}
