#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS_DIR = os.path.join(ROOT, "scripts", "mutant_proofs")
INDUCTION_TIMEOUT_S = 1200


def module_files(module):
    order = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "rtl_order.py"), "--top", module],
                           cwd=ROOT, capture_output=True, text=True)
    files = order.stdout.split()
    if order.returncode != 0 or not files:
        raise RuntimeError(f"no file list for {module}: {order.stderr.strip()}")
    return files


def copy_side(files, folder, rewrite=None):
    os.makedirs(folder)
    copies = []
    for path in files:
        target = os.path.join(folder, os.path.basename(path))
        with open(os.path.join(ROOT, path)) as source:
            text = source.read()
        if rewrite and rewrite[0] == path:
            count = text.count(rewrite[1])
            if count != 1:
                raise RuntimeError(f"the original text occurs {count} times in {path}, not once")
            text = text.replace(rewrite[1], rewrite[2])
        with open(target, "w") as copy:
            copy.write(text)
        copies.append(target)
    return copies


def write_list(paths, name):
    with open(name, "w") as listing:
        listing.write("\n".join(paths) + "\n")
    return name


# EQUIVALENCE CHECKER
def prove_equivalence(command, top, golden, candidate, work, clocks, resets):
    golden_list = write_list(golden, os.path.join(work, "golden.f"))
    candidate_list = write_list(candidate, os.path.join(work, "candidate.f"))
    call = command.split() + [top, golden_list, candidate_list, os.path.join(work, "equivalence"),
                               ",".join(clocks), ",".join(resets)]
    with open(os.path.join(work, "equivalence.log"), "w") as log:
        run = subprocess.run(call, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "equivalence.log")) as log:
        lines = log.read().splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("EQUIVALENCE ")), "no verdict line")
    return run.returncode == 0 and verdict.startswith("EQUIVALENCE PASS"), verdict


# MITER AND SEQUENTIAL PROOF
# Both copies start with every register at zero and then take any inputs, resets included. The design's own
# assertions are removed, because free inputs break the protocols that they check, and an x of the RTL is 0 in both.
# ABC's dprove merges the registers that stay equal (signal correspondence) before it tries induction and
# reachability on what is left.
def read_side(files, top, name):
    return [f"read_slang {' '.join(files)} --top {top}",
            f"hierarchy -top {top}",
            "proc",
            "chformal -remove",
            "flatten",
            "memory -nomap",
            "memory_map",
            "opt_clean",
            f"rename {top} {name}",
            f"design -stash {name}"]


def prove_induction(top, golden, candidate, work, clocks):
    script = read_side(golden, top, "golden") + read_side(candidate, top, "mutant") + [
        "design -copy-from golden -as golden golden",
        "design -copy-from mutant -as mutant mutant",
        "miter -equiv -flatten -make_assert golden mutant miter",
        "hierarchy -top miter",
        "setundef -undriven -expose",
        "setundef -init -zero",
        "opt -full",
        "prep -top miter",
        "clk2fflogic" if len(clocks) > 1 else "async2sync",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "setundef -zero",
        "opt_clean",
        "stat",
        "write_aiger -zinit miter.aig"]
    with open(os.path.join(work, "miter.ys"), "w") as miter:
        miter.write("\n".join(script) + "\n")
    with open(os.path.join(work, "miter.log"), "w") as log:
        run = subprocess.run(["yosys", "-q", "-l", "miter.log.full", "miter.ys"], cwd=work, stdout=log,
                             stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(os.path.join(work, "miter.aig")):
        return False, "no miter (miter.log)"
    try:
        with open(os.path.join(work, "induction.log"), "w") as log:
            run = subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; fold; strash; print_stats; dprove -v"],
                                 cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=INDUCTION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, f"no answer within {INDUCTION_TIMEOUT_S} s"
    with open(os.path.join(work, "induction.log")) as log:
        text = log.read()
    if run.returncode == 0 and "networks are equivalent." in text.lower():
        return True, "dprove: networks are equivalent"
    if "networks are not equivalent." in text.lower():
        return False, "dprove: networks are not equivalent"
    return False, "dprove: undecided"


def prove(entry, work, equivalence):
    module = entry["module"]
    files = module_files(module)
    if entry["file"] not in files:
        raise RuntimeError(f"{entry['file']} is not a file of {module}")
    top = entry.get("harness", module)
    if "harness" in entry:
        files = files + [os.path.relpath(os.path.join(HARNESS_DIR, top + ".sv"), ROOT)]
    golden = copy_side(files, os.path.join(work, "golden"))
    candidate = copy_side(files, os.path.join(work, "mutant"), (entry["file"], entry["original"], entry["mutated"]))
    clocks = entry.get("clocks", ["clk"])
    if entry["prover"] == "equivalence":
        if not equivalence:
            raise RuntimeError("no equivalence command given")
        return prove_equivalence(equivalence, top, golden, candidate, work, clocks, entry.get("resets", ["rst"]))
    if entry["prover"] == "induction":
        return prove_induction(top, golden, candidate, work, clocks)
    raise RuntimeError(f"unknown prover {entry['prover']}")


def main():
    parser = argparse.ArgumentParser(description="Prove that listed mutants change no output of their module.")
    parser.add_argument("--list", required=True, help="TOML list of mutants")
    parser.add_argument("--work", required=True, help="work folder, cleared first")
    parser.add_argument("--equivalence", default="", help="command of the equivalence checker")
    parser.add_argument("--only", default="", help="comma-separated mutant numbers")
    arguments = parser.parse_args()

    with open(arguments.list, "rb") as listing:
        entries = tomllib.load(listing).get("mutant", [])
    if arguments.only:
        wanted = {int(number) for number in arguments.only.split(",")}
        entries = [entry for entry in entries if entry["number"] in wanted]
    if not entries:
        print("FAIL  no mutant to prove")
        return 1

    failures = 0
    for entry in entries:
        work = os.path.join(os.path.abspath(arguments.work), str(entry["number"]))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        try:
            proved, verdict = prove(entry, work, arguments.equivalence)
        except (RuntimeError, KeyError, OSError) as error:
            proved, verdict = False, f"cannot run: {error}"
        status = "PROVED" if proved else "FAIL  "
        print(f"{status} mutant {entry['number']} ({entry['draw']}, {entry['prover']}): {entry['change']}: {verdict}",
              flush=True)
        failures += not proved

    print(f"{len(entries) - failures} of {len(entries)} mutants proved to change no output")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
