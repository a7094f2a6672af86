"""Reference model of Asana-ZSD: code tables, link encoding, lane decoding and the event builder."""

from collections import deque

EVENT_MARKER = 0xA
MAX_BLOCKS = 32
MAX_SAMPLES = 32
MAX_CODE_BITS = 12
SAMPLE_MASK = 0xFFF
HUNT_WINDOW = 255
SYMBOLS = 64

# lane registers
LANE_CTRL = 0x00
LANE_STATUS = 0x01
LANE_ERRORS = 0x02
LANE_ESCAPE = 0x03
LANE_LIMIT1 = 0x10
LANE_BASE1 = 0x20
LANE_SYMBOL0 = 0x40

# top registers
TOP_ID = 0x00
TOP_STATUS = 0x01
TOP_ERRORS = 0x02
TOP_BIST_FAIL = 0x03
TOP_LAST_EVENT = 0x04
TOP_EVENT_COUNT = 0x05
BLOCK_ID = 0x25D00001

# lane ERRORS bits
ERROR_HEADER = 1 << 0
ERROR_BLOCK = 1 << 1
ERROR_REPEAT = 1 << 2
ERROR_CODE = 1 << 3
ERROR_TABLE_WRITE = 1 << 4

# DAQ word types
DAQ_EVENT_HEADER = 0x1
DAQ_LANE_HEADER = 0x2
DAQ_CHANNEL_HEADER = 0x3
DAQ_DATA = 0x4
DAQ_TRAILER = 0xF

# lane header flags
FLAG_PRESENT = 1
FLAG_LATE = 2
FLAG_INACTIVE = 4
FLAG_ERROR = 8


def lane_address(lane, register):
    return ((0x10 + lane) << 8) | register


def zigzag(residual):
    value = residual % 4096
    if value >= 2048:
        value -= 4096
    return 2 * value if value >= 0 else -2 * value - 1


def unzigzag(value):
    return ((value >> 1) ^ -(value & 1)) % 4096


def residuals_of(samples):
    previous = 0
    out = []
    for sample in samples:
        out.append((sample - previous) % 4096)
        previous = sample
    return out


def samples_of(zigzags):
    previous = 0
    out = []
    for value in zigzags:
        previous = (previous + unzigzag(value)) % 4096
        out.append(previous)
    return out


def later(b, a):
    """True when event number b is later than a, modulo 65536."""
    return 1 <= (b - a) % 65536 <= 32767


def is_first_header(word):
    return (word >> 12) == EVENT_MARKER and (word >> 6) & 0x3F == 0 and word & 0x3F <= MAX_BLOCKS


class CodeTable:
    """Canonical code table: symbol index i has code length lengths[i] and zigzag value values[i]."""

    def __init__(self, lengths, values, escape):
        lengths = list(lengths)
        if not 0 < len(lengths) <= SYMBOLS:
            raise ValueError("a table holds 1 to 64 symbols")
        if lengths != sorted(lengths):
            raise ValueError("symbol indices must be in canonical order")
        if any(not 1 <= n <= MAX_CODE_BITS for n in lengths):
            raise ValueError("code lengths are 1 to 12")
        if len(values) != len(lengths) or not 0 <= escape < len(lengths):
            raise ValueError("values and escape must match the symbols")
        self.lengths = lengths
        self.values = [v & SAMPLE_MASK for v in values]
        self.escape = escape

        count = [0] * (MAX_CODE_BITS + 1)
        for n in lengths:
            count[n] += 1
        self.limit = [0] * (MAX_CODE_BITS + 1)
        self.base = [0] * (MAX_CODE_BITS + 1)
        first = [0] * (MAX_CODE_BITS + 1)
        shorter = [0] * (MAX_CODE_BITS + 1)
        code = 0
        done = 0
        for n in range(1, MAX_CODE_BITS + 1):
            first[n] = code
            shorter[n] = done
            self.limit[n] = (code + count[n]) << (MAX_CODE_BITS - n)
            self.base[n] = (code - done) % SYMBOLS
            code = (code + count[n]) << 1
            done += count[n]
        if self.limit[MAX_CODE_BITS] > 4096:
            raise ValueError("code lengths break the Kraft inequality")
        self.codes = [first[n] + i - shorter[n] for i, n in enumerate(lengths)]

        self.index_of_value = {}
        for i, value in enumerate(self.values):
            if i != escape and value not in self.index_of_value:
                self.index_of_value[value] = i
        for i, n in enumerate(lengths):
            w = self.codes[i] << (MAX_CODE_BITS - n)
            assert self.decode(w) == (n, i)
            assert self.decode(w | ((1 << (MAX_CODE_BITS - n)) - 1)) == (n, i)

    @property
    def complete(self):
        return self.limit[MAX_CODE_BITS] == 4096

    def decode(self, w):
        """Length and symbol index of the code in the 12 bits w, or None when it is not in the table."""
        for n in range(1, MAX_CODE_BITS + 1):
            if w < self.limit[n]:
                return n, ((w >> (MAX_CODE_BITS - n)) - self.base[n]) % SYMBOLS
        return None

    def registers(self):
        """(lane register, value) pairs that load this table."""
        pairs = [(LANE_ESCAPE, self.escape)]
        pairs += [(LANE_LIMIT1 + n - 1, self.limit[n]) for n in range(1, MAX_CODE_BITS + 1)]
        pairs += [(LANE_BASE1 + n - 1, self.base[n]) for n in range(1, MAX_CODE_BITS + 1)]
        pairs += [(LANE_SYMBOL0 + i, v) for i, v in enumerate(self.values)]
        return pairs

    def code_bits(self, index):
        n = self.lengths[index]
        return [(self.codes[index] >> (n - 1 - k)) & 1 for k in range(n)]

    def bad_code_bits(self):
        """Twelve bits that start no code of the table."""
        if self.complete:
            raise ValueError("a complete table has no bad code")
        return [1] * MAX_CODE_BITS


