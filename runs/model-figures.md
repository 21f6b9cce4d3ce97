# Model figures

Run as `python3 model/figures.py` on Wed Dec 23 22:21:12 UTC 2026, with the committed presets.

The test events come from generator seed 2 (training uses seed 1 and the calibration seeds
100 to 103), with a mean of two soft pile-up deposits per crossing and 0.6-count noise.
Each crossing holds one tau or one jet, alternately, with its axis in the core, and its
leading candidate is kept when the seed lies within 1.5 towers of the axis. That gives
22276 taus and 17724 jets. Visible energies are log-uniform from 15 to 200 GeV.
Identification and energies come from the integer network of preset 0 (detector region 0).

## Identification

| ID bit | Threshold | Jet rejection | Tau efficiency | 1-prong | 3-prong |
|---|---|---|---|---|---|
| id[0] | -42 | 0.763 | 0.990 | 0.991 | 0.986 |
| id[1] | 50 | 0.873 | 0.966 | 0.968 | 0.960 |
| id[2] | 125 | 0.935 | 0.916 | 0.921 | 0.903 |

At exactly 90% jet rejection on these events (yid > 81) the tau efficiency is 0.950.

## Energy

The bias is the median of ecal / true visible energy, and the core width is half the
16 to 84% interval of that ratio divided by its median.

| True energy (GeV) | Taus | Bias | Core width |
|---|---|---|---|
| 15 to 30 | 5935 | 0.996 | 0.081 |
| 30 to 60 | 6052 | 0.998 | 0.062 |
| 60 to 120 | 5883 | 0.989 | 0.054 |
| 120 to 200 | 4406 | 0.988 | 0.056 |
| all | 22276 | 0.993 | 0.062 |

Each preset on taus of its own detector region (8000 each, seeds 200 to 203):

| Preset | Bias | Core width | Bias, eta 0 | eta 1 | eta 2 |
|---|---|---|---|---|---|
| 0 | 0.991 | 0.063 | 0.992 | 0.990 | 0.992 |
| 1 | 0.989 | 0.062 | 0.990 | 0.989 | 0.988 |
| 2 | 0.989 | 0.063 | 0.988 | 0.992 | 0.988 |
| 3 | 0.991 | 0.063 | 0.992 | 0.990 | 0.991 |

## Not checked

The events come from our own simple shower generator, not from a detector simulation, so
the figures compare presets and quantization choices, not physics performance. Crossings
with two or more objects, seeds found by a neighbouring board and the efficiency of the
seed finder itself are not part of these figures, and the 6+2 output code (which truncates
ecal by up to 1/64) is not applied to the energy ratio. Nothing here runs the RTL, which
is compared with the model through the cases in tests/cases.
