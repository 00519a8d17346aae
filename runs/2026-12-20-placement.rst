Placement timing
================

The flow was run through detailed placement (``make place``) with scan flops swapped in, the inserted clock gates in place, and timing at SS in mode ``func`` with the derates and setup uncertainty of the SDC, ideal clocks and the kit's wire RC. The goal at this stage was a worst setup slack no worse than 5% of the period, -62 ps.

First run
---------

The first placement of the full RTL at depth 32 missed by more than twice the allowance::

   worst slack max -133.7
   tns max -4816.8
   u_group.s2_delta_sum[191]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1181.74 1315.47 -133.72 (VIOLATED)

Every failing path ended in the stage-1 sums of the stack adjustments, which feed the stack-delta loop. The path ran from the group's input registers through the slot decode and then through a chain of eight ``MAJx2`` cells, the ripple carry that Yosys's default adder map gives and ABC keeps.

Fix
---

Three changes went in together:

1. The stage-1 logic was restructured. All 21 range sums of the 12-bit delta are formed in stage 1, the stack-offset terms leave stage 1 in carry-save form, and stage 2 keeps one 12-bit add per slot and a first-overflow select.
2. Synthesis maps carry chains with the Kogge-Stone prefix tree of Yosys (``+/choices/kogge-stone.v``) in place of the ripple map.
3. ABC maps for 800 ps instead of the 1,250 ps period, because it sees neither the flops' own delay nor the wires, and it no longer inserts buffers, which left the placer's timing repair three times slower.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS, ideal clocks (ps)
   * - first placement
     - 32
     - 56,603
     - -133.7
     - -4,816.8
     - -9.8
   * - after the restructuring
     - 32
     - 59,229
     - +18.3
     - 0
     - -10.0
   * - after the restructuring, without ABC buffers
     - 24
     - 47,014
     - +13.0
     - 0
     - -9.9

The worst paths after the fix still end in the stage-1 delta sums (``u_group.u_group_in.in_dest[1]`` to ``u_group.s2_delta_sum[190]``), now with 13 ps to spare. Hold is not repaired at this stage and is checked only with ideal clocks. Neither the clock tree nor routing has been run, so these figures rest on placement estimates of the wires, and the macros' timing comes from their typical view with a 10% derate, which makes every figure that involves them an estimate.
