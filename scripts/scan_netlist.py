"""Scan chains of a structural netlist, and the text file that describes them."""

import hashlib
import os
import re
import subprocess
import tomllib

import cell_models

class CheckError(Exception):
    pass


# Netlist reading
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(text):
    current = []
    for token in TOKEN.findall(strip_comments(text)):
        if token == "endmodule":
            if current:
                yield current
            yield [token]
            current = []
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{b}" for b in bits]


def expression_bits(module, tokens):
    """The nets of an expression, most significant bit first."""
    position = 0

    def item():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 1
                inner = item()
                position += 1
                return inner * count
            bits = []
            while True:
                bits += item()
                token = tokens[position]
                position += 1
                if token == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = net_name(token)
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        return bus_bits(module, name)

    bits = item()
    if position != len(tokens):
        raise CheckError(f"{module.name}: cannot read the expression {' '.join(tokens)}")
    return bits


def declare(module, tokens):
    kind = tokens[0]
    rest = tokens[1:]
    if rest and rest[0] in ("wire", "reg"):
        rest = rest[1:]
    bus = None
    if rest and rest[0] == "[":
        bus = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for token in rest:
        if token == ",":
            continue
        name = net_name(token)
        if bus:
            module.ranges[name] = bus
        if kind in ("input", "output", "inout"):
            module.direction[name] = kind


def bus_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        module = None
        for tokens in statements(text):
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                module = Module(net_name(tokens[1]))
                module.ports = [net_name(t) for t in tokens[2:] if t not in "(),"]
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                declare(module, tokens)
            elif head == "assign":
                split = tokens.index("=")
                left = expression_bits(module, tokens[1:split])
                right = expression_bits(module, tokens[split + 1:])
                if len(left) != len(right):
                    raise CheckError(f"{module.name}: widths differ in assign {' '.join(tokens)}")
                module.assigns += list(zip(left, right))
            else:
                read_instance(module, tokens)
    return modules


