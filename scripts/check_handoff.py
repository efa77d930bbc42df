#!/usr/bin/env python3
# Holds the hand-off views to the plan and to the ports of the top module, and
# fails on a view that is missing, inconsistent or unreadable. Run as:
# check_handoff.py --views build/handoff --plan flow/ccl/plan.mk --top rtl/ccl_top.sv
# with the klayout module importable and openroad on the path.
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

CORNERS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
MODES = {
    "func": {"clk": 1122.0, "ring_clk": 5000.0, "test_mode": 0, "scan_en": 0},
    # in shift, scan_en is timed as an input on clk (budget in ps) and held by no case analysis
    "shift": {"clk": 10000.0, "ring_clk": 10000.0, "test_mode": 1, "scan_en": ("clk", 3000.0)},
    "bist": {"clk": 1122.0, "ring_clk": 5000.0, "test_mode": 0, "scan_en": 0},
}
CLOCKS = ("clk", "ring_clk")
STATIC = ("test_mode", "scan_en")
RESETS = ("rst_n", "ring_rst_n")
TOP = "ccl_top"
TOLERANCE = 0.0015

failures = []
passes = []


def check(condition, message):
    if condition:
        passes.append(message)
        print(f"pass  {message}")
    else:
        print(f"FAIL  {message}")
        failures.append(message)
    return condition


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        check(False, f"cannot read {path}: {error.strerror}")
        return None


