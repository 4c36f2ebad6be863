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
| `sim/tb_vectors.sv` | readers of the model's `bx`, `vec`, `thr`, `dd`, `spread` and `config` files |
| `sim/lvds_source.sv` | far-end sender of a link: blocks, credit, training, resync, skew, drift, faults |
| `sim/lvds_sink.sv` | far-end receiver of a link: deserializer, block checks, epochs, credit messages |
| `sim/rgmii_phy.sv` | host side of the RGMII port: plays a frame script, checks the responses |
| `host/test_host_frame_slots.py` | host frames across a soft reset of the RGMII receive or SDRAM domain, in `tb_host` |
| `sim/tb_link_overrun.sv` | the link models with 48 blocks outstanding against a sink of 16 |
| `sim/tb_link_loopback.sv` | the link models against each other, both formats |
| `unit/tb_chest_fft.sv`, `unit/fft_vectors.py` | the shared transform against `model.bitexact.transform` |
| `unit/tb_delay_engine.sv` | one engine with a scripted `noise_select`, or the whole delay domain |
| `unit/tb_noise_select.sv` | `noise_select` from shuffled `vec` records |
| `unit/tb_chest_core.sv` | `input.hex` in, `output.hex` and `ls.hex` out |
| `unit/tb_ingress_lanes.sv` | `link_rx` over every 25 ps of clock phase with no, even and random pair skew |
| `unit/tb_reset_planted.sv` | a skid, an asynchronous FIFO and a credit receiver through resets, clean and with planted faults |
| `unit/tb_host_request.sv` | the SDRAM host request path against its own reference queue, through long stalls, room stretches and resets in mid-traffic |
| `unit/tb_sdram_ctrl.sv` | `sdram_ctrl` against the SDRAM model and a reference memory, writes as close after reads as the controller allows, and both ends never driving DQ at once |
| `unit/tb_egress_framer.sv` | `egress_framer` on a modelled block store, taking a new epoch on the CRC word of a block with one or two credit messages lost after it, and with a silent far end whose epoch must expire |
| `flow/test_dq_enable.py`, `cases/dq_enable/routed.sdf` | the DQ enable check on a small SDF of our own and on broken copies of it |
| `unit/tb_out_format.sv` | `out_format` alone, both figure FIFOs filled to `FIGURE_FIFO` records under a held output |
| `unit/tb_spread_unit.sv`, `unit/spread_vectors.py` | the delay-spread figure unit of release 2 against the bit-exact figure and `model/spread_timing.py` |
| `cases/spread/directed.txt` | its directed figure cases |
| `unit/tb_ls_round.sv`, `unit/host_directed.py` | directed tests of lines that the other runs leave unhit |
| `sim/reset_assertions.sv` | reset checks bound into every module that owns a port, in every Verilator testbench |
| `sim/netlist_cells.v`, `sim/netlist_dp16kd.sv`, `sim/MULT18X18D.sv` | ECP5 cell models for the netlist runs |
| `sim/netlist_dp16kd_check.sv` | the `DP16KD` model against the cell's byte layout |
| `top/tb_top.sv`, `top/host_script.py` | `proto_top` at its pins, scenario driven |
| `top/scenarios/*.txt`, `cases/link/*.txt` | our own top-level scenarios |
| `top/tb_xcheck.sv`, `top/xcheck_script.py` | four-state run of `proto_top` in Icarus with both links and the host port, and its register sweep |

## Targets

