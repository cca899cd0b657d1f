import argparse
import re
import sys


def read_spec(path):
    text = open(path).read()
    source = text.splitlines()[0].strip()
    changes = re.findall(r"^<<<<\n(.*?)^====\n(.*?)^>>>>\n", text, re.S | re.M)
    if not changes:
        sys.exit(f"mutate: {path} holds no change")
    return source, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spec")
    parser.add_argument("output")
    args = parser.parse_args()

    source, changes = read_spec(args.spec)
    text = open(source).read()
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            first = old.strip().splitlines()[0]
            sys.exit(f"mutate: {args.spec}: '{first.strip()}' is found {count} times in {source}, not once")
        text = text.replace(old, new)

    with open(args.output, "w") as handle:
        handle.write(text)


main()
