#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import textwrap

SCRIPTS = pathlib.Path(__file__).resolve().parent
ROOT = SCRIPTS.parent.parent
PARTITION, TOP = "tone_partition", "symbol_aligner"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# LIMITS
# Insertion and skew of clk_core inside a partition from its clock pin, and
# across the block from the clk_core port.
PARTITION_INSERTION_NS, PARTITION_SKEW_NS = 2.7, 0.6
BLOCK_INSERTION_NS, BLOCK_SKEW_NS = 5.1, 0.8
OFFSET_LIMIT_NS = 1.2
SCHEDULED_NS = 0.1  # smaller offsets are tree noise, not a schedule
HOLD_AREA_LIMIT_PCT = 10.0

TOOLS = {
    "sta": ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1"],
    "openroad": ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"],
}


class Report:
    def __init__(self, title, path, judged="all"):
        self.title = title
        self.judged = judged
        self.failures = []
        path.parent.mkdir(parents=True, exist_ok=True)
        self.log = open(path, "w")

    def line(self, text=""):
        print(text, flush=True)
        self.log.write(text + "\n")

    # Items of a part that another step judges are reported as INFO. A
    # failure to measure counts in every step.
    def item(self, name, measured, limit, ok, part="limits"):
        if ok is not None and part != "run" and self.judged not in ("all", part):
            limit = f"{limit}, judged apart" if limit else "judged apart"
            ok = None
        verdict = "INFO" if ok is None else ("PASS" if ok else "FAIL")
        if ok is False:
            self.failures.append(name)
        self.line(f"{name:<46} {measured:<40} {limit:<20} {verdict}")

    def fail(self, name, reason):
        self.item(name, reason, "", False, part="run")

    def finish(self):
        if self.failures:
            self.line(f"{self.title} FAIL: {len(self.failures)} items")
        else:
            self.line(f"{self.title} PASS")
        self.log.close()
        return 1 if self.failures else 0


# SESSIONS
# Each session loads one level, one mode and one corner, and prints its
# figures as records: "@", a tab, then tab-separated fields.
def run_session(args, check, name, tool, script, settings):
    log = args.out / check / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, TIMING_FLOW=str(args.flow), TIMING_CONSTRAINTS=str(args.constraints),
               TIMING_WORK=str(args.out / check), **settings)
    with open(log, "w") as output:
        try:
            result = subprocess.run(TOOLS[tool] + [str(SCRIPTS / script)], cwd=ROOT, env=env, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    records = []
    for text in log.read_text(errors="replace").splitlines():
        if text.startswith("@\t"):
            records.append(text.split("\t")[1:])
    errors = [record[1] for record in records if record[0] == "error"]
    if errors:
        problem = errors[0]
    elif code != 0:
        problem = f"{tool} ended with {code}"
    elif not records or records[-1] != ["end"]:
        problem = "session stopped before its end"
    else:
        problem = None
    return name, records, problem, log


def run_sessions(args, check, sessions, report):
    """Runs (name, tool, script, settings) sessions, at most args.jobs at once."""
    found = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, check, *session) for session in sessions]
        for future in futures:
            name, records, problem, log = future.result()
            if problem:
                shown = log.relative_to(ROOT) if log.is_relative_to(ROOT) else log
                report.fail(f"session {name}", f"{problem}, see {shown}")
            else:
                found[name] = records
    return found


def database_settings(args, level, **settings):
    settings["LEVEL"] = level
    if args.odb:
        settings["TIMING_ODB"] = str(args.odb)
    return settings


def level_session(args, name, level, script, **settings):
    """A partition runs on its routed database, the top flat from the netlists."""
    if level == PARTITION:
        return name, "openroad", script, database_settings(args, level, **settings)
    return name, "sta", script, dict(settings, LEVEL=level)


def field(records, kind):
    return [record[1:] for record in records if record[0] == kind]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# FLAT TIMING
