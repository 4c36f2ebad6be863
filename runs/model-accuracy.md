Written by `python3 -m model.report`. Do not edit by hand.

# Model accuracy

Run at commit c9319de84b42, 3 slots per point, maximum supported path delay 5.00 us, mean input power 15 dB below full scale.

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

## Tap window

Each channel with the window fitted to its delay span, 2 taps either side, in both data modes. With the mode off the output samples must equal those of the reset window (release 1.0), and in both modes the bit-exact NMSE must be within 0.5 dB of floating point. The float NMSE with the mode on has no limit.

| Profile | SNR (dB) | Window (start, length) | Off, float (dB) | Off, bit-exact (dB) | On, float (dB) | On, bit-exact (dB) | On, difference (dB) | Off equals 1.0 | Result |
|---|---|---|---|---|---|---|---|---|---|
| single | -5 | 0, 5 | -9.18 | -9.18 | -11.78 | -11.78 | +0.00 | yes | pass |
| single | 0 | 0, 5 | -13.18 | -13.19 | -13.27 | -13.27 | -0.00 | yes | pass |
| single | 5 | 0, 5 | -16.53 | -16.53 | -13.98 | -13.98 | +0.00 | yes | pass |
| single | 10 | 0, 5 | -20.46 | -20.46 | -14.39 | -14.39 | +0.00 | yes | pass |
| single | 15 | 0, 5 | -23.96 | -23.96 | -14.50 | -14.50 | +0.00 | yes | pass |
| single | 20 | 0, 5 | -27.75 | -27.74 | -14.54 | -14.54 | +0.00 | yes | pass |
| single | 25 | 0, 5 | -31.22 | -31.22 | -14.54 | -14.54 | +0.00 | yes | pass |
| single | 30 | 0, 5 | -34.92 | -34.91 | -14.54 | -14.54 | +0.00 | yes | pass |
| short | -5 | 62, 9 | -8.45 | -8.45 | -10.59 | -10.59 | -0.00 | yes | pass |
| short | 0 | 62, 9 | -11.87 | -11.87 | -12.88 | -12.88 | +0.00 | yes | pass |
| short | 5 | 62, 9 | -15.48 | -15.48 | -15.55 | -15.55 | +0.00 | yes | pass |
| short | 10 | 62, 9 | -18.54 | -18.55 | -16.82 | -16.81 | +0.00 | yes | pass |
| short | 15 | 62, 9 | -21.84 | -21.84 | -16.76 | -16.76 | +0.00 | yes | pass |
| short | 20 | 62, 9 | -25.06 | -25.06 | -17.23 | -17.22 | +0.00 | yes | pass |
| short | 25 | 62, 9 | -27.85 | -27.85 | -17.03 | -17.03 | +0.00 | yes | pass |
| short | 30 | 62, 9 | -30.02 | -30.02 | -17.21 | -17.21 | +0.00 | yes | pass |
| medium | -5 | 62, 23 | -7.63 | -7.63 | -8.47 | -8.47 | -0.00 | yes | pass |
| medium | 0 | 62, 23 | -10.89 | -10.89 | -11.25 | -11.25 | -0.00 | yes | pass |
| medium | 5 | 62, 23 | -14.38 | -14.38 | -14.45 | -14.45 | -0.00 | yes | pass |
| medium | 10 | 62, 23 | -17.83 | -17.83 | -16.80 | -16.80 | +0.00 | yes | pass |
| medium | 15 | 62, 23 | -21.15 | -21.15 | -17.98 | -17.98 | +0.00 | yes | pass |
| medium | 20 | 62, 23 | -24.88 | -24.88 | -18.87 | -18.87 | +0.00 | yes | pass |
| medium | 25 | 62, 23 | -28.28 | -28.27 | -18.79 | -18.79 | -0.00 | yes | pass |
| medium | 30 | 62, 23 | -30.63 | -30.63 | -18.95 | -18.95 | +0.00 | yes | pass |
| long | -5 | 62, 35 | -7.67 | -7.67 | -8.00 | -8.00 | -0.00 | yes | pass |
| long | 0 | 62, 35 | -10.97 | -10.97 | -11.08 | -11.08 | +0.00 | yes | pass |
| long | 5 | 62, 35 | -14.17 | -14.17 | -14.06 | -14.06 | +0.00 | yes | pass |
| long | 10 | 62, 35 | -17.27 | -17.27 | -16.50 | -16.50 | -0.00 | yes | pass |
| long | 15 | 62, 35 | -20.87 | -20.87 | -18.47 | -18.47 | -0.00 | yes | pass |
| long | 20 | 62, 35 | -24.77 | -24.77 | -19.24 | -19.24 | -0.00 | yes | pass |
| long | 25 | 62, 35 | -28.49 | -28.49 | -19.71 | -19.71 | +0.00 | yes | pass |
| long | 30 | 62, 35 | -31.49 | -31.49 | -19.89 | -19.89 | +0.00 | yes | pass |
| edge | -5 | 62, 44 | -7.43 | -7.43 | -7.53 | -7.52 | +0.00 | yes | pass |
| edge | 0 | 62, 44 | -10.54 | -10.54 | -10.52 | -10.52 | -0.00 | yes | pass |
| edge | 5 | 62, 44 | -14.01 | -14.01 | -13.75 | -13.75 | -0.00 | yes | pass |
| edge | 10 | 62, 44 | -17.38 | -17.38 | -16.42 | -16.42 | -0.00 | yes | pass |
| edge | 15 | 62, 44 | -20.99 | -20.99 | -18.14 | -18.14 | -0.00 | yes | pass |
| edge | 20 | 62, 44 | -24.73 | -24.73 | -19.40 | -19.40 | -0.00 | yes | pass |
| edge | 25 | 62, 44 | -27.59 | -27.59 | -19.07 | -19.07 | +0.00 | yes | pass |
| edge | 30 | 62, 44 | -30.46 | -30.45 | -19.72 | -19.72 | -0.00 | yes | pass |

