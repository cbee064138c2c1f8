Release pass
============

This record covers the pass that signed off the top on both kits and made
release 1.0, which is commit ``7039594``. The top was built again from its
clock tree stage with a ``BUFx4f`` clock buffer at each register file,
which brought its static IR drop within the limit. A clean ``make signoff``
of both closures ran beside it. Every stage ran on eight threads, the
detailed router at the same count.

What was run
------------

.. code-block:: sh

   # build F: a clean clone of commit fa35814, empty build folder
   make signoff

   # trial build E: trial build D's placed top, built on from the clock
   # tree stage with the scripts of fa35814, on build F's partition
   make gds-hsw_top check-floorplan-top check-scan-top
   signoff run signoff/hsw_top.toml --release -j 8 --out OUT
   make check-flat-timing check-level-report

   # build F's partitions and its top's change, beside its make signoff
   signoff run signoff/hsw_partition.toml --release -j 2 --out OUT
   signoff run signoff/hsw_partition_eco.toml --release -j 2 --out OUT
   signoff run signoff/hsw_top_eco.toml --release -j 8 --out OUT
   make views-hsw_top top-eco-views handoff

Build F's clone took commit ``4e4055e`` before the top's sign-off began.
That commit removes the top's IR rows from ``signoff/pending`` and changes
no stage's input. Trial build E shares build F's partition folders, so the
top's ``levels`` check reads the partition report that judged the very
GDS that the top merges. A first sign-off of trial build E's top read an
older copy of the partition's GDS, whose bytes differ in their date alone.
Its ``levels`` check failed, and with it the partitions' power was left
out of the top's power and IR drop (120.3 mW in place of 245.8 mW). That
run is not used.

Trial build E's change on the updated kit was stopped by the kernel for
lack of memory in its full detailed route, with build F's change routing
beside it and three sign-off runs on the machine. Its process was the one
given the higher OOM score. Build F's change, on the same frozen top, was
then left to run alone, so the updated kit's top figures come from build F.

Repeatability
-------------

Build F's partition equals build C's at every stage. Its final database
has the same SHA-256 (``396df0d170f207c2``), the fourth equal build.

Trial build E took its placed top from trial build D, and build F placed
its own top from an empty folder. Each stage's database was written to DEF
by OpenROAD's ``write_def``, and a DEF digest here is the first 16 hex
digits of that file's SHA-256, as ``sha256sum`` prints it.

.. list-table:: Top, trial build E and build F
   :header-rows: 1

   * - Stage
     - DEF digest E
     - DEF digest F
   * - ``3_place``
     - ``3fa6a9166253b2b1``
     - ``3fa6a9166253b2b1``
   * - ``4_cts``
     - ``8e40fe02c09364e8``
     - ``8e40fe02c09364e8``
   * - ``5_1_global_route``
     - ``e6056e7b99a1d6a6``
     - ``e6056e7b99a1d6a6``
   * - ``5_2_route``
     - ``8a1ff05a2f963160``
     - ``8a1ff05a2f963160``
   * - ``5_3_eco``
     - ``6d62f45b11c887eb``
     - ``6d62f45b11c887eb``
   * - ``6_final``
     - ``295a45049ba3bf0c``
     - ``295a45049ba3bf0c``

The final databases themselves have the same SHA-256
(``6070b5ff90646276``), and so do the final netlists
(``3ecd0314150c7efa``). The top's routed databases were compared for the
first time here, and they are equal. The flip of one cell's orientation
between builds A and B did not come back in trial build D or build F, and
its cause is still not known.

A clean ``make signoff`` of commit ``7039594`` was also run outside the
project, from a checkout at another path, on an idle machine at eight
threads. It is not one of the project's runs, and this record holds only
the figures that it gave. It passed every level and check of both
closures with the figures of this record, in 16,642 s (4 h 37 min). Its
partition's final database had build F's SHA-256
(``396df0d170f207c2``). Its top's DEF digests at ``3_place`` and
``6_final`` were build F's (``3fa6a9166253b2b1`` and
``295a45049ba3bf0c``), and so was the DEF digest of the top's change on
the updated kit, ``hsw_top_eco/6_final.odb`` (``3b947e429622ff90``). Two
clean builds thus give that database's content. The top's final database
file had another SHA-256, ``817f558bb58b99b5`` against
``6070b5ff90646276``.

