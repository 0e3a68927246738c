#!/usr/bin/env python3
"""Floorplan of sabaean-hte: outline, partition boxes, macros, pins and power grid."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# PLAN TARGETS
OUTLINE_RATIO = 4.5             # die width over height
OUTLINE_TOLERANCE = 0.03        # largest relative miss of that ratio
PARTITION_UTILIZATION = 0.56
PARTITION_MARGIN = (0.432, 0.54)  # core inset, so that the edge rails get their vias
CHANNEL_MAX = 12.0              # plain channel between neighbouring partitions
PORT_STRIP = 4.0                # top port buffers between a long die edge and its row
WEST_STRIP = 35.0
EAST_MARGIN = 4.0
SRAM_CLEARANCE = 6.0            # logic rows above and below the SRAMs, at the least
SRAM_LOGIC_CHANNEL = 20.0       # shared logic channel between a facing pair of SRAMs
SRAM_PAIR_GAP = 8.0
SRAM_MASTER = "fakeram_256x64"
SRAMS = 18

# The top's own density is not specified. Its synthesized cells fill half of the centre strip's
# free area, because timing repair grew them by about a fifth in earlier runs and the tree, hold
# and port buffers come on top, which leaves the strip near the partitions' density with room for
# the fail buses and the command stream. The west strip, the channels and the port strips are
# spare room beyond that.
TOP_UTILIZATION = 0.50
COLUMNS = 4
CHANNELS = 8
PCS_PER_CHANNEL = 2
LANES = 40
BEATS = 8
CHAINS_PER_PARTITION = 2
PARTITION_LAYERS = ("M1", "M6")
TOP_LAYERS = ("M1", "M7")

# GRIDS
X_GRID = 0.432                  # common multiple of the site width and the M5 pitch
PIN_LAYER_VERTICAL = "M5"
PIN_LAYER_HORIZONTAL = "M4"
PIN_PITCH_VERTICAL = 0.048
PIN_PITCH_HORIZONTAL = 0.048    # M4 tracks
PIN_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.2

# POWER GRID (um)
GRID_M5 = {"width": 0.12, "spacing": 0.072, "pitch": 5.4}
GRID_M6 = {"width": 0.288, "spacing": 0.096, "pitch": 5.4}
GRID_M7 = {"width": 0.544, "spacing": 0.224, "pitch": 10.8}
CHIP_M8_PITCH = 21.6            # feed points where a chip-level M8 grid crosses the top's M7 straps

# SRAM INSTANCES
# A column hub holds the bitmaps of its south partition's PCs, then its north partition's.
PROGRAM_SRAM = r"u_program\."
BITMAP_SRAM = r"g_hub\[(?P<column>\d+)\].*g_pc\[(?P<local>\d+)\]"

# WEST STRIP REGION
# The units beside the west pins are held in the strip, clear of the port buffers at the edge.
WEST_UNITS = r"^u_(ahb_slave|regs|bridge|bin_ctrl|root_hi|root_lo|hclk_bypass|hreset_sync|channel_hreset_sync|bin_sync)\."
WEST_EDGE_CLEARANCE = 5.0

# CHANNEL RESET REGION
# The channel reset's synchronizer runs on the top mux's free-running output at the die centre and resets
# the top's whole channel domain, so it sits beside the mux, in the south gap below the program SRAMs.
# Held at the west pins, it drew the gates that join the reset with the step control's state there, and
# their paths crossed the die twice (run r23). The box lies east of the mux and below the trunks.
CHANNEL_RESET_UNITS = r"^u_channel_reset_sync\."
CHANNEL_RESET_BOX = (10.0, 0.54, 18.0, 3.24)    # x from the die centre, y above the south partitions

SCAN_FLOPS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


# READERS
def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_netlist(path, top):
    """Ports of the top module in declaration order, and its instances."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
            else:
                bits = [name]
            ports.append((name, direction, bits))
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances


def cell_area(instances, sizes, classes, scan_exclude):
    area = 0.0
    scan_extra = 0.0
    flops = 0
    for master, name in instances:
        if classes.get(master, "CORE") != "CORE" or master not in sizes:
            continue
        width, height = sizes[master]
        area += width * height
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in SCAN_FLOPS and not any(re.search(p, name) for p in scan_exclude):
            scan_width, scan_height = sizes[f"{SCAN_FLOPS[base]}_ASAP7_75t_{flavour}"]
            scan_extra += scan_width * scan_height - width * height
            flops += 1
    return area, scan_extra, flops


# PIN ORDER
def dfi_slices(bits_of, prefix):
    """Pins of one PC in PHY slice order: the command slice, then lane by lane
    the eight beats of write data beside the eight beats of read data."""
    order = []
    for suffix in ("row_valid", "row_cmd", "col_valid", "col_cmd", "wrdata_en", "rddata_valid"):
        order += bits_of(f"{prefix}_{suffix}")
    for lane in range(LANES):
        for direction in ("wrdata", "rddata"):
            for beat in range(BEATS):
                order.append(f"{prefix}_{direction}[{BEATS * lane + beat}]")
    return order


def port_bits(ports):
    table = {name: bits for name, _, bits in ports}

    def bits_of(name):
        if name not in table:
            sys.exit(f"floorplan: port {name} is missing")
        return table[name]
    return bits_of


def spread(names, start, end, pitch, offset):
    """Positions on one edge, evenly over [start, end] and each on the track grid."""
    count = len(names)
    if count == 0:
        return []
    step = (end - start) / count
    if step < pitch - 1e-9:
        sys.exit(f"floorplan: {count} pins do not fit in {end - start:.2f} um")
    positions = [snap_near(start + (index + 0.5) * step - offset, pitch) + offset for index in range(count)]
    return list(zip(names, positions))


def m5_strap_offset():
    return snap_near(GRID_M5["pitch"] / 4, PIN_PITCH_VERTICAL) + PIN_OFFSET


def clear_of_straps(pins, width):
    """Moves edge pins off the M5 supply straps, which run to the die edge.

    The top's DFI pins line up with the partitions' pins, whose straps lie elsewhere, so a pin that would touch
    a strap pair moves east to the next free track, and the pins after it keep their spacing."""
    strap_pair = 2 * GRID_M5["width"] + GRID_M5["spacing"]
    clearance = PIN_WIDTH / 2 + 2 * PIN_PITCH_VERTICAL
    offset = m5_strap_offset()

    def blocked(x):
        start = offset + math.floor((x - offset) / GRID_M5["pitch"]) * GRID_M5["pitch"]
        return start - clearance < x < start + strap_pair + clearance or \
            start + GRID_M5["pitch"] - clearance < x

    moved = []
    for edge in ("south", "north"):
        last = -1.0
        for pin in sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["x"]):
            x = pin["x"]
            while blocked(x) or x < last + 3 * PIN_PITCH_VERTICAL - 1e-6:
                x = round(x + PIN_PITCH_VERTICAL, 4)
            if x > width - PIN_WIDTH:
                sys.exit(f"floorplan: pin {pin['name']} pushed off the {edge} edge")
            last = x
            moved.append(dict(pin, x=x))
    return moved + [pin for pin in pins if pin["edge"] not in ("south", "north")]


# OUTLINE
def outline(part_width, part_height, top_area, sram_size, site_height):
    """Die and strips around two rows of four partitions of one box."""
    sram_width, sram_height = sram_size
    row_pair = 2 * site_height
    channel = snap_down(CHANNEL_MAX, X_GRID)
    strip = snap_up(PORT_STRIP, row_pair)
    span = COLUMNS * part_width + (COLUMNS - 1) * channel
    width = snap_up(WEST_STRIP + span + EAST_MARGIN, X_GRID)
    needed = top_area / TOP_UTILIZATION + SRAMS * sram_width * sram_height
    centre = snap_up(max(needed / span, sram_height + 2 * SRAM_CLEARANCE), row_pair)
    height = 2 * (strip + snap_up(part_height, row_pair)) + centre
    return {"width": width, "height": height, "channel": channel, "strip": strip, "centre": centre,
            "ratio": width / height}


