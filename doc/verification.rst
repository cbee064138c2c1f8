=========================
Sunlight-HSW verification
=========================

The block is verified at its ports by one self-checking testbench,
``tb/hsw_top_tb.sv``, against the rules of the *Sunlight-HSW specification*.
A Python reference model, ``model/hsw_reference.py``, states the same rules at
transaction level and writes the expected results of the ordered runs into
``tests/cases/``. Two Murphi models check the window protocol and the winner
loop (see *Sunlight-HSW protocol models*). The sign-off command runs the bench
on the RTL and on the netlists, measures coverage and draws mutants.

Running the bench
=================

You run the bench through the sign-off command, which builds it with
Verilator and runs it once for each entry of ``plusargs`` in ``design.json``::

    signoff run signoff/hsw_top.toml --only lock,design,bench

The partition is tested where it stands, by the same bench, through
``signoff/hsw_partition.toml``. A run passes when its last line is
``BENCH PASS``.

What every run checks
=====================

The scoreboard follows each hit from the intake to the warp port. It checks
the following on every warp.

* Every record was sent in, has not left before, and has all 128 bits intact.
  The bench derives each record from its own hit number. The ray index field
  carries that number multiplied by an odd constant, which the bench undoes
  with the inverse constant, so every bit of the record toggles and a
  corrupted bit is found.
* Every hit of a warp has the key in the header, and the warp holds 1 to 32
  hits.
* Rows come in order, with the right lane mask and last-row bit, and stay
  stable while the warp port is stalled.
* A warp never leaves while a lower-ranked key that has surely reached the
  window is still outstanding. A hit counts as surely in the window when it
  was accepted at least 80 cycles before the earliest possible launch, while
  at most 48 hits were in the block. The order of hits accepted into a fuller
  block is checked only where a run holds a batch and releases it in sorted
  order.
* The launch reason fits the threshold and timeout in force. For 300
  cycles after a configuration write, both the old and the new values are
  accepted, which leaves a wide margin over the time the copy to the core
  takes.
* No port accepts a transfer while its domain is in reset, and every run
  drains all outstanding hits at its end.

Besides the bench's own checks, the RTL carries immediate assertions on its
internal invariants, such as the dispatch unit's registered free-slot
comparisons and the gather's grant and lane counts. They fail a run like
any other check. Each module arms its assertions only after its reset has
been asserted for eight cycles in a row, because the gate-level runs of
sign-off start every register from a random value. The plain stages of a
reset synchronizer, and the top's reset registers in front of each
partition, can then show reset asserted or released for a cycle before
any reset has reached the logic. Armed on the first such cycle, an
assertion in a partition failed every gate-level run of the top's
synthesized netlist while the top's grant registers still held random
values. A true reset lasts longer than eight cycles. Only assertions read
the arming counter and flag.

Some checks need a particular state and run only where a test sets it up.

* With the warp port stalled and more candidates than warp slots, exactly
  eight warps launch, which WARP_COUNT shows.
* Once the window and the FIFO are full behind a stalled warp port,
  WINDOW_STATUS counts exactly 256 live hits and reports the window full, and
  the intake stops.
