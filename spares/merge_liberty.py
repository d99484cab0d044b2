#!/usr/bin/env python3
# Merge the cells of several filtered Liberty files under the first one's header
import re
import sys

target, first, *others = sys.argv[1:]
cell_start = re.compile(r"^\s*cell\s*\(", re.M)


def split(path):
    text = open(path).read()
    start = cell_start.search(text).start()
    end = text.rstrip().rfind("}")
    return text[:start], text[start:end]


header, cells = split(first)
parts = [header, cells]
for path in others:
    parts.append(split(path)[1])
parts.append("}\n")
open(target, "w").write("".join(parts))