| Target | Runs | In CI |
|---|---|---|
| `unit-tests` | loopback, three transforms, both engines, delay domain, slowed loop, `noise_select`, `chest_core` twice, credit framing, the figure unit (`tb-spread`), an engine run with one expected figure off by an LSB that must fail, `noise_select` with the window inputs changing every 300 cycles, `chest_core` with its output held for 20,000 cycles at a time (`mk/unit2.mk`), `out_format` with both figure FIFOs at 33 records under a held output and with a 34th record that must stop on `figure_room`, engine 0 with late thresholds and held filters, whose worst figure latency must equal the one-pass figure of `model/spread_timing.py` (`mk/out_format.mk`), `host_request` for 100,000 cycles of random traffic with 17 resets and a rate of at least one request every two cycles, and seven planted copies of it that must each fail their named check (`mk/host_request.mk`), `egress_framer` through an epoch taken on a block's CRC word with credit messages lost after it, where no resync request may come within 360 cycles of the message that named the epoch, and a silent far end, where one must (`tb-egress-framer`), the link models past 32 outstanding blocks (`tb-link-overrun`, `mk/links.mk`), `sdram_ctrl` for 20,000 requests and a copy that writes a cycle sooner after a read, which must stop on the DQ enable check (`mk/dq_enable.mk`) | yes |
| `top-short` | basic, credit withheld, bit error, `link_tx_clk` reset, lost input clock, `clock-centred`, `phase_1250_skew`, `window_switch`, and a frame pattern error followed by soft resets of the input link and then the estimator over the host port, where the frame error count must move by exactly one (`frame_error_link_rx_core_reset`); all side by side | yes |
| `xcheck` | Icarus, 200,000 core cycles after reset with one slot through both links; every output pin, `chest_core` port, unit handshake and enable, and register bus response must stay known | no |
| `xcheck-planted` | the same with the reset of `chest_core`'s `in_flight` removed, must fail | no |
| `netlist-dp16kd` | the `DP16KD` model in each mode it covers and six mixed-width pairs, INITVAL contents included, against the cell's byte layout | no |
| `netlist-dp16kd-swap` | the same with the 9-bit halves of each word swapped as ports of 9 bits and less see them, must fail | no |
| `link-overrun-planted` | `tb-link-overrun` with the former 6-bit signed reading in the source, then in the sink, each must fail | no |
| `netlist-fft` | `chest_fft` synthesized with the flow's options, three transforms | no |
| `netlist-smoke` | `chest_core` taken from the flow's `proto_top` netlist, one slot through `tb_chest_core` | no |
| `netlist-stub` | the same with yosys' body-less `DP16KD`, must fail | no |
| `netlist-top` | the flow's `proto_top` netlist, two slots at the pins | no |
| `reset-checks` | the reset checks clean and against three planted faults | no |
| `top-phase` | `clock-centred` and the 15 `cases/link/phase_*` scenarios, with the trained delays | no |
| `lanes-phase` | `tb_ingress_lanes` at DELAYF steps of 20, 25 and 30 ps | no |
| `trace-top` | `trace_slot`, `trace_beam`, `trace_threshold`, `trace_sustained`, `trace_fifo_full`, `loop_register` | no |
| `trace-core-reset` | the trace ring across an estimator soft reset in mid-slot, in the host port testbench | no |
| `top-scenarios` | every file of `top/scenarios/` but `full`, and every file of `cases/link/` | no |
| `core-full` | 1,000 slots through `chest_core` at full rate | no |
| `dq-enable-seeds`, `dq-enable-planted` | the SDRAM DQ enable of every routed seed against its bound, and the committed seed against the bound of an enable that rose with the data, which must fail (release, after place and route) | no |
| `top-full` | 1,000 slots at the pins, each within 100,000 core cycles at the core input, profile-guided build (`mk/full.mk`) | no |
| `coverage`, `coverage-check` | line coverage, see below | no |

