#!/usr/bin/env python3
import re
import sys

netlist_path, report_path = sys.argv[1:3]

report = {}
for line in open(report_path):
    words = line.split()
    if words and words[0] == "chain":
        chain = int(words[1])
        report[chain] = []
    elif words:
        report[chain].append((words[0] == "lockup", words[-1].replace("\\", "")))

# instances and the driver of every net
text = open(netlist_path).read()
body = text.split(");", 1)[1]
cells = {}
driver = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
    cell, name, pins = match.groups()
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    cells[name] = (cell, connections)
    for pin, net in connections.items():
        if pin in ("Q", "X", "Y"):
            driver[net] = name
for source, target in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
    driver[source] = target


def clock_root(net):
    # clock tree buffers split a clock into leaf nets, so compare the nets above them
    while net in driver and driver[net] in cells and cells[driver[net]][0].startswith("sg13g2_buf"):
        net = cells[driver[net]][1]["A"]
    return net


# walk each chain back from its scan_out through buffers, lockup latches and scan flops
failures = 0
for chain in sorted(report):
    net = "scan_out[%d]" % chain
    path = []
    problem = None
    while net != "scan_in[%d]" % chain:
        name = driver.get(net)
        if name is None:
            problem = "net %s has no driver" % net
            break
        if name not in cells:
            net = name
            continue
        cell, connections = cells[name]
        if cell.startswith("sg13g2_sdfrbp"):
            path.append((False, name))
            net = connections["SCD"]
        elif cell.startswith("sg13g2_dllrq"):
            path.append((True, name))
            net = connections["D"]
        elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = connections["A"]
        else:
            problem = "%s (%s) is on the chain" % (name, cell)
            break
        if len(path) > 100000:
            problem = "the chain loops"
            break
    path.reverse()

    # a lockup latch must be open while the clock of the flop before it is low
    for index, (latch, name) in enumerate(path):
        if problem is None and latch and index > 0:
            launch = path[index - 1][1]
            if clock_root(cells[launch][1]["CLK"]) != clock_root(cells[name][1]["GATE_N"]):
                problem = "lockup latch %s is not gated by the clock of %s" % (name, launch)

    plain = [(latch, name.lstrip("\\")) for latch, name in path]

    if problem is None and plain != report[chain]:
        index = next((i for i, (a, b) in enumerate(zip(plain, report[chain])) if a != b),
                     min(len(plain), len(report[chain])))
        problem = "differs from the report at position %d (%d elements traced, %d reported)" % (
            index, len(path), len(report[chain]))
    flops = sum(1 for latch, name in path if not latch)
    latches = len(path) - flops
    if problem is None:
        print("chain %d: %d flops, %d lockup latches, order as reported" % (chain, flops, latches))
    else:
        failures += 1
        print("chain %d: %s" % (chain, problem))

if failures or len(report) == 0:
    print("CHAIN ORDER FAIL")
    sys.exit(1)
print("CHAIN ORDER PASS")
