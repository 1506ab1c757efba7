Woodchuck-ATU specification
===========================

Woodchuck-ATU is the remote address translation unit of the accelerator's
scale-up endpoint. It maps a 48-bit global virtual address with a 7-bit
context to an 8-bit peer ID and a 40-bit peer physical address, for 64 KB and
512 MB pages, by walking three-level tables in fabric memory. The die holds
eight endpoints, each with one copy of this layout. The unit is one flat
layout on ASAP7, timed at 1.2 GHz at the slow corner (SS, 0.63 V, 100 C).
It is built with four TLB banks, which gives 110,029 synthesized cells and
37 SRAM macros, against the 83,000 cells that the plan estimated (see Units
for how the size was chosen).

What you see at the ports and registers is specified in the interface
document (Woodchuck-ATU interface). This document describes how the unit is
built, how it is placed and clocked, and how its main sizes and margins were
derived.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Content
   * - ``atu_port``
     - 4
     - two-entry request skid, 12-entry large-page cache in flops, bank hash,
       16 response slots with a hit write port and a miss-answer write port
   * - ``atu_crossbar``
     - 1
     - 4 x BANKS round-robin request crossbar, hit return registers, miss
       answer return with a round robin over banks at each port
   * - ``atu_tlb_bank``
     - BANKS
     - 8 ways x 128 sets, one 128x64 SRAM a way, valid and tree pseudo-LRU
       bits in flops, a 4-way compare (``atu_way_compare``) in each of its
       two channels, refill, invalidation scan
   * - ``atu_miss_queue``
     - BANKS
     - 8 entries, one request each; misses to one page share one walk
   * - ``atu_walker``
     - 1
     - 8 walks on the AXI4 read master, one ARID each, level-2 merging
   * - ``atu_walk_cache``
     - 1
     - 4 ways x 256 sets, one 256x64 SRAM a way, level-1 and level-2
       pointers, valid bits in flops
   * - ``atu_context_table``
     - 1
     - one 128x64 SRAM with the level-1 table base of each context, 128
       valid bits in flops on the cfg reset
   * - ``atu_shootdown``
     - 1
     - command sequencing, invalidation, drain tracking, acknowledge
   * - ``atu_cfg``
     - 1
     - AXI4-Lite slave on ``cfg_clk``, registers, fault log
   * - ``atu_clocks``
     - 1
     - ``cfg_clk`` divider, ``cfg_clk_phase``, the two reset synchronizers
   * - wrappers
     - 
     - ``atu_sram_128x64``, ``atu_sram_256x64``, ``atu_clock_gate``,
       ``atu_reset_sync``

The sizing parameter ``BANKS`` is the number of TLB banks, 2 to 4. Three
banks are not built, because no whole address bit would be implied by the
hash and the entry would no longer fit one 64-bit word.

The unit is built at 4 banks: 32 TLB ways, 4 walk-cache ways and the
context table, 37 SRAMs, serving four translations a cycle on
conflict-free hits. The first full synthesis at 4 banks, before register
clock gating, gave 129,770 cells (18,084 um2 of cells), 1.56 times the
planned 83,000 and beyond the 110,000 synthesized cells that one sign-off
level fits on the build machine, so releases 1.0 to 1.3 were built at 2
banks (about 92,000 cells and 21 SRAMs, two translations a cycle). Most of
the excess was register cost: ASAP7 flops have an inverted output only and
no enable, so each of the 25,600 registers at 4 banks brought an inverter
and a hold multiplexer.

With register clock gating (release 1.3), synthesis gives 77,150 cells at 2
banks and 110,029 at 4 banks (16,621 um2 of cells, 26,280 registers, 370
clock gates). The four-bank trial layout (run 14) routed at those figures,
and a whole sign-off run on it completed within the build machine's memory
and time-outs, so release 2.0 moves to 4 banks as its one design. The
planned size of 83,000 cells is corrected to the measured one; nothing is
added or removed to meet it. ``BANKS=2`` remains a build of the flow, with
its own outline, and is not signed off against the four-bank limits.

Entries
-------

A TLB entry is one 64-bit SRAM word. It holds the context and VA[47:24] as
the tag (31 bits), the peer (8), the frame PA[39:16] (24) and the writable
bit. The bank and the set supply the remaining page bits, so the bank, the
set and the tag together identify a 64 KB page at both sizes of ``BANKS``.

.. list-table::
   :header-rows: 1

   * - TLB word bits
     - Field
   * - [63:57]
     - context
   * - [56:33]
     - VA[47:24]
   * - [32:25]
     - peer
   * - [24:1]
     - PA[39:16]
   * - [0]
     - writable

A large-page cache entry is held in flops: valid, context, VA[47:29], peer,
PA[39:29] and writable. A refill overwrites the entry that already holds its
page, else an invalid entry, else the entry that a round-robin pointer
names. A walk-cache word holds the level (1 bit), the context, VA[47:29] and
the next table base [47:16]. A level-1 pointer uses only VA[47:42].

Hit pipeline
------------

A hit answers exactly 7 cycles after the request is accepted, whether it hit
the large-page cache or a bank. Edge E0 is the edge at which the request is
accepted.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work in the cycle before the edge
   * - E1
     - port
     - large-page compare (12 entries), bank hash
   * - E2
     - crossbar
     - round robin for each bank; the winner enters the bank's crossbar register
   * - E3
     - bank
     - the request crosses the die; every way samples the set index; valid
       and LRU bits are read
   * - E4
     - bank
     - 8-way tag compare against the SRAM data, one-hot select
   * - E5
     - bank
     - permission check, LRU update, miss detection
   * - E6
     - crossbar
     - result returns west to the port
   * - E7
     - port
     - response register, ``rsp_valid`` rises

A large-page hit skips the crossbar and passes through a 6-stage delay line
in the port, so each port receives at most one hit a cycle. The E3 to E4
cycle carries the SRAM read (218 ps at the typical corner, plus the 10%
derate of a typical-only view), the 31-bit compare and the one-hot select of
a 64-bit word. That leaves about 300 ps of logic after 25 ps of uncertainty
and the flop's setup time.

The response slots hold the hits in flight, the credit loop and a reserve for
outstanding misses. Stored responses leave before a newly arriving hit, so a
stream of hits never starves a miss answer. ``req_ready`` is registered from
the skid occupancy and the free slots, so a request that loses arbitration
never drops the one behind it.

The stalls are exactly these. A request that loses arbitration waits at E1
and fills the skid, and its port lowers ready. A bank takes no grant in a
cycle that a refill write or an invalidation scan read claims, nor while
its free miss-queue entries could not take a miss from each request in its
pipeline (E3 to E5) and from the grant itself. The bank's ready is a
register, so the grant is counted only when ready is high. A port takes no request without a
free response slot.

