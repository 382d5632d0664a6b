"""Tributary byte positions"""

TU12 = "tu12"
VT15 = "vt15"

VC4_ROWS = 9
VC4_COLUMNS = 261
STS1_COLUMNS = 87

TU12_TRIBUTARIES = 63
VT15_TRIBUTARIES = 84


class Geometry:
    """Sizes of one tributary type."""

    def __init__(self, mode):
        self.mode = mode
        if mode == TU12:
            self.tributaries = TU12_TRIBUTARIES
            self.tu_bytes = 36
            self.vc_bytes = 140
            self.ss_bits = 0b10
        elif mode == VT15:
            self.tributaries = VT15_TRIBUTARIES
            self.tu_bytes = 27
            self.vc_bytes = 104
            self.ss_bits = 0b11
        else:
            raise ValueError(mode)
        self.subframe = self.vc_bytes // 4


def tu12_position(row, column):
    """Return (tributary, TU byte) of a VC-4 byte, or None for POH and stuff."""
    if column < 3:
        return None
    tug3 = (column - 3) % 3
    tug3_column = (column - 3) // 3
    if tug3_column < 2:
        return None
    tug2 = (tug3_column - 2) % 7
    tug2_column = (tug3_column - 2) // 7
    tu12 = tug2_column % 3
    tu_column = tug2_column // 3
    return 21 * tug3 + 3 * tug2 + tu12, 4 * row + tu_column


def vt15_position(sts1, row, column):
    """Return (tributary, VT byte) of an STS-1 SPE byte, or None."""
    if column in (0, 29, 58):
        return None
    index = column - 1 - (column > 29) - (column > 58)
    group = index % 7
    group_column = index // 7
    vt = group_column % 4
    vt_column = group_column // 4
    return 28 * sts1 + 4 * group + vt, 3 * row + vt_column


def tu12_table():
    """Map every VC-4 byte number to (tributary, TU byte) or None."""
    return [tu12_position(n // VC4_COLUMNS, n % VC4_COLUMNS)
            for n in range(VC4_ROWS * VC4_COLUMNS)]


def vt15_table():
    """Map (STS-1, SPE byte number) to (tributary, VT byte) or None."""
    return [[vt15_position(sts1, n // STS1_COLUMNS, n % STS1_COLUMNS)
             for n in range(VC4_ROWS * STS1_COLUMNS)]
            for sts1 in range(3)]
