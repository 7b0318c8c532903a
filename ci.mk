# Continuous integration targets

CI_OUT := build/ci
CI_JOBS ?= 8
CI_STEPS := ci-sram-model ci-bench-part ci-bench-top ci-layout ci-eq ci-early ci-floorplan

.PHONY: ci $(CI_STEPS)

# Run every step, then print the tally
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/passed $(CI_OUT)/failed; touch $(CI_OUT)/passed $(CI_OUT)/failed
	@for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then echo $$step >> $(CI_OUT)/passed; \
	    else echo $$step >> $(CI_OUT)/failed; echo "ci: $$step FAILED"; fi; \
	done
	@echo "ci: failed steps: $$(tr '\n' ' ' < $(CI_OUT)/failed)"
	@echo "$$(wc -l < $(CI_OUT)/passed) passed, $$(wc -l < $(CI_OUT)/failed) failed"
	@test ! -s $(CI_OUT)/failed

# Check the bench and its mutants at both levels
ci-bench-part:
	signoff run signoff/mbt_part.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/part

ci-bench-top:
	signoff run signoff/mbt_top.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/top

# Place the partition and hold it to its targets
ci-layout: ci-place

ci-eq: eq-part

ci-early: signoff-early

# Both placed levels held to their floorplan targets
ci-floorplan: check-floorplan

ci-sram-model: sram-model
