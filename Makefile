# Horsforth-ERB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON_EXE ?= python3

# Run settings: the ABC clock target in ps, and the capture depth when it is not the RTL's default
PERIOD ?= 1250
CAP_DEPTH ?=
# A functional ECO works on the final database of the base run: make ECO=NAME TARGET makes TARGET in the
# ECO's own run folder, with the ECO's rules in eco/NAME.mk (release 1.1's ECO 1 is in its commit, b9bee0d)
ECO ?=
BASE_RUN := p$(PERIOD)$(if $(CAP_DEPTH),_c$(CAP_DEPTH))
RUN ?= $(BASE_RUN)$(if $(ECO),_$(ECO))
FLOW_BUILD ?= build/flow
BUILD := $(FLOW_BUILD)/$(RUN)
BASE_BUILD := $(FLOW_BUILD)/$(BASE_RUN)
LIB := $(FLOW_BUILD)/lib
export ERB_BUILD := $(abspath $(BUILD))
export ERB_PERIOD := $(PERIOD)
export ERB_CAP_DEPTH := $(CAP_DEPTH)
# Yosys's ABC hangs under a long TMPDIR, so keep it short
export TMPDIR := /tmp/erb-flow

OPENROAD := openroad -no_init -no_splash -exit -threads 8
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_FILES := flow/settings.tcl flow/common.tcl
# Release 1.1's pin table: the floorplan and placement put every port on its shape, and pins_compare checks the LEF
RELEASE_PINS := runs/pins_b9bee0d.txt
RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place cts clock_report clock_report_final clock_report_test timing cts_timing repair global_route route eco final signoff check check_test clean_flow image route_image
.DELETE_ON_ERROR:

all: cts timing cts_timing check

# Liberty
# The kit's files are unpacked once. In the sequential files the clock gate's falling arc loses its
# condition, since with it OpenSTA passes no rising edge through a gate whose enable is held at 1.
# Where the kit has two releases of a file, the older one is taken, the release of the other files.
LIBERTY := $(foreach corner,SS TT FF,$(foreach vt,LVT SLVT RVT,$(foreach group,SIMPLE INVBUF AO OA,\
             $(LIB)/$(notdir $(basename $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib.gz)))))) \
             $(LIB)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(LIB)/asap7sc7p5t_SEQ_%.lib: $(KIT_LIB)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D) $(TMPDIR)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

$(LIB)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D) $(TMPDIR)
	zcat $< > $@

# Synthesis
synth: $(BUILD)/synth/synth.v

# An ECO synthesizes its patched copy of the RTL instead (eco/ECO.mk)
ifeq ($(ECO),)
$(BUILD)/synth/synth.v: $(RTL) flow/synth.tcl flow/abc.script flow/settings.tcl $(LIBERTY)
	@mkdir -p $(BUILD)/logs $(BUILD)/synth
	yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl > /dev/null
	grep -A3 "cells$$" $(BUILD)/synth/synth_stat.txt | head -1
endif

# Floorplan, scan swap, pins and power grid
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl $(FLOW_FILES) $(SDC) $(RELEASE_PINS)
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -5 $(BUILD)/logs/floorplan.log; exit 1; }

# Placement
place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/floorplan.odb flow/place.tcl $(FLOW_FILES) $(SDC) $(RELEASE_PINS)
	$(OPENROAD) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -5 $(BUILD)/logs/place.log; exit 1; }

# Trial clock tree, with its insertion delay and skew in every mode and corner
cts: $(BUILD)/cts.odb clock_report

# Measure the tree in CLOCK_DB, with the parasitics in CLOCK_SPEF where given (% stands for the corner)
# An ECO has no trial tree of its own, and its failure test breaks the base's
CLOCK_DB ?= $(if $(ECO),$(BASE_BUILD),$(BUILD))/cts.odb
CLOCK_SPEF ?=
CLOCK_REPORTS ?= $(BUILD)/reports/clock_tree_$(basename $(notdir $(CLOCK_DB)))
CLOCK_CASES := $(foreach mode,func shift capture,$(foreach corner,SS TT FF,$(mode)_$(corner)))
CLOCK_TEST := $(BUILD)/clock_test

