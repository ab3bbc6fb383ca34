#!/usr/bin/env python3
"""Compare the pins of a level's hand-off views with the ports of its netlist."""
import argparse
import os
import re
import sys

SUPPLIES = {"VDD": "power", "VSS": "ground"}
CHECK_ROLES = {"setup", "hold", "recovery", "removal"}
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}

# Netgen's banner, its start-up warnings and the case warning after a SPICE file. Every
# other line of a netgen load fails, but for placeholders and unconnected cell pins.
NETGEN_NOTES = ("Netgen ", "Warning: netgen command ", "Warning:  A case-insensitive file has been read")


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print("%-4s %-28s %s" % ("ok" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def names(items, count=6):
    items = sorted(items)
    text = " ".join(items[:count])
    return text + (" and %d more" % (len(items) - count) if len(items) > count else "")


def compare(report, name, ports, found, what):
    missing = set(ports) - set(found)
    extra = set(found) - set(ports)
    wrong = sorted(port for port in set(ports) & set(found) if found[port] is not None and found[port] != ports[port])
    problems = []
    if missing:
        problems.append("%d ports without a pin (%s)" % (len(missing), names(missing)))
    if extra:
        problems.append("%d pins that are no port (%s)" % (len(extra), names(extra)))
    if wrong:
        problems.append("%d with another direction (%s)" % (len(wrong), names(wrong)))
    report.result(name, not problems, "; ".join(problems) if problems else "%d %s, as the netlist's ports" % (len(found), what))


# NETLIST
def read_netlist(path, module):
    """Ports of a module as bits, with their direction, and the declarations in order."""
    text = open(path).read()
    match = re.search(r"^\s*module\s+%s\s*\((.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise ValueError("no module %s in %s" % (module, path))
    ports = {}
    declarations = []
    for found in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;", match.group(1), re.M):
        direction, msb, lsb, name = found.groups()
        declarations.append((direction, msb, lsb, name))
        if msb is None:
            ports[name] = direction
            continue
        low, high = sorted((int(msb), int(lsb)))
        for bit in range(low, high + 1):
            ports["%s[%d]" % (name, bit)] = direction
    return ports, declarations


def write_wrapper(path, level, declarations):
    lines = ["module %s_handoff (%s);" % (level, ", ".join(name for _, _, _, name in declarations))]
    for direction, msb, lsb, name in declarations:
        lines.append("  %s %s%s;" % (direction, "" if msb is None else "[%s:%s] " % (msb, lsb), name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for _, _, _, name in declarations)
    lines.append("  %s u_block (\n    %s);" % (level, connections))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ABSTRACT
def read_lef(path, macro):
    text = open(path).read()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        raise ValueError("no MACRO %s in %s" % (macro, path))
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        shapes = len(re.findall(r"\bRECT\b|\bPOLYGON\b", pin.group(2)))
        pins[pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).lower() if use else "signal",
            "shapes": shapes,
        }
    obstructions = {}
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins,
            "obstructions": obstructions}


# TIMING VIEW
def read_liberty(path, cell):
    text = open(path).read()
    start = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text, re.M)
    if not start:
        raise ValueError("no cell %s in %s" % (cell, path))
    body = text[start.end():]
    pins = {}
    for found in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", body, re.M):
        pins[found.group(1)] = found.group(2)
    supplies = set(re.findall(r"^\s*pg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", body, re.M))
    return pins, supplies


def clock_to_output(path):
    """Mean of the clock-to-output delays in a timing view's tables, or None without such arcs."""
    values = []
    for block in open(path).read().split("timing()")[1:]:
        if not re.search(r"timing_type\s*:\s*\"?rising_edge", block):
            continue
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", block, re.S):
            found = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S)
            if found:
                values.extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", found.group(1)))
    return sum(values) / len(values) if values else None


# LAYOUT
def read_gds(path, top):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(top)
    if cell is None:
        raise ValueError("no cell %s in %s (top cells %s)" % (top, path, " ".join(tops)))
    labels = set()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text.string)
    box = cell.bbox().to_dtype(layout.dbu)
    children = {layout.cell(index).name: layout.cell(index).child_cells() for index in cell.each_child_cell()}
    return {"tops": tops, "labels": labels, "box": (box.left, box.bottom, box.right, box.top), "children": children}


