==========================
Sunlight-HSW design review
==========================

Before design work, the architecture plan was checked against the
requirements by working concrete cases through it and recomputing its budgets.
Only faults that could be shown with a failing case were kept. Each row below
gives that case, its severity, the fix that the design now carries, and the
runs that verify the fix. The fixes are part of the *Sunlight-HSW
specification*.

The runs named in the last column are testbench runs, except ``window`` and
``winner_loop``, which are the protocol models that ``make model`` runs.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With B at 2, a launch removes the last 32 epoch-2 entries from the
       window, but one more epoch-2 hit is still queued for a refill because
       its banks are busy. Nothing that the top sees holds epoch 2 any more,
       so B moves to 3. The late hit now ranks 7 and has to wait for seven
       newer epochs.
     - high
     - The top counts live hits per epoch and moves B only while the count of
       B is zero. Hits are counted from their dispatch (R13).
     - The ``window`` model, which includes the dispatch delay. The
       ``epochs`` run, which wraps the epoch and keeps a hit in a refill
       queue while B changes.
   * - R2
     - With the window full, one warp empties 32 entries of a single
       partition. Reading them keeps its banks busy for 16 cycles, after
       which its one fill port refills a hit per cycle, and the other
       partitions have no free slot. The intake drops to between 0.67 and
       1.33 hits per cycle.
     - high
     - Each hit is sent to whichever partition has the most free slots, and a
       partition with fewer than eight free slots makes the window count as
       full.
     - The ``workload`` run, with bursts of 32 equal keys into a full window
       (``FIGURE intake_hits_per_cycle``)
   * - R3
     - Warp A reads its 32 records from SW during cycles 4 to 19, and warp B
       begins its reads from NE in cycle 14. Both then need lanes 0 and 1 in
       the same cycles (positions 20 and 21 of A, 0 and 1 of B). Each lane
       has a single write port, so records are lost.
     - high
     - The gather issues the read grants itself. It gives each record its
       position, lane and row at the grant, never gives a lane two records
       in one cycle, and serves the oldest warp first.
     - The ``workload`` and ``backpressure`` runs, in which warps from
       different partitions overlap. The ``window`` model, which checks that
       each warp receives exactly its hits.
   * - R4
     - The gather takes four records per cycle while eight streams offer one
       each. If the ready signal had a register on each side of the
       boundary, a stall would find about four records per stream already in
       flight, and buffering them would cost about 4,200 flops outside every
       budget.
     - high
     - Reads are granted (``readN_grant``) and arrive after a fixed latency,
       the partitions report their take per bank (``take_*``), and the read
       streams carry no ready.
     - The ``workload`` run. The cell count of the top at the trial
       synthesis.
   * - R5
     - One partition gives a warp 4 entries from bank 0 and 12 from bank 1.
       The refills of the next 8 cycles all go into bank 0, so a later warp
       of the same key finds its entries in one bank and needs 24 cycles to
       read them.
     - medium
     - The refills of a partition alternate between its two banks.
     - The ``workload`` run, through its throughput figures only, since
       the bank balance is not visible at the ports
   * - R6
     - At SS, with scan flops, uncertainty and OCV but no wire, two binary
       tree levels in one cycle take about 1,020 ps. A select from 64 slots
       in one cycle takes about 900 ps of logic alone.
     - high
     - One radix-4 tree level per cycle, the select spread over two cycles,
       and a winner loop of 11 cycles.
     - Partition timing at SS after placement of the trial netlist. The
       ``latency`` run (``FIGURE winner_loop_cycles``) and the
       ``winner_loop`` model.
   * - R7
     - Moving a flop from SLVT to LVT adds about 20 ps at SS to every path
       that starts at it. An ECO on a frozen database can do little more than
       resize and buffer, so stages that met timing with SLVT flops could not
       meet it again after the update.
     - high
     - A don't-use list excludes SLVT flops and latches from the first
       synthesis on. The first closure also keeps 20 ps of setup slack at SS
       and SLVT below 25% of the cells.
     - Vt mix and banned-cell counts at every level. Timing before and after
       the ECO.
   * - R8
     - A horizontal arm of 20 um carries no logic in its east half, which
       makes that half a plain channel of 20 um, wider than the 12 um
       allowed.
     - medium
     - The horizontal arm is 12 um wide, and the register block sits in its
       west half.
     - The channel-width check of the floorplan in CI
   * - R9
     - After ``core_rst_n`` has been low for 10 cycles during traffic, the
       valid bits are clear, but the gated tree nodes still hold the previous
       root, key 0x2A10 with a count of 3. A warp launches on that root,
       matches nothing and never completes. Eight such warps fill the warp
       buffer, and the block stops.
     - high
     - While the synchronized reset is active, every clock gate enable of the
       tree is forced on, so every node clears.
     - The ``core_reset`` run, during traffic and after a scan shift. The
       ``reset_sweep`` run. The four-state simulation after reset.
   * - R10
     - THRESHOLD is 32 and TIMEOUT is 5,000. The window holds 120 hits, and
       the FIFO head has epoch B+4, so it waits for B. The FIFO fills up
       while the window never counts as full, and the intake stays stopped
       until the least keys have timed out one after another.
     - high
     - A head that waits for B makes the window count as full, so the least
       key is launched without delay.
     - The ``threshold`` run, which jumps the epoch while THRESHOLD
       is 32 and TIMEOUT is long. The ``epochs`` run.
   * - R11
     - A core reset shorter than one ``reg_clk`` period goes unnoticed in the
       register domain. THRESHOLD and TIMEOUT are not sent again, so the
       first warps after the reset launch under the core's reset values.
     - medium
     - Core reset clears a valid bit on the core's copy. The core then asks
       for the values and launches nothing until it has them. The
       specification sets a minimum length for each reset.
     - The ``core_reset`` run at the minimum length, with a threshold check
       right after it. The ``threshold`` run.
   * - R12
     - The core loads a counter snapshot, and a core reset arrives before the
       register domain has copied it. The snapshot changes at an edge that
       the register domain does not expect, so ``reg_rdata`` combines bits of
       two values, and ``reg_ack`` may come while the core is still in
       reset.
     - medium
     - A core reset restarts any counter read that it interrupts, and
       ``reg_ack`` comes only with a single snapshot taken while the core was
       out of reset.
     - The ``reset_sweep`` run, which resets the core in each cycle of a
       counter read. The ``registers`` run.

