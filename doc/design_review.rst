Design review
=============

The plan was reviewed before any design work, apart from its writing and
against only the requirements and the plan. Each finding below was
shown with a failing case, and the plan was fixed before the RTL was written.
A second reading of the plan found cases C1 to C5. The last column names the
test or run that shows the fix.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Layers separated by summing four adjacent subcarriers under cover codes leak into each other once paths have delay. One path at 2 µs leaks about −7 dB into the other three layers and passes the threshold as false taps. Both models leak alike, so the bit-exact check cannot see it.
     - high
     - 4-comb pilots, layer ``l`` on subcarriers ``4m + l``, so ``ls_sep`` separates layers by frequency with no sum.
     - ``tests/model/test_noise.py::test_crosstalk_below_noise_floor`` (one path at 2 µs and one at the delay limit); crosstalk column of ``runs/model-accuracy.md``
   * - R2
     - A 32-bit output packer falls behind, because a group is 6,144 samples plus headers in 6,144 cycles and the filters burst two samples a cycle. Nothing upstream could stall, so a held output link or a reset of ``link_tx_clk`` lost samples without a flag.
     - high
     - 64-bit core output, valid and ready with skid buffers through every unit, each unit stopping on its own enable, back-pressure reaching the input FIFO and its credit.
     - ``make top-credit`` (output credit withheld 200 µs in mid-group) and ``make top-reset-link-tx``, both in CI; ``make core-full`` (1,000 slots through ``chest_core``, passes on the final RTL); ``make top-full`` (1,000 slots at the pins) passes on the release RTL, every slot bit-exact, worst slot 99,071 cycles at the core input (run 17)
   * - R3
     - The band edge leaks a strong path into the noise window about 36 dB below its peak, so a plain average reads 11 to 17 dB high at 30 dB SNR, real weak taps are zeroed and the noise class sticks.
     - medium
     - Mean of the 16 smallest window sums with a bias correction, noise window clear of the longest supported path.
     - ``tests/model/test_noise.py::test_bias_bound_at_every_snr``; bias table of ``runs/model-accuracy.md``
   * - R4
     - DELAYF only adds delay, so with 1 ns of skew a pair often centres on the neighbouring bit, lands a bit off the frame pair's word boundary, and every block fails its CRC.
     - high
     - Word marker on every pair in the training pattern, bit slip of 0 to 3 per pair, DELAYF needs to cover one bit time only.
     - ``make top-skew`` (per-pair skew spread over 1 ns) passes; ``make top-clock-centred`` (forwarded clock 1 ns after the data) passes in CI and in runs 12, 16, 17, 21, 24 and 28
   * - R5
     - The threshold was due before the next group's IFFT starts, but the last tap of a group leaves the IFFT after the IFFT ends, so the budget was negative.
     - low
     - Deadline of 2,048 core cycles from the last tap of group ``g`` leaving the IFFT to the threshold at the engine. Sums latched per group.
     - assertion in ``delay_engine`` in every simulation, worst figure printed (229 cycles over 1,000 slots); ``make tb-domain-slow`` passes only if the assertion stops the run
   * - R6
     - After a lost input clock the receiver announced a new epoch at once, the sender spent its credit into the dead link, and nothing counted as a fault afterwards.
     - high
     - New epoch announced only once the link is out of reset and aligned, training requested until then.
     - ``formal/link_credit.m`` bad variant 2; ``make top-link-clock_lost_50us`` in CI
   * - R7
     - A reset of one end alone restarted its credit in the same epoch, so a receiver reset deadlocked the sender and a sender reset could overrun the buffer.
     - high
     - Epoch cleared only at power-on, advanced by the receiver on leaving reset. A sender leaving reset asks for resync and waits for a new epoch.
     - ``formal/link_credit.m`` bad variant 3; ``make top-reset-core``; the scenarios ``link_rx_reset_alone``, ``source_reset_alone``, ``core_reset_mid_block`` and the three ``reset_*_first`` scenarios, which pass on the final RTL (runs 12 and 16)
   * - R8
     - With the literal compare ``n < freed + capacity`` the sender holds for good once the sum wraps, near slot 85 of a clean run with 16-bit counts.
     - medium
     - Modular compare ``(n − freed) mod 2^k < capacity`` with wide enough counts.
     - ``formal/link_credit.m`` bad variant 1; the 6-bit freed count wraps every 64 blocks, twelve times a slot, in every top-level run
   * - R9
     - Tap power needs four squares a cycle during the IFFTs and the threshold compare two more, with no multipliers in the plan.
     - medium
     - 16 multipliers per engine, three-product complex multipliers and four squarers, and a multiplier map per unit.
     - synthesis utilization per unit in ``runs/``
   * - R10
     - The trace was budgeted at 32 bits a value for 18-bit I and Q and four values a cycle, so it could not be compared with the model.
     - medium
     - With comb pilots the least-squares stream is 16-bit I and Q, one value a cycle, exactly what ``beam_xform`` receives.
     - ``make tb-core`` compares the trace tap of ``chest_core`` with the model's ``ls.hex``; ``make trace-top`` reads captures of each trigger kind back over the host port and compares every word (run 11)
   * - C1
     - Pilots of one layer are 120 kHz apart, so a path at 7.5 µs gives the pilot samples of one at −0.83 µs. Real coefficients treat it as the conjugate case, and midway between pilots the estimate has the wrong sign. Both models share the filter, so the 0.5 dB check passes.
     - high
     - Complex LMMSE coefficients designed for delays from 0 to the supported limit, three complex multipliers per filter. The floating-point NMSE has a limit of its own.
     - ``tests/model/test_filter.py::test_path_at_7_5_us_keeps_its_sign_midway``, ``test_report_fails_on_a_wrong_filter``
   * - C2
     - The 64 taps cover exactly 8.33 µs, and a path at 8.0 µs leaves no tap for a noise window clear of the wrap-around, so the threshold follows signal power.
     - high
     - Maximum supported path delay of 5.0 µs and a noise window on taps 46 to 57. The channel set stops at that limit.
     - ``tests/model/test_noise.py::test_noise_estimate_with_a_path_at_the_limit``
   * - C3
     - The frame pair marked headers only, so a stuck frame pair looked like payload. The source spent its credit, no header arrived, nothing counted as a fault, and both ends waited for good.
     - high
     - Distinct, non-constant frame patterns for header, payload and idle words. Any other pattern, a stuck level included, is a frame pattern error that drops the slot and starts a new epoch.
     - ``formal/link_credit.m`` bad variant 6; ``make top-link-frame_stuck_1ms``
   * - C4
     - After a mid-slot epoch change the sender may restart its count only at its next slot start, so block 300 waits for credit that a freed count of 0 never gives.
     - high
     - On an epoch change the sender discards the rest of the slot without credit, reports the drop and starts its next slot at count 0, on both links.
     - ``formal/link_credit.m`` bad variant 5; ``make top-link-far_end_reset_mid_slot``
   * - C5
     - A forwarded clock gap of 101 edge-clock cycles shifts the word boundary by two bits without reaching the 1 µs loss limit. The link was aligned, so the new epoch was announced without training and every later block failed.
     - high
     - A frame pattern error clears the aligned state, so the receiver trains before it announces the next epoch.
     - ``formal/link_credit.m`` bad variant 4; ``make top-link-clock_gap_odd`` and ``make top-link-clock_gap_even``, which pass in runs 12, 16, 17, 21, 24 and 28

