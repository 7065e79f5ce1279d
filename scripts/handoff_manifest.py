#!/usr/bin/env python3
"""Write the manifest of a level's hand-off folder: each file, its sha256 and its database."""

import argparse
import hashlib
import pathlib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("views", nargs="+", metavar="FILE[=COPIED_FROM]",
                        help="a file of the folder, with the build file it was copied from if any")
    args = parser.parse_args()

    rows = [("file", "sha256", "database", "copied from")]
    for view in args.views:
        name, _, source = view.partition("=")
        rows.append((name, sha256(args.output.parent / name), args.database, source or "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]

    lines = [
        f"{args.level} hand-off views",
        f"database {args.database}, sha256 {sha256(args.database)}",
        "",
    ]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)) + "  " + row[3])
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
