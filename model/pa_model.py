import cmath
import math
import random

from dpd_model import sat


class PowerAmplifier:
    """Rapp compression, a memory tap, rotation and LO leakage, normalized to unit small-signal gain."""

    def __init__(self, seed, full_scale=2047.0, compression=0.10, memory=0.04 - 0.02j,
                 phase_deg=4.0, leakage=(30, -20), noise=0.4):
        self.saturation = full_scale / ((1.0 - compression) ** -4 - 1.0) ** 0.25
        self.memory = memory
        self.rotation = cmath.exp(1j * math.radians(phase_deg))
        self.leakage = complex(*leakage)
        self.noise = noise
        self.random = random.Random(seed)
        self.previous = 0j

    def __call__(self, yi, yq):
        drive = complex(yi, yq) + self.leakage
        gain = (1.0 + (abs(drive) / self.saturation) ** 4) ** -0.25
        out = (drive * gain + self.memory * self.previous) * self.rotation
        self.previous = drive
        zi = round(out.real + self.random.gauss(0.0, self.noise))
        zq = round(out.imag + self.random.gauss(0.0, self.noise))
        return sat(zi, 12), sat(zq, 12)


class ClosedLoop:
    """Observation source: the band's output after `delay` cycles through the PA.

    A live loop keeps the observation valid while the output is not.
    """

    def __init__(self, harness, band, amplifier, delay, live=False):
        self.harness = harness
        self.live = live
        self.band = band
        self.amplifier = amplifier
        self.delay = delay

    def __call__(self, edge):
        launch = edge - self.delay
        if launch < 0:
            return (0, 0, 0)
        valid, yi, yq = self.harness.outputs[self.band][launch]
        zi, zq = self.amplifier(yi, yq)
        return (1 if self.live else valid, zi, zq)