def flat(args):
    report = Report("FLAT TIMING", args.out / "flat-timing.log")
    sessions = [(f"{level}.{mode}.{corner}", "sta", "flat_timing.tcl", {"LEVEL": level, "MODE": mode, "CORNER": corner})
                for level in args.level for mode in ("func", "shift") for corner in ("slow", "fast")]
    found = run_sessions(args, "flat", sessions, report)

    for level in args.level:
        report.line(f"Worst slack of {level}, flat, 5% OCV")
        for mode in ("func", "shift"):
            for corner, checks in (("slow", ("setup", "hold")), ("fast", ("hold",))):
                name = f"{level}.{mode}.{corner}"
                if name not in found:
                    continue
                slacks = {record[0]: record for record in field(found[name], "slack")}
                for check in checks:
                    if check not in slacks:
                        report.fail(f"{check} {mode} {corner}", "no slack in the session's report")
                        continue
                    _, _, _, slack, start, end, violations, tns = slacks[check]
                    value = number(slack)
                    report.item(f"{check} {mode} {corner}", f"{slack} ns, {violations} endpoints below 0",
                                ">= 0 ns", value is not None and value >= 0)
                    report.line(f"    {start} -> {end}, total {tns} ns")

        report.line(f"Worst scan_en paths of {level} in shift, flat")
        for corner, checks in (("slow", ("setup", "hold")), ("fast", ("hold",))):
            name = f"{level}.shift.{corner}"
            if name not in found:
                continue
            enables = {record[0]: record for record in field(found[name], "enable")}
            for check in checks:
                if check not in enables:
                    report.fail(f"scan_en {check} shift {corner}", "no scan_en path in the session's report")
                    continue
                _, _, _, slack, end = enables[check]
                value = number(slack)
                report.item(f"scan_en {check} shift {corner}", f"{slack} ns at {end}", ">= 0 ns",
                            value is not None and value >= 0)

        boundary = [record for name in sorted(found) if name.startswith(level) for record in field(found[name], "boundary")]
        if level == TOP and boundary:
            report.line()
            report.line("Worst paths across a partition boundary (included above)")
            for mode in ("func", "shift"):
                for corner, check in (("slow", "setup"), ("slow", "hold"), ("fast", "hold")):
                    rows = [row for row in boundary if row[1:4] == [check, mode, corner]]
                    for partition in PARTITIONS:
                        mine = [row for row in rows if row[0] == partition]
                        if mine:
                            _, _, _, _, slack, start, end = mine[0]
                            report.line(f"    {check} {mode} {corner} {partition} {slack:>7} ns  {start} -> {end}")
        elif level == TOP:
            report.fail("partition boundaries", "no path through a partition's pins")
    return report.finish()


# SKEW AND INSERTION
def skew(args):
    report = Report("CLOCK SKEW", args.out / "clock-skew.log")
    sessions = [level_session(args, level, level, "clock_skew.tcl", CORNER="slow", MODE="func") for level in args.level]
    found = run_sessions(args, "skew", sessions, report)

    for level in args.level:
        if level not in found:
            continue
        report.line(f"clk_core arrivals at the flip-flops of {level}, slow corner, from each group's clock input")
        groups = {record[0]: record[1:] for record in field(found[level], "sinks")}
        expected = [PARTITION] if level == PARTITION else PARTITIONS + ["block"]
        for group in expected:
            if group not in groups:
                report.fail(group, "no sink arrivals in the session's report")
                continue
            net, count, earliest, latest, mean, earliest_pin, latest_pin = groups[group]
            insertion_limit, skew_limit = ((BLOCK_INSERTION_NS, BLOCK_SKEW_NS) if group == "block"
                                           else (PARTITION_INSERTION_NS, PARTITION_SKEW_NS))
            spread = float(latest) - float(earliest)
            report.line(f"  {group} from {net}: {count} sinks, min {earliest}, max {latest}, mean {mean} ns")
            report.item(f"{group} insertion", f"{latest} ns at {latest_pin}", f"<= {insertion_limit} ns",
                        float(latest) <= insertion_limit)
            report.item(f"{group} skew", f"{spread:.3f} ns, latest {latest_pin}", f"<= {skew_limit} ns",
                        spread <= skew_limit)
            report.line(f"    earliest {earliest_pin}")
        for pin, arrival in field(found[level], "latch"):
            report.item(f"latch {pin}", f"{arrival} ns", "listed", None)
    report.line("SRAM clock pins are no flip-flops and stand in the offset table instead.")
    return report.finish()


