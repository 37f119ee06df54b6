import unittest

from model.mlb_model import arith, binner, packets
from model.mlb_model.packets import (BinSize, Camera, Clear, Flush, Meshlet, Plane,
                                     Projection, Unknown, encode_record)


def fp(value):
    return arith.from_real(value)


def setup_words(bin_size=128):
    words = [encode_record(Projection(fp(1000.0), fp(1000.0), 960, 540, fp(0.1)))]
    words.append(encode_record(Plane(4, fp(0.0), fp(0.0), fp(1.0), fp(-0.1))))
    words.append(encode_record(BinSize(bin_size)))
    return words


def visible(meshlet_id, x=0.0, y=0.0, z=10.0, r=0.2, triangles=2, vertices=3):
    return encode_record(Meshlet(fp(x), fp(y), fp(z), fp(r), meshlet_id=meshlet_id,
                                 triangles=triangles, vertices=vertices))


def hidden(meshlet_id):
    return encode_record(Meshlet(fp(0.0), fp(0.0), fp(-10.0), fp(0.2), meshlet_id=meshlet_id))


def bad_radius(meshlet_id):
    return encode_record(Meshlet(fp(0.0), fp(0.0), fp(10.0), arith.NAN, meshlet_id=meshlet_id))


def clear(mask):
    return encode_record(Clear(mask))


UNKNOWN = 0x08 << 248


def payload_for(result_stream, geometry=None, order=None):
    beats = []
    for batch in result_stream.batches:
        entries = list(batch.slots)
        if order:
            entries = order(entries)
        for entry in entries:
            triangles, vertices = (geometry or {}).get(entry.meshlet_id, (None, None))
            if triangles is None:
                triangles = [(0, 1, 2)] * entry.triangles
                triangles = [tuple(min(i, entry.vertices - 1) for i in t) for t in triangles]
            if vertices is None:
                vertices = [(960 * 16, 540 * 16)] * entry.vertices
            for beat in packets.encode_payload(entry.slot, triangles, vertices):
                beats.append((entry.survivor_count, beat))
    return beats


class Packets(unittest.TestCase):

    def test_round_trip(self):
        samples = [
            Meshlet(fp(1.0), fp(-2.0), fp(3.0), fp(0.5), -128, 127, 5, -3, 0xABCDEF, 64, 1),
            Plane(5, fp(0.1), fp(0.2), fp(0.3), fp(-4.0)),
            Camera(fp(1.0), 0x80000001, arith.NAN),
            Projection(fp(800.0), fp(900.0), 0xFFFF, 7, fp(0.25)),
            BinSize(257),
            Flush(),
        ]
        for packet in samples:
            word = encode_record(packet, unused=(1 << 256) - 1)
            self.assertEqual(packets.decode_record(word), packet)
        self.assertEqual(encode_record(Flush()), 0x06 << 248)
        self.assertIsInstance(packets.decode_record(0x09 << 248), Unknown)

    def test_meshlet_fields(self):
        word = encode_record(Meshlet(0x11111111, 0x22222222, 0x33333333, 0x44444444, 1, 2, 3,
                                     -1, 0x123456, 64, 64))
        self.assertEqual(word & 0xFFFFFFFF, 0x11111111)
        self.assertEqual((word >> 96) & 0xFFFFFFFF, 0x44444444)
        self.assertEqual((word >> 128) & 0xFFFFFFFF, 0xFF030201)
        self.assertEqual((word >> 160) & 0xFFFFFF, 0x123456)
        self.assertEqual((word >> 184) & 0x3F, 63)
        self.assertEqual((word >> 190) & 0x3F, 63)
        self.assertEqual(word >> 248, 1)

    def test_streams(self):
        self.assertEqual(packets.encode_survivor(0x123456, 31), 0x1F123456)
        self.assertEqual(packets.decode_survivor(0x1F123456), (0x123456, 31))
        beat = packets.encode_replay(0xABCDEF, 0x5A, 1 << 63 | 1)
        self.assertEqual(beat, 0xABCDEF << 72 | 0x5A << 64 | 1 << 63 | 1)
        self.assertEqual(packets.decode_replay(beat), (0xABCDEF, 0x5A, 1 << 63 | 1))
        beats = packets.encode_triangle_beats([(1, 2, 3)] * 5)
        self.assertEqual(len(beats), 2)
        self.assertEqual(beats[0] & 0xFFFFFFFF, 0x00030201)
        beats = packets.encode_vertex_beats([(0x1234, 0x5678)])
        self.assertEqual(beats, [0x56781234])
        self.assertEqual(packets.record_mem_word(3, 5), 3 << 256 | 5)
        self.assertEqual(packets.payload_mem_word(2, 1, 9), 2 << 144 | 1 << 128 | 9)
        self.assertEqual(packets.replay_mem_word(7, 9), 7 << 96 | 9)


