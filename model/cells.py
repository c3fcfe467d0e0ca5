"""Synthetic windows with cells, built from the sync sequences of 3GPP TS 38.211, section 7.4.2."""

from dataclasses import dataclass

import numpy as np

import sequences as seq

WINDOW = 2048
SYMBOL = 256
PREFIX = 18
SSS_OFFSET = 548
FILLER_OFFSET = SYMBOL + PREFIX
SSB_SUBCARRIERS = 240
DC_SUBCARRIER = 120


@dataclass(frozen=True)
class Cell:
    """A cell's sync block in the window.

    gain is the complex amplitude, in LSB of Q1.15, that every sequence element
    gets. sss_drop_db is 0 or 3, the primary's power above the secondary's.
    filler puts random QPSK on the 240 subcarriers of the symbol between them.
    """

    nid1: int
    nid2: int
    timing: int
    gain: complex
    sss_drop_db: float = 0.0
    filler: bool = False


def symbol(values, bins):
    """Unscaled inverse DFT of values placed at the given bins."""
    spectrum = np.zeros(SYMBOL, dtype=complex)
    spectrum[bins] = values
    return np.fft.ifft(spectrum) * SYMBOL


def place(window, start, useful):
    """Adds a symbol whose useful part starts at start, with its cyclic prefix before it."""
    with_prefix = np.concatenate([useful[-PREFIX:], useful])
    first = start - PREFIX
    lo = max(0, first)
    hi = min(WINDOW, first + len(with_prefix))
    if hi > lo:
        window[lo:hi] += with_prefix[lo - first:hi - first]


def add_cell(window, cell, rng):
    bins = np.array([seq.bin_of(n) for n in range(seq.SEQ_LEN)])
    primary = symbol(np.array(seq.pss(cell.nid2)), bins)
    secondary = symbol(np.array(seq.sss(cell.nid1, cell.nid2)), bins)
    secondary_gain = cell.gain * 10.0 ** (-cell.sss_drop_db / 20.0)
    place(window, cell.timing, cell.gain * primary)
    place(window, cell.timing + SSS_OFFSET, secondary_gain * secondary)
    if cell.filler:
        filler_bins = (np.arange(SSB_SUBCARRIERS) - DC_SUBCARRIER) % SYMBOL
        points = rng.integers(0, 4, SSB_SUBCARRIERS)
        qpsk = np.exp(1j * (np.pi / 4 + np.pi / 2 * points))
        place(window, cell.timing + FILLER_OFFSET, cell.gain * symbol(qpsk, filler_bins))


def quantize(window):
    """Q1.15 with rounding to nearest and saturation; int64 (2, 2048), I then Q."""
    rails = np.stack([window.real, window.imag])
    return np.clip(np.floor(rails + 0.5), -32768, 32767).astype(np.int64)


def build_window(cells, noise=0.0, seed=0):
    """A window with the given cells plus complex Gaussian noise of rms noise a rail."""
    rng = np.random.default_rng(seed)
    window = np.zeros(WINDOW, dtype=complex)
    for cell in cells:
        add_cell(window, cell, rng)
    if noise > 0:
        window += noise * (rng.standard_normal(WINDOW) + 1j * rng.standard_normal(WINDOW))
    return quantize(window)


def full_scale_window(seed):
    """Every I and Q uniform over the whole Q1.15 range."""
    rng = np.random.default_rng(seed)
    return rng.integers(-32768, 32768, size=(2, WINDOW), dtype=np.int64)


def saturated_window(seed):
    """Every I and Q at -32768 or 32767, with I = Q = -32768 in over half the samples."""
    rng = np.random.default_rng(seed)
    rails = np.where(rng.integers(0, 2, size=(2, WINDOW)) == 1, 32767, -32768)
    both_low = rng.integers(0, 2, size=WINDOW) == 1
    rails[:, both_low] = -32768
    return rails.astype(np.int64)


def zero_window():
    return np.zeros((2, WINDOW), dtype=np.int64)
