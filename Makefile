# Brooklime-MBT build

include tools/tools.mk
-include tests/tests.mk
-include checks/checks.mk
include ci.mk
.DEFAULT_GOAL := all

THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD ?= build
export THREADS PLATFORM_DIR

.PHONY: all part top views eco correlation ci-place eq-part signoff-early check-floorplan pictures FORCE
.DELETE_ON_ERROR:

all: part top

# Record a stage's inputs by content
# The record is rewritten only when a hash or a setting changes, so a stage reruns on new content, never on a new date.
# Paths in the build folder are recorded without its name, so that the same layouts under another name are not redone.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  $(BUILD)/|  BUILD/|'; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $@ changed"; fi
endef

# Run one layout script into its log, printing the flow's progress lines, or the log's end on a failure
define run_layout
	$(3) $(LAYOUT) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
	@grep '^flow:' $(2)
endef

# Kit views
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
FLOW_COMMON := flow/common.tcl flow/tracks.tcl
PYTHON_EXE ?= python3

# One layout stage after placement: level folder, stage, script, the stage it reads, further inputs, environment
define closing_stage
$(1)/$(2).inputs: FORCE | $(1)/$(4).odb
	$$(call record_inputs,$(1)/$(4).odb $(5) flow/closing.tcl flow/$(3).tcl,)

$(1)/$(2).odb: $(1)/$(2).inputs
	$$(call run_layout,flow/$(3).tcl,$(1)/$(2).log,$(6))
endef

# The stages after placement, each reading the one before
# Spares come after global placement, the trees and repair on both corners, then global route with antenna repair and
# decap, detailed route, a timing ECO on the extracted routes, and metal fill with the final files.
define closing_stages
$(call closing_stage,$(1),2_2_spares,spares,2_place,$(2),$(3))
$(call closing_stage,$(1),3_1_cts,cts,2_2_spares,$(2),$(3))
$(call closing_stage,$(1),3_2_repair,repair,3_1_cts,$(2),$(3))
$(call closing_stage,$(1),4_1_grt,global_route,3_2_repair,$(2),$(3))
$(call closing_stage,$(1),5_1_route,route,4_1_grt,$(2),$(3))
$(call closing_stage,$(1),5_2_eco,eco,5_1_route,$(2),$(3))
$(call closing_stage,$(1),final,final,5_2_eco,$(2) $(1)/fill.json flow/taps.tcl,$(3))
endef

# Merge the GDS of one level: level folder, design, LEF files, GDS files
define merge_gds
$(1)/final.gds.inputs: FORCE | $(1)/final.odb
	$$(call record_inputs,$(1)/final.def flow/gds.py $(3) $(4),)

$(1)/final.gds: $(1)/final.gds.inputs
	GDS_DESIGN=$(2) GDS_DEF=$(1)/final.def GDS_OUT=$$@ GDS_LEFS="$(3)" GDS_FILES="$(4)" \
	$(PYTHON_EXE) flow/gds.py > $(1)/final.gds.log 2>&1 || { tail -n 30 $(1)/final.gds.log; exit 1; }
	@cat $(1)/final.gds.log
endef

