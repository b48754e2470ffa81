"""Floorplan check helpers, run under openroad -python."""

import os
import re

import odb


def read_settings(paths, settings=None):
    """Read make assignments, following includes beside the including file."""
    settings = {} if settings is None else settings
    for path in paths:
        with open(path) as handle:
            for line in handle:
                included = re.match(r"\s*include\s+\$\([A-Z_]+\)/(\S+)", line)
                if included:
                    read_settings([os.path.join(os.path.dirname(path), included.group(1))], settings)
                    continue
                match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        self.count += 1
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def wire_layers(net):
    """Layer of every segment and via in the routed wire of a signal net."""
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            yield layer


def supply_pin_layers(block):
    return {box.getTechLayer().getName()
            for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes()}
