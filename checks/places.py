#!/usr/bin/env python3
"""Macro places and tile abstract of a speed grade against the 1.0 GHz grade's:
places.py BASE_TOP_DEF GRADE_TOP_DEF BASE_TILE_LEF GRADE_TILE_LEF"""
import re
import sys
from fractions import Fraction

MACROS = ("nfp_tile", "fakeram_256x64")
TILE = "nfp_tile"
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def macro_places(path):
    """Instance name to (master, x um, y um, orientation) for the macros of a DEF file."""
    units = None
    places = {}
    inside = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise Unreadable(f"unparsed component in {path}: {statement.strip()}")
            if words[2] in MACROS:
                match = PLACEMENT.search(statement)
                if not match or units is None:
                    raise Unreadable(f"no placement or units for {words[1]} in {path}")
                name = unescape(words[1])
                if name in places:
                    raise Unreadable(f"{name} twice in {path}")
                places[name] = (words[2], Fraction(int(match.group(2)), units),
                                Fraction(int(match.group(3)), units), match.group(4))
            statement = ""
    if not inside:
        raise Unreadable(f"no COMPONENTS in {path}")
    return places


def value(word):
    return Fraction(word) if NUMBER.match(word) else word


def tile_abstract(path):
    """SIZE of the tile's macro, and each pin's port shapes as sorted tuples."""
    size = None
    pins = {}
    pin = None
    port = False
    obstruction = False
    layer = None
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[:2] == ["MACRO", TILE]
                continue
            if words == ["END", TILE]:
                break
            if obstruction:
                obstruction = words != ["END"]
            elif statement:
                statement += words
            elif pin is None:
                if words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise Unreadable(f"unparsed SIZE in {path}: {line.strip()}")
                    size = (value(words[1]), value(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    if pin in pins:
                        raise Unreadable(f"pin {pin} twice in {path}")
                    pins[pin] = []
                elif words[0] == "OBS":
                    obstruction = True
            elif not port:
                if words[0] == "PORT":
                    port = True
                    layer = None
                elif words == ["END", pin]:
                    pin = None
            elif words == ["END"]:
                port = False
            elif words[0] == "LAYER":
                layer = words[1]
            else:
                statement = words
            if statement and statement[-1].endswith(";"):
                shape = [word.rstrip(";") for word in statement]
                pins[pin].append((layer,) + tuple(value(word) for word in shape if word))
                statement = []
    if not inside or size is None or not pins:
        raise Unreadable(f"no macro {TILE} with a SIZE and pins in {path}")
    return size, {name: sorted(shapes, key=str) for name, shapes in pins.items()}


def counted(differences):
    return f"{len(differences)} difference{'' if len(differences) == 1 else 's'}"


def um(number):
    return f"{float(number):.3f}"


def where(place):
    master, x, y, orientation = place
    return f"({um(x)}, {um(y)}) {orientation}"


def compare_places(base_path, grade_path):
    base = macro_places(base_path)
    grade = macro_places(grade_path)
    counts = ", ".join(f"{sum(1 for place in base.values() if place[0] == master)} {master}" for master in MACROS)
    differences = []
    for master in MACROS:
        if not any(place[0] == master for place in base.values()):
            differences.append(f"no {master} in {base_path}")
    for name in sorted(set(base) | set(grade)):
        if name not in grade:
            differences.append(f"{name} missing")
        elif name not in base:
            differences.append(f"{name} ({grade[name][0]}) not in the 1.0 GHz top")
        elif base[name] != grade[name]:
            differences.append(f"{name} at {where(grade[name])} for {where(base[name])}")
    if differences:
        print(f"FAIL places: {counted(differences)} in {grade_path} against {base_path} "
              f"(limit 0): {'; '.join(differences[:4])}")
        return 1
    print(f"PASS places: {counts} in {grade_path} with the names, origins and orientations of {base_path} "
          f"(limit: all)")
    return 0


def compare_abstracts(base_path, grade_path):
    base_size, base_pins = tile_abstract(base_path)
    grade_size, grade_pins = tile_abstract(grade_path)
    differences = []
    if grade_size != base_size:
        differences.append(f"SIZE {um(grade_size[0])} BY {um(grade_size[1])} for "
                           f"{um(base_size[0])} BY {um(base_size[1])}")
    for name in sorted(set(base_pins) | set(grade_pins)):
        if name not in grade_pins:
            differences.append(f"pin {name} missing")
        elif name not in base_pins:
            differences.append(f"pin {name} not in the 1.0 GHz tile")
        elif grade_pins[name] != base_pins[name]:
            moved = len(set(grade_pins[name]) - set(base_pins[name]))
            differences.append(f"pin {name}: {moved} of its {len(grade_pins[name])} shapes not among the "
                               f"1.0 GHz tile's {len(base_pins[name])}")
    shapes = sum(len(shapes) for shapes in base_pins.values())
    if differences:
        print(f"FAIL tile abstract: {counted(differences)} in {grade_path} against {base_path} "
              f"(limit 0): {'; '.join(differences[:4])}")
        return 1
    print(f"PASS tile abstract: SIZE {um(base_size[0])} BY {um(base_size[1])} and {len(base_pins)} pins with "
          f"{shapes} shapes in {grade_path} as in {base_path} (limit: all)")
    return 0


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: places.py BASE_TOP_DEF GRADE_TOP_DEF BASE_TILE_LEF GRADE_TILE_LEF")
    base_def, grade_def, base_lef, grade_lef = sys.argv[1:]
    failures = 0
    for name, compare, base, grade in (("places", compare_places, base_def, grade_def),
                                       ("tile abstract", compare_abstracts, base_lef, grade_lef)):
        try:
            failures += compare(base, grade)
        except (OSError, ValueError, Unreadable) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
