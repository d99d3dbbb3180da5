"""Rate-switch simulation in Icarus, on the routed netlists with SDF delays or on the RTL."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import kit  # noqa: E402
import netlist  # noqa: E402

CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|slgcp|lgcp)")


def fail(text):
    print(f"FAIL rateswitch: {text}")
    return 1


def clock_root(design, net, cache):
    """The net at the top of the buffers, inverters and clock gates above a clock pin."""
    trail = []
    while net not in cache:
        trail.append(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            cache[net] = net
            break
        instance, _ = drivers[0]
        cell = design.leaves[instance]
        if not CLOCK_CELL.match(cell):
            cache[net] = net
            break
        upstream = design.net(instance, "CLK" if "gcp" in cell else "A")
        if upstream is None:
            cache[net] = net
            break
        net = upstream
    root = cache[net]
    for item in trail:
        cache[item] = root
    return root


def netlist_watches(netlists, work):
    """The clk_core root pin and one register on each clock net below it, in every level."""
    design = netlist.Design(netlist.read([str(path) for path in netlists]), "cebalrai_roi",
                            netlist.read([str(kit.blackboxes(work))]))
    roots = [instance for instance in design.leaves
             if "/".join(design.hierarchy[instance]).replace(".", "/") == "u_test_mux_core/u_nand_out"]
    if len(roots) != 1:
        raise kit.KitError(f"found {len(roots)} clk_core root cells u_test_mux_core/u_nand_out")
    root_net = design.net(roots[0], "Y")
    watches = [("clk_core root", design.hierarchy[roots[0]], "Y")]
    cache = {}
    chosen = set()
    for instance, cell in sorted(design.leaves.items()):
        if not re.match(r"^sg13g2_s?df", cell):
            continue
        net = design.net(instance, "CLK")
        if net is None or net in chosen or clock_root(design, net, cache) != root_net:
            continue
        chosen.add(net)
        path = design.hierarchy[instance]
        level = path[0] if path[0].startswith("u_sector") else "top"
        watches.append((level, path, "CLK"))
    return watches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", choices=["slow", "fast"], help="simulate the routed netlists with this corner's delays")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=16)
    parser.add_argument("--switches", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    try:
        if arguments.corner:
            out = Path(os.environ.get("SIGNOFF_OUT", "build/signoff"))
            netlists = [kit.need(out / level / "layout" / "final.v") for level in ("cebalrai_roi", "roi_sector")]
            sdf = work / f"{arguments.corner}.sdf"
            environment = dict(os.environ, CHECK_CORNER=arguments.corner, CHECK_MODE="full", SDF_FILE=str(sdf))
            log = work / f"write_sdf_{arguments.corner}.log"
            with open(log, "w") as file:
                result = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit",
                                             str(ROOT / "scripts" / "write_sdf.tcl")],
                                            stdout=file, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
            if result.returncode != 0 or not sdf.is_file():
                print(log.read_text().strip().splitlines()[-1])
                return fail(f"no SDF for the {arguments.corner} corner, see {log}")
            cells, nets = kit.sdf_copy(sdf, work / f"{arguments.corner}_icarus.sdf")
            print(f"rateswitch: {cells} cells and {nets} driven nets annotated at the {arguments.corner} corner")
            sources = [kit.simulation_copy(path, work, plain=True) for path in netlists]
            watches = netlist_watches(netlists, work)
            cell_models = kit.icarus_models(work)
            lines.append(f'initial $sdf_annotate("{work / (arguments.corner + "_icarus.sdf")}", dut);')
        else:
            sources = [kit.elaborate_rtl(work)]
            cell_models = kit.icarus_models(work)
            watches = [("clk_core root", ("u_test_mux_core", "u_nand_out"), "Y")]
            watches += [(f"u_sector{index}", (f"u_sector{index}",), "clk_core") for index in range(4)]
    except (kit.KitError, netlist.NetlistError) as error:
        return fail(error)

    # one watch a clock net, and a summary over each level
    levels = {}
    for index, (level, path, pin) in enumerate(watches):
        reference = "dut." + ".".join(kit.plain_name(part) for part in path) + "." + pin
        name = "/".join(path) + "/" + pin
        lines.append(f'phase_watch #(.NAME("{name}")) watch_{index} (.clock({reference}), .enable(watching));')
        levels.setdefault(level, []).append(index)
    lines.append("task automatic report_watches();")
    lines.append("  realtime shortest;")
    lines.append("  int edges;")
    for level, indices in levels.items():
        lines.append("  shortest = 1.0e9;")
        lines.append("  edges = 0;")
        for index in indices:
            lines.append(f"  if (watch_{index}.shortest_high < shortest) shortest = watch_{index}.shortest_high;")
            lines.append(f"  if (watch_{index}.shortest_low < shortest) shortest = watch_{index}.shortest_low;")
            lines.append(f"  edges += watch_{index}.edges;")
            lines.append(f"  errors += watch_{index}.short_phases;")
            lines.append(f"  if (watch_{index}.edges == 0) fail(\"no clk_core edge at {watches[index][0]} watch {index}\");")
        lines.append(f'  $display("rateswitch: {level}, {len(indices)} clock pins, %0d edges, '
                     f'shortest phase %0.3f ns", edges, shortest);')
    lines.append("endtask")
    (work / "rateswitch_watch.svh").write_text("\n".join(lines) + "\n")
    print(f"rateswitch: watching {len(watches)} clock pins")

    simulation = work / "rateswitch.vvp"
    try:
        kit.run(["iverilog", "-g2012", "-gspecify", "-o", str(simulation), "-s", "rateswitch_tb", f"-I{work}",
                 str(HERE / "phase_watch.sv"), str(HERE / "rateswitch_tb.sv")]
                + [str(path) for path in sources + cell_models + kit.sram_models()], work / "iverilog.log")
        kit.run(["vvp", "-n", str(simulation), f"+seed={arguments.seed}", f"+events={arguments.events}",
                 f"+switches={arguments.switches}"], work / "rateswitch.log")
    except kit.KitError as error:
        return fail(error)

    log = (work / "rateswitch.log").read_text()
    print("\n".join(line for line in log.splitlines() if re.match(r"(PASS|FAIL|rateswitch)", line)))
    if re.search(r"^FAIL", log, re.M):
        return 1
    if not re.search(r"^PASS rateswitch", log, re.M):
        return fail(f"the simulation ended without a verdict, see {work / 'rateswitch.log'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
