#!/usr/bin/env python3
"""Writes a short reStructuredText excerpt of whole sign-off reports."""
import json
import re
import sys
from pathlib import Path


def excerpt(report_path):
    report = json.loads(Path(report_path).read_text())
    lines = [report["name"], "-" * len(report["name"]), "", f"Verdict: {report['verdict']}.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - check", "     - result", "     - first items"]
    for name, check in report["checks"].items():
        items = check.get("items") or []
        shown = "; ".join(f"{item['name']}: {item['text']}" for item in items[:2]) or "; ".join(check.get("notes") or [])
        shown = re.sub(r"\S*/build/", "build/", shown)
        lines += [f"   * - {name}", f"     - {check['status']}", f"     - {shown[:300] or ' '}"]
    return lines + [""]


if len(sys.argv) < 4:
    sys.exit("usage: signoff_summary.py OUTPUT RUN REPORT.json...")
text = ["Sign-off excerpts", "=================", "",
        f"Written by scripts/signoff_summary.py from the report.json of each whole run of {sys.argv[2]}.", ""]
for path in sys.argv[3:]:
    text += excerpt(path)
Path(sys.argv[1]).write_text("\n".join(text))