Review of the changed plan
--------------------------

The link rules settled by the models, the noise window, the complex filter
and the arithmetic changed the plan, so the changed plan was reviewed the
same way, apart from its writing, against only the requirements,
the specification, the interface specification, the link protocol note, the
model note and the package constants.

.. list-table:: Findings on the changed plan
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Credit messages of one start bit, 21 bits and one stop bit, sent back to back, can be read at a false offset that passes the CRC-4. Their content stays the same while nothing is freed, so the false reading repeats, and in 11,006 of the 65,536 contents it requests training and holds the link for good (freed 1,280, epoch 5, training 0 read at offset 19 gives training 1, epoch 5, freed 4).
     - high
     - A sync of four zeros and stuffed ones after every three bits, which the body can never contain, and a decoder that hunts for the sync. The freed count is modulo 64.
     - ``make tb-credit`` in CI (every bit phase, every content, one flipped bit anywhere; a non-hunting decoder must fail)
   * - V2
     - A sender whose epoch expired trusts the first message that names that epoch again, for example when the receiver powers up while the far end still holds epoch 0 at block 1,000, and is then held for good because ``1000 - 0`` is never within the capacity.
     - medium
     - An expired sender acts as after its own reset and waits for another epoch. The message model gained a start state for a receiver powering up against a running far end.
     - ``formal/link_credit.m`` (start state and bad variant 8); scenario ``credit_lost_35us``, which passes in runs 12, 16, 17, 21, 24 and 28
   * - V3
     - Neither the FIFO depth nor the freed point was given. Counting a block as freed at its first word lets the next block overwrite words not yet read, because the round trip can be about 1 µs while the core reads a block in 2.56 µs.
     - medium
     - A block counts as freed once its last word has left the FIFO, and a write into a full FIFO is a fault and a simulation assertion.
     - simulation check in ``ingress_deframe`` in every top-level run; ``formal/link_credit.m`` overflow assertion
   * - V4
     - A reset of the receiver's link domain alone was not modelled. Its reset token could differ from the core's, be taken as a restart, and reopen the link side under the old opening.
     - medium
     - The link-domain reset is a fault on the core side, and out of its own reset the link side takes no restart until the core has withdrawn its opening.
     - ``formal/link_credit.m`` bad variant 10; scenario ``link_rx_reset_alone``, which passes in runs 12, 16, 17, 21, 24 and 28
   * - V5
     - A freshness limit of two message periods is met exactly by one lost message, so a single bit error on the credit pair could cut a slot.
     - low
     - Three message periods (2.88 µs).
     - scenario ``credit_one_lost``, which passes in runs 12, 16, 17, 21, 24, 28, 30 and 31, and ``tb-egress-framer`` for a message lost after a new epoch is taken (F6)
   * - V6
     - The recovery figure left out the wait for the next message and had no training time, so the claim of two slot periods was not shown.
     - low
     - The recovery time is derived with the training time as a term and held against the four slot periods of the requirements.
     - ``make top-link-clock_lost_50us`` in CI
   * - V7
     - ``thr_factor`` had a reset value of 1.0 in the register map and a default of 4.0 in the model, and the noise bounds had no reset value.
     - low
     - One set of defaults, stated once in the register map.
     - top-level tests load the registers from the model's ``config.txt``
   * - V8
     - Three figures of the model note did not reproduce (the correction factor to three digits, tap power said never to saturate, an 8 µs path said to sit inside the window).
     - low
     - Figures corrected.
     - ``tests/model/test_noise.py::test_noise_correction_register_matches_derivation``
   * - V9
     - Several units exceed the requirements' estimates (beam transform, filters, delay engines, ``noise_select``), and the filter cannot meet its 8-multiplier share: two three-product lanes need 6,272 cycles a group against 6,144.
     - low
     - The estimates are not targets and nothing was cut. The filter takes 9 multipliers (three lanes, 4,288 cycles a group), and the arithmetic is recorded in the run records and the README.
     - synthesis utilization per unit in ``runs/``