class Batches(unittest.TestCase):

    def test_overflow_lands_in_next_batch(self):
        words = setup_words() + [visible(index) for index in range(40)] + [
            encode_record(Flush())]
        stream = binner.decide(words)
        filled = [batch for batch in stream.batches if batch.slots]
        self.assertEqual([len(batch.slots) for batch in filled], [32, 8])
        self.assertEqual(filled[0].closed_by, "full")
        self.assertEqual([entry.meshlet_id for entry in filled[1].slots[:2]], [32, 33])
        self.assertEqual([entry.slot for entry in filled[1].slots[:2]], [0, 1])
        self.assertEqual([packets.decode_survivor(beat) for beat in stream.survivors[31:34]],
                         [(31, 31), (32, 0), (33, 1)])

    def test_released_header_for_a_held_slot(self):
        words = setup_words() + [visible(index) for index in range(34)] + [
            encode_record(Flush())]
        stream = binner.decide(words)
        full, held = [batch for batch in stream.batches if batch.slots]
        beats = payload_for(stream)
        first_of_slot_1 = next(index for index, (after, beat) in enumerate(beats)
                               if after == held.slots[1].survivor_count)
        slot_1 = [(32, beat) for _, beat in beats[first_of_slot_1:]]
        ahead = beats[:first_of_slot_1 - len(slot_1)]
        slot_0 = beats[first_of_slot_1 - len(slot_1):first_of_slot_1]
        released = [slot_1[0] + (True,)] + slot_1[1:]
        result = binner.run_case(words, ahead + released + slot_0)
        self.assertEqual(result.error_flags, 0)
        self.assertEqual(result.batch_of_payload[-1], held.number)
        with self.assertRaises(binner.OrderError):
            binner.run_case(words, ahead + slot_1 + slot_0)
        with self.assertRaises(binner.OrderError):
            binner.run_case(words, [beats[0] + (True,)] + beats[1:])

    def test_overflow_schedule(self):
        words = setup_words() + [visible(index) for index in range(40)]
        gaps = [0] * len(words)
        edges = binner.admission_schedule(words, gaps, lambda number: 100)
        records = edges[3:]
        self.assertEqual([b - a for a, b in zip(records, records[1:34])], [10] * 33)
        close = records[31] + binner.CULL_LATENCY
        self.assertLess(records[33], close)
        self.assertEqual(records[34], close + 100)

    def test_culled_records_take_no_slot(self):
        words = setup_words() + [visible(index) for index in range(31)]
        words += [hidden(1000 + index) for index in range(1000)]
        words += [visible(2000 + index) for index in range(4)] + [encode_record(Flush())]
        stream = binner.decide(words)
        filled = [batch for batch in stream.batches if batch.slots]
        self.assertEqual([len(batch.slots) for batch in filled], [32, 3])
        self.assertEqual(filled[0].slots[31].meshlet_id, 2000)
        self.assertEqual([entry.meshlet_id for entry in filled[1].slots], [2001, 2002, 2003])
        edges = binner.admission_schedule(words, [0] * len(words))
        culled = edges[3 + 31:3 + 31 + 1000]
        self.assertEqual(set(b - a for a, b in zip(edges[3:], edges[4:3 + 1032])), {10})
        self.assertEqual(len(culled), 1000)

    def test_token_after_full_batch_closes_next(self):
        words = setup_words() + [visible(index) for index in range(33)]
        words += [encode_record(Flush()), visible(99), encode_record(Flush())]
        stream = binner.decide(words)
        filled = [batch for batch in stream.batches if batch.slots]
        self.assertEqual([len(batch.slots) for batch in filled], [32, 1, 1])
        self.assertEqual(filled[1].closed_by, "flush")
        words = setup_words() + [visible(index) for index in range(32)] + [
            encode_record(Flush())]
        stream = binner.decide(words)
        self.assertEqual([(len(batch.slots), batch.closed_by) for batch in stream.batches],
                         [(0, "bin size"), (32, "full"), (0, "flush")])

    def test_bin_size_tokens(self):
        words = setup_words(128) + [visible(1), encode_record(BinSize(200)), visible(2)]
        words += [encode_record(BinSize(63)), encode_record(BinSize(257)),
                  encode_record(BinSize(0)), visible(3), encode_record(Flush())]
        stream = binner.decide(words)
        filled = [batch for batch in stream.batches if batch.slots]
        self.assertEqual([batch.bin_size for batch in filled], [128, 200])
        self.assertEqual([len(batch.slots) for batch in filled], [1, 2])
        self.assertEqual(stream.error_flags, binner.ERROR_PACKET)

    def test_configuration_in_stream_order(self):
        words = setup_words()
        words.append(visible(1))
        words.append(encode_record(Plane(0, fp(0.0), fp(0.0), fp(0.0), fp(-1e30))))
        words.append(visible(2))
        words.append(encode_record(Plane(0, fp(0.0), fp(0.0), fp(0.0), fp(0.0))))
        words.append(visible(3))
        words.append(encode_record(Camera(fp(0.0), fp(0.0), fp(20.0))))
        words.append(encode_record(Meshlet(fp(0.0), fp(0.0), fp(10.0), fp(0.2), 0, 0, 127,
                                           0, 4)))
        words.append(encode_record(Flush()))
        stream = binner.decide(words)
        self.assertEqual([d.survive for d in stream.decisions if d.kind == "meshlet"],
                         [True, False, True, True])

    def test_invalid_packets(self):
        words = [encode_record(Plane(6, fp(0.0), fp(0.0), fp(0.0), fp(-1e30))),
                 encode_record(Plane(7, fp(0.0), fp(0.0), fp(0.0), fp(-1e30))),
                 0x00 << 248, 0x08 << 248, 0xFF << 248, visible(5), encode_record(Flush())]
        stream = binner.decide(words)
        self.assertEqual(stream.error_flags, binner.ERROR_PACKET)
        self.assertTrue(stream.decisions[5].survive)

    def test_cutoff_minus_128_keeps_zero_radius(self):
        words = [encode_record(Meshlet(fp(0.0), fp(0.0), fp(10.0), fp(0.0), 0, 0, 0, -128, 1)),
                 encode_record(Meshlet(fp(0.0), fp(0.0), fp(10.0), fp(0.0), 0, 0, 0, 0, 2))]
        stream = binner.decide(words)
        self.assertEqual([d.survive for d in stream.decisions], [True, False])


