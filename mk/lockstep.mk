LOCKSTEP_SEEDS := 1 2 3 4
LOCKSTEP_CYCLES := 1000000
LOCKSTEP_JOBS ?= 4
LOCKSTEP_HARNESS := tb/rce_lockstep.svh tb/rce_lockstep_queue.svh tb/rce_lockstep_queue_random.svh \
  tb/rce_lockstep_cq_ports.svh tb/rce_lockstep_compare.svh

# Each family runs its new units beside a copy taken from FROZEN_COMMIT with
# git show and renamed, so that both build in one testbench. A case
# PREFIX_*.sed in tests/cases edits the unit named after it in CASES.

# allocate unit, against its RTL at freeze
ALLOC_LOCKSTEP_DIR := $(BUILD)/lockstep
ALLOC_LOCKSTEP_FROZEN_COMMIT := 24775b3
ALLOC_LOCKSTEP_UNITS := rce_alloc
ALLOC_LOCKSTEP_TB := tb/rce_alloc_lockstep_tb.sv
ALLOC_LOCKSTEP_CASES := alloc=rce_alloc

# completion queue unit, before its doorbell decode moved ahead of the port register
CQ_LOCKSTEP_DIR := $(BUILD)/cq_lockstep
CQ_LOCKSTEP_FROZEN_COMMIT := 120ca4d
CQ_LOCKSTEP_UNITS := rce_cq
CQ_LOCKSTEP_TB := tb/rce_cq_lockstep_tb.sv
CQ_LOCKSTEP_CASES := cq=rce_cq

# allocate unit with the command and key tables, before the valid-bit set
# decodes took both allocate candidates
TABLE_LOCKSTEP_DIR := $(BUILD)/table_lockstep
TABLE_LOCKSTEP_FROZEN_COMMIT := 4ff0739
TABLE_LOCKSTEP_UNITS := rce_alloc rce_cmd_table rce_key_table
TABLE_LOCKSTEP_TB := tb/rce_table_lockstep_tb.sv rtl/rce_sram_128x64.sv models/fakeregfile_128x64.sv
TABLE_LOCKSTEP_CASES := table_alloc=rce_alloc table_cmd=rce_cmd_table table_key=rce_key_table

# queue and staging units with the completion register for credits, before the
# exchange path from the post decision into the list writes was shortened
EXCHANGE_LOCKSTEP_DIR := $(BUILD)/exchange_lockstep
EXCHANGE_LOCKSTEP_FROZEN_COMMIT := 4ff0739
EXCHANGE_LOCKSTEP_UNITS := rce_cq rce_stage
EXCHANGE_LOCKSTEP_TB := tb/rce_exchange_lockstep_tb.sv tb/rce_exchange_lockstep_pair.sv rtl/rce_cpl_out.sv \
  rtl/rce_sram_128x64.sv models/fakeregfile_128x64.sv
EXCHANGE_LOCKSTEP_CASES := exchange_cq=rce_cq exchange_stage=rce_stage

# register map with the queue unit, before the status select moved into
# rce_regs as a registered decode of the ring address
REGS_LOCKSTEP_DIR := $(BUILD)/regs_lockstep
REGS_LOCKSTEP_FROZEN_COMMIT := 4ec1390
REGS_LOCKSTEP_UNITS := rce_regs rce_cq
REGS_LOCKSTEP_TB := tb/rce_regs_lockstep_tb.sv tb/rce_regs_lockstep_pair.sv rtl/rce_sync.sv
REGS_LOCKSTEP_CASES := stat_regs=rce_regs stat_cq=rce_cq

# $(1) commit, $(2) unit, $(3) output file
define lockstep_frozen
	@mkdir -p $(dir $(3))
	git show $(1):rtl/$(2).sv | sed 's/^module $(2) #($$/module $(2)_frozen #(/; s/^module $(2)$$/module $(2)_frozen/' > $(3).tmp
	@grep -q '^module $(2)_frozen' $(3).tmp || { echo "no module $(2) at $(1)"; exit 1; }
	@mv $(3).tmp $(3)
endef

# $(1) build folder, $(2) units under test, $(3) frozen units, $(4) testbench, $(5) top module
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

