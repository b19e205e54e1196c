import sys

# CONSTANTS

LANES = 4
TILES = 6
PAYLOAD_BITS = 240
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
TILE_ENABLE_RESET = 0x3F

KIND_SLICE_DATA = 0
KIND_FILE_HEADER = 1
KIND_GLOBAL_DATA = 2
KIND_SLICE_OPEN = 3

FEED_SLICE_OPEN = 0
FEED_SLICE_WORD = 1
FEED_EP_WRITE = 2
FEED_SEL_WRITE = 3
FEED_MAP_WRITE = 4
FEED_REG_WRITE = 5
FEED_FILE_SET = 6

LANE_ERR_NONE = 0
LANE_ERR_INVALID_CODE = 1
LANE_ERR_INVALID_PREDICTION = 2
LANE_ERR_INVALID_SYMBOL = 3
LANE_ERR_COUNT_OVERRUN = 4

STREAM_ERRORS = ('TOO_MANY_SLICES', 'UNKNOWN_TAG', 'BUSY_HEADER', 'NO_FILE',
                 'DUPLICATE_TAG', 'STRAY_GLOBAL', 'TABLE_ERROR', 'EMPTY_MASK')
STREAM_ERR = {name: bit for bit, name in enumerate(STREAM_ERRORS)}

MAP_BASES = (0, 257, 1281, 2370)
ROW_LIMITS = 0x00
ROW_OFFSETS = 0x08
ROW_SCALARS = 0x0C
ROW_STEERING = 0x10
REG_ROWS = tuple(range(0x00, 0x0D)) + tuple(range(0x10, 0x15))

PREDICTION_SYMBOLS = 257
REPEAT_SYMBOL = 256
RUN_SYMBOLS = 64
RUN_ESCAPE = 63
MAX_CODEBOOK = 1024
MAX_HISTORY = 64
MAX_CODE_LENGTH = 16

CODE_LENGTH_ORDER = (17, 18, 19, 20, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15, 16)

MODIFIERS = ((-8, -2, 2, 8), (-17, -5, 5, 17), (-29, -9, 9, 29), (-42, -13, 13, 42),
             (-60, -18, 18, 60), (-80, -24, 24, 80), (-106, -33, 33, 106), (-183, -47, 47, 183))
BC1_INDEX = (1, 3, 2, 0)
BC4_INDEX = (1, 5, 4, 0)

FORMAT_BC1 = 0
FORMAT_BC4 = 1


class TableError(Exception):
    pass


class LaneError(Exception):
    def __init__(self, error_class):
        super().__init__(error_class)
        self.error_class = error_class


class TimingDependent(Exception):
    pass


# STREAM WORDS

def make_word(kind, payload, tag=0, last=False):
    return (kind << 254) | (int(bool(last)) << 253) | ((tag & 31) << 248) | (payload & PAYLOAD_MASK)


def word_fields(word):
    return (word >> 254) & 3, (word >> 253) & 1, (word >> 248) & 31, word & PAYLOAD_MASK


def header_payload(mask, file, endpoint_count, selector_count, endpoint_words, selector_words, table_words):
    return ((mask & 0x3F) | ((file & 15) << 6) | ((endpoint_count & 0x7FF) << 10)
            | ((selector_count & 0x7FF) << 21) | ((endpoint_words & 0xFFF) << 32)
            | ((selector_words & 0xFFF) << 44) | ((table_words & 0xFFF) << 56))


def parse_header(payload):
    return {
        'mask': payload & 0x3F,
        'file': (payload >> 6) & 15,
        'endpoint_count': (payload >> 10) & 0x7FF,
        'selector_count': (payload >> 21) & 0x7FF,
        'endpoint_words': (payload >> 32) & 0xFFF,
        'selector_words': (payload >> 44) & 0xFFF,
        'table_words': (payload >> 56) & 0xFFF,
    }


def open_payload(width, height, fmt, line_base, file):
    return (((width - 1) & 0x3FF) | (((height - 1) & 0x3FF) << 10) | ((fmt & 1) << 20)
            | ((line_base & 0xFFFFFFFF) << 21) | ((file & 15) << 53))


def parse_open(payload):
    return {
        'width': (payload & 0x3FF) + 1,
        'height': ((payload >> 10) & 0x3FF) + 1,
        'format': (payload >> 20) & 1,
        'line_base': (payload >> 21) & 0xFFFFFFFF,
        'file': (payload >> 53) & 15,
    }


