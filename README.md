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

![Layout of release 2.3 (drawn from the final layout of run 22, DEF sha1 0b92874a): banks 0 and 1 and a walk-cache pair in the north strip, banks 2 and 3 and the other pair in the south strip, the keep-out just south of bank 1's west pair and the context table at the east end of the middle band, cell density shaded, and the 37 spare clusters framed](doc/images/atu_final.png)

This is release 2.3, commit 54e3d96. A bank with up to seven misses
outstanding keeps serving hits, and once the walk enable (CTRL[0]) is 0 no
walk issues its first read and every miss still waiting for one is answered
with a translation fault that is not logged. Both are mended in the RTL,
which also carries release 2.2's register change (SLVERR on an unmapped
address, ID version 1), so release 2.3 is a new layout from synthesis on.
Its outline, macro places and pins are those of release 2.1 and 2.2, so a
chip wired to their abstract needs no change. Run 22, `make signoff` on a
clean checkout of 54e3d96 with an empty build folder, gave `SIGNOFF PASS`
(29 passed), and the project's own scripts passed. `signoff run signoff/atu.toml --release` on the same build gave
`SIGNOFF PASS` (30 passed). CI passed all 12 steps on the release commit and on the records' commit
9b989a6, in 35 min 51 s alone, over its 30-minute aim. The records are
[runs/r21_bank_ready_walk_enable.rst](runs/r21_bank_ready_walk_enable.rst)
and [runs/r22_release.rst](runs/r22_release.rst). Release 2.2 was a
metal-only ECO on the release 2.1 layout; its patches and scripts stay in
[eco/](eco/README.rst) and run at commit e1b8ddd. Releases 2.1 (commit
0ab36b4), 2.0 (5ece2c5), 1.3 (088d4bb), 1.2 (29b776f), 1.1 (07f210a) and
1.0 (8534506) can still be built from their commits. `BANKS=2` remains a
build of the flow (in `build/atu2`, with its own outline), but it is not
signed off against the four-bank limits.

## Targets

Every figure is of run 22 ([runs/](runs/README.rst)), a whole `signoff run`
of `signoff/atu.toml` on commit 54e3d96, built by `make signoff` from a
clean checkout, and the project's own scripts on the same layout.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock, setup at SS (0.63 V, 100 C) | 833 ps, slack >= 0 | +20.8 ps functional (from `wm_arready` to a walker address register), +4,572.4 ps in shift (sign-off) |
| Hold at SS and FF | slack >= 0 | +7.7 ps at FF, +24.7 ps at SS (sign-off, both modes) |
| Skew within core_clk, SS / FF | 60 ps | 44.3 / 42.3 ps |
| Skew within cfg_clk, SS / FF | 60 ps | 10.1 / 7.1 ps |
| Skew between core_clk and cfg_clk, SS / FF | 60 ps | 44.3 / 44.3 ps |
| Insertion delay core_clk, SS | 380 ps | 275.9 ps |
| Insertion delay cfg_clk, SS | 450 ps | 244.6 ps |
| Clock-gate enable checks, SS / FF | slack >= 0 | +18.4 / +68.7 ps (setup at SS, hold at FF, 370 gates) |
| Hold buffers | < 7% of cell area | 2.61% (without the spares) |
| SLVT cells | <= 25% of cells | 4.91% (without the spares) |
| Static IR drop per rail | 3%, of it 2.5% the block's | 0.95% VDD, 2.08% VSS |
| Power on the workload | | 214.8 mW, of it 171.8 mW in the SRAMs (estimate) |
| Translations a cycle, conflict-free hits | 4.0 | 4 |
| Hit latency | 7 cycles | 7 |
| Router violations | 0 | 0 |
| DRC | pass | pass on the 105 of 522 windows of about 10 um that sign-off draws, and on 235 distinct windows (45.0%) with the draws of seeds 21 and 22; markers in 14 rules that stock blocks also break are not judged |
| LVS | pass | pass; metal and vias traced to every cell pin, no device extracted (the kit has no LVS deck); both SRAMs black boxes taken as their LEF pins |
| Shapes past the outline | none | none |
| Global-route overflow | 0 | 36 tracks at the first route and 27 at the end, one on each edge, all with free tracks (listed in `signoff/pending`) |
| Placed cells | | 130,391, of them 518 spares |
| Die area | 51,039 um2 at most | 51,038.9 um2 (284.688 x 179.28 um) |
| Scan chains | 16, within one flop | 16 of 1,643 or 1,644 flops (26,292), all shift; the 74 spare flops on no chain |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | pass (12 runs at four banks), lines 99.8% and branches 99.6%, 29 of 30 (19 of 20 in control logic) |
| Equivalence | proved | proved against the synthesized netlist by the sign-off command (every output and all 26,296 registers), and against the RTL by `make equivalence` in CI |

Skew, insertion delay, hold-buffer and SLVT shares, the spare count and
scan come from the project's own scripts (`make signoff-own`). The SRAM
views are typical-only and state no internal clock delay, so figures that
pass through an SRAM are estimates.

## Status

Closed: every sign-off check (29 passed, the rest not applicable),
setup and hold in both modes at all three corners, clock skew and
insertion delay, hold-buffer and SLVT shares, static IR drop within the
block's 2.5% share on both rails, scan shift through all 16 chains, the
four-state check after reset and after each reset alone, routing, DRC and
LVS within the scope above, the testbench with the cases of the bank's
rate under misses and of the walk enable, coverage, and the hand-off views,
of which the LEF (with every pin as in release 2.1) and the two timing
models are committed in `views/` and held to the build.

Open: global routing ends with 27 tracks of overflow against its reduced
capacity, one track on each edge with free tracks; the router clears it
with no violation, and `signoff/pending` lists it with its attempts.
Mutants 12 and 97 survive with their written explanations. The sign-off
command runs at most twelve bench runs, so the new cases run inside the
conflict and register runs. CI takes 35 min 51 s, over its 30-minute
aim. DRC checked a sample of the die, 235 of its 522 windows in three draws. Paths through the SRAMs rest on
their typical-only views. The setup margin is smaller than release 2.1's, because the
pins stay where that layout placed them.

[doc/release_notes.rst](doc/release_notes.rst) lists the views handed over
and every known limit.

## Using the repository

| Command | What it does |
| --- | --- |
| `make final` | the layout: synthesis, floorplan, grid, scan, placement, clock tree, routing, routed repair, fill and GDS in `build/atu/` |
| `make handoff` | GDS, LEF, timing models, netlist, SPEF at SS and FF, SDC of both modes and the clock report in `build/atu/handoff/` |
| `make views` | copies the LEF and timing models to `views/`, which sign-off holds to the build |
| `make signoff` | the layout and the hand-off, then `signoff run --record` of `signoff/atu.toml` and the project's own scripts; it stops at its start with under 30 GB free |
| `make signoff-own` | scan shift, four-state checks after reset and after each reset alone, clock report, cell shares, floorplan and routed checks |
| `make register-mutants` | the five hand mutants of the register block, each of which must fail the register run |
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 2.3, 2.2, 2.1, 2.0, 1.3, 1.2, 1.1 and 1.0
- [eco/README.rst](eco/README.rst): the release 2.2 patches and metal-only ECO, run at commit e1b8ddd
- [runs/README.rst](runs/README.rst): the table of runs and their records
- [murphi/README.rst](murphi/README.rst): the protocol models
