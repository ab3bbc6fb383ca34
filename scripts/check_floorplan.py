#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

LEVELS = {
    "epi_slice": {
        "signal_layers": "M2-M6",
        "supply_pin_layer": "M6",
        "min_utilization_pct": 62.0,
        "chains": 8,
    },
    "epi_top": {
        "signal_layers": "M2-M7",
        "supply_pin_layer": "M9",
        "max_channel_um": 10.0,
        "aspect": (1.9, 2.1),
        "reserved_track_phase": 2,
        "chains": 9,
    },
}

SLICE_MASTER = "epi_slice"
STATISTICS_MASTER = "fakeram7_256x256"
HALO_X_UM = 1.0
HALO_Y_UM = 0.54
EDGE_UM = 0.5
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_supply_straps(paths, macro_name, layer):
    straps = []
    for path in paths:
        macro = None
        pin = None
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["OBS"] or (words[:1] == ["END"] and words[1:2] == [pin]):
                    pin = None
                elif words[:1] == ["LAYER"]:
                    current = words[1]
                elif macro == macro_name and pin in ("VDD", "VSS") and current == layer and words[:1] == ["RECT"]:
                    box = tuple(float(value) for value in words[1:5])
                    straps.append((pin, box))
    return straps


def read_lef_vias(path):
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1])
    return vias


def tech_lef():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    return files + sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))


# DEF
class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.wire_shapes = []
        self.vias = []
        self.via_layers = {}
        self.nets = {}
        self.inst_nets = {}
        with open(path) as handle:
            text = handle.read()
        self._parse(text)

    def _sections(self, text, name):
        pattern = re.compile(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), re.S | re.M)
        match = pattern.search(text)
        if not match:
            return []
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    def _parse(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            self.die = tuple(int(value) / self.units for value in match.groups())
        for match in re.finditer(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text):
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)] = (int(start), int(count), int(step))
        for item in self._sections(text, "VIAS"):
            words = item.lstrip("- ").split()
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word == "RECT":
                    layers.add(words[index + 1])
            self.via_layers[words[0]] = layers
        for item in self._sections(text, "COMPONENTS"):
            words = item.lstrip("- ").split()
            name, master = words[0], words[1]
            status, x, y, orient = None, None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    x = int(words[index + 2]) / self.units
                    y = int(words[index + 3]) / self.units
                    orient = words[index + 5]
            self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
        for item in self._sections(text, "PINS"):
            words = item.lstrip("- ").split()
            pin = {"name": words[0], "net": None, "layer": None, "layers": set(), "x": None, "y": None, "use": "SIGNAL",
                   "direction": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                    if pin["layer"] is None:
                        pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                    pin["x"] = int(words[index + 2]) / self.units
                    pin["y"] = int(words[index + 3]) / self.units
            self.pins[pin["name"]] = pin
        for item in self._sections(text, "BLOCKAGES"):
            words = item.lstrip("- ").split()
            layer = words[1] if words[0] == "LAYER" else None
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))] \
                if "RECT" in words else []
            for index in range(0, len(numbers) - 3, 4):
                box = tuple(value / self.units for value in numbers[index:index + 4])
                self.blockages.append((layer, box))
        for item in self._sections(text, "SPECIALNETS"):
            self._routes(item, self.special_shapes, special=True)
        for item in self._sections(text, "NETS"):
            head = item.split("+", 1)[0]
            words = head.lstrip("- ").split()
            name = words[0]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = members
            for inst, pin in members:
                self.inst_nets[(inst, pin)] = name
            if "ROUTED" in item:
                self._routes(item, self.wire_shapes, special=False)

    def _routes(self, item, shapes, special):
        body = item.split("ROUTED", 1)
        if len(body) < 2:
            return
        for segment in re.split(r"\bNEW\b", body[1]):
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            width = int(words[1]) / self.units if special and len(words) > 1 and words[1].isdigit() else 0.032
            points = []
            last = [None, None]
            index = 0
            via = None
            while index < len(words):
                # A patch is a rectangle given as offsets from the point before it.
                if words[index] == "RECT" and index + 6 < len(words) and words[index + 1] == "(" and points:
                    dx1, dy1, dx2, dy2 = (int(value) / self.units for value in words[index + 2:index + 6])
                    x, y = points[-1]
                    shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                    index += 7
                    continue
                if words[index] == "(":
                    coords = []
                    index += 1
                    while words[index] != ")":
                        coords.append(words[index])
                        index += 1
                    x = last[0] if coords[0] == "*" else int(coords[0]) / self.units
                    y = last[1] if coords[1] == "*" else int(coords[1]) / self.units
                    last = [x, y]
                    points.append((x, y))
                elif points and words[index] not in (")", "+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING",
                                                     "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "FILLWIRE"):
                    if not words[index].lstrip("-").isdigit() and index > 1:
                        via = words[index]
                index += 1
            if len(points) >= 2:
                (x1, y1), (x2, y2) = points[0], points[1]
                half = width / 2
                shapes.append((layer, (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                                       max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))))
            if via and points:
                self.vias.append((via, points[-1]))


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def overlaps(a, b, margin_x=0.0, margin_y=0.0):
    return a[0] < b[2] + margin_x and b[0] < a[2] + margin_x and a[1] < b[3] + margin_y and b[1] < a[3] + margin_y


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_settings(report, level, setup_path):
    expected = LEVELS[level]
    if not os.path.exists(setup_path):
        report.result("settings", False, "no %s" % setup_path)
        return
    with open(setup_path) as handle:
        text = handle.read()
    for key in ("signal_layers", "supply_pin_layer"):
        match = re.search(r"^set %s (\S+)" % key, text, re.M)
        found = match.group(1) if match else None
        report.result("settings:%s" % key, found == expected[key], "%s, plan %s" % (found, expected[key]))


