from dataclasses import dataclass
from pathlib import Path

OP_BEAT = 0x00
OP_RING_WRITE = 0x01
OP_RING_READ = 0x02
OP_DRAIN = 0x03
OP_WAIT = 0x04
OP_DROPS_ALLOWED = 0x05
OP_RING_RANGE = 0x06
OP_RING_ADD = 0x07
OP_SUM_CHECK = 0x08
OP_REPEAT = 0x09

SCRIPT_BITS = 176
RESULT_BITS = 48
FLIT_BITS = 64
CANDIDATE_BITS = 168

MASK32 = 0xFFFF_FFFF


@dataclass
class Beat:
    tdata: int
    tkeep: int
    tlast: bool
    tuser: int
    idle: int = 0


@dataclass
class RingWrite:
    node: int
    register: int
    data: int


@dataclass
class RingRead:
    node: int
    register: int
    expected: int | None = None


@dataclass
class Drain:
    results: int | None = None
    flits: int | None = None


@dataclass
class Wait:
    cycles: int


@dataclass
class DropsAllowed:
    candidate_index: int | None = None
    flit_index: int | None = None


@dataclass
class RingRange:
    node: int
    register: int
    low: int | None = None
    high: int | None = None


@dataclass
class RingAdd:
    node: int
    register: int


@dataclass
class SumCheck:
    expected: int | None = None


# the next beat, sent count times while the script goes on
@dataclass
class Repeat:
    count: int


# a read checked exactly where the model can, else as a range
@dataclass
class RingCheck:
    node: int
    register: int


@dataclass
class Candidate:
    index: int
    bank: int
    chunk: int
    offset: int
    fingerprint: int
    address: int
    slot: int


def _ring_fields(node, register, data):
    return (node & 0xFF) << 40 | (register & 0xFF) << 32 | (data & MASK32)


def encode_op(op):
    if isinstance(op, Beat):
        payload = (op.idle & 0xFF) << 160 | (1 if op.tlast else 0) << 152
        payload |= (op.tuser & 0xFF) << 144 | (op.tkeep & 0xFFFF) << 128
        payload |= op.tdata & ((1 << 128) - 1)
        code = OP_BEAT
    elif isinstance(op, RingWrite):
        code, payload = OP_RING_WRITE, _ring_fields(op.node, op.register, op.data)
    elif isinstance(op, RingRead):
        code, payload = OP_RING_READ, _ring_fields(op.node, op.register, op.expected)
    elif isinstance(op, Drain):
        code, payload = OP_DRAIN, (op.flits & MASK32) << 32 | (op.results & MASK32)
    elif isinstance(op, Wait):
        code, payload = OP_WAIT, op.cycles & MASK32
    elif isinstance(op, DropsAllowed):
        code = OP_DROPS_ALLOWED
        payload = (op.flit_index & MASK32) << 32 | (op.candidate_index & MASK32)
    elif isinstance(op, RingRange):
        code = OP_RING_RANGE
        payload = (op.high & MASK32) << 48 | _ring_fields(op.node, op.register, op.low)
    elif isinstance(op, RingAdd):
        code, payload = OP_RING_ADD, _ring_fields(op.node, op.register, 0)
    elif isinstance(op, SumCheck):
        code, payload = OP_SUM_CHECK, op.expected & MASK32
    elif isinstance(op, Repeat):
        code, payload = OP_REPEAT, op.count & MASK32
    else:
        raise TypeError(f"no encoding for {op!r}")
    return code << 168 | payload


