SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/pnr/final.v
SCAN_CHAINS ?= $(BUILD)/pnr/chains.txt
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach library,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(sort $(wildcard $(SCAN_LIBERTY_DIR)/asap7sc7p5t_$(library)_$(vt)_TT_nldm_2*.lib*)))))

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad

# the scan and reset benches include the main bench's set-up and simulate the
# macros with its model (mk/bench.mk)
SCAN_SIM := SCAN_INCLUDE=$(BENCH_INCLUDE) SCAN_MODELS="$(BENCH_MODELS)" scripts/scan_sim.sh

# Cell models from the Liberty functions. Every flop updates 10 ps after its
# edge, because in zero delay Icarus lets a flop behind a deeper clock tree
# sample its neighbour's new value.
$(SCAN_CELLS): mk/scan.mk
	@mkdir -p $(SCAN_DIR)
	@[ $(words $(SCAN_LIBERTY)) -eq 15 ] || { echo "expected 15 Liberty files in $(SCAN_LIBERTY_DIR)"; exit 1; }
	yosys -q -l $(SCAN_DIR)/cells.log -p "$(foreach file,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(file);) opt_clean; write_verilog -noattr $@.raw" > /dev/null
	{ echo '`timescale 1ns/1ps'; sed 's/<= /<= #0.010 /' $@.raw; } > $@.tmp
	@rm $@.raw
	@mv $@.tmp $@

# A netlist of any database the flow has written, for runs before the final
# one. It is written afresh on every request, and the database is not a
# prerequisite, so asking for it never reruns the flow.
$(SCAN_DIR)/netlist/%.v: FORCE $(MACRO_LEF)
	@mkdir -p $(dir $@)
	@[ -f $(PNR_DIR)/$*.odb ] || { echo "no $(PNR_DIR)/$*.odb"; exit 1; }
	SCAN_DATABASE=$(PNR_DIR)/$*.odb SCAN_NETLIST=$@ openroad -no_init -exit scripts/scan_sim_netlist.tcl > $(SCAN_DIR)/netlist/$*.log 2>&1 \
		|| { tail -n 20 $(SCAN_DIR)/netlist/$*.log; exit 1; }

scan-sim: $(SCAN_CELLS)
	$(SCAN_SIM) shift $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_DIR)/shift $(SCAN_CHAINS)

reset-sim: $(SCAN_CELLS)
	$(SCAN_SIM) reset $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_DIR)/reset

# Every case must fail the check. The cases edit a copy of the stitch list or
# of the netlist, and an edit that changes nothing stops the target.
SCAN_BAD := $(SCAN_DIR)/bad

define scan_bad_input
	@mkdir -p $(SCAN_BAD)
	$(1) < $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "$(1) left $(2) as it was"; exit 1; fi
endef

# A case fails as it must only with the benches' own verdict line; a bench
# that did not build or a missing file prints FAIL without it.
SCAN_FAIL_LINE := ^(SCAN|RESET) FAIL

define scan_bad_run
	@if $(SCAN_SIM) $(1) > $(SCAN_BAD)/$(2).out 2>&1; then \
		cat $(SCAN_BAD)/$(2).out; echo "the check passed $(2)"; exit 1; \
	fi; \
	grep -m 3 -E "$(SCAN_FAIL_LINE)" $(SCAN_BAD)/$(2).out || { tail -n 10 $(SCAN_BAD)/$(2).out; \
		echo "$(2) failed without a simulation FAIL line"; exit 1; }; \
	echo "$(2) fails as it must"
endef

# the two cases run side by side, about three minutes each
scan-sim-bad: $(SCAN_CELLS)
	$(call scan_bad_input,awk -f tests/cases/scan_chain_short.awk,$(SCAN_CHAINS),$(SCAN_BAD)/chains_short.txt)
	$(call scan_bad_input,sed -f tests/cases/scan_ring_root_phase.sed,$(SCAN_NETLIST),$(SCAN_BAD)/ring_root_phase.v)
	@$(MAKE) --no-print-directory -j 2 scan-sim-bad-short scan-sim-bad-ring

.PHONY: scan-sim-bad-short scan-sim-bad-ring
scan-sim-bad-short:
	$(call scan_bad_run,shift $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_BAD)/short $(SCAN_BAD)/chains_short.txt,chain_short)

scan-sim-bad-ring:
	$(call scan_bad_run,shift $(SCAN_BAD)/ring_root_phase.v $(SCAN_CELLS) $(SCAN_BAD)/ring $(SCAN_CHAINS),ring_root_phase)

reset-sim-bad: $(SCAN_CELLS)
	$(call scan_bad_input,sed -f tests/cases/reset_sync_open.sed,$(SCAN_NETLIST),$(SCAN_BAD)/reset_sync_open.v)
	$(call scan_bad_input,sed -f tests/cases/reset_output_open.sed,$(SCAN_NETLIST),$(SCAN_BAD)/reset_output_open.v)
	$(call scan_bad_run,reset $(SCAN_BAD)/reset_sync_open.v $(SCAN_CELLS) $(SCAN_BAD)/sync,reset_sync_open)
	$(call scan_bad_run,reset $(SCAN_BAD)/reset_output_open.v $(SCAN_CELLS) $(SCAN_BAD)/output,reset_output_open)
