#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import math
import re
import sys

EPS = 1e-6
FACES = ("north", "south", "west", "east")

# Faces after a turn or mirror, keyed by DEF orientation
ORIENT_FACES = {
    "N": {"north": "north", "south": "south", "west": "west", "east": "east"},
    "S": {"north": "south", "south": "north", "west": "east", "east": "west"},
    "FN": {"north": "north", "south": "south", "west": "east", "east": "west"},
    "FS": {"north": "south", "south": "north", "west": "west", "east": "east"},
}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}

# Stated placement of each macro
MACRO_ROLES = [
    ("bank0", "sky130_sram_2kbyte_1rw1r_32x512_8", r"(^|[./])u_bank0([./]|$)", "FS"),
    ("bank1", "sky130_sram_2kbyte_1rw1r_32x512_8", r"(^|[./])u_bank1([./]|$)", "FS"),
    ("bank2", "sky130_sram_2kbyte_1rw1r_32x512_8", r"(^|[./])u_bank2([./]|$)", "FS"),
    ("bank3", "sky130_sram_2kbyte_1rw1r_32x512_8", r"(^|[./])u_bank3([./]|$)", "N"),
    ("bank4", "sky130_sram_2kbyte_1rw1r_32x512_8", r"(^|[./])u_bank4([./]|$)", "N"),
    ("bank5", "sky130_sram_2kbyte_1rw1r_32x512_8", r"(^|[./])u_bank5([./]|$)", "N"),
    ("walk", "sky130_sram_1kbyte_1rw1r_8x1024_8", r"(^|[./])u_walk([./]|$)", "N"),
]
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_hist"]

