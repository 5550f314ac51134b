# Decoder for the link stream

import numpy as np

from coder import decode_segment
from encoder import band_rows
from lifting import BANDS, LEVEL_SHIFT, inverse_2d
from packets import parse_stream


class DecodeError(ValueError):
    pass


def band_shape(name, width):
    """Rows and columns of one subband inside a precinct."""
    if name.endswith("1"):
        return 2, width // 2
    return 1, width // 4


def decode_precinct(packet):
    """Coefficients of one whole precinct packet, as a dict of subband rows."""
    if packet["truncated"]:
        raise DecodeError(f"precinct {packet['index']} is truncated")
    if any(packet["cuts"]):
        raise DecodeError(f"precinct {packet['index']} has a cut segment")
    width = packet["width"]
    rows = {}
    for name, segment in zip(BANDS, packet["segments"]):
        shape = band_shape(name, width)
        coefficients = decode_segment(segment, shape[0] * shape[1])
        rows[name] = np.array(coefficients, dtype=np.int64).reshape(shape)
    return rows


def decode_frame(packets):
    """Unsigned image from the precinct packets of one frame."""
    if not packets:
        raise DecodeError("no precinct packets")
    width = packets[0]["width"]
    height = packets[0]["height"]
    frame = packets[0]["frame"]
    if width < 64 or width % 16 or height < 4 or height % 4:
        raise DecodeError(f"bad frame size {width} x {height}")
    indexes = [packet["index"] for packet in packets]
    if indexes != list(range(height // 4)):
        raise DecodeError(f"frame {frame}: precincts {indexes}")

    # place each precinct in its subbands
    bands = {}
    for name in BANDS:
        rows, columns = band_shape(name, width)
        bands[name] = np.zeros((rows * height // 4, columns), dtype=np.int64)
    for packet in packets:
        if (packet["width"], packet["height"], packet["frame"]) != (width, height, frame):
            raise DecodeError(f"frame {frame}: header fields change inside the frame")
        for name, values in decode_precinct(packet).items():
            bands[name][band_rows(name, packet["index"])] = values

    return inverse_2d(bands) + LEVEL_SHIFT


def split_frames(packets):
    """Group precinct packets into frames by frame number, in stream order."""
    frames = []
    for packet in packets:
        if packet["kind"] != "precinct":
            continue
        if frames and frames[-1][0]["frame"] == packet["frame"]:
            frames[-1].append(packet)
        else:
            frames.append([packet])
    return frames


def decode_stream(words):
    """(frame number, image or None) for each frame of a link stream.

    A frame with a truncated or missing precinct gives None.
    """
    decoded = []
    for packets in split_frames(parse_stream(words)):
        try:
            image = decode_frame(packets)
        except DecodeError:
            image = None
        decoded.append((packets[0]["frame"], image))
    return decoded


def check_lossless(words, images):
    """Check that a link stream decodes exactly to the given images in order."""
    decoded = decode_stream(words)
    if len(decoded) != len(images):
        raise DecodeError(f"{len(decoded)} frames in the stream, {len(images)} expected")
    for (number, image), expected in zip(decoded, images):
        if image is None:
            raise DecodeError(f"frame {number} does not decode")
        expected = np.asarray(expected, dtype=np.int64)
        if image.shape != expected.shape:
            raise DecodeError(f"frame {number}: {image.shape} against {expected.shape}")
        if not np.array_equal(image, expected):
            rows, columns = np.nonzero(image != expected)
            raise DecodeError(f"frame {number}: sample ({rows[0]}, {columns[0]}) differs")
    return len(decoded)
