Release 1.3
===========

Release 1.3 is the commit ``61f66c7``: the full run's second pass (flow at ``a9079d6``) with its Liberty models, spare-cell view and ``--record`` rows (``c53f83c``), its record (``dd761a0``) and a correction of the interface document's Reset and clear section that changes no RTL, test or script. The release run below built it from a clean clone of that commit with an empty build folder, with the lock beside the clone so that sign-off's ``lock`` check could compare it.

What was run
------------

In a clone of ``61f66c7`` whose ``build/`` did not exist, one command after the other, from 02:42:00 UTC on 2026-12-24:

::

    make signoff NUM_THREADS=10 SIGNOFF_JOBS=10                                   # 02:42:00 to 04:27:31 UTC
    make handoff NUM_THREADS=10                                                   # to 04:27:36
    signoff run signoff/shrimp_mrn.toml --release -j 12 --out build/signoff/release   # to 04:41:41

``make signoff`` ran as one command, under ``/usr/bin/time -v`` at ``nice`` 2, with a peak resident size of 13.6 GB. Beside it ran CI (``.ci/run`` on a clean clone of ``61f66c7``, 4 threads, ``nice`` 10, 02:42 to 02:51) and, from 02:57 to 04:04, six DRC draws on the full run's build at ``-j 4`` (DRC windows, below). The ``--release`` run had the machine to itself.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff``
     - exit 0: ``make signoff: SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults; own checks passed``
     - 6,330 s (1 h 45 min 30 s)
   * - ``make handoff``
     - exit 0; adds the GDS, netlist, SPEF and spare-cell view to the hand-off folder
     - 5 s
   * - ``signoff run signoff/shrimp_mrn.toml --release``
     - exit 0: ``SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults``, with the release bars (``build/signoff/release/report.json``: ``release`` true, nothing in ``not_run``)
     - 845 s

The stages of ``make signoff`` ended at (UTC, from the times of their logs): synthesis 02:43:00; floorplan, macros, power grid and pins 02:43:51; global placement 02:46:04; scan chains 02:46:09; placement and spare cells 02:47:27; tree 02:57:34 (10.1 min); global route 03:03:17 (5.7 min); detailed route 03:30:26 (27.2 min); eco stage 03:51:38 (21.2 min, of which the eco route 13.2 min); final 03:57:25; GDS 03:57:45; the three Liberty models, one session per corner, and the two SDC files 03:57:45 to 04:00:59. The flow from synthesis to GDS took 1 h 15 min 45 s. Sign-off then ran from 04:00:59 to 04:16:45 (15.8 min at ``-j 10``) and the own checks from 04:16:45 to 04:27:31.

Stage reports that the release's gates read:

- global route (``reports/5_1_grt_phase.txt``): ``axi_clk_en setup ss 29.9`` ps, over the +12 ps that a run must read there before detailed routing;
- detailed route (``logs/5_2_route.log``): ``Number of violations = 0`` in the last iteration;
- eco stage (``logs/5_3_eco.log``): 12 slew drivers swapped to SLVT, then ``eco slew: place9852 BUFx3_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, worst load slew 340.9 to 280.3 ps``;
- eco route (``reports/5_3_eco_route.txt``): incremental, attempt 1 of 1, 172 nets of the hold buffers and the slew fix and 148 scan-enable nets, 685 nets rerouted (366 others), 13.2 min, 0 router violations, no ``DRT-1231``;
- clock trim (``reports/5_3_eco_clock.txt``): ``clk`` at SS from 304.1 to 358.3 ps before (54.2 ps), 301.2 to 347.2 ps after (46.0 ps), 565 leaf buffers and 3 tree cells swapped.

Compared with the full run and with what is committed
-----------------------------------------------------

The full run's working build, in which the eco stage had been run a second time after ``a9079d6``, was still on the machine. The release run's files were compared with it and with ``views/``:

.. list-table::
   :header-rows: 1

   * - file
     - compared with
     - result
   * - ``1_synth.v``, every ``.odb`` from ``2_1_floorplan.odb`` to ``6_final.odb`` (18 databases, the eco stage's intermediate ones included), ``6_final.v``, ``6_final.def``
     - the full run's build
     - equal byte for byte (``cmp``)
   * - ``6_final.spef``
     - the full run's build
     - equal but for its ``*DATE`` line
   * - hand-off GDS
     - the full run's hand-off GDS
     - ``runs/scripts/gds_compare.py``: the 13,301,771 records equal once the date fields of ``BGNLIB`` and ``BGNSTR`` are masked
   * - hand-off netlist
     - the full run's hand-off folder
     - equal byte for byte
   * - hand-off SDC of ``func`` and of ``scan_shift``
     - the full run's hand-off folder
     - the same lines in another order: the two ``set_timing_derate -cell_delay`` lines of ``fakeram_256x64`` and the two of ``fakeram7_256x32`` trade places, so the files are not equal byte for byte
   * - LEF abstract, Liberty models at SS, TT and FF, spare-cell view
     - ``views/`` and the full run's hand-off folder
     - equal byte for byte
   * - the own checks' reports (``reports/check_*.txt``, 16 files)
     - the full run's build
     - equal byte for byte

So the flow repeats at 10 threads, and the full run's two passes built what one ``make signoff`` builds from a clean checkout. Sign-off's ``rebuilt`` check passed 4 of 4 views and ``record`` 17 of 17 figures against the full run's rows in ``runs/signoff.csv``. ``flow/views_sdc.tcl`` writes the hand-off SDC with ``write_sdc``, whose order of the per-cell derates changed between the two runs. Both orders give the same timing, and the hand-off SDC is not committed.

The layout picture was drawn again from this run's final database with the committed generator (``runs/scripts/release_picture.tcl`` and ``release_picture.py``; 2,491 hold cells, 574 spare cells in 41 clusters, 12 keep-out areas, 56,486 other cells). The PNG file equals ``runs/img/release-1.3-full-run.png`` byte for byte, so that picture is this release's, and no new one is committed.

.. image:: img/release-1.3-full-run.png

Cells in grey, macros in blue, the hold cells under red markers, the spare clusters in green squares, the keep-out of the spares in yellow.

Figures
-------

Sign-off's figures (``build/signoff/full/report.json`` of ``make signoff``, and the same figures line in the ``--release`` run):

.. list-table::
   :header-rows: 1

   * - goal or figure
     - result
   * - setup at SS (goal at least +4 ps)
     - +46.674 ps, ``axi_clk_en`` to ``u_clock_reset.axi_phase_q``
   * - hold (goal at least +5 ps)
     - +7.534 ps at FF
   * - cell area (goal at most 8,800 um2)
     - 8,697.7 um2, spare cells included; 49,229 cells in synthesis
   * - power at TT (goal at most 77.4 mW)
     - 77.328 mW
   * - route
     - 574,910 um of wire, 0 DRC violations in the windows run
   * - die
     - 30,915 um2 (goal at most 31,000), core 28,703 um2
   * - throughput in ``test=workload``
     - 4,800 micro-ops/us

The own checks of ``make signoff`` all passed, and their reports equal the full run's byte for byte (above), so the figures of the full run record's second pass stand for this run: 2,491 hold cells (807 on scan links, 895 behind input ports, 789 functional, of which 137 into ``clk_axi`` registers; 2,471 ``HB4xp67`` of the regular flavour, 2 of SLVT, 13 ``BUFx2`` regular and 5 SLVT), scan shift through 16 chains of up to 513 flops with 1,090 random bits each, four-state on the RTL and both netlists, no shape on V7 to V9, M8 or M9, the final floorplan, the views at SS, TT and FF, 41 spare clusters of 14 cells, and the clock tree: on the final database ``clk`` at 46.0 ps of skew and 347.2 ps of insertion at SS and 28.5 and 210.0 ps at FF, ``clk_axi`` at 31.8 and 406.4 ps at SS (``reports/check_clock_final_SS.txt``, ``check_clock_final_FF.txt``).

Sign-off's notes
----------------

``make signoff``'s sign-off printed the notes of the full run's sign-off, among them: 2 of 25,704 compare points of the ``rtl`` check (``u_group.s3_earlier_candidates[11]``, ``u_group.u_group_in.s2_earlier_candidates[11]``) rest on 20,000 random cycles; ``rtl`` and ``equiv`` compare only with ``scan_en`` = 0 and ``test_mode`` = 0; paths through the macros, their power and IR drop are estimates, since their views are typical only; activity comes from a run without cell delays; ``axi_rst_n`` and ``rst_n`` are timed by ``set_max_delay`` alone; the DRC deck ran on 65 of the die's 324 windows and did not judge 49,924 markers in 16 rules that stock blocks break too. Not applicable in both runs: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block with a GDS and no netlist), ``faults`` (no fault is listed for this run).

DRC windows
-----------

Sign-off's ``drc`` check runs the flow's KLayout deck on 65 of the die's 324 windows of 10 um and draws another 65 for each ``--seed``. The full run's final database, which the release run rebuilt equal byte for byte, was judged with the default draw (its verify run) and then with seeds 1 to 14, each as ``signoff run signoff/shrimp_mrn.toml --only drc --seed N --out build/signoff/drc_seedN``: seeds 1 to 6 one after the other at ``-j 4`` beside the release run's ``make signoff``, seeds 7 to 14 two at a time at ``-j 7`` after its ``--release`` run, each in 7 to 12 minutes. ``runs/scripts/drc_windows.py`` places each window's clip on the grid and counts the windows drawn. It was seen to fail on a folder whose clips were altered (two clips of one window: ``65 clips on 64 grid cells``, exit 1; one clip removed: ``64 clips, the note 65``, exit 1).

Every draw passed, with 0 DRC violations and 48,256 to 52,860 markers in the rules that stock blocks break too. ``runs/scripts/drc_windows.py build/signoff/verify build/signoff/drc_seed1 ... build/signoff/drc_seed14`` printed:

::

    verify: 65 windows, 65 not drawn before, 65 of 324 so far
    drc_seed1: 65 windows, 43 not drawn before, 108 of 324 so far
    drc_seed2: 65 windows, 29 not drawn before, 137 of 324 so far
    drc_seed3: 65 windows, 23 not drawn before, 160 of 324 so far
    drc_seed4: 65 windows, 17 not drawn before, 177 of 324 so far
    drc_seed5: 65 windows, 15 not drawn before, 192 of 324 so far
    drc_seed6: 65 windows, 7 not drawn before, 199 of 324 so far
    drc_seed7: 65 windows, 6 not drawn before, 205 of 324 so far
    drc_seed8: 65 windows, 5 not drawn before, 210 of 324 so far
    drc_seed9: 65 windows, 7 not drawn before, 217 of 324 so far
    drc_seed10: 65 windows, 3 not drawn before, 220 of 324 so far
    drc_seed11: 65 windows, 2 not drawn before, 222 of 324 so far
    drc_seed12: 65 windows, 2 not drawn before, 224 of 324 so far
    drc_seed13: 65 windows, 4 not drawn before, 228 of 324 so far
    drc_seed14: 65 windows, 1 not drawn before, 229 of 324 so far
    ..########################.
    .#######################...
    ###################.####.#.
    ..#######################..
    .########################..
    .#########################.
    .#######################...
    ..#..###########.##.###..#.
    .......##..###.##...##..#..
    ...#...##.####.#....##..#..
    .#.#...#..####.##...##..#..
    .##....##.####.##...#...#..
    drc_windows: 229 of 324 windows drawn in 15 draws

The last five draws added 1 to 4 windows each. 63 of the 95 windows never drawn lie in the four southern rows of windows, the macro row, where windows were drawn over the channels between the macro pairs and over the central gap, and most of the rest along the west and east edges of the die. The deck has not judged those 95 windows in any run.

What was not run or checked
---------------------------

- The DRC deck has judged 229 of the die's 324 windows, over sign-off's default draw and seeds 1 to 14 on the full run's final database (DRC windows, above). The release run itself drew the default 65.
- The hand-off SDC files are equal to the full run's only as sets of lines (above).
- The eco route's retry on ``DRT-1231`` did not run: the route finished on its first attempt. That retry has run only in a probe with a stand-in stop (``runs/scripts/eco_route_retry_probe.sh``).
- Two hold cells of the final database are ``HB4xp67`` of the SLVT flavour, swapped by the eco stage's slew step, which keeps delay cells out of SLVT only in the hold repair.
- CI was not run in the release clone. It ran on a clean clone of ``61f66c7`` beside the release run (11 parts passed, 497 s at 4 threads, ``nice`` 10).
