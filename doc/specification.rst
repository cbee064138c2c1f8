==========================
Sunlight-HSW specification
==========================

Sunlight-HSW sits in every ray-tracing core of the GPU, between the
intersection units and the shader scheduler. It collects ray hits at two per
cycle, groups hits that share a key into warps of up to 32 hits, and hands
each warp to the scheduler at four hits per cycle, so that the shaders of a
warp work on coherent hits. The least key in the block is always the next
candidate for a warp. Because the top bits of every key carry an age epoch, an
old key ranks ahead of newer ones and no key waits forever. The block sustains
two hits per cycle in and one full warp per 16 cycles out.

Hits wait in a window of 256 entries that is split over four identical
partitions. A partition holds its keys in flops, and a pipelined tournament
tree finds the least of them. The records go to two single-port banks. The top
compares the four partition roots, decides whether to launch a warp, and
broadcasts the winning key. Every partition then extracts its share of the
matching entries, a gather crossbar collects their records into an eight-warp
buffer, and the output sends each complete warp row by row.

The block is built on ASAP7 for 1.0 GHz at SS, 0.63 V and 100 C. It is closed
once on the original kit and closed again by ECO after the kit update. The
pins, the transfer rules and the register map are given in the
*Sunlight-HSW interface* document. Read it for anything that you can observe
at the ports.

Levels and names
================

The design has two levels. The partition is hardened once and placed four
times in the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name and value
   * - Top level, module and sign-off configuration
     - ``hsw_top``
   * - Hardened partition, module and configuration
     - ``hsw_partition``
   * - Partition instances, with their partition index
     - ``u_partition_sw`` (0), ``u_partition_se`` (1), ``u_partition_nw`` (2),
       ``u_partition_ne`` (3)
   * - Core clock
     - ``core_clk``, 1.0 ns
   * - Register clock
     - ``reg_clk``, 5.0 ns, asynchronous to ``core_clk``
   * - Resets
     - ``core_rst_n`` and ``reg_rst_n``, active low, asserted asynchronously
       at the pins
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10.0 ns, ``scan_en`` = 1
       and ``test_mode`` = 1
   * - Window size
     - ``WINDOW_ENTRIES`` on ``hsw_partition``, 64 by default, 48 to 64
       allowed, never overridden by the top
   * - Shared constants
     - package ``hsw_pkg``

SRAM macros, integrated clock gates and synchronizer flops appear only inside
the wrappers below. ASAP7 has no scan flop with an asynchronous reset, so every
other flop has a synchronous reset or none. Datapath flops have no reset.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Wrapper
     - Contents
     - Use
   * - ``hsw_bank_ram``
     - Three ``fakeram_32x46`` side by side, 32 x 128 bits, single port. The
       top 10 of the 138 bits are written 0 and never read.
     - One record bank. Read data is valid in the cycle after a read.
   * - ``hsw_fifo_ram``
     - Five ``fakeregfile_128x64``, 128 x 288 bits, two ports. The unused
       32 bits are masked off.
     - Intake FIFO, one hit pair per row
   * - ``hsw_warp_ram``
     - Two ``fakeregfile_64x64``, 64 x 128 bits, two ports
     - One lane of the warp buffer, four instances
   * - ``hsw_clock_gate``
     - ``ICGx1_ASAP7_75t_L``
     - Clock gate with its test enable on ``scan_en``
   * - ``hsw_sync``
     - Two plain flops named ``stage1`` and ``stage2``
     - Level crossing into another clock
   * - ``hsw_reset_sync``
     - Two flops with asynchronous clear, two plain flops, and an OR with
       ``test_mode``
     - Reset synchronizer with synchronous assertion and release

The kit's models of the two register-file macros have the wrong ports, so the
testbench uses models written from the LEF pins of all three macros.

Releases
========

Release 1.0 is the block as it was closed on the original kit and closed
again by ECO after the kit update. Release 1.1 is a functional change of the
top on the updated kit, the closure in production. It adds the warp port stall
counter WARP_STALL_CYCLES, which the shader scheduler's performance model
needs, and a new ID value. No port or pin is added, and the partition does not
change.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.0
     - Release 1.1
   * - ID
     - 0x48535701
     - 0x48535702
   * - Address 0x002C
     - Unmapped, reads 0
     - WARP_STALL_CYCLES, a core counter
   * - Core registers
     - 0x0010 to 0x0028
     - 0x0010 to 0x002C
   * - Closure
     - Original kit, then ECO on the updated kit
     - Functional ECO of the top on the updated kit
   * - Sources
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``,
       ``checks/fourstate/`` and ``design.json``
     - Those of release 1.0 with the patches in ``eco/warp_stall/``
   * - Sign-off configuration of the top
     - ``signoff/hsw_top.toml`` and ``signoff/hsw_top_eco.toml``
     - ``signoff/hsw_top_warp_stall.toml``

