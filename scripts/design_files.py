#!/usr/bin/env python3
"""Print the RTL files that a design JSON lists, in its order."""

import json
import sys

with open(sys.argv[1]) as design:
    print(" ".join(json.load(design)["files"]))
