First pass from scan to GDS
===========================

The first pass through scan stitching, the clock tree, routing and GDS ran on the RTL of commit ``318f77d`` (released registers, ``ov_cand`` and the plain-flop reset synchronizers), with the flow scripts of commit ``3bc8a79`` as they stood before the three fixes listed at the end. It ran at 8 threads with ``make gds`` and ``STAGE_TIMEOUT=7200``. Setup is timed at SS and hold at FF, one corner a session unless the text says otherwise.

Scan
----

The scan stage cuts the placed block into 16 strips of equal flop count and walks each strip up its west half and down its east half, so that both ends of a chain lie near the south pins. The four reset synchronizer flops stay out. The first trial put ``clk`` and ``clk_axi`` registers in any order, and hold repair after the tree then stalled on a link from a ``clk`` register into a ``clk_axi`` register, which is clocked about 40 ps later. The 82 ``clk_axi`` registers now head their chains, so every link between the two domains runs from the later clock to the earlier one.

::

    3_2_scan: 8,069 scan flops in 16 chains of 504 or 505, 4 synchronizer flops left out

Global routing of the first tree reported ``GRT-0281 Net scan_en has a large fanout of 7998 terminals``. The func SDC holds ``scan_en`` by case analysis, so neither ``buffer_ports`` nor ``repair_design`` touched it. The placement stage now frees the test controls for the electrical repair and holds them again afterwards, and ``scan_en`` gets a buffer tree.

Clock tree
----------

The first tree stopped in hold repair, stuck at -499.9 ps on ``cfg_thresh_pair[1]/SI`` after 2,636 buffers. The tree builder had put a chain of 15 delay buffers (``CTS-0036 inserted 28 delay buffers``) in front of the AXI clock gate's clock pin, so the gate was clocked at 359 ps at FF while the phase register that drives its enable was clocked at 190 ps, and every ``clk_axi`` register arrived about 200 ps after the ``clk`` registers. ``-delay_buffer_derate 0`` changed nothing, and ``-no_insertion_delay`` spread the ``clk`` registers from 130 to 283 ps. The stage now removes any chain of delay buffers that feeds a clock gate alone, after which the ``clk_axi`` registers arrive at 210 to 251 ps at FF, in line with ``clk``'s 173 to 246.

The macros' clock pins first hung on a leaf net of six loads, which gave them 103 ps of slew and an arrival of 425 ps at SS against 292 ps at the registers. Each macro now gets its own ``BUFx12`` from the parent net of the nearest leaf buffer.

With both corners in one session, hold repair reported -108 ps on ``axi_rdata[29]/D``, a path from ``clk`` into ``clk_axi``. Timed one corner at a time, as sign-off does, the same path holds, so this is the generated-clock latency that mixes corners in one session. The figures below were read one corner at a time.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - tree as built
   * - hold WNS at FF (ps)
     - -499.9, repair stalled
     - -4.1
   * - hold WNS at SS (ps)
     - 
     - +14.0
   * - setup WNS at SS (ps)
     - 
     - +3.1
   * - clock latency at FF (ps)
     - 175 to 448
     - 171 to 245
   * - hold buffers
     - 
     - 10,724
   * - design area (um2)
     - 
     - 15,451 (54%)

The 10,724 hold buffers are many. Before repair, 4,201 of the endpoints under 15 ps were scan links and 803 were port inputs, with about 70 ps of spread between the registers' clock arrivals at FF.

Routing
-------

Global routing with a uniform capacity adjustment of 0.25 on M2 to M7 had no overflow, with M2 41.5% used, M3 34.9% and M7 0.2%. Detailed routing then took 1 h 18 min, nearly all of it on M2 and M3:

::

    [INFO DRT-0199]   Number of violations = 34045.
    [INFO DRT-0199]   Number of violations = 9377.
    [INFO DRT-0199]   Number of violations = 7786.
    ...
    [INFO DRT-0199]   Number of violations = 0.

After the third pass the largest classes were M2 end-of-line keep-out (2,437), M3 corner spacing (1,200) and M3 spacing (510), with almost nothing above M4. The result has 548,393 um of wire and 816,089 vias and no violation. The reduced ASAP7 stack has no antenna rule and no diode cell, so ``check_antennas`` runs but finds nothing to repair.

The final stage first stopped with ``DPL-0050 No fillers found for LVTN``, because the filler list named only the R flavour. It now names the fillers of every flavour in use.

Fixes made after this pass
--------------------------

These changes are in the flow and have not yet been run to the end:

- Hold repair in the sessions after the tree also sees the minimum of the scan-shift budget on ``scan_in`` and the AXI inputs, which sign-off times from ``clk``'s mean arrival while the AXI registers are clocked later. On the final database that session shows -113.4 ps where sign-off shows -113.9.
- ``repair_design`` at global route keeps a 20% margin on slew and capacitance, against the 107 pins that sign-off found over 320 ps.
- The routing adjustments are 0.45 on M2, 0.35 on M3, 0.25 on M4 and 0.15 above, to move wire from M2 and M3 to the upper layers, which had room.

The sign-off figures of this database are in the sign-off record of the same date.
