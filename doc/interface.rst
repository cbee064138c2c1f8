======================
Sunlight-HSW interface
======================

This document specifies what you see at the ports of ``hsw_top`` and of the
hardened partition ``hsw_partition``. You can verify the block from it. The
design behind the ports is described in the *Sunlight-HSW specification*.

The document covers release 1.0 and release 1.1 of the top. They have the
same ports and the same behaviour everywhere except in the register map.
Release 1.1 adds the counter WARP_STALL_CYCLES at 0x002C and reads a new
value in ID, so that software can tell the two apart.

``hsw_top`` has three functional interfaces. Hits enter on the intake on the
south edge, warps leave on the warp port on the north edge, and you configure
the block and read its counters on the register port on the west edge. The
intake and the warp port run on ``core_clk`` and the register port on
``reg_clk``, which is asynchronous to it. Each clock domain has its own reset.

Top-level ports
===============

All ports sample and change on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 ns, at the south-west corner
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 5.0 ns, on the west edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-domain reset, active low
   * - ``hit_in_valid``
     - in
     - 1
     - core
     - A hit pair is offered
   * - ``hit_in_ready``
     - out
     - 1
     - core
     - The block can take a pair, registered
   * - ``hit_in_data``
     - in
     - 288
     - core
     - Hit 0 in bits 143:0, hit 1 in bits 287:144
   * - ``warp_out_valid``
     - out
     - 1
     - core
     - A warp row is offered, registered
   * - ``warp_out_ready``
     - in
     - 1
     - core
     - The scheduler can take a row
   * - ``warp_out_data``
     - out
     - 512
     - core
     - Records of the row, lane j in bits 128j+127:128j
   * - ``warp_out_header``
     - out
     - 32
     - core
     - Header of the row
   * - ``reg_req``
     - in
     - 1
     - reg
     - Access request, held until ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - reg
     - One-cycle acknowledge, registered
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg
     - Byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high after a read and zero
       after a write, registered
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - Holds the synchronized resets inactive, 1 in ``shift`` mode
   * - ``scan_in``
     - in
     - 21
     - see below
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - see below
     - Scan chain outputs

Scan ports 0 to 15 carry the partition chains (port 4p+k is chain k of
partition p) and ports 16 to 19 the top's ``core_clk`` chains. Port 20 carries
the top's ``reg_clk`` chain. In ``func`` mode you hold ``scan_en`` and
``test_mode`` at 0.

The port budgets below are part of the constraints. An input delay is the time
that the outside uses after the clock edge, and an output delay is the time
that the outside needs before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 23 23

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - Intake
     - south
     - ``core_clk``
     - 0.40 ns
     - 0.40 ns
   * - Warp port
     - north
     - ``core_clk``
     - 0.50 ns
     - 0.50 ns
   * - Register port
     - west
     - ``reg_clk``
     - 2.25 ns
     - 2.25 ns
   * - Scan, in ``shift``
     - west
     - both at 10 ns
     - 2.0 ns
     - 2.0 ns

Intake
======

A transfer takes place at a rising edge of ``core_clk`` at which both
``hit_in_valid`` and ``hit_in_ready`` are high. Every transfer carries exactly
two hits. If you have a single hit, you must wait for a second one before you
offer the pair. The block places no rule on ``hit_in_valid`` and
``hit_in_data`` in a cycle without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of a hit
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
     - Key, with the age epoch in key bits 15:13 and the sort value in key
       bits 12:0

Hit 0 is the older hit of the pair. The record, bits 127:0, is returned
unchanged on the warp port, and the block never interprets it.

``hit_in_ready`` is registered and can fall while you hold ``hit_in_valid``
high. It falls early enough that every accepted pair is kept. In the sustained
workload, with the warp port always ready, ``hit_in_ready`` stays high and the
block takes two hits per cycle.

Epoch rules
-----------

Taken in stream order, which puts hit 0 before hit 1 and each transfer before
the next, your epochs must keep two rules:

* an epoch never goes backwards in serial (mod 8) order,
* an epoch is never more than three ahead of the epoch of the hit before it.

A core reset starts the rules afresh, so the first hit after it may carry
any epoch.

If you break these rules, the block does not hang, but the order of warps is
then not guaranteed. A hit whose epoch is behind its predecessor still ranks
by (epoch - B) mod 8, and one whose rank is above 3 waits at the FIFO head
until B has walked round to it.

Warp port
=========

A transfer takes place at a rising edge of ``core_clk`` at which both
``warp_out_valid`` and ``warp_out_ready`` are high, and it moves one row of up
to four hits. After ``warp_out_valid`` rises, the block holds it, the data and
the header unchanged until the row is taken. A core reset is the only
exception.