def check_utilization(report, design, sizes, level):
    die = design.die
    area = 0.0
    missing = set()
    for component in design.components.values():
        # Fill is not counted: the figure is cells, taps and macros over the core.
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        area += width * height
    core = (die[2] - die[0]) * (die[3] - die[1])
    utilization = 100.0 * area / core
    if missing:
        report.result("utilization", False, "no size for %s" % ", ".join(sorted(missing)[:5]))
        return
    limit = LEVELS[level].get("min_utilization_pct")
    if limit is None:
        report.result("utilization", True, "%.2f%% (no floor at this level)" % utilization)
    else:
        report.result("utilization", utilization >= limit, "%.2f%%, at least %.1f%%" % (utilization, limit))


def check_placed(report, design):
    unplaced = [name for name, component in design.components.items() if component["status"] is None]
    report.result("placed", not unplaced, "%d unplaced%s" % (len(unplaced), (", such as " + unplaced[0]) if unplaced else ""))


def macros(design, sizes):
    found = []
    for name, component in design.components.items():
        if component["master"].startswith("fakeram") or component["master"] == SLICE_MASTER:
            found.append((name, component, box_of(component, sizes)))
    return found


def check_keepouts(report, design, sizes):
    blocks = macros(design, sizes)
    bad = []
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith("fakeram") or master == SLICE_MASTER or component["x"] is None:
            continue
        if master not in sizes:
            continue
        box = box_of(component, sizes)
        for block_name, _, block_box in blocks:
            if overlaps(box, block_box, HALO_X_UM - 1e-3, HALO_Y_UM - 1e-3):
                bad.append("%s at %s" % (name, block_name))
                break
    report.result("keepouts", not bad, "%d cells inside a macro halo%s" % (len(bad), (", such as " + bad[0]) if bad else ""))
    pairs = []
    for index, (name_a, _, box_a) in enumerate(blocks):
        for name_b, _, box_b in blocks[index + 1:]:
            if overlaps(box_a, box_b, -1e-3, -1e-3):
                pairs.append("%s and %s" % (name_a, name_b))
    report.result("macro overlap", not pairs, "%d overlapping pairs%s" % (len(pairs), (", such as " + pairs[0]) if pairs else ""))


def pin_edge(pin, die):
    if pin["x"] is None:
        return None
    if abs(pin["y"] - die[3]) < EDGE_UM:
        return "north"
    if abs(pin["y"] - die[1]) < EDGE_UM:
        return "south"
    if abs(pin["x"] - die[0]) < EDGE_UM:
        return "west"
    if abs(pin["x"] - die[2]) < EDGE_UM:
        return "east"
    return "inside"


