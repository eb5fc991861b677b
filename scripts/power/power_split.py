#!/usr/bin/env python3
"""Where release 1.3's partition power goes, from its sign-off folder and an RTL run of the workload."""

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
DESIGN = ROOT / "designs" / "tone_partition_metal.json"
CONFIG = ROOT / "signoff" / "tone_partition_metal.toml"
AFTER_DESIGN = ROOT / "designs" / "tone_partition_power.json"
AFTER_CONFIG = ROOT / "signoff" / "tone_partition_power.toml"
AFTER_SOURCE = "build/power/src"
WORK = ROOT / "build" / "power_split"
PARTITION = "symbol_aligner_tb.dut.u_part0"
WORKLOAD = ["+verilator+seed+1", "+test=workload", "+period_ns=7.0765"]
VOLTS = 1.2
SLEW_NS = 0.07
READ_PJ = 49.634
WRITE_PJ = 63.4365


class Missing(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    return path


# ENABLED REGISTERS
# Load conditions as the RTL writes them, read from the partition's scope.
# Each row gives the module, the register, its flip-flops in the final
# netlist (a pattern on the name without bit and cell suffix), the condition,
# the probe's expression of it and the kind: "enable" holds through a
# multiplexer (a number after it is the count of groups with conditions of
# their own), "gated" sits behind a clock gate whose enable is given, and
# "every" loads in every cycle.
def line_terms(text, lines=8):
    return " + ".join(f"int'({text.format(l=l)})" for l in range(lines))


def register_write(address):
    return f"u_chain.reg_write & (u_chain.reg_addr == 12'h{address:03x})"


REGISTERS = [
    ("delay_regs", "pending[l]", r"u_delay_regs\.pending", "write of 0x010 + l",
     line_terms("u_chain.reg_write & (u_chain.reg_addr == 12'h01{l})"), "enable 8"),
    ("delay_regs", "active[l]", r"u_delay_regs\.active", "symbol_start", "u_input.symbol_start", "enable"),
    ("pilot_capture", "pilot[l]", r"u_pilot\.pilot", "capture of line l",
     line_terms("u_pilot.capture & (u_pilot.line_c11 == 3'd{l})"), "enable 8"),
    ("pilot_capture", "fresh[l]", r"u_pilot\.fresh", "capture or read of line l",
     line_terms("(u_pilot.capture & (u_pilot.line_c11 == 3'd{l})) | (u_pilot.read & (u_pilot.read_line == 3'd{l}))"),
     "enable 8"),
    ("ref_words", "word_first", r"u_ref_words\.word_first", "write of 0x006", register_write(6), "enable"),
    ("ref_words", "word_next", r"u_ref_words\.word_next", "write of 0x007", register_write(7), "enable"),
    ("ref_words", "word_current", r"u_ref_words\.word_current", "word_change", "u_ref_words.word_change", "enable"),
    ("part_regs", "acc_en, lms_en", r"u_regs\.(acc_en|lms_en)", "write of 0x000", register_write(0), "enable"),
    ("part_regs", "step", r"u_regs\.step", "write of 0x001", register_write(1), "enable"),
    ("part_regs", "amplitude", r"u_regs\.amplitude", "write of 0x002", register_write(2), "enable"),
    ("part_regs", "pilot_tone", r"u_regs\.pilot_tone", "write of 0x003", register_write(3), "enable"),
    ("part_regs", "window", r"u_regs\.window", "write of 0x008", register_write(8), "enable"),
    ("part_regs", "seq_error", r"u_regs\.seq_error", "break_seen or clear",
     f"u_input.break_seen | ({register_write(4)} & u_chain.reg_wdata[1])", "enable"),
    ("part_regs", "coef_updated", r"spare_p16_ff", "coef_write, init or clear",
     f"u_pipe_control.coef_write | ~u_bank_access.init_done | ({register_write(4)} & u_chain.reg_wdata[2])", "enable"),
    ("chain_node", "unicast_write, _addr, _wdata", r"u_chain\.unicast_(write|addr|wdata)", "take", "u_chain.take",
     "enable"),
    ("chain_node", "cast_reg_addr, _wdata", r"u_chain\.cast_reg_(addr|wdata)", "register broadcast",
     "u_chain.take_broadcast & ~u_chain.arrival_bank", "enable"),
    ("chain_node", "cast_bank_addr, _wdata", r"u_chain\.cast_bank_(addr|wdata)", "bank broadcast",
     "u_chain.take_broadcast & u_chain.arrival_bank", "enable"),
    ("chain_node", "unicast_valid, cast_*_valid", r"u_chain\.(unicast|cast_reg|cast_bank)_valid", "set or served",
     "int'(u_chain.take | u_chain.serve_unicast_reg | u_chain.serve_unicast_bank)"
     " + int'((u_chain.take_broadcast & ~u_chain.arrival_bank) | u_chain.serve_cast_reg)"
     " + int'((u_chain.take_broadcast & u_chain.arrival_bank) | u_chain.serve_cast_bank)", "enable 3"),
    ("chain_node", "sync_pending", r"u_chain\.sync_pending", "dn_sync_in[2] or take_class",
     "u_chain.dn_sync_in[2] | u_pipe_control.take_class", "enable"),
    ("bank_access", "aux_word", r"u_bank_access\.aux_word", "init or request",
     "u_bank_access.init_active | u_bank_access.request", "enable"),
    ("bank_access", "aux_half, aux_data", r"u_bank_access\.aux_(half|data)", "request after init",
     "~u_bank_access.init_active & u_bank_access.request", "enable"),
    ("bank_access", "init_count", r"u_bank_access\.init_count", "init_active", "u_bank_access.init_active", "enable"),
    ("bank_access", "init_done", r"u_bank_access\.init_done", "after init", "~u_bank_access.init_active", "enable"),
    ("part_input", "expected_line, _tone", r"u_input\.expected_(line|tone)", "start or tone in symbol",
     "u_input.start | (u_input.in_valid & u_input.in_symbol)", "enable"),
    ("part_input", "in_symbol, broken", r"u_input\.(in_symbol|broken)", "start, tone in symbol or break",
     "u_input.start | (u_input.in_valid & u_input.in_symbol) | u_input.outside | u_input.gap", "enable"),
    ("pipe_control", "symbol_class", r"u_pipe_control\.symbol_class", "take_class", "u_pipe_control.take_class",
     "enable"),
    ("bank_pair", "flops on coef_clk", "coef_clk", "coef_clk gate open", "u_coef_bank.u_gate.enable", "gated"),
    ("bank_pair", "flops on error_clk", "error_clk", "error_clk gate open", "u_error_bank.u_gate.enable", "gated"),
    ("chain_node", "up_rdata_out", r"u_chain\.up_rdata_out", "every cycle", "1'b1", "every"),
    ("chain_node", "dn_*_out (hop)", r"u_chain\.dn_\w+_out", "every cycle", "1'b1", "every"),
]

# Counts of the probe beside the registers' conditions.
EVENTS = [
    ("tone", "u_input.in_valid"),
    ("coef0_read", "u_coef_bank.g_bank[0].u_sram.enable & ~u_coef_bank.g_bank[0].u_sram.write"),
    ("coef0_write", "u_coef_bank.g_bank[0].u_sram.enable & u_coef_bank.g_bank[0].u_sram.write"),
    ("coef1_read", "u_coef_bank.g_bank[1].u_sram.enable & ~u_coef_bank.g_bank[1].u_sram.write"),
    ("coef1_write", "u_coef_bank.g_bank[1].u_sram.enable & u_coef_bank.g_bank[1].u_sram.write"),
    ("error0_read", "u_error_bank.g_bank[0].u_sram.enable & ~u_error_bank.g_bank[0].u_sram.write"),
    ("error0_write", "u_error_bank.g_bank[0].u_sram.enable & u_error_bank.g_bank[0].u_sram.write"),
    ("error1_read", "u_error_bank.g_bank[1].u_sram.enable & ~u_error_bank.g_bank[1].u_sram.write"),
    ("error1_write", "u_error_bank.g_bank[1].u_sram.enable & u_error_bank.g_bank[1].u_sram.write"),
]


def counter(register):
    """The probe's name of a register's load condition."""
    return f"r{[row[1] for row in REGISTERS].index(register)}"


def probe_source(counters=None):
    if counters is None:
        counters = [expression for *_, expression, _ in REGISTERS] + [expression for _, expression in EVENTS]
    lines = [
        "`timescale 1ns/1ps",
        "module power_probe;",
        f'  bit here = $sformatf("%m") == "{PARTITION}.power_probe";',
        "  int segment = 0;",
        "  real start [0:7];",
        "  int sync_class [0:7];",
        "  longint cycles [0:7];",
        f"  longint count [0:7][{len(counters)}];",
        "",
        "  initial begin",
        "    foreach (cycles[s]) cycles[s] = 0;",
        "    foreach (sync_class[s]) sync_class[s] = -1;",
        "    foreach (count[s, c]) count[s][c] = 0;",
        "  end",
        "",
        "  // A symbol's cycles start at the edge that takes its first tone.",
        "  always @(posedge u_input.clk) if (here) begin",
        "    if (u_input.symbol_start && segment < 7) begin",
        "      segment++;",
        "      start[segment] = $realtime;",
        "    end",
        "    if (u_pipe_control.take_class) sync_class[segment] = int'(u_chain.sync_pending);",
        "    cycles[segment] += 1;",
    ]
    # A sum of lines is an int already; a single condition is reduced to one bit first.
    for index, expression in enumerate(counters):
        value = expression if expression.startswith("int") else f"|({expression})"
        lines.append(f"    count[segment][{index}] += longint'({value});")
    lines += [
        "  end",
        "",
        "  final if (here) begin",
        '    $display("PROBE end %.3f", $realtime);',
        "    for (int s = 0; s < 8; s++) begin",
        '      $display("PROBE segment %0d %.3f %0d %0d", s, start[s], sync_class[s], cycles[s]);',
        f'      for (int c = 0; c < {len(counters)}; c++) $display("PROBE count %0d %0d %0d", s, c, count[s][c]);',
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "bind tone_partition power_probe power_probe();",
        "",
    ]
    return "\n".join(lines)


def run_probe(folder, design_file=DESIGN, counters=None, work=WORK / "probe", source=None):
    """Builds the bench on the released RTL with the probe bound into every partition and runs the workload."""
    design = json.loads(need(design_file).read_text())
    models = need(folder / "bench" / "models.sv")
    work.mkdir(parents=True, exist_ok=True)
    (work / "power_probe.sv").write_text(probe_source(counters))

    def located(name):
        if source and name.startswith(AFTER_SOURCE + "/"):
            return source / name[len(AFTER_SOURCE) + 1:]
        return ROOT / name

    files = [models] + [located(name) for name in design["files"] + design["bench"]["files"]] + [work / "power_probe.sv"]
    for file in files:
        need(file)
    folders = sorted({str(file.parent) for file in files[1:-1]})
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--x-initial", "unique", "--x-assign", "unique", "-j", "3", "--Mdir", str(work / "obj"),
             "--top-module", design["bench"]["top"], "-o", "bench", *(f"-I{name}" for name in folders),
             *map(str, files)]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Missing(f"the probe bench did not build, see {work / 'build.log'}")
    with open(work / "run.log", "w") as log:
        subprocess.run([str(work / "obj" / "bench"), *WORKLOAD], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    text = (work / "run.log").read_text()
    if "BENCH PASS" not in text or "PROBE end" not in text:
        raise Missing(f"the workload failed under the probe, see {work / 'run.log'}")
    return text


def read_probe(work=WORK / "probe", names=None):
    text = need(work / "run.log").read_text()
    if names is None:
        names = [counter(row[1]) for row in REGISTERS] + [name for name, _ in EVENTS]
    end = float(re.search(r"^PROBE end (\S+)$", text, re.M)[1])
    segments = [{"start": float(start), "class": int(sync), "cycles": int(cycles), "count": {}}
                for _, start, sync, cycles in re.findall(r"^PROBE segment (\d+) (\S+) (\S+) (\d+)$", text, re.M)]
    for segment, number, value in re.findall(r"^PROBE count (\d+) (\d+) (\d+)$", text, re.M):
        segments[int(segment)]["count"][names[int(number)]] = int(value)
    if len(segments) != 8 or any(len(segment["count"]) != len(names) for segment in segments):
        raise Missing(f"the probe's counts are incomplete in {work / 'run.log'}")
    return end, segments


# RELEASE 2.0 PROBE
# Release 2.0's probe counts each clock gate's enable instead of release
# 1.3's load conditions, which its RTL no longer has in the same form.
def gate_cells(folder):
    text = need(folder / "layout" / "final.v").read_text()
    gates = sorted(name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_slgcp_\d+\s+(\S+)", text, re.M))
    if not gates:
        raise Missing(f"{folder / 'layout' / 'final.v'} has no clock gate")
    return gates


def after_counters(gates):
    names = [f"gate {gate}" for gate in gates] + [name for name, _ in EVENTS]
    expressions = [gate.removesuffix(".u_cell") + ".enable" for gate in gates]
    return names, expressions + [expression for _, expression in EVENTS]


# WINDOWS
# A window runs from just before the edge that takes a symbol's first tone to
# just before the edge that takes the next one, so it holds that symbol's
# 35,328 cycles, its gap and the tail of the symbol before.
def windows(segments):
    """{data, sync: (symbol number, from_ns, to_ns)} of the data symbol and the window-ending sync symbol chosen."""
    symbols = [(index - 1, segment) for index, segment in enumerate(segments) if index and segment["cycles"]]
    chosen = {}
    for number, segment in symbols[:-1]:
        kind = "data" if segment["class"] == 0 else "sync" if segment["class"] & 5 == 5 else None
        if kind and kind not in chosen:
            chosen[kind] = (number, segment["start"] - 1.0, segments[number + 2]["start"] - 1.0)
    if set(chosen) != {"data", "sync"}:
        raise Missing("the workload has no data symbol or no window-ending sync symbol followed by another symbol")
    return chosen


def write_windows(segments, config=CONFIG):
    text = need(config).read_text()
    if "[power]" in text:
        raise Missing(f"{config} has a [power] table already")
    written = []
    for kind, (number, start, end) in windows(segments).items():
        path = WORK / f"{config.stem}_{kind}.toml"
        path.write_text(f"{text.rstrip()}\n\n# Symbol {number} of the workload ({kind})\n"
                        f"[power]\nfrom_ns = {start:.3f}\nto_ns = {end:.3f}\n")
        written.append(path)
    return written


# SIGN-OFF FOLDER
def read_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    power = report["checks"].get("power")
    if not power or power["status"] != "pass" or "power_mw" not in report["figures"]:
        raise Missing(f"{folder / 'report.json'} has no passed power check")
    return report


def read_instances(folder):
    rows = {}
    with open(need(folder / "power" / "instances.tsv")) as table:
        if next(table).split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Missing(f"{folder / 'power' / 'instances.tsv'} has another header")
        for line in table:
            name, cell, *watts = line.rstrip("\n").split("\t")
            rows[name] = (cell, *map(float, watts))
    return rows


def read_activity(folder):
    text = need(folder / "activity" / "activity.tcl").read_text()
    pattern = r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$'
    return {name.replace("\\", ""): (float(density), float(duty))
            for name, density, duty in re.findall(pattern, text, re.M)}


def read_groups(folder):
    text = need(folder / "power" / "clocks.log").read_text()
    # A clock gate is listed as a register and again as a clock cell; the later line wins, as in sign-off.
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}
    if not groups:
        raise Missing(f"{folder / 'power' / 'clocks.log'} lists no groups")
    return groups


# LIBERTY
# Enough of the format for pins, capacitances and internal power tables.
TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]!&*|]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]')


