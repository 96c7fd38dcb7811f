import re
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "qrd_pkg.sv"

# SIZES
ANTENNAS = 64
CANDIDATES = 32
MAX_USERS = 8
TILES = 8
ROWS_PER_TILE = 8
BANK_WORDS = 128
PACKET_BEATS = 516

# FORMATS
ROTATOR_WIDTH = 18           # Q5.13
BANK_WIDTH = 16              # Q5.11
WEIGHT_WIDTH = 16            # Q0.16

ROTATOR_MIN = -(1 << (ROTATOR_WIDTH - 1))
ROTATOR_MAX = (1 << (ROTATOR_WIDTH - 1)) - 1

PACKAGE_NAMES = ("MICRO_ROTATIONS", "GAIN_NUMERATOR", "GAIN_SHIFT")


def _shift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class PackageError(Exception):
    pass


class WrapError(ArithmeticError):
    pass


# PACKAGE PARAMETERS

def _parse_literal(text):
    text = text.replace("_", "").strip()
    if re.fullmatch(r"\d+", text):
        return int(text)
    based = re.fullmatch(r"(\d*)'([sS]?)([dDhHbBoO])([0-9a-fA-F]+)", text)
    if based:
        radix = {"d": 10, "h": 16, "b": 2, "o": 8}[based.group(3).lower()]
        return int(based.group(4), radix)
    return None


def read_package(path=PACKAGE):
    path = Path(path)
    try:
        source = path.read_text()
    except OSError as error:
        raise PackageError(f"cannot read {path}: {error}") from error

    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    found = {}
    pattern = r"localparam\s+(?:int\s+(?:unsigned\s+)?|integer\s+)?(\w+)\s*=\s*([^;]+);"
    for match in re.finditer(pattern, source):
        found.setdefault(match.group(1), match.group(2).strip())

    values = {}
    for name in PACKAGE_NAMES:
        if name not in found:
            raise PackageError(f"{path}: localparam {name} is missing")
        value = _parse_literal(found[name])
        if value is None:
            raise PackageError(f"{path}: {name} = {found[name]} is not an integer literal")
        values[name] = value

    if values["MICRO_ROTATIONS"] < 1 or values["MICRO_ROTATIONS"] >= ROTATOR_WIDTH:
        raise PackageError(f"{path}: MICRO_ROTATIONS = {values['MICRO_ROTATIONS']} is out of range")
    if values["GAIN_SHIFT"] < 1 or not 0 < values["GAIN_NUMERATOR"] < (1 << values["GAIN_SHIFT"]):
        raise PackageError(f"{path}: GAIN_NUMERATOR / 2**GAIN_SHIFT is not a gain below 1")
    return values


# FIXED-POINT HELPERS

def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def ingest_round(q15):
    return saturate((q15 + 8) >> 4, BANK_WIDTH)


def to_bank(v18):
    return saturate((v18 + 2) >> 2, BANK_WIDTH)


def to_datapath(bank):
    return bank << 2


def pack_entry(re_part, im_part):
    return ((im_part & 0xFFFF) << 16) | (re_part & 0xFFFF)


def unpack_entry(entry):
    return wrap(entry & 0xFFFF, 16), wrap((entry >> 16) & 0xFFFF, 16)


def bank_address(row, candidate):
    return ROWS_PER_TILE * 2 * row + candidate // 2


def read_entry(bank, row, candidate):
    word = bank[bank_address(row, candidate)]
    return unpack_entry(word >> (32 * (candidate & 1)))


def write_entry(bank, row, candidate, entry):
    address = bank_address(row, candidate)
    shift = 32 * (candidate & 1)
    bank[address] = (bank[address] & ~(0xFFFFFFFF << shift)) | (pack_entry(*entry) << shift)


