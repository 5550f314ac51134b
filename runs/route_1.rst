Route 1: both levels to GDS and the first whole sign-off runs
==============================================================

These runs took both levels from placement through the clock trees, global
and detailed routing and antenna repair to GDS with ``make top-gds``, then ran
the ECO stage (``make eco``) on the routed chip and the sign-off command whole
on each level (``make signoff-lane``, ``make signoff-top``).

Clock trees and routing
-----------------------

The clock trees were built with the kit's fanout limit of 8, and the
constraints were read again after the tree so that timing repair saw
propagated clocks. At the chip, the repair after the tree found 2 setup
endpoints and 776 hold endpoints, most of them into SRAM ``A_DIN`` pins, and
inserted 745 hold buffers with a hold margin of 0.1 ns::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0046] Found 776 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 745 hold buffers.

Global routing finished with no overflow after the floorplan's channel fixes,
and detailed routing converged to zero violations in six iterations (453, 73,
50, 26, 24, 0).

ECO stage
---------

The routed chip still missed hold at the fast corner by 0.187 ns. The ECO
round on the routed database repaired it and rerouted incrementally::

    ECO: before, setup 1.346 ns at slow, hold -0.187 ns at fast
    ECO: after, setup 1.036 ns at slow, hold 0.100 ns at fast

These are the flow's own figures, which leave the link outputs out of repair
(their constraints are judged per corner by sign-off).

Sign-off of the lane
--------------------

Every check of the lane passed but mutants (23 of 30 caught, bar 85%) and
record (no row in ``runs/signoff.csv`` yet). Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func
     - +1.156 ns
   * - hold slack, fast, func
     - +0.072 ns
   * - clock skew
     - 0.040 ns
   * - port skew
     - 0.021 ns
   * - utilization
     - 82.0%
   * - static IR drop
     - 0.012% (limit 0.5%)
   * - power on the workload
     - 1.23 mW
   * - DRC, LVS, routing, antennas
     - clean

Sign-off of the chip
--------------------

The whole run of the chip timed every mode at every corner with extracted
parasitics. Its timing reports (``timing/MODE/CORNER``) show:

.. list-table::
   :header-rows: 1

   * - check
     - worst slack
     - path
   * - setup, func, slow, core_clk
     - +2.81 ns
     - core reset synchronizer to the status logic
   * - setup, func, slow, link outputs
     - -1.124 ns
     - ``u_output_framer.link_data[2]`` to ``link_data[2]`` against
       ``link_fclk``
   * - setup, func, fast, link outputs
     - -0.211 ns
     - the same group
   * - hold, func, fast
     - +0.374 ns
     - core reset synchronizer to the reorder reader
   * - hold, shift and capture, slow
     - -1.602 ns
     - ``scan_in[0]`` to ``u_pixel_receiver.pad_data[2]``
   * - hold, shift and capture, fast
     - -0.731 ns
     - the scan inputs into their first flip-flops

The link outputs miss setup because the data leaves its flip-flop after the
link clock's tree, about 1 ns later than the forwarded clock, whose delay chain
was sized for a tree-less clock path. The flow leaves these outputs out of
repair, so the forwarded clock's delay must be raised by hand or the data
flip-flops clocked from a balanced branch. The scan inputs miss hold in the test
modes because their tester timing (0 ns minimum at the pin) meets a clock tree
of about 1.6 ns at the capture flip-flops, and the flow repairs hold only in the
functional clocks. Both are the next work.

The verdict was SIGNOFF FAIL. Placement, macros, grid, antennas, LVS, corners,
clocks and size passed, and the router's checker found no violation. The
failures, with what follows from each:

.. list-table::
   :header-rows: 1

   * - check
     - sign-off's line
     - cause and next step
   * - design, bench, coverage, mutants, goals
     - ``Assigning to input/const variable: 'pix_data'``
     - the pad macros took the kit's pad model, whose pad pin is an inout;
       the configuration now names the project's pad models, and CI's function
       run passes
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - ``Cannot add cell `\scan_lockup_0_tie' because a signal with the same
       name was already created``
     - the lockup latches' tie cells leave a net and a cell of one name in the
       final netlist; the scan stitching must name them apart
   * - parasitics
     - ``11 of 39032 loaded nets have no or partial parasitics``
     - the same tie nets
   * - slack
     - ``output_setup/func/slow_1p08V_125C: -1.1238 ns``,
       ``hold/shift/slow_1p08V_125C: -1.6024 ns``
     - see the table above
   * - electrical
     - ``u_pad_stat_error/pad 3.749 ns (at most 1.2)``
     - the 16 mA status and scan pads into 10 pF; they need the 30 mA pad
   * - routing
     - ``top_layer: 54 nets above Metal5``
     - the connection from each pad cell to its bond pad on TopMetal2
   * - drc
     - ``M2Fil.h: 10``, ``M3Fil.h: 5``, ``M2.j: 1``, ``GFil.g: 1`` and
       others, 25 counted
     - the fill does not reach the density rules; the kit's bond pad against
       its I/O cell (``Pad.fR``) is noted and not counted
   * - sdc, constrained, exceptions
     - scan ports without delays in functional mode, ``link_fclk`` without an
       output delay in the test modes, test-mode ports without budgets
     - mended in the constraints and the configuration; CI's early run passes
   * - levels, record
     - the lane's run is older than the RTL; no recorded row
     - a recorded run of both levels

Figures of the chip's run: die 2,567 um square (6.59 mm2), core 3.38 mm2,
utilization 60.0%, 30,752 cells synthesized (28,572 logic cells) and 42,576
over both levels, clock skew 0.75 ns, port skew 0.098 ns.

Chip run 4
----------

A fourth whole run of the chip followed the fixes above and those of the flow:
one ``sg13g2_dlygate4sd2_1`` and a ``sg13g2_buf_4`` ahead of each link output
pad, a hold-only ECO round under the shift constraints, signal pins on the bond
pads' Metal5, the lockup tie nets renamed, a buffer on the lane's
``scan_out``, and the test-mode port budgets. It took 98 minutes, nearly all
of it in the decks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup, func, slow
     - -1.124 ns (link outputs)
     - +0.552 ns
   * - hold, every mode, fast
     - -1.602 ns (scan inputs)
     - +0.058 ns
   * - static IR drop
     - not run
     - 0.618%
   * - power on the workload
     - not run
     - 110 mW, 56.6 mW of it in the pads
   * - DRC markers counted
     - 25
     - 26 (density rules only)

The run failed only on pending rows that no longer had a failure under them
(gatesim, parasitics, electrical, power, ir, routing); those rows are removed.
What remains open is in ``signoff/pending``: ``link_fclk`` as a data output in
the test modes, the fill density, the lanes' ``scan_in`` in the equivalence
checks, the lockup latches' allow entry, the crossing entries, the mutant score
and the record.

Not checked in these runs: the flat timing across the hierarchy and the DC
electromigration check, which needs the chip's current files.
