# DMU reference model

import math

GAMMA_KNOTS = 17

COLORS = 3
LINE_COUNT = 2160
LINE_WIDTH = 3840
LINE_WORDS = 240
LINE_BEATS = 720
LATENCY = 48
BLANK_OPEN = 1024
COLUMN_LIMIT = 4095

NEUTRAL_MOBILITY = 128
NEUTRAL_OFFSET = 0

CTRL = 0x000
STATUS = 0x004
INFO = 0x008
POSITION = 0x00C
TAP_OFFSET = 0x200
RECIPROCAL_OFFSET = 0x280
THRESHOLD_OFFSET = 0x2C0

ENABLE = 1
TERMS_OFF = 2

DROP = 1
UNDERRUN = 2
OVERRUN = 4
REFUSED = 8

OKAY = 0
SLVERR = 2


def next_line(line):
    return 0 if line == LINE_COUNT - 1 else line + 1


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def table_base(color):
    return 0x400 * (color + 1)


# Lane arithmetic

def inverse_gamma(code, knots):
    width = 1024 // (len(knots) - 1)
    segment, fraction = divmod(code, width)
    low = knots[segment]
    high = knots[segment + 1]
    return low + (high - low) * fraction // width


def mobility_divide(current, mobility):
    return (current << 15) // (128 + mobility)


def square_root(quotient):
    return math.isqrt(quotient)


def threshold_sum(overdrive, vth, offset):
    voltage = overdrive + vth + 4 * signed_byte(offset)
    return min(max(voltage, 0), 8191)


