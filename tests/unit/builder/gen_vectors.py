#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import txc_encoder as enc  # noqa: E402
import txc_model as model  # noqa: E402


# SECTION WRITERS

def raw_table(writer, total, sizes, items):
    # A Huffman table header written item by item: sizes in code length code order, items as
    # (code length symbol, extra value, extra bits).
    writer.bits(total, 14)
    if total == 0:
        return
    writer.bits(len(sizes), 5)
    for size in sizes:
        writer.bits(size, 3)
    by_symbol = [0] * 21
    for position, size in enumerate(sizes[:21]):
        by_symbol[model.CODE_LENGTH_ORDER[position]] = size
    codes = model.code_words(by_symbol)
    for symbol, extra, extra_bits in items:
        writer.code(*codes[symbol])
        if extra_bits:
            writer.bits(extra, extra_bits)


def flat_sizes(symbols, size=5):
    # Code length code sizes giving every listed symbol the same size.
    by_symbol = [0] * 21
    for symbol in symbols:
        by_symbol[symbol] = size
    order = list(model.CODE_LENGTH_ORDER)
    last = max(order.index(symbol) for symbol in symbols)
    return [by_symbol[order[i]] for i in range(last + 1)]


def random_lengths(rng, size, used, skew=1.0):
    frequencies = [0] * size
    for symbol in rng.sample(range(size), used):
        frequencies[symbol] = max(1, int(rng.paretovariate(skew) * 10))
    return enc.huffman_lengths(frequencies, 16)


def deep_lengths(size, used):
    # Fibonacci weights reach the 16-bit length limit.
    frequencies = [0] * size
    a, b = 1, 1
    for symbol in range(used):
        frequencies[symbol] = a
        a, b = b, a + b
    return enc.huffman_lengths(frequencies, 16)


def slice_lengths(rng, endpoint_count, selector_count, history_size, density=0.5):
    table2 = selector_count + history_size + 1
    return [
        random_lengths(rng, 257, 257 if density >= 1 else rng.randint(2, 257)),
        enc.trimmed(random_lengths(rng, endpoint_count, max(1, int(endpoint_count * density)))),
        random_lengths(rng, table2, max(2, int(table2 * density))),
        random_lengths(rng, 64, rng.randint(1, 64)),
    ]


def sections(endpoints, grey, selectors, raw, lengths, history_size, flags=(0, 0)):
    endpoint_bits = enc.endpoint_section(endpoints, grey)
    selector_bits = enc.selector_section(selectors, raw, flags)
    table_bits = enc.table_section(lengths, history_size)
    return [endpoint_bits.payloads(), selector_bits.payloads(), table_bits.payloads()]


def make_case(name, number, counts, parts, section_words=None):
    words = section_words or [len(part) for part in parts]
    header = model.header_payload(0x3F, number, counts[0], counts[1], *words)
    payloads = []
    for part, count in zip(parts, words):
        payloads += (list(part) + [0] * count)[:count]
    header_word = model.make_word(model.KIND_FILE_HEADER, header)
    global_words = [model.make_word(model.KIND_GLOBAL_DATA, payload) for payload in payloads]
    ops = model.file_feed_ops(header_word, global_words)
    failed = ops[-1][0] == model.FEED_FILE_SET and not (ops[-1][2] >> 4) & 1
    return {'name': name, 'header': header, 'payloads': payloads, 'ops': ops, 'error': failed}


def good_file(rng, name, number, endpoint_count, selector_count, grey=False, raw=False,
              history_size=16, lengths=None, endpoints=None, density=0.5, section_words=None):
    endpoints = endpoints or enc.random_endpoints(rng, endpoint_count, grey)
    selectors = enc.random_selectors(rng, selector_count)
    lengths = lengths or slice_lengths(rng, endpoint_count, selector_count, history_size, density)
    parts = sections(endpoints, grey, selectors, raw, lengths, history_size)
    return make_case(name, number, (endpoint_count, selector_count), parts, section_words)


