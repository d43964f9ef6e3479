"""Small readers of LEF, DEF and the flow's Tcl settings, enough for the project's floorplan checks."""

import re
from pathlib import Path

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class FormatError(Exception):
    pass


def read_lef(paths):
    """Masters by name: width and height in microns, and class."""
    masters = {}
    for path in paths:
        name = None
        definitions = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                definitions = False
            elif definitions:
                continue
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"width": None, "height": None, "class": ""}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    for name, master in masters.items():
        if master["width"] is None:
            raise FormatError(f"LEF macro {name} has no SIZE")
    return masters


def transform(orientation, x, y):
    """A point of a pin shape turned by the pin's orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def sections(text):
    """Statements of each DEF section, split at the semicolons."""
    found = {}
    for name, body in re.findall(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
                                 text, re.M | re.S):
        found[name] = [statement.strip() for statement in body.split(";") if statement.strip()]
    return found


def statement_name(statement, path, kind):
    head = re.match(r"-\s+(\S+)", statement)
    if not head:
        raise FormatError(f"{path}: unreadable {kind}: {statement[:80]}")
    return head.group(1)


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not design or not units or not die:
        raise FormatError(f"{path}: DESIGN, UNITS or DIEAREA is missing")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise FormatError(f"{path}: unreadable DIEAREA")

    rows = []
    for name, site, x, y, orientation, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        rows.append({"name": name, "site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "count": int(count_x) * int(count_y), "step": max(int(step_x), int(step_y)) / scale})

    parts = sections(text)
    if "COMPONENTS" not in parts or "PINS" not in parts:
        raise FormatError(f"{path}: COMPONENTS or PINS is missing")

    components = []
    for statement in parts["COMPONENTS"]:
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not head:
            raise FormatError(f"{path}: unreadable component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        component = {"name": head.group(1), "master": head.group(2), "placed": bool(place)}
        if place:
            if place.group(4) not in ORIENTATIONS:
                raise FormatError(f"{path}: unknown orientation in: {statement[:80]}")
            component.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                             orientation=place.group(4))
        if halo:
            component["halo"] = tuple(int(value) / scale for value in halo.groups())
        components.append(component)

    pins = []
    for statement in parts["PINS"]:
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pin = {"name": statement_name(statement, path, "pin"), "use": use.group(1) if use else "SIGNAL",
               "shapes": []}
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            origin_x, origin_y = int(place.group(2)), int(place.group(3))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    port):
                corners = [transform(place.group(4), int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        pins.append(pin)

    special = {}
    for statement in parts.get("SPECIALNETS", []):
        name = statement_name(statement, path, "special net")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layers = set(re.findall(r"(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW)\s+(\S+)", statement))
        layers |= set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement))
        special[name] = {"use": use.group(1) if use else "", "layers": layers}

    wiring = {}
    for statement in parts.get("NETS", []):
        name = statement_name(statement, path, "net")
        layers = set(re.findall(r"(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)", statement))
        if layers:
            wiring[name] = layers

    return {"design": design.group(1), "die": points, "rows": rows, "components": components,
            "pins": pins, "special": special, "wiring": wiring}


def component_box(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise FormatError(f"no LEF for master {component['master']} of {component['name']}")
    width, height = master["width"], master["height"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a Tcl settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}\"")
    return settings


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    if not found:
        raise FormatError(f"not a metal layer: {name}")
    return int(found.group(1))


def layer_range(text):
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high or low)
