#!/usr/bin/env python3
import hashlib
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIES = {"TIEHI": 1, "TIELO": 0}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SI", "SE"}


class EcoError(Exception):
    pass


def function_of(master):
    stem = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", stem)


# pin directions from the abstracts
def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# flat structural netlist
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:-1]
        return [clean_name(part) for part in re.findall(IDENT + r"|\d+'b[01]", inner)]
    return [clean_name(text)]


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head in ("module", "endmodule", "wire"):
                continue
            if head in ("input", "output", "inout"):
                self.declare(head, words[1])
            elif head == "assign":
                left, right = words[1].split("=")
                self.aliases[clean_name(left)] = clean_name(right)
            else:
                self.instance(statement, directions)
        self.index()

    @staticmethod
    def statements(text):
        # escaped names may hold ';' only in theory; the tools never write one
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if statement:
                yield statement

    def declare(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = [clean_name(name) for name in (match.group(3) if match else text).split(",")]
        for name in names:
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise EcoError(f"unparsed statement: {statement[:120]}")
        master, name, body = match.group(1), clean_name(match.group(2)), match.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = split_connection(connection)
            if len(nets) == 1 and pin in directions.get(master, {}):
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        if master not in directions:
            raise EcoError(f"no abstract for {master} ({name})")
        self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            net = self.aliases.get(name, name)
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith(("1'b", "0'b")):
                    continue
                if DIRECTIONS[master].get(pin, DIRECTIONS[master].get(re.sub(r"\[\d+\]$", "", pin))) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


DIRECTIONS = {}


# values of a net over random patterns of the registers, ports and blocks that drive its cone
# Nets pair by function, not by structure, since synthesis and repair each restructure logic.
WIDTH = 1024
MASK = (1 << WIDTH) - 1
FUNCTIONS = {}


def read_functions(paths):
    import gzip
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, flags=re.S):
            function = function_of(cell)
            for pin, expression in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", body, flags=re.S):
                code = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
                FUNCTIONS[function, pin] = compile(code.strip(), f"{cell}.{pin}", "eval")


