flow_scripts := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts

# front end
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(flow_scripts)/synthesize.tcl

# libraries
# map at the slow corner, since the platform defaults to the fast one
export CORNER = WC
# RVT is loaded for the ECO round's swaps alone (flow/scripts/eco_swap.tcl),
# which give a cell on a hold path the slower flavor without a new route; the
# stages bar it below
export ASAP7_USE_VT = LVT SLVT RVT
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. the platform sets
# DONT_USE_CELLS after this file is read, hence the override
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# clock gates
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
