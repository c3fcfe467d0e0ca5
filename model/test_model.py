import math
import pathlib
import re
import subprocess
import sys
import time
from fractions import Fraction

import numpy as np
import pytest

import cells
import gen_cases
import ncs_model as model
import sequences as seq

REPO = pathlib.Path(__file__).resolve().parent.parent
MODEL = REPO / "model"


# scalar references, one butterfly at a time

def rnd_exact(v, s):
    q = Fraction(abs(v), 2 ** s)
    magnitude = math.floor(q + Fraction(1, 2))
    return magnitude if v >= 0 else -magnitude


def sat_scalar(v):
    return max(-32768, min(32767, v))


def fft_dif_loops(re, im):
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    wr, wi = seq.twiddles()
    for s in range(1, 9):
        h = 256 >> s
        for g in range(0, 256, 2 * h):
            for j in range(h):
                i = g + j
                k = j << (s - 1)
                ur, ui, vr, vi = re[i], im[i], re[i + h], im[i + h]
                dr, di = ur - vr, ui - vi
                re[i] = sat_scalar(rnd_exact(ur + vr, 1))
                im[i] = sat_scalar(rnd_exact(ui + vi, 1))
                re[i + h] = sat_scalar(rnd_exact(dr * wr[k] - di * wi[k], 16))
                im[i + h] = sat_scalar(rnd_exact(dr * wi[k] + di * wr[k], 16))
    return re, im


def ifft_dit_loops(re, im):
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    wr, wi = seq.twiddles()
    for s in range(1, 9):
        h = 1 << (s - 1)
        for g in range(0, 256, 2 * h):
            for j in range(h):
                i = g + j
                k = j << (8 - s)
                ur, ui, vr, vi = re[i], im[i], re[i + h], im[i + h]
                tr = rnd_exact(vr * wr[k] + vi * wi[k], 15)
                ti = rnd_exact(vi * wr[k] - vr * wi[k], 15)
                re[i], re[i + h] = sat_scalar(ur + tr), sat_scalar(ur - tr)
                im[i], im[i + h] = sat_scalar(ui + ti), sat_scalar(ui - ti)
    return re, im


def rev8(q):
    return int(f"{q:08b}"[::-1], 2)


def case_runs(name):
    case = gen_cases.CASES[name]
    searcher = model.Searcher(case.passes, case.threshold)
    return [(window, searcher.window(window.samples())) for window in case.windows]


# rounding and saturation

def test_rnd_matches_definition():
    values = np.arange(-70000, 70001, 7)
    for s in (1, 2, 8, 15, 16):
        expected = [rnd_exact(int(v), s) for v in values]
        assert model.rnd(values, s).tolist() == expected


def test_rnd_ties_away_from_zero():
    assert model.rnd(np.array([1, -1, 3, -3, 2, -2]), 1).tolist() == [1, -1, 2, -2, 1, -1]
    assert model.rnd(np.array([128, -128, 127, -127]), 8).tolist() == [1, -1, 0, 0]


# sequences and tables

def test_m_sequences_balanced_and_periodic():
    for x in (seq.PSS_X, seq.SSS_X0, seq.SSS_X1):
        assert len(x) == 127
        assert sum(x) == 64
        d = [1 - 2 * v for v in x]
        for shift in range(1, 127):
            assert sum(d[n] * d[(n + shift) % 127] for n in range(127)) == -1


def test_sequence_initial_values():
    assert seq.PSS_X[:7] == [0, 1, 1, 0, 1, 1, 1]
    assert seq.SSS_X0[:7] == [1, 0, 0, 0, 0, 0, 0]
    assert seq.SSS_X1[:7] == [1, 0, 0, 0, 0, 0, 0]


def test_primary_sectors_are_shifts_by_43():
    base = seq.pss(0)
    for nid2 in (1, 2):
        assert seq.pss(nid2) == [base[(n + 43 * nid2) % 127] for n in range(127)]
    for a in range(3):
        for b in range(a + 1, 3):
            assert sum(x * y for x, y in zip(seq.pss(a), seq.pss(b))) == -1