def write_row(bank, row, entries):
    for pair in range(CANDIDATES // 2):
        bank[16 * row + pair] = pack_entry(*entries[2 * pair]) | (pack_entry(*entries[2 * pair + 1]) << 32)


# SELECTION RESULT

@dataclass
class Selection:
    indices: list
    r_rows: list
    norms_before: list
    norms_after: list
    result_beats: list
    trace: list = None


class Model:

    def __init__(self, package=PACKAGE, allow_wrap=False):
        values = read_package(package)
        self.package = Path(package)
        self.micro_rotations = values["MICRO_ROTATIONS"]
        self.gain_numerator = values["GAIN_NUMERATOR"]
        self.gain_shift = values["GAIN_SHIFT"]
        self.allow_wrap = allow_wrap

    # CORDIC PRIMITIVES

    def gain_correct(self, v):
        product = v * self.gain_numerator + (1 << (self.gain_shift - 1))
        return saturate(product >> self.gain_shift, ROTATOR_WIDTH)

    def _wrapped(self, x, y, n):
        if not self.allow_wrap:
            raise WrapError(f"micro-rotation {n} leaves 18 bits: x = {x}, y = {y}")
        return wrap(x, ROTATOR_WIDTH), wrap(y, ROTATOR_WIDTH)

    def micro_rotate(self, x, y, n, d):
        if d:
            x, y = x + _shift_round(y, n), y - _shift_round(x, n)
        else:
            x, y = x - _shift_round(y, n), y + _shift_round(x, n)
        if not (ROTATOR_MIN <= x <= ROTATOR_MAX and ROTATOR_MIN <= y <= ROTATOR_MAX):
            x, y = self._wrapped(x, y, n)
        return x, y

    def _rotate(self, x, y, directions):
        for n, d in enumerate(directions):
            if d:
                x, y = x + _shift_round(y, n), y - _shift_round(x, n)
            else:
                x, y = x - _shift_round(y, n), y + _shift_round(x, n)
            if x > ROTATOR_MAX or x < ROTATOR_MIN or y > ROTATOR_MAX or y < ROTATOR_MIN:
                x, y = self._wrapped(x, y, n)
        return x, y

    def _vector(self, x, y):
        directions = []
        for n in range(self.micro_rotations):
            if y >= 0:
                directions.append(1)
                x, y = x + _shift_round(y, n), y - _shift_round(x, n)
            else:
                directions.append(0)
                x, y = x - _shift_round(y, n), y + _shift_round(x, n)
            if x > ROTATOR_MAX or x < ROTATOR_MIN or y > ROTATOR_MAX or y < ROTATOR_MIN:
                x, y = self._wrapped(x, y, n)
        return x, y, directions

    # ROW OPERATIONS

    def phase_vector(self, re_part, im_part):
        x = self.gain_correct(re_part)
        y = self.gain_correct(im_part)
        quadrant = 1 if x < 0 else 0
        if quadrant:
            x = saturate(-x, ROTATOR_WIDTH)
            y = saturate(-y, ROTATOR_WIDTH)
        magnitude, _, directions = self._vector(x, y)
        return magnitude, (quadrant, directions)

    def rotate_a(self, re_part, im_part, phi):
        quadrant, directions = phi
        x = self.gain_correct(re_part)
        y = self.gain_correct(im_part)
        if quadrant:
            x = saturate(-x, ROTATOR_WIDTH)
            y = saturate(-y, ROTATOR_WIDTH)
        return self._rotate(x, y, directions)

    def givens_vector(self, r, m):
        if r < 0 or m < 0:
            raise ValueError(f"Givens vectoring needs non-negative inputs, got r = {r}, m = {m}")
        r_new, _, directions = self._vector(self.gain_correct(r), self.gain_correct(m))
        return r_new, directions

    def rotate_pair(self, a, b, g):
        return self._rotate(self.gain_correct(a), self.gain_correct(b), g)

    # ONE TILE, ONE USER

    def run_tile(self, bank, cmd, r_in=None, y_in=None):
        """Update bank in place and return (r_out, y_out)."""
        start, pivot, skip = cmd
        r = r_in
        y = None if y_in is None else [tuple(entry) for entry in y_in]
        if not start and (r is None or y is None):
            raise ValueError("a tile without the start bit needs r and y from the chain")

        for slot in range(ROWS_PER_TILE):
            if start and slot < skip:
                continue

            pivot_re, pivot_im = read_entry(bank, slot, pivot)
            m, phi = self.phase_vector(to_datapath(pivot_re), to_datapath(pivot_im))
            rotated = []
            for c in range(CANDIDATES):
                entry_re, entry_im = read_entry(bank, slot, c)
                rotated.append(self.rotate_a(to_datapath(entry_re), to_datapath(entry_im), phi))

            # Row k keeps its old contents until the top writes R over it.
            if start and slot == skip:
                r = m
                y = rotated
                continue

            r, g = self.givens_vector(r, m)
            row = []
            for c in range(CANDIDATES):
                y_re, x_re = self.rotate_pair(y[c][0], rotated[c][0], g)
                y_im, x_im = self.rotate_pair(y[c][1], rotated[c][1], g)
                y[c] = (y_re, y_im)
                row.append((to_bank(x_re), to_bank(x_im)))
            write_row(bank, slot, row)

        return r, y

    # SELECTION

    def select(self, weights, columns, users, trace=False):
        _check_inputs(weights, columns, users)

        banks = [[0] * BANK_WORDS for _ in range(TILES)]
        norms = []
        for c in range(CANDIDATES):
            norm = 0
            for i in range(ANTENNAS):
                entry = (ingest_round(columns[c][i][0]), ingest_round(columns[c][i][1]))
                write_entry(banks[i // ROWS_PER_TILE], i % ROWS_PER_TILE, c, entry)
                norm += entry[0] * entry[0] + entry[1] * entry[1]
            norms.append(norm)

        indices = []
        r_rows = []
        norms_before = []
        user_traces = []
        for k in range(users):
            norms_before.append(list(norms))

            # Argmax, lower index on ties
            pivot = None
            best = -1
            for c in range(CANDIDATES):
                if c in indices:
                    continue
                score = weights[c] * norms[c]
                if score > best:
                    best = score
                    pivot = c
            indices.append(pivot)

            # Chain through the tiles
            tiles = []
            r = None
            y = None
            for t in range(TILES):
                cmd = (1, pivot, k) if t == 0 else (0, pivot, 0)
                bank_before = list(banks[t]) if trace else None
                r_in, y_in = r, y
                r, y = self.run_tile(banks[t], cmd, r_in, y_in)
                if trace:
                    tiles.append({
                        "cmd": cmd,
                        "r_in": r_in,
                        "y_in": None if y_in is None else list(y_in),
                        "bank_before": bank_before,
                        "r_out": r,
                        "y_out": list(y),
                        "bank_after": list(banks[t]),
                    })

            # R write-back and norm update
            row = [(to_bank(y_re), to_bank(y_im)) for y_re, y_im in y]
            r_rows.append(row)
            write_row(banks[0], k, row)
            for c in range(CANDIDATES):
                re_part, im_part = row[c]
                norms[c] = max(0, norms[c] - (re_part * re_part + im_part * im_part))

            if trace:
                user_traces.append({
                    "k": k,
                    "j": pivot,
                    "tiles": tiles,
                    "bank0_after_writeback": list(banks[0]),
                })

        return Selection(
            indices=indices,
            r_rows=r_rows,
            norms_before=norms_before,
            norms_after=list(norms),
            result_beats=result_beats(indices, r_rows),
            trace=user_traces if trace else None,
        )


def _check_inputs(weights, columns, users):
    if not 1 <= users <= MAX_USERS:
        raise ValueError(f"USERS must be 1 to {MAX_USERS}, got {users}")
    if len(weights) != CANDIDATES or len(columns) != CANDIDATES:
        raise ValueError(f"need {CANDIDATES} weights and {CANDIDATES} columns")
    for weight in weights:
        if not 0 <= weight < (1 << WEIGHT_WIDTH):
            raise ValueError(f"weight {weight} is not Q0.16")
    for column in columns:
        if len(column) != ANTENNAS:
            raise ValueError(f"a column needs {ANTENNAS} entries, got {len(column)}")
        for re_part, im_part in column:
            if not (-32768 <= re_part <= 32767 and -32768 <= im_part <= 32767):
                raise ValueError(f"entry ({re_part}, {im_part}) is not Q1.15")


# STREAMS

def packet_beats(weights, columns):
    _check_inputs(weights, columns, 1)
    beats = []
    for w in range(4):
        data = 0
        for e in range(8):
            data |= weights[8 * w + e] << (16 * e)
        beats.append(data)
    for c in range(CANDIDATES):
        for b in range(16):
            data = 0
            for e in range(4):
                data |= pack_entry(*columns[c][4 * b + e]) << (32 * e)
            beats.append(data)
    return [(int(n == PACKET_BEATS - 1), data) for n, data in enumerate(beats)]


def result_beats(indices, r_rows):
    users = len(indices)
    index_data = 0
    for m, index in enumerate(indices):
        index_data |= (0x80 | index) << (8 * m)
    beats = [(0, index_data)]
    for k in range(users):
        for m in range(k, users):
            index = indices[m]
            data = pack_entry(*r_rows[k][index]) | (k << 32) | (m << 35) | (index << 38)
            beats.append((0, data))
    beats[-1] = (1, beats[-1][1])
    return beats


# DEFAULT MODEL FROM rtl/qrd_pkg.sv

MODEL = Model()
MICRO_ROTATIONS = MODEL.micro_rotations
GAIN_NUMERATOR = MODEL.gain_numerator
GAIN_SHIFT = MODEL.gain_shift

gain_correct = MODEL.gain_correct
micro_rotate = MODEL.micro_rotate
phase_vector = MODEL.phase_vector
rotate_a = MODEL.rotate_a
givens_vector = MODEL.givens_vector
rotate_pair = MODEL.rotate_pair
run_tile = MODEL.run_tile
select = MODEL.select
