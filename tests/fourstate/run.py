"""Four-state simulation in Icarus of the whole design, RTL or netlists."""

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import kit  # noqa: E402


def fail(text):
    print(f"FAIL fourstate: {text}")
    return 1


def one_bit_outputs(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+\\?{top}\b", text, re.M)
    if not start:
        raise kit.KitError(f"no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    names = re.findall(r"^\s*output\s+(?:wire\s+|reg\s+|logic\s+)?(\\?\S+?)\s*;", body, re.M)
    if not names:
        raise kit.KitError(f"no 1-bit output found in {top}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("netlists", nargs="*", help="final netlists of every level; the RTL when none is given")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.netlists:
            sources = [kit.simulation_copy(kit.need(path), work) for path in arguments.netlists]
            top_source = next((path for path in sources if re.search(r"^\s*module\s+cebalrai_roi\b",
                                                                        path.read_text(), re.M)), None)
            if top_source is None:
                return fail("no netlist holds module cebalrai_roi")
            delay = 0.1
        else:
            sources = [kit.elaborate_rtl(work)]
            top_source = sources[0]
            delay = 0.0
        # the kit's cell models are read through kit.icarus_models, which drops the ifnone entries Icarus rejects
        cells = kit.icarus_models(work, clock_to_q_ns=delay)
        outputs = one_bit_outputs(top_source, "cebalrai_roi")
    except kit.KitError as error:
        return fail(error)

    lines = []
    for name in outputs:
        lines.append(f"always @(dut.{name} or checking)")
        lines.append(f"  if (checking && (dut.{name} === 1'bx || dut.{name} === 1'bz)) "
                     f"unknown_output(\"{name}\", dut.{name});")
    (work / "fourstate_outputs.svh").write_text("\n".join(lines) + "\n")
    print(f"fourstate: {len(outputs)} one-bit outputs watched: {', '.join(outputs)}")

    simulation = work / "fourstate.vvp"
    try:
        kit.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "fourstate_tb", f"-I{work}",
                 str(HERE / "fourstate_tb.sv")] + [str(path) for path in sources + cells + kit.sram_models()],
                work / "iverilog.log")
        kit.run(["vvp", "-n", str(simulation)], work / "fourstate.log")
    except kit.KitError as error:
        return fail(error)

    log = (work / "fourstate.log").read_text()
    print("\n".join(line for line in log.splitlines() if re.match(r"(PASS|FAIL|fourstate)", line)))
    if re.search(r"^FAIL", log, re.M):
        return 1
    if not re.search(r"^PASS fourstate", log, re.M):
        return fail(f"the simulation ended without a verdict, see {work / 'fourstate.log'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
