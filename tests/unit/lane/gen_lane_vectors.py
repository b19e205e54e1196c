#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import txc_model as model  # noqa: E402
import txc_encoder as enc  # noqa: E402


# VECTOR FILE

def table_lines(build):
    lines = []
    for row in model.REG_ROWS:
        lines.append('REG %02x %064x' % (row, build['rows'][row]))
    for place, symbol in build['places']:
        lines.append('MAP %03x %03x' % (place, symbol))
    for index, entry in enumerate(build['endpoint_entries']):
        lines.append('EP %03x %016x' % (index, entry))
    for index, entry in enumerate(build['selectors']):
        lines.append('SEL %03x %08x' % (index, entry))
    return lines


def slice_lines(state, slice_code):
    result = model.decode_slice(state, slice_code['open_payload'], slice_code['payloads'])
    payloads = slice_code['payloads']
    lines = ['SLICE %015x %d %d %d %d' % (slice_code['open_payload'], len(payloads), result['error'],
                                          len(result['lines']), len(result['blocks']))]
    for position, payload in enumerate(payloads):
        lines.append('WORD %d %060x' % (position == len(payloads) - 1, payload))
    for address, mask, data in result['lines']:
        lines.append('LINE %08x %02x %0128x' % (address, mask, int.from_bytes(data, 'little')))
    opened = model.parse_open(slice_code['open_payload'])
    summary = '%dx%d err %d at %s, %d lines' % (opened['width'], opened['height'], result['error'],
                                               result['error_block'], len(result['lines']))
    return lines, summary


def write_case(path, sets, note=''):
    # sets: (code, slice codes, relaxed) in order; each set's tables are loaded before its slices.
    lines = ['# %s' % note] if note else []
    summary = []
    for code, pieces_code, relaxed in sets:
        build = model.build_file(code['header_payload'], code['global_payloads'], relaxed)
        state = model.tile_state(build)
        lines += table_lines(build)
        for slice_code in pieces_code:
            more, text = slice_lines(state, slice_code)
            lines += more
            summary.append(text)
    lines.append('END')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return summary


# CASES

def random_case(seed, slices):
    rng = random.Random(seed)
    file = enc.random_file(rng)
    pieces = []
    for index in range(slices):
        style = rng.choice(('mixed', 'mixed', 'random', 'flat'))
        pieces.append(enc.random_slice(rng, file, style=style, line_base=0x1000 + 0x100 * index))
    code = enc.encode_file(file, pieces)
    return code, code['slices']


def typical_case(seed):
    rng = random.Random(seed)
    file = enc.random_file(rng, endpoint_count=200, selector_count=256, history_size=32)
    pieces = [enc.random_slice(rng, file, 64, 16, 'mixed', 0x2000, 0),
              enc.random_slice(rng, file, 64, 16, 'mixed', 0x2100, 1)]
    code = enc.encode_file(file, pieces)
    return code, code['slices']


def all_delta_case(seed):
    rng = random.Random(seed)
    file = enc.random_file(rng, endpoint_count=200, selector_count=100, history_size=8, grey=False)
    pieces = [dict(enc.random_slice(rng, file, 64, 8, 'random', 0x3000 + 64 * i, 0), delta_only=True,
                   runs=False, repeats=False) for i in range(2)]
    code = enc.encode_file(file, pieces)
    return code, code['slices']


def directed(seed, name):
    for case in enc.directed_cases(seed):
        if case['name'] == name:
            file, pieces, code = case['files'][0]
            return code, code['slices']
    raise ValueError(name)


def invalid_symbol(seed, table):
    case = enc.invalid_symbol_case(seed, table)
    file, pieces, code = case['files'][0]
    return code, code['slices']


def workload_slices(seed):
    case = enc.workload_case(seed, files=1, slices_per_file=4)
    file, pieces, code = case['files'][0]
    return code, code['slices']


def narrow_case(seed):
    rng = random.Random(seed)
    file = enc.random_file(rng, endpoint_count=17, selector_count=33, history_size=3)
    pieces = []
    for index, (width, height) in enumerate(((1, 1), (1, 9), (2, 7), (3, 5), (5, 4), (6, 3), (11, 6))):
        pieces.append(enc.random_slice(rng, file, width, height, rng.choice(('mixed', 'random')),
                                       0x4000 + 0x40 * index))
    code = enc.encode_file(file, pieces)
    return code, code['slices']


CASES = {
    'random0': lambda seed: random_case(seed, 6),
    'random1': lambda seed: random_case(seed + 1, 6),
    'random2': lambda seed: random_case(seed + 2, 6),
    'random3': lambda seed: random_case(seed + 3, 6),
    'narrow': narrow_case,
    'typical': typical_case,
    'all_delta': all_delta_case,
    'workload': workload_slices,
    'invalid_code': lambda seed: directed(seed, 'invalid_code'),
    'left_in_column0': lambda seed: directed(seed, 'left_in_column0'),
    'above_in_row0': lambda seed: directed(seed, 'above_in_row0'),
    'above_left_in_column0': lambda seed: directed(seed, 'above_left_in_column0'),
    'repeat_overrun': lambda seed: directed(seed, 'repeat_overrun'),
    'run_overrun': lambda seed: directed(seed, 'run_overrun'),
    'run_overrun_short': lambda seed: directed(seed, 'run_overrun_short'),
    'slice_one_word_short': lambda seed: directed(seed, 'slice_one_word_short'),
    'surplus_word': lambda seed: directed(seed, 'surplus_word'),
    'multi_chunk_counts': lambda seed: directed(seed, 'multi_chunk_counts'),
    'full_row_run': lambda seed: directed(seed, 'full_row_run'),
    'wide_4096': lambda seed: directed(seed, 'wide_4096'),
    'codebooks_1024': lambda seed: directed(seed, 'codebooks_1024'),
    'history_64': lambda seed: directed(seed, 'history_64'),
    'one_word': lambda seed: directed(seed, 'one_word'),
    'invalid_delta_symbol': lambda seed: invalid_symbol(seed, 1),
    'invalid_selector_symbol': lambda seed: invalid_symbol(seed, 2),
}

# Several files in turn: tables are loaded again between slices, also after an error.
SEQUENCES = {
    'reload': lambda seed: [random_case(seed, 2) + (False,), directed(seed, 'run_overrun') + (False,),
                            invalid_symbol(seed, 2) + (True,), random_case(seed + 5, 3) + (False,)],
}


RELAXED = ('invalid_delta_symbol', 'invalid_selector_symbol')


def main():
    parser = argparse.ArgumentParser(description='Lane test vectors from the reference model.')
    parser.add_argument('--out', required=True, help='folder for the vector files')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('cases', nargs='*', help='case names (default: all)')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases or list(CASES) + list(SEQUENCES):
        if name in SEQUENCES:
            sets = SEQUENCES[name](arguments.seed)
        else:
            code, slices = CASES[name](arguments.seed)
            sets = [(code, slices, name in RELAXED)]
        summary = write_case(os.path.join(arguments.out, name + '.txt'), sets, name)
        print('%-26s %s' % (name, '; '.join(summary)))


if __name__ == '__main__':
    main()