The rows of a warp are sent in order, from row 0 to row ceil(n/4)-1, where n
is the number of hits in the warp. They follow in consecutive cycles while
``warp_out_ready`` is high. There may be idle cycles between warps. Warps
leave in the order in which they were launched.

Lane j of ``warp_out_data`` (bits 128j+127:128j) holds the record of the hit
at position 4 x row + j in the warp. A lane past the last hit of the warp is
driven to zero, and the lane mask tells you to ignore it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header bits
     - Field
   * - 15:0
     - Key of the warp
   * - 21:16
     - Number of hits in the warp, n, 1 to 32
   * - 24:22
     - Row number within the warp, 0 to 7
   * - 25
     - Last row of the warp
   * - 29:26
     - Lane valid mask of this row, bit 26+j for lane j
   * - 31:30
     - Launch reason, 0 for threshold, 1 for timeout, 2 for a full window,
       3 unused

What a warp contains
--------------------

Every accepted hit leaves in exactly one warp, unless a core reset discards
it. All hits of a warp carry the warp's key, and a warp holds 1 to 32 hits.
The order of the hits within a warp is free. A testbench should compare a
warp with the reference model as a set of records.

The key of a warp is the least key, in rank order under the base epoch, among
the hits whose keys had reached the partition roots when the launch decision
was taken. Hits still in the intake FIFO or in a refill queue at that moment
can leave after younger or greater keys. A warp is launched when its key has
at least THRESHOLD hits in the window, when the block has waited TIMEOUT core
cycles with a candidate present, or when the window has too few free slots or
the FIFO head waits for the base epoch. The launch rules in the specification
give the details, and the header's reason field and the launch counters tell
you which rule applied. The block launches the next warp no sooner than 11
core cycles after the previous one.

Register port
=============

The register port runs on ``reg_clk``. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold all four stable until
``reg_ack`` is high. ``reg_ack`` is high for exactly one cycle. For a read,
``reg_rdata`` is valid in that cycle, and for a write it is 0. If
``reg_req`` is high in the cycle after ``reg_ack``, the block treats it as a
new access, so drop ``reg_req`` in that cycle unless you start another access.
While ``reg_req`` is low, the block ignores ``reg_write``, ``reg_addr`` and
``reg_wdata``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - ``reg_ack``
   * - Read or write of ID, THRESHOLD, TIMEOUT or CONFIG_STATUS, and any
       access to an unmapped address
     - 1 or 2 ``reg_clk`` cycles after the first edge that samples
       ``reg_req`` high
   * - Read or write of a core register, 0x0010 to 0x0028 in release 1.0
       and 0x0010 to 0x002C in release 1.1
     - 4 ``reg_clk`` cycles after that edge while the register domain sees
       the core active, and 5 when the access starts in the cycle right
       after the acknowledge of another core-register access. Held while the
       register domain sees the core in reset, as described under resets.

Every core register is read-only, but a write to one still goes through the
core domain. It waits for the core exactly as a read does, and it is then
acknowledged and ignored. A write to ID or CONFIG_STATUS, the read-only
registers of the register domain, is acknowledged at once. In release 1.0,
0x002C is an unmapped address and answers in 1 or 2 cycles.

Register map
------------

Addresses are byte addresses. An unmapped address is acknowledged, reads 0 and
ignores writes. A write to a read-only register is acknowledged and ignored.
Bits that a register does not define read 0 and ignore writes.

The table gives the map of release 1.1. Release 1.0 differs in two rows. Its
ID reads 0x48535701, and 0x002C is unmapped in it, so it reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 12 34

   * - Address
     - Name
     - Access
     - Reset value
     - Domain
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x48535702
     - reg
     - Identification. Release 1.0 reads 0x48535701.
   * - 0x0004
     - THRESHOLD
     - RW, bits 5:0
     - 32
     - reg, copied to core
     - Launch threshold, in hits. 0 acts as 1.
   * - 0x0008
     - TIMEOUT
     - RW, bits 15:0
     - 1024
     - reg, copied to core
     - Launch timeout, in core cycles
   * - 0x000C
     - CONFIG_STATUS
     - RO
     - 0x00000001
     - reg
     - Bit 0 is 1 while a copy of THRESHOLD and TIMEOUT to the core is
       pending or in flight.
   * - 0x0010
     - HIT_COUNT
     - RO
     - 0
     - core
     - Hits accepted at the intake, two per transfer
   * - 0x0014
     - WARP_COUNT
     - RO
     - 0
     - core
     - Warps launched
   * - 0x0018
     - THRESHOLD_LAUNCHES
     - RO
     - 0
     - core
     - Warps launched by threshold
   * - 0x001C
     - TIMEOUT_LAUNCHES
     - RO
     - 0
     - core
     - Warps launched by timeout
   * - 0x0020
     - FULL_LAUNCHES
     - RO
     - 0
     - core
     - Warps launched because the window counted as full
   * - 0x0024
     - STALL_CYCLES
     - RO
     - 0
     - core
     - Core cycles with ``hit_in_valid`` high and ``hit_in_ready`` low
   * - 0x0028
     - WINDOW_STATUS
     - RO
     - 0
     - core
     - Window state, fields below
   * - 0x002C
     - WARP_STALL_CYCLES
     - RO
     - 0
     - core
     - Core cycles with ``warp_out_valid`` high and ``warp_out_ready`` low.
       Release 1.1 only, unmapped in release 1.0.

