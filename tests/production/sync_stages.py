#!/usr/bin/env python3
# ============================================================================
# sync_stages.py      Cell variants and cell models for the timed runs
# ============================================================================

import argparse
import glob
import re
import sys

# Setup and hold of the data pin against the clock, the one check that
# the crossing may break
CHECK = re.compile(r"(\$(?:setuphold|setup|hold)\s*\(\s*(?:posedge|negedge)\s+CLK)(\s*,\s*(?:posedge|negedge)\s+D\s*,)")


def fail(message):
    sys.exit(f"sync_stages.py: {message}")


# Instance names of the synchronizer in the RTL
def wrapper_instances(rtl_folder, wrapper):
    instance = re.compile(r"^\s*" + wrapper + r"\s*(?:#\s*\([^;]*?\))?\s+(\w+)\s*\(", re.MULTILINE | re.DOTALL)
    names = set()
    for path in sorted(glob.glob(f"{rtl_folder}/*.sv")):
        with open(path) as source:
            names.update(instance.findall(source.read()))
    if not names:
        fail(f"no instance of {wrapper} in {rtl_folder}")
    return names


# First stages of the flattened netlist: CELL \PATH.INSTANCE.meta$... (
def first_stages(netlist, names):
    stages = []
    for match in re.finditer(r"^\s*(\w+)\s+\\(\S+)\s+\(", netlist, re.MULTILINE):
        cell, name = match.groups()
        parts = name.split("$", 1)[0].split(".")
        if len(parts) >= 2 and parts[-1] == "meta" and parts[-2] in names:
            stages.append((cell, name, match.start(1)))
    found = {name.split("$", 1)[0].split(".")[-2] for cell, name, start in stages}
    if found != names:
        fail(f"no first stage found for {', '.join(sorted(names - found))}")
    return stages


# The first stages that the run record lists: instance and cell
def read_listed(path):
    listed = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                fail(f"{path}, line {number}: expected an instance and its cell")
            listed.add(tuple(words))
    return listed


LISTED_HEADER = """\
# ============================================================================
# sync_first_stages.txt      Synchronizer first stages of the final netlist
# ============================================================================

# Written by tests/production/sync_stages.py --write from {netlist}
# (make production-sync-first-stages), and committed so that a layout change
# that adds, drops or swaps a first stage fails the timed runs until the list
# is written again.

"""


def write_listed(path, stages, netlist):
    with open(path, "w") as handle:
        handle.write(LISTED_HEADER.format(netlist=netlist))
        handle.write(f"# {'instance':<60} cell\n")
        for cell, name, start in sorted(stages, key=lambda stage: stage[1]):
            handle.write(f"{name:<62} {cell}\n")


def variant_name(cell):
    return f"{cell}_sync_stage"


# The kit's model with its name changed and its checks of D enabled by
# the bench's sync_checks. The clock, reset and scan pins keep their checks.
def variant_model(models, cell, enable):
    match = re.search(r"^module\s+" + cell + r"\s*\(.*?^endmodule", models, re.MULTILINE | re.DOTALL)
    if match is None:
        fail(f"no model of {cell}")
    text = match.group(0)
    text = re.sub(r"^module\s+" + cell, "module " + variant_name(cell), text, count=1)
    text, count = CHECK.subn(r"\1 &&& sync_checks\2", text)
    if count == 0:
        fail(f"{cell} has no check of D against CLK")
    declaration = f"\n\twire sync_checks = {enable};\n"
    text = text.replace(";", ";" + declaration, 1)
    return text, count


# The kit's model of a three-state pad times the data path alone, so the
# SDF's enable path has nothing to land on. The copy adds that path.
def enable_path_model(models, cell, enable, pad):
    match = re.search(r"^module\s+" + cell + r"\s*\(.*?^endmodule", models, re.MULTILINE | re.DOTALL)
    if match is None:
        fail(f"no model of {cell}")
    text = re.sub(r"^module\s+" + cell, "module " + enable_variant_name(cell), match.group(0), count=1)
    if re.search(r"\(\s*" + enable + r"\s*=>\s*" + pad + r"\s*\)", text):
        fail(f"{cell} already has a path from {enable} to {pad}")
    text, count = re.subn(r"^(\s*)endspecify", rf"\1\t({enable} => {pad}) = 0;\n\1endspecify", text, count=1, flags=re.MULTILINE)
    if count == 0:
        fail(f"{cell} has no specify block")
    return text