def parse_group(tokens, at):
    """One group from tokens[at] (its name); returns (group, next index)."""
    group = {"name": tokens[at], "args": [], "attrs": {}, "groups": []}
    at += 2
    while tokens[at] != ")":
        if tokens[at] != ",":
            group["args"].append(tokens[at].strip('"'))
        at += 1
    at += 2
    while tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            group["attrs"][name] = tokens[at + 2].strip('"')
            at += 4 if tokens[at + 3] == ";" else 3
        elif tokens[at + 1] == "(":
            end = tokens.index(")", at)
            if tokens[end + 1] == "{":
                child, at = parse_group(tokens, at)
                group["groups"].append(child)
            else:
                group["attrs"][name] = [word.strip('"') for word in tokens[at + 2:end] if word != ","]
                at = end + (2 if tokens[end + 1] == ";" else 1)
        else:
            raise Missing(f"unread Liberty text near {' '.join(tokens[at:at + 6])}")
    return group, at + 1


def liberty_cells(path, names):
    text = need(path).read_text().replace("\\\n", " ")
    cells = {}
    for name in names:
        start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
        if not start:
            continue
        depth, at = 0, start.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            if depth == 0:
                break
            at += 1
        tokens = TOKEN.findall(text[start.start():at + 1])
        cells[name] = parse_group(tokens, 0)[0]
    return cells


def pins_of(cell):
    pins = {}
    for group in cell["groups"]:
        if group["name"] == "pin":
            pins[group["args"][0]] = group
        elif group["name"] == "bus":
            for member in group["groups"]:
                if member["name"] == "pin":
                    pins[member["args"][0]] = member | {"attrs": group["attrs"] | member["attrs"]}
            pins[group["args"][0]] = group
    return pins


def numbers(values):
    return [[float(word) for word in row.split(",")] for row in values]


def table_value(table, slew, load):
    """A rise or fall power table at the slew (ns) and load (pF); a table of one index is one of slew."""
    if "values" not in table["attrs"]:
        return 0.0
    values = numbers(table["attrs"]["values"])
    if "index_1" not in table["attrs"]:
        return values[0][0]
    axes = [numbers(table["attrs"][key])[0] for key in ("index_1", "index_2") if key in table["attrs"]]
    points = [slew, load][:len(axes)]

    def around(axis, value):
        upper = min(max(1, next((i for i, x in enumerate(axis) if x >= value), len(axis) - 1)), len(axis) - 1)
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    i0, i1, u = around(axes[0], points[0])
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [v[0] for v in values]
        return row[i0] + u * (row[i1] - row[i0])
    j0, j1, v = around(axes[1], points[1])
    low = values[i0][j0] + v * (values[i0][j1] - values[i0][j0])
    high = values[i1][j0] + v * (values[i1][j1] - values[i1][j0])
    return low + u * (high - low)


def energy_pj(power_group, slew, load=0.0):
    """Energy of one transition, rise and fall averaged, as OpenSTA takes it."""
    tables = [group for group in power_group["groups"] if group["name"] in ("rise_power", "fall_power")]
    return sum(table_value(table, slew, load) for table in tables) / max(1, len(tables))


def condition_duty(when, duties):
    """Probability that a conjunction of pins holds, the pins taken as independent."""
    if "|" in when or "+" in when:
        raise Missing(f"the condition {when} is not a conjunction")
    duty = 1.0
    for literal in re.split(r"[&*]", when.replace("(", "").replace(")", "").replace(" ", "")):
        value = duties.get(literal.lstrip("!"), 0.0)
        duty *= 1 - value if literal.startswith("!") else value
    return duty


