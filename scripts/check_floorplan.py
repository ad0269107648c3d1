#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.1
ROOT = Path(__file__).resolve().parent.parent
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_buf_")
SOUTH_PORTS = re.compile(r"^(apb_|scan_|clk$|rst_n$|pclk$|presetn$)")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def flow_settings(path):
    script = f"source {path}\n" + r"""
foreach name [lsort [info globals]] {
  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive auto_path}} continue
  if {[catch {set ::$name} value]} continue
  puts "$name\t[string map {"\n" " " "\t" " "} $value]"
}
"""
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def lef_views(paths):
    sizes, directions, layers = {}, defaultdict(dict), []
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "LAYER" and not macro and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer:
                layers.append(layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions, layers


def statements(lines, start):
    text = []
    for line in lines[start + 1:]:
        if line.startswith("END "):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    lines = open(path).read().replace("\\", "").splitlines()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design.setdefault("rows", []).append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] == "COMPONENTS":
            for text in statements(lines, index):
                match = re.match(r"- (\S+) (\S+)", text)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
                design["components"][match[1]] = {
                    "master": match[2],
                    "status": place[1] if place else "UNPLACED",
                    "at": (float(place[2]), float(place[3])) if place else None,
                    "orient": place[4] if place else None,
                    "halo": tuple(float(value) for value in halo.groups()) if halo else None,
                }
        elif words[0] == "PINS":
            for text in statements(lines, index):
                name = re.match(r"- (\S+)", text)[1]
                layer = re.search(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                design["pins"][name] = {"layer": layer[1] if layer else None, "special": "+ SPECIAL" in text,
                                        "direction": direction[1] if direction else None,
                                        "at": (float(place[2]), float(place[3])) if place else None}
        elif words[0] == "BLOCKAGES":
            for text in statements(lines, index):
                rect = [float(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])[:4]]
                partial = re.search(r"PARTIAL (\S+)", text)
                design["blockages"].append({"placement": "PLACEMENT" in text, "rect": rect,
                                            "density": float(partial[1]) if partial else 100.0})
        elif words[0] == "NETS":
            for text in statements(lines, index):
                name = re.match(r"- (\S+)", text)[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what):
        print(f"{'PASS' if passed else 'FAIL'}  {what}")
        self.failures += not passed


def core_box(design):
    rows = design["rows"]
    site = 0.48 * design["dbu"]
    left = min(x for x, _, _, _ in rows)
    bottom = min(y for _, y, _, _ in rows)
    right = max(x + count * site for x, _, count, _ in rows)
    top = max(y for _, y, _, _ in rows) + 3.78 * design["dbu"]
    return [value / design["dbu"] for value in (left, bottom, right, top)]


def memory_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13") and component["at"]:
            width, height = sizes[component["master"]]
            x, y = (value / design["dbu"] for value in component["at"])
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def named(boxes, pattern):
    return [boxes[name] for name in sorted(boxes) if re.search(pattern, name)]


