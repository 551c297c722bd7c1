SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

REV ?= a
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
EARLY_STAGE ?= 3_place

.DEFAULT_GOAL := help

# reference model, cases and bench
model:
	$(PYTHON) -m unittest model/test_model.py

cases:
	$(PYTHON) model/generate_cases.py

bench:
	tb/run_bench.sh

# sign-off checks that need no layout; each level writes to its own folder
function:
	signoff run signoff/pombal_btb_rev$(REV).toml --only lock,design,bench,coverage,mutants -j 6 \
		--out build/signoff/function_rev$(REV)

early:
	signoff run signoff/pombal_btb_rev$(REV).toml --early $(FLOW_RESULTS)/$(EARLY_STAGE).odb -j 4 \
		--out build/signoff/early_rev$(REV)

ci:
	scripts/ci.sh

# formal proofs that the mutant check's survivors change no port, each with a negative variant
mutant-proofs:
	scripts/mutant_proofs.sh

# flow through global placement, one revision at a time: make place REV=b
FLOW_BUILD := $(CURDIR)/build/flow/rev$(REV)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/pombal_btb_rev$(REV)/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/pombal_btb_rev$(REV)/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/pombal_btb_rev$(REV)/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rev$(REV).mk \
	WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) $(FLOW_ARGS)

.PHONY: help model cases bench function early ci mutant-proofs synth floorplan place place-database place-resized cts grt route finish eco views signoff scan-shift reset-sim check-layout clock-report place-images run-images cell-count \
	check-floorplan check-boundary check-boundary-negative integration-trial trial-tests trial-timing compare-builds compare-builds-negative check-eco-wires check-eco-wires-negative clean-flow check-models views-tests

help:
	@echo "make model                             reference model's unit tests"
	@echo "make cases                             regenerate tests/cases from the reference model"
	@echo "make bench                             every run of the testbench in Verilator"
	@echo "make function [REV=a|b]                signoff: lock, design, bench, coverage and mutants"
	@echo "make early [REV=a|b]                   signoff --early on the placed database"
	@echo "make ci                                the checks of every landing (scripts/ci.sh)"
	@echo "make mutant-proofs                     proofs that the mutant survivors change no port"
	@echo "make synth|floorplan|place [REV=a|b]   flow through placement, with its report"
	@echo "make place-resized [REV=a|b]           placement up to the electrical repair, no report"
	@echo "make place-database [REV=a|b]          placement without its report"
	@echo "make cts|grt|route|finish [REV=a|b]    clock tree, global route, detailed route, GDS"
	@echo "make eco [REV=a|b]                     Vt swaps and hold delay cells on the routed database, final report and GDS"
	@echo "make check-eco-wires [REV=a|b]         wires of the nets that the hold ECO left alone, before and after it"
	@echo "make check-eco-wires-negative          check-eco-wires on bad copies of the ECO's database, each must fail"
	@echo "make views [REV=a|b]                   GDS, LEF, Liberty, netlist, SPEF, SDC and pins in build/views"
	@echo "make check-models [REV=a|b]            each timing model against the block's own timing"
	@echo "make views-tests [REV=a|b]             the view checks on bad inputs"
	@echo "make integration-trial [REV=a|b]       a chip-level top with the abstract, routed and checked"
	@echo "make trial-tests [REV=a|b]             the trial checks on bad copies of the routed trial"
	@echo "make trial-timing [REV=a|b]            the trial top timed with the models against flat timing"
	@echo "make scan-shift|reset-sim [REV=a|b]    scan shift and four-state reset simulations of 6_final.v"
	@echo "make signoff                           both levels from the checkout, signoff run, own checks"
	@echo "make place-images [REV=a|b]            cells, density, congestion and supply pictures"
	@echo "make run-images RUN=p3 [REV=a|b]       pictures for a run record in runs/images"
	@echo "make cell-count [REV=a|b]              cells and area per module"
	@echo "make check-floorplan                   floorplan and scan checks on both placed revisions"
	@echo "make check-layout                      the same checks and the M7 wires on both final databases, and check-boundary"
	@echo "make check-boundary                    revision B's kept pins, die and strip against revision A"
	@echo "make check-boundary-negative           check-boundary on bad copies of revision B's database, each must fail"
	@echo "make clock-report [REV=a|b]            insertion delay, skew and clock slew of the final database"
	@echo "make compare-builds REV=a OTHER_BUILD=DIR  this build's final views against another build's"

