Woodchuck-ATU release 2.2 patches
=================================

Release 2.2 answers an access to a word address that the register table does
not hold with SLVERR, and its ID register reads version 1 (Woodchuck-ATU
interface, sections "Registers" and "Responses"). It was made as a
metal-only ECO on the release 2.1 layout. Later releases carry the change
in their RTL, model and testbench and have layouts of their own, so the
patches, the ECO's scripts and ``signoff/atu_eco.toml`` are outside the
build and CI. They run at commit e1b8ddd, where ``make eco`` builds the
ECO layout and ``make signoff`` signs it off. There the three patches in
this folder apply to a copy of the release 2.1 sources with ``make
eco-src``, which stops if a patch needs fuzz or an offset.

RTL
---

``rtl.patch`` changes the AXI4-Lite slave alone (``rtl/atu_cfg.sv``). A
function of the held word address says whether the register table holds it,
and bit 1 of ``csr_rresp`` and of ``csr_bresp`` is its inverse on the held
read and write address. Bit 0 of both stays 0. The ID value's low byte, the
version, becomes 1. No register is added, and the read data and register
writes are as before, so an unmapped read still returns 0 and an unmapped
write still changes nothing.

Reference model
---------------

``model.patch`` adds the register map to the model package.
``register_mapped`` and ``register_read_only`` take a byte address and ignore
its bits 1 and 0, ``register_response`` gives the expected code for it (OKAY
2'b00 or SLVERR 2'b10), and ``register_id`` gives the ID word for a number of
banks (0x4154_0401 at four). The model's self-test checks that the table holds
exactly 14 of the 1024 word addresses and tries the words at its edges.

Testbench
---------

``tb.patch`` changes three expectations of the release 2.1 testbench.
``csr_write`` and ``csr_read`` now accept the response code that the model
gives for the address instead of OKAY alone, and the ID read after power-on
must match ``register_id`` in all 32 bits. Every other check is unchanged.
The new cases below run at the end of the register run (+test=csr), so the
number of runs stays at twelve. They add about 22,000 core cycles, and the
whole run takes under 3 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - Every word address read, with bits 1 and 0 varied
     - response code and data, which is the register's value or 0
   * - Every unmapped and read-only word written with data 3, every
       nonzero strobe and each order of AW and W
     - SLVERR or OKAY, and no register changed, by a read of the whole
       table after every 128 words
   * - Strobes of 0 to unmapped words
     - SLVERR, and no register changed
   * - Back-to-back reads beside back-to-back writes, mapped and unmapped
       mixed, with no idle cycle between transfers
     - every response code and read data, then the table
   * - A read and a write in flight together, one mapped and one not,
       started up to two cfg cycles apart in either order
     - both response codes and the read data
   * - ``cfg_rst_n`` alone in an unmapped read or write, 0 to 3 cycles after
       its address is taken, with and without its response pending
     - ``csr_rdata`` is 0 in all 32 bits in the first cycle after the
       reset, an unmapped read and write from the first ``cfg_clk`` edge
       on answer SLVERR, and ID reads 0x4154_0401 at four banks

The patch also adds to the four-state testbench (``tb/atu_xcheck_tb.sv``)
the cfg reset alone and the core reset alone, each followed by an unmapped
read and write, so that ``csr_rresp`` and ``csr_bresp`` are seen known after
each reset. ``make signoff-own-eco`` runs it on the patched copy.

``tests/cases/eco_mutants.sh`` (``make eco-mutants``) kept five
hand mutants of the patched slave, each of which must fail the register
run with its own message: a hole of the table decoded as mapped, bit 0 of
a response set, the version bit loaded through the cfg reset (review row
E1), the write response decoded from the read address, and a decode by
range that answers the holes OKAY.

Data 3 is chosen because a write of it to any writable register is seen: it
sets the walk enable (cleared for the test), changes CTX_INDEX and both halves
of CTX_BASE, starts a read command that loads another base, and clears the
fault log. The check of ``csr_rdata`` after a cfg reset covers row E1 of the
design review, a version bit set through the reset.

To run the register run on the patched copy, build it and point the bench
script at the copy's design description::

   make eco-src
   DESIGN=build/atu/eco/design.json RTL_DIR=build/atu/eco/src/rtl scripts/bench_runs.sh csr

