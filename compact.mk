# Compact top: Release 1.1's function on Release 1.0's partition, in a narrower strip

COMPACT = $(BUILD)/compact
COMPACT_PLAN := flow/compact/plan.tcl
COMPACT_NETLIST = $(ECO1_BUILD)/synth.v
COMPACT_FLOW := $(TOP_FLOW) $(COMPACT_PLAN) flow/compact/floorplan.tcl flow/compact/bands.tcl
# Trial settings, empty for the derivative itself
COMPACT_STRIP ?=
COMPACT_DENSITY ?=
COMPACT_ORIENTATIONS ?=
COMPACT_PLACE_OPTIONS ?=
COMPACT_REGIONS ?=
COMPACT_SRAMS ?=
COMPACT_TRIAL = $(COMPACT_STRIP) $(COMPACT_DENSITY) $(COMPACT_ORIENTATIONS) $(COMPACT_PLACE_OPTIONS) $(COMPACT_REGIONS) $(COMPACT_SRAMS)
COMPACT_ENV = TOP_PLAN=$(COMPACT_PLAN) COMPACT_STRIP="$(COMPACT_STRIP)" COMPACT_DENSITY="$(COMPACT_DENSITY)" \
  COMPACT_ORIENTATIONS="$(COMPACT_ORIENTATIONS)" COMPACT_PLACE_OPTIONS="$(COMPACT_PLACE_OPTIONS)" COMPACT_REGIONS="$(COMPACT_REGIONS)" COMPACT_SRAMS="$(COMPACT_SRAMS)" BUILD_DIR=$(COMPACT) PARTITION_DIR=$(PART)

.PHONY: compact compact-place compact-grt

compact: $(COMPACT)/final.gds
compact-place: $(COMPACT)/2_place.odb
compact-grt: $(COMPACT)/4_1_grt.odb

# Floorplan, power grid and scan flops, from the patched RTL's netlist
$(COMPACT)/1_floorplan.inputs: FORCE | $(COMPACT_NETLIST)
	$(call record_inputs,$(COMPACT_NETLIST) $(TOP_SDC) $(TOP_VIEWS) $(COMPACT_FLOW),$(COMPACT_TRIAL))

$(COMPACT)/1_floorplan.odb: $(COMPACT)/1_floorplan.inputs
	$(call run_layout,flow/compact/floorplan.tcl,$(COMPACT)/1_floorplan.log,$(COMPACT_ENV) NETLIST=$(COMPACT_NETLIST))

# Global placement and scan stitching
$(COMPACT)/2_1_global.inputs: FORCE | $(COMPACT)/1_floorplan.odb
	$(call record_inputs,$(COMPACT)/1_floorplan.odb $(TOP_SDC) $(TOP_VIEWS) $(COMPACT_FLOW),$(COMPACT_TRIAL))

$(COMPACT)/2_1_global.odb: $(COMPACT)/2_1_global.inputs
	$(call run_layout,flow/mbt_top/global_place.tcl,$(COMPACT)/2_1_global.log,$(COMPACT_ENV))

# Legal placement with repairs
$(COMPACT)/2_place.inputs: FORCE | $(COMPACT)/2_1_global.odb
	$(call record_inputs,$(COMPACT)/2_1_global.odb $(TOP_SDC) $(TOP_VIEWS) $(COMPACT_FLOW),$(COMPACT_TRIAL))

$(COMPACT)/2_place.odb: $(COMPACT)/2_place.inputs
	$(call run_layout,flow/mbt_top/place.tcl,$(COMPACT)/2_place.log,$(COMPACT_ENV))

# Stages from spares to the filled layout
$(eval $(call closing_stages,$(COMPACT),$(TOP_SDC) $(TOP_VIEWS) $(COMPACT_FLOW) flow/mbt_top/closing.tcl,LEVEL=mbt_top $(COMPACT_ENV)))

$(COMPACT)/final.inputs: | $(COMPACT)/fill.json

$(COMPACT)/fill.json: $(TOP)/fill.json
	@mkdir -p $(@D)
	cp $< $@

