# Horsforth-ERB idle ratio and SLVT share

# Limits of the specification's targets, in percent
IDLE_RATIO_LIMIT := 15
SLVT_SHARE_LIMIT := 28
# Pins whose power must use the traced activity, in percent
POWER_ANNOTATED_MIN := 90

FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_SPEF ?= $(BUILD)/final.spef
POWER_DIR ?= $(BUILD)/power
POWER_SIM := $(POWER_DIR)/sim
POWER_TEST := $(POWER_DIR)/test
POWER_BENCH_FILES := scripts/idle_power_sim.sh scripts/liberty_models.py design.json model/fakeregfile_128x64.sv \
                     model/erb_ref_pkg.sv $(wildcard tb/erb_tb*.sv tb/erb_tb*.svh)
POWER_FILES := scripts/idle_power.sh scripts/idle_power.tcl scripts/vcd_scope.py $(FLOW_FILES) $(SDC) $(filter %_SS_% %_TT_%,$(LIBERTY))

.PHONY: idle_ratio idle_ratio_test idle_breakdown slvt_share slvt_share_test
.PRECIOUS: $(POWER_SIM)/%.vcd

# Build the testbench on the final netlist
$(POWER_SIM)/obj/bench: $(wildcard $(FINAL_NETLIST)) $(POWER_BENCH_FILES)
	@mkdir -p $(POWER_DIR)/logs $(TMPDIR)
	PYTHON_EXE=$(PYTHON_EXE) scripts/idle_power_sim.sh build $(FINAL_NETLIST) $(POWER_SIM) 2>&1 | tee $(POWER_DIR)/logs/bench_build.log

# Trace the idle and workload runs in the windows that they print
$(POWER_SIM)/%.vcd: $(POWER_SIM)/obj/bench
	PYTHON_EXE=$(PYTHON_EXE) scripts/idle_power_sim.sh run $(POWER_SIM) $* 2>&1 | tee $(POWER_DIR)/logs/trace_$*.log

# Idle standard-cell power against the workload's, checked at SS and reported at TT
idle_ratio: $(POWER_SIM)/idle.vcd $(POWER_SIM)/workload.vcd $(POWER_FILES)
	OPENROAD="$(OPENROAD)" scripts/idle_power.sh $(FINAL_NETLIST) $(FINAL_SPEF) $(POWER_SIM)/idle.vcd $(POWER_SIM)/workload.vcd \
	  $(IDLE_RATIO_LIMIT) $(POWER_ANNOTATED_MIN) $(POWER_DIR) 2>&1 | tee $(POWER_DIR)/logs/idle_ratio.log

# Show that the ratio fails with the workload's activity as the idle run's, with a trace that
# annotates nothing, and without parasitics
idle_ratio_test: $(POWER_SIM)/idle.vcd $(POWER_SIM)/workload.vcd $(POWER_FILES)
	@mkdir -p $(POWER_TEST)
	printf '%s\n' '$$timescale 1ps $$end' '$$scope module erb_tb $$end' '$$scope module dut $$end' \
	  '$$var wire 1 ! no_such_pin $$end' '$$upscope $$end' '$$upscope $$end' '$$enddefinitions $$end' \
	  '#0' '$$dumpvars' '0!' '#1000' '1!' > $(POWER_TEST)/unread.vcd
	for case in "swapped:$(POWER_SIM)/workload.vcd:$(FINAL_SPEF):100.00% of the workload" \
	            "unread:$(POWER_TEST)/unread.vcd:$(FINAL_SPEF):no power for the idle run at SS: idle: only 0.0% of the pins" \
	            "unextracted:$(POWER_SIM)/idle.vcd:$(POWER_TEST)/missing.spef:missing input $(POWER_TEST)/missing.spef"; do \
	  fault=$${case%%:*}; rest=$${case#*:}; activity=$${rest%%:*}; rest=$${rest#*:}; parasitics=$${rest%%:*}; reason=$${rest#*:}; \
	  if OPENROAD="$(OPENROAD)" scripts/idle_power.sh $(FINAL_NETLIST) $$parasitics $$activity $(POWER_SIM)/workload.vcd \
	      $(IDLE_RATIO_LIMIT) $(POWER_ANNOTATED_MIN) $(POWER_TEST)/$$fault > $(POWER_TEST)/$$fault.log 2>&1; then \
	    echo "the idle ratio passed the $$fault input"; exit 1; \
	  fi; \
	  grep "^IDLE RATIO" $(POWER_TEST)/$$fault.log; \
	  grep -qF "IDLE RATIO FAIL: $$reason" $(POWER_TEST)/$$fault.log || { echo "the idle ratio failed on the $$fault input, but not for it"; exit 1; }; \
	  echo "the idle ratio failed on the $$fault input, as it must"; \
	done

# Idle power by class of cell, a report that tells where the idle run's power goes (no check)
idle_breakdown: $(POWER_SIM)/idle.vcd scripts/idle_breakdown.tcl $(FLOW_FILES) $(SDC)
	@mkdir -p $(POWER_DIR)/logs
	ERB_POWER_NETLIST=$(abspath $(FINAL_NETLIST)) ERB_POWER_SPEF=$(abspath $(FINAL_SPEF)) \
	  ERB_POWER_ACTIVITY=$(abspath $(POWER_SIM))/idle.vcd ERB_POWER_REPORT=$(abspath $(POWER_DIR))/idle_breakdown.txt \
	  $(OPENROAD) scripts/idle_breakdown.tcl > $(POWER_DIR)/logs/idle_breakdown.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/logs/idle_breakdown.log; exit 1; }
	cat $(POWER_DIR)/idle_breakdown.txt

# SLVT share of the final netlist's standard cells
slvt_share: $(wildcard $(FINAL_NETLIST)) scripts/slvt_share.py
	$(PYTHON_EXE) scripts/slvt_share.py $(FINAL_NETLIST) $(SLVT_SHARE_LIMIT)

# Show that the share fails on a copy of the netlist with every LVT and RVT cell swapped to SLVT
slvt_share_test: $(wildcard $(FINAL_NETLIST)) scripts/slvt_share.py
	@mkdir -p $(POWER_TEST)
	sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)[LR](\s)/\1SL\2/' $(FINAL_NETLIST) > $(POWER_TEST)/slvt_netlist.v
	if $(PYTHON_EXE) scripts/slvt_share.py $(POWER_TEST)/slvt_netlist.v $(SLVT_SHARE_LIMIT) > $(POWER_TEST)/slvt_share.log 2>&1; then \
	  echo "the SLVT share passed a netlist of SLVT cells"; exit 1; \
	fi
	cat $(POWER_TEST)/slvt_share.log
	grep -q "^SLVT SHARE FAIL: 100.00% of the standard cells are SLVT, above the limit" $(POWER_TEST)/slvt_share.log \
	  || { echo "the SLVT share failed on the swapped netlist, but not for its share"; exit 1; }
	echo "the SLVT share failed on a netlist of SLVT cells, as it must"
