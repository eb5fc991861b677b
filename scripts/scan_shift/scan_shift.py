#!/usr/bin/env python3
"""Shift a pseudo-random sequence through every scan chain of a final netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram/lib"
HARD_BLOCKS = ["tone_partition"]

COMPARED_BITS = 1000
HALF_PERIOD = 25                    # ns, 20 MHz shift on every clock
THREADS = 3


class CheckError(Exception):
    pass


# CHAIN LIST
def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[4].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        chains.append({
            "chain": int(fields[0]),
            "clock": fields[1],
            "scan_in": fields[2],
            "scan_out": fields[3],
            "flops": int(fields[4]),
        })
    if not chains:
        raise CheckError(f"{path}: no chains listed")
    numbers = [chain["chain"] for chain in chains]
    if len(set(numbers)) != len(numbers):
        raise CheckError(f"{path}: a chain is listed twice")
    if any(chain["flops"] == 0 for chain in chains):
        raise CheckError(f"{path}: a chain has no flops")
    return chains


# NETLIST
def module_body(path, name):
    text = path.read_text()
    match = re.search(rf"^\s*module\s+{re.escape(name)}\s*\((.*?)^\s*endmodule",
                      text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no module {name}")
    return match.group(1)


def read_ports(body):
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);",
                              body, re.M)
    for direction, msb, lsb, names in declarations:
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb or 0), int(lsb or 0), bool(msb))
    if not ports:
        raise CheckError("the design has no ports")
    return ports


def read_masters(body):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    return set(masters) - keywords


def module_names(path):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", path.read_text(), re.M))


# MODELS
def run(command, log, cwd=None):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if status.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed, see {log}\n" + "\n".join(tail))


def build_models(netlist, design, blocks, work):
    sources = [netlist]
    masters = read_masters(module_body(netlist, design))
    for block, block_netlist in blocks.items():
        if block in masters:
            if not block_netlist.is_file():
                raise CheckError(f"missing netlist {block_netlist}")
            sources.insert(0, block_netlist)
            masters |= read_masters(module_body(block_netlist, block))
            masters.discard(block)

    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
         f"write_verilog -noattr {cells}"], work / "cells.log")
    models = module_names(cells) | module_names(HERE / "cells.v")

    # SRAMs are on no chain, so their outputs are left undriven.
    srams = sorted(master for master in masters if master.startswith("RM_IHPSG13"))
    stubs = []
    if srams:
        reads = ""
        for sram in srams:
            liberty = SRAM_LIBERTY / f"{sram}_typ_1p20V_25C.lib"
            if not liberty.is_file():
                raise CheckError(f"no Liberty for {sram}")
            reads += f"read_liberty -lib {liberty}; "
        stubs = [work / "srams.v"]
        run(["yosys", "-q", "-p", f"{reads}write_verilog -noattr -blackboxes {stubs[0]}"],
            work / "srams.log")
        models |= module_names(stubs[0])

    missing = sorted(masters - models)
    if missing:
        raise CheckError("no model for " + ", ".join(missing))
    return [cells, HERE / "cells.v"] + stubs + sources


# TESTBENCH
def port_bit(name):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match:
        raise CheckError(f"cannot read port name {name}")
    return match.group(1), int(match.group(2)) if match.group(2) else None


def testbench(design, ports, chains, cycles):
    clocks = {chain["clock"] for chain in chains}
    stimulus = {port_bit(chain["scan_in"]): index for index, chain in enumerate(chains)}
    response = {port_bit(chain["scan_out"]): index for index, chain in enumerate(chains)}
    for (name, bit), direction in [(key, "input") for key in stimulus] + \
                                  [(key, "output") for key in response]:
        port = ports.get(name)
        if not port or port[0] != direction or (bit is None) == port[3] or \
                (bit is not None and not min(port[1:3]) <= bit <= max(port[1:3])):
            label = name if bit is None else f"{name}[{bit}]"
            raise CheckError(f"{design} has no {direction} {label}")
    missing = clocks - set(ports)
    if missing:
        raise CheckError(f"{design} has no clock port " + ", ".join(sorted(missing)))

    lines = ["module scan_shift_tb;", ""]
    lines.append(f"  logic [{len(chains) - 1}:0] stimulus = '0;")
    lines.append(f"  logic [{len(chains) - 1}:0] response;")
    lines.append("  logic clock = 1'b0;")
    lines.append("  logic [63:0] state = 64'h9e3779b97f4a7c15;")
    lines.append("")

    connections = []
    outputs = []
    for name, (direction, msb, lsb, vector) in ports.items():
        bits = list(range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)) if vector else [None]
        if direction == "output":
            if any((name, bit) in response for bit in bits):
                width = f"[{msb}:{lsb}] " if vector else ""
                lines.append(f"  wire {width}out_{name};")
                connections.append(f".{name}(out_{name})")
                outputs += [(name, bit) for bit in bits if (name, bit) in response]
            else:
                connections.append(f".{name}()")
            continue
        if name in clocks or name.startswith("clk"):
            connections.append(f".{name}(clock)")
            continue
        held = "1'b1" if name in ("test_mode", "scan_en") or re.fullmatch(r"rst\w*_n", name) else "1'b0"
        values = [f"stimulus[{stimulus[(name, bit)]}]" if (name, bit) in stimulus else held
                  for bit in bits]
        connections.append(f".{name}({{{', '.join(values)}}})" if vector else f".{name}({values[0]})")

    for name, bit in outputs:
        source = f"out_{name}" + ("" if bit is None else f"[{bit}]")
        lines.append(f"  assign response[{response[(name, bit)]}] = {source};")
    lines.append("")
    lines.append(f"  {design} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        "  // Scan data changes on the falling edge and scan_out is read just",
        "  // before the rising one, when every lockup latch is transparent.",
        "  initial begin",
        "    int trace;",
        "    trace = $fopen(\"trace.txt\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      state ^= state << 13;",
        "      state ^= state >> 7;",
        "      state ^= state << 17;",
        f"      stimulus = state[{len(chains) - 1}:0];",
        f"      #{HALF_PERIOD - 5};",
        "      $fdisplay(trace, \"%b %b\", stimulus, response);",
        f"      #5 clock = 1'b1;",
        f"      #{HALF_PERIOD} clock = 1'b0;",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# SIMULATION
def simulate(sources, work):
    command = [
        "verilator", "--binary", "-j", str(THREADS), "--top-module", "scan_shift_tb",
        "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "-Mdir", str(work / "obj"), "-o", "scan_shift",
        str(work / "scan_shift_tb.sv")] + [str(source) for source in sources]
    run(command, work / "verilator.log")
    (work / "trace.txt").unlink(missing_ok=True)

    # Every flop, latch and undriven net starts at a random value, which stands
    # in for X in a two-state simulator: a chain that passes on state that
    # scan_in never set would have to guess 1000 random bits.
    run([str(work / "obj/scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
        work / "simulation.log", cwd=work)


def read_trace(path, count):
    stimulus, response = [], []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != count or len(fields[1]) != count:
            raise CheckError(f"{path}: cannot read '{line}'")
        stimulus.append(fields[0][::-1])
        response.append(fields[1][::-1])
    return stimulus, response


# CHECK
def check_chain(chain, index, stimulus, response):
    flops = chain["flops"]
    sent = "".join(row[index] for row in stimulus)
    seen = "".join(row[index] for row in response)
    compared = seen[flops:]
    expected = sent[:len(sent) - flops]
    unknown = sum(bit not in "01" for bit in compared)
    wrong = sum(a != b for a, b in zip(compared, expected))
    if wrong == 0 and unknown == 0:
        return True, f"PASS, {len(compared)} bits"

    message = f"FAIL, {wrong} of {len(compared)} bits differ"
    if unknown:
        message += f", {unknown} unknown"
    if len(set(compared)) == 1:
        message += f", stuck at {compared[0]}"
    else:
        for delay in range(len(seen) - 64):
            if seen[delay:] == sent[:len(sent) - delay]:
                message += f", scan_out follows scan_in after {delay} cycles"
                break
    first = next(cycle for cycle, (a, b) in enumerate(zip(compared, expected)) if a != b)
    return False, message + f", first at cycle {first + flops}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--flow", type=Path, default=ROOT / "build/flow",
                        help="ORFS build folders, default: build/flow")
    parser.add_argument("--netlist", type=Path, help="default: the design's 6_final.v")
    parser.add_argument("--chains", type=Path, help="default: scan_chains.txt beside it")
    parser.add_argument("--work", type=Path, help="default: build/scan_shift/DESIGN")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a hardened block, default: its 6_final.v")
    arguments = parser.parse_args()

    flow = arguments.flow.absolute()
    results = flow / arguments.design / "results"
    netlist = (arguments.netlist or results / "6_final.v").absolute()
    chain_file = (arguments.chains or results / "scan_chains.txt").absolute()
    work = (arguments.work or ROOT / "build/scan_shift" / arguments.design).absolute()
    start = time.time()

    try:
        blocks = {block: flow / block / "results/6_final.v" for block in HARD_BLOCKS}
        for setting in arguments.block:
            name, _, path = setting.partition("=")
            if not path:
                raise CheckError(f"cannot read --block {setting}")
            blocks[name] = Path(path).absolute()
        for path in (netlist, chain_file):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        work.mkdir(parents=True, exist_ok=True)
        chains = read_chains(chain_file)
        ports = read_ports(module_body(netlist, arguments.design))
        cycles = max(chain["flops"] for chain in chains) + COMPARED_BITS
        (work / "scan_shift_tb.sv").write_text(
            testbench(arguments.design, ports, chains, cycles))
        sources = build_models(netlist, arguments.design, blocks, work)
        simulate(sources, work)
        stimulus, response = read_trace(work / "trace.txt", len(chains))
        if len(stimulus) != cycles:
            raise CheckError(f"the simulation stopped after {len(stimulus)} of {cycles} cycles")
    except (CheckError, OSError) as error:
        print(f"SCAN SHIFT FAIL {arguments.design}: {error}")
        return 1

    failures = 0
    for index, chain in enumerate(chains):
        passed, message = check_chain(chain, index, stimulus, response)
        failures += not passed
        print(f"chain {chain['chain']} {chain['clock']} {chain['scan_in']} -> "
              f"{chain['scan_out']} {chain['flops']} flops: {message}")

    verdict = "PASS" if failures == 0 else f"FAIL ({failures} of {len(chains)} chains)"
    print(f"SCAN SHIFT {verdict} {arguments.design}, {cycles} cycles, "
          f"{time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
