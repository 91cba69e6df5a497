#!/usr/bin/env python3
"""Fold a Liberty view's unconditional arcs into their conditional siblings.

The kit's fast RVT SIMPLE library gives XOR2 and XNOR2 an unconditional arc from each input
beside two conditional ones, and the slow library does not. A timer that links the cells to
the slow library drops that arc at the fast corner. The copies written here carry its values
in the conditional arcs instead, entry by entry: the smaller in the copy for hold, the larger
in the copy for setup. Only pins whose cell in the reference library has no unconditional arc
are folded.

Exit 0 with the count of folded arcs, 1 when nothing was folded, 2 when an input is missing
or a group can't be read.
"""
import argparse
import gzip
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class Unreadable(Exception):
    pass


def load(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def closing(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable("unbalanced braces")


def cells(text):
    for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
        yield match.group(1), match.start(), closing(text, match.start()) + 1


def arcs(cell):
    found = []
    for match in re.finditer(r"timing \(\) \{", cell):
        end = closing(cell, match.start()) + 1
        body = cell[match.start():end]
        pin = re.search(r'related_pin : "(\w+)"', body)
        if not pin:
            raise Unreadable("a timing group without related_pin")
        found.append({"start": match.start(), "end": end, "pin": pin.group(1),
                      "conditional": "when :" in body, "body": body})
    return found


def table(arc, name):
    match = re.search(r"\b%s \(\w+\) \{" % name, arc)
    return (match.start(), closing(arc, match.start()) + 1) if match else None


def values(group):
    body = re.search(r"values \((.*?)\);", group, re.S)
    if not body:
        raise Unreadable("a table without values")
    return [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', body.group(1))]


def put_values(group, rows):
    start = group.index("values (")
    end = group.index(");", start)
    lines = ", \\\n".join('"' + ", ".join("%.5f" % value for value in row) + '"' for row in rows)
    return group[:start] + "values ( \\\n" + lines + " \\\n" + group[end:]


def fold(cell, plain_in_reference, pick):
    timing = arcs(cell)
    folded = 0
    for pin in sorted({arc["pin"] for arc in timing}):
        same = [arc for arc in timing if arc["pin"] == pin]
        plain = [arc for arc in same if not arc["conditional"]]
        conditional = [arc for arc in same if arc["conditional"]]
        if len(plain) != 1 or not conditional or pin in plain_in_reference:
            continue
        extra = plain[0]["body"]
        for arc in conditional:
            for kind in TABLES:
                here, there = table(arc["body"], kind), table(extra, kind)
                if not here or not there:
                    continue
                group = arc["body"][here[0]:here[1]]
                ours, theirs = values(group), values(extra[there[0]:there[1]])
                if [len(row) for row in ours] != [len(row) for row in theirs]:
                    raise Unreadable("tables of different sizes")
                merged = [[pick(a, b) for a, b in zip(row_a, row_b)] for row_a, row_b in zip(ours, theirs)]
                arc["body"] = arc["body"][:here[0]] + put_values(group, merged) + arc["body"][here[1]:]
        plain[0]["body"] = ""
        folded += 1
    pieces, last = [], 0
    for arc in timing:
        pieces += [cell[last:arc["start"]], arc["body"]]
        last = arc["end"]
    pieces.append(cell[last:])
    return "".join(pieces), folded


def write(text, reference_plain, path, pick, suffix):
    pieces, last, count = [], 0, 0
    for name, start, end in cells(text):
        pieces.append(text[last:start])
        cell, folded = fold(text[start:end], reference_plain.get(name, set()), pick)
        pieces.append(cell)
        count += folded
        last = end
    pieces.append(text[last:])
    result = re.sub(r"library \((\w+)\)", lambda m: "library (%s_%s)" % (m.group(1), suffix), "".join(pieces), count=1)
    with open(path, "w") as handle:
        handle.write(result)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="the library whose arcs are folded")
    parser.add_argument("--reference", required=True, help="the library that the cells link to")
    parser.add_argument("--min", required=True, help="copy for hold")
    parser.add_argument("--max", required=True, help="copy for setup")
    args = parser.parse_args()
    try:
        text = load(args.source)
        reference_plain = {}
        reference = load(args.reference)
        for name, start, end in cells(reference):
            reference_plain[name] = {arc["pin"] for arc in arcs(reference[start:end]) if not arc["conditional"]}
        if not reference_plain:
            raise Unreadable(f"{args.reference} has no cells")
        counts = [write(text, reference_plain, args.min, min, "min"), write(text, reference_plain, args.max, max, "max")]
    except (OSError, Unreadable, ValueError) as error:
        print(f"FOLD ARCS CANNOT RUN: {error}")
        return 2
    print(f"FOLD ARCS: {counts[0]} unconditional arcs folded")
    return 0 if counts[0] else 1


if __name__ == "__main__":
    sys.exit(main())
