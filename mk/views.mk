VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS ?= SS TT FF
VIEW_MODES := func shift capture
VIEW_FILES := $(VIEW_CORNERS:%=rce_%.lib) rce.lef $(VIEW_MODES:%=rce_%.sdc) rce_macros_blackbox.gds rce.v rce.spef

# every mode's SDC sources these, and the port budgets read the sign-off command's procedures
VIEW_SDC_SOURCES := constraints/rce_common.sdc constraints/rce_test.sdc constraints/rce_scan.sdc /opt/signoff/sdc.tcl
VIEW_TIMING_SOURCES = $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef flow/views.tcl $(PNR_COMMON) $(VIEW_SDC_SOURCES)
VIEW_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEW_DB=$(PNR_DIR)/final.odb VIEW_SPEF=$(PNR_DIR)/final.spef $(OPENROAD) flow/views.tcl

.PHONY: views views-lib views-abstract views-sdc views-gds views-netlist views-spef views-check views-check-bad
views: $(VIEW_FILES:%=$(VIEWS_DIR)/%)
	@cd $(VIEWS_DIR) && ls -l $(VIEW_FILES)

views-lib: $(VIEW_CORNERS:%=$(VIEWS_DIR)/rce_%.lib)
views-abstract: $(VIEWS_DIR)/rce.lef
views-sdc: $(VIEW_MODES:%=$(VIEWS_DIR)/rce_%.sdc)
views-gds: $(VIEWS_DIR)/rce_macros_blackbox.gds
views-netlist: $(VIEWS_DIR)/rce.v
views-spef: $(VIEWS_DIR)/rce.spef

# one corner a session, from the functional constraints
$(VIEWS_DIR)/rce_%.lib: $(VIEW_TIMING_SOURCES) constraints/rce_func.sdc
	@mkdir -p $(VIEWS_DIR)
	VIEW=lib VIEW_CORNER=$* VIEW_SDC=constraints/rce_func.sdc $(VIEW_RUN) > $(VIEWS_DIR)/rce_$*_lib.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/rce_$*_lib.log; exit 1; }

# one mode a session, at the slow corner
$(VIEW_MODES:%=$(VIEWS_DIR)/rce_%.sdc): $(VIEWS_DIR)/rce_%.sdc: $(VIEW_TIMING_SOURCES) constraints/rce_%.sdc
	@mkdir -p $(VIEWS_DIR)
	VIEW=sdc VIEW_MODE=$* VIEW_CORNER=SS VIEW_SDC=constraints/rce_$*.sdc $(VIEW_RUN) > $(VIEWS_DIR)/rce_$*_sdc.log 2>&1 \
		|| { tail -n 20 $(VIEWS_DIR)/rce_$*_sdc.log; exit 1; }

$(VIEWS_DIR)/rce.lef: $(PNR_DIR)/final.odb flow/views.tcl $(PNR_COMMON) scripts/abstract_lef.py
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract $(VIEW_RUN) > $(VIEWS_DIR)/rce_abstract.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/rce_abstract.log; exit 1; }
	$(PYTHON) scripts/abstract_lef.py $(VIEWS_DIR)/rce_abstract_raw.lef $(VIEWS_DIR)/rce_abstract_shapes.txt $@

