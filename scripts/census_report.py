import pathlib
import re

# CELL CLASSES
# Standard cells with a logic function are counted. Tap, end cap, filler, decap and antenna cells are physical only
# and are left out, as are macros and hardened blocks.
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "CORE_FEEDTHRU", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "BLOCK"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
SECTIONS = ["cells", "blocks", "chains", "end"]


class CensusError(Exception):
    pass


class Census:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.level = None
        self.database = None
        self.cells = []      # (master, type, area, count, hold)
        self.blocks = {}     # instance -> master
        self.chains = []     # dicts, in port order
        self.unchained = None
        self.read()

    def read(self):
        if not self.path.exists():
            raise CensusError(f"no census report {self.path}")
        section = None
        seen = []
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            fields = line.split()
            where = f"{self.path}:{number}"
            if not fields:
                continue
            if fields[0] == "level" and len(fields) == 2 and section is None:
                self.level = fields[1]
            elif fields[0] == "database" and len(fields) == 2 and section is None:
                self.database = fields[1]
            elif fields[0] == "section" and len(fields) == 2 and fields[1] in SECTIONS:
                section = fields[1]
                seen.append(section)
            elif fields[0] == "cell" and section == "cells" and len(fields) == 7:
                master, kind = fields[1], fields[2]
                try:
                    area = float(fields[3]) * float(fields[4])
                    count, hold = int(fields[5]), int(fields[6])
                except ValueError:
                    raise CensusError(f"{where}: unparsed cell line: {line}")
                self.cells.append((master, kind, area, count, hold))
            elif fields[0] == "block" and section == "blocks" and len(fields) == 3:
                self.blocks[fields[1]] = fields[2]
            elif fields[0] == "chain" and section == "chains" and len(fields) == 8:
                try:
                    self.chains.append({
                        "scan_in": fields[1], "scan_out": fields[2], "status": fields[3], "partition": fields[4],
                        "block_chain": None if fields[5] == "-" else int(fields[5]),
                        "flops": int(fields[6]), "inversions": int(fields[7])})
                except ValueError:
                    raise CensusError(f"{where}: unparsed chain line: {line}")
            elif fields[0] == "unchained" and section == "chains" and len(fields) == 2 and fields[1].isdigit():
                self.unchained = int(fields[1])
            else:
                raise CensusError(f"{where}: unparsed line: {line}")
        if self.level is None or self.database is None:
            raise CensusError(f"{self.path}: no level or database line")
        if seen != SECTIONS:
            missing = [name for name in SECTIONS if name not in seen]
            raise CensusError(f"{self.path}: sections {' '.join(seen) or 'none'}, missing {' '.join(missing) or 'none'}")
        if not self.cells:
            raise CensusError(f"{self.path}: no cells")

    def logic_cells(self):
        """Counted standard cells as (master, area, count, hold)."""
        counted = []
        for master, kind, area, count, hold in self.cells:
            if kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master):
                continue
            if kind not in LOGIC_TYPES:
                raise CensusError(f"{self.path}: cell {master} of unknown type {kind}")
            counted.append((master, area, count, hold))
        return counted

    def scan_flops(self):
        return sum(count for master, _, count, _ in self.logic_cells() if master.startswith("SDFH"))


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        raise CensusError(f"no threshold suffix on cell {master}")
    return THRESHOLDS[match[1]]


def port_index(name):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    return int(match[1]) if match else None


def tile_instances(top, tile):
    """Instances of the hardened tile in the top, checked against the tile's own census."""
    instances = sorted(name for name, master in top.blocks.items() if master == tile.level)
    if not instances:
        raise CensusError(f"{top.path}: no instance of {tile.level}")
    others = sorted(name for name, master in top.blocks.items() if master != tile.level)
    if others:
        raise CensusError(f"{top.path}: blocks without a census: {' '.join(others)}")
    return instances