Review of the release 2 change
------------------------------

The plan for the tap window and the delay-spread figure was reviewed apart
from its writing, against the requirements, the whole plan, this
specification and the interface specification. The rows below are
the faults shown with a failing case. Release 2.0 is built, and each
row names the runs that cover it; release 2.0's release run (run 24) ran
every one of them.

.. list-table:: Findings on the release 2 change
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - With the window at start 0 and length 64, a path at 0 µs leaks into tap 63 at -10.5 dB, which passes the threshold at every SNR of the set. Taps 63, 0 and 1 at powers 0.09, 1 and 0.09 then sit at offsets 63, 0 and 1 and read 16.7 taps (2.2 µs) for a channel with no spread, and four of the five profiles have a path at 0 µs.
     - high
     - Reset window start 58, the first tap after the noise window, and length 64, so every tap is kept and the wrap falls in the gap beyond the longest delay. A host window starts in a gap before the first main lobe.
     - path at 0 µs with the reset window and with start 0 at every SNR, side by side in ``runs/model-accuracy.md`` (about 5 against 20 taps); ``tests/model/test_spread.py::test_wrapped_window``; ``tests/model/test_report.py::test_report_fails_on_a_window_that_splits_a_path_at_0_us``; ``top-window_zero_path``: a path at 0 µs on every layer with the reset window, bit-exact at the pins (54 of 54 scenarios in runs 23 and 24)
   * - D2
     - A window that also cleans the data cuts the band-edge leakage of every path, which spreads over all 64 taps at -10 to -34 dB. Windows fitted to the profiles' spans give a float NMSE of -12 to -18 dB against the float limits of -19 to -24 dB from 15 dB SNR up, and the 0.5 dB bit-exact check cannot see it, because both models cut the same taps.
     - high
     - The window always bounds the figure, and cleans the data only when its data mode bit is set, which is off at reset. With the mode off the data words equal release 1.0 for any window. The model reports the NMSE in both modes and the specification states the figures.
     - tap window table of ``runs/model-accuracy.md`` (fitted windows, both modes, 0.5 dB check at every level, float NMSE given); ``tests/model/test_spread.py::test_mode_off_keeps_the_release_1_words``; ``top-window_off``: window 60,23 with the mode off, whose data words equal the reset window's in both model sets and at the pins; ``top-window_on`` and ``top-window_length64`` with the mode on; the engine testbenches with window 60,23 in either mode
   * - D3
     - The plain form ``floor(M2 × 2^18 / M0) - floor(M1 × 2^9 / M0)^2`` overstates the variance by up to 0.25 taps², so taps 62 and 63 at 1,096 and 61 read 0.539 taps for a true 0.223. An accurate serial form takes about 75 cycles a beam, 1,200 a group, against the 1,024 of the transform back, and holding the back side would stop the corner turn and IFFT on the engine's single enable, up to 2,816 cycles a slot against 928 of input slack.
     - medium
     - Variance about the nearest whole offset of the mean, within 0.75 LSB of the exact figure. The moments queue (16 entries) and one serial unit per engine runs 78 cycles a figure over the whole group period and never stops the engine. The last figure's latency is stated and asserted in simulation.
     - ``tests/model/test_spread.py`` on the model over the edge cases (taps 62 and 63 at 1,096 and 61, one kept tap, no kept tap, length 1 and 64, wrapped window, largest figure); ``make tb-spread``: the RTL figure unit ``spread_unit`` against the model over the same cases, two passes back to back and 400 random groups, every figure, tag and record cycle checked (26,497 checks pass on ``71589da``); the unit's ``spread_deadline`` and ``spread_queue_room`` checks are live in every engine, ``chest_core`` and top-level run (worst latency 282 to 288 cycles, against 640); ``tb-engine-bad-figure`` must fail on one figure off by an LSB; the 1,000-slot runs through ``chest_core`` and at the pins with window 60,23 and the data mode on pass, figure latency 288 in both engines (run 24)
   * - D4
     - The growth estimate used logic cells of about 18,000 an engine, where an engine is about 8,300 LUTs, and it left out the products ``pwr·d`` and ``pwr·d²``, a 64-bit keep mask, the figure FIFO and the longer headers in ``out_format``. A plain build comes to 1,200 to 1,400 LUTs an engine on a device at 76 % whose routing converges slowly, and the plan still gave the spread to the multipliers of ``noise_select``.
     - medium
     - Growth counted in LUTs from per-unit synthesis against release 1.0, ``out_format`` included. Products by running sums or free multipliers, whichever is cheaper, and the inside test from a 6-bit offset counter registered ahead of the compare. The ``noise_select`` sentence corrected.
     - per-unit utilization against releases 1.0 and 1.1 in run 22 (engines and selection logic +2,490 LUTs, 11.2 %, above the estimate of a tenth); every clock and crossing met on seeds 3 and 1 (run 22); in the release run every crossing is met on all four seeds and every clock on seeds 3, 1 and 4, while seed 2 misses ``sdram_clk`` by 0.27 ns on a host path that release 2 did not change (run 24)