The bypasses are exactly these. An LRU update still in flight (E3 to E5) is
forwarded to a later lookup of the same set. A lookup that misses in a set
that a refill wrote after the lookup's read is compared with that refill,
and a match counts as a hit with the refill's data, so no page is walked or
written twice. The same bypass covers a miss whose page's miss-queue entry
completes in the same cycle, so no miss joins an entry that is being freed.
A completion of an old walk writes nothing and is excluded from this bypass,
so a miss that meets it starts a new walk. A page is held in at most one way
of a set.

The protocol models settled the following ordering rules, which the bank
must keep.

- A walk result stays in its miss-queue entry until its refill has been
  written, and the entry is freed at that write. The waiters are answered
  from the time the result arrives.
- A miss at E5 is compared with three refills: the one written after its
  read, the one held and not yet written, and the one arriving from the
  walker in that cycle. A match is a hit and updates no LRU bits.
- At the edge where a shootdown marks walks old, every walk in flight counts
  as old for a miss decided at that edge, and so does a result that arrived
  in the cycle before it.
- A held refill that has not been written by that edge is dropped. A refill
  written at that edge is kept, because the invalidation that follows clears
  it.
- If an invalidation clear and a refill write reach the same way at one
  edge, the write wins.
- A request accepted at the edge where the invalidation ends is counted in
  the acknowledge snapshot.
- A refill write takes the first free edge, ahead of a pending scan read.

Miss, walk and refill
---------------------

A miss takes a free miss-queue entry. When an entry that is not old already
waits for the same page, the new entry is linked to it and shares its walk.
The first entry of a page sends the walk request. While the walk enable is 0
every new miss is answered with a translation fault at once, also one on a
page that a walk in flight is reading, and no walk issues its first read.
When the enable falls, an entry that the walker has not taken is answered
the same way with every entry linked to it, and the walk request register
is emptied. The walker ends each walk that has issued no read with a
translation fault, in the cycle after the fall or, for a walk that waits
for the context table or the walk cache, when the answer arrives. A
follower counts as having issued no read until its own level-3 read. None
of these faults is logged. A walk that has issued a read goes on and
answers its waiters.

The walker takes up to eight walks. A walk reads the context table, then the
walk cache (a level-2 pointer skips to level 3, a level-1 pointer to level
2), then issues one AXI read a level. A walk whose context and VA[47:29]
match a walk that is not old and has not yet had its level-2 outcome follows
that walk instead of reading on its own. The follower takes the leader's
outcome one cycle after the leader (a fault, a 512 MB block, or the level-3
table base, after which it makes its own level-3 read). Walks merge at any
stage before the level-2 outcome, not only during the level-2 read, because
misses to one 512 MB page from several banks arrive within a few cycles of
each other. A 64 KB result refills the lowest-numbered invalid way of its
set, or else the way that the set's 7-bit tree pseudo-LRU points to (every
hit and refill turns each node on the way's path away from it), and answers
every linked entry, one a cycle. A 512 MB
result answers every linked entry with a refill of the large-page cache of
its port. A fault is answered with its status and written to the fault log,
and nothing is refilled. An AXI error response gives the bus-error status.

Shootdown
---------

Commands are taken one at a time, in order. In the cycle after a command is
taken, every walk in flight and every refill not yet written is marked old,
the whole walk cache is cleared, and every large-page cache entry in scope is
cleared. An old walk answers its waiters but refills nothing (TLB, large-page
cache or walk cache) and takes no new waiter. Walks that start later read the
updated tables and refill as usual.

The banks then invalidate the TLB entries in scope. An all command clears
every valid bit in one cycle. A context command scans the 128 sets of each
bank, in parallel across banks, reading all ways of a set in one bank cycle.
A page command reads one set of one bank. At the edge where the last bank
finishes, the engine takes a snapshot of the busy response slots of every
port. The acknowledge is raised once every slot in the snapshot has completed
its response handshake and no old walk remains.

Clocks
------

``core_clk`` enters at the middle of the south edge. ``cfg_clk`` is
``core_clk`` through one ``atu_clock_gate`` whose enable toggles every cycle.
The SDC defines it as a generated clock with edges 1, 2 and 5 on the gate
output. Paths between the two clocks are timed in one cycle of ``core_clk``,
with no exception, because every ``cfg_clk`` edge is a ``core_clk`` edge.
``cfg_clk_phase`` is a registered output that is high in the core cycle that
ends with a ``cfg_clk`` rising edge.

In shift mode ``scan_en`` opens every clock gate, so the whole design is one
domain at 10 ns.

The divider enable is forced to a known phase only while both resets are
asserted together. While that lasts the gate is held open, so ``cfg_clk`` runs
at the core rate and the configuration logic sees its reset. A reset of one
domain alone never stops ``cfg_clk`` or changes its rate, and the cfg reset
synchronizer always has its clock.

The SRAM clock pins are disconnected before clock tree synthesis and hung on
the register tree afterwards, each on a leaf near its pin. The tree reaches
26,280 flops, 318 of them on ``cfg_clk``, and the 37 SRAM clock pins, and
15,556 of the flops sit behind the 370 register clock gates. The targets are
60 ps of skew within each domain and between them, counted over flops and
SRAM clock pins with the macro's internal clock delay from its Liberty view,
and an insertion delay of at most 380 ps on ``core_clk`` and 450 ps on
``cfg_clk`` at the slow corner. The kit's views state no internal clock
delay for either SRAM, so that delay is counted as zero, and every figure
that includes the SRAM pins is an estimate.

On the layout of run 15 the slow corner gives 36.9 ps of skew and 269.9 ps
of insertion on ``core_clk``, 9.4 ps and 255.9 ps on ``cfg_clk``, and 36.9 ps
between the two. The SRAM clock pins see 248.0 to 269.9 ps, and the latest
of them (way 2 of bank 3) sets the insertion of ``core_clk``. The worst slew
at a flop behind a clock gate is 40.7 ps. At two banks (release 1.3, run 12)
the same tree gave 34.7 ps of skew and 246.7 ps of insertion on
``core_clk``, so the longer strips and the 16 further SRAMs cost about
23 ps of insertion and 2 ps of skew. The integration notes give the fast
corner and the enable slack of the gates (Woodchuck-ATU integration notes,
Clocks).

Register clock gating
---------------------

ASAP7 flops have an inverted output and no enable, so a register that holds
its value needs a hold multiplexer in front of every bit. A register whose
bits load under one shared enable takes its clock from its own
``atu_clock_gate`` instead. The gate removes the multiplexers, and the clock
pins behind it stop while the register holds.