def expected_edge(level, name):
    if level == "epi_slice":
        return "north" if name.startswith("north_psum") else "south"
    # The repair stage moves these scan inputs to the west edge beside slice 0's pins,
    # where their paths into slice 0 meet the function mode's budget.
    if name in ("scan_in[0]", "scan_in[2]"):
        return "west"
    for prefix, edge in (("north_", "north"), ("west_", "west"), ("south_", "south"), ("reg_", "east"),
                         ("scan_", "south"), ("clk", "south"), ("rst_n", "south")):
        if name.startswith(prefix):
            return edge
    return None


def check_pins(report, design, level):
    die = design.die
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = expected_edge(level, name)
        got = pin_edge(pin, die)
        if want is not None and got != want:
            wrong.append("%s on %s, plan %s" % (name, got, want))
    report.result("pin sides", not wrong, "%d pins off their edge%s" % (len(wrong), ("; " + wrong[0]) if wrong else ""))
    if level != "epi_slice":
        return
    lane_width = (die[2] - die[0]) / 4
    stray = []
    for name, pin in design.pins.items():
        match = re.match(r"north_psum_data\[(\d+)\]", name)
        if match and pin["x"] is not None:
            lane = int(match.group(1)) // 32
            if not lane * lane_width <= pin["x"] <= (lane + 1) * lane_width:
                stray.append(name)
    report.result("partial sum pins", not stray, "%d outside their lane%s" % (len(stray), (", such as " + stray[0]) if stray else ""))


def check_slice_macros(report, design, sizes):
    die = design.die
    blocks = [item for item in macros(design, sizes) if item[1]["master"].startswith("fakeram")]
    if len(blocks) != 12:
        report.result("macro count", False, "%d SRAMs, plan 12" % len(blocks))
        return
    report.result("macro count", True, "12 SRAMs")
    facing = []
    for name, component, box in blocks:
        # The pins are on the macro's own left edge: west for R0 and MX, east for MY and R180.
        pins_west = component["orient"] in ("N", "FS")
        pin_x = box[0] if pins_west else box[2]
        free = pin_x - die[0] if pins_west else die[2] - pin_x
        for other_name, _, other in blocks:
            if other_name == name or other[1] >= box[3] - 1e-3 or other[3] <= box[1] + 1e-3:
                continue
            if pins_west and other[2] <= pin_x + 1e-3:
                free = min(free, pin_x - other[2])
            if not pins_west and other[0] >= pin_x - 1e-3:
                free = min(free, other[0] - pin_x)
        if free < 14.0:
            facing.append("%s (%.1f um free)" % (name, free))
    report.result("macro orientation", not facing, "%d SRAMs whose pins do not face the lane logic%s"
                  % (len(facing), ("; " + facing[0]) if facing else ""))
    columns = {}
    for name, component, box in blocks:
        back = box[2] if component["orient"] in ("N", "FS") else box[0]
        columns.setdefault((round(back, 1), component["orient"]), []).append((box[3], component["master"], name, box))
    order = []
    flush = []
    for (back, _), stack in sorted(columns.items()):
        stack.sort(reverse=True)
        masters = [item[1] for item in stack]
        if masters != ["fakeram7_256x32", "fakeram_256x128", "fakeram_256x128"]:
            order.append("column at %.1f: %s" % (back, " ".join(masters)))
        if die[3] - stack[0][0] > 0.27:
            flush.append("column at %.1f ends %.2f um below the north edge" % (back, die[3] - stack[0][0]))
        for upper, lower in zip(stack, stack[1:]):
            # A stack gap of up to one micron keeps the lowest pins clear of the SRAM below.
            if upper[3][1] - lower[3][3] > 1.0:
                flush.append("gap under %s" % upper[2])
    report.result("macro columns", len(columns) == 4 and not order,
                  "%d columns%s" % (len(columns), ("; " + order[0]) if order else ""))
    report.result("macro flush", not flush, "; ".join(flush[:2]) if flush else "columns flush with the north edge, SRAMs at most 1 um apart")


