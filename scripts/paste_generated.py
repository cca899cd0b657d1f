#!/usr/bin/env python3
"""Writes each generated section of a reStructuredText document anew from the build file that its
marker names, as scripts/check_generated.py reads them: the file's own title is left out where the
document's heading above the marker has the same title. The sections are then checked with
make check-generated. Usage: paste_generated.py [--root DIR] DOC [DOC ...]"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_generated  # noqa: E402


def built_lines(path, title):
    with open(path) as stream:
        lines = [line.rstrip() for line in stream]
    while lines and not lines[0]:
        lines.pop(0)
    while lines and not lines[-1]:
        lines.pop()
    if title and len(lines) > 1 and lines[0].strip() == title and check_generated.ADORNMENT.fullmatch(lines[1]):
        lines = lines[2:]
        while lines and not lines[0]:
            lines.pop(0)
    return lines


def paste(doc, root):
    with open(doc) as stream:
        lines = stream.read().split("\n")
    sections, errors = check_generated.parse(lines)
    if errors:
        for where, text in errors:
            print("FAIL %s: %s: %s" % (doc, where, text))
        return 1
    # from the last section up, so that earlier line numbers hold
    for section in reversed(sections):
        path = os.path.join(root, section.path)
        if not os.path.exists(path):
            print("FAIL %s: %s is missing (make %s writes it)" % (doc, section.path, section.target))
            return 1
        start = section.line  # the start marker's line number, 1-based
        end = start
        while lines[end] != check_generated.END:
            end += 1
        lines[start:end] = [""] + built_lines(path, section.title) + [""]
        print("paste-generated: %s from %s" % (doc, section.path))
    with open(doc, "w") as stream:
        stream.write("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("docs", nargs="+")
    args = parser.parse_args()
    sys.exit(max(paste(doc, args.root) for doc in args.docs))


if __name__ == "__main__":
    main()