Review of the epoch base and the resets
=======================================

Five more faults were found in the epoch base and the reset design while the
micro-architecture was fixed. They are covered in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The live counts rise when a hit is written into the FIFO. A FIFO of
       256 hits can span more than eight epochs, so old epoch-1 hits and the
       epoch-1 hits of the next lap share one count. After the old ones
       launch, the new ones still in the FIFO keep that count above zero, so
       B stays at 1 while the head, of epoch 5, waits for B, and the intake
       stops for good.
     - high
     - Count each hit when it is dispatched. A dispatched hit ranks at most
       3, so at most four epochs are live and the counts never alias.
     - The ``epochs`` run, with long epoch sequences and a full FIFO. The
       ``window`` model.
   * - R14
     - The block drains, every count is zero and B keeps stepping. A pair of
       epochs 5 and 6 arrives just after B has reached 6. Hit 0 ranks 7 and
       waits for B, while hit 1, counted at its FIFO write, keeps the count of
       epoch 6 above zero, so B never moves and the intake stops for good.
     - high
     - B steps only while an undispatched hit exists whose epoch differs
       from B, so B holds while the FIFO is empty.
     - The ``epochs`` run, with idle gaps between epochs. The ``ordered``
       run.
   * - R15
     - B reaches the partitions only with a broadcast. The last broadcast
       carries base 1, and B then moves on to 6 without a launch, for example
       while the block is empty (R14). Hits of epochs 6, 7, 0 and 1 are
       dispatched under base 6, but a partition ranks them under base 1,
       where the new epoch-1 hits rank 0 and hide the epoch-6 keys at its
       root. A younger epoch launches first, and the order stays wrong after
       the next broadcast because a base change does not replay the tree.
     - high
     - The top drives B to every partition in every cycle, with no more
       delay than a dispatched hit has to its leaf.
     - The ``ordered`` run, with base changes between launches. The
       ``epochs`` run.
   * - R16
     - The reset synchronizer asserts its output as soon as the pin falls, at
       any point of the clock period. That output drives synchronous resets
       and the forced tree gate enables, so a fall close to an edge violates
       setup at flops and clock gates, which can go metastable or pass a
       shortened clock pulse.
     - medium
     - Two plain flops follow each reset synchronizer, so the reset asserts
       and releases at clock edges and is timed as an ordinary path.
     - The crossings check of sign-off, which holds each raw reset pin to
       its synchronizer chain. The ``reset_sweep`` run, which asserts the
       resets in random cycles of both clocks. Setup and hold timing of the
       synchronized reset nets. RTL simulation cannot show the metastable
       case itself.
   * - R17
     - A register-domain reset alone returns THRESHOLD and TIMEOUT to 32 and
       1024, but nothing sends them, so the registers read back the reset
       values while the core keeps launching under the values written before.
     - medium
     - The copy-pending flag resets to 1, so the register domain sends its
       values after every release of ``reg_rst_n``.
     - The ``reg_reset`` run