# DIRECTED VALID CASES

def run_code_lengths(rng, endpoint_count, selector_count, history_size):
    # Table 1 with zero runs of 3..10 and 11..138 and repeats of 3..6 and 7..134.
    lengths = slice_lengths(rng, endpoint_count, selector_count, history_size)
    table1 = [0] * endpoint_count
    position = 0
    pattern = [(9, 5), (0, 6), (9, 4), (0, 40), (10, 12), (0, 3), (10, 3), (0, 138), (11, 20)]
    for value, run in pattern:
        table1[position:position + run] = [value] * run
        position += run
    table1[position] = 8
    lengths[1] = enc.trimmed(table1)
    return lengths


def valid_cases(rng):
    cases = []
    cases.append(good_file(rng, 'tiny', 1, 1, 1, history_size=1))
    cases.append(good_file(rng, 'tiny_raw', 2, 1, 1, raw=True, history_size=2))
    cases.append(good_file(rng, 'grey_endpoints', 3, 64, 40, grey=True, history_size=8))
    cases.append(good_file(rng, 'grey_raw', 4, 200, 33, grey=True, raw=True, history_size=3))
    cases.append(good_file(rng, 'raw_selectors_1024', 5, 300, 1024, raw=True, history_size=32))
    cases.append(good_file(rng, 'huffman_selectors_1024', 6, 1024, 1024, history_size=64, density=1.0))
    cases.append(good_file(rng, 'history_64', 7, 100, 100, history_size=64))
    lengths = run_code_lengths(rng, 600, 50, 16)
    cases.append(good_file(rng, 'code_length_runs', 8, 600, 50, lengths=lengths))
    lengths = slice_lengths(rng, 30, 20, 4)
    lengths[1] = []
    lengths[2] = []
    lengths[3] = []
    cases.append(good_file(rng, 'empty_tables', 9, 30, 20, history_size=4, lengths=lengths))
    lengths = slice_lengths(rng, 30, 20, 4)
    lengths[3] = [0] * 63 + [1]
    lengths[2][-1] = 0
    cases.append(good_file(rng, 'incomplete_tables', 10, 30, 20, history_size=4, lengths=lengths))
    lengths = slice_lengths(rng, 700, 300, 40)
    lengths[0] = deep_lengths(257, 257)
    lengths[1] = enc.trimmed(deep_lengths(700, 300))
    cases.append(good_file(rng, 'deep_codes', 11, 700, 300, history_size=40, lengths=lengths))
    deltas = [0] * 40 + [1] * 20 + [2] * 10 + [3] * 5 + [5] * 3 + [7] * 2 + [31]
    endpoints = []
    red = 16
    for delta in deltas:
        red = (red + delta) & 31
        endpoints.append((red, (red * 7) & 31, (31 - red), delta & 7))
    cases.append(good_file(rng, 'skewed_endpoint_tables', 12, len(endpoints), 5,
                           endpoints=endpoints))
    same = [(3, 3, 3, 2)] * 9
    cases.append(good_file(rng, 'single_symbol_tables', 13, 9, 7, endpoints=same))
    for index in range(12):
        endpoint_count = rng.choice((1, 2, 5, 17, 64, 200, 513, 1024))
        selector_count = rng.choice((1, 3, 8, 33, 100, 256, 777, 1024))
        history = rng.choice((1, 2, 3, 8, 32, 64))
        cases.append(good_file(rng, 'random_%d' % index, index & 15, endpoint_count, selector_count,
                               grey=rng.random() < 0.2, raw=rng.random() < 0.3, history_size=history,
                               density=rng.choice((0.1, 0.5, 1.0))))
    return cases


# FILES OF THE MODEL'S STRESS AND WORKLOAD CASES

