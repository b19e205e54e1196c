#!/usr/bin/env python3
import argparse
import sys

from census_report import Census, CensusError, port_index, tile_instances

parser = argparse.ArgumentParser(description="Scan flops per shift phase, chain lengths and chain partitions.")
parser.add_argument("tile", help="census report of the tile")
parser.add_argument("top", help="census report of the top")
parser.add_argument("--share-limit", type=float, default=35.0, help="largest share of scan flops on one phase")
parser.add_argument("--chain-limit", type=int, default=600, help="longest chain in flops")
arguments = parser.parse_args()

# SHIFT PHASES
# Tile t shifts on phase t mod 3 and the top's own flops on phase 3.
PHASES = 4


def phase_of(partition, top_level):
    if partition == top_level:
        return 3
    return int(partition.removeprefix("u_tile")) % 3


failures = 0


def fail(text):
    global failures
    print(f"FAIL  {text}")
    failures += 1


try:
    tile = Census(arguments.tile)
    top = Census(arguments.top)
    instances = tile_instances(top, tile)
    tile_flops = tile.scan_flops()
    top_flops = top.scan_flops()
except CensusError as error:
    print(f"FAIL  {error}")
    sys.exit(1)
if not all(name.removeprefix("u_tile").isdigit() for name in instances):
    fail(f"tile instances not named u_tile<N>: {' '.join(instances)}")
    sys.exit(1)

# CHAINS OF THE TILE
tile_chains = {}
for chain in tile.chains:
    index = port_index(chain["scan_in"])
    name = f"{tile.level} {chain['scan_in']}"
    if chain["status"] != "ok":
        fail(f"{name}: chain is {chain['status']} at {chain['scan_out']}")
    elif port_index(chain["scan_out"]) != index:
        fail(f"{name}: leaves at {chain['scan_out']}")
    elif chain["flops"] == 0:
        fail(f"{name}: no flops")
    elif chain["flops"] > arguments.chain_limit:
        fail(f"{name}: {chain['flops']} flops, limit {arguments.chain_limit}")
    tile_chains[index] = chain["flops"]
if not tile_chains:
    fail(f"{tile.level}: no scan chains")
if tile.unchained:
    fail(f"{tile.level}: {tile.unchained} scan flops on no chain")
if sum(tile_chains.values()) != tile_flops:
    fail(f"{tile.level}: chains hold {sum(tile_chains.values())} flops of {tile_flops}")

# CHAINS OF THE TOP
# A tile's chain must run from its own top port straight to the tile and back out, with no top flop on the way.
lengths = {}
covered = set()
for chain in top.chains:
    index = port_index(chain["scan_in"])
    name = f"{top.level} {chain['scan_in']}"
    partition = chain["partition"]
    if chain["status"] != "ok":
        fail(f"{name}: chain is {chain['status']} at {chain['scan_out']} (partition {partition})")
        continue
    if port_index(chain["scan_out"]) != index:
        fail(f"{name}: leaves at {chain['scan_out']}")
    if partition == top.level:
        lengths[(partition, index)] = chain["flops"]
        if chain["flops"] == 0:
            fail(f"{name}: no flops")
        elif chain["flops"] > arguments.chain_limit:
            fail(f"{name}: {chain['flops']} flops, limit {arguments.chain_limit}")
        continue
    tile_number = int(partition.removeprefix("u_tile"))
    block_chain = chain["block_chain"]
    if block_chain not in tile_chains:
        fail(f"{name}: enters {partition} at scan_in[{block_chain}], which has no chain in the tile")
        continue
    if index != tile_number * len(tile_chains) + block_chain:
        fail(f"{name}: reaches {partition} chain {block_chain}")
    if (partition, block_chain) in covered:
        fail(f"{name}: {partition} chain {block_chain} is reached twice")
    covered.add((partition, block_chain))
    lengths[(partition, block_chain)] = tile_chains[block_chain]
for partition in instances:
    missing = [index for index in tile_chains if (partition, index) not in covered]
    if missing:
        fail(f"{top.level}: {len(missing)} chains of {partition} reach no top port")
if top.unchained:
    fail(f"{top.level}: {top.unchained} scan flops on no chain")
own = sum(flops for (partition, _), flops in lengths.items() if partition == top.level)
if own != top_flops:
    fail(f"{top.level}: chains hold {own} flops of {top_flops}")

# LONGEST CHAINS
longest = {}
for (partition, index), flops in lengths.items():
    longest[partition] = max(longest.get(partition, 0), flops)

# PHASE SHARES
flops_by_partition = {name: tile_flops for name in instances}
flops_by_partition[top.level] = top_flops
total = sum(flops_by_partition.values())
print(f"{'Partition':<12} {'Phase':>5} {'Scan flops':>11} {'Chains':>7} {'Longest':>8}")
for partition, flops in flops_by_partition.items():
    chains = sum(1 for (name, _) in lengths if name == partition)
    print(f"{partition:<12} {phase_of(partition, top.level):>5} {flops:>11} {chains:>7} {longest.get(partition, 0):>8}")
print(f"{'Phase':<12} {'Scan flops':>17} {'Share %':>8}")
for phase in range(PHASES):
    flops = sum(count for name, count in flops_by_partition.items() if phase_of(name, top.level) == phase)
    share = 100.0 * flops / total if total else 100.0
    print(f"{'shift_ph' + str(phase):<12} {flops:>17} {share:>8.2f}")
    if share > arguments.share_limit:
        fail(f"shift_ph{phase}: {share:.2f}% of {total} scan flops, limit {arguments.share_limit:.0f}%")
print("SHIFT SHARES CHECK", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
