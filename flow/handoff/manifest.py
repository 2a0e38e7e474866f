#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

GDS_STAGE = "final"
COLUMNS = ("file", "level", "kind", "corner_or_mode", "stage", "commit", "sha256", "note")

NOTES = {
    "gds": "fakeram_256x128 is an empty cell, since the platform has no SRAM layout",
    "liberty": "the SRAMs inside are timed from their one typical view, derated, at every corner",
    "spef": "one set of extraction rules (rcx_patterns.rules) serves every corner",
}


def expected_files(level, view_stage, netlist_stage, corners, modes):
    rows = [
        (f"{level}/{level}.gds", level, "gds", "-", GDS_STAGE),
        (f"{level}/{level}.lef", level, "lef", "-", view_stage),
        (f"{level}/{level}.v", level, "netlist", "-", netlist_stage),
    ]
    for corner in corners:
        rows.append((f"{level}/{level}_{corner}.lib", level, "liberty", corner, view_stage))
        rows.append((f"{level}/{level}_{corner}.spef", level, "spef", corner, view_stage))
    for mode in modes:
        rows.append((f"{level}/{level}_{mode}.sdc", level, "sdc", mode, view_stage))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off files with their origin and checksum.")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "VIEW_STAGE", "NETLIST_STAGE"))
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    rows = []
    for level, view_stage, netlist_stage in options.level:
        rows += expected_files(level, view_stage, netlist_stage, options.corners, options.modes)

    # A missing or empty file stops the manifest, so that no partial hand-off is listed.
    problems = []
    for name, *_ in rows:
        path = options.folder / name
        if not path.is_file():
            problems.append(f"ERROR {path} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"ERROR {path} is empty")
    if problems:
        print("\n".join(problems))
        return 2

    lines = ["\t".join(COLUMNS)]
    for name, level, kind, corner_or_mode, stage in rows:
        fields = (name, level, kind, corner_or_mode, stage, options.commit, sha256(options.folder / name),
                  NOTES.get(kind, "-"))
        lines.append("\t".join(fields))
    options.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {options.out}: {len(rows)} files at {options.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
