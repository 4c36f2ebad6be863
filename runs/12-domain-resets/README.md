# 12: each domain reset alone, and the first cycle after it

Every scenario of `make top-scenarios` was run twice, each time from a clean
export of the newest commit: first on commit `1dba39a`, as soon as the
first-cycle scenarios were in, and again on commit `e8d48a2` after the RTL
had changed (last RTL change `5a05d23`, last simulation model change
`b596064`).

```
make top-scenarios TB=build/tb-reset TB_JOBS=3 TB_BUILD_JOBS=3   # 1dba39a, 1 h 37 min
make top-scenarios TB=build/tb-reset TB_JOBS=4 TB_BUILD_JOBS=3   # e8d48a2, 34 min
make reset-checks TB=build/tb-reset-checks                      # 1dba39a
```

Both runs include the three new first-cycle scenarios and the scenarios of
review finding R7 (`link_rx_reset_alone`, `source_reset_alone`,
`core_reset_mid_block`), which had not been run on the final RTL before.
Every Verilator build now carries the reset checks of
`tests/sim/reset_assertions.sv`, so each of these runs also checked that no
port took or offered a transfer while the logic behind it was in reset. No
reset check fired in either run.

## Results

On `e8d48a2` all 45 scenarios pass. On `1dba39a` 29 of 30 passed, and
`clock-centred` failed as it did before (0 of 2 slots good, 2 CRC errors).
Commit `fcb2d4a` records its fix in the far-end source model, and the 15
phase sweep scenarios were added in between.

| Scenario | Simulated | `1dba39a` | `e8d48a2` |
|---|---|---|---|
| top `basic` | 7 ms | pass, 240 s | pass, 84 s |
| top `bit-error` | 17 ms | pass, 608 s | pass, 157 s |
| top `clock-centred` | 5 ms | fail, 157 s | pass, 53 s |
| top `credit` | 7 ms | pass, 259 s | pass, 77 s |
| top `loop_register` | 7 ms | pass, 269 s | pass, 73 s |
| top `reset-core` | 20 ms | pass, 533 s | pass, 177 s |
| top `reset-link-tx` | 20 ms | pass, 494 s | pass, 177 s |
| top `reset-rgmii` | 7 ms | pass, 190 s | pass, 59 s |
| top `reset-sdram` | 7 ms | pass, 148 s | pass, 58 s |
| top `reset_core_first` | 20 ms | pass, 686 s | pass, 162 s |
| top `reset_link_rx_first` | 17 ms | pass, 538 s | pass, 140 s |
| top `reset_link_tx_first` | 20 ms | pass, 713 s | pass, 191 s |
| top `skew` | 7 ms | pass, 374 s | pass, 172 s |
| top `trace_beam` | 101 ms | pass, 2,542 s | pass, 944 s |
| top `trace_slot` | 99 ms | pass, 2,464 s | pass, 938 s |
| top `trace_sustained` | 28 ms | pass, 744 s | pass, 302 s |
| top `trace_threshold` | 72 ms | pass, 1,784 s | pass, 670 s |
| link `clock_gap_even` | 17 ms | pass, 326 s | pass, 166 s |
| link `clock_gap_odd` | 17 ms | pass, 330 s | pass, 143 s |
| link `clock_lost_50us` | 17 ms | pass, 350 s | pass, 151 s |
| link `core_reset_mid_block` | 20 ms | pass, 373 s | pass, 177 s |
| link `core_reset_twice` | 20 ms | pass, 373 s | pass, 171 s |
| link `credit_lost_35us` | 17 ms | pass, 269 s | pass, 151 s |
| link `credit_lost_5us` | 17 ms | pass, 281 s | pass, 146 s |
| link `credit_lost_with_core_resets` | 20 ms | pass, 329 s | pass, 164 s |
| link `credit_one_lost` | 7 ms | pass, 120 s | pass, 62 s |
| link `far_end_reset_mid_slot` | 20 ms | pass, 360 s | pass, 177 s |
| link `frame_stuck_1ms` | 17 ms | pass, 330 s | pass, 157 s |
| link `link_rx_reset_alone` | 17 ms | pass, 309 s | pass, 155 s |
| link `phase_0000` | 5 ms | not in the tree | pass, 36 s |
| link `phase_0000_skew` | 5 ms | not in the tree | pass, 122 s |
| link `phase_0250` | 5 ms | not in the tree | pass, 43 s |
| link `phase_0250_skew` | 5 ms | not in the tree | pass, 112 s |
| link `phase_0500` | 5 ms | not in the tree | pass, 42 s |
| link `phase_0500_skew` | 5 ms | not in the tree | pass, 108 s |
| link `phase_0750` | 5 ms | not in the tree | pass, 42 s |
| link `phase_0750_skew` | 5 ms | not in the tree | pass, 109 s |
| link `phase_1000_skew` | 5 ms | not in the tree | pass, 105 s |
| link `phase_1250` | 5 ms | not in the tree | pass, 43 s |
| link `phase_1250_skew` | 5 ms | not in the tree | pass, 105 s |
| link `phase_1500` | 5 ms | not in the tree | pass, 43 s |
| link `phase_1500_skew` | 5 ms | not in the tree | pass, 105 s |
| link `phase_1750` | 5 ms | not in the tree | pass, 41 s |
| link `phase_1750_skew` | 5 ms | not in the tree | pass, 111 s |
| link `source_reset_alone` | 17 ms | pass, 294 s | pass, 152 s |

