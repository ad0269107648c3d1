#!/usr/bin/env python3
# ==============================================================================
# pin_table.py  Pin table of the abstract, written or checked
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

MACRO = "vp8_me"
START_MARKER = ".. pin table start"
END_MARKER = ".. pin table end"
HEADER = ["Pin", "Side", "Layer", "Position (um)", "Pitch (um)"]
SIDES = ["west", "east", "south", "north"]
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE = 0.005

# Positions are kept in half database units (0.0005 um), so that the centre
# of any rectangle is exact and runs compare without rounding.
STEPS_PER_MICRON = 2000

# The abstract's outline starts at its origin, while the die starts a little
# inside it (0.08 um in x and 1.34 um in y on this block), so west and south
# pins do not touch the outline.
EDGE_TOLERANCE = 5.0


class PinTableError(Exception):
    pass


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise PinTableError(f"{where}: {word} is not a number")


def steps(value):
    return round(value * STEPS_PER_MICRON)


def microns(count):
    value = count / STEPS_PER_MICRON
    for digits in (2, 3, 4):
        if abs(round(value, digits) - value) < 1e-9:
            return f"{value:.{digits}f}"
    return f"{value:.4f}"


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def read_abstract(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise PinTableError(f"cannot read the abstract {path}: {error.strerror}")

    size = None
    origin = (0.0, 0.0)
    pins = {}
    in_macro = False
    in_obstruction = False
    pin = None
    in_port = False
    layer = None

    for line_number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{line_number}"

        if not in_macro:
            if words[:2] == ["MACRO", MACRO]:
                in_macro = True
            continue

        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue

        if in_port:
            if words == ["END"]:
                in_port = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if numbers[:1] == ["MASK"]:
                    numbers = numbers[2:]
                if len(numbers) != 4 or layer is None:
                    raise PinTableError(f"{where}: cannot read the shape of {pin['name']}: {line.strip()}")
                pin["shapes"].append((layer, [number(value, where) for value in numbers]))
            else:
                raise PinTableError(f"{where}: {pin['name']} has a port shape this script does not read: {line.strip()}")
            continue

        if pin is not None:
            if words[0] == "END":
                if words[1:2] != [pin["name"]]:
                    raise PinTableError(f"{where}: expected END {pin['name']}")
                pins[pin["name"]] = pin
                pin = None
            elif words[0] == "PORT":
                in_port = True
                layer = None
            elif words[0] == "USE":
                pin["use"] = words[1]
            continue

        if words[0] == "PIN":
            if words[1] in pins:
                raise PinTableError(f"{where}: pin {words[1]} given twice")
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
        elif words[0] == "SIZE":
            size = (number(words[1], where), number(words[3], where))
        elif words[0] == "ORIGIN":
            origin = (number(words[1], where), number(words[2], where))
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[:2] == ["END", MACRO]:
            break
    else:
        if not in_macro:
            raise PinTableError(f"{path} holds no MACRO {MACRO}")
        raise PinTableError(f"{path}: MACRO {MACRO} has no END")

    if size is None:
        raise PinTableError(f"{path}: MACRO {MACRO} has no SIZE")

    # LEF ORIGIN places the macro's lower-left corner at minus its value.
    west = -origin[0]
    south = -origin[1]
    outline = {"west": west, "south": south, "east": west + size[0], "north": south + size[1]}
    return pins, outline


def pin_places(pins, outline, path):
    places = {}
    supplies = []
    errors = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in SUPPLY_USES:
            supplies.append(name)
            continue
        if len(pin["shapes"]) != 1:
            errors.append(f"{name} has {len(pin['shapes'])} shapes in {path}, not one")
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        gaps = {
            "west": min(x1, x2) - outline["west"],
            "east": outline["east"] - max(x1, x2),
            "south": min(y1, y2) - outline["south"],
            "north": outline["north"] - max(y1, y2),
        }
        side = min(gaps, key=gaps.get)
        nearest = sorted(gaps.values())
        if nearest[0] > EDGE_TOLERANCE:
            errors.append(f"{name} lies {nearest[0]:.3f} um from the nearest edge in {path}")
            continue
        if nearest[1] <= EDGE_TOLERANCE:
            errors.append(f"{name} lies at a corner in {path}, on no single edge")
            continue
        if side in ("west", "east"):
            position = steps((y1 + y2) / 2 - outline["south"])
        else:
            position = steps((x1 + x2) / 2 - outline["west"])
        places[name] = (side, layer, position)
    if errors:
        raise PinTableError("\n".join(errors))
    if not places:
        raise PinTableError(f"{path} has no signal pin")
    return places, supplies


# ------------------------------------------------------------------------------
# Rows: single pins and evenly spaced runs of bus bits
# ------------------------------------------------------------------------------

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def is_run(members):
    if len(members) < 2:
        return True
    pitch = members[1][0] - members[0][0]
    direction = members[1][1] - members[0][1]
    if pitch <= 0 or direction not in (1, -1):
        return False
    return all(later[0] - earlier[0] == pitch and later[1] - earlier[1] == direction
               and later[2] == earlier[2] + 1
               for earlier, later in zip(members, members[1:]))


def fewest_runs(members):
    # Shortest split of the position-ordered bits into runs, by dynamic
    # programming over the run that ends each prefix.
    count = len(members)
    best = [0] + [None] * count
    start_of = [0] * (count + 1)
    for end in range(1, count + 1):
        for start in range(end):
            if best[start] is None or not is_run(members[start:end]):
                continue
            if best[end] is None or best[start] + 1 < best[end]:
                best[end] = best[start] + 1
                start_of[end] = start
    runs = []
    end = count
    while end:
        runs.append(members[start_of[end]:end])
        end = start_of[end]
    return runs[::-1]


def table_rows(places):
    # A run takes only bits that stand next to each other on their edge, so
    # that the rows read in edge order.
    order = sorted(places, key=lambda name: (places[name][0], places[name][2]))
    rank = {name: index for index, name in enumerate(order)}

    groups = {}
    rows = []
    for name, (side, layer, position) in places.items():
        base, bit = split_bit(name)
        if bit is None:
            rows.append((side, position, name, layer, None))
        else:
            groups.setdefault((base, side, layer), []).append((position, bit, rank[name]))

    for (base, side, layer), members in groups.items():
        for run in fewest_runs(sorted(members)):
            if len(run) == 1:
                rows.append((side, run[0][0], f"{base}[{run[0][1]}]", layer, None))
            else:
                rows.append((side, run[0][0], f"{base}[{run[0][1]}:{run[-1][1]}]", layer, run[1][0] - run[0][0]))

    rows.sort(key=lambda row: (SIDES.index(row[0]), row[1], row[2]))
    return [(name, side, layer, position, pitch) for side, position, name, layer, pitch in rows]


def expand(rows):
    places = {}
    for name, side, layer, position, pitch in rows:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match:
            if pitch is None:
                raise PinTableError(f"row {name} names several bits but gives no pitch")
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            direction = 1 if last >= first else -1
            names = [f"{base}[{bit}]" for bit in range(first, last + direction, direction)]
        else:
            if pitch is not None:
                raise PinTableError(f"row {name} names one pin but gives a pitch")
            names = [name]
        for offset, pin in enumerate(names):
            if pin in places:
                raise PinTableError(f"pin {pin} is listed twice in the table")
            places[pin] = (side, layer, position + offset * (pitch or 0))
    return places


# ------------------------------------------------------------------------------
# Table text
# ------------------------------------------------------------------------------

def table_text(rows, source):
    cells = [HEADER] + [[name, side, layer, microns(position), "" if pitch is None else microns(pitch)]
                        for name, side, layer, position, pitch in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(HEADER))]
    rule = " ".join("=" * width for width in widths)

    def line(row, numbers_right):
        parts = []
        for column, (text, width) in enumerate(zip(row, widths)):
            parts.append(text.rjust(width) if numbers_right and column >= 3 else text.ljust(width))
        return " ".join(parts).rstrip()

    body = [line(row, True) for row in cells[1:]]
    return "\n".join([
        START_MARKER,
        "",
        f".. Generated by scripts/pin_table.py from {source}.",
        "",
        rule,
        line(HEADER, False),
        rule,
        *body,
        rule,
        "",
        END_MARKER,
    ]) + "\n"


