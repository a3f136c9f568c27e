#!/usr/bin/env python3
import sys

USAGE = "usage: change.py SOURCE TARGET FIND REPLACEMENT [MODULE NEW_NAME]"


def replace_once(text, find, replacement, path):
    count = text.count(find)
    if count != 1:
        sys.exit(f"{path}: {count} matches of {find!r}, not 1")
    return text.replace(find, replacement)


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit(USAGE)
    source, target, find, replacement = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()

    # an empty text leaves the source as it is
    if find:
        text = replace_once(text, find.replace("\\n", "\n"), replacement.replace("\\n", "\n"), source)

    if len(sys.argv) == 7:
        module, new_name = sys.argv[5:7]
        text = replace_once(text, f"module {module} ", f"module {new_name} ", source)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
