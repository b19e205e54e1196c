#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import txc_encoder as encoder  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    file = encoder.random_file(rng, 40, 30, False, False, 16, 1, 0x03)
    slices = [encoder.random_slice(rng, file, 8, 4, "mixed", 0x1000, 0)]
    code = encoder.encode_file(file, slices)
    words = [code["header_word"]] + list(code["global_words"])
    with open(arguments.output, "w") as out:
        for word in words:
            out.write(f"{word:064x}\n")


if __name__ == "__main__":
    main()
