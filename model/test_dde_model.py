import random
import re
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import case_format as fmt
import dde_model as model
import generate_cases

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "common" / "dde_pkg.sv"


def package_constants():
    constants = {}
    for number, line in enumerate(PACKAGE.read_text().splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line.startswith("localparam"):
            continue
        match = re.fullmatch(r"localparam\s+(?:int|logic\s*\[\d+:\d+\])\s+(\w+)\s*=\s*(.+);", line)
        if not match:
            raise ValueError(f"{PACKAGE}:{number}: cannot parse {line!r}")
        name, value = match.groups()
        value = value.replace("_", "")
        sized = re.fullmatch(r"\d+'h([0-9a-fA-F]+)", value)
        if sized:
            constants[name] = int(sized.group(1), 16)
        elif re.fullmatch(r"\d+", value):
            constants[name] = int(value)
        else:
            constants[name] = value
    return constants


def slow_fingerprint(window):
    # long division one bit at a time, independent of the model's tables
    value = 0
    for byte in window[-32:]:
        for _ in range(8):
            value <<= 1
            if value >> 32:
                value ^= model.RABIN_POLY
        value ^= byte
    return value


def beat(data, tlast=False, tkeep=None, tuser=0):
    data = list(data)
    if tkeep is None:
        tkeep = (1 << len(data)) - 1 if tlast else 0xFFFF
    return int.from_bytes(bytes(data + [0] * (16 - len(data))), "little"), tkeep, tlast, tuser


def one_anchor_frame(seed):
    # a 16-byte frame with a single anchor under the reset ANCHOR
    rng = random.Random(seed)
    while True:
        data = [rng.randrange(256) for _ in range(16)]
        prints = [model.fingerprint(data[:end + 1]) for end in range(16)]
        anchors = [value for value in prints if model.is_anchor(model.ANCHOR_RESET, value)]
        if len(anchors) == 1:
            return fmt.Beat(*beat(data, tlast=True), 0), anchors[0]


class PackageTest(unittest.TestCase):
    def test_constants_match_package(self):
        constants = package_constants()
        expected = {
            "RABIN_POLY": model.RABIN_POLY, "WINDOW_BYTES": model.WINDOW_BYTES,
            "BEAT_BYTES": model.BEAT_BYTES, "CHUNK_MIN": model.CHUNK_MIN,
            "CHUNK_MAX": model.CHUNK_MAX, "ADDR_W": model.ADDR_W, "CHUNK_W": model.CHUNK_W,
            "SLOT_W": model.SLOT_W, "OFFSET_W": model.OFFSET_W, "BANKS": model.BANKS,
            "WINDOW_CHUNKS": model.WINDOW_CHUNKS, "TOP_IDENT": model.TOP_IDENT,
            "BANK_IDENT": model.BANK_IDENT, "REG_CHUNK_MASK": model.REG_CHUNK_MASK,
            "REG_ANCHOR": model.REG_ANCHOR, "REG_ERR_INJECT": model.REG_ERR_INJECT,
            "REG_ISSUED": model.REG_ISSUED, "REG_DROP_QUEUE": model.REG_DROP_QUEUE,
            "REG_DROP_CREDIT": model.REG_DROP_CREDIT, "REG_CHUNKS": model.REG_CHUNKS,
            "REG_DIX_DROP": model.REG_DIX_DROP, "REG_TOP_HITS": model.REG_TOP_HITS,
            "REG_LOOKUPS": model.REG_LOOKUPS, "REG_BANK_HITS": model.REG_BANK_HITS,
            "REG_CORRECTED": model.REG_CORRECTED, "REG_UNCORRECTABLE": model.REG_UNCORRECTABLE,
        }
        for name, value in expected.items():
            self.assertIn(name, constants)
            self.assertEqual(constants[name], value, name)


class FingerprintTest(unittest.TestCase):
    def test_direct_against_long_division(self):
        rng = random.Random(5)
        for length in (1, 3, 31, 32, 33, 100):
            frame = [rng.randrange(256) for _ in range(length)]
            for end in range(1, length + 1):
                self.assertEqual(model.fingerprint(frame[:end]), slow_fingerprint(frame[:end]))

    def test_direct_against_beat_rolling(self):
        self.assertGreater(model.check_fingerprint(seed=9, frames=100), 1000)

    def test_zero_run_and_frame_start(self):
        self.assertEqual(model.fingerprint([0] * 40), 0)
        self.assertEqual(model.fingerprint([1]), 1)
        self.assertEqual(model.fingerprint([5, 0, 0]), 5 << 16)


class ChunkTest(unittest.TestCase):
    def test_minimum_length_with_full_mask_match(self):
        engine = model.Engine()
        engine.ring_write(0, model.REG_CHUNK_MASK, 0)
        for _ in range(127):
            engine.beat(*beat([7] * 16))
        self.assertEqual(engine.chunks_closed, 0)
        engine.beat(*beat([7] * 16))
        self.assertEqual(engine.chunks_closed, 1)
        self.assertEqual(engine.descriptors[0][1].length, 2048)

    def test_limit_on_zero_data(self):
        engine = model.Engine()
        for _ in range(1023):
            engine.beat(*beat([0] * 16))
        self.assertEqual(engine.chunks_closed, 0)
        engine.beat(*beat([0] * 16))
        self.assertEqual(engine.chunks_closed, 1)
        self.assertEqual(engine.descriptors[0][1].length, 16384)
        self.assertEqual(engine.candidates, [])

    def test_tlast_beat_takes_no_mask_boundary(self):
        engine = model.Engine()
        engine.ring_write(0, model.REG_CHUNK_MASK, 0)
        for _ in range(200):
            engine.beat(*beat([0x33] * 16))
        closed = engine.chunks_closed
        engine.beat(*beat([0x33] * 16, tlast=True, tuser=0x5C))
        self.assertEqual(engine.chunks_closed, closed + 1)
        descriptor = engine.descriptors[-1][1]
        self.assertEqual(descriptor.start + descriptor.length, 201 * 16)
        self.assertEqual(descriptor.word() >> 55 & 0xFF, 0x5C)

    def test_tkeep(self):
        engine = model.Engine()
        engine.beat(*beat([1] * 16, tlast=True, tkeep=0))
        engine.beat(*beat([1] * 16, tlast=True, tkeep=0x0100))
        engine.beat(*beat([1] * 16, tkeep=0))
        self.assertEqual(engine.address, 1 + 9 + 16)


class AnchorTest(unittest.TestCase):
    def test_zero_anchor_value_gives_nothing(self):
        engine = model.Engine()
        engine.ring_write(0, model.REG_ANCHOR, 0x00)
        rng = random.Random(3)
        for _ in range(50):
            engine.beat(*beat([rng.randrange(256) for _ in range(16)]))
        engine.beat(*beat([0] * 16))
        self.assertEqual(engine.candidates, [])

    def test_four_a_beat(self):
        engine = model.Engine()
        engine.ring_write(0, model.REG_ANCHOR, 0x11)
        rng = random.Random(4)
        while True:
            data = [rng.randrange(256) for _ in range(16)]
            prints = [model.fingerprint(data[:end + 1]) for end in range(16)]
            found = sum(model.is_anchor(0x11, value) for value in prints)
            if found > 4:
                break
        engine.beat(*beat(data))
        self.assertEqual(len(engine.candidates), 4)
        self.assertEqual(engine.drop_queue, found - 4)


class BankTest(unittest.TestCase):
    def setUp(self):
        self.bank = model.Bank()

    def close(self, chunk, start=0):
        self.bank.write_descriptor(chunk, model.Descriptor(start + 1000 * chunk, 1000, 0))

    def test_lru_after_the_sweep(self):
        # with ranks 0 to 3 left by the sweep, tags 5 and 6 evict tags 1 and 2
        for tag in range(1, 7):
            self.bank.serve(tag, 0, 0, tag)
        self.close(0)
        for tag in (5, 6, 3, 4):
            self.assertEqual(self.bank.serve(tag, 0, 1, 0), tag)
        self.assertIsNone(self.bank.serve(2, 0, 1, 0))
        self.assertEqual([way.tag for way in self.bank.buckets[0]], [2, 6, 3, 4])

    def test_open_chunk_replaces_own_tag(self):
        self.assertIsNone(self.bank.serve(9, 4, 0, 10))
        self.assertIsNone(self.bank.serve(9, 4, 0, 20))
        self.close(0)
        self.assertEqual(self.bank.serve(9, 4, 1, 0), 20)
        self.assertEqual(sum(way.valid for way in self.bank.buckets[4]), 1)

    def test_window_edges(self):
        self.close(0)
        self.bank.serve(1, 0, 1, 5)
        for chunk in range(1, 513):
            self.close(chunk)
        self.assertEqual(self.bank.serve(1, 0, 513, 0), 1005)
        self.close(513)
        self.assertIsNone(self.bank.serve(1, 0, 514, 0))
        self.assertEqual(self.bank.buckets[0][0].chunk, 514)

    def test_two_bit_error_reads_invalid(self):
        self.bank.serve(1, 0, 0, 1)
        self.bank.serve(2, 0, 0, 2)
        self.close(0)
        self.bank.err_inject = model.ERR_INJECT_ARMED | 0 << 8 | 0x03
        self.assertEqual(self.bank.serve(2, 0, 1, 0), 2)
        self.assertEqual(self.bank.err_inject, 0x03)
        self.assertEqual(self.bank.serve(2, 0, 1, 0), 2)
        self.assertFalse(self.bank.buckets[0][0].valid)
        self.assertIsNone(self.bank.serve(1, 0, 1, 0))

    def test_one_bit_error_is_harmless(self):
        self.bank.serve(1, 0, 0, 1)
        self.close(0)
        self.bank.err_inject = model.ERR_INJECT_ARMED | 0 << 8 | 0x40
        self.assertEqual(self.bank.serve(1, 0, 1, 0), 1)
        self.assertEqual(self.bank.serve(1, 0, 1, 0), 1)
        self.assertEqual(self.bank.error_bounds(1), (1, 2))
        self.assertEqual(self.bank.error_bounds(2), (0, 0))

    def test_request_under_a_scrub_counts_twice(self):
        self.bank.serve(1, 0, 0, 1)
        self.bank.serve(2, 0, 0, 2)
        self.close(0)
        self.bank.err_inject = model.ERR_INJECT_ARMED | 1 << 8 | 0x21
        self.bank.serve(1, 0, 1, 0)
        self.assertEqual(self.bank.error_bounds(2), (0, 1))
        self.bank.serve(1, 0, 1, 0)
        self.assertEqual(self.bank.error_bounds(2), (1, 2))
        self.bank.scrub()
        self.assertEqual(self.bank.error_bounds(2), (1, 2))
        self.assertIsNone(self.bank.serve(2, 0, 1, 0))

    def test_untouched_entry_misses_across_the_wrap(self):
        modulus = model.CHUNK_MODULUS
        self.close(0)
        self.assertIsNone(self.bank.serve(1, 0, 1, 5))
        for chunk in range(1, modulus - 2):
            self.close(chunk)
        self.assertIsNone(self.bank.serve(2, 1, modulus - 2, 7))
        for chunk in range(modulus - 2, modulus + 2):
            self.close(chunk % modulus)
        self.assertEqual(self.bank.newest, 1)
        self.assertEqual(self.bank.serve(2, 1, 2, 0), 1000 * (modulus - 2) + 7)
        # chunk 1 is back in the window, but its entry expired 2^19 - 512 chunks ago
        self.assertIsNone(self.bank.serve(1, 0, 2, 0))
        self.assertEqual(self.bank.buckets[0][0].chunk, 2)

    def test_no_hit_before_the_first_descriptor(self):
        self.bank.serve(1, 0, 0, 1)
        self.assertIsNone(self.bank.serve(1, 0, 0, 2))


class ErrorCountTest(unittest.TestCase):
    def setUp(self):
        self.probe, value = one_anchor_frame(21)
        self.node = model.node_of_bank(value & 7)
        # one inverted check bit in way 0, which the probe fills and then hits
        self.inject = fmt.RingWrite(self.node, model.REG_ERR_INJECT, model.ERR_INJECT_ARMED | 0x08)
        self.corrected = fmt.RingCheck(self.node, model.REG_CORRECTED)

    def reads(self, evaluation):
        return [op for op in evaluation.ops if isinstance(op, (fmt.RingRead, fmt.RingRange))]

    def hits(self, evaluation):
        return [slot >> 46 & 1 for slot in evaluation.results]

    def test_scrubber_counts_an_unread_error_once_settled(self):
        evaluation = model.evaluate([
            self.inject, self.probe, fmt.Drain(), fmt.Wait(64), self.corrected,
            fmt.Wait(model.SETTLE_CYCLES), self.corrected,
            fmt.Drain(), fmt.Wait(model.SETTLE_CYCLES), self.corrected,
            fmt.RingCheck(self.node, model.REG_UNCORRECTABLE), self.probe])
        self.assertEqual(self.reads(evaluation), [
            fmt.RingRange(self.node, model.REG_CORRECTED, 0, 1),
            fmt.RingRange(self.node, model.REG_CORRECTED, 0, 1),
            fmt.RingRead(self.node, model.REG_CORRECTED, 1),
            fmt.RingRead(self.node, model.REG_UNCORRECTABLE, 0)])
        self.assertEqual(self.hits(evaluation), [0, 1])

    def test_scrub_bound_under_load(self):
        evaluation = model.evaluate([
            self.inject, self.probe, fmt.Wait(model.SCRUB_BOUND_CYCLES - 1), self.corrected,
            fmt.Wait(model.SCRUB_BOUND_CYCLES), self.corrected, self.probe, self.corrected])
        self.assertEqual(self.reads(evaluation), [
            fmt.RingRange(self.node, model.REG_CORRECTED, 0, 1),
            fmt.RingRead(self.node, model.REG_CORRECTED, 1),
            fmt.RingRead(self.node, model.REG_CORRECTED, 1)])

    def test_request_read_before_the_scrub(self):
        evaluation = model.evaluate([
            self.inject, self.probe, self.probe, fmt.Drain(), fmt.Wait(model.SETTLE_CYCLES),
            self.corrected, self.probe])
        self.assertEqual(self.reads(evaluation), [
            fmt.RingRange(self.node, model.REG_CORRECTED, 1, 2)])
        self.assertEqual(self.hits(evaluation), [0, 1, 1])

    def test_error_after_the_drops_mark(self):
        with self.assertRaises(model.ModelError):
            model.evaluate([self.inject, self.probe, fmt.DropsAllowed(), self.probe])
        with self.assertRaises(model.ModelError):
            model.evaluate([fmt.DropsAllowed(), self.inject, self.probe])


class SlotTest(unittest.TestCase):
    def test_layouts(self):
        address = 0x12_3456_789A
        self.assertEqual(model.make_slot(address, None),
                         1 << 47 | (address & 0x3F_FFFF) << 24 | address >> 22)
        self.assertEqual(model.make_slot(address, address - 300),
                         1 << 47 | 1 << 46 | (address & 0x3F_FFFF) << 24 | 300)


class FormatTest(unittest.TestCase):
    def test_round_trip(self):
        ops = [fmt.Beat(0x0123_4567, 0x00FF, True, 0x42, 3), fmt.RingWrite(5, 1, 0x8000_0203),
               fmt.RingRead(0, 0, 0x4444_4501), fmt.Drain(7, 5), fmt.Wait(64),
               fmt.DropsAllowed(9, 4), fmt.RingRange(3, 0x12, 1, 9), fmt.RingAdd(0, 0x10),
               fmt.SumCheck(77)]
        for op in ops:
            self.assertEqual(fmt.decode_op(fmt.encode_op(op)), op)

    def test_bad_files_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "results.hex"
            for text in ("", "000000000002\n800000000000\n",
                         "000000000001\n80000000000\n", "000000000001\n80000000000g\n"):
                path.write_text(text)
                with self.assertRaises(ValueError):
                    fmt.read_hex(path, fmt.RESULT_BITS)
            with self.assertRaises(FileNotFoundError):
                fmt.read_hex(Path(folder) / "missing.hex", fmt.RESULT_BITS)

    def test_drop_inference(self):
        candidates = [fmt.Candidate(index, 0, 0, 0, 0, 100 * index, 0) for index in range(6)]
        observed = [model.make_slot(100, None), model.make_slot(400, None)]
        self.assertEqual(model.infer_drops(candidates, observed), [0, 2, 3, 5])


class CasesTest(unittest.TestCase):
    def test_committed_cases_match_the_generator(self):
        self.assertEqual(generate_cases.main(["--check"]), 0)

    def test_model_checks_every_case(self):
        for folder in sorted(path for path in generate_cases.CASES_DIR.iterdir() if path.is_dir()):
            with self.subTest(case=folder.name):
                problems, _ = model.check_case(folder)
                self.assertEqual(problems, [])


if __name__ == "__main__":
    unittest.main()
