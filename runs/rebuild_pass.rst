Rebuild after the freeze
========================

This record covers the second pass of both levels from the RTL to sign-off,
after the one RTL change that followed the freeze (assertions armed after
eight cycles of reset). Every stage ran on eight threads, the detailed
router at the same count.

What was run
------------

.. code-block:: sh

   make gds-hsw_partition views-hsw_partition
   make check-floorplan-hsw_partition
   make check-scan-partition SCAN_PARTITION_NETLIST=build/hsw_partition/6_final.v
   signoff run signoff/hsw_partition.toml -j 6 --record
   make gds-hsw_top
   make check-floorplan-top check-scan-top
   signoff run signoff/hsw_top.toml -j 8 --record
   make check-flat-timing check-level-report

The partition was signed off twice with the same figures, the second time
after the change stage's script had changed in a way that leaves the
partition's change as it was. ``.ci/run`` then passed on a clean clone
with an empty home folder in 8 min 27 s.

Partition
---------

.. image:: rebuild_partition.png
   :width: 480

The picture shows the routed partition, M2 to M7, with the record macros on
the west and south edges.

.. list-table:: Partition by stage (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold FF (ps)
     - Cells
   * - ``3_place``
     - +87.6
     - +0.3
     - 25,557
   * - ``4_cts``
     - +64.9
     - +7.2
     - 26,805
   * - ``5_1_global_route``
     - +21.2
     - +10.0
     - 26,891
   * - ``5_2_route``
     - +64.4
     - +7.8
     - 26,891
   * - ``5_3_eco_plan`` (extracted)
     - +16.8
     - +3.2
     - 26,891
   * - ``6_final`` (extracted)
     - +32.7
     - +8.3
     - 26,902

The first change stage of this pass put each slew buffer among its loads,
where the weak hold cell still drove the wire, and the worst setup slack
fell to -45.8 ps:

.. code-block:: text

   hold3220/Y (HB4xp67)   199.8 ps slew  208.2 ps delay
   eco_buffer3/Y (BUFx4)                  92.7 ps delay
   u_bank1.g_macro[1].u_macro/wd_in[19]   slack -45.8 ps

The buffer now stands beside the driver, and the plan also mends hold
endpoints within 8 ps of failing. The change then added five buffers, one
larger leaf buffer and six delay cells, and routed 24 nets again to no
violations.

.. code-block:: text

   SIGNOFF PASS hsw_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

.. image:: rebuild_top.png
   :width: 480

The picture shows the routed top, M4 to M7, with the four partitions'
layouts in place.

The top's clock stage now gives each register file clock pin a buffer of
its own. At ``4_cts`` the top's registers and register files were clocked
325 to 390 ps at SS (estimated, clock gates aside), where the previous pass had a tail to 407 ps and a register
file pin at 265 ps.

The change stage planned eleven slew buffers, two resized drivers and 15
delay cells. Routed alone, the changed nets first stopped on a pin without
an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin read_grant\[7\]$_SDFF_PN0_/SE does not have access point

Routed again with that net's wires destroyed too, they kept 232 violations
through 64 passes, most of them shorts of the new buffers' long wires in
the channels between the partitions. The stage now routes every signal net
of a level with partitions again on its guides: 31,185 nets, no
violations. Setup was +47.9 ps before the change and +44.3 ps after it at
SS, and hold at FF went from +4.6 ps to -1.6 ps in the flow's own report,
on a scan enable path that sign-off does not time in the functional mode.
Sign-off timed hold at +7.7 ps in both modes.

.. code-block:: text

   SIGNOFF PASS hsw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off figures
----------------

.. list-table:: Both levels, from the sign-off runs of this pass
   :header-rows: 1

   * - Figure
     - ``hsw_partition``
     - ``hsw_top``
   * - Setup WNS, func, SS / TT / FF (ps)
     - +32.7 / +167.9 / +215.8
     - +43.5 / +171.1 / +221.5
   * - Setup WNS, shift, SS / FF (ps)
     - +3,672.7 / +3,815.8
     - +421.2 / +708.7
   * - Hold WNS, both modes, SS / TT / FF (ps)
     - +24.1 / +16.0 / +8.3
     - +22.4 / +16.1 / +7.7
   * - TNS, setup and hold
     - 0
     - 0
   * - Overflow, routing violations, DRC markers judged
     - 0, 0, 0
     - 0, 0, 0
   * - Antenna
     - not applicable (no rules in the kit)
     - not applicable
   * - Clock latency at SS (mean) and skew
     - 173.5 ps, 62.8 ps
     - 334.8 ps, 66.4 ps
   * - Clock pin slew at TT
     - 50.7 ps
     - 53.5 ps
   * - Static IR drop
     - 0.53% VDD, 0.50% VSS
     - 1.40% VDD, 1.73% VSS
   * - Power (workload, TT)
     - 31.3 mW
     - 245.5 mW
   * - SLVT share (level report)
     - 0.0%
     - 8.5%
   * - Die
     - 84.888 x 84.780 um
     - 230.256 x 181.710 um
   * - Utilization (level report, sign-off)
     - 58.9%, 61.3%
     - 43.9%, 86.9%
   * - Cells at synthesis
     - 26,067
     - 25,086
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20

The level report counts utilization over the whole core, and sign-off over
the rows outside the macros, hence the two figures.

The worst paths at sign-off:

* Partition setup, SS: ``u_refill_queue.read_pointer[1]$_SDFFE_PN0P_/QN``
  to ``u_bank0.g_macro[1].u_macro/wd_in[25]``, +32.7 ps.
* Partition hold, FF: ``u_refill_queue.entry_record[172]$_DFF_P_/QN`` to
  ``u_refill_queue.entry_record[44]$_DFF_P_/SI``, +8.3 ps.
* Top setup, SS: ``warp_out_ready`` to
  ``u_warp_output.u_header_gate.u_cell/ENA``, +43.5 ps.
* Top hold, FF: ``u_gather.read_record_q[985]$_DFF_P_/QN`` to
  ``u_warp_buffer.g_lane[3].u_ram.g_macro[1].u_macro/wdata_in[25]``, +7.7 ps.

Across the hierarchy
--------------------

The flat timing check read both levels' final netlists and their joined
parasitics (1,929 partition pins joined into 1,927 nets, 394 drivers
without parasitics, all without loads):

.. list-table:: Flat timing, functional mode
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Setup WNS, TNS
     - +35.4 ps, 0
     - +221.0 ps, 0
     - 0
   * - Hold WNS, TNS
     - +16.9 ps, 0
     - +7.7 ps, 0
     - 0
   * - Insertion delay
     - 390.5 ps
     - 245.5 ps
     - 595 ps
   * - Skew
     - 77.9 ps
     - 53.5 ps
     - 100 ps

At both corners the earliest registers are the partitions' refill queue
entries and the latest the record macros' clock pins. On the previous pass's
layouts the same check read 114.0 ps of skew at SS, from a register file
pin on a clock gate's leaf (265 ps) to registers behind a leaf that carried
register files (407 ps).

What was not checked
--------------------

The partition's layout was not checked against its abstract at the top.
Whether the top's placement repeats from the same inputs was not tried
again in this pass.