# BIT STRINGS

REVERSE16 = None


def reverse16(value):
    global REVERSE16
    if REVERSE16 is None:
        REVERSE16 = [int(format(i, '016b')[::-1], 2) for i in range(1 << 16)]
    return REVERSE16[value]


class BitReader:
    # Bits past the last payload read as zero.
    def __init__(self, payloads):
        self.payloads = list(payloads)
        self.position = 0

    def peek(self, count):
        index, offset = divmod(self.position, PAYLOAD_BITS)
        value = 0
        filled = 0
        while filled < count + offset and index < len(self.payloads):
            value |= self.payloads[index] << filled
            filled += PAYLOAD_BITS
            index += 1
        return (value >> offset) & ((1 << count) - 1)

    def bits(self, count):
        value = self.peek(count)
        self.position += count
        return value

    def window(self):
        return reverse16(self.peek(16))

    def skip(self, count):
        self.position += count


def read_vlc(reader, chunk_bits):
    value = 0
    shift = 0
    while True:
        chunk = reader.bits(chunk_bits + 1)
        value |= (chunk & ((1 << chunk_bits) - 1)) << shift
        shift += chunk_bits
        if not chunk >> chunk_bits:
            return value


# CANONICAL CODES

def canonical(lengths):
    count = [0] * (MAX_CODE_LENGTH + 1)
    for length in lengths:
        if length:
            count[length] += 1
    first_code = [0] * (MAX_CODE_LENGTH + 1)
    first_rank = [0] * (MAX_CODE_LENGTH + 1)
    limit = [0] * (MAX_CODE_LENGTH + 1)
    code = 0
    rank = 0
    for length in range(1, MAX_CODE_LENGTH + 1):
        first_code[length] = code
        first_rank[length] = rank
        limit[length] = (code + count[length]) << (MAX_CODE_LENGTH - length)
        code = (code + count[length]) << 1
        rank += count[length]
    ranked = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
    symbols = [symbol for length, symbol in ranked]
    return {
        'lengths': list(lengths),
        'count': count,
        'first_code': first_code,
        'first_rank': first_rank,
        'limit': limit,
        'symbols': symbols,
        'valid': limit[MAX_CODE_LENGTH] <= 1 << MAX_CODE_LENGTH,
    }


def code_words(lengths):
    # symbol -> (code, length), code read from its most significant bit
    table = canonical(lengths)
    result = {}
    for rank, symbol in enumerate(table['symbols']):
        length = lengths[symbol]
        result[symbol] = (table['first_code'][length] + rank - table['first_rank'][length], length)
    return result


def decode_canonical(reader, table):
    window = reader.window()
    for length in range(1, MAX_CODE_LENGTH + 1):
        if window < table['limit'][length]:
            rank = table['first_rank'][length] + (window >> (MAX_CODE_LENGTH - length)) - table['first_code'][length]
            reader.skip(length)
            return table['symbols'][rank]
    raise TableError('invalid code')


def read_huffman_table(reader, max_symbols):
    total = reader.bits(14)
    if total == 0:
        return []
    if total > max_symbols:
        raise TableError('table of %d symbols over %d' % (total, max_symbols))
    code_count = reader.bits(5)
    if code_count < 1 or code_count > 21:
        raise TableError('code length code count %d' % code_count)
    code_length_sizes = [0] * 21
    for i in range(code_count):
        code_length_sizes[CODE_LENGTH_ORDER[i]] = reader.bits(3)
    code_length_table = canonical(code_length_sizes)
    if not code_length_table['valid']:
        raise TableError('code length code oversubscribed')

    lengths = []
    while len(lengths) < total:
        code = decode_canonical(reader, code_length_table)
        if code <= 16:
            lengths.append(code)
        elif code == 17:
            lengths += [0] * (reader.bits(3) + 3)
        elif code == 18:
            lengths += [0] * (reader.bits(7) + 11)
        else:
            repeat = reader.bits(2) + 3 if code == 19 else reader.bits(7) + 7
            if not lengths or lengths[-1] == 0:
                raise TableError('repeat of no size')
            lengths += [lengths[-1]] * repeat
    if len(lengths) != total:
        raise TableError('code sizes run past the table')
    if not canonical(lengths)['valid']:
        raise TableError('table oversubscribed')
    return lengths


