Design review
=============

Each finding below comes from a reading of the plan against the requirements
and was shown with a concrete case, and the specification was corrected as
stated. A second reading of the plan added cases S1 to S6, and a reading of
the specification against the frozen RTL added S7 and S8, and the review of
the release 1.1 change added E1 to E5, the review of release 1.2 added
E6 to E10, and the review of release 2.0, a derivative die in the outline of
the 52% starting utilization, added W1 to W5. The last column names the bench run,
model test or flow check that covers the
case; the bench runs are listed in the testbench guide, the model tests in the
model's guide.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - H = 4, columns (100, 7, 51, -3) and (100, 0, 53, -2) leave the same
       stored a and r after row 3 but need different outputs, since the
       bottom mirror term needs x[H-2]
     - serious
     - The last odd row computes d and s in that row from the raw x[H-2]
       (store 1, before it is replaced) and a (store 0). Row 0 stores
       a = x[0] and row 2 adds the rounding term twice. The same at level 2.
     - model test of the schedule and the R1 columns; bench run ``edges``
       (H = 4, 8, 24, frames that differ only in the bottom row)
   * - R2
     - Full-range noise at one sample per core cycle codes to about 15 bits
       per sample, 1.72 Gbit/s against the link's 1.6 Gbit/s
     - serious
     - The link limit is stated (13.9 bits per core cycle). Noise runs at
       80 Msps, and the core-rate run uses an image that codes below 12 bits
       per sample.
     - bench runs ``rate`` (FIGURE samples_per_kcycle) and ``workload``
   * - R3
     - W = 64 noise with ``link_ready`` low for 10 rows: a fifth precinct
       needs a slot while only 27 to 31 pages are in use, and data is lost
       without an alarm
     - serious
     - The alarm also rises when all four slots are in use. A precinct with
       no slot is dropped whole with a marker, the lost count and the error
       pin.
     - bench run ``stall``
   * - R4
     - 1,024 x 24 noise peaks at about 107 to 118 of 128 pages at the frame
       end, so a threshold set from 3,000 words raises the alarm in the exit
       run
     - serious
     - The model computes the workload's high-water mark and the default
       alarm threshold (8 free pages) is derived from it.
     - bench runs ``workload`` (no alarm, high-water mark) and ``lastpause``
       (alarm)
   * - R5
     - Flat frames at W = 64 and W = 128 give the same precinct packets
     - serious
     - Every precinct header carries the width and height.
     - model decode test; every bench run that compares precinct packets
   * - R6
     - The readout stops after row 13 of 24, and precinct 2 holds its slot
       and pages until reset
     - serious
     - An early frame end closes every open precinct as truncated and frees
       it. Rows beyond H are discarded and counted.
     - bench run ``cut``
   * - R7
     - A cut, corrupt or out-of-range configuration packet is applied
     - serious
     - Packets start on a rising ``pix_pkt`` seen out of reset, have a fixed
       length and a check word, and every field is range-checked.
     - bench run ``packets``
   * - R8
     - The forwarded link clock misses hold on the same edge and setup when
       inverted without delay
     - serious
     - ``link_fclk`` is inverted and delayed about 2 ns (see S1), with the
       duty cycle taken as 45 to 55%.
     - sign-off timing of the link outputs at slow and fast
   * - R9
     - The centre stack needs 1,772 to 1,972 um at halos of 20 to 40 um
       against a 1,738 um core
     - serious
     - 10 um SRAM halos, channels sized from their buses, lanes hardened at
       65% or more in two rows of two, core checked against the stack.
     - floorplan check script
   * - R10
     - The 20th east pad faces the keep-out
     - minor
     - ``link_ready`` is the northmost east pad.
     - floorplan check script (pin sides, keep-out)
   * - R11
     - ``IOPadOut30mA`` allows 2.6 pF against the 10 pF board load
     - minor
     - The pad pins are listed as macro pins held to the board load.
     - sign-off electrical check
   * - R12
     - West capture flops end up 420 to 640 um inside the core
     - minor
     - A strip of at least 60 um between the west pads and the row stores.
     - floorplan check script; sign-off port skew
   * - R13
     - ``rst_n`` released while ``pix_clk`` is stopped, first frame on the
       clock's first edge is lost
     - minor
     - The readout gives 8 pixel clock cycles after its clock starts or after
       reset before a frame or packet.
     - bench run ``clockstop``
   * - S1
     - At a 45% duty cycle the link setup is 3.7 to 3.9 ns against 4.0 ns
       with a 1 ns delay, and a 50% SDC waveform hides it
     - serious
     - The forwarded clock's delay is about 2 ns at slow. The SDC widens the
       uncertainty from ``link_clk`` to ``link_fclk`` by 0.5 ns for setup and
       hold, which covers both the 45% and the 55% waveform in one mode.
     - sign-off timing of the link outputs at slow and fast
   * - S2
     - A row of the wrong length is undefined and can hold a slot forever
     - serious
     - A short row truncates the frame. Samples beyond W are discarded and
       counted. The error pin is set in both cases.
     - bench run ``rows``; model cases ``shortrow`` and ``longrow``
   * - S3
     - Precincts still buffered leave with the next frame's width and height
     - serious
     - Each slot keeps width, height, frame number and index. Settings travel
       with the frame's first sample.
     - bench run ``settings``
   * - S4
     - A frame already running when reset ends is taken as a new frame
     - serious
     - A frame starts only on a rising ``pix_frame`` seen after a low level
       with the pixel and core domains out of reset.
     - bench run ``clockstop``
   * - S5
     - Markers for dropped precincts have no bounded storage
     - serious
     - One pending marker with the first dropped precinct and a count, merged
       across frames until it is sent.
     - bench run ``stall``
   * - S6
     - An alarm threshold of 0 lets data be lost before the alarm, and a
       clear threshold of 200 keeps it on forever
     - serious
     - Alarm thresholds below 8 pages and clear thresholds not above the
       alarm threshold or above 128 are rejected. The alarm falls when the
       free pages reach the clear threshold and a slot is free.
     - bench run ``packets``
   * - S7
     - At four lanes each coder lane kept three subband contexts, though the
       subband-to-lane table gives no lane more than two. The third context's
       accumulator, fill, page, offset, length, first page, cut flag and
       previous count, about 110 flip-flops with their selects, served no
       function four times over, and only the lane's own bench could reach it.
     - minor
     - Each lane holds as many contexts as the busiest lane of the table, two
       at four lanes and three only at three, with ``grp_context`` sized to
       match. A lane falls from 3,684 to 3,278 cells.
     - the lane's unit bench, with both contexts interleaved and a check that
       no token names a context the lane lacks; the top bench
   * - S8
     - A group lost to a full dispatcher queue that carried its segment's last
       flag left the segment open. Its precinct held the head of the reader's
       queue, the slots filled, and every later precinct was dropped until
       reset.
     - serious
     - The dispatcher remembers a lost segment end for each subband and
       queues a close for that precinct as soon as there is room. The
       precinct leaves as a truncated header with ``lane_overrun`` set, and a
       later truncation does not close it again. The specification gives the
       queue sizing that keeps an overrun away at the pins.
     - the overrun test (a full queue forced at a last group, and a stress
       set that asserts no overrun at the pins); the dispatcher's unit bench;
       every top bench run checks that ``lane_overrun`` stays clear
   * - E1
     - The link stall count starts where the framer's stage waits, behind the
       two-stage synchronizer of ``link_ready`` and the link FIFO, so a top
       bench that counts cycles from the pin cannot place the 65,536-cycle
       boundary to the cycle
     - serious
     - The interface states the rule at the framer and gives a window after
       the fall of ``link_ready``, derived from the synchronizer and FIFO
       latency.
     - the framer's unit bench (65,535 and 65,536 refused cycles, placed by
       a hand-stepped link clock); bench run ``stall`` (holds just below and
       just above the window)
   * - E2
     - The status unit's clock gate opens only on its events, requests and
       packet handshakes, and none of them comes while the stage waits, so a
       count on the gated clock would never advance and a flag event missing
       from the gate's enable would never be sampled
     - serious
     - The count runs on the free core clock, and the stall event is a term
       of the gate's enable.
     - the framer's unit bench, which fails with the event taken out of the
       enable; bench run ``stall``
   * - E3
     - The timing ECO's repair removes and resizes buffers anywhere and
       legalizes every cell, and in its own session it reads the link
       outputs about 1.1 ns short, so running it after the change would
       move release 1.0 cells and repair paths that sign-off passes
     - serious
     - The change's script runs no repair. It locks every release 1.0 cell
       during legalization, sizes and buffers the new cells by hand, checks
       that every kept cell stands as it started, and judges slack by the
       sign-off run, one corner at a time.
     - the change's own check of kept cells; ``[frozen]`` placement, pins and
       outline in the change's sign-off run
   * - E4
     - The project's own checks read the release 1.0 results and sign-off
       run by fixed paths, so they would pass on the old layout while the
       changed one went unchecked
     - serious
     - Each check takes its files as variables whose defaults keep the
       release 1.0 paths, and ``make signoff`` gives them the change's
       layout, chain report, netlist and sign-off run.
     - ``make signoff`` (the own checks on the changed chip)
   * - E5
     - Running the function checks of both chips in CI would take the
       mutants and coverage of the chip twice, past the 20-minute aim
     - minor
     - The release 1.0 chip's RTL and bench are frozen, so CI keeps only its
       lock, design and bench checks and runs mutants and coverage on the
       patched RTL.
     - the CI run's step times
   * - E6
     - A ``[frozen]`` table whose ``layers`` list named the routing layers
       of a metal-only change would fail on every wire that the change
       draws, and one that named none would let the grid's layers change
       unseen
     - serious
     - The metal-only configuration names only TopMetal1, TopMetal2 and
       their vias, which the change never draws, and keeps the base layers,
       ports, pins, pin order and outline. Metal1 to Metal5 carry the
       change and are judged by ``nets_rerouted``.
     - ``[frozen]`` in the sign-off run of ``eudialyte_metal``
   * - E7
     - Word 12 of the status packet shared the header select's default arm
       with word 0 and words 13 to 15, so an RTL field in that arm would
       load in a status packet's CRC cycles at word index 13, where a
       layout term decoded on word 12 does not
     - serious
     - Word 12 has an arm of its own in the RTL, and the layout decodes the
       same condition: an advance in a state with bit 0 or 2 set, kind
       STATUS and word index 12.
     - the framer's unit bench (word 12 against the model, and the staged
       word in every status CRC cycle); equivalence and RTL checks of
       ``eudialyte_metal``. The top bench cannot see this case, since the
       link sends the CRC in place of the staged word.
   * - E8
     - The floorplan and scan check and the scan shift test failed every
       scan flop off the chains, so a spare flip-flop, which must stay off
       them, would fail both, and leaving spares out by name alone would
       pass a spare wired into logic
     - serious
     - Both checks count flops named ``spare_*`` apart, report their number
       and require each input on a tie cell's net and the output open.
       Every other flop off the chains still fails.
     - both checks on the spare base and on release 1.2, and on scratch
       layouts with a spare's clock or scan enable on a live net, a
       non-spare flop off the chains and a spare on a chain, each of which
       fails
   * - E9
     - An ``[[allow]]`` entry written ahead for the spares would match
       nothing if the spares raise no finding, and the sign-off command
       fails such an entry
     - minor
     - Neither new configuration adds an ``[[allow]]`` entry for spares.
       One would be added only for a finding that a run shows.
     - the structure check in the sign-off runs of ``eudialyte_spares`` and
       ``eudialyte_metal``
   * - E10
     - Without a configuration of its own, the spare base would reach
       sign-off only through the metal-only change, whose ``[frozen]``
       table starts from the spare base and so never compares it with
       release 1.1
     - serious
     - ``eudialyte_spares`` starts ``[frozen]`` from the release 1.1 final
       layout and keeps placement, ports, pins, pin order and outline,
       with goals that cap the cells added at the planned 555 and hold
       cells moved, removed and resized at zero.
     - ``[frozen]`` and the goals in the sign-off run of
       ``eudialyte_spares``
   * - W1
     - At release 1.x's rules the north row (west strip, level-2 store,
       passage, both lanes and their channel, halo and keep-out) needs
       1,831 um, while the 52% outline gives a core of 1,826.40 um, so the
       sizing would grow the core back to a 2,560 um die, over the die's
       goal and under the utilization band. Narrowing the passage or the
       lane channel would take tracks from the places where release 1.x
       overflowed.
     - serious
     - The north row is planned again with the sizing script alone. The
       passage has no rows and no strap via stacks, and the lane channel,
       its mouth and the crossbar gap keep one column of stacks a net at
       each edge. Both keep the widths their wires need, and the lane
       channel takes the whole gcells left over. Three arrangements are
       recorded, and the chosen one, its binding rule and its figures stand
       in the specification's release 2.0 floorplan.
     - ``make r2-size`` on the release 2.0 netlist, the floorplan check's
       utilization band and the die goal in the sign-off run of
       ``eudialyte_r2``
   * - W2
     - The floorplan's tie fanout repair replaces every tie cell by new ones
       under generated names, so the release field's eight ties would be
       gone by name before the layout places them and a metal revision
       looks for them.
     - serious
     - The ties and their nets are held before the repair runs, and the
       floorplan check fails unless all eight exist by name, each a tie
       cell with one load, giving 0x20.
     - the floorplan check on release 2.0, and on a copy of its database
       with one tie removed, where it fails
   * - W3
     - Release 2.0's floorplan rules in the shared hooks would rebuild
       release 1.0's layout under 2.0's rules, and a run of 2.0 alone would
       never show it.
     - serious
     - Release 2.0's settings and hooks are files of their own (its flow
       configuration and its hook folder), which source the shared hooks
       unchanged, so every release 1.x flow input stays as it was.
       ``make signoff`` keeps every configuration, release 2.0 first.
     - the record check of the 1.x configurations in a recorded run of
       ``make signoff``
   * - W4
     - One unkeyed pending row for the starting utilization or the global
       route overflow would hold a miss open for whichever layout is
       checked, or fail a check that passes.
     - serious
     - The project's own pending rows are keyed by configuration, and each
       check reads only the rows of the layout it is given.
     - the floorplan check on release 2.0 given a 1.x row, and on release
       1.2 given a 2.0 row, where each fails
   * - W5
     - Only the request stage from the crossbar register to the station was
       measured, so a reader capture register far from a bank would go
       unseen. In release 1.2 the reader's buffer sits west of the west
       bank column, and every bank's return stage is 1,255 to 2,230 um long,
       with bank 4's request stage at 826 um.
     - minor
     - The floorplan record measures both stages of every bank. In release
       2.0 the stations' read data registers stand at their channel's end
       by the crossbar gap, the reader's return end and the banks' merge in
       a box at the gap's centre, and the request registers in bands above
       and below it, so that every stage is 800 um or less. The 1.x stages
       over 800 um stand in the pending rows of those configurations.
     - the floorplan record of release 2.0 and of release 1.2; run record
       Release 2.0, run 6
