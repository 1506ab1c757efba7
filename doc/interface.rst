Woodchuck-ATU interface
=======================

Woodchuck-ATU translates a 48-bit global virtual address (VA) with a 7-bit
context into an 8-bit peer ID and a 40-bit peer physical address (PA). This
document specifies what you see at the ports and registers of the top level
``atu``. It is written so that you can verify the unit from it alone.

Every input is sampled and every output is launched on the rising edge of
``core_clk``, except the AXI4-Lite port, which is timed on ``cfg_clk``. Every
output is driven from a register except ``csr_rresp[1]`` and ``csr_bresp[1]``,
which are decoded from the held read and write addresses (see `Responses`_).
Every ready is a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.2 GHz (833 ps)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, active low, asserted asynchronously
   * - ``rq<p>_req_valid``, ``rq<p>_req_ready``
     - in, out
     - 1
     - request handshake of port p (p = 0 to 3)
   * - ``rq<p>_req_data``
     - in
     - 64
     - request (see `Requests and responses`_)
   * - ``rq<p>_rsp_valid``, ``rq<p>_rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``rq<p>_rsp_data``
     - out
     - 58
     - response
   * - ``wm_arid``, ``wm_araddr``
     - out
     - 3, 48
     - walk master read address
   * - ``wm_arlen``, ``wm_arsize``, ``wm_arburst``
     - out
     - 8, 3, 2
     - constant 0, 3 (8 bytes), 1 (INCR)
   * - ``wm_arcache``, ``wm_arprot``
     - out
     - 4, 3
     - constant 4'b0010 (normal, non-cacheable, non-bufferable), 3'b000
   * - ``wm_arvalid``, ``wm_arready``
     - out, in
     - 1
     - read address handshake
   * - ``wm_rid``, ``wm_rdata``, ``wm_rresp``, ``wm_rlast``
     - in
     - 3, 128, 2, 1
     - read data
   * - ``wm_rvalid``, ``wm_rready``
     - in, out
     - 1
     - read data handshake
   * - ``sd_cmd_valid``, ``sd_cmd_ready``
     - in, out
     - 1
     - shootdown command handshake
   * - ``sd_cmd_data``
     - in
     - 64
     - shootdown command
   * - ``sd_ack_valid``, ``sd_ack_ready``
     - out, in
     - 1
     - shootdown acknowledge handshake
   * - ``csr_aw*``, ``csr_w*``, ``csr_b*``, ``csr_ar*``, ``csr_r*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, on ``cfg_clk``
   * - ``cfg_clk_phase``
     - out
     - 1
     - high in every core cycle that ends with a ``cfg_clk`` rising edge
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - test mode and scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains

The AXI4-Lite signals are ``csr_awaddr[11:0]``, ``csr_awvalid``,
``csr_awready``, ``csr_wdata[31:0]``, ``csr_wstrb[3:0]``, ``csr_wvalid``,
``csr_wready``, ``csr_bresp[1:0]``, ``csr_bvalid``, ``csr_bready``,
``csr_araddr[11:0]``, ``csr_arvalid``, ``csr_arready``, ``csr_rdata[31:0]``,
``csr_rresp[1:0]``, ``csr_rvalid`` and ``csr_rready``.

A transfer happens at a rising edge at which valid and ready are both high.
A valid, once raised, stays high with its data unchanged until the transfer.

Requests and responses
----------------------

.. list-table::
   :header-rows: 1

   * - Field
     - ``rq<p>_req_data`` bits
   * - write
     - [63]
   * - tag
     - [62:55]
   * - context
     - [54:48]
   * - VA
     - [47:0]

.. list-table::
   :header-rows: 1

   * - Field
     - ``rq<p>_rsp_data`` bits
   * - status
     - [57:56]
   * - tag
     - [55:48]
   * - peer
     - [47:40]
   * - PA
     - [39:0]

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - OK
   * - 1
     - translation fault
   * - 2
     - permission fault: a write to a page whose writable bit is 0
   * - 3
     - bus error: the walk master returned an error response