class PayloadAndReplay(unittest.TestCase):

    def test_replay_order_and_pair_index(self):
        words = setup_words()
        words.append(visible(1, x=-0.5, r=0.3))
        words.append(visible(2, x=0.5, r=0.3))
        words.append(visible(3, x=0.0, r=0.05))
        words.append(encode_record(Flush()))
        stream = binner.decide(words)
        geometry = {
            1: ([(0, 1, 2)], [(900 * 16, 540 * 16), (910 * 16, 560 * 16), (905 * 16, 550 * 16)]),
            2: ([(0, 1, 2), (0, 0, 0)], [(1030 * 16, 540 * 16)] * 3),
            3: ([(0, 1, 2), (1, 1, 1)], [(950 * 16, 530 * 16), (970 * 16, 530 * 16),
                                         (960 * 16, 520 * 16)]),
        }
        result = binner.run_case(words, payload_for(stream, geometry))
        rows = [(pair, *packets.decode_replay(beat)) for pair, beat in result.replay]
        bins = [row[2] for row in rows]
        self.assertEqual(bins, sorted(bins))
        for (pair_a, _, bin_a, _), (pair_b, _, bin_b, _) in zip(rows, rows[1:]):
            self.assertLess(pair_a, pair_b)
        self.assertEqual(result.pairs, sum(
            (e.x1 - e.x0 + 1) * (e.y1 - e.y0 + 1) for e in stream.batches[1].slots))
        by_bin = {}
        for _, meshlet_id, bin_index, mask in rows:
            by_bin.setdefault(bin_index, []).append(meshlet_id)
        for ids in by_bin.values():
            self.assertEqual(ids, sorted(ids))
        self.assertIn((1, 4 * 16 + 7, 3), [(r[1], r[2], r[3]) for r in rows])
        self.assertIn((2, 4 * 16 + 8, 3), [(r[1], r[2], r[3]) for r in rows])

    def test_zero_mask_pairs_count(self):
        words = setup_words() + [visible(1, r=2.0, triangles=1, vertices=3),
                                 encode_record(Flush())]
        stream = binner.decide(words)
        entry = stream.batches[1].slots[0]
        covered = [row * 16 + column for row in range(entry.y0, entry.y1 + 1)
                   for column in range(entry.x0, entry.x1 + 1)]
        self.assertGreater(len(covered), 1)
        result = binner.run_case(words, payload_for(stream))
        centre_bin = 4 * 16 + 7
        self.assertEqual(result.pairs, len(covered))
        self.assertEqual(len(result.replay), 1)
        pair, beat = result.replay[0]
        self.assertEqual(pair, sorted(covered).index(centre_bin))
        self.assertEqual(packets.decode_replay(beat), (1, centre_bin, 1))

    def test_header_errors(self):
        words = setup_words() + [visible(index) for index in range(3)] + [
            encode_record(Flush())]
        stream = binner.decide(words)
        beats = payload_for(stream)
        per = len(beats) // 3
        duplicate = (3, packets.encode_header(0))
        free = (3, packets.encode_header(7))
        beats = beats[:per] + [duplicate, free] + beats[per:]
        result = binner.run_case(words, beats)
        self.assertEqual(result.error_flags, binner.ERROR_HEADER)

    def test_header_before_survivor_beat_is_rejected(self):
        words = setup_words() + [visible(index) for index in range(3)] + [
            encode_record(Flush())]
        stream = binner.decide(words)
        beats = [(after if index else 0, beat) for index, (after, beat) in
                 enumerate(payload_for(stream))]
        beats[0] = (0, beats[0][1])
        with self.assertRaises(binner.OrderError):
            binner.run_case(words, beats)

    def test_index_error_never_sets_mask(self):
        words = setup_words() + [visible(1, triangles=3, vertices=3), encode_record(Flush())]
        stream = binner.decide(words)
        geometry = {1: ([(0, 1, 2), (0, 1, 3), (255, 0, 0)], [(960 * 16, 540 * 16)] * 3)}
        result = binner.run_case(words, payload_for(stream, geometry))
        self.assertEqual(result.error_flags, binner.ERROR_INDEX)
        masks = [packets.decode_replay(beat)[2] for _, beat in result.replay]
        self.assertEqual(masks, [1])

    def test_vertex_bins_clamp(self):
        self.assertEqual(arith.vertex_bin(0xFFFF, 64), 15)
        self.assertEqual(arith.vertex_bin(127 * 16 + 15, 128), 0)
        self.assertEqual(arith.vertex_bin(128 * 16, 128), 1)
        self.assertEqual(arith.vertex_bin(199 * 16, 100), 1)


