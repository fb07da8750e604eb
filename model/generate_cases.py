import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

import case_format as fmt
import dde_model as model
from dde_model import (BEAT_BYTES, CHUNK_MAX, CHUNK_MIN, MASK32, WINDOW_BYTES, node_of_bank)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# sizes
SMOKE_BEATS = 200
WORKLOAD_BEATS = 6000
WORKLOAD_FRAME_BEATS = (150, 900)
WORKLOAD_COPY_EVERY = (2, 5)
WORKLOAD_PATTERN = (0.15, 0.45, 0.4)
SPARSE_ANCHORS = 1000
SPARSE_FRAME_BEATS = 250
SPARSE_IDLE_CYCLES = 7
CREDIT_BURST_BEATS = 48
LRU_TAGS = 6
# an order in which every observable rank fault of one way changes a later victim
LRU_ORDER = (0, 1, 2, 3, 4, 5, 1, 4, 2, 0, 2, 3, 1, 4, 0, 3)
FEED_BANK = 5
FEED_FRAMES = 1600
FEED_EMPTY_EVERY = 170
WINDOW_QUEUE_FILL_FRAMES = 32
CHUNKS_ALIGNED_LIMIT_FRAME = True
LOW_BIT_BEATS = 240
ZERO_RUN_BEATS = 64
PERIODIC_BEATS = 400
# a hot bucket that fills the reorder buffer, then beats of four anchors to other banks
QUEUE_HOT_BEATS = 40
QUEUE_DENSE_BEATS = 32
QUEUE_DENSE_ANCHORS = 4
LATENCY_ROUNDS = 2
LATENCY_SPACING_BEATS = 6
RING_TRAFFIC_BEATS = 60

# weights of zero, one and two anchors in a beat of random traffic
ANCHOR_PATTERN = (0.25, 0.5, 0.25)
COPY_GAP = 8
COPY_BYTES = (48, 160)
QUIET_CYCLES = 64
# idle cycles after a beat with three or more anchors, outside the workload
PACE_IDLE = 2
ECC_ANCHOR = 0x9F
FLOOD_BANK = 0
FLOOD_BURST_BEATS = 32
FLOOD_BEATS = 22_400
FLOOD_IDLE = 5
WRAP_FRAMES = 1 << 19

SEEDS = {"smoke": 11, "workload": 12, "hazards": 13, "window": 14, "chunks": 15,
         "ecc": 16, "periodic": 17, "latency": 18, "ring": 19, "wrap": 20}

RED = [model.reduce(top << 32) for top in range(256)]
OUT = model.TERMS[WINDOW_BYTES]

TOP_REGISTERS = (model.REG_IDENT, model.REG_CHUNK_MASK, model.REG_ANCHOR, model.REG_ISSUED,
                 model.REG_DROP_QUEUE, model.REG_DROP_CREDIT, model.REG_CHUNKS,
                 model.REG_DIX_DROP, model.REG_TOP_HITS)
BANK_REGISTERS = (model.REG_IDENT, model.REG_ERR_INJECT, model.REG_LOOKUPS,
                  model.REG_BANK_HITS, model.REG_CORRECTED, model.REG_UNCORRECTABLE)
TOP_COUNTERS = TOP_REGISTERS[3:]
BANK_COUNTERS = BANK_REGISTERS[2:]


class GenerationError(Exception):
    pass


def roll(previous, byte_in, byte_out):
    value = ((previous << 8) & MASK32) ^ RED[previous >> 24] ^ byte_in
    if byte_out is not None:
        value ^= OUT[byte_out]
    return value


class Config:
    def __init__(self, chunk_mask=model.CHUNK_MASK_RESET, anchor=model.ANCHOR_RESET):
        self.chunk_mask = chunk_mask
        self.anchor = anchor

    def is_anchor(self, value):
        return model.is_anchor(self.anchor, value)

    def is_boundary(self, value):
        return value & self.chunk_mask == self.chunk_mask


class Frame:
    # bytes of one frame, chosen so that every position meets its wishes: anchor or not,
    # fingerprint bits [10:0] (bank and bucket), and whether it matches the chunk mask

    def __init__(self, config, rng):
        self.config = config
        self.rng = rng
        self.fixed = []
        self.anchor = []
        self.route = []
        self.boundary = []
        self.data = []
        self.prints = []

    def __len__(self):
        return len(self.fixed)

    def free(self, count, anchor=False, boundary=None):
        start = len(self.fixed)
        self.fixed += [None] * count
        self.anchor += [anchor] * count
        self.route += [None] * count
        self.boundary += [boundary] * count
        # bits [31:28] of the first bytes after a long copy depend on copied bytes only
        for q in range(start, min(start + 3, len(self.fixed))):
            if q >= 3 and all(self.fixed[back] is not None
                              for back in range(max(0, q - WINDOW_BYTES + 1), q - 2)):
                self.anchor[q] = None
        return start

    def copy(self, data, settle=True):
        # windows that reach back before the copy are steered away from anchors by the
        # free bytes ahead of it, and the rest repeat the source's fingerprints
        start = len(self.fixed)
        self.fixed += list(data)
        for i in range(len(data)):
            self.anchor.append(False if settle and i < WINDOW_BYTES - 1 else None)
        self.route += [None] * len(data)
        self.boundary += [None] * len(data)
        return start

    def want(self, position, anchor=None, bank=None, bucket=None, boundary=None):
        if anchor is not None:
            if anchor and position < 3:
                raise GenerationError("the first three bytes of a frame cannot be anchors")
            self.anchor[position] = anchor
        if bank is not None:
            mask, value = 0x7, bank
            if bucket is not None:
                mask, value = 0x7FF, bank | bucket << 3
            self.route[position] = (mask, value)
        if boundary is not None:
            self.boundary[position] = boundary

    def _meets(self, position, value, known):
        wish = self.anchor[position]
        if wish is not None and known >> 28 == 0xF and self.config.is_anchor(value) != wish:
            return False
        route = self.route[position]
        if route is not None:
            mask = route[0] & known
            if value & mask != route[1] & mask:
                return False
        wish = self.boundary[position]
        if wish is not None:
            mask = self.config.chunk_mask
            if wish and value & mask & known != mask & known:
                return False
            if not wish and mask & ~known == 0 and value & mask == mask:
                return False
        return True

    def _set(self, position, byte):
        del self.data[position:]
        del self.prints[position:]
        previous = self.prints[-1] if position else 0
        leaving = self.data[position - WINDOW_BYTES] if position >= WINDOW_BYTES else None
        self.data.append(byte)
        self.prints.append(roll(previous, byte, leaving))

    def _check(self, position, next_free):
        # the bytes after the next free one cannot reach bits above 8 per byte, so
        # wishes up to two bytes past it are already decided in their upper bits
        value = self.prints[position]
        if not self._meets(position, value, MASK32):
            return False
        last = min(len(self.fixed) - 1, next_free + 2)
        for q in range(position + 1, last + 1):
            byte = self.fixed[q] if self.fixed[q] is not None else 0
            leaving = None
            if q >= WINDOW_BYTES:
                back = q - WINDOW_BYTES
                leaving = self.data[back] if back <= position else self.fixed[back]
            value = roll(value, byte, leaving)
            known = MASK32 if q < next_free else (MASK32 << (8 * (q - next_free + 1))) & MASK32
            if not self._meets(q, value, known):
                return False
        return True

    def solve(self, upto=None):
        size = len(self.fixed)
        upto = size if upto is None else upto
        next_free = [size] * (size + 1)
        for q in range(size - 1, -1, -1):
            next_free[q] = q if self.fixed[q] is None else next_free[q + 1]

        position = len(self.data)
        stack = []
        budget = 400_000
        while position < upto:
            if self.fixed[position] is not None:
                # the lookahead of the last free byte has already covered what follows
                self._set(position, self.fixed[position])
                if self._meets(position, self.prints[position], MASK32):
                    position += 1
                    continue
                if not stack:
                    raise GenerationError(f"fixed byte {position} misses its wishes")
                position = stack[-1][0]
                continue
            if stack and stack[-1][0] == position:
                state = stack[-1]
            else:
                state = [position, self.rng.randrange(256), self.rng.randrange(1, 256, 2), 0]
                stack.append(state)
            while state[3] < 256:
                byte = (state[1] + state[2] * state[3]) & 0xFF
                state[3] += 1
                budget -= 1
                self._set(position, byte)
                if self._check(position, next_free[position + 1]):
                    break
            else:
                stack.pop()
                if not stack or budget < 0:
                    raise GenerationError(f"no bytes meet the wishes at position {position}")
                position = stack[-1][0]
                continue
            position += 1

    def anchors(self, start=0, stop=None):
        stop = len(self.prints) if stop is None else stop
        return [q for q in range(start, stop) if self.config.is_anchor(self.prints[q])]