With a non-zero status, peer and PA are 0. A read of a read-only page is OK.

Every accepted request is answered exactly once, on the port that accepted
it. Responses on one port can leave in any order, and you match them by tag.
The unit never interprets the tag, so tags need not be unique.

A request to a translation held in the large-page cache or in a TLB bank is
a hit. Without contention a hit raises ``rsp_valid`` exactly 7 cycles after
the edge at which the request was accepted. The unit has four TLB banks,
and each bank takes one request a cycle, so four ports that send hits to
four different banks in one cycle are all served in that cycle, at four
translations a cycle. A hit in a port's large-page cache uses no bank and
meets no other port. A build with ``BANKS`` = 2 serves at most two bank
hits a cycle. Contention that delays a hit is a lost round-robin
arbitration at a bank, a bank stall, or older responses waiting on the same
port. A bank stalls in a cycle in which it writes a refill or reads a set
for a shootdown. It also stalls while its free miss-queue entries could not
take a miss from each request in its pipeline and from the one that it would
take next. A bank with at most three misses outstanding therefore never
stalls for its miss queue. One with four, five, six or seven takes four,
three, two or one request in every five cycles, and one with eight takes
none until a walk ends.

Each port holds 16 response slots. A request takes a slot when it is
accepted and frees it at its response handshake, so ``req_ready`` stays low
while 16 requests of that port are unanswered. A response that waits behind
a low ``rsp_ready`` therefore stops that port only.

Translation tables
------------------

The tables live in fabric memory and are read over the walk master. The
format uses a 64 KB granule and three levels. Every table is aligned to 64 KB.

.. list-table::
   :header-rows: 1

   * - Level
     - Entries
     - Index
     - Leaf maps
   * - 1
     - 64
     - VA[47:42]
     - nothing (a level-1 leaf is a translation fault)
   * - 2
     - 8192
     - VA[41:29]
     - a 512 MB page
   * - 3
     - 8192
     - VA[28:16]
     - a 64 KB page

The descriptor address is the table base plus eight times the index. Each
read is one beat (ARLEN 0, ARSIZE 3, ARBURST INCR) at that address. The
descriptor is ``wm_rdata[63:0]`` when ARADDR[3] is 0 and ``wm_rdata[127:64]``
when it is 1.

.. list-table::
   :header-rows: 1

   * - Descriptor bits
     - Field
   * - [0]
     - valid
   * - [1]
     - table (1: pointer to the next level, 0: leaf)
   * - [2]
     - writable (leaf)
   * - [15:8]
     - peer (leaf)
   * - [47:16]
     - next table base [47:16] (table)
   * - [39:16]
     - frame PA[39:16] (leaf)

Other bits are ignored. A descriptor with valid 0, a level-1 leaf and a
level-3 table descriptor each give a translation fault. A 512 MB page gives
PA = {descriptor[39:29], VA[28:0]} and a 64 KB page gives
PA = {descriptor[39:16], VA[15:0]}. An RRESP other than OKAY gives a bus error
at any level.

The context table has one entry for each of the 128 contexts: a valid bit
and the level-1 table base [47:16]. A miss on a context whose valid bit is 0
is answered with a translation fault, and no read is made. Translations of
that context that are already cached still hit until a shootdown that
covers them is acknowledged, so to retire a context you clear its entry and
then send a context shootdown.

Walk master
-----------

The walker runs up to eight walks at once, and walk n uses ARID n. A walk has
at most one read outstanding, so RID returns may come back in any order
between IDs. ``wm_rready`` is high whenever the core is out of reset. RLAST
is not checked.

A walk reads the context table, then the walk cache. A cached level-2
pointer starts the walk at level 3, and a cached level-1 pointer starts it at
level 2. Misses to one 64 KB page share one walk. A walk for a context and
VA[47:29] that another walk, not old, has not yet resolved at level 2 follows
that walk, so the level-1 and level-2 descriptors of a 512 MB region are read
once however many banks missed on it.

Translation caching
-------------------

