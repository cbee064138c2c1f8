=========================================================
Build G: make signoff of both closures and of release 1.1
=========================================================

Build G is ``make signoff`` from a clean clone of commit ``877710d``, in an
empty build folder, at eight threads (``make signoff THREADS=8``). Its design,
flow and sign-off configurations are those of release 1.1 (commit
``cefb8a9``). Commit ``877710d`` adds the four-state simulations of both
releases as the first step of ``make signoff``. The machine had 15 cores and
48 GiB. Beside build G ran, for about 30 minutes during the partition's
first stages, a scratch copy's ``make signoff`` at two threads (see below),
and for 11.5 minutes, at the lowest priority, a CI run.

Four-state simulation
---------------------

The first step ran both four-state simulations with the bench's clock gate
model, as it stood at ``877710d``::

   signoff: four-state simulation of both releases
   fourstate: 1687 core and 333 register cycles checked, 46 pairs in, 21 rows and 6 warps out
   FOURSTATE PASS
   fourstate: 1827 core and 361 register cycles checked, 48 pairs in, 22 rows and 7 warps out
   FOURSTATE PASS

In a scratch copy of ``877710d`` whose ``warp_out_valid`` reset to x
instead of 0, ``make signoff`` stopped at that step, before any layout
step, and failed. A first scratch copy held ``warp_out_valid`` at its
value in reset instead. It passed both simulations and ran on into the
layout until it was stopped. The flop was known from the first checked
cycle, most likely because an ``if`` on a reset that is still unknown
takes its ``else`` branch in simulation and loads a known 0. That was not
traced, and the mutant is listed as a survivor in *Sunlight-HSW
verification*. The copy that failed printed::

   fourstate: warp_out_valid           unknown in 129 cycles, from 6 ns to 966 ns
   FOURSTATE FAIL: 245 errors
   make[1]: *** [checks/checks.mk:11: check-fourstate] Error 1
   fourstate: warp_out_valid           unknown in 129 cycles, from 6 ns to 1076 ns
   FOURSTATE FAIL: 245 errors
   make[1]: *** [flow/eco/warp_stall.mk:33: check-fourstate-warp-stall] Error 1
   signoff: failed: check-fourstate-or-check-fourstate-warp-stall
   make: *** [Makefile:203: signoff] Error 1

The scratch copy was not kept. Since commit ``d2e6a43`` the check simulates
the clock gates with a model of its own (*Sunlight-HSW verification*,
section *Four-state simulation after reset*). Both releases pass it at that
commit, and it was not yet the model of build G.

Repeatability
-------------

Build G's partition has build F's final database, SHA-256
``396df0d170f207c2``, the fifth equal build. Build G's frozen top has build
F's DEF digests at every stage and build F's final database. The top's
change on the updated kit has build F's DEF digest ``3b947e429622ff90``.
Release 1.1's change has DEF digest ``acc94892c256054b`` and final
database SHA-256 ``14c1d5f9d248ff52``. Build F's were not recorded, but
every figure of its sign-off equals build F's.

.. list-table:: Frozen top, DEF digests of build F and build G
   :header-rows: 1

   * - Stage
     - DEF digest, both builds
   * - ``3_place``
     - ``3fa6a9166253b2b1``
   * - ``4_cts``
     - ``8e40fe02c09364e8``
   * - ``5_1_global_route``
     - ``e6056e7b99a1d6a6``
   * - ``5_2_route``
     - ``8a1ff05a2f963160``
   * - ``5_3_eco``
     - ``6d62f45b11c887eb``
   * - ``6_final``
     - ``295a45049ba3bf0c``, database SHA-256 ``6070b5ff90646276``

A DEF digest is the first 16 hex digits of the SHA-256 of the DEF that
OpenROAD's ``write_def`` writes from the stage's database.

Stage times
-----------

