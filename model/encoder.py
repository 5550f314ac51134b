# Chip model at packet level

from dataclasses import dataclass, field

import numpy as np

from coder import encode_segment
from lifting import BANDS, LEVEL_SHIFT, forward_2d
from packets import precinct_packet

FLAG_TRUNCATED = 1 << 2
FLAG_DISCARDED = 1 << 3
FLAG_BAD_PACKET = 1 << 4
FLAG_LINK_STALL = 1 << 6

# Refused cycles in a row that set link_stall
STALL_LIMIT = 1 << 16


@dataclass
class Config:
    """A configuration packet on the pixel bus."""
    width: int = 1024
    height: int = 24
    alarm: int = 8
    clear: int = 16
    apply: bool = True
    clear_flags: bool = False
    status: bool = False


@dataclass
class LinkStall:
    """A link stall, in which the link FIFO refuses the framer's waiting word in
    this many core cycles in a row.

    It may stand between frames or between the rows of a frame. A clear that
    comes during a stall acts as one just before it. The model does not follow
    the spill buffer, so a stall changes no packet.
    """
    cycles: int


@dataclass
class Frame:
    """One frame as sent: rows of unsigned samples, each as long as sent.

    A Config may stand between rows. Fewer rows than H end the frame early.
    """
    rows: list


@dataclass
class FrameResult:
    number: int
    width: int
    height: int
    rows_complete: int
    truncated: bool
    packets: list = field(default_factory=list)


@dataclass
class RunResult:
    frames: list = field(default_factory=list)
    flags: int = 0
    lost: int = 0
    dropped: int = 0
    settings: tuple = (1024, 24, 8, 16)

    def packets(self):
        return [packet for frame in self.frames for packet in frame.packets]

    def words(self):
        return [word for packet in self.packets() for word in packet]


def config_valid(config):
    if not config.apply:
        return True
    return (64 <= config.width <= 1024 and config.width % 16 == 0
            and 4 <= config.height <= 4096 and config.height % 4 == 0
            and 8 <= config.alarm <= 127
            and config.alarm < config.clear <= 128)


def stall_sets_flag(cycles):
    """Whether a word refused in this many core cycles in a row sets link_stall."""
    return cycles >= STALL_LIMIT


def open_row(index):
    """Input row whose first sample opens precinct index."""
    return 4 * index + 2


def finish_row(index, height):
    """Input row after which precinct index is finished."""
    if index == height // 4 - 1:
        return height - 1
    return 4 * index + 6


def band_rows(name, index):
    """Rows of a subband that belong to precinct index."""
    if name.endswith("1"):
        return slice(2 * index, 2 * index + 2)
    return slice(index, index + 1)


def precinct_coefficients(bands, index):
    """The seven segments' coefficients of a precinct, raster order, LL2 first."""
    return [bands[name][band_rows(name, index)].ravel().tolist() for name in BANDS]


def precinct_segments(bands, index):
    return [encode_segment(coefficients)
            for coefficients in precinct_coefficients(bands, index)]


def frame_bands(image):
    """Subbands of an unsigned image after the level shift."""
    return forward_2d(np.asarray(image, dtype=np.int64) - LEVEL_SHIFT)


def frame_packets(image, frame_number):
    """Every precinct packet of a complete frame."""
    image = np.asarray(image)
    height, width = image.shape
    bands = frame_bands(image)
    return [precinct_packet(frame_number, index, width, height,
                            precinct_segments(bands, index))
            for index in range(height // 4)]


def run(stimulus):
    """Expected precinct packets of a run that starts from reset.

    stimulus is a list of Config, LinkStall and Frame items in the order sent.
    """
    result = RunResult()
    pending = result.settings
    frame_number = 0

    def take_config(config):
        nonlocal pending
        if not config_valid(config):
            result.flags |= FLAG_BAD_PACKET
            return
        if config.clear_flags:
            result.flags = 0
            result.lost = 0
            result.dropped = 0
        if config.apply:
            pending = (config.width, config.height, config.alarm, config.clear)

    def take_stall(stall):
        if stall_sets_flag(stall.cycles):
            result.flags |= FLAG_LINK_STALL

    for item in stimulus:
        if isinstance(item, Config):
            take_config(item)
            continue
        if isinstance(item, LinkStall):
            take_stall(item)
            continue

        # latch settings at the frame start
        result.settings = pending
        width, height = pending[0], pending[1]
        image = np.full((height, width), LEVEL_SHIFT, dtype=np.int64)
        complete = 0
        started = 0
        short = False

        # take rows
        for row in item.rows:
            if isinstance(row, Config):
                take_config(row)
                continue
            if isinstance(row, LinkStall):
                take_stall(row)
                continue
            if short:
                continue
            if complete >= height:
                result.lost += len(row)
                result.flags |= FLAG_DISCARDED
                continue
            if len(row) < width:
                started = complete + (1 if len(row) else 0)
                short = True
                continue
            if len(row) > width:
                result.lost += len(row) - width
                result.flags |= FLAG_DISCARDED
            image[complete] = row[:width]
            complete += 1
            started = complete

        # close the frame
        truncated = complete < height
        if truncated:
            result.lost += (height - complete) * width
            result.flags |= FLAG_TRUNCATED
        record = FrameResult(frame_number, width, height, complete, truncated)
        bands = frame_bands(image)
        for index in range(height // 4):
            if not truncated or finish_row(index, height) < complete:
                segments = precinct_segments(bands, index)
                record.packets.append(precinct_packet(
                    frame_number, index, width, height, segments))
            elif open_row(index) < started:
                record.packets.append(precinct_packet(
                    frame_number, index, width, height, None, truncated=True))
        result.frames.append(record)
        frame_number = (frame_number + 1) & 0xFFFF

    result.lost = min(result.lost, 0xFFFFFFFF)
    return result