A group is gated when it is at least the break-even width. The gate
(``ICGx1_ASAP7_75t_R``) is 0.262 um2 against 0.117 um2 for the ``AO32x1``
that holds one bit, so a gate pays for itself in area from 3 bits. Its clock
pin (2.06 fF) toggles every cycle, where a flop's clock pin is 0.45 fF, so a
group that seldom loads saves clock power from 5 bits. The break-even width
is therefore 5 bits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Bits
     - Gates
     - Enable
   * - ``atu_port``
     - large-page cache entry
     - 46
     - 12 a port
     - refill of that entry
   * - ``atu_port``
     - response slot tag
     - 8
     - 16 a port
     - the slot is the lowest free one
   * - ``atu_port``
     - stored response
     - 50
     - 16 a port
     - a hit or a miss answer for that slot
   * - ``atu_port``
     - skid head, skid tail, issue register
     - 62, 62, 64
     - 3 a port
     - the skid count and the issue advance
   * - ``atu_port``
     - large-page hit delay stage
     - 54
     - 6 a port
     - the stage's valid input
   * - ``atu_crossbar``
     - bank request, hit result, miss answer
     - 62, 54, 101
     - 2, 4, 4
     - the grant or the valid of the register
   * - ``atu_tlb_bank``
     - stage 3 request, stage 4, result
     - 62, 103, 56
     - 3 a bank
     - the valid of the stage before
   * - ``atu_tlb_bank``
     - shootdown command copy, refill word, victim set and way, clear
     - 41, 67, 15, 11, 16
     - 5 a bank
     - the stage flags of the invalidation and the refill
   * - ``atu_miss_queue``
     - entry request, entry result
     - 65, 36
     - 16 a bank
     - allocation, and the capture of the walk result
   * - ``atu_miss_queue``
     - walk request, answer
     - 44, 100
     - 2 a bank
     - the request and answer loads
   * - ``atu_walker``
     - walk slot request, table base, leaf
     - 44, 32, 34
     - 24
     - the start of a walk and the registered read beat
   * - ``atu_walker``
     - context read, cache lookup, cache fill, result
     - 10, 30, 59, 85
     - 4
     - the read, lookup, fill and result strobes
   * - ``atu_walk_cache``, ``atu_context_table``
     - lookup key, answer base, read index, read base, command read
     - 27, 32, 7, 32, 32
     - 5
     - the lookup and read strobes
   * - ``atu_shootdown``
     - drain set
     - 64
     - 1
     - the end of the invalidation
   * - ``atu_cfg``
     - context index, context base (two halves), command, clear index,
       fault record, read data
     - 7, 32, 41, 7, 43, 32
     - 7
     - the register's write decode, a finished context read, a fault or the
       read address

These registers stay on multiplexers:

- The valid and pseudo-LRU bits, because a flash invalidation clears bits
  that a fill sets in the same set, and the handshake state, the counters,
  the round-robin pointers and the reset synchronizers.
- Registers whose load depends on a port input in the same cycle: the
  response data (``rq<p>_rsp_ready``), the shootdown command
  (``sd_cmd_valid``), the AXI4-Lite address and write data registers (the
  channel valids) and the walk-master address (``wm_arready``). Registering
  the event first would change the handshake at the port.
- The refill flag of a miss answer, which a shootdown clears while the rest
  of the answer holds.

A register that a reset clears has its gate enabled while that reset is
asserted, so its clear is never held off by its own gate. An enable comes
from flops or from logic after them, because the gate closes at its own
clock edge, which arrives earlier than the flops' edge by the tree below the
gate. The ``test_enable`` of every gate is ``scan_en``, so every chain flop is
clocked while the chains shift. The gate's latch is no scan cell, and it
holds a known value after the first low phase of its clock once its enable
is known after reset. SRAM clock pins are never gated, since each macro has
its own enable.

The ``cfg_clk`` registers sit behind two gates in series, the divider and
their own. They are balanced against ``core_clk`` like every other endpoint,
and no timing exception is added. The gates are placed beside their groups
and the tree is built through them. Skew and insertion delay count gated and
ungated flops and the SRAM clock pins together, and the clock report lists
every gate with its fanout and its enable slack.

Each flop still drives an inverter where its value feeds another register, a
port, an SRAM pin or logic that takes the true value. Synthesis keeps every
register at the value of the RTL, since sign-off pairs registers with the
RTL by name, and the flop's only output is the complement.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
``atu_reset_sync`` in its own domain, followed by two plain flops. The logic
behind it uses the result as a synchronous reset. The plain flops make the
assertion clocked too, so every flop of a domain enters reset at the same
edge, and a write in progress cannot be split by a reset that reaches its
address and its enable at different edges. In ``scan_mode`` the synchronizer
is bypassed.

A core reset alone clears every translation structure, the walker and the
shootdown engine, lowers every ready behind them, and keeps the
configuration (the context valid bits included). The peers on ``core_clk``
are reset with it, so reads outstanding on the walk master are abandoned. A
cfg reset alone returns the AXI4-Lite slave and the registers to their reset
values and keeps the translation state. The minimum lengths in the interface
document cover the synchronizer (2 edges), the plain stages (2 edges), one
edge of reset in every flop, and the four-phase context command handshake.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Load
   * - ``rq<p>_*``
     - ``core_clk``
     - 333 ps
     - 4 fF
   * - ``wm_*``, ``sd_*``
     - ``core_clk``
     - 417 ps
     - 10 fF
   * - ``csr_*``
     - ``cfg_clk``
     - 833 ps
     - 4 fF
   * - ``cfg_clk_phase``
     - ``core_clk``
     - 417 ps
     - 4 fF
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``core_clk`` at 10 ns
     - 3 ns
     - 4 fF

``scan_mode`` and ``scan_en`` are held constant by case analysis in both
modes, so they have no budget and are not timed.

Every input is driven by a ``BUFx2_ASAP7_75t_R``. The delays count from the
mean clock arrival at the unit's registers, so the neighbours time their
side against the same clock reference whatever insertion delay the tree has
at a corner. Every output but bit 1 of ``csr_rresp`` and ``csr_bresp``, which is
decoded from the held address register, is driven from a register, and every ready
is registered, so each budget leaves one whole register-to-pin or
pin-to-register stage. On a request port that is 833 - 333 - 25 = 475 ps
for the clock to output of the register, the output buffer and the wire to
the west edge.
``cfg_clk_phase`` changes at every core edge and is timed on ``core_clk``,
because against the 833 ps AXI4-Lite budget it would have no time left.

Floorplan
---------

The outline follows from the measured area of the gated synthesis at four
banks: 16,621 um2 of cells (110,029 cells, by LEF outline) and 14,727 um2 of
macros (33 x 361.15 um2 and 4 x 702.24 um2). At 62% starting utilization,
counted as cell and macro area over core area, they need 50,562 um2, or
284.43 x 177.77 um at 1.6:1. The outline is snapped up to the site and
track grid (0.432 um across, 2.16 um up) at 284.688 x 179.28 um, 51,039 um2
with an aspect of 1.588. It is set in ``flow/settings.tcl`` and held by the
locked limits as the goal ``die_area_um2`` of at most 51,039 um2.
Sign-off measures 51,038.9 um2 on the layout of run 15.

The keep-out for the endpoint's thermal and process monitor is 24 x 24 um
on every layer, centered on the vertical midline a third of the die height
down from the north edge, at x 130.344 to 154.344 um and y 107.52 to
131.52 um.

