First full pass
===============

This record covers the first pass of both levels past routing: the
partition from the RTL to sign-off, and the top on the partition's routed
views through its clock trees, global routing and detailed routing. Every
stage ran on eight threads, with the detailed router at the same count, so
each stage repeats exactly from the same inputs.

What was run
------------

The partition was built and signed off with:

.. code-block:: sh

   make gds-hsw_partition views-hsw_partition
   make check-floorplan-hsw_partition
   make check-scan-partition SCAN_PARTITION_NETLIST=build/hsw_partition/6_final.v
   signoff run signoff/hsw_partition.toml -j 4 --record

The top was then built on the partition's views with ``make gds-hsw_top``.
Its state at the end of this pass is given under *Top* below.

Partition
---------

.. image:: full_pass_partition.png
   :width: 480

The picture shows the routed partition, metal only (M2 blue, M3 red, M4
green, M5 orange). The record macros stand on the west edge at the top and
on the south edge at the right, and the signal pins lie along the west and
south edges within 32 um of the south-west corner.

.. list-table:: Partition by stage (setup at SS, hold at SS and FF)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Other
   * - ``3_place`` (ideal clocks)
     - +87.6 / 0
     - +12.6 / +0.7
     - 25,507
     - 56.5% of the rows at the floorplan
   * - ``4_cts``
     - +68.6 / 0
     - +16.0 / +4.6
     - 26,785
     - register clock arrival 169.8 to 250.8 ps at SS
   * - ``5_1_global_route``
     - +37.4 / 0
     - +19.0 / +10.0
     - 26,847
     - overflow 0
   * - ``5_2_route``
     - +64.3 / 0
     - +20.2 / +9.0
     - 26,847
     - 0 violations, 896 s
   * - ``5_3_eco_plan`` (extracted)
     - +19.7 / 0
     - +17.7 / +6.8
     - 26,847
     - 1 slew violation at SS, 11 clock pins over 57 ps at TT
   * - ``5_3_eco``
     - not timed
     - not timed
     - 26,852
     - 2 clock drivers resized, 5 buffers added, 16 nets routed again
       to 0 violations in 424 s
   * - ``6_final`` (extracted)
     - +33.7 / 0
     - +17.8 / +6.8
     - 26,852
     - register clock arrival 149.3 to 217.3 ps at SS

.. list-table:: Partition sign-off figures
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS / TT / FF
     - +32.9 / +145.8 / +208.0 ps
     - 0
   * - Hold slack, func, SS / TT / FF
     - +17.8 / +14.0 / +6.8 ps
     - 0
   * - Setup and hold slack, shift, SS and FF
     - +3,632.9 ps and +6.8 ps
     - 0
   * - Clock latency (mean at SS) and skew
     - 172.2 ps, 55.5 ps
     - the top's tree allows for the latency
   * - Port register skew, SS
     - 16.7 ps
     - 50 ps
   * - Clock pin slew, TT
     - 54.4 ps
     - 60 ps
   * - Static drop, VDD
     - 0.53% (3.74 mV)
     - 1%
   * - Routing violations, DRC markers judged
     - 0, 0
     - 0
   * - Antenna
     - not applicable (the kit has no antenna rules)
     -
   * - Die, core
     - 84.888 x 84.780 um, 83.808 x 83.700 um
     -
   * - Utilization
     - 61.4%
     - planned 54% at the floorplan
   * - Cell area, SLVT share
     - 3,863.3 um2, 0.1%
     - SLVT at most 25%
   * - Power (workload)
     - 31.4 mW, of which 26.0 mW in the record macros
     -
   * - Coverage of lines and branches (partition)
     - 100%, 100%
     - 90%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20

The tool's own last line:

.. code-block:: text

   SIGNOFF PASS hsw_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path at SS runs from ``read1_record[77]$_DFF_P_`` to the
output port ``read1_record[77]``, whose budget leaves 0.4 ns inside the
partition: arrival 523.1 ps against 556.0 ps required, slack +32.9 ps. The
worst hold path at FF runs from ``fill_key_pin[6]$_DFF_P_`` to
``u_refill_queue.entry_key[6]$_DFF_P_``, slack +6.8 ps.

Reports that called for changes
-------------------------------

The first sign-off run of the routed partition failed four checks. Each
line below is the tool's own, and each led to a change.

