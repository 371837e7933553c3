PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/rce.v
PNR_SDC ?= constraints/rce_flow.sdc
PNR_SDC_FILES = $(PNR_SDC) $(filter-out $(PNR_SDC),$(wildcard constraints/rce_common.sdc constraints/rce_scan.sdc))

# outline, sized so that the scan-inserted cells, taps and macros fill 54% of the L
DIE_SIZE ?= 205.2
NOTCH_SIZE ?= $(shell echo "scale = 3; $(DIE_SIZE) / 2" | bc)
UTILIZATION ?= 54
UTILIZATION_TOLERANCE ?= 1

PNR_ENV = PNR_BUILD=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) DIE_SIZE=$(DIE_SIZE) NOTCH_SIZE=$(NOTCH_SIZE)
OPENROAD = openroad -no_init -exit
# the picture needs KLayout's Python module
PNR_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_COMMON = flow/common.tcl flow/rc.tcl $(MACRO_LEF)

# register file view of the flow, made from the kit's at build time; every
# session that sources flow/common.tcl reads it from MACRO_LEF
MACRO_LEF := $(BUILD)/macro/fakeregfile_128x64.lef
export MACRO_LEF

.PHONY: macro-lef
macro-lef: $(MACRO_LEF)

KIT_MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
$(MACRO_LEF): scripts/macro_lef.py $(KIT_MACRO_LEF)
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/macro_lef.py $(KIT_MACRO_LEF) $@

# A small case, two register files (FN and N) facing each other across a
# channel of 58 cells, is placed, routed and streamed on a view, and every
# pin's M4 width and spacing is measured in its GDS. The check must pass on
# the flow's view and fail on the kit's.
MACRO_PINS_DIR := $(BUILD)/macro_pins
MACRO_PINS = $(PNR_PYTHON) scripts/macro_pins.py

.PHONY: macro-pins-check macro-pins-check-bad macro-pins-layout

# case folder ($1) on a view ($2)
define macro_pins_case
@mkdir -p $(MACRO_PINS_DIR)/$(1)
MACRO_LEF=$(2) MACRO_PINS_DIR=$(MACRO_PINS_DIR)/$(1) $(OPENROAD) tests/cases/macro_pins.tcl \
	> $(MACRO_PINS_DIR)/$(1)/case.log 2>&1 || { tail -n 20 $(MACRO_PINS_DIR)/$(1)/case.log; exit 1; }
$(PNR_PYTHON) scripts/stream_gds.py $(MACRO_PINS_DIR)/$(1)/macro_pins.def $(MACRO_PINS_DIR)/$(1)/macro_pins.gds $(2)
endef

macro-pins-check: $(MACRO_LEF)
	$(call macro_pins_case,flow,$(MACRO_LEF))
	$(MACRO_PINS) $(MACRO_PINS_DIR)/flow/macro_pins.gds

# fails unless the check fails on the case's folder ($1) with the line ($2)
define macro_pins_expect_fail
@if $(MACRO_PINS) $(MACRO_PINS_DIR)/$(1)/macro_pins.gds --list 3 > $(MACRO_PINS_DIR)/$(1)/check.log 2>&1; then \
	echo "the pin check passed the case $(1)"; exit 1; \
fi
@grep -E '$(2)' $(MACRO_PINS_DIR)/$(1)/check.log || { echo "the case $(1) failed without the expected line"; tail -n 10 $(MACRO_PINS_DIR)/$(1)/check.log; exit 1; }
@echo "the pin check fails on the case $(1), as it must"
endef

# the kit's view, and the flow's with its supply strips left at the kit's x 0.048 um
macro-pins-check-bad: $(MACRO_LEF)
	$(call macro_pins_case,kit,$(KIT_MACRO_LEF))
	$(call macro_pins_expect_fail,kit,^(width|spacing) under|^MISS)
	@mkdir -p $(MACRO_PINS_DIR)/strips_kept
	sed -f tests/cases/macro_lef_strips_kept.sed $(MACRO_LEF) > $(MACRO_PINS_DIR)/strips_kept/fakeregfile_128x64.lef
	@if cmp -s $(MACRO_LEF) $(MACRO_PINS_DIR)/strips_kept/fakeregfile_128x64.lef; then echo "the case left the view as it was"; exit 1; fi
	$(call macro_pins_case,strips_kept,$(MACRO_PINS_DIR)/strips_kept/fakeregfile_128x64.lef)
	$(call macro_pins_expect_fail,strips_kept,^pins whose metal reaches another pin|^MISS)

