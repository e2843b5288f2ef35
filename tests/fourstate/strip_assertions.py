#!/usr/bin/env python3
"""Copy SystemVerilog files with their concurrent assertions blanked out."""
import re
import sys
from pathlib import Path

START = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\b")


def statement_end(text, position):
    depth = 0
    quoted = False
    while position < len(text):
        character = text[position]
        if quoted:
            if character == "\\":
                position += 1
            elif character == '"':
                quoted = False
        elif character == '"':
            quoted = True
        elif character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            return position + 1
        position += 1
    raise ValueError("unterminated assertion")


def strip(text):
    pieces = []
    position = 0
    while match := START.search(text, position):
        end = statement_end(text, match.end())
        pieces.append(text[position:match.start()])
        # Keep the newlines so that compiler messages still point at the source lines.
        pieces.append("\n" * text.count("\n", match.start(), end))
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        (folder / source.name).write_text(strip(source.read_text()))
        print(folder / source.name)


if __name__ == "__main__":
    main()
