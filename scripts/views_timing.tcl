set design chiemsee_pau
set corner $::env(VIEWS_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# design
read_db $::env(VIEWS_ODB)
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

# parasitics
# a layout whose names hold a slash gets a SPEF with another divider, which
# the reader must be told about
set spef $::env(VIEWS_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# constraints of sign-off's func mode
# write_timing_model adds the clock port's driver delay to every arc, so the
# SDC is read with set_driving_cell switched off and the chip's own drivers
# count at the top. scan stays held by case analysis.
unset -nocomplain ::env(FLOW_SCAN_TIMING)
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(VIEWS_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# model
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_OUT)/${design}_$corner.lib
