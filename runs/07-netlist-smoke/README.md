# 07: netlist smoke test

`make netlist-smoke` used to run the synthesized `chest_core` through
`tb_chest_core` and get zero for every trace value and output word. The
synthesized logic was not at fault, and neither was the bitstream. yosys
0.69 ships `DP16KD` in `ecp5/cells_sim.v` as a blackbox with no body, so
under Verilator every block RAM output was an undriven net that read zero.
`chest_core` keeps its pilot and coefficient tables, its FIFOs, the corner
turn and the tap buffers in 84 `DP16KD`, so `ls_sep` multiplied every sample
by a zero pilot and nothing but zeros reached the trace tap or the output.

## How it was found

We started with `chest_fft` alone, synthesized with the options of
`flow/synth.tcl` and run through its own testbench. Its netlist has no block
RAM (3,492 `TRELLIS_FF`, 1,895 `LUT4`, 414 `CCU2C`, 6 `MULT18X18D`, 2
`TRELLIS_DPR16X4`), and all three transforms were bit-exact against yosys'
models at the first try. That cleared the flip-flop, LUT, carry, multiplier
and distributed RAM models and the reset handling, and left the block RAM.
The cell list of the `chest_core` netlist then showed 84 `DP16KD` (40 of 18
bits, 32 of 9 bits and 12 in the 36-bit form), and `cells_sim.v` showed the
empty cell.

The other suspects were checked on the way. `synth_ecp5` maps our products
onto `MULT18X18D` without the cell's registers, and the project's model stops
the run on any registered mode. `TRELLIS_FF` starts at its set or reset
value, as the device does after configuration. The clock gates are a wire in
the netlist and the divider is plain flops.

## Fix

Nothing changed in the RTL or in `flow/synth.tcl`. The simulation got what
it lacked:

- `tests/sim/netlist_dp16kd.sv` models `DP16KD` for port widths 1 to 18 and
  the 36-bit form that yosys builds from the cell, with byte enables, chip
  selects, write modes, resets, the output register and `INITVAL`. It stops
  on a width or mode it does not model.
- `tests/sim/netlist_cells.v` takes yosys' cell models without the stub.
- The old target synthesized `chest_core` alone with a plain `synth_ecp5`
  (flattened, wide LUTs). `netlist-smoke` now takes the `chest_core` module
  out of the `proto_top` netlist of `make synth`, so the netlist under test
  is the one the bitstream is built from. `netlist-top` writes that whole
  netlist out as Verilog.
- The `IDDRX1F` and `ODDRX1F` models in `rtl/sim` accept the `GSR`
  parameter that yosys sets on these cells.
- Under `NETLIST`, `tb_chest_core` and `tb_top` read the threshold loop
  figure from the `loop_worst` port of `chest_core`, which survives
  synthesis. `tb_top` leaves out its lane report and the `core_clk`
  first-cycle case, whose paths into generate blocks and `host_cmd` are not
  in the netlist.

## Results

The `chest_core` and `proto_top` netlists came from synthesis stage
`777255ff82b40f14`, the RTL of commit `afd94c3` unchanged in the working
tree, and were run from commit `ff2c02f` with `TB=build/tb-netlist`.
`netlist-fft` and `netlist-top` were run again from the working tree of
commit `de3f537` on synthesis stage `5d0098986df88c60`, which holds the RTL
of commit `5a05d23` (a change to `rtl/link` only) and the same `chest_core`
netlist byte for byte. `netlist-dp16kd` was run from `c994845`. Build times were taken on a machine loaded well past its 15 cores
by other runs.

| Run | Cell models | Result | Simulated | Wall time, build and run |
|---|---|---|---|---|
| `make netlist-dp16kd` | ours | 8 passed, 200,000 cycles a mode | 2 ms | 22 s build, 0.3 s run |
| `make netlist-fft` (bx, ifft, fft) | ours | each 3 passed, bit-exact | 70, 140, 140 µs | 2 min 9 s for the three |
| `make netlist-smoke` | ours | 8 passed, one slot bit-exact, trace bit-exact, loop worst 233 cycles | 2 ms | 26 min build, 68 s run |
| `make netlist-stub` | yosys' stub | fails as it must: 49,280 of 49,282 output words and all 98,304 trace values differ, every sample word zero | 2 ms | 18 min build, 50 s run |
| `make netlist-top` | ours | 5 passed, both slots bit-exact at the output pins, loop worst 228 cycles | 5 ms | 39 min build, 357 s run |
| `make netlist-top` again, RTL of `5a05d23` | ours | 5 passed, both slots bit-exact at the output pins, loop worst 228 cycles | 5 ms | 30 min build, 312 s run |
| `netlist-top` binary against a model output with one bit changed | ours | fails, slot 0 bad, slot 1 good | 5 ms | 314 s |
| `netlist-fft-ifft` binary against the vectors of the forward transform | ours | fails, 3,072 outputs differ | 140 µs | 0.2 s |

From the `chest_core` run:

```
threshold loop worst 233 cycles
1 slots, 49282 output words of 49282, 98304 trace values, 114432 cycles
8 passed, 0 failed
- Verilator: $finish at 2ms; walltime 67.686 s; speed 35.503 us/s
```

From the `proto_top` run, where slot 0 starts at the input pins after the
host has loaded the tables (0.91 ms) and each slot leaves the output pins
as 386 blocks:

```
           912588000: host set-up done, 18 responses
          3096461802: slot 0 GOOD, 16 groups
          5096481798: slot 1 GOOD, 16 groups
slots sent 2: 2 good, 0 dropped, 0 missing, 0 bad; input link CRC 0, frame 0
sink: 772 blocks, 0 faults, 0 overruns; source: 0 trainings, 0 resyncs
- Verilator: $finish at 5ms; walltime 356.827 s; speed 15.129 us/s
```

`netlist-dp16kd` drives each mode of the model (widths 18, 9, 4, 2, 1 and
36, the three write modes, chip selects, the output register) with random
reads and writes on both ports and compares every read with a plain array.
Copies of the model with a fault planted in the write-through path or with
the halves of the 36-bit read swapped failed it (about half and nearly all
reads of the affected lanes differ). A copy that swaps the two 9-bit halves
of a word passed, because a port that reads at the width it writes cannot
see where a field sits in the word.

The stub run used synthesis stage `5d0098986df88c60` (commit `5a05d23`,
which changed only `rtl/link`), and its `chest_core` netlist is byte for
byte the one of the passing run. Each netlist target was seen to fail on a
bad input: `netlist-smoke` on the cause itself (the stub run), `netlist-top`
on one changed bit of the expected words, and `netlist-fft` on the vectors
of another transform.

## Not checked

The model follows the pin and address conventions that yosys' block RAM
mapping assumes (9-bit data on `DI[8:0]`, the 9-bit address on `AD[13:3]`,
the 36-bit word as two 18-bit halves, and where a narrow field sits in an
18-bit word). That the device agrees is taken from the cell description and
is not tested here, so a mistake shared by the mapping and the model would
not show. It would matter for initialized contents and for ports of
different widths, neither of which the present netlist has.

These are zero-delay runs of the synthesized netlist, before nextpnr packs
and places it, with no timing. `GSR` and `PUR` are not modelled, and a read
of a word that the other port writes in the same cycle returns the old word.
The reset port checks of `tests/sim/reset_assertions.sv` bind to RTL module
names, which the netlist renames, so they are not part of the netlist runs.
Only the plain scenario was run on the `proto_top` netlist, with two slots
and no faults, resets or stalls.
