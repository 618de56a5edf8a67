#!/usr/bin/env python3
"""Size and SHA-256 checksum of the large hand-off views, for the release notes."""

import argparse
import hashlib
import sys
from pathlib import Path

LARGE_VIEWS = ("gonbad_adr.gds", "gonbad_adr.v", "gonbad_adr_slow.spef", "gonbad_adr_fast.spef")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the built views")
    arguments = parser.parse_args()

    rows = []
    for name in LARGE_VIEWS:
        path = Path(arguments.views) / name
        if not path.is_file() or path.stat().st_size == 0:
            print("view_checksums: %s is missing or empty" % path, file=sys.stderr)
            return 1
        rows.append((checksum(path), path.stat().st_size, name))
    print("%-64s  %12s  %s" % ("sha256", "bytes", "view"))
    for digest, size, name in rows:
        print("%-64s  %12d  %s" % (digest, size, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
