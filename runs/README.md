# Run records

Each folder holds the record of one run that decided something, with report
excerpts, and for place and route the placement picture. The tools' full output stays in
`build/flow/` and is rebuilt with the make target named in each record.

| Run | Design | Result |
|---|---|---|
| 01-host-and-output-link | proto_top with clock_reset, link_tx and host_top | link_tx_clk missed by 0.02 ns |
| 02-full-design | whole prototype, static placer, seeds 1 to 4 | link_rx_clk missed on both routed seeds, core_clk on one, placer hung on two |
| 03-heap-placer | whole prototype, HeAP placer, seeds 1 and 4 | converged, sdram_clk missed on both and core_clk on one, static placer kept |
| 04-timing-fixes | whole prototype after the reset, beam search and SDRAM fixes, static seed 2 | every clock met on that seed, sdram_clk by 0.01 ns |
| 05-release-seeds | committed tree with the split noise product, static seeds 2, 3, 5, 6 | seed 2 misses sdram_clk by 0.04 ns on a reset path, seeds 3, 5, 6 never converged |
| 06-placer-and-router | netlist of `cbd89ab`, static placer seed 2, HeAP seeds 1 to 4 with router2 | static placer stalls on seed 2 too, router2 stops at about 20,000 overused wires, HeAP places every seed |
| 07-netlist-smoke | synthesized `chest_core` and `proto_top` in Verilator | the zeros came from yosys' body-less `DP16KD`; with a model of the cell both netlists are bit-exact |
| 08-clock-phase | input link at forwarded clock phases 0 to 1,750 ps, with and without 1 ns of skew | `clock-centred` failed on a run-time `#0` in the far-end source; the sweep passes 16 of 16 |
| 09-four-state | `proto_top` in Icarus with traffic on both links and the host port | no unknown control output in 202,987 cycles; the planted fault is caught |
| 10-coverage | line coverage over the CI, release and directed sets | 99.0 %, and the check fails at 74.4 % without the top-level runs |
| 11-trace-top | top-level testbench, trace captures read back over RGMII and the loop worst register | every trace scenario and the register check pass, the ring wrap shown in the host testbench |
| 12-domain-resets | each domain reset with a transfer in its first cycle, reset checks, every top-level scenario | 45 of 45 scenarios pass on `e8d48a2`, planted faults stopped |
| 13-top-full | 1,000 slots at the pins in Verilator, commit `14fe0e2` | not finished: 454 of 1,000 slots out when the session ended, every one equal to the model; about 5 hours at 115 µs/s |
| 14-crossings | crossing check on run 05 seed 2, the `5a05d23` seeds 1 and 2, and run 15 seed 2 | run 05: two rows fail, fixed in `5a05d23`; run 15: the status copy of the input link reset level fails, 33 of 34 rows met |
| 15-release-seeds | final RTL `544a8dd`, HeAP seeds 2, 1, 3, 4 | committed seed 2 meets every clock, setup and hold; seeds 1, 3, 4 did not finish routing |
| 16-release | release run of the final RTL | every simulation part passes but `top-full` (unfinished); timing and crossings not met for want of a second seed; bitstream packs |
| 17-release | `make release` on `07e7473` (RTL of `cf14b4e`), then `make pnr-seeds` with HeAP density 0.8 on `788f869` | every simulation part passes, `top-full` 1,000 of 1,000 slots bit-exact; committed seed 3 and seed 1 meet every clock and every crossing, seeds 2 and 4 unfinished after 11,000 s; bitstream packs |
| 18-determinism-and-routing | one placement per seed, and where the router got stuck | see the record |
| 19-release-1.1-parts | the release 1.1 RTL through every part but the long runs | see the record |
| 20-release-1.1-seeds | four seeds of release 1.1 after the SDRAM row-state change | see the record |
| 21-release-1.1 | release run of release 1.1, `4e8fe18` | every part passed in one run |
| 22-release-2-first-seeds | release 2 RTL on the full device, seeds 3 and 1, and growth by unit | every clock met on both seeds; engines and selection logic +11.2 % over release 1.1 |
| 23-release-2-checks | the release 2 RTL through the checks short of a release run | see the record |
| 24-release-2.0 | release run of release 2.0, `ac049d1` | every part passed; seed 2 missed `sdram_clk` by 0.27 ns |
| 25-release-2.0-ooc | release 2.0 units out of context, seed 3 | `chest_core` 60.29 MHz against 66.7 MHz; the other units meet it |
| 26-core-clk-endpoints | `core_clk` endpoints of release 2.0 by unit, and a place and route of `17b1de3` | every clock met on all four seeds of `17b1de3` |
| 27-release-2.1-ooc | release 2.1 units out of context, seed 3 | five units meet 66.7 MHz; `chest_core` did not finish routing within 4 hours |
| 28-release-2.1 | release run of release 2.1, `231fe59` | every clock, setup and hold, on all four seeds; every part passed but `top-full`, unfinished at 586 of 1,000 slots |
| 29-release-2.2-defects | the release 2.2 tests on release 2.1 (`231fe59`), its DQ enable routed, and the mended link and host units out of context | every new test fails on release 2.1; its DQ enable misses the bound by 4.35 ns; the mended units meet their aims |
| 30-release-2.2 | release run of release 2.2, `d2ed965` | see the record |
| 31-release-2.3 | the framer's epoch-take case on release 2.2, and the release run of release 2.3, `484434c` | the case fails on release 2.2 and passes on release 2.3; every clock, setup and hold, on all four seeds; every part passed in one run, `top-full` 1,000 of 1,000 at the pins |
| 32-frame-toggle-reset | the input link's frame toggle across an input link and an estimator soft reset, on `c072fa0` and on a copy without the toggle's reset | the CI scenario passes and fails on the copy; an estimator reset alone counts the frame error again on the unchanged RTL |
| 33-release-2.4 | four scenarios of an input link event across an estimator reset on `50b01d0` and `30948fb`, and the release run of release 2.4, `e4afb8e` | three of the four fail on release 2.3 and all pass on release 2.4; every clock, setup and hold, on all four seeds; every part passed but `top-full`, unfinished at 661 of 1,000 slots |
