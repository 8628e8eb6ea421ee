import cmath
import math
import random

FULL_SCALE = 32768


def quantize(value):
    return max(-32768, min(32767, round(value * FULL_SCALE)))


# saleh am/am and am/pm behind an input filter with two samples of memory
class Klystron:
    def __init__(self, gain=0.8, phase_deg=20.0, compression=0.0, am_pm_deg=0.0,
                 memory=0j, memory2=0j, delay=12, reflection=0.12 * cmath.exp(1j * math.radians(65)),
                 noise=0.0, seed=1):
        self.gain = gain * cmath.exp(1j * math.radians(phase_deg))
        self.compression = compression
        # am_pm_deg is the phase shift at unit drive
        self.am_pm = math.radians(am_pm_deg)
        self.memory = memory
        self.memory2 = memory2
        self.delay = delay
        self.reflection = reflection
        self.noise = noise
        self.seed = seed

    def small_signal_gain(self):
        return abs(self.gain)

    def nonlinearity(self, v):
        r = abs(v)
        if r == 0:
            return 0j
        amplitude = r / (1 + self.compression * r * r)
        phase = self.am_pm * r * r / (1 + self.compression * r * r) * (1 + self.compression)
        return amplitude * cmath.exp(1j * (phase + cmath.phase(v)))

    def forward(self, drive):
        previous = 0j
        earlier = 0j
        wave = []
        for a in drive:
            v = (a + self.memory * previous + self.memory2 * earlier) / (1 + self.memory + self.memory2)
            earlier = previous
            previous = a
            wave.append(self.gain * self.nonlinearity(v))
        return wave

    # pins before edge s carry the wave of the drive-out word from edge s - delay
    def feedback(self, outputs, lines):
        drive = [complex(i, q) / FULL_SCALE for i, q, *_ in outputs]
        wave = self.forward(drive)
        rng = random.Random(self.seed)
        pins = []
        for s in range(lines):
            t = s - 9 - self.delay
            f = wave[t] if 0 <= t < len(wave) else 0j
            b = self.reflection * f
            if self.noise:
                f += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
                b += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
            pins.append((quantize(f.real), quantize(f.imag), quantize(b.real), quantize(b.imag), 1))
        return pins
