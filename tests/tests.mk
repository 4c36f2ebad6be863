# Testbenches, included by the top Makefile
#
# sim-short runs in CI: unit testbenches and the short top-level runs.
# sim-release adds the four-state run, the netlist runs and the long runs.

TB ?= build/tb
export TB_DIR := $(TB)
TB_CASES := $(TB)/cases
TB_RUN := $(PYTHON) tests/sim/run_tb.py
TB_MODEL := $(wildcard model/*.py) rtl/core/chest_pkg.sv

TB_CORE_RTL := rtl/core/chest_pkg.sv rtl/core/de_pkg.sv \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) $(sort $(wildcard rtl/fpga/*.sv))
TB_VECTORS := tests/sim/tb_pkg.sv tests/sim/tb_vectors.sv
TB_RESET_CHECKS := tests/sim/reset_assertions.sv
TB_LINK := tests/sim/tb_pkg.sv tests/sim/lvds_source.sv tests/sim/lvds_sink.sv
TB_TOP_SRC := $(RTL) $(sort $(wildcard rtl/sim/*.sv)) $(TB_LINK) tests/sim/rgmii_phy.sv \
	tests/sim/sdram_model.sv tests/top/tb_top.sv $(TB_RESET_CHECKS)

.PHONY: sim-short sim-release sim-long unit-tests top-short top-full core-full xcheck \
	top-scenarios tb-vectors $(TB_UNIT) $(TB_TOP_SCENARIOS) $(TB_TOP_LINK)

sim-short:
	@failed=""; \
	for target in unit-tests top-short; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "sim-short: $$((2 - count)) passed, $$count failed $$failed"; \
	test -z "$$failed"

# Runs the targets side by side. Each run leaves a mark when it passes, and
# the count of marks closes the list, so a run that never started fails too.
TB_JOBS ?= 8
TB_MARK = $(if $(TB_MARKS),&& touch $(TB_MARKS)/$@.pass)
define tb_parallel
	@rm -rf $(TB)/marks/$(1) && mkdir -p $(TB)/marks/$(1)
	-@$(MAKE) --no-print-directory -k -j$(TB_JOBS) -Otarget $(2) TB_MARKS=$(abspath $(TB)/marks/$(1))
	@passed=$$(ls $(TB)/marks/$(1) | grep -c '\.pass$$'); failed=$$(($(words $(2)) - passed)); \
	echo "$(1): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

sim-release: sim-short sim-long

# the release runs that CI leaves out
SIM_LONG_REST := xcheck netlist-fft netlist-smoke netlist-top netlist-dp16kd-swap link-overrun-planted \
	top-scenarios core-full trace-core-reset
sim-long: $(SIM_LONG_REST) top-full

# vectors from the bit-exact model
$(TB_CASES)/unit2/vec.txt: $(TB_MODEL)
	$(PYTHON) -m model.vectors --release 2 --window 60,23,1 --out $(@D) --slots 2

$(TB_CASES)/unit_drop/vec.txt: $(TB_MODEL)
	$(PYTHON) -m model.vectors --release 2 --out $(@D) --slots 3 --drop-slot 1 --drop-from-sample 50000 --seed 2 --snr 5

$(TB_CASES)/fft_%/out.hex: $(TB_MODEL) tests/unit/fft_vectors.py
	$(PYTHON) tests/unit/fft_vectors.py --out $(@D) --transform $*

# Top-level case sets share the input slots of top3 and differ in window or channel.
TB_TOP_CASES := top3 top3w top3w_off top3_zero top3_len1 top3_len64
TB_TOP_CASE_OPTIONS_top3w := --window 60,23,1
TB_TOP_CASE_OPTIONS_top3w_off := --window 60,23,0
TB_TOP_CASE_OPTIONS_top3_zero := --paths 0:0
TB_TOP_CASE_OPTIONS_top3_len1 := --window 0,1,1
TB_TOP_CASE_OPTIONS_top3_len64 := --window 0,64,1
TB_TOP_HOST := $(addprefix $(TB_CASES)/,$(addsuffix /host.txt,$(TB_TOP_CASES)))

$(TB_TOP_HOST): $(TB_CASES)/%/host.txt: $(TB_MODEL) tests/top/host_script.py tests/host/hostframes.py
	$(PYTHON) -m model.vectors --release 2 --out $(@D) --slots 3 --small $(TB_TOP_CASE_OPTIONS_$*)
	$(PYTHON) tests/top/host_script.py --cases $(@D) --out $@

tb-vectors: $(TB_CASES)/unit2/vec.txt $(TB_CASES)/unit_drop/vec.txt $(TB_CASES)/top3/host.txt \
	$(addprefix $(TB_CASES)/fft_,$(addsuffix /out.hex,bx ifft fft))

# unit testbenches
TB_UNIT := tb-loopback tb-fft-bx tb-fft-ifft tb-fft-fft tb-engine0 tb-engine1 tb-domain \
	tb-domain-slow tb-noise-select tb-core tb-core-drop tb-credit tb-spread \
	tb-engine-bad-figure tb-noise-select-walk tb-core-hold tb-format tb-format-overfill tb-engine-figure-worst \
	tb-host-request tb-host-request-planted tb-egress-framer
TB_LOOP_ERROR := delay_engine \d: (no threshold for group \d+ within|threshold loop of group)

unit-tests: tb-vectors
	$(call tb_parallel,unit,$(TB_UNIT))

tb-credit:
	sh tests/unit/run_credit.sh $(TB_MARK)

# Epoch expiry around a take of a new epoch at the end of a block
tb-egress-framer:
	$(TB_RUN) --name egress_framer --top tb_egress_framer tests/sim/tb_pkg.sv rtl/lib/crc_pkg.sv \
	  rtl/link/egress_framer.sv tests/unit/tb_egress_framer.sv $(TB_RESET_CHECKS) $(TB_MARK)

tb-loopback:
	$(TB_RUN) --name loopback --top tb_link_loopback $(TB_LINK) tests/sim/tb_link_loopback.sv $(TB_MARK)

tb-fft-bx tb-fft-ifft tb-fft-fft: tb-fft-%:
	$(TB_RUN) --name fft_$* --top tb_chest_fft \
	  --param TRANSFORM=$(if $(filter bx,$*),0,$(if $(filter ifft,$*),1,2)) \
	  --plusargs "+cases=$(TB_CASES)/fft_$*" \
	  rtl/core/chest_pkg.sv tests/sim/tb_pkg.sv rtl/core/chest_fft.sv rtl/fpga/chest_ram_1r1w.sv tests/unit/tb_chest_fft.sv \
	  $(TB_RESET_CHECKS) $(TB_MARK)

tb-engine0 tb-engine1: tb-engine%:
	$(TB_RUN) --name engine$* --top tb_delay_engine --param ENGINE=$* --need-loop \
	  --plusargs "+cases=$(TB_CASES)/unit2" $(TB_CORE_RTL) $(TB_VECTORS) tests/unit/tb_delay_engine.sv $(TB_RESET_CHECKS) $(TB_MARK)

tb-domain:
	$(TB_RUN) --name domain --top tb_delay_engine --param DOMAIN=1 --need-loop \
	  --plusargs "+cases=$(TB_CASES)/unit2" $(TB_CORE_RTL) $(TB_VECTORS) tests/unit/tb_delay_engine.sv $(TB_RESET_CHECKS) $(TB_MARK)

# noise_select slowed to one phase in 64 cycles; the engine's loop check must stop the run
tb-domain-slow: tb-domain
	$(TB_RUN) --name domain --run-only --label domain_slow \
	  --plusargs "+cases=$(TB_CASES)/unit2 +phase_divide=64" --expect-fail '$(TB_LOOP_ERROR)' $(TB_MARK)

tb-noise-select:
	$(TB_RUN) --name noise_select --top tb_noise_select --need-loop \
	  --plusargs "+cases=$(TB_CASES)/unit2" $(TB_CORE_RTL) $(TB_VECTORS) tests/unit/tb_noise_select.sv $(TB_RESET_CHECKS) $(TB_MARK)

tb-core:
	$(TB_RUN) --name core --top tb_chest_core --need-loop \
	  --plusargs "+cases=$(TB_CASES)/unit2 +slots=3" $(TB_CORE_RTL) $(TB_VECTORS) tests/unit/tb_chest_core.sv $(TB_RESET_CHECKS) $(TB_MARK)

tb-core-drop: tb-core
	$(TB_RUN) --name core --run-only --label core_drop --need-loop \
	  --plusargs "+cases=$(TB_CASES)/unit_drop +stall=50" $(TB_MARK)

# 1,000 slots through chest_core at full rate, every slot within its 100,000 cycles
core-full: $(TB_CASES)/unit2/vec.txt
	$(TB_RUN) --name core --top tb_chest_core --label core_full --need-loop --timeout 7200 \
	  --plusargs "+cases=$(TB_CASES)/unit2 +slots=1000 +gap=0 +stall=0 +slot_budget=100000" \
	  $(TB_CORE_RTL) $(TB_VECTORS) tests/unit/tb_chest_core.sv $(TB_RESET_CHECKS)

# top level
TB_TOP_NAMES := $(basename $(notdir $(wildcard tests/top/scenarios/*.txt)))
TB_TOP_SCENARIOS := $(addprefix top-,$(filter-out full,$(TB_TOP_NAMES)))

# A scenario runs on the case sets of its "cases" line, top3 without one. The
# host script of the first set is played, and the others are compared with.
TB_TOP_CASE_LINES := $(shell grep -H '^cases ' tests/top/scenarios/*.txt | \
	sed 's|.*/\([^/]*\)\.txt:cases *|\1=|; s| *$$||; s| \+|+|g')
top_cases = $(or $(subst +, ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(TB_TOP_CASE_LINES)))),top3)
$(foreach name,$(TB_TOP_NAMES),$(eval \
	top-$(name): $(addprefix $(TB_CASES)/,$(addsuffix /host.txt,$(call top_cases,$(name))))))

