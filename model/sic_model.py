#!/usr/bin/env python3
# ============================================================================
# sic_model.py  Bit-exact reference model of Muntjac-SIC
# ============================================================================

import random
import sys

PORTS = 4
RB_MAX = 80
RB_SUBCARRIERS = 12
SUBCARRIERS_MAX = RB_MAX * RB_SUBCARRIERS
COEF_WORDS = RB_MAX * PORTS
MASK = {bits: (1 << bits) - 1 for bits in (1, 2, 7, 8, 10, 12, 16, 37, 40)}

# ----------------------------------------------------------------------------
# Arithmetic functions
# ----------------------------------------------------------------------------


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def slice_axis(z, qam):
    m = qam + 1
    levels = 1 << m
    a = z >> (12 - m)
    level = max(-(levels - 1), min(levels - 1, 2 * a + 1))
    return level * (1 << (11 - m))


# ----------------------------------------------------------------------------
# Word formats at the ports
# ----------------------------------------------------------------------------


def pack_sample(ports):
    """ports: four (y_i, y_q, r_i, r_q) tuples of 12-bit values."""
    word = 0
    for port, fields in enumerate(ports):
        for position, value in enumerate(fields):
            word |= (value & MASK[12]) << (48 * port + 12 * position)
    return word


def unpack_sample(word):
    ports = []
    for port in range(PORTS):
        fields = [signed(word >> (48 * port + 12 * position), 12) for position in range(4)]
        ports.append(tuple(fields))
    return ports


def pack_coef(w_i, w_q, h_i, h_q):
    return (w_i & MASK[16]) | (w_q & MASK[16]) << 16 | (h_i & MASK[16]) << 32 | (h_q & MASK[16]) << 48


def unpack_coef(word):
    return tuple(signed(word >> (16 * position), 16) for position in range(4))


def pack_output(index, z_i, z_q):
    return (z_i & MASK[16]) | (z_q & MASK[16]) << 16 | (index & MASK[10]) << 32


def output_beat(index, pair):
    """Output beat of global subcarriers index and index + 1."""
    low = pack_output(index, *pair[0])
    high = pack_output(index + 1, *pair[1])
    return low | high << 42


# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

RING_FIELDS = (
    ("num_rb",       0,  7),
    ("passes",       7,  2),
    ("qam",          9,  2),
    ("step1",        11, 8),
    ("step2",        19, 8),
    ("step3",        27, 8),
    ("leak_clear",   35, 1),
    ("status_clear", 36, 1),
    ("smp_err",      37, 1),
    ("bist_dirty",   38, 1),
    ("cfg_err",      39, 1),
)
RING_DEFAULT = dict(num_rb=80, passes=3, qam=3, step1=0x40, step2=0x40, step3=0x40,
                    leak_clear=0, status_clear=0, smp_err=0, bist_dirty=0, cfg_err=0)
STATUS_SMP_ERR = 1 << 37
STATUS_BIST_DIRTY = 1 << 38
STATUS_CFG_ERR = 1 << 39
STATUS_MASK = STATUS_SMP_ERR | STATUS_BIST_DIRTY | STATUS_CFG_ERR


def ring_word(**fields):
    values = dict(RING_DEFAULT)
    for name, value in fields.items():
        if name not in values:
            raise KeyError(name)
        values[name] = value
    word = 0
    for name, low, bits in RING_FIELDS:
        word |= (values[name] & ((1 << bits) - 1)) << low
    return word


def ring_fields(word):
    return {name: (word >> low) & ((1 << bits) - 1) for name, low, bits in RING_FIELDS}


class Config:
    """Ring values as the core applies them."""

    def __init__(self, word):
        fields = ring_fields(word)
        self.range_error = fields["num_rb"] == 0 or fields["num_rb"] > RB_MAX or fields["passes"] == 0
        self.num_rb = fields["num_rb"] if 1 <= fields["num_rb"] <= RB_MAX else RB_MAX
        self.passes = fields["passes"] if fields["passes"] else 3
        self.qam = fields["qam"]
        self.steps = (fields["step1"], fields["step2"], fields["step3"])
        self.leak_clear = fields["leak_clear"]
        self.status_clear = fields["status_clear"]


# ----------------------------------------------------------------------------
# One symbol
# ----------------------------------------------------------------------------


