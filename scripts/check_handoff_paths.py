#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import struct
import sys

# an absolute path: a slash that starts a token and is followed by a folder
# and another slash, or by one of the usual top folders of a machine. A slash
# after a name, a bracket or a star is a hierarchy divider, a unit or a
# comment, not a path.
ABSOLUTE = re.compile(
    r"(?<![\w\])}.\\/*$-])/(?:(?:var|work|opt|tmp|root|home|usr|mnt|srv|scratch|proj|net|nfs|data)\b|[\w.+-]+/)[^\s\"'{}\[\];,()]*"
)

# the build folder by its relative name, as a make rule or a stage would give it
BUILD = re.compile(r"(?<![\w./-])build/[\w.+/-]*")

GDS_SUFFIXES = (".gds", ".gds2", ".gdsii")
GDS_STRING_RECORDS = {0x02: "LIBNAME", 0x06: "STRNAME", 0x12: "SNAME", 0x19: "STRING", 0x1F: "REFLIBS", 0x20: "FONTS", 0x23: "ATTRTABLE", 0x2C: "PROPVALUE"}
GDS_ENDLIB = 0x04
SHOWN = 5


class Unreadable(Exception):
    pass


# every ASCII record of a GDS stream, with where it stands
def gds_strings(data):
    position = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise Unreadable(f"a GDS record header is cut off at byte {position}")
        length, kind, data_type = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2 or position + length > size:
            raise Unreadable(f"the GDS record at byte {position} has a length of {length}")
        if kind == GDS_ENDLIB:
            return
        if data_type == 6:
            value = bytes(data[position + 4:position + length]).rstrip(b"\0").decode("ascii", "replace")
            yield f"{GDS_STRING_RECORDS.get(kind, f'record 0x{kind:02x}')} at byte {position}", value
        position += length
    raise Unreadable("the GDS stream ends without ENDLIB")


def text_lines(data):
    try:
        text = data.decode("utf-8")
    except UnicodeDecodeError as error:
        raise Unreadable(f"not text and not GDS (byte {error.start} is not UTF-8)")
    for number, line in enumerate(text.split("\n"), 1):
        yield f"line {number}", line


def pieces(path):
    name = os.path.basename(path)
    try:
        with open(path, "rb") as file:
            data = file.read()
    except OSError as error:
        raise Unreadable(error.strerror)
    if name.endswith(".gz"):
        try:
            data = gzip.decompress(data)
        except (OSError, EOFError) as error:
            raise Unreadable(f"cannot be unpacked: {error}")
        name = name[:-3]
    if name.lower().endswith(GDS_SUFFIXES):
        if data[:4] != b"\x00\x06\x00\x02":
            raise Unreadable("does not start with a GDS HEADER record")
        return gds_strings(memoryview(data))
    return text_lines(data)


def machine_names(where, value, own):
    found = [match.group(0) for match in ABSOLUTE.finditer(value)]
    found += [match.group(0) for match in BUILD.finditer(value)]
    found += [path for path in own if path in value and not any(path in item for item in found)]
    return [(where, item) for item in found]


def main():
    parser = argparse.ArgumentParser(description="fails on any hand-off file that names a path of the build machine")
    parser.add_argument("folder", nargs="?", default="build/handoff", help="hand-off folder, whose top-level files are read")
    arguments = parser.parse_args()
    folder = arguments.folder

    if not os.path.isdir(folder):
        print(f"FAIL  {folder} is not a folder")
        sys.exit(1)

    # the folder's own location and the build folder's, also behind links
    own = {os.path.realpath(folder), os.path.abspath(folder), os.path.realpath("build"), os.getcwd()}
    own = sorted(path for path in own if path.count("/") > 1)

    files = sorted(entry.path for entry in os.scandir(folder) if entry.is_file())
    skipped = sorted(entry.name for entry in os.scandir(folder) if entry.is_dir())
    if not files:
        print(f"FAIL  {folder} holds no file")
        sys.exit(1)
    if skipped:
        print(f"note  folders not read, as they are not handed off: {', '.join(skipped)}")

    failures = 0
    for path in files:
        name = os.path.basename(path)
        try:
            hits = [hit for where, value in pieces(path) for hit in machine_names(where, value, own)]
        except Unreadable as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            continue
        if not hits:
            print(f"pass  {name}")
            continue
        failures += 1
        print(f"FAIL  {name} names {'a machine path' if len(hits) == 1 else f'{len(hits)} machine paths'}")
        for where, item in hits[:SHOWN]:
            print(f"        {where}: {item}")

    if failures:
        print(f"hand-off paths in {folder}: {failures} of {len(files)} files failed")
        sys.exit(1)
    print(f"hand-off paths in {folder}: passed, {len(files)} files")


if __name__ == "__main__":
    main()
