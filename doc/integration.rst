Integration notes
=================

Eudialyte-LWE is delivered as a full chip: a 72-pad ring around a square core
on IHP SG13G2, with the coder lane hardened on its own and placed four times.
This page tells you what you need to place it on a board or in a package and
to rebuild its views.

Hand-off views
--------------

``make handoff`` rebuilds both levels and collects these views under
``build/handoff/``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS with seal ring and fill
     - ``eudialyte.gds``
   * - abstract of the chip
     - ``eudialyte.lef``
   * - timing views of the chip, slow and fast
     - ``eudialyte_slow.lib``, ``eudialyte_fast.lib``
   * - routed netlist
     - ``eudialyte.v``
   * - parasitics, slow and fast
     - ``eudialyte_slow.spef``, ``eudialyte_fast.spef``
   * - constraints by mode
     - ``eudialyte_func.sdc``, ``eudialyte_shift.sdc``, ``eudialyte_capture.sdc``
   * - pad list with sides
     - ``pads.csv``
   * - views of the coder lane
     - ``coder_lane.lef``, ``coder_lane_slow.lib``, ``coder_lane_fast.lib``,
       ``coder_lane.gds``

Supplies
--------

The core runs at 1.2 V (1.08 V at the slow corner) and the pads at 3.3 V. The
ring has five VDD/VSS pairs and four IOVDD/IOVSS pairs: three core pairs and
two I/O pairs on the north edge, two of each on the south edge. Every supply
pad must be bonded, because the static IR-drop figures assume each one feeds
the grid.

Board
-----

The link outputs (``link_data``, ``link_valid``, ``link_frame`` and
``link_fclk``) use ``sg13g2_IOPadOut30mA`` and are timed into 10 pF. Keep the
traces of ``link_fclk`` and the data matched, because the window at the
receiver (4.0 ns setup, 1.0 ns hold against the rising edge of ``link_fclk``)
is met at the pins. The pixel inputs must meet 1.0 ns minimum and 5.5 ns
maximum after the rising edge of ``pix_clk`` at the pins. The status pins
reach their pads within 12 ns of ``core_clk`` at its pin.

``link_ready`` and ``rst_n`` are asynchronous. Hold ``rst_n`` low for at least
40 ns, and give the readout at least 8 pixel clock cycles after reset, or after
``pix_clk`` starts, before the first frame or packet.

Test
----

With ``test_mode`` high, the pixel and link domains run on ``core_clk`` and
the reset synchronizers are bypassed. Four scan chains of equal length run
from ``scan_in[3:0]`` to ``scan_out[3:0]`` at up to 50 MHz with ``scan_en``
high. Chain i starts with lane i's own segment, whose ``scan_in`` is
``scan_in[i]`` itself, and goes on through the top's flip-flops. Lockup
latches sit where a chain changes clock tree.

The north-east corner of the core keeps a 250 x 250 um area clear of cells,
pins and shapes below TopMetal1 for the process monitor. Only the grid's
TopMetal1 and TopMetal2 straps cross it.