On the release 2.1 RTL the patched testbench fails at the first ID read
(41540400, expected 41540401), and every unmapped access after it fails its
response check.

The ECO on the layout
---------------------

Release 2.2 changes the AXI4-Lite slave with spare cells and metal alone,
on the final layout of release 2.1, whose base layers are taken as taped
out. An access to a word address that the register table does not hold is
answered SLVERR, and ID reads version 1 (Woodchuck-ATU interface,
Responses). The committed RTL, reference model and testbench stay as they
are, so that the flow still builds the release 2.1 layout bit for bit, and
the change to them is a set of patches in ``eco/`` that make applies to a
copy. ``make eco`` synthesizes the patched copy as the reference of the
equivalence checks and runs the ECO on the release 2.1 database, which it
reads and never writes. No cell is added, removed, moved or resized.

Spare logic
~~~~~~~~~~~

Both changes are combinational functions of registers that the slave
already has. The read word address is loaded at the AR handshake and held,
with ``csr_arready`` low, until the R handshake, and the write word address
is held from the AW handshake to the B handshake. The logic therefore needs
no new flop and no new clock sink. It has three parts:

- a decoder of the held 10-bit read word address, which drives
  ``csr_rresp[1]``,
- a decoder of the held write word address, which drives
  ``csr_bresp[1]``,
- the address-0 term of the read address, which joins the D input of
  ``csr_rdata[0]`` behind the reset term as (address 0 and not in reset) or
  the old D.

The reset term is needed because the read address clears to 0 during a cfg
reset. Without it, the address-0 term would load 1 into ``csr_rdata[0]``,
whose clock gate the reset holds open, and the register would read 1 after
the reset where the patched RTL clears it (review row E1). Bit 0 of each
response stays on its tie cell.

``scripts/spare_logic.py`` writes the logic from the register table of the
patched slave, so that the table has one source, and stops unless that
slave reads version 1. The layout's flops have an inverted output only, so
the logic takes the held addresses and the late reset (``late_rst_n``)
from their QN pins. Synthesis maps it onto the functions that the spares
can stand in for, which ``eco_functions`` in ``flow/eco_settings.tcl``
lists with the pin of the gate on each pin of the spare. A spare stands in
for its own function, or for a simpler one with its unused inputs left on
the cluster's ties. An AND-OR spare whose OR input stays on its low tie is
an AND gate, an OR-AND spare whose AND input stays high is an OR gate, and
a NOR spare whose second input stays low is an inverter. A mapping that
leans on one function spreads over as many clusters as it needs spares of
that kind, so the logic is mapped seven times, once with every function
and once without each set of ``eco_mappings``. Each mapping is planned in
full, as below, and the one with the earliest estimated arrival at the
ports is joined.

Choice of spares
~~~~~~~~~~~~~~~~

The ECO stage (``flow/spare_eco.tcl``) finds the spares by query. A spare
is free while every input is on a tie net and its output is open, and its
kind is the part of its name after the cluster. The release 2.1 layout has
370 free combinational spares of 10 kinds. The gates take spares in order
of their longest path to a port, so the response paths come first and the
gates of ``csr_rdata[0]`` last, because that path has a whole cycle. Each
gate first takes the free spare nearest to the slave that can stand in for
it, its own kind first where a cluster offers both. The slave's place is
the mean of the held addresses, the late reset, ``csr_rdata[0]`` and the
two port buffers, at (208.6, 2.9) um beside the south pins. Each gate then
moves to the free spare that lowers an estimate of the arrival at the ports
the most, and pairs of gates trade spares where that helps, in rounds until
no move helps.

