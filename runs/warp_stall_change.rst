Release 1.1 change
==================

This record covers the runs that made release 1.1, the warp port stall
counter WARP_STALL_CYCLES at 0x002C, as a functional change of the top on
the updated kit. The level ``hsw_top_warp_stall`` is signed off
(SIGNOFF PASS, 30 checks, and the release run with 31). The earlier runs
of the change, up to the first clean full route, are in the record
*Release 1.1 trial*. Every run used build F's folders (record *Release
pass*) as its start, on eight threads, with the detailed router at the same
count.

What was run
------------

.. code-block:: sh

   # change stage, rounds, final database, GDS, timing and views
   make signoff-release-1.1            # stopped after both scan checks
   make warp-stall-views

   # sign-off, recorded, and the release run in a folder of its own
   signoff run signoff/hsw_top_warp_stall.toml --record -j 8
   signoff run signoff/hsw_top_warp_stall.toml --release -j 6 --out OUT

   # checks across the levels and the hand-off
   make check-flat-timing-warp-stall
   make check-level-report-warp-stall
   make handoff-warp_stall-hsw_top

   # other draws of the deck's windows, for review
   signoff run signoff/hsw_top_warp_stall.toml --only drc --seed 2 -j 5 --out OUT
   signoff run signoff/hsw_top_warp_stall.toml --only drc --seed 3 -j 7 --out OUT
   signoff run signoff/hsw_top_warp_stall.toml --only drc --seed 4 -j 7 --out OUT

``make signoff-release-1.1`` was stopped once both scan checks had passed,
and the two sign-off runs above took the place of the one that it starts,
so that the recorded run is the one that signs the level off.

Runs that decided the change stage
----------------------------------

Three changes of the change stage followed from reading the results. Each
was tried on a database before the next full route.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Run
     - What it showed
     - Fix
   * - Change stage of commit ``2d2960b``, first timing round
     - 59 slew violations, all on one net. The 34 new scan flops shared the
       anchor flop's scan enable net, whose ``BUFx2`` then drove 58 pins at
       505 ps of slew against the 320 ps limit. The repair round that
       followed stopped on DRT-1231 and restarted its route with 19,503
       violations.
     - Each clock leaf's flops get a scan enable buffer of their own, a
       copy of the anchor's enable buffer on its input net (11, 11 and 12
       pins). Tried through placement. The next run's first timing round
       had no slew violation and needed no repair round.
   * - Change stage of commit ``76c91da``, sign-off
     - SIGNOFF FAIL on two checks. Seven ``reg_addr`` inputs met logic
       without their input buffer, since new cells of the 0x002C decode
       read the port nets directly. The deck found one V0.M1.AUX.3 marker
       at (25.17, 89.78) um, inside the ``OR2x2`` cell ``_39223_``, where
       an M1 wire of net ``_20301_`` crossed the pin's horizontal bar at
       its V0. The same marker was the only one in a second draw of windows
       (``--seed 2``).
     - The change stage never chooses a port's own net for a new cell's
       input, and routes again with M2 as the lowest layer each net whose
       M1 wire runs across one of its own pins. Tried on that run's routed
       database: 51 nets routed again, 0 violations, none left across a
       pin.
   * - Change stage of commit ``cefb8a9``
     - The run below. Signed off.
     - none

Change stage
------------

The change starts from build F's ``build/hsw_top_eco/6_final.odb``, whose
DEF digest 3b947e429622ff90 equals that of the clean run outside the
project (record *Release 1.1 trial*).

