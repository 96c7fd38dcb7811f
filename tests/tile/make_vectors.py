#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))

import gen_cases
import qrd_model

CASE_WORDS = 512
Y_IN = 3
Y_OUT = Y_IN + qrd_model.CANDIDATES
BANK_BEFORE = Y_OUT + qrd_model.CANDIDATES
BANK_AFTER = BANK_BEFORE + qrd_model.BANK_WORDS

# (packet, users, [(user, tile), ...]): tile 0 and later tiles, user 0 and later users
PLAN = [
    ("workload", lambda: gen_cases.random_packet(100), 8, [(0, 0), (0, 3), (5, 0), (6, 7), (7, 0), (3, 1)]),
    ("workload", lambda: gen_cases.random_packet(101), 8, [(2, 0), (4, 5)]),
    ("full_scale", gen_cases.full_scale_packet, 2, [(0, 0), (1, 6)]),
    ("zero_pivot_row", gen_cases.zero_pivot_row_packet, 2, [(0, 0), (0, 2)]),
]


def pack_y(entry):
    re_part, im_part = entry
    mask = (1 << qrd_model.ROTATOR_WIDTH) - 1
    return ((im_part & mask) << qrd_model.ROTATOR_WIDTH) | (re_part & mask)


def case_words(tile_trace):
    start, pivot, skip = tile_trace["cmd"]
    words = [0] * CASE_WORDS
    words[0] = (start << 8) | (pivot << 3) | skip
    mask = (1 << qrd_model.ROTATOR_WIDTH) - 1
    if tile_trace["r_in"] is not None:
        words[1] = (1 << 32) | (tile_trace["r_in"] & mask)
    words[2] = tile_trace["r_out"] & mask
    if tile_trace["y_in"] is not None:
        for c, entry in enumerate(tile_trace["y_in"]):
            words[Y_IN + c] = pack_y(entry)
    for c, entry in enumerate(tile_trace["y_out"]):
        words[Y_OUT + c] = pack_y(entry)
    for address in range(qrd_model.BANK_WORDS):
        words[BANK_BEFORE + address] = tile_trace["bank_before"][address]
        words[BANK_AFTER + address] = tile_trace["bank_after"][address]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("--package", type=Path, default=qrd_model.PACKAGE)
    args = parser.parse_args()
    model = qrd_model.Model(args.package)

    lines = []
    names = []
    for name, packet, users, picks in PLAN:
        weights, columns = packet()
        trace = model.select(weights, columns, users, trace=True).trace
        for user, tile in picks:
            tile_trace = trace[user]["tiles"][tile]
            lines += [f"{word:016x}" for word in case_words(tile_trace)]
            names.append(f"{name} user {user} tile {tile} cmd {tile_trace['cmd']}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    args.output.with_suffix(".txt").write_text("\n".join(names) + "\n")
    print(f"{len(names)} cases written to {args.output}")


if __name__ == "__main__":
    main()
