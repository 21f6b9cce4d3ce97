#!/usr/bin/env python3
"""Derive the pedestal tables, train and quantize the lane network on subtracted towers,
then write the four preset parameter sets and the pile-up register defaults."""
import argparse
import os
import sys
import time

# One BLAS thread keeps the float sums in a fixed order, so a rerun gives the same sets.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

from tau_model import params as params_module
from tau_model.board import preset_path
from tau_model.dataset import candidates
from tau_model.network import calibrate, layers, patches
from tau_model.pileup import PU_EDGES_DEFAULT, PU_LEVEL_DEFAULT, level_bin, pedestal_table

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/train.py"
TRAIN_SEED = 1
CAL_SEED = 100          # plus the preset index
PEDESTAL_SEED = 300     # plus the preset index
PILEUP_RANGE = (1.0, 10.0)
ID_SCALE = 64.0         # yid counts per unit of logit
ENERGY_WEIGHT = 2.0
REJECTIONS = (0.80, 0.90, 0.95)
BANK_WORDS = 512

WEIGHTS = ("wc", "wd", "wi", "we")
RATES = {"wc": 0.3, "wd": 0.3, "wi": 0.3, "we": 0.3, "bc": 8.0, "bd": 8.0, "bi": 4.0, "be": 4.0}


def initial(rng):
    return {"wc": rng.normal(2.0, 6.0, (6, 8)), "bc": np.zeros(6),
            "wd": rng.normal(0.0, 6.0, (10, 24)), "bd": np.zeros(10),
            "wi": rng.normal(0.0, 4.0, 10), "bi": np.zeros(()),
            "we": rng.normal(4.0, 2.0, 10), "be": np.zeros(())}


def quantized(P):
    return {name: np.clip(np.round(v), -32, 31) if name in WEIGHTS
            else np.clip(np.round(v), -32768, 32767) for name, v in P.items()}


def forward(P, cols, quant):
    """Float copy of the integer network. With quant set the weights are rounded and the
    shifts floor, and the gradients pass straight through both."""
    Q = quantized(P) if quant else P
    step = np.floor if quant else (lambda v: v)
    z1 = step((cols @ Q["wc"].T + Q["bc"]) / 32)                      # (N, 9, 6)
    a = np.clip(z1, 0, 63).reshape(-1, 3, 3, 6)
    shifted = np.stack([a[:, dr:dr + 2, dc:dc + 2] for dr in range(2) for dc in range(2)], 1)
    choice = shifted.argmax(1)                                        # (N, 2, 2, 6)
    m = shifted.max(1).transpose(0, 3, 1, 2).reshape(-1, 24)
    z2 = step((m @ Q["wd"].T + Q["bd"]) / 32)
    h = np.clip(z2, 0, 63)
    yid = h @ Q["wi"] + Q["bi"]
    ye = h @ Q["we"] + Q["be"]
    return yid, ye, (Q, cols, z1, choice, m, z2, h)


def backward(dyid, dye, cache):
    Q, cols, z1, choice, m, z2, h = cache
    g = {"wi": h.T @ dyid, "bi": dyid.sum(), "we": h.T @ dye, "be": dye.sum()}
    dz2 = (np.outer(dyid, Q["wi"]) + np.outer(dye, Q["we"])) * ((z2 > 0) & (z2 < 63)) / 32
    g["wd"], g["bd"] = dz2.T @ m, dz2.sum(0)
    dm = (dz2 @ Q["wd"]).reshape(-1, 6, 2, 2).transpose(0, 2, 3, 1)
    da = np.zeros((len(dm), 3, 3, 6))
    for s, (dr, dc) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        da[:, dr:dr + 2, dc:dc + 2] += dm * (choice == s)
    dz1 = da.reshape(-1, 9, 6) * ((z1 > 0) & (z1 < 63)) / 32
    g["wc"] = np.einsum("nsk,nsc->kc", dz1, cols)
    g["bc"] = dz1.sum((0, 1))
    return g


