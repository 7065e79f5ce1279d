#!/usr/bin/env python3
"""Write the manifest of a level's hand-off folder: each file, its sha256, database and commit."""

import argparse
import hashlib
import pathlib
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def built_from(database):
    """The commit that make recorded when it built the database."""
    record = pathlib.Path(database).with_suffix(".commit")
    if not record.is_file():
        return "not recorded"
    return record.read_text().strip() or "not recorded"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--note", action="append", default=[], help="a line for the notes")
    parser.add_argument("views", nargs="+", metavar="FILE[=COPIED_FROM]",
                        help="a file of the folder, with the build file it was copied from if any")
    args = parser.parse_args()

    commit = built_from(args.database)
    rows = [("file", "sha256", "database", "commit", "copied from")]
    for view in args.views:
        name, _, source = view.partition("=")
        rows.append((name, sha256(args.output.parent / name), args.database, commit, source or "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]

    written_at = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=40"],
                                capture_output=True, text=True).stdout.strip() or "unknown"
    lines = [
        f"{args.level} hand-off views",
        f"database {args.database}, sha256 {sha256(args.database)}, built at commit {commit}",
        f"manifest written at commit {written_at}",
        "",
    ]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)) + "  " + row[4])
    if args.note:
        lines += ["", "Notes"] + [f"  {note}" for note in args.note]
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
