"""Desynchronizer and elastic-store fill"""

import bisect
import functools
import math

from .structure import (TU12, VT15, Geometry, VC4_COLUMNS, STS1_COLUMNS,
                        tu12_table, vt15_table)
from .mapping import Mapper, Source, V5
from .lane import FRAME_BYTES, STM1_COLUMNS, SOH_COLUMNS, VC4_BYTES, STS1_SPE_BYTES

LANE_BYTE_SECONDS = 125e-6 / FRAME_BYTES
MULTIFRAME_SLOTS = 4 * FRAME_BYTES
POINTER_STEP_BITS = 8
CALENDAR_BITS = 8
LEAK_MULTIFRAMES = 4
WARM_UP_MULTIFRAMES = 16
NOMINAL_BITS = {TU12: 1024, VT15: 772}


def lane_timer(mode, tributary, path_pointer):
    """Return a function from a TU byte key to its lane byte number."""
    if mode == TU12:
        where = {}
        for n, position in enumerate(tu12_table()):
            if position is not None and position[0] == tributary:
                where[position[1]] = n

        def time(key):
            multiframe, frame, byte = key
            absolute = ((4 * multiframe + frame) * VC4_BYTES + 3 * VC4_COLUMNS
                        + 3 * path_pointer + where[byte])
            stm, index = divmod(absolute, VC4_BYTES)
            row, column = divmod(index, VC4_COLUMNS)
            return stm * FRAME_BYTES + row * STM1_COLUMNS + SOH_COLUMNS + column
        return time

    sts1 = tributary // 28
    where = {}
    for n, position in enumerate(vt15_table()[sts1]):
        if position is not None and position[0] == tributary:
            where[position[1]] = n

    def time(key):
        multiframe, frame, byte = key
        absolute = ((4 * multiframe + frame) * STS1_SPE_BYTES + 3 * STS1_COLUMNS
                    + path_pointer + where[byte])
        number, index = divmod(absolute, STS1_SPE_BYTES)
        row, column = divmod(index, STS1_COLUMNS)
        return number * FRAME_BYTES + row * STM1_COLUMNS + SOH_COLUMNS + 3 * column + sts1
    return time


def mapped_writes(mode, tributary, pointer, ppm, multiframes, events=None,
                  path_pointer=0):
    """Payload bits that each lane byte of one tributary carries, in time order."""
    source = Source(mode, ppm, 1)
    mapper = Mapper(mode, pointer, source, events or {}, first=0)
    mapper.build(multiframes)
    time = lane_timer(mode, tributary, path_pointer)
    writes = sorted((time(key), bits) for key, bits in mapper.carried.items() if bits)
    boundaries = [time((m, 0, 0)) for m in range(multiframes + 1)]
    return writes, boundaries, source.rate * LANE_BYTE_SECONDS


def fill_swing(mode, tributary, pointer, ppm, multiframes=6, path_pointer=0):
    """Worst fill swing within one multiframe against a smooth drain."""
    writes, boundaries, rate = mapped_writes(mode, tributary, pointer, ppm,
                                             multiframes, path_pointer=path_pointer)
    low = {}
    high = {}
    written = 0
    for time, bits in writes:
        window = bisect.bisect_right(boundaries, time) - 1
        before = written - rate * time
        written += bits
        after = written - rate * time
        low[window] = min(low.get(window, before), before)
        high[window] = max(high.get(window, after), after)

    # skip the first multiframe, where the first VC may be partial
    whole = [w for w in range(2, multiframes) if w in low]
    return max(high[w] - low[w] for w in whole)


def worst_swing(mode, ppms=(-50, 50), tributaries=None, pointers=None):
    """Largest fill swing over tributaries, TU pointers and rate offsets."""
    geometry = Geometry(mode)
    tributaries = tributaries or range(0, geometry.tributaries, 5)
    pointers = pointers or range(geometry.vc_bytes)
    worst = (0.0, None)
    for tributary in tributaries:
        for pointer in pointers:
            for ppm in ppms:
                swing = fill_swing(mode, tributary, pointer, ppm)
                if swing > worst[0]:
                    worst = (swing, (tributary, pointer, ppm))
    return worst


