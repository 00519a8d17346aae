Release 1.2 full run, sixth and seventh passes (2026-12-22 to 2026-12-23)
========================================================================

These passes follow the five of the full run's first record (``runs/2026-12-22-full-run.rst``), in the same build folder at 15 cores and 6 threads. The fifth pass met every goal in sign-off, but one own check failed: the tree stage's estimate of ``clk_axi`` insertion delay at SS, 462.0 ps against the plan's 450 ps. The sixth pass rebuilt the block from the tree stage with the balance's new order; the seventh rebuilt it from the eco stage with hold repaired at SS too.

What was run
------------

.. list-table::
   :header-rows: 1

   * - pass
     - commit
     - what ran
     - result
   * - sixth
     - ``463e7e3``
     - ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record``: the tree stage and every stage after it (the inputs of the stages up to placement are equal by content to those of ``dd57b3c``, so make kept them), then sign-off and the own checks; 22:47 to 01:32 UTC
     - **SIGNOFF FAIL**: 27 passed; ``goals`` failed on hold, +4.707 ps at SS against +5; ``rebuilt`` failed since ``views/`` still held the fifth pass's Liberty models. Every own check passed
   * - seventh
     - ``ec4cb56``
     - the same command: the eco stage and every stage after it, then sign-off and the own checks
     - every goal met in sign-off; ``rebuilt`` failed since ``views/`` still held the fifth pass's Liberty models, and passed once they were copied in (Sign-off below). Every own check passed

A release clone of ``463e7e3`` with an empty build folder ran the same stages beside the sixth pass, up to its sign-off, and was stopped there once the sixth pass had failed: its ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_eco.odb``, ``6_final.odb`` and ``6_final.v`` equal the sixth pass's byte for byte, and its ``3_place.odb`` equals the one that this build folder made at ``dd57b3c``.

Clock tree
----------

``flow/clock_balance.tcl`` now tries, at each step, the tree cells above the latest sink first (to SLVT), and only then those above the earliest (to the regular flavour). The tree stage's report (``reports/4_cts.txt``):

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, estimated wires
     - fifth pass (earliest first)
     - sixth pass (latest first)
   * - before the balance
     - 73.4 ps (358.7 to 432.1)
     - 73.4 ps (358.7 to 432.1)
   * - after the balance
     - 43.0 ps (388.9 to 431.9), 4 swaps
     - 39.8 ps (371.2 to 411.0), 11 swaps

The first four swaps of the sixth pass took ``delaybuf_27_clk``, ``delaybuf_28_clk``, ``clkbuf_regs_0_clk`` and ``clkbuf_0_clk_regs``, the trunk of the ungated registers, to SLVT (73.4 to 52.3 ps); seven swaps to the regular flavour on the early side followed (52.3 to 39.8 ps).

The own clock check (``tests/clock/clock_tree.tcl``) on the sixth pass, skew and insertion delay at SS and FF (limits 60 and 450 ps):

.. list-table::
   :header-rows: 1

   * - database
     - ``clk`` SS
     - ``clk_axi`` SS
     - ``clk`` FF
     - ``clk_axi`` FF
   * - ``4_cts``, fifth pass
     - 41.1 / 411.1 ps
     - 17.0 / **462.0** ps
     - 
     - 
   * - ``4_cts``, sixth pass
     - 39.6 / 391.7 ps
     - 17.0 / 442.5 ps
     - 30.6 / 240.5 ps
     - 9.0 / 255.9 ps
   * - ``5_2_route`` with the eco stage's extraction, before the trim
     - 53.9 / 376.2 ps
     - 16.9 / 410.3 ps
     - 36.9 / 225.0 ps
     - 9.0 / 233.6 ps
   * - ``6_final``, after the trim
     - 51.4 / 366.1 ps
     - 22.9 / 402.2 ps
     - 34.6 / 221.1 ps
     - 10.7 / 231.3 ps

The eco stage's trim (``reports/5_3_eco_clock.txt``): ``clk`` at SS 322.3 to 376.2 ps routed (53.9 ps), 322.3 to 385.9 ps once the 523 leaf buffers went to the regular flavour, and 314.3 to 363.5 ps (49.1 ps) after 5 swaps. Against the fifth pass the whole register tree arrives some 25 ps earlier.

The sixth pass in sign-off
--------------------------

