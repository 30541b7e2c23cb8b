from .channel import FAST_LENGTH

ID = 0x00
CONTROL = 0x01
RESET = 0x02
STATUS = 0x03
SLOW_A_RISE = 0x04
SLOW_A_FLAT = 0x05
SLOW_B_RISE = 0x06
SLOW_B_FLAT = 0x07
CMD_ERRORS = 0x08
READ_DROPS = 0x09
ADC_A_DROPS = 0x0A
ADC_B_DROPS = 0x0B
BIST_FLAGS = 0x0C


def GAIN(c):
    return 0x10 + 4 * c


def OFFSET(c):
    return 0x11 + 4 * c


def BALLISTIC(c):
    return 0x12 + 4 * c


def SAMPLES_LOW(c):
    return 0x20 + 2 * c


def SAMPLES_HIGH(c):
    return 0x21 + 2 * c


def CHANNEL(c, r):
    return 0x40 + 16 * c + r


def BIST_FLAG(detector, bank):
    return 2 * detector + bank


FAST_RISE, FAST_FLAT, THRESHOLD, PILEUP, RAMP_THRESHOLD, VETO = range(6)
BASELINE_SHIFT, ENERGY_SHIFT, CHANNEL_STATUS, TRIGGERS, EVENTS, PILEUPS = range(6, 12)

STATUS_BIST_BUSY = 1 << 0
STATUS_BIST_PASS = 1 << 1
STATUS_BIST_FAIL = 1 << 2
STATUS_CLEARING = 1 << 3
STATUS_RUN = 1 << 4
STATUS_BIST_WAITING = 1 << 5
STATUS_READOUT_IDLE = 1 << 6

CHANNEL_STATUS_DEAD = 1 << 0
CHANNEL_STATUS_REFILL = 1 << 2

CHIP_ID = 0xCD02

# BIST_FLAGS bits of the delay SRAM and the readout FIFO, after the eight spectra banks
BIST_FLAG_DELAY = 8
BIST_FLAG_FIFO = 9

# The STATUS registers show live state and have no stored value, so every read of
# them in a case carries its own expectation.
RESET_VALUES = {ID: CHIP_ID, CONTROL: 0, RESET: 0,
                SLOW_A_RISE: 16, SLOW_A_FLAT: 8, SLOW_B_RISE: 16, SLOW_B_FLAT: 8,
                CMD_ERRORS: 0, READ_DROPS: 0, ADC_A_DROPS: 0, ADC_B_DROPS: 0, BIST_FLAGS: 0}
for _c in range(4):
    RESET_VALUES.update({GAIN(_c): 0x0800, OFFSET(_c): 0, BALLISTIC(_c): 0,
                         SAMPLES_LOW(_c): 0, SAMPLES_HIGH(_c): 0})
    RESET_VALUES.update({CHANNEL(_c, FAST_RISE): 3, CHANNEL(_c, FAST_FLAT): 2,
                         CHANNEL(_c, THRESHOLD): 200, CHANNEL(_c, PILEUP): 8,
                         CHANNEL(_c, RAMP_THRESHOLD): 4000, CHANNEL(_c, VETO): 0,
                         CHANNEL(_c, BASELINE_SHIFT): 4, CHANNEL(_c, ENERGY_SHIFT): 5,
                         CHANNEL(_c, TRIGGERS): 0,
                         CHANNEL(_c, EVENTS): 0, CHANNEL(_c, PILEUPS): 0})

READ_WRITE = {CONTROL, SLOW_A_RISE, SLOW_A_FLAT, SLOW_B_RISE, SLOW_B_FLAT}
for _c in range(4):
    READ_WRITE |= {GAIN(_c), OFFSET(_c), BALLISTIC(_c)}
    READ_WRITE |= {CHANNEL(_c, r) for r in range(8)}

# Bits that a register keeps; the rest read as zero
WIDTH_MASK = {CONTROL: 0x0001}
for _c in range(4):
    WIDTH_MASK[BALLISTIC(_c)] = 0x00FF
    WIDTH_MASK[CHANNEL(_c, BASELINE_SHIFT)] = 0x000F
    WIDTH_MASK[CHANNEL(_c, ENERGY_SHIFT)] = 0x000F


class RegisterFile:
    """Read-write register contents and the write rules of the specification."""

    def __init__(self):
        self.values = {address: RESET_VALUES[address] for address in READ_WRITE}

    def slow(self, port):
        base = SLOW_A_RISE if port == 0 else SLOW_B_RISE
        return self.values[base], self.values[base + 1]

    def fast(self, channel):
        return self.values[CHANNEL(channel, FAST_RISE)], self.values[CHANNEL(channel, FAST_FLAT)]

    def write(self, address, value):
        """Applies a write; returns what it restarts: ("port", p), ("channel", c) or None."""
        value &= 0xFFFF
        if address not in READ_WRITE:
            return None
        value &= WIDTH_MASK.get(address, 0xFFFF)
        if address in (SLOW_A_RISE, SLOW_A_FLAT, SLOW_B_RISE, SLOW_B_FLAT):
            port = 0 if address < SLOW_B_RISE else 1
            rise, flat = self.slow(port)
            if address in (SLOW_A_RISE, SLOW_B_RISE):
                rise = value
            else:
                flat = value
            if rise < 2 or 2 * rise + flat > 255:
                return None
            changed = self.values[address] != value
            self.values[address] = value
            return ("port", port) if changed else None
        if address >= 0x40:
            channel, register = divmod(address - 0x40, 16)
            if register in (FAST_RISE, FAST_FLAT):
                rise, flat = self.fast(channel)
                if register == FAST_RISE:
                    rise = value
                else:
                    flat = value
                if rise < 1 or 2 * rise + flat > FAST_LENGTH:
                    return None
                changed = self.values[address] != value
                self.values[address] = value
                return ("channel", channel) if changed else None
        self.values[address] = value
        return None

    def read(self, address):
        if address in self.values:
            return self.values[address]
        return None