# Every case edits a copy of one new unit and must fail on the first seed. A
# unit without a case, or an edit that changes nothing, stops the target.
# $(1) cases (prefix=unit), $(2) build folder, $(3) top module, $(4) case build target
define lockstep_bad
	@for pair in $(1); do \
	  unit=$${pair#*=}; \
	  for case in tests/cases/$${pair%=*}_*.sed; do \
	    [ -f $$case ] || { echo "$$unit has no case in tests/cases"; exit 1; }; \
	    name=$$(basename $$case .sed); \
	    folder=$(2)/bad/$$name; \
	    mkdir -p $$folder; \
	    sed -f $$case rtl/$$unit.sv > $$folder/$$unit.sv; \
	    if cmp -s rtl/$$unit.sv $$folder/$$unit.sv; then echo "$$case left rtl/$$unit.sv as it was"; exit 1; fi; \
	    $(MAKE) --no-print-directory LOCKSTEP_CASE_DIR=$$folder $(4) || exit 1; \
	    if $(call lockstep_run,$$folder,1,$(3)); then \
	      echo "$$case passed the lockstep run"; exit 1; \
	    fi; \
	    grep -m 1 -A 2 "MISMATCH" $$folder/seed_1.log; grep -v '^- ' $$folder/seed_1.log | tail -n 1; \
	    echo "$$case fails as it must"; \
	  done; \
	done
endef

# the edited unit from the case folder, the others from rtl
# $(1) units
lockstep_case_units = $(foreach unit,$(1),$(firstword $(wildcard $(LOCKSTEP_CASE_DIR)/$(unit).sv) rtl/$(unit).sv))

# $(1) family and target name, $(2) prefix of the family's variables
define lockstep_family
$(2)_LOCKSTEP_FROZEN := $($(2)_LOCKSTEP_UNITS:%=$($(2)_LOCKSTEP_DIR)/%_frozen.sv)

.PHONY: $(1)-lockstep $(1)-lockstep-bad $(1)-lockstep-case

$($(2)_LOCKSTEP_DIR)/%_frozen.sv: mk/lockstep.mk
	$$(call lockstep_frozen,$($(2)_LOCKSTEP_FROZEN_COMMIT),$$*,$$@)

$($(2)_LOCKSTEP_DIR)/new/obj/Vrce_$(1)_lockstep_tb: rtl/rce_pkg.sv $($(2)_LOCKSTEP_UNITS:%=rtl/%.sv) \
  $$($(2)_LOCKSTEP_FROZEN) $($(2)_LOCKSTEP_TB) $(LOCKSTEP_HARNESS) mk/lockstep.mk
	$$(call lockstep_build,$($(2)_LOCKSTEP_DIR)/new,$($(2)_LOCKSTEP_UNITS:%=rtl/%.sv),$$($(2)_LOCKSTEP_FROZEN),$($(2)_LOCKSTEP_TB),rce_$(1)_lockstep_tb)

$(1)-lockstep: $($(2)_LOCKSTEP_DIR)/new/obj/Vrce_$(1)_lockstep_tb
	$$(call lockstep_seeds,$($(2)_LOCKSTEP_DIR)/new,rce_$(1)_lockstep_tb)

$(1)-lockstep-bad: $$($(2)_LOCKSTEP_FROZEN)
	$$(call lockstep_bad,$($(2)_LOCKSTEP_CASES),$($(2)_LOCKSTEP_DIR),rce_$(1)_lockstep_tb,$(1)-lockstep-case)

$(1)-lockstep-case:
	$$(call lockstep_build,$$(LOCKSTEP_CASE_DIR),$$(call lockstep_case_units,$($(2)_LOCKSTEP_UNITS)),$$($(2)_LOCKSTEP_FROZEN),$($(2)_LOCKSTEP_TB),rce_$(1)_lockstep_tb)
endef

$(eval $(call lockstep_family,alloc,ALLOC))
$(eval $(call lockstep_family,cq,CQ))
$(eval $(call lockstep_family,table,TABLE))
$(eval $(call lockstep_family,exchange,EXCHANGE))
$(eval $(call lockstep_family,regs,REGS))
