"""Stream the test grid's DEF to GDS and count the kit deck's markers.

Usage: stack_drc.py DEF WORK_FOLDER

Runs the platform's KLayout deck (asap7.lydrc) on the grid's metals and
vias and fails if any V6.S.1-2-3, M6.W.2, M6.W.3 or M4.W.3 marker is found,
or if the deck's report can't be read. Prints one PASS or FAIL line.
"""
import collections
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

RULES = ("V6.S.1-2-3", "M6.W.2", "M6.W.3", "M4.W.3")
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70,
          "M8": 80, "M9": 90, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55,
          "V6": 65, "V7": 75, "V8": 85}


def main():
    def_path, work = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    platform = os.environ["PLATFORM_DIR"]
    layer_map = db.LayerMap()
    for index, (name, number) in enumerate(LAYERS.items()):
        layer_map.map(db.LayerInfo(name), index, db.LayerInfo(number, 0))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    config.layer_map = layer_map
    config.create_other_layers = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)
    gds = os.path.join(work, "stack.gds")
    report = os.path.join(work, "stack.lyrdb")
    layout.write(gds)
    if os.path.exists(report):
        os.remove(report)
    subprocess.run(["klayout", "-b", "-r", os.path.join(platform, "drc", "asap7.lydrc"),
                    "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                   check=True, stdout=subprocess.DEVNULL)
    database = rdb.ReportDatabase("")
    database.load(report)
    categories = {category.name() for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print("FAIL pdn stack: the deck's report has no category " + ", ".join(missing))
        return 1
    counts = collections.Counter()
    for item in database.each_item():
        counts[database.category_by_id(item.category_id()).name()] += 1
    for name, count in sorted(counts.items()):
        print(f"{name} {count}")
    found = {rule: counts.get(rule, 0) for rule in RULES}
    verdict = "PASS" if not any(found.values()) else "FAIL"
    print(f"{verdict} pdn stack: " + ", ".join(f"{rule} {count}" for rule, count in found.items()))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
