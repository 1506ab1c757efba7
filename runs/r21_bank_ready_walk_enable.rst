Run 21: the bank's ready, the walk enable, and a new layout
===========================================================

Commits 886bf7b to 54e3d96. Two faults of the RTL were found at the ports
of release 2.2, and both are mended in the RTL, so release 2.3 is a new
layout from synthesis on. Its RTL also carries the register change that
release 2.2 made as a metal-only ECO, so the ECO's patches and scripts are
no longer part of the build (they run at commit e1b8ddd).

Faults and mends
----------------

A bank with seven misses outstanding took no request until a walk ended.
The bank's ready was registered from ``free_count > in_flight + 1``, where
the 1 stands for a grant in the current cycle. It was counted also while
ready was low, when the crossbar grants nothing, so with one free entry
ready never rose. The reservation now counts that grant only when ready is
high (``free_count > in_flight + ready``). A bank with k misses held then
takes min(8 - k, 5) requests in every five cycles, which the new ``hit_rate``
case measures at both bank counts.

.. list-table::
   :header-rows: 1

   * - Misses held
     - 0 to 3
     - 4
     - 5
     - 6
     - 7
   * - Hits a cycle before
     - 1.000
     - 0.670
     - 0.501
     - 0.334
     - 0.000
   * - Hits a cycle after (derived)
     - 1.000 (1.00)
     - 0.802 (0.80)
     - 0.601 (0.60)
     - 0.401 (0.40)
     - 0.200 (0.20)

Misses that waited for a walker started walks after CTRL[0] was cleared,
because the miss queue read the walk enable only when it allocated an
entry. The enable now also drops every entry that the walker has not taken
(and every entry linked to one), empties the walk request register, and
the walker ends each walk that has issued no read with a translation fault
that the fault log does not count. A walk that waits for the context table
or the walk cache is ended when the answer arrives. A follower counts as
having issued no read until its own level-3 read. A new miss while the
enable is 0 is answered at once, also one that would have joined a walk
that has already read.

Tests
-----

Three cases were written from the specification, and each failed on the
RTL of commit 886bf7b at both bank counts.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Checks
     - On 886bf7b
   * - ``hit_under_misses`` (conflict)
     - seven misses of bank 0 held, then a hit to bank 0 answered within
       9 cycles of its acceptance
     - ``H not answered within 100 cycles while seven misses of bank 0
       wait, bound 9`` (answered after 136 cycles, once the reads returned)
   * - ``hit_rate`` (conflict)
     - 200 hits to bank 0 with 0, 3, 4, 5, 6 and 7 misses held, the rate
       within 0.02 of the derived one and the count in a 150-cycle window
       exact
     - ``hit rate 0.670 a cycle with 4 misses of bank 0 held, derived
       0.80``, and the same at 5, 6 and 7 (run on a copy of the RTL with
       only the old reservation, since the case above stops the run first)
   * - ``walk_enable`` (csr)
     - twelve misses with eight walks held, then CTRL[0] written 0 (and,
       again, a cfg reset alone): no first read later than 4 cycles after
       the write's response, every answer as the reference model gives,
       and no fault logged; the write swept over 27 offsets around one
       walk's start
     - ``page 700020200000 issued its first walk read at 23820, 146 cycles
       after the walk enable fell``, 32 errors in all

Every case of the bench (12 runs) passes on the mended RTL at four and at
two banks. ``scripts/bench_runs.sh`` took the first ``+banks`` that it was
given, so at ``BANKS=2`` every run read four banks from the listed
arguments and failed; it now drops the listed count.

Layouts
-------

Each layout below was built in ``build/atu`` at eight threads from
synthesis on. Setup and hold are the routed check's (``make
route-check``), or the final stage's own report where marked, and the
overflow is that of global routing at its first and last route.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold FF
     - Overflow
     - Note
   * - A: register change only, ring 12 um, pins placed afresh (886bf7b)
     - +23.1 ps (stage)
     - +1.6 ps (stage)
     - 14 at the end
     - before the mends
   * - B: the mends, ring 12 um, pins placed afresh
     - +47.3 ps (stage)
     - +6.5 ps (stage)
     - 50, 50
     - 15 of the edges just south of the ring, under the keep-out
   * - C: ring 20 um
     - +42.3 ps
     - +6.4 ps
     - 21, 17
     - none left south of the ring; the pins differ from release 2.1's
   * - D: pins at release 2.1's places (aeb2eba)
     - +12.5 ps
     - +9.2 ps
     - 42, 22
     - sign-off PASS, 29 checks; the floorplan check failed
   * - E: spares kept off blocked areas (54e3d96)
     - +12.8 ps
     - +8.5 ps
     - 36, 27
     - the release layout

B to C. The hot spot of B lay at x 130 to 165 um, y 65 to 107 um, straight
south of the keep-out and just south of the 12 um ring that global
placement holds to 40% of cells. The cells that the ring turns away gather
there, under the east-west routes that pass south of the keep-out. A ring
of 20 um spreads them, and C has no overflow there.

C to D. The floorplan placed the pins afresh from the new netlist, so the
pins moved (``rq0_rsp_data``, for example, spanned y 128.940 to 113.772 um
instead of 131.728 to 118.160 um). A chip that was wired to the release 2.1
abstract would need new wiring, so the floorplan now places every signal
pin from ``flow/pin_places.txt``, which ``scripts/pin_places.py`` writes
from the release 2.1 abstract (``views/atu.lef`` at commit 0ab36b4). The
floorplan stops on a port missing from the list and on a listed pin that is
no port; both were seen to fail on a copy of the list. The new abstract
has every pin on its old layer and place. The 326 pins on M6 are
0.070 um long into the die instead of 0.069 um, since the pin size is
snapped to the manufacturing grid. Setup fell by 30 ps, as the pins no
longer follow the logic.

D to E. D passed sign-off (setup +22.5 ps at SS, hold +7.8 ps at FF, 29
checks), but the floorplan check failed, in CI and in ``make signoff``::

    check_floorplan: FAIL 7 spares in a blocked area, such as spare_band13_buffer_small in the keep-out ring

The grid point south of the keep-out now lies in the wider ring, and the
spares stage moved its cluster to the row against the ring's edge. Detailed
placement then moved four of its cells a row up, 0.04 um into the ring. The
first fix kept a row clear of every blocked area, and then three cells of
the cluster on the ring's east edge moved two sites into it. The stage now
keeps a row and 20 sites clear of every blocked area, and the check passes,
with the farthest row 26.8 um from a cluster (bound 27 um).
