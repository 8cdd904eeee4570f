import re
import sys
from pathlib import Path

import klayout.rdb as rdb

run_dir, log_path = Path(sys.argv[1]), Path(sys.argv[2])

# a run that ended without its verdict line has not checked anything
log = log_path.read_text(errors="replace") if log_path.exists() else ""
if "DRC Check Passed" not in log and "DRC Check Failed" not in log:
    print(f"density: the kit's run left no verdict in {log_path}")
    sys.exit(1)

# The kit writes a category only for a rule that is broken. TopMetal2 is left to the SoC, so its
# density rules are the chip's and are listed without failing the block.
chip_rules = re.compile(r"^TM2(Fil)?\.")
failed = []
reports = sorted(run_dir.glob("*.lyrdb"))
if not reports:
    print(f"density: no report database in {run_dir}")
    sys.exit(1)
for path in reports:
    database = rdb.ReportDatabase("")
    database.load(str(path))
    for category in database.each_category():
        if category.num_items() == 0:
            continue
        ratios = []
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                match = re.search(r"ratio_percent\s*:\s*([\d.]+)", value.to_s())
                if match:
                    ratios.append(float(match.group(1)))
        figure = f", {min(ratios):.2f} to {max(ratios):.2f}%" if ratios else ""
        if chip_rules.match(category.name()):
            print(f"{category.name():<9} left to the SoC: {category.num_items()} markers{figure}")
        else:
            print(f"{category.name():<9} broken: {category.num_items()} markers{figure}")
            failed.append(category.name())

if failed:
    print(f"density: {len(failed)} rules broken: {' '.join(failed)}")
    sys.exit(1)
print("density: every rule of the block met")
