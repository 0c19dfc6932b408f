#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  flat timing runs across both levels and their verdict
# ============================================================================
"""Flat timing of associator with its four pair_engine copies, judged per mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).with_suffix(".tcl")

# ----------------------------------------------------------------------------
# Corners and views
# ----------------------------------------------------------------------------

CORNERS = {
    "ss": "ss_100C_1v60",
    "tt": "tt_025C_1v80",
    "ff": "ff_n40C_1v95",
}
MODES = ("func", "shift")
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_VIEW = f"{SRAM_MASTER}_TT_1p8V_25C.lib"
ENGINES = [f"u_engine{index}" for index in range(4)]
REPORTS = (
    "setup_paths.rpt",
    "hold_paths.rpt",
    "setup_violators.rpt",
    "hold_violators.rpt",
    "crossing_setup.rpt",
    "crossing_hold.rpt",
    "clock_pins.tsv",
    "clock_skew.rpt",
    "slew_violators.rpt",
)

# ----------------------------------------------------------------------------
# Session log
# ----------------------------------------------------------------------------
# Every log line must match one of these. Anything else fails the session,
# so a new warning is read before it is accepted.

LOG_ACCEPTED = [
    re.compile(r"^$"),
]
LOG_ERROR = re.compile(r"(^Error|\bError\b|^error|ERROR|Segmentation|Abort|Killed)")

# ----------------------------------------------------------------------------
# Results grammar
# ----------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
RESULT_LINES = {
    "session": re.compile(r"^session mode (\S+) corner (\S+)$"),
    "input": re.compile(r"^input (\S+) (\S+)$"),
    "design": re.compile(r"^design engines (\d+) srams (\d+)$"),
    "clock_definition": re.compile(rf"^clock_definition (\S+) period ({NUMBER}) propagated ([01])$"),
    "annotation": re.compile(r"^annotation unloaded_unannotated (\d+) loaded_unannotated (\d+) partial (-?\d+)$"),
    "unannotated_driver": re.compile(r"^unannotated_driver (\S+)$"),
    "slack": re.compile(rf"^slack (setup|hold) worst ({NUMBER}) tns ({NUMBER}) violations (\d+)$"),
    "worst": re.compile(rf"^worst (setup|hold) ({NUMBER}) (\S+) (\S+)$"),
    "crossing": re.compile(rf"^crossing (u_engine\d) (in|out) (setup|hold) (?:({NUMBER}) (\S+) (\S+)|none)$"),
    "sram": re.compile(rf"^sram (from|to) (setup|hold) (?:({NUMBER}) (\S+) (\S+)|none)$"),
    "clock_pins": re.compile(r"^clock_pins unclocked (\d+) ideal (\d+)$"),
    "unclocked_pin": re.compile(r"^unclocked_pin (\S+)$"),
    "arrival": re.compile(rf"^arrival (\S+) (\S+) count (\d+) late_min ({NUMBER}) late_max ({NUMBER}) "
                          rf"skew ({NUMBER}) early_min ({NUMBER}) slew_max ({NUMBER}) slew_pin (\S+)$"),
    "clock_slew_violation": re.compile(rf"^clock_slew_violation (\S+) limit ({NUMBER}) slew ({NUMBER})$"),
    "clock_slew": re.compile(rf"^clock_slew (\S+) worst ({NUMBER}) pin (\S+) limit ({NUMBER}|none)$"),
    "slew": re.compile(r"^slew clock_violations (\d+) data_violations (\d+)$"),
    "end": re.compile(r"^end$"),
}
REQUIRED = ("session", "design", "annotation", "slack", "crossing", "sram",
            "clock_pins", "arrival", "clock_slew", "slew", "end")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="final netlist of associator")
    parser.add_argument("--engine-netlist", required=True, help="final netlist of pair_engine")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="top SPEF for a corner (ss, tt, ff); once per corner")
    parser.add_argument("--engine-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="engine SPEF for a corner; read once for each copy")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--sdc", nargs="+", default=["constraints/associator.sdc"])
    parser.add_argument("--extra-sdc", nargs="*", default=[], help="read after --sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=3, choices=(1, 2, 3))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--sram-lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "sky130A/libs.ref/sky130_sram_macros/lib", SRAM_VIEW))
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


def corner_files(entries, option, corners, problems):
    files = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        corner = {full: short for short, full in CORNERS.items()}.get(corner, corner)
        if corner not in CORNERS or not path:
            problems.append(f"{option} {entry}: expected CORNER=FILE with CORNER one of {', '.join(CORNERS)}")
            continue
        files[corner] = Path(path).resolve()
    for corner in corners:
        if corner not in files:
            problems.append(f"{option} missing for corner {corner}")
    return files


def spef_design(path):
    with open(path, errors="replace") as spef:
        for _, line in zip(range(40), spef):
            match = re.match(r'^\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
    return None


def absolute(path):
    path = Path(path)
    return path if path.is_absolute() else (ROOT / path).resolve()


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(args, mode, corner, inputs):
    folder = Path(args.out) / mode / CORNERS[corner]
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("results.txt", *REPORTS):
        (folder / name).unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "SIGNOFF_MODE": mode,
        "FLAT_CORNER": CORNERS[corner],
        "FLAT_OUT": str(folder.resolve()),
        "FLAT_CELL_LIB": str(inputs["cell_lib"][corner]),
        "FLAT_SRAM_LIB": str(inputs["sram_lib"]),
        "FLAT_TOP_NETLIST": str(inputs["top_netlist"]),
        "FLAT_ENGINE_NETLIST": str(inputs["engine_netlist"]),
        "FLAT_TOP_SPEF": str(inputs["top_spef"][corner]),
        "FLAT_ENGINE_SPEF": str(inputs["engine_spef"][corner]),
        "FLAT_SDC": " ".join(str(path) for path in inputs["sdc"]),
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    start = time.monotonic()
    status = "ran"
    with open(folder / "session.log", "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code, status = None, "timed out"
        except OSError as error:
            log.write(f"cannot start {args.sta}: {error}\n")
            code, status = None, "not started"
    return {"mode": mode, "corner": corner, "folder": folder, "code": code, "status": status,
            "seconds": time.monotonic() - start}


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

def judge_session(session):
    folder = session["folder"]
    label = f"{session['mode']}/{CORNERS[session['corner']]}"
    failures = []
    found = {key: [] for key in RESULT_LINES}

    if session["status"] != "ran":
        failures.append(f"{label}: session {session['status']} after {session['seconds']:.0f} s")
    elif session["code"] != 0:
        failures.append(f"{label}: OpenSTA exited with status {session['code']}")

    log_path = folder / "session.log"
    log_lines = log_path.read_text(errors="replace").splitlines() if log_path.exists() else []
    for number, line in enumerate(log_lines, 1):
        if LOG_ERROR.search(line):
            failures.append(f"{label}: tool error, session.log line {number}: {line.strip()}")
        elif not any(pattern.search(line) for pattern in LOG_ACCEPTED):
            failures.append(f"{label}: unparsed line, session.log line {number}: {line.strip()}")

    results_path = folder / "results.txt"
    if not results_path.exists():
        failures.append(f"{label}: no results.txt")
    else:
        for number, line in enumerate(results_path.read_text().splitlines(), 1):
            key = line.split(" ", 1)[0]
            match = RESULT_LINES.get(key, re.compile(r"(?!)")).match(line)
            if not match:
                failures.append(f"{label}: unparsed line, results.txt line {number}: {line}")
                continue
            found[key].append(match.groups())
    for key in REQUIRED:
        if not found[key]:
            failures.append(f"{label}: results.txt has no '{key}' section")
    for name in REPORTS:
        path = folder / name
        if not path.exists() or (name != "slew_violators.rpt" and path.stat().st_size == 0):
            failures.append(f"{label}: report {name} missing or empty")

    # Contents
    for mode, corner in found["session"]:
        if mode != session["mode"] or corner != CORNERS[session["corner"]]:
            failures.append(f"{label}: results are for {mode}/{corner}")
    for engines, srams in found["design"]:
        if int(engines) != 4 or int(srams) != 8:
            failures.append(f"{label}: {engines} engines and {srams} SRAMs linked")
    clocks = {name: (float(period), propagated) for name, period, propagated in found["clock_definition"]}
    for name in ("core_clk", "ring_clk"):
        if name not in clocks:
            failures.append(f"{label}: clock {name} not defined")
        elif clocks[name][1] != "1":
            failures.append(f"{label}: clock {name} not propagated")
    for unloaded, loaded, partial in found["annotation"]:
        if int(loaded) or int(partial):
            failures.append(f"{label}: {loaded} loaded drivers without parasitics, {partial} partly annotated")
    for check, worst, tns, violations in found["slack"]:
        if float(worst) < 0 or int(violations):
            failures.append(f"{label}: {check} WNS {float(worst):.3f} ns, TNS {float(tns):.3f} ns, "
                            f"{violations} endpoints")
    crossings = {(engine, direction, check): slack for engine, direction, check, slack, _, _ in found["crossing"]}
    for engine in ENGINES:
        for direction in ("in", "out"):
            for check in ("setup", "hold"):
                if not crossings.get((engine, direction, check)):
                    failures.append(f"{label}: no {check} path {direction} through {engine}'s boundary")
    for unclocked, ideal in found["clock_pins"]:
        if int(unclocked) or int(ideal):
            failures.append(f"{label}: {unclocked} clock pins without a clock, {ideal} ideal")
    groups = {(clock, group) for clock, group, *_ in found["arrival"]}
    for group in ("all", "top", "sram", *ENGINES):
        if ("core_clk", group) not in groups:
            failures.append(f"{label}: no core_clk arrivals for {group}")
    if ("ring_clk", "top") not in groups:
        failures.append(f"{label}: no ring_clk arrivals")
    for clock_violations, data_violations in found["slew"]:
        if int(clock_violations):
            worst = ", ".join(f"{pin} {float(slew):.3f}/{float(limit):.3f} ns"
                              for pin, limit, slew in found["clock_slew_violation"][:3])
            failures.append(f"{label}: {clock_violations} clock pins over their slew limit ({worst})")
    session["found"] = found
    session["failures"] = failures
    return failures


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def number(text, width=9):
    return f"{float(text):{width}.3f}" if text not in (None, "") else f"{'-':>{width}}"


def summary(args, inputs, sessions, failures):
    lines = ["Flat timing of associator with u_engine0 to u_engine3 (pair_engine)", ""]
    lines.append("Inputs")
    lines.append(f"  top netlist      {inputs['top_netlist']}")
    lines.append(f"  engine netlist   {inputs['engine_netlist']}")
    for corner in args.corners:
        lines.append(f"  {corner} top SPEF      {inputs['top_spef'].get(corner, '-')}")
        lines.append(f"  {corner} engine SPEF   {inputs['engine_spef'].get(corner, '-')}")
    lines.append(f"  constraints      {' '.join(str(path) for path in inputs['sdc'])}")
    lines.append("")
    lines.append(f"The SRAM {SRAM_MASTER} has a typical view only, which is used at every corner")
    lines.append("with the SDC's 10% derate, so every slack through an SRAM is an estimate.")
    lines.append("Skew is reported and not judged, because the specification gives no limit.")
    lines.append("")

    ran = [session for session in sessions if "found" in session]

    lines.append("Slack (ns)")
    lines.append(f"  {'mode':6} {'corner':14} {'setup WNS':>9} {'setup TNS':>10} {'n':>5} "
                 f"{'hold WNS':>9} {'hold TNS':>10} {'n':>5} {'run s':>6}")
    for session in ran:
        slack = {check: (worst, tns, count) for check, worst, tns, count in session["found"]["slack"]}
        setup = slack.get("setup", (None, None, ""))
        hold = slack.get("hold", (None, None, ""))
        lines.append(f"  {session['mode']:6} {CORNERS[session['corner']]:14} {number(setup[0])} "
                     f"{number(setup[1], 10)} {setup[2]:>5} {number(hold[0])} {number(hold[1], 10)} "
                     f"{hold[2]:>5} {session['seconds']:6.0f}")
    lines.append("")

    lines.append("Worst paths")
    for session in ran:
        for check, slack, start, end in session["found"]["worst"]:
            mark = "  (SRAM estimate)" if ".u_sram/" in start + end else ""
            lines.append(f"  {session['mode']:6} {CORNERS[session['corner']]:14} {check:5} {float(slack):8.3f}  "
                         f"{start} -> {end}{mark}")
    lines.append("")

    lines.append("Engine boundary, worst slack (ns) of paths into and out of each copy")
    lines.append(f"  {'mode':6} {'corner':14} {'engine':10} {'in setup':>9} {'in hold':>9} "
                 f"{'out setup':>9} {'out hold':>9}")
    for session in ran:
        crossings = {(engine, direction, check): slack
                     for engine, direction, check, slack, _, _ in session["found"]["crossing"]}
        for engine in ENGINES:
            values = [number(crossings.get((engine, direction, check)))
                      for direction in ("in", "out") for check in ("setup", "hold")]
            lines.append(f"  {session['mode']:6} {CORNERS[session['corner']]:14} {engine:10} {' '.join(values)}")
    lines.append("")

    lines.append("SRAM paths, worst slack (ns), estimates")
    lines.append(f"  {'mode':6} {'corner':14} {'from setup':>10} {'from hold':>10} {'to setup':>10} {'to hold':>10}")
    for session in ran:
        sram = {(direction, check): slack for direction, check, slack, _, _ in session["found"]["sram"]}
        values = [number(sram.get((direction, check)), 10)
                  for direction in ("from", "to") for check in ("setup", "hold")]
        lines.append(f"  {session['mode']:6} {CORNERS[session['corner']]:14} {' '.join(values)}")
    lines.append("")

    lines.append("Clock arrival of the rising edge at clock pins (ns): late min, max and skew, early min, worst slew")
    lines.append("Groups are the top's registers, each engine copy's registers and the SRAMs' clk0 and clk1,")
    lines.append("and all of them together.")
    lines.append(f"  {'mode':6} {'corner':14} {'clock':9} {'group':10} {'pins':>6} {'min':>7} {'max':>7} "
                 f"{'skew':>7} {'early':>7} {'slew':>7}")
    for session in ran:
        for clock, group, count, late_min, late_max, skew, early_min, slew, _ in session["found"]["arrival"]:
            if clock == "ring_clk" and group == "all":
                continue
            lines.append(f"  {session['mode']:6} {CORNERS[session['corner']]:14} {clock:9} {group:10} {count:>6} "
                         f"{number(late_min, 7)} {number(late_max, 7)} {number(skew, 7)} "
                         f"{number(early_min, 7)} {number(slew, 7)}")
    lines.append("")

    lines.append("Clock slew at the worst clock pin (ns), and pins over their limit")
    for session in ran:
        counts = session["found"]["slew"][0] if session["found"]["slew"] else ("?", "?")
        for clock, worst, pin, limit in session["found"]["clock_slew"]:
            lines.append(f"  {session['mode']:6} {CORNERS[session['corner']]:14} {clock:9} {float(worst):7.3f} "
                         f"limit {limit:>6}  {pin}")
        lines.append(f"  {session['mode']:6} {CORNERS[session['corner']]:14} clock pins over limit {counts[0]}, "
                     f"data pins over limit {counts[1]} (not judged here)")
    lines.append("")

    lines.append("Verdict: " + ("FAIL" if failures else "PASS"))
    for failure in failures[:60]:
        lines.append(f"  {failure}")
    if len(failures) > 60:
        lines.append(f"  ... and {len(failures) - 60} more")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    problems = []
    inputs = {
        "top_netlist": Path(args.top_netlist).resolve(),
        "engine_netlist": Path(args.engine_netlist).resolve(),
        "top_spef": corner_files(args.top_spef, "--top-spef", args.corners, problems),
        "engine_spef": corner_files(args.engine_spef, "--engine-spef", args.corners, problems),
        "cell_lib": {corner: Path(args.lib_dir) / f"sky130_fd_sc_hd__{CORNERS[corner]}.lib" for corner in CORNERS},
        "sram_lib": Path(args.sram_lib),
        "sdc": [absolute(path) for path in args.sdc + args.extra_sdc],
    }
    needed = [inputs["top_netlist"], inputs["engine_netlist"], inputs["sram_lib"], *inputs["sdc"]]
    for corner in args.corners:
        needed.append(inputs["cell_lib"][corner])
        needed += [inputs[kind][corner] for kind in ("top_spef", "engine_spef") if corner in inputs[kind]]
    for path in needed:
        if not path.is_file():
            problems.append(f"missing input file {path}")
    for kind, design in (("top_spef", "associator"), ("engine_spef", "pair_engine")):
        for corner, path in inputs[kind].items():
            if path.is_file() and spef_design(path) != design:
                problems.append(f"{path} is the SPEF of '{spef_design(path)}', not of {design}")
    if not SCRIPT.is_file():
        problems.append(f"missing session script {SCRIPT}")

    sessions = []
    failures = list(problems)
    if not problems:
        plan = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            sessions = list(pool.map(lambda item: run_session(args, item[0], item[1], inputs), plan))
        for session in sessions:
            failures += judge_session(session)

    text = summary(args, inputs, sessions, failures)
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