Review of the closure and kit-update plan
=========================================

Before the partition outline was resized and before any change on the
updated kit, the plan for closure and for the kit update was read against
the requirements, the limits and the flow. No run was made for it. Four
faults were kept, and the last column names the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change on the updated kit names the updated copy through the
       variable that every stage key already holds. Every frozen stage then
       gets a new key, make implements both levels again on the updated kit,
       and the frozen databases are gone. Named only inside the change's
       recipe, the key holds a path, so running the update script again into
       the same folder leaves the change standing and not rerun.
     - high
     - Frozen stages always read the installed kit. The change's stages read
       the updated copy through a variable of their own, keyed on the
       content of the update script and of every file it writes, and write
       to build folders of their own.
     - The *Change on the updated kit* run record. Sections *Frozen
       databases*, the frozen final databases' digests equal before and
       after both changes and their sign-off, and *Stages that a changed
       update runs again*, where an update at 12% in place of 10% moved
       only the partition's change stages. The top's change stages were
       not asked there.
   * - E2
     - The partition's change writes its views into the folder that the
       frozen top's stages read, so make builds the frozen top again on the
       changed views before the top's change starts. That replaces the
       database that the original sign-off judged.
     - high
     - The partition's changed views go to a folder of their own, which the
       top's change reads through variables that no frozen top stage lists.
       ``make signoff`` runs the frozen levels and their sign-off, then the
       update, the partition's change and the top's change.
     - The *Change on the updated kit* run record. The top's change read
       the partition's changed views from their own folder, and the frozen
       top's digest stayed the same. The whole ``make signoff`` of both
       closures has not yet run from a clean clone.
   * - E3
     - The top placed twice from the same inputs gave 26,413 and 26,632
       cells and +104.4 and +88.0 ps. The database that is closed and
       recorded is then not the one that ``make signoff`` builds, and the
       sign-off record check can fail a sound rebuild.
     - high
     - The cause of the difference is removed before the resized outline is
       frozen, and two builds of each level from an empty build folder must
       give the same database.
     - The outline pass (*Outline pass* run record, section
       *Repeatability*): two builds of each level compared by DEF digest.
       The release pass (*Release pass* run record, section
       *Repeatability*): the top of the clean build and of a trial build
       equal at every stage from placement to the final database.
   * - E4
     - At the top, the changed nets alone were routed again, which stopped
       on DRT-1231 and then kept 232 violations in the channels. Routing
       every net again mends that, but moves every wire after the repair.
       The flow's own report then showed -1.6 ps of hold at the fast corner,
       which no later step timed.
     - medium
     - The change stage times the routed result again from a new
       extraction in a session of its own and mends what moved in a second
       round. On the updated kit, each round plans from an extraction with
       the updated rules, edits in a fresh session, routes, extracts again
       and times both corners, and repeats while anything misses.
     - The outline pass (*Outline pass* run record, section *Change
       stage*), and the *Change on the updated kit* run record. The
       original kit's second round ran at the top in trial build D, by
       hand, and was still routing in build C when the pass ended. On the
       updated kit the partition's rounds ran twice, and
       the top's first round found nothing that misses.

