# Shrimp-MRN

Shrimp-MRN is the memory renaming and stack engine of the server core. It sits beside the register renamer and, for every slot of a six-slot rename group, returns a stack-pointer override and, for a load predicted to read a recent store, the physical register that holds the store's data. It holds a running RSP delta, an epoch per architectural register, a 24-entry store file read six times a cycle, and a pairing predictor and store-site table in ten SRAM macros, trained by the load-store unit's verdicts. The block is written in SystemVerilog and implemented flat on ASAP7 with M8 and M9 removed, at 800 MHz.

![placement density with the ten macros along the south edge](runs/img/placement.png)

## Status

The RTL is frozen at commit `135a0e1`, whose RTL is that of `318f77d`: from then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

`make signoff NUM_THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record` ran on a clean checkout of `3b4d425` and passed, in 2 hours 22 minutes: every stage was built from the checkout, `signoff run signoff/shrimp_mrn.toml` ended **SIGNOFF PASS** (28 passed in `func` and `scan_shift` at SS, TT and FF; not applicable: frozen, antenna, rebuilt, levels, faults, record) and every own check passed. The block is **signed off** at that commit, and `signoff/pending` is empty. The run is recorded in `runs/2026-12-20-closure.rst`, and `runs/signoff.csv` holds its figures.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It carries the design and flow of the closure run and the views that chip integration takes, committed in `views/`: the LEF abstract and the Liberty models at SS, TT and FF, written by `make views` (`flow/views.tcl`) from the closure run's final database. Every `make signoff` builds the views again before the sign-off, whose rebuilt check compares the committed copies with them. `make handoff` adds the GDS, the netlist, the SPEF and the SDC of each mode in `build/shrimp_mrn/handoff/`. The chip team's reference is the Shrimp-MRN integration notes. The release run, `make signoff`, `make handoff` and `signoff run signoff/shrimp_mrn.toml --release` on a clean checkout of the tagged commit, is recorded in `runs/` in the commit that follows the tag.

## Results