# Merged GDS with the partitions' own
$(COMPACT)/final.gds.inputs: | $(PART)/final.gds
$(eval $(call merge_gds,$(COMPACT),mbt_top,$(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef,$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(TOP_SRAM).gds $(PART)/final.gds))

# Sign-off ECO stage on the sign-off extraction of the routed layout
# As for the release, the stage buffers ports and repairs timing and capacitance on the extracted wires, routes the
# touched nets, fills again and merges its own GDS.
COMPACT_EXTRACTION = $(SIGNOFF_OUT)/mbt_top_compact_extraction
COMPACT_ECO_PARASITICS = $(COMPACT_EXTRACTION)/parasitics

.PHONY: compact-eco compact-signoff compact-release compact-views compact-check-views compact-checks compact-all \
  compact-check-floorplan compact-drc-extra

$(COMPACT)/extraction.inputs: FORCE | $(COMPACT)/final.gds
	$(call record_inputs,$(COMPACT)/final.def $(COMPACT)/final.gds $(PART)/final.gds signoff/mbt_top_compact.toml \
	  signoff/mbt_top_compact_base.toml,)

$(COMPACT)/extraction.done: $(COMPACT)/extraction.inputs
	signoff run signoff/mbt_top_compact.toml -j $(SIGNOFF_JOBS) --only parasitics -D layout=final --out $(COMPACT_EXTRACTION) \
	  > $(COMPACT)/extraction.log 2>&1 || { tail -n 30 $(COMPACT)/extraction.log; exit 1; }
	for spef in $(COMPACT_ECO_PARASITICS)/slow_1p08V_125C.spef $(COMPACT_ECO_PARASITICS)/fast_1p32V_m40C.spef; do \
	  test -s $$spef || { echo "compact: no sign-off extraction $$spef"; exit 1; }; \
	  sed '/^\*DATE/d' $$spef | sha256sum | sed "s|-|$$(basename $$spef)|"; \
	done > $@

$(COMPACT)/6_eco.inputs: FORCE | $(COMPACT)/extraction.done
	$(call record_inputs,$(COMPACT)/5_2_eco.odb $(COMPACT)/fill.json $(COMPACT)/extraction.done $(TOP_SDC) $(TOP_VIEWS) \
	  $(COMPACT_FLOW) $(ECO_FLOW),$(COMPACT_TRIAL))

$(COMPACT)/6_eco.odb: $(COMPACT)/6_eco.inputs
	$(call run_layout,flow/signoff_eco.tcl,$(COMPACT)/6_eco.log,LEVEL=mbt_top $(COMPACT_ENV) ECO_PARASITICS=$(COMPACT_ECO_PARASITICS))

$(COMPACT)/6_eco.gds: $(COMPACT)/6_eco.odb $(PART)/final.gds
	GDS_DESIGN=mbt_top GDS_DEF=$(COMPACT)/6_eco.def GDS_OUT=$@ \
	GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" \
	GDS_FILES="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(TOP_SRAM).gds $(PART)/final.gds" \
	$(PYTHON_EXE) flow/gds.py > $(COMPACT)/6_eco.gds.log 2>&1 || { tail -n 30 $(COMPACT)/6_eco.gds.log; exit 1; }
	@cat $(COMPACT)/6_eco.gds.log

compact-eco: $(COMPACT)/6_eco.gds

# Whole sign-off runs, with the partition as a black box on its release run
# SIGNOFF_FLAGS gives --record; the release run reads the layout that the last compact-signoff judged.
compact-signoff: eco-synth compact-eco
	test -s $(SIGNOFF_OUT)/mbt_part/report.json || { echo "compact: no partition run in $(SIGNOFF_OUT)/mbt_part, run make release first"; exit 1; }
	signoff run signoff/mbt_top_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

compact-release:
	test -s $(COMPACT)/6_eco.gds || { echo "compact: no layout in $(COMPACT), run make compact-all first"; exit 1; }
	test -s $(SIGNOFF_OUT)/mbt_part/report.json || { echo "compact: no partition run in $(SIGNOFF_OUT)/mbt_part, run make release first"; exit 1; }
	signoff run signoff/mbt_top_compact.toml -j $(SIGNOFF_JOBS) --release

# The kit's extra DRC rules on the compact layout, in a run of its own
compact-drc-extra: compact-eco
	signoff run signoff/mbt_top_compact_drc.toml -j $(SIGNOFF_JOBS) --only drc --out $(SIGNOFF_OUT)/mbt_top_compact_drc

# Floorplan targets of the placed derivative
# The release's targets hold, with the derivative's settings: SRAMs at the corners of the east edge, the column and
# its sample pins, orientations, keep-outs, pin sides and layers, and the scan chains.
compact-check-floorplan: $(COMPACT)/2_place.odb
	LEVEL=mbt_top $(COMPACT_ENV) LAYOUT_DB=$(COMPACT)/2_place.odb $(LAYOUT) scripts/check_floorplan.tcl

# Hand-off views of the derivative
# The sign-off extraction of the ECO layout, the timing models of func and shift mode at each corner written one
# session each as for the release, the constraints of every mode, and the abstract, GDS and netlist beside them.
# The partition's views are Release 1.0's.
COMPACT_VIEWS = $(BUILD)/views_compact/mbt_top
COMPACT_VIEW_EXTRACTION = $(SIGNOFF_OUT)/mbt_top_compact_views_extraction
COMPACT_SPEFS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(COMPACT_VIEW_EXTRACTION)/parasitics/$(corner).spef)
compact_view = $(call run_layout,flow/mbt_top/views.tcl,$(COMPACT)/views_$(1)_$(2).log,MODE=$(1) CORNER=$(2) $(COMPACT_ENV) \
  VIEW_SPEF=$(3))