Findings on release 2.0
-----------------------

Release 2.0 met its release target, and a reading of its release run as a
base for later changes found the faults below, each with a failing case.
Release 2.1 fixes them; each row names the runs that cover it, and release
2.1's release run (run 28) ran every one of them.

.. list-table:: Findings on release 2.0
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Seed 2 of release 2.0's release run misses ``sdram_clk`` by 0.27 ns on the SDRAM request path: from the flop behind the controller's first skid through five LUTs to the enable of the request skid's spare word, 1.50 ns of logic and 6.77 ns of routing along the top edge, and seeds 4 and 3 keep only 0.22 and 0.67 ns on it.
     - high
     - ``host_request``, a skid and a request register beside the controller: it loads only while empty and offers its word only while the controller has room, so the long hop ends at a flop. A simulation scoreboard counts every request in and out.
     - ``tb-host-request`` (every request once and in order under random stalls, 0.500 requests a cycle) and ``tb-host-request-planted``, whose seven planted faults (a lost, doubled or reordered request among them) must each fail; the SDRAM and trace scenarios and ``trace-core-reset``; the request path's slack on all four seeds in runs 26 and 28
   * - E2
     - ``core_clk`` keeps 0.61 to 1.79 ns across the four seeds (51.56 to 54.92 MHz), so a few percent of placement can lose it: the worst paths are the host register read (18.37 ns of 20 ns on seed 3) and, out of context, the pilot count of a beam transform (16.59 ns, ``chest_core`` at 60.29 MHz against 66.7 MHz).
     - medium
     - The ten worst endpoints of each seed listed by unit and cause (run 26), then: the register read in three cycles, which the host does not see; each beam transform's pilot group and block from a 48-entry table ahead of the least-squares skids; the threshold product of ``noise_select`` as two registered products; the filters' saturation count a cycle later. Every change keeps the estimator bit-exact and moves no cycle of it.
     - every unit, core and top-level run bit-exact; ``flow/endpoints.py`` listings in runs 26 and 28; slack per clock and seed before and after in run 28; ``chest_core`` out of context in run 27, which did not finish routing within the flow's limit
   * - E3
     - A slot start that finds the trace FIFO full loses its ring-base marker, and every later slot of the capture lands one ring slot early, so the ring read back after any loss is wrong in every later slot.
     - high
     - Every trace value carries its own SDRAM address through the FIFO, so no word that a full FIFO drops can move another; trace status bits 29:24 give the ring slot of the first loss, and the interface specification states what the host reads after a lost word or slot start.
     - ``top-trace_fifo_full``: the request ready held low for 100 µs across a slot start, and every ring word checked against the model at its own position, the gap bounded and the words past the stop untouched; it fails on the trace capture before the fix; a release set
   * - E4
     - Four results rested on files under ``build/`` or on a model that could not see the fault: the figure FIFO's 33-record bound, the output link's engineering testbenches, the 512-cycle figure latency, which no engine or core run reached, the far-end link models' 6-bit signed casts, which misjudge a difference of 32 or more, and the ``DP16KD`` model, which passed a swap of the two 9-bit halves of a word.
     - medium
     - The ``out_format`` testbench committed with a run at 33 records and one at 34 that must fail; the output link testbenches checked nothing the committed tests do not, so their mention is gone; the specification derives 288 cycles as the worst figure latency inside an engine and keeps the assertion at its bound; the link models read an unsigned 6-bit difference and count overruns from whole counts; the ``DP16KD`` check places every bit by the cell's byte layout.
     - ``tb-format`` and ``tb-format-overfill`` (must fail on ``figure_room``); ``tb-engine-figure-worst`` reaches 288; ``tb-link-overrun`` (48 outstanding against 16) and ``link-overrun-planted`` (must fail); ``netlist-dp16kd`` and ``netlist-dp16kd-swap`` (must fail); all in the release run (run 28)

