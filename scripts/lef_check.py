#!/usr/bin/env python3
"""Check a block's LEF abstract against its routed layout.

The abstract must be true of the layout that it stands for:

* size: the macro is CLASS BLOCK, named as the DEF's design and the GDS's top cell, with its origin at 0 0 and
  its SIZE equal to the DEF's die area;
* pins: the abstract has the same pins as the DEF, each with the DEF's direction and use and with exactly the
  DEF's pin shapes on each layer, and every pin shape lies on metal of its layer in the GDS;
* metal: every metal shape of the GDS (M1 to M9) lies under a PIN or an OBS shape of its layer.

Via cut layers are not judged. Whether the metal under a pin belongs to the pin's own net is taken from the DEF,
whose pin shapes are the router's, not extracted from the GDS.

With --selftest the check also breaks copies of the abstract in memory (a pin moved, a pin dropped, a pin on
another layer, a wrong size, a wrong direction, an obstruction taken off one layer, a supply shape cut short, and
a pin moved alike in the abstract and a copy of the DEF, which only the GDS shows) and fails unless each broken
copy fails. Exit status 0 only when every item passes.
"""

import argparse
import copy
import re
import sys
import time

import klayout.db as kdb

METALS = ["M%d" % i for i in range(1, 10)]
# GDS layers of the kit's metals (the platform's KLayout layer map)
GDS_METAL = {"M%d" % i: (n, 0) for i, n in zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}


def to_dbu(value, dbu_per_um):
    return int(round(float(value) * dbu_per_um))


