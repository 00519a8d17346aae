Release 1.2
===========

Release 1.2 is the commit ``d8cc62d``: the full run's seventh pass (flow at ``ec4cb56``) with the Liberty models and the ``--record`` rows that the pass wrote (``71d7d1b``) and its record (``d8cc62d``). The release run below built it from a clean clone of that commit with an empty build folder, with the lock beside the clone so that sign-off's ``lock`` check could compare it.

The release run was made twice. The first, from 04:01 UTC on 2026-12-23, passed ``make signoff`` and ``make handoff``; its ``signoff run --release`` had passed every check that had finished when the machine was shut down, 564 s in, at the routing check, and the machine that came back held neither its build nor its logs. The second, from 06:36 UTC the same day on a machine of the same kind whose cores ran at 2.0 GHz and took about 2.3 times as long per stage, is the release run: its commands, verdicts and figures are those below. What the first run compared and read is given under "The first run", from the notes taken while it ran.

What was run
------------

In a clone of ``d8cc62d`` whose ``build/`` did not exist, one command after the other:

::

    make signoff NUM_THREADS=6 SIGNOFF_JOBS=6                                  # 06:36:45 to 11:16:52 UTC
    make handoff NUM_THREADS=6                                                 # 11:21:31
    signoff run signoff/shrimp_mrn.toml --release -j 12 --out build/signoff/release   # 11:21:38 to 11:43:20

``make signoff`` ran as one command, under ``/usr/bin/time -v`` at ``nice`` 2. From 07:03 to 07:21, during the tree stage, CI (``.ci/run`` on a clean clone of ``8e015e5``, 6 threads, ``nice`` 10) ran beside it; otherwise it had the machine to itself but for the comparisons below, which read finished files. Its peak resident size was 12.6 GB.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff``
     - exit 0: ``make signoff: SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults; own checks passed``
     - 16,807 s (4 h 40 min 7 s)
   * - ``make handoff``
     - exit 0; adds the GDS, netlist, SPEF and spare-cell view to the hand-off folder
     - 7 s
   * - ``signoff run signoff/shrimp_mrn.toml --release``
     - exit 0: ``SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults``, with the release bars (``build/signoff/release/report.json``: ``release`` true, nothing in ``not_run``)
     - 1,302 s

The stages of ``make signoff`` ended at (UTC, from the times of their logs): synthesis 06:39:21; floorplan, macros, power grid and pins 06:41:15; global placement 06:45:36; scan chains 06:45:50; placement 06:49:18 and spare cells 06:49:27; tree 07:49:03 (59.6 min); global route 08:00:36 (11.6 min); detailed route 09:25:02 (84.4 min); eco stage 10:07:43 (42.7 min, of which the eco route 32.5 min); final 10:16:15; GDS 10:16:39; the three Liberty models, one session per corner, and the two SDC files 10:16:52 to 10:22:17. Sign-off then ran from 10:22:17 to 10:59:18 (37.0 min at ``-j 6``) and the own checks from 10:59:18 to 11:16:52.

Stage reports that the issue's gates read:

- global route (``reports/5_1_grt_phase.txt``): ``axi_clk_en setup ss 13.4`` ps, over the +12 ps that a run must read there before detailed routing; hold of the same path at FF +14.6 ps, through six ``BUFx2`` of the SLVT flavour and the input buffer, no delay cell;
- detailed route (``logs/5_2_route.log``): ``Number of violations = 0``, 0 antenna net and pin violations;
- eco route (``reports/5_3_eco_route.txt``, ``reports/5_3_eco_route_attempts.txt``): incremental, attempt 1 of 1, 224 nets of the hold buffers and 148 scan-enable nets, 691 nets rerouted (319 others), 32.5 min, 0 router violations, no ``DRT-1231``;
- clock trim (``reports/5_3_eco_clock.txt``): ``clk`` at SS from 322.3 to 376.2 ps before (53.9 ps), 314.3 to 363.5 ps after (49.1 ps), 523 leaf buffers and 5 tree cells swapped.

Compared with what is committed
-------------------------------

The LEF abstract, the Liberty models at SS, TT and FF and the spare-cell view of the hand-off folder equal those in ``views/`` byte for byte (``cmp``), and sign-off's ``rebuilt`` check passed 4 of 4 views. ``record`` passed 17 of 17 figures against ``runs/signoff.csv``, the rows that the seventh pass wrote. Every figure below that the seventh pass's record gives, and every own-check figure, equals that record's and the first run's; the wire length and via count equal the first run's. The layout picture was drawn again from this run's final database with the committed generator (``runs/scripts/release_picture.tcl`` and ``release_picture.py``) and compared with the seventh pass's picture, ``runs/img/release-1.2-seventh-pass.png``: the two PNG files are equal byte for byte (``cmp``; the geometry counted 3,557 hold cells, 574 spare cells in 41 clusters, 13 keep-out areas and 56,390 other cells). So that picture is this release's, and no new one is committed.

