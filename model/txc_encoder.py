import heapq
import random
import sys

import txc_model as model
from txc_model import (KIND_FILE_HEADER, KIND_GLOBAL_DATA, KIND_SLICE_DATA, KIND_SLICE_OPEN,
                       LANES, PAYLOAD_BITS, TILES, make_word)

# BIT WRITER


class BitWriter:
    def __init__(self):
        self.words = []
        self.current = 0
        self.filled = 0

    def bits(self, value, count):
        if value < 0 or value >> count:
            raise ValueError('%d does not fit %d bits' % (value, count))
        while count:
            take = min(count, PAYLOAD_BITS - self.filled)
            self.current |= (value & ((1 << take) - 1)) << self.filled
            value >>= take
            count -= take
            self.filled += take
            if self.filled == PAYLOAD_BITS:
                self.words.append(self.current)
                self.current = 0
                self.filled = 0

    def code(self, code, length):
        # Most significant bit first.
        for shift in range(length - 1, -1, -1):
            self.bits((code >> shift) & 1, 1)

    def vlc(self, value, chunk_bits, min_chunks=1):
        chunks = 0
        while True:
            chunk = value & ((1 << chunk_bits) - 1)
            value >>= chunk_bits
            chunks += 1
            more = value != 0 or chunks < min_chunks
            self.bits(chunk | (int(more) << chunk_bits), chunk_bits + 1)
            if not more:
                return

    def __len__(self):
        return PAYLOAD_BITS * len(self.words) + self.filled

    def payloads(self):
        words = self.words + ([self.current] if self.filled else [])
        return words or [0]


# HUFFMAN CODES