The sources of release 1.0 stay as they are, so that make still rebuilds both
of its closures. Every file that release 1.1 changes has its patch in
``eco/warp_stall/``: the RTL, the testbench, the reference model, the
register test cases, the four-state bench and the design description.
``make warp-stall-source`` applies the patches to a copy of release 1.0's
sources under the build folder, and the patched top is synthesized from that
copy. The rest of this document describes release 1.1 wherever the two
differ.

Data flow
=========

A hit pair is registered at the intake pins on the south edge and written as
one row of the intake FIFO. Dispatch takes the hits at the FIFO head one at a
time and sends each to a partition, where it waits in a refill queue until a
bank can take its record. Once the record is written, the key is live in the
partition and enters its tournament tree. The winner loop picks the least key,
and the extraction in each partition turns the matching entries into pending
bank reads. The gather grants those reads and writes the records into the warp
buffer, and the output sends every complete warp in launch order.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 24

   * - Unit
     - Level and place
     - Function
     - Size
   * - Intake
     - Top, south arm
     - Registers the pair at the pins and writes one FIFO row
     - 288 bits per transfer
   * - Intake FIFO
     - Top, south arm
     - Keeps hit pairs in arrival order, with the head row prefetched into
       flops
     - 128 rows of two hits, 256 hits
   * - Epoch base
     - Top, centre
     - Holds the base epoch B and the eight live counts
     - 3 + 8 x 9 bits
   * - Dispatch
     - Top, centre
     - Sends each head hit to a partition that has a free slot and a refill
       credit
     - Free and credit counts per partition
   * - Key window
     - Partition
     - Keys and slot state in flops, slot allocation
     - ``WINDOW_ENTRIES`` keys of 16 bits
   * - Refill queue
     - Partition
     - Holds dispatched hits until a bank can take them
     - 4 entries
   * - Record banks
     - Partition
     - Two single-port banks, even slots in bank 0 and odd slots in bank 1
     - 32 x 128 bits each
   * - Tournament tree
     - Partition
     - Radix-4 minimum tree over the keys
     - 16, 4 and 1 nodes
   * - Extraction
     - Partition
     - Matches the broadcast key, selects the quota, marks the reads
     -
   * - Warp control
     - Top, centre
     - Final 4-to-1 tournament, launch decision, quota split, broadcast
     -
   * - Gather
     - Top, north of centre
     - Grants bank reads and places each record in a lane and row
     - 8 record streams into 4 lanes
   * - Warp buffer
     - Top, north arm
     - Eight warp slots of eight rows of four hits
     - 64 x 512 bits
   * - Warp output
     - Top, north arm
     - Sends one row of four hits per cycle with its header
     - 512 + 32 bits
   * - Register block
     - Top, west arm
     - Register port, configuration, counter snapshots, clock crossings
     - On ``reg_clk``

At the sustained rate, 32 hits arrive every 16 cycles. They cause 32 refill
writes and, once launched, 32 bank reads, spread over eight banks. That is 64
accesses in 128 bank cycles, about half of the bank capacity.

Hits, keys and order
====================

A hit is 144 bits wide. The block stores the record and returns it unchanged
and never looks inside it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - Ray index
   * - 63:32
     - Primitive ID
   * - 95:64
     - Distance, FP32
   * - 111:96
     - Barycentric u, unorm16
   * - 127:112
     - Barycentric v, unorm16
   * - 143:128
     - Key. Bits 15:13 of the key are the age epoch and bits 12:0 are the
       sort value.

Keys are ordered relative to the base epoch B. The rank of an epoch is
(epoch - B) mod 8, and two keys compare as the 16-bit unsigned values
{rank, sort value}, least first. Keys are equal only when all 16 bits are
equal, and the full key is the identity of a warp.

The source must keep two epoch rules along its stream, taken hit 0 then
hit 1, transfer after transfer. An epoch never goes backwards in serial
(mod 8) order, and it is never more than three epochs ahead of the hit before
it. A core reset starts the rules afresh, so the first hit after it may carry
any epoch. A source that breaks these rules does not hang the block, but warp
order is then not guaranteed.

Intake and dispatch
===================

The intake registers each pair at the pins and writes it into one row of the
FIFO. The head row is prefetched into flops, which hide the SRAM read latency
from dispatch. ``hit_in_ready`` is a registered
output. It falls when the FIFO, with the prefetched and in-flight rows, can no
longer take two more rows, so an accepted pair is never dropped.

For each partition p, dispatch keeps a free count free[p] (0 to 64, reset to
``WINDOW_ENTRIES``) and a credit count credit[p] (0 to 4, reset to 4). A hit
sent to p lowers both. A ``fill_credit`` pulse from p raises credit[p], and
every record from p that reaches the top's read input register raises
free[p]. The free count is therefore conservative, because a slot is free in
the partition a cycle before its record reaches the top.