def marked_span(text, path):
    lines = text.splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.rstrip() == START_MARKER]
    ends = [index for index, line in enumerate(lines) if line.rstrip() == END_MARKER]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise PinTableError(f"{path} needs exactly one '{START_MARKER}' line followed by one '{END_MARKER}' line")
    return lines, starts[0], ends[0]


def read_table(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PinTableError(f"cannot read {path}: {error.strerror}")
    lines, start, end = marked_span(text, path)

    borders = [index for index in range(start + 1, end) if re.fullmatch(r"=+( +=+)*", lines[index].rstrip())]
    if len(borders) != 3:
        raise PinTableError(f"{path}: the pin table needs three rule lines, not {len(borders)}")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]].rstrip())]
    if len(spans) != len(HEADER):
        raise PinTableError(f"{path}: the pin table has {len(spans)} columns, not {len(HEADER)}")

    def cells(index):
        line = lines[index].rstrip("\n")
        row = []
        for column, (low, high) in enumerate(spans):
            high = len(line) if column == len(spans) - 1 else high
            if column < len(spans) - 1 and line[high:high + 1].strip():
                raise PinTableError(f"{path}:{index + 1}: text crosses a column boundary")
            row.append(line[low:high].strip())
        return row

    if cells(borders[0] + 1) != HEADER or borders[1] != borders[0] + 2:
        raise PinTableError(f"{path}: the pin table's heading is not {' | '.join(HEADER)}")

    rows = []
    for index in range(borders[1] + 1, borders[2]):
        if not lines[index].strip():
            continue
        name, side, layer, position, pitch = cells(index)
        where = f"{path}:{index + 1}"
        if not name or side not in SIDES or not layer:
            raise PinTableError(f"{where}: cannot read the row: {lines[index].strip()}")
        try:
            position = steps(float(position))
            pitch = steps(float(pitch)) if pitch else None
        except (ValueError, OverflowError):
            raise PinTableError(f"{where}: cannot read the position or pitch: {lines[index].strip()}")
        rows.append((name, side, layer, position, pitch))
    if not rows:
        raise PinTableError(f"{path}: the pin table has no rows")
    return rows


# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

def write(lef, out):
    pins, outline = read_abstract(lef)
    places, supplies = pin_places(pins, outline, lef)
    rows = table_rows(places)
    if expand(rows) != places:
        raise PinTableError("the rows do not give back every pin of the abstract")

    table = table_text(rows, lef)
    path = Path(out)
    if path.exists() and START_MARKER in path.read_text():
        lines, start, end = marked_span(path.read_text(), out)
        path.write_text("".join(lines[:start]) + table + "".join(lines[end + 1:]))
    else:
        path.write_text(table)
    print(f"pin_table: {len(places)} signal pins in {len(rows)} rows written to {out} "
          f"(supply pins {', '.join(supplies) or 'none'} left out)")


def check(doc, lef):
    rows = read_table(doc)
    listed = expand(rows)
    pins, outline = read_abstract(lef)
    places, supplies = pin_places(pins, outline, lef)

    differences = []
    uses = {pin["use"] for pin in pins.values()}
    for use in sorted(SUPPLY_USES - uses):
        differences.append(f"the abstract has no pin of USE {use}")
    for name in supplies:
        if name in listed:
            differences.append(f"{name}: a supply pin, but listed in the table")

    for name in sorted(set(places) - set(listed)):
        side, layer, position = places[name]
        differences.append(f"{name}: missing from the table ({side}, {layer}, {microns(position)} um in the abstract)")
    for name in sorted(set(listed) - set(places) - set(supplies)):
        differences.append(f"{name}: in the table but not a signal pin of the abstract")

    for name in sorted(set(places) & set(listed)):
        table_side, table_layer, table_position = listed[name]
        side, layer, position = places[name]
        if table_side != side:
            differences.append(f"{name}: on the {table_side} side in the table, the {side} side in the abstract")
        if table_layer != layer:
            differences.append(f"{name}: on {table_layer} in the table, {layer} in the abstract")
        if side == table_side and abs(position - table_position) > steps(TOLERANCE):
            differences.append(f"{name}: at {microns(table_position)} um in the table, {microns(position)} um "
                               f"in the abstract, moved {microns(abs(position - table_position))} um")

    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"pin_table: {len(differences)} difference{plural} between the table in {doc} and {lef}")
        for difference in differences:
            print(f"  {difference}")
        return 1
    print(f"pin_table: the {len(rows)} rows in {doc} match the {len(places)} signal pins of {lef} "
          f"(supply pins {', '.join(supplies)} left out)")
    return 0


def places(doc, out):
    rows = read_table(doc)
    listed = expand(rows)
    lines = ["# Pin places read from the pin table of " + doc + " by scripts/pin_table.py",
             "set pin_places {"]
    for name in sorted(listed, key=lambda name: (listed[name][0], listed[name][2], name)):
        side, layer, position = listed[name]
        lines.append(f"  {{{{{name}}} {side} {layer} {microns(position)}}}")
    lines.append("}")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"pin_table: {len(listed)} pin places from {len(rows)} rows of {doc} written to {out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true", help="write the table from the abstract")
    mode.add_argument("--check", action="store_true", help="check the document's table against the abstract")
    mode.add_argument("--places", action="store_true", help="write the table's pin places as a Tcl list")
    parser.add_argument("--lef", help="abstract of the block (--write, --check)")
    parser.add_argument("--out", help="file to write, or whose marked table to replace (--write)")
    parser.add_argument("--doc", help="document holding the marked table (--check)")
    arguments = parser.parse_args()

    try:
        if arguments.places:
            if not arguments.doc or not arguments.out:
                parser.error("--places needs --doc and --out")
            return places(arguments.doc, arguments.out)
        if not arguments.lef:
            parser.error("--write and --check need --lef")
        if arguments.write:
            if not arguments.out:
                parser.error("--write needs --out")
            write(arguments.lef, arguments.out)
            return 0
        if not arguments.doc:
            parser.error("--check needs --doc")
        return check(arguments.doc, arguments.lef)
    except PinTableError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
