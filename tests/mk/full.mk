# 1,000 slots at the pins, one every 2 ms with drifting clocks

.PHONY: top-full

# The binary of the long run is compiled twice: with profiling, then, after
# one slot at the pins, with the profile, which runs it about 6 % faster.
TB_FULL := $(TB)/obj/top_full/tb
TB_FULL_CASES := $(TB_CASES)/$(firstword $(call top_cases,full))
TB_PGO_USE := -CFLAGS -fprofile-use -CFLAGS -fprofile-correction -CFLAGS -Wno-missing-profile

$(TB_FULL): $(TB_TOP_SRC) $(TB_FULL_CASES)/host.txt
	rm -rf $(@D)
	TB_VFLAGS="-CFLAGS -fprofile-generate -LDFLAGS -fprofile-generate" \
	  $(TB_RUN) --build-only --name top_full --top tb_top --vflags=-Wno-PINMISSING $(TB_TOP_SRC)
	$(TB_RUN) --name top_full --run-only --label top_full_profile --need-loop --timeout 3000 \
	  --plusargs "+cases=$(TB_FULL_CASES) +slots=1"
	rm -f $(@D)/*.o $(@D)/*.a $@
	TB_VFLAGS="$(TB_PGO_USE)" $(TB_RUN) --build-only --name top_full --top tb_top --vflags=-Wno-PINMISSING \
	  $(TB_TOP_SRC)

# Hours of simulation, so the log under $(TB)/logs grows as the run goes.
top-full: $(TB_FULL_CASES)/host.txt $(TB_FULL)
	$(TB_RUN) --name top_full --run-only --label top_full --need-loop --timeout 86400 \
	  --plusargs "+cases=$(TB_FULL_CASES) +scenario=tests/top/scenarios/full.txt +slot_budget=100000" \
	  --expect '^core input slot time worst \d+ cycles over 1000 slots' --expect '^output 1000 slots'
