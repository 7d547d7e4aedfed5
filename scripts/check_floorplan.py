#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Placed layout against floorplan and scan targets
# ==============================================================================
"""Usage: check_floorplan.py --def FILE [--config flow/config.mk] [--stage global|placed] [--lef FILE ...]
       [--base-def FILE --pins FILE --base-pins FILE]   (narrowed revision against the base)
       [--base-pins FILE [--pins FILE]] [--gated]       (a build in the base's outline and pins)"""

import argparse
import os
import re
import sys

UTILIZATION = 0.50
# The outline holds the scan netlist at 50%. Port buffers and placement
# repair add cells on top, so the placed figure may lie up to 6 points over.
UTILIZATION_LOW, UTILIZATION_HIGH = 0.49, 0.56
ASPECT, ASPECT_TOLERANCE = 1.6, 0.01
HALO, CHANNEL, CHANNEL_TOLERANCE = 40.0, 140.0, 4.0
STRIP_SHARE = 0.05
SITE_X = 0.48
SCAN_FLOP, CLOCK_GATE = "sg13g2_sdfrbpq_1", "sg13g2_slgcp_1"
# Timing repair may upsize a scan flop, and builds buffer trees of inverter
# pairs; delay cells carry hold repair.
SCAN_FLOPS = "sg13g2_sdfrbpq_"
REPEATERS = {"sg13g2_buf_": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False), "sg13g2_inv_": ("A", "Y", True)}
TEST_MODE_GATE = "sg13g2_and2_"
CHAINS, APB_CHAIN = 8, 7
SPARE_GROUPS = ("lane0", "lane1", "lane2", "lane3", "arbiter", "writer", "desc", "det", "regs")
SPARE_MIX = {"inv": ("sg13g2_inv_2", 16), "nand2": ("sg13g2_nand2_1", 16), "nor2": ("sg13g2_nor2_1", 16),
             "buf": ("sg13g2_buf_2", 12), "mux2": ("sg13g2_mux2_1", 12), "dff": ("sg13g2_dfrbpq_1", 12)}
SPARE_TIE, SPARE_TIE_LOADS = "sg13g2_tielo", 8
SPARE_SHARE_LOW, SPARE_SHARE_HIGH, SPARE_SPAN = 0.008, 0.015, 200.0
LAYERS = ("Metal1", "Metal5")

