import os
import sys
import tempfile
import unittest
from unittest import mock

from model.mlb_model import arith, binner, packets

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, MODEL)

import generate_cases  # noqa: E402


def read_mem(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


class GeneratedCases(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.built = {}
        for name, _ in generate_cases.CASE_BUILDERS:
            cls.built[name] = generate_cases.build(name)

    def test_files_match_generator(self):
        for name, (files, _) in self.built.items():
            for key, words in files.items():
                path = os.path.join(generate_cases.CASES, name, key + ".mem")
                self.assertTrue(os.path.exists(path), path)
                stored = read_mem(path)
                if stored != list(words):
                    first = next((index for index, pair in enumerate(zip(stored, words))
                                  if pair[0] != pair[1]), min(len(stored), len(words)))
                    self.fail("%s differs from the generator at word %d" % (path, first))

    def test_meta_counts(self):
        for name, (files, result) in self.built.items():
            meta = files["meta"]
            self.assertEqual(meta[:4], [len(files[key]) for key in
                                        ("records", "payload", "survivors", "replay")], name)
            self.assertEqual(meta[5], result.pairs, name)

    def test_every_case_ends_replayed(self):
        for name, (files, result) in self.built.items():
            batches = result.stream.batches
            self.assertTrue(all(batch.closed_by for batch in batches), name)
            survivors = sum(len(batch.slots) for batch in batches)
            self.assertEqual(survivors, len(files["survivors"]), name)

    def test_causality_of_payload(self):
        for name, (files, result) in self.built.items():
            for word in files["payload"]:
                after = word >> 144
                self.assertLessEqual(after, len(files["survivors"]), name)

    def test_expected_flags(self):
        flags = {name: files["meta"][4] for name, (files, _) in self.built.items()}
        self.assertEqual(flags["payload_order_errors"],
                         binner.ERROR_PACKET | binner.ERROR_HEADER | binner.ERROR_INDEX)
        self.assertEqual(flags["fp_special"], binner.ERROR_RADIUS)
        self.assertEqual(flags["workload"], 0)

    def test_workload_shape(self):
        files, result = self.built["workload"]
        filled = [batch for batch in result.stream.batches if batch.slots]
        self.assertLessEqual(len(filled), 8)
        self.assertGreaterEqual(sum(batch.full for batch in filled), 5)
        meshlets = [d for d in result.stream.decisions if d.kind == "meshlet"]
        culled = sum(not d.survive for d in meshlets) / len(meshlets)
        self.assertTrue(0.2 < culled < 0.4, culled)
        gaps = {word >> 256 for word in files["records"]}
        self.assertEqual(gaps, {0})

    def test_equal_cone_records(self):
        builder = generate_cases.CaseBuilder("equal_cone", 1)
        generate_cases.equal_cone_section(builder, builder.rng)
        config = generate_cases.mirror_config(builder)
        outcomes = {}
        for _, word in builder.items:
            record = packets.decode_record(word)
            if not isinstance(record, packets.Meshlet):
                continue
            fields = (record.centre_x, record.centre_y, record.centre_z, record.radius)
            trace = arith.cone_trace(record.axis_x & 0xFF, 0, 0, record.cutoff, *fields,
                                     *config.camera)
            left = arith.to_fraction(trace.l_value) ** 2 * 16384
            right = record.cutoff ** 2 * arith.to_fraction(trace.q_value)
            side = (left > right) - (left < right)
            outcomes.setdefault((record.cutoff, side), []).append(trace.culled)
        cutoffs = {cutoff for cutoff, _ in outcomes}
        self.assertEqual(len(cutoffs), 12)
        for (cutoff, side), culled in outcomes.items():
            if side == 0:
                self.assertTrue(all(culled), cutoff)
            else:
                self.assertEqual(set(culled), {(side > 0) == (cutoff >= 0)}, (cutoff, side))

    def test_negative_depth_records(self):
        # Meshlets at negative world z whose survival turns on the sign of the centre's z in
        # the plane distances, in both directions: the fp_special case must hold such records.
        files, _ = self.built["fp_special"]
        words = [word & ((1 << 256) - 1) for word in files["records"]]

        def survivals():
            decisions = binner.decide(words).decisions
            return [decision.survive for decision in decisions if decision.kind == "meshlet"]

        plane_culled = arith.plane_culled

        def without_sign(nx, ny, nz, w, cx, cy, cz, r):
            return plane_culled(nx, ny, nz, w, cx, cy, cz & 0x7FFFFFFF, r)

        kept = survivals()
        with mock.patch.object(arith, "plane_culled", without_sign):
            changed = survivals()
        gained = sum(not before and after for before, after in zip(kept, changed))
        lost = sum(before and not after for before, after in zip(kept, changed))
        self.assertGreaterEqual(gained, 4)
        self.assertGreaterEqual(lost, 4)

    def test_only_the_clear_case_clears_flags(self):
        # Other cases may carry clears with an empty mask, as packets that take no
        # issue window, since only the clear run times the flags that a mask covers.
        for name, (files, _) in self.built.items():
            masks = {word & 0xF for word in files["records"] if word >> 248 & 0xFF == 0x07}
            self.assertEqual(bool(masks - {0}), name == "clear", name)
            if name == "full_and_empty":
                self.assertEqual(masks, {0}, name)

    def test_drop_case_types(self):
        files, _ = self.built["payload_order_errors"]
        types = {word >> 248 & 0xFF for word in files["records"]}
        self.assertTrue({0x00, 0x08, 0xFF} <= types, types)

    def test_back_to_back_overflow(self):
        _, result = self.built["back_to_back"]
        filled = [batch for batch in result.stream.batches if batch.slots]
        self.assertEqual([len(batch.slots) for batch in filled], [32, 8])
        ids = [packets.decode_survivor(beat) for beat in result.survivors]
        self.assertEqual([slot for _, slot in ids], list(range(32)) + list(range(8)))


class ClearCase(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.clear_files, cls.clear_result = generate_cases.build("clear")

    def test_clear_case_flags(self):
        meta = self.clear_files["meta"]
        self.assertEqual(meta[4] & 0xF, binner.ERROR_PACKET)
        self.assertEqual(meta[4] >> 4, binner.ERROR_HEADER | binner.ERROR_INDEX)
        self.assertEqual(meta[6], len(self.clear_files["align"]))

    def test_clear_case_alignments(self):
        records = self.clear_files["records"]
        payload = self.clear_files["payload"]
        pairs = []
        replay_starts = []
        for word in self.clear_files["align"]:
            kind, offset = word >> 40, (word >> 32 & 0xFF) - ((word >> 32 & 0x80) << 1)
            record, beat = word >> 16 & 0xFFFF, word & 0xFFFF
            self.assertEqual(records[record] >> 248 & 0xFF, 0x07)
            self.assertLess(beat, len(payload))
            if kind == generate_cases.ALIGN_PAIR:
                pairs.append((records[record] & 0xF, offset))
            else:
                self.assertEqual(kind, generate_cases.ALIGN_REPLAY_START)
                replay_starts.append(beat)
        self.assertEqual([pair for pair in pairs if pair[0] == 0x4], [(0x4, -1), (0x4, 0), (0x4, 1),
                                                                      (0x4, -2)])
        self.assertEqual([pair for pair in pairs if pair[0] == 0x8], [(0x8, -1), (0x8, 0), (0x8, 1),
                                                                      (0x8, -2)])
        self.assertEqual({mask for mask, offset in pairs if offset == -2},
                         {0x0, 0x1, 0x2, 0x4, 0x8, 0xF})
        self.assertEqual(len(replay_starts), 1)

    def test_clear_case_starts_with_a_clear(self):
        self.assertEqual(self.clear_files["records"][0] >> 248 & 0xFF, 0x07)
        self.assertEqual(self.clear_files["records"][0] & 0xF, 0xF)
        first = self.clear_files["payload"][0]
        self.assertEqual((first >> 144, first & ((1 << 128) - 1)),
                         (0, packets.encode_header(generate_cases.REFUSED_SLOT)))

    def test_check_of_a_folder(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(len(generate_cases.differing_files("clear", self.clear_files, folder)),
                             len(self.clear_files))
            generate_cases.write_case("clear", self.clear_files, folder)
            self.assertEqual(generate_cases.differing_files("clear", self.clear_files, folder), [])
            path = os.path.join(folder, "clear", "align.mem")
            with open(path, "a") as handle:
                handle.write("000000000000\n")
            self.assertEqual(generate_cases.differing_files("clear", self.clear_files, folder),
                             [path])


if __name__ == "__main__":
    unittest.main()