# plan settings, as 'export NAME = value' lines
def read_plan(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ports of the top module as {bit: direction}, one declaration a line
def read_rtl_ports(path):
    ports = {}
    inside = False
    for line in read_text(path).splitlines():
        if re.match(r"\s*module\s+" + TOP + r"\b", line):
            inside = True
        elif inside and re.match(r"\s*\);", line):
            break
        match = re.match(r"\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)\s*,?\s*$", line)
        if inside and match:
            ports.update(expand(match.group(3), match.group(2), match.group(1)))
    return ports


def expand(name, width, direction):
    if not width:
        return {name: direction}
    high, low = (int(value) for value in re.findall(r"\d+", width))
    return {f"{name}[{bit}]": direction for bit in range(min(high, low), max(high, low) + 1)}


def clock_of(port):
    return "ring_clk" if port.startswith("ring_") or port in ("scan_in[15]", "scan_out[15]") else "clk"


# netlist: ports, tied outputs and instance names
def read_netlist(path):
    text = read_text(path)
    if text is None:
        return None, set(), set()
    module = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        check(False, f"{path} has no module {TOP}")
        return None, set(), set()
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;",
                                             module.group(2), re.M):
        ports.update(expand(name, width, direction))
    tied = {net for net in re.findall(r"^\s*TIE(?:LO|HI)\w*\s+\S+\s*\(\.[LH]\(([^)\s]+)\)\);", module.group(2), re.M)
            if ports.get(net) == "output"}
    instances = {name.lstrip("\\") for name in
                 re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", module.group(2), re.M)}
    return ports, tied, instances


# LEF abstract: size, pins {name: {direction, use, shapes [(layer, rect)]}}, obstructions {layer: [rect]}
def read_lef(path):
    text = read_text(path)
    if text is None:
        return None
    lef = {"size": None, "pins": {}, "obstruction": {}}
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    lef["macro"] = macro.group(1) if macro else None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size:
        lef["size"] = (float(size.group(1)), float(size.group(2)))
    pin = None
    layer = None
    section = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] in lef["pins"]:
            section = None
        elif words[0] == "END" and section == "obstruction" and len(words) == 1:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obstruction":
                lef["obstruction"].setdefault(layer, [])
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            elif section == "obstruction":
                lef["obstruction"][layer].append(rect)
    return lef


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_lef(lef, ports, plan):
    die = [float(value) for value in plan["CCL_DIE_AREA"].split()]
    core = [float(value) for value in plan["CCL_CORE_AREA"].split()]
    width, height = die[2] - die[0], die[3] - die[1]
    check(lef["macro"] == TOP, f"LEF: macro {lef['macro']}, expected {TOP}")
    check(lef["size"] is not None and abs(lef["size"][0] - width) < TOLERANCE
          and abs(lef["size"][1] - height) < TOLERANCE,
          f"LEF: size {lef['size']} against the plan's die {width:.3f} x {height:.3f} um")

    # signal pins: direction, one layer, on the planned edge within its span
    edges = {}
    for edge in ("WEST", "EAST", "SOUTH", "NORTH"):
        patterns = plan[f"CCL_PINS_{edge}"].split()
        span = [float(value) for value in plan[f"CCL_PINS_{edge}_SPAN"].split()]
        edges[edge] = (patterns, span)
    horizontal = plan["CCL_PIN_LAYER_HORIZONTAL"]
    vertical = plan["CCL_PIN_LAYER_VERTICAL"]
    misplaced = []
    missing = []
    by_edge = {edge: 0 for edge in edges}
    for port, direction in sorted(ports.items()):
        pin = lef["pins"].get(port)
        if pin is None:
            missing.append(port)
            continue
        base = port.split("[")[0]
        planned = [edge for edge, (patterns, _) in edges.items()
                   if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        layers = {layer for layer, _ in pin["shapes"]}
        problems = []
        if len(planned) != 1:
            problems.append(f"planned on {planned or 'no edge'}")
        if pin["direction"] != direction.upper():
            problems.append(f"direction {pin['direction']}")
        if pin["use"] != "SIGNAL":
            problems.append(f"use {pin['use']}")
        if len(layers) != 1:
            problems.append(f"layers {sorted(layers) or 'none'}")
        if len(planned) == 1 and len(layers) == 1:
            edge = planned[0]
            layer = layers.pop()
            expected = horizontal if edge in ("WEST", "EAST") else vertical
            if layer != expected:
                problems.append(f"layer {layer}, planned {expected}")
            span = edges[edge][1]
            for _, (x0, y0, x1, y1) in pin["shapes"]:
                on_edge = {"WEST": abs(x0 - die[0]) < TOLERANCE, "EAST": abs(x1 - die[2]) < TOLERANCE,
                           "SOUTH": abs(y0 - die[1]) < TOLERANCE, "NORTH": abs(y1 - die[3]) < TOLERANCE}[edge]
                along = (y0, y1) if edge in ("WEST", "EAST") else (x0, x1)
                origin = core[1] if edge in ("WEST", "EAST") else core[0]
                middle = (along[0] + along[1]) / 2
                inside = origin + span[0] - TOLERANCE <= middle <= origin + span[1] + TOLERANCE
                if not on_edge:
                    problems.append(f"shape {x0} {y0} {x1} {y1} off the {edge.lower()} edge")
                if not inside:
                    problems.append(f"shape {x0} {y0} {x1} {y1} outside the span {span} um")
            if not problems:
                by_edge[edge] += 1
        if problems:
            misplaced.append(f"{port} ({', '.join(problems)})")
    check(not missing, f"LEF: every top port has a pin ({len(ports) - len(missing)} of {len(ports)}"
          + (f"; missing {', '.join(missing[:10])}" if missing else "") + ")")
    check(not misplaced, "LEF: every pin on its planned edge, layer and span ("
          + ", ".join(f"{edge.lower()} {count}" for edge, count in by_edge.items())
          + (f"; wrong: {'; '.join(misplaced[:10])}" if misplaced else "") + ")")
    extra = sorted(set(lef["pins"]) - set(ports) - {"VDD", "VSS"})
    check(not extra, f"LEF: no pin beyond the top ports and supplies{': ' + ', '.join(extra[:10]) if extra else ''}")

    # supplies on the planned layer
    supply_layer = plan["CCL_SUPPLY_PIN_LAYER"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        check(pin is not None and pin["use"] == use and layers == [supply_layer],
              f"LEF: {name} with USE {use} on {supply_layer} only "
              f"({len(pin['shapes']) if pin else 0} shapes on {layers})")

    # obstructions on every signal layer and none above
    top = metal_number(plan["CCL_TOP_ROUTING_LAYER"])
    metals = sorted(metal_number(layer) for layer in lef["obstruction"] if metal_number(layer))
    check(metals == list(range(1, top + 1)),
          f"LEF: obstructions on M1 to M{top} and on no metal above ({', '.join(f'M{n}' for n in metals)})")
    above = sorted({layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]
                    if (metal_number(layer) or 0) > top})
    check(not above, f"LEF: no pin shape above M{top}{': ' + ', '.join(above) if above else ''}")
    covered = [name for name, pin in lef["pins"].items()
               for layer, rect in pin["shapes"]
               if any(overlaps(rect, block) for block in lef["obstruction"].get(layer, []))]
    check(not covered, f"LEF: no pin shape under an obstruction of its layer"
          + (f" ({len(covered)} covered, {', '.join(sorted(set(covered))[:5])})" if covered else ""))


# Liberty model: pins {name: {direction, capacitance, clock, arcs [(related, type)]}}
def read_liberty(path):
    text = read_text(path)
    if text is None:
        return None
    model = {"text": text, "pins": {}, "pg_pins": set()}
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    model["library"] = library.group(1) if library else None
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    model["cell"] = cell.group(1) if cell else None
    comment = re.search(r"^\s*comment\s*:\s*\"(.*?)\"\s*;", text, re.M)
    model["comment"] = comment.group(1) if comment else ""
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    model["voltage"] = float(voltage.group(1)) if voltage else None
    area = re.search(r"^\s*area\s*:\s*([\d.]+)", text, re.M)
    model["area"] = float(area.group(1)) if area else None
    model["pg_pins"] = set(re.findall(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)", text))
    for block in re.split(r"\n\s*pin\s*\(\s*\"", text)[1:]:
        name = block.split('"')[0]
        body = re.split(r"\n\s*(?:pg_)?pin\s*\(|\n\s*bus\s*\(", block)[0]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)
        arcs = []
        for timing in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            related = re.search(r"related_pin\s*:\s*\"(\w+)\"", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else "combinational"))
        model["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
            "arcs": arcs,
        }
    return model


