Release 1.2 hold-cell trial, first full pass (2026-12-22)
=========================================================

What was run
------------

A clean clone of ``ed55543`` with an empty build folder, ``make gds views NUM_THREADS=6``: synthesis of the folded RTL, floorplan, placement, spare cells (``3_3_spares``), tree, global route, detailed route and the eco stage. The flow stopped in the eco stage's incremental route, so no ``6_final`` database, GDS, views, extraction at FF or sign-off run exists for this pass. Stage times from the databases' dates: synthesis to spares 5 min, tree 4 min, global route 5 min, detailed route 35 min, eco stage 16 min to the stop.

Hold cells by class
-------------------

Counted by ``tests/hold/hold_cells.tcl`` (cells named ``hold*``, as release 1.0 counted them) on each stage's database of this pass:

.. list-table::
   :header-rows: 1

   * - stage
     - all
     - scan links
     - behind input ports
     - functional
     - into clk_axi registers
     - HB4xp67 (R)
     - BUFx2
   * - ``4_cts``
     - 3,356
     - 816
     - 1,636
     - 904
     - 124
     - 3,345
     - 11
   * - ``5_1_grt``
     - 3,436
     - 846
     - 1,655
     - 935
     - 127
     - 3,418
     - 18
   * - ``5_3_eco_hold`` (58 eco buffers)
     - 3,494
     - 867
     - 1,655
     - 972
     - 127
     - 3,476
     - 18

Release 1.0 placed 8,757. The check passed the 4,000 limit on the last two databases; the eco stage's route did not finish, so no routed count with its buffers routed exists.

The eco stage's hold repair at FF read the extracted route (``5_3_eco_input.spef``) at -0.3 ps worst hold before and +10.0 ps after, with 58 buffers on 116 nets and a margin of 10 ps (``reports/5_3_eco_hold.txt``). The drop of hold from global route to extraction by class was not read in this pass.

axi_clk_en
----------

The global-route stage read +16.0 ps of setup at SS and +18.1 ps of hold at FF on ``axi_clk_en`` to ``u_clock_reset.axi_phase_q`` (``reports/5_1_grt_phase.txt``), over the stage's 12 ps gate, on seven ``BUFx2`` (six SLVT, one primary) and the port's input buffer. No sign-off figure of this path exists for this pass.

Clock tree
----------

The eco stage's trim read the routed ``clk`` at SS (one corner, no derates, extracted wires): 309.0 to 376.6 ps before the trim, a skew of 67.6 ps against the plan's 60 ps, and 327.7 to 376.5 ps (48.9 ps) after four tree cells were swapped (``reports/5_3_eco_clock.txt``). The earliest sink is ``u_group.u_override.s5_csn[14]``, one of the override output registers behind clock gates on the north edge, as on the tree stage's estimate in the previous trial; the latest is ``u_group.u_store_file.entry_key[103]``. So the layer-weighted clock-wire estimate alone does not bring the routed skew within 60 ps before the trim; the gated override branches arrive early. Release 1.0 read 66.1 ps before its trim.

Incremental route of the eco buffers: DRT-1231 on a scan input
--------------------------------------------------------------

The eco route took the wires off the 116 nets of the hold buffers and the 147 scan-enable nets and stopped after 12.3 min, at 40% of the router's second optimisation iteration (not its first pass, as in release 1.1's eco)::

    [ERROR DRT-1231] Pin u_train.g_lane\[0\].load_address_q\[9\]$_DFF_P_/SI does not have access point

The net of that pin is the scan link from ``load_address_q[10]``'s QN, which also drives two functional XOR and XNOR inputs. It is not one of the eco's nets and kept its wires. Read on ``5_3_eco_hold.odb`` with a scratch script: the SI pin of ``SDFHx1`` is an M2 strap from x = 0.467 to 0.590 um in the cell with its preferred access point at x = 0.495 um; the wire meets the strap at its east end, 72 to 81 nm east of the access point, and leaves it by a via to M3 at x = 0.675 um. It is the same mechanism as the scan-enable pins of release 1.1: a worker box whose edge falls between the wire's end on the pin and the access point leaves the pin without an access point in the box.

``runs/scripts/pin_contacts.tcl`` on this pass's ``5_2_route.odb`` with a limit of 50 nm counted 113,783 of 223,957 pins met by their wire farther than that from the preferred access point, on 50,757 nets, with ``SDFHx1`` SI (5,614), QN (4,765), D (4,062) and CLK (3,895) first. Taking the wires off every such net is a full route in all but name, so the scan-enable rule does not carry over to other pins. What bounds the exposure is the set of worker boxes that the incremental route opens, which this pass did not read. The full-route fallback was not run.

Open after this pass
--------------------

- The eco route: a route of the eco buffers that does not stop on untouched pins. Not yet found.
- Routed clock skew of ``clk`` at SS before the trim: 67.6 ps against 60 ps.
- Hold at FF after extraction with the eco buffers routed, setup at SS, cell area and power: not read, since the flow stopped.
- No sign-off run was made on this pass.
