# BIST status ECO

ECO_BUILD = $(BUILD)/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_RELEASE = $(ECO_BUILD)/release
ECO_RTL_PATCH := eco/bist_status_rtl.patch
ECO_BENCH_PATCH := eco/bist_status_bench.patch
ECO_SOURCES := rtl tb tests model
ECO_STEP := test=bist_tck_stopped
ECO_STEP_LOG := build/tb/verilator-$(ECO_STEP).log

.PHONY: eco-tree eco-bench

# Copy the committed sources into a folder and apply patches to it
# Fuzz is refused, so that a patch that has drifted from the tree fails here rather than landing elsewhere.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	git archive HEAD $(ECO_SOURCES) | tar -x -C $(1)
	@for patch_file in $(2); do \
	  echo "eco: applying $$patch_file to $(1)"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch_file \
	    || { echo "eco: $$patch_file does not apply"; exit 1; }; \
	done
endef

# Run bench entries in a copied tree
ECO_SIM = $(MAKE) --no-print-directory -C $(1) -f tests/tests.mk TB_THREADS=$(THREADS) $(2) sim-verilator

eco-tree:
	$(call eco_copy,$(ECO_TREE),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

# Show the fault on the release RTL, then pass the new step and every run on the patched RTL
eco-bench: eco-tree
	$(call eco_copy,$(ECO_RELEASE),$(ECO_BENCH_PATCH))
	@echo "eco: new step on the release RTL, which must fail"
	@if $(call ECO_SIM,$(ECO_RELEASE),TB_RUNS=$(ECO_STEP)); then \
	  echo "eco: FAIL, the release RTL passed $(ECO_STEP)"; exit 1; fi
	@grep -q '^BENCH FAIL' $(ECO_RELEASE)/$(ECO_STEP_LOG) \
	  && grep -q 'BIST_STATUS after tck restarts: expected' $(ECO_RELEASE)/$(ECO_STEP_LOG) \
	  || { echo "eco: FAIL, the release RTL did not fail on the status read after tck restarts"; exit 1; }
	@echo "eco: release RTL fails as expected:"
	@grep -m 1 'BIST_STATUS after tck restarts' $(ECO_RELEASE)/$(ECO_STEP_LOG)
	@echo "eco: new step on the patched RTL, which must pass"
	@$(call ECO_SIM,$(ECO_TREE),TB_RUNS=$(ECO_STEP)) || { echo "eco: FAIL, the patched RTL failed $(ECO_STEP)"; exit 1; }
	@grep 'after tck restarts' $(ECO_TREE)/$(ECO_STEP_LOG)
	@echo "eco: every run on the patched RTL"
	@$(call ECO_SIM,$(ECO_TREE),) || { echo "eco: FAIL, a run failed on the patched RTL"; exit 1; }
	@echo "eco: PASS, the release RTL fails $(ECO_STEP) and the patched RTL passes every run"
