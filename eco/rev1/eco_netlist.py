#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py  netlist difference of a functional ECO
# ============================================================================
import argparse
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "L_HI", "L_LO", "GCLK"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block(text, match.end())
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]', body))
        cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def block(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index]


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
def read_netlist(path, library):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\\$.\[\]]+)\s*;", body, re.M):
        direction, name = match.group(1), match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in value[1:-1].split(",")]
                for index, net in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net
            elif value:
                pins[pin.group(1)] = value.lstrip("\\")
        instances[name] = (cell, pins)
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        info = library.get(cell)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = info["pins"].get(base, (None, None))[0] if info else None
            if direction is None:
                direction = "output" if base in OUTPUT_PINS or "DOUT" in base else "input"
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return {"ports": ports, "instances": instances, "drivers": drivers, "loads": loads}


def register_key(name):
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
class Simulation:
    def __init__(self, netlist, library, width, seed):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.ones = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.functions = {}

    def source(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def evaluate(self, expression, inputs):
        text = expression.strip()
        if text == "1":
            return self.ones
        if text == "0":
            return 0
        code = self.functions.get(text)
        if code is None:
            python = text.replace("!", "~").replace("*", "&").replace("+", "|")
            python = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"v['\1']", python)
            code = self.functions[text] = compile(python, text, "eval")
        return eval(code, {}, {"v": inputs}) & self.ones

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist["drivers"].get(current)
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.ones
                stack.pop()
                continue
            if driver is None:
                self.values[current] = self.source("net:" + current)
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.netlist["instances"][name]
            info = self.library.get(cell)
            if info is None or info["sequential"] or info["pins"].get(pin, (0, None))[1] is None:
                # registers, latches, clock gates and macros start a cone
                self.values[current] = self.source("reg:" + register_key(name) + ":" + pin)
                stack.pop()
                continue
            expression = info["pins"][pin][1]
            inputs = [p for p in re.findall(r"\b([A-Z][A-Z0-9_]*)\b", expression)]
            missing = [pins[p] for p in inputs if pins.get(p) is not None and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[pins[p]] if pins.get(p) is not None else 0 for p in inputs}
            self.values[current] = self.evaluate(expression, scope)
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------
def compare_points(netlist, library):
    # data inputs of registers, clock gates and macros, and output ports
    points = {}
    for name, (cell, pins) in netlist["instances"].items():
        info = library.get(cell)
        if info is not None and not info["sequential"]:
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in ("CLK", "RESET_B", "SCD", "SCE", "SET_B", "A_CLK", "B_CLK") or base in OUTPUT_PINS or "DOUT" in base:
                continue
            if info is not None and info["pins"].get(base, ("input", None))[0] != "input":
                continue
            points[("pin", register_key(name), pin)] = net
    for port, direction in netlist["ports"].items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port, "")] = port
    return points


# ----------------------------------------------------------------------------
# Cell places from the DEF
# ----------------------------------------------------------------------------
def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")