# Revision B takes revision A's netlist as it is.
ifeq ($(REV),a)
synth:
	$(ORFS) synth
else
synth:
	$(MAKE) --no-print-directory synth REV=a
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	cp -p $(CURDIR)/build/flow/reva/results/asap7/pombal_btb_reva/base/{clock_period.txt,1_1_yosys_canonicalize.rtlil,1_2_yosys.v,1_2_yosys.sdc,1_synth.odb,1_synth.sdc} $(FLOW_RESULTS)/
	cp -p $(CURDIR)/build/flow/reva/reports/asap7/pombal_btb_reva/base/synth_stat.txt $(FLOW_REPORTS)/
endif

# ORFS follows its own inputs only, so a change to a hook script clears the stages after it.
FLOORPLAN_SCRIPTS := flow/floorplan.py flow/floorplan.toml flow/pins.tcl flow/floorplan_post.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/common.mk flow/rev$(REV).mk
PLACE_SCRIPTS := flow/scan_procs.tcl flow/scan_stitch.tcl flow/place_post.tcl flow/port_buffers.tcl
CTS_SCRIPTS := flow/cts_pre.tcl flow/cts_post.tcl flow/cts_gates.tcl flow/scan_procs.tcl flow/scan_reorder.tcl \
	flow/parasitics.tcl constraints/flow.sdc
GRT_SCRIPTS := flow/grt_pre.tcl
FINISH_SCRIPTS := flow/final_pre.tcl

$(FLOW_BUILD)/floorplan/floorplan.tcl: $(FLOORPLAN_SCRIPTS)
	$(PYTHON) flow/floorplan.py --revision $(REV) --out $(FLOW_BUILD)/floorplan
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*

$(FLOW_BUILD)/floorplan/place.stamp: $(PLACE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/3_*
	touch $@

$(FLOW_BUILD)/floorplan/cts.stamp: $(CTS_SCRIPTS)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	touch $@

$(FLOW_BUILD)/floorplan/grt.stamp: $(GRT_SCRIPTS)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	touch $@

$(FLOW_BUILD)/floorplan/finish.stamp: $(FINISH_SCRIPTS)
	rm -f $(FLOW_RESULTS)/6_*
	touch $@

floorplan: synth $(FLOW_BUILD)/floorplan/floorplan.tcl
	$(ORFS) floorplan

# global placement, the electrical repair that buffers scan_en and other high fanout nets, and
# legalization, which shows at once whether the floorplan leaves the cells a legal place
place: place-database
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# CI stops without the report, and starts its gate simulations once the repaired database is
# written, since legalization moves cells but keeps the netlist
place-database: place-resized
	$(ORFS) place

place-resized: floorplan $(FLOW_BUILD)/floorplan/place.stamp
	$(ORFS) 3_4_place_resized

# clock tree with timing repair, global route with its repair, detailed route, and the final
# database, GDS and reports; each stage starts from the saved database of the one before
cts: place $(FLOW_BUILD)/floorplan/cts.stamp
	$(ORFS) cts

grt: cts $(FLOW_BUILD)/floorplan/grt.stamp
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route $(FLOW_BUILD)/floorplan/finish.stamp
	$(ORFS) finish

# Vt swaps on the routed database for the last hold and setup misses, timed with the final report's
# extracted parasitics; the swapped flavours share each cell's layout, so no wire changes. Hold
# misses left after the swaps get delay cells, whose nets alone are routed again. The final report
# and GDS are written again in a variant of their own.
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/pombal_btb_rev$(REV)/eco
ORFS_ECO := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rev$(REV).mk \
	WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) $(FLOW_ARGS)

eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb flow/vt_swap.tcl flow/hold_eco.tcl flow/eco_edits.tcl \
		flow/port_buffers.tcl flow/scan_procs.tcl flow/eco_route.py
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_swap_in.odb
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_swap_in.spef
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_swap_in.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_swap
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold
	$(MAKE) --no-print-directory check-eco-wires
	$(ORFS_ECO) do-6_report do-gds

# every net that the delay cells left alone keeps its wires exactly, and the changed nets carry
# the wires of their own route
check-eco-wires:
	openroad -python -exit -no_splash scripts/check_eco_wires.py --before $(ECO_RESULTS)/6_0_swapped.odb \
		--after $(ECO_RESULTS)/6_1_fill.odb --nets $(ECO_RESULTS)/6_0_eco_nets.txt \
		$(if $(wildcard $(ECO_RESULTS)/6_0_eco_routed.odb),--routed $(ECO_RESULTS)/6_0_eco_routed.odb)

# check-eco-wires on copies of the ECO's database with one fault each, written at test time
check-eco-wires-negative:
	openroad -python -exit -no_splash tests/eco/negative.py --before $(ECO_RESULTS)/6_0_swapped.odb \
		--after $(ECO_RESULTS)/6_1_fill.odb --nets $(ECO_RESULTS)/6_0_eco_nets.txt \
		--out build/eco_negative

# The design that the hand-off views and the own checks take: the eco variant's final database
FINAL_VARIANT ?= eco
FINAL_RESULTS := $(FLOW_BUILD)/results/asap7/pombal_btb_rev$(REV)/$(FINAL_VARIANT)

# hand-off views of the final database, under build/views; VIEWS_RESULTS may name another results folder
VIEWS_RESULTS ?= $(FINAL_RESULTS)
VIEWS_DIR := $(CURDIR)/build/views/rev$(REV)
VIEWS_WORK := $(CURDIR)/build/views/work_rev$(REV)
ORFS_VIEWS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rev$(REV).mk \
	WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FINAL_VARIANT) NUM_CORES=$(NUM_CORES) $(FLOW_ARGS) \
	RESULTS_DIR=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
VIEWS_CORNERS := slow:ss fast:ff
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR)/constraints $(VIEWS_DIR)/lib $(VIEWS_WORK)/lib
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/pombal_btb.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/pombal_btb.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/pombal_btb.spef
	for mode in func shift; do \
		$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$$mode \
			VIEWS_MODE=$$mode > /dev/null || exit 1; \
		for pair in $(VIEWS_CORNERS); do \
			$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$${pair%:*} \
				VIEWS_MODE=$$mode CORNERS=$${pair%:*} > /dev/null || exit 1; \
		done; \
	done
	$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=7_views_layout > /dev/null
	$(PYTHON) scripts/abstract_lef.py $(VIEWS_WORK)/pombal_btb_bloated.lef --revision $(REV) --tech-lef $(KIT_TECH_LEF) \
		--blockages $(VIEWS_WORK)/m7_blockages.csv --out $(VIEWS_DIR)/pombal_btb.lef
	FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) TRIAL_JOBS=4 scripts/model_views.sh $(REV) $(VIEWS_DIR) $(VIEWS_WORK) \
		| tee $(VIEWS_WORK)/model_views.txt
	cp $(VIEWS_WORK)/reference/comparison.txt $(VIEWS_DIR)/model_standin_check.txt
	models=PASS; gds=PASS; \
	$(MAKE) --no-print-directory check-models || models=FAIL; \
	$(PYTHON) scripts/check_gds.py $(VIEWS_DIR)/pombal_btb.gds --top pombal_btb --macros $(VIEWS_WORK)/macros.txt \
		--no-layout fakeram_256x64 | tee $(VIEWS_WORK)/gds_check.txt || gds=FAIL; \
	$(PYTHON) scripts/views_readme.py $(VIEWS_DIR) --revision $(REV) --results $(VIEWS_RESULTS) \
		--blockages $(VIEWS_WORK)/m7_blockages.csv --gds-check $(VIEWS_WORK)/gds_check.txt \
		--checks "abstract PASS, models $$models, GDS $$gds"; \
	test $$models$$gds = PASSPASS

