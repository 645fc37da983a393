# =============================================================================
# sim.mk
# Testbench runs in the simulator and in Verilator
# =============================================================================

.PHONY: bench bench-verilator

SIM_DIR      := $(BUILD)/tb
SIM_THREADS  := 2
SIM_PERIOD   := 1.12
BENCH_TOP    := jota_cpc_tb
BENCH_RUNS   := workload snoop review_ordinary review_limits limits errors reset_core reset_fabric cases review_second \
                random,seed=1,cycles=12000 random,seed=2,cycles=20000
SIM_MODELS   := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv $(wildcard tb/models/asap7_cells.sv)
SIM_RTL      := rtl/cpc_pkg.sv $(filter-out rtl/cpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_SOURCES  := $(SIM_RTL) $(SIM_MODELS) tb/jota_cpc_tb.sv
BENCH_FILES  := $(SIM_SOURCES) $(wildcard tb/*.svh) tb/cpc_ref_model.sv tb/cpc_tb_pkg.sv

# -----------------------------------------------------------------------------
# Simulator, four states
# -----------------------------------------------------------------------------
# A run is written as its plusargs joined by commas, and writes its own log.
# It passes only when its last line is BENCH PASS and no line reports a
# failure.
bench: $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_DIR)/poppy/$$run.log; \
		poppy sim --top $(BENCH_TOP) -Itb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
			--cache $(SIM_DIR)/poppy/cache $(SIM_SOURCES) +test=$$(echo $$run | sed 's/,/ +/g') \
			+period_ns=$(SIM_PERIOD) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -vE '^(- |poppy: )' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -qiE 'BENCH FAIL|%Error|^ERROR|assertion failed' $$log; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run (exit $$status, $$log)"; grep -m 3 -iE 'BENCH FAIL|^ERROR' $$log; failed=1; \
		fi; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Verilator, two states, as the sign-off bench check builds it
# -----------------------------------------------------------------------------
bench-verilator: $(SIM_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_DIR)/verilator/$$run.log; \
		$(SIM_DIR)/verilator/V$(BENCH_TOP) +test=$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -qE 'BENCH FAIL|%Error' $$log; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run (exit $$status, $$log)"; grep -m 3 'BENCH FAIL' $$log; failed=1; \
		fi; \
	done; \
	exit $$failed

$(SIM_DIR)/verilator/V$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
		-Itb -Mdir $(SIM_DIR)/verilator $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 \
		|| { grep -A3 '%Error' $(SIM_DIR)/verilator/build.log | head -40; exit 1; }