# Edge of each port group
PORT_EDGES = [
    (r"^(clk_hist|rst_hist_n|hist_valid|hist_ready|hist_data\[\d+\])$", "north"),
    (r"^(rec_valid|rec_ready|rec_data\[\d+\])$", "east"),
    (r"^irq\[\d+\]$", "south"),
    (r"^(clk_core|rst_core_n|scan_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "west"),
]


class Unreadable(Exception):
    pass


# Readers

def read_make_settings(path):
    values = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text or text.startswith("include "):
                continue
            match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", text)
            if match:
                values[match.group(1)] = match.group(3).strip()
            elif re.match(r"^export\s+[A-Za-z_][A-Za-z0-9_]*$", text):
                continue
            else:
                raise Unreadable("%s:%d: cannot read '%s'" % (path, number, text))
    return values


def read_pending(path):
    rows = {}
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            rows[key] = reason.strip()
    return rows


def number(settings, name, path):
    if name not in settings:
        raise Unreadable("%s sets no %s" % (path, name))
    try:
        return float(settings[name])
    except ValueError:
        raise Unreadable("%s: %s is '%s', not a number" % (path, name, settings[name]))


def tokens_of(path):
    with open(path) as source:
        text = source.read()
    return re.findall(r'"[^"]*"|\S+', text)


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        words = tokens_of(path)
        i = 0
        while i < len(words):
            word = words[i]
            if word == "SITE" and i + 1 < len(words):
                name = words[i + 1]
                end = words.index("END", i)
                while words[end + 1] != name:
                    end = words.index("END", end + 1)
                body = words[i:end]
                if "SIZE" in body:
                    k = body.index("SIZE")
                    sites[name] = (float(body[k + 1]), float(body[k + 3]))
                i = end + 2
            elif word == "MACRO":
                name = words[i + 1]
                macro = {"class": "", "size": None, "pins": {}}
                i += 2
                while not (words[i] == "END" and words[i + 1] == name):
                    if words[i] == "CLASS":
                        j = words.index(";", i)
                        macro["class"] = " ".join(words[i + 1:j])
                        i = j
                    elif words[i] == "SIZE":
                        macro["size"] = (float(words[i + 1]), float(words[i + 3]))
                        i += 4
                    elif words[i] == "PIN":
                        pin_name = words[i + 1]
                        pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                        i += 2
                        while not (words[i] == "END" and words[i + 1] == pin_name):
                            if words[i] == "DIRECTION":
                                pin["direction"] = words[i + 1]
                            elif words[i] == "USE":
                                pin["use"] = words[i + 1]
                            elif words[i] == "RECT":
                                pin["rects"].append(tuple(float(v) for v in words[i + 1:i + 5]))
                            i += 1
                        macro["pins"][pin_name] = pin
                        i += 2
                        continue
                    elif words[i] == "OBS":
                        while words[i] != "END":
                            i += 1
                    i += 1
                if macro["size"] is None:
                    raise Unreadable("%s: macro %s has no SIZE" % (path, name))
                macros[name] = macro
                i += 2
            else:
                i += 1
    return macros, sites


def statements(words, start, section):
    """Yield the '-' statements of a DEF section up to its END."""
    i = start
    while True:
        if i >= len(words):
            raise Unreadable("DEF ends inside %s" % section)
        if words[i] == "END":
            if i + 1 >= len(words) or words[i + 1] != section:
                raise Unreadable("DEF section %s ends with END %s" % (section, words[i + 1:i + 2]))
            return
        if words[i] != "-":
            raise Unreadable("DEF %s: expected '-', found '%s'" % (section, words[i]))
        try:
            j = words.index(";", i)
        except ValueError:
            raise Unreadable("DEF ends inside %s" % section)
        yield words[i + 1:j], j + 1
        i = j + 1


def read_def(path):
    words = tokens_of(path)
    design = {"die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "units": None,
              "blockages": 0}
    i = 0
    skipped = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SPECIALNETS",
               "BLOCKAGES", "FILLS", "STYLES", "SCANCHAINS"}
    simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
              "GCELLGRID", "UNITS", "DIEAREA", "ROW"}
    ended = False
    while i < len(words):
        word = words[i]
        if word == "END" and i + 1 < len(words) and words[i + 1] == "DESIGN":
            ended = True
            break
        if word in simple:
            j = words.index(";", i)
            body = words[i + 1:j]
            if word == "UNITS":
                design["units"] = float(body[-1])
            elif word == "DIEAREA":
                values = [float(v) for v in body if v not in ("(", ")")]
                design["die"] = list(zip(values[0::2], values[1::2]))
            elif word == "ROW":
                x, y = float(body[2]), float(body[3])
                count_x, count_y = int(body[6]), int(body[8])
                step_x = float(body[10])
                design["rows"].append((x, y, x + count_x * step_x, y, step_x))
            i = j + 1
        elif word in skipped:
            end = i + 1
            while not (words[end] == "END" and words[end + 1] == word):
                end += 1
                if end + 1 >= len(words):
                    raise Unreadable("DEF ends inside %s" % word)
            if word == "BLOCKAGES":
                design["blockages"] = int(words[i + 1])
            i = end + 2
        elif word == "COMPONENTS":
            for body, i in statements(words, i + 3, "COMPONENTS"):
                name, master = body[0], body[1]
                place = None
                for k, token in enumerate(body):
                    if token in ("PLACED", "FIXED", "COVER"):
                        place = (float(body[k + 2]), float(body[k + 3]), body[k + 5], token)
                design["components"][name] = (master, place)
            i += 2
        elif word == "PINS":
            for body, i in statements(words, i + 3, "PINS"):
                pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": [], "place": None}
                k = 1
                while k < len(body):
                    token = body[k]
                    if token == "NET":
                        pin["net"] = body[k + 1]
                    elif token == "DIRECTION":
                        pin["direction"] = body[k + 1]
                    elif token == "USE":
                        pin["use"] = body[k + 1]
                    elif token == "LAYER":
                        corners = [float(v) for v in body[k + 2:k + 10] if v not in ("(", ")")]
                        pin["ports"].append([body[k + 1], corners, None])
                    elif token in ("PLACED", "FIXED", "COVER"):
                        location = (float(body[k + 2]), float(body[k + 3]), body[k + 5])
                        if location[2] not in TURNS:
                            raise Unreadable("pin %s has orientation %s" % (body[0], location[2]))
                        pin["place"] = location
                        for port in pin["ports"]:
                            if port[2] is None:
                                port[2] = location
                    k += 1
                design["pins"][body[0]] = pin
            i += 2
        elif word == "NETS":
            for body, i in statements(words, i + 3, "NETS"):
                connections = []
                k = 1
                while k < len(body) and body[k] == "(":
                    connections.append((body[k + 1], body[k + 2]))
                    k += 4
                design["nets"][body[0]] = connections
            i += 2
        else:
            raise Unreadable("DEF: cannot read '%s' at token %d" % (word, i))
    if not ended:
        raise Unreadable("DEF has no END DESIGN")
    if design["die"] is None or design["units"] is None:
        raise Unreadable("DEF has no DIEAREA or UNITS")
    scale = design["units"]
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]
    design["rows"] = [tuple(v / scale for v in row) for row in design["rows"]]
    for name, (master, place) in design["components"].items():
        if place is not None:
            design["components"][name] = (master, (place[0] / scale, place[1] / scale, place[2], place[3]))
    for pin in design["pins"].values():
        for port in pin["ports"]:
            if port[2] is None:
                raise Unreadable("DEF pin shape without a placement")
            corners = port[1]
            port[1] = tuple(v / scale for v in corners)
            port[2] = (port[2][0] / scale, port[2][1] / scale, port[2][2])
    return design