def input_pin_power(pin, density, duties, slew):
    """Internal power of an input pin: every group counts, one with no condition at a duty of 1."""
    total = 0.0
    for group in pin["groups"]:
        if group["name"] == "internal_power" and "related_pin" not in group["attrs"]:
            duty = condition_duty(group["attrs"]["when"], duties) if "when" in group["attrs"] else 1.0
            total += energy_pj(group, slew) * 1e-12 * duty * density
    return total


# NETLIST
def read_netlist(path, directions):
    """{instance: (cell, {pin: [nets]})}, with the nets of each pin in order."""
    text = need(path).read_text()
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell not in directions:
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body, re.S):
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.strip("{} \n").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def base_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


# TABLE TEXT
def table(headers, rows, align=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) for i in range(len(headers))]
    align = align or "l" + "r" * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if side == "l" else value.rjust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()

    return "\n".join([rule, line(headers), rule, *map(line, cells), rule])


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


# ANALYSIS
TOP_REGISTERS = {"x_re": "x_re, x_im, x_sum", "x_im": "x_re, x_im, x_sum", "x_sum": "x_re, x_im, x_sum",
                 "coef": "coef, coef_c8, coef_sum_c8", "coef_c8": "coef, coef_c8, coef_sum_c8",
                 "coef_sum_c8": "coef, coef_c8, coef_sum_c8", "tout_line": "tout_line, tout_tone",
                 "tout_tone": "tout_line, tout_tone"}
NOT_FUNCTIONAL = {"scan", "reset", "clock"}


class Partition:
    """Sign-off's per-instance power of one run, with the netlist, activity and Liberty that it was computed from."""

    def __init__(self, folder):
        self.folder = folder
        self.report = read_report(folder)
        self.figures = self.report["figures"]
        self.power = read_instances(folder)
        self.activity = read_activity(folder)
        self.groups = read_groups(folder)
        script = need(folder / "power" / "power.tcl").read_text()
        libraries = re.findall(r'"([^"]+\.lib)"', re.search(r"set ::so::libs \[list (.*)\]", script)[1])
        # The tree estimate sizes clock buffers that the layout may not use.
        cells = sorted({row[0] for row in self.power.values()} | set(BUFFERS))
        self.liberty = {}
        for library in libraries:
            self.liberty |= liberty_cells(pathlib.Path(library), [cell for cell in cells if cell not in self.liberty])
        if lost := sorted(set(cells) - set(self.liberty)):
            raise Missing(f"no Liberty of {', '.join(lost)} in {folder / 'power' / 'power.tcl'}")
        self.pins = {cell: pins_of(group) for cell, group in self.liberty.items()}
        directions = {cell: {pin: group["attrs"].get("direction", "input") for pin, group in pins.items()}
                      for cell, pins in self.pins.items()}
        self.netlist = read_netlist(folder / "layout" / "final.v", directions)
        # Fill cells are in the layout's power table but not in its netlist.
        physical = set(self.power) - set(self.netlist)
        if set(self.netlist) - set(self.power) or any(self.power[name][4] for name in physical):
            raise Missing("the netlist and power/instances.tsv name different instances")
        self.directions = directions

    def watts(self, name, column=4):
        return self.power[name][column]

    def total(self, names, column=4):
        return sum(self.power[name][column] for name in names)

    def pin_duties(self, name):
        cell, pins = self.netlist[name]
        return {pin: self.activity.get(f"{name}.{pin}", (0.0, 0.0))[1] for pin in pins}

    def density(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]

    def clock_pin_watts(self, name):
        """The internal power of a register's clock pin, as sign-off's timer counts it, at SLEW_NS."""
        cell = self.netlist[name][0]
        return input_pin_power(self.pins[cell]["CLK"], self.density(name, "CLK"), self.pin_duties(name), SLEW_NS)

    def load_pf(self, name, pin):
        """Load of an output from its switching power, 0.5 C V^2 per transition."""
        density = self.density(name, pin)
        return 2e12 * self.watts(name, 2) / (VOLTS ** 2 * density) if density else 0.0


def register_unit(name, pins):
    # Release 1.3 holds STATUS.coef_updated in this spare, release 2.0 leaves its clock tied low.
    if name == "spare_p16_ff" and not pins["CLK"][0].startswith("spare_"):
        return "u_regs"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("_"):
        name = pins["Q"][0]
    if name.startswith("u_"):
        return name.split(".")[0]
    return "partition: " + TOP_REGISTERS.get(base_name(name), base_name(name))