def partition_box(rows, core_area, site_height):
    core_height = rows * site_height
    core_width = snap_up(core_area / core_height, X_GRID)
    margin_x, margin_y = PARTITION_MARGIN
    return core_width, core_height, core_width + 2 * margin_x, core_height + 2 * margin_y


def choose_rows(core_area, top_area, sram_size, site_height):
    """The even row count whose box brings the outline nearest its ratio."""
    # More rows make the box narrower and the die taller, so the ratio falls as the count rises.
    best = None
    for rows in range(2, 4000, 2):
        width, height = partition_box(rows, core_area, site_height)[2:]
        die = outline(width, height, top_area, sram_size, site_height)
        if best is None or abs(die["ratio"] - OUTLINE_RATIO) < abs(best[1]["ratio"] - OUTLINE_RATIO):
            best = (rows, die)
        if die["ratio"] < OUTLINE_RATIO:
            break
    return best


# PARTITION
# The box is chosen for the whole outline, so the top's cells are read from a synthesis of the top
# with the partition as a black box, which runs ahead of the partition's own floorplan.
def partition_plan(ports, instances, sizes, classes, site_height, scan_exclude, top_instances):
    area, scan_extra, flops = cell_area(instances, sizes, classes, scan_exclude)
    top_area = sum(cell_area(top_instances, sizes, classes, scan_exclude)[:2])
    classify_srams(top_instances, SRAM_MASTER)
    core_area = (area + scan_extra) / PARTITION_UTILIZATION
    rows, die = choose_rows(core_area, top_area, sizes[SRAM_MASTER], site_height)
    core_width, core_height, width, height = partition_box(rows, core_area, site_height)
    margin_x, margin_y = PARTITION_MARGIN
    bits_of = port_bits(ports)

    dfi = []
    for pc in range(PCS_PER_CHANNEL):
        dfi += dfi_slices(bits_of, f"dfi_pc{pc}")
    dfi_set = set(dfi)
    for name, _, bits in ports:
        if name.startswith("dfi_") and not set(bits) <= dfi_set:
            sys.exit(f"floorplan: DFI port {name} has no slice")

    clocks = [bit for name in ("clk_hi", "clk_lo", "scan_clk") for bit in bits_of(name)]
    inner = [bit for name, _, bits in ports if not name.startswith("dfi_") and name not in ("clk_hi", "clk_lo", "scan_clk")
             for bit in bits]
    west_half = [bit for bit in inner if re.match(r"(cfg_|cmd_|refresh_tick|fail_hold|clk_|rst_n|test_mode|scan_)", bit)]
    east_half = [bit for bit in inner if bit not in west_half]

    pins = []
    for name, x in spread(dfi, 0.0, width, PIN_PITCH_VERTICAL, PIN_OFFSET):
        pins.append({"name": name, "edge": "south", "layer": PIN_LAYER_VERTICAL, "x": x, "y": 0.0})
    middle = snap_near(width / 2, X_GRID)
    clock_span = 2.0
    for name, x in spread(west_half, 0.0, middle - clock_span, PIN_PITCH_VERTICAL, PIN_OFFSET):
        pins.append({"name": name, "edge": "north", "layer": PIN_LAYER_VERTICAL, "x": x, "y": height})
    for name, x in spread(clocks, middle - clock_span, middle + clock_span, 4 * PIN_PITCH_VERTICAL, PIN_OFFSET):
        pins.append({"name": name, "edge": "north", "layer": PIN_LAYER_VERTICAL, "x": x, "y": height})
    for name, x in spread(east_half, middle + clock_span, width, PIN_PITCH_VERTICAL, PIN_OFFSET):
        pins.append({"name": name, "edge": "north", "layer": PIN_LAYER_VERTICAL, "x": x, "y": height})

    return {
        "level": "hte_channel",
        "die": [0.0, 0.0, width, height],
        "core": [margin_x, margin_y, margin_x + core_width, margin_y + core_height],
        "cell_area": round(area, 3),
        "scan_area": round(scan_extra, 3),
        "scan_flops": flops,
        "utilization": PARTITION_UTILIZATION,
        "rows": rows,
        "top_area": round(top_area, 3),
        "outline": [die["width"], die["height"]],
        "pins": pins,
        "macros": [],
        "regions": [],
        "layers": list(PARTITION_LAYERS),
        "supply_layer": PARTITION_LAYERS[1],
        "chains": CHAINS_PER_PARTITION,
    }


