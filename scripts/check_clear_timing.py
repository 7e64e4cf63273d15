#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clear_timing.py
# Verdict on the clear path reports of every corner
# ----------------------------------------------------------------------

import argparse
import re
import sys

CHECKS = ("setup", "hold")
PATH_DELAYS = {"setup": "max_delay", "hold": "min_delay"}
FAULTS_SHOWN = 40

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
BEGIN = re.compile(r"^begin %s pins (\d+) clear_pins (\d+) unannotated_drivers (\d+) layout %s$" % (NAME, NAME))
TIMED = re.compile(r"^%s (setup|hold) %s slack %s arrival %s required %s by %s from %s through %s$"
                   % (NAME, NAME, NUMBER, NUMBER, NUMBER, NAME, NAME, NAME))
UNREACHED = re.compile(r"^%s (setup|hold) %s not reached$" % (NAME, NAME))
UNCONSTRAINED = re.compile(r"^%s (setup|hold) %s unconstrained from %s through %s$" % (NAME, NAME, NAME, NAME))
END = re.compile(r"^end %s setup timed (\d+) unconstrained (\d+) not_reached (\d+) "
                 r"hold timed (\d+) unconstrained (\d+) not_reached (\d+) unannotated_paths (\d+)$" % NAME)


class Report:
    def __init__(self, path):
        self.path = path
        self.corner = None
        self.pins = None
        self.timed = {check: {} for check in CHECKS}
        self.unreached = {check: set() for check in CHECKS}
        self.unconstrained = {check: set() for check in CHECKS}
        self.faults = []
        self.findings = []

    def fault(self, text):
        self.faults.append("%s: %s" % (self.path, text))

    def read(self):
        try:
            with open(self.path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            self.fault("can't be read (%s)" % error.strerror)
            return
        if not lines:
            self.fault("is empty")
            return

        begin = BEGIN.match(lines[0])
        if not begin:
            self.fault("line 1 is no begin line")
            return
        self.corner = begin.group(1)
        self.pins = int(begin.group(2))
        if int(begin.group(3)) == 0:
            self.fault("no clear or preset pin was found")

        end = None
        for number, line in enumerate(lines[1:], start=2):
            if end is not None:
                self.fault("line %d follows the end line" % number)
                break
            match = END.match(line)
            if match:
                end = match
                continue
            self.read_pin(number, line)
        if end is None:
            self.fault("is cut short, it has no end line")
            return
        self.check_end(end)

    def read_pin(self, number, line):
        for pattern in (TIMED, UNREACHED, UNCONSTRAINED):
            match = pattern.match(line)
            if match:
                break
        else:
            self.fault("line %d can't be parsed: %s" % (number, line))
            return
        corner, check, pin = match.group(1, 2, 3)
        if corner != self.corner:
            self.fault("line %d is of corner %s, not %s" % (number, corner, self.corner))
            return
        if pin in self.timed[check] or pin in self.unreached[check] or pin in self.unconstrained[check]:
            self.fault("line %d repeats %s %s" % (number, check, pin))
            return
        if pattern is UNREACHED:
            self.unreached[check].add(pin)
        elif pattern is UNCONSTRAINED:
            self.unconstrained[check].add(pin)
            self.findings.append("%s %s %s is reached from %s through %s without a check"
                                 % (corner, check, pin, match.group(4), match.group(5)))
        else:
            slack, kind, start, through = float(match.group(4)), match.group(7), match.group(8), match.group(9)
            self.timed[check][pin] = (slack, start, through)
            if kind == PATH_DELAYS[check]:
                self.findings.append("%s %s %s is timed by a path delay from %s through %s, not by the macro's %s"
                                     % (corner, check, pin, start, through, check))
            elif kind != check:
                self.fault("line %d has the check %s on the %s side" % (number, kind, check))

    def check_end(self, end):
        if end.group(1) != self.corner:
            self.fault("the end line is of corner %s, not %s" % (end.group(1), self.corner))
        counts = dict(zip(CHECKS, ((end.group(2), end.group(3), end.group(4)), (end.group(5), end.group(6), end.group(7)))))
        for check in CHECKS:
            found = (len(self.timed[check]), len(self.unconstrained[check]), len(self.unreached[check]))
            if tuple(int(count) for count in counts[check]) != found:
                self.fault("the end line counts %s %s, the lines %s" % (check, "/".join(counts[check]),
                                                                       "/".join(str(count) for count in found)))
            if sum(found) != self.pins:
                self.fault("%d %s lines for %d pins" % (sum(found), check, self.pins))
            if not self.timed[check]:
                self.fault("no pin is timed for %s" % check)
        pins = [set(self.timed[check]) | self.unreached[check] | self.unconstrained[check] for check in CHECKS]
        if pins[0] != pins[1]:
            self.fault("setup and hold lines name different pins")
        if int(end.group(8)) > 0:
            self.fault("%s paths pass a driver without parasitics" % end.group(8))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", dest="corners", action="append", required=True, help="corner that must be reported")
    parser.add_argument("--failed", action="append", default=[], help="corner whose session exited with an error")
    parser.add_argument("reports", nargs="*")
    arguments = parser.parse_args()

    # Faults of the sessions and reports come first, then the paths
    faults = ["the session of corner %s exited with an error" % corner for corner in arguments.failed]
    findings = []
    reports = {}
    for path in arguments.reports:
        report = Report(path)
        report.read()
        faults += report.faults
        findings += report.findings
        if report.corner is None:
            continue
        if report.corner in reports:
            faults.append("%s and %s are both of corner %s" % (reports[report.corner].path, path, report.corner))
        elif report.corner not in arguments.corners:
            faults.append("%s is of corner %s, which is not asked for" % (path, report.corner))
        else:
            reports[report.corner] = report
    for corner in arguments.corners:
        if corner not in reports:
            faults.append("no report of corner %s" % corner)

    # Worst of each corner and check
    print("%-6s %-5s %9s  %-56s %6s %12s" % ("corner", "check", "worst", "pin", "timed", "not reached"))
    negative = []
    worst = {}
    timed_pins = 0
    unreached_pins = 0
    for corner in arguments.corners:
        report = reports.get(corner)
        if report is None:
            continue
        for check in CHECKS:
            timed = report.timed[check]
            timed_pins += len(timed)
            unreached_pins += len(report.unreached[check])
            if not timed:
                print("%-6s %-5s %9s  %-56s %6d %12d" % (corner, check, "-", "-", 0, len(report.unreached[check])))
                continue
            pin = min(timed, key=lambda name: (timed[name][0], name))
            slack = timed[pin][0]
            worst[check] = min(worst.get(check, (slack, corner, pin)), (slack, corner, pin))
            print("%-6s %-5s %9.4f  %-56s %6d %12d" % (corner, check, slack, pin, len(timed),
                                                       len(report.unreached[check])))
            negative += [(timed[name][0], corner, check, name) for name in timed if timed[name][0] < 0]

    if timed_pins == 0 and reports:
        faults.append("no pin is timed")
    slacks = ["%s %s %s slack %.4f ns" % (corner, check, pin, slack) for slack, corner, check, pin in sorted(negative)]
    for group in (faults, slacks, findings):
        for fault in group[:FAULTS_SHOWN]:
            print("fault: %s" % fault)
        if len(group) > FAULTS_SHOWN:
            print("fault: and %d more of the same kind" % (len(group) - FAULTS_SHOWN))

    summary = ", ".join("%s worst %.4f ns at %s (%s)" % (check, worst[check][0], worst[check][2], worst[check][1])
                        for check in CHECKS if check in worst)
    count = len(faults) + len(slacks) + len(findings)
    if count:
        if faults or not negative:
            head = (faults + findings)[0]
        else:
            slack, corner, check, pin = min(negative)
            head = "%d negative slacks, worst %s %s %.4f ns at %s" % (len(negative), corner, check, slack, pin)
        print("FAIL clear timing: %s; %d fault%s in all" % (head, count, "" if count == 1 else "s"))
        return 1
    print("PASS clear timing: %s; %d pin checks timed, %d not reached, corners %s"
          % (summary, timed_pins, unreached_pins, " ".join(arguments.corners)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
