# Project checks

# Every check writes one result per level, PASS or FAIL and its figure, and the target's verdict reads them.
# A level that leaves no result, because its tool crashed or its input was missing, counts as failed.
CHECKS_OUT = $(BUILD)/checks
CHECK_STAGE ?= 2_place
CHECK_THREADS ?= $(THREADS)
CHECK_TIMEOUT ?= 3600
OPENROAD_PYTHON = openroad -python -no_init -threads 1
OPENROAD_TCL = openroad -no_init -threads $(CHECK_THREADS) -exit
OWN_CHECKS := check-utilization check-spares check-decap check-layers check-scan-shift check-reset-state \
  check-flat-timing check-flat-ir check-gate-bench check-sync-reset

.PHONY: own-checks own-checks-bad check-sync-reset-bad $(OWN_CHECKS) check-flat-timing-dry check-flat-ir-dry check-cells

# Layouts and netlists under check
# The placed stage stands in until the levels are routed, and CHECK_STAGE=final takes the final layouts.
PART_LAYOUT ?= $(BUILD)/mbt_part/$(CHECK_STAGE).def
TOP_STAGE ?= $(CHECK_STAGE)
TOP_LAYOUT ?= $(BUILD)/mbt_top/$(TOP_STAGE).def
PART_LEFS = $(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(PART_SRAM).lef
TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(BUILD)/mbt_part/mbt_part.lef
PART_GATES ?= $(BUILD)/mbt_part/synth.v
TOP_GATES ?= $(BUILD)/mbt_top/synth.v

# Run one level of a check, showing its progress lines
define check_level
	@mkdir -p $(CHECKS_OUT)/$(1)
	@rm -f $(CHECKS_OUT)/$(1)/$(2).result
	@echo "$(1): $(2) started"
	@{ $(3) ; } 2>&1 | tee $(CHECKS_OUT)/$(1)/$(2).log | grep --line-buffered '^$(1):' || true
endef

# Print the verdict of a check from its levels' results
define check_verdict
	@status=PASS; figure=; \
	for level in $(2); do \
	  file=$(CHECKS_OUT)/$(1)/$$level.result; \
	  verdict=FAIL; rest="$$level left no result, see $(CHECKS_OUT)/$(1)/$$level.log"; \
	  if [ -s $$file ]; then read verdict rest < $$file; fi; \
	  [ "$$verdict" = PASS ] || status=FAIL; \
	  figure="$$figure$${figure:+; }$$rest"; \
	done; \
	echo "CHECK $(1) $$status $$figure"; \
	test $$status = PASS
endef

# Run every check, then tally
own-checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	test -z "$$failed"

# Partition utilization
check-utilization:
	$(call check_level,utilization,mbt_part,$(OPENROAD_PYTHON) checks/utilization/utilization.py \
	  $(CHECKS_OUT)/utilization/mbt_part.result mbt_part $(PART_LAYOUT) $(PART_LEFS))
	$(call check_verdict,utilization,mbt_part)

# Spare cells at each level
check-spares:
	$(call check_level,spares,mbt_part,$(OPENROAD_PYTHON) checks/spares/spares.py \
	  $(CHECKS_OUT)/spares/mbt_part.result mbt_part $(PART_LAYOUT) $(PART_LEFS))
	$(call check_level,spares,mbt_top,$(OPENROAD_PYTHON) checks/spares/spares.py \
	  $(CHECKS_OUT)/spares/mbt_top.result mbt_top $(TOP_LAYOUT) $(TOP_LEFS))
	$(call check_verdict,spares,mbt_part mbt_top)

# Decap share at each level
check-decap:
	$(call check_level,decap,mbt_part,$(OPENROAD_PYTHON) checks/decap/decap.py \
	  $(CHECKS_OUT)/decap/mbt_part.result mbt_part $(PART_LAYOUT) $(PART_LEFS))
	$(call check_level,decap,mbt_top,$(OPENROAD_PYTHON) checks/decap/decap.py \
	  $(CHECKS_OUT)/decap/mbt_top.result mbt_top $(TOP_LAYOUT) $(TOP_LEFS))
	$(call check_verdict,decap,mbt_part mbt_top)

# Routing layers at each level
check-layers:
	$(call check_level,layers,mbt_part,$(OPENROAD_PYTHON) checks/layers/layers.py \
	  $(CHECKS_OUT)/layers/mbt_part.result mbt_part $(PART_LAYOUT) $(PART_LEFS))
	$(call check_level,layers,mbt_top,$(OPENROAD_PYTHON) checks/layers/layers.py \
	  $(CHECKS_OUT)/layers/mbt_top.result mbt_top $(TOP_LAYOUT) $(TOP_LEFS))
	$(call check_verdict,layers,mbt_part mbt_top)

# Cell models for simulation
# The kit's models route every input through a delayed copy that only their timing checks drive, so the copy
# under the build folder drops the timing blocks and reads the inputs directly.
CELL_MODELS = $(CHECKS_OUT)/cells/sg13g2_stdcell.v
check-cells:
	@mkdir -p $(CHECKS_OUT)/cells
	sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/\bdelayed_\([A-Za-z0-9_]*\)/\1/g' \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(CELL_MODELS)
	@! grep -q 'specify\|delayed_' $(CELL_MODELS)

# Run a simulation and turn its last line into a result
define simulate
	if [ -z "$(SIM)" ]; then echo "FAIL $(2) no simulator set (SIM)" > $(CHECKS_OUT)/$(1)/$(2).result; else \
	  timeout $(CHECK_TIMEOUT) $(SIM) -f $(3) --top $(4) > $(CHECKS_OUT)/$(1)/$(2)_sim.log 2>&1; status=$$?; \
	  grep -v 'timing check' $(CHECKS_OUT)/$(1)/$(2)_sim.log | grep '^$(1):\|^FIGURE\|^BENCH'; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECKS_OUT)/$(1)/$(2)_sim.log)" = "$(5)" ]; then \
	    echo "PASS $(2) $(6)" > $(CHECKS_OUT)/$(1)/$(2).result; \
	  else first=$$({ grep '^ERROR' $(CHECKS_OUT)/$(1)/$(2)_sim.log; grep -v 'timing check' $(CHECKS_OUT)/$(1)/$(2)_sim.log | \
	      grep -i 'error\|fail\|expected'; } | head -n 1 | cut -c 1-100); \
	    echo "FAIL $(2) $(6), simulator exit $$status, $$first" > $(CHECKS_OUT)/$(1)/$(2).result; fi; \
	fi