Sign-off's figures (``build/signoff/full/report.json``): setup +30.8 ps at SS on ``axi_clk_en`` (fifth pass +24.2), hold **+4.7 ps at SS** on ``rn_free_preg[5]`` to ``u_group.u_store_file.free_preg_q[5]`` (the goal is +5), +8.5 ps at FF, +13.8 ps at TT; cell area 8,756.8 um2; power 77.392 mW at TT (clock 6.58 mW); IR drop 1.89% on VDD; 3,556 hold cells.

The hold path at SS starts at an input port, whose budget counts from the clock arrival of a reference register (``u_group.s2_delta_sum[129]``, 311.0 ps at SS, behind the clock gate ``clock_gate_54``), and ends at ``free_preg_q[5]``, whose clock arrives at 365.5 ps over the ungated register trunk. With the balance's swaps the gated half of the tree now arrives early and the register trunk late, and the 54.5 ps between them eats the path's 70.8 ps of delay. The flow's own final report at SS read the same +4.7 ps (``reports/6_final_ss.txt``); the eco stage repaired hold at FF alone (``ECO_HOLD_CORNERS``), where this path read over its 10 ps margin. The same endpoint reads +546 ps of setup at SS.

The fix, ``ec4cb56``: the eco stage repairs hold at FF and then at SS (``ECO_HOLD_CORNERS = FF SS``). SS had been taken out after the second pass, whose SS session repaired the flow's own misreading of the port paths; since ``7bca116`` the sessions read the extracted wires first, and on this pass the flow's SS reading equals sign-off's.

Hold cells by class
-------------------

Counted by ``tests/hold/hold_cells.tcl`` as in the first record:

.. list-table::
   :header-rows: 1

   * - database
     - all
     - scan links
     - behind input ports
     - functional
     - into clk_axi registers
     - HB4xp67
     - BUFx2
   * - ``4_cts``
     - 3,355
     - 814
     - 1,568
     - 973
     - 123
     - 3,346
     - 9
   * - ``5_1_grt``
     - 3,445
     - 856
     - 1,584
     - 1,005
     - 125
     - 3,431
     - 14
   * - ``6_final``, sixth pass (111 eco buffers)
     - 3,556
     - 895
     - 1,584
     - 1,077
     - 126
     - 3,542
     - 14
   * - ``6_final``, seventh pass (112 eco buffers)
     - 3,557
     - 895
     - 1,585
     - 1,077
     - 126
     - 3,542
     - 15

The seventh pass
----------------

The eco stage's hold sessions (``reports/5_3_eco_hold.txt``): at FF the same as the sixth pass, -1.7 ps before the repair and +10.0 ps after with 111 buffers (``axi_clk_en`` +19.2 ps at FF); then at SS +6.7 ps before and +23.8 ps after, with one ``BUFx2`` of the regular flavour on ``rn_free_preg[5]`` (``axi_clk_en`` +45.0 ps at SS). The eco route (``reports/5_3_eco_route.txt``) completed on its first attempt: 224 nets of the hold buffers, 148 scan-enable nets, 691 nets rerouted (319 others), 17.4 min, 0 violations. The eco stage took 21 minutes in all.

