Release 1.1 eco: CTRL.rsp_pair_disable
======================================

The eco adds ``CTRL.rsp_pair_disable`` (bit 2) to release 1.0's routed database. Its RTL, model and testbench changes are the patch ``eco/rsp_pair_disable.patch``, and the eco stage is ``eco/eco1.tcl`` with its hold and route sessions (``eco/eco1_hold.tcl``, ``eco/eco1_route.tcl``), followed by the frozen final stage on the eco's run folder. Every figure below comes from one build unless a paragraph names another: release 1.0 was rebuilt by ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=6`` on a clean clone of ``9145775`` with an empty build folder (the release 1.0 check below), and the eco ran on that build's results, in a checkout of ``58a2384``, by ``make eco1 NUM_THREADS=6`` (4,081 s), ``make eco1-gds eco1-views``, ``signoff run signoff/shrimp_mrn_eco1.toml --record -j 10`` (1,629 s) and ``make -k eco1-checks NUM_THREADS=6`` (1,110 s). That is the eco half of ``make signoff`` run by hand, not ``make signoff`` from a clean checkout.

Release 1.0 rebuilt
-------------------

On this machine, the clean clone of ``9145775`` ended ``make signoff: SIGNOFF PASS shrimp_mrn: 30 passed; not applicable: frozen, antenna, levels, faults; own checks passed`` in 13,315 s, at 6 threads with the eco experiments below beside it. Its LEF abstract and its Liberty models at SS, TT and FF are equal byte for byte to those committed in ``views/``, and sign-off read +4.848 ps of setup at SS and +7.877 ps of hold at FF, the figures of release 1.0. The eco's changes to the shared files (``Makefile``, ``ci.mk``) add targets only, so the flow stages of release 1.0 keep their stamps.

Cells
-----