* The sustained figures meet the specification. ``intake_hits_per_cycle``
  must be at least 1.99 and ``warp_interval_cycles`` at most 16.05.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``workload``
     - Offers two hits in every cycle in coherent bursts of 32 equal keys with
       the warp port always ready. After a phase at threshold 32 it sets
       THRESHOLD to 40, so that every warp launches on a full window. It prints
       ``FIGURE intake_hits_per_cycle`` and ``FIGURE warp_interval_cycles``
       over 240 full-window warps and fails when they miss the sustained rate.
       Its activity gives the power figure. At the end it checks that all
       eight warp slots are still free.
   * - ``latency``
     - Loads 192 distinct keys, releases them with threshold 1, checks the
       sorted order, and prints ``FIGURE winner_loop_cycles``, the least
       spacing of successive warps.
   * - ``backpressure``
     - Random ``hit_in_valid`` and ``warp_out_ready``, random bursts and
       epoch steps, configuration changes and counter reads during traffic.
       At the end it fills every warp slot, the window and the FIFO behind a
       stalled warp port, then drains every hit.
   * - ``threshold``
     - Threshold 1, 0 and 32, timeouts 50 and 2000, a key of 40 hits leaving
       as 32 and 8, an epoch jump that must launch at once as a full window,
       and a core reset at its minimum length followed by a launch test. Eight
       rounds hold 128 hits of one key and one hit per partition of a greater
       key behind eight single-hit warps in a stalled warp port, then release
       them, so that each warp of 32 comes from one partition, three warps
       overlap in the gather and a single hit follows a long read of its bank.
       Five rounds of a
       40-hit key whose entries lie both below and above held filler slots give
       every partition in turn a partial quota over entries that are four slot
       groups apart.
   * - ``epochs``
     - Nine pairs of epochs 0 to 7 and 0 queued before the first launch,
       epoch wrap over all eight epochs, traffic resuming at every phase of
       the base epoch, a hit held in a refill queue across a base change,
       eight pairs whose first hit is the only live hit of the base epoch and
       whose second hit opens the next epoch, each checked in WINDOW_STATUS and
       released in order, and an epoch stream that breaks the intake rules,
       which must not hang.
   * - ``ordered``
     - Two batches generated by the reference model, compared warp by warp in
       key, size and reason.
   * - ``core_reset``
     - A core reset alone in mid-traffic, with the intake continuing at a late
       epoch, a hit and a counter read in the first cycle after it, and a
       second reset with the warp port stalled. Then four resets with every
       window slot live, each followed by 16, 80, 144 or 208 new hits that fill
       only the lowest slots of each partition, so that a tree node above the
       untouched slots would show a stale key (finding R9). The new hits must
       leave in order and alone.
   * - ``reg_reset``
     - A register reset alone in mid-traffic, register reads in the first
       cycle after it, and a check that the core returns to the reset
       THRESHOLD once the copy lands.
   * - ``reset_sweep``
     - Resets at their minimum lengths, alone and together, from random
       traffic, a core reset in each cycle of a counter read and of a
       configuration copy, and a register reset in each cycle of both.
   * - ``registers``
     - Reset values, writable bits, read-only and unmapped addresses, ignored
       low address bits, back-to-back accesses, and every counter against the
       bench's own count.
   * - ``warp_stall``
     - Release 1.1 only. The warp port stall counter, described in the
       section *Release 1.1* below.

How the figures are measured
============================

``intake_hits_per_cycle`` is the number of hits accepted between the first
rows of the first and the last measured warp, divided by the cycles between
them. ``warp_interval_cycles`` is the slope of a straight line fitted to the
cycles of the first rows of the 240 measured warps against their index. A line
fit is used because the two end points alone carry a few cycles of jitter,
which over 240 warps reads as 16.008 rather than 16.000. The end-point figure
is printed as a progress line beside it. ``winner_loop_cycles`` is the least
number of cycles between the first rows of two successive warps in the
``latency`` run, where each warp launches as soon as the loop allows.

Known limits of the bench
=========================

* Lanes beyond the last hit of a row are not checked, because the
  specification leaves them undefined.
* The balance of refills between the two banks of a partition (finding R5)
  is not visible at the ports. Only its effect on the throughput figures is
  measured.
* The metastable case of an asynchronous reset edge (finding R16) cannot be
  shown in RTL simulation. The synchronizer structure is judged by the
  crossings check of sign-off.
* Counter bits that need long counts are not reached. ``reg_rdata`` bit 23
  is set only by a counter of 2^23 or more, which takes about 4.2 million
  cycles of full intake for HIT_COUNT. The carry out of the low 16 bits of a
  launch counter needs 65,536 launches, at least 720,000 cycles. Either is far
  beyond the 40 s that all runs may take together.
* When a configuration copy starts relative to the fall of the previous
  copy's acknowledge is not checked. The specification gives no lower bound
  on the time a copy takes, so a copy that lands a few cycles early is
  correct at the ports.