# TOP
def classify_srams(instances, master):
    """Program SRAMs, and bitmap SRAMs by PC from their column hub and local PC."""
    names = [name for cell, name in instances if cell == master]
    program = sorted(name for name in names if re.search(PROGRAM_SRAM, name))
    bitmap = {}
    for name in names:
        match = re.search(BITMAP_SRAM, name)
        if match:
            column, local = int(match.group("column")), int(match.group("local"))
            channel = column + COLUMNS * (local // PCS_PER_CHANNEL)
            bitmap[PCS_PER_CHANNEL * channel + local % PCS_PER_CHANNEL] = name
    if len(program) != 2 or sorted(bitmap) != list(range(CHANNELS * PCS_PER_CHANNEL)) or len(names) != SRAMS:
        sys.exit(f"floorplan: expected 2 program and 16 bitmap SRAMs among {names}")
    return program, [bitmap[pc] for pc in sorted(bitmap)]


# The centre strip is sized again from the top's own netlist, so the outline can drift a little from
# the one that the partition's box was chosen for.
def top_plan(ports, instances, sizes, classes, site_height, partition, scan_exclude):
    area, scan_extra, flops = cell_area(instances, sizes, classes, scan_exclude)
    part_width, part_height = partition["die"][2], partition["die"][3]
    sram_width, sram_height = sizes[SRAM_MASTER]
    die = outline(part_width, part_height, area + scan_extra, (sram_width, sram_height), site_height)
    width, height = die["width"], die["height"]
    channel, strip, centre = die["channel"], die["strip"], die["centre"]
    blocked = CHANNELS * part_width * part_height + SRAMS * sram_width * sram_height
    span = COLUMNS * part_width + (COLUMNS - 1) * channel

    # partitions
    macros = []
    columns = []
    for column in range(COLUMNS):
        x = snap_near(WEST_STRIP + column * (part_width + channel), X_GRID)
        columns.append(x)
        macros.append({"name": f"u_ch{column}", "master": "hte_channel", "x": x, "y": strip,
                       "orient": "R0", "width": part_width, "height": part_height})
        macros.append({"name": f"u_ch{column + COLUMNS}", "master": "hte_channel", "x": x,
                       "y": height - strip - part_height, "orient": "MX", "width": part_width, "height": part_height})
    south_top = strip + part_height
    north_bottom = height - strip - part_height

    # SRAMs
    program, bitmap = classify_srams(instances, SRAM_MASTER)
    sram_y = snap_near((south_top + north_bottom - sram_height) / 2, site_height)
    pair_width = 2 * sram_width + SRAM_LOGIC_CHANNEL
    group_width = 2 * pair_width + SRAM_PAIR_GAP
    die_centre = width / 2

    def facing_pair(names, x):
        return [{"name": names[0], "master": SRAM_MASTER, "x": snap_near(x, X_GRID), "y": sram_y, "orient": "MY",
                 "width": sram_width, "height": sram_height},
                {"name": names[1], "master": SRAM_MASTER, "x": snap_near(x + sram_width + SRAM_LOGIC_CHANNEL, X_GRID),
                 "y": sram_y, "orient": "R0", "width": sram_width, "height": sram_height}]

    program_x = die_centre - pair_width / 2
    macros += facing_pair(program, program_x)
    for column, x in enumerate(columns):
        if column == COLUMNS // 2 - 1:
            group_x = min(x + (part_width - group_width) / 2, program_x - SRAM_PAIR_GAP - group_width)
        elif column == COLUMNS // 2:
            group_x = max(x + (part_width - group_width) / 2, program_x + pair_width + SRAM_PAIR_GAP)
        else:
            group_x = x + (part_width - group_width) / 2
        south_pcs = [bitmap[PCS_PER_CHANNEL * column + pc] for pc in range(PCS_PER_CHANNEL)]
        north_pcs = [bitmap[PCS_PER_CHANNEL * (column + COLUMNS) + pc] for pc in range(PCS_PER_CHANNEL)]
        macros += facing_pair(south_pcs, group_x)
        macros += facing_pair(north_pcs, group_x + pair_width + SRAM_PAIR_GAP)
    check_overlaps(macros, width, height)
    regions = [{"name": "west_strip", "box": [WEST_EDGE_CLEARANCE, strip, WEST_STRIP, height - strip],
                "pattern": WEST_UNITS},
               {"name": "channel_reset",
                "box": [round(die_centre + CHANNEL_RESET_BOX[0], 4), round(south_top + CHANNEL_RESET_BOX[1], 4),
                        round(die_centre + CHANNEL_RESET_BOX[2], 4), round(south_top + CHANNEL_RESET_BOX[3], 4)],
                "pattern": CHANNEL_RESET_UNITS}]

    # pins
    bits_of = port_bits(ports)
    partition_pins = {pin["name"]: pin["x"] for pin in partition["pins"] if pin["edge"] == "south"}
    pins = []
    for column, x in enumerate(columns):
        for channel_index, edge, y in ((column, "south", 0.0), (column + COLUMNS, "north", height)):
            for name, offset in partition_pins.items():
                top_name = name.replace("dfi_", f"dfi{channel_index}_", 1)
                pins.append({"name": top_name, "edge": edge, "layer": PIN_LAYER_VERTICAL, "x": round(x + offset, 4), "y": y})
    pins = clear_of_straps(pins, width)
    placed = {pin["name"] for pin in pins}
    for name, _, bits in ports:
        if name.startswith("dfi") and not set(bits) <= placed:
            sys.exit(f"floorplan: top DFI port {name} matches no partition pin")

    mid = snap_near(height / 2, PIN_PITCH_HORIZONTAL)
    clocks = [bit for name in ("clk_hi", "clk_lo", "hclk", "scan_clk") for bit in bits_of(name)]
    ahb = [bit for name, _, bits in ports if name.startswith("ahb_") or name == "irq" for bit in bits]
    rest = [bit for name, _, bits in ports if not name.startswith(("dfi", "ahb_")) and name != "irq"
            for bit in bits if bit not in clocks]
    for group, start, end, pitch in ((rest, strip, mid - 3.0, PIN_PITCH_HORIZONTAL),
                                     (clocks, mid - 3.0, mid + 3.0, 8 * PIN_PITCH_HORIZONTAL),
                                     (ahb, mid + 3.0, height - strip, PIN_PITCH_HORIZONTAL)):
        for name, y in spread(group, start, end, pitch, PIN_OFFSET):
            pins.append({"name": name, "edge": "west", "layer": PIN_LAYER_HORIZONTAL, "x": 0.0, "y": y})

    return {
        "level": "sabaean_hte",
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "cell_area": round(area, 3),
        "scan_area": round(scan_extra, 3),
        "scan_flops": flops,
        "channel": channel,
        "port_strip": strip,
        "centre_strip": centre,
        "outline_ratio": round(width / height, 4),
        "utilization": round((area + scan_extra) / (width * height - blocked), 4),
        "centre_utilization": round((area + scan_extra) / (span * centre - SRAMS * sram_width * sram_height), 4),
        "pins": pins,
        "macros": macros,
        "regions": regions,
        "layers": list(TOP_LAYERS),
        "supply_layer": TOP_LAYERS[1],
        "chains": CHANNELS * CHAINS_PER_PARTITION,
    }


def check_overlaps(macros, width, height):
    for index, one in enumerate(macros):
        if one["x"] < 0 or one["y"] < 0 or one["x"] + one["width"] > width + 1e-6 or one["y"] + one["height"] > height + 1e-6:
            sys.exit(f"floorplan: {one['name']} lies outside the die")
        for other in macros[index + 1:]:
            if (one["x"] < other["x"] + other["width"] and other["x"] < one["x"] + one["width"] and
                    one["y"] < other["y"] + other["height"] and other["y"] < one["y"] + one["height"]):
                sys.exit(f"floorplan: {one['name']} overlaps {other['name']}")


# TCL WRITERS
def write_pins(plan, path):
    lines = []
    for pin in plan["pins"]:
        if pin["edge"] in ("south", "north"):
            size = f"{PIN_WIDTH} {PIN_DEPTH}"
        else:
            size = f"{PIN_DEPTH} {PIN_WIDTH}"
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                     f"-location {{{pin['x']:.4f} {pin['y']:.4f}}} -pin_size {{{size}}} -force_to_die_boundary")
    Path(path).write_text("\n".join(lines) + "\n")