def read_instance(module, tokens):
    cell = net_name(tokens[0])
    position = 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
            if depth == 0:
                break
    name = net_name(tokens[position])
    body = tokens[position + 2:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != ".":
            raise CheckError(f"{module.name}/{name}: only named connections are read")
        pin = net_name(body[index + 1])
        depth = 0
        start = index + 3
        end = start
        while True:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth < 0:
                break
            end += 1
        pins[pin] = body[start:end]
        index = end + 1
    module.instances[name] = (cell, pins)


# Design graph
class Design:
    def __init__(self, modules, top, cells):
        self.modules = modules
        self.top = top
        self.cells = cells
        self.drivers = {}
        self.inputs = {}
        self.behind = {}
        for name, module in modules.items():
            self.index(module)

    def pin_nets(self, module, cell, pins):
        """Connections of one instance as {pin bit: net}."""
        nets = {}
        for pin, tokens in pins.items():
            if not tokens:
                continue
            bits = expression_bits(module, tokens)
            if cell in self.modules:
                targets = bus_bits(self.modules[cell], pin)
                if len(targets) != len(bits):
                    raise CheckError(f"{module.name}: {pin} of {cell} has {len(targets)} bits, "
                                     f"connected to {len(bits)}")
                nets.update(zip(targets, bits))
            else:
                nets[pin] = bits[0]
        return nets

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin.split("[")[0])
        info = self.cells.get(cell)
        if info is None:
            return None
        return info["pins"].get(pin, {}).get("direction")

    def index(self, module):
        drivers = {}
        inputs = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for name, (cell, pins) in module.instances.items():
            nets = self.pin_nets(module, cell, pins)
            inputs[name] = nets
            for pin, net in nets.items():
                if self.direction(cell, pin) == "output":
                    if net in drivers:
                        raise CheckError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = ("cell", name, pin)
        self.drivers[module.name] = drivers
        self.inputs[module.name] = inputs

    def scan_parity(self, cell, pin):
        """Inversion of a scan flop from SI to its output, with SE high."""
        info = self.cells[cell]
        ff = info["ff"]
        outputs = []
        for value in (0, 1):
            values = {p: 0 for p, a in info["pins"].items() if a.get("direction") == "input"}
            values.update(SE=1, SI=value)
            state = cell_models.evaluate(ff["next_state"], values)
            names = {ff["vars"][0]: state, ff["vars"][1]: 1 - state}
            outputs.append(cell_models.evaluate(info["pins"][pin]["function"], names))
        if outputs == [0, 1]:
            return 0
        if outputs == [1, 0]:
            return 1
        raise CheckError(f"{cell}: {pin} does not follow SI in shift")

    def buffer_parity(self, cell, pin):
        info = self.cells.get(cell)
        if info is None or info["ff"] or info["latch"] or info["icg"]:
            return None
        inputs = [p for p, a in info["pins"].items() if a.get("direction") == "input"]
        if len(inputs) != 1:
            return None
        function = info["pins"][pin].get("function", "")
        outputs = [cell_models.evaluate(function, {inputs[0]: v}) for v in (0, 1)]
        if outputs == [0, 1]:
            return 0, inputs[0]
        if outputs == [1, 0]:
            return 1, inputs[0]
        return None

    def is_scan_flop(self, cell):
        info = self.cells.get(cell)
        return bool(info and info["ff"] and "SI" in info["pins"] and "SE" in info["pins"])

    def trace(self, module_name, net, path, members, behind=0):
        """Walks back from a net to an input port. Returns the port bit and the inversion.

        Each scan flop met is added to members with its output pin and the inversion from that
        pin to the end of the whole chain, behind being the inversion from net to that end.
        """
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        where = "/".join(path) or module_name
        parity = 0
        for _ in range(100000):
            if module.direction.get(net.split("[")[0]) == "input":
                return net, parity
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"{where}: net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = module.instances[instance][0]
            nets = self.inputs[module_name][instance]
            name = "/".join(path + (instance,))
            if cell in self.modules:
                port, inner_parity = self.trace(cell, pin, path + (instance,), members, behind ^ parity)
                parity ^= inner_parity
                if port not in nets:
                    raise CheckError(f"{name}/{port} is not connected")
                net = nets[port]
            elif self.is_scan_flop(cell):
                members.append((path + (instance,), pin, behind ^ parity))
                parity ^= self.scan_parity(cell, pin)
                if "SI" not in nets:
                    raise CheckError(f"{name} has no scan input")
                net = nets["SI"]
            else:
                found = self.buffer_parity(cell, pin)
                if found is None:
                    raise CheckError(f"chain broken at {name} ({cell}), which drives {net}")
                parity ^= found[0]
                net = nets[found[1]]
        raise CheckError(f"{where}: the chain through {net} does not end")

    def port_behind(self, module_name, net):
        """The input port that drives a net through buffers, inverters and clock gates, if any."""
        key = (module_name, net)
        if key not in self.behind:
            module = self.modules[module_name]
            found = None
            for _ in range(1000):
                if module.direction.get(net.split("[")[0]) == "input":
                    found = net
                    break
                driver = self.drivers[module_name].get(net)
                if driver is None:
                    break
                if driver[0] == "assign":
                    net = driver[1]
                    continue
                _, instance, pin = driver
                cell = module.instances[instance][0]
                nets = self.inputs[module_name][instance]
                if cell in self.modules:
                    port = self.port_behind(cell, pin)
                    if port is None or port not in nets:
                        break
                    net = nets[port]
                elif self.cells.get(cell, {}).get("icg"):
                    pins = self.cells[cell]["pins"]
                    net = nets[next(p for p in pins if pins[p].get("clock_gate_clock_pin") == "true")]
                elif self.buffer_parity(cell, pin):
                    net = nets[self.buffer_parity(cell, pin)[1]]
                else:
                    break
            self.behind[key] = found
        return self.behind[key]

    def clock_of(self, path):
        """The top's port that clocks the flop at a path of instance names."""
        modules = [self.top]
        for instance in path[:-1]:
            modules.append(self.modules[modules[-1]].instances[instance][0])
        cell = self.modules[modules[-1]].instances[path[-1]][0]
        clocked = self.cells[cell]["ff"]["clocked_on"].strip()
        net = self.inputs[modules[-1]][path[-1]].get(clocked)
        for depth in range(len(path) - 1, -1, -1):
            port = self.port_behind(modules[depth], net) if net else None
            if port is None or depth == 0:
                return port
            net = self.inputs[modules[depth - 1]][path[depth - 1]].get(port)
        return None

    def scan_flop_at(self, path):
        """The cell of the scan flop at a path of instance names, or None."""
        module = self.top
        for depth, instance in enumerate(path):
            found = self.modules[module].instances.get(instance)
            if found is None:
                return None
            if depth == len(path) - 1:
                return found[0] if self.is_scan_flop(found[0]) else None
            if found[0] not in self.modules:
                return None
            module = found[0]
        return None

    def rising(self, cell):
        return re.fullmatch(r"[A-Za-z_]\w*", self.cells[cell]["ff"]["clocked_on"].strip()) is not None

    def flop_count(self, module_name):
        """Scan flops and other flops, instances of submodules included."""
        scan = other = 0
        for cell, _ in self.modules[module_name].instances.values():
            if cell in self.modules:
                inner = self.flop_count(cell)
                scan += inner[0]
                other += inner[1]
            elif self.is_scan_flop(cell):
                scan += 1
            elif self.cells.get(cell, {}).get("ff"):
                other += 1
        return scan, other