clock_report: $(CLOCK_REPORTS)/summary.txt
	cat $<
	if grep -q " missed$$" $<; then echo "the clock trees miss their limits"; exit 1; fi

$(CLOCK_REPORTS)/summary.txt: $(foreach case,$(CLOCK_CASES),$(CLOCK_REPORTS)/$(case).txt)
	@{ echo "Clock trees from each controller input (ps): $$(cat $^ | grep -c ' met$$') of $$(cat $^ | grep -cE '^(func|shift|capture) ') domains met"; \
	  sed -n 2,3p $<; cat $^ | grep -E "^(func|shift|capture) "; } > $@

# A report that misses a limit is kept, and the summary fails
$(CLOCK_REPORTS)/%.txt: $(CLOCK_DB) $(foreach corner,SS TT FF,$(subst %,$(corner),$(CLOCK_SPEF))) scripts/clock_tree_report.tcl $(FLOW_FILES) $(SDC)
	@mkdir -p $(@D) $(BUILD)/logs
	rm -f $@
	ERB_MODE=$(word 1,$(subst _, ,$*)) ERB_CORNER=$(word 2,$(subst _, ,$*)) ERB_CLOCK_DB=$(abspath $(CLOCK_DB)) ERB_CLOCK_REPORT=$(abspath $@) \
	  ERB_CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(subst %,$(word 2,$(subst _, ,$*)),$(CLOCK_SPEF)))) \
	  $(OPENROAD) scripts/clock_tree_report.tcl > $(BUILD)/logs/$(notdir $(@D))_$*.log 2>&1 \
	  || test -s $@ || { tail -12 $(BUILD)/logs/$(notdir $(@D))_$*.log; exit 1; }

# Measure the final tree with its extracted parasitics
clock_report_final: $(BUILD)/final.odb $(foreach corner,SS TT FF,$(BUILD)/views/erb_$(corner).spef)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock_report CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF='$(BUILD)/views/erb_%.spef'

# Show that the report fails on a tree with one pclk register clocked late
clock_report_test: $(CLOCK_DB) scripts/clock_tree_break.tcl scripts/clock_tree_report.tcl $(FLOW_FILES) $(SDC)
	@mkdir -p $(CLOCK_TEST)
	ERB_CLOCK_DB=$(abspath $(CLOCK_DB)) ERB_CLOCK_BROKEN=$(abspath $(CLOCK_TEST))/late_flop.odb \
	  $(OPENROAD) scripts/clock_tree_break.tcl > $(CLOCK_TEST)/break.log 2>&1 || { tail -5 $(CLOCK_TEST)/break.log; exit 1; }
	grep "^Delayed" $(CLOCK_TEST)/break.log
	rm -f $(CLOCK_TEST)/func_SS.txt
	if ERB_MODE=func ERB_CORNER=SS ERB_CLOCK_DB=$(abspath $(CLOCK_TEST))/late_flop.odb ERB_CLOCK_REPORT=$(abspath $(CLOCK_TEST))/func_SS.txt \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $(CLOCK_TEST)/report.log 2>&1; then \
	  echo "the clock tree report passed a register clocked late"; exit 1; \
	fi
	grep "^func .* pclk \|^pclk: from" $(CLOCK_TEST)/func_SS.txt
	flop=$$(sed -n 's/^Delayed the clock of \(.*\) by .*/\1/p' $(CLOCK_TEST)/break.log); \
	  grep -q "^func  *SS  *pclk  *pclk .* missed$$" $(CLOCK_TEST)/func_SS.txt && grep -qF "latest $$flop/CLK" $(CLOCK_TEST)/func_SS.txt \
	  || { echo "the clock tree report failed, but not on the late register"; exit 1; }
	echo "the clock tree report failed on a register clocked late, as it must"

