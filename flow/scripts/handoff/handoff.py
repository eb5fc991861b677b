#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import csv
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
ROOT = SCRIPTS.parents[2]
PARTITION, TOP = "tone_partition", "symbol_aligner"
LEVELS = [PARTITION, TOP]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]
SRAM_LIB = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"


class Failed(Exception):
    pass


# SESSIONS
# A session prints its figures as records: "@", a tab, then tab-separated
# fields. It passes only when it ends with its end record.
def run_session(args, name, command, settings):
    log = args.out / "logs" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, HANDOFF_FLOW=str(args.flow), HANDOFF_OUT=str(args.out),
               HANDOFF_WORK=str(log.parent), HANDOFF_CONSTRAINTS=str(ROOT / "constraints"),
               HANDOFF_COMMIT=f"{args.commit} ({'dirty' if args.dirty else 'clean'} tree)", **settings)
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    text = log.read_text(errors="replace").splitlines()
    records = [line.split("\t")[1:] for line in text if line.startswith("@\t")]
    errors = [record[1] for record in records if record[0] == "error"]
    errors += [line for line in text if line.startswith("[ERROR")]
    if errors:
        problem = errors[-1]
    elif code != 0:
        problem = f"session ended with {code}"
    elif not records or records[-1] != ["end"]:
        problem = "session stopped before its end"
    else:
        problem = None
    return name, records, problem, log, text


def run_sessions(args, sessions, problems=None):
    """Runs (name, command, settings) sessions, at most args.jobs at once.
    Failures go to problems when given, and end the run otherwise."""
    found, failed = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, *session) for session in sessions]
        for future in futures:
            name, records, problem, log, text = future.result()
            if problem:
                failed.append(f"{name}: {problem}, see {log}")
            else:
                found[name] = (records, text)
    if problems is not None:
        problems += failed
    elif failed:
        for problem in failed:
            print(f"FAIL {problem}", flush=True)
        raise Failed(f"{len(failed)} sessions failed")
    return found


def tcl(script, **settings):
    return OPENROAD + [str(SCRIPTS / script)], settings


def field(records, kind):
    return [record[1:] for record in records if record[0] == kind]


# INPUTS
def results(args, level):
    return args.flow / level / "results"


def partition_views(args):
    folder = results(args, PARTITION) / "views"
    names = [f"{PARTITION}.lef", f"{PARTITION}_latency.txt"] + [f"{PARTITION}_{corner}.lib" for corner in CORNERS]
    return [folder / name for name in names]


def require(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"missing input {path}")
    return path


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode or status.returncode:
        raise Failed("git can't name the commit")
    return head.stdout.strip(), bool(status.stdout.strip())


# SPARE LIST
# A release with spare cells hands off each level's spares from the three
# records of its spare stage: one row for every cell and every free load of
# its island, so an island's loads repeat on each of its cells.
ISLAND_COLUMNS = ["island", "kind", "region", "x_um", "y_um", "domain"]
CELL_COLUMNS = ["instance", "cell", "island", "x_um", "y_um"]
LOAD_COLUMNS = ["island", "kind", "clock", "net", "loads", "distance_um"]
SPARE_COLUMNS = ["instance", "cell", "island", "island_kind", "region", "domain", "x_um", "y_um",
                 "load_kind", "load_clock", "load_net", "loads", "distance_um"]
LOAD_FIELDS = ["load_kind", "load_clock", "load_net", "loads", "distance_um"]
LOAD_KINDS = ["clock", "reset", "scan_en"]
LOCATION_TOLERANCE = 0.01  # um, the rounding of the records
METAL_COLUMNS = ["instance", "cell", "pin", "net"]
LOAD_BUFFER = "spare_load_"  # the flow's free-load buffers of a designed field, functional cells
SPARE_INPUTS = {
    "sg13g2_sdfrbpq_1": ["CLK", "D", "RESET_B", "SCD", "SCE"],
    "sg13g2_inv_1": ["A"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_nand3_1": ["A", "B", "C"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_xnor2_1": ["A", "B"],
    "sg13g2_buf_4": ["A"],
    "sg13g2_tielo": [],
}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_table(path, columns):
    with open(require(path), newline="") as source:
        reader = csv.DictReader(source)
        header = reader.fieldnames or []
        table = list(reader)
    missing = [column for column in columns if column not in header]
    if missing:
        raise Failed(f"{path} has no column {', '.join(missing)}")
    if not table:
        raise Failed(f"{path} has no rows")
    for line, row in enumerate(table, 2):
        if None in row:
            raise Failed(f"{path} line {line} has more fields than its header")
    return [{column: (row[column] or "").strip() for column in columns} for row in table]


def netlist_instances(path):
    """Instance name and cell of every instance in a flat netlist."""
    text = require(path).read_text()
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if cell != "module":
            instances[name.removeprefix("\\")] = cell
    if not instances:
        raise Failed(f"{path} has no instances")
    return instances


def spare_connections(path, designed=False):
    """Cell and {pin: net} of every spare instance in a flat netlist."""
    text = require(path).read_text()
    spares = {}
    for cell, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(spare_\w+)\s*\((.*?)\);", text, re.M | re.S):
        if designed and name.startswith(LOAD_BUFFER):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)", body)
        spares[name] = (cell, dict(pins))
    return spares