The two-bank unit of release 1.3 took its outline the same way from
12,895 um2 of cells and 8,948.5 um2 of macros. It measured 237.6 x
149.04 um, with the keep-out at x 106.8 to 130.8 um and y 87.36 to
111.36 um, and the settings keep that outline for a build with
``BANKS=2``.

Core margin
~~~~~~~~~~~

The core stands inside the die, so that no shape of the block reaches past
the outline. Two rules of the kit set the margin. The M1 and M2 rails are
18 nm wide and centered on the row edges, so the outermost rails reach 9 nm
past the core. The shapes that come nearest the edge are the rails and the
via stacks at the edge rails, and no layer asks more than 40 nm between
narrow shapes (M8 and M9), so that a shape of an abutting block or of the
chip's grid may stand right at the outline. The margin must therefore be at
least 49 nm. The 2 um straps of the M8 and M9 mesh need 1 um to a wide
shape, and keep 1.1 um from the outline on their own (Power grid). The
margin is rounded up to the grids that count from the die's origin: 0.432
um across (sites, and the M1, M3 and M5 tracks) and one row of 0.27 um up
(rows, and the M2 track pattern).

The core is thus 283.824 x 178.74 um at (0.432, 0.27) um, and the
synthesized cells and macros fill 61.79% of it, within the plan's 62 +- 1%.
The floorplan stops on a netlist that fills more than 63%. With the same
margin the two-bank core was 236.736 x 148.5 um, filled to 62.6% in
release 1.2 and to 58.9% after clock gating in release 1.3. Pins stay on
the die edge. Rows, macros, taps, fill and every grid shape lie in the
core, apart from the edge rails' 9 nm and the landing pads of the via
stacks on them (27 nm), which stay more than 0.24 um inside the outline.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in two strips, two macros high, at the north and south
core edges. The north strip holds banks 0 and 1 and the south strip banks 2
and 3. Each bank is two facing pairs of SRAM columns, each column two
macros high, with the pins of both columns toward the channel between
them, and neighbouring pairs abut back to back. Ways 0 to 3 form the west
pair of a bank and ways 4 to 7 the east pair, so that each channel holds
the compare of the four ways whose pins face it. From the west, each strip
holds bank 0 or 2 next to the ports, then bank 1 or 3 across the midline,
then a walk-cache pair next to the walker. A strip is thus ten SRAM columns
of 16.72 um and five channels, with no gap. The context table, one 128x64
SRAM of 16.72 x 21.6 um, stands at the east end of the middle band, 8.64 um
in from the core's east edge, at x 258.896 to 275.616 um and y 78.816 to
100.416 um.

Both strips use the columns below.

.. list-table::
   :header-rows: 1

   * - Pair
     - SRAM columns, x (um)
     - Channel, x (um)
     - Channel width
   * - bank 0 or 2, ways 0 to 3
     - 0.432 to 17.152, 48.668 to 65.388
     - 17.152 to 48.668
     - 31.516 um
   * - bank 0 or 2, ways 4 to 7
     - 65.388 to 82.108, 113.624 to 130.344
     - 82.108 to 113.624
     - 31.516 um
   * - bank 1 or 3, ways 0 to 3
     - 130.344 to 147.064, 164.928 to 181.648
     - 147.064 to 164.928
     - 17.864 um
   * - bank 1 or 3, ways 4 to 7
     - 181.648 to 198.368, 216.232 to 232.952
     - 198.368 to 216.232
     - 17.864 um
   * - walk cache, ways 0 and 1 (north), 2 and 3 (south)
     - 232.952 to 249.672, 267.536 to 284.256
     - 249.672 to 267.536
     - 17.864 um

The bank rows lie at y 133.608 to 155.208 and 157.392 to 178.992 um in the
north strip and at y 0.312 to 21.912 and 24.096 to 45.696 um in the south
strip. A walk-cache macro (42.0 um high) fills the height of its strip on
its own. The middle band between the strips runs from y 45.696 to
133.608 um.

An SRAM's pins lie on one edge: read data in the lower part (9.1 um of a
128x64 macro, 18.2 um of a 256x64 macro), write data above it, then the
address, control and clock. The southern row of each strip is flipped north
to south (R180 and MX in place of MY and R0), so that the read data of all
four SRAMs of a pair leave near the middle of the strip. Both walk-cache
pairs keep MY and R0. Flipped, the south pair would read toward the walker,
but its clock pins would lie at the core edge, far from any register leaf
of the clock tree, and the long leaf wires broke the clock slew limit.
Each channel compares its four ways in the cycle after the read, with the
set's four valid bits of that half read with the set, and returns four
match bits and the selected peer, frame and writable bit (37 bits). Only
these cross the SRAM columns to the bank control, where only M6 runs east
to west over the macros, in place of the 256 read-data bits of four ways
that crossed to one 8-way compare up to release 1.2. The two rows of a
strip stand 2.184 um apart, a routing channel with no row in it at the
height where those wires cross: the two macro halos of 1.08 um, plus 24 nm,
since a flipped macro stands half an M4 track off the grid of an unflipped
one to keep its pins on the tracks.

The keep-out lies just south of the north strip, whose lower row begins
2.088 um above it, so no bank has to end short of it and the strips need
no gap. That clearance holds while the die is at least 3 x (0.27 + 45.384
+ 12) = 172.96 um high. The keep-out's north edge lies 12 um above two
thirds of the die height, and the strip of 45.384 um (two rows of 21.6 um
and the 2.184 um row gap) stands below the north core margin of 0.27 um. The floorplan
check fails a four-bank die under that floor
(``tests/cases/settings_low_die.tcl``). Rows stop 2.16 um short of the
keep-out, which leaves its corners to the routes that turn around it.

Spread evenly, the ten columns would stand at a pair pitch of a fifth of
the core width and put the channel of bank 1's west pair right over the
keep-out. Every wire of that channel then had to leave through the 2.1 um
between the keep-out and the strip, and global routing ended 127 tracks
over, 82 of them at the keep-out's north corners (run 14). Bank 1's west
pair therefore starts at the keep-out's west edge (x 130.344 um), so that
its west SRAM column stands over most of the keep-out and 10.584 um of its
channel's mouth (x 154.344 to 164.928 um) stays open east of it. The two
pairs of bank 0 share the strip west of the keep-out at a pitch of
64.956 um, and the two pairs of bank 1 and the walk-cache pair share the
rest at 51.304 um, which gives channels of 31.516 um west of the keep-out
and 17.864 um from there east. A pair that started one SRAM column short
of the keep-out's east edge opened its channel fully, but narrowed the
channels east of it to 15.4 um and left 41 tracks over (run 14). A channel
of 17.864 um holds the 4-way compare of a pair and about five hold buffers
for each SRAM input, and the floorplan check holds every channel to at
least 15 um.

At two banks (release 1.3) the keep-out reached into the north strip. The
bank there ended 7 um short of the keep-out, which set each facing pair to
49.4 um and the channels to 15.98 um, and the north strip had an 88 um gap
around the keep-out. The settings still take that rule wherever the
keep-out reaches the strip.

