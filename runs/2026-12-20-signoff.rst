First full sign-off
===================

``signoff run signoff/shrimp_mrn.toml --record`` ran at 8 threads on the database of the first pass from scan to GDS (RTL ``318f77d``), with the sign-off configuration, SDCs and pending list of commit ``de7f07f``. It took 35 minutes and ended:

::

    SIGNOFF FAIL shrimp_mrn (not signed off): 23 passed; failed: ir; open: rtl, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, design, structure, equivalence, crossings, placement, grid, routing, DRC, LVS, corners, parasitics, bench, gate-level simulation, coverage, mutants, power, macros, constraints, exceptions, SDC and goals passed. The kit has no antenna rule, so antenna is not applicable, and the record check had no earlier ``runs/signoff.csv`` to compare with, so the run wrote it.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +8.2
     - +30.6
   * - func
     - TT
     - +81.7
     - +15.2
   * - func
     - FF
     - +114.2
     - +7.8
   * - scan_shift
     - SS
     - +1,211
     - -113.9
   * - scan_shift
     - TT
     - +1,224
     - -84.9
   * - scan_shift
     - FF
     - +1,231
     - -65.2

The worst setup path at SS is the stack-delta loop, ``u_group.u_group_in.in_kind[3]`` to ``u_group.s2_delta_sum[191]``. The scan-shift hold misses are 51 endpoints, ``scan_in[7]`` to ``u_csr.read_address[6]/SI`` the worst:

::

    fail hold/scan_shift/SS: -0.11395 ns (at least 0), scan_in[7] to u_csr.read_address[6]$_DFF_P_/SI;
         51 of 16871 endpoints miss, by 1.205 ns in all

In scan shift every input counts from the mean arrival of ``clk`` (324 ps at SS), while the AXI registers that head their chains are clocked behind the AXI gate (387 ps). The flow's hold repair never saw those paths, since in ``func`` the scan inputs are not timed and the AXI inputs count from ``clk_axi``. The flow now adds the shift budget's minimum to these ports in its sessions after the tree; that change has not been run to the end.

Port skew passed, at most 28 ps at SS on ``clk`` against 62.5. The mean clock arrival is 323 ps for ``clk`` and 387 ps for ``clk_axi`` at SS, and 191 and 222 ps at FF.

Slew
----

The clock slew reached 94.5 ps at TT, against 60, at 141 of 8,073 clock pins, the worst ``u_group.u_store_file.entry_key[438]/CLK``. These are leaves of the tree in the store file, where the registers are densest. Data slew exceeded the 320 ps of the Liberty at 107 pins at SS (worst 381 ps), 10 at TT and 28 at FF, because repair at global route had no margin. The flow's repair now keeps 20%, not yet run to the end, and the clock tree's leaf clusters have not been changed yet.

Static drop
-----------

::

    fail drop/VDD: 8.0171 % (at most 3), 56.1 mV at u_predictor.g_way[0].g_bank[0].u_sram.u_macro (13.112, 23.328)
    fail drop/VSS: 3.8226 % (at most 3), 26.8 mV at u_predictor.g_way[0].g_bank[0].u_sram.u_macro (13.112, 22.944)

The worst drop was at the westmost predictor macro. The VDD pads of the west column of the bump array overlap the M7 strap at x = 12.852 um only by its edge, and the feed points counted a strap only when its centre lay under a pad, so that column fed nothing and the west end of the block drew its current from pads 50 um away. Feed points now include every strap that a pad overlaps (``flow/bumps.tcl``). A run of ``signoff run --only ir`` on the same database with the new points then read:

::

    fail drop/VDD: 4.1449 % (at most 3), 29 mV at u_predictor.g_way[3].g_bank[0].u_sram.u_macro (186.836, 23.328)
    fail drop/VSS: 3.8226 % (at most 3), 26.8 mV at u_predictor.g_way[0].g_bank[0].u_sram.u_macro (13.112, 22.944)

Both worst points lie at the macros' supply pins in the south row, which each draw 4 mW through the M5 straps that join their M4 pins. The M6 and M7 straps are still at the starting width of 0.544 um and pitch of 10.8 um, which the plan leaves to this analysis to set, so the grid over the macro row is the next change.

Power on the workload run at TT was 77.4 mW, 58.9 mW of it the macros' 4 and 2 mW each as the specification gives them, 6.1 mW the clock and 1.4 mW leakage.

RTL comparison
--------------

::

    fail registers: 88 of 8178 registers' next states differ from the RTL: u_train.queue_q[1][0], ...
    note: 44 registers of the final netlist have no partner: u_train.queue_q[0][44], ...

The equivalence of the final netlist with the synthesised one passed, and the gate-level simulation of all twelve bench runs passed on both netlists. Synthesis takes the unpacked training queue for a memory and widens it to two words of 176 bits, so the names of its registers no longer follow the RTL's. A packed queue was tried (``bfbd74a``): it synthesised to registers named by bit, but the mutant run's workload then failed at cycle 297 with no mutant on, on the RTL as Yosys reads it, so that change was reverted. The synthesis script is to keep the memory's words instead.

What was not run
----------------

The flow's three fixes from the first pass, the new feed points in a full run, and the Liberty models at TT and FF. The DRC deck ran on 65 of the die's 324 windows, as the command draws them, and 30,570 markers in 16 rules that stock blocks also break were not judged.