class Estimate:
    """Leakage estimate c and the zero flags. None marks a value that no test may rely on."""

    def __init__(self):
        self.c = [[None] * PORTS for _ in range(RB_MAX)]
        self.zero = [False] * RB_MAX

    def invalidate(self):
        self.c = [[None] * PORTS for _ in range(RB_MAX)]
        self.zero = [False] * RB_MAX

    def read(self, rb, port):
        return (0, 0) if self.zero[rb] else self.c[rb][port]


class Counters:
    """How often each saturation and clamp was reached, for the case report."""

    def __init__(self):
        self.counts = dict(e1_sat=0, z_sat=0, e2_sat=0, c_sat=0, slicer_clamp=0, rb=0, subcarrier=0)

    def add(self, name, value=1):
        self.counts[name] += value


def rb_pass(subcarriers, coefs, cvals, qam, step, counters=None):
    """One pass over one RB.

    subcarriers: 12 lists of four (y_i, y_q, r_i, r_q); coefs: four (w_i, w_q, h_i, h_q);
    cvals: four (c_i, c_q). Returns the 12 z values and the four updated c values.
    """
    c16 = [(ci >> 4, cq >> 4) for ci, cq in cvals]
    acc = [[0, 0] for _ in range(PORTS)]
    zs = []
    for ports in subcarriers:
        e1 = []
        for port in range(PORTS):
            y_i, y_q, r_i, r_q = ports[port]
            c_i, c_q = c16[port]
            leak_i = rnd(c_i * r_i - c_q * r_q, 14)
            leak_q = rnd(c_i * r_q + c_q * r_i, 14)
            e1_i = sat(y_i - leak_i, 14)
            e1_q = sat(y_q - leak_q, 14)
            if counters and (e1_i != y_i - leak_i or e1_q != y_q - leak_q):
                counters.add("e1_sat")
            e1.append((e1_i, e1_q))

        sum_i = 0
        sum_q = 0
        for port in range(PORTS):
            w_i, w_q, _, _ = coefs[port]
            e1_i, e1_q = e1[port]
            sum_i += w_i * e1_i - w_q * e1_q
            sum_q += w_i * e1_q + w_q * e1_i
        z_i = sat(rnd(sum_i, 14), 16)
        z_q = sat(rnd(sum_q, 14), 16)
        if counters and (z_i != rnd(sum_i, 14) or z_q != rnd(sum_q, 14)):
            counters.add("z_sat")
        zs.append((z_i, z_q))

        x_i = slice_axis(z_i, qam)
        x_q = slice_axis(z_q, qam)
        if counters:
            limit = (1 << (qam + 1)) - 1
            for z in (z_i, z_q):
                if abs(2 * (z >> (11 - qam)) + 1) > limit:
                    counters.add("slicer_clamp")

        for port in range(PORTS):
            _, _, h_i, h_q = coefs[port]
            u_i = rnd(h_i * x_i - h_q * x_q, 14)
            u_q = rnd(h_i * x_q + h_q * x_i, 14)
            e1_i, e1_q = e1[port]
            e2_i = sat(e1_i - u_i, 14)
            e2_q = sat(e1_q - u_q, 14)
            if counters and (e2_i != e1_i - u_i or e2_q != e1_q - u_q):
                counters.add("e2_sat")
            _, _, r_i, r_q = ports[port]
            acc[port][0] += r_i * e2_i + r_q * e2_q
            acc[port][1] += r_i * e2_q - r_q * e2_i

    updated = []
    for port in range(PORTS):
        for value in acc[port]:
            assert abs(value) < 1 << 29, "correlation exceeds the 32-bit accumulator bound"
        c_i, c_q = cvals[port]
        new_i = c_i + rnd(step * acc[port][0], 12)
        new_q = c_q + rnd(step * acc[port][1], 12)
        if counters and (sat(new_i, 20) != new_i or sat(new_q, 20) != new_q):
            counters.add("c_sat")
        updated.append((sat(new_i, 20), sat(new_q, 20)))
    if counters:
        counters.add("rb")
        counters.add("subcarrier", len(subcarriers))
    return zs, updated