def reciprocal(difference):
    shift = difference.bit_length() + 14
    mantissa = -(-(1 << (shift + 6)) // difference)
    return mantissa, shift


def reciprocals(taps):
    """Reciprocal table as software writes it. A segment that does not rise gets 0."""
    mantissas = []
    shifts = []
    for k in range(16):
        difference = taps[k + 1] - taps[k]
        mantissa, shift = reciprocal(difference) if difference >= 1 else (0, 0)
        mantissas.append(mantissa)
        shifts.append(shift)
    return mantissas, shifts


def voltage_to_code(voltage, taps, mantissas, shifts):
    if voltage < taps[0]:
        return 0
    if voltage >= taps[16]:
        return 1023
    segment = sum(1 for tap in taps[1:16] if tap <= voltage)
    excess = max(voltage - taps[segment], 0)
    shift = shifts[segment]
    rounding = 1 << (shift - 1) if shift else 0
    return min(64 * segment + ((excess * mantissas[segment] + rounding) >> shift), 1023)


class LaneTable:
    def __init__(self, knots, taps, mantissas, shifts, vth):
        self.knots = list(knots)
        self.taps = list(taps)
        self.mantissas = list(mantissas)
        self.shifts = list(shifts)
        self.vth = vth

    def complete(self):
        values = self.knots + self.taps + self.mantissas + self.shifts + [self.vth]
        return all(value is not None for value in values)

    def code(self, code, mobility, offset):
        current = inverse_gamma(code, self.knots)
        quotient = mobility_divide(current, mobility)
        assert 0 <= current < 1 << 16 and quotient < 1 << 24
        overdrive = square_root(quotient)
        voltage = threshold_sum(overdrive, self.vth, offset)
        return voltage_to_code(voltage, self.taps, self.mantissas, self.shifts)


def lane_output(code, bypass, mobility, offset, table):
    if bypass:
        return code
    return table.code(code, mobility, offset)


# Register file

def decode(address):
    address &= 0xFFC
    if address == CTRL:
        return ("ctrl",)
    if address == STATUS:
        return ("status",)
    if address == INFO:
        return ("info",)
    if address == POSITION:
        return ("position",)
    for color in range(COLORS):
        offset = address - table_base(color)
        if 0 <= offset < 4 * GAMMA_KNOTS:
            return ("knot", color, offset // 4)
        if TAP_OFFSET <= offset < TAP_OFFSET + 4 * 17:
            return ("tap", color, (offset - TAP_OFFSET) // 4)
        if RECIPROCAL_OFFSET <= offset < RECIPROCAL_OFFSET + 4 * 16:
            return ("reciprocal", color, (offset - RECIPROCAL_OFFSET) // 4)
        if offset == THRESHOLD_OFFSET:
            return ("threshold", color)
    return None


class Access:
    def __init__(self, write, address, data=0, strobe=0xF):
        self.write = write
        self.address = address
        self.data = data
        self.strobe = strobe


class Config:
    def __init__(self):
        self.ctrl = None
        self.status = None
        self.tables = [LaneTable([None] * GAMMA_KNOTS, [None] * 17, [None] * 16, [None] * 16, None)
                       for _ in range(COLORS)]

    def reset(self):
        self.ctrl = 0
        self.status = 0

    def read(self, field):
        kind = field[0]
        if kind == "ctrl":
            return self.ctrl
        if kind == "status":
            return self.status
        if kind == "info":
            return GAMMA_KNOTS
        table = self.tables[field[1]]
        if kind == "knot":
            return table.knots[field[2]]
        if kind == "tap":
            return table.taps[field[2]]
        if kind == "reciprocal":
            mantissa = table.mantissas[field[2]]
            shift = table.shifts[field[2]]
            if mantissa is None or shift is None:
                return None
            return mantissa | shift << 24
        return table.vth

    def write_table(self, field, data):
        kind = field[0]
        if kind == "ctrl":
            self.ctrl = data & (ENABLE | TERMS_OFF)
            return
        color = field[1]
        old = self.tables[color]
        table = LaneTable(old.knots, old.taps, old.mantissas, old.shifts, old.vth)
        if kind == "knot":
            table.knots[field[2]] = data & 0xFFFF
        elif kind == "tap":
            table.taps[field[2]] = data & 0x1FFF
        elif kind == "reciprocal":
            table.mantissas[field[2]] = data & 0x3FFFFF
            table.shifts[field[2]] = data >> 24 & 0x1F
        else:
            table.vth = data & 0x1FFF
        self.tables[color] = table


# Cycle model

class ResetSequence:
    def __init__(self):
        self.first = None
        self.second = None
        self.chain = [None] * 5

    def logic_reset(self):
        return self.chain[2]

    def blocking(self):
        if any(stage is True for stage in self.chain):
            return True
        if all(stage is False for stage in self.chain):
            return False
        return None

    def step(self, rst_n):
        entry = None if self.second is None else not self.second
        self.chain = [entry] + self.chain[:4]
        self.second = self.first
        self.first = bool(rst_n)


class Pixel:
    def __init__(self, valid, de, hsync, vsync, codes):
        self.valid = valid
        self.de = de
        self.hsync = hsync
        self.vsync = vsync
        self.codes = tuple(codes)


class Output:
    """One output slot: None in a field means the specification leaves it open here."""

    def __init__(self, valid, de, codes):
        self.valid = valid
        self.de = de
        self.codes = codes


class PendingPixel:
    def __init__(self, pixel, bypass, tables, column):
        self.pixel = pixel
        self.bypass = bypass
        self.tables = tables
        self.column = column
        self.output = None


class Tracker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.synced = False
        self.restart = False
        self.disp = LINE_COUNT - 1
        self.fill = 0
        self.column = 0
        self.column_of_pixel = 0
        self.terms = False
        self.de_prev = False
        self.vsync_prev = False
        self.blank_count = 0
        self.vblank = False


class Bank:
    def __init__(self):
        self.line = 0
        self.complete = False


class Dmu:
    """Cycle model of the block, one clk edge a step."""

    def __init__(self):
        self.edge = 0
        self.resets = ResetSequence()
        self.known = False
        self.input_register = None
        self.tracker = Tracker()
        self.config = Config()
        self.hold = None
        self.count = 0
        self.banks = [Bank(), Bank()]
        self.ready = None
        self.memory = [[[None] * 256 for _ in range(2)] for _ in range(COLORS)]
        self.word = [None] * COLORS
        self.macro_writes = {}
        self.macro_reads = {}
        self.word_loads = {}
        self.lookups = {}
        self.outputs = {}
        self.events = []

    # Register view

    def position(self):
        tracker = self.tracker
        return tracker.disp | tracker.fill << 12 | int(tracker.synced) << 24 | int(tracker.vblank) << 25

    def window_open(self):
        pixel = self.input_register
        busy = pixel is not None and pixel.valid and pixel.de
        return self.tracker.vblank and not busy

    def evaluate(self, access):
        """Response, read data and refusal of an access acted on at the next edge, or None before reset."""
        blocking = self.resets.blocking()
        if blocking is None or not self.known:
            return None
        if blocking:
            return SLVERR, 0, False
        field = decode(access.address)
        if not access.write:
            if field is None:
                return SLVERR, 0, False
            if field[0] == "position":
                return OKAY, self.position(), False
            return OKAY, self.config.read(field), False
        if access.strobe != 0xF or field is None or field[0] in ("info", "position"):
            return SLVERR, 0, False
        if field[0] == "status":
            return OKAY, 0, False
        if self.window_open():
            return OKAY, 0, False
        return SLVERR, 0, True

    # One edge

    def step(self, pixel, rst_n, beat=None, accesses=()):
        """Advance one clk edge. pixel is sampled at this edge, beat is (valid, last, line, data)."""
        self.edge += 1
        edge = self.edge
        reset = self.resets.logic_reset()
        config = self.config
        tracker = self.tracker
        flags = 0

        # Select terms for pixels handled four edges ago
        for pending in self.lookups.pop(edge, []):
            self.resolve(pending, [self.word[color] for color in range(COLORS)])

        # Load word registers after a macro read
        loads = self.word_loads.pop(edge, None)
        if loads is not None:
            self.word = loads

        # Perform macro reads and writes
        reads = self.macro_reads.pop(edge, None)
        writes = self.macro_writes.pop(edge, [])
        if reads is not None:
            bank, address = reads
            for color, write_bank, _, _ in writes:
                if write_bank == bank:
                    raise AssertionError(f"edge {edge}: read and write meet on bank {bank} of color {color}")
            self.word_loads[edge + 1] = [self.memory[color][bank][address] for color in range(COLORS)]
        for color, bank, address, data in writes:
            self.memory[color][bank][address] = data

        # Judge register accesses before the edge
        answers = [self.evaluate(access) for access in accesses]

        # Handle the pixel in the input register
        pixel_in = self.input_register
        pending = None
        if pixel_in is not None:
            ctrl = config.ctrl
            bypass = None if ctrl is None or not self.known else not (ctrl & ENABLE)
            pending = PendingPixel(pixel_in, bypass, [config.tables[color] for color in range(COLORS)], None)
        old_fill = tracker.fill
        new_fill = old_fill
        read_request = None
        if reset:
            # Handle the pixel at a reset edge with the state before it
            # Its bypass bit, line decision and read request stand, and the reset then drops the tracker
            # state and the flags that the pixel would have set.
            if self.known and pixel_in is not None and pixel_in.valid:
                _, read_request, _, use_terms = self.track(pixel_in)
                pending.column = tracker.column_of_pixel if use_terms else None
            self.reset_fill_port()
        elif self.known and pixel_in is not None and pixel_in.valid:
            new_fill, read_request, pixel_flags, use_terms = self.track(pixel_in)
            flags |= pixel_flags
            pending.column = tracker.column_of_pixel if use_terms else None

        # Handle the held beat
        if not reset and self.known:
            flags |= self.handle_beat(old_fill, new_fill, edge, beat)

        # Apply register accesses
        for access, answer in zip(accesses, answers):
            if answer is None or reset:
                continue
            response, _, refused = answer
            if refused:
                flags |= REFUSED
            if response != OKAY or not access.write:
                continue
            field = decode(access.address)
            if field[0] == "status":
                config.status &= ~access.data & 0xF
            else:
                config.write_table(field, access.data)

        # Schedule the pixel's terms and output
        if pending is not None:
            if pending.column is not None:
                self.lookups.setdefault(edge + 4, []).append(pending)
            else:
                self.resolve(pending, None)
            self.outputs[edge + 46] = pending
        if read_request is not None:
            self.macro_reads[edge + 2] = read_request

        # Update flags and resets
        if reset:
            config.reset()
            tracker.reset()
            self.known = True
        elif self.known:
            config.status |= flags
            if flags:
                self.events.append((edge, flags))
        self.resets.step(rst_n)
        self.input_register = pixel
        blocking = self.resets.blocking()
        if blocking:
            self.ready = False
        elif blocking is None or not self.known:
            self.ready = None
        else:
            self.ready = self.hold is None
        return self.output(edge), answers

    def reset_fill_port(self):
        self.hold = None
        self.count = 0
        for bank in self.banks:
            bank.line = 0
            bank.complete = False

    def track(self, pixel):
        tracker = self.tracker
        config = self.config
        flags = 0
        frame_start = pixel.vsync and not tracker.vsync_prev
        line_start = pixel.de and not tracker.de_prev
        line_end = not pixel.de and tracker.de_prev
        if frame_start:
            tracker.synced = True
            tracker.restart = True
        fill = tracker.fill
        if line_start:
            tracker.disp = 0 if tracker.restart else next_line(tracker.disp)
            tracker.restart = False
            bank = self.banks[tracker.disp % 2]
            held = bank.line == tracker.disp and bank.complete
            wanted = tracker.synced and config.ctrl & ENABLE and not config.ctrl & TERMS_OFF
            tracker.terms = bool(wanted and held)
            if wanted and not held:
                flags |= UNDERRUN
            if tracker.synced:
                fill = next_line(tracker.disp)
            tracker.column = 0
        elif line_end and tracker.synced:
            fill = next_line(next_line(tracker.disp))
        read_request = None
        use_terms = False
        if pixel.de:
            column = tracker.column
            tracker.column_of_pixel = column
            tracker.column = min(column + 1, COLUMN_LIMIT)
            if tracker.terms:
                if column >= LINE_WIDTH:
                    flags |= OVERRUN
                else:
                    use_terms = True
                    if column % 16 == 0:
                        read_request = (tracker.disp % 2, column >> 4)
            tracker.blank_count = 0
            tracker.vblank = False
        else:
            tracker.blank_count = min(tracker.blank_count + 1, BLANK_OPEN)
            tracker.vblank = tracker.blank_count == BLANK_OPEN
        tracker.de_prev = pixel.de
        tracker.vsync_prev = pixel.vsync
        tracker.fill = fill
        return fill, read_request, flags, use_terms

    def handle_beat(self, old_fill, new_fill, edge, beat):
        flags = 0
        completed = None
        held = self.hold
        if held is not None:
            _, last, line, data = held
            if line == old_fill:
                if self.count < LINE_BEATS and bool(last) == (self.count == LINE_BEATS - 1):
                    color, address = divmod(self.count, LINE_WORDS)
                    bank = old_fill % 2
                    self.macro_writes.setdefault(edge + 2, []).append((color, bank, address, data))
                    if self.count == LINE_BEATS - 1:
                        completed = bank
                    self.count += 1
                else:
                    flags |= DROP
                    self.count = LINE_BEATS
                self.hold = None
            elif line == next_line(old_fill):
                pass
            else:
                flags |= DROP
                self.hold = None
        if completed is not None:
            self.banks[completed].line = old_fill
            self.banks[completed].complete = True
        if new_fill != old_fill:
            self.count = 0
            bank = self.banks[new_fill % 2]
            bank.line = new_fill
            bank.complete = False
        if beat is not None and beat[0] and self.ready:
            assert self.hold is None
            self.hold = beat
        return flags

    def resolve(self, pending, words):
        pixel = pending.pixel
        active = pixel.valid and pixel.de
        if not active:
            codes = (0, 0, 0)
        elif pending.bypass is None:
            codes = None
        elif pending.bypass:
            codes = pixel.codes
        else:
            codes = []
            for color in range(COLORS):
                if words is None:
                    mobility, offset = NEUTRAL_MOBILITY, NEUTRAL_OFFSET
                else:
                    word = words[color]
                    if word is None:
                        raise AssertionError(f"pixel at column {pending.column} reads an unwritten word")
                    term = word >> 16 * (pending.column % 16) & 0xFFFF
                    mobility, offset = term & 0xFF, term >> 8
                table = pending.tables[color]
                if not table.complete():
                    raise AssertionError("a corrected pixel uses a table entry that was never written")
                codes.append(table.code(pixel.codes[color], mobility, offset))
            codes = tuple(codes)
        pending.output = Output(bool(pixel.valid), bool(active), codes)

    def output(self, edge):
        pending = self.outputs.pop(edge, None)
        if pending is None:
            return Output(None, None, None)
        if pending.output is None:
            raise AssertionError(f"edge {edge}: output before its terms were selected")
        return pending.output
