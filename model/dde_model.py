import argparse
import random
import sys
from pathlib import Path

import case_format as fmt

# constants of the engine package
RABIN_POLY = 0x1_0040_0007
WINDOW_BYTES = 32
BEAT_BYTES = 16
CHUNK_MIN = 2048
CHUNK_MAX = 16384
CHUNK_LIMIT = CHUNK_MAX - BEAT_BYTES
ADDR_W = 40
CHUNK_W = 19
SLOT_W = 9
OFFSET_W = 14
BANKS = 8
BUCKETS = 256
WAYS = 4
WINDOW_CHUNKS = 512
KEEP_PER_BEAT = 4

# scrubber
# an idle bank scrubs a bucket every seven cycles, so a drain and this many idle
# cycles give every bucket two scrubs
SETTLE_CYCLES = 4096
SCRUB_BOUND_CYCLES = 1 << 17

ADDR_MASK = (1 << ADDR_W) - 1
CHUNK_MODULUS = 1 << CHUNK_W
MASK32 = 0xFFFF_FFFF

TOP_IDENT = 0x4444_4501
BANK_IDENT = 0x4444_4201

REG_IDENT = 0x00
REG_CHUNK_MASK = 0x01
REG_ANCHOR = 0x02
REG_ERR_INJECT = 0x01
REG_ISSUED = 0x10
REG_DROP_QUEUE = 0x11
REG_DROP_CREDIT = 0x12
REG_CHUNKS = 0x13
REG_DIX_DROP = 0x14
REG_TOP_HITS = 0x15
REG_LOOKUPS = 0x10
REG_BANK_HITS = 0x11
REG_CORRECTED = 0x12
REG_UNCORRECTABLE = 0x13

CHUNK_MASK_RESET = 0xFFF
ANCHOR_RESET = 0x1F
ERR_INJECT_FIELDS = 0x8000_037F
ERR_INJECT_ARMED = 1 << 31

# banks in ring order, node position 1 first
RING_BANKS = (0, 2, 4, 6, 7, 5, 3, 1)


class ModelError(Exception):
    pass


def node_of_bank(bank):
    return RING_BANKS.index(bank) + 1


# fingerprint

def reduce(value):
    while value >> 32:
        value ^= RABIN_POLY << (value.bit_length() - 33)
    return value


# TERMS[i][b] is B(b) * x^(8i) mod P, for the window and for the bytes that leave it
TERMS = [[reduce(byte << (8 * i)) for byte in range(256)]
         for i in range(WINDOW_BYTES + BEAT_BYTES)]


def fingerprint(frame_bytes):
    value = 0
    for i in range(min(len(frame_bytes), WINDOW_BYTES)):
        value ^= TERMS[i][frame_bytes[-1 - i]]
    return value


def beat_fingerprints(state, history, data):
    # state is F at the last byte of the previous beat of the frame, history holds the
    # 32 bytes up to that byte, zero before the frame start
    prints = []
    for j in range(1, len(data) + 1):
        value = reduce(state << (8 * j))
        for k in range(j):
            value ^= TERMS[k][data[j - 1 - k]]
        for k in range(WINDOW_BYTES, WINDOW_BYTES + j):
            value ^= TERMS[k][history[-1 - (k - j)]]
        prints.append(value)
    return prints


def check_fingerprint(seed=1, frames=200):
    rng = random.Random(seed)
    checked = 0
    for _ in range(frames):
        length = rng.choice([1, 2, 15, 16, 17, 31, 32, 33, 47, 48, 49, rng.randrange(50, 400)])
        style = rng.randrange(3)
        if style == 0:
            frame = [rng.randrange(256) for _ in range(length)]
        elif style == 1:
            frame = [rng.choice((0, 1, 0x80, 0xFF)) for _ in range(length)]
        else:
            frame = [0] * length
        state = 0
        history = [0] * WINDOW_BYTES
        for start in range(0, length, BEAT_BYTES):
            data = frame[start:start + BEAT_BYTES]
            rolled = beat_fingerprints(state, history, data)
            for j, value in enumerate(rolled):
                direct = fingerprint(frame[:start + j + 1])
                if value != direct:
                    raise ModelError(f"fingerprint forms differ at byte {start + j} of a "
                                     f"{length}-byte frame: 0x{direct:08x} against 0x{value:08x}")
                checked += 1
            state = rolled[-1]
            history = (history + data)[-WINDOW_BYTES:]
    return checked


