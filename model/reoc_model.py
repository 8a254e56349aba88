# ----------------------------------------------------------------------
# reoc_model.py  reference model of descriptors, compile and readout
# ----------------------------------------------------------------------

CARRIERS    = 8
SYMBOLS     = 14
WORDS       = 26
WORD_BITS   = 128
SUBCARRIERS = WORDS * WORD_BITS
MAX_PRB     = 275
IMAGE_WORDS = 112
PATTERNS    = 12
LANES       = 6
COUNT_MAX   = 0xFFFF

WRITE  = 1
COMMIT = 2

EMPTY = 0
READY = 2

WORD_MASK = (1 << WORD_BITS) - 1


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def popcount(value):
    return bin(value).count("1")


def slots_per_frame(mu):
    return 10 << mu


def next_slot(sfn, slot, mu):
    slot += 1
    if slot == slots_per_frame(mu):
        slot = 0
        sfn = (sfn + 1) % 1024
    return sfn, slot


# ----------------------------------------------------------------------
# Image decoding
# ----------------------------------------------------------------------

def read_word(image, index):
    # Words never written since reset have no defined value, so an image
    # that reads one cannot be compiled.
    if image[index] is None:
        raise ValueError("image word %d was never written" % index)
    return image[index]


def prb_bitmap(image, first):
    bitmap = 0
    for m in range(5):
        bitmap |= read_word(image, first + m) << (64 * m)
    return bitmap


def re_mask(header):
    if field(header, 1, 1):
        return 0xFFF
    group = (1, 2, 4, 4)[field(header, 3, 2)]
    starts = field(header, 15, 4)
    mask = 0
    for d in range(group):
        mask |= starts << d
    return mask & 0xFFF


def expand(bitmap, mask):
    subcarriers = 0
    for prb in range(MAX_PRB):
        if (bitmap >> prb) & 1:
            subcarriers |= mask << (12 * prb)
    return subcarriers


def pattern_in_slot(header, absolute):
    period = field(header, 39, 30)
    offset = field(header, 49, 40)
    if not field(header, 0, 0):
        return False
    return period <= 1 or absolute % period == offset


# ----------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------

class Buffer:
    def __init__(self):
        self.state  = EMPTY
        self.slot   = None
        self.rows   = [0] * SYMBOLS
        self.groups = (0, 0)
        self.passes = 0

    def word(self, symbol, word):
        return (self.rows[symbol] >> (WORD_BITS * word)) & WORD_MASK

    def symbol_counts(self):
        return [SUBCARRIERS - popcount(row) for row in self.rows]


def compile_slot(image, sfn, slot):
    """Return a ready Buffer with the mask of slot (sfn, slot)."""
    config = read_word(image, 0)
    n_prb = min(field(config, 8, 0), MAX_PRB)
    mu = field(config, 10, 9)
    absolute = sfn * slots_per_frame(mu) + slot

    buffer = Buffer()
    buffer.state = READY
    buffer.slot = (sfn, slot)
    buffer.passes = 1

    # carrier edge
    edge = ((1 << SUBCARRIERS) - 1) & ~((1 << (12 * n_prb)) - 1)
    buffer.rows = [edge] * SYMBOLS

    # patterns
    for p in range(PATTERNS):
        header = read_word(image, 16 + 8 * p)
        symbols = field(header, 29, 16)
        if symbols == 0 or not pattern_in_slot(header, absolute):
            continue
        if p >= LANES:
            buffer.passes = 2
        mask = expand(prb_bitmap(image, 16 + 8 * p + 1), re_mask(header))
        for s in range(SYMBOLS):
            if (symbols >> s) & 1:
                buffer.rows[s] |= mask

    # group copies for the override
    buffer.groups = (expand(prb_bitmap(image, 1), 0xFFF),
                     expand(prb_bitmap(image, 6), 0xFFF))
    return buffer


# ----------------------------------------------------------------------
# One carrier
# ----------------------------------------------------------------------

