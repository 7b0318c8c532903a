# Team tool commands

# Synthesis reads its settings from SYNTH_* variables in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout runs one flow script in one session
LAYOUT = laypnr -exit

# Equivalence runs one job file from the folder that holds it
EQUIVALENCE = eqcheck --config

# Reference netlist for equivalence, from the RTL
REFERENCE = gatesyn ref --threads $(THREADS)

# Four-state simulation compiles and runs at once, on one thread so runs repeat
SIM = poppy sim --threads 1 --build-threads 1

# Cells by unit
# Each level is synthesized again, flat and with its hierarchy kept, from the same sources and settings as its own
# synthesis. The table counts the kept build by instance and sets the flat total beside it. The top reads the
# partition's views, which must be built first.
UNIT_SYNTHESIZE = gatesyn tools/unit_cells.tcl
UNIT_CELLS = $(BUILD)/unit_cells
UNIT_RUN ?= units
PART_SYNTH_ENV = SYNTH_TOP=mbt_part SYNTH_SOURCES="$(PART_RTL)" SYNTH_SDC=constraints/mbt_part_func.sdc \
  SYNTH_PARAMETERS="$(PART_PARAMETERS)" SYNTH_BLACKBOXES="" SIGNOFF_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_LIBS="$(CELL_LIB_SLOW) $(PLATFORM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib" \
  TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(PLATFORM_DIR)/lef/$(PART_SRAM).lef"
TOP_SYNTH_ENV = SYNTH_TOP=mbt_top SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=constraints/mbt_top_func.sdc \
  SYNTH_PARAMETERS="" SYNTH_BLACKBOXES=mbt_part SIGNOFF_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_LIBS="$(CELL_LIB_SLOW) $(PLATFORM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(PART)/mbt_part_slow.lib" \
  TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(PLATFORM_DIR)/lef/$(TOP_SRAM).lef $(PART)/mbt_part.lef"

# Synthesize one level flat and kept, then count it: level, environment, Liberty of its macros, further options
define unit_cells_level
	$(2) SYNTH_OUT=$(UNIT_CELLS)/$(1)_flat.v $(SYNTHESIZE) > $(UNIT_CELLS)/$(1)_flat.log 2>&1 \
	  || { tail -n 30 $(UNIT_CELLS)/$(1)_flat.log; exit 1; }
	$(2) SYNTH_OUT=$(UNIT_CELLS)/$(1).v $(UNIT_SYNTHESIZE) > $(UNIT_CELLS)/$(1).log 2>&1 \
	  || { tail -n 30 $(UNIT_CELLS)/$(1).log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(UNIT_CELLS)/$(1)_flat.log $(UNIT_CELLS)/$(1).log
	$(PYTHON_EXE) scripts/unit_cells.py --level $(1) --run $(UNIT_RUN) --hierarchy $(UNIT_CELLS)/$(1).v \
	  --flat $(UNIT_CELLS)/$(1)_flat.v --cells $(CELL_LIB_SLOW) --macros $(3) $(4) --out $(UNIT_CELLS)/$(1).rst
	@cat $(UNIT_CELLS)/$(1).rst
endef

.PHONY: unit-cells
unit-cells:
	@mkdir -p $(UNIT_CELLS)
	@test -s $(PART)/mbt_part.lef && test -s $(PART)/mbt_part_slow.lib \
	  || { echo "unit-cells: FAIL the partition's views are missing in $(PART)"; exit 1; }
	$(call unit_cells_level,mbt_part,$(PART_SYNTH_ENV),$(PLATFORM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib,)
	$(call unit_cells_level,mbt_top,$(TOP_SYNTH_ENV),$(PLATFORM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
	  $(PART)/mbt_part_slow.lib,--split u_kalman.u_mac --split u_kalman.u_divider)