def run_symbol(context, beats, estimate, counters=None):
    """All passes of one symbol. beats: delivered sample words in subcarrier order.

    Returns the z of the last pass, one (z_i, z_q) per subcarrier, or None for a
    subcarrier whose value depends on memory that holds no defined value.
    """
    zero_ports = [(0, 0, 0, 0)] * PORTS
    samples = [unpack_sample(word) for word in beats]
    samples += [zero_ports] * (context.num_rb * RB_SUBCARRIERS - len(samples))
    if context.clear:
        estimate.zero = [True] * RB_MAX
    output = [None] * (context.num_rb * RB_SUBCARRIERS)

    for number in range(context.passes):
        step = context.steps[number]
        last = number == context.passes - 1
        for rb in range(context.num_rb):
            first = rb * RB_SUBCARRIERS
            subcarriers = samples[first:first + RB_SUBCARRIERS]
            coefs = [context.coefs[PORTS * rb + port] for port in range(PORTS)]
            cvals = [estimate.read(rb, port) for port in range(PORTS)]
            if None in coefs or None in cvals:
                zs = [None] * RB_SUBCARRIERS
                estimate.c[rb] = [None] * PORTS
            else:
                zs, estimate.c[rb] = rb_pass(subcarriers, coefs, cvals, context.qam, step, counters)
            estimate.zero[rb] = False
            if last:
                output[first:first + RB_SUBCARRIERS] = zs
    return output


# ----------------------------------------------------------------------------
# Block at its ports
# ----------------------------------------------------------------------------


class Context:
    def __init__(self, config, clear, coefs, bank_valid, out_enable):
        self.num_rb = config.num_rb
        self.passes = config.passes
        self.qam = config.qam
        self.steps = config.steps
        self.clear = clear
        self.coefs = coefs
        self.bank_valid = bank_valid
        self.out_enable = out_enable


class Symbol:
    """A closed symbol and what the block sends for it."""

    def __init__(self, number, context, close_beat, early, late, z):
        self.number = number
        self.context = context
        self.close_beat = close_beat
        self.early = early
        self.late = late
        self.z = z

    def beats(self):
        """(out_data, out_last) of every output beat, empty when the output is disabled."""
        if not self.context.out_enable:
            return []
        words = []
        count = len(self.z) // 2
        for pair in range(count):
            values = self.z[2 * pair:2 * pair + 2]
            if None in values:
                raise ValueError(f"symbol {self.number}: output depends on undefined memory")
            words.append((output_beat(2 * pair, values), int(pair == count - 1)))
        return words


class Block:
    """Muntjac-SIC as seen at its ports, driven by the events that it accepts in order.

    Events: core reset, MBIST run, ring transfer received by the core, coefficient
    word accepted, sample beat accepted, status read. Closed symbols collect in
    symbols, with the accepted-beat count at which each closed.
    """

    def __init__(self, counters=None):
        self.counters = counters
        self.estimate = Estimate()
        self.status = 0
        self.pending = Config(ring_word())
        self.pending_new = False
        self.applied = Config(ring_word())
        self.staging = [None] * COEF_WORDS
        self.completed = None
        self.current = None
        self.clear_seen = False
        self.discarding = True
        self.late_discard = False
        self.open_context = None
        self.open_beats = []
        self.accepted = 0
        self.symbols = []
        self.reset(ring_word())

    def reset(self, ring_value):
        """Core reset. The core then receives a full copy of the ring."""
        self.status = 0
        self.staging = [None] * COEF_WORDS
        self.completed = None
        self.current = None
        self.estimate.invalidate()
        self.clear_seen = False
        self.discarding = True
        self.late_discard = False
        self.open_context = None
        self.open_beats = []
        self.ring_transfer(ring_value)

    def mbist(self):
        """A completed or aborted MBIST run. The applied and pending ring values stay."""
        self.status |= STATUS_BIST_DIRTY
        self.staging = [None] * COEF_WORDS
        self.completed = None
        self.current = None
        self.estimate.invalidate()
        self.clear_seen = False
        self.discarding = True
        self.late_discard = False
        self.open_context = None
        self.open_beats = []

    def ring_transfer(self, value):
        config = Config(value)
        if config.status_clear:
            self.status = 0
        if config.range_error:
            self.status |= STATUS_CFG_ERR
        self.pending = config
        self.pending_new = True

    def read_status(self):
        return self.status

    def coef_word(self, addr, data, last):
        if addr < COEF_WORDS:
            self.staging[addr] = unpack_coef(data)
        if last:
            self.completed = list(self.staging)

    def sample_beat(self, data, last, slot):
        """One accepted beat."""
        self.accepted += 1
        if self.discarding:
            if not slot:
                return
            self.discarding = False
        if self.late_discard:
            if last:
                self.late_discard = False
            return

        if self.open_context is None:
            self.open_context = self.start_symbol(slot)
            self.open_beats = []
        self.open_beats.append(data)
        expected = self.open_context.num_rb * RB_SUBCARRIERS
        count = len(self.open_beats)
        if last and count < expected:
            self.close_symbol(early=True, late=False)
        elif count == expected:
            if not last:
                self.late_discard = True
            self.close_symbol(early=False, late=not last)

    def start_symbol(self, slot):
        clear = False
        if slot:
            if self.pending_new:
                self.applied = self.pending
                clear = bool(self.pending.leak_clear)
                self.pending_new = False
            if self.completed is not None:
                self.current = self.completed
                self.completed = None
        if clear:
            self.clear_seen = True
        bank_valid = self.current is not None
        coefs = self.current if bank_valid else [None] * COEF_WORDS
        out_enable = bank_valid and self.clear_seen
        return Context(self.applied, clear, coefs, bank_valid, out_enable)

    def close_symbol(self, early, late):
        if early or late:
            self.status |= STATUS_SMP_ERR
        context = self.open_context
        z = run_symbol(context, self.open_beats, self.estimate, self.counters)
        self.symbols.append(Symbol(len(self.symbols), context, self.accepted - 1, early, late, z))
        self.open_context = None
        self.open_beats = []


# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def selftest_functions():
    check(rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-1, 1) == 0, "rnd rounds half up")
    check(rnd(0x2000, 14) == 1 and rnd(0x1FFF, 14) == 0 and rnd(-0x2000, 14) == 0, "rnd at 14 bits")
    check(rnd(-0x2001, 14) == -1, "rnd below half")
    check(sat(8192, 14) == 8191 and sat(-8193, 14) == -8192 and sat(5, 14) == 5, "sat at 14 bits")
    check(signed(0xFFF, 12) == -1 and signed(0x800, 12) == -2048, "signed")

    # Slicer points and boundaries of each order
    for qam in range(4):
        m = qam + 1
        step = 1 << (11 - m)
        levels = 1 << m
        check(slice_axis(0, qam) == step, f"qam {qam}: zero goes to the point above")
        check(slice_axis(-1, qam) == -step, f"qam {qam}: -1 LSB goes below")
        check(slice_axis(32767, qam) == (levels - 1) * step, f"qam {qam}: top clamp")
        check(slice_axis(-32768, qam) == -(levels - 1) * step, f"qam {qam}: bottom clamp")
        for level in range(-(levels - 1), levels, 2):
            point = level * step
            check(slice_axis(point, qam) == point, f"qam {qam}: point {point} maps to itself")
            check(slice_axis(point + step - 1, qam) == point, f"qam {qam}: upper half of {point}")
            if level > -(levels - 1):
                check(slice_axis(point - step, qam) == point, f"qam {qam}: lower boundary of {point}")
                check(slice_axis(point - step - 1, qam) == point - 2 * step, f"qam {qam}: below boundary of {point}")
    check(slice_axis(1023, 0) == 1024 and slice_axis(-1024, 0) == -1024, "QPSK points")
    check(slice_axis(300, 3) == 384 and slice_axis(256, 3) == 384 and slice_axis(255, 3) == 128, "256-QAM boundary")

    # Packing round trips and bit positions
    ports = [(1, -1, 2047, -2048), (-5, 6, 7, -8), (100, -100, 0, 1), (-2048, 2047, -1, 0)]
    word = pack_sample(ports)
    check(unpack_sample(word) == ports, "sample round trip")
    check((word >> 48) & 0xFFF == 0xFFB and (word >> 84) & 0xFFF == 0xFF8, "sample field positions")
    check(unpack_coef(pack_coef(-1, 2, -32768, 32767)) == (-1, 2, -32768, 32767), "coefficient round trip")
    beat = output_beat(958, [(-1, 2), (3, -32768)])
    check(beat & 0xFFFF == 0xFFFF and (beat >> 16) & 0xFFFF == 2 and (beat >> 32) & 0x3FF == 958, "output low half")
    check((beat >> 42) & 0xFFFF == 3 and (beat >> 58) & 0xFFFF == 0x8000 and (beat >> 74) == 959, "output high half")

    # Ring fields and out-of-range values
    word = ring_word(num_rb=5, passes=1, qam=0, step1=0x80, step2=0x11, step3=0xFF, leak_clear=1)
    fields = ring_fields(word)
    check(fields["num_rb"] == 5 and fields["passes"] == 1 and fields["step3"] == 0xFF and fields["leak_clear"] == 1, "ring fields")
    check(ring_word() & MASK[37] == 80 | 3 << 7 | 3 << 9 | 0x40 << 11 | 0x40 << 19 | 0x40 << 27, "ring defaults")
    bad = Config(ring_word(num_rb=0, passes=0))
    check(bad.range_error and bad.num_rb == 80 and bad.passes == 3, "out-of-range ring values")
    check(Config(ring_word(num_rb=81)).num_rb == 80 and not Config(ring_word(num_rb=80)).range_error, "NUM_RB range")