To find where that difference arises, the top's final stage was run again
alone. Its inputs were build F's change-stage database ``5_3_eco.odb``
and the partition's views, copied into a second checkout of ``7039594`` at
another path, and it ran with the command of the stage's log on eight
threads.

.. list-table:: The top's final stage again, on build F's change-stage database
   :header-rows: 1

   * - Run
     - Build folder
     - Database SHA-256
     - DEF digest
     - Netlist digest
   * - Build F, ``make signoff``
     - ``build``, in build F's checkout
     - ``6070b5ff90646276``
     - ``295a45049ba3bf0c``
     - ``3ecd0314150c7efa``
   * - Second checkout, first run
     - ``build``, a link to a folder at another path
     - ``6070b5ff90646276``
     - ``295a45049ba3bf0c``
     - ``3ecd0314150c7efa``
   * - Second checkout, second run
     - the same folder
     - ``6070b5ff90646276``
     - ``295a45049ba3bf0c``
     - ``3ecd0314150c7efa``
   * - Second checkout, third run
     - an absolute path, as ``make BUILD=PATH`` names it
     - ``6070b5ff90646276``
     - ``295a45049ba3bf0c``
     - ``3ecd0314150c7efa``
   * - Outside run
     - its own
     - ``817f558bb58b99b5``
     - ``295a45049ba3bf0c``
     - not given

Every run wrote build F's database byte for byte, so the final stage
writes the same file from the same input, whatever the checkout's path and
whether the build folder is named by a relative or an absolute path. The
file names none of its inputs by path, and it holds no date. The path and
the run itself are thus ruled out, and the outside run's difference most
likely came with the stage's input database or with the tools. The
outside database was not at hand, so the bytes that differ were not
located.

The database holds more than its DEF. Build F's final top database also
carries 350,561 global route guides, 103,574 preferred access points on
cell pins and 4,328 on block pins, the grid generator's via markers, the
detailed router's marker lists (two metal spacing markers of an
intermediate pass, none at its end) and ten block properties. None of
these is written to the DEF, from which the GDS is streamed, so two builds
with equal layouts can still differ in them. Repeatability of the top
across builds is therefore stated by its DEF digests. On this machine the
database files of trial build E, build F and the stage's three runs above
are equal as well.

Build F
-------

.. list-table:: Build F, stage times on eight threads
   :header-rows: 1

   * - Stage
     - Partition (s)
     - Top (s)
   * - Synthesis, floorplan, placement, clock tree
     - 80, 31, 241, 86
     - 40, 55, 236, 114
   * - Global route, detailed route
     - 221, 1,105
     - 450, 3,681
   * - Change plan and change stage
     - 88, 1,468
     - 119, 4,980
   * - Final stage, GDS
     - 86, 6
     - 129, 11
   * - Change on the updated kit, final stage
     - 1,214, 94
     - 3,410, 100

``make signoff`` in build F ran every step of both closures and ended with
``signoff: every level and check of both closures passed`` after 19,201 s
(5 h 20 min). The original kit's part, up to the frozen top's GDS, took
3 h 53 min. Its own sign-offs gave SIGNOFF PASS on all four levels, with the
record check passing against ``runs/signoff.csv``, and its flat timing,
level reports, abstract, scan and floorplan checks passed on both kits.
Build F ran beside trial build E and the release runs, so its stages
shared the machine's 15 cores with a second eight-thread run for most of
the pass.

The clean run of ``7039594`` outside the project, described under
*Repeatability*, took 16,642 s on an idle machine. It is not the
project's run, and only its wall time is known here.

.. list-table:: Wall time of ``make signoff``, both closures, eight threads
   :header-rows: 1

   * - Run
     - Machine
     - Wall time
   * - Build F, clean clone of ``fa35814``
     - shared with trial build E and the release runs
     - 19,201 s (5 h 20 min)
   * - Outside the project, clean checkout of ``7039594``
     - idle
     - 16,642 s (4 h 37 min)

Memory clock buffers and static IR drop
---------------------------------------