endef

# Scan shift through every chain
SCAN_OUT = $(CHECKS_OUT)/scan_shift
SRAM_MODELS_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_LIBRARY = $(CELL_MODELS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SRAM_MODELS_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS_DIR)/$(PART_SRAM).v $(SRAM_MODELS_DIR)/$(TOP_SRAM).v
scan_figure = $$(grep -c 'flops$$' $(SCAN_OUT)/$(1).log) chains, $$(grep -o '[0-9]* flops$$' $(SCAN_OUT)/$(1).log | awk '{sum += $$1} END {print sum + 0}') flops, \
  $$(grep -c ' [1-9][0-9]* wrong$$' $(SCAN_OUT)/$(1)_sim.log) chains wrong
check-scan-shift: check-cells
	$(call check_level,scan_shift,mbt_part,test -f $(PART_LAYOUT) || { echo "FAIL mbt_part layout $(PART_LAYOUT) missing" > $(SCAN_OUT)/mbt_part.result; exit 0; }; \
	  $(OPENROAD_PYTHON) checks/scan_shift/trace_chains.py $(SCAN_OUT)/mbt_part.json mbt_part $(PART_LAYOUT) $(PART_LEFS) && \
	  python3 checks/scan_shift/write_bench.py $(SCAN_OUT)/mbt_part.json $(SCAN_OUT)/mbt_part_tb.sv && \
	  printf '%s\n' $(SIM_LIBRARY) $(SCAN_OUT)/mbt_part.v $(SCAN_OUT)/mbt_part_tb.sv > $(SCAN_OUT)/mbt_part.f && \
	  { $(call simulate,scan_shift,mbt_part,$(SCAN_OUT)/mbt_part.f,scan_shift_tb,SCAN PASS,$(call scan_figure,mbt_part)); })
	$(call check_level,scan_shift,mbt_top,test -f $(TOP_LAYOUT) || { echo "FAIL mbt_top layout $(TOP_LAYOUT) missing" > $(SCAN_OUT)/mbt_top.result; exit 0; }; \
	  $(OPENROAD_PYTHON) checks/scan_shift/trace_chains.py $(SCAN_OUT)/mbt_top.json mbt_top $(TOP_LAYOUT) $(TOP_LEFS) $(SCAN_OUT)/mbt_part.json && \
	  python3 checks/scan_shift/write_bench.py $(SCAN_OUT)/mbt_top.json $(SCAN_OUT)/mbt_top_tb.sv && \
	  printf '%s\n' $(SIM_LIBRARY) $(SCAN_OUT)/mbt_part.v $(SCAN_OUT)/mbt_top.v $(SCAN_OUT)/mbt_top_tb.sv > $(SCAN_OUT)/mbt_top.f && \
	  { $(call simulate,scan_shift,mbt_top,$(SCAN_OUT)/mbt_top.f,scan_shift_tb,SCAN PASS,$(call scan_figure,mbt_top)); })
	$(call check_verdict,scan_shift,mbt_part mbt_top)

# Control outputs known after reset, four states from X
STATE_OUT = $(CHECKS_OUT)/reset_state
state_figure = $$(grep -c ' unknown in [1-9]' $(STATE_OUT)/$(1)_sim.log) of $$(grep -c ' unknown in ' $(STATE_OUT)/$(1)_sim.log) outputs unknown
check-reset-state: check-cells
	$(call check_level,reset_state,mbt_part,test -f $(PART_GATES) || { echo "FAIL mbt_part netlist $(PART_GATES) missing" > $(STATE_OUT)/mbt_part.result; exit 0; }; \
	  python3 checks/reset_state/write_bench.py mbt_part $(PART_GATES) $(STATE_OUT)/mbt_part_tb.sv && \
	  printf '%s\n' $(SIM_LIBRARY) $(PART_GATES) $(STATE_OUT)/mbt_part_tb.sv > $(STATE_OUT)/mbt_part.f && \
	  { $(call simulate,reset_state,mbt_part,$(STATE_OUT)/mbt_part.f,reset_state_tb,STATE PASS,$(call state_figure,mbt_part)); })
	$(call check_level,reset_state,mbt_top,test -f $(TOP_GATES) || { echo "FAIL mbt_top netlist $(TOP_GATES) missing" > $(STATE_OUT)/mbt_top.result; exit 0; }; \
	  python3 checks/reset_state/write_bench.py mbt_top $(TOP_GATES) $(STATE_OUT)/mbt_top_tb.sv && \
	  printf '%s\n' $(SIM_LIBRARY) $(PART_GATES) $(TOP_GATES) $(STATE_OUT)/mbt_top_tb.sv > $(STATE_OUT)/mbt_top.f && \
	  { $(call simulate,reset_state,mbt_top,$(STATE_OUT)/mbt_top.f,reset_state_tb,STATE PASS,$(call state_figure,mbt_top)); })
	$(call check_verdict,reset_state,mbt_part mbt_top)