def is_anchor(anchor, value):
    anchor_mask = anchor & 0xF
    anchor_value = (anchor >> 4) & 0xF
    return anchor_value != 0 and (value >> 28) & anchor_mask == anchor_value


# bank

class Way:
    __slots__ = ("valid", "rank", "tag", "chunk", "serial", "offset", "errors")

    def __init__(self, rank):
        self.valid = False
        self.rank = rank
        self.tag = 0
        self.chunk = 0
        self.serial = 0
        self.offset = 0
        self.errors = 0


class Descriptor:
    __slots__ = ("start", "length", "tuser")

    def __init__(self, start, length, tuser):
        self.start = start
        self.length = length
        self.tuser = tuser

    def word(self):
        return 1 << 63 | (self.tuser & 0xFF) << 55 | (self.length & 0x7FFF) << 40 | self.start


class Bank:
    def __init__(self):
        # the clear sweep leaves every way invalid, with way w at rank w
        self.buckets = [[Way(rank) for rank in range(WAYS)] for _ in range(BUCKETS)]
        self.descriptors = [None] * (1 << SLOT_W)
        self.newest = None
        # newest chunk counted without the wrap
        self.serial = None
        self.err_inject = 0
        self.lookups = 0
        self.hits = 0
        # low and high counts of the errors already read, and buckets with unread ones
        self.corrected = [0, 0]
        self.uncorrectable = [0, 0]
        self.unread = set()

    def write_descriptor(self, chunk, descriptor):
        self.descriptors[chunk % (1 << SLOT_W)] = descriptor
        if self.newest is None:
            self.serial = chunk
        else:
            self.serial += (chunk - self.newest) % CHUNK_MODULUS
        self.newest = chunk

    def serial_of(self, chunk):
        # the open chunk is the one after the newest
        if self.newest is None:
            return chunk
        age = (self.newest - chunk) % CHUNK_MODULUS
        return self.serial + 1 if age == CHUNK_MODULUS - 1 else self.serial - age

    def age(self, way):
        # The age is not taken modulo 2^19, so an expired entry stays expired until it
        # is replaced. The scrubber clears it long before its chunk number comes round.
        if self.newest is None:
            return None
        return self.serial - way.serial

    def count_errors(self, errors, low, high):
        counter = self.corrected if errors == 1 else self.uncorrectable
        counter[0] += low
        counter[1] += high

    def error_bounds(self, errors):
        low, high = self.corrected if errors == 1 else self.uncorrectable
        unread = sum(way.errors == errors
                     for bucket in self.unread for way in self.buckets[bucket])
        return low, high + unread

    def scrub(self):
        # every unread error is read once, and an uncorrectable way is written back invalid
        for bucket in self.unread:
            for way in self.buckets[bucket]:
                if way.errors:
                    self.count_errors(way.errors, 1, 1)
                    way.valid = way.valid and way.errors < 2
                    way.errors = 0
        self.unread.clear()

    def serve(self, tag, bucket, chunk, offset):
        self.lookups += 1
        ways = self.buckets[bucket]

        # An unread error is counted once, or twice when this read meets the scrub of
        # the bucket in flight and cancels its write-back.
        for way in ways:
            if way.errors:
                self.count_errors(way.errors, 1, 2)
        self.unread.discard(bucket)

        usable = [way.valid and way.errors < 2 for way in ways]
        ages = [self.age(way) for way in ways]

        hit = None
        for number, way in enumerate(ways):
            if usable[number] and way.tag == tag and ages[number] is not None \
                    and 0 <= ages[number] < WINDOW_CHUNKS:
                hit = number
                break

        if hit is not None:
            entry = ways[hit]
            descriptor = self.descriptors[entry.chunk % (1 << SLOT_W)]
            matched = (descriptor.start + entry.offset) & ADDR_MASK
            chosen = hit
            self.hits += 1
        else:
            matched = None
            expired = [age is not None and age >= WINDOW_CHUNKS for age in ages]
            chosen = None
            for number, way in enumerate(ways):
                if usable[number] and not expired[number] and way.tag == tag:
                    chosen = number
                    break
            if chosen is None:
                for number, way in enumerate(ways):
                    if not usable[number] or expired[number]:
                        chosen = number
                        break
            if chosen is None:
                highest = max(way.rank for way in ways)
                chosen = next(number for number, way in enumerate(ways) if way.rank == highest)

        old_rank = ways[chosen].rank
        for number, way in enumerate(ways):
            if number != chosen and way.rank < old_rank:
                way.rank += 1
        ways[chosen].rank = 0
        if hit is None:
            entry = ways[chosen]
            entry.valid = True
            entry.tag = tag
            entry.chunk = chunk
            entry.serial = self.serial_of(chunk)
            entry.offset = offset

        # the write-back leaves corrected ways clean and uncorrectable ones invalid
        for number, way in enumerate(ways):
            if way.errors >= 2 and number != chosen:
                way.valid = False
            way.errors = 0

        if self.err_inject & ERR_INJECT_ARMED:
            bits = bin(self.err_inject & 0x7F).count("1")
            if bits > 2:
                raise ModelError(f"{bits} inverted check bits in bucket {bucket} have no "
                                 "specified outcome")
            ways[(self.err_inject >> 8) & 3].errors = bits
            if bits:
                self.unread.add(bucket)
            self.err_inject &= ~ERR_INJECT_ARMED
        return matched


