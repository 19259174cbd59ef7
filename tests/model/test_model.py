# ============================================================================
# test_model.py : hand-worked cases for the reference model
# ============================================================================

import pathlib

import pytest

import griselinia_model as gm
from griselinia_model import Config, Crossing, Group, Slice


def single_group_slice(crossings, m=(0, 0, 0), w=(16, 16, 16)):
    item = Slice(slice_id=7, region_id=3)
    item.groups[0] = Group(m, w)
    item.crossings = crossings
    return item


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_saturation_limits():
    assert gm.sat(524287) == 524287
    assert gm.sat(524288) == 524287
    assert gm.sat(-524288) == -524288
    assert gm.sat(-524289) == -524288


@pytest.mark.parametrize("value, shift, expected", [
    (24, 4, 2),        # 1.5 rounds up
    (23, 4, 1),
    (-24, 4, -1),      # -1.5 rounds up to -1
    (-25, 4, -2),
    (-8, 4, 0),        # -0.5 rounds up to 0
    (-9, 4, -1),
    (5, 0, 5),
    (-5, 0, -5),
    (1 << 14, 15, 1),  # 0.5 rounds up
    ((1 << 14) - 1, 15, 0),
    (-(1 << 14), 15, 0),
    (-524288, 15, -16),
])
def test_round_shift_half_up(value, shift, expected):
    assert gm.round_shift(value, shift) == expected


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def test_balanced_crossing_keeps_charge():
    # m equals the forward sum, so every residual is 0
    item = single_group_slice([Crossing(0, 0, 0, 100)], m=(100, 100, 100))
    assert gm.solve(item, Config(iterations=1)) == [100]
    assert gm.solve(item, Config(iterations=16)) == [100]


def test_one_step_from_zero():
    # r = (16 * 160 + 8) >> 4 = 160 per plane, s = 480, t = (480 + 8) >> 4 = 30
    item = single_group_slice([Crossing(0, 0, 0, 0)], m=(160, 160, 160))
    assert gm.solve(item, Config(iterations=1, shift=4)) == [30]


def test_second_step():
    # from q = 30: r = 130 per plane, s = 390, t = 398 >> 4 = 24, q = 54
    item = single_group_slice([Crossing(0, 0, 0, 0)], m=(160, 160, 160))
    assert gm.solve(item, Config(iterations=2, shift=4)) == [54]


def test_residual_weight_rounding():
    # w = 1/16 on U only: d = 8 gives (8 + 8) >> 4 = 1, shift 0 passes it on
    item = single_group_slice([Crossing(0, 0, 0, 0)], m=(8, 0, 0), w=(1, 0, 0))
    assert gm.solve(item, Config(iterations=1, shift=0)) == [1]


def test_residual_negative_half_rounds_up():
    # d = -8 at w = 1/16 gives (-8 + 8) >> 4 = 0, so the charge stays
    item = single_group_slice([Crossing(0, 0, 0, 8)], m=(0, 0, 0), w=(1, 0, 0))
    assert gm.solve(item, Config(iterations=1, shift=0)) == [8]

    # d = -9 gives -1
    item = single_group_slice([Crossing(0, 0, 0, 9)], m=(0, 0, 0), w=(1, 0, 0))
    assert gm.solve(item, Config(iterations=1, shift=0)) == [8]


def test_lambda_and_clamp_at_zero():
    item = single_group_slice([Crossing(0, 0, 0, 100)], m=(100, 100, 100))
    assert gm.solve(item, Config(iterations=1, lam=40)) == [60]
    assert gm.solve(item, Config(iterations=1, lam=65535)) == [0]


def test_clamp_at_full_scale():
    item = single_group_slice([Crossing(0, 0, 0, 65000)], m=(65535, 65535, 65535), w=(31, 31, 31))
    assert gm.solve(item, Config(iterations=1, shift=0)) == [65535]


def test_forward_saturates_on_one_group():
    # eight crossings of 65535 reach 524280, the ninth saturates at 524287
    crossings = [Crossing(0, 0, 0, 65535) for _ in range(96)]
    item = single_group_slice(crossings, m=(0, 0, 0), w=(31, 31, 31))

    # d = -524287, r = sat((31 * d + 8) >> 4) = -524288 on every plane
    # s saturates at -524288, and every charge falls to 0
    assert gm.solve(item, Config(iterations=1, shift=0, lam=65535)) == [0] * 96


def test_consecutive_crossings_see_each_other():
    # two crossings on group 0 sum to 300 before the residual, m = 300
    item = single_group_slice([Crossing(0, 0, 0, 100), Crossing(0, 0, 0, 200)],
                              m=(300, 300, 300))
    assert gm.solve(item, Config(iterations=4)) == [100, 200]


def test_crossings_on_separate_groups():
    item = Slice(slice_id=1, region_id=2)
    item.groups[1] = Group((160, 0, 0), (16, 0, 0))
    item.groups[2] = Group((0, 160, 0), (0, 16, 0))
    item.crossings = [Crossing(1, 2, 3, 0)]
    # r = (160, 160, 0), s = 320, t = 328 >> 4 = 20
    assert gm.solve(item, Config(iterations=1)) == [20]