# READ-BACK REPORTS
def read_router_report(path):
    size, pins, connected = None, {}, set()
    for line in open(path):
        words = line.split()
        if words[:1] == ["size"]:
            size = (float(words[1]), float(words[2]))
        elif words[:1] == ["pin"]:
            pins[words[1]] = (words[2], words[3])
        elif words[:1] == ["connected"]:
            connected.add(words[1])
    return size, pins, connected


def read_netgen_log(path, level):
    """What netgen listed of the level, its placeholder cells, and any message not known to be harmless."""
    found = {"pins": [], "count": None, "instances": None, "nets": None, "placeholders": [], "messages": [],
             "open": 0, "unused": 0}
    state = "load"
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        placeholder = re.fullmatch(r"Creating placeholder cell definition for module (\S+)\.", line)
        total = re.fullmatch(r"Cell (\S+) contains (\d+) ports\.", line)
        instances = re.fullmatch(r"Circuit (\S+) contains (\d+) device instances\.", line)
        nets = re.fullmatch(r"Circuit contains (\d+) nets(?:, and \d+ disconnected pins)?\.", line)
        if line in ("pins of %s" % level, "instances of %s" % level, "end of %s" % level):
            state = line.split()[0]
        elif placeholder:
            found["placeholders"].append(placeholder.group(1))
        elif line.startswith("Note:  Implicit pin "):
            found["open"] += 1
        elif re.fullmatch(r"Cell %s \(\d+\) disconnected node: \S+" % re.escape(level), line):
            found["unused"] += 1
        elif state == "load" and line.startswith(NETGEN_NOTES):
            continue
        elif state == "pins" and total and total.group(1) == level:
            found["count"] = int(total.group(2))
        elif state == "pins" and " " not in line:
            found["pins"].append(line)
        elif state == "instances" and instances and instances.group(1) == level:
            found["instances"] = int(instances.group(2))
        elif state == "instances" and nets:
            found["nets"] = int(nets.group(1))
        elif state == "instances" and re.match(r"Circuit: |Class: ", line):
            continue
        else:
            found["messages"].append(line)
    found["complete"] = state == "end"
    return found