* The read queue of a bank holds up to eight warps, but no run queues more
  than two. A warp leaves the gather's scheduling window within about 43
  cycles, the time to read 32 entries from one bank, so only a few launches
  can queue behind it. Queue depths of six or more are therefore not
  exercised.
* The gather leaves a bank idle for a cycle when it moves from one warp to
  the next on that bank in all but a few cases, and none of those few falls on
  a bank whose next warp has a single entry. A one-cycle gap in the
  partition's choice of the next read after a warp ends on a bank is
  therefore not seen.
* Changes that only make a partition root fresher by a cycle, or that
  recompute the root in cycles in which the top does not use it, are correct
  at the ports. The interface bounds when a root reflects an extraction from
  above only, and the top reads no root between a launch and the roots that
  follow its extraction.

Four-state simulation after reset
=================================

The bench above runs in Verilator, which has no unknown value. A second,
short simulation in Icarus Verilog 13 checks that no control output of the
top is unknown once a reset has acted. It simulates the top's RTL with the
SRAM models of the bench and a clock gate model of its own. Every input of
the top is held at a known value from time 0, and every register starts
unknown. You run it for each release with::

    make check-fourstate
    make check-fourstate-warp-stall

The second target runs the patched copy of the check on release 1.1's
sources. ``make signoff`` runs both before any layout step and stops at
once if either fails, and CI runs both in ``make ci-fourstate``.

The simulation holds both resets low, the core's for 64 cycles and the
register domain's for 8, and then runs 300 idle cycles. It reads ID and
HIT_COUNT, sends hits until a warp leaves at the reset THRESHOLD, and sends
more at a THRESHOLD of 4 while the warp port stalls. It then resets the
core alone for 64 cycles in mid-traffic and the register domain alone for
8 cycles. Release 1.1's copy also reads WARP_STALL_CYCLES before and after
20 stalled cycles and after the core reset.

From the sixth edge after a reset pin falls, the check samples the outputs
in the middle of every cycle of their clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Rule
   * - ``hit_in_ready``, ``warp_out_valid``
     - Never unknown, and low while the core reset is in effect
   * - ``warp_out_header[29:25]``
     - Never unknown
   * - ``reg_ack``
     - Never unknown, and low while the register reset is in effect

The simulation also fails when the hits of a phase have not all left
within 2,000 cycles, or when a register read returns an unexpected value.

Clock gates in the four-state simulation
----------------------------------------

In simulation a clock that changes from 0 to x counts as a rising edge. The
bench's clock gate model gives such an edge while its latched enable is
unknown, which in the first reset cycles clears a register that is reset
only through its gate. Silicon can leave that register at its power-up
value. The check's own model therefore passes no edge while the latched
enable is unknown. A register that must be loaded during reset then stays
unknown unless its gate opens in reset.

Results and probes
------------------

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Run
     - Clock gate model
     - Result
   * - Release 1.0 and release 1.1 sources, ``make check-fourstate`` and
       ``make check-fourstate-warp-stall`` at commit ``d2e6a43``
     - the check's own
     - both ``FOURSTATE PASS``
   * - ``warp_out_valid`` reset to x, in a scratch copy, through
       ``make signoff``
     - the bench's
     - both fail (``warp_out_valid`` unknown in 129 cycles), and
       ``make signoff`` stops with exit status 2 before any layout step
   * - The header register's gate enable without its reset term
     - the bench's
     - passes
   * - The same
     - the check's own
     - fails (``warp_out_header[29:25]`` unknown in 455 cycles, 485 in
       release 1.1)
   * - The gate enable of a tournament node without its reset term
     - the check's own
     - fails (no warp ever leaves), where the bench's model passes

Known limits of the four-state simulation
-----------------------------------------

* Treating an unknown enable as closed is pessimistic for a register that
  is reset through its gate, but optimistic for a register that should hold
  its value while its enable is unknown. Silicon could load such a register,
  and the model keeps its old value.
