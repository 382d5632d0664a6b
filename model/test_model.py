"""Reference model self-tests"""

import os
import random
import unittest

from .structure import TU12, VT15, Geometry, tu12_table, vt15_table
from .mapping import (Mapper, Source, pointer_word, NDF_NORMAL, NDF_ENABLED,
                      I_BITS, D_BITS, DATA, V5)
from .demapping import Demapper
from .pointer import PointerInterpreter, NORM, AIS, LOP
from .lane import tu12_lane, vt15_lane, demap_lane
from . import desync
from . import generate

BITS_PER_MULTIFRAME = {TU12: (1023, 1025), VT15: (771, 773)}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(mode, pointer, ppm, multiframes=24, events=None, corrupt=None, seed=0x1ACE,
        lost=()):
    """Map one tributary and feed its TU bytes straight to a demapper.

    The TU bytes whose keys are in ``lost`` never reach the demapper, as
    when a cut SPE takes them off the lane.
    """
    geometry = Geometry(mode)
    mapper = Mapper(mode, pointer, Source(mode, ppm, seed), events or {})
    mapper.build(multiframes)
    demapper = Demapper(mode)
    corrupt = corrupt or {}
    for multiframe in range(multiframes + 1):
        for frame in range(4):
            for byte in range(geometry.tu_bytes):
                key = (multiframe, frame, byte)
                if key in lost:
                    continue
                value = mapper.bytes[key] ^ corrupt.get(key, 0)
                demapper.byte(multiframe, frame, byte, value)
    return mapper, demapper