def check_outline(report, start, settings, sizes, core):
    cells = scan = memories = 0.0
    twins = settings["scan_twins"].split()
    twins = dict(zip(twins[0::2], twins[1::2]))
    for component in start["components"].values():
        width, height = sizes[component["master"]]
        if component["master"].startswith("RM_IHPSG13"):
            memories += width * height
        else:
            cells += width * height
        if component["master"] in twins:
            twin_width, twin_height = sizes[twins[component["master"]]]
            scan += twin_width * twin_height - width * height
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = (cells + scan + memories) / (width * height)
    target = float(settings["utilization"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.3f} (cells {cells:.0f} + scan {scan:.0f} + memories "
                 f"{memories:.0f} um2 over core {width:.1f} x {height:.1f} um), target {target}")
    aspect = width / height
    report.check(abs(aspect - float(settings["aspect"])) <= ASPECT_TOLERANCE,
                 f"core aspect {aspect:.2f}, target {settings['aspect']}")


def memory_table(path):
    text = Path(path).read_text()
    found = re.search(r"^\.\. memory table start$(.*?)^\.\. memory table end$", text, re.M | re.S)
    if not found:
        raise SystemExit(f"check_floorplan: no memory table in {path}")
    places = {}
    for line in found[1].splitlines():
        words = line.split()
        if len(words) == 5 and words[0].startswith("u_"):
            places[words[0]] = (float(words[1]), float(words[2]), words[3], words[4])
    if not places:
        raise SystemExit(f"check_floorplan: the memory table in {path} has no rows")
    return places


def check_memory_places(report, design, table):
    placed = {name: component for name, component in design["components"].items()
              if component["master"].startswith("RM_IHPSG13")}
    moved = []
    for name, (x, y, orient, master) in sorted(table.items()):
        component = placed.get(name)
        at = component and tuple(value / design["dbu"] for value in component["at"])
        if not component or component["master"] != master or component["orient"] != orient \
                or abs(at[0] - x) > 0.0005 or abs(at[1] - y) > 0.0005:
            moved.append(name)
    extra = sorted(set(placed) - set(table))
    report.check(not moved and not extra,
                 f"{len(table) - len(moved)} of {len(table)} memories at the places of the floorplan table"
                 + (f", moved or changed: {', '.join(moved)}" if moved else "")
                 + (f", not in the table: {', '.join(extra)}" if extra else ""))


def check_memories(report, design, boxes, core, settings):
    components = design["components"]
    orient = {name: components[name]["orient"] for name in boxes}
    centre = (core[0] + core[2]) / 2
    tolerance = 0.01

    banks = sorted((name for name in boxes if re.search(r"u_bank_\d", name)),
                   key=lambda name: int(re.search(r"u_bank_(\d)", name)[1]))
    report.check(len(banks) == 8 and len(boxes) == 13, f"{len(boxes)} memories, {len(banks)} window banks")
    inset = float(settings["stack_inset"])
    least_channel = float(settings["least_channel"])
    for stack, edge in ((banks[:4], "west"), (banks[4:], "east")):
        flush = all(abs(boxes[name][0] - core[0] - inset) < tolerance if edge == "west"
                    else abs(core[2] - boxes[name][2] - inset) < tolerance for name in stack)
        report.check(flush, f"banks {', '.join(name.split('.')[1] for name in stack)} stacked "
                            f"{inset:.1f} um inside the {edge} edge")
        faces = [orient[name] for name in stack]
        report.check(faces == ["FS", "N", "FS", "N"],
                     f"{edge} stack orientations {' '.join(faces)}, planned FS N FS N (pins face each channel)")
        ordered = sorted(stack, key=lambda name: boxes[name][1])
        gaps = [boxes[upper][1] - boxes[lower][3] for lower, upper in zip(ordered, ordered[1:])]
        # The channel width is derived from the pins of a facing pair, from
        # the least width up to twice that.
        channels_ok = all(least_channel <= gap <= 2 * least_channel for gap in (gaps[0], gaps[2]))
        report.check(channels_ok and abs(gaps[1] - float(settings["bank_gap"])) < tolerance,
                     f"{edge} stack channels {gaps[0]:.1f} and {gaps[2]:.1f} um, pairs {gaps[1]:.1f} um apart")

    north = [name for name in boxes if re.search(r"u_coarse|u_above_", name)]
    for name in north:
        report.check(abs(boxes[name][3] - core[3]) < tolerance and orient[name] == "N",
                     f"{name} on the north edge in {orient[name]}, planned N")
    coarse = named(boxes, r"u_coarse")[0]
    aboves = named(boxes, r"u_above_")
    above_centre = sum((box[0] + box[2]) / 2 for box in aboves) / len(aboves)
    report.check((coarse[0] + coarse[2]) / 2 < centre < above_centre and coarse[2] <= min(box[0] for box in aboves),
                 "coarse memory west of centre, above-row memories east of it")

    currents = sorted((name for name in boxes if re.search(r"u_current_", name)), key=lambda name: boxes[name][0])
    for name in currents:
        report.check(abs(boxes[name][1] - core[1]) < tolerance and orient[name] == "FS",
                     f"{name} on the south edge in {orient[name]}, planned FS")
    report.check(boxes[currents[0]][2] < centre < boxes[currents[1]][0],
                 "current memories on either side of the south centre")
    return banks


def check_keepouts(report, design, boxes, sizes, banks):
    components = design["components"]
    dbu = design["dbu"]
    halos = [name for name in boxes if components[name]["halo"] and min(components[name]["halo"]) > 0]
    report.check(len(halos) == len(boxes), f"{len(halos)} of {len(boxes)} memories have a halo")

    placement = [blockage for blockage in design["blockages"] if blockage["placement"]]
    hard = [blockage for blockage in placement if blockage["density"] >= 100]
    report.check(len(hard) == 2,
                 f"{len(hard)} hard blockages between bank pairs, planned 2")

    keepouts = []
    for name, box in boxes.items():
        halo = [value / dbu for value in components[name]["halo"] or (0, 0, 0, 0)]
        keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    inside = []
    for name, component in components.items():
        if component["at"] is None or name in boxes:
            continue
        width, height = sizes[component["master"]]
        x, y = (value / dbu for value in component["at"])
        for left, bottom, right, top in keepouts:
            if x < right and x + width > left and y < top and y + height > bottom:
                inside.append(name)
                break
    report.check(not inside, f"{len(inside)} cells inside a memory keep-out" + (f", such as {inside[:3]}" if inside else ""))

    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    report.check(not unplaced, f"{len(unplaced)} unplaced cells" + (f", such as {unplaced[:3]}" if unplaced else ""))


def check_pins(report, design, boxes, core, banks):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    west_stack = [boxes[name] for name in banks[:4]]
    east_stack = [boxes[name] for name in banks[4:]]
    currents = sorted(named(boxes, r"u_current_"))
    north_east = max(named(boxes, r"u_above_"), key=lambda box: box[2])
    bands = {
        "ref_": ("west", max(box[3] for box in west_stack), die[3]),
        "cur_": ("west", die[1], min(box[1] for box in west_stack)),
        "res_": ("east", max(box[3] for box in east_stack), north_east[1]),
        "south": ("south", currents[0][2], currents[1][0]),
    }
    placed = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        x, y = (value / dbu for value in pin["at"])
        edge = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1
                else "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
        group = "south" if SOUTH_PORTS.match(name) else name[:4]
        placed[group].append((name, edge, y if edge in ("west", "east") else x))
    for group, (edge, low, high) in bands.items():
        pins = placed[group]
        wrong = [name for name, side, along in pins if side != edge or not low <= along <= high]
        report.check(pins and not wrong,
                     f"{len(pins)} {group}* pins on the {edge} edge between {low:.1f} and {high:.1f} um"
                     + (f"; misplaced: {wrong[:4]}" if wrong else ""))
    others = [name for group, pins in placed.items() if group not in bands for name, _, _ in pins]
    report.check(not others, f"every signal pin belongs to an interface" + (f"; others: {others[:4]}" if others else ""))


# The port that a clock net comes from, through buffers, inverters and clock gates
def clock_root(design, directions, drivers, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = design["components"][instance]["master"]
        inputs = [name for name, direction in directions[master].items() if direction == "INPUT"]
        clock_input = "CLK" if "CLK" in inputs else "A" if "A" in inputs else None
        if clock_input is None:
            return None
        net = design["pin_nets"].get((instance, clock_input))
    return None


def check_chains(report, design, directions, settings):
    components = design["components"]
    pin_nets, drivers = {}, {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif directions[components[instance]["master"]].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    design["pin_nets"] = pin_nets
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance != "PIN" and (instance, pin) != drivers.get(net):
                loads[net].append((instance, pin))

    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}

    # Loads of a net and of the buffers that repair put on it
    def reached(net):
        found, nets = [], [net]
        while nets:
            for instance, pin in loads[nets.pop()]:
                if BUFFER.match(components[instance]["master"]) and pin == "A":
                    nets.append(pin_nets.get((instance, "X")))
                else:
                    found.append((instance, pin))
        return found

    def buffered_nets(net):
        found, nets = set(), [net]
        while nets:
            net = nets.pop()
            found.add(net)
            for instance, pin in loads[net]:
                if BUFFER.match(components[instance]["master"]) and pin == "A":
                    nets.append(pin_nets.get((instance, "X")))
        return found

    chained = set()
    chains = int(settings["core_chains"]) + 1
    for index in range(chains):
        expected = "pclk" if index == int(settings["apb_chain"]) else "clk"
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        flops, roots = [], set()
        while net is not None:
            following = [instance for instance, pin in reached(net) if pin == "SCD" and instance in scan_flops]
            if len(following) != 1 or following[0] in chained:
                break
            flop = following[0]
            chained.add(flop)
            flops.append(flop)
            roots.add(clock_root(design, directions, drivers, pin_nets.get((flop, "CLK"))))
            net = pin_nets.get((flop, "Q"))
        out = pin_nets.get(("PIN", f"scan_out[{index}]"))
        tail_net = pin_nets.get((flops[-1], "Q")) if flops else None
        reaches = tail_net is not None and out in buffered_nets(tail_net)
        report.check(flops and reaches and roots == {expected},
                     f"chain {index}: {len(flops)} scan flops from scan_in[{index}] to scan_out[{index}], "
                     f"clocked by {', '.join(sorted(str(root) for root in roots)) or 'nothing'} (planned {expected})")
    report.check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops lie on a chain")


def check_layers(report, design, settings, layers, limits):
    top = limits["routing"]["top_layer"]
    allowed = layers[:layers.index(top) + 1]
    low, high = settings["signal_layers"].split("-")
    report.check(low in allowed and high in allowed and layers.index(low) <= layers.index(high),
                 f"signal layers {low} to {high} in the settings, top allowed {top}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if not pin["special"]}
    report.check(pin_layers <= set(allowed), f"signal pins on {', '.join(sorted(pin_layers))}")


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Each fault edits the placed DEF and names the line of the check that must fail.
FAULTS = {
    "bank flipped": (
        lambda text: re.sub(r"(- u_window\.u_bank_1\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )N ", r"\1FS ", text),
        r"FAIL  west stack orientations FS FS FS N",
    ),
    "memory moved": (
        lambda text: re.sub(r"(- u_window\.u_bank_5\.u_macro \S+ \+ \w+ \( )(\d+)", lambda m: m[1] + str(int(m[2]) + 480), text),
        r"FAIL  12 of 13 memories at the places of the floorplan table, moved or changed: u_window.u_bank_5.u_macro",
    ),
    "halo removed": (
        lambda text: re.sub(r"(- u_window\.u_coarse\.u_macro .*?) \+ HALO \d+ \d+ \d+ \d+", r"\1", text),
        r"FAIL  12 of 13 memories have a halo",
    ),
    "result pin on the west edge": (
        lambda text: re.sub(r"(- res_valid .*?\+ PLACED \( )\d+", r"\g<1>80", text, flags=re.S),
        r"FAIL  65 res_\* pins on the east edge",
    ),
    "chain cut": (
        lambda text: re.sub(r"\( (\S+) SCD \)", r"( \1 D )", text, count=1),
        r"FAIL  chain \d: ",
    ),
}



def plant_faults(placed, start):
    text = Path(placed).read_text()
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (edit, expected) in FAULTS.items():
            changed = edit(text)
            faulty = Path(folder) / f"{name.replace(' ', '_')}.def"
            faulty.write_text(changed)
            result = subprocess.run([sys.executable, __file__, str(faulty), "--start", start],
                                    capture_output=True, text=True)
            caught = changed != text and result.returncode == 1 and re.search(expected, result.stdout, re.M)
            print(f"{'PASS' if caught else 'FAIL'}  fault '{name}' {'caught' if caught else 'missed'}, exit {result.returncode}")
            if caught:
                print("      " + re.search(expected + ".*", result.stdout, re.M)[0])
            missed += not caught
    print(f"check_floorplan faults: {missed} missed" if missed else "check_floorplan faults: all caught")
    return 1 if missed else 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="DEF of the placed, stitched design")
    parser.add_argument("--start", help="DEF of the floorplan stage (default: beside the placed one)")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--limits", default=str(ROOT / "signoff/vp8_me.limits.toml"))
    parser.add_argument("--memories", default=str(ROOT / "doc/floorplan.rst"), help="document with the memory table")
    parser.add_argument("--faults", action="store_true", help="plant faults in copies and require each to be caught")
    options = parser.parse_args()

    settings = flow_settings(options.settings)
    limits = tomllib.load(open(options.limits, "rb"))
    start_def = options.start or str(Path(options.placed).parent.parent / "floorplan" / Path(options.placed).name)
    if options.faults:
        return plant_faults(options.placed, start_def)
    sizes, directions, layers = lef_views([settings["tech_lef"], settings["cell_lef"], *settings["macro_lefs"].split()])

    design = read_def(options.placed)
    start = read_def(start_def)
    core = core_box(design)
    boxes = memory_boxes(design, sizes)

    report = Report()
    check_outline(report, start, settings, sizes, core_box(start))
    check_memory_places(report, design, memory_table(options.memories))
    banks = check_memories(report, design, boxes, core, settings)
    check_keepouts(report, design, boxes, sizes, banks)
    check_pins(report, design, boxes, core, banks)
    check_chains(report, design, directions, settings)
    check_layers(report, design, settings, layers, limits)

    print(f"check_floorplan: {report.failures} failed" if report.failures else "check_floorplan: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
