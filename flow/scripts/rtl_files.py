#!/usr/bin/env python3
"""Print the RTL files that a module needs, itself first.

Every module lives in a file named after it, so a word in a file that names
another file of the folder is taken as an instance of that module.
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_files.py RTL_DIR TOP")
    folder = Path(sys.argv[1])
    top = sys.argv[2]
    files = {path.stem: path for path in sorted(folder.glob("*.v"))}
    if top not in files:
        sys.exit(f"rtl_files.py: no {top}.v in {folder}")

    comment = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
    needed = [top]
    for name in needed:
        text = comment.sub(" ", files[name].read_text())
        for word in sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", text))):
            if word in files and word not in needed:
                needed.append(word)

    print(" ".join(str(files[name].absolute()) for name in needed))


if __name__ == "__main__":
    main()