def used_spares(path, designed=False):
    """Spares of a netlist with an input off their island's tie net, and the problems met."""
    spares = spare_connections(path, designed)
    used, problems = set(), []
    for name, (cell, pins) in spares.items():
        if cell not in SPARE_INPUTS:
            problems.append(f"{name} is {cell}, whose inputs are unknown here")
            continue
        island = re.match(r"spare_([A-Za-z0-9]+)_", name).group(1)
        tie = spares.get(f"spare_{island}_tielo", ("", {}))[1].get("L_LO")
        if tie is None:
            problems.append(f"island {island} has no tie net in {path.name}")
        if any(pins.get(pin) != tie for pin in SPARE_INPUTS[cell]):
            used.add(name)
    return used, problems


def metal_used(args, level, rows):
    """Marks the spares that the fix uses, from the netlist's connections,
    which must name the same spares as the fix's record."""
    folder = results(args, level)
    used, problems = used_spares(folder / "6_final.v", level in args.designed)
    record = folder / "metal_cells.csv"
    recorded = {row["instance"] for row in read_table(record, METAL_COLUMNS)} if record.exists() else set()
    unlisted = f"but not in {record.name}" if record.exists() else f"and there is no {record.name}"
    problems += [f"{name} is used in 6_final.v {unlisted}" for name in sorted(used - recorded)]
    problems += [f"{name} is in {record.name} but tied in 6_final.v" for name in sorted(recorded - used)]
    if problems:
        fail_spares(level, problems)
    for row in rows:
        row["used"] = "1" if row["instance"] in used else "0"
    return rows


def spare_rows(args, level):
    folder = results(args, level)
    problems = []
    islands = {}
    for island in read_table(folder / "spare_islands.csv", ISLAND_COLUMNS):
        if island["island"] in islands:
            problems.append(f"island {island['island']} is listed twice in spare_islands.csv")
        islands[island["island"]] = island
    loads = {}
    record, database = folder / "spare_loads.csv", folder / "6_final.odb"
    if level in args.designed and require(record).stat().st_mtime < require(database).stat().st_mtime:
        problems.append(f"{record.name} is older than {database.name}: record the free loads on the final database")
    for load in read_table(folder / "spare_loads.csv", LOAD_COLUMNS):
        if load["island"] not in islands:
            problems.append(f"spare_loads.csv names the unknown island {load['island']}")
        loads.setdefault(load["island"], []).append(load)

    rows, listed = [], set()
    for cell in read_table(folder / "spare_cells.csv", CELL_COLUMNS):
        name = cell["instance"]
        if name in listed:
            problems.append(f"{name} is listed twice in spare_cells.csv")
        listed.add(name)
        island = islands.get(cell["island"])
        if island is None:
            problems.append(f"{name} is in the unknown island {cell['island']}")
            continue
        spare = {"instance": name, "cell": cell["cell"], "island": cell["island"], "island_kind": island["kind"],
                 "region": island["region"], "domain": island["domain"], "x_um": cell["x_um"], "y_um": cell["y_um"]}
        for load in loads.get(cell["island"], [dict.fromkeys(LOAD_COLUMNS, "")]):
            rows.append(spare | dict(zip(LOAD_FIELDS, (load[column] for column in LOAD_COLUMNS[1:]))))
    problems += [f"island {name} has no cells" for name in sorted(set(islands) - {row["island"] for row in rows})]

    instances = level_instances(folder / "6_final.v", level in args.designed)
    problems += check_spares(rows, instances, "6_final.v")
    if problems:
        fail_spares(level, problems)
    return rows


def level_instances(path, designed):
    """The netlist's instances, less the free-load buffers of a designed field."""
    instances = netlist_instances(path)
    if designed:
        instances = {name: cell for name, cell in instances.items() if not name.startswith(LOAD_BUFFER)}
    return instances


def check_spares(rows, instances, netlist):
    """Problems of a spare list, and of its instances against the netlist."""
    problems, spares, kinds = [], {}, {}
    for row in rows:
        name, island = row["instance"], row["island"]
        if not name.startswith(f"spare_{island}_"):
            problems.append(f"{name} is not named spare_{island}_<cell>")
        if row["island_kind"] not in ("full", "reduced"):
            problems.append(f"island {island} is of the kind '{row['island_kind']}'")
        if number(row["x_um"]) is None or number(row["y_um"]) is None:
            problems.append(f"{name} is at '{row['x_um']}, {row['y_um']}'")
        if spares.setdefault(name, (row["cell"], island, row["x_um"], row["y_um"])) != (
                row["cell"], island, row["x_um"], row["y_um"]):
            problems.append(f"{name} is listed with two cells, islands or locations")

        load = [row[column] for column in LOAD_FIELDS]
        if not any(load):
            continue
        kind, clock, net, count, distance = load
        if (kind not in LOAD_KINDS or not net or not count.isdigit() or int(count) >= 8
                or number(distance) is None or number(distance) < 0):
            problems.append(f"island {island} has the free load '{' '.join(load)}'")
        kinds.setdefault(island, set()).add(kind)

    # Every full island's flip-flop needs a clock, a reset and a scan_en load.
    for island in sorted({row["island"] for row in rows if row["island_kind"] == "full"}):
        missing = [kind for kind in LOAD_KINDS if kind not in kinds.get(island, set())]
        if missing:
            problems.append(f"full island {island} has no free {' or '.join(missing)} load")

    for name, (cell, *_) in spares.items():
        if name not in instances:
            problems.append(f"{name} is listed but is not in {netlist}")
        elif instances[name] != cell:
            problems.append(f"{name} is listed as {cell} but is {instances[name]} in {netlist}")
    for name in sorted(set(instances) - set(spares)):
        if name.startswith("spare"):
            problems.append(f"{name} ({instances[name]}) is in {netlist} but is not listed")
    return list(dict.fromkeys(problems))


