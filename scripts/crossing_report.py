#!/usr/bin/env python3
# ============================================================================
# crossing_report.py : clock crossings, their synchronizers and routed delays
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBRARY = ("cdc_sync", "reset_sync", "cdc_pulse", "async_fifo")

# Local register stages allowed between a synchronizer and a held-data enable
QUALIFIER_DEPTH = 2

# Net attribute of a register loaded under a handshake whose source holds
# the value until the destination's acknowledge has returned
ACKNOWLEDGED = "cdc_acknowledged"
TRUE_VALUES = ("true", "1", 1, "00000000000000000000000000000001")

# Sources without a launch clock
UNCLOCKED = ("pin", "pll", "flag", "clock")


class CheckError(Exception):
    pass


def period_ns(mhz):
    return 1000.0 / mhz


# ============================================================================
# Cell timing models
# ============================================================================

def matching(cell, pattern, direction=None):
    result = []
    for pin in cell["connections"]:
        if direction and cell["port_directions"].get(pin) != direction:
            continue
        if re.fullmatch(pattern, pin):
            result.append(pin)
    return sorted(result)


def number(value):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    try:
        return int(value)
    except (TypeError, ValueError):
        return None


def cell_model(name, cell):
    kind = cell["type"]
    model = {"comb": [], "seq": [], "control": [], "source": [], "ram": None}

    if kind == "TRELLIS_FF":
        model["seq"].append(("CLK", ["DI", "CE", "LSR"], ["Q"]))
    elif kind == "LUT4":
        model["comb"].append((["A", "B", "C", "D"], ["Z"]))
    elif kind == "PFUMX":
        model["comb"].append((["ALUT", "BLUT", "C0"], ["Z"]))
    elif kind == "L6MUX21":
        model["comb"].append((["D0", "D1", "SD"], ["Z"]))
    elif kind == "CCU2C":
        model["comb"].append((matching(cell, r"[ABCD][01]|CIN"), ["S0", "S1", "COUT"]))
    elif kind == "$_TBUF_":
        model["comb"].append((["A", "E"], ["Y"]))
    elif kind == "DELAYG":
        model["comb"].append((["A"], ["Z"]))
    elif kind == "DELAYF":
        model["comb"].append((["A"], ["Z"]))
        model["control"] += ["LOADN", "MOVE", "DIRECTION"]
        model["source"].append(("CFLAG", "flag"))
    elif kind in ("BB", "TRELLIS_IO"):
        model["source"].append(("O", "pin"))
    elif kind == "TRELLIS_DPR16X4":
        model["seq"].append(("WCK", ["DI", "WAD", "WRE"], []))
        model["comb"].append((["RAD"], ["DO"]))
        model["ram"] = ("WCK", ["DO"])
    elif kind == "DP16KD":
        controls = {side: matching(cell, rf"(AD|CS){side}\d+|(CE|OCE|WE|RST){side}") for side in "AB"}
        if 36 in (number(cell["parameters"].get("DATA_WIDTH_A")), number(cell["parameters"].get("DATA_WIDTH_B"))):
            # In the 36-bit mode both data inputs belong to the write clock
            # and both data outputs to the read clock.
            model["seq"].append(("CLKA", controls["A"] + matching(cell, r"DI[AB]\d+"), []))
            model["seq"].append(("CLKB", controls["B"], matching(cell, r"DO[AB]\d+")))
        else:
            for side in "AB":
                model["seq"].append((f"CLK{side}", controls[side] + matching(cell, rf"DI{side}\d+"),
                                     matching(cell, rf"DO{side}\d+")))
    elif kind in ("IDDRX1F", "IDDRX2F"):
        # D comes from the pad and belongs to the interface timing budget
        model["seq"].append(("SCLK", ["RST", "ALIGNWD"], matching(cell, r"Q\d")))
    elif kind in ("ODDRX1F", "ODDRX2F"):
        model["seq"].append(("SCLK", matching(cell, r"D\d") + ["RST"], []))
    elif kind == "MULT18X18D":
        registered = [key for key, value in cell["parameters"].items()
                      if key.startswith("REG_") and value != "NONE"]
        if registered:
            raise CheckError(f"{name}: registered MULT18X18D ({', '.join(registered)}) is not modelled")
        inputs = [pin for pin in matching(cell, r".*", "input") if not re.fullmatch(r"(CLK|CE|RST)\d", pin)]
        model["comb"].append((inputs, matching(cell, r".*", "output")))
    elif kind == "EHXPLLL":
        model["control"] += matching(cell, r"RST|STDBY|PHASE.*|ENCLK.*|PLLWAKESYNC")
        model["source"] += [("LOCK", "pll"), ("INTLOCK", "pll")]
    elif kind == "ECLKSYNCB":
        model["control"].append("STOP")
    elif kind == "CLKDIVF":
        model["control"] += ["RST", "ALIGNWD"]
    elif kind in ("USRMCLK", "$scopeinfo"):
        pass
    else:
        raise CheckError(f"{name}: cell type {kind} has no timing model here")
    return model