def model_files(seed):
    cases = []
    sources = [enc.stress_case(name, seed) for name in enc.STRESS_CASES]
    sources.append(enc.workload_case(seed, files=3, slices_per_file=2))
    for source in sources:
        for index, (_, _, code) in enumerate(source['files']):
            ops = model.file_feed_ops(code['header_word'], code['global_words'])
            failed = not (ops[-1][2] >> 4) & 1
            cases.append({'name': '%s_%d' % (source['name'], index), 'header': code['header_payload'],
                          'payloads': code['global_payloads'], 'ops': ops, 'error': failed})
    return cases


# DIRECTED ERROR CASES

def codebook_parts(endpoint_tables, grey_bit, endpoint_items, selector_count, tail=True):
    writer = enc.BitWriter()
    for total, sizes, items in endpoint_tables:
        raw_table(writer, total, sizes, items)
    writer.bits(grey_bit, 1)
    for code, length in endpoint_items:
        writer.code(code, length)
    selector_bits = enc.selector_section(enc.random_selectors(random.Random(1), selector_count), True)
    table_bits = enc.table_section([[8] * 255 + [9] * 2, [1, 1], [1, 1], [1]], 1) if tail else enc.BitWriter()
    return [writer.payloads(), selector_bits.payloads(), table_bits.payloads()]


def one_symbol(total):
    # A table whose only item is symbol 1 (length 1), followed by a zero run over the rest.
    if total == 1:
        return (1, flat_sizes([1]), [(1, 0, 0)])
    sizes = flat_sizes([1, 17, 18], 2)
    items = [(1, 0, 0)]
    left = total - 1
    while left >= 11:
        take = min(left, 138)
        items.append((18, take - 11, 7))
        left -= take
    if left >= 3:
        items.append((17, left - 3, 3))
        left = 0
    if left:
        return None
    return (total, sizes, items)


def table_section_raw(tables, history_size):
    writer = enc.BitWriter()
    for total, sizes, items in tables:
        raw_table(writer, total, sizes, items)
    writer.bits(history_size, 13)
    return writer.payloads()


