from dataclasses import dataclass, field

WINDOW_WORDS = 16384
BANKS = 8
NEAR_BYTES = 192
NEAR_BYTES_CHOICES = range(80, 193, 16)
MASK64 = (1 << 64) - 1

POISON = 1
PROTO = 2
CORR = 4
UNCORR = 8

# REGISTER MAP
ID_VALUE = 0x4842_0002
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_IRQ_ENABLE = 0x008
ADDR_FP_OFFSET_LO = 0x010
ADDR_FP_OFFSET_HI = 0x014
ADDR_CORR_COUNT = 0x020
ADDR_UNCORR_COUNT = 0x024
ADDR_PROTO_COUNT = 0x028
ADDR_INJ_CTRL = 0x030
ADDR_INJ_DATA = 0x034
ADDR_INJ_CHECK = 0x038
INJ_ARMED = 0x100

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


# CHECK MATRIX

def _data_columns():
    columns = [value for value in range(128) if bin(value).count("1") == 3]
    return columns[:32]


DATA_COLUMNS = _data_columns()
CHECK_COLUMNS = [1 << k for k in range(7)]
COLUMN_TO_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS)}
COLUMN_TO_BIT.update({column: 32 + k for k, column in enumerate(CHECK_COLUMNS)})


def check_bits(data):
    check = 0
    for bit, column in enumerate(DATA_COLUMNS):
        if (data >> bit) & 1:
            check ^= column
    return check


def encode(data, poison=False):
    check = check_bits(data)
    if poison:
        check ^= 0x7F
    return (check << 32) | (data & 0xFFFFFFFF)


def syndrome(word):
    return ((word >> 32) & 0x7F) ^ check_bits(word & 0xFFFFFFFF)


def classify(syndrome_value):
    if syndrome_value == 0:
        return CLEAN
    if syndrome_value in COLUMN_TO_BIT:
        return CORRECTED
    return UNCORRECTABLE


def decode(word):
    """Return (data, class) for a stored 39-bit word."""
    value = syndrome(word)
    kind = classify(value)
    data = word & 0xFFFFFFFF
    if kind == CORRECTED:
        bit = COLUMN_TO_BIT[value]
        if bit < 32:
            data ^= 1 << bit
    return data, kind


# TOKENS

@dataclass
class Token:
    kind: int = 0
    count: int = 0
    literals: bytes = bytes(8)
    length: int = 0
    distance: int = 1
    last: bool = False

    @staticmethod
    def literal(data, last=False, count=None):
        data = bytes(data)
        if count is None:
            count = len(data)
        return Token(kind=0, count=count, literals=(data + bytes(8))[:8], last=last)

    @staticmethod
    def match(length, distance, last=False):
        return Token(kind=1, length=length, distance=distance, last=last)

    @staticmethod
    def end():
        return Token(kind=0, count=0, last=True)

    def encode(self):
        value = int.from_bytes(self.literals[:8], "little")
        value |= (self.count & 0xF) << 64
        value |= (self.length & 0xFFFF) << 68
        value |= ((self.distance - 1) & 0xFFFF) << 84
        value |= (self.kind & 1) << 100
        value |= int(bool(self.last)) << 101
        return value

    @staticmethod
    def decode(value):
        return Token(
            kind=(value >> 100) & 1,
            count=(value >> 64) & 0xF,
            literals=(value & MASK64).to_bytes(8, "little"),
            length=(value >> 68) & 0xFFFF,
            distance=((value >> 84) & 0xFFFF) + 1,
            last=bool((value >> 101) & 1),
        )


# MATCH BEATS

def beat_spans(offset, length):
    """Return (first offset, byte count) of each beat of a match."""
    # Every beat but the last carries 16 bytes, so a beat that starts inside
    # a word runs into the next one.
    spans = []
    while length:
        count = min(length, 16)
        spans.append((offset, count))
        offset += count
        length -= count
    return spans