# each timing model against the routed block's own timing at its corner, from the same SDC
check-models:
	rm -f $(VIEWS_DIR)/model_check.txt
	status=0; \
	for mode in func shift; do \
		for pair in $(VIEWS_CORNERS); do \
			$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/scripts/check_models.tcl \
				RUN_LOG_NAME_STEM=7_check_models_$${mode}_$${pair%:*} VIEWS_MODE=$$mode CORNERS=$${pair%:*} \
				CHECK_OUT=$(VIEWS_WORK)/block_$${mode}_$${pair%:*}.csv > /dev/null || exit 1; \
			$(PYTHON) scripts/check_models.py --model $(VIEWS_WORK)/lib/pombal_btb_$${mode}_$${pair#*:}.lib \
				--block $(VIEWS_WORK)/block_$${mode}_$${pair%:*}.csv --sdc $(VIEWS_DIR)/constraints/$$mode.sdc \
				--title "raw pombal_btb_$${mode}_$${pair#*:}.lib (write_timing_model) against the routed block at $${pair%:*}, mode $$mode" \
				--out $(VIEWS_DIR)/model_check.txt || status=1; \
		done; \
	done; \
	exit $$status

# the view checks, each on a bad input as well as on the views: make views first
views-tests:
	scripts/test_views.sh $(VIEWS_DIR) $(VIEWS_WORK) $(REV) $(KIT_TECH_LEF)
	tests/trial_timing/run.sh $(REV) $(VIEWS_DIR) $(VIEWS_WORK)/reference
	tests/trial_timing/corrections.sh $(VIEWS_WORK)/lib $(VIEWS_WORK)/reference

# chip-level trial of the views: a top that holds the abstract with its ports, the buses over the
# reserved M7 stripes and a grid on M8 and M9, routed on a pinned thread count, then timed in both
# modes at SS and FF with the timing models and flat; make views first
TRIAL_DIR := $(CURDIR)/build/trial/rev$(REV)
TRIAL_THREADS ?= 4
integration-trial:
	FLOW_HOME=$(FLOW_HOME) THREADS=$(TRIAL_THREADS) scripts/integration_trial.sh $(REV) $(VIEWS_DIR) $(TRIAL_DIR)
	FLOW_HOME=$(FLOW_HOME) THREADS=$(TRIAL_THREADS) openroad -python -exit -no_splash scripts/check_trial.py $(TRIAL_DIR) --revision $(REV) \
		--views $(VIEWS_DIR) --drc-work $(TRIAL_DIR)_drc | tee $(TRIAL_DIR)/check.txt

# the trial checks on bad copies of the routed trial, each must fail: make integration-trial first
trial-tests:
	FLOW_HOME=$(FLOW_HOME) openroad -python -exit -no_splash tests/trial/negative.py $(TRIAL_DIR) --revision $(REV) --views $(VIEWS_DIR) \
		--drc-work $(TRIAL_DIR)_drc --work $(CURDIR)/build/trial_negative/rev$(REV)
	tests/trial_timing/stitch.sh $(VIEWS_DIR) $(TRIAL_DIR)

trial-timing:
	FLOW_HOME=$(FLOW_HOME) scripts/trial_timing.sh $(REV) $(VIEWS_DIR) $(TRIAL_DIR) $(CURDIR)/build/trial_timing/rev$(REV)

# gate-level simulations of a netlist or database: a pattern through every scan chain, and the
# control outputs known after a four-state reset; the RTL's reset run goes through Yosys
GATE_NETLIST ?= $(FINAL_RESULTS)/6_final.v

scan-shift:
	scripts/scan_shift.sh $(GATE_NETLIST) build/gatesim/scan_shift_rev$(REV)

reset-sim:
	scripts/reset_sim.sh $(GATE_NETLIST) build/gatesim/reset_sim_rev$(REV)
	scripts/reset_sim.sh --rtl rtl build/gatesim/reset_sim_rtl

# both levels to GDS, the whole sign-off run and the project's own checks; takes hours
signoff:
	scripts/signoff.sh

place-images:
	mkdir -p $(FLOW_REPORTS)/images
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb IMAGE_DIR=$(FLOW_REPORTS)/images QT_QPA_PLATFORM=offscreen \
		openroad -no_init -gui flow/images.tcl > $(FLOW_LOGS)/3_place_images.log 2>&1

# pictures for a run record under runs/images, from the flow's own; needs ImageMagick's convert
RUN ?= run
run-images:
	convert $(FLOW_REPORTS)/images/cells.png -resize 640x -colors 32 runs/images/$(RUN)_rev$(REV)_cells_small.png
	convert $(FLOW_REPORTS)/images/cells.png -resize 1200x -colors 64 runs/images/$(RUN)_rev$(REV)_cells.png
	convert $(FLOW_REPORTS)/images/density.png -resize 900x -colors 64 runs/images/$(RUN)_rev$(REV)_density.png

cell-count:
	$(PYTHON) flow/cell_count.py $(FLOW_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/cell_count.txt

# CI places revision A only: make check-floorplan REVB_STAGE=2_floorplan
REVA_STAGE ?= 3_place
REVB_STAGE ?= 3_place
STAGE_VARIANT ?= base
REVA_DB ?= build/flow/reva/results/asap7/pombal_btb_reva/$(STAGE_VARIANT)/$(REVA_STAGE).odb
REVB_DB ?= build/flow/revb/results/asap7/pombal_btb_revb/$(STAGE_VARIANT)/$(REVB_STAGE).odb
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --reva $(REVA_DB) --revb $(REVB_DB)

# the same checks on both final databases, with the M7 reservation on the routed wires, and revision
# B's boundary, which runs even when the first check fails
FINAL_STAGES := REVA_STAGE=6_final REVB_STAGE=6_final STAGE_VARIANT=$(FINAL_VARIANT)
check-layout:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan $(FINAL_STAGES) || status=1; \
	$(MAKE) --no-print-directory check-boundary $(FINAL_STAGES) || status=1; \
	exit $$status

# revision B's north, west and south pins, die and strip against revision A
check-boundary:
	openroad -python -exit scripts/check_boundary.py --reva $(REVA_DB) --revb $(REVB_DB)

# check-boundary on copies of revision B's database with one fault each, written at test time
check-boundary-negative:
	openroad -python -exit tests/boundary/negative.py --reva $(REVA_DB) --revb $(REVB_DB) \
		--out build/boundary_negative

# insertion delay, skew at the port registers and the SRAMs, and clock slew, at SS unless
# CLOCK_CORNER names TC or BC
CLOCK_STAGE ?= 6_final
CLOCK_CORNER ?=
clock-report:
	ODB_FILE=$(if $(filter 6_final,$(CLOCK_STAGE)),$(FINAL_RESULTS),$(FLOW_RESULTS))/$(CLOCK_STAGE).odb \
		SPEF_FILE=$(if $(filter 6_final,$(CLOCK_STAGE)),$(FINAL_RESULTS)/6_final.spef) CLOCK_CORNER=$(CLOCK_CORNER) \
		openroad -no_splash -exit scripts/clock_report.tcl

# this build's final netlist, DEF, parasitics and GDS against another build of the same level,
# leaving out the dates that the SPEF and GDS carry: make compare-builds REV=a OTHER_BUILD=DIR/build/flow/reva
OTHER_BUILD ?=
compare-builds:
	test -n "$(OTHER_BUILD)"
	$(PYTHON) scripts/compare_builds.py $(FLOW_BUILD) $(OTHER_BUILD) --revision $(REV)

# compare-builds on copies of this build with one fault each, written at test time
compare-builds-negative:
	tests/rebuild/negative.sh $(FLOW_BUILD) $(REV) build/rebuild_negative

clean-flow:
	rm -rf $(FLOW_BUILD)
