import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_liberty import numbers, parse  # noqa: E402

MODES = ("func", "shift", "capture")
GRADES = ("standard", "fast")


def sdc_name(design, grade, mode):
    return f"{design}_fast_{mode}.sdc" if grade == "fast" else f"{design}_{mode}.sdc"


def sdc_clocks(path):
    """Each clock of a written SDC as name: (period in ns, port)."""
    clocks = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("create_clock"):
            continue
        found = re.match(r"create_clock -name (\S+) -period ([0-9.]+) .*\[get_ports \{?([^}\]\s]+)\}?\]", line)
        if not found:
            raise ValueError(f"{path}:{number}: unparsed clock: {line.strip()}")
        clocks[found.group(1)] = (float(found.group(2)), found.group(3))
    if not clocks:
        raise ValueError(f"{path}: no create_clock")
    return clocks


def minimum_periods(path):
    """The model's minimum period on each clock pin, the larger of rise and fall, in ns."""
    library = parse(open(path).read())[3][0]
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    periods = {}
    for pin in (child for child in cells[0][3] if child[0] == "pin"):
        for timing in (child for child in pin[3] if child[0] == "timing"):
            if timing[2].get("timing_type") != "minimum_period":
                continue
            values = [value for table in timing[3] for row in numbers(table[2]["values"]) for value in row]
            if not values:
                raise ValueError(f"{path}: {pin[1][0]} has a minimum_period without values")
            periods[pin[1][0]] = max(values)
    return periods


def content(path):
    """The model's numbered lines without the tool's own header line."""
    return [(number, line) for number, line in enumerate(open(path), 1) if "generated-by:" not in line]


# The timer computes some figures from edge times that move with the period, so a pulse width has come
# out 0.01 ps apart between the grades, in the last digit written. Numbers may differ by 0.1 ps, far less
# than a grade-dependent setting would move them (23 ps for a sym_clk uncertainty scaled with the period).
ROUNDING_NS = 0.0001
NUMBER = r"-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?"


def same_line(line, other):
    if line == other:
        return True
    if re.sub(NUMBER, "#", line) != re.sub(NUMBER, "#", other):
        return False
    pairs = zip(re.findall(NUMBER, line), re.findall(NUMBER, other))
    return all(abs(float(one) - float(two)) <= ROUNDING_NS for one, two in pairs)


def compare(path, other):
    """None for equal models, else the first difference."""
    left, right = content(path), content(other)
    for (number, line), (_, line_other) in zip(left, right):
        if not same_line(line, line_other):
            return f"line {number}: {line.strip()} against {line_other.strip()}"
    if len(left) != len(right):
        return f"{len(left)} lines against {len(right)}"
    return None


# MODELS OF BOTH GRADES
# A model of each grade, written from that grade's constraints, is compared with the flow's view of the
# same mode and corner. Equal models let one set of views serve both grades.
def check_models(arguments):
    faults = 0
    for corner in arguments.corners.split():
        for mode in MODES:
            name = f"{arguments.design}_{mode}_{corner}.lib"
            view = os.path.join(arguments.views, name)
            for grade in GRADES:
                model = os.path.join(arguments.written, grade, name)
                for path in (view, model):
                    if not os.path.exists(path):
                        print(f"FAIL models {grade:<8} {mode:<7} {corner}: no {path}")
                        faults += 1
                if not (os.path.exists(view) and os.path.exists(model)):
                    continue
                difference = compare(model, view)
                if difference is None:
                    print(f"PASS models {grade:<8} {mode:<7} {corner}: equal to the flow's view within "
                          f"{ROUNDING_NS * 1000:.1f} ps")
                else:
                    print(f"FAIL models {grade:<8} {mode:<7} {corner}: differs from the flow's view, {difference}")
                    faults += 1
    if faults:
        print(f"CHECK FAIL: {faults} models differ or are missing; the views depend on the grade")
        return 1
    print("CHECK PASS: every model is the same at both grades")
    return 0


# MINIMUM PERIODS
# Each model's minimum period on a clock pin must not exceed that clock's period in the grade's SDC.
def check_periods(arguments):
    faults = 0
    compared = 0
    for grade in GRADES:
        for mode in MODES:
            sdc = os.path.join(arguments.folder, sdc_name(arguments.design, grade, mode))
            clocks = sdc_clocks(sdc)
            ports = {port: (clock, period) for clock, (period, port) in clocks.items()}
            for corner in arguments.corners.split():
                model = os.path.join(arguments.folder, f"{arguments.design}_{mode}_{corner}.lib")
                periods = minimum_periods(model)
                if not periods:
                    print(f"FAIL periods {grade:<8} {mode:<7} {corner}: no minimum period in {model}")
                    faults += 1
                for port, minimum in sorted(periods.items()):
                    if port not in ports:
                        print(f"FAIL periods {grade:<8} {mode:<7} {corner}: {port} has no clock in {sdc}")
                        faults += 1
                        continue
                    clock, period = ports[port]
                    good = minimum <= period
                    compared += 1
                    faults += not good
                    print(f"{'PASS' if good else 'FAIL'} periods {grade:<8} {mode:<7} {corner:<4} {clock:<9} "
                          f"minimum {minimum:7.3f} ns, period {period:7.3f} ns")
    if faults or not compared:
        print(f"CHECK FAIL: {faults} of {compared} minimum periods over their grade's period")
        return 1
    print(f"CHECK PASS: {compared} minimum periods within their grade's period")
    return 0


# CONSTRAINTS OF BOTH GRADES
# The grades' written SDCs of one mode must be the same command for command, except for the clocks'
# periods and the set_max_delay bounds, and some period must differ. A grade that also moved a port budget
# or an uncertainty fails, and so does a fast SDC that never set the grade.
def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.startswith("#")]


def check_constraints(arguments):
    faults = 0
    for mode in MODES:
        paths = [os.path.join(arguments.folder, sdc_name(arguments.design, grade, mode)) for grade in GRADES]
        standard, fast = (sdc_commands(path) for path in paths)
        periods = bounds = 0
        differences = []
        if len(standard) != len(fast):
            differences.append(f"{len(standard)} commands against {len(fast)}")
        for one, other in zip(standard, fast):
            if one == other:
                continue
            if one.startswith("create_clock") and \
                    re.sub(r"-period \S+", "", one) == re.sub(r"-period \S+", "", other):
                periods += 1
            elif one.startswith("set_max_delay") and one.rsplit(" ", 1)[0] == other.rsplit(" ", 1)[0]:
                bounds += 1
            else:
                differences.append(f"'{one}' against '{other}'")
        if differences:
            faults += 1
            print(f"FAIL constraints {mode:<7}: {len(differences)} differences besides periods and bounds, "
                  f"first {differences[0]}")
        elif not periods:
            faults += 1
            print(f"FAIL constraints {mode:<7}: the grades have the same clock periods")
        else:
            print(f"PASS constraints {mode:<7}: {len(standard)} commands, the grades differ only in "
                  f"{periods} clock periods and {bounds} max_delay bounds")
    if faults:
        print(f"CHECK FAIL: {faults} of {len(MODES)} modes differ between the grades in more than periods and bounds")
        return 1
    print("CHECK PASS: the grades differ only in periods and bounds")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", default="slow fast")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--views", required=True, help="the flow's views")
    models.add_argument("--written", required=True, help="a folder per grade of models")
    for name in ("periods", "constraints"):
        command = commands.add_parser(name)
        command.add_argument("--folder", required=True, help="the hand-off folder")
    arguments = parser.parse_args()
    checks = {"models": check_models, "periods": check_periods, "constraints": check_constraints}
    return checks[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
