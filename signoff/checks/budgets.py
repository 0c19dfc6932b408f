#!/usr/bin/env python3
# ============================================================================
# budgets.py  engine port budgets met at each placed copy
# ============================================================================
"""Times the top at every pair_engine copy against the engine's port budgets."""

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).with_suffix(".tcl")

CORNER = "ss_100C_1v60"
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
ENGINES = [f"u_engine{index}" for index in range(4)]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# As the sections of the engine's SDC group them, by bus name

GROUPS = [
    ("load port", "input", {"load_valid", "load_first", "load_tag", "load_sector", "load_layer",
                            "load_phi_count", "load_z_count", "load_phi", "load_z"}),
    ("load port", "output", {"load_credit"}),
    ("cuts", "input", {"cut_time", "cut_amplitude", "cut_spare"}),
    ("point port", "output", {"point_valid", "point_data", "page_error"}),
    ("point port", "input", {"point_credit"}),
    ("core reset", "input", {"core_rst_n"}),
    ("scan", "input", {"scan_en", "scan_in"}),
    ("scan", "output", {"scan_out"}),
]
SCAN_GROUP = "scan"

# Each group is judged in the mode in which its paths run: the data ports at
# the 12.5 ns functional period, the scan ports in shift mode at the 50 ns
# shift period (20 MHz). Functional mode holds scan_en low, so a scan port's
# arrival there times a path that never shifts at 12.5 ns.
GROUP_MODE = {SCAN_GROUP: "shift"}


def judged(group, mode):
    return GROUP_MODE.get(group, "func") == mode

# ----------------------------------------------------------------------------
# Session log and results grammar
# ----------------------------------------------------------------------------
# Every log line must match one of these, so a new warning is read before it
# is accepted.

LOG_ACCEPTED = [
    re.compile(r"^$"),
]

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
RESULT_LINES = {
    "session": re.compile(r"^session level (\S+) mode (\S+) corner (\S+)$"),
    "input": re.compile(r"^input (lib|odb|spef|sdc) (\S+)$"),
    "clock": re.compile(rf"^clock core_clk period ({NUMBER})$"),
    "reference": re.compile(rf"^reference core_clk pin (\S+) late ({NUMBER}) early ({NUMBER})$"),
    "port": re.compile(rf"^port (\S+) (?:(supply|none)|(input|output) (\S+) "
                       rf"(?:arrival ({NUMBER})|required ({NUMBER})|(unconstrained)))$"),
    "design": re.compile(r"^design engines((?: \S+)*)$"),
    "instance": re.compile(rf"^instance (\S+) clock (?:late ({NUMBER}) early ({NUMBER})|(none))$"),
    "pin": re.compile(rf"^pin (\S+) (\S+) (input|output) (?:held ([01])|(untimed)|"
                      rf"(\S+) (?:arrival ({NUMBER})|required ({NUMBER})))$"),
    "clock_paths": re.compile(r"^clock_paths (\S+) (\S+) (\d+)$"),
    "end": re.compile(r"^end$"),
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-odb", default="build/associator/6_final.odb")
    parser.add_argument("--top-spef", default="build/associator/6_final.ss.spef")
    parser.add_argument("--engine-odb", default="build/pair_engine/6_final.odb")
    parser.add_argument("--engine-spef", default="build/pair_engine/6_final.ss.spef")
    parser.add_argument("--engine-lib", help="engine timing view at ss; default: the top's sign-off configuration")
    parser.add_argument("--top-sdc", default="constraints/associator.sdc")
    parser.add_argument("--engine-sdc", default="constraints/pair_engine.sdc")
    parser.add_argument("--top-config", default="signoff/associator.toml")
    parser.add_argument("--engine-config", default="signoff/pair_engine.toml")
    parser.add_argument("--mode", default="func", choices=("func", "shift"))
    parser.add_argument("--data-pct", type=float, help="share of the period given to the top at data ports")
    parser.add_argument("--scan-pct", type=float, help="share of the period given to the top at scan ports")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per session")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--sram-lib", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "sky130A/libs.ref/sky130_sram_macros/lib",
                                                           f"{SRAM_MASTER}_TT_1p8V_25C.lib"))
    parser.add_argument("--openroad", default="openroad")
    return parser.parse_args()


def absolute(path):
    path = Path(path)
    return path if path.is_absolute() else (ROOT / path).resolve()


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

