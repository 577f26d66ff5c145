#!/usr/bin/env python3
"""Partition floorplan and scan check."""

import argparse
import glob
import os
import re
import sys

DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PLACED = r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)"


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
            value = text[start:text.index("\n", start)].strip()
        settings[match.group(1)] = re.sub(r"\$(\w+)", lambda name: settings.get(name.group(1), name.group(0)), value)
    return settings


def read_sizes(paths):
    """Read each cell's size from LEF, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def section(text, name):
    return text[text.index("\n" + name + " "):text.index("\nEND " + name)]


def read_def(text):
    """Read die, rows, components, pins, nets and supply wire layers from DEF text."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, flags=re.MULTILINE):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    listed = 0
    for line in section(text, "COMPONENTS").splitlines():
        words = line.split()
        if words[:1] != ["-"]:
            continue
        listed += 1
        place = re.search(PLACED, line)
        if place:
            components[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
    pins = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\w+)", block)
        place = re.search(PLACED, block)
        pins[block.split()[0]] = (layer.group(1) if layer else None,
                                  (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    nets = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        nets[block.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", block)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
    return die, rows, components, listed - len(components), pins, nets, supply_layers


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def fits(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def is_buffer(master):
    return re.match(r"(BUF|HB|INV)", master) is not None


def leads_on(net, nets, components, by_pin, depth=4):
    """Tell whether a net reaches a scan input or a scan output, through a few buffers at most."""
    connections = nets.get(net, [])
    if any(pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")) for inst, pin in connections):
        return True
    return depth > 0 and any(
        leads_on(by_pin.get((inst, "Y")), nets, components, by_pin, depth - 1)
        for inst, pin in connections if pin == "A" and inst in components and is_buffer(components[inst][0]))


def trace_chain(net, nets, components, by_pin):
    """Follow a chain from a scan input through flops and buffers; return its flops and the output it ends on."""
    flops = []
    seen = set()
    while net and net not in seen:
        seen.add(net)
        connections = nets.get(net, [])
        outputs = [pin for inst, pin in connections if inst == "PIN" and pin.startswith("scan_out")]
        if outputs:
            return flops, outputs[0]
        scan = [inst for inst, pin in connections if pin == "SI"]
        if len(scan) == 1:
            flops.append(scan[0])
            net = by_pin.get((scan[0], "QN"))
            continue
        if scan:
            return flops, None
        onward = [by_pin.get((inst, "Y")) for inst, pin in connections
                  if pin == "A" and inst in components and is_buffer(components[inst][0])]
        onward = [candidate for candidate in onward if candidate and leads_on(candidate, nets, components, by_pin)]
        if len(onward) != 1:
            return flops, None
        net = onward[0]
    return flops, None


def apply_case(text, path):
    """Edit the DEF text as a test case says: turn one component to another orientation."""
    case = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, value = line.split(None, 1)
                case[key] = value.strip()
    pattern = r"(- " + re.escape(case["component"]) + r" \S+ [^;\n]*?\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )(\w+)"
    text, count = re.subn(pattern, r"\g<1>" + case["orient"], text)
    if count != 1:
        sys.exit(f"case {path}: component {case['component']} not found")
    print(f"case: {case['title']}")
    return text


class Check:
    """Print each item and count the misses."""

    def __init__(self):
        self.misses = 0

    def hold(self, ok, what):
        print(f"{'ok  ' if ok else 'MISS'} {what}")
        self.misses += 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth-summary", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--case", help="a test case that edits the DEF before the check")
    args = parser.parse_args()
    check = Check()

    # Hold the flow's settings to the targets
    print(f"check: settings {args.settings}")
    settings = read_settings(args.settings)
    halo = float(settings["sram_halo"])
    chains_wanted = int(settings["scan_chains"])
    check.hold(float(settings["core_utilization"]) == 0.54, f"starting utilization {settings['core_utilization']} is 0.54")
    check.hold(settings["max_routing_layer"] == "M6", f"top routing layer {settings['max_routing_layer']} is M6")
    check.hold(settings["signal_layers"].endswith("-M6") and settings["clock_layers"].endswith("-M6"),
               f"signal layers {settings['signal_layers']} and clock layers {settings['clock_layers']} end at M6")
    check.hold(settings["pin_side"] == "right", f"pin side {settings['pin_side']} is the east edge")
    check.hold(chains_wanted == 4, f"{chains_wanted} scan chains")

    # Read the placed layout
    print(f"check: layout {args.def_path}")
    with open(args.def_path) as handle:
        text = handle.read()
    if args.case:
        text = apply_case(text, args.case)
    die, rows, components, unplaced, pins, nets, supply_layers = read_def(text)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_sizes(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
                       + [os.path.join(lef_dir, settings["sram_master"] + ".lef")])
    check.hold(unplaced == 0, f"{len(components)} instances placed, {unplaced} not")

    # Hold the core to the starting utilization
    with open(args.synth_summary) as handle:
        synth = dict(line.split() for line in handle if line.strip())
    sram_width, sram_height = sizes[settings["sram_master"]]
    srams = sorted((name for name, item in components.items() if item[0] == settings["sram_master"]),
                   key=lambda name: components[name][1])
    margin = float(settings["core_margin"])
    core_width = die[2] - die[0] - 2 * margin
    core_height = die[3] - die[1] - 2 * margin
    start = (float(synth["standard_cell_area_um2"]) + len(srams) * sram_width * sram_height) / (core_width * core_height)
    check.hold(abs(start - 0.54) < 0.01,
               f"synthesized cells and SRAMs fill {100 * start:.1f}% of the {core_width:.2f} x {core_height:.2f} um core")

    # Hold the SRAMs to the bottom edge in mirrored pairs
    check.hold(len(srams) == 4, f"{len(srams)} {settings['sram_master']} instances")
    orients = [DEF_ORIENTS[components[name][3]] for name in srams]
    check.hold(orients == ["MY", "R0", "MY", "R0"], f"SRAM orientations west to east {' '.join(orients)} are MY R0 MY R0")
    bottom = die[1] + margin
    check.hold(all(abs(components[name][2] - bottom) < 0.001 for name in srams),
               f"SRAMs stand on the core's bottom edge at {bottom:.3f} um")
    boxes = [(components[name][1], components[name][2],
              components[name][1] + sram_width, components[name][2] + sram_height) for name in srams]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    outside = [name for name, box in zip(srams, boxes)
               if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001]
    touching = [(srams[a], srams[b]) for a in range(len(boxes)) for b in range(a + 1, len(boxes)) if overlap(boxes[a], boxes[b])]
    check.hold(not outside and not touching, f"SRAMs inside the core ({len(outside)} not) and apart ({len(touching)} pairs overlap)")
    if len(boxes) == 4:
        for first, second in ((0, 1), (2, 3)):
            gap = boxes[second][0] - boxes[first][2]
            check.hold(abs(gap - float(settings["arbiter_channel"])) < 0.06,
                       f"arbiter channel between {srams[first]} and {srams[second]} is {gap:.2f} um")
        check.hold(boxes[3][2] < die[2] - 2 * halo,
                   f"SRAMs end at {boxes[3][2]:.2f} um, away from the pin edge at {die[2]:.2f} um")

    # Hold cells and rows out of the SRAM halos
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]
    inside = []
    for name, (master, x, y, orient) in components.items():
        if master in sizes and master != settings["sram_master"]:
            width, height = sizes[master]
            if any(overlap((x, y, x + width, y + height), box) for box in halos):
                inside.append(name)
    check.hold(not inside, f"no cell within {halo} um of an SRAM ({len(inside)} are{', such as ' + inside[0] if inside else ''})")
    row_height = float(settings["row_height"])
    crossing = [row for row in rows if any(overlap((row[0], row[1], row[2], row[1] + row_height), box) for box in halos)]
    check.hold(not crossing, f"no row within the SRAM halos ({len(crossing)} are)")

    # Hold every pin to the east edge and its layers
    layers = set(settings["pin_layers"].split())
    off_edge = [name for name, (layer, place) in pins.items() if place is None or abs(place[0] - die[2]) > 0.1]
    off_layer = [name for name, (layer, place) in pins.items() if layer not in layers]
    check.hold(not off_edge, f"{len(pins)} signal pins on the east edge ({len(off_edge)} elsewhere{', such as ' + off_edge[0] if off_edge else ''})")
    check.hold(not off_layer, f"signal pins on {' '.join(sorted(layers))} ({len(off_layer)} elsewhere)")
    above = [layer for layer in supply_layers if int(layer[1:]) > 6]
    check.hold(not above, f"supply wires on {' '.join(sorted(supply_layers))}, none above M6")

    # Hold the plain flops to the reset synchronizers and the scan enable register
    plain = sorted(name for name, item in components.items() if re.match(r"(DFF|DHL|DLL)", item[0]))
    allowed = settings["scan_plain_patterns"].split() + [settings["scan_enable_register"]]
    stray = [name for name in plain if not fits(name.replace("\\", ""), allowed)]
    check.hold(not stray, f"{len(plain)} plain flops, {len(stray)} neither in a reset synchronizer nor the scan enable register"
               f"{' such as ' + stray[0] if stray else ''}")

    # Trace the scan chains
    by_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
    scan_flops = {name for name, item in components.items() if item[0].startswith("SDF")}
    chained = set()
    lengths = []
    for chain in range(chains_wanted):
        flops, end = trace_chain(by_pin.get(("PIN", f"scan_in[{chain}]")), nets, components, by_pin)
        lengths.append(len(flops))
        chained.update(flops)
        check.hold(end == f"scan_out[{chain}]", f"chain {chain}: scan_in[{chain}] through {len(flops)} flops to {end}")
        if flops:
            last = flops[-1].replace("\\", "")
            check.hold(not fits(last, settings["scan_first_stage_patterns"].split()),
                       f"chain {chain} ends on {last}, outside a synchronizer")
    check.hold(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on the chains")
    check.hold(min(lengths) > 0 and max(lengths) - min(lengths) <= max(lengths) // 20 + 1,
               f"chain lengths {' '.join(map(str, lengths))} within 5% of each other")
    with open(args.scan_report) as handle:
        reported = [int(count) for count in re.findall(r"^chain \d+: .*?, (\d+) flops", handle.read(), flags=re.MULTILINE)]
    check.hold(reported == lengths, f"scan report gives the traced lengths ({' '.join(map(str, reported))})")

    print(f"check: {check.misses} misses")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