# Geometry

def placed_box(size, place):
    width, height = size
    x, y, orient = place[0], place[1], place[2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


TURNS = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x),
         "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x)}


def port_box(port):
    (x1, y1, x2, y2), (x, y, orient) = port[1], port[2]
    corners = [TURNS[orient](u, v) for u, v in ((x1, y1), (x2, y2))]
    xs = [x + u for u, _ in corners]
    ys = [y + v for _, v in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] < b[3] - EPS and b[1] < a[3] - EPS


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def snap_up(value, grid):
    return math.ceil(value / grid - EPS) * grid


def snap_down(value, grid):
    return math.floor(value / grid + EPS) * grid


class Outline:
    """The same derivation as the flow's outline script."""

    def __init__(self, settings, site, outline):
        self.width = settings["DIE_WIDTH"]
        self.height = settings["DIE_HEIGHT"]
        self.band = settings["BAND_HEIGHT"]
        margin = settings["CORE_MARGIN"]
        site_width, row_height = site
        self.row_height = row_height
        self.notch_x = 2.0 * self.width / 3.0
        self.notch_y = self.height / 3.0
        self.left = snap_up(margin, site_width)
        self.bottom = snap_up(margin, row_height)
        self.right = self.left + snap_down(self.width - margin - self.left, site_width)
        self.top_a = self.bottom + snap_down(self.height - margin - self.bottom, row_height)
        self.core_notch_x = self.left + snap_down(self.notch_x - margin - self.left, site_width)
        self.core_notch_y = self.bottom + snap_up(self.notch_y + margin - self.bottom, row_height)
        self.band_bottom = self.top_a - self.band
        self.outline = outline
        self.die_top = self.height if outline == "a" else self.height - self.band
        self.top = self.top_a if outline == "a" else self.band_bottom

    def core_area(self, top):
        return ((self.right - self.left) * (top - self.bottom)
                - (self.right - self.core_notch_x) * (self.core_notch_y - self.bottom))

    def inside(self, box, top):
        """True if the box lies within the L-shaped core cut at the given top."""
        if box[0] < self.left - EPS or box[2] > self.right + EPS:
            return False
        if box[1] < self.bottom - EPS or box[3] > top + EPS:
            return False
        return not overlaps(box, (self.core_notch_x, self.bottom - 1, self.right + 1, self.core_notch_y))

    def die_polygon(self):
        return [(0, 0), (self.notch_x, 0), (self.notch_x, self.notch_y), (self.width, self.notch_y),
                (self.width, self.die_top), (0, self.die_top)]


# Netlist tracing