The hits of the head row leave in order, hit 0 before hit 1. When both may go,
they go in the same cycle to two different partitions. Otherwise only the
first remaining hit goes. Of the partitions that have a free slot and a
credit, the first hit takes the one with the most free slots and the second
hit the best one left, with a rotating priority between equals.
Choosing the partition with the most free slots spreads the entries of one key
over all four partitions, and so spreads the later reads and refills as well.

Dispatch takes a head hit only while its epoch ranks 3 or less. A head hit of
a higher rank waits for B, as described in the next section.

Epoch base and live counts
==========================

The top holds the base epoch B and one live count count[e] for each of the
eight epochs. A count is 9 bits wide. Each dispatch adds one to the count of
the hit's epoch, and each launch subtracts the warp size from the count of the
epoch of the warp's key. A hit therefore counts from its dispatch to the launch
of its warp, including the time it spends in a fill register or a refill queue.
Hits in the FIFO are not counted, so the counts never mix epochs that are eight
apart.

B resets to 0. It steps to B+1 in a cycle in which all of these hold:

* the FIFO holds an undispatched hit,
* the epoch of the oldest undispatched hit differs from B,
* count[B] is zero, including the dispatches of that cycle.

Otherwise B holds. As a result, B never passes the epoch of the oldest
undispatched hit, and it holds while the FIFO is empty. After an epoch that
breaks the epoch rules, B walks round the eight values until it reaches that
epoch, stepping only as the live epochs in its way drain. A head that waits for
B makes the window count as full, which launches the least keys at once and
drains those epochs quickly.

B is driven to all four partitions on ``win_base`` in every cycle, from a
register at each partition's pins, and each partition registers it again at
its own pins. The path from the epoch base to a partition's tree is never
longer than the path of a hit dispatched under that base to its leaf, so a
partition always knows a base before it holds a key dispatched under it.

Why an older base stays correct
-------------------------------

Tree nodes load only when one of their children changes, so a node can hold a
result that was computed under an older base. Such a result stays correct
because every key in a partition lies within T to T+3 for every base T that
the tree has held since the key was written.

To see this, take a key of epoch e that was dispatched under base D. Its rank
was at most 3, so e lies within D to D+3. The base reaches the tree before
the key does, so every base that the tree holds from the key's write onwards
is D or later. B cannot pass e while the key is counted. Every base T that
the tree has held since the write therefore lies between D and e, and e lies
within T to T+3.

Now take two keys in one node, with epochs that both lie within T to T+3 for
two bases T1 and T2. Changing the base from T1 to T2 adds the same constant to
both ranks and no rank wraps, so the comparison between the keys does not
change. A node thus orders the keys below it the same way under any base it
has held, and a base change needs no replay. The same holds for the top's
tournament, which compares the roots under the current B.

There is one short exception. The entries of a launched warp stop counting at
the launch but stay valid until the extraction clears them at E4 of the
winner loop, so B can step past their epoch in between. Those leaves change at
E4 and every node above them reloads before the top reads a root again, so the
stale ranking never reaches a launch decision.

Winner loop
===========

The winner loop runs from the edge at which the top's broadcast register loads
to the edge at which it can load again. Edge Ek is the end of cycle k, and the
broadcast register loads at E0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Place
     - What loads
   * - E0
     - Top, centre
     - Broadcast register (``win_valid``, ``win_key``, ``win_quota`` of each
       partition, ``win_warp``), one copy at each partition's pins
   * - E1
     - Partition
     - ``win_*`` pin registers
   * - E2
     - Partition
     - Match vector, set for every valid slot whose key equals ``win_key``
   * - E3
     - Partition
     - First half of the prefix count from the rotating start slot
   * - E4
     - Partition
     - Selected slots become pending with the warp tag. The take port
       registers load.
   * - E5
     - Partition
     - Tree level L1 (16 nodes). The top's take input registers load.
   * - E6
     - Partition
     - Tree level L2 (4 nodes)
   * - E7
     - Partition
     - Tree level L3 (the partition root)
   * - E8
     - Partition
     - Root port registers (``root_valid``, ``root_key``, ``root_count``)
   * - E9
     - Top, centre
     - Root input registers, one set per partition
   * - E10
     - Top, centre
     - 4-to-1 minimum by rank under the current B, equal-key mask and counts
   * - E11
     - Top, centre
     - Count sum, warp size, quota split and launch decision. The broadcast
       register loads, which is E0 of the next loop.

The loop takes 11 cycles against the specification's limit of 13. Placement
can spend the two spare cycles on wire stages across the spine. The RTL
may move work between E10 and E11, provided that the broadcast register loads
no earlier than 11 edges after its previous load.