def store_floor(swing):
    """STORE_BITS floor from the worst fill swing.

    The sum is rounded up to whole bytes, because the store is written and
    read eight bits at a time except for the few justification bits.
    """
    bits = swing + POINTER_STEP_BITS + CALENDAR_BITS
    return 8 * math.ceil(bits / 8)


class DropStore:
    """Drop store with the fill-based leak and whole-byte calendar reads.

    At each V1 the desynchronizer sets its budget for the next multiframe
    to the nominal bit count plus a quarter of the error of the middle of
    the fill range seen in the last multiframe. Steering the middle rather
    than the fill at V1 keeps the swing centred whatever the VC phase, and
    a justification or pointer step is spread over several multiframes.

    A slip marks its multiframe, and each multiframe boundary turns the mark
    into one slip record, however many slips the multiframe held.
    """

    def __init__(self, mode, tributary, store_bits, rate):
        self.calendar = Geometry(mode).tributaries
        self.tributary = tributary
        self.store_bits = store_bits
        self.centre = store_bits // 2
        self.nominal = NOMINAL_BITS[mode]
        self.fill = 0
        self.due = 0.0
        self.per_visit = self.nominal * self.calendar / MULTIFRAME_SLOTS
        self.running = False
        self.counting = False
        self.window = None
        self.lowest = None
        self.highest = 0
        self.overflows = 0
        self.underflows = 0
        self.slipped = False
        self.slip_records = 0

    def write(self, bits):
        self.fill += bits
        if self.counting:
            self.overflows += self.fill > self.store_bits
            self.slipped |= self.fill > self.store_bits
            self.highest = max(self.highest, self.fill)
        if not self.running and self.fill >= self.centre:
            self.running = True
        self.observe()

    def observe(self):
        if self.running:
            low, high = self.window or (self.fill, self.fill)
            self.window = (min(low, self.fill), max(high, self.fill))

    def multiframe(self):
        self.slip_records += self.slipped
        self.slipped = False
        if self.running and self.window:
            middle = sum(self.window) / 2
            budget = self.nominal + (middle - self.centre) / LEAK_MULTIFRAMES
            self.per_visit = budget * self.calendar / MULTIFRAME_SLOTS
            self.window = None

    def visit(self):
        if not self.running:
            return
        self.due += self.per_visit
        if self.due < 8:
            return
        if self.fill < 8:
            self.underflows += self.counting
            self.slipped |= self.counting
            return
        self.due -= 8
        self.fill -= 8
        if self.counting:
            self.lowest = self.fill if self.lowest is None else min(self.lowest, self.fill)
        self.observe()


NOMINAL_CREDIT_UNITS = 2 ** 16
CREDIT_LIMIT = 2 ** 20 - 1
BYTE_CREDIT = 8 * NOMINAL_CREDIT_UNITS
FILL_GAIN = 2 ** 12
V1 = "V1"


def nominal_credit(mode):
    """Mean bits per calendar visit in units of 2^-16 bit (434,965 or 437,230)."""
    calendar = Geometry(mode).tributaries
    return round(NOMINAL_BITS[mode] * calendar / MULTIFRAME_SLOTS * NOMINAL_CREDIT_UNITS)


class DropContext:
    """Word B of one tributary, shared by the demapper and the desynchronizer.

    The demapper takes the tributary's lane bytes and owns the write pointer,
    ``active`` and the epochs. The desynchronizer takes its calendar visits
    and owns the read pointer, ``credit``, ``running`` and the epoch of its
    last visit. Each stored bit
    keeps the lane byte (slot) that wrote it, so the bytes sent show where
    their bits came from. Every field starts at 0, as after the sweep.
    """

    def __init__(self, mode, store_bits):
        self.store_bits = store_bits
        self.limit = 2 * store_bits
        self.centre = store_bits // 2 + 8
        self.nominal = nominal_credit(mode)
        self.enable = False
        self.lane_epoch = 0
        self.active = False
        self.epoch = 0
        self.byte_epoch = 0
        self.synced = False
        self.write_pointer = 0
        self.byte_slot = None
        self.pointer_before_byte = 0
        self.read_pointer = 0
        self.credit = 0
        self.running = False
        self.visit_epoch = 0
        self.store = [None] * store_bits
        self.sent = []
        self.restarts = []
        self.overflows = 0
        self.underflows = 0

    def set_enable(self, enable):
        if enable and not self.enable:
            self.lane_epoch = (self.lane_epoch + 1) % 4
        self.enable = enable

    def fill(self):
        return (self.write_pointer - self.read_pointer) % self.limit

    def lane_byte(self, slot, role, bits):
        """Demapper: one lane byte of the tributary, in the normal state."""
        self.byte_slot = slot
        self.pointer_before_byte = self.write_pointer
        dropping = self.active and self.synced and self.enable and self.epoch == self.lane_epoch
        if dropping and bits:
            # Count the store as empty until the first visit in a new epoch,
            # because the read pointer still dates from before the fall and
            # that visit restarts from the write pointer before this byte.
            fill = self.fill() if self.visit_epoch == self.lane_epoch else 0
            if fill + bits > self.store_bits:
                self.write_pointer = (self.read_pointer + self.centre) % self.limit
                self.overflows += 1
            else:
                for _ in range(bits):
                    self.store[self.write_pointer % self.store_bits] = slot
                    self.write_pointer = (self.write_pointer + 1) % self.limit
        if role == V1:
            self.active = self.enable
            self.epoch = self.lane_epoch
        else:
            self.active = self.active and self.enable and self.epoch == self.lane_epoch
        if not self.enable:
            self.synced = False
        elif role == V5:
            self.synced = True
        self.byte_epoch = self.lane_epoch

    def dropped(self):
        """The first visit in a new epoch restarts, whatever the V1 byte has set."""
        return (self.active and self.byte_epoch == self.lane_epoch
                and self.visit_epoch == self.lane_epoch)

    def visit(self, slot):
        """Desynchronizer: one calendar visit while the lane is enabled."""
        dropped = self.dropped()
        new_epoch = self.visit_epoch != self.lane_epoch
        self.visit_epoch = self.lane_epoch
        fill = self.fill()
        if not dropped:
            # The first visit in a new epoch restarts from the write pointer
            # before the lane byte of its own slot, whose bits are new.
            if new_epoch and self.byte_slot == slot:
                self.read_pointer = self.pointer_before_byte
            else:
                self.read_pointer = self.write_pointer
            self.credit = 0
            self.running = False
            self.restarts.append(slot)
            return
        if not self.running:
            self.running = fill >= self.centre
            return
        credit = self.credit + self.nominal + (fill - self.centre) * FILL_GAIN
        credit = min(max(credit, 0), CREDIT_LIMIT)
        if credit < BYTE_CREDIT:
            self.credit = credit
            return
        self.credit = credit - BYTE_CREDIT
        if fill < 8:
            self.read_pointer = (self.write_pointer - self.centre) % self.limit
            self.underflows += 1
        sources = [self.store[(self.read_pointer + i) % self.store_bits] for i in range(8)]
        self.read_pointer = (self.read_pointer + 8) % self.limit
        self.sent.append((slot, sources))


@functools.lru_cache(maxsize=64)
def tributary_bytes(mode, tributary, pointer, ppm, multiframes):
    """Slot, role and payload bit count of every lane byte of one tributary."""
    source = Source(mode, ppm, 1)
    mapper = Mapper(mode, pointer, source, first=0)
    mapper.build(multiframes)
    time = lane_timer(mode, tributary, 0)
    v5_keys = set(key for key, _ in mapper.vc_starts)
    found = []
    for key in mapper.bytes:
        if key[0] > multiframes:
            continue
        role = V1 if key[1:] == (0, 0) else V5 if key in v5_keys else None
        found.append((time(key), role, mapper.carried.get(key, 0)))
    return tuple(sorted(found))


