import os
import random
import sys
import time
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txc_encoder as enc
import txc_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


# COMPARISON

def block_problems(result, file, piece, count=None):
    # Every block of the slice against the blocks made straight from its chosen indices.
    image = piece.get('image', piece.get('reference_image'))
    fmt = piece.get('format', model.FORMAT_BC1)
    entries = [model.endpoint_entry(*endpoint) for endpoint in file['endpoints']]
    count = len(image) if count is None else count
    problems = []
    for index in range(count):
        endpoint, selector = image[index]
        wanted = model.repack(fmt, entries[endpoint], file['selectors'][selector])
        address = piece['line_base'] + index // 8
        block = index % 8
        if block == 0 and count == len(image) and address in result['lines']:
            wanted_mask = (1 << min(8, count - index)) - 1
            if result['lines'][address][0] != wanted_mask:
                problems.append('line %#x mask %#x, not %#x' % (address, result['lines'][address][0], wanted_mask))
        if address not in result['lines']:
            problems.append('line %#x missing' % address)
            continue
        mask, data = result['lines'][address]
        if not (mask >> block) & 1:
            problems.append('line %#x block %d not strobed' % (address, block))
        elif data[8 * block:8 * block + 8] != wanted:
            problems.append('line %#x block %d is %s, not %s' % (address, block, data[8 * block:8 * block + 8].hex(),
                                                                   wanted.hex()))
    return problems


def line_count_problems(result, pieces):
    wanted = 0
    for piece in pieces:
        blocks = len(piece.get('image', ()))
        wanted += (blocks + 7) // 8
    got = len(result['lines'])
    return [] if got == wanted else ['%d lines written, %d expected' % (got, wanted)]


# KNOWN ANSWERS

@check
def known_bc1_block():
    # R5 31, G5 0, B5 16, table 0: high (255, 8, 140) = 0xF851, low (247, 0, 124) = 0xF00F.
    endpoint = model.endpoint_entry(31, 0, 16, 0)
    selector = model.selector_entry([0xE4, 0x00, 0xFF, 0x1B])
    block = model.bc1_block(endpoint, selector)
    expect(block == bytes.fromhex('51f80ff02d550078'), 'BC1 block %s' % block.hex())


@check
def known_bc4_block():
    # G5 20 expands to 165; table 3 gives 207 and 123.
    endpoint = model.endpoint_entry(0, 20, 0, 3)
    selector = model.selector_entry([0xE4, 0x00, 0xFF, 0x1B])
    block = model.bc4_block(endpoint, selector)
    expect(block == bytes.fromhex('cf7b299124000036'), 'BC4 block %s' % block.hex())


@check
def known_equal_extremes():
    # Equal colors cannot come from the builder; the entry is written directly as in a tile test.
    endpoint = (0x1234 << 18) | (0x1234 << 34)
    block = model.bc1_block(endpoint, 0xFFFFFFFF)
    expect(block == bytes.fromhex('3412341200000000'), 'equal BC1 block %s' % block.hex())


@check
def known_vlc_counts():
    # 37 = chunk 5 with continuation, then chunk 2; 1021 = chunk 125 with continuation, then 7.
    expect(model.read_vlc(model.BitReader([21 | (2 << 5)]), 4) == 37, 'VLC(4)')
    reader = model.BitReader([253 | (7 << 8)])
    expect(model.read_vlc(reader, 7) == 1021 and reader.position == 16, 'VLC(7)')
    writer = enc.BitWriter()
    writer.vlc(37, 4)
    expect(writer.payloads() == [85], 'VLC(4) writer')


@check
def known_canonical_code():
    table = model.canonical([2, 1, 3, 3])
    expect(model.code_words([2, 1, 3, 3]) == {1: (0, 1), 0: (2, 2), 2: (6, 3), 3: (7, 3)}, 'canonical codes')
    expect(table['limit'][1:4] == [32768, 49152, 65536], 'limits %s' % table['limit'][1:4])
    expect(not model.canonical([1, 1, 1])['valid'], 'oversubscribed table accepted')


# ROUND TRIPS

@check
def random_round_trips():
    started = time.time()
    for seed in range(40):
        case = enc.random_case(seed, files=1 + seed % 3, slices_per_file=1 + seed % 5,
                               order='interleave' if seed % 2 else 'sequential')
        result = model.run_stream(case['words'])
        expect(result['stream_err'] == 0, 'seed %d stream errors %s' % (seed, result['events']))
        all_pieces = []
        for file, pieces, code in case['files']:
            all_pieces += pieces
            for piece in pieces:
                problems = block_problems(result, file, piece)
                expect(not problems, 'seed %d: %s' % (seed, problems[:3]))
        expect(all(record['status'] == 'done' and record['error'] == 0 for record in result['slices']),
               'seed %d slice results' % seed)
        problems = line_count_problems(result, all_pieces)
        expect(not problems, 'seed %d: %s' % (seed, problems))
    expect(time.time() - started < 20, 'round trips too slow')