def test_secondary_sequences_distinct_and_low_cross_correlation():
    rows = {tuple(seq.sss(nid1, nid2)) for nid1 in range(336) for nid2 in range(3)}
    assert len(rows) == 1008
    worst = np.abs(model.DS[1] @ model.DS[1].T - 127 * np.eye(336, dtype=np.int64)).max()
    assert worst <= 40


def test_bins_cover_dc_at_element_64():
    assert model.BINS[64] == 0
    assert model.BINS[0] == 192
    assert model.BINS[126] == 62
    assert len(set(model.BINS.tolist())) == 127


def test_replica_signs():
    for nid2 in range(3):
        p = cells.symbol(np.array(seq.pss(nid2)), model.BINS)
        a = np.where(p.real >= 0, 1, -1)
        c = np.where(p.imag >= 0, 1, -1)
        c[[0, 128]] = 1
        assert model.REPLICA_A[nid2].tolist() == a.tolist()
        assert model.REPLICA_C[nid2].tolist() == c.tolist()


def test_twiddles():
    assert model.WR[0] == 32768 and model.WI[0] == 0
    assert model.WR[64] == 0 and model.WI[64] == -32768
    assert model.WR[32] == 23170 and model.WI[32] == -23170


def test_tables_file_matches_generator():
    result = subprocess.run([sys.executable, str(MODEL / "gen_tables.py"), "--check"],
                            cwd=REPO, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


# primary search

def test_correlation_matches_float_correlation():
    x = cells.full_scale_window(7)
    found = model.primary_search(x)
    signal = x[0].astype(float) + 1j * x[1].astype(float)
    for nid2 in range(3):
        replica = model.REPLICA_A[nid2] + 1j * model.REPLICA_C[nid2]
        # every partial sum is an integer below 2^53, so float64 is exact here
        reference = np.correlate(signal[:1024 + 255], replica, mode="valid")
        assert np.array_equal(found["corr_re"][:, nid2], reference.real.astype(np.int64))
        assert np.array_equal(found["corr_im"][:, nid2], reference.imag.astype(np.int64))


TERM_TABLE = {
    (1, 1): (lambda i, q: i + q, lambda i, q: -(i - q)),
    (1, -1): (lambda i, q: i - q, lambda i, q: i + q),
    (-1, 1): (lambda i, q: -(i - q), lambda i, q: -(i + q)),
    (-1, -1): (lambda i, q: -(i + q), lambda i, q: i - q),
}


def test_term_table_and_plus_65536_term():
    x = cells.saturated_window(402)
    found = model.primary_search(x)
    largest = 0
    for lag in (0, 1, 511, 1023):
        for nid2 in range(3):
            total_re = total_im = 0
            for t in range(256):
                i, q = int(x[0, lag + t]), int(x[1, lag + t])
                a, c = int(model.REPLICA_A[nid2, t]), int(model.REPLICA_C[nid2, t])
                term_re, term_im = TERM_TABLE[(a, c)]
                total_re += term_re(i, q)
                total_im += term_im(i, q)
                largest = max(largest, term_re(i, q), term_im(i, q))
            assert found["corr_re"][lag, nid2] == total_re
            assert found["corr_im"][lag, nid2] == total_im
    assert largest == 65536


def test_peak_tie_rules():
    metric = np.zeros((1024, 3), dtype=np.int64)
    metric[700, 0] = metric[300, 2] = metric[300, 1] = 99
    assert model.peak(metric) == (300, 1)
    assert model.peak(np.zeros((1024, 3), dtype=np.int64)) == (0, 0)


def test_all_zero_window_tie_rules():
    p = model.run_pass(cells.zero_window(), 0)
    assert (p["timing"], p["nid2"], p["metric"]) == (0, 0, 0)
    assert p["found"]
    assert p["nid1"] == 0 and p["sss_metric"] == 0 and p["p"] == 0
    assert not p["low_gain"]
    assert not p["residual"].any()


def test_threshold_compares_metric_shifted_by_18():
    x = cells.build_window([cells.Cell(5, 1, 100, 300)], seed=1)
    metric = model.run_pass(x, 0)["metric"]
    assert model.run_pass(x, metric >> 18)["found"]
    assert not model.run_pass(x, (metric >> 18) + 1)["found"]


# transforms

def test_forward_transform_matches_loops():
    rng = np.random.default_rng(11)
    for _ in range(3):
        x = rng.integers(-32768, 32768, size=(2, 256))
        stages = model.fft_dif(x)
        assert stages[-1].tolist() == list(fft_dif_loops(x[0], x[1]))


def test_forward_transform_against_numpy():
    # The rounding of a stage is at most 0.71 in magnitude and the twiddle error
    # at most 0.70 for these inputs, and later stages do not grow an error.
    rng = np.random.default_rng(12)
    for _ in range(50):
        x = rng.integers(-23000, 23001, size=(2, 256))
        y = model.fft_dif(x)[-1][:, model.REV]
        reference = np.fft.fft(x[0] + 1j * x[1]) / 256
        error = np.concatenate([y[0] - reference.real, y[1] - reference.imag])
        assert np.abs(error).max() <= 8 * (0.71 + 0.70)
        assert np.sqrt(np.mean(error ** 2)) <= 1.0


def test_inverse_transform_matches_loops():
    rng = np.random.default_rng(13)
    for _ in range(3):
        z = rng.integers(-32768, 32769, size=(2, 256))
        stages = model.ifft_dit(z)
        assert stages[-1].tolist() == list(ifft_dit_loops(z[0], z[1]))


def test_inverse_transform_against_numpy():
    # An error made at stage s grows at most 2^(8 - s) times; with uniform
    # rounding the rms stays under sqrt(255 / 12).
    rng = np.random.default_rng(14)
    for _ in range(50):
        z = np.zeros((2, 256), dtype=np.int64)
        z[:, model.BINS] = rng.integers(-1000, 1001, size=(2, 127))
        out = model.ifft_dit(model.bins_to_positions(z))[-1]
        reference = np.fft.ifft(z[0] + 1j * z[1]) * 256
        error = np.concatenate([out[0] - reference.real, out[1] - reference.imag])
        assert np.abs(error).max() <= 0.71 * 255 + 8 * 128 * 1000 * 1.42 * 2.2e-5
        assert np.sqrt(np.mean(error ** 2)) <= math.sqrt(255 / 12)


def test_exact_round_trip_on_exact_twiddles():
    # bins 0, 64, 128 and 192 only meet W(0) and W(64), which are exact
    t = np.arange(256)
    tones = {0: 96 + 32j, 64: -64 + 128j, 128: 160 - 32j, 192: 32 + 64j}
    signal = sum(a * np.exp(2j * np.pi * b * t / 256) for b, a in tones.items())
    x = np.stack([np.round(signal.real), np.round(signal.imag)]).astype(np.int64)
    assert np.allclose(x[0] + 1j * x[1], signal)
    y = model.fft_dif(x)[-1]
    yb = y[:, model.REV]
    expected = np.zeros(256, dtype=complex)
    for b, a in tones.items():
        expected[b] = a
    assert np.array_equal(yb[0] + 1j * yb[1], expected)
    back = model.ifft_dit(y)[-1]
    assert np.array_equal(back, x)


def test_fft_positions_are_bit_reversed():
    p = model.run_pass(cells.build_window([cells.Cell(9, 0, 64, 500)], seed=3), 0)
    for q in (0, 1, 2, 128, 255):
        assert p["yp_pos"][:, q].tolist() == p["yp"][:, rev8(q)].tolist()
        assert p["zs_pos"][:, q].tolist() == p["zs"][:, rev8(q)].tolist()


# estimate, secondary search, regeneration

def test_estimate_and_search_match_loops():
    x = cells.build_window([cells.Cell(77, 2, 401, 500 - 300j, filler=True)], noise=40, seed=4)
    p = model.run_pass(x, 0)
    dp = seq.pss(2)
    g = [(dp[n] * int(p["yp"][0, model.BINS[n]]), dp[n] * int(p["yp"][1, model.BINS[n]]))
         for n in range(127)]
    h = []
    for n in range(127):
        left = g[max(n - 1, 0)]
        right = g[min(n + 1, 126)]
        h.append(tuple(sat_scalar(rnd_exact(left[r] + 2 * g[n][r] + right[r], 2))
                       for r in range(2)))
    e = [max(-2 ** 31, min(2 ** 31 - 1, int(p["ys"][0, model.BINS[n]]) * h[n][0]
                           + int(p["ys"][1, model.BINS[n]]) * h[n][1])) for n in range(127)]
    assert p["g"].T.tolist() == [list(v) for v in g]
    assert p["h"].T.tolist() == [list(v) for v in h]
    assert p["e"].tolist() == e
    assert p["p"] == sum(a * a + b * b for a, b in h)
    r = [sum(d * v for d, v in zip(seq.sss(nid1, 2), e)) for nid1 in range(336)]
    assert p["r"].tolist() == r
    assert p["nid1"] == 77 and p["sss_metric"] == max(r)


def test_gain_decision_boundary():
    e = model.DS[0, 5] * 27
    r = 127 * 27
    energy = 32 * r // 27
    assert 32 * r == 27 * energy
    assert not model.secondary_search(e, energy, 0)[3]
    assert model.secondary_search(e, energy + 1, 0)[3]


def test_equalized_secondary_saturates():
    dp = model.DP[0]
    yp = np.zeros((2, 256), dtype=np.int64)
    yp[:, model.BINS] = np.where(dp > 0, -32768, 32767)
    ys = np.full((2, 256), -32768)
    _, h, e, energy = model.estimate(yp, ys, 0)
    full = (h[0] == -32768) & (h[1] == -32768)
    assert full.any()
    assert (e[full] == 2 ** 31 - 1).all()
    assert (e[~full] < 2 ** 31 - 1).all()
    r = model.secondary_search(e, energy, 0)[0]
    assert np.abs(r).max() >= 2 ** 35


# A clean or noisy cell far below full scale must keep its identity wherever the
# primary search finds it: at 10 LSB rms a bin is below 1 LSB after the forward
# transform, and the product of two such values must not be rounded away.
@pytest.mark.parametrize("rms", [10, 20, 45, 90, 180])
@pytest.mark.parametrize("snr_db", [None, 0])
def test_weak_cell_identity(rms, snr_db):
    rng = np.random.default_rng(rms)
    for trial in range(6):
        nid1 = int(rng.integers(336))
        nid2 = int(rng.integers(3))
        timing = int(rng.integers(18, 1024))
        amplitude = rms / math.sqrt(127) * np.exp(1j * rng.uniform(0, 2 * np.pi))
        noise = 0.0 if snr_db is None else rms / math.sqrt(2) * 10 ** (-snr_db / 20)
        x = cells.build_window([cells.Cell(nid1, nid2, timing, amplitude)], noise=noise, seed=trial)
        p = model.run_pass(x, 0)
        assert (p["timing"], p["nid2"], p["nid1"]) == (timing, nid2, nid1), trial


def test_regeneration_bins():
    h = np.stack([np.full(127, -32768), np.arange(127) - 60])
    zp, zs, _, _ = model.regenerate(h, 10, 1, True)
    dp = np.array(seq.pss(1))
    ds = np.array(seq.sss(10, 1))
    assert zp[0, model.BINS].tolist() == (dp * -32768).tolist()
    assert 32768 in zp[0].tolist()
    assert zs[0, model.BINS].tolist() == (ds * -23170).tolist()
    expected_im = [d * rnd_exact(int(v) * 23170, 15) for d, v in zip(ds, h[1])]
    assert zs[1, model.BINS].tolist() == expected_im
    others = np.setdiff1d(np.arange(256), model.BINS)
    assert not zp[:, others].any() and not zs[:, others].any()


@pytest.mark.parametrize("timing", [0, 5, 17, 18, 333, 1023])
def test_residual_spans(timing):
    rng = np.random.default_rng(timing)
    rp = rng.integers(-32768, 32768, size=(2, 256))
    rs = rng.integers(-32768, 32768, size=(2, 256))
    regen = model.regenerated_window(timing, rp, rs)
    for m in range(2048):
        if timing - 18 <= m <= timing + 255 and m >= 0:
            expected = rp[:, (m - timing) % 256]
        elif timing + 530 <= m <= timing + 803:
            expected = rs[:, (m - timing - 548) % 256]
        else:
            expected = [0, 0]
        assert regen[:, m].tolist() == list(expected), m


def test_residual_saturates():
    x = cells.saturated_window(402)
    p = model.run_pass(x, 0)
    difference = x - p["regen"]
    assert np.abs(difference).max() > 32768
    assert np.array_equal(p["residual"], np.clip(difference, -32768, 32767))


# result words and windows

def test_result_words():
    p = model.run_pass(cells.build_window([cells.Cell(200, 1, 585, 600)], seed=9), 0)
    word0, word1, word2, word3 = p["words"]
    assert word0 & 0x3FF == 585 and (word0 >> 10) & 3 == 1
    assert (word0 >> 12) & 0x1FF == 200 and (word0 >> 21) & 0x3FF == 601
    assert word0 >> 31 == 1
    assert word1 | ((word2 & 0x3FFFF) << 32) == p["metric"]
    assert (word2 >> 18) & 1 == 0 and word2 >> 19 == 0
    assert word3 == p["sss_metric"] & 0xFFFFFFFF
    for metric in (5 << 33, -(5 << 33) - 7):
        wide = dict(p, sss_metric=metric)
        _, _, high, low = model.result_words(wide)
        joined = ((high >> 19) << 32) | low
        assert joined - (1 << 45) * (joined >> 44) == metric
    missed = model.run_pass(cells.build_window([cells.Cell(200, 1, 585, 600)], seed=9),
                            (p["metric"] >> 18) + 1)
    assert missed["words"] == [585 | (1 << 10), word1, word2 & 0x3FFFF, 0]


def test_window_alternates_sets():
    searcher = model.Searcher(4, 0)
    samples = gen_cases.CASES["workload"].windows[0].samples()
    results = searcher.window(samples)
    assert [p["searched_set"] for p in results] == [0, 1, 0, 1]
    assert np.array_equal(searcher.sets[0], results[3]["residual"])
    assert np.array_equal(searcher.sets[1], results[2]["residual"])
    previous = samples
    for p in results:
        outside = np.ones(2048, dtype=bool)
        outside[max(0, p["timing"] - 18):p["timing"] + 804] = False
        assert np.array_equal(p["residual"][:, outside], previous[:, outside])
        previous = p["residual"]


def test_hex_round_trip(tmp_path):
    x = cells.saturated_window(1)
    path = tmp_path / "w.hex"
    path.write_text(model.hex_lines(x))
    assert np.array_equal(model.read_hex(path), x)
    assert model.hex_lines(np.array([[-1], [1]])) == "0001ffff\n"


# cases

def test_cyclic_prefix():
    x = cells.build_window([cells.Cell(3, 2, 400, 700 + 100j)], seed=0)
    assert np.array_equal(x[:, 382:400], x[:, 638:656])
    assert np.array_equal(x[:, 930:948], x[:, 1186:1204])
    assert not x[:, :382].any() and not x[:, 656:930].any() and not x[:, 1204:].any()


@pytest.mark.parametrize("name", ["basic", "timings", "gain3db", "weak"])
def test_planted_cells_found(name):
    for window, results in case_runs(name):
        assert len(results) == gen_cases.CASES[name].passes
        for cell, p in zip(window.cells, results):
            assert p["found"]
            assert (p["timing"], p["nid2"], p["nid1"]) == (cell.timing, cell.nid2, cell.nid1)
            assert p["low_gain"] == (cell.sss_drop_db == 3)


def test_threshold_case_ends_early():
    (_, first), (_, second) = case_runs("threshold")
    assert [p["found"] for p in first] == [True, True, False]
    assert [p["found"] for p in second] == [False]


BENCH_CASES = ("workload", "timings", "extremes", "gain3db", "threshold", "basic")


def planted_peaks():
    """(sector, timing mod 8) of every RESULT in the case files that finds a planted cell."""
    covered = set()
    for name in BENCH_CASES:
        for k, window in enumerate(gen_cases.CASES[name].windows):
            planted = {(cell.timing, cell.nid2, cell.nid1) for cell in window.cells}
            lines = (REPO / "tests" / "cases" / name / f"result{k}.hex").read_text().split()
            for word0 in lines[1::5]:
                word0 = int(word0, 16)
                timing, nid2, nid1 = word0 & 0x3FF, (word0 >> 10) & 3, (word0 >> 12) & 0x1FF
                if word0 >> 31 and (timing, nid2, nid1) in planted:
                    covered.add((nid2, timing % 8))
    return covered


def test_peaks_reach_every_lane():
    # A correlator lane holds one sector and one lag mod LAGS, and the RESULT
    # carries only the peak's metric, so every lane at LAGS 8 (and so at 4 and
    # 2) must win a pass with a planted cell somewhere.
    missing = {(nid2, lane) for nid2 in range(3) for lane in range(8)} - planted_peaks()
    assert not missing, f"no planted peak at (sector, timing mod 8) {sorted(missing)}"


def test_cases_match_generator():
    result = subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--check"],
                            cwd=REPO, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_pass_is_fast():
    x = cells.full_scale_window(3)
    start = time.perf_counter()
    model.run_pass(x, 0)
    assert time.perf_counter() - start < 2.0


# ABORT at the level of commands and packets

ACK_HEADER = 0x8400_0001


def case_sets(name, k):
    folder = REPO / "tests" / "cases" / name
    return [model.read_hex(folder / f"set{s}_{k}.hex") if (folder / f"set{s}_{k}.hex").exists()
            else None for s in range(2)]


def case_results(name, k):
    lines = (REPO / "tests" / "cases" / name / f"result{k}.hex").read_text().splitlines()
    return [[int(word, 16) for word in line.split()] for line in lines]


def window_of(name, k):
    return gen_cases.CASES[name].windows[k].samples()


def configured(name, revision=0):
    sequencer = model.Sequencer(revision)
    case = gen_cases.CASES[name]
    sequencer.config(case.passes, case.threshold)
    return sequencer


def ack_fields(packet):
    assert packet[0] == ACK_HEADER and len(packet) == 2
    body = packet[1]
    assert body & 0xFFC0 & ~0x30 == 0 and (body >> 2) & 3 == 0
    return body & 3, ((body >> 4) & 3) + 1, body >> 16


def test_idle_abort_after_reset():
    sequencer = model.Sequencer()
    assert sequencer.abort() == [[ACK_HEADER, 0x30]]
    assert sequencer.status() == [[0x8300_0001, 0x30]]


def test_ack_fields_match_status():
    sequencer = model.Sequencer()
    sequencer.config(2, 7)
    sequencer.windows = 65535
    (ack,) = sequencer.abort()
    (status,) = sequencer.status()
    assert ack[1] == status[1] == 0xFFFF_0010


def test_capture_cut_keeps_pairs():
    basic = window_of("basic", 0)
    workload = window_of("workload", 0)
    for taken in (0, 1, 2, 3, 1001, 1024, 2047, 2048):
        sequencer = configured("basic")
        sequencer.start(basic)
        before = [s.copy() for s in sequencer.sets]
        packets = sequencer.start(workload, taken=taken)
        assert len(packets) == 1
        assert ack_fields(packets[0]) == (1, 1, 1)
        stored = taken // 2 * 2
        assert np.array_equal(sequencer.sets[0][:, :stored], workload[:, :stored])
        assert np.array_equal(sequencer.sets[0][:, stored:], before[0][:, stored:])
        assert np.array_equal(sequencer.sets[1], before[1])
        assert (sequencer.passes, sequencer.threshold, sequencer.windows) == (1, 0, 1)


def test_capture_cut_after_reset_leaves_rest_undefined():
    sequencer = model.Sequencer()
    sequencer.start(window_of("basic", 0), taken=7)
    assert sequencer.known[0].tolist() == [True] * 6 + [False] * 2042
    assert not sequencer.known[1].any()


def test_window_cut_during_each_pass():
    samples = window_of("workload", 0)
    full = case_results("workload", 0)
    for abort_pass in range(4):
        sequencer = model.Sequencer()
        packets = sequencer.start(samples, abort_pass=abort_pass)
        *results, ack = packets
        assert results == full[:abort_pass + 1]
        last = abort_pass == 3
        assert ack_fields(ack) == (0 if last else 2, 4, 1 if last else 0)
        assert sequencer.windows == (1 if last else 0)


def test_window_cut_leaves_sets_of_passes_run():
    # a one-pass case and the two passes of a timings window give the sets
    # after pass 0 and pass 1 of a window configured for four passes
    for name, k, abort_pass in (("basic", 0, 0), ("timings", 2, 1)):
        sequencer = model.Sequencer()
        for previous in range(k):
            sequencer.start(window_of(name, previous))
        packets = sequencer.start(window_of(name, k), abort_pass=abort_pass)
        assert [p[:5] for p in packets[:-1]] == case_results(name, k)
        assert ack_fields(packets[-1])[0] == 2
        expected = case_sets(name, k)
        for s in range(2):
            assert np.array_equal(sequencer.sets[s], expected[s])
        residual_set = (abort_pass + 1) % 2
        assert sequencer.known[residual_set].all()


def test_abort_at_pass_without_cell_completes_window():
    sequencer = configured("threshold")
    packets = sequencer.start(window_of("threshold", 0), abort_pass=2)
    assert packets[:-1] == case_results("threshold", 0)
    assert ack_fields(packets[-1]) == (0, 4, 1)
    expected = case_sets("threshold", 0)
    for s in range(2):
        assert np.array_equal(sequencer.sets[s], expected[s])
    packets = sequencer.start(window_of("threshold", 1), abort_pass=0)
    assert packets[:-1] == case_results("threshold", 1)
    assert ack_fields(packets[-1]) == (0, 4, 2)


def test_abort_during_pass_before_cell_missing_is_cut():
    sequencer = configured("threshold")
    packets = sequencer.start(window_of("threshold", 0), abort_pass=1)
    assert packets[:-1] == case_results("threshold", 0)[:2]
    assert ack_fields(packets[-1]) == (2, 4, 0)


def test_abort_after_window_end_is_answered_idle():
    sequencer = configured("threshold")
    packets = sequencer.start(window_of("threshold", 1), abort_pass=3)
    assert ack_fields(packets[-1]) == (0, 4, 1)


def test_abort_keeps_configuration_and_next_start_is_fresh():
    samples = window_of("timings", 0)
    sequencer = configured("timings")
    sequencer.start(samples, taken=100)
    sequencer.start(window_of("workload", 1), abort_pass=0)
    assert (sequencer.passes, sequencer.threshold, sequencer.windows) == (2, 0, 0)
    assert sequencer.start(samples) == case_results("timings", 0)
    assert sequencer.windows == 1


def test_config_behind_abort_applies_to_next_window():
    sequencer = configured("timings")
    packets = sequencer.start(window_of("timings", 0), abort_pass=0)
    assert ack_fields(packets[-1]) == (2, 2, 0)
    sequencer.config(1, 0)
    assert sequencer.start(window_of("timings", 0)) == case_results("timings", 0)[:1]
    assert sequencer.status()[0][1] == 0x0001_0000


def test_second_abort_is_answered_idle():
    sequencer = configured("timings")
    sequencer.start(window_of("timings", 0), abort_pass=0)
    assert ack_fields(sequencer.abort()[0]) == (0, 2, 0)


def test_main_reset_abandons_abort():
    sequencer = configured("timings")
    sequencer.start(window_of("timings", 0))
    sequencer.start(window_of("timings", 1), taken=50, ack_dropped=True)
    sequencer.main_reset()
    assert sequencer.abort() == [[ACK_HEADER, 0x30]]
    assert not any(k.any() for k in sequencer.known)


def test_dropped_ack_reported_by_next_ack():
    sequencer = configured("timings")
    sequencer.start(window_of("timings", 0))
    assert sequencer.start(window_of("timings", 1), taken=50, ack_dropped=True) == []
    assert ack_fields(sequencer.abort()[0]) == (1, 2, 1)
    assert ack_fields(sequencer.abort()[0]) == (0, 2, 1)

    packets = sequencer.start(window_of("timings", 1), abort_pass=0, ack_dropped=True)
    assert len(packets) == 1
    assert ack_fields(sequencer.abort()[0]) == (2, 2, 1)


def test_start_clears_dropped_ack():
    sequencer = configured("timings")
    sequencer.start(window_of("timings", 0), taken=9, ack_dropped=True)
    sequencer.start(window_of("timings", 0))
    assert ack_fields(sequencer.abort()[0]) == (0, 2, 1)


def test_ack_lost_with_report_fifo_is_not_repeated():
    sequencer = configured("timings")
    sequencer.start(window_of("timings", 0), abort_pass=0)
    assert ack_fields(sequencer.abort()[0]) == (0, 2, 0)


def test_count_wraps():
    sequencer = configured("basic")
    sequencer.windows = 65535
    packets = sequencer.start(window_of("basic", 0), abort_pass=0)
    assert ack_fields(packets[-1]) == (0, 1, 0)


# Revision field of the sequencer's STATUS body

STATUS_HEADER = 0x8300_0001
RELEASE_13 = model.REVISIONS["1.3"]


def test_revision_by_release():
    assert model.REVISIONS == {"1.0": 0, "1.1": 0, "1.2": 0, "1.3": 3}
    assert model.Sequencer().revision == 0


def test_status_carries_revision():
    sequencer = model.Sequencer(RELEASE_13)
    assert sequencer.status() == [[STATUS_HEADER, 0xF0]]
    assert sequencer.status(bad=True) == [[STATUS_HEADER, 0xF1]]
    assert sequencer.abort() == [[ACK_HEADER, 0x30]]


def test_ack_differs_from_status_in_revision_only():
    for revision in range(16):
        sequencer = model.Sequencer(revision)
        sequencer.config(3, 9)
        sequencer.windows = 40000
        (status,) = sequencer.status()
        (ack,) = sequencer.abort()
        assert ack_fields(ack) == (0, 3, 40000)
        assert status[1] ^ ack[1] == revision << 6
        assert (status[1] >> 10) & 0x3F == 0


def test_revision_survives_reset_and_windows():
    sequencer = configured("basic", RELEASE_13)
    sequencer.start(window_of("basic", 0))
    sequencer.start(window_of("basic", 0), taken=5)
    packets = sequencer.start(window_of("basic", 0), abort_pass=0)
    assert ack_fields(packets[-1]) == (0, 1, 2)
    assert sequencer.status() == [[STATUS_HEADER, 0x0002_00C0]]
    sequencer.main_reset()
    assert sequencer.status() == [[STATUS_HEADER, 0xF0]]


def test_revision_must_fit_its_field():
    for revision in (-1, 16):
        with pytest.raises(ValueError):
            model.Sequencer(revision)


def test_revision_matches_metal_patch():
    text = (REPO / "eco" / "metal1" / "rtl.patch").read_text()
    ties = re.findall(r"^\+.*localparam logic \[3:0\] REVISION = 4'd(\d+);", text, re.M)
    assert ties == [str(RELEASE_13)]