def source_words(first, count):
    """Return the 4-byte word indexes that hold source bytes first to first + count - 1."""
    return range(first // 4, (first + count - 1) // 4 + 1)


# OUTPUT WORDS

@dataclass
class OutWord:
    stream: int
    index: int
    data: list = field(default_factory=lambda: [0] * 16)
    keep: int = 0
    poison: int = 0
    undefined: int = 0
    last: bool = False
    last_later: bool = False

    @property
    def empty(self):
        return self.keep == 0

    def data_int(self):
        value = 0
        for lane in range(16):
            if (self.keep >> lane) & 1 and not (self.poison >> lane) & 1:
                value |= self.data[lane] << (8 * lane)
        return value


# MODEL

class Model:
    """Byte-exact model of the stream, the SRAM window, the counters and the events.

    partial_write_all selects whether the write at the end of a stream covers
    all four 32-bit words of the last 16-byte half or only those that hold a
    byte; only an armed injection can tell the two apart.
    """

    def __init__(self, near_bytes=NEAR_BYTES, partial_write_all=False):
        # Below 78 a copy could read an SRAM word whose write is still waiting
        if near_bytes not in NEAR_BYTES_CHOICES:
            raise ValueError("near_bytes must be 80 to 192 in steps of 16, not %r" % (near_bytes,))
        self.near_bytes = near_bytes
        self.partial_write_all = partial_write_all
        self.sram = [None] * WINDOW_WORDS
        self.sram_undefined = [0] * WINDOW_WORDS
        self.words = []
        self.events = []
        self.status = 0
        self.fp_offset = None
        self.fp_register = 0
        self.irq_enable = 0
        self.inj_bank = 0
        self.inj_data = 0
        self.inj_check = 0
        self.corr_count = 0
        self.uncorr_count = 0
        self.proto_count = 0
        self.injection = None
        self.injected = []
        self.stream = 0
        self._new_stream()

    # STATE

    def _new_stream(self):
        self.offset = 0
        self.history = bytearray()
        self.poison = bytearray()
        self.undefined = bytearray()
        self.last_token_bytes = 0

    def arm(self, bank, data_mask, check_mask):
        if self.injection is None:
            self.injection = (bank & 7, data_mask & 0xFFFFFFFF, check_mask & 0x7F)

    @property
    def busy(self):
        return self.injection is not None

    @property
    def irq(self):
        return bool(self.status & self.irq_enable)

    def reset_control(self):
        self.status = 0
        self.fp_offset = None
        self.fp_register = 0
        self.irq_enable = 0
        self.inj_bank = 0
        self.inj_data = 0
        self.inj_check = 0
        # The core keeps its injection and now reads bank 0 and zero masks.
        # Words are stored at once here, so none is caught between its load
        # and the SRAM write.
        if self.injection is not None:
            self.injection = (0, 0, 0)

    def reset_core(self):
        self.corr_count = 0
        self.uncorr_count = 0
        self.proto_count = 0
        self.injection = None
        self.stream += 1
        self._new_stream()

    def clear_status(self, mask):
        self.status &= ~mask
        if mask & POISON:
            self.fp_offset = None

    def _event(self, kind, offset=None):
        self.events.append((kind, self.stream, offset))
        if kind == POISON and not self.status & POISON:
            self.fp_offset = offset
            self.fp_register = offset & MASK64
        self.status |= kind

    def _count(self, name):
        setattr(self, name, min(getattr(self, name) + 1, 0xFFFF))

    # REGISTERS

    def read_register(self, address):
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_STATUS: self.status | (INJ_ARMED if self.busy else 0),
            ADDR_IRQ_ENABLE: self.irq_enable,
            ADDR_FP_OFFSET_LO: self.fp_register & 0xFFFFFFFF,
            ADDR_FP_OFFSET_HI: self.fp_register >> 32,
            ADDR_CORR_COUNT: self.corr_count,
            ADDR_UNCORR_COUNT: self.uncorr_count,
            ADDR_PROTO_COUNT: self.proto_count,
            ADDR_INJ_CTRL: self.inj_bank | (INJ_ARMED if self.busy else 0),
            ADDR_INJ_DATA: self.inj_data,
            ADDR_INJ_CHECK: self.inj_check,
        }
        return values.get(address, 0)

    def write_register(self, address, value, strobe=0xF):
        mask = 0
        for lane in range(4):
            if (strobe >> lane) & 1:
                mask |= 0xFF << (8 * lane)
        value &= mask
        if address == ADDR_STATUS:
            self.clear_status(value & 0xF)
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = (self.irq_enable & ~mask & 0xF) | (value & 0xF)
        elif address in (ADDR_INJ_CTRL, ADDR_INJ_DATA, ADDR_INJ_CHECK) and self.busy:
            # Held from the arm until the injected word is stored
            return
        elif address == ADDR_INJ_CTRL:
            if strobe & 1:
                self.inj_bank = value & 7
            if value & INJ_ARMED:
                self.arm(self.inj_bank, self.inj_data, self.inj_check)
        elif address == ADDR_INJ_DATA:
            self.inj_data = (self.inj_data & ~mask) | value
        elif address == ADDR_INJ_CHECK:
            if strobe & 1:
                self.inj_check = value & 0x7F

    # SRAM

    def _write_word(self, word_index):
        start = 4 * word_index
        data = 0
        poisoned = False
        undefined = 0
        for k in range(4):
            if start + k < len(self.history):
                data |= self.history[start + k] << (8 * k)
                poisoned |= bool(self.poison[start + k])
                if self.poison[start + k] or self.undefined[start + k]:
                    undefined |= 1 << k
        stored = encode(data, poisoned)
        bank = word_index % BANKS
        if self.injection is not None and self.injection[0] == bank:
            _, data_mask, check_mask = self.injection
            stored ^= (check_mask << 32) | data_mask
            self.injection = None
            self.injected.append((self.stream, word_index))
        self.sram[word_index % WINDOW_WORDS] = stored
        self.sram_undefined[word_index % WINDOW_WORDS] = undefined

    def _write_half(self, half_index, end_of_stream):
        for k in range(4):
            word_index = 4 * half_index + k
            if end_of_stream and not self.partial_write_all and 4 * word_index >= self.offset:
                continue
            self._write_word(word_index)

    # OUTPUT

    def _append(self, value, poisoned, undefined=False):
        # A byte once poisoned has no defined value, even where an aliased
        # syndrome later lets it out unpoisoned.
        lane = self.offset % 16
        if lane == 0:
            self.words.append(OutWord(stream=self.stream, index=self.offset // 16))
        word = self.words[-1]
        undefined = undefined and not poisoned
        word.data[lane] = 0 if poisoned or undefined else value
        word.keep |= 1 << lane
        if poisoned:
            word.poison |= 1 << lane
        if undefined:
            word.undefined |= 1 << lane
        self.history.append(0 if poisoned or undefined else value)
        self.poison.append(1 if poisoned else 0)
        self.undefined.append(1 if undefined else 0)
        self.offset += 1
        if self.offset % 16 == 0:
            self._write_half(self.offset // 16 - 1, False)

    def _beat_event(self, start, count):
        for k in range(count):
            if self.poison[start + k]:
                self._event(POISON, start + k)
                return

    def _end_stream(self):
        if self.offset == 0:
            self.words.append(OutWord(stream=self.stream, index=0, last=True))
        else:
            if self.offset % 16:
                self._write_half(self.offset // 16, True)
            if self.last_token_bytes:
                self.words[-1].last = True
            else:
                self.words[-1].last_later = True
        self.stream += 1
        self._new_stream()

    # TOKENS

    def push(self, token):
        start = self.offset
        if token.kind == 0:
            self._literal(token)
        else:
            self._match(token)
        self.last_token_bytes = self.offset - start
        if token.last:
            self._end_stream()

    def _literal(self, token):
        start = self.offset
        if token.count > 8:
            self._count("proto_count")
            self._event(PROTO)
            for _ in range(8):
                self._append(0, True)
        elif token.count == 0:
            if not token.last:
                self._count("proto_count")
                self._event(PROTO)
            return
        else:
            for k in range(token.count):
                self._append(token.literals[k], False)
        self._beat_event(start, self.offset - start)

    def _match(self, token):
        if token.length == 0:
            self._count("proto_count")
            self._event(PROTO)
            return
        if token.distance > self.offset:
            self._count("proto_count")
            self._event(PROTO)
            self._beats(token.length, lambda start, count: [(0, True, False)] * count)
            return
        if token.distance <= self.near_bytes:
            self._beats(token.length, lambda start, count: self._near_beat(start, count, token.distance))
        else:
            self._beats(token.length, lambda start, count: self._sram_beat(start, count, token.distance))

    def _beats(self, length, source):
        for start, count in beat_spans(self.offset, length):
            for value, poisoned, undefined in source(start, count):
                self._append(value, poisoned, undefined)
            self._beat_event(start, count)

    def _near_beat(self, start, count, distance):
        # Byte-grain poison, and replication for distances below the beat size
        out = []
        for k in range(count):
            position = start + k - distance
            if position >= start:
                out.append(out[position - start])
            else:
                out.append((self.history[position], bool(self.poison[position]), bool(self.undefined[position])))
        return out

    def _sram_beat(self, start, count, distance):
        first = start - distance
        words = {}
        for word_index in source_words(first, count):
            stored = self.sram[word_index % WINDOW_WORDS]
            if stored is None:
                raise ValueError("read of a word never written: word %d" % word_index)
            data, kind = decode(stored)
            if kind == CORRECTED:
                self._count("corr_count")
                self._event(CORR)
            elif kind == UNCORRECTABLE:
                self._count("uncorr_count")
                self._event(UNCORR)
            words[word_index] = (data, kind == UNCORRECTABLE, self.sram_undefined[word_index % WINDOW_WORDS])
        out = []
        for k in range(count):
            position = first + k
            data, poisoned, undefined = words[position // 4]
            lane = position % 4
            out.append(((data >> (8 * lane)) & 0xFF, poisoned, bool((undefined >> lane) & 1)))
        return out

    # RESULTS

    def summary(self):
        return {
            "corr_count": self.corr_count,
            "uncorr_count": self.uncorr_count,
            "proto_count": self.proto_count,
            "status": self.status,
            "fp_offset": self.fp_offset,
        }


def run(tokens, near_bytes=NEAR_BYTES, injection=None, partial_write_all=False):
    model = Model(near_bytes, partial_write_all)
    if injection is not None:
        model.arm(*injection)
    for token in tokens:
        model.push(token)
    return model