class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.macros = macros
        self.net_of = {}
        self.members = design["nets"]
        self.port_net = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(owner, pin)] = net
        self.port_direction = {name: pin["direction"] for name, pin in design["pins"].items()}

        self.signal_pins = {}
        for name, macro in macros.items():
            for direction in ("INPUT", "OUTPUT"):
                self.signal_pins[(name, direction)] = [
                    pin_name for pin_name, pin in macro["pins"].items()
                    if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK")]

    def master(self, component):
        return self.macros[self.components[component][0]]

    def pins_of(self, component, direction):
        return self.signal_pins[(self.components[component][0], direction)]

    def one_to_one(self, component):
        return len(self.pins_of(component, "INPUT")) == 1 and len(self.pins_of(component, "OUTPUT")) == 1

    def is_inverter(self, component):
        return self.one_to_one(component) and "inv" in self.components[component][0]

    def driver(self, net):
        """Driving port name or (component, pin) of a net."""
        for owner, pin in self.members.get(net, []):
            if owner == "PIN":
                if self.port_direction.get(pin) == "INPUT":
                    return ("PIN", pin)
            elif pin in self.pins_of(owner, "OUTPUT"):
                return (owner, pin)
        return None

    def source_port(self, component, pin, through_clock=False):
        """Input port behind a pin and the number of inversions on the way, through buffers, inverters
        and, for clocks, clock gates."""
        inversions = 0
        for _ in range(200):
            net = self.net_of.get((component, pin))
            if net is None:
                return None, inversions
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            if driver[0] == "PIN":
                return driver[1], inversions
            component = driver[0]
            pins = self.master(component)["pins"]
            if through_clock and "GCLK" in pins:
                pin = "CLK"
            elif self.one_to_one(component):
                inversions += self.is_inverter(component)
                pin = self.pins_of(component, "INPUT")[0]
            else:
                return None, inversions
        return None, inversions

    def clock_of(self, component):
        pins = self.master(component)["pins"]
        return self.source_port(component, "CLK_N" if "CLK_N" in pins else "CLK", through_clock=True)[0]

    def registers_behind(self, net, depth):
        """Registers that a net reaches through buffers and at most depth other single-output gates."""
        found = set()
        for owner, pin in self.loads_through_buffers(net):
            if owner == "PIN":
                continue
            if "CLK" in self.master(owner)["pins"]:
                found.add(owner)
            elif depth > 0 and len(self.pins_of(owner, "OUTPUT")) == 1:
                output = self.net_of.get((owner, self.pins_of(owner, "OUTPUT")[0]))
                if output is not None:
                    found.update(self.registers_behind(output, depth - 1))
        return sorted(found)

    def loads_through_buffers(self, net):
        """Component pins and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.members.get(current, []):
                if owner == "PIN":
                    if self.port_direction.get(pin) == "OUTPUT":
                        found.append(("PIN", pin))
                elif pin in self.pins_of(owner, "INPUT"):
                    if self.one_to_one(owner):
                        output = self.net_of.get((owner, self.pins_of(owner, "OUTPUT")[0]))
                        if output is not None:
                            pending.append(output)
                    else:
                        found.append((owner, pin))
        return found

    def is_scan_register(self, component):
        pins = self.master(component)["pins"]
        return "SCD" in pins and "SCE" in pins and "Q" in pins

    def is_first_stage(self, component, clock):
        """A synchronizer's first stage takes D from a constant or from a register of the other clock."""
        component_pin = (component, "D")
        for _ in range(16):
            net = self.net_of.get(component_pin)
            if net is None:
                return True
            driver = self.driver(net)
            if driver is None:
                return True
            if driver[0] == "PIN":
                return False
            owner = driver[0]
            if not self.pins_of(owner, "INPUT"):
                return True
            pins = self.master(owner)["pins"]
            if "CLK" in pins or "CLK_N" in pins:
                return self.clock_of(owner) != clock
            if not self.one_to_one(owner):
                return False
            component_pin = (owner, self.pins_of(owner, "INPUT")[0])
        return False


# Checks

class Report:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending

    def result(self, name, faults, summary):
        key = "floorplan_" + name.replace(" ", "_")
        if faults and key in self.pending:
            self.open += 1
            print("OPEN %s: %s (listed as %s: %s)" % (name, summary, key, self.pending[key]))
            for fault in faults[:20]:
                print("     %s" % fault)
        elif faults:
            self.failed += 1
            print("FAIL %s: %s" % (name, summary))
            for fault in faults[:20]:
                print("     %s" % fault)
            if len(faults) > 20:
                print("     ... and %d more" % (len(faults) - 20))
        else:
            self.passed += 1
            print("ok   %s: %s" % (name, summary))
        sys.stdout.flush()


def check_outline(report, design, outline, rows_ok):
    faults = []
    expected = outline.die_polygon()
    die = design["die"]
    if len(die) == 2:
        faults.append("die is a rectangle %s, not the L" % die)
    elif sorted((round(x, 3), round(y, 3)) for x, y in die) != sorted((round(x, 3), round(y, 3)) for x, y in expected):
        faults.append("die %s differs from the settings' %s" % (die, expected))
    share = 1.0 - outline.core_area(outline.band_bottom) / outline.core_area(outline.top_a)
    if abs(share - 5.0 / 47.0) > outline.row_height * (outline.right - outline.left) / outline.core_area(outline.top_a):
        faults.append("band removes %.4f of the core, not 5/47 = %.4f" % (share, 5.0 / 47.0))
    faults.extend(rows_ok)
    report.result("outline", faults, "L die %.0f x %.0f um, band removes %.2f%% of the core, %d rows inside the L"
                  % (outline.width, outline.die_top, 100 * share, len(design["rows"])))


def check_rows(design, outline):
    faults = []
    for row in design["rows"]:
        box = (row[0], row[1], row[2], row[1] + outline.row_height)
        if not outline.inside(box, outline.top):
            faults.append("row at (%.2f, %.2f) to %.2f lies outside the core" % (row[0], row[1], row[2]))
    return faults


def check_utilization(report, design, macros, outline, settings):
    cells = 0.0
    blocks = 0.0
    for name, (master, place) in design["components"].items():
        cell = macros[master]
        area = cell["size"][0] * cell["size"][1]
        if cell["class"].startswith("BLOCK"):
            blocks += area
        elif "SPACER" in cell["class"] or "decap" in master:
            continue
        else:
            cells += area
    core = outline.core_area(outline.top)
    value = 100.0 * (cells + blocks) / core
    target = settings["UTILIZATION_A" if outline.outline == "a" else "UTILIZATION_B"]
    tolerance = settings["UTILIZATION_TOLERANCE"]
    faults = []
    if abs(value - target) > tolerance:
        faults.append("%.2f%% is outside %.0f%% +- %.1f" % (value, target, tolerance))
    report.result("utilization", faults, "%.2f%% (cells and taps %.3f mm2, macros %.3f mm2, L core %.3f mm2)"
                  % (value, cells / 1e6, blocks / 1e6, core / 1e6))


def find_macros(design, macros):
    found = {}
    faults = []
    for name, (master, place) in design["components"].items():
        if not macros[master]["class"].startswith("BLOCK"):
            continue
        roles = [role for role, role_master, pattern, _ in MACRO_ROLES
                 if master == role_master and re.search(pattern, name)]
        if len(roles) != 1:
            faults.append("macro %s (%s) matches no single role" % (name, master))
            continue
        if roles[0] in found:
            faults.append("two macros are %s" % roles[0])
        found[roles[0]] = name
    for role, _, _, _ in MACRO_ROLES:
        if role not in found:
            faults.append("no macro for %s" % role)
    return found, faults


def place_rect(rect, size, place):
    """Absolute box of a macro pin shape, for upright and mirrored macros."""
    x1, y1, x2, y2 = rect
    width, height = size
    x, y, orient = place[0], place[1], place[2]
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


def check_macros(report, design, macros, outline, settings, found, find_faults, legalized, netlist):
    halo = settings["MACRO_HALO"]
    rows = settings["MACRO_PIN_ROWS"]
    orientation_faults = list(find_faults)
    keepout_faults = []
    boxes = {}
    for role, master, _, stated in MACRO_ROLES:
        if role not in found:
            continue
        name = found[role]
        place = design["components"][name][1]
        if place is None:
            orientation_faults.append("%s is not placed" % role)
            continue
        orient = place[2]
        if orient in ("E", "W", "FE", "FW"):
            orientation_faults.append("%s is turned by 90 degrees (%s)" % (role, DEF_ORIENT[orient]))
        elif orient != stated:
            orientation_faults.append("%s is %s, not %s" % (role, DEF_ORIENT[orient], DEF_ORIENT[stated]))
        boxes[role] = placed_box(macros[master]["size"], place)
    report.result("macro orientation", orientation_faults, "%d macros, none turned by 90 degrees" % len(boxes))

    # Halos hold no row, and once legalized no cell
    for row in design["rows"]:
        box = (row[0], row[1], row[2], row[1] + outline.row_height)
        for role, macro_box in boxes.items():
            if overlaps(box, grow(macro_box, halo)):
                keepout_faults.append("row at (%.2f, %.2f) runs into the halo of %s" % (row[0], row[1], role))
    for name, (master, place) in design["components"].items():
        if not legalized or macros[master]["class"].startswith("BLOCK") or place is None:
            continue
        box = placed_box(macros[master]["size"], place)
        for role, macro_box in boxes.items():
            if overlaps(box, grow(macro_box, halo)):
                keepout_faults.append("%s lies in the halo of %s" % (name, role))

    # Each face with pins keeps rows beyond its halo, inside the core and below the band
    faces_checked = 0
    registers = 0
    for role, box in boxes.items():
        name = found[role]
        master, place = design["components"][name]
        width, height = macros[master]["size"]
        faces = set()
        for pin in macros[master]["pins"].values():
            if pin["use"] not in ("SIGNAL", "CLOCK"):
                continue
            for x1, y1, x2, y2 in pin["rects"]:
                if min(y1, y2) < EPS:
                    faces.add("south")
                if max(y1, y2) > height - EPS:
                    faces.add("north")
                if min(x1, x2) < EPS:
                    faces.add("west")
                if max(x1, x2) > width - EPS:
                    faces.add("east")
        if place[2] not in ORIENT_FACES:
            continue
        for face in sorted(ORIENT_FACES[place[2]][f] for f in faces):
            x0, y0, x1, y1 = box
            strip = {"south": (x0, y0 - halo - rows, x1, y0 - halo),
                     "north": (x0, y1 + halo, x1, y1 + halo + rows),
                     "west": (x0 - halo - rows, y0, x0 - halo, y1),
                     "east": (x1 + halo, y0, x1 + halo + rows, y1)}[face]
            faces_checked += 1
            if not outline.inside(strip, outline.band_bottom):
                keepout_faults.append("%s %s face has no %.0f um of rows inside the core below the band"
                                      % (role, face, rows))
            for other, other_box in boxes.items():
                if other != role and overlaps(strip, grow(other_box, halo)):
                    keepout_faults.append("%s %s face rows run into %s" % (role, face, other))
        if box[3] + halo + rows > outline.band_bottom + EPS:
            keepout_faults.append("%s top is within %.0f um of the band" % (role, halo + rows))

        # Read registers by the read pins
        pins = [pin for pin in macros[master]["pins"] if pin.startswith("dout1")]
        read_boxes = []
        for pin in pins:
            for x1, y1, x2, y2 in macros[master]["pins"][pin]["rects"]:
                read_boxes.append(place_rect((x1, y1, x2, y2), (width, height), place))
        low_x = min(b[0] for b in read_boxes)
        high_x = max(b[2] for b in read_boxes)
        face_y = box[3] if max(b[3] for b in read_boxes) > box[3] - EPS else box[1]
        macro_registers = 0
        for pin in pins:
            net = netlist.net_of.get((name, pin))
            if net is None:
                continue
            for owner in netlist.registers_behind(net, 2):
                registers += 1
                macro_registers += 1
                register_place = design["components"][owner][1]
                register = placed_box(macros[design["components"][owner][0]]["size"], register_place)
                distance = max(register[1] - face_y, face_y - register[3])
                if register[0] < low_x - EPS or register[2] > high_x + EPS or distance > rows + EPS:
                    keepout_faults.append("read register %s of %s stands %.0f um from the read pins"
                                          % (owner, role, distance))
        if macro_registers == 0:
            keepout_faults.append("no register takes the read data of %s within two gates" % role)
    report.result("macro keep-outs", keepout_faults,
                  "%.0f um halos clear of rows%s, %d pin faces keep %.0f um of rows, nothing within %.0f um of the band, "
                  "%d read registers within %.0f um of their read pins"
                  % (halo, " and cells" if legalized else " (cells not legalized yet)", faces_checked, rows,
                     halo + rows, registers, rows))


def check_pins(report, design, outline, table):
    faults = []
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) - set(row[0] for row in table)):
        faults.append("port %s is not in the pin table" % name)
    limit_a = outline.height - 0.15 * outline.height
    limit_b = (outline.height - outline.band) * 0.85
    band_a = outline.height - outline.band
    band_b = outline.height - 2 * outline.band
    for name, edge, position, layer in table:
        if name not in signal:
            faults.append("table names %s, which the design lacks" % name)
            continue
        stated = [side for pattern, side in PORT_EDGES if re.match(pattern, name)]
        if stated != [edge]:
            faults.append("%s is on the %s edge, not %s" % (name, edge, " or ".join(stated) or "any"))
        ports = signal[name]["ports"]
        if len(ports) != 1:
            faults.append("%s has %d shapes" % (name, len(ports)))
            continue
        box = port_box(ports[0])
        if ports[0][0] != layer:
            faults.append("%s is on %s, not %s" % (name, ports[0][0], layer))
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        if abs(along - position) > 0.0015:
            faults.append("%s sits at %.3f, not %.3f" % (name, along, position))
        touches = {"north": abs(box[3] - outline.die_top) < EPS and box[2] <= outline.width,
                   "south": abs(box[1]) < EPS and box[2] <= outline.notch_x + EPS,
                   "west": abs(box[0]) < EPS and box[3] <= outline.die_top,
                   "east": abs(box[2] - outline.width) < EPS and box[1] >= outline.notch_y - EPS}
        if edge not in touches:
            faults.append("%s has no edge called %s" % (name, edge))
        elif not touches[edge]:
            faults.append("%s is not on the %s edge" % (name, edge))
        if edge in ("west", "east"):
            if box[3] > min(limit_a, limit_b, band_a, band_b) + EPS:
                faults.append("%s at %.2f is within 0.15 H or the band's height of the top in an outline"
                              % (name, box[3]))
    # Supply pins end inside the core, away from the die edges
    supply_shapes = 0
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            box = port_box(port)
            supply_shapes += 1
            if not outline.inside(box, outline.top + 1.0) or box[3] >= outline.die_top - EPS:
                faults.append("supply pin %s at (%.2f %.2f %.2f %.2f) leaves the core"
                              % (name, box[0], box[1], box[2], box[3]))
    report.result("pins", faults, "%d signal pins at their table positions, %d supply shapes inside the core"
                  % (len(table), supply_shapes))


