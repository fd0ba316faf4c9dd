import cmath
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

from sca_model import (
    BEAMS, CTRL_ADDRESS, ID_ADDRESS, PORTS, POWER_MAX, STATUS_ADDRESS, ScaModel, beam_power, column_dft,
    pack_beat,
)

TRACKED_BEAMS = 3
CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 32768

# A readout may return the port's state after any prefix of the stream from 8
# vectors before its request to 70 after it. The lower end covers vectors still
# in the pipeline, the upper end a wait behind merges and earlier readouts. It
# never returns a state before the port's last merge, because a readout waits
# while its port has a merge pending.
WINDOW_BEFORE = 8
WINDOW_AFTER = 70

# The bench fails a readout whose first result beat comes more than 104 frames
# after its request is taken, and takes the next request at most two frames
# after that beat. Beat 0 of a vector is taken at most once per frame.
READOUT_WAIT_FRAMES = 104
READOUT_TURN_FRAMES = 2

# CYCLE ESTIMATE
DRAIN_CYCLES = 600
READOUT_CYCLES = 12
REGISTER_CYCLES = 30
MERGE_CYCLES = 32


# SAMPLES

def clamp16(value):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, round(value)))


def empty_vector():
    return [[[0j] * 8 for _ in range(2)] for _ in range(2)]


def add_plane_wave(samples, pol, u, v, gain):
    for m in range(2):
        for n in range(8):
            samples[pol][m][n] += gain * cmath.exp(2j * math.pi * (u * n / 8 + v * m / 2))


