#!/usr/bin/env python3
import argparse
import math

from check_report import Unreadable, read_records, run, verdict

FORMS = {
    "mode": [str],
    "clocks": [str],
    "slack": [str, str, float, float, int],
    "path": [str, str, float, str, None],
    "reset": [str, str, None],
}
# the reset pin's paths that each mode must time: capture times it through the bypass both ways, shift
# holds it, and function bounds it for setup alone
RESET_TIMED = {"capture": {"setup", "hold"}, "shift": set(), "func": {"setup"}}
CHECKS = (("setup", "slow"), ("hold", "fast"))


def reset_slack(path, rest):
    # "none" where no rst_n path is timed, else the worst slack and its endpoint
    if rest == "none":
        return None
    try:
        slack = float(rest.split()[0])
    except ValueError:
        slack = math.nan
    if not math.isfinite(slack) or len(rest.split()) != 2:
        raise Unreadable(f"{path}: reset record {rest!r}")
    return slack


def main():
    parser = argparse.ArgumentParser(description="Setup and hold over both levels, from one report a mode.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes that must be reported")
    options = parser.parse_args()

    results = {}
    resets = {}
    print(f"{'mode':6} {'check':6} {'corner':6} {'clocks':11} {'worst ps':>9} {'total ps':>10} {'failing':>8}")
    for path in options.reports:
        records = read_records(path, FORMS, required=("mode", "clocks", "slack"))
        mode = records["mode"][0][0]
        clocks = records["clocks"][0][0]
        slacks = {(check, corner): (worst, total, failing) for check, corner, worst, total, failing in records["slack"]}
        for check, corner in CHECKS:
            if (check, corner) not in slacks:
                raise Unreadable(f"{path}: no {check} slack at the {corner} corner")
            worst, total, failing = slacks[check, corner]
            results[mode, check] = (worst, failing, clocks)
            print(f"{mode:6} {check:6} {corner:6} {clocks:11} {worst:9.1f} {total:10.1f} {failing:8d}")
        for check, corner, slack, start, end in records["path"]:
            if slack < 0:
                print(f"  {mode} {check} {slack:.1f}: {start} to {end}")
        resets[mode] = {check: reset_slack(path, rest) for check, corner, rest in records["reset"]}

    failures = []
    for mode in options.modes:
        for check, corner in CHECKS:
            if (mode, check) not in results:
                failures.append(f"{mode} {check}: not reported")
                continue
            worst, failing, clocks = results[mode, check]
            passed = worst >= 0
            print(f"{'PASS' if passed else 'FAIL'} {mode} {check}: worst slack {worst:.1f} ps")
            if not passed:
                failures.append(f"{mode} {check} misses by {-worst:.1f} ps at {failing} endpoints")
    for mode in options.modes:
        if mode not in resets:
            continue
        if mode not in RESET_TIMED:
            failures.append(f"{mode}: no rule for the rst_n paths of this mode")
            continue
        for check in ("setup", "hold"):
            if check not in resets[mode]:
                failures.append(f"{mode} {check}: no record of the rst_n paths")
                continue
            slack = resets[mode][check]
            print(f"{mode} rst_n {check}: {'not timed' if slack is None else f'worst slack {slack:.1f} ps'}")
            if (slack is not None) != (check in RESET_TIMED[mode]):
                failures.append(f"{mode} {check}: rst_n paths are {'not ' if slack is None else ''}timed, against "
                                f"the mode's constraints")
            elif slack is not None and slack < 0:
                failures.append(f"{mode} {check}: the worst rst_n path misses by {-slack:.1f} ps")
    if any(clocks == "ideal" for worst, failing, clocks in results.values()):
        print("note: ideal clocks, because the top has no clock tree yet")
    return verdict("FLAT TIMING", failures)


if __name__ == "__main__":
    run("FLAT TIMING", main)
