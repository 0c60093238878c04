# ----------------------------------------------------------------------------
# channel.py : seeded QPSK blocks with residual dispersion
# ----------------------------------------------------------------------------

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import cd_tracker_model as model

POINTS = model.POINTS
SYMBOLS = POINTS // 2
ROLL_OFF = 0.2
LEVEL = 40.0
SNR_DB = 20.0

# Raised-cosine spectrum, symbol rate of 256 bins
BINS = np.arange(POINTS)
SIGNED_BINS = np.where(BINS < POINTS // 2, BINS, BINS - POINTS).astype(float)
_edge_low = (1 - ROLL_OFF) * SYMBOLS / 2
_edge_high = (1 + ROLL_OFF) * SYMBOLS / 2
_magnitude = np.abs(SIGNED_BINS)
SHAPE = np.where(_magnitude <= _edge_low, 1.0,
                 np.where(_magnitude >= _edge_high, 0.0,
                          0.5 * (1 + np.cos(np.pi * (_magnitude - _edge_low) / (_edge_high - _edge_low)))))


def residual_phase(error):
    """Phase of the residual dispersion (D - s) on every bin, in radians."""
    return 2 * np.pi * error * 16 * SIGNED_BINS ** 2 / 2 ** model.PHASE_BITS


def polarization(rng, error):
    symbols = (2 * rng.integers(0, 2, SYMBOLS) - 1) + 1j * (2 * rng.integers(0, 2, SYMBOLS) - 1)

    # Zero stuffing to 2 samples per symbol repeats the 256-bin spectrum
    spectrum = np.tile(np.fft.fft(symbols), 2) * SHAPE * np.exp(1j * residual_phase(error))
    samples = np.fft.ifft(spectrum)
    samples /= np.sqrt(np.mean(np.abs(samples) ** 2) / 2)

    noise_rms = 10 ** (-SNR_DB / 20)
    samples += noise_rms * (rng.standard_normal(POINTS) + 1j * rng.standard_normal(POINTS))
    samples *= LEVEL / np.sqrt(np.mean(np.abs(samples) ** 2) / 2)

    real = np.clip(np.round(samples.real), -128, 127).astype(np.int64)
    imag = np.clip(np.round(samples.imag), -128, 127).astype(np.int64)
    return real, imag


def block_beats(rng, error):
    """64 tap beats of one circular block of both polarizations."""
    x = polarization(rng, error)
    y = polarization(rng, error)
    return model.pack_beats(x, y)
