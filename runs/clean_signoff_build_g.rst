=========================================================
Build G: make signoff of both closures and of release 1.1
=========================================================

Build G is ``make signoff`` from a clean clone of commit ``877710d``, in an
empty build folder, at eight threads (``make signoff THREADS=8``). Its design,
flow and sign-off configurations are those of release 1.1 (commit
``cefb8a9``). Commit ``877710d`` adds the four-state simulations of both
releases as the first step of ``make signoff``. The machine had 15 cores and
48 GiB and ran nothing else of size, except as noted under *Wall time*.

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
step, and failed::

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
F's DEF digests at every stage and build F's final database.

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

The partition had its views after 3,505 s and its change on the updated
kit its timing after 4,889 s. The frozen top had its GDS after 12,860 s
(3 h 34 min), against 3 h 53 min in build F.

Sign-off's own lines
--------------------

::

   SCAN PASS: 4 chains, 3763 flops, each pattern out after exactly its chain's length    (hsw_partition)
   SIGNOFF PASS hsw_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 4 chains, 3763 flops, each pattern out after exactly its chain's length    (hsw_partition_eco)
   SIGNOFF PASS hsw_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN PASS: 21 chains, 20284 flops, each pattern out after exactly its chain's length    (hsw_top)
   SIGNOFF PASS hsw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

State at the time of this record
--------------------------------

The top's change on the updated kit had ended with build F's final
database, DEF digest ``3b947e429622ff90``, and release 1.1's change of the
top was in its first change round, 17,100 s after the start. Its sign-off,
the updated kit's sign-off of the top, the flat timing checks, the level
reports and the abstract check had not run, and neither had the wall time
of the whole run been printed.
