# 13: 1,000 slots at the pins

`make top-full` on a clean export of commit `14fe0e2`. The scenario
(`tests/top/scenarios/full.txt`) sends 1,000 slots one every 2 ms, with the
input link 50 ppm fast and the 25 MHz reference 40 ppm slow. Every output
slot is compared with the model bit for bit, and no slot may take more than
100,000 core cycles from its first sample to its last at the core input
(`+slot_budget=100000`). The binary is the profile-guided build of
`tests/mk/full.mk`.

## Result

The run started at 22:28 UTC on `14fe0e2` (the simulation itself at 22:31,
after the two builds and the one-slot profile run) and was still running when
this record was committed at 00:42 UTC. By then 454 of the 1,000
slots had come out of the output link, 454 of them equal to the model and
none dropped, bad or out of order.

| Quantity | At 00:42 UTC |
|---|---|
| Commit | `14fe0e2` |
| Command | `make top-full TB=build/tb-full/full-14fe0e2/tb` in a `git archive` export of the commit |
| Slots out and equal to the model | 454 of 1,000 |
| Simulated | 909.1 ms of about 2,003 ms |
| Output slot period | 2.00000 ms on average, 1.99994 to 2.00002 ms |
| Speed | 115 µs of simulated time per second, at 99 % of one core with other simulations beside it |
| Expected end | about 03:21 UTC |

The worst slot time at the core input, the output rate, the threshold loop
worst and the closing check count are printed only when the run ends, in
`build/tb-full/full-14fe0e2/tb/logs/top_full.log`, and are not in this record
yet. The three-slot cut of the same scenario gave 99,071 cycles, one slot every
2.0000 ms, 1,577 Mb/s and a loop worst of 229 cycles.

## Where the time goes

Verilator runs a loop of scheduler passes at every time step, and each pass
evaluates the triggers of the whole design and walks its active region,
whatever changed. A time step costs at least three passes, and a pass costs
about 1.1 µs of CPU here at `-Os` and 0.75 µs at `-O2`, so the top-level
testbench spends its time in time steps rather than in logic. Before the
changes one slot at the pins took 9.5 million time steps and 41.6 million
passes, about three time steps per nanosecond. They came from these sources:
the far-end source's data edges and its clock edge, each pair's DELAYF
output, the IDDRX2F window judgement 56 ps after each edge clock edge, the PLL
grid, the sink's sampling point and the SDRAM model's delayed clock.

We cut the passes where our own models caused them:

- `lvds_source` drives every pin from one process, which wakes once per
  distinct offset in the bit. Before, each pin had a process of its own.
- The `IDDRX2F` model judges each sample at the next edge of ECLK, where its
  window has long closed, instead of in a delayed process. The window, the
  words and the violation counts are the same (the lanes testbench gives the
  same 12,480 checks at a 25 ps DELAYF step).
- `lvds_sink` reads each bit back at the next clock edge from the pin changes
  it recorded, instead of waking at the sampling point.
- The C++ is compiled at `-O2` instead of Verilator's `-Os`, and the 1,000-slot
  binary with a gcc profile taken from one slot.

| Build | Commit | Time steps | Scheduler passes | CPU time | Simulated per CPU second |
|---|---|---|---|---|---|
| before, `-Os` | `5af67ce` | 9,543,836 | 41,603,569 | 45.3 s | 68 µs |
| C++ at `-O2` | `aa3f818` | 9,543,836 | 41,603,569 | 31.2 s | 99 µs |
| one serializer process | `895fac1` | 9,543,837 | 40,058,257 | 28.4 s | 109 µs |
| `IDDRX2F` judged at the next edge | `b596064` | 7,994,366 | 35,409,844 | 24.1 s | 129 µs |
| sink reads bits back at the next clock edge | `ad17143` | 7,077,871 | 32,660,359 | 23.5 to 24.4 s | 127 to 132 µs |
| profile-guided build | `de3f537` | as above | as above | 21.3 and 23.6 s | 132 and 146 µs |

Each row is one slot at the pins (3.1 ms simulated, seed 1) on the RTL of
`5af67ce`, run one after another on one core while the machine carried a load
of 14 to 30. The counts of time steps and passes come from a copy of each
build with a counter in its main loop, and they do not depend on the load.
The CPU times do, by about 15 % between two runs of one binary. The
profile-guided build was measured on the RTL of `de3f537`, in runs that
alternated with the `-O2` build of the row above, which took 27.3 and 32.4 s
there.

These changes did not help and were left out:

| Change | One slot |
|---|---|
| `--threads 2` | 113 s against 40 s, three times slower |
| one process for the four PLL outputs | the same time steps and passes |
| `chest_core` and `host_top` verilated as hierarchical blocks | 37.7 s against 39.5 s, and tb_top may not reach into them |

## Scenarios after the changes

Every scenario below was run with our changes, and each has the outcome
that `tests/README.md` gives for it, except `clock-centred`. That one fails
there and passes here, because the DELAYF, IDDRX2F and source fixes of
`4a53fef` to `c337f65` came before our changes, and it still passes after them.

| Scenarios | Before | After | Tree |
|---|---|---|---|
| `basic`, `credit`, `bit-error`, `reset-link-tx`, `clock_lost_50us`, `skew`, `clock_gap_odd` | pass | pass | `5af67ce` with the changes |
| `clock-centred` | fails, four lanes a bit late | pass | `5af67ce` with the changes |
| `full.txt` cut to 3 slots (input link 50 ppm fast) | not run | pass, 99,071 cycles, one slot every 2.0000 ms | `5af67ce` with the changes |
| `far_end_reset_mid_slot`, `source_reset_alone`, `frame_stuck_1ms`, `credit_lost_35us`, `credit_lost_with_core_resets`, `credit_one_lost`, `clock_gap_even`, `link_rx_reset_alone`, `core_reset_mid_block`, `core_reset_twice`, `credit_lost_5us`, `reset-core`, `reset-rgmii`, `reset-sdram` | pass | pass | `de3f537` |
| `reset_core_first`, `reset_link_rx_first`, `reset_link_tx_first`, `loop_register` | not in the table | pass | `de3f537` |
| `trace_slot`, `trace_beam`, `trace_threshold`, `trace_sustained` | not in the table | pass (817, 817, 549 and 53 checks) | `de3f537` |
| the 15 `phase_*` scenarios (0 to 1,750 ps, with and without skew) | not in the table | pass | `de3f537`, `phase_1250_skew` on `5af67ce` with the changes |
| `tb-loopback` | 23 checks | 23 checks, same block and message counts | `5af67ce` with the changes |
| `tb-lanes-step25` | 12,480 checks | 12,480 checks | `8ce3cf0` |
| `xcheck` (Icarus, four-state) | 11 checks, 202,987 cycles | 11 checks, 202,987 cycles, no unknown output, 1,676 s | `de3f537` |

The slot budget fails as it should when it is set below the slot time: one
slot with `+slot_budget=99000` ends with "FAIL core input slot time worst
99071 cycles over 1 slots". `cov_core_reset_output`, which came after
`de3f537`, passed (10 checks) with the profile-guided binary of this run on
`14fe0e2`.

## Not done

A run that stops cannot be resumed. Verilator refuses `--savable` together
with `--timing` ("Unsupported: --timing and --savable not supported
together"), and the models need `--timing`, so a checkpoint under `build/`
would have to be made outside the simulator. We did not do that.

About one time step in six that remains comes from models we did not
change. The SDRAM model delays its clock by 3 ns, which puts its edges between
those of the PLL, and the RGMII PHY model samples 2 ns after each TXC edge,
which lands 1 ps beside the next PLL edge.