def add_beam(samples, beam, gain):
    add_plane_wave(samples, beam // 16, beam % 8, beam // 8 % 2, gain)


def to_beats(samples):
    beats = []
    for pol in range(2):
        for m in range(2):
            beats.append(pack_beat([(clamp16(s.real), clamp16(s.imag)) for s in samples[pol][m]]))
    return beats


def complex_gauss(generator, sigma):
    return complex(generator.gauss(0, sigma), generator.gauss(0, sigma)) / math.sqrt(2)


def random_phase(generator):
    return cmath.exp(2j * math.pi * generator.random())


def quarter_turn(generator):
    return 1j ** generator.randrange(4)


class Channel:
    def __init__(self, generator, level_dbfs=-12.0, snr_db=20.0):
        self.generator = generator
        level = FULL_SCALE * 10 ** (level_dbfs / 20)
        weights = [1.0] + [generator.uniform(0.1, 0.6) for _ in range(generator.randint(1, 3))]
        scale = level * math.sqrt(2 / sum(weights))
        self.paths = []
        for weight in weights:
            tilt = generator.uniform(0, math.pi / 2)
            self.paths.append({
                "gain": scale * math.sqrt(weight),
                "pol": (math.cos(tilt), math.sin(tilt)),
                "u": generator.uniform(0, 8),
                "v": generator.uniform(0, 2),
            })
        self.noise = level * 10 ** (-snr_db / 20)

    def drift(self):
        for path in self.paths:
            path["u"] = (path["u"] + self.generator.gauss(0, 0.2)) % 8
            path["v"] = (path["v"] + self.generator.gauss(0, 0.05)) % 2

    def vector(self):
        samples = empty_vector()

        # Rician paths, K-factor 3
        for path in self.paths:
            fading = math.sqrt(0.75) * random_phase(self.generator) + complex_gauss(self.generator, 0.5)
            for pol in range(2):
                gain = path["gain"] * path["pol"][pol] * fading
                add_plane_wave(samples, pol, path["u"], path["v"], gain)

        for pol in range(2):
            for m in range(2):
                for n in range(8):
                    samples[pol][m][n] += complex_gauss(self.generator, self.noise)
        return to_beats(samples)


# CASE RECORDS

@dataclass
class Readout:
    number: int
    port: int
    position: int  # vectors ahead of the request
    lower: int
    after: int | None
    drained: int | None = None  # vectors ahead of the next drain
    positioned: bool = False  # snapshots carry the position from which they hold


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = ScaModel(TRACKED_BEAMS)
        self.records = []
        self.history = [[(0, self.model.readout(port))] for port in range(PORTS)]
        self.vectors = 0
        self.settled = 0
        self.readouts = 0
        self.time = 0
        self.readout_time = 0
        self.longest_wait = 0
        self.merge_done = [0] * PORTS
        self.last_merge = [0] * PORTS

    def write(self, address, data):
        self.records.append(f"A W {address:03x} {data:08x}")
        self.model.write(address, data)
        self.time += REGISTER_CYCLES

    def read(self, address):
        self.records.append(f"A R {address:03x} {self.model.read(address):08x}")
        self.time += REGISTER_CYCLES

    def check_status(self):
        self.records.append(f"F status {self.model.read(STATUS_ADDRESS):08x}")
        self.time += REGISTER_CYCLES

    def vector(self, port, beats, first=False, last=False, tlast_error=False, tag_error=False, pause=0):
        flags = first | last << 1 | tlast_error << 2 | tag_error << 3 | pause << 4
        self.records.append(f"V {port:02x} {flags:02x} " + " ".join(f"{beat:064x}" for beat in beats))
        self.model.vector(port, beats, first, last, (1,) if tlast_error else (3,), tag_error)
        self.vectors += 1

        # The model merges inside the hop-last vector, so the state between
        # that vector and its merge is never listed.
        snapshot = self.model.readout(port)
        if snapshot != self.history[port][-1][1]:
            self.history[port].append((self.vectors, snapshot))

        # timing estimate only
        self.time = max(self.time, self.merge_done[port]) + 4 + 4 * math.ceil(pause / 4)
        if last:
            self.merge_done[port] = self.time + MERGE_CYCLES
            self.last_merge[port] = self.vectors

    def gap(self, cycles):
        self.records.append(f"G {cycles:04x}")
        self.time += cycles

    # Identifiers are two hex digits and wrap, since an X record only has to
    # match the request just before it.
    def request(self, port, after=WINDOW_AFTER, positioned=False):
        lower = max(self.vectors - WINDOW_BEFORE, self.settled, self.last_merge[port])
        number = self.readouts % 256
        self.records.append(f"Q {port:02x} {number:02x}")
        self.records.append(Readout(number, port, self.vectors, lower, after, positioned=positioned))
        self.readouts += 1
        start = max(self.readout_time, self.time, self.merge_done[port])
        if self.vectors > self.settled:
            self.longest_wait = max(self.longest_wait, start - self.time)
        self.readout_time = start + READOUT_CYCLES

    def mark(self, section):
        self.records.append(f"M {section}")

    def drain(self):
        self.records.append("D")
        self.settled = self.vectors
        for record in self.records:
            if isinstance(record, Readout) and record.drained is None:
                record.drained = self.vectors
        self.time = max(self.time, self.readout_time) + DRAIN_CYCLES

    def admissible(self, readout):
        upper = self.vectors if readout.after is None else readout.position + readout.after
        if readout.drained is not None:
            upper = min(upper, readout.drained)
        history = self.history[readout.port]
        states = [entry for entry in history if entry[0] <= readout.lower][-1:]
        states += [entry for entry in history if readout.lower < entry[0] <= upper]
        if readout.positioned:
            return states
        unique = []
        for _, state in states:
            if state not in unique:
                unique.append(state)
        return [(None, state) for state in unique]

    def render(self, readout):
        digits = (5 * TRACKED_BEAMS + 3) // 4
        states = self.admissible(readout)
        lines = [f"X {readout.number:02x} {len(states):x}"]
        for position, (tuser, words) in states:
            line = f"S {tuser:0{digits}x} " + " ".join(f"{word:016x}" for word in words)
            if position is not None:
                line += f" {position:04x}"
            lines.append(line)
        return lines

    def write_file(self):
        lines = ["# generated by model/gen_cases.py"]
        for record in self.records:
            lines += self.render(record) if isinstance(record, Readout) else [record]
        CASE_DIRECTORY.mkdir(parents=True, exist_ok=True)
        (CASE_DIRECTORY / f"{self.name}.txt").write_text("\n".join(lines) + "\n")
        return max(self.time, self.readout_time)

    def final_readouts(self, ports=range(PORTS)):
        self.drain()
        for port in ports:
            self.request(port)

    def beams(self, port):
        return self.model.ports[port].beams


# SCRIPTED HOPS

# Each set differs from the one before it in one way: no change, one beam
# replaced, all replaced, or a move into polarization 1. The beam maps below
# move the replaced beam through every pair of old and new positions.
SET_SCRIPT = [
    [0, 1, 2],
    [1, 2, 9],
    [1, 4, 9],
    [0, 1, 4],
    [0, 4, 30],
    [0, 2, 4],
    [2, 3, 4],
    [1, 10, 11],
    [10, 11, 20],
    [17, 21, 26],
    [17, 21, 26],
]

BEAM_MAPS = [
    lambda b: b,
    lambda b: b ^ 16,
    lambda b: 31 - b,
    lambda b: b ^ 8,
    lambda b: (b + 5) % 32,
    lambda b: b ^ 24,
    lambda b: 5 * b % 32,
    lambda b: (b + 13) % 32,
]

# Ties need exact powers: even row bins, quarter-turn phases and amplitudes in
# steps of 256, so that every tied beam rounds to the same power beam. Each hop
# lists its expected ranking, and in each the last kept place is tied. They run
# in this order, so that the last two tie a kept beam with a new one, once with
# the kept beam lower and once with the new one lower.
TIE_HOPS = [
    ({2: 3072, 6: 3072, 10: 3072, 14: 3072, 18: 3072, 22: 3072}, [2, 6, 10, 14, 18, 22]),
    ({24: 5120, 30: 4096}, [24, 30, 0, 1, 2]),
    ({28: 6144, 4: 5120, 24: 2048, 26: 2048}, [28, 4, 24, 26]),
    ({28: 6144, 20: 5120, 2: 2048, 4: 2048}, [28, 20, 2, 4]),
]


def scripted_vector(generator, strong, tie=False):
    samples = empty_vector()
    for beam, amplitude in strong.items():
        phase = quarter_turn(generator) if tie else random_phase(generator)
        add_beam(samples, beam, amplitude * phase)
    return to_beats(samples)


def set_hop(generator, target):
    strong = {beam: generator.uniform(3000, 6000) for beam in target}
    others = [beam for beam in range(BEAMS) if beam not in target]
    for beam in generator.sample(others, generator.randint(1, 3)):
        strong[beam] = generator.uniform(800, 1500)
    return strong


def script_hops(generator, index):
    beam_map = BEAM_MAPS[index % len(BEAM_MAPS)]
    hops = []
    for target in SET_SCRIPT:
        assert len(target) == TRACKED_BEAMS
        mapped = sorted(beam_map(beam) for beam in target)
        hops.append((set_hop(generator, mapped), False, mapped))
    return hops


def tie_hops():
    return [(strong, True, sorted(ranking[:TRACKED_BEAMS])) for strong, ranking in TIE_HOPS]


# The first four ports are read after the first vector of every odd hop and
# the others after every even one, so each merge is read back on four ports.
def play_hops(case, ports, hops_of_port):
    generator = case.random
    queues = []
    for index, hops in enumerate(hops_of_port):
        queue = []
        for hop, (strong, tie, expected) in enumerate(hops):
            length = generator.randint(2, 3)
            read = (hop + index // 4) % 2 == 1
            for step in range(length):
                queue.append((strong, tie, expected, step == 0, step == length - 1, read and step == 0))
        queues.append(queue)

    # interleave the ports vector by vector
    while any(queues):
        for port, queue in zip(ports, queues):
            if queue:
                strong, tie, expected, first, last, read = queue.pop(0)
                case.vector(port, scripted_vector(generator, strong, tie), first, last)
                if last:
                    assert case.beams(port) == expected, (port, case.beams(port), expected)
                if read:
                    case.request(port)


# CASES

def workload(case):
    generator = case.random
    channels = [Channel(generator) for _ in range(PORTS)]
    remaining = [0] * PORTS
    rounds = 47
    request_points = set(generator.sample(range(2 * PORTS, rounds * PORTS), 8))

    for step in range(rounds * PORTS):
        port = step % PORTS
        first = remaining[port] == 0
        if first:
            remaining[port] = generator.randint(2, 6)
            channels[port].drift()
        remaining[port] -= 1
        case.vector(port, channels[port].vector(), first, remaining[port] == 0)
        if step in request_points:
            case.request(port if step % 2 else generator.randrange(PORTS))

    case.final_readouts()


def merge_sets(case):
    ports = [0, 5, 11, 14, 17, 22, 28, 31]
    play_hops(case, ports, [script_hops(case.random, index) + tie_hops() for index in range(len(ports))])
    case.final_readouts()


def forget2(case):
    ports = [1, 4, 9, 15, 16, 23, 27, 30]
    case.write(CTRL_ADDRESS, 1)
    case.read(CTRL_ADDRESS)
    play_hops(case, ports, [script_hops(case.random, index) for index in range(len(ports))])

    # Clear SHIFT2 only after a drain, because a merge uses the value of its
    # compute frame and the model applies it at the hop-last vector.
    case.drain()
    case.write(CTRL_ADDRESS, 0)
    case.read(CTRL_ADDRESS)
    play_hops(case, ports, [tie_hops() for _ in ports])
    case.final_readouts()
    case.read(CTRL_ADDRESS)


def saturation_vector(generator, beams):
    samples = empty_vector()

    # Odd row bins get a plain full-scale wave. Even row bins get both parts at
    # full scale, so both roundings saturate and power reaches 127^2 + 127^2.
    for beam in beams:
        if beam % 2:
            gain = FULL_SCALE * random_phase(generator)
        else:
            gain = FULL_SCALE * (1 + 1j) * quarter_turn(generator)
        add_beam(samples, beam, gain)
    return to_beats(samples)


def saturation_beams(generator, pol, count):
    even = [16 * pol + 8 * c + r for c in range(2) for r in (0, 2, 4, 6)]
    beams = generator.sample(even, count)
    if count > 1 and generator.random() < 0.4:
        beams[-1] = generator.choice([beam + 1 for beam in even])
    return beams


def saturation(case):
    generator = case.random
    ports = [2, 7, 13, 19, 24, 30]
    crowded = 0
    seeded = 0

    for repeat in range(4):
        for port in ports:
            length = generator.randint(3, 10)
            count = max(1, min(3, length // 3))
            pol0 = saturation_beams(generator, 0, count)
            pol1 = saturation_beams(generator, 1, count)
            old = list(case.beams(port))
            for v in range(length):
                beats = saturation_vector(generator, (pol0[v % count], pol1[v % count]))
                case.vector(port, beats, v == 0, v == length - 1)

            power = case.model.ports[port].power
            saturated = [beam for beam in range(BEAMS) if power[beam] == POWER_MAX]
            assert len(saturated) >= 2
            crowded += len(saturated) > TRACKED_BEAMS
            seeded += any(beam not in old and power[beam] == POWER_MAX for beam in case.beams(port))
            case.request(port)

            # a moderate hop on top of the seeds
            if repeat % 2:
                strong = set_hop(generator, generator.sample(range(BEAMS), TRACKED_BEAMS))
                for v in range(3):
                    case.vector(port, scripted_vector(generator, strong), v == 0, v == 2)

    assert crowded >= 4 and seeded >= 4
    case.final_readouts()


def backtoback(case):
    generator = case.random
    channels = [Channel(generator) for _ in range(PORTS)]

    def hop(port, length):
        for v in range(length):
            case.vector(port, channels[port].vector(), v == 0, v == length - 1)
        channels[port].drift()

    for repeat in range(2):
        # one-vector hops of one port, some without hop_first
        for v in range(24):
            case.vector(5, channels[5].vector(), v % 2 == 0, True)
            channels[5].drift()
            if v in (7, 15):
                case.request(5)
            if v == 11:
                case.request(6 + repeat)

        # next hop at once
        for v in range(6):
            hop(7, 3)
            if v == 2:
                case.request(7)
        case.vector(7, channels[7].vector(), True, False)
        case.request(7)
        case.vector(7, channels[7].vector(), False, True)

        # two ports alternating
        remaining = {9: 0, 10: 0}
        for v in range(48):
            port = 9 + v % 2
            first = remaining[port] == 0
            if first:
                remaining[port] = generator.randint(1, 2)
            remaining[port] -= 1
            case.vector(port, channels[port].vector(), first, remaining[port] == 0)
            if v % 12 == 5:
                case.request(port)

        # long hop, then alternating one-vector hops
        hop(12, 8)
        for v in range(16):
            hop(12 + v % 2, 1)
        case.request(13)

        # four ports at distance four
        for v in range(32):
            hop(v % 4, 1)
            if v % 8 == 3:
                case.request(v % 4)

    case.final_readouts()


def readout_live(case):
    generator = case.random
    channels = [Channel(generator) for _ in range(PORTS)]
    remaining = [0] * PORTS
    recent_end = 0

    for step in range(20 * PORTS):
        port = step % PORTS
        first = remaining[port] == 0
        if first:
            remaining[port] = generator.randint(2, 4)
            channels[port].drift()
        remaining[port] -= 1
        last = remaining[port] == 0
        case.vector(port, channels[port].vector(), first, last)
        if last:
            recent_end = port

        if step % 5 == 4:
            kind = step // 5 % 3
            if kind == 0:
                case.request(recent_end)
            elif kind == 1:
                closing = [p for p in range(PORTS) if remaining[p] == 1]
                case.request(generator.choice(closing) if closing else port)
            else:
                case.request(generator.randrange(PORTS))

    case.final_readouts()


def hopend_burst(case):
    generator = case.random
    channels = [Channel(generator) for _ in range(PORTS)]

    # Requests come faster than readouts can be served, so a request can be
    # issued long after its record. Every later state is admissible. The rounds
    # average two vectors per hop, the least at which the input keeps full rate.
    for length in (1, 2, 4, 1):
        for step in range(length):
            last = step == length - 1
            for port in range(PORTS):
                case.vector(port, channels[port].vector(), step == 0, last)
                case.request(port if last else generator.randrange(PORTS), after=None)
        for channel in channels:
            channel.drift()

    # The final readouts are served before the next section starts, so that
    # each of them still has exactly one admissible state.
    case.final_readouts()
    case.drain()

    # ONE-VECTOR HOPS
    # Every port ends a hop in every round, so merges want every frame and a
    # readout is served only once it ages out. Four requests up front and one
    # every two rounds keep a request waiting throughout, and the requests
    # queue up in the bench, so a record says little about when its request is
    # taken. Each readout therefore lists every state up to the latest that it
    # can reach if every readout ahead of it takes the bench's full wait, and
    # every listed state carries its position so that the bench can keep only
    # those that its own timing admits.
    case.mark("readout_wait")
    latest_taken = case.vectors

    def request():
        nonlocal latest_taken
        latest_taken = max(latest_taken, case.vectors)
        reach = latest_taken + 1 + READOUT_WAIT_FRAMES  # one vector may be under way when the request is taken
        case.request(generator.randrange(PORTS), after=reach - case.vectors, positioned=True)
        latest_taken = reach + READOUT_TURN_FRAMES

    for _ in range(4):
        request()
    for round_number in range(80):
        for port in range(PORTS):
            case.vector(port, channels[port].vector(), True, True)
        for channel in channels:
            channel.drift()
        if round_number % 2 == 1:
            request()

    case.final_readouts()


def proto(case):
    generator = case.random
    channels = [Channel(generator) for _ in range(PORTS)]

    # A strong vector from other directions opens port 3's second hop, and the
    # hop_first in its middle must drop it from the hop power.
    decoy = Channel(generator, level_dbfs=-3.0)
    restarted_hop = []

    def traffic(rounds, special):
        for round_number in range(rounds):
            for port in range(8):
                first, last = round_number % 3 == 0, round_number % 3 == 2
                options = special(port, round_number, first, last)
                source = options.pop("source", channels[port])
                beats = source.vector()
                if port == 3 and options.pop("restarted", False):
                    restarted_hop.append(beats)
                case.vector(port, beats, **options)

    # TLAST_ERR, pauses and hop flag misuse
    def tlast_and_flags(port, round_number, first, last):
        if port == 0:
            return dict(first=first, last=last, tlast_error=round_number in (1, 5))
        if port == 1:
            return dict(first=first, last=last, pause=(0, 1, 4, 7, 12, 15)[round_number])
        if port == 2:
            return dict(first=False, last=last)
        if port == 3:
            return dict(first=first or round_number == 4, last=last, restarted=round_number >= 3,
                        source=decoy if round_number == 3 else channels[3])
        if port == 4:
            return dict(first=True, last=True)
        if port == 5:
            late = round_number == 3
            return dict(first=first, last=last, tlast_error=late, pause=5 if late else 0)
        return dict(first=first, last=last)

    case.read(ID_ADDRESS)
    traffic(6, tlast_and_flags)

    whole_hop = [0] * BEAMS
    for beats in restarted_hop:
        whole_hop = [min(POWER_MAX, total + beam_power(y)) for total, y in zip(whole_hop, column_dft(beats))]
    assert case.model.select(whole_hop) != case.model.ports[3].beams, "mid-hop hop_first changes no set"
    case.drain()
    case.check_status()
    case.write(STATUS_ADDRESS, 1)
    case.read(STATUS_ADDRESS)

    # TAG_ERR
    def tags(port, round_number, first, last):
        return dict(first=first, last=last, tag_error=(port + round_number) % 5 == 0)

    traffic(3, tags)
    case.gap(37)

    # hop of 1,100 vectors, beyond the 1,024 the format allows
    long_port = 9
    for v in range(1100):
        case.vector(long_port, channels[long_port].vector(), v == 0, v == 1099,
                    tag_error=(v == 500), pause=(3 if v == 700 else 0))
    assert POWER_MAX in case.model.ports[long_port].power

    case.final_readouts(list(range(8)) + [long_port, 31])
    case.check_status()
    case.write(STATUS_ADDRESS, 2)
    case.read(STATUS_ADDRESS)


CASES = {
    "workload": (workload, 1),
    "merge_sets": (merge_sets, 2),
    "saturation": (saturation, 3),
    "backtoback": (backtoback, 4),
    "readout_live": (readout_live, 5),
    "hopend_burst": (hopend_burst, 6),
    "proto": (proto, 7),
    "forget2": (forget2, 8),
}


def main(names):
    for name in names or CASES:
        function, seed = CASES[name]
        case = Case(name, seed)
        function(case)
        cycles = case.write_file()
        print(f"{name:14s} {case.vectors:5d} vectors {case.readouts:4d} readouts  about {cycles} cycles, "
              f"readout wait up to about {case.longest_wait} cycles")


if __name__ == "__main__":
    main(sys.argv[1:])