def pattern(token, salt=""):
    seed = hashlib.sha256((salt + token).encode()).digest()
    words = []
    counter = 0
    while len(words) * 32 < WIDTH:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words)[:WIDTH // 8], "little")


class Signatures:
    def __init__(self, netlist, rename=None, salt=""):
        self.netlist = netlist
        self.rename = rename or (lambda cell: cell)
        self.salt = salt
        self.memo = {}
        self.leaf = lambda token: pattern(token, salt)
        self.full = MASK

    def boundary(self, cell):
        master = self.netlist.cells[cell][0]
        function = function_of(master)
        return bool(SEQUENTIAL.match(function)) or not master.endswith(("_R", "_L", "_SL"))

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending, value = self.step(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def step(self, net):
        if net.startswith("1'b"):
            return [], self.full if net.endswith("1") else 0
        source = self.netlist.driver.get(net)
        if source is None:
            return [], self.leaf(f"U:{net}")
        cell, pin = source
        if cell == "port":
            # functional mode: scan_en is held at 0
            return [], 0 if pin == "scan_en" else self.leaf(f"P:{pin}")
        master, pins = self.netlist.cells[cell]
        function = function_of(master)
        if function in TIES:
            return [], self.full if TIES[function] else 0
        if self.boundary(cell):
            twin = self.rename(cell)
            return [], self.leaf(f"B:{twin}/{pin}" if twin else f"N:{cell}/{pin}")
        inputs = {p: n for p, n in pins.items() if DIRECTIONS[master].get(p) != "OUTPUT"}
        pending = [n for n in inputs.values() if n not in self.memo and not n.startswith("1'b")]
        if pending:
            return pending, None
        code = FUNCTIONS.get((function, pin))
        if code is None:
            raise EcoError(f"no function for {master} pin {pin}")
        values = {p: (self.memo[n] if not n.startswith("1'b") else (self.full if n.endswith("1") else 0))
                  for p, n in inputs.items()}
        return [], eval(code, {}, {"v": values}) & self.full


# exact comparison of two nets over the registers, ports and blocks of their cones
EXACT_INPUTS = 16


def support(signatures, net):
    tokens = {}
    seen = set()
    pending = [net]
    netlist = signatures.netlist
    while pending:
        current = pending.pop()
        if current in seen or current.startswith("1'b"):
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None:
            tokens[current] = f"U:{current}"
            continue
        cell, pin = source
        if cell == "port":
            tokens[current] = f"P:{pin}"
            continue
        master, pins = netlist.cells[cell]
        if function_of(master) in TIES:
            continue
        if signatures.boundary(cell):
            twin = signatures.rename(cell)
            tokens[current] = f"B:{twin}/{pin}" if twin else f"N:{cell}/{pin}"
            continue
        pending.extend(n for p, n in pins.items() if DIRECTIONS[master].get(p) != "OUTPUT")
    return tokens


def truth_table(signatures, net, order):
    size = 1 << len(order)
    full = (1 << size) - 1
    masks = {}
    for index, token in enumerate(order):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        value = 0
        for start in range(0, size, 2 * block):
            value |= unit << start
        masks[token] = value
    exact = Signatures(signatures.netlist, signatures.rename)
    exact.leaf = lambda token: masks[token]
    exact.full = full
    return exact.of(net)


def exactly_equal(first, first_net, second, second_net):
    first_support = support(first, first_net)
    second_support = support(second, second_net)
    tokens = sorted(set(first_support.values()))
    if tokens != sorted(set(second_support.values())) or len(tokens) > EXACT_INPUTS:
        return False
    return truth_table(first, first_net, tokens) == truth_table(second, second_net, tokens)


def clock_sinks(netlist, cell):
    # registers and blocks behind a clock gate, through the tree's buffers
    master, pins = netlist.cells[cell]
    start = pins.get("GCLK")
    sinks = set()
    nets = [start] if start else []
    while nets:
        net = nets.pop()
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                continue
            function = function_of(netlist.cells[load][0])
            if function in BUFFERS or function.startswith("CKINV") or function == "INV":
                nets.extend(n for p, n in netlist.cells[load][1].items()
                            if DIRECTIONS[netlist.cells[load][0]].get(p) == "OUTPUT")
            elif not function.startswith("ICG"):
                sinks.add(load)
    return frozenset(sinks)


def read_def_locations(path):
    locations = {}
    units = 1000
    in_components = False
    pending = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components:
            if words[0] == "-":
                pending = words[1].replace("\\", "")
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pending:
                locations[pending] = (int(match.group(2)) / units, int(match.group(3)) / units)
                pending = None
    return locations


def main():
    new_path, db_path, def_path, plan_path = sys.argv[1:5]
    lefs = [path for path in sys.argv[5:] if path.endswith(".lef")]
    libs = [path for path in sys.argv[5:] if not path.endswith(".lef")]
    DIRECTIONS.update(read_lef_directions(lefs))
    read_functions(libs)
    new = Netlist(new_path, DIRECTIONS)
    db = Netlist(db_path, DIRECTIONS)
    locations = read_def_locations(def_path)

    def is_register(netlist, cell):
        return SEQUENTIAL.match(function_of(netlist.cells[cell][0])) is not None

    def is_gate(netlist, cell):
        return function_of(netlist.cells[cell][0]).startswith("ICG")

    # clock gates pair by the registers that they clock
    db_gates = {clock_sinks(db, cell): cell for cell in db.cells if is_gate(db, cell)}
    gate_pairs = {}
    for cell in new.cells:
        if not is_gate(new, cell):
            continue
        sinks = clock_sinks(new, cell)
        # inferred gates are numbered afresh by each synthesis run, so only an instantiated
        # gate pairs by name
        named = not cell.startswith("clockgate$") and cell in db.cells and is_gate(db, cell)
        match = cell if named else db_gates.get(sinks)
        if match is None:
            overlap = max(db_gates, key=lambda known: len(known & sinks), default=frozenset())
            if overlap and len(overlap & sinks) * 2 > len(sinks):
                match = db_gates[overlap]
        gate_pairs[cell] = match

    def db_name(cell):
        if is_gate(new, cell):
            return gate_pairs.get(cell)
        return cell if cell in db.cells else None

    new_signatures = Signatures(new, db_name)
    db_signatures = Signatures(db)
    translated = new_signatures.of
    # a net is taken from the layout only where a second, independent set of patterns agrees
    new_check = Signatures(new, db_name, salt="check")
    db_check = Signatures(db, salt="check")

    # every function of the routed netlist, with a net that carries it; constants and
    # functions that the patterns hardly tell apart are never taken from the layout
    db_nets = {}
    for net in list(db.driver):
        signature = db_signatures.of(net)
        ones = bin(signature).count("1")
        if ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64:
            continue
        db_nets.setdefault(signature, []).append(net)

    # the enable of a register's clock: the clock gates on its path, ANDed
    def enable(netlist, signatures, cell):
        net = netlist.cells[cell][1].get("CLK")
        value = MASK
        gates = []
        while net:
            source = netlist.driver.get(net)
            if source is None or source[0] == "port":
                break
            master, pins = netlist.cells[source[0]]
            function = function_of(master)
            if function.startswith("ICG"):
                value &= signatures.of(pins["ENA"])
                gates.append(source[0])
                net = pins.get("CLK")
            elif function in BUFFERS or function in ("INV", "CKINVDC"):
                net = pins.get("A")
            else:
                raise EcoError(f"clock of {cell} passes {source[0]} ({master})")
        return value, gates

    # endpoints: register, gate, block and macro inputs and the output ports
    # A register is compared by its next state, so that an enable that one synthesis
    # run puts into a clock gate and another into the data path pairs up.
    def plain_register(netlist, cell):
        return is_register(netlist, cell) and not is_gate(netlist, cell) and "QN" in netlist.cells[cell][1]

    changed = []
    new_cells = []
    for cell, (master, pins) in sorted(new.cells.items()):
        if not new_signatures.boundary(cell) or function_of(master) in TIES:
            continue
        twin = db_name(cell)
        if twin is None and not is_gate(new, cell):
            new_cells.append(cell)
        if plain_register(new, cell):
            new_enable, new_gates = enable(new, new_signatures, cell)
            state = pattern(f"B:{twin}/QN" if twin else f"N:{cell}/QN")
            want = (new_enable & ~translated(pins["D"]) | ~new_enable & state) & MASK
            if twin is not None:
                db_enable, _ = enable(db, db_signatures, twin)
                have = (db_enable & ~db_signatures.of(db.cells[twin][1]["D"]) | ~db_enable & state) & MASK
                if have == want:
                    continue
            else:
                db_enable = None
            changed.append((cell, "D", pins["D"], want, twin, (new_enable, new_gates, db_enable)))
            continue
        for pin, net in sorted(pins.items()):
            direction = DIRECTIONS[master].get(pin, DIRECTIONS[master].get(re.sub(r"\[\d+\]$", "", pin)))
            if direction == "OUTPUT" or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            if is_gate(new, cell) and (pin != "ENA" or all(plain_register(new, sink) for sink in clock_sinks(new, cell))):
                continue
            want = translated(net)
            if twin is None:
                changed.append((cell, pin, net, want, None, None))
                continue
            have_net = db.cells[twin][1].get(pin)
            have = db_signatures.of(have_net) if have_net else None
            if have != want:
                changed.append((cell, pin, net, want, twin, None))
    for port, direction in sorted(new.ports.items()):
        # the scan outputs are driven by the chains that layout stitched
        if direction != "output" or port.startswith("scan_out"):
            continue
        net = new.aliases.get(port, port)
        want = translated(net)
        db_net = db.aliases.get(port, port)
        if db_signatures.of(db_net) != want:
            changed.append(("port", port, net, want, "port", None))
    gates_new = [cell for cell in new.cells if is_gate(new, cell) and gate_pairs.get(cell) is None]
    if gates_new:
        detail = ", ".join(f"{cell} ({' '.join(sorted(clock_sinks(new, cell))[:4])})" for cell in sorted(gates_new))
        raise EcoError(f"clock gates without a twin in the layout: {detail}")

    # build each changed cone from nets that the layout already carries
    created = {}
    order = []
    net_of = {}

    def build(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_of:
                stack.pop()
                continue
            want = translated(current)
            match = next((known for known in db_nets.get(want, [])
                          if new_check.of(current) == db_check.of(known)
                          and exactly_equal(new_signatures, current, db_signatures, known)), None)
            if match:
                net_of[current] = ("db", match)
                stack.pop()
                continue
            if want in db_nets:
                print(f"eco cones: {current} matches {' '.join(db_nets[want][:3])} on random patterns but not exactly; copied")
            source = new.driver.get(current)
            if source is None or source[0] == "port":
                raise EcoError(f"net {current} ({want}) has no counterpart in the layout")
            cell, pin = source
            master, pins = new.cells[cell]
            if new_signatures.boundary(cell):
                if db_name(cell) is not None:
                    raise EcoError(f"register output {cell}/{pin} not found in the layout")
                net_of[current] = ("new", f"eco_net_{len(net_of)}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if DIRECTIONS[master].get(p) != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in net_of and not n.startswith("1'b")]
            if pending:
                stack.extend(pending)
                continue
            if function_of(master) in BUFFERS:
                only = next(iter(inputs.values()))
                net_of[current] = net_of[only]
                stack.pop()
                continue
            name = f"eco_{len(created)}"
            outputs = {p: n for p, n in pins.items() if DIRECTIONS[master].get(p) == "OUTPUT"}
            created[cell] = (name, master, {p: net_of[n] for p, n in inputs.items()}, {})
            order.append(cell)
            for p, n in outputs.items():
                net_of[n] = ("new", f"eco_net_{len(net_of)}")
                created[cell][3][p] = net_of[n]
            stack.pop()
        return net_of[net]

    if os.environ.get("ECO_LIST_ENDPOINTS"):
        for cell, pin, net, want, twin, gating in changed:
            print(f"eco cones: changed {cell}/{pin} twin {twin}")
    # a register whose enable the layout's clock gate does not give gets it in its data path:
    # D = E & D' | ~E & Q, which needs the layout's gate to open whenever E does
    def gate_cell(master, inputs):
        name = f"eco_{len(created)}"
        output = ("new", f"eco_net_{len(net_of) + len(created)}_{name}")
        created[name] = (name, master, inputs, {"Y": output})
        order.append(name)
        return output

    peers_of = {}
    rewires = []
    for cell, pin, net, want, twin, gating in changed:
        target = build(net)
        if gating:
            new_enable, new_gates, db_enable = gating
            if twin is None:
                clock_net = new.cells[cell][1].get("CLK")
                peers = [load for load, load_pin in new.loads.get(clock_net, []) if load_pin == "CLK"
                         and db_name(load) and plain_register(new, load)
                         and enable(db, db_signatures, db_name(load))[0] == new_enable]
                if not peers:
                    raise EcoError(f"no register in the layout shares the clock and enable of {cell}")
                peers_of[cell] = peers
            elif db_enable != new_enable:
                if new_enable & ~db_enable or len(new_gates) != 1:
                    raise EcoError(f"the layout's clock gate of {twin} does not open where the new enable does")
                gate_enable = build(new.cells[new_gates[0]][1]["ENA"])
                state = ("db", db.cells[twin][1]["QN"])
                hold = gate_cell("NOR2x1_ASAP7_75t_R", {"A": gate_enable, "B": state})
                target = gate_cell("AO21x1_ASAP7_75t_R", {"A1": gate_enable, "A2": target, "B": hold})
        rewires.append((cell, pin, twin, target))
    print(f"eco cones: {len(rewires)} changed endpoints, {len(new_cells)} new registers, {len(created)} gates to add",
          flush=True)
    if len(created) > int(os.environ.get("ECO_GATE_LIMIT", "2000")):
        by_module = defaultdict(int)
        for cell, pin, net, want, twin, gating in changed:
            by_module["clock gates" if cell.startswith("clockgate") else cell.split(".")[0]] += 1
        top = ", ".join(f"{name} {count}" for name, count in sorted(by_module.items(), key=lambda item: -item[1])[:8])
        raise EcoError(f"{len(created)} gates to add, over the limit; changed endpoints by unit: {top}")

    # new registers take their twin's scan flop, and their outputs
    new_registers = {}
    for cell in new_cells:
        master, pins = new.cells[cell]
        twin_master = re.sub(r"^DFFHQNx([123])_", r"SDFHx\1_", master)
        if twin_master == master:
            raise EcoError(f"new register {cell} ({master}) has no scan twin")
        outputs = {}
        for pin, net in pins.items():
            if DIRECTIONS[master].get(pin) == "OUTPUT":
                if net not in net_of:
                    net_of[net] = ("new", f"eco_net_{len(net_of)}")
                outputs[pin] = net_of[net]
        clock_net = pins.get("CLK")
        new_registers[cell] = (twin_master, outputs, clock_net)

    # old cones that nothing reads any more
    rewired_pins = {(twin if twin != "port" else "port", pin) for cell, pin, twin, _ in rewires if twin}
    removed = set()
    frontier = []
    for cell, pin, twin, _ in rewires:
        if twin == "port":
            frontier.append(db.aliases.get(pin, pin))
        elif twin:
            frontier.append(db.cells[twin][1].get(pin))
    reused = {value for kind, value in net_of.values() if kind == "db"}
    while frontier:
        net = frontier.pop()
        if not net or net in reused:
            continue
        source = db.driver.get(net)
        if not source or source[0] == "port":
            continue
        cell = source[0]
        if cell in removed or SEQUENTIAL.match(function_of(db.cells[cell][0])) or not db.cells[cell][0].endswith(("_R", "_L", "_SL")):
            continue
        master, pins = db.cells[cell]
        if function_of(master) in TIES:
            continue
        live = False
        for p, n in pins.items():
            if DIRECTIONS[master].get(p) != "OUTPUT":
                continue
            if n in reused:
                live = True
            for load in db.loads.get(n, []):
                if load[0] == "port" or (load[0] not in removed and load not in rewired_pins):
                    live = True
        if live:
            continue
        removed.add(cell)
        frontier.extend(n for p, n in pins.items() if DIRECTIONS[master].get(p) != "OUTPUT")

    # places: the mean of what each new cell connects to
    position = {}

    def place_of(kind, value):
        if kind == "db":
            source = db.driver.get(value)
            if source and source[0] != "port" and source[0] in locations:
                return locations[source[0]]
        return None

    for cell in new_registers:
        twin_loads = [locations[t] for c, p, t, _ in rewires if c == cell and t and t in locations]
        points = [place_of(*net_of[n]) for p, n in new.cells[cell][1].items() if n in net_of]
        points = [p for p in points if p] + twin_loads
        for load, _ in new.loads.get(new.cells[cell][1].get("QN", ""), []):
            if db_name(load) in locations:
                points.append(locations[db_name(load)])
        if not points:
            raise EcoError(f"no place for new register {cell}")
        position[cell] = tuple(sum(axis) / len(points) for axis in zip(*points))
    driver_of = {}
    for cell in order:
        for value in created[cell][3].values():
            driver_of[value] = cell
    for cell, (twin_master, outputs, clock_net) in new_registers.items():
        for value in outputs.values():
            driver_of[value] = cell
    loads_of = defaultdict(list)
    for cell in order:
        for value in created[cell][2].values():
            loads_of[value].append(cell)
    for cell, pin, twin, target in rewires:
        loads_of[target].append(twin if twin is not None else cell)
    for _ in range(20):
        for cell in order:
            name, master, inputs, outputs = created[cell]
            points = []
            for value in inputs.values():
                point = place_of(*value) or position.get(driver_of.get(value))
                if point:
                    points.append(point)
            for value in outputs.values():
                for load in loads_of.get(value, []):
                    point = locations.get(load) if load not in created else None
                    point = point or position.get(load)
                    if point:
                        points.append(point)
            if points:
                position[cell] = tuple(sum(axis) / len(points) for axis in zip(*points))
    for cell in order:
        if cell not in position:
            raise EcoError(f"no place for new cell {cell}")

    # clock of each new register: the leaf of the nearest register that shares its clock
    clock_of = {}
    for cell, (twin_master, outputs, clock_net) in new_registers.items():
        peers = [peer for peer in peers_of.get(cell, []) if peer in locations]
        if not peers:
            raise EcoError(f"no register shares the clock of {cell}")
        x, y = position[cell]
        peer = min(peers, key=lambda c: math.dist(locations[c], (x, y)))
        clock_of[cell] = (peer, db.cells[peer][1]["CLK"])

    # scan chains of the top, traced through the routed netlist
    chains = []
    for port in sorted((p for p in db.ports if p.startswith("scan_in[")), key=lambda p: int(p[8:-1])):
        chain = []
        net = db.aliases.get(port, port)
        while True:
            nets = [net]
            flop = None
            while nets and flop is None:
                current = nets.pop()
                for load, pin in db.loads.get(current, []):
                    if load == "port":
                        continue
                    function = function_of(db.cells[load][0])
                    if pin == "SI":
                        flop = load
                        break
                    if function in BUFFERS:
                        nets.extend(n for p, n in db.cells[load][1].items()
                                    if DIRECTIONS[db.cells[load][0]].get(p) == "OUTPUT")
                    elif load.startswith("u_slice") and pin.startswith("scan_in"):
                        flop = None
            if flop is None:
                break
            chain.append(flop)
            net = db.cells[flop][1]["QN"]
        chains.append((port, chain))
    top_chains = [(port, chain) for port, chain in chains if chain and not chain[0].startswith("u_slice")]
    member = {flop: index for index, (_, chain) in enumerate(top_chains) for flop in chain}
    limit = 2500
    added = defaultdict(int)
    # each new register goes in after the nearest chained flop that has a flop after it;
    # registers that pick the same flop follow each other
    after = defaultdict(list)
    stitches = []
    for cell in sorted(new_registers):
        x, y = position[cell]
        candidates = sorted((flop for flop in member if flop in locations and top_chains[member[flop]][1][-1] != flop),
                            key=lambda f: math.dist(locations[f], (x, y)))
        for flop in candidates:
            index = member[flop]
            if len(top_chains[index][1]) + added[index] + 1 <= limit:
                break
        else:
            raise EcoError(f"no top chain has room for {cell}")
        added[index] += 1
        after[flop].append(cell)
        stitches.append((cell, flop, index))
    links = []
    for flop, cells in sorted(after.items()):
        chain = top_chains[member[flop]][1]
        successor = chain[chain.index(flop) + 1]
        source = ("db", db.cells[flop][1]["QN"])
        for cell in cells:
            links.append((cell, source))
            source = new_registers[cell][1]["QN"]
        links.append((successor, source))
        # hold buffers between the flop and its successor lose their only load
        net = db.cells[successor][1]["SI"]
        while net != db.cells[flop][1]["QN"]:
            buffer = db.driver[net][0]
            if len(db.loads[net]) != 1 or function_of(db.cells[buffer][0]) not in BUFFERS:
                break
            removed.add(buffer)
            net = db.cells[buffer][1]["A"]

    # the plan, as Tcl lists
    lines = []
    lines.append("# generated by scripts/eco_cones.py from the changed engine's netlist and the released layout")
    lines.append(f"set eco_endpoints {{{' '.join('{' + c + ' ' + p + '}' for c, p, t, _ in rewires)}}}")
    lines.append("set eco_new_registers {")
    for cell, (twin_master, outputs, clock_net) in sorted(new_registers.items()):
        x, y = position[cell]
        pins = " ".join(f"{p} {v}" for p, (k, v) in outputs.items())
        lines.append(f"  {{{{{cell}}} {twin_master} {x:.3f} {y:.3f} {{{pins}}} {{{clock_of[cell][0]}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in order:
        name, master, inputs, outputs = created[cell]
        x, y = position[cell]
        pins = " ".join(f"{p} {{{k} {v}}}" for p, (k, v) in {**inputs, **outputs}.items())
        lines.append(f"  {{{name} {master} {x:.3f} {y:.3f} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_register_inputs {")
    for cell in sorted(new_registers):
        for p, n in sorted(new.cells[cell][1].items()):
            if p in CLOCK_PINS or DIRECTIONS[new.cells[cell][0]].get(p) == "OUTPUT":
                continue
            kind, value = net_of[n] if n in net_of else build(n)
            lines.append(f"  {{{{{cell}}} {p} {{{kind} {value}}}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for cell, pin, twin, (kind, value) in rewires:
        if twin is None:
            continue
        lines.append(f"  {{{{{twin}}} {{{pin}}} {{{kind} {value}}}}}")
    lines.append("}")
    lines.append(f"set eco_removed {{{' '.join('{' + c + '}' for c in sorted(removed))}}}")
    lines.append("set eco_scan_links {")
    for cell, (kind, value) in links:
        lines.append(f"  {{{{{cell}}} {{{kind} {value}}}}}")
    lines.append("}")
    Path(plan_path).write_text("\n".join(lines) + "\n")

    print(f"eco cones: {len(rewires)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(created)} new gates, {sum(1 for k, v in net_of.values() if k == 'db')} nets reused, "
          f"{len(removed)} cells left without loads")
    for cell, pin, twin, _ in rewires:
        print(f"eco cones: endpoint {cell}/{pin}" + (" (new)" if twin is None else ""))
    for cell, flop, index in stitches:
        chain = top_chains[index]
        print(f"eco cones: {cell} stitched after {flop} in the chain from {chain[0]}, "
              f"{len(chain[1]) + added[index]} flops")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"FAIL eco cones: {error}")
        sys.exit(1)