def check_liberty(corner, model, ports, tied, die_area):
    label = f"Liberty {corner}"
    check(model["library"] == f"ccl_{corner}" and model["cell"] == TOP,
          f"{label}: library {model['library']}, cell {model['cell']}")
    check(model["voltage"] is not None and abs(model["voltage"] - CORNERS[corner]) < 0.001,
          f"{label}: nominal voltage {model['voltage']} V, the kit's {corner} is {CORNERS[corner]} V")
    check("estimate" in model["comment"] and "typical-only" in model["comment"],
          f"{label}: the header marks the model as an estimate on typical-only SRAM views")
    check(model["area"] is not None and abs(model["area"] - die_area) < 0.01,
          f"{label}: area {model['area']} against the die's {die_area:.3f} um2")
    check(model["pg_pins"] == {"VDD", "VSS"} and not {"VDD", "VSS"} & set(model["pins"]),
          f"{label}: VDD and VSS are pg_pins and no signal pins")
    missing = [port for port in ports if port not in model["pins"]]
    wrong = [port for port in ports if port in model["pins"]
             and (model["pins"][port]["direction"] != ports[port]
                  or model["pins"][port]["capacitance"] is None)]
    check(not missing and not wrong, f"{label}: every top port with its direction and capacitance"
          + (f" (missing {missing[:5]}, wrong {wrong[:5]})" if missing or wrong else ""))

    # the clock ports and the arcs against them
    for clock in CLOCKS:
        pin = model["pins"].get(clock, {"clock": False, "arcs": []})
        kinds = {kind for _, kind in pin["arcs"]}
        check(pin["clock"] and {"min_clock_tree_path", "max_clock_tree_path"} <= kinds,
              f"{label}: {clock} is a clock with its tree latency")
    counts = {}
    unclocked = []
    for port, direction in sorted(ports.items()):
        if port in CLOCKS or port in STATIC or port not in model["pins"]:
            continue
        arcs = model["pins"][port]["arcs"]
        clock = clock_of(port)
        if direction == "output":
            wanted = set() if port in tied else {"rising_edge"}
        elif port in RESETS:
            wanted = {"setup_rising"}
        else:
            wanted = {"setup_rising", "hold_rising"}
        found = {kind for related, kind in arcs if related == clock}
        for kind in found:
            counts[(clock, kind)] = counts.get((clock, kind), 0) + 1
        if not wanted <= found:
            unclocked.append(f"{port} ({', '.join(sorted(wanted - found))} on {clock})")
    for clock in CLOCKS:
        check(all(counts.get((clock, kind), 0) > 0 for kind in ("setup_rising", "hold_rising", "rising_edge")),
              f"{label}: {clock} has setup, hold and clock-to-output arcs ("
              + ", ".join(f"{kind} {counts.get((clock, kind), 0)}"
                          for kind in ("setup_rising", "hold_rising", "rising_edge")) + ")")
    check(not unclocked, f"{label}: every timed port has its arcs against its own clock"
          + (f" (missing {'; '.join(unclocked[:8])})" if unclocked else ""))


def check_spef(corner, path, ports):
    try:
        with open(path) as file:
            head = [next(file, "") for _ in range(400)]
            found = any(line.startswith("*D_NET") for line in head)
            if not found:
                found = any(line.startswith("*D_NET") for line in file)
    except OSError as error:
        check(False, f"SPEF {corner}: cannot read {path}: {error.strerror}")
        return
    text = "".join(head)
    design = re.search(r"^\*DESIGN\s+\"(\w+)\"", text, re.M)
    check(text.startswith("*SPEF") and design and design.group(1) == TOP and found,
          f"SPEF {corner}: {TOP} with its nets ({os.path.getsize(path) / 1e6:.0f} MB)")


