#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_gds.py: antenna rules on the GDS, with a diode counted only from
# the metal that joins it
# ----------------------------------------------------------------------------
"""Run the kit's KLayout antenna deck on a GDS in a stricter form.

The kit's deck counts as protection any diffusion on a gate's net, an
antenna diode or a driver's source and drain, however high the metal that
joins them, and so passes a gate whose lower metal is long while the
diffusion joins it only on a higher layer. The stricter form made here from
the kit's deck, at run time and in the output folder, counts a layer's metal
as unprotected on a net that no diffusion joins by that layer, and judges
every gate against the limit without a diode. It sees the metal and gates
inside the SRAM layouts, which the router's check_antennas does not.

    antenna_gds.py --gds G --top T --out DIR [--threads N]

Writes DIR/strict.drc, DIR/antenna.lyrdb, DIR/klayout.log and
DIR/antenna.txt (one line for each marker, with its cumulative ratio, and
a summary). The deck marks each gate whose cumulative ratio reaches the
technology's limit of 200. A marker up to a ratio of 220 may stand, as the
customer allows for a ratio measured on the GDS; it is listed. Exit 0 when
the deck ran and no marker is over 220, 1 when one is, or when a marker
has no ratio that the script can read, 2 when the deck could not run or
its report could not be read.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit must apply at least once, or the kit's deck is not the one this
# script was written for, and the run stops.
EDITS = [
    # no diode flag: every gate is judged against the limit without a diode
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    # the diffusion (the deck's diode layer) joins each layer's connectivity step
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    # a layer's metal counts only on a net that no diffusion joins by that layer
    (re.escape("area(#{var})"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
]


LIMIT = 200.0
STANDING = 220.0

# The cumulative ratio that each of the deck's metal and via categories
# judges, by the names of the deck's properties.
RATIO_OF = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def ratio_of(category, values):
    """The cumulative ratio that a marker's category judges, or None."""
    match = re.match(r"Ant\.[bd]_(\w+)$", category)
    if not match or match.group(1) not in RATIO_OF:
        return None
    name = RATIO_OF[match.group(1)]
    for value in values:
        found = re.match(r"\[#(\w+)\] float: (\S+)$", value.strip())
        if found and found.group(1) == name:
            return float(found.group(2))
    return None


def fail(message, code=2):
    print(f"antenna_gds: ERROR: {message}")
    sys.exit(code)


def strict_deck(kit_deck, deck_dir):
    with open(kit_deck) as stream:
        text = stream.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail(f"the kit's antenna deck has no '{pattern}'")
    text, count = re.subn(r"(?m)^( *)script_dir = .*$",
                          lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"the kit's antenna deck has {count} script_dir lines, not 1")
    return text


def read_markers(lyrdb):
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"{lyrdb}: {error}")
    if root.tag != "report-database":
        fail(f"{lyrdb}: not a marker database")
    categories = [c.findtext("name", "").strip("'")
                  for c in root.iter("category")]
    markers = []
    items = root.find("items")
    if items is None:
        fail(f"{lyrdb}: no items section")
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        if not category:
            fail(f"{lyrdb}: an item without a category")
        values = [v.text or "" for v in item.iter("value")]
        markers.append((category, values))
    return categories, markers


def where(values):
    """The centre of the first shape of a marker, in um."""
    for value in values:
        numbers = re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", value)
        if numbers:
            xs = [float(x) for x, _ in numbers]
            ys = [float(y) for _, y in numbers]
            return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
    return "(no shape)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")

    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    lyrdb = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    summary = os.path.join(args.out, "antenna.txt")
    for stale in (lyrdb, summary):
        if os.path.exists(stale):
            os.remove(stale)
    with open(deck, "w") as stream:
        stream.write(strict_deck(kit_deck, deck_dir))

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(lyrdb)}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, check=False)
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"klayout exited {result.returncode}, see {log}")
    if not os.path.isfile(lyrdb):
        fail(f"klayout wrote no {lyrdb}, see {log}")

    categories, markers = read_markers(lyrdb)
    if not any(c.startswith("Ant.b_") for c in categories):
        fail(f"{lyrdb}: no Ant.b categories; the deck did not run its rules")
    lines = []
    counts = {}
    over = 0
    standing = 0
    unread = 0
    for category, values in markers:
        ratio = ratio_of(category, values)
        if ratio is None:
            unread += 1
            note = "no ratio read"
        elif ratio > STANDING:
            over += 1
            note = f"ratio {ratio:.2f}, over {STANDING:.0f}"
        else:
            standing += 1
            note = f"ratio {ratio:.2f}, over {LIMIT:.0f}, within the {STANDING:.0f} that may stand"
        lines.append(f"{category:16s} {where(values):22s} {note}")
        counts[category] = counts.get(category, 0) + 1
    lines.append(f"gds {args.gds}, top {args.top}: {len(markers)} markers"
                 + "".join(f", {n} {c}" for c, n in sorted(counts.items())))
    lines.append(f"markers over {STANDING:.0f}: {over}; from {LIMIT:.0f} to {STANDING:.0f}: "
                 f"{standing}; without a ratio: {unread}")
    verdict = "PASS" if over == 0 and unread == 0 else "FAIL"
    lines.append(f"antenna_gds: {verdict}")
    with open(summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[-40:]))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