def parse_lef(path, dbu_per_um=1000):
    """Return the first MACRO of a LEF file: name, class, origin, foreign, size, pins and obstructions."""
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.replace(";", " ; ").split()
    macro = None
    i = 0

    def statement(j):
        k = j
        while tokens[k] != ";":
            k += 1
        return tokens[j:k], k + 1

    while i < len(tokens):
        if tokens[i] == "MACRO" and macro is None:
            macro = {"name": tokens[i + 1], "class": None, "origin": (0, 0), "foreign": None, "size": None,
                     "pins": {}, "obs": []}
            i += 2
            continue
        if macro is None:
            i += 1
            continue
        tok = tokens[i]
        if tok == "END" and i + 1 < len(tokens) and tokens[i + 1] == macro["name"]:
            break
        if tok == "CLASS":
            words, i = statement(i)
            macro["class"] = " ".join(words[1:])
        elif tok == "ORIGIN":
            words, i = statement(i)
            macro["origin"] = (to_dbu(words[1], dbu_per_um), to_dbu(words[2], dbu_per_um))
        elif tok == "FOREIGN":
            words, i = statement(i)
            macro["foreign"] = (words[1], tuple(to_dbu(w, dbu_per_um) for w in words[2:4]))
        elif tok == "SIZE":
            words, i = statement(i)
            macro["size"] = (to_dbu(words[1], dbu_per_um), to_dbu(words[3], dbu_per_um))
        elif tok == "PIN":
            name = tokens[i + 1]
            pin = {"direction": None, "use": None, "rects": set()}
            i += 2
            layer = None
            while not (tokens[i] == "END" and tokens[i + 1] == name):
                if tokens[i] == "DIRECTION":
                    words, i = statement(i)
                    pin["direction"] = words[1]
                elif tokens[i] == "USE":
                    words, i = statement(i)
                    pin["use"] = words[1]
                elif tokens[i] == "LAYER":
                    words, i = statement(i)
                    layer = words[1]
                elif tokens[i] == "RECT":
                    words, i = statement(i)
                    x1, y1, x2, y2 = (to_dbu(w, dbu_per_um) for w in words[1:5])
                    pin["rects"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif tokens[i] in ("POLYGON", "VIA"):
                    raise SystemExit("lef-check: FAIL: %s: pin %s has a %s, which this check does not read"
                                     % (path, name, tokens[i]))
                else:
                    i += 1
            macro["pins"][name] = pin
            i += 2
        elif tok == "OBS":
            i += 1
            layer = None
            while tokens[i] != "END":
                if tokens[i] == "LAYER":
                    words, i = statement(i)
                    layer = words[1]
                elif tokens[i] == "RECT":
                    words, i = statement(i)
                    x1, y1, x2, y2 = (to_dbu(w, dbu_per_um) for w in words[1:5])
                    macro["obs"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif tokens[i] in ("POLYGON", "VIA"):
                    raise SystemExit("lef-check: FAIL: %s: an obstruction has a %s, which this check does not read"
                                     % (path, tokens[i]))
                else:
                    i += 1
            i += 1
        else:
            i += 1
    if macro is None:
        raise SystemExit("lef-check: FAIL: %s has no MACRO" % path)
    return macro


def transform(orient, x, y):
    """DEF orientation applied to a point of a pin shape, before the placement offset."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def parse_def(path):
    """Return the DEF's design name, units, die area and pins with their absolute shapes."""
    design = None
    units = None
    die = None
    pins = {}
    pin_text = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if in_pins:
                if line.startswith("END PINS"):
                    break
                pin_text.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit("lef-check: FAIL: %s: a die area that is not a rectangle" % path)
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[0] == "PINS":
                in_pins = True
    if not (design and units and die and in_pins):
        raise SystemExit("lef-check: FAIL: %s lacks a DESIGN, UNITS, DIEAREA or PINS section" % path)
    for entry in " ".join(pin_text).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise SystemExit("lef-check: FAIL: %s: cannot read the pin entry '%s'" % (path, entry[:80]))
        name = entry.split()[1]
        head = entry.split("+ PORT")[0]
        direction = re.search(r"\+ DIRECTION (\w+)", head)
        use = re.search(r"\+ USE (\w+)", head)
        pin = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else None,
               "rects": set()}
        ports = entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]
        for port in ports:
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers or not place:
                raise SystemExit("lef-check: FAIL: %s: pin %s has a port without a layer shape or a placement"
                                 % (path, name))
            if re.search(r"\+ (POLYGON|VIA)", port):
                raise SystemExit("lef-check: FAIL: %s: pin %s has a polygon or via, which this check does not read"
                                 % (path, name))
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in layers:
                ax, ay = transform(orient, int(x1), int(y1))
                bx, by = transform(orient, int(x2), int(y2))
                pin["rects"].add((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
        pins[name] = pin
    return {"design": design, "units": units, "die": die, "pins": pins}


def load_gds(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit("lef-check: FAIL: %s has no cell %s" % (path, top_name))
    dbu_per_um = int(round(1.0 / layout.dbu))
    return layout, top, dbu_per_um


class Checker:
    def __init__(self, layout, top, gds_dbu, definition):
        self.layout = layout
        self.top = top
        self.gds_dbu = gds_dbu
        self.definition = definition
        self.store = kdb.DeepShapeStore()
        self.metal = {}
        self.bbox = {}
        self.bare = {}
        for name, (number, datatype) in GDS_METAL.items():
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            box = top.bbox_per_layer(index)
            if box.empty():
                continue
            self.bbox[name] = box
            self.metal[name] = index

    def metal_region(self, layer):
        if layer not in self.metal:
            return kdb.Region()
        if not isinstance(self.metal[layer], kdb.Region):
            self.metal[layer] = kdb.Region(self.top.begin_shapes_rec(self.metal[layer]), self.store)
        return self.metal[layer]

    def scale(self, value):
        """A LEF or DEF value in its own units (1,000 per um) in GDS units."""
        return value * self.gds_dbu // self.definition["units"]

    def box(self, rect):
        return kdb.Box(*(self.scale(v) for v in rect[1:]))

    def check(self, macro, verbose=True):
        """Return the list of failures of one abstract."""
        failures = []
        notes = []
        d = self.definition
        if macro["name"] != d["design"] or self.top.name != d["design"]:
            failures.append("name: MACRO %s, DEF design %s, GDS top cell %s" % (macro["name"], d["design"],
                                                                              self.top.name))
        if macro["class"] != "BLOCK":
            failures.append("class: %s, not BLOCK" % macro["class"])
        if macro["origin"] != (0, 0):
            failures.append("origin: %s, not 0 0" % (macro["origin"],))
        if macro["foreign"] and (macro["foreign"][0] != d["design"] or macro["foreign"][1] not in ((), (0, 0))):
            failures.append("foreign: %s" % (macro["foreign"],))
        die = d["die"]
        size = (die[2] - die[0], die[3] - die[1])
        if die[:2] != (0, 0):
            failures.append("die: the DEF's die starts at %d %d, not 0 0" % die[:2])
        if macro["size"] != size:
            failures.append("size: LEF %s, DEF die %s (database units)" % (macro["size"], size))
        else:
            notes.append("size %.3f x %.3f um equals the DEF's die" % (size[0] / d["units"], size[1] / d["units"]))
        lef_pins = set(macro["pins"])
        def_pins = set(d["pins"])
        for name in sorted(def_pins - lef_pins)[:10]:
            failures.append("pins: %s is in the DEF but not in the abstract" % name)
        for name in sorted(lef_pins - def_pins)[:10]:
            failures.append("pins: %s is in the abstract but not in the DEF" % name)
        if len(def_pins ^ lef_pins) > 20:
            failures.append("pins: %d pins differ in all" % len(def_pins ^ lef_pins))
        shape_faults = 0
        cover = {}
        pin_shapes = {}
        pin_rects = {}
        for name in sorted(lef_pins & def_pins):
            lp, dp = macro["pins"][name], d["pins"][name]
            if lp["direction"] != dp["direction"]:
                failures.append("pins: %s is %s in the abstract and %s in the DEF" % (name, lp["direction"],
                                                                                   dp["direction"]))
            if lp["use"] != dp["use"]:
                failures.append("pins: %s has use %s in the abstract and %s in the DEF" % (name, lp["use"], dp["use"]))
            if lp["rects"] != dp["rects"]:
                shape_faults += 1
                if shape_faults <= 10:
                    extra = sorted(lp["rects"] - dp["rects"])[:2]
                    missing = sorted(dp["rects"] - lp["rects"])[:2]
                    failures.append("pins: %s: shapes differ; only in the abstract %s; only in the DEF %s"
                                    % (name, extra, missing))
            for rect in lp["rects"]:
                pin_shapes.setdefault(rect[0], kdb.Region()).insert(self.box(rect))
                pin_rects.setdefault(rect[0], set()).add(rect)
                cover.setdefault(rect[0], kdb.Region()).insert(self.box(rect))
        if shape_faults > 10:
            failures.append("pins: %d pins in all have shapes that differ from the DEF's" % shape_faults)
        if not failures:
            notes.append("%d pins equal the DEF's in name, direction, use and shape" % len(lef_pins))
        # Every pin shape on metal of its layer
        bare = 0
        for layer, region in sorted(pin_shapes.items()):
            if layer not in GDS_METAL:
                failures.append("pins: a pin shape on %s, which is not a metal layer" % layer)
                continue
            # The same pin shapes give the same answer, so the broken copies of the self-test reuse it.
            key = (layer, frozenset(pin_rects[layer]))
            if key not in self.bare:
                left = region.merged() - self.metal_region(layer)
                self.bare[key] = (left.count(), None if left.is_empty() else str(next(iter(left.each())).bbox()))
            count, first = self.bare[key]
            if count:
                bare += count
                failures.append("pins: %d pieces of pin shape on %s have no %s metal under them in the GDS, "
                                "the first at %s" % (count, layer, layer, first))
        if not bare:
            notes.append("every pin shape lies on metal of its layer in the GDS")
        # Every metal shape under a PIN or an OBS
        for rect in macro["obs"]:
            cover.setdefault(rect[0], kdb.Region()).insert(self.box(rect))
        for layer in METALS:
            if layer not in self.bbox:
                continue
            covering = cover.get(layer, kdb.Region()).merged()
            if (kdb.Region(self.bbox[layer]) - covering).is_empty():
                notes.append("%s: all metal (box %s) lies under the abstract's shapes" % (layer, self.bbox[layer]))
                continue
            left = self.metal_region(layer) - covering
            if left.is_empty():
                notes.append("%s: all metal lies under the abstract's shapes" % layer)
            else:
                failures.append("metal: %d pieces of %s lie under no PIN or OBS shape, the first at %s"
                                % (left.count(), layer, next(iter(left.each())).bbox()))
        if verbose:
            for note in notes:
                print("lef-check: pass  %s" % note)
        return failures


def selftest(checker, macro):
    """Each broken copy of a passing abstract must fail."""
    cases = []
    signal = next(n for n, p in sorted(macro["pins"].items()) if p["use"] == "SIGNAL")
    supply = next((n for n, p in sorted(macro["pins"].items()) if p["use"] in ("POWER", "GROUND")), None)

    def moved(m):
        rect = sorted(m["pins"][signal]["rects"])[0]
        m["pins"][signal]["rects"].discard(rect)
        m["pins"][signal]["rects"].add((rect[0], rect[1] - 1000, rect[2], rect[3] - 1000, rect[4]))
    cases.append(("pin %s moved by 1 um" % signal, moved))

    def dropped(m):
        del m["pins"][signal]
    cases.append(("pin %s dropped" % signal, dropped))

    def relayered(m):
        rect = sorted(m["pins"][signal]["rects"])[0]
        m["pins"][signal]["rects"].discard(rect)
        m["pins"][signal]["rects"].add(("M2" if rect[0] != "M2" else "M3",) + rect[1:])
    cases.append(("pin %s on another layer" % signal, relayered))

    def resized(m):
        m["size"] = (m["size"][0] - 54, m["size"][1])
    cases.append(("width 0.054 um short", resized))

    def redirected(m):
        pin = m["pins"][signal]
        pin["direction"] = "OUTPUT" if pin["direction"] != "OUTPUT" else "INPUT"
    cases.append(("pin %s with the other direction" % signal, redirected))

    layer = next((name for name in ("M3", "M2", "M1") if name in checker.bbox), None)
    if layer:
        def unobstructed(m):
            m["obs"] = [r for r in m["obs"] if r[0] != layer]
        cases.append(("obstruction taken off %s" % layer, unobstructed))

    def moved_both(m, d):
        """Moved alike in the abstract and the DEF, so that only the GDS shows it."""
        for pins in (m["pins"], d["pins"]):
            rect = sorted(pins[signal]["rects"])[0]
            pins[signal]["rects"].discard(rect)
            pins[signal]["rects"].add((rect[0], rect[1], rect[2] - 2000, rect[3], rect[4] - 2000))
    cases.append(("pin %s moved 2 um in the abstract and DEF" % signal, moved_both))

    if supply:
        def supply_short(m):
            rect = max(m["pins"][supply]["rects"], key=lambda r: (r[3] - r[1]) * (r[4] - r[2]))
            m["pins"][supply]["rects"].discard(rect)
            if rect[3] - rect[1] >= rect[4] - rect[2]:
                rect = (rect[0], rect[1], rect[2], rect[3] - (rect[3] - rect[1]) // 4, rect[4])
            else:
                rect = (rect[0], rect[1], rect[2], rect[3], rect[4] - (rect[4] - rect[2]) // 4)
            m["pins"][supply]["rects"].add(rect)
        cases.append(("one shape of %s cut short" % supply, supply_short))

    bad = 0
    for name, change in cases:
        broken = copy.deepcopy(macro)
        definition = checker.definition
        if change.__code__.co_argcount == 2:
            checker.definition = copy.deepcopy(definition)
            change(broken, checker.definition)
        else:
            change(broken)
        failures = checker.check(broken, verbose=False)
        checker.definition = definition
        if failures:
            print("lef-check: selftest: %-40s fails as it should (%s)" % (name, failures[0][:100]))
        else:
            print("lef-check: selftest: FAIL: %s passed" % name)
            bad += 1
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    start = time.time()
    definition = parse_def(args.def_file)
    macro = parse_lef(args.lef, definition["units"])
    layout, top, gds_dbu = load_gds(args.gds, definition["design"])
    checker = Checker(layout, top, gds_dbu, definition)
    failures = checker.check(macro)
    for failure in failures:
        print("lef-check: FAIL  %s" % failure)
    bad = selftest(checker, macro) if args.selftest else 0
    if failures or bad:
        print("lef-check: FAIL: %s is not true of its layout (%d faults%s), %.0f s"
              % (args.lef, len(failures), ", %d broken copies passed" % bad if bad else "", time.time() - start))
        return 1
    print("lef-check: PASS: %s is true of %s and %s%s, %.0f s"
          % (args.lef, args.def_file, args.gds, " (every broken copy failed)" if args.selftest else "",
             time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