## Delay-spread figure

Figures of every selected beam, with the data mode off. Float, same taps is the largest distance of the bit-exact figure from the float figure of the same kept taps, which must be within 2 LSB (1/512 tap). Float model is the mean distance from the floating-point model's own figure, which keeps its own taps. Strongest is the mean error, in taps, of the beam of each layer with the most noiseless power against the RMS delay spread of that beam's paths, and RMS is the RMS error of every beam with a figure. Empty counts the beams with no kept tap, which carry the reserved code.

### Reset window (start 58, length 64)

| Profile | SNR (dB) | Float, same taps (LSB) | Float model (taps) | Strongest (taps) | RMS, all beams (taps) | Empty | Result |
|---|---|---|---|---|---|---|---|
| single | -5 | 0.55 | 0.027 | +3.97 | 11.61 | 55 of 1536 | pass |
| single | 0 | 0.51 | 0.046 | +4.04 | 11.08 | 35 of 1536 | pass |
| single | 5 | 0.52 | 0.016 | +4.39 | 8.86 | 28 of 1536 | pass |
| single | 10 | 0.51 | 0.091 | +4.74 | 6.76 | 40 of 1536 | pass |
| single | 15 | 0.51 | 0.039 | +4.75 | 6.07 | 49 of 1536 | pass |
| single | 20 | 0.51 | 0.109 | +4.68 | 5.67 | 63 of 1536 | pass |
| single | 25 | 0.51 | 0.071 | +4.66 | 5.02 | 123 of 1536 | pass |
| single | 30 | 0.51 | 0.104 | +4.66 | 4.84 | 178 of 1536 | pass |
| short | -5 | 0.52 | 0.011 | +4.13 | 10.48 | 39 of 1536 | pass |
| short | 0 | 0.52 | 0.017 | +3.87 | 10.04 | 14 of 1536 | pass |
| short | 5 | 0.53 | 0.010 | +3.93 | 7.55 | 3 of 1536 | pass |
| short | 10 | 0.54 | 0.029 | +4.61 | 5.13 | 0 of 1536 | pass |
| short | 15 | 0.52 | 0.024 | +4.85 | 4.51 | 0 of 1536 | pass |
| short | 20 | 0.52 | 0.021 | +4.45 | 3.70 | 0 of 1536 | pass |
| short | 25 | 0.55 | 0.015 | +4.82 | 3.80 | 0 of 1536 | pass |
| short | 30 | 0.51 | 0.019 | +4.23 | 3.83 | 0 of 1536 | pass |
| medium | -5 | 0.57 | 0.027 | +3.29 | 8.11 | 31 of 1536 | pass |
| medium | 0 | 0.51 | 0.009 | +3.10 | 6.00 | 12 of 1536 | pass |
| medium | 5 | 0.52 | 0.013 | +3.40 | 4.77 | 6 of 1536 | pass |
| medium | 10 | 0.51 | 0.014 | +3.87 | 3.96 | 1 of 1536 | pass |
| medium | 15 | 0.50 | 0.012 | +3.97 | 3.00 | 0 of 1536 | pass |
| medium | 20 | 0.51 | 0.008 | +3.86 | 2.36 | 0 of 1536 | pass |
| medium | 25 | 0.50 | 0.009 | +3.93 | 2.32 | 0 of 1536 | pass |
| medium | 30 | 0.50 | 0.009 | +3.70 | 2.25 | 0 of 1536 | pass |
| long | -5 | 0.54 | 0.023 | +2.17 | 6.15 | 19 of 1536 | pass |
| long | 0 | 0.53 | 0.011 | +2.25 | 4.74 | 8 of 1536 | pass |
| long | 5 | 0.51 | 0.011 | +2.58 | 3.31 | 1 of 1536 | pass |
| long | 10 | 0.51 | 0.008 | +2.49 | 1.82 | 0 of 1536 | pass |
| long | 15 | 0.51 | 0.012 | +2.82 | 1.74 | 0 of 1536 | pass |
| long | 20 | 0.50 | 0.005 | +2.84 | 1.70 | 0 of 1536 | pass |
| long | 25 | 0.51 | 0.006 | +2.89 | 1.64 | 0 of 1536 | pass |
| long | 30 | 0.50 | 0.004 | +2.70 | 1.58 | 0 of 1536 | pass |
| edge | -5 | 0.51 | 0.031 | +1.63 | 6.24 | 28 of 1536 | pass |
| edge | 0 | 0.51 | 0.030 | +1.04 | 4.52 | 10 of 1536 | pass |
| edge | 5 | 0.55 | 0.013 | +1.65 | 3.56 | 3 of 1536 | pass |
| edge | 10 | 0.53 | 0.006 | +1.80 | 2.08 | 1 of 1536 | pass |
| edge | 15 | 0.51 | 0.007 | +1.70 | 1.36 | 0 of 1536 | pass |
| edge | 20 | 0.51 | 0.008 | +1.34 | 1.01 | 0 of 1536 | pass |
| edge | 25 | 0.50 | 0.005 | +1.97 | 1.05 | 0 of 1536 | pass |
| edge | 30 | 0.50 | 0.004 | +1.62 | 0.99 | 0 of 1536 | pass |

