#!/usr/bin/env python3
"""Identification efficiency and energy resolution of the integer model on fresh events,
and with --pileup their change with the pile-up mean, with and without subtraction."""
import argparse
import os
import subprocess
import sys
import textwrap

import numpy as np

from tau_model.board import encode_links, load_preset
from tau_model.codes import decode_energy
from tau_model.dataset import candidates
from tau_model.network import calibrate, id_bits, layers
from tau_model.params import load
from tau_model.pileup import (PU_EDGES_DEFAULT, PU_LEVEL_DEFAULT, equal_edges, level, level_bin,
                              pedestal_table)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEST_SEED = 2           # training uses 1, calibration 100 to 103
REGION_SEED = 200       # plus the preset index
ENERGY_BINS = (15, 30, 60, 120, 200)
GEV = 4.0
PILEUP_SEED = 400       # plus the pile-up mean
STUDY_SEED = 500
PILEUP_MEANS = (2, 4, 8)
PILEUP_RANGE = (1.0, 10.0)
RELEASE_PRESET = os.path.join(ROOT, "model", "params", "release-1.1", "preset0.hex")


def evaluate(params, data):
    out = layers(data["x"], params)
    ecal, _ = calibrate(out["ye"], data["sh"], data["eta"], params)
    return out["yid"], id_bits(out["yid"], params), ecal / data["energy"]


def fill(text):
    return textwrap.fill(text, 90, break_on_hyphens=False)


def spread(ratio):
    low, median, high = np.percentile(ratio, [16, 50, 84])
    return median, (high - low) / 2 / median


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--samples", type=int, default=40000, help="test candidates, taus and jets (default 40000)")
    ap.add_argument("--region-samples", type=int, default=8000, help="taus per preset region (default 8000)")
    ap.add_argument("--out", help="record to write (default runs/model-figures.md, or runs/pileup-model.md "
                    "with --pileup)")
    ap.add_argument("--pileup", action="store_true", help="figures at pile-up means of 2, 4 and 8 instead")
    ap.add_argument("--pileup-samples", type=int, default=12000,
                    help="taus and jets per pile-up mean and setting (default 12000)")
    ap.add_argument("--study-samples", type=int, default=6000,
                    help="taus and jets per pile-up mean for the alternative settings (default 6000)")
    args = ap.parse_args()
    args.out = args.out or os.path.join(ROOT, "runs", "pileup-model.md" if args.pileup else "model-figures.md")

    if args.pileup:
        return pileup_figures(args)
    params = load_preset(0)
    data = candidates(TEST_SEED, args.samples, table=params.ped)
    tau = data["tau"]
    yid, ids, ratio = evaluate(params, data)
    energy = data["energy"] / GEV

    id_rows = []
    for q in range(3):
        passed = (ids >> q) & 1 == 1
        id_rows.append((q, int(params.thr[q]), 1 - passed[~tau].mean(), passed[tau].mean(),
                        passed[tau & (data["prongs"] == 1)].mean(), passed[tau & (data["prongs"] == 3)].mean()))
    at90 = np.sort(yid[~tau])[int(np.ceil(0.9 * (~tau).sum())) - 1]
    efficiency90 = np.mean(yid[tau] > at90)

    energy_rows = []
    for low, high in zip(ENERGY_BINS[:-1], ENERGY_BINS[1:]):
        chosen = tau & (energy >= low) & (energy < high)
        energy_rows.append((f"{low} to {high}", chosen.sum(), *spread(ratio[chosen])))
    energy_rows.append(("all", tau.sum(), *spread(ratio[tau])))

    region_rows = []
    for preset in range(4):
        preset_params = load_preset(preset)
        region = candidates(REGION_SEED + preset, args.region_samples, region=preset, kinds=("tau",),
                            table=preset_params.ped)
        _, _, region_ratio = evaluate(preset_params, region)
        region_rows.append((preset, *spread(region_ratio),
                            *[np.median(region_ratio[region["eta"] == eta]) for eta in range(3)]))

    lines = [
        "# Model figures",
        "",
        f"Run as `python3 model/figures.py` on {run_date()}, with the committed presets.",
        "",
        fill(f"The test events come from generator seed {TEST_SEED} (training uses seed 1 and the "
             "calibration seeds 100 to 103), with a mean of two soft pile-up deposits per crossing "
             "and 0.6-count noise. Each crossing holds one tau or one jet, alternately, with its "
             "axis in the core, and its leading candidate is kept when the seed lies within 1.5 "
             f"towers of the axis. That gives {tau.sum()} taus and {(~tau).sum()} jets. Visible "
             "energies are log-uniform from 15 to 200 GeV. Identification and energies come from "
             "the integer network of preset 0 (detector region 0)."),
        "",
        "## Identification",
        "",
        "| ID bit | Threshold | Jet rejection | Tau efficiency | 1-prong | 3-prong |",
        "|---|---|---|---|---|---|",
    ]
    lines += [f"| id[{q}] | {thr} | {rej:.3f} | {eff:.3f} | {one:.3f} | {three:.3f} |"
              for q, thr, rej, eff, one, three in id_rows]
    lines += ["", f"At exactly 90% jet rejection on these events (yid > {at90}) the tau efficiency is "
              f"{efficiency90:.3f}.", "",
              "## Energy",
              "",
              "The bias is the median of ecal / true visible energy, and the core width is half the",
              "16 to 84% interval of that ratio divided by its median.",
              "",
              "| True energy (GeV) | Taus | Bias | Core width |",
              "|---|---|---|---|"]
    lines += [f"| {name} | {count} | {median:.3f} | {width:.3f} |" for name, count, median, width in energy_rows]
    lines += ["", f"Each preset on taus of its own detector region ({args.region_samples} each, seeds "
              f"{REGION_SEED} to {REGION_SEED + 3}):", "",
              "| Preset | Bias | Core width | Bias, eta 0 | eta 1 | eta 2 |",
              "|---|---|---|---|---|---|"]
    lines += [f"| {p} | {m:.3f} | {w:.3f} | {e0:.3f} | {e1:.3f} | {e2:.3f} |" for p, m, w, e0, e1, e2 in region_rows]
    lines += ["",
              "## Not checked",
              "",
              fill("The events come from our own simple shower generator, not from a detector "
                   "simulation, so the figures compare presets and quantization choices, not "
                   "physics performance. Crossings with two or more objects, seeds found by a "
                   "neighbouring board and the efficiency of the seed finder itself are not part "
                   "of these figures, and the 6+2 output code (which truncates ecal by up to 1/64) "
                   "is not applied to the energy ratio. Nothing here runs the RTL, which is "
                   "compared with the model through the cases in tests/cases."),
              ""]
    write_record(lines, args.out)