.. image:: img/release-1.2-seventh-pass.png

Cells in grey, macros in blue, the hold cells under red markers, the spare clusters in green squares, the keep-out of the spares in yellow.

The seventh pass's build and the first run's were on the earlier machine and were lost with it, so the databases, SPEF, GDS and netlist of this run were compared with none; what the first run compared with the seventh pass is given under "The first run".

Figures
-------

Sign-off's figures (``build/signoff/full/report.json`` of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - goal or figure
     - result
   * - setup at SS (goal at least +4 ps)
     - +30.722 ps, ``axi_clk_en`` to ``u_clock_reset.axi_phase_q``; +83.7 ps at TT, +107.5 ps at FF on the same path
   * - hold (goal at least +5 ps)
     - +8.456 ps at FF, from ``u_group.s2_write_count[6]``; +23.9 ps at SS, +16.0 ps at TT
   * - cell area (goal at most 8,800 um2)
     - 8,756.9 um2, spare cells included; 60,521 placed cells, 52.9% utilisation; 49,490 cells in synthesis
   * - power at TT (goal at most 77.4 mW)
     - 77.395 mW: macros 58.88, clock 6.58, internal 33.67, switching 6.35, leakage 1.37
   * - IR drop (limit 3%)
     - 1.89% (13.2 mV) on VDD, 1.53% (10.7 mV) on VSS
   * - route
     - 559,086 um of wire, 761,233 vias, 0 router violations, 0 DRC violations in the windows run
   * - die
     - 260.82 by 118.53 um, 30,915 um2 (goal at most 31,000)

The own checks of ``make signoff`` (``build/shrimp_mrn/reports/check_*.txt``) all passed:

- hold cells: 3,557 (limit 4,000): 895 on scan links, 1,585 behind input ports, 1,077 functional, of which 126 into ``clk_axi`` registers; 3,541 ``HB4xp67`` of the regular flavour, 9 ``BUFx2`` regular, 6 ``BUFx2`` SLVT and 1 ``HB4xp67`` SLVT;
- clock at SS: at the tree stage ``clk`` 39.6 ps of skew and 391.7 ps of insertion, ``clk_axi`` 17.0 / 442.5 ps (plan 60 / 450); routed before the trim ``clk`` 53.9 / 376.2 ps, ``clk_axi`` 16.9 / 410.3 ps; final ``clk`` 51.4 / 366.1 ps, ``clk_axi`` 22.9 / 402.2 ps; routed at FF ``clk`` 36.9 / 225.0 ps, ``clk_axi`` 9.0 / 233.6 ps;
- spares: 11 passed: 41 clusters of 14 cells, no output connected, every input tied in its own cluster, every spare fixed and do-not-touch, none in a keep-out, none in a scan chain, 82 spare flops clocked from ``clk`` through buffers alone;
- scan shift through 16 chains of up to 505 flops, 1,074 random bits each; ``scan_out`` low within 16 cycles with ``test_mode`` 0;
- four-state: every control output known after power-on, core reset and AXI reset, on the RTL and both netlists;
- GDS: no shape on V7 to V9, M8, M9 or the pad layer; floorplan 41 passed; views 39 passed at SS, TT and FF.

The one ``HB4xp67`` of the SLVT flavour is ``hold14856``, behind ``rn_pos[5]``: the hold repair of the global-route stage placed it in the regular flavour, and the eco stage's slew step swapped it to SLVT, since its output slew at SS read 290.67 ps against that step's 288 ps (``logs/5_3_eco.log``: ``eco: 1 slew drivers swapped to SLVT``, ``eco: hold14856 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL``). The seventh pass has the same cell, and the earlier records of release 1.2 did not name it. The hold sessions that follow the swap, and sign-off, time its path with it.

The first run
-------------

The first release run, in a clone of ``d8cc62d`` on the earlier machine, ran ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=6`` from 04:01:02 to 06:16:21 UTC (8,119 s, peak resident size 12.7 GB): exit 0, ``make signoff: SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults; own checks passed``, ``record`` 17 of 17, ``goals`` 6 of 6. Its stages ended at: synthesis 04:02:14, placement 04:07:04, tree 04:33:19 (26.2 min), global route 04:39:08 (5.8 min), detailed route 05:16:29 (37.4 min), eco stage 05:41:27 (25.0 min, eco route 19.1 min), final 05:46:57, views 05:50:36, sign-off to 06:09:55 (19.3 min), own checks to 06:16:21. ``make handoff NUM_THREADS=6`` took 4 s (exit 0). Its ``signoff run --release -j 6`` started at 06:21:04 and was stopped by the shutdown at the routing check, every check until then having passed.