def count_instances(path, module):
    text = open(path).read()
    match = re.search(r"^\s*module\s+%s\s*\((.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise ValueError("no module %s in %s" % (module, path))
    keywords = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", match.group(1), re.M)
    return sum(1 for cell in found if cell not in keywords)


def read_timer_report(path):
    pins = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["pin"] and len(words) >= 4 and words[3] == "connected":
            pins[words[1]] = words[2]
    return pins


def read_timer_arcs(path):
    """Clock pins, the clocks that each pin is checked against, and the path ends at each input."""
    clocks, checks, ends = set(), {}, {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["clock"] and len(words) == 2:
            clocks.add(words[1])
        elif words[:1] == ["arc"] and len(words) == 4 and words[3] in CHECK_ROLES:
            checks.setdefault(words[2], set()).add(words[1])
        elif words[:1] == ["end"] and len(words) == 4:
            ends.setdefault(words[1], []).append((words[2], float(words[3])))
    return clocks, checks, ends


# INTEGRATION CONSTRAINTS
def read_integration(path):
    """Each statement of a constraint file as its command and the objects it names."""
    statements = []
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        # A bus bit's brackets are escaped in Tcl, which the search for commands must skip.
        line = line.replace("\\[", "\x01").replace("\\]", "\x02")
        objects = []
        for found in re.finditer(r"\[\s*(get_\w+)\s+([^\]]*)\]", line):
            for word in re.sub(r'[{}"]', " ", found.group(2)).split():
                if not word.startswith("-"):
                    objects.append((found.group(1), word.replace("\x01", "[").replace("\x02", "]")))
        statements.append((line.split()[0], objects))
    return statements


def pins_matching(pattern, pins):
    """Pins that a name matches, where only * is a wildcard and brackets are bus bits."""
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
    return {pin for pin in pins if expression.match(pin)}


def check_integration(report, level, path, view_pins, timers):
    prefix = "$%s_instance/" % level
    statements = read_integration(path)
    named, bounded, foreign = set(), set(), []
    for command, objects in statements:
        for kind, name in objects:
            found = pins_matching(name[len(prefix):], view_pins) if kind == "get_pins" and name.startswith(prefix) else set()
            if not found:
                foreign.append("%s %s" % (kind, name))
            named |= found
            if command in ("set_max_delay", "set_min_delay"):
                bounded |= found
    if not view_pins:
        foreign.append("no timing view to hold the names against")
    report.result("integration constraints", bool(named) and not foreign,
                  ("names what is no pin of the view: %s" % names(foreign)) if foreign else
                  "%d statements naming %d pins of the view (%s)" % (len(statements), len(named), names(named)))

    if not timers:
        report.result("integration crossings", False, "needs the timer's read-back of the views")
    for timer in timers:
        clocks, checks, ends = read_timer_arcs(timer)
        crossing = {pin for pin, related in checks.items() if len(related & clocks) > 1}
        missing = crossing - named
        report.result("integration crossings", not missing,
                      ("%s: %d pins checked against several clocks and not named (%s)"
                       % (os.path.basename(timer), len(missing), names(missing)))
                      if missing else "%s: %d pins checked against several of %s, all named"
                      % (os.path.basename(timer), len(crossing), " ".join(sorted(clocks))))
        problems = []
        if not ends:
            problems.append("the timer read no integration constraints")
        if not bounded:
            problems.append("no delay bound in the constraints")
        for pin in sorted(bounded):
            kinds = ends.get(pin, [])
            if not any(kind == "path_delay" for kind, _ in kinds):
                problems.append("%s ends on %s" % (pin, " ".join(kind for kind, _ in kinds) or "no path"))
            elif min(slack for kind, slack in kinds if kind == "path_delay") < 0:
                problems.append("%s misses its bound" % pin)
        report.result("timer: integration", not problems, "; ".join(problems) if problems else
                      "%s: a path delay ends at %s" % (os.path.basename(timer), ", ".join(
                          "%s with %.1f ps left" % (pin, min(slack for kind, slack in ends[pin] if kind == "path_delay"))
                          for pin in sorted(bounded))))


# RESERVED M7 TRACKS
def reserved_tracks(def_path, phase):
    """The die and the reserved M7 track positions, from the header of a DEF."""
    units, die, grid = 1000.0, None, None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in values[:4])
            elif re.match(r"TRACKS X .* LAYER M7\b", line):
                words = line.split()
                grid = (int(words[2]), int(words[4]), int(words[6]))
            elif line.startswith(("COMPONENTS", "PINS")):
                break
    if die is None or grid is None:
        raise ValueError("no DIEAREA or M7 tracks in %s" % def_path)
    start, count, step = grid
    tracks = [(start + step * index) / units for index in range(count)]
    reserved = [x for index, x in enumerate(tracks) if index % 3 == phase]
    used = [x for index, x in enumerate(tracks) if index % 3 != phase]
    return die, reserved, used


def check_reserved(report, lef, def_path, phase, width, spacing, shapes=None):
    die, reserved, used = reserved_tracks(def_path, phase)
    height = die[3] - die[1]
    rects = lef["obstructions"].get("M7", [])
    half = width / 2
    reach = half + spacing
    tolerance = 1e-4

    def blocked(low, high):
        return [box for box in rects if box[0] < high - tolerance and low + tolerance < box[2]]

    closed = [x for x in reserved if blocked(x - reach, x + reach)]
    report.result("reserved M7 tracks open", bool(reserved) and not closed,
                  "%d of %d reserved tracks free of obstruction by %.3f um either side%s"
                  % (len(reserved) - len(closed), len(reserved), reach,
                     (", first closed at x = %.3f" % closed[0]) if closed else ""))

    def covered(x):
        return any(box[0] <= x - half + tolerance and box[2] >= x + half - tolerance
                   and box[1] <= die[1] + tolerance and box[3] >= die[3] - tolerance for box in rects)

    bare = [x for x in used if not covered(x)]
    report.result("used M7 tracks obstructed", bool(rects) and not bare,
                  "%d of %d other M7 tracks obstructed over the height %.3f um%s"
                  % (len(used) - len(bare), len(used), height, (", first bare at x = %.3f" % bare[0]) if bare else ""))

    if shapes is not None:
        inside = []
        for box in shapes:
            for x in reserved:
                if box[0] < x + reach - tolerance and x - reach + tolerance < box[2]:
                    inside.append((x, box))
                    break
        report.result("block M7 under obstruction", not inside,
                      "%d of the block's %d M7 shapes reach into an opened strip%s"
                      % (len(inside), len(shapes), (", first at x = %.3f" % inside[0][0]) if inside else ""))


def floorplan_levels():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import check_floorplan

    return check_floorplan.LEVELS


def def_m7_shapes(def_path, width):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import check_floorplan

    design = check_floorplan.Def(def_path)
    shapes = [box for layer, box in design.special_shapes + design.wire_shapes if layer == "M7"]
    for via, (x, y) in design.vias:
        named = re.fullmatch(r"VIA(\d)(\d)", via)
        layers = design.via_layers.get(via, {"M" + named.group(1), "M" + named.group(2)} if named else set())
        if "M7" in layers:
            shapes.append((x - width / 2, y, x + width / 2, y))
    return shapes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist for timing")
    parser.add_argument("--write-wrapper", help="write a one-instance netlist of the level and stop")
    parser.add_argument("--lvs-netlist")
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--gds")
    parser.add_argument("--gds-block", action="append", default=[],
                        help="a hardened block whose own layout, not its abstract, must stand in the GDS")
    parser.add_argument("--netgen", help="output of netgen loading the LVS netlist and listing the level's pins")
    parser.add_argument("--black-box", action="append", default=[],
                        help="a cell that netgen may hold as a placeholder, with no netlist of its own")
    parser.add_argument("--router", help="pins as the router read the abstract with the netlist")
    parser.add_argument("--timer", action="append", default=[], help="pins as the timer read each Liberty view")
    parser.add_argument("--integration-sdc",
                        help="chip-level constraints of the level, naming pins of $<level>_instance only")
    parser.add_argument("--def", dest="def_file", help="the routed DEF, for the reserved M7 tracks")
    parser.add_argument("--reserved-tracks", action="store_true",
                        help="hold the abstract's M7 to the level's reserved tracks, as the floorplan check knows them")
    parser.add_argument("--m7-width", type=float, default=0.032)
    parser.add_argument("--m7-spacing", type=float, default=0.032)
    args = parser.parse_args(argv)

    ports, declarations = read_netlist(args.netlist, args.level)
    if args.write_wrapper:
        write_wrapper(args.write_wrapper, args.level, declarations)
        print("check_handoff: %s, %d ports of %s" % (args.write_wrapper, len(ports), args.level))
        return 0

    report = Report()
    report.result("netlist", bool(ports), "%d ports in %s" % (len(ports), args.netlist))
    views = 0
    supplies = {name: "inout" for name in SUPPLIES}

    if args.lvs_netlist:
        views += 1
        lvs_ports, _ = read_netlist(args.lvs_netlist, args.level)
        compare(report, "LVS netlist ports", dict(ports, **supplies), lvs_ports, "ports with the supplies")

    lef = None
    if args.lef:
        views += 1
        lef = read_lef(args.lef, args.level)
        signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "signal"}
        compare(report, "abstract pins", ports, signals, "signal pins")
        empty = sorted(name for name, pin in lef["pins"].items() if pin["shapes"] == 0)
        report.result("abstract pin shapes", not empty, "%d pins without a shape%s" % (len(empty), (" (%s)" % names(empty)) if empty else ""))
        uses = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] != "signal"}
        report.result("abstract supply pins", uses == SUPPLIES,
                      "supply pins %s" % (" ".join("%s %s" % item for item in sorted(uses.items())) or "none"))
        layers = sorted(lef["obstructions"])
        report.result("abstract obstructions", bool(layers), "obstructions on %s" % (" ".join(layers) or "no layer"))

    for path in args.lib:
        views += 1
        pins, pg_pins = read_liberty(path, args.level)
        name = os.path.basename(path)
        compare(report, "timing view %s" % name, ports, pins, "pins")
        report.result("timing view supplies", pg_pins == set(SUPPLIES), "%s: pg_pins %s" % (name, " ".join(sorted(pg_pins)) or "none"))

    # Each corner's view must come from its own corner: with several corners loaded in one
    # session the fast view takes the slow clock-to-output.
    corners = {}
    for path in args.lib:
        found = re.search(r"_(SS|TT|FF)\.lib$", path)
        if found:
            corners[found.group(1)] = clock_to_output(path)
    if corners:
        ordered = [corners.get(corner) for corner in ("SS", "TT", "FF") if corner in corners]
        ok = None not in ordered and all(slow > fast for slow, fast in zip(ordered, ordered[1:]))
        report.result("timing view corners", ok, "mean clock-to-output %s" % ", ".join(
            "%s %s" % (corner, "none" if value is None else "%.1f" % value) for corner, value in corners.items()))

    if args.gds:
        views += 1
        layout = read_gds(args.gds, args.level)
        labels = {label: None for label in layout["labels"]}
        compare(report, "layout labels", dict(ports, **supplies), labels, "labels with the supplies")
        if lef and lef["size"]:
            width, height = lef["size"]
            box = layout["box"]
            fits = box[0] <= 1e-3 and box[1] <= 1e-3 and box[2] >= width - 1e-3 and box[3] >= height - 1e-3 \
                and max(-box[0], -box[1], box[2] - width, box[3] - height) < 0.1
            report.result("layout extent", fits, "%s %.3f %.3f to %.3f %.3f, abstract %.3f by %.3f"
                          % (args.level, box[0], box[1], box[2], box[3], width, height))

        for block in args.gds_block:
            cells = layout["children"].get(block)
            report.result("layout of %s" % block, bool(cells),
                          "%s placed with %s" % (block, "%d cells of its own" % cells if cells else
                                                  "no layout of its own" if cells == 0 else "no instance"))

    if args.netgen:
        views += 1
        netgen = read_netgen_log(args.netgen, args.level)
        listed = {pin: None for pin in netgen["pins"]}
        problems = []
        if netgen["messages"]:
            problems.append("%d messages, first: %s" % (len(netgen["messages"]), netgen["messages"][0]))
        if not netgen["complete"]:
            problems.append("stopped before the end of %s" % args.level)
        elif netgen["count"] != len(netgen["pins"]) or len(listed) != len(netgen["pins"]):
            problems.append("%d pins listed, %d of them distinct, where netgen counts %s"
                            % (len(netgen["pins"]), len(listed), netgen["count"]))
        if not args.lvs_netlist:
            problems.append("needs --lvs-netlist to count the instances")
        elif netgen["complete"] and netgen["instances"] != count_instances(args.lvs_netlist, args.level):
            problems.append("%s instances read of the LVS netlist's %d"
                            % (netgen["instances"], count_instances(args.lvs_netlist, args.level)))
        report.result("netgen: LVS netlist read", not problems, "; ".join(problems) if problems else
                      "%s instances, %s nets, %d cell pins and %d ports unconnected"
                      % (netgen["instances"], netgen["nets"], netgen["open"], netgen["unused"]))
        unknown = set(netgen["placeholders"]) - set(args.black_box)
        report.result("netgen: black boxes", not unknown,
                      ("%d cells without a netlist (%s)" % (len(unknown), names(unknown))) if unknown else
                      "placeholders for %s" % " ".join(sorted(netgen["placeholders"])) if netgen["placeholders"] else
                      "no placeholders")
        compare(report, "netgen: pins", dict(ports, **supplies), listed, "pins with the supplies")

    if args.router:
        views += 1
        size, pins, connected = read_router_report(args.router)
        compare(report, "router: pins linked", ports, {name: None for name in connected}, "pins linked")
        if lef:
            same = size == lef["size"] and set(pins) == set(lef["pins"])
            report.result("router: abstract read", same, "size %s, %d pins as read, %d in the file" % (size, len(pins), len(lef["pins"])))

    for path in args.timer:
        views += 1
        compare(report, "timer: %s" % os.path.basename(path), ports, read_timer_report(path), "pins linked")

    if args.integration_sdc:
        views += 1
        view_pins = set()
        for path in args.lib:
            view_pins |= set(read_liberty(path, args.level)[0])
        check_integration(report, args.level, args.integration_sdc, view_pins, args.timer)

    if args.reserved_tracks:
        views += 1
        phase = floorplan_levels().get(args.level, {}).get("reserved_track_phase")
        if not (lef and args.def_file) or phase is None:
            report.result("reserved M7 tracks", False, "needs --lef, --def and a reserved track phase for %s" % args.level)
        else:
            shapes = def_m7_shapes(args.def_file, args.m7_width)
            check_reserved(report, lef, args.def_file, phase, args.m7_width, args.m7_spacing, shapes)

    if not views:
        report.result("views", False, "no view given")
    print("%d failed" % report.failed)
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL check_handoff: %s" % error)
        sys.exit(1)
