#!/usr/bin/env python3
"""Hand-off constraints in a plain OpenSTA against the sign-off figures."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("head_raster", "ouzel_hmr")
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SIDES = (("max", "setup"), ("min", "hold"))

# The SRAM derate at ss is over 2 on purpose, and the asynchronous clocks of
# the top have no common period. Neither leaves a constraint unapplied.
EXPECTED_WARNINGS = (
    "derating factor greater than 2.0",
    "No common period was found between clocks",
)


def fail(message):
    print(f"HANDOFF SDC CHECK FAILED: {message}")
    sys.exit(1)


def case_inputs(args, level, corner):
    handoff = os.path.abspath(args.handoff)
    libraries = [f"{args.pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"]
    if level == "ouzel_hmr":
        libraries += [
            os.path.abspath(args.sram_lib),
            f"{handoff}/ouzel_pll/ouzel_pll_{corner}.lib",
            f"{handoff}/head_raster/head_raster_{corner}.lib",
        ]
    return libraries, f"{handoff}/{level}/{level}.v", f"{handoff}/{level}/{level}_{corner}.spef"


def run_case(args, level, mode, corner):
    name = f"{level}_{mode}_{corner}"
    folder = os.path.abspath(os.path.join(args.scratch, name))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copy(args.session, os.path.join(folder, "handoff_sdc_check.tcl"))
    libraries, netlist, spef = case_inputs(args, level, corner)
    sdc = os.path.abspath(f"{args.handoff}/{level}/{level}_{mode}_{corner}.sdc")
    with open(os.path.join(folder, "case.tcl"), "w") as case:
        case.write(f"set design {level}\n")
        case.write("set libraries [list " + " ".join("{" + library + "}" for library in libraries) + "]\n")
        for variable, value in (("netlist", netlist), ("sdc", sdc), ("spef", spef)):
            case.write(f"set {variable} {{{value}}}\n")
        case.write("source handoff_sdc_check.tcl\n")

    # The sign-off tool's folder is covered by an empty file system in a
    # mount namespace of the session's own, so that nothing of it can be read.
    session = (
        "mount -t tmpfs -o ro,size=4k none /opt/signoff && "
        f"cd {folder} && exec env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent "
        "sta -no_init -no_splash -exit case.tcl"
    )
    log = os.path.join(folder, "sta.log")
    try:
        with open(log, "w") as output:
            status = subprocess.run(["unshare", "-m", "sh", "-c", session], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return name, None, [f"timed out after {args.timeout} s"], log
    with open(log) as output:
        text = output.read()

    problems = []
    for line in text.splitlines():
        if re.match(r"(?i)\s*(\[)?(warning|error)", line) and not any(known in line for known in EXPECTED_WARNINGS):
            problems.append(line.strip())
        if line.startswith("CASE FAILED"):
            problems.append(line.strip())
    figures = {}
    for side, worst, ports in re.findall(r"^figure (max|min) (\S+) (\S+)$", text, re.M):
        figures[side] = (float(worst), float(ports))
    if status != 0 or "CASE DONE" not in text or len(figures) != 2:
        problems.append(f"sta ended with status {status} without both figures")
    return name, figures, problems, log


def signoff_figures(args, level, mode, corner):
    """The report's worst slacks and the worst over port paths of the session's own records."""
    report = f"{args.signoff}/{level}/report.json"
    records = f"{args.signoff}/{level}/timing/{mode}/{corner}/sta.tsv"
    for file in (report, records):
        if not os.path.isfile(file):
            fail(f"no sign-off file {file}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    result = {}
    for side, check in SIDES:
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            fail(f"{report} has no figure {key}")
        result[side] = [figures[key], None]
    # slack, side, role, endpoint is a port, slack in ns, endpoint, startpoint
    with open(records) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{records}: cannot read '{line.strip()}'")
            side, port, slack, start = fields[1], fields[3], float(fields[4]), fields[6]
            if port == "1" or "/" not in start:
                if result[side][1] is None or slack < result[side][1]:
                    result[side][1] = slack
    for side, _ in SIDES:
        if result[side][1] is None:
            fail(f"{records} has no {side} port path")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--session", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_check.tcl"))
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--cases", default="", help="LEVEL:MODE:CORNER, separated by spaces; all by default")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for tool in ("sta", "unshare", "mount"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not os.path.isdir("/opt/signoff"):
        fail("/opt/signoff is not a folder, so the session cannot cover it")
    cases = [tuple(case.split(":")) for case in args.cases.split()] or \
        [(level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS]
    for case in cases:
        if len(case) != 3 or case[0] not in LEVELS or case[1] not in MODES or case[2] not in CORNERS:
            fail(f"unknown case {':'.join(case)}")
    expected = {case: signoff_figures(args, *case) for case in cases}
    os.makedirs(args.scratch, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(args, *case), cases))

    misses = 0
    print(f"{'level':<12} {'mode':<6} {'corner':<13} {'check':<6} "
          f"{'worst':>9} {'sign-off':>9} {'diff ps':>8}   {'ports':>9} {'sign-off':>9} {'diff ps':>8}")
    for case, (name, figures, problems, log) in zip(cases, results):
        for problem in problems[:5]:
            print(f"MISS {name}: {problem} (log {log})")
        misses += 1 if problems else 0
        if problems:
            continue
        for side, check in SIDES:
            row = f"{case[0]:<12} {case[1]:<6} {case[2]:<13} {check:<6}"
            for plain, signoff in zip(figures[side], expected[case][side]):
                difference = (plain - signoff) * 1000.0
                row += f" {plain:>9.4f} {signoff:>9.4f} {difference:>+8.1f}  "
                if abs(difference) > args.tolerance_ps:
                    misses += 1
                    row += "*"
            print(row.rstrip())
    print(f"tolerance {args.tolerance_ps:g} ps; worst: every endpoint; ports: paths that start or end at a port")
    if misses:
        fail(f"{misses} misses in {len(cases)} sessions")
    print(f"HANDOFF SDC CHECK PASSED: {len(cases)} sessions")


if __name__ == "__main__":
    main()