`sim-short` is the CI set, and `sim-release` adds `sim-long`: the four-state
run, the netlist runs, the planted `DP16KD` swap and link model runs that
must fail, every scenario, the trace ring check across an estimator reset
and both 1,000-slot runs. The runs of a
list go side by side (`TB_JOBS`, 8 by default), and logs land in
`build/tb/logs/` (`TB` sets another folder).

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
no earlier than one slot period (2 ms) after the previous one. When a credit
message names a new epoch, the source finishes the block on the line and then
drops the rest of its slot. The forwarded clock leads the data edges by
500 ps unless a scenario sets `clock_phase`.
The sink samples half a bit after the last data transition it saw, frees
blocks as they arrive and withholds credit on request. It takes a resync
request as a fault only from 400 ns after the end of the first credit message
that names its epoch, because the sender keeps asking until it has decoded
that message and the words already in its pipeline have gone out. The host
script loads both tables, sets the threshold factor and the bounds and then
sets `run`, waiting for each response before the next frame. Scenario times
count from the moment the source starts sending blocks, which is after the
host script.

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
| `at T slot_fault KIND` | block 0 of the source's next slot carries a fault, and blocks 1, 2, ... follow as credit allows. `crc` is a wrong CRC word, `gap` a sequence number one too high, and `resync` a good block followed by one idle word with the resync request. |
| `set resend_cut_block 1` | the source sends a block that the training pattern cut again from its header, under its own sequence number |
| `at T next_slot EVENT` | `EVENT` runs when the source sends the header of block 0 of its next slot |
| `at T control_write VALUE` | control register `0001` written with `VALUE` (hex), for example `00020001` to retrain the input link and keep `run` |
| `expect input_link FIELD N` | a field of the input link registers `0010` to `0014`, read over the host port before the source starts and at the end, moved by exactly `N`. The fields are `epoch`, `gaps`, `overflows` and `clock_losses` of `0010`, and `crc`, `frame`, `dropped` and `training_failures`. |
| `expect alignment_lost N` | the input link's aligned status (bit 0 of `0010`) fell exactly `N` times while the source ran |
| `expect epoch_within T` | the source decoded a credit message that names an epoch other than the one of its `slot_fault`, without the training request, within `T` µs of the fault's word |
| `expect blocks_resent N` | the source sent exactly `N` cut blocks again |
| `expect all_good` | every slot equals the model |
| `expect host_after_reset` | a host frame sent in the first RXC cycle after a `rgmii_rx_clk` or `sdram_clk` reset, or one 20 µs later, is answered |
| `at T reset_first_cycle DOMAIN D` | `core_clk`, `link_rx_clk` or `link_tx_clk` held in reset for `D` µs, then released so that a transfer waits at each of its ports in the first cycle |
| `expect first_cycle` | every such port was offered a transfer in that cycle, and took or refused it as specified |
| `at T trace_arm KIND VALUE POST` | trace control and value registers written and the capture armed; `KIND` is slot, beam, threshold or immediate, `VALUE` the trace value register in decimal |
| `set trace_read_words N` | words of each ring slot read over the host port, half from each end (all 98,304 by default) |
| `expect trace_capture FIRST TRIGGER` | capture stopped without loss, the trigger in ring slot `TRIGGER - FIRST`, and every ring word in the SDRAM and every word read equals the model's `ls.hex` |
| `at T trace_stall D` | the SDRAM controller's request skid takes no request for `D` µs, so the trace FIFO fills and trace words are lost (a force inside `sdram_ctrl`, because no pin can hold the trace writer during a capture) |
| `expect trace_after_loss FIRST TRIGGER` | as `trace_capture`, but after a `trace_stall` and on a ring pre-filled with a word that is not in `ls.hex`: the lost flag is set, the unwritten ring words start inside the stall and run unbroken to its end, none lies 64 or more words past it, and at least one is the first word of a ring slot; every other ring word equals the model's word at its own position, every word past the stop position keeps the pre-fill, and every unwritten word read over the host port reads as the pre-fill |
| `expect loop_register` | register `000D` read over the host port equals the printed loop figure |
| `cases SET ...` | case sets of the scenario, the first being the one the run is given (`+cases`); each output group is compared with the set of the window in its own header |
| `at T window_write VALUE STATUS` | register `0007` written with `VALUE` in mid-run, answered with `STATUS` (both hex) |
| `at T on_figures EVENT` | `EVENT` runs when engine 0 has sent 4 of the 16 figure records of a group after `T` µs |
| `at T slow_sink INTERVAL DURATION` | the output sink frees one block every `INTERVAL` µs for `DURATION` µs |
| `expect window_switch` | the window of the output groups changes exactly once, to the written window, between the groups that bound the write |
| `expect data_as SET` | the two model sets equal word for word outside the third and fourth layer header words, and so does the output |
| `expect figure_none N` | at least `N` figures read `3FFF` |
| `expect figures_in_stall N` | `N` figure records of an engine waited in `out_format` at once while the output was held |
| `expect window_register` | register `0007` reads the window last written, or the reset value |
| `at T on_output_block N EVENT` | `EVENT` runs when the output sink has taken `N` blocks of a slot after `T` µs |
| `set far_end_aligned 1` | the output sink stays aligned through a fault, so it requests training in one credit message and names the new epoch in the next, with no training words |
| `at T far_end_fault` | the output sink finds a fault, as at a bad block |
| `at T far_end_silent D` | the output sink sends no credit message for `D` µs, the one under way included, and starts its next message when the time is up. An aligned sink names a new epoch of that time in that message. |
| `expect far_end_epochs N` | the output sink announced exactly `N` new epochs after an `on_output_block` event ran |
| `expect resyncs_after_epoch N` | exactly `N` resync requests reached the output sink after the sender had the first credit message naming one of those epochs |
| `expect old_epoch_blocks N` | exactly `N` blocks of an older epoch reached the output sink after a training word or a resync request had shown that the sender had left that epoch |

