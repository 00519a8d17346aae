# Shrimp-MRN

Shrimp-MRN is the memory renaming and stack engine of the server core. It sits beside the register renamer and, for every slot of a six-slot rename group, returns a stack-pointer override and, for a load predicted to read a recent store, the physical register that holds the store's data. It holds a running RSP delta, an epoch per architectural register, a 24-entry store file read six times a cycle, and a pairing predictor and store-site table in ten SRAM macros, trained by the load-store unit's verdicts. The block is written in SystemVerilog and implemented flat on ASAP7 with M8 and M9 removed, at 800 MHz.

![release 1.0: placement density of the routed block, with the ten macros along the south edge](runs/img/release-1.0.png)

## Status

The RTL is frozen at commit `135a0e1`, whose RTL is that of `318f77d`: from then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

| release | commit | run | state |
|---|---|---|---|
| 1.0 | `e3faf9b` | `runs/2026-12-21-release.rst` | released: SIGNOFF PASS in `make signoff` and with `--release`; rebuilt again on a clean clone of `9145775` with SIGNOFF PASS and views equal byte for byte (`runs/2026-12-21-eco1.rst`) |
| 1.1 | `838ad92` | `runs/2026-12-22-release-1.1.rst` | released: release 1.0 and the eco both SIGNOFF PASS in their halves of `make signoff` (own checks passed) and with `--release`; views equal byte for byte to `views/` and `views/eco1/`; `make signoff` ran as its two halves, not as one command (see the record) |

The block is signed off and released as 1.0 (below) and as 1.1, release 1.0 with the functional eco `CTRL.rsp_pair_disable` (Release 1.1 below). On a clean checkout of `e3faf9b`, `make signoff NUM_THREADS=6 SIGNOFF_JOBS=6` ended **SIGNOFF PASS** (30 passed in `func` and `scan_shift` at SS, TT and FF; not applicable: frozen, antenna, levels, faults) with every own check passed, `make handoff` wrote the hand-off folder, and `signoff run signoff/shrimp_mrn.toml --release` ended **SIGNOFF PASS** with the release bars (`runs/2026-12-21-release.rst`). `runs/signoff.csv` holds the release run's figures (`signoff run --record` on its build wrote the committed file again, equal byte for byte) and, under `shrimp_mrn-eco1`, those of the eco's sign-off. `signoff/pending` is empty.

The release run built every database and view equal byte for byte to those of runs A and B, two earlier runs of the same flow at `9eef32a` (`runs/2026-12-21-repeatable.rst`), and its views equal the committed ones, so the flow repeats at 6 threads. The flow got there in four changes after the first release attempt, whose tree stage flipped six cells differently (`optimize_mirroring`) and whose Liberty models then differed by up to 42 ps: no `optimize_mirroring`, hold of the `clk_axi` registers repaired in a session with FF alone, an eco setup repair to 65 ps that may take hold cells to SLVT, and a fallback that routes every signal net again when the eco hold buffers' incremental route fails. The closure run (`make signoff` on `3b4d425`, `runs/2026-12-20-closure.rst`) had passed with the flow before those changes.

## Release 1.0

Release 1.0 is commit `e3faf9b`. Its release run (`runs/2026-12-21-release.rst`), on a clean checkout with an empty build folder, was:

    make signoff NUM_THREADS=6 SIGNOFF_JOBS=6     SIGNOFF PASS, own checks passed, 8,586 s
    make handoff NUM_THREADS=6                    every view already built, 2 s
    signoff run signoff/shrimp_mrn.toml --release -j 6 --out build/signoff/release
                                                  SIGNOFF PASS, 1,529 s

The release carries the views that chip integration takes, committed in `views/`: the LEF abstract and the Liberty models at SS, TT and FF, written by `make views` (`flow/views.tcl`). Every `make signoff` builds them again before the sign-off, whose rebuilt check compares the committed copies with them. `make handoff` adds the GDS, the netlist, the SPEF and the SDC of each mode in `build/shrimp_mrn/handoff/`. The chip team's reference is the Shrimp-MRN integration notes.

## Release 1.1

