"""Scan chains of a netlist, traced from scan_in to scan_out."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd\d|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
LOCKUP = re.compile(r"^sg13g2_dll\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)\w*$")
NAND = re.compile(r"^sg13g2_nand2_\w+$")
# the clk_sys tree starts behind the layout's copy of the core test mux
TEST_MUX_OUTPUT = re.compile(r"(^|/)(u_test_mux_\w+/u_nand_out|clock_replica_3)$")


def scan_sinks(design, net, outputs):
    """Scan elements and chain outputs reached from a net through buffers and inverters."""
    sinks = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            sinks.append(("port", outputs[net], inverted))
        for instance, pin in design.loads.get(net, []):
            cell = design.leaves[instance]
            if PASS_THROUGH.match(cell) and pin == "A":
                pending.append((design.net(instance, "X"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((design.net(instance, "Y"), not inverted))
            elif SCAN_FLOP.match(cell) and pin == "SCD":
                sinks.append(("flop", instance, inverted))
            elif LOCKUP.match(cell) and pin == "D":
                sinks.append(("lockup", instance, inverted))
    return sinks


def flop_output(design, instance, outputs):
    """The output of a scan flop that carries the chain on, and whether it inverts."""
    found = []
    for pin, inverted in (("Q", False), ("Q_N", True)):
        net = design.net(instance, pin)
        if net is None:
            continue
        sinks = scan_sinks(design, net, outputs)
        if sinks:
            found.append((net, inverted))
    return found


def clock_root(design, instance, pin):
    """The root of a clock pin, past buffers, inverters and clock gates, and whether it arrives inverted."""
    net = design.net(instance, pin)
    inverted = False
    while True:
        drivers = design.drivers.get(net, [])
        if not drivers:
            return net, inverted
        driver, _ = drivers[0]
        cell = design.leaves[driver]
        if PASS_THROUGH.match(cell):
            net = design.net(driver, "A")
        elif INVERTER.match(cell):
            net = design.net(driver, "A")
            inverted = not inverted
        elif CLOCK_GATE.match(cell):
            net = design.net(driver, "CLK")
        elif NAND.match(cell) and tied_high(design, design.net(driver, "B")):
            net = design.net(driver, "A")
            inverted = not inverted
        else:
            return driver, inverted


def tied_high(design, net):
    if net == "const:1":
        return True
    drivers = design.drivers.get(net, [])
    return len(drivers) == 1 and design.leaves[drivers[0][0]].startswith("sg13g2_tiehi")


def trace(design, scan_in, outputs):
    net = design.port(scan_in)
    inverted = False
    flops = []
    lockups = []
    seen = set()
    while True:
        sinks = scan_sinks(design, net, outputs)
        after = flops[-1] if flops else scan_in
        if len(sinks) != 1:
            names = ", ".join(sink[1] for sink in sinks[:4]) or "nothing"
            raise netlist.NetlistError(f"{len(sinks)} scan sinks after {after}: {names}")
        kind, item, through_inverter = sinks[0]
        inverted ^= through_inverter
        if kind == "port":
            return {"in": scan_in, "out": item, "flops": flops, "lockups": lockups, "inverted": inverted}
        if item in seen:
            raise netlist.NetlistError(f"the chain from {scan_in} reaches {item} twice")
        seen.add(item)
        if kind == "lockup":
            lockups.append(item)
            net = design.net(item, "Q")
            continue
        flops.append(item)
        onward = flop_output(design, item, outputs)
        if len(onward) != 1:
            raise netlist.NetlistError(f"{item} continues the chain on {len(onward)} outputs")
        net, flop_inverted = onward[0]
        inverted ^= flop_inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="blackbox models of the kit's cells and macros")
    parser.add_argument("--json", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--rate-select", default="rate_full", help="register name of the rate select")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    for path in arguments.netlists + [arguments.cells]:
        if not Path(path).is_file():
            print(f"FAIL scan: missing {path}")
            return 1
    try:
        design = netlist.Design(netlist.read(arguments.netlists), arguments.top,
                                netlist.read([arguments.cells]))
        top = design.top
        if "scan_in" not in top.directions or "scan_out" not in top.directions:
            raise netlist.NetlistError(f"{arguments.top} has no scan_in and scan_out ports")
        inputs = top.bits("scan_in")
        outputs = {design.port(bit): bit for bit in top.bits("scan_out")}
    except netlist.NetlistError as error:
        print(f"FAIL scan: {error}")
        return 1
    chains = []
    broken = 0
    for bit in reversed(inputs):
        try:
            chains.append(trace(design, bit, outputs))
        except netlist.NetlistError as error:
            print(f"FAIL scan: {error}")
            chains.append({"in": bit, "out": "none", "flops": [], "lockups": [], "inverted": False})
            broken += 1

    all_flops = [name for name, cell in design.leaves.items() if SCAN_FLOP.match(cell)]
    chained = {name for chain in chains for name in chain["flops"]}
    rate = []
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            if arguments.rate_select in name:
                rate.append(name)
                print(f"rate select {name} is flop {position} of chain {index}, "
                      "so every pattern toggles it")
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['in']} to {chain['out']}, {len(chain['flops'])} flops, "
              f"{len(chain['lockups'])} lockup latches{', inverted' if chain['inverted'] else ''}")
    print(f"{len(chained)} of {len(all_flops)} scan flops in {len(chains)} chains")

    Path(arguments.json).write_text(json.dumps({"chains": chains, "scan_flops": len(all_flops),
                                                "rate_select": rate}, indent=1))
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join("1" if chain["inverted"] else "0" for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
    ]
    Path(arguments.header).write_text("\n".join(lines) + "\n")

    failures = []
    if broken:
        failures.append(f"{broken} of {len(chains)} chains could not be traced")
    if chained != set(all_flops):
        failures.append(f"{len(set(all_flops) - chained)} scan flops lie on no chain")
    for index, chain in enumerate(chains):
        if chain["out"] != f"scan_out[{index}]":
            failures.append(f"chain {index} ends on {chain['out']}")
        if not chain["flops"]:
            failures.append(f"chain {index} holds no flop")
    # chains 0 to 7 run through the partitions in pairs and 8 and 9 stay in the top
    if len(chains) == 10:
        if not rate:
            failures.append(f"no flop named {arguments.rate_select} on any chain")
        for index, chain in enumerate(chains):
            owner = f"u_sector{index // 2}/" if index < 8 else None
            for name in chain["flops"]:
                if (owner and not name.startswith(owner)) or (not owner and name.startswith("u_sector")):
                    failures.append(f"chain {index} passes through {name}")
                    break
    # The bench counts one shift cycle a flop, which holds only while every
    # element moves on the rising edge of clk_scan. A zero-delay run cannot
    # show a lockup latch that opens on the capturing edge, so edges are
    # checked on the netlist.
    ports = set(top.directions)
    for index, chain in enumerate(chains):
        elements = [(name, "CLK") for name in chain["flops"]] + [(name, "GATE_N") for name in chain["lockups"]]
        untraced = []
        falling = []
        for name, pin in elements:
            root, inverted = clock_root(design, name, pin)
            if root not in ports and not TEST_MUX_OUTPUT.search(root):
                untraced.append(f"{name} from {root}")
            elif inverted:
                falling.append(name)
        if untraced:
            failures.append(f"chain {index}: {len(untraced)} clocks not traced to a test mux, such as {untraced[0]}")
        if falling:
            failures.append(f"chain {index}: {len(falling)} elements on the falling edge of clk_scan "
                            f"(flops shifting, lockup latches closing on it): {', '.join(falling[:6])}")
    for failure in failures:
        print(f"FAIL scan: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
