# Golden vector generator

import argparse
import pathlib
import random
import sys
import time

import dmu_model as dm

COMMAND = "python3 model/make_cases.py"
ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# The model applies an access this many edges after its issue. The AXI latency is not specified, so every
# outcome is also judged at each edge up to its deadline, and the bench accepts any outcome of that span.
ACT_DELAY = 8
DEADLINE = 256
RESET_DEADLINE = 48
SPACING = 24
RESET_CYCLES = 64
# The pixel handled at the first logic reset edge is this many stream entries after rst_n first goes low.
RESET_LAG = 4
AXI_RESET_CYCLES = 16
# An AXI reset that meets a waiting response falls in the last even cycle up to this many cycles after the
# access is issued, and lasts 10 axi_clk cycles.
HELD_WAIT = 48
HELD_RESET_CYCLES = 20
BLANKS_TO_OPEN = dm.BLANK_OPEN + 2
PAYLOADS = 2048
CRAFTED = 24
BOUNDARY_CURRENT = 2099
BOUNDARY_MOBILITY = 107
K = dm.GAMMA_KNOTS

NO_LINK = 0
LINK_OR = 1
LINK_SELECT = 2
LINK_EITHER = 3


class Transaction:
    def __init__(self, cycle, write, address, data=0, strobe=0xF, ambiguous=None, deadline=DEADLINE,
                 address_delay=0, data_delay=0, response_delay=0, may_drop=False, held=False, after=None):
        self.cycle = cycle
        self.write = write
        self.address = address
        self.data = data
        self.strobe = strobe
        self.ambiguous = ambiguous
        self.deadline = deadline
        self.address_delay = address_delay
        self.data_delay = data_delay
        self.response_delay = response_delay
        self.may_drop = may_drop
        self.held = held
        self.after = after
        self.act = cycle + ACT_DELAY if after is None else after.act + 1
        self.answers = []
        self.segments = []
        self.ordered = after is not None
        self.mode = NO_LINK
        self.link = 0
        self.link_value = 0

    def access(self):
        return dm.Access(self.write, self.address, self.data, self.strobe)

    def window(self):
        first = self.cycle + 1
        if self.after is not None:
            first = self.after.act + 1
        return first, self.cycle + self.deadline


class Beat:
    def __init__(self, earliest, line, last, payload):
        self.earliest = earliest
        self.line = line
        self.last = last
        self.payload = payload


