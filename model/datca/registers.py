"""AXI register file: configuration, map clear request and the status read map."""

from .extract import signed

ID_VALUE = 0x4443494D
MAJOR_RELEASE = 3
LAYOUT_REVISION = 0
COUNTER_MAX = 0xFFFFFFFF
ID = 0x000
PARAM = 0x004
CONTROL = 0x010
MAP_CLEAR = 0x014
ESTIMATED = 0x020
SKIPPED = 0x024
ERRORS = 0x028
EST_CYCLES = 0x02C
ERASED = 0x030
CARRIER_BASE = (0x100, 0x140)
NEIGHBOR0 = 0x00
NEIGHBOR1 = 0x04
DC = 0x08
WINDOW = 0x0C
INVN = 0x10
ERASE = 0x14

# writable bits and reset values of the per-carrier registers
CARRIER_FIELDS = {
    NEIGHBOR0: (0x000101FF, 0),
    NEIGHBOR1: (0x000101FF, 0),
    DC: (0x7FF, 636),
    WINDOW: (0xFFFF, 0xFEFE),
    INVN: (0xFFFFFFFF, 0),
    ERASE: (0xFF, 0x40),
}
CONTROL_MASK = 0xF
CONTROL_RESET = 2
SHIFT_MASK = 0x7
BYPASS = 0x8
COUNTERS = (ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED)
# ERRORS holds at all ones from release 1.3.1, and the others wrap.
SATURATING = (ERRORS,)


def readable_mask(address):
    """Bits of a register that the map defines; other bits are not checked."""
    if address in (ID, PARAM, CONTROL, ESTIMATED, SKIPPED, ERRORS, EST_CYCLES, ERASED):
        return 0xFFFFFFFF
    if address == MAP_CLEAR:
        return 1
    for base in CARRIER_BASE:
        if address - base in CARRIER_FIELDS:
            return CARRIER_FIELDS[address - base][0]
    return 0xFFFFFFFF


def merge(old, value, lanes):
    return (old & ~lanes) | (value & lanes)


class Registers:
    def __init__(self, lanes):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.clear_pending = False
        self.carrier = [{offset: value for offset, (_, value) in CARRIER_FIELDS.items()} for _ in range(2)]

    @property
    def bypass(self):
        return bool(self.control & BYPASS)

    def write(self, address, value, strobes=0xF):
        """strobes holds one bit per byte lane, as s_axi_wstrb."""
        lanes = sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)
        if address == CONTROL:
            self.control = merge(self.control, value, lanes) & CONTROL_MASK
        elif address == MAP_CLEAR:
            if value & lanes & 1:
                self.clear_pending = True
        for c, base in enumerate(CARRIER_BASE):
            offset = address - base
            if offset in CARRIER_FIELDS:
                old = self.carrier[c][offset]
                self.carrier[c][offset] = merge(old, value, lanes) & CARRIER_FIELDS[offset][0]

    def read(self, address, status):
        """status maps the counter addresses to their core-domain values."""
        if address == ID:
            return ID_VALUE
        if address == PARAM:
            return MAJOR_RELEASE << 12 | LAYOUT_REVISION << 8 | self.lanes & 0xF
        if address == CONTROL:
            return self.control
        if address == MAP_CLEAR:
            return int(self.clear_pending)
        if address in COUNTERS:
            return status[address] & COUNTER_MAX
        for c, base in enumerate(CARRIER_BASE):
            if address - base in CARRIER_FIELDS:
                return self.carrier[c][address - base]
        return 0

    def snapshot(self, c):
        """What a record keeps of carrier c's configuration at its first tone."""
        regs = self.carrier[c]
        neighbors = (regs[NEIGHBOR0], regs[NEIGHBOR1])
        return {
            "enable": [bool(n >> 16 & 1) for n in neighbors],
            "pci": [n & 0x1FF for n in neighbors],
            "vshift": [(n & 0x1FF) % 6 for n in neighbors],
            "dc": regs[DC],
            "window": [signed(regs[WINDOW], 8), signed(regs[WINDOW] >> 8, 8)],
            "invn": [signed(regs[INVN] >> (8 * y), 8) for y in range(4)],
            "erase": signed(regs[ERASE], 8),
        }
