RING_MAP_BAD := $(BUILD)/ring_map

.PHONY: ring-map-check ring-map-check-bad

# register-ring map of the interface document against the RTL decode
ring-map-check:
	$(PYTHON) scripts/ring_map_check.py --doc doc/interface.rst --rtl rtl

ring-map-check-bad:
	@mkdir -p $(RING_MAP_BAD)
	sed -f tests/cases/ring_map_counters_swapped.sed doc/interface.rst > $(RING_MAP_BAD)/interface.rst
	@if cmp -s doc/interface.rst $(RING_MAP_BAD)/interface.rst; then echo "the case left doc/interface.rst as it was"; exit 1; fi
	@if $(PYTHON) scripts/ring_map_check.py --doc $(RING_MAP_BAD)/interface.rst --rtl rtl > $(RING_MAP_BAD)/check.out 2>&1; then \
		cat $(RING_MAP_BAD)/check.out; echo "the check passed the swapped counters"; exit 1; \
	fi; \
	if grep -q "cannot read" $(RING_MAP_BAD)/check.out; then cat $(RING_MAP_BAD)/check.out; echo "the check could not read the case"; exit 1; fi; \
	grep "^FAIL" $(RING_MAP_BAD)/check.out; echo "swapped counters fail as they must"