# ============================================================================
# Netlist
# ============================================================================

class Netlist:

    def __init__(self, path, clocks):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: {error}")
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {tops}")
        self.top = tops[0]
        module = data["modules"][self.top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.models = {name: cell_model(name, cell) for name, cell in self.cells.items()}
        self.clocks = clocks

        # A read of a bidirectional pin sees the pad, not the tristate driver
        self.driver = {}
        self.pad_bits = {}
        self.sinks = defaultdict(list)
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                label = f"{port}[{index}]" if len(info["bits"]) > 1 else port
                if not isinstance(bit, int):
                    continue
                if info["direction"] == "input":
                    self.driver[bit] = ("$port", label)
                elif info["direction"] == "inout":
                    self.pad_bits[bit] = label
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin, index))

        self.bit_names()
        self.clock_bits()
        self.domains()

    # Names and attributes of bits
    def bit_names(self):
        self.async_reg_instances = set()
        self.acknowledged_bits = set()
        self.hdl = {}
        for name, info in self.netnames.items():
            attributes = info.get("attributes", {})
            if attributes.get("async_reg") in TRUE_VALUES:
                self.async_reg_instances.add(name.rsplit(".", 1)[0] if "." in name else self.top)
            if attributes.get(ACKNOWLEDGED) in TRUE_VALUES:
                self.acknowledged_bits |= {bit for bit in info["bits"] if isinstance(bit, int)}
            if "hdlname" in attributes and not info.get("hide_name"):
                for bit in info["bits"]:
                    if isinstance(bit, int):
                        self.hdl.setdefault(bit, attributes["hdlname"].split())

    # Clock table rows onto netlist bits
    def clock_bits(self):
        self.clock_of_bit = {}
        for clock in self.clocks:
            match = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", clock)
            base, index = match.group(1), int(match.group(2) or 0)
            info = self.ports.get(base) or self.netnames.get(base)
            if info is None or index >= len(info["bits"]):
                raise CheckError(f"clock {clock} is not a net or port of {self.top}")
            self.clock_of_bit[info["bits"][index]] = clock

    # Clock domain of every clocked pin group
    def domains(self):
        self.domain = {}
        unknown = []
        for name, model in self.models.items():
            for clock_pin, _, _ in model["seq"]:
                bits = self.cells[name]["connections"].get(clock_pin, [])
                if not bits:
                    continue
                clock = self.clock_of_bit.get(bits[0])
                if clock is None:
                    unknown.append(f"{name}.{clock_pin}")
                self.domain[(name, clock_pin)] = clock
        if unknown:
            raise CheckError(f"{len(unknown)} clocked pins on a clock outside the clock table, "
                             f"first {', '.join(unknown[:5])}")

    def source_file(self, name):
        source = self.cells[name].get("attributes", {}).get("src", "")
        return source.split("|")[0].split(":")[0]

    def library_cell(self, name):
        stem = Path(self.source_file(name)).stem
        if self.source_file(name).endswith(f"lib/{stem}.sv") and stem in LIBRARY:
            return stem
        return None

    # A flop whose output kept no HDL name (mapping can leave it only the
    # name of the gate it feeds) belongs to the instance of the flop that
    # feeds it from the same source line, which is the stage before it in a
    # synchronizer.
    def instance(self, name, seen=()):
        bits = self.cells[name]["connections"].get("Q", [])
        if bits and bits[0] in self.hdl:
            return ".".join(self.hdl[bits[0]][:-1]) or self.top
        source = self.cells[name].get("attributes", {}).get("src", "").split("|")[0]
        data = self.cells[name]["connections"].get("DI", [None])[0]
        driver = self.driver.get(data)
        if (source and driver and driver[0] in self.cells and driver[0] not in seen
                and self.cells[driver[0]]["type"] == "TRELLIS_FF"
                and self.cells[driver[0]].get("attributes", {}).get("src", "").split("|")[0] == source):
            return self.instance(driver[0], seen + (name,))
        trimmed = re.sub(r"_(TRELLIS_FF|LUT4|CCU2C).*$", "", name)
        trimmed = re.sub(r"(\.\d+)+$", "", trimmed)
        return trimmed.rsplit(".", 1)[0] if "." in trimmed else self.top

    # A mapped flop's name can come from the gate it feeds, so its source
    # line is given as well
    def label(self, name):
        source = self.cells[name].get("attributes", {}).get("src", "").split("|")[0]
        source = re.sub(r"\.\d+(-\d+\.\d+)?$", "", source)
        return f"{name} ({Path(source).name})" if source else name

    # The memory of a library FIFO sits in a generate block of its instance
    def ram_instance(self, name):
        return re.sub(r"\.g_[a-z_]+$", "", re.sub(r"\.[^.]+(\.\d+)+$", "", name))


