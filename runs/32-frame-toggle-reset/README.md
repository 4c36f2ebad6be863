# 32: the input link's frame toggle across soft resets

With the reset of `frame_toggle` taken out of `ingress_deframe` (its line
in the reset branch left as an empty statement), the toggle keeps its value
through a reset of the input link, and nothing in the CI set of `342ffd9`
fails. On such a copy of `c072fa0`, whose CI set is that one plus the new
scenario, every test of `make test` but the new scenario passes.

The core side counts a change of the toggle only while the input link
runs, and a link reset shows as not running before the toggles cross. In a
two-state run the kept value therefore shows at the pins when the core
side's copy of the toggles is reset while the toggle stands at 1. An
estimator soft reset does that. After it the core side starts at 0, sees
the toggle at 1 and counts a frame pattern error that did not happen, which
a host reads at 0012.

`frame_error_link_rx_core_reset` (committed in `c072fa0`, in CI) drives
that case at the pins. The far end holds the frame pair low for 20 ns in
mid-slot, the host writes control bit 9 (input link soft reset) 200 µs later
and control bit 8 (estimator soft reset) 400 µs after that, and the frame
error count read over the host port before and after must move by exactly
one. An estimator reset straight after the error, with no input link reset
between, was run as well (`frame_error_core_reset`), and it shows that the
unchanged RTL counts the error again, because the core side's running flag
crosses with one stage fewer than the toggles. That is listed as a known
issue, and the scenario stays in the release set as a failing run.

The runs of the table ran on 2026-12-24 from 15:01 UTC, each in a clean
clone of `c072fa0`, the mutated copy with only the line changed.

| Run | RTL | Frame count at 0012 | Result |
|---|---|---|---|
| `top-link-frame_error_link_rx_core_reset` | `c072fa0` | 0 to 1 | 13 passed, 0 failed |
| `top-link-frame_error_link_rx_core_reset` | `c072fa0`, toggle reset removed | 0 to 2 | 12 passed, 1 failed |
| `top-link-frame_error_core_reset` | `c072fa0` | 0 to 2 | 12 passed, 1 failed |
| `make test` (what CI runs) | `c072fa0`, toggle reset removed | 0 to 2 | 6 of 7 checks, `sim-short` failed: unit runs 25 of 25, short scenarios 8 of 9, only the new one failing |

```
input link registers 00000033 00000000 00000001 00000001 00000000
slots sent 8: 7 good, 0 dropped, 1 missing, 0 bad; input link CRC 0, frame 1
13 passed, 0 failed
```

On the mutated copy and, for `frame_error_core_reset`, on the clean one:

```
FAIL input link frame moved by 2 (00000000 to 00000002), expected 1
```

In a development run of `frame_error_core_reset` on `342ffd9`, with
monitors added to the testbench, the estimator's reset asserted at
4,616.47 µs with the frame toggle at 1 on the link side, and the count
stepped to 2 at 4,616.91 µs with the core side's running flag high. In
every run slot 1 is missing, cut by the frame error, and the other seven
slots equal the model.

The four-state run (`make xcheck`, in the release set, not in CI) sees the
fault. It ran on a copy of `342ffd9` with only that line of RTL changed,
from 14:48 UTC for 52 minutes. Icarus starts the toggle unknown, it never
becomes known, and the input link did not come up in 200,000 core cycles:

```
traffic: 0 samples and 0 slots into chest_core, 0 slots out, 0 output blocks at the sink, 0 sink faults; SDRAM model 0 errors, 0 writes
FAIL no slot reached chest_core
FAIL 0 slots out of chest_core and 0 at the sink, expected 1
9 passed, 2 failed
```

The same RTL without the change passes it (run 31, on `484434c`, whose RTL
`342ffd9` keeps).

The scenario has one frame error, so it sees a toggle that the input
link's reset leaves alone only because the toggle starts at 0, as Verilator
starts it here and as the device's flip-flops are after configuration. A
toggle that started at 1 would be back at 0 when the input link's reset
came, and the scenario would pass.

`.ci/run` passed 7 of 7 in clean clones of `d9cf1c4` (20 min 33 s, beside
the four-state run for its first 14 minutes) and of `e3b5caa` (20 min
57 s, on an otherwise idle machine, from 15:49 UTC). In the second, the
short scenarios ended at 16:03:55 with `top_reset-link-tx`, and the new
scenario had ended at 16:03:40.

Not run: the CRC error, sequence gap, overflow and training failure
counts across an estimator reset, which take the same path, the resets of
the other event toggles, and the coverage measurement with
`frame_error_core_reset` listed as a known failure.