def make_slot(address, matched):
    low = address & ((1 << 22) - 1)
    if matched is None:
        return 1 << 47 | low << 24 | (address >> 22) & ((1 << 18) - 1)
    delta = address - matched
    if not 0 < delta < 1 << 24:
        raise ModelError(f"hit at 0x{address:x} matched 0x{matched:x}, outside the slot's reach")
    return 1 << 47 | 1 << 46 | low << 24 | delta


# engine

class Engine:
    def __init__(self, dropped=()):
        self.dropped = set(dropped)
        self.reset()

    def reset(self):
        self.chunk_mask = CHUNK_MASK_RESET
        self.anchor = ANCHOR_RESET
        self.issued = 0
        self.drop_queue = 0
        self.drop_credit = 0
        self.chunks_closed = 0
        self.dix_drop = 0
        self.hits = 0
        self.replay_dropped = 0

        self.address = 0
        self.frame = []
        self.chunk = 0
        self.chunk_start = 0
        self.banks = [Bank() for _ in range(BANKS)]

        self.candidates = []
        self.results = []
        self.flits = []
        self.descriptors = []

        self.mark = None
        self.after = 0
        self.after_bank = [0] * BANKS

    def is_anchor(self, value):
        return is_anchor(self.anchor, value)

    def beat(self, tdata, tkeep, tlast, tuser):
        count = max(tkeep.bit_length(), 1) if tlast else BEAT_BYTES
        first = self.address
        prints = []
        for j in range(count):
            self.frame.append((tdata >> (8 * j)) & 0xFF)
            if len(self.frame) > WINDOW_BYTES:
                del self.frame[0]
            prints.append(fingerprint(self.frame))

        chunk_length = first - self.chunk_start
        close = None
        if tlast:
            close = count - 1
        else:
            for j, value in enumerate(prints):
                if value & self.chunk_mask == self.chunk_mask and chunk_length + j + 1 >= CHUNK_MIN:
                    close = j
                    break
            if close is None and chunk_length + BEAT_BYTES > CHUNK_LIMIT:
                close = BEAT_BYTES - 1

        found = [j for j, value in enumerate(prints) if self.is_anchor(value)]
        kept = found[:KEEP_PER_BEAT]
        self.drop_queue += len(found) - len(kept)

        for j in kept:
            if close is None or j <= close:
                self._candidate(prints[j], first + j, self.chunk, first + j - self.chunk_start)
        if close is not None:
            end = first + close + 1
            descriptor = Descriptor(self.chunk_start, end - self.chunk_start, tuser)
            for bank in self.banks:
                bank.write_descriptor(self.chunk, descriptor)
            self.descriptors.append((self.chunk, descriptor))
            self.chunks_closed += 1
            self.chunk = (self.chunk + 1) % CHUNK_MODULUS
            self.chunk_start = end
            for j in kept:
                if j > close:
                    self._candidate(prints[j], first + j, self.chunk, first + j - self.chunk_start)

        self.address = first + count
        if tlast:
            self.frame = []

    def _candidate(self, value, address, chunk, offset):
        if not 0 <= offset < 1 << OFFSET_W:
            raise ModelError(f"offset {offset} of the anchor at 0x{address:x} does not fit")
        index = len(self.candidates)
        bank = value & 7
        slot = 0
        if self.mark is not None:
            self.after += 1
            self.after_bank[bank] += 1
        if index in self.dropped:
            self.replay_dropped += 1
        else:
            self.issued += 1
            bucket = (value >> 3) & 0xFF
            target = self.banks[bank]
            armed = target.err_inject & ERR_INJECT_ARMED
            if self.mark is not None and (armed or bucket in target.unread):
                raise ModelError(f"the anchor at 0x{address:x} meets an injected error in bank "
                                 f"{bank} after the drops mark, so the counts depend on the drops")
            matched = target.serve(value >> 11, bucket, chunk, offset)
            slot = make_slot(address, matched)
            self.results.append(slot)
            if matched is None:
                self.flits.append((value << 32) | (address & MASK32))
            else:
                self.hits += 1
        self.candidates.append(fmt.Candidate(index, bank, chunk, offset, value, address, slot))

    def wait(self, cycles, drained):
        # the scrubber has surely read every bucket by the end of such a wait
        if cycles >= SCRUB_BOUND_CYCLES or drained and cycles >= SETTLE_CYCLES:
            for bank in self.banks:
                bank.scrub()

    def allow_drops(self):
        if self.mark is None:
            self.mark = len(self.candidates)
            self.mark_flits = len(self.flits)
            self.mark_hits = self.hits
            self.mark_bank_hits = [bank.hits for bank in self.banks]
        return self.mark, self.mark_flits

    # register ring

    def _bank_at(self, node):
        if not 1 <= node <= BANKS:
            raise ModelError(f"node position {node} names no node")
        return self.banks[RING_BANKS[node - 1]]

    def ring_write(self, node, register, data):
        if node == 0:
            if register == REG_CHUNK_MASK:
                self.chunk_mask = data & 0xFFF
            elif register == REG_ANCHOR:
                self.anchor = data & 0xFF
            return
        bank = self._bank_at(node)
        if register == REG_ERR_INJECT:
            bank.err_inject = data & ERR_INJECT_FIELDS

    def register_bounds(self, node, register):
        uncertain = self.mark is not None
        if node == 0:
            if register == REG_IDENT:
                value = TOP_IDENT
            elif register == REG_CHUNK_MASK:
                value = self.chunk_mask
            elif register == REG_ANCHOR:
                value = self.anchor
            elif register == REG_CHUNKS:
                value = self.chunks_closed
            elif register == REG_ISSUED:
                return self._counter(self.issued - self.after, self.issued)
            elif register == REG_DROP_QUEUE:
                return self._counter(self.drop_queue, self.drop_queue + self.after)
            elif register == REG_DROP_CREDIT:
                return self._counter(self.drop_credit, self.drop_credit + self.after)
            elif register == REG_DIX_DROP:
                return self._counter(0, len(self.flits) if uncertain else 0)
            elif register == REG_TOP_HITS:
                if uncertain:
                    return self._counter(self.mark_hits, self.mark_hits + self.after)
                value = self.hits
            else:
                value = 0
            return value, value

        bank = self._bank_at(node)
        number = RING_BANKS[node - 1]
        after = self.after_bank[number]
        if register == REG_IDENT:
            value = BANK_IDENT
        elif register == REG_ERR_INJECT:
            if uncertain:
                return bank.err_inject & ~ERR_INJECT_ARMED, bank.err_inject | ERR_INJECT_ARMED
            value = bank.err_inject
        elif register == REG_LOOKUPS:
            return self._counter(bank.lookups - after, bank.lookups)
        elif register == REG_BANK_HITS:
            if uncertain:
                before = self.mark_bank_hits[number]
                return self._counter(before, before + after)
            value = bank.hits
        elif register == REG_CORRECTED:
            return self._counter(*bank.error_bounds(1))
        elif register == REG_UNCORRECTABLE:
            return self._counter(*bank.error_bounds(2))
        else:
            value = 0
        return value, value

    @staticmethod
    def _counter(low, high):
        if high - low > MASK32:
            return 0, MASK32
        low &= MASK32
        high &= MASK32
        if low > high:
            return 0, MASK32
        return low, high

    def ring_read(self, node, register):
        low, high = self.register_bounds(node, register)
        if low != high:
            raise ModelError(f"register 0x{register:02x} at node {node} is not exact here")
        return low

    def nominal(self, node, register):
        # counters when nothing after the mark is dropped
        if node == 0:
            return {REG_ISSUED: self.issued, REG_DROP_QUEUE: self.drop_queue,
                    REG_DROP_CREDIT: self.drop_credit, REG_CHUNKS: self.chunks_closed,
                    REG_DIX_DROP: self.dix_drop, REG_TOP_HITS: self.hits}.get(
                        register, self.register_bounds(node, register)[0]) & MASK32
        bank = self._bank_at(node)
        if register == REG_LOOKUPS:
            return bank.lookups & MASK32
        if register == REG_BANK_HITS:
            return bank.hits & MASK32
        return self.register_bounds(node, register)[0]


