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

![Final layout of run 03: bank 0 and a walk-cache pair in the north strip beside the keep-out, bank 1 and the other pair in the south strip, cell density shaded](doc/images/atu_final.png)

The design is **not signed off**. The last whole `signoff run` (run 03 in
[runs/](runs/README.rst)) ended `SIGNOFF FAIL` with 23 checks passed and
mutants, gate simulation, IR drop and one slew limit failed. This commit
carries the fixes; run 04 rebuilt the layout with them and ran the power,
IR and electrical checks only (electrical now passes, IR still misses).
Figures come from run 03 unless a row says otherwise.

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, setup at SS (0.63 V, 100 C) | 833 ps, slack >= 0 | +10.9 ps (sign-off, both modes) | 03 |
| Hold at SS and FF | slack >= 0 | +9.4 ps (sign-off) | 03 |
| Skew within core_clk, SS / FF | 60 ps | 42.9 / 34.6 ps | 03 |
| Skew within cfg_clk, SS / FF | 60 ps | 4.1 / 4.7 ps | 03 |
| Skew between core_clk and cfg_clk, SS | 60 ps | 42.9 ps | 03 |
| Insertion delay core_clk, SS | 380 ps | 244.7 ps | 03 |
| Insertion delay cfg_clk, SS | 450 ps | 214.2 ps | 03 |
| Hold buffers | < 7% of cell area | 1.17% | 03 |
| SLVT cells | <= 25% of cells | 4.72% | 03 |
| Static IR drop per rail | 3% | 6.19% VDD, 7.88% VSS (46.9% / 30.7% in run 03) | 04, open |
| Translations a cycle, conflict-free hits | 4.0 (locked) | 2.00 at two banks; 4.00 at four banks (`scripts/bench_banks.sh 4`) | 03, open |
| Hit latency | 7 cycles | 7 | 03 |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 03 |
| Synthesized cells | about 83,000 planned | 90,745 at two banks (129,770 at four) | 03 |
| Starting utilization, aspect | 62%, 1.6:1 | 61.7%, 1.594 (core 237.6 x 149.04 um) | 02 |
| Scan chains | 16, within one flop | 16, 1,202 to 1,203 flops, all shift | 03 |
| Testbench, coverage | pass, 90% | pass (12 runs), pass | 03 |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 14 of 20 | bench, open |

## Status

The unit is built at two TLB banks. Four banks synthesize to 129,770 cells,
1.56 times the planned 83,000 and more than one sign-off level fits on the
build machine. Two banks give 90,745, the nearer size, and serve two
translations a cycle, as the requirements state for that size. The locked
goal of four translations a cycle is therefore listed in `signoff/pending`.

Closed: the full-size RTL and its testbench (12 runs, reference model,
coverage), the Murphi models (`make model`), setup and hold in both modes at
both corners, clock skew and insertion delay, hold-buffer and SLVT shares,
scan chains, routing, DRC, LVS, equivalence of the routed netlist, and the
hand-off views (`make handoff`).

Open, each listed in `signoff/pending` or `tb/pending`:

- Static IR drop, 6.19% and 7.88% against 3%. The first grid was far too
  sparse, and the halved grid of this commit still misses.
- No whole sign-off has run on the layout of this commit. Run 04 ran
  power, IR and electrical on it.
- Mutants, 25 of 30 caught over all modules against 26 needed.
- The four-translation goal, as above.

RTL freeze is declared at this commit. The outline is fixed at
237.6 x 149.04 um (35,412 um2) in `flow/settings.tcl`, from the measured
area of the first two-bank synthesis at 62% and 1.6:1. An RTL change from
here on needs a reason from a report, a review or a failing test, recorded
in `runs/`.

The design is flat, so no timing across a hierarchy is needed.

## Using the repository

| Command | What it does |
| --- | --- |
| `make final` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, fill and GDS in `build/atu/` |
| `make handoff` | GDS, LEF, timing models at the slow and fast corners, netlist, SPEF and SDC in `build/atu/handoff/` |
| `make signoff` | the whole flow, then `signoff run signoff/atu.toml` and the project's own scripts |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make model` | the Murphi models (outside CI; needs Debian's `rumur`) |
| `make equivalence` | proves the last netlist of the flow equal to the RTL |
| `.ci/run` | what CI runs on every landing |

`BANKS` (2 or 4) and `THREADS` can be given to make. Build outputs go to
`build/`, which is never committed.

The project needs these tools on the machine: the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Yosys,
the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

## Documents

- [doc/specification.rst](doc/specification.rst): the units, the pipeline,
  the floorplan and clocking, and how the sizes and margins were derived
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets
  and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): what the endpoint must provide
- [runs/README.rst](runs/README.rst): the table of runs and their records
- [murphi/README.rst](murphi/README.rst): the protocol models
