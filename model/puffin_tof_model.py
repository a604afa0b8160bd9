import collections
import json
import sys

FIT_LANES = 2
STATIONS = 4
ID_VALUE = 0x50544F46

ADDR_ID = 0x0000
ADDR_THR_LO = 0x0001
ADDR_THR_HI = 0x0002
ADDR_SPEED = 0x0003
ADDR_ENABLE = 0x0004
MEMORY_BASE = 0x1000
MEMORY_END = 0x17FF

REGISTER_RESET = {
    ADDR_THR_LO: 0x1000,
    ADDR_THR_HI: 0x4000,
    ADDR_SPEED: 0x40404040,
    ADDR_ENABLE: 0xF,
}
REGISTER_MASK = {
    ADDR_THR_LO: 0xFFFF,
    ADDR_THR_HI: 0xFFFF,
    ADDR_SPEED: 0xFFFFFFFF,
    ADDR_ENABLE: 0xF,
}

CMD_WRITE = 0x01
CMD_READ = 0x02
STATUS_DONE = 0x01
STATUS_NOT_COMPLETED = 0x02
STATUS_REFUSED = 0x03

RING_LATENCY = 16
FRAME_BYTES = 9

PAIR_DELAY = 5
WRITE_DELAY = 14
DISPATCH_DELAY = 2
OUTPUT_DELAY = 22
AGE_PERIOD = 64
PENDING_PERIOD = 128


# FIELD ACCESS

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def hit_fields(word):
    return {
        "tag": (word >> 24) & 0xFF,
        "bar": (word >> 18) & 0x3F,
        "end": (word >> 17) & 1,
        "tot": (word >> 12) & 0x1F,
        "time": word & 0xFFF,
    }


def make_hit(tag, bar, end, tot, time):
    return ((tag & 0xFF) << 24) | ((bar & 0x3F) << 18) | ((end & 1) << 17) | ((tot & 0x1F) << 12) | (time & 0xFFF)


def seed_fields(word):
    return {
        "tag": word & 0xFF,
        "id": (word >> 8) & 0xFF,
        "mask": (word >> 16) & 0xF,
        "bars": [(word >> (20 + 6 * s)) & 0x3F for s in range(STATIONS)],
    }


def make_seed(tag, seed_id, mask, bars, upper=0):
    word = (tag & 0xFF) | ((seed_id & 0xFF) << 8) | ((mask & 0xF) << 16)
    for s in range(STATIONS):
        word |= (bars[s] & 0x3F) << (20 + 6 * s)
    return word | ((upper & 0xFFFFF) << 44)


def channel_word(offset, walk):
    return (offset & 0xFFFF) | ((walk & 0xFF) << 16)


def knot_word(l0, l1):
    return (l0 & 0xFFFF) | ((l1 & 0xFFFF) << 16)


def channel_address(bar, end):
    return ((end & 1) << 6) | (bar & 0x3F)


def knot_address(bar, seg):
    return 256 + 4 * bar + seg


# ARITHMETIC

class UnknownConstants(Exception):
    """A result depends on a constants word whose contents are not known."""


# A constants word that was never written is None, and so is every time and queue word taken from it.

def calibrate(channel, hit):
    if channel is None:
        return None
    fields = hit_fields(hit)
    offset = channel & 0xFFFF
    walk = (channel >> 16) & 0xFF
    walk_term = (walk * (31 - fields["tot"])) >> 4
    return (fields["time"] + offset - walk_term) & 0xFFFF


def bar_position(t0, t1, speed):
    d = signed16(t0 - t1)
    x = (d * (speed & 0xFF)) >> 6
    return min(max(128 + x, 0), 255)


def queue_word(t0, t1, speed, knot_of_seg):
    if t0 is None or t1 is None:
        return None
    p = bar_position(t0, t1, speed)
    seg = p >> 6
    frac = p & 63
    word = knot_of_seg(seg)
    if word is None:
        return None
    l0 = word & 0xFFFF
    l1 = (word >> 16) & 0xFFFF
    length = (l0 + (((l1 - l0) * frac) >> 6)) & 0xFFFF
    mean = ((t0 + t1) >> 1) & 0xFFFF
    return (mean << 16) | length


