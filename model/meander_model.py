"""Bit-exact reference model of the Meander-OFDR beat demodulator."""

import math

import numpy as np

FRAME = 512
BINS = 256
SUBSWEEPS = 15
SWEEP_LENGTH = 4096
TWIDDLE_SIZES = (512, 128, 32, 8)
QUARTER_RATES = (0, 2, 1, 3)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def _bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev8(value: int) -> int:
    return _bitrev(value, 8)


def bitrev9(value: int) -> int:
    return _bitrev(value, 9)


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low}..{high}")


# Window

def window_sample(sample: int, coefficient: int) -> int:
    _check_range("sample", sample, -32768, 32767)
    _check_range("coefficient", coefficient, 0, 65535)
    return (sample * coefficient + 32768) >> 16


def window_address(position: int) -> int:
    return position if position < BINS else FRAME - 1 - position


# Twiddle factors

def _round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(size: int, index: int) -> tuple[int, int]:
    angle = 2.0 * math.pi * index / size
    return _round_half_away(16384.0 * math.cos(angle)), _round_half_away(-16384.0 * math.sin(angle))


def twiddle_multiply(x_real: int, x_imag: int, w_real: int, w_imag: int) -> tuple[int, int]:
    y_real = (x_real * w_real - x_imag * w_imag + 8192) >> 14
    y_imag = (x_real * w_imag + x_imag * w_real + 8192) >> 14
    return min(max(y_real, -32768), 32767), min(max(y_imag, -32768), 32767)


def _twiddle_table(size):
    quarter = size // 4
    table = np.zeros((2, 4, quarter), dtype=np.int64)
    for q, rate in enumerate(QUARTER_RATES):
        for n in range(quarter):
            table[:, q, n] = twiddle(size, n * rate)
    return table


_TWIDDLE_TABLES = {size: _twiddle_table(size) for size in TWIDDLE_SIZES}


# FFT

def fft_frames(real, imag):
    """Transform a (frames, 512) pair of integer arrays and return the outputs in position order."""
    real = np.array(real, dtype=np.int64).reshape(-1, FRAME)
    imag = np.array(imag, dtype=np.int64).reshape(-1, FRAME)
    if min(real.min(), imag.min()) < -32768 or max(real.max(), imag.max()) > 32767:
        raise ValueError("FFT inputs are signed 16-bit values")
    frames = real.shape[0]

    for stage in range(1, 10):
        span = FRAME >> (stage - 1)
        half = span // 2
        blocks_real = real.reshape(frames, -1, 2, half)
        blocks_imag = imag.reshape(frames, -1, 2, half)
        a_real = blocks_real[:, :, 0, :]
        a_imag = blocks_imag[:, :, 0, :]
        t_real = blocks_real[:, :, 1, :].copy()
        t_imag = blocks_imag[:, :, 1, :].copy()

        # -j rotation in the second half of the previous stage's block
        if stage % 2 == 0:
            t_real[:, 1::2, :] = blocks_imag[:, 1::2, 1, :]
            t_imag[:, 1::2, :] = -blocks_real[:, 1::2, 1, :]

        real = np.stack(((a_real + t_real) >> 1, (a_real - t_real) >> 1), axis=2).reshape(frames, FRAME)
        imag = np.stack(((a_imag + t_imag) >> 1, (a_imag - t_imag) >> 1), axis=2).reshape(frames, FRAME)

        if stage % 2 == 0:
            size = 2 * span
            w_real, w_imag = _TWIDDLE_TABLES[size]
            x_real = real.reshape(frames, -1, 4, size // 4)
            x_imag = imag.reshape(frames, -1, 4, size // 4)
            y_real = (x_real * w_real - x_imag * w_imag + 8192) >> 14
            y_imag = (x_real * w_imag + x_imag * w_real + 8192) >> 14
            real = np.clip(y_real, -32768, 32767).reshape(frames, FRAME)
            imag = np.clip(y_imag, -32768, 32767).reshape(frames, FRAME)

    return real, imag


def fft512(real: list[int], imag: list[int]) -> tuple[list[int], list[int]]:
    if len(real) != FRAME or len(imag) != FRAME:
        raise ValueError("fft512 takes 512 real and 512 imaginary values")
    out_real, out_imag = fft_frames([real], [imag])
    return out_real[0].tolist(), out_imag[0].tolist()


# CORDIC

def cordic(real: int, imag: int) -> tuple[int, int]:
    _check_range("real part", real, -32768, 32767)
    _check_range("imaginary part", imag, -32768, 32767)
    x = real << 2
    y = imag << 2
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z % 65536, x >> 3


def cordic_arrays(real, imag):
    """Vectorized form of cordic() on integer arrays, returning (phase, magnitude) arrays."""
    x = np.asarray(real, dtype=np.int64) << 2
    y = np.asarray(imag, dtype=np.int64) << 2
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 32768, 0).astype(np.int64)
    for i, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)),
                   np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + angle, z - angle))
    return z % 65536, x >> 3


