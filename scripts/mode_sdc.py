#!/usr/bin/env python3
# ============================================================================
# mode_sdc.py      One self-contained SDC per signed-off mode
# ============================================================================

import argparse
import pathlib
import re
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def inline(path, seen):
    """The lines of an SDC file with each sourced file written in its place."""
    if path in seen:
        sys.exit(f"mode_sdc.py: {path} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            sourced = pathlib.Path(match.group(1))
            if not sourced.is_file():
                sys.exit(f"mode_sdc.py: {path} sources {sourced}, which is missing")
            lines.append(f"# ---- {sourced} ----")
            lines.extend(inline(sourced, seen | {path}))
            lines.append(f"# ---- end of {sourced} ----")
        else:
            lines.append(line)
    return lines


# The modes of a configuration and of the files that it includes, whose
# paths are given from the top of the project
def read_modes(path, seen):
    if path in seen:
        sys.exit(f"mode_sdc.py: {path} is included twice")
    seen.add(path)
    with open(path, "rb") as file:
        config = tomllib.load(file)
    modes = list(config.get("mode", []))
    for included in config.get("include", []):
        modes.extend(read_modes(included, seen))
    return modes


def main():
    parser = argparse.ArgumentParser(description="One self-contained SDC per signed-off mode")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[mode]] lists")
    parser.add_argument("--output", required=True, help="folder for the files")
    parser.add_argument("--prefix", default="", help="start of each file's name, before the mode")
    arguments = parser.parse_args()

    modes = read_modes(arguments.config, set())
    names = [mode["name"] for mode in modes]
    if len(set(names)) != len(names):
        sys.exit(f"mode_sdc.py: {arguments.config} lists a mode twice: {', '.join(names)}")
    if not modes:
        sys.exit(f"mode_sdc.py: {arguments.config} lists no mode")

    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        lines = [
            f"# Mode {mode['name']} of chimes_chip, as signed off.",
            f"# Written from {', '.join(mode['sdc'])} with every sourced file in its place.",
            "",
        ]
        for sdc in mode["sdc"]:
            lines.extend(inline(pathlib.Path(sdc), set()))
        if any(line.lstrip().startswith("set_driving_cell") for line in lines):
            sys.exit(f"mode_sdc.py: mode {mode['name']} sets a driving cell, which ties the views to one library")
        path = output / f"{arguments.prefix}{mode['name']}.sdc"
        path.write_text("\n".join(lines) + "\n")
        print(f"{path}: {len(lines)} lines")


if __name__ == "__main__":
    main()