class Patch:
    def __init__(self, old, new, library, old_sim, new_sim, places, prefix, rare):
        self.old = old
        self.new = new
        self.library = library
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.places = places
        self.prefix = prefix
        self.rare = rare
        self.ones = old_sim.ones
        self.cells = []
        self.nets = []
        self.connections = []
        self.memo = {}
        self.matches = 0
        self.index = {}
        self.new_registers = set()
        self.depends = {}

    def build_index(self):
        for net in list(self.old_sim.values):
            if net in self.old["drivers"] or net in self.old["ports"]:
                value = self.old_sim.values[net]
                self.index.setdefault(value, []).append(net)

    def depends_on_new(self, net):
        # whether the new cone of a net reaches a register that the old netlist lacks
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in self.depends:
                continue
            driver = self.new["drivers"].get(current)
            if driver is None:
                self.depends[current] = False
                continue
            name, pin = driver
            cell, pins = self.new["instances"][name]
            info = self.library.get(cell)
            if info is None or info["sequential"]:
                self.depends[current] = register_key(name) in self.new_registers
                continue
            inputs = [n for p, n in pins.items() if p != pin]
            pending = [n for n in inputs if n not in self.depends]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            self.depends[current] = any(self.depends[n] for n in inputs)
        return self.depends[net]

    def nearest(self, nets, target):
        def distance(net):
            driver = self.old["drivers"].get(net)
            if driver is None or target is None:
                return 0
            place = self.places.get(driver[0])
            if place is None:
                return 0
            penalty = 10 ** 7 if BUFFERS.match(self.old["instances"][driver[0]][0] or "") and "dlygate" in self.old["instances"][driver[0]][0] else 0
            return abs(place[0] - target[0]) + abs(place[1] - target[1]) + penalty
        return min(sorted(nets), key=distance)

    def common(self, value):
        ones = bin(value).count("1")
        return self.rare <= ones <= self.old_sim.width - self.rare

    def copy(self, net, target):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            result = self.tie(net.endswith("1"))
            self.memo[net] = result
            return result
        driver = self.new["drivers"].get(net)
        if driver is not None:
            name, pin = driver
            cell = self.new["instances"][name][0]
            info = self.library.get(cell)
            if (info is None or info["sequential"]) and register_key(name) in self.new_registers:
                self.memo[net] = net
                return net
        if not self.depends_on_new(net):
            value = self.new_sim.value(net)
            if value in self.index and self.common(value):
                self.matches += 1
                result = self.nearest(self.index[value], target)
                self.memo[net] = result
                return result
            inverse = value ^ self.ones
            if inverse in self.index and self.common(value):
                self.matches += 1
                source = self.nearest(self.index[inverse], target)
                result = self.add_cell("sg13g2_inv_1", {"A": source}, "Y")
                self.memo[net] = result
                return result
            if value == 0 or value == self.ones:
                result = self.tie(value == self.ones)
                self.memo[net] = result
                return result
        if driver is None:
            if net in self.old["ports"]:
                self.memo[net] = net
                return net
            raise SystemExit(f"eco_netlist: net {net} has no driver in the new netlist and no match in the old")
        name, pin = driver
        cell, pins = self.new["instances"][name]
        info = self.library.get(cell)
        if info is None or info["sequential"]:
            raise SystemExit(f"eco_netlist: register or macro output {net} of {name} has no match in the old netlist")
        inputs = {}
        for input_pin, input_net in sorted(pins.items()):
            if input_pin == pin:
                continue
            inputs[input_pin] = self.copy(input_net, target)
        result = self.add_cell(cell, inputs, pin)
        self.memo[net] = result
        return result

    def add_cell(self, cell, inputs, output_pin):
        number = len(self.cells)
        name = f"{self.prefix}_cell_{number}"
        net = f"{self.prefix}_net_{number}"
        self.cells.append((name, cell))
        self.nets.append(net)
        for pin, source in inputs.items():
            self.connections.append((name, pin, source))
        self.connections.append((name, output_pin, net))
        return net

    def tie(self, high):
        key = "tie_high" if high else "tie_low"
        if key not in self.memo:
            if high:
                self.memo[key] = self.add_cell("sg13g2_tiehi", {}, "L_HI")
            else:
                self.memo[key] = self.add_cell("sg13g2_tielo", {}, "L_LO")
        return self.memo[key]


# ----------------------------------------------------------------------------
# Window entries
# ----------------------------------------------------------------------------
# The entry's zero bits take the kernel mask at allocation and gather the
# bases' zero bits after it, and its freeze flag takes the mask's AND. Both
# are written on the release's own next-state nets: the load select of the
# entry, its data input and its register output.
WINDOW = "u_kernel.u_window.g_pair[{pair}].{field}[{bit}]"
ENTRY_FIELDS = (("pair_line", 3), ("pair_index", 9), ("pair_step", 4), ("pair_freeze", 1))


def old_register(old, key):
    # the first instance of the key with a Q pin, indexed once per netlist
    if "registers" not in old:
        old["registers"] = {}
        for name, (cell, pins) in old["instances"].items():
            if "Q" in pins:
                old["registers"].setdefault(register_key(name), name)
    return old["registers"].get(key)


def polarity(patch, value, target):
    if not patch.common(value):
        return None
    if value in patch.index:
        return patch.nearest(patch.index[value], target), False
    if value ^ patch.ones in patch.index:
        return patch.nearest(patch.index[value ^ patch.ones], target), True
    return None