class Placed:
    def __init__(self, start, data, prints, anchor):
        self.start = start
        self.data = data
        self.prints = prints
        self.anchor = anchor


class Case:
    def __init__(self, name, chunk_mask=model.CHUNK_MASK_RESET, anchor=model.ANCHOR_RESET):
        self.name = name
        self.rng = random.Random(SEEDS[name])
        self.ops = []
        self.address = 0
        self.placed = []
        self.expectations = []
        self.quiet_ranges = []
        self.estimate = True
        self.pace = True
        self.balance = False
        self.bank_counts = [0] * model.BANKS
        self.config = Config()
        self.configure(chunk_mask, anchor)

    def configure(self, chunk_mask=None, anchor=None):
        if chunk_mask is not None:
            self.ops.append(fmt.RingWrite(0, model.REG_CHUNK_MASK, chunk_mask))
        if anchor is not None:
            self.ops.append(fmt.RingWrite(0, model.REG_ANCHOR, anchor))
        self.config = Config(self.config.chunk_mask if chunk_mask is None else chunk_mask,
                             self.config.anchor if anchor is None else anchor)

    def frame(self):
        return Frame(self.config, self.rng)

    def emit(self, frame, tuser=0, length=None, last_keep=None, idle=0, keeps=None):
        if len(frame.data) != len(frame):
            frame.solve()
        length = len(frame) if length is None else length
        beats = -(-length // BEAT_BYTES)
        padded = frame.data + [self.rng.randrange(256)
                               for _ in range(beats * BEAT_BYTES - len(frame.data))]
        last_count = length - (beats - 1) * BEAT_BYTES
        if last_keep is None:
            last_keep = (1 << last_count) - 1
        if max(last_keep.bit_length(), 1) != last_count:
            raise GenerationError(f"TKEEP 0x{last_keep:04x} does not give {last_count} bytes")
        crowded = False
        for beat in range(beats):
            chunk = padded[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]
            tdata = int.from_bytes(bytes(chunk), "little")
            tlast = beat == beats - 1
            keep = last_keep if tlast else (keeps(beat) if keeps else 0xFFFF)
            wait = idle(beat) if callable(idle) else (idle if beat == 0 else 0)
            if crowded:
                wait = max(wait, PACE_IDLE)
            self.ops.append(fmt.Beat(tdata, keep, tlast, tuser, wait))
            counted = frame.prints[beat * BEAT_BYTES:min((beat + 1) * BEAT_BYTES, length)]
            crowded = self.pace and sum(map(self.config.is_anchor, counted)) >= 3
        start = self.address
        self.placed.append(Placed(start, frame.data[:length], frame.prints[:length],
                                  self.config.anchor))
        self.address += length
        return start

    def quiesce(self, cycles=QUIET_CYCLES):
        self.ops.append(fmt.Drain())
        self.ops.append(fmt.Wait(cycles))

    def settle(self):
        self.quiesce(model.SETTLE_CYCLES)

    def read(self, node, register):
        self.ops.append(fmt.RingCheck(node, register))

    def read_counters(self):
        for register in TOP_COUNTERS:
            self.read(0, register)
        for node in range(1, model.BANKS + 1):
            for register in BANK_COUNTERS:
                self.read(node, register)

    def check_sums(self):
        # every candidate is issued or counted in one of the two drop counters
        self.ops += [fmt.RingAdd(0, model.REG_ISSUED), fmt.RingAdd(0, model.REG_DROP_QUEUE),
                     fmt.RingAdd(0, model.REG_DROP_CREDIT), fmt.SumCheck()]
        for node in range(1, model.BANKS + 1):
            self.ops.append(fmt.RingAdd(node, model.REG_LOOKUPS))
        self.ops += [fmt.RingAdd(0, model.REG_DROP_QUEUE), fmt.RingAdd(0, model.REG_DROP_CREDIT),
                     fmt.SumCheck()]

    def locate(self, address):
        for placed in reversed(self.placed):
            if placed.start <= address < placed.start + len(placed.data):
                return placed, address - placed.start
        raise GenerationError(f"address 0x{address:x} was never sent")

    def window(self, address):
        placed, position = self.locate(address)
        if position < WINDOW_BYTES - 1:
            raise GenerationError(f"the window of 0x{address:x} starts before its frame")
        return placed.data[position - WINDOW_BYTES + 1:position + 1]

    def prefix(self, address):
        placed, position = self.locate(address)
        return placed.data[:position + 1]

    def expect(self, address, hit, matched=None, note=""):
        self.expectations.append((address, hit, matched, note))

    def expect_none(self, low, high):
        self.quiet_ranges.append((low, high))

    def add_probe(self, frame, address):
        frame.free(COPY_GAP)
        start = frame.copy(self.window(address))
        return start + WINDOW_BYTES - 1

    def probe_frames(self, addresses, hit=True, tuser=0):
        # one frame of full-window copies, and a frame of its own for each window cut
        # short by its frame start, which has to sit at the same place in a new frame
        full = []
        for address in addresses:
            placed, position = self.locate(address)
            if position >= WINDOW_BYTES - 1:
                full.append(address)
                continue
            frame = self.frame()
            frame.copy(self.prefix(address), settle=False)
            frame.free(COPY_GAP)
            start = self.emit(frame, tuser=tuser)
            self.expect(start + position, hit, address if hit else None)
        if full:
            frame = self.frame()
            probes = [(self.add_probe(frame, address), address) for address in full]
            frame.free(COPY_GAP)
            start = self.emit(frame, tuser=tuser)
            for position, address in probes:
                self.expect(start + position, hit, address if hit else None)

    def pick_source(self, size):
        choices = [placed for placed in self.placed[-24:]
                   if len(placed.data) >= size and placed.anchor == self.config.anchor]
        if not choices:
            return None
        placed = self.rng.choice(choices)
        start = self.rng.randrange(len(placed.data) - size + 1)
        return placed.data[start:start + size], placed.prints[start:start + size]

    def random_frame(self, beats, last_count=BEAT_BYTES, copy_every=None, pattern=ANCHOR_PATTERN):
        # fresh beats take their anchor counts from the pattern, and a copy of earlier
        # data follows every few fresh beats so that part of the anchors hit
        frame = self.frame()
        length = (beats - 1) * BEAT_BYTES + last_count
        inherited = set()
        fresh = 0
        due = self.rng.randint(*copy_every) if copy_every else None
        while len(frame) < length:
            position = len(frame)
            size = self.rng.randrange(COPY_BYTES[0], COPY_BYTES[1] + 1)
            source = None
            if due is not None and fresh >= due and position + COPY_GAP + size <= length:
                source = self.pick_source(size)
            if source is None:
                frame.free(min(BEAT_BYTES - position % BEAT_BYTES, length - position))
                fresh += 1
                continue
            frame.free(COPY_GAP)
            start = frame.copy(source[0])
            for i in range(WINDOW_BYTES - 1, size):
                if self.config.is_anchor(source[1][i]):
                    inherited.add(start + i)
                    self.bank_counts[source[1][i] & 7] += 1
            fresh = 0
            due = self.rng.randint(*copy_every)

        for beat in range(beats):
            low, high = beat * BEAT_BYTES, min((beat + 1) * BEAT_BYTES, length)
            wanted = self.rng.choices(range(len(pattern)), weights=pattern)[0]
            wanted -= sum(1 for q in range(low, high) if q in inherited)
            open_positions = [q for q in range(max(low, 3), high)
                              if frame.fixed[q] is None and frame.anchor[q] is False]
            for q in self.rng.sample(open_positions, max(0, min(wanted, len(open_positions)))):
                if self.balance:
                    # repeated stretches skew the banks, so fresh anchors lean the other way
                    top = max(self.bank_counts)
                    weights = [top + 4 - count for count in self.bank_counts]
                    bank = self.rng.choices(range(model.BANKS), weights=weights)[0]
                    self.bank_counts[bank] += 1
                    frame.want(q, anchor=True, bank=bank)
                else:
                    frame.want(q, anchor=True)
        frame.solve()
        return frame

    def random_traffic(self, total_beats, frame_beats, copy_every, idle=0, partial=0.5,
                       pattern=ANCHOR_PATTERN):
        sent = 0
        while sent < total_beats:
            beats = min(self.rng.randrange(frame_beats[0], frame_beats[1] + 1), total_beats - sent)
            last_count = self.rng.randrange(1, BEAT_BYTES + 1) \
                if self.rng.random() < partial else BEAT_BYTES
            if copy_every and not self.placed:
                # nothing to copy yet, so keep the all-miss start short
                beats = min(beats, 24)
                frame = self.random_frame(beats, last_count, None)
            else:
                frame = self.random_frame(beats, last_count, copy_every, pattern)
            self.emit(frame, tuser=self.rng.randrange(256), idle=idle)
            sent += beats

    def filler(self, count=1, tuser=0):
        for _ in range(count):
            frame = self.frame()
            frame.free(BEAT_BYTES)
            self.emit(frame, tuser=tuser)

    # evaluation

    def build(self):
        ops = fmt.expand_repeats(self.ops)
        settled = True
        previous = None
        for op in ops:
            if isinstance(op, fmt.Beat):
                settled = False
            elif isinstance(op, fmt.Wait):
                settled = settled or isinstance(previous, fmt.Drain)
            elif isinstance(op, fmt.RingWrite) and not settled:
                raise GenerationError(f"{self.name}: ring write with beats in the engine")
            previous = op
        evaluation = model.evaluate(ops)
        self.script = compress_repeats(self.ops, evaluation.ops)
        by_address = {candidate.address: candidate for candidate in evaluation.candidates}
        for address, hit, matched, note in self.expectations:
            candidate = by_address.get(address)
            if candidate is None:
                raise GenerationError(f"{self.name}: no candidate at 0x{address:x} {note}")
            slot = candidate.slot
            if bool(slot >> 46 & 1) != hit:
                raise GenerationError(f"{self.name}: anchor at 0x{address:x} {note}: expected "
                                      f"{'hit' if hit else 'miss'}, model gives 0x{slot:012x}")
            if matched is not None and address - (slot & 0xFF_FFFF) != matched:
                raise GenerationError(f"{self.name}: anchor at 0x{address:x} {note}: matched "
                                      f"0x{address - (slot & 0xFF_FFFF):x}, not 0x{matched:x}")
        for low, high in self.quiet_ranges:
            if any(low <= candidate.address < high for candidate in evaluation.candidates):
                raise GenerationError(f"{self.name}: anchors between 0x{low:x} and 0x{high:x}")
        return evaluation


def compress_repeats(written, concrete):
    # the evaluated script with each repeated beat folded back into its repeat
    script = []
    position = 0
    count = None
    for op in written:
        if isinstance(op, fmt.Repeat):
            count = op.count
            script.append(op)
            continue
        if count is not None:
            script.append(concrete[position])
            position += count
            count = None
            continue
        script.append(concrete[position])
        position += 1
    return script


# timing estimate for the cases that must not drop anything

def estimate_load(ops, evaluation, limit=None, depth=10, same_bucket_cycles=7):
    # a rough cycle count of the stated pipeline: issue two a cycle, one bank read a
    # cycle, a bucket busy until its write-back, one flit a cycle on the link
    events = []
    descriptors = iter(evaluation.engine.descriptors)
    pending = next(descriptors, None)
    for candidate in evaluation.candidates[:limit]:
        while pending and pending[1].start + pending[1].length <= candidate.address:
            events.append(("descriptor", pending[1].start + pending[1].length - 1, None))
            pending = next(descriptors, None)
        events.append(("request", candidate.address, candidate))
    while pending and limit is None:
        events.append(("descriptor", pending[1].start + pending[1].length - 1, None))
        pending = next(descriptors, None)

    # accept cycle of every byte address, with drains taken as long gaps
    accept = []
    cycle = 0
    address = 0
    for op in ops:
        if isinstance(op, fmt.Beat):
            cycle += op.idle + 1
            count = max(op.tkeep.bit_length(), 1) if op.tlast else BEAT_BYTES
            accept.append((address, address + count, cycle))
            address += count
        elif isinstance(op, (fmt.Drain, fmt.RingWrite)):
            cycle += 200
        elif isinstance(op, fmt.Wait):
            cycle += op.cycles

    arrivals = []
    index = 0
    for kind, byte, candidate in events:
        while accept[index][1] <= byte:
            index += 1
        arrivals.append((accept[index][2] + 8, kind, candidate))

    queue_peak = backlog_peak = flit_peak = backlog_cycle = 0
    bank_queues = [[] for _ in range(model.BANKS)]
    bucket_free = {}
    retire = []
    position = 0
    cycle = arrivals[0][0] if arrivals else 0
    while position < len(arrivals) or any(bank_queues):
        waiting = sum(1 for arrival in arrivals[position:position + 64]
                      if arrival[0] <= cycle and arrival[1] == "request")
        if waiting > backlog_peak:
            backlog_peak, backlog_cycle = waiting, cycle
        lanes = []
        while position < len(arrivals) and arrivals[position][0] <= cycle and len(lanes) < 2:
            _, kind, candidate = arrivals[position]
            if kind == "descriptor":
                if lanes:
                    break
                for queue in bank_queues:
                    queue.append((cycle + 2, None))
                position += 1
                break
            if any(other.bank == candidate.bank for other in lanes):
                break
            bank_queues[candidate.bank].append((cycle + 2, candidate))
            lanes.append(candidate)
            position += 1
        for number, queue in enumerate(bank_queues):
            queue_peak = max(queue_peak, sum(1 for entry in queue if entry[1] is not None))
            if queue and queue[0][0] <= cycle:
                request = queue[0][1]
                if request is None:
                    queue.pop(0)
                    continue
                key = (number, (request.fingerprint >> 3) & 0xFF)
                if bucket_free.get(key, 0) <= cycle:
                    queue.pop(0)
                    bucket_free[key] = cycle + same_bucket_cycles
                    if not request.slot >> 46 & 1:
                        retire.append(cycle + depth - 3)
        cycle += 1

    retire.sort()
    fifo = 0
    last = retire[0] if retire else 0
    for moment in retire:
        fifo = max(0, fifo - (moment - last)) + 1
        last = moment
        flit_peak = max(flit_peak, fifo)
    return {"bank queue": queue_peak, "issue backlog": backlog_peak, "flit backlog": flit_peak,
            "backlog cycle": backlog_cycle}


# cases

def case_smoke():
    case = Case("smoke")
    case.random_traffic(SMOKE_BEATS, (20, 60), (3, 10), partial=0.6,
                        idle=lambda beat: case.rng.choice((0, 0, 0, 0, 1, 3)))
    case.quiesce()
    case.read_counters()
    return case


def case_workload():
    case = Case("workload")
    case.pace = False
    case.balance = True
    case.random_traffic(WORKLOAD_BEATS, WORKLOAD_FRAME_BEATS, WORKLOAD_COPY_EVERY,
                        partial=0.0, pattern=WORKLOAD_PATTERN)
    case.quiesce()
    case.read_counters()
    return case


def periodic_block(case, period, phases_wanted, boundary=False, tries=1_000_000):
    # bytes of one period whose steady-state fingerprints give anchors exactly at the
    # wanted phases, and a mask match at some phase when asked
    for _ in range(tries):
        pattern = [case.rng.randrange(256) for _ in range(period)]
        stream = pattern * (-(-(WINDOW_BYTES + period) // period) + 1)
        prints = [model.fingerprint(stream[:WINDOW_BYTES + phase])
                  for phase in range(period)]
        anchors = {phase for phase in range(period) if case.config.is_anchor(prints[phase])}
        if anchors != set(phases_wanted):
            continue
        if boundary and not any(map(case.config.is_boundary, prints)):
            continue
        return pattern, prints
    raise GenerationError("no periodic pattern found")


def case_hazards():
    case = Case("hazards")

    # LRU order in one fresh bucket of every bank, one reference per bank in a frame
    buckets = [case.rng.randrange(model.BUCKETS) for _ in range(model.BANKS)]
    sources = [[None] * LRU_TAGS for _ in range(model.BANKS)]
    tags = [set() for _ in range(model.BANKS)]
    for tag in LRU_ORDER:
        frame = case.frame()
        fresh = []
        for bank in range(model.BANKS):
            if sources[bank][tag] is None:
                position = frame.free(COPY_GAP + WINDOW_BYTES) + COPY_GAP + WINDOW_BYTES - 1
                frame.want(position, anchor=True, bank=bank, bucket=buckets[bank])
                fresh.append((bank, position))
            else:
                case.add_probe(frame, sources[bank][tag])
        frame.free(COPY_GAP)
        first = case.emit(frame, tuser=0x10)
        for bank, position in fresh:
            sources[bank][tag] = first + position
            tags[bank].add(frame.prints[position] >> 11)
    if any(len(found) != LRU_TAGS for found in tags):
        raise GenerationError("two LRU tags of one bucket are equal")

    # two identical anchors in one beat, both lanes to one bank, six anchors in a beat
    frame = case.frame()
    frame.free(40)
    # period 8 from byte 40 makes byte 79 repeat the window of byte 71
    pattern, _ = periodic_block(case, 8, {0})
    frame.copy((pattern * 5)[:40])
    for q in range(71, 80):
        frame.anchor[q] = None
    frame.free(48)
    frame.want(115, anchor=True, bank=3)
    frame.want(124, anchor=True, bank=3)
    frame.free(32)
    for q in (145, 147, 149, 152, 155, 158):
        frame.want(q, anchor=True)
    frame.free(32)
    for q in (177, 181, 185, 189, 190):
        frame.want(q, anchor=True)
    frame.free(16)
    frame.solve()
    if frame.anchors(64, 80) != [71, 79]:
        raise GenerationError(f"periodic beat gives anchors {frame.anchors(64, 80)}")
    first = case.emit(frame, tuser=0x11)
    pair_second = first + 79
    case.expect(first + 71, False, note="first of a same-bucket pair")
    case.expect(first + 79, False, note="second of a same-bucket pair")
    case.probe_frames([pair_second])
    case.probe_frames([first + 152])
    case.probe_frames([first + 155], hit=False)

    # a repeated string inside one open chunk, probed from a later chunk
    frame = case.frame()
    frame.free(48)
    frame.want(40, anchor=True)
    frame.free(160)
    frame.free(COPY_GAP)
    frame.solve(upto=len(frame) - COPY_GAP)
    frame.copy(frame.data[40 - WINDOW_BYTES + 1:41])
    repeat = len(frame) - 1
    frame.free(40)
    frame.solve()
    first = case.emit(frame, tuser=0x12)
    case.expect(first + 40, False, note="first copy in an open chunk")
    case.expect(first + repeat, False, note="second copy in the same open chunk")
    case.filler()
    case.probe_frames([first + repeat])

    # a mask boundary between two anchors of one beat, then a read of the new slot
    frame = case.frame()
    frame.free(2080)
    for q in range(CHUNK_MIN - 1, 2080):
        frame.boundary[q] = False
    closing = frame.free(16, boundary=False)
    frame.want(closing + 3, anchor=True)
    frame.want(closing + 7, boundary=True)
    frame.boundary[closing + 8:closing + 16] = [None] * 8
    frame.want(closing + 12, anchor=True)
    frame.solve(upto=closing + 8)
    frame.copy(frame.data[closing + 3 - WINDOW_BYTES + 1:closing + 4])
    probe = len(frame) - 1
    frame.free(40)
    frame.solve()
    first = case.emit(frame, tuser=0x13)
    case.expect(first + probe, True, first + closing + 3, "read of a slot just written")
    case.probe_frames([first + closing + 12, first + closing + 3])

    # sparse anchors to one bank
    case.quiesce()
    sent = 0
    while sent < SPARSE_ANCHORS:
        beats = min(SPARSE_FRAME_BEATS, SPARSE_ANCHORS - sent)
        frame = case.frame()
        frame.free(beats * BEAT_BYTES)
        for beat in range(beats):
            position = beat * BEAT_BYTES + case.rng.randrange(3, BEAT_BYTES)
            frame.want(position, anchor=True, bank=5, bucket=(sent + beat) % model.BUCKETS)
        # one anchor in eight cycles keeps the bank's queue empty, so every
        # request reads straight from the input register
        case.emit(frame, tuser=0x14, idle=lambda beat: SPARSE_IDLE_CYCLES)
        sent += beats
    case.quiesce()
    case.read_counters()

    # One-beat frames, each with an anchor to one bucket of bank 5, keep that bank's
    # queue full. Descriptors wait for its credits and ingress stalls. The bank never
    # idles, and every forced scrub (one in 448 cycles) holds the descriptor FIFO full
    # for a few cycles. A frame without an anchor now and then moves the entry at
    # which it fills. Candidates that find no credit are dropped.
    case.ops.append(fmt.DropsAllowed())
    bucket = case.rng.randrange(model.BUCKETS)
    for index in range(FEED_FRAMES):
        frame = case.frame()
        frame.free(BEAT_BYTES)
        if index % FEED_EMPTY_EVERY != FEED_EMPTY_EVERY - 1:
            frame.want(3 + case.rng.randrange(2), anchor=True, bank=FEED_BANK, bucket=bucket)
        # lengths rise slowly, and a newer descriptor is seldom shorter
        length = 7 + index // BEAT_BYTES % 10
        case.emit(frame, tuser=index & 0xFF, length=length)

    # A lost or altered descriptor shifts every later chunk start. Anchors at both
    # ends of a 16 KB chunk turn any shift into a wrong matched address.
    frame = case.frame()
    frame.free(CHUNK_MAX + BEAT_BYTES)
    for q in range(CHUNK_MIN - 1, CHUNK_MAX):
        frame.boundary[q] = False
    frame.want(CHUNK_MAX - 1, anchor=True)
    frame.want(CHUNK_MAX, anchor=True)
    first = case.emit(frame, tuser=0x16)
    case.quiesce()
    case.probe_frames([first + CHUNK_MAX - 1, first + CHUNK_MAX])
    case.quiesce()

    # a bank without credit
    frame = case.frame()
    frame.free(CREDIT_BURST_BEATS * BEAT_BYTES)
    for beat in range(CREDIT_BURST_BEATS):
        for byte in (4, 11):
            frame.want(beat * BEAT_BYTES + byte, anchor=True, bank=3, bucket=9)
    case.emit(frame, tuser=0x15)
    case.quiesce()
    case.read_counters()
    case.check_sums()
    return case


def mask_chunk_frame(case, anchor_byte, boundary_byte, closing_beat, tail_beats, window=None):
    # a chunk closed at a mask boundary, with an anchor ahead of the boundary in the
    # closing beat, then a tail chunk closed by TLAST
    frame = case.frame()
    closing = closing_beat * BEAT_BYTES
    anchor = closing + anchor_byte
    boundary = closing + boundary_byte
    if window is None:
        frame.free(anchor + 1)
        frame.want(anchor, anchor=True)
    else:
        frame.free(anchor + 1 - WINDOW_BYTES)
        frame.copy(window)
    for q in range(CHUNK_MIN - 1, anchor + 1):
        frame.boundary[q] = False
    frame.free(boundary - anchor, boundary=False)
    frame.want(boundary, boundary=True)
    frame.free(BEAT_BYTES - 1 - boundary_byte + tail_beats * BEAT_BYTES)
    return frame, anchor


def case_window():
    case = Case("window")

    # chunk numbers below are counted from the reset
    base_a, anchor_a = mask_chunk_frame(case, 9, 12, 131, 1)
    first = case.emit(base_a, tuser=0x21)
    base_a_address = first + anchor_a
    case.filler()

    frame = case.frame()
    frame.free(BEAT_BYTES)
    frame.want(9, anchor=True)
    frame.solve()
    base_b = frame.data
    first = case.emit(frame, tuser=0x22)
    base_b_address = first + 9
    case.filler(2)

    queue_bank = 7
    frame = case.frame()
    frame.free(48)
    frame.want(40, anchor=True, bank=queue_bank)
    first = case.emit(frame, tuser=0x23)
    base_c_address = first + 40
    base_c_bucket = (frame.prints[40] >> 3) & 0xFF
    case.filler(510 - 7 + 1)

    # chunk 511
    frame = case.frame()
    probe = case.add_probe(frame, base_a_address)
    frame.free(7)
    first = case.emit(frame, tuser=0x24)
    case.expect(first + probe, True, base_a_address, "511 chunks later")

    # chunks 512 and 513
    window = case.window(base_a_address)
    frame, probe = mask_chunk_frame(case, 9, 12, 131, 0, window=window)
    probe_513 = case.add_probe(frame, base_a_address)
    frame.free(BEAT_BYTES - 1 - probe_513 % BEAT_BYTES)
    first = case.emit(frame, tuser=0x25)
    case.expect(first + probe, True, base_a_address, "512 chunks later, mask-closed")
    case.expect(first + probe_513, False, note="513 chunks later")

    # chunks 514 to 516
    for distance in (511, 512, 513):
        frame = case.frame()
        frame.copy(base_b, settle=False)
        first = case.emit(frame, tuser=0x26)
        case.expect(first + 9, distance < 513, base_b_address if distance < 513 else None,
                    f"one-beat frames, {distance} chunks later")
    case.filler()

    # chunk 518, behind a same-bucket chain in the target bank
    frame = case.frame()
    frame.free(6 * BEAT_BYTES)
    chain_bucket = (base_c_bucket + 1) % model.BUCKETS
    for beat in range(6):
        frame.want(beat * BEAT_BYTES + 3, anchor=True, bank=queue_bank, bucket=chain_bucket)
    frame.free(2 * BEAT_BYTES - WINDOW_BYTES + 10 - COPY_GAP)
    probe = case.add_probe(frame, base_c_address)
    frame.free(BEAT_BYTES - 1 - probe % BEAT_BYTES)
    first = case.emit(frame, tuser=0x27, idle=48)
    case.expect(first + probe, True, base_c_address, "512 chunks later, bank queue full")
    case.filler(WINDOW_QUEUE_FILL_FRAMES)

    case.quiesce()
    case.read_counters()
    return case


def case_chunks():
    case = Case("chunks")
    anchors = []

    # a chunk of exactly 2,048 bytes, then a mask match in a TLAST beat
    frame = case.frame()
    frame.free(2048 + 129 * BEAT_BYTES)
    frame.want(2042, boundary=True)
    frame.want(2047, boundary=True)
    frame.want(2036, anchor=True)
    frame.want(2044, anchor=True)
    for q in range(4095, 4105):
        frame.boundary[q] = False
    frame.want(4105, boundary=True)
    frame.want(4100, anchor=True)
    frame.want(4109, anchor=True)
    first = case.emit(frame, tuser=0x31)
    anchors += [first + q for q in (2036, 2044, 4100, 4109)]

    # the 16 KB limit in a chunk that starts at byte 6, then TLAST
    frame = case.frame()
    chunk_start = 2054
    end = chunk_start + 10 + 1023 * BEAT_BYTES
    frame.free(end + BEAT_BYTES)
    for q in range(CHUNK_MIN - 1, 2053):
        frame.boundary[q] = False
    frame.want(2053, boundary=True)
    for q in range(chunk_start + CHUNK_MIN - 1, end):
        frame.boundary[q] = False
    limit_anchors = [end - 1] + [chunk_start + offset
                                 for offset in (16385, 16386, 16388, 16389, 16391, 16392)]
    for q in limit_anchors:
        frame.want(q, anchor=True)
    first = case.emit(frame, tuser=0x32)
    anchors += [first + q for q in limit_anchors[:5]]
    dropped = [first + q for q in limit_anchors[5:]]

    # the limit in a chunk that starts at a frame start
    if CHUNKS_ALIGNED_LIMIT_FRAME:
        frame = case.frame()
        frame.free(16384 + BEAT_BYTES)
        for q in range(CHUNK_MIN - 1, 16384):
            frame.boundary[q] = False
        aligned = (16380, 16381, 16382, 16383, 16384, 16387, 16390, 16393)
        for q in aligned:
            frame.want(q, anchor=True)
        first = case.emit(frame, tuser=0x33)
        anchors += [first + q for q in aligned]

    # partial and zero TKEEP, with anchors in the bytes that are not sent
    shapes = [(3, 9, 0x0105, 36, 44), (2, 1, 0x0000, 5, 22), (1, 1, 0x0001, None, 8),
              (1, 1, 0x0000, None, None), (2, 16, 0x8000, 20, None), (2, 4, 0x000F, 5, None)]
    for beats, last_count, keep, anchor, ghost in shapes:
        frame = case.frame()
        frame.free(beats * BEAT_BYTES)
        if anchor is not None:
            frame.want(anchor, anchor=True)
        if ghost is not None:
            frame.want(ghost, anchor=True)
        length = (beats - 1) * BEAT_BYTES + last_count
        first = case.emit(frame, tuser=0x34, length=length, last_keep=keep)
        if anchor is not None:
            anchors.append(first + anchor)
    frame = case.frame()
    frame.free(2 * BEAT_BYTES)
    frame.want(18, anchor=True)
    frame.want(5, anchor=True)
    first = case.emit(frame, tuser=0x35, length=20)
    anchors += [first + 5, first + 18]

    # every byte count of a TLAST beat, with an anchor on its last byte and one just past it
    for count in range(1, BEAT_BYTES + 1):
        frame = case.frame()
        frame.free(2 * BEAT_BYTES)
        last = BEAT_BYTES + count - 1
        frame.want(last, anchor=True)
        if count < BEAT_BYTES:
            frame.want(last + 1, anchor=True)
        first = case.emit(frame, tuser=0x37, length=BEAT_BYTES + count)
        anchors.append(first + last)

    # TKEEP is not read on beats without TLAST
    frame = case.frame()
    frame.free(4 * BEAT_BYTES)
    for q in (20, 37, 52):
        frame.want(q, anchor=True)
    keeps = (0x0000, 0x00FF, 0x1234)
    first = case.emit(frame, tuser=0x36, keeps=lambda beat: keeps[beat])
    anchors += [first + q for q in (20, 37, 52)]

    case.quiesce()
    case.probe_frames(anchors)
    case.probe_frames(dropped, hit=False)
    case.quiesce()
    case.read_counters()
    return case


def flood_pattern(case, bank):
    # one beat whose steady fingerprints give a single anchor, to the given bank, and
    # no mask boundary, so that a long run of it closes chunks at the limit only
    for _ in range(100_000):
        pattern = [case.rng.randrange(256) for _ in range(BEAT_BYTES)]
        stream = pattern * 3
        prints = [model.fingerprint(stream[:end + 1]) for end in range(len(stream))]
        steady = prints[2 * BEAT_BYTES:]
        anchors = [value for value in steady if case.config.is_anchor(value)]
        if len(anchors) != 1 or anchors[0] & 7 != bank:
            continue
        if any(map(case.config.is_boundary, steady)):
            continue
        lead_in = [value for value in prints[:2 * BEAT_BYTES] if case.config.is_anchor(value)]
        return pattern, anchors[0], lead_in
    raise GenerationError("no flood pattern found")


def case_ecc():
    # every anchor has fingerprint bit 31 set, the top bit of the tag
    case = Case("ecc", anchor=ECC_ANCHOR)

    def single(bank, address=None, bucket=None):
        frame = case.frame()
        if address is None:
            frame.free(3 * BEAT_BYTES)
            frame.want(40, anchor=True, bank=bank, bucket=bucket)
            probe = 40
        else:
            probe = case.add_probe(frame, address)
            frame.free(BEAT_BYTES - 1 - probe % BEAT_BYTES)
        first = case.emit(frame, tuser=0x41)
        return first + probe, frame.prints[probe]

    def arm(node, bits, way):
        case.quiesce()
        case.ops.append(fmt.RingWrite(node, model.REG_ERR_INJECT, 1 << 31 | way << 8 | bits))
        case.read(node, model.REG_ERR_INJECT)

    def counters(node):
        case.settle()
        for register in BANK_REGISTERS[1:]:
            case.read(node, register)

    # bank 0: four tags fill ways 0 to 3 of one bucket, and nothing is corrected
    node = node_of_bank(0)
    bucket = case.rng.randrange(1, model.BUCKETS - 1)
    entries = [single(0, bucket=bucket)[0] for _ in range(model.WAYS)]
    counters(node)

    # One inverted check bit in each way. The scrubber corrects it in the idle
    # bank, and a probe of the way must still hit with its address.
    for way, bits in ((1, 0x02), (3, 0x40), (0, 0x01), (2, 0x10)):
        other = entries[(way + 1) % model.WAYS]
        arm(node, bits, way)
        hit, _ = single(0, other)
        case.expect(hit, True, other)
        counters(node)
        hit, _ = single(0, entries[way])
        case.expect(hit, True, entries[way], f"way {way} after its correction")

    # two inverted bits in way 2, written back invalid by the scrubber, then refilled
    arm(node, 0x0C, 2)
    hit, _ = single(0, entries[0])
    case.expect(hit, True, entries[0])
    counters(node)
    renewed, _ = single(0, entries[2])
    case.expect(renewed, False, note="way lost to an uncorrectable read")
    hit, _ = single(0, entries[2])
    case.expect(hit, True, renewed, "way refilled after an uncorrectable read")
    counters(node)

    # bank 2, where each probe follows its injection closely, so a request may be
    # the first read
    bank = 2
    node = node_of_bank(bank)
    first_entry, value = single(bank)
    bucket = (value >> 3) & 0xFF
    entries = [first_entry] + [single(bank, bucket=bucket)[0] for _ in range(3)]
    counters(node)

    # one inverted check bit in way 2, then a probe of way 2
    arm(node, 0x01, 2)
    hit, _ = single(bank, entries[0])
    case.expect(hit, True, entries[0])
    hit, _ = single(bank, entries[2])
    case.expect(hit, True, entries[2], "corrected way")
    counters(node)

    # two inverted bits in way 0, a hit on way 1 writes it back invalid
    arm(node, 0x03, 0)
    hit, _ = single(bank, entries[3])
    case.expect(hit, True, entries[3])
    hit, _ = single(bank, entries[1])
    case.expect(hit, True, entries[1])
    renewed, _ = single(bank, entries[0])
    case.expect(renewed, False, note="uncorrectable way")
    hit, _ = single(bank, entries[0])
    case.expect(hit, True, renewed, "way refilled after an uncorrectable read")
    counters(node)

    # two inverted bits in way 1, replaced by the next new tag
    arm(node, 0x41, 1)
    hit, _ = single(bank, entries[2])
    case.expect(hit, True, entries[2])
    newcomer, _ = single(bank, bucket=bucket)
    case.expect(newcomer, False)
    missing, _ = single(bank, entries[1])
    case.expect(missing, False, note="entry lost to an uncorrectable way")
    hit, _ = single(bank, newcomer)
    case.expect(hit, True, newcomer)
    counters(node)

    # one bit in another bucket of the bank leaves this bucket alone
    arm(node, 0x10, 3)
    other, _ = single(bank, bucket=(bucket + 1) % model.BUCKETS)
    case.expect(other, False)
    hit, _ = single(bank, entries[2])
    case.expect(hit, True, entries[2])
    hit, _ = single(bank, other)
    case.expect(hit, True, other, "corrected way in the other bucket")
    counters(node)

    # An error in the last bucket of every bank, then two in the first. No request
    # reads them again, so only a scrubber that visits every bucket counts them.
    for edge, bits, way in ((model.BUCKETS - 1, 0x04, 1), (0, 0x30, 3)):
        case.quiesce()
        for node in range(1, model.BANKS + 1):
            case.ops.append(fmt.RingWrite(node, model.REG_ERR_INJECT, 1 << 31 | way << 8 | bits))
        frame = case.frame()
        frame.free(model.BANKS * 24 + BEAT_BYTES)
        for bank in range(model.BANKS):
            frame.want(12 + 24 * bank, anchor=True, bank=bank, bucket=edge)
        case.emit(frame, tuser=0x42)
        case.settle()
        for node in range(1, model.BANKS + 1):
            case.read(node, model.REG_CORRECTED)
            case.read(node, model.REG_UNCORRECTABLE)

    # An error in one bucket of bank 0, then beats that each carry one anchor to
    # another bucket of the bank and keep its queue full for longer than the scrub
    # bound. Only forced scrubs can reach the error, and the count is read while
    # the load lasts.
    pattern, value, lead_in = flood_pattern(case, FLOOD_BANK)
    avoided = {(FLOOD_BANK, (value >> 3) & 0xFF), (FLOOD_BANK, 0), (FLOOD_BANK, model.BUCKETS - 1)}
    avoided |= {(other & 7, (other >> 3) & 0xFF) for other in lead_in}
    target = case.rng.choice([bucket for bucket in range(model.BUCKETS)
                              if (FLOOD_BANK, bucket) not in avoided])
    node = node_of_bank(FLOOD_BANK)
    arm(node, 0x08, 1)
    single(FLOOD_BANK, bucket=target)
    case.ops.append(fmt.DropsAllowed())
    tdata = int.from_bytes(bytes(pattern), "little")
    case.ops += [fmt.Beat(tdata, 0xFFFF, False, 0x43, 0), fmt.Beat(tdata, 0xFFFF, False, 0x43, 0),
                 fmt.Repeat(FLOOD_BURST_BEATS), fmt.Beat(tdata, 0xFFFF, False, 0x43, 0),
                 fmt.Repeat(FLOOD_BEATS), fmt.Beat(tdata, 0xFFFF, False, 0x43, FLOOD_IDLE),
                 fmt.Wait(model.SCRUB_BOUND_CYCLES + 1024)]
    case.read(node, model.REG_CORRECTED)
    case.read(node, model.REG_UNCORRECTABLE)
    case.ops.append(fmt.Beat(tdata, 0xFFFF, True, 0x43, 0))
    case.address += (FLOOD_BURST_BEATS + FLOOD_BEATS + 3) * BEAT_BYTES
    case.quiesce()
    case.read_counters()
    case.check_sums()
    return case


def case_wrap():
    # One-beat frames past the wrap of the 19-bit chunk number. An anchor five
    # chunks before the wrap is probed after it, and one in chunk 0, left untouched
    # since, is probed where its chunk number is back in the window.
    case = Case("wrap")
    case.estimate = False

    def one_beat(frame):
        return case.emit(frame, tuser=0x81)

    def filler(count):
        case.ops += [fmt.Repeat(count), fmt.Beat(0, 0x0000, True, 0x80, 0)]
        case.address += count

    frame = case.frame()
    frame.free(BEAT_BYTES)
    frame.want(9, anchor=True)
    frame.solve()
    early_data = frame.data
    early = one_beat(frame) + 9
    filler(WRAP_FRAMES - 4)
    case.quiesce(1024)

    frame = case.frame()
    frame.free(BEAT_BYTES)
    frame.want(9, anchor=True)
    frame.solve()
    late_data = frame.data
    late = one_beat(frame) + 9
    filler(5)
    case.quiesce(1024)

    frame = case.frame()
    frame.copy(late_data, settle=False)
    probe = one_beat(frame) + 9
    case.expect(probe, True, late, "five chunks later, across the wrap")
    frame = case.frame()
    frame.copy(early_data, settle=False)
    probe = one_beat(frame) + 9
    case.expect(probe, False, note="untouched for 2^19 chunks")
    case.quiesce()
    case.read(0, model.REG_CHUNKS)
    case.read(0, model.REG_ISSUED)
    for node in range(1, model.BANKS + 1):
        case.read(node, model.REG_LOOKUPS)
    return case


def case_periodic():
    case = Case("periodic")

    # bytes that differ only in bit 0
    sent = 0
    while sent < LOW_BIT_BEATS:
        beats = min(120, LOW_BIT_BEATS - sent)
        frame = case.frame()
        frame.copy([case.rng.getrandbits(1) for _ in range(beats * BEAT_BYTES)], settle=False)
        case.emit(frame, tuser=0x51)
        sent += beats
    case.quiesce()
    case.read_counters()

    # zero runs inside frames and a frame of zeros
    zero_runs = []
    for _ in range(2):
        frame = case.frame()
        frame.free(8 * BEAT_BYTES)
        start = frame.copy([0] * (ZERO_RUN_BEATS * BEAT_BYTES))
        frame.free(8 * BEAT_BYTES)
        for beat in list(range(8)) + list(range(8 + ZERO_RUN_BEATS, 16 + ZERO_RUN_BEATS)):
            frame.want(beat * BEAT_BYTES + case.rng.randrange(3, BEAT_BYTES), anchor=True)
        frame.solve()
        first = case.emit(frame, tuser=0x52)
        zero_runs.append((first + start, first + start + ZERO_RUN_BEATS * BEAT_BYTES))
    frame = case.frame()
    frame.copy([0] * (20 * BEAT_BYTES), settle=False)
    first = case.emit(frame, tuser=0x53)
    zero_runs.append((first, first + 20 * BEAT_BYTES))
    case.quiesce()
    case.read_counters()

    # a 16-byte period sends every anchor to one bucket
    case.ops.append(fmt.DropsAllowed())
    pattern, _ = periodic_block(case, BEAT_BYTES, {case.rng.randrange(BEAT_BYTES)}, boundary=True)
    frame = case.frame()
    frame.copy(pattern * PERIODIC_BEATS, settle=False)
    case.emit(frame, tuser=0x54)
    case.quiesce()
    case.read_counters()
    case.check_sums()

    # The hot bucket's anchors hold the reorder buffer full with match_ready high, and
    # the beats of four anchors behind them fill the candidate queue while its oldest
    # entry waits, so candidates are dropped for room in the queue.
    pattern, prints = periodic_block(case, BEAT_BYTES, {case.rng.randrange(3, BEAT_BYTES)})
    hot_bank = next(value for value in prints if case.config.is_anchor(value)) & 7
    other_banks = [bank for bank in range(model.BANKS) if bank != hot_bank]
    frame = case.frame()
    frame.copy(pattern * QUEUE_HOT_BEATS, settle=False)
    dense = frame.free(QUEUE_DENSE_BEATS * BEAT_BYTES)
    for beat in range(QUEUE_DENSE_BEATS):
        low = dense + beat * BEAT_BYTES
        open_positions = [q for q in range(low, low + BEAT_BYTES) if frame.anchor[q] is False]
        banks = case.rng.sample(other_banks, QUEUE_DENSE_ANCHORS)
        for q, bank in zip(sorted(case.rng.sample(open_positions, QUEUE_DENSE_ANCHORS)), banks):
            frame.want(q, anchor=True, bank=bank)
    frame.free(8 * BEAT_BYTES)
    frame.solve()
    case.emit(frame, tuser=0x55)
    case.quiesce()
    case.check_sums()
    for low, high in zero_runs:
        case.expect_none(low + WINDOW_BYTES - 1, high)
    return case


def case_latency():
    case = Case("latency")
    pairs = [(0, 1), (1, 0), (6, 7), (7, 6), (0, 7), (7, 0), (1, 6), (6, 1),
             (2, 3), (3, 2), (4, 5), (5, 4)]
    singles = list(range(model.BANKS))
    spacing = LATENCY_SPACING_BEATS * BEAT_BYTES
    sources = {}

    def event_frame(banks):
        frame = case.frame()
        frame.free(2 * spacing + BEAT_BYTES)
        positions = sorted(case.rng.sample(range(BEAT_BYTES), len(banks)))
        for byte, bank in zip(positions, banks):
            frame.want(spacing + byte, anchor=True, bank=bank)
        first = case.emit(frame, tuser=0x61)
        for byte, bank in zip(positions, banks):
            sources.setdefault(bank, first + spacing + byte)

    for _ in range(LATENCY_ROUNDS):
        for pair in pairs:
            event_frame(pair)
        for bank in singles:
            event_frame((bank,))

    for bank in singles:
        frame = case.frame()
        frame.free(spacing - WINDOW_BYTES - COPY_GAP + 1 + case.rng.randrange(BEAT_BYTES))
        probe = case.add_probe(frame, sources[bank])
        frame.free(spacing + BEAT_BYTES - 1 - probe % BEAT_BYTES)
        first = case.emit(frame, tuser=0x62)
        case.expect(first + probe, True, sources[bank], f"hit in bank {bank}")
    case.quiesce()
    case.read_counters()
    return case


def case_ring():
    case = Case("ring")
    unused_top = (0x03, 0x0F, 0x16, 0xFF)
    unused_bank = (0x02, 0x14, 0xFF)

    def read_everything():
        for register in TOP_REGISTERS + unused_top:
            case.read(0, register)
        for node in range(1, model.BANKS + 1):
            for register in BANK_REGISTERS + unused_bank:
                case.read(node, register)

    read_everything()

    # writes that change nothing
    for node in range(model.BANKS + 1):
        case.ops.append(fmt.RingWrite(node, model.REG_IDENT, 0x0BAD_0BAD))
        case.ops.append(fmt.RingWrite(node, 0x20, 0x0000_5A5A))
        case.read(node, model.REG_IDENT)
        case.read(node, 0x20)
    case.ops.append(fmt.RingWrite(0, model.REG_ISSUED, 0x55))
    case.read(0, model.REG_ISSUED)
    for node in range(1, model.BANKS + 1):
        case.ops.append(fmt.RingWrite(node, model.REG_LOOKUPS, 0x55))
        case.read(node, model.REG_LOOKUPS)

    # configuration and ERR_INJECT read-back
    for mask in (0x5A5, 0x000, 0xFFF):
        case.configure(chunk_mask=mask)
        case.read(0, model.REG_CHUNK_MASK)
    for anchor in (0x47, 0x00, 0xF0, 0x1F):
        case.configure(anchor=anchor)
        case.read(0, model.REG_ANCHOR)
    for node in range(1, model.BANKS + 1):
        case.ops.append(fmt.RingWrite(node, model.REG_ERR_INJECT, 0x0000_0305))
        case.read(node, model.REG_ERR_INJECT)
        case.ops.append(fmt.RingWrite(node, model.REG_ERR_INJECT, 1 << 31 | node % 4 << 8 | 0x02))
        case.read(node, model.REG_ERR_INJECT)

    # traffic at one anchor in eight bytes, at half rate
    case.configure(chunk_mask=0x0FF, anchor=0x47)
    frames = []
    while len(frames) * 15 < RING_TRAFFIC_BEATS:
        frame = case.frame()
        frame.copy([case.rng.randrange(256) for _ in range(15 * BEAT_BYTES)], settle=False)
        frames.append(frame)
    frames.append(frames[0])
    for frame in frames:
        case.emit(frame, tuser=0x71, idle=lambda beat: 1)
    case.quiesce()
    read_everything()

    # a zero ANCHOR_VALUE gives no candidates, even on zero data
    case.configure(anchor=0x00)
    frame = case.frame()
    frame.copy([0] * 64 + [case.rng.randrange(256) for _ in range(64)], settle=False)
    case.emit(frame, tuser=0x72)
    case.quiesce()
    case.read_counters()
    return case


CASES = [case_smoke, case_workload, case_hazards, case_window, case_chunks, case_ecc,
         case_periodic, case_latency, case_ring, case_wrap]


def generate(folder, verbose=True):
    for make in CASES:
        case = make()
        evaluation = case.build()
        mark = next((op.candidate_index for op in evaluation.ops
                     if isinstance(op, fmt.DropsAllowed)), None)
        load = estimate_load(evaluation.ops, evaluation, mark) if case.estimate else {}
        if load.get("bank queue", 0) > 7 or load.get("flit backlog", 0) > 12:
            raise GenerationError(f"{case.name}: the exact part may drop: {load}")
        fmt.write_case(folder / case.name, case.script, evaluation.results,
                       evaluation.flits, evaluation.candidates)
        if verbose:
            beats = sum(1 for op in evaluation.ops if isinstance(op, fmt.Beat))
            hits = sum(1 for slot in evaluation.results if slot >> 46 & 1)
            print(f"{case.name}: {beats} beats, {len(evaluation.candidates)} anchors, "
                  f"{len(evaluation.results)} results, {hits} hits, "
                  f"{evaluation.engine.drop_queue} over four a beat, "
                  f"{evaluation.engine.chunks_closed} chunks, "
                  f"drops allowed from {'-' if mark is None else mark}, "
                  f"peak bank queue {load.get('bank queue', '-')}, issue backlog "
                  f"{load.get('issue backlog', '-')}, flit backlog {load.get('flit backlog', '-')}")


def compare_trees(expected, actual):
    differences = []
    for path in sorted(expected.rglob("*.hex")):
        relative = path.relative_to(expected)
        other = actual / relative
        if not other.exists():
            differences.append(f"missing: {relative}")
        elif not filecmp.cmp(path, other, shallow=False):
            differences.append(f"differs: {relative}")
    for path in sorted(actual.rglob("*.hex")):
        if not (expected / path.relative_to(actual)).exists():
            differences.append(f"not generated: {path.relative_to(actual)}")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(prog="generate_cases.py")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with the cases")
    parser.add_argument("--output", type=Path, default=CASES_DIR)
    arguments = parser.parse_args(argv)

    checked = model.check_fingerprint()
    print(f"fingerprint: direct and beat-rolling forms agree at {checked} positions")
    if not arguments.check:
        generate(arguments.output)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), verbose=False)
        differences = compare_trees(Path(scratch), arguments.output)
    for line in differences:
        print(f"FAIL {line}")
    if differences:
        return 1
    print(f"cases in {arguments.output} match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
