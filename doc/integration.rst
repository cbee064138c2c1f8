==============================
Sunlight-HSW integration notes
==============================

Sunlight-HSW is delivered as ``hsw_top``, a hardened block of
234.252 x 184.950 um (43,325 um2) that you place once in each ray-tracing
core. It holds four copies of the hardened partition ``hsw_partition``, each
86.886 x 86.400 um, and 13 register-file macros. Everything inside the
outline is placed and fixed by the block's own flow, so you place one block,
connect its three functional ports, its clocks, resets and test pins, and
land your supply grid on its M9 feed points. The ports and their transfer
rules are specified in the *Sunlight-HSW interface* document, and the
floorplan and clocking plan in the *Sunlight-HSW specification*.

These notes also cover what you need to reuse ``hsw_partition`` in another
top. Unless a figure names another source, it comes from the partition
built to its views on the 86.886 x 86.400 um outline, and from the top's
floorplan, placement and clock tree built on those views. The sign-off
figures on this outline come from the run records *Outline pass*,
*Change on the updated kit* and *Release pass*. Where these notes quote figures of the
previous outline, a partition of 84.888 x 84.780 um in a die of 230.256 x
181.710 um, they say so.

Hand-off views
==============

``make handoff`` writes one folder for each closure and level. The
original kit's views are in ``build/handoff/frozen/LEVEL`` and the updated
kit's in ``build/handoff/eco/LEVEL``, where ``LEVEL`` is ``hsw_top`` or
``hsw_partition``. Release 1.1's top is in
``build/handoff/warp_stall/hsw_top`` (see *Release 1.1*). In build F each
frozen folder holds 12 files and each change folder 14, the release 1.1
folder included, with the manifest beside them.

.. list-table:: Files of each hand-off folder (build F)
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - ``hsw_top``
     - ``hsw_partition``
   * - Database
     - ``hsw_top.odb``
     - ``hsw_partition.odb``
   * - Layout
     - ``hsw_top.gds``
     - ``hsw_partition.gds``
   * - Netlist, without fill and tap cells
     - ``hsw_top.v``
     - ``hsw_partition.v``
   * - Abstract
     - ``hsw_top.lef``
     - ``hsw_partition.lef``
   * - Timing at SS, TT and FF
     - ``hsw_top_SS.lib``, ``hsw_top_TT.lib``, ``hsw_top_FF.lib``
     - ``hsw_partition_SS.lib``, ``hsw_partition_TT.lib``,
       ``hsw_partition_FF.lib``
   * - Parasitics at SS, TT and FF
     - ``hsw_top_SS.spef``, ``hsw_top_TT.spef``, ``hsw_top_FF.spef``
     - ``hsw_partition_SS.spef``, ``hsw_partition_TT.spef``,
       ``hsw_partition_FF.spef``
   * - Constraints of each mode
     - ``hsw_top_func.sdc``, ``hsw_top_shift.sdc``
     - ``hsw_partition_func.sdc``, ``hsw_partition_shift.sdc``
   * - Kit update, change folders only
     - ``banned_cells.txt``, ``kit_update_files.tsv``
     - ``banned_cells.txt``, ``kit_update_files.tsv``
   * - Sizes, digests, sources and sign-off verdict
     - ``manifest.tsv``
     - ``manifest.tsv``

The database and layout are the ones that sign-off judged, the netlist
and parasitics are sign-off's own, and each manifest gives the verdict
PASS. The three parasitics files of a folder are one extraction, because
the kit's extraction rules give one set for every corner. The constraints are written in ps and fF and begin with
``set_units``, so you can read them beside the kit's Liberty. The
partition's clock view, ``hsw_partition_clock.txt``, is not part of the
hand-off. You find it in the partition's views folder of the build, and
its value is given under *Clocks*.

The views stage writes each Liberty view in a session with its corner alone,
from a copy of the constraints without ``set_driving_cell`` and with
``scan_en`` left free, so every view holds the shift arcs as well as the
functional ones. The *Physical-design flow* document describes the stages
under *Final database and views*.

Placing the partitions
======================

