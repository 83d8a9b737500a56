import argparse
import math
import re
import sys

GROUPS = ("sequential", "combinational", "clock", "macro", "pad")
KINDS = ("internal", "switching", "leakage", "total")
WINDOWS = ("whole", "idle_start", "traffic", "idle_end")
SHOWN = ("whole", "traffic", "idle", "idle_start", "idle_end")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
# sums of six-digit figures and of float32 instance figures
TOLERANCE = 1e-4


class Failure(Exception):
    pass


def read_tsv(path, columns):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != list(columns):
            raise Failure(f"{path}: header {header}, want {list(columns)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append(fields)
    return rows


def watts(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: unparsed number {text!r}")
    if not math.isfinite(value):
        raise Failure(f"{where}: power {text}")
    return value


def read_windows(path):
    spans = {}
    notes = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["window", "start_ps", "end_ps", "duration_ps", "cycles", "changes"]:
            raise Failure(f"{path}: header {header}")
        for line in stream:
            if line.startswith("# "):
                key, value = line[2:].split()
                notes[key] = int(value)
                continue
            fields = line.split("\t")
            if len(fields) != 6 or fields[0] not in WINDOWS:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            spans[fields[0]] = (int(fields[1]), int(fields[2]), int(fields[3]), float(fields[4]))
    if set(spans) != set(WINDOWS):
        raise Failure(f"{path}: windows {sorted(spans)}")
    parts = sum(spans[name][2] for name in WINDOWS[1:])
    if parts != spans["whole"][2]:
        raise Failure(f"window durations add to {parts} ps, the run lasts {spans['whole'][2]} ps")
    if "period_ps" not in notes:
        raise Failure(f"{path}: no period")
    return spans, notes


def read_annotation(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
            if not match:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            counts[match[1]] = int(match[2])
    if "vcd" not in counts:
        raise Failure(f"{path}: no pins annotated from the activity file")
    return counts


def read_count(path):
    """Pins annotated by one read_vcd."""
    counts = []
    with open(path) as stream:
        for line in stream:
            match = re.fullmatch(r"Annotated (\d+) pin activities\.", line.strip())
            if not match:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            counts.append(int(match[1]))
    if len(counts) != 1:
        raise Failure(f"{path}: {len(counts)} counts of annotated pins")
    return counts[0]


def read_report(path):
    """The group table of report_power, in watts."""
    rows = {}
    patterns = (
        r"Group\s+Internal\s+Switching\s+Leakage\s+Total",
        r"Power\s+Power\s+Power\s+Power \(Watts\)",
        r"-+",
        rf"(?:{NUMBER}%\s*)+",
    )
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text or any(re.fullmatch(pattern, text) for pattern in patterns):
                continue
            match = re.fullmatch(rf"(Sequential|Combinational|Clock|Macro|Pad|Total)((?:\s+{NUMBER}){{4}})\s+{NUMBER}%", text)
            if not match:
                raise Failure(f"{path}: unparsed line: {text}")
            rows[match[1].lower()] = [watts(value, path) for value in match[2].split()]
    if set(rows) != set(GROUPS) | {"total"}:
        raise Failure(f"{path}: groups {sorted(rows)}")
    return rows


def close(first, second, scale):
    return abs(first - second) <= TOLERANCE * scale + 1e-9


def weigh(parts, spans):
    """Time-weighted mean of figures keyed alike, one dictionary a window."""
    duration = sum(spans[name][2] for name in parts)
    keys = parts[next(iter(parts))].keys()
    return {key: [sum(parts[name][key][kind] * spans[name][2] for name in parts) / duration for kind in range(4)]
            for key in keys}


def read_setup(folder, bench):
    setup = []
    with open(f"{folder}/setup.txt") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in ("database", "constraints", "parasitics", "liberty"):
                raise Failure(f"{folder}/setup.txt: unparsed line: {line.strip()}")
            setup.append(fields)
    with open(bench) as stream:
        lines = [line.strip() for line in stream]
    if "BENCH PASS" not in lines:
        raise Failure(f"{bench}: the workload run did not end in BENCH PASS")
    return setup


def load(folder, spans):
    cells = read_tsv(f"{folder}/cells.tsv", ("instance", "cell", "unit", "group"))
    if not cells:
        raise Failure("no instances")
    for name, cell, unit, group in cells:
        if group not in GROUPS:
            raise Failure(f"{folder}/cells.tsv: group {group} of {name}")
    figures = {}
    # the whole run is read first, into a session without activity, so its
    # annotation report gives the number of pins
    annotation = read_annotation(f"{folder}/annotation_whole.txt")
    pins = sum(annotation.values())
    for window in WINDOWS:
        annotated = read_count(f"{folder}/read_{window}.txt")
        if sum(read_annotation(f"{folder}/annotation_{window}.txt").values()) != pins:
            raise Failure(f"{window}: the annotation report counts another number of pins than that of the whole run")
        share = annotated / pins if pins else 0.0
        if share < 0.95:
            raise Failure(f"{window}: activity annotates {annotated} of {pins} pins ({100 * share:.1f}%), below 95%")
        if window != "whole" and annotated != figures["whole"]["annotation"][0]:
            raise Failure(f"{window}: activity annotates {annotated} pins, that of the whole run {figures['whole']['annotation'][0]}")

        groups = {row[0]: [watts(value, f"groups_{window}.tsv") for value in row[1:]]
                  for row in read_tsv(f"{folder}/groups_{window}.tsv", ("group",) + KINDS)}
        if set(groups) != set(GROUPS) | {"total"}:
            raise Failure(f"groups_{window}.tsv: groups {sorted(groups)}")
        report = read_report(f"{folder}/report_{window}.txt")
        scale = groups["total"][3]
        for group, values in groups.items():
            for kind, value in enumerate(values):
                if not close(value, report[group][kind], scale):
                    raise Failure(f"{window}: {group} {KINDS[kind]} is {value} W by the API and {report[group][kind]} W in report_power")

        rows = read_tsv(f"{folder}/instances_{window}.tsv", ("instance",) + KINDS)
        if len(rows) != len(cells) or any(row[0] != cell[0] for row, cell in zip(rows, cells)):
            raise Failure(f"instances_{window}.tsv does not list the instances of cells.tsv")
        instances = {row[0]: [watts(value, f"instances_{window}.tsv") for value in row[1:]] for row in rows}
        sums = {group: [0.0] * 4 for group in GROUPS}
        for name, cell, unit, group in cells:
            sums[group] = [total + value for total, value in zip(sums[group], instances[name])]
        for group in GROUPS:
            if not close(sums[group][3], groups[group][3], scale):
                raise Failure(f"{window}: the {group} instances add to {sums[group][3]} W, report_power gives {groups[group][3]} W")
        figures[window] = {"annotation": (annotated, pins), "groups": groups, "instances": instances}
    return cells, figures


def tables(cells, figures, spans):
    units = sorted({cell[2] for cell in cells}, key=lambda unit: (unit in ("top", "clock_tree"), unit))
    result = {}
    for window in WINDOWS:
        instances = figures[window]["instances"]
        by_unit = {(unit, group): [0.0] * 4 for unit in units for group in GROUPS + ("all",)}
        for name, cell, unit, group in cells:
            for key in ((unit, group), (unit, "all")):
                by_unit[key] = [total + value for total, value in zip(by_unit[key], instances[name])]
        result[window] = {"groups": figures[window]["groups"], "units": by_unit, "instances": instances}
    idle = {name: result[name] for name in ("idle_start", "idle_end")}
    result["idle"] = {key: weigh({name: idle[name][key] for name in idle}, spans)
                      for key in ("groups", "units", "instances")}
    return units, result


def mw(value):
    return f"{1000 * value:.3f}"


def reconcile(cells, result, spans):
    """The whole run against the time-weighted mean of its windows."""
    parts = {name: result[name] for name in WINDOWS[1:]}
    groups = weigh({name: parts[name]["groups"] for name in parts}, spans)
    instances = weigh({name: parts[name]["instances"] for name in parts}, spans)
    whole = result["whole"]["instances"]
    by_cell = {}
    linear = 0.0
    for name, cell, unit, group in cells:
        difference = [instances[name][kind] - whole[name][kind] for kind in range(4)]
        key = (cell, group)
        by_cell[key] = [total + value for total, value in zip(by_cell.get(key, [0.0] * 4), difference)]
        if group == "combinational":
            linear += difference[3]
        elif group != "clock":
            linear += difference[1] + difference[2]
    return groups, by_cell, linear


def write(out, stage, variant, setup, cells, figures, spans, notes, units, result, reconciled):
    period = notes["period_ps"]
    durations = {name: spans[name][2] for name in WINDOWS}
    durations["idle"] = durations["idle_start"] + durations["idle_end"]
    whole = result["whole"]["groups"]["total"][3]
    parts = {name: result[name]["groups"]["total"][3] for name in ("traffic", "idle")}
    windowed, by_cell, linear = reconciled
    weighted = windowed["total"][3]
    difference = weighted - whole

    with open(f"{out}/groups.tsv", "w") as table:
        table.write("window\tduration_ns\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for window in SHOWN:
            for group in ("total",) + GROUPS:
                values = result[window]["groups"][group]
                table.write(f"{window}\t{durations[window] / 1000:.2f}\t{group}\t" + "\t".join(mw(v) for v in values) + "\n")
        for group in ("total",) + GROUPS:
            table.write(f"mean_of_windows\t{durations['whole'] / 1000:.2f}\t{group}\t" + "\t".join(mw(v) for v in windowed[group]) + "\n")
    with open(f"{out}/units.tsv", "w") as table:
        table.write("window\tunit\t" + "\t".join(f"{group}_mw" for group in GROUPS) + "\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for window in SHOWN:
            for unit in units:
                figures_of = result[window]["units"]
                table.write(f"{window}\t{unit}\t" + "\t".join(mw(figures_of[(unit, group)][3]) for group in GROUPS) + "\t"
                            + "\t".join(mw(value) for value in figures_of[(unit, "all")]) + "\n")
    by_name = {cell[0]: cell for cell in cells}
    with open(f"{out}/instances.tsv", "w") as table:
        table.write("window\trank\tinstance\tcell\tunit\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for window in SHOWN:
            instances = result[window]["instances"]
            ranked = sorted(instances, key=lambda name: -instances[name][3])[:30]
            for rank, name in enumerate(ranked, 1):
                cell = by_name[name]
                table.write(f"{window}\t{rank}\t{name}\t{cell[1]}\t{cell[2]}\t{cell[3]}\t" + "\t".join(mw(v) for v in instances[name]) + "\n")

    lines = [
        f"power of {variant}/{stage} on the workload run (+test=workload +period_ns=7.14), func mode, typical corner (typ_1p20V_25C)",
        "",
        "activity: the locked testbench on the stage's own netlist, ended in BENCH PASS",
    ] + [f"{key}: {value}" for key, value in setup] + [
        "",
        f"{'window':<12}{'start ns':>12}{'end ns':>12}{'cycles':>10}{'share':>8}{'total mW':>11}  pins annotated",
    ]
    for window in SHOWN:
        if window == "idle":
            start = end = "-"
            pins = ""
        else:
            start, end = f"{spans[window][0] / 1000:.2f}", f"{spans[window][1] / 1000:.2f}"
            annotated, total = figures[window]["annotation"]
            pins = f"{annotated} of {total} ({100 * annotated / total:.2f}%)"
        lines.append(f"{window:<12}{start:>12}{end:>12}{durations[window] / period:>10.1f}"
                     f"{100 * durations[window] / durations['whole']:>7.1f}%{mw(result[window]['groups']['total'][3]):>11}  {pins}")
    lines += [
        "",
        "A traffic cycle is a cycle of clk whose rising edge samples in_x_valid, in_y_valid, out_x_valid or out_y_valid high.",
        "The traffic window runs from the first traffic cycle to the last, and idle is the rest of the run: idle_start",
        "(reset and configuration) before it and idle_end (coefficient read-back) after it. Edges lie a quarter period",
        "before a rising edge of clk.",
        f"Within the traffic window {notes['traffic_cycles_with_in_x_valid']} cycles sample in_x_valid high, "
        f"{notes['traffic_cycles_with_out_x_valid']} out_x_valid and {notes['traffic_cycles_without_valid']} no valid.",
        "",
        "reconciliation of the whole run with its windows (time-weighted mean)",
    ]
    for name in ("traffic", "idle"):
        share = durations[name] / durations["whole"]
        lines.append(f"  {name:<10}{mw(parts[name]):>10} mW x {share:.4f} = {mw(parts[name] * share):>8} mW")
    lines += [
        f"  {'sum':<10}{'':>10}             {mw(weighted):>8} mW",
        f"  {'whole':<10}{'':>10}             {mw(whole):>8} mW (read from the whole run)",
        f"  difference {1000 * difference:+.3f} mW ({100 * difference / whole:+.3f}%)",
        "",
        "Outside the clock group, switching power is linear in the toggle rates and reconciles, and so does the",
        "combinational group. The internal power of the SRAMs and scan flops is given under when conditions on several",
        "pins, whose joint probability report_power forms from each pin's own duty, so it is not linear in the activity.",
        "The tables below give the difference by group and by cell.",
        f"  combinational group, switching and leakage outside the clock group: {1000 * linear:+.3f} mW",
        f"  {'group':<16}{'whole':>10}{'windows':>10}{'difference':>12}  (mW)",
    ]
    for group in GROUPS + ("total",):
        lines.append(f"  {group:<16}{mw(result['whole']['groups'][group][3]):>10}{mw(windowed[group][3]):>10}"
                     f"{1000 * (windowed[group][3] - result['whole']['groups'][group][3]):>+12.3f}")
    lines.append(f"  {'cell':<34}{'group':<15}" + "".join(f"{kind:>12}" for kind in KINDS) + "  (windows less whole, mW)")
    for (cell, group), values in sorted(by_cell.items(), key=lambda item: -abs(item[1][3]))[:8]:
        lines.append(f"  {cell:<34}{group:<15}" + "".join(f"{1000 * value:>+12.3f}" for value in values))
    lines.append("")
    for window in SHOWN:
        lines.append(f"groups, {window} (mW)")
        lines.append(f"  {'group':<16}" + "".join(f"{kind:>12}" for kind in KINDS))
        for group in GROUPS + ("total",):
            lines.append(f"  {group:<16}" + "".join(f"{mw(value):>12}" for value in result[window]["groups"][group]))
        lines.append("")
    for window in SHOWN:
        lines.append(f"units, {window} (mW)")
        lines.append(f"  {'unit':<18}" + "".join(f"{name:>14}" for name in GROUPS + KINDS))
        figures_of = result[window]["units"]
        for unit in units:
            lines.append(f"  {unit:<18}" + "".join(f"{mw(figures_of[(unit, group)][3]):>14}" for group in GROUPS)
                         + "".join(f"{mw(value):>14}" for value in figures_of[(unit, 'all')]))
        lines.append("")
    lines.append("A unit is the first part of an instance name when it names an instance of rtl/xpic.sv (u_...).")
    lines.append("clock_tree holds the clock network cells without such a prefix, top every other cell without one.")
    lines.append("")
    for window in ("whole", "traffic", "idle"):
        lines.append(f"top 30 instances, {window} (mW)")
        instances = result[window]["instances"]
        for rank, name in enumerate(sorted(instances, key=lambda name: -instances[name][3])[:30], 1):
            lines.append(f"  {rank:>2} {name:<60} {by_name[name][1]:<34} {mw(instances[name][3]):>8}")
        lines.append("")
    with open(f"{out}/power.txt", "w") as report:
        report.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="folder of flow/scripts/power_report.tcl's output")
    parser.add_argument("windows", help="windows.tsv of tests/power/windows.py")
    parser.add_argument("out")
    parser.add_argument("--bench", required=True, help="log of the workload run")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--variant", required=True)
    parser.add_argument("--limit", type=float, default=0.5, help="largest difference in percent between the whole run and its windows in the linear part")
    arguments = parser.parse_args()
    try:
        spans, notes = read_windows(arguments.windows)
        setup = read_setup(arguments.raw, arguments.bench)
        cells, figures = load(arguments.raw, spans)
        units, result = tables(cells, figures, spans)
        reconciled = reconcile(cells, result, spans)
        whole = result["whole"]["groups"]["total"][3]
        linear = reconciled[2]
        print(f"power: whole {mw(whole)} mW, traffic {mw(result['traffic']['groups']['total'][3])} mW, "
              f"idle {mw(result['idle']['groups']['total'][3])} mW, windows {mw(reconciled[0]['total'][3])} mW")
        if abs(linear) > arguments.limit / 100 * whole:
            raise Failure(f"the linear part of the windows differs from the whole run by {1000 * linear:+.3f} mW, "
                          f"more than {arguments.limit}% of {mw(whole)} mW")
        write(arguments.out, arguments.stage, arguments.variant, setup, cells, figures, spans, notes, units, result, reconciled)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"power: FAIL: {error}")
        return 1
    print(f"power: report in {arguments.out}/power.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
