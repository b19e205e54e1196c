#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import txc_encoder as enc  # noqa: E402
import txc_model as model  # noqa: E402

LANES = model.LANES
TILES = model.TILES
MAX_LANES = LANES * TILES
ALL_TILES = (1 << TILES) - 1

# BENCH COMMAND CODES
END = 0x00
SEND = 0x01
SLICE = 0x02
DATA = 0x03
WAIT_SENT = 0x04
WAIT_DONE = 0x05
IDLE = 0x06
RING_WRITE = 0x07
RING_READ = 0x08
RING_PAIR = 0x09
CORE_RESET = 0x0A
RING_RESET = 0x0B
MBIST = 0x0C
MODE = 0x0D
LANE_ERR = 0x0E
FIGURE = 0x0F
WATCHDOG = 0x10
NOTE = 0x11
EXPECT_BUSY = 0x12
RING_RAW = 0x13
MEASURE = 0x14
SCAN = 0x15
RING_FIRST = 0x16
FULL_LANES = 0x17
CAPTURE_RING = 0x18
RING_READ_PAIR = 0x19
TILE_ORDER = 0x1A

# POOL SLICE FLAGS AND CONDITIONS
MEASURED = 1
RATE = 2
ANY_TAG = 8
ALWAYS = 0
WITHOUT_FAULT = 1
WITH_FAULT = 2

# RING STOPS AND REGISTERS
TOP = 0
REG_ID = 0x00
REG_STREAM_ERR = 0x01
REG_STREAM_ERR_CLEAR = 0x02
REG_TILE_ENABLE = 0x03
REG_STATUS = 0x04
REG_TILES_LOADED = 0x05
REG_LANE_BUSY = 0x00
REG_FILE = 0x01
REG_ERR_SUMMARY = 0x02
REG_LANE_ERR = 0x03
REG_MBIST = 0x08
REG_ERR_CLEAR = 0x09
REG_CONFLICTS_LO = 0x0A
REG_CONFLICTS_HI = 0x0B


def stop_of(tile):
    return tile + 1


def tiles_of(mask):
    return bin(mask & ALL_TILES).count('1')


def strobes_of(mask):
    strobes = 0
    for block in range(8):
        if (mask >> block) & 1:
            strobes |= 0xFF << (8 * block)
    return strobes


class Case:
    def __init__(self, name, seed, base):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.lines = {}
        self.stream = []
        self.opens = []
        self.next_slice = 0
        self.next_line = base
        self.group_count = {}
        self.group_capacity = {}
        self.tile_enable = ALL_TILES
        self.condition = ALWAYS

    # COMMANDS
    def command(self, op, a=0, b=0, data=0):
        self.commands.append((self.condition, op, a & 0xFFFFFFFF, b & 0xFFFFFFFF, data))

    def note(self, number):
        self.command(NOTE, number)

    def idle(self, cycles):
        self.command(IDLE, cycles)

    def watchdog(self, cycles):
        self.command(WATCHDOG, cycles)

    def mode(self, l2_low_percent, gap_percent, l2_period=0):
        # With l2_period set, the L2 takes a line in one cycle of every l2_period instead.
        self.command(MODE, l2_low_percent, gap_percent | (l2_period << 16))

    def tile_order(self, count, first_label, lanes=False):
        # The next count lines of labels first_label + t, t the tile, leave in round-robin order. With lanes,
        # each tile's lines come from one slice on each of its lanes, and they leave round robin over its lanes too.
        self.command(TILE_ORDER, count, first_label | (int(lanes) << 8))

    def wait_tile_order(self):
        self.command(TILE_ORDER, 0)

    def wait_sent(self, group=None):
        self.command(WAIT_SENT, 0 if group is None else group + 1)

    def wait_done(self, label):
        self.command(WAIT_DONE, label)

    def expect_busy(self, label):
        self.command(EXPECT_BUSY, label)

    # RING
    def ring_write(self, stop, address, value, ack=1):
        self.command(RING_WRITE, (stop << 16) | (address << 8) | value, ack)

    def ring_read(self, stop, address, value=0, mask=0xFF, tries=1, mode=0):
        self.command(RING_READ, (stop << 16) | (address << 8), (mode << 24) | (tries << 16) | (mask << 8) | value)

    def ring_first(self, stop, address, value):
        # The first read after a ring reset is refused; it is repeated once every access is served.
        # Only the top stop sees the packet early enough to hold no fresh copy for certain.
        self.command(RING_FIRST, (stop << 16) | (address << 8), (0xFF << 8) | value)

    def ring_read_pair(self, first, second):
        # first and second are (stop, address, value); both packets go back to back.
        self.command(RING_READ_PAIR, (first[0] << 16) | (first[1] << 8), (second[0] << 16) | (second[1] << 8),
                     first[2] | (second[2] << 8))

    def capture_read(self, stop, address, value):
        # Read in capture mode, where every ring stop runs on clk.
        self.command(CAPTURE_RING, (stop << 16) | (address << 8), value)

    def ring_print(self, stop, address):
        self.ring_read(stop, address, mode=2)

    def ring_nonzero(self, stop, address, mask=0xFF, tries=1):
        self.ring_read(stop, address, 0, mask, tries, mode=1)

    def ring_pair(self, first, second, first_ack, second_ack):
        a = (first[0] << 16) | (first[1] << 8) | first[2]
        b = (second[0] << 16) | (second[1] << 8) | second[2]
        self.command(RING_PAIR, a, b, first_ack | (second_ack << 2))

    def ring_raw(self, data):
        self.command(RING_RAW, len(data), 0, int.from_bytes(bytes(data), 'little'))

    def set_tile_enable(self, value):
        self.ring_write(TOP, REG_TILE_ENABLE, value)
        self.ring_read(TOP, REG_TILE_ENABLE, value, tries=4)
        self.tile_enable = value
        self.stream.append((('tile_enable', value), False))

    def lane_error(self, tile, error_class, count=1):
        self.command(LANE_ERR, (tile << 8) | error_class, count)

    # STREAM
    def register_open(self, label, optional, background):
        number = self.next_slice
        self.next_slice += 1
        self.opens.append((number, label, optional, background))
        return number

    def send_words(self, words, label=0, optional=False, honour=True):
        for word in words:
            kind = word >> 254
            if kind == model.KIND_SLICE_OPEN:
                self.register_open(label, optional, False)
            self.command(SEND, int(honour and kind == model.KIND_SLICE_DATA), 0, word)
            self.stream.append((word, False))

    def load(self, code):
        self.send_words(enc.file_words(code))
        selected = code['mask'] & self.tile_enable
        self.group_capacity[code['number']] = LANES * tiles_of(selected)

    def pool(self, slice_code, group=None, label=0, flags=0, tag=None, optional=False, background=False,
              capacity=None):
        # Data words follow their open word in the command list; the bench interleaves the slices.
        group = slice_code['file'] if group is None else group
        capacity = capacity or self.group_capacity.get(group) or self.group_capacity[slice_code['file']]
        count = self.group_count.get(group, 0)
        self.group_count[group] = count + 1
        gate = max(0, count - capacity + 1)
        if tag is None:
            flags |= ANY_TAG
        words = enc.slice_words(slice_code, 0 if tag is None else tag)
        number = self.register_open(label, optional, background)
        self.command(SLICE, (number << 16) | (len(words) - 1), (flags << 24) | (group << 16) | gate, words[0])
        for word in words[1:]:
            self.command(DATA, 0, 0, word)
        for word in words:
            self.stream.append((word, background))
        return number

    def model_now(self):
        items = [item for item, background in self.stream if not background]
        return model.run_stream(items)

    def expect_stream_err(self, tries=8):
        self.ring_read(TOP, REG_STREAM_ERR, self.model_now()['stream_err'], tries=tries)

    def clear_stream_err(self, mask):
        # The next read of STREAM_ERR checks the clear.
        self.ring_write(TOP, REG_STREAM_ERR_CLEAR, mask)
        self.stream.append((('clear_errors', mask), False))

    def expect_tiles_loaded(self, tries=8):
        self.ring_read(TOP, REG_TILES_LOADED, self.model_now()['tiles_loaded'], tries=tries)

    def end_segment(self, optional=False):
        # Runs the model over the stream since the last reset and records the expected lines.
        result = model.run_stream([item for item, _ in self.stream])
        if len(result['slices']) != len(self.opens):
            raise RuntimeError('%s: %d open words, model saw %d' % (self.name, len(self.opens),
                                                                   len(result['slices'])))
        for record, (number, label, slice_optional, _) in zip(result['slices'], self.opens):
            for address, mask, data in record['lines']:
                if address in self.lines:
                    raise RuntimeError('%s: line %#x written by two slices' % (self.name, address))
                self.lines[address] = (optional or slice_optional, label, number, mask, data)
        self.stream = []
        self.opens = []
        self.group_count = {}
        return result

    # CONTENT
    def line_base(self, blocks):
        base = self.next_line
        self.next_line += (blocks + 7) // 8 + self.rng.randrange(3)
        return base

    def image_slice(self, file, width, height, style='mixed', fmt=0, **options):
        piece = enc.random_slice(self.rng, file, width, height, style, self.line_base(width * height), fmt)
        piece.update(options)
        return piece

    def symbol_slice(self, file, width, height, symbols, fmt=0, **options):
        piece = {'width': width, 'height': height, 'format': fmt, 'file': file['number'], 'tag': None,
                 'line_base': self.line_base(width * height), 'symbols': symbols}
        piece.update(options)
        return piece

    def file(self, number, mask, endpoints, selectors, history, **options):
        file = enc.random_file(self.rng, endpoints, selectors, history_size=history, number=number, mask=mask)
        file.update(options)
        return file

    # OUTPUT
    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'commands.hex'), 'w') as handle:
            handle.write('// Made by tests/gen_cases.py: bench commands of the %s run.\n' % self.name)
            handle.write('// condition and code, a, b, data\n')
            for condition, op, a, b, data in self.commands + [(ALWAYS, END, 0, 0, 0)]:
                handle.write('%02x%08x%08x%064x\n' % ((condition << 6) | op, a, b, data))
        with open(os.path.join(folder, 'lines.hex'), 'w') as handle:
            handle.write('// Made by tests/gen_cases.py: expected L2 lines of the %s run.\n' % self.name)
            handle.write('// flags (1 present, 2 optional), label, slice, address, strobes, data\n')
            for address in sorted(self.lines):
                optional, label, number, mask, data = self.lines[address]
                handle.write('%02x%02x%04x%08x%016x%0128x\n' % (1 | (2 if optional else 0), label, number, address,
                                                               strobes_of(mask), int.from_bytes(data, 'little')))
        return len(self.commands), len(self.lines)


