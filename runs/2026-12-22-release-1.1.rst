Release 1.1
===========

Release 1.1 is the commit ``838ad92``: release 1.0's design, limits and flow (``e3faf9b``, whose flow stages it leaves as they are) with the functional eco ``CTRL.rsp_pair_disable`` in ``eco/`` (the patch, ``eco/eco1.tcl`` and its hold and route sessions), its sign-off configuration ``signoff/shrimp_mrn_eco1.toml`` and its views in ``views/eco1/``. The eco scripts are those of ``a3bac51``, whose build is release 1.1's second eco record; the commits after it add analysis scripts, records and documents.

What was run
------------

In one clone with an empty build folder. The release 1.0 half of the flow was started at ``45c3da9`` while the eco scripts were still being changed, and the clone was moved to ``838ad92`` (``git pull --ff-only``) once that half had reached its views, before any later step:

::

    make gds views NUM_THREADS=6                                              # at 45c3da9
    git pull --ff-only                                                        # to 838ad92
    make eco1-gds eco1-views NUM_THREADS=6                                    # 00:17 to 01:26, beside the next three
    make eco1-synth NUM_THREADS=6
    make signoff-release NUM_THREADS=6 SIGNOFF_JOBS=6                         # beside the next one
    signoff run signoff/shrimp_mrn.toml --release -j 4 --out build/signoff/release
    make handoff NUM_THREADS=6
    make eco1-signoff NUM_THREADS=6 SIGNOFF_JOBS=6                            # beside the next one
    signoff run signoff/shrimp_mrn_eco1.toml --release -j 5 --out build/signoff/release-eco1
    make eco1-handoff NUM_THREADS=6

So this is ``make signoff`` split into its two halves (``signoff-release`` and ``eco1-signoff``) with the eco's build ahead of its half, and not one ``make signoff`` from a clean checkout of one commit. Between ``45c3da9`` and ``838ad92`` no input of a release 1.0 stage changed: after the move, make redid no release 1.0 stage (every stamp matched), and the release 1.0 databases of this build equal byte for byte those of the rebuild of ``9145775`` (``4_cts.odb``, ``5_2_route.odb``, ``6_final.odb``, ``6_final.v``; the SPEF differs in its date line only). A first try of the eco's ``--release`` run with ``--record`` as well stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``); the run above is its repeat without ``--record``, which compared the figures with the rows that the eco's second build wrote.

From the first step at 21:41 UTC to the last at 02:24 took 4 h 43 min; the steps of ``make signoff`` alone (``make gds views``, ``signoff-release``, the eco's build and synthesis, ``eco1-signoff``) add up to 21,685 s, about six hours, one after the other on this machine. The machine ran up to three of these at a time, with CI (``.ci/run`` on a clean clone of ``838ad92``, niced) beside the first hour of the eco's build.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make gds views`` (release 1.0)
     - exit 0; views equal byte for byte to ``views/``
     - 10,102 s
   * - ``make eco1-gds eco1-views``
     - exit 0; views equal byte for byte to ``views/eco1/``
     - 4,133 s
   * - ``make eco1-synth``
     - exit 0
     - 130 s
   * - ``make signoff-release``
     - SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults; own checks passed
     - 3,869 s
   * - ``signoff run signoff/shrimp_mrn.toml --release``
     - SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults
     - 3,770 s
   * - ``make handoff``
     - exit 0
     - 6 s
   * - ``make eco1-signoff``
     - SIGNOFF PASS shrimp_mrn-eco1: 31 passed; not applicable: antenna, levels, faults; own checks passed (scan shift through 16 chains of 504 to 505 flops, 1,090 cycles; views 39 passed)
     - 3,451 s
   * - ``signoff run signoff/shrimp_mrn_eco1.toml --release``
     - SIGNOFF PASS shrimp_mrn-eco1: 31 passed; not applicable: antenna, levels, faults; release bars applied, nothing open
     - 2,734 s
   * - ``make eco1-handoff``
     - exit 0
     - 13 s

Release 1.0's stages started at (UTC): synthesis 21:35, floorplan 21:38, global placement 21:40, placement 21:45, tree 21:48, global route 21:57, detailed route 22:20, eco stage 00:00, final 00:08, GDS 00:16, views 00:18 to 00:24; detailed route took 100 minutes with the eco's second build at 6 threads beside it. The eco's stage started at 00:17: cells and placement 16 s, hold 4 min, route 48.4 min (``reports/7_eco1_route.txt``, 0 violations, no ``DRT-1231``), then final 3 min, GDS 6 min and views and SDC 7 min.

Figures
-------

Release 1.0's sign-off figures equal those of its release: setup +4.848 ps at SS, hold +7.877 ps at FF, 77.451 mW, 8,935.5 um2 of cells; ``record`` passed 17 of 17 against ``runs/signoff.csv``.

The eco's sign-off figures, in both of its runs, equal those of its second build, and ``record`` passed 17 of 17 against them: 48 cells added, none removed, moved or resized, 560 nets routed again, setup +4.330 ps at SS on ``axi_clk_en`` (release 1.0: +4.848 ps), hold +7.892 ps at FF, 77.483 mW, 8,939.8 um2 of cells, 566,271 um of wire; ``frozen``, ``equiv`` and the seven goals passed.

The eco's databases equal byte for byte those of its second build (``5_3_eco.odb``, ``6_final.odb``, ``6_final.v``, ``scan_chains.txt``, ``reports/7_eco1_hold.txt``), so the figures of release 1.1's second eco record that sign-off does not give (the timing of the gated endpoints, the route's counts, the differences of the views) hold for this run too. Its LEF abstract and Liberty models equal byte for byte those committed in ``views/eco1/``.

Sign-off's notes
----------------

On both configurations: the DRC deck ran on 65 of the die's 324 windows and did not judge the markers in 16 rules that stock blocks break too (50,875 on release 1.0, 50,935 on the eco); 2 of 25,355 compare points of the eco's RTL check (2 of 25,349 on release 1.0: ``u_group.s3_earlier_candidates[11]``, ``u_group.u_group_in.s2_earlier_candidates[11]``) rest on 20,000 random cycles rather than a proof; the RTL and equivalence checks compare only with ``scan_en`` = 0 and ``test_mode`` = 0; activity comes from a run without cell delays, so glitch power is left out; paths through the SRAM macros and their power are estimates, since their views are typical only; IR drop is static with ideal supplies at the bump points.

What was not run or checked
---------------------------

- ``make signoff`` as one command from a clean checkout of ``838ad92`` was not run: its two halves were run as above, in a clone that built release 1.0's stages at ``45c3da9``.
- The eco's ``--release`` run did not write ``runs/signoff.csv``; the eco's rows there come from its second build, whose databases equal this run's.
- Whether another pin could stop an incremental route on this block, once the scan-enable nets are routed again, is known only for the builds of this eco, which all routed to 0 violations.