# SCHEDULED CLOCK OFFSETS
# Each SRAM is timed as built and with its clock moved to the register mean.
# An offset closes a check that falls below the flow's repair margin at the
# mean and that the offset raises.
SRAM_CHECKS = [("read_setup", "slow", "setup"), ("input_setup", "slow", "setup"),
               ("input_hold", "slow", "hold"), ("input_hold", "fast", "hold")]
CHECK_WORDS = {"read_setup": "read setup", "input_setup": "input setup", "input_hold": "input hold",
               "output_setup": "output setup"}
MOVE_TOLERANCE_NS = 0.001
PLATFORM_CONFIG = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")) / "config.mk"

# Flip-flop groups that a flow configuration clocks apart from the tree,
# besides the SRAM pins, and the level that holds them: the delay_c0 leaves
# one buffer late (TONE INPUT CAPTURE in cts_repair_power.tcl) and the small
# gated groups aimed ahead of the register mean (gate_clocks.tcl). They are
# timed as the SRAMs are, the delay_c0 leaves from the tone ports alone.
SCHEDULED_LEAVES = {"tone_partition_power": (PARTITION, ("capture", "gate"))}
LEAF_WORDS = {"capture": ("delay_c0 leaf", "delay_c0 leaves"), "gate": ("gated group", "gated groups")}
LEAF_CHECKS = [("input_setup", "slow", "setup"), ("input_hold", "slow", "hold"),
               ("input_hold", "fast", "hold"), ("output_setup", "slow", "setup")]


def config_files(level, variants):
    variant_configs = [ROOT / "flow" / variant / "config.mk" for variant in variants
                       if variant.startswith(level + "_")]
    return variant_configs, (PLATFORM_CONFIG, ROOT / "flow" / "common.mk", ROOT / "flow" / "layout.mk",
                             ROOT / "flow" / level / "config.mk", *variant_configs)


def repair_margins(level, report, variants=()):
    """{"setup" or "hold": (ns, where it is set)}, ORFS's default of 0 where the flow sets none, or None."""
    margins = {"setup": (0.0, "none set, ORFS default"), "hold": (0.0, "none set, ORFS default")}
    found = {}
    variant_configs, paths = config_files(level, variants)
    for path in paths:
        if not path.is_file():
            report.fail(f"repair margins {level}", f"no {path}")
            return None
        text = path.read_text()
        for kind, value in re.findall(r"^\s*(?:export\s+)?(SETUP|HOLD)_SLACK_MARGIN\s*[:?]?=\s*(\S*)", text, re.M):
            shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
            if number(value) is None or (kind in found and found[kind][0] != number(value)
                                         and path not in variant_configs):
                report.fail(f"repair margins {level}", f"{kind}_SLACK_MARGIN = {value} in {shown}")
                return None
            found[kind] = (number(value), f"{kind}_SLACK_MARGIN in {shown}")
    margins.update({kind.lower(): value for kind, value in found.items()})
    return margins


def gate_target(level, variants):
    """GATE_TARGET_OFFSET of the level's flow configuration in ns, or None."""
    value = None
    for path in config_files(level, variants)[1]:
        if path.is_file():
            for found in re.findall(r"^\s*(?:export\s+)?GATE_TARGET_OFFSET\s*[:?]?=\s*(\S*)", path.read_text(), re.M):
                value = number(found)
    return value


