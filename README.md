# Shrimp-MRN

Shrimp-MRN is the memory renaming and stack engine of the server core. It sits beside the register renamer and, for every slot of a six-slot rename group, returns a stack-pointer override and, for a load predicted to read a recent store, the physical register that holds the store's data. It holds a running RSP delta, an epoch per architectural register, a 24-entry store file read six times a cycle, and a pairing predictor and store-site table in ten SRAM macros, trained by the load-store unit's verdicts. The block is written in SystemVerilog and implemented flat on ASAP7 with M8 and M9 removed, at 800 MHz.

![release 1.3 full run: the routed block, cells in grey, the ten macros in blue along the south edge, hold cells in red, spare-cell clusters in green, keep-out areas in yellow](runs/img/release-1.3-full-run.png)

## Status

The RTL is frozen at commit `135a0e1`, whose RTL is that of `318f77d`: from then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message. The changes since are release 1.1's `CTRL.rsp_pair_disable`, folded into `rtl/`, `model/` and `tb/` for release 1.2, and release 1.3's two mends: the bank arbitration of the training path and the fall of `axi_bvalid` and `axi_rvalid` with `axi_rst_n` (`2b20539`).

| release | commit | run | state | rebuilt by |
|---|---|---|---|---|
| 1.0 | `e3faf9b` | `runs/2026-12-21-release.rst` | released: SIGNOFF PASS in `make signoff` and with `--release`; rebuilt again on a clean clone of `9145775` with SIGNOFF PASS and views equal byte for byte (`runs/2026-12-21-eco1.rst`) | `make signoff NUM_THREADS=6` on a clean checkout of `e3faf9b` |
| 1.1 | `838ad92` | `runs/2026-12-22-release-1.1.rst` | released: release 1.0 and the eco both SIGNOFF PASS in their halves of `make signoff` (own checks passed) and with `--release`; views equal byte for byte to that commit's `views/` and `views/eco1/`; `make signoff` ran as its two halves, not as one command (see the record) | `make signoff NUM_THREADS=6` on a clean checkout of `838ad92`, which builds release 1.0, then the eco on its final database (`build/eco1/shrimp_mrn/`) |
| 1.2 | `d8cc62d` | `runs/2026-12-23-release-1.2.rst` (full run: `runs/2026-12-22-full-run.rst`, `runs/2026-12-23-full-run-sixth-seventh.rst`) | released: SIGNOFF PASS with every goal and every own check in `make signoff` as one command on a clean checkout, and with `--release`; LEF abstract, Liberty models and spare-cell view equal byte for byte to `views/`; the same figures as the full run's seventh pass | `make signoff NUM_THREADS=6` on a clean checkout of `d8cc62d` |
| 1.3 | `61f66c7` | `runs/2026-12-24-release-1.3.rst` (full run: `runs/2026-12-24-release-1.3-full-run.rst`) | released: SIGNOFF PASS with every goal and every own check in `make signoff` as one command on a clean checkout, and with `--release`; every database, the LEF abstract, Liberty models and spare-cell view equal byte for byte to the full run's and to `views/` | `make signoff NUM_THREADS=10` on a clean checkout of `61f66c7` |

Release 1.0 is the block as first signed off. Release 1.1 is release 1.0's routed database with the functional eco `CTRL.rsp_pair_disable` (bit 2): while it is 1, loads, pops and rets with base RSP get no pairing override. Software that wrote 1 to the reserved bit 2 of release 1.0 (a write of 0xFFFF_FFFF, say) now disables that pairing, and reserved bits must be written 0 (`doc/interface.rst`, `doc/integration.rst`). The eco's RTL, model and testbench changes were a patch that make applied to a copy of the frozen sources, its database was made by a script on release 1.0's final database, and its sign-off had a configuration of its own (`shrimp_mrn-eco1`). The patch, the eco scripts, that configuration and the eco's views stand at `838ad92` and are no longer part of main's build.

Release 1.2 is a new implementation of the whole block: release 1.1's function, with release 1.0's outline, macro places, pins and power grid, so that its LEF abstract equals release 1.0's (`views/shrimp_mrn.lef`), fewer hold cells and a field of spare cells for metal-only ecos. Its sign-off configuration is `signoff/shrimp_mrn.toml`, which now holds the goals of the release: setup at least +4 ps at SS, hold at least +5 ps at FF, cell area at most 8,800 um2 and power at TT at most 77.4 mW. `make ci` and `make signoff` build and judge main, which is release 1.3.

