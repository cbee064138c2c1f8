Partition change on the updated kit, first trial
================================================

This record covers the first run of the partition's change on the updated
kit. It ran in a scratch build folder on a copy of the frozen partition of
the outline pass (build A, commit 0d01a1e), with four threads for every
OpenROAD session, the detailed router included. The frozen stages run on
eight, so this is a trial of the stages and not the change that
``make signoff`` will build.

What was run
------------

.. code-block:: sh

   make partition-eco BUILD=SCRATCH THREADS=4 ROUTE_THREADS=4
   signoff run signoff/hsw_partition_eco.toml -j 4 -D build=SCRATCH --out SCRATCH/signoff

The kit update wrote 69 banned cells (17 SLVT flops, 6 SLVT latches, 10
SLVT clock gates and 12 xp33 cells in each of the three flavours) and
raised the capacitance of M1 to M7 by 10% in the layer RC and in the
extraction rules.

Result
------

The frozen netlist holds no banned cell, so the swap changed nothing. At
the raised capacitance, three slew misses appeared and the worst clock pin
reached 60.2 ps at TT, against a limit of 60 ps. The first round resized 8
cells and added 2 buffers for slew, added 35 hold buffers, and gave one
clock gate the next larger drive. It routed 92 nets again with no
violation. The second round found nothing to mend.

.. list-table:: Partition on the updated kit, extracted with the updated rules
   :header-rows: 1

   * - Figure
     - Frozen database
     - After the change
   * - Setup WNS, SS, func and shift (ps)
     - +15.2 and +3,687.0
     - +17.5 and +3,685.7
   * - Setup WNS, FF, func (ps)
     - +197.1
     - +197.5
   * - Hold WNS, SS, both modes (ps)
     - +22.9
     - +22.9
   * - Hold WNS, FF, func and shift (ps)
     - +8.0 and +9.2
     - +10.0 and +10.0
   * - TNS, every check
     - 0
     - 0
   * - Slew violations
     - 3
     - 0
   * - Worst clock pin slew, TT (ps)
     - 60.2
     - 57.1

The same database on the installed kit had +34.0 ps of setup at SS and
+6.7 ps of hold at FF. The setup reserve of 20 ps at SS is not kept at the
raised capacitance (+17.5 ps).

Sign-off of the change passed 29 checks and failed ``record``, because the
record held no row for ``hsw_partition_eco``. It read setup +17.3 ps at
SS, hold +9.96 ps at FF, clock slew 57.1 ps, 37 cells added, 9 resized and
none moved, 92 nets routed again, no router violation, DRC clean and
0.60% IR drop. The frozen database's digests were the same after the
change and after its sign-off.

The swap itself was tried on the previous outline's partition with 20 SLVT
scan flops and 10 xp33 cells planted. Its first round swapped all 30, and
its netlist passed the banned-cell check. Its later rounds were not run.
