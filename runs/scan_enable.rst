Scan enable around the capture edge
===================================

The integration notes (Test mode and scan) have the tester drive ``scan_en``
low within 5 ns after the last shift edge, pulse ``core_clk`` once to
capture, and raise ``scan_en`` within 5 ns after that edge. The fall must
reach every scan enable and clock gate test enable before the capture edge,
less setup and uncertainty, and the rise must not reach any of them before
that flip-flop's capture edge plus hold. Up to commit 3c84549 every sign-off
mode held ``scan_en`` constant by case analysis, 0 in the functional and
capture modes and 1 in the shift mode, on the port and on the pad's
core-side pin, and the lane's shift mode held it at 1, so neither check was
made at any level.

From commit c60cace the chip's capture mode leaves ``scan_en`` free, timed
as a tester input 0 to 5 ns after the rising edge of ``core_clk`` at 20 ns,
the window that the test constraints and the sign-off configuration already
gave it. The lane's shift mode leaves it free within the lane's port budget,
so that one mode times the shift paths, the capture paths and the enable's
change. The same capture constraints serve releases 1.0 to 2.0. The flat
timing prints the worst setup and hold from ``scan_en`` in each mode and
fails a capture session with no timed path from it.

First timing
------------

Each chip configuration's layout from the development build of commit
c60cace, whose DEFs equal those of the recorded runs of release 2.0 and of
releases 1.0 to 1.2, ran ``signoff run --only timing`` (4 threads, 8 for
release 1.2), then the flat timing in capture mode with the lanes' routed
netlists on that run's parasitics. These are the first figures of these
paths, since no run timed them before.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - configuration
     - sign-off timing
     - ``scan_en`` setup at the capture edge, slow / fast
     - ``scan_en`` hold after the capture edge, slow / fast
   * - coder lane
     - PASS, 8 of 8
     - shift mode worst of every path: setup +8.115 ns (slow), hold
       +0.071 ns (fast, ``scan_in`` into a scan data pin)
     - (the same mode's worst)
   * - release 2.0
     - PASS, 8 of 8
     - +9.322 / +12.548 ns, lane 2's ``context_bits[32]`` scan enable
     - +0.822 / +0.291 ns, the pixel FIFO's ``storage[10][2]`` scan enable
   * - release 1.0
     - PASS, 8 of 8
     - +9.164 / +12.483 ns, the same lane flip-flop
     - +0.784 / +0.329 ns, ``sent_gray[1]`` at slow and a crossbar queue
       entry at fast
   * - release 1.1
     - PASS, 8 of 8
     - +9.161 / +12.481 ns
     - +0.786 / +0.331 ns
   * - spare base
     - PASS, 8 of 8
     - +9.161 / +12.481 ns
     - +0.786 / +0.331 ns
   * - release 1.2
     - PASS, 8 of 8
     - +9.161 / +12.481 ns
     - +0.786 / +0.331 ns

Every path meets, so no layout changed. Each configuration's worst setup
and hold of all modes equal those of its recorded run in
``runs/signoff.csv``. With ``scan_en`` free the capture mode times the shift
paths too, so its worst slacks are now the shift mode's. Timing now reaches more endpoints
(``timed_endpoints`` of sign-off): the lane 3,732 against 3,220, release 2.0,
1.1, the spare base and 1.2 60,547 against 53,388, release 1.0 60,377
against 53,235.

The flat timing's new case was seen to fail once: with the capture
constraints of commit 3c84549, which hold ``scan_en`` at 0, on release
2.0's layout at the fast corner, it ends ``FAIL no timed setup path from
scan_en`` and exits 1.

Recorded run of commit a5c53f1
------------------------------

A clean checkout of commit a5c53f1 ran ``make signoff`` with
``SIGNOFF_ARGS=--record`` and ``NUM_CORES=8`` on 27 December 2026. It built
every layout from the committed files, each final DEF byte for byte that of
the development build, release 2.0's that of the recorded run of commit
f57fd0c. It ran the sign-off command on the lane, on release 2.0 and on
release 1.0, with the own checks on release 2.0 between them:

::

  SIGNOFF PASS coder_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN eudialyte_r2 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  SIGNOFF OPEN eudialyte (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Each chip run took over an hour, most of it in DRC's extra rules on one
core, so the run was stopped after release 1.0, when release 1.1's run had
begun. In the same checkout, release 1.1, the spare base and release 1.2
then ran ``signoff run --only timing --record`` at 8 threads, each passing
all 8 timing checks, and the flat timing ran on release 1.2 with that run's
parasitics. Their other checks were not run again: their layouts, RTL and
benches are those of the recorded run of commit f57fd0c, whose verdicts
stand (SIGNOFF OPEN on the mutant score alone). The own checks on release
1.2 and the scan checks on the spare base were not run again either; the
floorplan checks ran on both chips of the run (release 2.0: 20 of 20;
release 1.2: 18 of 19, the utilization row open and listed).

- The own checks on release 2.0 pass: reset X check, scan shift, bank
  latency on the routed netlist, DC electromigration, flat timing, the
  floorplan record and the global route's overflow.
- The flat timing gives, for ``scan_en`` in the capture mode, the figures
  of the first timing above: release 2.0 setup +9.322 ns (slow) and
  +12.548 ns (fast), hold +0.822 ns (slow) and +0.291 ns (fast); release
  1.2 setup +9.161 ns and +12.481 ns, hold +0.786 ns and +0.331 ns.
- ``runs/signoff.csv`` changed only in ``timed_endpoints`` and
  ``exceptions``: the lane 3,220 to 3,732 endpoints and 4 to 3 exceptions,
  each chip configuration 16 to 14 exceptions, release 1.0 53,235 to 60,377
  endpoints, the others 53,388 to 60,547. Every slack, area, power and
  wire figure came out as before.
- ``signoff run --release`` in the same build: the lane gives SIGNOFF PASS,
  28 checks; release 2.0 gives SIGNOFF FAIL on the mutant score alone, with
  30 checks passed, DRC, the goals and the record among them.
- ``make handoff-views RELEASE=2.0`` in the same build wrote the hand-off
  views with the new capture constraints; the read-back ends ``PASS
  handoff-check: 10 steps``, and the pad list is the committed one.
