#!/usr/bin/env python3
import re
import sys

LIMIT = 0.35
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

# fill and tap cells hold no logic and come in every flavor, so they are counted apart
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL: cannot read {path}: {error}")
        return 1
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"FAIL: {path} has no COMPONENTS section")
        return 1
    declared = int(section.group(1))
    counts = {}
    macros = 0
    physical = 0
    found = 0
    for line in section.group(2).splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        found += 1
        if PHYSICAL.match(match.group(2)):
            physical += 1
            continue
        flavour = FLAVOUR.search(match.group(2))
        if flavour:
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        else:
            macros += 1
    if found != declared:
        print(f"FAIL: {path} declares {declared} components and lists {found}")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL: {path} holds no standard cells")
        return 1
    share = counts.get("SL", 0) / cells
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict}: SLVT {100 * share:.1f}% of {cells} cells, limit {100 * LIMIT:.0f}% ({flavours}; {macros} macros, {physical} fill and tap cells left out)")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("FAIL: usage: check_slvt.py DEF")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
