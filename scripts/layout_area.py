"""Cell areas of a DEF, from the LEF views that the flow reads."""

import glob
import os
import re
from pathlib import Path

LEF_PATTERNS = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef",
]


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name, kind, width, height):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        # Fill and decap cells are spacers in the kit's LEF.
        return self.kind == "CORE SPACER"


class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.components = []


def read_masters(patterns=LEF_PATTERNS):
    """CLASS and SIZE of every site and macro in the LEFs, in um."""
    masters = {}
    for pattern in patterns:
        paths = sorted(glob.glob(os.path.expandvars(pattern)))
        if not paths:
            raise LayoutError(f"no LEF matches {pattern}")
        for path in paths:
            name = kind = None
            for line in Path(path).read_text().splitlines():
                opening = re.match(r"\s*(MACRO|SITE)\s+(\S+)\s*$", line)
                words = line.replace(";", " ").split()
                if opening:
                    name, kind = opening.group(2), None
                elif words[:1] == ["CLASS"] and name and kind is None:
                    kind = " ".join(words[1:])
                elif words[:1] == ["SIZE"] and name:
                    masters[name] = Master(name, kind or "CORE", float(words[1]), float(words[3]))
                    name = None
    return masters


def read_def(path):
    """Units, rows and components (name, master) of a DEF."""
    layout = Layout()
    section = None
    statement = ""
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+)[ ;]", statement)
                    if not match:
                        raise LayoutError(f"{path}:{number}: can't read the component '{statement.strip()}'")
                    layout.components.append((match.group(1).replace("\\", ""), match.group(2)))
                    statement = ""
            elif words[0] == "UNITS":
                layout.dbu = float(words[3])
            elif words[0] == "ROW":
                layout.rows.append(words)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
    if layout.dbu is None or not layout.components:
        raise LayoutError(f"{path} has no UNITS or no COMPONENTS")
    return layout


def core_box(layout, masters):
    """Bounding box of the rows, in um."""
    if not layout.rows:
        raise LayoutError("the DEF has no rows")
    boxes = []
    for row in layout.rows:
        text = " ".join(row)
        match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) \w+(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;", text)
        if not match:
            raise LayoutError(f"can't read the row '{text}'")
        site = masters.get(match.group(2))
        if site is None:
            raise LayoutError(f"row {match.group(1)} uses the site {match.group(2)}, which no LEF has")
        x, y = float(match.group(3)) / layout.dbu, float(match.group(4)) / layout.dbu
        columns, rows = int(match.group(5) or 1), int(match.group(6) or 1)
        step_x = float(match.group(7) or 0) / layout.dbu
        step_y = float(match.group(8) or 0) / layout.dbu
        boxes.append((x, y, x + step_x * (columns - 1) + site.width, y + step_y * (rows - 1) + site.height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def master_of(component, masters):
    name, master_name = component
    master = masters.get(master_name)
    if master is None:
        raise LayoutError(f"{name} is a {master_name}, which no LEF has")
    return master
