BENCH_DIR := $(BUILD)/bench
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# the macro's model and the set-up include are shared with the scan and reset
# benches (mk/scan.mk), and the case generator reads the include's constants
BENCH_MODELS := models/fakeregfile_128x64.sv
BENCH_INCLUDE := tb
BENCH_SETUP := $(BENCH_INCLUDE)/rce_tb_setup.svh
BENCH_RTL := rtl/rce_pkg.sv $(filter-out rtl/rce_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(BENCH_MODELS)
BENCH_TB := tb/rce_tb.sv
BENCH_INCLUDED := $(BENCH_SETUP) tb/rce_tb_sink.sv tb/rce_tb_host.sv tb/rce_tb_dma.sv tb/rce_tb_ring.sv
BENCH_LIBRARY := $(addprefix -v $(BENCH_CELLS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_RUNS := flood shift order stale keys disable backpressure ring core_reset ring_reset random_1 random_2
BENCH_PERIOD := 1.2047
RUN ?= $(BENCH_RUNS)

.PHONY: bench bench-build bench-cases

bench: bench-build
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(RUN); do \
	  case $$run in \
	    random_*) args="+test=random +seed=$${run#random_}" ;; \
	    *) args="+test=$$run" ;; \
	  esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vrce_tb $$args +verilator+rand+reset+2 +verilator+seed+7 +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/runs/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/runs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf "PASS %-13s %6.2f s\n" $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); \
	    printf "FAIL %-13s %6.2f s  %s\n" $$run $$seconds "$$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/runs/$$run.log)"; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/runs/$$run.log | sed 's/^/     /'; \
	done; \
	printf "total %.2f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	[ $$failed -eq 0 ]

bench-build: $(BENCH_DIR)/obj/Vrce_tb

$(BENCH_DIR)/obj/Vrce_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_INCLUDED) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module rce_tb -Mdir $(BENCH_DIR)/obj -I$(BENCH_INCLUDE) \
	  $(BENCH_RTL) $(BENCH_TB) $(BENCH_LIBRARY) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# the committed stimulus is regenerated only on request
bench-cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
