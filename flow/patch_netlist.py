#!/usr/bin/env python3
"""Netlist patch of the functional ECO.

plan:   patch_netlist.py plan OLD NEW START CHAINS OUT_DIR
verify: patch_netlist.py verify NEW PATCHED

OLD and NEW are the connectivity dumps of the two synthesized netlists and
START that of the routed database (flow/patch_dump.tcl). The plan step
writes the edits (patch_plan.txt), the scan chain description with the new
flops (scan_chains.txt) and the netlist part of the report
(patch_netlist.rpt) to OUT_DIR. The verify step compares every register,
clock-gate, macro and output port input of the patched database with the
new netlist.
"""

import glob
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

DRIVE = re.compile(r"^(.+?)x(p\d+|\d+p?\d*f?)_ASAP7_75t_(R|L|SL)$")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d+$|^MAJI?$|^FA$|^HA$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z][A-Z0-9_]*_$")
ANONYMOUS = re.compile(r"(^|/)_\d+_$")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SI", "SE"}


class Stop(Exception):
    pass


def function(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def kind(master):
    if "ASAP7" not in master:
        return "macro"
    name = function(master)
    if re.match(r"^(S?DFF|SDF|DHL|DLL|ICG)", name):
        return "seq"
    if name == "BUF":
        return "buf"
    if name in ("TIEHI", "TIELO"):
        return "tie"
    if re.match(r"^(FILLER|TAPCELL|DECAP)", name):
        return "phys"
    return "comb"


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.nets = {}
        self.driver = {}
        self.loads = defaultdict(list)
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "pin" and len(fields) == 4 and current is not None:
                    pin, direction, net = fields[1:]
                    current["pins"][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = (current["name"], pin)
                    elif direction == "INPUT":
                        self.loads[net].append((current["name"], pin))
                elif fields[0] == "inst" and len(fields) == 6:
                    current = {"name": fields[1], "master": fields[2], "status": fields[3],
                               "x": int(fields[4]), "y": int(fields[5]), "pins": {}}
                    self.insts[fields[1]] = current
                elif fields[0] == "port" and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "net" and len(fields) == 4:
                    self.nets[fields[1]] = fields[2]
                else:
                    raise Stop("%s line %d is not understood: %s" % (path, number, line.strip()[:80]))
        for name, (direction, net) in self.ports.items():
            if net == "-":
                continue
            if direction == "INPUT":
                self.driver[net] = ("", name)
            else:
                self.loads[net].append(("", name))
        self.alias = {}
        self.registers = {}
        for name, inst in self.insts.items():
            if kind(inst["master"]) == "seq":
                base = register_name(name)
                if base in self.registers:
                    raise Stop("two registers of %s share the name %s" % (path, base))
                self.registers[base] = name

    def rename(self, mapping):
        for old_name, new_name in mapping.items():
            inst = self.insts.pop(old_name)
            inst["name"] = new_name
            self.insts[new_name] = inst
            for pin, (direction, net) in inst["pins"].items():
                if direction == "OUTPUT":
                    self.driver[net] = (new_name, pin)
                elif direction == "INPUT":
                    self.loads[net] = [(new_name if item[0] == old_name else item[0], item[1]) for item in self.loads[net]]
            del self.registers[register_name(old_name)]
            self.registers[register_name(new_name)] = new_name

    def inputs(self, name):
        return {pin: net for pin, (direction, net) in self.insts[name]["pins"].items() if direction == "INPUT"}

    def location(self, name):
        inst = self.insts[name]
        return inst["x"], inst["y"]


class Identities:
    """Structural identity of every net: equal numbers mean the same
    function of the same registers, ports and macro pins. Buffers are seen
    through, and the inputs of a gate are sorted within groups of
    interchangeable pins."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.table)
            self.table[key] = number
        return number

    def key_of(self, netlist, net, ids):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("float",), []
        inst_name, pin = driver
        if inst_name == "":
            return ("port", pin), []
        inst = netlist.insts[inst_name]
        category = kind(inst["master"])
        if category == "seq":
            base = register_name(inst_name)
            return ("reg", netlist.alias.get(base, base), pin), []
        if category == "macro":
            return ("macro", inst_name, pin), []
        if category == "tie":
            return ("const", function(inst["master"])), []
        inputs = netlist.inputs(inst_name)
        if category == "buf":
            source = inputs.get("A")
            if source is None:
                return ("float",), []
            if source not in ids:
                return None, [source]
            return ("same", ids[source]), []
        missing = [source for source in inputs.values() if source not in ids]
        if missing:
            return None, missing
        name = function(inst["master"])
        if SYMMETRIC.match(name):
            canonical = tuple(sorted(ids[source] for source in inputs.values()))
        else:
            groups = defaultdict(list)
            for input_pin, source in inputs.items():
                match = re.match(r"^([A-Z]+)\d+$", input_pin)
                groups[match.group(1) if match else input_pin].append(ids[source])
            canonical = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
        return ("gate", name, pin, canonical), []

    def compute(self, netlist):
        ids = {}
        for start in netlist.driver:
            if start in ids:
                continue
            stack = [start]
            visiting = set()
            while stack:
                net = stack[-1]
                if net in ids:
                    stack.pop()
                    continue
                key, missing = self.key_of(netlist, net, ids)
                if key is None:
                    if net in visiting:
                        raise Stop("combinational loop through net %s" % net)
                    visiting.add(net)
                    stack.extend(missing)
                    continue
                visiting.discard(net)
                ids[net] = key[1] if key[0] == "same" else self.intern(key)
                stack.pop()
        for net in netlist.nets:
            if net not in ids:
                ids[net] = self.intern(("float",))
        return ids


def clock_source(netlist, net):
    """The clock gate or port behind a clock net, through buffers."""
    seen = 0
    while seen < 100:
        driver = netlist.driver.get(net)
        if driver is None:
            return ("none",)
        inst_name, pin = driver
        if inst_name == "":
            return ("port", pin)
        master = netlist.insts[inst_name]["master"]
        if function(master) == "ICG":
            return ("gate", inst_name)
        if kind(master) != "buf":
            return ("cell", inst_name)
        net = netlist.inputs(inst_name)["A"]
        seen += 1
    return ("deep",)


def data_pins(netlist, name):
    return {pin: net for pin, net in netlist.inputs(name).items() if pin not in CLOCK_PINS and pin not in SCAN_PINS}


def endpoint_pairs(reference, other, patched=False):
    """Every endpoint pin of other with its counterpart in reference:
    register and clock-gate inputs by register name, macro pins, output
    ports, as (label, reference net, other net). Also returns the registers
    only in other, and stops on what cannot be patched."""
    pairs = []
    added = []
    if set(reference.ports) != set(other.ports):
        new_ports = sorted(set(other.ports) - set(reference.ports))
        old_ports = sorted(set(reference.ports) - set(other.ports))
        raise Stop("top-level ports differ: new %s, removed %s" % (" ".join(new_ports) or "none", " ".join(old_ports) or "none"))
    for name, (direction, net) in sorted(other.ports.items()):
        if direction == "OUTPUT":
            pairs.append((("port", name), reference.ports[name][1], net))
    reference_macros = {name for name, inst in reference.insts.items() if kind(inst["master"]) == "macro"}
    other_macros = {name for name, inst in other.insts.items() if kind(inst["master"]) == "macro"}
    if reference_macros != other_macros:
        raise Stop("macros differ: %s" % " ".join(sorted(reference_macros ^ other_macros)))
    for name in sorted(other_macros):
        if other.insts[name]["master"] != reference.insts[name]["master"]:
            raise Stop("macro %s changed its master" % name)
        reference_pins = data_pins(reference, name)
        pins = data_pins(other, name)
        if set(pins) != set(reference_pins):
            raise Stop("macro connection changed: %s has other pins connected" % name)
        for pin, net in sorted(pins.items()):
            pairs.append((("macro", name, pin), reference_pins[pin], net))
    for base, name in sorted(other.registers.items()):
        if base not in reference.registers:
            added.append(name)
            continue
        reference_name = reference.registers[base]
        reference_function = function(reference.insts[reference_name]["master"])
        other_function = function(other.insts[name]["master"])
        if patched:
            reference_function = re.sub(r"^SDF([HL])", r"DFF\1QN", reference_function)
            other_function = re.sub(r"^SDF([HL])", r"DFF\1QN", other_function)
        if reference_function != other_function:
            raise Stop("register %s changed from %s to %s" % (base, reference_function, other_function))
        reference_pins = data_pins(reference, reference_name)
        pins = data_pins(other, name)
        if set(reference_pins) != set(pins):
            raise Stop("register %s changed its connected pins" % base)
        for pin, net in sorted(pins.items()):
            pairs.append((("reg", base, pin), reference_pins[pin], net))
    removed = sorted(set(reference.registers) - set(other.registers))
    if removed:
        raise Stop("register %s is not in the new netlist" % removed[0])
    return pairs, added


class Cells:
    """Logic functions of the kit's cells, from the Liberty files at SS."""

    def __init__(self, kit):
        self.functions = {}
        self.inputs = {}
        pattern = os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_*_[LR]VT_SS_nldm_*.lib*")
        for path in sorted(glob.glob(pattern)):
            if "FAKE" in path:
                continue
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = direction = None
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        self.functions.setdefault(cell, {})
                        self.inputs.setdefault(cell, [])
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match and cell:
                        pin = match.group(1)
                        continue
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if match and cell and pin and match.group(1) == "input" and pin not in self.inputs[cell]:
                        self.inputs[cell].append(pin)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and cell and pin:
                        self.functions[cell][pin] = match.group(1)
        self.compiled = {}

    def function_of(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise Stop("no logic function for %s/%s in the kit" % (master, pin))
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
            self.compiled[key] = eval("lambda values: " + expression)
        return self.compiled[key]

    def truth_table(self, master, pin, inputs):
        rows = []
        evaluate = self.function_of(master, pin)
        for row in range(1 << len(inputs)):
            values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
            rows.append(evaluate(values) & 1)
        return rows


def source_label(netlist, net):
    """The register, port, macro pin or constant that drives a net, or None
    for a logic gate or buffer."""
    driver = netlist.driver.get(net)
    if driver is None:
        return ("float",)
    inst_name, pin = driver
    if inst_name == "":
        return ("port", pin)
    category = kind(netlist.insts[inst_name]["master"])
    if category == "seq":
        base = register_name(inst_name)
        return ("reg", netlist.alias.get(base, base), pin)
    if category == "macro":
        return ("macro", inst_name, pin)
    if category == "tie":
        return ("const", function(netlist.insts[inst_name]["master"]))
    return None


def cone_order(netlist, nets):
    """Every gate output net under some nets, inputs first."""
    order = []
    done = set()
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if expanded or source_label(netlist, net) is not None:
                done.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            inst_name = netlist.driver[net][0]
            for source in netlist.inputs(inst_name).values():
                if source not in done:
                    stack.append((source, False))
    return order


def simulate(netlist, cells, nets, sources, width):
    mask = (1 << width) - 1
    values = {}
    for net in cone_order(netlist, nets):
        label = source_label(netlist, net)
        if label is not None:
            if label[0] == "const":
                values[net] = mask if label[1] == "TIEHI" else 0
            else:
                if label not in sources:
                    sources[label] = random.getrandbits(width)
                values[net] = sources[label]
            continue
        inst_name, pin = netlist.driver[net]
        inst = netlist.insts[inst_name]
        inputs = {name: values[source] for name, source in netlist.inputs(inst_name).items()}
        if kind(inst["master"]) == "buf":
            values[net] = inputs["A"]
        else:
            values[net] = cells.function_of(inst["master"], pin)(inputs) & mask
    return values


def write_blif(path, netlist, cells, outputs, labels):
    """The combinational logic under some endpoint nets, with the sources
    as inputs named by labels (shared between two files)."""
    names = {}

    def name(net):
        if net not in names:
            label = source_label(netlist, net)
            if label is not None and label[0] != "const":
                names[net] = labels.setdefault(label, "i%d" % len(labels))
            else:
                names[net] = "n%d" % len(names)
        return names[net]

    order = cone_order(netlist, [item[1] for item in outputs])
    lines = []
    for net in order:
        label = source_label(netlist, net)
        if label is not None:
            if label[0] == "const":
                lines.append(".names %s" % name(net))
                if label[1] == "TIEHI":
                    lines.append("1")
            else:
                name(net)
            continue
        inst_name, pin = netlist.driver[net]
        master = netlist.insts[inst_name]["master"]
        inputs = netlist.inputs(inst_name)
        if kind(master) == "buf":
            lines.append(".names %s %s" % (name(inputs["A"]), name(net)))
            lines.append("1 1")
            continue
        pins = sorted(inputs)
        lines.append(".names %s %s" % (" ".join(name(inputs[item]) for item in pins), name(net)))
        for row, value in enumerate(cells.truth_table(master, pin, pins)):
            if value:
                lines.append("".join(str((row >> index) & 1) for index in range(len(pins))) + " 1")
    for port, net, invert in outputs:
        lines.append(".names %s %s" % (name(net), port))
        lines.append("0 1" if invert else "1 1")
    return lines


def equivalent(old, new, cells, endpoints, scratch):
    """Endpoint pins (label, old net, new net[, inverted]) whose logic ABC
    proves equal (or complementary); a failed proof is split until the
    unequal ones are found."""
    if not endpoints:
        return []
    labels = {}
    outputs = ["o%d" % index for index in range(len(endpoints))]
    bodies = [write_blif(None, old, cells, [(port, item[1], len(item) > 3 and item[3]) for port, item in zip(outputs, endpoints)], labels),
              write_blif(None, new, cells, [(port, item[2], False) for port, item in zip(outputs, endpoints)], labels)]
    paths = []
    for index, body in enumerate(bodies):
        path = os.path.join(scratch, "side%d.blif" % index)
        with open(path, "w") as handle:
            handle.write(".model side\n.inputs %s\n.outputs %s\n" % (" ".join(sorted(labels.values())), " ".join(outputs)))
            handle.write("\n".join(body) + "\n.end\n")
        paths.append(path)
    result = subprocess.run(["yosys-abc", "-c", "cec %s %s" % tuple(paths)], capture_output=True, text=True)
    if "Networks are equivalent" in result.stdout:
        return endpoints
    if "NOT EQUIVALENT" not in result.stdout and "are not equivalent" not in result.stdout.lower():
        raise Stop("the equivalence check did not run: %s" % (result.stdout + result.stderr).strip()[-200:])
    if len(endpoints) == 1:
        return []
    half = len(endpoints) // 2
    return equivalent(old, new, cells, endpoints[:half], scratch) + equivalent(old, new, cells, endpoints[half:], scratch)


def functional_changes(old, new, cells, pairs):
    """Of endpoint pairs (label, old net, new net) that differ in structure,
    those whose logic differs: random simulation finds most, and ABC proves
    the rest equal."""
    random.seed(1)
    sources = {}
    width = 4096
    old_values = simulate(old, cells, [item[1] for item in pairs], sources, width)
    new_values = simulate(new, cells, [item[2] for item in pairs], sources, width)
    different = [item for item in pairs if old_values[item[1]] != new_values[item[2]]]
    alike = [item for item in pairs if old_values[item[1]] == new_values[item[2]]]
    with tempfile.TemporaryDirectory() as scratch:
        proven = equivalent(old, new, cells, alike, scratch)
    proven_labels = {item[0] for item in proven}
    return different + [item for item in alike if item[0] not in proven_labels], len(proven)


def hierarchy(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def pair_anonymous(old, new, cells):
    """Registers with generated names (_123_) take other numbers in another
    synthesis. Those of one module are paired by the function of their
    next state, simulated with the unpaired ones as one shared input, and
    refined until no more pairs are found. The new ones then take the old
    names."""
    old_only = sorted(base for base in old.registers if base not in new.registers and ANONYMOUS.search(base))
    new_only = sorted(base for base in new.registers if base not in old.registers and ANONYMOUS.search(base))
    pairs = {}
    for rounds in range(20):
        old.alias = {base: ("anonymous", hierarchy(base)) for base in old_only}
        new.alias = {base: ("anonymous", hierarchy(base)) for base in new_only}
        for new_base, old_base in pairs.items():
            old.alias[old_base] = old_base
            new.alias[new_base] = old_base
        random.seed(rounds)
        sources = {}
        sides = []
        for netlist, bases in ((old, old_only), (new, new_only)):
            open_bases = [base for base in bases if base not in pairs and base not in pairs.values()]
            nets = [net for base in open_bases for net in data_pins(netlist, netlist.registers[base]).values()]
            values = simulate(netlist, cells, nets, sources, 256)
            groups = defaultdict(list)
            for base in open_bases:
                name = netlist.registers[base]
                signature = (hierarchy(base), function(netlist.insts[name]["master"]),
                             tuple(sorted((pin, values[net]) for pin, net in data_pins(netlist, name).items())))
                groups[signature].append(base)
            sides.append(groups)
        found = 0
        for signature, old_bases in sides[0].items():
            new_bases = sides[1].get(signature, [])
            if len(old_bases) == 1 and len(new_bases) == 1:
                pairs[new_bases[0]] = old_bases[0]
                found += 1
        if not found:
            # registers alike in every respect pair in name order
            for signature, old_bases in sides[0].items():
                new_bases = sides[1].get(signature, [])
                if len(old_bases) == len(new_bases):
                    for new_base, old_base in zip(new_bases, old_bases):
                        pairs[new_base] = old_base
            break
    old.alias = {}
    new.alias = {}
    new.rename({new.registers[new_base]: old.registers[old_base] for new_base, old_base in pairs.items()})
    return pairs


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def scan_chains(start, path):
    """Chain order from the scan inputs, through buffers, checked against
    the chain description."""
    described = {}
    header = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line)
                continue
            fields = line.split()
            if len(fields) != 5:
                raise Stop("%s: line not understood: %s" % (path, line.strip()))
            described[int(fields[0])] = fields
    chains = {}
    for chain in sorted(described):
        port = "scan_in[%d]" % chain
        if port not in start.ports:
            raise Stop("no port %s for chain %d" % (port, chain))
        net = start.ports[port][1]
        order = []
        while True:
            found = []
            queue = [net]
            while queue:
                current = queue.pop()
                for inst_name, pin in start.loads.get(current, []):
                    if inst_name == "":
                        if pin == "scan_out[%d]" % chain:
                            found.append(("", pin, current))
                        continue
                    category = kind(start.insts[inst_name]["master"])
                    if category == "buf":
                        queue.append(start.insts[inst_name]["pins"]["Y"][1])
                    elif pin == "SI":
                        found.append((inst_name, pin, current))
            if len(found) != 1:
                raise Stop("chain %d: %d scan loads after %s" % (chain, len(found), order[-1] if order else port))
            inst_name, pin, si_net = found[0]
            if inst_name == "":
                break
            order.append((inst_name, si_net))
            net = start.insts[inst_name]["pins"]["QN"][1]
        fields = described[chain]
        if len(order) != int(fields[1]) or order[0][0] != fields[3] or order[-1][0] != fields[4]:
            raise Stop("chain %d as traced (%d flops) differs from %s" % (chain, len(order), path))
        chains[chain] = order
    return header, described, chains


def plan(old_path, new_path, start_path, chains_path, out_dir):
    old = Netlist(old_path)
    new = Netlist(new_path)
    start = Netlist(start_path)
    cells = Cells(os.environ["KIT_DIR"])
    paired = pair_anonymous(old, new, cells)
    identities = Identities()
    old_ids = identities.compute(old)
    new_ids = identities.compute(new)
    start_ids = identities.compute(start)
    report = []

    # registers whose next state changed, and new registers
    # Synthesis maps logic that did not change in other ways too, so an
    # endpoint whose structure differs counts as changed only when its
    # function does.
    pairs, added = endpoint_pairs(old, new)
    restructured = [item for item in pairs if old_ids[item[1]] != new_ids[item[2]]]
    different, proven = functional_changes(old, new, cells, restructured)
    changed = []
    for label, old_net, new_net in different:
        if label[0] == "macro":
            raise Stop("macro connection changed: %s/%s" % label[1:])
        if label[0] == "port":
            raise Stop("output port %s: its logic changed, which the patch does not cover" % label[1])
        name = new.registers[label[1]]
        if name not in changed:
            changed.append(name)
    for base in new.registers:
        if base in old.registers and base not in start.registers:
            raise Stop("register %s is not in the start database" % base)
    for name in changed:
        old_name = old.registers[register_name(name)]
        old_clock = clock_source(old, old.inputs(old_name)["CLK"])
        new_clock = clock_source(new, new.inputs(name)["CLK"])
        if old_clock != new_clock:
            raise Stop("register %s changed its clock from %s to %s" % (name, old_clock, new_clock))

    # the patch: fan-in cones of the changed registers, down to the nets
    # that the start database already has
    start_nets = defaultdict(list)
    for net, number in start_ids.items():
        if start.nets.get(net) in ("CLOCK", "POWER", "GROUND"):
            continue
        start_nets[number].append(net)

    # Nets of the new netlist that some start net equals in function are
    # taken from the start database too, since synthesis mapped the
    # unchanged parts of a cone in other ways. Candidates come from
    # simulation and are kept only once ABC proves them.
    random.seed(7)
    sources = {}
    width = 4096
    mask = (1 << width) - 1
    start_values = simulate(start, cells, [net for net in start.driver if start.nets.get(net) == "SIGNAL"], sources, width)
    new_values = simulate(new, cells, list(new.driver), sources, width)
    by_value = {}
    for net, value in start_values.items():
        if value in (0, mask) or start.nets.get(net) != "SIGNAL":
            continue
        by_value.setdefault(value, net)
    twin = {}
    inverted_twin = {}
    inverter_of = {}
    refused = set()

    def start_number(net):
        number = new_ids[net]
        if number in start_nets:
            return number
        if net in twin:
            return start_ids[twin[net]]
        return None

    def in_start(net):
        if new_ids[net] in start_nets or net in twin:
            return True
        value = new_values.get(net)
        if net not in refused and value in by_value and source_label(new, net) is None:
            twin[net] = by_value[value]
            return True
        return False

    # A net that is the complement of a start net takes an inverter.
    def inverter(net):
        if net in refused or source_label(new, net) is not None:
            return None
        if net not in inverted_twin:
            start_net = by_value.get(new_values.get(net, 0) ^ mask)
            if start_net is None:
                return None
            inverted_twin[net] = start_net
        if net not in inverter_of:
            name = "%s/twin_inverter_%d" % (hierarchy(net), len(inverter_of) + 1)
            source = "twin:" + inverted_twin[net]
            new_ids[source] = start_ids[inverted_twin[net]]
            new.insts[name] = {"name": name, "master": "INVx1_ASAP7_75t_R", "status": "NONE", "x": 0, "y": 0,
                               "pins": {"A": ("INPUT", source), "Y": ("OUTPUT", net)}}
            inverter_of[net] = name
        return inverter_of[net]

    def walk(endpoint, net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in realized or in_start(current):
                if current in realized and realized[current] is not None:
                    cone_of[endpoint].add(realized[current])
                continue
            cell = inverter(current)
            if cell:
                realized[current] = cell
                cone_of[endpoint].add(cell)
                if cell not in new_gates:
                    new_gates.append(cell)
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "":
                raise Stop("net %s of the new netlist has no counterpart in the start database" % current)
            inst_name, pin = driver
            inst = new.insts[inst_name]
            category = kind(inst["master"])
            if category == "buf":
                realized[current] = None
                stack.append(new.inputs(inst_name)["A"])
                continue
            if category == "tie":
                realized[current] = None
                continue
            if category == "macro":
                raise Stop("macro output %s/%s has no counterpart in the start database" % (inst_name, pin))
            realized[current] = inst_name
            cone_of[endpoint].add(inst_name)
            if category == "seq":
                if register_name(inst_name) in old.registers:
                    raise Stop("register %s output not found in the start database" % inst_name)
                reasons[endpoint].add(inst_name)
                if inst_name not in new_registers:
                    new_registers.append(inst_name)
                    walk_list.append(inst_name)
                continue
            if inst_name not in new_gates:
                new_gates.append(inst_name)
            stack.extend(new.inputs(inst_name).values())

    proven_twins = set()
    for attempt in range(10):
        new_gates = []
        new_registers = []
        realized = {}
        cone_of = defaultdict(set)
        reasons = defaultdict(set)
        walk_list = list(changed)
        walked = set()
        while walk_list:
            endpoint = walk_list.pop(0)
            if endpoint in walked:
                continue
            walked.add(endpoint)
            for pin, net in sorted(data_pins(new, endpoint).items()):
                walk(endpoint, net)
        pending = [(net, twin[net], net) for net in sorted(twin) if net not in proven_twins]
        pending += [(net, inverted_twin[net], net, True) for net in sorted(inverted_twin)
                    if net not in proven_twins and net in realized]
        if not pending:
            break
        with tempfile.TemporaryDirectory() as scratch:
            proven_nets = {item[0] for item in equivalent(start, new, cells, pending, scratch)}
        for item in pending:
            net = item[0]
            if net in proven_nets:
                proven_twins.add(net)
            else:
                refused.add(net)
                twin.pop(net, None)
                inverted_twin.pop(net, None)
        if len(proven_nets) == len(pending):
            break
    else:
        raise Stop("functional twins of the new logic did not settle")
    for name in added:
        if name not in new_registers:
            raise Stop("register %s of the new netlist matches no start register and is in no changed cone" % name)

    # An XOR2 or XNOR2 that reads an inverter of the patch reads the
    # inverter's input and takes the opposite function, which saves the
    # inverter and its net wherever nothing else reads it.
    absorbed = 0
    for gate in new_gates:
        name = function(new.insts[gate]["master"])
        if name not in ("XOR2", "XNOR2"):
            continue
        flips = 0
        for pin, (direction, net) in list(new.insts[gate]["pins"].items()):
            cell = realized.get(net)
            if direction == "INPUT" and cell in new_gates and function(new.insts[cell]["master"]) == "INV":
                new.insts[gate]["pins"][pin] = ("INPUT", new.inputs(cell)["A"])
                new.loads[net].remove((gate, pin))
                flips += 1
        if flips % 2:
            opposite = "XNOR2" if name == "XOR2" else "XOR2"
            new.insts[gate]["master"] = new.insts[gate]["master"].replace(name, opposite, 1)
        absorbed += flips
    used = set()
    for cell in new_gates + new_registers + changed:
        pins = data_pins(new, cell) if cell in changed else new.inputs(cell)
        for net in pins.values():
            while net in realized and realized[net] is None and kind(new.insts[new.driver[net][0]]["master"]) == "buf":
                net = new.inputs(new.driver[net][0])["A"]
            if realized.get(net):
                used.add(realized[net])
    new_gates = [cell for cell in new_gates if function(new.insts[cell]["master"]) != "INV" or cell in used]

    # Where a net of the new netlist comes from: a new cell, a tie, or a
    # net of the start database (by its identity).
    def origin(net):
        while net in realized and realized[net] is None:
            inst_name = new.driver[net][0]
            master = new.insts[inst_name]["master"]
            if kind(master) == "tie":
                return ("tie", function(master))
            net = new.inputs(inst_name)["A"]
        if net in realized:
            cell = realized[net]
            pin = [pin for pin, (direction, out) in new.insts[cell]["pins"].items() if direction == "OUTPUT" and out == net][0]
            return ("new", cell, pin, net)
        return ("start", start_number(net))

    def driver_location(net):
        driver = start.driver.get(net)
        if driver is None or driver[0] == "":
            return None
        return start.location(driver[0])

    # Hold buffers serve their own endpoint, so the new logic taps a net
    # of the same identity ahead of them.
    # The nets of input ports are left to their input buffers, which are
    # sized for the port's load budget.
    def candidates(number):
        nets = start_nets[number]
        chosen = [net for net in nets if not start.driver.get(net, ("", ""))[0].startswith("hold")]
        buffered = [net for net in chosen if start.driver.get(net, ("", ""))[0] != ""]
        return buffered or chosen or nets

    def root_net(number):
        for net in candidates(number):
            driver = start.driver.get(net)
            if driver and (driver[0] == "" or kind(start.insts[driver[0]]["master"]) != "buf"):
                return net
        return candidates(number)[0]

    # places: start cells are anchors, and each new cell goes to the mean
    # of the cells it connects to
    patch_cells = new_gates + new_registers
    neighbours = defaultdict(list)
    for cell in patch_cells:
        for pin, net in new.inputs(cell).items():
            if pin in CLOCK_PINS:
                continue
            source = origin(net)
            if source[0] == "new":
                neighbours[cell].append(("new", source[1]))
                neighbours[source[1]].append(("new", cell))
            elif source[0] == "start":
                location = driver_location(root_net(source[1]))
                if location:
                    neighbours[cell].append(("start", location))
    for endpoint in changed:
        for pin, net in data_pins(new, endpoint).items():
            source = origin(net)
            if source[0] == "new":
                neighbours[source[1]].append(("start", start.location(start.registers[register_name(endpoint)])))
    # what each endpoint's new logic holds: its gates and the new registers
    # that it reads
    for endpoint in list(changed) + new_registers:
        cells_seen = set()
        registers_seen = set()
        stack = list(data_pins(new, endpoint).values())
        while stack:
            net = stack.pop()
            if net not in realized:
                continue
            cell = realized[net]
            if cell is None:
                driver = new.driver[net][0]
                if kind(new.insts[driver]["master"]) == "buf":
                    stack.append(new.inputs(driver)["A"])
                continue
            if cell in new_registers:
                registers_seen.add(cell)
            elif cell not in cells_seen:
                cells_seen.add(cell)
                stack.extend(new.inputs(cell).values())
        cone_of[endpoint] = cells_seen
        reasons[endpoint] = registers_seen

    # New registers go beside the registers that they feed, and new gates
    # to the mean of the cells they connect to.
    position = {}
    for cell in new_registers:
        points = [start.location(start.registers[register_name(endpoint)]) for endpoint in changed if cell in reasons[endpoint]]
        if points:
            position[cell] = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))
    for sweep in range(3):
        for cell in new_registers:
            if cell in position and sweep == 0:
                continue
            points = [position[endpoint] for endpoint in new_registers if cell in reasons[endpoint] and endpoint in position]
            if points:
                position[cell] = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))
    anchors = [location for items in neighbours.values() for category, location in items if category == "start"]
    if not anchors:
        raise Stop("the patch connects to no start cell")
    middle = (sum(x for x, y in anchors) // len(anchors), sum(y for x, y in anchors) // len(anchors))
    fixed = set(position)
    for cell in patch_cells:
        position.setdefault(cell, middle)
    for sweep in range(100):
        for cell in patch_cells:
            if cell in fixed:
                continue
            points = [location if category == "start" else position[location] for category, location in neighbours[cell]]
            if points:
                position[cell] = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))

    # Each endpoint's new logic goes as one group into a 10 um bin whose
    # cells, with the start's and the macros', stay within 70% of its area:
    # the fullest bin of the start database was at 69% when it routed from
    # nothing. A group stays where its connections pull it if every bin that
    # its cells fall in has room, and otherwise moves whole, its cells
    # gathered in the nearest bin with room for all of them. Placed one by
    # one under a cap, the cells of one cone spread over several bins and
    # its nets grew long.
    sizes = {}
    for path in sorted(glob.glob(os.path.join(os.environ["KIT_DIR"], "lef", "*.lef"))):
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (int(float(match.group(1)) * 1000), int(float(match.group(2)) * 1000))
    bin_size = 10000
    capacity = 0.70 * bin_size * bin_size
    filled = defaultdict(float)
    columns = rows = 0
    for name, inst in start.insts.items():
        if function(inst["master"]).startswith("FILLER"):
            continue
        if inst["master"] not in sizes:
            raise Stop("no size for %s in the kit's LEF" % inst["master"])
        width, height = sizes[inst["master"]]
        columns = max(columns, (inst["x"] + width) // bin_size + 1)
        rows = max(rows, (inst["y"] + height) // bin_size + 1)
        for column in range(inst["x"] // bin_size, (inst["x"] + width - 1) // bin_size + 1):
            for row in range(inst["y"] // bin_size, (inst["y"] + height - 1) // bin_size + 1):
                left = max(inst["x"], column * bin_size)
                right = min(inst["x"] + width, (column + 1) * bin_size)
                bottom = max(inst["y"], row * bin_size)
                top = min(inst["y"] + height, (row + 1) * bin_size)
                filled[(column, row)] += max(0, right - left) * max(0, top - bottom)
    # groups: each new register alone, then each endpoint's gates not yet in
    # a group, the largest first
    owner = set()
    groups = []
    for cell in new_registers:
        groups.append([cell])
        owner.add(cell)
    gate_set = set(new_gates)
    cones = []
    for endpoint in list(changed) + new_registers:
        members = sorted(cell for cell in cone_of[endpoint] if cell in gate_set and cell not in owner)
        owner.update(members)
        if members:
            cones.append(members)
    cones.sort(key=lambda members: (-len(members), members[0]))
    groups.extend(cones)
    groups.extend([cell] for cell in new_gates if cell not in owner)
    moved_to_room = 0
    moved_groups = 0
    touched = set()
    group_area = {}
    for members in groups:
        areas = {cell: sizes[new.insts[cell]["master"]][0] * sizes[new.insts[cell]["master"]][1] for cell in members}
        total = sum(areas.values())
        group_area[members[0]] = total
        share = defaultdict(float)
        for cell in members:
            x, y = position[cell]
            share[(x // bin_size, y // bin_size)] += areas[cell]
        if all(filled[item] + area <= capacity for item, area in share.items()):
            for item, area in share.items():
                filled[item] += area
                touched.add(item)
            continue
        middle_x = sum(position[cell][0] for cell in members) // len(members)
        middle_y = sum(position[cell][1] for cell in members) // len(members)
        home = (middle_x // bin_size, middle_y // bin_size)
        choice = None
        for reach in range(max(columns, rows)):
            ring = [(home[0] + dx, home[1] + dy) for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                    if max(abs(dx), abs(dy)) == reach]
            ring = [item for item in ring if 0 <= item[0] < columns and 0 <= item[1] < rows
                    and filled[item] + total <= capacity]
            if ring:
                choice = min(ring, key=lambda item: (abs(item[0] - home[0]) + abs(item[1] - home[1]), item))
                break
        if choice is None:
            raise Stop("no bin has room for the group of %s" % members[0])
        filled[choice] += total
        touched.add(choice)
        moved_groups += 1
        # the group keeps its shape, shrunk to half and shifted into the bin
        low_x, low_y = choice[0] * bin_size + 500, choice[1] * bin_size + 500
        high_x, high_y = (choice[0] + 1) * bin_size - 1500, (choice[1] + 1) * bin_size - 1000
        centre_x, centre_y = choice[0] * bin_size + bin_size // 2, choice[1] * bin_size + bin_size // 2
        for cell in members:
            x, y = position[cell]
            x = min(max(centre_x + (x - middle_x) // 2, low_x), high_x)
            y = min(max(centre_y + (y - middle_y) // 2, low_y), high_y)
            position[cell] = (x, y)
            moved_to_room += 1
    fullest = max(filled[item] for item in touched)

    # database names: new gates are numbered in their module's path, new
    # registers keep their synthesized names
    edits = []
    names = set(start.insts)
    net_names = set(start.nets)
    db_name = {}
    counter = 0
    for cell in new_gates:
        prefix = cell.rsplit("/", 1)[0] + "/" if "/" in cell else ""
        while True:
            counter += 1
            name = "%spatch_%d" % (prefix, counter)
            if name not in names:
                break
        names.add(name)
        db_name[cell] = name
    for cell in new_registers:
        if cell in names:
            raise Stop("new register %s already names a start cell" % cell)
        names.add(cell)
        db_name[cell] = cell

    new_net = {}
    net_counter = [0]

    def net_for(cell, pin):
        net = new.insts[cell]["pins"][pin][1]
        if net not in new_net:
            prefix = db_name[cell].rsplit("/", 1)[0] + "/" if "/" in db_name[cell] else ""
            while True:
                net_counter[0] += 1
                name = "%spatch_net_%d" % (prefix, net_counter[0])
                if name not in net_names:
                    break
            net_names.add(name)
            new_net[net] = (name, cell, pin)
            edits.append(("net", name))
        return new_net[net][0]

    ties = [0]
    inputs = []

    def resolve(net, near, user):
        """The database net that carries a net of the new netlist for a
        load near a place: a new cell's, a new tie's, or the nearest start
        net of the same identity."""
        source = origin(net)
        if source[0] == "new":
            return net_for(source[1], source[2])
        if source[0] == "tie":
            ties[0] += 1
            tie = "%s_tie_%d" % (user, ties[0])
            tie_net = tie + "_net"
            edits.append(("inst", tie, "%sx1_ASAP7_75t_L" % source[1]) + near)
            edits.append(("net", tie_net))
            edits.append(("connect", tie, "H" if source[1] == "TIEHI" else "L", tie_net))
            return tie_net
        return min(candidates(source[1]), key=lambda item: distance(driver_location(item) or near, near))

    for cell in patch_cells:
        for pin, net in sorted(new.inputs(cell).items()):
            if pin not in CLOCK_PINS:
                inputs.append((db_name[cell], pin, resolve(net, position[cell], db_name[cell])))

    # new cells, the registers as their scan twins on a nearby leaf of the
    # clock tree in their own domain
    for cell in new_gates:
        edits.append(("inst", db_name[cell], new.insts[cell]["master"]) + position[cell])
    clock_leaves = defaultdict(list)
    for name in start.registers.values():
        if not function(start.insts[name]["master"]).startswith("SDF"):
            continue
        clock_net = start.insts[name]["pins"]["CLK"][1]
        driver = start.driver.get(clock_net, ("", ""))[0]
        # leaves skewed on purpose by the clock tree stage
        if re.match(r"^clkbuf_(release|port_balance|leaf_port)", driver):
            continue
        clock_leaves[clock_source(start, clock_net)].append(name)
    register_clock = {}
    for cell in new_registers:
        match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_([LR])$", new.insts[cell]["master"])
        if not match:
            raise Stop("new register %s is a %s, which has no scan twin" % (cell, new.insts[cell]["master"]))
        edits.append(("inst", cell, "SDF%sx%s_ASAP7_75t_%s" % match.groups()) + position[cell])
        source = clock_source(new, new.inputs(cell)["CLK"])
        if source not in clock_leaves:
            raise Stop("new register %s is clocked from %s, which no start flop shares" % (cell, source))
        nearest = min(clock_leaves[source], key=lambda name: distance(start.location(name), position[cell]))
        register_clock[cell] = nearest
        inputs.append((cell, "CLK", start.insts[nearest]["pins"]["CLK"][1]))
        inputs.append((cell, "SE", start.insts[nearest]["pins"]["SE"][1]))

    # changed registers take their new next state
    old_loads = []
    for cell in changed:
        start_name = start.registers[register_name(cell)]
        for pin, net in sorted(data_pins(new, cell).items()):
            if origin(net)[0] == "tie":
                raise Stop("register %s/%s becomes a constant, which the patch does not cover" % (cell, pin))
            target = resolve(net, start.location(start_name), start_name)
            current = start.insts[start_name]["pins"][pin][1]
            if target != current:
                edits.append(("disconnect", start_name, pin))
                inputs.append((start_name, pin, target))
                old_loads.append((current, start_name, pin))

    # scan stitching at the hop of a chain in the same clock domain that
    # adds the least wire
    def location_of(name):
        return position[name] if name in position else start.location(name)

    def domain(name):
        source = clock_source(start, start.insts[name]["pins"]["CLK"][1])
        while source[0] == "gate":
            source = clock_source(start, start.inputs(source[1])["CLK"])
        return source

    header, described, chains = scan_chains(start, chains_path)
    chain_domain = {chain: domain(order[0][0]) for chain, order in chains.items()}
    scan_inputs = {}
    stitched = []
    for cell in new_registers:
        root = domain(register_clock[cell])
        best = None
        for chain, order in chains.items():
            if chain_domain[chain] != root:
                continue
            for index in range(1, len(order)):
                before = location_of(order[index - 1][0])
                after = location_of(order[index][0])
                here = position[cell]
                cost = distance(before, here) + distance(here, after) - distance(before, after)
                if best is None or cost < best[0]:
                    best = (cost, chain, index)
        if best is None:
            raise Stop("no chain in the clock domain of %s" % cell)
        cost, chain, index = best
        after, si_net = chains[chain][index]
        own_net = net_for(cell, "QN")
        scan_inputs[cell] = si_net
        scan_inputs[after] = own_net
        chains[chain][index] = (after, own_net)
        chains[chain].insert(index, (cell, si_net))
        stitched.append((cell, chain, chains[chain][index - 1][0], after, cost))
    for cell, net in scan_inputs.items():
        if cell in start.insts:
            edits.append(("disconnect", cell, "SI"))
            old_loads.append((start.insts[cell]["pins"]["SI"][1], cell, "SI"))
        inputs.append((cell, "SI", net))

    outputs = [(db_name[cell], pin, name) for net, (name, cell, pin) in new_net.items()]
    for item in inputs + outputs:
        edits.append(("connect",) + item)

    # dead cells: the old cones that no load reads any more, repair and
    # hold buffers included
    load_count = defaultdict(int)
    for net, loads in start.loads.items():
        load_count[net] = len(loads)
    for net, inst_name, pin in old_loads:
        load_count[net] -= 1
    for inst_name, pin, net in inputs:
        load_count[net] += 1
    removed = []
    removed_nets = []
    queue = [net for net, inst_name, pin in old_loads]
    while queue:
        net = queue.pop()
        if load_count[net] > 0:
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in removed:
            continue
        inst_name = driver[0]
        if kind(start.insts[inst_name]["master"]) not in ("comb", "buf", "tie"):
            continue
        outputs = [out for pin, (direction, out) in start.insts[inst_name]["pins"].items() if direction == "OUTPUT"]
        if any(load_count[out] > 0 for out in outputs):
            continue
        removed.append(inst_name)
        removed_nets.extend(outputs)
        for pin, source in start.inputs(inst_name).items():
            load_count[source] -= 1
            queue.append(source)
    for inst_name in removed:
        edits.append(("remove", inst_name))
    for net in removed_nets:
        edits.append(("removenet", net))
    new_ties = ties[0]

    # plan, chains and report
    with open("%s/patch_plan.txt" % out_dir, "w") as handle:
        order = {"disconnect": 0, "net": 1, "inst": 2, "connect": 3, "remove": 4, "removenet": 5}
        for edit in sorted(edits, key=lambda item: order[item[0]]):
            handle.write("\t".join(str(field) for field in edit) + "\n")
    with open("%s/scan_chains.txt" % out_dir, "w") as handle:
        handle.writelines(header)
        for chain in sorted(described):
            fields = described[chain]
            length = len(chains[chain])
            handle.write("%d %d %d %s %s\n" % (chain, length, length % 2, fields[3], fields[4]))

    masters = defaultdict(int)
    for cell in new_gates:
        masters[function(new.insts[cell]["master"])] += 1
    report.append("Netlist patch")
    report.append("")
    report.append("registers in the new netlist: %d, in the old one: %d" % (len(new.registers), len(old.registers)))
    report.append("endpoint pins mapped otherwise by synthesis and proven equal: %d" % proven)
    report.append("registers with a changed next state: %d" % len(changed))
    report.append("new registers: %d (scan flops, stitched below)" % len(new_registers))
    report.append("new gates: %d (%s)" % (len(new_gates), ", ".join("%s %d" % item for item in sorted(masters.items()))))
    report.append("new tie cells: %d" % new_ties)
    report.append("nets of the new cones taken from start nets of another structure, proven equal: %d, "
                  "of them complements, through an inverter: %d" % (len(proven_twins), len([net for net in proven_twins if net in inverted_twin])))
    report.append("inverter outputs read instead by XOR2 and XNOR2 gates of the opposite function: %d" % absorbed)
    report.append("placement groups: %d (each new register, and each endpoint's gates), %d moved whole for room, "
                  "with %d cells; fullest 10 um bin that takes new cells, as planned: %.0f%% cell area"
                  % (len(groups), moved_groups, moved_to_room, 100.0 * fullest / (bin_size * bin_size)))
    report.append("start cells removed as dead: %d" % len(removed))
    report.append("")
    report.append("Cones")
    report.append("")
    for endpoint in changed + new_registers:
        cone = cone_of[endpoint]
        gates = len([cell for cell in cone if cell in new_gates])
        feeding = sorted(register_name(cell) for cell in reasons[endpoint])
        if endpoint in new_registers:
            why = "new register"
        elif feeding:
            why = "next state reads the new register%s %s" % ("s" if len(feeding) > 1 else "", ", ".join(feeding))
        else:
            why = "next state differs from the old netlist's with no new register in its cone"
        report.append("%s: %s; %d new gates" % (register_name(endpoint), why, gates))
    report.append("")
    report.append("Scan stitching")
    report.append("")
    for cell, chain, before, after, cost in stitched:
        report.append("%s: chain %d, between %s and %s (%.1f um more chain wire)" %
                      (register_name(cell), chain, register_name(before), register_name(after), cost / 1000.0))
    report.append("")
    report.append("Removed as dead")
    report.append("")
    for inst_name in removed:
        report.append("%s %s" % (inst_name, start.insts[inst_name]["master"]))
    with open("%s/patch_netlist.rpt" % out_dir, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("patch_netlist: %d changed registers, %d new registers, %d new gates, %d ties, %d dead start cells" %
          (len(changed), len(new_registers), len(new_gates), new_ties, len(removed)))


def verify(new_path, patched_path):
    new = Netlist(new_path)
    patched = Netlist(patched_path)
    cells = Cells(os.environ["KIT_DIR"])

    # Registers with generated names are paired as in the plan, with the
    # scan flops of the database taken as the flops they replace.
    for inst in patched.insts.values():
        if kind(inst["master"]) == "seq":
            inst["master"] = re.sub(r"^SDF([HL])", r"DFF\1QN", inst["master"])
    pair_anonymous(patched, new, cells)
    identities = Identities()
    new_ids = identities.compute(new)
    patched_ids = identities.compute(patched)
    pairs, added = endpoint_pairs(new, patched, patched=True)
    if added:
        raise Stop("register %s of the patched database is not in the new netlist" % added[0])
    # scan outputs come from the chains, which synthesis does not have
    pairs = [item for item in pairs if not (item[0][0] == "port" and item[0][1].startswith("scan_out"))]
    restructured = [item for item in pairs if new_ids[item[1]] != patched_ids[item[2]]]
    different, proven = functional_changes(new, patched, cells, restructured)
    if different:
        raise Stop("the patched database differs from the new netlist at %s" % "/".join(different[0][0][1:]))
    print("patch_netlist: the patched database matches the new netlist at %d endpoint pins (%d equal in structure, "
          "%d proven equal)" % (len(pairs), len(pairs) - len(restructured), proven))


def main():
    try:
        if sys.argv[1:2] == ["plan"] and len(sys.argv) == 7:
            plan(*sys.argv[2:])
        elif sys.argv[1:2] == ["verify"] and len(sys.argv) == 4:
            verify(*sys.argv[2:])
        else:
            raise Stop("usage: patch_netlist.py plan OLD NEW START CHAINS OUT_DIR | verify NEW PATCHED")
    except Stop as stop:
        print("patch: %s" % stop, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
