Release run, repeatable runs, setup margin and clk_axi hold
===========================================================

Release 1.0 was to be the commit ``9af60fc``: the closure run's design and flow, with the LEF abstract and the Liberty models at SS, TT and FF committed in ``views/`` and named under ``[[rebuilt]]``, so that every ``make signoff`` compares them with the views it builds. The committed views were written by ``flow/views.tcl`` from the closure run's ``6_final.odb`` and ``6_final.spef``. They differ from that run's own views only in the comment line that names the generator, and ``signoff run --only rebuilt`` passed on them with the closure run's build.

The release run started on a clean checkout of ``9af60fc`` as ``make signoff NUM_THREADS=7 SIGNOFF_JOBS=7``, to be followed by ``make handoff`` and ``signoff run signoff/shrimp_mrn.toml --release``. It was stopped at the start of the sign-off, after 1 hour 40 minutes, because the views that it had just built could not pass the rebuilt check. Release 1.0 was not made and no tag was set.

What differed
-------------

Every stage output up to the clock tree before repair (``4_1_cts_tree.odb``) was equal byte for byte to the closure run's. The tree stage's final database held the same cells at the same places, but six of them had another orientation:

::

    _44459_   INVx1_ASAP7_75t_L    MX   / R180
    _82523_   OR2x2_ASAP7_75t_L    R180 / MX
    _82756_   OA21x2_ASAP7_75t_L   R180 / MX
    hold12435 BUFx2_ASAP7_75t_R    R0   / MY
    hold14787 BUFx2_ASAP7_75t_R    MX   / R180
    input9880 BUFx2_ASAP7_75t_L    R0   / MY

Only ``optimize_mirroring`` flips cells in that stage. From global route on the two runs parted:

.. list-table::
   :header-rows: 1

   * - figure
     - closure run (``3b4d425``)
     - release run (``9af60fc``)
   * - global route, setup WNS at SS
     - -2.0 ps
     - -1.9 ps
   * - routed skew of ``clk`` at SS, before and after the clock trim
     - 60.9 and 47.0 ps
     - 63.1 and 49.4 ps
   * - eco swaps
     - 26
     - 24
   * - hold WNS at FF before the eco hold repair
     - +5.3 ps
     - +5.6 ps

The run of ``2ad3609`` on the closure's stage inputs had taken the second branch too (skew 63.1 ps before the trim), and an earlier clean run of ``ec425ad`` the first, so the flow gives one of at least two databases from the same checkout.

The LEF abstract was equal to the committed one. The Liberty models were not: 1,934 of the 18,097 figures of the SS model and 1,844 of the TT model differed by more than 1% and 0.5 ps, up to 41.9 ps (setup of ``rn_free_preg[16]``, 206.7 against 248.6 ps) and 37.3 ps (clock-to-output of ``ov_preg[2]``). The eco stage's setup repair chose other cells to swap on those paths, so small differences in the routed database became large ones in the models.

``optimize_mirroring`` is taken out of the placement and tree stages (``9eef32a``). It only shortens wires a little. Two runs of the new flow are compared below.

Setup margin
------------

In the closure run the worst setup slack at SS was +0.8 ps, on the path from ``axi_clk_en`` to ``u_clock_reset.axi_phase_q``. Its budget (1.0 ns before the edge) counts from the mean clock arrival, for which sign-off took ``u_group.s2_base_writes[12]`` as the reference pin. At SS that register is clocked at 362.5 ps and ``axi_phase_q`` at 309.4 ps, through the register tree with one clock gate fewer, and at FF the order is reversed (179.3 and 203.6 ps). The path held an input buffer and four hold buffers, 138 ps at SS, with 18.2 ps of hold slack at FF:

::

    1.3625  v input external delay
    1.3943  v hold17923/Y (BUFx2_ASAP7_75t_R)
    1.4240  v hold12066/Y (BUFx2_ASAP7_75t_R)
    1.4539  v hold17924/Y (BUFx2_ASAP7_75t_R)
    1.4723  v input9885/Y (BUFx2_ASAP7_75t_SL)
    1.5005  v hold12067/Y (BUFx2_ASAP7_75t_R)
    1.5013    data required time
    0.0008    slack (MET)

