#!/usr/bin/env python3
"""A small block for the fill check, and copies of its filled GDS with one planted fault each."""

import argparse
import sys

import klayout.db as db

TOP = "fill_case"
MACRO = "RM_IHPSG13_CASE"
CELL = "case_cell"
DIE = (300.0, 200.0)
MACRO_AT = (40.0, 120.0)
MACRO_SIZE = (100.0, 40.0)
ROW_HEIGHT = 3.78
FAULTS = ("topmetal2", "macro", "short", "wiring")


def um(value):
    return int(round(value * 1000))


def box(left, bottom, right, top):
    return db.Box(um(left), um(bottom), um(right), um(top))


def block(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    boundary = layout.layer(189, 4)
    metal = {number: layout.layer(number, 0) for number in (8, 10, 30, 50, 67, 126)}

    macro = layout.create_cell(MACRO)
    width, height = MACRO_SIZE
    macro.shapes(boundary).insert(box(0, 0, width, height))
    macro.shapes(layout.layer(31, 0)).insert(box(0, -0.2, width, height))
    for number in (8, 10, 30, 50):
        for k in range(10):
            macro.shapes(metal[number]).insert(box(1 + 9.8 * k, 0, 5 + 9.8 * k, height - 1))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Vector(um(MACRO_AT[0]), um(MACRO_AT[1])))))

    cell = layout.create_cell(CELL)
    cell.shapes(boundary).insert(box(0, 0, 2.4, ROW_HEIGHT))
    cell.shapes(layout.layer(1, 0)).insert(box(0.3, 0.6, 2.1, 3.2))
    cell.shapes(metal[8]).insert(box(0.9, 0.8, 1.4, 3.0))
    for row in range(20):
        for column in range(0, 200, 7):
            y = 10 + row * ROW_HEIGHT
            flip = db.Trans.M0 if row % 2 else db.Trans.R0
            shift = ROW_HEIGHT if row % 2 else 0
            top.insert(db.CellInstArray(cell.cell_index(),
                                        db.Trans(flip, um(10 + column * 1.2), um(y + shift))))

    top.shapes(boundary).insert(box(0, 0, *DIE))
    for row in range(21):
        y = 10 + row * ROW_HEIGHT
        top.shapes(metal[8]).insert(box(10, y - 0.22, 290, y + 0.22))
    for k in range(12):
        x = 20 + 20 * k
        top.shapes(metal[10]).insert(box(x, 5, x + 0.2, 110))
    for k in range(6):
        y = 20 + 15 * k
        top.shapes(metal[30]).insert(box(5, y, 295, y + 0.2))
    top.shapes(metal[50]).insert(box(150, 5, 150.2, 195))
    for k in range(5):
        y = 3.18 + 37.8 * k
        top.shapes(metal[67]).insert(box(5, y, 295, y + 1.2))
    top.shapes(metal[126]).insert(box(60, 5, 74, 195))
    top.shapes(metal[126]).insert(box(200, 5, 204, 195))
    pin = layout.layer(10, 2)
    top.shapes(pin).insert(box(20, 0, 20.2, 0.5))
    top.shapes(metal[10]).insert(box(20, 0, 20.2, 5))
    top.shapes(layout.layer(10, 25)).insert(db.Text("case_in", db.Trans(um(20.1), um(0.2))))
    layout.write(path)


def plant(fault, filled, path):
    layout = db.Layout()
    layout.read(filled)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"fill_case: no cell {TOP} in {filled}")

    if fault == "topmetal2":
        top.shapes(layout.layer(134, 22)).insert(box(250, 150, 255, 160))
    elif fault == "macro":
        left, bottom = MACRO_AT
        top.shapes(layout.layer(10, 22)).insert(box(left + 50, bottom + 20, left + 52, bottom + 22))
    elif fault == "short":
        top.shapes(layout.layer(30, 22)).insert(box(100, 34, 102, 36))
    elif fault == "wiring":
        shapes = top.shapes(layout.layer(10, 0))
        first = next(iter(shapes.each()))
        shapes.erase(first)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("block")
    make.add_argument("--out", required=True)
    faulty = commands.add_parser("plant")
    faulty.add_argument("fault", choices=FAULTS)
    faulty.add_argument("--filled", required=True)
    faulty.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "block":
        block(args.out)
    else:
        plant(args.fault, args.filled, args.out)


if __name__ == "__main__":
    main()
