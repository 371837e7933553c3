IR_REPORT_DIR := $(BUILD)/ir_report
IR_FLOOD ?= $(BUILD)/signoff/rce-flood
IR_SHIFT ?= $(BUILD)/signoff/rce-shift
# the maps need KLayout's Python module
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)
IR_REPORT = $(IR_PYTHON) scripts/ir_report.py

.PHONY: ir-report ir-report-bad

# both workloads are reported, so one failed folder does not hide the other
ir-report:
	@mkdir -p $(IR_REPORT_DIR)
	@failed=""; \
	for variant in flood shift; do \
		case $$variant in flood) run=$(IR_FLOOD) ;; shift) run=$(IR_SHIFT) ;; esac; \
		$(IR_REPORT) $$run --out $(IR_REPORT_DIR)/$$variant || failed="$$failed $$variant"; \
		echo; \
	done; \
	if [ -n "$$failed" ]; then echo "no IR report for:$$failed"; exit 1; fi

IR_BAD := $(IR_REPORT_DIR)/bad

# passes only when the report fails with the expected line; case, run folder, pattern
define ir_expect_fail
@if $(IR_REPORT) $(2) --out $(IR_BAD)/$(1)_out > $(IR_BAD)/$(1).log 2>&1; then \
	echo "the IR report passed its $(1) case"; exit 1; \
fi; \
grep -E '$(3)' $(IR_BAD)/$(1).log || { echo "the IR report failed its $(1) case for another reason"; tail -n 5 $(IR_BAD)/$(1).log; exit 1; }; \
echo "the IR report fails on its $(1) case, as it must"
endef

# The hand-made run folder must pass first, so that each case below fails on
# its own fault alone.
ir-report-bad:
	@rm -rf $(IR_BAD)
	@mkdir -p $(IR_BAD)
	@$(IR_REPORT) tests/cases/ir_report --out $(IR_BAD)/good_out > $(IR_BAD)/good.log 2>&1 \
		|| { echo "the IR report fails on its good case"; tail -n 5 $(IR_BAD)/good.log; exit 1; }
	cp -r tests/cases/ir_report $(IR_BAD)/truncated
	cp tests/cases/ir_voltage_truncated.csv $(IR_BAD)/truncated/ir/VDD.voltage.csv
	$(call ir_expect_fail,truncated,$(IR_BAD)/truncated,VDD\.voltage\.csv line [0-9]+: cannot parse)
	cp -r tests/cases/ir_report $(IR_BAD)/empty
	: > $(IR_BAD)/empty/ir/VSS.voltage.csv
	$(call ir_expect_fail,empty,$(IR_BAD)/empty,VSS\.voltage\.csv is empty)
	cp -r tests/cases/ir_report $(IR_BAD)/no_rail
	rm $(IR_BAD)/no_rail/ir/VSS.voltage.csv
	$(call ir_expect_fail,no_rail,$(IR_BAD)/no_rail,rail VSS has no)
