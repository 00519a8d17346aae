Release 1.0
===========

Release 1.0 is the commit ``e3faf9b``. Its design, limits and flow are those of runs A and B (``9eef32a``), with the eco hold step's fallback route (``a6e140d``) and the views of runs A and B committed in ``views/``; the commits after ``9eef32a`` change only the eco fallback, the views, the documents and the run records.

What was run
------------

On a clean clone of ``e3faf9b`` with an empty build folder, one after the other:

::

    make signoff NUM_THREADS=6 SIGNOFF_JOBS=6
    make handoff NUM_THREADS=6
    signoff run signoff/shrimp_mrn.toml --release -j 6 --out build/signoff/release

The machine was shared with one experiment at 6 threads (the tree and global-route stages of the clocking trial below) and with short single-corner timing sessions.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff``
     - SIGNOFF PASS, 30 passed, not applicable: frozen, antenna, levels, faults; every own check passed
     - 8,586 s (2 h 23 min)
   * - ``make handoff``
     - exit 0; every view was already built by ``make signoff``
     - 2 s
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed, not applicable: frozen, antenna, levels, faults; release bars applied, nothing open
     - 1,529 s
   * - total
     -
     - 10,117 s (2 h 49 min)

Inside ``make signoff`` the stages took: synthesis to the placed database 7 min, tree 4.5 min, global route 12 min, detailed route 61.5 min, eco 6 min, final reports and GDS 7 min, views and SDC 5 min, sign-off and the own checks 40 min.

Afterwards ``signoff run signoff/shrimp_mrn.toml --record -j 6`` on the release run's build (22 min, SIGNOFF PASS, 29 passed, ``record`` not applicable with ``--record``) wrote a ``runs/signoff.csv`` equal byte for byte to the committed one, written from run B, so the committed file holds the release run's figures.

Not applicable, as the sign-off reports them: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block with a GDS and no netlist), ``faults`` (no ``[[fault]]`` is listed). The ``record`` check passed 17 of 17 figures against ``runs/signoff.csv`` and the ``rebuilt`` check 4 of 4 views against ``views/``.

The own checks of ``make checks`` all passed: four-state simulation of the RTL and both netlists after power-on, core reset and AXI reset (9 items); scan shift through the 16 chains of up to 505 flops, 1,074 random bits each, and ``scan_out`` low within 16 cycles of ``test_mode`` falling; GDS layers (no shape on V7, M8, V8, M9, V9 or the pad layer); clock skew and insertion delay on the tree and routed databases at SS and FF; floorplan, macros, pins, keep-outs, utilisation, SLVT share and flow settings on the final database; the hand-off views (``check-views``, 39 items).

The run repeated runs A and B
-----------------------------

Every stage output compared was equal byte for byte to run B's: ``1_synth.v``, ``2_4_pins.odb``, ``3_place.odb``, ``4_1_cts_tree.odb``, ``4_cts.odb``, ``4_cts_scan_chains.txt``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_eco.odb`` with its swap lists, ``6_final.odb`` and ``6_final.v``. ``6_final.spef`` differs only in its ``*DATE`` line and the GDS in the 750 date bytes. The four views that ``make views`` wrote (LEF abstract and Liberty models at SS, TT and FF) were equal byte for byte to the committed ones. All 87 figures of the sign-off report equal run A's but the RTL simulation time (0.537 against 0.576 s).

