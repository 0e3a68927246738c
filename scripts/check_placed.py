#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan as plan  # noqa: E402

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE = 0.01


def unescape(name):
    return name.replace("\\", "")


# DEF READER
class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}        # name: (master, x, y, orient)
        self.pins = {}              # name: (layer, x, y)
        self.pin_layers = defaultdict(set)
        self.nets = defaultdict(list)
        self.special_layers = set()
        self.rows = []
        self.read(Path(path).read_text())

    def read(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.units = int(units.group(1)) if units else 1000
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if die:
            self.die = [int(value) / self.units for value in die.groups()]
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
            x, y, count, _, step = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        for section, body in re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
            for statement in body.split(";"):
                statement = statement.strip()
                if statement.startswith("-"):
                    getattr(self, "read_" + section.lower())(statement)

    def point(self, statement):
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not match:
            return None
        return int(match.group(1)) / self.units, int(match.group(2)) / self.units, match.group(3)

    def read_components(self, statement):
        words = statement.split()
        place = self.point(statement)
        x, y, orient = place if place else (None, None, None)
        self.components[unescape(words[1])] = (words[2], x, y, orient)

    def read_pins(self, statement):
        name = unescape(statement.split()[1])
        self.pin_layers[name].update(re.findall(r"\+\s*LAYER\s+(\S+)", statement))
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        place = self.point(statement)
        if place:
            self.pins[name] = (layer.group(1) if layer else None, place[0], place[1])
        else:
            self.pins[name] = (layer.group(1) if layer else None, None, None)

    def read_nets(self, statement):
        name = unescape(statement.split()[1])
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            self.nets[name].append((unescape(component), unescape(pin)))

    def read_specialnets(self, statement):
        self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", statement))


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# CHECKS
class Report:
    def __init__(self):
        self.faults = []
        self.notes = []

    def check(self, ok, text):
        (self.notes if ok else self.faults).append(("pass " if ok else "FAIL ") + text)


def check_utilization(design, floorplan, report):
    if floorplan["level"] != "hte_channel":
        return
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = (floorplan["cell_area"] + floorplan["scan_area"]) / core_area
    report.check(abs(target - plan.PARTITION_UTILIZATION) <= TOLERANCE,
                 f"utilization: synthesized cells plus scan fill {100 * target:.1f}% of the core "
                 f"(target {100 * plan.PARTITION_UTILIZATION:.0f}%)")
    report.check(floorplan["rows"] % 2 == 0, f"rows: {floorplan['rows']} rows, an even count")


def check_outline(design, floorplan, report):
    if design.die is None:
        report.check(False, "outline: the DEF has no DIEAREA")
        return
    same = all(abs(a - b) < 0.002 for a, b in zip(design.die, floorplan["die"]))
    report.check(same, f"outline: die {design.die[2]:.3f} x {design.die[3]:.3f} um matches the floorplan")
    if floorplan["level"] == "sabaean_hte":
        ratio = (design.die[2] - design.die[0]) / (design.die[3] - design.die[1])
        report.check(abs(ratio / plan.OUTLINE_RATIO - 1) <= plan.OUTLINE_TOLERANCE,
                     f"outline ratio: {ratio:.2f}:1 (target {plan.OUTLINE_RATIO}:1 within "
                     f"{100 * plan.OUTLINE_TOLERANCE:.0f}%)")


def check_pins(design, floorplan, report):
    width, height = floorplan["die"][2], floorplan["die"][3]

    def edge(x, y):
        if x is None:
            return "unplaced"
        if abs(y) < 0.5:
            return "south"
        if abs(y - height) < 0.5:
            return "north"
        if abs(x) < 0.5:
            return "west"
        if abs(x - width) < 0.5:
            return "east"
        return "inside"

    wrong = []
    dfi_order = defaultdict(list)
    for name, (layer, x, y) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = edge(x, y)
        match = re.match(r"dfi(\d?)_pc(\d)_", name)
        if match:
            channel = int(match.group(1)) if match.group(1) else 0
            want = "north" if floorplan["level"] == "sabaean_hte" and channel >= plan.COLUMNS else "south"
            dfi_order[(channel, int(match.group(2)))].append((x, name))
        elif floorplan["level"] == "sabaean_hte":
            want = "west"
        else:
            want = "north"
        if side != want:
            wrong.append(f"{name} on the {side} edge, not the {want}")
    report.check(not wrong, f"pin sides: {len(design.pins)} pins on their edges" + (f" ({wrong[:3]})" if wrong else ""))

    # PHY slice order, west to east within each PC
    table = defaultdict(list)
    for name in design.pins:
        table[re.sub(r"\[\d+\]$", "", name)].append(name)
    misordered = []
    for (channel, pc), placed in dfi_order.items():
        prefix = f"dfi{channel}_pc{pc}" if floorplan["level"] == "sabaean_hte" else f"dfi_pc{pc}"
        expected = plan.dfi_slices(lambda base: sorted(table[base], key=lambda n: int(re.search(r"(\d+)\]$", n).group(1))
                                                      if n.endswith("]") else 0), prefix)
        expected = [name for name in expected if name in design.pins]
        actual = [name for _, name in sorted(placed, key=lambda item: (item[0] is None, item[0]))]
        if actual != expected:
            misordered.append(prefix)
    report.check(not misordered, "DFI order: every PC's pins in PHY slice order" +
                 (f" (not {misordered[:3]})" if misordered else ""))

    if floorplan["level"] == "hte_channel":
        middle = width / 2
        far = [name for name in ("clk_hi", "clk_lo") if name in design.pins and
               (design.pins[name][1] is None or abs(design.pins[name][1] - middle) > 0.05 * width)]
        report.check(not far, "clock pins: at the middle of the inner edge" + (f" ({far})" if far else ""))


def check_macros(design, floorplan, config, report):
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0") or 0)
    wrong = []
    boxes = []
    for macro in floorplan["macros"]:
        placed = design.components.get(macro["name"])
        if not placed or placed[1] is None:
            wrong.append(f"{macro['name']} is missing or unplaced")
            continue
        orient = ORIENTS.get(placed[3], placed[3])
        if orient != macro["orient"]:
            wrong.append(f"{macro['name']} is {orient}, not {macro['orient']}")
        if abs(placed[1] - macro["x"]) > 0.5 or abs(placed[2] - macro["y"]) > 1.5:
            wrong.append(f"{macro['name']} at ({placed[1]}, {placed[2]}), not at its planned place")
        boxes.append((macro["name"], placed[1], placed[2], placed[1] + macro["width"], placed[2] + macro["height"]))
    report.check(not wrong, f"macros: {len(boxes)} at their places and orientations" + (f" ({wrong[:3]})" if wrong else ""))

    # keep-outs: no standard cell within a macro's halo
    intruders = []
    for name, (master, x, y, _) in design.components.items():
        if x is None or name in {box[0] for box in boxes}:
            continue
        for box in boxes:
            if box[1] - halo_x < x < box[3] + halo_x - 0.01 and box[2] - halo_y < y < box[4] + halo_y - 0.01:
                intruders.append(f"{name} in the keep-out of {box[0]}")
                break
    report.check(not intruders, f"keep-outs: no cell within {halo_x} x {halo_y} um of a macro" +
                 (f" ({intruders[:3]})" if intruders else ""))

    if floorplan["level"] == "sabaean_hte":
        partitions = sorted((box for box in boxes if re.match(r"u_ch\d+$", box[0])), key=lambda box: (box[2], box[1]))
        gaps = []
        for left, right in zip(partitions, partitions[1:]):
            if abs(left[2] - right[2]) < 0.01:
                gaps.append(right[1] - left[3])
        report.check(gaps and max(gaps) <= plan.CHANNEL_MAX + 1e-6,
                     f"channels: widest plain channel between partitions {max(gaps) if gaps else 0:.2f} um "
                     f"(at most {plan.CHANNEL_MAX})")
        strips = [box[2] for box in partitions if box[2] < floorplan["die"][3] / 2] + \
                 [floorplan["die"][3] - box[4] for box in partitions if box[2] > floorplan["die"][3] / 2]
        report.check(strips and min(strips) >= plan.PORT_STRIP - 1e-6,
                     f"port strips: at least {min(strips) if strips else 0:.2f} um between a long edge and its row")


def check_layers(design, floorplan, config, report):
    top = floorplan["layers"][1]
    report.check(config.get("MAX_ROUTING_LAYER") == top,
                 f"routing layers: the flow routes up to {config.get('MAX_ROUTING_LAYER')} (target {top})")
    allowed = METALS[:METALS.index(top) + 1]
    above = sorted(layer for layer in design.special_layers if layer not in allowed)
    pins_above = sorted({layer for layers in design.pin_layers.values() for layer in layers if layer not in allowed})
    report.check(not above and not pins_above, f"layers: no grid or pin above {top}" +
                 (f" (found {above + pins_above})" if above or pins_above else ""))
    # A supply port may keep short pieces on lower layers where its straps meet the edge.
    tops = {name: max(design.pin_layers[name], key=METALS.index) for name in ("VDD", "VSS") if design.pin_layers[name]}
    report.check(len(tops) == 2 and set(tops.values()) == {floorplan["supply_layer"]},
                 f"supply pins: VDD and VSS reach {sorted(set(tops.values()))} (target {floorplan['supply_layer']})")


def trace_chains(design, report, expected):
    pin_net = {}
    for net, members in design.nets.items():
        for member in members:
            pin_net[member] = net
    masters = {name: values[0] for name, values in design.components.items()}

    def follow(net, seen):
        """The next chain element reached from a net, through buffers and inverters."""
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design.nets[current]:
                master = masters.get(component, "")
                if component == "PIN" and pin.startswith("scan_out["):
                    return ("port", pin)
                if master.startswith("SDFH") and pin == "SI":
                    return ("flop", component)
                if master == "hte_channel" and pin.startswith("scan_in["):
                    return ("partition", (component, pin.replace("scan_in", "scan_out")))
                if re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                    next_net = pin_net.get((component, "Y"))
                    if next_net:
                        frontier.append(next_net)
        return None

    chains = 0
    faults = []
    lengths = []
    for index in range(expected):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        flops = 0
        seen = set()
        ended = None
        while net:
            step = follow(net, seen)
            if step is None:
                break
            kind, value = step
            if kind == "port":
                ended = value
                break
            if kind == "flop":
                flops += 1
                net = pin_net.get((value, "QN"))
            else:
                net = pin_net.get(value)
        if ended == f"scan_out[{index}]" and flops > 0:
            chains += 1
            lengths.append(flops)
        else:
            faults.append(f"scan_in[{index}] reaches {ended} after {flops} flops")
    report.check(chains == expected, f"chains: {chains} of {expected} run from scan_in to scan_out"
                 + (f", {min(lengths)} to {max(lengths)} flops" if lengths else "") + (f" ({faults[:2]})" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the level")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    args = parser.parse_args()

    floorplan = json.loads(Path(args.floorplan).read_text())
    config = read_config(args.config)
    design = Def(args.def_file)
    report = Report()
    check_outline(design, floorplan, report)
    check_utilization(design, floorplan, report)
    check_pins(design, floorplan, report)
    check_macros(design, floorplan, config, report)
    check_layers(design, floorplan, config, report)
    trace_chains(design, report, floorplan["chains"])

    for line in report.notes + report.faults:
        print(line)
    print(f"check_placed: {floorplan['level']}: {len(report.notes)} passed, {len(report.faults)} failed")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