def check_used(rows, netlist, designed=False):
    """The used column against the netlist's connections."""
    used, problems = used_spares(netlist, designed)
    for name, mark in {row["instance"]: row["used"] for row in rows}.items():
        if mark not in ("0", "1"):
            problems.append(f"{name} has the used mark '{mark}'")
        elif (mark == "1") != (name in used):
            problems.append(f"{name} is marked {mark} but is {'used' if name in used else 'tied'} in {netlist.name}")
    return problems


def fail_spares(level, problems):
    for problem in problems[:20]:
        print(f"FAIL {level} spares: {problem}", flush=True)
    if len(problems) > 20:
        print(f"FAIL {level} spares: {len(problems) - 20} more", flush=True)
    raise Failed(f"the spare list of {level} fails, see above")


def spare_nets(args, level, rows):
    path = args.out / "logs" / f"spares.{level}.nets"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{net}\n" for net in sorted({row["load_net"] for row in rows if row["load_net"]})))
    return str(path)


def compare_spares(level, rows, records, designed=False):
    """The listed cells and nets against the session's reading of the routed database."""
    placed = {name: (cell, status, float(x), float(y)) for name, cell, status, x, y in field(records, "spare")
              if not (designed and name.startswith(LOAD_BUFFER))}
    nets = dict(field(records, "net"))
    problems = []
    for name, row in {row["instance"]: row for row in rows}.items():
        if name not in placed:
            problems.append(f"{name} is not in the database")
            continue
        cell, status, x, y = placed[name]
        if cell != row["cell"]:
            problems.append(f"{name} is listed as {row['cell']} but is {cell} in the database")
        if status != "1":
            problems.append(f"{name} is not placed")
        if abs(x - float(row["x_um"])) > LOCATION_TOLERANCE or abs(y - float(row["y_um"])) > LOCATION_TOLERANCE:
            problems.append(f"{name} is listed at {row['x_um']}, {row['y_um']} um but its centre is at "
                            f"{x:.3f}, {y:.3f} um")
    problems += [f"{name} is in the database but is not listed"
                 for name in sorted(set(placed) - {row["instance"] for row in rows})]
    for net in sorted({row["load_net"] for row in rows if row["load_net"]}):
        if nets.get(net) != "1":
            problems.append(f"the free load net {net} is not in the database")

    # A designed field's loads were recorded on the final database, so they
    # must be its counts.
    counts = dict(field(records, "loads"))
    for net, listed in sorted({(row["load_net"], row["loads"]) for row in rows if row["load_net"]} if designed else []):
        if nets.get(net) == "1" and counts.get(net) != listed:
            problems.append(f"the free load net {net} is listed with {listed} loads but has {counts.get(net)} "
                            f"in the database")
    if problems:
        fail_spares(level, problems)


