import numpy as np
import pytest

from sca_model import (
    CTRL_ADDRESS, ID_ADDRESS, MASK32, STATUS_ADDRESS, TWIDDLE, ScaModel,
    column_dft, entry_pairs, pack_beat, power_beam, product, product_beam, row_dft,
)

# One twiddled value is off by at most half an LSB of rounding plus the
# constant's own error on the largest operand (|p + q| <= 4 * 2^15), and an odd
# bin takes two twiddled values per part.
TWIDDLE_ERROR = 0.5 + abs(TWIDDLE / 2**15 - 2**-0.5) * 4 * 2**15
ROW_BOUND = 2 * TWIDDLE_ERROR


def quarter_turn(value, turns):
    i, q = value
    for _ in range(turns % 4):
        i, q = -q, i
    return i, q


def plane_wave_beats(components):
    # Beams with an even row bin only, so every element is exact.
    elements = [[[(0, 0)] * 8 for _ in range(2)] for _ in range(2)]
    for beam, value in components.items():
        pol, c, r = beam // 16, beam // 8 % 2, beam % 8
        assert r % 2 == 0
        for m in range(2):
            for n in range(8):
                i, q = quarter_turn(value, r // 2 * n + 2 * c * m)
                old_i, old_q = elements[pol][m][n]
                elements[pol][m][n] = (old_i + i, old_q + q)
    return [pack_beat(elements[pol][m]) for pol in range(2) for m in range(2)]


def random_elements(generator, count):
    return generator.integers(-2**15, 2**15, size=(count, 2)).tolist()


# DFT

def test_row_dft_matches_fft():
    generator = np.random.default_rng(7)
    cases = [random_elements(generator, 8) for _ in range(2000)]
    cases.append([[32767, 32767]] * 8)
    cases.append([[-32768, 32767], [32767, -32768]] * 4)
    for x in cases:
        exact = np.fft.fft([complex(i, q) for i, q in x])
        result = np.array([complex(i, q) for i, q in row_dft([tuple(e) for e in x])])
        assert np.max(np.abs(result.real - exact.real)) <= ROW_BOUND
        assert np.max(np.abs(result.imag - exact.imag)) <= ROW_BOUND


def test_row_dft_twiddle_rounding():
    # R(32767) = 23169 and R(-32767) = -23169 because the shift floors
    x = [(0, 0), (32767, 0)] + [(0, 0)] * 6
    assert row_dft(x) == [
        (32767, 0), (23169, -23169), (0, -32767), (-23169, -23169),
        (-32767, 0), (-23169, 23169), (0, 32767), (23169, 23169),
    ]


def test_beam_order_matches_fft2():
    generator = np.random.default_rng(11)
    for _ in range(200):
        samples = generator.integers(-2**15, 2**15, size=(2, 2, 8, 2))
        rows = [samples[pol][m].tolist() for pol in range(2) for m in range(2)]
        beats = [pack_beat([tuple(e) for e in row]) for row in rows]
        y = column_dft(beats)
        for pol in range(2):
            exact = np.fft.fft2(samples[pol, :, :, 0] + 1j * samples[pol, :, :, 1])
            for c in range(2):
                for r in range(8):
                    beam = 16 * pol + 8 * c + r
                    assert abs(y[beam][0] - exact[c, r].real) <= 2 * ROW_BOUND
                    assert abs(y[beam][1] - exact[c, r].imag) <= 2 * ROW_BOUND


# ROUNDING

def test_beam_rounding_saturates():
    assert product_beam((16 * 32767, -16 * 32768)) == (2047, -2048)
    assert power_beam((16 * 32767, -16 * 32768)) == (127, -128)
    assert product_beam((-32000, 127)) == (-125, 0)
    assert power_beam((2047, 2048)) == (0, 1)


# PRODUCTS AND MERGE

MERGE_EXAMPLE = {0: (2000, -1000), 2: (-3000, 700), 4: (1500, 1500), 10: (-2500, -2600)}


def word(real, imag):
    return (imag & MASK32) << 32 | real & MASK32


def beam_set(beams):
    return sum(beam << 5 * i for i, beam in enumerate(beams))


@pytest.mark.parametrize("tracked_beams", [3, 4])
def test_hand_computed_product(tracked_beams):
    assert product((1000, -300), (-2047, 5)) == (-64016, 19034)

    model = ScaModel(tracked_beams)
    model.vector(0, plane_wave_beats(MERGE_EXAMPLE))
    tuser, words = model.readout(0)
    entry = dict(zip(entry_pairs(tracked_beams), words))

    # beam 0 is (125, -62) and beam 2 is (-187, 44) after rounding to 12 bits
    assert tuser == beam_set(range(tracked_beams))
    assert entry[(0, 0)] == 608
    assert entry[(1, 1)] == 0
    assert entry[(2, 2)] == 1153
    assert entry[(0, 2)] == word(-816, 190)


# Old set {0, 1, ..., K-1}. Hop powers are 80, 153, 72 and 200 for beams 0, 2,
# 4 and 10, so beam 4 is left out at K = 3.
@pytest.mark.parametrize("tracked_beams, beams, words", [
    (3, [0, 2, 10], [608 - 304, 1153 - 576, 200 << 3, word(-408, 95), 0, 0]),
    (4, [0, 2, 4, 10], [608 - 304, 1153 - 576, 72 << 3, 200 << 3, word(-408, 95), 0, 0, 0, 0, 0]),
])
def test_merge_keeps_seeds_and_drops(tracked_beams, beams, words):
    model = ScaModel(tracked_beams)
    model.vector(0, plane_wave_beats(MERGE_EXAMPLE), hop_first=True, hop_last=True)
    assert model.readout(0) == (beam_set(beams), tuple(words))


@pytest.mark.parametrize("tracked_beams", [3, 4])
def test_merge_with_shift2(tracked_beams):
    model = ScaModel(tracked_beams)
    model.write(CTRL_ADDRESS, 1)
    model.vector(0, plane_wave_beats(MERGE_EXAMPLE), hop_first=True, hop_last=True)
    entry = dict(zip(entry_pairs(tracked_beams), model.readout(0)[1]))
    assert entry[(0, 0)] == 608 - 152
    assert entry[(0, 1)] == word(-816 + 204, 190 - 47)


@pytest.mark.parametrize("tracked_beams", [3, 4])
def test_saturated_hop(tracked_beams):
    model = ScaModel(tracked_beams)
    full_scale = (32767, 32767)
    for v in range(9):
        beats = plane_wave_beats({(2, 4, 6)[v % 3]: full_scale, (16, 18)[v % 2]: full_scale})
        model.vector(3, beats, hop_first=(v == 0), hop_last=(v == 8))
    state = model.ports[3]
    tuser, words = model.readout(3)

    # Five beams saturate and the tie-break keeps the lowest. Beam 2 stays at
    # index 2 and the others are new.
    assert [state.power[beam] for beam in (2, 4, 6, 16, 18)] == [65535] * 5
    assert state.beams == [2, 4, 6, 16][:tracked_beams]
    assert tuser == beam_set(state.beams)
    assert words[0] == 3 * 261888 - 3 * 261888 // 2
    assert words[1:tracked_beams] == (65535 << 3,) * (tracked_beams - 1)
    assert words[tracked_beams:] == (0,) * (len(words) - tracked_beams)


# PARAMETER AND STATUS

@pytest.mark.parametrize("tracked_beams, identity, entries", [(3, 0x5CA00103, 6), (4, 0x5CA00104, 10)])
def test_tracked_beams(tracked_beams, identity, entries):
    model = ScaModel(tracked_beams)
    assert model.read(ID_ADDRESS) == identity
    assert model.readout(31) == (beam_set(range(tracked_beams)), (0,) * entries)


@pytest.mark.parametrize("tlast_beats, tag_mismatch, status", [
    ((3,), False, 0x100),
    ((1,), False, 0x101),
    ((), False, 0x101),
    ((3,), True, 0x102),
    ((1,), True, 0x103),
])
def test_status(tlast_beats, tag_mismatch, status):
    model = ScaModel()
    model.vector(5, [0] * 4, tlast_beats=tlast_beats, tag_mismatch=tag_mismatch)
    assert model.read(STATUS_ADDRESS) == status
    model.write(STATUS_ADDRESS, 3)
    assert model.read(STATUS_ADDRESS) == 0x100
