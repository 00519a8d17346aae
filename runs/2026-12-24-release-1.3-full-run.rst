Release 1.3 full run
====================

Release 1.3 mends two faults of release 1.2 and is built by a new full run from RTL, on release 1.2's outline, macro places, pins, power grid, spare-cell field and flow. The faults:

- Training locked a loop out of its own training. A training write always took its bank two edges after its read, so with the queue full the operations of one bank read every third edge, in phase with a loop fetched every third edge, and the write landed on the same block's fetch read at every pass. In the loop of fetch blocks A, B and C that ``test=training`` now runs (A alone on its store-site bank), A's store-site read was displaced at nearly every pass, A's stores stayed non-candidates and none of the five loads paired.
- ``axi_bvalid`` and ``axi_rvalid`` stayed high until the second ``clk_axi`` edge after ``axi_rst_n`` fell, although the AMBA AXI protocol specification (Clock and reset) has a slave drive both low during reset.

The mends are in the RTL at ``2b20539`` (the arbitration of *Shrimp-MRN interface*, Bank arbitration, and the gate of both valids by ``axi_rst_n``, with a maximum delay for the new path in each SDC), the reference model and testbench at ``352ec5b``, and an eco-stage step for slew at ``a9079d6``. Before the layout run the change was reviewed in one independent pass (*Shrimp-MRN design review*, Release 1.3), which found a nine-block loop still locked out under fixed wait limits. A first layout run was stopped in detailed routing for that reason; the shift register that lowers the limits at pseudo-random edges went into ``2b20539`` and the run below started again from synthesis.

What was run
------------

In the working checkout, ``build/`` a link to an empty folder at the start of the session, at 10 threads (the thread count is part of every stage's stamp, and the views of release 1.3 were written at 10):

::

    make gds NUM_THREADS=10                                        # 21:51 to 23:22 UTC, 2026-12-23
    make views NUM_THREADS=10                                      # first pass's Liberty models into views/
    make signoff NUM_THREADS=10 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record   # 23:29 to 23:50, first pass
    make gds NUM_THREADS=10                                        # 23:53 to 00:30, eco stage onward, second pass
    make views NUM_THREADS=10                                      # second pass's Liberty models into views/
    make signoff NUM_THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record   # 00:34 to 01:03 UTC, 2026-12-24
    make spares-view NUM_THREADS=10                                # into views/
    signoff run signoff/shrimp_mrn.toml -j 10 --out build/signoff/verify

The stages of the first pass ended at synthesis 21:53:02, pins 21:54:04, global placement 21:56:49, placement and spare cells 21:59:02, tree 22:11:48, global route 22:19:30 and detailed route 22:52:25 (33 min, ``Number of violations = 0``, 0 antenna violations). The second pass's eco stage ended at 00:25:00 (its eco route 12.9 min), final at 00:26:47 and GDS at 00:30:16.

Synthesis gave 13,111.0 um2 with the macros and 49,239 cells, against 13,105.9 um2 and 49,501 cells for release 1.2's RTL in the same Yosys (``make synth`` on a worktree of ``d8cc62d``). The change adds 132 flops (8,207 against 8,075) and 4 clock gates, and removes the 3:1 write-data multiplexer in front of each predictor macro bit. At global route the flow read ``axi_clk_en setup ss 29.9`` ps (``reports/5_1_grt_phase.txt``), over the +12 ps that a run must read there before detailed routing.

First pass: slew
----------------

``make signoff`` read ``SIGNOFF FAIL shrimp_mrn (not signed off): 28 passed; failed: electrical``, every goal met and every own check passed:

::

    fail slew/func/SS: 2 pins over; worst place9851/A 0.3406 ns (at most 0.32), place9850/A 0.3379 ns (at most 0.32)

Both pins are loads of ``net9852``. Its driver ``place9852``, a placement buffer, was a ``BUFx3`` that the eco stage's slew step had already swapped to SLVT, and it drove ten loads, among them a ``BUFx5`` and a ``BUFx3``. The eco stage read the net at 340.9 ps after that swap (``logs/5_3_eco.log``) and had no further repair, since it only swaps flavours within one footprint, so that no cell moves among the routed wires.

The fix, ``a9079d6``: ``flow/eco_slew.tcl`` runs after the hold sessions. Every pin still over the stage's margin (288 ps) whose driver is an SLVT buffer has that buffer sized up to the smallest size that brings its net under the margin, legalized with every other cell held, as the hold buffers are, and routed with their nets. The script stops if the legalization moves or changes any other cell. On the second pass it printed ``eco slew: place9852 BUFx3_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, worst load slew 340.9 to 280.3 ps``, and the eco route stayed incremental:

::

    route                        incremental
    nets of the hold buffers            172
    scan-enable nets                    148
    attempt                               1
    nets rerouted                       685
    route min                          12.9
    router violations                     0

The 172 nets are the 170 of the hold buffers and the two of ``place9852``. No ``DRT-1231`` occurred.

Second pass: sign-off
---------------------

``make signoff``: ``make signoff: SIGNOFF PASS shrimp_mrn: 29 passed; not applicable: frozen, antenna, levels, faults, record; own checks passed``, with release 1.3's Liberty models in ``views/`` (``rebuilt`` passed 4 of 4; the LEF abstract is release 1.0's, equal byte for byte). The ``--record`` run wrote ``runs/signoff.csv``. The sign-off run that followed without ``--record`` (``build/signoff/verify``, 891 s at ``-j 10``) read ``SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``record`` passing 17 of 17 figures against those rows.