def judge_offset(report, row, checks, moves, paths, margins):
    """Judges one SRAM pin or flip-flop group: the what-if's shift, the slack
    of each check as built and at the mean, the limit, and what it closes.
    Returns False when a figure is missing."""
    complete = True
    name = row["name"]
    for corner in ("slow", "fast"):
        if (name, corner) not in moves:
            report.fail(f"moved {name} {corner}", "no what-if in the session's report")
            complete = False
            continue
        shift, moved, restored = (float(value) for value in moves[name, corner])
        ok = abs(moved - shift) <= MOVE_TOLERANCE_NS and abs(restored) <= MOVE_TOLERANCE_NS
        complete = complete and ok
        report.item(f"moved {name} {corner}", f"{moved:+.4f} ns for {shift:+.4f}, back {restored:+.4f}",
                    f"within {MOVE_TOLERANCE_NS} ns", ok)

    for check, corner, kind in checks:
        figures = {}
        for state in ("built", "mean"):
            found_path = paths.get((name, corner, check, state), ["none"])
            if found_path[0] == "none" or len(found_path) != 3:
                report.fail(f"path {name}", f"no {CHECK_WORDS[check]} path at {corner}, {state}")
                complete = False
                continue
            slack, start, end = found_path
            figures[state] = (float(slack), start, end)
            report.line(f"    {CHECK_WORDS[check]:<12} {corner} {state:<5} {float(slack):+.3f} ns  {start} -> {end}")
        if len(figures) < 2:
            continue
        row["checks"][check, corner] = figures
        built, mean = figures["built"][0], figures["mean"][0]
        if mean < margins[kind][0] and built > mean:
            row["closes"].append((check, corner, *figures["mean"]))

    schedule = "scheduled" if row["scheduled"] else "not scheduled"
    report.item(f"offset {name}", f"{row['offset']:+.3f} ns, {schedule}", f"|offset| <= {OFFSET_LIMIT_NS} ns",
                abs(row["offset"]) <= OFFSET_LIMIT_NS)
    if row["closes"]:
        closed = ", ".join(f"{CHECK_WORDS[check]} {corner} {slack:+.3f}" for check, corner, slack, _, _ in row["closes"])
        report.item(f"closes {name}", f"{closed} ns at the mean", "below margin", True)
    else:
        report.item(f"closes {name}", "closes nothing, raises no check below its margin at the mean",
                    "scheduled offsets" if row["scheduled"] else "not scheduled",
                    False if row["scheduled"] else None, part="closing" if row.get("kind", "sram") != "sram" else "limits")
    return complete


