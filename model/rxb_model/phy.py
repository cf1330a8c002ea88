"""IEEE 802.15.4 2.4 GHz O-QPSK physical layer: framing, spreading and modulation."""

import numpy as np

CHIP_RATE_HZ = 2.0e6
SYMBOL_CHIPS = 32
PREAMBLE_SYMBOLS = 8
SFD_BYTE = 0xA7
MIN_LENGTH = 5

# Chip sequences, chip c0 first
CHIP_TEXT = [
    "11011001110000110101001000101110",
    "11101101100111000011010100100010",
    "00101110110110011100001101010010",
    "00100010111011011001110000110101",
    "01010010001011101101100111000011",
    "00110101001000101110110110011100",
    "11000011010100100010111011011001",
    "10011100001101010010001011101101",
    "10001100100101100000011101111011",
    "10111000110010010110000001110111",
    "01111011100011001001011000000111",
    "01110111101110001100100101100000",
    "00000111011110111000110010010110",
    "01100000011101111011100011001001",
    "10010110000001110111101110001100",
    "11001001011000000111011110111000",
]
CHIP_SEQUENCES = np.array([[int(c) for c in text] for text in CHIP_TEXT], dtype=np.int8)


def crc16(data):
    """FCS of IEEE 802.15.4: x^16 + x^12 + x^5 + 1, bits taken LSB first, register cleared."""
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


def with_fcs(payload):
    """MAC payload followed by its FCS, low byte first."""
    crc = crc16(payload)
    return bytes(payload) + bytes([crc & 0xFF, crc >> 8])


def fcs_good(psdu):
    return len(psdu) >= 2 and crc16(psdu) == 0


def byte_symbols(data):
    symbols = []
    for byte in data:
        symbols += [byte & 0xF, byte >> 4]
    return symbols


def ppdu_symbols(psdu, length=None):
    """Preamble, SFD, PHR and PSDU as 4-bit symbols. length overrides the PHR field."""
    phr = len(psdu) if length is None else length
    return [0] * PREAMBLE_SYMBOLS + byte_symbols([SFD_BYTE, phr & 0x7F]) + byte_symbols(psdu)


def chips(symbols):
    return np.concatenate([CHIP_SEQUENCES[s] for s in symbols]).astype(np.int8)


def modulate(symbols, sample_rate_hz, start_s=0.0, chip_rate_hz=CHIP_RATE_HZ, count=None):
    """Complex baseband O-QPSK with half-sine pulses, unit amplitude per rail.

    Even chips go on I and odd chips on Q, delayed by one chip period. Samples are taken at
    n / sample_rate_hz - start_s, so start_s places the first chip's leading edge in time.
    """
    bits = 2.0 * chips(symbols) - 1.0
    tc = 1.0 / chip_rate_hz
    total = len(bits) * tc + tc
    if count is None:
        count = int(np.ceil((total + start_s) * sample_rate_hz))
    t = np.arange(count) / sample_rate_hz - start_s
    signal = np.zeros(count, dtype=np.complex128)
    for rail, offset in ((0, 0), (1, 1)):
        # chip k of this rail starts at (2k + offset) * tc and lasts 2 tc
        k = np.floor((t / tc - offset) / 2).astype(np.int64)
        phase = (t / tc - offset) / 2 - k
        chip_index = 2 * k + offset
        valid = (k >= 0) & (chip_index < len(bits))
        values = np.where(valid, bits[np.clip(chip_index, 0, len(bits) - 1)] * np.sin(np.pi * phase), 0.0)
        signal += values if rail == 0 else 1j * values
    return signal


def sfd_end_s(start_s=0.0, chip_rate_hz=CHIP_RATE_HZ):
    """Time at which the last chip of the SFD has been sent."""
    return start_s + (PREAMBLE_SYMBOLS + 2) * SYMBOL_CHIPS / chip_rate_hz
