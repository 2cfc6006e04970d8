import contextlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import datapath  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent

# SIZES
BINS = 512
ROWS = 48
WORDS = 6144
BLOCK = 256
FRAME = 512
MAX_COUNT = 255
NODE_ADDR = 0x2C
ID_VALUE = 0x5053

# REGISTER MAP
REG_ID = 0x00
REG_REF = 0x01
REG_DECAY = 0x02
REG_SWEEP = 0x03
REG_CMD = 0x04
REG_CMD_DONE = 0x05
REG_STATUS = 0x06
REG_SPECTRA = 0x07
REG_DROPPED = 0x08
REG_MASK = 0x10

COMMANDS = ("freeze", "readout", "rearm", "clear", "ack")

WRITABLE = {REG_REF: 0x0FFF, REG_DECAY: 0x0007, REG_SWEEP: 0xFFFF}
for _mask in range(4):
    WRITABLE[REG_MASK + 4 * _mask + 0] = 0x01FF
    WRITABLE[REG_MASK + 4 * _mask + 1] = 0x01FF
    WRITABLE[REG_MASK + 4 * _mask + 2] = 0x3F3F
    WRITABLE[REG_MASK + 4 * _mask + 3] = 0x83FF


def fft_width():
    """The word length that the RTL package sets."""
    text = (ROOT / "rtl" / "psm_pkg.sv").read_text()
    return int(re.search(r"FFT_WIDTH\s*=\s*(\d+)", text)[1])


def word_of(bin_index, row):
    return 128 * row + bin_index // 4


def cell_of(bin_index, row):
    return 4 * word_of(bin_index, row) + bin_index % 4


def decay(count, shift):
    return count - ((count + (1 << shift) - 1) >> shift)


def decay_chain(start, shift):
    """Every value that repeated decay can leave of start."""
    chain = [start]
    while chain[-1]:
        chain.append(decay(chain[-1], shift))
    return chain


