#!/usr/bin/env python3
"""Bench sources: an element of an unpacked array of queues is changed in place only through constant indexes.

Verilator 5.046, which the sign-off's bench check builds the bench with, changes the wrong queues when a queue
method that changes its queue (push_back, pop_front, insert, sort, ...) is called on an element of an unpacked
array of queues selected by an index that is not a constant, when such an element is written through a further
index, or when it is passed to a 'ref' argument: in a loop, int q[3][$]; q[n % 3].push_back(n) leaves every queue
with all values pushed before it. The four-state simulator gives the right queues. Reading such elements, and
assigning one whole (q[k] = {q[k], x}), give the right values in both. Verilator also returns the last element
for a queue slice that should be empty, such as q[1:$] of a queue of one. This check fails on any of the four forms.

usage: bench_queues.py FILE...
A line is printed for each form found, with its file and line; the last line is PASS or FAIL. A file that cannot
be read, or a run with no files, fails.
"""
import re
import sys

MUTATORS = ("push_back", "push_front", "pop_front", "pop_back", "insert", "delete", "sort", "rsort", "reverse",
            "shuffle")
BUILTIN_TYPES = ("bit", "logic", "reg", "int", "integer", "longint", "shortint", "byte", "string", "real", "time",
                 "chandle", "event")
CONSTANT_INDEX = re.compile(r"^\s*(\d+|\$|[A-Z][A-Z0-9_]*)\s*$")
ASSIGN = re.compile(r"\s*(=(?!=)|\+=|-=|\*=|/=|%=|&=|\|=|\^=|<<=|>>=|\+\+|--)")


def strip(text):
    """Comments and string literals become blanks; newlines stay, so that line numbers hold."""
    out = []
    i = 0
    n = len(text)
    while i < n:
        if text.startswith("//", i):
            j = text.find("\n", i)
            j = n if j < 0 else j
            out.append(" " * (j - i))
            i = j
        elif text.startswith("/*", i):
            j = text.find("*/", i + 2)
            if j < 0:
                raise ValueError("comment not closed")
            j += 2
            out.append("".join(c if c == "\n" else " " for c in text[i:j]))
            i = j
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            if j >= n:
                raise ValueError("string not closed")
            out.append('""' + " " * (j - i - 1))
            i = j + 1
        else:
            out.append(text[i])
            i += 1
    return "".join(out)


def matching(text, at, step):
    """Position of the bracket that matches text[at]: forward (step 1) from a '[', backward (step -1) from a ']'."""
    depth = 0
    i = at
    while 0 <= i < len(text):
        if text[i] == "[":
            depth += step
        elif text[i] == "]":
            depth -= step
        if depth == 0:
            return i
        i += step
    raise ValueError("unbalanced brackets")


def brackets_before(text, end):
    """Index expressions of the selects in the path that ends just before text[end], innermost last."""
    indexes = []
    i = end - 1
    while i >= 0:
        while i >= 0 and text[i].isspace():
            i -= 1
        if i >= 0 and text[i] == "]":
            j = matching(text, i, -1)
            indexes.insert(0, text[j + 1:i])
            i = j - 1
        elif i >= 0 and (text[i].isalnum() or text[i] in "_."):
            i -= 1
        else:
            break
    return indexes, i + 1


def routines(text):
    """(start, end) of each function and task body."""
    spans = []
    for match in re.finditer(r"\b(function|task)\b", text):
        closing = re.compile(r"\bend" + match.group(1) + r"\b")
        end = closing.search(text, match.end())
        if end is None:
            raise ValueError(match.group(1) + " not closed")
        if not any(start <= match.start() < stop for start, stop in spans):
            spans.append((match.start(), end.end()))
    return spans


def type_names(texts):
    names = set(BUILTIN_TYPES)
    for text in texts:
        names.update(re.findall(r"\btypedef\b[^;]*?\b(\w+)\s*;", text))
        names.update(re.findall(r"\bclass\s+(\w+)", text))
    return names


