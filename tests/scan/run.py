"""Scan shift simulation of the final netlists through every chain."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "scripts"))
import kit  # noqa: E402

WRITE_NETLIST = """
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master isFiller] || [$master getType] in {{CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP}}}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def fail(text):
    print(f"FAIL scan: {text}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="cebalrai_roi", choices=["cebalrai_roi", "roi_sector"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--odb", help="write the netlist from this database instead")
    parser.add_argument("netlists", nargs="*")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(path) for path in arguments.netlists]
    try:
        if arguments.odb:
            odb = kit.need(arguments.odb)
            netlists = [work / f"{arguments.top}.v"]
            script = work / "write_netlist.tcl"
            script.write_text(WRITE_NETLIST.format(odb=odb, netlist=netlists[0]))
            kit.run(["openroad", "-no_splash", "-exit", str(script)], work / "write_netlist.log")
        if not netlists:
            return fail("no netlist given")
        for path in netlists:
            kit.need(path)
        blackboxes = kit.blackboxes(work)
        models = kit.liberty_models(work)
    except kit.KitError as error:
        return fail(error)

    header = work / "chains.svh"
    trace = subprocess.run([sys.executable, str(HERE / "chains.py"), "--top", arguments.top,
                            "--cells", str(blackboxes), "--json", str(work / "chains.json"),
                            "--header", str(header)] + [str(path) for path in netlists])
    if trace.returncode != 0:
        return 1

    level = ["+define+LEVEL_SECTOR"] if arguments.top == "roi_sector" else []
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
               "--top-module", "scan_tb", "-Mdir", str(build), "-o", "scan_sim", f"-I{work}",
               "-CFLAGS", "-O1"] + level + [str(path) for path in models] + [str(HERE / "clock_gates.sv")] + \
              [str(kit.simulation_copy(path, work)) for path in netlists] + [str(HERE / "scan_tb.sv")]
    try:
        kit.run(command, work / "verilator.log")
        kit.run([str(build / "scan_sim")], work / "scan_sim.log")
    except kit.KitError as error:
        return fail(error)

    log = (work / "scan_sim.log").read_text()
    print(log.strip())
    if not re.search(r"^PASS scan:", log, re.M) or re.search(r"^FAIL", log, re.M):
        if not re.search(r"^FAIL", log, re.M):
            return fail(f"the simulation ended without a verdict, see {work / 'scan_sim.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
