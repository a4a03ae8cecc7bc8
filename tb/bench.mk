# TESTBENCH

BENCH_DIR     := build/bench
BENCH_BINARY  := $(BENCH_DIR)/Vcckd_tb
BENCH_FILES   := tb/kit_cells.sv tb/cckd_tb.sv
BENCH_RTL     := $(shell sed -e 's/\#.*//' -e '/^[+-]/d' rtl/files.f 2>/dev/null)
BENCH_RUNS    := workload burst two_chain idle stalls core_reset ring_reset ring b2b echo mix line_rate
BENCH_PERIOD  := 1

.PHONY: bench-build bench

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): rtl/files.f $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps \
	  --top-module cckd_tb --Mdir $(BENCH_DIR)/obj -o Vcckd_tb \
	  -f rtl/files.f $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }
	cp $(BENCH_DIR)/obj/Vcckd_tb $@

# Each run starts from the repository root with the core clock period appended, as signoff runs
# it. Every run goes ahead, and the target fails afterwards if any did not end in BENCH PASS.
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep . | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-12s %6s s  %s\n' $$run "$$seconds" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