# SLICE SHAPES

def symbols_with_marks(file, piece, **options):
    marks = []
    items = enc.image_symbols(piece['image'], piece['width'], piece['height'], len(file['endpoints']),
                              len(file['selectors']), file['history_size'], marks=marks, **options)
    return items, marks


def run_symbol(file):
    return len(file['selectors']) + file['history_size']


def good_image(case, file, width, height, style='mixed'):
    return enc.random_image(case.rng, width, height, len(file['endpoints']), len(file['selectors']), style)


def cut_slice(case, file, width, height, block, tail):
    # The slice decodes normally up to block, where the tail items take over.
    image = good_image(case, file, width, height)
    piece = {'image': image, 'width': width, 'height': height}
    items, marks = symbols_with_marks(file, piece, repeats=False, runs=False)
    start, selector_start = marks[block]
    prefix = items[:start] if tail[0][0] == 'P' else items[:selector_start]
    return case.symbol_slice(file, width, height, prefix + tail)


# RUNS

def workload(case):
    # Three files in two tiles each, slices of unequal rates, every lane kept busy. The files
    # load first, so that the last of them holds tables before the first runs out of slices.
    case.watchdog(120000)
    masks = (0x03, 0x0C, 0x30)
    slices_per_file = 22
    case.command(MEASURE, 3 * slices_per_file)
    codes = []
    for number, mask in enumerate(masks):
        file = case.file(number, mask, 96 + 16 * number, 80 + 16 * number, (32, 64, 16)[number])
        pieces = []
        for index in range(slices_per_file):
            width = case.rng.choice((16, 24, 32, 48, 64))
            height = case.rng.choice((8, 12, 16, 20))
            style = case.rng.choice(('mixed', 'mixed', 'mixed', 'random'))
            pieces.append(case.image_slice(file, width, height, style, fmt=int(index % 4 == 3)))
        codes.append(enc.encode_file(file, pieces))
        case.load(codes[-1])
    for index in range(slices_per_file):
        for code in codes:
            case.pool(code['slices'][index], flags=MEASURED)
    case.end_segment()
    case.command(FIGURE, 0)
    for tile in range(TILES):
        case.ring_read(stop_of(tile), REG_CONFLICTS_LO, 0, 0, mode=3)
        case.ring_read(stop_of(tile), REG_CONFLICTS_HI, 8, 0, mode=3)


STARVE_IDLE = 64
STARVE_SHAPE = (32, 16)