class Evaluation:
    def __init__(self, ops, engine, mismatches):
        self.ops = ops
        self.engine = engine
        self.mismatches = mismatches

    @property
    def candidates(self):
        return self.engine.candidates

    @property
    def results(self):
        return self.engine.results

    @property
    def flits(self):
        return self.engine.flits


def evaluate(ops, dropped=()):
    # missing expectations are filled in from the model, and given ones are compared
    engine = Engine(dropped)
    concrete = []
    mismatches = []
    running_sum = 0
    expected_sum = 0
    replay = bool(dropped)

    def compare(what, given, value):
        if given is not None and given != value and not replay:
            mismatches.append(f"op {len(concrete)}: {what}: script has {given}, model gives {value}")

    for previous, op in zip([None] + list(ops), ops):
        if isinstance(op, fmt.Beat):
            engine.beat(op.tdata, op.tkeep, op.tlast, op.tuser)
            concrete.append(op)
        elif isinstance(op, fmt.RingWrite):
            engine.ring_write(op.node, op.register, op.data)
            concrete.append(op)
        elif isinstance(op, fmt.RingCheck):
            low, high = engine.register_bounds(op.node, op.register)
            if low == high:
                concrete.append(fmt.RingRead(op.node, op.register, low))
            else:
                concrete.append(fmt.RingRange(op.node, op.register, low, high))
        elif isinstance(op, fmt.RingRead):
            low, high = engine.register_bounds(op.node, op.register)
            if low != high and not replay:
                raise ModelError(f"ring read of 0x{op.register:02x} at node {op.node} is not exact")
            compare(f"read of 0x{op.register:02x} at node {op.node}", op.expected, low)
            concrete.append(fmt.RingRead(op.node, op.register, low))
        elif isinstance(op, fmt.RingRange):
            low, high = engine.register_bounds(op.node, op.register)
            compare(f"range of 0x{op.register:02x} at node {op.node}", (op.low, op.high)
                    if op.low is not None else None, (low, high))
            concrete.append(fmt.RingRange(op.node, op.register, low, high))
        elif isinstance(op, fmt.RingAdd):
            running_sum += engine.nominal(op.node, op.register)
            concrete.append(op)
        elif isinstance(op, fmt.SumCheck):
            expected_sum = running_sum & MASK32
            compare("sum", op.expected, expected_sum)
            running_sum = 0
            concrete.append(fmt.SumCheck(expected_sum))
        elif isinstance(op, fmt.Drain):
            if replay:
                concrete.append(op)
                continue
            results = len(engine.candidates)
            flits = len(engine.flits)
            compare("drain results", op.results, results)
            compare("drain flits", op.flits, flits)
            concrete.append(fmt.Drain(results, flits))
        elif isinstance(op, fmt.Wait):
            engine.wait(op.cycles, isinstance(previous, fmt.Drain))
            concrete.append(op)
        elif isinstance(op, fmt.DropsAllowed):
            candidate_index, flit_index = engine.allow_drops()
            compare("drops mark", op.candidate_index, candidate_index)
            concrete.append(fmt.DropsAllowed(candidate_index, flit_index))
        else:
            raise ModelError(f"unknown op {op!r}")
    return Evaluation(concrete, engine, mismatches)