def fit(points):
    """points: list of (L, tm), None where the queue word is not known. Returns (beta_inv, nofit, range)."""
    n = len(points)
    if n < 2:
        return 0, 1, 0
    if any(p is None for p in points):
        raise UnknownConstants("a fit of %d stations reads a queue word that is not known" % n)
    sum_l = sum(p[0] for p in points)
    sum_t = sum(p[1] for p in points)
    sum_ll = sum(p[0] * p[0] for p in points)
    sum_lt = sum(p[0] * p[1] for p in points)
    num = n * sum_lt - sum_l * sum_t
    den = n * sum_ll - sum_l * sum_l
    if den == 0:
        return 0, 1, 0
    if num < 0:
        return 0, 0, 1
    if num >= 16 * den:
        return 0xFFFF, 0, 1
    return (num * 4096) // den, 0, 0


def trigger_word(seed_id, points, used, thr_lo, thr_hi):
    beta, nofit, out_of_range = fit(points)
    passed = int(not nofit and not out_of_range and thr_lo <= beta <= thr_hi)
    return ((seed_id & 0xFF) | (beta << 8) | ((used & 0xF) << 24) | (passed << 28)
            | (nofit << 29) | (out_of_range << 30))


def tag_ahead(new, old):
    return 1 <= ((new - old) & 0xFF) <= 127


# CORE

class History:
    """Values that change at given cycles; a change at cycle w is seen by uses at w and later."""

    def __init__(self, initial):
        self.initial = initial
        self.changes = collections.defaultdict(list)

    def add(self, key, cycle, value):
        self.changes[key].append((cycle, value))
        self.changes[key].sort(key=lambda item: item[0])

    def at(self, key, cycle):
        value = self.initial(key)
        for when, new in self.changes.get(key, ()):
            if when <= cycle:
                value = new
            else:
                break
        return value


class Slot:
    __slots__ = ("owner", "live", "aged", "valid")

    def __init__(self):
        self.owner = 0
        self.live = False
        self.aged = False
        self.valid = 0


class Pending:
    __slots__ = ("valid", "aged", "tag", "end", "time")

    def __init__(self):
        self.valid = False
        self.aged = False
        self.tag = 0
        self.end = 0
        self.time = 0


def _accept_stream(offers, start, blocked, limit):
    accepts = []
    previous = None
    for offer in offers:
        t = max(offer, start)
        if previous is not None:
            t = max(t, previous + 1)
        while t in blocked:
            t += 1
        if limit is not None and t >= limit:
            accepts.append(None)
            previous = 10 ** 9
            continue
        accepts.append(t)
        previous = t
    return accepts


def schedule_seeds(offers, lanes=FIT_LANES, limit=None):
    """Seed acceptance, dispatch cycle and lane for each offered seed, by the holding and lane rules."""
    count = len(offers)
    accept = [None] * count
    dispatch = [None] * count
    lane_of = [None] * count
    lane_free = [-(10 ** 9)] * lanes
    held = collections.deque()
    index = 0
    t = min([0] + [o for o in offers if o is not None])
    t = max(t, 0)
    ready_low = []
    while index < count or held:
        if limit is not None and t >= limit:
            break
        ready = len(held) < 2
        if not ready:
            ready_low.append(t)
        accepted = None
        if index < count and ready:
            start = max(offers[index], 0)
            if index > 0 and accept[index - 1] is not None:
                start = max(start, accept[index - 1] + 1)
            if start <= t:
                accept[index] = t
                accepted = index
                index += 1
        if held and accept[held[0]] + DISPATCH_DELAY <= t:
            free = [k for k in range(lanes) if lane_free[k] <= t]
            if free:
                k = free[0]
                seed = held.popleft()
                dispatch[seed] = t
                lane_of[seed] = k
                lane_free[k] = t + 4
        if accepted is not None:
            held.append(accepted)
        t += 1
        if t > 10 ** 7:
            raise RuntimeError("seed schedule does not end")
    return accept, dispatch, lane_of, ready_low