def offsets(args):
    log = "offset-closing.log" if args.judge == "closing" else "offset-table.log"
    report = Report("CLOCK OFFSETS", args.out / log, args.judge)
    if args.rst:
        args.rst.unlink(missing_ok=True)
    sessions = [level_session(args, f"{level}.{corner}", level, "clock_offsets.tcl", CORNER=corner, MODE="func")
                for level in args.level for corner in ("slow", "fast")]
    found = run_sessions(args, "offsets", sessions, report)
    complete = len(found) == len(sessions)
    expected_leaves = {}
    for config in args.config:
        if config in SCHEDULED_LEAVES:
            level, kinds = SCHEDULED_LEAVES[config]
            expected_leaves.setdefault(level, set()).update(kinds)

    tables, leaf_tables, level_margins, targets = {}, {}, {}, {}
    for level in args.level:
        slow, fast = found.get(f"{level}.slow"), found.get(f"{level}.fast")
        margins = repair_margins(level, report, args.config)
        if slow is None or fast is None or margins is None:
            complete = False
            continue
        level_margins[level] = margins
        report.line(f"SRAM clock offsets of {level}, each timed as built and with its clock at the register mean")
        for kind, (margin, source) in margins.items():
            report.line(f"  {kind} repair margin {margin} ns ({source})")
        means = {record[0]: float(record[3]) for record in field(slow, "level")}
        srams = {corner: {record[0]: record for record in field(records, "sram")}
                 for corner, records in (("slow", slow), ("fast", fast))}
        moves = {(record[0], record[1]): record[2:] for records in (slow, fast) for record in field(records, "whatif")}
        paths = {tuple(record[:4]): record[4:] for records in (slow, fast) for record in field(records, "path")}

        rows = []
        for name, group, _, arrival, offset in field(slow, "sram"):
            if group not in means or name not in srams["fast"]:
                report.fail(f"offset {name}", "missing from a session's report")
                complete = False
                continue
            row = {"name": name, "pin": f"{name}/A_CLK", "arrival": float(arrival), "mean": means[group],
                   "offset": float(offset), "fast_offset": float(srams["fast"][name][4]),
                   "scheduled": abs(float(offset)) >= SCHEDULED_NS, "checks": {}, "closes": []}
            report.line(f"  {row['pin']}: arrival {arrival} ns, level mean {means[group]:.3f} ns, "
                        f"offset {row['offset']:+.3f} ns slow and {row['fast_offset']:+.3f} ns fast")
            complete = judge_offset(report, row, SRAM_CHECKS, moves, paths, margins) and complete
            rows.append(row)
        if not rows:
            report.fail(level, "no SRAM in the session's report")
            complete = False
            continue
        tables[level] = rows

        # SCHEDULED LEAVES
        leaves = {corner: {record[1]: record for record in field(records, "leaf")}
                  for corner, records in (("slow", slow), ("fast", fast))}
        leaf_rows = []
        if leaves["slow"]:
            report.line(f"Scheduled flip-flop groups of {level}, each timed as built and moved to the register mean")
        for kind, name, group, _, count, arrival, offset, added in leaves["slow"].values():
            if group not in means or name not in leaves["fast"]:
                report.fail(f"offset {name}", "missing from a session's report")
                complete = False
                continue
            row = {"kind": kind, "name": name, "pin": name, "count": int(count), "arrival": float(arrival),
                   "mean": means[group], "offset": float(offset), "fast_offset": float(leaves["fast"][name][6]),
                   "added": float(added), "scheduled": abs(float(offset)) >= SCHEDULED_NS, "checks": {},
                   "closes": []}
            report.line(f"  {LEAF_WORDS[kind][0]} {name}: {count} flip-flops, mean arrival {arrival} ns, level mean "
                        f"{means[group]:.3f} ns, offset {row['offset']:+.3f} ns slow and {row['fast_offset']:+.3f} ns "
                        f"fast, {row['added']:.3f} ns below its feed")
            complete = judge_offset(report, row, LEAF_CHECKS, moves, paths, margins) and complete
            leaf_rows.append(row)
        for kind in sorted(expected_leaves.get(level, ())):
            if not any(row["kind"] == kind for row in leaf_rows):
                report.fail(f"{LEAF_WORDS[kind][1]} of {level}", "none found, though the flow configuration makes them")
                complete = False
        counts = field(slow, "capture_count")
        if "capture" in expected_leaves.get(level, ()):
            total, captured = (int(value) for value in counts[0]) if counts else (0, 0)
            report.item(f"delay_c0 flip-flops of {level}", f"{captured} of {total} behind a capture buffer",
                        "all", total > 0 and captured == total)
        leaf_tables[level] = leaf_rows
        targets[level] = gate_target(level, args.config)

    if args.rst and complete and len(tables) == len(args.level):
        write_rst(args.rst, tables, leaf_tables, level_margins, targets)
        report.line(f"Table written to {args.rst}")
    elif args.rst:
        report.fail("offset table", f"{args.rst} not written, figures are missing")
    nothing = [row["pin"] for level_tables in (tables, leaf_tables) for rows in level_tables.values() for row in rows
               if row["scheduled"] and not row["closes"]]
    if nothing:
        report.line(f"Scheduled offsets that close nothing, to be reduced: {len(nothing)}")
        for pin in nothing:
            report.line(f"    {pin}")
    return report.finish()