The top launches only from roots that the partitions sent after the previous
extraction. The next broadcast therefore comes 11 edges after a launch at the
earliest, and no winner is extracted twice. Without a launch, the tournament
runs in every cycle on the latest roots. Between a root and the match, only
refills can change the entries of a key, and they only add to them, so no
partition ever finds fewer matches than its quota.

In the two cycles that end at E3 and E4, the partition selects the first
``win_quota`` matches counting from a rotating start slot. The start moves
on by one group of eight slots after every broadcast. If there are fewer
matches than the quota, the partition takes all of them, although the top never
sends such a quota.

The tree is a radix-4 minimum tree over the 64 leaves, with 16 nodes in L1,
4 in L2 and one in L3. A leaf is {valid, key, count of 1}. A node holds
{valid, key, count}, which are the least key among its valid children by rank
order under the partition's ``win_base`` register, and the summed counts of
the valid children with exactly that key. Leaves change in two ways, at E4
when an extraction clears them and at the edge that writes a refill. A node
loads only in a cycle after one of its children changed, and each node group
has its own clock gate. The root port register loads in every cycle. During a
partition reset all gate enables are held on, and the whole tree clears to
invalid.

Launch rules
============

The top launches a warp in a cycle in which all of these hold:

* the core holds a valid copy of THRESHOLD and TIMEOUT,
* the warp buffer has a free warp slot,
* a candidate exists, which means that the final tournament found a valid
  root,
* and at least one launch condition from the table below holds.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reason code
     - Reason
     - Condition
   * - 0
     - Threshold
     - The summed count of the winning key is at least THRESHOLD. A THRESHOLD
       of 0 acts as 1.
   * - 1
     - Timeout
     - The wait counter is at least TIMEOUT.
   * - 2
     - Full window
     - A partition is down to seven free slots or fewer, or the FIFO head
       waits for B.

When more than one condition holds, the reason recorded is the first in the
table. The wait counter is 0 in the cycle after a launch and in every cycle
after one without a candidate, and rises by one in each cycle with a
candidate. While a candidate exists, a launch by timeout therefore comes
TIMEOUT + 1 cycles after the previous launch, and no sooner than 11. Note that
the wait belongs to the block, not to a key. A lesser key that becomes the
candidate keeps the wait that is already running.

The warp size n is the smaller of the summed count and 32. At a launch, the
live count of the key's epoch falls by n, the warp takes the next warp slot
as its tag, and WARP_COUNT and the counter of the launch reason rise by one.
Warp slots are taken round robin in launch order, so the launch order is the
tag order modulo 8.

Quota split
===========

The top shares the warp size n among the partitions whose root key equals the
winning key. A rotating start partition r moves on by one after every launch.
In the order r, r+1, r+2, r+3, each partition p gets the quota
q[p] = min(c[p], remaining), where c[p] is its root count if its root key
equals the winner and 0 otherwise, and remaining is n less the quotas already
given. Rotating the start spreads the extractions, and therefore the later
refills, over the partitions.

For example, take n = 32 with root counts of 10 in SW (index 0), 30 in NW (2)
and 5 in NE (3) for the winning key, a different root key in SE (1), and
r = 2. NW gets 30, NE gets 2, and SW and SE get 0.

Partition slots, refill and banks
=================================

Each slot of a partition is in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - State
     - Meaning
     - Left by
   * - FREE
     - No key and no record
     - A refill write, which makes the slot LIVE
   * - LIVE
     - Key valid and record in its bank
     - An extraction at E4, which makes the slot PENDING with the warp tag
   * - PENDING
     - Extracted, record not yet read
     - The bank read, which makes the slot FREE

Slot s is stored in row s/2 of bank s mod 2, so bank 0 holds the even slots.
A slot keeps its key in 16 flops behind a clock gate of its own that opens for
a refill, plus a valid bit, a pending bit and a 3-bit warp tag. A key turns
valid at the same edge that writes its record, so an extracted entry always
has its record in the bank.

The ``fill_*`` inputs are registered at the pins and go into a refill queue of
four entries. The top sends no more hits than it holds credits for, so the
queue never overflows. The queue head is written in a cycle in which a bank
can take it. The partition first tries its preferred bank, which needs a FREE
slot and no read in that cycle, and then the other bank under the same
conditions, and otherwise waits. The preferred bank starts as bank 0, and
after every refill write it becomes the bank that was not written, so that the
hits of one key end up in both banks in nearly equal numbers. The head takes the lowest-numbered FREE slot of the
chosen bank.

The write edge stores the record in its bank row, loads the slot's key, sets
the valid bit and so changes the leaf. The registered ``fill_credit`` output
pulses in the following cycle. An extraction and a refill at the same edge
always touch different slots, and the tree replays both in one pass.

