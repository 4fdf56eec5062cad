# ----------------------------------------------------------------------------
# compare_slacks.py  Extracted minus estimated endpoint slack
# ----------------------------------------------------------------------------

import sys
import numpy as np
import pandas as pd

extracted_csv, estimated_csv = sys.argv[1:3]
checks = sys.argv[3].split(",") if len(sys.argv) > 3 else ["setup", "hold"]
near = {"setup": 100.0, "hold": 50.0}


def read(path):
    table = pd.read_csv(path, keep_default_na=False)
    for check in ("setup", "hold"):
        table[check] = pd.to_numeric(table[check], errors="coerce")
        table.loc[table[check].abs() > 1e6, check] = np.nan
    return table.set_index("endpoint")


extracted = read(extracted_csv)
estimated = read(estimated_csv)
both = extracted.merge(estimated, left_index=True, right_index=True, suffixes=("_x", "_e"))
print(f"{extracted_csv} against {estimated_csv}: {len(both)} endpoints in both")
print(f"{'check':6s} {'group':18s} {'count':>7s} {'mean':>7s} {'p1':>7s} {'p0.1':>7s} {'min':>7s} {'max':>7s}")
for check in checks:
    pairs = both[[f"{check}_x", f"{check}_e", "kind_x"]].dropna()
    delta = pairs[f"{check}_x"] - pairs[f"{check}_e"]
    close = pairs[f"{check}_e"] < near[check]
    for group, chosen in (("SI", pairs.kind_x == "SI"), ("rest", pairs.kind_x != "SI"),
                          (f"SI, est<{near[check]:.0f}", (pairs.kind_x == "SI") & close),
                          (f"rest, est<{near[check]:.0f}", (pairs.kind_x != "SI") & close)):
        values = delta[chosen].values
        if len(values) == 0:
            print(f"{check:6s} {group:18s} {0:7d}")
            continue
        print(f"{check:6s} {group:18s} {len(values):7d} {values.mean():7.1f} {np.percentile(values, 1):7.1f} "
              f"{np.percentile(values, 0.1):7.1f} {values.min():7.1f} {values.max():7.1f}")
    worst_x, worst_e = pairs[f"{check}_x"].min(), pairs[f"{check}_e"].min()
    print(f"{check:6s} worst slack: extracted {worst_x:.1f}, estimated {worst_e:.1f}; "
          f"negative: extracted {(pairs[f'{check}_x'] < 0).sum()}, estimated {(pairs[f'{check}_e'] < 0).sum()}")

# clk_core arrival at the registers
clock_x = pd.read_csv(extracted_csv.replace(".csv", "_clock.csv"))
clock_e = pd.read_csv(estimated_csv.replace(".csv", "_clock.csv"))
arrival = clock_x.merge(clock_e, on="pin", suffixes=("_x", "_e"))
difference = arrival.late_x - arrival.late_e
print(f"clk_core late arrival, {len(arrival)} register clock pins: extracted mean {arrival.late_x.mean():.1f} max {arrival.late_x.max():.1f}, "
      f"estimated mean {arrival.late_e.mean():.1f} max {arrival.late_e.max():.1f}; "
      f"per pin extracted minus estimated mean {difference.mean():.1f}, p1 {np.percentile(difference, 1):.1f}, p99 {np.percentile(difference, 99):.1f}")