def check_layers(report, config, design):
    faults = []
    lowest = config.get("MIN_ROUTING_LAYER")
    highest = config.get("MAX_ROUTING_LAYER")
    if lowest != "met1":
        faults.append("MIN_ROUTING_LAYER is %s, not met1" % lowest)
    if highest != "met5":
        faults.append("MAX_ROUTING_LAYER is %s, not met5" % highest)
    for name, pin in design["pins"].items():
        for port in pin["ports"]:
            if not re.match(r"^met[1-5]$", port[0]):
                faults.append("pin %s is on %s" % (name, port[0]))
    report.result("routing layers", faults, "%s to %s" % (lowest, highest))


def spare_cells(design, netlist):
    """Spare cells whose clock and scan enable still sit on their cluster's low tie net."""
    spares = set()
    for name in design["components"]:
        found = re.match(r"^spare_(\d+)_", name)
        if not found:
            continue
        pins = netlist.master(name)["pins"]
        tie = "spare_%s_lo" % found.group(1)
        if all(netlist.net_of.get((name, pin)) == tie for pin in ("CLK", "SCE") if pin in pins):
            spares.add(name)
    return spares


def check_scan(report, design, netlist):
    faults = []
    spares = spare_cells(design, netlist)
    registers = [name for name in design["components"] if netlist.is_scan_register(name) and name not in spares]
    spare_registers = sorted(name for name in spares if netlist.is_scan_register(name))
    on_chain = {}
    lengths = []
    for k, clock in enumerate(CHAIN_CLOCKS):
        port = "scan_in[%d]" % k
        net = netlist.port_net.get(port)
        if net is None:
            faults.append("%s drives nothing" % port)
            lengths.append(0)
            continue
        chain = []
        ended = False
        while True:
            loads = [load for load in netlist.loads_through_buffers(net)
                     if (load[0] == "PIN" and load[1].startswith("scan_out")) or load[1] == "SCD"]
            if len(loads) != 1:
                faults.append("chain %d breaks after %d registers: %d scan loads" % (k, len(chain), len(loads)))
                break
            owner, pin = loads[0]
            if owner == "PIN":
                if pin != "scan_out[%d]" % k:
                    faults.append("chain %d ends at %s" % (k, pin))
                ended = True
                break
            if not netlist.is_scan_register(owner):
                faults.append("chain %d reaches %s, which is no scan register" % (k, owner))
                break
            if owner in on_chain:
                faults.append("%s is on chains %d and %d" % (owner, on_chain[owner], k))
                break
            on_chain[owner] = k
            chain.append(owner)
            register_clock = netlist.clock_of(owner)
            if register_clock != clock:
                faults.append("chain %d holds %s on %s" % (k, owner, register_clock))
            net = netlist.net_of.get((owner, "Q"))
            if net is None:
                faults.append("%s has no Q net" % owner)
                break
        if ended and not chain:
            faults.append("chain %d is empty" % k)
        if ended and chain and netlist.is_first_stage(chain[-1], clock):
            faults.append("chain %d ends on the synchronizer stage %s" % (k, chain[-1]))
        lengths.append(len(chain))
    for name in registers:
        if name not in on_chain:
            faults.append("%s is on no chain" % name)
    for name in spare_registers:
        if name in on_chain:
            faults.append("spare %s is on chain %d" % (name, on_chain[name]))
    report.result("scan chains", faults, "%d chains of %s registers, %d scan registers in all"
                  % (len(CHAIN_CLOCKS), "/".join(str(n) for n in lengths), len(registers)))
    if spare_registers:
        print("     %d spare flip-flops on no chain, clock and scan enable tied low (%s ... %s)"
              % (len(spare_registers), spare_registers[0], spare_registers[-1]))


