# 32: the input link's frame toggle across soft resets

With the reset of `frame_toggle` taken out of `ingress_deframe` (its line
in the reset branch left as an empty statement), every check of `make test`
on `342ffd9` still passed. The toggle then keeps its value through a reset
of the input link. The core side counts a change of the toggle only while
the input link runs, and a link reset shows as not running before the
toggles cross, so the kept value shows at no port until the core side's copy
of the toggles is reset while the toggle stands at 1. An estimator soft
reset does that. After it the core side starts at 0, sees the toggle at 1
and counts a frame pattern error that did not happen, which a host reads at
0012.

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

All runs on 2026-12-24 from 15:01 UTC, each in a clean clone of `c072fa0`,
the mutated copy with only the line changed.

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

In a development run of `frame_error_core_reset` with monitors added to
the testbench, the estimator's reset asserted at 4,616.47 µs with the
frame toggle at 1 on the link side, and the count stepped to 2 at
4,616.91 µs with the core side's running flag high. In every run slot 1
is missing, cut by the frame error, and the other seven slots equal the
model.

Not run: the CRC error, sequence gap, overflow and training failure
counts across an estimator reset, which take the same path, and the
coverage measurement with `frame_error_core_reset` listed as a known
failure.