APB = ("pclk", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr")
DETECTOR_ORDER = ("det_req_valid", "det_req_ready", "det_req_addr", "det_rsp_valid", "det_rsp_ready",
                  "det_rsp_data", "det_rsp_miss", "det_head")


def base(name):
    return re.sub(r"\\?\[.*$", "", name)


def side_of(port):
    stem = base(port)
    if stem.startswith("smp_") or stem in APB:
        return "west"
    if stem.startswith("desc_"):
        return "north"
    if stem.startswith("det_"):
        return "east"
    return "south"


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set(), "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    masters[name]["inputs"].add(pin)
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+", text, re.M)]
    core_x0 = min(r[0] for r in rows)
    core_y0 = min(r[1] for r in rows)
    core_x1 = max(r[0] + r[2] for r in rows)
    core_y1 = max(r[1] for r in rows)
    layout = {"die": die, "core": [core_x0, core_y0, core_x1, core_y1], "row_top": core_y1,
              "components": {}, "pins": {}, "nets": {}, "blockages": []}

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    for entry in section("COMPONENTS").group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        layout["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None}
    pins = section("PINS")
    for entry in (pins.group(1).split(";") if pins else []):
        match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", match.group(3))
        if re.search(r"\+ USE (POWER|GROUND)", match.group(3)):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", match.group(3))
        shape = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(3))
        layout["pins"][match.group(1)] = {
            "net": match.group(2), "direction": direction.group(1) if direction else "INPUT",
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "shape": (shape.group(1), *(float(v) / units for v in shape.groups()[1:])) if shape else None}
    for entry in section("NETS").group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    blockages = section("BLOCKAGES")
    for rect in re.findall(r"PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1) if blockages else ""):
        layout["blockages"].append([float(v) / units for v in rect])
    return layout


def read_pin_file(path):
    pins = {}
    for line in open(path):
        match = re.match(r"place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}", line)
        if match:
            pins[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
        elif line.strip() and not line.startswith("#"):
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
    return pins


def read_config(path):
    settings = {}
    for line in open(path):
        # A build's settings that include the base's from the same folder
        included = re.match(r"\s*-?include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--stage", choices=("global", "placed"), default="placed")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--base-def", help="the base revision's DEF: check this layout as its narrowed revision")
    parser.add_argument("--pins", help="this layout's pin placement file")
    parser.add_argument("--base-pins", help="the base revision's pin placement file; without --base-def, "
                        "every pin must stand exactly where it places the base's")
    parser.add_argument("--gated", action="store_true", help="every chain must reach its scan output through a "
                        "gate of test_mode")
    args = parser.parse_args()
    if args.base_def and not (args.pins and args.base_pins):
        parser.error("--base-def needs --pins and --base-pins")
    if args.pins and not args.base_pins:
        parser.error("--pins needs --base-pins")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]

    masters = read_lef(lefs)
    layout = read_def(args.def_file)
    settings = read_config(args.config)
    faults = []
    fail = faults.append

    die_x0, die_y0, die_w, die_h = layout["die"]
    core_x0, core_y0, core_x1, core_y1 = layout["core"]
    core_y1 += masters[SCAN_FLOP]["size"][1]
    components = layout["components"]
    strip_x = (1.0 - STRIP_SHARE) * die_w
    reference = None
    if args.base_def:
        reference = read_def(args.base_def)
        base_w, base_h = reference["die"][2], reference["die"][3]
        base_core = reference["core"]
        strip_x = (1.0 - STRIP_SHARE) * base_w
    unknown = {c["master"] for c in components.values() if c["master"] not in masters}
    if unknown:
        fail(f"masters without LEF: {sorted(unknown)[:5]}")

    # Outline and utilization
    aspect = die_w / die_h
    # Filler cells of a routed layout take no part in the utilization.
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in components.values() if c["master"] in masters
               and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = area / core_area
    low, high = UTILIZATION_LOW, UTILIZATION_HIGH
    if reference is None:
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            fail(f"die aspect {aspect:.3f}, target {ASPECT}")
        if settings.get("SIC_DIE_SIZE"):
            width, height = (float(value) for value in settings["SIC_DIE_SIZE"].split())
            if abs(die_w - width) > 1e-3 or abs(die_h - height) > 1e-3:
                fail(f"die {die_w:.2f} x {die_h:.2f} um, the settings give {width:.2f} x {height:.2f}")
    else:
        # The same cells in a smaller core: the bounds scale with the core.
        base_core_area = (base_core[2] - base_core[0]) * (base_core[3] + masters[SCAN_FLOP]["size"][1] - base_core[1])
        low, high = (bound * base_core_area / core_area for bound in (low, high))
        if abs(die_h - base_h) > 1e-3 or die_w > (1.0 - STRIP_SHARE) * base_w + 1e-3:
            fail(f"die {die_w:.2f} x {die_h:.2f} um, expected the base's height {base_h:.2f} and at most "
                 f"{(1.0 - STRIP_SHARE) * base_w:.2f} um of width")
        margins = (core_x0, core_y0, die_w - core_x1, die_h - layout["core"][3])
        base_margins = (base_core[0], base_core[1], base_w - base_core[2], base_h - base_core[3])
        if any(abs(a - b) > 1e-3 for a, b in zip(margins, base_margins)):
            fail(f"core margins {margins}, expected the base's {base_margins}")
        sites = (core_x1 - core_x0) / SITE_X
        if abs(sites - round(sites)) > 1e-6:
            fail(f"core width {core_x1 - core_x0:.3f} um is not whole sites")
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.3f}, allowed {low:.3f} to {high:.3f}")

    # Macros: two columns of facing pairs and the descriptor store
    macros = {n: c for n, c in components.items() if masters.get(c["master"], {}).get("block")}
    boxes = {}
    for name, macro in macros.items():
        width, height = masters[macro["master"]]["size"]
        if macro["status"] not in ("FIXED", "FIRM") or macro["orient"] not in ("N", "FS"):
            fail(f"macro {name}: {macro['status']} {macro['orient']}, expected fixed at N (R0) or FS (MX)")
        x, y = macro["at"]
        boxes[name] = (x, y, x + width, y + height)
        halo = (max(x - HALO, core_x0), max(y - HALO, core_y0), min(x + width + HALO, core_x1), min(y + height + HALO, core_y1))
        if not any(b[0] <= halo[0] + 0.01 and b[1] <= halo[1] + 0.01 and b[2] >= halo[2] - 0.01 and b[3] >= halo[3] - 0.01
                   for b in layout["blockages"]):
            fail(f"macro {name}: no placement blockage covers its {HALO:.0f} um halo")
    banks = sorted((n for n in macros if "512x64" in macros[n]["master"]), key=lambda n: (boxes[n][0], boxes[n][1]))
    stores = [n for n in macros if "256x64" in macros[n]["master"]]
    if len(banks) != 8 or len(stores) != 1:
        fail(f"{len(banks)} banks and {len(stores)} descriptor stores, expected 8 and 1")
    else:
        narrowed_edge = strip_x - (die_w - core_x1) - HALO
        for label, column in (("west", banks[:4]), ("east", banks[4:])):
            orients = [macros[n]["orient"] for n in column]
            if orients != ["FS", "N", "FS", "N"]:
                fail(f"{label} column orientations {orients}, expected MX, R0, MX, R0 from south")
            for lower, upper in ((column[0], column[1]), (column[2], column[3])):
                channel = boxes[upper][1] - boxes[lower][3]
                if abs(channel - CHANNEL) > CHANNEL_TOLERANCE:
                    fail(f"{label} column channel {channel:.1f} um, target {CHANNEL:.0f}")
            if boxes[column[2]][1] - boxes[column[1]][3] < HALO - 0.01:
                fail(f"{label} column pairs stand closer than one halo")
        if abs(boxes[banks[0]][0] - core_x0) > 0.5:
            fail("west column does not stand against the west core edge")
        if not 0.0 <= narrowed_edge - boxes[banks[4]][2] <= 1.0:
            fail(f"east column ends at {boxes[banks[4]][2]:.1f}, expected one halo short of {narrowed_edge + HALO:.1f}")
        if macros[stores[0]]["orient"] != "N" or core_y1 - boxes[stores[0]][3] > 4.0:
            fail("descriptor store is not against the north core edge with its pins down")
    if args.stage == "placed":
        for name, cell in components.items():
            size = masters.get(cell["master"], {}).get("size", (0, 0))
            if name in macros or cell["at"] is None:
                continue
            x, y = cell["at"]
            for mname, (x0, y0, x1, y1) in boxes.items():
                if x < x1 + HALO and x + size[0] > x0 - HALO and y < y1 + HALO and y + size[1] > y0 - HALO:
                    fail(f"cell {name} lies in the halo of {mname}")
                    break

    # Macros and pins against the base
    if reference is not None:
        for name, macro in macros.items():
            other = reference["components"].get(name)
            if not other or (other["at"], other["orient"]) != (macro["at"], macro["orient"]):
                fail(f"macro {name} at {macro['at']} {macro['orient']}, the base has "
                     f"{other['at'] if other else None} {other['orient'] if other else None}")
        east_shift = reference["die"][2] - die_w
        for port, pin in layout["pins"].items():
            other = reference["pins"].get(port)
            if other is None or pin["at"] is None or other["at"] is None:
                fail(f"pin {port} is missing in one revision")
                continue
            moved = side_of(port) == "east"
            expected = (other["at"][0] - east_shift, other["at"][1]) if moved else other["at"]
            if abs(pin["at"][0] - expected[0]) > 1e-3 or abs(pin["at"][1] - expected[1]) > 1e-3 \
                    or pin["shape"] != other["shape"]:
                fail(f"pin {port} at {pin['at']} {pin['shape']}, expected {expected} {other['shape']} "
                     f"({'moved with the east edge' if moved else 'as in the base'})")
        own_file, base_file = read_pin_file(args.pins), read_pin_file(args.base_pins)
        if set(own_file) != set(base_file):
            fail(f"pin files name different ports: {sorted(set(own_file) ^ set(base_file))[:5]}")
        for port in sorted(set(own_file) & set(base_file)):
            layer, x, y = own_file[port]
            base_layer, base_x, base_y = base_file[port]
            if side_of(port) == "east":
                base_x -= east_shift
            if layer != base_layer or abs(x - base_x) > 1e-3 or abs(y - base_y) > 1e-3:
                fail(f"pin file places {port} at {layer} ({x}, {y}), expected {base_layer} ({base_x:.2f}, {base_y})")
        east_order = lambda pins: [p for _, p in sorted((pins[p][2], p) for p in pins if side_of(p) == "east")]
        if east_order(own_file) != east_order(base_file):
            fail("east pins are not in the base's order")

    # Pins of a build in the base's outline
    if args.base_pins and reference is None:
        base_file = read_pin_file(args.base_pins)
        placed = {port: pin for port, pin in layout["pins"].items() if pin["at"] is not None}
        if set(placed) != set(base_file):
            fail(f"ports differ from the base's pin file: {sorted(set(placed) ^ set(base_file))[:5]}")
        for port in sorted(set(placed) & set(base_file)):
            layer, x, y = base_file[port]
            pin = placed[port]
            if pin["shape"] is None or pin["shape"][0] != layer \
                    or abs(pin["at"][0] - x) > 1e-3 or abs(pin["at"][1] - y) > 1e-3:
                fail(f"pin {port} at {pin['shape'][0] if pin['shape'] else None} {pin['at']}, "
                     f"the base places it at {layer} ({x}, {y})")
        if args.pins:
            own_file = read_pin_file(args.pins)
            if own_file != base_file:
                changed = sorted(port for port in set(own_file) | set(base_file)
                                 if own_file.get(port) != base_file.get(port))
                fail(f"pin file differs from the base's at {len(changed)} ports, such as {changed[0]}")
        print(f"pins: {len(placed)} ports against the base's pin file")

    # Pins
    east_pins = []
    east_band_top = min((boxes[n][1] for n in banks[4:]), default=die_h) - HALO
    for port, pin in layout["pins"].items():
        if pin["at"] is None:
            fail(f"pin {port} is not placed")
            continue
        x, y = pin["at"]
        found = "west" if x <= 0.5 else "east" if x >= die_w - 0.5 else "south" if y <= 0.5 else "north" if y >= die_h - 0.5 else "inside"
        if found != side_of(port):
            fail(f"pin {port} on the {found} edge, expected {side_of(port)}")
        if found in ("north", "south") and x > strip_x:
            fail(f"pin {port} lies in the east strip")
        if base(port) in ("scan_en", "test_mode", "scan_in", "scan_out") and x > die_w / 2:
            fail(f"pin {port} is not in the west half")
        if found == "east":
            east_pins.append((y, port))
            if y > east_band_top:
                fail(f"pin {port} is not beside the detector band")
    order = [DETECTOR_ORDER.index(base(port)) for _, port in sorted(east_pins)]
    if order != sorted(order):
        fail("east pins are out of their fixed order")

    # Scan chains
    drivers, loads = {}, {}
    for net, terms in layout["nets"].items():
        for comp, pin in terms:
            cell = components.get(comp)
            if comp == "PIN":
                inward = layout["pins"].get(pin, {}).get("direction") == "INPUT"
                (drivers if inward else loads).setdefault(net, []).append(("PIN", pin))
            elif cell and pin in masters.get(cell["master"], {}).get("outputs", ()):
                drivers.setdefault(net, []).append((comp, pin))
            else:
                loads.setdefault(net, []).append((comp, pin))
    net_of = {(comp, pin): net for net, terms in layout["nets"].items() for comp, pin in terms}

    def repeater(comp):
        master = components.get(comp, {}).get("master", "")
        return next((rule for prefix, rule in REPEATERS.items() if master.startswith(prefix)), None)

    def through_buffers(net, either_polarity=False):
        """Loads of a net in its own polarity, looking through buffers and inverters."""
        found, pending, seen = [], [(net, False)], set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in loads.get(net, []):
                rule = repeater(comp)
                if rule and pin == rule[0] and (comp, rule[1]) in net_of:
                    pending.append((net_of[(comp, rule[1])], inverted ^ rule[2]))
                elif either_polarity or not inverted:
                    found.append((comp, pin))
        return found

    def clock_source(comp):
        for _ in range(64):
            net = net_of.get((comp, "CLK")) or net_of.get((comp, "A"))
            driver = drivers.get(net, [("", "")])[0]
            if driver[0] in ("PIN", ""):
                return driver[1]
            comp = driver[0]
        return ""

    test_mode_net = layout["pins"].get("test_mode", {}).get("net")

    def from_test_mode(net):
        inverted = False
        for _ in range(64):
            if net is not None and net == test_mode_net:
                return not inverted
            rule = repeater(drivers.get(net, [("", "")])[0][0])
            if net is None or rule is None:
                return False
            inverted ^= rule[2]
            net = net_of.get((drivers[net][0][0], rule[0]))
        return False

    def test_mode_gate(comp):
        """The output net of an AND gate between a chain end and test_mode."""
        if not components.get(comp, {}).get("master", "").startswith(TEST_MODE_GATE):
            return None
        if [from_test_mode(net_of.get((comp, pin))) for pin in ("A", "B")].count(True) != 1:
            return None
        return net_of.get((comp, "X"))

    flops = {n for n, c in components.items() if c["master"].startswith(SCAN_FLOPS)}
    plain = [n for n, c in components.items()
             if re.match(r"sg13g2_s?df", c["master"]) and n not in flops and not n.startswith("spare_")]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    chained = set()
    for index in range(CHAINS):
        port_net = layout["pins"].get(f"scan_in[{index}]", {}).get("net")
        clock = "pclk" if index == APB_CHAIN else "clk"
        length, last, net = 0, None, port_net
        while net is not None:
            followers = [comp for comp, pin in through_buffers(net, True) if pin == "SCD" and comp in flops]
            if len(followers) != 1 or followers[0] in chained:
                break
            last = followers[0]
            chained.add(last)
            length += 1
            if clock_source(last) != clock:
                fail(f"chain {index}: {last} is not clocked by {clock}")
            net = net_of.get((last, "Q"))
        chain_loads = through_buffers(net, True) if net else []
        gates = [comp for comp, pin in chain_loads if test_mode_gate(comp)]
        ends = [pin for comp, pin in chain_loads if comp == "PIN"]
        for gate in gates:
            ends += [pin for comp, pin in through_buffers(test_mode_gate(gate), True) if comp == "PIN"]
        if length == 0 or f"scan_out[{index}]" not in ends:
            fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] ({length} flops)")
        elif [pin for comp, pin in chain_loads if comp != "PIN" and comp not in gates] == ["D"]:
            fail(f"chain {index} ends on {last}, which feeds only the next stage of a synchronizer")
        elif args.gated and (f"scan_out[{index}]" in [pin for comp, pin in chain_loads if comp == "PIN"] or not gates):
            fail(f"chain {index}: scan_out[{index}] is not gated by test_mode")
        print(f"chain {index}: {length} flops on {clock}{', gated by ' + ', '.join(gates) if gates else ''}")
    if chained != flops:
        fail(f"{len(flops - chained)} scan flops are in no chain")
    scan_enable = layout["pins"].get("scan_en", {}).get("net")
    enabled = {comp for comp, pin in through_buffers(scan_enable) if pin == "SCE"} if scan_enable else set()
    gates = {n for n, c in components.items() if c["master"] == CLOCK_GATE}
    if gates - enabled:
        fail(f"{len(gates - enabled)} clock gates have SCE off scan_en")


    # Spare cells: the mix of each group, inputs tied low, outputs open, fixed
    spares = {n: c for n, c in components.items() if n.startswith("spare_")}
    for group in SPARE_GROUPS:
        for kind, (master, count) in SPARE_MIX.items():
            found = [n for n, c in spares.items() if re.fullmatch(rf"spare_{group}_{kind}_\d+", n)]
            wrong = [n for n in found if spares[n]["master"] != master]
            if len(found) != count or wrong:
                fail(f"spare group {group}: {len(found)} cells of kind {kind}, expected {count} of {master}")
        places = [c["at"] for n, c in spares.items() if n.startswith(f"spare_{group}_") and c["at"]]
        if places:
            span = max(max(x for x, _ in places) - min(x for x, _ in places), max(y for _, y in places) - min(y for _, y in places))
            if span > SPARE_SPAN:
                fail(f"spare group {group} spreads over {span:.0f} um, allowed {SPARE_SPAN:.0f}")
    stray = [n for n in spares if not re.fullmatch(rf"spare_({'|'.join(SPARE_GROUPS)})_({'|'.join(SPARE_MIX)}|tie)_\d+", n)]
    if stray:
        fail(f"{len(stray)} cells named as spares belong to no group, such as {stray[0]}")
    for name, cell in spares.items():
        if cell["status"] not in ("FIXED", "FIRM") or (cell["master"] != SPARE_TIE and cell["at"] is None):
            fail(f"spare {name} is {cell['status']}, expected fixed")
        pins = masters.get(cell["master"], {})
        for pin in pins.get("inputs", ()):
            net = net_of.get((name, pin))
            tie = drivers.get(net, [("", "")])
            if net is None or len(tie) != 1 or components.get(tie[0][0], {}).get("master") != SPARE_TIE \
                    or not tie[0][0].startswith(name.rsplit("_", 2)[0] + "_tie_"):
                fail(f"spare {name}: input {pin} is not tied low by its group's tie cell")
        for pin in pins.get("outputs", ()):
            net = net_of.get((name, pin))
            # Routed nets also list wire points, which name no component.
            sinks = [(comp, sink) for comp, sink in loads.get(net, []) if comp in components or comp == "PIN"]
            if cell["master"] == SPARE_TIE:
                if net is None or not 1 <= len(sinks) <= SPARE_TIE_LOADS or any(not comp.startswith("spare_") for comp, _ in sinks):
                    fail(f"spare tie {name} drives {len(sinks)} pins, allowed 1 to {SPARE_TIE_LOADS} spare inputs")
            elif sinks:
                fail(f"spare {name}: output {pin} has loads")
    logic = [c for c in components.values()
             if not masters.get(c["master"], {}).get("block") and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))]
    spare_cells = sum(1 for n, c in spares.items() if c["master"] != SPARE_TIE)
    share = spare_cells / max(len(logic), 1)
    if not SPARE_SHARE_LOW <= share <= SPARE_SHARE_HIGH:
        fail(f"{spare_cells} spare cells are {100 * share:.2f}% of {len(logic)} cells, "
             f"allowed {100 * SPARE_SHARE_LOW:.1f}% to {100 * SPARE_SHARE_HIGH:.1f}%")
    if reference is not None:
        for name, cell in spares.items():
            other = reference["components"].get(name)
            if not other or (other["master"], other["at"], other["orient"]) != (cell["master"], cell["at"], cell["orient"]):
                fail(f"spare {name} differs from the base's")
        missing = [n for n in reference["components"] if n.startswith("spare_") and n not in spares]
        if missing:
            fail(f"{len(missing)} spare cells of the base are missing, such as {missing[0]}")

    # Routing layers
    if (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) != LAYERS:
        fail(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, expected Metal1 to Metal5")

    print(f"die {die_w:.2f} x {die_h:.2f} um, utilization {utilization:.3f}, {len(macros)} macros, "
          f"{len(flops)} scan flops, {len(gates)} clock gates, {spare_cells} spare cells ({100 * share:.2f}%)")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("check_floorplan: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