Bank reads and gather
=====================

Bank reads are granted by the gather and never pulled by a ready signal. At E4
each partition reports its take per bank, and the top's take input registers
load at E5. From the four reports the gather knows, for
every warp, partition and bank, how many reads it still has to grant.

The gather grants reads under these rules.

* A bank gets at most one grant per cycle.
* A bank never gets grants in four consecutive cycles, which leaves at least
  one cycle in any four for refills.
* On each bank, every read of an older warp is granted before any read of a
  younger one.
* The oldest warp with reads left takes the banks first.
* Each grant takes the next position pos of its warp, from 0 to n-1 in grant
  order. Its lane is pos mod 4 and its row is tag x 8 + pos/4.
* A lane takes at most one grant per cycle. A younger warp may fill lanes
  that the older warps do not use in that cycle, provided that its positions
  still follow one another without a gap.

The gather learns how many reads each partition owes a warp only from the
take reports, including the reports of partitions with a quota of 0. A warp
must therefore never be retired before all four of its take reports have
arrived. The fixed latencies guarantee it, since the reports load at E5 and the
first record of a warp arrives later.

A grant has a fixed latency of four cycles from the top's grant register to the
top's read input register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - Eg
     - The top's grant register loads (``readN_grant``).
   * - Eg+1
     - The partition's grant pin register loads.
   * - Eg+2
     - The bank reads the chosen PENDING slot, whose pending bit clears. The
       slot is FREE from the next cycle.
   * - Eg+3
     - The partition's ``readN_valid``, ``readN_record`` and ``readN_warp``
       port registers load.
   * - Eg+4
     - The top's read input register loads, and free[p] rises.

The partition reads the lowest PENDING slot of the oldest warp that still has
PENDING slots in that bank. For this it keeps a queue of (tag, remaining count)
records per bank in broadcast order, and it precomputes the next slot in a
register so that it can serve a grant in every cycle. The gather delays the
lane, row and tag of each grant by the same four cycles and writes the record
into that lane of the warp buffer. Each lane has its own write address. A
simulation assertion checks that ``readN_warp`` equals the delayed tag. A grant
to a bank with nothing pending is an error of the top, which another simulation
assertion reports and the partition ignores.

Because the latency is fixed and no lane takes two records in one cycle, no
skid buffer is needed anywhere on the read path.

Warp buffer and output
======================

The warp buffer has eight warp slots of eight rows, and each row has four lanes
of 128 bits. Each lane is one ``hsw_warp_ram``. A warp is complete when all n
of its records are written. The output waits for the oldest launched warp to be
complete and then sends its rows 0 to ceil(n/4)-1 in order, one per cycle as
long as ``warp_out_ready`` stays high. The slot becomes free when its last row
is accepted. Warps therefore leave in launch order. The interface document
gives the data layout and the header.

Register block and clock crossings
==================================

The register block runs on ``reg_clk`` in the west arm. It holds ID, THRESHOLD,
TIMEOUT and CONFIG_STATUS and answers them itself, without waiting for the
core. The counters and WINDOW_STATUS belong to the core domain, and every
access to one of them, a write included, goes through a snapshot. Two
independent four-phase channels cross between the domains, one for the
configuration and one for counter reads.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Signal
     - Direction
     - Crossing
   * - Configuration request
     - reg to core
     - Level, through ``hsw_sync``
   * - Configuration data (THRESHOLD, TIMEOUT)
     - reg to core
     - Holding register, stable while the request is high, no synchronizer
   * - Configuration acknowledge
     - core to reg
     - Level, through ``hsw_sync``
   * - Reload request (core copy not valid)
     - core to reg
     - Level, through ``hsw_sync``
   * - Counter request and address
     - reg to core
     - Request level through ``hsw_sync``, address stable while it is high
   * - Counter acknowledge
     - core to reg
     - Level, through ``hsw_sync``
   * - Snapshot data
     - core to reg
     - 32-bit snapshot register, stable while the acknowledge is high
   * - Core active
     - core to reg
     - Level, through ``hsw_sync``

Configuration copy
------------------

A copy begins once the channel is idle and the copy-pending flag is set. The
register side loads the holding register with THRESHOLD and TIMEOUT and raises
the request. The core, on seeing the request, loads its own copy, sets its
copy-valid bit and raises the acknowledge. The register side then drops the
request, and the core drops the acknowledge.

Three events set the copy-pending flag: a write to THRESHOLD or TIMEOUT, the
release of the register reset (the flag resets to 1), and the core's reload
request, which is its copy-valid bit at 0 seen through the synchronizer. A
core reset clears the copy-valid bit, so the core asks for the values again
by itself. The core keeps its old copy until a new one lands, and it launches
nothing while its copy is not valid. CONFIG_STATUS bit 0 shows the flag and
any copy in flight.

