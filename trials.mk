# Trials beside the releases, each in a build folder of its own

# Clock entry buffer at the partition's clock pin
# A copy of the release's routed partition gets one buffer at its clock pin (flow/trials/clock_entry.tcl), is filled,
# extracted by the sign-off command and given its timing views, and the Liberty view check then times the compact
# derivative's hand-off top over it, flat and through the new model. It shows whether the model's clock pin load is
# what makes the partition's model optimistic at the slow corner (runs/compact-views-2.rst). The trial partition is
# not signed off and serves no release.
CLOCK_ENTRY = $(BUILD)/trial_clock_entry
CLOCK_ENTRY_PART = $(CLOCK_ENTRY)/mbt_part
CLOCK_ENTRY_SPEFS := $(foreach corner,$(EXTRACTION_CORNERS),$(CLOCK_ENTRY)/extraction/parasitics/$(corner).spef)
CLOCK_ENTRY_HANDOFF = $(CLOCK_ENTRY)/handoff

.PHONY: trial-clock-entry

trial-clock-entry: $(PART)/final.odb
	@test -s $(COMPACT_VIEWS)/SHA256SUMS || { echo "trial: run make compact-views first"; exit 1; }
	rm -rf $(CLOCK_ENTRY) && mkdir -p $(CLOCK_ENTRY_PART)
	cp $(PART)/5_2_eco.odb $(PART)/fill.json $(PART)/synth.v $(CLOCK_ENTRY_PART)/
	$(call run_layout,flow/trials/clock_entry.tcl,$(CLOCK_ENTRY_PART)/clock_entry.log,LEVEL=mbt_part BUILD_DIR=$(CLOCK_ENTRY_PART))
	$(call run_layout,flow/final.tcl,$(CLOCK_ENTRY_PART)/final.log,LEVEL=mbt_part BUILD_DIR=$(CLOCK_ENTRY_PART))
	GDS_DESIGN=mbt_part GDS_DEF=$(CLOCK_ENTRY_PART)/final.def GDS_OUT=$(CLOCK_ENTRY_PART)/final.gds \
	  GDS_LEFS="$(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/$(PART_SRAM).lef" \
	  GDS_FILES="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(PART_SRAM).gds" \
	  $(PYTHON_EXE) flow/gds.py > $(CLOCK_ENTRY_PART)/final.gds.log 2>&1 || { tail -n 30 $(CLOCK_ENTRY_PART)/final.gds.log; exit 1; }
	signoff run signoff/mbt_part.toml -j $(THREADS) --only parasitics -D build=$(CLOCK_ENTRY) --out $(CLOCK_ENTRY)/extraction \
	  > $(CLOCK_ENTRY)/extraction.log 2>&1 || { tail -n 30 $(CLOCK_ENTRY)/extraction.log; exit 1; }
	for spef in $(CLOCK_ENTRY_SPEFS); do test -s $$spef || { echo "trial: no sign-off extraction $$spef"; exit 1; }; done
	$(call run_layout,flow/mbt_part/views.tcl,$(CLOCK_ENTRY_PART)/views_slow.log,CORNER=slow BUILD_DIR=$(CLOCK_ENTRY_PART) VIEW_SPEF=$(word 1,$(CLOCK_ENTRY_SPEFS)))
	$(call run_layout,flow/mbt_part/views.tcl,$(CLOCK_ENTRY_PART)/views_fast.log,CORNER=fast BUILD_DIR=$(CLOCK_ENTRY_PART) VIEW_SPEF=$(word 2,$(CLOCK_ENTRY_SPEFS)))
	$(call run_layout,flow/mbt_part/views.tcl,$(CLOCK_ENTRY_PART)/views_typical.log,CORNER=typical BUILD_DIR=$(CLOCK_ENTRY_PART) VIEW_SPEF=$(word 3,$(CLOCK_ENTRY_SPEFS)))
	mkdir -p $(CLOCK_ENTRY_HANDOFF)/mbt_part
	cp $(CLOCK_ENTRY_PART)/final.v $(CLOCK_ENTRY_HANDOFF)/mbt_part/mbt_part.v
	cp $(CLOCK_ENTRY_PART)/mbt_part_slow.lib $(CLOCK_ENTRY_PART)/mbt_part_fast.lib $(CLOCK_ENTRY_PART)/mbt_part_typical.lib $(CLOCK_ENTRY_HANDOFF)/mbt_part/
	for corner in $(EXTRACTION_CORNERS); do \
	  cp $(CLOCK_ENTRY)/extraction/parasitics/$$corner.spef $(CLOCK_ENTRY_HANDOFF)/mbt_part/mbt_part_$$corner.spef; done
	ln -s $(abspath $(COMPACT_VIEWS)) $(CLOCK_ENTRY_HANDOFF)/mbt_top
	$(MAKE) --no-print-directory check-views-liberty HANDOFF=$(CLOCK_ENTRY_HANDOFF) CHECKS_OUT=$(CLOCK_ENTRY)/checks
