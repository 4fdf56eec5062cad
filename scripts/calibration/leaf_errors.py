# ----------------------------------------------------------------------------
# leaf_errors.py  Hold error of scan inputs by launch leaf
# ----------------------------------------------------------------------------

import csv
import sys
import numpy as np

leaf_csv, extracted_csv, estimated_csv = sys.argv[1:4]


def load(path):
    return {row["endpoint"].replace("\\", ""): row for row in csv.DictReader(open(path))}


leaf = {name: row["same"] for name, row in load(leaf_csv).items()}
extracted = load(extracted_csv)
estimated = load(estimated_csv)

# Extracted minus estimated hold slack, in ps, for SI pins launched on the
# same leaf driver (1), another leaf driver (0) or an input port
for kind in ("1", "0", "port"):
    errors, slacks = [], []
    for name, same in leaf.items():
        if same != kind or name not in extracted or name not in estimated:
            continue
        errors.append(float(extracted[name]["hold"]) - float(estimated[name]["hold"]))
        slacks.append(float(estimated[name]["hold"]))
    if not errors:
        sys.exit(f"no SI pins of kind {kind}")
    errors = np.array(errors)
    print(f"same={kind:4s} n={len(errors):6d} mean {errors.mean():6.2f} p1 {np.percentile(errors, 1):6.2f} "
          f"p0.1 {np.percentile(errors, 0.1):6.2f} min {errors.min():6.2f} estimated min {min(slacks):.1f}")
