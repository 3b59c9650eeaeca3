#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_rc.py: wire RC per um fitted to the extraction
# ----------------------------------------------------------------------------

import argparse
import os
import re
import statistics
import sys

# Nets of 20 um or less are left out of the fits, so that pin access and
# via stacks do not set the values per um.
MIN_LENGTH    = 20.0
LAYER_SHARE   = 0.001
FAR_FACTOR    = 3.0
MISSING_SHARE = 0.01

C_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
R_UNITS = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


class FitError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_nets(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "clock"] or len(header) < 3:
            raise FitError(f"{path}: header is not 'net clock LAYER...'")
        columns = header[2:]
        nets = {}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise FitError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            if fields[1] not in ("0", "1"):
                raise FitError(f"{path}:{number}: clock flag '{fields[1]}' is not 0 or 1")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise FitError(f"{path}:{number}: a length or via count is not a number")
            nets[unescape(fields[0])] = (fields[1] == "1", dict(zip(columns, values)))
    if not nets:
        raise FitError(f"{path}: no nets")
    return columns, nets


def read_spef(path):
    scale = {}
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            # Inside a net
            if current:
                if keyword in ("*CONN", "*CAP", "*INDUC"):
                    section = "skip"
                elif keyword == "*RES":
                    section = "res"
                elif keyword == "*END":
                    nets[current[0]] = (current[1], current[2])
                    current = None
                    section = None
                elif section == "res":
                    if len(words) != 4:
                        raise FitError(f"{path}:{number}: cannot read resistor '{line.strip()}'")
                    current[2] += float(words[3]) * scale["*R_UNIT"]
                elif section != "skip":
                    raise FitError(f"{path}:{number}: cannot read '{line.strip()}'")
                continue

            # Header, name map and ports
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = C_UNITS if keyword == "*C_UNIT" else R_UNITS
                if len(words) != 3 or words[2].upper() not in units:
                    raise FitError(f"{path}:{number}: unknown unit line '{line.strip()}'")
                scale[keyword] = float(words[1]) * units[words[2].upper()]
            elif keyword == "*D_NET":
                if len(scale) != 2:
                    raise FitError(f"{path}:{number}: *D_NET before both *C_UNIT and *R_UNIT")
                if len(words) != 3:
                    raise FitError(f"{path}:{number}: cannot read '{line.strip()}'")
                current = [unescape(names.get(words[1], words[1])), float(words[2]) * scale["*C_UNIT"], 0.0]
                section = None
            elif keyword == "*R_NET":
                raise FitError(f"{path}:{number}: reduced nets (*R_NET) are not read")
            elif keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and re.fullmatch(r"\*\d+", keyword):
                if len(words) != 2:
                    raise FitError(f"{path}:{number}: cannot read name map entry '{line.strip()}'")
                names[keyword] = words[1]
            elif keyword in ("*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = "list"
            elif re.fullmatch(r"\*[A-Z_]+", keyword):
                section = None
            elif section != "list":
                raise FitError(f"{path}:{number}: cannot read '{line.strip()}'")
    if current:
        raise FitError(f"{path}: ends inside *D_NET {current[0]} (truncated)")
    if not nets:
        raise FitError(f"{path}: no *D_NET")
    return nets


def read_platform(path):
    layers = {}
    wires = {}
    vias = {}
    number = r"([-+0-9.Ee]+)"
    with open(path) as stream:
        text = stream.read()
    for name, resistance, capacitance in re.findall(
            rf"^set_layer_rc -layer (\S+) -resistance {number} -capacitance {number}", text, re.M):
        layers[name] = (float(resistance), float(capacitance))
    for kind, resistance, capacitance in re.findall(
            rf"^set_wire_rc -(signal|clock) -resistance {number} -capacitance {number}", text, re.M):
        wires[kind] = (float(resistance), float(capacitance))
    for name, resistance in re.findall(rf"^set_layer_rc -via (\S+) -resistance {number}", text, re.M):
        vias[name] = float(resistance)
    if set(wires) != {"signal", "clock"} or not layers:
        raise FitError(f"{path}: no set_wire_rc -signal/-clock or set_layer_rc lines")
    return layers, wires, vias


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------

def quality(predicted, actual):
    mean = sum(actual) / len(actual)
    total = sum((value - mean) ** 2 for value in actual)
    residual = sum((guess - value) ** 2 for guess, value in zip(predicted, actual))
    relative = [abs(guess - value) / value for guess, value in zip(predicted, actual) if value > 0]
    r2 = 1.0 - residual / total if total > 0 else float("nan")
    error = sum(relative) / len(relative) if relative else float("nan")
    return r2, error


def aggregate(rows):
    length = sum(row["length"] for row in rows)
    capacitance = sum(row["c"] for row in rows) / length
    resistance = sum(row["r"] for row in rows) / length
    fit = {
        "nets": len(rows),
        "length": length,
        "c": capacitance,
        "r": resistance,
        "c_median": statistics.median(row["c"] / row["length"] for row in rows),
        "r_median": statistics.median(row["r"] / row["length"] for row in rows),
        "c_quality": quality([capacitance * row["length"] for row in rows], [row["c"] for row in rows]),
        "r_quality": quality([resistance * row["length"] for row in rows], [row["r"] for row in rows]),
    }
    return fit


def layer_fit(rows, metals, cuts):
    import numpy

    total = {layer: sum(row["layers"][layer] for row in rows) for layer in metals}
    overall = sum(total.values())
    fitted = [layer for layer in metals if total[layer] >= LAYER_SHARE * overall]
    if not fitted:
        raise FitError("no routing layer carries wire on the nets of the fit")
    via_total = {cut: sum(row["cuts"][cut] for row in rows) for cut in cuts}
    via_cuts = [cut for cut in cuts if via_total[cut] >= LAYER_SHARE * max(1.0, sum(via_total.values()))]
    lengths = numpy.array([[row["layers"][layer] for layer in fitted] for row in rows])
    vias = numpy.array([[row["vias"]] for row in rows])
    caps = numpy.array([row["c"] for row in rows])
    resistances = numpy.array([row["r"] for row in rows])
    c_matrix = lengths
    r_matrix = numpy.hstack([lengths, vias])
    for label, matrix in (("capacitance", c_matrix), ("resistance", r_matrix)):
        if len(rows) < 2 * matrix.shape[1] or numpy.linalg.matrix_rank(matrix) < matrix.shape[1]:
            raise FitError(f"per-layer {label} fit is underdetermined "
                           f"({len(rows)} nets, {matrix.shape[1]} unknowns)")
    c_values = numpy.linalg.lstsq(c_matrix, caps, rcond=None)[0]
    r_values = numpy.linalg.lstsq(r_matrix, resistances, rcond=None)[0]
    return {
        "layers": fitted,
        "share": {layer: total[layer] / overall for layer in metals},
        "c": dict(zip(fitted, c_values.tolist())),
        "r": dict(zip(fitted, r_values[:-1].tolist())),
        "r_via": float(r_values[-1]),
        "via_cuts": via_cuts,
        "c_quality": quality((c_matrix @ c_values).tolist(), caps.tolist()),
        "r_quality": quality((r_matrix @ r_values).tolist(), resistances.tolist()),
        "nets": len(rows),
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def source_label(path, label):
    if label:
        return f"{label}'s {os.path.basename(path)}"
    relative = os.path.relpath(os.path.abspath(path))
    if not relative.startswith(".."):
        return relative
    return os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))


