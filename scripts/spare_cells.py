import re

PREFIX = "spare_"
CLOCK_PIN = "CLK"
PORT = "PIN"

# asap7 cell families
CLOCK_GATE = re.compile(r"ICG")
FLOP = re.compile(r"(ASYNC_)?DFF|SDF")
TIE = re.compile(r"TIE(LO|HI)")
BUFFER = re.compile(r"BUF")

# records of the spare cells in the reports of flow/checks
FORMS = {
    "spares": [int, int],
    "spare_fault": [str, None],
}


def is_spare(name):
    return name.startswith(PREFIX)


def faults(masters, pins, nets):
    """What keeps each spare cell from being taken as one, by the rule of flow/checks/spare_cells.tcl, and
    an empty list for a cell that keeps it. The ends of a net are (owner, pin, direction), with owner PORT
    for a port of the level and direction OUTPUT for whatever drives the net, an input port too."""
    found = {}
    for name in sorted(cell for cell in masters if is_spare(cell)):
        master = masters[name]
        feed = BUFFER.match(master) and is_clock_feed(name, masters, pins, nets)
        problems = []
        for pin, direction, net in pins[name]:
            ends = [end for end in nets.get(net, []) if end[:2] != (name, pin)] if net is not None else []
            if direction == "OUTPUT":
                problems += [f"{pin} drives port {other}" if owner == PORT else f"{pin} reaches {owner}"
                             for owner, other, _ in ends if owner == PORT or not is_spare(owner)]
                continue
            drivers = [masters.get(owner, "") for owner, _, side in ends if side == "OUTPUT" and owner != PORT]
            spare_gates = [owner for owner, _, side in ends
                           if side == "OUTPUT" and is_spare(owner) and CLOCK_GATE.match(masters.get(owner, ""))]
            driven = any(side == "OUTPUT" for _, _, side in ends)
            if net is None:
                problems.append(f"{pin} open")
            elif feed or (CLOCK_GATE.match(master) and pin == CLOCK_PIN):
                if not driven:
                    problems.append(f"{pin} on {net}, which nothing drives")
            elif FLOP.match(master) and pin == CLOCK_PIN:
                if not spare_gates:
                    problems.append(f"{pin} on {net}, not from a spare clock gate")
            elif not any(TIE.match(driver) for driver in drivers):
                problems.append(f"{pin} untied, on {net}")
        found[name] = problems
    return found


def is_clock_feed(name, masters, pins, nets):
    """A buffer whose output reaches spare clock gates' clock pins alone feeds its cluster's clock."""
    gates = 0
    for pin, direction, net in pins[name]:
        if direction != "OUTPUT":
            continue
        if net is None:
            return False
        for owner, other, _ in nets.get(net, []):
            if (owner, other) == (name, pin):
                continue
            if owner == PORT or not is_spare(owner) or not CLOCK_GATE.match(masters.get(owner, "")) \
                    or other != CLOCK_PIN:
                return False
            gates += 1
    return gates > 0


def accepted(verdicts):
    return sorted(name for name, problems in verdicts.items() if not problems)


def fault_lines(verdicts):
    return [f"spare cell {name}: {'; '.join(problems)}" for name, problems in sorted(verdicts.items()) if problems]


def report_failures(level, records):
    """A failure for each spare cell that a report of flow/checks found breaking the rule."""
    broken = {}
    for name, text in records["spare_fault"]:
        broken.setdefault(name, []).append(text)
    failures = []
    for name, problems in broken.items():
        print(f"FAIL {level} spare cell {name}: {'; '.join(problems)}")
        failures.append(f"{level} spare cell {name}: {'; '.join(problems)}")
    return failures
