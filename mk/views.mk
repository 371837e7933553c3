VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS ?= SS TT FF
VIEW_MODES := func shift capture
VIEW_FILES := $(VIEW_CORNERS:%=rce_%.lib) rce.lef $(VIEW_MODES:%=rce_%.sdc) rce_macros_blackbox.gds rce.v rce.spef

# every mode's SDC sources these, and the port budgets read the sign-off command's procedures
VIEW_SDC_SOURCES := constraints/rce_common.sdc constraints/rce_test.sdc constraints/rce_scan.sdc /opt/signoff/sdc.tcl
VIEW_TIMING_SOURCES = $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef flow/views.tcl $(PNR_COMMON) $(VIEW_SDC_SOURCES)
VIEW_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEW_DB=$(PNR_DIR)/final.odb VIEW_SPEF=$(PNR_DIR)/final.spef $(OPENROAD) flow/views.tcl

.PHONY: views
views: $(VIEW_FILES:%=$(VIEWS_DIR)/%)
	@cd $(VIEWS_DIR) && ls -l $(VIEW_FILES)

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

$(VIEWS_DIR)/rce.lef: $(PNR_DIR)/final.odb flow/views.tcl flow/common.tcl scripts/abstract_lef.py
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