# the same measurement on any streamed layout, the final one unless
# MACRO_PINS_GDS names another; the layout is not a prerequisite, so asking
# for it never reruns the flow
MACRO_PINS_GDS ?= $(PNR_DIR)/final.gds
macro-pins-layout:
	@[ -f $(MACRO_PINS_GDS) ] || { echo "no $(MACRO_PINS_GDS)"; exit 1; }
	$(MACRO_PINS) $(MACRO_PINS_GDS) --list 0

.PHONY: floorplan scan pdn place repair place-check place-check-bad ir-early FORCE
FORCE:

floorplan: $(PNR_DIR)/floorplan.odb
scan: $(PNR_DIR)/scan.odb
pdn: $(PNR_DIR)/pdn.odb
place: $(PNR_DIR)/place.odb
repair: $(PNR_DIR)/repair.odb
ir-early: $(PNR_DIR)/ir_early.txt

# each stage reruns when the content of its inputs or settings changes
PNR_INPUTS = $(foreach stage,floorplan scan pdn place repair ir_early cts grt route final eco,$(PNR_DIR)/$(stage).inputs)
$(PNR_INPUTS): $(MACRO_LEF)

$(PNR_DIR)/floorplan.inputs: FORCE $(PNR_NETLIST)
	@STAMP_EXTRA="$(DIE_SIZE) $(NOTCH_SIZE)" scripts/stamp.sh $@ $(PNR_COMMON) flow/floorplan.tcl $(PNR_NETLIST)

$(PNR_DIR)/scan.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/scan_swap.tcl

$(PNR_DIR)/pdn.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/pdn.tcl

$(PNR_DIR)/place.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/place.tcl flow/setup_report.tcl flow/scan_stitch.tcl $(PNR_SDC_FILES) scripts/layout_image.py

$(PNR_DIR)/repair.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/repair.tcl flow/setup_report.tcl $(PNR_SDC_FILES)

$(PNR_DIR)/ir_early.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/ir_power.tcl flow/ir_early.tcl $(PNR_SDC_FILES)

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(PNR_ENV) $(OPENROAD) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || { tail -n 20 $(PNR_DIR)/floorplan.log; exit 1; }

$(PNR_DIR)/scan.odb: $(PNR_DIR)/scan.inputs $(PNR_DIR)/floorplan.odb
	$(PNR_ENV) $(OPENROAD) flow/scan_swap.tcl > $(PNR_DIR)/scan.log 2>&1 || { tail -n 20 $(PNR_DIR)/scan.log; exit 1; }
	@tail -n 2 $(PNR_DIR)/scan_swap.txt

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.inputs $(PNR_DIR)/scan.odb
	$(PNR_ENV) $(OPENROAD) flow/pdn.tcl > $(PNR_DIR)/pdn.log 2>&1 || { tail -n 20 $(PNR_DIR)/pdn.log; exit 1; }

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.inputs $(PNR_DIR)/pdn.odb
	/usr/bin/time -f "placement %e s, %M kB" -o $(PNR_DIR)/place_time.txt \
		env $(PNR_ENV) $(OPENROAD) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 || { tail -n 20 $(PNR_DIR)/place.log; exit 1; }
	$(PNR_PYTHON) scripts/layout_image.py $(PNR_DIR)/place.def $(PNR_DIR)/place.png
	@grep "utilization at global" $(PNR_DIR)/place.log
	@head -n 2 $(PNR_DIR)/place_timing.txt
	@cat $(PNR_DIR)/place_time.txt

$(PNR_DIR)/repair.odb: $(PNR_DIR)/repair.inputs $(PNR_DIR)/place.odb
	/usr/bin/time -f "timing repair %e s, %M kB" -o $(PNR_DIR)/repair_time.txt \
		env $(PNR_ENV) $(OPENROAD) flow/repair.tcl > $(PNR_DIR)/repair.log 2>&1 || { tail -n 20 $(PNR_DIR)/repair.log; exit 1; }
	@head -n 8 $(PNR_DIR)/repair_timing.txt
	@cat $(PNR_DIR)/repair_time.txt

$(PNR_DIR)/ir_early.txt: $(PNR_DIR)/ir_early.inputs $(PNR_DIR)/place.odb
	$(PNR_ENV) $(OPENROAD) flow/ir_power.tcl > $(PNR_DIR)/ir_power.log 2>&1 || { tail -n 20 $(PNR_DIR)/ir_power.log; exit 1; }
	$(PNR_ENV) $(OPENROAD) flow/ir_early.tcl > $(PNR_DIR)/ir_early.log 2>&1 || { tail -n 20 $(PNR_DIR)/ir_early.log; exit 1; }
	@cat $@