# ----------------------------------------------------------------------------
# Result words
# ----------------------------------------------------------------------------

def test_result_and_trailer_layout():
    assert gm.result_word(0x12345678, 0xAB, 5, 0x1234) == 0x12345678_AB_05_1234
    assert gm.trailer_word(0x12345678, 0xAB, 96, 3) == 0x12345678_AB_00_6003


def test_threshold_is_strictly_above():
    item = single_group_slice([Crossing(0, 0, 0, 100), Crossing(0, 0, 0, 101)],
                              m=(201, 201, 201))
    words = gm.slice_results(item, Config(iterations=1, threshold=100))
    assert words == [(False, gm.result_word(7, 3, 1, 101)), (True, gm.trailer_word(7, 3, 2, 1))]


def test_empty_slice_gives_trailer_alone():
    item = Slice(slice_id=0xFFFFFFFF, region_id=0xFF)
    assert gm.slice_results(item, Config()) == [(True, 0xFFFFFFFF_FF_000000)]


# ----------------------------------------------------------------------------
# Stream and registers
# ----------------------------------------------------------------------------

def feed(block, words):
    output = []
    for tlast, data in words:
        output += block.receive(tlast, data)
    return output


def empty_slice(slice_id):
    return gm.slice_words(Slice(slice_id, 1))


def test_reserved_bits_are_ignored():
    item = single_group_slice([Crossing(0, 0, 0, 0)], m=(160, 160, 160))
    reserved = {"header": 0xFFFF, ("group", 0): 1, ("crossing", 0): (1 << 33) - 1}
    block = gm.Block()
    assert feed(block, gm.slice_words(item, reserved)) == gm.slice_results(item, Config())


@pytest.mark.parametrize("cut", [0, 1, 20, 32, 33])
def test_early_tlast_is_malformed(cut):
    item = single_group_slice([Crossing(0, 0, 0, 5), Crossing(0, 0, 0, 6)])
    words = gm.slice_words(item)[:cut + 1]
    words[-1] = (True, words[-1][1])
    block = gm.Block()
    assert feed(block, words) == []
    assert (block.malformed, block.sticky_malformed, block.accepted) == (1, 1, 0)
    assert feed(block, empty_slice(9)) == [(True, gm.trailer_word(9, 1, 0, 0))]


def test_late_tlast_is_malformed():
    words = empty_slice(4)
    words[-1] = (False, words[-1][1])
    words += [(False, 0), (True, 0)]
    block = gm.Block()
    assert feed(block, words + empty_slice(5)) == [(True, gm.trailer_word(5, 1, 0, 0))]
    assert block.malformed == 1


def test_count_above_limit_is_malformed():
    words = [(False, gm.header_word(1, 1, 97))] + [(False, 0)] * 128 + [(True, 0)]
    block = gm.Block()
    assert feed(block, words) == []
    assert block.malformed == 1


def test_iterations_clamp_and_strobes():
    block = gm.Block()
    block.write(gm.ITERATIONS, 0)
    assert block.read(gm.ITERATIONS) == 1
    block.write(gm.ITERATIONS, 17)
    assert block.read(gm.ITERATIONS) == 16
    block.write(gm.ITERATIONS, 5, strobe=0b1110)
    assert block.read(gm.ITERATIONS) == 16
    block.write(gm.THRESHOLD, 0xBEEF, strobe=0b0010)
    assert block.read(gm.THRESHOLD) == 0xBE00
    block.write(gm.SHIFT, 0x1F)
    assert block.read(gm.SHIFT) == 0xF


def test_status_clear_and_counter_clear():
    block = gm.Block()
    feed(block, [(True, gm.header_word(1, 1, 0))])
    feed(block, empty_slice(2))
    assert block.read(gm.STATUS) == gm.STATUS_MALFORMED
    block.write(gm.STATUS, 0xFF)
    assert block.read(gm.STATUS) == gm.STATUS_MALFORMED
    block.write(gm.STATUS, gm.STATUS_MALFORMED)
    assert block.read(gm.STATUS) == 0
    assert [block.read(a) for a in (gm.ACCEPTED, gm.RETIRED, gm.MALFORMED)] == [1, 1, 1]
    block.write(gm.CONTROL, gm.CONTROL_CLEAR | gm.CONTROL_ENABLE)
    assert [block.read(a) for a in (gm.ACCEPTED, gm.RETIRED, gm.MALFORMED)] == [0, 0, 0]
    assert block.read(gm.CONTROL) == 1
    assert block.read(0x2C) == 0


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

def test_vectors_are_current(tmp_path):
    import generate_cases

    cases = pathlib.Path(__file__).resolve().parents[1] / "cases"
    for name, build in generate_cases.RUNS.items():
        build().write_files(tmp_path)
        for suffix in (".stim.hex", ".expect.hex"):
            fresh = (tmp_path / f"{name}{suffix}").read_text()
            assert fresh == (cases / f"{name}{suffix}").read_text(), f"{name}{suffix} is stale"