The eco stage's setup repair held every hold cell, so it could not shorten that path, and it aimed at 40 ps. It now aims at 65 ps (5.2% of the period), and after it each hold cell on a path still short of that margin is swapped to SLVT, one at a time along the path, where its hold slack in the session stays at 8 ps or more (the 5 ps hold margin and 3 ps for the session's estimate). An SLVT buffer is about 11 ps faster at SS and 3 ps at FF. On the closure run's routed database, in the eco stage's own session:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - worst endpoint
   * - before the repair
     - +1.5 ps
     - ``u_clock_reset.axi_phase_q``
   * - repair to 40 ps, hold cells held (the closure flow)
     - +5.5 ps
     - ``u_clock_reset.axi_phase_q``
   * - repair to 65 ps (74 cells swapped)
     - +5.5 ps
     - ``u_clock_reset.axi_phase_q``, every other endpoint at +65.5 ps or more
   * - then hold cells to SLVT, hold kept at 10 ps (3 swaps)
     - +39.8 ps
     - ``u_clock_reset.axi_phase_q``, hold at FF 11.7 ps
   * - then hold cells to SLVT, hold kept at 8 ps (4 swaps)
     - +51.3 ps
     - ``u_clock_reset.axi_phase_q``, hold at FF 8.6 ps