A bank's write data and address reach the eight SRAMs of both its pairs,
so each bit would cross the two SRAM columns between the channels. Over the
outer row those pins lie against the core edge, and 64 write-data bits
crossing there on M6 overflowed the global route. After global placement
each such net gets a buffer in each channel, at the inner row's pins, so
that the bits cross in the middle band and run down the channels (run 10).
At four banks that splits 150 nets into 300 channel buffers. The repairs
keep these buffers and their nets, and hold buffers go ahead of them, since
the repairs otherwise rebuilt each net as one tree across the SRAM columns
(run 12).

Global placement aims at a density of 0.55, which the placer raises to
0.59 at four banks (0.57 at two). The gated registers have no hold
multiplexer to tie them to their control logic, so they settle nearer their
data and meet in the middle band, whose east-west routes pass south of the
keep-out or through the 2.1 um north of it. A soft blockage holds a 12 um
ring around the keep-out's west, south and east sides to 40% of cells
during global placement and is removed after it. At two banks, 0.65
without the ring left 195 tracks over at global routing, and 0.55 with the
ring 22 (run 12).

A second soft blockage, also read only by global placement, holds the
corner north of the context table to 55% of cells. It reaches from 8 um
west of the context table to the core's east edge and from the table's
north edge to the north strip (x 250.896 to 284.256 um, y 100.416 to
133.608 um). The walk cache's 1,024 valid bits and their two 256-way read
multiplexers gather in that corner, between the context table, the east
edge and the north walk-cache pair, and crowded M6 there. Without the
blockage global routing ended 34 tracks over, and with it 5. A limit of
45% left 3 but cost the walk cache's enable paths, which read the valid
bits, 32 ps of setup. Padding the valid flops by two sites instead left 46
tracks over.
With both blockages and without the spares the flow ends at +27.2 ps of
setup at the slow corner and +7.9 ps of hold, by its own timer.

The middle band holds, from west to east, the ports (port 0 at the north),
the crossbar, the bank control beside each bank, the shootdown engine, and
the walker at the east edge. The AXI4-Lite slave and the clock divider sit
near the midline. The crossbar and the return registers stay at the west
for every bank. In run 14 the E3 paths to the far pairs of banks 1 and 3
kept more than 220 ps of setup and the E6 paths of every bank more than
260 ps, so none of these registers was moved toward the midline.

Pins: the west edge carries the request ports 0 to 3 from north to south,
each in a quarter of the middle band's height (y 45.70 to 133.61 um), the
east edge the walk master and the shootdown port over the same height, and
the south edge the AXI4-Lite port, the clock (at the middle of the edge),
the resets, ``cfg_clk_phase`` and scan. The north edge carries no pins.
South pins keep 0.3 um away from every M7 rail strap, whose via stack
reaches the bottom rail, and the two pins of each scan chain sit on the
open stretch of the south edge nearest the slice of the core that the chain
covers. Every switching port is buffered at placement, and the net between
the port and its buffer is kept through every repair, because a repair once
removed the input buffer of ``sd_cmd_valid`` and left the port on an AND4
input (run 14). The ECO stage reports any bare port, and found none on the
layout of run 15. The integration notes give every pin position
(Woodchuck-ATU integration notes, Pins).

Run 08 in ``runs/`` gives the trials behind the flipped rows, the row gap,
the inset of the context table and the halo of the keep-out, and run 14
the trials behind the four-bank columns.

Monitor corridor
~~~~~~~~~~~~~~~~

The monitor's wiring is the chip's, and reaches the keep-out through a
corridor from its north side to the north edge of the die: x 141.552 to
143.6 um, y 131.52 to 179.28 um, on M5 and M7. These are the two upper
signal layers that run north to south, and both have less resistance than
M3. The block has no wire, grid shape or pin on M5 or M7 in the corridor,
and the abstract leaves it open on those layers. Under it the block keeps
its cells and its wires on M1 to M4 and M6, and the M8 and M9 mesh covers
it. The corridor crosses the north strip over the west SRAM column of
bank 1 (ways 0 and 2), which obstructs only M1 to M4.

The monitor needs 16 tracks on each layer. The corridor is 32 M7 tracks
(2.048 um) wide, with its edges halfway between M7 tracks. With the 72 nm
that a wire needs from a wide obstruction, 30 M7 and 39 M5 tracks are
usable in the views of run 15, which leaves room for wider or shielded
wires. It lies between two M7 rail straps 3.392 um apart, so that no strap
is cut for it.

The corridor's place follows from the grid. It is centred between the two
M7 rail straps on either side of the vertical midline (x 140.88 and
144.272 um), which gives x 141.552 to 143.6 um. On the two-bank outline the
same rule gave x 117.808 to 119.856 um.

Spare cells
~~~~~~~~~~~

Spare cells are the reserve for fixes made in metal alone, with the base
layers of the release frozen. They are the one exception to the rules that
every cell serves the function and that every flop but the reset
synchronizers is on a scan chain. Every spare is named with the prefix
``spare_``, followed by its cluster and its kind (``spare_band12_nand``), so
that the scan, cell-share and equivalence scripts find them by name. The
spares stage (``flow/spares.tcl``) creates them after global placement and
the scan stitch, and before detailed placement and the clock tree, and
writes their list to ``build/atu/spares.txt``. Synthesized cells are
unchanged.

Release 2.2 was made with 30 of them, as a metal-only ECO on the release
2.1 layout, and its method and scripts are described with its patches in
``eco/``. A cluster holds a general mix, not one chosen for a known change. Every
input is tied, to the cluster's own tie cells, at the value that lets the
gate's other inputs through, so that a fix cuts and connects only the
inputs that it uses. Every output is open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs tied
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - none, they drive the ties of their cluster
   * - inverters
     - ``INVx1``, ``INVx4``
     - low
   * - buffers
     - ``BUFx2``, ``BUFx4``
     - low
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - NAND high, NOR low
   * - AND-OR, OR-AND
     - ``AO21x1``, ``OA21x2``
     - the AND inputs high, the OR inputs low
   * - XOR, XNOR
     - ``XOR2x2``, ``XNOR2x2``
     - low
   * - flops
     - two ``SDFHx1``
     - D, SI and SE low

All cells are RVT, as most of the design's cells are, because a fix in
metal cannot change a threshold voltage. The flops take the scan flop type
that most of the design's flops have, found by query. The small inverter
and buffer serve logic and hold fixes, the large ones a load that a fix
adds to a net.

The combinational spares, the tie cells and the tie nets are dont-touch, so
that no repair resizes, buffers or removes them. The flops are not, because
the tree builder stops on a dont-touch flop. Their pins connect as follows.

- The clock pin joins the ungated ``core_clk`` net, the net of the port,
  before the tree is built. Every spare flop is therefore a sink of the
  ungated ``core_clk`` tree, so that a fix that takes one into the logic
  changes no clock sink, and skew, insertion delay and clock slew are
  measured with the spare flops in. An ungated flop can serve any register
  of ``core_clk``, with its enable built from spare gates.
