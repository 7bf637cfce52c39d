#!/usr/bin/env python3
# =============================================================================
# clock_slew.py
# Slew at every clock tree pin against its limit
# =============================================================================
#
# The design is loaded as in flat_timing.py, either flat or one level alone.
# A corner's limit is the tighter of the one given here and any that the SDC
# sets on clock pins with set_max_transition.

import argparse
import json
import sys

from flat_timing import (SCRIPTS, InputError, add_design_arguments, load_findings,
                         prepare_sessions, read_results, run_sessions, split_pair)

# Sign-off's clock slew figure for ASAP7, at the typical corner
DEFAULT_LIMITS = ["typical=60"]


def read_limits(texts):
    limits = {}
    for text in texts:
        corner, value = split_pair(text, "--limit")
        try:
            limits[corner] = float(value)
        except ValueError:
            raise InputError(f"--limit {text}: {value} is no number of ps")
    return limits


def judge(session, fields, limits, listed):
    failures = []
    pins = [(float(slew), kind, name, cell) for kind, slew, name, cell in fields.get("pin", [])]
    pins.sort(reverse=True)
    sdc_limits = [float(item[0]) for item in fields.get("sdc_limit", [])]
    candidates = sdc_limits + ([limits[session["corner"]]] if session["corner"] in limits else [])
    limit = min(candidates) if candidates else None

    where = f"{session['mode']}/{session['corner']}"
    sinks = [pin for pin in pins if pin[1] == "sink"]
    tree = [pin for pin in pins if pin[1] != "sink"]
    if not sinks:
        failures.append(f"{where}: no clock pin of a register, gate or macro was reached")
    over = [pin for pin in pins if limit is not None and pin[0] > limit]
    for slew, kind, name, cell in over[:listed]:
        failures.append(f"{where}: {name} ({cell}, {kind}) slew {slew:.1f} ps over {limit:.1f} ps")
    if len(over) > listed:
        failures.append(f"{where}: {len(over) - listed} more pins over {limit:.1f} ps")

    row = {
        "mode": session["mode"],
        "corner": session["corner"],
        "limit_ps": limit,
        "sdc_limits_ps": sdc_limits,
        "sinks": len(sinks),
        "tree_pins": len(tree),
        "worst_sink": {"slew_ps": sinks[0][0], "pin": sinks[0][2]} if sinks else None,
        "worst_tree": {"slew_ps": tree[0][0], "pin": tree[0][2]} if tree else None,
        "over_limit": len(over),
    }
    return row, pins, failures


def write_summary(rows, work, verdict):
    header = (f"{'mode':<8} {'corner':<8} {'limit':>7} {'sinks':>7} {'tree':>7} "
              f"{'worst_sink':>11} {'worst_tree':>11} {'over':>6}  worst pin")
    lines = [header]
    for row in rows:
        limit = "-" if row["limit_ps"] is None else f"{row['limit_ps']:.1f}"
        sink = row["worst_sink"]
        tree = row["worst_tree"]
        worst = max([item for item in (sink, tree) if item], key=lambda item: item["slew_ps"],
                    default=None)
        lines.append(
            f"{row['mode']:<8} {row['corner']:<8} {limit:>7} {row['sinks']:>7} {row['tree_pins']:>7} "
            f"{sink['slew_ps'] if sink else 0:>11.1f} {tree['slew_ps'] if tree else 0:>11.1f} "
            f"{row['over_limit']:>6}  {worst['pin'] if worst else '-'}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    (work / "summary.json").write_text(json.dumps({"verdict": verdict, "sessions": rows}, indent=2) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    add_design_arguments(parser, "slow,fast,typical")
    parser.add_argument("--limit", action="append", metavar="CORNER=PS",
                        help="slew limit of a corner, in ps (default typical=60)")
    parser.add_argument("--listed", type=int, default=20, help="pins over the limit printed a session")
    args = parser.parse_args()
    tag = "CLOCK_SLEW"

    try:
        limits = read_limits(args.limit or DEFAULT_LIMITS)
    except InputError as error:
        print(f"{tag} FAIL {error}")
        sys.exit(1)
    sessions = prepare_sessions(args, tag)
    failures = []

    rows = []
    outcomes = run_sessions(sessions, args, SCRIPTS / "clock_slew.tcl")
    for session, (folder, status) in zip(sessions, outcomes):
        where = f"{session['mode']}/{session['corner']}"
        records, messages, problem = read_results(folder, status)
        if problem:
            failures.append(f"{where}: {problem}")
            continue
        try:
            found, fields = load_findings(records, messages, session["blocks"])
            row, pins, slews = judge(session, fields, limits, args.listed)
        except (KeyError, IndexError, ValueError) as error:
            failures.append(f"{where}: unparsed output in {folder / 'results.txt'} ({error!r})")
            continue
        (folder / "slews.txt").write_text(
            "".join(f"{slew:9.2f}  {kind:<5} {name}  {cell}\n" for slew, kind, name, cell in pins))
        failures += [f"{where}: {text}" for text in found] + slews
        rows.append(row)

    if rows and all(row["limit_ps"] is None for row in rows):
        failures.append("no limit applies at any corner run")

    verdict = "FAIL" if failures else "PASS"
    for line in write_summary(rows, args.work, verdict):
        print(line)
    for failure in failures:
        print(f"{tag} FAIL {failure}")
    if failures:
        print(f"{tag} FAIL, {len(failures)} findings")
        sys.exit(1)
    print(f"{tag} PASS, {len(rows)} sessions, summary in {args.work / 'summary.txt'}")


if __name__ == "__main__":
    main()
