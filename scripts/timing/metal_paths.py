#!/usr/bin/env python3
"""Timing of release 1.3's metal fix against release 1.2, at both corners and modes."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
ROOT = SCRIPTS.parent.parent
CORNERS = ("slow", "fast")
MODES = ("func", "shift")


def run(args, release, flow, corner, mode, pins=None):
    name = f"{release}.{mode}.{corner}"
    log = args.out / f"{name}.log"
    env = dict(os.environ, LEVEL="tone_partition", CORNER=corner, MODE=mode, TIMING_FLOW=str(flow),
               TIMING_WORK=str(args.out), METAL_RECORDS=str(args.records), METAL_PINS=str(pins or ""))
    with open(log, "w") as output:
        try:
            subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                            str(SCRIPTS / "metal_paths.tcl")], cwd=ROOT, env=env, stdout=output,
                           stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            return name, None, "timed out"
    records = [line.rstrip("\n").split("\t")[1:] for line in open(log) if line.startswith("@\t")]
    if not records or records[-1] != ["end"]:
        errors = [record[1] for record in records if record[0] == "error"]
        return name, None, errors[0] if errors else f"session ended early, see {log}"
    return name, records, None


def number(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=pathlib.Path, required=True, help="release 1.2 flow folder")
    parser.add_argument("--after", type=pathlib.Path, required=True, help="release 1.3 flow folder")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--setup-margin", type=float, default=0.051)
    parser.add_argument("--hold-margin", type=float, default=0.057)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    args.records = args.after / "tone_partition" / "results"

    # Release 1.3 first, since release 1.2 is read at the pins that it finds.
    results = {}
    failed = []
    pins = args.out / "metal_pins.txt"
    for release, flow in (("1.3", args.after), ("1.2", args.before)):
        jobs = [(release, flow, corner, mode, pins if release == "1.2" else None)
                for corner in CORNERS for mode in MODES]
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for name, records, error in pool.map(lambda job: run(args, *job), jobs):
                if error:
                    failed.append(f"{name}: {error}")
                results[name] = records
        if failed:
            break
        if release == "1.3":
            names = sorted({record[1] for record in results["1.3.func.slow"] if record[0] == "fix"})
            pins.write_text("\n".join(names) + "\n")

    report = open(args.out / "metal_paths.txt", "w")

    def line(text=""):
        print(text)
        report.write(text + "\n")

    for failure in failed:
        line(f"METAL TIMING FAIL session {failure}")
    if failed:
        line("METAL TIMING FAIL")
        return 1

    # PATHS
    # Setup is read at the slow corner and hold at the fast one. A pin with no
    # path reads none, as a tied spare input does in release 1.2.
    misses = []
    line(f"{'kind':5} {'mode':5} {'pin or tapped net':58} {'setup 1.2':>9} {'setup 1.3':>9} "
         f"{'hold 1.2':>9} {'hold 1.3':>9}")
    for mode in MODES:
        tables = {}
        for release in ("1.2", "1.3"):
            for corner in CORNERS:
                for record in results[f"{release}.{mode}.{corner}"]:
                    if record[0] in ("tap", "fix"):
                        key = (record[0], record[-3])
                        column = 0 if corner == "slow" else 1
                        tables.setdefault(key, {})[(release, corner)] = record[-2 + column]
        for (kind, pin), values in sorted(tables.items()):
            setup = [values.get((release, "slow"), "none") for release in ("1.2", "1.3")]
            hold = [values.get((release, "fast"), "none") for release in ("1.2", "1.3")]
            line(f"{kind:5} {mode:5} {pin:58} {setup[0]:>9} {setup[1]:>9} {hold[0]:>9} {hold[1]:>9}")
            for figure, label in ((number(setup[1]), "setup"), (number(hold[1]), "hold")):
                if figure is not None and figure < 0:
                    misses.append(f"{label} {figure:+.3f} ns through {pin} in {mode}")

    # LEVEL
    line()
    for release in ("1.2", "1.3"):
        for mode in MODES:
            worst = {corner: [r for r in results[f"{release}.{mode}.{corner}"] if r[0] == "worst"][0]
                     for corner in CORNERS}
            line(f"release {release} {mode}: worst setup {worst['slow'][1]} ns (slow), "
                 f"worst hold {worst['fast'][2]} ns (fast)")
            if release == "1.3":
                setup, hold = float(worst["slow"][1]), float(worst["fast"][2])
                if setup < 0 or hold < 0:
                    misses.append(f"release 1.3 {mode}: worst setup {setup:+.3f}, hold {hold:+.3f} ns")

    # LEAF
    line()
    for corner in CORNERS:
        arrivals = {}
        for release in ("1.2", "1.3"):
            for record in results[f"{release}.func.{corner}"]:
                if record[0] == "arrival":
                    arrivals.setdefault(record[1], {})[release] = float(record[2])
        shared = [pin for pin, times in arrivals.items() if len(times) == 2]
        new = [pin for pin, times in arrivals.items() if list(times) == ["1.3"]]
        if not shared or not new:
            line(f"METAL TIMING FAIL leaf at {corner}: {len(shared)} old sinks, {len(new)} new sinks")
            misses.append(f"leaf arrivals unreadable at {corner}")
            continue
        change = max(abs(arrivals[pin]["1.3"] - arrivals[pin]["1.2"]) for pin in shared)
        before = [arrivals[pin]["1.2"] for pin in shared]
        after = [times["1.3"] for times in arrivals.values() if "1.3" in times]
        new_text = " ".join(f"{pin} at {arrivals[pin]['1.3']:.3f} ns" for pin in new)
        line(f"leaf {corner}: {len(shared)} sinks and the new {new_text}; "
             f"spread {max(before) - min(before):.3f} ns before, {max(after) - min(after):.3f} ns after; "
             f"old sinks moved at most {change:.3f} ns")

    line()
    for miss in misses:
        line(f"miss: {miss}")
    line("METAL TIMING FAIL" if misses else "METAL TIMING PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
