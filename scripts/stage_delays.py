#!/usr/bin/env python3
# ==============================================================================
# stage_delays.py : clock path stage delays from Liberty tables
# ==============================================================================
"""Usage: stage_delays.py LIBERTY SLEW PLAN

PLAN is a text file with one stage a line: a name, a cell (without the
library prefix), the output pin, the input pin, and the load in pF that the
stage drives (pins and wire). Lines starting with '#' are skipped. The rising
edge at the first stage's input (SLEW ns of transition) is carried through
the stages: each stage's delay and output transition come from its timing
arc's tables, interpolated in both indices (extrapolated linearly beyond
them), and an inverting stage turns a rising edge into a falling one. The
falling edge is carried the same way, and the difference of the two
arrivals at the end is the duty-cycle distortion of the path.

The script fails (status 1) when a cell, pin, arc or table is missing.
"""

import re
import sys


def fail(message):
    print(f"stage_delays: {message}", file=sys.stderr)
    sys.exit(1)


def block_at(text, start):
    """Text of the brace block whose opening brace is at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table(arc, name):
    match = re.search(name + r"\s*\(\s*\"?[\w]*\"?\s*\)\s*\{", arc)
    if not match:
        fail(f"no table {name}")
    body = block_at(arc, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    values_text = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values_text)]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        fail(f"table {name} does not match its indices")
    return index_1, index_2, rows


def bracket(axis, value):
    """Indices of the two points that bound value, or the last two beyond."""
    if value <= axis[0]:
        return 0, 1
    for index in range(1, len(axis)):
        if value <= axis[index]:
            return index - 1, index
    return len(axis) - 2, len(axis) - 1


def lookup(tab, slew, load):
    index_1, index_2, rows = tab
    i0, i1 = bracket(index_1, slew)
    j0, j1 = bracket(index_2, load)
    tx = (slew - index_1[i0]) / (index_1[i1] - index_1[i0])
    ty = (load - index_2[j0]) / (index_2[j1] - index_2[j0])
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * ty
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * ty
    return low + (high - low) * tx


class Library:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        match = re.search(r"cell\s*\(\s*\"sky130_fd_sc_hd__" + re.escape(name) + r"\"\s*\)\s*\{", self.text)
        if not match:
            fail(f"no cell {name}")
        body = block_at(self.text, match.start())
        self.cells[name] = body
        return body

    def pin(self, cell, pin):
        body = self.cell(cell)
        match = re.search(r"\bpin\s*\(\s*\"" + re.escape(pin) + r"\"\s*\)\s*\{", body)
        if not match:
            fail(f"no pin {pin} on {cell}")
        return block_at(body, match.start())

    def capacitance(self, cell, pin):
        match = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", self.pin(cell, pin), re.M)
        if not match:
            fail(f"no capacitance on {cell}/{pin}")
        return float(match.group(1))

    def arc(self, cell, pin_in, pin_out):
        body = self.pin(cell, pin_out)
        for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = block_at(body, match.start())
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", arc)
            if related and related.group(1) == pin_in and "cell_rise" in arc:
                sense = re.search(r"timing_sense\s*:\s*\"?(\w+)\"?", arc)
                return arc, (sense.group(1) if sense else "non_unate")
        fail(f"no arc {pin_in} to {pin_out} on {cell}")


def stage(library, cell, pin_in, pin_out, load, slew, edge):
    """Delay and output transition of one stage for an input edge (rise or fall)."""
    arc, sense = library.arc(cell, pin_in, pin_out)
    out_edge = edge if sense != "negative_unate" else ("fall" if edge == "rise" else "rise")
    delay = lookup(table(arc, "cell_" + out_edge), slew, load)
    transition = lookup(table(arc, out_edge + "_transition"), slew, load)
    return delay, transition, out_edge


def main():
    if len(sys.argv) != 4:
        fail("usage: stage_delays.py LIBERTY SLEW PLAN")
    library = Library(sys.argv[1])
    slew = float(sys.argv[2])
    stages = []
    for line in open(sys.argv[3]):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line: {line.rstrip()}")
        name, cell, pin_out, pin_in, load = fields
        stages.append((name, cell, pin_in, pin_out, float(load)))
    if not stages:
        fail("no stages")

    arrivals = {}
    rows = {}
    for edge in ("rise", "fall"):
        time, transition, current = 0.0, slew, edge
        for name, cell, pin_in, pin_out, load in stages:
            delay, transition, current = stage(library, cell, pin_in, pin_out, load, transition, current)
            time += delay
            rows.setdefault(name, {})[edge] = (cell, load, delay, transition, current, time)
        arrivals[edge] = (time, current)

    print(f"{'stage':<16} {'cell':<12} {'load pF':>8} {'delay':>7} {'slew':>6} {'edge':>5} {'sum':>7}   (rising edge in)")
    for name, cell, pin_in, pin_out, load in stages:
        cell, load, delay, transition, current, time = rows[name]["rise"]
        print(f"{name:<16} {cell:<12} {load:8.3f} {delay:7.3f} {transition:6.3f} {current:>5} {time:7.3f}")
    rise_time, rise_end = arrivals["rise"]
    fall_time, fall_end = arrivals["fall"]
    print(f"sum {rise_time:.3f} ns for a rising input ({rise_end} at the end), "
          f"{fall_time:.3f} ns for a falling input ({fall_end} at the end)")
    if rise_end != "rise":
        print("inverting path: the sink sees the opposite edge")
    print(f"duty-cycle distortion: the falling input edge arrives {fall_time - rise_time:+.3f} ns against the rising one")


if __name__ == "__main__":
    main()
