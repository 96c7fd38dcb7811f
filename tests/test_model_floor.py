import importlib.util
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
ECO_MODEL = REPOSITORY / "build" / "eco" / "model" / "qrd_model.py"
RELEASE_MODEL = REPOSITORY / "model" / "qrd_model.py"


def load_module(name, path):
    if not path.is_file():
        raise RuntimeError(f"{path} is missing; make eco-sources writes it")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# The patched model and release 1.3's are loaded under names of their own, so
# that neither replaces the other as qrd_model.
eco = load_module("qrd_model_eco", ECO_MODEL)
release = load_module("qrd_model_release", RELEASE_MODEL)


# CASE FILES

def hex_lines(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def read_case(name):
    config = [int(line, 16) for line in hex_lines(CASES / f"{name}.cfg.hex")]
    beats = [int(line, 16) for line in hex_lines(CASES / f"{name}.in.hex")]
    packets = []
    for p in range(config[0]):
        packet = beats[p * eco.PACKET_BEATS:(p + 1) * eco.PACKET_BEATS]
        weights = [(packet[c // 8] >> (16 * (c % 8))) & 0xFFFF for c in range(eco.CANDIDATES)]
        columns = []
        for c in range(eco.CANDIDATES):
            column = []
            for b in range(16):
                data = packet[4 + 16 * c + b]
                for e in range(4):
                    entry = (data >> (32 * e)) & 0xFFFFFFFF
                    column.append((signed16(entry & 0xFFFF), signed16(entry >> 16)))
            columns.append(column)
        packets.append((weights, columns, config[1 + p]))
    return packets


def read_pick_norms(name):
    norms = [int(line, 16) for line in hex_lines(CASES / f"{name}.norm.hex")]
    result = []
    for _, _, users in read_case(name):
        result.append(norms[:users])
        norms = norms[users:]
    assert not norms, f"{name}.norm.hex has more lines than users"
    return result


FLOOR_CASE = read_case("floor")
DESCENDING, MIXED, ZERO_NORM = FLOOR_CASE
FULL = [eco.select(weights, columns, users) for weights, columns, users in FLOOR_CASE]


def pick_norms(selection):
    return [selection.norms_before[k][index] for k, index in enumerate(selection.indices)]


def users_under_floor(norms, floor):
    for k in range(1, len(norms)):
        if norms[k] < floor:
            return k
    return len(norms)


# FLOOR 0 IS RELEASE 1.3

@pytest.mark.parametrize("name", ["workload", "corners", "floor"])
def test_floor_zero_matches_release_1_3(name):
    for weights, columns, users in read_case(name):
        old = release.select(weights, columns, users)
        new = eco.select(weights, columns, users, floor=0)
        assert new.indices == old.indices
        assert new.r_rows == old.r_rows
        assert new.norms_before == old.norms_before
        assert new.norms_after == old.norms_after
        assert new.result_beats == old.result_beats
        assert new.floor_stop is None


def test_default_floor_is_zero():
    weights, columns, users = DESCENDING
    assert eco.select(weights, columns, users).result_beats == FULL[0].result_beats


# STOPS

@pytest.mark.parametrize("k", range(1, eco.MAX_USERS))
def test_floor_at_a_norm_adds_the_pick_and_one_above_stops(k):
    weights, columns, users = DESCENDING
    norm = pick_norms(FULL[0])[k]

    added = eco.select(weights, columns, users, floor=norm)
    assert len(added.indices) == k + 1
    assert added.indices == FULL[0].indices[:len(added.indices)]

    stopped = eco.select(weights, columns, users, floor=norm + 1)
    assert stopped.indices == FULL[0].indices[:k]
    assert stopped.r_rows == FULL[0].r_rows[:k]
    assert stopped.result_beats == eco.result_beats(FULL[0].indices[:k], FULL[0].r_rows[:k])
    assert stopped.floor_stop == (FULL[0].indices[k], norm)


def test_stopped_pick_changes_no_norm_and_gets_no_pass():
    weights, columns, users = DESCENDING
    floor = pick_norms(FULL[0])[4] + 1
    stopped = eco.select(weights, columns, users, trace=True, floor=floor)
    assert len(stopped.trace) == 4
    assert stopped.norms_after == FULL[0].norms_before[4]


@pytest.mark.parametrize("floor", [(1 << 29) + 1, 0xFFFFFFFF])
def test_user_zero_is_always_added(floor):
    weights, columns, users = DESCENDING
    selection = eco.select(weights, columns, users, floor=floor)
    assert selection.indices == FULL[0].indices[:1]
    assert selection.result_beats == eco.result_beats(FULL[0].indices[:1], FULL[0].r_rows[:1])
    assert eco.select(weights, columns, 1, floor=floor).result_beats == selection.result_beats


def test_users_below_the_stop_point():
    weights, columns, _ = DESCENDING
    floor = pick_norms(FULL[0])[5] + 1
    assert eco.select(weights, columns, 3, floor=floor).result_beats == eco.select(weights, columns, 3).result_beats
    assert eco.select(weights, columns, 5, floor=floor).result_beats == eco.select(weights, columns, 5).result_beats
    assert len(eco.select(weights, columns, 6, floor=floor).indices) == 5


def test_floor_compares_the_norm_not_the_score():
    weights, columns, users = MIXED
    norms = pick_norms(FULL[1])
    strong = FULL[1].indices[2]

    # User 2's score in Q0.16 lies below a floor at user 1's norm, which its own norm passes.
    assert weights[strong] * norms[2] >> 16 < norms[1] <= norms[2]
    assert len(eco.select(weights, columns, users, floor=norms[1]).indices) == users


def test_first_pick_below_the_floor_ends_the_selection():
    weights, columns, users = MIXED
    norms = pick_norms(FULL[1])
    assert min(norms[2:]) > norms[1]
    selection = eco.select(weights, columns, users, floor=norms[1] + 1)
    assert selection.indices == FULL[1].indices[:1]


def test_zero_norm_pick():
    weights, columns, users = ZERO_NORM
    assert pick_norms(FULL[2])[2] == 0
    assert eco.select(weights, columns, users, floor=1).indices == FULL[2].indices[:2]
    assert eco.select(weights, columns, users, floor=0).indices == FULL[2].indices


@pytest.mark.parametrize("floor", [-1, 1 << 32])
def test_floor_outside_32_bits_is_refused(floor):
    weights, columns, users = ZERO_NORM
    with pytest.raises(ValueError):
        eco.select(weights, columns, users, floor=floor)


# THE TESTBENCH'S RULE

def test_pick_norm_file_matches_the_model():
    assert read_pick_norms("floor") == [pick_norms(selection) for selection in FULL]


@pytest.mark.parametrize("packet", range(len(FLOOR_CASE)))
def test_prefix_rule_of_the_testbench_matches_the_model(packet):
    """The testbench expects the prefix of the floor-0 result up to the first pick below the floor."""
    weights, columns, users = FLOOR_CASE[packet]
    norms = pick_norms(FULL[packet])
    floors = sorted({1, *norms, *(norm + 1 for norm in norms)})
    for floor in floors:
        count = users_under_floor(norms, floor)
        selection = eco.select(weights, columns, users, floor=floor)
        assert selection.result_beats == eco.result_beats(FULL[packet].indices[:count], FULL[packet].r_rows[:count])
