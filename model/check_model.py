#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py  Fixed-point model against a floating-point detector
# ----------------------------------------------------------------------------

import argparse
import sys

import numpy as np

import fuxin_model as fm
import gen_cases as gc

# Least share of REs whose hard decisions must equal the sent symbols
THRESHOLD = (0.995, 0.99, 0.985, 0.97)


# ----------------------------------------------------------------------------
# Floating-point detector
# ----------------------------------------------------------------------------

def float_filter(bundle, loading):
    """Whitening rotation W (2 x 4) and R (2 x 2) from the quantized inputs."""
    residuals = np.array([[complex(i, q) for i, q in e] for e in bundle["residuals"]]) / 2 ** 15
    covariance = residuals.T @ residuals.conj() / len(residuals)
    covariance += np.eye(4) * loading / 2 ** 22
    factor = np.linalg.cholesky(covariance)
    inverse = np.linalg.inv(factor)

    layers = 2 if bundle["two_layers"] else 1
    H = np.array([[complex(i, q) for i, q in bundle["H"][layer]] for layer in range(layers)]).T / 2 ** 13
    Q, R = np.linalg.qr(inverse @ H)
    phase = np.diag(R) / np.abs(np.diag(R))
    Q = Q * phase
    R = R / phase[:, None]
    return Q.conj().T @ inverse, R


def pam_points(modulation):
    points = 2 << modulation
    return np.arange(-(points - 1), points, 2)


def float_kbest(ytilde, R, modulation, K):
    """Breadth-first K-best over the real levels, keeping the K least PEDs."""
    pam = pam_points(modulation)
    layers = R.shape[0]
    paths = [(0.0, ())]
    for layer in reversed(range(layers)):
        for component in (0, 1):
            expanded = []
            for ped, chosen in paths:
                symbols = dict(zip(range(layers - 1, layer, -1),
                                   [complex(chosen[2 * n], chosen[2 * n + 1])
                                    for n in range(len(chosen) // 2)]))
                b = ytilde[layer] - sum(R[layer, k] * symbols[k] for k in symbols)
                value = b.real if component == 0 else b.imag
                r = R[layer, layer].real
                for x in pam:
                    expanded.append((ped + (value - r * x) ** 2, chosen + (int(x),)))
            expanded.sort(key=lambda path: path[0])
            paths = expanded[:K]
    best = paths[0][1]
    if layers == 2:
        return best
    return (0, 0) + best


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def run(modulation, two_layers, K, bundles, res_per_bundle, seed):
    rng = np.random.default_rng(seed)
    shift = gc.LLR_SHIFT[modulation]
    counts = {"res": 0, "fixed": 0, "float": 0, "agree": 0, "sign": 0}
    magnitudes = []

    for _ in range(bundles):
        bundle = gc.make_bundle(rng, modulation, two_layers)
        _, cov_word = fm.cov_accum(bundle["residuals"], gc.LOADING)
        word, _ = fm.matrix_unit(cov_word, bundle["H"], two_layers)
        W, R = float_filter(bundle, gc.LOADING)

        for _ in range(res_per_bundle):
            y, sent, _ = gc.make_data_re(rng, bundle)
            tdata, levels, _ = fm.detect(word, y, modulation, two_layers, shift, K)
            fixed = fm.hard_decision(levels[3])
            ytilde = W @ (np.array([complex(i, q) for i, q in y]) / 2 ** 15)
            floating = float_kbest(ytilde, R, modulation, K)

            counts["res"] += 1
            counts["fixed"] += fixed == sent
            counts["float"] += floating == sent
            counts["agree"] += fixed == floating

            # LLR signs must agree with the least-PED survivor
            values = fm.unpack_llr(tdata)
            consistent = True
            layer_symbols = [(fixed[2], fixed[3]), (fixed[0], fixed[1])]
            for layer in range(2 if two_layers else 1):
                bits = fm.symbol_bits(*layer_symbols[layer], modulation)
                for j, bit in enumerate(bits):
                    value = values[layer][j]
                    magnitudes.append(abs(value))
                    if (bit == 0 and value < 0) or (bit == 1 and value > 0):
                        consistent = False
            counts["sign"] += consistent
    counts["median_llr"] = float(np.median(magnitudes))
    counts["saturated"] = float(np.mean(np.array(magnitudes) == fm.LLR_LIMIT))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, default=6)
    parser.add_argument("--bundles", type=int, default=60)
    parser.add_argument("--res", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("K %d  SNR %.0f dB  INR %.0f dB  residuals %d  loading %d  REs per mode %d" % (
        args.k, gc.SNR_DB, gc.INR_DB, gc.RESIDUAL_COUNT, gc.LOADING, args.bundles * args.res))
    print("%-8s %-6s %8s %8s %8s %8s %8s %8s %9s" % (
        "mode", "layers", "fixed", "float", "agree", "signs", "|llr|", "sat", "threshold"))
    failed = False
    for modulation in range(4):
        for two_layers in (0, 1):
            counts = run(modulation, two_layers, args.k, args.bundles, args.res,
                         args.seed * 100 + modulation * 2 + two_layers)
            total = counts["res"]
            rate = counts["fixed"] / total
            ok = rate >= THRESHOLD[modulation] and counts["sign"] == total
            failed |= not ok
            print("%-8s %-6d %8.4f %8.4f %8.4f %8.4f %8.1f %8.3f %9.3f %s" % (
                fm.MODULATION_NAMES[modulation], two_layers + 1, rate,
                counts["float"] / total, counts["agree"] / total, counts["sign"] / total,
                counts["median_llr"], counts["saturated"], THRESHOLD[modulation],
                "ok" if ok else "FAIL"))
    print("CHECK %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
