"""Fit wire capacitance and resistance by layer to the kit's extraction of a routed stage of cfe.

Run by `make rc-fit` under OpenROAD's Python, on a routed database and the nominal SPEF that
flow/extract.tcl wrote for it (the typical corner's, whose capacitance is not scaled). Each signal
net's extracted capacitance and resistance are fitted, by least squares, to its routed length on each
of Metal2 to Metal5 and its count of cuts. The figures are the source of the estimate in
flow/load.tcl. The fit fails when a net cannot be read, when too few nets match, or when a figure
comes out negative.
"""

import argparse
import re
import sys

import odb
from openroad import Design, Tech

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def fail(message):
    print(f"FAIL rc_fit: {message}")
    sys.exit(1)


def routed_lengths(block):
    """Length in um on each signal layer, and the count of cuts, of every routed signal net."""
    lengths = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        by_layer = dict.fromkeys(LAYERS, 0.0)
        cuts = 0
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    cuts += 1
                    continue
                layer = box.getTechLayer().getName()
                if layer in by_layer:
                    by_layer[layer] += max(box.getDX(), box.getDY()) / 1000.0
        lengths[net.getName()] = (net.getSigType(), [by_layer[layer] for layer in LAYERS] + [cuts])
    return lengths


def spef_totals(path):
    """Total capacitance in fF and the sum of resistances in ohm of each net in a SPEF file."""
    names = {}
    capacitance = {}
    resistance = {}
    c_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit != "PF":
                    fail(f"{path}: C_UNIT in {unit}, not PF")
                c_scale = float(value) * 1000.0
            elif line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
                fail(f"{path}: R_UNIT is not 1 OHM")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"^\*\d+ \S", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                if c_scale is None or len(fields) != 3:
                    fail(f"{path}: cannot read {line.strip()}")
                net = names.get(fields[1], fields[1].replace("\\", ""))
                capacitance[net] = float(fields[2]) * c_scale
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: cannot read resistor {line.strip()}")
                resistance[net] += float(fields[3])
    return capacitance, resistance


def least_squares(rows, values):
    """Solve the normal equations by Gaussian elimination with partial pivoting."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            fail(f"no nets on {(LAYERS + ('cuts',))[column]}, so its figure cannot be fitted")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(column + 1, size):
            factor = matrix[row][column] / matrix[column][column]
            for j in range(column, size):
                matrix[row][j] -= factor * matrix[column][j]
            vector[row] -= factor * vector[column]
    solution = [0.0] * size
    for row in reversed(range(size)):
        solution[row] = (vector[row] - sum(matrix[row][j] * solution[j] for j in range(row + 1, size))) / matrix[row][row]
    return solution


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("spef", help="SPEF of the same stage, nominal capacitance")
    parser.add_argument("--min-nets", type=int, default=1000)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    lengths = routed_lengths(design.getBlock())
    capacitance, resistance = spef_totals(args.spef)

    rows, caps, ohms, long_length, long_cap = [], [], [], 0.0, 0.0
    for name, (kind, row) in lengths.items():
        if kind != "SIGNAL" or name not in capacitance:
            continue
        rows.append(row)
        caps.append(capacitance[name])
        ohms.append(resistance[name])
        length = sum(row[:len(LAYERS)])
        if length > 100:
            long_length += length
            long_cap += capacitance[name]
    if len(rows) < args.min_nets:
        fail(f"{len(rows)} signal nets matched between {args.odb} and {args.spef}, fewer than {args.min_nets}")
    cap_fit = least_squares(rows, caps)
    res_fit = least_squares(rows, ohms)
    print(f"rc_fit: {len(rows)} signal nets of {args.odb}")
    print(f"{'Layer':8} {'fF/um':>8} {'ohm/um':>8}")
    for layer, cap, res in zip(LAYERS, cap_fit, res_fit):
        print(f"{layer:8} {cap:8.4f} {res:8.4f}")
    print(f"{'cut':8} {cap_fit[-1]:8.4f} {res_fit[-1]:8.2f}   (fF and ohm per cut)")
    if long_length:
        print(f"nets over 100 um: {long_cap / long_length:.4f} fF/um")
    if min(cap_fit[:len(LAYERS)] + res_fit) < 0:
        fail("a fitted figure is negative")
    print("PASS rc_fit")


if __name__ == "__main__":
    main()