Release 1.1 adds `CTRL.rsp_pair_disable` (bit 2): while it is 1, loads, pops and rets with base RSP get no pairing override. Software that wrote 1 to the reserved bit 2 of release 1.0 (a write of 0xFFFF_FFFF, say) now disables that pairing, and reserved bits must be written 0 (`doc/interface.rst`, `doc/integration.rst`). The change is a functional eco on release 1.0's routed database: the RTL, model and testbench changes are the patch `eco/rsp_pair_disable.patch`, which make applies to a copy under `build/eco1/src`, and `eco/eco1.tcl` adds 46 cells by name (the logic, inverters of its own beside the `in_base` flops, and a repeater every 100 um of new wire), links the two new flops into two chains of 504 flops, repairs hold on the new paths at FF and routes the touched nets and the scan-enable nets among the wires that stay. Its sign-off configuration is `signoff/shrimp_mrn_eco1.toml` (`shrimp_mrn-eco1`), with a `[frozen]` table on release 1.0's final database and the goals of the release: at most 60 cells added, none removed, at most 1,000 nets routed again, setup at least +4 ps and hold at least +5 ps. Its views are committed in `views/eco1/`; the LEF abstract equals release 1.0's and the Liberty models differ by up to 9.9 ps at SS, 7.1 ps at TT and 5.6 ps at FF, on the setup constraint of `rn_pos[13]`, whose net the eco's route lengthened (`runs/scripts/lib_diff.py`).

![release 1.1 eco: the 48 added cells in red, the keep-out areas around the axi_clk_en path, the clk root and the AXI clock gate in yellow](runs/img/release-1.1-eco.png)

The eco's first build (`runs/2026-12-21-eco1.rst`) read the slots' base bits at release 1.0's distant inverters and failed sign-off on slew at SS alone (16 pins, up to 370.8 ps against 320). The second build (`runs/2026-12-21-eco1-slew.rst`, eco scripts of `a3bac51`, its half of `make signoff` run by hand on release 1.0 rebuilt from a clean clone of `9145775`) ended **SIGNOFF PASS** for `shrimp_mrn-eco1` with 30 checks passed: 48 cells added, none removed, moved or resized, 560 nets routed again, setup +4.330 ps at SS on `axi_clk_en` (release 1.0: +4.848; the data path is unchanged, and the tree's arrivals moved by 0.5 ps), hold +7.892 ps at FF, largest slew 271.3 ps, as in release 1.0. `frozen` kept ports, pins, pin order, outline and the placement of every start cell, and `equiv` proved the eco's netlist equal to the patched RTL's synthesis. The own checks passed on the eco's database. The incremental route ran to the end in 49 minutes without the full-route fallback, after the cause of `DRT-1231` on untouched pins was found: the SE pin of `SDFHx1` is a 1 um M2 strap on which release 1.0's scan-enable wires land away from the access points, so the eco routes the 145 scan-enable nets again with its own nets.

Release 1.1 is commit `838ad92`. Its release run (`runs/2026-12-22-release-1.1.rst`) built release 1.0's stages in a clone with an empty build folder, moved the clone to `838ad92` (no input of a release 1.0 stage changed, and make redid none), built the eco, and ran the two halves of `make signoff` (`make signoff-release`, `make eco1-signoff`), `signoff run --release` on both configurations, `make handoff` and `make eco1-handoff`. Release 1.0's sign-off ended **SIGNOFF PASS** (30 passed) in both runs, with its figures and views equal to release 1.0's; the eco's ended **SIGNOFF PASS** (31 passed, `record` included) in both runs, with databases and views equal byte for byte to the eco's second build and `views/eco1/`. The own checks passed on both databases. `make signoff` as one command from a clean checkout of one commit was not run: its steps add up to about six hours on this machine, against 4 h 43 min for the run with the halves side by side (`runs/2026-12-22-release-1.1.rst`).

## Results

The SRAM macros have a typical timing view only, so every timing figure through them is an estimate. Every figure below comes from the release run at `e3faf9b` unless its source says otherwise; runs A and B at `9eef32a` gave the same databases and figures.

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
| CI time | about 20 minutes | 520 s for `e3faf9b` and 590 s on a clean clone of `0abf9d0`, both at 14 threads with an empty HOME; with the eco's groups, 1,118 s on a clean clone of `58a2384` at 8 threads, beside the eco's route, and 1,282 s on a clean clone of `838ad92` at 6 threads at low priority, beside release 1.1's release run | `.ci/run`, `make ci` |

Open work:

- Release 1.1's setup at SS is +4.330 ps on `axi_clk_en`, 0.33 ps over its goal of +4 ps and 0.518 ps under release 1.0: the eco left that path's cells and delays as they were, and the loads and wires it added to the `clk` tree moved the arrivals at its register and its budget's reference. A later eco that touches the `clk` tree may take the rest.
- `make signoff` from one clean checkout of one commit has not run as one command since release 1.0; release 1.1 ran its halves in one clone, as its record says.

