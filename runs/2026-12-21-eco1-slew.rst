Release 1.1 eco, second build: inverters of its own and repeaters
==================================================================

The first build of the eco (release 1.1's first run record) failed sign-off on slew at SS alone: 16 pins up to 370.8 ps against 320 ps, on the OR4 inputs that read release 1.0's distant ``in_base`` inverters, on two long OR4 outputs and on the CTRL bit's inverter. This build changes only ``eco/eco1.tcl`` and the eco's settings in ``eco/eco.mk`` (commit ``a3bac51``):

- each slot's OR4 reads base bits 3, 1 and 0 through inverters of the eco's own, placed beside the ``in_base`` flops, so release 1.0's nets of those bits keep their loads and wires. An inverter is an INVx1, or an INVx2 where its OR4 stands more than 30 um away (``ECO1_NEAR``);
- a new wire is cut by a ``BUFx4_ASAP7_75t_L`` every 100 um at most (``ECO1_SEGMENT``), placed at the nearest placed cell to its point on the straight line between the two anchors: two on the OR4 output of slot 0, one on each of slots 1 to 4, one after the inverter of ``in_base[23]`` (105 um from the other base bits of slot 5), and one on the CTRL bit's way to the core copy;
- the CTRL bit's inverter is an INVx2.

Every figure below comes from one build: the checkout ``ecodev`` at ``45c3da9`` with ``eco/eco1.tcl`` and ``eco/eco.mk`` as committed in ``a3bac51`` and the two pending rows taken out, on a hard-linked copy of the release 1.0 build that ``make signoff`` made on a clean clone of ``9145775`` (release 1.1's first run record). It ran ``make eco1 NUM_THREADS=6`` (3,778 s), ``make eco1-gds eco1-views NUM_THREADS=6`` (538 s), then side by side ``signoff run signoff/shrimp_mrn_eco1.toml --record -j 8`` (2,282 s) and ``make -k eco1-checks NUM_THREADS=6`` (1,477 s). That is the eco half of ``make signoff`` run by hand.

One mistake came before it: a trial of the placement step was started through ``make openroad`` with ``RESULTS_DIR`` in the environment, which make's own setting overrode, so the trial wrote its chain list over ``scan_chains.txt`` of the hard-linked release 1.0 build. The stamps showed it (``inputs of 4_cts changed``), the run was stopped, and the file was restored from a fresh build of the same commit, whose ``3_place.odb`` and ``4_cts`` stamp were equal to the release build's; the stamp of ``4_cts`` then matched again. Trials since run outside that build.

Cells
-----

The stage added 46 cells and the hold session 2, so sign-off counts 48 added and none removed, moved or resized (``reports/7_eco1_cells.txt`` gives their places):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - placed at (um)
   * - ``cfg_rsp_pair_disable``, its INVx2 and the copied cone (OA211, INV, AO21)
     - 5
     - 106.3 to 107.4, 4.6 to 5.9
   * - ``eco1_ctrl_read_2`` (AND3) and ``eco1_read_value_2`` (OR2)
     - 2
     - 120.9, 18.1 and 121.5, 16.5
   * - ``eco1_cfg_rsp_pair_disable_repeater_1``
     - 1
     - 148.4, 37.3
   * - ``u_group.u_group_in.rsp_pair_disable_q``
     - 1
     - 172.7, 68.9
   * - inverters of ``in_base`` bits 3, 1 and 0 of each slot
     - 18
     - beside their flops; ``eco1_in_base_23_inv`` (INVx2) at 41.0, 115.8
   * - OR4, one per slot
     - 6
     - 15.9 to 145.4, 111.0 to 114.2
   * - repeaters of the OR4 outputs and of ``in_base[23]``
     - 7
     - 69.2 to 131.8, 88.0 to 112.1
   * - OA21 at the D pins of ``s2_load_predicted``
     - 6
     - 175.2 to 178.8, 71.0 to 75.3
   * - hold buffers
     - 2
     - 

The chains are those of the first build: ``cfg_rsp_pair_disable`` in chain 6 after ``cfg_all_stores``, the core copy in chain 11 after ``u_group.s3_store_rank[24]``, seven chains of 505 flops and nine of 504. No new cell stands within 3 um of the ``axi_clk_en`` path, the ``clk`` root or the AXI clock gate.

The hold session at FF found two new paths under 15 ps with estimated wires on the eco's nets, and added one ``BUFx2_ASAP7_75t_R`` before the six OA21 inputs that the core copy drives (14.8 ps) and one before the scan input of ``u_group.u_store_file.entry_valid[3]`` (10.5 ps), the flop after the core copy in chain 11; the worst new path then read +16.5 ps (``reports/7_eco1_hold.txt``). The first build's third buffer, before the scan input of ``cfg_thresh_init[1]``, was not needed: that path read 16.5 ps.

Route
-----

The route took the wires off the eco's 92 nets and the 145 scan-enable nets and ran to the end::

    eco route: 92 touched nets and 145 scan-enable nets without wires
        Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 03:37:05, elapsed time = 00:39:09, memory = 11416.55 (MB), peak = 12201.09 (MB)

The route session took 48.8 min in all (``reports/7_eco1_route.txt``), against 53.2 min in the first build, with no ``DRT-1231`` and no fallback. Sign-off counts 560 nets with changed wires (at most 1,000): the 237 that lost their wires and 323 that the router moved to reach them. One of those is the net from ``input10680`` to ``u_group.u_group_in.in_pos[13]``, beside the ``in_base`` flops, whose capacitance rose from 17.9 to 20.5 fF; its setup slack at SS fell from 499.8 to 489.1 ps, and the Liberty models show it (below).

Timing and slew
---------------

``runs/scripts/eco_paths.tcl`` timed release 1.0's rebuilt database and the eco's, one corner a session with extracted parasitics; its worst setup at SS and hold at FF equal sign-off's on both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (rebuilt)
     - eco, first build
     - eco, this build
   * - setup at SS, ``axi_clk_en`` to ``u_clock_reset.axi_phase_q`` (sign-off)
     - +4.848 ps
     - +5.167 ps
     - +4.330 ps
   * - hold at FF (sign-off)
     - +7.877 ps
     - +7.867 ps
     - +7.892 ps
   * - setup at SS of the six ``s2_load_predicted`` D pins (``eco_paths.tcl``)
     - +174.8 to +214.5 ps
     - 
     - +155.1 to +189.7 ps
   * - hold at FF of the same pins
     - +29.2 to +50.6 ps
     - 
     - +23.4 to +24.4 ps
   * - ``axi_rdata[2]`` D, setup at SS and hold at FF
     - +561.7 and +26.9 ps
     - 
     - +562.1 and +36.0 ps
   * - worst path through an eco cell, setup at SS and hold at FF
     - 
     - 
     - +155.1 ps (``eco1_load_predicted_2/B``) and +16.2 ps (from ``cfg_rsp_pair_disable``)
   * - largest slew at SS (sign-off)
     - 271.3 ps
     - 370.8 ps, 16 pins over 320 ps
     - 271.3 ps (``place8889/A``, release 1.0's pin), 0 pins over
   * - mean arrival of ``clk`` and ``clk_axi`` at SS (sign-off)
     - 347.7 and 388.6 ps
     - 348.1 and 388.9 ps
     - 348.1 and 388.9 ps
   * - routed skew and insertion delay of ``clk`` at SS (``check-clock-tree``)
     - 44.3 and 380.9 ps
     - 44.4 and 381.0 ps
     - 44.5 and 381.0 ps
   * - power at TT, workload run (sign-off)
     - 77.45 mW
     - 77.48 mW
     - 77.48 mW

The ``axi_clk_en`` path lost 0.518 ps to release 1.0 with the same cells and the same delays on its data path: its input budget, which refers to the tree's arrival, starts 0.380 ps later, and the clock reaches ``u_clock_reset.axi_phase_q`` 0.133 ps sooner (the rest is 0.004 ps of setup time). The eco's cells stay out of the keep-out around that path, so the change comes from the loads and wires that the eco added to the ``clk`` tree: the core copy on ``clknet_leaf_271_clk_regs`` and the nets that the router moved.

The stage 2 load-prediction registers lost about 20 ps of setup at SS to the OA21 on their term, and keep more than 155 ps. Their hold at FF fell to +23 to +24 ps, the new paths from the core copy through its hold buffer.

Views
-----

``runs/scripts/lib_diff.py`` compared the eco's Liberty models with release 1.0's, table by table: the largest difference is 9.9 ps at SS, 7.1 ps at TT and 5.6 ps at FF, all on the setup constraint of ``rn_pos[13]``, whose net the router lengthened (above). The first build's models differed by up to 8.0 ps at SS (``ov_paired[2]``). The LEF abstract equals release 1.0's. The views are committed in ``views/eco1/``, and sign-off's ``rebuilt`` check compared them with the ones this build wrote.

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 859 s
    PASS  frozen       5 of 5 items passed, 474 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shrimp_mrn-eco1: 30 passed; not applicable: antenna, levels, faults, record

Every goal holds: 48 cells added (at most 60), none removed, 560 nets routed again (at most 1,000), setup +4.330 ps (at least +4) and hold +7.892 ps (at least +5). The run wrote the eco's rows of ``runs/signoff.csv`` again. ``signoff/pending`` is empty. Sign-off's notes on this run: the DRC deck ran on 65 of the die's 324 windows, and 50,935 markers in 16 rules that stock blocks break too were not judged; the RTL and equivalence checks compared only with ``scan_en`` = 0 and ``test_mode`` = 0; 2 of 25,355 compare points of the RTL check (``u_group.s3_earlier_candidates[11]``, ``u_group.u_group_in.s2_earlier_candidates[11]``) rest on 20,000 random cycles rather than a proof; activity comes from a run without cell delays; the macros' power and IR drop are estimates.

``make -k eco1-checks`` passed every own check on the eco's database: scan shift through the eco's chain list, floorplan (on release 1.0's floorplan and placed databases), four-state on the patched RTL and both netlists, GDS layers, clock tree before and after routing, the hand-off views at SS, TT and FF (39 passed) and the 14 mutants of the changed lines.

The layout picture ``runs/img/release-1.1-eco.png`` marks the 48 cells (``runs/scripts/eco_picture.tcl`` and ``eco_picture.py``); the first build's is ``runs/img/release-1.1-eco-first.png``.

What failed or was not checked
------------------------------

- Setup at SS on ``axi_clk_en`` is +4.330 ps, 0.33 ps over the goal of +4 ps and 0.518 ps under release 1.0. A later eco that adds loads to the ``clk`` tree may take the rest.
- This build is the eco half of ``make signoff`` run by hand; the release run of release 1.1 has its own record.
- Whether another pin could stop an incremental route on this block, once the scan-enable nets are routed again, is known only for the two builds of this eco.
- DRC ran on 65 of 324 windows, as sign-off samples them.
