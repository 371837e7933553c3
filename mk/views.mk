# hand-off views of the final database: timing models at each corner, each in
# a session of its own, the abstract, the functional constraints, and copies of
# the GDS, netlist and SPEF
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS ?= SS TT FF

.PHONY: views
views: $(VIEW_CORNERS:%=$(VIEWS_DIR)/rce_%.lib) $(VIEWS_DIR)/rce.lef $(VIEWS_DIR)/rce_func.sdc \
	$(VIEWS_DIR)/rce.gds $(VIEWS_DIR)/rce.v $(VIEWS_DIR)/rce.spef
	@ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/rce_%.lib: $(PNR_DIR)/final.odb flow/views.tcl constraints/rce_func.sdc constraints/rce_common.sdc
	@mkdir -p $(VIEWS_DIR)
	$(PNR_ENV) VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEW_DB=$(PNR_DIR)/final.odb VIEW_SPEF=$(PNR_DIR)/final.spef \
		$(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/rce_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/rce_$*.log; exit 1; }

# the abstract and the constraints, in a session of their own at the slow corner
$(VIEWS_DIR)/rce.lef: $(PNR_DIR)/final.odb flow/views.tcl constraints/rce_func.sdc constraints/rce_common.sdc
	@mkdir -p $(VIEWS_DIR)
	$(PNR_ENV) VIEW_CORNER=SS VIEW_ABSTRACT=1 VIEWS_DIR=$(VIEWS_DIR) VIEW_DB=$(PNR_DIR)/final.odb VIEW_SPEF=$(PNR_DIR)/final.spef \
		$(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/rce_abstract.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/rce_abstract.log; exit 1; }

$(VIEWS_DIR)/rce_func.sdc: $(VIEWS_DIR)/rce.lef

$(VIEWS_DIR)/rce.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rce.v: $(PNR_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rce.spef: $(PNR_DIR)/final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