# Earliest and latest register path of each fast domain, cell by cell, at SS in func mode
.PHONY: clock_stages clock_calibration
clock_stages: $(CLOCK_DB)
	@mkdir -p $(CLOCK_REPORTS)
	ERB_CLOCK_DB=$(abspath $(CLOCK_DB)) ERB_CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(subst %,SS,$(CLOCK_SPEF)))) \
	  ERB_STAGE_REPORT=$(abspath $(CLOCK_REPORTS))/stages_func_SS.txt $(OPENROAD) scripts/clock_tree_stages.tcl > $(BUILD)/logs/clock_stages.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/clock_stages.log; exit 1; }
	cat $(CLOCK_REPORTS)/stages_func_SS.txt

# Placement estimates of the final tree with candidate clock wire values, against its extracted wires
CALIBRATION_RC ?= 1.93005E-02 1.71593E-01 3.63251E-02 1.53955E-01 3.0E-02 1.71593E-01
clock_calibration: $(BUILD)/final.odb $(BUILD)/views/erb_SS.spef
	ERB_CLOCK_DB=$(abspath $(BUILD))/final.odb ERB_CLOCK_SPEF=$(abspath $(BUILD))/views/erb_SS.spef ERB_CALIBRATION_RC="$(CALIBRATION_RC)" \
	  ERB_CALIBRATION_REPORT=$(abspath $(BUILD))/reports/clock_wire_calibration.txt $(OPENROAD) scripts/clock_wire_calibration.tcl \
	  > $(BUILD)/logs/clock_calibration.log 2>&1 || { tail -5 $(BUILD)/logs/clock_calibration.log; exit 1; }
	cat $(BUILD)/reports/clock_wire_calibration.txt

$(BUILD)/cts.odb: $(BUILD)/scan.odb flow/cts.tcl $(FLOW_FILES) $(SDC)
	$(OPENROAD) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || { tail -5 $(BUILD)/logs/cts.log; exit 1; }

# Timing repair after the tree, at SS and FF in the functional and capture modes
repair: $(BUILD)/repair.odb

$(BUILD)/repair.odb: $(BUILD)/cts.odb flow/repair.tcl flow/shift_repair.tcl flow/mirror.tcl $(FLOW_FILES) $(SDC)
	$(OPENROAD) flow/repair.tcl > $(BUILD)/logs/repair.log 2>&1 || { tail -5 $(BUILD)/logs/repair.log; exit 1; }
	ERB_SHIFT_IN=repair_functional ERB_SHIFT_OUT=repair_shift ERB_SHIFT_PARASITICS=placement \
	  $(OPENROAD) flow/shift_repair.tcl > $(BUILD)/logs/repair_shift.log 2>&1 || { tail -5 $(BUILD)/logs/repair_shift.log; exit 1; }
	ERB_MIRROR_IN=repair_shift ERB_MIRROR_OUT=repair \
	  $(OPENROAD) flow/mirror.tcl > $(BUILD)/logs/repair_mirror.log 2>&1 || { tail -5 $(BUILD)/logs/repair_mirror.log; exit 1; }

# Global route, with timing repair on the global routes
global_route: $(BUILD)/global_route.odb

$(BUILD)/global_route.odb: $(BUILD)/repair.odb flow/global_route.tcl flow/shift_repair.tcl $(FLOW_FILES) $(SDC)
	$(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/global_route.log 2>&1 || { tail -5 $(BUILD)/logs/global_route.log; exit 1; }
	ERB_SHIFT_IN=global_route_functional ERB_SHIFT_OUT=global_route ERB_SHIFT_PARASITICS=global_routing \
	  $(OPENROAD) flow/shift_repair.tcl > $(BUILD)/logs/global_route_shift.log 2>&1 || { tail -5 $(BUILD)/logs/global_route_shift.log; exit 1; }

# Fill and detailed route
route: $(BUILD)/route.odb

# The detailed router runs on 12 threads, the other stages on 8; each count is fixed, so a stage repeats
ROUTE_THREADS := 12
$(BUILD)/route.odb: $(BUILD)/global_route.odb flow/route.tcl $(FLOW_FILES)
	ERB_THREADS=$(ROUTE_THREADS) $(subst -threads 8,-threads $(ROUTE_THREADS),$(OPENROAD)) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -5 $(BUILD)/logs/route.log; exit 1; }

