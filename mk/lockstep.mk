LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_TB := tb/rce_alloc_lockstep_tb.sv
LOCKSTEP_SEEDS := 1 2 3 4
LOCKSTEP_CYCLES := 1000000
LOCKSTEP_BAD := $(wildcard tests/cases/alloc_*.sed)

# the allocate unit at RTL freeze, renamed so that it builds beside the new one
LOCKSTEP_FROZEN_COMMIT := 24775b3
LOCKSTEP_FROZEN := $(LOCKSTEP_DIR)/rce_alloc_frozen.sv

.PHONY: alloc-lockstep alloc-lockstep-bad

$(LOCKSTEP_FROZEN): mk/lockstep.mk
	@mkdir -p $(LOCKSTEP_DIR)
	git show $(LOCKSTEP_FROZEN_COMMIT):rtl/rce_alloc.sv | sed 's/^module rce_alloc$$/module rce_alloc_frozen/' > $@.tmp
	@grep -q '^module rce_alloc_frozen$$' $@.tmp || { echo "no module rce_alloc at $(LOCKSTEP_FROZEN_COMMIT)"; exit 1; }
	@mv $@.tmp $@

# $(1) build folder, $(2) allocate unit under test
define lockstep_build
	@mkdir -p $(1)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --timescale 1ns/1ps \
	  --top-module rce_alloc_lockstep_tb -Mdir $(1)/obj \
	  rtl/rce_pkg.sv $(LOCKSTEP_FROZEN) $(2) $(LOCKSTEP_TB) > $(1)/build.log 2>&1 \
	  || { tail -n 40 $(1)/build.log; exit 1; }
endef

# $(1) build folder, $(2) seed
define lockstep_run
$(1)/obj/Vrce_alloc_lockstep_tb +verilator+rand+reset+2 +verilator+seed+$(2) +cycles=$(LOCKSTEP_CYCLES) > $(1)/seed_$(2).log 2>&1; \
[ "$$(grep -v '^- ' $(1)/seed_$(2).log | tail -n 1)" = "LOCKSTEP PASS" ]
endef

$(LOCKSTEP_DIR)/new/obj/Vrce_alloc_lockstep_tb: rtl/rce_pkg.sv rtl/rce_alloc.sv $(LOCKSTEP_FROZEN) $(LOCKSTEP_TB) mk/lockstep.mk
	$(call lockstep_build,$(LOCKSTEP_DIR)/new,rtl/rce_alloc.sv)

alloc-lockstep: $(LOCKSTEP_DIR)/new/obj/Vrce_alloc_lockstep_tb
	@failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  if $(call lockstep_run,$(LOCKSTEP_DIR)/new,$$seed); then \
	    echo "PASS seed $$seed"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed"; grep -m 3 -A 2 "MISMATCH\|LOCKSTEP FAIL" $(LOCKSTEP_DIR)/new/seed_$$seed.log; \
	  fi; \
	  grep '^FIGURE' $(LOCKSTEP_DIR)/new/seed_$$seed.log | sed 's/^/     /'; \
	done; \
	[ $$failed -eq 0 ]

# Every case edits a copy of the new unit and must fail on the first seed. An
# edit that changes nothing stops the target.
alloc-lockstep-bad: $(LOCKSTEP_FROZEN)
	@for case in $(LOCKSTEP_BAD); do \
	  name=$$(basename $$case .sed); \
	  folder=$(LOCKSTEP_DIR)/bad/$$name; \
	  mkdir -p $$folder; \
	  sed -f $$case rtl/rce_alloc.sv > $$folder/rce_alloc.sv; \
	  if cmp -s rtl/rce_alloc.sv $$folder/rce_alloc.sv; then echo "$$case left rtl/rce_alloc.sv as it was"; exit 1; fi; \
	  $(MAKE) --no-print-directory LOCKSTEP_CASE_DIR=$$folder alloc-lockstep-case || exit 1; \
	  if $(call lockstep_run,$$folder,1); then \
	    echo "$$case passed the lockstep run"; exit 1; \
	  fi; \
	  grep -m 1 -A 2 "MISMATCH" $$folder/seed_1.log; grep -v '^- ' $$folder/seed_1.log | tail -n 1; \
	  echo "$$case fails as it must"; \
	done

.PHONY: alloc-lockstep-case
alloc-lockstep-case:
	$(call lockstep_build,$(LOCKSTEP_CASE_DIR),$(LOCKSTEP_CASE_DIR)/rce_alloc.sv)
