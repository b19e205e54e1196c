#!/usr/bin/env python3
import argparse
import statistics
import sys


def flow_slacks(path, side):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split(" ", 4)
            if len(fields) != 5 or fields[0] not in ("max", "min"):
                sys.exit(f"{path}:{number}: unparsed line")
            if fields[0] != side:
                continue
            slack = float(fields[2])
            slacks[fields[3]] = min(slack, slacks.get(fields[3], slack))
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            slack = float(fields[4]) * 1000
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    return slacks


def offsets(flow, signoff, ends):
    values = sorted(flow[end] - signoff[end] for end in ends)
    return f"median {statistics.median(values):+.1f}, from {values[0]:+.1f} to {values[-1]:+.1f}"


parser = argparse.ArgumentParser(description="The flow's endpoint slacks against sign-off's, endpoint by endpoint.")
parser.add_argument("endpoints", help="the flow's endpoint list (*_retimed_endpoints.txt)")
parser.add_argument("--setup", required=True, help="sign-off's sta.tsv at the setup corner")
parser.add_argument("--hold", required=True, help="sign-off's sta.tsv at the hold corner")
parser.add_argument("--near", type=float, default=50.0, help="sign-off slack in ps under which an endpoint counts as near")
arguments = parser.parse_args()

for side, name, table in (("max", "setup", arguments.setup), ("min", "hold", arguments.hold)):
    flow = flow_slacks(arguments.endpoints, side)
    signoff = signoff_slacks(table, side)
    if not flow or not signoff:
        sys.exit(f"{name}: no endpoints in {'the flow list' if not flow else table}")
    common = sorted(set(flow) & set(signoff))
    near = [end for end in common if signoff[end] < arguments.near]
    print(f"{name}: {len(common)} endpoints in both, {len(set(flow) - set(signoff))} in the flow's alone, "
          f"{len(set(signoff) - set(flow))} in sign-off's alone")
    print(f"  flow minus sign-off (ps): {offsets(flow, signoff, common)}")
    if near:
        print(f"  {len(near)} endpoints under {arguments.near:g} ps at sign-off: {offsets(flow, signoff, near)}")
    failing_flow = {end for end in common if flow[end] < 0}
    failing_signoff = {end for end in common if signoff[end] < 0}
    print(f"  failing: {len(failing_flow)} in the flow, {len(failing_signoff)} at sign-off, "
          f"{len(failing_flow & failing_signoff)} in both")
