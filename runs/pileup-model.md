# Pile-up subtraction in the model

Run as `python3 model/figures.py --pileup` on Wed Dec 23 19:53:28 UTC 2026, with the committed presets.

The board counts the level of a crossing as the number of its 36 received words whose code
is above the word level 1, bins it at the edges 7, 8, 9, 11, 12, 14, 17, and takes a 4-bit
pedestal per bin, layer and row off every scale-0 tower code, clamped at zero. The
pedestal table of each preset is the mean energy that pile-up and noise alone leave in the
towers that are at scale 0 in the crossing, per bin, layer and row, rounded and clipped to
4 bits. model/train.py derives it from taus and jets whose pile-up mean is drawn uniformly
from 1 to 10 deposits per crossing, and it trains the network and calibration on towers
subtracted with it over the same range.

Each setting below is measured on 12000 taus and jets (alternately, one object per
crossing, generator seed 400 plus the mean) at each pile-up mean, with 0.6-count noise.
The release 1.1 network is release 1.1's preset 0 on towers as received. The new network
is the committed preset 0, with the subtraction off (towers as received) and on.
Efficiency is the tau efficiency at exactly 90% jet rejection on the same events, the bias
is the median of ecal over the true visible energy, and the core width is half the 16 to
84% interval of that ratio over its median, as in runs/model-figures.md.

## Figures at pile-up means of 2, 4 and 8

| Setting | Mean | Efficiency at 90% rejection | Bias | Core width |
|---|---|---|---|---|
| Release 1.1 network, no subtraction | 2 | 0.967 | 1.001 | 0.055 |
| Release 1.1 network, no subtraction | 4 | 0.944 | 1.013 | 0.064 |
| Release 1.1 network, no subtraction | 8 | 0.915 | 1.035 | 0.082 |
| New network, subtraction off | 2 | 0.964 | 0.999 | 0.062 |
| New network, subtraction off | 4 | 0.947 | 1.011 | 0.067 |
| New network, subtraction off | 8 | 0.922 | 1.034 | 0.085 |
| New network, subtraction on | 2 | 0.949 | 0.994 | 0.063 |
| New network, subtraction on | 4 | 0.929 | 0.999 | 0.068 |
| New network, subtraction on | 8 | 0.912 | 1.010 | 0.080 |

| Setting | Bias change from 2 to 8 | Efficiency change from 2 to 8 |
|---|---|---|
| Release 1.1 network, no subtraction | +0.035 | -0.052 |
| New network, subtraction off | +0.035 | -0.042 |
| New network, subtraction on | +0.016 | -0.037 |

The subtraction takes the change of the bias between means of 2 and 8 from +0.035 (release
1.1) to +0.016. It costs identification efficiency against the same network with the
subtraction off: -0.014 at a mean of 2 and -0.010 at 8. A pedestal of one count clears the
towers of one count, and with them some of the soft shape that tells taus from jets.

## Level and bins

The level of these crossings, and how often each bin is taken, at each mean. The level
counts the words of the object as well, so it starts well above zero.

| Mean | Level, mean | Level, 10 to 90% | Pile-up energy, mean (counts) | Bins 0 to 7 (%) |
|---|---|---|---|---|
| 2 | 9.4 | 5 to 15 | 15.7 | 26 13 12 17 6 9 9 7 |
| 4 | 10.7 | 6 to 17 | 28.3 | 14 10 11 21 8 12 12 11 |
| 8 | 12.9 | 8 to 19 | 52.9 | 4 4 6 18 10 19 20 20 |

On 6000 crossings with means from 1 to 10 (seed 500), the correlation of the level with
the energy that pile-up and noise alone leave in the region, and the edges that would give
eight bins of equal size:

