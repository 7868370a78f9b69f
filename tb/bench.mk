SIM_VERILATOR ?= verilator
SIM_FOUR_STATE ?=
PYTHON ?= python3

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD ?= 0.709
BENCH_RUNS ?= test=rpki_directed test=family_split test=random_tables,seed=1 test=batch_atomic \
	test=busy_refusal test=core_reset test=axi_reset test=counters test=phase_error \
	test=workload test=sustained test=random_tables,seed=2

BENCH_SOURCES = rtl/sav_pkg.sv $(filter-out rtl/sav_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard tb/macros/*.v)) $(sort $(wildcard tb/cells/*.v)) tb/sav_tb.sv tb/sav_sram_check.sv
BENCH_CASES = $(wildcard tests/cases/*.axi tests/cases/*.hdr tests/cases/*.act)
BENCH_BINARY = $(BENCH_BUILD)/verilator/Vsav_tb

.PHONY: cases bench bench-four-state

cases:
	$(PYTHON) model/gen_cases.py

$(BENCH_BUILD)/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $@

$(BENCH_BINARY): $(BENCH_BUILD)/files.f $(BENCH_SOURCES)
	$(SIM_VERILATOR) --binary --timing -j $(BENCH_JOBS) --top-module sav_tb -Wno-fatal -Wno-lint -Wno-style \
		--Mdir $(BENCH_BUILD)/verilator -o Vsav_tb -f $(BENCH_BUILD)/files.f > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

# every run is kept going after a failure so that one log holds every miss
bench: $(BENCH_BINARY) $(BENCH_CASES)
	@mkdir -p $(BENCH_BUILD)/logs
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
		log=$(BENCH_BUILD)/logs/$$(echo $$run | tr '=,' '_-').log; \
		begin=$$(date +%s%N); \
		$(BENCH_BINARY) +verilator+quiet $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
		ms=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
		if [ $$code -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-26s %-4s %6d ms  %s\n' "$$run" $$verdict $$ms "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'total %d ms\n' $$(( ($$(date +%s%N) - start) / 1000000 )); \
	test $$failed -eq 0

bench-four-state: $(BENCH_BUILD)/files.f $(BENCH_CASES)
	@test -n "$(SIM_FOUR_STATE)" || { echo "SIM_FOUR_STATE names no simulator"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
		log=$(BENCH_BUILD)/four_state/$$(echo $$run | tr '=,' '_-').log; \
		$(SIM_FOUR_STATE) -f $(BENCH_BUILD)/files.f --top sav_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-26s %-4s %s\n' "$$run" $$verdict "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	test $$failed -eq 0
