import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import gen_cases  # noqa: E402
from model.epi_model import EMPTY_POSITION, EpilogueModel  # noqa: E402


def run(layer, lanes):
    model = EpilogueModel(lanes=lanes)
    for address, data in layer.tables:
        model.load_table(address, data)
    return model.run_layer(layer.cfg, layer.activations, layer.scales, layer.psums)


@pytest.fixture
def lanes(request):
    gen_cases.set_lanes(request.param)
    yield request.param
    gen_cases.set_lanes(4)


@pytest.mark.parametrize("lanes", [2, 3, 4], indirect=True)
def test_duplicates_repeat_channels_inside_the_layer(lanes):
    for layer in gen_cases.case_duplicates():
        columns = layer.cfg["columns"]
        used = [entry & 0xFFF for entry in layer.listed if not entry & EMPTY_POSITION and (entry & 0xFFF) < columns]
        assert len(used) > len(set(used))
        assert gen_cases.repeats_shown(layer, run(layer, lanes))


@pytest.mark.parametrize("lanes", [2, 4], indirect=True)
def test_repeats_shown_finds_a_zero_position(lanes):
    layer = gen_cases.case_duplicates()[0]
    result = run(layer, lanes)
    result.outliers[1] &= ~(0xFFFF << (16 * 5))
    assert not gen_cases.repeats_shown(layer, result)


@pytest.mark.parametrize("lanes", [2, 3, 4], indirect=True)
def test_uncredited_layers_have_two_column_blocks(lanes):
    for layer in gen_cases.case_uncredited():
        assert layer.cfg["columns"] == 2 * gen_cases.TOTAL_LANES
        assert layer.cfg["tokens"] == 64 and layer.cfg["outliers"] == 0