def attribute(part):
    """({instance: kind}, {instance: unit or the label of the rule that left it unattributed})."""
    kind, unit = {}, {}
    for name, (cell, pins) in part.netlist.items():
        if part.groups.get(name) == "clock":
            kind[name] = "clock"
            unit[name] = name.split(".")[0] if name.startswith("u_") else "clock"
        elif cell.startswith("RM_"):
            kind[name], unit[name] = "macro", name.split(".")[0]
        elif any(group["name"] == "ff" for group in part.liberty[cell]["groups"]):
            kind[name], unit[name] = "register", register_unit(name, pins)
        elif any(group["name"] == "latch" for group in part.liberty[cell]["groups"]):
            kind[name], unit[name] = "latch", "scan"
        else:
            kind[name] = "logic"
    loads = collections.defaultdict(list)
    for name, (cell, pins) in part.netlist.items():
        for pin, nets in pins.items():
            if part.directions[cell].get(pin) == "input":
                for net in nets:
                    loads[net].append((name, pin))
    text = need(part.folder / "layout" / "final.v").read_text()
    for high, low, port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);", text, re.M):
        bits = [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [port]
        for net in bits:
            loads[net].append(("", "port"))
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*\\?(\S+)\s*;", text, re.M):
        loads[net].append(("", "port"))

    def ends(name, pin):
        if not name:
            return {"ports"}
        if kind[name] == "register":
            return {"D": {unit[name]}, "SCD": {"scan"}, "SCE": {"scan"}, "RESET_B": {"reset"}}.get(pin, {"clock"})
        if kind[name] == "macro":
            return {"clock"} if pin == "A_CLK" else {unit[name]}
        if kind[name] == "clock":
            return {"GATE": {unit[name]}, "SCE": {"scan"}}.get(pin, {"clock"})
        if kind[name] == "latch":
            return {"scan"}
        return None

    # Cones are followed through logic to the pins that end them, once a cell.
    reached = {}
    for start in [name for name in part.netlist if kind[name] == "logic"]:
        stack = [start]
        while stack:
            name = stack[-1]
            if name in reached:
                stack.pop()
                continue
            cell, pins = part.netlist[name]
            found, waiting = set(), []
            for pin, nets in pins.items():
                if part.directions[cell].get(pin) != "output":
                    continue
                for net in nets:
                    for load, load_pin in loads[net]:
                        end = ends(load, load_pin)
                        if end is not None:
                            found |= end
                        elif load in reached:
                            found |= reached[load]
                        elif load != name:
                            waiting.append(load)
            if waiting:
                stack.extend(waiting)
                if len(stack) > 10 * len(part.netlist):
                    raise Missing(f"a loop of logic through {name}")
                continue
            reached[name] = frozenset(found)
            stack.pop()
    for name, found in reached.items():
        functional = found - NOT_FUNCTIONAL
        if len(functional) == 1:
            unit[name] = next(iter(functional))
        elif functional:
            unit[name] = "shared"
        else:
            unit[name] = next((label for label in ("scan", "reset") if label in found), "no load")
    return kind, unit


# TABLE 1: BY KIND
KINDS = [("clock_power_mw", "clock tree and clock gates"), ("sequential_power_mw", "flip-flops and latches"),
         ("combinational_power_mw", "logic, buffers and ties"), ("macro_power_mw", "SRAM macros"),
         ("pad_power_mw", "pads")]
TERMS = [("internal_power_mw", "internal"), ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage")]


def by_kind(part):
    figures = part.figures
    total = figures["power_mw"]
    rows = [(name, f"{figures[name]:.3f}", f"{100 * figures[name] / total:.1f}", text) for name, text in KINDS]
    rows.append(("power_mw", f"{total:.3f}", "100.0", "sum of the kinds"))
    rows += [(name, f"{figures[name]:.3f}", f"{100 * figures[name] / total:.1f}", text) for name, text in TERMS]
    rows.append(("workload_ns", f"{figures['workload_ns']:,.1f}", "", "length of the run"))
    for group in (KINDS, TERMS):
        if abs(sum(figures[name] for name, _ in group) - total) > 1e-6 * total:
            raise Missing("the power figures of the report do not add up to power_mw")
    lines = [f"{item['status']} {item['name']}: {item['text']}" for item in part.report["checks"]["power"]["items"]]
    lines += [f"note: {note}" for note in part.report["checks"]["power"]["notes"]]
    return table(["figure", "mW", "%", "what it holds"], rows, "lrrl"), lines


# TABLE 2: BY UNIT
def by_unit(part, kind, unit):
    rows = collections.defaultdict(collections.Counter)
    for name, label in unit.items():
        if kind[name] == "clock":
            label = "clock tree and gates (table 3)"
        row = rows[label]
        watts = part.watts(name)
        if kind[name] in ("register", "latch"):
            row["flops"] += 1
            row["flop"] += watts
            row["clock_pin"] += part.clock_pin_watts(name) if kind[name] == "register" else 0.0
        elif kind[name] == "macro":
            row["macro"] += watts
        elif kind[name] == "logic":
            row["cells"] += 1
            row["logic"] += watts
        row["total"] += watts
    total = sum(row["total"] for row in rows.values())
    order = sorted(rows, key=lambda label: (not label.startswith(("u_", "partition")), -rows[label]["total"]))
    lines = []
    for label in order:
        row = rows[label]
        lines.append((label, row["flops"] or "", mw(row["flop"]) if row["flops"] else "",
                      mw(row["clock_pin"]) if row["flops"] else "", row["cells"] or "",
                      mw(row["logic"]) if row["cells"] else "", mw(row["macro"]) if row["macro"] else "",
                      mw(row["total"]), f"{100 * row['total'] / total:.1f}"))
    registers = sum(row["flops"] for row in rows.values())
    lines.append(("total", registers, "", "", sum(row["cells"] for row in rows.values()), "", "", mw(total), "100.0"))
    if abs(total * 1e3 - part.figures["power_mw"]) > 1e-6 * part.figures["power_mw"]:
        raise Missing("the units do not add up to power_mw")
    headers = ["unit", "registers", "register mW", "CLK pin mW", "cells", "logic mW", "SRAM mW", "total mW", "%"]
    return table(headers, lines), rows


# TABLE 3: CLOCK TREE, BANKS AND SPECIAL CELLS
def tree_place(name):
    """(clock net, level) of a clock tree cell from the tree builder's names."""
    patterns = [(r"clkbuf_leaf_\d+_(\w+)$", "leaf"), (r"clkbuf_(\d+)_\d+_(?:\d+|_f)_(\w+)$", None),
                (r"clkbuf_0_(\w+)$", "0"), (r"clkbuf_regs_0_(\w+)$", "split"), (r"delaybuf_\d+_(\w+)$", "delay")]
    for pattern, level in patterns:
        if match := re.match(pattern, name):
            return (match[match.lastindex], level or match[1])
    return None


def clock_rows(part, kind):
    levels = collections.defaultdict(list)
    for name in part.netlist:
        if kind[name] != "clock":
            continue
        cell = part.netlist[name][0]
        if place := tree_place(name):
            levels[place].append(name)
        elif name.startswith("clkload"):
            levels[("dummy load", cell)].append(name)
        elif cell.startswith("sg13g2_slgcp"):
            levels[("clock gate", name.split(".")[0])].append(name)
        elif name.startswith("scan_lockup"):
            levels[("lockup clock", cell)].append(name)
        else:
            levels[("other", cell)].append(name)
    special = ["lockup clock", "clock gate", "dummy load", "other"]

    def order(item):
        net, level = item[0]
        if net in special:
            return (1, special.index(net), level)
        return (0, net, {"split": -1, "delay": 98, "leaf": 99}.get(level) or int(level))

    return dict(sorted(levels.items(), key=order))


def cell_list(part, names, most=4):
    counts = collections.Counter(part.netlist[name][0].replace("sg13g2_", "") for name in names).most_common()
    text = ", ".join(f"{count} {cell}" for cell, count in counts[:most])
    return text + (f" and {len(counts) - most} more" if len(counts) > most else "")


def in_use(name):
    return not name.startswith("spare_") or name == "spare_p16_ff"


def flop_clock(part, name):
    net = part.netlist[name][1]["CLK"][0]
    return next((clock for clock in ("coef_clk", "error_clk") if clock in net), "clk_core")


def sram_rows(part, probe):
    segments = probe[1]
    rows = []
    for name in sorted(name for name in part.netlist if part.netlist[name][0].startswith("RM_")):
        cell = part.netlist[name][0]
        number = re.search(r"g_bank\[(\d)\]", name)[1]
        bank = name.split(".")[0][2:].replace("_bank", "") + number
        duties = part.pin_duties(name)
        density = part.density(name, "A_CLK")
        clock_term = input_pin_power(part.pins[cell]["A_CLK"], density, duties, SLEW_NS)
        reads = sum(segment["count"][f"{bank}_read"] for segment in segments)
        writes = sum(segment["count"][f"{bank}_write"] for segment in segments)
        counted = (reads * READ_PJ + writes * WRITE_PJ) * 1e-12 / (part.figures["workload_ns"] * 1e-9)
        rows.append({"name": name, "bank": bank, "watts": part.watts(name), "clock_term": clock_term,
                     "edges": density / 2, "men": duties["A_MEN"], "ren": duties["A_REN"], "wen": duties["A_WEN"],
                     "reads": reads, "writes": writes, "counted": counted})
    return rows


PREFIXES = [("scan lockup latches and their clock buffers", "scan_lockup"), ("hold buffers", "hold"),
            ("repair buffers (placement)", "place"), ("repair buffers (rebuffer)", "rebuffer"),
            ("fanout and wire buffers", ("fanout", "wire")), ("port buffers (input)", "input"),
            ("port buffers (output)", "output"), ("scan enable buffers", "scan_enable"),
            ("scan port buffers", ("scan_input", "scan_output")), ("spare cells", "spare_")]


def clock_table(part, kind, probe):
    lines = []
    for (net, level), names in clock_rows(part, kind).items():
        named = net in ("dummy load", "clock gate", "lockup clock", "other")
        label = level if named else {"leaf": "leaves", "split": "regs split", "delay": "delay"}.get(level, f"level {level}")
        lines.append((net, label, len(names), cell_list(part, names),
                      mw(part.total(names, 1)), mw(part.total(names, 2)), mw(part.total(names))))
    tree = table(["clock net", "level", "cells", "cell types", "internal", "switching", "total mW"], lines, "llrlrrr")

    # Unused spare flip-flops have their clock tied low and draw nothing.
    flops = [name for name in part.netlist if kind[name] == "register" and in_use(name)]
    pin_lines = []
    for clock in ("clk_core", "coef_clk", "error_clk"):
        names = [name for name in flops if flop_clock(part, name) == clock]
        clock_pin = sum(part.clock_pin_watts(name) for name in names)
        edges = sum(part.density(name, "CLK") for name in names) / 2 / len(names)
        pin_lines.append((clock, len(names), f"{edges / 1e6:.1f}", mw(clock_pin), mw(part.total(names) - clock_pin),
                          mw(part.total(names))))
    clock_pin = sum(part.clock_pin_watts(name) for name in flops)
    pin_lines.append(("all", len(flops), "", mw(clock_pin), mw(part.total(flops) - clock_pin), mw(part.total(flops))))
    pins = table(["clock", "flops", "edges/us", "CLK pin mW", "data mW", "total mW"], pin_lines)
    still = [name for name in flops if part.density(name, "D") == 0 and part.density(name, "Q") == 0
             and part.density(name, "CLK") > 0]
    pins += (f"\n\ncheck on {len(still)} flops whose D and Q never move: CLK pin as computed here / sign-off's "
             f"internal power = {sum(map(part.clock_pin_watts, still)) / part.total(still, 1):.3f}")

    banks = sram_rows(part, probe)
    bank_lines = [(row["name"].replace(".u_sram.u_macro", ""), mw(row["watts"]), mw(row["clock_term"]),
                   f"{row['edges'] / 1e6:.1f}", *(f"{row[pin]:.3f}" for pin in ("men", "ren", "wen")),
                   row["reads"], row["writes"], mw(row["counted"])) for row in banks]
    bank_lines.append(("all four", mw(sum(row["watts"] for row in banks)), mw(sum(row["clock_term"] for row in banks)),
                       "", "", "", "", sum(row["reads"] for row in banks), sum(row["writes"] for row in banks),
                       mw(sum(row["counted"] for row in banks))))
    sram = table(["macro", "sign-off mW", "A_CLK term", "edges/us", "MEN", "REN", "WEN", "reads", "writes",
                  "by access mW"], bank_lines)

    other = []
    for label, prefix in PREFIXES:
        names = [name for name in part.netlist if name.startswith(prefix)]
        other.append((label, len(names), cell_list(part, names), mw(part.total(names))))
    special = table(["cells", "count", "cell types", "total mW"], other, "lrlr")
    return tree, pins, sram, special


# TABLE 4: ONE DATA AND ONE SYNC SYMBOL
def probe_fraction(segments, name, groups=1):
    cycles = sum(segment["cycles"] for segment in segments)
    return sum(segment["count"][name] for segment in segments) / (groups * cycles)


def symbol_table(part, unit, probe, windows_found):
    segments = probe[1]
    chosen = windows(segments)
    runs = [("whole run", part, segments)]
    for label in ("data", "sync"):
        number, start, stop = chosen[label]
        if abs(windows_found[label].figures["workload_ns"] - (stop - start)) > 1:
            raise Missing(f"the {label} window of sign-off does not span symbol {number}")
        runs.append((f"{label} symbol {number}", windows_found[label], [segments[number + 1]]))

    def units(run, labels):
        return sum(watts[4] for name, watts in run.power.items() if unit.get(name) in labels and name in part.netlist)

    def tree(run, clock):
        return sum(watts[4] for name, watts in run.power.items() if (place := tree_place(name)) and place[0] == clock)

    # The line carries one sync symbol in 257.
    rows = [(name, *(f"{run.figures[name]:.3f}" for _, run, _ in runs),
             f"{(256 * windows_found['data'].figures[name] + windows_found['sync'].figures[name]) / 257:.3f}")
            for name in ["power_mw", *(name for name, _ in KINDS[:4]), "internal_power_mw", "switching_power_mw"]]
    def macros(run, bank):
        return sum(watts[4] for name, watts in run.power.items() if watts[0].startswith("RM_") and name.startswith(bank))

    for bank in ("u_coef_bank", "u_error_bank"):
        rows.append((f"{bank} macros", *(mw(macros(run, bank)) for _, run, _ in runs), ""))
    rows.append(("coef_clk tree", *(mw(tree(run, "coef_clk")) for _, run, _ in runs), ""))
    rows.append(("error_clk tree", *(mw(tree(run, "error_clk")) for _, run, _ in runs), ""))
    for labels in (("u_error_accum", "u_lms_update"), ("u_rotate", "u_correct", "u_rotation")):
        rows.append((", ".join(labels), *(mw(units(run, set(labels))) for _, run, _ in runs), ""))
    rows.append(("cycles", *(sum(segment["cycles"] for segment in spans) for _, _, spans in runs), ""))
    for clock in ("coef_clk", "error_clk"):
        rows.append((f"{clock} gate open %",
                     *(f"{100 * probe_fraction(spans, counter(f'flops on {clock}')):.1f}" for _, _, spans in runs), ""))
    for label, names in [("correction reads", ("coef0_read", "coef1_read")),
                         ("error reads", ("error0_read", "error1_read")),
                         ("error and correction writes",
                          ("error0_write", "error1_write", "coef0_write", "coef1_write"))]:
        rows.append((label, *(sum(segment["count"][name] for segment in spans for name in names)
                              for _, _, spans in runs), ""))
    headers = ["figure", *(label for label, _, _ in runs), "field mix"]
    return table(headers, rows)


# TABLE 5: ENABLED REGISTERS
def register_table(part, kind, probe):
    segments = probe[1]
    chosen = windows(segments)
    flops = {name: base_name(name if not name.startswith("_") else part.netlist[name][1]["Q"][0])
             for name in part.netlist if kind[name] == "register"}
    rows, groups = [], []
    for index, (module, register, pattern, condition, _, kind_text) in enumerate(REGISTERS):
        if kind_text == "gated":
            names = [name for name in flops if flop_clock(part, name) == pattern]
        else:
            names = [name for name, base in flops.items() if re.fullmatch(pattern, base)]
        if not names:
            raise Missing(f"no flip-flop of {module} {register} in the netlist")
        count = int(kind_text.split()[1]) if kind_text.startswith("enable ") else 1
        spans = [segments, [segments[chosen["data"][0] + 1]], [segments[chosen["sync"][0] + 1]]]
        fractions = [probe_fraction(span, counter(register), count) for span in spans]
        clock_pin = sum(part.clock_pin_watts(name) for name in names)
        mark = {"gated": "gated", "every": "every cycle"}.get(kind_text.split()[0], "")
        if kind_text.startswith("enable") and fractions[0] > 0.5:
            mark = "most cycles"
        if register == "active[l]":
            mark = "stays ungated"
        groups.append({"index": index, "module": module, "register": register, "names": names, "count": count,
                       "fractions": fractions, "clock_pin": clock_pin, "kind": kind_text.split()[0]})
        rows.append((module, register, len(names), condition, *(f"{100 * value:.3f}" for value in fractions),
                     mw(clock_pin), mark))
    enabled = [group for group in groups if group["kind"] == "enable"]
    rows.append(("enabled, all", "", sum(len(group["names"]) for group in enabled), "", "", "", "",
                 mw(sum(group["clock_pin"] for group in enabled)), ""))
    headers = ["module", "register", "flops", "load condition", "run %", "data %", "sync %", "CLK mW", ""]
    return table(headers, rows, "llrlrrrrl"), groups


# TREE BUILT FOR POWER
# The tree keeps its topology. Dummy loads go, and every buffer, from the
# leaves up, takes the smallest kit buffer from buf_2 up whose output slew at
# its new load stays within TREE_SLEW_NS. Internal power is the Liberty energy at that load
# and at TREE_SLEW_NS on the input, switching is the load at the net's rate.
TREE_SLEW_NS = 0.12
BUFFERS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]


def arc_groups(pins, output, name):
    return [group for group in pins[output]["groups"] if group["name"] == name]


def buffer_energy(part, cell, slew, load):
    return sum(energy_pj(group, slew, load) for group in arc_groups(part.pins[cell], "X", "internal_power"))


def buffer_slew(part, cell, slew, load):
    timing = arc_groups(part.pins[cell], "X", "timing")[0]
    return max(table_value(group, slew, load) for group in timing["groups"]
               if group["name"] in ("rise_transition", "fall_transition"))


def tree_model(part, kind, trunk=True):
    capacitance = {cell: float(part.pins[cell]["A"]["attrs"]["capacitance"]) for cell in BUFFERS}
    buffers = [name for name in part.netlist if kind[name] == "clock" and tree_place(name)]
    dummies = [name for name in part.netlist if kind[name] == "clock" and name.startswith("clkload")]
    children = collections.defaultdict(list)
    output_net = {part.netlist[name][1]["X"][0]: name for name in buffers}
    for name in buffers + dummies:
        parent = output_net.get(part.netlist[name][1]["A"][0])
        if parent:
            children[parent].append(name)

    depth = {}

    def level(name):
        if name not in depth:
            parent = output_net.get(part.netlist[name][1]["A"][0])
            depth[name] = 0 if parent is None else level(parent) + 1
        return depth[name]

    chosen, before, after, checks, drawn = {}, 0.0, 0.0, [], {}
    for name in sorted(buffers, key=level, reverse=True):
        cell = part.netlist[name][0]
        density = part.density(name, "X")
        load = part.load_pf(name, "X")
        modelled = buffer_energy(part, cell, SLEW_NS, load) * 1e-12 * density
        checks.append((modelled, part.watts(name, 1)))
        for child in children[name]:
            child_cell = part.netlist[child][0]
            new = chosen.get(child)
            load -= float(part.pins[child_cell]["A"]["attrs"]["capacitance"]) - (capacitance[new] if new else 0.0)
        fits = [size for size in BUFFERS if buffer_slew(part, size, TREE_SLEW_NS, load) <= TREE_SLEW_NS
                and load <= float(part.pins[size]["X"]["attrs"]["max_capacitance"])]
        resized = trunk or tree_place(name)[1] == "leaf"
        chosen[name] = fits[0] if fits and resized else cell
        before += part.watts(name)
        slew = TREE_SLEW_NS if chosen[name] != cell else SLEW_NS
        drawn[name] = (buffer_energy(part, chosen[name], slew, load) * 1e-12 * density
                       + 0.5 * load * 1e-12 * VOLTS ** 2 * density)
        after += drawn[name]
    before += part.total(dummies)
    check = sum(modelled for modelled, _ in checks) / sum(measured for _, measured in checks)
    return {"before": before, "after": after, "sizes": collections.Counter(chosen.values()), "buffers": len(buffers),
            "dummies": len(dummies), "model_check": check, "chosen": chosen, "drawn": drawn}


# TABLE 6: EXPECTED SAVINGS
# Gating candidates: (label, registers of table 5, clock gates). Every other
# enabled group is left: the active delays stay ungated, and the rest load in
# most cycles or hold fewer than 8 bits.
CANDIDATES = [
    ("pending delays", ["pending[l]"], 8),
    ("pilot registers", ["pilot[l]"], 8),
    ("reference words", ["word_first", "word_next", "word_current"], 3),
    ("chain request slots", ["unicast_write, _addr, _wdata", "cast_reg_addr, _wdata", "cast_bank_addr, _wdata"], 3),
    ("bank-access request registers", ["aux_word", "aux_half, aux_data"], 2),
    ("configuration fields", ["acc_en, lms_en", "step", "amplitude", "pilot_tone", "window"], 1),
]
CORRECTION_FLOPS = 8 * (32 + 7 + 1)  # correction, group tag and valid bit of each line
NEEDED_MW = 53.07 - 47.7


def savings(part, kind, probe, groups, tree_full, tree_leaves):
    segments = probe[1]
    cycles = sum(segment["cycles"] for segment in segments)
    by_register = {group["register"]: group for group in groups}
    leaves = [name for name in part.netlist if tree_place(name) == ("clk_core_regs", "leaf")]
    leaf_nets = {part.netlist[name][1]["X"][0] for name in leaves}
    sinks = [name for name in part.netlist if kind[name] == "register" and part.netlist[name][1]["CLK"][0] in leaf_nets]
    leaf_share = part.total(leaves) / len(sinks)
    gate = max(part.watts(name) for name in part.netlist if part.netlist[name][0].startswith("sg13g2_slgcp"))
    full_rate_pin = max(part.clock_pin_watts(name) for name in sinks)
    lines, totals = [], {}

    # (a) clock gating
    gated_flops, saving_a, leaf_a = 0, 0.0, 0.0
    for label, registers, gates in CANDIDATES:
        members = [by_register[register] for register in registers]
        flops = sum(len(group["names"]) for group in members)
        kept = sum(group["clock_pin"] * group["fractions"][0] for group in members)
        clock_pin = sum(group["clock_pin"] for group in members)
        leaf = sum(len(group["names"]) * leaf_share * (1 - group["fractions"][0]) for group in members)
        saving = clock_pin - kept + leaf - gates * gate
        gated_flops += flops
        leaf_a += leaf
        saving_a += saving
        lines.append(("a", label, mw(saving), f"CLK {mw(clock_pin)} + {flops} x {leaf_share * 1e6:.2f} uW leaf "
                                              f"- {gates} x {gate * 1e6:.1f} uW gate"))
    totals["a"] = saving_a
    gates = sum(gates for _, _, gates in CANDIDATES)
    lines.append(("a", "clock gating, all", mw(saving_a), f"{gated_flops} flops behind {gates} gates"))

    # (b) one correction read per line and group
    banks = sram_rows(part, probe)
    coef_term = sum(row["clock_term"] for row in banks if row["bank"].startswith("coef"))
    reads = sum(row["reads"] for row in banks if row["bank"].startswith("coef"))
    open_now = probe_fraction(segments, counter("flops on coef_clk"))
    open_after = 2 * reads / 32 / cycles
    raw = [name for name in part.netlist if kind[name] == "register" and name.startswith("u_coef_bank.raw")]
    coef_tree = [name for name in part.netlist if (place := tree_place(name)) and place[0] == "coef_clk"]
    coef_sinks = [name for name in part.netlist if kind[name] == "register" and flop_clock(part, name) == "coef_clk"]
    tree_part = part.total(coef_tree) * (len(raw) + 2) / (len(coef_sinks) + 2)
    scale = 1 - open_after / open_now
    loads = reads / 32 / 8
    new_cost = CORRECTION_FLOPS * (full_rate_pin + leaf_share) * loads / cycles + 8 * gate
    saving_b = coef_term + (part.total(raw) + tree_part) * scale - new_cost
    totals["b"] = saving_b
    counted = sum(row["counted"] for row in banks if row["bank"].startswith("coef"))
    lines += [
        ("b", "correction macros, A_CLK term", mw(coef_term),
         f"{reads} reads to {reads // 32}, the term falls with both enables' duties"),
        ("b", "u_coef_bank.raw on coef_clk", mw(part.total(raw) * scale),
         f"{len(raw)} flops {mw(part.total(raw))} x (1 - {100 * open_after:.1f} / {100 * open_now:.1f} % gate open)"),
        ("b", "coef_clk tree, macro and raw share", mw(tree_part * scale),
         f"{mw(part.total(coef_tree))} x {len(raw) + 2} of {len(coef_sinks) + 2} sinks x the same"),
        ("b", "new correction registers", "-" + mw(new_cost),
         f"{CORRECTION_FLOPS} flops loading {loads:.0f} times each, behind 8 gates"),
        ("b", "one read per line and group, all", mw(saving_b),
         f"access energy would give {mw(counted)} for these reads"),
    ]

    # (c) clock tree built for power
    flops = [name for name in part.netlist if kind[name] == "register"]
    # The flops' clock pin energy hardly moves with the slower edge, and a fall is not counted.
    slower = max(0.0, sum(input_pin_power(part.pins[part.netlist[name][0]]["CLK"], part.density(name, "CLK"),
                                          part.pin_duties(name), TREE_SLEW_NS) for name in flops)
                 - sum(part.clock_pin_watts(name) for name in flops))
    for label, model in (("leaves only", tree_leaves), ("leaves and trunk", tree_full)):
        sizes = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in model["sizes"].most_common())
        lines.append(("c", f"tree, {label}", mw(model["before"] - model["after"] - slower),
                      f"{mw(model['before'])} to {mw(model['after'])}: {sizes}, {model['dummies']} dummy loads out"))
    totals["c"] = tree_leaves["before"] - tree_leaves["after"] - slower

    # (d) downsizing after routing
    repair = [name for name in part.netlist if name.startswith(("place", "rebuffer", "fanout", "wire"))]
    large = [name for name in part.netlist if kind[name] == "logic"
             and not name.startswith(("place", "rebuffer", "fanout", "wire"))
             and re.search(r"_(2|4|8|16)$", part.netlist[name][0]) and not part.netlist[name][0].startswith("sg13g2_dly")]
    ceiling = part.total(repair, 1) + part.total(large, 1)
    totals["d"] = ceiling
    lines.append(("d", "downsizing, ceiling", mw(ceiling),
                  f"internal: {len(repair)} repair buffers {mw(part.total(repair, 1))}, "
                  f"{len(large)} logic cells above size 1 {mw(part.total(large, 1))}"))
    # Gating and the smaller leaves both save on the same leaves, and the
    # correction read and the smaller tree on the same coef_clk buffers.
    totals["overlap a c"] = leaf_a * (1 - sum(tree_leaves["drawn"][name] for name in leaves) / part.total(leaves))
    totals["overlap b c"] = tree_part * scale * (1 - sum(tree_leaves["drawn"][name] for name in coef_tree)
                                                 / part.total(coef_tree))
    overlap = totals["overlap a c"] + totals["overlap b c"]
    return lines, totals, overlap


