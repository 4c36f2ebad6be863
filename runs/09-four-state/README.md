# 09: four-state run of proto_top

`make xcheck` compiles the whole prototype with Icarus and runs it with
traffic on both links and the host port. The run passes only if no checked
output is unknown from the end of reset to the last cycle, and it also fails
when fewer cycles were checked than asked, no slot reached `chest_core`, no
slot left at the far end of the output link or the SDRAM model saw a timing
error.

## What the run does

The testbench releases the board reset at 1 µs and starts checking at the
first `core_clk` edge after the core domain leaves reset. The far end of the
input link (`lvds_source`) trains the link and then sends one slot of the
`top3` vector case. The far end of the output link (`lvds_sink`) receives the
output blocks and returns credit. Over RGMII the testbench plays the set-up
script of the top-level testbench (pilot and filter tables, `thr_factor`, the
noise bounds, then `run`) and then a register sweep every 100 µs until the
cycles are done, plus one at the end. A sweep is one frame of nine read
commands that covers every register of the map (53 words), an unmapped
address and the pilot window, so the bus also answers with its error status.

| Group | Signals | Sampled |
|---|---|---|
| Output pins | every output of `proto_top`, with `mdio` required to stay undriven and `sdram_dq` checked while the controller drives it | 1 ps after every change |
| `chest_core` ports | `in_valid`, `in_ready`, `out_valid`, `out_ready`, `obs_valid`, `evt_slot_valid`, `evt_group_valid`, `busy`, `tbl_error`, `tbl_we`, `run`, `sat_count`, `loop_worst`, `slots_in`, `slots_out`, `slots_dropped` | every `core_clk` edge |
| Fields under their valid | `out_data`, `out_sos` and `out_eos`, the `obs_*` fields, `evt_slot`, and `evt_group`, `evt_group_slot`, `evt_mask`, `evt_threshold` and `evt_noise` | when the valid is high |
| Unit handshakes and enables | `phase_en`, the enables of `ls_sep`, every `beam_xform`, `freq_filter` and `out_format`, the three enables of each `delay_engine` and the six steps of `noise_select`, and valid and ready of every stream between the units (`ls`, `bx`, `de`, `vec`, `thr`, `dd`, `info`, filter outputs, `out_format` info and output) | every `core_clk` edge |
| Top level | beam scan valid, trace group valid, register bus valid and acknowledge | every `core_clk` edge |
| Register bus response | `bus_rdata` and `bus_status` | on every acknowledge |

## Results

| Run | Commit | Cycles checked | Result | Wall time |
|---|---|---|---|---|
| `make xcheck` | `7de4d1e` | 202,987 | pass, no unknown output | 4.1 ms in 1,453 s |
| `make xcheck-planted` | `7de4d1e` | 42,994 | fails as it must | 0.9 ms in 281 s |

Both runs were made from a clean export of the commit. The input link trained
during the host set-up, the slot entered `chest_core` from 0.89 ms to 2.89 ms,
and its 386 output blocks reached the far end by 3.1 ms. The figure on
`loop_worst` (229 cycles) equals the one of the Verilator run
`make top-loop_register` on the same vector case (commit `afd94c3` with the
scenario of `31ea415`), where register `000D` read over the host port gave
229 cycles and the simulation printed 229. Icarus runs this design at about 2.8 µs of
simulated time a second.

```
202987 core cycles checked after reset: 0 with unknown chest_core ports, 0 with unknown fields under a valid, 0 with unknown unit handshakes or enables
pins: 0 unknown, mdio driven 0 times; register bus: 6973 responses in 30 sweeps, 0 unknown
traffic: 98304 samples and 1 slots into chest_core, 1 slots out, 386 output blocks at the sink, 0 sink faults; SDRAM model 0 errors, 0 writes
threshold loop worst 229 cycles on loop_worst
```

The planted run removes the reset of `in_flight` in `chest_core`. `busy`
then reads X from the first cycle, which shows on the `led[3]` pin and on the
`chest_core` ports, and the run stops with these lines:

```
42994 core cycles checked after reset: 42421 with unknown chest_core ports, 476 with unknown fields under a valid, 0 with unknown unit handshakes or enables
pins: 424210 unknown, mdio driven 0 times; register bus: 5436 responses in 1 sweeps, 0 unknown
FAIL unknown chest_core port
FAIL unknown chest_core field under its valid
FAIL unknown output pin
```

Its one sweep came after `run` was set, which makes `busy` known again, so
the bus saw no X there. With the host set-up left out, the same planted
design answered the status read with `0000000X`, and the bus check flagged it.
That debug run is not a make target.

## Causes and fixes

Icarus 13 rejected five constructs, each rewritten to a form that Verilator
and Yosys read the same way. `make unit-tests` (12 of 12) and `make top-short`
(5 of 5) pass on commit `afd94c3`, which holds all five.

| File | Rejected | Now |
|---|---|---|
| `freq_filter.sv` | variable index into a member of a packed struct (`done_round.lane[k]`), and a variable index followed by a constant one in `always_comb` (`clamped[k][0]`) | the finished round's lanes copied into their own array, phase check and saturation count per lane in a generate loop |
| `out_format.sv` | enum state from a conditional operator | `if` and `else` |
| `chest_core.sv` | two variable indices on the left of `evt_mask[l][info_beams[l][r]]` | one mask per layer in a generate loop |
| `proto_top.sv` | variable layer index into the beam scan's rank and list | one rank counter and beam list per layer in a generate loop |
| `delay_engine.sv` | whole unpacked array assigned in one statement (`ct_word <= ct_rdata`) | two element assignments |

With the design elaborated, the first runs found four faults in the
testbench models, none in the design:

- `sdram_model` takes its times as parameters with `ns` and `us` literals,
  which Icarus reads as zero. The clock delay vanished and the model sampled
  the command pins at the edge where they change, and reported a command
  before the power-up precharge. The testbench now passes the times in ps.
- `lvds_source` indexed the frame pattern with `2'(k % 4)`. The cast stays
  signed, so Icarus read bit 2 as index -2 and put X on the frame pair, and
  the frame lane's eye check went X and training failed every time. It now
  uses `int'(k % 4)`.
- Icarus has no `ref` arguments and no output arguments of functions, and
  crashed at run time on a package task with a queue output. `read_hex` of
  `tb_pkg` and `add_slot` of `lvds_source` are left out under `__ICARUS__`,
  the testbench fills the source's queues itself, and `next_word` is a task.
  `DELAYF` keeps its intra-assignment delay under Icarus, which takes no
  automatic variable in a static process.
- `$isunknown` of a concatenation written inline reported 1 on known values,
  so each vector is checked on its own.

## Not checked

- Internal handshakes of the links, the host MAC, the SDRAM controller and
  trace capture are seen only through the pins and the register sweep.
- Soft resets, link faults and output stalls are not exercised. The run
  carries one clean slot.
- Trace capture is never armed, so the controller never drives `sdram_dq`
  and the data-pin check of the SDRAM saw no driven cycle.
- The design's assertions are left out (`-DSYNTHESIS`), because Icarus does
  not take them.
- The run is not in CI. `sim-release` runs it.
