#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

Usage: eco_design.py PATCHED_JSON SOURCE_DIR OUTPUT_JSON

Every RTL and bench file of the patched design.json is taken from
SOURCE_DIR, the copy that the revision's patch was applied to. Test data,
the specification and the model stay at the project's root. Exits 1 if a
listed file is missing from the copy.
"""
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    patched, source_dir, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    design = json.loads(Path(patched).read_text())

    def relocate(files):
        moved = []
        for name in files:
            path = source_dir / name
            if not path.is_file():
                sys.exit(f"eco_design: FAIL, {path} is missing from the patched copy")
            moved.append(str(path))
        return moved

    design["files"] = relocate(design["files"])
    design["bench"]["files"] = relocate(design["bench"]["files"])
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {output}, {len(design['files'])} RTL and "
          f"{len(design['bench']['files'])} bench files from {source_dir}")


if __name__ == "__main__":
    main()
