"""DEF and LEF reading for the layout checklist scripts."""

import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
DEFAULT_LEFS = [
    PLATFORM / "lef" / "bondpad_70x70.lef",
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_io" / "lef" / "sg13g2_io.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]


class LayoutError(Exception):
    pass


def read_lef_masters(paths=None):
    """Return {master: (width_um, height_um, class)} from LEF files."""
    masters = {}
    for path in paths or DEFAULT_LEFS:
        name = None
        kind = ""
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
                kind = ""
            elif name and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name] = (float(words[1]), float(words[3]), kind)
            elif name and words[:2] == ["END", name]:
                if name in masters:
                    masters[name] = masters[name][:2] + (kind,)
                name = None
    if not masters:
        raise LayoutError("no MACRO with a SIZE in the LEF files")
    return masters


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Row:
    __slots__ = ("name", "site", "x", "y", "orient", "count", "step")

    def __init__(self, name, site, x, y, orient, count, step):
        self.name = name
        self.site = site
        self.x = x
        self.y = y
        self.orient = orient
        self.count = count
        self.step = step


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path, want_nets=True):
        self.path = Path(path)
        if not self.path.is_file():
            raise LayoutError(f"no DEF at {path}")
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self._read(want_nets)
        if self.units is None or self.die is None:
            raise LayoutError(f"{path}: no UNITS or DIEAREA")
        if not self.components:
            raise LayoutError(f"{path}: no COMPONENTS")
        if want_nets and not self.nets:
            raise LayoutError(f"{path}: no NETS")

    def _read(self, want_nets):
        section = None
        statement = []
        with open(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                        xs = numbers[0::2]
                        ys = numbers[1::2]
                        self.die = tuple(value / self.units for value in (min(xs), min(ys), max(xs), max(ys)))
                    elif words[0] == "ROW":
                        self._row(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        if section.endswith("NETS") and not want_nets:
                            section = "SKIP_NETS"
                    elif words[0] in ("BLOCKAGES", "VIAS", "GROUPS", "REGIONS", "NONDEFAULTRULES"):
                        section = "SKIP_" + words[0]
                    continue
                if stripped.startswith("END "):
                    section = None
                    statement = []
                    continue
                if section.startswith("SKIP_"):
                    continue
                # Keep a net's connections and drop its wiring
                if section.endswith("NETS") and statement and statement[-1] == "+":
                    pass
                elif section.endswith("NETS") and stripped.startswith("+"):
                    statement.append("+")
                else:
                    statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        self._component(text)
                    elif section == "PINS":
                        self._pin(text)
                    elif section.endswith("NETS"):
                        self._net(text)

    def _row(self, words):
        self.rows.append(Row(words[1], words[2], float(words[3]) / self.units, float(words[4]) / self.units,
                             words[5], int(words[7]), float(words[11]) / self.units))

    def _component(self, text):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
        if not found:
            raise LayoutError(f"unparsed component: {text[:80]}")
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            self.components[name] = Component(name, master, status, float(x) / self.units,
                                              float(y) / self.units, orient)
        else:
            self.components[name] = Component(name, master, "UNPLACED", None, None, None)

    def _pin(self, text):
        found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if found:
            self.pins[found[1]] = found[2]

    def _net(self, text):
        found = re.match(r"-\s+(\S+)(.*)", text)
        if not found:
            raise LayoutError(f"unparsed net: {text[:80]}")
        name, rest = found.groups()
        rest = rest.split("+", 1)[0]
        self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)

    def core(self):
        """Bounding box of the rows."""
        if not self.rows:
            raise LayoutError(f"{self.path}: no ROW")
        return (min(row.x for row in self.rows), min(row.y for row in self.rows),
                max(row.x + row.count * row.step for row in self.rows),
                max(row.y for row in self.rows) + self.row_height())

    def row_height(self):
        ys = sorted({round(row.y, 3) for row in self.rows})
        steps = [later - earlier for earlier, later in zip(ys, ys[1:]) if later > earlier]
        if not steps:
            raise LayoutError(f"{self.path}: one row only")
        return min(steps)

    def pin_nets(self):
        """{(instance, pin): net}."""
        table = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                table[(inst, pin)] = net
        return table


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)