class Run:
    def __init__(self, name, seed, payloads):
        self.name = name
        self.random = random.Random(seed)
        self.payloads = payloads
        self.pixels = []
        self.core_resets = []
        self.axi_resets = []
        self.sense_bursts = []
        self.measures = []
        self.beats = []
        self.transactions = []
        self.figures = False

    @property
    def now(self):
        return len(self.pixels)

    # Pixel stream

    def blank(self, count, vsync=False, hsync=False):
        for _ in range(count):
            self.pixels.append(dm.Pixel(True, False, hsync, vsync, (0, 0, 0)))

    def empty(self, count):
        for _ in range(count):
            codes = [self.random.randrange(1024) for _ in range(3)]
            flags = self.random.randrange(8)
            self.pixels.append(dm.Pixel(False, bool(flags & 1), bool(flags & 2), bool(flags & 4), codes))

    def active(self, codes, vsync=False):
        for pixel_codes in codes:
            self.pixels.append(dm.Pixel(True, True, False, vsync, pixel_codes))

    def line(self, width, blank, image, row, gaps=0.0, hsync=44):
        start = self.now
        for column in range(width):
            while gaps and self.random.random() < gaps:
                self.empty(1)
            self.active([image(column, row)])
        end = self.now
        self.blank(min(hsync, blank), hsync=True)
        self.blank(blank - min(hsync, blank))
        return start, end

    def vertical_sync(self, count=8):
        self.blank(count, vsync=True)

    # Other inputs

    def core_reset(self, start, length=RESET_CYCLES):
        self.core_resets.append((start, length))

    def axi_reset(self, start, length=AXI_RESET_CYCLES):
        self.axi_resets.append((start, length))

    def sense(self, start, length):
        self.sense_bursts.append((start, length))

    def measure(self, start, end):
        self.measures.append((start, end))
        self.figures = True

    def fill(self, line, earliest, count=dm.LINE_BEATS, last_at=dm.LINE_BEATS - 1, base=None, first=0, crafted=0,
             palette=range(CRAFTED)):
        if base is None:
            base = self.random.randrange(PAYLOADS)
        for beat in range(first, count):
            payload = CRAFTED + (base + beat) % (PAYLOADS - CRAFTED)
            if crafted and beat % crafted == 0:
                payload = palette[(base + beat // crafted) % len(palette)]
            self.beats.append(Beat(earliest, line, beat == last_at, payload))

    def beat(self, earliest, line, last=False, payload=None):
        if payload is None:
            payload = self.random.randrange(PAYLOADS)
        self.beats.append(Beat(earliest, line, last, payload))

    def write(self, cycle, address, data, **options):
        transaction = Transaction(cycle, True, address, data, **options)
        self.transactions.append(transaction)
        return transaction

    def read(self, cycle, address, **options):
        transaction = Transaction(cycle, False, address, **options)
        self.transactions.append(transaction)
        return transaction

    def load(self, cycle, writes, spacing=SPACING):
        for address, data in writes:
            self.write(cycle, address, data)
            cycle += spacing
        return cycle

    def check_back(self, cycle, addresses, spacing=SPACING):
        for address in addresses:
            self.read(cycle, address)
            cycle += spacing
        return cycle


# Tables

def panel_tables(shift=0):
    drive = [52000, 65535, 60000]
    vth = [1450, 1520, 1600]
    tables = []
    for color in range(dm.COLORS):
        knots = [round(drive[color] * (i / (K - 1)) ** 2.2) for i in range(K)]
        taps = [round(1300 + 4300 * (i / 16) ** 1.15) + 20 * color + shift for i in range(17)]
        mantissas, shifts = dm.reciprocals(taps)
        tables.append(dm.LaneTable(knots, taps, mantissas, shifts, vth[color] + shift))
    return tables


def table_writes(color, table, noise=None):
    base = dm.table_base(color)
    writes = []
    for index, knot in enumerate(table.knots):
        writes.append((base + 4 * index, knot))
    for index, tap in enumerate(table.taps):
        writes.append((base + dm.TAP_OFFSET + 4 * index, tap))
    for index in range(16):
        writes.append((base + dm.RECIPROCAL_OFFSET + 4 * index, table.mantissas[index] | table.shifts[index] << 24))
    writes.append((base + dm.THRESHOLD_OFFSET, table.vth))
    if noise is None:
        return writes
    return [(address, data | noise_bits(noise, address)) for address, data in writes]


def noise_bits(generator, address):
    field = dm.decode(address)
    unused = {"knot": 0xFFFF0000, "tap": 0xFFFFE000, "reciprocal": 0xE0C00000, "threshold": 0xFFFFE000}
    return generator.getrandbits(32) & unused[field[0]]


def all_table_writes(tables, noise=None):
    writes = []
    for color, table in enumerate(tables):
        writes += table_writes(color, table, noise)
    return writes


def table_addresses():
    addresses = []
    for color in range(dm.COLORS):
        base = dm.table_base(color)
        addresses += [base + 4 * i for i in range(K)]
        addresses += [base + dm.TAP_OFFSET + 4 * i for i in range(17)]
        addresses += [base + dm.RECIPROCAL_OFFSET + 4 * i for i in range(16)]
        addresses.append(base + dm.THRESHOLD_OFFSET)
    return addresses


def make_payloads():
    generator = random.Random(2024)
    crafted = []
    for mobility, offset in [(0, 0x80), (255, 0x7F), (128, 0), (0, 0x7F), (255, 0x80), (1, 0xFF), (254, 0x01),
                             (127, 0x81)]:
        term = offset << 8 | mobility
        crafted.append(sum(term << 16 * j for j in range(16)))
    while len(crafted) < 16:
        terms = [generator.choice([0x8000, 0x7FFF, 0x80FF, 0x7F00, 0x0080]) for _ in range(16)]
        crafted.append(sum(term << 16 * j for j, term in enumerate(terms)))
    while len(crafted) < CRAFTED - 1:
        terms = [(generator.choice([0xFF, 0x00, 0x01]) << 8) | generator.randrange(256) for _ in range(16)]
        crafted.append(sum(term << 16 * j for j, term in enumerate(terms)))
    crafted.append(sum(BOUNDARY_MOBILITY << 16 * j for j in range(16)))
    return crafted + [generator.getrandbits(256) for _ in range(PAYLOADS - CRAFTED)]


# Images

def gradient(generator):
    def image(column, row):
        noise = generator.randrange(16)
        red = (column // 4 + 3 * row + noise) & 1023
        green = (column // 4 + 512 + 5 * row + noise) & 1023
        blue = (1023 - column // 4 + 7 * row + noise) & 1023
        return red, green, blue
    return image


def noise_image(generator, extremes=0.1):
    def code():
        if generator.random() < extremes:
            return generator.choice([0, 1, 1022, 1023, 512])
        return generator.randrange(1024)

    def image(column, row):
        return code(), code(), code()
    return image


# Simulation

def simulate(run):
    started = time.time()
    cycles = run.now

    # Expand the resets, sense bursts and measured span per cycle
    reset = [True] * cycles
    for start, length in run.core_resets:
        for cycle in range(start, min(start + length, cycles)):
            reset[cycle] = False
    axi_reset = [True] * cycles
    for start, length in run.axi_resets:
        for cycle in range(start, min(start + length, cycles)):
            axi_reset[cycle] = False

    # Refuse an axi_rst_n change in an odd cycle
    # axi_rst_n is synchronous to axi_clk, whose edges fall on even clk edges, so it may change only in an
    # even cycle. The bench holds it low ahead of edge 0.
    for cycle in range(1, cycles, 2):
        if axi_reset[cycle] != axi_reset[cycle - 1]:
            raise AssertionError(f"{run.name}: axi_rst_n changes in odd cycle {cycle}")

    sense = [False] * cycles
    for start, length in run.sense_bursts:
        for cycle in range(start, min(start + length, cycles)):
            sense[cycle] = True
    measure = [False] * cycles
    for start, end in run.measures:
        for cycle in range(start, min(end, cycles)):
            measure[cycle] = True

    # Schedule the accesses and the edges at which each is judged
    transactions = sorted(run.transactions, key=lambda item: item.cycle)
    for index, transaction in enumerate(transactions):
        transaction.index = index
    acts = {}
    for transaction in transactions:
        if transaction.ambiguous is None:
            acts.setdefault(transaction.act, []).append(transaction)
    watching = {}
    for transaction in transactions:
        first, last = transaction.window()
        for edge in range(first, last + 1):
            watching.setdefault(edge, []).append(transaction)

    # Step the model once a cycle, presenting beats as the bench does
    model = dm.Dmu()
    expected = [(dm.Output(None, None, None), None)] * cycles
    presenting = None
    next_beat = 0
    beats = run.beats
    reset_edges = []
    for cycle in range(cycles):
        edge = cycle + 1
        if presenting is None and next_beat < len(beats) and cycle >= beats[next_beat].earliest:
            presenting = next_beat
        beat = None
        if presenting is not None:
            item = beats[presenting]
            beat = (True, item.last, item.line, run.payloads[item.payload])
            if model.ready is None:
                raise AssertionError(f"{run.name}: beat {presenting} presented at cycle {cycle} before reset has acted")
        for transaction in watching.pop(edge, []):
            transaction.answers.append((edge, model.evaluate(transaction.access())))
            if transaction.ambiguous == "edge" and edge == transaction.act:
                field = dm.decode(transaction.address)
                if model.config.read(field) != masked(field, transaction.data):
                    raise AssertionError(f"{run.name}: write at cycle {transaction.cycle} must repeat the value held")
        if model.resets.logic_reset():
            reset_edges.append(edge)
        ready_before = model.ready
        acting = acts.pop(edge, [])
        output, answers = model.step(run.pixels[cycle], reset[cycle], beat, [item.access() for item in acting])
        for transaction, answer in zip(acting, answers):
            transaction.applied = answer
        if edge < cycles:
            expected[edge] = (output, model.ready)
        if presenting is not None and ready_before:
            presenting = None
            next_beat += 1
    if next_beat < len(beats):
        raise AssertionError(f"{run.name}: only {next_beat} of {len(beats)} beats were taken")

    resolve_transactions(run, transactions, model.events, reset_edges)
    print(f"  {run.name}: {cycles} cycles, {len(beats)} beats, {len(transactions)} accesses, "
          f"model {time.time() - started:.1f} s")
    return dict(reset=reset, axi_reset=axi_reset, sense=sense, measure=measure, expected=expected,
                transactions=transactions)


def resolve_transactions(run, transactions, events, reset_edges):
    """Turn each access's judged edges into allowed outcomes, and link reads to earlier open outcomes."""
    conditional = {}
    refused_link = None
    for transaction in sorted(transactions, key=lambda item: item.act):
        first, last = transaction.window()
        for edge, answer in transaction.answers:
            if answer is None:
                raise AssertionError(f"{run.name}: access at cycle {transaction.cycle} can meet the core before reset")
        if transaction.ordered:
            answers = [answer for edge, answer in transaction.answers if edge == transaction.act]
            segments = [(transaction.act, transaction.act, answers[0][0], answers[0][1])]
        else:
            segments = []
            for edge, (response, data, _) in transaction.answers:
                if segments and segments[-1][2:] == (response, data):
                    segments[-1] = (segments[-1][0], edge, response, data)
                else:
                    segments.append((edge, edge, response, data))
        transaction.segments = segments
        responses = {segment[2] for segment in segments}
        refusals = {answer[2] for _, answer in transaction.answers}
        address = transaction.address & 0xFFC
        field = dm.decode(address)
        if transaction.write:
            if transaction.ambiguous is None and len(responses) > 1:
                raise AssertionError(f"{run.name}: write at cycle {transaction.cycle} to {address:#x} "
                                     f"has an open outcome {sorted(responses)}")
            if transaction.ambiguous is None and transaction.applied[0] not in responses:
                raise AssertionError(f"{run.name}: write at cycle {transaction.cycle} applied differently")
            if field and field[0] == "status" and transaction.strobe == 0xF:
                for edge, flags in events:
                    if first - 2 <= edge <= last + 2 and flags & transaction.data:
                        raise AssertionError(f"{run.name}: status clear at cycle {transaction.cycle} "
                                             f"meets flags {flags} at edge {edge}")
                if transaction.data & dm.REFUSED:
                    refused_link = None
            if transaction.ambiguous == "edge" and True in refusals:
                refused_link = transaction
            if transaction.ambiguous == "reset":
                conditional[address] = (transaction, transaction.data)
            elif transaction.ambiguous is None and dm.OKAY in responses and field and field[0] != "status":
                conditional.pop(address, None)
            continue
        if address in conditional and field is not None:
            source, value = conditional[address]
            value = masked(field, value)
            transaction.link = source.index
            transaction.link_value = value
            transaction.mode = LINK_EITHER if source.may_drop else LINK_SELECT
        if field and field[0] == "status" and refused_link is not None:
            cleared = any(refused_link.act < edge <= first for edge in reset_edges)
            if cleared:
                refused_link = None
            elif not all(segment[3] & dm.REFUSED for segment in segments if segment[2] == dm.OKAY):
                transaction.mode = LINK_OR
                transaction.link = refused_link.index
                transaction.link_value = dm.REFUSED


def masked(field, value):
    widths = {"knot": 0xFFFF, "tap": 0x1FFF, "reciprocal": 0x1F3FFFFF, "threshold": 0x1FFF, "ctrl": 0x3}
    return value & widths.get(field[0], 0xFFFFFFFF)


# Output files

def header():
    return f"// generated by {COMMAND}\n"


def write_run(run, result):
    name = run.name

    # Write the per-cycle stream and expectations
    expected = result["expected"]
    lines = [header()]
    for cycle, pixel in enumerate(run.pixels):
        output, ready = expected[cycle]
        word = int(pixel.valid) | int(pixel.de) << 1 | int(pixel.hsync) << 2 | int(pixel.vsync) << 3
        word |= pixel.codes[0] << 4 | pixel.codes[1] << 14 | pixel.codes[2] << 24
        word |= int(result["reset"][cycle]) << 34 | int(result["axi_reset"][cycle]) << 35
        if output.valid is not None:
            word |= int(output.valid) << 36 | int(output.de) << 37 | 1 << 69
        if output.codes is not None:
            word |= output.codes[0] << 38 | output.codes[1] << 48 | output.codes[2] << 58 | 1 << 70
        if ready is not None:
            word |= int(ready) << 68 | 1 << 71
        word |= int(result["measure"][cycle]) << 72 | int(result["sense"][cycle]) << 73
        lines.append(f"{word:020x}\n")
    (CASES / f"{name}.cycles.hex").write_text("".join(lines))

    # Write the beats, accesses and allowed outcomes
    lines = [header()]
    for beat in run.beats:
        assert beat.earliest < 1 << 20 and beat.line < 1 << 12 and beat.payload < PAYLOADS
        word = beat.earliest | beat.line << 20 | int(beat.last) << 32 | beat.payload << 36
        lines.append(f"{word:012x}\n")
    (CASES / f"{name}.beats.hex").write_text("".join(lines))

    lines = [header()]
    alternatives = [header()]
    count = 0
    for transaction in result["transactions"]:
        assert transaction.cycle < 1 << 20 and transaction.deadline < 1 << 12 and len(transaction.segments) < 256
        assert 0 <= transaction.data < 1 << 32 and 0 <= transaction.link_value < 1 << 32
        word = transaction.cycle | transaction.deadline << 20 | int(transaction.write) << 32
        word |= int(transaction.ordered) << 33 | int(transaction.may_drop) << 34 | transaction.mode << 35
        word |= int(transaction.held) << 37
        word |= transaction.address << 40 | transaction.strobe << 52 | transaction.data << 56
        word |= transaction.address_delay << 88 | transaction.data_delay << 92 | transaction.response_delay << 96
        word |= count << 104 | len(transaction.segments) << 120 | transaction.link << 128
        word |= transaction.link_value << 144
        lines.append(f"{word:044x}\n")
        for first, last, response, data in transaction.segments:
            alternatives.append(f"{first | last << 20 | response << 40 | data << 42:019x}\n")
        count += len(transaction.segments)
    (CASES / f"{name}.axi.hex").write_text("".join(lines))
    (CASES / f"{name}.alternatives.hex").write_text("".join(alternatives))

    assert run.now < 1 << 17 and count < 1 << 13 and len(result["transactions"]) < 1 << 11
    info = [run.now, len(run.beats), len(result["transactions"]), count, int(run.figures)]
    (CASES / f"{name}.info.hex").write_text(header() + "".join(f"{value:08x}\n" for value in info))


def write_payloads(payloads):
    lines = [header()] + [f"{payload:064x}\n" for payload in payloads]
    (CASES / "payloads.hex").write_text("".join(lines))


# Common steps

def prologue(run, tables, ctrl=dm.ENABLE, fill_first=True, noise=None):
    """Reset both domains, load every table entry in the first vertical blanking and fill line 0."""
    start_resets(run)
    run.read(100, dm.INFO)
    run.read(110, dm.POSITION)
    if fill_first:
        run.fill(0, 100)
    cycle = run.load(1200, all_table_writes(tables, noise))
    run.write(cycle, dm.CTRL, ctrl)
    cycle += SPACING
    run.blank(cycle + DEADLINE - run.now)
    run.vertical_sync()
    run.blank(100)


def start_resets(run):
    """Hold both resets from power-up for exactly their minimum length."""
    # The bench also drives both resets low ahead of edge 0, so the core reset's entry is one cycle shorter.
    # axi_rst_n rises in cycle 14, right after edge 14, so edges 0 to 14 sample it low.
    run.core_reset(0, RESET_CYCLES - 1)
    run.axi_reset(0, AXI_RESET_CYCLES - 2)


def finish(run, tail=64):
    last = max((item.cycle + item.deadline for item in run.transactions), default=0)
    run.blank(max(last + tail - run.now, tail))


def window_edge(blank_start):
    """First edge at which the core takes a table write, for a blank stretch from cycle blank_start."""
    return blank_start + BLANKS_TO_OPEN


# Runs

def workload(payloads):
    run = Run("workload", 1, payloads)
    prologue(run, panel_tables())
    image = gradient(run.random)
    first = run.now
    for row in range(6):
        start = run.now
        run.fill(row + 1, start)
        run.sense(start + 600, 256)
        run.line(dm.LINE_WIDTH, 560, image, row)
    end = run.now
    run.measure(first + dm.LATENCY, end + dm.LATENCY)
    run.blank(400)
    run.read(end + 100, dm.STATUS)
    run.read(end + 130, dm.POSITION)
    finish(run)
    return run


def fill_cases(payloads):
    run = Run("fill", 2, payloads)
    prologue(run, panel_tables(shift=40))
    image = noise_image(run.random)
    ends = {}

    def row(number, width=600, blank=1000):
        start, end = run.line(width, blank, image, number)
        ends[number] = end
        run.read(end + 900, dm.STATUS)
        return start, end

    # Fill from blanking, late, short and misplaced
    start, _ = row(0, width=1500)
    run.fill(1, start - 200)
    run.fill(1, ends[0])
    row(1)
    run.fill(2, ends[1])
    row(2)
    run.fill(4, ends[2])
    row(3)
    run.fill(5, ends[3], count=700, last_at=None)
    run.fill(6, ends[3] + 1400)
    row(4)
    row(5)
    run.fill(7, ends[5], last_at=500)
    row(6)
    run.fill(8, ends[6], last_at=None)
    row(7)
    run.beat(ends[7], 2000)
    run.fill(9, ends[7] + 2)
    row(8)
    run.fill(10, ends[8])
    row(9)
    run.fill(11, ends[9])
    row(10)
    run.fill(12, ends[10])
    row(11)
    run.write(ends[11] + 960, dm.STATUS, 0xF)

    # Complete a bank as the frame restarts
    # Beat 719 of line 13 lands at the edge where the fill line jumps to 1, in the same bank, so line 1 must
    # underrun.
    run.blank(1200)
    run.vertical_sync()
    run.blank(200)
    frame = run.now
    run.fill(13, ends[11] + 100, count=719)
    run.fill(13, frame, first=719)
    run.read(frame - 100, dm.POSITION)
    run.read(frame + 300, dm.POSITION)
    row(0)
    row(1)
    run.fill(3, ends[1])
    row(2)
    row(3)
    run.fill(5, ends[3] + 1200, count=200, last_at=None)
    row(4)
    run.fill(6, ends[4])
    row(5)
    row(6)
    finish(run)
    return run


def edge_cases(payloads):
    run = Run("edges", 3, payloads)
    prologue(run, panel_tables(shift=-30))
    image = noise_image(run.random)
    ends = []
    start, end = run.line(1496, 8, image, 0)
    ends.append(end)
    run.fill(1, start - 100)
    # End the sweep with a one-cycle blank, where the next line start reads the bank one edge after beat 719
    # completes it, the closest that a write and a read of one bank can come at the macro
    offsets = [-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 0, -1, 0]
    blanks = [2, 8] * 6 + [2, 1]
    for number, (offset, blank) in enumerate(zip(offsets, blanks), 1):
        run.fill(number + 1, ends[-1], count=719)
        start, end = run.line(1496, blank, image, number)
        run.fill(number + 1, end + offset, first=719)
        ends.append(end)
        if number % 4 == 0:
            run.read(start + 100, dm.STATUS)
    run.line(1496, 600, image, len(offsets) + 1)
    run.read(run.now - 400, dm.STATUS)
    run.blank(200)
    finish(run)
    return run


def window_cases(payloads):
    run = Run("window", 4, payloads)
    tables = panel_tables(shift=15)
    prologue(run, tables, ctrl=dm.ENABLE | dm.TERMS_OFF)
    image = noise_image(run.random)
    knot = dm.table_base(0) + 4 * (K // 2)
    same = tables[0].knots[K // 2]
    row = 0

    # Write around each window edge
    # Each write repeats the value held, because the unknown AXI latency decides whether it lands.
    for lead in [4, 5, 6, 7, 8, 9, 10, 11, 12, 16]:
        _, end = run.line(64, 0, image, row)
        row += 1
        edge = window_edge(end)
        run.write(edge - lead, knot, same, ambiguous="edge")
        run.read(edge + 300, dm.STATUS)
        run.write(edge + 400, dm.STATUS, 0xF)
        run.read(edge + 500, dm.STATUS)
        run.blank(edge + 700 - run.now)
        run.write(run.now - lead, knot, same, ambiguous="edge")
        _, end = run.line(64, 400, image, row)
        row += 1
        run.read(end + 100, dm.STATUS)
        run.write(end + 200, dm.STATUS, 0xF)
        run.read(end + 300, dm.POSITION)
    run.blank(dm.BLANK_OPEN + 900)

    # Show a new knot from inside the window
    run.write(run.now - 700, dm.table_base(1) + 4 * 20, 40000)
    run.read(run.now - 600, dm.table_base(1) + 4 * 20)
    run.line(1024, 300, lambda column, line: (column, column, column), row)
    finish(run)
    return run


def axi_cases(payloads):
    run = Run("axi", 5, payloads)
    tables = panel_tables(shift=5)
    noise = random.Random(55)
    prologue(run, tables, ctrl=dm.ENABLE, noise=noise)
    image = noise_image(run.random)
    generator = run.random

    # Read back every register
    cycle = run.now
    addresses = table_addresses() + [dm.CTRL, dm.STATUS, dm.INFO, dm.POSITION]
    cycle = run.check_back(cycle, addresses, spacing=16)
    run.blank(cycle + 64 - run.now)

    # Try unmapped, read-only and partial accesses
    unmapped = [0x010, 0x014, 0x100, 0x3FC, dm.table_base(0) + 4 * K, dm.table_base(1) + 0x1FC,
                dm.table_base(2) + 0x244, dm.table_base(0) + 0x27C, dm.table_base(1) + 0x2C4,
                dm.table_base(2) + 0x3FC, 0xEC4, 0xFFC]
    cycle = run.now
    for address in unmapped:
        run.read(cycle, address)
        run.write(cycle + 16, address, generator.getrandbits(32))
        cycle += 40
    run.write(cycle, dm.INFO, 0xFF)
    run.write(cycle + 24, dm.POSITION, 0xFFFFFFFF)
    cycle += 48
    for strobe in [0x0, 0x1, 0x7, 0xE, 0xB]:
        run.write(cycle, dm.CTRL, dm.ENABLE | dm.TERMS_OFF, strobe=strobe)
        run.write(cycle + 24, dm.table_base(2) + 8, 0x1234, strobe=strobe)
        cycle += 48
    run.read(cycle, dm.CTRL)
    run.read(cycle + 24, dm.table_base(2) + 8)
    run.read(cycle + 48, 0x001)
    run.read(cycle + 72, 0x002)
    run.read(cycle + 96, dm.table_base(1) + 3)
    run.write(cycle + 120, dm.table_base(1) + 3, tables[1].knots[0] ^ 0x00F0)
    run.read(cycle + 144, dm.table_base(1))
    run.write(cycle + 168, dm.table_base(1), tables[1].knots[0])
    cycle += 200

    # Issue back to back from both phases
    for phase in range(4):
        chain = cycle + phase
        for step in range(6):
            color = (phase + step) % 3
            address = dm.table_base(color) + dm.TAP_OFFSET + 4 * (step % 17)
            value = tables[color].taps[step % 17]
            delays = dict(address_delay=(step * 3 + phase) % 5, data_delay=(step + 2 * phase) % 4,
                          response_delay=(step * phase) % 6)
            run.write(chain, address, value | generator.getrandbits(19) << 13, deadline=96 + 48 * step, **delays)
            run.read(chain, [dm.INFO, dm.CTRL, dm.table_base(color) + 0x2C0][step % 3], deadline=96 + 48 * step,
                     address_delay=(step + phase) % 3, response_delay=(step * 5 + phase) % 7)
        cycle += 600

    # Hold a write and a read together
    for phase in range(2):
        write = run.write(cycle + phase, dm.CTRL, dm.ENABLE | dm.TERMS_OFF)
        run.read(cycle + phase, dm.CTRL, after=write)
        write = run.write(cycle + 100 + phase, dm.CTRL, dm.ENABLE)
        run.read(cycle + 100 + phase, dm.CTRL, after=write)
        cycle += 200
    run.blank(cycle + 100 - run.now)

    # Set every flag and clear each
    run.vertical_sync()
    run.blank(50)
    start, end = run.line(3900, 600, image, 0)
    run.write(start + 1000, dm.table_base(0), tables[0].knots[0])
    run.beat(start + 1200, 3000)
    run.read(end + 100, dm.STATUS)
    run.read(end + 110, dm.POSITION)
    run.line(600, 300, image, 1)
    status = run.now - 200
    run.read(status, dm.STATUS)
    for mask in [dm.DROP, dm.UNDERRUN | dm.OVERRUN, 0, dm.REFUSED]:
        write = run.write(status + 30, dm.STATUS, mask)
        run.read(status + 30, dm.STATUS, after=write)
        status += 60
    run.blank(status + DEADLINE + 100 - run.now)
    run.line(600, 400, image, 2)
    run.write(run.now - 300, dm.STATUS, dm.UNDERRUN, strobe=0x7)
    run.read(run.now - 250, dm.STATUS)
    finish(run)
    return run


def reset_cases(payloads):
    run = Run("resets", 6, payloads)
    tables = panel_tables(shift=-10)
    prologue(run, tables)
    image = noise_image(run.random)

    # Reset the core in mid-line
    start, end = run.line(1500, 1000, image, 0)
    run.fill(1, start - 100)
    run.fill(2, end, count=100)
    run.sense(end + 200, 900)
    reset_at = run.now + 700
    run.core_reset(reset_at)
    after = reset_at + RESET_CYCLES
    run.fill(0, after)
    run.read(after, dm.INFO)
    run.write(after, dm.STATUS, 0xF, ambiguous="any", deadline=RESET_DEADLINE)
    run.read(after + 80, dm.POSITION)
    run.read(after + 90, dm.STATUS)
    run.read(after + 100, dm.CTRL)
    run.line(1500, 1000, image, 1)

    # Reset the AXI side during writes
    # Each write is issued in an even cycle, so its valid is first sampled 2 cycles later. Even delays from 2
    # to 24 put the first axi_clk edge that samples the reset at each of the 12 edges after that one.
    run.blank(dm.BLANK_OPEN + 200)
    knot = dm.table_base(2) + 4 * 7
    old = tables[2].knots[7]
    cycle = run.now + run.now % 2
    for delay in range(2, 25, 2):
        run.write(cycle, knot, old ^ (0x5A5 + delay), ambiguous="reset", may_drop=True, deadline=RESET_DEADLINE)
        run.axi_reset(cycle + delay)
        first = cycle + delay + AXI_RESET_CYCLES
        run.read(first, dm.INFO)
        run.read(first + 40, knot)
        run.write(first + 80, knot, old)
        cycle = first + 140
    run.read(cycle, knot)
    run.write(cycle + 24, dm.CTRL, dm.ENABLE)
    run.blank(cycle + 300 - run.now)

    # Reset both sides in mid-line
    run.vertical_sync()
    run.blank(100)
    start, end = run.line(1500, 1000, image, 0)
    run.fill(1, start)
    run.fill(2, end, count=300)
    run.sense(start + 100, 400)
    start = run.now
    run.read(start + 790, dm.table_base(1) + 0x2C0, may_drop=True, deadline=RESET_DEADLINE)
    together = start + 800 - (start + 800) % 2
    run.core_reset(together)
    run.axi_reset(together)
    run.read(together + AXI_RESET_CYCLES, dm.INFO)
    run.fill(0, together + RESET_CYCLES, count=40, last_at=None)
    run.line(1500, 1000, image, 1)
    run.read(run.now - 200, dm.STATUS)
    run.read(run.now - 150, dm.POSITION)
    finish(run)
    return run


def reset_sweep(payloads):
    run = Run("reset_sweep", 7, payloads)
    tables = panel_tables(shift=25)
    start_resets(run)

    # Reset during a compensation burst
    for _ in range(200):
        run.beat(120, 0)
    cycle = 150
    for delay in range(16):
        run.core_reset(cycle + 10 + delay)
        cycle += 10 + delay + RESET_CYCLES
    run.core_reset(cycle + 400)
    cycle += 400 + RESET_CYCLES
    run.fill(0, cycle)
    run.read(cycle, dm.INFO)
    run.blank(cycle + 100 - run.now)

    # Reset during a table write
    cycle = run.load(run.now + 1200, all_table_writes(tables))
    knot = dm.table_base(1) + 4 * 9
    old = tables[1].knots[9]
    cycle += DEADLINE
    for delay in range(-2, 13):
        run.write(cycle, knot, old)
        write = cycle + DEADLINE + 20
        run.write(write, knot, old ^ (0x3C3 + delay), ambiguous="reset", deadline=RESET_DEADLINE)
        run.core_reset(write + delay)
        after = write + delay + RESET_CYCLES
        run.read(after, dm.INFO)
        run.read(after + 40, knot)
        run.blank(after + BLANKS_TO_OPEN + 100 - run.now)
        cycle = run.now
    run.write(cycle, knot, old)
    run.write(cycle + 24, dm.CTRL, dm.ENABLE)
    run.fill(0, cycle - 1000)
    run.blank(cycle + DEADLINE + 50 - run.now)

    # Show terms after the sweep
    run.vertical_sync()
    run.blank(100)
    image = noise_image(run.random)
    start, end = run.line(1500, 600, image, 0)
    run.fill(1, start)
    run.line(600, 600, image, 1)
    run.read(run.now - 300, dm.STATUS)
    finish(run)
    return run


def table_entry(kind, color, generator):
    """Address, field mask and unused bits of one table entry of the given kind."""
    base = dm.table_base(color)
    if kind == 0:
        return base + 4 * generator.randrange(K), 0xFFFF, 0xFFFF0000
    if kind == 1:
        return base + dm.TAP_OFFSET + 4 * generator.randrange(17), 0x1FFF, 0xFFFFE000
    if kind == 2:
        return base + dm.RECIPROCAL_OFFSET + 4 * generator.randrange(16), 0x1F3FFFFF, 0xE0C00000
    return base + dm.THRESHOLD_OFFSET, 0x1FFF, 0xFFFFE000


def reset_write(payloads):
    run = Run("reset_write", 10, payloads)
    tables = panel_tables(shift=35)
    generator = run.random
    start_resets(run)
    run.read(100, dm.INFO)
    run.fill(0, 100)
    cycle = run.load(1200, all_table_writes(tables))
    run.write(cycle, dm.CTRL, dm.ENABLE)
    run.blank(cycle + DEADLINE - run.now)
    held = {}
    for address, data in all_table_writes(tables):
        held[address] = data

    # Reset the core at each cycle around a table write
    # Each pass issues the write in another axi_clk phase or with another channel order. The reset sweeps
    # from before the request reaches the core to after the response, and the read-back after the reset
    # must hold the new value exactly when the write answered OKAY.
    passes = [(0, 0, 0), (1, 0, 0), (1, 3, 0), (0, 0, 2)]
    point = 0
    for parity, address_delay, data_delay in passes:
        for delay in range(-2, 15):
            write = run.now + ((run.now + parity) % 2)
            address, field, unused = table_entry(point % 4, point % 3, generator)
            old = held[address]
            new = old ^ (generator.randrange(1, field + 1) & field)
            if new == old:
                new = old ^ 1
            run.write(write, address, new | (generator.getrandbits(32) & unused), ambiguous="reset",
                      deadline=RESET_DEADLINE, address_delay=address_delay, data_delay=data_delay)
            run.core_reset(write + delay)
            after = write + delay + RESET_CYCLES
            run.read(after, dm.INFO)
            run.read(after + 40, address)
            run.read(after + 80, dm.STATUS)

            # Put the old value back once the window is open again
            restore = window_edge(after + 8) + 20
            run.write(restore, address, old, deadline=RESET_DEADLINE)
            run.blank(restore + 60 - run.now)
            point += 1

    # Show terms with the restored tables
    run.write(run.now, dm.CTRL, dm.ENABLE)
    run.fill(0, run.now)
    run.blank(dm.LINE_BEATS * 2 + 100)
    run.vertical_sync()
    run.blank(100)
    image = noise_image(generator)
    start, _ = run.line(1200, 600, image, 0)
    run.fill(1, start)
    run.line(600, 400, image, 1)
    run.read(run.now - 300, dm.STATUS)
    finish(run)
    return run


def enable_change(payloads):
    run = Run("enable_change", 11, payloads)
    tables = panel_tables(shift=-5)
    prologue(run, tables)
    image = noise_image(run.random)

    # Try to change CTRL in mid-line
    # The window is closed, so each write is refused and every pixel keeps the line's setting.
    start, end = run.line(1500, 1000, image, 0)
    run.fill(1, start - 100)
    run.write(start + 300, dm.CTRL, 0)
    run.write(start + 700, dm.CTRL, dm.ENABLE | dm.TERMS_OFF)
    run.read(start + 1000, dm.CTRL)
    run.read(end + 100, dm.STATUS)
    run.write(end + 200, dm.STATUS, dm.REFUSED)
    run.read(end + 500, dm.STATUS)
    start, end = run.line(1500, 1000, image, 1)
    run.fill(2, start)
    run.write(start + 40, dm.CTRL, dm.ENABLE | dm.TERMS_OFF)
    run.blank(dm.BLANK_OPEN + 400)
    run.write(run.now - 300, dm.CTRL, 0)
    run.blank(DEADLINE)
    start, end = run.line(1500, 1000, image, 2)
    run.write(start + 500, dm.CTRL, dm.ENABLE)
    run.read(end + 100, dm.STATUS)
    run.write(end + 200, dm.STATUS, dm.REFUSED)
    run.blank(DEADLINE)

    # Reset the core in mid-line
    # Moving the reset over columns 63 to 80 puts the pixel handled at the reset edge at every term index and
    # on both sides of a word fetch. The other points put it at the line start, the last pixel and the first
    # blank, and in lines with neutral terms or with the correction off.
    points = [(column, dm.ENABLE) for column in range(63, 81)]
    points += [(0, dm.ENABLE), (1, dm.ENABLE), (199, dm.ENABLE), (200, dm.ENABLE)]
    points += [(64, dm.ENABLE | dm.TERMS_OFF), (70, 0)]

    # Reset in blanking so that line 0 can be filled again
    run.core_reset(run.now)
    run.fill(0, run.now + RESET_CYCLES)
    run.blank(RESET_CYCLES + 200)
    for column, ctrl in points:
        run.blank(dm.BLANK_OPEN + 100)
        run.write(run.now - 60, dm.CTRL, ctrl)
        run.blank(DEADLINE)
        run.vertical_sync()
        run.blank(100)
        start = run.now
        run.core_reset(start + column - RESET_LAG)
        after = start + column - RESET_LAG + RESET_CYCLES
        run.line(200, 100, image, 0)
        run.fill(0, after)
        run.read(after + 20, dm.CTRL)

    # Show terms after the last reset
    run.blank(dm.BLANK_OPEN + 100)
    run.write(run.now - 60, dm.CTRL, dm.ENABLE)
    run.blank(DEADLINE)
    run.vertical_sync()
    run.blank(100)
    start, _ = run.line(1200, 600, image, 0)
    run.fill(1, start)
    run.line(600, 400, image, 1)
    run.read(run.now - 300, dm.STATUS)
    finish(run)
    return run


def extreme_tables(variant, generator):
    tables = panel_tables()
    red, green, blue = tables
    if variant == 0:
        step = 60000 // (K - 8)
        red.knots = [0] * 4 + [step * i for i in range(1, K - 7)] + [30000, 10000, 65535, 65535]
        red.vth = 0
        green.taps = [generator.randrange(8192) for _ in range(17)]
        green.mantissas = [generator.choice([0, 1, 0x3FFFFF, generator.getrandbits(22)]) for _ in range(16)]
        green.shifts = [generator.choice([0, 0, 31, generator.randrange(32)]) for _ in range(16)]
        green.vth = 7000
        blue.taps = [0, 1, 3, 6, 10, 1000, 1001, 1003, 1006, 2000, 2001, 2004, 4000, 6000, 7000, 8190, 8191]
        blue.mantissas, blue.shifts = dm.reciprocals(blue.taps)
        blue.vth = 1500
    elif variant == 1:
        red.taps = [6000 + 30 * i for i in range(17)]
        red.mantissas, red.shifts = dm.reciprocals(red.taps)
        green.taps = [1000 + 60 * i for i in range(17)]
        green.mantissas, green.shifts = dm.reciprocals(green.taps)
        green.mantissas[3] = 0x3FFFFF
        green.shifts[3] = 0
        green.vth = 1200
        blue.knots = [65535 - 65535 * i // (K - 1) for i in range(K - 1)] + [65535]
        blue.taps = [0] + [8191] * 16
        blue.mantissas, blue.shifts = dm.reciprocals(blue.taps)
        blue.vth = 0
    else:
        for table in tables:
            table.knots = [generator.getrandbits(16) for _ in range(K)]
            table.taps = sorted(generator.randrange(8192) for _ in range(17))
            table.mantissas, table.shifts = dm.reciprocals(table.taps)
            table.vth = generator.randrange(8192)
        red.taps = [0, 5000] + sorted(generator.randrange(5000, 8192) for _ in range(15))
        red.mantissas, red.shifts = dm.reciprocals(red.taps)
        red.vth = 1500

        # Crowd narrow segments where the voltage gathers, so that a small arithmetic error moves the code
        # Blue's current and the boundary term give q = 541 * 541 - 1 with a remainder 3 below the divisor, so
        # a slip in the last quotient digit moves the root, and the root sits on a tap.
        boundary = dm.square_root(dm.mobility_divide(BOUNDARY_CURRENT, BOUNDARY_MOBILITY))
        for table, current, vth in ((green, 100, 2920), (blue, BOUNDARY_CURRENT, 3000 - boundary)):
            table.knots = [current] * K
            table.taps = [3000]
            for width in [1, 2, 3, 4, 5, 6, 7, 1, 2, 3, 1, 2, 3, 4, 8, 1000]:
                table.taps.append(table.taps[-1] + width)
            table.mantissas, table.shifts = dm.reciprocals(table.taps)
            table.vth = vth
    return tables


def arithmetic(payloads):
    run = Run("arith", 8, payloads)
    generator = random.Random(88)
    prologue(run, extreme_tables(0, generator), fill_first=False)
    run.fill(0, 100, crafted=3)
    image = noise_image(run.random, extremes=0.3)
    ends = []
    row = 0
    small_offsets = range(16, CRAFTED)
    for variant in range(3):
        for _ in range(2):
            start, end = run.line(1500, 1000, image, row)
            if row + 1 < 4:
                run.fill(row + 1, start if row == 0 else ends[-1], crafted=3)
            else:
                run.fill(row + 1, ends[-1], crafted=2, palette=small_offsets)
            ends.append(end)
            row += 1
        if variant < 2:
            blank = run.now
            cycle = run.load(window_edge(blank) + 50, all_table_writes(extreme_tables(variant + 1, generator)))
            run.blank(cycle + DEADLINE - run.now)
    run.line(1500, 600, image, row)
    run.read(run.now - 300, dm.STATUS)
    finish(run)
    return run


def random_traffic(payloads):
    run = Run("random", 9, payloads)
    prologue(run, panel_tables(shift=-20))
    generator = run.random
    image = noise_image(generator)
    run.sense(run.now, 3000)

    # Mix empty slots and odd line lengths
    rows = [(3900, 700, 0.02), (1500, 900, 0.1), (4200, 600, 0.0), (16, 1500, 0.3), (2000, 800, 0.05)]
    ends = []
    for number, (width, blank, gaps) in enumerate(rows):
        start = run.now
        run.line(width, blank, image, number, gaps=gaps)
        run.fill(number + 1, start - 50 if number == 0 else ends[-1])
        ends.append(start + width)
        run.empty(generator.randrange(1, 40))
    run.read(run.now - 100, dm.STATUS)
    run.write(run.now - 50, dm.STATUS, 0xF)
    run.blank(dm.BLANK_OPEN + 400)
    run.write(run.now - 300, dm.CTRL, dm.ENABLE | dm.TERMS_OFF)
    run.blank(DEADLINE)
    run.active([image(0, 0)], vsync=True)
    run.line(1200, 600, image, 0, gaps=0.05)
    run.line(600, 600, image, 1)

    # Start a frame in mid-line
    run.blank(dm.BLANK_OPEN + 400)
    run.write(run.now - 300, dm.CTRL, dm.ENABLE)
    run.blank(DEADLINE)
    start, end = run.line(1500, 40, image, 0)
    run.fill(1, start)
    for column in range(300):
        run.active([image(column, 1)], vsync=80 <= column < 90)
    for _ in range(900):
        if generator.random() < 0.2:
            run.empty(1)
        run.blank(1)
    run.line(1500, 1000, image, 1)
    run.read(run.now - 100, dm.POSITION)

    # Bypass a whole frame
    run.blank(dm.BLANK_OPEN + 400)
    run.write(run.now - 300, dm.CTRL, 0)
    run.blank(DEADLINE)
    run.vertical_sync()
    run.blank(40)
    run.line(1200, 300, image, 0, gaps=0.05)
    run.line(700, 300, image, 1)

    # Wrap the line count
    # One-pixel lines reach line 2159 quickly, and line 0 of the next frame is filled during line 2159.
    run.blank(dm.BLANK_OPEN + 400)
    run.write(run.now - 300, dm.CTRL, dm.ENABLE)
    run.blank(DEADLINE)
    run.vertical_sync()
    run.blank(40)
    for number in range(dm.LINE_COUNT - 2):
        if number in (600, 1700):
            run.read(run.now, dm.POSITION, deadline=64)
        if number in (698, 1598):
            run.beat(run.now, number + 2)
        run.line(1, 1, image, number, hsync=0)
    start, _ = run.line(1500, 40, image, dm.LINE_COUNT - 2)
    run.fill(0, start + 100)
    run.line(1500, 300, image, dm.LINE_COUNT - 1)
    run.read(run.now - 100, dm.POSITION)
    run.vertical_sync()
    run.blank(40)
    run.line(600, 300, image, 0)
    run.read(run.now - 100, dm.STATUS)
    finish(run)
    return run


def axi_reset_cases(payloads):
    run = Run("axi_reset", 12, payloads)
    start_resets(run)
    run.read(100, dm.INFO)

    # Reset the AXI side with a response waiting
    # The master keeps its ready low, so the response is still up when axi_rst_n falls. The bench keeps every
    # axi_clk edge on an even clk edge, so an even cycle starts right after an axi_clk edge and an odd one
    # halfway between two. Each access is issued in either cycle, and axi_rst_n falls at the start of an even
    # cycle. The writes go to CTRL in the open window and must stand after the reset.
    cycle = window_edge(RESET_CYCLES + 8) + 100
    cases = [(False, 0, None), (False, 1, None), (True, 0, dm.ENABLE | dm.TERMS_OFF), (True, 1, dm.ENABLE)]
    for write, parity, value in cases:
        cycle += (cycle + parity) % 2
        if write:
            run.write(cycle, dm.CTRL, value, may_drop=True, held=True, response_delay=255)
        else:
            run.read(cycle, dm.INFO, may_drop=True, held=True, response_delay=255)
        fall = cycle + HELD_WAIT - parity
        run.axi_reset(fall, HELD_RESET_CYCLES)
        first = fall + HELD_RESET_CYCLES
        run.read(first, dm.CTRL if write else dm.INFO)
        run.blank(first + DEADLINE + 50 - run.now)
        cycle = run.now
    finish(run)
    return run


RUNS = [workload, fill_cases, edge_cases, window_cases, axi_cases, reset_cases, reset_sweep, arithmetic,
        random_traffic, reset_write, enable_change, axi_reset_cases]


def main():
    parser = argparse.ArgumentParser(description="Write the golden vectors of the DMU bench")
    parser.add_argument("--only", nargs="*", help="names of runs to write")
    options = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    payloads = make_payloads()
    write_payloads(payloads)
    print(f"writing golden vectors to {CASES.relative_to(ROOT)} with GAMMA_KNOTS {K}")
    for build in RUNS:
        run = build(payloads)
        if options.only and run.name not in options.only:
            continue
        result = simulate(run)
        write_run(run, result)
    print("done")


if __name__ == "__main__":
    sys.exit(main())