Findings on release 2.1
-----------------------

Release 2.1 was run at its pins against the interface specification and the
link protocol note, and the faults below turned up, each with a failing
case. Release 2.2 fixes them. Every new test failed on release 2.1 (run 29)
and passes in release 2.2's release run (run 30).

.. list-table:: Findings on release 2.1
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A restart after a CRC error, a sequence gap or a resync request, with the far end still sending the block, leaves the rest of that block as payload outside a block: a frame pattern error, a retraining and the new epoch about 39 µs after the fault instead of a few message periods. A training word that cuts a block is a frame pattern error too.
     - high
     - The deframer skips the rest of an aborted block up to the next word that is not payload, and a training word ends a block with no check, no commit and no error.
     - ``top-link-fault_crc_slot_start``, ``top-link-fault_gap_slot_start``, ``top-link-fault_resync_slot_start``; ``link_rx_pipe`` with its bad variants 3 and 4
   * - F2
     - In the cycle after a credit message the output link framer mixes the new message's bits with flags registered from the one before, so a block of epoch E starts after the far end named E+1, and a stale expiry sends the sender back to resync after it took E+1. The far end has to announce E+2.
     - high
     - No flag acts in the cycle after a message, and the expiry is cleared in the cycle an epoch is taken.
     - ``top-link-far_end_fault_10``, ``_57``, ``_110`` and ``top-link-far_end_silent_3500ns``, ``_5us``, ``_6500ns``
   * - F3
     - A host retrain stops the deframer at once, so the blocks that the far end sends before the training request reaches it are lost, the block sent again after training is a sequence gap, and the slot is dropped.
     - high
     - The receiver stays aligned and asks for training, and starts the scan at the first training word or after 3.84 µs without one.
     - ``top-link-host_retrain_mid_slot``
   * - F4
     - An RGMII receive or SDRAM reset alone moves the command or response store's slot index back to 0 under the frame being run, so the frame runs another frame's commands or is answered under another frame's header.
     - high
     - ``host_cmd`` watches both stores' run levels: a frame whose command store restarts is abandoned with no response and no pop, and a frame whose response store restarts runs to its end without a response.
     - ``tests/host/test_host_frame_slots.py`` (12 tests, CI)
   * - F5
     - The SDRAM DQ output enable leaves one fabric flop with the first write word and reaches the 32 pads through a route that nextpnr does not time: 9.21 ns on release 2.1's seed 3 against 4.86 ns.
     - medium
     - The enable rises a cycle before the first write word, so its bound is 12.86 ns, and ``flow/dq_enable.py`` checks the routed figure on every seed.
     - ``dq-enable-seeds`` and ``dq-enable-planted`` (must miss 4.86 ns); ``tb-sdram-ctrl`` and ``tb-sdram-ctrl-planted`` (must stop on the contention assertion)

Release 2.2 was run at its pins in the same way, and one case of F2's cause
was left in the output link framer. Release 2.3 fixes it. Its test fails on
release 2.2 and passes in release 2.3's release run (both in run 31).

.. list-table:: Findings on release 2.2
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F6
     - An epoch taken in the cycle that a credit message names it starts from the age of the message before, because the framer's age still describes that message in the take cycle. With the next message lost, the epoch lives only if the one after it arrives within 240 cycles of the message that named the epoch. If it comes a cycle later, the sender asks for resync about 240 cycles after the message that named the epoch, the slot is cut and the far end announces another epoch, so one lost message costs a slot (V5).
     - medium
     - A message that names the epoch being taken, in the take cycle, starts the epoch at age 0.
     - ``tb-egress-framer`` (CI)
