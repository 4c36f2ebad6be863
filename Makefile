# quandary-chest build and test

SHELL := /bin/bash
PYTHON ?= python3
STAGE := $(PYTHON) flow/stage.py
FLOW := build/flow

DEVICE := --85k --package CABGA554 --speed 7
LPF := constraints/proto_top.lpf
TOP := proto_top

# Packages go first, because Verilator reads files in order. rtl/sim holds
# simulation models of vendor cells, which synthesis must never see.
RTL_ALL := $(shell find rtl -path rtl/sim -prune -o \( -name '*.sv' -o -name '*.v' \) -print | sort)
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

SEED ?= $(shell cat flow/seed)
SEEDS := $(SEED) $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4))

.PHONY: all help lint pins model model-record pytest sim-short sim-release synth pack ooc pnr \
	pnr-seeds bit release clean-tree mutation test clean
all: test

help:
	@echo "lint pins pytest sim-short synth pack mutation test  (CI)"
	@echo "model ooc UNIT=name pnr SEED=n pnr-seeds bit release  (full size)"

-include tests/tests.mk

# lint
lint:
	verilator --lint-only -Wno-MULTITOP -Wno-PINMISSING $(RTL) -v $(ECP5_CELLS)

pins:
	$(PYTHON) flow/pinplan.py check $(LPF)

# model
# The report goes to build/model, and its figures must equal the committed
# record apart from the commit line. make model-record writes the record.
MODEL_REPORT := build/model/model-accuracy.md
model:
	$(MAKE) -C formal
	$(PYTHON) -m model.report --out $(MODEL_REPORT)
	@diff <(grep -v '^Run at commit' runs/model-accuracy.md) <(grep -v '^Run at commit' $(MODEL_REPORT)) \
	  && echo "model: figures equal to runs/model-accuracy.md" \
	  || { echo "model: figures differ from runs/model-accuracy.md"; exit 1; }

model-record:
	$(PYTHON) -m model.report --out runs/model-accuracy.md