In trial build D the top missed its 2.0% share of the static IR drop on
VDD (2.06%), at two ``BUFx12f`` register-file clock buffers at the west end
of an 8.7 um row segment between two warp-buffer register files. The clock
tree stage now gives each register file clock pin a ``BUFx4f`` of its own.
On the rebuilt top the drop on VDD is 1.89% (13.2 mV), still worst at
``memory_clock_buffer15`` (127.386, 146.61 um), and on VSS 1.81% (12.7 mV)
at the south-west partition. The margin on VDD is 0.11 points.

The register files' clock arrival and pin slew moved little. The worst
clock pin slew at TT is 36.4 ps against 34.5 ps with ``BUFx12f``, the
mean latency at SS 326.8 ps as before, and the skew 53.7 ps against
54.8 ps.

The top, original kit
---------------------

.. list-table:: Top, original kit, sign-off figures (trial build E, release run)
   :header-rows: 1

   * - Figure
     - Trial build D (``BUFx12f``)
     - Trial build E (``BUFx4f``)
   * - Setup WNS func SS / TT / FF (ps)
     - +31.4 / +143.2 / +201.3
     - +35.3 / +153.8 / +210.8
   * - Setup WNS shift SS / TT / FF (ps)
     - +406.5 / +597.1 / +700.2
     - +400.8 / +593.9 / +699.1
   * - Hold WNS SS / TT / FF, both modes (ps)
     - +18.9 / +21.3 / +6.1
     - +27.6 / +18.6 / +10.5
   * - TNS, setup and hold
     - 0
     - 0
   * - Clock latency, skew, pin slew at TT (ps)
     - 326.8, 54.8, 34.5
     - 326.8, 53.7, 36.4
   * - Static IR drop on VDD / VSS
     - 2.06% / 1.81%
     - 1.89% / 1.81%
   * - Power (mW)
     - 245.8
     - 245.8
   * - Placed cells, wire length
     - 29,195, 333,328 um
     - 29,236, 333,432 um
   * - Cells in both levels (``levels``)
     - not read
     - 119,236
   * - Routing violations, DRC
     - 0, not run
     - 0, 0
   * - Sign-off
     - SIGNOFF FAIL on ir
     - SIGNOFF PASS, 30 passed, release bars passed

The record check passed against the rows of ``runs/signoff.csv`` that trial
build D wrote: every figure lies within its 2% (setup slack +35.3 ps
against +31.4 ps, within 20 ps). After the release the rows of both tops
were written again from build F (see *Sign-off rows renewed on build F*).

The flow's own final report of the top is clean. Setup is +34.8 ps at the
slow corner and +210.7 ps at the fast one, and hold +27.2 ps and +10.5 ps,
with no slew or capacitance miss.

The top, updated kit
--------------------

Build F's change on the updated kit started from the frozen top above,
equal byte for byte to trial build E's. The first round's own extraction
and timing found no banned cell, one slew violation and one functional
endpoint below the 20 ps reserve at SS (``buffer_read_address[5]`` at
+19.7 ps), with the worst clock pin at 41.2 ps at TT. The repair added 9
cells and resized 1, and the round routed all 31,529 signal nets again
with no violation. The second round's timing found nothing that misses and
no endpoint below the reserve, so it changed nothing. The stage took
3,410 s.