### Fitted window (as in the tap window table)

| Profile | SNR (dB) | Float, same taps (LSB) | Float model (taps) | Strongest (taps) | RMS, all beams (taps) | Empty | Result |
|---|---|---|---|---|---|---|---|
| single | -5 | 0.55 | 0.001 | +0.66 | 0.50 | 639 of 1536 | pass |
| single | 0 | 0.55 | 0.001 | +0.66 | 0.54 | 402 of 1536 | pass |
| single | 5 | 0.56 | 0.001 | +0.65 | 0.60 | 288 of 1536 | pass |
| single | 10 | 0.51 | 0.001 | +0.65 | 0.64 | 297 of 1536 | pass |
| single | 15 | 0.51 | 0.001 | +0.65 | 0.65 | 303 of 1536 | pass |
| single | 20 | 0.50 | 0.001 | +0.65 | 0.65 | 306 of 1536 | pass |
| single | 25 | 0.50 | 0.001 | +0.65 | 0.65 | 313 of 1536 | pass |
| single | 30 | 0.50 | 0.001 | +0.65 | 0.65 | 318 of 1536 | pass |
| short | -5 | 0.53 | 0.001 | +0.48 | 0.64 | 476 of 1536 | pass |
| short | 0 | 0.54 | 0.001 | +0.51 | 0.56 | 235 of 1536 | pass |
| short | 5 | 0.55 | 0.002 | +0.51 | 0.45 | 31 of 1536 | pass |
| short | 10 | 0.54 | 0.001 | +0.49 | 0.42 | 0 of 1536 | pass |
| short | 15 | 0.53 | 0.001 | +0.54 | 0.41 | 5 of 1536 | pass |
| short | 20 | 0.55 | 0.001 | +0.50 | 0.39 | 0 of 1536 | pass |
| short | 25 | 0.55 | 0.001 | +0.55 | 0.41 | 0 of 1536 | pass |
| short | 30 | 0.56 | 0.001 | +0.42 | 0.36 | 0 of 1536 | pass |
| medium | -5 | 0.57 | 0.005 | +0.58 | 2.37 | 187 of 1536 | pass |
| medium | 0 | 0.51 | 0.003 | +0.51 | 1.74 | 72 of 1536 | pass |
| medium | 5 | 0.53 | 0.004 | +0.63 | 1.23 | 44 of 1536 | pass |
| medium | 10 | 0.52 | 0.004 | +0.72 | 0.89 | 15 of 1536 | pass |
| medium | 15 | 0.51 | 0.003 | +0.70 | 0.57 | 0 of 1536 | pass |
| medium | 20 | 0.51 | 0.001 | +0.69 | 0.41 | 0 of 1536 | pass |
| medium | 25 | 0.51 | 0.002 | +0.67 | 0.38 | 0 of 1536 | pass |
| medium | 30 | 0.52 | 0.001 | +0.64 | 0.38 | 0 of 1536 | pass |
| long | -5 | 0.54 | 0.022 | +0.22 | 4.06 | 81 of 1536 | pass |
| long | 0 | 0.53 | 0.010 | +0.62 | 2.99 | 38 of 1536 | pass |
| long | 5 | 0.51 | 0.010 | +0.67 | 1.77 | 16 of 1536 | pass |
| long | 10 | 0.51 | 0.004 | +0.69 | 0.77 | 0 of 1536 | pass |
| long | 15 | 0.51 | 0.004 | +0.67 | 0.56 | 0 of 1536 | pass |
| long | 20 | 0.51 | 0.003 | +0.67 | 0.46 | 0 of 1536 | pass |
| long | 25 | 0.52 | 0.004 | +0.78 | 0.42 | 0 of 1536 | pass |
| long | 30 | 0.51 | 0.003 | +0.70 | 0.41 | 0 of 1536 | pass |
| edge | -5 | 0.53 | 0.010 | +0.37 | 4.54 | 77 of 1536 | pass |
| edge | 0 | 0.50 | 0.006 | +0.35 | 4.01 | 35 of 1536 | pass |
| edge | 5 | 0.55 | 0.009 | +0.56 | 2.32 | 5 of 1536 | pass |
| edge | 10 | 0.53 | 0.004 | +0.58 | 1.28 | 1 of 1536 | pass |
| edge | 15 | 0.51 | 0.006 | +0.59 | 0.93 | 0 of 1536 | pass |
| edge | 20 | 0.51 | 0.005 | +0.48 | 0.56 | 0 of 1536 | pass |
| edge | 25 | 0.51 | 0.004 | +0.60 | 0.39 | 0 of 1536 | pass |
| edge | 30 | 0.50 | 0.002 | +0.54 | 0.39 | 0 of 1536 | pass |

## Path at 0 us

One path at 0 us on the beam grid, figure of its beam averaged over the groups, with the reset window and with a window that starts at tap 0. The noiseless spread is zero. The reset window must read below 8 taps.

| SNR (dB) | Reset window (taps) | Start 0 (taps) | Result |
|---|---|---|---|
| -5 | 4.26 | 20.32 | pass |
| 0 | 4.38 | 20.32 | pass |
| 5 | 4.92 | 20.37 | pass |
| 10 | 5.23 | 20.29 | pass |
| 15 | 5.19 | 20.29 | pass |
| 20 | 5.13 | 20.28 | pass |
| 25 | 5.12 | 20.28 | pass |
| 30 | 5.11 | 20.28 | pass |

## Figure bias at high SNR

Mean error of the strongest beam at 30 dB SNR over the full (reset) window, where the band-edge leakage of a strong beam stays above the threshold, and with the fitted window. The full-window error must stay below 6 taps.

| Profile | Full window (taps) | Fitted window (taps) |
|---|---|---|
| single | +4.66 | +0.65 |
| short | +4.23 | +0.42 |
| medium | +3.70 | +0.64 |
| long | +2.70 | +0.70 |
| edge | +1.62 | +0.54 |

## Result

Every point passes.