Its figures were those of the second run above, to the digit given there: setup +30.722 ps at SS, hold +8.456 ps at FF, 8,756.9 um2, 77.395 mW, 1.89% and 1.53% IR drop, 559,086 um of wire; 3,557 hold cells by the same classes; the same clock figures. Its files were compared with the seventh pass's build, which was still on the earlier machine, and with ``views/``:

.. list-table::
   :header-rows: 1

   * - file
     - compared with
     - result
   * - ``5_2_route.odb``, ``5_3_eco.odb``, ``6_final.odb``, ``6_final.v``
     - the seventh pass's build
     - equal byte for byte (``cmp``)
   * - ``6_final.spef``
     - the seventh pass's build
     - equal but for its ``*DATE`` line
   * - hand-off GDS
     - the seventh pass's hand-off GDS
     - 792 bytes differ; ``runs/scripts/gds_compare.py`` found the 13,295,905 records equal once the date fields of ``BGNLIB`` and ``BGNSTR`` are masked
   * - hand-off netlist and the SDC of both modes
     - the seventh pass's hand-off folder
     - equal byte for byte
   * - LEF abstract, Liberty models at SS, TT and FF, spare-cell view
     - ``views/``
     - equal byte for byte

``runs/scripts/gds_compare.py`` was seen to fail on a copy of the GDS with one bit flipped in the middle (exit 1, one record differs), on a copy cut short at 5 MB (exit 2, bad record length) and on a missing file (exit 2). The databases before detailed route were not compared: those of the working build had been rebuilt at 4 threads after the seventh pass (that pass's record says how), so they were not the pass's. Both builds were lost with the earlier machine, so the second run could be compared only with what is committed.

Sign-off's notes
----------------

The notes that ``make signoff``'s sign-off printed, under the check that printed each:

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
- ``corners``: SS, TT and FF each take the project's own build/kit/rcx_patterns.rules as given
- ``corners``: one set of RC rules serves the slow and the fast corner
- ``power``: activity comes from a run without cell delays, so glitch power is left out
- ``power``: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
- ``rtl``: compared only with scan_en = 0, test_mode = 0
- ``rtl``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``rtl``: not a full proof: 2 of 25355 compare points rest on 20000 random cycles (u_group.s3_earlier_candidates[11], u_group.u_group_in.s2_earlier_candidates[11])
- ``ir``: static, with ideal supplies: VDD at the 208 points of power.sources; VSS at the 150 points of power.sources
- ``constrained``: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n
- ``routing``: nets with a non-default rule were held to the LEF's spacing, not to that rule's
- ``drc``: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
- ``drc``: the deck ran on 65 of the die's 324 windows; --seed draws others
- ``drc``: 49900 markers lie in 16 rules that stock blocks break too, and are not judged

Not applicable in both runs: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block with a GDS and no netlist), ``faults`` (no fault is listed for this run).

The ``--release`` run printed the same 27 notes as ``make signoff``'s sign-off, in another order since its checks finished in another order, and the same figures line (``setup_slack_ns=0.030722 hold_slack_ns=0.008456``, ``cell_area_um2=8756.9``, ``power_mw=77.395``, ``synth_cells=49491``). Its ``record`` check passed 17 of 17 and ``goals`` 6 of 6.

What was not run or checked
---------------------------

- The DRC deck ran on 65 of the die's 324 windows (sign-off's default draw); no other seed was run.
- The second run's databases, SPEF, GDS and netlist were compared with no other build, since the seventh pass's and the first run's builds were lost with the earlier machine; only its views, its figures and its layout picture were compared. The first run's routed, eco and final databases were compared with the seventh pass's; those before detailed route were not (see above).
- The first run's ``signoff run --release`` did not finish; the second run's is the release verdict.
- The eco route's retry on ``DRT-1231`` did not run: the route finished on its first attempt, as in every pass of the full run. That retry has run only in a probe with a stand-in stop (``runs/scripts/eco_route_retry_probe.sh``).
- CI was not run in the release clone. It ran on a clean clone of ``8e015e5`` beside the release run (11 parts passed, 1,087 s at 6 threads, ``nice`` 10) and on a clean clone of the commit that adds this record.
- Power is 5 uW under its goal of 77.4 mW: a later change that adds cells or wire must read power before it is taken.
