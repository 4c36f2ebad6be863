# Forwarded clock phase sweep of the input link

# clock-centred is the 1,000 ps point without skew
TB_PHASE_FILES := tests/top/scenarios/clock-centred.txt $(sort $(wildcard tests/cases/link/phase_*.txt))
TB_PHASE := $(addprefix phase-,$(basename $(notdir $(TB_PHASE_FILES))))

.PHONY: top-phase $(TB_PHASE)

top-phase: $(TB_CASES)/top3/host.txt $(TB)/obj/top/tb
	@test $(words $(TB_PHASE)) -eq 16 || { echo "top-phase: $(words $(TB_PHASE)) of 16 scenarios found"; \
	  echo "0 passed, 1 failed"; exit 1; }
	$(call tb_parallel,phase,$(TB_PHASE))

# the same runs as top-clock-centred and top-link-phase_*, with the trained delay of every pair
$(TB_PHASE): phase-%: $(TB_CASES)/top3/host.txt $(TB)/obj/top/tb
	$(TB_RUN) --name top --run-only --label $* --need-loop --timeout 3000 \
	  --plusargs "+cases=$(TB_CASES)/top3 +scenario=$(filter %/$*.txt,$(TB_PHASE_FILES)) +trace_lanes=1" $(TB_MARK)

# link_rx with its core side idle, every 25 ps of clock phase with no, even and random skew,
# at the nominal DELAYF step and at both ends of its assumed range
TB_LANES := tb-lanes-step20 tb-lanes-step25 tb-lanes-step30
TB_LANES_SRC := rtl/lib/crc_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/lib/*.sv)) rtl/core/chest_skid.sv \
	$(wildcard rtl/link/ingress_*.sv) rtl/link/credit_sender.sv rtl/link/slot_assembler.sv rtl/link/link_rx.sv \
	rtl/sim/ECLKSYNCB.sv rtl/sim/CLKDIVF.sv rtl/sim/DELAYF.sv rtl/sim/IDDRX2F.sv \
	tests/sim/tb_pkg.sv tests/unit/tb_ingress_lanes.sv

.PHONY: lanes-phase $(TB_LANES)

lanes-phase:
	$(call tb_parallel,lanes,$(TB_LANES))

$(TB_LANES): tb-lanes-step%:
	$(TB_RUN) --name lanes_step$* --top tb_ingress_lanes --define DELAYF_STEP_PS=$*.0 --timeout 1800 \
	  $(TB_LANES_SRC) $(TB_MARK)
