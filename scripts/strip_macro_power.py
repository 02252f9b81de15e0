#!/usr/bin/env python3
import re
import sys

# The power and drop runs add each memory's specified power on their own, so the view's clock-pin energy and
# leakage must not count a second time. Every other byte of the file is kept.
REMOVED_GROUPS = ("internal_power", "leakage_power")
REMOVED_ATTRIBUTE = re.compile(r"(?<![\w.])cell_leakage_power\s*:[^;\n]*;?")
GROUP_HEADER = re.compile(r"([A-Za-z_][\w.]*)\s*\([^()]*\)\s*$")


class LibertyError(Exception):
    pass


# comments and strings blanked, so that their braces and names are not read
def code_of(text):
    code = list(text)
    index = 0
    while index < len(text):
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise LibertyError(f"comment opened at line {line_of(text, index)} is never closed")
            end += 2
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise LibertyError(f"string opened at line {line_of(text, index)} is never closed")
            end += 1
        else:
            index += 1
            continue
        for position in range(index, end):
            if code[position] != "\n":
                code[position] = " "
        index = end
    return "".join(code)


def line_of(text, index):
    return text.count("\n", 0, index) + 1


# name, header start and end of every group
def groups_of(text, code):
    groups = []
    open_braces = []
    boundary = 0
    for index, character in enumerate(code):
        if character == "{":
            match = GROUP_HEADER.search(code, boundary, index)
            if match is None:
                raise LibertyError(f"brace at line {line_of(text, index)} opens no named group")
            open_braces.append((match.group(1), match.start()))
            boundary = index + 1
        elif character == "}":
            if not open_braces:
                raise LibertyError(f"brace at line {line_of(text, index)} closes no group")
            name, start = open_braces.pop()
            groups.append((name, start, index + 1))
            boundary = index + 1
        elif character == ";":
            boundary = index + 1
    if open_braces:
        name, start = open_braces[-1]
        raise LibertyError(f"group {name} opened at line {line_of(text, start)} is never closed")
    return groups


# a span widened to whole lines where nothing else stands on them
def whole_lines(text, start, end):
    line_start = text.rfind("\n", 0, start) + 1
    if not text[line_start:start].strip():
        start = line_start
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if not text[end:line_end].strip():
        end = line_end
    return start, end


def strip_power(text):
    code = code_of(text)
    spans = []
    counts = dict.fromkeys(REMOVED_GROUPS + ("cell_leakage_power",), 0)
    for name, start, end in groups_of(text, code):
        if name in REMOVED_GROUPS:
            spans.append(whole_lines(text, start, end))
            counts[name] += 1
    for match in REMOVED_ATTRIBUTE.finditer(code):
        spans.append(whole_lines(text, match.start(), match.end()))
        counts["cell_leakage_power"] += 1
    if not spans:
        raise LibertyError("no internal_power, leakage_power or cell_leakage_power to remove")

    # a group inside one already removed goes with it
    kept = []
    position = 0
    for start, end in sorted(spans):
        if start < position:
            continue
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    result = "".join(kept)
    groups_of(result, code_of(result))
    return result, counts


def main(arguments):
    if len(arguments) != 2:
        print("usage: strip_macro_power.py INPUT.lib OUTPUT.lib", file=sys.stderr)
        return 2
    source, target = arguments
    with open(source, encoding="latin-1", newline="") as channel:
        text = channel.read()
    try:
        result, counts = strip_power(text)
    except LibertyError as error:
        print(f"strip_macro_power: {source}: {error}", file=sys.stderr)
        return 1
    with open(target, "w", encoding="latin-1", newline="") as channel:
        channel.write(result)
    summary = ", ".join(f"{count} {name}" for name, count in counts.items())
    print(f"{source}: removed {summary}; {len(text) - len(result)} of {len(text)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