- ``SDFHx1`` has no reset pin, like every scan flop of the design, whose
  resets are synchronous through their data logic. A fix that needs a
  reset takes the domain's synchronized reset into D through a spare
  AND-OR gate, as the design's own registers do.
- D, SI and SE are tied low. The flop then loads 0 at every edge in both
  modes, so its state is known one edge after the clock starts and its
  output never switches. SE and SI stay off the scan enable tree and the
  chains, which keeps 74 loads off ``scan_en`` and the 16 chains within one
  flop of each other over the functional flops. A fix that takes a spare
  flop into the logic connects D, and joins SE to the nearest ``scan_en``
  buffer and SI and QN into a chain to keep the flop testable.

The clusters stand where fixes can be reached from every row. Each of the
ten channels between macro columns holds one cluster on its centre line,
near its outer end, and the middle band holds a square grid of clusters.
The channels' rows reach 45.4 um (42.0 um beside the walk cache) from the
band into the strips. A grid over the whole core would leave one channel
of each strip without a cluster, since no offset of a 30 um grid falls in
all three channels east of the keep-out, and their outer ends would lie
about 44 um from the nearest cluster. No cluster stands in a macro halo,
the keep-out with its 2.16 um halo, the 12 um ring around it that global
placement holds to 40% of cells, the corner north of the context table
that it holds to 55%, or the monitor corridor. A cluster whose
point falls in one of these, or within a row or 20 sites of one, moves to
the nearest free row position, so that detailed placement cannot push a
spare into it. The
stage finds rows, macros and their halos, the keep-out and the corridor in
the database.

The grid pitch follows from the distance that a fix may travel. A spare
that is put into a path adds its own delay and the wire out to it and
back. By the plan's estimate that is 40 ps at 44 um from a cluster at the
slow corner, or about 0.9 ps per um, against 31.7 ps of setup slack in
release 2.0. A
square grid of pitch P leaves no point between four grid points farther
than P / sqrt(2) from one of them, 22.6 um at 32 um. The band has rows
over 283.8 x 85.8 um between the strips' halos, and a pitch of 32 um
places 9 columns and 3 rows, centred, with the outer rows 10.9 um inside
the band, so that they also reach the mouths of the channels. A pitch of
30 um would take 10 columns and place the outer rows 12.9 um inside the
band, farther from the channel mouths, for three more clusters. Eight of
the 27 points fall in blocked areas or their margins: the one on the
context table moves 7.4 um east of it, the one in the corner north of it
moves 12.4 um out of the corner, the one in the keep-out moves 14.4 um
north into the mouth of the channel of bank 1's west pair, the one just
south of the keep-out moves 2.6 um south out of its ring, and the four on
the ring's west and east edges move 1.1 um outward. The walk cache's SRAM enable paths cross that corner, and
with a cluster in it they ended at +2.8 ps of setup in the flow, against
+38.1 ps without.

The channel clusters stand at 0.4 of the channel's length from the outer
end, 18.2 um in. A channel west of the keep-out is 29.3 um of rows wide,
so its outer corners lie 23.2 um from its cluster, and the channel's inner
part is reached from the band's outer grid row. A cluster nearer the outer
end leaves the middle of the channel farther from both, and one farther in
leaves the corners farther.

This gives 37 clusters, 10 in channels and 27 in the band, of 14 cells
each: 518 spares, 74 of them flops, of 66.9 um2. On the final layout of
release 2.1 that is 0.40% of the 129,028 placed standard cells and 0.32% of
their area, under the plan's 0.5%. The spares draw 1.1 uW of leakage at
SS (0.017% of the block's) and 134.2 uW in all (0.053%), most of it in the
flops' clock pins. These power figures are OpenSTA's at the
functional clocks with its default input activity, not the workload's
(``scripts/cell_shares.tcl``).

The floorplan check measures the straight distance from every row, sampled
every micron, to the nearest cluster centre. It allows 27 um. The corner
north of the context table holds no cluster, and the grid point in it
moves 12.4 um north out of it, so the rows in the corner's middle lie
26.8 um from the nearest cluster, at (260.5, 108.4) um; elsewhere the worst
rows are a wide channel's corners, 23.2 um from its cluster, and a micron
more where legalization moves a cluster's centre. At 0.9 ps per um a fix
at 26.8 um costs about 24 ps of detour, more than the +20.8 ps of setup
slack of release 2.3 at sign-off, so such a fix suits a path with more
slack than the worst. The bound is looser than the plan's 20 um. The check
fails with the channel clusters taken out
(``tests/cases/spares_grid_only.tcl``), where the grid alone leaves a row
59.4 um from the nearest cluster. It also checks that every cluster holds
the whole mix, that every channel holds a cluster, that no spare stands in
a blocked area and that no spare flop is in a chain.

The spares must survive repair, the clock tree, routing, the ECO stage and
fill. The clock tree stage compares the spares that it reads with the
spares stage's list and stops on any difference, and it writes the list
that it found to ``build/atu/spares_before_cts.txt``. The final stage stops
when a spare of that list is missing or has another master, when a
combinational spare has lost its dont-touch, or when a spare flop hangs on
no leaf of the tree. The routed check (``make route-check``) reports both
counts and fails when they differ, as on the kept case that takes one
spare NAND out of the final layout (``tests/cases/spare_lost.tcl``).

The spares cost setup margin where they stand in the paths' way. Built
alone, with a grid cluster in the crowded corner north of the context
table, the flow ended at +2.0 ps of setup at SS and +5.5 ps of hold at FF
by its own timer, against +27.2 and +7.9 ps without them; the worst path
ran from the walker to the enable of a south walk-cache SRAM through that
corner. Left free after detailed placement, clusters were carried up to
36 um from their points by the later legalizations. With the clusters held
in place from detailed placement on and none in that corner, and with the
rail-end feeds, the flow ends at +38.1 ps of setup and +4.6 ps of hold, and
sign-off gives +34.6 ps and +4.2 ps. Global routing ends 13 tracks over,
against 5 in release 2.0 (``signoff/pending``).

Power grid
----------

Signals use M1 to M7 and power uses M8 and M9, with the supply pins on M9.
The cells take their supply from the M1 and M2 rails, and the SRAMs from
their horizontal M4 bars. Both reach a mesh of M8 and M9 straps, which the
chip's bumps feed from above. The keep-out is a blockage on every layer,
the grid included.

Narrow M7 straps stand between the rails and the mesh. A via stack from a
rail straight to M9 would pass through the M8 straps, and each M8 strap
covers rails of both nets (they alternate every 0.27 um), so a stack from a
rail of the other net would short to it. Those rails would then have no
connection at all. The M7 straps are the narrowest entry of the M7 width
table that holds two cuts a via (0.16 um). They end with the rails, inside
the core, and two of them bracket the monitor corridor. They, the via
stacks under them with their landing pads on M3 to M6, and the rails
themselves are the only grid shapes on signal layers outside the SRAMs.
This departs from the plan's rule of power on M8 and M9 alone: the cells'
own supplies are on M1, and no grid that stops at M8 can reach them without
these straps. Over each SRAM, M7 straps of
0.288 um at a 2.688 um pitch per net drop onto every M4 bar and join the M8
straps. M7 wires must lie on the M7 tracks, so its pitches are whole
multiples of two tracks (0.128 um). Run 05 in ``runs/`` shows the grid trials.

The M8 and M9 straps are 2 um wide, and the kit asks 1 um between wide
shapes on those layers. The mesh therefore keeps 1.1 um from the outline,
where a neighbour or the chip's own grid may run, and from the keep-out,
which the monitor fills. On the four-bank outline each net has 42 M9
straps, and the four of each net that cross the keep-out stop short of it,
at y 106.42 and 132.62 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on every row edge
   * - M7
     - 0.16 um
     - 6.784 um
     - rail straps and rail end feeds, via stacks down to M2
   * - M7 over SRAMs
     - 0.288 um
     - 2.688 um
     - via stacks down to the M4 bars
   * - M8
     - 2.0 um
     - 6.75 um
     - mesh
   * - M9
     - 2.0 um
     - 6.75 um
     - mesh and supply pins

Bump array
~~~~~~~~~~

The IR figure assumes the chip's bump array above the block: 16 um pads in
six columns at x = 20, 74, 128, 182, 236 and 290 um, with VDD pads at
y = 15, 65, 115 and 165 um and VSS pads at y = 40, 90 and 140 um. Each net's
pads are thus 54 um apart across and 50 um apart up, and the two nets
alternate every 25 um. That pitch is an assumption of a fine-pitch
micro-bump array of about 50 um, with the column pitch set to eight M9
strap pitches so that every column lies over the straps at the same place.
The block does not own the bumps, and its grid must meet the drop with
this array as it is. A pad feeds every M9 strap of its net under it, at
three points 6 um apart (``scripts/bump_sources.py`` writes them into the
sign-off configuration).

The array keeps its pitch over any outline and takes every pad that reaches
the die. On the two-bank outline that was five columns and three rows of
each net. The four-bank outline adds the column at x = 290 um and the VDD
row at y = 165 um, which gives 189 feed points on VDD and 90 on VSS. The
new column reaches VDD straps only, because the easternmost VSS strap
(x 279.182 um) lies outside its pads, so no VSS point lies east of
x 238.682 um. The VDD pad at (128, 115) reaches 5.7 um over the keep-out's
west side, and the three points of the VDD strap that the keep-out cuts
there are left out.

Drop budget
~~~~~~~~~~~

The static drop is at most 3% of each rail (21 mV of the 0.7 V that the IR
analysis uses). Because the drops of the block and of the chip above it
add, the block takes 2.5% and leaves 0.5% for the chip's grid and bumps.

On the workload the unit draws 214.7 mW (run 15). Of that, 171.8 mW is
the SRAMs' (their Liberty power plus the 1.2 mW for each 128x64 macro and
2.0 mW for each 256x64 that the IR analysis adds, 47.6 mW over the 37
macros), and 42.9 mW, or 61 mA a rail, is the cells'. Over the 33,091 um2
of rows that is 1.9 uA per um2, or 1.0 uA per um of rail, since each rail
feeds the two rows beside it. Both power figures rest on typical-only SRAM
views and the assumed macro power, and are estimates.

