#!/usr/bin/env python3
"""List the hand-off views with their size, checksum and origin."""
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, option):
    found = {}
    for value in values:
        level, _, path = value.partition("=")
        if not path:
            sys.exit(f"{option} {value}: give LEVEL=PATH")
        found[level] = path
    return found


def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def extraction_layout(signoff, level, layout):
    # sign-off records the checksum of every input it read, and extracts the parasitics from the layout of its
    # configuration; a frozen check's start is an input too, so the layout is looked up by its path
    report = Path(signoff) / "report.json"
    if not report.is_file():
        sys.exit(f"{report} is missing: run make signoff before make views")
    inputs = json.loads(report.read_text()).get("inputs", {})
    layouts = {path: digest for path, digest in inputs.items() if Path(path).resolve() == Path(layout).resolve()}
    if len(layouts) != 1:
        found = sorted(path for path in inputs if path.endswith(".def"))
        sys.exit(f"{report}: {layout} is not among the layouts that sign-off read for {level}: {found}")
    return layouts.popitem()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with one subfolder a level")
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=final.def of that level")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sign-off output folder")
    parser.add_argument("--source", nargs="*", default=[], help="files copied as they are, not built")
    parser.add_argument("--constraints", help="folder of the constraints that the SDC views resolve")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layouts = pairs(args.layout, "--layout")
    signoffs = pairs(args.signoff, "--signoff")
    views = Path(args.views)

    # copied files are known by name and content
    sources = {}
    for path in args.source:
        sources.setdefault(Path(path).name, []).append((sha256(path), path))

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    lines = [f"commit {commit}",
             f"tree {'clean' if not changed else f'modified ({len(changed)} paths differ from the commit)'}"]

    layout_digests = {}
    for level, path in sorted(layouts.items()):
        layout_digests[level] = sha256(path)
        lines.append(f"layout {level} {path} sha256 {layout_digests[level]}")

    rows = [("file", "bytes", "sha256", "origin")]
    for level in sorted(layouts):
        folder = views / level
        if not folder.is_dir():
            sys.exit(f"{folder} is missing")
        for path in sorted(folder.iterdir()):
            digest = sha256(path)
            origin = None
            if path.suffix == ".spef":
                read, read_digest = extraction_layout(signoffs[level], level, layouts[level])
                if read_digest != layout_digests[level]:
                    sys.exit(f"{path}: sign-off extracted it from another {Path(read).name} than {layouts[level]}"
                             " now holds: run make signoff again")
                origin = f"{layouts[level]} (sign-off extraction)"
            resolved = re.fullmatch(re.escape(level) + r"_(\w+)_(SS|TT|FF)\.sdc", path.name)
            if resolved and args.constraints:
                mode, corner = resolved.groups()
                origin = (f"{Path(args.constraints) / f'{level}_{mode}.sdc'} resolved on {layouts[level]}"
                          f" with sign-off's {corner} parasitics")
            elif path.suffix == ".lib":
                corner = {"slow": "SS", "typical": "TT", "fast": "FF"}.get(path.stem.rsplit("_", 1)[-1])
                if not (folder / f"{corner}.spef").is_file():
                    sys.exit(f"{path}: {folder / f'{corner}.spef'}, which it is timed with, is missing")
                origin = f"{layouts[level]} with sign-off's {corner} parasitics ({level}/{corner}.spef)"
            elif path.name == f"{level}_reference.csv":
                origin = f"reference registers of the resolved SDC, on {layouts[level]}"
            for source_digest, source in sources.get(path.name, []):
                if source_digest == digest:
                    origin = source
            rows.append((f"{level}/{path.name}", str(path.stat().st_size), digest, origin or layouts[level]))

    # reports beside the levels, such as the check of the views
    for path in sorted(views.iterdir()):
        if path.is_file() and path.resolve() != Path(args.out).resolve():
            rows.append((path.name, str(path.stat().st_size), sha256(path), "check of the views"))

    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    lines.append("")
    for row in rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[3])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(rows)} files")


if __name__ == "__main__":
    main()