Wall times are Verilator figures with the runs side by side. During the first
run the machine's load stayed between 20 and 57 on 15 cores. The second run
had a load near 14 and a testbench compiled at `-O2`. We did not measure how
much of the difference each of these accounts for.

## First cycle after a reset

The first-cycle records were the same in both runs, to the picosecond.

Each first-cycle scenario holds its domain's reset and then releases it so
that a transfer waits at every port of the domain that a neighbour outside
the reset can drive. The testbench samples those ports at the first edge at
which the domain's logic sees its reset high, and judges the outcome against
the specification.

| Domain | Port | How the transfer is presented | Specified outcome | Seen |
|---|---|---|---|---|
| `core_clk` | register bus | the host sends 16 reads of the 17 input pair registers and an ID read, and the release is timed from the period of the reads | taken, registers keep their values, the frame is answered | taken, the frame answered with the ID |
| `core_clk` | input link block | the reset starts with a block header on the input link and lasts 100 ns | not stored, because the reset ends its epoch; the slot is lost and a good slot follows within four slot periods | not stored, one slot missing, the rest good |
| `link_rx_clk` | block words | an 8 ns reset from a block header | ignored until the link has trained again; the slot is dropped with the flag | not taken, one slot dropped with the flag, one retraining |
| `link_rx_clk` | epoch opening | the core side still holds the old opening, because 8 ns is too short for `core_clk` to close it | not taken until the core side has withdrawn it | not taken |
| `link_tx_clk` | output block | a whole block waits in the store when the reset ends | held until a credit message names a new epoch; the slot is cut and counted | not popped, one slot cut and missing |
| `link_tx_clk` | credit message | the release is timed so that a message sync starts in the first cycle | decoded, so the sender notes the epoch at once | decoded |

The ports whose both ends are inside one reset domain cannot be presented a
transfer in the first cycle, and are not in the table. These are the core
input stream from the slot assembler, the core output stream into the
output packer and the trace tap (`obs_valid`). For them the reset checks show
that nothing moved during the reset.

## Reset checks

