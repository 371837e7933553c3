# queue and staging units together, with the completion register for credits
EXCHANGE_LOCKSTEP_DIR := $(BUILD)/exchange_lockstep
EXCHANGE_LOCKSTEP_TB := tb/rce_exchange_lockstep_tb.sv tb/rce_exchange_lockstep_pair.sv rtl/rce_cpl_out.sv \
  rtl/rce_sram_128x64.sv models/fakeregfile_128x64.sv
EXCHANGE_LOCKSTEP_UNITS := rce_cq rce_stage
EXCHANGE_LOCKSTEP_SOURCES := $(EXCHANGE_LOCKSTEP_UNITS:%=rtl/%.sv)

# the pair before the exchange path from the post decision into the list writes was shortened
EXCHANGE_LOCKSTEP_FROZEN_COMMIT := 4ff0739
EXCHANGE_LOCKSTEP_FROZEN := $(EXCHANGE_LOCKSTEP_UNITS:%=$(EXCHANGE_LOCKSTEP_DIR)/%_frozen.sv)

.PHONY: exchange-lockstep exchange-lockstep-bad exchange-lockstep-case

$(EXCHANGE_LOCKSTEP_DIR)/%_frozen.sv: mk/lockstep_exchange.mk
	$(call lockstep_frozen,$(EXCHANGE_LOCKSTEP_FROZEN_COMMIT),$*,$@)

$(EXCHANGE_LOCKSTEP_DIR)/new/obj/Vrce_exchange_lockstep_tb: rtl/rce_pkg.sv $(EXCHANGE_LOCKSTEP_SOURCES) $(EXCHANGE_LOCKSTEP_FROZEN) $(EXCHANGE_LOCKSTEP_TB) $(LOCKSTEP_HARNESS) mk/lockstep_exchange.mk
	$(call lockstep_build,$(EXCHANGE_LOCKSTEP_DIR)/new,$(EXCHANGE_LOCKSTEP_SOURCES),$(EXCHANGE_LOCKSTEP_FROZEN),$(EXCHANGE_LOCKSTEP_TB),rce_exchange_lockstep_tb)

exchange-lockstep: $(EXCHANGE_LOCKSTEP_DIR)/new/obj/Vrce_exchange_lockstep_tb
	$(call lockstep_seeds,$(EXCHANGE_LOCKSTEP_DIR)/new,rce_exchange_lockstep_tb)

# the cases exchange_cq_* and exchange_stage_* edit one unit each
exchange-lockstep-bad: $(EXCHANGE_LOCKSTEP_FROZEN)
	@[ -n "$(wildcard tests/cases/exchange_cq_*.sed)" ] && [ -n "$(wildcard tests/cases/exchange_stage_*.sed)" ] \
	  || { echo "a unit has no case in tests/cases"; exit 1; }
	$(call lockstep_bad,$(wildcard tests/cases/exchange_cq_*.sed),rce_cq,$(EXCHANGE_LOCKSTEP_DIR),rce_exchange_lockstep_tb,exchange-lockstep-case)
	$(call lockstep_bad,$(wildcard tests/cases/exchange_stage_*.sed),rce_stage,$(EXCHANGE_LOCKSTEP_DIR),rce_exchange_lockstep_tb,exchange-lockstep-case)

# the edited unit from the case folder, the other from rtl
exchange-lockstep-case:
	$(call lockstep_build,$(LOCKSTEP_CASE_DIR),$(foreach unit,$(EXCHANGE_LOCKSTEP_UNITS),$(firstword $(wildcard $(LOCKSTEP_CASE_DIR)/$(unit).sv) rtl/$(unit).sv)),$(EXCHANGE_LOCKSTEP_FROZEN),$(EXCHANGE_LOCKSTEP_TB),rce_exchange_lockstep_tb)
