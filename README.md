# Woodchuck-ATU

Woodchuck-ATU is the remote address translation unit of an accelerator's
scale-up endpoint. It maps a 48-bit global virtual address with a 7-bit
context to an 8-bit peer ID and a 40-bit peer physical address, for 64 KB
and 512 MB pages, by walking three-level tables in fabric memory. Four
request ports share four TLB banks of 8 ways x 128 sets, a walker runs up to
eight walks on an AXI4 read master, a shootdown port removes translations,
and an AXI4-Lite port on a divided clock holds the configuration. It is one
flat layout on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C) with 37 SRAMs, on an
outline of 284.688 x 179.28 um.

![Layout of release 2.1 (drawn from the last build of run 17, DEF sha1 a703a074, which run 18 rebuilt bit for bit): banks 0 and 1 and a walk-cache pair in the north strip, with the keep-out just south of bank 1's west pair, banks 2 and 3 and the other pair in the south strip, the context table at the east end of the middle band, cell density shaded, and the 37 spare clusters framed in white: one in each channel between macro columns and a 32 um grid over the middle band](doc/images/atu_final.png)

This is release 2.1, commit 0ab36b4: the four-bank unit of release 2.0 with
518 spare cells for metal-only fixes, a feed at every rail end fed from one
side, and four more directed cases in the testbench. Run 18, `make signoff`
on a clean checkout of that commit with an empty build folder, gave
`SIGNOFF PASS` (29 passed). Its own scripts stopped when the build disk
filled up, and `make signoff-own` on the same build then passed;
`signoff run --release` on the same build gave `SIGNOFF PASS`. The record is in [runs/r18_release.rst](runs/r18_release.rst),
and the work behind the layout in
[runs/r17_spares_and_feeds.rst](runs/r17_spares_and_feeds.rst). Releases
2.0 (commit 5ece2c5), 1.3 (088d4bb), 1.2 (29b776f), 1.1 (07f210a) and 1.0
(8534506) can still be built from their commits. `BANKS=2` remains a build
of the flow (in `build/atu2`, with its own outline), but it is not signed
off against the four-bank limits.

## Targets

Every figure comes from run 18 ([runs/](runs/README.rst)), a whole
`signoff run` on commit 0ab36b4, built by `make signoff` from a clean
checkout, and from the project's own scripts on the same layout.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock, setup at SS (0.63 V, 100 C) | 833 ps, slack >= 0 | +34.6 ps (sign-off, both modes) |
| Hold at SS and FF | slack >= 0 | +4.2 ps at FF, +24.6 ps at SS (sign-off, both modes) |
| Skew within core_clk, SS / FF | 60 ps | 31.1 / 30.5 ps |
| Skew within cfg_clk, SS / FF | 60 ps | 10.5 / 6.5 ps |
| Skew between core_clk and cfg_clk, SS / FF | 60 ps | 31.1 / 30.5 ps |
| Skew over the gated flops, SS / FF | 60 ps | 20.0 / 22.1 ps |
| Insertion delay core_clk, SS | 380 ps | 266.3 ps |
| Insertion delay cfg_clk, SS | 450 ps | 251.4 ps |
| Clock-gate enable checks, SS / FF | slack >= 0 | +53.4 / +52.0 ps (setup at SS, hold at FF, 370 gates) |
| Hold buffers | < 7% of cell area | 2.84% (without the spares) |
| SLVT cells | <= 25% of cells | 7.41% (without the spares) |
| Static IR drop per rail | 3%, of it 2.5% the block's | 0.95% VDD, 2.05% VSS |
| Power on the workload | | 214.8 mW, of it 171.8 mW in the SRAMs (estimate) |
| Translations a cycle, conflict-free hits | 4.0 | 4 |
| Hit latency | 7 cycles | 7 |
| Router violations | 0 | 0 |
| DRC | pass | pass on the 105 of 522 windows of about 10 um that sign-off draws, and on 390 distinct windows (74.7%) with the 13 further draws of seeds 21 to 33; markers in 14 to 16 rules that stock blocks also break are not judged |
| LVS | pass | pass; metal and vias traced to every cell pin, no device extracted (the kit has no LVS deck); both SRAMs black boxes taken as their LEF pins |
| Shapes past the outline | none | none |
| Monitor corridor, tracks on M5 / M7 | 16 each | 39 / 30 usable |
| Global-route overflow | 0 | 13 tracks at the end of the stage, one on each edge (listed in `signoff/pending`) |
| Synthesized cells | 166,000 planned, 249,000 at most (size check) | 110,029 (about 109,800 without buffers and ties) |
| Placed cells | | 129,028, of them 518 spares (0.40%, 66.9 um2) |
| Spare clusters | one a channel, about 30 um grid in the band | 37 (10 in channels, 27 in the band), largest row distance 26.3 um (bound 27 um) |
| Die area | 51,039 um2 at most | 51,038.9 um2 (284.688 x 179.28 um) |
| Starting utilization, aspect | 62% +- 1, 1.6:1 | 61.79%, 1.588 |
| Scan chains | 16, within one flop | 16 of 1,642 or 1,643 flops (26,276), all shift; the 74 spare flops on no chain |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | pass (12 runs at four banks, the directed cases after the starve run), lines 99.8% and branches 99.6%, 29 of 30 (19 of 20 in control logic) |
| Equivalence of the routed netlist | proved | proved by the sign-off command and by `make equivalence`, spares in |
| Metal-only use of a spare | frozen base layers | `make spare-trial`: a spare NAND and flop joined to a net, 0 cells moved, frozen `base_layers` pass |

Skew, insertion delay, hold-buffer and SLVT shares, the spare distance and
scan come from the project's own scripts (`make signoff-own`). The SRAM
views are typical-only and state no internal clock delay, so figures that
pass through an SRAM are estimates.

## Status

Closed: every sign-off check (29 passed, the rest not applicable) and the
release run, setup and hold in both modes at all three corners, the
clock-gate enable checks, clock skew and insertion delay over gated and
ungated flops, the 74 spare flops and the 37 SRAMs, hold-buffer and SLVT
shares, static IR drop within the block's 2.5% share on both rails, scan
shift through all 16 chains, the four-state check after reset, routing,
DRC and LVS within the scope above, equivalence of the routed netlist, the
testbench, coverage, the metal-only trial and the hand-off views, of which
the LEF and the two timing models are committed in `views/` and held to the
build. Review rows S1 to S3 stand in the review table with the runs that
cover them.

Open: global routing ends with 13 tracks of overflow against its reduced
capacity, one track on each edge with free tracks, 8 more than release 2.0;
the router clears it with no violation, and `signoff/pending` lists it with
its attempts. Mutants 12 and 97 survive with their written explanations.
The sign-off command runs at most twelve bench runs, so the four directed
cases run after the starve run, not as a run of the list of their own. The
spare distance bound is 27 um, not the plan's 20 um, because the
corner north of the context table holds no cluster. DRC checked a sample
of the die, as the table says: 390 of 522 windows.

[doc/release_notes.rst](doc/release_notes.rst) lists the views handed over
and every known limit.

## Using the repository

| Command | What it does |
| --- | --- |
| `make final` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, fill and GDS in `build/atu/` |
| `make handoff` | GDS, LEF, timing models, netlist, SPEF at SS and FF, SDC of both modes and the clock report in `build/atu/handoff/` |
| `make views` | copies the LEF and timing models to `views/`, which sign-off holds to the build |
| `make signoff` | the whole flow and hand-off, then `signoff run signoff/atu.toml --record` and the project's own scripts |
| `make signoff-own` | scan shift, four-state check, clock report, cell shares, floorplan and routed checks |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make model` | the Murphi models (outside CI; needs Debian's `rumur`) |
| `make equivalence` | proves the last netlist of the flow equal to the RTL |
| `make spare-trial` | the metal-only trial: a spare NAND and flop joined to a net on a copy of the final layout, held to it by sign-off's frozen check |
| `make bank-paths` | the E3 and E6 slack of every bank and the paths that failed in run 01, on the routed layout |
| `make BANKS=2 final` | the two-bank flow in `build/atu2`, from an RTL copy with that default (any target takes the variable) |
| `make trial-signoff` | a whole sign-off run with its time and peak memory by check, at any `BANKS` |
| `.ci/run` | what CI runs on every landing; `BANKS=2 .ci/run` runs it on the two-bank flow |

`THREADS` (default 8) can be given to make, and every layout stage keeps it
in its checkpoint's inputs, so a run repeats exactly at the same count.
Build outputs go to `build/`, which is never committed.

The project needs these tools on the machine: the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Yosys,
the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the units, the pipeline,
  the floorplan, clocking and power grid, and how the sizes and margins
  were derived
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets
  and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): the user guide for chip
  integration, with every hand-off view
- [doc/release_notes.rst](doc/release_notes.rst): releases 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0
- [runs/README.rst](runs/README.rst): the table of runs and their records
- [murphi/README.rst](murphi/README.rst): the protocol models