The partition is designed once, in the orientation of the north-east copy,
with all its signal pins on its west and south edges near the south-west
corner. The top mirrors the other three copies so that every copy turns
that corner towards the centre of the die. The four copies fill the
quadrants and leave a cross-shaped spine. The vertical arm, 60.462 um wide,
holds the intake FIFO in its south half and the warp buffer in its north
half. The horizontal arm, 11.976 um high, holds the register block in its
west half and is a plain channel of repeaters in its east half.

.. list-table:: Partition copies (top's floorplan, lower-left corner as in DEF)
   :header-rows: 1
   :widths: 17 8 11 18 24 22

   * - Instance
     - Index
     - Orientation
     - Lower-left corner (um)
     - Outline (um)
     - Pin edges in the top
   * - ``u_partition_sw``
     - 0
     - R180
     - (0.000, 0.024)
     - 0.000 to 86.886, 0.024 to 86.424
     - east and north
   * - ``u_partition_se``
     - 1
     - MX
     - (147.348, 0.024)
     - 147.348 to 234.234, 0.024 to 86.424
     - west and north
   * - ``u_partition_nw``
     - 2
     - MY
     - (0.000, 98.400)
     - 0.000 to 86.886, 98.400 to 184.800
     - east and south
   * - ``u_partition_ne``
     - 3
     - R0
     - (147.348, 98.400)
     - 147.348 to 234.234, 98.400 to 184.800
     - west and south

The spine is sized from the partition's abstract, so a new outline of the
partition moves every figure in this section. The top's floorplan stage
reads the SIZE statement of the abstract and derives the rest as follows.

.. list-table:: Outline of this pass
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - How it is set
   * - Partition
     - 86.886 x 86.400 um
     - SIZE of the partition's abstract
   * - Mirror offset in x
     - 0.000 um
     - (0.018 - width) modulo 0.036 um, so that the M3 pins of the copies
       mirrored in x stay on the M3 tracks
   * - Mirror offset in y
     - 0.024 um
     - (0.024 - height) modulo 0.048 um, the same for the M4 pins of the
       copies mirrored in y
   * - Vertical arm
     - 60.462 um
     - 60.440 um for four register-file columns and their channels, widened
       until the eastern copies start on an M3 track
   * - Horizontal arm
     - 11.976 um
     - the widest arm within the specification's 12 um channel limit that
       keeps the northern copies on the M4 tracks
   * - Die
     - 234.252 x 184.950 um
     - two partitions, the arm and the offset, rounded up to whole sites
       (0.054 um) and rows (0.270 um)

The die is rounded up, so the eastern copies end 0.018 um short of the east
edge and the northern copies 0.150 um short of the north edge. The
partition's height is an even number of rows, which keeps the power rails
aligned in the mirrored copies.

The top crosses a partition on M6 and M7 only. The partition's abstract
obstructs M1 to M5 only up to its outermost shape (86.346 x 86.027 um from
its origin), so the top's floorplan blocks M1 to M5 over the rest of each
outline too. It leaves open a strip of 1.0 um along each pin edge where the
pins lie and the square where the two pin edges meet, and it keeps top M5
wires 0.3 um away from every pin edge, where the partition's M5 straps end.
If you reuse the partition in another top, you need the same blockages and
the same mirror offsets for your own outline.

Pins
====

Top
---

The top's pins were placed by its floorplan stage and stay fixed through
the kit update. Positions are the pin centres, along the edge named.

.. list-table:: Signal pins of ``hsw_top`` by edge
   :header-rows: 1
   :widths: 10 8 8 24 50

   * - Edge
     - Layer
     - Pins
     - Along the edge (um)
     - Ports
   * - South
     - M7
     - 1
     - x = 0.976
     - ``core_clk``, a pin of 0.032 x 0.256 um at the south-west corner
   * - South
     - M5
     - 290
     - x = 103.212 to 130.956
     - ``hit_in_valid``, ``hit_in_ready``, ``hit_in_data[287:0]``, in that
       order from west to east
   * - North
     - M5
     - 546
     - x = 89.388 to 145.068
     - Lanes 0 and 2 of ``warp_out_data`` west of x = 115.117, the header,
       ``warp_out_valid`` and ``warp_out_ready`` within 2 um of the arm's
       middle, lanes 1 and 3 east of x = 119.117
   * - West
     - M4
     - 114
     - y = 86.988 to 97.836
     - The register port, ``reg_clk``, both resets, ``scan_en``,
       ``test_mode`` and the remaining scan ports
   * - West
     - M6
     - 16
     - y = 87.056 to 94.032
     - ``scan_in[7:0]`` and ``scan_out[7:0]``
   * - East
     -
     - 0
     -
     -

The 130 west pins lie within the horizontal arm (y = 86.424 to 98.400 um),
between the two western partitions, and are placed in any order on both
layers next to the logic that they serve. A few positions that you may want
for the clock and test wiring are ``reg_clk`` at y = 93.612 um,
``core_rst_n`` at 96.012 um, ``reg_rst_n`` at 89.964 um, ``scan_en`` at
96.300 um and ``test_mode`` at 90.732 um, all on M4. The hand-off
database gives every pin.

The pin placer does not see the power grid, which is built after it, so the
grid script moves every west M6 pin that lies within 0.2 um of an M6 strap
to the nearest free M6 track of the arm. On this outline it moved 15 scan
pins. Note that the supply net also has pin shapes on M1, M2, M6 and M8 where
those straps and rails reach the east and west edges. Connect your supply
on M9 only, as described under *Supply*.

Partition
---------

All signal pins of ``hsw_partition`` lie on two edges within 30 um of the
south-west corner of the master, which is the inner corner in every copy.

.. list-table:: Pins of ``hsw_partition``, in the master's orientation (abstract)
   :header-rows: 1
   :widths: 12 8 8 24 48

   * - Edge
     - Layer
     - Pins
     - From the corner (um)
     - Ports
   * - South
     - M3
     - 290
     - 0.504 to 27.234, on a 0.108 um pitch
     - ``core_clk`` at 0.513, ``scan_en``, ``scan_in``, ``scan_out``,
       ``core_rst_n``, then ``fill_*`` and ``read1_*``
   * - West
     - M4
     - 199
     - 2.112 to 29.688, on a 0.144 um pitch
     - ``win_*``, ``take_*``, ``root_*``, then ``read0_*``
   * - Supply
     - M5
     - 20 straps each of VDD and VSS
     - the whole height
     - ``VDD``, ``VSS``

The pitches are three tracks of each layer, and the pins sit on the
tracks. In the top, a copy mirrored in x (MY, R180) shows its M4 pins on
its east edge, and a copy mirrored in y (MX, R180) shows its M3 pins on its
north edge.

Clocks
======

``core_clk`` enters on M7 at x = 0.976 um on the south edge, next to the
clock spine of the ray-tracing core. A trunk runs north over
``u_partition_sw`` on M7 to three ``BUFx12f`` buffers, at the west end of
the horizontal arm, half way along it and at the centre of the spine
(117.1, 92.4 um). The last trunk buffer drives the top's own tree and a ``BUFx12f`` of its own
beside each partition's clock pin. The four partition clock pins sit at the
corners of the centre square, at (86.373, 86.424), (147.861, 86.424),
(86.373, 98.400) and (147.861, 98.400) um, so they are at equal distance
from the trunk's end.

Each of the 26 clock pins of the thirteen register files in the spine has
a ``BUFx4f`` clock buffer of its own beside it. A stronger buffer there, in
the channels of 8.7 um between register-file columns, drew more current
than the supply straps over those rows feed, and took the top past its
share of the static IR drop.

``reg_clk`` enters on M4 at y = 93.612 um on the west edge, beside the
register block, and a small tree of its own in the west arm distributes
it. The two clocks are asynchronous, and no path between them is timed
beyond the one-period bounds given under *Constraints and port budgets*.

A partition's registers lie the partition's own tree behind its clock pin.
The partition's views stage measures their mean clock arrival at the slow
corner and writes it into ``hsw_partition_clock.txt``. For this outline the
partition build wrote 163.1 ps. The top's clock tree stage reads that value
and adds ``BUFx4`` delay buffers ahead of the four partition buffers while
the partitions' registers would be clocked more than 10 ps before the
top's. On this outline it needed none.

.. list-table:: Clock arrival at the slow corner (top's clock tree stage, placement parasitics)
   :header-rows: 1
   :widths: 55 20 25

   * - Figure
     - Value
     - Limit
   * - Mean arrival at the four partition clock pins
     - 196.2 ps
     -
   * - Partition registers behind the pin, mean (partition's clock view)
     - 163.1 ps
     - allowed for by the top
   * - Partition registers from ``core_clk``, mean
     - 359.3 ps
     -
   * - Top registers from ``core_clk``, mean
     - 350.5 ps
     -
   * - Delay buffers added ahead of the partitions
     - 0
     -
   * - Insertion delay across the hierarchy
     - not yet measured on this outline
     - 595 ps
   * - Skew across the hierarchy
     - 81.1 ps at SS (flat timing, trial build D)
     - 100 ps

The specification plans about 300 ps from the clock pin to a partition pin
and about 250 ps behind it. The partition's registers are clocked 146.6 to
223.2 ps after its pin at the slow corner (its final stage). On this
outline, the flat timing check measured 397.7 ps of insertion and 81.1 ps
of skew across both levels at SS in trial build D, and 410.7 ps and 83.6 ps
on the updated kit. The limits hold from the ``core_clk``
pin, so the latency of your clock spine up to the pin is yours to balance
with the traversal unit and the scheduler.

If you reuse the partition in another top, drive its ``core_clk`` pin so
that its registers, 163.1 ps behind the pin at the slow corner, are clocked
with the registers around it. Read the value again from the clock view of
each new partition build, because it changes with every layout.

Constraints and port budgets
============================

Each level has one constraints file for both modes. The variable ``MODE``
selects ``func`` (the default) or ``shift``, and the sign-off configuration
of each level runs both. The files source the sign-off command's SDC
library for ``at_mean_arrival``, which counts every input and output delay
from the mean clock arrival at the level's registers, so an outside register
is taken to be clocked with the inside ones.

.. list-table:: Clocks and modes of ``hsw_top``
   :header-rows: 1
   :widths: 18 22 22 38

   * - Mode
     - ``core_clk``
     - ``reg_clk``
     - Case analysis
   * - ``func``
     - 1.0 ns
     - 5.0 ns
     - ``scan_en`` = 0 and ``test_mode`` = 0
   * - ``shift``
     - 10.0 ns
     - 10.0 ns
     - ``scan_en`` = 1 and ``test_mode`` = 1

Setup uncertainty is 30 ps on ``core_clk`` and 150 ps on ``reg_clk``, and
hold uncertainty 8 ps on both. Both levels derate cell and net delays by
5% for on-chip variation, and the SRAM macros by 10%, because their models
have a typical corner alone.

.. list-table:: Port budgets of ``hsw_top`` (maximum delay outside, minimum 0)
   :header-rows: 1
   :widths: 22 12 16 25 25

   * - Ports
     - Clock
     - ``func``
     - Fraction of the ``func`` period
     - ``shift``
   * - ``hit_in_*`` (intake, south)
     - core
     - 0.40 ns
     - 40%
     - 2.0 ns (20%)
   * - ``warp_out_*`` (warp port, north)
     - core
     - 0.50 ns
     - 50%
     - 2.0 ns (20%)
   * - ``reg_*`` (register port, west)
     - reg
     - 2.25 ns
     - 45%
     - 2.0 ns (20%)
   * - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``
     - core
     - 0.30 ns
     - 30%
     - 2.0 ns (20%)
   * - ``scan_in[20]``, ``scan_out[20]``
     - reg
     - 2.0 ns
     - 40%
     - 2.0 ns (20%)
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - at most 1.0 ns from the pin
     -
     - at most 1.0 ns from the pin

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
10 fF, except ``hit_in_ready``, which drives 5 fF in the functional mode as
the abutting intersection units load it.

The scan ports carry no data in the functional mode, but they still reach
the partitions' scan pins, so they keep a budget there. Their 0.30 ns
outside leaves a partition's chain end time to cross the die to the west
edge. The sign-off configuration requires at least 0.30 ns outside on every
scan port in the functional mode, which the ``reg_clk`` chain's 2.0 ns
exceeds. ``scan_en`` takes the same budget, although case analysis holds it in
both modes. The flow leaves it free, so that its net is buffered and the
shift paths get hold repair.

The reset ports have no input delay, because they belong to no clock. Each
is bounded by ``set_max_delay 1000 -ignore_clock_latency`` from the pin, so
that a reset reaches its synchronizer within a core period, and carries no
hold check. The crossings between the two clocks are bounded the same way,
1.0 ns in each direction, without hold checks. The top's sign-off limits
allow no ``set_max_delay`` longer than 1.0 ns. Every crossing ends on the
first stage of a two-flop synchronizer or carries data that a synchronized
four-phase handshake holds steady.

.. list-table:: Port budgets of ``hsw_partition``
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - ``func`` (1.0 ns)
     - ``shift`` (10.0 ns)
     - Driver and load
   * - Every input and output, ``core_rst_n`` and the scan ports included
     - 0.60 ns outside, 0.40 ns inside
     - 6.0 ns outside
     - ``BUFx4_ASAP7_75t_L``, 4 fF

The partition budgets 60% of the period outside, because a register of the
top sits at each of its pins and another inside at the pin. Its constraints
hold only ``scan_en`` by case analysis, 0 in ``func`` and 1 in ``shift``,
since the partition has no ``test_mode`` pin. Its reset is registered at the
pin like every other input.

Resets and synchronizers
========================

Each clock domain has its own reset pin, asserted asynchronously and
synchronized inside the top. Hold each reset low for its minimum length with
both clocks running. The *Sunlight-HSW specification* derives the lengths
under *Resets*, and the *Sunlight-HSW interface* gives what you see at the
ports under *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Reset
     - Minimum length
     - Synchronizer
     - Timing of the synchronized reset
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - ``u_core_reset_sync``
     - Falls no later than the fourth rising edge after the pin falls, rises
       at the third rising edge after the first edge that samples the pin
       high, so the logic behind it runs from the fourth
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - ``u_reg_reset_sync``
     - The same, on ``reg_clk``

Each ``hsw_reset_sync`` holds two flops with asynchronous clear, then two
plain flops, whose output is ORed with ``test_mode``. The plain flops make
both the assertion and the release synchronous, so the logic behind it,
which resets synchronously, is timed as on any other path. ASAP7 has no
scan flop with an asynchronous reset, so no other flop of the design has
one.

The core reset reaches each partition through a register of its own at the
partition's pins in the top, and the partition registers it again at its
own pin. A partition therefore enters and leaves reset two cycles after the
top's core logic. If you reuse the partition, drive its ``core_rst_n`` from
a ``core_clk`` register and hold it low for at least the 64 cycles that the
core reset requires.

The crossings between the clocks each pass a level through an ``hsw_sync``,
two plain flops named ``stage1`` and ``stage2``. They are the configuration
request, its acknowledge, the core's reload request, the counter request,
its acknowledge and the core-active level. THRESHOLD, TIMEOUT, the counter
select and the 32-bit snapshot cross without a synchronizer, held steady by
their handshakes.

Scan and test
=============

The design has full scan with muxed scan flops and clock gating. Every
clock gate has its test enable on ``scan_en``, and no chain mixes clocks,
so the chains need no lockup latches, and none are inserted. The chains
are stitched after global placement along horizontal bands of 2.16 um, in
alternate directions from the south-west corner, and cut into chains of
equal length within each clock. The scan flops have an inverted output
alone, so each flop passes its scan data on inverted, and the polarity
between a scan input and its output follows from the chain's length.

.. list-table:: Scan chains (placement stages of this outline)
   :header-rows: 1
   :widths: 22 26 14 14 24

   * - Ports
     - Level
     - Clock
     - Chains
     - Flops per chain
   * - 4p+k, for p = 0 to 3 and k = 0 to 3
     - Chain k of partition p (sw 0, se 1, nw 2, ne 3)
     - ``core_clk``
     - 16
     - 940, 941, 941 and 941 in each partition
   * - 16 to 19
     - Top
     - ``core_clk``
     - 4
     - 1,286, 1,286, 1,286 and 1,287
   * - 20
     - Top
     - ``reg_clk``
     - 1
     - 87

The partition chains pass straight through the top from the west pins to
each partition's scan pins. Each partition swaps all 3,763 of its flops,
and the top swaps 5,232 and leaves 14 out, which are the eight flops of the
two reset synchronizers and the six ``stage1`` flops of the crossing
synchronizers. In all, the block has 20,284 scan flops in 21 chains.

``scan_en`` selects the scan inputs of every scan flop and opens every clock
gate, in the top and, through each partition's ``scan_en`` pin, in the
partitions. ``test_mode`` exists at the top alone. In the ``shift`` mode you
hold it at 1, and it holds both synchronized resets inactive, so shifting
cannot reset the design. The reset pins then reach only the synchronizers'
own flops, which stay out of the chains. In the ``func`` mode you hold
``scan_en`` and ``test_mode`` at 0. Both clocks shift at 100 MHz.

Supply
======

The top's grid has rails on M1 and M2 and straps on M5 over the spine,
straps on M6 and M7 over the whole die, and a mesh on M8 and M9 whose M9
straps are the block's supply pins. The M6 straps come down onto the
partitions' own M5 straps.

.. list-table:: Supply grid
   :header-rows: 1
   :widths: 16 12 18 18 36

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - Both
     - M1, M2
     - 0.018
     - 0.54
     - Rails along the rows
   * - Partition
     - M5
     - 0.12
     - 4.32
     - Straps, also the partition's supply pins
   * - Top
     - M5
     - 0.12
     - 5.4, and 1.08 over each register file
     - Straps over the spine and across the register files' M4 supply pins
   * - Top
     - M6
     - 0.288
     - 2.7
     - Straps over the whole die, down to the partitions' M5 straps
   * - Top
     - M7
     - 0.544
     - 5.4
     - Straps over the whole die
   * - Top
     - M8, M9
     - 1.6
     - 5.4
     - Mesh. The 43 VDD and 43 VSS straps on M9 are the supply pins.

You feed the block at fixed points on its M9 straps, 24 um apart on each
net, which the sign-off configuration lists as ``power.sources``. VDD lands
on the VDD strap nearest x = 12 + 24i and VSS on the VSS strap nearest
x = 24 + 24i, both at y = 12 + 24j. On this outline that gives 80 VDD points
(10 columns) and 72 VSS points (9 columns), each column at the 8 heights
y = 12, 36, ... 180 um. The top's floorplan stage writes the points from its
grid, ``make power-sources`` copies them into the sign-off configuration,
and the top's floorplan check compares the two. Your chip grid must land on
these points.

.. list-table:: M9 feed point columns (x in um)
   :header-rows: 1
   :widths: 12 88

   * - Net
     - Columns
   * - VDD
     - 10.0, 37.0, 58.6, 85.6, 107.2, 134.2, 155.8, 177.4, 204.4, 226.0
   * - VSS
     - 23.6, 50.6, 72.2, 93.8, 120.8, 142.4, 169.4, 191.0, 218.0

Static IR drop is limited to 3% of the supply on each rail across the
hierarchy. The levels' drops add, because the partition's analysis takes
its own pins as ideal, so the specification shares the limit out between
them.

.. list-table:: Static IR drop budget
   :header-rows: 1
   :widths: 18 30 14 38

   * - Level
     - From and to
     - Limit
     - Measured on this outline, original kit
   * - ``hsw_top``
     - M9 feed points to the partitions' pins and the spine's cells
     - 2.0%
     - 1.89% on VDD, 1.81% on VSS, trial build E
   * - ``hsw_partition``
     - M5 supply pins to its cells
     - 1.0%
     - 0.60% on VDD, 0.50% on VSS, build F
   * - Both
     - M9 feed points to a partition's cells
     - 3.0%
     - 2.49% on VDD, 2.31% on VSS (sum of the two)

The IR analysis adds to each SRAM instance the power that the
specification assumes, which each level's sign-off limits hold as
``power.macro_mw``.

.. list-table:: SRAM power assumed by the IR analysis
   :header-rows: 1
   :widths: 28 22 16 34

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram_32x46``
     - 6 in each partition
     - 1.5 mW
     - 9 mW a partition, 36 mW in four
   * - ``fakeregfile_128x64``
     - 5 in the top
     - 3.0 mW
     - 15 mW
   * - ``fakeregfile_64x64``
     - 8 in the top
     - 2.0 mW
     - 16 mW

At the top, each partition copy counts with the power of its own sign-off
run, 31.4 mW on this outline's workload. The top's grid was sized
with 40 mW a partition.

Kit update
==========

After the first sign-off, the kit is updated by ``flow/eco/kit_update.py``
(``make kit-update``), which writes an updated copy of the installed kit
outside the repository and leaves the kit itself as it is.

.. list-table:: What the kit update changes
   :header-rows: 1
   :widths: 40 20 40

   * - Change
     - Extent
     - Where
   * - SLVT flops banned
     - 17 cells
     - Liberty of every corner, marked ``dont_use``
   * - SLVT latches banned
     - 6 cells
     - The same
   * - SLVT clock gates banned
     - 10 cells
     - The same
   * - xp33 cells that come in a stronger drive banned
     - 12 in each of LVT, RVT and SLVT
     - The same
   * - Banned cells in all
     - 69
     - ``banned_cells.txt`` beside the updated kit
   * - Wire capacitance of M1 to M7 raised
     - +10%
     - The flow's layer RC, with the signal and clock wire averages, and the
       coupling and fringe capacitance of the extraction rules

Resistance, vias, M8 and M9, the cell layouts and the macro views stay as
they are. Both levels are then closed again by a change on their frozen
databases. The outlines, pins, macro placement and supply feed points stay
as they are, so the placement and pins in these notes hold for the updated
kit too. Each change's sign-off holds its outline, pins, clock tree and
placement to the frozen database, so no cell of the frozen database, the
macros among them, may move or be removed. The timing views, the
partition's clock latency and the IR figures will change.

The change ran on both levels in build F, the clean ``make signoff`` run
recorded in the run record *Release pass*. The frozen netlists held no
banned cell, so none was swapped. On the partition, the change gave one
clock gate the next stronger drive, because its registers' clock pins
reached 60.2 ps at TT, added 37 cells and resized 9 more for slew and for
the 20 ps setup reserve, and routed 94 nets again. On the top, it added 9
cells and resized 1 for one slew violation and one endpoint below the
reserve, and routed every signal net again. The table gives the figures
that change what you plan for.

.. list-table:: Figures that the updated kit moves
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Original kit
     - Updated kit
   * - Partition setup and hold at SS and FF
     - +33.9 ps and +6.7 ps
     - +24.4 ps and +9.9 ps
   * - Partition mean clock latency at SS (sign-off)
     - 172.4 ps
     - 177.6 ps
   * - Top setup and hold at SS and FF
     - +35.3 ps and +10.5 ps
     - +29.0 ps and +8.6 ps
   * - Flat setup and hold across both levels
     - +31.2 ps and +7.4 ps
     - +22.9 ps and +8.6 ps
   * - Clock insertion and skew across the hierarchy at SS
     - 400.7 ps and 83.4 ps
     - 412.8 ps and 84.7 ps
   * - Partition and top static IR drop on VDD
     - 0.60% and 1.89%
     - 0.60% and 1.90%

The layouts that the flow builds now have a one-track ``core_clk`` pin and
lengthened M3 via pads, and were first built in build H (run record *Build
H: kit rules outside sign-off's windows*). The partition's figures are
those of the table. The top's setup and hold are +37.2 ps and +10.3 ps on
the original kit and +14.5 ps and +6.8 ps on the updated kit, and flat
timing gives +29.7 ps and +7.4 ps, and +9.5 ps and +6.8 ps. The IR figures
are unchanged.

``make handoff`` writes the views of both kits into
``build/handoff/frozen`` and ``build/handoff/eco``, as the *Physical-design
flow* document describes under *Hand-off*. In build F it wrote
all four folders, each with a sign-off verdict of PASS in its manifest,
and the folder of release 1.1 (see *Release 1.1*). In build H it wrote the
same five folders from the layouts with the one-track ``core_clk`` pin and
the lengthened pads, each with a verdict of PASS.

Release 1.1
===========

Release 1.1 adds the warp port stall counter WARP_STALL_CYCLES at 0x002C and
changes ID to 0x48535702. The *Sunlight-HSW interface* document gives the
register and its read rules. Nothing else changes at the ports, so you
integrate release 1.1 exactly as release 1.0. The outline, pins, pin
order, supply feed points and the partitions are those of the updated
kit's closure, and the partition's views are those of its change on the
updated kit.

Release 1.1 is signed off. You take its top from
``build/handoff/warp_stall/hsw_top``, which ``make handoff`` writes beside
the two closures of release 1.0. The folder holds the same 14 files as the
updated kit's top folder, with its own manifest and a sign-off verdict of
PASS in build F. The partition folder stays that of the updated kit's
closure, ``build/handoff/eco/hsw_partition``, since the change leaves the
partition as it is.

.. list-table:: What changes for you from release 1.0 on the updated kit
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Register map
     - WARP_STALL_CYCLES at 0x002C, read-only, 32 bits, wrapping, cleared
       only by a core reset. It reads through the same snapshot path as
       the other core counters.
   * - ID
     - 0x48535702, against 0x48535701
   * - Ports, outline, pins, pin order, partitions
     - unchanged
   * - Scan chain ``scan_in[18]`` to ``scan_out[18]``
     - 1,320 flops, against 1,286. The other chains are unchanged.
   * - Timing views
     - new Liberty and abstract views of the changed top, written one corner
       a session
   * - Timing at the ports and across the levels
     - within the same limits, see the run record *Release 1.1 change*

The change is one of the top alone, made on the updated kit's closure. Its
counter's cells go into free sites of the west arm beside the register
block, and no placed cell of that closure moves. Its 34 new flops are scan
flops on the top's third ``core_clk`` chain, ``scan_in[18]`` to
``scan_out[18]``, which grows from 1,286 to 1,320 flops. They are clocked
from new leaves of the ungated ``core_clk`` tree. If your test program
holds the chain lengths, take them from the change's own chain report.

Estimates
=========

The kit's Liberty of each SRAM macro (``fakeram_32x46``,
``fakeregfile_128x64`` and ``fakeregfile_64x64``) is one file with a single
typical operating condition, ``tt_1.0_25.0`` at a nominal 0.7 V and 25 C.
The flow and sign-off read that same file at the slow, typical and fast
corners, and the constraints double the derate on the macros to cover it.
The figures that rest on these models are therefore estimates.

.. list-table:: Figures that rest on the typical-only SRAM models
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why
   * - Setup and hold slack of paths into and out of the record banks and
       the register files, at every corner
     - The macro's clock-to-output, setup and hold come from the typical
       model. On this outline the partition's worst setup path into a
       bank ends at ``u_bank0.g_macro[1]`` with +39.1 ps at the slow corner.
       On the previous outline the partition's worst setup path (+32.7 ps)
       and the top's worst hold path (+7.7 ps) both ended on macro pins.
   * - Clock skew at the macro clock pins
     - The flat check counts the macro clock pins, whose input capacitance
       comes from the typical model.
   * - Workload power of both levels (31.4 mW a partition and 245.8 mW for
       the top with its partitions, release pass)
     - The macros' internal power comes from the typical model.
   * - Static IR drop of both levels
     - It rests on the workload power above and on the specification's
       assumed SRAM power, not on a measured one.

The partition's Liberty views hold only its port arcs, which begin or end
at its pin registers, so the top's paths into and out of a partition do not
rest on the SRAM models. Its clock view counts registers alone.
