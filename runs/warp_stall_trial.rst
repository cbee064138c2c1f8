Release 1.1 trial
=================

This record covers the first runs of release 1.1, the warp port stall
counter, as a functional change of the top on the updated kit. The patched
sources, their bench and the edit list are complete. The change stage
applied the edits to the updated kit's closure. Its full route first left
one violation that three kinds of mend did not clear. Once each new cell
read the nearest buffered copy of its inputs, the full route ended with no
violation (section *Run with inputs on the nearest copy*). The level
``hsw_top_warp_stall`` is not signed off in this record. The record
*Release 1.1 change* covers the runs that followed and signed it off. Every run used build F's folders (``runs/release_pass.rst``) as its
start, on eight threads, the detailed router at the same count.

What was run
------------

.. code-block:: sh

   # patched sources, synthesis, edit list, change stage
   make warp-stall-source warp-stall-synth warp-stall-edits
   make warp-stall-rounds

   # function of the patched copy, and release 1.0's bench
   signoff run signoff/hsw_top_warp_stall.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT
   signoff run signoff/hsw_top.toml --only lock,design,bench -j 4 --out OUT
   make check-fourstate-warp-stall

Function
--------

The patched copy passes its bench, coverage and mutants. Release 1.0's bench
still passes on release 1.0's RTL. The *Sunlight-HSW verification plan*
describes the runs and the bad-input probes.

.. list-table:: Function of the patched copy
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Bench, 11 runs with ``warp_stall``
     - all BENCH PASS, 11.5 s of simulation against a 20 s limit
   * - Coverage of lines and branches
     - 99.812% (1,063 of 1,065) and 99.451% (362 of 364)
   * - Mutants, all modules and control logic
     - 28 of 30 and 17 of 20. The draw equals release 1.0's and holds no
       mutant in the new logic.
   * - Four-state simulation after reset
     - FOURSTATE PASS
   * - Release 1.0's bench on release 1.0's RTL
     - 10 runs, all BENCH PASS

Synthesis and edit list
-----------------------

The patched top, synthesized with the frozen top's script and settings,
holds 25,203 cells and 5,280 flops, against 25,086 and 5,246 for release
1.0. ``flow/eco/warp_stall_edits.py`` simulated both netlists on the same
values at every register, macro and port, in groups of random patterns
whose ones are rarer or commoner than half. Of the 8,484 endpoints, 7,367
were decided over every assignment of their leaves (at most 24), and 1,049
rest on the random patterns alone. None of those lies in the register
block. Sign-off's equivalence check has the last word on the result.

.. list-table:: Edit list (``build/hsw_top_warp_stall/edits.txt``)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - Changed endpoints
     - 69: the D pins of ``snapshot[31:0]``, ``reg_rdata[31:0]``,
       ``reg_ack``, the counter channel's ``request`` and
       ``hold_select[2:0]``
   * - New registers
     - 34: the event stage, 32 counter bits and the low half's carry flag
   * - Cells copied from the patched synthesis
     - 777
   * - Cells of the start database removed
     - 501, of 609 in the old cones, the rest being read elsewhere
   * - New nets
     - 811

A first comparison by structure alone found 3,080 changed endpoints,
because the logic mapper rebuilt cones that the RTL change does not touch.
A first simulation with uniform random patterns found 32, and missed the
ID bits and the decode of 0x002C, which fire on one address in 2^14. The
biased groups and the exhaustive decision replaced both.

Change stage
------------

The stage placed the 811 new cells beside the cells that they connect to,
782 of them in the west arm beside the register block, and legalized them
with every other cell locked. The farthest moved 19.73 um from its first
place. The 34 new flops became scan flops after
``u_register_block.register_value[23]``, the chain flop nearest to them,
on the chain from ``scan_in[18]``, which grows from 1,286 to 1,320 flops.
They hang on three new leaves, each a ``BUFx8_ASAP7_75t_L`` like that
flop's own ungated ``core_clk`` leaf buffer and on the same parent net
(``clknet_5_16__leaf_clock_trunk_centre_clock_regs``), with 11, 11 and 12
flops. The stage then destroyed all 30,619 signal wires and routed every
signal net again.

Routing
-------

.. list-table:: Full route of the change, violations after each pass
   :header-rows: 1
   :widths: 30 70

   * - Passes
     - Violations
   * - 0 to 13
     - 18,979, 3,853, 2,987, 370, 209, 171, 125, 106, 96, 54, 45, 41, 40, 40
   * - 14 onward
     - 1, to the end of the route