So every figure of runs A and B in the README, the integration notes and the run records is also the release run's. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - release run (``e3faf9b``)
   * - setup WNS, ``func``, SS, TT, FF
     - +4.8 ps (``axi_clk_en`` to ``u_clock_reset.axi_phase_q``), +71.1 ps, +104.1 ps
   * - second worst setup endpoint at SS
     - +52.1 ps (``ov_preg[14]``)
   * - hold WNS, ``func`` and ``scan_shift``, FF, SS, TT
     - +7.9 ps (a predictor macro's ``wd_in[26]``), +25.2 ps, +19.4 ps
   * - setup WNS, ``scan_shift``, SS
     - +1,214.0 ps
   * - worst data slew at SS, clock slew at TT
     - 271.3 ps (limit 320), 38.8 ps (limit 60)
   * - skew and insertion of ``clk`` at SS, tree database
     - 56.4 ps and 390.6 ps
   * - skew and insertion of ``clk`` at SS, routed, after the eco clock trim
     - 44.3 ps and 380.9 ps (four tree buffers swapped)
   * - skew and insertion of ``clk_axi`` at SS, routed
     - 17.9 ps and 407.7 ps
   * - skew and insertion of ``clk`` at FF, routed
     - 39.2 ps and 229.1 ps
   * - mean clock arrival of ``clk`` at SS, TT, FF in ``func`` (sign-off)
     - 347.7, 254.3 and 202.3 ps
   * - port skew at SS (sign-off)
     - 11.2 ps for ``clk`` (limit 62.5) and 10.4 ps for ``clk_axi`` (limit 125) in ``func``, 50.9 ps in ``scan_shift`` (limit 500)
   * - placed cells, cell area, utilisation
     - 64,926, 8,935.5 um2, 53.54%
   * - die, core
     - 260.820 x 118.530 um (30,915 um2), 251.316 x 114.210 um
   * - synthesised cells, registers
     - 49,279, 8,073
   * - wire length, vias
     - 564,684 um, 789,342
   * - router violations, DRC, LVS
     - 0, 0 judged markers, clean
   * - static IR drop
     - 1.89% (13.2 mV)
   * - power at TT on the workload
     - 77.45 mW (58.88 mW in the macros, 6.41 mW clock, 1.37 mW leakage)
   * - throughput, pairs
     - 4,800 micro-ops/us, 28% of loads paired
   * - coverage, mutants
     - 100% of lines, 99.6% of branches; every mutant killed

Flow against sign-off
---------------------

The final stage reports the worst endpoints in a session of one corner each (``reports/6_final_ss.txt``, ``6_final_ff.txt``), from the flow's own extraction. Sign-off lists the five worst endpoints of each path group. On every endpoint that sign-off lists, at SS for setup and at FF for hold in ``func``:

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow
   * - setup, ``u_clock_reset.axi_phase_q`` (port path)
     - +4.8 ps
     - +12.55 ps
   * - setup, ``ov_preg[14]``, ``ov_paired[0]``, ``ov_preg[9]``, ``ov_preg[12]`` (port paths)
     - +52.1, +52.8, +53.2, +54.2 ps
     - +59.82, +60.55, +60.89, +61.93 ps
   * - setup, ``axi_rdata[31]`` to ``[27]`` (``clk_axi``)
     - +168.4, +199.2, +211.3, +224.9, +238.2 ps
     - +168.39, +199.17, +211.30, +224.90, +238.17 ps
   * - hold, predictor macros ``wd_in[26]``, ``wd_in[43]``, ``wd_in[12]``, ``wd_in[3]``
     - +7.9, +8.5, +8.8, +9.4 ps
     - +7.88, +8.47, +8.78, +9.36 ps
   * - hold, ``site_read_data[37]`` (scan input)
     - +9.5 ps
     - +9.46 ps
   * - hold, ``axi_rdata[5]``, ``[2]``, ``[11]``, ``u_csr.write_response_valid``, ``cfg_pair_enable`` (``clk_axi``)
     - +15.0, +15.2, +15.5, +15.6, +15.7 ps
     - +15.04, +15.22, +15.54, +15.63, +15.74 ps

Paths between registers and macros read the same within the 0.1 ps of sign-off's report. Port paths read 7.7 ps better in the flow at SS, because the flow's SDC and sign-off's each take the register nearest the mean arrival as the budget's reference pin, from their own extraction. At FF the flow reads its worst hold on a port path, ``u_group.u_group_in.in_base[13]``, at +7.3 ps, which sign-off does not list among its worst (its worst is +7.9 ps), so there the flow is the stricter.

Hold margin against the measured difference
-------------------------------------------

The tree and global-route stages repair hold to a 15 ps margin. ``runs/scripts/hold_correlation.tcl`` reads hold at FF, endpoint by endpoint, in a session of FF alone, on the release run's ``5_1_grt.odb`` (routed globally again as the flow does, with its parasitic estimate) and on its ``5_2_route.odb`` (with the eco stage's input extraction), and lists every endpoint under 40 ps. On the 10,939 endpoints in both lists, routed hold against global route:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - mean
     - 5th percentile
     - worst
   * - all under 40 ps
     - 10,939
     - -1.1 ps
     - -6.4 ps
     - -19.3 ps
   * - under 20 ps at global route
     - 2,913
     - -0.2 ps
     - -2.3 ps
     - -8.9 ps
   * - of them scan inputs
     - 2,513
     - -0.4 ps
     - -1.5 ps
     - -8.9 ps
   * - of them macro pins
     - 154
     - -2.3 ps
     - -7.0 ps
     - -8.8 ps
   * - of them data pins
     - 246
     - +3.2 ps
     - -3.3 ps
     - -6.0 ps