compact-views: eco-synth compact-eco
	signoff run signoff/mbt_top_compact.toml -j $(THREADS) --only parasitics --out $(COMPACT_VIEW_EXTRACTION) \
	  > $(COMPACT)/views_extraction.log 2>&1 || { tail -n 30 $(COMPACT)/views_extraction.log; exit 1; }
	for spef in $(COMPACT_SPEFS); do test -s $$spef || { echo "compact: no sign-off extraction $$spef"; exit 1; }; done
	$(call compact_view,func,slow,$(word 1,$(COMPACT_SPEFS)))
	$(call compact_view,func,fast,$(word 2,$(COMPACT_SPEFS)))
	$(call compact_view,func,typical,$(word 3,$(COMPACT_SPEFS)))
	$(call compact_view,shift,slow,$(word 1,$(COMPACT_SPEFS)))
	$(call compact_view,shift,fast,$(word 2,$(COMPACT_SPEFS)))
	$(call compact_view,shift,typical,$(word 3,$(COMPACT_SPEFS)))
	rm -rf $(COMPACT_VIEWS) && mkdir -p $(COMPACT_VIEWS)
	for mode in $(VIEW_MODES); do \
	  LEVEL=mbt_top $(COMPACT_ENV) LAYOUT_NAME=6_eco MODE=$$mode SDC_OUT=$(COMPACT_VIEWS)/mbt_top_$$mode.sdc \
	    $(LAYOUT) flow/views_sdc.tcl > $(COMPACT)/views_$$mode.sdc.log 2>&1 || { tail -n 30 $(COMPACT)/views_$$mode.sdc.log; exit 1; }; \
	  grep '^flow: wrote' $(COMPACT)/views_$$mode.sdc.log; \
	done
	cp $(COMPACT)/6_eco.gds $(COMPACT_VIEWS)/mbt_top.gds
	cp $(COMPACT)/6_eco.v $(COMPACT_VIEWS)/mbt_top.v
	cp $(COMPACT)/mbt_top.lef $(COMPACT)/mbt_top_*.lib $(COMPACT_VIEWS)/
	for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	  cp $(COMPACT_VIEW_EXTRACTION)/parasitics/$$corner.spef $(COMPACT_VIEWS)/mbt_top_$$corner.spef; done
	cd $(COMPACT_VIEWS) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	@echo "compact: wrote $(COMPACT_VIEWS)"

# The derivative's views held to the view checks, beside the partition's release views
COMPACT_CHECKS = $(BUILD)/checks_compact
COMPACT_HANDOFF = $(COMPACT_CHECKS)/handoff

compact-check-views:
	@test -s $(COMPACT_VIEWS)/SHA256SUMS -a -s $(VIEWS)/mbt_part/SHA256SUMS || { echo "compact: run make views and make compact-views first"; exit 1; }
	rm -rf $(COMPACT_HANDOFF) && mkdir -p $(COMPACT_HANDOFF)
	ln -s $(abspath $(VIEWS)/mbt_part) $(COMPACT_HANDOFF)/mbt_part
	ln -s $(abspath $(COMPACT_VIEWS)) $(COMPACT_HANDOFF)/mbt_top
	$(MAKE) --no-print-directory -k check-views HANDOFF=$(COMPACT_HANDOFF) TOP_JUDGED_GDS=$(COMPACT)/6_eco.gds CHECKS_OUT=$(COMPACT_CHECKS)/views