def report(folder, data, sync):
    part = Partition(folder)
    kind, unit = attribute(part)
    probe = read_probe()
    if abs(probe[0] - part.figures["workload_ns"]) > 0.01:
        raise Missing(f"the probe's run ends at {probe[0]} ns and sign-off's at {part.figures['workload_ns']} ns")
    found = {"data": Partition(data), "sync": Partition(sync)}
    sections = []
    kinds, lines = by_kind(part)
    sections.append(("Table 1: by kind, whole workload run", kinds + "\n\n" + "\n".join(lines)))
    units, _ = by_unit(part, kind, unit)
    sections.append(("Table 2: by unit", units))
    tree, pins, sram, special = clock_table(part, kind, probe)
    sections += [("Table 3a: clock tree by level", tree), ("Table 3b: flip-flop clock pins and data", pins),
                 ("Table 3c: SRAM macros", sram), ("Table 3d: other cells", special)]
    sections.append(("Table 4: one data and one sync symbol", symbol_table(part, unit, probe, found)))
    registers, groups = register_table(part, kind, probe)
    sections.append(("Table 5: enabled registers", registers))
    full, leaves = tree_model(part, kind), tree_model(part, kind, trunk=False)
    lines, totals, overlap = savings(part, kind, probe, groups, full, leaves)
    plan = totals["a"] + totals["b"] + totals["c"] + totals["d"] - overlap
    lines.append(("", "all, leaves only, less overlap", mw(plan),
                  f"a + b + c + d - {mw(overlap)} counted twice, {NEEDED_MW:.2f} needed"))
    text = table(["measure", "item", "mW", "arithmetic"], lines, "llrl")
    text += f"\n\ntree model against sign-off, buf_16 internal power: {full['model_check']:.3f}"
    sections.append(("Table 6: expected savings", text))
    return "\n\n".join(f"{title}\n\n{body}" for title, body in sections) + "\n"


