#!/usr/bin/env python3
"""Writes the windows and expected values for the cancellation unit testbench."""

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

import cells  # noqa: E402
import ncs_model as model  # noqa: E402
from cells import Cell  # noqa: E402

WINDOW = 2048
SYMBOL = 256
SSS_OFFSET = 548


def cell_window(nid1, nid2, timing, gain, seed, drop=0.0, filler=False, noise=10.0):
    cell = Cell(nid1, nid2, timing, gain, sss_drop_db=drop, filler=filler)
    return cells.build_window((cell,), noise, seed)


def windows():
    """(name, samples, timing, sector); the timing and sector are given, not searched."""
    yield "cell at 0", cell_window(17, 0, 0, 650 + 200j, 21), 0, 0
    yield "cell at 5", cell_window(123, 1, 5, -300 + 600j, 22, filler=True), 5, 1
    yield "cell at 17", cell_window(250, 2, 17, 700j, 23), 17, 2
    yield "cell at 18", cell_window(335, 0, 18, -650 - 100j, 24, filler=True), 18, 0
    yield "cell at 333", cell_window(101, 1, 333, 500 + 500j, 25, noise=40.0), 333, 1
    yield "cell at 1023", cell_window(224, 2, 1023, 420 - 380j, 26), 1023, 2
    yield "full scale", cells.full_scale_window(27), 700, 1
    yield "secondary 3 dB down", cell_window(200, 1, 585, 450 + 300j, 28, drop=3.0, filler=True), 585, 1
    yield "saturated", cells.saturated_window(29), 600, 2
    yield "all -32768", np.full((2, WINDOW), -32768, dtype=np.int64), 100, 0
    yield "zero", cells.zero_window(), 412, 0
    yield "strong cell", cell_window(77, 2, 901, 2400 - 900j, 30, filler=True), 901, 2
    rng = np.random.default_rng(31)
    for _ in range(8):
        timing = int(rng.integers(0, 1024))
        nid1 = int(rng.integers(0, 336))
        nid2 = int(rng.integers(0, 3))
        gain = complex(*rng.normal(0, 500, 2))
        drop = float(rng.choice([0.0, 3.0]))
        x = cell_window(nid1, nid2, timing, gain, int(rng.integers(1 << 30)), drop=drop,
                        filler=bool(rng.integers(2)), noise=float(rng.uniform(5, 200)))
        yield f"random cell, {drop:.0f} dB", x, timing, nid2


def complex_words(z):
    """Store words, real part in [15:0] and imaginary part in [31:16]."""
    return [((int(b) & 0xFFFF) << 16) | (int(a) & 0xFFFF) for a, b in zip(z[0], z[1])]


def store_image(primary, secondary):
    """Two macros of 256 words from the 256 words of each region in position order."""
    image = [[0] * 256 for _ in range(2)]
    for q in range(SYMBOL):
        image[q % 2][q >> 1] = primary[q]
        image[(q + 1) % 2][128 + (q >> 1)] = secondary[q]
    return image[0] + image[1]


def expected(x, timing, nid2):
    fwd_p = model.fft_dif(x[:, timing:timing + SYMBOL])
    fwd_s = model.fft_dif(x[:, timing + SSS_OFFSET:timing + SSS_OFFSET + SYMBOL])
    yp_pos = fwd_p[-1]
    ys_pos = fwd_s[-1]
    g, h, e, energy = model.estimate(yp_pos[:, model.REV], ys_pos[:, model.REV], nid2)
    r, nid1, sss_metric, low_gain = model.secondary_search(e, energy, nid2)
    _, _, inv_p, inv_s = model.regenerate(h, nid1, nid2, low_gain)
    regen = model.regenerated_window(timing, inv_p[-1], inv_s[-1])
    residual = model.sat(x - regen)

    forward_p = complex_words(yp_pos)
    forward_s = complex_words(ys_pos)
    estimate_p = list(forward_p)
    estimate_s = list(forward_s)
    h_words = complex_words(h)
    for n in range(model.SEQ_LEN):
        q = model.REV[model.BINS[n]]
        estimate_p[q] = h_words[n]
        estimate_s[q] = int(e[n]) & 0xFFFFFFFF
    store = (store_image(forward_p, forward_s)
             + store_image(estimate_p, estimate_s)
             + store_image(complex_words(inv_p[-1]), complex_words(inv_s[-1])))
    return {
        "nid1": nid1,
        "sss_metric": sss_metric,
        "low_gain": low_gain,
        "energy": energy,
        "store": store,
        "residual": model.to_words(residual),
        "r": r,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="where the .hex files go")
    args = parser.parse_args()

    rng = np.random.default_rng(9)
    params = []
    sets = []
    stores = []
    residuals = []
    metrics = []
    names = []
    for index, (name, x, timing, nid2) in enumerate(windows()):
        searched = index % 2
        other = rng.integers(-32768, 32768, size=(2, WINDOW), dtype=np.int64)
        result = expected(x, timing, nid2)
        packed = ((searched << 127) | (nid2 << 120) | (timing << 108) | (result["nid1"] << 96)
                  | (int(result["low_gain"]) << 88) | ((result["sss_metric"] & ((1 << 39) - 1)) << 48)
                  | result["energy"])
        params.append(f"{packed:032x}")
        sets += [f"{int(w):08x}" for w in model.to_words(x)]
        sets += [f"{int(w):08x}" for w in model.to_words(other)]
        stores += [f"{w:08x}" for w in result["store"]]
        residuals += [f"{int(w):08x}" for w in result["residual"]]
        metrics += [f"{int(v) & ((1 << 39) - 1):010x}" for v in result["r"]]
        second = np.sort(result["r"])[-2]
        names.append(f"{index} {name}: set {searched} timing {timing} sector {nid2} "
                     f"N1 {result['nid1']} R {result['sss_metric']} (next {second}) "
                     f"P {result['energy']} low gain {int(result['low_gain'])}")

    args.folder.mkdir(parents=True, exist_ok=True)
    (args.folder / "params.hex").write_text("\n".join(params) + "\n")
    (args.folder / "sets.hex").write_text("\n".join(sets) + "\n")
    (args.folder / "store.hex").write_text("\n".join(stores) + "\n")
    (args.folder / "residual.hex").write_text("\n".join(residuals) + "\n")
    (args.folder / "metrics.hex").write_text("\n".join(metrics) + "\n")
    (args.folder / "cases.txt").write_text("\n".join(names) + "\n")
    print(f"{len(params)} cases in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