# Flat timing of the whole block, each mode at both corners
# check-flat-timing-dry only proves the script. It times the netlists that check-scan-shift writes from the
# layouts under check, with ideal clocks and no parasitics.
TIMING_OUT = $(CHECKS_OUT)/flat_timing
TIMING_MODES := func shift bist
TIMING_CORNERS := slow fast
# The top's final stage is "final" from the flow, or 6_eco after the sign-off ECO stage.
TOP_FINAL_STAGE ?= final
PART_FINAL_NETLIST ?= $(BUILD)/mbt_part/final.v
TOP_FINAL_NETLIST ?= $(BUILD)/mbt_top/$(TOP_FINAL_STAGE).v
PART_SPEF ?= $(BUILD)/mbt_part/final.spef
TOP_SPEF ?= $(BUILD)/mbt_top/$(TOP_FINAL_STAGE).spef
DRY_PART_NETLIST ?= $(SCAN_OUT)/mbt_part.v
DRY_TOP_NETLIST ?= $(SCAN_OUT)/mbt_top.v
timing_libs_slow = $(CELL_LIB_SLOW) $(PLATFORM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
timing_libs_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(PART_SRAM)_fast_1p32V_m55C.lib \
  $(PLATFORM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
timing_runs = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
define flat_timing
	@mkdir -p $(TIMING_OUT)
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  rm -f $(TIMING_OUT)/$${mode}_$${corner}.result; \
	  if [ $$corner = slow ]; then libs="$(timing_libs_slow)"; else libs="$(timing_libs_fast)"; fi; \
	  THREADS=$(CHECK_THREADS) TIMING_MODE=$$mode TIMING_CORNER=$$corner RESULT=$(TIMING_OUT)/$${mode}_$${corner}.result \
	    TIMING_LIBS="$$libs" DRY_RUN=$(1) PART_NETLIST=$(2) TOP_NETLIST=$(3) PART_SPEF=$(PART_SPEF) TOP_SPEF=$(TOP_SPEF) \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT) checks/flat_timing/flat_timing.tcl 2>&1 | tee $(TIMING_OUT)/$${mode}_$${corner}.log | grep --line-buffered '^flat_timing:'; \
	done; done; true
	$(call check_verdict,flat_timing,$(timing_runs))
endef
check-flat-timing:
	$(call flat_timing,0,$(PART_FINAL_NETLIST),$(TOP_FINAL_NETLIST))
check-flat-timing-dry:
	$(call flat_timing,1,$(DRY_PART_NETLIST),$(DRY_TOP_NETLIST))

# Flat static IR drop from the ten taps
# The partition is solved once for each copy, with that copy's activity from the dump. Each run hands its power and
# own drop to the top's run, which gives every copy its power and adds its drop at that copy's node.
# check-flat-ir-dry runs the same steps on the placed levels, with the activity of the synthesized netlists and
# without parasitics.
IR_OUT = $(CHECKS_OUT)/flat_ir
IR_ACTIVITY ?= $(IR_OUT)/workload_peak.vcd
IR_COPIES ?= u_part0 u_part1 u_part2 u_part3
TOP_TAPS ?= $(BUILD)/mbt_top/taps.txt
TOP_IR_LAYOUT ?= $(BUILD)/mbt_top/$(TOP_FINAL_STAGE).def
ir_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(PART_SRAM)_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
ir_copy_levels = $(foreach copy,$(IR_COPIES),mbt_part_$(copy))

define ir_copy
	$(call check_level,flat_ir,mbt_part_$(2),rm -f $(IR_OUT)/mbt_part_$(2).ir; \
	  THREADS=$(CHECK_THREADS) IR_LEVEL=mbt_part IR_COPY=$(2) \
	  RESULT=$(IR_OUT)/mbt_part_$(2).result PART_IR_OUT=$(IR_OUT)/mbt_part_$(2).ir DRY_RUN=$(1) IR_LAYOUT=$(3) \
	  IR_LEFS="$(PART_LEFS)" IR_LIBS="$(ir_libs)" IR_SPEF=$(PART_SPEF) IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_SCOPE=mbt_tb/dut/$(2) timeout $(CHECK_TIMEOUT) $(OPENROAD_TCL) checks/flat_ir/flat_ir.tcl)

endef

define flat_ir
	$(call check_level,flat_ir,activity,SIM="$(SIM)" CHECK_TIMEOUT=$(CHECK_TIMEOUT) \
	  checks/flat_ir/peak_activity.sh $(IR_OUT) $(CELL_MODELS) $(4) $(5) $(IR_ACTIVITY))
	$(foreach copy,$(IR_COPIES),$(call ir_copy,$(1),$(copy),$(2)))
	$(call check_level,flat_ir,mbt_top,THREADS=$(CHECK_THREADS) IR_LEVEL=mbt_top RESULT=$(IR_OUT)/mbt_top.result \
	  PART_IRS="$(foreach level,$(ir_copy_levels),$(IR_OUT)/$(level).ir)" DRY_RUN=$(1) IR_LAYOUT=$(3) IR_LEFS="$(TOP_LEFS)" \
	  IR_LIBS="$(ir_libs) $(BUILD)/mbt_part/mbt_part_typical.lib" IR_SPEF=$(TOP_SPEF) IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_TAPS=$(TOP_TAPS) IR_SCOPE=mbt_tb/dut timeout $(CHECK_TIMEOUT) $(OPENROAD_TCL) checks/flat_ir/flat_ir.tcl)
	$(call check_verdict,flat_ir,activity $(ir_copy_levels) mbt_top)
endef
check-flat-ir: check-cells
	$(call flat_ir,0,$(BUILD)/mbt_part/final.def,$(TOP_IR_LAYOUT),$(PART_FINAL_NETLIST),$(TOP_FINAL_NETLIST))
check-flat-ir-dry: check-cells
	$(call flat_ir,1,$(PART_LAYOUT),$(TOP_LAYOUT),$(PART_GATES),$(TOP_GATES))

# Contents of the workload's peak window on the RTL
# PEAK_START_NS and PEAK_END_NS probe another window in place of the one that the workload reports.
WINDOW_OUT = $(CHECKS_OUT)/peak_window
.PHONY: peak-window peak-window-bad
peak-window: build/tb/files.f
	@SIM="$(SIM)" CHECK_TIMEOUT=$(CHECK_TIMEOUT) checks/flat_ir/peak_window.sh $(WINDOW_OUT) build/tb/files.f \
	  "$(PEAK_START_NS)" "$(PEAK_END_NS)"

# Probe a window before tracking starts, which must fail
peak-window-bad: build/tb/files.f
	@! SIM="$(SIM)" CHECK_TIMEOUT=$(CHECK_TIMEOUT) checks/flat_ir/peak_window.sh $(WINDOW_OUT)_bad build/tb/files.f 20000 21525
	@echo "peak_window: the window before tracking fails as it must"

# Static IR maps of both rails at 1.25 times the peak, from the layouts that sign-off judges
# The flat IR run goes into a folder of its own, emptied first, so that the maps never read an older run. Its
# verdict is left to the drawing, which fails on any output the run did not write or that it cannot parse.
IR_MAP_OUT ?= $(BUILD)/ir_maps
IR_MAP_STAGE ?= 6_eco
IR_MAP_RUN ?= ir-maps
IR_MAP_PNG ?= doc/ir_map
.PHONY: ir-maps ir-maps-bad
ir-maps:
	rm -rf $(IR_MAP_OUT)
	-$(MAKE) --no-print-directory check-flat-ir CHECKS_OUT=$(IR_MAP_OUT) TOP_FINAL_STAGE=$(IR_MAP_STAGE)
	$(PYTHON_EXE) checks/flat_ir/ir_map.py $(IR_MAP_OUT)/flat_ir $(BUILD)/mbt_top/$(IR_MAP_STAGE).def \
	  $(BUILD)/mbt_part/mbt_part.lef $(IR_MAP_RUN) $(IR_MAP_PNG)_mbt_part.png $(IR_MAP_PNG)_mbt_top.png

# Draw from damaged copies of the last maps' run, each of which must fail
IR_MAP_BAD = $(IR_MAP_OUT)/bad
ir-maps-bad:
	rm -rf $(IR_MAP_BAD)
	mkdir -p $(IR_MAP_BAD)/missing $(IR_MAP_BAD)/garbled $(IR_MAP_BAD)/moved
	cp $(IR_MAP_OUT)/flat_ir/*.csv $(IR_MAP_OUT)/flat_ir/*.result $(IR_MAP_OUT)/flat_ir/*.ir $(IR_MAP_BAD)/missing
	cp $(IR_MAP_BAD)/missing/* $(IR_MAP_BAD)/garbled
	cp $(IR_MAP_BAD)/missing/* $(IR_MAP_BAD)/moved
	rm $(IR_MAP_BAD)/missing/mbt_top_VSS.csv
	sed -i '2000s/,[^,]*$$/,n\/a/' $(IR_MAP_BAD)/garbled/mbt_part_u_part0_VDD.csv
	sed -i 's/VSS [0-9.]* mV/VSS 9.99 mV/' $(IR_MAP_BAD)/moved/mbt_top.result
	@for case in missing garbled moved; do \
	  if $(PYTHON_EXE) checks/flat_ir/ir_map.py $(IR_MAP_BAD)/$$case $(BUILD)/mbt_top/$(IR_MAP_STAGE).def \
	      $(BUILD)/mbt_part/mbt_part.lef bad $(IR_MAP_BAD)/$$case/part.png $(IR_MAP_BAD)/$$case/top.png > $(IR_MAP_BAD)/$$case.log 2>&1; then \
	    echo "ir_map: $$case copy drew its maps, a failure was expected"; exit 1; \
	  fi; \
	  echo "ir_map: $$case copy fails as it must: $$(grep '^ir_map: FAIL' $(IR_MAP_BAD)/$$case.log)"; \
	done

# The project's bench on the whole block's netlists
# The bench holds the latency to its limit but not the update time, so the workload's figures are judged here too.
GATE_OUT = $(CHECKS_OUT)/gate_bench
GATE_RUNS ?= bist_tracking workload
GATE_FILES ?= checks/gate_bench/files.f
check-gate-bench: check-cells
	@mkdir -p $(GATE_OUT)
	@for run in $(GATE_RUNS); do \
	  rm -f $(GATE_OUT)/$$run.result; \
	  echo "gate_bench: $$run started"; \
	  if [ ! -f $(PART_GATES) ] || [ ! -f $(TOP_GATES) ]; then echo "FAIL $$run netlists missing" > $(GATE_OUT)/$$run.result; continue; fi; \
	  printf '%s\n' $(CELL_MODELS) $(PART_GATES) $(TOP_GATES) '-f $(GATE_FILES)' +test=$$run +period_ns=7.518 > $(GATE_OUT)/$$run.f; \
	  $(call simulate,gate_bench,$${run},$(GATE_OUT)/$${run}.f,mbt_tb,BENCH PASS,$$(grep -h '^FIGURE\|BIST status' $(GATE_OUT)/$${run}_sim.log | sed 's/^FIGURE //; s/^\[[0-9]*\] //' | tr '\n' ' ')); \
	done; \
	latency=$$(awk '$$1 == "FIGURE" && $$2 == "latency_cycles" {print $$3}' $(GATE_OUT)/workload_sim.log 2>/dev/null); \
	update=$$(awk '$$1 == "FIGURE" && $$2 == "update_cycles" {print $$3}' $(GATE_OUT)/workload_sim.log 2>/dev/null); \
	if grep -q '^PASS' $(GATE_OUT)/workload.result && { [ -z "$$latency" ] || [ -z "$$update" ] || [ $$latency -gt 10 ] || [ $$update -gt 1000 ]; }; then \
	  echo "FAIL workload latency $${latency:-missing} cycles (limit 10), update $${update:-missing} cycles (limit 1000)" > $(GATE_OUT)/workload.result; \
	fi
	$(call check_verdict,gate_bench,$(GATE_RUNS))

# Every check on damaged inputs
# Each damaged copy must make its check fail, and the sound copies with spares, decap and routes must pass, so
# that neither a check that always fails nor one that always passes goes unseen.
BAD_OUT = $(CHECKS_OUT)/bad
STD_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
own-checks-bad: check-cells
	@mkdir -p $(BAD_OUT)
	awk '/^ROW / && !done {print "ROW ROW_STRAY CoreSite 4000 1600000 N DO 2967 BY 1 STEP 480 0 ;"; done = 1} {print}' \
	  $(PART_LAYOUT) > $(BAD_OUT)/part_stray_row.def
	python3 checks/spares/place_spares.py $(PART_LAYOUT) $(BAD_OUT)/part_spares.def good
	python3 checks/spares/place_spares.py $(TOP_LAYOUT) $(BAD_OUT)/top_spares.def good
	python3 checks/spares/place_spares.py $(PART_LAYOUT) $(BAD_OUT)/part_spares_east.def east_without_flops
	python3 checks/spares/place_spares.py $(PART_LAYOUT) $(BAD_OUT)/part_spares_loose.def one_input_loose
	python3 checks/decap/add_decap.py $(PART_LAYOUT) $(STD_LEF) $(BAD_OUT)/part_decap.def 0.85
	python3 checks/decap/add_decap.py $(TOP_LAYOUT) $(STD_LEF) $(BAD_OUT)/top_decap.def 0.85
	python3 checks/decap/add_decap.py $(PART_LAYOUT) $(STD_LEF) $(BAD_OUT)/part_decap_short.def 0.75
	python3 checks/layers/add_routes.py $(PART_LAYOUT) $(BAD_OUT)/part_routes.def Metal2 20
	python3 checks/layers/add_routes.py $(TOP_LAYOUT) $(BAD_OUT)/top_routes.def TopMetal1 20
	python3 checks/layers/add_routes.py $(PART_LAYOUT) $(BAD_OUT)/part_routes_high.def TopMetal1 20
	python3 checks/scan_shift/cut_scan_pin.py $(PART_LAYOUT) $(BAD_OUT)/part_enable_cut.def SCE
	python3 checks/scan_shift/cut_scan_pin.py $(PART_LAYOUT) $(BAD_OUT)/part_chain_cut.def SCD
	sed 's/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(PART_GATES) > $(BAD_OUT)/part_reset_cut.v
	sed 's/^\(\s*\)mbt_part u_part2 /\1mbt_part_missing u_part2 /' $(TOP_GATES) > $(BAD_OUT)/top_unlinked.v
	{ test -f $(PART_SPEF) && awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(PART_SPEF); } > $(BAD_OUT)/part_cut.spef || true
	{ test -f $(TOP_TAPS) && awk '!($$1 == "VDD" && $$2 == "north" && !dropped++)' $(TOP_TAPS); } > $(BAD_OUT)/top_taps_short.txt || true
	@failed=; number=0; \
	for case in \
	  "FAIL check-utilization PART_LAYOUT=$(BAD_OUT)/part_stray_row.def" \
	  "PASS check-spares PART_LAYOUT=$(BAD_OUT)/part_spares.def TOP_LAYOUT=$(BAD_OUT)/top_spares.def" \
	  "FAIL check-spares PART_LAYOUT=$(BAD_OUT)/part_spares_east.def TOP_LAYOUT=$(BAD_OUT)/top_spares.def" \
	  "FAIL check-spares PART_LAYOUT=$(BAD_OUT)/part_spares_loose.def TOP_LAYOUT=$(BAD_OUT)/top_spares.def" \
	  "PASS check-decap PART_LAYOUT=$(BAD_OUT)/part_decap.def TOP_LAYOUT=$(BAD_OUT)/top_decap.def" \
	  "FAIL check-decap PART_LAYOUT=$(BAD_OUT)/part_decap_short.def TOP_LAYOUT=$(BAD_OUT)/top_decap.def" \
	  "PASS check-layers PART_LAYOUT=$(BAD_OUT)/part_routes.def TOP_LAYOUT=$(BAD_OUT)/top_routes.def" \
	  "FAIL check-layers PART_LAYOUT=$(BAD_OUT)/part_routes_high.def TOP_LAYOUT=$(BAD_OUT)/top_routes.def" \
	  "FAIL check-scan-shift PART_LAYOUT=$(BAD_OUT)/part_enable_cut.def" \
	  "FAIL check-scan-shift PART_LAYOUT=$(BAD_OUT)/part_chain_cut.def" \
	  "FAIL check-reset-state PART_GATES=$(BAD_OUT)/part_reset_cut.v" \
	  "FAIL check-gate-bench PART_GATES=$(BAD_OUT)/part_reset_cut.v" \
	  "FAIL check-flat-timing-dry DRY_PART_NETLIST=$(PART_GATES) DRY_TOP_NETLIST=$(BAD_OUT)/top_unlinked.v" \
	  "FAIL check-flat-timing PART_FINAL_NETLIST=$(BAD_OUT)/missing.v" \
	  "FAIL check-flat-timing PART_SPEF=$(BAD_OUT)/part_cut.spef" \
	  "FAIL check-flat-ir TOP_TAPS=$(BAD_OUT)/top_taps_short.txt" ; do \
	  set -- $$case; wanted=$$1; shift; \
	  number=$$((number + 1)); out=$(BAD_OUT)/case_$$number; \
	  if $(MAKE) --no-print-directory "$$@" CHECKS_OUT=$$out > $$out.log 2>&1; then got=PASS; else got=FAIL; fi; \
	  echo "bad inputs: case $$number, $$wanted expected, $$got from $$*"; grep '^CHECK' $$out.log | sed 's/^/bad inputs:   /' | cut -c1-240; \
	  [ $$got = $$wanted ] || failed="$$failed $$1"; \
	done; \
	echo "CHECK own_checks_bad $${failed:+FAIL}$${failed:-PASS} $${failed:-every check failed on its damaged input}$${failed:+ unexpected verdict from$$failed}"; \
	test -z "$$failed"

# Crossing and SRAM input registers reset synchronously
# The top's run reads the partition's netlist for the ports of its four instances.
SYNC_OUT = $(CHECKS_OUT)/sync_reset
TOP_FINAL_GATES ?= $(TOP_GATES)

check-sync-reset:
	$(call check_level,sync_reset,mbt_part,test -f $(PART_GATES) || { echo "FAIL mbt_part netlist $(PART_GATES) missing" > $(SYNC_OUT)/mbt_part.result; exit 0; }; \
	  python3 checks/sync_reset/check.py mbt_part $(PART_GATES) $(SYNC_OUT)/mbt_part.result)
	$(call check_level,sync_reset,mbt_top,test -f $(TOP_FINAL_GATES) || { echo "FAIL mbt_top netlist $(TOP_FINAL_GATES) missing" > $(SYNC_OUT)/mbt_top.result; exit 0; }; \
	  python3 checks/sync_reset/check.py mbt_top $(TOP_FINAL_GATES) $(SYNC_OUT)/mbt_top.result $(PART_GATES))
	$(call check_verdict,sync_reset,mbt_part mbt_top)

# Hold every reset high, which must pass, then damage one thing at a time, which must fail
# Each damaged copy starts from the held copy, so that it fails for its own damage alone.
check-sync-reset-bad:
	@mkdir -p $(BAD_OUT)
	sed 's/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(PART_GATES) > $(BAD_OUT)/part_reset_held.v
	sed 's/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(TOP_GATES) > $(BAD_OUT)/top_reset_held.v
	sed '/u_cfg.table_men\$$_/,/);/ s/RESET_B([^)]*)/RESET_B(rst_n)/' $(BAD_OUT)/part_reset_held.v > $(BAD_OUT)/part_async_table.v
	sed 's/\.A_DLY([^)]*)/.A_DLY()/' $(BAD_OUT)/part_reset_held.v > $(BAD_OUT)/part_open_pin.v
	sed '/u_regs.core_ready\$$_/,/);/ s/RESET_B([^)]*)/RESET_B(rst_n)/' $(BAD_OUT)/top_reset_held.v > $(BAD_OUT)/top_async_crossing.v
	sed '/u_axi_slave.s_axi_arready\$$_/,/);/ s/RESET_B([^)]*)/RESET_B(rst_n)/' $(BAD_OUT)/top_reset_held.v > $(BAD_OUT)/top_foreign_reset.v
	python3 checks/sync_reset/check.py mbt_part $(BAD_OUT)/part_reset_held.v $(BAD_OUT)/part_reset_held.result
	python3 checks/sync_reset/check.py mbt_top $(BAD_OUT)/top_reset_held.v $(BAD_OUT)/top_reset_held.result $(PART_GATES)
	! python3 checks/sync_reset/check.py mbt_part $(BAD_OUT)/part_async_table.v $(BAD_OUT)/part_async_table.result
	grep -q ' 1 with an asynchronous reset' $(BAD_OUT)/part_async_table.result
	! python3 checks/sync_reset/check.py mbt_part $(BAD_OUT)/part_open_pin.v $(BAD_OUT)/part_open_pin.result
	grep -q ' 0 with an asynchronous reset, 2 undriven' $(BAD_OUT)/part_open_pin.result
	! python3 checks/sync_reset/check.py mbt_top $(BAD_OUT)/top_async_crossing.v $(BAD_OUT)/top_async_crossing.result $(PART_GATES)
	grep -q '^FAIL .*; [0-9]* crossing registers, 1 with' $(BAD_OUT)/top_async_crossing.result
	! python3 checks/sync_reset/check.py mbt_top $(BAD_OUT)/top_foreign_reset.v $(BAD_OUT)/top_foreign_reset.result $(PART_GATES)
	grep -q ' 1 reset from another domain' $(BAD_OUT)/top_foreign_reset.result
	@echo "sync_reset: the held netlists pass and the damaged ones fail as they must"

# Hand-off views of both levels
# The checks read the folders that make views writes, and compare them with the layouts that sign-off judged.
HANDOFF ?= $(BUILD)/views
VIEW_CORNERS := slow fast typical
PART_JUDGED_GDS ?= $(BUILD)/mbt_part/final.gds
TOP_JUDGED_GDS ?= $(BUILD)/mbt_top/6_eco.gds
rc_corner_slow = slow_1p08V_125C
rc_corner_fast = fast_1p32V_m40C
rc_corner_typical = typ_1p20V_25C
kit_lib_slow = $(CELL_LIB_SLOW)
kit_lib_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
kit_lib_typical = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_corner_slow = slow_1p08V_125C
sram_corner_fast = fast_1p32V_m55C
sram_corner_typical = typ_1p20V_25C
view_spef = $(HANDOFF)/$(1)/$(1)_$(rc_corner_$(2)).spef
view_libs_mbt_part = $(kit_lib_$(1)) $(PLATFORM_DIR)/lib/$(PART_SRAM)_$(sram_corner_$(1)).lib
view_libs_mbt_top = $(kit_lib_$(1)) $(PLATFORM_DIR)/lib/$(TOP_SRAM)_$(sram_corner_$(1)).lib $(HANDOFF)/mbt_part/mbt_part_$(1).lib
view_clocks_mbt_part_func = clk=7.518
view_clocks_mbt_part_shift = clk=40
view_clocks_mbt_part_bist = clk=7.518
view_clocks_mbt_top_func = aclk=15.036 clk=7.518 tck=40
view_clocks_mbt_top_shift = aclk=40 clk=40 tck=40
view_clocks_mbt_top_bist = aclk=15.036 clk=7.518 tck=40
.PHONY: check-views check-views-gds check-views-lef check-views-sdc check-views-liberty check-views-top-model check-views-bad

check-views: check-views-gds check-views-lef check-views-sdc check-views-liberty check-views-top-model

# Hand-off GDS, the very file that DRC and LVS judged
define view_gds
	@mkdir -p $(CHECKS_OUT)/views_gds
	@handoff=$$(sha256sum < $(HANDOFF)/$(1)/$(1).gds 2>/dev/null | cut -c1-16); judged=$$(sha256sum < $(2) 2>/dev/null | cut -c1-16); \
	if [ ! -s $(HANDOFF)/$(1)/$(1).gds ] || [ ! -s $(2) ]; then echo "FAIL $(1) $(HANDOFF)/$(1)/$(1).gds or $(2) missing"; \
	elif [ "$$handoff" = "$$judged" ]; then echo "PASS $(1) sha256 $$handoff, the same as $(2)"; \
	else echo "FAIL $(1) sha256 $$handoff, $(2) has $$judged"; fi > $(CHECKS_OUT)/views_gds/$(1).result
	@echo "views_gds: $$(cat $(CHECKS_OUT)/views_gds/$(1).result)"
endef
check-views-gds:
	$(call view_gds,mbt_part,$(PART_JUDGED_GDS))
	$(call view_gds,mbt_top,$(TOP_JUDGED_GDS))
	$(call check_verdict,views_gds,mbt_part mbt_top)

# Abstract pins against the routed netlist's ports
check-views-lef:
	$(call check_level,views_lef,mbt_part,python3 checks/views/lef_pins.py $(CHECKS_OUT)/views_lef/mbt_part.result mbt_part \
	  $(HANDOFF)/mbt_part/mbt_part.lef $(HANDOFF)/mbt_part/mbt_part.v)
	$(call check_level,views_lef,mbt_top,python3 checks/views/lef_pins.py $(CHECKS_OUT)/views_lef/mbt_top.result mbt_top \
	  $(HANDOFF)/mbt_top/mbt_top.lef $(HANDOFF)/mbt_top/mbt_top.v)
	$(call check_verdict,views_lef,mbt_part mbt_top)

# Hand-off constraints read back in a fresh session with only the netlist and Liberty, at every corner
view_sdc_runs = $(foreach level,mbt_part mbt_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(level)_$(mode)_$(corner))))
define view_sdc_run
	rm -f $(CHECKS_OUT)/views_sdc/$(1)_$(2)_$(3).result; \
	VIEW_LEVEL=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc VIEW_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  VIEW_LIBS="$(call view_libs_$(1),$(3))" VIEW_CLOCKS="$(view_clocks_$(1)_$(2))" RESULT=$(CHECKS_OUT)/views_sdc/$(1)_$(2)_$(3).result \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT) -threads $(CHECK_THREADS) checks/views/read_sdc.tcl > $(CHECKS_OUT)/views_sdc/$(1)_$(2)_$(3).log 2>&1; \
	grep '^views_sdc:' $(CHECKS_OUT)/views_sdc/$(1)_$(2)_$(3).log || true

endef
check-views-sdc:
	@mkdir -p $(CHECKS_OUT)/views_sdc
	$(foreach level,mbt_part mbt_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_sdc_run,$(level),$(mode),$(corner)))))
	$(call check_verdict,views_sdc,$(view_sdc_runs))

# The partition's timing models in the top against flat timing
# Each corner times the top twice with the hand-off constraints: flat over the partition's routed netlist, and with
# the partition's model, both on the hand-off extraction of that corner, from which the model was written. Reading
# the flow's nominal extraction in the flat session instead put the two up to 150 ps apart. Every port and every top pin on
# a net into a partition must read the same setup and hold slack within the limits below. The model and the flat
# netlist differ in the slews at the partition's pins and in where the derates apply, which moved single pins by up
# to 41 ps on the signed-off layouts, while a view of the wrong corner moves clock-to-output by hundreds.
VIEWS_OPTIMISM ?= 0.04
VIEWS_PESSIMISM ?= 0.1
VIEWS_LIBERTY_MODES ?= func shift
# Pins whose hold paths the sessions' logs report in full, flat and through the model, to explain a comparison
VIEWS_REPORT_PINS ?=
views_liberty_runs = $(foreach mode,$(VIEWS_LIBERTY_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
define views_liberty_session
	TIMING_VIEW=$(1) TIMING_CORNER=$(3) TIMING_MODE=$(2) DUMP=$(CHECKS_OUT)/views_liberty/$(2)_$(3)_$(1).txt \
	  TIMING_SDC=$(HANDOFF)/mbt_top/mbt_top_$(2).sdc TIMING_TOP=mbt_top THREADS=$(CHECK_THREADS) VIEWS_REPORT_PINS='$(VIEWS_REPORT_PINS)' \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT) checks/views/liberty.tcl > $(CHECKS_OUT)/views_liberty/$(2)_$(3)_$(1).log 2>&1; \
	  grep '^views_liberty:' $(CHECKS_OUT)/views_liberty/$(2)_$(3)_$(1).log || true
endef
define views_liberty_run
	rm -f $(CHECKS_OUT)/views_liberty/$(1)_$(2)_*.txt $(CHECKS_OUT)/views_liberty/$(1)_$(2).result; \
	TIMING_LIBS="$(call view_libs_mbt_part,$(2)) $(PLATFORM_DIR)/lib/$(TOP_SRAM)_$(sram_corner_$(2)).lib" \
	  TIMING_NETLISTS="$(HANDOFF)/mbt_part/mbt_part.v $(HANDOFF)/mbt_top/mbt_top.v" TIMING_SPEFS=$(call view_spef,mbt_top,$(2)) \
	  PART_SPEF=$(call view_spef,mbt_part,$(2)) $(call views_liberty_session,flat,$(1),$(2)); \
	TIMING_LIBS="$(call view_libs_mbt_top,$(2))" TIMING_NETLISTS=$(HANDOFF)/mbt_top/mbt_top.v \
	  TIMING_SPEFS=$(call view_spef,mbt_top,$(2)) PART_SPEF= $(call views_liberty_session,partition_model,$(1),$(2)); \
	python3 checks/views/compare_slack.py $(CHECKS_OUT)/views_liberty/$(1)_$(2).result "partition $(1) $(2)" \
	  $(CHECKS_OUT)/views_liberty/$(1)_$(2)_flat.txt $(CHECKS_OUT)/views_liberty/$(1)_$(2)_partition_model.txt \
	  $(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM) || true

endef
check-views-liberty:
	@mkdir -p $(CHECKS_OUT)/views_liberty
	$(foreach mode,$(VIEWS_LIBERTY_MODES),$(foreach corner,$(VIEW_CORNERS),$(call views_liberty_run,$(mode),$(corner))))
	$(call check_verdict,views_liberty,$(views_liberty_runs))

# The top's timing models against flat timing
# Each mode and corner times the block twice with its hand-off constraints: flat over the top's and the partition's
# netlists, on both levels' hand-off extraction of that corner, from which the models were written,
# and as the top's model alone, inside a wrapper that brings every port out under its own name. Every port must read
# the same setup and hold slack within the limits above. top_model.tcl gives the changes that both sessions make to
# the constraints. A functional model timed in shift mode leaves the scan outputs without a path.
VIEWS_TOP_MODEL_MODES ?= func shift
VIEWS_TOP_MODEL_INTEGRATOR ?= 0
TOP_MODEL_OUT = $(CHECKS_OUT)/views_top_model
top_model_lib_func = $(HANDOFF)/mbt_top/mbt_top_$(1).lib
top_model_lib_shift = $(HANDOFF)/mbt_top/mbt_top_shift_$(1).lib
views_top_model_runs = $(foreach mode,$(VIEWS_TOP_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
define views_top_model_session
	TIMING_VIEW=$(1) TIMING_CORNER=$(3) TIMING_MODE=$(2) DUMP=$(TOP_MODEL_OUT)/$(2)_$(3)_$(1).txt \
	  TIMING_SDC=$(HANDOFF)/mbt_top/mbt_top_$(2).sdc TOP_MODEL_INTEGRATOR=$(VIEWS_TOP_MODEL_INTEGRATOR) THREADS=$(CHECK_THREADS) \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT) checks/views/top_model.tcl > $(TOP_MODEL_OUT)/$(2)_$(3)_$(1).log 2>&1; \
	  grep '^views_top_model:' $(TOP_MODEL_OUT)/$(2)_$(3)_$(1).log || true
endef
define views_top_model_run
	rm -f $(TOP_MODEL_OUT)/$(1)_$(2)_*.txt $(TOP_MODEL_OUT)/$(1)_$(2).result; \
	TIMING_TOP=mbt_top TIMING_LIBS="$(call view_libs_mbt_part,$(2)) $(PLATFORM_DIR)/lib/$(TOP_SRAM)_$(sram_corner_$(2)).lib" \
	  TIMING_NETLISTS="$(HANDOFF)/mbt_part/mbt_part.v $(HANDOFF)/mbt_top/mbt_top.v" TOP_SPEF=$(call view_spef,mbt_top,$(2)) \
	  PART_SPEF=$(call view_spef,mbt_part,$(2)) $(call views_top_model_session,flat,$(1),$(2)); \
	TIMING_TOP=mbt_top_wrapper TIMING_LIBS="$(kit_lib_$(2)) $(call top_model_lib_$(1),$(2))" \
	  TIMING_NETLISTS=$(TOP_MODEL_OUT)/wrapper.v TOP_SPEF= PART_SPEF= $(call views_top_model_session,top_model,$(1),$(2)); \
	python3 checks/views/compare_slack.py $(TOP_MODEL_OUT)/$(1)_$(2).result "top model $(1) $(2)" \
	  $(TOP_MODEL_OUT)/$(1)_$(2)_flat.txt $(TOP_MODEL_OUT)/$(1)_$(2)_top_model.txt \
	  $(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM) views_top_model || true

endef
check-views-top-model:
	@mkdir -p $(TOP_MODEL_OUT)
	rm -f $(TOP_MODEL_OUT)/wrapper.v
	python3 checks/views/wrapper.py $(HANDOFF)/mbt_top/mbt_top.v mbt_top mbt_top_wrapper $(TOP_MODEL_OUT)/wrapper.v || true
	$(foreach mode,$(VIEWS_TOP_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(call views_top_model_run,$(mode),$(corner))))
	$(call check_verdict,views_top_model,$(views_top_model_runs))

# Every hand-off check on a damaged copy of the views
# Each case links a copy of the hand-off folders, damages one file, and the check must then fail.
VIEWS_BAD = $(CHECKS_OUT)/views_bad
define link_handoff
	rm -rf $(VIEWS_BAD)/$(1) && mkdir -p $(VIEWS_BAD)/$(1)/mbt_part $(VIEWS_BAD)/$(1)/mbt_top
	for level in mbt_part mbt_top; do for file in $(abspath $(HANDOFF))/$$level/*; do ln -s $$file $(VIEWS_BAD)/$(1)/$$level/; done; done
endef
check-views-bad:
	@mkdir -p $(VIEWS_BAD)
	{ cat $(PART_JUDGED_GDS); printf x; } > $(VIEWS_BAD)/part_changed.gds
	$(call link_handoff,lef)
	rm $(VIEWS_BAD)/lef/mbt_part/mbt_part.lef
	sed 's/^\(  PIN\|  END\) cfg_req$$/\1 cfg_request/' $(HANDOFF)/mbt_part/mbt_part.lef > $(VIEWS_BAD)/lef/mbt_part/mbt_part.lef
	$(call link_handoff,source)
	rm $(VIEWS_BAD)/source/mbt_top/mbt_top_func.sdc
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/mbt_top/mbt_top_func.sdc; } > $(VIEWS_BAD)/source/mbt_top/mbt_top_func.sdc
	$(call link_handoff,unmatched)
	rm $(VIEWS_BAD)/unmatched/mbt_part/mbt_part_shift.sdc
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/' $(HANDOFF)/mbt_part/mbt_part_shift.sdc \
	  > $(VIEWS_BAD)/unmatched/mbt_part/mbt_part_shift.sdc
	$(call link_handoff,corner)
	rm $(VIEWS_BAD)/corner/mbt_part/mbt_part_fast.lib
	sed 's/library *( *mbt_part_slow *)/library (mbt_part_fast)/' $(HANDOFF)/mbt_part/mbt_part_slow.lib > $(VIEWS_BAD)/corner/mbt_part/mbt_part_fast.lib
	$(call link_handoff,top_corner)
	rm $(VIEWS_BAD)/top_corner/mbt_top/mbt_top_slow.lib
	sed 's/library *( *mbt_top_fast *)/library (mbt_top_slow)/' $(HANDOFF)/mbt_top/mbt_top_fast.lib > $(VIEWS_BAD)/top_corner/mbt_top/mbt_top_slow.lib
	$(call link_handoff,top_mode)
	rm $(VIEWS_BAD)/top_mode/mbt_top/mbt_top_shift_slow.lib
	sed 's/library *( *mbt_top_slow *)/library (mbt_top_shift_slow)/' $(HANDOFF)/mbt_top/mbt_top_slow.lib > $(VIEWS_BAD)/top_mode/mbt_top/mbt_top_shift_slow.lib
	@failed=; number=0; \
	for case in \
	  "check-views-gds PART_JUDGED_GDS=$(VIEWS_BAD)/part_changed.gds" \
	  "check-views-lef HANDOFF=$(VIEWS_BAD)/lef" \
	  "check-views-sdc HANDOFF=$(VIEWS_BAD)/source VIEW_CORNERS=slow" \
	  "check-views-sdc HANDOFF=$(VIEWS_BAD)/unmatched VIEW_CORNERS=slow" \
	  "check-views-liberty HANDOFF=$(VIEWS_BAD)/corner VIEWS_LIBERTY_MODES=func VIEW_CORNERS=fast" \
	  "check-views-top-model HANDOFF=$(VIEWS_BAD)/top_corner VIEWS_TOP_MODEL_MODES=func VIEW_CORNERS=slow" \
	  "check-views-top-model HANDOFF=$(VIEWS_BAD)/top_mode VIEWS_TOP_MODEL_MODES=shift VIEW_CORNERS=slow" ; do \
	  number=$$((number + 1)); out=$(VIEWS_BAD)/case_$$number; \
	  if $(MAKE) --no-print-directory $$case CHECKS_OUT=$$out > $$out.log 2>&1; then got=PASS; else got=FAIL; fi; \
	  echo "bad views: case $$number, FAIL expected, $$got from $$case"; grep '^CHECK' $$out.log | sed 's/^/bad views:   /' | cut -c1-300; \
	  [ $$got = FAIL ] || failed="$$failed $$number"; \
	done; \
	echo "CHECK views_bad $${failed:+FAIL}$${failed:-PASS} $${failed:-every view check failed on its damaged copy}$${failed:+ passed on damaged case$$failed}"; \
	test -z "$$failed"
