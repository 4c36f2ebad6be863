# Reset checks against planted faults

TB_RESET_PLANTS := skid_ready fifo_space credit_message
TB_RESET_UNIT := rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv rtl/lib/crc_pkg.sv rtl/lib/dual_clock_ram.sv \
	rtl/lib/async_fifo_ctrl.sv rtl/lib/async_fifo.sv rtl/core/chest_skid.sv rtl/link/credit_receiver.sv

.PHONY: reset-checks tb-reset-clean $(addprefix tb-reset-,$(TB_RESET_PLANTS))

reset-checks:
	$(call tb_parallel,reset,tb-reset-clean $(addprefix tb-reset-,$(TB_RESET_PLANTS)))

tb-reset-clean:
	$(TB_RUN) --name reset_planted --top tb_reset_planted \
	  tests/sim/tb_pkg.sv $(TB_RESET_UNIT) $(TB_RESET_CHECKS) tests/unit/tb_reset_planted.sv $(TB_MARK)

# each planted fault must be stopped by its reset check
$(addprefix tb-reset-,$(TB_RESET_PLANTS)): tb-reset-%: tb-reset-clean
	$(TB_RUN) --name reset_planted --run-only --label reset_$* --plusargs "+plant=$*" \
	  --expect-fail 'reset check: .* active while in reset' $(TB_MARK)
