Closure: routed clock skew, scan order, eco hold and the clean run
==================================================================

The last ``make signoff`` record ended SIGNOFF PASS from the sign-off command, but the project's clock check failed on the routed tree (skew of ``clk`` at SS 65.3 ps against the plan's 60 ps), and that run was put together from a clean checkout of ``29b54f0`` through routing and a later eco stage in a copied build folder. This record covers the analysis of that routed database (called run 3 below), the fixes that followed, and the clean ``make signoff`` runs. The run of record is ``make signoff`` on a clean checkout of ``3b4d425``, called the closure run below.

Routed clock skew
-----------------

The arrivals of ``clk`` at every register and macro clock pin were read at SS on run 3's final database three ways: with the flow's placement estimate of the wires, with the global-route estimate on the global-route database, and with the extracted SPEF. The clock check reads the last.

.. list-table::
   :header-rows: 1

   * - parasitics
     - earliest (ps)
     - latest (ps)
     - skew (ps)
   * - placement estimate, final database
     - 340.3
     - 391.4
     - 51.1
   * - global-route estimate, global-route database
     - 350.0
     - 402.5
     - 52.5
   * - extracted, final database
     - 312.2
     - 377.5
     - 65.3

Routed, every sink came earlier than the global-route estimate, by 30.9 ps on average with a spread of 5.2 ps (19.3 to 43.8 ps), so neither estimate foretells the routed skew. By subtree the shift was not even:

.. list-table::
   :header-rows: 1

   * - subtree (first tree cells below the root)
     - sinks
     - estimate (ps)
     - routed (ps)
     - mean shift (ps)
   * - register tree (``delaybuf_26_clk``, ``clkbuf_regs_0_clk``)
     - 3,427
     - 340.7 to 371.4
     - 312.2 to 345.3
     - -22.8
   * - of it, ``clkbuf_3_7_0_clk_regs``
     - 438
     - 343.8 to 353.0
     - 312.2 to 320.0
     - -30.8
   * - ungated branch of the root (``clkbuf_1_1__f_clk``)
     - 3,102
     - 340.3 to 363.7
     - 319.3 to 345.7
     - -20.0
   * - store-file gate subtrees (``delaybuf_24_clk``)
     - 1,472
     - 349.9 to 391.4
     - 335.6 to 377.5
     - -14.7

Along the earliest sink's path each BUFx12 stage of the register tree was 1 to 3 ps faster routed than estimated, 32 ps in all. Along the latest sink's path the gate subtree's stages kept their estimated delays, and its last net, ``clknet_3_2__leaf__44267_`` (91.8 um from M2 to M7), took 8.2 ps against 4.9 ps estimated. The cause is the wire capacitance. The flow estimates every clock wire with the RC of M5 (0.1716 fF/um, 0.0193 kohm/um). The extracted clock nets of run 3 carried:

.. list-table::
   :header-rows: 1

   * - clock nets
     - nets
     - length (um)
     - fF/um
     - kohm/um
   * - with the tree builder's non-default rule (gate outputs)
     - 128
     - 4,137
     - 0.134
     - 0.028
   * - register tree, default rule
     - 511
     - 8,553
     - 0.161
     - 0.055
   * - gate subtrees, default rule
     - 681
     - 23,058
     - 0.180
     - 0.040

The register tree's upper nets run on M4 and M5 through open tracks (``clknet_1_1_0_clk_regs``, 37.7 um: 6.39 fF estimated, 4.29 fF extracted), while the store-file leaves run through the densest part of the block on M2 to M7. Of the 36.3 mm of clock wire, 6.1 mm lay on M2, 8.9 on M3, 12.2 on M4, 6.6 on M5, 2.2 on M6 and 0.3 on M7. The tree builder balanced paths with one capacitance per micron, so the paths with the longest trunk wires, those of the register tree, came out early once routed, and the store-file subtrees, already the latest, came out late. The routed arrivals of run 3 fell into two groups:

::

    arrival (ps)   sinks        arrival (ps)   sinks
    310-315           70        345-350           51
    315-320          525        350-355           64
    320-325        1,652        355-360           11
    325-330        1,872        360-365           40
    330-335        1,126        365-370          583
    335-340        1,209        370-375          592
    340-345          173        375-380           33

Two fixes were tried.