PLACE_CHECK = openroad -python -no_init -exit scripts/check_floorplan.py \
	--utilization $(UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE)

place-check: $(PNR_DIR)/place.odb
	$(PLACE_CHECK) $(PNR_DIR)/place.odb --global-place $(PNR_DIR)/global_place.odb --chains $(PNR_DIR)/chains.txt

# The check must fail on a placement with a flipped bank.
place-check-bad: $(PNR_DIR)/place.odb
	@mkdir -p $(PNR_DIR)/bad
	PNR_BUILD=$(PNR_DIR) $(OPENROAD) tests/cases/floorplan_flipped_bank.tcl > $(PNR_DIR)/bad/flip.log 2>&1 || { tail -n 20 $(PNR_DIR)/bad/flip.log; exit 1; }
	@if $(PLACE_CHECK) $(PNR_DIR)/bad/place.odb --global-place $(PNR_DIR)/global_place.odb --chains $(PNR_DIR)/chains.txt \
		> $(PNR_DIR)/bad/check.log 2>&1; then \
		echo "the floorplan check passed a flipped bank"; exit 1; \
	fi
	@grep "^MISS" $(PNR_DIR)/bad/check.log
	@echo "the floorplan check fails on a flipped bank, as it must"

# clock tree, routing and GDS
.PHONY: cts grt route gds eco clock-report
cts: $(PNR_DIR)/cts.odb
grt: $(PNR_DIR)/grt.odb
route: $(PNR_DIR)/route.odb
gds: $(PNR_DIR)/final.gds
eco: $(PNR_DIR)/eco.odb

PNR_STAGE = flow/corners.tcl flow/stage.tcl
# setup repair after the tree, in iterations of repair_timing
SETUP_ITERATIONS ?= 60
# setup repair on the routed database, in iterations of repair_timing with
# extracted parasitics at both corners
ECO_SETUP_ITERATIONS ?= 10
# last detailed-route iteration of the ECO's own route
ECO_DRT_END_ITERATION ?= $(DRT_END_ITERATION)
# global-route capacity held back, by layer
GRT_ADJUSTMENT ?= M2 0.3 M3-M7 0.15
# setup repair on the global route, in iterations of repair_timing
GRT_SETUP_ITERATIONS ?= 30
# setup margin of that repair, in ps: the loss from the repaired global
# routes to the extracted route (26.8 ps on run 17)
GRT_SETUP_MARGIN ?= 25
# last detailed-route iteration
DRT_END_ITERATION ?= 64
# detailed-route threads; the result repeats only at the same count
DRT_THREADS ?= 12
TIMED = /usr/bin/time -f "%C: %e s, %M kB" -a -o $(PNR_DIR)/stage_time.txt

$(PNR_DIR)/cts.inputs: FORCE
	@STAMP_EXTRA="$(SETUP_ITERATIONS)" scripts/stamp.sh $@ $(PNR_COMMON) $(PNR_STAGE) flow/cts.tcl $(PNR_SDC_FILES)

$(PNR_DIR)/grt.inputs: FORCE
	@STAMP_EXTRA="$(GRT_ADJUSTMENT) $(GRT_SETUP_ITERATIONS) $(GRT_SETUP_MARGIN)" scripts/stamp.sh $@ $(PNR_COMMON) $(PNR_STAGE) flow/grt.tcl flow/grt_repair.tcl flow/grt_layers.tcl $(PNR_SDC_FILES)

$(PNR_DIR)/route.inputs: FORCE
	@STAMP_EXTRA="$(DRT_END_ITERATION) $(DRT_THREADS)" scripts/stamp.sh $@ $(PNR_COMMON) $(PNR_STAGE) flow/drt.tcl

$(PNR_DIR)/final.inputs: FORCE
	@STAMP_EXTRA="$(FINAL_STAGE)" scripts/stamp.sh $@ $(PNR_COMMON) $(PNR_STAGE) flow/finish.tcl flow/port_reference.tcl scripts/stream_gds.py scripts/route_image.py $(PNR_SDC_FILES)

