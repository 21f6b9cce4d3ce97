"""Long cases and the case at rate, written short."""
import numpy as np
import pytest

import gen_vectors
from tau_model.params import padded
from tau_model.pileup import PU_EDGES_DEFAULT, PU_LEVEL_DEFAULT


@pytest.fixture(scope="module")
def long_cases():
    return {case.name: case for case in gen_vectors.long_cases(300)}


def test_release_long_cases_run_without_subtraction(long_cases):
    for preset in range(4):
        case = long_cases[f"long_preset{preset}"]
        assert case.config["pileup_enable"] == 0
        assert list(case.raw_params) == list(padded(gen_vectors.release_preset(preset)))
        bins, changed = gen_vectors.subtraction_use(case)
        assert not changed.any()


def test_pileup_long_cases_use_every_bin_and_layer(long_cases):
    for preset in range(4):
        case = long_cases[f"long_pileup{preset}"]
        assert case.raw_params is None and case.config["preset"] == preset
        assert case.config["pileup_enable"] == 1
        bins, changed = gen_vectors.subtraction_use(case)
        assert bins.all() and changed.all()


def test_short_long_case_is_refused():
    with pytest.raises(AssertionError, match="unused"):
        gen_vectors.long_cases(20)


def test_rate_case_runs_preset_with_subtraction():
    case = gen_vectors.rate_case(accepts=20, mean=40, burst=4)
    c = case.config
    assert case.raw_params is None and c["preset"] == 1
    assert c["pileup_enable"] == 1 and c["pileup_level"] == PU_LEVEL_DEFAULT
    assert tuple(c["pileup_edges"]) == PU_EDGES_DEFAULT
    assert len(case.accepts) == 24 and c["burst_first"] == 10 and c["burst_length"] == 4
    bursts = np.diff(case.accepts[10:14])
    assert (bursts == 1).all()
