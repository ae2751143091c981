"""Frame and stim stream generator for the acquisition engine."""

from dataclasses import dataclass, field

import numpy as np

from acq_model import GA64, GA128, MODE_W, twiddle_table, twiddle_word

SAMPLE_RATE = {0: 8e9, 1: 5e9}
DATA_BLOCK = 448
FIELD_AMPLITUDE = 88


def prbs15(count, state=0x7FFF):
    """Bits of x^15 + x^14 + 1."""
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return np.array(bits, dtype=np.int64)


def known_field():
    """The 512-sample estimation field as integer I and Q (QPSK, +-88)."""
    bits = prbs15(1024).reshape(512, 2)
    field_i = FIELD_AMPLITUDE * (1 - 2 * bits[:, 0])
    field_q = FIELD_AMPLITUDE * (1 - 2 * bits[:, 1])
    return field_i, field_q


def reference_spectrum():
    """Conjugate of the known field's spectrum, scaled to Q15."""
    field_i, field_q = known_field()
    spectrum = np.fft.fft(field_i + 1j * field_q)
    scale = 32000 / max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    conjugate = np.conj(spectrum) * scale
    return [(int(np.floor(value.real + 0.5)), int(np.floor(value.imag + 0.5))) for value in conjugate]


def twiddle_words():
    return [twiddle_word(entry) for entry in twiddle_table()]


def reference_words(reference):
    return [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in reference]


@dataclass
class Frame:
    field_start: int
    words: int = 10
    skip_words: int = 0
    amplitude: float = 64.0
    phase: float = 0.0
    cfo_hz: float = 0.0
    drift: int = 0
    steps: tuple = None
    taps: tuple = (1.0,)
    gains: tuple = ()
    field_kind: str = "known"
    data_blocks: int = 4
    pattern: tuple = None
    end_marker: bool = True
    seed: int = 1
    info: dict = field(default_factory=dict)


def qpsk(count, rng):
    bits = rng.randint(0, 2, size=(count, 2))
    return (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])


def frame_chips(frame, mode):
    """Chips of one frame (unit amplitude), from its first sent preamble sample."""
    word = GA64 if mode == MODE_W else GA128
    if frame.pattern is not None:
        word = np.asarray(frame.pattern, dtype=complex)
    rng = np.random.RandomState(frame.seed)
    count = frame.words + 1 if frame.end_marker else frame.words
    gains = list(frame.gains) + [1.0] * (count - len(frame.gains))

    # preamble with sample drift between words
    pieces = []
    word_ends = []
    length = 0
    for index in range(count):
        chips = (word if index < frame.words else -word).astype(complex) * gains[index]
        # by default no step between the last Ga word and -Ga, so -Ga keeps a strong lag
        stepped = index in frame.steps if frame.steps is not None else index < frame.words - 1
        if stepped and frame.drift > 0:
            chips = np.concatenate([chips, chips[-1:]])
        elif stepped and frame.drift < 0:
            chips = chips[:-1]
        if index >= frame.skip_words:
            # peak sample of the word: a dropped last chip moves it onto the next word
            if stepped and frame.drift > 0:
                word_ends.append(length + len(chips) - 2)
            elif stepped and frame.drift < 0:
                word_ends.append(length + len(chips))
            else:
                word_ends.append(length + len(chips) - 1)
            pieces.append(chips)
            length += len(chips)
    preamble = np.concatenate(pieces)

    # estimation field, unit amplitude per component
    if frame.field_kind == "none":
        field_chips = np.zeros(512, dtype=complex)
    elif frame.field_kind == "impulse":
        field_chips = np.zeros(512, dtype=complex)
        field_chips[64] = 127.0 * np.sqrt(2) / (frame.amplitude * np.exp(1j * frame.phase))
    else:
        field_i, field_q = known_field()
        field_chips = (field_i + 1j * field_q) / FIELD_AMPLITUDE

    # cyclic-prefix data blocks with guard words, QPSK at the preamble's power
    blocks = []
    for _ in range(frame.data_blocks):
        blocks.append(GA64.astype(complex))
        blocks.append(qpsk(DATA_BLOCK, rng) / np.sqrt(2))
    if frame.data_blocks:
        blocks.append(GA64.astype(complex))
    data = np.concatenate(blocks) if blocks else np.zeros(0, dtype=complex)

    field_scaled = field_chips / np.sqrt(2)
    return preamble, field_scaled, data, word_ends


def build_stream(mode, frames, total_samples, noise_rms=0.0, seed=7):
    """Complex 8-bit samples of frames placed by their field start, with channel, offset and noise."""
    stream = np.zeros(total_samples, dtype=complex)
    rate = SAMPLE_RATE[mode]
    for frame in frames:
        preamble, field_chips, data, word_ends = frame_chips(frame, mode)
        start = frame.field_start - len(preamble)
        if start < 0:
            raise ValueError("frame starts before the stream")
        chips = np.concatenate([preamble, field_chips, data])
        signal = frame.amplitude * np.exp(1j * frame.phase) * chips
        signal = np.convolve(signal, np.asarray(frame.taps, dtype=complex))
        end = min(total_samples, start + len(signal))
        n = np.arange(start, end)
        stream[start:end] += signal[:end - start] * np.exp(2j * np.pi * frame.cfo_hz * n / rate)
        frame.info = dict(start=start, word_ends=[start + e for e in word_ends],
                          field_start=frame.field_start, field_end=frame.field_start + 511,
                          data_end=start + len(chips))
    if noise_rms:
        rng = np.random.RandomState(seed)
        stream += noise_rms * (rng.randn(total_samples) + 1j * rng.randn(total_samples)) / np.sqrt(2)
    sample_i = np.clip(np.floor(stream.real + 0.5), -128, 127).astype(np.int64)
    sample_q = np.clip(np.floor(stream.imag + 0.5), -128, 127).astype(np.int64)
    return sample_i, sample_q


def full_scale_stream(mode, frames, total_samples):
    """Frames with every chip at +-127 on I and Q: the preamble at exactly full scale."""
    for frame in frames:
        frame.amplitude = 127 * np.sqrt(2)
        frame.phase = np.pi / 4
    return build_stream(mode, frames, total_samples)


def to_lines(sample_i, sample_q, gaps=(), seed=11):
    """Stim lines: valid vectors of 8 samples, with invalid lines of garbage at the gaps.

    gaps holds (valid vector index, count): count invalid lines go before that vector.
    """
    if len(sample_i) % 8:
        raise ValueError("sample count must be a multiple of 8")
    vectors = len(sample_i) // 8
    gap_at = {}
    for vector, count in gaps:
        gap_at[vector] = gap_at.get(vector, 0) + count
    rng = np.random.RandomState(seed)
    valid, data_i, data_q = [], [], []
    for k in range(vectors):
        for _ in range(gap_at.get(k, 0)):
            valid.append(False)
            data_i.append(rng.randint(-128, 128, size=8))
            data_q.append(rng.randint(-128, 128, size=8))
        valid.append(True)
        data_i.append(sample_i[8 * k:8 * k + 8])
        data_q.append(sample_q[8 * k:8 * k + 8])
    return np.array(valid), np.array(data_i, dtype=np.int64), np.array(data_q, dtype=np.int64)
