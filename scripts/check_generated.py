#!/usr/bin/env python3
"""Check that the generated sections of reStructuredText documents match the build files they came from.

A generated section is pasted build output between two comment lines:

  .. generated from build/eco/status_counters/spares_left.rst by make spares-left

  (the text that the target wrote)

  .. end of generated section

The path is relative to the project's top, or to --root. Lines are compared after trailing blanks are
stripped, and blank lines at the start and end of the section and of the build file are ignored. When the
build file opens with a section title (a line and its underline) and the marker follows a heading of the
same title in the document, the file's title is not compared, so the heading can stay outside the markers.

A comment that begins with "generated" or "end of generated" is taken as a marker and must have exactly
one of the two forms above. A section without its end marker, an end marker without a start, a marker that
cannot be read and a missing build file all fail. Exit status is 1 on any FAIL.
"""
import argparse
import os
import re
import sys

START = re.compile(r"\.\. generated from (\S+) by make (\S+)")
END = ".. end of generated section"
MARKER = re.compile(r"\s*\.\.\s+(generated|end\s+of\s+generated)\b", re.IGNORECASE)
ADORNMENT = re.compile(r"([!-/:-@\[-`{-~])\1+")
SHOWN = 60


class Section:
    def __init__(self, path, target, line, title):
        self.path = path
        self.target = target
        self.line = line
        self.title = title
        self.body = []
        self.readable = True


def heading_above(lines, index):
    """Title of a heading that ends just above lines[index], blank lines between them allowed."""
    index -= 1
    while index >= 0 and not lines[index]:
        index -= 1
    if index < 1 or not ADORNMENT.fullmatch(lines[index]):
        return None
    title = lines[index - 1].strip()
    if not title or ADORNMENT.fullmatch(title) or len(lines[index]) < len(title):
        return None
    return title


def parse(lines):
    """Sections and marker errors of a document, with line numbers counted from 1."""
    sections = []
    errors = []
    current = None
    for index, line in enumerate(lines):
        number = index + 1
        if not MARKER.match(line):
            if current:
                current.body.append((number, line))
            continue

        start = START.fullmatch(line)
        if start:
            if current:
                errors.append((current.path, "no end marker between line %d and the next start marker at line %d"
                               % (current.line, number)))
            path, target = start.groups()
            current = Section(path, target, number, heading_above(lines, index))
            if os.path.isabs(path):
                errors.append(("line %d" % number, "the marker names an absolute path, %s" % path))
                current.readable = False
        elif line == END:
            if not current:
                errors.append(("line %d" % number, "end marker without a start marker"))
                continue
            if current.readable:
                sections.append(current)
            current = None
        else:
            errors.append(("line %d" % number, 'cannot read the marker "%s", expected "%s" or "%s"'
                           % (shorten(line, 0), ".. generated from PATH by make TARGET", END)))
    if current:
        errors.append((current.path, "no end marker after the start marker at line %d" % current.line))
    return sections, errors


def trim(numbered):
    while numbered and not numbered[0][1]:
        numbered = numbered[1:]
    while numbered and not numbered[-1][1]:
        numbered = numbered[:-1]
    return numbered


def shorten(text, column):
    begin = max(0, column - SHOWN // 3)
    shown = text[begin:begin + SHOWN]
    return ("..." if begin else "") + shown + ("..." if begin + SHOWN < len(text) else "")


def first_difference(left, right):
    for column, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return column
    return min(len(left), len(right))


def compare(section, root):
    """The reason that a section fails, or None."""
    path = os.path.join(root, section.path)
    if not os.path.exists(path):
        return "the build file is missing (make %s writes it)" % section.target
    try:
        with open(path) as stream:
            built = [(number, line.rstrip()) for number, line in enumerate(stream, start=1)]
    except (OSError, UnicodeDecodeError) as error:
        return "the build file cannot be read, %s" % error

    built = trim(built)
    if section.title and len(built) > 1 and built[0][1].strip() == section.title \
            and ADORNMENT.fullmatch(built[1][1]):
        built = trim(built[2:])
    pasted = trim(section.body)

    for (doc_number, doc_text), (file_number, file_text) in zip(pasted, built):
        if doc_text != file_text:
            column = first_difference(doc_text, file_text)
            return 'line %d of the document and line %d of the build file differ, "%s" against "%s"' % (
                doc_number, file_number, shorten(doc_text, column), shorten(file_text, column))
    if len(pasted) > len(built):
        number, text = pasted[len(built)]
        return 'line %d of the document lies past the end of the build file, "%s"' % (number, shorten(text, 0))
    if len(built) > len(pasted):
        number, text = built[len(pasted)]
        last = pasted[-1][0] if pasted else section.line
        return 'the section ends at line %d and the build file goes on at line %d, "%s"' % (
            last, number, shorten(text, 0))
    return None


def read_document(path):
    with open(path) as stream:
        return [line.rstrip() for line in stream]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("documents", nargs="+", metavar="DOC", help=".rst document to check")
    parser.add_argument("--root", default=".", help="folder that the marker paths are relative to "
                        "(default: the current folder, the project's top under make)")
    parser.add_argument("--require", action="store_true", help="fail a document that holds no generated section")
    parser.add_argument("--extract", metavar="DIR", help="check nothing, and write the text of every generated "
                        "section to DIR at the path that its marker names, printing each path")
    args = parser.parse_args()

    failed = False
    for document in args.documents:
        try:
            lines = read_document(document)
        except (OSError, UnicodeDecodeError) as error:
            print("FAIL %s: cannot be read, %s" % (document, error))
            failed = True
            continue

        sections, errors = parse(lines)
        for where, reason in errors:
            print("FAIL %s %s: %s" % (document, where, reason))
            failed = True

        if args.extract:
            for section in sections:
                path = os.path.join(args.extract, section.path)
                os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
                with open(path, "w") as stream:
                    stream.write("".join(text + "\n" for _, text in trim(section.body)))
                print(section.path)
            continue

        if not sections and not errors:
            if args.require:
                print("FAIL %s: no generated section" % document)
                failed = True
            else:
                print("%s: no generated section, nothing checked" % document)
        for section in sections:
            reason = compare(section, args.root)
            if reason:
                print("FAIL %s %s: %s" % (document, section.path, reason))
                failed = True
            else:
                print("PASS %s %s" % (document, section.title or section.path))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