def simulate_epoch(memory, hits, seeds, changes=(), stalls=(), reset_at=None, lanes=FIT_LANES,
                   hit_start=0, trace=False):
    """One epoch from cycle 0 after a core reset.

    memory: four lists of 512 words at the start of the epoch.
    hits: four lists of (offer cycle, hit word), in lane order.
    seeds: list of (offer cycle, seed word).
    changes: (cycle, ("reg", address, value)) or (cycle, ("mem", station, word, value)).
    stalls: (cycle, station) for each ring access to a constants memory.
    reset_at: cycle in which the next core reset asserts.
    """
    registers = History(lambda key: REGISTER_RESET[key])
    constants = History(lambda key: memory[key[0]][key[1]])
    for cycle, change in changes:
        if change[0] == "reg":
            address, value = change[1], change[2]
            if address in REGISTER_MASK:
                registers.add(address, cycle, value & REGISTER_MASK[address])
        else:
            value = None if change[3] is None else change[3] & 0xFFFFFFFF
            constants.add((change[1], change[2]), cycle, value)

    stall_cycles = [sorted(c for c, s in stalls if s == station) for station in range(STATIONS)]

    # hit acceptance and front-end event times
    hit_accept = []
    pair_events = collections.defaultdict(list)
    for s in range(STATIONS):
        offers = [o for o, _ in hits[s]]
        accepts = _accept_stream(offers, hit_start, set(stall_cycles[s]), reset_at)
        hit_accept.append(accepts)
        for (offer, word), c in zip(hits[s], accepts):
            if c is None:
                continue
            times = {"cal": c + 1, "pair": c + PAIR_DELAY, "build": c + PAIR_DELAY + 1,
                     "write": c + WRITE_DELAY}
            for r in stall_cycles[s]:
                if r > c:
                    repeated = times["cal"] == r - 1
                    for key in times:
                        if times[key] >= r:
                            times[key] += 1
                    # an end held right after its channel-word read reads again in the access cycle
                    if repeated:
                        times["cal"] = r
            fields = hit_fields(word)
            channel = constants.at((s, channel_address(fields["bar"], fields["end"])), times["cal"])
            pair_events[times["pair"]].append((s, fields, calibrate(channel, word), times))

    # seeds, dispatch and lane reads
    seed_offers = [o for o, _ in seeds]
    seed_accept, seed_dispatch, seed_lane, ready_low = schedule_seeds(seed_offers, lanes, reset_at)
    read_events = collections.defaultdict(list)
    seed_info = []
    for i, (_, word) in enumerate(seeds):
        info = seed_fields(word)
        seed_info.append(info)
        d = seed_dispatch[i]
        if d is None:
            continue
        for t in range(d + 1, d + 5):
            read_events[t].append(((t + seed_lane[i]) % STATIONS, i))

    pending = [[Pending() for _ in range(64)] for _ in range(STATIONS)]
    slots = [[Slot() for _ in range(8)] for _ in range(STATIONS)]
    queue_memory = [[None] * 512 for _ in range(STATIONS)]
    write_events = {}
    points = [[] for _ in seeds]
    used = [0] * len(seeds)
    log = []

    cycles = set(pair_events) | set(read_events)
    if not cycles:
        last = 0
    else:
        last = max(cycles) + WRITE_DELAY + 2
    first = min(cycles) if cycles else 0
    end = last if reset_at is None else min(last, reset_at)
    for t in range(min(first, 0), end):
        writes = {}
        for s in range(STATIONS):
            event = write_events.pop((t, s), None)
            if event is None:
                continue
            tag, bar, word = event
            slot = slots[s][tag & 7]
            if not slot.live or tag_ahead(tag, slot.owner):
                outcome = "claim"
            elif slot.owner == tag:
                outcome = "set"
            else:
                outcome = "drop"
            writes[s] = (tag, bar, word, outcome)
            if trace:
                log.append((t, "write", s, tag, bar, word, outcome))

        enable = registers.at(ADDR_ENABLE, t)
        for s, i in read_events.get(t, ()):
            info = seed_info[i]
            tag = info["tag"]
            bar = info["bars"][s]
            selected = (info["mask"] >> s) & 1 and (enable >> s) & 1
            write = writes.get(s)
            if write is not None and write[3] != "drop" and (write[0] & 7) == (tag & 7) and write[1] == bar:
                present = selected and write[0] == tag
                word = write[2]
            else:
                slot = slots[s][tag & 7]
                present = selected and slot.live and slot.owner == tag and (slot.valid >> bar) & 1
                word = queue_memory[s][(tag & 7) * 64 + bar]
            if present:
                points[i].append(None if word is None else (word & 0xFFFF, (word >> 16) & 0xFFFF))
                used[i] |= 1 << s
            if trace:
                log.append((t, "read", s, i, tag, bar, bool(present)))

        touched_slots = set()
        for s, (tag, bar, word, outcome) in writes.items():
            if outcome == "drop":
                continue
            slot = slots[s][tag & 7]
            if outcome == "claim":
                slot.owner = tag
                slot.valid = 0
            slot.live = True
            slot.aged = False
            slot.valid |= 1 << bar
            queue_memory[s][(tag & 7) * 64 + bar] = word
            touched_slots.add((s, tag & 7))

        touched_entries = set()
        for s, fields, time, times in pair_events.get(t, ()):
            entry = pending[s][fields["bar"]]
            touched_entries.add((s, fields["bar"]))
            if entry.valid and entry.end != fields["end"] and entry.tag == fields["tag"]:
                t0, t1 = (entry.time, time) if entry.end == 0 else (time, entry.time)
                speed = (registers.at(ADDR_SPEED, times["build"]) >> (8 * s)) & 0xFF
                bar = fields["bar"]
                build = times["build"]

                def knot(seg, s=s, bar=bar, build=build):
                    return constants.at((s, knot_address(bar, seg)), build)

                word = queue_word(t0, t1, speed, knot)
                if (times["write"], s) in write_events:
                    raise RuntimeError("two queue writes in one cycle")
                write_events[(times["write"], s)] = (fields["tag"], bar, word)
                entry.valid = False
                entry.aged = False
                if trace:
                    log.append((t, "pair", s, fields["tag"], bar, t0, t1, word))
            else:
                entry.valid = True
                entry.aged = False
                entry.tag = fields["tag"]
                entry.end = fields["end"]
                entry.time = time
                if trace:
                    log.append((t, "pend", s, fields["tag"], fields["bar"], fields["end"], time))

        if t >= 0 and t % PENDING_PERIOD == PENDING_PERIOD - 1:
            for s in range(STATIONS):
                for bar in range(64):
                    entry = pending[s][bar]
                    if (s, bar) in touched_entries or not entry.valid:
                        continue
                    if entry.aged:
                        entry.valid = False
                        entry.aged = False
                    else:
                        entry.aged = True

        if t >= 0 and t % AGE_PERIOD == AGE_PERIOD - 1:
            for s in range(STATIONS):
                for index in range(8):
                    slot = slots[s][index]
                    if (s, index) in touched_slots or not slot.live:
                        continue
                    if slot.aged:
                        slot.live = False
                        slot.aged = False
                    else:
                        slot.aged = True

    words = []
    for i, info in enumerate(seed_info):
        d = seed_dispatch[i]
        if d is None:
            words.append(None)
            continue
        out = d + OUTPUT_DELAY
        if reset_at is not None and out >= reset_at:
            words.append(None)
            continue
        thr_lo = registers.at(ADDR_THR_LO, out - 1)
        thr_hi = registers.at(ADDR_THR_HI, out - 1)
        words.append((trigger_word(info["id"], points[i], used[i], thr_lo, thr_hi), out))

    return {
        "hit_accept": hit_accept,
        "seed_accept": seed_accept,
        "seed_dispatch": seed_dispatch,
        "seed_lane": seed_lane,
        "seed_ready_low": ready_low,
        "words": words,
        "points": points,
        "log": log,
    }


