# 23: the release 2 RTL through the checks short of a release run

The release 2 RTL last changed in `d19e0ec`. These runs were made on it, in
the checkout of later commits that changed only tests and documents, while
the release run of release 1.1 (run 21) held the machine. They are not a
release run: each ran once, in its own build folder, and the 1,000 slots at
the pins, the release coverage set and seeds 2 and 4 were not run.

| Run | Commit | Result | Wall time |
|---|---|---|---|
| `.ci/run`, clean clone, empty HOME | `8e5f796` | 7 of 7 checks: lint, pins, pytest, sim-short (unit 16 of 16, top-level 8 of 8), synth, pack, planted bugs 8 caught and 2 equivalent | 599 s |
| `unit-tests` | `3cc8cdd` | 16 of 16, among them the engine run that must fail on one figure off by an LSB | 77 s |
| `top-scenarios` | `e58ff1f` | 54 of 54, the 46 of release 1.1 and 8 of release 2 | about 1 h 30 min, 2 jobs |
| `core-full` | `ca454f4` | 1,000 slots with window 60,23 and the data mode on, every slot within 98,306 cycles, loop worst 229, figure latency 288 | 937 s |
| `xcheck` | `cb76da4` | 11 checks, 203,167 core cycles, no unknown control output, 7,003 register responses in 30 sweeps with none unknown | 1,177 s |
| `netlist-fft`, `netlist-dp16kd` | `cb76da4` | 3, 3, 3 and 8 checks pass | |
| `netlist-smoke` | `cb76da4` | `chest_core` from the flow's netlist, one slot bit-exact, 8 checks, loop worst 232 | 67 s |
| `netlist-top` | `cb76da4` | the flow's `proto_top` netlist, two slots bit-exact at the pins, 6 checks | 5 ms in 299 s |
| coverage, CI set | `cb76da4` | 98.3 % of 2,866 line points; of the lines changed since the release 1.0 RTL, 98.4 % of 250 | about 15 min, 3 jobs |

The coverage figure is that of the CI set (the unit runs, the eight CI
scenarios and the host tests) with the directed runs, not the release set,
which adds the other 46 scenarios. The four unhit changed lines are the
body of the function that builds the table of offset squares in
`delay_engine`, which runs at elaboration and so never at a clock edge.

The top-level scenarios of release 2 compare each output group with the
model set of the window in its own header:

| Scenario | Shows |
|---|---|
| `window_on` | window 60,23 with the data mode on, written before `run`, bit-exact, register read back |
| `window_off` | the same window with the mode off: data words equal the reset window's in both model sets and at the pins (D2) |
| `window_switch` | a window written in mid-slot switches once, between the groups that bound the write, and lengths 0 and 65 are refused with status 01 |
| `window_zero_path` | a path at 0 µs on every layer with the reset window (D1) |
| `window_length1` | the window of tap 0 alone with the mode on: figures `3FFF` and 0 |
| `window_length64` | start 0, length 64, mode on: data words equal the reset window's |
| `window_reset_core` | a `core_clk` reset while 4 of 16 figure records of a group are in `out_format`; recovery within 4 slots, the window kept |
| `window_stall` | a throttled sink and 200 µs of withheld credit while 16 figure records an engine wait in `out_format` |

Each new check was seen to fail on a bad input: a case set of another
window, an expected figure off by an LSB, a legal write expected to be
refused, an event after the end of the run, a host script without the
window write, and a copy of `noise_select` that takes the window only at
group 0, which `all_good` passes and `window_switch` stops.

Not run: the 1,000 slots at the pins (`top-full` now uses window 60,23
with the data mode on), the release coverage set, seeds 2 and 4 and the
bitstream, and the Murphi models (the link is unchanged). No run reached
the 512-cycle figure latency of two transform-back passes back to back.
