#!/usr/bin/env python3
# Damaged netlist copies for the checks' self-tests
import re
import sys


def cut_chain(text):
    """Tie the scan input of the middle scan flop low, so the chain ends there."""
    flops = [match for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M)]
    flop = flops[len(flops) // 2]
    body = flop.group(0)
    cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
    print(f"damage: scan input of {flop.group(1)} (flop {len(flops) // 2} of {len(flops)}) tied low")
    return text.replace(body, cut)


def unclamp(text):
    """Replace one clamp AND of lane 0's first result bit by a buffer of its data input."""
    pattern = re.compile(r"^\s*AND2x2_ASAP7_75t_R\s+(\\\S*u_clamp\S*g_bit\[72\]\S*)\s*\((.*?)\);", re.S | re.M)
    cell = next(match for match in pattern.finditer(text) if "0" in re.findall(r"u_clamp(\d)|lane\[(\d)\]", match.group(1))[0])
    body = cell.group(0)
    data = re.search(r"\.A\(([^()]*)\)", body).group(1)
    output = re.search(r"\.Y\(([^()]*)\)", body).group(1)
    print(f"damage: clamp cell {cell.group(1)} replaced by a buffer")
    return text.replace(body, f" BUFx2_ASAP7_75t_R {cell.group(1)} (.A({data}), .Y({output}));")


def unreset(text, port="pwr_iso_ack"):
    """Feed the flop behind an output port its own output, so no reset reaches it."""
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            if pin in ("Y", "QN", "Q"):
                drivers[net.strip()] = match
    net = port
    while True:
        cell = drivers[net]
        pins = dict((pin, value.strip()) for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
        if cell.group(1).startswith(("SDFH", "DFFHQN")):
            break
        net = pins["A"]
    body = cell.group(0)
    cut = re.sub(r"\.D\([^()]*\)", f".D({pins['QN']})", body)
    print(f"damage: flop {cell.group(2)} behind {port} fed from its own output")
    return text.replace(body, cut)


def main():
    command, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    text = {"cut-chain": cut_chain, "unclamp": unclamp, "unreset": unreset}[command](text)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