# ============================================================================
# Fan-in cones
# ============================================================================

class Cones:

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.output_pins = {}
        for name, model in netlist.models.items():
            for clock_pin, _, outputs in model["seq"]:
                for pin in outputs:
                    self.output_pins[(name, pin)] = ("ff", clock_pin)
            for pin, kind in model["source"]:
                self.output_pins[(name, pin)] = (kind, None)
            for inputs, outputs in model["comb"]:
                for pin in outputs:
                    self.output_pins.setdefault((name, pin), ("comb", inputs))

    # Launching sources and combinational inputs behind one bit
    def step(self, bit):
        netlist = self.netlist
        if bit in netlist.clock_of_bit:
            return [("clock", netlist.clock_of_bit[bit], "clock " + netlist.clock_of_bit[bit])], []
        if bit in netlist.pad_bits:
            return [("pin", "pin", netlist.pad_bits[bit])], []
        driver = netlist.driver.get(bit)
        if driver is None:
            return [], []
        name, pin = driver
        if name == "$port":
            return [("pin", "pin", pin)], []
        cell = netlist.cells[name]
        model = netlist.models[name]
        role, detail = self.output_pins.get((name, pin), (None, None))
        sources, inputs = [], []
        if role == "ff":
            sources.append(("ff", netlist.domain[(name, detail)], name))
        elif role in UNCLOCKED:
            label = name
            if role == "pin":
                pad = cell["connections"].get("B", [None])[0]
                label = netlist.pad_bits.get(pad) or netlist.driver.get(pad, (None, name))[1]
            sources.append((role, role, label))
        elif role == "comb":
            for input_pin in detail:
                inputs += [b for b in cell["connections"].get(input_pin, []) if isinstance(b, int)]
            if model["ram"] and pin in model["ram"][1]:
                sources.append(("ram", netlist.domain[(name, model["ram"][0])], name))
        elif cell["type"] in ("EHXPLLL", "CLKDIVF", "ECLKSYNCB"):
            sources.append(("clock", "clock", f"{name}.{pin}"))
        else:
            raise CheckError(f"{name}.{pin}: output without a timing model")
        return sources, inputs

    # Clock domains reaching a bit through logic alone
    def domains(self, root):
        if root in self.memo:
            return self.memo[root]
        open_bits = set()
        stack = [(root, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            sources, inputs = self.step(bit)
            if expanded:
                result = {(kind, domain) for kind, domain, _ in sources}
                for b in inputs:
                    result |= self.memo[b]
                self.memo[bit] = frozenset(result)
                open_bits.discard(bit)
                continue
            open_bits.add(bit)
            stack.append((bit, True))
            for b in inputs:
                if b in open_bits:
                    raise CheckError(f"combinational loop through bit {b}")
                if b not in self.memo:
                    stack.append((b, False))
        return self.memo[root]

    # Sources of the foreign domains, and whether logic sits between
    def foreign_sources(self, root, local):
        found = set()
        logic = False
        seen = set()
        stack = [(root, 0)]
        while stack:
            bit, depth = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            sources, inputs = self.step(bit)
            for kind, domain, element in sources:
                if is_foreign(kind, domain, local):
                    found.add((kind, domain, element))
                    logic = logic or depth > 0
            for b in inputs:
                if any(is_foreign(k, d, local) for k, d in self.domains(b)):
                    stack.append((b, depth + 1))
        return found, logic

    # Flops of the capture domain feeding a bit in the same cycle
    def local_flops(self, root, local):
        flops = set()
        seen = set()
        stack = [root]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            sources, inputs = self.step(bit)
            for kind, domain, element in sources:
                if kind == "ff" and domain == local:
                    flops.add(element)
            stack += inputs
        return flops


def is_foreign(kind, domain, local):
    return kind in UNCLOCKED or domain != local


# ============================================================================
# Classification
# ============================================================================

class Classifier:

    def __init__(self, netlist, cones):
        self.netlist = netlist
        self.cones = cones
        self.fifo_instances = set()
        self.qualifiers = {}
        self.prompt = {}
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_FF" and netlist.library_cell(name) == "async_fifo":
                self.fifo_instances.add(netlist.instance(name))

    # Net names do not follow flops through mapping, so a stage is known by
    # its source line, and async_reg is looked up on its instance's nets.
    def is_sync_flop(self, name):
        netlist = self.netlist
        return (netlist.cells[name]["type"] == "TRELLIS_FF"
                and netlist.library_cell(name) in ("cdc_sync", "reset_sync"))

    def has_async_reg(self, name):
        return self.netlist.instance(name) in self.netlist.async_reg_instances

    # Clock domains that a synchronizer stage brings in
    def sync_origins(self, name):
        netlist = self.netlist
        data = netlist.cells[name]["connections"].get("DI", [None])[0]
        driver = netlist.driver.get(data)
        if driver and driver[0] in netlist.cells and self.is_sync_flop(driver[0]):
            return self.sync_origins(driver[0])
        clock = netlist.domain[(name, "CLK")]
        return frozenset(domain for kind, domain in self.cones.domains(data)
                         if is_foreign(kind, domain, clock))

    # Held data is loaded under an enable that comes from a synchronizer of
    # the capture domain, directly or through a few local flops. The result
    # is the set of clocks whose synchronizers reach the enable.
    def qualifier_origins(self, name, depth=QUALIFIER_DEPTH):
        key = (name, depth)
        if key in self.qualifiers:
            return self.qualifiers[key]
        netlist = self.netlist
        self.qualifiers[key] = frozenset()
        result = set()
        if self.is_sync_flop(name) and netlist.library_cell(name) == "cdc_sync":
            result |= self.sync_origins(name)
        elif depth > 0 and netlist.cells[name]["type"] == "TRELLIS_FF":
            clock = netlist.domain[(name, "CLK")]
            for pin in ("DI", "CE"):
                for bit in netlist.cells[name]["connections"].get(pin, []):
                    if isinstance(bit, int):
                        for flop in self.cones.local_flops(bit, clock) - {name}:
                            result |= self.qualifier_origins(flop, depth - 1)
        self.qualifiers[key] = frozenset(result)
        return self.qualifiers[key]

    # A flop that passes a synchronizer output on within a fixed number of
    # cycles is a cdc_sync stage, or a flop fed only by such flops through
    # at most `depth` stages. The result is the clocks whose synchronizers
    # reach it, or None with the first flop that can wait (one that feeds
    # itself, a state, a reset copy).
    def prompt_origins(self, name, depth=QUALIFIER_DEPTH):
        key = (name, depth)
        if key in self.prompt:
            return self.prompt[key]
        netlist = self.netlist
        self.prompt[key] = (None, name)
        if self.is_sync_flop(name) and netlist.library_cell(name) == "cdc_sync":
            self.prompt[key] = (self.sync_origins(name), None)
            return self.prompt[key]
        if depth == 0 or self.is_sync_flop(name) or netlist.cells[name]["type"] != "TRELLIS_FF":
            return self.prompt[key]
        clock = netlist.domain[(name, "CLK")]
        result = set()
        for pin in ("DI", "CE"):
            for bit in netlist.cells[name]["connections"].get(pin, []):
                if not isinstance(bit, int):
                    continue
                flops = self.cones.local_flops(bit, clock)
                if name in flops:
                    return self.prompt[key]
                for flop in sorted(flops):
                    origins, waiting = self.prompt_origins(flop, depth - 1)
                    if origins is None:
                        self.prompt[key] = (None, waiting)
                        return self.prompt[key]
                    result |= origins
        self.prompt[key] = (frozenset(result), None)
        return self.prompt[key]

    def is_acknowledged(self, name):
        bits = self.netlist.cells[name]["connections"].get("Q", [])
        return bool(bits) and bits[0] in self.netlist.acknowledged_bits

    # The captured bit and the enables of its cell
    def enable_bits(self, name, pin, bit):
        connections = self.netlist.cells[name]["connections"]
        bits = [bit]
        for other in ("CE", "CEA", "CEB", "WEA", "WEB", "WRE"):
            if other != pin:
                bits += [b for b in connections.get(other, []) if isinstance(b, int)]
        return bits

    def second_stage(self, name, clock):
        netlist = self.netlist
        loads = netlist.sinks.get(netlist.cells[name]["connections"]["Q"][0], [])
        stages = [load for load, pin, _ in loads
                  if pin == "DI" and self.is_sync_flop(load)
                  and netlist.domain.get((load, "CLK")) == clock]
        return stages, len(loads)

    def classify(self, name, pin, clock, bit, sources, logic):
        netlist = self.netlist
        kinds = {kind for kind, _, _ in sources}
        origins = {domain for _, domain, _ in sources}
        library = netlist.library_cell(name)
        source_cells = {netlist.library_cell(element) for kind, _, element in sources if kind == "ff"}

        if self.is_sync_flop(name):
            if library == "reset_sync" and pin == "LSR":
                kind = "reset"
            elif library == "cdc_sync" and pin == "DI":
                if kinds & {"pin"}:
                    kind = "pin"
                elif kinds & {"pll", "flag", "clock"}:
                    kind = "async"
                elif source_cells == {"async_fifo"}:
                    kind = "pointer"
                elif source_cells == {"cdc_pulse"}:
                    kind = "pulse"
                else:
                    kind = "level"
            else:
                return "none", f"synchronizer stage entered on pin {pin}"
            if not self.has_async_reg(name):
                return kind, "synchronizer without async_reg"
            if kind == "reset":
                return kind, None
            stages, loads = self.second_stage(name, clock)
            if len(origins) > 1:
                return kind, "sources from more than one clock meet at one synchronizer"
            if logic:
                return kind, "logic between the source and the first stage"
            if len(stages) != 1:
                return kind, "first stage has no second synchronizer stage"
            if loads != 1:
                return kind, f"first stage drives {loads} loads"
            return kind, None

        if kinds == {"ram"} and all(
                netlist.ram_instance(element) in self.fifo_instances for _, _, element in sources):
            return "fifo data", None

        # Held data. The register itself is left out of its enable, where it
        # appears as the hold path of a load multiplexer.
        if kinds <= {"ff", "ram"}:
            guarded = set()
            prompt = set()
            waiting = []
            for enable in self.enable_bits(name, pin, bit):
                for flop in self.cones.local_flops(enable, clock):
                    guarded |= self.qualifier_origins(flop)
                    if flop == name:
                        continue
                    found, blocker = self.prompt_origins(flop)
                    if found is None:
                        waiting.append(blocker)
                    elif not found <= origins:
                        waiting.append(flop)
                    else:
                        prompt |= found
            if origins <= guarded:
                if netlist.cells[name]["type"] == "TRELLIS_FF" and self.is_acknowledged(name):
                    return "handshake", None
                if waiting or not origins <= prompt:
                    blocker = netlist.label(min(waiting)) if waiting else "a flop without a synchronizer"
                    return "held", (f"the load can wait on {blocker}, longer than the source "
                                    f"holds its value, and the register is not {ACKNOWLEDGED}")
                return "held", None
        return "none", "no synchronizer"


# ============================================================================
# Routed delays
# ============================================================================

NEXTPNR_PINS = {"DI": ("DI", "M")}


def clock_from_event(event):
    if event.startswith("<async>"):
        return "async"
    name = event.split(" ", 1)[-1]
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name


class Routed:

    def __init__(self, path):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: {error}")
        self.path = path
        self.detailed = "detailed_net_timings" in report
        self.endpoints = defaultdict(list)
        self.pairs = {}
        for net in report.get("detailed_net_timings", []):
            launch = clock_from_event(net["event"])
            for endpoint in net["endpoints"]:
                capture = clock_from_event(endpoint["event"])
                self.endpoints[(endpoint["cell"], endpoint["port"])].append(
                    (launch, capture, endpoint["delay"][0], endpoint["delay"][1]))
        for path in report.get("critical_paths", []):
            launch, capture = clock_from_event(path["from"]), clock_from_event(path["to"])
            if launch == capture:
                continue
            delay = sum(segment["delay"] for segment in path["path"] if segment["type"] != "setup")
            self.pairs[(launch, capture)] = max(delay, self.pairs.get((launch, capture), 0.0))
        if not self.detailed and not self.pairs:
            raise CheckError(f"{path}: neither detailed net timings nor cross-domain paths")

    def delay(self, cell, pin, launch, capture):
        if self.detailed:
            figures = []
            for port in NEXTPNR_PINS.get(pin, (pin,)):
                figures += [late for start, end, _, late in self.endpoints.get((cell, port), [])
                            if start == launch and end == capture]
            return max(figures) if figures else None
        return self.pairs.get((launch, capture))


# ============================================================================
# Report
# ============================================================================

def bound_ns(kind, source, destination, periods):
    if kind in ("fifo data", "ram"):
        return None
    if source not in periods:
        return None
    if kind in ("pointer", "bus"):
        return min(periods[source], periods[destination])
    return periods[destination]


def read_clocks(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CheckError(str(error))
    periods = {}
    for row in rows:
        try:
            periods[row["clock"]] = period_ns(float(row["mhz"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: unreadable row {row}")
    if not periods:
        raise CheckError(f"{path}: no clocks")
    return periods


def analyse(netlist, periods, routed, interfaces):
    cones = Cones(netlist)
    classifier = Classifier(netlist, cones)
    endpoints = []
    controls = []

    for name, model in sorted(netlist.models.items()):
        cell = netlist.cells[name]
        for clock_pin, inputs, _ in model["seq"]:
            clock = netlist.domain.get((name, clock_pin))
            if clock is None:
                continue
            for pin in inputs:
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, int):
                        continue
                    if not any(is_foreign(k, d, clock) for k, d in cones.domains(bit)):
                        continue
                    sources, logic = cones.foreign_sources(bit, clock)
                    kind, fault = classifier.classify(name, pin, clock, bit, sources, logic)
                    endpoints.append((name, pin, bit, clock, sources, kind, fault))
        for pin in model["control"]:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    origins = sorted({d for _, d in cones.domains(bit)})
                    if origins:
                        controls.append((name, pin, ", ".join(origins)))

    # Two-clock block RAMs
    rams = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "DP16KD":
            continue
        clocks = {netlist.domain.get((name, pin)) for pin in ("CLKA", "CLKB")} - {None}
        if len(clocks) == 2:
            write = [side for side in "AB" if any(
                b not in ("0", 0) for b in cell["connections"].get(f"WE{side}", ["0"]))]
            source = netlist.domain[(name, f"CLK{write[0]}")] if len(write) == 1 else None
            rams.append((name, source, clocks))

    # Groups
    groups = defaultdict(lambda: {"bits": set(), "delay": None, "faults": set(), "missing": 0})
    inputs = defaultdict(set)
    for name, pin, bit, clock, sources, kind, fault in endpoints:
        for source_kind, origin, element in sorted(sources):
            launch = origin if source_kind not in UNCLOCKED else source_kind
            if source_kind == "ram":
                source_instance = netlist.ram_instance(element)
            elif source_kind == "ff":
                source_instance = netlist.instance(element)
            else:
                source_instance = re.sub(r"\[\d+\]$", "", element)
            if source_kind == "pin" and kind == "none" and source_instance in interfaces:
                inputs[(source_instance, clock)].add((name, pin, bit))
                if interfaces[source_instance] == clock:
                    continue
                fault = f"pin of the {interfaces[source_instance]} interface captured on {clock}"
            key = [launch, clock, kind, source_instance, netlist.instance(name)]
            group = groups[tuple(key)]
            group["bits"].add((name, pin, bit))
            if fault:
                group["faults"].add(fault)
            if routed and kind != "fifo data":
                figure = routed.delay(name, pin, "async" if source_kind in UNCLOCKED else origin, clock)
                if figure is None:
                    group["missing"] += 1
                elif group["delay"] is None or figure > group["delay"]:
                    group["delay"] = figure
    for name, source, clocks in rams:
        destination = (clocks - {source}).pop() if source else "/".join(sorted(clocks))
        key = (source or "?", destination, "ram", netlist.ram_instance(name), netlist.ram_instance(name))
        group = groups[key]
        group["bits"].add((name, "", 0))
        if source is None:
            group["faults"].add("two-clock block RAM with no single write port")

    # A level synchronizer of several bits carries a pointer or a bus
    for key in [key for key, group in groups.items() if key[2] == "level" and len(group["bits"]) > 1]:
        groups[key[:2] + ("bus",) + key[3:]] = groups.pop(key)
    return groups, controls, inputs


def render(groups, controls, inputs, periods, routed, netlist_path):
    lines = [f"netlist  {netlist_path}"]
    if routed is None:
        lines.append("routed   none, routed delays not checked")
    elif routed.detailed:
        lines.append(f"routed   {routed.path}, arrival at every crossing endpoint")
    else:
        lines.append(f"routed   {routed.path}, worst path of each clock pair only")
    lines.append("")

    # Crossings
    header = (f"{'#':>3}  {'from':14} {'to':14} {'cell':9} {'bits':>5} {'delay':>7} {'bound':>7}  "
              f"{'result':6} source -> destination")
    lines += [header, "-" * len(header)]
    failures = []
    for number, (key, group) in enumerate(sorted(groups.items()), 1):
        launch, capture, kind, source, destination = key
        bound = bound_ns(kind, launch, capture, periods)
        delay = group["delay"]
        reasons = sorted(group["faults"])
        if not reasons and routed and bound is not None:
            if group["missing"]:
                reasons.append(f"{group['missing']} endpoints without a routed figure")
            elif delay is not None and delay > bound:
                reasons.append(f"routed {delay:.3f} ns over the {bound:.3f} ns bound")
        delay_text = f"{delay:7.3f}" if delay is not None else f"{'--':>7}"
        bound_text = f"{bound:7.3f}" if bound is not None else f"{'--':>7}"
        result = "FAIL" if reasons else "ok"
        lines.append(f"{number:3d}  {launch:14} {capture:14} {kind:9} {len(group['bits']):5d} "
                     f"{delay_text} {bound_text}  {result:6} {source} -> {destination}")
        failures += [f"#{number} {source} -> {destination}: {reason}" for reason in reasons]

    # Synchronous interface inputs
    lines += ["", "Input pins of a synchronous interface, captured without a synchronizer"]
    for (port, clock), bits in sorted(inputs.items()):
        lines.append(f"     {port:24} {clock:14} {len(bits):5d} endpoints")

    # Hard-block controls
    lines += ["", "Hard-block control inputs, listed and not judged"]
    counts = defaultdict(int)
    for name, pin, origins in controls:
        counts[(pin, origins)] += 1
    for (pin, origins), count in sorted(counts.items()):
        lines.append(f"     {pin:24} {origins:14} {count:5d} cells")
    return lines, failures, len(groups)


# Every clock pair that nextpnr times across must be a crossing found here
def cross_check(groups, periods, routed):
    found = {(key[0], key[1]) for key in groups}
    problems = []
    for launch, capture in sorted(routed.pairs):
        if "async" in (launch, capture):
            continue
        unknown = [clock for clock in (launch, capture) if clock not in periods]
        if unknown:
            problems.append(f"routed report clock {unknown[0]} is not in the clock table")
        elif (launch, capture) not in found:
            problems.append(f"nextpnr times paths from {launch} to {capture}, "
                            "and the netlist shows no crossing there")
    return problems


def parse_interfaces(values, periods):
    interfaces = {}
    for value in values:
        port, _, clock = value.partition("=")
        if not port or clock not in periods:
            raise CheckError(f"--interface {value}: expected PORT=CLOCK with a clock of the table")
        interfaces[port] = clock
    return interfaces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/synth/bng_top.json")
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--report", help="nextpnr JSON report of the routed seed")
    parser.add_argument("--netlist-only", action="store_true",
                        help="list and classify the crossings without routed delays")
    parser.add_argument("--interface", action="append", default=[], metavar="PORT=CLOCK",
                        help="input port captured synchronously in CLOCK")
    parser.add_argument("--out", help="write the report to this file as well")
    args = parser.parse_args()

    try:
        if not args.report and not args.netlist_only:
            raise CheckError("give --report, or --netlist-only to leave the routed delays out")
        periods = read_clocks(args.clocks)
        interfaces = parse_interfaces(args.interface, periods)
        netlist = Netlist(args.netlist, list(periods))
        routed = Routed(args.report) if args.report else None
        groups, controls, inputs = analyse(netlist, periods, routed, interfaces)
    except CheckError as error:
        sys.exit(f"crossing_report: FAIL: {error}")

    lines, failures, count = render(groups, controls, inputs, periods, routed, args.netlist)
    if routed:
        failures += cross_check(groups, periods, routed)
    if count == 0:
        failures.append("no clock crossing found")
    verdict = "FAIL" if failures else "PASS"
    lines += [""] + failures
    lines.append(f"crossing_report: {verdict}: {count} crossings, {len(failures)} failing")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
