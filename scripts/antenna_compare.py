"""Compare the strict deck's Metal2 ratios with the antenna round's reading.

Each Ant.b_Metal2 marker of the deck's report is matched to the SRAM input
pin of the reading (eco_antenna.tcl's CSV) nearest to it; the SRAM's input
gates lie 5 to 8 um from their pin. Markers with no pin that near are gates
of standard cells (or inside a lane) and are listed as such.
Usage: antenna_compare.py REPORT.lyrdb READING.csv
"""
import csv
import re
import sys

NEAR_UM = 10.0


def markers(report):
    text = open(report).read()
    found = {}
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        if "'Ant.b_Metal2'" not in item:
            continue
        points = re.search(r"polygon: \(([^)]*)\)", item)
        ratio = re.search(r"sum_m1_m2\] float: ([0-9.eE+-]+)", item)
        if not points or not ratio:
            sys.exit(f"antenna_compare: a marker without polygon or ratio in {report}")
        xy = [tuple(map(float, p.split(","))) for p in points.group(1).split(";")]
        x = sum(p[0] for p in xy) / len(xy)
        y = sum(p[1] for p in xy) / len(xy)
        # A gate of two polygons is marked twice, with one ratio: keep one
        found[(round(float(ratio.group(1)), 3), round(x))] = (x, y, float(ratio.group(1)))
    return sorted(found.values(), key=lambda m: -m[2])


def main():
    report, reading = sys.argv[1:3]
    pins = list(csv.DictReader(open(reading)))
    if not pins:
        sys.exit(f"antenna_compare: no pins in {reading}")
    rows = markers(report)
    print(f"{'deck':>7} {'reading':>8}  gate")
    worst = 0.0
    for x, y, ratio in rows:
        pin = min(pins, key=lambda p: abs(float(p["x_um"]) - x) + abs(float(p["y_um"]) - y))
        distance = abs(float(pin["x_um"]) - x) + abs(float(pin["y_um"]) - y)
        if distance <= NEAR_UM:
            worst = max(worst, abs(float(pin["ratio"]) - ratio))
            print(f"{ratio:7.1f} {float(pin['ratio']):8.1f}  {pin['pin']} (protected {pin['protected']})")
        else:
            print(f"{ratio:7.1f} {'-':>8}  gate of a standard cell or inside a lane at ({x:.1f}, {y:.1f}) um")
    print(f"antenna_compare: {len(rows)} gates from the floor up; largest difference at SRAM gates {worst:.1f}")


if __name__ == "__main__":
    main()
