# Reference model

The package `tau_model` computes everything the board puts on its pins, bit for bit, from
the link words of a sequence of crossings. It follows `doc/formats.rst`, and the RTL is
checked against the test cases that it writes. Everything is plain Python and NumPy with
exact integer arithmetic.

| Module | Contents |
|---|---|
| `codes.py` | 6+2 energy code, `decode_energy` and `encode_energy` |
| `link.py` | parity, link words, paired-tower multiplexing (`mux_encode`, `mux_decode`), wire framing, link-to-tower map |
| `seeds.py` | 2x2 sums, local-maximum test, top-two sort and overflow |
| `network.py` | window cut, normalization, the integer network, ID bits and calibration |
| `params.py` | `ParameterSet` with its pedestal table, and its 360-word form |
| `pileup.py` | pile-up level, bin and the pedestal subtraction on tower codes, and the register defaults |
| `frames.py` | output payload and words, idle frames, readout events |
| `board.py` | `Board`, which runs a whole sequence on two banks and keeps every intermediate, the level, bin, bank and enable of each crossing among them |
| `events.py` | tau, jet, noise and pile-up generator with truth, and the pile-up part of each tower on request |
| `dataset.py` | leading-candidate windows with truth, for training and figures, on subtracted towers when given a pedestal table |

The scripts are run from the repository root.

| Command | Result |
|---|---|
| `python3 model/train.py` | `model/params/preset0.hex` to `preset3.hex`, `rtl/lane/presets.hex` and `rtl/trig/pileup_defaults.vh`, in about two minutes on one core |
| `python3 model/train.py --pileup-defaults-only` | `rtl/trig/pileup_defaults.vh` alone, from the defaults in `pileup.py` |
| `python3 model/figures.py` | `runs/model-figures.md` |
| `python3 model/figures.py --pileup` | `runs/pileup-model.md`, figures at pile-up means of 2, 4 and 8 with and without subtraction, in about four minutes |
| `python3 model/gen_vectors.py` | the CI cases in `tests/cases/` |
| `python3 model/gen_vectors.py --check` | fails when `tests/cases/` differs from what the script writes |
| `python3 model/gen_vectors.py --long` | the long cases in `build/model/cases-long/` |
| `python3 model/gen_vectors.py --rate` | the case of the long run at rate in `build/model/cases-rate/`, about 30 MB in 5 minutes |

## Events

Showers are sampled as twelve spots with a Gaussian spread around each particle and binned
into towers, and what falls outside the region is lost. A tau has one prong (75%) or three,
with a neutral-pion fraction of the visible energy that is zero in a quarter of the decays
and otherwise uniform from 0.2 to 0.8. A jet has four or more particles spread by 0.6 to
1.2 towers, 30% of them photons. Charged hadrons leave up to 40% in the electromagnetic
layer and see a hadronic response of 0.8. Each preset stands for a detector region with its
own overall response (1.00, 0.94, 0.88 and 1.06) and a 3% slope per eta row. Noise is
Gaussian per tower, and pile-up adds a Poisson number of soft deposits per crossing. The
towers are truncated to whole counts and encoded. In a sequence a tower that was non-zero
in crossing n is zeroed in crossing n+1, which is the upstream peak-finder rule.

## Network

`train.py` trains the network of `formats.rst` directly in its integer scale, so the float
weights are already in units of the 6-bit code and the fixed shifts of 5 are part of the
model. A float stage is followed by quantization-aware epochs that round the weights and
floor the shifts in the forward pass (straight-through gradients). The loss is the
identification cross-entropy on `yid / 64` plus the squared relative error of `ye` against
the true visible energy in units of `2^sh` counts, for taus only. The three thresholds give
80, 90 and 95% jet rejection on the training set. Each preset then gets its own calibration,
the factor per eta row that brings the median of `ecal` over the true energy to one on taus
of its region. The board picks the preset from its geographic address, one set per
crate pair for crates 0 to 7 in slots 2 to 21, and none elsewhere (`preset_for_address`,
the table in `doc/interface.rst`).

## Pile-up subtraction

The board subtracts a pedestal from every scale-0 tower code, chosen by the tower's layer
and row and by the bin of the crossing's level (`formats.rst`, `pileup.py`). The register
defaults, word level 1 and edges 7, 8, 9, 11, 12, 14 and 17, are set by hand in `pileup.py`
from the figures of `runs/pileup-model.md`: the edges give eight bins of about equal size
for single taus and jets with pile-up means from 1 to 10. `train.py` writes them into
`rtl/trig/pileup_defaults.vh`. For each preset it then derives the pedestal table from
6,000 taus and jets of its region over the same range of means, as the mean energy that
pile-up and noise alone leave in the scale-0 towers of each bin, layer and row. The
generator keeps that part of every tower for this (`crossing(..., soft=True)`) without
changing its random draws, so the cases of release 1.1 are written as before. The network
is trained on towers subtracted with region 0's table, and each preset's calibration on
taus of its region subtracted with its own table, all with pile-up means from 1 to 10.

The subtraction halves the change of the energy bias between means of 2 and 8 and costs
one to two points of identification efficiency, because a pedestal of one count clears
the softest towers (`runs/pileup-model.md`).

## Decisions where the formats leave a choice

| Point | Decision |
|---|---|
| Tower threshold | A tower is kept when its energy is greater than its threshold, like the seed threshold. |
| Crossing number | Payload bits 33 to 35 and header 0 carry the `bcn` of the crossing whose towers produced them. |
| Output words in a slice | A slice holds the output words computed from the towers of its own crossing. |
| `expect_frames.txt` | Line `n` is the output for the towers of input crossing `n`, so the testbench applies the board's fixed latency. |
| Edges of a case | Links send zero words before crossing 0 and after the last crossing, and every case ends with an empty crossing, so no tower B is left in flight. |
| Accept number | L1ID starts from 0 in every case. |
| Release 1.1 cases | Every case that release 1.1 had carries its release 1.1 parameter set in `params.txt` (the fixed files in `model/params/release-1.1/`, or its own words, with 24 zero pedestal words added) and `pileup_enable 0`, so its expected frames and readout are release 1.1's. |
| Pile-up cases | `pileup_high` runs on preset 0 from the geographic address, so it checks the preset's pedestal table. `pileup_edges` sets its own word level and edges and places one crossing at every edge and one below it, with the level exact from the link words. `pileup_toggle` and `pileup_swap` give the frames under both settings, so a testbench can change the enable or swap the bank at any crossing and compare each crossing with the file of the setting it was sampled with. |
| Pile-up settings of a case | `config.txt` always gives `pileup_enable`, `pileup_level` and `pileup_edges` (seven values), even where the subtraction is off. |
| Comment lines | Every file under `tests/cases/` begins with one line starting with `#` that says it is generated. Readers skip such lines. `rtl/lane/presets.hex` uses `//` instead, which `$readmemh` accepts. |
