import math
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import qrd_model
from qrd_model import CANDIDATES, Model, PackageError, WrapError

REPOSITORY = Path(__file__).resolve().parent.parent
GEN_CASES = REPOSITORY / "model" / "gen_cases.py"

# Over 8 random selections of 8 users without near-ties, the worst R error was
# 0.0076 (16 Q5.11 LSB) and the worst relative error of an unselected norm was
# 0.39%. The tolerances allow about twice that.
R_TOLERANCE = 0.02
NORM_TOLERANCE = 0.01

# Picks are compared only where every float score leads the next by 5%.
TIE_MARGIN = 0.05

# Worst single vectoring over 20,000 random vectors was 4.0 Q5.13 LSB.
MAGNITUDE_TOLERANCE = 8

FULL_SCALE_NORM = 8 * math.sqrt(2)


# FLOAT REFERENCE

def float_greedy(weights, columns, users, forced=None):
    matrix = np.array([[complex(re_part, im_part) for re_part, im_part in column] for column in columns]).T / 32768
    weight = np.array(weights, dtype=float) / 65536
    residual = matrix.copy()
    norms = np.sum(np.abs(matrix) ** 2, axis=0)
    picks = []
    rows = []
    norms_before = []
    margins = []
    for _ in range(users):
        norms_before.append(norms.copy())
        scores = weight * norms
        scores[picks] = -1.0
        order = np.argsort(-scores, kind="stable")
        best, second = scores[order[0]], scores[order[1]]
        margins.append((best - second) / best if best > 0 else 0.0)
        pivot = int(order[0]) if forced is None else forced[len(picks)]
        direction = residual[:, pivot] / np.linalg.norm(residual[:, pivot])
        row = direction.conj() @ residual
        residual -= np.outer(direction, row)
        norms = np.maximum(norms - np.abs(row) ** 2, 0.0)
        picks.append(pivot)
        rows.append(row)
    return picks, np.array(rows), norms_before, margins


def r_matrix(selection):
    return np.array([[complex(re_part, im_part) for re_part, im_part in row] for row in selection.r_rows]) / 2048


def clear_packets(count, users):
    found = []
    for seed in range(1000, 1600):
        weights, columns = gen_cases.random_packet(seed)
        reference = float_greedy(weights, columns, users)
        if min(reference[3]) >= TIE_MARGIN:
            found.append((weights, columns, reference))
        if len(found) == count:
            return found
    pytest.fail(f"fewer than {count} packets without near-ties in 600 seeds")


def norm_squared(entry):
    return entry[0] * entry[0] + entry[1] * entry[1]


# PACKAGE AND CONSTANTS

def test_gain_constant_matches_one_over_k():
    assert 12 <= qrd_model.MICRO_ROTATIONS <= 14
    gain = qrd_model.GAIN_NUMERATOR / 2 ** qrd_model.GAIN_SHIFT
    for rotations in (12, 13, 14):
        k = math.prod(math.sqrt(1 + 2.0 ** (-2 * n)) for n in range(rotations))
        assert abs(gain - 1 / k) < 2e-6

    digits = 2**15 + 2**13 - 2**10 - 2**7 - 2**4 + 2**2 + 2**0
    assert qrd_model.GAIN_NUMERATOR == digits
    assert qrd_model.GAIN_SHIFT == 16


def package_copy(tmp_path, old, new):
    source = (REPOSITORY / "rtl" / "qrd_pkg.sv").read_text()
    assert old in source
    path = tmp_path / "qrd_pkg.sv"
    path.write_text(source.replace(old, new))
    return path


def test_micro_rotations_come_from_the_package(tmp_path):
    _, (_, directions) = qrd_model.phase_vector(1000, 300)
    assert len(directions) == qrd_model.MICRO_ROTATIONS

    current = f"MICRO_ROTATIONS = {qrd_model.MICRO_ROTATIONS};"
    other = 14 if qrd_model.MICRO_ROTATIONS != 14 else 12
    path = package_copy(tmp_path, current, f"MICRO_ROTATIONS = {other};")
    model = Model(path)
    assert model.micro_rotations == other
    magnitude, (_, directions) = model.phase_vector(1000, 300)
    assert len(directions) == other
    assert abs(magnitude - math.hypot(1000, 300)) < MAGNITUDE_TOLERANCE

    weights, columns = gen_cases.random_packet(7)
    assert model.select(weights, columns, 2).indices == qrd_model.select(weights, columns, 2).indices


