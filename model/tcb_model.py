#!/usr/bin/env python3
"""Bit-exact reference model of the Swamphen-TCB correlator bank."""

import math
import sys

STATE_BITS = 128
CONFIG_BITS = 128
CONTEXT_BITS = 224
SLOTS = 480
TILES = 12
PASSES = 40
CHUNK_SAMPLES = 256
CHUNK_BEATS = 64
E1_LENGTH = 4092
L1C_LENGTH = 10230
LEGENDRE_LENGTH = 10223
E1_PAIRS = 24
E1_ROWS = 768
LEGENDRE_ROWS = 256
LEGENDRE_STRIDE = 40
EXPANSION = (0, 1, 1, 0, 1, 0, 0)
TMBOC_PHASES = (0, 4, 6, 29)
ACCUMULATOR_BITS = 20
COUNT_LIMIT = 65535
OVERRUN_LIMIT = 65535

CARRIER_COS = (7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7)
CARRIER_SIN = (1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1)

STATE_FIELDS = (
    ("theta", 0, 32),
    ("f", 32, 32),
    ("c", 64, 14),
    ("u", 78, 4),
    ("first", 82, 1),
    ("chunk", 96, 16),
)

CONFIG_FIELDS = (
    ("rho", 0, 32),
    ("r", 32, 30),
    ("pilot", 64, 14),
    ("pilot_ins", 78, 14),
    ("signal", 92, 1),
    ("spacing_field", 93, 3),
    ("data", 96, 14),
    ("data_ins", 110, 14),
)

CONTEXT_FIELDS = (
    ("valid", 1),
    ("slot", 9),
    ("generation", 1),
    ("first", 1),
    ("chunk", 16),
    ("carrier_phase", 32),
    ("carrier_rate", 32),
    ("code_fraction", 32),
    ("code_rate", 30),
    ("chip", 14),
    ("twelfth", 4),
    ("signal", 1),
    ("spacing", 3),
    ("pilot_window", 16),
    ("data_window", 16),
    ("mask_window", 16),
)

RECORD_HEAD_FIELDS = (
    ("valid", 1),
    ("slot", 9),
    ("generation", 1),
    ("first", 1),
    ("chunk", 16),
    ("epoch", 1),
    ("epoch_offset", 9),
    ("carrier_phase", 32),
    ("code_fraction", 32),
    ("chip", 14),
    ("twelfth", 4),
)
RECORD_HEAD_BITS = 120


def sum_count(taps):
    return 4 * taps + 4


def record_bits(taps):
    return RECORD_HEAD_BITS + 16 * sum_count(taps)


def result_beats(taps):
    return 1 + (ACCUMULATOR_BITS * sum_count(taps) + 63) // 64


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Field packing

def _pack_at(fields, values):
    word = 0
    for name, low, width in fields:
        word |= (int(values[name]) & ((1 << width) - 1)) << low
    return word