# Unwrap and output word

def unwrap_step(unwrapped: int, difference: int) -> int:
    step = signed16(difference - unwrapped)
    return (unwrapped + step) & 0xFFFFFFFF


def output_word(u: int, faded: bool, no_reference: bool, subsweep: int, bin: int) -> int:
    _check_range("sub-sweep", subsweep, 0, SUBSWEEPS - 1)
    _check_range("bin", bin, 0, BINS - 1)
    phase_field = 0 if no_reference else u & 0x3FFFF
    return (phase_field << 14) | (int(bool(faded)) << 13) | (int(bool(no_reference)) << 12) | (subsweep << 8) | bin


# Block

class Meander:
    """Sweep-level model of the block, from the state after a core reset with CTRL.ENABLE set.

    Revision 0 is the base revision and revision 1 the one after the late change of the fade rule.
    """

    def __init__(self, num_engines: int = 2, revision: int = 0):
        _check_range("num_engines", num_engines, 1, 2)
        _check_range("revision", revision, 0, 1)
        self.num_engines = num_engines
        self.revision = revision
        self.windows = [None] * num_engines
        self.fade_floor = 0
        self.references = np.zeros((num_engines, 8, BINS), dtype=np.int64)
        self.valid = 0
        self.unwrapped = [0] * BINS

    def set_window(self, engine: int, table: list[int]):
        _check_range("engine", engine, 0, self.num_engines - 1)
        if len(table) != BINS:
            raise ValueError("a window table has 256 entries")
        for value in table:
            _check_range("window coefficient", value, 0, 65535)
        self.windows[engine] = [int(value) for value in table]

    def set_fade_floor(self, floor: int):
        _check_range("fade floor", floor, 0, 65535)
        self.fade_floor = floor

    def enable(self):
        self.valid = 0

    def reference_valid_bits(self) -> int:
        return self.valid

    def kept_subsweeps(self, length: int) -> list[int]:
        length = min(length, SWEEP_LENGTH)
        return [j for j in range(SUBSWEEPS)
                if 256 * j + FRAME - 1 < length and j % 2 < self.num_engines]

    def sweep(self, samples: list[int]) -> list[dict]:
        samples = [int(sample) for sample in samples[:SWEEP_LENGTH]]
        kept = self.kept_subsweeps(len(samples))
        if not kept:
            return []

        # Window
        frames = []
        for j in kept:
            table = self.windows[j % 2]
            if table is None:
                raise ValueError(f"no window table loaded for engine {j % 2}")
            frames.append([window_sample(samples[256 * j + i], table[window_address(i)]) for i in range(FRAME)])

        # FFT and CORDIC on the positive bins
        real, imag = fft_frames(np.array(frames), np.zeros((len(kept), FRAME), dtype=np.int64))
        phases, magnitudes = cordic_arrays(real[:, 0::2], imag[:, 0::2])

        results = []
        for row, j in enumerate(kept):
            results.append(self._subsweep(j, phases[row].tolist(), magnitudes[row].tolist()))
        return results

    def _subsweep(self, subsweep, phases, magnitudes):
        engine = subsweep % 2
        reference = self.references[engine, subsweep // 2]
        reference_valid = bool(self.valid >> subsweep & 1)
        words = []
        faded_flags = []
        differences = []

        for a in range(BINS):
            k = bitrev8(a)
            phase = phases[a]
            faded = magnitudes[a] < self.fade_floor

            if not reference_valid:
                difference = None
                reference[a] = phase
                self.unwrapped[k] = 0
            else:
                difference = signed16(phase - int(reference[a]))

                # After the late change a faded bin keeps its old reference and its unwrapped phase
                hold = self.revision == 1 and faded
                if not hold:
                    reference[a] = phase
                    self.unwrapped[k] = unwrap_step(self.unwrapped[k], difference)

            words.append(output_word(self.unwrapped[k], faded, not reference_valid, subsweep, k))
            faded_flags.append(faded)
            differences.append(difference)

        self.valid |= 1 << subsweep
        return {
            "subsweep": subsweep,
            "engine": engine,
            "words": words,
            "faded": faded_flags,
            "reference_valid": reference_valid,
            "phases": phases,
            "magnitudes": magnitudes,
            "differences": differences,
        }
