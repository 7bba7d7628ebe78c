#!/usr/bin/env python3
import argparse
import bisect
import sys

# Track 0 of the reserved layer's grid and every third after it belong to the chip
# (flow/sas_rx/floorplan.tcl).
RESERVED_STRIDE = 3
RESERVED_LAYER = "M7"
RESERVED_CUTS = ("V6", "V7")
BUS_LAYERS = ("M6", "M7")
PIN_BAND_UM = 1.0
EXAMPLES = 5

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class ReaderError(Exception):
    pass


def transformed(box, orientation, x, y):
    turn = ORIENTATIONS[orientation]
    x0, y0 = turn(box[0], box[1])
    x1, y1 = turn(box[2], box[3])
    return (min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y)


# TECHNOLOGY LEF
class Technology:
    def __init__(self, path):
        self.kinds = {}
        self.widths = {}
        self.spacings = {}
        self.routing = []
        self.vias = {}
        self.units = None
        self._lef_vias = {}
        self._read(path)

    def _read(self, path):
        layer = None
        via = None
        via_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if layer is None and via is None:
                    if words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "VIA" and len(words) >= 2:
                        via = words[1]
                        self._lef_vias[via] = []
                    continue
                if layer is not None:
                    if words[0] == "END" and words[1:2] == [layer]:
                        layer = None
                    elif words[0] == "TYPE":
                        self.kinds[layer] = words[1]
                        if words[1] == "ROUTING":
                            self.routing.append(layer)
                    elif words[0] == "WIDTH" and len(words) == 3 and layer not in self.widths:
                        self.widths[layer] = float(words[1])
                    elif words[0] == "SPACING" and len(words) == 3 and layer not in self.spacings:
                        self.spacings[layer] = float(words[1])
                    continue
                if words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    self._lef_vias[via].append((via_layer, tuple(float(word) for word in words[1:5])))
                elif words[0] == "POLYGON":
                    raise ReaderError("polygon in LEF via %s" % via)

    def set_units(self, units):
        self.units = units
        for name, boxes in self._lef_vias.items():
            self.vias[name] = [(layer, tuple(round(value * units) for value in box)) for layer, box in boxes]

    def dbu(self, microns):
        return round(microns * self.units)

    def is_cut(self, layer):
        return self.kinds.get(layer) == "CUT"

    def below(self, layer, limit):
        if layer not in self.routing:
            return False
        return self.routing.index(layer) < self.routing.index(limit)


