# Whole sign-off of both levels

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS ?= 6
# Options of both whole runs, such as --record or --release
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top top-eco-stage signoff-top-whole handoff release

# Build every level to GDS, then run the sign-off command and the own checks.
# The partition's whole run and the top's layout, extraction and ECO go side by side; the top's whole run follows the
# partition's, since it takes the partition as a black box only on that run's passing drc and lvs of the same GDS.
# The hand-off views read the ECO layout, so they are written and checked beside the top's whole run.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-part top-eco-stage || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-top-whole handoff || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final TOP_STAGE=6_eco TOP_FINAL_STAGE=6_eco PART_GATES=$(PART)/final.v \
	  TOP_GATES=$(TOP)/6_eco.v || status=1; \
	exit $$status

signoff-part: $(PART)/final.gds $(PART)/mbt_part.lef
	signoff run signoff/mbt_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top's routed layout first gets the sign-off extraction, the ECO stage repairs timing and capacitance on it, and
# the whole run judges the ECO's layout.
ECO_EXTRACTION = $(SIGNOFF_OUT)/mbt_top_extraction
top-eco-stage: $(PART)/final.gds $(PART)/mbt_part.lef $(TOP)/final.gds
	signoff run signoff/mbt_top.toml -j $(SIGNOFF_JOBS) --only parasitics --out $(ECO_EXTRACTION)
	test -s $(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef && test -s $(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef
	$(MAKE) --no-print-directory eco ECO_PARASITICS=$(ECO_EXTRACTION)/parasitics

signoff-top-whole:
	signoff run signoff/mbt_top.toml -j $(SIGNOFF_JOBS) -D layout=6_eco $(SIGNOFF_FLAGS)

signoff-top: top-eco-stage
	$(MAKE) --no-print-directory signoff-top-whole

# Hand-off views of both levels and their checks
handoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory check-views

# Release runs of both levels, on the layouts that make signoff built
# The record in runs/signoff.csv must come from --record runs on the same layouts and be committed first. The
# partition goes first, because the top takes it as a black box only on its passing run of the same GDS.
release:
	test -s $(PART)/final.gds -a -s $(TOP)/6_eco.gds || { echo "release: no layouts in $(BUILD), run make signoff first"; exit 1; }
	signoff run signoff/mbt_part.toml -j $(SIGNOFF_JOBS) --release
	signoff run signoff/mbt_top.toml -j $(SIGNOFF_JOBS) -D layout=6_eco --release
