#!/usr/bin/env python3
"""Write a copy of a macro Liberty file without its internal and leakage power."""
import re
import sys


def strip_groups(text, names):
    pattern = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(names))
    output = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            output.append(text[position:])
            break
        output.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            sys.exit("unbalanced braces after %s" % match.group(1))
        position = index
        removed += 1
    return "".join(output), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_liberty_power.py IN.lib OUT.lib")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    text, removed = strip_groups(text, ["internal_power", "leakage_power"])
    text = re.sub(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.M)

    # The macro's power is added by sign-off per instance, so none may be left here
    if removed == 0 or re.search(r"\b(internal_power|rise_power|fall_power|leakage_power)\s*\(", text):
        sys.exit("%s: power groups not found or not all removed" % sys.argv[1])
    with open(sys.argv[2], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
