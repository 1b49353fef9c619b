#!/usr/bin/env python3
"""SHA-256 sums of the block's and the leakage ECO's built databases, layouts and views.

    scripts/build_checksums.py write OUT [BUILD]   writes the sums of every file in the set
    scripts/build_checksums.py check REF [BUILD]   compares a build with sums written before

BUILD is the build folder (default build). The set is every .odb, .v, .def and .gds file at the top of
BUILD/tench_rld and BUILD/tench_rld_leakage and every file in their views/ folders. Files that carry
the date of the run are summed without it: a GDS file with the date fields of its library and structure
records set to zero, a SPEF file without its *DATE line, and an SDC file without its comment lines.
check fails on a missing file, an extra file, a different sum, an unreadable reference or an empty set.
"""
import hashlib
import pathlib
import struct
import sys

DESIGNS = ("tench_rld", "tench_rld_leakage")
TOP_SUFFIXES = (".odb", ".v", ".def", ".gds")
GDS_BGNLIB = 0x0102
GDS_BGNSTR = 0x0502


def fail(message):
    print(f"build_checksums: FAIL {message}")
    sys.exit(1)


def gds_without_dates(data):
    """The GDS stream with the 12 date words of every BGNLIB and BGNSTR record set to zero."""
    out = bytearray(data)
    pos = 0
    while pos + 4 <= len(out):
        length, kind = struct.unpack(">HH", out[pos:pos + 4])
        if length < 4:
            if length == 0 and not any(out[pos:]):
                break  # padding after ENDLIB
            fail(f"GDS record of length {length} at byte {pos}")
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 28:
                fail(f"GDS date record of length {length} at byte {pos}")
            out[pos + 4:pos + 28] = bytes(24)
        pos += length
    if pos > len(out):
        fail("GDS stream ends inside a record")
    return bytes(out)


def normalised(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        return gds_without_dates(data)
    if path.suffix == ".spef":
        return b"".join(line for line in data.splitlines(keepends=True) if not line.startswith(b"*DATE"))
    if path.suffix == ".sdc":
        return b"".join(line for line in data.splitlines(keepends=True) if not line.lstrip().startswith(b"#"))
    return data


def file_set(build):
    files = []
    for design in DESIGNS:
        top = build / design
        if not top.is_dir():
            fail(f"{top} is missing")
        files += [p for p in top.iterdir() if p.is_file() and p.suffix in TOP_SUFFIXES]
        views = top / "views"
        if not views.is_dir():
            fail(f"{views} is missing")
        files += [p for p in views.iterdir() if p.is_file()]
    if not files:
        fail(f"no built file under {build}")
    return sorted(files)


def sums(build):
    return {str(p.relative_to(build)): hashlib.sha256(normalised(p)).hexdigest() for p in file_set(build)}


def main(argv):
    if len(argv) not in (3, 4) or argv[1] not in ("write", "check"):
        print(__doc__)
        return 2
    build = pathlib.Path(argv[3] if len(argv) == 4 else "build")
    current = sums(build)
    if argv[1] == "write":
        with open(argv[2], "w") as out:
            out.write("# Written by scripts/build_checksums.py write; check a build with\n")
            out.write("# scripts/build_checksums.py check THIS_FILE. GDS, SPEF and SDC are summed without their dates.\n")
            for name, digest in current.items():
                out.write(f"{digest}  {name}\n")
        print(f"build_checksums: wrote {len(current)} sums to {argv[2]}")
        return 0
    try:
        lines = pathlib.Path(argv[2]).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {argv[2]}: {error}")
    reference = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split("  ", 1)
        if len(parts) != 2 or len(parts[0]) != 64:
            fail(f"{argv[2]} line {number} is not a sum: {line!r}")
        reference[parts[1]] = parts[0]
    if not reference:
        fail(f"{argv[2]} holds no sum")
    bad = 0
    for name in sorted(set(reference) | set(current)):
        if name not in current:
            print(f"missing   {name}")
        elif name not in reference:
            print(f"extra     {name}")
        elif reference[name] != current[name]:
            print(f"differs   {name}")
        else:
            continue
        bad += 1
    if bad:
        fail(f"{bad} of {len(reference)} files missing, extra or different")
    print(f"build_checksums: PASS, {len(reference)} files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