# CODEBOOK ENTRIES

def expand5(value):
    return (value << 3) | (value >> 2)


def clamp(value):
    return min(255, max(0, value))


def color565(red, green, blue):
    return ((red >> 3) << 11) | ((green >> 2) << 5) | (blue >> 3)


def endpoint_entry(red5, green5, blue5, intensity):
    modifiers = MODIFIERS[intensity]
    high = [clamp(expand5(c) + modifiers[3]) for c in (red5, green5, blue5)]
    low = [clamp(expand5(c) + modifiers[0]) for c in (red5, green5, blue5)]
    return (red5 | (green5 << 5) | (blue5 << 10) | (intensity << 15)
            | (color565(*high) << 18) | (color565(*low) << 34))


def selector_entry(rows):
    # rows: four bytes, the selector of column x in bits 2x+1:2x
    return rows[0] | (rows[1] << 8) | (rows[2] << 16) | (rows[3] << 24)


def bc1_block(endpoint, selector):
    color0 = (endpoint >> 18) & 0xFFFF
    color1 = (endpoint >> 34) & 0xFFFF
    indices = 0
    if color0 != color1:
        for texel in range(16):
            indices |= BC1_INDEX[(selector >> (2 * texel)) & 3] << (2 * texel)
    return color0.to_bytes(2, 'little') + color1.to_bytes(2, 'little') + indices.to_bytes(4, 'little')


def bc4_block(endpoint, selector):
    green = expand5((endpoint >> 5) & 31)
    modifiers = MODIFIERS[(endpoint >> 15) & 7]
    high = clamp(green + modifiers[3])
    low = clamp(green + modifiers[0])
    indices = 0
    if high != low:
        for texel in range(16):
            indices |= BC4_INDEX[(selector >> (2 * texel)) & 3] << (3 * texel)
    return bytes((high, low)) + indices.to_bytes(6, 'little')


def repack(fmt, endpoint, selector):
    return bc4_block(endpoint, selector) if fmt == FORMAT_BC4 else bc1_block(endpoint, selector)


# TABLE BUILDER

def decode_endpoints(reader, count):
    tables = [read_huffman_table(reader, 32) for _ in range(3)] + [read_huffman_table(reader, 8)]
    tables = [canonical(lengths) for lengths in tables]
    grey = reader.bits(1)
    previous = [16, 16, 16]
    intensity = 0
    endpoints = []
    for _ in range(count):
        intensity = (intensity + decode_canonical(reader, tables[3])) & 7
        for component in range(1 if grey else 3):
            value = previous[component]
            table = tables[0] if value <= 9 else tables[1] if value <= 21 else tables[2]
            previous[component] = (value + decode_canonical(reader, table)) & 31
        if grey:
            endpoints.append((previous[0], previous[0], previous[0], intensity))
        else:
            endpoints.append((previous[0], previous[1], previous[2], intensity))
    return endpoints, grey


def decode_selectors(reader, count):
    global_flag = reader.bits(1)
    hybrid_flag = reader.bits(1)
    if global_flag or hybrid_flag:
        raise TableError('global or hybrid selector codebook')
    raw = reader.bits(1)
    selectors = []
    if raw:
        for _ in range(count):
            selectors.append(selector_entry([reader.bits(8) for _ in range(4)]))
        return selectors, raw

    table = canonical(read_huffman_table(reader, 256))
    previous = [reader.bits(8) for _ in range(4)]
    selectors.append(selector_entry(previous))
    for _ in range(count - 1):
        previous = [decode_canonical(reader, table) ^ byte for byte in previous]
        selectors.append(selector_entry(previous))
    return selectors, raw


def decode_slice_tables(reader, endpoint_count, selector_count, relaxed=False):
    lengths = [read_huffman_table(reader, PREDICTION_SYMBOLS),
               read_huffman_table(reader, (1 << 14) - 1 if relaxed else endpoint_count),
               read_huffman_table(reader, (1 << 14) - 1),
               read_huffman_table(reader, RUN_SYMBOLS)]
    history_size = reader.bits(13)
    if len(lengths[0]) != PREDICTION_SYMBOLS:
        raise TableError('prediction table of %d symbols' % len(lengths[0]))
    if history_size < 1 or history_size > MAX_HISTORY:
        raise TableError('history size %d' % history_size)
    if not relaxed and len(lengths[2]) > selector_count + history_size + 1:
        raise TableError('selector table of %d symbols' % len(lengths[2]))
    return lengths, history_size


