#!/usr/bin/env python3
"""Write the block's include that counts each tile at its own sign-off run's power."""
import hashlib
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tile_power.py TILE_REPORT_JSON OUTPUT_TOML")
    report_path, output_path = sys.argv[1:]
    with open(report_path, "rb") as handle:
        raw = handle.read()
    report = json.loads(raw)

    if report.get("verdict") != "PASS":
        sys.exit(f"FAIL  {report_path} says {report.get('verdict')}, not PASS")
    if report.get("not_run"):
        sys.exit(f"FAIL  {report_path} left out {', '.join(report['not_run'])}")
    try:
        power = report["checks"]["power"]
        milliwatts = power["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        sys.exit(f"FAIL  {report_path} has no power figure")
    if power.get("status") != "pass" or not milliwatts > 0:
        sys.exit(f"FAIL  {report_path} gives power {milliwatts!r} with status {power.get('status')}")

    digest = hashlib.sha256(raw).hexdigest()
    with open(output_path, "w") as handle:
        handle.write(f"# written by scripts/tile_power.py from {report_path}\n")
        handle.write(f"# run {report['name']}, SIGNOFF PASS, report sha256 {digest}\n")
        handle.write("[power]\n")
        handle.write(f"macro_mw.{report['top']} = {milliwatts:.4f}\n")
    print(f"{report['top']}: {milliwatts:.4f} mW from {report_path} ({report['name']})")


if __name__ == "__main__":
    main()
