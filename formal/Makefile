# Murphi models of the link protocol, run outside CI

PYTHON ?= python3
LIMIT ?= 1200

.PHONY: all
all:
	$(PYTHON) run_models.py --limit $(LIMIT)
