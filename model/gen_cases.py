#!/usr/bin/env python3
# Test case generator

import sys
import textwrap
from pathlib import Path

import numpy as np

from buffer import PAGES, occupancy
from coder import coefficient_bits
from decode import DecodeError, check_lossless
from encoder import Config, Frame, frame_bands, frame_packets, precinct_coefficients, run
from lifting import BANDS
from packets import config_packet, parse_stream

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 16383

# Columns with equal row stores after row 3 but different outputs, as L values
EDGE_COLUMNS = ((100, 7, 51, -3), (100, 0, 53, -2))


def noise(rng, height, width):
    return rng.integers(0, FULL_SCALE + 1, size=(height, width))


def workload_image():
    """Full-range noise, 1,024 x 24."""
    return noise(np.random.default_rng(20240101), 24, 1024)


def rate_image():
    """Smooth field with shot-like noise, 1,024 x 24."""
    rng = np.random.default_rng(20240202)
    rows, columns = np.mgrid[0:24, 0:1024]
    field = (3000 + 7000 * columns / 1024 + 1500 * rows / 24
             + 1200 * np.sin(2 * np.pi * columns / 256) * np.cos(2 * np.pi * rows / 64))
    image = field + rng.normal(0.0, 1.0, field.shape) * np.sqrt(field)
    return np.clip(np.round(image), 0, FULL_SCALE).astype(np.int64)


def edge_pair(rng, width, height):
    """Two frames that differ only in the bottom row.

    The last four rows carry the two edge columns in image columns 0 to 15
    and 16 to 31. A constant row gives L values equal to its level-shifted
    value inside such a block. Frames of 24 rows also start with rows of
    extreme values.
    """
    image = noise(rng, height, width)
    if height >= 24:
        image[:12] = rng.choice([0, FULL_SCALE], size=(12, width))
    for block, column in enumerate(EDGE_COLUMNS):
        for offset, value in enumerate(column):
            image[height - 4 + offset, 16 * block:16 * block + 16] = value + 8192
    other = image.copy()
    other[-1] = noise(rng, 1, width)[0]
    return image, other


