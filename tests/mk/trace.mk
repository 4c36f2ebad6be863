# Trace capture and the loop worst register at the top level, read over the host port

TB_TRACE_TOP := $(addprefix top-,$(basename $(notdir $(wildcard tests/top/scenarios/trace_*.txt \
	tests/top/scenarios/loop_*.txt))))

# The trace scenarios compare with the least-squares words, which the small
# vector set leaves out. Both sets share the slots, so the folder is rewritten.
$(TB_CASES)/top3/ls.hex: $(TB_CASES)/top3/host.txt
	$(PYTHON) -m model.vectors --release 2 --out $(@D) --slots 3

$(TB_TRACE_TOP) top-scenarios: $(TB_CASES)/top3/ls.hex

.PHONY: trace-top
trace-top: $(TB_CASES)/top3/ls.hex $(TB)/obj/top/tb
	$(call tb_parallel,trace,$(TB_TRACE_TOP))

# Trace ring across an estimator soft reset in mid-slot, from the host port
# testbench
.PHONY: trace-core-reset
trace-core-reset:
	$(PYTHON) tests/host/trace_core_reset.py