# Partition sources
PART := $(BUILD)/mbt_part
PART_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/part/*.sv)
PART_SDC := constraints/mbt_part_func.sdc constraints/mbt_part_ports.sdc
PART_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
PART_FLOW := $(FLOW_COMMON) $(filter-out flow/mbt_part/closing.tcl flow/mbt_part/views.tcl,$(wildcard flow/mbt_part/*.tcl))

# Override a partition parameter for a trial build, such as N_LANES=2
PART_PARAMETERS ?=

part: $(PART)/final.gds

# Synthesize the partition
$(PART)/synth.inputs: FORCE
	$(call record_inputs,$(PART_RTL) $(PART_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE) $(PART_PARAMETERS))

$(PART)/synth.v: $(PART)/synth.inputs
	SYNTH_TOP=mbt_part SYNTH_OUT=$@ SYNTH_SOURCES="$(PART_RTL)" SYNTH_SDC=constraints/mbt_part_func.sdc \
	SYNTH_PARAMETERS="$(PART_PARAMETERS)" SYNTH_BLACKBOXES="" SIGNOFF_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(PLATFORM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(PLATFORM_DIR)/lef/$(PART_SRAM).lef" \
	$(SYNTHESIZE) > $(PART)/synth.log 2>&1 || { tail -n 30 $(PART)/synth.log; exit 1; }
	@grep -E '^(synthesis|wns|tns)' $(PART)/synth.log

# Floorplan, power grid and scan flops
$(PART)/1_floorplan.inputs: FORCE | $(PART)/synth.v
	$(call record_inputs,$(PART)/synth.v $(PART_SDC) $(PART_FLOW),)

$(PART)/1_floorplan.odb: $(PART)/1_floorplan.inputs
	$(call run_layout,flow/mbt_part/floorplan.tcl,$(PART)/1_floorplan.log,BUILD_DIR=$(PART) NETLIST=$(PART)/synth.v)

# Global placement and scan stitching
$(PART)/2_1_global.inputs: FORCE | $(PART)/1_floorplan.odb
	$(call record_inputs,$(PART)/1_floorplan.odb $(PART_SDC) $(PART_FLOW),)

$(PART)/2_1_global.odb: $(PART)/2_1_global.inputs
	$(call run_layout,flow/mbt_part/global_place.tcl,$(PART)/2_1_global.log,BUILD_DIR=$(PART))

# Legal placement with repairs
$(PART)/2_place.inputs: FORCE | $(PART)/2_1_global.odb
	$(call record_inputs,$(PART)/2_1_global.odb $(PART_SDC) $(PART_FLOW),)

$(PART)/2_place.odb: $(PART)/2_place.inputs
	$(call run_layout,flow/mbt_part/place.tcl,$(PART)/2_place.log,BUILD_DIR=$(PART))

# Partition stages from spares to the filled layout
$(eval $(call closing_stages,$(PART),$(PART_SDC) $(PART_FLOW) flow/mbt_part/closing.tcl,LEVEL=mbt_part BUILD_DIR=$(PART)))

# Metal fill rules of the partition
# The partition fills Metal1 to Metal5 only, so that no fill of its own meets the top's wide TopMetal1 stripes.
$(PART)/fill.json: flow/fill_rules.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/fill_rules.py $(PLATFORM_DIR)/fill.json "Metal1 Metal2 Metal3 Metal4 Metal5" $@

# Merged partition GDS
$(eval $(call merge_gds,$(PART),mbt_part,$(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(PART_SRAM).lef,$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(PART_SRAM).gds))

# Sign-off extraction of the filled partition at each corner
# The partition's views are timed on it, because sign-off extracts the slow corner at maximum and the fast at minimum
# interconnect, and views written on the flow's single nominal extraction read single pins up to 0.12 ns too
# optimistic at the top.
PART_EXTRACTION = $(BUILD)/signoff/mbt_part_extraction
PART_CORNER_SPEFS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(PART_EXTRACTION)/parasitics/$(corner).spef)

$(PART)/extraction.inputs: FORCE | $(PART)/final.odb
	$(call record_inputs,$(PART)/final.def signoff/mbt_part.toml,)

$(PART)/extraction.done: $(PART)/extraction.inputs
	signoff run signoff/mbt_part.toml -j $(THREADS) --only parasitics -D build=$(BUILD) --out $(PART_EXTRACTION) > $(PART)/extraction.log 2>&1 || \
	  { tail -n 30 $(PART)/extraction.log; exit 1; }
	for spef in $(PART_CORNER_SPEFS); do test -s $$spef || { echo "no sign-off extraction $$spef"; exit 1; }; done
	for spef in $(PART_CORNER_SPEFS); do sed '/^\*DATE/d' $$spef | sha256sum | sed "s|-|$$(basename $$spef)|"; done > $@

# Partition views for the top, one session for each corner, from the filled layout and that corner's extraction
$(PART)/views.inputs: FORCE | $(PART)/extraction.done
	$(call record_inputs,$(PART)/final.odb $(PART)/extraction.done $(PART_SDC) $(PART_FLOW) flow/closing.tcl flow/mbt_part/views.tcl,)

$(PART)/mbt_part.lef: $(PART)/views.inputs
	$(call run_layout,flow/mbt_part/views.tcl,$(PART)/views_slow.log,CORNER=slow BUILD_DIR=$(PART) VIEW_SPEF=$(word 1,$(PART_CORNER_SPEFS)))
	$(call run_layout,flow/mbt_part/views.tcl,$(PART)/views_fast.log,CORNER=fast BUILD_DIR=$(PART) VIEW_SPEF=$(word 2,$(PART_CORNER_SPEFS)))
	$(call run_layout,flow/mbt_part/views.tcl,$(PART)/views_typical.log,CORNER=typical BUILD_DIR=$(PART) VIEW_SPEF=$(word 3,$(PART_CORNER_SPEFS)))

# Top sources
TOP := $(BUILD)/mbt_top
TOP_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/part/*.sv)
TOP_SDC := constraints/mbt_top_func.sdc constraints/mbt_top_ports.sdc
TOP_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_FLOW := $(FLOW_COMMON) $(filter-out flow/mbt_top/closing.tcl flow/mbt_top/views.tcl flow/mbt_top/signoff_eco.tcl,$(wildcard flow/mbt_top/*.tcl)) \
  $(wildcard flow/compact/*.tcl)

# The top's floorplan, a narrow strip east of the partition column, read by every script that reads the top's settings
export TOP_PLAN := flow/compact/plan.tcl
TOP_VIEWS := $(PART)/mbt_part.lef $(PART)/mbt_part_slow.lib $(PART)/mbt_part_fast.lib $(PART)/mbt_part_typical.lib

top: $(TOP)/final.gds

# Synthesize the top around the partition's views
$(TOP)/synth.inputs: FORCE | $(PART)/mbt_part.lef
	$(call record_inputs,$(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

$(TOP)/synth.v: $(TOP)/synth.inputs
	SYNTH_TOP=mbt_top SYNTH_OUT=$@ SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=constraints/mbt_top_func.sdc \
	SYNTH_PARAMETERS="" SYNTH_BLACKBOXES=mbt_part SIGNOFF_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(PLATFORM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(PART)/mbt_part_slow.lib" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" \
	$(SYNTHESIZE) > $(TOP)/synth.log 2>&1 || { tail -n 30 $(TOP)/synth.log; exit 1; }
	@grep -E '^(synthesis|wns|tns)' $(TOP)/synth.log

# Floorplan, power grid and scan flops
$(TOP)/1_floorplan.inputs: FORCE | $(TOP)/synth.v
	$(call record_inputs,$(TOP)/synth.v $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW),)

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.inputs
	$(call run_layout,flow/compact/floorplan.tcl,$(TOP)/1_floorplan.log,BUILD_DIR=$(TOP) PARTITION_DIR=$(PART) NETLIST=$(TOP)/synth.v)

# Global placement and scan stitching
$(TOP)/2_1_global.inputs: FORCE | $(TOP)/1_floorplan.odb
	$(call record_inputs,$(TOP)/1_floorplan.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW),)

$(TOP)/2_1_global.odb: $(TOP)/2_1_global.inputs
	$(call run_layout,flow/mbt_top/global_place.tcl,$(TOP)/2_1_global.log,BUILD_DIR=$(TOP) PARTITION_DIR=$(PART))

# Legal placement with repairs
$(TOP)/2_place.inputs: FORCE | $(TOP)/2_1_global.odb
	$(call record_inputs,$(TOP)/2_1_global.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW),)

$(TOP)/2_place.odb: $(TOP)/2_place.inputs
	$(call run_layout,flow/mbt_top/place.tcl,$(TOP)/2_place.log,BUILD_DIR=$(TOP) PARTITION_DIR=$(PART))

# Top stages from spares to the filled layout
$(eval $(call closing_stages,$(TOP),$(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/mbt_top/closing.tcl,LEVEL=mbt_top BUILD_DIR=$(TOP) PARTITION_DIR=$(PART)))

# Metal fill rules of the top, every metal
# Make the fill rules before the fill stage reads them
$(PART)/final.inputs: | $(PART)/fill.json
$(TOP)/final.inputs: | $(TOP)/fill.json

$(TOP)/fill.json: flow/fill_rules.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/fill_rules.py $(PLATFORM_DIR)/fill.json "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" $@

# Merged top GDS with the partitions' own
$(TOP)/final.gds.inputs: | $(PART)/final.gds
$(eval $(call merge_gds,$(TOP),mbt_top,$(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef,$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(TOP_SRAM).gds $(PART)/final.gds))

# Sign-off extraction of the top's ECO layout at each corner
# The top's models are timed on it, as the partition's are on its own, because the flow's single nominal extraction
# read single ports of the models up to 0.35 ns optimistic against the corner extraction.
TOP_ECO_EXTRACTION = $(BUILD)/signoff/mbt_top_eco_extraction
TOP_CORNER_SPEFS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C,$(TOP_ECO_EXTRACTION)/parasitics/$(corner).spef)

$(TOP)/eco_extraction.inputs: FORCE
	@test -s $(TOP)/6_eco.def -a -s $(TOP)/6_eco.gds || { echo "views: no sign-off ECO layout in $(TOP), run make eco first"; exit 1; }
	$(call record_inputs,$(TOP)/6_eco.def $(TOP)/6_eco.gds $(PART)/final.gds signoff/mbt_top.toml,)

$(TOP)/eco_extraction.done: $(TOP)/eco_extraction.inputs
	signoff run signoff/mbt_top.toml -j $(THREADS) --only parasitics -D build=$(BUILD) -D layout=6_eco --out $(TOP_ECO_EXTRACTION) \
	  > $(TOP)/eco_extraction.log 2>&1 || { tail -n 30 $(TOP)/eco_extraction.log; exit 1; }
	for spef in $(TOP_CORNER_SPEFS); do test -s $$spef || { echo "no sign-off extraction $$spef"; exit 1; }; done
	for spef in $(TOP_CORNER_SPEFS); do sed '/^\*DATE/d' $$spef | sha256sum | sed "s|-|$$(basename $$spef)|"; done > $@

# Top views for the chip, one session for each mode and corner, from the sign-off ECO layout
# The ECO layout is read as it stands. This rule never reruns the ECO, whose inputs include the sign-off
# extraction: make eco or make signoff writes it.
$(TOP)/views.inputs: FORCE | $(TOP)/eco_extraction.done
	@test -s $(TOP)/6_eco.odb || { echo "views: no sign-off ECO layout in $(TOP), run make eco first"; exit 1; }
	$(call record_inputs,$(TOP)/6_eco.odb $(TOP)/eco_extraction.done $(TOP_SDC) constraints/mbt_top_shift.sdc $(TOP_VIEWS) $(TOP_FLOW) flow/closing.tcl flow/mbt_top/views.tcl,)

top_view = $(call run_layout,flow/mbt_top/views.tcl,$(TOP)/views_$(1)_$(2).log,MODE=$(1) CORNER=$(2) BUILD_DIR=$(TOP) PARTITION_DIR=$(PART) VIEW_SPEF=$(3))

$(TOP)/mbt_top.lef: $(TOP)/views.inputs
	$(call top_view,func,slow,$(word 1,$(TOP_CORNER_SPEFS)))
	$(call top_view,func,fast,$(word 2,$(TOP_CORNER_SPEFS)))
	$(call top_view,func,typical,$(word 3,$(TOP_CORNER_SPEFS)))
	$(call top_view,shift,slow,$(word 1,$(TOP_CORNER_SPEFS)))
	$(call top_view,shift,fast,$(word 2,$(TOP_CORNER_SPEFS)))
	$(call top_view,shift,typical,$(word 3,$(TOP_CORNER_SPEFS)))

# Sign-off ECO of the top, on the parasitics of the last sign-off run
# It reads the routed layout before metal fill, buffers ports and repairs timing and capacitance, routes the touched
# nets, fills again and merges its own GDS beside the final one.
ECO_PARASITICS ?= $(SIGNOFF_OUT)/mbt_top/parasitics
ECO_FLOW := flow/closing.tcl flow/mbt_top/closing.tcl flow/signoff_eco.tcl flow/mbt_top/signoff_eco.tcl flow/eco_cells.tcl
eco: $(TOP)/6_eco.gds

# The extraction is recorded without its date line, so that a repeated extraction of the same layout keeps the ECO.
$(TOP)/6_eco.inputs: FORCE | $(TOP)/final.odb
	@for spef in $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef; do \
	  test -s $$spef || { echo "eco: no extraction $$spef"; exit 1; }; \
	  sed '/^\*DATE/d' $$spef | sha256sum | sed "s|-|$$(basename $$spef)|"; \
	done > $(TOP)/6_eco.parasitics.new
	@if cmp -s $(TOP)/6_eco.parasitics.new $(TOP)/6_eco.parasitics; then rm $(TOP)/6_eco.parasitics.new; \
	  else mv $(TOP)/6_eco.parasitics.new $(TOP)/6_eco.parasitics; fi
	$(call record_inputs,$(TOP)/5_2_eco.odb $(TOP)/fill.json $(TOP)/6_eco.parasitics $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) $(ECO_FLOW),)

$(TOP)/6_eco.odb: $(TOP)/6_eco.inputs
	$(call run_layout,flow/signoff_eco.tcl,$(TOP)/6_eco.log,LEVEL=mbt_top BUILD_DIR=$(TOP) PARTITION_DIR=$(PART) ECO_PARASITICS=$(ECO_PARASITICS))

$(TOP)/6_eco.gds: $(TOP)/6_eco.odb $(PART)/final.gds
	GDS_DESIGN=mbt_top GDS_DEF=$(TOP)/6_eco.def GDS_OUT=$@ \
	GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" \
	GDS_FILES="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(TOP_SRAM).gds $(PART)/final.gds" \
	$(PYTHON_EXE) flow/gds.py > $(TOP)/6_eco.gds.log 2>&1 || { tail -n 30 $(TOP)/6_eco.gds.log; exit 1; }
	@cat $(TOP)/6_eco.gds.log

# Time one top layout with the flow's extraction and with sign-off's, corner by corner
# The routed layout pairs with the top's extraction run, the ECO's layout with the top's whole run.
CORRELATION_STAGE ?= final
CORRELATION_PARASITICS ?= $(if $(filter final,$(CORRELATION_STAGE)),$(ECO_EXTRACTION),$(SIGNOFF_OUT)/mbt_top)/parasitics
correlation: $(TOP)/$(CORRELATION_STAGE).odb
	$(call run_layout,flow/correlation.tcl,$(TOP)/correlation_$(CORRELATION_STAGE).log,THREADS=2 LEVEL=mbt_top BUILD_DIR=$(TOP) \
	  PARTITION_DIR=$(PART) CORRELATION_STAGE=$(CORRELATION_STAGE) CORRELATION_PARASITICS=$(CORRELATION_PARASITICS))

# Hand-off views of both levels: GDS, LEF, Liberty of three corners, netlist, SPEF and SDC of each mode
# Each level's folder holds copies of the files that sign-off judged, under the level's name, the sign-off
# extraction of each corner, and constraints written out from the signed-off layout. The top's files are those of
# the sign-off ECO layout, which must exist already.
VIEWS = $(BUILD)/views
VIEW_MODES := func shift bist
EXTRACTION_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
VIEWS_JOBS ?= 3
PART_HANDOFF := $(PART)/final.gds $(PART)/mbt_part.lef $(PART)/mbt_part_slow.lib $(PART)/mbt_part_fast.lib \
  $(PART)/mbt_part_typical.lib $(PART)/final.v $(PART)/final.odb $(PART)/final.def $(PART)/final.spef
TOP_MODELS := $(TOP)/mbt_top_slow.lib $(TOP)/mbt_top_fast.lib $(TOP)/mbt_top_typical.lib \
  $(TOP)/mbt_top_shift_slow.lib $(TOP)/mbt_top_shift_fast.lib $(TOP)/mbt_top_shift_typical.lib
TOP_HANDOFF := $(TOP)/6_eco.gds $(TOP)/mbt_top.lef $(TOP_MODELS) $(TOP)/6_eco.v $(TOP)/6_eco.odb $(TOP)/6_eco.def \
  $(TOP)/6_eco.spef $(TOP_VIEWS)

views: $(VIEWS)/mbt_part/SHA256SUMS $(VIEWS)/mbt_top/SHA256SUMS

# Write one level's constraints of every mode: level, build folder, layout
define write_view_sdcs
	@mkdir -p $(VIEWS)/logs
	for mode in $(VIEW_MODES); do \
	  LEVEL=$(1) BUILD_DIR=$(2) PARTITION_DIR=$(PART) LAYOUT_NAME=$(3) MODE=$$mode SDC_OUT=$(VIEWS)/$(1)/$(1)_$$mode.sdc \
	    $(LAYOUT) flow/views_sdc.tcl > $(VIEWS)/logs/$(1)_$$mode.sdc.log 2>&1 || { tail -n 30 $(VIEWS)/logs/$(1)_$$mode.sdc.log; exit 1; }; \
	  grep '^flow: wrote' $(VIEWS)/logs/$(1)_$$mode.sdc.log; \
	done
endef

# Copy the sign-off extraction of one level: level, options of the sign-off run
define copy_extraction
	rm -rf $(VIEWS)/extraction/$(1)
	signoff run signoff/$(1).toml -j $(VIEWS_JOBS) --only parasitics -D build=$(BUILD) $(2) --out $(VIEWS)/extraction/$(1) \
	  > $(VIEWS)/logs/$(1)_extraction.log 2>&1 || { tail -n 30 $(VIEWS)/logs/$(1)_extraction.log; exit 1; }
	for corner in $(EXTRACTION_CORNERS); do \
	  test -s $(VIEWS)/extraction/$(1)/parasitics/$$corner.spef || { echo "views: no $$corner extraction of $(1)"; exit 1; }; \
	  cp $(VIEWS)/extraction/$(1)/parasitics/$$corner.spef $(VIEWS)/$(1)/$(1)_$$corner.spef; \
	done
endef

# Partition hand-off
$(VIEWS)/mbt_part.inputs: FORCE | $(PART)/final.gds $(PART)/mbt_part.lef
	$(call record_inputs,$(PART_HANDOFF) $(PART_SDC) constraints/mbt_part_shift.sdc constraints/mbt_part_bist.sdc \
	  signoff/mbt_part.toml flow/common.tcl flow/closing.tcl flow/mbt_part/setup.tcl flow/views_sdc.tcl,$(EXTRACTION_CORNERS))

$(VIEWS)/mbt_part/SHA256SUMS: $(VIEWS)/mbt_part.inputs
	rm -rf $(VIEWS)/mbt_part && mkdir -p $(VIEWS)/mbt_part $(VIEWS)/logs
	cp $(PART)/final.gds $(VIEWS)/mbt_part/mbt_part.gds
	cp $(PART)/mbt_part.lef $(PART)/mbt_part_slow.lib $(PART)/mbt_part_fast.lib $(PART)/mbt_part_typical.lib $(VIEWS)/mbt_part/
	cp $(PART)/final.v $(VIEWS)/mbt_part/mbt_part.v
	$(call copy_extraction,mbt_part,)
	$(call write_view_sdcs,mbt_part,$(PART),final)
	cd $(VIEWS)/mbt_part && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "views: wrote $(VIEWS)/mbt_part"

# Top hand-off, from the sign-off ECO layout
$(VIEWS)/mbt_top.inputs: FORCE | $(TOP)/mbt_top.lef
	$(call record_inputs,$(TOP_HANDOFF) $(TOP_SDC) constraints/mbt_top_shift.sdc constraints/mbt_top_bist.sdc \
	  signoff/mbt_top.toml flow/common.tcl flow/closing.tcl flow/mbt_top/setup.tcl flow/views_sdc.tcl,$(EXTRACTION_CORNERS))

$(VIEWS)/mbt_top/SHA256SUMS: $(VIEWS)/mbt_top.inputs
	rm -rf $(VIEWS)/mbt_top && mkdir -p $(VIEWS)/mbt_top $(VIEWS)/logs
	cp $(TOP)/6_eco.gds $(VIEWS)/mbt_top/mbt_top.gds
	cp $(TOP)/mbt_top.lef $(TOP_MODELS) $(VIEWS)/mbt_top/
	cp $(TOP)/6_eco.v $(VIEWS)/mbt_top/mbt_top.v
	$(call copy_extraction,mbt_top,-D layout=6_eco)
	$(call write_view_sdcs,mbt_top,$(TOP),6_eco)
	cd $(VIEWS)/mbt_top && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "views: wrote $(VIEWS)/mbt_top"

# Run the partition through global placement
# The stage fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or a cut supply.
ci-place: $(PART)/2_1_global.odb

# Prove the netlist of global placement equal to the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder, inputs below.
EQ := $(shell readlink -f $(BUILD))/mbt_part/eq
eq-part: $(PART)/eq.verdict

$(PART)/eq.inputs: FORCE | $(PART)/2_1_global.odb
	$(call record_inputs,$(PART)/2_1_global.v $(PART_RTL) tools/mbt_part_eq.yaml,)

$(PART)/eq.verdict: $(PART)/eq.inputs
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	cp $(CELL_LIB_SLOW) $(EQ)/in/cells.lib
	cp $(PLATFORM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib $(EQ)/in/sram.lib
	cp -r $(PART)/synth.v.stages $(EQ)/in/stages
	cp $(PART)/2_1_global.v $(EQ)/in/net.v
	$(REFERENCE) --top mbt_part --lib $(EQ)/in/cells.lib --lib $(EQ)/in/sram.lib -o $(EQ)/in/ref.v $(PART_RTL) > $(EQ)/ref.log 2>&1
	cp tools/mbt_part_eq.yaml $(EQ)/job.yaml
	cd $(EQ) && $(EQUIVALENCE) job.yaml > run.log 2>&1
	grep Verdict $(EQ)/run.log > $@
	cat $@

# Hold each level's constraints and placement to the early sign-off
signoff-early: $(PART)/2_place.odb $(TOP)/2_place.odb
	signoff run signoff/mbt_part.toml -j $(THREADS) --early $(PART)/2_place.def --out $(BUILD)/early/mbt_part
	signoff run signoff/mbt_top.toml -j $(THREADS) --early $(TOP)/2_place.def --out $(BUILD)/early/mbt_top

# Hold each placed level to its floorplan and scan targets
check-floorplan: $(PART)/2_place.odb $(TOP)/2_place.odb
	LEVEL=mbt_part LAYOUT_DB=$(PART)/2_place.odb BUILD_DIR=$(PART) $(LAYOUT) scripts/check_floorplan.tcl
	LEVEL=mbt_top LAYOUT_DB=$(TOP)/2_place.odb BUILD_DIR=$(TOP) PARTITION_DIR=$(PART) $(LAYOUT) scripts/check_floorplan.tcl

# Draw the placed and routed levels
# The routed pictures show the layout before metal fill, which would hide the routes, and stay under 500 kB.
IMAGE = QT_QPA_PLATFORM=offscreen openroad -threads 1 -exit flow/image.tcl
pictures: $(PART)/2_place.odb $(TOP)/2_place.odb $(PART)/5_2_eco.odb $(TOP)/5_2_eco.odb
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/$(PART_SRAM).lef" IMAGE_DEF=$(PART)/2_place.def IMAGE_WIDTH=900 IMAGE_PNG=doc/mbt_part_placed.png $(IMAGE)
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" IMAGE_DEF=$(TOP)/2_place.def IMAGE_WIDTH=600 IMAGE_PNG=doc/mbt_top_placed.png $(IMAGE)
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/$(PART_SRAM).lef" IMAGE_DEF=$(PART)/5_2_eco.def IMAGE_WIDTH=700 IMAGE_PNG=doc/mbt_part_routed.png $(IMAGE)
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" IMAGE_DEF=$(TOP)/5_2_eco.def IMAGE_WIDTH=500 IMAGE_PNG=doc/mbt_top_routed.png $(IMAGE)

# Sign-off targets, after the level folders that their rules name
include signoff.mk

FORCE:
