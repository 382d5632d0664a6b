"""Asynchronous E1 and DS1 mapper"""

from .structure import Geometry, TU12

E1_RATE = 2048000
DS1_RATE = 1544000
MULTIFRAME_SECONDS = 500e-6

NDF_NORMAL = 0b0110
NDF_ENABLED = 0b1001
I_BITS = 0x2AA
D_BITS = 0x155
SIGNAL_LABEL_ASYNC = 0b010

# VC byte roles
V5 = "V5"
FIXED = "R"
OVERHEAD = "O"
DATA = "D"
C_BITS = "C"
C_I = "CI"
I_BIT = "I"
C_S1 = "CS1"
S2_DATA = "S2D"
C_S1_S2 = "CS"


def vc_roles(mode):
    """Role of each VC position, V5 at position 0."""
    geometry = Geometry(mode)
    size = geometry.subframe
    roles = []
    for sub in range(4):
        if mode == TU12:
            group = [V5 if sub == 0 else OVERHEAD]
            if sub == 0:
                group += [FIXED] + [DATA] * 32
            elif sub < 3:
                group += [C_BITS] + [DATA] * 32
            else:
                group += [C_S1, S2_DATA] + [DATA] * 31
            group.append(FIXED)
        else:
            group = [V5 if sub == 0 else OVERHEAD]
            group.append(I_BIT if sub == 0 else (C_I if sub < 3 else C_S1_S2))
            group += [DATA] * 24
        assert len(group) == size
        roles += group
    return roles


def parity(value):
    return bin(value).count("1") & 1


def bip2(accumulator):
    """BIP-2 bits (bit 1 in position 1) of the XOR of a VC multiframe."""
    return (parity(accumulator & 0xAA) << 1) | parity(accumulator & 0x55)


def pointer_word(ndf, ss_bits, value):
    return (ndf << 12) | (ss_bits << 10) | (value & 0x3FF)


class Prbs15:
    """PRBS-15, x^15 + x^14 + 1."""

    def __init__(self, seed):
        if not 0 < seed < (1 << 15):
            raise ValueError("PRBS-15 seed must be 1 to 0x7fff")
        self.state = seed

    def bit(self):
        new = ((self.state >> 14) ^ (self.state >> 13)) & 1
        self.state = ((self.state << 1) | new) & 0x7FFF
        return new


class Source:
    """Tributary bit source at a rate offset from nominal."""

    def __init__(self, mode, ppm, seed):
        nominal = E1_RATE if mode == TU12 else DS1_RATE
        self.rate = nominal * (1.0 + ppm * 1e-6)
        self.prbs = Prbs15(seed)
        self.bits = []

    def take(self, count):
        taken = [self.prbs.bit() for _ in range(count)]
        self.bits += taken
        return taken

    def arrived(self, seconds):
        return int(self.rate * seconds)


