Written by `python3 -m model.report`. Do not edit by hand.

# Model accuracy

Run at commit 07e74735041a, 3 slots per point, maximum supported path delay 5.00 us, mean input power 15 dB below full scale.

## NMSE

NMSE of the eight output beams per layer against the true beams they name, over every subcarrier. The float limit is the larger of -(SNR + 4 dB) and -24 dB. Class lists the noise classes of the bit-exact groups, which must all be the class that the SNR falls in.

| Profile | SNR (dB) | Float (dB) | Bit-exact (dB) | Difference (dB) | Float limit (dB) | Class | Result |
|---|---|---|---|---|---|---|---|
| single | -5 | -9.18 | -9.18 | +0.00 | 1.0 | 3 | pass |
| single | 0 | -13.18 | -13.19 | -0.00 | -4.0 | 3 | pass |
| single | 5 | -16.53 | -16.53 | -0.00 | -9.0 | 2 | pass |
| single | 10 | -20.46 | -20.46 | +0.00 | -14.0 | 2 | pass |
| single | 15 | -23.96 | -23.96 | +0.00 | -19.0 | 1 | pass |
| single | 20 | -27.75 | -27.74 | +0.01 | -24.0 | 1 | pass |
| single | 25 | -31.22 | -31.22 | +0.00 | -24.0 | 0 | pass |
| single | 30 | -34.92 | -34.91 | +0.01 | -24.0 | 0 | pass |
| short | -5 | -8.45 | -8.45 | +0.00 | 1.0 | 3 | pass |
| short | 0 | -11.87 | -11.87 | +0.00 | -4.0 | 3 | pass |
| short | 5 | -15.48 | -15.48 | +0.00 | -9.0 | 2 | pass |
| short | 10 | -18.54 | -18.55 | -0.00 | -14.0 | 2 | pass |
| short | 15 | -21.84 | -21.84 | +0.00 | -19.0 | 1 | pass |
| short | 20 | -25.06 | -25.06 | +0.01 | -24.0 | 1 | pass |
| short | 25 | -27.85 | -27.85 | +0.00 | -24.0 | 0 | pass |
| short | 30 | -30.02 | -30.02 | +0.00 | -24.0 | 0 | pass |
| medium | -5 | -7.63 | -7.63 | -0.00 | 1.0 | 3 | pass |
| medium | 0 | -10.89 | -10.89 | +0.00 | -4.0 | 3 | pass |
| medium | 5 | -14.38 | -14.38 | -0.00 | -9.0 | 2 | pass |
| medium | 10 | -17.83 | -17.83 | +0.00 | -14.0 | 2 | pass |
| medium | 15 | -21.15 | -21.15 | +0.00 | -19.0 | 1 | pass |
| medium | 20 | -24.88 | -24.88 | -0.00 | -24.0 | 1 | pass |
| medium | 25 | -28.28 | -28.27 | +0.00 | -24.0 | 0 | pass |
| medium | 30 | -30.63 | -30.63 | +0.00 | -24.0 | 0 | pass |
| long | -5 | -7.67 | -7.67 | -0.00 | 1.0 | 3 | pass |
| long | 0 | -10.97 | -10.97 | +0.00 | -4.0 | 3 | pass |
| long | 5 | -14.17 | -14.17 | +0.00 | -9.0 | 2 | pass |
| long | 10 | -17.27 | -17.27 | -0.00 | -14.0 | 2 | pass |
| long | 15 | -20.87 | -20.87 | -0.00 | -19.0 | 1 | pass |
| long | 20 | -24.77 | -24.77 | +0.00 | -24.0 | 1 | pass |
| long | 25 | -28.49 | -28.49 | -0.00 | -24.0 | 0 | pass |
| long | 30 | -31.49 | -31.49 | +0.00 | -24.0 | 0 | pass |
| edge | -5 | -7.43 | -7.43 | +0.00 | 1.0 | 3 | pass |
| edge | 0 | -10.54 | -10.54 | -0.00 | -4.0 | 3 | pass |
| edge | 5 | -14.01 | -14.01 | -0.00 | -9.0 | 2 | pass |
| edge | 10 | -17.38 | -17.38 | -0.00 | -14.0 | 2 | pass |
| edge | 15 | -20.99 | -20.99 | -0.00 | -19.0 | 1 | pass |
| edge | 20 | -24.73 | -24.73 | +0.00 | -24.0 | 1 | pass |
| edge | 25 | -27.59 | -27.59 | -0.00 | -24.0 | 0 | pass |
| edge | 30 | -30.46 | -30.45 | +0.01 | -24.0 | 0 | pass |

## Noise estimate bias

Mean bit-exact noise estimate over the true tap noise power, per group, in dB. The bound allows 0.5 dB of estimator error plus the leakage of the strongest path, taken as SNR - 29 dB against the noise in the vectors that the estimator uses.

| SNR (dB) | Lowest (dB) | Highest (dB) | Worst profile | Bound (dB) | Result |
|---|---|---|---|---|---|
| -5 | -0.01 | +0.04 | long | -0.5 to +0.5 | pass |
| 0 | +0.00 | +0.12 | medium | -0.5 to +0.5 | pass |
| 5 | +0.05 | +0.17 | short | -0.5 to +0.5 | pass |
| 10 | +0.14 | +0.28 | medium | -0.5 to +0.6 | pass |
| 15 | +0.27 | +0.37 | short | -0.5 to +0.7 | pass |
| 20 | +0.52 | +0.77 | short | -0.5 to +1.0 | pass |
| 25 | +1.03 | +1.39 | short | -0.5 to +2.0 | pass |
| 30 | +1.36 | +2.44 | short | -0.5 to +4.0 | pass |

## Crosstalk

Layer 0 alone carries a path at 2.0 us and one at 4.9 us with no noise. The table gives the mean output power of layers 1 to 3 against the mean error power per output sample of layer 0 for the same channel at 30 dB SNR.

| Model | Crosstalk power (dB LSB^2) | Noise floor at 30 dB (dB LSB^2) | Result |
|---|---|---|---|
| bit-exact | none (exactly zero) | 34.4 | pass |
| float | none (exactly zero) | 34.4 | pass |

## Saturation and headroom

The strongest input of the set is profile single at 30 dB, with one path on the beam and tap grid. Peaks are the largest I or Q magnitude seen at the stage output, against its full scale.

| Stage | Saturations, strongest point | Saturations, whole set | Peak, strongest point | Full scale |
|---|---|---|---|---|
| input | 0 | 0 | 6333 | 32767 |
| ls | 0 | 0 | 6367 | 32767 |
| bx | 0 | 0 | 23511 | 131071 |
| ifft | 0 | 0 | 34111 | 131071 |
| fft | 0 | 0 | 23465 | 131071 |
| ff | 0 | 0 | 6337 | 32767 |

## Result

Every point passes.
