#!/usr/bin/env python3
"""Masks that a change rewrote: the routing of every net in two DEFs, compared layer by layer."""

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_SETTINGS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                "PROPERTY", "SHIELDNET", "XTALK", "VOLTAGE", "WIDTH", "SPACING", "NONDEFAULTRULE", "SHAPE"}
ENDS = {"NEW", "+", ";"}


class Unreadable(Exception):
    pass


def tokens_of(text):
    if '"' in text or "#" in text:
        text = re.sub(r"(?m)^\s*#.*$", "", text)
        return re.findall(r'"[^"]*"|\S+', text)
    return text.split()


# technology LEF

def lef_tokens(text):
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def skip_block(words, k, name):
    while k < len(words) - 1 and not (words[k] == "END" and words[k + 1] == name):
        k += 1
    if k >= len(words) - 1:
        raise Unreadable(f"block {name} has no END")
    return k + 2


def statements(words, k, name):
    """Statements of a block up to END name, each a list of words without its semicolon."""
    found, current = [], []
    while k < len(words):
        word = words[k]
        if word == "END" and not current and k + 1 < len(words) and words[k + 1] == name:
            return found, k + 2
        if word == ";":
            found.append(current)
            current = []
        else:
            current.append(word)
        k += 1
    raise Unreadable(f"block {name} has no END")


def read_lef(path, stack, vias):
    try:
        words = lef_tokens(Path(path).read_text(encoding="latin-1"))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    try:
        lef_blocks(words, stack, vias)
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: not read ({error})")
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}")


def lef_blocks(words, stack, vias):
    k = 0
    while k < len(words):
        word = words[k]
        if word == "LAYER":
            name = words[k + 1]
            body, k = statements(words, k + 2, name)
            kinds = [line[1] for line in body if len(line) == 2 and line[0] == "TYPE"]
            if kinds and kinds[0] in ("ROUTING", "CUT") and name not in stack:
                stack.append(name)
        elif word == "VIA":
            name = words[k + 1]
            k += 2
            if words[k].upper() in ("DEFAULT", "GENERATED"):
                k += 1
            body, k = statements(words, k, name)
            vias.setdefault(name, lef_via(name, body))
        elif word in ("MACRO", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            k = skip_block(words, k + 2, words[k + 1])
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE",
                      "IRDROP", "DIELECTRIC"):
            k = skip_block(words, k + 1, word)
        elif word == "BEGINEXT":
            while k < len(words) and words[k] != "ENDEXT":
                k += 1
            k += 1
        elif word == "END":
            k += 2
        else:
            while k < len(words) and words[k] != ";":
                k += 1
            k += 1


def lef_via(name, body):
    """A LEF via in microns: shapes by layer, or the settings of a generated via."""
    shapes, settings, layer = {}, {}, None
    for line in body:
        if not line:
            continue
        if line[0] == "LAYER":
            layer = line[1]
            shapes.setdefault(layer, [])
        elif line[0] in ("RECT", "POLYGON"):
            values = line[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None:
                raise Unreadable(f"via {name} draws a shape before naming a layer")
            shapes[layer].append([float(value) for value in values])
        elif line[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                         "OFFSET", "PATTERN"):
            settings[line[0]] = line[1:]
    return ("lef", shapes, settings)


# DEF sections

def section(text, name, required=False):
    start = re.search(rf"^\s*{name}\b[^;\n]*;", text, re.M)
    if not start:
        if required:
            raise Unreadable(f"no {name} section")
        return None
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise Unreadable(f"{name} section has no END {name}")
    return text[start.end():end.start()]


def def_vias(text):
    vias = {}
    body = section(text, "VIAS")
    if body is None:
        return vias
    words = tokens_of(body)
    k = 0
    while k < len(words):
        if words[k] != "-":
            raise Unreadable(f"VIAS: {words[k]!r} where a via should start")
        name = words[k + 1]
        end = words.index(";", k)
        shapes, settings = {}, {}
        parts = " ".join(words[k + 2:end]).split("+")[1:]
        for part in parts:
            fields = part.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword in ("RECT", "POLYGON"):
                layer, rest = fields[1], fields[2:]
                numbers = [int(value) for value in rest if value not in ("(", ")")]
                shapes.setdefault(layer, []).append(numbers)
            elif keyword == "MASK":
                continue
            else:
                settings[keyword] = fields[1:]
        vias[name] = ("def", shapes, settings)
        k = end + 1
    return vias


# via shapes

def turn(x, y, orient):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x), "FN": (-x, y), "FS": (x, -y),
            "FW": (y, x), "FE": (-y, -x)}[orient]