def check_sdc(mode, text, ports):
    label = f"SDC {mode}"
    expected = MODES[mode]
    for clock in CLOCKS:
        match = re.search(r"create_clock\s+-name\s+" + clock + r"\s+-period\s+([\d.]+)\s+\[get_ports\s+\{"
                          + clock + r"\}\]", text)
        check(match and abs(float(match.group(1)) - expected[clock]) < 0.01,
              f"{label}: {clock} period {match.group(1) if match else 'missing'} ps, "
              f"expected {expected[clock]:.0f} ps")
    for port in STATIC:
        match = re.search(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{" + port + r"\}\]", text)
        if isinstance(expected[port], tuple):
            clock, budget = expected[port]
            delay = re.search(r"set_input_delay\s+([\d.]+)\s+-clock\s+\[get_clocks\s+\{" + clock
                              + r"\}\]\s+-max\s.*\[get_ports\s+\{" + port + r"\}\]", text)
            check(not match and delay and abs(float(delay.group(1)) - budget) < 0.01,
                  f"{label}: {port} held at {match.group(1) if match else 'nothing'}, timed on {clock} with "
                  f"{delay.group(1) if delay else 'no'} ps, expected free and {budget:.0f} ps")
        else:
            check(match and int(match.group(1)) == expected[port],
                  f"{label}: {port} held at {match.group(1) if match else 'nothing'}, expected {expected[port]}")
    check(re.search(r"set_clock_uncertainty\s+-setup\s+34\.0+\s+clk\b", text)
          and re.search(r"set_clock_uncertainty\s+-hold\s+10\.0+\s+clk\b", text),
          f"{label}: clock uncertainty 34 ps setup and 10 ps hold")
    check(re.search(r"set_timing_derate\s+-early\s+0\.95", text) and re.search(r"set_timing_derate\s+-late\s+1\.05", text),
          f"{label}: 5% OCV derate")
    delayed = set(re.findall(r"set_(?:input|output)_delay\s.*\[get_ports\s+\{([^}]+)\}\]", text))
    undelayed = [port for port in ports if port not in CLOCKS and port not in STATIC and port not in delayed]
    check(not undelayed, f"{label}: an external delay on every port but the clocks and static test inputs"
          + (f" (missing {undelayed[:8]})" if undelayed else ""))


# GDS top cell and its outline, with the klayout module
def check_gds(path, die):
    try:
        import klayout.db as kdb
    except ImportError:
        check(False, "GDS: the klayout module cannot be imported, so the GDS cannot be read")
        return
    if not os.path.exists(path):
        check(False, f"GDS: {path} is missing")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [TOP], f"GDS: top cell {tops}, expected [{TOP}]")
    if tops:
        box = layout.top_cells()[0].dbbox()
        check(box.left >= die[0] - TOLERANCE and box.bottom >= die[1] - TOLERANCE
              and box.right <= die[2] + TOLERANCE and box.top <= die[3] + TOLERANCE,
              f"GDS: {TOP} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
              f"within the die")


def check_chains(path, instances):
    text = read_text(path)
    if text is None:
        return
    chains = {}
    unknown = []
    for line in text.splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        chains.setdefault(int(fields[0]), []).append(fields)
        if fields[3] not in instances:
            unknown.append(fields[3])
    lengths = {chain: len(rows) for chain, rows in chains.items()}
    check(sorted(lengths) == list(range(16)) and max(lengths.values()) <= 700,
          f"chain list: {len(lengths)} chains of {min(lengths.values(), default=0)} to "
          f"{max(lengths.values(), default=0)} flops, target 16 of at most 700")
    check(not unknown, f"chain list: every flop is an instance of the netlist"
          + (f" ({len(unknown)} are not, {unknown[:3]})" if unknown else ""))