.. list-table:: Build G, stage times on eight threads
   :header-rows: 1

   * - Stage
     - Partition (s)
     - Top (s)
   * - Synthesis, floorplan, placement, clock tree
     - 95, 35, 296, 92
     - 51, 59, 204, 103
   * - Global route, detailed route
     - 233, 1,193
     - 395, 3,362
   * - Change plan and change stage
     - 90, 1,252
     - 99, 4,389
   * - Final stage, GDS
     - 89, 6
     - 124, 10
   * - Change on the updated kit, final stage, GDS, timing
     - 1,123, 87, 3, 188
     - 3,030, 132, 12, 259
   * - Release 1.1: synthesis, edit list, change stage
     -
     - 39, 19, 5,173
   * - Release 1.1: final stage, GDS, timing
     -
     - 138, 11, 271

Wall time
---------

``make signoff`` ended with ``signoff: every level and check of both
closures and of release 1.1 passed`` and ``signoff: wall time 23832 s``
(6 h 37 min), 1,368 s under the bound of 25,200 s on eight threads. Its
largest resident process took 17.9 GB.

.. list-table:: Build G, the run's path through time
   :header-rows: 1

   * - Point reached
     - Seconds from the start
   * - Partition views written
     - 3,505
   * - Partition's change on the updated kit timed
     - 4,889
   * - Frozen top's GDS written (3 h 34 min, 3 h 53 min in build F)
     - 12,860
   * - Top's change on the updated kit timed
     - 16,283
   * - Release 1.1's change stage ended
     - 21,216
   * - Release 1.1's change timed
     - 21,636
   * - Release 1.1's sign-off, flat timing and level report, and the
       remaining checks of both closures, ended
     - 23,832

The stages that bound the run follow one another on the top. They are its
detailed route (3,362 s), its change stage (4,389 s), its change on the
updated kit (3,030 s) and release 1.1's change stage (5,173 s). The last
took 5,173 s against 4,186 s in the run that signed off release 1.1, on
the same start database, with no other run of size beside it. Where the
987 s went was not read from the two logs. The last phase, release 1.1's
sign-off beside the checks that remain, took 2,196 s.

Sign-off's own lines
--------------------

::

   SCAN PASS: 4 chains, 3763 flops, each pattern out after exactly its chain's length    (hsw_partition)
   SIGNOFF PASS hsw_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 4 chains, 3763 flops, each pattern out after exactly its chain's length    (hsw_partition_eco)
   SIGNOFF PASS hsw_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN PASS: 21 chains, 20284 flops, each pattern out after exactly its chain's length    (hsw_top)
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   SCAN PASS: 21 chains, 20318 flops, each pattern out after exactly its chain's length    (hsw_top_warp_stall)
   check-scan-warp-stall-frozen-report: the start's chain report fails the changed netlist, as it must
   banned-cells: PASS, no banned cell    (hsw_top_warp_stall, 171479 kit cell instances)
   SIGNOFF PASS hsw_top_warp_stall: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS hsw_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: wall time 23832 s
   signoff: every level and check of both closures and of release 1.1 passed

.. list-table:: Build G, sign-off figures (equal to build F's)
   :header-rows: 1

   * - Level
     - Setup at SS, hold at FF (ps)
     - Static IR drop, VDD
     - Cells added, removed, resized, moved
   * - ``hsw_partition``
     - +33.9, +6.7
     - 0.60%
     -
   * - ``hsw_partition_eco``
     - +24.4, +9.9
     - 0.60%
     - 37, 0, 10, 0
   * - ``hsw_top``
     - +35.3, +10.5
     - 1.89%
     -
   * - ``hsw_top_eco``
     - +29.0, +8.6
     - 1.90%
     - 9, 0, 1, 0
   * - ``hsw_top_warp_stall``
     - +26.9, +11.8
     - 1.90%
     - 817, 501, 0, 0

Flat timing printed ``FLAT TIMING PASS`` at both corners for each
closure and for release 1.1, the level report ``LEVEL REPORT PASS`` three
times, and the abstract check ``ABSTRACT PASS``. Flat timing of release 1.1 gave setup +20.5 ps and hold +22.9 ps at SS,
insertion 418.0 ps and skew 86.6 ps, and of the updated kit's closure
setup +22.9 ps at SS, +192.8 ps at FF and hold +8.6 ps at FF, as in build
F. The layouts are those of build F, whose pictures are in
``release_pass.rst`` and ``warp_stall_change.rst``.