- Setup at SS is +4.8 ps on one port path, `axi_clk_en` to `u_clock_reset.axi_phase_q`; every other endpoint has 52.1 ps (4.2%). The input's budget leaves the narrowest window of all inputs between setup at SS and hold at FF, and its four hold cells take 2.5 times as long at SS as at FF. Clocking the register at the mean arrival does not widen the window (tried in the flow: -24.0 ps at global route). A what-if on the released database shows that a tap two or three levels up the register tree, with three or four hold cells fewer, would give about +37 ps in sign-off terms (3%), but clocks the register 64 to 97 ps before the mean arrival, beyond sign-off's 62.5 ps for registers of port paths and the plan's 60 ps skew budget; within them no tap tried widens the window (`runs/2026-12-21-release.rst`). Hold at FF is +7.9 ps. Data slew has 15% in hand.
- The eco stage's fallback full route was shown to its end on run 3's database only (9 buffers, 0 violations in 59 minutes, 9 ps of setup lost at SS), since the release run and runs A and B needed no hold buffer. The `HOLD_MARGIN=10` trial entered it after `DRT-1231` on an untouched pin, but its route had not ended when recorded.
- The routed skew of `clk` rests on the eco stage's clock trim. The tree builder estimates every clock wire with one capacitance per micron, while the routed trunk nets carry about a quarter less than the leaf nets in the store file.
- Hold cells stay near 8,800 (8,757 in the release). The 15 ps hold margin of the tree and global-route stages is the worst measured drop of hold at FF from global route to the routed block (8.9 ps) and about 6 ps more. A trial at 10 ps left 5,699 hold cells after global route (+7.7 ps of hold at FF there), and the routed block read -5.3 ps, so the eco stage had to insert and route hold buffers (`runs/2026-12-21-release.rst`).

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

It runs `signoff run signoff/shrimp_mrn.toml --only lock,design,bench,mutants,coverage` and the same groups of the eco's configuration on the patched sources, the 14 mutants of the eco's changed lines with their bad input, the kit QA, the store-file unit test, the flow through placement with its gates (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan-chain check with its bad inputs, the four-state simulation with its bad input, the bad inputs of the GDS layer check, and `signoff run --early` on the placed database. The parts run side by side under `make -j`, each with its own log in `build/ci/`, and the run ends with a table of their times. `CI_THREADS` (by default `NUM_THREADS`, 14 in `.ci/run`) is split between the sign-off groups and the flow.

The full sign-off is:

    make signoff

It rebuilds every result from the checkout to GDS, runs `signoff run signoff/shrimp_mrn.toml` and the project's own checks (`make signoff-release`), then builds the eco of release 1.1 on that database and runs `signoff run signoff/shrimp_mrn_eco1.toml` and the own checks on the eco's database (`make eco1-signoff`), and fails unless both verdicts are SIGNOFF PASS and every own check passes. On a clean checkout of `e3faf9b` it took 2 hours 23 minutes at 6 threads (`make signoff NUM_THREADS=6 SIGNOFF_JOBS=6`, the release run), with a 6-thread experiment beside it. The repeat was shown at 6 threads only, the count at which the committed views were written, so a run that is to pass the rebuilt check uses 6. Each stage records the thread count among its inputs, so a run at another count rebuilds every stage.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages; each stage is redone only when the content of its inputs changes. `eco` trims the routed clock tree, repairs setup and slew by swaps between flavours of the same shapes, and repairs hold at FF with buffers that it routes among the wires that stay |
| `make eco1`, `eco1-views`, `eco1-handoff`, `eco1-checks`, `eco1-signoff` | the eco of release 1.1 on release 1.0's final database, into `build/eco1/shrimp_mrn/`: the stage, its views, its own checks and its sign-off; `eco1-src` and `eco1-synth` patch and synthesise the sources, and `eco1-mutants` runs the 14 mutants of the changed lines |
| `make views`, `make handoff` | into `build/shrimp_mrn/handoff/`: Liberty models at SS, TT and FF (each from a session of its own corner), the LEF abstract and the SDC of each mode; `handoff` adds the GDS, the netlist and the SPEF. The committed copies of the LEF and Liberty files in `views/` must equal these |
| `make checks` | the own checks on the routed results: four-state simulation of the RTL and both netlists, scan shift through every chain, GDS layers, clock skew and insertion delay, floorplan and routing layers, and the agreement of the hand-off views (`check-views`) |
| `make checks-cases` | every bad input of the own checks, each of which must be refused for its own fault |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make store-file-test` | the store-file unit test at depths 24, 32 and 40 |
| `make model` | both Murphi models (outside CI) |
| `make model-fault` | plants seven faults in copies of the Murphi models and expects each to be caught |
| `make kit-qa`, `make kit-qa-fault` | the QA test of the reduced-stack views, and its three bad views |