def run_date():
    return subprocess.run(["date"], capture_output=True, text=True, check=True).stdout.strip()


def write_record(lines, path):
    text = "\n".join(lines)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as f:
        f.write(text)
    print(text)


def measure(params, data):
    """Tau efficiency at exactly 90% jet rejection, bias and core width of the taus."""
    yid, _, ratio = evaluate(params, data)
    tau = data["tau"]
    at90 = np.sort(yid[~tau])[int(np.ceil(0.9 * (~tau).sum())) - 1]
    return (np.mean(yid[tau] > at90), *spread(ratio[tau]))


def soft_energy(data):
    return decode_energy(data["soft"]).sum(axis=1)


def study(params, count, word_level=PU_LEVEL_DEFAULT, edges=None, scales=1, gain=1.0, table=None):
    """Figures at the pile-up means for one choice of estimator, with the network and
    calibration of params and, unless given, a table derived as training derives it."""
    if table is None:
        sample = candidates(STUDY_SEED, count, pileup=PILEUP_RANGE, word_level=word_level)
        edges = equal_edges(sample["level"]) if edges is None else edges
        table = pedestal_table(sample["codes"], sample["soft"], level_bin(sample["level"], edges), gain)
    rows = [measure(params, candidates(PILEUP_SEED + mean, count, pileup=mean, table=table,
                                       word_level=word_level, edges=edges, scales=scales))
            for mean in PILEUP_MEANS]
    return edges, rows