def decode_op(word):
    code = word >> 168
    payload = word & ((1 << 168) - 1)
    node = (payload >> 40) & 0xFF
    register = (payload >> 32) & 0xFF
    low = payload & MASK32
    if code == OP_BEAT:
        return Beat(tdata=payload & ((1 << 128) - 1),
                    tkeep=(payload >> 128) & 0xFFFF,
                    tlast=bool((payload >> 152) & 1),
                    tuser=(payload >> 144) & 0xFF,
                    idle=(payload >> 160) & 0xFF)
    if code == OP_RING_WRITE:
        return RingWrite(node, register, low)
    if code == OP_RING_READ:
        return RingRead(node, register, low)
    if code == OP_DRAIN:
        return Drain(results=low, flits=(payload >> 32) & MASK32)
    if code == OP_WAIT:
        return Wait(low)
    if code == OP_DROPS_ALLOWED:
        return DropsAllowed(candidate_index=low, flit_index=(payload >> 32) & MASK32)
    if code == OP_RING_RANGE:
        return RingRange(node, register, low, (payload >> 48) & MASK32)
    if code == OP_RING_ADD:
        return RingAdd(node, register)
    if code == OP_SUM_CHECK:
        return SumCheck(low)
    if code == OP_REPEAT:
        return Repeat(low)
    raise ValueError(f"unknown script op 0x{code:02x}")


def expand_repeats(ops):
    expanded = []
    count = None
    for op in ops:
        if isinstance(op, Repeat):
            if count is not None:
                raise ValueError("a repeat must be followed by a beat")
            count = op.count
            continue
        if count is not None:
            if not isinstance(op, Beat):
                raise ValueError(f"a repeat is followed by {op!r}, not a beat")
            expanded += [op] * count
            count = None
            continue
        expanded.append(op)
    if count is not None:
        raise ValueError("the script ends in a repeat")
    return expanded


def encode_candidate(candidate):
    word = (candidate.bank & 0xFF) << 160
    word |= (candidate.chunk & 0xFF_FFFF) << 136
    word |= (candidate.offset & 0xFFFF) << 120
    word |= (candidate.fingerprint & MASK32) << 88
    word |= (candidate.address & ((1 << 40) - 1)) << 48
    word |= candidate.slot & ((1 << 48) - 1)
    return word


def decode_candidate(index, word):
    return Candidate(index=index,
                     bank=(word >> 160) & 0xFF,
                     chunk=(word >> 136) & 0xFF_FFFF,
                     offset=(word >> 120) & 0xFFFF,
                     fingerprint=(word >> 88) & MASK32,
                     address=(word >> 48) & ((1 << 40) - 1),
                     slot=word & ((1 << 48) - 1))


def format_hex(words, bits):
    digits = bits // 4
    lines = [f"{len(words):0{digits}x}"]
    for word in words:
        if word < 0 or word >> bits:
            raise ValueError(f"entry 0x{word:x} does not fit {bits} bits")
        lines.append(f"{word:0{digits}x}")
    return "\n".join(lines) + "\n"


def read_hex(path, bits):
    # every line must parse at the file's width, and line 0 must give the count
    path = Path(path)
    digits = bits // 4
    lines = path.read_text().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty file")
    words = []
    for number, line in enumerate(lines):
        if len(line) != digits:
            raise ValueError(f"{path}:{number + 1}: expected {digits} hex digits, found {line!r}")
        try:
            words.append(int(line, 16))
        except ValueError:
            raise ValueError(f"{path}:{number + 1}: not hex: {line!r}") from None
    count, entries = words[0], words[1:]
    if count != len(entries):
        raise ValueError(f"{path}: line 0 gives {count} entries, the file has {len(entries)}")
    return entries


def write_case(folder, ops, results, flits, candidates):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "script.hex").write_text(format_hex([encode_op(op) for op in ops], SCRIPT_BITS))
    (folder / "results.hex").write_text(format_hex(results, RESULT_BITS))
    (folder / "flits.hex").write_text(format_hex(flits, FLIT_BITS))
    (folder / "candidates.hex").write_text(
        format_hex([encode_candidate(candidate) for candidate in candidates], CANDIDATE_BITS))


def read_case(folder):
    folder = Path(folder)
    ops = expand_repeats([decode_op(word) for word in read_hex(folder / "script.hex", SCRIPT_BITS)])
    results = read_hex(folder / "results.hex", RESULT_BITS)
    flits = read_hex(folder / "flits.hex", FLIT_BITS)
    candidates = [decode_candidate(index, word)
                  for index, word in enumerate(read_hex(folder / "candidates.hex", CANDIDATE_BITS))]
    return ops, results, flits, candidates