def declarations(text, types):
    """name -> number of unpacked dimensions before a queue dimension, for arrays of queues; 0 for other names."""
    declared = {}
    type_alt = "|".join(sorted(types, key=len, reverse=True))
    pattern = re.compile(r"(?:^|[;(,]|\bbegin\b)\s*(?:(?:input|output|inout|ref|const|static|automatic|local|"
                         r"protected|rand)\s+)*(?:" + type_alt + r")\b(?:\s*(?:signed|unsigned))?"
                         r"(?:\s*\[[^\]]*\])*\s+(\w+)\s*((?:\[[^\]]*\]\s*)*)")
    for match in pattern.finditer(text):
        dims = re.findall(r"\[([^\]]*)\]", match.group(2))
        if len(dims) >= 2 and dims[-1].strip() == "$" and all(d.strip() != "$" for d in dims[:-1]):
            declared[match.group(1)] = len(dims) - 1
        else:
            declared.setdefault(match.group(1), 0)
    return declared


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def main(paths):
    if not paths:
        print("bench_queues: FAIL no files given")
        return 1
    sources = {}
    for path in paths:
        try:
            with open(path) as handle:
                sources[path] = strip(handle.read())
        except (OSError, ValueError) as error:
            print(f"bench_queues: FAIL {path}: {error}")
            return 1
    types = type_names(sources.values())
    outer = {}
    spans = {}
    for path, text in sources.items():
        try:
            spans[path] = routines(text)
        except ValueError as error:
            print(f"bench_queues: FAIL {path}: {error}")
            return 1
        masked = list(text)
        for start, stop in spans[path]:
            masked[start:stop] = [c if c == "\n" else " " for c in text[start:stop]]
        for name, dims in declarations("".join(masked), types).items():
            if dims:
                outer[name] = dims

    found = []
    calls = 0
    for path, text in sources.items():
        try:
            # changing methods through a path with an index that is not a constant
            for match in re.finditer(r"\.\s*(" + "|".join(MUTATORS) + r")\s*\(", text):
                indexes, _ = brackets_before(text, match.start())
                if not indexes:
                    continue
                calls += 1
                loose = [index.strip() for index in indexes if not CONSTANT_INDEX.match(index)]
                if loose:
                    found.append((path, line_of(text, match.start()),
                                  f"{match.group(1)} through index {loose[0]} that is not a constant"))
            # queue slices up to the last element
            for match in re.finditer(r":\s*\$\s*\]", text):
                found.append((path, line_of(text, match.start()), "queue slice up to $, which may be empty"))
            # queues passed by reference
            for match in re.finditer(r"\bref\b[^;,)]*\[\s*\$\s*\]", text):
                found.append((path, line_of(text, match.start()), "queue argument passed by reference"))
            # writes to an element of an element
            for start, stop in [(0, len(text))] + spans[path]:
                body = text[start:stop]
                if (start, stop) == (0, len(text)):
                    local = {}
                    for rstart, rstop in spans[path]:
                        body = body[:rstart] + "".join(c if c == "\n" else " " for c in body[rstart:rstop]) \
                            + body[rstop:]
                    known = dict(outer)
                else:
                    local = declarations(body, types)
                    known = {name: dims for name, dims in outer.items() if name not in local}
                    known.update({name: dims for name, dims in local.items() if dims})
                for name, dims in known.items():
                    for match in re.finditer(r"(?<!\w)" + name + r"\s*\[", body):
                        indexes, after = selects_from(body, match.end() - 1)
                        if len(indexes) > dims and ASSIGN.match(body[after:]) \
                                and any(not CONSTANT_INDEX.match(index) for index in indexes[:dims]):
                            found.append((path, line_of(text, start + match.start()),
                                          f"element of {name} written through an index that is not a constant"))
        except ValueError as error:
            print(f"bench_queues: FAIL {path}: {error}")
            return 1

    for path, line, what in sorted(set(found)):
        print(f"bench_queues: {path}:{line}: {what}")
    if found:
        print(f"bench_queues: FAIL {len(set(found))} queue forms that Verilator may get wrong")
        return 1
    print(f"bench_queues: PASS {len(paths)} files, {calls} queue changes through selects, all through constant indexes")
    return 0


def selects_from(text, open_at):
    """Index expressions of the consecutive selects from text[open_at] == '[', and the position after them."""
    indexes = []
    i = open_at
    while i < len(text) and text[i] == "[":
        j = matching(text, i, 1)
        indexes.append(text[i + 1:j])
        i = j + 1
        while i < len(text) and text[i].isspace():
            i += 1
    return indexes, i


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
