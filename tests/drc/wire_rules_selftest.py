#!/usr/bin/env python3
# Wire rules deck self-test

import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

DECK = os.path.abspath("signoff/decks/wire_rules.drc")
OUT = os.path.abspath("build/selftest/wire_rules")
PITCH_NM = 5000

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

# Legal shapes at the limits of each rule
GOOD = [
    ("M2 side to side at 18 nm", "M2", [(0, 0, 1000, 18), (0, 36, 1000, 54)]),
    ("M2 tip to tip at 31 nm", "M2", [(0, 0, 500, 18), (531, 0, 1000, 18)]),
    ("M2 tip to side at 25 nm", "M2", [(0, 0, 500, 18), (525, -200, 615, 200)]),
    ("M2 patch to wire at 25 nm", "M2", [(0, 0, 1000, 18), (400, 43, 430, 61)]),
    ("M3 tip to tip at 31 nm", "M3", [(0, 0, 18, 500), (0, 531, 18, 1000)]),
    ("M4 straight wires", "M4", [(0, 0, 1000, 24), (0, 48, 1000, 72)]),
    ("M6 straight wires", "M6", [(0, 0, 1000, 32), (1040, 0, 2000, 32)]),
    ("M7 straight wires", "M7", [(0, 0, 32, 1000), (64, 0, 96, 1000)]),
    ("M8 strap end at 43 nm", "M8", [(0, 0, 1000, 40), (1043, -500, 1163, 500)]),
]

# One broken rule each
BAD = [
    ("M2 side to side at 10 nm", "M2", [(0, 0, 1000, 18), (0, 28, 1000, 46)], "M2.S.1"),
    ("M2 tip to side at 20 nm", "M2", [(0, 0, 500, 18), (520, -200, 610, 200)], "M2.S.2"),
    ("M2 patch to wire at 18 nm", "M2", [(0, 0, 1000, 18), (400, 36, 430, 54)], "M2.S.2"),
    ("M2 patch to patch at 20 nm", "M2", [(0, 0, 30, 18), (0, 38, 30, 56)], "M2.S.3"),
    ("M2 tip to tip at 28 nm", "M2", [(0, 0, 500, 18), (528, 0, 1000, 18)], "M2.S.4"),
    ("M2 patch end to tip at 28 nm", "M2", [(0, 0, 500, 18), (528, -6, 1000, 24)], "M2.S.5"),
    ("M3 tip to side at 20 nm", "M3", [(0, 0, 18, 500), (-200, 520, 200, 610)], "M3.S.2"),
    ("M4 jog", "M4", [(0, 0, 500, 24), (476, 0, 500, 72), (476, 48, 1000, 72)], "M4.AUX.3"),
    ("M5 jog", "M5", [(0, 0, 24, 500), (0, 476, 72, 500), (48, 476, 72, 1000)], "M5.AUX.3"),
    ("M6 jog", "M6", [(0, 0, 500, 32), (468, 0, 500, 64), (468, 32, 1000, 64)], "M6.AUX.3"),
    ("M6 wire onto a strap", "M6", [(0, 0, 500, 32), (500, -200, 1500, 232)], "M6.AUX.3"),
    ("M7 jog", "M7", [(0, 0, 32, 500), (0, 468, 64, 500), (32, 468, 64, 1000)], "M7.AUX.3"),
    ("M8 strap end at 40 nm", "M8", [(0, 0, 1000, 40), (1040, -500, 1160, 500)], "M8.S.2"),
    ("M9 strap end at 40 nm", "M9", [(0, 0, 40, 1000), (-500, 1040, 500, 1160)], "M9.S.2"),
]


# Draw each case in a window of its own
def draw(cases, path):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("wire_rules_selftest")
    windows = []
    for index, case in enumerate(cases):
        origin_x = index * PITCH_NM
        layer = layout.layer(LAYERS[case[1]], 0)
        for x1, y1, x2, y2 in case[2]:
            top.shapes(layer).insert(db.DBox((origin_x + x1) / 1000, y1 / 1000, (origin_x + x2) / 1000, y2 / 1000))
        windows.append(db.DBox((origin_x - 1000) / 1000, -2.0, (origin_x + 3000) / 1000, 3.0))
    layout.write(path)
    return windows


# Run the deck and list each marker's rule and place
def run_deck(gds, name):
    report = os.path.join(OUT, f"{name}.lyrdb")
    log = os.path.join(OUT, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as stream:
        status = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd",
                                 "top_cell=wire_rules_selftest", "-rd", f"report={report}"],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        sys.exit(f"wire rules self-test: the deck failed on {gds} (exit {status}); see {log}")
    database = rdb.ReportDatabase()
    database.load(report)
    rules = [category.name() for category in database.each_category()]
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            markers.append((rule, value.bbox() if hasattr(value, "bbox") else None, str(value)))
    return rules, markers


def place_of(text):
    numbers = [float(word) for word in text.replace("(", " ").replace(")", " ").replace(";", " ")
               .replace(",", " ").replace("/", " ").split() if word.lstrip("-").replace(".", "", 1).isdigit()]
    return db.DPoint(numbers[0], numbers[1]) if len(numbers) >= 2 else None


def main():
    os.makedirs(OUT, exist_ok=True)
    failures = 0

    # Expect no marker on the legal shapes
    print(f"wire rules self-test: {len(GOOD)} legal cases", flush=True)
    draw(GOOD, os.path.join(OUT, "good.gds"))
    rules, markers = run_deck(os.path.join(OUT, "good.gds"), "good")
    expected_rules = {case[3] for case in BAD}
    if not expected_rules <= set(rules):
        print(f"  FAIL: the deck's report lacks the rules {sorted(expected_rules - set(rules))}")
        failures += 1
    for rule, _, text in markers:
        print(f"  FAIL: marker {rule} at {text} on legal shapes")
        failures += 1
    if not markers:
        print("  pass: no marker")

    # Expect each broken rule at its own case
    print(f"wire rules self-test: {len(BAD)} broken cases")
    windows = draw(BAD, os.path.join(OUT, "bad.gds"))
    _, markers = run_deck(os.path.join(OUT, "bad.gds"), "bad")
    for case, window in zip(BAD, windows):
        found = []
        for rule, _, text in markers:
            point = place_of(text)
            if point is None:
                sys.exit(f"wire rules self-test: unreadable marker '{text}'")
            if window.contains(point):
                found.append(rule)
        if case[3] in found:
            print(f"  pass: {case[0]}: {case[3]}")
        else:
            print(f"  FAIL: {case[0]}: expected {case[3]}, found {sorted(set(found)) or 'nothing'}")
            failures += 1

    print(f"wire rules self-test: {'PASS' if failures == 0 else f'FAIL, {failures} misses'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