def selftest_arithmetic():
    # Hand-worked subcarrier: c16 = 0.5, r = 0.25, y = 0.25 gives e1 = 0.125
    c_half = 1 << 17
    ports = [(512, 0, 512, 0)] + [(0, 0, 0, 0)] * 3
    coefs = [(16384, 0, 16384, 0)] + [(0, 0, 0, 0)] * 3
    zs, updated = rb_pass([ports] * 12, coefs, [(c_half, 0)] + [(0, 0)] * 3, 3, 0)
    check(zs[0] == (256, 0), "z of the hand-worked subcarrier")
    check(updated[0] == (c_half, 0), "zero step leaves c")
    # x = (384, 128) at 256-QAM, so e2 = (-128, -128) and acc = 12 * 512 * (-128, -128)
    zs, updated = rb_pass([ports] * 12, coefs, [(c_half, 0)] + [(0, 0)] * 3, 3, 256)
    delta = rnd(256 * 12 * 512 * -128, 12)
    check(updated[0] == (c_half + delta, delta), "update of the hand-worked RB")

    # Conjugate: r = j, e2 = j gives acc_i = +1 product and acc_q = 0
    ports = [(0, 512, 0, 512)] + [(0, 0, 0, 0)] * 3
    coefs = [(0, 0, 0, 0)] * 4
    _, updated = rb_pass([ports], coefs, [(0, 0)] * 4, 0, 256)
    check(updated[0] == (rnd(256 * 512 * 512, 12), 0), "conjugate correlation")

    # Saturation of e1 and z
    ports = [(-2048, 2047, 2047, -2048)] * 4
    coefs = [(32767, -32768, 0, 0)] * 4
    cmax = (1 << 19) - 1
    counters = Counters()
    zs, _ = rb_pass([ports], coefs, [(cmax, -cmax)] * 4, 3, 0, counters)
    check(counters.counts["e1_sat"] > 0 and counters.counts["z_sat"] > 0, "saturation reached")
    check(all(-32768 <= value <= 32767 for value in zs[0]), "z in range")


def selftest_convergence():
    """Floating-point cross-check: the estimate converges on the leakage that is put in."""
    generator = random.Random(7)
    leak = [(generator.uniform(-0.2, 0.2), generator.uniform(-0.2, 0.2)) for _ in range(PORTS)]
    channel = [(generator.uniform(-0.5, 0.5), generator.uniform(-0.5, 0.5)) for _ in range(PORTS)]
    power = sum(h_i * h_i + h_q * h_q for h_i, h_q in channel)
    weight = [(h_i / power, -h_q / power) for h_i, h_q in channel]
    coefs = [(round(w_i * 16384), round(w_q * 16384), round(h_i * 16384), round(h_q * 16384))
             for (w_i, w_q), (h_i, h_q) in zip(weight, channel)]
    cvals = [(0, 0)] * PORTS
    errors = []
    for _ in range(12):
        subcarriers = []
        for _ in range(12):
            x = (generator.choice((-3, -1, 1, 3)) * 0.25, generator.choice((-3, -1, 1, 3)) * 0.25)
            ports = []
            for port in range(PORTS):
                r = (generator.gauss(0, 0.25), generator.gauss(0, 0.25))
                h_i, h_q = channel[port]
                c_i, c_q = leak[port]
                y_i = h_i * x[0] - h_q * x[1] + c_i * r[0] - c_q * r[1]
                y_q = h_i * x[1] + h_q * x[0] + c_i * r[1] + c_q * r[0]
                ports.append(tuple(sat(round(value * 2048), 12) for value in (y_i, y_q, r[0], r[1])))
            subcarriers.append(ports)
        _, cvals = rb_pass(subcarriers, coefs, cvals, 1, 0x80)
        errors.append(max(abs(cvals[p][0] / 2 ** 18 - leak[p][0]) + abs(cvals[p][1] / 2 ** 18 - leak[p][1]) for p in range(PORTS)))
    check(errors[-1] < 0.02 and errors[-1] < errors[0] / 4, f"estimate does not converge: {errors[0]:.4f} to {errors[-1]:.4f}")
    return errors[0], errors[-1]


