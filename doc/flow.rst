Build flow
==========

The image is built with Yosys (``read_slang`` and ``synth_ecp5``),
nextpnr-ecp5 and ecppack for the LFE5U-85F, speed grade 7, in the CABGA554
package. Every step is a make target in the top ``Makefile``, and every
result can be rebuilt from the committed files with ``make release``. Bulky
outputs go to ``build/flow/``, which is never committed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Tool and settings
     - Result in ``build/flow/``
   * - ``lint``
     - ``verilator --lint-only`` over every file under ``rtl/`` except
       ``rtl/sim/``, with the Yosys ECP5 cell black boxes as a library.
       Default warnings are fatal. ``MULTITOP`` is off because every unit is
       linted whether or not the top instantiates it yet, and ``PINMISSING``
       is off for the unused pins of vendor cells.
     - none
   * - ``pins``
     - ``flow/pinplan.py check`` on the LPF (see the pin and bank plan)
     - none
   * - ``pytest``
     - ``python3 -m pytest`` over ``tests/model`` and every other folder
       under ``tests/`` that holds ``test_*.py`` files
     - none
   * - ``sim-short``, ``sim-release``
     - defined in ``tests/tests.mk``
     - ``build/tb/``
   * - ``synth``
     - ``flow/synth.tcl``: ``read_slang --best-effort-hierarchy``,
       ``synth_ecp5 -noflatten -nowidelut``, ``stat``, ``check -assert``
     - ``synth/<hash>/``: netlist, ``stat.json``, ``units.md``
   * - ``pack``
     - ``nextpnr-ecp5 --pack-only`` with the LPF, then a check that no
       resource is over the device
     - ``pack/<hash>/``: ``report.json``
   * - ``ooc UNIT=name``
     - Synthesis with the unit as top, then ``flow/pnr.sh`` out of context
       at ``FREQ`` (66.7 MHz by default), with the placer and router of
       the full device but no regions
     - ``synth-<unit>/``, ``ooc-<unit>/``
   * - ``pnr SEED=n``
     - ``flow/pnr.sh``: ``nextpnr-ecp5 --placer heap --placer-heap-beta 0.8
       --pre-place flow/regions.py --router router1 --seed n`` with the
       LPF, routed netlist, SDF, textual configuration, report with detailed
       net timing, exit status and run time, placement picture, floorplan and
       fan-out tables, the worst ``core_clk`` endpoints from the SDF
       (``flow/endpoints.py``), then ``flow/loop_paths.py`` and
       ``flow/timing.py``
     - ``pnr-<n>/<hash>/``: ``timing.md``, ``placement.png``,
       ``floorplan.md``, ``fanout.md``, ``endpoints.md``, ``loop_paths.md``
   * - ``pnr-seeds``
     - ``pnr`` for the committed seed (``flow/seed``) and the other three
       of seeds 1 to 4, four at a time
     - ``seeds.md``
   * - ``bit``
     - ``ecppack --compress`` of the committed seed's configuration
     - ``bit/<hash>/proto_top.bit``

Synthesis keeps the hierarchy of the units so that ``flow/utilization.py``
can report LUTs, flip-flops, distributed RAM, EBR and multipliers per unit.
Every unit registers its ports, so little is lost by not optimizing across
them. We count a LUT as one ``LUT4`` or half a ``CCU2C``. ``-nowidelut``
keeps the wide multiplexers out of the PFU muxes, which made a 45,000-LUT
design easier to route. Each copy of a unit is synthesized as its own module
(``read_slang`` names them ``ls_sep$proto_top.u_core...``), so the copies are
counted separately and then added up per module.

HeAP places every seed, with its serial refinement. Its parallel
refinement gave a different placement on each run of one seed, because its
threads race, while the serial one wrote byte-identical placements and a
3 % shorter wire length for about 8 minutes more (run 18). The static
placer stalled with 17.5 to 18.6 % of the block RAM overlapping on six seeds
of seven (runs 05 and 06). HeAP spreads the cells to a density of at most
0.8 instead of its default 0.9.

``flow/regions.py`` holds each delay engine in its own half of the die
before placement: engine 1 in rows 2 to 46 with EBR row 22, engine 0 in
rows 47 to 94 with EBR row 70, both in columns 24 to 97. Left free, HeAP
interleaved the two engines across the middle of the die, and router2's
congestion maps put the overuse that it could not clear exactly there
(run 18). The script fails if an engine has no cells, so a renamed
hierarchy cannot leave the engines free without notice. Other units may
still place inside either region.

Router2 cleared most of the overuse with the regions but stalled on every
seed at 2,000 to 4,000 overused wires and then climbed again (run 18), so
``flow/pnr.sh`` routes with router1, which is slower but has finished every
congested design we gave it. A run that does not finish within ``PNR_TIMEOUT``
(14,400 s by default) counts as failed, and ``flow/timing.py`` then names
the time-out and the router's last progress figure. ``pnr-seeds`` runs the
four seeds side by side. To see where a design congests, the same
nextpnr command with ``--router2-heatmap PREFIX`` writes a heat map per
router2 iteration, and ``flow/congestion.py`` draws one and sums it over
blocks of 8 × 8 tiles.

Timing closure
--------------

``flow/timing.py`` reads the Fmax of each clock from the report and the
timing section that nextpnr prints after routing, and fails the run when any
of these is true:

- a clock misses its target,
- a clock has the target of 12 MHz, which is what nextpnr checks a clock
  without a constraint against,
- nextpnr reports a hold (min-delay) violation,
- nextpnr ended with an error, for example a ``FREQUENCY NET`` on a net that
  does not exist,
- the log has no timing section after routing, a clock has no figure there,
  or a line about hold cannot be read.

nextpnr prints its hold section only when there is a violation, so the hold
count is zero only when the post-route timing section is there in full
(``tests/flow/test_timing_report.py`` shows each case failing).

We never pass ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. The
external clocks have ``FREQUENCY PORT`` lines in the LPF, and nextpnr derives
the PLL, edge clock and divided clock targets from them. nextpnr reports the
worst path between each pair of clocks but checks none of them against a
target, and it has no working false path. ``timing.md`` therefore lists the
routed delay of the worst path of every crossing beside the period of the
faster clock, which bounds a Gray-coded pointer. ``make crossings``
(``flow/crossings.py``) then checks every crossing of the routed design
against the crossing list of the clock plan, with its synchronizer and
bound. Paths to pads are not timed by nextpnr either, so ``make dq-enable``
(``flow/dq_enable.py``) adds up the SDRAM DQ output enable from the routed
SDF and the database's PADDT to PAD, and checks it against the bound of the
interface timing budgets (SDRAM section); ``make dq-enable-seeds`` runs it on
every seed of a release.

nextpnr gives one path a clock, so ``flow/endpoints.py`` times the SDF that
nextpnr writes again, from the global buffer of a clock to every setup check
of its flops, and lists the ten worst endpoints and the worst endpoint of
each of the ten worst units (``--under`` keeps one unit, ``--ideal`` serves
an out-of-context SDF, which has no clock wires). On the four seeds of the
release 2.0 run its worst figure equalled nextpnr's on three and came out
0.5 ns longer on the fourth, so it can be pessimistic. It is a listing for
the run records, and ``timing.py`` still judges the run.

nextpnr prints hold violations only when there are some, and never prints a
worst hold slack. The run records therefore give the number of hold
violations per clock, which must be zero, and no hold slack figure.

A release needs ``pnr-seeds`` to meet every clock on the committed seed and
on at least one of the other three. All four are reported in ``seeds.md``.

Cache
-----

``flow/stage.py`` runs each stage in ``build/flow/<stage>/<hash>/``, where the
hash covers the stage name, the command line, the version of each tool it
calls and the content of every input file. A stage whose folder already has
its ``ok`` marker is not run again, so file dates never matter and switching
branches back and forth reuses earlier results. ``build/flow/<stage>/last``
points at the latest run of a stage, failed or not, and its ``log`` holds the
tool output. ``make clean`` removes ``build/flow``.

Testbench hook
--------------

``tests/tests.mk`` is included when it exists. It must define the targets
``sim-short`` (unit and short top-level testbenches, run by CI) and
``sim-release`` (full-length runs and the release checks of the
testbenches). Without it ``make lint`` still works, and ``sim-short`` fails.

CI
--

``.ci/run`` installs make and pytest, checks that Verilator, Icarus, Yosys,
nextpnr-ecp5, ecppack and the Trellis database are present, and runs
``make test``. That runs ``lint``, ``pins``, ``pytest``, ``sim-short``,
``synth``, ``pack`` and ``mutation`` one after another, carries on past a
failure, and ends with a line such as ``checks: 7 passed, 0 failed``. It aims
at 20 minutes. One run from a fresh clone took 31 minutes while four
place-and-route runs and other simulations shared the machine, most of it in
the top-level testbenches, with synthesis about 4 minutes and the planted-bug
check about 1 minute. Full place and route is not part of CI.

Planted bugs
------------

``tests/mutation/mutants.tsv`` lists the mutants (id, file, line, operator,
original line, mutated line, the make targets that must fail, and a status).
The targets are the fastest checks that cover the line: ``pins`` for the LPF,
and the three ``chest_fft`` unit testbenches with their vector files for the
transform, which compare every output word with the bit-exact model.
``tests/mutation/draw.py --seed S --count N --check TARGET FILE...`` adds rows
by drawing lines at random and picking one of the operators that applies to
each line:

.. list-table::
   :header-rows: 1

   * - Files
     - Operators
   * - SystemVerilog
     - ``invert-condition``, ``swap-operator``, ``off-by-one``,
       ``drop-statement``
   * - LPF
     - ``io-type``, ``frequency``, ``remove-pin``, ``move-pin``

A drawn SystemVerilog mutant that Verilator cannot elaborate does not build
and is drawn again. Rows are only ever added. A row leaves the table when its
line is gone (``draw.py --prune``), and a mutant shown to be equivalent stays
with the status ``equivalent: reason`` while another is drawn.

``make mutation`` (``tests/mutation/run.py``) first runs each named check on a
clean copy of the tracked files, which must pass. It then applies each mutant
to its own copy under ``build/flow/mutation/`` and runs its check there. It
fails when a mutant survives, when fewer than three mutants are caught, or
when no mutant in the constraints or flow scripts is caught. A mutant whose
line has moved is found by its text, and one whose line is gone is reported
and not counted.

Run records
-----------

Each place-and-route run that decided something has a folder under ``runs/``
with a short record (``README.md``), report excerpts and the placement
picture. Logs, netlists and bitstreams stay in ``build/``.
