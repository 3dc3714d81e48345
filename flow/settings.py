# Flow settings reader

import os
import re

REFERENCE = re.compile(r"\$[({](\w+)[)}]")
ASSIGNMENT = re.compile(r"^(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)$")


def expand(text, values):
    """Replace $(NAME) by the setting or the environment, and drop make functions."""
    def lookup(match):
        name = match.group(1)
        if name in values:
            return expand(values[name], values)
        return os.environ.get(name, "")
    return REFERENCE.sub(lookup, text)


def read(path, overrides=None):
    """Read the plain assignments of a make file, in order, with ?= and += as make has them."""
    values = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = ASSIGNMENT.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and (name in values or name in os.environ):
            continue
        if operator == "+=":
            value = (values.get(name, "") + " " + value).strip()
        values[name] = value
    values.update(overrides or {})
    return {name: expand(value, values) for name, value in values.items()}


def numbers(text):
    return [float(word) for word in text.split()]
