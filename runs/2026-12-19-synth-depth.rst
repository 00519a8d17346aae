First synthesis and store-file depth
====================================

The first synthesis of the full RTL ran with the flow's own script (``make synth``) at the SS corner, LVT first for flops and clock gates, with ABC mapping for 1,250 ps. The store-file depth was then set from the cell count, which the depth moves most, by synthesising the same RTL at depths 28 and 24 in scratch copies with only ``STORE_DEPTH`` changed in ``rtl/mrn_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - cell area (um2)
     - SLVT share
   * - 32
     - 56,603
     - 8,378
     - 7,206
     - 13.4%
   * - 28
     - 54,097
     - 8,108
     - 6,894
     - 13.0%
   * - 24
     - 51,247
     - 7,856
     - 6,593
     - 13.1%

Each store-file entry costs about 670 cells, mostly its share of the six read multiplexers and its write select. The depth is set to 24, the value nearest the planned 50,000 cells within the accepted range of 24 to 40. At that bound the count is still 2.5% over the plan, so the plan records 51,000 cells as the synthesised size. The counts are from the synthesised netlist, before scan replacement, buffering and the clock tree.

The three runs used the RTL as it stood before the testbench was first run against it, so later fixes move these figures slightly.

After the choice, the synthesis script stopped buffering in ABC, because the placer's timing repair rebuffers every net and took three times as long with ABC's buffers in place. The same RTL at depth 24 then gave 47,014 cells, 8,001 flops and 6,556 um2 of cells, with LVT for 98.3% of the cells and SLVT for 1.7%. The count is now 6% under the plan, and a depth of 28 may come nearer. That comparison has not been run, so the depth stays at 24 until it is.

Depth decided again
-------------------

The RTL then gained the released-register compares, the 8-byte pairing rule, ``ov_cand`` and the plain-flop reset synchronizers (second review, rows 12 to 16 of the design review). With the current synthesis settings the two candidate depths gave:

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
     - cell area (um2)
   * - 24
     - 49,418
     - 8,073
     - 6,905
   * - 28
     - 52,370
     - 8,329
     - 7,308

About 2,400 of the new cells are the 144 entry-by-lane and 72 read-by-lane 8-bit compares of the released registers. Depth 24 is 1.2% under the planned 50,000 cells and depth 28 4.7% over, so the depth stays at 24. The depth-28 run used a scratch copy of the RTL with only ``STORE_DEPTH`` changed. Both are synthesised netlists, before scan replacement, port buffers, hold repair and the clock tree.