The eco stage added 23 cells and removed, moved and resized none (sign-off's frozen figures). Twenty carry the change (``reports/7_eco1_cells.txt`` gives their places):

.. list-table::
   :header-rows: 1

   * - cells
     - placed at (um)
   * - ``cfg_rsp_pair_disable`` (SDFHx1), its inverter, and the copy of ``cfg_all_stores``'s next-state cone (OA211, INV, AO21)
     - 106.3 to 107.5, 4.6 to 5.9, beside ``cfg_all_stores`` on ``clknet_3_2__leaf_clk_axi_regs``
   * - the read gate of bit 2 (AND3) and the OR into bit 2's read value
     - 120.9, 18.1 and 121.5, 16.5
   * - ``u_group.u_group_in.rsp_pair_disable_q`` (SDFHx1)
     - 172.7, 68.9, on ``clknet_leaf_271_clk_regs`` beside ``u_group.s3_store_rank[24]``
   * - six OR4 (base not RSP), one per slot
     - beside each slot's ``in_base`` flops, x = 15.9 to 145.4, y = 111.0 to 114.2
   * - six OA21 at the D pins of ``s2_load_predicted``
     - 175.2 to 178.8, 71.0 to 75.3

``cfg_rsp_pair_disable`` joined chain 6 after ``cfg_all_stores``, and the core copy chain 11 after ``u_group.s3_store_rank[24]``, both chains of 504 flops before, so seven chains hold 505 flops and nine 504 (``scan_chains.txt`` of the eco). No new cell stands within 3 um of the ``axi_clk_en`` path, the ``clk`` root or the AXI clock gate.

The hold session at FF read the new paths against the 15 ps margin and added three ``BUFx2_ASAP7_75t_R``: before the scan input of ``cfg_thresh_init[1]`` (14.6 ps, the flop after the new CTRL bit in chain 6), before the six OA21 inputs that the core copy drives (14.8 ps, one buffer for all six), and before the scan input of ``u_group.u_store_file.entry_valid[3]`` (10.5 ps once the buffer before the OA21 inputs had lightened the core copy's output, the flop after the core copy). The worst new path then read +24.4 ps at FF with estimated wires on the eco's nets (``reports/7_eco1_hold.txt``). insert_buffer adds a number to each name, so the buffers are ``eco1_hold_020215``, ``eco1_hold_120216`` and ``eco1_hold_220217``.

Incremental route and DRT-1231
------------------------------

The eco's first route, like every incremental route tried on this block before, stopped in the router's first pass on pins that no change touched::

    [ERROR DRT-1231] Pin u_group.s2_overflow_candidate\[1\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_train.g_lane\[0\].load_address_q\[1\]$_DFF_P_/SE does not have access point

Two tries were made on the rebuilt release's ``5_2_route.odb`` with the 20 cells of the change placed and their 64 nets without wires. The plain route (``global_route``, then ``detailed_route``) stopped after 2,415 s at 70% of its first pass. A route whose access points had been computed with every wire taken off the nets (``pin_access`` after ``dbWire::detach`` of 65,856 wires, then ``detailed_route -no_pin_access``) stopped after 1,484 s on the same two pins. So recomputed access points are not the cause: the preferred access point and access-pattern index of every one of the 233,674 connected pins were equal in the database that the release's route wrote, after ``pin_access`` on that routed database, and after ``pin_access`` with all 65,900 wires destroyed.

The router gives a pin to a worker of its first pass when a wire of the pin's net ends on the pin inside the worker's box, and it then needs one of the pin's access points inside that box. Both pins are the SE pin of ``SDFHx1``, an M2 strap from x = 0.211 to 1.229 um with M1 ends at both sides, the only pin of the scan flop with a strap that long. On ``u_train.g_lane[0].load_address_q[1]`` the preferred access point is at the west end (x = 0.225 um in the cell) and the scan-enable wire meets the strap at the east end (x = 1.20 to 1.22 um), so a box edge across the cell leaves the wire's end in a box without an access point. On ``u_group.s2_overflow_candidate[1]`` the wire ends 9 nm from the access point, with a box edge between them. The release's route did not meet this, because its searching passes use other box offsets than the first pass, which in a route from scratch takes pins by their access points alone.

``runs/scripts/pin_contacts.tcl`` on the same database counts 5,767 of the 8,071 SE pins met by their wire more than 0.15 um from the preferred access point, the largest count of any pin (the QN pins of the same flop come next with 3,819, and 44,835 pins in all). The count knows only the preferred access point, while the router accepts any access point of the pin, so it bounds the exposure and does not say which pins fail. ``runs/scripts/access_points.tcl`` gave the comparison of access points above.

The eco route therefore takes the wires off the 145 scan-enable nets as well as off its own nets, so that the router routes them again from their access points. In the functional mode the scan-enable nets carry the constant ``scan_en``, and in ``scan_shift`` they are timed at 10 ns.

With the scan-enable nets added, the route ran to the end::

    eco route: 67 touched nets and 145 scan-enable nets without wires
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 3106 violations.
    ...
        Completing 100% with 0 violations.

.. list-table::
   :header-rows: 1

   * - route
     - nets without wires
     - result
     - time
     - nets routed again (sign-off)
   * - plain, 20 cells, rebuilt ``5_2_route.odb``
     - 64
     - DRT-1231 at 70% of the first pass
     - 2,415 s, stopped
     - 
   * - access points from the unrouted design, ``-no_pin_access``
     - 64
     - DRT-1231 on the same pins
     - 1,484 s, stopped
     - 
   * - eco stage, 23 cells, with the scan-enable nets
     - 67 + 145
     - 0 violations
     - 53.2 min
     - 536

Sign-off counts 536 nets whose wires changed, against the goal of at most 1,000: the 212 nets that lost their wires and 324 that the router moved to reach them. Of 1,317 nets sampled before sign-off (every 50th), 10 had other wire shapes, among them three scan-enable nets, the leaf net that took the core copy and one net of the clock tree (``clknet_0__44239_``); the route script's own count, by wire length and entry count, read every net as changed because the router writes every wire back, and is not used. The route did not reach the fallback that routes every signal net again.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (rebuilt)
     - release 1.1 eco
   * - setup at SS, ``axi_clk_en`` to ``u_clock_reset.axi_phase_q`` (sign-off)
     - +4.8 ps
     - +5.2 ps
   * - setup at SS, next endpoint (sign-off)
     - +52.1 ps
     - +51.2 ps (``ov_preg[14]``)
   * - hold at FF (sign-off)
     - +7.9 ps
     - +7.9 ps
   * - worst setup at SS and hold at FF, the flow's one-corner reports
     - +12.5 and +7.3 ps
     - +12.1 and +6.8 ps
   * - new paths at FF, hold session, wires of the eco's nets estimated
     - 
     - +14.6 ps before repair, +24.4 ps after three buffers
   * - routed skew and insertion delay of ``clk`` at SS (``check-clock-tree``)
     - 44.3 and 380.9 ps
     - 44.4 and 381.0 ps
   * - mean arrival of ``clk`` and ``clk_axi`` at SS (sign-off)
     - 347.7 and 388.6 ps
     - 348.1 and 388.9 ps
   * - largest slew at SS (sign-off)
     - 271.3 ps
     - 370.8 ps, 16 pins over 320 ps
   * - power at TT, workload run (sign-off)
     - 77.45 mW
     - 77.48 mW

The new cells and the rerouted wires moved the Liberty models by up to 8.0 ps at SS (``ov_paired[2]`` clock to output), 5.3 ps at TT and 4.4 ps at FF (``rn_free_preg[8]``); the LEF abstract is unchanged.

Sign-off
--------

::

    SIGNOFF FAIL shrimp_mrn-eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record
    FAIL  electrical   11 of 13 items passed, 494 s
            fail slew/func/SS: 16 pins over; worst eco1_base_not_rsp_5/A 0.3708 ns (at most 0.32), _70602_/D 0.3639 ns (at most 0.32)
    PASS  frozen       5 of 5 items passed, 434 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  goals        7 of 7 items passed, 0 s

Every goal of the eco holds: 23 cells added (at most 60), none removed, 536 nets routed again (at most 1,000), setup +5.167 ps (at least +4) and hold +7.867 ps (at least +5). ``frozen`` kept ports, pins, pin order, outline and the placement of every start cell. ``equiv`` proved the eco's netlist equal to the patched RTL's synthesis, and ``rtl``, ``bench``, ``gatesim``, ``coverage`` (100% of lines, 99.6% of branches) and ``mutants`` (30 of 30 and 20 of 20) ran on the patched design. The run wrote the eco's rows of ``runs/signoff.csv``; ``record`` had no earlier rows to compare.

The one failure is slew at SS, the same 16 pins in both modes. Each slot's OR4 reads the true ``in_base`` nets at release 1.0's ``INVx1`` drivers, which stand beside the registers that they served, so the nets now reach across the block (slot 5: 344 to 371 ps on the nets of ``in_base[20]``, ``[21]`` and ``[23]``). The OR4 outputs of slots 0 and 1 cross 160 um to their OA21 (334 and 330 ps), and the CTRL bit's ``INVx1`` drives the core copy 100 um away (352 ps) and the read gate (327 ps). The fix is inverters of the eco's own beside the ``in_base`` flops, a repeater or a stronger gate on the two long OR4 outputs and a stronger driver for the CTRL bit, with the route and sign-off again; it was not run. ``signoff/pending`` lists both items with this cause. With those rows, ``signoff run signoff/shrimp_mrn_eco1.toml --only electrical`` read ``OPEN  electrical   11 of 13 items passed`` (684 s), so the full run would end SIGNOFF OPEN; ``signoff run signoff/shrimp_mrn.toml --only lock,electrical`` on release 1.0 still passed both.

The own checks on the eco's database (``make -k eco1-checks``) passed: scan shift through the 16 chains of the eco's chain list (up to 505 flops), four-state on the patched RTL and both netlists, GDS layers, clock tree before and after routing, the hand-off views at SS, TT and FF, and the 14 mutants of the changed lines. The floorplan check read the eco's folder for release 1.0's floorplan database and failed to run; with ``FLOORPLAN_DB`` and ``PLACED_DB`` pointed at release 1.0's databases (committed after the run) it passed 40 of 40.

What failed or was not checked
------------------------------

- Slew at SS on 16 pins, above; this build of the eco is not signed off. The second build (inverters of the eco's own and repeaters, ``runs/2026-12-21-eco1-slew.rst``) passed. This build's layout picture is ``runs/img/release-1.1-eco-first.png``.
- Release 1.1 has no release run: ``make signoff`` from a clean checkout of one commit, ``make handoff`` and ``signoff run --release`` on both configurations were not run. The figures above come from the eco half of ``make signoff`` run by hand on the rebuilt release 1.0 build.
- The cause of DRT-1231 was shown on the two pins that stopped the route. Whether another pin could stop an incremental route on this block, once the scan-enable nets are routed again, is known only for this eco's route.
- The hold repair measured new paths with estimated wires on the eco's nets; sign-off's hold at FF is +7.9 ps over the block, and no per-path sign-off figure of the new paths was read.
- Sign-off's notes on this run: the DRC deck ran on 65 of the die's 324 windows, and 2 of 25,355 compare points of the RTL check (``u_group.s3_earlier_candidates[11]``, ``u_group.u_group_in.s2_earlier_candidates[11]``) rest on 20,000 random cycles.