def test_package_errors_are_loud(tmp_path):
    path = package_copy(tmp_path, "localparam int GAIN_SHIFT = 16;", "")
    with pytest.raises(PackageError, match="GAIN_SHIFT"):
        Model(path)

    path = package_copy(tmp_path, f"MICRO_ROTATIONS = {qrd_model.MICRO_ROTATIONS};", "MICRO_ROTATIONS = ROTATOR_WIDTH - 4;")
    with pytest.raises(PackageError, match="MICRO_ROTATIONS"):
        Model(path)

    with pytest.raises(PackageError):
        Model(tmp_path / "missing.sv")


# FIXED POINT

def test_rounding_and_saturation():
    assert [qrd_model.ingest_round(v) for v in (32767, -32768, 7, 8, -8, -9, 24)] == [2048, -2048, 0, 1, 0, -1, 2]
    assert [qrd_model.to_bank(v) for v in (1, 2, -2, -3, 6, 131071, -131072)] == [0, 1, 0, -1, 2, 32767, -32768]
    assert qrd_model.gain_correct(65536) == 39797
    assert qrd_model.gain_correct(1) == 1
    assert qrd_model.gain_correct(-1) == -1
    assert qrd_model.gain_correct(0) == 0


def test_micro_rotation_and_wrap():
    assert qrd_model.micro_rotate(1000, 400, 2, 1) == (1100, 150)
    assert qrd_model.micro_rotate(1000, -400, 2, 0) == (1100, -150)
    assert qrd_model.micro_rotate(-5, -5, 3, 1) == (-6, -4)

    with pytest.raises(WrapError):
        qrd_model.micro_rotate(131071, 131071, 0, 1)
    assert Model(allow_wrap=True).micro_rotate(131071, 131071, 0, 1) == (-2, 0)


def test_cordic_operations():
    rng = random.Random(11)
    for _ in range(500):
        re_part = rng.randrange(-65000, 65001)
        im_part = rng.randrange(-65000, 65001)
        magnitude, phi = qrd_model.phase_vector(re_part, im_part)
        assert abs(magnitude - math.hypot(re_part, im_part)) < MAGNITUDE_TOLERANCE
        assert phi[0] == (1 if qrd_model.gain_correct(re_part) < 0 else 0)
        assert qrd_model.rotate_a(re_part, im_part, phi)[0] == magnitude

        r = rng.randrange(0, 65000)
        r_new, g = qrd_model.givens_vector(r, magnitude)
        assert abs(r_new - math.hypot(r, magnitude)) < MAGNITUDE_TOLERANCE
        assert qrd_model.rotate_pair(r, magnitude, g)[0] == r_new

    assert qrd_model.phase_vector(0, 0) == (0, (0, [1] * qrd_model.MICRO_ROTATIONS))
    with pytest.raises(ValueError):
        qrd_model.givens_vector(-1, 5)


# SELECTION AGAINST FLOATING POINT

def test_selection_matches_float_qr():
    for weights, columns, (picks, rows, norms, _) in clear_packets(4, 8):
        selection = qrd_model.select(weights, columns, 8)
        assert selection.indices == picks
        assert np.max(np.abs(r_matrix(selection) - rows)) < R_TOLERANCE
        for k in range(8):
            free = [c for c in range(CANDIDATES) if c not in picks[:k]]
            model_norms = np.array(selection.norms_before[k])[free] / 2**22
            assert np.all(np.abs(model_norms - norms[k][free]) <= NORM_TOLERANCE * norms[k][free])


def test_users_one_and_eight():
    weights, columns, _ = clear_packets(1, 8)[0]
    one = qrd_model.select(weights, columns, 1)
    eight = qrd_model.select(weights, columns, 8)

    assert one.indices == eight.indices[:1]
    assert one.r_rows == eight.r_rows[:1]
    assert len(one.result_beats) == 2
    assert len(eight.result_beats) == 37
    assert one.result_beats[0] == (0, 0x80 | one.indices[0])
    assert one.result_beats[1][0] == 1
    assert len(set(eight.indices)) == 8

    with pytest.raises(ValueError):
        qrd_model.select(weights, columns, 0)
    with pytest.raises(ValueError):
        qrd_model.select(weights, columns, 9)


# CORNERS

