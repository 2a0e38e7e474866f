#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
LEVELS = ("fdb_bank", "oregano_fdb")
MODES = ("func", "shift")
CORNERS = (("SS", "slow"), ("FF", "fast"))
SETUP_PATHS = 5

# Report values carry four digits in ns, so a report and sta.tsv agree to within half of 0.1 ps.
AGREEMENT_NS = 0.00006

# ISSUE LOOP REGISTERS
LOOP_REGISTERS = (
    ("q_valid", r"q_valid", "entry valid, feeds issue"),
    ("q_behind", r"q_behind", "waits for an older entry, feeds issue"),
    ("q_blocked", r"q_blocked", "waits for a pending slot, feeds issue"),
    ("q_conflict", r"q_conflict", "pair matrix, sets q_behind and q_blocked"),
    ("q_cancel", r"q_cancel", "shifted at issue"),
    ("q_count", r"q_count", "tail position, counts issues"),
    ("g_queue[i].entry_q", r"g_queue\[\d+\]\.entry_q", "q_request, shifted at issue and read by the pick"),
    ("p_count", r"p_count", "pending list full, feeds issue"),
    ("p_valid", r"p_valid", "set at issue, blocks the new entry"),
    ("issue_slot", r"issue_slot", "advanced at issue, picks the q_blocked bit"),
    ("g_pending[p].request_q", r"g_pending\[\d+\]\.request_q", "written at issue, its bucket blocks the new entry"),
)
LOOP_PATTERN = re.compile(r"u_sequencer\.(?:%s)(?:\[\d+\])?\$\w+"
                          % "|".join(pattern for _, pattern, _ in LOOP_REGISTERS))

# REPORT LINES
HEADER = re.compile(r"(Startpoint|Endpoint): (\S+)(?: \((.+)\))?")
WRAPPED = re.compile(r" +\((.+)\)")
GROUP = re.compile(r"Path Group: (.+)")
TYPE = re.compile(r"Path Type: (max|min)")
COLUMNS = re.compile(r"Fanout +Cap +Slew +Delay +Time +Description")
RULE = re.compile(r"-{20,}")
NUMBER = r"(-?\d+\.\d+)"
STAGE = re.compile(r" *(\d+) +%s +%s +%s +%s ([v^]) (\S+) \((\S+)\)" % ((NUMBER,) * 4))
PIN = re.compile(r" +%s +%s +%s ([v^]) (\S+) \((\S+)\)" % ((NUMBER,) * 3))
STEP = re.compile(r" +%s +%s(?: [v^])? +[a-z_].*" % ((NUMBER,) * 2))
TOTAL = re.compile(r" +%s +(data arrival time|data required time|slack \((?:MET|VIOLATED)\))" % NUMBER)


class InputError(Exception):
    pass


class Row:
    def __init__(self, kind, name="", cell=""):
        self.kind = kind
        self.name = name
        self.cell = cell


class TimingPath:
    def __init__(self):
        self.start = ""
        self.start_kind = ""
        self.end = ""
        self.end_kind = ""
        self.group = ""
        self.side = ""
        self.stages = []
        self.start_pin = ""
        self.slack = 0.0
        self.cause = ""

    def clocks(self):
        launch = clock_of(self.start_kind)
        capture = clock_of(self.end_kind)
        if launch == capture == self.group:
            return self.group
        if launch == capture:
            return f"{self.group} ({launch})"
        return f"{self.group} ({launch} to {capture})"

    def depth(self):
        buffers = sum(1 for stage in self.stages if stage.cell.startswith(("BUF", "HB")))
        inverters = sum(1 for stage in self.stages if stage.cell.startswith("INV"))
        parts = []
        if buffers:
            parts.append(f"{buffers} buffer{'s' * (buffers != 1)}")
        if inverters:
            parts.append(f"{inverters} inverter{'s' * (inverters != 1)}")
        return f"{len(self.stages)} ({', '.join(parts)})" if parts else str(len(self.stages))


def clock_of(description):
    match = re.search(r"clocked by (\S+)$", description)
    return match.group(1) if match else "unclocked"


def ps(slack_ns):
    return f"{slack_ns * 1000:+.1f}"