* The sign-off bench still simulates the clock gates with the bench's
  model, so a register reset only through its gate passes there.
* A tournament tree whose ``level1_dirty`` flops lose their reset passes.
  The node's own reset term clocks the node in reset, and in the first
  cycle after reset an unknown dirty bit can only reload empty children,
  which gives the same value. The mutant is judged equivalent, not proven.
* A ``warp_out_valid`` that holds its value in reset, instead of taking
  0, passes. The flop is known from the first checked cycle, most likely
  because an ``if`` on a reset that is still unknown takes its ``else``
  branch in simulation. This was not traced.
* Only the four outputs in the table are checked. ``warp_out_data``,
  ``reg_rdata`` and the header's other bits are free while they are not
  valid, so they are not checked.

Kit rules beyond the stock deck
===============================

Sign-off's ``drc`` check runs the flow's KLayout deck for ASAP7. On a die
of more than 36 windows of 10 um it reads only a sample of the windows, 36
or a fifth of them, and ``--seed`` draws others. The flow's deck also
misses two kinds of fault. Its tip rules on M1 to M3 and its tip-to-side
rules on M8 and M9 keep only gaps that touch no edge of the other length,
so they drop the gaps that the rules are about. Its width rules on M4 to
M7 read only shapes shorter than 641 nm along the routing direction. On a
test layout with one fault of each kind below, the flow's deck found none
of the faults on M1 to M7 and neither tip-to-side fault on M8 and M9.

The project's kit rules deck, ``checks/drc/kit_rules.drc``, checks these
rules of the ASAP7 design rule manual over the whole die. A tip is an edge
of up to 36 nm on M1 to M3 and of under 80 nm on M8 and M9, and a side is
any longer edge. The deck measures gaps between facing edges of merged
shapes, drawn and pin shapes alike.

.. list-table:: Rules of the kit rules deck
   :header-rows: 1
   :widths: 18 16 14 52

   * - Rule
     - Layers
     - Limit
     - Measured between
   * - S.2
     - M1, M2, M3
     - 25 nm
     - a tip and a side
   * - S.3
     - M1, M2, M3
     - 27 nm
     - two tips of 24 to 36 nm
   * - S.4
     - M1, M2, M3
     - 31 nm
     - two tips under 24 nm
   * - S.5
     - M1, M2, M3
     - 31 nm
     - a tip under 24 nm and a tip of 24 to 36 nm
   * - W.3
     - M4, M5, M6, M7
     - no even multiple of 24 nm (M4, M5) or 32 nm (M6, M7)
     - the two sides of one shape across its routing direction, at any length
   * - S.2
     - M8, M9
     - 43 nm
     - a tip and a side
   * - S.3
     - M8, M9
     - 46 nm
     - two tips

Sign-off runs the deck at every level through ``decks.own``, and each
marker fails the level as an item ``own/kit_rules/RULE``. M1 is left out
there, because every level breaks the M1 tip rules thousands of times and
the flow cannot yet mend them (see *M1 gaps* below). Sign-off's own deck
counts those rules among the ones that stock blocks break. You run the
deck on a level's GDS, count the M1 gaps as well, or sort the counted M1
gaps by the shapes that bound them, with::

    make check-kit-rules KIT_RULES_LEVEL=hsw_top
    make check-kit-rules-m1 KIT_RULES_LEVEL=hsw_partition
    make check-m1-gap-sources KIT_RULES_LEVEL=hsw_partition