def view_from_config(path, problems):
    """The engine's slow view as the top's sign-off names it."""
    try:
        config = tomllib.loads(path.read_text())
        settings = config.get("vars", {})
        entry = next(macro for macro in config.get("macro", []) if macro.get("name") == "pair_engine")
        view = entry["lib"]["slow"]
    except (OSError, tomllib.TOMLDecodeError, StopIteration, KeyError, TypeError) as error:
        problems.append(f"{path}: no slow view of pair_engine ({error!r})")
        return None
    view = re.sub(r"\$(\w+)", lambda match: settings.get(match.group(1), match.group(0)), view)
    if "$" in view:
        problems.append(f"{path}: unresolved name in {view}")
        return None
    return absolute(view)


def port_shares(path, problems):
    """[[timing.port]] entries of the engine's sign-off: names, input and output percentages."""
    try:
        config = tomllib.loads(path.read_text())
        entries = config["timing"]["port"]
        shares = [(list(entry["name"]), float(entry["input_pct"][1]), float(entry["output_pct"][1]))
                  for entry in entries]
        unread = set()
        for allowed in config.get("allow", []):
            if allowed.get("what") == "unread_input":
                unread.update(allowed.get("names", []))
    except (OSError, tomllib.TOMLDecodeError, KeyError, IndexError, TypeError, ValueError) as error:
        problems.append(f"{path}: no port budgets ({error!r})")
        return [], set()
    return shares, unread


def share_of(name, direction, shares):
    for patterns, input_pct, output_pct in shares:
        if any(fnmatchcase(name, pattern) for pattern in patterns):
            return input_pct if direction == "input" else output_pct
    return None


def view_tree(path, problems):
    """min and max clock tree path of core_clk's rise in the view, ns."""
    text = path.read_text(errors="replace") if path and path.is_file() else ""
    found = {}
    for side in ("min", "max"):
        match = re.search(rf'timing_type\s*:\s*{side}_clock_tree_path;\s*cell_rise\(scalar\)\s*'
                          rf'\{{\s*values\("({NUMBER})"\);', text)
        if match:
            found[side] = float(match.group(1))
    if len(found) != 2:
        problems.append(f"{path}: clock tree path of core_clk not found")
        return None
    return found["min"], found["max"]