def section_payloads(payloads, start, count):
    return payloads[start:start + count]


def lane_rows(lengths, endpoint_count, selector_count, history_size):
    rows = {}
    places = []
    ranks = []
    for table_index, table_lengths in enumerate(lengths):
        table = canonical(table_lengths)
        base = MAP_BASES[table_index]
        low = 0
        high = 0
        offsets = 0
        for length in range(1, 17):
            if length <= 8:
                low |= table['limit'][length] << (24 * (length - 1))
            else:
                high |= table['limit'][length] << (24 * (length - 9))
            offset = (base + table['first_rank'][length] - table['first_code'][length]) % 4096
            offsets |= offset << (12 * (length - 1))
        rows[ROW_LIMITS + 2 * table_index] = low
        rows[ROW_LIMITS + 2 * table_index + 1] = high
        rows[ROW_OFFSETS + table_index] = offsets
        for rank, symbol in enumerate(table['symbols']):
            places.append((base + rank, symbol))
        ranks.append({symbol: rank for rank, symbol in enumerate(table['symbols'])})

    run_symbol = selector_count + history_size
    repeat_rank = ranks[0].get(REPEAT_SYMBOL, 0x1FF)
    run_rank = ranks[2].get(run_symbol, 0x7FF)
    escape_rank = ranks[3].get(RUN_ESCAPE, 0x7F)
    rows[ROW_SCALARS] = ((endpoint_count & 0x7FF) | ((selector_count & 0x7FF) << 11)
                         | ((history_size & 0x7F) << 22) | ((repeat_rank & 0x1FF) << 29)
                         | ((run_rank & 0x7FF) << 38) | ((escape_rank & 0x7F) << 49))

    symbols = canonical(lengths[0])['symbols']
    for row in range(5):
        value = 0
        for i in range(60):
            rank = 60 * row + i
            if rank >= len(symbols):
                continue
            symbol = symbols[rank]
            steering = 0
            for pair in range(4):
                if (symbol >> (2 * pair)) & 3 == 3:
                    steering |= 1 << pair
            value |= steering << (4 * i)
        rows[ROW_STEERING + row] = value
    return rows, places


def build_file(header, global_payloads, relaxed=False):
    # header: payload int or parsed dict. Returns the build or raises TableError.
    if isinstance(header, int):
        header = parse_header(header)
    endpoint_count = header['endpoint_count']
    selector_count = header['selector_count']
    if not 1 <= endpoint_count <= MAX_CODEBOOK:
        raise TableError('endpoint count %d' % endpoint_count)
    if not 1 <= selector_count <= MAX_CODEBOOK:
        raise TableError('selector count %d' % selector_count)

    start = 0
    endpoint_reader = BitReader(section_payloads(global_payloads, start, header['endpoint_words']))
    start += header['endpoint_words']
    selector_reader = BitReader(section_payloads(global_payloads, start, header['selector_words']))
    start += header['selector_words']
    table_reader = BitReader(section_payloads(global_payloads, start, header['table_words']))

    endpoints, grey = decode_endpoints(endpoint_reader, endpoint_count)
    selectors, raw = decode_selectors(selector_reader, selector_count)
    lengths, history_size = decode_slice_tables(table_reader, endpoint_count, selector_count, relaxed)
    rows, places = lane_rows(lengths, endpoint_count, selector_count, history_size)
    endpoint_entries = [endpoint_entry(*endpoint) for endpoint in endpoints]
    return {
        'file': header['file'],
        'endpoint_count': endpoint_count,
        'selector_count': selector_count,
        'endpoints': endpoints,
        'grey': grey,
        'endpoint_entries': endpoint_entries,
        'selectors': selectors,
        'selector_raw': raw,
        'lengths': lengths,
        'history_size': history_size,
        'rows': rows,
        'places': places,
    }


