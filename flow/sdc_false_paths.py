"""Find the false paths of SDC files that start at a reset port or pass a slice's reset pin."""

import fnmatch
import re
from pathlib import Path

RESET_PORTS = ("core_rst_n", "apb_rst_n")
SLICE_RESET_PINS = tuple(f"u_slice{index}/core_rst_n" for index in range(4))

FLAGS = {"-setup", "-hold", "-rise", "-fall", "-reset_path"}
FROM = {"-from", "-rise_from", "-fall_from"}
THROUGH = {"-through", "-rise_through", "-fall_through"}
TO = {"-to", "-rise_to", "-fall_to"}

# object queries and the options of theirs that take a value
QUERY_VALUES = {"-of_objects", "-filter", "-hsc"}
NOT_PORTS = {"get_clocks", "get_pins", "get_cells", "get_nets", "all_clocks", "all_registers", "all_outputs"}
NOT_PINS = {"get_clocks", "get_ports", "get_cells", "get_nets", "all_clocks", "all_registers", "all_inputs",
            "all_outputs"}

PAIRS = {"{": "}", "[": "]", '"': '"'}

# a continued line stays one command, and still counts as a line
CONTINUED = "\v"


class SdcError(ValueError):
    pass


def closing(text, index):
    """Index just past the brace, bracket or quote that closes the one at index."""
    opening = text[index]
    index += 1
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
        elif char == PAIRS[opening]:
            return index + 1
        elif char == "{" and opening != '"' or char == "[" and opening != "{" or char == '"' and opening == "[":
            index = closing(text, index)
        else:
            index += 1
    raise SdcError(f"unclosed {opening}")


def commands(text, first_line=1):
    """The commands of a Tcl script as (line, words, line of each word), comments left out."""
    text = text.replace("\\\n", CONTINUED)
    result = []
    index, line = 0, first_line
    while index < len(text):
        char = text[index]
        if char in " \t\r\n;" + CONTINUED:
            line += char in "\n" + CONTINUED
            index += 1
            continue
        if char == "#":
            end = text.find("\n", index)
            end = len(text) if end < 0 else end
            line += text.count(CONTINUED, index, end)
            index = end
            continue

        start_line = line
        words, lines = [], []
        while index < len(text) and text[index] not in "\n;":
            char = text[index]
            if char in " \t\r" + CONTINUED:
                line += char == CONTINUED
                index += 1
                continue
            start = index
            if char in "{\"":
                index = closing(text, index)
            else:
                while index < len(text) and text[index] not in " \t\r\n;" + CONTINUED:
                    if text[index] == "[":
                        index = closing(text, index)
                    else:
                        index += 2 if text[index] == "\\" else 1
            words.append(text[start:index])
            lines.append(line)
            line += sum(text.count(mark, start, index) for mark in "\n" + CONTINUED)
        result.append((start_line, words, lines))
    return result


def unquote(word):
    if len(word) >= 2 and (word[0], word[-1]) in (("{", "}"), ('"', '"')):
        return word[1:-1]
    return word


def names_object(word, wanted, query, excluded):
    """Whether an object argument can name one of the wanted names."""
    if "$" in word:
        raise SdcError(f"a variable in {word}")
    word = word.strip()
    if word.startswith("[") and word.endswith("]"):
        inner = commands(word[1:-1])
        if len(inner) != 1:
            raise SdcError(f"unread object query {word}")
        name, *arguments = inner[0][1]
        if name == "list":
            return any(names_object(argument, wanted, query, excluded) for argument in arguments)
        if name in excluded:
            return False
        if name == "all_inputs" and query == "get_ports":
            return True
        if name != query:
            raise SdcError(f"unread object query {name}")
        patterns, regexp, nocase, hierarchical, filters = [], False, False, False, []
        position = 0
        while position < len(arguments):
            argument = arguments[position]
            if argument in QUERY_VALUES:
                if argument == "-filter" and position + 1 < len(arguments):
                    filters.append(unquote(arguments[position + 1]))
                position += 2
                continue
            if argument.startswith("-"):
                regexp |= argument == "-regexp"
                nocase |= argument == "-nocase"
                hierarchical |= argument == "-hierarchical"
            elif argument.startswith("["):
                raise SdcError(f"unread pattern {argument}")
            else:
                patterns += unquote(argument).split()
            position += 1
        leaves = {item.rsplit("/", 1)[-1] for item in wanted}
        if any(leaf in text for leaf in leaves for text in filters):
            return True
        return any(matches(pattern, item, regexp, nocase, hierarchical) for pattern in patterns for item in wanted)
    return any(matches(pattern, item, False, False, False) for pattern in unquote(word).split() for item in wanted)


def matches(pattern, name, regexp, nocase, hierarchical):
    flags = re.IGNORECASE if nocase else 0
    candidates = [name, name.rsplit("/", 1)[-1]] if hierarchical else [name]
    for candidate in candidates:
        if regexp and re.fullmatch(pattern, candidate, flags):
            return True
        if not regexp and re.fullmatch(fnmatch.translate(pattern.replace("\\", "")), candidate, flags):
            return True
    return False


def forbidden(words):
    """Whether a set_false_path command cuts a path from a reset port or through a slice's reset pin."""
    options = set()
    sources, passes = [], []
    position = 1
    while position < len(words):
        word = words[position]
        if word in FLAGS:
            options.add(word)
            position += 1
        elif word in FROM | THROUGH | TO | {"-comment"}:
            if position + 1 >= len(words):
                raise SdcError(f"{word} without a value")
            if word in FROM:
                sources.append(words[position + 1])
            elif word != "-comment":
                passes.append(words[position + 1])
            position += 2
        else:
            raise SdcError(f"unread argument {word}")
    if "-hold" in options and "-setup" not in options:
        return False
    return (any(names_object(word, RESET_PORTS, "get_ports", NOT_PORTS) for word in sources)
            or any(names_object(word, SLICE_RESET_PINS, "get_pins", NOT_PINS) for word in passes))


def scan(text, path, root, found, seen, first_line=1):
    for line, words, lines in commands(text, first_line):
        if words[0] == "set_false_path":
            try:
                if forbidden(words):
                    found.append((path, line))
            except SdcError as error:
                raise SdcError(f"{path}:{line}: {error}") from None
            continue
        if words[0] == "source":
            if len(words) != 2 or "$" in words[1] or "[" in words[1]:
                raise SdcError(f"{path}:{line}: unread source command")
            read(Path(root, unquote(words[1])), root, found, seen)
            continue

        # bodies of loops, conditions and procedures
        for word, word_line in zip(words, lines):
            if "set_false_path" not in word:
                continue
            if not word.startswith("{"):
                raise SdcError(f"{path}:{line}: a false path inside {words[0]} that is not read")
            scan(word[1:-1], path, root, found, seen, word_line)


def read(path, root, found, seen):
    path = Path(path)
    if path.resolve() in seen:
        return
    seen.add(path.resolve())
    try:
        text = path.read_text()
    except OSError as error:
        raise SdcError(f"cannot read {path}: {error.strerror}") from None
    scan(text, path, root, found, seen)


def reset_false_paths(files, root):
    """(file, line) of every forbidden false path in the files and the files they source."""
    found, seen = [], set()
    for path in files:
        read(path, root, found, seen)
    return found