def pileup_figures(args):
    params = load_preset(0)
    release = load(RELEASE_PRESET)
    count = args.pileup_samples

    # the three settings at each mean
    results = {}
    levels = {}
    for mean in PILEUP_MEANS:
        plain = candidates(PILEUP_SEED + mean, count, pileup=mean)
        subtracted = candidates(PILEUP_SEED + mean, count, pileup=mean, table=params.ped)
        results[("release", mean)] = measure(release, plain)
        results[("off", mean)] = measure(params, plain)
        results[("on", mean)] = measure(params, subtracted)
        levels[mean] = (plain["level"], level_bin(plain["level"], PU_EDGES_DEFAULT), soft_energy(plain))
        print(f"pile-up mean {mean} done", flush=True)

    # estimator of the level: correlation with the pile-up energy for several word levels
    sample = candidates(STUDY_SEED, args.study_samples, pileup=PILEUP_RANGE)
    deposit = soft_energy(sample)
    words = np.concatenate([encode_links(codes[None]) for codes in sample["codes"]])
    correlation = []
    for word_level in range(6):
        counts = level(words, None, word_level)
        correlation.append((word_level, np.corrcoef(counts, deposit)[0, 1], counts.mean(),
                            equal_edges(counts)))

    # the board's choice against its alternatives, same network and calibration
    choices = [("Board: preset 0's table", {"edges": PU_EDGES_DEFAULT, "table": params.ped}),
               ("Occupancy count (word level 0)", {"word_level": 0}),
               ("Word level 3", {"word_level": 3}),
               ("Scales 0 and 1", {"scales": 2}),
               ("Pedestal gain 2", {"gain": 2.0})]
    studied = []
    for name, options in choices:
        edges, rows = study(params, args.study_samples, **options)
        studied.append((name, edges, rows))
        print(f"{name} done", flush=True)

    def change(rows):
        return rows[-1][1] - rows[0][1]

    lines = [
        "# Pile-up subtraction in the model",
        "",
        f"Run as `python3 model/figures.py --pileup` on {run_date()}, with the committed presets.",
        "",
        fill("The board counts the level of a crossing as the number of its 36 received words whose "
             f"code is above the word level {PU_LEVEL_DEFAULT}, bins it at the edges "
             f"{', '.join(map(str, PU_EDGES_DEFAULT))}, and takes a 4-bit pedestal per bin, layer and row "
             "off every scale-0 tower code, clamped at zero. The pedestal table of each preset is the "
             "mean energy that pile-up and noise alone leave in the towers that are at scale 0 in the "
             "crossing, per bin, layer and row, rounded and clipped to 4 bits. model/train.py derives "
             f"it from taus and jets whose pile-up mean is drawn uniformly from {PILEUP_RANGE[0]:g} to "
             f"{PILEUP_RANGE[1]:g} deposits per crossing, and it trains the network and calibration on "
             "towers subtracted with it over the same range."),
        "",
        fill(f"Each setting below is measured on {count} taus and jets (alternately, one object per "
             f"crossing, generator seed {PILEUP_SEED} plus the mean) at each pile-up mean, with 0.6-count "
             "noise. The release 1.1 network is release 1.1's preset 0 on towers as received. The new "
             "network is the committed preset 0, with the subtraction off (towers as received) and on. "
             "Efficiency is the tau efficiency at exactly 90% jet rejection on the same events, the bias "
             "is the median of ecal over the true visible energy, and the core width is half the 16 to "
             "84% interval of that ratio over its median, as in runs/model-figures.md."),
        "",
        "## Figures at pile-up means of 2, 4 and 8",
        "",
        "| Setting | Mean | Efficiency at 90% rejection | Bias | Core width |",
        "|---|---|---|---|---|",
    ]
    names = {"release": "Release 1.1 network, no subtraction", "off": "New network, subtraction off",
             "on": "New network, subtraction on"}
    for key, name in names.items():
        for mean in PILEUP_MEANS:
            eff, bias, width = results[(key, mean)]
            lines.append(f"| {name} | {mean} | {eff:.3f} | {bias:.3f} | {width:.3f} |")
    lines += ["", "| Setting | Bias change from 2 to 8 | Efficiency change from 2 to 8 |", "|---|---|---|"]
    for key, name in names.items():
        first, last = results[(key, PILEUP_MEANS[0])], results[(key, PILEUP_MEANS[-1])]
        lines.append(f"| {name} | {last[1] - first[1]:+.3f} | {last[0] - first[0]:+.3f} |")

    release_change = results[("release", 8)][1] - results[("release", 2)][1]
    on_change = results[("on", 8)][1] - results[("on", 2)][1]
    lines += ["", fill(f"The subtraction takes the change of the bias between means of 2 and 8 from "
                       f"{release_change:+.3f} (release 1.1) to {on_change:+.3f}. It costs identification "
                       f"efficiency against the same network with the subtraction off: "
                       f"{results[('on', 2)][0] - results[('off', 2)][0]:+.3f} at a mean of 2 and "
                       f"{results[('on', 8)][0] - results[('off', 8)][0]:+.3f} at 8. A pedestal of one "
                       "count clears the towers of one count, and with them some of the soft "
                       "shape that tells taus from jets.")]

    lines += ["", "## Level and bins", "",
              fill("The level of these crossings, and how often each bin is taken, at each mean. The "
                   "level counts the words of the object as well, so it starts well above zero."), "",
              "| Mean | Level, mean | Level, 10 to 90% | Pile-up energy, mean (counts) | Bins 0 to 7 (%) |",
              "|---|---|---|---|---|"]
    for mean, (counts, bins, deposit_energy) in levels.items():
        low, high = np.percentile(counts, [10, 90])
        shares = " ".join(f"{100 * np.mean(bins == b):.0f}" for b in range(8))
        lines.append(f"| {mean} | {counts.mean():.1f} | {low:.0f} to {high:.0f} | {deposit_energy.mean():.1f} | "
                     f"{shares} |")
    lines += ["", fill(f"On {args.study_samples} crossings with means from {PILEUP_RANGE[0]:g} to "
                       f"{PILEUP_RANGE[1]:g} (seed {STUDY_SEED}), the correlation of the level with the "
                       "energy that pile-up and noise alone leave in the region, and the edges that would "
                       "give eight bins of equal size:"), "",
              "| Word level | Correlation | Level, mean | Equal-size edges |", "|---|---|---|---|"]
    lines += [f"| {word_level} | {corr:.3f} | {mean_level:.1f} | {' '.join(map(str, edges))} |"
              for word_level, corr, mean_level, edges in correlation]

    lines += ["", "## Pedestal tables", "",
              "Preset 0, per bin, layer 0 rows 0 to 5, then layer 1 rows 0 to 5:", "",
              "| Bin | Layer 0 | Layer 1 |", "|---|---|---|"]
    lines += [f"| {b} | {' '.join(map(str, params.ped[b, 0]))} | {' '.join(map(str, params.ped[b, 1]))} |"
              for b in range(8)]

    lines += ["", "## Alternatives", "",
              fill("Each alternative takes its own table, derived as training derives the board's "
                   f"({args.study_samples} crossings, seed {STUDY_SEED}, equal-size edges at its word "
                   "level), and runs the committed network and calibration of preset 0, which were "
                   "trained for the board's choice only. Scales 0 and 1 takes the pedestal off the "
                   "mantissa of scale-1 codes as well (four times the counts), and gain 2 doubles "
                   "every pedestal. The board's row uses preset 0's own table and edges. Its figures "
                   "here come from the smaller "
                   f"samples ({args.study_samples} per mean), so they differ a little from the table "
                   "above."), "",
              "| Choice | Edges | Bias at 2, 4, 8 | Bias change 2 to 8 | Efficiency at 2, 4, 8 | Core width at 8 |",
              "|---|---|---|---|---|---|"]
    for name, edges, rows in studied:
        lines.append(f"| {name} | {' '.join(map(str, edges))} | {', '.join(f'{r[1]:.3f}' for r in rows)} | "
                     f"{change(rows):+.3f} | {', '.join(f'{r[0]:.3f}' for r in rows)} | {rows[-1][2]:.3f} |")
    board, occupancy, level3, scales, gain = (change(rows) for _, _, rows in studied)
    lines += ["", fill(f"The bias changes by {board:+.3f} with the board's choice, {occupancy:+.3f} with the "
                       f"occupancy count and {level3:+.3f} with word level 3, whose level follows the "
                       "pile-up energy less closely (the correlation table above). We keep word level 1 "
                       "so that words of a single count, which noise alone gives, stay out of the level. "
                       f"Taking scales 0 and 1 gives {scales:+.3f}. The tower builder subtracts on "
                       "scale-0 codes only, and this row shows what a wider subtraction would add. "
                       f"Doubling the pedestals gives {gain:+.3f} and lowers the efficiency, so the "
                       "tables keep the mean.")]
    lines += ["", "## Not checked", "",
              fill("The events are single taus or jets from our own generator, one crossing at a "
                   "time, so the level counts the words that a crossing sends after an empty one. "
                   "In a sequence the peak-finder rule and the carried tower B change the level "
                   "somewhat, and pile-up of neighbouring crossings and crossings with two objects "
                   "are not modelled. The alternatives were not retrained, and their tables are the "
                   "board's estimator at another setting, so they compare settings of one network "
                   "rather than the best of each. Quantile estimators, a level counted on decoded "
                   "towers, per-energy bias changes and other noise levels were not tried. Nothing "
                   "here runs the RTL."),
              ""]
    write_record(lines, args.out)


if __name__ == "__main__":
    sys.exit(main())
