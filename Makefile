DESIGN := chiemsee_pau
export FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4

WORK := build/orfs
RUN := build/$(DESIGN)$(if $(filter-out base,$(FLOW_VARIANT)),-$(FLOW_VARIANT))
RESULTS := $(WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)

# the flow's own targets of one stage must run in order, also under make -j
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys)

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/config.mk flow/synthesis.mk

SYNTH_SCRIPTS = $(wildcard flow/scripts/synth*)
CONSTRAINTS = $(wildcard flow/constraints/*.sdc)
CHECK_SCRIPTS = flow/scripts/check_constraints.tcl flow/scripts/check_supplies.tcl
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,layer_rc.tcl floorplan_size.tcl floorplan.tcl \
	scan_swap.tcl macro_placement.tcl check_macros.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS = flow/scripts/place_fanout.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_chain_file.tcl flow/scripts/place_repair.tcl
CTS_SCRIPTS = $(addprefix flow/scripts/,clock_tree_post.tcl clock_tree_pre.tcl clock_gates.tcl clock_leaves.tcl port_clocks.tcl \
	scan_leaves.tcl scan_chain_file.tcl)
ROUTE_SCRIPTS = flow/scripts/route_layers.tcl flow/scripts/global_route_post.tcl
ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/eco_swap.tcl
FINAL_SCRIPTS =

SYNTH_INPUTS = design.json $(RTL_FILES) $(SETTINGS) flow/constraints/chiemsee_pau_func.sdc $(SYNTH_SCRIPTS)
FLOORPLAN_INPUTS = $(RUN)/synth.sha256 $(SETTINGS) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) $(CHECK_SCRIPTS)
PLACE_INPUTS = $(RUN)/floorplan.sha256 $(SETTINGS) $(CONSTRAINTS) $(PLACE_SCRIPTS) $(CHECK_SCRIPTS)
CTS_INPUTS = $(RUN)/place.sha256 $(SETTINGS) $(CTS_SCRIPTS)
ROUTE_INPUTS = $(RUN)/cts.sha256 $(SETTINGS) $(ROUTE_SCRIPTS)
ECO_INPUTS = $(RUN)/route.sha256 $(SETTINGS) $(ECO_SCRIPTS)
ECO2_INPUTS = $(RUN)/eco.sha256 $(SETTINGS) $(ECO_SCRIPTS)
FINAL_INPUTS = $(RUN)/eco2.sha256 $(SETTINGS) $(FINAL_SCRIPTS)

# each stamp holds the digest of its stage's inputs, the previous stamp among them, so a
# stage is redone when their content changes and not when their dates do
# arguments: stage, inputs, output, flow targets, copies
define stage
	@mkdir -p $(RUN)
	@digest=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$digest" = "$$(cat $(RUN)/$(1).sha256 2>/dev/null)" ]; then \
		echo "$(1) is up to date"; \
	else \
		rm -f $(RUN)/$(1).sha256 && $(ORFS) $(4) && $(5) && echo $$digest > $(RUN)/$(1).sha256; \
	fi
endef

# constraints in the flow's own view of func, in signoff's view of func and in shift
# the three sessions run side by side, and the check fails if any of them does
# arguments: database, log name
check_constraints = (pids=""; for mode in flow func shift; do \
	sdc=$$mode; test $$mode != flow || sdc=func; \
	CHECK_ODB=$(abspath $(1)) CHECK_MODE=$$mode CHECK_SDC=$(abspath flow/constraints)/$(DESIGN)_$$sdc.sdc \
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_constraints.tcl) RUN_LOG_NAME_STEM=$(2)_$$mode \
	> $(WORK)/$(2)_$$mode.out 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in flow func shift; do cat $(WORK)/$(2)_$$mode.out; done; test $$status = 0)

.PHONY: synth floorplan place global-place ci-checks ci-early cts route route-markers eco eco2 final image image-routed checks early ci-flow function xcheck scan-shift \
	scan-shift-selftest ci clean path-groups clock-tree-report signoff

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(RUN)/synth.v,\
		do-yosys-canonicalize do-yosys do-1_synth,\
		cp $(RESULTS)/1_2_yosys.v $(RUN)/synth.v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RUN)/floorplan.odb,\
		do-floorplan,\
		cp $(RESULTS)/2_floorplan.odb $(RUN)/floorplan.odb && \
		$(call check_constraints,$(RUN)/floorplan.odb,2_check))

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(RUN)/placed.odb,\
		do-place,\
		cp $(RESULTS)/3_place.odb $(RUN)/placed.odb && cp $(RESULTS)/scan_chains.txt $(RUN)/scan_chains.txt && \
		cp $(RESULTS)/scan_chains.txt $(RUN)/scan_chains_placed.txt && \
		$(call check_constraints,$(RUN)/placed.odb,3_check))

# continuous integration's share of the place stage: global placement, whose hook stitches
# the scan chains, and the constraint checks on its database; sizing and legalisation run
# in the place stage of make signoff
global-place: floorplan
	$(call stage,global_place,$(PLACE_INPUTS),$(RUN)/global_placed.odb,\
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
		cp $(RESULTS)/3_3_place_gp.odb $(RUN)/global_placed.odb && \
		cp $(RESULTS)/scan_chains.txt $(RUN)/scan_chains_global.txt && \
		$(call check_constraints,$(RUN)/global_placed.odb,3_check_global))

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RUN)/cts.odb,\
		do-cts,\
		cp $(RESULTS)/4_cts.odb $(RUN)/cts.odb && cp $(RESULTS)/scan_chains.txt $(RUN)/scan_chains.txt)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(RUN)/routed.odb,\
		do-route,\
		cp $(RESULTS)/5_route.odb $(RUN)/routed.odb)

# the ECO rounds on the routed block (flow/scripts/eco.tcl), a stage each, so that a
# stopped run resumes after the last round that ended: the first reads the route
# stage's result (5_3_fillcell.odb); the second reads the first one's when that one
# still needs a round (5_4_eco_more) and otherwise passes it on as it is. The
# second's result takes the place of 5_route.odb for the final stage.
ECO_RUN = RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) ECO_REPORT=$(abspath $(RUN)/eco.txt)
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(RUN)/eco.odb,\
		run $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_1 ECO_ROUND=1 ECO_INPUT=5_3_fillcell.odb,\
		cp $(RESULTS)/5_4_eco.odb $(RUN)/eco.odb && cat $(RUN)/eco.txt)

eco2: eco
	@digest=$$(sha256sum $(ECO2_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(RUN)/eco2.odb ] && [ "$$digest" = "$$(cat $(RUN)/eco2.sha256 2>/dev/null)" ]; then \
		echo "eco2 is up to date"; \
	else \
		rm -f $(RUN)/eco2.sha256 && \
		if [ -f $(RESULTS)/5_4_eco_more ]; then \
			cp $(RUN)/eco.odb $(RESULTS)/5_5_eco_1.odb && \
			$(ORFS) run $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_2 ECO_ROUND=2 ECO_INPUT=5_5_eco_1.odb; \
		else \
			echo "round 1 left nothing to repair: no second round" && \
			cp $(RUN)/eco.odb $(RESULTS)/5_4_eco.odb; \
		fi && \
		cp $(RESULTS)/5_4_eco.odb $(RUN)/eco2.odb && cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && \
		cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc && cat $(RUN)/eco.txt && \
		echo $$digest > $(RUN)/eco2.sha256; \
	fi

final: eco2
	$(call stage,final,$(FINAL_INPUTS),$(RUN)/final.gds,\
		do-finish do-gds,\
		cp $(RESULTS)/6_final.odb $(RUN)/final.odb && cp $(RESULTS)/6_final.gds $(RUN)/final.gds)

# targets of the floorplan and the placed design, then the path groups at SS and FF
# arguments: placed and stitched database, its chain file
placed_checks = openroad -python -exit scripts/check_targets.py --floorplan $(RUN)/floorplan.odb --placed $(1) \
		--netlist $(RUN)/synth.v --config flow/config.mk --chains $(2) && \
	PATH_GROUPS_ODB=$(1) openroad -no_init -exit -threads $(NUM_CORES) scripts/path_groups.tcl

checks: place
	$(call placed_checks,$(RUN)/placed.odb,$(RUN)/scan_chains_placed.txt)

early: place
	signoff run signoff/$(DESIGN).toml --early $(RUN)/placed.odb --out build/signoff_early -j 4

# the same checks and the early sign-off on the globally placed database, for CI
ci-checks: global-place
	$(call placed_checks,$(RUN)/global_placed.odb,$(RUN)/scan_chains_global.txt)

ci-early: global-place
	signoff run signoff/$(DESIGN).toml --early $(RUN)/global_placed.odb --out build/signoff_early_global -j 4

ci-flow: global-place ci-checks ci-early

# SLVT share of the delivered block, after the tree, the repairs and the ECO rounds
.PHONY: slvt slvt-selftest
slvt:
	openroad -python -exit scripts/check_targets.py --final $(RUN)/final.odb

# the same on a copy of the final block with cells swapped to SLVT beyond the bar, which must fail
slvt-selftest:
	openroad -python -exit scripts/check_targets.py --final $(RUN)/final.odb --self-test

# path groups on the routed design, with sign-off's parasitics
SIGNOFF_OUT := build/signoff/$(DESIGN)
path-groups:
	PATH_GROUPS_ODB=$(RUN)/final.odb \
	PATH_GROUPS_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef PATH_GROUPS_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/path_groups.tcl

# the same on bad inputs (an exception on a member of each group, one lane more than the RTL's),
# each of which must fail
.PHONY: path-groups-selftest
path-groups-selftest:
	PATH_GROUPS_SELF_TEST=1 PATH_GROUPS_ODB=$(RUN)/final.odb \
	PATH_GROUPS_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef PATH_GROUPS_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/path_groups.tcl

# clock insertion delay and skew of the routed design at each corner, with sign-off's parasitics
clock-tree-report:
	for corner in SS TT FF; do \
		CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_ODB=$(RUN)/final.odb CLOCK_REPORT_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
		CLOCK_REPORT_SDC=flow/constraints/$(DESIGN)_func.sdc \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_tree_report.tcl || exit 1; \
	done

# hand-off views of the routed block, with sign-off's parasitics when it has run. each view
# is then read back in a fresh session, also after a failed build
.PHONY: views views-selftest
views:
	status=0; \
	python3 scripts/views.py --odb $(RUN)/final.odb --gds $(RUN)/final.gds --parasitics $(SIGNOFF_OUT)/parasitics \
		--chains $(RUN)/scan_chains.txt --out $(RUN)/views || status=1; \
	python3 scripts/readback_views.py --views $(RUN)/views --odb $(RUN)/final.odb --shift || status=1; \
	exit $$status

# the read-backs on damaged copies of the views, each of which must fail
views-selftest:
	python3 scripts/readback_views.py --self-test --views $(RUN)/views --odb $(RUN)/final.odb

# the block from a clean checkout to GDS, then sign-off and the project's own checks
# every step runs even after a failure, and the target fails if any of them did
SIGNOFF_CORES ?= 8
signoff:
	$(MAKE) final checks NUM_CORES=$(SIGNOFF_CORES)
	status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) slvt || status=1; \
	$(MAKE) path-groups NUM_CORES=$(SIGNOFF_CORES) || status=1; \
	$(MAKE) clock-tree-report NUM_CORES=$(SIGNOFF_CORES) || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# testbench, coverage and mutants on the RTL
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_function -j 4

# four-state reset simulation in Icarus
xcheck:
	python3 scripts/reset_xcheck.py

# shift simulation of every scan chain in the final netlist
scan-shift: final
	python3 scripts/scan_shift.py $(RUN)/final.odb $(RUN)/scan_chains.txt

# the same on damaged copies of the chain file and the netlist, each of which must fail
scan-shift-selftest: final
	python3 scripts/scan_shift.py --self-test $(RUN)/final.odb $(RUN)/scan_chains.txt

# the test command of continuous integration
# the function checks run beside the flow, which is the longer of the two
ci:
	$(MAKE) -j 3 -O function xcheck ci-flow NUM_CORES=8

# where the detailed router's markers of one iteration lie and of which kind; a
# report, which judges nothing. the router writes a report after every iteration
# but the first (iteration 0), whose markers are only counted in the log, so
# ITERATION 1 is the earliest that can be read
ITERATION ?= 1
route-markers: route
	openroad -python -no_init -exit scripts/route_markers.py $(RUN)/routed.odb \
		$(WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)/5_route_drc.rpt-$(ITERATION).rpt

# layout picture of the placed design
image: place
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/save_image.tcl

# layout picture of the routed design, with its clock wiring
image-routed:
	mkdir -p runs
	IMAGE_ODB=$(RUN)/final.odb IMAGE_PNG=runs/$(DESIGN)_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/save_image.tcl

clean:
	rm -rf $(WORK)/*/asap7/$(DESIGN)/$(FLOW_VARIANT) $(RUN)