def write_rst(path, tables, leaf_tables, level_margins, targets):
    titles = {PARTITION: "Partition", TOP: "Top"}
    leaves = [row for rows in leaf_tables.values() for row in rows]
    fast = [row["fast_offset"] for rows in tables.values() for row in rows]
    design = (
        "Every SRAM clock pin (A_CLK) is hung on the clock tree ahead of the flip-flops of its level. The offset "
        "is the mean clk_core arrival of those flip-flops less the arrival at the pin, both at the slow corner and "
        "counted from the level's clock input, so a positive offset clocks the SRAM early. An offset of "
        f"{SCHEDULED_NS} ns or more either way counts as scheduled, and no offset may exceed {OFFSET_LIMIT_NS} ns. "
        "At the top, the SRAMs of each partition are compared with that partition's flip-flops and the top's own "
        "SRAMs with the top's flip-flops, timed flat.")
    paragraphs = [design]
    if leaves:
        paragraphs.append(leaf_design(leaf_tables, targets))
    method = (
        "Each pin is timed on the routed database with sign-off's extraction (capacitance scaled by 1.12 at the "
        "slow corner and 0.88 at the fast one), as built and again with its clock at the register mean. For the "
        "second, the wire delay into the pin is raised by the pin's offset at that corner, which moves that pin "
        f"alone. The fast-corner offsets are {min(fast):.3f} to {max(fast):.3f} ns. The checks are the read path "
        "from the SRAM's outputs (setup at the slow corner) and the paths into its inputs (setup at the slow "
        "corner, hold at both). Each slack is given as built and at the mean, in that order.")
    paragraphs.append(method)
    if leaves:
        paragraphs.append(
            "A flip-flop group is moved to the mean in the same way, each of its clock pins by the group's offset. "
            "Its checks are the paths into its flip-flops (setup at the slow corner, hold at both) and out of them "
            "(setup at the slow corner). For the delay_c0 leaves the paths into the flip-flops are those from the "
            "tone ports (``tin_*``) alone.")
    if len({str(margin) for margin in level_margins.values()}) == 1:
        margins = [margin_sentence(next(iter(level_margins.values())), "")]
    else:
        margins = [margin_sentence(margin, f" at the {titles.get(level, level).lower()}")
                   for level, margin in level_margins.items()]
    paragraphs.append(" ".join([
        "An offset closes a check that falls below the flow's repair margin at the mean and that the offset raises.",
        *margins, "A scheduled offset that closes nothing is marked so and fails the check, and it should then be "
        "reduced."]))
    paragraphs.append(closing_sentence([row for rows in tables.values() for row in rows], ("pin", "pins"),
                                       "The SRAM offsets" if leaves else "The offsets"))
    if leaves:
        paragraphs += leaf_result(leaf_tables, targets)
    title = "Scheduled clock offsets" if leaves else "SRAM clock offsets"
    lines = [title, "=" * len(title), ""]
    for paragraph in paragraphs:
        lines += [*textwrap.wrap(paragraph, 100), ""]
    lines.append("The tables are written by ``scripts/timing/timing.py offsets`` from the routed results.")
    header = ["Clock pin", "Offset (ns)", "Read setup, slow (ns)", "Input setup, slow (ns)", "Input hold, slow (ns)",
              "Input hold, fast (ns)", "Closes"]
    for level, rows in tables.items():
        title = titles.get(level, level)
        lines += ["", title, "-" * len(title), "", f".. list-table:: SRAM clock offsets of {level}",
                  "   :header-rows: 1", ""]
        lines += list_rows([header] + [table_cells(row, SRAM_CHECKS) for row in rows])
        for kind, caption, first in (("capture", "Delay_c0 clock leaves", "Clock leaf"),
                                     ("gate", "Gated group offsets", "Clock gate")):
            listed = [row for row in leaf_tables.get(level, []) if row["kind"] == kind and row["scheduled"]]
            if not listed:
                continue
            inputs = " from ``tin_*``" if kind == "capture" else ""
            leaf_header = [first, "Flip-flops", "Offset (ns)", f"Input setup{inputs}, slow (ns)",
                           f"Input hold{inputs}, slow (ns)", f"Input hold{inputs}, fast (ns)",
                           "Output setup, slow (ns)", "Closes"]
            lines += ["", f".. list-table:: {caption} of {level}", "   :header-rows: 1", ""]
            cells = [table_cells(row, LEAF_CHECKS) for row in listed]
            lines += list_rows([leaf_header] + [[first_cell, str(row["count"]), *rest]
                                                for row, (first_cell, *rest) in zip(listed, cells)])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def list_rows(rows):
    lines = []
    for cells in rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def leaf_design(leaf_tables, targets):
    levels = [level for level, rows in leaf_tables.items() if rows]
    kinds = {row["kind"] for rows in leaf_tables.values() for row in rows}
    target = next((targets[level] for level in levels if targets.get(level) is not None), None)
    where = " and ".join(f"``{level}``" for level in levels)
    sentences = [f"The flow of {where} also clocks flip-flop groups apart from the tree, and they are listed here "
                 "as well."]
    if "capture" in kinds:
        sentences.append("Each clock leaf of the tone input register ``u_delay_regs.delay_c0`` is driven through "
                         "one ``sg13g2_buf_4`` (``clkbuf_tone_capture_*``) to close the setup of the tone ports "
                         "into it.")
    if "gate" in kinds:
        aim = f"{target:g} ns ahead of the register mean" if target is not None else "ahead of the register mean"
        sentences.append("Each gated group of a clock gate that was taken off the tree hangs from a tap buffer of "
                         f"its own (``clkbuf_gate_tap_*``), on the branch that brings it closest to {aim} "
                         "(``GATE_TARGET_OFFSET``).")
    sentences.append("The offset of a group is the register mean less the mean arrival of its flip-flops, and the "
                     "rules above apply to it. The groups are measured on the level's own database, so the top's "
                     "table holds the SRAM pins alone.")
    return " ".join(sentences)


