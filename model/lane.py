"""STM-1 and STS-3 lanes"""

from .structure import (TU12, VT15, VC4_COLUMNS, STS1_COLUMNS, tu12_table,
                        vt15_table)
from .mapping import NDF_NORMAL, pointer_word
from .demapping import Demapper

FRAME_ROWS = 9
STM1_COLUMNS = 270
SOH_COLUMNS = 9
FRAME_BYTES = FRAME_ROWS * STM1_COLUMNS
VC4_BYTES = FRAME_ROWS * VC4_COLUMNS
STS1_SPE_BYTES = FRAME_ROWS * STS1_COLUMNS
H4_ROW = 5

# H4 bits 7 and 8 for frames 0 (V1) to 3
H4_CODES = (0b01, 0b10, 0b11, 0b00)

# AU-4 and STS-1 pointer word values
AU_SS_BITS = 0b10
STS_SS_BITS = 0b00


def h4_byte(frame):
    return 0xFC | H4_CODES[frame]


def section_overhead(row, column, pointer, ss_bits, width):
    """SOH or TOH byte; column counts within one STM-1 or STS-1."""
    word = pointer_word(NDF_NORMAL, ss_bits, pointer)
    if row == 0 and column < width:
        return 0xF6
    if row == 0 and column < 2 * width:
        return 0x28
    if row == 3 and column == 0:
        return word >> 8
    if row == 3 and column == width:
        return word & 0xFF
    if row == 3 and width == 3 and column in (1, 2):
        return 0x93
    if row == 3 and width == 3 and column in (4, 5):
        return 0xFF
    return 0x00


class Word:
    """One lane byte with its markers."""

    __slots__ = ("v1", "j1", "spe", "data")

    def __init__(self, v1, j1, spe, data):
        self.v1 = v1
        self.j1 = j1
        self.spe = spe
        self.data = data

    def hex(self):
        return "%03x" % ((self.v1 << 11) | (self.j1 << 10) | (self.spe << 9) | self.data)


def tu12_lane(tributary_bytes, frames, au_pointer, corrupt=None):
    """Build an STM-1 lane from the TU bytes of 63 tributaries.

    ``tributary_bytes[t]`` maps (multiframe, frame, byte) to a byte value,
    VC-4 frame k being frame k % 4 of multiframe k // 4. ``corrupt`` maps
    (tributary, key) to a mask XORed into that TU byte on the lane.
    """
    corrupt = corrupt or {}
    table = tu12_table()
    start = 3 * VC4_COLUMNS + 3 * au_pointer
    words = []
    for stm in range(frames):
        for row in range(FRAME_ROWS):
            for column in range(STM1_COLUMNS):
                if column < SOH_COLUMNS:
                    data = section_overhead(row, column, au_pointer, AU_SS_BITS, 3)
                    words.append(Word(0, 0, 0, data))
                    continue
                absolute = stm * VC4_BYTES + row * VC4_COLUMNS + column - SOH_COLUMNS
                vc_frame, n = divmod(absolute - start, VC4_BYTES)
                multiframe, frame = divmod(vc_frame, 4)
                vc_row, vc_column = divmod(n, VC4_COLUMNS)
                j1 = 1 if n == 0 else 0
                v1 = 1 if n == 0 and frame == 0 else 0
                data = 0
                if vc_column == 0 and vc_row == H4_ROW:
                    data = h4_byte(frame)
                position = table[n]
                if position is not None:
                    tributary, byte = position
                    key = (multiframe, frame, byte)
                    data = tributary_bytes[tributary][key]
                    data ^= corrupt.get((tributary, key), 0)
                words.append(Word(v1, j1, 1, data))
    return words


def vt15_lane(tributary_bytes, frames, sts_pointers):
    """Build an STS-3 lane from the VT bytes of 84 tributaries."""
    tables = vt15_table()
    words = []
    for frame_number in range(frames):
        for row in range(FRAME_ROWS):
            for column in range(STM1_COLUMNS):
                if column < SOH_COLUMNS:
                    sts1, toh_column = column % 3, column // 3
                    data = section_overhead(row, toh_column, sts_pointers[sts1],
                                            STS_SS_BITS, 1)
                    words.append(Word(0, 0, 0, data))
                    continue
                sts1, spe_column = (column - SOH_COLUMNS) % 3, (column - SOH_COLUMNS) // 3
                start = 3 * STS1_COLUMNS + sts_pointers[sts1]
                absolute = frame_number * STS1_SPE_BYTES + row * STS1_COLUMNS + spe_column
                spe_frame, n = divmod(absolute - start, STS1_SPE_BYTES)
                multiframe, frame = divmod(spe_frame, 4)
                j1 = 1 if n == 0 else 0
                v1 = 1 if n == 0 and frame == 0 else 0
                data = 0
                if n % STS1_COLUMNS == 0 and n // STS1_COLUMNS == H4_ROW:
                    data = h4_byte(frame)
                position = tables[sts1][n]
                if position is not None:
                    tributary, byte = position
                    data = tributary_bytes[tributary][(multiframe, frame, byte)]
                words.append(Word(v1, j1, 1, data))
    return words


class Path:
    """Byte count, multiframe phase and H4 check of one VC-4 or STS-1."""

    def __init__(self, columns):
        self.columns = columns
        self.count = None
        self.frame = None
        self.multiframe = -1
        self.h4_errors = 0

    def advance(self, word):
        """Return (multiframe, frame, VC byte number) or None."""
        if word.j1:
            self.count = 0
            if word.v1:
                self.frame = 0
                self.multiframe += 1
            elif self.frame is not None:
                self.frame = (self.frame + 1) % 4
        if self.count is None:
            return None
        n = self.count
        self.count += 1
        if self.frame is None:
            return None
        if n == H4_ROW * self.columns and word.data & 3 != H4_CODES[self.frame]:
            self.h4_errors += 1
        return self.multiframe, self.frame, n


def demap_lane(words, mode):
    """Run the lane through one demapper per tributary."""
    if mode == TU12:
        table = tu12_table()
        demappers = [Demapper(TU12) for _ in range(63)]
        path = Path(VC4_COLUMNS)
        for word in words:
            if not word.spe:
                continue
            where = path.advance(word)
            if where is None:
                continue
            multiframe, frame, n = where
            position = table[n]
            if position is not None:
                tributary, byte = position
                demappers[tributary].byte(multiframe, frame, byte, word.data)
        return demappers, [path]

    tables = vt15_table()
    demappers = [Demapper(VT15) for _ in range(84)]
    paths = [Path(STS1_COLUMNS) for _ in range(3)]
    low_run = 0
    count = None
    for word in words:
        if not word.spe:
            low_run += 1
            continue
        if low_run == SOH_COLUMNS:
            count = 0
        low_run = 0
        if count is None:
            continue
        sts1 = count % 3
        count += 1
        where = paths[sts1].advance(word)
        if where is None:
            continue
        multiframe, frame, n = where
        position = tables[sts1][n]
        if position is not None:
            tributary, byte = position
            demappers[tributary].byte(multiframe, frame, byte, word.data)
    return demappers, paths
