import argparse
import sys

VALIDS = ("in_x_valid", "in_y_valid", "out_x_valid", "out_y_valid")


class Failure(Exception):
    pass


def read_header(stream, scope):
    """Header lines, the codes under scope and the codes of its ports."""
    lines = []
    path = []
    codes = set()
    ports = {}
    for line in stream:
        lines.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path[:len(scope)] == scope:
                if words[1] == "real":
                    raise Failure(f"real variable {'.'.join(path)}.{words[4]}, which read_vcd misreads")
                codes.add(words[3])
                if len(path) == len(scope):
                    ports[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            return lines, codes, ports
    raise Failure("no $enddefinitions in the header")


def split_change(line):
    """Code and value of a value change line."""
    if line[0] in "bBrR":
        value, code = line.split()
        return code, value + " "
    return line[1:].rstrip("\n"), line[0]


def find_cycles(path, scope):
    with open(path) as stream:
        _, _, ports = read_header(stream, scope)
        for name in ("clk",) + VALIDS:
            if name not in ports:
                raise Failure(f"no port {name} under {'.'.join(scope)}")
        clock = ports["clk"]
        # ports driven by one net share a code
        valid_codes = {}
        for name in VALIDS:
            valid_codes.setdefault(ports[name], []).append(name)
        watched = set(valid_codes) | {clock}
        valid = {name: "x" for name in VALIDS}
        sampled = dict(valid)
        clock_value = "x"
        edges = []
        times = []
        now = 0
        for line in stream:
            if line[0] == "#":
                now = int(line[1:])
                times.append(now)
                sampled = dict(valid)
                continue
            if line[0] in "$\n":
                continue
            code, value = split_change(line)
            if code not in watched:
                continue
            if code == clock:
                if value == "1" and clock_value == "0":
                    edges.append((now, sampled))
                clock_value = value
            else:
                for name in valid_codes[code]:
                    valid[name] = value
    if len(edges) < 3:
        raise Failure("fewer than three rising edges of clk")
    return edges, times


# a traffic cycle is one whose rising edge of clk samples a valid high. Edges
# lie a quarter period before a rising edge, where the testbench drives nothing
def windows(edges, end):
    periods = {b[0] - a[0] for a, b in zip(edges, edges[1:])}
    if len(periods) != 1:
        raise Failure(f"clk period not constant: {sorted(periods)} ps")
    period = periods.pop()
    if period % 4:
        raise Failure(f"clk period {period} ps is not a multiple of 4 ps")
    busy = [time for time, values in edges if "1" in values.values()]
    if not busy:
        raise Failure("no cycle with a valid input or output")
    start = busy[0] - period // 4
    stop = busy[-1] + period - period // 4
    counts = {name: sum(values[name] == "1" for time, values in edges if busy[0] <= time <= busy[-1])
              for name in VALIDS}
    gaps = sum("1" not in values.values() for time, values in edges if busy[0] <= time <= busy[-1])
    if not 0 < start < stop < end:
        raise Failure(f"traffic window {start} to {stop} ps does not lie inside the run (0 to {end} ps)")
    return period, [("idle_start", 0, start), ("traffic", start, stop), ("idle_end", stop, end)], counts, gaps


def write_windows(path, scope, spans, folder):
    """One VCD a window, each starting at time 0 with the state at its edge."""
    with open(path) as stream:
        header, codes, _ = read_header(stream, scope)
        state = {}
        index = -1
        output = None
        changes = [0] * len(spans)
        now = 0

        def open_window(number):
            name = spans[number][0]
            handle = open(f"{folder}/{name}.vcd", "w")
            handle.writelines(header)
            handle.write("#0\n$dumpvars\n")
            for code, value in state.items():
                handle.write(f"{value}{code}\n")
            handle.write("$end\n")
            return handle

        for line in stream:
            if line[0] == "#":
                now = int(line[1:])
                while index + 1 < len(spans) and now >= spans[index + 1][1]:
                    if output:
                        output.write(f"#{spans[index][2] - spans[index][1]}\n")
                        output.close()
                    index += 1
                    output = open_window(index)
                output.write(f"#{now - spans[index][1]}\n")
                continue
            if line[0] in "$\n":
                continue
            code, value = split_change(line)
            if code not in codes:
                continue
            state[code] = value
            if output:
                output.write(line)
                changes[index] += 1
        if index != len(spans) - 1:
            raise Failure(f"the run ended in window {spans[index][0] if index >= 0 else 'none'}")
        output.write(f"#{spans[index][2] - spans[index][1]}\n")
        output.close()
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("folder")
    parser.add_argument("--scope", default="power_bench.bench.dut")
    arguments = parser.parse_args()
    scope = arguments.scope.split(".")
    try:
        edges, times = find_cycles(arguments.vcd, scope)
        if not times or times[0] != 0:
            raise Failure("the activity does not start at time 0")
        end = times[-1]
        period, spans, counts, gaps = windows(edges, end)
        edge_times = {span[1] for span in spans[1:]}
        if edge_times & set(times):
            raise Failure("a value changes at a window edge")
        changes = write_windows(arguments.vcd, scope, spans, arguments.folder)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"power: windows: {error}")
        return 1

    with open(f"{arguments.folder}/windows.tsv", "w") as table:
        table.write("window\tstart_ps\tend_ps\tduration_ps\tcycles\tchanges\n")
        table.write(f"whole\t0\t{end}\t{end}\t{end / period:.2f}\t{sum(changes)}\n")
        for (name, start, stop), count in zip(spans, changes):
            table.write(f"{name}\t{start}\t{stop}\t{stop - start}\t{(stop - start) / period:.2f}\t{count}\n")
        table.write(f"# period_ps {period}\n")
        for name in VALIDS:
            table.write(f"# traffic_cycles_with_{name} {counts[name]}\n")
        table.write(f"# traffic_cycles_without_valid {gaps}\n")
    for (name, start, stop), count in zip(spans, changes):
        print(f"power: window {name}: {start / 1000:.2f} to {stop / 1000:.2f} ns, {(stop - start) / period:.2f} cycles, {count} changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
