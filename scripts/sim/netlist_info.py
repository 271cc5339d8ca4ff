#!/usr/bin/env python3
# Netlist reader for the simulation checks
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.M)
REGISTER = re.compile(r"^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
REGISTER_WRITE = re.compile(r"^\s+(\\\S+|\w+)\s*(?:\[[^\]]*\])?\s*<=", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOP = "SDFH"
FLOP_MASTERS = ("SDFH", "DFFHQN", "DFFLQN", "ICG")


def net_name(text):
    """One net reference as the netlist writes it, escaped names with their trailing space."""
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0] + " "
    return text


def split_bus(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"^module\s+(\w+)", text, re.M)
        self.module = header.group(1)
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            self.ports[name] = (direction, int(high) if high else None, int(low) if low else None)
        body = text[text.index(";", header.end()) + 1:]
        self.instances = []
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in PIN.findall(pins.strip()):
                connections[pin] = split_bus(net)
            self.instances.append((master, name.strip(), connections))
        declared = {name.strip(): int(high) - int(low) + 1 if high else 1 for high, low, name in REGISTER.findall(body)}
        written = {name.strip() for name in REGISTER_WRITE.findall(body)}
        self.registers = [(name, declared[name]) for name in sorted(written) if name in declared]
        self.by_name = {name: connections for _, name, connections in self.instances}
        self.aliases = {}
        for left, right in ASSIGN.findall(body):
            self.aliases[net_name(left)] = net_name(right)
        self.drivers = {}
        for master, name, connections in self.instances:
            for pin, nets in connections.items():
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L") or master == "are_lane" and pin in LANE_OUTPUTS:
                    for index, net in enumerate(reversed(nets)):
                        self.drivers[net] = (master, name, pin, index)

    def driver(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net, self.drivers.get(net)

    def flops(self, prefixes=FLOP_MASTERS):
        return [(master, name) for master, name, _ in self.instances if master.startswith(prefixes)]

    def masters(self, master):
        return [(name, connections) for kind, name, connections in self.instances if kind == master]


LANE_OUTPUTS = ("res_valid", "res_data", "lmax_set0", "lmax_set1", "mbist_done", "mbist_fail", "scan_out")


def trace_chain(netlist, out_net, lane_chain=None):
    """Walk back from a scan output to its scan input: flops, inversions and the lanes passed."""
    flops = 0
    inversions = 0
    lanes = []
    net = out_net
    for _ in range(1000000):
        net, found = netlist.driver(net)
        if found is None:
            return {"start": net.strip(), "flops": flops, "inversions": inversions, "lanes": lanes}
        master, name, pin, _ = found
        connections = netlist.by_name[name]
        if master.startswith(SCAN_FLOP):
            flops += 1
            inversions += 1
            net = connections["SI"][0]
        elif master.startswith(BUFFERS):
            net = connections["A"][0]
        elif master.startswith(INVERTERS):
            inversions += 1
            net = connections["A"][0]
        elif master.startswith("AND2"):
            net = connections["A"][0]
        elif master == "are_lane" and pin == "scan_out" and lane_chain is not None:
            flops += lane_chain["flops"]
            inversions += lane_chain["inversions"]
            lanes.append(name)
            net = connections["scan_in"][0]
        else:
            return {"start": f"{master} {name} pin {pin}", "flops": flops, "inversions": inversions,
                    "lanes": lanes}
    raise RuntimeError("scan chain trace does not end")


def scan_bits(netlist):
    high = netlist.ports["scan_out"][1]
    if high is None:
        return [("scan_out", None)]
    return [(f"scan_out[{bit}]", bit) for bit in range(high + 1)]


def chains(lane_path, top_path=None):
    lane = Netlist(lane_path)
    lane_chain = trace_chain(lane, "scan_out")
    lane_chain["scan_flops"] = len(lane.flops((SCAN_FLOP,)))
    result = {"lane": lane_chain}
    if top_path:
        top = Netlist(top_path)
        result["top"] = []
        for net, bit in scan_bits(top):
            chain = trace_chain(top, net, lane_chain)
            chain["index"] = bit
            result["top"].append(chain)
        result["top_scan_flops"] = len(top.flops((SCAN_FLOP,)))
        result["top_plain_flops"] = len(top.flops(("DFFHQN", "DFFLQN")))
    return result


def hier(name):
    """A netlist instance name as a hierarchical path element."""
    return name + " " if name.startswith("\\") else name


def includes(lane_path, top_path, folder, root):
    """Bench include files for the power-off run: lane state, always-on state, clamp outputs."""
    lane = Netlist(lane_path)
    top = Netlist(top_path)
    lanes = [name for master, name, _ in top.instances if master == "are_lane"]
    lane_flops = [name for master, name in lane.flops(("SDFH", "DFFHQN"))]
    lane_macros = [name for name, _ in lane.masters("fakeregfile_128x64")]
    clamp_cells = [name for master, name, connections in top.instances if "u_clamp" in name and "u_and" in name]

    # always-on state: the top's flops in a netlist, its registers' bits in elaborated RTL
    always_on = [(f"{hier(name)}.QN", name) for master, name in top.flops(("SDFH", "DFFHQN"))]
    for register, width in top.registers:
        for bit in range(width):
            always_on.append((f"{hier(register)}[{bit}]" if width > 1 else hier(register),
                              f"{register.strip()}[{bit}]"))

    # rail off: every lane flop output and output port forced unknown
    with open(f"{folder}/rail_off.svh", "w") as handle:
        for instance in lanes:
            path = f"{root}.{hier(instance)}"
            for flop in lane_flops:
                handle.write(f"force {path}.{hier(flop)}.QN = 1'bx;\n")
            for port in LANE_OUTPUTS:
                handle.write(f"force {path}.{port} = 'x;\n")
            for macro in lane_macros:
                handle.write(f"for (int row = 0; row < 128; row++) {path}.{hier(macro)}.memory[row] = 'x;\n")
                handle.write(f"{path}.{hier(macro)}.rdata_out = 'x;\n")

    # rail on: forces released, every flop left unknown through its timing-check notifier
    with open(f"{folder}/rail_on.svh", "w") as handle:
        for instance in lanes:
            path = f"{root}.{hier(instance)}"
            for flop in lane_flops:
                notifier = f"{path}.{hier(flop)}.notifier"
                handle.write(f"{notifier} = ({notifier} === 1'b1) ? 1'b0 : 1'b1;\n")
                handle.write(f"release {path}.{hier(flop)}.QN;\n")
            for port in LANE_OUTPUTS:
                handle.write(f"release {path}.{port};\n")

    # always-on state and the clamp outputs, one bit each
    with open(f"{folder}/always_on.svh", "w") as handle:
        handle.write(f"localparam int ALWAYS_ON_FLOPS = {len(always_on)};\n")
        handle.write(f"localparam int CLAMP_CELLS = {len(clamp_cells)};\n")
        handle.write("logic [ALWAYS_ON_FLOPS-1:0] always_on_state;\n")
        handle.write("logic [CLAMP_CELLS-1:0] clamp_output;\n")
        handle.write("string always_on_name [ALWAYS_ON_FLOPS];\n")
        handle.write("string clamp_name [CLAMP_CELLS];\n")
        for index, (path, _) in enumerate(always_on):
            handle.write(f"assign always_on_state[{index}] = {root}.{path};\n")
        for index, cell in enumerate(clamp_cells):
            handle.write(f"assign clamp_output[{index}] = {root}.{hier(cell)}.Y;\n")
        handle.write("initial begin\n")
        for index, (_, name) in enumerate(always_on):
            handle.write(f"  always_on_name[{index}] = {json.dumps(name)};\n")
        for index, cell in enumerate(clamp_cells):
            handle.write(f"  clamp_name[{index}] = {json.dumps(cell)};\n")
        handle.write("end\n")
    print(f"includes: {len(lanes)} lanes of {len(lane_flops)} flops and {len(lane_macros)} macros, "
          f"{len(always_on)} always-on flop bits, {len(clamp_cells)} clamp cells")


MACRO_OUTPUTS = ("rdata_out",)
FLOP_INPUTS = ("D", "SI", "SE", "CLK")


class Flat:
    """The top with its lane instances opened: nets named lane/net inside a lane, net alone in the top."""

    def __init__(self, lane_path, top_path):
        self.lane = Netlist(lane_path)
        self.top = Netlist(top_path)
        self.lanes = {name: connections for master, name, connections in self.top.instances if master == "are_lane"}
        for netlist in (self.lane, self.top):
            for master, name, connections in netlist.instances:
                if master.startswith("fake"):
                    for pin in MACRO_OUTPUTS:
                        for index, net in enumerate(reversed(connections.get(pin, []))):
                            netlist.drivers[net] = (master, name, pin, index)

    def port_net(self, lane, port, index):
        width = self.lane.ports.get(port, ("input", None, None))[1]
        return f"{port}[{index}]" if width is not None else port

    def source(self, net):
        """The element that drives a net: (kind, name, inputs), kind flop, macro, port or cell."""
        lane, _, local = net.rpartition("/")
        netlist = self.lane if lane else self.top
        local, found = netlist.driver(local)
        if found is None:
            if lane:
                port, _, bit = local.strip().partition("[")
                pins = self.lanes[lane].get(port)
                if pins:
                    index = int(bit.rstrip("]")) if bit else 0
                    return self.source(list(reversed(pins))[index])
            return ("port", f"{lane + '/' if lane else ''}{local.strip()}", [])
        master, name, pin, index = found
        prefix = f"{lane}/" if lane else ""
        connections = netlist.by_name[name]
        if master == "are_lane":
            return self.source(f"{name}/{self.port_net(name, pin, index)}")
        if master.startswith(FLOP_MASTERS[:3]):
            inputs = [prefix + connections[pin_name][0] for pin_name in FLOP_INPUTS if pin_name in connections]
            return ("flop", prefix + name, inputs)
        if master.startswith("fake"):
            return ("macro", f"{prefix}{name} {pin}[{index}]", [])
        inputs = [prefix + nets[0] for pin_name, nets in connections.items()
                  if pin_name not in ("Y", "QN", "Q", "GCLK", "H", "L") and nets and not nets[0].startswith(("1'b", "1'h"))]
        return ("cell", prefix + name, inputs)

    def cone(self, nets, limit=20000):
        """State elements and ports in the combinational fan-in of the nets."""
        found = {}
        seen = set()
        stack = list(nets)
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, name, inputs = self.source(net)
            if kind == "cell":
                stack.extend(inputs)
            else:
                found[name] = (kind, inputs)
        return found


def watch(lane_path, top_path, folder, root, clock):
    """Bench include that records when each flop and macro output bit is first known and first unknown again."""
    flat = Flat(lane_path, top_path)
    entries = []
    for netlist, lanes in ((flat.top, [""]), (flat.lane, list(flat.lanes))):
        for lane in lanes:
            path = f"{root}.{hier(lane) + '.' if lane else ''}"
            prefix = f"{lane}/" if lane else ""
            for master, name, connections in netlist.instances:
                if master.startswith(FLOP_MASTERS[:3]):
                    entries.append((f"{path}{hier(name)}.QN", prefix + name))
                elif master.startswith("fake"):
                    for index in range(len(connections.get("rdata_out", []))):
                        entries.append((f"{path}{hier(name)}.rdata_out[{index}]", f"{prefix}{name} rdata_out[{index}]"))
    with open(f"{folder}/unknown_watch_size.svh", "w") as handle:
        handle.write(f"localparam int WATCHED = {len(entries)};\n")
    with open(f"{folder}/unknown_watch.svh", "w") as handle:
        handle.write(f"always @(posedge {clock}) cycle++;\n")
        handle.write("initial begin\n")
        for index, (_, name) in enumerate(entries):
            handle.write(f"  watched_name[{index}] = {json.dumps(name)};\n")
        handle.write("end\n")
        for index, (path, _) in enumerate(entries):
            handle.write(f"always @({path}) note({index}, {path});\n")
    print(f"watch: {len(entries)} flop and macro output bits recorded")


def register(name):
    """RTL register of a netlist flop: the name without its bit and cell suffix."""
    name = re.sub(r"\$_\w+_$", "", name.replace("\\", "").strip())
    return re.sub(r"\[\d+\]$", "", name)


def trace(lane_path, top_path, record_path, targets):
    """Walk back from unknown outputs or flops to the state that was never known after reset."""
    flat = Flat(lane_path, top_path)
    status = {}
    with open(record_path) as handle:
        for line in handle:
            name, known, unknown = line.rstrip("\n").rsplit(" ", 2)
            status[name] = (int(known), int(unknown))

    def unknown_at(name, cycle):
        known, unknown = status.get(name, (0, -1))
        return known < 0 or known > cycle or 0 <= unknown <= cycle

    def since(name):
        known, unknown = status.get(name, (0, -1))
        return -1 if known < 0 else unknown

    def describe(name):
        known, unknown = status.get(name, (0, -1))
        if known < 0:
            return f"{name} (register {register(name)}): never known"
        if unknown >= 0:
            return f"{name} (register {register(name)}): known from cycle {known}, unknown from cycle {unknown}"
        return f"{name} (register {register(name)}): known from cycle {known}"

    # targets: PORT@CYCLE, or the earliest flops that went unknown after being known
    went = sorted((unknown, name) for name, (known, unknown) in status.items() if known >= 0 and unknown >= 0)
    never = {}
    for name, (known, _) in status.items():
        if known < 0:
            never.setdefault(register(name), []).append(name)
    print(f"trace: {sum(len(names) for names in never.values())} bits never known, in {len(never)} registers"
          f" (the largest 12):")
    for name, names in sorted(never.items(), key=lambda item: -len(item[1]))[:12]:
        print(f"trace:   {name}: {len(names)} bits")
    print(f"trace: {len(went)} bits went unknown after being known; the first: "
          + ", ".join(f"{name} at {unknown}" for unknown, name in went[:5]))
    if not targets:
        targets = [f"{name}@{unknown}" for unknown, name in went[:3]]
    for target in targets:
        net, _, cycle = target.rpartition("@")
        cycle = int(cycle)
        print(f"trace: from {net} unknown at cycle {cycle}")
        element = net if net in status else None
        inputs = [net]
        visited = set()
        for _ in range(40):
            if element is not None:
                if element in visited:
                    print(f"trace:   loop at {element}")
                    break
                visited.add(element)
                inputs = element_inputs(flat, element)
                if inputs is None:
                    break
                cycle -= 1
            cone = flat.cone(inputs[:3])

            # the scan input counts only where the scan enable is unknown
            if len(inputs) > 3 and any(kind != "port" and unknown_at(name, cycle) for name, (kind, _) in
                                       flat.cone(inputs[1:2]).items()):
                cone.update(flat.cone(inputs[3:]))
            unknown = [name for name, (kind, _) in cone.items() if kind in ("flop", "macro") and unknown_at(name, cycle)]
            ports = [name for name, (kind, _) in cone.items() if kind == "port"]
            if not unknown:
                print(f"trace:   no unknown flop or macro bit in the cone at cycle {cycle}; ports in it: {ports[:8]}")
                break
            # a bit that went unknown lately set this one off; bits never known were masked before
            unknown.sort(key=lambda name: (since(name) < 0, -since(name), name))
            groups = {}
            for name in unknown:
                groups.setdefault(register(name), []).append(name)
            print(f"trace:   cycle {cycle}: {len(unknown)} unknown bits in the cone, registers "
                  + ", ".join(f"{group} ({len(names)})" for group, names in list(groups.items())[:6]))
            element = unknown[0]
            print(f"trace:   <- {describe(element)}")
            if status.get(element, (0, -1))[0] < 0 or cone[element][0] == "macro":
                break


def element_inputs(flat, element):
    """The input nets of a recorded flop, or None for a macro output bit."""
    if " rdata_out[" in element:
        return None
    lane, _, name = element.rpartition("/")
    netlist = flat.lane if lane else flat.top
    connections = netlist.by_name.get(name)
    if connections is None:
        return None
    prefix = f"{lane}/" if lane else ""
    return [prefix + connections[pin][0] for pin in ("D", "SE", "CLK", "SI") if pin in connections]


def main():
    command = sys.argv[1]
    if command == "chains":
        print(json.dumps(chains(*sys.argv[2:4]), indent=1))
    elif command == "includes":
        includes(*sys.argv[2:6])
    elif command == "watch":
        watch(*sys.argv[2:7])
    elif command == "trace":
        trace(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    else:
        raise SystemExit(f"unknown command {command}")


if __name__ == "__main__":
    main()
