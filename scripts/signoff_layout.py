#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signoff_layout.py  Sign-off run against the layout it judged
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Checks that a sign-off report judged the given final DEF.")
    parser.add_argument("--report", type=Path, required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the layout")
    args = parser.parse_args()
    try:
        inputs = json.loads(args.report.read_text())["inputs"]
        digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"signoff_layout: cannot judge: {error}")
        print("SIGNOFF LAYOUT FAIL")
        return 1
    # An ECO's run also reads its start DEF, so the layout is found by its path
    name = os.path.relpath(os.path.abspath(args.def_file), os.getcwd())
    if name not in inputs:
        judged = ", ".join(sorted(key for key in inputs if key.endswith(".def"))) or "none"
        print(f"signoff_layout: {args.report} did not read {name} (its DEF inputs: {judged})")
        print("SIGNOFF LAYOUT FAIL")
        return 1
    value = inputs[name]
    if value != digest:
        print(f"signoff_layout: {args.report} judged {name} {value[:12]}, {args.def_file} is {digest[:12]}")
        print("SIGNOFF LAYOUT FAIL")
        return 1
    print(f"signoff_layout: {args.report} judged {args.def_file} ({digest[:12]})")
    print("SIGNOFF LAYOUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