1. Non-default rule on every clock net with the tree built on a calibrated RC (``-apply_ndr full``, ``set_wire_rc -clock -resistance 0.035 -capacitance 0.135``), on a copy of run 3's placed database. The tree stage's own skew report and the global-route stage ran, but detailed routing was stopped in its second iteration (7,204 violations against 6,475 for run 3 at the same point) to give its threads to the clean run, once the second fix had been shown to work. Its routed skew is not known.
2. A clock trim in the eco stage (``flow/clock_trim.tcl``). It reads the extracted arrivals at SS in a session with that corner alone, as the clock check does, and swaps a tree buffer on the path of the earliest sink to its RVT flavour, or one on the path of the latest sink to its SLVT flavour, from the root down, while the skew narrows, until the skew is within 50 ps. A swap keeps every pin and metal shape, so no wire changes. On run 3's routed database it read 65.3 ps, as the clock check had, and three swaps to RVT (``delaybuf_26_clk``, ``clkbuf_1_1__f_clk``, ``clkbuf_regs_0_clk``) took it to 48.1 ps. Hold at FF, read in a session with FF alone, stayed at +5.1 ps.

The second fix is in the flow. The first is left as the way to a tree that needs no trim.

Hold buffers
------------

Run 3 held 11,637 hold cells (names ``hold*``), 17% of its 67,665 placed cells. Each was classed by what it feeds and where its path starts:

.. list-table::
   :header-rows: 1

   * - class
     - run 3
     - clean run
   * - scan links (the cell feeds only scan inputs)
     - 5,410
     - 2,868
   * - port inputs (the path starts at an input port)
     - 3,672
     - 3,631
   * - functional paths
     - 2,555
     - 2,327
   * - all
     - 11,637
     - 8,826

The chains were stitched by location before the clock tree was built, and 5,531 of their 8,053 links joined flops on different leaves. Those links took 5,484 of the scan-link cells, against 788 on the 2,522 links within one leaf. The tree stage now stitches each chain again once the tree is built (``592ccaf``). A chain keeps its flops and takes them leaf by leaf, in the order in which it first met each leaf, nearest flop first. Links within one leaf rose to 6,299 of 8,053, and the scan wire from 20.6 to 28.1 mm. At FF with placement estimates, the scan inputs under 15 ps of hold slack fell from 4,324 to 2,489, and the tree stage's hold repair found 4,497 endpoints to repair instead of 6,339. In the closure run the hold cells fell from 11,637 to 8,826 (13.6% of 65,028 placed cells), nearly all of the drop on scan links, and the design area after the tree from 15,447 to 15,259 um2.

The count stays above 3,000 for two reasons. The port budgets allow an input to change at the clock's mean arrival (minimum input delay 0), so every input register whose clock comes later than the mean needs that much delay in front of it. And a link within one leaf still has only the clock-to-output delay of the SDFH flop against the scan input's hold time and the 10 ps hold uncertainty, under the 15 ps margin of the earlier stages. That margin is measured below.

The flow's timing against sign-off
----------------------------------

Hold and setup slack were read at every register and macro data pin of run 3, in sessions with one corner alone: at global route with the global-route estimate, and on the final database with the extracted SPEF, which is what sign-off reads.

.. list-table::
   :header-rows: 1

   * - slack, routed minus global route
     - mean (ps)
     - spread (ps)
     - 1st percentile (ps)
     - worst (ps)
   * - hold at FF
     - -0.9
     - 3.7
     - -14.2
     - -28.5
   * - setup at SS
     - +8.6
     - 14.9
     -
     - -50.1

The 20 worst hold endpoints at FF had 5.1 to 9.7 ps routed against 14.9 to 19.4 ps at global route, so the 15 ps hold margin of the earlier stages is what kept sign-off's hold positive, and it stays. In a session with FF alone, the flow read exactly sign-off's hold on run 3's routed database (+5.1 ps at ``u_predictor.g_way[3].g_bank[1].u_sram.u_macro/addr_in[3]``). With SS and FF in one session, as in the tree and global-route stages, ``clk_axi`` takes the slow corner's latency up to its gate, and the hold repair of the tree stage ran 8,000 passes against a miss of -114 ps at ``u_csr.write_address[6]`` that sign-off does not see. The eco stage now repairs hold in a session with FF alone (``flow/eco_hold.tcl``), and the final stage reports the 20 worst setup endpoints at SS and hold endpoints at FF, each in a session of its own (``flow/corner_report.tcl``). The tree and global-route stages still repair hold with both corners loaded.

