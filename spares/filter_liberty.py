#!/usr/bin/env python3
# Copy a Liberty file keeping only the named cells
import gzip
import re
import sys

source, target, *keep = sys.argv[1:]
opener = gzip.open if source.endswith(".gz") else open
with opener(source, "rt") as handle:
    text = handle.read()

output = []
position = 0
cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
while True:
    match = cell_start.search(text, position)
    if not match:
        output.append(text[position:])
        break
    output.append(text[position:match.start()])
    depth = 0
    index = match.end() - 1
    while True:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                break
        index += 1
    if match.group(1) in keep:
        output.append(text[match.start():index + 1])
    position = index + 1

with open(target, "w") as handle:
    handle.write("".join(output))