The reset value of a register is set by the reset of its domain. The core
counters are 32 bits wide, wrap round, and are cleared only by a core reset.
CONFIG_STATUS reads 1 after a register reset because the register domain
always sends its values after that reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - WINDOW_STATUS bits
     - Field
   * - 8:0
     - Live hits, dispatched to the partitions and not yet launched
   * - 11:9
     - Base epoch B
   * - 12
     - The window counts as full
   * - 13
     - Copy valid, the core holds a valid copy of THRESHOLD and TIMEOUT

When new settings take effect
-----------------------------

A write to THRESHOLD or TIMEOUT takes effect in the register domain at once,
so a read right after it returns the new value. The core uses the new value
once the register domain has copied it, which takes a few ``reg_clk`` cycles.
Until then the core launches under its previous copy. When CONFIG_STATUS
bit 0 reads 0 after your write, every later launch uses the values that you
wrote.

Warp port stall counter
-----------------------

In release 1.1, WARP_STALL_CYCLES shows how long finished warps wait for the
shader scheduler. It counts every rising edge of ``core_clk`` at which
``warp_out_valid`` is high and ``warp_out_ready`` is low, which is every cycle
in which a row is offered and not taken. Cycles in which ``warp_out_valid`` is
low are not counted, whatever ``warp_out_ready`` does. A row that waits for n
cycles adds exactly n.

The block registers the stall before it counts it, so the counter moves one
cycle after the edge that it counts. A read whose snapshot is taken in that
cycle does not yet include the last stalled edge. Once the port has been idle
or has taken a row, a read returns every stalled edge.

Like the other core counters, WARP_STALL_CYCLES is 32 bits wide, wraps round
to 0 after 0xFFFFFFFF, and is cleared only by a core reset. A register reset
does not change it. You read it through the same snapshot as the other core
registers, so an access to 0x002C behaves as one to STALL_CYCLES (0x0024) in
every case of this document, resets included.

Partition ports
===============

``hsw_partition`` is hardened once and placed four times. All its ports are on
``core_clk``. Each port has a register right at the pin inside the partition
and another one at the partition's pins in the top. Each port has 0.60 ns
outside and 0.40 ns inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - core
     - Synchronous reset from the top's register, active low, registered at
       the pin before use
   * - ``scan_en``
     - in
     - 1
     - core
     - Scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - core
     - Scan chain inputs, stitched at layout
   * - ``scan_out``
     - out
     - 4
     - core
     - Scan chain outputs, stitched at layout
   * - ``fill_valid``
     - in
     - 1
     - core
     - A refill hit
   * - ``fill_key``
     - in
     - 16
     - core
     - Key of the refill hit
   * - ``fill_record``
     - in
     - 128
     - core
     - Record of the refill hit
   * - ``fill_credit``
     - out
     - 1
     - core
     - Pulses for one cycle after each refill write into a bank
   * - ``win_valid``
     - in
     - 1
     - core
     - A broadcast, one cycle
   * - ``win_key``
     - in
     - 16
     - core
     - Winning key
   * - ``win_base``
     - in
     - 3
     - core
     - Current base epoch B, valid in every cycle
   * - ``win_quota``
     - in
     - 6
     - core
     - Number of entries this partition must extract, 0 to 32
   * - ``win_warp``
     - in
     - 3
     - core
     - Warp tag, the warp-buffer slot
   * - ``root_valid``
     - out
     - 1
     - core
     - The root key is valid
   * - ``root_key``
     - out
     - 16
     - core
     - Least valid key of the partition
   * - ``root_count``
     - out
     - 7
     - core
     - Number of valid entries with exactly ``root_key``, 1 to 64
   * - ``take_valid``
     - out
     - 1
     - core
     - One-cycle pulse, one per broadcast, also for a quota of 0
   * - ``take_bank0``
     - out
     - 6
     - core
     - Entries taken from bank 0 (even slots)
   * - ``take_bank1``
     - out
     - 6
     - core
     - Entries taken from bank 1 (odd slots)
   * - ``read0_grant``
     - in
     - 1
     - core
     - Grants one read of bank 0
   * - ``read0_valid``
     - out
     - 1
     - core
     - A record read from bank 0
   * - ``read0_record``
     - out
     - 128
     - core
     - The record
   * - ``read0_warp``
     - out
     - 3
     - core
     - Warp tag of the record
   * - ``read1_grant``, ``read1_valid``, ``read1_record``, ``read1_warp``
     - in, out, out, out
     - 1, 1, 128, 3
     - core
     - The same for bank 1

