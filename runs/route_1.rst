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

The decks were still running their
extra rules when this record was written, and the markers found by then were
the kit's bond pad against its I/O cell (``Pad.fR``, noted and not counted by
sign-off), 306 markers of the minimum density rules on Metal2 to Metal5
(``M2.d`` to ``M5.d``) and 25 of the fill density rules (``M2Fil.h`` and
others). The fill step therefore needs another pass before the chip can pass
DRC. The verdict of this run is recorded in ``signoff/pending``.

Not checked in these runs: the flat timing across the hierarchy and the DC
electromigration check, which needs the chip's current files.
