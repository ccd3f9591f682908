"""Worst static drop in mV per 20 um square, from a voltage file of analyze_power_grid.

usage: drop_map.py VOLTAGE_CSV NET
"""
import collections
import csv
import sys

SUPPLY = 0.7
SQUARE = 20.0


def main():
    path, net = sys.argv[1], sys.argv[2]
    squares = collections.defaultdict(float)
    worst = (0.0, None)
    with open(path) as voltages:
        for row in csv.DictReader(voltages):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            key = (int(float(row["Y location"]) // SQUARE), int(float(row["X location"]) // SQUARE))
            squares[key] = max(squares[key], drop * 1000)
            if drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst[1] is None:
        sys.exit(f"{path}: no drop read")
    rows = max(key[0] for key in squares)
    columns = max(key[1] for key in squares)
    print(f"{net} worst {worst[0] * 1000:.1f} mV ({100 * worst[0] / SUPPLY:.2f}%) at {worst[1]}")
    for row in range(rows, -1, -1):
        print(" ".join(f"{squares.get((row, column), 0):5.1f}" for column in range(columns + 1)))


if __name__ == "__main__":
    main()
