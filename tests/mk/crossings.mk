# Clock crossings of routed runs against the crossing list of doc/clock_reset.rst

.PHONY: crossings crossings-seeds

CROSSINGS_RUN ?= $(FLOW)/pnr-$(SEED)/last

crossings:
	$(PYTHON) flow/crossings.py $(CROSSINGS_RUN)

# Seeds that never routed are named and left out, but the committed seed and
# one other must be checked, as for timing.
crossings-seeds:
	@checked=""; failed=""; \
	for seed in $(SEEDS); do \
	  run=$(FLOW)/pnr-$$seed/last; \
	  if [ ! -f $$run/routed.json ]; then echo "crossings: seed $$seed has no routed design, not checked"; continue; fi; \
	  checked="$$checked $$seed"; \
	  $(PYTHON) flow/crossings.py $$run || failed="$$failed $$seed"; \
	done; \
	echo "crossings: checked seeds:$${checked:- none}, failed:$${failed:- none}"; \
	test -z "$$failed" && echo " $$checked " | grep -q " $(SEED) " && test $$(echo $$checked | wc -w) -ge 2