A domain reset forces the input of that domain's reset synchronizer, so it
asserts at once and releases on the domain's own clock. `stop_clock` and
`clock_gap_cycles` hold the forwarded clock while the data pairs go on, so
bits are lost as they would be with a broken clock pair. The reference clock
runs 40 ppm slow unless `+ref_ppm` says otherwise.

## Results

Release 1.1 is commit `4e8fe18` and release 2.0 is commit `ac049d1`. Each
release run (runs 21 and 24) ran every target below once, in a clean clone.
Speeds are Verilator wall-clock figures on one core of a machine shared
with other runs, and the run records have the commands and per-run figures.

| Run | Release 1.1, run 21 | Release 2.0, run 24 |
|---|---|---|
| `sim-short` (CI) | unit 13 of 13, top-level 7 of 7 | unit 16 of 16, top-level 8 of 8 |
| `top-scenarios` | 46 of 46, the first-cycle, phase and trace scenarios included | 54 of 54, with the 8 window scenarios |
| `trace-core-reset` | 17 of 17, about 3 min | 17 of 17 |
| `xcheck` | 11 checks, 202,987 cycles, no unknown control output, 3,725 s | 11 checks, 203,167 cycles, no unknown control output, 1,446 s |
| `netlist-fft`, `netlist-dp16kd` | pass | pass |
| `netlist-smoke` | 8 checks, 78 s | 8 checks, 67 s |
| `netlist-top` | two slots bit-exact at the pins, 5 checks, 395 s | two slots bit-exact at the pins, 6 checks, 294 s |
| `coverage-check` | 95.3 % of 2,758 line points | 99.0 % of 2,866, and 98.4 % of the 250 in lines changed since `cf14b4e` |
| `core-full` | every slot within 98,306 cycles, loop worst 229, 1,702 s | the same with window 60,23 and the data mode on, figure latency 288, 644 s |
| `top-full` | 1,000 of 1,000 slots bit-exact at the pins, one every 2.0000 ms, worst slot 99,071 core cycles, loop worst 230, 2 s in 17,729 s (113.6 µs/s) | window 60,23 with the data mode on: 1,000 of 1,000 slots bit-exact at the pins, one every 2.0000 ms, worst slot 99,071 core cycles, loop worst 230, figure latency 288, 2 s in 14,340 s (139.9 µs/s) |

Older runs that were not repeated: `top-phase` and `lanes-phase` on
`1597cbc` (16 of 16 at the pins, 3 × 12,480 lane checks, run 08; the 16
phase cases run in `top-scenarios`), `xcheck-planted` on `7de4d1e` (fails as
it must, 281 s), `netlist-stub` on a synthesis of `afd94c3` (fails as it
must, 49,280 of 49,282 words differ) and `reset-checks` on `1dba39a` (the
clean run passes, three planted faults stopped, run 12).

The scenario checks `no_overflow` and `no_misorder` passed whatever happened
until commit `cf14b4e`. They now read the input link's overflow count and
the order of the output slots. `reset-core` and `cov_core_reset_output`
expect no overflow, and `cov_core_reset_output` fails on the overflow count
of the RTL before `cf14b4e` (count 2, run 17).

`clock-centred` failed on a run-time `#0` in the far-end source, which
Verilator shows only at the next time step with activity, so data edges
moved by up to 1 ns. The IDDRX2F model's window check had never run under
Verilator either. Both are fixed, and the phase sweep passes at every phase
with and without 1 ns of pair skew (run 08). The far-end source now drives
zero offsets without a delay.

Netlist runs write the flow's `proto_top` netlist as Verilog and simulate it
against yosys' logic-cell models, our `DP16KD` and `MULT18X18D`, the
`rtl/sim` models and yosys' `simcells.v` for the tristate SDRAM pins. Yosys
ships `DP16KD` without a body, which is why every block RAM read zero in
the earlier netlist run. Under `NETLIST` the loop figure comes from
`chest_core`'s `loop_worst` port, and the reset checks, which bind to RTL
module names, are not in the netlist runs.

