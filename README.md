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

![Layout of release 2.2 (drawn from the ECO layout of run 20, DEF sha1 0641cf84): the release 2.1 layout with banks 0 and 1 and a walk-cache pair in the north strip, banks 2 and 3 and the other pair in the south strip, the keep-out just south of bank 1's west pair and the context table at the east end of the middle band, cell density shaded, the 37 spare clusters framed in white, and the 30 spares that the ECO uses marked in red](doc/images/atu_eco_final.png)

This is release 2.2, commit e1b8ddd. It answers an access to a word
address that the register table does not hold with SLVERR, and its ID reads
version 1, as a metal-only ECO on the release 2.1 layout. The base layers,
every cell, the clock tree and the pins stay as release 2.1 taped them out
(commit 0ab36b4), and 30 of the 518 spare cells and 69 rerouted nets carry
the change. The RTL, model and testbench of release 2.1 stay as they are,
so `make final` still builds its layout bit for bit (DEF sha1 a703a074,
GDS sha256 ae79ee5b), and the change to them is the patches in
[eco/](eco/README.rst), which `make eco` applies to a copy. Run 20, `make
signoff` on a clean checkout of e1b8ddd with an empty build folder, rebuilt
both layouts and gave `SIGNOFF PASS` on both configurations
(`signoff/atu.toml`, 28 passed, and `signoff/atu_eco.toml`, 30 passed), and
the project's own scripts passed on both layouts. `signoff run
signoff/atu_eco.toml --release` on the same build gave `SIGNOFF PASS` (31
passed). CI passed all 13 steps in 21 min 33 s on commit a4d8642. The
records are [runs/r19_metal_eco.rst](runs/r19_metal_eco.rst) and
[runs/r20_release.rst](runs/r20_release.rst). Releases 2.1 (commit
0ab36b4), 2.0 (5ece2c5), 1.3 (088d4bb), 1.2 (29b776f), 1.1 (07f210a) and
1.0 (8534506) can still be built from their commits. `BANKS=2` remains a
build of the flow (in `build/atu2`, with its own outline), but it is not
signed off against the four-bank limits.

## Targets

Every figure is of the ECO layout of run 20 ([runs/](runs/README.rst)), a
whole `signoff run` of `signoff/atu_eco.toml` on commit e1b8ddd, built by
`make signoff` from a clean checkout, and the project's own scripts on the
same layout.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock, setup at SS (0.63 V, 100 C) | 833 ps, slack >= 0 | +37.6 ps (sign-off, both modes) |
| Hold at SS and FF | slack >= 0 | +4.2 ps at FF, +24.6 ps at SS (sign-off, both modes) |
| `csr_rresp[1]` and `csr_bresp[1]`, setup at SS | 783 ps from the mean clock arrival | +134.3 and +155.6 ps (sign-off) |
| Frozen base (cells added, removed, moved, resized) | 0 each | 0 each; base layers, placement, clock tree, ports, pins, pin order, outline, V7 to M9 kept |
| Nets rerouted | 69, by the netlist difference | 69 |
| Skew within core_clk, SS / FF | 60 ps | 31.1 / 30.5 ps |
| Skew within cfg_clk, SS / FF | 60 ps | 10.6 / 6.6 ps |
| Skew between core_clk and cfg_clk, SS / FF | 60 ps | 31.1 / 30.5 ps |
| Insertion delay core_clk, SS | 380 ps | 266.3 ps |
| Insertion delay cfg_clk, SS | 450 ps | 251.6 ps |
| Clock-gate enable checks, SS / FF | slack >= 0 | +53.4 / +52.0 ps (setup at SS, hold at FF, 370 gates) |
| Hold buffers | < 7% of cell area | 2.84% (without the spares) |
| SLVT cells | <= 25% of cells | 7.41% (without the spares) |
| Static IR drop per rail | 3%, of it 2.5% the block's | 0.95% VDD, 2.05% VSS |
| Power on the workload | | 214.8 mW, of it 171.8 mW in the SRAMs (estimate) |
| Translations a cycle, conflict-free hits | 4.0 | 4 |
| Hit latency | 7 cycles | 7 |
| Router violations | 0 | 0 (the ECO's held route of 67 nets, and sign-off's count) |
| DRC | pass | pass on the 105 of 522 windows of about 10 um that sign-off draws, and on 390 distinct windows (74.7%) with the 13 further draws of seeds 21 to 33; 55 of the 73 windows that the ECO's rerouted nets cross were among them; markers in 14 or 15 rules that stock blocks also break are not judged |
| LVS | pass | pass; metal and vias traced to every cell pin, no device extracted (the kit has no LVS deck); both SRAMs black boxes taken as their LEF pins |
| Shapes past the outline | none | none |
| Global-route overflow | 0 | the base's 13 tracks at the end of its stage, one on each edge (listed in `signoff/pending`); 0 in the ECO's route |
| Placed cells | | 129,028, of them 518 spares, 30 used by the ECO and 488 free |
| Die area | 51,039 um2 at most | 51,038.9 um2 (284.688 x 179.28 um) |
| Scan chains | 16, within one flop | 16 of 1,642 or 1,643 flops (26,276), all shift; the 74 spare flops on no chain |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | pass (12 runs at four banks on the patched copy), lines 99.8% and branches 99.6%, 29 of 30 (19 of 20 in control logic) |
| Equivalence of the ECO netlist | proved | proved against the patched synthesis by the sign-off command and against the patched RTL by `make equivalence-eco` |

Skew, insertion delay, hold-buffer and SLVT shares, the spare count and
scan come from the project's own scripts (`make signoff-own-eco`). The SRAM
views are typical-only and state no internal clock delay, so figures that
pass through an SRAM are estimates.

## Status

Closed: every sign-off check of both configurations (the base 28 passed,
the ECO 30 passed, the rest not applicable) and the ECO's release run,
setup and hold in both modes at all three corners, the budgets of the two
switched response bits, the frozen base with no cell added, removed, moved
or resized and 69 rerouted nets as derived, equivalence of the ECO netlist
with the patched RTL by both proofs, clock skew and insertion delay with
the sinks of release 2.1, hold-buffer and SLVT shares, static IR drop
within the block's 2.5% share on both rails, scan shift through all 16
chains, the four-state check after each reset, routing, DRC and LVS within
the scope above, the testbench, coverage and the hand-off views from the
ECO layout, of which the LEF (equal to release 2.1's) and the two timing
models are committed in `views/` and held to the build. Review rows E1 to
E5 stand in the review table with the runs that cover them.

Open: global routing of the base ends with 13 tracks of overflow against
its reduced capacity, one track on each edge with free tracks; the router
clears it with no violation, and `signoff/pending` lists it with its
attempts. Mutants 12 and 97 survive with their written explanations. The
sign-off command runs at most twelve bench runs, so the release 2.2 cases
run in the register run and the four directed cases after the starve run.
DRC checked a sample of the die, 390 of 522 windows, and 18 of the 73
windows that the ECO's rerouted nets cross were not among them (run 20). Hold at FF rests on the typical-only SRAM
views.

[doc/release_notes.rst](doc/release_notes.rst) lists the views handed over
and every known limit.

## Using the repository

| Command | What it does |
| --- | --- |
| `make final` | the release 2.1 layout: synthesis, floorplan, grid, scan, placement, clock tree, routing, routed repair, fill and GDS in `build/atu/` |
| `make handoff` | GDS, LEF, timing models, netlist, SPEF at SS and FF, SDC of both modes and the clock report of the ECO layout in `build/atu/eco/handoff/` (`VIEW_DIR=build/atu` for the base's) |
| `make views` | copies the LEF and timing models to `views/`, which sign-off holds to the build |
| `make eco` | the release 2.2 ECO in `build/atu/eco/`: the patched copy and its synthesis, the spare logic, the stage that joins the spares, the held route of the changed nets, the ECO database, DEF, netlist and GDS |
| `make eco-bench` | the patched testbench's register run on the patched RTL |
| `make eco-mutants` | the five hand mutants of the patched slave, each of which must fail the register run |
| `make signoff` | both layouts and the hand-off, then `signoff run --record` of `signoff/atu.toml` and `signoff/atu_eco.toml` and the project's own scripts on both layouts; it stops at its start with under 40 GB free |
| `make signoff-own` | scan shift, four-state check, clock report, cell shares, floorplan and routed checks on the release 2.1 layout |
| `make signoff-own-eco` | the same on the ECO layout, with the spare count of used and free spares and `make equivalence-eco` |
| `make equivalence-eco` | proves the ECO netlist equal to the patched RTL |
| `make eco-picture` | the ECO layout's picture with the used spares marked |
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 2.2, 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0
- [eco/README.rst](eco/README.rst): the release 2.2 patches
- [runs/README.rst](runs/README.rst): the table of runs and their records
- [murphi/README.rst](murphi/README.rst): the protocol models