TB_TOP_CI := top-basic top-credit top-bit-error top-reset-link-tx top-link-clock_lost_50us top-clock-centred \
	top-link-phase_1250_skew top-window_switch top-link-frame_error_link_rx_core_reset
TB_TOP_LINK := $(addprefix top-link-,$(basename $(notdir $(wildcard tests/cases/link/*.txt))))

$(TB)/obj/top/tb: $(TB_TOP_SRC)
	$(TB_RUN) --build-only --name top --top tb_top --vflags=-Wno-PINMISSING $(TB_TOP_SRC)

# The CI scenarios all go side by side unless TB_JOBS is given on the command line.
top-short: TB_JOBS = $(words $(TB_TOP_CI))
top-short: $(TB_CASES)/top3/host.txt $(TB)/obj/top/tb
	$(call tb_parallel,top,$(TB_TOP_CI))

top-scenarios: $(TB_TOP_HOST) $(TB)/obj/top/tb
	$(call tb_parallel,scenarios,$(TB_TOP_SCENARIOS) $(TB_TOP_LINK))

$(TB_TOP_SCENARIOS): top-%: $(TB)/obj/top/tb
	$(TB_RUN) --name top --run-only --label top_$* --need-loop --timeout 7200 \
	  --plusargs "+cases=$(TB_CASES)/$(firstword $(call top_cases,$*)) +scenario=tests/top/scenarios/$*.txt" \
	  $(TB_MARK)

$(TB_TOP_LINK): top-link-%: $(TB_CASES)/top3/host.txt $(TB)/obj/top/tb
	$(TB_RUN) --name top --run-only --label link_$* --need-loop --timeout 7200 \
	  --plusargs "+cases=$(TB_CASES)/top3 +scenario=tests/cases/link/$*.txt" $(TB_MARK)

# further targets, one file a topic
include $(sort $(wildcard tests/mk/*.mk))