def closing_sentence(rows, nouns, subject):
    checks = sorted({check for row in rows for check, _ in row["checks"]}, key=list(CHECK_WORDS).index)
    counts = {check: sum(1 for row in rows if check in {closed[0] for closed in row["closes"]}) for check in checks}
    ranked = [f"{CHECK_WORDS[check]} at {count} of {len(rows)} {nouns[1]}" if count
              else f"{CHECK_WORDS[check]} at no {nouns[0]}"
              for check, count in sorted(counts.items(), key=lambda item: -item[1])]
    nothing = sum(1 for row in rows if row["scheduled"] and not row["closes"])
    listed = ranked[0] if len(ranked) == 1 else f"{', '.join(ranked[:-1])} and {ranked[-1]}"
    return f"{subject} close {listed}. " + (
        "Every scheduled offset closes a check." if not nothing else "One scheduled offset closes nothing."
        if nothing == 1 else f"Of the scheduled offsets, {nothing} close nothing.")


def leaf_result(leaf_tables, targets):
    """One paragraph for each kind of group."""
    paragraphs = []
    for kind, nouns in (("capture", ("leaf", "leaves")), ("gate", ("group", "groups"))):
        noun = LEAF_WORDS[kind][1]
        rows = [row for level_rows in leaf_tables.values() for row in level_rows if row["kind"] == kind]
        if not rows:
            continue
        scheduled = [row for row in rows if row["scheduled"]]
        offsets = [row["offset"] for row in rows]
        sentences = []
        if len(scheduled) == len(rows):
            text = f"All {len(rows)} {noun} are scheduled and listed"
        else:
            text = (f"Of the {len(rows)} {noun}, {len(scheduled)} are scheduled and listed, and the other "
                    f"{len(rows) - len(scheduled)} lie within {SCHEDULED_NS} ns of the mean")
        sentences.append(f"{text}. Their offsets are {min(offsets):+.3f} to {max(offsets):+.3f} ns.")
        if kind == "capture":
            added = [row["added"] for row in rows]
            sentences.append(f"The buffer and its wire put each leaf {min(added):.3f} to {max(added):.3f} ns "
                             "after the tree's own leaf net.")
        late = [row for row in scheduled if row["offset"] < 0]
        aims = [target for target in targets.values() if target is not None]
        if kind == "gate" and late and aims:
            sentences.append(f"Of the listed groups, {len(late)} lie later than the mean, where the flow aimed "
                             f"them {aims[0]:g} ns early." if len(late) > 1 else
                             f"One of the listed groups lies later than the mean, where the flow aimed it "
                             f"{aims[0]:g} ns early.")
        if scheduled:
            sentences.append(closing_sentence(scheduled, nouns, f"The offsets of the scheduled {noun}"))
        paragraphs.append(" ".join(sentences))
    return paragraphs


