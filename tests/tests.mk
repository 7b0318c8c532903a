# Testbench runs

TB_BUILD := build/tb
TB_PERIOD_NS := 7.518
TB_THREADS := 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_SOURCES := \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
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
