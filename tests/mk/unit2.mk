# Release 2 runs of the unit testbenches on builds that the unit list makes

.PHONY: tb-engine-bad-figure tb-noise-select-walk tb-core-hold

# one expected figure off by an LSB; the spread check must stop the run
tb-engine-bad-figure: tb-engine0
	$(TB_RUN) --name engine0 --run-only --label engine0_bad_figure \
	  --plusargs "+cases=$(TB_CASES)/unit2 +corrupt_figure=37" \
	  --expect-fail '^FAIL 1 spread records differ from the model' $(TB_MARK)

# tap window inputs changed about every 300 cycles while groups run
tb-noise-select-walk: tb-noise-select
	$(TB_RUN) --name noise_select --run-only --label noise_select_walk --need-loop \
	  --plusargs "+cases=$(TB_CASES)/unit2 +window_walk=300" $(TB_MARK)

# output held for 20,000 cycles after every one to eight groups
tb-core-hold: tb-core
	$(TB_RUN) --name core --run-only --label core_hold --need-loop \
	  --plusargs "+cases=$(TB_CASES)/unit2 +slots=3 +hold=20000 +stall=5" $(TB_MARK)
