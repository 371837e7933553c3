SYNTH_DIR := $(BUILD)/synth
SYNTH_SOURCES = $(sort $(wildcard rtl/*.sv))

# flops and ties take the first threshold; slvt is left to timing repair
SYNTH_VT ?= LVT RVT
SYNTH_DELAY_PS ?= 1000
SYNTH_GATE_MIN ?= 8

.PHONY: synth FORCE
FORCE:

synth: $(SYNTH_DIR)/rce.v

$(SYNTH_DIR)/inputs.stamp: FORCE
	@STAMP_EXTRA="$(SYNTH_VT) $(SYNTH_DELAY_PS) $(SYNTH_GATE_MIN)" scripts/stamp.sh $@ flow/synth.tcl $(SYNTH_SOURCES)

$(SYNTH_DIR)/rce.v: $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) SYNTH_GATE_MIN=$(SYNTH_GATE_MIN) \
		/usr/bin/time -f "synthesis %e s, %M kB" -o $(SYNTH_DIR)/time.txt \
		yosys -c flow/synth.tcl -l $(SYNTH_DIR)/synth.log >/dev/null || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/time.txt >> $(SYNTH_DIR)/stat.txt
	@head -n 10 $(SYNTH_DIR)/stat.txt

SDC_DIR := $(BUILD)/sdc
SDC_MODES := func shift capture flow
SDC_BAD := $(wildcard tests/cases/sdc_*.sdc)
SDC_RUN = sta -no_init -no_splash -threads 2 -exit flow/sdc_check.tcl

.PHONY: sdc-check sdc-check-bad
sdc-check: $(SDC_MODES:%=$(SDC_DIR)/%.ok)

$(SDC_DIR)/inputs.stamp: FORCE $(SYNTH_DIR)/rce.v
	@STAMP_EXTRA="$(SDC_MODES)" scripts/stamp.sh $@ flow/sdc_check.tcl $(wildcard constraints/*.sdc) $(SYNTH_DIR)/rce.v

# the flow's constraints alone may give a register a functional and a test clock
$(SDC_DIR)/%.ok: $(SDC_DIR)/inputs.stamp $(SYNTH_DIR)/rce.v
	@rm -f $@
	@SDC_ONE_CLOCK=$(if $(filter flow,$*),0,1) SDC_NETLIST=$(SYNTH_DIR)/rce.v SDC_FILE=constraints/rce_$*.sdc SDC_OUT=$(SDC_DIR)/$* \
		$(SDC_RUN) > $(SDC_DIR)/$*.out 2>&1 || { cat $(SDC_DIR)/$*.log; tail -n 5 $(SDC_DIR)/$*.out; exit 1; }
	@tail -n 1 $(SDC_DIR)/$*.out | tee $@

# every case under tests/cases must fail the check
sdc-check-bad: $(SYNTH_DIR)/rce.v
	@mkdir -p $(SDC_DIR)/bad
	@for case in $(SDC_BAD); do \
		name=$$(basename $$case .sdc); \
		if SDC_ONE_CLOCK=1 SDC_NETLIST=$(SYNTH_DIR)/rce.v SDC_FILE=$$case SDC_OUT=$(SDC_DIR)/bad/$$name \
			$(SDC_RUN) > $(SDC_DIR)/bad/$$name.out 2>&1; then \
			echo "$$case passed the constraint check"; exit 1; \
		fi; \
		grep -h "^Warning\|^Error" $(SDC_DIR)/bad/$$name.log $(SDC_DIR)/bad/$$name.out | grep -v "^Warning 1212" | head -n 3; \
		echo "$$case fails as it must"; \
	done

# Hold requirement and setup time at every register-file input under each
# mode's constraints that clocks the macros, at FF (Budgets, Macro hold: 50 ps
# of hold with the 10% derate and 8 ps of uncertainty need 63 ps; the setup
# time of 50 ps takes the same derate)
MACRO_CHECK_DIR := $(BUILD)/macro_check
MACRO_CHECK_MODES := func capture
MACRO_CHECK_HOLD := 63.0
MACRO_CHECK_SETUP := 55.0
MACRO_CHECK_RUN = MACRO_CHECK_NETLIST=$(SYNTH_DIR)/rce.v MACRO_CHECK_LIB=$(MACRO_LIB) \
	MACRO_CHECK_HOLD=$(MACRO_CHECK_HOLD) MACRO_CHECK_SETUP=$(MACRO_CHECK_SETUP) \
	sta -no_init -no_splash -threads 2 -exit scripts/macro_check.tcl

.PHONY: macro-check macro-check-bad
macro-check: $(MACRO_CHECK_MODES:%=$(MACRO_CHECK_DIR)/%.ok)

$(MACRO_CHECK_DIR)/inputs.stamp: FORCE $(SYNTH_DIR)/rce.v $(MACRO_LIB)
	@mkdir -p $(MACRO_CHECK_DIR)
	@STAMP_EXTRA="$(MACRO_CHECK_HOLD) $(MACRO_CHECK_SETUP)" scripts/stamp.sh $@ scripts/macro_check.tcl \
		$(wildcard constraints/*.sdc) $(SYNTH_DIR)/rce.v $(MACRO_LIB)

$(MACRO_CHECK_DIR)/%.ok: $(MACRO_CHECK_DIR)/inputs.stamp $(SYNTH_DIR)/rce.v $(MACRO_LIB)
	@rm -f $@
	@MACRO_CHECK_MODE=$* MACRO_CHECK_SDC=constraints/rce_$*.sdc $(MACRO_CHECK_RUN) > $(MACRO_CHECK_DIR)/$*.log 2>&1; status=$$?; \
		grep -E '^(ok  |MISS)' $(MACRO_CHECK_DIR)/$*.log; \
		[ $$status -eq 0 ] || { grep -q '^MISS' $(MACRO_CHECK_DIR)/$*.log || tail -n 10 $(MACRO_CHECK_DIR)/$*.log; exit 1; }
	@grep -E '^ok  ' $(MACRO_CHECK_DIR)/$*.log > $@

# the case removes the check derate from a copy of the constraints, which
# leaves 58 ps of hold, and must fail
macro-check-bad: $(SYNTH_DIR)/rce.v $(MACRO_LIB)
	@rm -rf $(MACRO_CHECK_DIR)/bad
	@mkdir -p $(MACRO_CHECK_DIR)/bad
	@cp constraints/*.sdc $(MACRO_CHECK_DIR)/bad/
	sed -i -f tests/cases/macro_check_underated.sed $(MACRO_CHECK_DIR)/bad/rce_common.sdc
	@if cmp -s constraints/rce_common.sdc $(MACRO_CHECK_DIR)/bad/rce_common.sdc; then \
		echo "tests/cases/macro_check_underated.sed left the constraints as they were"; exit 1; fi
	@if MACRO_CHECK_MODE=func MACRO_CHECK_SDC=$(MACRO_CHECK_DIR)/bad/rce_func.sdc $(MACRO_CHECK_RUN) \
		> $(MACRO_CHECK_DIR)/bad/func.log 2>&1; then \
		echo "the macro check passed constraints without the check derate"; exit 1; fi
	@grep -m 3 '^MISS' $(MACRO_CHECK_DIR)/bad/func.log || { echo "the macro check failed with no MISS line"; \
		tail -n 10 $(MACRO_CHECK_DIR)/bad/func.log; exit 1; }
	@echo "the macro check fails without the check derate, as it must"

# timing of the synthesized netlist with buffer trees and no wires, for RTL work
SYNTH_TIMING_DIR := $(BUILD)/synth_timing
.PHONY: synth-timing
synth-timing: $(SYNTH_DIR)/rce.v $(MACRO_LEF)
	@mkdir -p $(SYNTH_TIMING_DIR)
	SYNTH_NETLIST=$(SYNTH_DIR)/rce.v SYNTH_TIMING_OUT=$(SYNTH_TIMING_DIR)/rce.txt \
		openroad -no_init -exit -threads 4 flow/synth_timing.tcl > $(SYNTH_TIMING_DIR)/log 2>&1 || { tail -n 20 $(SYNTH_TIMING_DIR)/log; exit 1; }
	@head -n 14 $(SYNTH_TIMING_DIR)/rce.txt
