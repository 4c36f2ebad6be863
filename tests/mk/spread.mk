# Figure unit of the delay engines against the bit-exact model

$(TB_CASES)/spread/entries.txt: $(TB_MODEL) tests/unit/spread_vectors.py tests/cases/spread/directed.txt
	$(PYTHON) tests/unit/spread_vectors.py --out $(@D)

.PHONY: tb-spread
tb-spread: $(TB_CASES)/spread/entries.txt
	$(TB_RUN) --name spread --top tb_spread_unit --plusargs "+cases=$(TB_CASES)/spread" \
	  $(TB_CORE_RTL) tests/sim/tb_pkg.sv tests/unit/tb_spread_unit.sv $(TB_RESET_CHECKS) $(TB_MARK)
