#!/usr/bin/env python3
# ============================================================================
# summary.py : hand-off timing table in reStructuredText
# ============================================================================
import argparse
import glob
import os
import re
import sys
import textwrap

LEVELS = ["bcjr_engine", "ilvaite_bcjr"]
MODES = ["func", "shift", "bist"]
CORNERS = ["SS", "TT", "FF"]
HEADER = ["level", "mode", "corner", "clock", "setup_wns_ns", "setup_tns_ns", "hold_worst_ns",
          "setup_endpoint", "hold_endpoint"]
FLAT_CORNERS = ["slow", "fast"]
FLAT_HEADER = ["mode", "corner", "check", "paths", "slack_ns", "endpoint"]
FLAT_ROW = re.compile(r"^(func|shift|bist)\s+(slow|fast)\s+(setup|hold)\s+(all|boundary)\s+"
                      r"(-?\d+\.\d+)\s+(\S+)$")
FLAT_VERDICT = re.compile(r"^CHECK flat_timing_(slow|fast) (-?\d+\.\d+) 0\.000 (PASS|FAIL)$")
FLAT_BAR = re.compile(r"^CHECK flat_(clock_edge|clock_offset|edges)_(slow|fast) (-?\d+\.\d+) (\S+) "
                      r"(PASS|FAIL)(?: \((.*)\))?$")
INPUT_HEADER = ["input", "slew_ps", "setup_ps", "hold_ps", "group", "limit_ps", "verdict", "top_net"]
CLOCK_HEADER = ["partition", "driver_ps", "first_ps", "arrival_ps", "registers", "mean_ps",
                "offset_ps", "insert_ps", "files_ps", "file_pins", "verdict", "driver,", "first", "cell"]
CLOCK_ROW = re.compile(r"^(u_engine\d)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+"
                       r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\S+)\s+(.+)$")
CLOCK_TOP = re.compile(r"^top\s+-\s+-\s+-\s+(\d+)\s+(-?\d+\.\d+)\s+-\s+-\s+-\s+-\s+-\s+-$")


class SummaryError(Exception):
    pass


