#!/usr/bin/env python3
"""Number a netlist's private nets in the order the cells use them."""

import re
import sys

PRIVATE = re.compile(r"(?<![\w\\$])_\d+_(?!\w)")
DECLARATION = re.compile(r"^\s*wire (\[[^\]]*\] )?(_\d+_);$")
INSTANCE = re.compile(r"^(\s*\S+ )(\S+)( \($)")


def number_module(lines):
    # Find each private net's first use outside the declarations
    order = {}
    for line in lines:
        if DECLARATION.match(line):
            continue
        header = INSTANCE.match(line)
        text = header.group(1) + header.group(3) if header else line
        for match in PRIVATE.finditer(text):
            order.setdefault(match.group(0), len(order))
    declared = [DECLARATION.match(line) for line in lines]
    for match in declared:
        if match and match.group(2) not in order:
            sys.exit(f"net_names: FAIL private net {match.group(2)} is declared but never used")
    names = {old: f"_n{new}_" for old, new in order.items()}

    def rename(text):
        return PRIVATE.sub(lambda match: names.get(match.group(0), match.group(0)), text)

    # Rename the uses, and write the declarations in the new order where the first one stood
    result = []
    declarations = []
    anchor = None
    for line, match in zip(lines, declared):
        if match:
            declarations.append((order[match.group(2)], f"  wire {match.group(1) or ''}{names[match.group(2)]};"))
            if anchor is None:
                anchor = len(result)
                result.append(None)
            continue
        header = INSTANCE.match(line)
        if header:
            result.append(rename(header.group(1)) + header.group(2) + header.group(3))
        else:
            result.append(rename(line))
    if anchor is not None:
        result[anchor:anchor + 1] = [text for _, text in sorted(declarations)]
    return result, len(order)


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    output = []
    module = None
    total = 0
    for line in lines:
        if line.startswith("module "):
            module = [line]
        elif module is not None:
            module.append(line)
            if line.startswith("endmodule"):
                numbered, count = number_module(module)
                output.extend(numbered)
                total += count
                module = None
        else:
            output.append(line)
    if module is not None:
        sys.exit("net_names: FAIL a module has no endmodule")
    with open(target, "w") as stream:
        stream.write("\n".join(output))
    print(f"net_names: {total} private nets numbered in order of use, {target}")


if __name__ == "__main__":
    main()