def group_of(name, direction):
    bus = re.sub(r"\[\d+\]$", "", name)
    matches = [group for group, group_direction, names in GROUPS if group_direction == direction and bus in names]
    return matches[0] if len(matches) == 1 else None


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(args, level, inputs):
    folder = Path(args.out) / level
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "results.txt").unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "BUDGETS_LEVEL": level,
        "BUDGETS_MODE": args.mode,
        "BUDGETS_CORNER": CORNER,
        "BUDGETS_OUT": str(folder.resolve()),
        "BUDGETS_LIBS": " ".join(str(path) for path in inputs[level]["libs"]),
        "BUDGETS_ODB": str(inputs[level]["odb"]),
        "BUDGETS_SPEF": str(inputs[level]["spef"]),
        "BUDGETS_SDC": str(inputs[level]["sdc"]),
    })
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    start = time.monotonic()
    status = "ran"
    with open(folder / "session.log", "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code, status = None, "timed out"
        except OSError as error:
            log.write(f"cannot start {args.openroad}: {error}\n")
            code, status = None, "not started"
    return {"level": level, "folder": folder, "code": code, "status": status,
            "seconds": time.monotonic() - start}


def read_session(session, mode):
    level = session["level"]
    failures = []
    found = {key: [] for key in RESULT_LINES}
    if session["status"] != "ran":
        failures.append(f"{level}: session {session['status']} after {session['seconds']:.0f} s")
    elif session["code"] != 0:
        failures.append(f"{level}: OpenROAD exited with status {session['code']}")

    log_path = session["folder"] / "session.log"
    log_lines = log_path.read_text(errors="replace").splitlines() if log_path.exists() else []
    for number, line in enumerate(log_lines, 1):
        if not any(pattern.search(line) for pattern in LOG_ACCEPTED):
            failures.append(f"{level}: unparsed line, session.log line {number}: {line.strip()}")

    results_path = session["folder"] / "results.txt"
    if not results_path.exists():
        failures.append(f"{level}: no results.txt")
    else:
        for number, line in enumerate(results_path.read_text().splitlines(), 1):
            key = line.split(" ", 1)[0]
            match = RESULT_LINES.get(key, re.compile(r"(?!)")).match(line)
            if not match:
                failures.append(f"{level}: unparsed line, results.txt line {number}: {line}")
                continue
            found[key].append(match.groups())
    required = ["session", "clock", "end"]
    required += ["reference", "port"] if level == "pair_engine" else ["design", "instance", "pin", "clock_paths"]
    for key in required:
        if not found[key]:
            failures.append(f"{level}: results.txt has no '{key}' line")
    for session_level, session_mode, corner in found["session"]:
        if (session_level, session_mode, corner) != (level, mode, CORNER):
            failures.append(f"{level}: results are for {session_level} {session_mode} {corner}")
    session["found"] = found
    return failures


# ----------------------------------------------------------------------------
# Engine budgets
# ----------------------------------------------------------------------------
# The view's arcs carry the engine's own tree, but its budgets count from the
# reference register that its SDC picks near the mean arrival. An input's
# budget at the pin is that register's latency plus the input delay, and an
# output's is the period plus that latency, less the output delay and the
# uncertainty. Both are read from the engine's own ports after its SDC.

def engine_budgets(found, shares, overrides, failures):
    period = float(found["clock"][0][0]) if found["clock"] else None
    ports, supplies = {}, set()
    for name, kind, direction, clock, arrival, required, unconstrained in found["port"]:
        if kind == "supply":
            supplies.add(name)
        elif kind == "none" or clock != "core_clk" or unconstrained:
            failures.append(f"pair_engine: port {name} has no core_clk budget")
        else:
            ports[name] = (direction, float(arrival if direction == "input" else required))
    if period is None:
        return None

    budgets, offsets = {}, {"input": {}, "output": {}}
    for name, (direction, time_ns) in sorted(ports.items()):
        group = group_of(name, direction)
        share = share_of(name, direction, shares)
        if group is None:
            failures.append(f"pair_engine: {direction} {name} is in no port group of the engine's SDC")
            continue
        if share is None:
            failures.append(f"pair_engine: {name} has no [[timing.port]] budget")
            continue
        offset = time_ns - share / 100 * period if direction == "input" else time_ns - period + share / 100 * period
        offsets[direction][name] = offset
        share = overrides.get(SCAN_GROUP if group == SCAN_GROUP else "data") or share
        budget = offset + share / 100 * period if direction == "input" else period + offset - share / 100 * period
        budgets[name] = {"group": group, "direction": direction, "share": share, "budget": budget}

    # One reference register for every port, so one offset a direction
    for direction, values in offsets.items():
        if values and max(values.values()) - min(values.values()) > 0.001:
            low = min(values, key=values.get)
            high = max(values, key=values.get)
            failures.append(f"pair_engine: {direction} budgets do not follow the [[timing.port]] shares "
                            f"({low} {values[low]:.4f} ns, {high} {values[high]:.4f} ns from the reference)")
    for group, direction, _ in GROUPS:
        if not any(entry["group"] == group and entry["direction"] == direction for entry in budgets.values()):
            failures.append(f"pair_engine: no {direction} port in group {group}")
    offset_in = next(iter(offsets["input"].values()), None)
    offset_out = next(iter(offsets["output"].values()), None)
    return {"period": period, "budgets": budgets, "supplies": supplies,
            "offset_in": offset_in, "offset_out": offset_out}


# ----------------------------------------------------------------------------
# Top at each copy
# ----------------------------------------------------------------------------
# Inputs count from the early edge at the copy's core_clk pin and outputs from
# the late one, as the copy's capture and launch see them.

def top_margins(found, engine, unread, mode, failures):
    budgets = engine["budgets"]
    engines = found["design"][0][0].split() if found["design"] else []
    if engines != ENGINES:
        failures.append(f"associator: engine instances are '{' '.join(engines)}', not {' '.join(ENGINES)}")
    top_period = float(found["clock"][0][0]) if found["clock"] else None
    if top_period is not None and abs(top_period - engine["period"]) > 1e-6:
        failures.append(f"associator: core_clk period {top_period} ns, the engine's budgets are for "
                        f"{engine['period']} ns")

    clocks = {}
    for instance, late, early, none in found["instance"]:
        if none:
            failures.append(f"associator: no propagated core_clk at {instance}/core_clk")
        else:
            clocks[instance] = (float(late), float(early))
    searched = set()
    for instance, clock, count in found["clock_paths"]:
        if clock == "core_clk":
            searched.add(instance)
            if not int(count):
                failures.append(f"associator: the search found no core_clk path across {instance}'s pins")
        elif int(count):
            failures.append(f"associator: {count} paths of {clock} cross {instance}'s pins, outside the budgets")
    for instance in set(engines) - searched:
        failures.append(f"associator: no path search across {instance}'s pins")

    pins, held_pins = {}, {}
    notes = {"held": {}, "untimed": {}}
    for instance, name, direction, held, untimed, clock, arrival, required in found["pin"]:
        seen = pins.setdefault(instance, {})
        if held is not None:
            seen.setdefault(name, None)
            held_pins.setdefault(instance, set()).add(name)
            if name not in engine["supplies"]:
                notes["held"].setdefault(f"{name} at {held}", []).append(instance)
            continue
        if untimed:
            seen.setdefault(name, None)
            notes["untimed"].setdefault(name, []).append(instance)
            if name not in unread and judged(group_of(name, direction), mode):
                failures.append(f"associator: {instance}/{name} has no timed path")
            continue
        if clock != "core_clk":
            failures.append(f"associator: {instance}/{name} is timed on {clock}, outside the budgets")
            continue
        seen[name] = float(arrival if direction == "input" else required)

    expected = set(budgets) | engine["supplies"]
    rows, table = [], []
    for instance in engines:
        if instance not in clocks:
            continue
        late, early = clocks[instance]
        seen = pins.get(instance, {})
        if set(seen) != expected:
            missing = sorted(expected - set(seen))[:5]
            extra = sorted(set(seen) - expected)[:5]
            failures.append(f"associator: {instance}'s pins differ from the engine's ports "
                            f"(missing {missing}, extra {extra})")
        for group, direction, _ in GROUPS:
            if not judged(group, mode):
                continue
            members = [name for name, entry in budgets.items()
                       if entry["group"] == group and entry["direction"] == direction]
            timed = []
            for name in members:
                time_ns = seen.get(name)
                if time_ns is None:
                    continue
                entry = budgets[name]
                if direction == "input":
                    relative = time_ns - early
                    margin = entry["budget"] - relative
                else:
                    relative = time_ns - late
                    margin = relative - entry["budget"]
                timed.append((margin, name, relative, entry["budget"]))
                table.append((instance, group, direction, name, relative, entry["budget"], margin))
            if timed:
                margin, name, relative, budget = min(timed)
                rows.append((instance, group, direction, name, relative, budget, margin, len(timed), len(members)))
                if margin < 0:
                    failures.append(f"{instance} {group} {direction}: {name} misses its budget by {-margin:.3f} ns")
            elif members and set(members) <= held_pins.get(instance, set()):
                rows.append((instance, group, direction, None, None, None, None, 0, len(members)))
            else:
                failures.append(f"{instance} {group} {direction}: no timed path at any of {len(members)} pins")
    return rows, table, notes, clocks


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summary(args, inputs, sessions, engine, tree, reference, rows, notes, clocks, overrides, failures):
    lines = [f"Port budgets of pair_engine at each copy in associator, {args.mode} mode, {CORNER}", ""]
    lines.append("Inputs")
    for level in ("associator", "pair_engine"):
        for kind in ("odb", "spef", "sdc"):
            lines.append(f"  {level:12} {kind:5} {inputs[level][kind]}")
    lines.append(f"  associator   view  {inputs['associator']['libs'][-1]}")
    lines.append("")

    if engine:
        period = engine["period"]
        shares = sorted({(entry["group"] == SCAN_GROUP, entry["share"]) for entry in engine["budgets"].values()})
        given = ", ".join(f"{share:g}% at {'scan' if scan else 'data'} ports" for scan, share in shares)
        lines.append(f"Budgets: the top gets {given} of the {period:g} ns period"
                     + (" (set on the command line)" if overrides else "") + ".")
    if reference:
        name, late, early = reference
        lines.append(f"The engine's SDC counts them from {name}, {float(late):.3f} ns after core_clk (late).")
    if tree:
        lines.append(f"The view's tree spans {tree[0]:.3f} to {tree[1]:.3f} ns (min and max clock tree path).")
    if engine and engine["offset_in"] is not None and engine["offset_out"] is not None:
        lines.append(f"Budget at an engine pin from its core_clk edge: input {engine['offset_in']:.3f} ns + share "
                     f"x period, output {period:g} + {engine['offset_out']:.3f} ns - share x period.")
    if clocks:
        lines.append("core_clk at each copy's pin (ns, early / late): "
                     + ", ".join(f"{name} {early:.3f} / {late:.3f}" for name, (late, early) in sorted(clocks.items())))
    lines.append("")

    lines.append("Arrival (inputs) and required time (outputs) at the engine pin, from the edge at its core_clk")
    lines.append("pin, against the budget. Margin is the budget left to the top at the worst pin of each group.")
    lines.append("")
    header = f"{'instance':10} {'group':11} {'dir':4} {'worst pin':18} {'arr/req':>8} {'budget':>8} {'margin':>8} {'pins':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for instance, group, direction, name, relative, budget, margin, timed, members in rows:
        short = "in" if direction == "input" else "out"
        if name is None:
            lines.append(f"{instance:10} {group:11} {short:4} {'-':18} {'held by case analysis, not timed':>33} "
                         f"{'0/' + str(members):>7}")
            continue
        lines.append(f"{instance:10} {group:11} {short:4} {name:18} {relative:8.3f} {budget:8.3f} {margin:8.3f} "
                     f"{f'{timed}/{members}':>7}")
    lines.append("")

    others = sorted({f"{group} {'in' if direction == 'input' else 'out'}" for group, direction, _ in GROUPS
                     if not judged(group, args.mode)})
    if others:
        lines.append(f"Judged in the other mode: {', '.join(others)}")
    for key, label in (("held", "Held by case analysis, not timed"), ("untimed", "No timed path (unread in the engine)")):
        for name, instances in sorted(notes[key].items()):
            lines.append(f"{label}: {name} at {', '.join(sorted(instances))}")
    lines.append("Minimum delays (zero on both sides) are not checked.")
    lines.append("Sessions: " + ", ".join(f"{session['level']} {session['seconds']:.0f} s" for session in sessions))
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
    for name in ("summary.txt", "pins.tsv"):
        (out / name).unlink(missing_ok=True)

    problems = []
    view = absolute(args.engine_lib) if args.engine_lib else view_from_config(absolute(args.top_config), problems)
    shares, unread = port_shares(absolute(args.engine_config), problems)
    overrides = {key: value for key, value in (("data", args.data_pct), ("scan", args.scan_pct)) if value is not None}
    for key, value in overrides.items():
        if not 0 < value < 100:
            problems.append(f"--{key}-pct {value}: expected a share between 0 and 100")
    cell_lib = Path(args.lib_dir) / f"sky130_fd_sc_hd__{CORNER}.lib"
    inputs = {
        "associator": {"libs": [cell_lib, Path(args.sram_lib), view], "odb": absolute(args.top_odb),
                       "spef": absolute(args.top_spef), "sdc": absolute(args.top_sdc)},
        "pair_engine": {"libs": [cell_lib], "odb": absolute(args.engine_odb),
                        "spef": absolute(args.engine_spef), "sdc": absolute(args.engine_sdc)},
    }
    for level, files in inputs.items():
        for path in [*files["libs"], files["odb"], files["spef"], files["sdc"]]:
            if path is None or not path.is_file():
                problems.append(f"missing input file {path}")
    if not SCRIPT.is_file():
        problems.append(f"missing session script {SCRIPT}")

    failures = list(problems)
    sessions, engine, tree, reference = [], None, None, None
    rows, notes, clocks = [], {"held": {}, "untimed": {}}, {}
    if not problems:
        tree = view_tree(view, failures)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            sessions = list(pool.map(lambda level: run_session(args, level, inputs), ("associator", "pair_engine")))
        for session in sessions:
            failures += read_session(session, args.mode)
        top, alone = (session["found"] for session in sessions)
        if alone["reference"]:
            reference = alone["reference"][0]
            if len(alone["reference"]) != 1:
                failures.append(f"pair_engine: {len(alone['reference'])} reference registers for core_clk")
            if tree and not tree[0] <= float(reference[1]) <= tree[1]:
                failures.append(f"pair_engine: reference latency {reference[1]} ns lies outside the view's tree")
        engine = engine_budgets(alone, shares, overrides, failures)
        if engine and top["design"]:
            rows, table, notes, clocks = top_margins(top, engine, unread, args.mode, failures)
            with open(out / "pins.tsv", "w") as pins:
                pins.write("instance\tgroup\tdirection\tpin\tarrival_or_required_ns\tbudget_ns\tmargin_ns\n")
                for instance, group, direction, name, relative, budget, margin in table:
                    pins.write(f"{instance}\t{group}\t{direction}\t{name}\t{relative:.4f}\t{budget:.4f}\t{margin:.4f}\n")

    text = summary(args, inputs, sessions, engine, tree, reference, rows, notes, clocks, overrides, failures)
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