@check
def slice_decoder_indices():
    rng = random.Random(11)
    for _ in range(10):
        file = enc.random_file(rng)
        piece = enc.random_slice(rng, file)
        code = enc.encode_file(file, [piece])
        ops = model.file_feed_ops(code['header_word'], code['global_words'])
        state = model.apply_feed(model.new_tile_state(), ops)
        result = model.decode_slice(state, code['slices'][0]['open_payload'], code['slices'][0]['payloads'])
        expect([(endpoint, selector) for endpoint, selector, _ in result['blocks']] == piece['image'],
               'decoded indices differ from the image')
        expect(result['bits_used'] == code['slices'][0]['bits'], 'bits used %d, written %d'
               % (result['bits_used'], code['slices'][0]['bits']))


@check
def feed_operations():
    rng = random.Random(5)
    for _ in range(10):
        file = enc.random_file(rng)
        pieces = [enc.random_slice(rng, file) for _ in range(3)]
        code = enc.encode_file(file, pieces)
        build = model.build_file(code['header_payload'], code['global_payloads'])
        ops = model.feed_ops(build)
        state = model.apply_feed(model.new_tile_state(), ops)
        for index, endpoint in enumerate(file['endpoints']):
            expect(state['endpoints'][index] == model.endpoint_entry(*endpoint), 'endpoint entry %d' % index)
        expect(state['selectors'][:len(file['selectors'])] == file['selectors'], 'selector entries')
        expect(state['file_valid'] == 1 and state['file'] == file['number'], 'FILE_SET')
        ep_rows = [op for op in ops if op[0] == model.FEED_EP_WRITE]
        expect(len(ep_rows) == (len(file['endpoints']) + 3) // 4, 'EP_WRITE row count')

        # Steering bits and special ranks agree with the map.
        lane = model.lane_tables(state)
        steering = state['rows']
        for rank in range(257):
            bits = (steering[model.ROW_STEERING + rank // 60] >> (4 * (rank % 60))) & 15
            used = rank < len(model.canonical(build['lengths'][0])['symbols'])
            symbol = state['map'][rank] if used else None
            wanted = 0
            if used and symbol != model.REPEAT_SYMBOL:
                wanted = sum(1 << pair for pair in range(4) if (symbol >> (2 * pair)) & 3 == 3)
            expect(bits == wanted, 'steering of rank %d' % rank)
        if lane['repeat_rank'] != 0x1FF:
            expect(state['map'][lane['repeat_rank']] == model.REPEAT_SYMBOL, 'repeat rank')
        if lane['run_rank'] != 0x7FF:
            expect(state['map'][model.MAP_BASES[2] + lane['run_rank']]
                   == len(file['selectors']) + file['history_size'], 'run rank')
        if lane['escape_rank'] != 0x7F:
            expect(state['map'][model.MAP_BASES[3] + lane['escape_rank']] == model.RUN_ESCAPE, 'escape rank')


# DIRECTED AND STRESS CASES

@check
def directed_cases():
    cases = enc.directed_cases(1) + [enc.invalid_symbol_case(1, 1), enc.invalid_symbol_case(1, 2)]
    for case in cases:
        wanted = case['expect']
        result = model.run_stream(case['words'], relaxed=wanted.get('relaxed', False))
        names = {model.STREAM_ERRORS[bit] for bit in range(8) if (result['stream_err'] >> bit) & 1}
        expect(names == set(wanted['stream_err']), '%s: stream errors %s' % (case['name'], sorted(names)))
        accepted = [record for record in result['slices'] if record['stream_error'] is None
                    and record['status'] == 'done']
        for index, (error_class, block) in enumerate(wanted.get('lane_errors', [])):
            record = accepted[index]
            expect((record['error'], record['error_block']) == (error_class, block),
                   '%s: lane result %s' % (case['name'], (record['error'], record['error_block'])))
        for file, pieces, code in case['files']:
            for piece in pieces:
                if piece.get('dropped') or piece.get('words') == 'short':
                    continue
                if 'image' in piece:
                    problems = block_problems(result, file, piece)
                    expect(not problems, '%s: %s' % (case['name'], problems[:3]))
                elif 'reference_image' in piece:
                    record = next(record for record in result['slices'] if record['line_base'] == piece['line_base'])
                    problems = block_problems(result, file, piece, record['blocks'])
                    expect(not problems, '%s: blocks before the error: %s' % (case['name'], problems[:3]))
        if 'tile_files' in wanted:
            expect(result['tile_files'] == wanted['tile_files'], '%s: tiles %s' % (case['name'],
                                                                               result['tile_files']))


@check
def stress_counts():
    case = enc.stress_case('multi_chunk_counts', 2)
    items = [item for item in case['files'][0][2]['slices'][0]['items'] if item[0] in ('V4', 'V7')]
    expect(any(item[0] == 'V4' and item[1] >= 16 for item in items), 'no multi-chunk repeat count')
    expect(any(item[0] == 'V7' and item[1] >= 128 for item in items), 'no multi-chunk run count')
    case = enc.stress_case('full_row_run', 2)
    runs = [item[1] for item in case['files'][0][2]['slices'][0]['items'] if item[0] == 'V7']
    expect(runs and max(runs) + 3 >= 1024, 'no run across a full row')
    case = enc.stress_case('one_word', 2)
    expect(len(case['files'][0][2]['slices'][0]['payloads']) == 1, 'flat slice needs more than one word')


@check
def workload_round_trip():
    case = enc.workload_case(4, files=3, slices_per_file=10, width=16, height=6)
    result = model.run_stream(case['words'])
    expect(result['stream_err'] == 0, 'workload stream errors %s' % result['events'][:4])
    for file, pieces, code in case['files']:
        for piece in pieces:
            problems = block_problems(result, file, piece)
            expect(not problems, 'workload: %s' % problems[:3])
    expect(result['tile_files'] == [0, 0, 1, 1, 2, 2], 'workload tiles %s' % result['tile_files'])


@check
def ambiguous_header_refused():
    rng = random.Random(3)
    file = enc.small_file(rng, number=1, mask=0x03)
    other = enc.small_file(rng, number=2, mask=0x02)
    piece = enc.random_slice(rng, file, width=16, height=8, style='random', line_base=0x100)
    code = enc.encode_file(file, [piece])
    other_code = enc.encode_file(other, [])
    words = enc.slice_words(code['slices'][0], 0)
    stream = enc.file_words(code) + words[:2] + enc.file_words(other_code) + words[2:]
    try:
        model.run_stream(stream)
    except model.TimingDependent:
        return
    raise Failure('a header that may or may not meet a partly sent slice was accepted')


@check
def reset_clears_state():
    rng = random.Random(4)
    file = enc.small_file(rng, number=2)
    piece = enc.follow_slice(rng, file, 0x40)
    code = enc.encode_file(file, [piece])
    words = enc.file_words(code) + [enc.make_word(model.KIND_GLOBAL_DATA, 1), ('reset',)]
    words += enc.slice_words(code['slices'][0], 0)
    result = model.run_stream(words)
    expect(result['stream_err'] == 1 << model.STREAM_ERR['NO_FILE'], 'after reset: %s' % result['events'])
    expect(result['tile_files'] == [None] * model.TILES, 'tiles hold files after reset')


# CORRUPTED INPUT

@check
def corruption_is_noticed():
    # One flipped bit in a slice and one in the tables must each show up as a difference.
    rng = random.Random(9)
    file = enc.random_file(rng, endpoint_count=30, selector_count=40, number=0)
    piece = enc.random_slice(rng, file, width=16, height=4, style='random', line_base=0x10)
    code = enc.encode_file(file, [piece])
    words = enc.file_stream(code, 'sequential')
    result = model.run_stream(words)
    expect(not block_problems(result, file, piece), 'clean stream fails')

    data_index = len(words) - len(code['slices'][0]['payloads'])
    for position, bit in ((data_index, 0), (1, 3)):
        corrupted = list(words)
        corrupted[position] ^= 1 << bit
        result = model.run_stream(corrupted)
        noticed = bool(block_problems(result, file, piece)) or result['stream_err'] != 0
        expect(noticed, 'flipped bit %d of word %d went unnoticed' % (bit, position))


def main():
    failed = 0
    started = time.time()
    for function in CHECKS:
        try:
            function()
            print('PASS %s' % function.__name__)
        except Failure as failure:
            failed += 1
            print('FAIL %s: %s' % (function.__name__, failure))
        except Exception:
            failed += 1
            print('FAIL %s: exception' % function.__name__)
            traceback.print_exc()
    print('%d of %d checks failed, %.1f s' % (failed, len(CHECKS), time.time() - started))
    return 1 if failed or not CHECKS else 0


if __name__ == '__main__':
    sys.exit(main())
