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

The change routed again to no violations. The final database, timed on
extracted parasitics at both corners, had setup +22.0 ps at SS and hold
+0.2 ps at FF, 29,035 cells, SLVT 10.7%, and register clock arrival from
68.8 to 407.1 ps at SS, ``reg_clk``'s registers included.

.. image:: full_pass_top.png
   :width: 480

The picture shows the routed top on M2 and M3 alone, below its power mesh:
the partitions in the quadrants and the register files (white) in the
vertical arm.

The top's sign-off run (``signoff run signoff/hsw_top.toml -j 8 --record``)
failed three checks:

.. code-block:: text

   fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[16], reg_wdata[17], reg_wdata[18] and 13 more
   fail slew/func/TT: 124.86 ps (at most 60), u_intake_fifo.row_data[342]$_DFFE_PP_/CLK; 30 of 5246 pins over
   fail synth/test=workload: fails from seed1, seed2, seed3: %Error: hsw_read_scheduler.sv:205: Assertion failed in hsw_top_tb.dut.u_u_partition_sw.u_read_scheduler1: read granted with nothing pending

Every other check passed: lock, placement, size, grid, design,
parasitics, electrical, slack (42 items, setup +22.1 ps and hold +0.2 ps),
equiv, corners, crossings, bench, macros, exceptions, constrained, sdc,
coverage, routing, power (246.1 mW with the four partitions), rtl, lvs,
ir, drc, mutants (28 of 30 and 17 of 20), levels and goals. The tool's own
last line:

.. code-block:: text

   SIGNOFF FAIL hsw_top (not signed off): 26 passed; failed: gatesim, structure, clocks; not applicable: frozen, antenna, rebuilt, faults, record
 Static drop was 1.40%
on VDD and 1.73% on VSS (limit 2%), fed at the 80 and 72 points of
``power.sources``.

The unread inputs are the register port's ignored address and write-data
bits, and are now listed under ``[[allow]]`` with that reason. The clock
slew comes from one leaf, ``clkbuf_leaf_290``, that carries 111.5 fF with
two register files' clock pins hung on it, and the change stage's larger
drive did not bring it under the limit. The gate-level miss is in the
bench's view of the RTL: from a random start, a partition's reset register
in the top can read low for one cycle, which arms the partition's
assertions while the top's grant registers still hold random values. The
final netlist passed all ten runs. Arming after eight cycles of reset made
all twenty runs pass, but it also moved the synthesized top from 24,807 to
25,086 cells, so it was taken back and waits for the next rebuild of both
levels. The three misses are pending rows.

The level report (``make check-level-report``) on both final databases
printed ``LEVEL REPORT PASS``: SLVT 0.1% in the partition and 10.7% at the
top (limit 32%), utilization 59.0% and 44.1% as it counts them, and plain
channels of 11.976 um between the partitions (limit 12 um).

What was not checked
--------------------

The flat timing check across both levels read
both netlists and parasitics but stopped, as it must, because 396 driven
nets had no parasitics and 1,927 only part of them, most of them on the
partitions' boundary, where the top's SPEF and the partition's meet; its
figures are therefore not given. The partition's layout was not checked
against its abstract at the top.

The top's placement did not repeat. Synthesis, floorplan and placement
were run again from the same inputs on eight threads after the routed
top was finished, and placement gave 26,632 cells, 9.1% SLVT and +88.0 ps
at SS, where the run recorded here gave 26,413 cells, 11.7% and +104.4 ps.
The routed top comes from the first placement. Why the placer differs
between runs of the same inputs was not found.
