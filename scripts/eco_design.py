#!/usr/bin/env python3
"""Print a design JSON with its RTL, bench and model taken from other folders."""

import argparse
import copy
import json
import sys


def moved(path, folders):
    for folder, target in folders.items():
        if path.startswith(folder + "/"):
            return target + path[len(folder):]
    sys.exit(f"eco_design.py: {path} lies outside {' and '.join(folders)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="the base's design JSON")
    parser.add_argument("--rtl", required=True, help="folder that takes the place of rtl")
    parser.add_argument("--tb", required=True, help="folder that takes the place of tb")
    args = parser.parse_args()
    folders = {"rtl": args.rtl.rstrip("/"), "tb": args.tb.rstrip("/")}

    with open(args.base) as handle:
        text = handle.read()
    base = json.loads(text)

    expected = copy.deepcopy(base)
    expected["files"] = [moved(path, folders) for path in base["files"]]
    expected["bench"]["files"] = [moved(path, folders) for path in base["bench"]["files"]]
    if base.get("model"):
        expected["model"] = moved(base["model"], folders)

    # the text is rewritten so that it keeps the base's layout, and then
    # compared key by key, so that no other entry can change with it
    paths = set(base["files"]) | set(base["bench"]["files"]) | ({base["model"]} if base.get("model") else set())
    for path in sorted(paths, key=len, reverse=True):
        text = text.replace(json.dumps(path), json.dumps(moved(path, folders)))

    if json.loads(text) != expected:
        sys.exit(f"eco_design.py: a path of {args.base} also stands outside files, bench files and model")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
