# Testbench runs

TB_BUILD := build/tb
TB_PERIOD_NS := 7.518
TB_THREADS := 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_SOURCES := \
  tb/sram/mbt_sram_models.sv \
  tb/mbt_fault_pkg.sv \
  tb/cells/sg13g2_slgcp_1.sv \
  $(wildcard rtl/common/*.sv) \
  $(wildcard rtl/part/*.sv) \
  $(wildcard rtl/top/*.sv) \
  model/mbt_model_pkg.sv \
  tb/mbt_tb.sv

# Runs, one per entry; commas separate the plusargs of a run
TB_RUNS := \
  test=workload \
  test=reset_core \
  test=reset_axi,aclk_phase=1 \
  test=reset_tap \
  test=axi,aclk_phase=0 \
  test=axi,aclk_phase=1 \
  test=bist_tracking \
  test=bist_stopped \
  test=bist_tck_stopped \
  test=steer \
  test=errors \
  test=long_dwell \
  test=hold

.PHONY: sim-verilator sim-rtl

$(TB_BUILD)/files.f: $(TB_SOURCES) tests/tests.mk
	mkdir -p $(TB_BUILD)
	printf '%s\n' -DFUNCTIONAL $(TB_SOURCES) > $@

$(TB_BUILD)/verilator/mbt_tb: $(TB_BUILD)/files.f
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(TB_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mbt_tb -Mdir $(TB_BUILD)/verilator -o mbt_tb -f $(TB_BUILD)/files.f

# Run every entry and fail on any BENCH FAIL or missing BENCH PASS
sim-verilator: $(TB_BUILD)/verilator/mbt_tb
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_BUILD)/verilator-$$run.log; \
	  echo "simulating $$args"; \
	  start=$$(date +%s%N); \
	  $(TB_BUILD)/verilator/mbt_tb $$args > $$log 2>&1; \
	  end=$$(date +%s%N); \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", ($$end - $$start) / 1e9 }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  grep '^FIGURE' $$log || true; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "  pass in $$seconds s"; \
	  else \
	    echo "  FAIL in $$seconds s, see $$log"; grep -m 3 -i 'error\|fail\|expected' $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Four-state runs; SIM comes from the tool settings
sim-rtl: $(TB_BUILD)/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_BUILD)/rtl-$$run.log; \
	  echo "simulating $$args"; \
	  $(SIM) -f $(TB_BUILD)/files.f --top mbt_tb $$args > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "  pass"; \
	  else echo "  FAIL, see $$log"; grep -m 3 -i 'error\|fail\|expected' $$log; failed=1; fi; \
	done; \
	exit $$failed

# SRAM model against the kit's model, and once damaged so that the check is seen to fail
SRAM_MODEL_BUILD := build/sram_model
SRAM_MODEL_SOURCES := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/mbt_fault_pkg.sv tests/sram_model/sram_model_tb.sv

define sram_model_run
	@mkdir -p $(SRAM_MODEL_BUILD)/$(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module sram_model_tb \
	  -Mdir $(SRAM_MODEL_BUILD)/$(1) -o sram_model_tb $(SRAM_MODEL_SOURCES) $(2) > $(SRAM_MODEL_BUILD)/$(1)/build.log 2>&1 || \
	  { tail -n 20 $(SRAM_MODEL_BUILD)/$(1)/build.log; exit 1; }
	$(SRAM_MODEL_BUILD)/$(1)/sram_model_tb > $(SRAM_MODEL_BUILD)/$(1)/run.log 2>&1; grep '^sram_model\|^SRAM MODEL' $(SRAM_MODEL_BUILD)/$(1)/run.log | head -n 12
endef

.PHONY: sram-model
sram-model:
	$(call sram_model_run,sound,tb/sram/mbt_sram_models.sv)
	@test "$$(grep '^SRAM MODEL' $(SRAM_MODEL_BUILD)/sound/run.log)" = "SRAM MODEL PASS"
	sed 's/if (read) read_word <= written;/if (read) read_word <= array[address];/' tb/sram/mbt_sram_models.sv \
	  > $(SRAM_MODEL_BUILD)/damaged.sv
	@! cmp -s tb/sram/mbt_sram_models.sv $(SRAM_MODEL_BUILD)/damaged.sv || { echo "sram-model: damage not applied"; exit 1; }
	$(call sram_model_run,damaged,$(SRAM_MODEL_BUILD)/damaged.sv)
	@grep -q '^SRAM MODEL FAIL' $(SRAM_MODEL_BUILD)/damaged/run.log || { echo "sram-model: the damaged model passed"; exit 1; }
	@echo "sram-model: the model matches the kit's, and the damaged copy fails"
