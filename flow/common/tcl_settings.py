# ----------------------------------------------------------------------------
# tcl_settings.py
# Reads a settings file of plain Tcl set lines
# ----------------------------------------------------------------------------

import re

SET_LINE = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(;#.*)?$")


def read_settings(path):
    """Returns the values by name; any other line is an error."""
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = SET_LINE.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: not a plain set line: {text}")
            word = match.group(2)
            if word.startswith("{"):
                values[match.group(1)] = word[1:-1].split()
                continue
            try:
                values[match.group(1)] = float(word) if re.search(r"[.eE]", word) else int(word)
            except ValueError:
                values[match.group(1)] = word
    return values
