# Testbenches

The unit testbenches drive one RTL unit from the bit-exact model's vector
files and compare every word. The top-level testbench drives `proto_top` at its
pins through models of the far ends of both LVDS links, the RGMII PHY and the
SDRAM, and compares the output link with the model slot by slot. Every run
closes with a line `N passed, N failed` and exits non-zero on a failure, and
`tests/sim/run_tb.py` fails a run that crashed, timed out, printed no closing
line or, where asked, no threshold loop figure.

## Layout

| File | Contents |
|---|---|
| `sim/run_tb.py` | builds a testbench with Verilator (or runs an Icarus image) and judges the run |
| `sim/tb_pkg.sv` | check counting, plusargs, link CRC-32 and CRC-4, hex file reader |
| `sim/tb_vectors.sv` | readers of the model's `bx`, `vec`, `thr`, `dd` and `config` files |
| `sim/lvds_source.sv` | far-end sender of a link: blocks, credit, training, resync, skew, drift, faults |
| `sim/lvds_sink.sv` | far-end receiver of a link: deserializer, block checks, epochs, credit messages |
| `sim/rgmii_phy.sv` | host side of the RGMII port: plays a frame script, checks the responses |
| `sim/tb_link_loopback.sv` | the link models against each other, both formats |
| `unit/tb_chest_fft.sv`, `unit/fft_vectors.py` | the shared transform against `model.bitexact.transform` |
| `unit/tb_delay_engine.sv` | one engine with a scripted `noise_select`, or the whole delay domain |
| `unit/tb_noise_select.sv` | `noise_select` from shuffled `vec` records |
| `unit/tb_chest_core.sv` | `input.hex` in, `output.hex` and `ls.hex` out |
| `top/tb_top.sv`, `top/host_script.py` | `proto_top` at its pins, scenario driven |
| `top/scenarios/*.txt` | our own top-level scenarios |
| `top/tb_xcheck.sv` | four-state run of `proto_top` in Icarus |

## Targets

| Target | Runs | In CI |
|---|---|---|
| `unit-tests` | loopback, three transforms, both engines, delay domain, slowed loop, `noise_select`, `chest_core` twice | yes |
| `top-short` | basic, credit withheld, bit error, `link_tx_clk` reset, lost input clock | yes |
| `xcheck` | Icarus, 5,000 core cycles after reset | no |
| `netlist-smoke` | `chest_core` synthesized with `synth_ecp5`, one slot through `tb_chest_core` | no |
| `top-scenarios` | every file of `top/scenarios/` and `cases/link/` | no |
| `core-full` | 1,000 slots through `chest_core` at full rate | no |
| `top-full` | 1,000 slots at the pins | no |

`sim-short` is the CI set and `sim-release` adds the rest. The runs of a list
go side by side (`TB_JOBS`, 8 by default), and logs land in `build/tb/logs/`.

## How the checks work

Vectors come from `python3 -m model.vectors` into `build/tb/cases/`. The unit
testbenches drive and sample 1 ns before each rising edge, where all flop
outputs have settled, and a ready that the testbench drives is set before the
transfer is judged. Streams that may come in any order (`vec`, the beams of
`bx`, the pilots of `dd`) are matched by key, and `last` must sit on the final
record of its group.

The threshold loop figure is read from `worst_loop` of both engines and
printed as `threshold loop worst N cycles`. The noise_select testbench has no
engine, so it prints its own figure from the last `vec` transfer to the `thr`
transfer. `tb-domain-slow` runs the delay domain with the phase enable at one
cycle in 64, and passes only if the engine's loop check stops the run.

Long runs repeat the model slots under new slot numbers (`+slots=N`). Only the
slot number fields of the header and trailer change, so the expected words are
the model's words with those fields replaced.

## Top-level testbench