def all_delta(case):
    case.watchdog(60000)
    case.command(MEASURE, MAX_LANES)
    file = case.file(1, ALL_TILES, 200, 180, 16)
    pieces = [case.image_slice(file, 32, 16, 'random', fmt=index % 2, delta_only=True, runs=False, repeats=False)
              for index in range(MAX_LANES)]
    code = enc.encode_file(file, pieces)

    # DELTAS ACROSS STALLS
    # Tile 0 alone holds this file and its four lanes take one slice each. Every block is delta coded,
    # and two selectors take turns in stretches of four blocks. Each stretch opens with a history hit
    # that brings its selector to the front, so its second block carries a delta followed by a
    # selector run. Every data word comes on its own after an idle stretch, so each lane
    # runs dry once a word, at a new place each time, between a delta and the run length after it
    # among them. Decoding resumes where it stopped (interface, Codebook banks and lines), so every
    # line matches the model. The step comes first, so that the measured window finds every lane free,
    # and its content is drawn after that of the measured file.
    starved = case.file(2, 0x01, 48, 40, 8)
    starved_pieces = []
    for index in range(LANES):
        width, height = STARVE_SHAPE
        pair = case.rng.sample(range(len(starved['selectors'])), 2)
        image = [(case.rng.randrange(len(starved['endpoints'])), pair[(block // 4) % 2])
                 for block in range(width * height)]
        starved_pieces.append({'width': width, 'height': height, 'format': index % 2, 'file': 2, 'tag': None,
                               'line_base': case.line_base(width * height), 'image': image,
                               'delta_only': True, 'repeats': False})
    starved_code = enc.encode_file(starved, starved_pieces)
    case.load(starved_code)
    starved_words = [enc.slice_words(slice_code, 24 + index) for index, slice_code in enumerate(starved_code['slices'])]
    for words in starved_words:
        case.send_words(words[:1], label=1)
    for position in range(1, max(len(words) for words in starved_words)):
        for words in starved_words:
            if position < len(words):
                case.send_words([words[position]], label=1)
                case.idle(STARVE_IDLE)
    case.wait_done(1)

    # MEASURED SLICES
    case.load(code)
    for slice_code in code['slices']:
        case.pool(slice_code, flags=MEASURED | RATE)
    case.end_segment()
    case.command(FIGURE, 1)


def table_masks(case):
    case.watchdog(150000)

    # FILES IN TILE MASKS
    file_a = case.file(2, 0x07, 96, 80, 8)
    file_b = case.file(3, 0x38, 64, 50, 4)
    a_pieces = [case.image_slice(file_a, 64, 10, 'mixed', fmt=index % 2) for index in range(6)]
    b_pieces = [case.image_slice(file_b, 8, 4) for _ in range(6)]
    code_a = enc.encode_file(file_a, a_pieces)
    code_b = enc.encode_file(file_b, b_pieces)
    case.load(code_a)
    case.load(code_b)
    case.note(1)
    for slice_code in code_a['slices']:
        case.pool(slice_code, label=1)
    for slice_code in code_b['slices']:
        case.pool(slice_code, label=2)
    case.expect_tiles_loaded()

    # LOAD WHILE OTHER TILES DECODE
    case.wait_sent(group=3)
    file_c = case.file(4, 0x38, 130, 70, 24)
    c_pieces = [case.image_slice(file_c, 12, 6, 'random', fmt=1) for _ in range(8)]
    code_c = enc.encode_file(file_c, c_pieces)
    case.load(code_c)
    case.ring_print(TOP, REG_STATUS)
    case.note(2)
    for slice_code in code_c['slices']:
        case.pool(slice_code, label=3)
    case.expect_busy(1)
    case.wait_done(2)
    case.wait_done(3)
    for tile, number in enumerate((2, 2, 2, 4, 4, 4)):
        case.ring_read(stop_of(tile), REG_FILE, 0x10 | number, tries=4)

    # RELOAD WITH THE LAST INDICES REPEATED
    # Every lane of tiles 0 to 2 ends a slice on block (e, s), and after the reload every lane
    # starts on (e, s) again, which must be fetched from the new codebook.
    case.wait_sent()
    case.wait_done(1)
    endpoint, selector = 37, 21
    last_pieces = []
    for _ in range(12):
        image = good_image(case, file_a, 40, 8)
        image[-1] = (endpoint, selector)
        last_pieces.append({'width': 40, 'height': 8, 'format': 0, 'file': 2, 'tag': None,
                            'line_base': case.line_base(320), 'image': image})
    code_last = enc.encode_file(file_a, a_pieces[:1] + last_pieces)
    case.load(code_last)
    case.note(3)
    for slice_code in code_last['slices'][1:]:
        case.pool(slice_code, label=4)
    case.wait_sent()
    case.wait_done(4)

    file_a2 = case.file(2, 0x07, 96, 80, 8)
    first_pieces = []
    for _ in range(12):
        image = good_image(case, file_a2, 24, 6)
        image[0] = (endpoint, selector)
        first_pieces.append({'width': 24, 'height': 6, 'format': 0, 'file': 2, 'tag': None,
                             'line_base': case.line_base(144), 'image': image})
    code_a2 = enc.encode_file(file_a2, first_pieces)
    case.load(code_a2)
    case.note(4)
    for slice_code in code_a2['slices']:
        case.pool(slice_code, label=5)
    case.wait_sent()
    case.wait_done(5)
    case.expect_tiles_loaded()
    case.end_segment()


def errors(case):
    case.watchdog(200000)

    # BACKGROUND TRAFFIC IN TILES 1 TO 5
    background = case.file(5, 0x3E, 40, 32, 8)
    back_pieces = [case.image_slice(background, case.rng.choice((16, 32)), case.rng.choice((8, 16)), fmt=index % 2)
                   for index in range(60)]
    back_code = enc.encode_file(background, back_pieces)
    case.load(back_code)
    back_slices = iter(back_code['slices'])

    def more_background(count):
        for _ in range(count):
            slice_code = next(back_slices, None)
            if slice_code is not None:
                case.pool(slice_code, label=9, background=True)

    # ERROR FILE IN TILE 0
    # Table 2 is left incomplete so that a window outside it exists.
    file = case.file(6, 0x01, 40, 30, 8, incomplete=[2])
    overrun_run = [('S', run_symbol(file)), ('L', model.RUN_ESCAPE), ('V7', 200)]
    overrun_repeat = [('P', model.REPEAT_SYMBOL), ('V4', 90)]
    pieces = [
        cut_slice(case, file, 16, 6, 37, [('X', 2)]),
        cut_slice(case, file, 16, 6, 64, [('P', 0x00)]),
        cut_slice(case, file, 16, 6, 50, overrun_run),
        cut_slice(case, file, 16, 8, 32, overrun_repeat),
    ]
    expected_classes = [model.LANE_ERR_INVALID_CODE, model.LANE_ERR_INVALID_PREDICTION,
                        model.LANE_ERR_COUNT_OVERRUN, model.LANE_ERR_COUNT_OVERRUN]
    goods = [case.image_slice(file, 8, 8, 'random', fmt=index % 2) for index in range(28)]
    surplus = case.image_slice(file, 16, 8, words='surplus', surplus_payload=(1 << 240) - 1)
    short = case.image_slice(file, 24, 16, 'random', words='short')
    code = enc.encode_file(file, pieces + goods + [surplus, short])
    bad_codes = code['slices'][:4]
    if min(len(slice_code['payloads']) for slice_code in code['slices'][4:32]) < 3:
        raise RuntimeError('errors: a good slice has fewer than three data words')
    good_codes = iter(code['slices'][4:32])
    surplus_code, short_code = code['slices'][32:34]
    case.load(code)
    more_background(12)

    def good_slice(label, tag=24):
        case.send_words(enc.slice_words(next(good_codes), tag), label)

    # LANE ERRORS
    # Before each check a write of all ones goes to a tile register other than ERR_CLEAR: a read-only
    # one, or an unlisted address below 0x10. It is acknowledged and changes nothing (interface, Ring),
    # so the lane's error must still be there, with its class and a count of one.
    label = 10
    stray_addresses = (REG_ERR_SUMMARY, REG_LANE_ERR, REG_CONFLICTS_LO, 0x0F)
    for bad, error_class, stray in zip(bad_codes, expected_classes, stray_addresses):
        case.note(label)
        case.send_words(enc.slice_words(bad, 25), label)
        good_slice(label)
        case.wait_done(label)
        case.ring_write(stop_of(0), stray, 0xFF)
        case.lane_error(0, error_class)
        more_background(4)
        label += 1
    result = case.model_now()
    for record, error_class in zip([r for r in result['slices'] if r['tag'] == 25], expected_classes):
        if record['error'] != error_class:
            raise RuntimeError('errors: directed slice decoded with class %d, not %d' % (record['error'], error_class))

    # SURPLUS WORD AND SHORT SLICE
    case.note(label)
    case.send_words(enc.slice_words(surplus_code, 26), label)
    good_slice(label)
    case.wait_done(label)
    case.lane_error(0, 0)
    label += 1
    case.note(label)
    case.send_words(enc.slice_words(short_code, 27), label)
    good_slice(label)
    case.wait_done(label)
    short_record = [r for r in case.model_now()['slices'] if r['file'] == 6][-2]
    case.lane_error(0, short_record['error'])
    label += 1
    more_background(4)

    # STREAM ERRORS
    # UNKNOWN_TAG
    case.note(label)
    case.send_words([model.make_word(model.KIND_SLICE_DATA, 0x1234, 30, False)])
    case.expect_stream_err()
    good_slice(label)
    case.wait_done(label)
    case.clear_stream_err(1 << model.STREAM_ERR['UNKNOWN_TAG'])
    label += 1

    # NO_FILE
    # The words of the refused slice are dropped up to its marked last word.
    case.note(label)
    missing = dict(next(good_codes))
    missing['open_payload'] = model.open_payload(8, 2, 0, case.line_base(16), 11)
    case.send_words(enc.slice_words(missing, 29), label)
    case.expect_stream_err()
    good_slice(label)
    case.wait_done(label)
    case.clear_stream_err(1 << model.STREAM_ERR['NO_FILE'])
    label += 1

    # DUPLICATE_TAG
    # A second open word for a tag in the middle of its slice, which goes on.
    case.note(label)
    words = enc.slice_words(next(good_codes), 28)
    duplicate = dict(next(good_codes))
    duplicate['open_payload'] = model.open_payload(4, 4, 0, case.line_base(16), 6)
    case.send_words(words[:2], label)
    case.send_words(enc.slice_words(duplicate, 28)[:1], label)
    case.send_words(words[2:], label)
    case.expect_stream_err()
    case.wait_done(label)
    case.clear_stream_err(1 << model.STREAM_ERR['DUPLICATE_TAG'])
    label += 1

    # STRAY_GLOBAL
    case.note(label)
    case.send_words([model.make_word(model.KIND_GLOBAL_DATA, 0xABCDEF)])
    case.expect_stream_err()
    good_slice(label)
    case.wait_done(label)
    case.clear_stream_err(1 << model.STREAM_ERR['STRAY_GLOBAL'])
    label += 1

    # BUSY_HEADER
    # A header for tile 0 arrives while a slice of tile 0 is partly sent.
    case.note(label)
    words = enc.slice_words(next(good_codes), 24)
    other = case.file(7, 0x01, 6, 6, 2)
    other_code = enc.encode_file(other, [case.image_slice(other, 4, 4)])
    case.send_words(words[:2], label)
    case.send_words(enc.file_words(other_code))
    case.send_words(words[2:], label)
    case.expect_stream_err()
    case.wait_done(label)
    case.expect_tiles_loaded()
    case.clear_stream_err(1 << model.STREAM_ERR['BUSY_HEADER'])
    label += 1

    # EMPTY_MASK
    case.note(label)
    case.set_tile_enable(0x3E)
    case.send_words(enc.file_words(other_code))
    case.expect_stream_err()
    case.set_tile_enable(ALL_TILES)
    good_slice(label)
    case.wait_done(label)
    case.clear_stream_err(1 << model.STREAM_ERR['EMPTY_MASK'])
    label += 1
    more_background(6)

    # TOO_MANY_SLICES
    # Four slices are partly sent in tile 0 when a fifth opens.
    case.note(label)
    opened = [enc.slice_words(next(good_codes), tag) for tag in (24, 25, 26, 27)]
    for words in opened:
        case.send_words(words[:2], label)
    case.send_words(enc.slice_words(next(good_codes), 28), label)
    case.expect_stream_err()
    for words in opened:
        case.send_words(words[2:], label)
    case.wait_done(label)
    case.clear_stream_err(1 << model.STREAM_ERR['TOO_MANY_SLICES'])
    label += 1

    # TABLE_ERROR
    # The tile then holds no file until a good reload.
    case.note(label)
    broken = dict(file, history_size=0)
    broken_code = enc.encode_file(broken, pieces[:1])
    case.send_words(enc.file_words(broken_code))
    case.expect_stream_err(tries=40)
    case.expect_tiles_loaded(tries=20)
    case.ring_read(stop_of(0), REG_FILE, 0x00, 0x10, tries=8)
    case.clear_stream_err(1 << model.STREAM_ERR['TABLE_ERROR'])
    case.load(code)
    good_slice(label)
    case.wait_done(label)
    label += 1

    more_background(8)
    case.wait_sent()
    case.expect_stream_err()

    # COUNT_OVERRUN IN EVERY LANE
    # All open words go first, so that each of the 24 slices holds its own lane. Every lane
    # register of every tile must then show this one error, which also shows that the
    # background traffic left no error behind.
    case.note(label)
    every = case.file(8, ALL_TILES, 24, 20, 4)
    every_pieces = [cut_slice(case, every, 8, 8, 2 + 2 * (index % 3), overrun_repeat) for index in range(MAX_LANES)]
    every_code = enc.encode_file(every, every_pieces)
    case.load(every_code)
    every_words = [enc.slice_words(slice_code, tag) for tag, slice_code in enumerate(every_code['slices'])]
    for words in every_words:
        case.send_words(words[:1], label)
    for words in every_words:
        case.send_words(words[1:], label)
    case.wait_done(label)
    overrun_entry = (1 << 3) | model.LANE_ERR_COUNT_OVERRUN
    # A register copy on the ring may be eight ring cycles old.
    case.idle(100)
    for tile in range(TILES):
        for lane in range(0, LANES, 2):
            case.ring_read_pair((stop_of(tile), REG_LANE_ERR + lane, overrun_entry),
                                (stop_of(tile), REG_LANE_ERR + lane + 1, overrun_entry))
    result = case.model_now()
    if [r['error'] for r in result['slices'][-MAX_LANES:]] != [model.LANE_ERR_COUNT_OVERRUN] * MAX_LANES:
        raise RuntimeError('errors: a slice of the every-lane step does not overrun')
    label += 1
    case.end_segment()


def reset_core(case):
    # Each reset is followed at once by the next header, so the first cycle of stream_in_ready
    # after the reset carries a word.
    case.watchdog(150000)

    # SHIFT AND CAPTURE, THEN BOTH RESETS BEFORE ANY TRAFFIC
    # In a netlist the chains load every register, the ring stops' too, so the ring is reset as well.
    case.command(SCAN, 64, 8)
    case.command(RING_RESET, 2, 5)
    case.command(CORE_RESET, 4, 24)

    delays = (45, 700, 1650)
    previous = None
    for round_number, delay in enumerate(delays):
        case.note(round_number)
        file = case.file(round_number, ALL_TILES, 48, 40, 16)
        pieces = [case.image_slice(file, 16, 16, fmt=index % 2) for index in range(30)]
        code = enc.encode_file(file, pieces)
        case.load(code)
        if round_number > 0:
            case.ring_read(TOP, REG_TILE_ENABLE, ALL_TILES, tries=8)
            case.ring_read(TOP, REG_STREAM_ERR, 0x00, tries=8)
        for slice_code in code['slices']:
            case.pool(slice_code)
        if round_number == 1:
            case.ring_write(TOP, REG_TILE_ENABLE, 0x15)
        case.command(CORE_RESET, delay, 24 | (1 << 16))
        case.end_segment(optional=True)
        case.tile_enable = ALL_TILES
        previous = code

    # NOTHING HELD AFTER THE LAST RESET
    # A slice of the last file is refused with NO_FILE and its words are dropped.
    stale = dict(previous['slices'][0])
    stale['open_payload'] = model.open_payload(16, 16, 0, case.line_base(256), 2)
    case.send_words(enc.slice_words(stale, 24))
    case.expect_stream_err()
    case.ring_read(TOP, REG_TILES_LOADED, 0x00, tries=4)
    case.ring_read(TOP, REG_TILE_ENABLE, ALL_TILES)
    case.clear_stream_err(1 << model.STREAM_ERR['NO_FILE'])

    # FULL FILE AND SLICES
    file = case.file(3, ALL_TILES, 64, 48, 32)
    pieces = [case.image_slice(file, 24, 12, fmt=index % 2) for index in range(30)]
    code = enc.encode_file(file, pieces)
    case.load(code)
    for slice_code in code['slices']:
        case.pool(slice_code)
    case.wait_sent()
    case.expect_tiles_loaded()
    case.expect_stream_err()
    case.end_segment()


def reset_ring(case):
    case.watchdog(120000)
    file = case.file(4, ALL_TILES, 48, 48, 16)
    pieces = [case.image_slice(file, 24, 16, fmt=index % 2) for index in range(60)]
    code = enc.encode_file(file, pieces)
    case.load(code)
    case.ring_read(TOP, REG_ID, 0xC7)
    case.set_tile_enable(0x1F)
    for slice_code in code['slices'][:40]:
        case.pool(slice_code)

    # RING RESETS IN MID-TRAFFIC
    # Core registers keep their values across a ring reset.
    case.idle(600)
    case.command(RING_RESET, 2, 5)
    case.ring_first(TOP, REG_ID, 0xC7)
    case.ring_read(TOP, REG_TILE_ENABLE, 0x1F)
    for tile in range(TILES):
        case.ring_read(stop_of(tile), REG_FILE, 0x14, tries=2)
    case.idle(300)
    case.command(RING_RESET, 1, 3)
    case.ring_first(TOP, REG_TILE_ENABLE, 0x1F)
    case.ring_write(TOP, REG_STREAM_ERR_CLEAR, 0x00)
    for slice_code in code['slices'][40:]:
        case.pool(slice_code)
    case.wait_sent()

    # TILE_ENABLE FROM BEFORE THE RING RESETS
    other = case.file(5, ALL_TILES, 16, 16, 4)
    other_pieces = [case.image_slice(other, 16, 8) for _ in range(20)]
    other_code = enc.encode_file(other, other_pieces)
    case.load(other_code)
    for slice_code in other_code['slices']:
        case.pool(slice_code)
    case.wait_sent()
    case.expect_tiles_loaded()
    case.ring_read(stop_of(5), REG_FILE, 0x14, tries=4)
    case.expect_stream_err()
    case.end_segment()


def rates(case):
    case.watchdog(150000)

    # UNEQUAL RATES AND A LONG FLAT RUN
    # The run of the flat slice holds its lane for several thousand cycles while its FIFO stays
    # full, so the source must keep feeding the other lanes from their space bits.
    file = case.file(8, 0x0F, 160, 120, 32)
    flat_image = good_image(case, file, 64, 24, 'random')
    for index in range(64, 64 + 1280):
        flat_image[index] = (flat_image[63][0], flat_image[63][1])
    flat = {'width': 64, 'height': 24, 'format': 0, 'file': 8, 'tag': None,
            'line_base': case.line_base(64 * 24), 'image': flat_image}
    others = []
    for index in range(30):
        style = ('random', 'mixed', 'flat')[index % 3]
        width, height = [(32, 8), (16, 16), (48, 6)][index % 3]
        others.append(case.image_slice(file, width, height, style, fmt=index % 2))
    code = enc.encode_file(file, [flat] + others)
    case.load(code)
    case.note(1)
    case.pool(code['slices'][0], label=1)
    for slice_code in code['slices'][1:]:
        case.pool(slice_code, label=2)
    case.wait_done(2)
    case.expect_busy(1)
    case.wait_done(1)

    # ONE SLICE TOO MANY FOR A FILE IN ONE TILE
    case.note(2)
    small = case.file(9, 0x10, 20, 16, 4)
    small_pieces = [case.image_slice(small, 16, 8, ('random', 'mixed')[index % 2]) for index in range(8)]
    small_code = enc.encode_file(small, small_pieces)
    case.load(small_code)
    opened = [enc.slice_words(small_code['slices'][index], 24 + index) for index in range(4)]
    if min(len(words) for words in opened) < 4:
        raise RuntimeError('rates: a slice kept open has fewer than three data words')
    for words in opened:
        case.send_words(words[:2], label=3)
    case.send_words(enc.slice_words(small_code['slices'][4], 28), label=3)
    case.expect_stream_err()
    longest = max(len(words) for words in opened)
    for position in range(2, longest):
        for words in opened:
            if position < len(words):
                case.send_words([words[position]], label=3)
    case.wait_done(3)
    case.clear_stream_err(1 << model.STREAM_ERR['TOO_MANY_SLICES'])

    # LATER TRAFFIC ON BOTH FILES
    case.note(3)
    for slice_code in small_code['slices'][5:]:
        case.pool(slice_code, label=4)
    for slice_code in code['slices'][1:9]:
        moved = dict(slice_code)
        moved['open_payload'] = model.open_payload(*slice_shape(slice_code), case.line_base(slice_code['blocks']), 8)
        case.pool(moved, label=4)
    case.wait_sent()
    case.wait_done(4)
    case.expect_stream_err()
    case.end_segment()


def slice_shape(slice_code):
    fields = model.parse_open(slice_code['open_payload'])
    return fields['width'], fields['height'], fields['format']


def limits(case):
    # Long slices in tiles 0 to 2, full codebooks in tiles 3 to 5. Both files load before any
    # slice, because a load holds the stream until its last global word.
    case.watchdog(200000)

    # WIDE SLICES AND LONG COUNTS
    file = case.file(10, 0x07, 32, 32, 16)
    pieces = []

    # 4,096-texel-wide BC4 slice
    pieces.append(case.image_slice(file, 1024, 2, 'mixed', fmt=1))

    # Flat slice in one data word
    pieces.append(case.image_slice(file, 1024, 1, 'flat', fmt=0))

    # Selector run from the first row to the end of the second, in a count of two chunks
    image = good_image(case, file, 1024, 2)
    for index in range(500, 2048):
        image[index] = image[499]
    pieces.append({'width': 1024, 'height': 2, 'format': 0, 'file': 10, 'tag': None,
                   'line_base': case.line_base(2048), 'image': image})

    # Repeat counts of three chunks, also written with a spare zero chunk
    for padded in (False, True):
        endpoint = case.rng.randrange(32)
        image = [(endpoint, case.rng.randrange(32)) for _ in range(1024 * 2)]
        items = enc.image_symbols(image, 1024, 2, 32, 32, 16, repeats=True, runs=False)
        pieces.append(case.symbol_slice(file, 1024, 2, pad_repeats(items) if padded else items))
    code = enc.encode_file(file, pieces)
    if len(code['slices'][1]['payloads']) != 1:
        raise RuntimeError('limits: the flat slice takes %d words' % len(code['slices'][1]['payloads']))
    counts = [item[1] for item in code['slices'][3]['items'] if item[0] == 'V4']
    if not counts or max(counts) < 256:
        raise RuntimeError('limits: no repeat count of three chunks')
    runs = [item[1] for item in code['slices'][2]['items'] if item[0] == 'V7']
    if not runs or max(runs) < 1024:
        raise RuntimeError('limits: no run over a whole row')

    # FULL CODEBOOKS AND HISTORY
    # The selector codebook is coded with codes of every length up to 16 bits.
    full = case.file(11, 0x38, 1024, 1024, 64)
    full_pieces = [top_symbol_slice(case, full)]
    for index in range(12):
        full_pieces.append(case.image_slice(full, 64, 8, ('random', 'mixed')[index % 2], fmt=index % 2))
    full['selectors'], delta_lengths = deep_selectors(case.rng, len(full['selectors']))
    full_code = with_selector_lengths(enc.encode_file(full, full_pieces), full['selectors'], delta_lengths)

    case.load(full_code)
    case.load(code)
    for slice_code in code['slices'] + full_code['slices']:
        case.pool(slice_code)

    # LONG CODES OF THE SPECIAL SYMBOLS
    # Each file has the repeat, run and escape symbols at one code length. The files load into the
    # tiles of the full file once its slices are sent. Each load waits for the slice of the one
    # before, because a header that waits for the builder holds the stream, which the long slices
    # of tiles 0 to 2 need.
    case.wait_sent(full['number'])
    for label, (tile, length, wrap) in enumerate(SPECIAL_FILES, SPECIAL_LABEL):
        special_code = special_file(case, length, tile, wrap)
        case.load(special_code)
        case.pool(special_code['slices'][0], label=label)
        case.wait_done(label)
    case.wait_sent()
    case.expect_stream_err()
    case.end_segment()


# Tile, code length and code form of each file.
SPECIAL_FILES = ((3, 12, False), (4, 13, True), (5, 14, False), (3, 15, True), (4, 16, False))
SPECIAL_LABEL = 1
SPECIAL_WIDTH = 16
SPECIAL_HEIGHT = 8


def chain_lengths(size, symbols, special, length, wrap=False):
    # One code at each shorter length, then the other symbols at the full length, where the
    # special symbol takes the last code, as it has the largest value in its table. Without wrap
    # the table is complete. With wrap the code of length - 12 is left out and three codes share
    # the full length. The last is then two above a first code that ends in 0xFFE, so its low 12
    # bits wrap around to zero.
    shorter = [value for value in range(1, length) if not (wrap and value == length - 12)]
    if len(symbols) != length or special in symbols:
        raise ValueError('a chain of length %d needs %d other symbols' % (length, length))
    lengths = [0] * size
    for position, symbol in enumerate(symbols):
        lengths[symbol] = shorter[position] if position < len(shorter) else length
    lengths[special] = length
    return lengths


def special_symbols(rng, selector_count, history_size, endpoint_count):
    # 16 x 8 blocks. Four repeats of three prediction symbols, the last over two row pairs, a run
    # of 8 blocks and an escaped run of 91, each of a selector moved forward to history slot 0.
    run = selector_count + history_size
    groups = {0: [('P', 0xFF)], 1: [('P', model.REPEAT_SYMBOL), ('V4', 4)],
              8: [('P', 0x55)], 9: [('P', model.REPEAT_SYMBOL), ('V4', 0)],
              12: [('P', 0xFF)], 13: [('P', model.REPEAT_SYMBOL), ('V4', 0)],
              16: [('P', 0x5F)], 17: [('P', model.REPEAT_SYMBOL), ('V4', 11)],
              31: [('P', 0xFF)]}
    first, second, third, fourth, fifth = rng.sample(range(1, selector_count), 5)
    history = [selector_count + slot for slot in (7, 3, 1, 4, 2)]
    selectors = {0: [('S', first)], 1: [('S', second)], 2: [('S', third)], 3: [('S', fourth)],
                 4: [('S', history[0])], 5: [('S', history[1])], 6: [('S', history[2])],
                 7: [('S', run), ('L', 5)],
                 15: [('S', fifth)], 16: [('S', history[3])], 17: [('S', history[4])], 18: [('S', history[2])],
                 19: [('S', run), ('L', model.RUN_ESCAPE), ('V7', 88)]}
    tail = [first, second, third, fourth, fifth] + history
    for block in range(110, SPECIAL_WIDTH * SPECIAL_HEIGHT):
        selectors[block] = [('S', rng.choice(tail))]

    items = []
    groups_per_row = SPECIAL_WIDTH // 2
    symbol = 0
    group_symbols = []
    for group in range(groups_per_row * SPECIAL_HEIGHT // 2):
        if group in groups and groups[group][0][1] != model.REPEAT_SYMBOL:
            symbol = groups[group][0][1]
        group_symbols.append(symbol)
    for y in range(SPECIAL_HEIGHT):
        for x in range(SPECIAL_WIDTH):
            group = (y // 2) * groups_per_row + x // 2
            if x % 2 == 0 and y % 2 == 0:
                items += groups.get(group, [])
            if (group_symbols[group] >> (2 * (x % 2) + 4 * (y % 2))) & 3 == 3:
                items.append(('D', rng.randrange(endpoint_count)))
            items += selectors.get(y * SPECIAL_WIDTH + x, [])
    return items, [0xFF, 0x55, 0x5F], [5], tail


def special_file(case, length, tile, wrap):
    # Tables 0, 2 and 3 are chains whose longest codes go to the repeat, run and escape symbols.
    endpoints, selectors, history = 12, 12, 8
    number = length - 10
    rng = case.rng
    items, predictions, run_lengths, selector_symbols = special_symbols(rng, selectors, history, endpoints)
    run = selectors + history
    filler_predictions = [value for value in range(256) if value not in predictions]
    filler_selectors = [value for value in range(run) if value not in selector_symbols]
    filler_lengths = [value for value in range(model.RUN_ESCAPE) if value not in run_lengths]
    tables = {}
    for table, used, fillers, size, special in (
            (0, predictions, filler_predictions, model.PREDICTION_SYMBOLS, model.REPEAT_SYMBOL),
            (2, selector_symbols, filler_selectors, run + 1, run),
            (3, run_lengths, filler_lengths, model.RUN_SYMBOLS, model.RUN_ESCAPE)):
        chain = used + rng.sample(fillers, length - len(used))
        tables[table] = chain_lengths(size, chain, special, length, wrap)
    file = case.file(number, 1 << tile, endpoints, selectors, history, table_lengths=tables)
    piece = case.symbol_slice(file, SPECIAL_WIDTH, SPECIAL_HEIGHT, items, fmt=length % 2)
    code = enc.encode_file(file, [piece])

    # The builder's own reading of the tables must give each special symbol the intended length, and
    # the slice must decode whole.
    build = model.build_file(code['header_payload'], code['global_payloads'])
    for table, special in ((0, model.REPEAT_SYMBOL), (2, run), (3, model.RUN_ESCAPE)):
        code_value, found = model.code_words(build['lengths'][table]).get(special, (0, 0))
        if found != length:
            raise RuntimeError('limits: special symbol %d of table %d has a %d-bit code, not %d'
                               % (special, table, found, length))
        first = model.canonical(build['lengths'][table])['first_code'][length]
        if wrap and (code_value % 4096 or first % 4096 != 0xFFE):
            raise RuntimeError('limits: the %d-bit code %#x of table %d does not wrap from %#x'
                               % (length, code_value, table, first))
    result = model.decode_slice(model.tile_state(build), code['slices'][0]['open_payload'],
                                code['slices'][0]['payloads'])
    if result['error'] or len(result['blocks']) != SPECIAL_WIDTH * SPECIAL_HEIGHT:
        raise RuntimeError('limits: the %d-bit special slice stops with class %d after %d blocks'
                           % (length, result['error'], len(result['blocks'])))
    return code


def deep_selectors(rng, count):
    # Byte deltas of 17 values, with code lengths 1 to 15, 16 and 16. Half of the deltas take
    # one of the four longest codes.
    values = rng.sample(range(256), 17)
    lengths = [0] * 256
    for position, value in enumerate(values):
        lengths[value] = min(position + 1, 16)
    rows = [rng.randrange(256) for _ in range(4)]
    selectors = [model.selector_entry(rows)]
    for _ in range(count - 1):
        rows = [byte ^ rng.choice(values[-4:] if rng.random() < 0.5 else values) for byte in rows]
        selectors.append(model.selector_entry(rows))
    return selectors, lengths


def with_selector_lengths(code, selectors, lengths):
    # Rewrites the selector section of an encoded file with the given delta code lengths.
    writer = enc.BitWriter()
    writer.bits(0, 3)                      # global, hybrid and raw flags
    enc.write_huffman_table(writer, enc.trimmed(lengths))
    rows = [[(selector >> (8 * row)) & 0xFF for row in range(4)] for selector in selectors]
    for byte in rows[0]:
        writer.bits(byte, 8)
    codes = model.code_words(lengths)
    for previous, current in zip(rows, rows[1:]):
        for row in range(4):
            writer.code(*codes[previous[row] ^ current[row]])

    header = model.parse_header(code['header_payload'])
    payloads = code['global_payloads']
    endpoint_payloads = payloads[:header['endpoint_words']]
    table_payloads = payloads[header['endpoint_words'] + header['selector_words']:]
    selector_payloads = writer.payloads()
    payloads = endpoint_payloads + selector_payloads + table_payloads
    header_payload = model.header_payload(header['mask'], header['file'], header['endpoint_count'],
                                          header['selector_count'], len(endpoint_payloads),
                                          len(selector_payloads), len(table_payloads))
    if model.build_file(header_payload, payloads)['selectors'] != selectors:
        raise RuntimeError('the rewritten selector section decodes to other selectors')
    return dict(code, header_payload=header_payload, global_payloads=payloads,
                header_word=model.make_word(model.KIND_FILE_HEADER, header_payload),
                global_words=[model.make_word(model.KIND_GLOBAL_DATA, payload) for payload in payloads])


def pad_repeats(items):
    padded = []
    for item in items:
        if item[0] == 'V4' and len(item) == 2:
            chunks = 1
            while item[1] >> (4 * chunks):
                chunks += 1
            padded.append(('V4', item[1], chunks + 1))
        else:
            padded.append(item)
    return padded


def top_symbol_slice(case, file):
    # One row of 67 blocks, all delta coded: the largest delta, the last selector, the last history
    # slot, run length symbol 62 (65 blocks) and a repeat over the other 32 groups.
    endpoints = len(file['endpoints'])
    selectors = len(file['selectors'])
    history = file['history_size']
    symbols = [('P', 0x0F), ('D', endpoints - 1), ('S', selectors - 1), ('D', endpoints - 1),
               ('S', selectors + history - 1),
               ('P', 0x0F), ('D', 0), ('S', run_symbol(file)), ('L', 62), ('D', 1),
               ('P', model.REPEAT_SYMBOL), ('V4', 29)]
    symbols += [('D', (3 * block) % endpoints) for block in range(4, 67)]
    return case.symbol_slice(file, 67, 1, symbols, fmt=1)


ORDER_LABEL = 20


def ring(case):
    case.watchdog(150000)

    # TOP REGISTERS AFTER RESET
    case.ring_first(TOP, REG_ID, 0xC7)
    case.ring_read(TOP, REG_STREAM_ERR, 0x00)
    case.ring_read(TOP, REG_TILE_ENABLE, ALL_TILES)
    case.ring_read(TOP, REG_STATUS, 0x00)
    case.ring_read(TOP, REG_TILES_LOADED, 0x00)
    for address, value in ((REG_LANE_BUSY, 0), (REG_FILE, 0), (REG_ERR_SUMMARY, 0), (REG_MBIST, 0),
                           (REG_CONFLICTS_LO, 0), (REG_CONFLICTS_HI, 0)):
        case.ring_read(stop_of(2), address, value)
    for lane in range(LANES):
        case.ring_read(stop_of(2), REG_LANE_ERR + lane, 0)
    case.capture_read(TOP, REG_ID, 0xC7)
    case.capture_read(stop_of(0), REG_FILE, 0x00)
    case.ring_read(TOP, REG_ID, 0xC7)

    # ONE FILE PER TILE, FOUND THROUGH EACH STOP
    codes = []
    for tile in range(TILES):
        file = case.file(tile + 1, 1 << tile, 4 + tile, 3 + tile, 2)
        pieces = [case.image_slice(file, 16, 8 + 8 * (tile % 2), fmt=index % 2) for index in range(4)]
        code = enc.encode_file(file, pieces)
        case.load(code)
        codes.append(code)
    case.expect_tiles_loaded(tries=20)
    for tile in range(TILES):
        case.ring_read(stop_of(tile), REG_FILE, 0x10 | (tile + 1), tries=8)

    # MERGER AND LINE ARBITER ORDER WITH EVERY TILE AND LANE WAITING
    # The L2 takes nothing until every lane holds a finished line, then one line in four cycles,
    # so that all six tiles request at every grant. Each tile's four slices hold its four lanes and
    # have more lines than the window takes from them, so all four lanes request at every grant of
    # the tile's line arbiter as well.
    case.mode(100, 0)
    for tile, code in enumerate(codes):
        for slice_code in code['slices']:
            case.pool(slice_code, label=ORDER_LABEL + tile)
    case.idle(300)
    case.ring_nonzero(stop_of(3), REG_LANE_BUSY, (1 << LANES) - 1)
    case.ring_print(TOP, REG_STATUS)
    case.tile_order(16 * TILES, ORDER_LABEL, lanes=True)
    case.mode(0, 0, l2_period=4)
    case.wait_tile_order()
    case.mode(0, 0)
    case.wait_sent()
    for tile in range(TILES):
        case.wait_done(ORDER_LABEL + tile)
    case.idle(200)
    case.ring_read(stop_of(3), REG_LANE_BUSY, 0x00, tries=4)
    case.ring_print(stop_of(3), REG_CONFLICTS_LO)
    case.ring_print(stop_of(3), REG_CONFLICTS_HI)

    # WRITES, ONE REFUSED WHILE THE STOP IS BUSY
    case.ring_pair((TOP, REG_TILE_ENABLE, 0x3E), (TOP, REG_TILE_ENABLE, 0x21), 1, 0)
    case.ring_read(TOP, REG_TILE_ENABLE, 0x3E, tries=4)
    case.tile_enable = 0x3E
    case.stream.append((('tile_enable', 0x3E), False))

    # CUT PACKET AND A PACKET FOR NO STOP
    # The two bytes of a cut write must not reach the register, and the byte count restarts.
    case.ring_raw([0x80 | (TOP << 4), REG_TILE_ENABLE])
    case.ring_read(TOP, REG_TILE_ENABLE, 0x3E)
    case.ring_raw([0x80 | (7 << 4), REG_TILE_ENABLE, 0x01])
    case.ring_raw([0x00 | (7 << 4), REG_ID, 0x00])
    case.ring_read(TOP, REG_TILE_ENABLE, 0x3E)

    # TILE_ENABLE TAKEN AT THE NEXT HEADER
    # Tile 0 keeps decoding its own file; the header for tiles 0 and 1 loads only tile 1.
    moved = dict(codes[0]['slices'][0])
    moved['open_payload'] = model.open_payload(*slice_shape(moved), case.line_base(moved['blocks']), 1)
    case.pool(moved, label=2, capacity=LANES)
    case.wait_done(2)
    file = case.file(7, 0x03, 8, 8, 4)
    pieces = [case.image_slice(file, 16, 8) for _ in range(6)]
    code = enc.encode_file(file, pieces)
    case.load(code)
    case.ring_read(stop_of(0), REG_FILE, 0x11, tries=8)
    case.ring_read(stop_of(1), REG_FILE, 0x17, tries=20)
    for slice_code in code['slices']:
        case.pool(slice_code, label=3)
    case.wait_sent()
    case.wait_done(3)
    case.set_tile_enable(ALL_TILES)

    # STREAM_ERR_CLEAR AND ERR_CLEAR
    case.send_words([model.make_word(model.KIND_GLOBAL_DATA, 0x5A)])
    case.expect_stream_err()
    case.clear_stream_err(1 << model.STREAM_ERR['STRAY_GLOBAL'])
    for tile in (0, 5):
        case.ring_write(stop_of(tile), REG_ERR_CLEAR, (1 << LANES) - 1)
        case.ring_read(stop_of(tile), REG_ERR_SUMMARY, 0x00, tries=2)
    case.ring_print(TOP, REG_STATUS)
    case.expect_stream_err()
    case.end_segment()


def backpressure(case):
    case.watchdog(150000)
    file = case.file(12, ALL_TILES, 150, 120, 16)
    pieces = [case.image_slice(file, case.rng.choice((8, 16, 24)), case.rng.choice((4, 8, 12)),
                               case.rng.choice(('mixed', 'random', 'flat')), fmt=index % 2)
              for index in range(90)]
    dense = [case.image_slice(file, 24, 12, 'random', fmt=index % 2) for index in range(32)]
    code = enc.encode_file(file, pieces + dense)
    case.mode(40, 20)
    case.load(code)
    case.note(1)
    for slice_code in code['slices'][:45]:
        case.pool(slice_code)
    case.wait_sent()
    case.note(2)
    case.mode(85, 60)
    for slice_code in code['slices'][45:90]:
        case.pool(slice_code)
    case.wait_sent()
    case.mode(0, 0)
    case.expect_stream_err()

    # SPACE OF FULL LANES
    # L2 takes nothing while one slice per lane is sent, every tag in turn, so that every lane
    # input FIFO fills. Each space bit must fall in time to keep its words off the port.
    case.wait_done(0)
    for episode, first in enumerate((0, LANES * TILES)):
        case.note(3 + episode)
        case.command(FULL_LANES, 1)
        case.mode(100, 0)
        tags = list(range(first, min(32, first + LANES * TILES)))
        for tag in tags:
            slice_code = code['slices'][90 + tag]
            if len(slice_code['payloads']) < 16:
                raise RuntimeError('backpressure: a slice for a full lane has only %d words' % len(slice_code['payloads']))
            case.pool(slice_code, tag=tag, label=3 + episode)
        case.command(FULL_LANES, 3 | (len(tags) << 8))
        case.mode(0, 0)
        case.wait_sent()
        case.wait_done(3 + episode)
        case.command(FULL_LANES, 0)
    case.expect_stream_err()
    case.end_segment()


def mbist(case):
    # The fault run forces bit 0 of every read of selector bank 1 in tile 2, from the start, so
    # its traffic leaves tile 2 out. The run without the fault does the same to keep one list of
    # expected lines.
    case.watchdog(200000)

    # TRAFFIC BEFORE THE TEST
    # Every slice must be finished before mbist_en rises.
    file = case.file(13, 0x3B, 24, 20, 8)
    pieces = [case.image_slice(file, 16, 8, fmt=index % 2) for index in range(6)]
    code = enc.encode_file(file, pieces)
    case.load(code)
    for slice_code in code['slices']:
        case.pool(slice_code, label=1)
    case.wait_sent()
    case.wait_done(1)
    case.expect_tiles_loaded()
    case.end_segment()
    case.idle(50)

    # MEMORY TEST
    case.condition = WITHOUT_FAULT
    case.command(MBIST, 1, 0)
    for tile in range(TILES):
        case.ring_read(stop_of(tile), REG_MBIST, 0x01, 0x3F, tries=4)
    case.ring_read(TOP, REG_STATUS, 0x01, 0x03, tries=4)
    case.condition = WITH_FAULT
    case.command(MBIST, 1, 1)
    for tile in range(TILES):
        case.ring_read(stop_of(tile), REG_MBIST, (0x17 if tile == 2 else 0x01), 0x3F, tries=4)
    case.ring_read(TOP, REG_STATUS, 0x03, 0x03, tries=4)
    case.condition = ALWAYS
    case.command(MBIST, 0, 0)
    case.ring_read(TOP, REG_TILES_LOADED, 0x00, tries=8)
    case.ring_read(stop_of(0), REG_FILE, 0x00, 0x10, tries=4)

    # RELOAD AND TRAFFIC
    case.condition = WITH_FAULT
    case.set_tile_enable(0x3B)
    case.condition = ALWAYS
    file = case.file(14, ALL_TILES, 40, 32, 16)
    pieces = [case.image_slice(file, 16, 12, fmt=index % 2) for index in range(12)]
    code = enc.encode_file(file, pieces)
    case.load(code)
    case.group_capacity[14] = LANES * 5
    for slice_code in code['slices']:
        case.pool(slice_code)
    case.wait_sent()
    case.condition = WITHOUT_FAULT
    case.ring_read(TOP, REG_TILES_LOADED, ALL_TILES, tries=4)
    case.condition = WITH_FAULT
    case.ring_read(TOP, REG_TILES_LOADED, 0x3B, tries=4)
    case.condition = ALWAYS
    case.expect_stream_err()
    case.end_segment()


RUNS = {
    'workload': workload,
    'all_delta': all_delta,
    'table_masks': table_masks,
    'errors': errors,
    'reset_core': reset_core,
    'reset_ring': reset_ring,
    'rates': rates,
    'limits': limits,
    'ring': ring,
    'backpressure': backpressure,
    'mbist': mbist,
}


def main():
    parser = argparse.ArgumentParser(description='Writes the bench cases into tests/cases.')
    parser.add_argument('runs', nargs='*', help='runs to make (default: all)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for position, name in enumerate(RUNS):
        if name not in names:
            continue
        case = Case(name, 1000 + position, (position + 1) << 20)
        RUNS[name](case)
        commands, lines = case.write(os.path.join(arguments.out, name))
        print('%-13s %6d commands %6d lines' % (name, commands, lines))


if __name__ == '__main__':
    main()
