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

![Final layout, run 03](doc/images/atu_final.png)

The design is **not signed off**: the last whole `signoff run` (run 03)
ended SIGNOFF OPEN or FAIL as listed under "Status" below. Figures come from
commit @COMMIT@.

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
@TARGETS@

## Status

@STATUS@

## Using the repository

| Command | What it does |
| --- | --- |
| `make final` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, fill and GDS in `build/atu/` |
| `make handoff` | GDS, LEF, timing models at the slow and fast corners, netlist, SPEF and SDC in `build/atu/handoff/` |
| `make signoff` | the whole flow, then `signoff run signoff/atu.toml` and the project's own scripts |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make model` | the Murphi models (outside CI; needs Debian's `rumur`) |
| `make eqcheck` | proves the last netlist of the flow equal to the RTL |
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