def first_difference(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return index
    return None if len(got) == len(want) else min(len(got), len(want))


def sent_slice(mapper, demapper):
    offset = dict(mapper.vc_starts)[demapper.v5_keys[0]]
    return mapper.source.bits[offset:offset + len(demapper.bits)]


class RoundTrip(unittest.TestCase):

    def check(self, mode, ppm):
        low, high = BITS_PER_MULTIFRAME[mode]
        for pointer in (0, 1, 34, 35, 70, Geometry(mode).vc_bytes - 1):
            mapper, demapper = run(mode, pointer, ppm)
            self.assertIsNone(first_difference(demapper.bits, sent_slice(mapper, demapper)))
            whole = demapper.vc_bits[:-1]
            self.assertGreater(len(whole), 18)
            self.assertTrue(all(low <= n <= high for n in whole), whole)
            self.assertEqual(demapper.events, [])
            if ppm == 0:
                self.assertEqual(set(whole), {low + 1})
            if ppm == 900:
                self.assertGreater(whole.count(high), len(whole) // 2)
            if ppm == -900:
                self.assertGreater(whole.count(low), len(whole) // 2)

    def test_round_trips(self):
        for mode in (TU12, VT15):
            for ppm in (0, 50, -50, 900, -900):
                print("round trip %s at %+d ppm: bits equal, %d to %d bits per multiframe"
                      % (mode, ppm, *BITS_PER_MULTIFRAME[mode]))
                with self.subTest(mode=mode, ppm=ppm):
                    self.check(mode, ppm)

    def test_pointer_moves(self):
        for mode in (TU12, VT15):
            size = Geometry(mode).vc_bytes
            print("round trip %s with increment, decrement and NDF at pointers 0 to %d"
                  % (mode, size - 1))
            for pointer in (0, 10, 34, 35, size - 1):
                events = {6: "inc", 10: "dec", 14: ("ndf", (pointer + 1) % size),
                          18: "dec"}
                mapper, demapper = run(mode, pointer, 50, events=events)
                self.assertIsNone(first_difference(demapper.bits, sent_slice(mapper, demapper)))
                names = [(m, name) for m, name, _ in demapper.events]
                self.assertEqual(names, [(6, "inc"), (10, "dec"), (14, "ndf"),
                                         (18, "dec")])

    def test_lanes(self):
        for mode, lane in ((TU12, "STM-1"), (VT15, "STS-3")):
            print("%s lane in %s mode: every tributary demapped from the lane"
                  % (lane, mode))
            geometry = Geometry(mode)
            mappers = []
            for tributary in range(geometry.tributaries):
                pointer = tributary * (geometry.vc_bytes - 1) // (geometry.tributaries - 1)
                source = Source(mode, (tributary % 11 - 5) * 10, tributary + 1)
                mapper = Mapper(mode, pointer, source, first=-1)
                mapper.build(4)
                mappers.append(mapper)
            tables = [m.bytes for m in mappers]
            if mode == TU12:
                words = tu12_lane(tables, 20, 522)
            else:
                words = vt15_lane(tables, 20, (0, 300, 782))
            demappers, paths = demap_lane(words, mode)
            self.assertTrue(all(path.h4_errors == 0 for path in paths))
            for mapper, demapper in zip(mappers, demappers):
                self.assertGreater(len(demapper.bits), 700)
                self.assertIsNone(first_difference(demapper.bits, sent_slice(mapper, demapper)))
                self.assertEqual(demapper.events, [])


class CutSpe(unittest.TestCase):

    # mode, pointer, V3 frame byte after which the SPE is cut, V5 byte of
    # the V4 frame without a justification
    CASES = ((TU12, 84, 26, 15), (VT15, 62, 20, 11))

    def test_lost_bytes_move_no_later_byte(self):
        print("cut SPE: the bytes after a cut are taken by their own TU position, "
              "with and without a justification")
        cut_multiframe = 6
        for mode, pointer, last_byte, v5_byte in self.CASES:
            geometry = Geometry(mode)
            lost = {(cut_multiframe, 2, byte) for byte in range(last_byte + 1, geometry.tu_bytes)}
            for event, shift in ((None, 0), ("inc", 1), ("dec", -1)):
                events = {cut_multiframe: event} if event else {}
                mapper, demapper = run(mode, pointer, 50, multiframes=12, events=events,
                                       lost=lost)
                key = (cut_multiframe, 3, v5_byte + shift)
                with self.subTest(mode=mode, event=event):
                    self.assertIn(key, demapper.v5_keys)
                    vc = demapper.v5_keys.index(key)
                    start = sum(demapper.vc_bits[:vc])
                    offset = dict(mapper.vc_starts)[key]
                    got = demapper.bits[start:]
                    self.assertGreater(len(got), 5 * 700)
                    self.assertEqual(got, mapper.source.bits[offset:offset + len(got)])
                    names = [name for _, name, _ in demapper.events if name != "bip"]
                    self.assertEqual(names, [event] if event else [])

    # mode, pointer, justification in multiframe 6, and whether V3 of
    # multiframe 7 or the byte after it would be taken as V5 if the
    # justification were applied again
    LOST_V2 = ((TU12, 10, "dec"), (TU12, 10, "inc"), (TU12, 35, "dec"), (TU12, 34, "inc"),
               (VT15, 10, "dec"), (VT15, 10, "inc"), (VT15, 26, "dec"), (VT15, 25, "inc"))

    def test_lost_v2_keeps_the_justification_once(self):
        print("cut SPE: a V2 frame lost after a justification leaves the positions of the "
              "new pointer, V3 and the byte after it included")
        cut_multiframe = 7
        for mode, pointer, event in self.LOST_V2:
            geometry = Geometry(mode)
            mapper = Mapper(mode, pointer, Source(mode, 50, 0x1ACE), {cut_multiframe - 1: event})
            mapper.build(10)
            positions = {key: place for place, key in mapper.slot_of.items()}
            demapper = Demapper(mode)
            got = {}
            for multiframe in range(11):
                for frame in range(4):
                    for byte in range(geometry.tu_bytes):
                        key = (multiframe, frame, byte)
                        if multiframe == cut_multiframe and frame == 1:
                            continue
                        before = len(demapper.bits)
                        demapper.byte(multiframe, frame, byte, mapper.bytes[key])
                        got[key] = demapper.bits[before:]
            window = [key for key in got if (cut_multiframe, 2, 0) <= key < (cut_multiframe + 2, 0, 0)]
            with self.subTest(mode=mode, pointer=pointer, event=event):
                expected_v5 = [key for key, _ in mapper.vc_starts if key in window]
                self.assertEqual([key for key in demapper.v5_keys if key in window], expected_v5)
                for key in window:
                    role = mapper.roles[positions[key][1]] if key in positions else None
                    if role is None:
                        self.assertEqual(got[key], [], key)
                    elif role == DATA:
                        self.assertEqual(got[key], [mapper.bytes[key] >> (7 - i) & 1 for i in range(8)], key)


class Bip2(unittest.TestCase):

    def test_detection(self):
        print("BIP-2: one and two errors found, two errors in one half not found")
        cases = ((0x00, 0), (0x80, 1), (0x01, 1), (0xC0, 2), (0x28, 0))
        for mode in (TU12, VT15):
            for mask, expected in cases:
                mapper, _ = run(mode, 40, 0, multiframes=12)
                vc = [i for i, (key, _) in enumerate(mapper.vc_starts) if key[0] == 6][0]
                key = mapper.slot_of[(vc, 5)]
                _, demapper = run(mode, 40, 0, multiframes=12, corrupt={key: mask})
                found = sum(n for _, name, n in demapper.events if name == "bip")
                with self.subTest(mode=mode, mask=mask):
                    self.assertEqual(found, expected)

    def test_two_checks_in_one_multiframe(self):
        print("BIP-2: two V5 bytes in one multiframe (decrement at pointer 105 or 78) give 4 errors")
        for mode, pointer in ((TU12, 105), (VT15, 78)):
            events = {8: "dec"}
            mapper, demapper = run(mode, pointer, 0, multiframes=12, events=events)
            checks = [key for key in demapper.v5_keys if key[0] == 8]
            self.assertEqual(len(checks), 2, demapper.v5_keys)
            vcs = [i for i, (key, _) in enumerate(mapper.vc_starts) if key in checks]
            corrupt = {mapper.slot_of[(vc - 1, 5)]: 0xC0 for vc in vcs}
            _, demapper = run(mode, pointer, 0, multiframes=12, events=events,
                              corrupt=corrupt)
            with self.subTest(mode=mode):
                self.assertEqual(demapper.totals({8}), {"bip": 4, "inc": 0, "dec": 1,
                                                        "ndf": 0, "lop": 0, "ais": 0})
                self.assertEqual(demapper.totals(set(range(13)) - {8})["bip"], 0)

    def test_first_multiframe_not_checked(self):
        print("BIP-2: the VC multiframe in progress when NORM is entered is not checked")
        mapper, _ = run(TU12, 40, 0, multiframes=8)
        vc = [i for i, (key, _) in enumerate(mapper.vc_starts) if key[0] == 1][0]
        key = mapper.slot_of[(vc, 5)]
        _, demapper = run(TU12, 40, 0, multiframes=8, corrupt={key: 0x80})
        self.assertEqual(demapper.events, [])


def word(value, ndf=NDF_NORMAL):
    return pointer_word(ndf, 0b10, value)


class Pointer(unittest.TestCase):

    def steps(self, interpreter, words):
        return [interpreter.step(w) for w in words]

    def settled(self, value=50):
        interpreter = PointerInterpreter(140)
        self.steps(interpreter, [word(value)] * 3)
        return interpreter

    def test_start(self):
        print("pointer: starts in LOP, three equal pointers give NORM without a count")
        interpreter = PointerInterpreter(140)
        self.assertEqual(interpreter.state, LOP)
        self.assertEqual(self.steps(interpreter, [word(50)] * 2), [None, None])
        self.assertEqual(interpreter.step(word(50)), "new")
        self.assertEqual((interpreter.state, interpreter.active, interpreter.events),
                         (NORM, 50, []))

    def test_increment_decrement(self):
        print("pointer: increment and decrement, accepted three multiframes after a change")
        interpreter = self.settled()
        self.assertEqual(self.steps(interpreter, [word(50)] * 2), ["norm"] * 2)
        self.assertEqual(interpreter.step(word(50 ^ I_BITS)), "inc")
        self.assertEqual(interpreter.active, 51)
        self.assertEqual(interpreter.step(word(51 ^ D_BITS)), "norm")
        self.assertEqual(interpreter.active, 51)
        self.steps(interpreter, [word(51)] * 2)
        self.assertEqual(interpreter.step(word(51 ^ D_BITS)), "dec")
        self.assertEqual(interpreter.active, 50)
        self.steps(interpreter, [word(50)] * 3)
        self.assertEqual(interpreter.step(word(50 ^ 0b1010100000)), "inc")

    def test_ndf(self):
        print("pointer: NDF enabled takes a new value at once, one NDF bit error tolerated")
        interpreter = self.settled()
        self.assertEqual(interpreter.step(word(7, NDF_ENABLED)), "ndf")
        self.assertEqual((interpreter.active, interpreter.events), (7, ["ndf"]))
        self.assertEqual(interpreter.step(word(9, NDF_ENABLED ^ 0b0100)), "ndf")
        self.assertEqual(interpreter.step(word(9, NDF_NORMAL ^ 0b0001)), "norm")
        self.assertEqual(interpreter.step(word(200, NDF_ENABLED)), "norm")
        self.assertEqual(interpreter.active, 9)

    def test_new_pointer(self):
        print("pointer: a new value needs three in a row, no count")
        interpreter = self.settled()
        self.assertEqual(self.steps(interpreter, [word(90), word(90), word(50)]),
                         ["norm"] * 3)
        self.assertEqual(interpreter.active, 50)
        self.assertEqual(self.steps(interpreter, [word(90)] * 3), ["norm", "norm", "new"])
        self.assertEqual((interpreter.active, interpreter.events), (90, []))

    def test_ais(self):
        print("pointer: three AIS enter AIS with a count, three equal pointers recover")
        interpreter = self.settled()
        results = self.steps(interpreter, [0xFFFF] * 2)
        self.assertEqual(results, ["norm", "norm"])
        self.assertEqual(interpreter.step(0xFFFF), None)
        self.assertEqual((interpreter.state, interpreter.events), (AIS, ["ais"]))
        self.assertEqual(interpreter.step(0xFFFF), None)
        self.assertEqual(interpreter.events, [])
        self.assertEqual(self.steps(interpreter, [word(20)] * 3), [None, None, "new"])
        self.assertEqual(interpreter.state, NORM)

    def test_lop(self):
        print("pointer: eight invalid pointers enter LOP with a count, NDF recovers")
        interpreter = self.settled()
        results = self.steps(interpreter, [word(50, 0b0000)] * 7)
        self.assertEqual(results, ["norm"] * 7)
        self.assertEqual(interpreter.step(word(50, 0b0000)), None)
        self.assertEqual((interpreter.state, interpreter.events), (LOP, ["lop"]))
        self.assertEqual(interpreter.step(word(12, NDF_ENABLED)), "ndf")
        self.assertEqual(interpreter.state, NORM)

        interpreter = self.settled()
        self.steps(interpreter, [word(300, NDF_ENABLED)] * 7)
        self.assertEqual(interpreter.state, NORM)
        interpreter.step(word(300, NDF_ENABLED))
        self.assertEqual(interpreter.state, LOP)

    def test_ndf_run(self):
        print("pointer: the eighth NDF enabled in a row enters LOP, the ninth leaves it, "
              "the tenth enters it again")
        interpreter = self.settled()
        values = [60 + 7 * n for n in range(10)]
        results = self.steps(interpreter, [word(value, NDF_ENABLED) for value in values[:7]])
        self.assertEqual(results, ["ndf"] * 7)
        self.assertEqual(interpreter.active, values[6])
        self.assertEqual(interpreter.step(word(values[7], NDF_ENABLED)), None)
        self.assertEqual((interpreter.state, interpreter.events), (LOP, ["lop"]))
        self.assertEqual(interpreter.step(word(values[8], NDF_ENABLED)), "ndf")
        self.assertEqual((interpreter.state, interpreter.active), (NORM, values[8]))
        self.assertEqual(interpreter.step(word(values[9], NDF_ENABLED)), None)
        self.assertEqual((interpreter.state, interpreter.events), (LOP, ["lop"]))

        # a run broken by any other pointer starts again
        interpreter = self.settled()
        self.steps(interpreter, [word(70, NDF_ENABLED)] * 7 + [word(70)]
                   + [word(70, NDF_ENABLED)] * 7)
        self.assertEqual((interpreter.state, interpreter.active), (NORM, 70))

    def test_ndf_run_drops_nothing(self):
        print("pointer: a tributary that enters LOP on an NDF run drops nothing until it leaves")
        events = {6 + n: ("ndf", 20 + 9 * n) for n in range(8)}
        mapper, demapper = run(TU12, 20, 0, multiframes=20, events=events)
        self.assertEqual(demapper.totals(set(range(21))),
                         {"bip": 0, "inc": 0, "dec": 0, "ndf": 7, "lop": 1, "ais": 0})
        self.assertEqual([(m, name) for m, name, _ in demapper.events if name == "lop"],
                         [(13, "lop")])
        keys = [key for key in demapper.v5_keys if key[0] >= 13]
        self.assertEqual(keys[0][0], 16)

    def test_lop_entry_restarts_runs(self):
        print("pointer: the run of equal new values restarts when LOP is entered")
        interpreter = self.settled()
        invalid = [word(50, 0b0000)] * 6
        self.assertEqual(self.steps(interpreter, invalid), ["norm"] * 6)
        self.assertEqual(self.steps(interpreter, [word(90)] * 2), ["norm", None])
        self.assertEqual((interpreter.state, interpreter.events), (LOP, ["lop"]))
        self.assertEqual(self.steps(interpreter, [word(90)] * 3), [None, None, "new"])
        self.assertEqual((interpreter.state, interpreter.active), (NORM, 90))

    def test_word_without_v1_is_invalid(self):
        print("pointer: a V2 whose V1 frame was cut counts as an invalid pointer, "
              "eight in a row enter LOP")
        for mode in (TU12, VT15):
            geometry = Geometry(mode)

            def cut(multiframes):
                return {(m, 0, byte) for m in multiframes for byte in range(geometry.tu_bytes)}

            _, demapper = run(mode, 20, 0, multiframes=20, events={6: ("ndf", 30)}, lost=cut([7]))
            self.assertEqual(demapper.totals(set(range(21)))["ndf"], 1)
            self.assertEqual(demapper.interpreter.active, 30)
            _, demapper = run(mode, 20, 0, multiframes=20, lost=cut(range(8, 15)))
            self.assertEqual(demapper.interpreter.state, NORM)
            _, demapper = run(mode, 20, 0, multiframes=20, lost=cut(range(8, 16)))
            self.assertEqual([(m, name) for m, name, _ in demapper.events if name == "lop"],
                             [(15, "lop")])

    def test_demapper_drops_nothing_in_ais(self):
        print("pointer: nothing is demapped while a tributary is in AIS")
        mapper = Mapper(TU12, 30, Source(TU12, 0, 5))
        mapper.build(12)
        demapper = Demapper(TU12)
        for multiframe in range(13):
            for frame in range(4):
                for byte in range(36):
                    value = mapper.bytes[(multiframe, frame, byte)]
                    if 5 <= multiframe <= 8:
                        value = 0xFF
                    demapper.byte(multiframe, frame, byte, value)
        names = [(m, name) for m, name, _ in demapper.events if name != "bip"]
        self.assertEqual(names, [(7, "ais")])
        self.assertLess(len(demapper.bits), 9 * 1025)


class Structure(unittest.TestCase):

    def check(self, positions, tributaries, per_frame):
        seen = set()
        for position in positions:
            if position is None:
                continue
            self.assertNotIn(position, seen)
            seen.add(position)
        for tributary in range(tributaries):
            got = sorted(b for t, b in seen if t == tributary)
            self.assertEqual(got, list(range(per_frame)))
        self.assertEqual(len(seen), tributaries * per_frame)

    def test_tu12(self):
        print("structure: 63 TU-12 get 36 bytes per VC-4 each, none claimed twice")
        table = tu12_table()
        self.check(table, 63, 36)
        self.assertEqual(table.count(None), 9 * (3 + 3 * 2))
        self.assertEqual(table[3 + 6], (0, 0))
        self.assertEqual(table[3 + 6 + 1], (21, 0))
        self.assertEqual(table[3 + 6 + 3], (3, 0))
        self.assertEqual(table[3 + 6 + 21], (1, 0))
        self.assertEqual(table[3 + 6 + 63], (0, 1))

    def test_vt15(self):
        print("structure: 84 VT1.5 get 27 bytes per frame each, none claimed twice")
        tables = vt15_table()
        self.check(sum(tables, []), 84, 27)
        self.assertEqual(tables[1][1], (28, 0))
        self.assertEqual(tables[0][2], (4, 0))
        self.assertEqual(tables[0][8], (1, 0))
        self.assertEqual(tables[0][30], (0, 1))


class StoreFloor(unittest.TestCase):

    def test_floor(self):
        print("store floor: swing, pointer step and calendar granularity for E1 and DS1")
        swing, _ = desync.worst_swing(TU12, tributaries=(0, 31, 62), pointers=range(0, 140, 7))
        print("  E1 swing %.2f bits, floor %d" % (swing, desync.store_floor(swing)))
        self.assertTrue(30 < swing < 40, swing)
        self.assertEqual(desync.store_floor(swing), 56)
        swing, _ = desync.worst_swing(VT15, tributaries=(0, 41, 83), pointers=range(0, 104, 7))
        print("  DS1 swing %.2f bits, floor %d" % (swing, desync.store_floor(swing)))
        self.assertEqual(desync.store_floor(swing), 48)

    def test_store_simulation(self):
        print("store: 96 bits never slip at +-50 ppm with pointer moves, 40 bits do")
        for ppm in (-50, 50):
            moves = {20: "inc", 30: "dec"}
            deep = desync.simulate_drop(TU12, 10, 1, ppm, 96, events=moves)
            self.assertEqual((deep.overflows, deep.underflows), (0, 0))
            shallow = desync.simulate_drop(TU12, 10, 1, ppm, 40, events=moves)
            self.assertGreater(shallow.overflows + shallow.underflows, 0)


    def test_one_slip_record_per_multiframe(self):
        print("store: slips give one record per multiframe, and every multiframe of a lasting fault")
        multiframes = 40 - desync.WARM_UP_MULTIFRAMES - 1
        lasting = desync.simulate_drop(TU12, 10, 1, -900, 16)
        self.assertEqual(lasting.slip_records, multiframes)
        self.assertGreater(lasting.underflows, multiframes)
        moves = {20: "inc", 30: "dec"}
        sparse = desync.simulate_drop(TU12, 10, 1, -50, 40, events=moves)
        slips = sparse.overflows + sparse.underflows
        self.assertTrue(0 < sparse.slip_records < min(slips, multiframes),
                        (sparse.slip_records, slips))


    def test_strobe_stop(self):
        print("store: stops of the strobe lose no bit and cause no slip")
        moves = {20: "inc", 30: "dec"}
        tributary = 12
        calendar = Geometry(TU12).tributaries
        writes, _, _ = desync.mapped_writes(TU12, tributary, 1, 50, 40, moves, 0)
        visited = [slot for slot, _ in writes if slot % calendar == tributary]
        stops = set(slot - 1 for slot in visited[::12])
        plain = desync.simulate_drop(TU12, tributary, 1, 50, 96, events=moves)
        stopped = desync.simulate_drop(TU12, tributary, 1, 50, 96, events=moves, stops=stops)
        print("  %d stops, each just before a byte of the visited tributary, fill %d and %d bits"
              % (len(stops), plain.fill, stopped.fill))
        self.assertGreater(len(stops), 50)
        self.assertEqual((stopped.overflows, stopped.underflows), (0, 0))
        self.assertLessEqual(abs(stopped.fill - plain.fill), 8)


class EnableWrites(unittest.TestCase):

    def bits_after(self, context, slot):
        """Source slots of the bits sent from a slot on, in the order sent."""
        return [source for sent, sources in context.sent if sent >= slot for source in sources]

    def check_drop(self, context, since, v1_slots):
        """Every bit from a slot on came after a V1 byte at or after it, in order, with no slip."""
        start = min(v1 for v1 in v1_slots if v1 >= since)
        sources = self.bits_after(context, since)
        self.assertGreater(len(sources), 0)
        self.assertGreater(min(sources), start, "bits stored before the V1 byte")
        self.assertTrue(all(a <= b for a, b in zip(sources, sources[1:])), "bits out of order")
        self.assertEqual((context.underflows, context.overflows), (0, 0))

    def test_steady_drop(self):
        print("enable: a tributary enabled throughout drops every bit in order, without a slip")
        for mode in (TU12, VT15):
            for store_bits in (58, 96):
                context, v1_slots = desync.simulate_enable(mode, 0, store_bits, {0: True})
                print("  %s at %d bits: %d bytes sent, fill %d at the end"
                      % (mode, store_bits, len(context.sent), context.fill()))
                self.check_drop(context, 0, v1_slots)

    def test_rise_before_first_visit(self):
        print("enable: a rise 72 and 143 slots before the V1 byte restarts the drop at that byte")
        for mode in (TU12, VT15):
            lane_bytes = desync.tributary_bytes(mode, 0, 0, 0, 8)
            start = [slot for slot, role, _ in lane_bytes if role == desync.V1][5]
            for ahead in (72, 143):
                rise = start - ahead
                switches = {0: True, rise - desync.MULTIFRAME_SLOTS // 2: False, rise: True}
                context, v1_slots = desync.simulate_enable(mode, 0, 96, switches)
                self.check_drop(context, rise, v1_slots)

    def test_rise_at_any_slot_of_a_round(self):
        print("enable: a rise up to two calendar rounds before or just after the V1 byte,"
              " or a fall and rise within a round, restarts the drop at the next V1 byte")
        cases = 0
        for mode, tributaries in ((TU12, (0, 1, 21)), (VT15, (0, 41, 83))):
            calendar = Geometry(mode).tributaries
            for tributary in tributaries:
                lane_bytes = desync.tributary_bytes(mode, tributary, 0, 0, 8)
                start = [slot for slot, role, _ in lane_bytes if role == desync.V1][5]
                for ahead in range(-3, 2 * calendar + 3):
                    rise = start - ahead
                    store_bits = 58 + cases % 39
                    low = desync.MULTIFRAME_SLOTS // 2 if ahead % 2 else 1 + ahead % calendar
                    switches = {0: True, rise - low: False, rise: True}
                    with self.subTest(mode=mode, tributary=tributary, ahead=ahead, low=low,
                                      store_bits=store_bits):
                        context, v1_slots = desync.simulate_enable(mode, tributary, store_bits, switches)
                        self.check_drop(context, rise, v1_slots)
                    cases += 1
        print("  %d rises, 58 to 96 bits" % cases)

    def first_payload(self, lane_bytes, fall, rise):
        """Slot of the first payload byte after a V1 byte at or after the rise and a
        V5 byte after the last byte that passed while the enable was low."""
        low = [slot for slot, _, _ in lane_bytes if fall <= slot < rise]
        v1 = min(slot for slot, role, _ in lane_bytes if role == desync.V1 and slot >= rise)
        v5 = min(slot for slot, role, _ in lane_bytes if role == V5 and slot > max(low, default=-1))
        return min(slot for slot, _, bits in lane_bytes if bits and slot > max(v1, v5))

    def test_rise_in_the_v1_slot_at_the_visit(self):
        print("enable: a rise in the slot of the V1 byte, which is also the calendar slot,"
              " restarts at the next visit and keeps the byte after V1")
        calendar = Geometry(TU12).tributaries
        for tributary in (0, 3, 6):
            lane_bytes = desync.tributary_bytes(TU12, tributary, 50, 0, 8)
            rise = [slot for slot, role, _ in lane_bytes
                    if role == desync.V1 and slot % calendar == tributary][0]
            switches = {0: True, rise - 30: False, rise: True}
            with self.subTest(tributary=tributary, rise=rise):
                context, v1_slots = desync.simulate_enable(TU12, tributary, 96, switches, pointer=50)
                restarts = [slot for slot in context.restarts if slot >= rise]
                self.assertEqual(restarts[0], rise + calendar)
                self.assertEqual(self.bits_after(context, rise)[0], rise + calendar)
                self.check_drop(context, rise, v1_slots)

    def test_rise_in_the_v1_slot_after_a_full_store(self):
        print("enable: at 58 bits, a rise in the V1 and calendar slot after a fall that skips"
              " the visit before it keeps the byte after V1 without an overflow")
        calendar = Geometry(TU12).tributaries
        for tributary in (0, 3, 6):
            lane_bytes = desync.tributary_bytes(TU12, tributary, 80, 0, 8)
            v1_bytes = [slot for slot, role, _ in lane_bytes if role == desync.V1]
            rise = [slot for slot in v1_bytes if slot % calendar == tributary][0]
            before = max(slot for slot, _, _ in lane_bytes if slot < rise)
            after, _, bits = min(byte for byte in lane_bytes if byte[0] > rise)

            # Enable the lane first 1000 slots before the V1 byte of the
            # multiframe before, so the drop starts at its V5 byte and the
            # fill is still high when the enable falls.
            first = v1_bytes[v1_bytes.index(rise) - 1] - 1000
            fall = rise - calendar
            switches = {first: True, fall: False, rise: True}
            with self.subTest(tributary=tributary, rise=rise):
                self.assertLess(before, fall)
                self.assertEqual(after, rise + calendar)

                # check that the byte after V1 would overflow the store left by the fall
                held, _ = desync.simulate_enable(TU12, tributary, 58, {first: True, fall: False},
                                                 pointer=80)
                print("  tributary %d: fill %d bits at the fall, %d bits in the byte after V1"
                      % (tributary, held.fill(), bits))
                self.assertEqual(held.overflows, 0)
                self.assertGreater(held.fill() + bits, 58)

                context, v1_slots = desync.simulate_enable(TU12, tributary, 58, switches, pointer=80)
                restarts = [slot for slot in context.restarts if slot >= rise]
                self.assertEqual(restarts[0], after)
                self.assertEqual(context.overflows, 0, "overflow after the rise")
                self.assertEqual(self.bits_after(context, rise)[0], after)
                self.check_drop(context, rise, v1_slots)

    def test_drop_starts_at_the_first_payload_bit(self):
        print("enable: with pointer 50, the first bit sent after a rise at any slot of two rounds"
              " comes from the first payload byte that the interface allows")
        cases = 0
        for mode, tributaries in ((TU12, (0, 1, 21)), (VT15, (0, 41, 83))):
            calendar = Geometry(mode).tributaries
            for tributary in tributaries:
                lane_bytes = desync.tributary_bytes(mode, tributary, 50, 0, 8)
                start = [slot for slot, role, _ in lane_bytes if role == desync.V1][5]
                for ahead in range(-3, 2 * calendar + 3):
                    rise = start - ahead
                    low = desync.MULTIFRAME_SLOTS // 2 if ahead % 2 else 1 + ahead % calendar
                    switches = {0: True, rise - low: False, rise: True}
                    with self.subTest(mode=mode, tributary=tributary, ahead=ahead, low=low):
                        context, v1_slots = desync.simulate_enable(mode, tributary, 96, switches,
                                                                   pointer=50)
                        first = self.first_payload(lane_bytes, rise - low, rise)
                        self.assertEqual(self.bits_after(context, rise)[0], first)
                        self.check_drop(context, rise, v1_slots)
                    cases += 1
        print("  %d rises" % cases)


class Vectors(unittest.TestCase):

    def test_committed_vectors(self):
        print("vectors: tests/cases files equal a fresh run of the generator")
        words, demappers = generate.build()
        scratch = os.path.join(ROOT, "build", "model", "vectors")
        os.makedirs(os.path.join(scratch, "tests", "cases"), exist_ok=True)
        generate.write(words, demappers, scratch)
        for name in (generate.LANE_FILE, generate.EXPECT_FILE):
            with open(os.path.join(scratch, name)) as fresh, \
                    open(os.path.join(ROOT, name)) as committed:
                self.assertTrue(fresh.read() == committed.read(), name)


if __name__ == "__main__":
    unittest.main()