The parts of the path were budgeted on the two-bank layout of run 05, at
1.5 uA per um of rail, and follow from the kit's resistances (M1 1.268, M2
0.832 and M7 0.401 ohm a square, 17.2 ohm a cut on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7).

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget
     - Estimate, and worst seen in run 05
   * - rails, 27.9 ohm/um, fed every 6.78 um, ends fed from one side over up
       to 6.6 um (at the west edge, the macros and the keep-out)
     - 0.7%
     - 0.2 mV between straps and 0.9 mV at an end on average, 4.6 mV at the
       west edge where the local current is higher
   * - via stack M2 to M7, 39 ohm (two cuts on V2 to V4 and V6, one on V5)
     - 0.5%
     - 1 mV at 25 uA, 3.0 mV at the largest stack current (77 uA)
   * - M7 strap between M8 straps (0.12 mA, 2.5 ohm/um)
     - 0.1%
     - 0.3 mV
   * - M8 and M9 mesh from the pads
     - 1.2%
     - trials, see below
   * - SRAM bars to M8 (6.5 mA a 128x64 macro over about 150 stacks a net)
     - 0.2%, beside the rail parts
     - 1.3 mV

The mesh takes most of the drop, because each pad reaches only the M9
straps under it and the current must spread from there through both mesh
layers. With straps of the layers' largest width (2.0 um) at a 6.75 um
pitch per net, each layer has 1.35 ohm a square per net. A 16 um pad then
covers two or three VDD straps but only two VSS straps, since six
alternating straps span 16.9 um, so VSS has fewer feed points than VDD and
is the limiting rail. The mesh was chosen in trials on the two-bank layout
of run 04 (0.288 um M7 straps, VDD only). A 13.5 um pitch with 1.6 um
straps left the far corners of the north SRAM strip at 4.2%, a 10.8 um
pitch with 2.0 um straps at 3.05%, 6.75 um with 1.6 um straps at 1.70%
and 6.75 um with 2.0 um straps at 1.28% of VDD. The rail straps cannot be
thinned to give their via stacks' M6 pads back to the router. At four
times their pitch (27.1 um a net) a trial dropped 6.0% on VDD, with the
rail ends beside the keep-out fed from one side (run 09).

The cells of the four-bank unit draw about two thirds of the current per
um of rail that the budget assumed, so the rail and via parts keep within
it, and the mesh and its straps are those of the two-bank unit. Run 15
gives 1.34% on VDD and 2.57% on VSS, within the 3% limit. The worst VDD
point is a clock buffer just east of the keep-out, at (157.25, 112.86) um.
The worst VSS point is a clock leaf buffer in the channel of bank 1's east
pair near the north edge, at (200.88, 174.69) um, where the drop passes
the block's 2.5% share by 0.07 points (18.0 mV against 17.5 mV). That point
lies at the tip of a rail end fed from one side, and the feeds below were
added for it and for every end like it. Run 14, before the port buffers were
kept and before the blockage north of the context table, gave 1.46% on VDD
and 2.26% on VSS, worst at the east edge beside the context table. At two
banks run 12 gave 1.82% and 1.89%.

Rail end feeds
~~~~~~~~~~~~~~