def simulate_enable(mode, tributary, store_bits, switches, pointer=0, ppm=0,
                    multiframes=8, calendar_origin=0):
    """Run one tributary's drop context through writes of ENABLE.

    ``switches`` maps a slot to the ENABLE value that the lane sees from that
    slot on, and the lane starts disabled. The calendar visits a slot only
    when the enable was high in the slot before as well, so no visit falls in
    the slot of a rise. In each slot the lane byte is taken before the
    calendar visit, as the slot schedule serves a meeting. Return the
    context and the slots of the tributary's V1 bytes.
    """
    calendar = Geometry(mode).tributaries
    events = [(slot, 0, value, None) for slot, value in switches.items()]
    events += [(slot, 1, role, bits) for slot, role, bits in
               tributary_bytes(mode, tributary, pointer, ppm, multiframes)]
    end = max(slot for slot, _, _, _ in events)
    first = calendar_origin + (tributary - calendar_origin) % calendar
    events += [(slot, 2, None, None) for slot in range(first, end, calendar)]
    context = DropContext(mode, store_bits)
    v1_slots = []
    rise = None
    for slot, kind, value, bits in sorted(events, key=lambda event: event[:2]):
        if kind == 0:
            if value and not context.enable:
                rise = slot
            context.set_enable(value)
        elif kind == 1:
            context.lane_byte(slot, value, bits)
            if value == V1:
                v1_slots.append(slot)
        elif context.enable and rise < slot:
            context.visit(slot)
    return context, v1_slots


def simulate_drop(mode, tributary, pointer, ppm, store_bits, multiframes=40,
                  events=None, path_pointer=0, stops=()):
    """Run one tributary's drop store; return the store after the run.

    Fill limits, overflows and underflows are counted only after the
    warm-up, because the store starts to read at an arbitrary VC phase.

    Each slot in stops is the last lane byte before the source stops the
    strobe and resumes its stream. Slots count lane bytes, so the stop
    itself takes no slot. The calendar makes one more visit after that
    byte, before the first byte after the stop, and none in the slot of
    that first byte, so a visit that falls there sees one byte less.
    """
    writes, boundaries, rate = mapped_writes(mode, tributary, pointer, ppm,
                                             multiframes, events, path_pointer)
    store = DropStore(mode, tributary, store_bits, rate)
    calendar = store.calendar
    end = boundaries[-1]
    index = 0
    next_boundary = 1
    first_visit = tributary % calendar
    for slot in range(first_visit, end, calendar):
        last_byte = slot - 1 if slot - 1 in stops else slot
        while index < len(writes) and writes[index][0] <= last_byte:
            store.write(writes[index][1])
            index += 1
        while next_boundary < len(boundaries) and boundaries[next_boundary] <= slot:
            store.multiframe()
            store.counting = next_boundary >= WARM_UP_MULTIFRAMES
            next_boundary += 1
        store.visit()
    return store


def simulate_sweep(mode, store_bits, tributary_step=7, pointer_step=9):
    """Drop stores over tributaries, pointers and +-50 ppm with pointer moves."""
    geometry = Geometry(mode)
    slips = []
    lowest, highest = store_bits, 0
    for tributary in range(0, geometry.tributaries, tributary_step):
        for pointer in range(0, geometry.vc_bytes, pointer_step):
            for ppm in (-50, 50):
                moves = {20: "inc", 30: "dec"} if ppm > 0 else {20: "dec", 30: "inc"}
                store = simulate_drop(mode, tributary, pointer, ppm, store_bits,
                                      events=moves)
                lowest = min(lowest, store.lowest)
                highest = max(highest, store.highest)
                if store.overflows or store.underflows:
                    slips.append((tributary, pointer, ppm, store.overflows,
                                  store.underflows))
    return lowest, highest, slips


def main():
    for mode, label in ((TU12, "E1"), (VT15, "DS1")):
        geometry = Geometry(mode)
        print("%s: fill swing over %d tributaries, %d pointers, -50 and +50 ppm"
              % (label, geometry.tributaries, geometry.vc_bytes), flush=True)
        swing, where = worst_swing(mode, tributaries=range(geometry.tributaries))
        floor = store_floor(swing)
        print("%s: worst swing %.2f bits (tributary %d, pointer %d, %+d ppm)"
              % ((label, swing) + where))
        print("%s: floor %.2f + %d + %d rounded up to bytes = %d bits"
              % (label, swing, POINTER_STEP_BITS, CALENDAR_BITS, floor), flush=True)
        for store_bits in (floor, 64, 72):
            lowest, highest, slips = simulate_sweep(mode, store_bits)
            print("%s: STORE_BITS %d, fill %d to %d, %d runs with slips"
                  % (label, store_bits, lowest, highest, len(slips)), flush=True)


if __name__ == "__main__":
    main()