Sign-off of the seventh pass, from ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` at ``ec4cb56`` (``build/signoff/full``):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - sixth pass
     - seventh pass
   * - setup at SS
     - +4 ps
     - +30.8 ps (``axi_clk_en``)
     - +30.7 ps (``axi_clk_en``); +83.7 ps at TT, +107.5 ps at FF
   * - hold, least of all corners
     - +5 ps
     - **+4.7 ps** at SS (``rn_free_preg[5]``)
     - +8.5 ps at FF (``u_group.u_epoch_table.epoch[24]/D``); +23.9 ps at SS, +16.0 ps at TT
   * - cell area
     - 8,800 um2
     - 8,756.8 um2
     - 8,756.9 um2
   * - power at TT, workload
     - 77.4 mW
     - 77.392 mW
     - 77.395 mW (clock 6.58 mW)
   * - IR drop
     - 3%
     - 1.89% on VDD
     - 1.89% on VDD, 1.53% on VSS
   * - hold cells (own check)
     - 4,000
     - 3,556
     - 3,557
   * - cells (own floorplan check)
     - 
     - 60,520
     - 60,521

Power stands 5 uW under its goal of 77.4 mW: the margin is thin, and a later change that adds cells or wire should read power before it is taken. Of the 77.4 mW, 58.9 mW are the SRAM macros' figures.

The own checks of that ``make signoff`` all passed: the clock check on the tree, routed and final databases (the seventh pass read the same figures as the sixth in the table above, to 0.1 ps), the four-state checks, the scan check (16 chains, 1,074 random bits each), the GDS layer check, the final floorplan check, ``check-views``, the hold-cell count and the spare check (41 clusters, nearest 24.70 to 25.42 um; the spare-cell view is unchanged from the fifth pass's). Sign-off itself failed only ``rebuilt``, on the three Liberty models of the fifth pass still in ``views/``.

The seventh pass's Liberty models were then copied into ``views/`` (``cp build/shrimp_mrn/handoff/shrimp_mrn_{SS,TT,FF}.lib views/``; the LEF abstract equals release 1.0's byte for byte, as before) and sign-off was run once more on the same build, as ``signoff run signoff/shrimp_mrn.toml --record -j 6 --out build/signoff/record7``, which wrote ``runs/signoff.csv``: **SIGNOFF PASS**, 29 passed; not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is listed) and ``record`` (15 figures written to ``runs/signoff.csv``, not compared, as ``--record`` does). Every goal met, with the figures of the table above; ``rebuilt`` passed with the LEF abstract and the three Liberty models in ``views/``.

Sign-off's notes
----------------

The notes that the ``--record`` run printed, under the check that printed each:

- ``size``: the design has 49490 of the 100000 cells planned
- ``structure``: constant outputs that are listed: 2
- ``structure``: unread inputs that are listed: 34
- ``equiv``: compared only with scan_en = 0, test_mode = 0
- ``equiv``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``crossings``: mode scan_shift only shifts scan chains, and was not searched
- ``crossings``: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
- ``crossings``: structure only: Gray coding, pulse widths and the data's stability are left to the bench
- ``lvs``: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
- ``lvs``: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
- ``electrical``: neither Liberty nor the SDC limits fanout
- ``slack``: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
- ``corners``: SS takes the project's own build/kit/rcx_patterns.rules as given
- ``corners``: TT takes the project's own build/kit/rcx_patterns.rules as given
- ``corners``: FF takes the project's own build/kit/rcx_patterns.rules as given
- ``corners``: one set of RC rules serves the slow and the fast corner
- ``power``: activity comes from a run without cell delays, so glitch power is left out
- ``power``: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
- ``constrained``: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
- ``routing``: nets with a non-default rule were held to the LEF's spacing, not to that rule's
- ``rtl``: compared only with scan_en = 0, test_mode = 0
- ``rtl``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``rtl``: not a full proof: 2 of 25355 compare points rest on 20000 random cycles (u_group.s3_earlier_candidates[11], u_group.u_group_in.s2_earlier_candidates[11])
- ``drc``: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
- ``drc``: the deck ran on 65 of the die's 324 windows; --seed draws others
- ``drc``: 49900 markers lie in 16 rules that stock blocks break too, and are not judged
- ``ir``: static, with ideal supplies: VDD at the 208 points of power.sources; VSS at the 150 points of power.sources

Layout
------

.. image:: img/release-1.2-seventh-pass.png

The seventh pass's final database (``runs/scripts/release_picture.tcl`` and ``release_picture.py``): cells in grey, macros in blue, the 3,557 hold cells under red markers, the 41 spare clusters in green squares, the keep-out of the spares in yellow.

What was not run or checked
---------------------------

- The release run (one ``make signoff`` on a clean checkout of one commit with an empty build folder, then ``make handoff`` and ``signoff run --release``) has not been made for release 1.2. A release clone of ``ec4cb56`` was started beside the seventh pass and stopped in its detailed route, since ``views/`` at that commit held the fifth pass's Liberty models and its ``rebuilt`` check would fail.
- After the seventh pass's sign-off, ``make spares-view NUM_THREADS=4`` was run by mistake in the same build folder: the thread count is part of each stage's stamp, so make rebuilt synthesis to the tree stage at 4 threads before it was stopped in global route. ``1_synth.v`` came out equal byte for byte to that of the release clone at ``ec4cb56``; ``5_2_route.odb``, ``5_3_eco.odb``, ``6_final.odb``, its SPEF, GDS and views are the seventh pass's (dates and the clock check above), and the ``--record`` run read only those. The spare-cell view was then written by ``flow/spares_view.tcl`` alone at 6 threads. The stages up to the tree of this folder are therefore no longer the seventh pass's; the release run rebuilds all of them.
- Which paths the one SS hold buffer moved, other than its own, was not analysed; sign-off's SS hold rose from +4.7 to +23.9 ps, and its least at TT from +13.8 to +16.0 ps.