def loss(P, data, index, quant):
    cols = data["cols"][index]
    yid, ye, cache = forward(P, cols, quant)
    tau, target = data["tau"][index], data["target"][index]
    probability = 1 / (1 + np.exp(-np.clip(yid / ID_SCALE, -30, 30)))
    dyid = (probability - tau) / ID_SCALE / len(index)
    relative = (ye - target) / target
    dye = ENERGY_WEIGHT * 2 * relative / target * tau / max(1, tau.sum())
    value = (-np.mean(tau * np.log(probability + 1e-12) + (1 - tau) * np.log(1 - probability + 1e-12))
             + ENERGY_WEIGHT * np.sum(relative ** 2 * tau) / max(1, tau.sum()))
    return value, backward(dyid, dye, cache)


def fit(P, data, epochs, quant, rng, batch=256, rate_scale=1.0):
    moments = {name: [np.zeros_like(v), np.zeros_like(v)] for name, v in P.items()}
    beta1, beta2, t = 0.9, 0.999, 0
    for epoch in range(epochs):
        order = rng.permutation(len(data["tau"]))
        total = 0.0
        for start in range(0, len(order), batch):
            value, grads = loss(P, data, order[start:start + batch], quant)
            total += value * len(order[start:start + batch])
            t += 1
            decay = 0.5 * (1 + np.cos(np.pi * epoch / epochs))
            for name, grad in grads.items():
                m1, m2 = moments[name]
                m1 *= beta1
                m1 += (1 - beta1) * grad
                m2 *= beta2
                m2 += (1 - beta2) * grad ** 2
                step = m1 / (1 - beta1 ** t) / (np.sqrt(m2 / (1 - beta2 ** t)) + 1e-8)
                P[name] = P[name] - RATES[name] * rate_scale * decay * step
                if name in WEIGHTS:
                    P[name] = np.clip(P[name], -32.49, 31.49)
        print(f"  epoch {epoch:2d} {'quantized' if quant else 'float    '} loss {total / len(order):.4f}",
              flush=True)
    return P


def prepare(data):
    data["cols"] = patches(data["x"]).reshape(-1, 9, 8).astype(float)
    data["target"] = data["energy"] / 2.0 ** data["sh"]
    data["tau"] = data["tau"].astype(float)
    return data


def to_parameter_set(P, **extra):
    Q = quantized(P)
    return params_module.ParameterSet(
        wc=Q["wc"].reshape(6, 2, 2, 2), bc=Q["bc"], wd=Q["wd"], bd=Q["bd"],
        wi=Q["wi"], bi=Q["bi"], we=Q["we"], be=Q["be"], **extra)


def thresholds(yid, tau):
    jets = np.sort(yid[~tau])
    return [int(jets[int(np.ceil(r * len(jets))) - 1]) for r in REJECTIONS]


def pedestals(preset, count):
    """Pedestal table of a preset's region, from taus and jets over the pile-up range."""
    data = candidates(PEDESTAL_SEED + preset, count, region=preset, pileup=PILEUP_RANGE)
    return pedestal_table(data["codes"], data["soft"], level_bin(data["level"], PU_EDGES_DEFAULT))


def calibration(params, preset, count):
    """Per-eta factor that brings the median of ecal / true to one in a preset's region,
    on towers subtracted with the preset's own table over the pile-up range."""
    data = candidates(CAL_SEED + preset, count, region=preset, kinds=("tau",), table=params.ped,
                      pileup=PILEUP_RANGE)
    ye = layers(data["x"], params)["ye"]
    en = np.maximum(0, ye) << data["sh"]
    factors = []
    for eta in range(3):
        ratio = data["energy"][data["eta"] == eta] / np.maximum(en[data["eta"] == eta], 1)
        factors.append(int(np.clip(np.round(256 * np.median(ratio)), 1, 4095)))
    return factors


def write_presets(sets, path, command):
    with open(path, "w") as f:
        f.write(f"// Generated by {command}: preset parameter sets 0 to 3, "
                f"{params_module.NWORDS} words each in blocks of {BANK_WORDS}\n")
        for params in sets:
            words = params.to_words() + [0] * (BANK_WORDS - params_module.NWORDS)
            f.writelines(f"{w:04x}\n" for w in words)


