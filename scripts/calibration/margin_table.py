# ----------------------------------------------------------------------------
# margin_table.py  Extracted failures left after repair to a margin
# ----------------------------------------------------------------------------

import sys
import numpy as np
import pandas as pd

extracted_csv, estimated_csv, check = sys.argv[1:4]
margins = [float(margin) for margin in sys.argv[4].split(",")]


def read(path):
    table = pd.read_csv(path, keep_default_na=False).set_index("endpoint")
    table[check] = pd.to_numeric(table[check], errors="coerce")
    table.loc[table[check].abs() > 1e6, check] = np.nan
    return table


extracted = read(extracted_csv)
estimated = read(estimated_csv)
pairs = pd.DataFrame({"x": extracted[check], "e": estimated[check], "kind": extracted.kind}).dropna()
delta = pairs.x - pairs.e

# Repair is assumed to lift every estimated slack below the margin to the
# margin and to leave the estimate-to-extraction error of the endpoint as is.
print(f"{check}: {len(pairs)} endpoints, {(pairs.x < 0).sum()} failing as extracted, "
      f"worst {pairs.x.min():.1f} ps (estimated {pairs.e.min():.1f})")
print(f"{'margin':>7s} {'lifted':>8s} {'failing':>8s} {'SI':>5s} {'worst':>7s}")
for margin in margins:
    repaired = np.maximum(pairs.e, margin) + delta
    failing = repaired < 0
    print(f"{margin:7.0f} {(pairs.e < margin).sum():8d} {failing.sum():8d} "
          f"{(failing & (pairs.kind == 'SI')).sum():5d} {repaired.min():7.1f}")