def page_end_image(rng):
    """A 64 x 4 frame whose HL1 and HH1 segments fill exactly one page.

    Each ends on word 30, the last data word of its page. The bottom right
    corner is flat, so that HH1's last two coefficients are small and share
    the segment's last word.
    """
    for _ in range(100000):
        image = noise(rng, 4, 64)
        image[2:4, 56:64] = image[2, 56]
        segments = precinct_coefficients(frame_bands(image), 0)
        hl1 = sum(coefficient_bits(segments[BANDS.index("HL1")]))
        hh1_bits = coefficient_bits(segments[BANDS.index("HH1")])
        hh1 = sum(hh1_bits)
        last_word = hh1 - 30 * 32
        if (-(-hl1 // 32) == 31 and -(-hh1 // 32) == 31 and last_word < 32
                and last_word >= hh1_bits[-1] + hh1_bits[-2]):
            return image
    raise RuntimeError("no page-end frame found")


def rows_of(image):
    return [list(map(int, row)) for row in image]


def build_runs():
    """Every run as a list of (file name, frame, full image) in the order sent."""
    rng = np.random.default_rng(20240303)
    runs = {}

    # sustained frames
    runs["workload"] = [("workload", Frame(rows_of(workload_image())), workload_image())]
    runs["rate"] = [("rate", Frame(rows_of(rate_image())), rate_image())]

    # bottom edges
    frames = []
    for width, height in ((64, 4), (64, 8), (1024, 4), (64, 24)):
        for image in edge_pair(rng, width, height):
            frames.append((f"edges_{len(frames)}", Frame(rows_of(image)), image))
    runs["edges"] = frames

    # frame cut after 13 rows
    first = noise(rng, 24, 64)
    second = noise(rng, 24, 64)
    runs["cut"] = [("cut_0", Frame(rows_of(first[:13])), first),
                   ("cut_1", Frame(rows_of(second)), second)]

    # short row 6
    first = noise(rng, 24, 64)
    second = noise(rng, 24, 64)
    rows = rows_of(first)
    rows[6] = rows[6][:60]
    runs["shortrow"] = [("shortrow_0", Frame(rows), first),
                        ("shortrow_1", Frame(rows_of(second)), second)]

    # long row 6
    first = noise(rng, 24, 64)
    second = noise(rng, 24, 64)
    rows = rows_of(first)
    rows[6] = rows[6] + [int(value) for value in noise(rng, 1, 6)[0]]
    runs["longrow"] = [("longrow_0", Frame(rows), first),
                       ("longrow_1", Frame(rows_of(second)), second)]

    # two rows beyond H
    first = noise(rng, 26, 64)
    second = noise(rng, 24, 64)
    runs["extrarows"] = [("extrarows_0", Frame(rows_of(first)), first[:24]),
                         ("extrarows_1", Frame(rows_of(second)), second)]

    # width change between frames
    first = noise(rng, 8, 1024)
    second = noise(rng, 8, 64)
    runs["settings"] = [("settings_0", Frame(rows_of(first)), first),
                        ("settings_1", Frame(rows_of(second)), second)]

    # segments that end on the last data word of a page
    image = page_end_image(np.random.default_rng(20240404))
    runs["pages"] = [("pages_0", Frame(rows_of(image)), image)]
    return runs


def stimulus_of(frames):
    """Stimulus with a configuration packet ahead of every frame."""
    stimulus = []
    for _, frame, image in frames:
        height, width = image.shape
        stimulus.append(Config(width, height))
        stimulus.append(frame)
    return stimulus


def check_whole(packets, image, number):
    """Check that whole precincts of a cut frame match the full frame."""
    reference = frame_packets(image, number)
    for packet in packets:
        if not packet["truncated"] and packet["words"] != reference[packet["index"]]:
            raise DecodeError(f"frame {number}: precinct {packet['index']} differs")


def write_hex(path, values):
    path.write_text("".join(f"{int(value):04x}\n" for value in values))


def config_text(config):
    words = config_packet(config.width, config.height, config.alarm, config.clear)
    return " ".join(f"{word:04x}" for word in words)


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        padded = [cell.ljust(width) for cell, width in zip(row, widths)]
        lines.append("  ".join(padded).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def generate():
    CASES.mkdir(parents=True, exist_ok=True)
    runs = build_runs()
    file_rows = []
    run_rows = []
    status_rows = []
    config_rows = {}
    figures = {}

    for name, frames in runs.items():
        print(f"run {name}", flush=True)
        stimulus = stimulus_of(frames)
        result = run(stimulus)
        order = []
        for item in stimulus:
            if isinstance(item, Config):
                config_rows[config_text(item)] = (item.width, item.height)

        # write each frame's files
        for (file_name, item, image), frame in zip(frames, result.frames):
            samples = [value for row in item.rows for value in row]
            words = [word for packet in frame.packets for word in packet]
            write_hex(CASES / f"{file_name}.img.hex", samples)
            write_hex(CASES / f"{file_name}.rows.hex", [len(row) for row in item.rows])
            write_hex(CASES / f"{file_name}.exp.hex", words)
            order.append(f"``{file_name}``")

            # check the expected stream
            packets = parse_stream(words)
            whole = sum(1 for packet in packets if not packet["truncated"])
            truncated = len(packets) - whole
            if frame.truncated:
                check_whole(packets, image, frame.number)
            else:
                check_lossless(words, [image])
            file_rows.append([f"``{file_name}``", frame.width, frame.height,
                              frame.number, len(item.rows), len(samples),
                              whole, truncated, len(words)])
            print(f"  {file_name}: frame {frame.number}, {frame.width} x {frame.height}, "
                  f"{whole} whole and {truncated} truncated precincts, "
                  f"{len(words)} link words", flush=True)

            # keep the sustained figures
            if file_name in ("workload", "rate"):
                data_words = sum(sum(packet["lengths"]) for packet in packets)
                figures[file_name] = {
                    "data_words": data_words,
                    "link_words": len(words),
                    "bits": 32 * data_words / len(samples),
                    "image": image,
                }

        run_rows.append([f"``{name}``", ", ".join(order)])
        status_rows.append([f"``{name}``", f"0x{result.flags:02x}", result.lost])

    # model the spill buffer
    workload = occupancy(figures["workload"]["image"])
    eager = occupancy(figures["workload"]["image"], eager=True)
    rate = occupancy(figures["rate"]["image"], pixel_hz=115e6)
    if max(workload.high_water, eager.high_water, rate.high_water) > PAGES:
        raise RuntimeError("the spill buffer overflows")
    for label, figure in figures.items():
        print(f"{label}: {figure['data_words']} data words, "
              f"{figure['link_words']} link words, "
              f"{figure['bits']:.2f} bits per sample", flush=True)
    print(f"workload high-water mark {workload.high_water} pages at "
          f"{workload.high_water_time * 1e6:.1f} us ({eager.high_water} with eager pages), "
          f"rate image at 115 Msps {rate.high_water} pages", flush=True)

    # sample the fill level at row ends
    fill_rows = []
    for row in range(24):
        moment = row * workload.row_time + 1024 / 80e6
        fill_rows.append([row, f"{moment * 1e6:.1f}", workload.fill_at(moment)])

    write_readme(file_rows, run_rows, status_rows, config_rows, figures,
                 workload, eager, rate, fill_rows)
    print(f"wrote {len(file_rows)} frames to {CASES}", flush=True)


def write_readme(file_rows, run_rows, status_rows, config_rows, figures,
                 workload, eager, rate, fill_rows):
    noise_figure = figures["workload"]
    rate_figure = figures["rate"]
    config_table = [[f"{width} x {height}", f"``{words}``"]
                    for words, (width, height) in config_rows.items()]
    closing = textwrap.fill(
        f"The workload reaches its high-water mark in the last row, at "
        f"{workload.high_water_time * 1e6:.1f} us, while the last two precincts wait "
        f"for the link. A lane that takes a new page as soon as its page is full, "
        f"rather than when its next word starts, gives {eager.high_water} pages. "
        f"The fill level at the end of each input row follows.", width=78)
    text = f"""Test cases
==========

Every file in this folder, except those in ``em/`` and ``lane/``, is
generated by ``model/gen_cases.py`` from the reference model and must not be
edited. ``lane/`` holds the coder lane's vectors, generated by
``tests/lane/gen_vectors.py``, as its own README says. To rebuild them, run
``python3 model/gen_cases.py`` from the top of the repository. The generator
uses fixed seeds, so the files come out the same on every run.

Files
-----

Each frame has three files, each with one value of four hex digits on every
line and nothing else, so that you can read them with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.img.hex``
     - the unsigned 14-bit samples in the order sent on ``pix_data``, row by
       row, with short and long rows exactly as sent
   * - ``NAME.rows.hex``
     - the number of samples in each row sent, one line for each row
   * - ``NAME.exp.hex``
     - every link word of the frame's precinct packets, in the order they
       leave

The expected files hold precinct packets only. Status and marker packets are
left out, because their place among the precinct packets depends on the link.
You must drop them from the received stream before you compare it.

Runs
----

Each run starts from reset, so the first frame of a run has frame number 0.
Send the frames of a run in the order given, each after a configuration
packet with its width and height and with the alarm and clear thresholds at 8
and 16. Keep at least 8 pixel clock cycles with ``pix_line`` low between rows.

The ``edges`` frames come in pairs that differ only in the bottom row. In
their last four rows, image columns 0 to 15 and 16 to 31 are constant along
each row, so that the vertical lifting sees the columns (100, 7, 51, -3) and
(100, 0, 53, -2). A schedule that kept r on the last row, as on any other odd
row, would hold the same row store contents for both and could not give their
different outputs. Frames of 24 rows start with 12 rows of extreme values (0
and 16,383).

In ``cut_0`` the frame ends (``pix_frame`` falls) after the 13 rows in the
files. In ``shortrow_0`` row 6 holds 60 samples and the later rows are sent
in full, for the chip to discard. In ``longrow_0`` row 6 holds 70 samples, and
``extrarows_0`` has 26 rows. The configuration packet ahead of ``settings_1``
can also be sent between two rows of ``settings_0``, because it only applies
at the next frame start. The expected packets are the same.

In ``pages_0`` the HL1 and HH1 segments each end on word 30, the last data
word of their page, and HH1's last word holds its last two coefficients
whole. A lane that took a page it did not need would show in the high-water
mark, which for this lone precinct is exactly its seven pages.

{table(["run", "frames in order"], run_rows)}
{table(["file", "W", "H", "frame number", "rows sent", "samples sent",
        "whole precincts", "truncated precincts", "link words"], file_rows)}
The error flags and the lost sample count below are those that a status
packet shows after the last frame of each run, with bit 2 for ``truncated``
and bit 3 for ``discarded``.

{table(["run", "error flags", "lost samples"], status_rows)}
These are the configuration packets that the runs use, as the eight words on
``pix_data`` with the check word last.

{table(["W x H", "words"], config_table)}
Workload figures
----------------

The workload is the frame in ``workload.img.hex``, 1,024 x 24 full-range noise
sent at 80 Msps with 8 idle pixel clock cycles between rows. The link runs at
100 MHz with one idle cycle between packets. The buffer figures come from an
occupancy estimate at row and word granularity, not from a cycle-exact model,
so expect the chip's high-water mark to differ by a few pages.

{table(["figure", "workload", "rate image"], [
        ["coded data words", noise_figure["data_words"], rate_figure["data_words"]],
        ["link words of precinct packets", noise_figure["link_words"], rate_figure["link_words"]],
        ["bits per sample", f"{noise_figure['bits']:.2f}", f"{rate_figure['bits']:.2f}"],
        ["input rate (Msps)", 80, 115],
        [f"high-water mark (pages of {PAGES})", workload.high_water, rate.high_water],
        ["most precinct slots in use", workload.slots_high_water, rate.slots_high_water]])}
{closing}

{table(["row", "end of row (us)", "pages in use"], fill_rows)}"""
    (CASES / "README.rst").write_text(text)


if __name__ == "__main__":
    sys.exit(generate())
