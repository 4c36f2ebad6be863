# 16: release run on the final RTL

This is the release run of the RTL of commit `544a8dd`, the last RTL change.
It did not finish, so it makes no release: the 1,000-slot run at the pins
and three of the four seeds were still running when the session ended. We
ran the parts of `make release` from a clean clone of commit
`26f1bf4` (same RTL, tests and flow as `544a8dd` but for documents), with
its `build/flow` shared with the working tree so that synthesis and place
and route were taken from the stage cache when their inputs matched. CI ran
in a fresh clone of commit `c9b2949` with an empty HOME. The commits after
it change documents and run records only.

`make release` runs CI, then `make model`, `sim-long`, `coverage` and
`pnr-seeds` side by side, then `crossings-seeds` and `bit`. Taken whole it
needs more than the 4.5 hours of `top-full`, so in this session each part
was started on its own as soon as the RTL was final, in the order below.
The parts that did not finish are named under "Not met or not run".

## Results

| Part | Command | Commit | Result | Wall time |
|---|---|---|---|---|
| CI | `.ci/run` in a fresh clone, empty HOME | `c9b2949` | 7 checks passed (lint, pins, pytest, sim-short, synth, pack, mutation) | 13 min 53 s |
| Murphi models | `make model` | `26f1bf4` | 14 passed, 0 failed (2 designs, 12 bad variants caught), slowest 167 s | 3 min 18 s |
| model accuracy | `make model` (`python3 -m model.report`) | `26f1bf4` | 40 points, 0 misses, figures equal to `runs/model-accuracy.md` | in the above |
| every top-level scenario | `make top-scenarios TB_JOBS=3` | `26f1bf4` | 46 of 46 pass, every slot bit-exact or dropped with its flag as the scenario expects | about 55 min beside the other parts |
| 1,000 slots through `chest_core` | `make core-full` | `26f1bf4` | pass, 1,000 slots, 49,282,000 words, worst slot 98,306 cycles, loop worst 229 cycles | 847 s |
| 1,000 slots at the pins | `make top-full` | `14fe0e2` (RTL `5a05d23`) | not finished: 454 of 1,000 slots out by 00:42, every one bit-exact, one every 2.00000 ms (run 13) | about 5 hours needed |
| four-state run | `make xcheck` | `26f1bf4` | pass, 202,987 core cycles after reset with no unknown control output, 11 checks | 2,003 s |
| netlist runs | `make netlist-dp16kd netlist-fft netlist-smoke netlist-top` | `26f1bf4`, netlist of synthesis stage `da82f8a4ec55625e` | all pass: the cell model 8 checks, three transforms, `chest_core` one slot bit-exact (8 checks), `proto_top` two slots bit-exact at the pins (5 checks) | runs of 68 s and 517 s after builds of about 30 min |
| line coverage | `make coverage COV_JOBS=3` | `26f1bf4` | 99.0 % of 2,628 line points, 25 unhit, 41 excluded, passes the 90 % limit | 67 min |
| four seeds | `make pnr-seeds SEEDS="2 1 3 4"` | `544a8dd` | seed 2 meets every clock, setup and hold; seeds 1, 3 and 4 still routing at the end of the session (run 15) | seed 2 in 85 min |
| crossings | `make crossings CROSSINGS_RUN=<seed 2 run>` | `544a8dd`, seed 2 | 33 of 34 rows met, the input link reset level copied to the status register fails (3 pins) | about 1 min |
| bitstream | `make bit` | `544a8dd`, seed 2 | packs, 1,614,305 bytes, after `flow/timing.py` passed on the seed | 3 s |

## Not met or not run

- `top-full` did not finish. It needs about five hours, and a stopped run
  cannot resume. It also runs the RTL of `5a05d23`, before the input link
  reset level and the trace write skid of `544a8dd`.
- Seeds 1, 3 and 4 did not finish routing, so the timing target (the
  committed seed and one of three others) and `crossings-seeds` (which needs
  two seeds) are not met. A seed that does not finish counts as failed.
- The crossing check fails one row on seed 2, the status copy of the input
  link reset level (known issue in the README).
- `make release` itself was not run in one piece, for the length above.
- The bitstream was never loaded on a board.
