# Brooklime-MBT build

include tools/tools.mk
-include tests/tests.mk
-include checks/checks.mk
include ci.mk
.DEFAULT_GOAL := all

THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build
export THREADS PLATFORM_DIR

.PHONY: all part top ci-place eq-part signoff-early check-floorplan pictures FORCE
.DELETE_ON_ERROR:

all: part top

# Record a stage's inputs by content
# The record is rewritten only when a hash or a setting changes, so a stage reruns on new content, never on a new date.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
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

# Partition sources
PART := $(BUILD)/mbt_part
PART_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/part/*.sv)
PART_SDC := constraints/mbt_part_func.sdc constraints/mbt_part_ports.sdc
PART_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
PART_FLOW := $(FLOW_COMMON) $(wildcard flow/mbt_part/*.tcl)

# Override a partition parameter for a trial build, such as N_LANES=2
PART_PARAMETERS ?=

part: $(PART)/2_place.odb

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


# Partition views for the top, one session for each corner
# These come from the placed partition for now, so the top's figures that rest on them are estimates.
$(PART)/views.inputs: FORCE | $(PART)/2_place.odb
	$(call record_inputs,$(PART)/2_place.odb $(PART_SDC) $(PART_FLOW),)

$(PART)/mbt_part.lef: $(PART)/views.inputs
	$(call run_layout,flow/mbt_part/views.tcl,$(PART)/views_slow.log,CORNER=slow BUILD_DIR=$(PART))
	$(call run_layout,flow/mbt_part/views.tcl,$(PART)/views_fast.log,CORNER=fast BUILD_DIR=$(PART))
	$(call run_layout,flow/mbt_part/views.tcl,$(PART)/views_typical.log,CORNER=typical BUILD_DIR=$(PART))

# Top sources
TOP := $(BUILD)/mbt_top
TOP_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/part/*.sv)
TOP_SDC := constraints/mbt_top_func.sdc constraints/mbt_top_ports.sdc
TOP_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_FLOW := $(FLOW_COMMON) $(wildcard flow/mbt_top/*.tcl)
TOP_VIEWS := $(PART)/mbt_part.lef $(PART)/mbt_part_slow.lib $(PART)/mbt_part_fast.lib $(PART)/mbt_part_typical.lib

top: $(TOP)/2_place.odb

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
	$(call run_layout,flow/mbt_top/floorplan.tcl,$(TOP)/1_floorplan.log,BUILD_DIR=$(TOP) PARTITION_DIR=$(PART) NETLIST=$(TOP)/synth.v)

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

# Draw the placed levels
IMAGE = QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl
pictures: $(PART)/2_place.odb $(TOP)/2_place.odb
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/$(PART_SRAM).lef" IMAGE_DEF=$(PART)/2_place.def IMAGE_WIDTH=900 IMAGE_PNG=doc/mbt_part_placed.png $(IMAGE)
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef" IMAGE_DEF=$(TOP)/2_place.def IMAGE_WIDTH=600 IMAGE_PNG=doc/mbt_top_placed.png $(IMAGE)

FORCE:
