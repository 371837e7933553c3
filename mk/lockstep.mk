LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_SEEDS := 1 2 3 4
LOCKSTEP_CYCLES := 1000000
LOCKSTEP_JOBS ?= 4
LOCKSTEP_HARNESS := tb/rce_lockstep.svh

# allocate unit
LOCKSTEP_TB := tb/rce_alloc_lockstep_tb.sv
LOCKSTEP_BAD := $(wildcard tests/cases/alloc_*.sed)

# the allocate unit at RTL freeze, renamed so that it builds beside the new one
LOCKSTEP_FROZEN_COMMIT := 24775b3
LOCKSTEP_FROZEN := $(LOCKSTEP_DIR)/rce_alloc_frozen.sv

# completion queue unit
CQ_LOCKSTEP_DIR := $(BUILD)/cq_lockstep
CQ_LOCKSTEP_TB := tb/rce_cq_lockstep_tb.sv
CQ_LOCKSTEP_BAD := $(wildcard tests/cases/cq_*.sed)

# the queue unit before its doorbell decode moved ahead of the port register
CQ_LOCKSTEP_FROZEN_COMMIT := 120ca4d
CQ_LOCKSTEP_FROZEN := $(CQ_LOCKSTEP_DIR)/rce_cq_frozen.sv

# allocate unit with the command and key tables, as one group
TABLE_LOCKSTEP_DIR := $(BUILD)/table_lockstep
TABLE_LOCKSTEP_TB := tb/rce_table_lockstep_tb.sv rtl/rce_sram_128x64.sv models/fakeregfile_128x64.sv
TABLE_LOCKSTEP_UNITS := rce_alloc rce_cmd_table rce_key_table
TABLE_LOCKSTEP_SOURCES := $(TABLE_LOCKSTEP_UNITS:%=rtl/%.sv)

# the group before the valid-bit set decodes took both allocate candidates
TABLE_LOCKSTEP_FROZEN_COMMIT := 4ff0739
TABLE_LOCKSTEP_FROZEN := $(TABLE_LOCKSTEP_UNITS:%=$(TABLE_LOCKSTEP_DIR)/%_frozen.sv)

.PHONY: alloc-lockstep alloc-lockstep-bad cq-lockstep cq-lockstep-bad table-lockstep table-lockstep-bad

# $(1) commit, $(2) unit, $(3) output file
define lockstep_frozen
	@mkdir -p $(dir $(3))
	git show $(1):rtl/$(2).sv | sed 's/^module $(2) #($$/module $(2)_frozen #(/; s/^module $(2)$$/module $(2)_frozen/' > $(3).tmp
	@grep -q '^module $(2)_frozen' $(3).tmp || { echo "no module $(2) at $(1)"; exit 1; }
	@mv $(3).tmp $(3)
endef

$(LOCKSTEP_FROZEN): mk/lockstep.mk
	$(call lockstep_frozen,$(LOCKSTEP_FROZEN_COMMIT),rce_alloc,$@)

$(CQ_LOCKSTEP_FROZEN): mk/lockstep.mk
	$(call lockstep_frozen,$(CQ_LOCKSTEP_FROZEN_COMMIT),rce_cq,$@)

$(TABLE_LOCKSTEP_DIR)/%_frozen.sv: mk/lockstep.mk
	$(call lockstep_frozen,$(TABLE_LOCKSTEP_FROZEN_COMMIT),$*,$@)