The source sends the input blocks as fast as credit allows, but a slot starts
no earlier than one slot period (2 ms) after the previous one. The forwarded
clock leads the data edges by 500 ps unless a scenario sets `clock_phase`.
The sink samples half a bit after the last data transition it saw, frees
blocks as they arrive and withholds credit on request. The host script loads
both tables, sets the threshold factor and the bounds and then sets `run`,
waiting for each response before the next frame. Scenario times count from
the moment the source starts sending blocks, which is after the host script.

A received slot passes when it equals the model. A slot whose trailer has the
drop flag passes when its groups before the drop equal the model, so nothing
is lost without a flag. The scenario format is the one of the link protocol
note, with these additions:

| Line | Meaning |
|---|---|
| `slots N` | slots sent (3 by default, more when a recovery must be seen) |
| `set skew PS` | pairs skewed evenly from 0 to `PS`, applied before reset |
| `set clock_phase PS` | forwarded clock edges `PS` after the data edges |
| `set link_ppm X` | source bit clock off by `X` ppm |
| `at T withhold_credit D` | the output sink frees nothing for `D` µs |
| `at T flip_bit P` | one bit of data pair `P` inverted |
| `expect all_good` | every slot equals the model |
| `expect host_after_reset` | a host frame sent in the first RXC cycle after a `rgmii_rx_clk` or `sdram_clk` reset, or one 20 µs later, is answered |

A domain reset forces the input of that domain's reset synchronizer, so it
asserts at once and releases on the domain's own clock. `stop_clock` and
`clock_gap_cycles` hold the forwarded clock while the data pairs go on, so
bits are lost as they would be with a broken clock pair. The reference clock
runs 40 ppm slow unless `+ref_ppm` says otherwise.

## Results

These runs were made on the RTL of this commit. Speeds are Verilator
wall-clock figures on one core.

| Run | Result | Simulated, wall time |
|---|---|---|
| `unit-tests` (11 runs) | all pass | 22 s for the list |
| `core-full`, 1,000 slots at full rate | pass, worst slot 98,306 input cycles, loop worst 226 cycles | 2 s in 1,772 s (2.8 ms/s) |
| `tb-domain-slow` | pass, the engine stops the run at group 0 | |
| top `basic`, `credit`, `reset-rgmii` (3 slots) | pass, every slot bit-exact | 6 ms in about 190 s |
| top `skew`, `reset-core`, `reset-link-tx`, `bit-error` | pass | |
| `cases/link/` `clock_lost_50us`, `clock_gap_odd`, `frame_stuck_1ms` | pass | 8 slots in about 410 s |
| top `clock-centred` | fails, see below | |
| `netlist-smoke` | fails, every trace value and output word is zero | 2 ms in 76 s |
| `xcheck` | cannot run, Icarus rejects named struct patterns in `freq_filter.sv` | |

The other scenarios of `top-scenarios` were not run on this commit. On the
RTL of commit `418c24e`, with the testbench of `450d919`, every top-level and
link scenario was run: all pass but `clock-centred`. That includes the
credit-loss, reset, clock-gap and far-end cases of the link protocol note,
and `far_end_reset_mid_slot` judged by the output link's cut count and one
missing slot. `core-full` passed again on that RTL: every slot within 98,306
cycles, threshold loop worst 229 cycles, 2 s simulated in 653 s.

With the forwarded clock 1 ns after the data edges, the input link trains
(data lanes at delay setting 73, frame lane at 5), but after about 2.6 µs of
blocks lanes 2, 9, 14 and 15 deliver bit 3 of each word from the next word,
so block 5 fails its CRC and every slot is dropped. With the clock 500 ps
after the data the same run passes. We keep the failing scenario.

The top-level testbench runs at about 55 to 70 µs of simulated time a second,
so a scenario of eight slots takes 4 to 7 minutes and `top-full` about 8
hours. Most of the time goes into evaluating the design at the many distinct
time steps of the link cell models (per-pair DELAYF delays and IDDRX2F hold
samples), which is why `core-full` carries the 1,000-slot rate check.
