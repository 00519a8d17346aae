Runs
====

One row per run that decided something. Up to placement, slack is at the SS corner in mode ``func`` with ideal clocks, the derates and the setup uncertainty of the SDC, and set_wire_rc from the kit's RC rules. After the clock tree it is timed with propagated clocks, setup at SS and hold at FF, one corner a session, and after routing with extracted parasitics. Records: first synthesis and store-file depth, placement timing, first pass from scan to GDS, first full sign-off, ``make signoff`` with the eco stage, the closure run with the routed clock skew, scan order and eco hold, the first release attempt with the two repeat runs that followed it, release 1.0, the two builds of the eco of release 1.1, release 1.1, the hold-cell trial and full run of release 1.2, release 1.2, and the full run of release 1.3. ``signoff.csv`` holds the main figures of the sign-off of release 1.3's full run, second pass, written by ``signoff run --record`` through ``make signoff``; release 1.2's rows stand at ``d8cc62d`` and release 1.0's and release 1.1's at ``838ad92``.

The RTL is frozen at commit ``135a0e1``, whose RTL and design description are those of ``318f77d``, the RTL of the first routed database. A later RTL change needs a reason from a report, a review or a failing test, written in its commit message.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - first synthesis, depth 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,206
     - 56,603
   * - first placement, depth 32
     - placement
     - -133.7
     - -4,816.8
     - -9.8
     - 
     - 
     - 14,308 (design)
     - 
   * - placement after the loop restructuring, depth 32
     - placement
     - 18.3
     - 0.0
     - -10.0
     - 
     - 
     - 14,616 (design)
     - 59,229 synthesised
   * - placement without ABC buffers, depth 24 (CI run on a clean clone)
     - placement
     - 13.0
     - 0.0
     - -9.9
     - 
     - 
     - 13,840 (design)
     - 47,014 synthesised
   * - placement after the second review's changes, depth 24
     - placement
     - 9.3
     - 0.0
     - -10.0
     - 
     - 
     - 14,228 (design)
     - 49,418 synthesised
   * - first pass, clock tree (RTL 318f77d)
     - clock tree
     - 3.1
     - 
     - -4.1 (FF)
     - 
     - 
     - 15,451 (design)
     - 
   * - first pass, routed (RTL 318f77d)
     - GDS
     - 8.2
     - 0.0
     - 7.8 (func, FF); -113.9 (scan_shift, SS)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 9,067 (cells)
     - 67,370 placed
   * - make signoff, clean checkout at 26d6611
     - sign-off
     - -42.5
     - -353
     - +7.7 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 9,132 (cells)
     - 67,783 placed
   * - make signoff at 18da7bf, eco stage on the database above
     - sign-off
     - +15.7
     - 0.0
     - +7.7 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 9,135 (cells)
     - 67,791 placed
   * - make signoff, clean checkout at 29b54f0 to routing, eco stage at 74e83fe
     - sign-off
     - +19.8
     - 0.0
     - +5.1 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 9,122 (cells)
     - 67,665 placed
   * - the same, eco stage at 50bd088 (SIGNOFF PASS; own clock skew check failed)
     - sign-off
     - +19.8
     - 0.0
     - +5.1 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 9,122 (cells)
     - 67,665 placed
   * - make signoff, clean checkout at ec425ad (stopped after sign-off's slack group; make's verdict test was wrong)
     - sign-off
     - +0.8
     - 0.0
     - +5.3 (FF, flow)
     - 0
     - 0 (router)
     - 
     - 
   * - make signoff, clean checkout at 3b4d425, the closure run (SIGNOFF PASS, every own check passed)
     - sign-off
     - +0.8
     - 0.0
     - +5.3 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 8,946 (cells)
     - 65,028 placed
   * - make signoff, clean checkout at 2ad3609 (eco margin change, stopped at the final stage)
     - eco stage
     - +9.0 (flow, SS and FF loaded together)
     - 0.0
     - +5.6 (FF, flow)
     - 0
     - 0 (router)
     - 
     - 
   * - make signoff, clean checkout at 9af60fc, release run (stopped before the sign-off: the flow parted from the closure run at the tree stage)
     - views
     - 
     - 
     - +5.6 (FF, flow)
     - 0
     - 0 (router)
     - 
     - 
   * - make signoff, clean checkout at 9eef32a, run A (29 passed, rebuilt failed against the closure run's views; every own check passed)
     - sign-off
     - +4.8
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 8,936 (cells)
     - 64,926 placed
   * - make signoff, clean checkout at 9eef32a, run B (--record; 28 passed, rebuilt failed; every own check passed; equal to run A byte for byte)
     - sign-off
     - +4.8
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 8,936 (cells)
     - 64,926 placed
   * - release 1.0: make signoff, make handoff and signoff run --release on a clean checkout of e3faf9b (SIGNOFF PASS, 30 passed, in both sign-off runs; every own check passed; every database and view equal to run B's)
     - sign-off, release
     - +4.8
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 8,936 (cells)
     - 64,926 placed
   * - release 1.0 rebuilt: make signoff on a clean clone of 9145775 on a new machine (SIGNOFF PASS, 30 passed; every own check passed; views equal to views/)
     - sign-off
     - +4.8
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 8,936 (cells)
     - 64,926 placed
   * - release 1.1 eco at 58a2384 on that build: make eco1 and its sign-off by hand (SIGNOFF FAIL, 29 passed, electrical failed on slew; every goal met; own checks passed)
     - eco sign-off
     - +5.2
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 8,938 (cells)
     - 64,949 placed
   * - release 1.1 eco, second build (eco1.tcl of a3bac51) on that build: make eco1 and its sign-off by hand (SIGNOFF PASS, 30 passed; every goal met; own checks passed)
     - eco sign-off
     - +4.3
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 8,940 (cells)
     - 64,974 placed
   * - release 1.1 at 838ad92: release 1.0's stages in one clone from an empty build folder, the eco, both halves of make signoff and --release on both configurations (SIGNOFF PASS 30 and 31 passed; own checks passed; databases and views equal to the earlier builds)
     - release
     - +4.3
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 (router), 0 judged (sign-off)
     - 8,940 (cells)
     - 64,974 placed
   * - release 1.2 hold-cell trial at ed55543: make gds views from an empty build folder, stopped in the eco stage's incremental route (DRT-1231 on an untouched SDFHx1 SI pin); 3,494 hold cells; routed clk skew at SS 67.6 ps before the trim, 48.9 after (2026-12-22-hold-trial)
     - trial
     - +16.0 (axi_clk_en at global route)
     - not read
     - +10.0 (FF, eco estimate on extraction)
     - not read
     - not read
     - not read
     - not read
   * - release 1.2 full run, second pass at 0b74ddd: sign-off groups timing, layout and goals on a copy of the final database; setup missed on axi_clk_en, power over its goal (2026-12-22-full-run)
     - sign-off, partial
     - -2.4 (SS, axi_clk_en)
     - -2.4
     - +6.2 (FF)
     - 0
     - not run
     - 8,756.4
     - not read
   * - release 1.2 full run, fourth pass at 7bca116: full sign-off on a copy, only the power goal failed (77.450 mW against 77.4) (2026-12-22-full-run)
     - sign-off
     - +19.7 (SS)
     - 0
     - +6.3 (FF)
     - 0
     - clean
     - 8,753.4
     - 60,494
   * - release 1.2 full run, fifth pass at 6246488, make signoff --record at 16ad2a6: SIGNOFF PASS, 29 passed, every goal met; 3,619 hold cells; routed clk skew at SS 53.3 ps before the trim; own check of the tree's clk_axi insertion at SS failed (462.0 ps against 450) (2026-12-22-full-run)
     - sign-off
     - +24.2 (SS)
     - 0
     - +6.3 (FF)
     - 0
     - clean
     - 8,762.3
     - 60,581
   * - release 1.2 full run, sixth pass at 463e7e3 (tree stage onward, balance late branch first), make signoff --record: SIGNOFF FAIL on the hold goal alone (+4.7 ps at SS on rn_free_preg[5]) and on rebuilt (views of the fifth pass); every own check passed, clk_axi at the tree stage 442.5 ps at SS (2026-12-23-full-run-sixth-seventh)
     - sign-off
     - +30.8 (SS)
     - 0
     - +4.7 (SS)
     - 0
     - clean
     - 8,756.8
     - 60,520
   * - release 1.2 full run, seventh pass at ec4cb56 (eco stage onward, hold repaired at FF and SS), make signoff --record, then signoff run --record with its views: SIGNOFF PASS, 29 passed, every goal met; every own check passed; 3,557 hold cells (2026-12-23-full-run-sixth-seventh)
     - sign-off
     - +30.7 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - clean
     - 8,756.9
     - 60,521
   * - release 1.2 at d8cc62d: make signoff as one command on a clean clone with an empty build folder, make handoff, signoff run --release (SIGNOFF PASS, 30 passed; every goal met; own checks passed; views equal to views/); a first release run of the same commit was stopped in its --release step by a machine shutdown (2026-12-23-release-1.2)
     - sign-off
     - +30.7 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - clean
     - 8,756.9
     - 60,521
   * - release 1.3 full run, first pass at 352ec5b (arbitration and AXI valid mends, 10 threads), make signoff --record: SIGNOFF FAIL on slew alone (two pins of net9852 at 340.6 and 337.9 ps at SS against 320); every goal met, every own check passed; 2,491 hold cells (2026-12-24-release-1.3-full-run)
     - sign-off
     - +44.3 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - clean
     - 8,697.6
     - 59,551
   * - release 1.3 full run, second pass at a9079d6 (eco stage onward, eco_slew.tcl sizes place9852 to BUFx8), make signoff --record with its views, then signoff run without --record: SIGNOFF PASS, every goal met, every own check passed (2026-12-24-release-1.3-full-run)
     - sign-off
     - +46.7 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - clean
     - 8,697.7
     - 59,551
   * - release 1.3 at 61f66c7: make signoff as one command on a clean clone with an empty build folder at 10 threads, make handoff, signoff run --release (SIGNOFF PASS, 30 passed; every goal met; own checks passed; every database and view equal to the full run's second pass) (2026-12-24-release-1.3)
     - sign-off
     - +46.7 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - clean
     - 8,697.7
     - 59,551
