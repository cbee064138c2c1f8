Change on the updated kit
=========================

After the first sign-off, the kit update bans the SLVT flops, latches and
clock gates and the xp33 drives that come stronger, and raises the wire
capacitance of M1 to M7 by 10%. Each level is then closed again by a change
on its frozen routed database. The outline, pins and macro placement stay
as they are, and the change's netlist holds no banned cell.

The frozen stages always read the installed kit, and the change never
writes their folder. The change stages read the updated copy that
``make kit-update`` writes into ``build/kit_update``, and write everything
into folders of their own, ``build/hsw_partition_eco`` and
``build/hsw_top_eco``. The top's change reads the partition's changed views
and layout through ``PARTITION_VIEWS`` and ``PARTITION_GDS``, which its own
stages set and no frozen stage of the top lists.

Running the change
------------------

You run the change from the repository's root. Each target builds the
frozen level first if it is missing:

.. code-block:: sh

   make signoff-eco-hsw_partition   # kit update, partition change, scan check, sign-off
   make signoff-eco-hsw_top         # top change on the partition's, scan check, sign-off
   make check-flat-timing-eco       # flat timing across both changed levels
   make check-level-report-eco      # Vt mix, utilization and channels

``make signoff`` runs these after the frozen closure, the partition's change
beside the frozen top's build and the top's change beside the frozen top's
sign-off. ``ECO_KIT`` names another updated kit, and ``ECO_FROZEN`` and
``ECO_FROZEN_TOP`` other frozen folders. ``THREADS`` and ``ROUTE_THREADS`` set the thread counts, as for the
frozen stages.

.. list-table:: Stages of the partition's change. The top's stages are
   ``top-eco-rounds``, ``top-eco-final``, ``top-eco-gds`` and
   ``top-eco-timing``, with the same scripts and outputs in
   ``build/hsw_top_eco/``.
   :header-rows: 1

   * - Target
     - Script
     - Output in ``build/hsw_partition_eco/``
   * - ``partition-eco-rounds``
     - ``flow/eco/level_eco_rounds.sh``, which runs ``eco_timing.tcl``
       and ``level_eco.tcl`` in turn
     - ``5_3_eco.odb``, and for each round ``eco_N_before.spef`` and
       ``eco_N.odb``
   * - ``partition-eco-final``
     - ``flow/common/final.tcl``
     - ``6_final.odb``, ``6_final.v``, ``6_final.def``, ``6_final.spef``
   * - ``partition-eco-gds``
     - ``flow/common/gds.py``
     - ``6_final.gds``
   * - ``partition-eco-views``
     - ``flow/common/views.tcl``, a session for each corner
     - ``views/hsw_partition.lef`` and the three Liberty views
   * - ``partition-eco-timing``
     - ``flow/eco/eco_timing.tcl``
     - ``reports/7_timing.figures.txt``, printed beside the frozen
       database's figures on the updated kit

The final stage, the GDS and the views are the flow's own scripts, run with
the updated kit as ``PLATFORM_DIR`` and the change's folder as
``BUILD_DIR``. Each change stage keeps a stamp like the frozen stages do. Its
key holds the kit update's script and stamp, whose second line is a digest
of every file that the update wrote, so a changed update runs the change
stages again and leaves the frozen ones alone. The frozen final database
is an input of the rounds, so a round that wrote it would leave no stamp.

The rounds
----------

The change starts from the frozen final database, the one that was signed
off and is handed over. Each round first times its database in a session
of its own: it extracts the wires with the updated rules and times the
flow's view (functional, with the scan enable free) and both modes of
sign-off at the slow and fast corners, and the clock pins' slew at the
typical corner. A round that finds no banned cell and no miss ends the
rounds. Otherwise the round's change session does the following:

#. It removes the fill and swaps every banned cell in place. An SLVT flop,
   latch or clock gate becomes the same cell in LVT, which has the same
   footprint. An xp33 drive becomes the weakest stronger drive of the same
   function and flavour, of the same width where one exists.
#. On the round's extracted parasitics, it repairs slew, capacitance and
   fanout, then setup with the flow's 20 ps reserve as margin, then hold,
   with the banned cells
   barred by name as well as by their ``dont_use`` mark. Pin swaps, clones
   and buffer removal are left out, because each rewires a cell that keeps
   its master.
#. It legalizes the new and resized cells with every other cell locked,
   routes the nets of those cells again and checks antennas. At the top, the
   first round routes every signal net again, as the flow's own change stage
   does there, because new buffers' wires in the 12 um channels between the
   partitions do not route clean alone. A later round at the top whose
   changed nets leave violations routes the whole level again once.

There are at most three rounds. Each round's timing also lists the
functional endpoints that end below the 20 ps setup reserve at the slow
corner, in ``reports/eco_N_before.below_reserve.txt``, with their count in
the round's figures. The reserve is kept where the repair can keep it, and
these lists name the paths where it could not. The final stage then fills the rows and
extracts the result with the updated rules.

Checks
------

``make check-eco-banned`` reads the banned list that the kit update wrote
and the change's netlist, lists every banned cell that it finds and fails on
any. ``make check-eco-banned-bad`` makes one scan flop of a copy of that
netlist SLVT and expects the check to fail on it.

The sign-off configurations ``signoff/hsw_partition_eco.toml`` and
``signoff/hsw_top_eco.toml`` include the same locked limits and the same
shared settings (``signoff/hsw_partition.common.toml`` and
``signoff/hsw_top.common.toml``) as the frozen levels'. Their corners read the
updated kit's Liberty and extraction rules, and their ``[frozen]`` tables
hold the ports, outline, pins and their order, the logic and the clock tree
to the frozen databases. Equivalence is proved against the frozen
synthesized netlists, since the change keeps the function. The top's
configuration takes the partition's LEF, GDS, Liberty and sign-off report
from the partition's change.

``make check-flat-timing-eco`` times both changed levels flat at the slow
and fast corners, on the parasitics that each level's sign-off extracted with
the updated rules and with the updated kit's Liberty.