def check_top_slices(report, design, sizes):
    die = design.die
    slices = sorted((box[0], name, box) for name, component, box in macros(design, sizes)
                    if component["master"] == SLICE_MASTER)
    if len(slices) != 4:
        report.result("slices", False, "%d slices, plan 4" % len(slices))
        return
    gaps = [slices[index + 1][0] - slices[index][2][2] for index in range(3)]
    limit = LEVELS["epi_top"]["max_channel_um"]
    report.result("channels", all(0.0 <= gap <= limit + 1e-6 for gap in gaps),
                  "gaps %s um, at most %.1f" % (", ".join("%.3f" % gap for gap in gaps), limit))
    strip = [die[3] - box[3] for _, _, box in slices]
    report.result("north strip", all(0.0 < value <= 6.0 for value in strip) and max(strip) - min(strip) < 1e-3,
                  "%.2f um between the slices and the north edge" % min(strip))


def check_aspect(report, design):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = LEVELS["epi_top"]["aspect"]
    aspect = width / height
    report.result("aspect", low - 1e-6 <= aspect <= high + 1e-6, "%.3f x %.3f um, %.3f:1 (%.0f um2), plan %.1f to %.1f"
                  % (width, height, aspect, width * height, low, high))


def statistics_index(name):
    match = re.search(r"g_stats\\?\[(\d+)", name) or re.search(r"g_sram\\?\[(\d+)", name)
    return int(match.group(1)) if match else None


def check_statistics_macros(report, design, sizes):
    slices = sorted((box[0], box) for _, component, box in macros(design, sizes) if component["master"] == SLICE_MASTER)
    blocks = [item for item in macros(design, sizes) if item[1]["master"].startswith("fakeram")]
    statistics = [item for item in blocks if item[1]["master"] == STATISTICS_MASTER]
    die = design.die
    wrong = []
    for name, component, box in sorted(statistics):
        index = statistics_index(name)
        if index is None or not 0 <= index < len(slices):
            wrong.append("%s has no slice index" % name)
            continue
        slice_box = slices[index][1]
        if component["orient"] not in ("N", "S", "FN", "FS"):
            wrong.append("%s lies on its side (%s)" % (name, component["orient"]))
            continue
        if not (slice_box[0] - 1e-3 <= box[0] and box[2] <= slice_box[2] + 1e-3 and box[3] <= slice_box[1] + 1e-3):
            wrong.append("%s is not under slice %d" % (name, index))
            continue
        # The pins are on the macro's own left edge: west for N and FS, east for FN and S.
        pins_west = component["orient"] in ("N", "FS")
        pin_x = box[0] if pins_west else box[2]
        free = pin_x - die[0] if pins_west else die[2] - pin_x
        for other_name, _, other in blocks:
            if other_name == name or other[1] >= box[3] - 1e-3 or other[3] <= box[1] + 1e-3:
                continue
            if pins_west and other[2] <= pin_x + 1e-3:
                free = min(free, pin_x - other[2])
            if not pins_west and other[0] >= pin_x - 1e-3:
                free = min(free, other[0] - pin_x)
        # The logic beside the SRAM is the placed cells on its signal nets; the clock net
        # and other wide nets are left out, since their cells lie anywhere.
        xs = []
        for (inst, pin), net in design.inst_nets.items():
            if inst != name or pin in ("VDD", "VSS") or len(design.nets.get(net, [])) > 8:
                continue
            for member, _ in design.nets.get(net, []):
                other = design.components.get(member)
                if member != name and other and other["x"] is not None and other["master"] in sizes \
                        and not other["master"].startswith("fakeram") and other["master"] != SLICE_MASTER:
                    xs.append(other["x"])
        if not xs:
            wrong.append("%s meets no placed cell" % name)
            continue
        center = sum(xs) / len(xs)
        toward = center < (box[0] + box[2]) / 2 if pins_west else center > (box[0] + box[2]) / 2
        if free < 14.0 or not toward:
            wrong.append("%s pins face %s with %.1f um free, its logic lies %s" % (
                name, "west" if pins_west else "east", free,
                "west" if center < (box[0] + box[2]) / 2 else "east"))
    if len(statistics) != 4 or len(slices) != 4:
        wrong.insert(0, "%d statistics SRAMs and %d slices, plan 4 each" % (len(statistics), len(slices)))
    detail = "; ".join(wrong[:2]) if wrong else "4 SRAMs, each upright under its own slice with its pins toward its logic"
    report.result("statistics SRAMs", not wrong, detail)