class Clears(unittest.TestCase):

    def test_packet(self):
        word = encode_record(Clear(0xA), unused=(1 << 256) - 1)
        self.assertEqual(word >> 248, 0x07)
        self.assertEqual(word & 0xF, 0xA)
        self.assertEqual(packets.decode_record(word), Clear(0xA))

    def test_clear_sets_no_flag(self):
        stream = binner.decide([clear(0x3)])
        self.assertEqual(stream.error_flags, 0)
        self.assertEqual(stream.decisions[0].kind, "clear")

    def test_other_types_stay_unknown(self):
        for kind in (0x00, 0x08, 0x09, 0x80, 0xFF):
            stream = binner.decide([kind << 248])
            self.assertEqual(stream.error_flags, binner.ERROR_PACKET, hex(kind))
            self.assertEqual(stream.decisions[0].kind, "dropped")

    def test_order_against_records(self):
        streams = [
            ([bad_radius(1), clear(0x2)], 0),
            ([clear(0x2), bad_radius(1)], binner.ERROR_RADIUS),
            ([UNKNOWN, clear(0x1)], 0),
            ([clear(0x1), UNKNOWN], binner.ERROR_PACKET),
            ([UNKNOWN, bad_radius(1), clear(0x1)], binner.ERROR_RADIUS),
            ([UNKNOWN, clear(0x3), bad_radius(1)], binner.ERROR_RADIUS),
            ([clear(0xF), encode_record(BinSize(300)), clear(0x2)], binner.ERROR_PACKET),
        ]
        for words, flags in streams:
            self.assertEqual(binner.decide(words).error_flags, flags)

    def test_every_mask(self):
        for mask in range(16):
            words = [UNKNOWN, bad_radius(1), clear(mask)]
            stream = binner.decide(words)
            self.assertEqual(stream.error_flags, 0x3 & ~mask, mask)
            self.assertEqual(stream.cleared, mask)

    def test_clear_takes_no_slot_and_closes_nothing(self):
        words = setup_words() + [visible(1), clear(0xF), visible(2), encode_record(Flush())]
        stream = binner.decide(words)
        filled = [batch for batch in stream.batches if batch.slots]
        self.assertEqual([len(batch.slots) for batch in filled], [2])
        self.assertEqual(stream.decisions[4].kind, "clear")

    def test_payload_flags_under_a_clear(self):
        words = setup_words() + [visible(index) for index in range(3)] + [
            encode_record(Flush())]
        stream = binner.decide(words)
        beats = payload_for(stream)
        beats.insert(len(beats) // 3, (3, packets.encode_header(7)))
        geometry = {1: ([(0, 1, 3), (0, 1, 2)], None)}
        index_beats = payload_for(stream, geometry)
        for extra, beat_list, flag in ((clear(0x4), beats, binner.ERROR_HEADER),
                                       (clear(0x8), index_beats, binner.ERROR_INDEX)):
            result = binner.run_case(words[:-1] + [extra, words[-1]], beat_list)
            self.assertEqual(result.unpredicted, flag)
            self.assertEqual(result.error_flags, 0)

        # a mask without the flag, or a flag that no beat raises, is still predicted
        result = binner.run_case(words[:-1] + [clear(0xB), words[-1]], beats)
        self.assertEqual((result.error_flags, result.unpredicted), (binner.ERROR_HEADER, 0))
        result = binner.run_case(words[:-1] + [clear(0xF), words[-1]], payload_for(stream))
        self.assertEqual((result.error_flags, result.unpredicted), (0, 0))

    def test_unassigned_header_needs_no_survivor_beat(self):
        words = setup_words() + [visible(index) for index in range(3)] + [
            encode_record(Flush())]
        stream = binner.decide(words)
        beats = [(0, packets.encode_header(31))] + payload_for(stream)
        result = binner.run_case(words, beats)
        self.assertEqual(result.error_flags, binner.ERROR_HEADER)
        beats[0] = (0, packets.encode_header(2))
        with self.assertRaises(binner.OrderError):
            binner.run_case(words, beats)


if __name__ == "__main__":
    unittest.main()
