# 29: the release 2.2 defects on release 2.1, and the mended units alone

Run at its pins against the interface specification and the link protocol
note, release 2.1 (`231fe59`) showed five RTL defects and one interface
path without a timing bound. Their tests were committed in `6d111a0` and
the mends in `651f379`, `eba0dd2`, `8f2602d` and `c504b46`. Here the new
tests ran on the RTL of `231fe59`, in a worktree of that commit with the
`tests/` folder of `6d111a0` laid over it and nothing else changed, on
2026-12-23 from 07:10 UTC. The same tests pass on the mended RTL in the
release run of release 2.2 (run 30), where the ten scenarios are part of
`top-scenarios` and the host tests part of CI's pytest.

## Seen to fail on release 2.1

| Test | Defect | On `231fe59` |
|---|---|---|
| `top-link-fault_crc_slot_start` | a restart after a CRC error ends the block as a frame pattern error | 13 passed, 3 failed |
| `top-link-fault_gap_slot_start` | the same after a sequence gap | 13 passed, 3 failed |
| `top-link-fault_resync_slot_start` | the same after a resync request | 13 passed, 3 failed |
| `top-link-host_retrain_mid_slot` | a host retrain loses the slot in progress | 6 passed, 8 failed |
| `top-link-far_end_fault_10`, `_57`, `_110` | the output link sender asks for resync after taking E+1 | 12 passed, 3 failed each |
| `top-link-far_end_silent_3500ns`, `_5us`, `_6500ns` | the same after its epoch expired | 13 passed, 3 failed each |
| `tests/host/test_host_frame_slots.py` | an RGMII receive or SDRAM reset moves the frame slot | 10 failed, 2 passed |
| `tests/unit/host_directed.py` (with the expectation of `f030f78`) | an SDRAM reset in mid-read leaves that frame its response | failed: "after the dropped frames [[1024], [1]]" |

The failing lines are those the defects predict. For the three input link
faults:

```
FAIL input link frame moved by 1 (00000000 to 00000001), expected 0
FAIL input link lost its alignment 1 times, expected 0
FAIL new epoch announced 39.136 us after the fault, expected within 10 us
```

For the host retrain the input link status moves from `00000003` to
`00000113` (one sequence gap), the epoch, 0012 and 0013 each move by one,
the link retrains twice and 2 of 3 slots are good. For the output link,
`far_end_fault_57` gives

```
FAIL output sink announced 2 epochs after the event, expected 1
FAIL 214 resync requests after the sender had the new epoch, expected 0
FAIL 1 blocks of an old epoch after the new one was named, expected 0
```

and `far_end_silent_5us` gives "sender asked for resync 2 times" with 189
resync requests after the new epoch. In the host port testbench,
`test_rgmii_reset_old_write` gets a response for the frame that reset the
command store whose third result is `01000001 00000003` (a write of 0003
that the frame does not hold), and `thr_factor` then reads `000005e5`
(1509) where `00006d30` (27952) was written; the SDRAM cases answer frame 5
twice or answer the reset frame. The two host tests that pass on release
2.1 are the SDRAM reset as a frame's only command and the checker test,
which feeds the response checker bad responses of each kind and passes
only when every one is flagged.

## SDRAM DQ enable on the routed release 2.1

`make pnr SEED=3` of `231fe59` ran again here (3,808 s) and gave the
figures of run 28's seed 3 to the hundredth of a MHz, and the same
placement picture (below). `flow/dq_enable.py` on its routed SDF:

```
| `sdram_dq[27]` | 0.460 | 5.763 | 0.208 | 2.783 | 9.214 |
DQ enable from `u_host.u_sdram.sdram_dq_oe_TRELLIS_FF_Q`: worst 9.21 ns at sdram_dq[27], best 5.31 ns, bound 4.86 ns, margin -4.35 ns
dq_enable: sdram_dq[27] misses the bound by 4.35 ns in .../pnr-3/last/routed.sdf
```

The columns are clock to out, routing, the LUT that inverts the enable
into T, and PADDT to PAD for LVCMOS33. With the enable rising with the
first write word, as in release 2.1, the bound of the interface timing
budgets is 4.86 ns, so release 2.1 misses it by 4.35 ns. `sdram_ctrl` alone
with the project's pins (7.16 ns worst) misses it too, which is why the
enable now rises a cycle earlier and the bound becomes 12.86 ns.

## Mended units out of context

`make ooc UNIT=... SEED=3` on the mended RTL, against a third above the
unit's clock:

| Unit | Aim MHz | Fmax MHz | Slack ns |
|---|---|---|---|
| `ingress_deframe` | 166.7 | 184.37 | 0.57 |
| `ingress_train` | 166.7 | 197.63 | 0.94 |
| `host_cmd` | 66.7 | 84.37 | 3.14 |
| `egress_framer`, seeds 1 to 4 | 166.7 | 178.92, 176.55, 178.89, 176.40 | 0.33 or more |

`egress_framer` of release 2.1 gave 184.67, 190.80, 191.20 and 176.03 MHz
on the same seeds, so the mend costs 6 to 14 MHz on three seeds and
nothing on seed 4. `link_rx` as a whole cannot be placed out of context,
because its DELAYF cells must connect to top-level pins (nextpnr: "DELAYF
'g_lane[9].u_lane.u_delay' must be connected directly to top level input or
output"), so the deframer and the sequencer ran alone.

## Not run

The new scenarios ran on the mended RTL only in the release run (run 30),
not beside these runs on this machine. No test was run on the netlist for
these defects.

![](placement.png)
