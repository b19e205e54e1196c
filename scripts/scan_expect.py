#!/usr/bin/env python3
import argparse
import pathlib
import sys

from census_report import Census, CensusError, port_index

parser = argparse.ArgumentParser(description="Length and polarity of every scan chain, for the shift testbench.")
parser.add_argument("tile", help="census report of the tile")
parser.add_argument("top", help="census report of the top")
parser.add_argument("level", choices=["txc_tile", "txc_top"], help="level whose scan ports are listed")
parser.add_argument("output", help="one hex word a scan port: length times two plus one when the chain inverts")
arguments = parser.parse_args()


def chains_by_port(census):
    chains = {}
    for chain in census.chains:
        if chain["status"] != "ok":
            raise CensusError(f"{census.level} {chain['scan_in']}: chain is {chain['status']} at {chain['scan_out']}")
        chains[port_index(chain["scan_in"])] = chain
    if sorted(chains) != list(range(len(chains))):
        raise CensusError(f"{census.level}: scan ports are not numbered from 0 without gaps")
    return chains


# ASAP7 scan flops have only QN, so a chain inverts once for every flop and for every inverter on its way.
try:
    tile = chains_by_port(Census(arguments.tile))
    words = []
    if arguments.level == "txc_tile":
        for index in sorted(tile):
            words.append((tile[index]["flops"], tile[index]["inversions"] % 2))
    else:
        for index, chain in sorted(chains_by_port(Census(arguments.top)).items()):
            if chain["block_chain"] is None:
                words.append((chain["flops"], chain["inversions"] % 2))
            else:
                inner = tile[chain["block_chain"]]
                words.append((inner["flops"], (inner["inversions"] + chain["inversions"]) % 2))
except CensusError as error:
    print(f"FAIL  {error}")
    sys.exit(1)
pathlib.Path(arguments.output).write_text("".join(f"{2 * flops + inverts:04x}\n" for flops, inverts in words))
print(f"{len(words)} chains of {arguments.level}, longest {max(flops for flops, _ in words)} flops")