.. code-block:: text

   fail slew/func/TT: 60.783 ps (at most 60), read1_record[96]$_DFF_P_/CLK; 9 of 3763 pins over
   fail slew/func/SS: 1 pins over; worst hold3148/Y 0.3246 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row hsw_partition:gatesim: remove the row
   fail setup_slack_ns: 0.019389, recorded as 0.04906 (within 0.02)

The two slews led to the engineering change stage (``5_3_eco_plan`` and
``5_3_eco``), which resized the clock gate copy behind the nine pins and one
leaf buffer, and gave five hold-cell nets into the record macros a buffer
beside the macro. The gate-level runs passed because of the one RTL change
of this pass, which the previous gate-level runs had called for:

.. code-block:: text

   [1000] %Error: hsw_dispatch.sv:242: Assertion failed in hsw_top_tb.dut.u_dispatch.g_compare_row[0].g_compare_column[1].same_mismatch: 'assert' failed.

Every module with assertions now arms them once it has seen its reset
asserted, so the pending row was removed. The record figures were written
again with ``--record`` once the change had moved the setup slack.

Runs that decided the flow
--------------------------

- A first engineering change planned and edited in one session. Extraction
  rewrites the wires it measures, and the detailed router then reported
  more than 800,000 violations in its first pass. It was stopped, and the
  plan now has a session of its own.
- On views of the placed partition, one buffer for all four partition clock
  pins left 150 ps of slew at them. Each pin now has a buffer of its own.
- The tree builder clocked the top's clock gates 135 ps ahead of the
  registers, and the gated registers about 50 ps ahead of the rest. Building
  the tree without the builder's insertion delay made them late instead,
  with a tail to 460 ps. The top's clock stage now puts delay buffers ahead
  of the early gates, 48 of them, which brings the gated registers within
  12 ps of the rest.
- The first routed top was stopped after 20 passes, with the router unable
  to mend faults at each partition's pin corner (the obstruction strip of
  one pin edge covered the pins of the other), top M5 wires ending within
  spacing of the partitions' strap ends, and ``scan_in[1]`` on an M6 strap.
  The second was stopped after ten passes with ``scan_in[1]`` still within
  the wide-metal spacing of a strap, and about 20 shorts on M1 and M2 in the
  west arm's last 15 um before the junction. The floorplan changes for both
  are described in the flow guide.

Top
---

The top was built a third time with those changes. Up to global routing:

.. list-table:: Top by stage (setup at SS, hold at SS and FF)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Other
   * - ``3_place`` (ideal clocks)
     - +104.4 / 0
     - +8.2 / -6.7
     - 26,413
     - SLVT 11.7%, hold repaired at the clock tree
   * - ``4_cts``
     - +22.2 / 0
     - +25.1 / +5.0
     - 28,579
     - top registers at 348.6 ps, partition registers at 356.8 ps (mean at
       SS, the partition's part from its views)
   * - ``5_1_global_route``
     - +32.1 / 0
     - +23.3 / -0.4
     - 29,030
     - overflow 0, usage 22.0%, SLVT 10.7%

The detailed router took 3,178 s on eight threads and ended with no
violation after 16 passes. Timed on the router's wires with estimated
parasitics, setup was +45.1 ps at SS and hold +4.3 ps at FF.

.. list-table:: Top after detailed routing
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Other
   * - ``5_2_route``
     - +45.1 / 0
     - +24.9 / +4.3
     - 29,030
     - 0 violations after 16 passes, 3,178 s
   * - ``5_3_eco_plan`` (extracted)
     - +35.5 / 0
     - +17.9 / -0.0
     - 29,030
     - 6 slew violations at SS, 132 clock pins over 57 ps at TT

The change plan resized eleven clock leaf buffers and two input buffers,
put buffers on four nets whose drivers have no larger drive (outputs of the
partitions among them), and a delay cell ahead of one register-file address
pin at 0.0 ps of hold. A first version of the plan buffered every output
net of a partition that drove one slow net, 309 nets, and stopped on an
output net with no instance loads. It now buffers the slow nets alone,
and counts output ports among a net's loads.

What was not checked
--------------------

The top's final database, GDS and sign-off run, and therefore its
extracted timing, static IR drop, DRC and LVS, were not reached in this
record. Nor were the flat timing of both levels and the level report, which
read the top's final netlist and parasitics.