Hold at FF in the session with FF alone stayed at +5.3 ps (a predictor macro's ``wd_in[4]``), so no hold buffer was inserted. These figures are the flow's; the sign-off figures are those of the runs below.

Hold of the ``clk_axi`` registers
---------------------------------

With SS and FF loaded in one session, ``clk_axi`` takes the slow corner's latency up to its gate at FF as well. In the closure run's final database read that way, ``axi_rdata[30]`` showed -74.0 ps of hold at FF, while the final stage's session with FF alone found the worst hold of that clock's registers at +15.1 ps (``axi_rdata[11]``), and 1,315 of the 8,826 hold cells fed the 82 registers of ``clk_axi``. Setting the gate's arrival as the generated clock's source latency (``set_clock_latency -source``, minimum and maximum over the two corners) did not cure it: the same path read -26.0 ps, and hold at SS turned negative. The tree and global-route stages now leave the ``clk_axi`` registers out of their hold repair with both corners loaded (a hold false path to them, taken off again after the repair), and ``flow/hold_ff.tcl`` repairs hold at FF alone after each of the two stages, with the same 15 ps margin. The session with FF alone does not see setup at SS. Paths into the ``clk_axi`` registers had 140.5 ps of setup slack at SS in the closure run, and the sign-off runs below show what was left.

On the closure run's placed database (with the mirroring of that flow), the tree stage left 7,786 hold cells against 7,865, with the session at FF alone inserting 509 of them and ending at +13.7 ps, and the global-route stage 8,018 against 8,826, at a setup WNS of -3.3 ps against -2.0 ps. The tree stage no longer runs into the -114 ps miss at ``u_csr.write_address[6]`` that the closure run's repair could not close.

Two runs of one checkout
------------------------

``make signoff NUM_THREADS=6 SIGNOFF_JOBS=6`` ran twice side by side on two clean checkouts of ``9eef32a``, which holds the three changes above (run A, and run B with ``SIGNOFF_ARGS=--record``), on a machine shared with other runs. Every stage output of the two runs was equal byte for byte, from the synthesised netlist through ``5_2_route.odb``, ``5_3_eco.odb`` and ``6_final.odb``, and so were the four views that ``make views`` wrote. The two GDS files differ only in 750 bytes, the creation and modification dates of the library and of its 125 structures.

Both runs ended ``SIGNOFF FAIL`` with one check failed, ``rebuilt`` (29 passed in run A, and 28 in run B, whose ``record`` check does not apply with ``--record``): the committed views were still those of the closure run's flow, and 4,913 of the SS model's figures (4,736 at TT, 4,627 at FF) differed from the views just built, while the LEF was equal. The views of these runs are now committed (see below), and ``signoff run --only rebuilt`` passes on run B's build with them. Every own check passed in both runs (four-state x3, scan shift through 16 chains, GDS layers, clock tree on the tree and routed databases, floorplan-final, hand-off views). Run A took 2 hours 20 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - closure run (``3b4d425``)
     - runs A and B (``9eef32a``)
   * - setup WNS at SS, ``func``
     - +0.8 ps (``axi_clk_en`` to ``axi_phase_q``)
     - +4.8 ps (the same path)
   * - second worst setup endpoint at SS
     - +38.5 ps (``ov_preg[2]``)
     - +52.1 ps (``ov_preg[14]``)
   * - setup WNS at TT and FF
     - +71.0 and +104.5 ps
     - +71.1 and +104.1 ps
   * - hold WNS at FF, ``func``
     - +5.3 ps
     - +7.9 ps (``u_predictor.g_way[2].g_bank[0]`` macro ``wd_in[26]``)
   * - hold WNS at SS and TT
     - +29.7 and +18.6 ps
     - +25.2 and +19.4 ps
   * - worst data slew at SS
     - 278.1 ps
     - 271.3 ps (``place8889/A``)
   * - clock slew at TT
     - 41.3 ps
     - 38.8 ps
   * - skew of ``clk`` at SS, tree database
     - 48.8 ps
     - 56.4 ps
   * - skew of ``clk`` at SS, routed, before and after the trim
     - 60.9 and 47.0 ps
     - 66.1 and 44.3 ps (four tree buffers swapped)
   * - insertion delay of ``clk`` and ``clk_axi`` at SS, routed
     - 375.4 and 392.6 ps
     - 380.9 and 407.7 ps
   * - skew of ``clk`` at FF, routed
     - 33.7 ps
     - 39.2 ps
   * - port skew of ``clk`` and ``clk_axi`` at SS
     - 14.0 and 10.2 ps
     - 11.2 and 10.4 ps
   * - eco stage swaps
     - 26 cells, 2 tree buffers
     - 122 cells, 4 tree buffers, 1 slew driver, no hold cell
   * - hold at FF before the eco hold repair
     - +5.3 ps, no buffer
     - +6.1 ps, no buffer
   * - hold cells
     - 8,826
     - 8,757
   * - of them scan links, port inputs, functional
     - 2,868, 3,631, 2,327
     - 2,970, 3,669, 2,118
   * - of them feeding the 82 ``clk_axi`` registers
     - 1,315
     - 383
   * - placed cells, cell area, utilisation
     - 65,028, 8,946 um2, 53.6%
     - 64,926, 8,936 um2, 53.5%
   * - IR drop VDD and VSS
     - 1.89% and 1.53%
     - 1.89% and 1.53%
   * - power at TT on the workload
     - 77.34 mW
     - 77.45 mW
   * - DRC, LVS, router violations
     - clean, 0
     - clean, 0

Setup at SS is still held by the ``axi_clk_en`` path. In these runs no hold cell on it could be swapped: the eco session read less than 8 ps of hold left after each swap, so the stage's repair stopped at +20.3 ps on that path in its own session, the final stage's session with SS alone read +12.5 ps, and sign-off +4.8 ps. Sign-off takes the port budget from a reference pin of its own choosing at each corner, and the flow from the one its own SDC finds, which accounts for the 7.7 ps. Every other endpoint has at least 52.1 ps (4.2% of the period). The path's register is clocked from the register tree, 44 ps before the reference at SS and after it at FF, so its window between the budget's setup and hold is narrower than any other input's. Moving it onto a branch that tracks the mean arrival at both corners is the next step, and stays open.

The hold cells feeding the ``clk_axi`` registers fell from 1,315 to 383, as intended, but the total only from 8,826 to 8,757. Without the mirroring the placement differs, and the global-route stage's hold repair with both corners found 926 endpoints under its 15 ps margin (211 on the closure run's placed database) and added 990 buffers, nearly all on ``clk`` paths. The sessions with FF alone added 478 buffers after the tree (worst hold -76.7 to +15.0 ps) and 120 after global route (+5.6 to +14.9 ps).

Committed views and release
---------------------------

The LEF abstract and the three Liberty models in ``views/`` are now those that runs A and B wrote, equal in both. ``runs/signoff.csv`` holds run B's figures. The flow on main differs from ``9eef32a`` only in the eco hold step's fallback route (``a6e140d``), which runs only when the incremental route of hold buffers fails, and which neither run entered. Release 1.0 is still to be made: a clean ``make signoff``, ``make handoff`` and ``signoff run --release`` on the commit that holds these views, whose rebuilt check is the test that the run repeats.