def feed_ops(build, file=None):
    # Table writes of one file as (op, addr, data): EP, SEL, REG, MAP, FILE_SET.
    if file is None:
        file = build['file']
    ops = []
    entries = build['endpoint_entries']
    for row in range((len(entries) + 3) // 4):
        data = 0
        for bank in range(4):
            if 4 * row + bank < len(entries):
                data |= entries[4 * row + bank] << (64 * bank)
        ops.append((FEED_EP_WRITE, row, data))
    selectors = build['selectors']
    for row in range((len(selectors) + 3) // 4):
        data = 0
        for bank in range(4):
            if 4 * row + bank < len(selectors):
                data |= selectors[4 * row + bank] << (32 * bank)
        ops.append((FEED_SEL_WRITE, row, data))
    for row in REG_ROWS:
        ops.append((FEED_REG_WRITE, row, build['rows'][row]))
    for place, symbol in build['places']:
        ops.append((FEED_MAP_WRITE, place, symbol))
    ops.append((FEED_FILE_SET, 0, (file & 15) | 0x10))
    return ops


def file_feed_ops(header_word, global_words, relaxed=False):
    # The builder's writes for a header and its global words; on TABLE_ERROR only FILE_SET invalid.
    header = parse_header(header_word & PAYLOAD_MASK)
    try:
        build = build_file(header, [word & PAYLOAD_MASK for word in global_words], relaxed)
    except TableError:
        return [(FEED_FILE_SET, 0, header['file'] & 15)]
    return feed_ops(build)


# TILE STATE

def new_tile_state():
    return {'endpoints': [0] * 1024, 'selectors': [0] * 1024, 'rows': {row: 0 for row in REG_ROWS},
            'map': [0] * 4096, 'file': 0, 'file_valid': 0}


def apply_feed(state, ops):
    for op, addr, data in ops:
        if op == FEED_EP_WRITE:
            for bank in range(4):
                state['endpoints'][4 * (addr & 0xFF) + bank] = (data >> (64 * bank)) & ((1 << 64) - 1)
        elif op == FEED_SEL_WRITE:
            for bank in range(4):
                state['selectors'][4 * (addr & 0xFF) + bank] = (data >> (32 * bank)) & 0xFFFFFFFF
        elif op == FEED_REG_WRITE:
            state['rows'][addr & 0xFF] = data
        elif op == FEED_MAP_WRITE:
            state['map'][addr & 0xFFF] = data & 0x7FF
        elif op == FEED_FILE_SET:
            state['file'] = data & 15
            state['file_valid'] = (data >> 4) & 1
    return state


def tile_state(build):
    return apply_feed(new_tile_state(), feed_ops(build))


# SLICE DECODING

def lane_tables(state):
    rows = state['rows']
    tables = []
    for table_index in range(4):
        low = rows[ROW_LIMITS + 2 * table_index]
        high = rows[ROW_LIMITS + 2 * table_index + 1]
        offsets = rows[ROW_OFFSETS + table_index]
        limit = [0] * 17
        offset = [0] * 17
        for length in range(1, 17):
            source = low if length <= 8 else high
            limit[length] = (source >> (24 * ((length - 1) % 8))) & 0x1FFFF
            offset[length] = (offsets >> (12 * (length - 1))) & 0xFFF
        tables.append((limit, offset, MAP_BASES[table_index]))
    scalars = rows[ROW_SCALARS]
    return {
        'tables': tables,
        'endpoint_count': scalars & 0x7FF,
        'selector_count': (scalars >> 11) & 0x7FF,
        'history_size': (scalars >> 22) & 0x7F,
        'repeat_rank': (scalars >> 29) & 0x1FF,
        'run_rank': (scalars >> 38) & 0x7FF,
        'escape_rank': (scalars >> 49) & 0x7F,
    }


def decode_symbol(reader, table, symbol_map):
    # Returns (symbol, rank) through the limits, place offsets and symbol map.
    limit, offset, base = table
    window = reader.window()
    for length in range(1, 17):
        if window < limit[length]:
            place = (offset[length] + (window >> (16 - length))) % 4096
            reader.skip(length)
            return symbol_map[place], (place - base) % 4096
    raise LaneError(LANE_ERR_INVALID_CODE)


def decode_slice(state, slice_open, payloads):
    # state: tile state after the feed; slice_open: payload int or parsed dict; payloads: 240-bit ints.
    if isinstance(slice_open, int):
        slice_open = parse_open(slice_open)
    width = slice_open['width']
    height = slice_open['height']
    fmt = slice_open['format']
    lane = lane_tables(state)
    tables = lane['tables']
    symbol_map = state['map']
    endpoint_count = lane['endpoint_count']
    selector_count = lane['selector_count']
    history_size = lane['history_size']
    reader = BitReader(payloads)

    total_blocks = width * height
    total_groups = ((width + 1) // 2) * ((height + 1) // 2)
    groups_started = 0
    previous_symbol = 0
    repeat_left = 0
    group_bits = 0
    lower_bits = [0] * ((width + 1) // 2)
    above = [0] * width
    current = [0] * width
    previous_endpoint = 0
    # The history ring starts half way: the first add goes to entry size/2.
    history = [0] * history_size
    rover = history_size // 2
    run_left = 0

    blocks = []
    error = LANE_ERR_NONE
    error_block = None
    try:
        for y in range(height):
            for x in range(width):
                index = y * width + x

                # ENDPOINT PREDICTION
                if x % 2 == 0:
                    if y % 2 == 0:
                        if repeat_left:
                            repeat_left -= 1
                            group_bits = previous_symbol
                        else:
                            symbol, rank = decode_symbol(reader, tables[0], symbol_map)
                            if rank == lane['repeat_rank']:
                                repeat_left = read_vlc(reader, 4) + 3 - 1
                                if 1 + repeat_left > total_groups - groups_started:
                                    raise LaneError(LANE_ERR_COUNT_OVERRUN)
                                group_bits = previous_symbol
                            else:
                                group_bits = symbol
                                previous_symbol = symbol
                        groups_started += 1
                        lower_bits[x // 2] = group_bits >> 4
                    else:
                        group_bits = lower_bits[x // 2]
                prediction = group_bits & 3
                group_bits >>= 2

                # ENDPOINT INDEX
                if prediction == 0:
                    if x == 0:
                        raise LaneError(LANE_ERR_INVALID_PREDICTION)
                    endpoint = previous_endpoint
                elif prediction == 1:
                    if y == 0:
                        raise LaneError(LANE_ERR_INVALID_PREDICTION)
                    endpoint = above[x]
                elif prediction == 2:
                    if x == 0 or y == 0:
                        raise LaneError(LANE_ERR_INVALID_PREDICTION)
                    endpoint = above[x - 1]
                else:
                    delta, _ = decode_symbol(reader, tables[1], symbol_map)
                    if delta >= endpoint_count:
                        raise LaneError(LANE_ERR_INVALID_SYMBOL)
                    endpoint = previous_endpoint + delta
                    if endpoint >= endpoint_count:
                        endpoint -= endpoint_count

                # SELECTOR INDEX
                if run_left:
                    run_left -= 1
                    selector = history[0]
                else:
                    symbol, rank = decode_symbol(reader, tables[2], symbol_map)
                    if symbol < selector_count:
                        selector = symbol
                        history[rover] = symbol
                        rover += 1
                        if rover == history_size:
                            rover = history_size // 2
                    elif symbol < selector_count + history_size:
                        position = symbol - selector_count
                        selector = history[position]
                        if position:
                            history[position], history[position // 2] = history[position // 2], history[position]
                    elif rank == lane['run_rank']:
                        run_symbol, run_rank = decode_symbol(reader, tables[3], symbol_map)
                        if run_rank == lane['escape_rank']:
                            count = read_vlc(reader, 7) + 3
                        else:
                            count = run_symbol + 3
                        if count > total_blocks - index:
                            raise LaneError(LANE_ERR_COUNT_OVERRUN)
                        run_left = count - 1
                        selector = history[0]
                    else:
                        raise LaneError(LANE_ERR_INVALID_SYMBOL)

                current[x] = endpoint
                previous_endpoint = endpoint
                data = repack(fmt, state['endpoints'][endpoint], state['selectors'][selector])
                blocks.append((endpoint, selector, data))
            above, current = current, above
    except LaneError as failure:
        error = failure.error_class
        error_block = len(blocks)

    return {
        'blocks': blocks,
        'error': error,
        'error_block': error_block,
        'bits_used': reader.position,
        'lines': slice_lines(slice_open['line_base'], [block[2] for block in blocks]),
    }


def slice_lines(line_base, block_data):
    # Lines in write order as (address, strobe mask, 64 bytes); unstrobed bytes are zero.
    lines = []
    for start in range(0, len(block_data), 8):
        chunk = block_data[start:start + 8]
        mask = (1 << len(chunk)) - 1
        data = b''.join(chunk) + bytes(8 * (8 - len(chunk)))
        lines.append(((line_base + start // 8) & 0xFFFFFFFF, mask, data))
    return lines


# DISPATCHER

def placeable_outside(slices, selected):
    # True when every partly sent slice can sit on a lane outside the selected tiles.
    slots = [tile for tile in range(TILES) if not (selected >> tile) & 1 for _ in range(LANES)]
    owner = [None] * len(slots)

    def augment(index, seen):
        for slot, tile in enumerate(slots):
            if (slices[index]['candidates'] >> tile) & 1 and slot not in seen:
                seen.add(slot)
                if owner[slot] is None or augment(owner[slot], seen):
                    owner[slot] = index
                    return True
        return False

    return all(augment(index, set()) for index in range(len(slices)))


def run_stream(items, tile_enable=TILE_ENABLE_RESET, relaxed=False):
    # items: stream words (ints) and events ('tile_enable', value), ('clear_errors', mask), ('reset',).
    file_tiles = [0] * 16
    tile_file = [None] * TILES
    builds = [None] * 16
    open_tags = {}
    dropping = set()
    expecting = 0
    pending = None
    stream_err = 0
    events = []
    slices = []
    loads = []
    lines = {}

    def flag(name, index):
        nonlocal stream_err
        stream_err |= 1 << STREAM_ERR[name]
        events.append((index, name))

    def finish_load(load, index):
        file = load['header']['file']
        record = {'index': load['index'], 'file': file, 'tiles': load['tiles'], 'error': None}
        loads.append(record)
        try:
            build = build_file(load['header'], load['payloads'], relaxed)
            builds[file] = dict(build, state=tile_state(build))
        except TableError as failure:
            flag('TABLE_ERROR', index)
            record['error'] = str(failure)
            for tile in range(TILES):
                if (load['tiles'] >> tile) & 1:
                    tile_file[tile] = None
            file_tiles[file] = 0
            builds[file] = None

    def header_busy(selected):
        partly_sent = list(open_tags.values())
        touching = [record for record in partly_sent if record['candidates'] & selected]
        if not touching:
            return False
        if placeable_outside(partly_sent, selected):
            raise TimingDependent('header at word %d: partly sent slices may or may not sit in tiles %#x'
                                  % (index, selected))
        return True

    for index, item in enumerate(items):
        if isinstance(item, tuple):
            if item[0] == 'tile_enable':
                tile_enable = item[1] & 0x3F
            elif item[0] == 'clear_errors':
                stream_err &= ~item[1]
            elif item[0] == 'reset':
                for record in open_tags.values():
                    record['status'] = 'reset'
                file_tiles = [0] * 16
                tile_file = [None] * TILES
                builds = [None] * 16
                open_tags = {}
                dropping = set()
                expecting = 0
                pending = None
                stream_err = 0
                tile_enable = TILE_ENABLE_RESET
            else:
                raise ValueError('unknown event %r' % (item,))
            continue

        kind, last, tag, payload = word_fields(item)

        # GLOBAL WORDS OF A HEADER
        # A header owns the next words of the stream up to its section lengths, whatever their kind.
        if expecting:
            expecting -= 1
            if pending is not None:
                pending['payloads'].append(payload)
                if not expecting:
                    finish_load(pending, index)
                    pending = None
            continue

        # FILE HEADER
        if kind == KIND_FILE_HEADER:
            header = parse_header(payload)
            count = header['endpoint_words'] + header['selector_words'] + header['table_words']
            selected = header['mask'] & tile_enable
            if selected == 0:
                flag('EMPTY_MASK', index)
                expecting = count
                continue
            if header_busy(selected):
                flag('BUSY_HEADER', index)
                expecting = count
                continue
            file = header['file']
            for other in range(16):
                file_tiles[other] &= ~selected
            file_tiles[file] = selected
            for tile in range(TILES):
                if (selected >> tile) & 1:
                    tile_file[tile] = file
            load = {'header': header, 'tiles': selected, 'payloads': [], 'index': index}
            if count:
                expecting = count
                pending = load
            else:
                finish_load(load, index)

        # GLOBAL WORD WITHOUT HEADER
        elif kind == KIND_GLOBAL_DATA:
            flag('STRAY_GLOBAL', index)

        # SLICE OPEN
        elif kind == KIND_SLICE_OPEN:
            fields = parse_open(payload)
            record = dict(fields, index=index, tag=tag, status='dropped', stream_error=None,
                          error=LANE_ERR_NONE, error_block=None, blocks=0, lines=[], words=0,
                          candidates=0, payloads=[])
            # A dropping tag still counts as open.
            if tag in open_tags or tag in dropping:
                flag('DUPLICATE_TAG', index)
                record['stream_error'] = 'DUPLICATE_TAG'
                slices.append(record)
                continue
            file = fields['file']
            if not file_tiles[file]:
                flag('NO_FILE', index)
                record['stream_error'] = 'NO_FILE'
                dropping.add(tag)
                slices.append(record)
                continue
            partly_sent = sum(1 for other in open_tags.values() if other['file'] == file)
            if partly_sent >= LANES * bin(file_tiles[file]).count('1'):
                flag('TOO_MANY_SLICES', index)
                record['stream_error'] = 'TOO_MANY_SLICES'
                dropping.add(tag)
                slices.append(record)
                continue
            record['status'] = 'open'
            record['candidates'] = file_tiles[file]
            record['build'] = builds[file]
            open_tags[tag] = record
            slices.append(record)

        # SLICE DATA
        else:
            if tag in open_tags:
                record = open_tags[tag]
                record['payloads'].append(payload)
                record['words'] += 1
                if last:
                    del open_tags[tag]
                    result = decode_slice(record['build']['state'], record, record['payloads'])
                    record.update(status='done', error=result['error'], error_block=result['error_block'],
                                  blocks=len(result['blocks']), lines=result['lines'],
                                  block_list=result['blocks'], bits_used=result['bits_used'])
                    for address, mask, data in result['lines']:
                        merge_line(lines, address, mask, data)
            elif tag in dropping:
                if last:
                    dropping.discard(tag)
            else:
                flag('UNKNOWN_TAG', index)

    for record in slices:
        record.pop('build', None)
    return {
        'lines': lines,
        'stream_err': stream_err,
        'events': events,
        'loads': loads,
        'slices': slices,
        'tile_files': list(tile_file),
        'tiles_loaded': sum(1 << tile for tile in range(TILES) if tile_file[tile] is not None),
        'loading': pending is not None,
        'tile_enable': tile_enable,
    }


def merge_line(lines, address, mask, data):
    if address not in lines:
        lines[address] = (mask, data)
        return
    old_mask, old_data = lines[address]
    merged = bytearray(old_data)
    for block in range(8):
        if not (mask >> block) & 1:
            continue
        new = data[8 * block:8 * block + 8]
        if (old_mask >> block) & 1 and old_data[8 * block:8 * block + 8] != new:
            raise TimingDependent('line %#x block %d written twice with different data' % (address, block))
        merged[8 * block:8 * block + 8] = new
    lines[address] = (old_mask | mask, bytes(merged))


# COMMAND LINE

def read_words(path):
    # One 64-digit hex word a line, or an event line: tile_enable V, clear_errors M, reset.
    items = []
    with open(path) as handle:
        for line in handle:
            fields = line.split('#')[0].split()
            if not fields:
                continue
            if fields[0] in ('tile_enable', 'clear_errors', 'reset'):
                items.append((fields[0],) + tuple(int(field, 16) for field in fields[1:]))
            else:
                items.append(int(fields[0], 16))
    return items


def main(arguments):
    if len(arguments) != 1:
        print('usage: txc_model.py WORDS.hex', file=sys.stderr)
        return 2
    result = run_stream(read_words(arguments[0]))
    print('stream_err %02x' % result['stream_err'])
    for record in result['slices']:
        print('slice tag %d file %d status %s stream_error %s error %d blocks %d'
              % (record['tag'], record['file'], record['status'], record['stream_error'],
                 record['error'], record['blocks']))
    for address in sorted(result['lines']):
        mask, data = result['lines'][address]
        print('line %08x %02x %s' % (address, mask, data[::-1].hex()))
    print('tiles %s' % ' '.join('-' if file is None else str(file) for file in result['tile_files']))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
