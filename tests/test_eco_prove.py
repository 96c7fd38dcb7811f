"""flow/rockling_qrd_eco/eco_prove.py on small cone pairs written here: a restructured AND and
a restructured mux that must be proved, a cone that differs only when 24 leaves are all 1 (as
the USERS load of run eco-17 differed only on one rare write), a report it cannot read, and a
missing Yosys."""
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "rockling_qrd_eco"))
import eco_prove  # noqa: E402

WIDE = [f"w{i}" for i in range(24)]

BASE = {
    "a": ("leaf", "P:a"),
    "b": ("leaf", "P:b"),
    "s": ("leaf", "F:select"),
    "and": ("gate", "~(~A | ~B)", [("A", "a"), ("B", "b")]),
    "mux": ("gate", "(A & B) | (~B & C)", [("A", "a"), ("B", "s"), ("C", "b")]),
    "rare": ("gate", "A", [("A", "a")]),
}

ECO = {
    "a": ("leaf", "P:a"),
    "b": ("leaf", "P:b"),
    "s": ("leaf", "F:select"),
    "one": ("const", "1"),
    "and": ("gate", "A & B & C", [("A", "b"), ("B", "a"), ("C", "one")]),
    "na": ("gate", "~(A & B)", [("A", "a"), ("B", "s")]),
    "nb": ("gate", "~(A & ~B)", [("A", "b"), ("B", "s")]),
    "mux": ("gate", "~(A & B)", [("A", "na"), ("B", "nb")]),
    "all": ("gate", " & ".join(f"P{i}" for i in range(24)), [(f"P{i}", w) for i, w in enumerate(WIDE)]),
    "rare": ("gate", "A ^ B", [("A", "a"), ("B", "all")]),
}
ECO.update({w: ("leaf", f"P:{w}") for w in WIDE})


def side(table, net):
    return (lambda n: table[n], net)


def points(*names):
    return [(name, side(BASE, name), side(ECO, name)) for name in names]


def test_restructured_cones_are_proved(tmp_path):
    assert eco_prove.prove(points("and", "mux"), str(tmp_path)) == {"and": True, "mux": True}


def test_rare_difference_is_not_proved(tmp_path):
    result = eco_prove.prove(points("and", "rare", "mux"), str(tmp_path))
    assert result == {"and": True, "rare": False, "mux": True}


def test_unread_report_fails(tmp_path):
    outputs = eco_prove.write_modules(points("and"), str(tmp_path / "cones.v"))
    with pytest.raises(eco_prove.ProofError):
        eco_prove.read_status("Executing EQUIV_STATUS pass.\nFound 1 $equiv cells in equiv:\n", outputs)
    with pytest.raises(eco_prove.ProofError):
        eco_prove.read_status("no report\n", outputs)


def test_missing_yosys_fails(tmp_path):
    with pytest.raises(eco_prove.ProofError):
        eco_prove.prove(points("and"), str(tmp_path), yosys=str(tmp_path / "no-yosys"))
