Partition back end, first pass
==============================

.. image:: partition_first_pass.png
   :width: 500

The picture shows the routed partition, metal only: M2 in blue, M3 in red,
M4 in green and M5 in orange. Bank 0 of the record macros stands on the
west edge at the top, bank 1 on the south edge at the right, and every
signal pin lies within 32 um of the south-west corner.

This record covers the first runs of ``hsw_partition`` past global
placement: clock tree, global and detailed routing, the final database, its
GDS and views, and sign-off. The first complete pass failed sign-off on four
checks that the flow could mend. The second, which this record ends with,
fails on one item of the top's RTL alone.

What was run
------------

The second pass is one command on a build folder whose stamps were all out
of date, so every stage ran:

.. code-block:: sh

   make signoff THREADS=4

It took 47 minutes 42 seconds on the shared machine.

.. list-table:: Stage run times of the second pass
   :header-rows: 1

   * - Stage
     - Time
   * - ``1_synth``
     - 75 s
   * - ``2_floorplan``
     - 26 s
   * - ``3_place``
     - 186 s
   * - ``4_cts``
     - 71 s
   * - ``5_1_global_route``
     - 300 s
   * - ``5_2_route`` (four threads)
     - 1,738 s
   * - ``6_final``
     - 68 s
   * - ``6_gds``
     - 3 s
   * - ``6_views_slow``, ``_typical``, ``_fast``
     - 26, 29 and 25 s
   * - floorplan check and scan shift check
     - about 1 minute
   * - ``signoff run signoff/hsw_partition.toml``
     - about 5 minutes

Results
-------

Setup is at SS and hold at FF unless named otherwise. Up to the detailed
route the figures rest on estimated parasitics, at the final stage on the
extracted ones. The record macros have a typical view alone, derated by
10%, so every path through them is an estimate.

.. list-table:: Second pass by stage
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Other
   * - ``3_place`` (ideal clocks)
     - +56.0 / 0
     - +11.9 / +0.3
     - 25,610
     - SLVT 0%
   * - ``4_cts``
     - +44.3 / 0
     - +13.3 / +8.1
     - 26,672
     - 838 hold cells, arrival 186.5 to 250.9 ps late at SS
   * - ``5_1_global_route``
     - +23.5 / 0
     - +25.0 / +10.0
     - 26,715
     - overflow 0, usage 33.1%, 28 more hold cells
   * - ``5_2_route``
     - +41.4 / 0
     - +16.1 / +9.9
     - 26,715
     - 0 violations after 7 passes
   * - ``6_final`` (extracted)
     - +49.1 / 0
     - +23.1 / +8.2
     - 26,715
     - 0 slew and 0 capacitance violations, SLVT 10 cells (0.04%)

No path ends below the setup reserve of 20 ps at SS. The detailed router
went from 9,914 violations after its first pass to 1,623, 1,472, 39, 5, 5
and 0.

.. list-table:: Sign-off figures of the second pass
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS
     - +49.1 ps
     - 0
   * - Hold slack, func and shift, FF
     - +8.2 ps
     - 0
   * - Clock latency (mean at SS)
     - 170.6 ps
     - about 250 ps inside the partition
   * - Clock skew
     - 52.9 ps
     - 100 ps across the hierarchy
   * - Port register skew, SS
     - 25.8 ps
     - 50 ps
   * - Clock pin slew, TT
     - 50.0 ps
     - 60 ps
   * - Static drop, VDD
     - 0.53% (3.73 mV)
     - 1%
   * - Utilization
     - 60.9%
     - planned 54% at the floorplan
   * - Cell area
     - 3,832.8 um2
     -
   * - Wire length
     - 156,254 um
     -
   * - DRC, routing violations
     - 0, 0
     - 0
   * - Power (workload)
     - 31.2 mW, of which 26 mW in the macros
     -

The tool's own last line:

.. code-block:: text

   SIGNOFF FAIL hsw_partition (not signed off): 26 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

What failed and why
-------------------

**gatesim.** All 20 runs, on the synthesized and on the final netlist,
stop at the first clock edge:

.. code-block:: text

   [1000] %Error: hsw_dispatch.sv:242: Assertion failed in hsw_top_tb.dut.u_dispatch.g_compare_row[0].g_compare_column[1].same_mismatch: 'assert' failed.

The assertion is in the top's dispatch unit, which the partition's bench
simulates as RTL. It checks registers that the random start state fills,
in a cycle in which the top's reset synchronizer, whose last two stages have
no reset of their own, can still show reset released. The partition's
netlists are never reached. The row ``hsw_partition:gatesim`` in
``signoff/pending`` holds it until the top's RTL guards the assertion.

**record.** ``runs/signoff.csv`` had no row for the partition. Sign-off was
run once more with ``--record`` to write it.

The first complete pass had failed on four more checks, each mended in the
flow before the second:

.. list-table:: First pass against second pass
   :header-rows: 1

   * - Check
     - First pass
     - Cause
     - Fix
     - Second pass
   * - ir
     - 1.049% (7.34 mV) at ``u_bank1.g_macro[1]``
     - one M5 strap pair, 4.9 um from the far side, crossed that macro
     - strap pitch 4.32 um, offset 0.72 um
     - 0.53%
   * - clocks (slew)
     - 63.6 ps at TT on 3 pins
     - a leaf of 20 registers over 21 um, with a macro hung on it
     - leaf clusters of 16 within 12 um
     - 50.0 ps
   * - electrical (slew)
     - 5 pins over 320 ps at SS
     - scan enable buffers and weak hold cells, repaired on estimates only
     - slew repair with a 10% margin at global route, again after hold repair
     - 0 pins
   * - setup, SS
     - +56.7 ps
     -
     -
     - +49.1 ps

Runs that decided the flow
--------------------------

Several earlier runs stopped short of the final database. Each changed the
flow:

- With case analysis on ``scan_en`` in the flow, neither ``buffer_ports``
  nor ``repair_design`` buffered it, and freeing it for hold repair left one
  net of 3,854 loads and 8.8 ns of delay. The flow now reads the SDC with
  the enable free from placement on, times it at the shift clock (a
  multicycle of ten), and limits fanout to 24.
- The stock tree gave every gated net a tree two levels deep and balanced
  the free registers to the deepest one with five delay buffers: 240 to
  313 ps of late arrival at SS. Splitting the clock gates to at most 24
  registers and building the tree on the root net alone gave 185 to 245 ps.
- Hold repair with a 15 ps margin and buffers only inserted 3,149 cells.
  Their legalization raised the wire length by 22% and took setup from no
  violation to -40.7 ps. A 10 ps margin, the delay cells ``HB1xp67`` to
  ``HB4xp67`` and a second setup repair after legalization left 965 hold
  cells and +43.6 ps.
- The hold cells of the input ports then crowded the corner inside the
  pins to 90% to 100% of its area, and global routing overflowed there
  (1,400, then 42 with the delay cells). Taking less capacity off M4 and
  M5 cleared the overflow, but the detailed router still had 446
  violations after 25 passes, all within 12 um of the corner and along the
  strap column at x = 7 um. That run was stopped. A soft blockage of 10 um
  square at the corner during global placement left the corner at 1% to
  62% of cells, routed clean in 13 passes, and gained 36 ps of setup at
  global route.

What was not checked
--------------------

Flat timing across the hierarchy, and the partition's views against its
own layout, wait for the routed top. The scan shift check ran on the final
netlist and passed on all four chains.