def write_macros(plan, path):
    lines = []
    for macro in plan["macros"]:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']:.4f} {macro['y']:.4f}}} "
                     f"-orientation {macro['orient']}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_regions(plan, path):
    lines = ["set placement_regions {"]
    for region in plan["regions"]:
        box = " ".join(f"{value:.4f}" for value in region["box"])
        lines.append(f"  {{{region['name']} {{{box}}} {{{region['pattern']}}}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_make(plan, path):
    die = " ".join(f"{value:.4f}" for value in plan["die"])
    core = " ".join(f"{value:.4f}" for value in plan["core"])
    Path(path).write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def write_grid(plan, path):
    """Strap settings and feed points for the level's grid script."""
    lines = []
    for layer, grid in (("m5", GRID_M5), ("m6", GRID_M6), ("m7", GRID_M7)):
        for key, value in grid.items():
            lines.append(f"set grid_{layer}_{key} {value}")
    die = plan["die"]
    lines.append(f"set grid_m5_offset {m5_strap_offset():.4f}")
    lines.append(f"set grid_m6_offset {GRID_M6['pitch'] / 4:.4f}")
    lines.append(f"set grid_m7_offset {GRID_M7['pitch'] / 4:.4f}")
    lines.append(f"set grid_supply_layer {plan['supply_layer']}")
    lines.append(f"set grid_feed_pitch {CHIP_M8_PITCH}")
    lines.append(f"set grid_die {{{' '.join(f'{value:.4f}' for value in die)}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("hte_channel", "sabaean_hte"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", help="the partition's floorplan.json, for the top")
    parser.add_argument("--top-netlist", help="the top synthesized around a black-box partition, for the partition")
    parser.add_argument("--scan-exclude", nargs="*", default=[], help="patterns of flops kept off the chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    site_height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
    ports, instances = read_netlist(args.netlist, args.level)
    if args.level == "hte_channel":
        if not args.top_netlist:
            sys.exit("floorplan: the partition needs --top-netlist")
        top_instances = read_netlist(args.top_netlist, "sabaean_hte")[1]
        plan = partition_plan(ports, instances, sizes, classes, site_height, args.scan_exclude, top_instances)
    else:
        if not args.partition:
            sys.exit("floorplan: the top needs --partition")
        plan = top_plan(ports, instances, sizes, classes, site_height, json.loads(Path(args.partition).read_text()),
                        args.scan_exclude)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_make(plan, out / "floorplan.mk")
    write_pins(plan, out / "pins.tcl")
    write_macros(plan, out / "macros.tcl")
    write_grid(plan, out / "grid.tcl")
    write_regions(plan, out / "regions.tcl")
    die = plan["die"]
    print(f"floorplan: {args.level} {die[2]:.3f} x {die[3]:.3f} um, cells {plan['cell_area']:.1f} um2 "
          f"+ scan {plan['scan_area']:.1f} um2 ({plan['scan_flops']} flops), {len(plan['pins'])} pins, "
          f"{len(plan['macros'])} macros")
    if args.level == "hte_channel":
        print(f"floorplan: {plan['rows']} rows, for an outline of {plan['outline'][0]:.3f} x {plan['outline'][1]:.3f} um "
              f"({plan['outline'][0] / plan['outline'][1]:.2f}:1) around a top of {plan['top_area']:.1f} um2")
    else:
        print(f"floorplan: outline {plan['outline_ratio']:.2f}:1, centre strip {plan['centre_strip']:.2f} um "
              f"at {100 * plan['centre_utilization']:.1f}%, channels {plan['channel']:.3f} um")


if __name__ == "__main__":
    main()
