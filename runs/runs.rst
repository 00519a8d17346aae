Runs
====

One row per run that decided something. Slack is at the SS corner in mode ``func`` with ideal clocks, the derates and the setup uncertainty of the SDC, and set_wire_rc from the kit's RC rules (no extraction). Stages after placement have not been run yet, so overflow and DRC counts are not available.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - first synthesis, depth 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,206
     - 56,603
   * - first placement, depth 32
     - placement
     - -133.7
     - -4,816.8
     - -9.8
     - 
     - 
     - 14,308 (design)
     - 
   * - placement after the loop restructuring, depth 32
     - placement
     - 18.3
     - 0.0
     - -10.0
     - 
     - 
     - 14,616 (design)
     - 59,229 synthesised
   * - placement without ABC buffers, depth 24 (CI run on a clean clone)
     - placement
     - 13.0
     - 0.0
     - -9.9
     - 
     - 
     - 13,840 (design)
     - 47,014 synthesised
