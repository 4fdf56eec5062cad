# ----------------------------------------------------------------------------
# compare_wires.py  Routed, extracted and estimated wires per net
# ----------------------------------------------------------------------------

import sys
import numpy as np
import pandas as pd

routed_csv, extracted_csv, estimated_csv = sys.argv[1:4]
estimate_per_um = {"signal": (32.3151, 0.173323), "clock": (11.8619, 0.176146)}
layer_per_um = {"M1": (70.4175, 0.0), "M2": (46.2311, 0.184542), "M3": (36.3251, 0.153955),
                "M4": (20.3083, 0.189434), "M5": (19.3005, 0.171593), "M6": (11.8619, 0.176146),
                "M7": (12.5311, 0.147030)}
layers = [f"M{index}" for index in range(1, 10)]


def weighted_quantiles(values, weights, points):
    order = np.argsort(values)
    cumulative = np.cumsum(weights[order]) / weights.sum()
    return [values[order][np.searchsorted(cumulative, point)] for point in points]


routed = pd.read_csv(routed_csv, keep_default_na=False)
extracted = pd.read_csv(extracted_csv, keep_default_na=False).add_prefix("x_").rename(columns={"x_net": "net"})
estimated = pd.read_csv(estimated_csv, keep_default_na=False).add_prefix("e_").rename(columns={"e_net": "net"})
# SPEF writers differ in which characters they escape.
for table in (routed, extracted, estimated):
    table["net"] = table.net.str.replace("\\", "", regex=False)
nets = routed.merge(extracted, on="net").merge(estimated, on="net")
print(f"nets: routed {len(routed)}, extracted {len(extracted)}, estimated {len(estimated)}, joined {len(nets)}")

for kind in ("signal", "clock"):
    group = nets[nets.kind == kind].copy()
    ohms, farads = estimate_per_um[kind]
    group["e_length"] = group.e_cap_fF / farads
    group["e_pin_ohm"] = group.e_res_ohm - group.e_wire_res_ohm
    usable = group[(group.e_length > 0.5) & (group.length > 0)]
    print(f"\n== {kind}: {len(group)} nets, {len(usable)} with estimated length over 0.5 um")

    # Layer mix
    total = group.length.sum()
    mix = {layer: group[layer].sum() / total for layer in layers}
    print("routed length %.0f um, layer mix: " % total
          + " ".join(f"{layer} {share:.3f}" for layer, share in mix.items() if share > 0.0005))
    mix_ohms = sum(mix[layer] * layer_per_um[layer][0] for layer in layer_per_um)
    mix_farads = sum(mix[layer] * layer_per_um[layer][1] for layer in layer_per_um)
    print(f"platform layer figures at this mix: {mix_ohms:.2f} ohm/um, {mix_farads:.4f} fF/um")

    # Detour
    detour = usable.length / usable.e_length
    low, median, high = weighted_quantiles(detour.values, usable.length.values, [0.1, 0.5, 0.9])
    print(f"detour routed/estimated length: total {usable.length.sum() / usable.e_length.sum():.3f}, "
          f"length-weighted p10 {low:.3f} p50 {median:.3f} p90 {high:.3f}")
    for name, part in (("fanout 1", usable[usable.fanout <= 1]), ("fanout 2-4", usable[(usable.fanout >= 2) & (usable.fanout <= 4)]),
                       ("fanout 5+", usable[usable.fanout >= 5])):
        if len(part):
            print(f"  {name:10s} {len(part):7d} nets, detour {part.length.sum() / part.e_length.sum():.3f}")

    # Per routed um and per estimated um
    x_cap, x_res, x_vias = group.x_cap_fF.sum(), group.x_res_ohm.sum(), group.via_ohms.sum()
    print(f"extracted per routed um: {x_cap / total:.4f} fF/um, {x_res / total:.2f} ohm/um "
          f"({(x_res - x_vias) / total:.2f} without the {x_vias / x_res:.0%} in vias)")
    print(f"estimate per um: {farads:.4f} fF/um, {ohms:.2f} ohm/um, plus {group.e_pin_ohm.sum() / len(group):.1f} ohm of pin resistors per net")
    e_total = group.e_length.sum()
    print(f"totals, extracted / estimated: cap {x_cap / group.e_cap_fF.sum():.3f}, resistance {x_res / group.e_res_ohm.sum():.3f}")
    cap_per_um = usable.x_cap_fF.sum() / usable.e_length.sum()
    res_per_um = (usable.x_res_ohm.sum() - usable.e_pin_ohm.sum()) / usable.e_length.sum()
    print(f"calibrated per estimated um: {cap_per_um:.4f} fF/um, {res_per_um:.2f} ohm/um "
          f"(set_wire_rc -{kind} -resistance {res_per_um / 1000:.4E} -capacitance {cap_per_um:.4E})")

    # Nets over 50 um carry most of the wire delay.
    long = usable[usable.e_length > 50]
    long_res_per_um = (long.x_res_ohm.sum() - long.e_pin_ohm.sum()) / long.e_length.sum()
    print(f"nets over 50 um estimated ({len(long)}): {long.x_cap_fF.sum() / long.e_length.sum():.4f} fF/um, "
          f"{long_res_per_um:.2f} ohm/um per estimated um, detour {long.length.sum() / long.e_length.sum():.3f}")

    # Per-net error left after calibration
    for label, measured, predicted in (
            ("res, long-net", usable.x_res_ohm, long_res_per_um * usable.e_length + usable.e_pin_ohm),
            ("cap", usable.x_cap_fF, cap_per_um * usable.e_length),
            ("res", usable.x_res_ohm, res_per_um * usable.e_length + usable.e_pin_ohm),
            ("cap, platform", usable.x_cap_fF, usable.e_cap_fF),
            ("res, platform", usable.x_res_ohm, usable.e_res_ohm)):
        ratio = (measured / predicted).values
        points = weighted_quantiles(ratio, usable.length.values, [0.01, 0.1, 0.5, 0.9, 0.99])
        print(f"  extracted/estimated {label:14s} length-weighted p1 {points[0]:.3f} p10 {points[1]:.3f} "
              f"p50 {points[2]:.3f} p90 {points[3]:.3f} p99 {points[4]:.3f}")

    short = group[group.e_length <= 0.5]
    print(f"nets under 0.5 um estimated: {len(short)}, extracted cap {short.x_cap_fF.sum():.0f} fF "
          f"({short.x_cap_fF.sum() / x_cap:.1%} of the class), estimated {short.e_cap_fF.sum():.0f} fF")
