#!/usr/bin/env python3
# ==============================================================================
#  check_floorplan.py  placed design against floorplan and scan targets
# ==============================================================================

import argparse
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_32x46.lef",
    "fakeregfile_64x64.lef",
    "fakeram7_64x256.lef",
]
UTILIZATION = 52.0
UTILIZATION_MAX = 55.0
MARGIN = 2.16
LEGAL_ORIENTS = {"N", "FN", "S", "FS"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
NOTCH_INSET   = 0.2
CLOCK_GAP     = 2.16
FIRST_STAGE   = re.compile(r"\.first_stage(\\?\[\d+\\?\])?(\$|$)")
SPARE         = re.compile(r"^spare_")
CAM_MEMBERS   = re.compile(r"^u_engine\.u_inflight\.")
CAM_AREA      = 5000.0
CAM_TOLERANCE = 0.1
PIN_TRACKS    = 2
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

# Request FIFO registers by group: storage, both pointers with their
# synchronizers, and the read side's head register (reported only)
FIFO_GROUPS = {
    "storage": re.compile(r"(^|\.)u_fifo\.storage"),
    "pointers": re.compile(r"(^|\.)u_fifo\.(wr_bin|wr_gray|rd_bin|rd_gray|u_wr_gray_sync|u_rd_gray_sync)\b"),
    "head": re.compile(r"(^|\.)u_fifo\.head"),
}
FIFO_LABELS = {"storage": "storage flops", "pointers": "pointer and synchronizer flops"}

# Each part's macro count, macro script and core box, frozen with its RTL
PARTS = {
    "base": {"macros": 11, "macro_script": "macros.tcl", "core": (267.408, 178.2)},
    "m64": {"macros": 13, "macro_script": os.path.join("m64", "macros.tcl"), "core": (287.172, 191.16)},
}

# Plain flops and their scan twins, as the scan swap takes them
SCAN_TWINS = [
    (re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$"), "SDFHx{0}_ASAP7_75t_{1}"),
    (re.compile(r"^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$"), "SDFLx{0}_ASAP7_75t_{1}"),
    (re.compile(r"^DFFHQx4_ASAP7_75t_(R|L|SL)$"), "SDFHx4_ASAP7_75t_{0}"),
]


def scan_twin(master):
    for pattern, twin in SCAN_TWINS:
        match = pattern.match(master)
        if match:
            return twin.format(*match.groups())
    return None


# ------------------------------------------------------------------------------
#  LEF sizes and layers
# ------------------------------------------------------------------------------

def read_lef():
    sizes = {}
    blocks = set()
    pitches = {}
    directions = {}
    site = None
    for name in LEF_FILES:
        path = os.path.join(PLATFORM, name)
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: LEF {path} not found (FLOW_HOME unset?)")
        macro = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "PITCH" and layer and macro is None:
                pitches[layer] = float(words[1])
            elif words[0] == "DIRECTION" and layer and macro is None:
                directions[layer] = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and macro is None and site is None:
                site = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks, pitches, directions, site


# ------------------------------------------------------------------------------
#  DEF reader
# ------------------------------------------------------------------------------

class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special = []
        self.wires = []
        self.nets = {}
        self.blockages = []
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
        self.die = [(int(x) / self.units, int(y) / self.units)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_special(self.section(text, "SPECIALNETS"))
        self.read_nets(self.section(text, "NETS"))
        for box in re.findall(r"PLACEMENT[^;]*?RECT \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              self.section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(v) / self.units for v in box))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def read_components(self, body):
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[match.group(1)] = (match.group(2), "UNPLACED", None, None, None)

    def read_pins(self, body):
        for entry in body.split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            if not (name and layer and place):
                continue
            x0, y0, x1, y1 = (int(v) / self.units for v in layer.groups()[1:])
            px, py = (int(v) / self.units for v in place.groups()[:2])
            box = rotate_pin((x0, y0, x1, y1), place.group(3))
            self.pins[name.group(1)] = (layer.group(1), (px + box[0], py + box[1], px + box[2], py + box[3]),
                                        use.group(1) if use else "SIGNAL")

    def read_special(self, body):
        for match in re.finditer(r"\+ (?:ROUTED|FIXED|SHIELD \S+|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
                                 body.replace("NEW", "+ NEW")):
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2.0
            self.special.append((layer, ((min(x0, x1) - half) / self.units, (min(y0, y1) - half) / self.units,
                                         (max(x0, x1) + half) / self.units, (max(y0, y1) + half) / self.units)))

    def read_nets(self, body):
        for entry in body.split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            self.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            for layer, x, y in re.findall(r"(?:ROUTED|NEW) (M\d+) (?:\S+ )?\(\s*(-?\d+)\s+(-?\d+)", entry):
                self.wires.append((layer, int(x) / self.units, int(y) / self.units))


def rotate_pin(box, orient):
    x0, y0, x1, y1 = box
    if orient in ("N", "FN"):
        return (min(x0, -x1) if orient == "FN" else x0, y0, max(-x0, x1) if orient == "FN" else x1, y1)
    if orient in ("S", "FS"):
        return (-x1 if orient == "S" else x0, -y1, -x0 if orient == "S" else x1, -y0)
    if orient in ("E", "FE"):
        return (-y1, x0, -y0, x1)
    return (y0, -x1, y1, -x0)


def overlaps(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

class Checker:
    def __init__(self, args):
        self.failures = []
        self.sizes, self.blocks, self.pitches, self.directions, self.site = read_lef()
        self.args = args
        self.part = PARTS[args.part]
        self.settings = open(os.path.join(args.flow, self.part["macro_script"])).read()

    def fail(self, message):
        self.failures.append(message)

    def setting(self, name):
        match = re.search(rf"^set {name}\s+([\d.]+)", self.settings, re.M)
        if not match:
            sys.exit(f"check_floorplan: setting {name} not found in the flow")
        return float(match.group(1))

    def outline(self, design):
        if len(design.die) != 6:
            self.fail(f"die outline has {len(design.die)} corners, an L has 6")
            return None
        xs = sorted({x for x, _ in design.die})
        ys = sorted({y for _, y in design.die})
        notch = (xs[1], ys[1], xs[2], ys[2])
        if (notch[2], notch[3]) in design.die:
            self.fail("die corner at the northeast is present: the notch is not at the northeast")
        return notch

    def box_of(self, design, name):
        master, _, x, y, orient = design.components[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def check_utilization(self, design):
        row_height = self.site[1]
        l_area = sum((x1 - x0) * row_height for x0, _, x1 in design.rows)
        x0 = min(r[0] for r in design.rows)
        x1 = max(r[2] for r in design.rows)
        y0 = min(r[1] for r in design.rows)
        y1 = max(r[1] for r in design.rows) + row_height
        area = 0.0
        for master, *_ in design.components.values():
            width, height = self.sizes[master]
            area += width * height
        utilization = 100.0 * area / l_area
        # The outline was frozen with the RTL at 52% for the frozen netlist, so
        # the core box is fixed and a later netlist may fill it more. Release
        # 2.0's retimed netlist fills it to 53.9% (signoff/pending); above 55%
        # the outline would have to be derived again.
        print(f"utilization over the L: {utilization:.3f}% of {l_area:.1f} um2, frozen at {UTILIZATION}%, at most {UTILIZATION_MAX}%")
        frozen = PARTS[self.args.part]["core"]
        if abs((x1 - x0) - frozen[0]) > 1e-3 or abs((y1 - y0) - frozen[1]) > 1e-3:
            self.fail(f"core box is {x1 - x0:.3f} x {y1 - y0:.3f} um, not the frozen {frozen[0]} x {frozen[1]} um")
        if not UTILIZATION - 0.5 <= utilization <= UTILIZATION_MAX:
            self.fail(f"utilization over the L is {utilization:.3f}%, outside {UTILIZATION - 0.5}% to {UTILIZATION_MAX}%")
        aspect = (x1 - x0) / (y1 - y0)
        if abs(aspect - 1.5) > 1.5 * 2.0 * row_height / (y1 - y0):
            self.fail(f"core box is {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.4f}, not 3:2")

    # The CAM region lies at the inner corner, about the plan's 5,000 um2, and
    # holds the table's flops. Its density is taken on the placed design.
    def check_cam_region(self, design, floorplan):
        boxes = []
        for line in open(self.args.cam_region):
            words = line.split()
            if words[:1] == ["box"] and len(words) == 5:
                boxes.append(tuple(float(v) for v in words[1:]))
        if not boxes:
            self.fail(f"CAM region file {self.args.cam_region} holds no box")
            return
        region = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)

        # The floorplan's rows are whole, before the macros cut them
        row_height = self.site[1]
        core_x1 = max(r[2] for r in floorplan.rows)
        short_rows = [r for r in floorplan.rows if r[2] < core_x1 - 1e-3]
        if not short_rows:
            self.fail("no row ends at the notch, so the inner corner is unknown")
            return
        corner = (max(r[2] for r in short_rows), min(r[1] for r in short_rows))
        print(f"CAM region: {region:.1f} um2 in {len(boxes)} boxes, inner corner at ({corner[0]:.3f} {corner[1]:.3f})")
        if self.args.part == "m64":
            self.check_cam_shape(boxes, corner, max(r[1] for r in floorplan.rows) + row_height)
        else:
            at_corner = any(b[0] - 1e-3 <= corner[0] <= b[2] + 1e-3 and b[1] - 1e-3 <= corner[1] <= b[3] + 1e-3
                            for b in boxes)
            if not at_corner:
                self.fail(f"CAM region does not reach the inner corner at ({corner[0]:.3f} {corner[1]:.3f})")
        if abs(region - CAM_AREA) > CAM_TOLERANCE * CAM_AREA:
            self.fail(f"CAM region is {region:.1f} um2, not within {100 * CAM_TOLERANCE:.0f}% of {CAM_AREA:.0f} um2")
        for box in boxes:
            rows = [r for r in floorplan.rows if r[1] >= box[1] - 1e-3 and r[1] + row_height <= box[3] + 1e-3]
            covered = len(rows) * row_height >= box[3] - box[1] - row_height
            on_rows = covered and all(r[0] <= box[0] + 1e-3 and box[2] - 1e-3 <= r[2] for r in rows)
            if not on_rows:
                self.fail(f"CAM region box ({box[0]:.3f} {box[1]:.3f}) to ({box[2]:.3f} {box[3]:.3f}) leaves the rows")

        def clipped(box, other):
            return max(0.0, min(box[2], other[2]) - max(box[0], other[0])) * \
                   max(0.0, min(box[3], other[3]) - max(box[1], other[1]))

        cells = blocked = 0.0
        members = inside = 0
        for name, (master, status, x, y, orient) in design.components.items():
            if x is None:
                continue
            box = self.box_of(design, name)
            area = sum(clipped(box, region_box) for region_box in boxes)
            if master in self.blocks:
                blocked += area
                continue
            cells += area
            if CAM_MEMBERS.match(name) and re.match(r"(DFF|SDF)", master):
                members += 1
                centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
                if any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in boxes):
                    inside += 1
        free = region - blocked
        density = 100.0 * cells / free if free > 0 else 0.0
        share = 100.0 * inside / members if members else 0.0
        print(f"CAM region: {cells:.1f} um2 of cells placed, density {density:.1f}%, "
              f"{inside} of {members} in-flight flops inside ({share:.1f}%)")
        if members == 0:
            self.fail("no in-flight table flop is placed")
        if density > self.args.cam_density_max:
            self.fail(f"CAM region density {density:.1f}% is above {self.args.cam_density_max}%")
        if share < self.args.cam_share_min:
            self.fail(f"{share:.1f}% of the in-flight flops lie in the CAM region, fewer than {self.args.cam_share_min}%")

    # The derivative's region starts at the notch line west of the pipeline
    # strip beside the notch. Its corner point is the strip's west edge on
    # the notch line. One box holding that point is not enough: the region
    # must cover most of a small square there, and every box must lie within
    # the reach of that point.
    def check_cam_shape(self, boxes, corner, core_top):
        strip_x = corner[0] - self.args.cam_strip
        point = (strip_x, corner[1])
        x0 = min(b[0] for b in boxes)
        y0 = min(b[1] for b in boxes)
        x1 = max(b[2] for b in boxes)
        y1 = max(b[3] for b in boxes)
        side = self.args.cam_corner_side
        square = (point[0] - side, point[1], point[0], point[1] + side)
        covered = sum(max(0.0, min(b[2], square[2]) - max(b[0], square[0])) *
                      max(0.0, min(b[3], square[3]) - max(b[1], square[1])) for b in boxes)
        cover = 100.0 * covered / (side * side)
        reach = max(max(abs(b[0] - point[0]), abs(b[2] - point[0]), abs(b[1] - point[1]), abs(b[3] - point[1]))
                    for b in boxes)
        print(f"CAM region: box x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} ({x1 - x0:.1f} x {y1 - y0:.1f} um), "
              f"corner point ({point[0]:.3f} {point[1]:.3f}) west of a {self.args.cam_strip} um strip, "
              f"{cover:.1f}% of its {side} um square covered, farthest box edge {reach:.1f} um from it")
        for b in boxes:
            if b[2] > strip_x + 1e-3 and b[3] > corner[1] + 1e-3 and b[1] < core_top - 1e-3:
                self.fail(f"CAM region box ({b[0]:.3f} {b[1]:.3f}) to ({b[2]:.3f} {b[3]:.3f}) reaches into the "
                          f"pipeline strip, x {strip_x:.3f} to {corner[0]:.3f}")
            far = max(abs(b[0] - point[0]), abs(b[2] - point[0]), abs(b[1] - point[1]), abs(b[3] - point[1]))
            if far > self.args.cam_reach + 1e-3:
                self.fail(f"CAM region box ({b[0]:.3f} {b[1]:.3f}) to ({b[2]:.3f} {b[3]:.3f}) lies up to {far:.1f} um "
                          f"from the corner point, farther than {self.args.cam_reach} um")
        if cover < self.args.cam_corner_cover:
            self.fail(f"CAM region covers {cover:.1f}% of the {side} um square at the corner point "
                      f"({point[0]:.3f} {point[1]:.3f}), less than {self.args.cam_corner_cover}%")
        if x1 - x0 > self.args.cam_width_max + 1e-3 or y1 - y0 > self.args.cam_height_max + 1e-3:
            self.fail(f"CAM region spans {x1 - x0:.1f} x {y1 - y0:.1f} um, more than "
                      f"{self.args.cam_width_max} x {self.args.cam_height_max} um")

    def check_notch(self, design, notch):
        found = []
        for name, (master, status, x, y, orient) in design.components.items():
            if x is None:
                found.append(f"unplaced {name}")
            elif overlaps(self.box_of(design, name), notch):
                found.append(f"cell {name}")
        row_height = self.site[1]
        for x0, y, x1 in design.rows:
            if overlaps((x0, y, x1, y + row_height), notch):
                found.append(f"row at ({x0:.3f} {y:.3f})")
        for name, (layer, box, _) in design.pins.items():
            if overlaps(box, notch):
                found.append(f"pin {name}")
        for layer, box in design.special:
            if overlaps(box, notch):
                found.append(f"strap on {layer} at ({box[0]:.3f} {box[1]:.3f})")
        for layer, x, y in design.wires:
            if notch[0] < x < notch[2] and notch[1] < y < notch[3]:
                found.append(f"wire on {layer} at ({x:.3f} {y:.3f})")
        for item in found[:10]:
            self.fail(f"notch is not empty: {item}")
        if len(found) > 10:
            self.fail(f"notch is not empty: {len(found) - 10} more objects")

    def check_macros(self, design):
        halo = self.setting("halo")
        share = self.setting("route_share")
        macros = {n: c for n, c in design.components.items() if c[0] in self.blocks}
        if len(macros) != self.part["macros"]:
            self.fail(f"{len(macros)} macros placed, {self.part['macros']} expected")
        for name, (master, status, x, y, orient) in macros.items():
            if orient not in LEGAL_ORIENTS:
                self.fail(f"macro {name} is in orientation {orient}; only N, FN, S, FS (R0, MY, R180, MX) keep its M4 pins usable")
        boxes = {n: self.box_of(design, n) for n in macros}
        keepouts = {n: (b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3)
                    for n, b in boxes.items()}
        intruders = []
        for name, (master, status, x, y, orient) in design.components.items():
            if master in self.blocks or x is None:
                continue
            box = self.box_of(design, name)
            for macro, keepout in keepouts.items():
                if overlaps(box, keepout):
                    intruders.append(f"cell {name} lies in the {halo} um keep-out of {macro}")
                    break
        for message in intruders[:10]:
            self.fail(message)
        if len(intruders) > 10:
            self.fail(f"{len(intruders) - 10} more cells lie in macro keep-outs")
        tracks = sum(1.0 / self.pitches[layer] for layer in ("M3", "M5", "M7"))
        for name, box in boxes.items():
            orient = macros[name][4]
            pins_east = orient in ("FN", "S")
            facing = None
            gap = None
            for other, other_box in boxes.items():
                if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                    continue
                distance = other_box[0] - box[2] if pins_east else box[0] - other_box[2]
                if distance >= 0 and (gap is None or distance < gap):
                    facing, gap = other, distance
            if facing is None or gap > 60.0:
                continue
            other_east = macros[facing][4] in ("FN", "S")
            if other_east == pins_east:
                self.fail(f"pins of {name} face the back of {facing} across {gap:.2f} um")
                continue
            pins = self.signal_pins(macros[name][0]) + self.signal_pins(macros[facing][0])
            needed = pins / tracks / share
            if gap + 1e-3 < needed:
                self.fail(f"channel of {name} and {facing} is {gap:.2f} um, {pins} pins need {needed:.2f}")

    def signal_pins(self, master):
        count = 0
        inside = False
        path = os.path.join(PLATFORM, master + ".lef")
        for line in open(path):
            words = line.split()
            if words[:1] == ["PIN"]:
                inside = True
                signal = True
            elif inside and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                signal = False
            elif inside and words[:1] == ["END"]:
                inside = False
                count += 1 if signal else 0
        return count

    def check_pins(self, design, notch):
        die_x1 = max(x for x, _ in design.die)
        middle = die_x1 / 2.0
        for name, (layer, box, use) in design.pins.items():
            if use in ("POWER", "GROUND"):
                continue
            if layer not in SIGNAL_LAYERS:
                self.fail(f"pin {name} is on {layer}, above the signal layers")
            centre_x = (box[0] + box[2]) / 2.0
            on_left = box[0] <= 1e-3
            on_bottom = box[1] <= 1e-3
            # Notch pins stand two tracks inside the notch edges, clear of its blockage
            on_notch = (-NOTCH_INSET <= notch[0] - box[2] <= NOTCH_INSET and box[1] >= notch[1] - 1e-3) or \
                       (-NOTCH_INSET <= notch[1] - box[3] <= NOTCH_INSET and box[0] >= notch[0] - 1e-3)
            if name.startswith("host_") or name == "hclk":
                ok, side = on_notch, "the notch edges"
            elif name == "mclk":
                # Between the two tiers' pins, within the gap that they leave
                ok = on_bottom and abs(centre_x - middle) <= CLOCK_GAP
                side = "the south edge between the tiers"
            elif name.startswith("near_"):
                ok, side = on_bottom and centre_x <= middle, "the south edge, west half"
            elif name.startswith("far_"):
                ok, side = on_bottom and centre_x >= middle, "the south edge, east half"
            elif re.match(r"(axi_|scan_|cclk$|.*_rst_n$)", name):
                ok, side = on_left, "the west edge"
            else:
                ok, side = False, "an interface's edge"
            if not ok:
                self.fail(f"pin {name} at ({box[0]:.3f} {box[1]:.3f}) is not on {side}")

    def check_layers(self, design):
        for path in ("place.tcl", "cts.tcl", "route.tcl"):
            text = open(os.path.join(self.args.flow, path)).read()
            for top in re.findall(r"set_routing_layers .*?-signal M\d+-(M\d+)", text):
                if top not in SIGNAL_LAYERS:
                    self.fail(f"{path} routes signals up to {top}")
            for top in re.findall(r"set_routing_layers .*?-clock M\d+-(M\d+)", text):
                if top not in SIGNAL_LAYERS:
                    self.fail(f"{path} routes clocks up to {top}")
        for layer, x, y in design.wires:
            if layer not in SIGNAL_LAYERS:
                self.fail(f"signal wire on {layer} at ({x:.3f} {y:.3f})")

    def check_scan(self, design):
        kept = {}
        for line in open(self.args.kept):
            words = line.split()
            if words:
                kept[words[0]] = words[3]
        flops = {n: c[0] for n, c in design.components.items() if re.match(r"(DFF|SDF)", c[0]) and not SPARE.match(n)}
        for name, master in flops.items():
            if master.startswith("SDF"):
                continue
            if name not in kept:
                self.fail(f"flop {name} ({master}) is not a scan flop and not a listed synchronizer stage")
        for name, reason in kept.items():
            if name in flops and flops[name].startswith("SDF"):
                self.fail(f"listed synchronizer stage {name} was swapped")
            if reason not in ("sync_first", "no_scan_twin"):
                self.fail(f"flop {name} is kept for an unknown reason {reason}")
            if reason == "sync_first" and not FIRST_STAGE.search(name):
                self.fail(f"flop {name} is kept as a synchronizer stage but is no synchronizer wrapper's first stage")
        # Every synchronizer wrapper's first stage stays out of the chains
        for name, master in flops.items():
            if FIRST_STAGE.search(name) and master.startswith("SDF"):
                self.fail(f"synchronizer first stage {name} is a scan flop")
        loads = {}
        drivers = {}
        for net, terms in design.nets.items():
            for component, pin in terms:
                loads.setdefault(net, []).append((component, pin))
                if pin in ("QN", "Q", "Y"):
                    drivers[net] = component
        net_of = {}
        for net, terms in design.nets.items():
            for component, pin in terms:
                net_of[(component, pin)] = net
        # A chain may pass buffers and inverter pairs that repair put on a
        # flop's output, the clock inverters (CKINVDC) that repair also takes
        # included
        def successor(net):
            seen = set()
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for component, pin in loads.get(current, []):
                    if component == "PIN":
                        continue
                    master = design.components[component][0]
                    if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                        return component, pin, current
                    if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINVDC")):
                        frontier.append(net_of.get((component, "Y")))
            return None, None, seen

        lengths = []
        chained = 0
        for chain in range(8):
            net = net_of.get(("PIN", f"scan_in[{chain}]"))
            port_net = net_of.get(("PIN", f"scan_out[{chain}]"))
            count = 0
            last = None
            reached = False
            for _ in range(len(flops) + 16):
                component, pin, seen = successor(net)
                if component is None:
                    reached = port_net in seen
                    break
                if pin == "SI":
                    count += 1
                    last = component
                    net = net_of.get((component, "QN"))
                else:
                    net = net_of.get((component, "Q"))
            if not reached:
                self.fail(f"chain {chain} does not reach scan_out[{chain}] after {count} flops")
            if last is not None:
                d_net = net_of.get((last, "D"))
                if last in kept or drivers.get(d_net) in kept:
                    self.fail(f"chain {chain} ends on synchronizer stage {last}")
            lengths.append(count)
            chained += count
        scan_flops = sum(1 for m in flops.values() if m.startswith("SDF"))
        print(f"scan: {scan_flops} scan flops, chains of {min(lengths)} to {max(lengths)}, {len(kept)} kept plain")
        if max(lengths) - min(lengths) > 1:
            self.fail(f"chains are {min(lengths)} to {max(lengths)} flops long, not balanced within one")
        if chained != scan_flops:
            self.fail(f"{chained} of {scan_flops} scan flops are in the chains")

    def check_spares(self, design):
        spares = {n: c for n, c in design.components.items() if SPARE.match(n)}
        area = sum(self.sizes[c[0]][0] * self.sizes[c[0]][1] for c in spares.values())
        flops = [n for n, c in spares.items() if re.match(r"(DFF|SDF)", c[0])]
        print(f"spares: {len(spares)} cells, {area:.2f} um2, {len(flops)} flops")
        for name, (master, status, *_ ) in spares.items():
            if status != "FIXED":
                self.fail(f"spare cell {name} is {status}, not FIXED")
            if master.startswith("SDF"):
                self.fail(f"spare flop {name} is a scan flop ({master})")

    # ------------------------------------------------------------------------------
    #  Derivative: spare grid, pin spacing and the request FIFO
    # ------------------------------------------------------------------------------

    # Groups by the base rule of the flow's spare script: a node of the grid
    # whose group span lies on a row and clear of every keep-out must hold a
    # group within the reach, and every group must stand within the reach of a
    # node of its own. A node near a keep-out may be dropped by the script.
    def check_spare_grid(self, design):
        text = open(os.path.join(self.args.flow, "spares.tcl")).read()

        def value(name):
            match = re.search(rf"^set {name}\s+([\d.]+)", text, re.M)
            if not match:
                sys.exit(f"check_floorplan: setting {name} not found in spares.tcl")
            return float(match.group(1))

        kinds = re.search(r"^set spare_kinds \{(.*?)\}", text, re.M | re.S).group(1).split()
        group_cells = {master: int(count) for _, master, count in zip(kinds[0::3], kinds[1::3], kinds[2::3])}
        units = design.units
        pitch = round(value("spare_pitch") * units)
        reach = pitch // 3
        macro_clearance = value("macro_clearance")
        port_clearance = value("port_clearance")
        site_width = round(self.site[0] * units)
        row_height = round(self.site[1] * units)
        group_width = sum(round(self.sizes[m][0] * units) * n for m, n in group_cells.items())
        group_area = sum(self.sizes[m][0] * self.sizes[m][1] * n for m, n in group_cells.items())

        core_x0 = round(min(r[0] for r in design.rows) * units)
        core_y0 = round(min(r[1] for r in design.rows) * units)
        core_x1 = round(max(r[2] for r in design.rows) * units)
        core_y1 = round(max(r[1] for r in design.rows) * units) + row_height
        rows = {}
        for x0, y, x1 in design.rows:
            rows.setdefault(round(y * units), []).append((round(x0 * units), round(x1 * units)))

        keep_outs = []
        for name, (master, status, x, y, orient) in design.components.items():
            if master in self.blocks:
                box = self.box_of(design, name)
                keep_outs.append((box[0] - macro_clearance, box[1] - macro_clearance,
                                  box[2] + macro_clearance, box[3] + macro_clearance))
        keep_outs.extend(design.blockages)
        for name, (layer, box, use) in design.pins.items():
            if use not in ("POWER", "GROUND"):
                keep_outs.append((box[0] - port_clearance, box[1] - port_clearance,
                                  box[2] + port_clearance, box[3] + port_clearance))
        keep_outs = [tuple(round(v * units) for v in box) for box in keep_outs]

        def span_clear(x, y):
            if not any(x0 <= x and x + group_width <= x1 for x0, x1 in rows.get(y, [])):
                return False
            return not any(x < b[2] and b[0] < x + group_width and y < b[3] and b[1] < y + row_height
                           for b in keep_outs)

        # Nodes as the spare script lays them: alternate rows shifted by half a
        # pitch, each node taken to the start of a group centred on it
        nodes = []
        node_row = 0
        for node_y in range(core_y0 + pitch // 2, core_y1, pitch):
            offset = (node_row % 2) * pitch // 2
            for node_x in range(core_x0 + pitch // 4 + offset, core_x1, pitch):
                row_y = core_y0 + ((node_y - core_y0) // row_height) * row_height
                start_x = core_x0 + ((node_x - group_width // 2 - core_x0) // site_width) * site_width
                nodes.append((start_x, row_y))
            node_row += 1
        required = {index for index, (x, y) in enumerate(nodes) if span_clear(x, y)}

        # Groups by name, each at its first cell
        groups = {}
        for name, (master, status, x, y, orient) in design.components.items():
            match = re.match(r"^(spare_\d+)_", name)
            if match and x is not None:
                groups.setdefault(match.group(1), []).append((master, round(x * units), round(y * units)))
        taken = {}
        for group, cells in sorted(groups.items()):
            counts = {}
            for master, *_ in cells:
                counts[master] = counts.get(master, 0) + 1
            if counts != group_cells:
                self.fail(f"spare group {group} holds {len(cells)} cells, not the {sum(group_cells.values())} of the base rule")
            if len({y for *_, y in cells}) != 1:
                self.fail(f"spare group {group} spans more than one row")
            x = min(x for _, x, _ in cells)
            y = cells[0][2]
            # The spare script moves a blocked node by up to a third of the
            # pitch in whole rows and, apart, in whole sites.
            nearest = min(range(len(nodes)), key=lambda i: abs(nodes[i][0] - x) + abs(nodes[i][1] - y))
            dx = abs(nodes[nearest][0] - x)
            dy = abs(nodes[nearest][1] - y)
            if dx > (reach // site_width) * site_width or dy > (reach // row_height) * row_height:
                self.fail(f"spare group {group} at ({x / units:.3f} {y / units:.3f}) is off its grid point, "
                          f"{dx / units:.3f} um across and {dy / units:.3f} um up from the nearest node, "
                          f"more than {reach / units:.3f} um either way")
                continue
            if nearest in taken:
                self.fail(f"spare groups {taken[nearest]} and {group} share the grid node at "
                          f"({nodes[nearest][0] / units:.3f} {nodes[nearest][1] / units:.3f})")
            taken[nearest] = group
        missing = [nodes[i] for i in sorted(required) if i not in taken]
        for x, y in missing[:10]:
            self.fail(f"spare group missing at the grid node ({x / units:.3f} {y / units:.3f}), clear of every keep-out")
        if len(missing) > 10:
            self.fail(f"spare groups missing at {len(missing) - 10} more grid nodes")

        spare_area = 0.0
        cell_area = 0.0
        for name, (master, status, x, y, orient) in design.components.items():
            if master in self.blocks or master.startswith(PHYSICAL_CELLS):
                continue
            area = self.sizes[master][0] * self.sizes[master][1]
            cell_area += area
            if SPARE.match(name):
                spare_area += area
        share = 100.0 * spare_area / cell_area if cell_area else 0.0
        print(f"spare grid: {len(nodes)} nodes at {pitch / units:.1f} um, {len(required)} clear of the keep-outs, "
              f"{len(groups)} groups of {group_area:.3f} um2, {len(taken)} on their nodes, {len(missing)} missing")
        print(f"spare grid: {spare_area:.2f} um2 of spares, {share:.2f}% of {cell_area:.1f} um2 of standard cells, "
              f"at least {self.args.spare_share_min}%")
        if share < self.args.spare_share_min:
            self.fail(f"spare area {spare_area:.2f} um2 is {share:.2f}% of the standard cells, below {self.args.spare_share_min}%")

    # Pins of one layer stand at least two of its tracks apart, and each tier
    # half holds no more pins on a layer than its edge has room for
    def check_pin_spacing(self, design):
        by_layer = {}
        for name, (layer, box, use) in design.pins.items():
            if use in ("POWER", "GROUND"):
                continue
            by_layer.setdefault(layer, []).append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0, name))
        close = []
        for layer, pins in sorted(by_layer.items()):
            spacing = PIN_TRACKS * self.pitches[layer]
            for order in (0, 1):
                pins.sort(key=lambda pin: (pin[order], pin[1 - order]))
                for index, (x, y, name) in enumerate(pins):
                    for other_x, other_y, other in pins[index + 1:]:
                        along = (other_x - x, other_y - y)[order]
                        if along >= spacing - 1e-4:
                            break
                        if abs((other_y - y, other_x - x)[order]) < spacing - 1e-4:
                            close.append(f"pins {name} and {other} on {layer} are "
                                         f"{max(abs(other_x - x), abs(other_y - y)):.3f} um apart, "
                                         f"under {PIN_TRACKS} tracks ({spacing:.3f} um)")
        close = sorted(set(close))
        for message in close[:10]:
            self.fail(message)
        if len(close) > 10:
            self.fail(f"{len(close) - 10} more pin pairs are under two tracks apart")

        die_x0 = min(x for x, _ in design.die)
        die_x1 = max(x for x, _ in design.die)
        middle = (die_x0 + die_x1) / 2.0
        halves = {"near": (die_x0, middle), "far": (middle, die_x1)}
        for tier, (x0, x1) in halves.items():
            counts = {}
            for name, (layer, box, use) in design.pins.items():
                if name.startswith(tier + "_"):
                    counts[layer] = counts.get(layer, 0) + 1
            figures = []
            for layer, count in sorted(counts.items()):
                holds = int((x1 - x0) / (PIN_TRACKS * self.pitches[layer]) + 1e-6) + 1
                figures.append(f"{layer} {count} of {holds}")
                if count > holds:
                    self.fail(f"the {tier} tier half holds {count} pins on {layer}, more than its "
                              f"{x1 - x0:.3f} um edge holds at {PIN_TRACKS} tracks ({holds})")
            print(f"pins: {tier} tier half {x1 - x0:.3f} um, " + ", ".join(figures))

    # The request FIFO's storage, pointers and pointer synchronizers, measured
    # from each flop's centre to the nearest host pin
    def check_fifo(self, design, notch):
        host = [(name, ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
                for name, (layer, box, use) in design.pins.items() if name.startswith("host_")]
        if not host:
            self.fail("no host pin is placed, so the request FIFO cannot be measured")
            return
        west_edge = [point for _, point in host if abs(point[0] - notch[0]) <= 2 * NOTCH_INSET]
        notch_line = [point for _, point in host if abs(point[1] - notch[1]) <= 2 * NOTCH_INSET]
        print(f"FIFO: {len(host)} host pins, {len(west_edge)} on the notch's west edge, {len(notch_line)} on the notch line")

        def nearest(point, pins):
            return min(math.hypot(point[0] - x, point[1] - y) for x, y in pins) if pins else float("nan")

        bounds = {"storage": self.args.fifo_storage_max, "pointers": self.args.fifo_pointer_max, "head": None}
        for group, pattern in FIFO_GROUPS.items():
            boxes = [self.box_of(design, name) for name, (master, status, x, y, orient) in design.components.items()
                     if pattern.search(name) and re.match(r"(DFF|SDF)", master) and x is not None]
            if not boxes:
                self.fail(f"FIFO: no {group} flop is placed")
                continue
            centres = [((b[0] + b[2]) / 2.0, (b[1] + b[3]) / 2.0) for b in boxes]
            distances = sorted(nearest(c, [p for _, p in host]) for c in centres)
            farthest = distances[-1]
            median = distances[len(distances) // 2]
            print(f"FIFO: {group} {len(boxes)} flops in x {min(b[0] for b in boxes):.1f} to {max(b[2] for b in boxes):.1f}, "
                  f"y {min(b[1] for b in boxes):.1f} to {max(b[3] for b in boxes):.1f}, from the host pins "
                  f"{median:.1f} um median and {farthest:.1f} um farthest (west edge {max(nearest(c, west_edge) for c in centres):.1f}, "
                  f"notch line {max(nearest(c, notch_line) for c in centres):.1f})")
            bound = bounds[group]
            if bound is not None and farthest > bound:
                self.fail(f"FIFO {FIFO_LABELS[group]} lie up to {farthest:.1f} um from the host pins, farther than {bound} um")

    def run(self):
        floorplan = Def(self.args.floorplan)
        placed = Def(self.args.placed)
        notch = self.outline(placed)
        self.check_utilization(floorplan)
        if notch:
            self.check_notch(placed, notch)
            self.check_pins(placed, notch)
        self.check_macros(placed)
        self.check_layers(placed)
        self.check_scan(placed)
        self.check_spares(placed)
        if self.args.part == "m64":
            self.check_spare_grid(placed)
            self.check_pin_spacing(placed)
            if notch:
                self.check_fifo(placed, notch)
        if self.args.cam_region:
            self.check_cam_region(placed, floorplan)
        for message in self.failures:
            print(f"FAIL {message}")
        print("floorplan check: " + ("passed" if not self.failures else f"{len(self.failures)} failures"))
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description="placed design against floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--kept", required=True, help="flops kept plain, with their reason")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--part", choices=sorted(PARTS), default="base", help="part whose targets apply")
    parser.add_argument("--cam-region", help="boxes of the CAM region, to report its density")
    parser.add_argument("--cam-density-max", type=float, default=70.0, help="highest cell density in the CAM region, %%")
    parser.add_argument("--cam-share-min", type=float, default=80.0,
                        help="least share of the in-flight flops placed in the CAM region, %%")
    derivative = parser.add_argument_group("derivative", "figures that apply with --part m64")
    derivative.add_argument("--spare-share-min", type=float, default=1.75,
                            help="least spare area, %% of standard-cell area")
    derivative.add_argument("--fifo-storage-max", type=float, default=85.0,
                            help="farthest FIFO storage flop from the nearest host pin, um")
    derivative.add_argument("--fifo-pointer-max", type=float, default=75.0,
                            help="farthest FIFO pointer or synchronizer flop from the nearest host pin, um")
    derivative.add_argument("--cam-strip", type=float, default=20.0,
                            help="width of the pipeline strip along the notch's west edge, um")
    derivative.add_argument("--cam-reach", type=float, default=80.0,
                            help="farthest edge of a CAM region box from the region's corner point in x or y, um")
    derivative.add_argument("--cam-width-max", type=float, default=75.0, help="widest CAM region bounding box, um")
    derivative.add_argument("--cam-height-max", type=float, default=80.0, help="tallest CAM region bounding box, um")
    derivative.add_argument("--cam-corner-side", type=float, default=10.0,
                            help="side of the square west and north of the corner point, um")
    derivative.add_argument("--cam-corner-cover", type=float, default=50.0,
                            help="least share of that square inside the CAM region, %%")
    sys.exit(Checker(parser.parse_args()).run())


if __name__ == "__main__":
    main()
