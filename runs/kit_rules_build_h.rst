==================================================
Build H: kit rules outside sign-off's windows
==================================================

Build H is ``make signoff THREADS=8`` in the project's own build folder,
started empty at commit ``30fc3aa`` with the ``core_clk`` pin of commit
``52bf8c2`` in the working tree. It was run to mend two kinds of fault in
the layouts of releases 1.0 and 1.1 that sign-off did not read, and to
measure the rules that the flow's deck drops (*Sunlight-HSW verification*,
section *Kit rules beyond the stock deck*).

Faults found
------------

Every top layout broke M7.W.3 at (0.976, 0.256) um, the north end of the
``core_clk`` pin, which was 64 nm wide, twice the minimum. Sign-off's deck
reads that place only in some draws of its windows, such as ``--seed 6``.
The pin is now one track, 32 nm, wide (commit ``52bf8c2``).

The project's kit rules deck, run on build H's routed partition
(``5_2_route``) streamed to GDS outside the flow, marked 1,389 gaps of
M3.S.2 and no other fault. Each lies between the end of one of the grid's
M3 via pads, 90 nm wide and 34 nm tall, and a signal wire on the next
track, 21 nm away, where the kit wants 25 nm to a tip. Build H's routed top
marked 1,201 more of the same kind. The final stage now lengthens each such
pad to 37 nm, so that its ends count as sides (commit ``d59d72c``, and the
flow guide, section *Final database and views*).

How build H ran
---------------

The partition's final stage first ran with a patch that grew every pad by
2 nm above and below. Sign-off's routing check then failed the partition
on 37 markers of the technology LEF's end-of-line keepout and one of corner
spacing, all between a grown pad and a signal wire. Commit ``d59d72c``
grows only the pads that need it, and only where 32 nm stays free ahead.
The partition's final stage, GDS, views and sign-off, and the partition's
whole change on the updated kit, were then run again with
``make signoff-hsw_partition`` and ``make signoff-eco-hsw_partition``.
The partition's abstract and its slow and fast Liberty views came out
byte for byte equal to those of the first patch, so the top, whose stages
had started on them, kept its stages. The top ran from its floorplan
under ``make gds-hsw_top`` beside ``make signoff``, which found the top's
stages done.

Because the partition's first sign-off failed, ``make signoff`` of build H
cannot end with every level passed. It was stopped during release
1.1's change stage, before release 1.1's sign-off and the checks across
the levels. The top's change on the updated kit was signed off by ``make
signoff-eco-hsw_top`` beside it. The remaining steps of ``make signoff``
then ran in the same build folder on the files of commit ``d59d72c``.
``make warp-stall`` ran release 1.1's change from the top's change, and
``make signoff-release-1.1`` signed it off and ran its flat timing and
level report. Beside them, ``make check-flat-timing``, ``make
check-level-report``, ``make check-abstract``, ``make
check-flat-timing-eco`` and ``make check-level-report-eco`` ran one after
the other. Last, ``make views-hsw_top``, ``make top-eco-views`` and ``make
warp-stall-views`` wrote the tops' views, and ``make handoff`` wrote the
five hand-off folders, each with a sign-off verdict of PASS.

Every stage's stamp holds the digest of its inputs, and those of build H
are the files of commit ``d59d72c``. Build H is still not a clean run: its
wall time does not measure ``make signoff``, and its stage times below
ran beside scratch runs of the deck and the router's checker and a CI run.

Results
-------

.. list-table:: Build H, sign-off of each level
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Level
     - Sign-off
     - Setup at SS, hold at FF (ps)
     - Static IR drop, VDD
     - Pads lengthened
   * - ``hsw_partition``
     - SIGNOFF PASS, 29 checks
     - +33.9, +6.7
     - 0.60%
     - 1,390
   * - ``hsw_partition_eco``
     - SIGNOFF PASS, 30 checks
     - +24.4, +9.9
     - 0.60%
     - 2 more
   * - ``hsw_top``
     - SIGNOFF PASS, 30 checks
     - +37.2, +10.3
     - 1.89%
     - 1,167
   * - ``hsw_top_eco``
     - SIGNOFF PASS, 31 checks
     - +14.5, +6.8
     - 1.90%
     - 319 more
   * - ``hsw_top_warp_stall``
     - SIGNOFF PASS, 31 checks
     - +21.9, +10.7
     - 1.90%
     - 178 more