# The project's checks on the derivative's layout
# Scan shift through every chain, the reset state, the synchronous reset of the crossing registers, flat timing and
# flat IR of both levels with the derivative's taps, the gate-level bench of the patched copy with BIST on the final
# netlist, spares, decap and routing layers. The placed floorplan's targets are compact-check-floorplan's.
COMPACT_CHECK_OPTIONS = CHECKS_OUT=$(COMPACT_CHECKS) CHECK_STAGE=final TOP_LAYOUT=$(COMPACT)/6_eco.def TOP_GATES=$(COMPACT)/6_eco.v \
  TOP_FINAL_GATES=$(COMPACT)/6_eco.v PART_GATES=$(PART)/final.v TOP_FINAL_NETLIST=$(COMPACT)/6_eco.v TOP_SPEF=$(COMPACT)/6_eco.spef \
  TOP_IR_LAYOUT=$(COMPACT)/6_eco.def TOP_TAPS=$(COMPACT)/taps.txt

compact-checks: compact-eco $(ECO1_BUILD)/gate_bench.f
	@failed=; \
	for check in check-scan-shift check-reset-state check-sync-reset check-flat-timing check-flat-ir check-spares check-decap \
	  check-layers; do \
	  $(MAKE) --no-print-directory $$check $(COMPACT_CHECK_OPTIONS) || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory check-gate-bench $(COMPACT_CHECK_OPTIONS) GATE_FILES=$(ECO1_BUILD)/gate_bench.f \
	  GATE_RUNS="bist_tracking bist_tck_stopped bist_stopped workload" || failed="$$failed check-gate-bench"; \
	$(MAKE) --no-print-directory compact-check-floorplan || failed="$$failed compact-check-floorplan"; \
	echo "compact checks failed:$${failed:- none}"; \
	test -z "$$failed"

# Everything for the derivative after make release: layout, sign-off, views and checks
compact-all: compact-signoff compact-checks compact-views compact-check-views

# Nets and free tracks across the strip's cuts, in the release's layout and the derivative's
COMPACT_CUT_LEFS = $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef
CUTS_RELEASE_DEF ?= $(TOP)/6_eco.def
CUTS_DEF ?= $(COMPACT)/3_2_repair.def

.PHONY: compact-cuts compact-cuts-bad

compact-cuts:
	@mkdir -p $(COMPACT)
	python3 scripts/cut_count.py $(CUTS_RELEASE_DEF) $(COMPACT)/cuts_release.rst $(COMPACT_CUT_LEFS)
	python3 scripts/cut_count.py $(CUTS_DEF) $(COMPACT)/cuts_compact.rst $(COMPACT_CUT_LEFS)

# Count a layout with a partition taken out, which must fail
compact-cuts-bad:
	@mkdir -p $(COMPACT)
	grep -v '^    - u_part2 mbt_part' $(CUTS_DEF) > $(COMPACT)/cuts_bad.def
	@if python3 scripts/cut_count.py $(COMPACT)/cuts_bad.def $(COMPACT)/cuts_bad.rst $(COMPACT_CUT_LEFS); then \
	  echo "cut_count: a layout of three partitions was counted, a failure was expected"; exit 1; fi
	@echo "cut_count: the layout of three partitions fails as it must"

# Pictures: both placements coloured by unit, the derivative's congestion at global route and its routed layout
.PHONY: compact-pictures
compact-pictures: $(COMPACT)/2_place.odb $(COMPACT)/4_1_grt.odb $(COMPACT)/5_2_eco.odb $(TOP)/2_place.odb
	python3 scripts/unit_map.py $(TOP)/2_place.def doc/release_units_placed.png 300 $(COMPACT_CUT_LEFS)
	python3 scripts/unit_map.py $(COMPACT)/2_place.def doc/compact_units_placed.png 300 $(COMPACT_CUT_LEFS)
	python3 scripts/congestion_map.py $(COMPACT)/4_1_grt_congestion.rpt $(COMPACT)/3_2_repair.def doc/compact_congestion.png 300 \
	  $(COMPACT_CUT_LEFS)
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" IMAGE_DEF=$(COMPACT)/5_2_eco.def IMAGE_WIDTH=500 \
	  IMAGE_PNG=doc/compact_routed.png $(IMAGE)