.. list-table:: Top before and after the change, sign-off figures
   :header-rows: 1

   * - Figure
     - Frozen, original kit (trial build E)
     - Changed, updated kit (build F)
   * - Setup WNS func SS / TT / FF (ps)
     - +35.3 / +153.8 / +210.8
     - +29.0 / +144.5 / +203.0
   * - Setup WNS shift SS / TT / FF (ps)
     - +400.8 / +593.9 / +699.1
     - +392.6 / +589.3 / +696.6
   * - Hold WNS SS / TT / FF, both modes (ps)
     - +27.6 / +18.6 / +10.5
     - +27.6 / +15.8 / +8.6
   * - TNS, setup and hold
     - 0
     - 0
   * - Wire capacitance (pF)
     - 64.01
     - 70.46 (+10.1%)
   * - Clock latency, skew, pin slew at TT (ps)
     - 326.8, 53.7, 36.4
     - 336.2, 55.2, 38.3
   * - Static IR drop on VDD / VSS
     - 1.89% / 1.81%
     - 1.90% / 1.82%
   * - Power (mW)
     - 245.8
     - 246.4
   * - Placed cells
     - 29,236
     - 29,245
   * - SLVT share (level report)
     - 8.4%, no SLVT sequential cell
     - 8.4%, no SLVT sequential cell
   * - Banned cells in the netlist
     - 0
     - 0
   * - Cells added, resized, moved, removed (sign-off's frozen check)
     - not applicable
     - 9, 1, 0, 0
   * - Nets routed again
     - not applicable
     - 31,529 routed, 18,741 with changed wires (sign-off)
   * - Routing violations, DRC
     - 0, 0
     - 0, 0
   * - Sign-off
     - SIGNOFF PASS, 30 passed, release bars passed
     - SIGNOFF PASS, 31 passed, release bars passed

Flat timing and level report
----------------------------

``make check-flat-timing`` timed both levels flat, one corner a session,
on the netlists and parasitics of build F's partition sign-off and trial
build E's top release run. ``make check-flat-timing-eco`` did the same on
the changed levels with the updated kit. ``make check-level-report`` read
the final and floorplan databases.

.. list-table:: Flat timing across both levels
   :header-rows: 1

   * - Figure
     - Original kit
     - Updated kit
   * - Setup WNS at SS / FF (ps)
     - +31.2 / +202.5
     - +22.9 / +192.8
   * - Hold WNS at SS / FF (ps)
     - +22.6 / +7.4
     - +22.9 / +8.6
   * - Insertion delay at SS (ps), limit 595
     - 400.7
     - 412.8
   * - Clock skew at SS (ps), limit 100
     - 83.4
     - 84.7
   * - Verdict
     - FLAT TIMING PASS at both corners
     - FLAT TIMING PASS at both corners

.. list-table:: Level report, original kit
   :header-rows: 1

   * - Level
     - Cells
     - SLVT share
     - Start of placement
     - After routing
   * - ``hsw_partition``
     - 26,833
     - 0.1%, no SLVT sequential cell
     - 54.0%
     - 56.3% of free core
   * - ``hsw_top``
     - 29,236
     - 8.4%, no SLVT sequential cell
     - 38.1%
     - 43.0% of free core

The top's fullest region is the centre, with 66.9% of its rows holding
cells other than fill, then the south arm (58.8%), the north arm (56.4%)
and the west arm (51.7%). The plain channels are 11.976 um wide against
12 um. LEVEL REPORT PASS.

Sign-off's own lines
--------------------

::

   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults    (--release, trial build E)
   pass drop/VDD: 1.8891 % (at most 2), 13.2 mV at memory_clock_buffer15 (127.386, 146.61)
   pass drop/VSS: 1.8123 % (at most 2), 12.7 mV at u_partition_sw (44.586, 43.223)
   SIGNOFF PASS hsw_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (build F)
   SIGNOFF PASS hsw_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults    (build F)
   SIGNOFF PASS hsw_top_eco: 31 passed; not applicable: antenna, rebuilt, faults    (--release, build F)
   pass drop/VDD: 1.9016 % (at most 2), 13.3 mV at memory_clock_buffer15 (127.386, 146.61)
   SIGNOFF PASS hsw_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release, build F)
   SIGNOFF PASS hsw_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release, build F)
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults    (build F, make signoff)
   SIGNOFF PASS hsw_top_eco: 31 passed; not applicable: antenna, rebuilt, faults    (build F, make signoff)
   signoff: wall time 19201 s
   signoff: every level and check of both closures passed    (build F, make signoff)
   PASS  frozen       8 of 8 items passed, 42 s    (hsw_partition_eco --only frozen, placement kept, build F)
   PASS  frozen       7 of 7 items passed, 54 s    (hsw_top_eco --only frozen, placement kept, build F)
   SIGNOFF PASS hsw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record    (--record, build F)
   SIGNOFF PASS hsw_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record    (--record, build F)

.. image:: release_top_cells.png
   :width: 600

The signed-off top, placed cells coloured by unit, with the partitions,
macros and blockages outlined. ``release_top_upper.png`` shows the same top
on M6 to M9 alone.