# DEF READER
# Streams the DEF a statement at a time and hands every routed shape to a consumer as
# (net, supply, layer, box, kind, centreline). Kind is wire, via, patch or pin; a wire also gives its
# centreline (x0, y0, x1, y1). Components, rows and blockages are skipped.
class DefReader:
    SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS"}
    SKIPPED = {"COMPONENTS", "BLOCKAGES", "GROUPS", "REGIONS", "FILLS", "PROPERTYDEFINITIONS",
               "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}

    def __init__(self, technology, consumer):
        self.technology = technology
        self.consumer = consumer
        self.tracks = {}
        self.rules = {}
        self.ended = False
        self.nets = 0
        self.routed_signal_nets = 0
        self.shapes = 0

    def read(self, path):
        section = None
        statement = []
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if section is None:
                        section = self._header(words)
                        continue
                    if words[0] == "END" and words[1:2] == [section]:
                        if statement:
                            raise ReaderError("statement without ';' at the end of %s" % section)
                        section = None
                        continue
                    if section in self.SKIPPED:
                        continue
                    statement.extend(words)
                    if statement[-1] == ";":
                        self._statement(section, statement[:-1])
                        statement = []
                except (ReaderError, ValueError, IndexError, KeyError) as error:
                    raise ReaderError("%s line %d: %s" % (path, number, error))
        if section is not None or statement:
            raise ReaderError("%s ends inside its %s section" % (path, section))
        if not self.ended:
            raise ReaderError("%s has no END DESIGN" % path)
        if self.technology.units is None:
            raise ReaderError("no UNITS statement in %s" % path)

    def _header(self, words):
        keyword = words[0]
        if keyword == "UNITS":
            self.technology.set_units(int(words[3]))
        elif keyword == "TRACKS":
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            layers = words[8:words.index(";")]
            for layer in layers:
                self.tracks.setdefault((layer, words[1]), set()).update(start + i * step for i in range(count))
        elif keyword == "END" and words[1:2] == ["DESIGN"]:
            self.ended = True
        elif keyword in self.SECTIONS or keyword in self.SKIPPED:
            return keyword
        return None

    def grid(self, layer, direction):
        return sorted(self.tracks.get((layer, direction), ()))

    def _statement(self, section, words):
        if section == "VIAS":
            self._via_definition(words)
        elif section == "NONDEFAULTRULES":
            self._rule(words)
        elif section == "PINS":
            self._pin(words)
        elif section == "SPECIALNETS":
            self._net(words, special=True)
        elif section == "NETS":
            self._net(words, special=False)

    def _emit(self, net, supply, layer, box, kind, centreline=None):
        self.shapes += 1
        self.consumer(net, supply, layer, box, kind, centreline)

    # VIAS section: fixed rectangles or a cut array from a via rule
    def _via_definition(self, words):
        name = words[1]
        boxes = []
        rule = {}
        i = 2
        while i < len(words):
            if words[i] != "+":
                raise ReaderError("via %s: unexpected '%s'" % (name, words[i]))
            keyword = words[i + 1]
            i += 2
            if keyword == "RECT":
                layer = words[i]
                values = [int(word) for word in words[i + 1:i + 9] if word not in "()"]
                boxes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3]))))
                i += 9
                continue
            if keyword in ("POLYGON", "PATTERN"):
                raise ReaderError("via %s: %s is not read" % (name, keyword))
            arguments = []
            while i < len(words) and words[i] != "+":
                arguments.append(words[i])
                i += 1
            rule[keyword] = arguments
        if rule:
            boxes.extend(self._via_rule_boxes(name, rule))
        self.technology.vias[name] = boxes

    def _via_rule_boxes(self, name, rule):
        bottom, cut, top = rule["LAYERS"]
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x0 = origin_x - width // 2
        y0 = origin_y - height // 2
        boxes = []
        for row in range(rows):
            for column in range(columns):
                cx = x0 + column * (cut_x + space_x)
                cy = y0 + row * (cut_y + space_y)
                boxes.append((cut, (cx, cy, cx + cut_x, cy + cut_y)))
        boxes.append((bottom, (x0 - bottom_x + offsets[0], y0 - bottom_y + offsets[1],
                               x0 + width + bottom_x + offsets[0], y0 + height + bottom_y + offsets[1])))
        boxes.append((top, (x0 - top_x + offsets[2], y0 - top_y + offsets[3],
                            x0 + width + top_x + offsets[2], y0 + height + top_y + offsets[3])))
        return boxes

    # NONDEFAULTRULES section: wire widths by layer
    def _rule(self, words):
        widths = {}
        for i, word in enumerate(words):
            if word == "LAYER" and words[i + 2] == "WIDTH":
                widths[words[i + 1]] = int(words[i + 3])
        self.rules[words[1]] = widths

    def _via(self, net, supply, name, x, y, orientation="N"):
        if name not in self.technology.vias:
            raise ReaderError("net %s: via %s is not defined" % (net, name))
        for layer, box in self.technology.vias[name]:
            self._emit(net, supply, layer, transformed(box, orientation, x, y), "via")

    def _default_width(self, layer):
        return self.technology.dbu(self.technology.widths[layer])

    # PINS section
    def _pin(self, words):
        name = words[1]
        net = name
        supply = False
        shapes = []
        i = 2
        while i < len(words):
            if words[i] != "+":
                raise ReaderError("pin %s: unexpected '%s'" % (name, words[i]))
            keyword = words[i + 1]
            i += 2
            if keyword == "NET":
                net = words[i]
                i += 1
            elif keyword == "USE":
                supply = words[i] in ("POWER", "GROUND")
                i += 1
            elif keyword == "PORT":
                shapes = []
            elif keyword == "LAYER":
                layer = words[i]
                i += 1
                while words[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    i += 2
                values = [int(word) for word in words[i:i + 8] if word not in "()"]
                shapes.append((layer, (values[0], values[1], values[2], values[3])))
                i += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[i + 1]), int(words[i + 2])
                orientation = words[i + 4]
                i += 5
                for layer, box in shapes:
                    self._emit(net, supply, layer, transformed(box, orientation, x, y), "pin")
            elif keyword in ("POLYGON", "VIA"):
                raise ReaderError("pin %s: %s is not read" % (name, keyword))
            else:
                while i < len(words) and words[i] != "+":
                    i += 1

    # NETS and SPECIALNETS sections
    def _net(self, words, special):
        name = words[1]
        self.nets += 1
        supply = special
        rule = None
        routed = False
        i = 2
        while i < len(words) and words[i] != "+":
            i += 1
        while i < len(words):
            keyword = words[i + 1]
            i += 2
            if keyword == "USE":
                supply = supply or words[i] in ("POWER", "GROUND")
                i += 1
            elif keyword == "NONDEFAULTRULE":
                rule = words[i]
                i += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    i += 1
                routed = True
                if special:
                    i = self._special_wiring(name, words, i)
                else:
                    i = self._wiring(name, supply, rule, words, i)
            elif keyword == "RECT" and special:
                layer = words[i]
                values = [int(word) for word in words[i + 1:i + 9] if word not in "()"]
                self._emit(name, True, layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3])), "patch")
                i += 9
            elif keyword in ("POLYGON", "VIA"):
                raise ReaderError("net %s: %s is not read" % (name, keyword))
            else:
                while i < len(words) and words[i] != "+":
                    i += 1
        if routed and not supply:
            self.routed_signal_nets += 1

    def _point(self, words, i, last):
        # ( x y [extension] ), where * repeats the last coordinate
        if words[i] != "(":
            raise ReaderError("expected '(' at '%s'" % words[i])
        end = words.index(")", i)
        values = words[i + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        return (x, y, extension), end + 1

    def _segment(self, net, supply, layer, width, start, end, kind):
        half = width // 2
        first = half if start[2] is None else start[2]
        second = half if end[2] is None else end[2]
        if start[0] == end[0]:
            low, high = sorted(((start[1], first), (end[1], second)))
            box = (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
        elif start[1] == end[1]:
            low, high = sorted(((start[0], first), (end[0], second)))
            box = (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
        else:
            raise ReaderError("net %s: diagonal segment on %s" % (net, layer))
        self._emit(net, supply, layer, box, kind, (start[0], start[1], end[0], end[1]))

    def _other_layer(self, via, layer):
        metals = [name for name, _ in self.technology.vias[via] if not self.technology.is_cut(name)]
        others = [name for name in metals if name != layer]
        return others[0] if others else layer

    def _wiring(self, net, supply, rule, words, i):
        layer = words[i]
        i += 1
        widths = self.rules.get(rule, {}) if rule else {}
        width = widths.get(layer, self._default_width(layer))
        last = None
        while i < len(words) and words[i] != "+":
            word = words[i]
            if word == "NEW":
                layer = words[i + 1]
                width = widths.get(layer, self._default_width(layer))
                last = None
                i += 2
            elif word == "TAPER":
                width = self._default_width(layer)
                i += 1
            elif word == "TAPERRULE":
                width = self.rules[words[i + 1]].get(layer, self._default_width(layer))
                i += 2
            elif word == "MASK":
                i += 2
            elif word == "STYLE":
                raise ReaderError("net %s: STYLE is not read" % net)
            elif word == "(":
                point, i = self._point(words, i, last)
                if last is not None and (last[0], last[1]) != (point[0], point[1]):
                    self._segment(net, supply, layer, width, last, point, "wire")
                last = point
            elif word == "VIRTUAL":
                point, i = self._point(words, i + 1, last)
                last = point
            elif word == "RECT":
                values = [int(value) for value in words[i + 2:i + 6]]
                self._emit(net, supply, layer, (last[0] + values[0], last[1] + values[1],
                                                last[0] + values[2], last[1] + values[3]), "patch")
                i += 7
            else:
                orientation = "N"
                step = 1
                if i + 1 < len(words) and words[i + 1] in ORIENTATIONS:
                    orientation = words[i + 1]
                    step = 2
                self._via(net, supply, word, last[0], last[1], orientation)
                layer = self._other_layer(word, layer)
                width = widths.get(layer, self._default_width(layer))
                last = (last[0], last[1], None)
                i += step
        return i

    def _special_wiring(self, net, words, i):
        layer = None
        width = 0
        last = None
        while i < len(words):
            word = words[i]
            if word == "+":
                if words[i + 1] in ("SHAPE", "MASK"):
                    i += 3
                    continue
                if words[i + 1] == "STYLE":
                    raise ReaderError("net %s: STYLE is not read" % net)
                break
            if word == "NEW" or layer is None:
                if word == "NEW":
                    i += 1
                layer = words[i]
                width = int(words[i + 1])
                last = None
                i += 2
            elif word == "(":
                point, i = self._point(words, i, last)
                if last is not None and (last[0], last[1]) != (point[0], point[1]):
                    self._segment(net, True, layer, width, last, point, "wire")
                last = point
            elif word == "DO":
                raise ReaderError("net %s: via arrays are not read" % net)
            else:
                orientation = "N"
                if i + 1 < len(words) and words[i + 1] in ORIENTATIONS:
                    orientation = words[i + 1]
                    i += 1
                self._via(net, True, word, last[0], last[1], orientation)
                i += 1
        return i


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clipped(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def covered(target, windows):
    """Whether the union of the windows covers the target box"""
    inside = [clipped(window, target) for window in windows if overlaps(window, target)]
    if not inside:
        return False
    xs = sorted({target[0], target[2]} | {x for box in inside for x in (box[0], box[2])})
    ys = sorted({target[1], target[3]} | {y for box in inside for y in (box[1], box[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx = (x0 + x1) / 2
            cy = (y0 + y1) / 2
            if not any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in inside):
                return False
    return True


def peak_overlap(spans):
    """Most spans (start, end) that cover one point; spans that only meet count once"""
    events = sorted([(start, 1) for start, _ in spans] + [(end, -1) for _, end in spans])
    depth = 0
    peak = 0
    for _, step in events:
        depth += step
        peak = max(peak, depth)
    return peak


def free_tracks(tracks, reach, straps, low, high):
    total = 0
    free = 0
    for track in tracks:
        if track < low or track >= high:
            continue
        total += 1
        if not any(track - reach < strap_high and track + reach > strap_low for strap_low, strap_high in straps):
            free += 1
    return total, free


def microns(value, units):
    return "%.3f" % (value / units)


# FRAME
# Written by check_layout.tcl from the database: partition boxes, their signal pins, the bus
# plan's figures
def read_frame(path):
    partitions = {}
    pins = {}
    plan_free = None
    planned = {}
    with open(path) as frame:
        for line in frame:
            words = line.split()
            if not words:
                continue
            if words[0] == "partition":
                partitions[words[1]] = tuple(int(value) for value in words[2:6])
                pins.setdefault(words[1], [])
            elif words[0] == "pin":
                if len(words) != 8:
                    raise ReaderError("%s: pin line without its net: '%s'" % (path, line.strip()))
                pins[words[1]].append((words[2], tuple(int(value) for value in words[3:7]), words[7]))
            elif words[0] == "plan_free":
                plan_free = int(words[1])
            elif words[0] == "planned":
                planned[words[1]] = int(words[2])
            else:
                raise ReaderError("%s: unknown line '%s'" % (path, line.strip()))
    if not partitions:
        raise ReaderError("%s names no partition" % path)
    return partitions, pins, plan_free, planned


class Collector:
    def __init__(self, technology, partitions):
        self.technology = technology
        self.partitions = partitions
        self.reserved_shapes = []
        self.bus_shapes = []
        self.low_shapes = []
        self.low_supply = {}
        self.low_layers = {layer for layer in technology.routing if technology.below(layer, BUS_LAYERS[0])}

    def __call__(self, net, supply, layer, box, kind, centreline):
        if layer == RESERVED_LAYER or layer in RESERVED_CUTS:
            self.reserved_shapes.append((net, supply, layer, box, kind))
        if layer in BUS_LAYERS:
            self.bus_shapes.append((net, supply, layer, box, kind, centreline))
        elif layer in self.low_layers:
            for name, partition in self.partitions.items():
                if not overlaps(box, partition):
                    continue
                if supply:
                    self.low_supply[layer] = self.low_supply.get(layer, 0) + 1
                else:
                    self.low_shapes.append((net, layer, box, kind, name))


def result(ok, text):
    print("%s  %s" % ("PASS" if ok else "FAIL", text))


def examples(hits):
    return "(first: %s)" % ", ".join(hits[:EXAMPLES]) if hits else ""


# RESERVED TRACKS
# A shape touches a reserved track when it overlaps or abuts the track's own wire width.
def check_tracks(reader, collector, units):
    technology = reader.technology
    tracks = reader.grid(RESERVED_LAYER, "X")
    if not tracks:
        result(False, "the DEF has no %s track grid, so the reserved tracks can't be checked" % RESERVED_LAYER)
        return
    reserved = tracks[0::RESERVED_STRIDE]
    half_width = technology.dbu(technology.widths[RESERVED_LAYER]) // 2
    print("INFO  %d of %d %s tracks reserved, one in %d from x %s um" % (
        len(reserved), len(tracks), RESERVED_LAYER, RESERVED_STRIDE, microns(reserved[0], units)))
    counts = {False: 0, True: 0}
    hits = {False: [], True: []}
    straps = 0
    for net, supply, layer, box, kind in collector.reserved_shapes:
        counts[supply] += 1
        if supply and layer == RESERVED_LAYER and kind != "via":
            straps += 1
        index = bisect.bisect_left(reserved, box[0] - half_width)
        if index < len(reserved) and reserved[index] - half_width <= box[2]:
            hits[supply].append("%s %s %s at x %s" % (net, layer, kind, microns((box[0] + box[2]) / 2, units)))
    cuts = " and ".join(RESERVED_CUTS)
    result(not hits[False], "%d of %d signal shapes on %s and its %s cuts touch a reserved %s track %s" % (
        len(hits[False]), counts[False], RESERVED_LAYER, cuts, RESERVED_LAYER, examples(hits[False])))
    # The floorplan lays straps between the reserved tracks, so none found means none was read.
    result(straps and not hits[True], "%d of %d supply shapes on %s and its %s cuts touch a reserved %s track, %d %s straps read %s" % (
        len(hits[True]), counts[True], RESERVED_LAYER, cuts, RESERVED_LAYER, straps, RESERVED_LAYER,
        examples(hits[True])))


# BUS PLAN
# Over each partition the plan sets the M6 bits crossing it east to west against the M6 tracks
# that the top's straps leave free. Demand is the most M6 signal wires that cross one north-south
# line over the partition, counted on their centrelines, so that two segments meeting at a via
# count once. A track is taken by a strap when the track's wire, with its spacing, would touch
# the strap. M7 has no bound in the plan and is reported only.
def check_bus(reader, collector, partitions, plan_free, planned):
    technology = reader.technology
    m6, m7 = BUS_LAYERS
    m6_tracks = reader.grid(m6, "Y")
    m7_tracks = reader.grid(m7, "X")
    if not m6_tracks or not m7_tracks:
        result(False, "the DEF has no %s or %s track grid, so the bus plan can't be checked" % (m6, m7))
        return
    m7_open = [track for index, track in enumerate(m7_tracks) if index % RESERVED_STRIDE]
    m6_reach = technology.dbu(technology.widths[m6]) // 2 + technology.dbu(technology.spacings[m6])
    m7_reach = technology.dbu(technology.widths[m7]) // 2 + technology.dbu(technology.spacings[m7])
    for name, (x0, y0, x1, y1) in partitions.items():
        m6_straps = []
        m7_straps = []
        m6_spans = []
        m7_spans = []
        nets = set()
        for net, supply, layer, box, kind, centreline in collector.bus_shapes:
            if not overlaps(box, (x0, y0, x1, y1)):
                continue
            if supply:
                if kind == "via":
                    continue
                (m6_straps if layer == m6 else m7_straps).append(
                    (box[1], box[3]) if layer == m6 else (box[0], box[2]))
                continue
            nets.add(net)
            if kind != "wire":
                continue
            sx0, sy0, sx1, sy1 = centreline
            if layer == m6 and sy0 == sy1 and y0 <= sy0 < y1:
                start, end = max(min(sx0, sx1), x0), min(max(sx0, sx1), x1)
                if end > start:
                    m6_spans.append((start, end))
            elif layer == m7 and sx0 == sx1 and x0 <= sx0 < x1:
                start, end = max(min(sy0, sy1), y0), min(max(sy0, sy1), y1)
                if end > start:
                    m7_spans.append((start, end))
        m6_total, m6_free = free_tracks(m6_tracks, m6_reach, m6_straps, y0, y1)
        m7_total, _ = free_tracks(m7_tracks, m7_reach, [], x0, x1)
        _, m7_free = free_tracks(m7_open, m7_reach, m7_straps, x0, x1)
        m6_demand = peak_overlap(m6_spans)
        m7_demand = peak_overlap(m7_spans)
        print("INFO  %-10s M6 %4d tracks, %4d free of straps; M7 %4d tracks, %4d free of reserved tracks and straps; "
              "%d top nets over it" % (name, m6_total, m6_free, m7_total, m7_free, len(nets)))
        if plan_free is None:
            result(False, "%s: the bus plan's free M6 tracks were not given" % name)
        else:
            result(m6_demand <= plan_free, "%-10s M6 demand %d against the plan's %d free tracks (planned %s, %.0f%% of %d free here)" % (
                name, m6_demand, plan_free, planned.get(name, "none"), 100.0 * m6_demand / max(m6_free, 1), m6_free))
            result(m6_free >= plan_free, "%s %d M6 tracks free of straps, at least the plan's %d" % (name, m6_free, plan_free))
        print("INFO  %-10s M7 demand %d of %d free tracks (the plan gives no M7 bound, reported only)" % (name, m7_demand, m7_free))


# PIN BAND
# Below M6 the top may enter a partition only to reach its pins. The band is every signal pin of
# the partition grown by PIN_BAND_UM and cut to the partition's box, so it covers the edges only
# where they have pins. A shape counts by the part of it inside the partition, and it must lie in
# the band of a pin of its own net: a top wire in another net's band stands beside that pin, over
# the partition's own wiring there, which the routing view does not show (in run route-10 three
# such wires were three shorts in sign-off's trace). A shape away from its band is given the edge
# nearest its centre and its depth from that edge.
def nearest_edge(inside, partition):
    cx = (inside[0] + inside[2]) / 2
    cy = (inside[1] + inside[3]) / 2
    edges = {
        "west": (cx - partition[0], inside[2] - partition[0]),
        "east": (partition[2] - cx, partition[2] - inside[0]),
        "south": (cy - partition[1], inside[3] - partition[1]),
        "north": (partition[3] - cy, partition[3] - inside[1]),
    }
    side = min(edges, key=lambda name: edges[name][0])
    return side, edges[side][1]


def check_band(reader, collector, partitions, pins, units):
    margin = reader.technology.dbu(PIN_BAND_UM)
    windows = {}
    for name, partition in partitions.items():
        windows[name] = {}
        for _, box, net in pins[name]:
            windows[name].setdefault(net, []).append(
                clipped((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), partition))
        if not windows[name]:
            result(False, "%s: no signal pin given, so its pin band is empty" % name)
    print("INFO  pin band: each partition's signal pins grown by %.1f um (%s)" % (
        PIN_BAND_UM, ", ".join("%s %d pins" % (name, len(pins[name])) for name in partitions)))
    supply = ", ".join("%s %d" % (layer, count) for layer, count in sorted(collector.low_supply.items()))
    print("INFO  supply shapes below M6 inside the partitions, not checked: %s" % (supply or "none"))
    hits = []
    by_partition = {}
    by_net = {}
    for net, layer, box, kind, name in collector.low_shapes:
        inside = clipped(box, partitions[name])
        if covered(inside, windows[name].get(net, [])):
            continue
        others = [pin_net for pin_net, boxes in windows[name].items()
                  if pin_net != net and any(overlaps(inside, window) for window in boxes)]
        side, depth = nearest_edge(inside, partitions[name])
        hits.append("%s %s %s in %s at (%s, %s)%s" % (
            net, layer, kind, name, microns((inside[0] + inside[2]) / 2, units), microns((inside[1] + inside[3]) / 2, units),
            " in the band of %s" % " ".join(sorted(others)) if others else ""))
        summary = by_partition.setdefault(name, {"nets": set(), "sides": {}, "depth": 0})
        summary["nets"].add(net)
        summary["sides"][side] = summary["sides"].get(side, 0) + 1
        summary["depth"] = max(summary["depth"], depth)
        record = by_net.setdefault((net, name), {"shapes": 0, "layers": set(), "sides": set(), "depth": 0})
        record["shapes"] += 1
        record["layers"].add(layer)
        record["sides"].add(side)
        record["depth"] = max(record["depth"], depth)
    result(not hits, "%d of %d top signal shapes below M6 inside a partition lie away from the pin band of their own net %s" % (
        len(hits), len(collector.low_shapes), examples(hits)))
    for name, summary in by_partition.items():
        print("INFO  %s: %d shapes of %d nets away from its pin band (%s), at most %s um inside" % (
            name, sum(summary["sides"].values()), len(summary["nets"]),
            ", ".join("%s edge %d" % item for item in sorted(summary["sides"].items())), microns(summary["depth"], units)))
    for (net, name), record in sorted(by_net.items()):
        print("INFO  away from the pin band: %s in %s, %d shapes on %s, %s edge, at most %s um inside" % (
            net, name, record["shapes"], " ".join(sorted(record["layers"])), " and ".join(sorted(record["sides"])),
            microns(record["depth"], units)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--frame", required=True)
    parser.add_argument("--checks", default="tracks bus band")
    arguments = parser.parse_args()
    checks = arguments.checks.split()

    try:
        technology = Technology(arguments.lef)
        partitions, pins, plan_free, planned = read_frame(arguments.frame)
        collector = Collector(technology, partitions)
        reader = DefReader(technology, collector)
        reader.read(arguments.def_file)
    except (ReaderError, OSError) as error:
        print("FAIL  the DEF reader stopped: %s" % error)
        return 1
    units = technology.units
    print("INFO  %d shapes read from %s, %d of %d nets with signal routing" % (
        reader.shapes, arguments.def_file, reader.routed_signal_nets, reader.nets))
    if not reader.routed_signal_nets:
        result(False, "the database has no routed signal wire, so the reserved tracks, the bus plan and the pin bands can't be checked")
        return 0
    if "tracks" in checks:
        check_tracks(reader, collector, units)
    if "bus" in checks:
        check_bus(reader, collector, partitions, plan_free, planned)
    if "band" in checks:
        check_band(reader, collector, partitions, pins, units)
    return 0


if __name__ == "__main__":
    sys.exit(main())
