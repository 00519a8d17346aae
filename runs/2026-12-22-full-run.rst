Release 1.2 full run (2026-12-22)
=================================

What was run
------------

One build folder, empty at the start, at 15 cores and 6 threads. The stages up to detailed routing ran once, at ``dd57b3c``; the eco stage and the stages after it ran in four passes as the fixes below came in. Each pass is named by the commit whose eco stage it ran; the inputs of the earlier stages are equal by content at every one of these commits, so each pass rebuilt the eco stage alone.

.. list-table::
   :header-rows: 1

   * - pass
     - commit
     - what ran
     - result
   * - second
     - ``dd57b3c``, eco stage again at ``0b74ddd``
     - ``make gds``: synthesis to detailed route in 58 min (tree stage 12 min, detailed route 35 min), then the eco stage. At ``dd57b3c`` the eco stage stopped on ``STA-2204`` in the walk of near-critical setup paths for hold cells (below); at ``0b74ddd`` it ran to GDS
     - sign-off groups ``timing``, ``layout`` and ``goals`` on a copy of the final database (``--only``, no lock beside the copy): setup -2.4 ps at SS on ``axi_clk_en``, power 77.452 mW; every other check of those groups passed
   * - third
     - ``0b74ddd`` with hold sessions at FF, SS and TT
     - the eco stage, stopped in its route, once the second pass's sign-off showed that the flow's hold misses at SS were its own reading (below)
     - none
   * - fourth
     - ``7bca116``
     - the eco stage with the hold session reading the extracted wires first, then final, GDS and views
     - full ``signoff run --record`` on a copy (no lock beside the copy, so ``lock`` was not applicable): 27 passed, only ``goals`` failed, on power at 77.450 mW against 77.4
   * - fifth
     - ``6246488``
     - the eco stage with the leaf flavour, then final, GDS and views; then ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` at ``16ad2a6``, which commits the pass's Liberty models to ``views/`` and built no stage again, with the lock beside the clone
     - see Sign-off below

Clock tree
----------

The tree stage now balances ``clk`` after the tree is built (``flow/clock_balance.tcl``): tree cells are swapped by flavour until the estimated spread at SS is within 40 ps (``CTS_CLOCK_SKEW``). The builder left the gated half of the tree, behind ``clkbuf_0_clk``, some 30 ps earlier than the ungated registers behind ``delaybuf_27_clk``; the first swap, ``clkbuf_0_clk`` to the regular flavour, took the spread from 73.4 to 52.8 ps. The stage took three more swaps and read 43.0 ps (388.9 to 431.9 ps), then found no swap that narrowed it further (``reports/4_cts.txt``). The balance re-estimates the parasitics after each swap, which took about 7 minutes.

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, eco stage's trim (``reports/5_3_eco_clock.txt``)
     - first full pass (``ed55543``)
     - fourth pass
     - fifth pass
   * - routed, before any swap
     - 309.0 to 376.6 ps (67.6 ps)
     - 337.5 to 390.8 ps (53.3 ps)
     - 337.5 to 390.8 ps (53.3 ps)
   * - after the leaf buffers go to the regular flavour
     - 
     - 
     - 337.8 to 400.4 ps (62.5 ps), 523 leaves
   * - after the trim
     - 327.7 to 376.5 ps (48.9 ps), 4 swaps
     - 341.8 to 390.7 ps (48.8 ps), 3 swaps
     - 350.3 to 400.3 ps (49.9 ps), 5 swaps

So the routed skew of ``clk`` is within the plan's 60 ps before the trim: 53.3 ps, against 67.6 ps without the balance. The earliest sink routed is ``u_predictor.buffer_data_q[5][59]``, the latest ``u_group.u_store_file.entry_key[677]``. The own clock check of ``make signoff`` gives the figures before and after the eco stage (Sign-off below).

Hold cells by class
-------------------

Counted by ``tests/hold/hold_cells.tcl`` (cells named ``hold*``, as release 1.0 counted them); a cell on a scan link that starts at an input port counts as a scan link, and the ``clk_axi`` cells are a part of the other classes.

.. list-table::
   :header-rows: 1

   * - database
     - all
     - scan links
     - behind input ports
     - functional
     - into clk_axi registers
     - HB4xp67 (R)
     - BUFx2
   * - ``4_cts``
     - 3,399
     - 810
     - 1,587
     - 1,002
     - 146
     - 3,390
     - 9
   * - ``5_1_grt``
     - 3,478
     - 855
     - 1,604
     - 1,019
     - 146
     - 3,461
     - 17
   * - ``6_final``, fourth pass (54 eco buffers)
     - 3,532
     - 866
     - 1,604
     - 1,062
     - 146
     - 3,515
     - 17
   * - ``6_final``, fifth pass (141 eco buffers)
     - 3,619
     - 895
     - 1,604
     - 1,120
     - 147
     - 3,602
     - 17

Release 1.0 placed 8,757 and the limit is 4,000. The fifth pass needed 87 eco buffers more than the fourth: with the leaf buffers in the regular flavour the stage's hold at FF read -0.0 ps before its repair, against +4.4 ps in the fourth pass. Which paths the leaf swap moved was not analysed.

Routed hold by class
--------------------

``runs/scripts/hold_correlation.tcl`` at FF alone, parasitics read before the constraints, on ``5_1_grt.odb`` with the flow's global-route estimate and on ``5_2_route.odb`` with the eco stage's extraction; ``runs/scripts/hold_classes.py`` over the endpoints under 40 ps (ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints, grt
     - worst, grt
     - endpoints, routed
     - worst, routed
     - drop, mean / largest
     - capture clock, mean drop
     - data arrival, mean drop
   * - scan links
     - 6,902
     - +2.6
     - 6,873
     - +5.9
     - 0.5 / 18.1
     - 13.4
     - 12.9
   * - behind input ports
     - 113
     - +13.0
     - 95
     - +12.7
     - -4.7 / 5.9
     - 17.8
     - 13.2
   * - functional
     - 2,007
     - +2.3
     - 2,165
     - +4.4
     - 1.2 / 18.5
     - 13.5
     - 14.1

Routed clocks and data both come out some 13 ps faster at FF than the global-route estimate, so the mean drop is within 1.2 ps; single endpoints drop by up to 18.5 ps. The eco stage's margin of 10 ps covers the drop from its own estimate to the extracted block: it repaired to +10.0 ps at FF and sign-off read +6.3 ps (fifth pass). So the tree and global-route margin of 10 ps stays, with the eco stage taking what routing takes.

Eco route
---------

.. list-table::
   :header-rows: 1

   * - pass
     - hold at FF before / after the repair
     - buffers
     - nets of the buffers
     - scan-enable nets
     - nets rerouted (others)
     - route
   * - second
     - -3.3 / +10.0 ps
     - 84
     - 168
     - 146
     - 619 (305)
     - 20.0 min, 0 violations
   * - fourth
     - +4.4 / +10.0 ps
     - 54
     - 108
     - 146
     - 545 (291)
     - 19.0 min, 0 violations
   * - fifth
     - -0.0 / +10.0 ps
     - 141
     - 282
     - 146
     - 722 (294)
     - 19.2 min, 0 violations

Every route completed on its first attempt (``reports/5_3_eco_route_attempts.txt``), with no ``DRT-1231``. The retry that the stage now has (a route that stops on ``DRT-1231`` runs again with the stopped pin's net among the nets without wires, up to five routes) did not run in these passes. The first full pass stopped on the SI pin of ``u_train.g_lane[0].load_address_q[9]``; these passes did not meet that pin in a worker box whose edge cut it. The "others" are nets that the router moved while it cleared the new ones.

Probe of the retry (``runs/scripts/eco_route_retry_probe.sh``, at ``463e7e3``, on a copy of the fifth pass's ``5_3_eco_hold.odb`` and ``5_3_eco_hold_nets.txt``, 3 threads): in the first session ``detailed_route`` was replaced by a stand-in that stops with ``[ERROR DRT-1231] Pin u_train.g_lane\[0\].load_address_q\[9\]$_DFF_P_/SI does not have access point.``, the first pass's stop, and ``flow/eco_route.tcl`` ran as it stands. It read the pin from the log, wrote its net ``_01536_`` to ``5_3_eco_route_retry.txt``, wrote ``attempt 1 stopped after 0.0 min: DRT-1231 on u_train.g_lane\[0\].load_address_q\[9\]$_DFF_P_/SI, net _01536_`` to ``reports/5_3_eco_route_attempts.txt`` and stopped the session. The second session, ``flow/eco_route.tcl`` with the real router, took it as attempt 2 with 282 nets of the hold buffers, 146 scan-enable nets and 1 net of a stopped route without wires, and completed: 721 nets rerouted (292 others), 34.8 min at 3 threads, 0 violations, ``routed again after DRT-1231 _01536_`` in ``reports/5_3_eco_route.txt``. So the pin parse, the retry list and the second attempt ran; the loop in ``flow/eco.tcl`` that starts the sessions was not part of the probe, and no real ``DRT-1231`` has been met since the first pass.

Fixes and their reasons
-----------------------

.. list-table::
   :header-rows: 1

   * - commit
     - fix
     - before
     - after
   * - ``dd57b3c``
     - tree stage balances ``clk`` by flavour swaps to 40 ps
     - routed skew before the trim 67.6 ps (first pass)
     - 53.3 ps
   * - ``0b74ddd``
     - the eco stage's walk of near-critical setup paths skips ports
     - ``get_cells -of_objects`` on the ``clk`` port gave the two tree cells on its net once the balance left ``clk`` driving two buffers, and the stage stopped (``STA-2204``)
     - the stage ran to its end
   * - ``7bca116``
     - the eco stage's hold session reads the extracted wires before the constraints, as sign-off does
     - the constraints pick the ports' reference register, nearest the mean clock arrival, when they are read; read before the wires they picked another one. The second pass then read ``rn_free_preg[7]`` at -0.2 ps of hold at SS, where sign-off read +18.2 ps, and its repair at FF put a ninth ``BUFx2`` (``hold15019``) on the ``axi_clk_en`` path, where sign-off then read -2.4 ps of setup at SS and +30.5 ps of hold at FF
     - fourth pass: the session read the ``axi_clk_en`` hold at FF at +20.6 ps before its repair and left the path alone; sign-off read +19.7 ps of setup at SS and +20.4 ps of hold at FF on it
   * - ``6246488``
     - the eco stage's trim first swaps the tree's leaf buffers to the regular flavour
     - power 77.450 mW (fourth pass), over the goal of 77.4; the clock cells took 5.79 mW, 1.88 mW of it in the 614 ``BUFx8`` leaves
     - 77.37 mW (fifth pass); the fifth pass needed 87 more eco hold buffers

Two of the ideas of this run were not kept. The third pass repaired hold at SS and TT as well as FF; sign-off read +18.2 ps at SS and +14.9 ps at TT on the second pass, so the SS and TT sessions were repairing the flow's misreading and were taken out again (``ECO_HOLD_CORNERS`` is FF). Taking hold cells off the ``axi_clk_en`` path until its hold at FF stood at the margin was written and run once on the eco stage's swapped database of the third pass, whose content the fourth pass's equals: it took off one ``BUFx2`` (9.1 ps at FF), but without the ninth cell the path's window was already balanced (+20.6 ps hold at FF in the flow), so it was dropped before any pass used it.

The eco stage's setup repair session (``flow/eco.tcl``) still reads the constraints before the wires, with SS and FF loaded. Its figures for port paths differ from sign-off's; it repairs with a 65 ps margin by flavour swaps only, and sign-off's setup passed on every pass after the fix above.

Sign-off
--------

``make signoff NUM_THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on the fifth pass, at ``16ad2a6`` with the lock beside the clone (``build/signoff/full.log``): **SIGNOFF PASS**, 29 passed; not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no fault is listed) and ``record`` (15 figures written to ``runs/signoff.csv``, not compared, as ``--record`` does). Every goal met. The notes that sign-off printed, under the check that printed each:

- ``size``: the design has 49490 of the 100000 cells planned
- ``structure``: constant outputs that are listed: 2
- ``structure``: unread inputs that are listed: 34
- ``equiv``: compared only with scan_en = 0, test_mode = 0
- ``equiv``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``lvs``: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
- ``lvs``: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
- ``crossings``: mode scan_shift only shifts scan chains, and was not searched
- ``crossings``: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
- ``crossings``: structure only: Gray coding, pulse widths and the data's stability are left to the bench
- ``electrical``: neither Liberty nor the SDC limits fanout
- ``slack``: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
- ``corners``: SS takes the project's own build/kit/rcx_patterns.rules as given
- ``corners``: TT takes the project's own build/kit/rcx_patterns.rules as given
- ``corners``: FF takes the project's own build/kit/rcx_patterns.rules as given
- ``corners``: one set of RC rules serves the slow and the fast corner
- ``power``: activity comes from a run without cell delays, so glitch power is left out
- ``power``: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
- ``routing``: nets with a non-default rule were held to the LEF's spacing, not to that rule's
- ``constrained``: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
- ``rtl``: compared only with scan_en = 0, test_mode = 0
- ``rtl``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``rtl``: not a full proof: 2 of 25355 compare points rest on 20000 random cycles (u_group.s3_earlier_candidates[11], u_group.u_group_in.s2_earlier_candidates[11])
- ``ir``: static, with ideal supplies: VDD at the 208 points of power.sources; VSS at the 150 points of power.sources
- ``drc``: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
- ``drc``: the deck ran on 65 of the die's 324 windows; --seed draws others
- ``drc``: 49856 markers lie in 16 rules that stock blocks break too, and are not judged

The own checks of the same ``make signoff`` passed but one, so make reported ``own checks failed``:

- ``check-clock-tree`` on the tree database, ``clk_axi`` at SS: insertion 462.0 ps against the plan's 450 ps (FAIL); skew 17.0 ps. ``clk`` read 41.1 ps of skew and 411.1 ps of insertion. The balance's first swap, ``clkbuf_0_clk`` to the regular flavour, delays the gated half of the tree and with it the AXI clock gate by some 30 ps. On the routed database (``check-clock-tree-routed``) ``clk_axi`` read 428.1 ps at SS, within 450, and ``clk`` 53.3 ps of skew and 390.8 ps of insertion; at FF 36.5 ps and 229.5 ps. This is a listed miss of this run: the tree stage's estimate of ``clk_axi`` is over the plan's insertion delay.
- Passed: the four-state checks on the RTL, the synthesised and the final netlist; the scan check (16 chains of 504 to 505 flops, 82 spare flops with SE on a tie-low cell and none in a chain); the GDS layer check (no shapes above M7); the final floorplan check; ``check-views`` (39 passed); the hold-cell count (3,619 against 4,000); the spare check (41 clusters, nearest cluster 24.70 to 25.42 um, every input tied, no output connected, every spare fixed and do-not-touch, none in a chain or in the keep-out, the 82 flops on ungated leaves of ``clk``).

What each check made of the spare cells: equivalence, the RTL check, the bench on the netlist (``gatesim``) and the structure check passed with the configuration as it was; the four-state checks found no control output unknown after reset; the scan check counts the spare flops apart and found none in a chain.

Figures of the passes (sign-off; the fifth is the ``--record`` run whose rows ``runs/signoff.csv`` now holds):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - second pass
     - fourth pass
     - fifth pass
   * - setup at SS
     - +4 ps
     - -2.4 ps (``axi_clk_en``)
     - +19.7 ps (``axi_clk_en``)
     - +24.2 ps (``axi_clk_en``); +53.8 ps at every other endpoint
   * - hold, least of all corners
     - +5 ps
     - +6.2 ps at FF
     - +6.3 ps at FF
     - +6.3 ps at FF (``u_group.u_stack_engine.s3_key_high_up[91]/SI``); +12.7 ps at SS, +10.2 ps at TT
   * - ``axi_clk_en`` hold at FF
     - 
     - +30.5 ps
     - +20.4 ps
     - +18.1 ps
   * - cell area
     - 8,800 um2
     - 8,756.4 um2
     - 8,753.4 um2
     - 8,762.3 um2
   * - power at TT, workload
     - 77.4 mW
     - 77.452 mW
     - 77.450 mW
     - 77.373 mW
   * - clock power
     - 
     - 6.64 mW
     - 6.64 mW
     - 6.56 mW

Release 1.1 recorded setup +4.330 ps, hold +7.892 ps, 8,939.8 um2 and 77.48 mW. The worst setup path of every pass is the ``axi_clk_en`` port path; the next are the override stage 4 and ``ov_preg`` port paths at +53.8 ps and more.

Layout
------

.. image:: img/release-1.2-fifth-pass.png

The fifth pass's final database (``runs/scripts/release_picture.tcl`` and ``release_picture.py``): cells in grey, macros in blue, the 3,619 hold cells under red markers, the 41 spare clusters in green squares, and the keep-out of the spares in yellow. The hold cells crowd the macro channels and the north rows under the rename-group input pins.

Not run
-------

The sixth and seventh passes, which close the tree stage's ``clk_axi`` check and rebuild the block from the tree stage, have a record of their own (release 1.2 full run, sixth and seventh passes).

- The release run (one ``make signoff`` on a clean checkout with an empty build folder, then ``make handoff`` and ``signoff run --release``) was not made in this run.
- The stages up to detailed routing of this run were built once; their repeat from an empty build folder at the same thread count was not shown for release 1.2.
- The eco route's retry on ``DRT-1231`` did not run in a pass; the probe above ran its two sessions by hand, with a stand-in for the router's stop, outside the stage's loop.