Counter read
------------

The register side holds the address and raises the request. The core, on
seeing the request while it is out of reset and has not yet answered it,
loads the addressed register into the snapshot register and raises the
acknowledge. When the register side sees the acknowledge, it takes
``reg_rdata`` from the snapshot and acknowledges the port, provided that its
synchronized view of core-active is 1 at that edge.

If the register side sees the core-active flag at 0 at any time during the
access, it drops the request, waits for the acknowledge to fall and for the
core to be active again, and starts over. Every value on ``reg_rdata`` is thus
a single snapshot, taken while the core was out of reset. The snapshot register
has no reset, so a core reset never changes it while the register side may
sample it. The core-active flag is a core register that is 1 while the core's
synchronized reset is inactive.

A write to a core address takes the same path as a read, because every
address from HIT_COUNT to the last core register is decoded as one range.
It therefore waits for the core in the same way, and its acknowledge
carries 0 instead of the snapshot. The counters are read-only, so the write
changes nothing.

Warp port stall counter
-----------------------

WARP_STALL_CYCLES (release 1.1) counts the cycles in which the warp output
offers a row and the scheduler refuses it. The event, ``warp_out_valid`` high
and ``warp_out_ready`` low, is first registered in a flop of its own inside
the core counters, and the registered event drives a 32-bit counter of the
same kind as the others, with two 16-bit halves and a carry flag. The event
stage keeps the input delay of ``warp_out_ready``, half the cycle, off the
counter's increment, and in exchange the count lags the port by one cycle.
Only the core reset clears the event flop and the counter. The counter is
the eighth core register of the snapshot multiplexer, so it is read as every
other counter is.

Resets
======

Each clock domain has its own ``hsw_reset_sync`` at the top. Its output falls
no later than the fourth rising edge after the pin falls, and it rises at the
third rising edge after the first edge that samples the pin high, so the
logic behind it runs from the fourth. The two plain flops after the
asynchronous-clear pair make both the assertion and the release synchronous,
so the reset nets are timed as ordinary paths. In
``shift`` mode, ``test_mode`` holds both synchronized resets inactive.

The core reset reaches each partition through a top register and the
partition's own pin register, so a partition enters and leaves reset two
cycles after the top's core logic. The top starts dispatch and launches no
earlier than four cycles after its own core reset ends, which is two cycles
after the partitions leave reset.

Core reset alone
----------------

A core reset discards every hit in the block. It clears the FIFO, the
windows, the trees, the warp buffer, B, the live counts, the counters and the
core's copy-valid bit. The register domain keeps THRESHOLD and TIMEOUT and
sends them again when the core asks for them after the reset. While the core
is in reset, ``hit_in_ready`` and ``warp_out_valid`` are low, and no access to
a core register is acknowledged while the register domain sees the core in
reset.

Register reset alone
--------------------

A register reset returns THRESHOLD and TIMEOUT to their reset values and ends
any access in progress without an acknowledge. The core keeps running under
its old copy of the configuration until the register domain, which always
sends its values after the reset, delivers the reset values. No ``reg_ack``
is given while the register domain is in reset.

Both resets
-----------

When both resets are applied, in any order and with any overlap, the block
behaves as after each reset alone. The core accepts hits once its own reset
ends, and it launches the first warp only after both resets have ended and the
reset values have been copied to it.

Minimum reset lengths
---------------------

Hold ``core_rst_n`` low for 64 ``core_clk`` cycles or more, and ``reg_rst_n``
for 8 ``reg_clk`` cycles or more, with both clocks running.
The lengths come from what each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Core reset must cover
     - Core cycles
   * - Reset synchronizer
     - 4
   * - Delay to the partitions
     - 2
   * - Tree clear, three levels and the root port register
     - 4
   * - Top root input register
     - 1
   * - The core-active register and its two-flop synchronizer in the
       register domain (about three ``reg_clk`` cycles)
     - 1 + 15
   * - Longest single need, synchronizer plus the register domain's sight of
       core-active
     - about 20

The core-active path is the longest need. The register domain may act on a
stale acknowledge for up to three ``reg_clk`` cycles, so the core must not take
a new snapshot within that time, or the register side could sample the
snapshot register while the core reloads it. The minimum of 64 cycles covers
that need about three times over.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Register reset must cover
     - Register cycles
   * - Reset synchronizer
     - 4
   * - Requests low seen by the core, which drops its acknowledges (three core
       cycles, within one register cycle)
     - 1
   * - Falling acknowledges through the register domain's synchronizers
     - 3
   * - Total
     - 8

After this length, both crossing channels are idle on both sides when the
register reset ends.

Floorplan
=========