def selftest_ports():
    """Port rules: discard until a slot, early and late close, clear, sets and banks."""
    block = Block()
    coef = pack_coef(8192, 0, 8192, 0)
    for addr in range(COEF_WORDS):
        block.coef_word(addr, coef, addr == COEF_WORDS - 1)
    block.ring_transfer(ring_word(num_rb=1, passes=1, leak_clear=1))
    beat = pack_sample([(100, -100, 10, 20)] * 4)
    block.sample_beat(beat, 1, 0)
    block.sample_beat(beat, 0, 0)
    check(not block.symbols and block.discarding, "beats before a slot are discarded")

    for index in range(12):
        block.sample_beat(beat, int(index == 11), int(index == 0))
    check(len(block.symbols) == 1 and block.symbols[0].context.out_enable, "first slot closes and outputs")
    check(block.status == 0, "a normal close sets no error")
    check(len(block.symbols[0].beats()) == 6 and block.symbols[0].beats()[-1][1] == 1, "six beats with out_last")

    for index in range(5):
        block.sample_beat(beat, int(index == 4), 0)
    early = block.symbols[-1]
    check(early.early and block.status & STATUS_SMP_ERR, "early close sets SMP_ERR")
    check(early.z[5:] == [(0, 0)] * 7, "missing subcarriers give zero")

    block.ring_transfer(ring_word(num_rb=1, passes=1, status_clear=1))
    check(block.status == 0, "STATUS_CLEAR clears")
    for index in range(15):
        block.sample_beat(beat, int(index == 14), 0)
    check(block.symbols[-1].late and block.late_discard is False, "late close discards up to smp_last")
    check(len(block.symbols) == 3, "late beats are no symbol")

    # A slot without a new update or set keeps both, and does not clear again
    for index in range(12):
        block.sample_beat(beat, int(index == 11), int(index == 0))
    check(not block.symbols[-1].context.clear and block.symbols[-1].context.out_enable, "clear is applied once")

    # After MBIST nothing is output until a set and a clear take effect
    block.mbist()
    check(block.status & STATUS_BIST_DIRTY, "BIST_DIRTY")
    for index in range(12):
        block.sample_beat(beat, int(index == 11), int(index == 0))
    check(not block.symbols[-1].context.out_enable, "no output after MBIST")
    block.ring_transfer(ring_word(num_rb=1, passes=1, leak_clear=1))
    for index in range(12):
        block.sample_beat(beat, int(index == 11), int(index == 0))
    check(not block.symbols[-1].context.out_enable, "no output without a set")
    for addr in range(COEF_WORDS):
        block.coef_word(addr, coef, addr == COEF_WORDS - 1)
    block.ring_transfer(ring_word(num_rb=1, passes=1, leak_clear=1))
    for index in range(12):
        block.sample_beat(beat, int(index == 11), int(index == 0))
    check(block.symbols[-1].context.out_enable, "set and clear together enable the output")

    # Zero flags: RBs beyond NUM_RB of the clear slot read zero until written
    block = Block()
    for addr in range(COEF_WORDS):
        block.coef_word(addr, coef, addr == COEF_WORDS - 1)
    generator = random.Random(3)
    beats = [pack_sample([tuple(generator.randrange(-600, 600) for _ in range(4)) for _ in range(4)]) for _ in range(96)]
    for num_rb, clear in ((8, 1), (4, 1), (8, 0)):
        block.ring_transfer(ring_word(num_rb=num_rb, passes=2, leak_clear=clear))
        for index in range(num_rb * 12):
            block.sample_beat(beats[index], int(index == num_rb * 12 - 1), int(index == 0))
    reference = Block()
    for addr in range(COEF_WORDS):
        reference.coef_word(addr, coef, addr == COEF_WORDS - 1)
    reference.ring_transfer(ring_word(num_rb=4, passes=2, leak_clear=1))
    for index in range(48):
        reference.sample_beat(beats[index], int(index == 47), int(index == 0))
    reference.ring_transfer(ring_word(num_rb=8, passes=2, leak_clear=0))
    for index in range(96):
        reference.sample_beat(beats[index], int(index == 95), int(index == 0))
    check(block.symbols[-1].z == reference.symbols[-1].z, "RBs beyond the clear slot start from zero")


def selftest():
    selftest_functions()
    selftest_arithmetic()
    first, last = selftest_convergence()
    selftest_ports()
    print(f"model self-check passed (estimate error {first:.4f} after one pass, {last:.4f} after twelve)")


if __name__ == "__main__":
    if sys.argv[1:] != ["--selftest"]:
        sys.exit("usage: sic_model.py --selftest")
    selftest()
