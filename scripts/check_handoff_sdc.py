#!/usr/bin/env python3
"""The handed-over constraints time the routed block as the project's own do, per mode and corner.

Each session loads one corner, or the slow and fast corners together (joint), and reads the handed-over
file written for its corners. Its worst slack over all paths, over the paths from the inputs and over those
to the outputs is judged against the project's own constraints in a session of the same corners, which pick
the same reference register for the port budgets.
"""
import argparse

from check_report import Unreadable, read_records, run, verdict

CHECKS = ("setup", "hold")
SCOPES = ("all", "inputs", "outputs")
FORMS = {
    "constraints": [str],
    "corners": [None],
    "slack": [str, str, str, str, float, str],
}


def figures(path):
    records = read_records(path, FORMS, required=("constraints", "corners", "slack"))
    if len(records["corners"]) != 1:
        raise Unreadable(f"{path}: {len(records['corners'])} corners records")
    session = "alone" if len(records["corners"][0][0].split()) == 1 else "joint"
    found = {}
    for mode, corner, check, scope, slack, endpoint in records["slack"]:
        key = (session, mode, corner, check, scope)
        if key in found:
            raise Unreadable(f"{path}: {' '.join(key)} reported twice")
        found[key] = slack
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corners timed alone")
    parser.add_argument("--joint-corners", nargs="+", required=True, help="corners of the joint session")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("OWN", "HANDED"))
    arguments = parser.parse_args()

    own = {}
    handed = {}
    for own_path, handed_path in arguments.pair:
        own.update(figures(own_path))
        handed.update(figures(handed_path))

    failures = []
    print(f"{'level':<13} {'session':<7} {'mode':<6} {'corner':<6} {'check':<6} {'paths':<8} "
          f"{'own':>10} {'handed':>10} {'diff':>7}")
    sessions = (("alone", arguments.corners), ("joint", arguments.joint_corners))
    expected = [(session, mode, corner, check, scope)
                for session, corners in sessions for mode in arguments.modes for corner in corners
                for check in CHECKS for scope in SCOPES]
    for key in expected:
        name = " ".join(key)
        if key not in own or key not in handed:
            failures.append(f"{name}: not reported with the {'own' if key not in own else 'handed-over'} constraints")
            continue
        session, mode, corner, check, scope = key
        difference = handed[key] - own[key]
        print(f"{arguments.level:<13} {session:<7} {mode:<6} {corner:<6} {check:<6} {scope:<8} "
              f"{own[key]:>10.3f} {handed[key]:>10.3f} {difference:>+7.3f}")
        if abs(difference) > arguments.tolerance:
            failures.append(f"{name}: handed-over {handed[key]:.3f} ps against own {own[key]:.3f} ps, "
                            f"more than {arguments.tolerance} ps apart")
    extra = (set(own) | set(handed)) - set(expected)
    if extra:
        failures.append(f"figures that were not asked for: {', '.join(' '.join(key) for key in sorted(extra))}")
    print(f"tolerance {arguments.tolerance} ps")
    return verdict("STANDALONE SDC", failures)


if __name__ == "__main__":
    run("STANDALONE SDC", main)
