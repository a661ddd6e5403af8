#!/usr/bin/env python3
"""Manifest of the hand-off folder: each view's sha256 and size, and the commit it came from."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(root):
    """HEAD's hash, with "modified" when the checkout differs from it."""
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    # Read without taking the index lock, since other work may share the checkout.
    status = subprocess.run(["git", "-C", str(root), "--no-optional-locks", "status", "--porcelain"],
                            capture_output=True, text=True, check=True)
    return head.stdout.strip() + (" modified" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--top-database", required=True, help="folder of the top's final database")
    parser.add_argument("--tile-database", required=True, help="folder of the tile's final database")
    parser.add_argument("--expect", nargs="+", required=True, help="views that must be there, relative to the folder")
    args = parser.parse_args()

    folder = Path(args.folder)
    missing = [name for name in args.expect if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        print(f"HANDOFF FAIL: missing or empty: {', '.join(missing)}")
        return 1
    views = sorted(path for path in folder.rglob("*")
                   if path.is_file() and path.parts[len(folder.parts)] not in ("logs", "MANIFEST"))
    unexpected = [str(path.relative_to(folder)) for path in views if str(path.relative_to(folder)) not in args.expect]
    if unexpected:
        print(f"HANDOFF FAIL: not in the list of views: {', '.join(unexpected)}")
        return 1

    try:
        source = commit(Path(__file__).resolve().parent.parent.parent)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"HANDOFF FAIL: no commit: {error}")
        return 1

    lines = ["tetepare-ulbf hand-off views",
             "",
             f"commit         {source}",
             f"top database   {args.top_database}",
             f"tile database  {args.tile_database}",
             "",
             f"{'sha256':64}  {'bytes':>11}  file"]
    for path in views:
        lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {path.relative_to(folder)}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"HANDOFF PASS: {len(views)} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