The top-level testbench runs at about 130 µs of simulated time per CPU
second (one slot at the pins in about 24 s), so a three-slot scenario takes
about a minute and `top-full` four to five hours. The time goes into
Verilator's scheduler passes, at least three per time step, rather than into
the logic. The far-end source drives its pins from one process, the IDDRX2F
model judges each sample at the next ECLK edge and the sink reads each bit
back at the next clock edge, so none adds time steps of its own. The C++ is
compiled at `-O2` (`TB_CXX_OPT`), the `top-full` binary with a gcc profile.
In run 17 `top-full` took 4 h 41 min. A stopped `top-full` cannot resume, because Verilator does not save a model
built with `--timing`. Figures are in run 13.

The reset checks of `sim/reset_assertions.sv` are live in every Verilator
testbench. Icarus has no `bind`, so they are not in `xcheck`, which also
compiles with `SYNTHESIS` and so runs without the design's assertions.

## Figure unit of release 2

`tb-spread` drives `spread_unit` from `cases/spread/entries.txt` in the build
folder, which `unit/spread_vectors.py` writes from the directed cases of
`cases/spread/directed.txt` and from random groups. The moments of every
entry are summed by the bit-exact model over real tap powers with a window
and a threshold, so they always belong to some set of kept taps. The script
stops if a directed figure differs from the code that the specification
gives, or if the timing model no longer gives 78, 288 and 512 cycles. Each
entry carries its push cycle and the model's figure, record cycle and worst
latency. The testbench checks the figure, tag and cycle of every record, and
reads `spread_worst` two cycles after each record, because no cycle is
stated for it. The schedule has the directed cases one at a time, one pass
at a push every 64 cycles, two passes back to back, fifteen pushes on
consecutive cycles (deeper than the engine can fill the queue), a reset in
mid-pass with the next group pushed in the first cycle after it, and 400
random groups with stalls between pushes. A record in reset, a missing or
extra record, a latency above `SPREAD_LIMIT` and a `spread_worst` other than
0 after a reset all fail the run. On commit `71589da` it gives 26,497 passed
and 0 failed in 1.4 s of simulation. The unit is not yet instantiated in
`delay_engine`, so nothing above the unit runs it.

## Trace ring across an estimator reset

The estimator's soft reset (control bit 8) resets the estimator alone, so a
capture goes on through it. `make trace-core-reset` runs
`host/trace_core_reset.py`, which checks what the ring keeps of the slot that
such a reset cuts short. The cut slot's ring slot must hold the values before
the cut at their own addresses, and every later slot must start at the base
of its own ring slot (ring slot × 98,304), so no later slot moves. The
status and trigger fields must read as they would without the reset. The
target is in `sim-long`. pytest does not collect the script.

In `tb_host` the soft reset cuts the least-squares stream as the estimator
would. From the first cycle that `soft_reset[0]` is high nothing more of that
slot is sent, and the next slot starts on time with `ls_sof`. No other run
of `tb_host` writes bit 8, so the other host tests see the stream as before.
The scenario arms an immediate capture with three post-trigger slots, so
slots 101 to 104 go to ring slots 0 to 3, and writes the reset halfway
through slot 102. Once the capture has stopped, it reads the trace status and
trigger, the first and last value of ring slots 0, 2 and 3, values 0 to 3 of
ring slot 1 and 352 values around the cut, whose position the testbench
prints. It closes with a line `N passed, N failed` and exits non-zero on a
failure.

The check failed on the release 1.0 RTL (commit `cf14b4e`), and the run is
kept below because it shows what the check catches. The cut came after
50,122 values of slot 102,
48,182 short of a whole slot. The status read `00030405` (stopped, not lost,
4 slots written, stop position 3) and the trigger `80000065` (slot 101 in
ring slot 0), both as expected, and ring slot 0 and ring slot 1 up to the cut
were right. The four reads of the later slots failed, so 13 checks passed and
4 failed.

| Read | Expected | Read back |
|---|---|---|
| ring slot 2, value 0 (word 196,608) | slot 103, value 0 | slot 103, value 48,182 |
| ring slot 2, value 98,303 (word 294,911) | slot 103, value 98,303 | slot 104, value 48,181 |
| ring slot 3, value 0 (word 294,912) | slot 104, value 0 | slot 104, value 48,182 |
| ring slot 3, value 98,303 (word 393,215) | slot 104, value 98,303 | `00000000`, never written |

The trace writer on `sdram_clk` puts only the first word of a capture at
address 0 and every later word at the next address, while the ring slot and
the status fields count slot starts. Every slot after the cut therefore lands
48,182 words early, and the last 48,182 words of ring slot 3 are left as they
were. With the reset write left out of the same script (`ESTIMATOR_RESET`
set to 0), the eleven checks of the status and the later slots pass and only
the check that a cut was seen fails.

