"""Cell census of a placed DEF."""

import glob
import os
import re

# LEF classes left out of the standard cells
# Fill and decap cells are CORE SPACER in the kit, taps CORE WELLTAP. Macros and hardened partitions are
# BLOCK. ENDCAP covers end caps of any kit, though ASAP7 uses its tap cell for them.
LEFT_OUT = {
    "CORE SPACER": "fill and decap",
    "CORE WELLTAP": "tap",
    "ENDCAP": "end cap",
    "BLOCK": "macro",
    "PAD": "pad",
}
VT_SUFFIXES = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
PLACED_STATES = ("PLACED", "FIXED", "FIRM", "COVER")


class CensusError(Exception):
    pass


def kit_lefs():
    """List the kit's cell LEFs of the three Vts and both SRAMs."""
    if "FLOW_HOME" not in os.environ:
        raise CensusError("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]
    return paths


def read_lef_macros(paths):
    """Read each macro's class and size from LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CensusError("no LEF %s" % path)
        with open(path) as handle:
            text = handle.read()
        found = 0
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END \1\b", text, flags=re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?)\s*;", body, flags=re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", body, flags=re.M)
            if not kind or not size:
                raise CensusError("%s: macro %s has no CLASS or SIZE line" % (path, match.group(1)))
            macros[match.group(1)] = (kind.group(1), float(size.group(1)), float(size.group(2)))
            found += 1
        if not found:
            raise CensusError("%s holds no MACRO" % path)
    return macros


def read_components(path):
    """Read a DEF's units, die and components."""
    if not os.path.isfile(path):
        raise CensusError("no DEF %s" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    header = re.search(r"^COMPONENTS (\d+) ;", text, flags=re.M)
    if not units or not die or not header:
        raise CensusError("%s lacks its UNITS, DIEAREA or COMPONENTS line" % path)
    end = text.find("\nEND COMPONENTS", header.end())
    if end < 0:
        raise CensusError("%s has no END COMPONENTS" % path)
    scale = int(units.group(1))
    components = []
    for statement in text[header.end():end].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CensusError("%s: cannot read component statement '%s'" % (path, " ".join(words[:6])))
        place = re.search(r"\+ (%s) \( (-?\d+) (-?\d+) \) (\w+)" % "|".join(PLACED_STATES), statement)
        where = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components.append((words[1].replace("\\", ""), words[2], where))
    if len(components) != int(header.group(1)):
        raise CensusError("%s lists %s components and holds %d" % (path, header.group(1), len(components)))
    return scale, [int(value) / scale for value in die.groups()], components


def left_out_kind(cell_class):
    for prefix, kind in LEFT_OUT.items():
        if cell_class == prefix or cell_class.startswith(prefix + " "):
            return kind
    return None


def vt_of(master):
    for suffix, name in VT_SUFFIXES:
        if master.endswith(suffix):
            return name
    return "other"


def census(def_path, lef_paths):
    """Sort a DEF's components into standard cells and the kinds left out."""
    macros = read_lef_macros(lef_paths)
    scale, die, components = read_components(def_path)
    result = {
        "die": die,
        "components": len(components),
        "unplaced": [],
        "unknown": sorted({master for name, master, where in components if master not in macros}),
        "left_out": {},
        "left_out_area": {},
        "cells": 0,
        "cell_area": 0.0,
        "vt": {},
        "macros": [],
        "sizes": macros,
    }
    for name, master, where in components:
        if where is None:
            result["unplaced"].append(name)
        if master not in macros:
            continue
        cell_class, width, height = macros[master]
        kind = left_out_kind(cell_class)
        if kind:
            result["left_out"][kind] = result["left_out"].get(kind, 0) + 1
            result["left_out_area"][kind] = result["left_out_area"].get(kind, 0.0) + width * height
            if kind == "macro":
                result["macros"].append((name, master, where))
            continue
        result["cells"] += 1
        result["cell_area"] += width * height
        vt = vt_of(master)
        result["vt"][vt] = result["vt"].get(vt, 0) + 1
    return result