class Mapper:
    """One tributary's TU, built multiframe by multiframe.

    ``events`` maps a multiframe number to "inc", "dec" or ("ndf", value).
    The TU bytes are kept in ``bytes`` by (multiframe, frame, byte).
    """

    def __init__(self, mode, pointer, source, events=None, first=0):
        self.geometry = Geometry(mode)
        self.mode = mode
        self.roles = vc_roles(mode)
        self.pointer = pointer
        self.source = source
        self.events = events or {}
        self.first = first
        self.bytes = {}
        self.carried = {}
        self.slot_of = {}
        self.vc_starts = []
        self.vc_bits = []
        self.sent = 0
        self.position = (-pointer) % self.geometry.vc_bytes
        self.vc_index = -1
        self.accumulator = 0
        self.have_previous = False
        self.decision = 0
        self.vc_count = 0
        self.centre = None

    def build(self, last):
        """Build multiframes first..last; span last ends in multiframe last+1."""
        for byte in range(1, self.geometry.tu_bytes):
            self.bytes.setdefault((self.first, 0, byte), 0)
        for multiframe in range(self.first, last + 1):
            self.multiframe(multiframe)

    def multiframe(self, m):
        geometry = self.geometry
        n = geometry.subframe
        event = self.events.get(m)

        # pointer word
        value = self.pointer
        ndf = NDF_NORMAL
        if event == "inc":
            value ^= I_BITS
        elif event == "dec":
            value ^= D_BITS
        elif isinstance(event, tuple) and event[0] == "ndf":
            ndf = NDF_ENABLED
            value = event[1]
        word = pointer_word(ndf, geometry.ss_bits, value)
        self.bytes[(m, 0, 0)] = word >> 8
        self.bytes[(m, 1, 0)] = word & 0xFF
        self.bytes[(m, 2, 0)] = 0
        self.bytes[(m, 3, 0)] = 0

        # new pointer jumps the VC position at once
        if ndf == NDF_ENABLED:
            self.pointer = value
            self.position = (-value) % geometry.vc_bytes

        # slots of the span after V2
        slots = [(m, 1, b) for b in range(1, n + 1)]
        if event == "dec":
            slots.append((m, 2, 0))
        if event == "inc":
            self.bytes[(m, 2, 1)] = 0
            slots += [(m, 2, b) for b in range(2, n + 1)]
        else:
            slots += [(m, 2, b) for b in range(1, n + 1)]
        slots += [(m, 3, b) for b in range(1, n + 1)]
        slots += [(m + 1, 0, b) for b in range(1, n + 1)]

        for key in slots:
            self.bytes[key] = self.vc_byte(key)

        if event == "inc":
            self.pointer = (self.pointer + 1) % geometry.vc_bytes
        elif event == "dec":
            self.pointer = (self.pointer - 1) % geometry.vc_bytes

    def justify(self, key):
        """Decide S1/S2 from the fill of the tributary's store.

        Time is counted in VC bytes, because the VC is built on its own
        clock and TU pointer moves must not change its bit rate.
        """
        seconds = self.vc_count * MULTIFRAME_SECONDS / self.geometry.vc_bytes
        fill = self.source.arrived(seconds) - self.sent
        if self.centre is None:
            self.centre = fill
        if fill > self.centre + 1:
            return 1
        if fill < self.centre - 1:
            return -1
        return 0

    def take(self, count):
        self.sent += count
        return self.source.take(count)

    def vc_byte(self, key):
        before = self.sent
        self.vc_count += 1
        role = self.roles[self.position]
        c1 = 0 if self.decision > 0 else 1
        c2 = 1 if self.decision < 0 else 0
        if role == V5:
            self.vc_index += 1
            self.decision = self.justify(key)
            bip = bip2(self.accumulator) if self.have_previous else 0
            value = (bip << 6) | (SIGNAL_LABEL_ASYNC << 1)
            self.have_previous = True
            self.accumulator = 0
            self.vc_starts.append((key, self.sent))
            self.vc_bits.append(0)
        elif role == DATA:
            value = bits_to_byte(self.take(8))
        elif role == C_BITS:
            value = (c1 << 7) | (c2 << 6)
        elif role == I_BIT:
            value = self.take(1)[0] << 1
        elif role == C_I:
            value = (c1 << 7) | (c2 << 6) | (self.take(1)[0] << 1)
        elif role == C_S1:
            s1 = self.take(1)[0] if c1 == 0 else 0
            value = (c1 << 7) | (c2 << 6) | s1
        elif role == S2_DATA:
            value = bits_to_byte(self.take(8 if c2 == 0 else 7))
        elif role == C_S1_S2:
            s1 = self.take(1)[0] if c1 == 0 else 0
            s2 = self.take(1)[0] if c2 == 0 else 0
            value = (c1 << 7) | (c2 << 6) | (s1 << 2) | (s2 << 1)
        else:
            value = 0
        self.accumulator ^= value
        self.carried[key] = self.sent - before
        self.slot_of[(self.vc_index, self.position)] = key
        if self.vc_index >= 0:
            self.vc_bits[self.vc_index] = self.sent - self.vc_starts[self.vc_index][1]
        self.position = (self.position + 1) % self.geometry.vc_bytes
        return value


def bits_to_byte(bits):
    """Pack up to eight bits, the first in bit 7, right-aligned to bit 0."""
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value