def window_rules(patch, old, changed, old_points, masks, places):
    sim = patch.old_sim
    mask = [masks.get(f"u_kernel.u_sequencer.pass_kernel_freeze[{bit}]") for bit in range(3)]
    if None in mask:
        return []
    changed_keys = {key[1] for key in changed}
    all_frozen = None
    result = []
    selects = {}
    for pair in range(8):
        for member in range(2):
            zero_keys = [WINDOW.format(pair=pair, field="pair_zero", bit=member * 3 + kernel) for kernel in range(3)]
            freeze_key = WINDOW.format(pair=pair, field="pair_freeze", bit=member)
            if not all(key in changed_keys for key in zero_keys + [freeze_key]):
                continue
            # the load select: where the entry's stored fields take new data
            select = 0
            for field, width in ENTRY_FIELDS:
                for bit in range(width):
                    name = old_register(old, WINDOW.format(pair=pair, field=field, bit=member * width + bit))
                    pins = old["instances"][name][1]
                    select |= sim.value(pins["D"]) ^ sim.value(pins["Q"])
            selects[2 * pair + member] = select
    allocate = 0
    for select in selects.values():
        allocate |= select
    tail = [sim.value(old["instances"][old_register(old, f"u_kernel.u_window.tail[{bit}]")][1]["Q"]) for bit in range(4)]
    for pair in range(8):
        for member in range(2):
            slot = 2 * pair + member
            zero_keys = [WINDOW.format(pair=pair, field="pair_zero", bit=member * 3 + kernel) for kernel in range(3)]
            freeze_key = WINDOW.format(pair=pair, field="pair_freeze", bit=member)
            if slot not in selects:
                continue
            target = places.get(old_register(old, freeze_key))
            decode = patch.ones
            for bit in range(4):
                decode &= tail[bit] if (slot >> bit) & 1 else tail[bit] ^ patch.ones
            if (selects[slot] != allocate & decode):
                print(f"eco_netlist: the load select of window slot {slot} is not allocate and the tail decode")
                continue
            load = None
            for name, value in (("select", selects[slot]),):
                found = polarity(patch, value, target)
                if found:
                    net, inverted = found
                    load = patch.add_cell("sg13g2_inv_1", {"A": net}, "Y") if inverted else net
            if load is None:
                found_allocate = polarity(patch, allocate, target)
                found_decode = polarity(patch, decode, target)
                if not found_allocate or not found_decode:
                    print(f"eco_netlist: no load select found for window slot {slot}, left to the cone copy")
                    continue
                (allocate_net, allocate_inverted), (decode_net, decode_inverted) = found_allocate, found_decode
                if not allocate_inverted and not decode_inverted:
                    load = patch.add_cell("sg13g2_and2_1", {"A": allocate_net, "B": decode_net}, "X")
                elif allocate_inverted and decode_inverted:
                    load = patch.add_cell("sg13g2_nor2_1", {"A": allocate_net, "B": decode_net}, "Y")
                elif decode_inverted:
                    load = patch.add_cell("sg13g2_nor2b_1", {"A": decode_net, "B_N": allocate_net}, "Y")
                else:
                    load = patch.add_cell("sg13g2_nor2b_1", {"A": allocate_net, "B_N": decode_net}, "Y")
            if all_frozen is None:
                all_frozen = patch.add_cell("sg13g2_and3_1", {"A": mask[0], "B": mask[1], "C": mask[2]}, "X")
            name = old_register(old, freeze_key)
            pins = old["instances"][name][1]
            result.append((name, "D", patch.add_cell("sg13g2_a21o_1", {"A1": load, "A2": all_frozen, "B1": pins["D"]}, "X")))
            for kernel, key in enumerate(zero_keys):
                name = old_register(old, key)
                pins = old["instances"][name][1]
                gathered = patch.add_cell("sg13g2_or2_1", {"A": pins["D"], "B": pins["Q"]}, "X")
                result.append((name, "D", patch.add_cell("sg13g2_mux2_1", {"S": load, "A0": gathered, "A1": mask[kernel]}, "X")))
    return result


# ----------------------------------------------------------------------------
# Register read-back
# ----------------------------------------------------------------------------
# A register read of 0x004 returns the kernel mask, and of 0x003 the design
# revision in bit 12. The release read zero there, so each changed bit of
# the read-back register ORs its term into the release's next state.
READ_TAKEN = [f"u_kernel.u_sequencer.register_early[{bit}]" for bit in range(16)] + \
             [f"u_kernel.u_sequencer.readback_index[{bit}]" for bit in range(9)]