The unit caches 64 KB pages in its TLB banks and 512 MB pages in the
large-page cache of each port that received them. Translations from the
tables are cached only from walks that started after the last shootdown
was taken, so the caches hold only what you have not shot down.

The bank of a page is a hash of the page bits, and the set is taken above
the bank bits.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Bank
     - Set
   * - 4
     - VA[17:16] xor VA[26:25]
     - VA[24:18]
   * - 2
     - VA[16] xor VA[25]
     - VA[23:17]

The unit is built with ``BANKS`` = 4. The 64 KB pages at VA 0x0_0000,
0x1_0000, 0x2_0000 and 0x3_0000 of one context, for example, fall in banks
0, 1, 2 and 3, all in set 0. The pages at 0x0_0000, 0x4_0000, 0x8_0000 and
0xC_0000 all fall in bank 0, in sets 0, 1, 2 and 3. The page at 0x603_0000
(VA[17:16] = 3, VA[26:25] = 3) falls in bank 0, set 0, where it competes
for the eight ways with the page at 0x0_0000 and is told apart by its tag.
At ``BANKS`` = 2 the first four pages fall in banks 0, 1, 0 and 1, in sets
0, 0, 1 and 1.

Each bank has its own round robin over the four ports. Its pointer names
port 0 after a core reset. In each cycle in which the bank can take a
request, it grants the first port at or after the pointer, in the cyclic
order 0, 1, 2, 3, that has a request for that bank, and the pointer moves
to the port after the one granted. A bank that stalls grants nothing and keeps its
pointer. The round robins of the banks are independent, so requests to
different banks never delay each other. If all four ports present a hit for
bank 0 in the same cycle after a reset, ports 0, 1, 2 and 3 are granted in
four consecutive cycles, and with nothing else waiting the hit of port p
raises ``rsp_valid`` 7 + p cycles after it was accepted. A port that waits
for its grant holds the requests behind it, large-page hits included.

Shootdown
---------

.. list-table::
   :header-rows: 1

   * - ``sd_cmd_data`` bits
     - Field
   * - [63:62]
     - kind: 0 all, 1 context, 2 page, 3 all
   * - [61:55]
     - context
   * - [47:16]
     - page VA[47:16]

Other bits are ignored. A page command removes the 64 KB page at that
address and every 512 MB page of the context that contains it.

Commands are taken one at a time and acknowledged in order, one
acknowledge per command. ``sd_cmd_ready`` rises only when the previous
acknowledge has been transferred. When a command is taken, every walk in
flight is marked old. An old walk still answers the requests that wait for
it, with the translation it read, but it caches nothing, and no later request
joins it. The unit then removes the entries in scope from its TLB banks,
large-page caches and walk cache.

``sd_ack_valid`` rises once every request accepted before the removal
ended has been answered and its response transferred, and no old walk
remains. After the acknowledge, every request that you send gets a
translation read from the tables after the command was taken. Requests
accepted before the acknowledge may get the old or the new translation.