# $(1) build folder, $(2) unit under test, $(3) frozen unit, $(4) testbench, $(5) top module
define lockstep_build
	@mkdir -p $(1)
	verilator --binary --timing -j $(LOCKSTEP_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --timescale 1ns/1ps \
	  --top-module $(5) -Mdir $(1)/obj -Itb \
	  rtl/rce_pkg.sv $(3) $(2) $(4) > $(1)/build.log 2>&1 \
	  || { tail -n 40 $(1)/build.log; exit 1; }
endef

# $(1) build folder, $(2) seed, $(3) top module
define lockstep_run
$(1)/obj/V$(3) +verilator+rand+reset+2 +verilator+seed+$(2) +cycles=$(LOCKSTEP_CYCLES) > $(1)/seed_$(2).log 2>&1; \
[ "$$(grep -v '^- ' $(1)/seed_$(2).log | tail -n 1)" = "LOCKSTEP PASS" ]
endef

# $(1) build folder, $(2) top module
define lockstep_seeds
	@failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  if $(call lockstep_run,$(1),$$seed,$(2)); then \
	    echo "PASS seed $$seed"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL seed $$seed"; grep -m 3 -A 2 "MISMATCH\|LOCKSTEP FAIL" $(1)/seed_$$seed.log; \
	  fi; \
	  grep '^FIGURE' $(1)/seed_$$seed.log | sed 's/^/     /'; \
	done; \
	[ $$failed -eq 0 ]
endef

# Every case edits a copy of the new unit and must fail on the first seed. An
# edit that changes nothing stops the target.
# $(1) cases, $(2) unit, $(3) build folder, $(4) top module, $(5) case build target
define lockstep_bad
	@for case in $(1); do \
	  name=$$(basename $$case .sed); \
	  folder=$(3)/bad/$$name; \
	  mkdir -p $$folder; \
	  sed -f $$case rtl/$(2).sv > $$folder/$(2).sv; \
	  if cmp -s rtl/$(2).sv $$folder/$(2).sv; then echo "$$case left rtl/$(2).sv as it was"; exit 1; fi; \
	  $(MAKE) --no-print-directory LOCKSTEP_CASE_DIR=$$folder $(5) || exit 1; \
	  if $(call lockstep_run,$$folder,1,$(4)); then \
	    echo "$$case passed the lockstep run"; exit 1; \
	  fi; \
	  grep -m 1 -A 2 "MISMATCH" $$folder/seed_1.log; grep -v '^- ' $$folder/seed_1.log | tail -n 1; \
	  echo "$$case fails as it must"; \
	done
endef

$(LOCKSTEP_DIR)/new/obj/Vrce_alloc_lockstep_tb: rtl/rce_pkg.sv rtl/rce_alloc.sv $(LOCKSTEP_FROZEN) $(LOCKSTEP_TB) $(LOCKSTEP_HARNESS) mk/lockstep.mk
	$(call lockstep_build,$(LOCKSTEP_DIR)/new,rtl/rce_alloc.sv,$(LOCKSTEP_FROZEN),$(LOCKSTEP_TB),rce_alloc_lockstep_tb)

alloc-lockstep: $(LOCKSTEP_DIR)/new/obj/Vrce_alloc_lockstep_tb
	$(call lockstep_seeds,$(LOCKSTEP_DIR)/new,rce_alloc_lockstep_tb)

alloc-lockstep-bad: $(LOCKSTEP_FROZEN)
	$(call lockstep_bad,$(LOCKSTEP_BAD),rce_alloc,$(LOCKSTEP_DIR),rce_alloc_lockstep_tb,alloc-lockstep-case)

$(CQ_LOCKSTEP_DIR)/new/obj/Vrce_cq_lockstep_tb: rtl/rce_pkg.sv rtl/rce_cq.sv $(CQ_LOCKSTEP_FROZEN) $(CQ_LOCKSTEP_TB) $(LOCKSTEP_HARNESS) mk/lockstep.mk
	$(call lockstep_build,$(CQ_LOCKSTEP_DIR)/new,rtl/rce_cq.sv,$(CQ_LOCKSTEP_FROZEN),$(CQ_LOCKSTEP_TB),rce_cq_lockstep_tb)

cq-lockstep: $(CQ_LOCKSTEP_DIR)/new/obj/Vrce_cq_lockstep_tb
	$(call lockstep_seeds,$(CQ_LOCKSTEP_DIR)/new,rce_cq_lockstep_tb)

cq-lockstep-bad: $(CQ_LOCKSTEP_FROZEN)
	$(call lockstep_bad,$(CQ_LOCKSTEP_BAD),rce_cq,$(CQ_LOCKSTEP_DIR),rce_cq_lockstep_tb,cq-lockstep-case)

$(TABLE_LOCKSTEP_DIR)/new/obj/Vrce_table_lockstep_tb: rtl/rce_pkg.sv $(TABLE_LOCKSTEP_SOURCES) $(TABLE_LOCKSTEP_FROZEN) $(TABLE_LOCKSTEP_TB) $(LOCKSTEP_HARNESS) mk/lockstep.mk
	$(call lockstep_build,$(TABLE_LOCKSTEP_DIR)/new,$(TABLE_LOCKSTEP_SOURCES),$(TABLE_LOCKSTEP_FROZEN),$(TABLE_LOCKSTEP_TB),rce_table_lockstep_tb)

table-lockstep: $(TABLE_LOCKSTEP_DIR)/new/obj/Vrce_table_lockstep_tb
	$(call lockstep_seeds,$(TABLE_LOCKSTEP_DIR)/new,rce_table_lockstep_tb)

# the cases table_alloc_*, table_cmd_* and table_key_* edit one unit each
table-lockstep-bad: $(TABLE_LOCKSTEP_FROZEN)
	$(call lockstep_bad,$(wildcard tests/cases/table_alloc_*.sed),rce_alloc,$(TABLE_LOCKSTEP_DIR),rce_table_lockstep_tb,table-lockstep-case)
	$(call lockstep_bad,$(wildcard tests/cases/table_cmd_*.sed),rce_cmd_table,$(TABLE_LOCKSTEP_DIR),rce_table_lockstep_tb,table-lockstep-case)
	$(call lockstep_bad,$(wildcard tests/cases/table_key_*.sed),rce_key_table,$(TABLE_LOCKSTEP_DIR),rce_table_lockstep_tb,table-lockstep-case)

.PHONY: alloc-lockstep-case cq-lockstep-case table-lockstep-case
alloc-lockstep-case:
	$(call lockstep_build,$(LOCKSTEP_CASE_DIR),$(LOCKSTEP_CASE_DIR)/rce_alloc.sv,$(LOCKSTEP_FROZEN),$(LOCKSTEP_TB),rce_alloc_lockstep_tb)

cq-lockstep-case:
	$(call lockstep_build,$(LOCKSTEP_CASE_DIR),$(LOCKSTEP_CASE_DIR)/rce_cq.sv,$(CQ_LOCKSTEP_FROZEN),$(CQ_LOCKSTEP_TB),rce_cq_lockstep_tb)

# the edited unit from the case folder, the others from rtl
table-lockstep-case:
	$(call lockstep_build,$(LOCKSTEP_CASE_DIR),$(foreach unit,$(TABLE_LOCKSTEP_UNITS),$(firstword $(wildcard $(LOCKSTEP_CASE_DIR)/$(unit).sv) rtl/$(unit).sv)),$(TABLE_LOCKSTEP_FROZEN),$(TABLE_LOCKSTEP_TB),rce_table_lockstep_tb)
