PORTS = 32
BEAMS = 32
TWIDDLE = 23170
POWER_MAX = 65535
MASK32 = 0xFFFFFFFF

# REGISTERS
ID_ADDRESS = 0x000
CTRL_ADDRESS = 0x004
STATUS_ADDRESS = 0x008

TLAST_ERR = 1 << 0
TAG_ERR = 1 << 1
INIT_DONE = 1 << 8


# ARITHMETIC

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def twiddle(u):
    return (u * TWIDDLE + (1 << 14)) >> 15


def add(u, v):
    return (u[0] + v[0], u[1] + v[1])


def sub(u, v):
    return (u[0] - v[0], u[1] - v[1])


def times_minus_j(u):
    return (u[1], -u[0])


# BEAT PACKING

def unpack_beat(beat):
    elements = []
    for n in range(8):
        word = beat >> (32 * n)
        elements.append((to_signed(word, 16), to_signed(word >> 16, 16)))
    return elements


def pack_beat(elements):
    beat = 0
    for n, (i, q) in enumerate(elements):
        beat |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * n)
    return beat


# BEAM PROJECTION

def row_dft(x):
    a = [None] * 8
    for n in range(4):
        a[n] = add(x[n], x[n + 4])
        a[n + 4] = sub(x[n], x[n + 4])

    p, q = a[5]
    a[5] = (twiddle(p + q), twiddle(q - p))
    a[6] = times_minus_j(a[6])
    p, q = a[7]
    a[7] = (twiddle(q - p), twiddle(-p - q))

    b = [None] * 8
    for h in (0, 4):
        b[h] = add(a[h], a[h + 2])
        b[h + 1] = add(a[h + 1], a[h + 3])
        b[h + 2] = sub(a[h], a[h + 2])
        b[h + 3] = times_minus_j(sub(a[h + 1], a[h + 3]))

    c = [None] * 8
    for h in (0, 2, 4, 6):
        c[h] = add(b[h], b[h + 1])
        c[h + 1] = sub(b[h], b[h + 1])

    return [c[k] for k in (0, 4, 2, 6, 1, 5, 3, 7)]


def column_dft(beats):
    rows = [row_dft(unpack_beat(beat)) for beat in beats]
    y = [None] * BEAMS
    for pol in range(2):
        row0, row1 = rows[2 * pol], rows[2 * pol + 1]
        for r in range(8):
            y[16 * pol + r] = add(row0[r], row1[r])
            y[16 * pol + 8 + r] = sub(row0[r], row1[r])
    return y


def product_beam(y):
    return tuple(saturate(round_shift(part, 8), 12) for part in y)


def power_beam(y):
    return tuple(saturate(round_shift(part, 12), 8) for part in y)


def beam_power(y):
    i, q = power_beam(y)
    return i * i + q * q


def product(beam_i, beam_k):
    ai, bi = beam_i
    ak, bk = beam_k
    real = round_shift(ai * ak + bi * bk, 5)
    imag = round_shift(bi * ak - ai * bk, 5)
    return real, imag


# COVARIANCE LAYOUT

def entry_pairs(tracked_beams):
    diagonal = [(i, i) for i in range(tracked_beams)]
    upper = [(i, k) for i in range(tracked_beams) for k in range(i + 1, tracked_beams)]
    return diagonal + upper


def forget(value, shift):
    return value - (value >> shift)


# MODEL

class PortState:
    def __init__(self, tracked_beams):
        self.in_hop = False
        self.power = [0] * BEAMS
        self.beams = list(range(tracked_beams))
        self.entries = [(0, 0)] * len(entry_pairs(tracked_beams))


class ScaModel:
    def __init__(self, tracked_beams=3):
        self.tracked_beams = tracked_beams
        self.pairs = entry_pairs(tracked_beams)
        self.ports = [PortState(tracked_beams) for _ in range(PORTS)]
        self.shift2 = 0
        self.status = 0

    def write(self, address, data):
        if address == CTRL_ADDRESS:
            self.shift2 = data & 1
        elif address == STATUS_ADDRESS:
            self.status &= ~data

    def read(self, address):
        if address == ID_ADDRESS:
            return 0x5CA00100 | self.tracked_beams
        if address == CTRL_ADDRESS:
            return self.shift2
        if address == STATUS_ADDRESS:
            return self.status | INIT_DONE
        return 0

    def vector(self, port, beats, hop_first=False, hop_last=False, tlast_beats=(3,), tag_mismatch=False):
        # A vector with a protocol error is still processed, as four beats
        # counted by phase and with the tags of beat 0.
        if tuple(tlast_beats) != (3,):
            self.status |= TLAST_ERR
        if tag_mismatch:
            self.status |= TAG_ERR

        state = self.ports[port]
        y = column_dft(beats)

        # power words
        power = [beam_power(value) for value in y]
        if hop_first or not state.in_hop:
            state.power = power
        else:
            state.power = [min(POWER_MAX, old + new) for old, new in zip(state.power, power)]
        state.in_hop = not hop_last

        # covariance entries
        selected = [product_beam(y[beam]) for beam in state.beams]
        entries = []
        for (real, imag), (i, k) in zip(state.entries, self.pairs):
            real_part, imag_part = product(selected[i], selected[k])
            entries.append((to_signed(real + real_part, 32), to_signed(imag + imag_part, 32)))
        state.entries = entries

        if hop_last:
            self.merge(state)

    def select(self, power):
        ranked = sorted(range(BEAMS), key=lambda beam: (-power[beam], beam))
        return sorted(ranked[:self.tracked_beams])

    def merge(self, state):
        new_beams = self.select(state.power)
        shift = 2 if self.shift2 else 1
        old_index = {beam: i for i, beam in enumerate(state.beams)}
        old_entries = dict(zip(self.pairs, state.entries))

        entries = []
        for i, k in self.pairs:
            if new_beams[i] in old_index and new_beams[k] in old_index:
                real, imag = old_entries[(old_index[new_beams[i]], old_index[new_beams[k]])]
                entries.append((forget(real, shift), forget(imag, shift)))
            elif i == k:
                entries.append((state.power[new_beams[i]] << 3, 0))
            else:
                entries.append((0, 0))

        state.beams = new_beams
        state.entries = entries

    def readout(self, port):
        state = self.ports[port]
        tuser = 0
        for i, beam in enumerate(state.beams):
            tuser |= beam << (5 * i)
        words = tuple((imag & MASK32) << 32 | (real & MASK32) for real, imag in state.entries)
        return tuser, words