In the closure run the flow's final reports, one corner a session, read the same worst hold at FF as sign-off (+5.3 ps at ``u_predictor.g_way[1].g_bank[0].u_sram.u_macro/wd_in[4]``, which sign-off reached from ``read_data_q[4]``), and a worst setup at SS of -1.2 ps where sign-off found +0.8 ps, at the same endpoint (``u_clock_reset.axi_phase_q``). The flow's SS session reads the port budgets from its own SDC with the flow's derates, which accounts for the 2 ps.

Buffers in the eco stage
------------------------

``flow/eco_hold.tcl`` repairs hold to 5 ps at FF. It holds every placed cell while the new buffers are legalized, takes the wires off the nets of the new buffers and of every cell within 3 um of them, routes those nets again among the wires that stay, and, on ``DRT-1231``, takes the wires off the net of the pin without an access point and routes again. It was tried on run 3's routed database after the clock trim and a setup repair that had also swapped three hold buffers to SLVT, which left hold at FF at -2.2 ps. The repair added 16 buffers (9 in a second try with a 5 ps margin). In both tries the router stopped on a scan-enable pin that no buffer touched, the same pin as before the eco stage could only swap flavours:

::

    [ERROR DRT-1231] Pin u_group.u_store_file.entry_key\[534\]$_DFF_P_/SE does not have access point
    eco: u_group.u_store_file.entry_key\[534\]$_DFF_P_/SE has no access point, net net11070 is routed again
    [ERROR DRT-1231] Pin u_group.s2_overflow_candidate\[1\]$_DFF_P_/SE does not have access point

Taking the wires off that pin's own net did not help: the next try stopped on a second scan-enable pin and then on the first again, with the router's violations growing from 283 to 1,343 over the tries, and both runs were stopped. Both pins belong to the buffered scan-enable nets, which span the store file. The router rips up a net near the new buffers, and on one of these nets finds a pin whose access points are all covered by wires that it keeps, which it had no reason to avoid when the block was routed from nothing. This is not solved. The setup repair of the eco stage now leaves hold cells alone, so that it does not spend hold, and in the clean run the eco stage needed no hold buffer (below). The next step is a fallback that keeps the guides and routes every net again when an incremental route stops, which the full route's 41 minutes bound.

Margins
-------

On run 3 the worst data slew was 317.9 ps against 320, reached by swapping drivers in the eco stage. The global-route stage had left two placement buffers at 280 ps against its own target of 256 ps, because the setup repair sized up loads after the slew repair, and extracted they came to 346 ps. The extracted slew of the pins over 200 ps was 1.08 times the global-route figure on average and 1.51 at most. The global-route stage now repairs slew again after its setup repair, with a margin of 30% (224 ps) instead of 20% (``6508431``). The eco stage repairs setup to 40 ps instead of 20, and hold to 5 ps at FF.

In the closure run the worst data slew was 278.1 ps at SS (``place8963/A``, 13% under the limit), and the eco stage swapped no driver for slew. Setup came to +0.8 ps at SS, on a port path: ``axi_clk_en`` enters through an input buffer and four hold buffers to ``u_clock_reset.axi_phase_q``, whose clock arrives 55 ps before the mean arrival of ``clk`` to which the port budget refers. The clock trim had slowed the two largest branches and so raised that mean, and the setup repair held every hold cell, so it could not take that path back. Hold was +5.3 ps at FF on a predictor macro's write-data pin, above the eco stage's 5 ps margin, so no hold buffer was needed. Neither setup nor hold reaches the aim of about 5%, and both stay open.

A change for the setup margin was tried on the routed database of the ``ec425ad`` run (below): the trim took the latest branches to SLVT first (three swaps, skew 60.9 to 49.1 ps), which lowers the mean arrival instead of raising it, and the setup repair was allowed to swap hold cells with at least 25 ps of hold slack. The flow's setup at SS rose from -1.2 to +3.1 ps, with hold at FF unchanged at +5.3 ps. It was committed as ``2ad3609`` and started as a clean run, which had reached its final stage when the session's time for runs ran out: its eco stage trimmed the skew from 63.1 to 48.3 ps with three swaps, read +9.0 ps of setup at SS after its repair in the session that loads SS and FF together (+1.5 ps in the closure run), and left hold at +5.6 ps at FF with no hold buffer. It is reverted on main, so that main's flow is that of the closure run, and is the first candidate for the next run.

CI
--