def _unpack_at(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


def _pack_seq(fields, values):
    word = 0
    low = 0
    for name, width in fields:
        word |= (int(values[name]) & ((1 << width) - 1)) << low
        low += width
    return word


def _unpack_seq(fields, word):
    values = {}
    low = 0
    for name, width in fields:
        values[name] = (word >> low) & ((1 << width) - 1)
        low += width
    return values


def pack_state(theta, f, c, u, first, chunk):
    return _pack_at(STATE_FIELDS, dict(theta=theta, f=f, c=c, u=u, first=first, chunk=chunk))


def unpack_state(word):
    return _unpack_at(STATE_FIELDS, word)


def pack_config(rho, r, signal, spacing_field, pilot, pilot_ins=0, data=0, data_ins=0):
    return _pack_at(CONFIG_FIELDS, dict(rho=rho, r=r, signal=signal, spacing_field=spacing_field,
                                        pilot=pilot, pilot_ins=pilot_ins, data=data, data_ins=data_ins))


def unpack_config(word):
    return _unpack_at(CONFIG_FIELDS, word)


def pack_context(context):
    return _pack_seq(CONTEXT_FIELDS, context)


def unpack_context(word):
    return _unpack_seq(CONTEXT_FIELDS, word)


def pack_record(record, taps=8):
    word = _pack_seq(RECORD_HEAD_FIELDS, record)
    for m, value in enumerate(record["sums"]):
        word |= (value & 0xFFFF) << (RECORD_HEAD_BITS + 16 * m)
    return word


def unpack_record(word, taps=8):
    record = _unpack_seq(RECORD_HEAD_FIELDS, word)
    record["sums"] = [signed(word >> (RECORD_HEAD_BITS + 16 * m), 16) for m in range(sum_count(taps))]
    return record


# Samples

def beats_to_samples(beats):
    samples = []
    for beat in beats:
        for k in range(4):
            byte = (beat >> (8 * k)) & 0xFF
            samples.append((signed(byte, 4), signed(byte >> 4, 4)))
    return samples


def samples_to_beats(samples):
    beats = []
    for b in range(len(samples) // 4):
        beat = 0
        for k in range(4):
            i, q = samples[4 * b + k]
            beat |= ((i & 0xF) | ((q & 0xF) << 4)) << (8 * k)
        beats.append(beat)
    return beats


def _as_samples(samples):
    if len(samples) == CHUNK_BEATS and not isinstance(samples[0], (tuple, list)):
        return beats_to_samples(samples)
    if len(samples) != CHUNK_SAMPLES:
        raise ValueError("a chunk is 256 samples or 64 beats")
    return [(int(i), int(q)) for i, q in samples]


# Codes

_legendre_cache = None


def legendre_sequence():
    global _legendre_cache
    if _legendre_cache is None:
        sequence = [0] * LEGENDRE_LENGTH
        for x in range(1, LEGENDRE_LENGTH):
            sequence[(x * x) % LEGENDRE_LENGTH] = 1
        _legendre_cache = sequence
    return list(_legendre_cache)


def legendre_rows():
    sequence = legendre_sequence()
    rows = []
    for row in range(LEGENDRE_ROWS):
        word = 0
        for i in range(64):
            word |= sequence[(LEGENDRE_STRIDE * row + i) % LEGENDRE_LENGTH] << i
        rows.append(word)
    return rows


def _legendre_from_rows(rows, j):
    return (rows[(j // LEGENDRE_STRIDE) % len(rows)] >> (j % LEGENDRE_STRIDE)) & 1


def _weil_chip(legendre, w, p, t):
    if t < p:
        j = t
    elif t < p + 7:
        return EXPANSION[t - p]
    else:
        j = t - 7
    j %= LEGENDRE_LENGTH
    return legendre(j) ^ legendre((j + w) % LEGENDRE_LENGTH)


def weil_code(w, p):
    sequence = legendre_sequence()
    return [_weil_chip(sequence.__getitem__, w, p, t) for t in range(L1C_LENGTH)]


def e1_rows(pairs):
    if len(pairs) > E1_PAIRS:
        raise ValueError("at most 24 E1 code pairs")
    rows = [0] * E1_ROWS
    for n, (data_chips, pilot_chips) in enumerate(pairs):
        for base, chips in ((32 * n, data_chips), (32 * n + 16, pilot_chips)):
            if len(chips) != E1_LENGTH:
                raise ValueError("an E1 code has 4092 chips")
            for i, chip in enumerate(chips):
                rows[base + i // 256] |= (chip & 1) << (i % 256)
    return rows


def e1_test_codes(count=E1_PAIRS, seed=0):
    # The Galileo E1 codes are not used here. Test codes come from xorshift32
    # (shifts 13, 17, 5) seeded with 0x9E3779B9 times (seed + 1), one bit per
    # step from bit 31; the hardware treats every code as data.
    state = (0x9E3779B9 * (seed + 1)) & 0xFFFFFFFF or 1
    pairs = []
    for _ in range(count):
        codes = []
        for _ in range(2):
            chips = []
            for _ in range(E1_LENGTH):
                state ^= (state << 13) & 0xFFFFFFFF
                state ^= state >> 17
                state ^= (state << 5) & 0xFFFFFFFF
                chips.append(state >> 31)
            codes.append(chips)
        pairs.append((codes[0], codes[1]))
    return pairs


def code_length(signal):
    return L1C_LENGTH if signal else E1_LENGTH


def code_chip(config, which, t, e1_rows, legendre_rows):
    """Chip t of the pilot (which='pilot') or data code of a configuration."""
    if isinstance(config, int):
        config = unpack_config(config)
    if config["signal"] == 0:
        pair = config["pilot"] & 0x1F
        row = 32 * pair + (16 if which == "pilot" else 0) + t // 256
        return (e1_rows[row % len(e1_rows)] >> (t % 256)) & 1
    if which == "pilot":
        w, p = config["pilot"], config["pilot_ins"]
    else:
        w, p = config["data"], config["data_ins"]
    return _weil_chip(lambda j: _legendre_from_rows(legendre_rows, j), w, p, t)


def windows(config_word, chip, e1_rows, legendre_rows):
    config = unpack_config(config_word) if isinstance(config_word, int) else config_word
    length = code_length(config["signal"])
    first_chip = (chip - 4) % length
    pilot = data = mask = 0
    for j in range(16):
        t = (first_chip + j) % length
        pilot |= code_chip(config, "pilot", t, e1_rows, legendre_rows) << j
        data |= code_chip(config, "data", t, e1_rows, legendre_rows) << j
        if config["signal"] and t % 33 in TMBOC_PHASES:
            mask |= 1 << j
    return pilot, data, mask


# Tile

def wipe_off(i, q, theta):
    index = (theta >> 28) & 0xF
    cos, sin = CARRIER_COS[index], CARRIER_SIN[index]
    return (i * cos + q * sin) >> 1, (q * cos - i * sin) >> 1


def _replica(window, place):
    chip = place // 12
    twelfth = place % 12
    a = -1 if (window >> chip) & 1 else 1
    b1 = 1 if twelfth < 6 else -1
    b6 = 1 if twelfth % 2 == 0 else -1
    return chip, a * b1, a * b6


def tile_pass(context, samples, taps=8):
    """One pass of a tile: context dict (CONTEXT_FIELDS) and a chunk, gives the record dict."""
    samples = _as_samples(samples)
    half = taps // 2
    spacing = context["spacing"] + 1
    signal = context["signal"]
    length = code_length(signal)
    theta0 = context["carrier_phase"]
    rho = context["carrier_rate"]
    rate = context["code_rate"]
    f = context["code_fraction"]
    c = context["chip"]
    u = context["twelfth"]
    place = 48 + u
    pilot, data, mask = context["pilot_window"], context["data_window"], context["mask_window"]

    si = [0] * (2 * taps + 2)
    sq = [0] * (2 * taps + 2)
    epoch_offset = None
    for n in range(CHUNK_SAMPLES):
        if epoch_offset is None:
            iw, qw = wipe_off(samples[n][0], samples[n][1], (theta0 + n * rho) & 0xFFFFFFFF)
            for k in range(taps):
                chip, boc11, boc61 = _replica(pilot, place + (k - half) * spacing)
                if signal:
                    if (mask >> chip) & 1:
                        boc11 = 0
                    else:
                        boc61 = 0
                si[2 * k] += boc11 * iw
                sq[2 * k] += boc11 * qw
                si[2 * k + 1] += boc61 * iw
                sq[2 * k + 1] += boc61 * qw
            _, boc11, boc61 = _replica(data, place)
            si[2 * taps] += boc11 * iw
            sq[2 * taps] += boc11 * qw
            si[2 * taps + 1] += boc61 * iw
            sq[2 * taps + 1] += boc61 * qw

        total = f + rate
        carry = total >> 32
        f = total & 0xFFFFFFFF
        place += carry
        u += carry
        if u == 12:
            u = 0
            c = (c + 1) & 0x3FFF
            if c == length:
                c = 0
                if epoch_offset is None:
                    epoch_offset = n + 1

    sums = []
    for x in range(2 * taps + 2):
        sums.append(si[x])
        sums.append(sq[x])
    return {
        "valid": context["valid"],
        "slot": context["slot"],
        "generation": context["generation"],
        "first": context["first"],
        "chunk": context["chunk"],
        "epoch": int(epoch_offset is not None),
        "epoch_offset": CHUNK_SAMPLES if epoch_offset is None else epoch_offset,
        "carrier_phase": (theta0 + CHUNK_SAMPLES * rho) & 0xFFFFFFFF,
        "code_fraction": f,
        "chip": c,
        "twelfth": u,
        "sums": sums,
    }


def make_context(state_word, config_word, e1_rows, legendre_rows, slot=0, generation=0, chunk=0, valid=1):
    state = unpack_state(state_word)
    config = unpack_config(config_word)
    pilot, data, mask = windows(config, state["c"], e1_rows, legendre_rows)
    return {
        "valid": valid,
        "slot": slot,
        "generation": generation,
        "first": state["first"],
        "chunk": chunk & 0xFFFF,
        "carrier_phase": state["theta"],
        "carrier_rate": config["rho"],
        "code_fraction": state["f"],
        "code_rate": config["r"],
        "chip": state["c"],
        "twelfth": state["u"],
        "signal": config["signal"],
        "spacing": config["spacing_field"],
        "pilot_window": pilot,
        "data_window": data,
        "mask_window": mask,
    }


def written_back_state(record):
    return pack_state(record["carrier_phase"], record["code_fraction"], record["chip"],
                      record["twelfth"], 0, record["chunk"])


def run_pass(state_word, config_word, samples, e1_rows, legendre_rows, taps=8, chunk=0):
    context = make_context(state_word, config_word, e1_rows, legendre_rows, chunk=chunk)
    record = tile_pass(context, samples, taps)
    return {
        "sums": record["sums"],
        "epoch": bool(record["epoch"]),
        "offset": record["epoch_offset"],
        "state_word": written_back_state(record),
        "context": context,
        "record": record,
    }


# Top

def takes_part(state_word, chunk):
    state = unpack_state(state_word)
    return state["first"] == 0 or ((chunk - state["chunk"]) & 0xFFFF) < 0x8000


class _Row:
    def __init__(self, sums):
        self.accumulators = [0] * sums
        self.count = 0
        self.open = False
        self.pending = False
        self.overrun = False
        self.epoch_chunk = 0
        self.epoch_offset = 0


class Bank:
    """Functional model of tcb_top: contexts, code memories, passes, accumulators, results."""

    def __init__(self, taps=8):
        self.taps = taps
        self.sums = sum_count(taps)
        self.state = [0] * SLOTS
        self.config = [0] * SLOTS
        self.enable = [False] * SLOTS
        self.generation = [0] * SLOTS
        self.e1 = [0] * E1_ROWS
        self.legendre = [0] * LEGENDRE_ROWS
        self.rows = [_Row(self.sums) for _ in range(SLOTS)]
        self.overrun = 0
        self.stalled = False
        self.results = {}
        self.sent = []
        self.records = []
        self.chunk = None
        self.samples = None

    def reset(self):
        """Core reset: flags, enables and counters clear, every SRAM keeps its contents."""
        self.enable = [False] * SLOTS
        self.generation = [0] * SLOTS
        for row in self.rows:
            row.open = False
            row.pending = False
            row.overrun = False
        self.overrun = 0

    # Contexts and enables
    def write_state(self, slot, word):
        self.state[slot] = word & ((1 << STATE_BITS) - 1)

    def write_config(self, slot, word):
        self.config[slot] = word & ((1 << CONFIG_BITS) - 1)

    def read_state(self, slot):
        return self.state[slot]

    def read_config(self, slot):
        return self.config[slot]

    def write_context_word(self, slot, index, value):
        """APB word index 0..7 of context slot; a state word of an enabled slot is refused (False)."""
        value &= 0xFFFFFFFF
        shift = 32 * (index % 4)
        if index < 4:
            if self.enable[slot]:
                return False
            self.state[slot] = (self.state[slot] & ~(0xFFFFFFFF << shift)) | (value << shift)
        else:
            self.config[slot] = (self.config[slot] & ~(0xFFFFFFFF << shift)) | (value << shift)
        return True

    def read_context_word(self, slot, index):
        word = self.state[slot] if index < 4 else self.config[slot]
        return (word >> (32 * (index % 4))) & 0xFFFFFFFF

    def set_enable(self, slot, on):
        if self.enable[slot] and not on:
            self.generation[slot] ^= 1
        self.enable[slot] = bool(on)

    def write_enable_word(self, k, value):
        for i in range(32):
            slot = 32 * k + i
            if slot < SLOTS:
                self.set_enable(slot, (value >> i) & 1)

    def read_enable_word(self, k):
        return sum(1 << i for i in range(32) if 32 * k + i < SLOTS and self.enable[32 * k + i])

    # Code memories
    def load_e1_rows(self, rows):
        self.e1 = [int(row) for row in rows] + [0] * (E1_ROWS - len(rows))

    def write_e1_row(self, row, value):
        self.e1[row] = value

    def load_legendre_rows(self, rows):
        self.legendre = [int(row) for row in rows] + [0] * (LEGENDRE_ROWS - len(rows))

    def write_legendre_row(self, row, value):
        self.legendre[row] = value

    # Results
    def set_stalled(self, stalled):
        """m_axis_tready held low (True) or released; a release sends every pending row."""
        self.stalled = bool(stalled)
        if not self.stalled:
            for slot in range(SLOTS):
                if self.rows[slot].pending:
                    self._send(slot)

    def clear_overrun(self):
        self.overrun = 0

    def take_results(self):
        results = self.results
        self.results = {}
        return results

    def result_beats(self, slot):
        row = self.rows[slot]
        header = (slot | (int(row.overrun) << 9) | (row.epoch_offset << 16)
                  | (row.epoch_chunk << 32) | (row.count << 48))
        vector = 0
        for m, value in enumerate(row.accumulators):
            vector |= (value & 0xFFFFF) << (ACCUMULATOR_BITS * m)
        beats = [header]
        for b in range(1, result_beats(self.taps)):
            beats.append((vector >> (64 * (b - 1))) & 0xFFFFFFFFFFFFFFFF)
        return beats

    def _send(self, slot):
        beats = self.result_beats(slot)
        row = self.rows[slot]
        row.pending = False
        row.overrun = False
        self.results.setdefault(slot, []).append(beats)
        self.sent.append((slot, beats))

    def accumulate(self, record):
        if not record["valid"] or record["generation"] != self.generation[record["slot"]]:
            return False
        slot = record["slot"]
        row = self.rows[slot]
        if record["first"] or not row.open:
            row.accumulators = list(record["sums"])
            row.count = 1
        else:
            low, high = -(1 << (ACCUMULATOR_BITS - 1)), (1 << (ACCUMULATOR_BITS - 1)) - 1
            row.accumulators = [min(high, max(low, a + s)) for a, s in zip(row.accumulators, record["sums"])]
            row.count = min(COUNT_LIMIT, row.count + 1)
        if row.pending:
            self.overrun = min(OVERRUN_LIMIT, self.overrun + 1)
            row.overrun = True
            row.pending = False
        if record["epoch"]:
            row.pending = True
            row.open = False
            row.epoch_chunk = record["chunk"]
            row.epoch_offset = record["epoch_offset"]
        else:
            row.open = True
        self.state[slot] = written_back_state(record)
        if row.pending and not self.stalled:
            self._send(slot)
        return True

    # Passes
    def start_chunk(self, samples, chunk):
        self.samples = _as_samples(samples)
        self.chunk = chunk & 0xFFFFFFFF

    def run_pass_index(self, p):
        """Pass p of the current chunk: slots 40t + p of the twelve tiles."""
        chunk16 = self.chunk & 0xFFFF
        records = []
        for tile in range(TILES):
            slot = PASSES * tile + p
            if not (self.enable[slot] and takes_part(self.state[slot], chunk16)):
                continue
            context = make_context(self.state[slot], self.config[slot], self.e1, self.legendre,
                                   slot=slot, generation=self.generation[slot], chunk=chunk16)
            records.append(tile_pass(context, self.samples, self.taps))
        for record in records:
            self.records.append(record)
            self.accumulate(record)
        return records

    def feed_chunk(self, samples, chunk):
        """One chunk (64 beats or 256 samples) with its chunk number; runs the whole round."""
        self.start_chunk(samples, chunk)
        records = []
        for p in range(PASSES):
            records.extend(self.run_pass_index(p))
        return records


# Self-test

def _selftest():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    # Carrier table
    for i in range(16):
        angle = 2 * math.pi * (i + 0.5) / 16
        check(CARRIER_COS[i] == round(7 * math.cos(angle)), f"carrier cos {i}")
        check(CARRIER_SIN[i] == round(7 * math.sin(angle)), f"carrier sin {i}")

    # Wipe-off range
    extreme = 0
    for i in range(-8, 8):
        for q in range(-8, 8):
            for index in range(16):
                iw, qw = wipe_off(i, q, index << 28)
                extreme = max(extreme, abs(iw), abs(qw))
    check(extreme <= 56, "wipe-off outside -56..56")

    # Legendre sequence and rows
    sequence = legendre_sequence()
    check(len(sequence) == LEGENDRE_LENGTH, "Legendre length")
    check(sequence[0] == 0 and sum(sequence) == (LEGENDRE_LENGTH - 1) // 2, "Legendre weight")
    check(all(sequence[k] != sequence[LEGENDRE_LENGTH - k] for k in range(1, LEGENDRE_LENGTH)),
          "Legendre symmetry")
    rows = legendre_rows()
    check(len(rows) == LEGENDRE_ROWS, "Legendre row count")
    check(all(_legendre_from_rows(rows, j) == sequence[j] for j in range(LEGENDRE_LENGTH)),
          "Legendre rows against the sequence")
    check(all(((rows[r] >> (LEGENDRE_STRIDE + i)) & 1) == ((rows[r + 1] >> i) & 1)
              for r in range(LEGENDRE_ROWS - 1) for i in range(24)), "Legendre row overlap")

    # Weil codes
    for w, p in ((1, 0), (5111, 412), (5097, 181), (10222, 10223), (2, 10222)):
        code = weil_code(w, p)
        check(len(code) == L1C_LENGTH, f"Weil length {w} {p}")
        check(code[p:p + 7] == list(EXPANSION)[:len(code[p:p + 7])], f"Weil expansion {w} {p}")
        config = pack_config(0, 0, 1, 0, w, p, w, p)
        check(all(code_chip(config, "pilot", t, [], rows) == code[t] for t in range(0, L1C_LENGTH, 7)),
              f"Weil code from rows {w} {p}")
        for chip in (0, 3, 4, 5000, 10226, 10229):
            pilot, data, mask = windows(config, chip, [], rows)
            start = (chip - 4) % L1C_LENGTH
            check(all(((pilot >> j) & 1) == code[(start + j) % L1C_LENGTH] for j in range(16)),
                  f"L1C window {w} {p} {chip}")
            check(pilot == data, f"L1C data window {w} {p} {chip}")
            check(all(((mask >> j) & 1) == int(((start + j) % L1C_LENGTH) % 33 in TMBOC_PHASES)
                      for j in range(16)), f"TMBOC mask {chip}")
    check(sum(weil_code(1, L1C_LENGTH)) > 4000, "Weil balance")

    # E1 rows
    pairs = e1_test_codes()
    check(pairs == e1_test_codes(), "E1 test codes repeat")
    memory = e1_rows(pairs)
    check(len(memory) == E1_ROWS, "E1 row count")
    for n in (0, 7, 23):
        config = pack_config(0, 0, 0, 0, n)
        for chip in (0, 1, 4, 255, 260, 4091):
            pilot, data, mask = windows(config, chip, memory, [])
            start = (chip - 4) % E1_LENGTH
            check(mask == 0, "E1 mask")
            check(all(((pilot >> j) & 1) == pairs[n][1][(start + j) % E1_LENGTH] for j in range(16)),
                  f"E1 pilot window {n} {chip}")
            check(all(((data >> j) & 1) == pairs[n][0][(start + j) % E1_LENGTH] for j in range(16)),
                  f"E1 data window {n} {chip}")
    check(all(memory[32 * n + 15] >> 252 == 0 and memory[32 * n + 31] >> 252 == 0 for n in range(24)),
          "E1 unused bits")

    # Packing round trips
    state = pack_state(0xDEADBEEF, 0x12345678, 4091, 11, 1, 0xBEEF)
    check(unpack_state(state) == dict(theta=0xDEADBEEF, f=0x12345678, c=4091, u=11, first=1, chunk=0xBEEF),
          "state round trip")
    check(state >> 112 == 0 and (state >> 83) & 0x1FFF == 0, "state reserved bits")
    config = pack_config(0xFFFFFFFF, (1 << 30) - 1, 1, 7, 10222, 10223, 9, 10223)
    check(unpack_config(config) == dict(rho=0xFFFFFFFF, r=(1 << 30) - 1, signal=1, spacing_field=7,
                                        pilot=10222, pilot_ins=10223, data=9, data_ins=10223),
          "config round trip")
    check((config >> 62) & 3 == 0 and config >> 124 == 0, "config ignored bits")
    check(sum(width for _, width in CONTEXT_FIELDS) == CONTEXT_BITS, "context width")
    check(sum(width for _, width in RECORD_HEAD_FIELDS) == RECORD_HEAD_BITS, "record head width")
    check(record_bits(8) == 696 and result_beats(8) == 13, "record and result sizes")
    samples = [((n % 16) - 8, 7 - (n % 16)) for n in range(256)]
    check(beats_to_samples(samples_to_beats(samples)) == samples, "beat round trip")

    # Pass against closed forms
    memory = e1_rows(pairs)
    for rho, rate, f0, u0, c0 in ((0x12345678, 644245094, 0xFFFFFFFF, 11, 4091),
                                  (0xFFFF0000, (1 << 30) - 1, 0, 0, 4088),
                                  (0, 0, 7, 3, 100)):
        state = pack_state(0x80000000, f0, c0, u0, 1, 5)
        config = pack_config(rho, rate, 0, 7, 3)
        result = run_pass(state, config, [(0, 0)] * 256, memory, [], chunk=77)
        after = unpack_state(result["state_word"])
        carries = (f0 + 256 * rate) >> 32
        position = (c0 * 12 + u0 + carries) % (12 * E1_LENGTH)
        check(after["theta"] == (0x80000000 + 256 * rho) & 0xFFFFFFFF, "carrier phase after a pass")
        check(after["f"] == (f0 + 256 * rate) & 0xFFFFFFFF, "code fraction after a pass")
        check((after["c"], after["u"]) == divmod(position, 12), "code position after a pass")
        check(after["first"] == 0 and after["chunk"] == 77, "written-back flags")
        check(result["sums"] == [0] * 36, "zero input gives zero sums")
        check(result["epoch"] == (c0 * 12 + u0 + carries >= 12 * E1_LENGTH), "epoch flag")

    # Prompt correlation peak
    config = pack_config(0, 644245094, 0, 1, 5)
    state = pack_state(0, 0, 1000, 0, 0, 0)
    context = make_context(state, config, memory, [])
    prompt = []
    f, u, c = 0, 0, 1000
    for n in range(256):
        chip = pairs[5][1][c]
        prompt.append(((-7 if chip else 7) * (1 if u < 6 else -1), 0))
        f += 644245094
        u += f >> 32
        f &= 0xFFFFFFFF
        if u == 12:
            u, c = 0, c + 1
    record = tile_pass(context, prompt)
    peak = [abs(record["sums"][4 * k]) for k in range(8)]
    expected = sum(24 if i > 0 else 25 for i, _ in prompt)
    check(peak.index(max(peak)) == 4 and peak[4] == expected, "prompt peak")

    # Accumulation and results
    bank = Bank()
    bank.load_e1_rows(memory)
    bank.write_state(0, pack_state(0, 0, E1_LENGTH - 4, 0, 1, 3))
    bank.write_config(0, pack_config(0, 644245094, 0, 0, 0))
    bank.set_enable(0, True)
    noise = samples_to_beats([((n * 5) % 16 - 8, (n * 3) % 16 - 8) for n in range(256)])
    check(bank.feed_chunk(noise, 2) == [], "start chunk not reached")
    first = bank.feed_chunk(noise, 3)
    check(len(first) == 1 and not first[0]["epoch"], "first pass")
    second = bank.feed_chunk(noise, 4)
    check(second[0]["epoch"], "epoch after two passes")
    check(0 in bank.results and len(bank.results[0]) == 1, "result sent")
    beats = bank.results[0][0]
    check(len(beats) == 13 and beats[0] & 0x1FF == 0 and beats[0] >> 48 == 2, "result header")
    check((beats[0] >> 16) & 0x1FF == second[0]["epoch_offset"] and (beats[0] >> 32) & 0xFFFF == 4,
          "result epoch fields")
    check(signed(beats[1], 20) == first[0]["sums"][0] + second[0]["sums"][0], "accumulator sum")
    bank.take_results()
    bank.set_stalled(True)
    for chunk in (5, 6):
        bank.write_state(0, pack_state(0, 0, E1_LENGTH - 1, 0, 0, 0))
        bank.feed_chunk(noise, chunk)
    check(bank.overrun == 1 and not bank.results, "overrun while stalled")
    bank.set_stalled(False)
    beats = bank.results.get(0, [[0]])[-1]
    check(len(bank.results.get(0, [])) == 1 and (beats[0] >> 9) & 1 and beats[0] >> 48 == 1,
          "overrun flag")
    bank.write_state(0, pack_state(0, 0, E1_LENGTH - 1, 0, 0, 0))
    bank.feed_chunk(noise, 7)
    check(not (bank.results[0][-1][0] >> 9) & 1, "overrun flag cleared")

    for text in failures:
        print("FAIL", text)
    print("SELFTEST", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main(argv):
    if len(argv) == 2 and argv[1] == "selftest":
        return _selftest()
    print("usage: tcb_model.py selftest", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
