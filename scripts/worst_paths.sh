#!/usr/bin/env bash
# usage: scripts/worst_paths.sh LEVEL [SIGNOFF_DIR]     (default build/signoff/LEVEL)

set -u

slow=ss_100C_1v60
fast=ff_n40C_1v95
stages=3

fail() {
  echo "WORST PATHS FAILED: $*"
  exit 1
}

level=${1:-}
[ -n "$level" ] || fail "no level given (usage: scripts/worst_paths.sh LEVEL [SIGNOFF_DIR])"
folder=${2:-build/signoff/$level}
timing=$folder/timing

[ -d "$folder" ] || fail "$level: no sign-off folder $folder"
[ -d "$timing" ] || fail "$level: no timing folder in $folder"
command -v python3 > /dev/null || fail "python3 not found"

modes=$(find "$timing" -mindepth 1 -maxdepth 1 -type d -printf '%f\n' | sort)
[ -n "$modes" ] || fail "$level: no mode under $timing"

# one report: pick the path of least slack and print its summary
excerpt() {
  python3 - "$1" "$2" "$stages" <<'PYTHON'
import re
import sys

report, kind, keep = sys.argv[1], sys.argv[2], int(sys.argv[3])
expected = {"setup": "max", "hold": "min"}[kind]
number = r"-?\d+(?:\.\d+)?"
stage_line = re.compile(rf"^\s*(?:(\d+)\s+({number})\s+)?({number})\s+({number})\s+({number})\s+([\^v])\s+(\S+)\s+\((.*)\)\s*$")
total_line = re.compile(rf"^\s*({number})\s+(data required time|data arrival time|slack \((MET|VIOLATED)\))\s*$")


def stop(reason):
    print(f"WORST PATHS FAILED: {report}: {reason}")
    sys.exit(1)


try:
    lines = open(report).read().splitlines()
except OSError as error:
    stop(f"cannot read ({error.strerror})")

# Every line of a path must be one of these, so that a format change stops the script.
header_line = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):|^\s*\(.*\)\s*$|^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
note_line = re.compile(rf"^\s*(?:{number}\s+){{1,2}}(?:[\^v]\s+)?(.*?)\s*$")
notes = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                   r"|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism"
                   r"|library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|max_delay|min_delay"
                   r"|time borrowed from endpoint|time given to startpoint)$")

blocks, current = [], None
for line_number, line in enumerate(lines, 1):
    if line.startswith("Startpoint:"):
        current = []
        blocks.append(current)
    if current is not None:
        current.append((line_number, line))
if not blocks:
    stop("no path in the report")

paths = []
for index, block in enumerate(blocks, 1):
    head, arrival, totals, section = {}, [], {}, "head"
    for at, (where, line) in enumerate(block):
        if not line.strip():
            continue
        if section == "head":
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type):\s*(.*)$", line)
            if match:
                head[match.group(1)] = match.group(2).strip()
                following = block[at + 1][1] if at + 1 < len(block) else ""
                if match.group(1) in ("Startpoint", "Endpoint") and following.lstrip().startswith("("):
                    head[match.group(1)] += " " + following.strip()
            elif line.startswith("-----"):
                section = "body"
            elif not header_line.match(line):
                stop(f"line {where} not understood: {line.strip()}")
            continue
        found = stage_line.match(line)
        total = total_line.match(line)
        if line.startswith("-----"):
            continue
        if found:
            if "data arrival time" not in totals:
                arrival.append((float(found.group(4)), float(found.group(5)), found.group(6), found.group(7), found.group(8)))
        elif total:
            key = "slack" if total.group(2).startswith("slack") else total.group(2)
            totals.setdefault(key, (total.group(1), line.strip()))
        elif not (note_line.match(line) and notes.match(note_line.match(line).group(1))):
            stop(f"line {where} not understood: {line.strip()}")
    missing = [name for name in ("Startpoint", "Endpoint", "Path Type") if name not in head]
    missing += [name for name in ("data arrival time", "data required time", "slack") if name not in totals]
    if not arrival:
        missing.append("stage rows")
    if missing:
        stop(f"path {index} ({head.get('Endpoint', 'no endpoint')}) lacks: {', '.join(missing)}")
    if head["Path Type"] != expected:
        stop(f"path {index} is of type {head['Path Type']}, not {expected}")
    paths.append((float(totals["slack"][0]), head, arrival, totals))

slack, head, arrival, totals = min(paths, key=lambda path: path[0])

# The data path starts at the startpoint's output. Rows before it are the launch clock,
# and a register's clock pin row is dropped with them.
start = head["Startpoint"].split()[0]
own = [at for at, row in enumerate(arrival) if row[3] == start or row[3].startswith(start + "/")]
first = own[0] if own else 0
while first + 1 in own:
    first += 1
data = arrival[first:]
largest = sorted(sorted(range(len(data)), key=lambda at: -data[at][0])[:keep])

print(f"  Startpoint: {head['Startpoint']}")
print(f"  Endpoint:   {head['Endpoint']}")
print(f"  Path group: {head.get('Path Group', '-')}, worst of {len(paths)} paths in the report")
print(f"  Largest of {len(data)} data path stages (delay, arrival, pin):")
for at in largest:
    delay, time, edge, pin, cell = data[at]
    print(f"    {delay:8.4f} {time:9.4f} {edge} {pin} ({cell})")
for key in ("data required time", "data arrival time", "slack"):
    print(f"  {totals[key][1]}")
PYTHON
}

echo "$level: worst paths from $folder"
for mode in $modes; do
  for check in setup hold; do
    corner=$slow
    [ "$check" = hold ] && corner=$fast
    report=$timing/$mode/$corner/$check.rpt
    [ -s "$report" ] || fail "$level $mode: no $check report $report"
    echo
    echo "$level $mode $check at $corner ($report)"
    output=$(excerpt "$report" "$check")
    status=$?
    printf '%s\n' "$output"
    if [ $status -ne 0 ]; then
      grep -q '^WORST PATHS FAILED:' <<< "$output" || fail "$report: parser stopped with status $status"
      exit 1
    fi
  done
done
