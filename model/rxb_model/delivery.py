"""Frames that the top stores and sends on the stream, and its frame counters."""

from dataclasses import dataclass

from . import phy


@dataclass
class Outcome:
    uploaded: bool
    stored: bool
    fcs_error: bool


def outcome(frame, keep_bad_fcs):
    """What the top does with one received frame for a CONTROL.KEEP_BAD_FCS setting.

    A partition uploads every completed frame of at least MIN_LENGTH bytes. The arbiter stores
    the good ones, and the bad ones too while KEEP_BAD_FCS is set; every bad one it takes counts
    in FCS_ERRORS, kept or not.
    """
    uploaded = frame.length >= phy.MIN_LENGTH
    good = frame.fcs_good()
    return Outcome(uploaded=uploaded, stored=uploaded and (good or keep_bad_fcs), fcs_error=uploaded and not good)


def beats(frame, lqi, timestamp):
    """Stream beats of a stored frame: descriptor word 0, timestamp, then the PSDU with its FCS."""
    words = [frame.descriptor() | ((lqi & 0xFF) << 11), timestamp & 0xFFFFFFFF]
    psdu = frame.psdu[:frame.length]
    for start in range(0, len(psdu), 4):
        words.append(int.from_bytes(psdu[start:start + 4], "little"))
    return words


def counters(frames, keep_bad_fcs):
    """FRAMES_STORED, FRAMES_DELIVERED and FCS_ERRORS once every stored frame has been read out."""
    results = [outcome(frame, keep_bad_fcs) for frame in frames]
    stored = sum(result.stored for result in results)
    return {
        "FRAMES_STORED": stored,
        "FRAMES_DELIVERED": stored,
        "FCS_ERRORS": sum(result.fcs_error for result in results),
    }
