#!/usr/bin/env python3
"""Lists the hand-off views with their size, checksum and the commit they were built at."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True, check=True)
    # any change to a tracked file, or a file not yet added, marks the views as built from a dirty tree
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    source = commit()
    lines = ["file\tbytes\tmd5\tcommit"]
    for folder in map(Path, args.folders):
        files = sorted(path for path in folder.glob("*") if path.is_file())
        if not files:
            print(f"manifest: no views in {folder}")
            return 1
        for path in files:
            name = path.relative_to(out.parent) if path.is_relative_to(out.parent) else path
            lines.append(f"{name}\t{path.stat().st_size}\t{md5(path)}\t{source}")
    text = "\n".join(lines) + "\n"

    # the file is rewritten only when a line changes, so that its date tells when the views last changed
    if out.exists() and out.read_text() == text:
        print(f"manifest: {out} unchanged, {len(lines) - 1} files")
        return 0
    out.write_text(text)
    print(f"manifest: wrote {out}, {len(lines) - 1} files at {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