The four partitions sit in a 2x2 array around a cross-shaped spine that holds
the top logic and the top SRAMs. All figures in this section are first
estimates. The trial floorplan replaces them.

.. code-block:: text

                  warp port pins (north edge)
          |<--- 78 um --->|<- 60 ->|<--- 78 um --->|
          +---------------+--------+---------------+  -
          | u_partition_nw| warp   | u_partition_ne|  78 um
          | MY            | buffer | R0            |
          |               | gather |               |
          +-register block+ centre +---repeaters---+  12 um
          | u_partition_sw| intake | u_partition_se|
          | R180          | FIFO   | MX            |  78 um
          |               |        |               |
          +---------------+--------+---------------+  -
          ^ core_clk       intake pins (south edge)
          register port, reg_clk and resets on the west edge

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - First estimate
   * - Partition
     - About 78 x 78 um. The height is an even number of rows, which keeps
       the power rails aligned in the mirrored copies.
   * - Vertical arm
     - About 60 um wide. The south arm holds the five intake FIFO macros in
       two rows, next to the intake logic. The north arm holds the eight
       warp-buffer macros in two rows of four, whose pins face channels that
       neighbouring macros share, next to the output registers.
   * - Horizontal arm
     - 12 um. The register block, about 340 um2, fills a strip of 12 x 50 um
       in the west part. The east part carries repeaters only, so it is a
       plain channel that stays within the 12 um limit.
   * - Centre
     - Dispatch, final tournament and gather, from the crossing into the
       vertical arm
   * - Die
     - About 216 x 168 um

The partition is designed once, in the orientation of the north-east copy.
All its signal pins sit on the west and south edges, close to the south-west
corner, which is the inner corner. The other three copies are mirrored (NW in
MY, SE in MX, SW in R180), so every copy turns its pins towards the centre.
The six bank macros line the inner edges, oriented so that their pins (left
edge, M4) face the partition's logic.

Inside a partition, routing uses M1 to M5. The top routes signals on M1 to M7
and uses only M6 and M7 over the partitions. M8 and M9 are for power.

Clocking
========

``core_clk`` comes in at the south-west corner of the south edge, next to the
clock spine of the ray-tracing core. A trunk on M7 with a double-width and
double-spacing rule carries it over ``u_partition_sw`` to the centre. At the
centre a buffer stage drives balanced branches to the four partition clock
pins and to the groups of top sinks in the arms. The partition clock pins all
sit at the inner corners, so they are at equal distance from the centre. The
SRAM clock pins are sinks of the same tree as the registers, with no tree of
their own.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget
     - Value
   * - Insertion delay across the hierarchy, limit
     - at most 595 ps
   * - Skew across the hierarchy, limit
     - at most 100 ps
   * - Clock pin to a partition clock pin
     - about 300 ps
   * - Partition clock pin to a partition register
     - about 250 ps
   * - Top registers
     - balanced to the partitions' register arrival

The two shares add up to 550 ps, which leaves about 45 ps of the insertion
limit for the top's balancing and for variation. The project's flat timing
script measures insertion and skew across both levels.

``reg_clk`` comes in on the west edge next to the register port. A small
separate tree in the west arm distributes it.

Power
=====

A partition has rails on M1 and M2 and straps on M4 and M5, and its M5 straps
serve as its supply pins. The top has its own rails in the spine and straps on
M6 and M7, which connect down to the M5 straps of the partitions. A mesh on M8
and M9 covers the whole die and is fed at explicit supply points on M9. The
IR-drop analysis sets the pitch of those points.

The static IR drop of at most 3% per rail is shared between the levels,
because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Level
     - Static IR drop budget
   * - Top, from the supply points to the partition pins
     - 2.0%
   * - Partition, from its pins to its cells
     - 1.0%

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - SRAM
     - Count
     - Power for IR analysis
   * - ``fakeram_32x46``
     - 6 per partition
     - 1.5 mW each
   * - ``fakeregfile_128x64``
     - 5
     - 3 mW each
   * - ``fakeregfile_64x64``
     - 8
     - 2 mW each

Scan and test
=============

The design has full scan with muxed scan flops and clock gating. The flow's
scan replacement does not run on ASAP7, so the project's own odb script swaps
and stitches the scan flops. Every clock gate has its test enable on
``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``core_clk`` 1.0 ns, ``reg_clk`` 5.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 10.0 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, scan ports at 2.0 ns in and out

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Scan ports
     - Clock
     - Chains
   * - 0 to 15
     - ``core_clk``
     - Four chains per partition, port 4p+k for chain k of partition p
   * - 16 to 19
     - ``core_clk``
     - Four top chains
   * - 20
     - ``reg_clk``
     - One top chain