# REGISTER RING

def _address_kind(address):
    if address == ADDR_ID:
        return "id"
    if address in REGISTER_MASK:
        return "register"
    if MEMORY_BASE <= address <= MEMORY_END:
        return "memory"
    return None


def memory_location(address):
    offset = address - MEMORY_BASE
    return offset >> 9, offset & 0x1FF


class RingTarget:
    """Registers and constants memories as seen by ring frames.

    A word whose last write may or may not have taken place is kept in unknown as (old, new, frame);
    the core sees it as None until it is written again.
    """

    def __init__(self, memory):
        self.memory = memory
        self.registers = dict(REGISTER_RESET)
        self.unknown = {}

    def core_reset(self):
        self.registers = dict(REGISTER_RESET)

    def classify(self, frame):
        cmd = frame[1]
        address = (frame[2] << 8) | frame[3]
        kind = _address_kind(address)
        if cmd not in (CMD_WRITE, CMD_READ) or kind is None or (cmd == CMD_WRITE and kind == "id"):
            return None
        return cmd, address, kind

    def read(self, address):
        kind = _address_kind(address)
        if kind == "id":
            return ID_VALUE
        if kind == "register":
            return self.registers[address]
        station, word = memory_location(address)
        return self.memory[station][word]

    def write(self, address, value):
        kind = _address_kind(address)
        self.unknown.pop(address, None)
        if kind == "register":
            self.registers[address] = value & REGISTER_MASK[address]
        else:
            station, word = memory_location(address)
            self.memory[station][word] = value & 0xFFFFFFFF

    def write_unknown(self, address, value, frame):
        if _address_kind(address) != "memory":
            raise RuntimeError("unknown outcome of a register write")
        if address in self.unknown:
            raise RuntimeError("two writes of unknown outcome to one word")
        station, word = memory_location(address)
        old = self.memory[station][word]
        if old is None:
            raise RuntimeError("write of unknown outcome to a word that was never written")
        self.unknown[address] = (old, value & 0xFFFFFFFF, frame)
        self.memory[station][word] = None