Review of the warp port stall counter change
============================================

Release 1.1 adds WARP_STALL_CYCLES as a functional change of the top on the
updated kit. Its plan was checked in the same way before the change was
built.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan routed only the added and changed nets at the top. The
       change's nets cross the 11.976 um west arm and join the ``scan_en``,
       core reset and clock leaf nets. Changed nets routed alone at this top
       already stopped on DRT-1231 and then kept 232 violations, most of
       them in the west channel.
     - high
     - The change's first round routes every signal net again, as the top's
       change on the updated kit does, and its later rounds route only the
       nets that they change.
     - The *Release 1.1 change* run record, section *Change stage*, with
       the router's violation counts. The first round routed all 30,606
       signal nets again and ended clean, and no later round was needed.
       The routing and DRC checks of the level's sign-off passed.
   * - F2
     - From build F's stage times the change's start database exists after
       about 17,500 s. A full-route change, its final stage, the scan check,
       a top sign-off and flat timing at two corners would end near
       22,200 s, and later still if appended after the serial checks.
     - high
     - ``make signoff`` starts the change as soon as the top's change on the
       updated kit ends, beside the frozen top's sign-off, and then runs the
       change's sign-off beside the checks that remain. The bound is seven
       hours on eight threads.
     - Covered. ``make signoff`` from a clean clone of commit ``877710d``
       (build G) passed every level and check of both closures and of
       release 1.1 in 23,832 s on eight threads, 1,368 s under the bound.
       Release 1.1's change stage bounds it at 5,173 s.
   * - F3
     - The clock leaf nearest the warp port is a split clock gate copy
       enabled by ``!warp_out_valid || warp_out_ready``, which passes no
       edge in exactly the stall cycles, so the counter would never count.
       Scan would still pass, since ``scan_en`` opens the gate. Beside the
       register block the nearest leaves are ``reg_clk``'s, which would
       clock the counter at 200 MHz.
     - high
     - The new flops hang on leaves of their own, copies of the ungated
       ``core_clk`` leaf buffer of the chain flop that they follow, on the
       same parent net, with at most 16 sinks a leaf. The change stage stops
       if that leaf is gated or not on ``core_clk``.
     - The level's sign-off: equivalence of ``hsw_top_warp_stall`` with
       the patched synthesis, and the ``warp_stall`` bench run on the
       changed netlist in its gate-level simulation, which compares the
       counter with the bench's own count. Both passed (*Release 1.1
       change* run record). The three leaves hang on the parent net of an
       ungated ``core_clk`` leaf.
   * - F4
     - The interface's acknowledge table promised 1 or 2 cycles for any
       write to a read-only register. Every access to a core address,
       writes included, waits while the register domain sees the core in
       reset, as the specification and the RTL have it. A bench written
       from the table fails on 0x0024, and would on 0x002C.
     - low
     - The interface's acknowledge table and reset cases state the
       core-address rule for 0x0010 to 0x002C alike, for both releases.
     - The patched bench's ``warp_stall`` run, which writes 0x0024 and
       0x002C during a core reset and expects the acknowledge only after the
       core is seen active.
   * - F5
     - The top's scan check compares each traced chain with the chain
       report of the frozen top, which the kit change reuses because it
       restitches nothing. With the new flops on a chain, the netlist holds
       34 flops more than the report, a scan failure.
     - low
     - The change writes its own chain report, with the new flops after the
       chain flop that they follow, and its scan check reads it.
     - ``make check-scan-warp-stall`` passed through all 21 chains on the
       change's report, and ``make check-scan-warp-stall-frozen-report``
       failed on the frozen report as it must, with chain 18 holding 1,320
       flops against 1,286 (*Release 1.1 change* run record).