To change a mapping, write the new descriptor into fabric memory, send the
shootdown, and wait for its acknowledge.

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address. It takes one write and one
read at a time, and a write takes AW and W together. Bits 1 and 0 of the
address are ignored, so the slave sees 1024 word addresses, of which the
table below holds 14. A write with ``csr_wstrb`` of 0 changes nothing, and
any other strobe writes the whole register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x4154, [15:8] ``BANKS`` (4), [7:0] version 1, so the
       word reads 0x4154_0401
   * - 0x004
     - CTRL
     - RW
     - [0] walk enable, reset 0. While it is 0 no walk issues its first
       read, and a miss is answered with a translation fault, also one that
       was waiting for a walk when the bit fell. A walk whose first read was
       issued before goes on and answers its waiters. Cached translations
       still hit.
   * - 0x008
     - STATUS
     - RO
     - [0] context command busy, [1] core in reset: 1 from the second
       ``core_clk`` edge after ``core_rst_n`` falls until the fourth edge
       after it rises
   * - 0x010
     - CTX_INDEX
     - RW
     - [6:0] context index
   * - 0x014
     - CTX_BASE_LO
     - RW
     - [31:16] table base [31:16], [15:0] read as 0
   * - 0x018
     - CTX_BASE_HI
     - RW
     - [15:0] table base [47:32]
   * - 0x01C
     - CTX_CMD
     - WO
     - The whole written word is the command. 1: write entry CTX_INDEX
       with CTX_BASE and set its valid bit; 2: clear its valid bit; 3: read
       the entry into CTX_BASE_LO and CTX_BASE_HI. Other values (0x101, for
       example), and any command while busy, are ignored. A command uses
       CTX_INDEX and CTX_BASE as they are when CTX_CMD is written.
   * - 0x020 to 0x02C
     - CTX_VALID0 to CTX_VALID3
     - RO
     - valid bits of contexts 0 to 31, 32 to 63, 64 to 95 and 96 to 127
   * - 0x040
     - FAULT_STATUS
     - RO, W1C
     - [0] valid, [2:1] status, [4:3] level (0 context table, 1 to 3),
       [14:8] context, [31:16] fault count (saturating). Writing 1 to bit 0
       clears every fault field.
   * - 0x044
     - FAULT_VA_LO
     - RO
     - VA[31:16] in [31:16], [15:0] read as 0
   * - 0x048
     - FAULT_VA_HI
     - RO
     - [15:0] VA[47:32]

Bits that the table does not name read as 0, and writing them has no
effect. All registers reset to 0 except ID. A write, read or clear command sets
STATUS[0] until it is done, which takes a few core cycles, or longer while
the core is in reset. Poll STATUS[0] before the next command. A write
command sets the valid bit only after the table holds the new base, so no
walk can read a valid entry with an old base. A clear command takes effect
at once for walks.

The fault log holds the first fault since it was last cleared and counts
every walk that ended in a fault, old walks included. A miss answered while
the walk enable is 0 is not logged, and neither is a permission fault.

Responses
~~~~~~~~~