The one violation is an M3 spacing between ``net4136`` and a VSS via pad
at (87.645, 87.463) to (87.660, 87.497) um, next to the north-east corner
of the south-west partition in the centre junction. ``net4136`` runs from
the input buffer of a west-edge scan input at (2.16, 88.29) um to
``u_partition_se/scan_in[2]``. Its global route holds one column of
0.57 um along the partition's east edge (x 87.21 to 87.78 um), where the
grid leaves VSS pads on M3 every 0.54 um. In the start database the net
passes the same column with jogs on M1 and M2. After the change, nets of
the new cells that cross the centre junction, from the warp port on the
north edge to the west arm, most likely take that room. The route of the
change was not read at that spot, since the stage keeps no database of a
route that it stops.

.. list-table:: Mends of the violation
   :header-rows: 1
   :widths: 50 50

   * - Mend
     - Result
   * - ``net4136`` alone routed again on its old global route
     - 31 violations after the first pass, then the same single one
   * - ``net4136`` alone, its global route made again by the incremental
       global router
     - 31 violations after the first pass. The run was stopped there to
       try the next mend.
   * - The 306 signal nets whose global route passes within 2 um of the
       violation, wires and global routes made again, seed 43
     - 1,501 violations after the first pass, down to the same single one
   * - The same with seed 44
     - the same single one
   * - The same with seed 45
     - see *Failed database* below

The first run of the stage capped the full route at the flow's 64 passes
and was stopped in its 25th pass, one violation left since the 16th. The
stage now stops the full route after 30 passes and hands over to the
mend.

Failed database
---------------

The last mend, with seed 45, ended on the same single violation, and the
stage saved its database as ``eco_0_failed.odb`` before it stopped. The
nets with wire within 1.5 um of the violation were listed in that database
and in the start database. Of the 221 nets there after the change, one is
new: ``warp_stall_net_810``, on M1 to M3. It runs from
``warp_stall_cell_505``, an inverter at (88.02, 55.35) um in the south
channel, to ``warp_stall_cell_507`` at (37.21, 87.75) um in the west arm,
and so passes the partition's corner. The inverter reads ``live_hits[1]``,
whose flop sits at (88.83, 45.09) um in the south channel. The old cone
read that flop through a buffer that the flow's repair had placed, while
the edit list connects the new cone to the flop's own output net, and the
placement by the mean of connected cells set the inverter half-way.

.. figure:: warp_stall_trial_cells.png
   :width: 100%

   The failed database's cells by unit. The new cells carry no unit prefix
   and count as the top's own logic.

Run with inputs on the nearest copy
-----------------------------------

The change stage with that step, commit ``2d2960b``, moved 28 inputs of
new cells to a nearer buffered copy, placed the 811 new cells with no
placed cell moved (the farthest new cell 19.32 um from its first place),
stitched the 34 new flops after ``u_register_block.register_value[83]`` on
the same chain from ``scan_in[18]``, hung them on three new leaves as
before, and destroyed and routed again all 30,611 signal wires.

.. list-table:: Full route with inputs on the nearest copy, violations after each pass
   :header-rows: 1
   :widths: 30 70

   * - Passes
     - Violations
   * - 0 to 19
     - 19,005, 4,154, 3,226, 507, 229, 200, 122, 106, 66, 66, 42, 32, 32,
       2, 2, 2, 1, 1, 1, 0

No mend was needed. The stage's own figures (``eco_0.changes.txt``) are
501 cells removed, 34 registers and 780 cells added (777 from the patched
synthesis and three clock leaves), 69 endpoints moved and 30,611 nets
routed again, with 0 routing violations and 0 banned cells.

Its first timing round, extracted with the updated rules in a session of
its own and timed in the flow's view (functional, ``scan_en`` free), gave
setup +26.5 ps at SS and +199.5 ps at FF, hold +32.4 ps at SS and +10.9 ps
at FF, total negative slack 0, and 59 slew violations, so the round went
on to a repair with the changed nets routed alone. 29,558 cells, 5,280
flops and 8.6% SLVT. That repair, the later rounds and the stages after
them were still running when this record was written.

Not run
-------

At the time of this record, nothing after the change stage's first
timing round had ended: the later timing rounds, the final stage, GDS, the scan shift check on
the change's chain report and on the frozen one (finding F5), the banned
cell check, the sign-off of ``hsw_top_warp_stall`` with its release run,
the flat timing across ``hsw_partition_eco`` and this level, the level
report, the views and the hand-off folder. ``make signoff`` with the
change (finding F2) has not run from a clean clone. There is no before and
after table against ``hsw_top_eco``, and no IR, SLVT, power, insertion or
skew figure of the change.

Next step
---------

The violation's cause was room in one column of the centre junction, not
the router's luck, since it came back with every seed and every rip-up,
and a new net of the change ran through that column. With each new cell's
inputs on the nearest buffered copy, the full route ended clean, so the
event stage did not need another place. What remains is to let the change
stage's repair rounds end, then run the final stage, GDS, the scan checks
(finding F5), the level's sign-off with its release run, the flat timing
and the level report, and ``make signoff`` from a clean clone (finding F2).
