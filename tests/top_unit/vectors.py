#!/usr/bin/env python3
"""Write the unit-test vectors of the top's units from the reference model."""
import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import qrd_model  # noqa: E402


def random_packet(rng):
    weights = [rng.randrange(1 << 16) for _ in range(qrd_model.CANDIDATES)]
    columns = []
    for c in range(qrd_model.CANDIDATES):
        # Full range, including the most negative value, in some columns
        peak = 32768 if c % 4 == 0 else 20000
        columns.append([(rng.randrange(-peak, min(peak, 32768)), rng.randrange(-peak, min(peak, 32768)))
                        for _ in range(qrd_model.ANTENNAS)])
    return weights, columns


def ingest_banks(columns):
    banks = [[0] * qrd_model.BANK_WORDS for _ in range(qrd_model.TILES)]
    for c in range(qrd_model.CANDIDATES):
        for i in range(qrd_model.ANTENNAS):
            entry = (qrd_model.ingest_round(columns[c][i][0]), qrd_model.ingest_round(columns[c][i][1]))
            qrd_model.write_entry(banks[i // qrd_model.ROWS_PER_TILE], i % qrd_model.ROWS_PER_TILE, c, entry)
    return banks


def beat_lines(beats):
    return [f"{last:x}{data:032x}" for last, data in beats]


def write_ingest(folder, rng):
    """Two good packets, each after a malformed one.

    The first malformed packet ends early on an odd beat of bank 0, so its
    staging is still busy when the next packet starts. The second has 516
    beats without tlast and four more beats dropped up to its tlast.
    """
    good = [random_packet(rng) for _ in range(2)]
    stream = []

    early = qrd_model.packet_beats(*random_packet(rng))[:4 + 16 * 9 + 2]
    early[-1] = (1, early[-1][1])
    stream += early
    stream += qrd_model.packet_beats(*good[0])

    long = [(0, data) for _, data in qrd_model.packet_beats(*random_packet(rng))]
    long += [(0, rng.getrandbits(128)) for _ in range(3)] + [(1, rng.getrandbits(128))]
    stream += long
    stream += qrd_model.packet_beats(*good[1])

    (folder / "ingest_stream.hex").write_text("\n".join(beat_lines(stream)) + "\n")

    expected = []
    for weights, columns in good:
        selection = qrd_model.MODEL.select(weights, columns, 1)
        for c in range(qrd_model.CANDIDATES):
            expected.append(f"{weights[c]:04x}{selection.norms_before[0][c]:09x}")
    (folder / "ingest_norms.hex").write_text("\n".join(expected) + "\n")

    words = []
    for _, columns in good:
        for bank in ingest_banks(columns):
            words += [f"{word:016x}" for word in bank]
    (folder / "ingest_banks.hex").write_text("\n".join(words) + "\n")


def write_result(folder, rng):
    """Bank 0 contents, and for each user count the pivots and beats."""
    bank = [rng.getrandbits(64) for _ in range(qrd_model.BANK_WORDS)]
    (folder / "result_bank.hex").write_text("\n".join(f"{word:016x}" for word in bank) + "\n")

    cases = []
    beats = []
    for users in range(1, qrd_model.MAX_USERS + 1):
        indices = rng.sample(range(qrd_model.CANDIDATES), users)
        r_rows = []
        for k in range(users):
            row = [qrd_model.read_entry(bank, k, c) for c in range(qrd_model.CANDIDATES)]
            r_rows.append(row)
        cases.append(f"{users:x} " + " ".join(f"{index:02x}" for index in indices))
        beats += [f"{last:x}{data:016x}" for last, data in qrd_model.result_beats(indices, r_rows)]
    (folder / "result_cases.txt").write_text("\n".join(cases) + "\n")
    (folder / "result_beats.hex").write_text("\n".join(beats) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    write_ingest(arguments.folder, rng)
    write_result(arguments.folder, rng)
    return 0


if __name__ == "__main__":
    sys.exit(main())