`tests/sim/reset_assertions.sv` binds one check per port into the modules
that own ports: `chest_skid`, `ff_fifo`, `de_fifo`, `chest_core`,
`async_fifo_ctrl` (each side against its own reset and the far side's),
`async_fifo`, `ingress_deframe`, `slot_assembler`, `credit_sender`,
`egress_packer`, `egress_framer`, `credit_receiver`, `mac_rx`, `mac_tx`,
`host_cmd`, `sdram_ctrl` and `trace_capture`. A port is active while in reset
when its ready, valid, pop or acknowledge is high at an edge where its reset
was already low at the edge before. The file is in the source list of every
Verilator testbench of `tests/tests.mk`, of the credit message tests and of
the host port tests.

`make reset-checks` runs a skid, an asynchronous FIFO and a credit receiver
through their own resets and the far side's, first clean and then with one
planted fault each:

| Run | Planted fault | Result |
|---|---|---|
| `tb-reset-clean` | none | 3 passed, 0 failed |
| `tb-reset-skid_ready` | `in_ready` of the skid forced high during its reset | stopped: `u_skid.u_reset_in: in_ready active while in reset` |
| `tb-reset-fifo_space` | write side shows space while the read side is in reset | stopped: `u_fifo.u_ctrl.u_reset_wr: wr_ready active while in reset` |
| `tb-reset-credit_message` | credit receiver reports a message in reset | stopped: `u_credit.u_reset_message: message active while in reset` |

The unit set (`make unit-tests`, 12 of 12, with the credit message tests)
ran with the checks bound on commit `5d6bb43`, and
`pytest tests/host/test_host_rtl.py` (2 passed) on commit `cbd89ab`. No
check fired.

## The first core_clk run failed

The first version of `reset_core_first` took a block as presented when the
deframer was writing it into the input block store. It failed:

```
first cycle after the core_clk reset: register bus presented 1, taken 1
first cycle after the core_clk reset: input link block presented 0, taken 0
FAIL input link block: nothing presented in the first cycle after the core_clk reset
```

The block's header arrived while the store's write side was restarting with
the core side, so the deframer had no room for the block and wrote none of
its words, although the block was still on the wire. We now take a block as
presented while the far end is sending it. We also read 17 registers a
command instead of 7, so that the release waits only a few cycles for a read
in mid-command and comes early in the block. The outcome is judged as
before, by whether the block is committed to the store.

| Run | Input link block presented | Register bus presented | Result |
|---|---|---|---|
| first version, RTL of `cbd89ab` | 0 | 1 | 16 passed, 1 failed |
| final version, RTL of `cbd89ab` | 1 | 1 | 17 passed, 0 failed |

## The outcome checks against a planted fault

The presence check failed once as shown above. To see the outcome check fail,
we planted two faults in copies of the design (exported from commit
`1dba39a`, not committed) and ran one first-cycle scenario on each:

| Planted fault | Scenario | Result |
|---|---|---|
| `aligned_settle` and `aligned_words` of `link_rx` on the power-on reset instead of the link domain reset | `reset_link_rx_first` | 18 passed, 0 failed: not caught |
| line synchronizer of `credit_receiver` resets to 0 instead of the idle level 1 | `reset_link_tx_first` | 15 passed, 1 failed: `credit message: taken 0 in the first cycle after the link_tx_clk reset, expected 1` |

By our reading of the RTL the first fault makes no difference at the first
cycle. The two flops keep clocking through the reset and follow the training
state, which the reset clears, so they are low again before the reset ends.
We take it as an equivalent fault at that point, not as a miss of the check,
but did not prove it. The second fault loses the message that starts in the
first cycle, and only the first-cycle check sees it, because the next
message is decoded and the slots are unaffected.

## Gaps in the specification

These outcomes come from the design and are not stated in the specification,
the interface specification or the clock and reset note. They are sound, and
the specification should state them:

1. A credit message whose sync starts in the first cycle after a reset of
   `link_tx_clk` is decoded. The receiver's line synchronizer resets to the
   idle level, so a falling edge right after the reset is seen.
2. `busy` of `chest_core` is high during its reset and in the first cycle
   after it. The register file sees it a cycle before the write reaches the
   core and refuses the write with status `01`. The interface specification
   names `run` and a started slot as the causes of a refusal, not a reset.
3. A block that is arriving on the input link when a `core_clk` reset ends
   is never stored. The specification says that blocks of an older epoch are
   discarded, but not at which point a block that straddles the reset
   belongs to the old epoch.
4. After a `core_clk` reset the far end of the output link sees the slot in
   progress as missing (no trailer), not as dropped (one missing slot in
   `reset-core` and `reset_core_first`). The clock and reset note says only
   that the framer reports the lost slot.
5. What trace capture keeps of a slot that a `core_clk` reset cut short is
   not stated. We did not run a capture across a core reset.

## Not checked

* The register bus transfer in the `core_clk` case is a read. A table write
  in the first cycle needs `run` low, which the scenarios do not do, so the
  table port is covered only by the reset check (`tbl_we && !busy` in reset).
* The reset checks do not run in the Icarus four-state run (`xcheck`),
  because Icarus has no `bind`, nor in the netlist runs of
  `tests/mk/netlist.mk` and the `ls_round` coverage testbench, whose source
  lists do not include the file.
* `rgmii_rx_clk` and `sdram_clk` have their first-cycle host frame in
  `reset-rgmii` and `reset-sdram`, which predate this run and were rerun
  unchanged.
* The first-cycle cases time the release and sample the ports through
  hierarchical names inside `proto_top`. Under `NETLIST` the `core_clk` case
  stops the run, and the two link cases were not tried on a netlist.
* `make reset-checks` is not part of `sim-short`, so CI does not show the
  planted faults being caught.
