# Woodchuck-ATU

Woodchuck-ATU is the remote address translation unit of an accelerator's
scale-up endpoint. It maps a 48-bit global virtual address with a 7-bit
context to an 8-bit peer ID and a 40-bit peer physical address, for 64 KB
and 512 MB pages, by walking three-level tables in fabric memory. Four
request ports share TLB banks of 8 ways x 128 sets, a walker runs up to eight
walks on an AXI4 read master, a shootdown port removes translations, and an
AXI4-Lite port on a divided clock holds the configuration. It is one flat
layout on ASAP7 at 1.2 GHz (SS, 0.63 V, 100 C), built at two TLB banks with
21 SRAMs.

![Layout of run 12: bank 0 and a walk-cache pair in the north strip beside the keep-out and the monitor's corridor, bank 1 and the other pair in the south strip, the context table near the east end of the middle band, cell density shaded, with the thinner ring around the keep-out](doc/images/atu_final.png)

This is release 1.3, commit 088d4bb, signed off at the release bars. It gates the clock of 315 register groups and compares each half of a TLB bank in its own channel, which lowers the power on the workload from 150.0 to 126.2 mW and the cell area by 6.4%. Run 13, `make signoff` on a clean checkout of that commit with an empty build folder, gave `SIGNOFF PASS` (29 passed), and the project's own scripts passed on the same layout. `signoff run --release` on the same build then gave `SIGNOFF PASS` (30 passed). The testbench now holds the directed cases, so at the release bars it catches 28 of the 30 drawn mutants and 19 of 20 in control logic; the record is in [runs/r13_release.rst](runs/r13_release.rst). The layout is the one of run 12 (commit b99243d), which had the same RTL and flow scripts. Releases 1.2 (commit 29b776f), 1.1 (commit 07f210a) and 1.0 (commit 8534506) can still be built from their commits.

## Targets

Every figure comes from run 13 ([runs/](runs/README.rst)), a whole
`signoff run` on commit 088d4bb, built by `make signoff` from a clean
checkout, and from the project's own scripts on the same layout.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock, setup at SS (0.63 V, 100 C) | 833 ps, slack >= 0 | +14.2 ps (sign-off, both modes) |
| Hold at SS and FF | slack >= 0 | +8.5 ps (sign-off, both modes) |
| Skew within core_clk, SS / FF | 60 ps | 34.7 / 29.7 ps |
| Skew within cfg_clk, SS / FF | 60 ps | 12.5 / 13.6 ps |
| Skew between core_clk and cfg_clk, SS / FF | 60 ps | 34.7 / 29.7 ps |
| Skew over the gated flops, SS / FF | 60 ps | 29.3 / 29.7 ps |
| Insertion delay core_clk, SS | 380 ps | 246.7 ps |
| Insertion delay cfg_clk, SS | 450 ps | 236.9 ps |
| Clock-gate enable checks, SS / FF | slack >= 0 | +19.2 / +67.7 ps (setup at SS, hold at FF, 316 gates) |
| Hold buffers | < 7% of cell area | 2.44% |
| SLVT cells | <= 25% of cells | 4.02% |
| Static IR drop per rail | 3% | 1.82% VDD, 1.89% VSS (block's share 2.5%) |
| Power on the workload | | 126.2 mW (150.0 mW in release 1.2) |
| Translations a cycle, conflict-free hits | 2.0 at two banks | 2.00 |
| Hit latency | 7 cycles | 7 |
| Router violations | 0 | 0 |
| DRC | pass | pass on the 72 of 360 windows of 10 um that sign-off draws, and on 222 distinct windows with the four further draws of run 13; 59,860 markers in 16 rules that stock blocks also break are not judged |
| LVS | pass | pass; metal and vias traced to every cell pin, no device extracted (the kit has no LVS deck); both SRAMs black boxes taken as their LEF pins |
| Shapes past the outline | none | none |
| Monitor corridor, tracks on M5 / M7 | 16 each | 40 / 30 usable |
| Global-route overflow | 0 | 22 tracks at the end of the stage, 2 of them over the SRAMs (listed in `signoff/pending`) |
| Synthesized cells | 110,000 at most | 77,129 |
| Die area | 35,412 um2 at most | 35,411.9 um2 (237.6 x 149.04 um) |
| Starting utilization, aspect | at most 62%, 1.6:1 | 58.9%, 1.594 |
| Scan chains | 16, within one flop | 16 of 1,203 flops, all shift |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 | pass (12 runs, with 7 directed cases), lines 99.8% and branches 99.6%, 28 of 30 (19 of 20 in control logic) |

Skew, insertion delay, hold-buffer and SLVT shares and scan come from the
project's own scripts (`make signoff-own`). The SRAM views are typical-only
and state no internal clock delay, so figures that pass through an SRAM are
estimates.

## Status

Closed: every sign-off check (29 passed, the rest not applicable) and the
release run, setup and hold in both modes at both corners, the clock-gate
enable checks, clock skew and insertion delay over gated and ungated flops
and the SRAMs, hold-buffer and SLVT shares, static IR drop, scan chains,
routing, DRC and LVS within the scope above, equivalence of the routed
netlist, the testbench with its directed cases, coverage, and the hand-off
views, of which the LEF and the two timing models are committed in
`views/` and held to the build. Review rows G1 to G3 stand in the review
table with the runs that cover them.

Open: global routing ends with 22 tracks of overflow against its reduced
capacity, one track on each edge, 20 of them over logic and 2 over the bank
SRAMs; the router clears it with no violation. Six attempts (runs 07 to 12)
did not remove it, and `signoff/pending` lists it. The equivalence tool of
`tools/` (`make equivalence`) ends without an answer on the gated netlist,
so CI proves the routed netlist with the sign-off command's equiv check
instead, which passes; `signoff/pending` lists the miss. Mutants 11 and 30
survive, with no output change found, and 95 moves a fault-log clear by one
cycle within an order that the interface leaves free. DRC checked a sample
of the die, as the table says.

The unit is built at two TLB banks, which serve two translations a cycle
as the requirements state for that size. The outline was fixed at RTL
freeze.

## Four-bank trial

A trial of the planned four banks is under way, and release 1.3 stays the
released design. Run 14 ([runs/r14_four_bank_trial.rst](runs/r14_four_bank_trial.rst))
builds it from the release 1.3 RTL and the flow scripts of commit
f2af763 with `BANKS=4` in its own build folder, on an outline of
284.688 x 179.28 um derived from the gated synthesis. It routes with no violation and 32 tracks
of global-route overflow, and a whole sign-off run on it passed 27 checks,
among them setup (+26.3 ps at SS), hold (+7.7 ps at FF), static IR (1.46%
VDD, 2.26% VSS) and the mutation check, with 214.7 mW on the workload and
four translations a cycle at the 7-cycle hit. It failed only where it is
held to the two-bank unit's files and limits: the committed views, the die
area goal and the recorded figures. That run took 49 min with a peak of
30.9 GB, so the four-bank sign-off fits the build machine. CI at four
banks (`BANKS=4 .ci/run`) took 25 min 23 s with its two lanes side by side;
its routed step failed on a kept outline case drawn for the two-bank die,
which has since been moved, and CI at four banks was not run again. No
locked limit holds a four-bank outline yet.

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
| `make equivalence` | proves the last netlist of the flow equal to the RTL (ends without an answer on release 1.3, see Status) |
| `make bank-paths` | the E3 and E6 slack of every bank and the paths that failed in run 01, on the routed layout |
| `make BANKS=4 BUILD=build/atu4 final` | the four-bank trial in its own build folder (any target takes the two variables) |
| `make BANKS=4 BUILD=build/atu4 trial-signoff` | a whole sign-off run of the trial, with its time and peak memory by check |
| `.ci/run` | what CI runs on every landing; `BANKS=4 .ci/run` runs it on the four-bank trial |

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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.3, 1.2, 1.1 and 1.0
- [runs/README.rst](runs/README.rst): the table of runs and their records
- [murphi/README.rst](murphi/README.rst): the protocol models