def trace_chains(design):
    """Every chain of the top, from scan_in to scan_out, with its flops in shift order."""
    top = design.modules[design.top]
    if "scan_out" not in top.direction or "scan_in" not in top.direction:
        raise CheckError(f"{design.top} has no scan_in and scan_out ports")
    chains = []
    for bit in reversed(bus_bits(top, "scan_out")):
        members = []
        start, parity = design.trace(design.top, bit, (), members)
        expected = bit.replace("scan_out", "scan_in")
        if start != expected:
            raise CheckError(f"{bit} leads back to {start}, not to {expected}")
        flops = [(path, pin, parity ^ behind) for path, pin, behind in reversed(members)]
        for path, _, _ in flops:
            cell = design.scan_flop_at(path)
            if not design.rising(cell):
                raise CheckError(f"{'/'.join(path)} ({cell}) does not shift on a rising edge")
        clocks = {design.clock_of(path) for path, _, _ in flops}
        chains.append({"index": port_index(bit), "scan_in": start, "scan_out": bit, "clocks": clocks,
                       "length": len(flops), "parity": parity, "flops": flops})
    return chains


def port_index(bit):
    found = re.fullmatch(r"[^\[]+\[(\d+)\]", bit)
    return int(found.group(1)) if found else 0


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except OSError as error:
            raise CheckError(f"{command[0]}: {error}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read()[-2000:]
        raise CheckError(f"{command[0]} failed with status {result.returncode} (log {log}):\n{tail}")


def write_from_odb(odb, output, threads, timeout):
    if not os.path.exists(odb):
        raise CheckError(f"{odb} does not exist")
    script = output + ".tcl"
    with open(script, "w") as stream:
        stream.write(f"read_db {odb}\nwrite_verilog {output}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script],
        output + ".log", timeout)


def level_netlist(level, work, threads, timeout, final_only):
    """The netlist of the database that signoff judges, else that of the placed database."""
    with open(f"signoff/{level}.toml", "rb") as stream:
        database = tomllib.load(stream)["files"]["odb"]
    netlist = os.path.splitext(database)[0] + ".v"
    if os.path.exists(netlist):
        return netlist, True
    if final_only:
        raise CheckError(f"{netlist} does not exist")
    placed = os.path.join(os.path.dirname(database), "4_place.odb")
    print(f"note: {netlist} does not exist, so the netlist of {placed} is used")
    output = os.path.join(work, f"{level}_4_place.v")
    write_from_odb(placed, output, threads, timeout)
    return output, False


def level_netlists(level, work, threads, timeout, final_only):
    """The netlists a level is read from, the tile's after the top's, and whether they are final."""
    levels = ["boarfish_rc", "rc_tile"] if level == "boarfish_rc" else ["rc_tile"]
    found = [level_netlist(name, work, threads, timeout, final_only) for name in levels]
    return [path for path, _ in found], all(final for _, final in found)


def load_design(netlists, level, models=None):
    """The design graph of a level. With models, the cell models are written there too."""
    for path in netlists:
        if not os.path.exists(path):
            raise CheckError(f"{path} does not exist")
    modules = read_netlists(netlists)
    if level not in modules:
        raise CheckError(f"no module {level} in the netlists")
    names = cell_models.netlist_cells(netlists, modules)
    if models:
        cells = cell_models.write_models(names, models)
    else:
        cells = cell_models.read_cells([n for n in names if not cell_models.PHYSICAL_ONLY.match(n)])
        missing = [n for n in names if n not in cells and not cell_models.PHYSICAL_ONLY.match(n)]
        if missing:
            raise CheckError(f"{missing[0]} is in no Liberty file")
    return Design(modules, level, cells)


# Chain description
HEADER = """\
# Scan chains of {level}
#
# Every chain shifts on the rising edge of its clock while scan_en and test_mode
# are held at 1. Each chain block gives the chain's pins, clock and length, and
# whether scan_out carries the inverse of scan_in. Its flops follow in shift
# order, the flop next to scan_in first, one line each:
#
#   flop POSITION INSTANCE PIN INVERTED
#
# INSTANCE is the path of instance names down from {level}, with / between
# levels, and PIN is the flop output that feeds the chain. After n shifts, PIN
# of the flop at position p (p <= n) carries the bit driven at scan_in on shift
# n - p + 1, inverted where INVERTED is 1.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(level, chains, netlists):
    lines = HEADER.format(level=level).splitlines()
    inner = next((path for chain in chains for path, _, _ in chain["flops"] if len(path) > 1), None)
    if inner:
        lines += ["#", "# The flops of a submodule instance are listed in full, with the instance",
                  f"# first (for example {'/'.join(inner)})."]
    lines.append("")
    lines.append(f"design {level}")
    for path in netlists:
        lines.append(f"netlist {path} sha256 {sha256(path)}")
    lines.append(f"chains {len(chains)}")
    lines.append(f"flops {sum(chain['length'] for chain in chains)}")
    for chain in sorted(chains, key=lambda c: c["index"]):
        clocks = sorted(c or "none" for c in chain["clocks"]) or ["none"]
        lines += [
            "",
            f"chain {chain['index']}",
            f"scan_in {chain['scan_in']}",
            f"scan_out {chain['scan_out']}",
            f"clock {'/'.join(clocks)}",
            f"length {chain['length']}",
            f"inverts {'yes' if chain['parity'] else 'no'}",
        ]
        width = len(str(chain["length"]))
        for position, (path, pin, inverted) in enumerate(chain["flops"], 1):
            if any("/" in name for name in path):
                raise CheckError(f"{' '.join(path)}: a name holds a /, which separates levels in a path")
            lines.append(f"flop {position:>{width}} {'/'.join(path)} {pin} {inverted}")
        lines.append("end")
    return "\n".join(lines) + "\n"


def read_description(path):
    """Chains of a description file, in file order."""
    description = {"design": None, "netlists": [], "chains": [], "counts": {}}
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            words = line.split("#")[0].split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if chain is None:
                if key == "design" and len(values) == 1:
                    description["design"] = values[0]
                elif key == "netlist" and len(values) == 3 and values[1] == "sha256":
                    description["netlists"].append((values[0], values[2]))
                elif key in ("chains", "flops") and len(values) == 1 and values[0].isdigit():
                    description["counts"][key] = int(values[0])
                elif key == "chain" and len(values) == 1 and values[0].isdigit():
                    chain = {"index": int(values[0]), "line": number, "flops": []}
                else:
                    raise CheckError(f"{where}: cannot read '{line.strip()}'")
            elif key in ("scan_in", "scan_out", "clock") and len(values) == 1 and key not in chain:
                chain[key] = values[0]
            elif key == "length" and len(values) == 1 and values[0].isdigit() and key not in chain:
                chain[key] = int(values[0])
            elif key == "inverts" and values in (["yes"], ["no"]) and "parity" not in chain:
                chain["parity"] = 1 if values[0] == "yes" else 0
            elif key == "flop" and len(values) == 4 and values[0].isdigit() and values[3] in ("0", "1"):
                if int(values[0]) != len(chain["flops"]) + 1:
                    raise CheckError(f"{where}: flop {values[0]} out of order")
                chain["flops"].append((tuple(values[1].split("/")), values[2], int(values[3])))
            elif key == "end" and not values:
                for field in ("scan_in", "scan_out", "clock", "length", "parity"):
                    if field not in chain:
                        raise CheckError(f"{path}:{chain['line']}: chain {chain['index']} has no "
                                         f"{'inverts' if field == 'parity' else field} line")
                description["chains"].append(chain)
                chain = None
            else:
                raise CheckError(f"{where}: cannot read '{line.strip()}'")
    if chain is not None:
        raise CheckError(f"{path}: chain {chain['index']} has no end line")
    if description["design"] is None:
        raise CheckError(f"{path} names no design")
    return description