The SRAM macros have a typical timing view only, so every timing figure through them is an estimate. Every figure below comes from that run (the closure run at `3b4d425`) unless its source says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed in `func` and `scan_shift` at SS, TT and FF; not applicable: frozen, antenna, rebuilt, levels, faults, record | `make signoff` |
| setup, `func`, 1.25 ns | slack >= 0 at SS | +0.8 ps at SS on `axi_clk_en` to `u_clock_reset.axi_phase_q` (+71.0 at TT, +104.5 at FF) | sign-off, extracted |
| hold, `func` and `scan_shift` | slack >= 0 | +5.3 ps at FF in `func` (a predictor macro's `wd_in[4]`); +29.7 ps at SS and +5.3 at FF in `scan_shift` | sign-off, extracted |
| data slew | at most 320 ps | 278.1 ps at SS (`place8963/A`), 0 pins over | sign-off |
| clock slew at TT | at most 60 ps | 41.3 ps, 0 of 8,073 pins over | sign-off |
| clock skew and insertion delay at SS | 60 ps and 450 ps (plan) | 47.0 ps and 375.4 ps for `clk` on the routed database after the eco stage's clock trim (60.9 ps before it, 48.8 ps on the tree database); 17.9 ps and 392.6 ps for `clk_axi`; at FF 33.7 ps and 221.6 ps for `clk` | `make check-clock-tree` |
| port skew | sign-off limit | 14.0 ps for `clk` (limit 62.5) and 10.2 ps for `clk_axi` (limit 125) at SS in `func`, 45.0 ps in `scan_shift` (limit 500) | sign-off |
| throughput | 4,800 micro-ops/us | 4,800 | bench, run `test=workload` |
| size | about 50,000 cells | 49,279 synthesised, 65,028 placed with scan, port and hold buffers and the tree | sign-off, placed database |
| hold cells | as few as the margins allow | 8,826 (13.6% of placed cells): 2,868 on scan links, 3,631 behind input ports, 2,327 on functional paths; 11,637 before the chains were stitched by leaf | `runs/2026-12-20-closure.rst` |
| outline | 2.2 : 1, 46% starting utilization, die at most 31,000 um2 | die 260.820 x 118.530 um (30,915 um2), core 251.316 x 114.210 um (2.200), 46.04% at the start of placement, 53.6% routed | sign-off goals, `make check-floorplan-final` |
| SLVT share | at most 35% of cells | 0.48% (312 of 65,028 cells) | `make check-floorplan-final` |
| static IR drop | 3% per rail | 1.89% VDD, 1.53% VSS, at the store-site macros | sign-off |
| metal above M7 | none | none: 0 shapes on V7, M8, V8, M9, V9 | `make check-gds-layers`, sign-off routing |
| DRC, LVS | clean | 0 judged markers, LVS clean | sign-off |
| power at TT | | 77.3 mW on the workload run | sign-off |
| coverage | 90% of lines and branches | 100% and 99.6% | sign-off, in CI |
| mutants | 26 of 30, 14 of 20 in control | passed | sign-off, in CI |
| scan | 16 chains, balanced | 16 chains of 504 or 505 flops, a pattern through each | `make check-scan` |
| four-state | no control output unknown after reset | none unknown on the RTL and both netlists | `make check-4state*` |
| hand-off views | agree with the RTL top, the GDS and the block's timing | 39 items passed at SS, TT and FF; the Liberty models carry no arc through the SRAM macros | `make check-views` |
| CI time | about 20 minutes | 600 s at 14 threads on a clean clone of `a183903` with an empty HOME; 807 s at 6 threads under a load of 18 on 15 cores, against 1,565 s before the parts ran side by side | `.ci/run`, `runs/2026-12-20-closure.rst` |

Open work:

- Margins. Setup at SS is +0.8 ps, on a port path of four hold buffers to a register that is clocked 55 ps before the mean arrival of `clk` to which its budget refers, and hold at FF is +5.3 ps, so neither reaches the aim of about 5%. A change to the eco stage that took the flow's setup to +3.1 ps on the same routed inputs was tried and is not on main (see the run record). Data slew has 13% in hand.
- The eco stage can insert hold buffers and route them, but on the routed databases tried so far the incremental detailed router stopped on `DRT-1231` at scan-enable pins that no buffer touched, so a hold repair that needs buffers would stop the stage. The closure run needed none. The next step is a fallback that routes every net again on its guides.
- The routed skew of `clk` rests on the eco stage's clock trim. The tree builder estimates every clock wire with one capacitance per micron, while the routed trunk nets carry about a quarter less than the leaf nets in the store file. A tree built with non-default rules on every clock net and a calibrated wire model was tried and not carried through routing.
- The tree and global-route stages repair hold with SS and FF loaded together, where `clk_axi` takes the slow corner's latency up to its gate and shows hold misses that sign-off does not see.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/sim/` holds the simulation models of the two macros |
| `model/` | the reference model (`mrn_ref.sv`) and the Murphi models of the pairing protocol (`murphi/`) |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the store-file unit test, the kit QA test, the own checks (`checks.mk`) and the bad inputs that they must reject (`tests/cases/`) |
| `constraints/` | one SDC for each mode, `func` and `scan_shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the reduced-stack kit set-up (`flow/kit/`) and the pin-order files |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the plan, the interface specification, the design review and the integration notes |
| `views/` | the LEF abstract and the Liberty models of the released block, generated by `make views` |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `flow/kit/setup_kit.py` writes the reduced-stack views into `build/kit/` at run time, and nothing of the kit is copied into the repository.

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/shrimp_mrn.toml --only lock,design,bench,mutants,coverage`, the kit QA, the store-file unit test, the flow through placement with its gates (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan-chain check with its bad inputs, the four-state simulation with its bad input, the bad inputs of the GDS layer check, and `signoff run --early` on the placed database. The parts run side by side under `make -j`, each with its own log in `build/ci/`, and the run ends with a table of their times. `CI_THREADS` (by default `NUM_THREADS`, 14 in `.ci/run`) is split between the sign-off groups and the flow.

The full sign-off is:

    make signoff

It rebuilds every result from the checkout to GDS, runs `signoff run signoff/shrimp_mrn.toml` and the project's own checks, and fails unless the verdict is SIGNOFF PASS and every own check passes. On a clean checkout of `3b4d425` it took 2 hours 22 minutes at 7 threads (`make signoff NUM_THREADS=7 SIGNOFF_JOBS=7`), with other runs on the machine. Each stage records the thread count among its inputs, so a run at another count rebuilds every stage.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages; each stage is redone only when the content of its inputs changes. `eco` trims the routed clock tree, repairs setup and slew by swaps between flavours of the same shapes, and repairs hold at FF with buffers that it routes among the wires that stay |
| `make views`, `make handoff` | into `build/shrimp_mrn/handoff/`: Liberty models at SS, TT and FF (each from a session of its own corner), the LEF abstract and the SDC of each mode; `handoff` adds the GDS, the netlist and the SPEF. The committed copies of the LEF and Liberty files in `views/` must equal these |
| `make checks` | the own checks on the routed results: four-state simulation of the RTL and both netlists, scan shift through every chain, GDS layers, clock skew and insertion delay, floorplan and routing layers, and the agreement of the hand-off views (`check-views`) |
| `make checks-cases` | every bad input of the own checks, each of which must be refused for its own fault |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make store-file-test` | the store-file unit test at depths 24, 32 and 40 |
| `make model` | both Murphi models (outside CI) |
| `make model-fault` | plants seven faults in copies of the Murphi models and expects each to be caught |
| `make kit-qa`, `make kit-qa-fault` | the QA test of the reduced-stack views, and its three bad views |
