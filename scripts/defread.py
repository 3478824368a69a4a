# DEF and LEF reading for the project's own checks

import gzip
import re


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef_sizes(paths):
    """Return {macro: (width, height, class, site)} from LEF files."""
    sizes = {}
    pins = {}
    for path in paths:
        name = None
        klass = ""
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    klass = ""
                    pins[name] = {}
                elif name and words[0] == "CLASS" and pin is None:
                    klass = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]), klass)
                elif name and words[0] == "PIN":
                    pin = words[1]
                    pins[name][pin] = {"direction": "", "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    pins[name][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    pins[name][pin]["use"] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if name in sizes:
                        width, height, _ = sizes[name]
                        sizes[name] = (width, height, klass)
                    name = None
    return sizes, pins


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.blockages = []
        self.wire_layers = set()
        self._parse(path)

    def _parse(self, path):
        with open_text(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            self.die = tuple(int(value) / self.units for value in match.groups())
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append({
                "site": match.group(2),
                "x": int(match.group(3)) / self.units,
                "y": int(match.group(4)) / self.units,
                "count": int(match.group(6)),
                "step": int(match.group(8)) / self.units,
            })
        self._sections(text)

    def _section(self, text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";\n")]

    def _sections(self, text):
        for entry in self._section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            record = {"master": match.group(2), "placed": bool(place)}
            if place:
                record["status"] = place.group(1)
                record["x"] = int(place.group(2)) / self.units
                record["y"] = int(place.group(3)) / self.units
                record["orient"] = place.group(4)
            self.components[name] = record
        for entry in self._section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            record = {"net": match.group(2)}
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            record["direction"] = direction.group(1) if direction else ""
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            record["use"] = use.group(1) if use else "SIGNAL"
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            record["layer"] = layer.group(1) if layer else None
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if place:
                record["x"] = int(place.group(2)) / self.units
                record["y"] = int(place.group(3)) / self.units
            self.pins[match.group(1).replace("\\", "")] = record
        for entry in self._section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            body = match.group(2)
            head = body.split("+")[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", body):
                self.wire_layers.add(layer)
        for entry in self._section(text, "BLOCKAGES"):
            kind = "placement" if "PLACEMENT" in entry else "routing"
            partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
            soft = "+ SOFT" in entry
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                box = tuple(int(value) / self.units for value in rect)
                self.blockages.append({"kind": kind, "box": box, "partial": float(partial.group(1)) if partial else None, "soft": soft})

    def pin_side(self, name, tolerance=1.0):
        pin = self.pins[name]
        if "x" not in pin:
            return None
        x0, y0, x1, y1 = self.die
        distances = {
            "west": abs(pin["x"] - x0),
            "east": abs(x1 - pin["x"]),
            "south": abs(pin["y"] - y0),
            "north": abs(y1 - pin["y"]),
        }
        side = min(distances, key=distances.get)
        if distances[side] > tolerance:
            return "inside"
        return side

    def core_box(self):
        ys = sorted({row["y"] for row in self.rows})
        pitch = min((b - a for a, b in zip(ys, ys[1:])), default=0.27)
        x0 = min(row["x"] for row in self.rows)
        y0 = ys[0]
        x1 = max(row["x"] + row["count"] * row["step"] for row in self.rows)
        y1 = ys[-1] + pitch
        return (x0, y0, x1, y1)
