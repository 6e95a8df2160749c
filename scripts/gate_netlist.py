"""Netlist reading, scan tracing and simulation files shared by the netlist checks."""

import gzip
import os
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FLAVORS = ("R", "L", "SL")
CELL_MODEL_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def identifier(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top_level(expression[1:-1]):
                result.extend(self.expand(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            if constant.group(2) == "h":
                digits = "".join(f"{int(d, 16):04b}" for d in digits)
            digits = digits[-width:].rjust(width, "0")
            return [f"1'b{digit}" for digit in digits]
        if expression.startswith("\\"):
            escaped = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", expression)
            name = escaped.group(1) + (escaped.group(2) or "")
            return [name] if escaped.group(2) else self.bits(name)
        selected = re.fullmatch(r"([\w$]+)\s*\[(\d+)\]", expression)
        if selected:
            return [f"{selected.group(1)}[{selected.group(2)}]"]
        ranged = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", expression)
        if ranged:
            msb, lsb = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{ranged.group(1)}[{index}]" for index in range(msb, lsb + step, step)]
        return self.bits(expression)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = strip_comments(read_text(path))
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, flags=re.S):
            module = Module(identifier(match.group(1)))
            statements = split_top_level(match.group(3), ";")
            for statement in statements:
                self.declare(module, statement)
            for statement in statements:
                self.connect(module, statement)
            self.modules[module.name] = module

    def declare(self, module, statement):
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
        if not declaration:
            return
        kind = declaration.group(1)
        for name in split_top_level(declaration.group(5)):
            name = identifier(name)
            if declaration.group(2):
                module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
            if kind != "wire":
                module.ports[name] = kind

    def connect(self, module, statement):
        if re.match(r"(input|output|inout|wire)\b", statement):
            return
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            for left, right in zip(module.expand(target), module.expand(source)):
                module.aliases[left] = right
            return
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
        if not instance:
            return
        master, name, body = instance.group(1), identifier(instance.group(2)), instance.group(3)
        pins = {}
        position = 0
        while True:
            start = re.compile(r"\.(\w+)\s*\(").search(body, position)
            if not start:
                break
            depth, index = 1, start.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            pins[start.group(1)] = module.expand(body[start.end():index - 1])
            position = index
        module.instances[name] = (master, pins)

    # loads and drivers of every net bit, resolved through assigns
    def index(self, module):
        if module.loads or module.drivers:
            return
        for name, (master, pins) in module.instances.items():
            child = self.modules.get(master)
            for pin, nets in pins.items():
                width = len(nets)
                for offset, net in enumerate(nets):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    if child is not None:
                        output = child.ports.get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS
                    table = module.drivers if output else module.loads
                    table.setdefault(module.net(net), []).append((name, pin_bit))

    def pin_net(self, module, instance, pin_bit):
        master, pins = module.instances[instance]
        match = re.fullmatch(r"(\w+)(\[(\d+)\])?", pin_bit)
        nets = pins.get(match.group(1))
        if nets is None:
            return None
        if match.group(2) is None:
            return module.net(nets[0]) if len(nets) == 1 else None
        child = self.modules.get(master)
        bit = int(match.group(3))
        if child is not None and match.group(1) in child.widths:
            msb, lsb = child.widths[match.group(1)]
            offset = msb - bit if msb >= lsb else bit - msb
        else:
            offset = len(nets) - 1 - bit
        return module.net(nets[offset]) if 0 <= offset < len(nets) else None

    def flops(self, top):
        found = []

        def walk(module, prefix):
            for name, (master, _) in module.instances.items():
                if master in self.modules:
                    walk(self.modules[master], prefix + name + ".")
                elif re.match(r"(S?DFF|SDFH|DHL|DLL)", master):
                    found.append((prefix + name, module, name))
        walk(self.modules[top], "")
        return found


# chains run from scan_in through SI pins, buffers, inverters, clamps and lane ports to scan_out
class ScanTracer:

    def __init__(self, netlist, top):
        self.netlist = netlist
        self.top = top

    def reach(self, path, net, inverted=0, seen=None):
        seen = set() if seen is None else seen
        key = (tuple(name for name, _ in path), net)
        if key in seen:
            return []
        seen.add(key)
        module = path[-1][1]
        self.netlist.index(module)
        found = []
        base = re.sub(r"\[\d+\]$", "", net)
        if module.ports.get(base) == "output" and base == "scan_out":
            if len(path) == 1:
                found.append(("port", net, None, inverted))
            else:
                parent = path[-2][1]
                outer = self.netlist.pin_net(parent, path[-1][0], net)
                if outer is not None:
                    found.extend(self.reach(path[:-1], outer, inverted, seen))
        for instance, pin in module.loads.get(net, []):
            master, _ = module.instances[instance]
            child = self.netlist.modules.get(master)
            if child is not None:
                found.extend(self.reach(path + [(instance, child)], pin, inverted, seen))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, path, inverted))
            elif pin == "A" and (master.startswith(("BUF", "HB")) or
                                 (master.startswith("AND2") and "u_clamp" in instance)):
                following = self.netlist.pin_net(module, instance, "Y")
                if following is not None:
                    found.extend(self.reach(path, following, inverted, seen))
            elif pin == "A" and master.startswith(("INV", "CKINV")):
                following = self.netlist.pin_net(module, instance, "Y")
                if following is not None:
                    found.extend(self.reach(path, following, inverted ^ 1, seen))
        return found

    def chain(self, index):
        top = self.netlist.modules[self.top]
        path = [(None, top)]
        net = top.net(f"scan_in[{index}]")
        flops, inversion = [], 0
        while True:
            reached = self.reach(path, net)
            if len(reached) == 1 and reached[0][0] == "flop":
                _, instance, path, inverted = reached[0]
                prefix = ".".join(name for name, _ in path[1:])
                flops.append((f"{prefix}.{instance}" if prefix else instance, path, instance))
                inversion ^= inverted ^ 1
                net = self.netlist.pin_net(path[-1][1], instance, "QN")
                if net is None:
                    return flops, inversion, "flop without a QN net"
                continue
            if len(reached) == 1 and reached[0][0] == "port" and reached[0][1] == f"scan_out[{index}]":
                return flops, inversion ^ reached[0][3], None
            where = ", ".join(f"{kind} {name}" for kind, name, *_ in reached) or "nothing"
            return flops, inversion, f"ends at {where} after {len(flops)} flops"

    # the top port that a net comes from through buffers, inverters, clock gates and hierarchy,
    # or else the cell that drives it
    def source(self, path, net):
        module = path[-1][1]
        self.netlist.index(module)
        for _ in range(200):
            base = re.sub(r"\[\d+\]$", "", net)
            if module.ports.get(base) == "input":
                if len(path) == 1:
                    return net
                parent = path[-2][1]
                outer = self.netlist.pin_net(parent, path[-1][0], net)
                if outer is None:
                    return None
                path, module, net = path[:-1], parent, outer
                self.netlist.index(module)
                continue
            drivers = module.drivers.get(net, [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers of {net}"
            instance, pin = drivers[0]
            master, _ = module.instances[instance]
            child = self.netlist.modules.get(master)
            if child is not None:
                path = path + [(instance, child)]
                module, net = child, pin
                self.netlist.index(module)
                continue
            if master.startswith("ICG"):
                net = self.netlist.pin_net(module, instance, "CLK")
            elif master.startswith(("BUF", "HB", "INV", "CKINV")):
                net = self.netlist.pin_net(module, instance, "A")
            else:
                return f"{master} {instance}"
            if net is None:
                return f"{master} {instance}"
        return None

    # every clock gate with the source of its test enable
    def clock_gates(self):
        gates = []

        def walk(path, prefix):
            module = path[-1][1]
            for name, (master, _) in module.instances.items():
                child = self.netlist.modules.get(master)
                if child is not None:
                    walk(path + [(name, child)], prefix + name + ".")
                elif master.startswith("ICG"):
                    gates.append((prefix + name, self.source(path, self.netlist.pin_net(module, name, "SE"))))
        walk([(None, self.netlist.modules[self.top])], "")
        return gates


# the kit has models of RVT cells only, so LVT and SLVT copies are renamed from them
def write_cell_models(kit_folder, output):
    primitives = {}
    modules = []
    for name in CELL_MODEL_FILES:
        text = read_text(os.path.join(kit_folder, name))
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+\w+.*?\bendmodule", text, flags=re.S):
            modules.append(match.group(0))
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n\n".join(primitives.values()) + "\n\n")
        for flavor in FLAVORS:
            for module in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module, count=1) + "\n\n")