.. list-table::
   :header-rows: 1

   * - figure
     - goal or limit
     - release 1.2 (release run)
     - release 1.3, first pass
     - release 1.3, second pass
   * - setup at SS
     - at least +4 ps
     - +30.7 ps, ``axi_clk_en``
     - +44.3 ps
     - +46.7 ps, ``axi_clk_en`` to ``u_clock_reset.axi_phase_q``; +92.8 at TT, +114.8 at FF
   * - hold
     - at least +5 ps at FF
     - +8.5 ps
     - +7.5 ps
     - +7.5 ps at FF and +19.5 at SS, ``u_train`` into ``pending_site_data_q[30]`` (SI); +14.0 at TT
   * - worst data slew at SS
     - 320 ps
     - under
     - 340.6 ps, 2 pins over
     - 281.0 ps (``place10641/A``), 0 pins over
   * - cell area
     - at most 8,800 um2
     - 8,756.9 um2
     - 8,697.6 um2
     - 8,697.7 um2
   * - power at TT, ``test=workload``
     - at most 77.4 mW
     - 77.395 mW
     - 77.328 mW
     - 77.328 mW (macros 58.89, clock 6.52)
   * - hold cells
     - at most 4,000
     - 3,557
     - 2,491
     - 2,491: 807 on scan links, 895 behind input ports, 789 functional (137 into ``clk_axi`` registers); 2,471 ``HB4xp67`` of the regular flavour, 2 of SLVT, 18 ``BUFx2``
   * - routed skew of ``clk`` at SS before and after the trim
     - 60 ps before any trim (plan)
     - 53.9 and 49.1 ps
     - 54.2 and 46.0 ps
     - 54.2 and 46.0 ps
   * - static IR drop
     - 3% per rail
     - 1.89% VDD
     - 
     - 1.89% VDD, 1.53% VSS, at the store-site macros
   * - throughput
     - 4,800 micro-ops/us
     - 4,800
     - 4,800
     - 4,800
   * - placed cells
     - 
     - 60,521
     - 59,551
     - 59,551

Every own check passed on the second pass: four-state on the RTL, the synthesised and the final netlist, scan shift through 16 chains of 512 to 513 flops, the GDS layers (no shape on V7, M8, V8, M9, V9), the clock tree on the tree database and routed, the final floorplan, ``check-views``, the hold-cell count and the spare cells (41 clusters of 14 cells, nearest cluster 24.71 to 25.28 um). At the tree stage ``clk_axi`` read 445.7 ps of insertion at SS against the own check's 450 ps, the smallest margin among the own checks.

.. image:: img/release-1.3-full-run.png

The second pass's final database (``runs/scripts/release_picture.tcl`` and ``release_picture.py``): cells in grey, macros in blue, the 2,491 hold cells under red markers, the 41 spare clusters in green squares, the keep-out of the spares in yellow.

Function
--------

On this RTL ``signoff run --only design,bench,mutants,coverage`` passed the 15 bench items, 30 of 30 and 20 of 20 mutants and 100% of lines and 99.6% of branches, and the full sign-off's ``bench``, ``gatesim``, ``equiv`` and ``rtl`` checks passed. The loop of ``test=training`` paired its five loads in 178, 200, 200, 200 and 196 of the last 200 iterations with ``CTRL`` 0x9, and in 200 each with 0xB. The same run on release 1.2's RTL paired none. A drive of the RTL with one fetch block per edge and both verdict lanes held valid, outside the testbench, displaced each block of a nine-block loop whose blocks all read one bank in 10 to 28 of the last 100 passes, where fixed limits had displaced one block in 100 of 100, and held ``ls_vd_ready`` low for at most 17 edges.

What was not checked
--------------------

- The release run, one ``make signoff`` on a clean clone of the release commit followed by ``make handoff`` and ``signoff run --release``, has not been made. The figures above come from a working build in which the eco stage was run twice.
- No second build was compared with this one, so the repeat of the flow at 10 threads is not shown.
- Two hold cells of the final database are ``HB4xp67`` of the SLVT flavour, swapped by the eco stage's slew step, which keeps delay cells out of SLVT only in the hold repair.
- The DRC deck ran on 65 of 324 windows with the default seed.
- Power and IR drop rest on the macros' Liberty power and are estimates. Timing through the macros rests on typical-only views.
