"""Candidate windows with truth, for training and figures."""
import numpy as np

from .board import encode_links
from .codes import decode_energy
from .events import EventGenerator
from .network import cut_window, normalize
from .pileup import PU_EDGES_DEFAULT, PU_LEVEL_DEFAULT, level, level_bin, subtract, tower_pedestals
from .seeds import find_seeds, seed_row_col


def candidates(seed, count, region=0, kinds=("tau", "jet"), table=None, word_level=PU_LEVEL_DEFAULT,
               edges=PU_EDGES_DEFAULT, scales=1, **options):
    """Leading candidate of single-object crossings, alternating over kinds. Crossings
    whose leading seed lies more than 1.5 towers from the object axis are dropped. With a
    pedestal table ped[b][l][i] the towers are subtracted first, at the bin of the
    crossing's level; the level counts the words that the crossing sends after an empty
    one. scales is the number of scales the subtraction touches (1 on the board)."""
    generator = EventGenerator(seed, region=region, **options)
    names = ("window", "tau", "energy", "pos", "prongs", "level", "bin", "codes", "soft", "mean")
    columns = {name: [] for name in names}
    n = 0
    while len(columns["tau"]) < count:
        kind = kinds[n % len(kinds)]
        n += 1
        (codes, soft), (truth,) = generator.crossing([kind], soft=True)
        count_above = int(level(encode_links(codes[None]), None, word_level)[0])
        b = int(level_bin(count_above, edges))
        subtracted = codes
        if table is not None:
            subtracted = subtract(codes, tower_pedestals(table, np.array([b]))[0], scales)
        towers = decode_energy(subtracted).reshape(2, 6, 6)
        seeds, _ = find_seeds(towers)
        if not seeds:
            continue
        pos = seeds[0][0]
        i, j = seed_row_col(pos)
        if max(abs(i + 1 - truth.row), abs(j + 1 - truth.col)) > 1.5:
            continue
        for name, value in (("window", cut_window(towers, pos)), ("tau", kind == "tau"),
                            ("energy", truth.energy), ("pos", pos), ("prongs", truth.prongs),
                            ("level", count_above), ("bin", b), ("codes", codes), ("soft", soft),
                            ("mean", generator.last_mean)):
            columns[name].append(value)
    data = {name: np.array(values) for name, values in columns.items()}
    data["x"], data["sh"] = normalize(data["window"])
    data["eta"] = data["pos"] // 3
    data["tried"] = n
    return data
