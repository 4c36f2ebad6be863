# Four-state run of proto_top in Icarus

XCHECK := $(TB)/xcheck
XCHECK_CYCLES ?= 200000
XCHECK_SRC := $(RTL) $(sort $(wildcard rtl/sim/*.sv)) $(TB_LINK) tests/sim/sdram_model.sv \
	tests/top/tb_xcheck.sv
XCHECK_ARGS := +cases=$(TB_CASES)/top3 +sweep=$(TB_CASES)/xcheck/sweep.txt

.PHONY: xcheck xcheck-planted

$(TB_CASES)/xcheck/sweep.txt: tests/top/xcheck_script.py tests/host/hostframes.py
	$(PYTHON) tests/top/xcheck_script.py --out $@

# A failed build removes the old image, so a stale one never runs.
xcheck: $(TB_CASES)/top3/host.txt $(TB_CASES)/xcheck/sweep.txt
	@command -v iverilog >/dev/null || { echo "xcheck: iverilog is not on PATH"; echo "0 passed, 1 failed"; exit 1; }
	mkdir -p $(XCHECK)
	rm -f $(XCHECK)/sim
	iverilog -g2012 -DSYNTHESIS -o $(XCHECK)/sim -s tb_xcheck $(XCHECK_SRC)
	$(TB_RUN) --name xcheck --run-only --vvp $(XCHECK)/sim --timeout 10800 \
	  --plusargs "$(XCHECK_ARGS) +cycles=$(XCHECK_CYCLES) +slots_out=1"

# The same run with the reset of chest_core's slot counter removed must fail.
xcheck-planted: $(TB_CASES)/top3/host.txt $(TB_CASES)/xcheck/sweep.txt
	@command -v iverilog >/dev/null || { echo "xcheck-planted: iverilog is not on PATH"; echo "0 passed, 1 failed"; exit 1; }
	mkdir -p $(XCHECK)/planted
	rm -f $(XCHECK)/planted/sim
	sed "/if (!rst_n) begin/,/end else begin/{/in_flight <= '0;/d}" rtl/core/chest_core.sv \
	  > $(XCHECK)/planted/chest_core.sv
	! cmp -s rtl/core/chest_core.sv $(XCHECK)/planted/chest_core.sv
	iverilog -g2012 -DSYNTHESIS -o $(XCHECK)/planted/sim -s tb_xcheck \
	  $(filter-out rtl/core/chest_core.sv,$(XCHECK_SRC)) $(XCHECK)/planted/chest_core.sv
	$(TB_RUN) --name xcheck --label xcheck_planted --run-only --vvp $(XCHECK)/planted/sim --timeout 3600 \
	  --plusargs "$(XCHECK_ARGS) +cycles=5000" --expect-fail 'FAIL unknown chest_core port'
