"""Run-time views of the IHP SG13G2 kit for the project's own simulations."""

import json
import os
import re
import subprocess
from pathlib import Path

SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


class KitError(Exception):
    pass


def root():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise KitError("PDK_ROOT is not set")
    path = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    if not path.is_dir():
        raise KitError(f"missing {path}")
    return path


def need(path):
    path = Path(path)
    if not path.is_file():
        raise KitError(f"missing {path}")
    return path


def liberty():
    """The typical Liberty files, which give functions and pins."""
    kit = root()
    files = [need(kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for sram in SRAMS:
        files.append(need(kit / "sg13g2_sram" / "lib" / f"{sram}_typ_1p20V_25C.lib"))
    return files


def sram_models():
    kit = root() / "sg13g2_sram" / "verilog"
    return [need(kit / f"{sram}.v") for sram in SRAMS] + [
        need(kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def run(command, log):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise KitError(f"{command[0]} failed, see {log}: " + " | ".join(tail))


def elaborate_rtl(work):
    """The RTL as plain Verilog, because Icarus cannot read its SystemVerilog."""
    project = Path(__file__).resolve().parents[1]
    design = json.loads((project / "design.json").read_text())
    sources = " ".join(str(project / path) for path in design["files"])
    reads = "; ".join(f"read_liberty -lib {path}" for path in liberty())
    out = Path(work) / "cebalrai_roi_rtl.v"
    script = (f"{reads}; read_slang --keep-hierarchy --ignore-assertions {sources}; "
              f"hierarchy -check -top cebalrai_roi; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; write_verilog -noattr {out}")
    run(["yosys", "-q", "-p", script], Path(work) / "elaborate.log")
    return out


def blackboxes(work):
    """Port declarations of every kit cell and SRAM, for netlist tracing."""
    out = Path(work) / "cells_blackbox.v"
    reads = "; ".join(f"read_liberty -lib {path}" for path in liberty())
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -blackboxes -noattr {out}"], Path(work) / "cells_blackbox.log")
    return out


def liberty_models(work):
    """Two-state cell models built from the Liberty functions, SRAMs as empty shells.

    The integrated clock gates have no function there and must come from elsewhere.
    """
    cells, *srams = liberty()
    out = Path(work) / "cells_liberty.v"
    shells = Path(work) / "srams_blackbox.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cells}; write_verilog -noattr {out}"],
        Path(work) / "cells_liberty.log")
    reads = "; ".join(f"read_liberty -lib {path}" for path in srams)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -blackboxes -noattr {shells}"], Path(work) / "srams_blackbox.log")
    return [out, shells]


def icarus_models(work, clock_to_q_ns=0.0):
    """The kit's cell models with the specify entries that Icarus rejects taken out.

    Icarus stops at an ifnone condition on an edge-sensitive path, and every such
    entry repeats an unconditional path of the same cell. With clock_to_q_ns, the
    flip-flops and latches get that delay on their outputs, so that a zero-delay
    netlist does not race through its clock tree.
    """
    kit = root() / "sg13g2_stdcell" / "verilog"
    text = need(kit / "sg13g2_stdcell.v").read_text()
    text = re.sub(r"^\s*ifnone\s*\n[^\n]*\n", "", text, flags=re.M)
    if clock_to_q_ns:
        text = re.sub(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #{clock_to_q_ns} (\2, ", text, flags=re.M)
    out = Path(work) / "cells_icarus.v"
    out.write_text(text)
    return [out, need(kit / "sg13g2_udp.v")]


def plain_name(name):
    """An escaped Verilog name as a plain one, so that Icarus can find it from an SDF file."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    text = "".join(char if char.isalnum() or char == "_" else f"_x{ord(char):02x}_" for char in name)
    return text if re.match(r"[A-Za-z_]", text) else "n_" + text


def simulation_copy(path, work, plain=False):
    """A copy of a netlist in which no net shares a name with a cell instance.

    OpenROAD names a tie cell after the net that it drives, and neither Icarus
    nor Verilator accepts that, so the net is renamed. With plain, every escaped
    name becomes a plain one, because Icarus splits SDF instance paths at
    escaped dividers.
    """
    declaration = re.compile(r"^\s*(?:wire|input|output|inout)\s*(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;")
    header = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    lines = Path(path).read_text().splitlines()
    modules = []
    for number, line in enumerate(lines):
        if line.startswith("module"):
            modules.append((number, set(), set()))
        elif modules:
            match = declaration.match(line)
            if match:
                modules[-1][1].add(match.group(1))
            match = header.match(line)
            if match and match.group(1) not in ("module", "assign"):
                modules[-1][2].add(match.group(2))
    starts = [number for number, _, _ in modules] + [len(lines)]
    first = lines[starts[0]].split()[1].split("(")[0] if modules else Path(path).stem
    escaped = re.compile(r"\\(\S+)")
    for index, (start, nets, instances) in enumerate(modules):
        clashes = nets & instances
        pattern = re.compile("|".join(rf"(?<![\w\\$]){re.escape(name)}(?![\w$])" for name in sorted(clashes))) \
            if clashes else None
        for number in range(start, starts[index + 1]):
            line = lines[number]
            if pattern:
                match = header.match(line)
                cut = match.end() if match else 0
                line = line[:cut] + pattern.sub(lambda found: found.group() + "_net", line[cut:])
            if plain:
                line = escaped.sub(lambda found: plain_name(found.group(1)), line)
            lines[number] = line
    copy = Path(work) / f"sim_{first}.v"
    copy.write_text("\n".join(lines) + "\n")
    return copy


def sdf_name(text):
    """An SDF path with its escaped parts turned into the plain names of simulation_copy."""
    parts = []
    current = ""
    escaped = False
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            current += text[index + 1]
            escaped = True
            index += 2
            continue
        if char == "/":
            parts.append((current, escaped))
            current = ""
            escaped = False
        else:
            current += char
        index += 1
    parts.append((current, escaped))
    return "/".join(plain_name(part) if was_escaped else part for part, was_escaped in parts)


def sdf_tree(text):
    """An SDF file as nested lists of atoms."""
    root = []
    stack = [root]
    for token in re.finditer(r'\(|\)|"[^"]*"|[^\s()]+', text):
        value = token.group()
        if value == "(":
            item = []
            stack[-1].append(item)
            stack.append(item)
        elif value == ")":
            stack.pop()
        else:
            stack[-1].append(value)
    return root[0]


def latest(value):
    """One delay from an OpenSTA triple, the larger of min and max, in an SDF list."""
    numbers = [float(number) for number in value[0].split(":") if number] if value else []
    return max(numbers) if numbers else None


def sdf_copy(path, out):
    """An SDF file that Icarus reads, with each cell's delays from an OpenSTA SDF.

    Icarus takes the typical value of a triple, which OpenSTA leaves empty, and
    needs hours for tens of thousands of INTERCONNECT entries. The copy keeps one
    value, drops the conditional IOPATH entries (Icarus puts an unconditional one
    on every path between the same pins) and adds each net's largest wire delay
    to the IOPATH entries of its driver. Wires delay rise and fall alike, so the
    width of a clock phase still comes from the cells.
    """
    tree = sdf_tree(Path(path).read_text())
    wire = {}
    cells = []
    for item in tree[1:]:
        if not isinstance(item, list) or item[0] != "CELL":
            continue
        celltype = next(part for part in item if isinstance(part, list) and part[0] == "CELLTYPE")[1].strip('"')
        instance = next(part for part in item if isinstance(part, list) and part[0] == "INSTANCE")
        for delay in (part for part in item if isinstance(part, list) and part[0] == "DELAY"):
            for block in delay[1:]:
                for entry in block[1:]:
                    if isinstance(entry, list) and entry[0] == "INTERCONNECT":
                        driver = sdf_name(entry[1])
                        values = [latest(value) for value in entry[3:5]]
                        values = [value for value in values if value is not None]
                        if values:
                            wire[driver] = max(wire.get(driver, 0.0), *values)
        if (celltype.startswith("sg13g2_") or celltype in SRAMS) and len(instance) > 1:
            cells.append((celltype, sdf_name(instance[1]), item))

    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', " (DIVIDER /)", " (TIMESCALE 1ns)"]
    for celltype, instance, item in cells:
        paths = {}
        for delay in (part for part in item if isinstance(part, list) and part[0] == "DELAY"):
            for block in delay[1:]:
                for entry in block[1:]:
                    if not isinstance(entry, list) or entry[0] != "IOPATH" or isinstance(entry[1], list):
                        continue
                    source, sink = entry[1], entry[2]
                    extra = wire.get(f"{instance}/{sink}", 0.0)
                    values = [latest(value) for value in entry[3:5]]
                    values = [None if value is None else value + extra for value in values]
                    # an SRAM's bus outputs share one path in its model, which takes the slowest bit
                    key = (source, sink.split("[")[0])
                    if key in paths:
                        values = [value if old is None else old if value is None else max(old, value)
                                  for old, value in zip(paths[key], values)]
                    paths[key] = values
        if paths:
            lines.append(f' (CELL (CELLTYPE "{celltype}") (INSTANCE {instance})')
            lines.append("  (DELAY (ABSOLUTE")
            for (source, sink), values in paths.items():
                text = " ".join("()" if value is None else f"({value:.4f})" for value in values)
                lines.append(f"    (IOPATH {source} {sink} {text})")
            lines.append("  ))")
            lines.append(" )")
    lines.append(")")
    Path(out).write_text("\n".join(lines) + "\n")
    return len(cells), len(wire)