# ----------------------------------------------------------------------------
# Session summaries
# ----------------------------------------------------------------------------
def nanoseconds(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise SummaryError(f"{where}: '{text}' is not a time") from None


def read_session(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise SummaryError(f"{path}: header is not {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise SummaryError(f"{where}: {len(fields)} fields instead of {len(HEADER)}")
        level, mode, corner, clock, wns, tns, hold, setup_end, hold_end = fields
        if level not in LEVELS or mode not in MODES or corner not in CORNERS or not clock:
            raise SummaryError(f"{where}: unknown session {level} {mode} {corner} {clock}")
        row = {"level": level, "mode": mode, "corner": corner, "clock": clock,
               "wns": nanoseconds(wns, where), "tns": nanoseconds(tns, where),
               "hold": nanoseconds(hold, where), "setup_end": setup_end, "hold_end": hold_end}
        if (row["wns"] is None) != (row["tns"] is None) or (row["wns"] is None) != (setup_end == "-"):
            raise SummaryError(f"{where}: setup figures are partly missing")
        if (row["hold"] is None) != (hold_end == "-"):
            raise SummaryError(f"{where}: hold figures are partly missing")
        rows.append(row)
    if not rows:
        raise SummaryError(f"{path}: no clock rows")
    sessions = {(row["level"], row["mode"], row["corner"]) for row in rows}
    if len(sessions) != 1:
        raise SummaryError(f"{path}: rows of several sessions")
    session = sessions.pop()
    if os.path.basename(os.path.dirname(path)) != session[1]:
        raise SummaryError(f"{path}: rows of mode {session[1]} in another mode's folder")
    return session, rows


def read_sessions(timing_dir):
    found = {}
    pattern = os.path.join(glob.escape(timing_dir), "**", "summary.tsv")
    for path in sorted(glob.glob(pattern, recursive=True)):
        session, rows = read_session(path)
        if session in found:
            raise SummaryError(f"{path}: session {' '.join(session)} also in {found[session][0]}")
        found[session] = (path, rows)
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                if (level, mode, corner) not in found:
                    raise SummaryError(f"no summary.tsv of {level} {mode} {corner} under {timing_dir}")
    return found


# ----------------------------------------------------------------------------
# Flat timing reports
# ----------------------------------------------------------------------------
def read_flat(flat_dir, corner):
    path = os.path.join(flat_dir, f"flat_timing_{corner}.txt")
    if not os.path.isfile(path):
        raise SummaryError(f"no flat report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != FLAT_HEADER:
        raise SummaryError(f"{path}: header is not {' '.join(FLAT_HEADER)}")
    rows = []
    verdict = None
    section = "paths"
    inputs = 0
    clocks = {"top": None, "partitions": []}
    bars = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            section = None
            continue
        if section is None and line.split() == INPUT_HEADER:
            section = "inputs"
            continue
        if section is None and line.split() == CLOCK_HEADER:
            section = "clocks"
            continue
        if section == "paths":
            match = FLAT_ROW.match(line)
            if not match:
                raise SummaryError(f"{path}:{number}: unparsed line '{line}'")
            mode, row_corner, check, paths, slack, endpoint = match.groups()
            if row_corner != corner:
                raise SummaryError(f"{path}:{number}: corner {row_corner} in the {corner} report")
            rows.append({"mode": mode, "check": check, "paths": paths,
                         "slack": float(slack), "endpoint": endpoint})
            continue
        if section == "inputs":
            fields = line.split()
            if len(fields) != len(INPUT_HEADER):
                raise SummaryError(f"{path}:{number}: unparsed input line '{line}'")
            inputs += 1
            continue
        if section == "clocks":
            match = CLOCK_TOP.match(line)
            if match and clocks["top"] is None:
                clocks["top"] = {"registers": int(match.group(1)), "mean": float(match.group(2))}
                continue
            match = CLOCK_ROW.match(line)
            if not match:
                raise SummaryError(f"{path}:{number}: unparsed clock line '{line}'")
            values = match.groups()
            clocks["partitions"].append({
                "partition": values[0], "driver": float(values[1]), "first": float(values[2]),
                "mean": float(values[5]), "offset": float(values[6]), "insert": float(values[7]),
                "verdict": values[10]})
            continue
        match = FLAT_BAR.match(line)
        if match and match.group(2) == corner and match.group(1) not in bars:
            bars[match.group(1)] = (match.group(3), match.group(4), match.group(5), match.group(6) or "")
            continue
        match = FLAT_VERDICT.match(line)
        if match and verdict is None and match.group(1) == corner:
            verdict = (float(match.group(2)), match.group(3))
            section = "end"
            continue
        raise SummaryError(f"{path}:{number}: unparsed line '{line}'")
    if verdict is None:
        raise SummaryError(f"{path}: no verdict line")
    expected = {(mode, check, paths) for mode in MODES for check in ("setup", "hold")
                for paths in ("all", "boundary")}
    keys = [(row["mode"], row["check"], row["paths"]) for row in rows]
    if sorted(keys) != sorted(expected):
        raise SummaryError(f"{path}: rows are not one per mode, check and path set")
    if not inputs:
        raise SummaryError(f"{path}: no input listing")
    if clocks["top"] is None or len(clocks["partitions"]) != 4:
        raise SummaryError(f"{path}: the clock listing has not the top and four partitions")
    if sorted(bars) != ["clock_edge", "clock_offset", "edges"]:
        raise SummaryError(f"{path}: the clock edge, clock offset and input edge lines are not all there")
    return rows, verdict, clocks, bars


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def picoseconds(value, digits=1):
    return "-" if value is None else f"{value * 1000.0:.{digits}f}"


def literal(name):
    return "-" if name == "-" else f"``{name}``"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=92) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def document(run, commit, sessions, flat):
    session_rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                for row in sorted(sessions[(level, mode, corner)][1], key=lambda row: row["clock"]):
                    session_rows.append([level, mode, corner, row["clock"], picoseconds(row["wns"]),
                                         picoseconds(row["tns"]), picoseconds(row["hold"]),
                                         literal(row["setup_end"]), literal(row["hold_end"])])
    flat_rows = []
    for corner in FLAT_CORNERS:
        rows, verdict, clocks, bars = flat[corner]
        for row in rows:
            flat_rows.append([row["mode"], corner, row["check"], row["paths"],
                              picoseconds(row["slack"], 0), literal(row["endpoint"])])
    verdicts = [f"{'passes' if verdict[1] == 'PASS' else 'fails'} at the {corner} corner with a "
                f"worst slack of {picoseconds(verdict[0], 0)} ps"
                for corner, (rows, verdict, clocks, bars) in flat.items()]
    clock_rows = []
    bar_rows = []
    for corner in FLAT_CORNERS:
        rows, verdict, clocks, bars = flat[corner]
        for row in clocks["partitions"]:
            clock_rows.append([row["partition"], corner, f"{row['driver']:.1f}", f"{row['first']:.1f}",
                               f"{row['mean']:.1f}", f"{row['offset']:+.1f}", f"{row['insert']:.1f}"])
        for name in ("clock_edge", "clock_offset", "edges"):
            value, bar, result, note = bars[name]
            bar_rows.append([name.replace("_", " "), corner, value, bar, result, note])

    lines = [".. This file is generated by flow/handoff/summary.py from the hand-off timing",
             "   reports and the flat timing check. Edit the scripts, not this file.", ""]
    lines += ["=" * 28, "Ilvaite-BCJR hand-off timing", "=" * 28, ""]
    lines += paragraph(f"These figures come from run {run} at commit ``{commit}``. Both levels are "
                       "timed in sta with extracted parasitics, 5% OCV and the clock uncertainties "
                       "of each mode's constraints, and the top reads the partition's Liberty view "
                       "at each corner. Times are in ps. A dash marks a clock that has no path in "
                       "that mode.")
    lines += heading("1. Timing by level, mode and corner", "=")
    lines += paragraph("The following table gives the worst setup slack (WNS), the total negative "
                       "setup slack (TNS) and the worst hold slack of the paths that each clock "
                       "captures, with the endpoints of the worst setup and hold paths.")
    lines += simple_table(["Level", "Mode", "Corner", "Clock", "WNS", "TNS", "Worst hold",
                           "Worst setup endpoint", "Worst hold endpoint"], session_rows)
    lines += [""]
    lines += heading("2. Flat timing across the hierarchy", "=")
    lines += paragraph("The flat check times the top with its four partitions read as netlists, "
                       "at the slow and fast corners. It " + " and ".join(verdicts) + ". The "
                       "following table gives the worst path of all (all) and the worst path "
                       "through a partition's pins (boundary), to the check's resolution of 1 ps.")
    lines += simple_table(["Mode", "Corner", "Check", "Paths", "Slack", "Endpoint"], flat_rows)
    lines += [""]
    lines += heading("3. Partition clocks and inputs in the flat check", "=")
    lines += paragraph("The following table gives, for each partition, the clock edge at its pin "
                       "buffer's output and at its first clock cell, the mean clock arrival at its "
                       "registers, that mean's offset from the mean of the top's own registers, "
                       "and the insertion delay inside the partition. Times are in ps.")
    lines += simple_table(["Partition", "Corner", "Edge at pin", "Edge at first cell", "Mean",
                           "Offset", "Insertion"], clock_rows)
    lines += [""]
    lines += paragraph("The following table gives the check's lines on the largest partition clock "
                       "edge, the largest offset and the input edges, with their bars. The bars "
                       "on the clocks apply at SS, and at FF the lines are listed only.")
    lines += simple_table(["Line", "Corner", "Figure", "Bar", "Result", "Note"], bar_rows)
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hand-off timing table in reStructuredText.")
    parser.add_argument("--timing", required=True, help="folder holding every LEVEL/CORNER output")
    parser.add_argument("--flat", required=True, help="folder of flat_timing_slow.txt and _fast.txt")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()
    try:
        if not os.path.isdir(arguments.timing):
            raise SummaryError(f"no timing folder {arguments.timing}")
        if not arguments.run.strip() or not arguments.commit.strip():
            raise SummaryError("run and commit must not be empty")
        sessions = read_sessions(arguments.timing)
        flat = {corner: read_flat(arguments.flat, corner) for corner in FLAT_CORNERS}
        text = document(arguments.run, arguments.commit, sessions, flat)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    except (SummaryError, OSError) as error:
        print(f"summary.py: FAIL ({error})")
        return 1
    print(f"summary.py: {sum(len(rows) for path, rows in sessions.values())} clock rows "
          f"of {len(sessions)} sessions written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
