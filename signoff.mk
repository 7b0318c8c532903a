# Whole sign-off of both levels

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-part signoff-top

# Build every level to GDS, then run the sign-off command and the own checks
signoff: views
	@status=0; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final PART_GATES=$(PART)/final.v TOP_GATES=$(TOP)/final.v || status=1; \
	exit $$status

signoff-part:
	signoff run signoff/mbt_part.toml -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/mbt_top.toml -j $(SIGNOFF_JOBS)
