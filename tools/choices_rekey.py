#!/usr/bin/env python3
"""Write the base's record of choices with the keys of a later run's record.

usage: choices_rekey.py BASE_RECORD LATER_RECORD OUT

Both records must list their operators in the same order. A line whose key (its first two words)
differs takes the later run's key and keeps the base's choices, so that a run given OUT builds that
operator in the base's form too. The lines re-keyed are printed.
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base = open(sys.argv[1]).read().splitlines()
    later = open(sys.argv[2]).read().splitlines()
    if len(base) != len(later):
        sys.exit(f"the records differ in length: {len(base)} and {len(later)} lines")
    out = []
    for number, (line, other) in enumerate(zip(base, later), 1):
        key = line.split()[:2]
        other_key = other.split()[:2]
        if key != other_key:
            print(f"line {number}: {' '.join(key)} re-keyed as {' '.join(other_key)}")
            line = " ".join(other_key) + line[len(line.split(None, 2)[0]) + 1 + len(key[1]):]
        out.append(line)
    open(sys.argv[3], "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
