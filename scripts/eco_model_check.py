#!/usr/bin/env python3
"""Check that a partition model takes marks one beat apart and refuses two marked beats in a row."""

import sys

sys.path.insert(0, sys.argv[1] if len(sys.argv) > 1 else ".")

from model.inflate_model import Beat, InflatePartition, UnsupportedCase  # noqa: E402

InflatePartition().run([Beat(bytes(8), user=3), Beat(bytes(8)), Beat(bytes(8), user=2)])
try:
    InflatePartition().run([Beat(bytes(8), user=3), Beat(bytes(8), user=2)])
except UnsupportedCase as error:
    print("refused: %s" % error)
else:
    print("FAIL two marked beats in a row were taken")
    sys.exit(1)