# Reroute of the sites that sign-off's DRC marked and the router does not model
.PHONY: reroute
reroute: $(BUILD)/reroute.odb

# An ECO writes its routed database from the base's final one instead (eco/ECO.mk)
ifeq ($(ECO),)
$(BUILD)/reroute.odb: $(BUILD)/route.odb flow/reroute.tcl flow/reroute_sites.txt $(FLOW_FILES)
	$(OPENROAD) flow/reroute.tcl > $(BUILD)/logs/reroute.log 2>&1 || { tail -5 $(BUILD)/logs/reroute.log; exit 1; }
endif

# Timing fixes on the routed database, where the extracted wires miss setup or hold
eco: $(BUILD)/eco.odb

# The extraction runs in a session of its own, since it drops the router's patches from the database
# that the repair then writes.
$(BUILD)/eco.odb: $(BUILD)/reroute.odb flow/eco_timing.tcl flow/eco.tcl $(FLOW_FILES) $(SDC)
	@mkdir -p $(BUILD)/reports
	$(OPENROAD) flow/eco_timing.tcl > $(BUILD)/logs/eco_timing.log 2>&1 || { tail -5 $(BUILD)/logs/eco_timing.log; exit 1; }
	$(OPENROAD) flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || { tail -5 $(BUILD)/logs/eco.log; exit 1; }

# Leakage recovery on the routed database: cells with setup slack to spare take their slower, less leaky twin
# It stands outside the chain to the final database: on the routed database of run p1250 of a7dfd7a its first
# session ended with a crash of the timer (signal 11), which the trial runs on a placed database did not show.
.PHONY: leakage
leakage: $(BUILD)/leakage.odb

$(BUILD)/leakage.odb: $(BUILD)/eco.odb flow/leakage.tcl $(FLOW_FILES) $(SDC)
	$(OPENROAD) flow/leakage.tcl > $(BUILD)/logs/leakage.log 2>&1 || { tail -5 $(BUILD)/logs/leakage.log; exit 1; }
	ERB_LEAKAGE_SESSION=shift $(OPENROAD) flow/leakage.tcl > $(BUILD)/logs/leakage_shift.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/leakage_shift.log; exit 1; }
	grep -h "^Leakage recovery" $(BUILD)/logs/leakage.log $(BUILD)/logs/leakage_shift.log

# Final database, DEF, netlist and parasitics, with the routed timing, and the GDS
final: $(BUILD)/final.odb $(BUILD)/final.gds

$(BUILD)/final.odb: $(BUILD)/eco.odb flow/final.tcl $(FLOW_FILES) $(SDC)
	$(OPENROAD) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || { tail -5 $(BUILD)/logs/final.log; exit 1; }

# Stream the DEF with the kit's cell GDS. The register file macros have no GDS and stay empty cells.
# KLayout finds the LEF files relative to the DEF, so the technology file is written beside it.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(KIT)/lef/fakeregfile_128x64.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
           $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=erb -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/gds.log; exit 1; }

