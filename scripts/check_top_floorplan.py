#!/usr/bin/env python3
"""Top floorplan check."""

import argparse
import fnmatch
import re
import sys

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
KEY_PATTERN = re.compile(r"^key_")
RESULT_PATTERN = re.compile(r"^res_")
LEFT_PATTERN = re.compile(r"^(ctl_|scan_|test_mode$|mgmt_clk$|mgmt_rst_n$|core_rst_n$)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    """Read the flow's `set name value` lines, with braced values over several lines."""
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, flags=re.MULTILINE):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
        else:
            value = text[start:text.index("\n", start)].split("#")[0].strip()
        settings[match.group(1)] = value
    return settings


def read_partition_lef(path, master):
    """Read the partition's size and the boxes of its signal pins."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"MACRO %s\b(.*?)END %s\b" % (master, master), text, flags=re.S)
    if not macro:
        raise ValueError("%s holds no MACRO %s" % (path, master))
    body = macro.group(1)
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1\s", body, flags=re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        pins[pin.group(1)] = [tuple(float(value) for value in rect.groups())
                              for rect in re.finditer(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
    return width, height, pins


def read_def(path):
    """Read die, rows, components, pins and blockages from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    start = text.find("\nCOMPONENTS")
    section = text[start:text.index("\nEND COMPONENTS")] if start >= 0 else ""
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ \w+)*? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, ORIENTS.get(orient, orient))
    pins = {}
    start = text.find("\nPINS")
    section = text[start:text.index("\nEND PINS")] if start >= 0 else ""
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not layer or not place:
            pins[name] = None
            continue
        x, y = int(place.group(1)), int(place.group(2))
        box = [(x + int(layer.group(2))) / units, (y + int(layer.group(3))) / units,
               (x + int(layer.group(4))) / units, (y + int(layer.group(5))) / units]
        pins[name] = (layer.group(1), box)
    blockages = []
    start = text.find("\nBLOCKAGES")
    section = text[start:text.index("\nEND BLOCKAGES")] if start >= 0 else ""
    for match in re.finditer(r"- (LAYER (\w+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        kind = match.group(2) if match.group(2) else "PLACEMENT"
        blockages.append((kind, [int(value) / units for value in match.groups()[2:]]))
    return die, rows, components, pins, blockages


def read_guide_layers(path):
    """Read the layers that global routing used."""
    layers = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                layers.add(words[4])
    return layers


def read_scan_report(path):
    """Read the stitched chains: each chain's entry and its flops in order."""
    chains = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (.*?) to (scan_out\[\d+\]), (\d+) top flops", line)
            if line.startswith("#"):
                continue
            if match:
                chain = int(match.group(1))
                chains[chain] = {"entry": match.group(2), "exit": match.group(3), "count": int(match.group(4)), "flops": []}
            elif line.startswith("  ") and chain is not None:
                chains[chain]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise ValueError("%s: unparsed line %r" % (path, line.rstrip()))
    return chains


class Checker:
    """Count and print each check as it runs."""

    def __init__(self):
        self.misses = 0
        self.count = 0

    def check(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.misses += 1
        print("check: %-52s %s  %s" % (name, "ok  " if passed else "MISS", detail), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed top DEF")
    parser.add_argument("--settings", required=True, help="the top flow's settings.tcl")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract LEF")
    parser.add_argument("--guide", help="global route guides, for the layers used")
    parser.add_argument("--scan-report", help="the stitched chains, from the scan stitch stage")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    master = settings.get("partition_master", "lfe_partition")
    sram_master = settings.get("sram_master", "fakeram_256x64")
    width, height, partition_pins = read_partition_lef(args.partition_lef, master)
    die, rows, components, pins, blockages = read_def(args.def_path)
    print("check: read %s (%d components, %d pins) and partition %.3f x %.3f um"
          % (args.def_path, len(components), len(pins), width, height), flush=True)
    checker = Checker()
    tolerance = 0.002

    # Settings
    channel_limit = 12.0
    top_layer = "M7"
    checker.check("setting channel_width", float(settings.get("channel_width", "inf")) <= channel_limit,
                  "%s um, at most %.0f" % (settings.get("channel_width"), channel_limit))
    for key in ("max_routing_layer",):
        checker.check("setting " + key, settings.get(key) == top_layer, "%s, want %s" % (settings.get(key), top_layer))
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        checker.check("setting " + key, value.split("-")[-1] == top_layer, "%s, top must be %s" % (value, top_layer))
    tiles = settings.get("partition_tiles", "").split()
    orients = {int(tiles[index]): (tiles[index + 1], tiles[index + 3]) for index in range(0, len(tiles) - 3, 4)}
    wanted = {0: ("vertical", "R0"), 1: ("vertical", "R0"), 2: ("horizontal", "MY"), 3: ("horizontal", "MY")}
    checker.check("setting partition_tiles", orients == wanted, str(orients))
    key_reach = float(settings.get("key_reach", "inf"))
    checker.check("setting key_reach", key_reach <= 60.0, "%.1f um, at most 60" % key_reach)

    # Partition pins on the east edge
    off_edge = [name for name, rects in partition_pins.items()
                if not rects or any(abs(rect[2] - width) > tolerance for rect in rects)]
    checker.check("partition pins on its east edge", not off_edge and partition_pins,
                  "%d pins, %d elsewhere %s" % (len(partition_pins), len(off_edge), off_edge[:3]))

    # Partitions
    partitions = {}
    for name, (component_master, x, y, orient) in components.items():
        if component_master == master:
            index = int(re.search(r"(\d+)\D*$", name).group(1))
            partitions[index] = (name, x, y, orient)
    checker.check("four partitions", sorted(partitions) == [0, 1, 2, 3], str(sorted(partitions)))
    if sorted(partitions) != [0, 1, 2, 3]:
        print("check_top_floorplan: %d checks, %d misses" % (checker.count, checker.misses))
        return 1
    for index, (arm, orient) in wanted.items():
        name, x, y, actual = partitions[index]
        checker.check("P%d orientation" % index, actual == orient, "%s %s at %.3f %.3f, want %s" % (name, actual, x, y, orient))
    p0, p1, p2, p3 = (partitions[index] for index in range(4))
    checker.check("vertical arm at x 0", abs(p0[1]) < tolerance and abs(p1[1]) < tolerance,
                  "P0 x %.3f, P1 x %.3f" % (p0[1], p1[1]))
    checker.check("horizontal arm level", abs(p2[2] - p3[2]) < tolerance and p2[2] <= channel_limit + tolerance,
                  "P2 y %.3f, P3 y %.3f" % (p2[2], p3[2]))
    arm_bottom = p2[2]
    corner_x, corner_y = p2[1], p1[2]
    channels = {
        "channel corner tile to P2": p2[1] - width,
        "channel P2 to P3": p3[1] - (p2[1] + width),
        "channel corner tile to P1": p1[2] - (arm_bottom + height) if arm_bottom > 0 else p1[2] - height,
        "channel P1 to P0": p0[2] - (p1[2] + height),
        "channel above P2 (arm to notch)": corner_y - (arm_bottom + height),
        "channel along the notch (P1 to notch)": corner_x - width,
    }
    if arm_bottom > tolerance:
        channels["channel under the horizontal arm"] = arm_bottom
    for name, gap in channels.items():
        checker.check(name, 0 < gap <= channel_limit + tolerance, "%.3f um, at most %.0f" % (gap, channel_limit))
    box = (die[2] - die[0], die[3] - die[1])
    checker.check("die is the L's bounding box", abs(box[0] - (p3[1] + width)) < tolerance
                  and abs(box[1] - (p0[2] + height)) < tolerance,
                  "die %.3f x %.3f, partitions reach %.3f x %.3f" % (box[0], box[1], p3[1] + width, p0[2] + height))

    # Corner tile and next-hop SRAMs
    checker.check("corner tile at the origin", corner_x >= width - tolerance and corner_y >= height - tolerance
                  and abs(die[0]) < tolerance and abs(die[1]) < tolerance,
                  "corner tile 0 0 to %.3f %.3f, inside corner %.3f %.3f" % (width, height, corner_x, corner_y))
    srams = sorted((name, x, y, orient) for name, (component_master, x, y, orient) in components.items()
                   if component_master == sram_master)
    in_tile = [name for name, x, y, orient in srams if 0 <= x < width and 0 <= y < 20.0]
    checker.check("four next-hop SRAMs on the corner tile's bottom edge", len(srams) == 4 and len(in_tile) == 4,
                  ", ".join("%s at %.1f %.1f %s" % sram for sram in srams) or "none")
    want_orients = settings.get("sram_orients", "").split()
    checker.check("next-hop SRAM orientations", [sram[3] for sram in srams] == want_orients,
                  "%s, want %s" % ([sram[3] for sram in srams], want_orients))

    # Notch blocked for placement and on every routing layer
    # The key pins' layers may stand back from the edge that holds the pins, by the setting's clearance only
    notch = [corner_x, corner_y, die[2], die[3]]
    clearance = float(settings.get("notch_pin_clearance", "0"))
    slack_x = {settings.get("key_west_layer"): clearance}
    slack_y = {settings.get("key_south_layer"): clearance}
    covering = {kind for kind, rect in blockages
                if rect[0] <= notch[0] + tolerance + slack_x.get(kind, 0.0)
                and rect[1] <= notch[1] + tolerance + slack_y.get(kind, 0.0)
                and rect[2] >= notch[2] - tolerance and rect[3] >= notch[3] - tolerance}
    missing = [kind for kind in ["PLACEMENT"] + LAYER_ORDER if kind not in covering]
    checker.check("notch blocked for placement and every layer", not missing and clearance <= 0.2,
                  "notch %.3f %.3f to %.3f %.3f, pin layers %.3f um back, missing %s"
                  % (*notch, clearance, missing or "none"))
    in_notch_rows = [row for row in rows if row[2] > notch[0] + tolerance and row[1] >= notch[1] - tolerance]
    checker.check("no row in the notch", not in_notch_rows, "%d rows reach into it" % len(in_notch_rows))
    in_notch_cells = [name for name, (component_master, x, y, orient) in components.items()
                      if x > notch[0] + tolerance and y > notch[1] + tolerance]
    checker.check("no cell in the notch", not in_notch_cells, "%d cells %s" % (len(in_notch_cells), in_notch_cells[:3]))

    # Pins
    unplaced = [name for name, pin in pins.items() if pin is None]
    checker.check("every pin placed", not unplaced, "%d unplaced %s" % (len(unplaced), unplaced[:3]))
    placed = {name: pin for name, pin in pins.items() if pin is not None}
    high = [name for name, (layer, box) in placed.items()
            if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    checker.check("pins at or below M7", not high, "%d above %s" % (len(high), high[:3]))
    west, south, stray = [], [], []
    for name, (layer, box) in placed.items():
        if not KEY_PATTERN.match(name) and name != "core_clk":
            continue
        on_west = abs(box[2] - corner_x) < tolerance and corner_y <= box[1] <= corner_y + key_reach
        on_south = abs(box[3] - corner_y) < tolerance and corner_x <= box[0] <= corner_x + key_reach
        if on_west:
            west.append(name)
        elif on_south:
            south.append(name)
        else:
            stray.append(name)
    keys = [name for name in west + south if name != "core_clk"]
    checker.check("key pins on the notch edges near the corner", not stray,
                  "%d within %.0f um, %d elsewhere %s" % (len(keys), key_reach, len(stray), stray[:3]))
    west_keys = len([name for name in west if name != "core_clk"])
    checker.check("key pins half on each notch edge", abs(west_keys - len(south)) <= 1 and keys,
                  "west %d, south %d" % (west_keys, len(south)))
    clock = placed.get("core_clk")
    distance = abs(clock[1][2] - corner_x) + abs(clock[1][1] - corner_y) if clock else float("inf")
    checker.check("core_clk at the inside corner", distance <= 2.0, "%.3f um from the corner" % distance)
    results = [name for name in placed if RESULT_PATTERN.match(name)]
    off = [name for name in results if not (abs(placed[name][1][1] - die[1]) < tolerance and 0 <= placed[name][1][0]
                                           and placed[name][1][2] <= width)]
    checker.check("results on the corner tile's bottom edge", results and not off,
                  "%d pins, %d elsewhere %s" % (len(results), len(off), off[:3]))
    left = [name for name in placed if LEFT_PATTERN.match(name)]
    off = [name for name in left if not (abs(placed[name][1][0] - die[0]) < tolerance and 0 <= placed[name][1][1]
                                        and placed[name][1][3] <= height)]
    checker.check("control and test on the corner tile's left edge", left and not off,
                  "%d pins, %d elsewhere %s" % (len(left), len(off), off[:3]))

    # Routing layers
    if args.guide:
        layers = read_guide_layers(args.guide)
        high = sorted(layer for layer in layers if layer not in LAYER_ORDER
                      or LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer))
        checker.check("global routes at or below M7", not high, "layers %s" % " ".join(sorted(layers)))

    # Scan chains
    if args.scan_report:
        chains = read_scan_report(args.scan_report)
        core_chains = int(settings.get("core_chains", "16"))
        partition_chains = int(settings.get("partition_chains", "4"))
        checker.check("scan chains", sorted(chains) == list(range(core_chains + 1)),
                      "%d chains, want %d" % (len(chains), core_chains + 1))
        wrong = []
        for index, chain in sorted(chains.items()):
            if index < core_chains:
                want = "u_partition_%d scan_out[%d]" % (index // partition_chains, index % partition_chains)
            else:
                want = "scan_in[%d]" % index
            if chain["entry"] != want or chain["exit"] != "scan_out[%d]" % index:
                wrong.append("chain %d from %s to %s" % (index, chain["entry"], chain["exit"]))
        checker.check("scan chains enter and leave at their ports", not wrong, "%d wrong %s" % (len(wrong), wrong[:2]))
        patterns = settings.get("scan_first_stage_patterns", "*sync*").split()
        ends = ["chain %d ends on %s" % (index, chain["flops"][-1]) for index, chain in sorted(chains.items())
                if not chain["flops"] or any(fnmatch.fnmatchcase(chain["flops"][-1], pattern) for pattern in patterns)]
        checker.check("no chain ends on a synchronizer flop", not ends, "%d %s" % (len(ends), ends[:2]))
        lengths = [len(chains[index]["flops"]) for index in range(core_chains) if index in chains]
        checker.check("core_clk chains balanced", lengths and max(lengths) - min(lengths) <= 1,
                      "%s to %s flops" % (min(lengths, default=0), max(lengths, default=0)))
        listed = [flop for chain in chains.values() for flop in chain["flops"]]
        scan_flops = {name.replace("\\", "") for name, (component_master, x, y, orient) in components.items()
                      if component_master.startswith("SDF")}
        twice = len(listed) - len(set(listed))
        missing = sorted(scan_flops - set(listed))
        unknown = sorted(set(listed) - scan_flops)
        checker.check("every scan flop on one chain", not twice and not missing and not unknown,
                      "%d scan flops, %d listed twice, %d on no chain, %d not in the layout %s"
                      % (len(scan_flops), twice, len(missing), len(unknown), (missing + unknown)[:2]))

    print("check_top_floorplan: %d checks, %d misses" % (checker.count, checker.misses), flush=True)
    return 1 if checker.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("check_top_floorplan: cannot run: %s" % error, file=sys.stderr)
        sys.exit(1)