Routing made the clock arrivals at the capture pins 14.1 ps earlier on average and the data arrivals 14.2 ps, so the two nearly cancel. The worst hold at FF was +10.8 ps at global route and +7.9 ps routed. The 15 ps margin is thus the worst drop measured from global route to the routed block (8.9 ps on the endpoints that the repair works on) and about 6 ps more, which is what sign-off found left (+7.9 ps at FF).

A trial with ``HOLD_MARGIN=10`` (the stages from the tree on run again from the release run's placed database, ``make grt NUM_THREADS=6 HOLD_MARGIN=10``) shows what the margin costs in cells:

.. list-table::
   :header-rows: 1

   * - figure
     - margin 15 (release)
     - margin 10 (trial)
   * - hold buffers of the tree stage, both corners, then FF alone for ``clk_axi``
     - 7,169 and 478
     - 4,573 and 444
   * - hold buffers of the global-route stage, both corners, then FF alone
     - 990 and 120
     - 609 and 73
   * - hold cells in ``5_1_grt.odb``
     - 8,757
     - 5,699
   * - design area after global route
     - 15,359 um2
     - 15,140 um2
   * - setup WNS at SS after global route, flow
     - +0.3 ps
     - +0.2 ps
   * - hold at FF after global route, FF alone: worst, endpoints under 10 and 15 ps
     - +10.8 ps, 0, 29
     - +7.7 ps, 13, 1,828

With the drops measured above, the trial's routed hold was expected to reach about -1 ps at its worst endpoints. The trial was then routed (``make final NUM_THREADS=6 HOLD_MARGIN=10``): detailed routing ended with 0 violations, and the eco stage's session with FF alone read -5.3 ps of hold at FF (``u_predictor.g_way[0].g_bank[0].read_data_q[0]``, a scan input) and -1.1 ps at a second scan input, with the macro pins at +2.7 ps and more. So routing took more than the worst drop measured on the release run. The eco stage inserted 8 hold buffers for 10 endpoints under its 5 ps margin. Their incremental route stopped in its second optimisation pass with ``DRT-1231 Pin u_group.s2_static_sync[2]$_DFF_P_/D does not have access point``, a pin that no change touched, and the stage's fallback took over as designed: it removed the wires of 60,129 signal nets, kept the clock, and started a full detailed route in a session of its own (29,040 violations after its first pass, as a route from nothing has). That route had not finished when this record was written, so the trial's final and sign-off figures are not known. A 10 ps margin thus needs the eco stage's buffers and their route in every run, while 15 ps needed none in the release run.

The hand-off folder
-------------------

``make handoff`` leaves in ``build/shrimp_mrn/handoff/``:

::

    shrimp_mrn.gds              125,540,112 bytes
    shrimp_mrn.lef                  190,961
    shrimp_mrn_SS.lib               771,649
    shrimp_mrn_TT.lib               770,796
    shrimp_mrn_FF.lib               769,778
    shrimp_mrn.v                 26,224,974
    shrimp_mrn.spef             136,364,405
    shrimp_mrn_func.sdc             524,000
    shrimp_mrn_scan_shift.sdc       532,027

The LEF and the three Liberty models are the committed ones in ``views/``.

The axi_clk_en window
---------------------

Setup at SS is held by one path, ``axi_clk_en`` to ``u_clock_reset.axi_phase_q``, at +4.8 ps in sign-off. Its budget is 1.0 ns of input delay for the maximum and 0 for the minimum, both from the register that the SDC finds nearest the mean clock arrival. Against the 1,250 ps period the path has, at SS, 250 ps less 40 ps of setup uncertainty and the flop's 18 ps of setup time, and at FF it must take at least the 10 ps of hold uncertainty and the flop's 5 ps of hold time. Both figures move by the register's clock arrival against the reference pin, and the 5% derates count on both clock paths in full, since no common path is credited between a port's reference pin and a register. In sign-off at SS the reference pin was clocked at 372.1 ps (late) and the phase register at 320.4 ps (early). The path holds a port buffer and four hold cells; each hold cell takes about 29 ps at SS (late) and 12 ps at FF (early), 2.5 times as much at SS.

The previous record named a branch that tracks the mean arrival at both corners as the next step. Two trials show that it does not widen the window, and that an earlier tap would, but only beyond the limit that sign-off sets on registers of port paths.

*In the flow.* In a trial whose change was not committed, the tree stage (``flow/cts.tcl``) clocked the register from the net of the axi clock gate, through as many buffers beside it (none to four) as put its arrival nearest the mean at both corners. It chose four: -6.0 and +1.0 ps from the mean at SS and FF with estimated wires, against -6.4 and -5.0 ps on the leaf that the tree had chosen. So the register was at the mean already before routing. The stages from the tree were run again on run B's placed database. At global route, read with one corner in a session, the register stood -7.2 and +1.3 ps from the mean (run B: -7.8 and -5.5 ps), the hold repair had put five hold cells on the path instead of four, and setup at SS was -24.0 ps against +3.6 ps in run B. The change was not taken.

*On the routed block.* ``runs/scripts/axi_phase_taps.tcl`` moves the register's clock pin to other taps in a session of one corner on the release run's ``6_final.odb`` and ``6_final.spef`` and reads the path's slack. The moved pin and the new nets have no extracted wire, so each figure lacks a few ps. Its figures are the flow's, which read this path 7.7 ps better than sign-off at SS because the reference pin differs. Clock arrivals are at SS, midway between early and late:

.. list-table::
   :header-rows: 1

   * - tap
     - clock at SS
     - setup at SS
     - hold at FF
     - after taking off hold cells
   * - the tree's leaf (as released)
     - 342.3 ps
     - +12.5 ps
     - +9.0 ps
     -
   * - one level up the register tree
     - 311.8 ps
     - -15.2 ps
     - +28.6 ps
     - one cell: +15.0 and +16.6 ps
   * - two levels up
     - 283.4 ps
     - -42.9 ps
     - +47.4 ps
     - three cells: +44.9 and +12.3 ps
   * - three levels up
     - 250.9 ps
     - -70.2 ps
     - +68.1 ps
     - four cells: +45.1 and +21.6 ps
   * - four levels up
     - 213.3 ps
     - -106.3 ps
     - +93.2 ps
     - four cells: +9.0 and +46.7 ps
   * - the axi gate's clock net
     - 220.6 ps
     - -96.1 ps
     - +75.7 ps
     - four cells: +19.2 and +29.2 ps
   * - the same, one buffer
     - 250.7 ps
     - -74.6 ps
     - +61.0 ps
     - four cells: +40.7 and +14.5 ps
   * - the same, four buffers
     - 316.9 ps
     - -12.4 ps
     - +19.3 ps
     - one cell: +17.8 and +7.3 ps

The last column gives setup at SS and hold at FF after taking off as many hold cells as keep hold at 8 ps or more (in the last row even one cell leaves less), by subtracting their measured delays (30.2, 29.0, 28.6 and 27.5 ps at SS, late; 12.0, 11.6, 11.5 and 11.4 ps at FF, early). Moving the clock earlier costs setup at SS about 1.4 times what it gives hold at FF, because the register tree's upper levels carry long wires, whose delay changes less between corners than a cell's, while each hold cell removed gives setup 2.5 times what it costs hold. The best taps, two or three levels up the register tree with three or four hold cells fewer, read about +45 ps of setup in this session, about +37 ps in sign-off terms (3% of the period), with 12 to 22 ps of hold at FF. But they clock the register 64 and 97 ps before the mean arrival at SS (347.7 ps), and sign-off holds every register of a port path within 5% of the period (62.5 ps) of the mean at every corner, as the plan's 60 ps skew budget holds the whole tree. Within that limit, one level up (36 ps before the mean), the window gains nothing. Such a tap would need the register listed as clocked apart (``[[timing.offset]]``, with its reason) and the own clock check to allow it, which is a change of the plan's clocking, not of the flow. No tap tried reaches the aim of about 5% (62 ps) within the present limits. The margin stays open and is not changed in release 1.0.

What was not checked
--------------------

- The eco hold step's fallback full route did not run in the release run, which, like runs A and B, needed no eco hold buffer. It was shown to its end only on the closure's run 3 database; the ``HOLD_MARGIN=10`` trial above entered it, but its route had not ended when this record was written.
- The repeat was shown at 6 threads only. Each stage records the thread count among its inputs, and a run at another count was not compared.
- The SRAM macros have a typical view only, so every timing figure through them is an estimate, and the Liberty models carry no arc through them.
- Sign-off's DRC check ran the kit's deck on 65 of the die's 324 windows, as its note on the release build says, so the other windows were not checked by the deck.
- Two of the 25,349 compare points of the RTL-to-netlist check (``u_group.s3_earlier_candidates[11]`` and ``u_group.u_group_in.s2_earlier_candidates[11]``) rest on 20,000 random cycles rather than a proof, as its note on the release build says.