The estimate counts 100 ps for a register's clock to output and 2.0 ps per
um of the wire that it drives, and for each gate 40 ps and 1.0 ps per um,
or 45 ps and 2.0 ps per um on a spare of the smallest drive. The wire
length is the half perimeter of the cells on the net. A new wire's slew is
taken as 1.5 ps per um, or 3.0 ps per um behind a register or the smallest
drive, and is bounded at 270 ps, below the cells' limit of 320 ps, because the
registers and the smallest spares drive the longest wires. Every ps over
the bound adds 20 ps to the estimate, so the larger estimates below come
mostly from wires over the bound. The estimate only ranks the choices, and
the joined logic is timed on the ECO layout. The figures are those of the
ECO stage's log of the current build.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Functions left out
     - Gates
     - Estimate, nearest spares
     - Estimate, after the moves
     - Wire
   * - ``all``
     - none
     - 27
     - 19,227 ps
     - 5,688 ps
     - 1,411 um
   * - ``no_and``
     - AND2
     - 26
     - 16,182 ps
     - 3,334 ps
     - 987 um
   * - ``no_and_or``
     - AND2, OR2
     - 27
     - 33,269 ps
     - 8,141 ps
     - 1,294 um
   * - ``no_and_nor``
     - AND2, NOR2
     - 28
     - 16,859 ps
     - 754 ps
     - 1,104 um
   * - ``no_and_and_or``
     - AND2, AO21
     - 31
     - 17,899 ps
     - 2,368 ps
     - 1,316 um
   * - ``no_and_or_and``
     - AND2, OA21
     - 29
     - 20,652 ps
     - 4,062 ps
     - 1,302 um
   * - ``no_nand``
     - NAND2
     - 27
     - 30,028 ps
     - 5,506 ps
     - 1,801 um

The mapping without AND2 and NOR2 is joined. Its 28 gates are 8 NAND2, 7
OR2, 5 inverters, 4 AO21, 3 OA21 and one XOR2, and synthesis shares some
terms between the read decoder and the address-0 term. With the two port
buffers they take 30 spares from nine clusters. The slave's registers and
both pins lie at the south edge, between x 205 and 212 um, where the south
strip offers only the channel clusters (south2 to south4), so the
decoders also reach into the band's clusters at y 57 and 90 um.

Response outputs
~~~~~~~~~~~~~~~~

``csr_rresp[1]`` and ``csr_bresp[1]`` are the only outputs that are not
driven straight from a register. A registered response would need a new
flop on ``cfg_clk``, and every spare flop is a sink of the ungated
``core_clk`` tree (Spare cells), so none can register a ``cfg_clk`` output.
The decode needs no register, because each held address is stable from its
AR or AW handshake to its R or B handshake, and the response bits are timed
as ordinary outputs launched by the address registers. The AXI4-Lite port
is timed on ``cfg_clk`` (1666 ps) with 833 ps outside the block, from the
mean clock arrival at the registers. After 50 ps of uncertainty,
1666 - 833 - 50 = 783 ps remain from the mean clock arrival for the address
register's clock to output, the decoder, the port buffer and the wires to
the pin.

Each port is now driven by a spare buffer from the cluster nearest its pin
(review row E2). In the release 2.1 layout each constant response bit
already had a port buffer, a BUFx2 fed from a tie cell. The ECO moves each
port net to the spare buffer and leaves the old buffer with its input tied
and its output open, so no cell is removed. Both buffers come from the cluster in the
channel of bank 3's east pair (south3), about 20 um from the old ones. The
BUFx4 drives ``csr_rresp[1]`` and the BUFx2 ``csr_bresp[1]``.

Edit and route
~~~~~~~~~~~~~~

The combinational spares, the tie cells and the tie nets are dont-touch,
and a cell or net with the flag refuses a new connection. Clearing it on
every spare would break the rule that each combinational spare keeps it
(review row E3). The stage therefore clears dont-touch only on the chosen
spares, the tie nets that they leave and the port nets (with their old
buffers where those carry it), joins the logic, and sets the flag again
before it writes the database. The routed DEF carries no dont-touch, so the
final step (``flow/spare_final.tcl``) sets it again from the list that the
stage writes. That step also sorts every spare of the list from before the
clock tree into used, as the stage reports them, and free, with its inputs
on its cluster's ties and its output open. It stops unless used and free
add up to 518, and the routed check counts them again on the ECO layout.

Only the changed nets are routed (``flow/spare_route.tcl``). In the routing
session every other net is held as special wiring, its wire redrawn box by
box, because the router otherwise moves regular wires to make way for the
new ones, clock trunks included, and neither dont-touch nor fixed wiring
stops it (review row E4). The new wires are spliced into the edited DEF,
and the result is compared with that DEF net by net. The step fails when a
net outside the changed list differs in its wiring or its connections, or
when any component differs.

Changed nets
~~~~~~~~~~~~