| Word level | Correlation | Level, mean | Equal-size edges |
|---|---|---|---|
| 0 | 0.484 | 16.2 | 11 13 14 16 18 19 22 |
| 1 | 0.461 | 11.4 | 7 8 9 11 12 14 17 |
| 2 | 0.428 | 9.6 | 5 7 8 9 10 12 15 |
| 3 | 0.390 | 8.3 | 5 6 7 8 9 10 13 |
| 4 | 0.353 | 7.4 | 4 5 6 7 8 9 11 |
| 5 | 0.329 | 6.6 | 3 4 5 6 7 8 10 |

## Pedestal tables

Preset 0, per bin, layer 0 rows 0 to 5, then layer 1 rows 0 to 5:

| Bin | Layer 0 | Layer 1 |
|---|---|---|
| 0 | 0 0 0 0 0 0 | 0 0 0 0 0 0 |
| 1 | 0 0 0 0 0 0 | 0 0 0 0 0 0 |
| 2 | 0 0 0 0 0 0 | 0 0 0 0 0 0 |
| 3 | 0 0 0 1 0 0 | 0 1 1 0 0 0 |
| 4 | 1 1 1 1 1 1 | 1 1 1 1 1 0 |
| 5 | 1 1 1 1 1 1 | 1 1 1 1 1 1 |
| 6 | 1 1 1 1 1 1 | 1 1 1 1 1 1 |
| 7 | 1 1 1 1 1 1 | 1 1 1 1 1 1 |

## Alternatives

Each alternative takes its own table, derived as training derives the board's (6000
crossings, seed 500, equal-size edges at its word level), and runs the committed network
and calibration of preset 0, which were trained for the board's choice only. Scales 0 and
1 takes the pedestal off the mantissa of scale-1 codes as well (four times the counts),
and gain 2 doubles every pedestal. The board's row uses preset 0's own table and edges.
Its figures here come from the smaller samples (6000 per mean), so they differ a little
from the table above.

| Choice | Edges | Bias at 2, 4, 8 | Bias change 2 to 8 | Efficiency at 2, 4, 8 | Core width at 8 |
|---|---|---|---|---|---|
| Board: preset 0's table | 7 8 9 11 12 14 17 | 0.991, 0.999, 1.010 | +0.018 | 0.958, 0.932, 0.913 | 0.083 |
| Occupancy count (word level 0) | 11 13 14 16 18 19 22 | 0.994, 1.002, 1.009 | +0.016 | 0.956, 0.926, 0.905 | 0.081 |
| Word level 3 | 5 6 7 8 9 10 13 | 0.991, 1.001, 1.017 | +0.025 | 0.962, 0.939, 0.913 | 0.083 |
| Scales 0 and 1 | 7 8 9 11 12 14 17 | 0.990, 0.993, 1.000 | +0.010 | 0.958, 0.934, 0.911 | 0.084 |
| Pedestal gain 2 | 7 8 9 11 12 14 17 | 0.975, 0.979, 0.997 | +0.022 | 0.950, 0.930, 0.906 | 0.079 |

The bias changes by +0.018 with the board's choice, +0.016 with the occupancy count and
+0.025 with word level 3, whose level follows the pile-up energy less closely (the
correlation table above). We keep word level 1 so that words of a single count, which
noise alone gives, stay out of the level. Taking scales 0 and 1 gives +0.010. The tower
builder subtracts on scale-0 codes only, and this row shows what a wider subtraction would
add. Doubling the pedestals gives +0.022 and lowers the efficiency, so the tables keep the
mean.

## Not checked

The events are single taus or jets from our own generator, one crossing at a time, so the
level counts the words that a crossing sends after an empty one. In a sequence the
peak-finder rule and the carried tower B change the level somewhat, and pile-up of
neighbouring crossings and crossings with two objects are not modelled. The alternatives
were not retrained, and their tables are the board's estimator at another setting, so they
compare settings of one network rather than the best of each. Quantile estimators, a level
counted on decoded towers, per-energy bias changes and other noise levels were not tried.
Nothing here runs the RTL.