def write_spares(path, rows, columns):
    with open(path, "w", newline="") as target:
        writer = csv.DictWriter(target, columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def spare_summary(rows):
    cells = {row["instance"]: row["cell"] for row in rows}
    islands = {row["island"]: row["island_kind"] for row in rows}
    loads = {(row["island"], row["load_kind"], row["load_clock"], row["load_net"]): row
             for row in rows if row["load_kind"]}
    full = sum(kind == "full" for kind in islands.values())
    text = f"spare list: {len(cells)} cells in {len(islands)} islands ({full} full, {len(islands) - full} reduced)"
    for kind in LOAD_KINDS:
        found = [load for load in loads.values() if load["load_kind"] == kind]
        if found:
            distance = max(float(load["distance_um"]) for load in found)
            sinks = max(int(load["loads"]) for load in found)
            text += f", {len(found)} free {kind} loads up to {distance:.1f} um and {sinks} sinks"
    usage = sorted(collections.Counter(cells.values()).items())
    text += "; cells: " + ", ".join(f"{count} {cell}" for cell, count in usage)
    if rows and "used" in rows[0]:
        used = sorted({row["instance"] for row in rows if row["used"] == "1"})
        text += f"; {len(used)} used" + (f" ({', '.join(used)})" if used else "")
    return text


# OFFSET TABLE
# The offset table of the offset check goes with the views. The rows of its
# SRAM tables must name exactly the SRAM clock pins of the level's netlist,
# the top's own and those inside each partition instance. Its tables of
# flip-flop groups are not read here.
OFFSET_TABLE = "offset_table.rst"


def offset_rows(path):
    """{level: [cells of each row]} from the list tables of an offset table."""
    tables, level = {}, None
    for line in require(path).read_text().splitlines():
        caption = re.match(r"\.\. list-table:: SRAM clock offsets of (\w+)\s*$", line)
        if caption:
            level = caption.group(1)
            tables[level] = []
            continue
        if line.startswith(".. list-table::"):
            level = None
            continue
        cell = re.match(r"   (\*| ) - (.*)$", line)
        if level is None or cell is None:
            continue
        if cell.group(1) == "*":
            tables[level].append([])
        if tables[level]:
            tables[level][-1].append(cell.group(2).strip())
    return tables


def offset_check(path, instances, netlist):
    """Problems of the offset table against each level's instances, and a
    summary line a level."""
    tables = offset_rows(path)
    memories = {level: {name for name, cell in found.items() if cell.startswith("RM_IHPSG13_")}
                for level, found in instances.items()}
    partitions = [name for name, cell in instances[TOP].items() if cell == PARTITION]
    expected = {PARTITION: {f"{name}/A_CLK" for name in memories[PARTITION]},
                TOP: {f"{name}/A_CLK" for name in memories[TOP]}
                | {f"{part}/{name}/A_CLK" for part in partitions for name in memories[PARTITION]}}
    problems, lines = [], []
    for level in LEVELS:
        if level not in tables:
            problems.append(f"{path.name} has no table of {level}")
            continue
        offsets, found = {}, len(problems)
        for row in tables[level][1:]:
            pin = re.fullmatch(r"``(\S+)``", row[0])
            offset = number(row[1]) if len(row) > 1 else None
            if pin is None or offset is None:
                problems.append(f"{path.name}, {level}: unreadable row '{' '.join(row[:2])}'")
            elif pin.group(1) in offsets:
                problems.append(f"{path.name}, {level}: {pin.group(1)} is listed twice")
            else:
                offsets[pin.group(1)] = offset
        problems += [f"{path.name}, {level}: no row for {pin} of {netlist}"
                     for pin in sorted(expected[level] - set(offsets))]
        problems += [f"{path.name}, {level}: {pin} is no SRAM clock pin of {netlist}"
                     for pin in sorted(set(offsets) - expected[level])]
        if offsets and len(problems) == found:
            lines.append(f"{level} offset table: {len(offsets)} SRAM clock pins, exactly those of {netlist}, "
                         f"offsets {min(offsets.values()):+.3f} to {max(offsets.values()):+.3f} ns")
    return problems, lines


# BUILD
def build(args):
    for level in LEVELS:
        for name in ("6_final.odb", "6_final.v", "6_final.gds"):
            require(results(args, level) / name)
    database = results(args, PARTITION) / "6_final.odb"
    for view in partition_views(args):
        if require(view).stat().st_mtime < database.stat().st_mtime:
            raise Failed(f"{view} is older than {database}: run make abstract-part")
    merged, partition_gds = results(args, TOP) / "6_final.gds", results(args, PARTITION) / "6_final.gds"
    if merged.stat().st_mtime < partition_gds.stat().st_mtime:
        raise Failed(f"{merged} is older than {partition_gds}, which it merges: run make final-top")
    spares = {level: spare_rows(args, level) for level in LEVELS} if args.spares else {}
    if marks_used(args):
        spares = {level: metal_used(args, level, rows) for level, rows in spares.items()}
    if args.offsets:
        for level in LEVELS:
            database = results(args, level) / "6_final.odb"
            if require(args.offsets).stat().st_mtime < database.stat().st_mtime:
                raise Failed(f"{args.offsets} is older than {database}: time the offsets again on {args.flow}")
        problems, _ = offset_check(args.offsets, {level: netlist_instances(results(args, level) / "6_final.v")
                                                   for level in LEVELS}, "6_final.v")
        if problems:
            for problem in problems[:20]:
                print(f"FAIL offsets: {problem}", flush=True)
            raise Failed(f"the offset table {args.offsets} does not fit the netlists, see above")

    for level in LEVELS:
        shutil.rmtree(args.out / level, ignore_errors=True)
    shutil.rmtree(args.out / "logs", ignore_errors=True)
    for name in ("manifest.tsv", "README.md", OFFSET_TABLE):
        (args.out / name).unlink(missing_ok=True)

    # Routed results and the partition's own views, as the flow wrote them
    for level in LEVELS:
        folder = args.out / level
        folder.mkdir(parents=True)
        shutil.copyfile(results(args, level) / "6_final.gds", folder / f"{level}.gds")
    for view in partition_views(args):
        shutil.copyfile(view, args.out / PARTITION / view.name)
    if args.offsets:
        shutil.copyfile(args.offsets, args.out / OFFSET_TABLE)

    # Netlists and parasitics first, because the views and the constraints are timed on them
    sessions = [(f"extract.{level}.{corner}", *tcl("extract.tcl", HANDOFF_LEVEL=level, HANDOFF_CORNER=corner))
                for level in LEVELS for corner in CORNERS]
    sessions += [(f"spares.{level}",
                  *tcl("spares.tcl", HANDOFF_LEVEL=level, HANDOFF_SPARE_NETS=spare_nets(args, level, rows),
                       **({"HANDOFF_SPARE_LOADS": "1"} if level in args.designed else {})))
                 for level, rows in spares.items()]
    found = run_sessions(args, sessions)
    for level, rows in spares.items():
        compare_spares(level, rows, found[f"spares.{level}"][0], level in args.designed)
        write_spares(args.out / level / f"{level}_spares.csv", rows, spare_columns(args))
        print(f"{level}: {spare_summary(rows)}")

    sessions = [(f"views.{TOP}.{corner}", *tcl("views.tcl", HANDOFF_LEVEL=TOP, HANDOFF_CORNER=corner))
                for corner in CORNERS]
    sessions += [(f"sdc.{level}.{mode}.{corner}",
                  *tcl("sdc.tcl", HANDOFF_LEVEL=level, HANDOFF_MODE=mode, HANDOFF_CORNER=corner))
                 for level in LEVELS for mode in MODES for corner in CORNERS]
    found = run_sessions(args, sessions)

    for name in sorted(found):
        records = found[name][0]
        for clock, pin, early, late, mean in field(records, "arrival"):
            print(f"{name}: {clock} {float(early):.4f} ns early, {float(late):.4f} ns late at {pin}, "
                  f"mean {float(mean):.4f} ns")
        for clock, mean in field(records, "latency"):
            print(f"{name}: {clock} mean register latency {float(mean):.4f} ns")
    write_readme(args)
    write_manifest(args)
    print(f"HANDOFF written to {args.out}")
    return 0


def marks_used(args):
    return args.metal or bool(args.designed)


def spare_columns(args):
    return SPARE_COLUMNS + ["used"] if marks_used(args) else SPARE_COLUMNS


def view_files(args):
    return sorted(path for level in LEVELS for path in (args.out / level).iterdir() if path.is_file())


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(args):
    lines = [f"# commit\t{args.commit}", f"# tree\t{'dirty' if args.dirty else 'clean'}",
             f"# flow\t{args.flow}"]
    if args.release:
        lines.append(f"# release\t{args.release}")
    for patch in args.patch:
        lines.append(f"# patch\t{patch.relative_to(ROOT)}\t{sha256(patch)}")
    for level in LEVELS:
        database = results(args, level) / "6_final.odb"
        lines.append(f"# database\t{level}\t{sha256(database)}")
    lines.append("file\tbytes\tsha256")
    extra = [args.out / OFFSET_TABLE] if args.offsets else []
    for path in view_files(args) + extra + [args.out / "README.md"]:
        lines.append(f"{path.relative_to(args.out)}\t{path.stat().st_size}\t{sha256(path)}")
    (args.out / "manifest.tsv").write_text("\n".join(lines) + "\n")


# SRAM LIBERTY
def liberty_condition(path):
    text = path.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        raise Failed(f"{path} names no nominal voltage and temperature")
    return f"{float(voltage.group(1)):g} V {float(temperature.group(1)):g} C"


def sram_rows(args):
    rows = []
    for level in LEVELS:
        text = (args.out / level / f"{level}.v").read_text()
        for macro in sorted(set(re.findall(r"\bRM_IHPSG13_\w+", text))):
            files = sorted(SRAM_LIB.glob(f"{macro}_*.lib"))
            if not files:
                raise Failed(f"no Liberty of {macro} in {SRAM_LIB}")
            corners = ", ".join(f"{path.stem.removeprefix(macro + '_')} ({liberty_condition(path)})" for path in files)
            rows.append(f"| {level} | {macro} | {corners} |")
    return rows


def write_readme(args):
    tree = "dirty" if args.dirty else "clean"
    title, partition_views = "", "`make abstract-part`"
    origin = f"""These views
were built by `make handoff` from the routed databases in {args.flow}, at
commit {args.commit} ({tree} tree). manifest.tsv lists every file with its
size and SHA-256, and `make handoff-check` reads each of them back."""

    # An ECO's views name the patches that its RTL adds to the release's.
    patches = " and ".join(str(patch.relative_to(ROOT)) for patch in args.patch)
    digests = ", ".join(sha256(patch) for patch in args.patch)
    if args.patch:
        title = f", release {args.release}" if args.release else ""
        partition_views = "the ECO's routed partition"
        origin = f"""These views
were built by `make handoff-eco` from the ECO's routed databases in
{args.flow}, at commit {args.commit} ({tree} tree). Their RTL is the
release's with {patches} applied, whose SHA-256 is
{digests}.
The top's layout is the release's, with the ECO's partition merged into its
GDS. manifest.tsv lists every file with its size and SHA-256, and
`make handoff-eco-check` reads each of them back."""

    # Release 1.2 adds spare cells at both levels and keeps release 1.1's RTL.
    spare_view = ""
    if args.spares:
        partition_views = "the spare stage's routed partition"
        origin = f"""These views
were built by `make handoff-spare` from the routed databases of the spare
stage in {args.flow}, at commit {args.commit} ({tree} tree). Both layouts
are release 1.1's with a field of spare cells added. Their RTL is release
1.1's, the release's with {patches} applied, whose
SHA-256 is {digests}.
manifest.tsv lists every file with its size and SHA-256, and
`make handoff-spare-check` reads each of them back, the spare lists
included."""
        spare_view = ("\n| spare list | LEVEL_spares.csv | the spare stage's records, checked against the netlist "
                      "and the routed database |")

    # Release 1.3 rewires spare cells of the partition on metal alone.
    if args.metal:
        partition_views = "the metal stage's routed partition"
        origin = f"""These views
were built by `make handoff-metal` from the routed databases of the metal
stage in {args.flow}, at commit {args.commit} ({tree} tree). The
partition's layout is release 1.2's with a fix wired on Metal1 to Metal5
from its spare cells, and the top's layout is release 1.2's with that
partition merged into its GDS. Their RTL is the release's with {patches}
applied, whose SHA-256 are {digests}.
manifest.tsv lists every file with its size and SHA-256, and
`make handoff-metal-check` reads each of them back, the spare lists
included."""
        spare_view = ("\n| spare list | LEVEL_spares.csv | the spare stage's records, the used spares marked from "
                      "the netlist and the fix's record, checked against the netlist and the routed database |")

    # Release 2.0 lays the partition out again, its spare field placed before
    # the logic, and keeps release 1.3's top.
    if args.designed:
        partition_views = "the routed partition of this release"
        names = [str(patch.relative_to(ROOT)) for patch in args.patch]
        listed = ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else "".join(names)
        origin = f"""These views
were built by `make handoff-power` from the routed databases in {args.flow},
at commit {args.commit} ({tree} tree). The partition was laid out again
from the RTL of release 1.0 with {listed} applied, whose SHA-256 are
{digests}, and its spare field was placed before the logic. The top's
layout is release 1.3's, with the new partition merged into its GDS.
manifest.tsv lists every file with its size and SHA-256, and
`make handoff-power-check` reads each of them back, the spare lists and
the offset table included."""
        spare_view = ("\n| spare list | LEVEL_spares.csv | the level's spare records, the used spares marked from "
                      "the netlist, checked against the netlist and the routed database |")
    # Release 2.1 keeps release 2.0's partition and changes the top by a
    # functional ECO on its routed database.
    if args.top_eco:
        names = [str(patch.relative_to(ROOT)) for patch in args.patch]
        listed = ", ".join(names[:-2]) + " and " + names[-2] if len(names) > 2 else "".join(names[:-1])
        origin = f"""These views
were built by `make handoff-broadcast` from the routed databases in
{args.flow}, at commit {args.commit} ({tree} tree). The partition is
release 2.0's, laid out from the RTL of release 1.0 with {listed} applied.
The top's layout is release 2.0's with a functional ECO of {names[-1]}, the
last of the patches, whose SHA-256 are {digests}. manifest.tsv lists every
file with its size and SHA-256, and `make handoff-broadcast-check` reads each
of them back, the spare lists and the offset table included."""
    # Release 2.2 repairs release 2.1's routed top with antenna diodes and
    # changes no logic.
    if args.top_repair:
        names = [str(patch.relative_to(ROOT)) for patch in args.patch]
        listed = ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else "".join(names)
        origin = f"""These views
were built by `make handoff-antenna` from the routed databases in
{args.flow}, at commit {args.commit} ({tree} tree). The partition is
release 2.0's and the RTL release 2.1's, the RTL of release 1.0 with {listed}
applied, whose SHA-256 are {digests}. The top's layout is release 2.1's with
an antenna diode beside each SRAM pin that the stricter antenna deck found
over the limit, and those nets routed again. manifest.tsv lists every file
with its size and SHA-256, and `make handoff-antenna-check` reads each of
them back, the spare lists and the offset table included."""
    if args.offsets:
        spare_view += ("\n| scheduled clock offsets | offset_table.rst, both levels | the offset check on the routed "
                       "databases, its SRAM pins held to the netlists |")

    text = f"""# Hand-off views of the symbol aligner{title}

The symbol aligner is handed off as two levels, the partition `tone_partition`
(instantiated four times in the top) and the top `symbol_aligner`. {origin}

| view | files | written from |
|---|---|---|
| GDS with filler cells | LEVEL.gds | the flow's 6_final.gds, the top's with the partitions and SRAMs merged |
| abstract | LEVEL.lef | write_abstract_lef on the routed database |
| timing model | LEVEL_CORNER.lib | write_timing_model, one corner a session |
| mean register clock latency | tone_partition_latency.txt (slow), symbol_aligner_CORNER_latency.txt | the session that wrote the model |
| netlist | LEVEL.v | the routed database, antenna diodes included |
| parasitics | LEVEL_CORNER.spef | OpenRCX on the routed database |
| constraints | LEVEL.MODE.CORNER.sdc | the committed constraints of the mode |{spare_view}

## Corners

| corner | standard cells | SRAMs | capacitance |
|---|---|---|---|
| slow | 1.08 V, 125 C | 1.08 V, 125 C | nominal x 1.12 |
| typ | 1.2 V, 25 C | 1.2 V, 25 C | nominal |
| fast | 1.32 V, -40 C | 1.32 V, -55 C | nominal x 0.88 |

We extract with the platform's OpenRCX rules and via resistances, as the flow
does, and scale ground and coupling capacitance for the slow and fast files
as sign-off does. Resistance is nominal at every corner.

## Notes for integration

- The committed constraints count port delays from the clock arrival at the
  register nearest the mean register arrival. Here each delay is a number
  against its clock, the budget plus that register's late arrival (-max) or
  early arrival (-min) for an input, and less it for an output. The arrival
  differs by corner, so every mode has one file a corner, and each file names
  its arrivals. The clocks are propagated.
- The netlist keeps the antenna diodes, which the flow's own netlist leaves
  out as physical cells, because the parasitics have their pins. Only filler
  cells are left out.
- The timing models were written without driving cells. The partition's come
  from {partition_views} and were timed on the nominal extraction at every
  corner. The top's were timed on the extraction of their corner.
- write_timing_model lists VDD and VSS as plain input pins.
- The GDS has filler cells and no metal fill.

## SRAM Liberty

The timing models of both levels, the arrivals in the constraints (the SRAM
clock pins load the clock tree), and any timing of these views rest on the
kit's own SRAM Liberty. The kit has the three corners below for each macro,
and its fast corner is at -55 C, while the standard cells' is at -40 C. The
GDS, abstracts, netlists and parasitics do not depend on the Liberty.

| level | macro | Liberty corners in the kit |
|---|---|---|
""" + "\n".join(sram_rows(args)) + "\n"
    if args.designed:
        text += DESIGNED_README
    elif args.spares:
        text += SPARE_README
    if args.metal:
        text += USED_README
    (args.out / "README.md").write_text(text)


SPARE_README = """
## Spare list

Each level's spare list has a row for every spare cell and every free load of
the cell's island, so the loads of an island repeat on each of its cells. The
cells of an island without recorded loads (a reduced island) have one row
each, with the load columns empty. The partition's list is in the
partition's own coordinates and holds for each of its four instances.

| column | content |
|---|---|
| instance | `spare_<island>_<cell>` |
| cell | the kit cell |
| island | `p00` to `p26` in the partition, `t00`, `t01` and on (full) and `r00`, `r01` and on (reduced) at the top |
| island_kind | `full` or `reduced` |
| region | the area that the island serves (for example `band` or `west_strip`) |
| domain | the clock of that area |
| x_um, y_um | the cell's centre |
| load_kind | `clock`, `reset` or `scan_en` |
| load_clock | the clock of the load's net |
| load_net | the net with a free load |
| loads | its sink pins when the spares were inserted, fewer than 8 |
| distance_um | Manhattan distance from the island's flip-flop to the nearest pin of that net |

Several islands can record the same net. They share its free pins, 8 less
its loads, so a fix that uses more than one spare flip-flop counts the sinks
of each net it joins again.

- Every spare input, the flip-flop's D, SCD, SCE, CLK and RESET_B included,
  is on its island's tie net, driven by the island's `sg13g2_tielo`, and
  every spare output is unconnected. A constant 1 comes from a spare
  inverter.
- A fix on metal alone cuts a spare input from its tie net and wires it.
  Every cell, fill included, stays where this release put it, and no base
  layer changes.
- A flip-flop's clock, reset and scan enable are taken from a listed free
  load of its island, so that no net exceeds the fanout limit of 8. An
  island with a `spare_<island>_clkbuf4` has no clock leaf with a free load
  within about 100 um, and that buffer is reserved to drive the flip-flop's
  clock from the leaf's parent net.
- Spare flip-flops are on no scan chain. A used one must join a chain or be
  accounted for by the scan check.
"""


USED_README = """
The list of a release with a metal-only fix has one more column, `used`. It
is 1 for a spare whose inputs are off its island's tie net in the netlist,
which must be the spares that the fix records, and 0 for a free spare. The load
columns are those recorded before the fix, so a net that the fix joined has
fewer free pins than they show.
"""


DESIGNED_README = """
## Spare lists

Each level's spare list has a row for every spare cell and every free load of
the cell's island, so the loads of an island repeat on each of its cells. The
cells of an island without recorded loads (a reduced island of the top) have
one row each, with the load columns empty. The partition's list is in the
partition's own coordinates and holds for each of its four instances.

The partition's islands were placed and tied as fixed cells after scan
replacement and before global placement. At the clock tree, where no reset or
`scan_en` net with a free load came within 100 um of an island, the flow moved
one flip-flop load of the nearest net behind a buffer at the island. Those
buffers (`spare_load_*`) drive functional loads, so they are functional cells
and are not listed. Repair after the tree can take free loads, so the loads
were recorded again on the final database, and `distance_um` is the distance
as built, which can exceed 100 um. The top's field and its list are release
1.3's.

| column | content |
|---|---|
| instance | `spare_<island>_<cell>` |
| cell | the kit cell |
| island | `p<nn>` in the partition (all full), `t<nn>` (full) and `r<nn>` (reduced) at the top |
| island_kind | `full` or `reduced` |
| region | the area that the island serves (for example `band` or `west_strip`) |
| domain | the clock of that area |
| x_um, y_um | the cell's centre |
| load_kind | `clock`, `reset` or `scan_en` |
| load_clock | the clock of the load's net |
| load_net | the net with a free load |
| loads | its sink pins when the list was recorded, fewer than 8 |
| distance_um | Manhattan distance from the island's flip-flop to the nearest pin of that net |
| used | 1 for a spare whose inputs are off its island's tie net in the netlist, 0 for a free spare |

No spare of this release is used, at either level. A used spare without a
fix's record of its connections fails the hand-off. Several islands can
record the same net. They share its free pins, 8 less its loads, so a fix
that uses more than one spare flip-flop counts the sinks of each net it joins
again.

- Every spare input, the flip-flop's D, SCD, SCE, CLK and RESET_B included,
  is on its island's tie net, driven by the island's `sg13g2_tielo`, and
  every spare output is unconnected. A constant 1 comes from a spare
  inverter.
- A fix on metal alone cuts a spare input from its tie net and wires it.
  Every cell, fill included, stays where this release put it, and no base
  layer changes.
- A flip-flop's clock, reset and scan enable are taken from a listed free
  load of its island, so that no net exceeds the fanout limit of 8. An
  island of the top with a `spare_<island>_clkbuf4` has no clock leaf with a
  free load within about 100 um, and that buffer is reserved to drive the
  flip-flop's clock from the leaf's parent net.
- Spare flip-flops are on no scan chain. A used one must join a chain or be
  accounted for by the scan check.
"""


# CHECK
# Every view is read back once, and the figures go into short lines for the
# release record. A view that can't be read, a warning while reading or a
# missing figure fails the check.
def check(args):
    manifest = args.out / "manifest.tsv"
    if not manifest.is_file():
        raise Failed(f"no manifest in {args.out}: run make handoff")
    header = dict(line[2:].split("\t", 1) for line in manifest.read_text().splitlines() if line.startswith("# "))
    rows = [line.split("\t") for line in manifest.read_text().splitlines()
            if line and not line.startswith("#") and not line.startswith("file\t")]
    for name, size, digest in rows:
        path = args.out / name
        if not path.is_file() or str(path.stat().st_size) != size or sha256(path) != digest:
            raise Failed(f"{name} differs from the manifest")
    lines = [f"manifest: {len(rows)} files as listed, commit {header['commit'][:12]}, {header['tree']} tree"]
    if "release" in header:
        lines[0] += f", release {header['release']}"

    sessions = [(f"check.views.{level}.{corner}", *tcl("check_views.tcl", HANDOFF_LEVEL=level, HANDOFF_CORNER=corner))
                for level in LEVELS for corner in CORNERS]
    sessions += [(f"check.timing.{level}.{mode}.{corner}",
                  *tcl("check_timing.tcl", HANDOFF_LEVEL=level, HANDOFF_MODE=mode, HANDOFF_CORNER=corner))
                 for level in LEVELS for mode in MODES for corner in CORNERS]
    python = os.environ.get("PYTHON_EXE", "python3")
    sessions += [(f"check.gds.{level}", [python, str(SCRIPTS / "check_gds.py"), str(args.out), level], {})
                 for level in LEVELS]
    problems = []
    found = run_sessions(args, sessions, problems)
    for name, (records, text) in sorted(found.items()):
        warnings = [line for line in text if line.startswith("[WARNING")]
        if warnings:
            problems.append(f"{name}: {len(warnings)} warnings, first: {warnings[0]}")

    for level in LEVELS:
        records = found.get(f"check.gds.{level}", ([], []))[0]
        lines += [f"{level} gds: {item[0]}" for item in field(records, "gds")]
        for corner in CORNERS:
            name = f"check.views.{level}.{corner}"
            if name not in found:
                continue
            records = found[name][0]
            if not field(records, "lib") or (corner == "slow" and not field(records, "lef")):
                problems.append(f"{name}: a figure is missing")
            lines += [f"{level} {item[0]}" for kind in ("lef", "lib", "latency") for item in field(records, kind)]
        for mode in MODES:
            for corner in CORNERS:
                name = f"check.timing.{level}.{mode}.{corner}"
                if name not in found:
                    continue
                records = found[name][0]
                slack = {record[0]: record[1:] for record in field(records, "slack")}
                annotation = field(records, "annotation")
                if set(slack) != {"setup", "hold"} or len(annotation) != 1:
                    problems.append(f"{name}: a figure is missing")
                    continue
                loaded, unloaded, partial = annotation[0]
                setup, hold = slack["setup"], slack["hold"]
                lines.append(f"{level} {mode} {corner}: setup {setup[0]} ns ({setup[1]} failing), "
                             f"hold {hold[0]} ns ({hold[1]} failing), unannotated nets {loaded} "
                             f"(and {unloaded} drivers without a load), partly annotated {partial}")
                if loaded != "0" or partial != "0":
                    problems.append(f"{name}: {loaded} loaded nets without parasitics, {partial} partly annotated")

    # The spare list against the handed-off netlist
    for level in LEVELS if args.spares else []:
        name = f"{level}/{level}_spares.csv"
        try:
            if name not in [row[0] for row in rows]:
                raise Failed(f"{name} is not in the manifest")
            spares = read_table(args.out / name, spare_columns(args))
            netlist = args.out / level / f"{level}.v"
            designed = level in args.designed
            spare_problems = check_spares(spares, level_instances(netlist, designed), f"{level}.v")
            if marks_used(args):
                spare_problems += check_used(spares, netlist, designed)
        except Failed as failure:
            spare_problems = [str(failure)]
        problems += [f"{level} spares: {problem}" for problem in spare_problems]
        if not spare_problems:
            lines.append(f"{level} {spare_summary(spares)}; every spare of {level}.v listed with its cell")

    # The offset table against the handed-off netlists
    if args.offsets:
        try:
            if OFFSET_TABLE not in [row[0] for row in rows]:
                raise Failed(f"{OFFSET_TABLE} is not in the manifest")
            instances = {level: netlist_instances(args.out / level / f"{level}.v") for level in LEVELS}
            offset_problems, offset_lines = offset_check(args.out / OFFSET_TABLE, instances, "the netlist")
        except Failed as failure:
            offset_problems, offset_lines = [str(failure)], []
        problems += [f"offsets: {problem}" for problem in offset_problems]
        lines += offset_lines
    for line in lines:
        print(line)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        raise Failed(f"{len(problems)} problems, logs in {args.out / 'logs'}")
    print("HANDOFF CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["build", "check"])
    parser.add_argument("--flow", type=pathlib.Path, default=pathlib.Path("build/flow"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--release", help="release name for the manifest and README")
    parser.add_argument("--patch", type=pathlib.Path, action="append", default=[],
                        help="RTL patch of an ECO, named with its SHA-256, once for each patch in order")
    parser.add_argument("--spares", action="store_true", help="a release with spare cells, with a spare list a level")
    parser.add_argument("--metal", action="store_true",
                        help="a metal-only fix of a release with spare cells, whose spare lists mark the used spares")
    parser.add_argument("--designed", action="append", default=[], choices=LEVELS, metavar="LEVEL",
                        help="a level whose spare field was placed before the logic, whose spare_load_* buffers "
                             "are functional; every spare list then marks the used spares")
    parser.add_argument("--top-eco", action="store_true",
                        help="a release whose top is a functional ECO on the previous release's top")
    parser.add_argument("--top-repair", action="store_true",
                        help="a release whose top is the previous release's with a layout repair and the same logic")
    parser.add_argument("--offsets", type=pathlib.Path,
                        help="the SRAM clock offset table of both levels, handed off beside the views")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()
    args.flow, args.out = args.flow.absolute(), args.out.absolute()
    args.patch = [patch.absolute() for patch in args.patch]
    for patch in args.patch:
        if not patch.is_file() or not patch.is_relative_to(ROOT):
            parser.error(f"--patch {patch} is no file of the project")
    if args.metal and not args.spares:
        parser.error("--metal needs --spares")
    if args.designed and not args.spares:
        parser.error("--designed needs --spares")
    if args.offsets:
        args.offsets = args.offsets.absolute()
    try:
        args.commit, args.dirty = commit()
        return {"build": build, "check": check}[args.action](args)
    except Failed as failure:
        print(f"HANDOFF {args.action.upper()} FAIL: {failure}")
        return 1
    except (ValueError, KeyError) as error:
        print(f"HANDOFF {args.action.upper()} FAIL: a manifest or session report is unreadable ({error!r})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
