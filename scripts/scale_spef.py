#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scale_spef.py
# Capacitances of a SPEF file times one factor
# ----------------------------------------------------------------------
"""Usage: scale_spef.py IN OUT FACTOR"""

import sys


def main(source, target, factor):
    factor = float(factor)
    section = None
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                section = fields[0]
                if section == "*D_NET" and len(fields) == 3:
                    fields[2] = "%.6g" % (float(fields[2]) * factor)
                    line = " ".join(fields) + "\n"
                    nets += 1
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = "%.6g" % (float(fields[-1]) * factor)
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no *D_NET in {source}")
    print(f"scale_spef: {nets} nets of {source} times {factor}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