class Carrier:
    def __init__(self, change_order=False):
        self.change_order = change_order
        self.reset()

    def reset(self):
        self.active_image = [None] * IMAGE_WORDS
        self.shadow       = [None] * IMAGE_WORDS
        self.active       = False
        self.pending      = False
        self.torn         = True
        self.write_start  = None
        self.write_next   = None
        self.write_end    = None

        self.buffers      = [Buffer(), Buffer()]
        self.next_buffer  = 0
        self.last_buffer  = None
        self.current_slot = None

        self.not_ready         = False
        self.desc_error        = False
        self.overrun           = False
        self.not_ready_count   = 0
        self.desc_error_count  = 0

    # packets
    def error(self):
        # every refused or cut packet tears the shadow image
        self.torn = True
        self.desc_error = True
        self.desc_error_count = min(self.desc_error_count + 1, COUNT_MAX)

    def header(self, word):
        if self.write_end is not None:
            self.write_end = None
            self.error()

        opcode = field(word, 63, 60)
        address = field(word, 7, 0)
        length = field(word, 15, 8)
        if self.pending:
            self.error()
        elif opcode == WRITE and 0 < length and address + length <= IMAGE_WORDS:
            self.write_start = address
            self.write_next = address
            self.write_end = address + length
        elif opcode == COMMIT and not self.torn:
            self.pending = True
        else:
            self.error()

    def payload(self, word):
        if self.write_end is None:
            return
        self.shadow[self.write_next] = word
        self.write_next += 1
        if self.write_next == self.write_end:
            if self.write_start == 0 and self.write_end == IMAGE_WORDS:
                self.torn = False
            self.write_end = None

    # slot strobe
    def strobe(self, sfn, slot, overrun=False):
        """Open slot (sfn, slot). overrun: the last compile had not finished."""
        if overrun and self.last_buffer is not None:
            self.buffers[self.last_buffer] = Buffer()
            self.overrun = True

        if self.pending:
            self.active_image, self.shadow = self.shadow, self.active_image
            self.pending = False
            self.torn = True
            self.active = True

        self.current_slot = (sfn, slot)
        if not self.active:
            return

        mu = field(read_word(self.active_image, 0), 10, 9)
        target = next_slot(sfn, slot, mu)
        self.buffers[self.next_buffer] = compile_slot(self.active_image, *target)
        self.last_buffer = self.next_buffer
        self.next_buffer ^= 1

    # readout
    def serving_buffer(self):
        for buffer in self.buffers:
            if buffer.state == READY and buffer.slot == self.current_slot:
                return buffer
        return None

    def request(self, symbol, word, rm_sel, start=0, length=0):
        """Return (mask_word, mask_count) for one request."""
        buffer = self.serving_buffer()
        if symbol >= SYMBOLS or word >= WORDS or buffer is None:
            self.not_ready = True
            self.not_ready_count = min(self.not_ready_count + 1, COUNT_MAX)
            return WORD_MASK, 0

        override = 0
        if rm_sel & 1:
            override |= buffer.groups[0]
        if rm_sel & 2:
            override |= buffer.groups[1]
        override = (override >> (WORD_BITS * word)) & WORD_MASK

        # change order: override only inside the scheduled PDSCH
        if self.change_order and not start <= symbol < ((start + length) & 0x1F):
            override = 0

        value = buffer.word(symbol, word) | override
        return value, WORD_BITS - popcount(value)

    # registers
    def symbol_counts(self):
        if self.last_buffer is None:
            return [0] * SYMBOLS
        return self.buffers[self.last_buffer].symbol_counts()

    def status(self):
        return (self.not_ready
                | self.desc_error << 1
                | self.overrun << 2
                | self.active << 8
                | self.pending << 9
                | self.torn << 10
                | self.buffers[0].state << 12
                | self.buffers[1].state << 14)


# ----------------------------------------------------------------------
# Top: descriptor distribution and eight carriers
# ----------------------------------------------------------------------

class Reoc:
    def __init__(self, change_order=False):
        self.carriers = [Carrier(change_order) for _ in range(CARRIERS)]
        self.route = None

    def reset(self):
        for carrier in self.carriers:
            carrier.reset()
        self.route = None

    def desc(self, first, data):
        """One word transferred on the descriptor link."""
        if first:
            self.route = field(data, 18, 16)
            self.carriers[self.route].header(data)
        elif self.route is not None:
            self.carriers[self.route].payload(data)

    def strobe(self, carrier, sfn, slot, overrun=False):
        self.carriers[carrier].strobe(sfn, slot, overrun)

    def request(self, carrier, symbol, word, rm_sel, start=0, length=0):
        return self.carriers[carrier].request(symbol, word, rm_sel, start, length)


# ----------------------------------------------------------------------
# Descriptor words
# ----------------------------------------------------------------------

def write_header(carrier, address, length, reserved=0):
    return WRITE << 60 | reserved << 19 | carrier << 16 | length << 8 | address


def commit_header(carrier, reserved=0):
    return COMMIT << 60 | reserved << 19 | carrier << 16


def pattern_header(enable=1, prb_granular=0, fd_cdm=0, re_start=0,
                   symbols=0x3FFF, period=0, offset=0):
    return (enable
            | prb_granular << 1
            | fd_cdm << 2
            | re_start << 4
            | symbols << 16
            | period << 30
            | offset << 40)


def bitmap_words(prbs):
    bitmap = 0
    for prb in prbs:
        bitmap |= 1 << prb
    return [(bitmap >> (64 * m)) & ((1 << 64) - 1) for m in range(5)]


def image_words(n_prb=275, mu=0, patterns=(), group1=(), group2=()):
    """Image of 112 words. patterns: (header, PRB list) for p = 0, 1, ..."""
    image = [0] * IMAGE_WORDS
    image[0] = n_prb | mu << 9
    image[1:6] = bitmap_words(group1)
    image[6:11] = bitmap_words(group2)
    for p, (header, prbs) in enumerate(patterns):
        image[16 + 8 * p] = header
        image[16 + 8 * p + 1:16 + 8 * p + 6] = bitmap_words(prbs)
    return image


def image_packets(carrier, image):
    """WRITE of the whole image at address 0, then COMMIT, as (first, data)."""
    words = [(1, write_header(carrier, 0, IMAGE_WORDS))]
    words += [(0, word) for word in image]
    words.append((1, commit_header(carrier)))
    return words