Every access is answered by the word address alone, whatever its data and
strobes. The response code is ``csr_rresp`` with ``csr_rvalid`` and
``csr_bresp`` with ``csr_bvalid``.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read of a register in the table (CTX_CMD included)
     - OKAY (2'b00)
     - the register's value, 0 for CTX_CMD
   * - Write to a RW or W1C register, or to CTX_CMD
     - OKAY (2'b00)
     - as the table gives, none for a strobe of 0
   * - Write to a RO register (ID, STATUS, CTX_VALID0 to CTX_VALID3,
       FAULT_VA_LO, FAULT_VA_HI)
     - OKAY (2'b00)
     - none
   * - Read of a word address that the table does not hold
     - SLVERR (2'b10)
     - ``csr_rdata`` is 0
   * - Write to a word address that the table does not hold
     - SLVERR (2'b10)
     - none, whatever the strobes

Bit 0 of either response is always 0, so EXOKAY and DECERR never occur. The
unmapped word addresses are 0x003, 0x00C to 0x00F and 0x013 to 0x3FF, that
is byte addresses 0x00C, 0x030 to 0x03C and 0x04C to 0xFFC.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Ports request four different banks in one cycle (for example pages
       0x0_0000, 0x1_0000, 0x2_0000 and 0x3_0000)
     - Every bank grants its port in that cycle, and each hit answers 7
       cycles after it was accepted.
   * - Several ports request one bank in one cycle (for example pages
       0x0_0000, 0x4_0000, 0x8_0000 and 0xC_0000)
     - The bank's round robin grants one a cycle, starting from its pointer.
       The others wait in their ports. Each waiting port takes three
       requests, the one in arbitration and two in its skid, and then its
       ``req_ready`` falls. Every request is answered.
   * - Several requests miss on one 64 KB page
     - They share one walk and all get its translation, in any order.
   * - A hit and a refill on one set
     - The refill takes the bank for one cycle, so the hit is delayed by one
       cycle or more. Its answer is unchanged.
   * - A miss on a page that a refill wrote after the miss read its set
     - The miss counts as a hit with the refill's translation. The page is
       neither walked nor written again.
   * - A miss on a page whose walk is completing in the same cycle
     - The same as above, unless that walk is old, in which case the miss
       starts a new walk.
   * - A shootdown and a walk or refill in flight
     - The walk is old. Its waiters get the translation it read, and nothing
       is cached from it.
   * - A shootdown and a request that already hit an entry it removes
     - The request may return the old translation, and the acknowledge
       waits for its response.
   * - CTRL[0] cleared, by a write or a cfg reset, while misses wait for
       walks (for example twelve misses on different pages, eight of them
       walking)
     - A walk whose first read was issued goes on and answers its waiters
       with its translation. Every other waiting miss is answered with a
       translation fault and is not logged.
   * - A context command and a walk reading the same context
     - The walk reads the entry before or after the command, and the order
       is free. A walk that reads a valid bit of 1 always gets the base that
       the write command stored.
   * - Two walks on one 512 MB region from different banks (for example
       misses on pages 0x0_0000 and 0x1_0000 of one context, in banks 0
       and 1)
     - The later one follows the earlier one up to its level-2 outcome,
       unless the earlier one is old.

Clocks
------

``cfg_clk`` is ``core_clk`` divided by two inside the unit, through a clock
gate that passes every other edge. The AXI4-Lite port is timed on
``cfg_clk``. If your host runs on ``core_clk``, sample and drive the AXI4-Lite
signals only at the core edges that are ``cfg_clk`` edges, which are the ends
of the core cycles in which ``cfg_clk_phase`` is 1.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The logic behind it sees assertion and release only at its own
clock edges, two edges of its clock after the synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - TLB banks, large-page caches, miss queues, walker, walk cache, response
       slots, shootdown engine
     - CTRL, context table and its valid bits, fault log, ``cfg_clk``
   * - ``cfg_rst_n`` alone
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - AXI4-Lite slave, every register, context valid bits, fault log
     - every translation structure and walk, ``cfg_clk``
   * - both (power-on)
     - 24 ``core_clk`` cycles
     - everything
     - 

From the fourth ``core_clk`` edge after ``core_rst_n`` falls until it
rises, ``rq<p>_req_ready``, ``sd_cmd_ready``, ``wm_rready``,
``rq<p>_rsp_valid``, ``wm_arvalid`` and ``sd_ack_valid`` are low. Before
that edge they keep whatever state the logic had, which at power-on is
arbitrary, so take no transfer while a reset pin is low. Reads
outstanding on the walk master are abandoned, because the fabric is reset
together with the core. From the fourth ``cfg_clk`` edge after ``cfg_rst_n`` falls until it
rises, ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
``csr_rvalid`` are low. The readies rise
within 8 cycles of their clock after the reset is released. The AXI4-Lite
host must be reset by ``cfg_rst_n`` and never by ``core_rst_n`` alone,
because a cfg reset is what clears the slave's half of an access.

A reset of one domain alone never stops ``cfg_clk`` and never changes its
rate. While both resets are asserted together, ``cfg_clk`` runs at the core
rate so that the configuration logic is cleared, ``cfg_clk_phase`` is 0, and
the divider takes a known phase. The divided clock starts two core cycles
after the first of the two synchronizers releases.

A context command crosses between the two domains. If a core reset lands in
any cycle of it, the command completes after the core reset ends. If a cfg
reset lands in any cycle of it, the command is dropped, and a write that was
dropped may or may not have reached the table. Its valid bit is cleared by the
reset in either case, so no walk uses that entry until you write it again.
An AXI4-Lite access in progress during a core reset alone completes
normally.

Scan
----

In functional mode ``scan_mode`` and ``scan_en`` are 0. For scan shift, set
both to 1 and clock ``core_clk`` at up to 100 MHz. Every clock gate is then
open, so the whole design is one domain. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. Their lengths differ by at most one flop,
and a chain can invert the data that it shifts. The reset synchronizers are
bypassed in scan mode and are not on a chain. In functional mode
``scan_out`` is driven but carries no meaning.