def port_declarations(netlist, top):
    module = netlist.modules[top]
    result = []
    for name, direction in module.ports.items():
        msb, lsb = module.widths.get(name, (0, 0))
        result.append((name, direction, abs(msb - lsb) + 1))
    return result


# inputs not named in drive are held at 0
def harness_instance(top, ports, drive, instance="dut"):
    lines = []
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("")
    connections = []
    for name, direction, width in ports:
        if direction == "output":
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}({drive.get(name, f'{width}' + chr(39) + 'd0')})")
    lines.append(f"  {top} {instance} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


# The kit's SRAM models OR each write into the old word, so from an unknown start they never hold data.
# Copies with a plain write are used instead, and they still drive unknown data in a cycle without a read.
def corrected_models(models, folder):
    result = []
    for model in models:
        text = read_text(model)
        fixed, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
        if count:
            model = os.path.join(folder, os.path.basename(model))
            with open(model, "w") as handle:
                handle.write(fixed)
        result.append(model)
    return result


# cell and macro models as libraries, then the design and the harness
def write_file_list(path, cells, models, sources, include):
    models = corrected_models(models, os.path.dirname(os.path.abspath(path)))
    with open(path, "w") as handle:
        handle.write(f"+incdir+{include}\n")
        for model in [cells] + list(models):
            handle.write(f"-v {os.path.abspath(model)}\n")
        for source in sources:
            handle.write(f"{os.path.abspath(source)}\n")
