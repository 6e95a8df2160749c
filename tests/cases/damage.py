#!/usr/bin/env python3
"""Writes a damaged copy of a netlist or of the clamp RTL for a netlist check to fail on."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402
import reset_sim  # noqa: E402


def instance_span(text, name):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape("\\" + name if not re.fullmatch(r"\w+", name) else name)
                      + r"\s*\(", text)
    if not match:
        raise SystemExit(f"no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", statement, count=1)
    if changed == statement:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else "\\" + net + " "


# the first chain made of the level's own flops, or the one asked for, and a flop in its middle
def chosen_chain(arguments, netlist):
    tracer = gate_netlist.ScanTracer(netlist, arguments.top)
    width = dict((name, width) for name, _, width in gate_netlist.port_declarations(netlist, arguments.top))["scan_in"]
    for chain in [arguments.chain] if arguments.chain is not None else range(width):
        flops, _, error = tracer.chain(chain)
        if error:
            raise SystemExit(f"chain {chain} is already broken: {error}")
        if arguments.chain is not None or all(len(path) == 1 for _, path, _ in flops):
            position = arguments.position if arguments.position is not None else len(flops) // 2
            return chain, flops, position
    raise SystemExit(f"{arguments.top} has no chain of its own flops")


def cut_scan(arguments, text):
    netlist = gate_netlist.Netlist([arguments.input] + arguments.library)
    chain, flops, position = chosen_chain(arguments, netlist)
    name = flops[position][2]
    print(f"SI of {name} (flop {position} of {len(flops)} in chain {chain}) left open")
    return rewire(text, name, "SI", "")


def bypass_scan(arguments, text):
    netlist = gate_netlist.Netlist([arguments.input] + arguments.library)
    chain, flops, position = chosen_chain(arguments, netlist)
    skipped, following = flops[position][2], flops[position + 1][2]
    module = netlist.modules[arguments.top]
    source = netlist.pin_net(module, skipped, "SI")
    print(f"{skipped} (flop {position} of chain {chain}) bypassed, so the chain is one flop shorter")
    return rewire(text, following, "SI", escaped(source))


def unreset_output(arguments, text):
    netlist = gate_netlist.Netlist([arguments.input])
    module = netlist.modules[arguments.top]
    netlist.index(module)
    net = module.net(arguments.port)
    for _ in range(20):
        instance, _ = module.drivers[net][0]
        master = module.instances[instance][0]
        if master.startswith("SDFH"):
            break
        net = netlist.pin_net(module, instance, "A")
    else:
        raise SystemExit(f"no flop found behind {arguments.port}")
    hold = netlist.pin_net(module, instance, "QN")
    print(f"D of {instance}, which drives {arguments.port}, now holds its own output {hold}")
    return rewire(text, instance, "D", escaped(hold))


# a valid or ready flop of the level's own, as the reset check picks them, that drives no output port
def unreset_flop(arguments, text):
    netlist = gate_netlist.Netlist([arguments.input])
    module = netlist.modules[arguments.top]
    netlist.index(module)
    ports = {module.net(bit) for name, direction in module.ports.items() if direction == "output"
             for bit in module.bits(name)}
    for instance, (master, pins) in sorted(module.instances.items()):
        if master.startswith("SDFH") and reset_sim.HANDSHAKE_FLOP.search(reset_sim.register_name(instance)):
            hold = netlist.pin_net(module, instance, "QN")
            following, reached = [hold], set()
            while following:
                net = following.pop()
                reached.add(net)
                for load, pin in module.loads.get(net, []):
                    if pin == "A" and module.instances[load][0].startswith(("BUF", "HB", "INV")):
                        following.append(netlist.pin_net(module, load, "Y"))
            if not reached & ports:
                print(f"D of {instance} now holds its own output {hold}")
                return rewire(text, instance, "D", escaped(hold))
    raise SystemExit("no valid or ready flop found")


# the clamp behind one lane output of the first lane becomes a buffer
def unclamp_output(arguments, text):
    netlist = gate_netlist.Netlist([arguments.input] + arguments.library)
    module = netlist.modules[arguments.top]
    netlist.index(module)
    lane = sorted(name for name, (master, _) in module.instances.items() if master == arguments.block)[0]
    net = netlist.pin_net(module, lane, arguments.lane_port)
    for _ in range(20):
        instance, pin = module.loads[net][0]
        master = module.instances[instance][0]
        if master.startswith("AND2"):
            break
        net = netlist.pin_net(module, instance, "Y")
    else:
        raise SystemExit(f"no clamp found behind {lane}.{arguments.lane_port}")
    start, end = instance_span(text, instance)
    output = netlist.pin_net(module, instance, "Y")
    print(f"clamp {instance} behind {lane}.{arguments.lane_port} replaced by a buffer")
    return (text[:start] + f" BUFx2_ASAP7_75t_R {escaped(instance)} (.A({escaped(net)}),\n    .Y({escaped(output)}));"
            + text[end:])


def remove_clamp(arguments, text):
    if arguments.rtl:
        pattern = r"(for \(genvar bit_index.*?begin : g_bit\n)(.*?)(\n  end)"
        match = re.search(pattern, text, flags=re.S)
        if not match:
            raise SystemExit("clamp loop not found")
        kept = "\n".join("  " + line if line else line for line in match.group(2).splitlines())
        body = ("    if (bit_index == 0) begin : g_removed\n      assign q[bit_index] = d[bit_index];\n"
                f"    end else begin : g_kept\n{kept}\n    end")
        print("bit 0 of every clamp passes its lane output straight through")
        return text[:match.start(2)] + body + text[match.end(2):]
    name = arguments.clamp
    start, end = instance_span(text, name)
    statement = text[start:end]
    inputs = re.search(r"\.A\(([^()]*)\)", statement).group(1)
    output = re.search(r"\.Y\(([^()]*)\)", statement).group(1)
    print(f"clamp {name} replaced by a buffer")
    return text[:start] + f" BUFx2_ASAP7_75t_R \\{name}  (.A({inputs}),\n    .Y({output}));" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=["cut-scan", "bypass-scan", "unreset-output", "unreset-flop",
                                           "unclamp-output", "remove-clamp"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--library", action="append", default=[], help="netlist of a hardened block, read only")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="asq_lane")
    parser.add_argument("--block", default="asq_lane")
    parser.add_argument("--chain", type=int, help="default: the first chain of the level's own flops")
    parser.add_argument("--position", type=int, help="default: the middle of the chain")
    parser.add_argument("--port", default="wr_credit")
    parser.add_argument("--lane-port", default="wr_credit")
    parser.add_argument("--clamp", default="g_lane_out[0].u_clamp.g_bit[0].u_and")
    parser.add_argument("--rtl", action="store_true", help="damage the clamp module's RTL instead of a netlist")
    arguments = parser.parse_args()
    text = gate_netlist.read_text(arguments.input)
    damage = {"cut-scan": cut_scan, "bypass-scan": bypass_scan, "unreset-output": unreset_output,
              "unreset-flop": unreset_flop, "unclamp-output": unclamp_output, "remove-clamp": remove_clamp}
    text = damage[arguments.damage](arguments, text)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