Release 1.1 fixed this with a marker on the first value of each slot and
the base of the next ring slot kept in the writer, which put the slots after
a cut where they belong. That marker could itself be lost at a full trace
FIFO, so now every value carries its own SDRAM address through the FIFO,
counted on the core side from the stream, and the writer keeps no position
of its own. All 17 checks pass on both forms.

## Host frames across a domain reset

`host/test_host_frame_slots.py` runs `tb_host` once per case, each from the
board reset, and checks every response frame against the command frame whose
header it carries: the sequence number, the command count, the opcode,
address, status and word count of each result, the read data wherever the
test knows the register or SDRAM word, and the frame length. A response
under a sequence number that was never sent, a second response to a frame, a
response to a frame that must get none and a frame left unanswered all fail.
The test keeps its own copy of `thr_factor`, the noise bounds, the trace
value and the SDRAM words written, in frame order. A frame that writes
control bit 11 stops after that command and must get no response. A frame
that writes control bit 12 runs to its end, must get no response, and
forgets the SDRAM words. `make pytest` runs it, and each case takes under a
second of simulation.

| Test | Case |
|---|---|
| `test_rgmii_reset_old_write` | After an RGMII receive reset, frame 2 lands in slot 0 of the command store with three register reads and a write of `thr_factor` = 1509 at payload word 7, and is answered. Frame 3 in slot 1 writes 27952, writes control bit 11 and reads `thr_factor` at payload word 7. Two later frames must read 27952. |
| `test_rgmii_reset_old_bounds` | As above with the three noise bounds, and with a write of the trace value at the end of frames 2 and 3 |
| `test_rgmii_reset_old_data` | Slot 0 holds SDRAM write data, which at frame 3's later payload words reads as a write of register `0005` and a read of `0021` |
| `test_rgmii_reset_new_frame_in_tail` | Frame 3 goes on with a trace value write and twelve 6-word reads (about 600 `core_clk` cycles). Frame 4 starts 3.3 µs after frame 3, once the reset is over, and is whole in slot 0 before those reads could end. Frame 4 must be answered and its write of `thr_factor` taken, and the trace value must keep its old value. |
| `test_sdram_reset_eight_reads[5]` to `[8]` | After 5 to 8 answered frames of one to three commands, so that the response store has gone round, a frame writes control bit 12 and then reads register `0000` eight times (about 64 `core_clk` cycles against the 16-cycle reset) |
| `test_sdram_reset_later_commands_run` | The same frame ends in a write of `thr_factor`, and two frames sent right behind it wait in the command store. The first of them must read the new value. |
| `test_sdram_reset_alone` | A frame whose only command writes control bit 12, with a frame right behind it |
| `test_checker_flags_bad_responses` | The checker on made-up responses, one for each kind of failure above |

## Coverage

We measure line coverage of `rtl/` less the simulation models of `rtl/sim/`
with Verilator. `make coverage` rebuilds every testbench with
`--coverage-line` in its own folder (`COV_TB`, `build/tb-cov` by default), so
normal builds are never touched. `run_tb.py` adds the flags of `TB_VFLAGS` to
its Verilator command, and with `TB_COVERAGE_DIR` set each run writes its own
data file, named by its label. The runs come in three sets.

| Set | Target | Runs |
|---|---|---|
| CI | `coverage-ci` | `sim-short` (the unit testbenches and `top-short`) and the host port testbench of `host/test_host_rtl.py` |
| release | `coverage-release` | every other file of `top/scenarios/` but `full`, and every file of `cases/link/` |
| directed | `coverage-directed` | `unit/tb_ls_round.sv` and `unit/host_directed.py` |

`make coverage-check` merges the data with `verilator_coverage` and writes
the per-file table, the unhit lines and the excluded lines to
`build/tb-cov/report/`. A line counts when the lcov output of
`verilator_coverage --write-info` has a `DA` record for it, which Verilator
makes for every line that carries a line or branch point. The points of all
instances and all runs are merged, and a line is hit when any of its points
counted at least once. Continuous assignments carry no point, and Verilator
gives none to the functions of a package, even those that run in simulation
(`crc32_byte` of `host_pkg` runs on every host frame). Files of wiring alone
and the four packages therefore have no line points, and the package
functions are not measured. No `coverage_off` pragma is used. Every data file in the folder
sets which lines count, so a run set that leaves a run out also loses the
lines that only that run built, and `make coverage` starts from an empty
folder.