Partition transfer rules
------------------------

The partition ports have no ready signals. Each interface works by credits,
by fixed latency, or by a guarantee of the top.

Refill
   The top sends a hit with ``fill_valid`` only while it holds a credit for
   that partition. It starts with four credits, spends one per hit, and gets
   one back with each ``fill_credit`` pulse. The partition pulses
   ``fill_credit`` in the cycle after it writes a queue entry into a bank.
   The top also sends a hit only while its free count for that partition is
   at least 1, so the partition always has a free slot for it.

Broadcast
   ``win_valid`` is high for one cycle per launch, with ``win_key``,
   ``win_quota`` and ``win_warp``. The top never sends a quota larger than
   the number of matching entries. A partition that received one would take
   all its matches.
   ``win_base`` is valid in every cycle, not only with ``win_valid``.

Root
   The root port registers load in every cycle. A root that leaves the
   partition eight edges after a broadcast's E0 reflects the extraction of
   that broadcast.

Take report
   The partition pulses ``take_valid`` with the counts per bank exactly
   three cycles after it registers ``win_valid`` at its pins. The top sees
   the report at its input register at E5.

Read streams
   Each ``readN_grant`` asks for one read of bank N. The partition's
   ``readN_valid``, ``readN_record`` and ``readN_warp`` registers load two
   edges after it registers the grant at its pin, and the top's input
   register takes the record four edges after the top's grant register
   loaded. The partition reads the pending entries of the oldest warp
   first. The top never grants a bank in four consecutive cycles and never
   grants more reads than the take reports announced.

The table gives the edges at which the registers on both sides of the
boundary load, counted from the top's own register.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Top register
     - Partition pin register
     - Partition output register
     - Top input register
   * - Broadcast, E0
     - E1
     - Take report E4, root after the extraction E8
     - Take report E5, root E9
   * - Grant, Eg
     - Eg+1
     - Record Eg+3
     - Record Eg+4
   * - ``win_base``, Eb
     - Eb+1, used by tree nodes that load from Eb+2
     -
     -
   * - Refill, Ef
     - Ef+1
     - ``fill_credit`` at the bank write edge Ew, later than Ef+1
     - ``fill_credit`` Ew+1

