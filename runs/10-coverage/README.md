# 10: line coverage of the RTL

Line coverage of `rtl/` less `rtl/sim/` over the CI set, the release
scenarios and the directed tests, merged, is 99.0 % (2,596 of 2,621 line
points on `f63f328`, 2,603 of 2,628 on `61c5930`), against the limit of
90 %. The method and the exclusions are described in the Coverage section of
the testbench notes. This record keeps the runs and what they found.

## First measurement

Every run was made in a clean export of commit `f63f328`
(`git archive f63f328`), in `build/tb-cov`, on a shared machine whose load
stayed between 20 and 41 on 15 cores.

```
make coverage-ci TB_BUILD_JOBS=1 COV_JOBS=1
make coverage-release TB_BUILD_JOBS=3 COV_JOBS=3
make coverage-directed TB_BUILD_JOBS=1 COV_JOBS=1
make top-cov_core_reset_output TB=build/tb-cov    (with the coverage variables of coverage.mk)
make coverage-check
make coverage-check-no-units
make coverage-check-no-top
```

Three test files were newer than the export and were copied into it before
their runs: `tests/unit/host_directed.py` and `tests/unit/tb_ls_round.sv` of
commit `8ce3cf0`, and `tests/top/scenarios/cov_core_reset_output.txt`, whose
comment was reworded in `8d34f1d`. The report was made with
`tests/coverage/report.py` and `tests/mk/coverage.mk` of `8d34f1d`. The RTL
has changed since the measured commit in `5a05d23` (`egress_framer.sv` and
`link_rx.sv`), so line numbers below are those of `f63f328`.

| Set | Runs | Result | Wall time |
|---|---|---|---|
| CI (`sim-short` and the host port testbench) | 20 | all pass | 29 min 43 s, one job |
| release (every other top-level scenario and link case) | 40 | all pass, `clock-centred` included | 87 min 31 s, three jobs |
| directed (`tb_ls_round`, `host_directed`) | 2 | 4,056 and 7 checks pass | 22 s |
| `cov_core_reset_output` | 1 | pass, 10 checks | 7 min 48 s |

The planted-fault run of the credit tests and `tb-domain-slow` stop on a
failure by design, so they write no data and are not in the set.

## Results

| Run set | Runs | Coverage | Unhit | Check |
|---|---|---|---|---|
| everything | 63 | 99.0 % | 25 | passes |
| without the directed tests | 61 | 97.9 % | 55 | passes |
| without `cov_core_reset_output` | 62 | 98.9 % | 28 | passes |
| without the unit testbenches and the host port testbench | 48 | 96.8 % | 83 | passes |
| without the top-level runs | 17 | 74.6 % | 665 | fails |

```
runs counted: 63 of 63
coverage: 99.0 % of 2621 line points in rtl/ less rtl/sim, 25 unhit, 41 excluded, limit 90 %
coverage: passed

runs counted: 17 of 17
coverage: 74.6 % of 2621 line points in rtl/ less rtl/sim, 665 unhit, 41 excluded, limit 90 %
coverage: FAILED
```

Leaving out the unit testbenches costs only 2.2 points, because the top-level
runs build every file and reach most of the same lines. The check is
therefore shown failing on the set without the top-level runs, which leaves
out the links, the clocking and `proto_top`.

The check was also seen to fail on these bad inputs: a run label with no data
file, an exclusion whose source text is not found and an exclusion line that
does not parse, `verilator_coverage` missing from `PATH`, and a set that
builds no top-level run at all, before every data file of the folder counted
(then the host, link and top files were reported as having processes but no
line points).

## Rerun on the latest RTL

The whole measurement was run again as one command in a clean export of
commit `61c5930`, whose RTL is that of `5a05d23` and has not changed since.

```
make coverage TB_BUILD_JOBS=1 COV_JOBS=3 TB_JOBS=3      (61 min 3 s)
make coverage-check-no-top
make coverage-check-no-units
```

`sim-short` of that commit also takes `clock-centred` and `phase_1250_skew`,
so the CI set has 22 runs and the release set 39. Every run passed.

| Run set | `f63f328` | `61c5930` |
|---|---|---|
| everything | 99.0 %, 2,596 of 2,621 | 99.0 %, 2,603 of 2,628 |
| without the unit testbenches and the host port testbench | 96.8 %, 83 unhit | 96.8 %, 83 unhit |
| without the top-level runs | 74.6 %, 665 unhit, fails | 74.4 %, 672 unhit, fails |

The seven new points are in `egress_framer.sv` and are all hit. The 25
unhit lines are the same, at the same line numbers.

## Directed tests

Without the two directed tests the merged figure is 97.9 %. We wrote them
from the interface specification for what the other sets never reached.

| Test | What it does | Lines it adds |
|---|---|---|
| `tb_ls_round.sv` | `rnd` and `sat` of the least-squares rounding (33 to 16 bits, shift 15) and of the filter input clip (18 to 17 bits) at the range edges and on 2,000 random words. The full-scale product 2^31 of `y = p = -1 - 1j` is the positive saturation that no channel of the model reaches. | `ls_round.sv` 29 |
| `host_directed.py` | On `tb_host`: a carrier ending in the preamble, RX_ER in the preamble, a bad first byte, a command frame of kind `52`, one of zero commands, one whose command list runs past its payload, register addresses past 16 bits, a write of the ID and of an unmapped register, reads of the link, training, pair and trace registers, a long SDRAM read cut by an SDRAM domain reset, and a frame dropped after 65,535 cycles without a response slot, which must leave `thr_factor` unchanged and count one dropped response. | `host_cmd.sv` 220-221, 231-233, 264-266, 336-337, 375-378; `mac_rx.sv` 95, 108-109; `reg_file.sv` 164, 184-194 |
| `cov_core_reset_output.txt` | three `core_clk` resets, 40 µs later in the slot each time, judged on the output link | `ingress_deframe.sv` 197-199 |

Each directed test was seen to fail on a planted fault in a copy of the RTL.
`tb_ls_round` fails 4 checks when `>` becomes `>=` in the positive clamp of
`ls_round`. `host_directed.py` fails 2 checks (the kind-`52` frame is
answered, and the opcode counter reads 1) when `host_cmd` stops checking the
kind byte.

`cov_core_reset_output` was meant to restart the output store while a block
is on the line (`egress_framer.sv` 290-292). It passes, but none of its
three resets cut a block, because the far-end sink saw no fault. Instead the
first reset came while the input link was checking a block, which reached
the no-room path of `ingress_deframe`. That path toggles the FIFO overflow
event, so the input link status register counts a core reset there as a FIFO
overflow, although the simulation check beside it treats a store held in
reset as no overflow. We have not changed the RTL.

## Not checked

Only line and branch points are counted. Toggle and expression coverage
were not measured, and the functions of the four packages (the CRC functions
of `crc_pkg` and `host_pkg` among them) have no points under Verilator, so
they are outside the figure. The directed tests are in
`tests/mk/coverage.mk` only and are not yet part of `unit-tests`.
`top-full`, `core-full`, the netlist and the four-state runs are outside the
set.