# REPORT PARSING
def read_lines(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text().splitlines()


def parse_report(path, side):
    blocks = []
    for number, text in enumerate(read_lines(path), 1):
        if text.startswith("Startpoint:"):
            blocks.append([])
        if not text.strip():
            continue
        if not blocks:
            raise InputError(f"{path}:{number}: text before the first path: {text.strip()!r}")
        blocks[-1].append((number, text))
    if not blocks:
        raise InputError(f"{path}: no paths")
    paths = [parse_path(path, block) for block in blocks]
    for timing_path in paths:
        if timing_path.side != side:
            raise InputError(f"{path}: path to {timing_path.end} is of type {timing_path.side}, not {side}")
    return paths


def parse_path(source, block):
    position = 0

    def take(pattern, what):
        nonlocal position
        if position >= len(block):
            raise InputError(f"{source}:{block[-1][0]}: path ends before its {what}")
        number, text = block[position]
        match = pattern.fullmatch(text)
        if not match:
            raise InputError(f"{source}:{number}: expected {what}, found {text.strip()!r}")
        position += 1
        return match

    def point(word):
        match = take(HEADER, word.lower())
        if match.group(1) != word:
            raise InputError(f"{source}:{block[position - 1][0]}: expected {word.lower()}")
        description = match.group(3)
        if description is None:
            description = take(WRAPPED, f"{word.lower()} description").group(1)
        return match.group(2), description

    timing_path = TimingPath()
    timing_path.start, timing_path.start_kind = point("Startpoint")
    timing_path.end, timing_path.end_kind = point("Endpoint")
    timing_path.group = take(GROUP, "path group").group(1)
    timing_path.side = take(TYPE, "path type").group(1)
    take(COLUMNS, "column header")
    take(RULE, "rule")

    arrival = []
    while True:
        if position >= len(block):
            raise InputError(f"{source}:{block[-1][0]}: path to {timing_path.end} has no data arrival time")
        number, text = block[position]
        position += 1
        total = TOTAL.fullmatch(text)
        if total and total.group(2) == "data arrival time":
            break
        stage = STAGE.fullmatch(text)
        pin = PIN.fullmatch(text)
        step = STEP.fullmatch(text)
        if stage:
            arrival.append(Row("stage", stage.group(7), stage.group(8)))
        elif pin:
            arrival.append(Row("pin", pin.group(5), pin.group(6)))
        elif step:
            arrival.append(Row("step"))
        else:
            raise InputError(f"{source}:{number}: cannot read {text.strip()!r}")

    required_seen = False
    while not required_seen:
        if position >= len(block):
            raise InputError(f"{source}:{block[-1][0]}: path to {timing_path.end} has no data required time")
        number, text = block[position]
        position += 1
        total = TOTAL.fullmatch(text)
        if total and total.group(2) == "data required time":
            required_seen = True
        elif not (STAGE.fullmatch(text) or PIN.fullmatch(text) or STEP.fullmatch(text)):
            raise InputError(f"{source}:{number}: cannot read {text.strip()!r}")
    take(RULE, "rule")
    take(TOTAL, "data required time")
    take(TOTAL, "data arrival time")
    take(RULE, "rule")
    slack = take(TOTAL, "slack")
    if not slack.group(2).startswith("slack"):
        raise InputError(f"{source}:{block[position - 1][0]}: expected the slack line")
    timing_path.slack = float(slack.group(1))
    if position != len(block):
        raise InputError(f"{source}:{block[position][0]}: unexpected {block[position][1].strip()!r}")

    split_data_path(source, block[0][0], timing_path, arrival)
    return timing_path


def split_data_path(source, line, timing_path, arrival):
    if timing_path.start_kind.startswith("input port"):
        launches = [index for index, row in enumerate(arrival)
                    if row.kind == "stage" and row.name == timing_path.start and row.cell == "in"]
    else:
        launches = [index for index, row in enumerate(arrival)
                    if row.kind == "stage" and row.name.startswith(timing_path.start + "/")][:1]
    if not launches:
        raise InputError(f"{source}:{line}: no launch of {timing_path.start} in the data path")
    launch = launches[-1]

    last = arrival[-1] if arrival else None
    if not last or last.kind != "pin" or not (last.name == timing_path.end or
                                              last.name.startswith(timing_path.end + "/")):
        raise InputError(f"{source}:{line}: data path does not end at {timing_path.end}")

    timing_path.stages = arrival[launch + 1:-1]
    for row in timing_path.stages:
        if row.kind != "stage":
            raise InputError(f"{source}:{line}: unexpected {row.kind} row inside the data path to {timing_path.end}")
    timing_path.start_pin = arrival[launch].name
    timing_path.end = last.name

    # A macro is named by its output pin, because the instance alone does not say which data left it.
    macro = not timing_path.start_kind.startswith("input port") and "_ASAP7_" not in arrival[launch].cell
    if macro:
        timing_path.start = timing_path.start_pin


# STA.TSV
def read_facts(path):
    slacks = {}
    clocks = {}
    for number, text in enumerate(read_lines(path), 1):
        fields = text.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path}:{number}: cannot read slack line {text!r}")
            try:
                value = float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: slack {fields[4]!r} is not a number")
            slacks.setdefault((fields[1], fields[5]), []).append((value, fields[6]))
        elif fields[0] == "clock":
            if len(fields) < 3:
                raise InputError(f"{path}:{number}: cannot read clock line {text!r}")
            try:
                clocks[fields[1]] = float(fields[2])
            except ValueError:
                raise InputError(f"{path}:{number}: clock period {fields[2]!r} is not a number")
    if not slacks or not clocks:
        raise InputError(f"{path}: no slack or clock lines")
    return slacks, clocks