# RELEASE 2.0 AGAINST RELEASE 1.3
# The gated groups of release 2.0, each with its registers in release 1.3
# (table 5) and a pattern on its gates' names in release 2.0.
GATED_GROUPS = [
    ("pending delays", ["pending[l]"], r"u_delay_regs\.g_pending\[\d\]\.u_gate"),
    ("pilot registers", ["pilot[l]"], r"u_pilot\.g_pilot\[\d\]\.u_gate"),
    ("reference words", ["word_first", "word_next", "word_current"], r"u_ref_words\.u_\w+_gate"),
    ("chain request slots", ["unicast_write, _addr, _wdata", "cast_reg_addr, _wdata", "cast_bank_addr, _wdata"],
     r"u_chain\.u_\w+_gate"),
    ("bank-access request registers", ["aux_word", "aux_half, aux_data"], r"u_bank_access\.u_(word|data)_gate"),
    ("bank-access init count", ["init_count"], r"u_bank_access\.u_init_gate"),
    ("configuration fields", ["amplitude", "pilot_tone"], r"u_regs\.u_\w+_gate"),
]
HELD_GATE = r"g_coef_line\[\d\]\.u_gate"
BANK_GATES = {"u_coef_bank.u_gate.u_cell", "u_error_bank.u_gate.u_cell"}
HELD_UNIT = "partition: coef_held, coef_hit_c6, coef_hit_c7"
TOP_REGISTERS |= {"g_coef_line.value": "coef_held, coef_hit_c6, coef_hit_c7",
                  "coef_hit_c6": "coef_held, coef_hit_c6, coef_hit_c7",
                  "coef_hit_c7": "coef_held, coef_hit_c6, coef_hit_c7"}


class Release:
    """One release's sign-off with its attribution and each register's clock gate."""

    def __init__(self, folder):
        self.part = Partition(folder)
        self.kind, self.unit = attribute(self.part)
        netlist = self.part.netlist
        self.driver, self.loads = {}, collections.Counter()
        for name, (cell, pins) in netlist.items():
            for pin, nets in pins.items():
                for net in nets:
                    if self.part.directions[cell].get(pin) == "output":
                        self.driver[net] = name
                    else:
                        self.loads[net] += 1
        self.gates = sorted(name for name in netlist if netlist[name][0].startswith("sg13g2_slgcp"))
        tokens = {re.sub(r"[.\[\]]", "_", gate): gate for gate in self.gates}
        # Buffers that the flow adds for a gate carry the gate's name with its punctuation made underscores.
        self.gate_of = {}
        for name in netlist:
            if match := re.fullmatch(r"clkbuf_gate_(?:tap|drive|\d+)_(\w+)", name):
                if match[1] not in tokens:
                    raise Missing(f"the clock buffer {name} belongs to no clock gate")
                self.gate_of[name] = tokens[match[1]]
        self.source = {name: self.clock_source(name) for name in netlist if self.kind[name] == "register"}

    def clock_source(self, name):
        """The clock gate that a register's clock passes, or None for the free clock."""
        net = self.part.netlist[name][1]["CLK"][0]
        while (source := self.driver.get(net)) and self.kind.get(source) == "clock":
            cell, pins = self.part.netlist[source]
            if cell.startswith("sg13g2_slgcp"):
                return source
            net = pins.get("A", [None])[0]
        return None

    def leaf_share(self, name):
        """A register's share of the buffer that drives its clock pin, by count of loads on that net."""
        net = self.part.netlist[name][1]["CLK"][0]
        source = self.driver.get(net)
        if not source or self.kind.get(source) != "clock" or source.startswith("clkbuf_gate") or source in self.gates:
            return 0.0
        return self.part.watts(source) / self.loads[net]

    def figure(self, name):
        return self.part.figures[name]