A rail is fed by the M7 rail straps of its net, 6.784 um apart. Where its
row stops at an SRAM halo, at the keep-out's halo or at the core edge, the
part of the rail beyond the last strap of its net is fed from one side only.
With the current spread along the rail at i per um and the rail's r of 27.9
ohm per um, such an end of length d drops :math:`i r d^2/2` at its tip,
while the middle of a span L fed from both sides drops :math:`i r L^2/8`.
The two are equal at d = L/2, so every end longer than half its net's strap
pitch (3.392 um, measured from the end of the rail to the first stack on it)
gets a feed, and shorter ends are left as they are. At the budget's 1.5 uA
per um that limit drops 0.24 mV, the same as the middle of a span, where the
longest end of release 2.0 (6.648 um, east of the context table) dropped
0.92 mV. Note that the rule holds for current spread along the rail. A cell
that draws far more than its neighbours drops :math:`I r d` at the tip of an
end, twice its drop in the middle of a span at d = L/2, so such points are
judged by the sign-off IR check. The worst VSS point of run 15 is one of
them: the clock leaf buffer 1.4 um from the tip of a 5.85 um end read 18.0
mV, 5.9 mV more than the rail where the strap feeds it.

A feed is an M7 strap of the rail straps' width (0.16 um) on the first M7
track inside the end that keeps 0.072 um, the kit's spacing for wide M7
wires, from every other M7 shape, the keep-out and the corridor, and stays
out of the macros and their halos. It carries the rail straps' own via stack
on every rail of its net that it crosses, and their 52-cut M7 to M8 via
under every M8 strap of its net, and nothing lands on the other net. A via
stack alone at the end would not do, because M8 runs along the rails, so
such a stack lands under an M8 strap of the other net, where it shorts the
two, or under a gap as often as under one of its own. A feed takes the
current of its rail from the end to the middle of the span to the next
strap, at most 3.4 um or 5.1 uA a rail at the budget's current. Its stack of
39 ohm then drops 0.2 mV against the 0.5% of the via part, and its M7 drops
0.14 mV between two M8 straps of its net (12.5 rails, 64 uA) against the
0.1% of the M7 part. The narrowest M7 width that holds two cuts a via
therefore serves the feeds as it serves the rail straps, with the same cuts
(two on V2 to V4 and V6, one on V5).

The twelve rows along the inner edge of each walk cache, beside bank 1 and
3's east pairs, lie along no M8 strap of VSS, so their feeds run on through
the rows of the middle band to the nearest one, about 5 um from the farthest
rail, and drop under 0.5 mV. The M8 straps stop at their last M9 strap, and
in four places that is short of a feed: the VDD straps at the west edge of
the middle band and east of the keep-out, and the VSS straps at the east
edge of the middle band and west of the keep-out. There the 33 straps
concerned are lengthened to the feed, and keep at least 1.1 um from the
outline and the keep-out as the mesh does. For that reason the feeds at the
core edges stand at least 1.1 um in from the outline, 0.8 um (VDD, west) and
1.2 um (VSS, east) from the ends of their rails. The grid stage counts each
feed's vias, and stops when a via lands on the other net, when a feed has no
rail stack or no M8 via, or when an end longer than the limit is left.

.. list-table::
   :header-rows: 1

   * - Net
     - Rail ends
     - Length before
     - Feeds
     - Ends fed
   * - VSS
     - west ends in the channels of bank 0 and 2's west pairs
     - 3.908 um
     - 2
     - 174
   * - VSS
     - east ends in the channels of bank 0 and 2's west pairs
     - 5.062 um
     - 2
     - 174
   * - VSS
     - east ends in the channels of bank 1 and 3's west pairs
     - 5.996 um
     - 2
     - 174
   * - VSS
     - west ends in the channels of bank 1 and 3's east pairs
     - 5.852 um
     - 2
     - 174
   * - VSS
     - west ends along the walk caches' inner edges
     - 5.212 um
     - 2
     - 14
   * - VSS
     - east ends west of the context table
     - 4.980 um
     - 1
     - 44
   * - VSS
     - east ends west of the keep-out
     - 4.222 um
     - 1
     - 50
   * - VSS
     - east ends at the core edge
     - 4.304 um
     - 1
     - 172
   * - VDD
     - west ends in the channels of bank 0 and 2's east pairs
     - 3.394 um
     - 2
     - 172
   * - VDD
     - east ends in the channels of bank 0 and 2's east pairs
     - 5.576 um
     - 2
     - 172
   * - VDD
     - west ends in the channels of bank 1 and 3's west pairs
     - 6.272 um
     - 2
     - 170
   * - VDD
     - east ends in the channels of bank 1 and 3's east pairs
     - 6.416 um
     - 2
     - 172
   * - VDD
     - west ends in the walk cache channels
     - 5.432 um
     - 2
     - 160
   * - VDD
     - east ends in the walk cache channels
     - 3.444 um
     - 2
     - 160
   * - VDD
     - west ends east of the context table
     - 6.648 um
     - 1
     - 44
   * - VDD
     - west ends east of the keep-out
     - 4.686 um
     - 1
     - 52
   * - VDD
     - west ends at the core edge
     - 4.768 um
     - 1
     - 159

That gives 13 feeds for 976 VSS ends with 988 rail stacks and 74 M7 to M8
vias, and 15 feeds for 1,261 VDD ends with 1,261 rail stacks and 94 M7 to M8
vias. The longest end left is 3.256 um on VSS (east of the context table)
and 2.604 um on VDD. The sign-off IR check on the layout with the feeds,
before the spare cells were placed, gives both rails within the block's
share:

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 2.0 (run 15)
     - With the feeds
   * - VDD
     - 1.34%, 9.38 mV at a clock buffer at the rail ends east of the
       keep-out, (157.25, 112.86) um
     - 1.18%, 8.26 mV at two clock leaf buffers in the channel of bank 1's
       west pair, (150.12, 135.00) um
   * - VSS
     - 2.57%, 18.0 mV at a clock leaf buffer at a rail end in the channel of
       bank 1's east pair, (200.88, 174.69) um
     - 1.97%, 13.8 mV at a clock leaf buffer in the middle of a span in the
       north walk cache channel, (263.09, 176.85) um

At the two points of release 2.0 the drop is now 1.4 mV (VDD) and 12.5 mV
(VSS). The worst points with the feeds lie in the middle of spans fed from
both sides, where the mesh gives most of the drop.

With the spare cells placed as well, on the final layout of release 2.1,
sign-off gives 0.95% (6.64 mV, at a clock buffer at (200.39, 134.46) um)
on VDD and 2.05% (14.4 mV, at a clock leaf buffer at (263.09, 176.85) um,
the same point as above) on VSS, both within the block's 2.5% share.

Scan
----

Every flop except the reset synchronizers is swapped to a scan flop after
the floorplan and stitched by location into 16 chains after the first global
placement, within one flop of equal length. The spare flops, which are
created after the stitch, stay outside the chains (Spare cells).

Verification
------------

The reference model (``model/atu_model_pkg.sv``) holds the tables and the
context table as software sees them and computes each expected response. The
self-checking testbench uses it as its scoreboard. The Murphi models in
``murphi/`` check the shootdown protocol and the bank pipeline (see their
README). The design is flat, so no timing across a hierarchy is needed.
