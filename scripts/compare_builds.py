#!/usr/bin/env python3
"""Compare the results of two build folders, file by file.

    scripts/compare_builds.py BUILD_A BUILD_B

Used to show that a second build of one commit from an empty build folder repeats the first.
Each stage's database and netlist, the final DEF, SPEF and GDS, and every hand-off view are
compared as bytes, except for the fields that only hold the time of writing: the *DATE line
of a SPEF, any date attribute of a Liberty file and the dates of a GDS's BGNLIB and BGNSTR
records. Every other byte must be equal. A file missing on either side, a GDS that does not
parse, or any difference fails the comparison (exit status 1).
"""
import hashlib
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "pdn", "scan_swap", "place_global", "scan_stitch", "place_detail",
          "cts", "route_global", "route_detail", "eco", "eco_slew", "fill", "final"]
VIEWS = ["brotula_vma.gds", "brotula_vma.lef", "brotula_vma.v", "brotula_vma_lvs.v",
         "brotula_vma_ss.spef", "brotula_vma_ff.spef",
         "brotula_vma_func_ss.lib", "brotula_vma_func_ff.lib",
         "brotula_vma_shift_ss.lib", "brotula_vma_shift_ff.lib",
         "brotula_vma_func.sdc", "brotula_vma_shift.sdc"]


def files():
    yield "synth/brotula_vma.v"
    for stage in STAGES:
        yield f"{stage}/brotula_vma.odb"
    for name in ["brotula_vma.def", "brotula_vma.spef", "brotula_vma.v", "brotula_vma.gds"]:
        yield f"final/{name}"
    for name in VIEWS:
        yield f"views/{name}"


def gds_digest(path):
    """Digest of a GDS stream with the dates of BGNLIB (0x0102) and BGNSTR (0x0502) left out."""
    data = path.read_bytes()
    h = hashlib.sha256()
    i = 0
    while i < len(data):
        n = int.from_bytes(data[i:i + 2], "big")
        if n < 4 or i + n > len(data):
            raise ValueError(f"{path}: bad GDS record at byte {i}")
        kind = data[i + 2:i + 4]
        h.update(kind)
        if kind not in (b"\x01\x02", b"\x05\x02"):
            h.update(data[i + 4:i + n])
        i += n
    return h.hexdigest()


DATE_LINES = {
    ".spef": re.compile(rb"^\*DATE .*$", re.M),
    ".lib": re.compile(rb"^\s*date\s*:.*$", re.M),
}


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    data = path.read_bytes()
    pattern = DATE_LINES.get(path.suffix)
    if pattern is not None:
        data = pattern.sub(b"DATE", data)
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    a, b = Path(sys.argv[1]) / "flow", Path(sys.argv[2]) / "flow"
    failed = 0
    for rel in files():
        pa, pb = a / rel, b / rel
        missing = [str(p) for p in (pa, pb) if not p.is_file()]
        if missing:
            print(f"MISS {rel}: not found: {', '.join(missing)}")
            failed += 1
            continue
        try:
            da, db = digest(pa), digest(pb)
        except ValueError as err:
            print(f"MISS {rel}: {err}")
            failed += 1
            continue
        if da == db:
            print(f"same {rel} {da[:12]}")
        else:
            print(f"MISS {rel}: {da[:12]} against {db[:12]}")
            failed += 1
    total = len(list(files()))
    if failed:
        print(f"builds differ: {failed} of {total} files")
        sys.exit(1)
    print(f"builds equal: {total} of {total} files")


if __name__ == "__main__":
    main()
