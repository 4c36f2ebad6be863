# SDRAM DQ output enable of routed runs against the write setup bound of the interface timing budgets

.PHONY: dq-enable dq-enable-seeds dq-enable-planted

DQ_ENABLE := $(PYTHON) flow/dq_enable.py --lpf $(LPF)
DQ_ENABLE_BOUND := 12.86
DQ_ENABLE_RUN ?= $(FLOW)/pnr-$(SEED)/last

dq-enable:
	$(DQ_ENABLE) $(DQ_ENABLE_RUN) --bound $(DQ_ENABLE_BOUND)

# every seed of the release, and a seed with no routed design fails
dq-enable-seeds:
	@checked=""; failed=""; \
	for seed in $(SEEDS); do \
	  run=$(FLOW)/pnr-$$seed/last; \
	  if [ ! -f $$run/routed.json ]; then echo "dq-enable: seed $$seed has no routed design"; failed="$$failed $$seed"; continue; fi; \
	  echo "dq-enable: seed $$seed"; checked="$$checked $$seed"; \
	  $(DQ_ENABLE) $$run --bound $(DQ_ENABLE_BOUND) || failed="$$failed $$seed"; \
	done; \
	echo "dq-enable: checked seeds:$${checked:- none}, failed:$${failed:- none}"; \
	test -z "$$failed" && test $$(echo $$checked | wc -w) -eq $(words $(SEEDS))

# An enable that rose with the first write word would have to reach the pads
# within 4.86 ns. The committed seed must miss that bound, and the check must
# say so rather than fail for another reason.
dq-enable-planted:
	@output=$$($(DQ_ENABLE) $(DQ_ENABLE_RUN) --bound 4.86 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "misses the bound"; then \
	  echo "dq-enable-planted: the miss was reported"; \
	else echo "dq-enable-planted: the check did not report the miss"; exit 1; fi

# sdram_ctrl alone against the SDRAM model, and with writes allowed one cycle
# sooner after a read, which must stop the run on the enable check
TB_SDRAM_CTRL_SRC := tests/sim/tb_pkg.sv rtl/host/host_pkg.sv rtl/core/chest_skid.sv rtl/sim/ODDRX1F.sv \
	rtl/sim/IDDRX1F.sv tests/sim/sdram_model.sv tests/unit/tb_sdram_ctrl.sv
TB_UNIT += tb-sdram-ctrl tb-sdram-ctrl-planted

.PHONY: tb-sdram-ctrl tb-sdram-ctrl-planted

tb-sdram-ctrl:
	$(TB_RUN) --name sdram_ctrl --top tb_sdram_ctrl rtl/host/sdram_ctrl.sv $(TB_SDRAM_CTRL_SRC) $(TB_MARK)

tb-sdram-ctrl-planted:
	@mkdir -p $(TB)/sdram_ctrl_planted
	sed "s/since_read >= 4'(CAS_LATENCY + 1)/since_read >= 4'(CAS_LATENCY)/" rtl/host/sdram_ctrl.sv \
	  > $(TB)/sdram_ctrl_planted/sdram_ctrl.sv
	! cmp -s rtl/host/sdram_ctrl.sv $(TB)/sdram_ctrl_planted/sdram_ctrl.sv
	$(TB_RUN) --name sdram_ctrl_planted --top tb_sdram_ctrl \
	  --expect-fail 'DQ enable while read data can be on the bus' \
	  $(TB)/sdram_ctrl_planted/sdram_ctrl.sv $(TB_SDRAM_CTRL_SRC) $(TB_MARK)
