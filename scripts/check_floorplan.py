#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# targets of the specification (floorplan, clock structure, scan)
TARGETS = {
    "ec_port": {
        "aspect": 2.0,
        # release 1.2 keeps release 1.0's outline, so its netlist without the
        # enable multiplexers fills less of it; only the upper bound binds
        "utilization": (45.0, 56.0),
        "top_layer": "M5",
        "supply_layer": "M5",
        "keep_out_um": 2.0,
        "chains": {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "rx_clk"},
        "south": [r"tone_.*", r"clean_.*", r"rx_clk", r"rx_rst_n"],
        "north": [r"ref_.*", r"gain_.*", r"cfg_.*", r"stat_.*", r"core_clk", r"core_rst_n", r"scan_.*"],
    },
    "soldotna_ec": {
        "die_um": (354.0, 270.0),
        "die_tolerance": 0.05,
        "top_layer": "M7",
        "supply_layer": "M9",
        "keep_out_um": 2.0,
        "channel_um": 12.0,
        "chains": {16: "core_clk", 17: "core_clk", 18: "core_clk", 19: "pclk"},
        "partition_chains": 4,
        "south_of_port": [r"tone{p}_.*", r"clean{p}_.*", r"rx_clk{p}", r"rx_rst_n{p}"],
        "mid_north": [r"ref_.*", r"paddr.*", r"psel", r"penable", r"pwrite", r"pwdata.*", r"prdata.*",
                      r"pready", r"pslverr", r"irq", r"core_clk", r"core_rst_n", r"pclk", r"presetn",
                      r"scan_.*"],
        "mid_share": 0.5,
    },
}

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF)")
SCAN = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"^spare_(\d+)_sdfh_\d+$")
SYNCHRONIZER = re.compile(r"^(.*)\.stage\[(\d+)\](.*)$")
UPRIGHT = {"N": "R0", "FN": "MY"}
ROW_HEIGHT = 0.27


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(str(error))
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, nx, ny, sx, sy = (float(v) for v in m.groups())
        rows.append((x / units, y / units, nx, ny, sx / units, sy / units))
    components = {}
    for s in statements(text, "COMPONENTS"):
        words = s.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", s)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for s in statements(text, "PINS"):
        words = s.split()
        layer = re.search(r"\+ LAYER (\S+)", s)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", s)
        direction = re.search(r"\+ DIRECTION (\S+)", s)
        net = re.search(r"\+ NET (\S+)", s)
        use = re.search(r"\+ USE (\S+)", s)
        pins[unescape(words[1])] = {
            "supply": bool(use) and use.group(1) in ("POWER", "GROUND"),
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "direction": direction.group(1) if direction else "INPUT",
            "net": unescape(net.group(1)) if net else None,
        }
    nets = {}
    for s in statements(text, "NETS"):
        name = unescape(s.split()[1])
        head = s.split("+")[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(statements(text, "SPECIALNETS"))))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(statements(text, "NETS"))))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers, "signal_layers": signal_layers}


def read_settings(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(str(error))
    settings = {}
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M):
        settings[name] = value.strip()
    return settings


class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.macros = macros
        self.loads = {}
        self.driver = {}
        self.net_of = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        master = self.macros.get(self.master(inst))
        if master is None:
            raise InputError("no LEF view of %s" % self.master(inst))
        return master["pins"].get(pin, "INPUT")

    def source(self, inst, pin, inverted=False):
        """Driver of an input pin through buffers and inverters, and whether they invert."""
        net = self.net_of.get((inst, pin))
        inversions = 0
        driver = None
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not BUFFER.match(self.master(driver[0])):
                break
            inversions += self.master(driver[0]).startswith(("INV", "CKINV"))
            net = self.net_of.get((driver[0], "A"))
        return (driver, inversions % 2 == 1) if inverted else driver

    def sinks_of_net(self, net):
        """Pins that a net reaches, through buffers and inverters."""
        result = []
        pending = [net]
        while pending:
            net = pending.pop()
            for load in self.loads.get(net, []) if net else []:
                if load[0] != "PIN" and BUFFER.match(self.master(load[0])):
                    pending.append(self.net_of.get((load[0], "Y")))
                else:
                    result.append(load)
        return result

    def sinks(self, inst, pin):
        return self.sinks_of_net(self.net_of.get((inst, pin)))

    def clock_root(self, inst):
        pin = "CLK"
        while True:
            driver = self.source(inst, pin)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not GATE.match(self.master(driver[0])):
                return None
            inst = driver[0]

    def registers(self):
        return [name for name, c in self.components.items() if REGISTER.match(c["master"])]