def checked(name, value, platform, warnings):
    if value <= 0:
        warnings.append(f"{name}: fitted value {value:.5E} is not positive, the platform's {platform:.5E} is written")
        return platform
    if platform > 0 and not 1.0 / FAR_FACTOR <= value / platform <= FAR_FACTOR:
        warnings.append(f"{name}: fitted value {value:.5E} is {value / platform:.2f} times the platform's {platform:.5E}")
    return value


def write_tcl(path, sources, signal, clock, layers, platform, metals, warnings):
    platform_layers, platform_wires, platform_vias = platform
    lines = [
        "# " + "-" * 76,
        f"# {os.path.basename(path)}: wire RC fitted to this design's extraction",
        "# " + "-" * 76,
        "",
        "# Generated by scripts/wire_rc.py (make wire-rc) from the routed wires of",
        f"# {sources[0]} and its extraction {sources[1]}; do not edit.",
        "# Units are kOhm/um, pF/um and kOhm a via, as in the platform's setRC.tcl.",
    ]
    if layers:
        lines += [
            "# Layers that carry too little of the routed wire to be fitted keep the",
            "# platform's values. One via resistance is fitted for all cut layers.",
        ]
    else:
        lines.append("# numpy was not importable, so every layer keeps the platform's values.")
    lines += [
        "# The placement estimate has no vias, so its resistance per um holds theirs.",
        "",
    ]
    table = []

    # Layers
    for layer in metals:
        if layer not in platform_layers:
            continue
        base_r, base_c = platform_layers[layer]
        r, c = base_r, base_c
        if layers and layer in layers["layers"]:
            r = checked(f"{layer} resistance", layers["r"][layer], base_r, warnings)
            c = checked(f"{layer} capacitance", layers["c"][layer], base_c, warnings)
            table.append((f"{layer} resistance", base_r, layers["r"][layer], ""))
            table.append((f"{layer} capacitance", base_c, layers["c"][layer], ""))
        lines.append(f"set_layer_rc -layer {layer:<9} -resistance {r:.5E} -capacitance {c:.5E}")

    # Vias
    if layers:
        lines.append("")
        for cut in layers["via_cuts"]:
            base = platform_vias.get(cut, 0.0)
            value = checked(f"{cut} resistance", layers["r_via"], base, warnings) if base > 0 else layers["r_via"]
            lines.append(f"set_layer_rc -via   {cut:<9} -resistance {value:.5E}")
            table.append((f"{cut} resistance", base, layers["r_via"], "kOhm a via, one value for all"))

    # Wires
    lines.append("")
    for kind, fit in (("signal", signal), ("clock", clock)):
        base_r, base_c = platform_wires[kind]
        r = checked(f"{kind} resistance", fit["r"], base_r, warnings)
        c = checked(f"{kind} capacitance", fit["c"], base_c, warnings)
        lines.append(f"set_wire_rc -{kind:<6} -resistance {r:.5E} -capacitance {c:.5E}")
        table.append((f"{kind} resistance", base_r, fit["r"], f"median {fit['r_median']:.5E}"))
        table.append((f"{kind} capacitance", base_c, fit["c"], f"median {fit['c_median']:.5E}"))

    # Comparison
    lines += ["", "# " + "-" * 76, "# Fitted against the platform", "# " + "-" * 76, "",
              f"# {'value':<24} {'platform':>12} {'fitted':>12} {'ratio':>6}  note"]
    for name, base, value, note in table:
        ratio = f"{value / base:6.2f}" if base > 0 else "     -"
        lines.append(f"# {name:<24} {base:12.5E} {value:12.5E} {ratio}  {note}".rstrip())
    lines.append("#")
    for kind, fit in (("signal", signal), ("clock", clock)):
        lines.append(f"# {kind} nets over {MIN_LENGTH:g} um: {fit['nets']}, {fit['length']:.0f} um, "
                     f"capacitance R^2 {fit['c_quality'][0]:.3f}, resistance R^2 {fit['r_quality'][0]:.3f}")
    if layers:
        lines.append(f"# per-layer fit over {layers['nets']} nets: "
                     f"capacitance R^2 {layers['c_quality'][0]:.3f}, resistance R^2 {layers['r_quality'][0]:.3f}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(arguments):
    if not arguments.platform:
        raise FitError("no platform setRC.tcl: FLOW_HOME is not set and --platform is not given")
    platform = read_platform(arguments.platform)
    columns, wires = read_nets(arguments.nets)
    metals = [column.split(":", 1)[1] for column in columns if column.startswith("length:")]
    cuts = [column.split(":", 1)[1] for column in columns if column.startswith("vias:")]
    if not metals or len(metals) + len(cuts) != len(columns):
        raise FitError(f"{arguments.nets}: columns are not 'length:LAYER' and 'vias:LAYER'")
    spef = read_spef(arguments.spef)

    # Join
    rows = []
    for name, (clock, values) in wires.items():
        if name not in spef:
            continue
        capacitance, resistance = spef[name]
        layers = {layer: values["length:" + layer] for layer in metals}
        vias = {cut: values["vias:" + cut] for cut in cuts}
        rows.append({"name": name, "clock": clock, "layers": layers, "length": sum(layers.values()),
                     "cuts": vias, "vias": sum(vias.values()), "c": capacitance, "r": resistance})
    missing = len(wires) - len(rows)
    print(f"nets routed {len(wires)}, extracted {len(spef)}, joined {len(rows)}")
    if not rows:
        raise FitError("no routed net has a *D_NET of the same name in the SPEF")
    if missing > MISSING_SHARE * len(wires):
        raise FitError(f"{missing} of {len(wires)} routed nets have no *D_NET in the SPEF, "
                       "which does not come from the same database")
    if missing:
        print(f"WARNING: {missing} routed nets have no *D_NET in the SPEF")

    # Aggregate
    long_rows = [row for row in rows if row["length"] > MIN_LENGTH]
    fits = {}
    for kind, flag in (("signal", False), ("clock", True)):
        selected = [row for row in long_rows if row["clock"] == flag]
        if not selected:
            raise FitError(f"no {kind} net longer than {MIN_LENGTH:g} um to fit")
        fits[kind] = aggregate(selected)

    # Per layer
    layers = None
    try:
        import numpy  # noqa: F401
    except ImportError:
        print("WARNING: numpy is not importable, only the aggregate values are fitted")
    else:
        layers = layer_fit(long_rows, metals, cuts)

    # Report
    print(f"\n{'fit':<22} {'nets':>6} {'R per um':>12} {'C per um':>12} {'R median':>12} "
          f"{'C median':>12} {'R R^2':>6} {'C R^2':>6} {'R err':>6} {'C err':>6}")
    for kind, fit in fits.items():
        print(f"{kind + ' aggregate':<22} {fit['nets']:6d} {fit['r']:12.5E} {fit['c']:12.5E} "
              f"{fit['r_median']:12.5E} {fit['c_median']:12.5E} "
              f"{fit['r_quality'][0]:6.3f} {fit['c_quality'][0]:6.3f} "
              f"{fit['r_quality'][1]:6.1%} {fit['c_quality'][1]:6.1%}")
    if layers:
        print(f"\n{'layer':<10} {'share':>7} {'R per um':>12} {'C per um':>12}")
        for layer in metals:
            if layer in layers["layers"]:
                print(f"{layer:<10} {layers['share'][layer]:7.1%} {layers['r'][layer]:12.5E} {layers['c'][layer]:12.5E}")
            else:
                print(f"{layer:<10} {layers['share'][layer]:7.1%} {'not fitted':>12}")
        print(f"{'via':<10} {'':>7} {layers['r_via']:12.5E}")
        print(f"per-layer fit over {layers['nets']} nets: capacitance R^2 {layers['c_quality'][0]:.3f}, "
              f"mean error {layers['c_quality'][1]:.1%}; resistance R^2 {layers['r_quality'][0]:.3f}, "
              f"mean error {layers['r_quality'][1]:.1%}")

    warnings = []
    sources = (source_label(arguments.nets_source or arguments.nets, arguments.label),
               source_label(arguments.spef, arguments.label))
    write_tcl(arguments.output, sources, fits["signal"], fits["clock"], layers, platform, metals, warnings)
    for warning in warnings:
        print(f"WARNING: {warning}")
    print(f"\nwritten {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Fit wire RC per um to an extraction.")
    parser.add_argument("nets", nargs="?", default=os.environ.get("WIRE_NETS"),
                        help="routed lengths from scripts/wire_rc.tcl (WIRE_NETS)")
    parser.add_argument("spef", nargs="?", default=os.environ.get("WIRE_SPEF"),
                        help="extraction of the same database (WIRE_SPEF)")
    parser.add_argument("output", nargs="?", default="flow/wire_rc.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "setRC.tcl")
                        if "FLOW_HOME" in os.environ else None)
    parser.add_argument("--database", dest="nets_source", default=os.environ.get("WIRE_DB"),
                        help="database named in the banner (WIRE_DB)")
    parser.add_argument("--label", default=os.environ.get("WIRE_SOURCE"),
                        help="run named in the banner instead of the folder")
    arguments = parser.parse_args()
    if not arguments.nets or not arguments.spef:
        parser.error("the nets table and the SPEF are needed (arguments or WIRE_NETS and WIRE_SPEF)")
    try:
        run(arguments)
    except (FitError, OSError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
