#!/usr/bin/env python3
"""Fan-in cones of registers in a synthesized netlist, written as Tcl lists for the ECO stage.

usage: eco_cone.py NETLIST OUT.tcl REGISTER... -- LEF...

Each REGISTER is an instance name of the netlist. The cone of a register is every
combinational cell between its D pin and the register outputs, macro outputs and input
ports that feed it. The output sets three variables:

  cone_cells   {cell master {pin net ...}} for each cone cell
  cone_inputs  {net kind instance pin} for each net that enters the cone
               (kind register or macro, with its driver, or port, with the port name)
  cone_roots   {register net} for the D net of each register
"""

import re
import sys


def lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def identifier(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def net_name(text):
    # "\a.b [3]" and "a[3]" name one bit; escaped names keep their brackets
    text = text.strip()
    if text.startswith("\\"):
        parts = text[1:].split()
        return parts[0] + (parts[1] if len(parts) > 1 else "")
    return text.replace(" ", "")


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    inputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        if kind != "input":
            continue
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            if net.strip():
                connections[pin] = net_name(net)
        cells[identifier(name)] = (master, connections)
    return inputs, cells


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    netlist, output, registers = arguments[0], arguments[1], arguments[2:split]
    directions = lef_directions(arguments[split + 1:])
    inputs, cells = parse_netlist(netlist)

    drivers = {}
    for name, (master, connections) in cells.items():
        if master not in directions:
            sys.exit(f"eco cone: no LEF pins for {master} ({name})")
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    def sequential(master):
        return "DFF" in master or master.startswith("SDF") or master.startswith("ICG") or master.startswith("fakeram")

    cone = []
    seen = set()
    entering = {}
    roots = []
    for register in registers:
        if register not in cells:
            sys.exit(f"eco cone: register {register} is not in {netlist}")
        master, connections = cells[register]
        if not sequential(master) or "D" not in connections:
            sys.exit(f"eco cone: {register} ({master}) is not a flip-flop with a D pin")
        roots.append((register, connections["D"]))
        stack = [connections["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                entering[net] = ("port", net, "")
                continue
            if net not in drivers:
                sys.exit(f"eco cone: net {net} has no driver")
            driver, pin = drivers[net]
            master, connections = cells[driver]
            if sequential(master):
                kind = "macro" if master.startswith("fakeram") else "register"
                entering[net] = (kind, driver, pin)
                continue
            cone.append(driver)
            for input_pin, input_net in connections.items():
                if directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)

    with open(output, "w") as handle:
        handle.write(f"# generated by scripts/eco_cone.py from {netlist}\n")
        handle.write("set cone_cells {\n")
        for name in cone:
            master, connections = cells[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        handle.write("}\nset cone_inputs {\n")
        for net, (kind, driver, pin) in sorted(entering.items()):
            handle.write(f"  {{{tcl_word(net)} {kind} {tcl_word(db_name(driver))} {pin}}}\n")
        handle.write("}\nset cone_roots {\n")
        for register, net in roots:
            handle.write(f"  {{{tcl_word(db_name(register))} {tcl_word(net)}}}\n")
        handle.write("}\n")
    print(f"eco cone: {len(cone)} cells, {len(entering)} inputs, {len(roots)} registers")


if __name__ == "__main__":
    main()