def enable_variant_name(cell):
    return f"{cell}_enable_path"


def sdf_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# The simulator resolves INTERCONNECT only at a cell's pins, so a behavioural model
# whose inputs carry routed wires is compiled as a cell
def cell_model(path):
    with open(path) as source:
        text = source.read()
    if "`celldefine" in text:
        fail(f"{path} is a cell already")
    return f"// Generated by tests/production/sync_stages.py from {path}\n`celldefine\n{text}`endcelldefine\n"


# The kit's SRAM Liberty times read data from the functional clock alone,
# and the models' BIST clock paths keep their default of 1 ns. Where both
# clock pins hang on one wire, the BIST clock path takes the functional
# clock's delays, so that BIST reads are timed as the timer times them.
IOPATH_CLOCK = re.compile(r"^(\s*\(IOPATH )([AB])_CLK (\2_DOUT\[\d+\] .*)$")


def bist_clock_paths(lines):
    sources = {}
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "(INTERCONNECT":
            sources[words[2]] = words[1]
    added = []
    macros = set()
    instance = None
    for line in lines:
        match = re.match(r"\s*\(INSTANCE\s+(\S+)\)", line)
        if match:
            instance = match.group(1)
        match = IOPATH_CLOCK.match(line)
        if match:
            port = match.group(2)
            clock = sources.get(f"{instance}/{port}_CLK")
            if clock is None or sources.get(f"{instance}/{port}_BIST_CLK") != clock:
                fail(f"{instance}: {port}_CLK and {port}_BIST_CLK are not on one wire")
            added.append((line, f"{match.group(1)}{port}_BIST_CLK {match.group(3)}\n"))
            macros.add(instance)
    result = []
    extra = dict(added)
    for line in lines:
        result.append(line)
        if line in extra:
            result.append(extra[line])
    return result, len(added), len(macros)


# Instances of one cell type in the flattened netlist
def instances_of(netlist, cell):
    return [(cell, match.group(2).lstrip("\\"), match.start(1))
            for match in re.finditer(r"^\s*(" + cell + r")\s+(\\\S+|\w+)\s+\(", netlist, re.MULTILINE)]


