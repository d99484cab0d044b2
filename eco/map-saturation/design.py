#!/usr/bin/env python3
"""Writes the sign-off design file of a patched copy, with its paths from the repository's root."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())

def place(path):
    return str(copy / path)

design["files"] = [place(path) for path in design["files"]]
design["inc"] = [place(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [place(path) for path in bench["files"]]
bench["inc"] = [place(path) for path in bench["inc"]]
bench["data"] = [place(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={place('tests/cases')}" for run in bench["plusargs"]]
design["model"] = place(design["model"])
(copy / "signoff-design.json").write_text(json.dumps(design, indent=2) + "\n")