The partition's figures equal build G's. The partition's change adds 37
cells and resizes 10, as in build G. The top was routed again around its
narrower pin, and its figures moved from build G's +35.3 ps and +10.5 ps
to +37.2 ps and +10.3 ps, with 1.81% of static IR drop on VSS. Its
sign-off's record check passed against ``runs/signoff.csv``. The top's
change on the updated kit added 9 cells, as in build G, resized none (one in
build G), and routed every
signal net again. It kept setup +14.5 ps at SS and hold +6.8 ps at FF,
against build G's +29.0 ps and +8.6 ps, so setup no longer keeps the
change's 20 ps reserve at SS (see *Paths under the reserve* below).
Its record check passed, since 2% of the period allows 20 ps. Release
1.1's change added 817 cells and removed 501, as in build F, resized and
moved none, and routed 20,275 nets again with no violation left. Its first
timing round found nothing that misses, with setup +21.8 ps at SS, so no
repair round ran. Each sign-off ran the kit rules deck
as ``own/kit_rules``, with 16 rules and no marker. Sign-off's own deck ran
on 36 of the partition's 81 windows and found 13,147 markers in 13 rules
that stock blocks break too, which it does not judge. On the top it ran on
92 of 456 windows and found 155,470 such markers in 19 rules.

The windows that ``--seed 6`` draws hold the place of the old M7.W.3
fault. On each of build H's three tops, ``signoff run signoff/LEVEL.toml
--only drc --seed 6`` passed 4 of 4 items of ``drc``, with no marker at the
``core_clk`` pin, on 92 of the die's 456 windows (1,609 s on the top's
change and 1,476 s on release 1.1, on four threads).

Paths under the reserve
-----------------------

Two functional endpoints of the top's change end below the 20 ps setup
reserve at SS. Both start at the input ``warp_out_ready``, whose budget
follows the tree, and run through the same ten cells.

.. list-table:: Build H, ``hsw_top_eco``, endpoints below the reserve at SS (ps)
   :header-rows: 1

   * - Endpoint
     - Before the change's route
     - After it
   * - ``buffer_read_address[5]$_SDFFE_PN0P_/D``
     - +21.2
     - +14.2
   * - ``buffer_read_address[3]$_SDFFE_PN0P_/D``
     - +21.2 or more
     - +14.8

The change's first timing round, on the frozen top with the updated kit,
found the worst path at +21.2 ps, no endpoint below the reserve and one
slew violation. It added 9 cells for that violation and routed every
signal net again. On the
new wires, the ``INVx1`` cell ``_38378_`` takes 3.8 ps longer and the
buffer ``place1985`` behind it 1.8 ps longer, and the path arrives 6.7 ps
later. The rounds repair only what misses (negative slack, slew,
capacitance, banned cells, clock slew), so the second round changed
nothing. Sign-off reads +14.5 ps, and flat timing across both levels on the
updated kit +9.5 ps on the same path. Release 1.1's change, routed again
from this database, ends its worst path at +21.8 ps.

Checks across the levels
------------------------

.. list-table:: Build H, flat timing, level reports and abstract check
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result
     - Build F
   * - ``make check-flat-timing``
     - PASS; setup +29.7 ps at SS, hold +7.4 ps at FF; insertion 400.4 ps,
       skew 83.6 ps at SS
     - +31.2 ps, +7.4 ps; 400.7 ps, 83.4 ps
   * - ``make check-flat-timing-eco``
     - PASS; setup +9.5 ps at SS, hold +6.8 ps at FF; insertion 412.9 ps,
       skew 86.4 ps at SS
     - +22.9 ps, +8.6 ps; 412.8 ps, 84.7 ps
   * - ``make check-flat-timing-warp-stall``
     - PASS; setup +16.0 ps at SS, hold +9.9 ps at FF; insertion 414.6 ps,
       skew 86.0 ps at SS
     - +20.5 ps, +9.9 ps; 418.0 ps, 86.6 ps
   * - ``make check-level-report``, ``-eco``, ``-warp-stall``
     - PASS; SLVT 0.1% in the partition, 8.4%, 8.4% and 8.6% in the tops;
       the centre's rows 66.9% used
     - PASS
   * - ``make check-abstract``
     - PASS; 489 signal pins and 2 supply pins, every shape on M1 to M5
       covered
     - PASS

