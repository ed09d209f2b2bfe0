#!/usr/bin/env python3
"""Compare the resend-hole constants of a model's timing.py with a bench's copies."""

import argparse
import re
import runpy
import sys

NAMES = ("HOLE_STOP_CYCLES", "HOLE_RESUME_CYCLES", "CODES_READ_CYCLES")


def bench_values(text, names):
    values = {}
    for name in names:
        found = re.findall(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if len(found) != 1:
            raise ValueError("%s is defined %d times in the bench" % (name, len(found)))
        values[name] = int(found[0])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the model's timing.py")
    parser.add_argument("bench", help="the bench")
    parser.add_argument("--names", nargs="+", choices=NAMES, default=list(NAMES),
                        help="the constants that the bench must copy (all by default)")
    arguments = parser.parse_args()
    model = runpy.run_path(arguments.timing)
    try:
        bench = bench_values(open(arguments.bench).read(), arguments.names)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1
    status = 0
    for name in arguments.names:
        if name not in model:
            print("FAIL %s is missing from %s" % (name, arguments.timing))
            status = 1
        elif model[name] != bench[name]:
            print("FAIL %s is %d in the model and %d in the bench" % (name, model[name], bench[name]))
            status = 1
        else:
            print("%s %d in both" % (name, bench[name]))
    return status


if __name__ == "__main__":
    sys.exit(main())