# The finish stage streams the register files from their LEF, so each holds
# only its outline and pins.
$(VIEWS_DIR)/rce_macros_blackbox.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rce.v: $(PNR_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# the kit has one extraction rule set, so one SPEF serves every corner
$(VIEWS_DIR)/rce.spef: $(PNR_DIR)/final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# abstract read back on its own, against the database; models and constraints
VIEWS_CHECK = openroad -python -no_init -exit scripts/views_check.py --db $(PNR_DIR)/final.odb
VIEWS_BAD := $(VIEWS_DIR)/bad

views-check: $(VIEW_FILES:%=$(VIEWS_DIR)/%)
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/rce.lef --lib $(VIEW_CORNERS:%=$(VIEWS_DIR)/rce_%.lib) \
		--sdc $(VIEW_MODES:%=$(VIEWS_DIR)/rce_%.sdc) > $(VIEWS_DIR)/check.log 2>&1; status=$$?; \
		grep -E '^(ok  |MISS|outline|views check)' $(VIEWS_DIR)/check.log; \
		[ $$status -eq 0 ] || { grep -q '^MISS' $(VIEWS_DIR)/check.log || tail -n 10 $(VIEWS_DIR)/check.log; exit 1; }

# fails unless the command ($2) fails on its case ($1) with the line ($3)
define views_expect_fail
@if $(2) > $(VIEWS_BAD)/$(1).log 2>&1; then \
	echo "the check passed the case $(1)"; exit 1; \
fi; \
grep -m 3 -E '$(3)' $(VIEWS_BAD)/$(1).log || { echo "the case $(1) failed without the expected line"; tail -n 10 $(VIEWS_BAD)/$(1).log; exit 1; }; \
echo "the case $(1) fails, as it must"
endef

# a case that leaves its file as it was shows nothing
define views_case
@mkdir -p $(VIEWS_BAD)
sed -f tests/cases/$(1).sed $(2) > $(VIEWS_BAD)/$(3)
@if cmp -s $(2) $(VIEWS_BAD)/$(3); then echo "the case $(1) left $(2) as it was"; exit 1; fi
endef

views-check-bad: $(VIEWS_DIR)/rce.lef $(VIEWS_DIR)/rce_func.sdc $(VIEWS_DIR)/rce_SS.lib
	$(call views_case,abstract_notch_covered,$(VIEWS_DIR)/rce.lef,rce_notch.lef)
	$(call views_expect_fail,abstract_notch_covered,$(VIEWS_CHECK) --lef $(VIEWS_BAD)/rce_notch.lef,^MISS notch)
	$(call views_case,abstract_pin_in_notch,$(VIEWS_DIR)/rce.lef,rce_pin.lef)
	$(call views_expect_fail,abstract_pin_in_notch,$(VIEWS_CHECK) --lef $(VIEWS_BAD)/rce_pin.lef,^MISS notch pins)
	$(call views_case,abstract_supply_m8_dropped,$(VIEWS_DIR)/rce.lef,rce_supply.lef)
	$(call views_expect_fail,abstract_supply_m8_dropped,$(VIEWS_CHECK) --lef $(VIEWS_BAD)/rce_supply.lef,^MISS supply VDD)
	$(call views_case,abstract_overlap_dropped,$(VIEWS_DIR)/rce.lef,rce_overlap.lef)
	$(call views_expect_fail,abstract_overlap_dropped,$(VIEWS_CHECK) --lef $(VIEWS_BAD)/rce_overlap.lef,^MISS overlap)
	$(call views_case,abstract_unknown_statement,$(VIEWS_DIR)/rce_abstract_raw.lef,rce_unknown_raw.lef)
	$(call views_expect_fail,abstract_unknown_statement,$(PYTHON) scripts/abstract_lef.py $(VIEWS_BAD)/rce_unknown_raw.lef \
		$(VIEWS_DIR)/rce_abstract_shapes.txt $(VIEWS_BAD)/rce_unknown.lef,cannot parse)
	$(call views_case,views_sdc_driving_cell,$(VIEWS_DIR)/rce_func.sdc,rce_func.sdc)
	$(call views_expect_fail,views_sdc_driving_cell,$(VIEWS_CHECK) --lef $(VIEWS_DIR)/rce.lef --sdc $(VIEWS_BAD)/rce_func.sdc,^MISS constraints)
	$(call views_case,views_lib_no_estimate,$(VIEWS_DIR)/rce_SS.lib,rce_SS.lib)
	$(call views_expect_fail,views_lib_no_estimate,$(VIEWS_CHECK) --lef $(VIEWS_DIR)/rce.lef --lib $(VIEWS_BAD)/rce_SS.lib,^MISS model)