No chain mixes clocks. The flops of the reset synchronizers and the ``stage1``
flop of every ``hsw_sync`` stay out of the chains, and the scan script lists
them as unscanned. In ``shift`` mode, ``test_mode`` holds the synchronized
resets inactive so that shifting cannot reset the design.

Sizes and margins
=================

This section derives the main sizes and margins. Every figure in it is a first
estimate, which the trial synthesis and the trial floorplan replace.

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (first estimate)
     - Partition
     - Top
   * - Standard cells
     - about 24,000
     - about 25,000 (first estimate 14,000)
   * - Flops
     - about 3,200
     - about 5,000
   * - Standard-cell area
     - about 2,700 um2
     - about 2,400 um2
   * - SRAM macros
     - 6 x 68 um2 = 408 um2
     - 5 x 281 um2 + 8 x 234 um2 = 3,277 um2

The whole block then has about 110,000 cells (four partitions and the top) and
37 macros. In the partition, most flops hold keys and slot state (about
1,350), tree nodes (about 500), the refill queue (about 580) and port
registers (about 490). As scan flops of 0.36 um2 they take about 1,200 um2,
and about 20,000 logic cells of about 0.07 um2 on average take the rest of
the 2,700 um2. In the top, most flops are port registers towards the
partitions (the eight read streams alone need about 1,060), the intake and
FIFO head registers, the gather's counts and the output registers.

The top's planned size is about 25,000 cells. The first estimate of 14,000
left out the gather's crossbar, which takes about 2,000 cells, and the
gather's 2,126 flops, of which 1,024 are the eight read-stream input
registers. The trial synthesis gave the top about 25,000 cells, and the plan
was raised to match it.

At the starting utilization of 54%, the partition's cells need about
5,000 um2. With the 408 um2 of macros, their halos and the pin area at the
inner corner, the partition comes to about 78 x 78 um (6,084 um2).

A partition has 488 signal pins. At one pin per two routing tracks on M4 and
M5 (0.096 um), they need about 47 um of edge, which is about 24 um of each
inner edge, within the third of it nearest to the inner corner.

The die follows from the floorplan. Its width is two partitions and the
vertical arm, 2 x 78 + 60 = 216 um. Its height is two partitions and the
horizontal arm, 2 x 78 + 12 = 168 um. The spine is sized by its macros and by
the record streams that converge on the gather, not by its cells.

Window size
-----------

Six 32-row macros per partition hold 64 records, so ``WINDOW_ENTRIES`` can
range from 48 to 64 without a change of banks. A larger window needs larger
banks. Warp fill follows the window size.

Winner loop timing
------------------

The loop is split so that each stage fits one cycle at SS with scan flops, the
30 ps setup uncertainty, OCV and the 20 ps setup reserve. Placing two binary
levels in one cycle costs about 1,020 ps at SS before any wire, and selecting
from 64 slots in one cycle costs about 900 ps of logic alone. Neither fits
1.0 ns unless most of the tree used SLVT cells. The tree therefore uses radix-4
nodes, one level per cycle. Each level does six key compares in parallel,
then a one-hot select, a 4:1 multiplexer and a masked count sum. The select
is split over two cycles. The stages then add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Broadcast register to the partition pins
     - 1
   * - Match vector
     - 1
   * - Select and clear
     - 2
   * - Tree, three levels
     - 3
   * - Root port register
     - 1
   * - Root input at the top
     - 1
   * - Final tournament, quota split and launch
     - 2
   * - Total, against the specification's 13
     - 11

The loop crosses a partition boundary twice, and both crossings are register to
register. The partition budgets each port at 0.60 ns outside and 0.40 ns
inside, and the flat timing of both levels is the judge. The winner key fans
out to 64 comparators in each partition from that partition's own pin
register, not from the top.

Margins for the kit update
--------------------------

After the kit update, SLVT flops and latches may no longer be used, and
neither may an xp33 cell for which a stronger drive exists. Wire capacitance
on M1 to M7 also rises by 10%. The ECO works on the frozen databases and can
do little more than resize and buffer cells. Replacing an SLVT flop with its
LVT version slows every path from it by about 20 ps at SS, and every one of
those paths would have to be closed again. SLVT flops and latches are
therefore excluded from the first synthesis onwards by a don't-use list that
states this reason.

The first closure keeps three more margins for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Margin
     - Purpose
   * - 20 ps of setup slack at SS kept on every path
     - Absorbs the added wire capacitance and the removal of the xp33 cells.
       The run record lists every path that ends with less.
   * - SLVT at most 25% of the cells at each level
     - Keeps 7 points of the specification's 32% for SLVT logic cells that the
       ECO may add
   * - Placement density that leaves room next to xp33 cells
     - Lets the ECO upsize them in place

A script applies the update to a copy of the installed kit that lives outside
the repository. The ECO leaves the outlines, pins and macro placement
unchanged.
