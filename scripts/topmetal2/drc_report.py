"""Markers of a KLayout DRC report, by rule, with their places."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError("no categories or items")
    rules = [category.findtext("name").strip("'") for category in categories.iter("category")]
    markers = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.find("values").findall("value")]
        shape = next((text for text in values if re.match(r"(edge-pair|polygon|box|edge): ", text)), None)
        if shape is None:
            raise ValueError(f"marker of {rule} in {cell} has no shape")
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", shape.split(": ", 1)[1])]
        if len(numbers) < 2:
            raise ValueError(f"marker of {rule} in {cell} has no coordinates: {shape}")
        markers.append((rule, cell, numbers[0], numbers[1], shape))
    return rules, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    rules = []
    markers = []
    for report in args.reports:
        try:
            report_rules, report_markers = read_markers(report)
        except (OSError, ElementTree.ParseError, ValueError, AttributeError) as error:
            print(f"topmetal2 FAIL: report {report} unreadable ({error})")
            return 1
        rules += report_rules
        markers += report_markers

    for rule, cell, x, y, shape in markers:
        print(f"topmetal2 {rule} at ({x:.2f}, {y:.2f}) in {cell}: {shape}")
    counts = {}
    for rule, *_ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
    print(f"topmetal2 {len(rules)} rules, markers: {summary}: {'FAIL' if markers else 'PASS'}")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