def check_enables(report, design, netlist):
    faults = []
    gates = 0
    registers = 0
    spares = spare_cells(design, netlist)
    for name in design["components"]:
        pins = netlist.master(name)["pins"]
        if "SCE" not in pins or name in spares:
            continue
        if "GCLK" in pins:
            gates += 1
        else:
            registers += 1
        source, inversions = netlist.source_port(name, "SCE")
        if source != "scan_en" or inversions % 2:
            faults.append("%s (%s) takes SCE from %s%s" % (name, design["components"][name][0], source,
                                                         " inverted" if inversions % 2 else ""))
    report.result("scan enables", faults, "SCE of %d clock gates and %d scan registers on scan_en"
                  % (gates, registers))
    if spares:
        print("     %d spare cells with SCE tied low are not counted" % len([n for n in spares if "SCE" in netlist.master(n)["pins"]]))


def main():
    parser = argparse.ArgumentParser(description="Check a placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--outline", choices=("a", "b"), required=True)
    parser.add_argument("--stage", choices=("global", "detailed"), default="detailed",
                        help="placement stage of the DEF; cells are held to the halos only once legalized")
    parser.add_argument("--pending", help="open items; a failing check listed here is reported as open")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending) if args.pending else {}
        print("reading %s" % args.settings)
        raw = read_make_settings(args.settings)
        settings = {name: number(raw, name, args.settings)
                    for name in ("DIE_WIDTH", "DIE_HEIGHT", "CORE_MARGIN", "BAND_HEIGHT", "MACRO_HALO",
                                 "MACRO_PIN_ROWS", "UTILIZATION_A", "UTILIZATION_B", "UTILIZATION_TOLERANCE")}
        config = read_make_settings(args.config)
        table = []
        with open(args.pins) as source:
            for line in source:
                if line.startswith("#") or line.startswith("port,"):
                    continue
                fields = line.strip().split(",")
                if len(fields) != 4:
                    raise Unreadable("%s: cannot read '%s'" % (args.pins, line.strip()))
                table.append((fields[0], fields[1], float(fields[2]), fields[3]))
        print("reading %d LEF files" % len(args.lef))
        macros, sites = read_lef(args.lef)
        print("reading %s" % args.def_file)
        design = read_def(args.def_file)
        for name, (master, place) in design["components"].items():
            if master not in macros:
                raise Unreadable("component %s is a %s, which no LEF describes" % (name, master))
        if not design["rows"]:
            raise Unreadable("DEF has no rows")
        site_names = set(re.findall(r"^ROW \S+ (\S+)", open(args.def_file).read(), re.M))
        if len(site_names) != 1 or next(iter(site_names)) not in sites:
            raise Unreadable("rows use sites %s, which the LEF files do not all give" % sorted(site_names))
        outline = Outline(settings, sites[next(iter(site_names))], args.outline)
        netlist = Netlist(design, macros)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print("FAIL floorplan check cannot read its inputs: %s" % error)
        print("0 passed, 1 failed")
        return 1

    print("checking %d components and %d nets, outline %s" % (len(design["components"]), len(design["nets"]),
                                                              args.outline))
    report = Report(pending)
    check_outline(report, design, outline, check_rows(design, outline))
    check_utilization(report, design, macros, outline, settings)
    found, find_faults = find_macros(design, macros)
    check_macros(report, design, macros, outline, settings, found, find_faults, args.stage == "detailed", netlist)
    check_pins(report, design, outline, table)
    check_layers(report, config, design)
    check_scan(report, design, netlist)
    check_enables(report, design, netlist)
    if report.open:
        print("%d open item(s), listed in %s" % (report.open, args.pending))
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