# the LEF and the three models as OpenROAD reads them
def check_readback(views, flow_home):
    tech = os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    script = f"""
read_lef "{tech}"
read_lef "{os.path.join(views, 'ccl.lef')}"
set master [[ord::get_db] findMaster {TOP}]
puts "readback: lef {TOP} [expr {{$master eq "NULL" ? 0 : [llength [$master getMTerms]]}}] pins"
foreach corner {{{' '.join(CORNERS)}}} {{
  read_liberty "{views}/ccl_$corner.lib"
  puts "readback: liberty $corner [llength [get_lib_pins ccl_$corner/{TOP}/*]] pins"
}}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", file.name],
                                capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        check(False, f"read-back: openroad did not run ({error})")
        return
    finally:
        os.unlink(file.name)
    errors = [line for line in output.splitlines() if re.match(r"\[?(ERROR|Error)", line)]
    counts = re.findall(r"^readback: (\w+) (\w+) (\d+) pins", output, re.M)
    check(result.returncode == 0 and not errors and len(counts) == 1 + len(CORNERS)
          and all(int(count) > 0 for *_, count in counts),
          "read-back: OpenROAD reads the LEF and the three models ("
          + ", ".join(f"{kind} {name} {count} pins" for kind, name, count in counts)
          + (f"; {errors[0]}" if errors else "") + ")")


# the pin map of the integration notes, one row an edge, from the LEF
def pin_table(lef, plan):
    die = [float(value) for value in plan["CCL_DIE_AREA"].split()]
    rows = []
    for edge in ("WEST", "EAST", "SOUTH", "NORTH"):
        groups = {}
        layers = set()
        stretch = []
        for name, pin in lef["pins"].items():
            for layer, (x0, y0, x1, y1) in pin["shapes"]:
                on_edge = {"WEST": x0 <= die[0] + TOLERANCE, "EAST": x1 >= die[2] - TOLERANCE,
                           "SOUTH": y0 <= die[1] + TOLERANCE, "NORTH": y1 >= die[3] - TOLERANCE}[edge]
                if name in ("VDD", "VSS") or not on_edge:
                    continue
                match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
                base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
                groups.setdefault(base, set()).add(bit)
                layers.add(layer)
                stretch += [y0, y1] if edge in ("WEST", "EAST") else [x0, x1]
        names = []
        for base, bits in sorted(groups.items()):
            if None in bits:
                names.append(f"``{base}``")
            else:
                names.append(f"``{base}[{max(bits)}:{min(bits)}]``")
        count = sum(len(bits) for bits in groups.values())
        axis = "y" if edge in ("WEST", "EAST") else "x"
        rows.append((edge.capitalize(), ", ".join(names), str(count), " ".join(sorted(layers)),
                     f"{axis} {min(stretch):.2f} to {max(stretch):.2f} um" if stretch else ""))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-table", action="store_true", help="print the pin map by edge and stop")
    args = parser.parse_args()
    views = args.views

    plan = read_plan(args.plan)
    if args.pin_table:
        for row in pin_table(read_lef(os.path.join(views, "ccl.lef")), plan):
            print(" | ".join(row))
        return 0
    ports = read_rtl_ports(args.top)
    check(len(ports) > 0, f"top module: {len(ports)} port bits in {args.top}")
    die = [float(value) for value in plan["CCL_DIE_AREA"].split()]
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    # every view present
    names = ["ccl.gds", "ccl.lef", "ccl.v", "ccl_scan_chains.txt"]
    names += [f"ccl_{corner}.lib" for corner in CORNERS] + [f"ccl_{corner}.spef" for corner in CORNERS]
    names += [f"ccl_{mode}.sdc" for mode in MODES]
    absent = [name for name in names if not os.path.isfile(os.path.join(views, name))
              or os.path.getsize(os.path.join(views, name)) == 0]
    check(not absent, f"views: {len(names) - len(absent)} of {len(names)} present"
          + (f", missing or empty: {', '.join(absent)}" if absent else ""))

    netlist_ports, tied, instances = read_netlist(os.path.join(views, "ccl.v"))
    if netlist_ports is not None:
        check(netlist_ports == ports, f"netlist: ports of {TOP} match the RTL ({len(netlist_ports)} bits, "
              f"{len(tied)} outputs tied constant)"
              + ("" if netlist_ports == ports else
                 f"; differ: {sorted(set(netlist_ports.items()) ^ set(ports.items()))[:6]}"))

    lef = read_lef(os.path.join(views, "ccl.lef"))
    if lef is not None:
        check_lef(lef, ports, plan)

    for corner in CORNERS:
        model = read_liberty(os.path.join(views, f"ccl_{corner}.lib"))
        if model is not None:
            check_liberty(corner, model, ports, tied, die_area)
        check_spef(corner, os.path.join(views, f"ccl_{corner}.spef"), ports)

    for mode in MODES:
        text = read_text(os.path.join(views, f"ccl_{mode}.sdc"))
        if text is not None:
            check_sdc(mode, text, ports)

    check_gds(os.path.join(views, "ccl.gds"), die)
    check_chains(os.path.join(views, "ccl_scan_chains.txt"), instances)
    check_readback(views, os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    if failures:
        print(f"check_handoff: {len(failures)} of {len(failures) + len(passes)} items fail in {views}")
        return 1
    print(f"check_handoff: all checks pass on {views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