def huffman_lengths(frequencies, limit):
    # Code lengths from frequencies, at most limit bits; one used symbol gets a 1-bit code.
    lengths = [0] * len(frequencies)
    used = [symbol for symbol, frequency in enumerate(frequencies) if frequency > 0]
    if len(used) == 1:
        lengths[used[0]] = 1
    if len(used) <= 1:
        return lengths

    weights = [frequencies[symbol] for symbol in used]
    while True:
        parent = [None] * (2 * len(used) - 1)
        heap = [(weight, node) for node, weight in enumerate(weights)]
        heapq.heapify(heap)
        node = len(used)
        while len(heap) > 1:
            weight_a, node_a = heapq.heappop(heap)
            weight_b, node_b = heapq.heappop(heap)
            parent[node_a] = node
            parent[node_b] = node
            heapq.heappush(heap, (weight_a + weight_b, node))
            node += 1
        depth = [0] * len(parent)
        for inner in range(len(parent) - 2, -1, -1):
            depth[inner] = depth[parent[inner]] + 1
        if max(depth[:len(used)]) <= limit:
            break
        # Halve the weights until the longest code fits.
        weights = [(weight + 1) // 2 for weight in weights]

    for leaf, symbol in enumerate(used):
        lengths[symbol] = depth[leaf]
    return lengths


def trimmed(lengths):
    count = len(lengths)
    while count and lengths[count - 1] == 0:
        count -= 1
    return list(lengths[:count])


def length_items(lengths):
    # Code sizes as code length symbols (symbol, extra value, extra bits), runs where they help.
    items = []
    position = 0
    while position < len(lengths):
        value = lengths[position]
        run = 1
        while position + run < len(lengths) and lengths[position + run] == value:
            run += 1
        position += run
        if value == 0:
            while run >= 11:
                take = min(run, 138)
                items.append((18, take - 11, 7))
                run -= take
            if run >= 3:
                items.append((17, run - 3, 3))
                run = 0
            items += [(0, 0, 0)] * run
        else:
            items.append((value, 0, 0))
            run -= 1
            while run >= 7:
                take = min(run, 134)
                items.append((20, take - 7, 7))
                run -= take
            if run >= 3:
                items.append((19, run - 3, 2))
                run = 0
            items += [(value, 0, 0)] * run
    return items


def write_huffman_table(writer, lengths, items=None):
    # items, if given, replace the code size symbols (for malformed tables).
    writer.bits(len(lengths), 14)
    if not lengths:
        return
    if items is None:
        items = length_items(lengths)
    frequencies = [0] * 21
    for symbol, _, _ in items:
        frequencies[symbol] += 1
    code_length_sizes = huffman_lengths(frequencies, 7)
    used = [i for i, symbol in enumerate(model.CODE_LENGTH_ORDER) if code_length_sizes[symbol]]
    count = used[-1] + 1
    writer.bits(count, 5)
    for i in range(count):
        writer.bits(code_length_sizes[model.CODE_LENGTH_ORDER[i]], 3)
    codes = model.code_words(code_length_sizes)
    for symbol, extra, extra_bits in items:
        writer.code(*codes[symbol])
        if extra_bits:
            writer.bits(extra, extra_bits)


def invalid_window(lengths):
    # A 16-bit window that no code of the table matches.
    limit = model.canonical(lengths)['limit'][16]
    if limit >= 1 << 16:
        raise ValueError('table is complete, every window is a code')
    return limit


def make_incomplete(lengths):
    # Lengthen one code of the longest length below 16 by one bit.
    lengths = list(lengths)
    table = model.canonical(lengths)
    if table['limit'][16] < 1 << 16:
        return lengths
    for length in range(15, 0, -1):
        candidates = [symbol for symbol in table['symbols'] if lengths[symbol] == length]
        if candidates:
            lengths[candidates[-1]] = length + 1
            return lengths
    raise ValueError('no code can be lengthened')


def frequency_table(symbols, size):
    frequencies = [0] * size
    for symbol in symbols:
        frequencies[symbol] += 1
    return frequencies


# CODEBOOK SECTIONS

def endpoint_section(endpoints, grey):
    sequence = []
    previous = [16, 16, 16]
    intensity = 0
    for red, green, blue, new_intensity in endpoints:
        sequence.append((3, (new_intensity - intensity) & 7))
        intensity = new_intensity
        for component, value in enumerate((red, green, blue)[:1 if grey else 3]):
            old = previous[component]
            table = 0 if old <= 9 else 1 if old <= 21 else 2
            sequence.append((table, (value - old) & 31))
            previous[component] = value

    tables = []
    for table in range(4):
        size = 8 if table == 3 else 32
        frequencies = frequency_table([symbol for index, symbol in sequence if index == table], size)
        tables.append(trimmed(huffman_lengths(frequencies, 16)))

    writer = BitWriter()
    for lengths in tables:
        write_huffman_table(writer, lengths)
    writer.bits(int(bool(grey)), 1)
    codes = [model.code_words(lengths) for lengths in tables]
    for table, symbol in sequence:
        writer.code(*codes[table][symbol])
    return writer


def selector_section(selectors, raw, flags=(0, 0)):
    writer = BitWriter()
    writer.bits(flags[0], 1)
    writer.bits(flags[1], 1)
    writer.bits(int(bool(raw)), 1)
    rows = [[(selector >> (8 * row)) & 0xFF for row in range(4)] for selector in selectors]
    if raw:
        for selector_rows in rows:
            for byte in selector_rows:
                writer.bits(byte, 8)
        return writer

    deltas = [rows[i][row] ^ rows[i - 1][row] for i in range(1, len(rows)) for row in range(4)]
    lengths = trimmed(huffman_lengths(frequency_table(deltas, 256), 16))
    write_huffman_table(writer, lengths)
    for byte in rows[0]:
        writer.bits(byte, 8)
    codes = model.code_words(lengths)
    for delta in deltas:
        writer.code(*codes[delta])
    return writer


def table_section(lengths, history_size, size_items=None):
    writer = BitWriter()
    for table, table_lengths in enumerate(lengths):
        write_huffman_table(writer, table_lengths, (size_items or {}).get(table))
    writer.bits(history_size & 0x1FFF, 13)
    return writer


# SLICE SYMBOLS

def choose_prediction(image, width, x, y, delta_only):
    if delta_only:
        return 3
    endpoint = image[y * width + x][0]
    if x > 0 and image[y * width + x - 1][0] == endpoint:
        return 0
    if y > 0 and image[(y - 1) * width + x][0] == endpoint:
        return 1
    if x > 0 and y > 0 and image[(y - 1) * width + x - 1][0] == endpoint:
        return 2
    return 3


def image_symbols(image, width, height, endpoint_count, selector_count, history_size,
                  delta_only=False, repeats=True, runs=True, history=True, marks=None):
    # Symbol list of a slice from its (endpoint index, selector index) per block. marks, if given,
    # receives per block the item positions where the block and its selector part start.
    history_size = max(1, min(history_size, model.MAX_HISTORY))

    # GROUP SYMBOLS
    group_symbols = []
    for y in range(0, height, 2):
        for x in range(0, width, 2):
            symbol = 0
            for pair, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
                if x + dx < width and y + dy < height:
                    symbol |= choose_prediction(image, width, x + dx, y + dy, delta_only) << (2 * pair)
            group_symbols.append(symbol)

    # GROUP REPEATS
    group_items = {}
    previous_symbol = 0
    group = 0
    while group < len(group_symbols):
        symbol = group_symbols[group]
        covered = 1
        while group + covered < len(group_symbols) and group_symbols[group + covered] == symbol:
            covered += 1
        if repeats and symbol == previous_symbol and covered >= 3:
            group_items[group] = [('P', model.REPEAT_SYMBOL), ('V4', covered - 3)]
            group += covered
        else:
            group_items[group] = [('P', symbol)]
            previous_symbol = symbol
            group += 1

    # BLOCK WALK
    items = []
    entries = [0] * history_size
    rover = history_size // 2
    run_left = 0
    previous_endpoint = 0
    groups_per_row = (width + 1) // 2
    lower_symbols = [0] * groups_per_row
    total_blocks = width * height
    for y in range(height):
        for x in range(width):
            index = y * width + x
            endpoint, selector = image[index]
            block_start = len(items)

            if x % 2 == 0 and y % 2 == 0:
                group = (y // 2) * groups_per_row + x // 2
                items += group_items.get(group, [])
                lower_symbols[x // 2] = group_symbols[group] >> 4
                bits = group_symbols[group]
            elif x % 2 == 0:
                bits = lower_symbols[x // 2]
            prediction = bits & 3
            bits >>= 2
            if prediction == 3:
                items.append(('D', (endpoint - previous_endpoint) % endpoint_count))
            previous_endpoint = endpoint
            if marks is not None:
                marks.append((block_start, len(items)))

            if run_left:
                run_left -= 1
                continue
            if runs and selector == entries[0]:
                length = 1
                while index + length < total_blocks and image[index + length][1] == selector:
                    length += 1
                if length >= 3:
                    items.append(('S', selector_count + history_size))
                    if length - 3 < model.RUN_ESCAPE:
                        items.append(('L', length - 3))
                    else:
                        items += [('L', model.RUN_ESCAPE), ('V7', length - 3)]
                    run_left = length - 1
                    continue
            if history and selector in entries:
                position = entries.index(selector)
                items.append(('S', selector_count + position))
                if position:
                    entries[position], entries[position // 2] = entries[position // 2], entries[position]
            else:
                items.append(('S', selector))
                entries[rover] = selector
                rover += 1
                if rover == history_size:
                    rover = history_size // 2
    return items


TABLE_OF_ITEM = {'P': 0, 'D': 1, 'S': 2, 'L': 3}


def slice_payloads(items, lengths):
    codes = [model.code_words(table_lengths) for table_lengths in lengths]
    writer = BitWriter()
    for item in items:
        kind = item[0]
        if kind in TABLE_OF_ITEM:
            writer.code(*codes[TABLE_OF_ITEM[kind]][item[1]])
        elif kind == 'V4':
            writer.vlc(item[1], 4, *item[2:])
        elif kind == 'V7':
            writer.vlc(item[1], 7, *item[2:])
        elif kind == 'B':
            writer.bits(item[1], item[2])
        elif kind == 'X':
            writer.code(invalid_window(lengths[item[1]]), 16)
        else:
            raise ValueError('unknown symbol item %r' % (item,))
    return writer.payloads(), len(writer)


# FILES AND SLICES

def slice_items(file, piece):
    if 'symbols' in piece:
        return list(piece['symbols'])
    return image_symbols(piece['image'], piece['width'], piece['height'], len(file['endpoints']),
                         len(file['selectors']), file['history_size'],
                         delta_only=piece.get('delta_only', False), repeats=piece.get('repeats', True),
                         runs=piece.get('runs', True), history=piece.get('history', True))


def slice_table_lengths(file, item_lists):
    sizes = (model.PREDICTION_SYMBOLS, len(file['endpoints']),
             len(file['selectors']) + min(file['history_size'], model.MAX_HISTORY) + 1, model.RUN_SYMBOLS)
    sizes = [max(size, 1 + max([item[1] for items in item_lists for item in items
                                if TABLE_OF_ITEM.get(item[0]) == table] + [0]))
             for table, size in enumerate(sizes)]
    lengths = []
    for table in range(4):
        symbols = [item[1] for items in item_lists for item in items if TABLE_OF_ITEM.get(item[0]) == table]
        table_lengths = huffman_lengths(frequency_table(symbols, sizes[table]), 16)
        lengths.append(table_lengths if table == 0 else trimmed(table_lengths))

    for table, table_lengths in file.get('table_lengths', {}).items():
        lengths[table] = list(table_lengths)
    for table in file.get('incomplete', ()):
        lengths[table] = make_incomplete(lengths[table])
    for table, count in file.get('table_counts', {}).items():
        lengths[table] = (lengths[table] + [0] * count)[:count]
    return lengths


def encode_file(file, slices):
    # file: endpoints [(r5, g5, b5, intensity)], selectors [32-bit], grey, selector_raw, history_size,
    # number, mask, and optional overrides. slices: dicts with width, height, format, line_base and
    # either image [(endpoint, selector)] or symbols [items].
    item_lists = [slice_items(file, piece) for piece in slices]
    lengths = slice_table_lengths(file, item_lists)

    endpoint_bits = endpoint_section(file['endpoints'], file.get('grey', False))
    selector_bits = selector_section(file['selectors'], file.get('selector_raw', False),
                                     file.get('selector_flags', (0, 0)))
    table_bits = table_section(lengths, file['history_size'], file.get('size_items'))
    sections = [endpoint_bits.payloads() if len(endpoint_bits) else [],
                selector_bits.payloads() if len(selector_bits) else [],
                table_bits.payloads() if len(table_bits) else []]
    global_payloads = sections[0] + sections[1] + sections[2]
    for position, payload in file.get('global_patches', {}).items():
        global_payloads[position] = payload

    counts = file.get('header_counts', (len(file['endpoints']), len(file['selectors'])))
    word_counts = file.get('section_words', [len(section) for section in sections])
    header = model.header_payload(file.get('mask', 0x3F), file.get('number', 0), counts[0], counts[1],
                                  *word_counts)

    codes = []
    for piece, items in zip(slices, item_lists):
        payloads, bit_count = slice_payloads(items, lengths)
        shape = piece.get('words')
        if shape == 'short':
            if len(payloads) < 2:
                raise ValueError('a one-word slice cannot lose a word')
            payloads = payloads[:-1]
        elif shape == 'surplus':
            payloads = payloads + [piece.get('surplus_payload', 0)]
        fmt = piece.get('format', model.FORMAT_BC1)
        if isinstance(fmt, str):
            fmt = model.FORMAT_BC4 if fmt.upper() == 'BC4' else model.FORMAT_BC1
        codes.append({
            'mask': file.get('mask', 0x3F),
            'open_payload': model.open_payload(piece['width'], piece['height'], fmt, piece.get('line_base', 0),
                                               piece.get('file', file.get('number', 0))),
            'payloads': payloads,
            'tag': piece.get('tag'),
            'file': piece.get('file', file.get('number', 0)),
            'blocks': piece['width'] * piece['height'],
            'bits': bit_count,
            'items': items,
        })
    return {
        'header_payload': header,
        'global_payloads': global_payloads,
        'header_word': make_word(KIND_FILE_HEADER, header),
        'global_words': [make_word(KIND_GLOBAL_DATA, payload) for payload in global_payloads],
        'lengths': lengths,
        'slices': codes,
        'mask': file.get('mask', 0x3F),
        'number': file.get('number', 0),
    }


# STREAM ORDER

def file_words(code):
    return [code['header_word']] + code['global_words']


def slice_words(slice_code, tag):
    payloads = slice_code['payloads']
    words = [make_word(KIND_SLICE_OPEN, slice_code['open_payload'], tag)]
    for position, payload in enumerate(payloads):
        words.append(make_word(KIND_SLICE_DATA, payload, tag, position == len(payloads) - 1))
    return words


def file_limit(slice_code, tile_enable=0x3F):
    return LANES * bin(slice_code['mask'] & tile_enable).count('1')


def interleave(slice_codes, max_open=LANES * TILES, first_free_tag=0, per_file=True):
    # The first queued slice whose file is under its open-slice limit (LANES x tiles of its mask)
    # opens whenever one closes. Each slice's data words are spread over its decode time, one word
    # every blocks/words block times, so the source feeds every lane at the rate it consumes.
    queue = list(slice_codes)
    active = []
    open_tags = set()
    open_files = {}
    words = []
    now = 0.0
    sequence = 0
    while queue or active:
        while len(active) < max_open:
            chosen = None
            for position, slice_code in enumerate(queue):
                if per_file and open_files.get(slice_code['file'], 0) >= file_limit(slice_code):
                    continue
                tag = slice_code['tag']
                if tag is None:
                    free = [t for t in range(first_free_tag, 32) if t not in open_tags]
                    if not free:
                        break
                    tag = free[0]
                elif tag in open_tags:
                    continue
                chosen = position
                break
            if chosen is None:
                break
            slice_code = queue.pop(chosen)
            open_tags.add(tag)
            open_files[slice_code['file']] = open_files.get(slice_code['file'], 0) + 1
            slice_words_list = slice_words(slice_code, tag)
            words.append(slice_words_list[0])
            step = slice_code['blocks'] / len(slice_code['payloads'])
            heapq.heappush(active, (now, sequence, tag, slice_words_list[1:], 0, step, slice_code['file']))
            sequence += 1
        if not active:
            raise ValueError('no slice can open')
        time, order, tag, data, position, step, file = heapq.heappop(active)
        now = time
        words.append(data[position])
        if position + 1 < len(data):
            heapq.heappush(active, (time + step, order, tag, data, position + 1, step, file))
        else:
            open_tags.discard(tag)
            open_files[file] -= 1
            now = time + step
    return words


def round_robin(slice_codes, first_free_tag=0):
    # All slices open at once, then one data word of each in turn (at most 32 slices).
    if len(slice_codes) > 32 - first_free_tag:
        raise ValueError('more slices than tags')
    lists = [slice_words(slice_code, first_free_tag + i if slice_code['tag'] is None else slice_code['tag'])
             for i, slice_code in enumerate(slice_codes)]
    words = [slice_list[0] for slice_list in lists]
    for position in range(1, max(len(slice_list) for slice_list in lists)):
        words += [slice_list[position] for slice_list in lists if position < len(slice_list)]
    return words


def sequential(slice_codes):
    words = []
    for slice_code in slice_codes:
        words += slice_words(slice_code, slice_code['tag'] if slice_code['tag'] is not None else 0)
    return words


def file_stream(code, order='interleave', max_open=None):
    if max_open is None:
        max_open = LANES * bin(code['mask']).count('1')
    words = file_words(code)
    if order == 'interleave':
        words += interleave(code['slices'], max_open)
    elif order == 'sequential':
        words += sequential(code['slices'])
    elif order == 'round_robin':
        words += round_robin(code['slices'])
    else:
        raise ValueError('order %r' % order)
    return words


# RANDOM CONTENT

def random_endpoints(rng, count, grey=False):
    endpoints = []
    for _ in range(count):
        red = rng.randrange(32)
        if grey:
            endpoints.append((red, red, red, rng.randrange(8)))
        else:
            endpoints.append((red, rng.randrange(32), rng.randrange(32), rng.randrange(8)))
    return endpoints


def random_selectors(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def random_file(rng, endpoint_count=None, selector_count=None, grey=None, selector_raw=None,
                history_size=None, number=0, mask=0x3F):
    endpoint_count = endpoint_count or rng.choice((1, 2, 5, 17, 64, 200))
    selector_count = selector_count or rng.choice((1, 3, 8, 33, 100, 256))
    grey = rng.random() < 0.2 if grey is None else grey
    return {
        'number': number,
        'mask': mask,
        'endpoints': random_endpoints(rng, endpoint_count, grey),
        'grey': grey,
        'selectors': random_selectors(rng, selector_count),
        'selector_raw': rng.random() < 0.3 if selector_raw is None else selector_raw,
        'history_size': history_size or rng.choice((1, 2, 3, 8, 32, 64)),
    }


def random_image(rng, width, height, endpoint_count, selector_count, style='mixed'):
    # style: 'random' (every block new), 'flat' (one pair), 'mixed' (patches, repeats and noise)
    if style == 'flat':
        pair = (rng.randrange(endpoint_count), rng.randrange(selector_count))
        return [pair] * (width * height)
    image = []
    for y in range(height):
        for x in range(width):
            if style == 'random' or not image:
                image.append((rng.randrange(endpoint_count), rng.randrange(selector_count)))
                continue
            choice = rng.random()
            left = image[-1]
            above = image[-width] if y > 0 else left
            endpoint = left[0] if choice < 0.4 else above[0] if choice < 0.6 else rng.randrange(endpoint_count)
            choice = rng.random()
            selector = left[1] if choice < 0.5 else rng.randrange(min(selector_count, 8)) if choice < 0.8 \
                else rng.randrange(selector_count)
            image.append((endpoint, selector))
    return image


def random_slice(rng, file, width=None, height=None, style='mixed', line_base=0, fmt=None):
    width = width or rng.choice((1, 2, 3, 7, 8, 16, 33))
    height = height or rng.choice((1, 2, 3, 5, 8, 12))
    return {
        'width': width,
        'height': height,
        'format': rng.randrange(2) if fmt is None else fmt,
        'line_base': line_base,
        'file': file.get('number', 0),
        'tag': None,
        'image': random_image(rng, width, height, len(file['endpoints']), len(file['selectors']), style),
    }


def expected_blocks(file, piece):
    # Blocks straight from the chosen indices and codebooks, without any coding.
    fmt = piece.get('format', model.FORMAT_BC1)
    entries = [model.endpoint_entry(*endpoint) for endpoint in file['endpoints']]
    return [model.repack(fmt, entries[endpoint], file['selectors'][selector])
            for endpoint, selector in piece['image']]


def random_case(seed, files=1, slices_per_file=4, order='interleave'):
    # Well-formed stream: each file in its own tiles, slices on separate line ranges.
    rng = random.Random(seed)
    masks = [0x3F] if files == 1 else [0x07, 0x38] if files == 2 else [1 << tile for tile in range(files)]
    file_list = []
    words = []
    line_base = 0x1000
    for number in range(files):
        file = random_file(rng, number=number, mask=masks[number])
        pieces = []
        for _ in range(slices_per_file):
            piece = random_slice(rng, file, line_base=line_base)
            line_base += (piece['width'] * piece['height'] + 7) // 8 + rng.randrange(3)
            pieces.append(piece)
        code = encode_file(file, pieces)
        words += file_stream(code, order)
        file_list.append((file, pieces, code))
    return {'words': words, 'files': file_list}


# DIRECTED CASES

def case_result(name, words, files, expect):
    return {'name': name, 'words': words, 'files': files, 'expect': expect}


def small_file(rng, number=0, mask=0x3F, **overrides):
    file = random_file(rng, endpoint_count=rng.choice((6, 20, 40)), selector_count=rng.choice((5, 12, 30)),
                       history_size=rng.choice((4, 8, 16)), number=number, mask=mask)
    file.update(overrides)
    return file


def follow_slice(rng, file, line_base):
    return random_slice(rng, file, width=rng.choice((5, 8, 12)), height=rng.choice((2, 3, 4)),
                        line_base=line_base)


def marked_items(file, piece, **options):
    marks = []
    items = image_symbols(piece['image'], piece['width'], piece['height'], len(file['endpoints']),
                          len(file['selectors']), file['history_size'], marks=marks, **options)
    return items, marks


def lane_error_case(name, seed, build):
    # build(rng, file, piece) returns the bad symbol list and the expected (class, block).
    rng = random.Random(seed)
    file = small_file(rng)
    piece = random_slice(rng, file, width=8, height=6, line_base=0x100)
    items, expect = build(rng, file, piece)
    bad = dict(piece, symbols=items, reference_image=piece['image'])
    bad.pop('image')
    good = follow_slice(rng, file, 0x200)
    code = encode_file(file, [bad, good])
    words = file_words(code) + sequential(code['slices'])
    return case_result(name, words, [(file, [bad, good], code)],
                       {'lane_errors': [expect, (0, None)], 'stream_err': []})


def build_invalid_code(rng, file, piece):
    file['incomplete'] = [2]
    items, marks = marked_items(file, piece, runs=False)
    return items[:marks[13][1]] + [('X', 2)], (model.LANE_ERR_INVALID_CODE, 13)


def build_left_in_column0(rng, file, piece):
    items, marks = marked_items(file, piece, repeats=False)
    block = 2 * piece['width']
    start = marks[block][0]
    return items[:start] + [('P', items[start][1] & 0xFC)] + items[start + 1:], \
        (model.LANE_ERR_INVALID_PREDICTION, block)


def build_above_in_row0(rng, file, piece):
    items, marks = marked_items(file, piece, repeats=False)
    start = marks[2][0]
    return items[:start] + [('P', (items[start][1] & 0xFC) | 1)] + items[start + 1:], \
        (model.LANE_ERR_INVALID_PREDICTION, 2)


def build_above_left_in_column0(rng, file, piece):
    items, _ = marked_items(file, piece, repeats=False)
    block = piece['width']
    return [('P', (items[0][1] & 0xCF) | 0x20)] + items[1:], (model.LANE_ERR_INVALID_PREDICTION, block)


def build_repeat_overrun(rng, file, piece):
    items, marks = marked_items(file, piece, repeats=False)
    start = marks[4][0]
    groups_left = 4 * 3 - 2
    return items[:start] + [('P', model.REPEAT_SYMBOL), ('V4', groups_left - 2)] + items[start + 1:], \
        (model.LANE_ERR_COUNT_OVERRUN, 4)


def build_run_overrun(rng, file, piece):
    items, marks = marked_items(file, piece, runs=False)
    block = 21
    run_symbol = len(file['selectors']) + file['history_size']
    blocks_left = piece['width'] * piece['height'] - block
    return items[:marks[block][1]] + [('S', run_symbol), ('L', model.RUN_ESCAPE), ('V7', blocks_left + 1 - 3)], \
        (model.LANE_ERR_COUNT_OVERRUN, block)


def build_run_overrun_short(rng, file, piece):
    items, marks = marked_items(file, piece, runs=False)
    block = piece['width'] * piece['height'] - 2
    run_symbol = len(file['selectors']) + file['history_size']
    return items[:marks[block][1]] + [('S', run_symbol), ('L', 0)], (model.LANE_ERR_COUNT_OVERRUN, block)


def word_shape_case(name, seed, shape):
    rng = random.Random(seed)
    file = small_file(rng)
    piece = random_slice(rng, file, width=24, height=8, style='random', line_base=0x300)
    piece['words'] = shape
    piece['surplus_payload'] = rng.getrandbits(PAYLOAD_BITS)
    good = follow_slice(rng, file, 0x400)
    code = encode_file(file, [piece, good])
    words = file_words(code) + sequential(code['slices'])
    return case_result(name, words, [(file, [piece, good], code)], {'stream_err': []})


def busy_header_case(seed):
    rng = random.Random(seed)
    file_a = small_file(rng, number=1, mask=0x01)
    file_b = small_file(rng, number=2, mask=0x03)
    piece = random_slice(rng, file_a, width=16, height=8, style='random', line_base=0x500)
    good = follow_slice(rng, file_a, 0x600)
    code_a = encode_file(file_a, [piece, good])
    code_b = encode_file(file_b, [])
    first = slice_words(code_a['slices'][0], 4)
    middle = max(2, len(first) // 2)
    words = (file_words(code_a) + first[:middle] + file_words(code_b) + first[middle:]
             + slice_words(code_a['slices'][1], 5))
    return case_result('busy_header', words, [(file_a, [piece, good], code_a)],
                       {'stream_err': ['BUSY_HEADER'], 'tile_files': [1, None, None, None, None, None]})


def too_many_slices_case(seed):
    rng = random.Random(seed)
    file = small_file(rng, number=3, mask=0x02)
    pieces = [random_slice(rng, file, width=8, height=4, style='random', line_base=0x700 + 8 * i)
              for i in range(LANES + 2)]
    pieces[LANES]['dropped'] = True
    code = encode_file(file, pieces)
    words = file_words(code) + round_robin(code['slices'][:LANES + 1]) + slice_words(code['slices'][LANES + 1], 9)
    return case_result('too_many_slices', words, [(file, pieces, code)],
                       {'stream_err': ['TOO_MANY_SLICES'], 'dropped_slices': 1})


def simple_stream_case(name, seed, insert, stream_err):
    # insert(rng, file, code) returns the words placed between two good slices.
    rng = random.Random(seed)
    file = small_file(rng, number=4, mask=0x3F)
    first = follow_slice(rng, file, 0x800)
    second = follow_slice(rng, file, 0x900)
    code = encode_file(file, [first, second])
    words = (file_words(code) + slice_words(code['slices'][0], 0) + insert(rng, file, code)
             + slice_words(code['slices'][1], 1))
    return case_result(name, words, [(file, [first, second], code)], {'stream_err': stream_err})


def insert_unknown_tag(rng, file, code):
    return [make_word(KIND_SLICE_DATA, rng.getrandbits(PAYLOAD_BITS), 17),
            make_word(KIND_SLICE_DATA, rng.getrandbits(PAYLOAD_BITS), 31, True)]


def insert_duplicate_tag(rng, file, code):
    # Tag 31 is opened, opened again (dropped) and then completed.
    words = slice_words(code['slices'][0], 31)
    return words[:1] + [words[0]] + words[1:]


def insert_stray_global(rng, file, code):
    return [make_word(KIND_GLOBAL_DATA, rng.getrandbits(PAYLOAD_BITS))]


def insert_no_file(rng, file, code):
    other = dict(code['slices'][0], open_payload=code['slices'][0]['open_payload'] ^ (0xF << 53))
    return slice_words(other, 12)


def insert_duplicate_of_dropping(rng, file, code):
    # Tag 12 drops a slice of an unloaded file; a second open of tag 12 before its last word is a
    # duplicate, and that slice's own data word then finds no open tag.
    first = code['slices'][0]
    dropped = dict(first, open_payload=first['open_payload'] ^ (0xF << 53), payloads=first['payloads'] + [0])
    dropped_words = slice_words(dropped, 12)
    second_words = slice_words(dict(first, payloads=[0]), 12)
    return dropped_words[:1] + second_words[:1] + dropped_words[1:] + second_words[1:]


def insert_empty_mask(rng, file, code):
    header = make_word(KIND_FILE_HEADER, code['header_payload'] & ~0x3F)
    return [header] + code['global_words'] + [('tile_enable', 0x0F)] + [
        make_word(KIND_FILE_HEADER, (code['header_payload'] & ~0x3F) | 0x30)] + code['global_words'] + [
        ('tile_enable', 0x3F)]


TABLE_ERROR_VARIANTS = {
    'history_65': {'history_size': 65},
    'history_0': {'history_size': 0},
    'run_table_65': {'table_counts': {3: 65}},
    'prediction_table_256': {'table_counts': {0: 256}},
    'delta_table_over_endpoints': {'table_counts': {1: 41}},
    'selector_table_over': {'table_counts': {2: 30 + 16 + 2}},
    'endpoint_count_1025': {'header_counts': (1025, 30)},
    'endpoint_count_0': {'header_counts': (0, 30), 'table_counts': {1: 0}},
    'selector_count_0': {'header_counts': (40, 0), 'table_counts': {2: 0}},
    'oversubscribed': {'table_lengths': {3: [1, 1, 1]}},
    'repeat_after_zero': {'table_counts': {3: 8},
                          'size_items': {3: [(1, 0, 0), (0, 0, 0), (19, 0, 2), (2, 0, 0), (3, 0, 0), (3, 0, 0)]}},
    'repeat_first': {'table_counts': {3: 8},
                     'size_items': {3: [(19, 2, 2), (1, 0, 0), (2, 0, 0), (2, 0, 0)]}},
    'sizes_past_count': {'table_counts': {3: 8},
                         'size_items': {3: [(1, 0, 0), (2, 0, 0), (2, 0, 0), (17, 3, 3)]}},
    'global_flag': {'selector_flags': (1, 0)},
    'hybrid_flag': {'selector_flags': (0, 1)},
}


def table_error_case(seed, variant):
    # A file whose tables the builder rejects, a slice of it (NO_FILE), then a good file and slice.
    rng = random.Random(seed)
    bad_file = random_file(rng, endpoint_count=40, selector_count=30, history_size=16, number=5, mask=0x0C)
    bad_file.update(TABLE_ERROR_VARIANTS[variant])
    good_file = small_file(rng, number=6, mask=0x30)
    bad_piece = {'width': 8, 'height': 2, 'format': 0, 'line_base': 0xA00, 'tag': None,
                 'symbols': [('B', rng.getrandbits(PAYLOAD_BITS), PAYLOAD_BITS)], 'dropped': True}
    good_piece = follow_slice(rng, good_file, 0xB00)
    bad_code = encode_file(bad_file, [bad_piece])
    good_code = encode_file(good_file, [good_piece])
    words = (file_words(bad_code) + slice_words(bad_code['slices'][0], 2) + file_words(good_code)
             + slice_words(good_code['slices'][0], 3))
    return case_result('table_error_' + variant, words, [(good_file, [good_piece], good_code)],
                       {'stream_err': ['TABLE_ERROR', 'NO_FILE'], 'tile_files': [None, None, None, None, 6, 6]})


def tile_takeover_case(seed):
    # File 1 loads into tiles 0 and 1, file 2 then takes tile 0, so file 1 keeps LANES open slices.
    rng = random.Random(seed)
    file_a = small_file(rng, number=1, mask=0x03)
    file_b = small_file(rng, number=2, mask=0x01)
    pieces = [random_slice(rng, file_a, width=8, height=2, style='random', line_base=0xD00 + 4 * i)
              for i in range(LANES + 1)]
    pieces[LANES]['dropped'] = True
    code_a = encode_file(file_a, pieces)
    code_b = encode_file(file_b, [])
    words = file_words(code_a) + file_words(code_b) + round_robin(code_a['slices'])
    return case_result('tile_takeover', words, [(file_a, pieces, code_a)],
                       {'stream_err': ['TOO_MANY_SLICES'], 'tile_files': [2, 1, None, None, None, None]})


# STRESS CASES

def stress_file(rng, endpoint_count, selector_count, history_size, number=0, mask=0x3F):
    return random_file(rng, endpoint_count=endpoint_count, selector_count=selector_count, grey=False,
                       history_size=history_size, number=number, mask=mask)


def stress_case(name, seed):
    rng = random.Random(seed)
    if name == 'all_delta':
        file = stress_file(rng, 200, 100, 8)
        pieces = [dict(random_slice(rng, file, 64, 8, 'random', 0x1000 + 64 * i), delta_only=True, runs=False,
                       repeats=False) for i in range(4)]
    elif name == 'multi_chunk_counts':
        file = stress_file(rng, 20, 20, 1)
        pieces = [random_slice(rng, file, 128, 8, 'flat', 0x2000)]
        flat = random_slice(rng, file, 128, 2, 'flat', 0x2100)
        items = slice_items(file, flat)
        padded = dict(flat, symbols=[(kind, value, 3 if kind == 'V4' else 4) if kind in ('V4', 'V7') else item
                                     for item in items for kind, value in [item[:2]]])
        padded.pop('image')
        pieces.append(padded)
    elif name == 'full_row_run':
        file = stress_file(rng, 20, 20, 4)
        image = [(rng.randrange(20), 0)] * (1024 * 3)
        pieces = [{'width': 1024, 'height': 3, 'format': 0, 'line_base': 0x3000, 'tag': None, 'image': image}]
    elif name == 'wide_4096':
        file = stress_file(rng, 300, 300, 32)
        pieces = [random_slice(rng, file, 1024, 3, 'mixed', 0x4000, 0),
                  random_slice(rng, file, 1024, 2, 'mixed', 0x4400, 1)]
    elif name == 'codebooks_1024':
        file = stress_file(rng, 1024, 1024, 64)
        pieces = [random_slice(rng, file, 64, 16, 'random', 0x5000 + 128 * i) for i in range(2)]
        pieces[0]['image'][-1] = (1023, 1023)
    elif name == 'history_64':
        file = stress_file(rng, 30, 200, 64)
        image = [(rng.randrange(30), rng.randrange(70)) for _ in range(64 * 8)]
        pieces = [{'width': 64, 'height': 8, 'format': 1, 'line_base': 0x6000, 'tag': None, 'image': image}]
    elif name == 'one_word':
        file = stress_file(rng, 4, 4, 2)
        pieces = [random_slice(rng, file, 16, 4, 'flat', 0x7000)]
    else:
        raise ValueError(name)
    file['mask'] = 0x3F
    code = encode_file(file, pieces)
    words = file_stream(code, 'interleave')
    return case_result(name, words, [(file, pieces, code)], {'stream_err': []})


STRESS_CASES = ('all_delta', 'multi_chunk_counts', 'full_row_run', 'wide_4096', 'codebooks_1024', 'history_64',
                'one_word')


def directed_cases(seed=0):
    cases = [
        lane_error_case('invalid_code', seed, build_invalid_code),
        lane_error_case('left_in_column0', seed, build_left_in_column0),
        lane_error_case('above_in_row0', seed, build_above_in_row0),
        lane_error_case('above_left_in_column0', seed, build_above_left_in_column0),
        lane_error_case('repeat_overrun', seed, build_repeat_overrun),
        lane_error_case('run_overrun', seed, build_run_overrun),
        lane_error_case('run_overrun_short', seed, build_run_overrun_short),
        word_shape_case('slice_one_word_short', seed, 'short'),
        word_shape_case('surplus_word', seed, 'surplus'),
        busy_header_case(seed),
        too_many_slices_case(seed),
        tile_takeover_case(seed),
        simple_stream_case('unknown_tag', seed, insert_unknown_tag, ['UNKNOWN_TAG']),
        simple_stream_case('duplicate_tag', seed, insert_duplicate_tag, ['DUPLICATE_TAG']),
        simple_stream_case('duplicate_of_dropping', seed, insert_duplicate_of_dropping,
                           ['NO_FILE', 'DUPLICATE_TAG', 'UNKNOWN_TAG']),
        simple_stream_case('stray_global', seed, insert_stray_global, ['STRAY_GLOBAL']),
        simple_stream_case('no_file', seed, insert_no_file, ['NO_FILE']),
        simple_stream_case('empty_mask', seed, insert_empty_mask, ['EMPTY_MASK']),
    ]
    cases += [table_error_case(seed, variant) for variant in TABLE_ERROR_VARIANTS]
    cases += [stress_case(name, seed) for name in STRESS_CASES]
    return cases


def invalid_symbol_case(seed, table):
    # Lane-level only: the builder accepts these tables when relaxed, so run the model with relaxed=True.
    rng = random.Random(seed)
    file = small_file(rng, number=7)
    piece = random_slice(rng, file, width=8, height=4, line_base=0xC00)
    items, marks = marked_items(file, piece, runs=False, repeats=False)
    block = 18
    if table == 1:
        file['table_counts'] = {1: len(file['endpoints']) + 3}
        start = marks[block][0]
        bad_items = items[:start] + [('P', 0xFF)] + [('D', len(file['endpoints']) + 2)]
    else:
        run_symbol = len(file['selectors']) + file['history_size']
        file['table_counts'] = {2: run_symbol + 3}
        bad_items = items[:marks[block][1]] + [('S', run_symbol + 2)]
    bad = dict(piece, symbols=bad_items, reference_image=piece['image'])
    bad.pop('image')
    code = encode_file(file, [bad])
    words = file_words(code) + sequential(code['slices'])
    return case_result('invalid_symbol_table%d' % table, words, [(file, [bad], code)],
                       {'lane_errors': [(model.LANE_ERR_INVALID_SYMBOL, block)], 'stream_err': [], 'relaxed': True})


# WORKLOAD

def workload_case(seed, files=3, slices_per_file=16, width=64, height=16):
    # Every file in its own tiles, all tables first, then the slices of all files interleaved with
    # unequal compressed rates, so that every lane stays busy.
    rng = random.Random(seed)
    masks = {1: [0x3F], 2: [0x07, 0x38], 3: [0x03, 0x0C, 0x30], 6: [1 << tile for tile in range(6)]}[files]
    words = []
    codes = []
    file_list = []
    line_base = 0x10000
    for number in range(files):
        file = random_file(rng, endpoint_count=256, selector_count=256, grey=False, selector_raw=False,
                           history_size=32, number=number, mask=masks[number])
        pieces = []
        for index in range(slices_per_file):
            style = ('mixed', 'random')[index % 2]
            piece = random_slice(rng, file, width, height, style, line_base, fmt=index % 5 == 4)
            line_base += (width * height + 7) // 8
            pieces.append(piece)
        code = encode_file(file, pieces)
        words += file_words(code)
        codes += code['slices']
        file_list.append((file, pieces, code))
    rng.shuffle(codes)
    words += interleave(codes)
    return {'name': 'workload', 'words': words, 'files': file_list, 'expect': {'stream_err': []}}


# COMMAND LINE

def case_by_name(name, seed):
    if name == 'random':
        return random_case(seed)
    if name == 'workload':
        return workload_case(seed)
    if name in STRESS_CASES:
        return stress_case(name, seed)
    for case in directed_cases(seed):
        if case['name'] == name:
            return case
    raise ValueError('no case %s' % name)


def format_words(items):
    lines = []
    for item in items:
        if isinstance(item, tuple):
            lines.append(' '.join([item[0]] + ['%x' % value for value in item[1:]]))
        else:
            lines.append('%064x' % item)
    return lines


def main(arguments):
    if not 1 <= len(arguments) <= 2:
        print('usage: txc_encoder.py CASE [SEED]   (random, workload, or a directed or stress case name)',
              file=sys.stderr)
        return 2
    case = case_by_name(arguments[0], int(arguments[1]) if len(arguments) > 1 else 0)
    print('\n'.join(format_words(case['words'])))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