``make ci`` ran its steps one after another and took 1,459 s on a clean clone at ``NUM_THREADS=6``. A third of that was the four flow bad-input cases. Each built a kit of its own, and the synthesis stamp hashes the kit views by path, so every case synthesised the block again before its floorplan stage stopped. The flow cases now read the kit as built and start from the synthesised netlist, and ``make ci`` runs its parts under ``make -j``, each with its own log in ``build/ci`` (``c5e10a5``). With the machine equally loaded by other runs (load average 18 to 19), the run fell from 1,565 s to 807 s at 6 threads. The CI host's 15 cores get 14 threads by default (``ec425ad``). At that setting ``.ci/run`` took 600 s on a clean clone of ``a183903`` with an empty HOME, with no other run on the machine: synthesis 106 s, floorplan to placement 401 s and the early run 92 s on the critical path, and the sign-off groups 229 s beside them.

.. list-table::
   :header-rows: 1

   * - part
     - before, one at a time (s)
     - after, side by side (s)
   * - sign-off lock, design, bench, coverage, mutants
     - 222
     - 416
   * - store-file test
     - 108
     - 76
   * - synthesis
     - 101
     - 111
   * - floorplan to placement
     - 470
     - 472
   * - flow bad-input cases
     - 465
     - 32
   * - floorplan check, its cases, broken chain
     - 80
     - 37
   * - early run on the placed database
     - 108
     - 223
   * - whole run
     - 1,565
     - 807

The clean run
-------------

