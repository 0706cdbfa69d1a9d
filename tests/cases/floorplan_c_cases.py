#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;$", re.M)
DIE = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", re.M)
ROW = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", re.M)
PIN = re.compile(r"^\s+- (\S+) \+ NET ")
SHAPE = re.compile(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"^(.*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$")
MACRO = re.compile(r"^(\s+- (\S+) fakeregfile_128x64 \+ (?:FIXED|PLACED|FIRM) \( )(\d+) (\d+) \) (\S+) ;$")

# revision B moves the pass-through exit 938 M5 tracks east, and its reserve covers 3.24 um of rows
BAND_SHIFT = 45.024
BAND_WIDTH = 271 * 0.096
RESERVE_HEIGHT = 3.24


def pins(lines):
    """Line index, name, origin and first shape of every placed pin."""
    name = None
    shape = None
    in_pins = False
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        if not in_pins:
            continue
        if match := PIN.match(line):
            name = match.group(1)
            shape = None
        elif shape is None and (match := SHAPE.search(line)):
            shape = tuple(int(value) for value in match.groups())
        elif match := PLACE.match(line):
            yield index, name, int(match.group(2)), int(match.group(3)), shape


def move_pins(lines, move):
    for index, name, x, y, shape in list(pins(lines)):
        match = PLACE.match(lines[index])
        x, y = move(name, x, y, shape)
        lines[index] = f"{match.group(1)}{x} {y}{match.group(4)}"


def macros(lines):
    """Index, bank, x, y and orientation of each SRAM, by the first number in its name."""
    found = {}
    for index, line in enumerate(lines):
        if match := MACRO.match(line):
            bank = int(re.search(r"(\d+)", match.group(2)).group(1))
            found[bank] = (index, int(match.group(3)), int(match.group(4)), match.group(5))
    return found


def place_macro(lines, entry, x, y, orientation):
    index = entry[0]
    match = MACRO.match(lines[index])
    lines[index] = f"{match.group(1)}{x} {y} ) {orientation} ;"


def pin_x(lines, wanted):
    for index, name, x, y, shape in pins(lines):
        if name == wanted:
            return x
    sys.exit(f"floorplan_c_cases: no pin {wanted}")


def grow_die(text, dbu, right, top):
    """The die grows by right and top (DEF units), and the east and north pins stay on its edges."""
    width, height = (int(value) for value in DIE.search(text).groups())
    lines = DIE.sub(f"DIEAREA ( 0 0 ) ( {width + right} {height + top} ) ;", text).split("\n")

    def move(name, x, y, shape):
        if shape and x + shape[2] == width:
            x += right
        if shape and y + shape[3] == height:
            y += top
        return x, y

    move_pins(lines, move)
    return lines


def case_tall(text, dbu):
    return grow_die(text, dbu, 0, round(1.62 * dbu))


def case_oversize(text, dbu):
    return grow_die(text, dbu, round(0.62 * dbu), round(0.62 * dbu))


def case_revb_band(text, dbu):
    lines = text.split("\n")
    shift = round(BAND_SHIFT * dbu)
    move_pins(lines, lambda name, x, y, shape: (x + shift, y) if name.startswith("pt_out[") else (x, y))
    return lines


def case_reserve(text, dbu):
    if "\nBLOCKAGES " in text:
        sys.exit("floorplan_c_cases: the floorplan already holds blockages")
    lines = text.split("\n")
    left = pin_x(lines, "pt_out[0]") + round(BAND_SHIFT * dbu)
    right = left + round((BAND_WIDTH + 0.5) * dbu)
    bottom = min(int(value) for value in ROW.findall(text))
    top = bottom + round(RESERVE_HEIGHT * dbu)
    index = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    lines[index:index] = [
        "BLOCKAGES 1 ;",
        f"    - PLACEMENT + PARTIAL 50.000000 RECT ( {left} {bottom} ) ( {right} {top} ) ;",
        "END BLOCKAGES",
    ]
    return lines


def case_bank_column(text, dbu):
    lines = text.split("\n")
    banks = macros(lines)
    first = banks[0]
    other = next(banks[bank] for bank in sorted(banks) if banks[bank][1] != first[1])
    place_macro(lines, first, other[1], other[2], first[3])
    place_macro(lines, other, first[1], first[2], other[3])
    return lines


def case_bank_orient(text, dbu):
    lines = text.split("\n")
    bank = macros(lines)[3]
    place_macro(lines, bank, bank[1], bank[2], "N")
    return lines


CASES = {
    "tall": (case_tall, "die 1.62 um taller than wide, north pins on the new edge"),
    "oversize": (case_oversize, "square die 0.62 um larger each way, pins on the new edges"),
    "revb_band": (case_revb_band, "pt_out moved 45.024 um east into a revision B band"),
    "reserve": (case_reserve, "revision B reserve, a 50% placement blockage over the rows where that band would be"),
    "bank_column": (case_bank_column, "bank 0 swapped with the first bank of another column"),
    "bank_orient": (case_bank_orient, "bank 3 left unflipped, its pins to the west"),
}


def main():
    parser = argparse.ArgumentParser(description="Bad copies of a compact floorplan DEF for the floorplan check.")
    parser.add_argument("--def", dest="seed", required=True, type=pathlib.Path, help="good floorplan DEF")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the bad copies")
    args = parser.parse_args()

    text = args.seed.read_text()
    dbu = int(UNITS.search(text).group(1))
    args.out.mkdir(parents=True, exist_ok=True)
    for name, (make, description) in CASES.items():
        copy = "\n".join(make(text, dbu))
        if copy == text:
            sys.exit(f"floorplan_c_cases: {name} left the floorplan unchanged")
        path = args.out / f"floorplan_c_{name}.def"
        path.write_text(copy)
        print(f"{path}: {description}")


if __name__ == "__main__":
    main()
