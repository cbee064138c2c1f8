Change on the updated kit
=========================

This record covers the change that closes both levels again on the updated
kit. The kit update bans every SLVT flop, latch and clock gate and the xp33
drive of every cell that comes stronger, and raises the wire capacitance of
M1 to M7 by 10%. Each level is then changed on its frozen routed database.
Every stage ran on eight threads, the detailed router at the same count.

What was run
------------

The change ran in a trial build folder, on a frozen partition that is equal
byte for byte to the one of the clean ``make signoff`` run (its final
database has the same SHA-256 in builds A and C), and on a frozen top built
from the same commit's scripts on that partition.

.. code-block:: sh

   make kit-update
   make signoff-eco-hsw_partition     # the partition's change, scan check and sign-off
   signoff run signoff/hsw_partition_eco.toml -j 4 --record
   signoff run signoff/hsw_partition_eco.toml -j 4 --release --out OUT
   make top-eco                       # the top's change on the partition's
   make signoff-eco-hsw_top
   make check-flat-timing-eco check-level-report-eco

Clean build C
-------------

Build C is ``make signoff`` from a clean clone of commit ``df89551`` in an
empty folder, started at the beginning of the pass. It ran the original
kit's chain of that commit: the partition's sign-off beside the top's
build, then the top's sign-off and the checks across the levels.

.. list-table:: Build C, stage times on eight threads
   :header-rows: 1

   * - Stage
     - Partition (s)
     - Top (s)
   * - Synthesis, floorplan, placement, clock tree
     - 74, 26, 197, 82
     - 41, 86, 511, 151
   * - Global route, detailed route
     - 247, 1,214
     - 496, 3,486
   * - Change plan and change stage
     - 93, 1,407
     - 132, not finished (its second round still routing at the end of the pass)
   * - Final stage, views (three), GDS
     - 100, 107, 6
     - not reached

The partition's final database has the same SHA-256
(``396df0d170f207c2``) as build A's, and so do its views, the third equal
build. Its sign-off passed (29 checks), and ``signoff run --release``
passed on it too.

The top's first detailed route was killed by the kernel for lack of memory
at 15 GB, with three other top-level runs on the machine. ``make signoff``
went on to its next step, which routed the top again. Before the top's
change stage began, the clone was brought to commit ``b51bcbb`` with the
two change-stage fixes that trial build D had found (a clock buffer halfway
to a far register, setup room ahead of macro pins, and free names in a
second round). Those fixes changed the partition's change-stage scripts,
so the partition's change stage ran again and gave the same bytes, and the
top's stages kept their keys. The top's change stage planned 461 edits and
routed every signal net again with no violation. Its second round was
still routing when the pass ended, so the top's sign-off, the flat timing
and the level report of build C did not run, and the wall time of
``make signoff`` is not known.

The kit update
--------------

``make kit-update`` wrote the updated copy in 27 s. It marks 69 cells
``dont_use`` in every corner's Liberty: 17 SLVT flops, 6 SLVT latches, 10
SLVT clock gates and 12 xp33 cells in each of the three flavours whose
function comes at a stronger drive. The 18 xp33 cells of each flavour that
come in no stronger drive stay usable. It raises the capacitance of M1 to
M7 by 10% in the flow's layer RC (the per-layer values and the signal and
clock averages) and in 2,005 rows of the extraction rules, and leaves the
933 rows of resistance tables and upper metals as they were.

``make check-kit-update-rc`` showed the update reaching the tools on one
placed and one routed net of the partition (record *Wire RC of the updated
kit*). Both the flow's estimate and the extraction gave the net 10.0% more
capacitance and the same resistance.

Stages that a changed update runs again
---------------------------------------

A copy of the update script with the capacitance raised by 12% in place of
10% wrote another kit (digest ``ed0f1fc57866eebb`` in place of
``896fad2e51b79d11``). Every stage was then asked whether it would run
(``STAGE_QUERY=1``), once with each kit, on the same build folder.