def edge_of(point, die, tolerance=0.5):
    x, y = point
    if abs(y - die[3]) < tolerance:
        return "north"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    return "inside"


def bbox(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def core_of(rows):
    if not rows:
        raise InputError("no rows in the DEF")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] + ROW_HEIGHT for r in rows))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print("%s %-24s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def layer_number(layer):
    return int(layer[1:])


def check_layers(report, targets, settings, placed):
    top = targets["top_layer"]
    layers = settings.get("signal_layers", "")
    report.check("routing layers", settings.get("max_routing_layer") == top and layers.endswith("-" + top),
                 "signal %s, top %s, target %s" % (layers, settings.get("max_routing_layer"), top))
    high = [name for name, pin in placed["pins"].items()
            if not pin["supply"] and pin["layer"] and layer_number(pin["layer"]) > layer_number(top)]
    report.check("pin layers", not high, "%d pins above %s%s" % (len(high), top, (", such as " + high[0]) if high else ""))
    signal = sorted(l for l in placed["signal_layers"] if layer_number(l) > layer_number(top))
    report.check("signal wires", not signal, "above %s: %s" % (top, " ".join(signal) or "none"))
    supply = sorted(l for l in placed["supply_layers"] if layer_number(l) > layer_number(targets["supply_layer"]))
    report.check("supply layers", not supply,
                 "highest %s, limit %s" % (max(placed["supply_layers"], key=layer_number, default="none"),
                                           targets["supply_layer"]))


def check_keep_outs(report, targets, design, macros, blocks):
    margin = targets["keep_out_um"]
    tight = []
    for name in blocks:
        x0, y0, x1, y1 = bbox(design["components"][name], macros)
        for rx, ry, nx, ny, sx, sy in design["rows"]:
            r0, r1 = rx, rx + nx * sx
            if r0 < x1 + margin - 0.01 and x0 - margin + 0.01 < r1 and ry < y1 + margin - 0.01 and y0 - margin + 0.01 < ry + ROW_HEIGHT:
                tight.append(name)
                break
    report.check("macro keep-outs", not tight,
                 "rows within %.1f um of %s" % (margin, ", ".join(tight)) if tight
                 else "no row within %.1f um of %d macros" % (margin, len(blocks)))


def follow_chain(netlist, index):
    start = "scan_in[%d]" % index
    end = "scan_out[%d]" % index
    chain = []
    seen = set()
    net = netlist.net_of.get(("PIN", start))
    loads = netlist.sinks_of_net(net)
    while True:
        scan_loads = [l for l in loads if l[0] != "PIN" and l[1] == "SI"]
        ports = [l for l in loads if l[0] == "PIN" and l[1] == end]
        if ports and not scan_loads:
            return chain, True
        if len(scan_loads) != 1:
            return chain, False
        inst = scan_loads[0][0]
        if inst in seen:
            return chain, False
        seen.add(inst)
        chain.append(inst)
        loads = netlist.sinks(inst, "QN")


def source_registers(netlist, inst, pin, gates):
    """Registers behind an input pin, through buffers and up to a number of gates."""
    driver = netlist.source(inst, pin)
    if driver is None or driver[0] == "PIN":
        return []
    master = netlist.master(driver[0])
    if REGISTER.match(master):
        return [driver[0]]
    if gates == 0:
        return []
    inputs = [p for p, d in netlist.macros[master]["pins"].items() if d == "INPUT"]
    return [r for p in inputs for r in source_registers(netlist, driver[0], p, gates - 1)]


def synchronizers(netlist, registers):
    """Groups of the wrapper's stage[i] registers whose first stage takes data from another clock."""
    groups = {}
    for inst in registers:
        match = SYNCHRONIZER.match(inst)
        if match:
            groups.setdefault((match.group(1), match.group(3)), {})[int(match.group(2))] = inst
    result = []
    for stages in groups.values():
        ordered = [stages[i] for i in sorted(stages)]
        clock = netlist.clock_root(ordered[0])
        if any(netlist.clock_root(r) != clock for r in source_registers(netlist, ordered[0], "D", 2)):
            result.append(ordered)
    return result


def feeds_only(netlist, inst, next_stage):
    """The register's output reaches the next stage alone, through a reset gate at most."""
    for load in netlist.sinks(inst, "QN"):
        if load[0] == next_stage and load[1] in ("D", "SI"):
            continue
        if load[0] == "PIN" or REGISTER.match(netlist.master(load[0])):
            return False
        outputs = [p for p, d in netlist.macros[netlist.master(load[0])]["pins"].items() if d == "OUTPUT"]
        if any(sink != (next_stage, "D") for pin in outputs for sink in netlist.sinks(load[0], pin)):
            return False
    return True


def check_chains(report, targets, netlist, offset=0):
    registers = netlist.registers()
    scan = [r for r in registers if SCAN.match(netlist.master(r))]
    roots = {r: netlist.clock_root(r) for r in registers}
    on_chain = {}
    chains = []
    for index, clock in sorted(targets["chains"].items()):
        chain, ended = follow_chain(netlist, index)
        chains.append(chain)
        clocks = sorted(set(str(roots.get(r)) for r in chain))
        report.check("chain %d" % index, ended and clocks == [clock] and chain,
                     "%d registers, clocks %s (target %s), %s" %
                     (len(chain), " ".join(clocks), clock,
                      "scan_in[%d] to scan_out[%d]" % (index, index) if ended else "does not reach scan_out[%d]" % index))
        for inst in chain:
            on_chain[inst] = index
    # spare flip-flops stay off the chains with SE on their module's own tie cells
    spares = [r for r in scan if SPARE_FLOP.match(r)]
    misplaced = []
    for inst in spares:
        module = SPARE_FLOP.match(inst).group(1)
        driver = netlist.source(inst, "SE")
        ties = ("spare_%s_tielo" % module, "spare_%s_tiehi" % module)
        if inst in on_chain or driver is None or driver[0] not in ties:
            misplaced.append(inst)
    report.check("spare flops", not misplaced,
                 "%d spare flops off the chains, %d on a chain or with SE not on their module's ties%s" %
                 (len(spares) - len(misplaced), len(misplaced), (", such as " + misplaced[0]) if misplaced else ""))
    scan = [r for r in scan if r not in spares or r in misplaced]
    missing = [r for r in scan if r not in on_chain]
    report.check("registers on chains", not missing,
                 "%d of %d scan registers on %d chains%s" %
                 (len(scan) - len(missing), len(scan), len(targets["chains"]),
                  (", such as " + missing[0] + " off") if missing else ""))
    plain = [r for r in registers if not SCAN.match(netlist.master(r)) and netlist.master(r).startswith("DFFHQN")]
    report.check("scan flops", not plain, "%d plain DFFHQN left" % len(plain))

    # every stage of a synchronizer but the last feeds the next one alone
    faults = []
    groups = synchronizers(netlist, scan)
    ends = set(chain[-1] for chain in chains if chain)
    for stages in groups:
        for inst, next_stage in zip(stages, stages[1:]):
            if inst in ends or not feeds_only(netlist, inst, next_stage):
                faults.append(inst)
    report.check("synchronizer stages", groups and not faults,
                 "%d of %d synchronizers with a stage that feeds more than the next%s" %
                 (len(faults), len(groups), (", such as " + faults[0]) if faults else ""))

    # scan enable through a buffer tree
    wrong = []
    for inst in scan:
        if netlist.source(inst, "SE", inverted=True) != (("PIN", "scan_en"), False):
            wrong.append(inst)
    limit = 0
    pending = [netlist.net_of.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        loads = netlist.loads.get(net, []) if net else []
        limit = max(limit, len(loads))
        pending.extend(netlist.net_of.get((l[0], "Y")) for l in loads
                       if l[0] != "PIN" and BUFFER.match(netlist.master(l[0])))
    report.check("scan enable tree", not wrong and limit <= 32,
                 "%d SE pins not driven by scan_en in phase, largest fanout %d" % (len(wrong), limit))


def check_partition(report, targets, settings, floorplan, placed, macros):
    die = floorplan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    report.check("outline", abs(aspect - targets["aspect"]) < 0.01 * targets["aspect"],
                 "%.2f x %.2f um, height over width %.3f (target %.1f)" % (width, height, aspect, targets["aspect"]))

    core = core_of(floorplan["rows"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    blocks = []
    for name, component in floorplan["components"].items():
        view = macros.get(component["master"])
        if view is None:
            raise InputError("no LEF view of %s" % component["master"])
        if view["class"].startswith("BLOCK"):
            blocks.append(name)
        elif not view["class"].startswith("CORE") or "WELLTAP" in view["class"] or "SPACER" in view["class"]:
            continue
        master = component["master"]
        # flops count at the size of their scan twins
        twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        w, h = macros.get(twin, view)["size"]
        area += w * h
    utilization = 100.0 * area / core_area
    low, high = targets["utilization"]
    report.check("utilization", low <= utilization <= high,
                 "%.1f%% of the core at the floorplan (target %.0f to %.0f)" % (utilization, low, high))

    srams = sorted(n for n in blocks if floorplan["components"][n]["master"].startswith("fakeram"))
    faults = []
    for name in srams:
        component = placed["components"][name]
        x0, y0, x1, y1 = bbox(component, macros)
        orient = UPRIGHT.get(component["orient"], component["orient"])
        if re.search(r"g_bank\[0\]", name):
            expected, edge = "MY", abs(x0 - core[0]) < 0.01
        elif re.search(r"g_bank\[1\]", name):
            expected, edge = "R0", abs(x1 - core[2]) < 0.01
        else:
            faults.append("%s is no coefficient bank" % name)
            continue
        if orient != expected or not edge:
            faults.append("%s %s at x %.2f" % (name, orient, x0))
    report.check("coefficient banks", len(srams) == 2 and not faults,
                 "; ".join(faults) if faults else "%d banks: bank 0 MY at the west edge, bank 1 R0 at the east edge" % len(srams))
    check_keep_outs(report, targets, placed, macros, blocks)

    wrong = []
    for name, pin in placed["pins"].items():
        if pin["at"] is None or pin["supply"]:
            continue
        edge = edge_of(pin["at"], die)
        for side in ("south", "north"):
            if any(re.fullmatch(p, name) for p in targets[side]) and edge != side:
                wrong.append("%s on %s" % (name, edge))
    report.check("pin sides", not wrong,
                 "%d pins off their edge%s" % (len(wrong), (", such as " + wrong[0]) if wrong else ""))
    check_layers(report, targets, settings, placed)
    check_chains(report, targets, Netlist(placed, macros))


def check_top(report, targets, settings, floorplan, placed, macros):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    goal_w, goal_h = targets["die_um"]
    tolerance = targets["die_tolerance"]
    report.check("outline", abs(width - goal_w) <= tolerance * goal_w and abs(height - goal_h) <= tolerance * goal_h,
                 "%.2f x %.2f um (target near %.0f x %.0f)" % (width, height, goal_w, goal_h))

    components = placed["components"]
    partitions = sorted((n for n, c in components.items() if c["master"] == "ec_port"),
                        key=lambda n: int(re.search(r"(\d+)$", n).group(1)))
    boxes = [bbox(components[n], macros) for n in partitions]
    faults = []
    if len(partitions) != 4:
        faults.append("%d partitions" % len(partitions))
    for index, (name, box) in enumerate(zip(partitions, boxes)):
        if components[name]["orient"] != "N":
            faults.append("%s not R0" % name)
        if abs(box[1] - boxes[0][1]) > 0.01:
            faults.append("%s out of the row" % name)
        if index and box[0] <= boxes[index - 1][0]:
            faults.append("%s west of %s" % (name, partitions[index - 1]))
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    if any(c < 0 or c > targets["channel_um"] for c in channels):
        faults.append("channels " + " ".join("%.2f" % c for c in channels))
    if boxes and boxes[0][1] > height / 4:
        faults.append("row not at the south edge")
    report.check("partitions", not faults,
                 "; ".join(faults) if faults else "4 in a row at y %.2f, channels %s um" %
                 (boxes[0][1], " ".join("%.2f" % c for c in channels)))

    engine = [c["at"] for n, c in components.items() if n.startswith("u_engine.") and c["at"]]
    srams = [n for n, c in components.items() if c["master"].startswith("fakeram")]
    faults = []
    if not engine:
        faults.append("no engine cells")
    else:
        centre = sum(p[0] for p in engine) / len(engine)
        west = [n for n in srams if bbox(components[n], macros)[2] <= centre]
        east = [n for n in srams if bbox(components[n], macros)[0] >= centre]
        if len(west) != 3 or len(east) != 3:
            faults.append("%d west and %d east of the engine" % (len(west), len(east)))
        for name in west:
            if UPRIGHT.get(components[name]["orient"]) != "MY":
                faults.append("%s faces away" % name)
        for name in east:
            if UPRIGHT.get(components[name]["orient"]) != "R0":
                faults.append("%s faces away" % name)
        for name in srams:
            if boxes and bbox(components[name], macros)[1] < max(b[3] for b in boxes):
                faults.append("%s south of the partitions" % name)
    report.check("covariance SRAMs", len(srams) == 6 and not faults,
                 "; ".join(faults) if faults else "3 on each side of the engine, pin edges facing it")
    check_keep_outs(report, targets, placed, macros, partitions + srams)

    wrong = []
    share = targets["mid_share"]
    for name, pin in placed["pins"].items():
        if pin["at"] is None or pin["supply"]:
            continue
        edge = edge_of(pin["at"], die)
        for port, box in enumerate(boxes):
            if any(re.fullmatch(p.format(p=port), name) for p in targets["south_of_port"]):
                if edge != "south" or not box[0] <= pin["at"][0] <= box[2]:
                    wrong.append("%s not below %s" % (name, partitions[port]))
        if any(re.fullmatch(p, name) for p in targets["mid_north"]):
            middle = abs(pin["at"][0] - width / 2) <= share * width / 2
            if edge != "north" or not middle:
                wrong.append("%s not at mid-north" % name)
    report.check("pin sides", not wrong,
                 "%d pins off their place%s" % (len(wrong), (", such as " + wrong[0]) if wrong else ""))
    check_layers(report, targets, settings, placed)

    netlist = Netlist(placed, macros)
    check_chains(report, targets, netlist)
    faults = []
    for port, name in enumerate(partitions):
        for k in range(targets["partition_chains"]):
            index = 4 * port + k
            if netlist.source(name, "scan_in[%d]" % k) != ("PIN", "scan_in[%d]" % index):
                faults.append("scan_in[%d]" % index)
            if ("PIN", "scan_out[%d]" % index) not in netlist.sinks(name, "scan_out[%d]" % k):
                faults.append("scan_out[%d]" % index)
    report.check("partition chains", not faults,
                 ("not joined: " + " ".join(faults)) if faults else "scan ports 0 to 15 joined to the partitions")


def read_changes(path):
    """CLK net that the change list leaves on each spare flop it names, None for a flop sent back to its tie."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(str(error))
    counts = {"new": (2,), "join": (3,), "leave": (2, 3), "strap": (3,)}
    clocks = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] not in counts or len(words) not in counts[words[0]]:
            raise InputError("%s line %d: cannot read '%s'" % (path, number, line.strip()))
        if words[0] not in ("join", "leave"):
            continue
        inst, _, pin = words[1].rpartition("/")
        if SPARE_FLOP.match(inst) and pin == "CLK":
            clocks[inst] = words[2] if words[0] == "join" else None
    return clocks


def observed(netlist, net, on_chain, memo):
    """A net reaches a chain register's data or scan pins, a clock gate, a partition or an output port."""
    if net in memo:
        return memo[net]
    memo[net] = False
    for inst, pin in netlist.loads.get(net, []):
        if inst == "PIN":
            memo[net] = True
        else:
            master = netlist.master(inst)
            if REGISTER.match(master):
                memo[net] = inst in on_chain and pin != "CLK"
            elif GATE.match(master) or netlist.macros[master]["class"].startswith("BLOCK"):
                memo[net] = True
            else:
                outputs = [p for p, d in netlist.macros[master]["pins"].items() if d == "OUTPUT"]
                memo[net] = any(observed(netlist, netlist.net_of.get((inst, p)), on_chain, memo) for p in outputs)
        if memo[net]:
            break
    return memo[net]


def cone_gates(netlist, inst, pin, gates):
    """Logic cells behind an input pin, back to registers, macros and ports."""
    driver = netlist.driver.get(netlist.net_of.get((inst, pin)))
    if driver is None or driver[0] == "PIN" or driver[0] in gates:
        return
    master = netlist.master(driver[0])
    if REGISTER.match(master) or GATE.match(master) or netlist.macros[master]["class"].startswith("BLOCK"):
        return
    gates.add(driver[0])
    for name, direction in netlist.macros[master]["pins"].items():
        if direction == "INPUT":
            cone_gates(netlist, driver[0], name, gates)


def check_joined_flops(report, targets, placed, routed, clocks):
    faults = []

    # chains as placed
    on_chain = set()
    for index in sorted(targets["chains"]):
        before, _ = follow_chain(placed, index)
        after, ended = follow_chain(routed, index)
        if not ended or after != before:
            faults.append("chain %d differs from the placed DEF" % index)
        on_chain.update(after)

    # CLK off the low tie, against the change list
    spares = sorted(r for r in routed.registers() if SPARE_FLOP.match(r))
    lost = sorted(r for r in placed.registers() if SPARE_FLOP.match(r) and r not in routed.components)
    faults.extend("%s missing from the routed DEF" % inst for inst in lost)
    joined = []
    for inst in spares:
        module = SPARE_FLOP.match(inst).group(1)
        low = "spare_%s_low" % module
        clock = routed.net_of.get((inst, "CLK"))
        listed = clocks.get(inst)
        if clock == low:
            if listed is not None:
                faults.append("%s not joined, the list joins it to %s" % (inst, listed))
            continue
        joined.append(inst)
        if inst not in clocks:
            faults.append("%s joined to %s, not named in the list" % (inst, clock))
        elif listed != clock:
            faults.append("%s on %s, the list gives %s" % (inst, clock, listed or low))
        tie = routed.driver.get(low)
        if routed.net_of.get((inst, "SE")) != low or tie is None or tie[0] != "spare_%s_tielo" % module:
            faults.append("%s with SE off %s" % (inst, low))
        if inst in on_chain:
            faults.append("%s on a chain" % inst)
    faults.extend("the list names %s, no spare flop of the routed DEF" % inst
                  for inst, net in sorted(clocks.items()) if net is not None and inst not in routed.components)

    # Test cost: the joined flops are off the chains, and so is every gate
    # of their D cones whose output reaches no chain register. A partition
    # pin, an output port or a clock gate's enable counts as observed.
    gates = set()
    for inst in joined:
        cone_gates(routed, inst, "D", gates)
    memo = {}
    hidden = sorted(g for g in gates
                    if not any(observed(routed, routed.net_of.get((g, p)), on_chain, memo)
                               for p, d in routed.macros[routed.master(g)]["pins"].items() if d == "OUTPUT"))
    report.check("joined spare flops", not faults,
                 "%d joined, test cost %d registers off the chains and %d of %d D-cone gates that no chain observes%s" %
                 (len(joined), len(joined), len(hidden), len(gates),
                  ("; " + "; ".join(faults[:3])) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--setup", required=True, help="the level's setup.tcl")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views (partition abstracts)")
    parser.add_argument("--routed", help="routed DEF after a metal-only ECO, with --changes")
    parser.add_argument("--changes", help="the ECO's change list, with --routed")
    args = parser.parse_args()
    if (args.routed is None) != (args.changes is None):
        parser.error("--routed and --changes go together")

    try:
        kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(kit, "*.lef"))) + args.lef
        if not lefs:
            raise InputError("no LEF found under %s" % kit)
        macros = read_lef(lefs)
        settings = read_settings(args.setup)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        report = Report()
        if args.level == "ec_port":
            check_partition(report, TARGETS[args.level], settings, floorplan, placed, macros)
        else:
            check_top(report, TARGETS[args.level], settings, floorplan, placed, macros)
        if args.routed:
            clocks = read_changes(args.changes)
            routed = read_def(args.routed)
            check_joined_flops(report, TARGETS[args.level], Netlist(placed, macros), Netlist(routed, macros), clocks)
    except (InputError, AttributeError, KeyError, ValueError) as error:
        print("ERROR %s" % error)
        return 2
    print("%s: %d checks failed" % (args.level, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
