# BIST status ECO

ECO1_BUILD = $(BUILD)/eco
ECO1_TREE = $(ECO1_BUILD)/tree
ECO1_RELEASE = $(ECO1_BUILD)/release
ECO1_RTL_PATCH := eco/bist_status_rtl.patch
ECO1_BENCH_PATCH := eco/bist_status_bench.patch
ECO1_SOURCES := rtl tb tests model
ECO1_STEP := test=bist_tck_stopped
ECO1_STEP_LOG := build/tb/verilator-$(ECO1_STEP).log

.PHONY: eco-tree eco-bench

# Copy the committed sources into a folder and apply patches to it
# Fuzz is refused, so that a patch that has drifted from the tree fails here rather than landing elsewhere.
define eco1_copy
	rm -rf $(1)
	mkdir -p $(1)
	git archive HEAD $(ECO1_SOURCES) | tar -x -C $(1)
	@for patch_file in $(2); do \
	  echo "eco: applying $$patch_file to $(1)"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch_file \
	    || { echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
endef

# Run bench entries in a copied tree
ECO1_SIM = $(MAKE) --no-print-directory -C $(1) -f tests/tests.mk TB_THREADS=$(THREADS) $(2) sim-verilator

# The tree is made again only when a patch or a committed source changes
$(ECO1_BUILD)/tree.inputs: FORCE
	$(call record_inputs,$(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH),$(foreach dir,$(ECO1_SOURCES),$(shell git rev-parse HEAD:$(dir))))

$(ECO1_TREE)/applied: $(ECO1_BUILD)/tree.inputs
	$(call eco1_copy,$(ECO1_TREE),$(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH))
	touch $@

eco-tree: $(ECO1_TREE)/applied

# Show the fault on the release RTL, then pass the new step and every run on the patched RTL
eco-bench: eco-tree
	$(call eco1_copy,$(ECO1_RELEASE),$(ECO1_BENCH_PATCH))
	@echo "eco: new step on the release RTL, which must fail"
	@if $(call ECO1_SIM,$(ECO1_RELEASE),TB_RUNS=$(ECO1_STEP)); then \
	  echo "eco: FAIL, the release RTL passed $(ECO1_STEP)"; exit 1; fi
	@grep -q '^BENCH FAIL' $(ECO1_RELEASE)/$(ECO1_STEP_LOG) \
	  && grep -q 'BIST_STATUS after tck restarts: expected' $(ECO1_RELEASE)/$(ECO1_STEP_LOG) \
	  || { echo "eco: FAIL, the release RTL did not fail on the status read after tck restarts"; exit 1; }
	@echo "eco: release RTL fails as expected:"
	@grep -m 1 'BIST_STATUS after tck restarts' $(ECO1_RELEASE)/$(ECO1_STEP_LOG)
	@echo "eco: new step on the patched RTL, which must pass"
	@$(call ECO1_SIM,$(ECO1_TREE),TB_RUNS=$(ECO1_STEP)) || { echo "eco: FAIL, the patched RTL failed $(ECO1_STEP)"; exit 1; }
	@grep 'after tck restarts' $(ECO1_TREE)/$(ECO1_STEP_LOG)
	@echo "eco: every run on the patched RTL"
	@$(call ECO1_SIM,$(ECO1_TREE),) || { echo "eco: FAIL, a run failed on the patched RTL"; exit 1; }
	@echo "eco: PASS, the release RTL fails $(ECO1_STEP) and the patched RTL passes every run"

# Patched RTL, synthesized as the reference of the ECO's equivalence checks
# It is synthesized like the release top, around the released partition's views, and is never laid out.
ECO1_TOP_RTL = $(wildcard $(ECO1_TREE)/rtl/common/*.sv) $(wildcard $(ECO1_TREE)/rtl/top/*.sv) $(wildcard $(ECO1_TREE)/rtl/part/*.sv)
ECO1_TOP = $(ECO1_BUILD)/mbt_top
ECO1_CHANGE := eco/bist_status_change.tcl

.PHONY: eco-synth eco-layout eco-signoff eco-all eco-check-views eco-release

eco-synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.v: $(ECO1_TREE)/applied $(PART)/mbt_part.lef tools/synth.tcl
	SYNTH_TOP=mbt_top SYNTH_OUT=$(ECO1_BUILD)/synth.v SYNTH_SOURCES="$(ECO1_TOP_RTL)" SYNTH_SDC=constraints/mbt_top_func.sdc \
	SYNTH_PARAMETERS="" SYNTH_BLACKBOXES=mbt_part SIGNOFF_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(PLATFORM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(PART)/mbt_part_slow.lib" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" \
	$(SYNTHESIZE) > $(ECO1_BUILD)/synth.log 2>&1 || { tail -n 30 $(ECO1_BUILD)/synth.log; exit 1; }
	@grep -E '^(synthesis|wns|tns)' $(ECO1_BUILD)/synth.log

# The change on the released top's 6_eco layout, in spare cells and metal
# The released layout must exist (make signoff); this stage only reads it, and writes the patched layout under the
# same stage name into its own folder. The change opens the touched nets, the router's session routes them with
# every other wire held, their wires go back into the opened layout, and the last session fills the metal again.
ECO1_LAYOUT_ENV = LEVEL=mbt_top BUILD_DIR=$(ECO1_TOP) PARTITION_DIR=$(PART) RELEASE_DIR=$(TOP)

$(ECO1_TOP)/6_eco.inputs: FORCE
	@test -s $(TOP)/6_eco.odb || { echo "eco: no released layout in $(TOP), run make signoff first"; exit 1; }
	$(call record_inputs,$(TOP)/6_eco.odb $(TOP)/fill.json flow/functional_eco.tcl flow/eco_route.tcl flow/eco_splice.py \
	  flow/eco_finish.tcl $(ECO1_CHANGE) $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/closing.tcl,)

$(ECO1_TOP)/eco_open.def: $(ECO1_TOP)/6_eco.inputs
	$(call run_layout,flow/functional_eco.tcl,$(ECO1_TOP)/eco.log,$(ECO1_LAYOUT_ENV) ECO_CHANGE=$(ECO1_CHANGE))

$(ECO1_TOP)/eco_routed.def: $(ECO1_TOP)/eco_open.def
	$(call run_layout,flow/eco_route.tcl,$(ECO1_TOP)/eco_route.log,$(ECO1_LAYOUT_ENV))

$(ECO1_TOP)/eco_spliced.def: $(ECO1_TOP)/eco_routed.def
	ECO_OPEN=$(ECO1_TOP)/eco_open.def ECO_ROUTED=$< ECO_TOUCHED=$(ECO1_TOP)/eco_touched.txt ECO_SPLICED=$@ \
	  $(PYTHON_EXE) flow/eco_splice.py

$(ECO1_TOP)/6_eco.odb: $(ECO1_TOP)/eco_spliced.def
	$(call run_layout,flow/eco_finish.tcl,$(ECO1_TOP)/eco_finish.log,$(ECO1_LAYOUT_ENV))

$(ECO1_TOP)/6_eco.gds: $(ECO1_TOP)/6_eco.odb $(PART)/final.gds
	GDS_DESIGN=mbt_top GDS_DEF=$(ECO1_TOP)/6_eco.def GDS_OUT=$@ \
	GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" \
	GDS_FILES="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(TOP_SRAM).gds $(PART)/final.gds" \
	$(PYTHON_EXE) flow/gds.py > $(ECO1_TOP)/6_eco.gds.log 2>&1 || { tail -n 30 $(ECO1_TOP)/6_eco.gds.log; exit 1; }
	@cat $(ECO1_TOP)/6_eco.gds.log

eco-layout: $(ECO1_TOP)/6_eco.gds

# The ECO's own sign-off, with the partition as a black box on its release run
eco-signoff: eco-synth eco-layout
	test -s $(SIGNOFF_OUT)/mbt_part/report.json || { echo "eco: no partition run in $(SIGNOFF_OUT)/mbt_part, run make release first"; exit 1; }
	signoff run signoff/mbt_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The ECO's release run, on the layout of the last eco-signoff, whose --record run must be committed first
eco-release:
	test -s $(ECO1_TOP)/6_eco.gds || { echo "eco: no ECO layout in $(ECO1_TOP), run make eco-all first"; exit 1; }
	test -s $(SIGNOFF_OUT)/mbt_part/report.json || { echo "eco: no partition run in $(SIGNOFF_OUT)/mbt_part, run make release first"; exit 1; }
	signoff run signoff/mbt_top_eco.toml -j $(SIGNOFF_JOBS) --release

eco-all: eco-bench eco-signoff eco-checks eco-views eco-check-views

# The project's checks on the patched layout
# Scan shift through every chain, the reset state, the synchronous reset of the crossing registers, flat timing of
# both levels with the flow's extraction of the patched top, and the gate-level bench of the patched copy:
# bist_tck_stopped and the end of bist_stopped park tck across a failing run. A planted stuck cell needs the
# project's SRAM models, which make sram-model holds to the kit's, in place of the kit's own.
ECO1_CHECKS = $(ECO1_BUILD)/checks
ECO1_CHECK_OPTIONS = CHECKS_OUT=$(ECO1_CHECKS) CHECK_STAGE=final TOP_LAYOUT=$(ECO1_TOP)/6_eco.def TOP_GATES=$(ECO1_TOP)/6_eco.v \
  TOP_FINAL_GATES=$(ECO1_TOP)/6_eco.v PART_GATES=$(PART)/final.v TOP_FINAL_NETLIST=$(ECO1_TOP)/6_eco.v TOP_SPEF=$(ECO1_TOP)/6_eco.spef

$(ECO1_BUILD)/gate_bench.f: $(ECO1_TREE)/applied checks/gate_bench/files.f eco/eco.mk
	sed -e 's#^model/#$(ECO1_TREE)/model/#' -e 's#^tb/#$(ECO1_TREE)/tb/#' -e '/sg13g2_sram\/verilog/d' checks/gate_bench/files.f > $@
	echo $(ECO1_TREE)/tb/sram/mbt_sram_models.sv >> $@

eco-checks: eco-layout $(ECO1_BUILD)/gate_bench.f
	@failed=; \
	for check in check-scan-shift check-reset-state check-sync-reset check-flat-timing; do \
	  $(MAKE) --no-print-directory $$check $(ECO1_CHECK_OPTIONS) || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory check-gate-bench $(ECO1_CHECK_OPTIONS) GATE_FILES=$(ECO1_BUILD)/gate_bench.f \
	  GATE_RUNS="bist_tck_stopped bist_stopped bist_tracking workload" || failed="$$failed check-gate-bench"; \
	echo "eco checks failed:$${failed:- none}"; \
	test -z "$$failed"

# Hand-off views of the patched top
# The sign-off extraction of the patched layout, the timing models of func and shift mode at each corner written as
# for the release, and the abstract, GDS, netlist and parasitics beside them. The partition's views are unchanged.
ECO1_VIEWS = $(BUILD)/views_eco/mbt_top
ECO1_EXTRACTION = $(SIGNOFF_OUT)/eco1_extraction
ECO1_SPEFS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(ECO1_EXTRACTION)/parasitics/$(corner).spef)
eco1_view = $(call run_layout,flow/mbt_top/views.tcl,$(ECO1_TOP)/views_$(1)_$(2).log,MODE=$(1) CORNER=$(2) BUILD_DIR=$(ECO1_TOP) \
  PARTITION_DIR=$(PART) VIEW_SPEF=$(3))

eco-views: eco-synth eco-layout
	signoff run signoff/mbt_top_eco.toml -j $(THREADS) --only parasitics --out $(ECO1_EXTRACTION) > $(ECO1_TOP)/extraction.log 2>&1 || \
	  { tail -n 30 $(ECO1_TOP)/extraction.log; exit 1; }
	for spef in $(ECO1_SPEFS); do test -s $$spef || { echo "eco: no sign-off extraction $$spef"; exit 1; }; done
	$(call eco1_view,func,slow,$(word 1,$(ECO1_SPEFS)))
	$(call eco1_view,func,fast,$(word 2,$(ECO1_SPEFS)))
	$(call eco1_view,func,typical,$(word 3,$(ECO1_SPEFS)))
	$(call eco1_view,shift,slow,$(word 1,$(ECO1_SPEFS)))
	$(call eco1_view,shift,fast,$(word 2,$(ECO1_SPEFS)))
	$(call eco1_view,shift,typical,$(word 3,$(ECO1_SPEFS)))
	rm -rf $(ECO1_VIEWS) && mkdir -p $(ECO1_VIEWS)
	for mode in $(VIEW_MODES); do \
	  LEVEL=mbt_top BUILD_DIR=$(ECO1_TOP) PARTITION_DIR=$(PART) LAYOUT_NAME=6_eco MODE=$$mode SDC_OUT=$(ECO1_VIEWS)/mbt_top_$$mode.sdc \
	    $(LAYOUT) flow/views_sdc.tcl > $(ECO1_TOP)/views_$$mode.sdc.log 2>&1 || { tail -n 30 $(ECO1_TOP)/views_$$mode.sdc.log; exit 1; }; \
	  grep '^flow: wrote' $(ECO1_TOP)/views_$$mode.sdc.log; \
	done
	cp $(ECO1_TOP)/6_eco.gds $(ECO1_VIEWS)/mbt_top.gds
	cp $(ECO1_TOP)/6_eco.v $(ECO1_VIEWS)/mbt_top.v
	cp $(ECO1_TOP)/mbt_top.lef $(ECO1_TOP)/mbt_top_*.lib $(ECO1_VIEWS)/
	for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	  cp $(ECO1_EXTRACTION)/parasitics/$$corner.spef $(ECO1_VIEWS)/mbt_top_$$corner.spef; done
	cd $(ECO1_VIEWS) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	@echo "eco: wrote $(ECO1_VIEWS)"

# The ECO's hand-off views held to the view checks, beside the partition's release views
ECO1_HANDOFF = $(ECO1_BUILD)/handoff

eco-check-views:
	@test -s $(ECO1_VIEWS)/SHA256SUMS -a -s $(VIEWS)/mbt_part/SHA256SUMS || { echo "eco: run make views and make eco-views first"; exit 1; }
	rm -rf $(ECO1_HANDOFF) && mkdir -p $(ECO1_HANDOFF)
	ln -s $(abspath $(VIEWS)/mbt_part) $(ECO1_HANDOFF)/mbt_part
	ln -s $(abspath $(ECO1_VIEWS)) $(ECO1_HANDOFF)/mbt_top
	$(MAKE) --no-print-directory check-views HANDOFF=$(ECO1_HANDOFF) TOP_JUDGED_GDS=$(ECO1_TOP)/6_eco.gds CHECKS_OUT=$(ECO1_CHECKS)/views
