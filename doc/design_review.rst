Woodchuck-ATU design review
===========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a
fault that the review showed with a failing case, the fix that the
specification now carries, and the test or run that covers the fix. Rows
R1 to R9 come from the first review of the plan, rows Q1 to Q4 from a
second reading of it (named S1 to S4 up to release 2.0), rows M1 onwards
from the Murphi models, rows P1 to P8 from a review of the power grid of
run 05, which replaced the plan's grid, rows L1 to L4 from a reading of the
release 1.1 floorplan, grid and specification against the kit's rules and
the integration notes, rows G1 to G3 from a review of the register clock
gating and the per-channel way compare of release 1.3, rows F1 to F4 from
a review of the move to four banks, rows S1 to S3 from a review of the
spare cells and rail-end feeds of release 2.1, and rows E1 to E5 from a
review of the metal-only ECO of release 2.2 (below).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A context shootdown is taken while a walk for that context, which has
       already read an old level-3 descriptor, is outstanding. If walks are
       marked old only when the invalidation ends, the walk refills a set
       that the scan has already passed, and later requests hit the stale
       entry after the acknowledge.
     - high
     - Every walk in flight and every unwritten refill is marked old when the
       command is taken, and the walk cache and large-page caches are cleared
       at that edge. Old walks answer their waiters and refill nothing.
     - Murphi message model (no stale translation after an acknowledge);
       bench run ``test=shootdown`` (descriptor rewritten while its walk is
       outstanding, for each kind)
   * - R2
     - One miss followed by a hit every cycle on a port with ``rsp_ready``
       high. If hits take the response register first, the miss answer waits
       forever, and every later shootdown waits for it.
     - high
     - A request holds a response slot from acceptance to its handshake. The
       slots have separate write ports for hits and miss answers, and stored
       responses leave before a newly arriving hit.
     - bench run ``test=starve`` (bound on the miss answer time, shootdown
       acknowledged during the stream)
   * - R3
     - A request waits at E1 after losing arbitration while the next one
       sits in the request register and ready is high, so a third request
       is dropped or overwrites the second.
     - high
     - A two-entry skid at each port, with ``req_ready`` registered from its
       occupancy and the free response slots.
     - bench runs ``test=conflict`` (all ports on one bank, every tag
       answered once) and ``test=workload`` (four translations a cycle)
   * - R4
     - The context valid bits sit in the SRAM, which no reset clears, so a
       request on a never-written context walks from a random base.
     - high
     - The 128 context valid bits are flops on the cfg reset, and the SRAM
       word counts only when its bit is set.
     - bench runs ``test=reset_*`` (request on an unwritten context in the
       first cycle after each reset); four-state check
       ``scripts/xcheck.sh``
   * - R5
     - One 512 MB page requested at four offsets that hash to four banks
       starts four walks and fills four large-page entries.
     - medium
     - A walk whose context and VA[47:29] match a walk still waiting for its
       level-2 read shares that read. A large-page refill replaces an entry
       that already holds its page.
     - bench run ``test=large`` (one level-2 read on the walk master)
   * - R6
     - At two banks, a 30-bit tag leaves one page bit unidentified, so
       pages 0x0_0000 and 0x2_0000 of one context alias.
     - medium
     - The tag holds the context and VA[47:24] (31 bits) and BANKS is built
       at 4 or 2 only.
     - ``scripts/bench_banks2.sh`` (aliasing page pairs at two banks)
   * - R7
     - ``cfg_clk_phase`` changes at every core edge, so against an 833 ps
       budget it has no time left.
     - medium
     - ``cfg_clk_phase`` is timed on ``core_clk`` with a 417 ps budget.
     - sign-off timing in func mode (port budget and slack)
   * - R8
     - Midline gaps in the macro strips leave channels of 6.7 um, too narrow
       for the compare logic and hold buffers.
     - medium
     - No midline gap. Ten macro columns and five channels of about 19 um a
       strip, with the keep-out south of the north strip.
     - ``scripts/check_floorplan.tcl`` in CI (channel widths, keep-out
       clearance, orientation) and the placed congestion map
   * - R9
     - A reset of one domain alone stops ``cfg_clk`` or doubles its rate if
       the divider is reset by that domain.
     - medium
     - The divider phase is set only while both resets are asserted.
     - bench runs ``test=reset_core`` and ``test=reset_cfg``
       (``cfg_clk_phase`` alternates throughout)
   * - Q1
     - A request for page P, accepted after a shootdown of P has ended its
       invalidation, misses at E5 in the cycle in which the old walk for P
       completes. The completion bypass gives it the old translation, and
       with ``rsp_ready`` low it can return after the acknowledge.
     - high
     - An old walk's completion is excluded from the bypass, and the miss
       starts a new walk.
     - Murphi pipeline model; bench run ``test=shootdown``
   * - Q2
     - The synchronizer output falls asynchronously and is sampled as data,
       so across a large reset tree some flops enter reset an edge earlier
       than others, and a context write can land at the wrong index.
     - high
     - Two plain flops follow each synchronizer, so assertion is clocked too,
       and the minimum reset lengths include them.
     - bench run ``test=reset_crossing`` (reset in each cycle of a context
       write)
   * - Q3
     - A host on ``core_clk`` that is reset by the core reset forgets an
       accepted read while the slave keeps ``csr_rvalid`` high.
     - medium
     - The AXI4-Lite host is reset by ``cfg_rst_n`` only, and no AXI4-Lite
       access waits on the core, so a core reset cuts none short.
     - bench run ``test=reset_core`` (AXI4-Lite access across a core reset)
   * - Q4
     - The port budgets name no clock reference, so a neighbour can read
       them against the clock pin (no time left after 380 ps of insertion)
       or against a fixed latency (hold hidden at the fast corner).
     - medium
     - Port delays count from the mean clock arrival at the registers,
       set at each corner from the built tree, and the integration notes
       give the latency range that neighbours must match.
     - sign-off ``sdc`` and ``clocks`` checks at both corners
   * - M1
     - A walk result for page P arrives while the crossbar register is
       busy, so its refill waits up to two cycles for a free edge. A lookup
       of P that read its set before the write reaches E5 in that window.
       P is neither written nor completing, so neither stated bypass
       applies, the lookup starts a second walk, and the second refill
       puts P into a second way.
     - high
     - The result stays in its miss-queue entry until the refill is written,
       and a miss at E5 is also compared with the held refill.
     - Murphi pipeline model (variant ``IGNORE_PENDING_REFILL`` fails);
       bench run ``test=conflict``
   * - M2
     - A miss on page A is decided at E5 at the edge where a shootdown of
       A marks walks old, and the walk for A returns in that cycle. The
       miss joins the walk that is being marked old and freed, so its
       request is never answered.
     - high
     - At that edge every walk in flight counts as old for a miss decided
       there, so the miss starts a new walk.
     - Murphi pipeline model; bench run ``test=shootdown``
   * - P1
     - Rail ends next to the west edge, the macros and the keep-out are fed
       from one side over up to 6.6 um. The worst VDD point (x 0.49 um)
       loses 4.6 mV on its rail alone, against 0.08% in the first budget.
     - medium
     - The budget gives the rails 0.7% with one-sided ends counted. No strap
       was added at the edges, because the whole drop stays under the
       block's share.
     - sign-off ``ir`` (1.36% VDD, 1.89% VSS in run 05)
   * - P2
     - The first budget took two cuts on every via of the rail stack. V5 has
       one, so the stack is 39 ohm, and the largest stack current is 77 uA.
     - medium
     - Budget row corrected to 39 ohm and 3.0 mV.
     - sign-off ``ir``
   * - P3
     - The first budget spread the whole 214 mA over the cells. The SRAMs
       draw 98.9 mW of the 149.4 mW (their Liberty power plus the IR
       analysis's 1.2 and 2.0 mW), so the rails carry 72 mA.
     - medium
     - The budget now derives the rail current from the cells' share.
     - sign-off ``power`` and ``ir``
   * - P4
     - The specification said three straps of each net lie under every pad.
       A 16 um pad covers only two VSS straps, so VSS has 77 feed points to
       VDD's 124, and the trials that chose the mesh read VDD only.
     - medium
     - Text corrected, VSS named as the limiting rail, and its figure
       checked by the sign-off run.
     - sign-off ``ir``
   * - P5
     - VSS M7 straps and the stacks on the two edge rails reach 27 nm
       outside the die (the rails themselves 9 nm, since the die is the
       core). The abstract shows none of it, and the sign-off's trace of
       wires outside the die covers signal nets only.
     - medium
     - Release 1.1 sets the core 0.432 um inside the west and east edges
       and 0.27 um inside the north and south edges (the specification,
       Core margin), so every shape lies inside the outline. The request
       for 0.1 um of clearance has left the integration notes.
     - ``scripts/check_outline.py`` on the merged GDS (``make route-check``),
       which must also fail on the release 1.0 GDS
       (``tests/cases/outline_release_1_0.sh``) and on two kept shapes
   * - P6
     - The plan puts power on M8 and M9 only, but the grid also has the M7
       straps and stack pads on M3 to M6, and the floorplan check compares
       only the setting of the power layers.
     - medium
     - The specification states the departure from the plan plainly (rails
       and the M7 straps with their stacks are the only grid shapes on
       signal layers) and why no grid that stops at M8 reaches the cells. The floorplan check now fails on any grid shape on M3 to M6
       longer than 1 um and on any M7 shape wider than a rail strap that
       is not over the SRAMs.
     - ``make floorplan-check`` in CI, which must also fail when a kept
       script adds an M5 strap (``tests/cases/grid_m5_strap.tcl``)
   * - P7
     - ``core_clk`` is placed at the midline with its exclusion bypassed. At
       four banks the midline falls on a VSS strap band.
     - low
     - None at two banks, where the pin is clear of the band. Four banks are
       not built.
     - sign-off ``routing`` in run 05
   * - P8
     - Two pads of the assumed bump array lie over the keep-out, and the
       drop budget gave the chip level nothing.
     - low
     - The block takes 2.5% and leaves 0.5% to the chip. A rerun of the IR
       analysis without those pads' nine feed points gave 1.36% and 1.91%.
     - sign-off ``ir``
   * - L1
     - The 2 um M8 and M9 straps ran up to the outline and to the keep-out's
       edge. The kit asks 1 um between wide shapes on those layers, so a
       neighbour's strap, the chip's grid or the monitor's metal at the
       edge would break the rule.
     - high
     - The grid generator keeps the mesh 1.1 um from the outline and the
       keep-out, behind narrow blockages that are removed after it.
     - ``make floorplan-check``, which must also fail on an M9 strap 0.5 um
       inside the north edge (``tests/cases/grid_m9_edge.tcl``)
   * - L2
     - The monitor overlaps the block's outline, and the technology LEF
       defines no overlap layer, so the abstract cannot mark the keep-out as
       a hole. A chip placer that checks outlines flags the monitor.
     - medium
     - None in the layout. The integration notes tell the chip team to place
       the monitor fixed and allow that overlap. The abstract leaves the
       keep-out open on every layer.
     - ``make abstract-check`` (keep-out open on every layer)
   * - L3
     - The specification gave the starting utilization of the first
       synthesis's cell area, while the floorplan check reads the current
       netlist's (62.6%).
     - low
     - The specification gives both areas and the 62.6%.
     - ``make floorplan-check``
   * - L4
     - The specification gave the four-bank floorplan as if the current
       scripts built it, and the read-data span of the 128x64 macro for
       both SRAM sizes.
     - low
     - The four-bank figures are given as run 01's, not built again, and the
       256x64 macro's span (18.2 um) is stated.
     - text only
   * - G1
     - A page shootdown clears the valid flop of way 1 of set 5, and the
       SRAM keeps the tag. A channel that compares its four ways on the tags
       alone matches way 1 on a new request for that page and answers with
       the frame that was shot down. After a refill of the page into way 0,
       two ways match.
     - high
     - The set's four valid bits of each half, read with the set in the
       cycle before, cross into the channel and qualify each way's match
       before the select.
     - the testbench's shootdown run, whose case g1 shoots down a page,
       looks it up, refills it into another way of the same half and looks
       it up again; it must fail on the RTL with the valid term taken out of
       the match (``tests/cases/directed_unqualified_match.sh``)
   * - G2
     - One hit bit per half cannot name the way. The pseudo-LRU update and
       the forwarding need the way number, and a context shootdown that
       finds the context in ways 0 and 2 of one half cannot clear them by
       name.
     - medium
     - Each channel returns four per-way match bits with the selected entry,
       and its compare takes a mode that masks the page bits for a context
       scan.
     - the testbench's conflict, shootdown and random runs with the model;
       case g2 of the shootdown run (a context shootdown over ways 0 and 2
       of one half, with the other context's page in way 1 kept); the
       mutants in the bank; the hit latency of 7 cycles in the workload run
   * - G3
     - A four-bank derivative would put a second design and an outline that
       no locked limit holds into the repository.
     - medium
     - The gated four-bank synthesis is reported as an estimate only. It
       gives 110,029 cells, over the 110,000 that one sign-off level fits,
       so the unit stays at two banks and no four-bank layout is built.
     - the synthesis record of the four-bank count (``runs/r12_clock_gating.rst``)
   * - F1
     - CI took 29.5 min at 77,129 cells. At 110,029 cells the flow, the
       equivalence check and the testbench, whose workload grows with the
       bank count, take about 1.43 times as long in series, past the
       30-minute aim.
     - medium
     - CI runs a function lane (testbench, coverage, mutants, the mutant
       cases, the four-state check) beside a layout lane (flow, early,
       floorplan, routed and equivalence checks), and takes ``BANKS=4`` to
       build the trial in its own folder.
     - CI at four banks in ``runs/r14_four_bank_trial.rst`` and
       ``runs/r16_release.rst``, by step
   * - F2
     - The macro power of the IR analysis rises from 28.4 to 47.6 mW. With
       the same bumps the drop would pass the 2.5% share, and the west pair
       of bank 1 stands just north of the keep-out's hole in the grid.
     - medium
     - The bump array keeps its pitch over the larger outline
       (``scripts/bump_sources.py``), and static IR runs on the trial's
       grid before the outline is locked.
     - the IR check of the trial's whole sign-off run
       (``runs/r14_four_bank_trial.rst``) and of the release build
       (``runs/r15_four_bank_closure.rst``, ``runs/r16_release.rst``): 2.57%
       on VSS, within the 3% limit but over the 2.5% share at one rail end,
       where no strap was added
   * - F3
     - The synthesized cells stand at the 110,000 that one sign-off level
       fits, and placement and repair add about a sixth, so the move may
       not fit the machine.
     - low
     - The move goes ahead only if a whole sign-off run on the routed trial
       completes within the machine's memory and time-outs.
     - the trial's whole sign-off run, with its time and peak memory by
       check (``make trial-signoff``), and the whole sign-off runs of
       runs 15 and 16
   * - F4
     - The far pairs of banks 1 and 3 lie 220 to 255 um from the crossbar
       at E3, and their control about 270 um from the ports at E6, with no
       budget. The keep-out clears the north strip by 1.8 um only while the
       die is at least 173 um high. Spread evenly, bank 1's west channel
       opens onto the keep-out.
     - low
     - Every bank's E3 and E6 paths are timed after placement, the clock
       tree, global routing and the final route. Bank 1's west pair starts
       at the keep-out's west edge. The floorplan check holds a four-bank
       die to 172.96 um.
     - ``make bank-paths``; ``make floorplan-check``, which must fail on a
       four-bank die of 170.64 um (``tests/cases/settings_low_die.tcl``);
       setup at sign-off in runs 15 and 16
   * - S1
     - A rail end fed from one side is given a bare via stack at its tip.
       M8 runs parallel to the rails, with 2.0 um straps at 6.75 um a net.
       Of the VSS rail ends at the west halo edge of bank 1's east channel
       (x 199.45 um), about 30% lie under a VSS strap, 30% under a VDD
       strap, where a stack shorts the nets, and 40% under a gap, where the
       end stays fed from one side.
     - high
     - Every end longer than half its net's strap pitch (3.392 um) gets a
       feed: a 0.16 um M7 rail strap at the end, with the rail straps' via
       stack only on rails of its own net and their M7 to M8 via only under
       M8 straps of its own net (specification, Rail end feeds). The grid
       stage stops on a feed via that lands on the other net or a feed with
       no M8 via. The stack option is dropped.
     - sign-off IR on both rails within the 2.5% share, LVS and the grid
       check (``runs/r17_spares_and_feeds.rst``, ``runs/r18_release.rst``);
       the worst points before and after in ``runs/r17_spares_and_feeds.rst``;
       ``make floorplan-check`` with its two feed cases
       (``tests/cases/feed_stack_other_net.tcl``,
       ``tests/cases/feed_no_mesh_via.tcl``)
   * - S2
     - A regular 30 um grid of spare clusters leaves one channel of each
       strip without spares: the usable x ranges of the three channels east
       of the keep-out, taken modulo 30 um, have no common point. A fix at
       such a channel's outer end is then about 44 um from a cluster, and a
       spare put into a path adds about 40 ps, more than the 31.7 ps of
       setup slack of release 2.0.
     - medium
     - One cluster in each of the ten channels at 0.4 of its length from
       the outer end, and a 32 um grid in the middle band only
       (specification, Spare cells). The floorplan check reports the
       largest distance from any row to a cluster and fails over 27 um.
     - ``make floorplan-check``, which gives the distance and must fail
       with the channel clusters taken out
       (``tests/cases/spares_grid_only.tcl``); ``make spare-trial``, which
       uses a spare NAND and a spare flop in metal alone on a copy of the
       final layout
   * - S3
     - About 518 spare cells with tied inputs and open outputs serve no
       function, and 74 unstitched scan flops contradict the rule that
       every flop but the reset synchronizers is stitched. A scan check
       that finds chain members by cell type counts them missing.
     - low
     - The spares are named as the reserve for the metal-only fix and the
       exception to both rules, with the name prefix ``spare_``, and the
       scan, cell-share, clock and equivalence scripts find them by that
       prefix. The scan rule names them.
     - the scan shift through the 16 chains, which counts the spare flops
       apart and fails on a chain that holds one; the cell shares with and
       without the spares; the clock report, which fails unless every spare
       flop is a sink of the ungated tree; both equivalence proofs

Metal-only ECO of release 2.2
-----------------------------

The plan of release 2.2 was reviewed in the same way before the ECO was
built. The cases worked through it included back-to-back reads and writes,
strobes of 0, and a cfg or core reset in mid-transfer with the first access
after it, and in each of them the held read and write addresses stayed
stable for the whole response. No hold risk and no new clock sink were
found.

The runs and checks named in these rows are those of release 2.2 and run
at commit e1b8ddd. From release 2.3 on the change is in the RTL, and row
E1's case is covered in CI by the register run (``+test=csr``) and by
``make register-mutants``, whose version-bit mutant must fail it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A cfg reset clears the held read address to 0, so the address-0
       decode is 1 while the slave is in reset. ORed straight onto the D
       input of ``csr_rdata[0]``, whose clock gate the reset holds open, it
       leaves the register at 1 after the reset, where the patched RTL reads
       0, and both equivalence proofs fail on that state.
     - high
     - The decode joins the D input behind the reset term, as (address 0
       and not in reset) or the old D, on an AND-OR spare (the notes of the
       release 2.2 patches in ``eco/``).
     - sign-off's equivalence check and ``make equivalence-eco`` on the ECO
       netlist; the patched testbench's check that ``csr_rdata`` is 0 in the
       first cycle after a cfg reset (register run ``+test=csr``, which
       ``make eco-bench`` runs in CI), which fails on a mutant that loads
       the version bit through the reset (``make eco-mutants``)
   * - E2
     - Once the two response bits switch, the last gate of each decoder
       drives its pin from a spare cluster with no port buffer, and
       sign-off's electrical check wants a buffer at every switching port.
     - medium
     - Each decoder ends in a spare buffer from the cluster nearest its pin,
       counted in the gate total, the delay estimate and the netlist
       difference. The review took the constant bits to sit on tie cells
       without a buffer. In the release 2.1 layout each already had a
       BUFx2 port buffer fed from a tie cell, so the ECO moves each port net
       to the spare buffer and leaves the old buffer with its input tied and
       its output open, and no cell is removed.
     - sign-off timing's slew, capacitance and fanout items on the ECO
       layout; the port slack of ``csr_rresp[1]`` and ``csr_bresp[1]``
   * - E3
     - The spares, their tie cells and their tie nets are dont-touch, so
       the first cut of a spare input from its tie is refused. Clearing the
       flag on every spare instead breaks the flow's rule that each
       combinational spare keeps it.
     - medium
     - The ECO stage clears dont-touch only on the chosen spares, the tie
       nets that they leave and the port nets, and sets it again before the
       database is written. The ECO's final step sets it again on the routed
       layout and sorts every spare into used and free.
     - the ECO stage's log; the spare count (used plus free equals 518) in
       the ECO's final step (``flow/spare_final.tcl``) and in the routed
       check on the ECO layout
   * - E4
     - A global and detailed route after the edit also reroutes nets beside
       the changed ones and the clock trunks, so the rerouted-net count
       passes the derived bound, and ``core_clk`` wiring changes although
       nothing on that clock should.
     - medium
     - Only the changed nets are routed, with every other net held as
       special wiring in the routing session, and the result is compared
       with the edited layout net by net. The count derived from the
       netlist difference (69) is a goal of the ECO's own sign-off
       configuration.
     - the frozen check's ``nets_rerouted`` against the ECO goal of 69; the
       net-by-net comparison in the route step, which must find no other
       net changed; the clock report on the ECO layout
   * - E5
     - The sign-off command takes a configuration's limits from the locked
       limits file of its own name. An ECO configuration that includes the
       base's limits fails the lock check, and one that takes the base's
       name has each run empty the other's output folder.
     - low
     - The same limits are locked as ``signoff/atu_eco.limits.toml``, which
       the ECO configuration includes, and its pending rows, if any, are
       keyed ``atu_eco:``.
     - ``signoff run signoff/atu_eco.toml --only lock`` in CI
