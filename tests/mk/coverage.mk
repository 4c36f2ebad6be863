# Line coverage of rtl/ with Verilator

COV_TB ?= build/tb-cov
COV_DATA := $(COV_TB)/coverage
COV_ENV := TB_VFLAGS=--coverage-line TB_COVERAGE_DIR=$(COV_DATA) TB_DIR=$(COV_TB)
COV_JOBS ?= 3

.PHONY: coverage coverage-ci coverage-release coverage-directed coverage-check coverage-check-no-units \
	coverage-check-no-top

# run labels of each set, as run_tb.py names their data files
label_of = $(patsubst top_link-%,link_%,$(patsubst top-%,top_%,$(1)))
COV_RUNS_UNIT := loopback fft_bx fft_ifft fft_fft engine0 engine1 domain noise_select core core_drop \
	credit_framing credit_framing_2 credit_framing_3 credit_sender host spread noise_select_walk core_hold \
	out_format engine0_figure_worst host_request
COV_TOP_RELEASE := $(filter-out $(TB_TOP_CI),$(TB_TOP_SCENARIOS) $(TB_TOP_LINK))
COV_RUNS_CI := $(COV_RUNS_UNIT) $(call label_of,$(TB_TOP_CI))
COV_RUNS_RELEASE := $(call label_of,$(COV_TOP_RELEASE))
COV_RUNS_DIRECTED := ls_round host_directed

# A failing testbench ends in $fatal, after which Verilator writes no data.
# Runs named here fail on a known issue, so the report lists them and counts
# none of their lines. Any other failed run fails the check.
COV_KNOWN_FAILURES ?=

# Each set first removes its own data, so a run that never started cannot
# pass on an older file. Test failures are judged by the report.
coverage-ci:
	rm -f $(addprefix $(COV_DATA)/,$(addsuffix .dat,$(COV_RUNS_CI)))
	-$(COV_ENV) $(MAKE) --no-print-directory sim-short TB=$(COV_TB) TB_JOBS=$(COV_JOBS)
	-$(COV_ENV) $(PYTHON) -m pytest -q tests/host/test_host_rtl.py

coverage-release:
	rm -f $(addprefix $(COV_DATA)/,$(addsuffix .dat,$(COV_RUNS_RELEASE)))
	-$(COV_ENV) $(MAKE) --no-print-directory -k -j$(COV_JOBS) $(COV_TOP_RELEASE) TB=$(COV_TB)

# directed tests of lines that the other sets leave unhit
COV_DIRECTED := tb-ls-round tb-host-directed
.PHONY: $(COV_DIRECTED)

tb-ls-round:
	$(TB_RUN) --name ls_round --top tb_ls_round \
	  rtl/core/chest_pkg.sv tests/sim/tb_pkg.sv rtl/core/ls_round.sv tests/unit/tb_ls_round.sv

tb-host-directed:
	$(PYTHON) tests/unit/host_directed.py

coverage-directed:
	rm -f $(addprefix $(COV_DATA)/,$(addsuffix .dat,$(COV_RUNS_DIRECTED)))
	-$(COV_ENV) $(MAKE) --no-print-directory -k -j$(COV_JOBS) $(COV_DIRECTED) TB=$(COV_TB)

# The RTL of release 1.0; every line changed since must be covered to the limit too.
COV_NEW_SINCE ?= cf14b4e

COV_REPORT = $(PYTHON) tests/coverage/report.py --data $(COV_DATA) --logs $(COV_TB)/logs \
	--known-failure "$(COV_KNOWN_FAILURES)" --new-since $(COV_NEW_SINCE)

COV_RUNS := $(COV_RUNS_CI) $(COV_RUNS_RELEASE) $(COV_RUNS_DIRECTED)

coverage-check:
	$(COV_REPORT) --runs "$(COV_RUNS)" --out $(COV_TB)/report

# the same data with a part of the set left out
coverage-check-no-units:
	$(COV_REPORT) --runs "$(filter-out $(COV_RUNS_UNIT),$(COV_RUNS))" --out $(COV_TB)/report-no-units

coverage-check-no-top:
	$(COV_REPORT) --runs "$(filter-out top_% link_%,$(COV_RUNS))" --out $(COV_TB)/report-no-top

# Every data file in the folder counts, so a whole measurement starts empty.
coverage:
	rm -rf $(COV_DATA)
	$(MAKE) --no-print-directory coverage-ci
	$(MAKE) --no-print-directory coverage-release
	$(MAKE) --no-print-directory coverage-directed
	$(MAKE) --no-print-directory coverage-check