def split_label(release, name):
    """The row of the before-and-after unit table that an instance belongs to."""
    kind = release.kind[name]
    if kind == "clock":
        if name in BANK_GATES:
            return f"clock gate {name.split('.')[0]}"
        if name in release.gates:
            return "new gates: gate cells"
        if name in release.gate_of:
            return {"tap": "new gates: taps (clkbuf_gate_tap_*)",
                    "drive": "new gates: drive buffers (clkbuf_gate_drive_*)"}.get(
                name.split("_")[2], "new gates: leaf buffers (clkbuf_gate_*)")
        if place := tree_place(name):
            net, level = place
            return f"tree {net} " + {"leaf": "leaves", "split": "regs split", "delay": "delay"}.get(level, f"level {level}")
        if name.startswith("clkload"):
            return "tree dummy loads"
        if name.startswith("scan_lockup"):
            return "scan lockup latches and their clock buffers"
        return "clock, other cells"
    if kind == "macro":
        return "SRAM " + name.replace(".u_sram.u_macro", "")
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("scan_lockup"):
        return "scan lockup latches and their clock buffers"
    if name.startswith(("scan_enable", "scan_input", "scan_output")):
        return "scan enable and scan port buffers"
    if name.startswith("spare_load_"):
        return "spare-load buffers"
    if name.startswith("spare_") and release.unit[name] in ("spares", "no load", "reset", "scan", "shared"):
        return "spare islands"
    if release.unit[name] == "scan":
        return "scan paths, other logic"
    return release.unit[name]


SPLIT_ORDER = ["shared", "ports", "reset", "no load", "scan paths, other logic",
               "scan lockup latches and their clock buffers", "scan enable and scan port buffers", "hold buffers",
               "spare islands", "spare-load buffers", "tree", "tree dummy loads", "clock, other cells",
               "clock gate u_coef_bank", "clock gate u_error_bank", "new gates: gate cells",
               "new gates: taps (clkbuf_gate_tap_*)", "new gates: drive buffers (clkbuf_gate_drive_*)",
               "new gates: leaf buffers (clkbuf_gate_*)", "SRAM"]


def unit_rows(release):
    rows = collections.defaultdict(lambda: [0, 0.0, []])
    for name in release.part.netlist:
        row = rows[split_label(release, name)]
        row[0] += 1
        row[1] += release.part.watts(name)
        row[2].append(name)
    if abs(sum(row[1] for row in rows.values()) * 1e3 - release.figure("power_mw")) > 1e-6 * release.figure("power_mw"):
        raise Missing(f"the units of {release.part.folder} do not add up to power_mw")
    return rows


def unit_order(label, before):
    if label.startswith(("u_", "partition")):
        return (0, -before.get(label, [0, 0.0])[1], label)
    if label.startswith("tree ") and label != "tree dummy loads":
        net, level = label.split()[1:3]
        rank = {"regs": -1, "delay": 98, "leaves": 99}.get(level)
        return (2, net, rank if rank is not None else int(label.split()[-1]))
    head = next((index for index, start in enumerate(SPLIT_ORDER) if label.startswith(start)), len(SPLIT_ORDER))
    return (1 if head < SPLIT_ORDER.index("tree") else 3, head, label)


def by_unit_after(before, after):
    rows = {"1.3": unit_rows(before), "2.0": unit_rows(after)}
    labels = sorted(set(rows["1.3"]) | set(rows["2.0"]), key=lambda label: unit_order(label, rows["1.3"]))
    lines = []
    for label in labels:
        old, new = rows["1.3"].get(label, [0, 0.0, []]), rows["2.0"].get(label, [0, 0.0, []])
        clock = label.startswith(("tree", "new gates", "clock"))
        types = [cell_list(release.part, row[2], 2) if clock and row[0] else "" for release, row in ((before, old), (after, new))]
        lines.append((label, old[0] or "", mw(old[1]) if old[0] else "", new[0] or "", mw(new[1]) if new[0] else "",
                      mw(old[1] - new[1]), types[0] if types[0] != types[1] else "", types[1]))
    sums = [sum(row[column] for row in rows[release].values()) for release in ("1.3", "2.0") for column in (0, 1)]
    lines.append(("total", sums[0], mw(sums[1]), sums[2], mw(sums[3]), mw(sums[1] - sums[3]), "", ""))
    headers = ["unit", "cells 1.3", "1.3 mW", "cells 2.0", "2.0 mW", "saving mW", "cell types 1.3", "cell types 2.0"]
    return table(headers, lines, "lrrrrrll")