Release 1.3 is release 1.2's implementation run again from RTL with two mends of function. In release 1.2 a training write always took its bank two edges after its read, so sustained training of a loop fetched every third edge could keep one fetch block's table read displaced at every pass and the loop never learned. Now the fetch read wins over training reads and writes alike, each table has one training operation in flight, a pending write waits in a register for an edge without a fetch read of its bank, and training displaces a fetch read only at a wait limit, which a 7-bit shift register lowers by one edge at pseudo-random edges (`doc/interface.rst`, Bank arbitration). `axi_bvalid` and `axi_rvalid` now fall with `axi_rst_n` itself, between edges, as the AXI protocol wants of a slave in reset, and the new path from the pin has a maximum delay with its reason in each SDC (`doc/integration.rst`, Resets). Outline, pins, macros, power grid, spare-cell field and goals are release 1.2's, and the LEF abstract stays release 1.0's, equal byte for byte. `views/` holds that abstract and release 1.3's Liberty models and spare-cell view, from the full run's second pass, written at 10 threads, which the release run built again equal byte for byte.

## Results

The first table gives release 1.0's figures; release 1.2's follow it. The SRAM macros have a typical timing view only, so every timing figure through them is an estimate. Every figure of the first table comes from the release run at `e3faf9b` unless its source says otherwise; runs A and B at `9eef32a` gave the same databases and figures.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed in `func` and `scan_shift` at SS, TT and FF, in `make signoff` and again with `--release`; `record` within 2% of `runs/signoff.csv`, `rebuilt` equal to `views/` | `make signoff`, `signoff run --release` |
| setup, `func`, 1.25 ns | slack >= 0 at SS | +4.8 ps at SS on `axi_clk_en` to `u_clock_reset.axi_phase_q`, +52.1 ps at every other endpoint (+71.1 at TT, +104.1 at FF) | sign-off, extracted |
| hold, `func` and `scan_shift` | slack >= 0 | +7.9 ps at FF (a predictor macro's `wd_in[26]`), +25.2 ps at SS, +19.4 ps at TT, the same in `scan_shift` | sign-off, extracted |
| data slew | at most 320 ps | 271.3 ps at SS (`place8889/A`), 0 pins over | sign-off |
| clock slew at TT | at most 60 ps | 38.8 ps, 0 of 8,073 pins over | sign-off |
| clock skew and insertion delay at SS | 60 ps and 450 ps (plan) | 44.3 ps and 380.9 ps for `clk` on the routed database after the eco stage's clock trim (66.1 ps before it, 56.4 ps on the tree database); 17.9 ps and 407.7 ps for `clk_axi`; at FF 39.2 ps and 229.1 ps for `clk` | `make check-clock-tree` |
| port skew | sign-off limit | 11.2 ps for `clk` (limit 62.5) and 10.4 ps for `clk_axi` (limit 125) at SS in `func`, 50.9 ps in `scan_shift` (limit 500) | sign-off |
| throughput | 4,800 micro-ops/us | 4,800 | bench, run `test=workload` |
| size | about 50,000 cells | 49,279 synthesised, 64,926 placed with scan, port and hold buffers and the tree | sign-off, placed database |
| hold cells | as few as the margins allow | 8,757 (13.5% of placed cells): 2,970 on scan links, 3,669 behind input ports, 2,118 on functional paths; 383 of them feed the `clk_axi` registers (1,315 in the closure run) | `runs/2026-12-21-repeatable.rst` |
| outline | 2.2 : 1, 46% starting utilization, die at most 31,000 um2 | die 260.820 x 118.530 um (30,915 um2), core 251.316 x 114.210 um (2.200), 46.04% at the start of placement, 53.5% routed | sign-off goals, `make check-floorplan-final` |
| SLVT share | at most 35% of cells | 0.61% (394 of 64,926 cells) | `make check-floorplan-final` |
| static IR drop | 3% per rail | 1.89% VDD, 1.53% VSS, at the store-site macros | sign-off |
| metal above M7 | none | none: 0 shapes on V7, M8, V8, M9, V9 | `make check-gds-layers`, sign-off routing |
| DRC, LVS | clean | 0 judged markers, LVS clean | sign-off |
| power at TT | | 77.45 mW on the workload run | sign-off |
| coverage | 90% of lines and branches | 100% and 99.6% | sign-off, in CI |
| mutants | 26 of 30, 14 of 20 in control | passed | sign-off, in CI |
| scan | 16 chains, balanced | 16 chains of 504 or 505 flops, a pattern through each | `make check-scan` |
| four-state | no control output unknown after reset | none unknown on the RTL and both netlists | `make check-4state*` |
| hand-off views | agree with the RTL top, the GDS and the block's timing | passed at SS, TT and FF; the Liberty models carry no arc through the SRAM macros | `make check-views` |
| repeatability | | the release run and runs A and B equal byte for byte in every database and view; the GDS differ only in date stamps, the SPEF in its date line | `runs/2026-12-21-release.rst` |
| CI time | about 20 minutes | 497 s on a clean clone of `61f66c7` at 4 threads at low priority, beside release 1.3's release run; 577 s on a clean clone of `c53f83c` at 6 threads at low priority; 520 s for `e3faf9b` and 590 s on a clean clone of `0abf9d0`, both at 14 threads with an empty HOME; with the eco's groups, 1,118 s on a clean clone of `58a2384` at 8 threads, beside the eco's route, and 1,282 s on a clean clone of `838ad92` at 6 threads at low priority, beside release 1.1's release run | `.ci/run`, `make ci` |

Release 1.2, full run, seventh pass at `ec4cb56` (`runs/2026-12-23-full-run-sixth-seventh.rst`: `make signoff NUM_THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`, then, with the pass's Liberty models in `views/`, `signoff run signoff/shrimp_mrn.toml --record -j 6`, whose rows stand in `runs/signoff.csv` at `d8cc62d`):

| target | goal or limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | `signoff run --record` |
| setup at SS | +4 ps | +30.7 ps on `axi_clk_en`, +83.7 ps at TT, +107.5 ps at FF | sign-off |
| hold | +5 ps | +8.5 ps at FF, +23.9 ps at SS, +16.0 ps at TT | sign-off |
| cell area | at most 8,800 um2 | 8,756.9 um2, spare cells included | sign-off |
| power at TT | at most 77.4 mW | 77.395 mW, 5 uW under the goal | sign-off |
| hold cells | at most 4,000 | 3,557: 895 on scan links, 1,585 behind input ports, 1,077 functional (126 into `clk_axi` registers); release 1.0: 8,757 | `make check-hold-cells` |
| `clk` and `clk_axi` at the tree stage, SS | skew 60 ps, insertion 450 ps | `clk` 39.6 / 391.7 ps, `clk_axi` 17.0 / 442.5 ps | `make check-clock-tree` |
| routed skew of `clk` at SS | 60 ps before any trim | 53.9 ps before, 49.1 ps after the eco stage's swaps; 366.1 ps of insertion on the final database | `make check-clock-tree-routed`, `reports/5_3_eco_clock.txt` |
| LEF abstract | release 1.0's | equal byte for byte | `cmp`, sign-off `rebuilt` |
| spare cells | about 40 clusters about 25 um apart | 41 clusters of 14 cells, nearest cluster 24.70 to 25.42 um | `make check-spares` |

Release 1.2's release run (`runs/2026-12-23-release-1.2.rst`: `make signoff NUM_THREADS=6 SIGNOFF_JOBS=6` as one command on a clean clone of `d8cc62d` with an empty build folder, then `make handoff` and `signoff run --release`) gave every figure of this table again.

Release 1.3, full run, second pass (`runs/2026-12-24-release-1.3-full-run.rst`: `make gds`, `make views` and `make signoff SIGNOFF_ARGS=--record`, all at `NUM_THREADS=10`, the eco stage run again after `a9079d6`; `runs/signoff.csv` holds its rows):

| target | goal or limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, in `make signoff`, own checks passed; then 30 passed with `record` in `signoff run` without `--record` | `make signoff`, `signoff run` |
| setup at SS | +4 ps | +46.7 ps on `axi_clk_en`, +92.8 ps at TT, +114.8 ps at FF | sign-off |
| hold | +5 ps | +7.5 ps at FF, +19.5 ps at SS, +14.0 ps at TT | sign-off |
| data slew at SS | at most 320 ps | 281.0 ps, 0 pins over (the first pass read 340.6 ps on two pins, which `flow/eco_slew.tcl` now repairs) | sign-off |
| cell area | at most 8,800 um2 | 8,697.7 um2, spare cells included | sign-off |
| power at TT | at most 77.4 mW | 77.328 mW | sign-off |
| hold cells | at most 4,000 | 2,491: 807 on scan links, 895 behind input ports, 789 functional (137 into `clk_axi` registers) | `make check-hold-cells` |
| routed skew of `clk` at SS | 60 ps before any trim | 54.2 ps before, 46.0 ps after the eco stage's swaps | `reports/5_3_eco_clock.txt`, `make check-clock-tree-routed` |
| `clk_axi` insertion at the tree stage, SS | 450 ps | 445.7 ps | `make check-clock-tree` |
| static IR drop | 3% per rail | 1.89% VDD, 1.53% VSS | sign-off |
| LEF abstract | release 1.0's | equal byte for byte | `cmp`, sign-off `rebuilt` |
| throughput | 4,800 micro-ops/us | 4,800 | bench, run `test=workload` |
| training under sustained verdicts | each of five loads pairs in at least half of the last 200 iterations of a three-block loop | 178, 200, 200, 200 and 196 of 200 (`CTRL` 0x9), 200 each (0xB); none on release 1.2's RTL | bench, run `test=training` |

Release 1.3's release run (`runs/2026-12-24-release-1.3.rst`: `make signoff NUM_THREADS=10 SIGNOFF_JOBS=10` as one command on a clean clone of `61f66c7` with an empty build folder, then `make handoff` and `signoff run --release`) gave every figure of this table again, with every database equal byte for byte to the full run's.

Open work:

- Sign-off's DRC check judges 65 of the die's 324 windows a run. Over its default draw and seeds 1 to 14 on release 1.3's final database the deck judged 229 windows with no violation, and 95 windows, most of them in the macro row and along the west and east edges, have not been judged (`runs/2026-12-24-release-1.3.rst`, DRC windows).
- `make handoff` writes the SDC of each mode with `write_sdc`, whose order of the macros' per-cell derates changed between the full run and the release run, so those two files repeat only as sets of lines.
- The eco route's retry on `DRT-1231` has run only in a probe with a stand-in stop (`runs/scripts/eco_route_retry_probe.sh`), not inside the eco stage's loop on a real stop.
- Two hold cells of release 1.3's final database are delay cells of the SLVT flavour, swapped by the eco stage's slew step, which keeps delay cells out of SLVT only in the hold repair.
- Where every fetch block of a loop reads one bank of a table and that bank is trained without pause, training still takes the bank from fetch reads at its wait limits. The lowered limits spread those losses over the blocks (10 to 28 of 100 passes per block of a nine-block loop, in a drive of the RTL outside the testbench), but they are not removed.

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
| `runs/` | the run table, a record of each run that decided something, the layout pictures (`runs/img/`) and the analysis scripts that the records name (`runs/scripts/`) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `flow/kit/setup_kit.py` writes the reduced-stack views into `build/kit/` at run time, and nothing of the kit is copied into the repository.

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/shrimp_mrn.toml --only lock,design,bench,mutants,coverage`, the kit QA, the store-file unit test, the flow through placement with its gates (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan-chain check with its bad inputs, the four-state simulation with its bad input, the bad inputs of the GDS layer check, and `signoff run --early` on the placed database. The parts run side by side under `make -j`, each with its own log in `build/ci/`, and the run ends with a table of their times. `CI_THREADS` (by default `NUM_THREADS`, 14 in `.ci/run`) is split between the sign-off groups and the flow.

The full sign-off is:

    make signoff

It rebuilds every result from the checkout to GDS, runs `signoff run signoff/shrimp_mrn.toml` and the project's own checks, and fails unless the verdict is SIGNOFF PASS and every own check passes. The repeat of the flow was shown at 6 threads for releases 1.0 to 1.2 and at 10 threads for release 1.3. A run that is to pass the rebuilt check uses the count at which the committed views were written, which is 10 for release 1.3's views in `views/`. Each stage records the thread count among its inputs, so a run at another count rebuilds every stage. On a clean checkout of `e3faf9b` it took 2 hours 23 minutes at 6 threads (release 1.0's release run). On a clean checkout of `d8cc62d` it took 2 hours 15 minutes at 6 threads, and 4 hours 40 minutes at 6 threads on a machine of the same kind with 2.0 GHz cores (the two release runs of release 1.2). Release 1.3's views were written at 10 threads. On a clean checkout of `61f66c7` at 10 threads `make signoff` took 1 hour 45 minutes, 1 hour 16 minutes of it from synthesis to GDS (release 1.3's release run).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages; each stage is redone only when the content of its inputs changes. `eco` trims the routed clock tree, repairs setup and slew by swaps between flavours of the same shapes, and repairs hold at FF with buffers that it routes among the wires that stay |
| `make views`, `make handoff` | into `build/shrimp_mrn/handoff/`: Liberty models at SS, TT and FF (each from a session of its own corner), the LEF abstract and the SDC of each mode; `handoff` adds the GDS, the netlist and the SPEF. The committed copies of the LEF and Liberty files in `views/` must equal these |
| `make checks` | the own checks on the routed results: four-state simulation of the RTL and both netlists, scan shift through every chain, GDS layers, clock skew and insertion delay, floorplan and routing layers, and the agreement of the hand-off views (`check-views`) |
| `make checks-cases` | every bad input of the own checks, each of which must be refused for its own fault |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make store-file-test` | the store-file unit test at depths 24, 32 and 40 |
| `make model` | both Murphi models (outside CI) |
| `make model-fault` | plants eight faults in copies of the Murphi models and expects each to be caught |
| `make kit-qa`, `make kit-qa-fault` | the QA test of the reduced-stack views, and its three bad views |