def write_pileup_defaults(path, command, word_level=PU_LEVEL_DEFAULT, edges=PU_EDGES_DEFAULT):
    lines = [f"// Generated by {command}: reset values of PU_LEVEL and PU_EDGE12 to PU_EDGE7",
             f"localparam [5:0] PU_LEVEL_DEFAULT = 6'd{word_level};"]
    lines += [f"localparam [5:0] PU_EDGE{e}_DEFAULT = 6'd{edge};" for e, edge in enumerate(edges, 1)]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--samples", type=int, default=40000, help="training candidates (default 40000)")
    ap.add_argument("--epochs", type=int, default=40, help="float epochs (default 40)")
    ap.add_argument("--qat-epochs", type=int, default=10, help="quantization-aware epochs (default 10)")
    ap.add_argument("--cal-samples", type=int, default=6000, help="calibration taus per preset (default 6000)")
    ap.add_argument("--pedestal-samples", type=int, default=6000,
                    help="taus and jets per preset for its pedestal table (default 6000)")
    ap.add_argument("--out", default=ROOT, help="repository root to write into (default this one)")
    ap.add_argument("--pileup-defaults-only", action="store_true",
                    help="write rtl/trig/pileup_defaults.vh from the model's defaults and stop")
    args = ap.parse_args()
    defaults_path = os.path.join(args.out, "rtl", "trig", "pileup_defaults.vh")
    os.makedirs(os.path.dirname(defaults_path), exist_ok=True)
    write_pileup_defaults(defaults_path, COMMAND)
    if args.pileup_defaults_only:
        return 0
    started = time.time()
    rng = np.random.default_rng(TRAIN_SEED)

    # pedestal tables
    print(f"word level {PU_LEVEL_DEFAULT}, edges {' '.join(map(str, PU_EDGES_DEFAULT))}, "
          f"pile-up means {PILEUP_RANGE[0]:g} to {PILEUP_RANGE[1]:g}", flush=True)
    tables = [pedestals(preset, args.pedestal_samples) for preset in range(4)]
    for preset, table in enumerate(tables):
        print(f"preset {preset}: pedestals by bin, layer 0 rows 0 to 5 | layer 1")
        for b in range(8):
            print(f"  bin {b}: {' '.join(map(str, table[b, 0]))} | {' '.join(map(str, table[b, 1]))}")

    # training set, subtracted with region 0's table
    print(f"generating {args.samples} training candidates (seed {TRAIN_SEED})", flush=True)
    data = prepare(candidates(TRAIN_SEED, args.samples, table=tables[0], pileup=PILEUP_RANGE))

    # float, then quantization-aware
    P = fit(initial(rng), data, args.epochs, False, rng)
    P = fit(P, data, args.qat_epochs, True, rng, rate_scale=0.3)

    # thresholds at fixed jet rejection, unity calibration
    params = to_parameter_set(P)
    out = layers(data["x"], params)
    tau = data["tau"] > 0
    params.thr[:] = thresholds(out["yid"], tau)
    params.cal[:] = 256
    ecal, _ = calibrate(out["ye"], data["sh"], data["eta"], params)
    print(f"integer model on training taus: ecal/true median {np.median(ecal[tau] / data['energy'][tau]):.3f}")
    for q, r in enumerate(REJECTIONS):
        print(f"  thr[{q}] = {params.thr[q]}: jet rejection {r:.2f}, "
              f"tau efficiency {np.mean(out['yid'][tau] > params.thr[q]):.3f}")

    # one calibration per detector region
    sets = []
    for preset in range(4):
        preset_params = params.copy()
        preset_params.ped[:] = tables[preset]
        preset_params.cal[:] = calibration(preset_params, preset, args.cal_samples)
        print(f"preset {preset}: cal {preset_params.cal.tolist()}")
        sets.append(preset_params)
        path = os.path.join(args.out, os.path.relpath(preset_path(preset), ROOT))
        os.makedirs(os.path.dirname(path), exist_ok=True)
        params_module.save(preset_params, path,
                           f"Generated by {COMMAND}: preset {preset}, detector region {preset}")
    path = os.path.join(args.out, "rtl", "lane", "presets.hex")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    write_presets(sets, path, COMMAND)
    print(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