def test_ties_go_to_the_lower_index():
    weights, columns = gen_cases.tie_packet()
    selection = qrd_model.select(weights, columns, 3)
    first, second = selection.norms_before[0], selection.norms_before[1]

    assert weights[2] * first[2] == weights[6] * first[6] == weights[13] * first[13]
    assert weights[20] * second[20] == weights[25] * second[25]
    assert selection.indices[:2] == [2, 20]
    for k, pivot in enumerate(selection.indices):
        norms = selection.norms_before[k]
        free = [c for c in range(CANDIDATES) if c not in selection.indices[:k]]
        assert weights[pivot] * norms[pivot] == max(weights[c] * norms[c] for c in free)


def test_zero_weights_pick_the_lowest_indices():
    weights, columns = gen_cases.zero_weight_packet()
    assert qrd_model.select(weights, columns, 8).indices == list(range(8))


def test_full_scale_columns_do_not_wrap():
    weights, columns = gen_cases.full_scale_packet()
    for column in columns:
        assert set(column) <= {(32767, 32767), (-32768, -32768)}
    assert {columns[0][0], columns[1][0]} == {(32767, 32767), (-32768, -32768)}

    selection = qrd_model.select(weights, columns, 8, trace=True)
    assert selection.norms_before[0] == [1 << 29] * CANDIDATES
    assert selection.indices[0] == 0

    pivot = complex(*selection.r_rows[0][0]) / 2048
    assert abs(pivot.real - FULL_SCALE_NORM) < R_TOLERANCE
    assert abs(pivot.imag) < R_TOLERANCE

    # In floating point (-1, -1) is slightly larger than (1-2^-15)(1+j), so column 1
    # would lead. Ingest rounds both to a magnitude of exactly 1, and the tie goes to 0.
    _, rows, _, _ = float_greedy(weights, columns, 1, forced=[0])
    assert np.max(np.abs(r_matrix(selection)[0] - rows[0])) < R_TOLERANCE

    largest = max(
        max(abs(tile["r_out"]), *(abs(part) for entry in tile["y_out"] for part in entry))
        for user in selection.trace for tile in user["tiles"]
    )
    assert largest < (FULL_SCALE_NORM + R_TOLERANCE) * 8192


def test_zero_pivot_row_is_an_exact_swap():
    weights, columns = gen_cases.zero_pivot_row_packet()
    assert columns[5][0] == (0, 0)
    assert columns[9][0] == (16384, 0)

    picks, rows, norms, margins = float_greedy(weights, columns, 2)
    assert min(margins) >= TIE_MARGIN

    selection = qrd_model.select(weights, columns, 2, trace=True)
    assert selection.indices == picks == [5, picks[1]]

    tile = selection.trace[0]["tiles"][0]
    assert tile["cmd"] == (1, 5, 0)
    assert tile["bank_after"][:16] == tile["bank_before"][:16]

    model_rows = r_matrix(selection)
    assert np.max(np.abs(model_rows - rows)) < R_TOLERANCE
    assert abs(selection.norms_before[1][9] / 2**22 - norms[1][9]) <= NORM_TOLERANCE * norms[1][9]

    # A Givens pass on row 0 would leave about cos(99.85 deg) x 0.5 = -0.086 of candidate 9 behind.
    assert abs(model_rows[0][9] - rows[0][9]) < 0.086 / 4


def test_norm_below_zero_is_clamped():
    weights, columns = gen_cases.clamp_packet()
    selection = qrd_model.select(weights, columns, 2)

    assert columns[30] == columns[20]
    assert selection.norms_before[0][30] < norm_squared(selection.r_rows[0][30])
    assert selection.norms_before[1][30] == 0
    assert selection.indices == [20, 0]


# TRACE AND STREAMS