def frames(samples):
    """Frames at 50% overlap: frame g holds blocks g and g + 1."""
    return [samples[BLOCK * g:BLOCK * g + FRAME] for g in range(len(samples) // BLOCK - 1)]


# RING IMAGE
class Registers:

    def __init__(self):
        self.values = dict.fromkeys(WRITABLE, 0)
        self.commands = [0] * len(COMMANDS)

    def write(self, address, data):
        if address == REG_CMD:
            for number in range(len(COMMANDS)):
                if data >> number & 1:
                    self.commands[number] = (self.commands[number] + 1) & 7
        elif address in WRITABLE:
            self.values[address] = data & WRITABLE[address]

    def command_word(self, counters=None):
        counters = self.commands if counters is None else counters
        return sum(value << (3 * number) for number, value in enumerate(counters))

    def read(self, address, status=None):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CMD:
            return self.command_word()
        if address in WRITABLE:
            return self.values[address]
        if status is not None and address in status:
            return status[address]
        return 0


class Mask:

    def __init__(self, registers, number):
        base = REG_MASK + 4 * number
        self.bin_lo = registers.values[base]
        self.bin_hi = registers.values[base + 1]
        self.row_lo = registers.values[base + 2] & 0x3F
        self.row_hi = registers.values[base + 2] >> 8 & 0x3F
        self.threshold = registers.values[base + 3] & 0x3FF
        self.enable = bool(registers.values[base + 3] >> 15)

    def covers(self, bin_index, row):
        return self.bin_lo <= bin_index <= self.bin_hi and self.row_lo <= row <= self.row_hi


def mask_registers(number, bin_lo, bin_hi, row_lo, row_hi, threshold, enable=True):
    """Register writes, as (address, data), that set up one mask."""
    base = REG_MASK + 4 * number
    return [(base, bin_lo), (base + 1, bin_hi), (base + 2, row_hi << 8 | row_lo),
            (base + 3, int(enable) << 15 | threshold)]


# BLOCK MODEL
class Monitor:
    """The histogram, masks and status of the block, one spectrum at a time."""

    def __init__(self, width=None):
        self.width = width or fft_width()
        self.registers = Registers()
        self.counts = [0] * (4 * WORDS)
        self.frozen = False
        self.spectra = 0
        self.dropped = 0
        self.overrun = False
        self.trigger_source = 0

    def configure(self, writes):
        for address, data in writes:
            self.registers.write(address, data)

    def masks(self):
        return [Mask(self.registers, number) for number in range(4)]

    def updates(self, samples):
        ref_level = self.registers.values[REG_REF]
        return datapath.spectrum_updates(samples, ref_level, self.width)

    def spectrum(self, updates):
        """Apply one spectrum. Returns (index, masks) of the update that fired, or None."""
        if self.frozen:
            return None
        masks = self.masks()
        hits = [0] * len(masks)
        for index, (bin_index, row) in enumerate(updates):
            cell = cell_of(bin_index, row)
            self.counts[cell] = min(self.counts[cell] + 1, MAX_COUNT)
            fired = 0
            for number, mask in enumerate(masks):
                if mask.covers(bin_index, row):
                    hits[number] += 1
                    if mask.enable and hits[number] == mask.threshold + 1:
                        fired |= 1 << number
            if fired:
                self.frozen = True
                self.trigger_source |= fired
                if index == len(updates) - 1:
                    self.spectra = (self.spectra + 1) & 0xFFFF
                return index, fired
        self.spectra = (self.spectra + 1) & 0xFFFF
        return None

    def drop(self):
        self.dropped = (self.dropped + 1) & 0xFFFF

    def clear(self):
        self.counts = [0] * (4 * WORDS)

    def freeze(self):
        self.frozen = True

    def rearm(self):
        self.frozen = False

    def ack(self):
        self.overrun = False
        self.trigger_source = 0

    def decay_word(self, word):
        shift = self.registers.values[REG_DECAY]
        for lane in range(4):
            self.counts[4 * word + lane] = decay(self.counts[4 * word + lane], shift)

    def status(self):
        return (int(self.frozen) | int(self.overrun) << 3 | self.trigger_source << 4)

    def snapshot(self):
        return [sum(self.counts[4 * word + lane] << (8 * lane) for lane in range(4)) for word in range(WORDS)]


def contribution(updates, last=None):
    """Counts that the updates up to and including index last add, as 6144 words."""
    counts = [0] * (4 * WORDS)
    for bin_index, row in updates[:None if last is None else last + 1]:
        counts[cell_of(bin_index, row)] += 1
    return [sum(counts[4 * word + lane] << (8 * lane) for lane in range(4)) for word in range(WORDS)]


def mask_hits(updates, mask):
    """Indices of the updates that a mask counts."""
    return [index for index, (bin_index, row) in enumerate(updates) if mask.covers(bin_index, row)]


# FAULT INJECTION
@contextlib.contextmanager
def rotator_lsb_fault(stage):
    """The rotator ahead of stage 2, 4, 6 or 8 drops bit 0 of its x_im (w_re + w_im) low product."""
    rotate = datapath.rotate
    calls = [0]

    def faulty(point, exponent, width):
        # the data path model rotates the points of stages 2, 4, 6 and 8 in turn, frame after frame
        group = calls[0] // datapath.POINTS % 4
        calls[0] += 1
        if group != stage // 2 - 1:
            return rotate(point, exponent, width)
        x_re, x_im = point
        w_re, w_im = datapath.twiddle(exponent, width)
        shift = width - 2
        product_re = x_re * w_re - x_im * w_im + (x_im & (w_re + w_im) & 1)
        product_im = x_re * w_im + x_im * w_re
        return datapath.wrap(product_re >> shift, width), datapath.wrap(product_im >> shift, width)

    datapath.rotate = faulty
    try:
        yield
    finally:
        datapath.rotate = rotate