$(PNR_DIR)/eco.inputs: FORCE
	@STAMP_EXTRA="$(ECO_SETUP_ITERATIONS) $(ECO_DRT_END_ITERATION) $(DRT_THREADS)" scripts/stamp.sh $@ $(PNR_COMMON) $(PNR_STAGE) flow/eco.tcl flow/eco_route.tcl flow/port_reference.tcl flow/port_skew.tcl flow/hold_unwind.tcl $(PNR_SDC_FILES)

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs $(PNR_DIR)/repair.odb
	$(PNR_ENV) SETUP_ITERATIONS=$(SETUP_ITERATIONS) $(TIMED) $(OPENROAD) flow/cts.tcl > $(PNR_DIR)/cts.log 2>&1 || { tail -n 20 $(PNR_DIR)/cts.log; exit 1; }
	@cat $(PNR_DIR)/cts_timing.txt

# clock report of a database, one session a mode and corner, judged against
# the limits file and any one limit given on the command line
CLOCK_DB ?= $(PNR_DIR)/cts.odb
CLOCK_SPEF ?=
CLOCK_DIR ?= $(PNR_DIR)/clock
CLOCK_LIMITS ?= scripts/clock_limits.txt
CLOCK_LIMIT ?=
CLOCK_THREADS ?= $(THREADS)
CLOCK_PARTS = $(foreach mode,func shift capture,$(foreach corner,SS FF,$(CLOCK_DIR)/$(mode)_$(corner).txt))

clock-report: $(CLOCK_PARTS)
	@cat $(CLOCK_PARTS) > $(CLOCK_DIR)/clock.txt
	$(TARGETS) clock-report $(CLOCK_DIR)/clock.txt --limits $(CLOCK_LIMITS) $(if $(CLOCK_LIMIT),--limit "$(CLOCK_LIMIT)")

# A part left from another database would pass, so every part is written
# again on each call and removed when its session fails.
$(CLOCK_DIR)/%.txt: FORCE $(CLOCK_DB) $(MACRO_LEF)
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	$(PNR_ENV) PNR_BUILD=$(CLOCK_DIR) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
		CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_OUT=$@ CLOCK_THREADS=$(CLOCK_THREADS) \
		$(OPENROAD) scripts/clock_report.tcl > $(CLOCK_DIR)/$*.log 2>&1 || { tail -n 20 $(CLOCK_DIR)/$*.log; rm -f $@; exit 1; }

$(PNR_DIR)/grt.odb: $(PNR_DIR)/grt.inputs $(PNR_DIR)/cts.odb
	$(PNR_ENV) GRT_ADJUSTMENT="$(GRT_ADJUSTMENT)" $(TIMED) $(OPENROAD) flow/grt.tcl > $(PNR_DIR)/grt.log 2>&1 || { tail -n 20 $(PNR_DIR)/grt.log; exit 1; }
	$(PNR_ENV) GRT_ADJUSTMENT="$(GRT_ADJUSTMENT)" GRT_SETUP_ITERATIONS=$(GRT_SETUP_ITERATIONS) GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) $(TIMED) $(OPENROAD) flow/grt_repair.tcl > $(PNR_DIR)/grt_repair.log 2>&1 || { tail -n 20 $(PNR_DIR)/grt_repair.log; exit 1; }
	@cat $(PNR_DIR)/grt_routed_timing.txt $(PNR_DIR)/grt_timing.txt

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.inputs $(PNR_DIR)/grt.odb
	$(PNR_ENV) DRT_END_ITERATION=$(DRT_END_ITERATION) DRT_THREADS=$(DRT_THREADS) $(TIMED) $(OPENROAD) flow/drt.tcl > $(PNR_DIR)/drt.log 2>&1 || { tail -n 20 $(PNR_DIR)/drt.log; exit 1; }
	@grep -i "number of violations" $(PNR_DIR)/drt.log | tail -n 1

# fill, netlist, extracted timing and GDS of a routed database ($1) in a folder ($2)
define finish_gds
	@mkdir -p $(2)
	$(PNR_ENV) FINISH_DB=$(1) FINISH_DIR=$(2) $(TIMED) $(OPENROAD) flow/finish.tcl > $(2)/finish.log 2>&1 || { tail -n 20 $(2)/finish.log; exit 1; }
	$(PNR_PYTHON) scripts/stream_gds.py $(2)/final.def $(2)/final.gds $(MACRO_LEF)
	$(PNR_PYTHON) scripts/route_image.py $(2)/final.gds $(2)/final.png
	@cat $(2)/final_timing.txt
endef

