#!/usr/bin/env python3
"""Put one listed fault into a copy of the sources.

fault_edit.py TABLE --list               prints the case names
fault_edit.py TABLE CASE ROOT EXPECT     edits ROOT/<file> and writes the case's expected message to EXPECT

A table holds blocks of lines:
    case NAME
    file PATH             (relative to ROOT)
    old TEXT              (one line each; the text after 'old ' is kept as it stands, spaces too)
    new TEXT
    expect REGEX          (an extended regular expression that the failing run's log must hold)
Blank lines and lines starting with '#' are skipped. Any other line, a block without a file, old text,
expected message or a name given twice stops the script, as does old text that the file holds other
than exactly once.
"""
import sys


def fail(message):
    print(f"fault_edit: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    cases = {}
    current = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            key, _, rest = line.partition(" ")
            if key == "case":
                name = rest.strip()
                if not name or name in cases:
                    fail(f"{path}:{number}: case name missing or given twice: '{name}'")
                current = cases[name] = {"file": None, "old": [], "new": [], "expect": None, "line": number}
            elif current is None:
                fail(f"{path}:{number}: line before the first case: {line}")
            elif key in ("old", "new"):
                current[key].append(rest)
            elif key in ("file", "expect"):
                if current[key] is not None or not rest.strip():
                    fail(f"{path}:{number}: '{key}' empty or given twice")
                current[key] = rest.strip()
            else:
                fail(f"{path}:{number}: unknown line: {line}")
    for name, case in cases.items():
        for key in ("file", "old", "expect"):
            if not case[key]:
                fail(f"{path}:{case['line']}: case {name} has no '{key}'")
    if not cases:
        fail(f"{path}: no cases")
    return cases


def main(argv):
    if len(argv) == 3 and argv[2] == "--list":
        print(" ".join(read_table(argv[1])))
        return
    if len(argv) != 5:
        fail("usage: fault_edit.py TABLE --list | TABLE CASE ROOT EXPECT")
    table, name, root, expect = argv[1:]
    cases = read_table(table)
    if name not in cases:
        fail(f"no case {name} in {table}")
    case = cases[name]
    path = f"{root}/{case['file']}"
    with open(path) as source:
        text = source.read()
    old = "\n".join(case["old"]) + "\n"
    new = "\n".join(case["new"]) + "\n" if case["new"] else ""
    count = text.count(old)
    if count != 1:
        fail(f"case {name}: {path} holds the old text {count} times, wanted once")
    with open(path, "w") as source:
        source.write(text.replace(old, new))
    with open(expect, "w") as out:
        out.write(case["expect"] + "\n")
    print(f"fault {name}: {case['file']} edited, {len(case['old'])} lines for {len(case['new'])}")


main(sys.argv)