def check_strap_alignment(report, design, sizes, lefs):
    straps = read_lef_supply_straps(lefs, SLICE_MASTER, "M6")
    width = max((box[2] - box[0] for _, box in straps), default=0.0)
    straps = [(net, box) for net, box in straps if box[2] - box[0] >= width - 1e-3]
    if not straps:
        report.result("M8 over slice pins", False, "no M6 supply straps in the slice LEF")
        return
    upper = [box for layer, box in design.special_shapes if layer == "M8"]
    missing = 0
    total = 0
    for name, component, box in macros(design, sizes):
        if component["master"] != SLICE_MASTER:
            continue
        for _, strap in straps:
            total += 1
            y1 = component["y"] + strap[1]
            y2 = component["y"] + strap[3]
            center = (box[0] + box[2]) / 2
            if not any(abs(shape[1] - y1) < 2e-3 and abs(shape[3] - y2) < 2e-3 and shape[0] <= center <= shape[2]
                       for shape in upper):
                missing += 1
    report.result("M8 over slice pins", missing == 0 and total > 0,
                  "%d of %d slice M6 pin straps without an M8 strap above" % (missing, total))


def check_layers(report, design, level):
    top = LEVELS[level]["signal_layers"].split("-")[1]
    supply = LEVELS[level]["supply_pin_layer"]
    limit = LAYER_ORDER.index(top)
    high = sorted({layer for layer, _ in design.wire_shapes if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit})
    pins = sorted({pin["layer"] for pin in design.pins.values()
                   if pin["use"] == "SIGNAL" and pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > limit})
    report.result("signal layers", not high and not pins, "signals up to %s%s" % (top, (", found " + " ".join(high + pins)) if high or pins else ""))
    # Supply pins follow the grid wherever it meets the die edge; they are fed on their highest layer.
    supply_pins = set()
    for pin in design.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins |= {layer for layer in pin["layers"] if layer in LAYER_ORDER}
    highest = max(supply_pins, key=LAYER_ORDER.index) if supply_pins else None
    special = {layer for layer, _ in design.special_shapes}
    ok = supply in special and highest == supply
    report.result("supply pin layer", ok, "grid on %s, supply pins up to %s, plan %s"
                  % (" ".join(sorted(special)), highest or "-", supply))


def check_reserved_tracks(report, design):
    phase = LEVELS["epi_top"]["reserved_track_phase"]
    grid = design.tracks.get(("M7", "X"))
    if grid is None:
        report.result("reserved M7 tracks", False, "no M7 tracks in the DEF")
        return
    start, count, step = grid
    reserved = [(start + step * index) / design.units for index in range(count) if index % 3 == phase]
    half = 0.016
    blocked = [box for layer, box in design.blockages if layer == "M7"]
    covered = 0
    height = design.die[3] - design.die[1]
    for x in reserved:
        if any(box[0] <= x - half + 1e-3 and box[2] >= x + half - 1e-3 and box[3] - box[1] >= height - 1e-3 for box in blocked):
            covered += 1
    report.result("reserved M7 blockages", covered == len(reserved), "%d of %d reserved tracks blocked" % (covered, len(reserved)))
    metal = []
    for layer, box in design.special_shapes + design.wire_shapes:
        if layer != "M7":
            continue
        for x in reserved:
            if box[0] < x + half and x - half < box[2]:
                metal.append((x, box))
                break
    for via, (x, _) in design.vias:
        # Vias of the technology LEF are named by their two metals (VIA67 joins M6 and M7).
        named = re.fullmatch(r"VIA(\d)(\d)", via)
        layers = design.via_layers.get(via, {"M" + named.group(1), "M" + named.group(2)} if named else {"M7"})
        if "M7" in layers:
            for track in reserved:
                if abs(track - x) < step / design.units / 2:
                    metal.append((track, via))
                    break
    for pin in design.pins.values():
        if pin["layer"] == "M7" and pin["x"] is not None:
            for x in reserved:
                if abs(pin["x"] - x) < half * 2:
                    metal.append((x, pin["name"]))
    report.result("reserved M7 tracks", not metal, "%d shapes on reserved tracks%s"
                  % (len(metal), (", first at x = %.3f" % metal[0][0]) if metal else ""))


def is_scan_flop(master):
    return master.startswith("SDFH")