.. list-table:: Stages whose decision the changed capacitance moved
   :header-rows: 1

   * - Stage
     - Update at 10%
     - Update at 12%
   * - Frozen partition, synthesis to views and GDS (12 stages)
     - same in both
     - same in both
   * - Frozen top, synthesis to detailed route (6 stages)
     - kept
     - kept
   * - Partition change, rounds, final, views (3), timing
     - kept
     - would run
   * - Partition change, GDS
     - kept
     - kept, since its key follows the final stage's stamp, which a query
       leaves as it was

The frozen partition's change-plan stages read "would run" with both kits,
because the change scripts were edited after that folder was built, and the
query shows them alike. The top's change had not run in that folder, so
its stages were not asked.

The partition
-------------

The frozen partition holds no banned cell, so the swap found none. On the
updated kit, with its own extraction, the frozen database missed on two
figures: 3 slew violations at the slow corner, and clock pins of the
``read1_record`` registers at 60.2 ps at TT against sign-off's 60 ps. One
functional endpoint, ``read1_record[68]``, ended at +15.2 ps, below the
20 ps reserve. The first round gave that clock gate the next stronger
drive, and the repair added 37 cells and resized 9, with setup repaired to
the reserve. It routed the 94 nets of those cells again, with no
violation. The second round's timing found nothing to miss, and no endpoint
below the reserve.

.. list-table:: Partition before and after the change, updated kit, sign-off figures
   :header-rows: 1

   * - Figure
     - Frozen, original kit
     - Changed, updated kit
   * - Setup WNS func SS / TT / FF (ps)
     - +33.9 / +143.0 / +206.3
     - +24.4 / +145.5 / +204.4
   * - Setup WNS shift SS / FF (ps)
     - +3,633.9 / +3,806.3
     - +3,643.8 / +3,804.4
   * - Hold WNS SS / TT / FF, both modes (ps)
     - +22.6 / +15.9 / +6.7
     - +22.9 / +16.3 / +9.9
   * - TNS, setup and hold
     - 0
     - 0
   * - Wire capacitance (pF)
     - 27.82
     - 30.62 (+10.0%)
   * - Clock latency, skew, pin slew at TT (ps)
     - 172.4, 70.5, 57.0
     - 177.6, 72.4, 57.1
   * - Static IR drop
     - 0.60% (4.20 mV)
     - 0.60% (4.20 mV)
   * - Power (mW)
     - 31.37
     - 31.44
   * - Placed cells, utilization after routing
     - 26,833, 58.7%
     - 26,870, 58.8%
   * - SLVT share (level report)
     - 0.1%
     - 0.1%, no SLVT sequential cell
   * - Banned cells in the netlist
     - 0
     - 0
   * - Cells added, resized, moved, removed (sign-off's frozen check)
     - not applicable
     - 37, 10, 0, 0
   * - Nets routed again
     - not applicable
     - 94
   * - Sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed, then 30 with the record

The frozen figures are those of the clean ``make signoff`` run (build C,
the same partition). Sign-off's frozen check counts 10 resized cells where
the change counted 9 and the clock gate apart. The ``[frozen]`` table of
``signoff/hsw_partition_eco.toml`` lets that clock gate,
``u_read_scheduler1.u_record_gate.u_cell_copy5``, differ from the frozen
clock tree, with its reason.

Sign-off's own lines::

   SIGNOFF PASS hsw_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hsw_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS hsw_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release, build C)

The top
-------