The check fails below 90 %. It also fails when a run of the set left no data
file, ended without its closing count, timed out or failed its own checks,
when `verilator_coverage` is missing, when a line of its input does not
parse, and when a file with processes has no line points in any run. A
failing testbench ends in `$fatal`, after which Verilator writes no data, so
a failed run never adds lines. `COV_KNOWN_FAILURES` can name runs that fail
on a known issue, and the report then lists them and counts none of their
lines. It is empty, because `clock-centred` passes on the measured commit.

### Exclusions

| File | Lines | Reason |
|---|---|---|
| `core/chest_fft.sv` | `round_even` to `make_table` (30 points) | twiddle functions that Verilator runs at elaboration to fill the twiddle table, so no simulation step can reach them |
| `link/egress_framer.sv` | `crc32_rows` (11 points) | CRC matrix function that Verilator runs at elaboration for its two parameters |
| `fpga/chest_ram_1rw.sv` | whole file | no unit instantiates the single-port wrapper yet, so it has no line points |

The exclusions live in `coverage/exclusions.txt`, each between two source
lines named by their text, and the check fails if that text is not found.

### Results

File names in the table are below `rtl/`.

Measured by `make release` in a clean clone of commit `07e7473`, whose RTL
was last changed in `cf14b4e` (run 17). All 63 runs passed: 22 of the CI
set, 39 release scenarios and link cases and the 2 directed tests. The check
gives 99.1 %, 2,607 of 2,632 line points. The four line points more than before
are in `link/ingress_deframe.sv`, whose overflow count changed in
`cf14b4e`.

| File | Line points | Hit | Excluded | Coverage |
|---|---|---|---|---|
| `core/beam_xform.sv` | 25 | 25 | 0 | 100.0 % |
| `core/chest_core.sv` | 64 | 64 | 0 | 100.0 % |
| `core/chest_fft.sv` | 123 | 121 | 30 | 98.4 % |
| `core/chest_pkg.sv` | 0 | 0 | 0 | no line points |
| `core/chest_skid.sv` | 17 | 17 | 0 | 100.0 % |
| `core/de_fifo.sv` | 15 | 15 | 0 | 100.0 % |
| `core/de_pkg.sv` | 0 | 0 | 0 | no line points |
| `core/delay_engine.sv` | 271 | 268 | 0 | 98.9 % |
| `core/ff_fifo.sv` | 15 | 15 | 0 | 100.0 % |
| `core/ff_lane.sv` | 13 | 13 | 0 | 100.0 % |
| `core/freq_filter.sv` | 204 | 204 | 0 | 100.0 % |
| `core/ls_round.sv` | 7 | 7 | 0 | 100.0 % |
| `core/ls_sep.sv` | 64 | 64 | 0 | 100.0 % |
| `core/noise_select.sv` | 88 | 87 | 0 | 98.9 % |
| `core/out_format.sv` | 83 | 82 | 0 | 98.8 % |
| `fpga/chest_clkdiv4.sv` | 7 | 7 | 0 | 100.0 % |
| `fpga/chest_clkgate.sv` | 0 | 0 | 0 | no line points |
| `fpga/chest_ram_1r1w.sv` | 5 | 5 | 0 | 100.0 % |
| `fpga/chest_ram_1rw.sv` | 0 | 0 | 0 | no line points |
| `host/frame_ram.sv` | 3 | 3 | 0 | 100.0 % |
| `host/host_cmd.sv` | 265 | 261 | 0 | 98.5 % |
| `host/host_pkg.sv` | 0 | 0 | 0 | no line points |
| `host/host_top.sv` | 3 | 3 | 0 | 100.0 % |
| `host/mac_rx.sv` | 91 | 90 | 0 | 98.9 % |
| `host/mac_tx.sv` | 60 | 59 | 0 | 98.3 % |
| `host/reg_file.sv` | 103 | 103 | 0 | 100.0 % |
| `host/rgmii_rx.sv` | 6 | 6 | 0 | 100.0 % |
| `host/rgmii_tx.sv` | 0 | 0 | 0 | no line points |
| `host/sdram_ctrl.sv` | 171 | 170 | 0 | 99.4 % |
| `host/trace_capture.sv` | 102 | 102 | 0 | 100.0 % |
| `lib/async_fifo.sv` | 4 | 4 | 0 | 100.0 % |
| `lib/async_fifo_ctrl.sv` | 22 | 22 | 0 | 100.0 % |
| `lib/crc_pkg.sv` | 0 | 0 | 0 | no line points |
| `lib/dual_clock_ram.sv` | 4 | 4 | 0 | 100.0 % |
| `lib/reset_sync.sv` | 3 | 3 | 0 | 100.0 % |
| `lib/sync_bits.sv` | 6 | 6 | 0 | 100.0 % |
| `link/credit_receiver.sv` | 49 | 49 | 0 | 100.0 % |
| `link/credit_sender.sv` | 78 | 78 | 0 | 100.0 % |
| `link/egress_framer.sv` | 147 | 141 | 11 | 95.9 % |
| `link/egress_packer.sv` | 13 | 13 | 0 | 100.0 % |
| `link/egress_store_ram.sv` | 0 | 0 | 0 | no line points |
| `link/ingress_block_fifo.sv` | 2 | 2 | 0 | 100.0 % |
| `link/ingress_clock_monitor.sv` | 22 | 22 | 0 | 100.0 % |
| `link/ingress_deframe.sv` | 113 | 111 | 0 | 98.2 % |
| `link/ingress_lane.sv` | 106 | 106 | 0 | 100.0 % |
| `link/ingress_train.sv` | 96 | 93 | 0 | 96.9 % |
| `link/link_rx.sv` | 29 | 29 | 0 | 100.0 % |
| `link/link_tx.sv` | 21 | 21 | 0 | 100.0 % |
| `link/slot_assembler.sv` | 55 | 55 | 0 | 100.0 % |
| `top/clock_reset.sv` | 26 | 26 | 0 | 100.0 % |
| `top/proto_top.sv` | 31 | 31 | 0 | 100.0 % |
| all | 2632 | 2607 | 41 | 99.1 % |