# Full sign-off
# make signoff builds the final database and its views, and signs it off with the project's own checks
# beside the sign-off command. A detailed route takes about 30 GB of the machine's 47, so nothing heavy
# runs beside it.
# Each configuration names the files of the default run; another run needs a configuration of its own.
# Each own check runs with its failure test; a check that fails is open only while signoff/pending lists
# it under its key.
SIGNOFF_CONFIG ?= signoff/erb$(if $(ECO),_$(ECO)).toml
SIGNOFF_OUT ?= build/signoff/$(if $(ECO),$(ECO),base)
# SIGNOFF_RECORD=--record renews the figures of the run's configuration in runs/signoff.csv after a change that
# moves them
SIGNOFF_RECORD ?=
OWN_CHECKS := clock_tree=clock_report_final clock_tree_test=clock_report_test \
              scan_chains=scan_check_final scan_chains_test=scan_check_test \
              scan_shift=scan_sim_final scan_shift_test=scan_sim_test \
              idle_ratio=idle_ratio idle_ratio_test=idle_ratio_test \
              slvt_share=slvt_share slvt_share_test=slvt_share_test \
              four_state=xcheck four_state_test=xcheck_test \
              abstract=abstract_check abstract_test=abstract_check_test \
              abstract_lef=lef_check abstract_lef_test=lef_check_test \
              pins=pins_compare pins_test=pins_compare_test
.PHONY: signoff_run
signoff: signoff_run

# Sign-off of one run's final database, with the project's own checks
signoff_run: final views
	mkdir -p $(SIGNOFF_OUT)_own
	scripts/own_checks.sh $(SIGNOFF_OUT)_own/summary.txt $(OWN_CHECKS) > $(SIGNOFF_OUT)_own/run.log 2>&1 & own_job=$$!; \
	verdict=0; signoff run $(SIGNOFF_CONFIG) -j 6 --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) || verdict=$$?; \
	own=0; wait $$own_job || own=$$?; \
	cat $(SIGNOFF_OUT)_own/run.log; \
	exit $$(( own || verdict ))

# Release: the full sign-off with its own checks, then the release bars, under which nothing may be open
RELEASE_OUT ?= build/signoff/release
.PHONY: release
release: signoff
	signoff run $(SIGNOFF_CONFIG) -j 6 --release --out $(RELEASE_OUT)

# DRC review draws: the kit's deck on other windows of the die than the default draw's, one seed a run,
# five runs side by side; the summary gives each verdict, and any draw that does not pass fails the target
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11
DRC_DRAWS := build/signoff/$(if $(ECO),$(ECO),base)_drc
.PHONY: drc_draws
drc_draws: $(BUILD)/final.odb $(BUILD)/final.gds
	@mkdir -p $(DRC_DRAWS)
	rm -f $(DRC_DRAWS)/summary.txt
	echo $(DRC_SEEDS) | tr ' ' '\n' | xargs -P 5 -I{} sh -c \
	  'signoff run $(SIGNOFF_CONFIG) --only drc --seed {} -j 3 --out $(DRC_DRAWS)/seed{} > $(DRC_DRAWS)/seed{}.log 2>&1; \
	   echo "seed {}: $$(grep -E "^(PASS|FAIL|ERROR) +drc" $(DRC_DRAWS)/seed{}.log | head -1)" >> $(DRC_DRAWS)/summary.txt' || true
	sort -n -k2 $(DRC_DRAWS)/summary.txt
	test $$(grep -c "seed [0-9]*: PASS  drc" $(DRC_DRAWS)/summary.txt) = $(words $(DRC_SEEDS))

# Placed timing in every mode at SS
timing: $(BUILD)/reports/timing_func.txt $(BUILD)/reports/timing_capture.txt $(BUILD)/reports/timing_shift.txt

$(BUILD)/reports/timing_%.txt: $(BUILD)/place.odb flow/timing.tcl $(FLOW_FILES) $(SDC)
	ERB_MODE=$* $(OPENROAD) flow/timing.tcl > $(BUILD)/logs/timing_$*.log 2>&1 || { tail -5 $(BUILD)/logs/timing_$*.log; exit 1; }

# Timing with the trial tree in the functional and capture modes, before any repair
cts_timing: $(BUILD)/reports/cts_timing_func.txt $(BUILD)/reports/cts_timing_capture.txt