ADDRESS = [f"u_kernel.u_ports.tx_index[{bit}]" for bit in range(9)]
READ_TERMS = {0: (4, 0), 1: (4, 1), 2: (4, 2), 12: (3, None)}


def decode(patch, old, address):
    sim = patch.old_sim
    value = patch.ones
    for bit, key in enumerate(ADDRESS):
        q = sim.value(old["instances"][old_register(old, key)][1]["Q"])
        value &= q if (address >> bit) & 1 else q ^ patch.ones
    return value


def decoded_net(patch, old, address, target):
    found = polarity(patch, decode(patch, old, address), target)
    if found:
        net, inverted = found
        return patch.add_cell("sg13g2_inv_1", {"A": net}, "Y") if inverted else net
    # nine bits: two NOR4 of the zero bits, the one bit, and an AND3
    q = [old["instances"][old_register(old, key)][1]["Q"] for key in ADDRESS]
    zeros = [q[bit] for bit in range(9) if not (address >> bit) & 1]
    ones = [q[bit] for bit in range(9) if (address >> bit) & 1]
    if len(ones) != 1 or len(zeros) != 8:
        return None
    low = patch.add_cell("sg13g2_nor4_1", dict(zip("ABCD", zeros[:4])), "Y")
    high = patch.add_cell("sg13g2_nor4_1", dict(zip("ABCD", zeros[4:])), "Y")
    return patch.add_cell("sg13g2_and3_1", {"A": low, "B": high, "C": ones[0]}, "X")


def readback_rules(patch, old, changed, masks, places):
    sim = patch.old_sim
    keys = {key[1] for key in changed if key[1].startswith("u_kernel.u_sequencer.register_early[")}
    wanted = {f"u_kernel.u_sequencer.register_early[{bit}]" for bit in READ_TERMS}
    if keys != wanted:
        print(f"eco_netlist: read-back register changed in {sorted(keys)}, left to the cone copy")
        return []
    taken = 0
    for key in READ_TAKEN:
        pins = old["instances"][old_register(old, key)][1]
        taken |= sim.value(pins["D"]) ^ sim.value(pins["Q"])
    target = places.get(old_register(old, "u_kernel.u_sequencer.register_early[0]"))
    found = polarity(patch, taken, target)
    if not found:
        print("eco_netlist: no read-take net found, read-back left to the cone copy")
        return []
    taken_net, inverted = found
    if inverted:
        taken_net = patch.add_cell("sg13g2_inv_1", {"A": taken_net}, "Y")
    result = []
    selects = {}
    for bit, (address, mask_bit) in sorted(READ_TERMS.items()):
        if address not in selects:
            address_net = decoded_net(patch, old, address, target)
            if address_net is None:
                return []
            selects[address] = patch.add_cell("sg13g2_and2_1", {"A": taken_net, "B": address_net}, "X")
        name = old_register(old, f"u_kernel.u_sequencer.register_early[{bit}]")
        pins = old["instances"][name][1]
        if mask_bit is None:
            term = patch.add_cell("sg13g2_or2_1", {"A": pins["D"], "B": selects[address]}, "X")
        else:
            mask = masks[f"u_kernel.u_config.kernel_freeze_value[{mask_bit}]"]
            term = patch.add_cell("sg13g2_a21o_1", {"A1": selects[address], "A2": mask, "B1": pins["D"]}, "X")
        result.append((name, "D", term))
    return result


