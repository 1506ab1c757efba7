Woodchuck-ATU release 2.2 patches
=================================

Release 2.2 answers an access to a word address that the register table does
not hold with SLVERR, and its ID register reads version 1 (Woodchuck-ATU
interface, sections "Registers" and "Responses"). The release 2.1 RTL,
reference model and testbench stay as they are. The three patches in this
folder apply to a copy of them with ``make eco-src``, which stops if a patch
needs fuzz or an offset.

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

``tests/cases/eco_mutants.sh`` (``make eco-mutants``, in CI) keeps five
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
