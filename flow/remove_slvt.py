#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys

SLVT_FILE = re.compile(r"_SLVT_|_SL_")
SLVT_CELL = re.compile(r"_SL$")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$\n?", re.M | re.S)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the brace group whose opening brace is at start."""
    depth = 0
    index = start
    quoted = False
    while index < len(text):
        char = text[index]
        if quoted:
            if char == "\\":
                index += 1
            elif char == '"':
                quoted = False
        elif char == '"':
            quoted = True
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def strip_liberty(text):
    pieces = []
    kept = 0
    removed = []
    for match in LIBERTY_CELL.finditer(text):
        if match.start() < kept or not SLVT_CELL.search(match.group(1)):
            continue
        end = group_end(text, match.end() - 1)
        pieces.append(text[kept:match.start()])
        kept = end
        removed.append(match.group(1))
    pieces.append(text[kept:])
    return "".join(pieces), removed


def strip_lef(text):
    removed = []

    def drop(match):
        if SLVT_CELL.search(match.group(1)):
            removed.append(match.group(1))
            return ""
        return match.group(0)

    return LEF_MACRO.sub(drop, text), removed


def write_if_changed(path, text):
    if os.path.exists(path) and read_text(path) == text:
        return
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)


def clean(path, out_dir, report):
    if SLVT_FILE.search(os.path.basename(path)):
        report.append(f"dropped {path}")
        return None
    if path.endswith((".lib", ".lib.gz")):
        strip = strip_liberty
    elif path.endswith(".lef"):
        strip = strip_lef
    else:
        return path
    text = read_text(path)
    stripped, removed = strip(text)
    if not removed:
        return path
    digest = hashlib.sha256(path.encode()).hexdigest()[:8]
    name = os.path.basename(path).removesuffix(".gz")
    copy = os.path.join(out_dir, f"{digest}_{name}")
    write_if_changed(copy, stripped)
    report.append(f"copied {path} without {len(removed)} SLVT cells")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    lists = {}
    for line in sys.stdin:
        match = re.match(r"^([A-Z_]+): ?(.*)$", line.rstrip("\n"))
        if match:
            lists[match.group(1)] = match.group(2).split()
    if not lists:
        sys.exit("remove_slvt: no library list on standard input")

    report = []
    lines = []
    for name, files in lists.items():
        kept = []
        for path in files:
            if not os.path.exists(path):
                sys.exit(f"remove_slvt: {name} names a missing file {path}")
            copy = clean(path, args.out_dir, report)
            if copy and copy not in kept:
                kept.append(copy)
        lines.append(f"override export {name} := {' '.join(kept)}\n")

    write_if_changed(os.path.join(args.out_dir, "libraries.mk"), "".join(lines))
    for line in report:
        print(f"remove_slvt: {line}")


if __name__ == "__main__":
    main()
