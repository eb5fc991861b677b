"""Gates that break an antenna rule, from the stricter deck's report."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "tv1", "tm1", "tv2", "tm2"]


def read_items(report):
    root = ElementTree.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError("no categories or items")
    limits = {}
    for category in categories.iter("category"):
        match = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description", ""))
        if match:
            limits[category.findtext("name")] = float(match.group(1))
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        ratios = {}
        for value in item.find("values").findall("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if polygon is None:
            raise ValueError(f"item of {category} in {cell} has no polygon")
        yield category, limits.get(category), cell, polygon, ratios


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stand", type=float,
                        help="largest cumulative metal ratio that may stand where only Ant.b is broken")
    args = parser.parse_args()

    try:
        items = list(read_items(args.report))
    except (OSError, ElementTree.ParseError, ValueError, AttributeError) as error:
        print(f"antenna FAIL: report {args.report} unreadable ({error})")
        return 1

    # One net's gates share every layer's ratio, so they are grouped.
    nets = {}
    for category, limit, cell, polygon, ratios in items:
        key = (cell, tuple(round(ratios.get(f"{layer}_ratio", 0.0), 3) for layer in LAYERS))
        net = nets.setdefault(key, {"rules": {}, "gates": set(), "ratio": 0.0})
        net["rules"][category] = limit
        first = polygon.strip("()").split(";")[0]
        net["gates"].add(f"{cell}@{first}")
        sums = [value for name, value in ratios.items() if name.startswith("sum_m1_")]
        net["ratio"] = max([net["ratio"], ratios.get("m1_ratio", 0.0)] + sums)

    # Nets that break only a metal layer's Ant.b, by no more than --stand,
    # stand; any other rule fails at its own limit.
    failed = 0
    standing = 0
    for (cell, _), net in sorted(nets.items(), key=lambda entry: -entry[1]["ratio"]):
        rules = ", ".join(f"{rule} ({limit:g})" for rule, limit in sorted(net["rules"].items()))
        stands = (args.stand is not None and net["ratio"] <= args.stand
                  and all(rule.startswith("Ant.b_") for rule in net["rules"]))
        verdict = f"stands (at most {args.stand:g})" if stands else "FAIL"
        failed += not stands
        standing += stands
        print(f"antenna net in {cell}, gates {' '.join(sorted(net['gates']))}: "
              f"cumulative metal ratio {net['ratio']:.1f}, {rules}, {verdict}")
    print(f"antenna {len(nets)} nets break a rule, {standing} stand, {failed} fail: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