``checks/drc/m1_gap_sources.py`` puts each M1 marker of the level's own
cell into one of three classes. Either an edge of the pair lies on the M1
pad of a routed via (any via but the grid's arrays), or a routed via's pad
lies within 40 nm, or none does. Markers that the deck reports inside a kit
cell or a block are counted apart. The script stops with an error on a
report that holds no M1 rule, on a layout that it cannot read and on a
marker that it cannot parse. Given build H's partition report without M1,
it stopped with ``M1 GAP SOURCES FAIL``.

``make check-kit-rules-test`` writes a faulty and a clean layout and runs
the deck on both, with M1 and without it. The faulty layout holds 21
faults in the 20 rules, M7.W.3 on a short and a long wire, and each must be
marked once. Nothing may be marked on the clean layout, whose gaps and
widths sit just inside the limits and whose wires run side by side at the
least spacing. The short M7 wire is drawn as a pin. CI runs this test as
``make ci-kit-rules``.

Probes of the kit rules deck
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change to a copy of the deck
     - Result of ``make check-kit-rules-test``
   * - Tip-to-side limit on M1 to M3 of 20 nm instead of 25 nm
     - fails, 5 errors (M1.S.2, M2.S.2, M3.S.2 unmarked)
   * - Odd multiples of the minimum width marked instead of even ones
     - fails, 16 errors (faults unmarked, clean widths marked)

Results of the kit rules deck
-----------------------------

The deck first ran on build H's routed partition (``5_2_route``), streamed
to GDS outside the flow. It marked 1,389 gaps of M3.S.2, each 21 nm from
the end of one of the grid's 34 nm tall M3 via pads to a signal wire on
the next track, and no marker of the other 15 rules. Build H's routed top
marked 1,201 gaps of the same kind. The final stage now lengthens those
pads (see the flow guide, section *Final database and views*), and the
``core_clk`` pin that broke M7.W.3 is now one track wide.

.. list-table:: Build H, kit rules deck and M1 gaps on the final GDS
   :header-rows: 1
   :widths: 28 20 22 30

   * - Level
     - Markers, 16 rules
     - Pads lengthened
     - M1 gaps counted
   * - ``hsw_partition``
     - 0
     - 1,390
     - 8,221 (8,026 within 30 nm of a V1 cut)
   * - ``hsw_partition_eco``
     - 0
     - 2 more
     - 8,224
   * - ``hsw_top``
     - 0
     - 1,167
     - 20,033, of which 11,808 in the top's own cell, 8,223 in the
       partition's cell, counted once, and one each in two kit cells
   * - ``hsw_top_eco``
     - 0
     - 319 more
     - 20,114, of which 11,891 in the top's own cell, 8,221 in the
       partition's cell and one each in two kit cells
   * - ``hsw_top_warp_stall``
     - 0
     - 178 more
     - 20,233, of which 12,015 in the top's own cell, 8,216 in the
       partition's cell and one each in two kit cells

M1 gaps
-------

Every level breaks M1.S.2, S.4 and S.5, the tip rules of M1, and the flow
does not mend them. Nearly all of these gaps are made by the router's V1
vias. A via's M1 pad is 18 nm wide and 22 nm tall, as wide as a cell pin.
Of the partition's 86,736 routed vias, 34,856 have a pad that stands partly
or wholly outside the kit cells' M1 shapes, most often by 11 nm past the
end of a pin or by 9 nm beside it. The pad then forms a short edge near
the next pin. On the partition, 3,558 of the 4,202 gaps of M1.S.2 are
18 nm, where the kit wants 25 nm from a tip to a side, and 2,429 of the
2,811 gaps of M1.S.4 are 22 nm, where it wants 31 nm between two narrow
tips. The technology LEF that the router follows keeps 31 nm free
ahead of an M1 line end under 18.25 nm wide, but an edge of a pad that
meets a pin at one of its corners is no line end there, so the router does
not see these gaps.

.. list-table:: Build H, M1 gaps by source (``make check-m1-gap-sources``)
   :header-rows: 1
   :widths: 22 13 19 15 15 16

   * - Level
     - All gaps
     - Edge on a routed via's pad
     - Via pad within 40 nm
     - No via pad near
     - Inside a kit cell or the partition
   * - ``hsw_partition``
     - 8,221
     - 7,782
     - 438
     - 0
     - 1
   * - ``hsw_partition_eco``
     - 8,224
     - 7,785
     - 438
     - 0
     - 1
   * - ``hsw_top``
     - 20,033
     - 11,296
     - 243
     - 269
     - 8,225
   * - ``hsw_top_eco``
     - 20,114
     - 11,388
     - 241
     - 262
     - 8,223
   * - ``hsw_top_warp_stall``
     - 20,233
     - 11,494
     - 245
     - 276
     - 8,218

A scratch probe routed build H's partition again from its global route
with ``detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer
M1``, which lets the router land a V1 via only where its pad lies inside
the pin. It ended with no routing violation in 12 minutes against 19, with
0.2% more wire, and the deck then counted 148 gaps on M1, all of M1.S.2
and each beside a via pad inside a pin, against 8,221. The flow does not
use that option yet, because every level would then have to be routed,
changed and signed off again.

On the partition, each of the 438 gaps beside a via pad lies within one
cell instance, where the pad that joins a pin splits a long edge into
short ones. The four gaps without a via pad that were read lie at the top,
between the end of a row's M1 rail and an M1 wire of the top 18 nm beyond
it. The top's last column holds the partition cell's gaps, counted once
for the four copies, and one marker in each of the kit cells
``AO21x2_ASAP7_75t_L`` and ``OA222x2_ASAP7_75t_SL``. The partition's one
marker is the one in ``AO21x2_ASAP7_75t_L``.

Known limits of the kit rules deck
----------------------------------

* The deck counts the M1 gaps but does not judge them, so every level
  passes sign-off with them.
* The deck measures gaps between edges that face each other. Gaps between
  corners are left to the flow's deck, which reads only the sampled
  windows.
* Every other rule of the flow's deck still reads only the windows that
  sign-off draws. Rules M4.W.4 to M7.W.4 (an even number of tracks) are
  coded by neither deck, and the tip rules of M4 to M7 (S.3 to S.5), which
  sign-off counts among those that stock blocks break, are judged by
  neither.
* The pad step keeps 32 nm ahead of a grown pad edge from the technology
  LEF's keepout, which is not the kit's rule. The router's checker in
  sign-off holds the result to the technology LEF, and this deck to the
  kit's tip rules.

Release 1.1
===========

Release 1.1 adds the counter WARP_STALL_CYCLES at 0x002C and a new ID value,
0x48535702 (see *Sunlight-HSW interface*, section *Warp port stall
counter*). Its bench, reference model, register cases and four-state bench
are release 1.0's files with the patches of the change applied. Release
1.0's files stay as they are.

Running the bench of release 1.1
--------------------------------

You first write the patched copy of the sources under the build folder, and
then run the sign-off command on the change's configuration, whose design
description is that copy's::

    make warp-stall-source
    signoff run signoff/hsw_top_warp_stall.toml --only lock,design,bench,coverage,mutants -j 4
    make check-fourstate-warp-stall

Add ``--out FOLDER`` when another run of the same configuration may be
going on. The patched bench reads its case files from the copy that holds
it, so it never reads release 1.0's register list. CI runs the patched
bench through ``make ci-warp-stall``.

What changes in every run
-------------------------

The bench counts every ``core_clk`` edge at which ``warp_out_valid`` is high
and ``warp_out_ready`` is low. Because the counter registers the stall
before it counts it, the bench also keeps the count one edge behind. A read
of WARP_STALL_CYCLES must return a value between the two over the time of
the access.

* Where a run ends with its counter check, that check now compares
  WARP_STALL_CYCLES exactly with the bench's count.
* No access to a core register, 0x0010 to 0x002C, may be acknowledged while
  the core is in reset, whether it is a read or a write. An access that is
  answered within 40 ns of the fall of ``core_rst_n`` is allowed, since it
  may complete with a snapshot taken before the reset. Release 1.0's bench
  applies this rule to reads only.
* The ``registers`` run reads the patched register list, in which ID reads
  0x48535702 and 0x002C is a read-only core register that resets to 0 and is
  compared on all 32 bits. 0x002C is no longer among the unmapped
  addresses. Every read of ID in the other runs expects the new value.

The ``warp_stall`` run
----------------------

The run takes the counter through nine steps in this order.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - What it checks
   * - Power-on
     - ID reads 0x48535702 and WARP_STALL_CYCLES reads 0.
   * - Known stalls
     - At threshold 1, a single row is refused for exactly 1, 2, 3, 5, 16, 63
       and 300 edges in turn and then taken. The bench checks that its own
       count grew by exactly that length. Once the port is idle, the counter
       must read the running total exactly.
   * - Random traffic
     - Full intake at threshold 8 and timeout 100, with ``warp_out_ready``
       high in 10%, 50%, 90% and then 0% of cycles, 400 cycles each. A read
       in each phase is held to the bench's bounds. After the block has
       drained, the counter must equal the bench's count exactly.
   * - Core reset alone
     - A row is refused for 40 edges, and a read must show more than before
       the stall. A core reset of the minimum length follows in the middle of
       the stall. A read in the first cycle after the reset must return 0,
       and 100 cycles later, with the port always ready, the counter must
       still read 0.
   * - Writes during a core reset
     - The case of finding F4, described below.
   * - Register reset alone
     - A row is refused for 30 edges, and a register reset of the minimum
       length follows in the middle of the stall. A read of
       WARP_STALL_CYCLES in the first cycle after it must not be lower than
       the count before the reset, because only a core reset clears the
       counter. ID is read next. Once the row is taken, the counter must
       equal the bench's count.
   * - Reads during a stall
     - At threshold 1, a single row is refused while WARP_STALL_CYCLES is
       read four times. Each read must return exactly the bench's count at
       the edge that loads its snapshot, as described below.
   * - Reads against random ready
     - Full intake at threshold 8 and timeout 100, with ``warp_out_ready``
       high in 30% of cycles. Six reads are compared in the same way. After
       the block has drained, the counter must equal the bench's count
       exactly.
   * - Carry into bit 16
     - A row is refused until the count reaches exactly 0xFFFF, and the idle
       counter must then read 0x0000FFFF. The next row is refused for one
       edge, after which the counter must read 0x00010000. A third row is
       refused while three reads are compared at their snapshot edges, all
       above 0x10000. The run ends with the counter check.

Reads compared at the snapshot's edge
-------------------------------------

The event stage shows only in a read whose snapshot is loaded in the cycle
after a stalled edge. To check it, the bench must know the edge at which
the snapshot is loaded. The sign-off's design check fails a bench that
reaches inside the design, so the bench finds that edge from the register
port. It starts each of these reads on an idle channel, four ``reg_clk``
cycles after the previous access. The request then rises at the first
``reg_clk`` edge that samples ``reg_req``. It passes the two flops of its
synchronizer at the next two ``core_clk`` edges, and the snapshot is loaded
at the third. In the bench every ``reg_clk`` edge comes 0.3 ns after a
``core_clk`` edge, so which core edge is the first is never in doubt.

The snapshot thus holds the counter as it stood after the second of those
edges. With the event stage, that value counts every stalled edge up to the
first one and not a stall at the second. The read must return exactly that
count. A counter without the event stage also counts the second edge, so it
reads one more whenever the port was stalled there.

The counter cannot be preloaded from the ports. The carry step therefore
refuses a row for every cycle up to the carry, which takes about 6 s of the
run's time.

Writes during a core reset (finding F4)
---------------------------------------

Before finding F4, the interface's acknowledge table promised an
acknowledge within 1 or 2 ``reg_clk`` cycles for any write to a read-only
register. A write to a core address waits for the core like a read does,
so a bench written from that table fails on 0x0024 (see *Sunlight-HSW
design review*, finding F4). The ``warp_stall`` run covers the corrected
rule. For 0x0024 and then 0x002C,
it holds the core in reset and starts a write of 0xFFFFFFFF 50 cycles into
the reset. The reset is released after a further minimum length. The write
must be acknowledged no earlier than 11 core cycles after the release,
which is the earliest cycle at which the register domain can see the core
active. That is five edges until the synchronized reset rises, one into the
core-active register, and two ``reg_clk`` edges, or five core cycles,
through its synchronizer. The run measured 39 cycles. The register must
then read 0, since the write is ignored.

Results of release 1.1
----------------------

The figures below come from the full sign-off run of the level,
``signoff run signoff/hsw_top_warp_stall.toml --record -j 8`` in build F,
whose lock, design, bench, gate-level, coverage and mutant checks all
passed. The sign-off of build H, on the layout with the one-track
``core_clk`` pin and the lengthened M3 via pads, gave the same coverage and
mutant figures, with 18.7 s of simulation time.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Check
     - Result
     - Bar
   * - Bench on the RTL
     - 11 of 11 runs ``BENCH PASS``
     - every run
   * - Simulation time of all runs
     - 16.6 s
     - 20 s, the bench's ``seconds`` in the design description
   * - Line coverage
     - 100% (1,065 of 1,065)
     - 90%
   * - Branch coverage
     - 99.725% (363 of 364)
     - 90%
   * - Mutants over all modules
     - 28 of 30 caught (93.3%)
     - 85%
   * - Mutants in control logic
     - 17 of 20 caught (85%)
     - 70%
   * - Four-state simulation (``make check-fourstate-warp-stall``)
     - ``FOURSTATE PASS``
     - pass
   * - Release 1.0's bench on release 1.0's RTL
     - 10 of 10 runs pass
     - every run

The carry step reaches the event counter's carry into the upper half,
which no other run does. The one branch that no run reaches is the warp
control's wait counter holding at its maximum. The ``warp_stall`` run
takes about 6.5 s of the 16.6 s. The mutant draw of the patched copy is the same
as release 1.0's and holds no mutant in the new logic. Its five survivors
are release 1.0's. The mutant figures therefore say nothing about the
counter, and the probes below stand in for them.

The patched four-state bench reads WARP_STALL_CYCLES as 0 after reset,
holds one warp at a stalled port for 20 cycles and compares the counter with
its own count, and reads 0 again after the core reset. It also expects the
new ID value.

Bad-input probes
----------------

Each probe below was made in a scratch copy of the patched sources and run
through the patched bench, and each one failed it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Probe
     - Fault
   * - Counter removed
     - The RTL has no stall counter behind 0x002C.
   * - Release 1.0's RTL under the patched bench
     - The old ID, no counter, and 0x002C unmapped.
   * - Old ID
     - ID reads 0x48535701 with the counter in place.
   * - Taken rows counted
     - The counter counts rows that are taken instead of rows that are
       refused.
   * - Counter not cleared by a core reset
     - The counter keeps its value through a core reset.
   * - Register domain acknowledges core writes (F4)
     - A write to a core address is answered by the register domain, even
       while the core is in reset.
   * - Register reset clears the counters
     - A register reset clears the core counters too.
   * - Release 1.0's ``registers.hex``
     - The patched bench reads release 1.0's register list, with the old ID
       and 0x002C unmapped.
   * - Event stage removed
     - The stall is fed straight to the counter, so the count does not lag
       the port. Eight of the 13 reads compared at their snapshot edges
       fail. The five that pass are reads against random ready whose
       second edge was not stalled.
   * - Late carry
     - The carry flag is formed from the low half after the increment
       instead of before it, so the upper half moves one event late. The
       counter reads 0 instead of 0x00010000 after the carry.
   * - Carry dropped
     - The upper half never counts, so the counter wraps at 2^16. Every
       read after the carry fails.

The last three probes were run through the ``warp_stall`` run. Before the
reads at the snapshot's edge were added, a counter without the event stage
passed every run.

A counter that saturates at 0xFFFFFFFF instead of wrapping was also tried,
and it passes the ``warp_stall`` run, because no run reaches 2^32.

Not covered in release 1.1
--------------------------

* The wrap of WARP_STALL_CYCLES from 0xFFFFFFFF to 0 is not reached. The
  bench simulates about 11,000 cycles a second, so 2^32 stalled cycles
  would take about 100 hours, and the bench may not preload the counter
  from inside the design. The largest count in any run is 65,670.
* No mutant is drawn in the new logic.
* The gate-level runs of the patched bench on the changed netlist belong to
  the change's full sign-off and are not reported here.
