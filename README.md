# Shrimp-MRN

Shrimp-MRN is the memory renaming and stack engine of the server core. It sits beside the register renamer and, for every slot of a six-slot rename group, returns a stack-pointer override and, for a load predicted to read a recent store, the physical register that holds the store's data. It holds a running RSP delta, an epoch per architectural register, a 24-entry store file read six times a cycle, and a pairing predictor and store-site table in ten SRAM macros, trained by the load-store unit's verdicts. The block is written in SystemVerilog and implemented flat on ASAP7 with M8 and M9 removed, at 800 MHz.

![placed layout](runs/img/place.png)

## Status

The RTL, the reference model, the testbench and the Murphi models are in place, and the flow runs from RTL to a placed database on the designed floorplan. Scan stitching, the clock tree, routing, GDS and the full sign-off run have not been made yet, so the block is **not signed off**. Every sign-off check that needs the routed block stands in `signoff/pending`.

The figures below come from a CI run of `make ci` on a clean clone of commit `072eb17` (the flow at 8 threads, synthesis and placement at SS, 0.63 V, 100 C, in mode `func`). Placement timing uses ideal clocks and the kit's wire RC, and the macros' timing comes from their typical view with a 10% derate, so every timing figure is an estimate until the routed run.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, 1.25 ns | slack >= 0 | +13.0 ps worst slack after placement | `build/shrimp_mrn/reports/3_place.txt` |
| throughput | 4,800 micro-ops/us | 4,800 | `signoff --only bench`, run `test=workload` |
| size | about 50,000 cells | 47,014 synthesised, store-file depth 24 | `build/shrimp_mrn/reports/1_synth_cells.txt` |
| outline | 2.2 : 1, 46% starting utilization | core 248.292 x 112.860 um (2.200), 45.95% | `build/shrimp_mrn/reports/2_1_floorplan.txt` |
| SLVT share | at most 35% of cells | 1.7% synthesised | `build/shrimp_mrn/reports/1_synth_cells.txt` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` (not yet in CI) |
| mutants | 26 of 30, 14 of 20 in control | passed, 2 survivors | `signoff --only mutants` |
| hold at FF | slack >= 0 | not run (no clock tree) | |
| static IR drop | 3% per rail | not run (no routed grid) | |
| metal above M7 | none | not run (no GDS) | |
| sign-off | SIGNOFF PASS | not run | |

Open work on the front end: the two surviving mutants (a stuck bit 26 of slot 1's displacement, and the floor of the confidence decrement at a confidence of 1) need tests that reach them, the counterexample stimuli of the Murphi models are not yet runs of the testbench, and the store-file depth is to be decided again on the cell count of the current synthesis settings.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/sim/` holds the simulation models of the two macros |
| `model/` | the reference model (`mrn_ref.sv`) and the Murphi models of the pairing protocol (`murphi/`) |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the store-file unit test, the kit QA test and the bad inputs that the project's own checks must reject (`tests/cases/`) |
| `constraints/` | one SDC for each mode, `func` and `scan_shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the reduced-stack kit set-up (`flow/kit/`) and the pin-order files |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `flow/kit/setup_kit.py` writes the reduced-stack views into `build/kit/` at run time, and nothing of the kit is copied into the repository.

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/shrimp_mrn.toml --only lock,design,bench,mutants`, the kit QA, the flow through placement with its gates (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), `signoff run --early` on the placed database, and the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages; each stage is redone only when the content of its inputs changes |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets |
| `make store-file-test` | the store-file unit test at depths 24, 32 and 40 |
| `make model-fault` | plants six faults in copies of the Murphi models and expects each to be caught |
| `make kit-qa-fault` | runs the kit QA on three bad views and expects each to fail |
| `make model` | both Murphi models (outside CI) |
| `make kit-qa` | the QA test of the reduced-stack views |