def margin_sentence(margins, where):
    words = {}
    for kind, (_, source) in margins.items():
        if source.startswith("none set"):
            words[kind] = "the flow sets none, so repair works to 0"
        else:
            variable, file = source.split(" in ")
            words[kind] = f"``{variable}`` in ``{file}``"
    return (f"The margins{where} are {margins['setup'][0]:g} ns for setup ({words['setup']}) and "
            f"{margins['hold'][0]:g} ns for hold ({words['hold']}).")


def table_cells(row, checks):
    def pin(name):
        return name.removeprefix(f"{row['name']}/")

    figures = [f"{row['checks'][check, corner]['built'][0]:+.3f} / {row['checks'][check, corner]['mean'][0]:+.3f}"
               for check, corner, _ in checks]
    if not row["closes"]:
        closes = "closes nothing" if row["scheduled"] else "closes nothing, not scheduled"
    else:
        grouped = {}
        for check, corner, _, start, end in row["closes"]:
            grouped.setdefault((check, start, end), []).append(corner)
        closes = " and ".join(f"{CHECK_WORDS[check]} ({' and '.join(corners)}), ``{pin(start)}`` to ``{pin(end)}``"
                              for (check, start, end), corners in grouped.items())
    return [f"``{row['pin']}``", f"{row['offset']:+.3f}", *figures, closes]


# HOLD BUFFER AREA
def hold(args):
    report = Report("HOLD AREA", args.out / "hold-area.log")
    sessions = [(level, "openroad", "hold_area.tcl", database_settings(args, level)) for level in args.level]
    found = run_sessions(args, "hold", sessions, report)

    report.line("Cell area: every placed cell but macros, fill, taps, decap and antenna diodes.")
    report.line("Hold cells: instances named hold<n>, as hold repair names them.")
    for level in args.level:
        if level not in found:
            continue
        areas = field(found[level], "area")
        if not areas:
            report.fail(level, "no area in the session's report")
            continue
        _, cells, cell_area, hold_cells, hold_area = areas[0]
        share = 100.0 * float(hold_area) / float(cell_area)
        report.item(f"{level} hold area", f"{share:.2f}% ({hold_cells} cells, {float(hold_area):.0f} of "
                    f"{float(cell_area):.0f} um2)", f"< {HOLD_AREA_LIMIT_PCT}%", share < HOLD_AREA_LIMIT_PCT)
        for master, count, area in field(found[level], "hold_master"):
            report.line(f"    {master}: {count} cells, {float(area):.0f} um2")
        for master, count in field(found[level], "other_delay"):
            report.item(f"{level} {master}", f"{count} not named hold<n>", "not counted", None)
    return report.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat", "skew", "offsets", "hold"])
    parser.add_argument("--level", action="append", choices=[PARTITION, TOP],
                        help="default: the top for flat, both levels otherwise")
    parser.add_argument("--flow", type=pathlib.Path, default=pathlib.Path("build/flow"), help="ORFS build folders")
    parser.add_argument("--constraints", type=pathlib.Path, default=pathlib.Path("constraints"))
    parser.add_argument("--odb", type=pathlib.Path, help="database in place of the level's 6_final.odb")
    parser.add_argument("--rst", type=pathlib.Path, help="offsets: reStructuredText table to write")
    parser.add_argument("--judge", choices=["all", "limits", "closing"], default="all",
                        help="offsets: judge every item, or only the limits, or only whether each scheduled "
                             "flip-flop group's offset closes a check")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/timing"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--config", action="append", default=[],
                        help="flow configuration of a release, such as tone_partition_power, read after the level's")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()
    if not args.level:
        args.level = [TOP] if args.check == "flat" else [PARTITION, TOP]
    if args.odb and len(args.level) > 1:
        parser.error("--odb needs a single --level")
    args.flow, args.constraints, args.out = (path.absolute() for path in (args.flow, args.constraints, args.out))
    if args.odb:
        args.odb = args.odb.absolute()
    try:
        return {"flat": flat, "skew": skew, "offsets": offsets, "hold": hold}[args.check](args)
    except (ValueError, IndexError, KeyError) as error:
        print(f"{args.check.upper()} FAIL: a session's report is unreadable ({error!r})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
