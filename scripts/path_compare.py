#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_compare.py: setup paths of several parasitic sources side by side
# ----------------------------------------------------------------------------
"""Join the path records of scripts/path_report.tcl by endpoint and print
each path's timing and stages per source, then the mean slack gap between
sources split into clock latency, cell delay, net delay and the rest."""

import argparse
import difflib
import json
import sys

LABELS = {"placement": "tree", "global_route": "groute", "spef": "extract"}
PATH_FIELDS = ("source", "endpoint", "startpoint", "slack", "data_arrival",
               "launch_latency", "capture_latency", "launch_counted",
               "capture_counted", "input_delay", "setup", "crpr",
               "cell_delay", "net_delay", "net_length", "length_measure",
               "stages")
STAGE_FIELDS = ("output_pin", "cell", "cell_delay", "slew", "capacitance",
                "net_delay", "net_length", "length_measure")


def read_records(name):
    try:
        with open(name) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"path_compare.py: {name}: {error.strerror}")
    records = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        try:
            record = json.loads(line)
        except json.JSONDecodeError as error:
            sys.exit(f"path_compare.py: {name}:{number}: {error}")
        missing = [field for field in PATH_FIELDS if field not in record]
        missing += [f"stages.{field}" for stage in record.get("stages", [])
                    for field in STAGE_FIELDS if field not in stage]
        if missing:
            sys.exit(f"path_compare.py: {name}:{number}: no {', '.join(sorted(set(missing)))}")
        if record["endpoint"] in records:
            sys.exit(f"path_compare.py: {name}:{number}: endpoint {record['endpoint']} twice")
        records[record["endpoint"]] = record
    if not records:
        sys.exit(f"path_compare.py: {name}: no path record")
    return records


def labels_of(sources):
    labels = []
    for index, records in enumerate(sources):
        kind = next(iter(records.values()))["source"]
        label = LABELS.get(kind, kind)
        labels.append(label if label not in labels else f"{label}{index + 1}")
    return labels


def counted_clock(record):
    launch = record["launch_latency"] if record["launch_counted"] else 0.0
    capture = record["capture_latency"] if record["capture_counted"] else 0.0
    return launch - capture


def load_total(record):
    return sum(stage["capacitance"] for stage in record["stages"])


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


# Output pins of all sources in path order; a stage that only some sources
# have (a buffer added by repair) is placed where it lies in its own path.
def merge_stages(paths):
    merged = []
    for path in paths:
        keys = [stage["output_pin"] for stage in path["stages"]]
        matcher = difflib.SequenceMatcher(None, merged, keys, autojunk=False)
        result = []
        for tag, first, last, other_first, other_last in matcher.get_opcodes():
            result += merged[first:last]
            if tag != "equal":
                result += [key for key in keys[other_first:other_last] if key not in result]
        merged = result
    return merged


def clip(text, width):
    return text if len(text) <= width else "~" + text[-(width - 1):]


def path_table(rank, endpoint, paths, labels):
    lines = [f"Path {rank}  {endpoint}"]
    groups = " / ".join(sorted({path.get("path_group", "") for path in paths}))
    if len({path["startpoint"] for path in paths}) == 1:
        lines.append(f"  from {paths[0]['startpoint']}, group {groups}")
    else:
        for label, path in zip(labels, paths):
            lines.append(f"  from {path['startpoint']} ({label})")
        lines.append(f"  group {groups}")
    pairs = list(zip(range(len(paths) - 1), range(1, len(paths))))
    header = f"  {'':<26}" + "".join(f"{label:>10}" for label in labels)
    width = max(16, max(len(label) for label in labels) * 2 + 3)
    header += "".join(f"{labels[b] + '-' + labels[a]:>{width}}" for a, b in pairs)
    lines.append(header)
    rows = [("slack", "slack", 3), ("launch clock latency", "launch_latency", 3),
            ("capture clock latency", "capture_latency", 3), ("data arrival", "data_arrival", 3),
            ("cell delay total", "cell_delay", 3), ("net delay total", "net_delay", 3),
            ("net length total (um)", "net_length", 1), ("stage load total (fF)", None, 1)]
    for title, field, digits in rows:
        values = [path[field] if field else load_total(path) for path in paths]
        line = f"  {title:<26}" + "".join(f"{number(value, digits):>10}" for value in values)
        line += "".join(f"{number(values[b] - values[a], digits):>{width}}" for a, b in pairs)
        lines.append(line)
    uncounted = [label for label, path in zip(labels, paths)
                 if not (path["launch_counted"] and path["capture_counted"])]
    if uncounted:
        lines.append(f"  clock latency not counted in the check ({', '.join(uncounted)})")

    measures = " / ".join(path["length_measure"] for path in paths)
    width = len(paths) * 8
    lines.append("")
    lines.append(f"  {'stage output pin':<40} {'cell':<18}{'cell delay (ns)':>{width}}"
                 f"{'slew (ns)':>{width}}{'length (um)':>{width + 2}}")
    lines.append(f"  {'':<40} {'':<18}" + ("".join(f"{label[:7]:>8}" for label in labels)) * 2
                 + "  " + "".join(f"{label[:7]:>8}" for label in labels))
    stages = [{stage["output_pin"]: stage for stage in path["stages"]} for path in paths]
    for pin in merge_stages(paths):
        present = [found[pin] for found in stages if pin in found]
        cells = sorted({stage["cell"] for stage in present})
        cell = "/".join(cell.replace("sg13g2_", "") for cell in cells)
        line = f"  {clip(pin, 40):<40} {clip(cell, 18):<18}"
        for field, digits in (("cell_delay", 3), ("slew", 3)):
            line += "".join(f"{number(found[pin][field] if pin in found else None, digits):>8}"
                            for found in stages)
        line += "  "
        for found, path in zip(stages, paths):
            text = "-"
            if pin in found:
                stage = found[pin]
                text = number(stage["net_length"], 1)
                if stage["length_measure"] != path["length_measure"]:
                    text += "*"
            line += f"{text:>8}"
        lines.append(line)
    lines.append(f"  lengths: {measures}; * half-perimeter where the source had no guide or wire")
    return lines