### Lines left unhit

Each line below has its condition and why no run reaches it.

| File | Lines | Condition, and why it is not reached |
|---|---|---|
| `core/chest_fft.sv` | 41, 48 | In-range `return` of `clamp` and `clamp_twin`, which runs on nearly every butterfly. Verilator 5.046 does not count an `if` branch that ends in `return` inside a function (in a small case of the same form called 101 times, the branch read 0 and its `else` 77). |
| `core/delay_engine.sv` | 704-706 | The second loop timer, opened only when a group leaves the IFFT while the threshold of the group before is still due. That is a loop of over 6,144 cycles, and the loop deadline assertion stops any run at 2,048 (`tb-domain-slow` stops on it and writes no data). |
| `core/noise_select.sv`, `core/out_format.sv`, `host/host_cmd.sv`, `host/mac_rx.sv`, `host/mac_tx.sv`, `host/sdram_ctrl.sv` | 271, 185, 453, 175, 129, 343 | `default` arm of a state case, for an encoding that the state register never holds. |
| `host/host_cmd.sv` | 400-402 | Time-out of an SDRAM answer after its request was taken. The SDRAM reset of `host_directed` lands while a request waits to be taken (lines 375-378), and the window between a request being taken and its answer is a few cycles a word. |
| `link/egress_framer.sv` | 290-292 | A restart of the output store while a block is on the line. No `core_clk` reset of `reset-core`, `reset_core_first` or `cov_core_reset_output` came during a block. |
| `link/egress_framer.sv` | 307-309 | The far end names a new epoch while the sender is running between blocks and its own epoch has not expired. No run of the set produces this order, `far_end_reset_mid_slot` and the credit-loss cases included. |
| `link/ingress_deframe.sv` | 208-209 | A block that passes its CRC with the wrong sequence number. The far-end source model never skips a whole block, and its faults show as CRC or frame pattern errors. |
| `link/ingress_train.sv` | 153-155 | Training that found both edges on every lane but fails the final check at the chosen taps. Every run, the 15 phase cases included, passes that check. |

### The check failing

The same data without the top-level runs (`make coverage-check-no-top`,
17 runs) gives 74.4 % with 672 lines unhit, and the check fails. Without the
unit testbenches and the host port testbench (`make
coverage-check-no-units`, 48 runs) it gives 96.8 %, which still passes,
because the top-level runs build every file and reach most of the same
lines.