def compare_worst(source, side, paths, slacks, count):
    listed = [timing_path.slack for timing_path in paths[:count]]
    expected = sorted(value for (kind, _), entries in slacks.items() if kind == side for value, _ in entries)[:count]
    if len(listed) < count or any(abs(mine - theirs) > AGREEMENT_NS for mine, theirs in zip(listed, expected)):
        raise InputError(f"{source}: worst {side} slacks differ between the report "
                         f"({', '.join(f'{value:.4f}' for value in listed)}) and sta.tsv "
                         f"({', '.join(f'{value:.6f}' for value in expected)})")


def agree(source, timing_path, slacks):
    for value, start in slacks.get((timing_path.side, timing_path.end), []):
        same_start = start == timing_path.start_pin or start == timing_path.start
        if same_start and abs(value - timing_path.slack) <= AGREEMENT_NS:
            return
    raise InputError(f"{source}: no line for {timing_path.start} to {timing_path.end} "
                     f"at {timing_path.slack:.4f} ns in sta.tsv")


# CAUSES
def read_causes(path):
    causes = []
    for number, text in enumerate(read_lines(path), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != 4 or fields[0] not in ("setup", "hold") or not fields[3].strip():
            raise InputError(f"{path}:{number}: expected check, start, end and cause separated by tabs")
        try:
            start = re.compile(fields[1])
            end = re.compile(fields[2])
        except re.error as error:
            raise InputError(f"{path}:{number}: bad expression: {error}")
        causes.append((fields[0], start, end, fields[3].strip()))
    return causes


def find_cause(causes, check, timing_path):
    for kind, start, end, cause in causes:
        if kind == check and start.fullmatch(timing_path.start) and end.fullmatch(timing_path.end):
            return cause
    return None


# ISSUE LOOP
def loop_slacks(slacks):
    inside = None
    anywhere = None
    for (side, end_pin), entries in slacks.items():
        register, _, pin = end_pin.rpartition("/")
        if side != "max" or pin != "D" or not LOOP_PATTERN.fullmatch(register):
            continue
        for value, start in entries:
            entry = (value, start, end_pin)
            if anywhere is None or entry < anywhere:
                anywhere = entry
            if LOOP_PATTERN.fullmatch(start.rpartition("/")[0]) and (inside is None or entry < inside):
                inside = entry
    return inside, anywhere


# RECORD
def literal(name):
    return f"``{name}``"


def table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines = [""]
    for word in words:
        if lines[-1] and len(lines[-1]) + 1 + len(word) > 79:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines + [""]


def record(run, periods, results, loop):
    lines = [f".. Generated by runs/worst_paths.py from the {run}. Do not edit by hand.", ""]
    lines += heading("Worst paths at sign-off", "=")
    lines += paragraph(
        f"Oregano-FDB places the partition fdb_bank eight times under the top oregano_fdb. These are the worst "
        f"paths of both levels in the {run}, read from the timing reports of the slow (SS) and fast (FF) "
        f"corners in the functional and shift modes. {periods}")
    lines += paragraph(
        "Each table holds the five worst setup paths over every path group and the worst hold path. Depth "
        "counts the cells of the data path after the launching register, macro pin or input port, up to "
        "the endpoint, and the buffers and inverters among them are also given on their own. "
        "The causes are kept in runs/worst_paths_causes.tsv and matched on the start and end point.")
    lines += paragraph(
        "The reports hold five paths per group and one path per endpoint, so a path that shares its endpoint "
        "with a worse one is not listed. Each listed path is held against its line in the sta.tsv of the same "
        "folder. The typical corner is not included.")

    for level in LEVELS:
        lines += heading(level, "-")
        for mode in MODES:
            for corner, speed in CORNERS:
                rows = []
                for check, timing_path in results[level, mode, corner]:
                    rows.append([check, ps(timing_path.slack), literal(timing_path.start), literal(timing_path.end),
                                 timing_path.clocks(), timing_path.depth(), timing_path.cause])
                header = ["Check", "Slack (ps)", "Startpoint", "Endpoint", "Group (clocks)", "Depth", "Cause"]
                lines += table(f"{level}, {mode}, {corner} ({speed})", (6, 6, 22, 22, 10, 9, 25), header, rows)

    lines += heading("Sequencer issue loop", "-")
    lines += paragraph(
        "The sequencer picks the oldest eligible queue entry and shifts the queue in the same cycle, so the "
        "queue state feeds issue and issue selects the next queue state. The figures are the routed setup "
        "slack at the D pins of the registers below, from the top's sta.tsv in the functional mode. The "
        "scan inputs are left out, and so are the retire side (retire_slot, p_done), the stamps and "
        "the entry compare registers (e2_match, e2_overlap), which issue does not write or which do "
        "not feed it.")
    lines += table("Registers of the issue loop", (25, 75), ["Register", "Role"],
                   [[literal(name), role] for name, _, role in LOOP_REGISTERS])
    lines += paragraph(
        "The file gives the worst path per endpoint only. The first figure is therefore taken over the "
        "endpoints whose worst path also starts in the set, and a loop path hidden behind a worse path from "
        "outside has a slack between the two figures.")
    rows = []
    for corner, speed in CORNERS:
        inside, anywhere = loop[corner]
        for label, (value, start, end) in (("start and end in the set", inside), ("any start", anywhere)):
            rows.append([f"{corner} ({speed})", label, ps(value), literal(start), literal(end)])
    lines += table("Setup slack of the issue loop, func mode", (10, 18, 8, 32, 32),
                   ["Corner", "Paths", "Slack (ps)", "Startpoint", "Endpoint"], rows)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the worst-path record of a sign-off run.")
    parser.add_argument("root", nargs="?", type=Path, default=REPOSITORY / "build/signoff",
                        help="sign-off folder with one folder per level")
    parser.add_argument("--run", required=True, help="name of the run for the record, e.g. 'whole sign-off run of "
                                                     "commit abc1234'")
    parser.add_argument("--causes", type=Path, default=REPOSITORY / "runs/worst_paths_causes.tsv")
    parser.add_argument("--output", type=Path, default=REPOSITORY / "runs/worst_paths.rst")
    options = parser.parse_args()

    try:
        causes = read_causes(options.causes)
        results = {}
        periods = {}
        loop = {}
        missing = []
        for level in LEVELS:
            for mode in MODES:
                for corner, _ in CORNERS:
                    folder = options.root / level / "timing" / mode / corner
                    slacks, clocks = read_facts(folder / "sta.tsv")
                    periods.setdefault(mode, {}).update(clocks)
                    setup = parse_report(folder / "setup.rpt", "max")
                    hold = parse_report(folder / "hold.rpt", "min")

                    # The first five over all groups are the worst five, because each group lists its own five.
                    setup.sort(key=lambda timing_path: timing_path.slack)
                    hold.sort(key=lambda timing_path: timing_path.slack)

                    # A report cut at a path boundary still reads well, so the slacks listed are held against the
                    # worst ones in sta.tsv.
                    compare_worst(folder / "setup.rpt", "max", setup, slacks, SETUP_PATHS)
                    compare_worst(folder / "hold.rpt", "min", hold, slacks, 1)
                    chosen = [("setup", timing_path) for timing_path in setup[:SETUP_PATHS]]
                    chosen.append(("hold", hold[0]))
                    for check, timing_path in chosen:
                        agree(folder, timing_path, slacks)
                        timing_path.cause = find_cause(causes, check, timing_path)
                        if timing_path.cause is None:
                            missing.append(f"{level} {mode} {corner} {check}: "
                                           f"{timing_path.start}\t{timing_path.end}")
                    results[level, mode, corner] = chosen

                    if level == "oregano_fdb" and mode == "func":
                        loop[corner] = loop_slacks(slacks)
                        if None in loop[corner]:
                            raise InputError(f"{folder / 'sta.tsv'}: no setup slack for the issue loop registers")
        if missing:
            raise InputError("no cause for:\n  " + "\n  ".join(missing))
    except InputError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 2

    clock_text = []
    for mode in MODES:
        listed = " and ".join(f"{clock} {period:g} ns" if period >= 1 else f"{clock} {period * 1000:g} ps"
                              for clock, period in sorted(periods[mode].items()))
        clock_text.append(f"{listed} in the {mode} mode")
    periods_text = f"The clock periods are {', and '.join(clock_text)}."
    options.output.write_text(record(options.run, periods_text, results, loop))
    return 0


if __name__ == "__main__":
    sys.exit(main())
