#!/usr/bin/env python3
"""Bus plan tables from a bus measurement.

Reads the report that ``make measure-buses`` writes (scripts/measure_buses.py) and writes the two
reStructuredText tables that the bus plan's measured section includes: the buses per bit, and the
M6 tracks over each partition. Every line of the report's three tables must parse, every bus row
must have its timing row, and the totals line must agree with the rows; anything else stops the
script with an error, so that a cut or changed report never gives a short table.

    python3 scripts/bus_tables.py --report build/buses/buses.txt --out doc/bus_measured.inc
"""
import argparse
import re
import sys

NAMES = {
    "lane_request": "lane request and grant",
    "lane_data": "lane data",
    "bank_input": "bank input",
    "cycle_stamp": "cycle stamp",
    "write_bus": "write bus",
    "write_last": "write last",
    "bank_events": "bank events",
    "ingress_events": "ingress events and latency",
    "status": "status",
    "context_credit": "context credit",
    "reset": "reset",
    "scan": "scan",
    "lane_ports": "lane ports",
    "nondata_port": "non-data port",
}

WIRE = re.compile(
    r"^(?P<bus>\w+)\s+(?P<part>\w+)\s+(?P<bits>\d+)\s+(?P<dir>in/out|in|out)\s+(?P<um>\d+)\s+(?P<max>\d+)\s+"
    r"(?P<m6>\d+)\s+(?P<m7>\d+)\s+(?P<over>\d+)\s+(?P<rep>\d+(?:-\d+)?)\s+(?P<hold>\d+(?:-\d+)?)\s+"
    r"(?P<stations>\d+(?:-\d+)?)\s+(?P<hop>\d+)\s+(?P<stretch>\d+/\d+)\s+(?P<cells>.+?)\s{2,}(?P<ends>\S.*)$")
TIME = re.compile(
    r"^(?P<bus>\w+)\s+(?P<part>\w+)\s+(?P<bits>\d+)\s+(?P<timed>\d+)\s+(?P<worst>.+?)\s+(?P<over>\d+)\s+"
    r"(?P<verdict>over|within|untimed|-)$")
TRACKS = re.compile(
    r"^(?P<part>u_\w+)\s+(?P<tracks>\d+)\s+(?P<free>\d+)\s+(?P<plan>\d+)\s+(?P<used>\d+)\s+(?P<bus>\d+)\s+"
    r"(?P<peak>\d+)\s+(?P<planned>\d+|-)\s+(?P<share>\d+)%$")
TOTAL = re.compile(r"^buses measured: (\d+) rows, (\d+) bits; (\d+) rows with bits over their budget$")
HEAD = re.compile(r"^Bus measurement of (\S+), corner (\S+), clk period (\d+) ps$")


def fail(message):
    sys.exit("bus_tables: " + message)


def span(text):
    return text.replace("-", " to ")


def worst_text(text):
    if text in ("-", "top only"):
        return text
    parts = re.findall(r"(in|out) (\d+)/(\d+) (\S+)", text)
    if not parts or " ".join("%s %s/%s %s" % p for p in parts) != text:
        fail("cannot read the time outside the pins: %r" % text)
    return ", ".join("%s %s / %s (``%s``)" % (d, t, b, bit) for d, t, b, bit in parts)


def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    if not lines or not HEAD.match(lines[0]):
        fail("%s does not start with the measurement's heading" % path)
    run, corner, _ = HEAD.match(lines[0]).groups()
    section = None
    wires, times, tracks, total = [], {}, [], None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        if line.startswith("bus ") and "dir" in line:
            section = "wires"
            continue
        if line.startswith("bus ") and "worst/budget" in line:
            section = "times"
            continue
        if line.startswith("partition ") and "tracks" in line:
            section = "tracks"
            continue
        if TOTAL.match(line):
            total = [int(value) for value in TOTAL.match(line).groups()]
            section = None
            continue
        if section is None:
            continue
        pattern = {"wires": WIRE, "times": TIME, "tracks": TRACKS}[section]
        match = pattern.match(line)
        if not match:
            # The prose lines between tables start with a capital; a data line that does not parse
            # is an error.
            if section == "wires" and line[0].isupper() is False and line.split()[0] in NAMES:
                fail("line %d does not parse as a bus row: %r" % (number, line))
            if section == "times" and line.split()[0] in NAMES:
                fail("line %d does not parse as a timing row: %r" % (number, line))
            if section == "tracks" and line.startswith("u_"):
                fail("line %d does not parse as a track row: %r" % (number, line))
            section = None
            continue
        row = match.groupdict()
        if section == "wires":
            if row["bus"] not in NAMES:
                fail("line %d names an unknown bus %r" % (number, row["bus"]))
            wires.append(row)
        elif section == "times":
            times[(row["bus"], row["part"])] = row
        else:
            tracks.append(row)
    if total is None:
        fail("%s has no totals line (cut off?)" % path)
    if not wires or not tracks:
        fail("%s has no bus rows or no track rows" % path)
    if len(wires) != total[0] or len(times) != total[0]:
        fail("%d bus rows and %d timing rows against the totals line's %d" % (len(wires), len(times), total[0]))
    if sum(int(row["bits"]) for row in wires) != total[1]:
        fail("the bus rows' bits do not add up to the totals line's %d" % total[1])
    over = sum(1 for row in times.values() if row["verdict"] == "over")
    if over != total[2]:
        fail("%d rows over budget against the totals line's %d" % (over, total[2]))
    for row in wires:
        if (row["bus"], row["part"]) not in times:
            fail("bus %s at %s has no timing row" % (row["bus"], row["part"]))
    return run, corner, wires, times, tracks, total


def table(title, widths, header, rows):
    out = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        out.append("   * - %s" % row[0])
        out.extend("     - %s" % cell for cell in row[1:])
    return out + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run, corner, wires, times, tracks, total = parse(args.report)
    out = [".. Generated by scripts/bus_tables.py from the report of make measure-buses (%s); do not edit."
           % run, ""]
    rows = []
    for row in wires:
        timing = times[(row["bus"], row["part"])]
        rows.append([NAMES[row["bus"]], "``%s``" % row["part"], row["bits"], "%s / %s" % (row["um"], row["max"]),
                     "%s / %s" % (row["m6"], row["m7"]), span(row["rep"]), span(row["stations"]), row["hop"],
                     "%s (%s)" % (worst_text(timing["worst"]), timing["verdict"])])
    out += table("Buses of run %s, per bit (%s)" % (run, corner), [16, 10, 6, 10, 8, 8, 7, 6, 29],
                 ["bus", "partition", "bits", "route um, mean / max", "M6 / M7 %", "repeaters", "stations",
                  "hop um", "worst time outside / budget, ps"], rows)
    out.append("%d rows, %d bits; %d rows with bits over their budget." % tuple(total))
    out.append("")
    rows = [["``%s``" % row["part"], "%s of %s" % (row["free"], row["tracks"]), row["plan"], row["used"], row["bus"],
             row["peak"], row["planned"], "%s%%" % row["share"]] for row in tracks]
    out += table("M6 tracks over the partitions, run %s" % run, [14, 16, 10, 12, 12, 12, 12, 12],
                 ["over", "free of straps", "plan's free", "with top wire", "with bus wire", "most wires across",
                  "planned demand", "peak of free"], rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("bus_tables: %d bus rows and %d partitions written to %s" % (len(wires), len(tracks), args.out))


if __name__ == "__main__":
    main()