def error_cases(rng):
    cases = []

    # Variants of the encoder: history, table sizes, header counts, flags, oversubscription
    for index, variant in enumerate(sorted(enc.TABLE_ERROR_VARIANTS)):
        code = None
        for seed in range(100 * index, 100 * index + 40):
            # Some slices use a symbol that the variant's table lacks; another seed may avoid it.
            case_rng = random.Random(seed)
            bad = enc.random_file(case_rng, endpoint_count=40, selector_count=30, history_size=16,
                                  number=5, mask=0x0C)
            bad.update(enc.TABLE_ERROR_VARIANTS[variant])
            piece = enc.follow_slice(case_rng, dict(bad, history_size=16), 0xA00)
            try:
                code = enc.encode_file(bad, [piece])
                break
            except KeyError:
                continue
        if code is None:
            print('variant %s: no slice fits its tables, left out' % variant)
            continue
        ops = model.file_feed_ops(code['header_word'], code['global_words'])
        cases.append({'name': 'variant_' + variant, 'header': code['header_payload'],
                      'payloads': code['global_payloads'], 'ops': ops, 'error': True})

    endpoints = enc.random_endpoints(rng, 20)
    selectors = enc.random_selectors(rng, 20)
    lengths = slice_lengths(rng, 20, 20, 4)
    base = sections(endpoints, False, selectors, False, lengths, 4)

    t0 = (257, flat_sizes([8, 9]), [(8, 0, 0)] * 255 + [(9, 0, 0)] * 2)
    t_small = (2, flat_sizes([1]), [(1, 0, 0)] * 2)

    # Header counts
    cases.append(make_case('endpoint_count_0', 1, (0, 20), base))
    cases.append(make_case('selector_count_0', 1, (20, 0), base))
    cases.append(make_case('selector_count_1025', 1, (20, 1025), base))
    cases.append(make_case('endpoint_count_1025', 1, (1025, 20), base))

    # Codebook table maxima
    for name, totals in (('color_table_33', (33, 1, 1, 1)), ('intensity_table_9', (1, 1, 1, 9))):
        tables = [one_symbol(total) for total in totals]
        items = [(0, 1)] * 4
        cases.append(make_case(name, 2, (1, 1), codebook_parts(tables, 0, items, 1)))
    selector_writer = enc.BitWriter()
    selector_writer.bits(0, 3)
    raw_table(selector_writer, *one_symbol(257))
    parts = list(base)
    parts[1] = selector_writer.payloads()
    cases.append(make_case('selector_table_257', 2, (20, 20), parts))

    # Code length code count and sizes
    good_tables = [one_symbol(1)] * 4
    items = [(0, 1)] * 4
    for name, table in (('code_count_0', (1, [], [])),
                        ('code_count_22', (1, [2] * 22, [])),
                        ('code_length_code_oversubscribed', (1, flat_sizes([1, 2, 3, 17], 1), [(1, 0, 0)])),
                        ('repeat_first', (5, flat_sizes([1, 19], 1), [(19, 2, 2)])),
                        ('repeat_after_zero', (8, flat_sizes([0, 1, 19], 2), [(0, 0, 0), (19, 1, 2)])),
                        ('zero_run_past_count', (20, flat_sizes([1, 18], 1), [(1, 0, 0), (18, 30, 7)])),
                        ('repeat_past_count', (6, flat_sizes([1, 20], 1), [(1, 0, 0), (20, 0, 7)])),
                        ('table_oversubscribed', (3, flat_sizes([1], 1), [(1, 0, 0)] * 3)),
                        ('empty_code_length_code', (4, [0, 0, 0, 0, 0], []))):
        tables = list(good_tables)
        tables[3] = table
        cases.append(make_case(name, 3, (1, 1), codebook_parts(tables, 0, items, 1)))

    # A code of the incomplete intensity table that matches nothing
    tables = [one_symbol(1)] * 4
    cases.append(make_case('codebook_invalid_code', 4, (2, 1),
                           codebook_parts(tables, 0, [(0, 1)] * 4 + [(1, 1)], 1)))
    # The same two endpoints with valid codes pass
    cases.append(make_case('codebook_valid_code', 4, (2, 1),
                           codebook_parts(tables, 0, [(0, 1)] * 8, 1)))
    # Selector codebook: an empty byte table with more than one selector
    selector_writer = enc.BitWriter()
    selector_writer.bits(0, 3)
    selector_writer.bits(0, 14)
    for _ in range(4):
        selector_writer.bits(0x5A, 8)
    parts = list(base)
    parts[1] = selector_writer.payloads()
    parts[2] = table_section_raw([t0, t_small, t_small, t_small], 4)
    cases.append(make_case('selector_table_empty', 2, (20, 2), parts))
    cases.append(make_case('selector_table_empty_one', 2, (20, 1), parts))

    # Slice tables
    for name, tables, history in (
            ('prediction_table_empty', [(0, [], []), t_small, t_small, t_small], 4),
            ('prediction_table_258', [(258, flat_sizes([0, 8, 9]), t0[2] + [(0, 0, 0)]),
                                      t_small, t_small, t_small], 4),
            ('run_table_65', [t0, t_small, t_small, (65, flat_sizes([0, 7]), [(7, 0, 0)] * 64 + [(0, 0, 0)])], 4),
            ('selector_table_1090', [t0, t_small, (1090, flat_sizes([1, 18]), [(1, 0, 0), (1, 0, 0)]
                                                    + [(18, 127, 7)] * 7 + [(18, 111, 7)]),
                                     t_small], 64),
            ('history_8191', [t0, t_small, t_small, t_small], 8191),
            ('slice_tables_pass', [t0, t_small, t_small, t_small], 4)):
        parts = list(base)
        parts[2] = table_section_raw(tables, history)
        cases.append(make_case(name, 6, (20, 20), parts))

    # Section lengths that differ from the data: missing bits read as zero, extra words are skipped
    parts = sections(endpoints, False, selectors, True, lengths, 4)
    words = [len(part) for part in parts]
    cases.append(make_case('selector_section_cut', 8, (20, 20), parts,
                           section_words=[words[0], words[1] - 1, words[2]]))
    cases.append(make_case('table_section_padded', 8, (20, 20), parts,
                           section_words=[words[0] + 2, words[1] + 1, words[2] + 3]))
    return cases


