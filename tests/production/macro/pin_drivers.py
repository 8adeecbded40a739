#!/usr/bin/env python3
# ============================================================================
# pin_drivers.py      Stuck-at faults on the drivers of named macro pins
# ============================================================================
#
# Reads the final netlist, finds the net on each named pin of a macro
# instance (a bus bit is counted from the right of its concatenation, as
# Verilog does), finds the standard cell whose output drives that net, and
# writes both stuck-at faults on that output in the fault simulator's
# notation ("CELL/PIN sa0"). It also lists every other load of the net, so
# that the record can say whether the fault reaches anything but the macro.
# A pin that is not connected, a net without one driving cell output, or a
# driver that is not a standard cell stops the script.
#
# Usage: pin_drivers.py --netlist FILE --pin INSTANCE/PIN[BIT] ... --out FILE
#        [--report FILE]

import argparse
import re
import sys

# Output pins of the kit's standard cells that can drive a macro input
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = [strip_name(part) for part in text[1:-1].split(",")]
        return parts
    return [strip_name(text)]


def read_instances(path):
    """Yield (cell, instance, {pin: [nets, MSB first]}) for each instance."""
    with open(path) as handle:
        text = handle.read()
    body = text.split(";")
    for statement in body:
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output",
                                                  "wire", "inout", "assign", "//")):
            continue
        match = INSTANCE_RE.match(statement)
        if not match:
            continue
        cell, instance, pins_text = match.group(1), strip_name(match.group(2)), match.group(3)
        pins = {}
        for pin_match in PIN_RE.finditer(pins_text.strip()):
            pins[pin_match.group(1)] = split_concatenation(pin_match.group(2))
        yield cell, instance, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pin", action="append", required=True,
                        help="INSTANCE/PIN or INSTANCE/PIN[BIT] of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()

    wanted = []
    for spec in options.pin:
        match = re.match(r"^(.+)/(\w+)(?:\[(\d+)\])?$", spec)
        if not match:
            sys.exit(f"pin_drivers: cannot read pin {spec}")
        wanted.append((spec, match.group(1), match.group(2),
                       None if match.group(3) is None else int(match.group(3))))

    instances = list(read_instances(options.netlist))
    by_name = {instance: (cell, pins) for cell, instance, pins in instances}

    nets = {}
    for spec, instance, pin, bit in wanted:
        if instance not in by_name:
            sys.exit(f"pin_drivers: no instance {instance} in {options.netlist}")
        cell, pins = by_name[instance]
        if pin not in pins:
            sys.exit(f"pin_drivers: {instance} ({cell}) has no connection on {pin}")
        bus = pins[pin]
        if bit is None:
            if len(bus) != 1:
                sys.exit(f"pin_drivers: {spec} is a bus of {len(bus)} bits; name a bit")
            net = bus[0]
        else:
            if bit >= len(bus):
                sys.exit(f"pin_drivers: {spec}: the bus has {len(bus)} bits")
            net = bus[len(bus) - 1 - bit]
        if not net or net.startswith(("1'b", "'")):
            sys.exit(f"pin_drivers: {spec} is tied or open ({net!r})")
        nets[spec] = net

    drivers = {spec: [] for spec in nets}
    loads = {spec: [] for spec in nets}
    for cell, instance, pins in instances:
        for pin, bus in pins.items():
            for position, net in enumerate(bus):
                for spec, wanted_net in nets.items():
                    if net != wanted_net:
                        continue
                    if len(bus) == 1 and pin in OUTPUT_PINS and cell.startswith("sg13g2_"):
                        drivers[spec].append((cell, instance, pin))
                    else:
                        label = pin if len(bus) == 1 else f"{pin}[{len(bus) - 1 - position}]"
                        loads[spec].append((cell, instance, label))

    faults = []
    lines = []
    for spec, instance, pin, bit in wanted:
        if len(drivers[spec]) != 1:
            sys.exit(f"pin_drivers: {spec} (net {nets[spec]}) has {len(drivers[spec])} driving cell outputs")
        cell, driver, driver_pin = drivers[spec][0]
        for value in (0, 1):
            faults.append(f"{driver}/{driver_pin} sa{value}")
        others = [load for load in loads[spec]
                  if load[1] != instance and load[0] != "sg13g2_antennanp"]
        diodes = sum(1 for load in loads[spec] if load[0] == "sg13g2_antennanp")
        lines.append(f"{spec}  net {nets[spec]}  driver {driver}/{driver_pin} ({cell})  "
                     f"diodes {diodes}  other loads "
                     + (", ".join(f"{load[1]}/{load[2]} ({load[0]})" for load in others) or "none"))

    with open(options.out, "w") as handle:
        handle.write("# Generated by tests/production/macro/pin_drivers.py; do not edit.\n")
        for fault in faults:
            handle.write(fault + "\n")
    report = "\n".join(lines) + "\n"
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("# Generated by tests/production/macro/pin_drivers.py; do not edit.\n")
            handle.write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