def check_chains(report, design, level):
    flops = {name for name, component in design.components.items() if is_scan_flop(component["master"])}
    if not flops:
        report.result("scan chains", False, "no scan flops")
        return
    leftover = [name for name, component in design.components.items()
                if re.match(r"(DFF|DHL|DLL)", component["master"])]
    report.result("scan flops", not leftover, "%d scan flops, %d flops without scan" % (len(flops), len(leftover)))
    sink_of = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if pin == "SI" and inst in flops:
                sink_of.setdefault(net, []).append(inst)

    # Repairs may put buffers or inverters between one flop and the next.
    def next_flops(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found.extend(sink_of.get(current, []))
            for inst, pin in design.nets.get(current, []):
                master = design.components.get(inst, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    output = design.inst_nets.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found, seen

    # At the top a core chain enters the first slice straight from its port, runs through
    # the slices in their order, and ends in the top's own flops after the last slice.
    slices = sorted((int(re.search(r"(\d+)[^0-9]*$", name).group(1)), name)
                    for name, component in design.components.items() if component["master"] == SLICE_MASTER)
    slices = [name for _, name in slices]
    visited = set()
    problems = []
    lengths = []
    for chain in range(LEVELS[level]["chains"]):
        head = design.pins.get("scan_in[%d]" % chain)
        if head is None:
            problems.append("no port scan_in[%d]" % chain)
            continue
        net = head["net"]
        through_slices = level == "epi_top" and chain < 8
        if through_slices:
            links = [net] + [design.inst_nets.get((name, "scan_out[%d]" % chain)) for name in slices[:-1]]
            for name, link in zip(slices, links):
                found, nets = next_flops(link)
                if found or (name, "scan_in[%d]" % chain) not in [member for seen in nets for member in design.nets.get(seen, [])]:
                    problems.append("chain %d does not reach %s scan_in[%d] straight" % (chain, name, chain))
            net = design.inst_nets.get((slices[-1], "scan_out[%d]" % chain)) if slices else None
        length = 0
        last = None
        while net is not None:
            found, nets = next_flops(net)
            sinks = [inst for inst in found if inst not in visited]
            if len(sinks) != 1:
                break
            inst = sinks[0]
            visited.add(inst)
            length += 1
            last = inst
            net = design.inst_nets.get((inst, "QN"))
        members = [member for seen_net in next_flops(net)[1] for member in design.nets.get(seen_net, [])] if net else []
        if ("PIN", "scan_out[%d]" % chain) not in members:
            problems.append("chain %d stops after %d flops" % (chain, length))
        if last and re.search(r"sync.*stage1", last):
            problems.append("chain %d ends on %s" % (chain, last))
        lengths.append(length)
    missing = len(flops - visited)
    if missing:
        problems.append("%d scan flops on no chain" % missing)
    report.result("scan chains", not problems, "lengths %s%s" % (" ".join(str(value) for value in lengths),
                                                              ("; " + "; ".join(problems[:3])) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level and its flow settings against the floorplan.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the slice abstract")
    parser.add_argument("--setup", help="the level's setup.tcl, default flow/LEVEL/setup.tcl")
    args = parser.parse_args()

    report = Report()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    check_settings(report, args.level, args.setup or os.path.join(root, "flow", args.level, "setup.tcl"))
    if not os.path.exists(args.def_file):
        report.result("def", False, "no %s" % args.def_file)
        return 1
    design = Def(args.def_file)
    if design.die is None:
        report.result("def", False, "no DIEAREA in %s" % args.def_file)
        return 1
    sizes = read_lef_sizes([path for path in default_lefs() if os.path.exists(path)] + args.lef)
    if os.path.exists(tech_lef()):
        for name, layers in read_lef_vias(tech_lef()).items():
            design.via_layers.setdefault(name, layers)

    check_placed(report, design)
    check_utilization(report, design, sizes, args.level)
    check_keepouts(report, design, sizes)
    check_pins(report, design, args.level)
    check_layers(report, design, args.level)
    if args.level == "epi_slice":
        check_slice_macros(report, design, sizes)
    else:
        check_top_slices(report, design, sizes)
        check_aspect(report, design)
        check_statistics_macros(report, design, sizes)
        check_strap_alignment(report, design, sizes, args.lef)
        check_reserved_tracks(report, design)
    check_chains(report, design, args.level)
    print("%d failed" % report.failed)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
