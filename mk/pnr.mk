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
PNR_COMMON = flow/common.tcl flow/rc.tcl

.PHONY: floorplan scan pdn place repair place-check place-check-bad ir-early FORCE
FORCE:

floorplan: $(PNR_DIR)/floorplan.odb
scan: $(PNR_DIR)/scan.odb
pdn: $(PNR_DIR)/pdn.odb
place: $(PNR_DIR)/place.odb
repair: $(PNR_DIR)/repair.odb
ir-early: $(PNR_DIR)/ir_early.txt

# each stage reruns when the content of its inputs or settings changes
$(PNR_DIR)/floorplan.inputs: FORCE $(PNR_NETLIST)
	@STAMP_EXTRA="$(DIE_SIZE) $(NOTCH_SIZE)" scripts/stamp.sh $@ $(PNR_COMMON) flow/floorplan.tcl $(PNR_NETLIST)

$(PNR_DIR)/scan.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/scan_swap.tcl

$(PNR_DIR)/pdn.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/pdn.tcl

$(PNR_DIR)/place.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/place.tcl flow/scan_stitch.tcl $(PNR_SDC_FILES) scripts/layout_image.py

$(PNR_DIR)/repair.inputs: FORCE
	@scripts/stamp.sh $@ $(PNR_COMMON) flow/repair.tcl $(PNR_SDC_FILES)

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