def by_kind_after(before, after):
    for release in (before, after):
        by_kind(release.part)
    rows = []
    for label, name in [("total", "power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
                        ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                        ("leakage", "leakage_power_mw")]:
        old, new = before.figure(name), after.figure(name)
        rows.append((label, f"{old:.3f}", f"{new:.3f}", f"{old - new:.3f}", f"{100 * (old - new) / old:.1f}"))
    return table(["figure", "release 1.3 mW", "release 2.0 mW", "saving mW", "saving %"], rows)


def same_symbols(before, after):
    """Both runs must take their symbols at the same edges, so that one window serves both."""
    for number, (old, new) in enumerate(zip(before[1], after[1])):
        if (old["cycles"], old["class"]) != (new["cycles"], new["class"]) or abs(old["start"] - new["start"]) > 0.001:
            raise Missing(f"segment {number} differs between the releases' probe runs: {old['start']:.3f} ns, "
                          f"{old['cycles']} cycles against {new['start']:.3f} ns, {new['cycles']} cycles")
    starts = [segment["start"] for segment in after[1][1:] if segment["cycles"]]
    return (f"symbol starts: the same in both probe runs, {len(starts)} symbols from {starts[0]:,.3f} ns, "
            f"{after[1][1]['cycles']:,} cycles apart")


def gate_open(segments, names):
    cycles = sum(segment["cycles"] for segment in segments)
    return sum(segment["count"][name] for segment in segments for name in names) / (len(names) * cycles)


def by_symbol_after(probes, found):
    chosen = windows(probes["2.0"][1])
    for release in ("1.3", "2.0"):
        for label in ("data", "sync"):
            number, start, stop = chosen[label]
            if abs(found[release][label]["workload_ns"] - (stop - start)) > 1:
                raise Missing(f"the {label} window of release {release} does not span symbol {number}")
    columns = [(release, label) for label in ("data", "sync") for release in ("1.3", "2.0")]

    def field(release, name):
        return (256 * found[release]["data"][name] + found[release]["sync"][name]) / 257

    rows = []
    for name in ["power_mw", *(name for name, _ in KINDS[:4]), "internal_power_mw", "switching_power_mw",
                 "u_coef_bank macros", "u_error_bank macros"]:
        values = [found[release][label][name] for release, label in columns]
        mix = [field("1.3", name), field("2.0", name)]
        rows.append((name, *(f"{value:.3f}" for value in values[:2]), f"{values[0] - values[1]:.3f}",
                     *(f"{value:.3f}" for value in values[2:]), f"{values[2] - values[3]:.3f}",
                     *(f"{value:.3f}" for value in mix), f"{mix[0] - mix[1]:.3f}"))

    def counted(release, label, names):
        number = chosen[label][0]
        return sum(probes[release][1][number + 1]["count"][name] for name in names)

    reads = ("coef0_read", "coef1_read")
    rows.append(("correction reads", *(counted(release, label, reads) for release, label in columns[:2]), "",
                 *(counted(release, label, reads) for release, label in columns[2:]), "", "", "", ""))
    rows.append(("error reads", *(counted(release, label, ("error0_read", "error1_read"))
                                  for release, label in columns[:2]), "",
                 *(counted(release, label, ("error0_read", "error1_read")) for release, label in columns[2:]), "",
                 "", "", ""))
    opened = {"1.3": [counter("flops on coef_clk")], "2.0": ["gate u_coef_bank.u_gate.u_cell"]}
    rows.append(("coef_clk gate open %", *(f"{100 * gate_open([probes[release][1][chosen[label][0] + 1]], opened[release]):.1f}"
                                           for release, label in columns[:2]), "",
                 *(f"{100 * gate_open([probes[release][1][chosen[label][0] + 1]], opened[release]):.1f}"
                   for release, label in columns[2:]), "", "", "", ""))
    new_gates = [name for name in probes["names"] if name.startswith("gate ") and name[5:] not in BANK_GATES]
    rows.append(("new gates open %, mean", "", f"{100 * gate_open([probes['2.0'][1][chosen['data'][0] + 1]], new_gates):.2f}",
                 "", "", f"{100 * gate_open([probes['2.0'][1][chosen['sync'][0] + 1]], new_gates):.2f}", "", "", "", ""))
    headers = ["figure", f"data {chosen['data'][0]} 1.3", "2.0", "saving", f"sync {chosen['sync'][0]} 1.3", "2.0",
               "saving", "field 1.3", "2.0", "saving"]
    return table(headers, rows)


# MEASURED SAVINGS
# Every instance's power goes to one piece, so the pieces add up to power_mw:
# (a) the gated groups' clock pins and their clock (release 1.3: each
# register's share of its leaf buffer; release 2.0: the 27 gates, their taps,
# drive and leaf buffers), the rest of the gated flip-flops' power apart,
# (b) the correction banks, coef_clk and its gate,
# the registers on it, and in release 2.0 the held corrections with their 8
# gates, buffers and own logic, (c) the rest of the clock tree, error_clk's
# included, and the rest, which no measure aimed at.
def measure_pieces(release, gated):
    part, pieces, groups = release.part, collections.Counter(), collections.Counter()
    # Rows of (b), which share its total
    parts = collections.Counter()

    def held(gate):
        return bool(gate and re.fullmatch(HELD_GATE + r"\.u_cell", gate))

    group_of_gate = {gate: label for gate in release.gates for label, _, pattern in GATED_GROUPS
                     if re.fullmatch(pattern + r"\.u_cell", gate)}
    for name in part.netlist:
        watts, kind = part.watts(name), release.kind[name]
        if kind == "clock":
            gate = name if name in release.gates else release.gate_of.get(name)
            if gate in group_of_gate:
                pieces["a"] += watts
                groups[group_of_gate[gate]] += watts
            elif held(gate):
                pieces["b"] += watts
                parts["held corrections' gates and buffers"] += watts
            elif gate == "u_coef_bank.u_gate.u_cell" or (tree_place(name) or ("",))[0] == "coef_clk":
                pieces["b"] += watts
                parts["coef_clk tree and gate"] += watts
            else:
                pieces["c"] += watts
        elif kind == "macro":
            pieces["b" if name.startswith("u_coef_bank") else "rest"] += watts
            parts["correction macros"] += watts if name.startswith("u_coef_bank") else 0.0
        elif kind == "register":
            source = release.source[name]
            if name in gated:
                clock_pin, leaf = part.clock_pin_watts(name), release.leaf_share(name)
                pieces["a"] += clock_pin + leaf
                pieces["c"] -= leaf
                pieces["a data"] += watts - clock_pin
                groups[gated[name]] += clock_pin + leaf
            elif source == "u_coef_bank.u_gate.u_cell":
                pieces["b"] += watts
                parts["flops on coef_clk"] += watts
            elif held(source) or release.unit[name] == HELD_UNIT:
                pieces["b"] += watts
                parts["held corrections' registers and logic"] += watts
            else:
                pieces["rest"] += watts
        elif release.unit[name] == HELD_UNIT:
            pieces["b"] += watts
            parts["held corrections' registers and logic"] += watts
        else:
            pieces["rest"] += watts
    if abs(sum(pieces.values()) * 1e3 - release.figure("power_mw")) > 1e-6 * release.figure("power_mw"):
        raise Missing(f"the measures' pieces of {part.folder} do not add up to power_mw")
    if abs(sum(parts.values()) - pieces["b"]) > 1e-9:
        raise Missing(f"the rows of measure b of {part.folder} do not add up")
    return pieces, groups, parts


def gated_registers(before, after, probe):
    """{register: group} in each release: release 1.3 by table 5's patterns, release 2.0 by the gate it passes."""
    _, found = register_table(before.part, before.kind, probe)
    by_register = {group["register"]: group["names"] for group in found}
    old = {name: label for label, registers, _ in GATED_GROUPS for register in registers
           for name in by_register[register]}
    new = {}
    for name, gate in after.source.items():
        for label, _, pattern in GATED_GROUPS:
            if gate and re.fullmatch(pattern + r"\.u_cell", gate):
                new[name] = label
    return old, new, found


def measures_after(before, after, probe, expected):
    old, new, _ = gated_registers(before, after, probe)
    pieces_old, groups_old, parts_old = measure_pieces(before, old)
    pieces_new, groups_new, parts_new = measure_pieces(after, new)
    lines = []
    for label, registers, _ in GATED_GROUPS:
        flops_old = sum(1 for group in old.values() if group == label)
        flops_new = sum(1 for group in new.values() if group == label)
        gates = sum(1 for gate in after.gates for name, _, pattern in GATED_GROUPS
                    if name == label and re.fullmatch(pattern + r"\.u_cell", gate))
        lines.append(("a", label, expected["groups"].get(label, ""), mw(groups_old[label] - groups_new[label]),
                      f"{flops_old} flops to {flops_new} behind {gates} gate{'s' if gates > 1 else ''}: {mw(groups_old[label])} to "
                      f"{mw(groups_new[label])}"))
    labels = {"a": "clock gating", "a data": "gated flops, other than the clock pin",
              "b": "one correction read per line and group", "c": "clock tree", "rest": "not aimed at by a measure"}
    methods = {"a": "gated flops' CLK pins, with leaf share (1.3) or gates and buffers (2.0)",
               "a data": "D pins, outputs and scan pins of the same flops",
               "b": "the rows above",
               "c": "other clock cells, error_clk's included, less the leaf share in a",
               "rest": "other flops and CLK pins, logic, error macros"}
    for key in ("a", "a data", "b", "c", "rest"):
        if key == "b":
            for label in ("correction macros", "flops on coef_clk", "coef_clk tree and gate",
                          "held corrections' registers and logic", "held corrections' gates and buffers"):
                lines.append(("b", label, "", mw(parts_old[label] - parts_new[label]),
                              f"{mw(parts_old[label])} to {mw(parts_new[label])}"))
        lines.append((key.split()[0] if key != "rest" else "", labels[key], expected.get(key, ""),
                      mw(pieces_old[key] - pieces_new[key]),
                      f"{mw(pieces_old[key])} to {mw(pieces_new[key])}: {methods[key]}"))
    lines.append(("", "counted twice", expected["overlap"], "", "the pieces are disjoint"))
    lines.append(("a, c", "gating and the tree together", expected["a c"],
                  mw(pieces_old["a"] + pieces_old["c"] - pieces_new["a"] - pieces_new["c"]),
                  "the leaves that both count, once"))
    lines.append(("d", "downsizing after routing", "not made", "", ""))
    saving = sum(pieces_old.values()) - sum(pieces_new.values())
    lines.append(("", "all", expected["all"], mw(saving), f"{before.figure('power_mw'):.3f} to "
                                                         f"{after.figure('power_mw'):.3f} mW"))
    return table(["measure", "item", "expected mW", "measured mW", "measured as"], lines, "llrrl")


def expected_savings(before, probe):
    """Table 6's figures, from the same code on release 1.3's folder."""
    groups = register_table(before.part, before.kind, probe)[1]
    full, leaves = tree_model(before.part, before.kind), tree_model(before.part, before.kind, trunk=False)
    lines, totals, overlap = savings(before.part, before.kind, probe, groups, full, leaves)
    rows = {label: value for measure, label, value, _ in lines if measure == "a"}
    return {"groups": {label: rows[label] for label, _, _ in GATED_GROUPS if label in rows},
            "a": mw(totals["a"]), "b": mw(totals["b"]), "c": mw(totals["c"]), "overlap": "-" + mw(overlap),
            "a c": mw(totals["a"] + totals["c"] - totals["overlap a c"]), "b net": mw(totals["b"] - totals["overlap b c"]),
            "all": mw(totals["a"] + totals["b"] + totals["c"] - overlap)}


def window_figures(folder):
    figures = dict(read_report(folder)["figures"])
    for name, (cell, *watts) in read_instances(folder).items():
        if cell.startswith("RM_"):
            bank = name.split(".")[0]
            figures[f"{bank} macros"] = figures.get(f"{bank} macros", 0.0) + watts[3] * 1e3
    return figures


def after_report(folder, after_folder, names, args):
    before, after = Release(folder), Release(after_folder)
    probes = {"1.3": read_probe(), "2.0": read_probe(WORK / "probe_after", names), "names": names}
    for release, label in ((before, "1.3"), (after, "2.0")):
        if abs(probes[label][0] - release.figure("workload_ns")) > 0.01:
            raise Missing(f"release {label}'s probe run ends at {probes[label][0]} ns and sign-off's at "
                          f"{release.figure('workload_ns')} ns")
    symbols = same_symbols(probes["1.3"], probes["2.0"])
    found = {"1.3": {"data": window_figures(args.data), "sync": window_figures(args.sync)},
             "2.0": {"data": window_figures(args.after_data), "sync": window_figures(args.after_sync)}}
    expected = expected_savings(before, probes["1.3"])
    sections = [
        ("Table 7: release 1.3 against release 2.0, by kind, whole workload run", by_kind_after(before, after)),
        ("Table 8: release 1.3 against release 2.0, by unit", by_unit_after(before, after)),
        ("Table 9: release 1.3 against release 2.0, one data and one sync symbol",
         by_symbol_after(probes, found) + "\n\n" + symbols),
        ("Table 10: expected and measured savings by measure", measures_after(before, after, probes["1.3"], expected)),
    ]
    return "\n\n".join(f"{title}\n\n{body}" for title, body in sections) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", nargs="?", type=pathlib.Path, default=ROOT / "build/signoff/tone_partition_metal",
                        help="sign-off folder of release 1.3's partition")
    parser.add_argument("--probe", action="store_true", help="run the workload on the RTL with the probe first")
    parser.add_argument("--windows", action="store_true", help="only write the configurations of the two symbols")
    parser.add_argument("--data", type=pathlib.Path, default=ROOT / "build/signoff/power-window-data")
    parser.add_argument("--sync", type=pathlib.Path, default=ROOT / "build/signoff/power-window-sync")
    parser.add_argument("--after", type=pathlib.Path, help="sign-off folder of release 2.0's partition")
    parser.add_argument("--after-src", type=pathlib.Path, default=ROOT / AFTER_SOURCE,
                        help="release 2.0's patched RTL copy (make power-src)")
    parser.add_argument("--after-data", type=pathlib.Path, default=ROOT / "build/signoff/power-after-window-data")
    parser.add_argument("--after-sync", type=pathlib.Path, default=ROOT / "build/signoff/power-after-window-sync")
    args = parser.parse_args()
    try:
        if args.after:
            names, expressions = after_counters(gate_cells(args.after))
            if args.probe:
                if not (args.after_src / "rtl" / "part" / "tone_partition.sv").is_file():
                    raise Missing(f"{args.after_src} holds no release 2.0 RTL")
                run_probe(args.after, AFTER_DESIGN, expressions, WORK / "probe_after", args.after_src)
            if args.windows:
                for path in write_windows(read_probe(WORK / "probe_after", names)[1], AFTER_CONFIG):
                    print(path.relative_to(ROOT))
                return 0
            sys.stdout.write(after_report(args.folder, args.after, names, args))
            return 0
        if args.probe:
            run_probe(args.folder)
        if args.windows:
            for path in write_windows(read_probe()[1]):
                print(path.relative_to(ROOT))
            return 0
        sys.stdout.write(report(args.folder, args.data, args.sync))
    except Missing as error:
        print(f"POWER SPLIT FAIL {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"POWER SPLIT FAIL unreadable input: {type(error).__name__} {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
