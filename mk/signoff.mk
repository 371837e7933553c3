TARGETS_DIR := $(BUILD)/targets
TARGETS_BAD := $(TARGETS_DIR)/bad
TARGETS_DB ?= $(PNR_DIR)/final.odb
TARGETS = openroad -python -no_init -exit scripts/targets.py
TARGET_CHECKS := sources vt hold utilization pins clocks

# the clock report of the final database, on its extracted parasitics
TARGETS_SPEF ?= $(PNR_DIR)/final.spef

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_VARIANTS ?= flood shift

.PHONY: signoff targets targets-bad $(TARGET_CHECKS:%=targets-%)

# runs one check into its log and shows its figures; name, command
define target_run
@mkdir -p $(TARGETS_DIR)
@$(2) > $(TARGETS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(ok  |MISS|     )' $(TARGETS_DIR)/$(1).log; \
	[ $$status -eq 0 ] || grep -q '^MISS' $(TARGETS_DIR)/$(1).log || tail -n 10 $(TARGETS_DIR)/$(1).log; \
	exit $$status
endef

# passes only when the check fails with a MISS line; name, command
define expect_miss
@mkdir -p $(TARGETS_BAD)
@if $(2) > $(TARGETS_BAD)/$(1).log 2>&1; then \
	echo "the $(1) check passed a bad input"; exit 1; \
fi; \
grep -m 3 '^MISS' $(TARGETS_BAD)/$(1).log || { echo "the $(1) check failed with no MISS line"; tail -n 10 $(TARGETS_BAD)/$(1).log; exit 1; }; \
echo "the $(1) check fails on its bad input, as it must"
endef

# every check runs, so one miss does not hide the others
targets:
	@$(MAKE) --no-print-directory -k $(TARGET_CHECKS:%=targets-%)

targets-sources: $(PNR_DIR)/pdn.odb
	$(call target_run,sources,$(PYTHON) scripts/signoff_sources.py $(PNR_DIR)/bumps.txt --check signoff/rce_bumps.toml)

targets-vt: $(TARGETS_DB)
	$(call target_run,vt,$(TARGETS) vt $(TARGETS_DB))

targets-hold: $(TARGETS_DB)
	$(call target_run,hold,$(TARGETS) hold $(TARGETS_DB))

# the specification's figure is counted by the placement stage, before repair
targets-utilization: $(TARGETS_DB) $(PNR_DIR)/place.odb
	$(call target_run,utilization,$(TARGETS) utilization $(TARGETS_DB) --report $(PNR_DIR)/place.log \
		--target $(UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE))

targets-pins: $(TARGETS_DB)
	$(call target_run,pins,$(TARGETS) pins $(TARGETS_DB))

targets-clocks: $(TARGETS_DB)
	@$(MAKE) --no-print-directory clock-report CLOCK_DB=$(TARGETS_DB) CLOCK_SPEF=$(TARGETS_SPEF) CLOCK_DIR=$(TARGETS_DIR)/clock

# each check must fail once on its case under tests/cases; the hold check
# counts buffers by name (hold<N>, the ECO's hold_mend_<N>) and every HB delay
# cell by its master, and each rule has a case of its own
targets-bad: $(TARGETS_DB) $(PNR_DIR)/pdn.odb $(PNR_DIR)/place.odb
	@mkdir -p $(TARGETS_BAD)
	sed -f tests/cases/targets_bump_moved.sed $(PNR_DIR)/bumps.txt > $(TARGETS_BAD)/bumps.txt
	$(call expect_miss,sources,$(PYTHON) scripts/signoff_sources.py $(TARGETS_BAD)/bumps.txt --check signoff/rce_bumps.toml)
	TARGETS_DB=$(TARGETS_DB) TARGETS_BAD=$(TARGETS_BAD)/slvt.odb $(OPENROAD) tests/cases/targets_slvt_swap.tcl > $(TARGETS_BAD)/slvt_case.log 2>&1
	$(call expect_miss,vt,$(TARGETS) vt $(TARGETS_BAD)/slvt.odb)
	TARGETS_DB=$(TARGETS_DB) TARGETS_BAD=$(TARGETS_BAD)/hold.odb $(OPENROAD) tests/cases/targets_hold_flood.tcl > $(TARGETS_BAD)/hold_case.log 2>&1
	$(call expect_miss,hold,$(TARGETS) hold $(TARGETS_BAD)/hold.odb)
	TARGETS_DB=$(TARGETS_DB) TARGETS_BAD=$(TARGETS_BAD)/hold_mend.odb TARGETS_HOLD_PREFIX=hold_mend_ \
		TARGETS_HOLD_MASTER=BUFx2_ASAP7_75t_R $(OPENROAD) tests/cases/targets_hold_flood.tcl > $(TARGETS_BAD)/hold_mend_case.log 2>&1
	$(call expect_miss,hold-mend,$(TARGETS) hold $(TARGETS_BAD)/hold_mend.odb)
	TARGETS_DB=$(TARGETS_DB) TARGETS_BAD=$(TARGETS_BAD)/hold_delay.odb TARGETS_HOLD_PREFIX=delay_ \
		TARGETS_HOLD_MASTER=HB2xp67_ASAP7_75t_R $(OPENROAD) tests/cases/targets_hold_flood.tcl > $(TARGETS_BAD)/hold_delay_case.log 2>&1
	$(call expect_miss,hold-delay,$(TARGETS) hold $(TARGETS_BAD)/hold_delay.odb)
	$(call expect_miss,utilization,$(TARGETS) utilization $(TARGETS_DB) --report tests/cases/targets_utilization_over.txt \
		--target $(UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE))
	TARGETS_DB=$(TARGETS_DB) TARGETS_BAD=$(TARGETS_BAD)/pins.odb $(OPENROAD) tests/cases/targets_pins_moved.tcl > $(TARGETS_BAD)/pins_case.log 2>&1
	$(call expect_miss,pins,$(TARGETS) pins $(TARGETS_BAD)/pins.odb)
	$(call expect_miss,clocks,$(TARGETS) clock-report tests/cases/targets_clock_report_empty.txt --limits $(CLOCK_LIMITS))
	$(call expect_miss,clocks-missing,$(TARGETS) clock-report tests/cases/clock_report_late_g2.txt --limits $(CLOCK_LIMITS) \
		--modes func --corners SS)
	$(call expect_miss,clocks-over,$(TARGETS) clock-report tests/cases/clock_report_late_g2.txt --limits $(CLOCK_LIMITS) \
		--modes func --corners SS --groups g0 g1 g2 ring)

# Both workloads get a whole run of their own, one after the other, since the
# variant changes the power and IR checks and a partial run is never a pass.
# Side by side on run 10's database they needed more than the machine's 47 GB
# (each run's own process reached 15 GB beside its timing sessions), and one
# was ended for memory. The own checks run even where signoff fails.
SIGNOFF_JOBS ?= $(THREADS)

MACRO_LIB := $(BUILD)/macro/fakeregfile_128x64.lib

.PHONY: macro-lib
macro-lib: $(MACRO_LIB)

$(MACRO_LIB): scripts/macro_lib.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/macro_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

signoff: $(BUILD)/synth/rce.v $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds $(MACRO_LIB) $(MACRO_LEF)
	@mkdir -p $(SIGNOFF_DIR)
	@for variant in $(SIGNOFF_VARIANTS); do \
		signoff run signoff/rce.toml -D variant=$$variant -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/rce-$$variant \
			> $(SIGNOFF_DIR)/rce-$$variant.log 2>&1; \
	done
	@failed=""; \
	for variant in $(SIGNOFF_VARIANTS); do \
		grep -E '^(FAIL|OPEN|ERROR) ' $(SIGNOFF_DIR)/rce-$$variant.log; \
		verdict=$$(tail -n 1 $(SIGNOFF_DIR)/rce-$$variant.log); \
		echo "rce-$$variant: $$verdict"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed rce-$$variant" ;; esac; \
	done; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed own-checks"; \
	echo; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed: signoff on $(SIGNOFF_VARIANTS) and the own checks ($(SIGNOFF_CHECKS))"

# The project's own checks, each with its failing cases: the macro inputs'
# hold requirement under the constraints, the targets that the command does
# not measure, the scan shift simulation of every chain and the four-state
# reset simulation on the final netlist (mk/scan.mk), and the cases that show
# this list failing. Every check runs, so one miss does not hide the others,
# and any miss fails.
SIGNOFF_CHECKS := macro-check macro-check-bad targets targets-bad scan-sim scan-sim-bad reset-sim reset-sim-bad signoff-checks-bad

.PHONY: signoff-checks signoff-checks-bad
signoff-checks:
	@$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS)