# every pytest suite under tests/, the model first
PYTEST_DIRS := tests/model $(filter-out tests/model/,$(sort $(dir $(wildcard tests/*/test_*.py))))
pytest:
	$(PYTHON) -m pytest -q tests/model tests/host $(filter-out tests/model tests/host/,$(PYTEST_DIRS))

# The testbenches hang off tests/tests.mk, which must define both targets.
ifeq ($(wildcard tests/tests.mk),)
sim-short sim-release:
	@echo "$@: tests/tests.mk is missing"; exit 1
endif

# synthesis
synth:
	@$(STAGE) synth --tool yosys --in $(RTL) flow/synth.tcl -- \
	  env TOP=$(TOP) RTL="$(RTL)" yosys -q -l {out}/yosys.log -c flow/synth.tcl
	$(PYTHON) flow/utilization.py $(FLOW)/synth/last/stat.json --top $(TOP)

pack: synth
	@$(STAGE) pack --tool nextpnr-ecp5 --in $(FLOW)/synth/last/$(TOP).json $(LPF) -- \
	  nextpnr-ecp5 $(DEVICE) --json $(FLOW)/synth/last/$(TOP).json --lpf $(LPF) \
	  --pack-only --report {out}/report.json -l {out}/nextpnr.log
	$(PYTHON) flow/utilization.py --nextpnr $(FLOW)/pack/last/report.json

# Out-of-context timing of one unit, a third above its clock, with the
# placer and router of the full device. The default suits the core_clk
# units, and a 125 MHz unit needs FREQ=166.7.
FREQ ?= 66.7
ooc:
	@test -n "$(UNIT)" || { echo "ooc: give UNIT=<module>"; exit 1; }
	@$(STAGE) synth-$(UNIT) --tool yosys --in $(RTL) flow/synth.tcl -- \
	  env TOP=$(UNIT) RTL="$(RTL)" yosys -q -l {out}/yosys.log -c flow/synth.tcl
	@$(STAGE) ooc-$(UNIT) --tool nextpnr-ecp5 --in $(FLOW)/synth-$(UNIT)/last/$(UNIT).json flow/pnr.sh -- \
	  env OOC_FREQ=$(FREQ) bash flow/pnr.sh $(FLOW)/synth-$(UNIT)/last/$(UNIT).json - $(SEED) {out} || true
	$(PYTHON) flow/timing.py $(FLOW)/ooc-$(UNIT)/last

# place and route
pnr: synth
	@$(STAGE) pnr-$(SEED) --tool nextpnr-ecp5 --in $(FLOW)/synth/last/$(TOP).json $(LPF) flow/pnr.sh flow/regions.py \
	  flow/placement.py flow/floorplan.py flow/fanout.py flow/endpoints.py -- bash flow/pnr.sh $(FLOW)/synth/last/$(TOP).json $(LPF) $(SEED) {out} || true
	-$(PYTHON) flow/loop_paths.py $(FLOW)/pnr-$(SEED)/last > $(FLOW)/pnr-$(SEED)/last/loop_paths.md
	$(PYTHON) flow/timing.py $(FLOW)/pnr-$(SEED)/last

# nextpnr uses one core, so the seeds run side by side.
pnr-seeds: synth
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS)) || true
	$(PYTHON) flow/timing.py --seeds $(SEEDS) --committed $(SEED)

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$*

bit: pnr
	@$(STAGE) bit --tool ecppack --in $(FLOW)/pnr-$(SEED)/last/$(TOP).config -- \
	  ecppack --compress $(FLOW)/pnr-$(SEED)/last/$(TOP).config {out}/$(TOP).bit

mutation:
	$(PYTHON) tests/mutation/run.py

# CI runs every check and closes with the counts.
CHECKS := lint pins pytest sim-short synth pack mutation
test:
	@passed=0; failed=0; failures=""; \
	for check in $(CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "=== failed:$${failures:- none}"; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A release is built from committed files only. The 1,000-slot run at the
# pins is the longest part by hours, so it starts first, and the four seeds
# start as soon as CI has made the netlist. Both run beside the simulations,
# which take a lower priority so that they slow neither. Every part runs
# even when another fails, but the bitstream is packed only from a seed that
# finished, because make bit would place and route a failed seed again.
release: clean-tree
	@failed=""; mkdir -p $(TB); \
	$(MAKE) --no-print-directory tb-vectors || failed="$$failed vectors"; \
	( $(MAKE) --no-print-directory top-full > $(TB)/release-top-full.log 2>&1; \
	  echo $$? > $(TB)/release-top-full.rc ) & \
	nice -n 10 $(MAKE) --no-print-directory test || failed="$$failed test"; \
	( $(MAKE) --no-print-directory pnr-seeds > $(TB)/release-pnr-seeds.log 2>&1; \
	  echo $$? > $(TB)/release-pnr-seeds.rc ) & seeds=$$!; \
	nice -n 10 $(MAKE) --no-print-directory -k -j4 model $(SIM_LONG_REST) coverage \
	  || failed="$$failed simulations"; \
	wait $$seeds; tail -12 $(TB)/release-pnr-seeds.log; \
	test "$$(cat $(TB)/release-pnr-seeds.rc 2>/dev/null)" = 0 || failed="$$failed pnr-seeds"; \
	$(MAKE) --no-print-directory crossings-seeds || failed="$$failed crossings-seeds"; \
	$(MAKE) --no-print-directory -k dq-enable-seeds dq-enable-planted || failed="$$failed dq-enable"; \
	if [ -f $(FLOW)/pnr-$(SEED)/last/ok ]; then $(MAKE) --no-print-directory bit || failed="$$failed bit"; \
	else echo "bit: not packed, seed $(SEED) did not finish place and route"; failed="$$failed bit"; fi; \
	echo "release: waiting for top-full, log $(TB)/release-top-full.log"; wait; \
	tail -20 $(TB)/release-top-full.log; \
	test "$$(cat $(TB)/release-top-full.rc 2>/dev/null)" = 0 || failed="$$failed top-full"; \
	echo "release: failed:$${failed:- none}"; test -z "$$failed"

clean-tree:
	@test -z "$$(git status --porcelain)" || { git status --short; echo "release: commit or remove these first"; exit 1; }

clean:
	rm -rf $(FLOW)