def bits_of(value, width):
    return [(value >> (width - 1 - k)) & 1 for k in range(width)]


class Block:
    """One channel block as sent: header fields, samples, and how each sample is coded."""

    def __init__(self, channel, samples, time=0, count=None, escapes=(), bad_code_at=None, junk_bits=16):
        self.channel = channel
        self.junk_bits = junk_bits
        self.samples = [s & SAMPLE_MASK for s in samples]
        self.time = time
        self.count = len(self.samples) if count is None else count
        self.escapes = set(escapes)
        self.bad_code_at = bad_code_at
        if self.count != len(self.samples) and self.count != 0:
            raise ValueError("a block with codes needs as many samples as its count")
        if bad_code_at is not None and not 0 <= bad_code_at < self.count:
            raise ValueError("the code not in the table must replace one of the samples")

    def header(self):
        return ((self.channel & 31) << 11) | ((self.count & 63) << 5) | (self.time & 31)


class Encoded:
    """Link words of one event with the facts the bench and the coverage count need."""

    def __init__(self):
        self.words = []
        self.code_starts = []      # code starts in each word
        self.payload = []          # word holds codes only
        self.carried = []          # word ends a code (1) or an escape (2) that starts in an earlier word
        self.escape_offsets = set()
        self.long_offsets = set()
        self.back_to_back_escapes = 0
        self.codes = []            # per block: (bit position in its payload, bits taken) of each code