def generated_shapes(name, settings, scale):
    """Rectangles of a via given by rule: a cut array centred on the origin, metals enclosing it."""
    try:
        cut_x, cut_y = (scale(value) for value in settings["CUTSIZE"])
        bottom, cut, top = settings["LAYERS"]
        space_x, space_y = (scale(value) for value in settings["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (scale(value) for value in settings["ENCLOSURE"])
        rows, columns = (int(value) for value in settings.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (scale(value) for value in settings.get("ORIGIN", ["0", "0"]))
        offsets = [scale(value) for value in settings.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise Unreadable(f"generated via {name} lacks or garbles {error}")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    cuts = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            cuts.append([x, y, x + cut_x, y + cut_y])
    # a pattern leaves cuts out, so it goes into the cut key as written instead of being decoded
    if "PATTERN" in settings:
        cuts.append(["PATTERN", *settings["PATTERN"]])
    shapes = {cut: cuts}
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, *offsets[:2]),
                                                          (top, top_x, top_y, *offsets[2:])):
        x, y = origin_x + shift_x, origin_y + shift_y
        shapes[layer] = [[x - width / 2 - enclose_x, y - height / 2 - enclose_y,
                          x + width / 2 + enclose_x, y + height / 2 + enclose_y]]
    return shapes


class Vias:
    """Via definitions of one DEF and the LEFs, placed as interned shape keys per layer."""

    def __init__(self, stack, lef_vias, own_vias, units, geometry):
        self.rank = {layer: index for index, layer in enumerate(stack)}
        self.lef_vias = lef_vias
        self.own_vias = own_vias
        self.units = units
        self.geometry = geometry
        self.placed = {}

    def place(self, name, orient):
        key = (name, orient)
        if key in self.placed:
            return self.placed[key]
        if name in self.own_vias:
            origin, shapes, settings = self.own_vias[name]
        elif name in self.lef_vias:
            origin, shapes, settings = self.lef_vias[name]
        else:
            raise Unreadable(f"via {name} is defined neither in the DEF nor in a LEF")

        def scale(value):
            number = float(value)
            return round(number * self.units) if origin == "lef" else number

        if settings.get("CUTSIZE"):
            shapes = generated_shapes(name, settings, scale)
        elif origin == "lef":
            shapes = {layer: [[scale(value) for value in numbers] for numbers in found]
                      for layer, found in shapes.items()}
        unknown = [layer for layer in shapes if layer not in self.rank]
        if not shapes or unknown:
            raise Unreadable(f"via {name} has layers that no LEF gives as routing or cut: "
                             f"{' '.join(unknown) or 'none'}")
        ordered = sorted(shapes, key=self.rank.get)
        if len(ordered) != 3:
            raise Unreadable(f"via {name} has {len(ordered)} layers ({' '.join(ordered)}), not metal, cut, metal")
        by_layer = []
        for layer in ordered:
            drawn = []
            for numbers in shapes[layer]:
                if numbers and numbers[0] == "PATTERN":
                    drawn.append(tuple(numbers))
                    continue
                corners = [turn(numbers[index], numbers[index + 1], orient)
                           for index in range(0, len(numbers) - 1, 2)]
                if len(corners) == 2:
                    (x1, y1), (x2, y2) = corners
                    corners = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                drawn.append(tuple(corners))
            shape = tuple(sorted(drawn, key=repr))
            by_layer.append((layer, self.geometry.setdefault(shape, len(self.geometry))))
        self.placed[key] = (ordered[0], ordered[2], by_layer)
        return self.placed[key]


# routing

class Routing:
    """Shape keys of every net, by net and layer."""

    def __init__(self, vias, stack):
        self.vias = vias
        self.layers = set(stack)
        self.nets = {}
        self.current = {}

    def add(self, net, layer, key):
        self.current.setdefault(layer, []).append(key)

    def add_via(self, net, layer, name, orient, x, y, mask):
        bottom, top, by_layer = self.vias.place(name, orient)
        mask = mask.rjust(3, "0") if mask else "000"
        for (cut_layer, shape), digit in zip(by_layer, (mask[2], mask[1], mask[0])):
            self.add(net, cut_layer, (shape, x, y, digit))
        if layer == bottom:
            return top
        if layer == top:
            return bottom
        if layer is None:
            return top
        raise Unreadable(f"net {net}: via {name} at ({x} {y}) does not land on {layer}")

    def path(self, words, k, net, layer, width, style, arrays):
        """Routing points of one wire from words[k]; returns the index of the word after them."""
        previous = None
        mask = ""
        while words[k] not in ENDS:
            word = words[k]
            if word == "(" or word == "VIRTUAL":
                virtual = word == "VIRTUAL"
                if virtual:
                    k += 1
                    if words[k] != "(":
                        raise Unreadable(f"net {net}: VIRTUAL without a point")
                x, y = words[k + 1], words[k + 2]
                if words[k + 3] == ")":
                    extension = ""
                    k += 4
                elif words[k + 4] == ")":
                    extension = words[k + 3]
                    k += 5
                else:
                    raise Unreadable(f"net {net}: point ( {x} {y} {words[k + 3]} ... is not closed")
                if previous is None and (x == "*" or y == "*"):
                    raise Unreadable(f"net {net}: first point of a wire uses *")
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                point = (x, y, extension)
                # the status (ROUTED, FIXED, COVER) and SHAPE stay out of the key because they draw nothing
                if previous is not None and not virtual:
                    ends = (previous, point) if (previous[0], previous[1], str(previous[2])) <= \
                        (x, y, str(extension)) else (point, previous)
                    self.add(net, layer, ("w", width, style, mask, *ends[0], *ends[1]))
                previous = point
                mask = ""
            elif word == "MASK":
                mask = words[k + 1]
                k += 2
            elif word == "RECT":
                if previous is None or words[k + 1] != "(" or words[k + 6] != ")":
                    raise Unreadable(f"net {net}: RECT without a point or four offsets")
                x1, y1, x2, y2 = (int(value) for value in words[k + 2:k + 6])
                x, y = previous[0], previous[1]
                self.add(net, layer, ("r", mask, x + x1, y + y1, x + x2, y + y2))
                mask = ""
                k += 7
            else:
                if previous is None:
                    raise Unreadable(f"net {net}: {word} before the first point of a wire")
                orient = "N"
                k += 1
                if words[k] in ORIENTS:
                    orient = words[k]
                    k += 1
                places = [(previous[0], previous[1])]
                if arrays and words[k] == "DO":
                    if words[k + 2] != "BY" or words[k + 4] != "STEP":
                        raise Unreadable(f"net {net}: via array {word} is not DO n BY n STEP x y")
                    columns, rows, step_x, step_y = (int(words[k + index]) for index in (1, 3, 5, 6))
                    places = [(previous[0] + column * step_x, previous[1] + row * step_y)
                              for row in range(rows) for column in range(columns)]
                    k += 7
                for x, y in places:
                    new_layer = self.add_via(net, layer, word, orient, x, y, mask)
                layer = new_layer
                mask = ""
        return k

    def regular(self, words, k, net, rule):
        while True:
            layer = words[k]
            k += 1
            width = ("rule", rule)
            style = ""
            if words[k] == "TAPER":
                width = ("rule", "")
                k += 1
            elif words[k] == "TAPERRULE":
                width = ("rule", words[k + 1])
                k += 2
            if words[k] == "STYLE":
                style = words[k + 1]
                k += 2
            k = self.path(words, k, net, layer, width, style, False)
            if words[k] != "NEW":
                return k
            k += 1

    def special(self, words, k, net):
        while True:
            layer = words[k]
            try:
                width = int(words[k + 1])
            except ValueError:
                raise Unreadable(f"net {net}: special wire on {layer} has no width ({words[k + 1]!r})")
            k += 2
            style = ""
            while words[k] == "+" and words[k + 1] in ("SHAPE", "STYLE"):
                if words[k + 1] == "STYLE":
                    style = words[k + 2]
                k += 3
            k = self.path(words, k, net, layer, width, style, True)
            if words[k] != "NEW":
                return k
            k += 1

    def points(self, words, k, net):
        found = []
        while words[k] == "(":
            if words[k + 3] != ")":
                raise Unreadable(f"net {net}: point ( {words[k + 1]} {words[k + 2]} ... is not closed")
            x, y = words[k + 1], words[k + 2]
            x = found[-1][0] if x == "*" and found else x
            y = found[-1][1] if y == "*" and found else y
            found.append((int(x), int(y)))
            k += 4
        return found, k

    def net(self, words, k, end, special):
        """One net statement, words[k] being its name and words[end] its semicolon."""
        name = words[k]
        k += 1
        statement = words[k:end]
        rule = statement[statement.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in statement else ""
        while k < end and words[k] != "+":
            if words[k] == "(":
                close = words.index(")", k)
                k = close + 1
            else:
                k += 1
        self.current = self.nets.setdefault(name, {})
        mask = ""
        while k < end:
            if words[k] != "+":
                raise Unreadable(f"net {name}: {words[k]!r} where + should start a statement")
            keyword = words[k + 1]
            k += 2
            if keyword in STATUSES:
                mask = ""
                if keyword == "SHIELD":
                    k += 1
                if words[k] in ("+", ";"):
                    continue
                k = self.special(words, k, name) if special else self.regular(words, k, name, rule)
            elif keyword == "MASK":
                mask = words[k]
                k += 1
            elif special and keyword == "RECT":
                layer = words[k]
                k += 1
                shape_mask = mask
                if words[k] == "+" and words[k + 1] == "MASK":
                    shape_mask = words[k + 2]
                    k += 3
                corners, k = self.points(words, k, name)
                if len(corners) != 2:
                    raise Unreadable(f"net {name}: RECT on {layer} has {len(corners)} points")
                (x1, y1), (x2, y2) = corners
                self.add(name, layer, ("r", shape_mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif special and keyword == "POLYGON":
                layer = words[k]
                k += 1
                shape_mask = mask
                if words[k] == "+" and words[k + 1] == "MASK":
                    shape_mask = words[k + 2]
                    k += 3
                corners, k = self.points(words, k, name)
                if len(corners) < 3:
                    raise Unreadable(f"net {name}: POLYGON on {layer} has {len(corners)} points")
                self.add(name, layer, ("p", shape_mask, *corners))
            elif special and keyword == "VIA":
                via = words[k]
                k += 1
                via_mask = mask
                if words[k] == "+" and words[k + 1] == "MASK":
                    via_mask = words[k + 2]
                    k += 3
                orient = "N"
                if words[k] in ORIENTS:
                    orient = words[k]
                    k += 1
                places, k = self.points(words, k, name)
                if not places:
                    raise Unreadable(f"net {name}: VIA {via} has no point")
                for x, y in places:
                    self.add_via(name, None, via, orient, x, y, via_mask)
            elif keyword in NET_SETTINGS:
                while words[k] not in ("+", ";"):
                    k += 1
            else:
                raise Unreadable(f"net {name}: statement + {keyword} is not read by this script")
            if k > end:
                raise Unreadable(f"net {name}: statement runs past its semicolon")
        unknown = sorted(self.current.keys() - self.layers)
        if unknown:
            raise Unreadable(f"net {name}: {' '.join(unknown)} not a routing or cut layer of the LEFs")

    def section(self, body, special):
        words = tokens_of(body)
        words.append(";")
        k = 0
        while k < len(words) - 1:
            if words[k] != "-":
                raise Unreadable(f"{'SPECIALNETS' if special else 'NETS'}: {words[k]!r} where a net should start")
            end = words.index(";", k)
            try:
                self.net(words, k + 1, end, special)
            except (IndexError, ValueError) as error:
                raise Unreadable(f"net {words[k + 1]}: routing not read ({error})")
            k = end + 1


def statements_of(body):
    if body is None:
        return None
    return Counter(" ".join(words.split()) for words in (" ".join(tokens_of(body))).split(" ;")
                   if words.strip())


def read_def(path, stack, lef_vias, geometry):
    try:
        text = Path(path).read_text(encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    try:
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise Unreadable("no UNITS DISTANCE MICRONS")
        units = int(units.group(1))
        nets = section(text, "NETS", required=True)
        special = section(text, "SPECIALNETS")
        routing = Routing(Vias(stack, lef_vias, def_vias(text), units, geometry), stack)
        if special is not None:
            routing.section(special, True)
        routing.section(nets, False)
        base = {name: statements_of(section(text, name)) for name in ("COMPONENTS", "PINS")}
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}")
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: not read ({error})")
    return units, routing, base


def compare(start, final, stack):
    differing = {layer: 0 for layer in stack}
    balance = {layer: Counter() for layer in stack}
    for name in start.nets.keys() | final.nets.keys():
        before = start.nets.get(name, {})
        after = final.nets.get(name, {})
        for layer in before.keys() | after.keys():
            old, new = before.get(layer, []), after.get(layer, [])
            if old == new or (len(old) == len(new) and Counter(old) == Counter(new)):
                continue
            differing[layer] += 1
            balance[layer].update(old)
            balance[layer].subtract(new)
    return differing, balance


def base_line(name, before, after):
    if before is None or after is None:
        present = "start" if before is not None else "final" if after is not None else "neither"
        return f"{name}: not compared, section in {present} only" if present != "neither" \
            else f"{name}: not compared, in neither DEF"
    if before == after:
        count = sum(before.values())
        return f"{name}: equal, {count} statement{'' if count == 1 else 's'}"
    gone = sum((before - after).values())
    added = sum((after - before).values())
    return f"{name}: differ, {gone} statements only in start, {added} only in final"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then any LEF with more vias")
    parser.add_argument("--out", type=Path, help="file that gets the list of changed layers")
    arguments = parser.parse_args()

    began = time.monotonic()
    try:
        stack, lef_vias = [], {}
        for path in arguments.lef:
            read_lef(path, stack, lef_vias)
        if not stack:
            raise Unreadable(f"no routing or cut layer in {', '.join(arguments.lef)}")
        geometry = {}
        start_units, start, start_base = read_def(arguments.start, stack, lef_vias, geometry)
        final_units, final, final_base = read_def(arguments.final, stack, lef_vias, geometry)
        if start_units != final_units:
            raise Unreadable(f"units differ: {start_units} and {final_units} per micron")
    except Unreadable as error:
        print(f"changed_layers: cannot compare: {error}", file=sys.stderr)
        return 2

    differing, balance = compare(start, final, stack)
    changed = []
    print(f"{'layer':<6} {'masks':<10} {'nets differ':>11} {'shapes only in start':>21} {'only in final':>14}")
    for layer in stack:
        gone = sum(count for count in balance[layer].values() if count > 0)
        added = -sum(count for count in balance[layer].values() if count < 0)
        # shapes that only passed from one net to another leave the mask as it was
        verdict = "changed" if gone or added else "same"
        if gone or added:
            changed.append(layer)
        print(f"{layer:<6} {verdict:<10} {differing[layer]:>11} {gone:>21} {added:>14}")

    print()
    for label, ours, theirs in (("start", start, final), ("final", final, start)):
        alone = sorted(name for name in ours.nets if name not in theirs.nets)
        shown = ", ".join(alone[:5]) + (", ..." if len(alone) > 5 else "")
        print(f"nets only in {label}: {len(alone)}" + (f" ({shown})" if alone else ""))
    print(f"nets compared: {len(start.nets)} in start, {len(final.nets)} in final")
    for name in ("COMPONENTS", "PINS"):
        print(base_line(name, start_base[name], final_base[name]))
    print(f"read and compared in {time.monotonic() - began:.1f} s")

    listed = " ".join(changed) if changed else "none"
    if arguments.out:
        arguments.out.write_text(listed + "\n")
    print(f"changed_layers: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