def frame_data(frame):
    return (frame[4] << 24) | (frame[5] << 16) | (frame[6] << 8) | frame[7]


def with_data(frame, value):
    out = list(frame)
    out[4:8] = [(value >> 24) & 0xFF, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]
    return out


def _armed(start, resets):
    """A frame is taken only if its byte 0 comes at edge 5 or later after the release of the ring reset.

    Edge 1 samples the bytes driven in cycle release, so byte 0 at edge 5 is driven in cycle release + 4. The
    low before byte 0 holds for every run, and a run that starts earlier is dropped whole.
    """
    release = None
    for asserted, released in resets:
        if asserted <= start:
            if start < released:
                return False
            release = released
    if release is None:
        return False
    return start >= release + 4


def ring_node(runs, resets, target, core_states=None, core_resets=()):
    """Ring node at ring-cycle level.

    runs: list of (start cycle, bytes) with valid high on consecutive cycles, at least one low cycle apart.
    resets: (assert cycle, release cycle) of ring_rst_n, which falls in the middle of the first cycle and
        rises in the middle of the second. The first entry is the reset at the start of the run.
    core_states: for each run, "alive", "reset" (the core cannot answer this frame), "busy" (the frame finds
        the handshake busy and raises no request) or "unknown" (a core reset meets the handshake).
    core_resets: ring cycles in which a core reset returns the registers to their reset values.
    Returns one dict per run: out (list of (valid, byte)), status, kind and effect.
    """
    pending_core_resets = sorted(core_resets)
    results = []
    for index, (start, data) in enumerate(runs):
        while pending_core_resets and pending_core_resets[0] < start + 10:
            pending_core_resets.pop(0)
            target.core_reset()
        length = len(data)
        cuts = [a for a, _ in resets if a >= start]
        first_cut = min(cuts) if cuts else None
        taken = (length == FRAME_BYTES and _armed(start, resets)
                 and (first_cut is None or first_cut > start + FRAME_BYTES))
        state = core_states[index] if core_states else "alive"
        outcome = {"taken": taken, "status": None, "kind": 0, "effect": None, "link": -1, "alt": 0}
        frame = list(data)
        if taken and frame[0] != 0:
            frame[0] -= 1
        elif taken:
            frame[0] = 0xFF
            decoded = target.classify(data)
            lost = first_cut is not None and first_cut < start + 20
            if decoded is None:
                if state != "alive":
                    raise RuntimeError("refused ring frame %d near a core reset or a busy handshake" % index)
                if not lost:
                    frame[8] = STATUS_REFUSED
                    outcome["status"] = STATUS_REFUSED
            else:
                cmd, address, kind = decoded
                if state == "unknown" and kind != "memory":
                    raise RuntimeError("ring frame %d to a register near a core reset" % index)
                if state == "busy" and cmd != CMD_READ:
                    raise RuntimeError("ring frame %d: a write that finds the handshake busy" % index)
                if lost:
                    if cmd == CMD_WRITE:
                        target.write_unknown(address, frame_data(data), -1)
                        outcome["effect"] = ("unknown", address, frame_data(data))
                    else:
                        outcome["effect"] = ("access", address, None)
                elif state in ("reset", "busy"):
                    frame[8] = STATUS_NOT_COMPLETED
                    outcome["status"] = STATUS_NOT_COMPLETED
                    if cmd == CMD_READ:
                        frame = with_data(frame, 0)
                elif cmd == CMD_READ:
                    if address in target.unknown:
                        if state == "unknown":
                            raise RuntimeError("ring frame %d reads an unknown word near a core reset" % index)
                        old, value, link = target.unknown[address]
                        outcome["kind"] = 3 if link >= 0 else 5
                        outcome["link"] = link
                        outcome["alt"] = old
                    else:
                        value = target.read(address)
                        if value is None:
                            raise RuntimeError("ring frame %d reads a word that was never written" % index)
                        outcome["kind"] = 1 if state == "unknown" else 0
                    frame = with_data(frame, value)
                    frame[8] = STATUS_DONE
                    outcome["status"] = STATUS_DONE
                    outcome["effect"] = ("read", address, value)
                else:
                    frame[8] = STATUS_DONE
                    outcome["status"] = STATUS_DONE
                    if state == "unknown":
                        outcome["kind"] = 2
                        target.write_unknown(address, frame_data(data), index)
                        outcome["effect"] = ("unknown", address, frame_data(data))
                    else:
                        target.write(address, frame_data(data))
                        outcome["effect"] = ("write", address, frame_data(data))
        out = []
        for j in range(length):
            leaves = start + RING_LATENCY + j
            if taken and (first_cut is None or first_cut >= leaves):
                out.append((1, frame[j]))
            else:
                out.append((0, 0))
        outcome["out"] = out
        results.append(outcome)
    return results


# EVENT BUS

def event_bus(inputs):
    """evo in cycle c+2 is evi in cycle c; the first two cycles are not defined."""
    return [None, None] + list(inputs[:-2]) if len(inputs) >= 2 else [None] * len(inputs)


# COMMAND LINE

def main(argv):
    if len(argv) != 2:
        print("usage: puffin_tof_model.py EPOCH.json", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        spec = json.load(handle)
    memory = spec.get("memory") or [[0] * 512 for _ in range(STATIONS)]
    hits = [[tuple(item) for item in lane] for lane in spec.get("hits", [[], [], [], []])]
    seeds = [tuple(item) for item in spec.get("seeds", [])]
    changes = [(c, tuple(change)) for c, change in spec.get("changes", [])]
    stalls = [tuple(item) for item in spec.get("stalls", [])]
    result = simulate_epoch(memory, hits, seeds, changes, stalls, spec.get("reset_at"))
    for i, word in enumerate(result["words"]):
        if word is None:
            print("seed %d accepted %s dropped" % (i, result["seed_accept"][i]))
        else:
            print("seed %d accepted %d word %08x cycle %d" % (i, result["seed_accept"][i], word[0], word[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