def test_trace_is_self_consistent():
    weights, columns = gen_cases.random_packet(21)
    users = 3
    selection = qrd_model.select(weights, columns, users, trace=True)
    assert [user["k"] for user in selection.trace] == list(range(users))
    assert [user["j"] for user in selection.trace] == selection.indices

    previous_banks = None
    for k, user in enumerate(selection.trace):
        tiles = user["tiles"]
        pivot = user["j"]
        assert len(tiles) == 8
        assert tiles[0]["cmd"] == (1, pivot, k)
        assert tiles[0]["r_in"] is None and tiles[0]["y_in"] is None

        for t, tile in enumerate(tiles):
            if t:
                assert tile["cmd"] == (0, pivot, 0)
                assert tile["r_in"] == tiles[t - 1]["r_out"]
                assert tile["y_in"] == tiles[t - 1]["y_out"]
            if previous_banks:
                assert tile["bank_before"] == previous_banks[t]

            bank = list(tile["bank_before"])
            r, y = qrd_model.run_tile(bank, tile["cmd"], tile["r_in"], tile["y_in"])
            assert (r, y, bank) == (tile["r_out"], tile["y_out"], tile["bank_after"])
            assert tile["y_out"][pivot][0] == tile["r_out"]

        # Rows up to k of tile 0 are not written during the pass.
        assert tiles[0]["bank_after"][: 16 * (k + 1)] == tiles[0]["bank_before"][: 16 * (k + 1)]

        row = [(qrd_model.to_bank(re_part), qrd_model.to_bank(im_part)) for re_part, im_part in tiles[7]["y_out"]]
        assert row == selection.r_rows[k]
        written = user["bank0_after_writeback"]
        for c in range(CANDIDATES):
            assert qrd_model.read_entry(written, k, c) == row[c]
        outside = [n for n in range(128) if n // 16 != k]
        assert [written[n] for n in outside] == [tiles[0]["bank_after"][n] for n in outside]

        if k + 1 < users:
            for c in range(CANDIDATES):
                expected = max(0, selection.norms_before[k][c] - norm_squared(row[c]))
                assert selection.norms_before[k + 1][c] == expected
        previous_banks = [written] + [tile["bank_after"] for tile in tiles[1:]]


def test_packet_beats_layout():
    weights, columns = gen_cases.random_packet(31)
    beats = qrd_model.packet_beats(weights, columns)

    assert len(beats) == 516
    assert [last for last, _ in beats] == [0] * 515 + [1]
    assert all(0 <= data < 1 << 128 for _, data in beats)
    assert (beats[1][1] >> 48) & 0xFFFF == weights[11]
    assert beats[3][1] >> 112 == weights[31]

    c, b, e = 17, 9, 2
    entry = (beats[4 + 16 * c + b][1] >> (32 * e)) & 0xFFFFFFFF
    assert qrd_model.unpack_entry(entry) == columns[c][4 * b + e]


def test_result_beats_layout():
    weights, columns = gen_cases.random_packet(41)
    selection = qrd_model.select(weights, columns, 3)
    beats = selection.result_beats
    indices = selection.indices

    assert len(beats) == 1 + 3 * 4 // 2
    assert [last for last, _ in beats] == [0] * 6 + [1]
    assert beats[0][1] == sum((0x80 | index) << (8 * m) for m, index in enumerate(indices))

    expected = [(k, m) for k in range(3) for m in range(k, 3)]
    for (k, m), (_, data) in zip(expected, beats[1:]):
        assert (data >> 32) & 0x7 == k
        assert (data >> 35) & 0x7 == m
        assert (data >> 38) & 0x1F == indices[m]
        assert data >> 43 == 0
        assert qrd_model.unpack_entry(data & 0xFFFFFFFF) == selection.r_rows[k][indices[m]]
        if k == m:
            assert selection.r_rows[k][indices[m]][0] >= 0


# CASE GENERATOR

def run_generator(*arguments):
    return subprocess.run([sys.executable, str(GEN_CASES), *arguments], capture_output=True, text=True)


def test_generator_check_fails_on_a_stale_case(tmp_path):
    assert run_generator("--out", str(tmp_path)).returncode == 0
    for path in tmp_path.iterdir():
        assert path.read_text().splitlines()[0] == gen_cases.HEADER
    assert run_generator("--check", "--out", str(tmp_path)).returncode == 0

    output = tmp_path / "short.out.hex"
    lines = output.read_text().splitlines()
    lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
    output.write_text("\n".join(lines) + "\n")
    result = run_generator("--check", "--out", str(tmp_path), "--case", "short")
    assert result.returncode == 1
    assert "short.out.hex: differs" in result.stderr

    (tmp_path / "users.cfg.hex").unlink()
    (tmp_path / "old.in.hex").write_text("0\n")
    result = run_generator("--check", "--out", str(tmp_path))
    assert result.returncode == 1
    assert "users.cfg.hex: missing" in result.stderr
    assert "old.in.hex: not written" in result.stderr