$(BUILD)/reports/cts_timing_%.txt: $(BUILD)/cts.odb flow/timing.tcl $(FLOW_FILES) $(SDC)
	ERB_STAGE=cts ERB_MODE=$* $(OPENROAD) flow/timing.tcl > $(BUILD)/logs/cts_timing_$*.log 2>&1 || { tail -5 $(BUILD)/logs/cts_timing_$*.log; exit 1; }

# Floorplan and scan targets
check: $(BUILD)/place.odb scripts/check_floorplan.tcl
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Show that the check fails on a floorplan setting that breaks the plan, and on a placed die that has
# left the frozen outline
OUTLINE_TEST := $(BUILD)/outline_test
check_test: $(BUILD)/place.odb scripts/check_floorplan.tcl scripts/outline_break.tcl
	if ERB_CHECK_OVERRIDE='set utilization 0.60' $(OPENROAD) -log $(BUILD)/logs/check_test.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a utilization of 60%"; exit 1; \
	else \
	  echo "check_floorplan failed on a utilization of 60%, as it must"; \
	fi
	@mkdir -p $(OUTLINE_TEST)
	ERB_OUTLINE_IN=$(abspath $(BUILD))/place.odb ERB_OUTLINE_OUT=$(abspath $(OUTLINE_TEST))/place.odb \
	  $(OPENROAD) scripts/outline_break.tcl > $(OUTLINE_TEST)/break.log 2>&1 || { tail -5 $(OUTLINE_TEST)/break.log; exit 1; }
	grep "^Moved" $(OUTLINE_TEST)/break.log
	ln -sfn $(abspath $(BUILD))/floorplan.odb $(OUTLINE_TEST)/floorplan.odb
	if ERB_CHECK_OVERRIDE='set build $(abspath $(OUTLINE_TEST))' $(OPENROAD) scripts/check_floorplan.tcl > $(OUTLINE_TEST)/check.log 2>&1; then \
	  echo "check_floorplan passed a die that left the frozen outline"; exit 1; \
	fi
	grep "^FAIL" $(OUTLINE_TEST)/check.log
	grep -q "^FAIL  placed die " $(OUTLINE_TEST)/check.log || { echo "check_floorplan failed, but not on the die"; exit 1; }
	echo "check_floorplan failed on a die that left the frozen outline, as it must"

clean_flow:
	rm -rf $(BUILD)

# Protocol model check, outside CI
include model/murphi/model.mk

# Continuous integration
include ci.mk

# Testbench runs at another capture depth
include tb/bench.mk

# Layout picture of the placed database, for the run records
image: $(BUILD)/reports/place.png

$(BUILD)/reports/place.png: $(BUILD)/place.odb scripts/layout_image.py
	echo "read_db $(BUILD)/place.odb; write_def $(BUILD)/place.def" > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl > $(BUILD)/logs/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/place.def $@

# Layout picture of the final database
route_image: $(BUILD)/reports/final.png

$(BUILD)/reports/final.png: $(BUILD)/final.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/final.def $@

# Date files by their last commit, so that a new checkout rebuilds only what changed
.PHONY: restamp
restamp:
	scripts/restamp.sh

# Scan chains, stitched between placement and the clock tree
include flow/scan.mk

# Idle power ratio and SLVT share of the final netlist
include flow/power.mk

# Hand-off views
include flow/views.mk

# Early and late timing models of the hand-off
include flow/abstract.mk

# Layout pictures by unit and of the clock tree
include flow/pictures.mk

# Hold buffers by the endpoint that they protect
include flow/hold.mk

# Hand-off checks of the timing abstract and the abstract LEF
include flow/handoff.mk

# Proofs that surviving mutants change no output, outside CI because each takes many minutes
.PHONY: mutant_proofs
mutant_proofs:
	scripts/mutant_proofs.sh

# The same survivors proved on the smallest module that holds each change, under its users' guarantees
.PHONY: mutant_module_proofs
mutant_module_proofs:
	scripts/mutant_module_proofs.sh