Hand-off
--------

``make handoff`` in build F wrote all four folders: ``frozen/hsw_partition``
(12 files, 259.8 MB), ``frozen/hsw_top`` (12 files, 390.7 MB),
``eco/hsw_partition`` and ``eco/hsw_top`` (14 files each, with the updated
kit's banned list and file list, 260.9 MB and 391.1 MB). Each manifest
gives a sign-off verdict of PASS.

Sign-off rows renewed on build F
--------------------------------

The top's rows in ``runs/signoff.csv`` were still trial build D's, whose
register-file clock buffers were ``BUFx12f``, and the top change's rows
were trial build D's as well. After the release both were written again
from build F's databases, one run after the other:

.. code-block:: sh

   signoff run signoff/hsw_top.toml --record -j 8
   signoff run signoff/hsw_top_eco.toml --record -j 8

Before them, the change's sign-off configurations of both levels were
given ``placement`` in the frozen check's keep list. The change on the
updated kit moved and removed no cell at either level, so the check now
holds every cell of the frozen database in its place, and with them the
macros. The frozen check alone passed on both levels of build F:

.. code-block:: sh

   signoff run signoff/hsw_partition_eco.toml --only frozen -j 4 --out OUT
   signoff run signoff/hsw_top_eco.toml --only frozen -j 4 --out OUT

Both reported 0 changes for ``placement`` and the figures of the change
(partition 37 cells added, 10 resized, 0 moved, 0 removed, 94 nets routed
again, top 9, 1, 0, 0 and 18,741). The frozen check's figures are not
among the recorded ones, so the partition change's rows stay as they were
and its full sign-off was not run again.

Both record runs gave SIGNOFF PASS. A run with ``--record`` writes the
rows in place of comparing them, so it counts one check fewer (29 and 30
passed, with ``record`` not applicable). The other levels' rows did not
change.

.. list-table:: The tops' rows in ``runs/signoff.csv``
   :header-rows: 1

   * - Row
     - Top, trial build D
     - Top, build F
     - Change, trial build D
     - Change, build F
   * - ``setup_slack_ns``
     - 0.031378
     - 0.035287
     - 0.018897
     - 0.028972
   * - ``hold_slack_ns``
     - 0.006133
     - 0.010544
     - 0.0086
     - 0.008584
   * - ``power_mw``
     - 245.844
     - 245.806
     - 246.477
     - 246.441
   * - ``cell_area_um2``
     - 4228.2
     - 4229.67
     - 4228.2
     - 4230.37
   * - ``wire_length_um``
     - 333328
     - 333432
     - 333328
     - 333460

The renewed runs give this record's figures. The top's setup is +35.3 ps
at SS and +210.8 ps at FF in the functional mode, and its hold +27.6 ps
and +10.5 ps, with 1.89% on VDD. The change's setup is +29.0 ps and
+203.0 ps, and its hold +27.6 ps and +8.6 ps, with 1.90% on VDD and
1.82% on VSS.

The runs wrote build F's sign-off folders of both tops again. Their
netlists are the same bytes as before, and their parasitics differ from
the hand-off's copies in the date line of the SPEF header alone.

What failed or was not checked
------------------------------

* Trial build E's first sign-off of its top read a partition GDS that no
  partition run had judged (the same layout, written again with another
  date), so its ``levels`` check failed and its power and IR drop left the
  partitions out. It was run again on build F's partition and is not used.
* Trial build E's change on the updated kit was stopped by the kernel for
  lack of memory, as above. Two top routes and three sign-off runs at once
  need more than the machine's 47 GB.
* The top's rows in ``runs/signoff.csv`` stayed trial build D's through
  the release runs, on which the record check passed. They were renewed
  from build F afterwards.
* The cause of the one-cell orientation flip between builds A and B was not
  found.
* The bytes in which the top's final database of the clean run outside
  the project differs from build F's were not located, since that file was
  not at hand. Its DEF digest equals build F's, and the final stage repeats
  build F's file from build F's input at another path.
* Release runs of the partitions judged build F, of the frozen top trial
  build E, and of the changed top build F. Trial build E's frozen top and
  build F's are equal byte for byte, and build F's own sign-off of its
  frozen top passed as well.