The kit rules deck with M1 counted (``make check-kit-rules-m1``) marked
nothing on the 16 rules above M1 in the GDS of the top's change and of
release 1.1, and counted 20,114 and 20,233 gaps on M1.

``checks/drc/m1_gap_sources.py`` then sorted the M1 gaps of every level by
the shapes that bound them, on the reports of ``make check-kit-rules-m1``.
In the partition, 7,782 of the 8,221 have an edge on the M1 pad of a
routed V1 via, 438 lie beside such a pad within one cell instance and one
lies inside the kit cell ``AO21x2_ASAP7_75t_L``. Of the partition's 86,736
routed V1 vias, 34,856 have a pad that stands partly or wholly outside the
kit cells' M1 shapes, in 21,204 places by 11 nm past a pin's end. In the
top's own cell the counts are 11,296 on a pad, 243 beside one and 269 with
none near. The four of those 269 that were read lie between the end of a
row's M1 rail and an M1 wire of the top. The flow does not mend these
gaps, and they stay a miss.

A scratch probe, outside the flow, ran the partition's detailed route
again from build H's global route with the flow's route script and
``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1`` added, on eight
threads. The router then lands a V1 via only where its M1 pad lies inside
the pin.

.. list-table:: Build H's partition, detailed route with and without via-in-pin on M1
   :header-rows: 1

   * - Route
     - Router violations
     - Router time
     - Wire, routed vias
     - M1 gaps
     - M3.S.2 before the pad step
   * - The flow's (``5_2_route``)
     - 0
     - 19 min 9 s
     - 161,494 um, 297,818
     - 8,221
     - 1,389
   * - Via-in-pin on M1
     - 0
     - 12 min 3 s
     - 161,845 um, 297,475
     - 148, all M1.S.2 beside a via pad inside a pin
     - 1,296

Both were streamed to GDS outside the flow and read with ``make
check-kit-rules-m1``'s deck and ``checks/drc/m1_gap_sources.py``. The
probe's database went no further than the detailed route, and its timing
was not extracted.

::

   m1-gaps: M1.S.2      3773  an edge on a routed via's pad          (hsw_partition)
   m1-gaps: M1.S.4      2801  an edge on a routed via's pad
   m1-gaps: M1.S.5      1208  an edge on a routed via's pad
   M1 GAP SOURCES COUNTED: 8221 markers in 4 rules

.. image:: kit_rules_top_upper.png
   :width: 600

The picture shows build H's frozen top on M6 to M9, drawn from its final
database by ``make pictures LEVEL=hsw_top`` (``flow/scripts/layout_picture.py``).
``core_clk`` enters at the south-west corner.

.. image:: kit_rules_warp_stall_upper.png
   :width: 600

The second picture shows release 1.1's top on the same layers, drawn from
its final database by ``flow/scripts/layout_picture.py`` with ``LEVEL`` set
to ``hsw_top``, ``BUILD_DIR`` to ``build/hsw_top_warp_stall`` and
``DESIGN_JSON`` to the patched copy's design description.

Sign-off's own lines
--------------------

::

   SIGNOFF PASS hsw_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hsw_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS: 21 chains, 20284 flops, each pattern out after exactly its chain's length    (hsw_top_eco)
   SIGNOFF PASS hsw_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN PASS: 21 chains, 20318 flops, each pattern out after exactly its chain's length    (hsw_top_warp_stall)
   SIGNOFF PASS hsw_top_warp_stall: 31 passed; not applicable: antenna, rebuilt, faults

Stage times
-----------

.. list-table:: Build H, stage times on eight threads (s)
   :header-rows: 1

   * - Level
     - Place, clock tree, global route, detailed route
     - Change plan, change stage, final stage
   * - ``hsw_partition``
     - 343, 105, 255, 1,283
     - 105, 1,410, 173
   * - ``hsw_top``
     - 315, 146, 559, 4,544
     - 129, 6,549, 205
   * - ``hsw_top_eco``
     -
     - change 4,199, final 166
   * - ``hsw_top_warp_stall``
     -
     - change 4,269, final 132