A hit dispatched under a new base is registered by the top at Eb at the
earliest, so the base is always in the partition before the hit's leaf.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address or
resource. Where it says that the order is free, the design may take either
order, and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A register write and a counter read
     - The configuration copy and the counter read use independent channels.
       A counter read right after a THRESHOLD write may count launches taken
       under the old value or the new one. Wait for CONFIG_STATUS bit 0 to
       read 0 if you need every later launch to use the new value.
   * - A write to THRESHOLD or TIMEOUT while a copy is in flight
     - The copy in flight keeps the values it started with. The write marks a
       new copy as pending, and the newer values are sent after the current
       copy ends. CONFIG_STATUS bit 0 stays 1 until then.
   * - Several writes before a copy starts
     - The core gets the values current when the copy starts. Intermediate
       values may never reach the core. A copy always carries both
       THRESHOLD and TIMEOUT, so after writes to both the core can briefly use
       a new THRESHOLD with the old TIMEOUT.
   * - Two counter reads
     - Each read returns one coherent 32-bit snapshot, but two reads sample
       different cycles. WARP_COUNT can therefore differ from the sum of the
       three launch counters when you read them one after another.
   * - A refill and a granted read on one bank in the same cycle
     - The read wins. The refill uses the other bank when that bank has
       both a FREE slot and no read, and otherwise waits for a cycle without
       a read. The top leaves every bank at least one cycle in four without a
       grant.
   * - An extraction and a refill in one partition in the same cycle
     - They always touch different slots, and the tree replays both changes
       together.
   * - Two equal keys in one transfer
     - Both join the same warp if both are in the window at the launch and
       the warp's count allows. Of the hits of one key beyond 32, which go
       first is free.
   * - A broadcast meeting a refill of the same key
     - A refill written before the match may be extracted in place of an
       older entry of that key. The warp still has exactly n hits, and which
       entries they are is free. A refill written after the match stays for
       a later warp.
   * - The two hits of one pair
     - Hit 0 is dispatched first. Both may go in the same cycle, to two
       different partitions. Which of them reaches the window first is free.
   * - A launch while all eight warp slots are taken
     - No warp is launched. The hits wait in the window, and the intake
       stops when the window and the FIFO are full.
   * - A core reset during a register access
     - An access to ID, THRESHOLD, TIMEOUT or CONFIG_STATUS completes
       normally, and a written THRESHOLD or TIMEOUT reaches the core after
       the reset. An access to a core register (0x0010 to 0x002C), a read
       or a write, is restarted once the register domain sees the core
       active again. A read then returns a snapshot taken after the reset,
       and a write is acknowledged and ignored. An access that had already
       taken its snapshot before the register domain saw the reset can
       still complete with that snapshot, up to about three ``reg_clk``
       cycles after the core reset took effect.
   * - A core reset during a configuration copy
     - The core clears its copy-valid bit and asks for the values again. The
       copy completes after the reset.
   * - A register reset during intake and warp traffic
     - Traffic goes on under the core's old copy of THRESHOLD and TIMEOUT
       until the reset values arrive.
   * - A register reset during an access to a core register
     - The access ends without an acknowledge. If ``reg_req`` is still high
       after the reset, the block starts it again as a new access.

Resets
======

Each reset is asserted asynchronously at its pin and synchronized inside the
block. Both clocks must run while either reset is low. A release takes effect
once the pin has been sampled high at three edges. The logic then runs from
the fourth, even if the pin falls again in between, and a fall before the
third edge continues the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 64 ``core_clk`` cycles
     - Every hit in the block is discarded. B, the live counts, the core
       counters, WINDOW_STATUS and the valid bit of the core's copy of the
       configuration are cleared. The register domain keeps THRESHOLD and
       TIMEOUT and sends them again.
   * - ``reg_rst_n`` alone
     - 8 ``reg_clk`` cycles
     - THRESHOLD and TIMEOUT return to 32 and 1024, and an access in
       progress ends without an acknowledge. The core keeps working under its
       old copy until the register domain sends the reset values.
   * - Both
     - Each its own minimum, in any order and overlap
     - As both resets alone. The first warp is launched only after both have
       ended and the reset values have reached the core.

At the ports
------------

While the core domain is in reset, ``hit_in_ready`` and ``warp_out_valid``
are low. They are low no later than the fifth ``core_clk`` edge after
``core_rst_n`` falls. Every pair accepted up to then is discarded with the
other hits in the block, and a warp that was partly sent is never finished,
so you should drop it. While the register domain sees the core in reset, no
access to a core register (0x0010 to 0x002C), read or write, is acknowledged.
The other registers and the unmapped addresses answer as usual.

While the register domain is in reset, ``reg_ack`` stays low. Intake and warp
traffic are not affected.

After a reset ends
------------------

After ``core_rst_n`` rises, ``hit_in_ready`` may still be low in the first
cycles, and it is high within 8 ``core_clk`` cycles. Offer hits as usual and
transfer when ``hit_in_ready`` is high. The core asks for its configuration at
once, and ``warp_out_valid`` stays low until the copy has arrived, a warp has
been launched and all its records are in the warp buffer. WINDOW_STATUS bit 13
reads 1 once the copy has arrived. The counters read 0 until new traffic moves
them. An access to a core register that you start in the first cycle after
the release, a write included, is acknowledged once the register domain sees
the core active, which is a few ``reg_clk`` cycles later.

After ``reg_rst_n`` rises, an access that you start in the first cycle is held
until the register domain's synchronizer releases. The synchronized reset
rises at the third rising edge after the first edge that samples the pin high,
so the logic behind it runs from the fourth, and the access is then
acknowledged with its usual timing.
THRESHOLD reads 32, TIMEOUT reads 1024, and CONFIG_STATUS reads 1 until the
core has the reset values.

The synchronized reset of each domain falls no later than the fourth rising
edge of its clock after the pin falls, and it rises at the third rising edge
after the first edge that samples the pin high, so the logic behind it runs
from the fourth. ``test_mode`` holds both synchronized resets inactive.
