"""Tau, jet, noise and pile-up events on the 6x6 two-layer region, in counts of 250 MeV."""
from dataclasses import dataclass

import numpy as np

from .codes import encode_energy

GEV = 4.0

# hadronic response, and the response of each preset's detector region and eta row
HAD_RESPONSE = 0.8
REGION_RESPONSE = (1.00, 0.94, 0.88, 1.06)
ROW_SLOPE = 0.03

EM_WIDTH, HAD_WIDTH = 0.22, 0.38
SPOTS = 12


@dataclass
class Truth:
    kind: str          # "tau" or "jet"
    energy: float      # visible energy in counts
    row: float         # axis, in tower units of the region
    col: float
    prongs: int = 0


def response(region, row):
    return REGION_RESPONSE[region] * (1.0 - ROW_SLOPE * (row - 2.5))


class EventGenerator:
    """Fixed-seed generator. pileup is the mean number of soft deposits per crossing
    (Poisson, exponential energies of mean 2 GeV), or a (low, high) range from which each
    crossing draws its mean uniformly, and noise the Gaussian sigma of every tower in
    counts."""

    def __init__(self, seed, region=0, pileup=2.0, noise=0.6):
        self.rng = np.random.default_rng(seed)
        self.region = region
        self.pileup = pileup
        self.noise = noise
        self.last_mean = pileup

    # deposits
    def shower(self, towers, layer, row, col, energy, width, copy=None):
        """Spread one particle's energy over the towers, and over copy too when given;
        what falls outside is lost."""
        rows = row + self.rng.normal(0.0, width, SPOTS)
        cols = col + self.rng.normal(0.0, width, SPOTS)
        r, c = np.floor(rows).astype(int), np.floor(cols).astype(int)
        inside = (r >= 0) & (r < 6) & (c >= 0) & (c < 6)
        for target in (towers,) if copy is None else (towers, copy):
            np.add.at(target[layer], (r[inside], c[inside]), energy / SPOTS)

    def hadron(self, towers, row, col, energy):
        em_share = self.rng.uniform(0.0, 0.4)
        self.shower(towers, 0, row, col, energy * em_share, EM_WIDTH)
        self.shower(towers, 1, row, col, energy * (1 - em_share) * HAD_RESPONSE, HAD_WIDTH)

    def add_tau(self, towers, energy, row, col):
        rng = self.rng
        prongs = 1 if rng.random() < 0.75 else 3
        em_fraction = 0.0 if rng.random() < 0.25 else rng.uniform(0.2, 0.8)
        if em_fraction > 0:
            self.shower(towers, 0, row + rng.normal(0, 0.15), col + rng.normal(0, 0.15),
                        energy * em_fraction, EM_WIDTH)
        charged = energy * (1 - em_fraction) * rng.dirichlet(np.full(prongs, 2.0))
        for e in charged:
            self.hadron(towers, row + rng.normal(0, 0.2), col + rng.normal(0, 0.2), e)
        return Truth("tau", energy, row, col, prongs)

    def add_jet(self, towers, energy, row, col):
        rng = self.rng
        count = 4 + rng.poisson(energy / (10 * GEV))
        width = rng.uniform(0.6, 1.2)
        for e in energy * rng.dirichlet(np.full(count, 1.0)):
            r, c = row + rng.normal(0, width), col + rng.normal(0, width)
            if rng.random() < 0.3:
                self.shower(towers, 0, r, c, e, EM_WIDTH)
            else:
                self.hadron(towers, r, c, e)
        return Truth("jet", energy, row, col)

    def add_pileup(self, towers, copy=None):
        mean = self.pileup
        if isinstance(mean, (tuple, list)):
            mean = self.rng.uniform(*mean)
        self.last_mean = mean
        for _ in range(self.rng.poisson(mean)):
            energy = self.rng.exponential(2.0 * GEV)
            row, col = self.rng.uniform(0, 6, 2)
            self.shower(towers, int(self.rng.integers(2)), row, col, energy, 0.3, copy)

    # one crossing
    def digitize(self, towers, soft=None):
        """Codes of the towers, and with soft given also the codes that the soft part
        alone gives under the same noise."""
        rows = np.arange(6)[None, :, None] + 0.5
        noise = self.rng.normal(0.0, self.noise, towers.shape)

        def codes(deposit):
            counts = np.floor(np.maximum(deposit * response(self.region, rows) + noise, 0.0))
            return encode_energy(counts.astype(np.int64)).reshape(72)

        return codes(towers) if soft is None else (codes(towers), codes(soft))

    def energy_draw(self, low, high):
        return float(np.exp(self.rng.uniform(np.log(low * GEV), np.log(high * GEV))))

    def crossing(self, kinds=(), energies=None, positions=None, low=15.0, high=200.0, soft=False):
        """Tower codes (72,) and truths for one crossing holding the given objects
        ("tau" or "jet"), on top of pile-up and noise. With soft set, the codes are a pair,
        the crossing and its pile-up and noise alone."""
        towers = np.zeros((2, 6, 6))
        truths = []
        for k, kind in enumerate(kinds):
            energy = energies[k] if energies is not None else self.energy_draw(low, high)
            row, col = positions[k] if positions is not None else self.rng.uniform(1.5, 4.5, 2)
            add = self.add_tau if kind == "tau" else self.add_jet
            truths.append(add(towers, energy, row, col))
        if soft:
            pileup = np.zeros((2, 6, 6))
            self.add_pileup(towers, pileup)
            return self.digitize(towers, pileup), truths
        self.add_pileup(towers)
        return self.digitize(towers), truths

    def sequence(self, ncross, tau_rate=0.3, jet_rate=0.3, **kwargs):
        """Tower codes (ncross, 72) and per-crossing truths, peak-finder rule enforced."""
        codes = np.zeros((ncross, 72), dtype=np.int64)
        truths = []
        for n in range(ncross):
            kinds = ["tau"] * (self.rng.random() < tau_rate) + ["jet"] * (self.rng.random() < jet_rate)
            codes[n], t = self.crossing(kinds, **kwargs)
            truths.append(t)
        return enforce_peak_rule(codes), truths


def enforce_peak_rule(codes):
    """The upstream peak finder never sends a tower twice in a row, so we zero every tower
    in crossing n+1 that was non-zero in crossing n."""
    codes = np.array(codes, dtype=np.int64)
    for n in range(1, len(codes)):
        codes[n] = np.where(codes[n - 1] != 0, 0, codes[n])
    return codes