# The routed database passes the ECO stage, which repairs what the extracted
# timing still misses; with nothing to repair it reroutes nothing.
$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco.inputs $(PNR_DIR)/route.odb
	$(PNR_ENV) SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) DRT_THREADS=$(DRT_THREADS) $(TIMED) $(OPENROAD) flow/eco.tcl > $(PNR_DIR)/eco.log 2>&1 || { tail -n 20 $(PNR_DIR)/eco.log; exit 1; }
	@cat $(PNR_DIR)/eco_before.txt $(PNR_DIR)/eco_timing.txt

# FINAL_STAGE=route takes the GDS straight from the detailed route, for a
# run that has no time for the ECO
FINAL_STAGE ?= eco
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.inputs $(PNR_DIR)/$(FINAL_STAGE).odb
	$(call finish_gds,$(PNR_DIR)/$(FINAL_STAGE).odb,$(PNR_DIR))

# written with the GDS
$(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.gds

# estimated against extracted parasitics on one run's global route and
# finished route: the worst RC_PATHS endpoints at SS, stage by stage, and the
# nets' layers and RC. RC_SETTING names a file sourced after flow/rc.tcl in
# the estimated session, to time a proposed estimate under RC_LABEL. The net
# table and the extracted session stay in RC_DIR and are made again only once
# removed, so a new run or path count needs a new RC_DIR.
.PHONY: rc-correlation
RC_RUN ?= $(PNR_DIR)
RC_DIR ?= $(BUILD)/rc_correlation
RC_PATHS ?= 300
RC_SETTING ?=
RC_LABEL ?= estimated
RC_SESSION = /usr/bin/time -f "%C: %e s, %M kB" -a -o $(RC_DIR)/time.txt env SDC=$(PNR_SDC) RC_STAGES=$(RC_DIR)/stages.tcl
rc-correlation: $(MACRO_LEF)
	@mkdir -p $(RC_DIR)
	test -f $(RC_DIR)/nets.csv || openroad -python -no_init scripts/rc_correlation.py wires \
		--route $(RC_RUN)/route.odb --grt $(RC_RUN)/grt.odb --out $(RC_DIR)/nets.csv > $(RC_DIR)/wires.log 2>&1 || { tail -n 20 $(RC_DIR)/wires.log; exit 1; }
	test -f $(RC_DIR)/extracted/stages.txt || $(RC_SESSION) RC_SOURCE=extracted RC_OUT=$(RC_DIR)/extracted RC_PATHS=$(RC_PATHS) \
		RC_DB=$(RC_RUN)/final.odb RC_SPEF=$(RC_RUN)/final.spef $(OPENROAD) scripts/rc_correlation.tcl \
		> $(RC_DIR)/extracted.log 2>&1 || { tail -n 20 $(RC_DIR)/extracted.log; exit 1; }
	$(RC_SESSION) RC_SOURCE=estimated RC_OUT=$(RC_DIR)/$(RC_LABEL) RC_SETTING=$(RC_SETTING) \
		RC_DB=$(RC_RUN)/grt.odb $(OPENROAD) scripts/rc_correlation.tcl \
		> $(RC_DIR)/$(RC_LABEL).log 2>&1 || { tail -n 20 $(RC_DIR)/$(RC_LABEL).log; exit 1; }
	python3 scripts/rc_correlation.py compare --report $(RC_DIR)/extracted/report.txt --count $(RC_PATHS) \
		--extracted $(RC_DIR)/extracted/stages.txt --estimated $(RC_DIR)/$(RC_LABEL)/stages.txt --nets $(RC_DIR)/nets.csv \
		--extracted-spef $(RC_RUN)/final.spef --estimated-spef $(RC_DIR)/$(RC_LABEL)/estimated.spef \
		--extracted-summary $(RC_DIR)/extracted/summary.txt --estimated-summary $(RC_DIR)/$(RC_LABEL)/summary.txt \
		--out $(RC_DIR)/$(RC_LABEL).txt
	@head -n 12 $(RC_DIR)/$(RC_LABEL).txt

# the 15 bins of 5 um with the most signal pins, on any database (DENSITY_DB)
DENSITY_DB ?= $(PNR_DIR)/global_place.odb
.PHONY: pin-density
pin-density: $(MACRO_LEF)
	@mkdir -p $(PNR_DIR)
	DENSITY_DB=$(DENSITY_DB) $(OPENROAD) scripts/pin_density.tcl > $(PNR_DIR)/pin_density.log 2>&1 || { tail -n 5 $(PNR_DIR)/pin_density.log; exit 1; }
	@sed -n '/^bin (um)/,$$p' $(PNR_DIR)/pin_density.log