The top's change started from trial build D's frozen top. That top was
built by make through detailed route with the same scripts as build C, on
the same partition. Its change stage (the original kit's) planned 437
edits from the detailed route (434 delay cells, a larger clock driver and
two larger port buffers), made them and routed every signal net again with
no violation. Its second round, run by hand with the same script as the
stage, planned 43 more. One of them gave the reset synchronizer
``u_core_reset_sync.meta_stage1``, 81 um from its leaf buffer, a
``BUFx4f`` halfway along the wire, since its clock pin read 82.4 ps at TT
on the strongest buffer. That round routed 86 nets again, with no
violation, and the final stage followed, also by hand.

On the updated kit, the first round's own extraction and timing found no
banned cell, no slew, capacitance or fanout miss, no negative slack and the
worst clock pin at 35.5 ps at TT. The round therefore changed nothing, and
the change's final database is the frozen one with its fill placed again.
Three functional endpoints end below the 20 ps reserve at SS:

.. list-table:: Endpoints below the setup reserve, top, updated kit, SS
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
   * - +18.8
     - ``buffer_read_address[5]$_SDFFE_PN0P_/D``
   * - +19.1
     - ``u_warp_buffer.g_lane[0].u_ram.g_macro[1].u_macro/ren_in``
   * - +19.3
     - ``buffer_read_address[3]$_SDFFE_PN0P_/D``

The rounds start only on a miss. At the top a round routes every signal
net again, about an hour, and moves every wire, so these three endpoints
are listed and not repaired.

.. list-table:: Top before and after the change, sign-off figures
   :header-rows: 1

   * - Figure
     - Frozen, original kit
     - Changed, updated kit
   * - Setup WNS func SS / TT / FF (ps)
     - +31.4 / +143.2 / +201.3
     - +18.9 / +135.0 / +195.1
   * - Setup WNS shift SS / TT / FF (ps)
     - +406.5 / +597.1 / +700.2
     - +398.0 / +591.2 / +695.9
   * - Hold WNS SS / TT / FF, both modes (ps)
     - +18.9 / +21.3 / +6.1
     - +23.6 / +21.5 / +8.6
   * - TNS, setup and hold
     - 0
     - 0
   * - Wire capacitance (pF)
     - 64.05
     - 70.45 (+10.0%)
   * - Clock latency, skew, pin slew at TT (ps)
     - 326.8, 54.8, 34.5
     - 337.0, 56.8, 35.5
   * - Static IR drop on VDD
     - 2.06% (14.4 mV), over the 2.0% limit
     - 2.07% (14.5 mV), over the 2.0% limit
   * - Power (mW)
     - 245.8
     - 246.5
   * - Placed cells
     - 29,195
     - 29,195
   * - SLVT share (level report)
     - 8.4%
     - 8.4%, no SLVT sequential cell
   * - Banned cells in the netlist
     - 0
     - 0
   * - Cells added, resized, moved, removed (sign-off's frozen check)
     - not applicable
     - 0, 0, 0, 0
   * - Routing violations, DRC
     - 0, not run (the hand-run final stage wrote no GDS)
     - 0, 0
   * - Sign-off
     - SIGNOFF FAIL on ir; 26 passed, drc and lvs not run
     - SIGNOFF FAIL on ir; 29 passed

Sign-off's own lines::

   SIGNOFF FAIL hsw_top (not signed off): 26 passed; failed: ir, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL hsw_top_eco (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record
   fail drop/VDD: 2.0584 % (at most 2), 14.4 mV at memory_clock_buffer15 (127.656, 146.61)
   fail drop/VDD: 2.069 % (at most 2), 14.5 mV at memory_clock_buffer15 (127.656, 146.61)

The frozen top's drc and lvs items failed because that build folder held no
GDS of the top. They are not results of the layout.

.. image:: eco_top_cells.png
   :width: 600

The changed top in trial build D, placed cells coloured by unit, with the
partitions, macros and blockages outlined. ``eco_top_upper.png`` shows the
same top on M6 to M9 alone.

Static IR drop
--------------

The drop that fails is local. Of the 172,500 cell supply pins on VDD, 21 lie more
than 1.8% below the supply, all in one 20 um tile of the north arm. The
worst are the memory clock buffers ``memory_clock_buffer14`` and
``memory_clock_buffer15``, both ``BUFx12f``, at x = 127.17 um and y =
146.34 to 146.88 um. They sit at the west end of rows 542 and 543, a
segment only 8.7 um long between the register files
``u_warp_buffer.g_lane[1].u_ram.g_macro[0]`` and ``g_macro[1]``, just below
their north edge. On the earlier outline the top's drop was 1.40%. The
change on the updated kit adds 0.01 points.

One what-if was run on a scratch copy of the changed top, with sign-off's
IR check alone. ``memory_clock_buffer15`` was moved to the east end of the
same segment, with the fill there taken out. The drop rose to 2.42% at
``memory_clock_buffer17``, which already sits at that end for the next
register file. Each register file's clock pin has a buffer of its own, of
the leaf buffers' cell (``BUFx12f``), placed beside the pin, and the
channel between the register-file columns, 8.7 um wide, feeds too little
supply for two of them together. A second what-if gave all 26 memory clock
buffers the ``BUFx4f`` cell in place: the drop on VDD fell to 1.90%, within
the limit, and VSS stayed at 1.82%. The fix is therefore a smaller memory
clock buffer in the top's clock tree stage, with the register files'
clock arrival and pin slew timed again, and the top built again from that
stage, which did not fit in this pass.

The top's clock tree stage now gives each register file clock pin a
``BUFx4f`` of its own in place of the leaves' ``BUFx12f``. Trial build E
took trial build D's placed top through the clock tree and global route
with that change: setup +18.2 ps at SS and hold +9.9 ps at FF at global
route, against +17.8 ps and +5.2 ps in trial build D, no slew or
capacitance miss and no overflow. Its detailed route, change stage,
sign-off and IR drop have not run, so every top figure above belongs to
the earlier ``BUFx12f`` buffers.

Flat timing
-----------

``make check-flat-timing`` and ``make check-flat-timing-eco`` time both
levels flat, one corner a session, on the netlists and parasitics that
sign-off wrote. The change's check reads the updated kit's Liberty and the
parasitics that sign-off extracted with the updated rules.

.. list-table:: Flat timing across both levels, trial build D
   :header-rows: 1

   * - Figure
     - Original kit
     - Updated kit
   * - Setup WNS at SS / FF (ps)
     - +27.1 / +194.3
     - +14.9 / +187.7
   * - Hold WNS at SS / FF (ps)
     - +19.9 / +7.4
     - +22.9 / +9.9
   * - Insertion delay at SS (ps), limit 595
     - 397.7
     - 410.7
   * - Clock skew at SS (ps), limit 100
     - 81.1
     - 83.6
   * - Verdict
     - FLAT TIMING PASS at both corners
     - FLAT TIMING PASS at both corners

Frozen databases
----------------

The change stages never write the frozen folders. The rounds list each
frozen final database among their inputs, so a round that changed one
would leave no stamp. Its digest at the start of the rounds, from the
stage's input list, and after the change, both sign-offs and the flat
checks:

.. list-table:: Frozen final databases
   :header-rows: 1

   * - Database
     - At the start of the change
     - After it
   * - ``hsw_partition/6_final.odb``
     - ``396df0d170f207c2``
     - ``396df0d170f207c2``
   * - ``hsw_top/6_final.odb``
     - ``32eb52972583ac07``
     - ``32eb52972583ac07``

What failed or was not checked
------------------------------

* Both tops fail static IR drop, as above.
* The whole ``make signoff`` of both closures has not run from a clean
  checkout. The updated kit's part ran target by target in trial build D.
* The top's change ran on trial build D's frozen top, not on build C's.
* The frozen top's second change round and final stage in trial build D ran
  by hand, and no GDS of that top was written, so its sign-off did not
  judge DRC or LVS.
* A changed capacitance was shown to rerun the partition's change stages
  alone. The top's change had not run in that folder then, so its stages
  were not asked.
* ``signoff run --release`` passed on both partitions. It was not run on
  the tops, which fail IR drop.
