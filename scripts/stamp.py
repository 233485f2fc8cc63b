#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py: content hash of a stage's inputs
# ----------------------------------------------------------------------------

"""Rewrite STAMP only when the hash of the inputs changes.

Usage: stamp.py STAMP [NAME=VALUE ...] [FILE ...] [FILE@SECTION ...]

FILE@SECTION hashes a Tcl settings file from its start up to and including
the ruled section titled SECTION, so a later stage's settings never redo an
earlier stage.
"""

import hashlib
import os
import re
import sys


def settings_upto(path, section):
    text = open(path).read()
    titles = list(re.finditer(r"^# =+\n# (.+)\n# =+\n", text, re.M))
    for index, title in enumerate(titles):
        if title.group(1).strip() == section:
            end = titles[index + 1].start() if index + 1 < len(titles) else len(text)
            return text[:end].encode()
    sys.exit(f"stamp.py: no section '{section}' in {path}")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    stamp = sys.argv[1]
    lines = []
    for item in sys.argv[2:]:
        if "=" in item and not os.path.exists(item):
            lines.append(item)
            continue
        path, _, section = item.partition("@")
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        data = settings_upto(path, section) if section else open(path, "rb").read()
        lines.append(f"{hashlib.sha256(data).hexdigest()}  {item}")
    content = "\n".join(lines) + "\n"

    if os.path.isfile(stamp) and open(stamp).read() == content:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(content)
    os.replace(stamp + ".tmp", stamp)
    print(f"stamp: {stamp} changed")


main()