def encode_event(table, event_number, blocks, declared=None, first_word=None):
    """Link words of one event. A sample is escaped when it is listed or its value is not in the table."""
    out = Encoded()
    count = len(blocks) if declared is None else declared
    header = first_word if first_word is not None else (EVENT_MARKER << 12) | count
    out.words += [header, event_number & 0xFFFF]
    out.code_starts += [0, 0]
    out.payload += [False, False]
    out.carried += [0, 0]
    for block in blocks:
        out.words.append(block.header())
        out.code_starts.append(0)
        out.payload.append(False)
        out.carried.append(0)
        bits = []
        starts = []
        escaped_codes = set()
        previous_escape = False
        zigzags = [zigzag(r) for r in residuals_of(block.samples)] if block.count else []
        for k, value in enumerate(zigzags):
            offset = len(bits) % 16
            starts.append(len(bits))
            if block.bad_code_at == k:
                bits += table.bad_code_bits()
                break
            index = table.index_of_value.get(value)
            if index is None or k in block.escapes:
                code = table.code_bits(table.escape)
                escaped_codes.add(k)
                out.escape_offsets.add(offset)
                if previous_escape:
                    out.back_to_back_escapes += 1
                bits += code + bits_of(value, 12)
                previous_escape = True
            else:
                code = table.code_bits(index)
                if len(code) == MAX_CODE_BITS:
                    out.long_offsets.add(offset)
                bits += code
                previous_escape = False
        if block.bad_code_at is not None:
            # the rest of the event is junk that the lane drops
            bits += [1] * block.junk_bits
        ends = starts[1:] + [len(bits)]
        out.codes.append([(start, end - start) for start, end in zip(starts, ends)])
        words = (len(bits) + 15) // 16
        bits += [0] * (16 * words - len(bits))
        carried = {w for start, end in zip(starts, ends) for w in range(start // 16 + 1, (end - 1) // 16 + 1)}
        escaped = {w for k, (start, end) in enumerate(zip(starts, ends)) if k in escaped_codes
                   for w in range(start // 16 + 1, (end - 1) // 16 + 1)}
        for w in range(words):
            value = 0
            for bit in bits[16 * w:16 * w + 16]:
                value = (value << 1) | bit
            out.words.append(value)
            out.code_starts.append(sum(1 for s in starts if s // 16 == w))
            out.payload.append(True)
            out.carried.append(2 if w in escaped else 1 if w in carried else 0)
        if block.bad_code_at is not None:
            dropped = out.words[len(out.words) - words + starts[-1] // 16 + 1:]
            if any(is_first_header(w) for w in dropped):
                raise ValueError("a dropped word looks like an event header")
            break
    return out


class Fragment:
    """One lane's part of one event as the lane stores it."""

    def __init__(self, event, declared):
        self.event = event
        self.declared = declared
        self.channels = {}
        self.error = False
        self.last_word = None      # link word number of the word that completes it


class BitReader:
    def __init__(self, words, word_index):
        self.words = words
        self.position = 16 * word_index

    def available(self):
        return 16 * len(self.words) - self.position

    def peek(self, width):
        value = 0
        for k in range(width):
            p = self.position + k
            bit = 0
            if p < 16 * len(self.words):
                bit = (self.words[p // 16] >> (15 - p % 16)) & 1
            value = (value << 1) | bit
        return value

    def word_after(self):
        return (self.position + 15) // 16


NEED_WORDS = object()


class LaneDecoder:
    """A lane's parser, decoders, predictor and scatter, at fragment level."""

    def __init__(self):
        self.words = []            # link words taken, in order
        self.numbers = []          # link word number of each
        self.position = 0          # first word not yet consumed
        self.current = None        # start of the event in progress
        self.table = None
        self.errors = 0
        self.enabled = False
        self.hunting = False       # dropping words after a code not in the table
        self.header_hunt = False   # hunting after a bad first header word
        self.latest = None         # number of the latest event begun
        self.dropped = None        # number after the last header that the hunt dropped
        self.echo = False          # the next word is the number word of the header just dropped
        self.fragments = deque()   # complete, not yet built or discarded

    def take(self, word, number):
        self.words.append(word)
        self.numbers.append(number)

    def mid_event(self):
        return self.current is not None

    def near(self, number):
        """A header found while hunting is taken only within HUNT_WINDOW events after the latest
        event or after the number of the last header that the hunt dropped. After a bad first header
        word a repeat of the latest number is taken too. The number word of a header just dropped is
        measured against the latest event alone. Before the first header since reset there is no
        latest event, so the hunt drops the first header it finds and measures the next ones against
        its number."""
        if self.latest is not None:
            distance = (number - self.latest) % 65536
            if distance <= HUNT_WINDOW and (distance or self.header_hunt):
                return True
        return (self.dropped is not None and not self.echo
                and 1 <= (number - self.dropped) % 65536 <= HUNT_WINDOW)

    def run(self):
        """Parse as far as the words taken allow; returns the fragments completed."""
        done = []
        while self.position < len(self.words):
            if self.current is None:
                word = self.words[self.position]
                if not is_first_header(word):
                    self.echo = False
                    if not self.hunting:
                        self.errors |= ERROR_HEADER
                        if not self.header_hunt:
                            self.header_hunt = True
                            self.dropped = None
                    self.position += 1
                    continue

                # a far header is dropped, and its number word is tried next; that word, if dropped
                # in turn, leaves the kept number as it is
                if self.hunting or self.header_hunt:
                    if self.position + 1 >= len(self.words):
                        break
                    number = self.words[self.position + 1]
                    if not self.near(number):
                        if not self.echo:
                            self.dropped = number
                        self.echo = not self.echo
                        self.position += 1
                        continue
                self.hunting = False
                self.header_hunt = False
                self.dropped = None
                self.echo = False
                if not self.enabled:
                    break
                self.current = self.position
            result = self._event(self.current)
            if result is NEED_WORDS:
                break
            fragment, next_position, errors, truncated = result
            self.errors |= errors
            self.position = next_position
            self.current = None
            self.latest = fragment.event
            self.hunting = truncated
            self.dropped = None
            fragment.last_word = self.numbers[next_position - 1]
            self.fragments.append(fragment)
            done.append(fragment)
        return done

    def _code(self, reader):
        """Length, symbol and zigzag value of the next code; None if not in the table."""
        w = reader.peek(MAX_CODE_BITS)
        decoded = self.table.decode(w) if self.table else None
        if decoded is None:
            return None
        length, index = decoded
        if length > reader.available():
            return NEED_WORDS
        if index == self.table.escape:
            if length + 12 > reader.available():
                return NEED_WORDS
            reader.position += length
            value = reader.peek(12)
            reader.position += 12
            return value
        reader.position += length
        return self.table.values[index] if index < len(self.table.values) else 0

    def _event(self, start):
        words = self.words
        if start + 1 >= len(words):
            return NEED_WORDS
        declared = words[start] & 0x3F
        fragment = Fragment(words[start + 1], declared)
        errors = 0
        p = start + 2
        for _ in range(declared):
            if p >= len(words):
                return NEED_WORDS
            header = words[p]
            p += 1
            channel = header >> 11
            count = (header >> 5) & 0x3F
            time = header & 0x1F
            if count == 0:
                errors |= ERROR_BLOCK
                fragment.error = True
                continue
            skip = False
            if count > MAX_SAMPLES or time + count > MAX_SAMPLES:
                errors |= ERROR_BLOCK
                skip = True
            elif channel in fragment.channels:
                errors |= ERROR_REPEAT
                skip = True
            if skip:
                fragment.error = True
            reader = BitReader(words, p)
            values = []
            for _ in range(count):
                value = self._code(reader)
                if value is NEED_WORDS:
                    return NEED_WORDS
                if value is None:
                    # the event ends in the word that holds the bad code
                    fragment.error = True
                    errors |= ERROR_CODE
                    return fragment, reader.position // 16 + 1, errors, True
                values.append(value)
            p = reader.word_after()
            if not skip:
                fragment.channels[channel] = (count, time, samples_of(values))
        if p > len(words):
            return NEED_WORDS
        return fragment, p, errors, False


class Lane:
    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.decoder = LaneDecoder()
        self.table = None

    @property
    def enabled(self):
        return self.decoder.enabled

    def active(self):
        d = self.decoder
        return d.enabled or bool(d.fragments) or d.mid_event()

    def idle(self):
        return not self.active()


class Builder:
    """The event builder and its DAQ words."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.last = None
        self.count = 0
        self.errors = 0

    def earliest(self, offers):
        if self.last is not None:
            return min(offers, key=lambda e: (e - self.last) % 65536)
        for e in offers:
            if all(o == e or later(o, e) for o in offers):
                return e
        raise ValueError("offers %s have no earliest" % offers)

    def run(self, lanes):
        """Build every event that the lanes allow; returns a list of events, each a list of (word, lane ends)."""
        built = []
        while True:
            active = [lane.active() for lane in lanes]
            if not any(active):
                break
            if any(active[i] and not lanes[i].decoder.fragments for i in range(4)):
                break
            if self.last is not None:
                stale = [i for i in range(4)
                         if active[i] and not later(lanes[i].decoder.fragments[0].event, self.last)]
                if stale:
                    for i in stale:
                        lanes[i].decoder.fragments.popleft()
                        self.errors |= 1 << i
                    continue
            offers = [lanes[i].decoder.fragments[0].event for i in range(4) if active[i]]
            event = self.earliest(offers)
            built.append(self.emit(lanes, active, event))
            self.last = event
            self.count += 1
        return built

    def emit(self, lanes, active, event):
        present = [active[i] and lanes[i].decoder.fragments[0].event == event for i in range(4)]
        active_mask = sum(1 << i for i in range(4) if active[i])
        present_mask = sum(1 << i for i in range(4) if present[i])
        words = [((DAQ_EVENT_HEADER << 60) | (active_mask << 20) | (present_mask << 16) | event, 0)]
        requirement = []
        for i in range(4):
            fragment = lanes[i].decoder.fragments[0] if active[i] else None
            requirement.append(fragment.last_word + 1 if fragment else 0)
            if present[i]:
                lanes[i].decoder.fragments.popleft()
                flags = FLAG_PRESENT | (FLAG_ERROR if fragment.error else 0)
                mask = sum(1 << c for c in fragment.channels)
                words.append(((DAQ_LANE_HEADER << 60) | (i << 56) | (flags << 52)
                              | (fragment.declared << 40) | mask, 0))
                for channel in sorted(fragment.channels):
                    count, time, samples = fragment.channels[channel]
                    words.append(((DAQ_CHANNEL_HEADER << 60) | (i << 56) | (channel << 48)
                                  | (count << 40) | (time << 32) | fragment.event, 0))
                    for k in range(0, count, 4):
                        data = 0
                        for j, sample in enumerate(samples[k:k + 4]):
                            data |= sample << (12 * j)
                        words.append(((DAQ_DATA << 60) | data, 0))
                last, ends = words[-1]
                words[-1] = (last, ends | (1 << i))
            else:
                flags = FLAG_LATE if active[i] else FLAG_INACTIVE
                words.append(((DAQ_LANE_HEADER << 60) | (i << 56) | (flags << 52), 0))
        total = len(words) + 1
        words.append(((DAQ_TRAILER << 60) | (total << 32) | event, 0))
        return {"event": event, "words": words, "requirement": requirement}
