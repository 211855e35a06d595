#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# work_folder.py - removes a work folder, never through a link
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys
from pathlib import Path

BUILD = Path(__file__).resolve().parent.parent / "build"


class Refused(Exception):
    pass


def real_path(path):
    """The real path of a folder below build/, which must not be or pass through a link.

    build/ itself may be a link to a cache folder; nothing below it may.
    """
    given = Path(path)
    if ".." in given.parts:
        raise Refused(f"{path} holds '..'")
    absolute = Path(os.path.abspath(given))
    real_build = BUILD.resolve()
    for base in (BUILD, real_build):
        if absolute.is_relative_to(base):
            rest = absolute.relative_to(base)
            break
    else:
        raise Refused(f"{path} is not below {BUILD}")
    if not rest.parts:
        raise Refused(f"{path} is the build folder itself")

    current = real_build
    for part in rest.parts:
        current = current / part
        if current.is_symlink():
            raise Refused(f"{path} passes through the link {current} -> {os.readlink(current)}")
        if not current.exists():
            break
    return real_build / rest


def remove(path):
    """Remove the folder at exactly this path; links inside it are removed, not followed."""
    target = real_path(path)
    if target.is_dir():
        shutil.rmtree(target)
    elif target.exists():
        raise Refused(f"{path} is not a folder")
    return target


def main():
    parser = argparse.ArgumentParser(description="Remove work folders below build/, refusing any link on the way.")
    parser.add_argument("folders", nargs="+")
    options = parser.parse_args()
    try:
        for folder in options.folders:
            remove(folder)
    except Refused as error:
        print(f"work_folder: refused: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