# COVERAGE

def read_table_symbols(reader, counts):
    # Walks one table header as the model reads it and counts its code length symbols.
    total = reader.bits(14)
    if total == 0:
        return
    code_count = reader.bits(5)
    sizes = [0] * 21
    for i in range(code_count):
        sizes[model.CODE_LENGTH_ORDER[i]] = reader.bits(3)
    table = model.canonical(sizes)
    written = 0
    while written < total:
        symbol = model.decode_canonical(reader, table)
        counts[symbol] += 1
        if symbol <= 16:
            written += 1
        elif symbol == 17:
            written += reader.bits(3) + 3
        elif symbol == 18:
            written += reader.bits(7) + 11
        elif symbol == 19:
            written += reader.bits(2) + 3
        else:
            written += reader.bits(7) + 7


def length_symbol_counts(cases):
    counts = [0] * 21
    for case in cases:
        if case['error']:
            continue
        header = model.parse_header(case['header'])
        sizes = [header['endpoint_words'], header['selector_words'], header['table_words']]
        starts = [0, sizes[0], sizes[0] + sizes[1]]
        readers = [model.BitReader(case['payloads'][start:start + size]) for start, size in zip(starts, sizes)]
        for _ in range(4):
            read_table_symbols(readers[0], counts)
        flags = readers[1].bits(3)
        if not flags >> 2:
            read_table_symbols(readers[1], counts)
        for _ in range(4):
            read_table_symbols(readers[2], counts)
    return counts


# OUTPUT

# Lines are 256-bit hex words. A case is a case line ([255:248] 0xCA, [239:64] name in ASCII,
# [47:32] operation count, [31:16] global word count, [0] TABLE_ERROR), the header payload, the
# global payloads, then two lines per operation ({op, addr} and data); an end line
# ([255:248] 0xED) closes the file.

def hex_line(value):
    return '%064x' % value


def write_vectors(path, cases):
    lines = []
    for case in cases:
        lines.append('// %s' % case['name'])
        name = int.from_bytes(case['name'][:22].encode().ljust(22), 'big')
        lines.append(hex_line((0xCA << 248) | (name << 64) | (len(case['ops']) << 32)
                              | (len(case['payloads']) << 16) | int(case['error'])))
        lines.append(hex_line(case['header']))
        for payload in case['payloads']:
            lines.append(hex_line(payload))
        for op, addr, data in case['ops']:
            lines.append(hex_line((op << 12) | addr))
            lines.append(hex_line(data))
    lines.append(hex_line(0xED << 248))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('output')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--names', help='write the case names, one a line, to this file')
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    cases = valid_cases(rng) + model_files(arguments.seed) + error_cases(rng)
    write_vectors(arguments.output, cases)
    if arguments.names:
        with open(arguments.names, 'w') as handle:
            for case in cases:
                handle.write('%s %s\n' % (case['name'], 'TABLE_ERROR' if case['error'] else 'ok'))
    counts = length_symbol_counts(cases)
    print('code length symbols 17 to 20 in valid cases: %s' % counts[17:21])
    if min(counts[17:21]) == 0:
        sys.exit('a run code of the code length alphabet is not covered')
    failed = sum(case['error'] for case in cases)
    print('%d cases, %d with TABLE_ERROR, %d global words' % (len(cases), failed,
                                                              sum(len(c['payloads']) for c in cases)))


if __name__ == '__main__':
    main()