def tcl_list(items):
    return " ".join("{" + " ".join(str(part) for part in item) + "}" if isinstance(item, tuple) else "{" + str(item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--rare", type=int, default=16)
    parser.add_argument("--prefix", default="eco_rev1")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = read_netlist(arguments.old, library)
    new = read_netlist(arguments.new, library)
    places = read_places(arguments.old_def)
    print(f"eco_netlist: old {len(old['instances'])} instances, new {len(new['instances'])}")

    old_sim = Simulation(old, library, arguments.width, 1)
    new_sim = Simulation(new, library, arguments.width, 1)
    old_points = compare_points(old, library)
    new_points = compare_points(new, library)
    for net in old_points.values():
        old_sim.value(net)
    for net in list(old["drivers"]):
        old_sim.value(net)

    old_registers = {register_key(name) for name, (cell, pins) in old["instances"].items()
                     if library.get(cell) is None or library[cell]["sequential"]}
    new_registers = {register_key(name): name for name, (cell, pins) in new["instances"].items()
                     if (library.get(cell) is None or library[cell]["sequential"])
                     and register_key(name) not in old_registers}

    patch = Patch(old, new, library, old_sim, new_sim, places, arguments.prefix, arguments.rare)
    patch.new_registers = set(new_registers)
    patch.build_index()

    changed = []
    for key, net in sorted(new_points.items()):
        if key[1] in new_registers:
            continue
        if key not in old_points:
            raise SystemExit(f"eco_netlist: compare point {key} is new but not a new register")
        if patch.depends_on_new(net) or new_sim.value(net) != old_sim.value(old_points[key]):
            changed.append(key)
    gone = [key for key in old_points if key not in new_points]
    if gone:
        print(f"eco_netlist: {len(gone)} compare points of the old netlist are not in the new one, first {gone[:5]}")

    # new registers, their data cones and their clock and reset siblings
    flops = []
    for key in sorted(new_registers):
        name = new_registers[key]
        cell, pins = new["instances"][name]
        flops.append((name, cell, pins))
    reconnects = []
    flop_data = []
    copied_data = {}
    registers_q = {register_key(name): pins["Q"] for name, cell, pins in flops}
    for name, cell, pins in flops:
        copied_data[register_key(name)] = patch.copy(pins["D"], None)
    window = window_rules(patch, old, changed, old_points, copied_data, places)
    window += readback_rules(patch, old, changed, registers_q, places)
    for instance, pin, source in window:
        reconnects.append((instance, pin, source))
    handled = {register_key(instance) for instance, pin, source in window}
    for key in changed:
        if key[1] in handled:
            continue
        kind, instance, pin = key
        old_instance = next(name for name in old["instances"] if register_key(name) == instance)
        target = places.get(old_instance)
        source = patch.copy(new_points[key], target)
        reconnects.append((old_instance, pin, source))
    for name, cell, pins in flops:
        data = copied_data[register_key(name)]
        clock_driver = new["drivers"].get(pins["CLK"])
        siblings = [other for other, (other_cell, other_pins) in new["instances"].items()
                    if other_pins.get("CLK") == pins["CLK"] and register_key(other) in old_registers
                    and other_pins.get("RESET_B") == pins.get("RESET_B")]
        old_siblings = sorted({old_register(old, register_key(s)) for s in siblings} - {None})
        if not old_siblings:
            raise SystemExit(f"eco_netlist: new register {name} has no register of its clock and reset in both netlists")
        flop_data.append((name, pins["Q"], data, old_siblings))

    # logic of the old netlist that the reconnections leave without loads
    loads = {net: len(items) for net, items in old["loads"].items()}
    for instance, pin, source in reconnects:
        net = old["instances"][instance][1][pin]
        loads[net] -= 1
    for name, pin, source in patch.connections:
        if source in loads:
            loads[source] += 1
    dead = []
    queue = [old["instances"][instance][1][pin] for instance, pin, source in reconnects]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in old["ports"]:
            continue
        driver = old["drivers"].get(net)
        if driver is None:
            continue
        name = driver[0]
        cell, pins = old["instances"][name]
        info = library.get(cell)
        if info is None or info["sequential"] or name in dead:
            continue
        if any(loads.get(pins[p], 0) > 0 for p in pins if p in OUTPUT_PINS):
            continue
        dead.append(name)
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUT_PINS:
                continue
            loads[input_net] = loads.get(input_net, 0) - 1
            queue.append(input_net)

    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by eco_netlist.py from {arguments.old} and {arguments.new}, do not edit\n")
        handle.write("set eco_cells {" + tcl_list(patch.cells) + "}\n")
        handle.write("set eco_connections {" + tcl_list(patch.connections) + "}\n")
        handle.write("set eco_flops {" + " ".join("{" + f"{{{name}}} {{{q}}} {{{data}}} {{" + " ".join("{" + s + "}" for s in siblings) + "}}" for name, q, data, siblings in flop_data) + "}\n")
        handle.write("set eco_reconnects {" + tcl_list(reconnects) + "}\n")
        handle.write("set eco_removed {" + tcl_list(dead) + "}\n")
    print(f"eco_netlist: {len(changed)} changed points, {len(flop_data)} new registers, "
          f"{len(patch.cells)} cells added ({patch.matches} nets matched), {len(dead)} cells removed")
    for key in changed:
        print("eco_netlist: changed", key[1], key[2])


if __name__ == "__main__":
    main()