The number of nets that the change may reroute is derived from the
netlist difference before routing (``scripts/netlist_diff.py``, the base
netlist against the edited one). Make stops when the stage's own list of
changed nets has another length, and the ECO's sign-off configuration holds
the frozen check's count of rerouted nets to at most 69.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Change
   * - the mapped logic's wires and outputs (25 wires between gates, the two
       decoder outputs into the port buffers and the new D net of
       ``csr_rdata[0]``)
     - 28
     - new
   * - outputs of the held read and write addresses
     - 20
     - gain loads
   * - output of the late reset
     - 1
     - gains a load
   * - old D net of ``csr_rdata[0]``
     - 1
     - loses the D pin and gains the AND-OR's OR input
   * - ``csr_rresp[1]``, ``csr_bresp[1]``
     - 2
     - driven by the spare buffer in place of the old one
   * - tie nets of the clusters used
     - 17
     - lose loads
   * - all
     - 69
     - 

Two of the tie nets (``spare_band6_high`` and ``spare_south3_high``) keep
only their tie cell and need no wire, so the route step routes 67 nets.

Spares used
~~~~~~~~~~~

The table is taken from the ECO stage's report of the current build
(``build/atu/eco/spares_used.txt``). The distance is the distance along x
plus the distance along y from the spare to the mean place of the cells
that it joins, its drivers and its loads. For a port buffer it is the
distance to the old buffer at the pin. The AND-OR spare of band7 (``spare_band7_and_or``)
joins the D input of ``csr_rdata[0]``.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Cluster
     - Distance
   * - AO21
     - ``spare_south3_and_or``
     - south3
     - 14.7 um
   * - NAND2
     - ``spare_south4_nand``
     - south4
     - 33.4 um
   * - NAND2
     - ``spare_band15_nand``
     - band15
     - 66.8 um
   * - inverter
     - ``spare_band15_inverter_small``
     - band15
     - 47.0 um
   * - OR2
     - ``spare_band14_or_and``
     - band14
     - 23.1 um
   * - OR2
     - ``spare_band15_and_or``
     - band15
     - 58.6 um
   * - NAND2
     - ``spare_band5_nand``
     - band5
     - 22.0 um
   * - OR2
     - ``spare_band5_and_or``
     - band5
     - 31.7 um
   * - NAND2
     - ``spare_band7_nand``
     - band7
     - 57.7 um
   * - inverter
     - ``spare_band7_nor``
     - band7
     - 43.4 um
   * - OR2
     - ``spare_band7_or_and``
     - band7
     - 10.4 um
   * - OR2
     - ``spare_band8_or_and``
     - band8
     - 44.8 um
   * - inverter
     - ``spare_band7_xnor``
     - band7
     - 1.5 um
   * - OA21
     - ``spare_band6_or_and``
     - band6
     - 40.9 um
   * - OA21
     - ``spare_south4_or_and``
     - south4
     - 57.6 um
   * - NAND2
     - ``spare_south2_nand``
     - south2
     - 47.9 um
   * - inverter
     - ``spare_band6_inverter_small``
     - band6
     - 2.1 um
   * - AO21
     - ``spare_band7_and_or``
     - band7
     - 38.5 um
   * - NAND2
     - ``spare_south3_nand``
     - south3
     - 24.1 um
   * - OR2
     - ``spare_south2_or_and``
     - south2
     - 35.4 um
   * - XOR2
     - ``spare_south3_xor``
     - south3
     - 12.0 um
   * - OA21
     - ``spare_south3_or_and``
     - south3
     - 22.3 um
   * - NAND2
     - ``spare_band6_nand``
     - band6
     - 39.2 um
   * - inverter
     - ``spare_band15_xnor``
     - band15
     - 58.7 um
   * - AO21
     - ``spare_band14_and_or``
     - band14
     - 27.5 um
   * - OR2
     - ``spare_band5_or_and``
     - band5
     - 25.4 um
   * - NAND2
     - ``spare_band14_nand``
     - band14
     - 39.1 um
   * - AO21
     - ``spare_band6_and_or``
     - band6
     - 24.2 um
   * - port buffer of ``csr_rresp[1]``
     - ``spare_south3_buffer_large``
     - south3
     - 20.0 um
   * - port buffer of ``csr_bresp[1]``
     - ``spare_south3_buffer_small``
     - south3
     - 20.4 um
