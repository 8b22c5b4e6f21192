#!/usr/bin/env python3
# Supply current per tap pin

import argparse
import csv
import os
import re
import sys

LOAD_SCALE = 1.25


class ReportError(Exception):
    pass


def read_pins(path, nets):
    """Pin rectangles of each supply net in um, from the PINS section of a DEF"""
    pins = {net: [] for net in nets}
    dbu = None
    text = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("PINS"):
                for pin_line in lines:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                break
    if dbu is None:
        raise ReportError(f"{path} has no UNITS line")
    if not text:
        raise ReportError(f"{path} has no PINS section")

    for statement in " ".join(text).split(" ;"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-" or fields[1] not in nets:
            continue
        net = fields[1]
        for port in re.split(r"\+ PORT\b", statement)[1:]:
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shape or not place:
                raise ReportError(f"{path}: a port of {net} has no single rectangle and place")
            if place.group(3) != "N":
                raise ReportError(f"{path}: a port of {net} is placed {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(shape.group(i)) for i in range(2, 6))
            pins[net].append((shape.group(1), (x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu))
    for net in nets:
        if not pins[net]:
            raise ReportError(f"{path} has no pin of {net}")
    return pins


def tap_currents(path, pins):
    """Current through the via rows whose upper node lies on a pin, summed per pin"""
    sums = [0.0] * len(pins)
    rows = [0] * len(pins)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1].strip() != "Current":
            raise ReportError(f"{path}: header is {header}")
        for row in reader:
            if len(row) != 7:
                raise ReportError(f"{path}:{reader.line_num}: {len(row)} fields, not 7")
            if row[0] == row[3]:
                continue
            try:
                nodes = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                current = abs(float(row[6]))
            except ValueError:
                raise ReportError(f"{path}:{reader.line_num}: not a number in {','.join(row)}")
            for layer, x, y in nodes:
                for index, (pin_layer, x0, y0, x1, y1) in enumerate(pins):
                    if layer == pin_layer and x0 <= x <= x1 and y0 <= y <= y1:
                        sums[index] += current
                        rows[index] += 1
    return sums, rows


def main():
    parser = argparse.ArgumentParser(description="Current entering at each supply pin, from the drop analysis")
    parser.add_argument("--ir-dir", required=True, help="folder of NET.current.csv")
    parser.add_argument("--def", dest="layout_def", required=True, help="final DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.layout_def):
            raise ReportError(f"no layout DEF at {arguments.layout_def}")
        pins = read_pins(arguments.layout_def, arguments.nets)
        print(f"taps: pins from {arguments.layout_def}, currents from {arguments.ir_dir}, "
              f"last column at {LOAD_SCALE} times the analysed load")
        for net in arguments.nets:
            path = os.path.join(arguments.ir_dir, f"{net}.current.csv")
            if not os.path.isfile(path):
                raise ReportError(f"no current file {path}")
            net_pins = sorted(pins[net], key=lambda pin: pin[1])
            sums, rows = tap_currents(path, net_pins)
            for tap, (pin, current, count) in enumerate(zip(net_pins, sums, rows), 1):
                if count == 0:
                    raise ReportError(f"{net} tap {tap}: no via row under the pin at x {pin[1]:.2f} um")
                print(f"taps: {net} tap {tap}  x {pin[1]:8.2f} to {pin[3]:8.2f} um  {count:5d} via rows  "
                      f"{1000 * current:6.1f} mA  {1000 * LOAD_SCALE * current:6.1f} mA")
            print(f"taps: {net} all taps  {1000 * sum(sums):6.1f} mA  {1000 * LOAD_SCALE * sum(sums):6.1f} mA")
    except (ReportError, OSError) as error:
        print(f"taps: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