def summary(joined, labels):
    count = len(joined)
    lines = [f"Summary over {count} paths, means"]
    lines.append(f"  {'':<38}" + "".join(f"{label:>10}" for label in labels))
    rows = [("slack (ns)", lambda p: p["slack"], 3),
            ("launch clock latency (ns)", lambda p: p["launch_latency"], 3),
            ("capture clock latency (ns)", lambda p: p["capture_latency"], 3),
            ("data arrival (ns)", lambda p: p["data_arrival"], 3),
            ("cell delay total (ns)", lambda p: p["cell_delay"], 3),
            ("net delay total (ns)", lambda p: p["net_delay"], 3),
            ("net length total (um)", lambda p: p["net_length"], 1),
            ("stage load total (fF)", load_total, 1)]
    for title, value, digits in rows:
        means = [sum(value(paths[index]) for paths in joined) / count for index in range(len(labels))]
        lines.append(f"  {title:<38}" + "".join(f"{number(mean, digits):>10}" for mean in means))

    pairs = list(zip(range(len(labels) - 1), range(1, len(labels))))
    if len(labels) > 2:
        pairs.append((0, len(labels) - 1))
    lines.append("")
    lines.append("Mean slack gap, ns (positive: the later source loses slack there)")
    width = max(20, max(len(label) for label in labels) * 2 + 6)
    lines.append(f"  {'':<38}" + "".join(f"{labels[a] + ' to ' + labels[b]:>{width}}" for a, b in pairs))
    parts = {"slack lost": [], "clock latency (launch - capture)": [], "cell delay": [],
             "net delay": [], "other (setup, CRPR, input delay)": []}
    for a, b in pairs:
        lost = sum(paths[a]["slack"] - paths[b]["slack"] for paths in joined) / count
        clock = sum(counted_clock(paths[b]) - counted_clock(paths[a]) for paths in joined) / count
        cell = sum(paths[b]["cell_delay"] - paths[a]["cell_delay"] for paths in joined) / count
        net = sum(paths[b]["net_delay"] - paths[a]["net_delay"] for paths in joined) / count
        parts["slack lost"].append(lost)
        parts["clock latency (launch - capture)"].append(clock)
        parts["cell delay"].append(cell)
        parts["net delay"].append(net)
        parts["other (setup, CRPR, input delay)"].append(lost - clock - cell - net)
    for title, values in parts.items():
        lines.append(f"  {title:<38}" + "".join(f"{number(value):>{width}}" for value in values))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare path records of two or three parasitic sources.")
    parser.add_argument("records", nargs="+", help="path records, earliest source first")
    parser.add_argument("--labels", help="column names, comma-separated, one per record file")
    arguments = parser.parse_args()
    if len(arguments.records) not in (2, 3):
        parser.error("give two or three record files")
    sources = [read_records(name) for name in arguments.records]
    labels = labels_of(sources)
    if arguments.labels:
        labels = arguments.labels.split(",")
        if len(labels) != len(sources) or len(set(labels)) != len(labels):
            parser.error("give one distinct label per record file")

    common = [endpoint for endpoint in sources[-1] if all(endpoint in records for records in sources)]
    if not common:
        sys.exit("path_compare.py: no endpoint is found in every record file")
    common.sort(key=lambda endpoint: sources[-1][endpoint]["slack"])
    joined = [[records[endpoint] for records in sources] for endpoint in common]

    output = []
    for label, name, records in zip(labels, arguments.records, sources):
        record = next(iter(records.values()))
        output.append(f"{label:<8} {name}  ({record.get('database', '')}, {record.get('parasitics', '')})")
    output.append("")
    for rank, (endpoint, paths) in enumerate(zip(common, joined), 1):
        output += path_table(rank, endpoint, paths, labels)
        output.append("")
    for label, records in zip(labels, sources):
        missing = [endpoint for endpoint in records if endpoint not in common]
        if missing:
            output.append(f"Endpoints only partly reported, from {label}: {', '.join(missing)}")
    output += summary(joined, labels)
    print("\n".join(output))


if __name__ == "__main__":
    main()
