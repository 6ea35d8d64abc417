#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# TARGETS
# Utilization is taken as the own sign-off script takes it, standard cells
# over the core less the macros and their row halos. The tree, hold buffers
# and repair add about 4 to 5 points after placement, so a placement must
# stay at or under 54% and should not be more than 8 points under it.
UTILIZATION = 54.0
UTILIZATION_BELOW = 8.0
KEEPOUT_UM = 2.0
CHANNEL_UM = 12.0
CHAIN_FLOPS = 700
MAX_LAYER = {"nairn_lane": 6, "nairn_lce": 7}
PIN_SIDES = {
    "nairn_lane": [
        (r"(wr|cmp|rd)_", "north"),
        (r"dram_(wr|rd)_", "south"),
        (r"(cfg_|stat_|bist_|scan_|test_mode|mbist_mode)", "north-west"),
        (r"(clk|rst_n)$", "north-centre"),
    ],
    "nairn_lce": [
        (r"host_", "north"),
        (r"dram\d_", "south"),
        (r"(axi_|aclk|aresetn|scan_|test_mode|mbist_mode)", "west"),
        (r"(clk|rst_n)$", "north-centre"),
    ],
}


def read_lefs(paths):
    macros = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_x": []}
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macros[name]["pins"].pop(pin, None)
                pin = None
            elif words[0] == "RECT" and pin and macros[name]["class"] == "BLOCK":
                macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    body = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", body):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    pins = []
    body = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in re.split(r"\n\s*- ", body)[1:]:
        name = entry.split()[0]
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        direction = re.search(r"DIRECTION (\S+)", entry)
        if place:
            pins.append((name, layer.group(1) if layer else "", float(place.group(1)) / units,
                         float(place.group(2)) / units, direction.group(1) if direction else ""))
    nets = {}
    body = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (re.split(r"\n\s*- ", body.group(1))[1:] if body else []):
        head = entry.split("+")[0]
        nets[entry.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
        routed = re.findall(r"(?:ROUTED|NEW) (M\d+)", entry)
        nets[entry.split()[0]].append(("LAYERS", routed))
    return die, components, pins, nets


def box(component, macros):
    name, master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(MAX_LAYER))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*)$", open(args.config).read(), re.M))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "*.lef")))
    macros = read_lefs(lefs)
    die, components, pins, nets = read_def(args.def_path)
    core = [float(v) for v in settings["CORE_AREA"].split()]
    failures = []

    def report(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures.append(item)

    # UTILIZATION
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    area = 0.0
    blocked = 0.0
    for component in components:
        master = macros[component[1]]
        if master["class"] == "BLOCK":
            x0, y0, x1, y1 = box(component, macros)
            x0, y0 = max(x0 - halo_x, core[0]), max(y0 - halo_y, core[1])
            x1, y1 = min(x1 + halo_x, core[2]), min(y1 + halo_y, core[3])
            blocked += max(0.0, x1 - x0) * max(0.0, y1 - y0)
        elif not any(word in component[1].upper() for word in ("FILLER", "DECAP")):
            area += master["size"][0] * master["size"][1]
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    utilization = 100.0 * area / free
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION
    report(low <= utilization <= high, "utilization",
           f"{utilization:.1f}% of the core left by the macros and their halos ({low:.0f} to {high:.0f})")

    # MACROS
    blocks = [c for c in components if macros[c[1]]["class"] == "BLOCK" and c[1] != "nairn_lane"]
    cells = [c for c in components if macros[c[1]]["class"] == "CORE" and "TAPCELL" not in c[1]]
    centre_x = (core[0] + core[2]) / 2
    for block in blocks:
        x0, y0, x1, y1 = box(block, macros)
        master = macros[block[1]]
        pins_west = sum(master["pin_x"]) / len(master["pin_x"]) < master["size"][0] / 2
        if block[4] in ("FN", "S"):
            pins_west = not pins_west
        facing = "east" if not pins_west else "west"
        wanted = "east" if (x0 + x1) / 2 < centre_x else "west"
        report(facing == wanted, f"orientation {block[0]}", f"{block[4]}, pins face {facing}")
        inside = [c[0] for c in cells if (lambda b: b[0] < x1 + KEEPOUT_UM and b[2] > x0 - KEEPOUT_UM
                                          and b[1] < y1 + KEEPOUT_UM and b[3] > y0 - KEEPOUT_UM)(box(c, macros))]
        report(not inside, f"keep-out {block[0]}", f"{len(inside)} cells within {KEEPOUT_UM} um" + (f" ({inside[0]})" if inside else ""))

    # PINS
    width = die[2] - die[0]
    for name, layer, x, y, direction in pins:
        edges = {"north": abs(y - die[3]), "south": abs(y - die[1]), "west": abs(x - die[0]), "east": abs(x - die[2])}
        side = min(edges, key=edges.get) if min(edges.values()) < 0.5 else "inside"
        for pattern, wanted in PIN_SIDES[args.level]:
            if re.match(pattern, name):
                ok = side == wanted.split("-")[0]
                if wanted == "north-west":
                    ok = ok and x < die[0] + 0.25 * width
                if wanted == "north-centre":
                    ok = ok and abs(x - (die[0] + die[2]) / 2) < 0.1 * width
                if not ok:
                    report(False, f"pin {name}", f"on the {side} edge at x = {x:.2f}, wanted {wanted}")
                break
    report(True, "pins", f"{len(pins)} pins checked against their sides")

    # ROUTING LAYERS
    top = MAX_LAYER[args.level]
    layer = int(settings.get("MAX_ROUTING_LAYER", "M99")[1:])
    report(layer <= top, "routing layers", f"MAX_ROUTING_LAYER M{layer}, limit M{top}")
    above = sorted({name for name, pins_and_layers in nets.items()
                    for tag, used in pins_and_layers if tag == "LAYERS" for metal in used if int(metal[1:]) > top})
    high_pins = [name for name, metal, x, y, direction in pins if metal.startswith("M") and int(metal[1:]) > top]
    report(not above and not high_pins, "wires and pins", f"{len(above)} nets and {len(high_pins)} pins above M{top}")

    # CHANNELS
    lanes = sorted(box(c, macros) for c in components if c[1] == "nairn_lane")
    for left, right in zip(lanes, lanes[1:]):
        gap = right[0] - left[2]
        report(gap <= CHANNEL_UM, "channel", f"{gap:.2f} um between partitions (limit {CHANNEL_UM})")

    # SCAN CHAINS
    masters = {c[0]: c[1] for c in components}
    inputs = {name for name, metal, x, y, direction in pins if direction == "INPUT"}
    driver = {}
    for net, connections in nets.items():
        source = [(i, p) for i, p in connections if i != "LAYERS" and ((i == "PIN" and p in inputs)
                  or macros.get(masters.get(i), {}).get("pins", {}).get(p) == "OUTPUT")]
        for instance, pin in connections:
            if instance != "LAYERS" and source:
                driver[(instance, pin)] = source[0]
    previous = {}
    for name, master in masters.items():
        if not master.startswith("SDFH"):
            continue
        instance, pin = driver.get((name, "SI"), ("PIN", ""))
        while instance != "PIN" and not masters[instance].startswith("SDFH"):
            ins = [p for p, d in macros[masters[instance]]["pins"].items() if d == "INPUT"]
            instance, pin = driver.get((instance, ins[0]), ("PIN", "")) if len(ins) == 1 else ("PIN", "")
        previous[name] = instance
    stitched = [name for name, before in previous.items() if before != name]
    if not stitched:
        report(True, "scan chains", f"{len(previous)} scan flops, chains not stitched yet")
    else:
        length = {}
        for name in previous:
            walk = []
            while name not in length and name in previous and name not in walk:
                walk.append(name)
                name = previous[name]
            base = length.get(name, 0)
            for step, flop in enumerate(reversed(walk)):
                length[flop] = base + step + 1
        longest = max(length.values())
        report(longest <= CHAIN_FLOPS, "scan chains", f"longest chain {longest} flops (limit {CHAIN_FLOPS})")

    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