# The own checks must fail on a cut scan chain and on a synchronizer left
# open after reset; each case runs the list with that one simulation, in a
# folder of its own, and passes only when the list fails.
SIGNOFF_CHECKS_BAD := $(SCAN_BAD)/signoff-checks

define signoff_checks_miss
	@if $(MAKE) --no-print-directory signoff-checks SIGNOFF_CHECKS=$(1) SCAN_DIR=$(SIGNOFF_CHECKS_BAD)/$(2) \
		SCAN_CELLS=$(SCAN_CELLS) $(3) > $(SIGNOFF_CHECKS_BAD)/$(2).log 2>&1; then \
		echo "the own checks passed $(2)"; exit 1; \
	fi; \
	grep -m 3 -E "$(SCAN_FAIL_LINE)" $(SIGNOFF_CHECKS_BAD)/$(2).log || { tail -n 10 $(SIGNOFF_CHECKS_BAD)/$(2).log; \
		echo "the own checks failed on $(2) without a simulation FAIL line"; exit 1; }; \
	echo "the own checks fail on $(2), as they must"
endef

signoff-checks-bad: $(SCAN_CELLS)
	@mkdir -p $(SIGNOFF_CHECKS_BAD)
	$(call scan_bad_input,awk -f tests/cases/scan_chain_short.awk,$(SCAN_CHAINS),$(SIGNOFF_CHECKS_BAD)/chains_short.txt)
	$(call scan_bad_input,sed -f tests/cases/reset_sync_open.sed,$(SCAN_NETLIST),$(SIGNOFF_CHECKS_BAD)/reset_sync_open.v)
	$(call signoff_checks_miss,scan-sim,chain_short,SCAN_CHAINS=$(SIGNOFF_CHECKS_BAD)/chains_short.txt)
	$(call signoff_checks_miss,reset-sim,reset_sync_open,SCAN_NETLIST=$(SIGNOFF_CHECKS_BAD)/reset_sync_open.v)