def main():
    parser = argparse.ArgumentParser(description="Write the netlist, SDF and model copies of a timed run.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--wrapper", default="sync_bit")
    parser.add_argument("--enable", default="vector_tb.sync_checks", help="signal that enables the checks")
    parser.add_argument("--models", help="the kit's standard cell models")
    parser.add_argument("--pad-models", help="the kit's pad models, for --enable-path")
    parser.add_argument("--enable-path", nargs=3, action="append", default=[], metavar=("CELL", "ENABLE", "PAD"),
                        help="three-state pad whose copy gains the path from ENABLE to PAD")
    parser.add_argument("--cell-model", action="append", default=[], help="behavioural model copied as a cell")
    parser.add_argument("--bist-clock-paths", action="store_true", help="give the SRAMs' BIST clock paths the functional clock's delays")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", nargs="*", default=[], help="SDF files, each copied to OUTPUT_FOLDER")
    parser.add_argument("--output", help="folder for the netlist, SDF copies and variant models")
    parser.add_argument("--list", help="file that lists the changed instances and models")
    parser.add_argument("--expected", help="file of the first stages whose checks may be waived")
    parser.add_argument("--write", metavar="FILE", help="write the netlist's first stages as the list to expect")
    arguments = parser.parse_args()
    if not arguments.write:
        missing = [name for name in ("models", "output", "list", "expected") if getattr(arguments, name) is None]
        if missing:
            parser.error("the run needs " + ", ".join(f"--{name}" for name in missing))

    names = wrapper_instances(arguments.rtl, arguments.wrapper)
    with open(arguments.netlist) as source:
        netlist = source.read()
    stages = first_stages(netlist, names)

    if arguments.write:
        write_listed(arguments.write, stages, arguments.netlist)
        print(f"wrote {arguments.write}: {len(stages)} first stages of {arguments.netlist}")
        return

    # Exactly the listed first stages
    found = {(name, cell) for cell, name, start in stages}
    listed = read_listed(arguments.expected)
    if found != listed:
        for name, cell in sorted(found - listed):
            print(f"not listed  {name}  {cell}")
        for name, cell in sorted(listed - found):
            print(f"not found   {name}  {cell}")
        fail(f"the first stages differ from {arguments.expected}")

    # Pads that gain their enable path
    pads = []
    if arguments.enable_path:
        if not arguments.pad_models:
            fail("--enable-path needs --pad-models")
        with open(arguments.pad_models) as source:
            pad_models = source.read()
        for cell, enable, pad in arguments.enable_path:
            found = instances_of(netlist, cell)
            if not found:
                fail(f"no instance of {cell}")
            pads.extend(found)

    # Netlist copy with the variants' cell types
    renames = [(cell, name, start, variant_name(cell)) for cell, name, start in stages]
    renames += [(cell, name, start, enable_variant_name(cell)) for cell, name, start in pads]
    pieces = []
    last = 0
    for cell, name, start, variant in sorted(renames, key=lambda rename: rename[2]):
        pieces.append(netlist[last:start])
        pieces.append(variant)
        last = start + len(cell)
    pieces.append(netlist[last:])
    netlist_name = arguments.netlist.rsplit("/", 1)[-1]
    with open(f"{arguments.output}/{netlist_name}", "w") as target:
        target.write("".join(pieces))

    # Variant models
    with open(arguments.models) as source:
        models = source.read()
    with open(f"{arguments.output}/sync_stage_cells.v", "w") as target:
        target.write(f"// Generated by tests/production/sync_stages.py from {arguments.models}\n")
        if arguments.enable_path:
            target.write(f"// and {arguments.pad_models}\n")
        target.write("`timescale 1ns/10ps\n`celldefine\n")
        waived = {}
        for cell in sorted({cell for cell, name, start in stages}):
            text, waived[cell] = variant_model(models, cell, arguments.enable)
            target.write(text + "\n\n")
        for cell, enable, pad in arguments.enable_path:
            target.write(enable_path_model(pad_models, cell, enable, pad) + "\n\n")
        target.write("`endcelldefine\n")

    # Behavioural models as cells
    for path in arguments.cell_model:
        with open(f"{arguments.output}/{path.rsplit('/', 1)[-1]}", "w") as target:
            target.write(cell_model(path))

    # SDF copies with the variants' cell types
    instances = {sdf_escape(name): (cell, variant) for cell, name, start, variant in renames}
    for path in arguments.sdf:
        renamed = 0
        with open(path) as source:
            lines = source.readlines()
        for index, line in enumerate(lines):
            match = re.match(r"\s*\(INSTANCE\s+(\S+)\)", line)
            if match and match.group(1) in instances and index > 0:
                cell, variant = instances[match.group(1)]
                changed = lines[index - 1].replace(f'"{cell}"', f'"{variant}"')
                if changed == lines[index - 1]:
                    fail(f"{path}: no CELLTYPE {cell} above {match.group(1)}")
                lines[index - 1] = changed
                renamed += 1
        if renamed != len(renames):
            fail(f"{path}: {renamed} of {len(renames)} changed instances found")
        if arguments.bist_clock_paths:
            lines, paths, macros = bist_clock_paths(lines)
            if paths == 0:
                fail(f"{path}: no SRAM read path")
            report_paths = f"bist clock paths  {paths} on {macros} macros"
        with open(f"{arguments.output}/{path.rsplit('/', 1)[-1]}", "w") as target:
            target.writelines(lines)

    report = [f"sync stage  {name}  {cell} -> {variant_name(cell)}, {waived[cell]} checks of D waivable"
              for cell, name, start in sorted(stages, key=lambda stage: stage[1])]
    report += [f"enable path  {name}  {cell} -> {enable_variant_name(cell)}" for cell, name, start in pads]
    report += [f"cell model  {path}" for path in arguments.cell_model]
    if arguments.bist_clock_paths and arguments.sdf:
        report.append(report_paths)
    with open(arguments.list, "w") as target:
        target.writelines(line + "\n" for line in report)
    for line in report:
        print(line)


if __name__ == "__main__":
    main()