``make signoff NUM_THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` ran three times on clean checkouts, with other runs on the machine.

1. ``ec425ad``: every stage ran and the sign-off run's slack group passed (setup +0.8 ps at SS), but make's last test compared the whole verdict line with ``SIGNOFF PASS``, which the sign-off command never prints alone, so make would have failed however the checks came out. That test had been wrong since ``1d6df6d``, hidden by the own check failures of earlier runs. The run was stopped and the test fixed (``3b4d425``), which also emptied ``signoff/pending``.
2. ``3b4d425``, the closure run, passed. It took 2 hours 22 minutes: synthesis 2 minutes, floorplan to placement 6, clock tree 5, global route 13, detailed route 59 (0 violations after 9 iterations, 782,569 vias), eco stage 6, final stage and GDS 8, and the sign-off run and own checks 44. The sign-off command ended::

       SIGNOFF PASS shrimp_mrn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       make signoff: SIGNOFF PASS shrimp_mrn: 28 passed; ...; own checks passed

3. ``2ad3609``, the margin change above, stopped at its final stage at the end of the session.

The closure run's figures, against run 3:

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - closure run
   * - setup at SS, ``func``
     - +19.8 ps
     - +0.8 ps (``axi_clk_en`` to ``u_clock_reset.axi_phase_q``)
   * - hold at FF, ``func``
     - +5.1 ps
     - +5.3 ps (a predictor macro's ``wd_in[4]``)
   * - hold in ``scan_shift``
     - +16.2 ps at SS, +5.1 at FF
     - +29.7 ps at SS, +5.3 at FF
   * - data slew at SS
     - 317.9 ps
     - 278.1 ps
   * - clock slew at TT
     - 38.5 ps
     - 41.3 ps
   * - skew of ``clk`` at SS, tree database
     - 48.8 ps
     - 48.8 ps
   * - skew of ``clk`` at SS, routed
     - 65.3 ps
     - 60.9 ps before the trim, 47.0 ps after (two swaps to RVT)
   * - insertion delay of ``clk``, SS and FF
     - 377.5 and 229.9 ps
     - 375.4 and 221.6 ps
   * - port skew of ``clk`` at SS
     - 21.4 ps
     - 14.0 ps
   * - placed cells, hold cells
     - 67,665, 11,637
     - 65,028, 8,826
   * - SLVT cells
     - 295 (0.44%)
     - 312 (0.48%)
   * - static drop, VDD and VSS
     - 1.89% and 1.53%
     - 1.89% and 1.53%
   * - power at TT, workload
     - 77.4 mW
     - 77.3 mW
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0

The routed arrivals of ``clk`` at SS before and after the trim, in the closure run:

::

    arrival (ps)   before   after        arrival (ps)   before   after
    310-315             4       0        345-350            68   1,383
    315-320           470       0        350-355            35     107
    320-325         2,392       0        355-360             2       5
    325-330         1,601      52        360-365           144     157
    330-335           975   1,351        365-370           807     820
    335-340         1,154   2,574        370-375           296     270
    340-345            52   1,281        375-380             1       1

Every own check passed: the four-state simulations of the RTL and both netlists, the scan shift through all 16 chains of the routed netlist (with the chain list of the tree stage), the GDS layers, the clock tree on the tree and routed databases at SS and FF, the floorplan and routing-layer check (die 30,915 um2 against the goal of 31,000), and the agreement of the hand-off views (39 items). The sign-off goals item checked the die area and the throughput.

Eco hold buffers routed
-----------------------

``flow/eco_hold.tcl`` now tries the incremental route once and, when it stops or leaves violations, routes every signal net again on the guides of its own global route. Clock nets keep their wires, so that the routed tree that the clock trim measured stays, and power and ground are special nets that the router leaves alone. The retry that took the wires off the net of each pin without an access point is gone. The full route runs in a session of its own: in the first version it ran in the eco session after the stopped try, and the router, which keeps its own copy of the design between calls, carried the stopped try's 623 markers to its last iteration (from the 6th to the 64th it reported exactly 623). A stand-alone ``drt::check_drc`` on that result found 306 markers, against 248 on the closure run's routed database, which the router and sign-off found clean, and neither had a short, where 146 of the 623 were shorts. ``reports/5_3_eco_hold.txt`` now also gives the worst hold at FF after the repair, the route used, and each route's time and result.

The change was tried on run 3's routed database after the clock trim and a setup repair (hold at FF -2.2 ps), from copies of its two inputs in a build folder of its own, with its own kit and 6 threads. The repair and the incremental try went as before:

::

    [INFO RSZ-0032] Inserted 9 hold buffers.
    [ERROR DRT-1231] Pin u_group.u_store_file.entry_key\[534\]$_DFF_P_/SE does not have access point
    eco: incremental route stopped: DRT-1231
    eco: wires of 65990 signal nets removed, routing every one again

In a session of its own, the full route ended clean after seven iterations (28,691 violations after the first, 332 after the fourth, 0 after the seventh), in 59.4 minutes with the machine shared with another route, against 59 minutes for the closure run's whole detailed route at 7 threads. The stage's report (commit ``a6e140d``):

::

    hold wns ff before             -2.2
    hold wns ff after               5.1
    hold buffers                      9
    nets routed again              1304
    route                          full
    incremental route          DRT-1231
    incremental route min           7.9
    full route nets               65990
    full route min                 59.4
    full route               0 violations

The worst hold at FF in that report is the eco session's own figure, on the input SPEF with the new nets estimated from placement. The routed result was extracted again and timed one corner a session with the ``func`` constraints, as the final stage's corner reports do, against the same sessions on the stage's inputs:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold at FF, eco session (input SPEF, new nets estimated)
     - -2.2 ps
     - +5.1 ps
   * - hold buffers
     -
     - 9
   * - incremental route
     -
     - stopped after 7.9 minutes (``DRT-1231``)
   * - full route in a session of its own
     -
     - 59.4 minutes, 0 violations, no unrouted net
   * - setup at SS, extracted, ``func``
     - +40.1 ps
     - +31.0 ps
   * - hold at SS, extracted, ``func``
     - +0.5 ps
     - +1.5 ps
   * - setup at FF, extracted, ``func``
     - +126.8 ps
     - +114.6 ps
   * - hold at FF, extracted, ``func``
     - -1.0 ps
     - +3.6 ps

Hold at FF reads 1.2 ps better in the ``func`` session than in the eco session before the repair, because the eco session leaves ``scan_en`` free and adds the minimum input delay of the shift ports. After the repair it is 1.5 ps under the eco session's estimate and 1.4 ps under the 5 ps margin. The full route cost 9.1 ps of setup at SS, more than the 7 ps that a smaller block lost the same way, so a database that needs the fallback should have setup margin to spare.

Not checked: the skew of ``clk`` after the full route (the clock report of the timing session stopped on a script error and was not repeated), sign-off on the result, and the closure run's database with ``ECO_HOLD_MARGIN=10``, which would force a repair on the database of record. The last was not run because each full route takes an hour at 6 threads, and the stale markers took a second run on run 3's database. While the full route runs, the eco session keeps the memory of its stopped router (12 GB), so the two sessions together peak near 24 GB. Running the incremental try in a session of its own as well would halve that, and is not done. The plan's table of the eco stage and the README's open work still describe the hold step without the fallback.
