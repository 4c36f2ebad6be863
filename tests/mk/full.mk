# 1,000 slots at the pins, one every 2 ms with drifting clocks

.PHONY: top-full

# Hours of simulation, so the log under $(TB)/logs grows as the run goes.
top-full: $(TB_CASES)/top3/host.txt $(TB)/obj/top/tb
	$(TB_RUN) --name top --run-only --label top_full --need-loop --timeout 86400 \
	  --plusargs "+cases=$(TB_CASES)/top3 +scenario=tests/top/scenarios/full.txt +slot_budget=100000" \
	  --expect '^core input slot time worst \d+ cycles over 1000 slots' --expect '^output 1000 slots'