# replay of an observed run

def infer_drops(candidates, observed):
    low_mask = (1 << 22) - 1
    lows = [candidate.address & low_mask for candidate in candidates]
    if len(set(lows)) != len(lows):
        raise ModelError("two candidates share address bits [21:0], so drops cannot be placed")
    dropped = []
    position = 0
    for number, slot in enumerate(observed):
        if not slot >> 47:
            raise ModelError(f"observed result {number} is not valid: 0x{slot:012x}")
        low = (slot >> 24) & low_mask
        while position < len(candidates) and lows[position] != low:
            dropped.append(position)
            position += 1
        if position == len(candidates):
            raise ModelError(f"observed result {number} (0x{slot:012x}) matches no later candidate")
        position += 1
    dropped.extend(range(position, len(candidates)))
    return dropped


def is_subsequence(part, whole):
    iterator = iter(whole)
    return all(any(item == other for other in iterator) for item in part)


def check_case(folder, observed_results=None, observed_flits=None):
    ops, results, flits, candidates = fmt.read_case(folder)
    problems = []
    nominal = evaluate(ops)
    problems += nominal.mismatches
    if nominal.results != results:
        problems.append("results.hex differs from the model")
    if nominal.flits != flits:
        problems.append("flits.hex differs from the model")
    if [fmt.encode_candidate(c) for c in nominal.candidates] != \
            [fmt.encode_candidate(c) for c in candidates]:
        problems.append("candidates.hex differs from the model")
    summary = [f"{len(candidates)} candidates, {len(results)} results, {len(flits)} flits"]

    if observed_results is not None:
        observed = fmt.read_hex(observed_results, fmt.RESULT_BITS)
        dropped = infer_drops(candidates, observed)
        replay = evaluate(ops, dropped)
        summary.append(f"observed {len(observed)} results, {len(dropped)} candidates dropped")
        for number, (seen, model) in enumerate(zip(observed, replay.results)):
            if seen != model:
                problems.append(f"observed result {number}: 0x{seen:012x}, model 0x{model:012x}")
                break
        if len(observed) != len(replay.results):
            problems.append(f"{len(observed)} results observed, replay gives {len(replay.results)}")
        if observed_flits is not None:
            seen_flits = fmt.read_hex(observed_flits, fmt.FLIT_BITS)
            if not is_subsequence(seen_flits, replay.flits):
                problems.append("observed flits are not an ordered subsequence of the replay's")
            summary.append(f"{len(replay.flits) - len(seen_flits)} flits missing (DIX_DROP)")
    return problems, summary


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dde_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="compare the direct and the beat-rolling fingerprint")
    check = commands.add_parser("check", help="recompute a case, or replay an observed run")
    check.add_argument("case", type=Path)
    check.add_argument("--results", type=Path, help="observed match slots, in results.hex format")
    check.add_argument("--flits", type=Path, help="observed flits, in flits.hex format")
    arguments = parser.parse_args(argv)

    if arguments.command == "selftest":
        count = check_fingerprint()
        print(f"fingerprint: {count} positions agree")
        return 0

    problems, summary = check_case(arguments.case, arguments.results, arguments.flits)
    for line in summary:
        print(f"{arguments.case.name}: {line}")
    for line in problems:
        print(f"{arguments.case.name}: FAIL {line}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