.. list-table:: Change stage of commit ``cefb8a9``
   (``reports/eco_0.changes.txt`` and the stage's log)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - Edit list
     - 69 changed endpoints, 34 new registers, 777 new cells, 501 cells
       removed, 811 new nets
   * - Inputs of new cells moved to a nearer buffered copy
     - 38
   * - New cells placed, farthest move in legalization
     - 811, 19.32 um. No placed cell moved.
   * - Scan
     - 34 new scan flops after ``u_register_block.register_value[83]`` on
       the chain from ``scan_in[18]``
   * - Clock leaves
     - 3 ``BUFx8_ASAP7_75t_L`` on
       ``clknet_5_16__leaf_clock_trunk_centre_clock_regs``, 11, 11 and 12
       flops
   * - Scan enable buffers
     - 3 ``BUFx2_ASAP7_75t_L`` on ``net4754``, 11, 11 and 12 flops
   * - Cells added by the stage
     - 783 and 34 registers
   * - Signal nets routed again
     - 30,606, then 47 of them again above M1
   * - Routing violations left
     - 0

.. list-table:: Full route, violations after each pass
   :header-rows: 1
   :widths: 30 70

   * - Passes
     - Violations
   * - 0 to 13
     - 19,259, 3,865, 3,113, 443, 200, 104, 66, 51, 44, 44, 23, 12, 7, 7
   * - 14 to 21
     - 1, 1, 1, 1, 1, 1, 1, 0
   * - Route of the 47 nets above M1
     - 60, 1, 1, 0

After the route above M1, 24 of the 47 nets still run an M1 wire across one
of their own pins, because the router keeps the pin access that it chose
for the full route. The spot of the sign-off's marker is clean. The start
database holds 48 such nets and release 1.0's top 33, so the pattern is not
new to the change (see *What failed or went unchecked*).

.. figure:: warp_stall_change_cells.png
   :width: 100%

   Cells of ``hsw_top_warp_stall`` by unit, from its final database. The
   new cells carry no unit prefix and show as the top's own logic, most of
   them in the west arm beside the register block.

The first timing round found nothing that misses: setup +26.7 ps at SS,
hold +11.8 ps at FF, no slew, capacitance or clock slew miss and no banned
cell. No repair round ran, and ``5_3_eco.odb`` is the change stage's
database. The stage with its timing round took 4,186 s, the final stage
106 s, the GDS 8 s and the timing stage 205 s.

Sign-off
--------

``signoff run signoff/hsw_top_warp_stall.toml --record -j 8`` ended with
``SIGNOFF PASS hsw_top_warp_stall: 30 passed; not applicable: antenna,
rebuilt, faults, record`` and wrote the level's rows of ``signoff.csv``. The
release run ended with ``SIGNOFF PASS hsw_top_warp_stall: 31 passed; not
applicable: antenna, rebuilt, faults``, the record check included.

.. list-table:: Frozen figures of the sign-off against
   ``build/hsw_top_eco/6_final.odb``
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Ports, outline, pins, pin order, placement
     - 0 changes each. The 501 removed cells are the listed exceptions, and
       none of the list is unmatched.
   * - Cells added
     - 817
   * - Cells resized
     - 0
   * - Cells removed
     - 501
   * - Cells moved
     - 0
   * - Nets routed again
     - 20,072 (the nets whose wires differ from the start's)

.. list-table:: Before and after, sign-off figures at each corner
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``hsw_top_eco`` (release run)
     - ``hsw_top_warp_stall``
   * - Setup WNS, functional, SS / TT / FF
     - +29.0 / +144.5 / +203.0 ps
     - +26.9 / +141.0 / +199.7 ps
   * - Setup WNS, shift, SS / TT / FF
     - +392.6 / +589.3 / +696.6 ps
     - +453.5 / +619.5 / +709.1 ps
   * - Hold WNS, both modes, SS / TT / FF
     - +27.6 / +15.8 / +8.6 ps
     - +33.7 / +20.5 / +11.8 ps
   * - Setup and hold TNS, both modes
     - 0
     - 0
   * - Clock insertion, mean at SS
     - 336.2 ps
     - 337.7 ps
   * - Clock skew
     - 55.2 ps
     - 57.6 ps
   * - Clock pin slew
     - 38.3 ps
     - 39.3 ps
   * - Static IR drop, VDD and VSS
     - 1.90% (13.3 mV) and 1.82%
     - 1.90% (13.3 mV) and 1.82%
   * - Power, workload at TT
     - 246.4 mW
     - 246.5 mW
   * - SLVT share (level report)
     - 8.4%
     - 8.6%
   * - Placed cells
     - 29,245
     - 29,561
   * - Routing violations, DRC markers judged
     - 0, 0
     - 0, 0

TNS comes from the flow's timing stage, ``reports/7_timing.figures.txt``,
which the sign-off report does not give. Both levels have 0 at both corners
in both modes. The worst VDD drop stays at ``memory_clock_buffer15`` in the
north arm, 0.10 points under the 2.0% share.

.. list-table:: Flat timing across ``hsw_partition_eco`` and the level
   (``make check-flat-timing-warp-stall``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition change and ``hsw_top_eco``
     - Partition change and ``hsw_top_warp_stall``
   * - Setup, SS / FF
     - +22.9 / +192.8 ps
     - +20.5 / +187.9 ps
   * - Hold, SS / FF
     - +22.9 / +8.6 ps
     - +22.9 / +9.9 ps
   * - Insertion at SS (limit 595 ps)
     - 412.8 ps
     - 418.0 ps
   * - Skew, SS / FF (limit 100 ps)
     - 84.7 / 56.2 ps
     - 86.6 / 59.8 ps

Both runs end in ``FLAT TIMING PASS`` at both corners. The level report
ends in ``LEVEL REPORT PASS``. The centre stays the fullest region at 67.0%
of its rows.

Scan and banned cells
---------------------

``make check-scan-warp-stall`` traced every chain of the changed netlist
against the change's own report: ``SCAN PASS: 21 chains, 20318 flops, each
pattern out after exactly its chain's length``. The same check on the
start's report failed as it must (finding F5): ``SCAN FAIL: chain 18: the
netlist holds 1320 flops and the report (chain 18) 1286, first difference at
position 85``. The banned-cell check of the final netlist passed with no
banned cell among 171,479 kit cell instances.

.. list-table:: Chain lengths of the top
   :header-rows: 1
   :widths: 40 30 30

   * - Chain
     - ``hsw_top_eco``
     - ``hsw_top_warp_stall``
   * - ``scan_in[16]``, ``scan_in[17]``
     - 1,286 each
     - 1,286 each
   * - ``scan_in[18]``
     - 1,286
     - 1,320
   * - ``scan_in[19]``
     - 1,287
     - 1,287
   * - ``scan_in[20]``
     - 87
     - 87

The partitions' chains are unchanged.

Function
--------

The level's sign-off ran the patched bench on the RTL and on the changed
netlist. All 11 runs passed on both, with 16.6 s of simulation against the
20 s limit, lines 100% and branches 99.725% covered, and mutants 28 of 30
and 17 of 20 caught. Equivalence of the changed netlist with the patched
synthesis passed (with ``scan_en`` at 0, as the check states). The
*Sunlight-HSW verification plan* describes the bench's new reads at the
snapshot's edge and the carry step.

Hand-off
--------

``make handoff-warp_stall-hsw_top`` wrote ``build/handoff/warp_stall/hsw_top``
with 14 files and a manifest whose sign-off verdict is PASS.

What failed or went unchecked
-----------------------------

* ``make signoff`` with the change has not run from a clean clone, so its
  wall time against the seven-hour bound is not measured (finding F2). From
  build F's stage times, the top's change ends after about 17,500 s. The
  change's stages measured here add about 4,560 s. The last phase then
  takes the longer of the change's scan checks, sign-off, flat timing and
  level report (about 1,900 s) and the checks that remain of release 1.0
  (2,211 s in build F). That puts the estimate near 24,300 s, about 15
  minutes under the 25,200 s bound. It is an estimate only, and build F's
  stage times came from a machine shared with other runs. The
  stages that bound it are the top's own route and change (3,681 s and
  4,980 s in build F), the top's change on the updated kit (3,410 s, one
  full route for one slew violation) and this change (4,186 s).
* The deck runs on 92 of the die's 456 windows. Two draws found the one
  V0.M1.AUX.3 marker of commit ``76c91da``'s database, which the change
  stage now clears. On the signed-off database, the draws of seeds 2, 3
  and 4 passed the deck too. How far the four draws overlap was not read.
  24 nets of the change, 48 of the start database and 33 of release 1.0's
  top still run an M1 wire across one of their own pins. Whether any of
  those outside the drawn windows breaks the rule is not known.
* The wrap of WARP_STALL_CYCLES from 0xFFFFFFFF to 0 is not simulated, and
  a counter that saturates passes the bench (*Sunlight-HSW verification
  plan*).
* The mutant draw holds no mutant in the new logic. The bad-input probes of
  the verification plan stand in for it.
