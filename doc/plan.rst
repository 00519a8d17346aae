Shrimp-MRN implementation plan
==============================

Shrimp-MRN is the memory renaming and stack engine of the server core. One instance sits beside the register renamer of each core. Every cycle it takes a rename group of up to six micro-ops and returns, for each slot, a stack-pointer override and, for a load predicted to read a recent store, the physical register that holds that store's data. The block is implemented flat as ``shrimp_mrn`` on ASAP7 with M8 and M9 removed, so signals route on M2 to M7 and the power grid tops out at M7. The ports and registers are specified in the Shrimp-MRN interface document, and this plan covers the structure, the clocks, the floorplan and the budgets. Measured figures come from the closure run of the run records, ``make signoff`` on a clean checkout of ``3b4d425``, which signed the block off.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 1.25 ns (800 MHz) at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - AXI clock ``clk_axi``
     - 2.5 ns, divided from ``clk`` by a clock gate, synchronous to it
   * - scan shift
     - 10 ns (100 MHz)
   * - uncertainty
     - 40 ps setup, 10 ps hold
   * - throughput
     - one six-slot group per cycle, 4,800 micro-ops per microsecond
   * - size
     - about 50,000 standard cells and ten SRAM macros
   * - outline
     - rectangle 2.2 times as wide as tall, 46% starting utilization
   * - SLVT share
     - at most 35% of cells
   * - static IR drop
     - at most 3% per rail, with 4 mW per 256x64 macro and 2 mW per 256x32 macro
   * - metal
     - no shape on M8, M9 or their vias

Modes and corners
-----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held inputs
   * - ``func``
     - ``clk`` 1.25 ns, ``clk_axi`` 2.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``scan_shift``
     - ``clk`` 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Sign-off times setup and hold at SS, TT and FF in both modes. Setup is closed at SS and hold at FF, the corners that bound them. The SRAM macros have a typical view only, so they carry a 10% derate on top of the 5% OCV of the standard cells, and every figure that rests on their timing is an estimate.

Structure
---------

The block has one group pipeline and one fetch pipeline that meet at the prediction buffer.

.. list-table::
   :header-rows: 1

   * - edge or stage
     - fetch side
     - group side
   * - edge 0
     - ``fb_`` registered at the pins
     - group registered at the pins
   * - 1
     - set index and tag hashes, SRAM address and chip enable
     - slot decode, stack adjustments and prefix sums, write counts, prediction-buffer read, prediction select, candidate-store marks
   * - 2
     - SRAM read data registered beside each macro
     - stack-delta loop, epoch loop, stack-offset loop
   * - 3
     - tag compare, prediction-buffer write
     - store keys, store-file write, load read indexes
   * - 4
     - 
     - six store-file reads, selected entries registered
   * - 5
     - 
     - key compare, check against released registers, overrides registered at the pins

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``mrn_group_in``
     - input registers, slot decode, prefix sums, prediction select
   * - ``mrn_stack_engine``
     - RSP delta loop, sync requests, stack offset
   * - ``mrn_epoch_table``
     - epoch per architectural register, base epoch per slot
   * - ``mrn_store_file``
     - last 24 candidate stores, six writes and six reads a cycle, key compare
   * - ``mrn_override``
     - override assembly and output registers
   * - ``mrn_predictor``
     - fetch pipeline, eight predictor macros, tag compare, prediction buffer
   * - ``mrn_store_site``
     - store-site table, two macros
   * - ``mrn_train``
     - verdict queue, read-modify-write of both tables, replay, bank arbitration, clear after reset
   * - ``mrn_csr``, ``mrn_counters``
     - AXI4-Lite slave, configuration, event counters
   * - ``mrn_clock_reset``
     - AXI clock gate and phase register, reset synchronizers
   * - wrappers
     - ``mrn_sram_256x64``, ``mrn_sram_256x32``, ``mrn_clock_gate``, ``mrn_reset_sync``

The two one-cycle loops, the RSP delta and the epoch table, carry state from one group to the next, so they cannot be pipelined. Everything that does not depend on the carried state is computed in stage 1: the prefix sums of the stack adjustments from each restart point, the restart points themselves and the write count of each register. Stage 2 then holds only a 12-bit add and compare per slot and a first-overflow select for the delta, and a 12-bit add per register for the epochs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - table
     - entries
     - macros
     - organisation
   * - pairing predictor
     - 1,024 sets x 4 ways x 32 bits
     - 8 x ``fakeram_256x64`` (16.72 x 42.0 um)
     - set bit 0 selects the bank, one macro per way and bank, set bit 9 the half row
   * - store-site table
     - 512 x 32 bits
     - 2 x ``fakeram7_256x32`` (8.36 x 42.0 um)
     - index bit 0 selects the bank

Every macro is single-ported. A fetch block reads one bank of each table at the edge after it is accepted, and training shares the same ports by read-modify-write: an operation reads all ways of its row at one edge and writes one macro row three to eight edges later. The fetch read has priority, because a displaced read leaves its block without that table's prediction, while a training operation that waits is only applied later. A training read or write therefore takes its bank at an edge at which no fetch block reads it, and displaces a fetch read only at its wait limit, a read once its operation has waited eight edges at the head of the queue and a write eight edges after its read. An operation that would leave its row as it is (a confirm at the top confidence, say) makes no write.

Each table has one operation in flight from its read to its write, and the row to be written waits in a register of that table, because the read-data registers beside the macros are reloaded by the fetch reads that the write waits for. One 64-bit register (``write_row_q`` in ``mrn_predictor``) feeds the write data of all eight predictor macros, and a 32-bit register in ``mrn_train`` that of the store-site pair. An operation reads at most nine edges after it becomes the head of the queue, which keeps the bound on ``ls_vd_ready`` that the interface document gives.

The wait limits bound the delay of training, not the loss of fetch reads. Where every fetch block of a loop reads one bank of a table and that bank is trained without pause, every training access of the bank is made at a wait limit. With fixed limits these accesses recur every nine edges, and a loop of nine such blocks would lose the reads of the same blocks at every pass. A 7-bit shift register therefore lowers both limits by one edge at pseudo-random edges, which moves the displaced reads from block to block and keeps every limit within the bound on ``ls_vd_ready``. The exact rules are in the interface document (Bank arbitration).

The macro area is 8 x 702.24 + 2 x 351.12 = 6,320 um2.

Clocks and resets
-----------------

``clk`` enters on the south edge and drives one clock tree. ``axi_clk_en`` is registered on ``clk`` and enables the AXI clock gate, so ``clk_axi`` rises on every second edge of ``clk``. ``clk_axi`` is a generated clock on the gate's output (edges 1, 2 and 5 of ``clk``), and paths between the two domains are timed as synchronous paths with no exception. The phase register has no reset, so a core reset never stops ``clk_axi``.

The clock tree is held to a skew of at most 60 ps and an insertion delay of at most 450 ps at SS, for ``clk`` and ``clk_axi`` alike, measured at the register and macro clock pins. The specification sets neither. Sixty picoseconds is a twentieth of the period. The 5% OCV derate applies to the part of the clock path that two registers do not share, so a 450 ps tree that branches near its root costs up to about 45 ps of a 1,250 ps path. Port budgets count from the mean arrival, so the insertion delay does not enter them.

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` builds one tree from ``clk`` through the AXI clock gate and the clock gates that synthesis inserts (56 gates in all), with ``BUFx4``, ``BUFx8`` and ``BUFx12`` of the LVT flavour and a ``BUFx12`` root. Wires are estimated on M5 while the tree is built, and clock nets are routed on M4 to M7. The stage changes what the tree builder gives in five places:

.. list-table::
   :header-rows: 1

   * - step
     - action
     - reason
   * - macro clock pins
     - taken off before the tree is built
     - the builder would give the ten macros a tree of their own, balanced apart from the registers
   * - leaf size
     - a fanout limit of 12 is held while the tree is built
     - each of the 24 store-file entry gates drives 56 flops over about 75 x 35 um. The builder splits such a net only down to 15 sinks a leaf, which left 110 to 125 um of wire on a leaf and up to 94 ps of slew at TT in the first routed database. With the limit the store-file leaves hold about seven flops
   * - gate padding
     - a chain of delay buffers that feeds a clock gate alone is taken out
     - the builder padded the clock input of the AXI clock gate, which clocked the registers behind it some 200 ps after all others and cost about 250 ps of hold on the crossings at both corners
   * - macros on the register tree
     - each macro gets a buffer of its own (``clkbuf_macro_*``, ``BUFx12``) beside its clock pin, driven from the net that feeds the nearest leaf buffer
     - the macro is clocked at the depth of the registers. Hung on a leaf net itself, its pin load slowed that leaf by about 50 ps and left 80 ps of slew at the pin
   * - registers on inner buffers
     - a register that hangs on a buffer that also drives tree buffers is moved to the nearest leaf below that buffer
     - such a register is clocked one level early. One alone took the skew of ``clk`` from 49 to 67 ps at SS

Setup is then repaired without margin and hold with a margin of 15 ps, and the placement is legalized. The hold repair with SS and FF loaded leaves out the registers of ``clk_axi``, because that generated clock then takes the slow corner's latency up to its gate at FF as well, and ``flow/hold_ff.tcl`` repairs them with FF alone after the tree and global-route stages. ``optimize_mirroring`` is not used, because it flipped cells differently in two runs on one placed database and so made runs of one checkout part. The sign-off limit on clock slew is 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - delay buffers taken out, macro buffers, registers moved
     - 17, 10, 1
     - closure run, ``reports/4_cts.txt`` and the ``clkbuf_macro_*`` cells of the final netlist
   * - skew and insertion delay of ``clk`` at SS, tree database
     - 48.8 ps, 388.3 ps
     - closure run, ``make check-clock-tree``
   * - skew and insertion delay of ``clk`` at FF, tree database
     - 33.8 ps, 229.7 ps
     - closure run, ``make check-clock-tree``
   * - skew and insertion delay of ``clk`` at SS, routed database after the eco stage
     - 47.0 ps, 375.4 ps
     - closure run, ``make check-clock-tree``
   * - skew and insertion delay of ``clk`` at FF, routed database after the eco stage
     - 33.7 ps, 221.6 ps
     - closure run, ``make check-clock-tree``
   * - skew and insertion delay of ``clk_axi`` at SS, routed database
     - 17.9 ps, 392.6 ps
     - closure run, ``make check-clock-tree``
   * - clock slew at TT
     - 41.3 ps, 0 of 8,073 pins over 60 ps
     - closure run, sign-off

Routed, the skew of ``clk`` at SS came to 60.9 ps before the eco stage. The tree is balanced on one wire capacitance per micron, and the routed trunk nets of the register tree carry less than the leaf nets in the store file, so the register tree arrives early once routed. The eco stage's clock trim corrects this (see Eco stage).

Resets and scan
~~~~~~~~~~~~~~~

Each reset input passes through two plain flops in its own domain, for assertion as well as release, because an assertion that reached the synchronous-reset flops directly could arrive inside their setup window and reset some enable and threshold bits but not others while the other domain runs on. All other flops take the synchronized reset synchronously, and only control state is reset. The ready outputs and the counter-read error are derived from the synchronized resets. ``axi_bvalid`` and ``axi_rvalid`` are also gated by ``axi_rst_n`` itself, one gate each, because the AXI protocol has a slave drive both low during reset and the synchronizer asserts only after the second ``clk_axi`` edge. The gates join an input pin to two output pins with no register between, and the fall has no launching edge, so the functional SDC bounds the path by one ``clk_axi`` period from the pin with the output delay included and the scan shift SDC by one shift period, and neither checks hold on it. In test mode the synchronized resets are held inactive, the gate on the two valids still acts, and every clock gate is opened by its test enable. Scan uses 16 chains of ``SDFHx1`` flops, stitched by placement. Once the tree is built, the tree stage stitches each chain again with the same flops taken leaf by leaf, because a link between flops on different leaves needs hold buffers for the skew between them. In the closure run 6,299 of the 8,053 links joined flops on one leaf. The reset synchronizer flops are not scanned.

Floorplan
---------

The core is sized from the cell and macro area at 46% utilization and drawn 2.2 times as wide as tall. With the estimate of 6,800 um2 of cells and 6,320 um2 of macros, the core is 28,520 um2, about 250 x 114 um. The synthesized netlist at RTL freeze (6,905 um2 of cells) gave a core of 251.316 x 114.210 um at 46.1%, and that outline is now fixed in the flow settings, because the bump feed points in the sign-off configuration lie on straps that follow it. The floorplan stage still derives the size from the netlist and reports it beside the fixed one.

The ten macros stand in one row flush with the south core edge. Each predictor way is a facing pair: bank 0 mirrored (MY) on the west and bank 1 unrotated (R0) on the east, with their pins on a shared channel that holds the way's address, data and read-data registers and its tag compare. From west to east the row holds way 0, way 1, a gap of about 32 um, way 2, way 3 and the store-site pair. The macros take 150.5 um of the row and the gap 32 um, and the rest is shared by the five channels. The fixed core is 251.316 um wide, so the gap is 32.256 um and each channel 13.716 um, which holds rows of at least 12 um between the macro halos. The ASAP7 tap cell also serves as the end cap, so every channel row gets a tap at each end, and no cell lies more than 12.4 um from a tap (closure run, sign-off) against the 30 um that sign-off allows. The floorplan check in CI tests those taps.

The gap in the macro row carries the 144 south pins (AXI, clock, resets and scan), the AXI clock gate and the CSR logic. The north edge carries the wide interfaces. The renamer's pins take the west 74% of the edge in slot order, with each slot's group inputs beside its override outputs, followed by ``fb_`` and the flush. The load-store pins take the east 26%: verdict lane 0, lane 1, replay and ready. The group pipeline is placed under the renamer pins, the store file and the two loops in the middle band, the prediction buffer between the store file and the macro row, and the training logic in the east under the load-store pins.

Pins stand on every fourth M5 track, a pitch of 0.192 um. The block has 1,034 north pins, the 974 of the first plan and the six released-register lanes (54) and candidate marks (6) that the second review added. The 1,100 north pins that the requirements name take 211 um of the 250 um edge, and the M5 straps that cross the edge take about 23 um more.

Power grid
----------

M1 and M2 carry the cell rails. M5 straps run vertically over the whole core and join the macros' M4 pins. M6 horizontal and M7 vertical straps are 0.544 um wide, with a VDD and VSS pair every 5.4 um, so that power takes a fifth of each layer. The first grid had a pair every 10.8 um, which left each bump pad over a single strap of its rail, and the static drop beside the south macro row reached 4.1%. At 5.4 um each pad meets two or three straps of its rail. The chip's bumps are taken as a 50 um square array for each rail (``BUMP_PITCH``), VSS offset from VDD by 25 um in both directions, each bump a 16 um pad on M7 (``BUMP_PAD``), with the array origin at the core's lower-left corner. ``flow/bumps.tcl`` feeds each pad to every M7 strap of its rail that the pad overlaps. The requirements give no bump pitch, so this is an assumption that chip integration must confirm. The block's drop and the chip's grid share the 3% limit, and the integration notes give the split.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop
     - worst place
     - source
   * - VDD
     - 1.89% (13.2 mV)
     - store-site macro of bank 0
     - closure run, sign-off
   * - VSS
     - 1.53% (10.7 mV)
     - store-site macro of bank 1
     - closure run, sign-off

Eco stage
---------

A stage between detailed routing and the final stage repairs the routed database. Its clock trim and setup and slew repairs use threshold-voltage swaps alone, so that no cell moves and no wire changes. The flavours of an ASAP7 cell have the same pin, metal and outline shapes and differ only in their implant layers. Hold is repaired with buffers, which are routed among the wires that stay.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - action
   * - extraction
     - ``flow/extract.tcl``
     - parasitics of the routed wires, in a session of their own because extraction reorders the routed wires and drops the router's patches
   * - clock trim
     - ``flow/clock_trim.tcl``
     - with SS alone, as the clock check reads it, a tree buffer on the path of the earliest sink is swapped to RVT, or one on the path of the latest sink to SLVT, from the root down while the skew of ``clk`` narrows, until it is within 50 ps (``ECO_CLOCK_SKEW``). The tree is balanced on one wire capacitance per micron, and the routed trunk nets carry less than the leaf nets in the store file
   * - setup
     - ``flow/eco.tcl``
     - ``repair_timing`` with VT swaps only and a margin of 65 ps (``ECO_SETUP_MARGIN``), with SS and FF loaded, and hold cells held. Then each hold cell on a path still under the margin is swapped to SLVT, one at a time, where its hold slack stays at 8 ps or more (``ECO_HOLD_KEEP``). A global route runs first only to set up the router, because without it the first swap ended in signal 11 in ``grt::GlobalRouter::addDirtyNet``
   * - slew
     - ``flow/eco.tcl``
     - the driver of every pin whose slew at SS comes within 10% of the 320 ps limit (``ECO_SLEW_MARGIN``) is swapped to its SLVT flavour
   * - apply
     - ``flow/eco_apply.tcl``
     - the swaps are listed and made on the routed database in a session of its own, because the resizer removes the wires of every net at a cell that it swaps. Each swap must keep the cell's shapes
   * - hold
     - ``flow/eco_hold.tcl``
     - with FF alone, as sign-off times hold, ``repair_timing -hold`` to 5 ps (``ECO_HOLD_MARGIN``) when the worst hold slack is under it. Every placed cell is held while the buffers are legalized, and the nets of the buffers and of every cell within 3 um are routed again. If that incremental route stops or leaves violations, every signal net loses its wires and is routed again on the guides in a session of its own, with the clock nets' wires kept. The stage fails if the route leaves a violation or an unrouted net

.. list-table::
   :header-rows: 1

   * - figure
     - before the eco stage
     - after it
     - source
   * - skew of ``clk`` at SS, routed
     - 60.9 ps
     - 47.0 ps (two tree buffers to RVT)
     - closure run, ``make check-clock-tree``
   * - cells swapped for setup and slew
     - 
     - 26
     - closure run
   * - hold at FF
     - +5.3 ps (flow, FF alone)
     - +5.3 ps (sign-off), no hold buffer
     - closure run
   * - setup WNS at SS, ``func``
     - 
     - +0.8 ps (sign-off)
     - closure run

On run 3's routed database a hold repair of 9 buffers stopped the incremental detailed router on ``DRT-1231`` at a scan-enable pin that no buffer touched, and the full route on the guides then ended clean in 59 minutes at 6 threads, at a cost of 9 ps of setup at SS. The closure run needed no hold buffer.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - ``rn_`` input to first register
     - 1.25 - 0.50 - 0.04 = 0.71 ns
   * - ``fb_`` input to first register
     - 1.25 - 0.55 - 0.04 = 0.66 ns
   * - ``ls_vd_`` input to first register
     - 1.25 - 0.68 - 0.04 = 0.53 ns
   * - register to ``ov_`` and ``rn_ready`` outputs
     - 1.25 - 0.60 - 0.04 = 0.61 ns
   * - register to ``ls_`` outputs
     - 1.25 - 0.68 - 0.04 = 0.53 ns
   * - ``axi_clk_en`` to the phase register
     - 1.25 - 1.00 - 0.04 = 0.21 ns
   * - ``axi_rst_n`` to ``axi_bvalid`` and ``axi_rvalid``
     - 2.50 - 1.00 = 1.50 ns, a maximum delay from the pin, which the timer takes without uncertainty
   * - SRAM clock to output
     - about 0.22 ns, 0.24 ns with the 10% typical-view derate
   * - static IR drop
     - 3% of 0.7 V, 21 mV per rail
   * - power at TT
     - about 40 mW of logic and 36 mW of macros (estimate)

Every input and output is registered at the pins, so each port budget leaves most of a cycle for one register and its wire. There are two exceptions. The released-register input is also compared with the six selected store-file entries in the cycle that registers the overrides, so that no override names a register released at its own edge, and that path has the 0.71 ns of any ``rn_`` input. The other is the gate from ``axi_rst_n`` to the two AXI response valids (Resets and scan). The inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

Size
----

The planned size was 50,000 cells with about 8,800 flops. The store-file depth moves the size most, since each entry adds a 57-bit register, its write select and a leg of six 57-bit read multiplexers, about 670 cells in all. The depth was planned at 32, and 24 to 40 are accepted. The first synthesis gave 56,603 cells at 32, 54,097 at 28 and 51,247 at 24, so the depth was set to 24, the value nearest the plan. After the synthesis settings changed and the released-register logic was added, depth 24 synthesises to 49,418 cells and 8,073 flops and depth 28 to 52,370, so the depth stays at 24. Depth 24 is 1.2% under the planned size and depth 28 4.7% over it. The depth enters the RTL as ``STORE_DEPTH`` in ``rtl/mrn_pkg.sv`` and is reported in ``INFO``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesised cells, flops
     - 49,279, 8,073
     - closure run, sign-off
   * - placed cells, with scan, port and hold buffers and the clock tree
     - 65,028, of which 8,826 hold cells
     - closure run, sign-off and run record
   * - core utilization at the start of placement, routed
     - 46.04%, 53.6%
     - closure run, ``make check-floorplan-final``

Release 1.1
-----------

Release 1.1 is release 1.0 (``e3faf9b``) with one more control bit, ``CTRL.rsp_pair_disable`` (bit 2, reset 0). While the bit is 1, a load, pop or ret whose base is RSP gets no pairing override, as a load without a prediction does. Stores with base RSP still become candidates, and the stack engine, training, replay and the counters do not depend on the bit. The interface document gives the rule (Load pairing, rule 2), the register and the cases in which a write of the bit meets a group. Release 1.0's RTL, scripts and database stay as they are, and the bit is added as a functional ECO on its routed database.

This section describes release 1.1 as it was built, at ``838ad92``: the patch, the ECO scripts, the ECO's sign-off configuration and its views named below stand at that commit. From release 1.2 on, the change is part of ``rtl/``, ``model/`` and ``tb/``, and main's build holds no ECO of release 1.0.

Logic
~~~~~

The bit acts on the load-prediction term of stage 1, where the base is decoded and the term is registered into ``s2_load_predicted``. A gate at the D pin of that register keeps the change off the stage 5 override path, whose port paths have the least setup margin of the group pipeline (+52.1 ps at SS on ``ov_preg[14]`` in release 1.0). The ECO adds 46 cells by name:

.. list-table::
   :header-rows: 1

   * - cells
     - placed
     - function
   * - ``cfg_rsp_pair_disable``, a scan flop on ``clk_axi``, with a copy of the next-state cone of ``CTRL.all_stores`` and an inverter (INVx2)
     - beside ``cfg_all_stores``, on its clock leaf
     - ``CTRL`` bit 2. The cone is bit 1's with write-data bit 2 in place of bit 1, so bit 2 is written, reset and held as bit 1 is
   * - ``eco1_cfg_rsp_pair_disable_repeater_1`` (BUFx4)
     - halfway between ``cfg_all_stores`` and the core copy
     - the one repeater on the bit's 130 um way to the core copy
   * - ``eco1_ctrl_read_2`` (AND3) and ``eco1_read_value_2`` (OR2)
     - beside bit 1's ``CTRL`` read gate and the driver of bit 2's read value
     - read-back. The AND3 is a copy of bit 1's ``CTRL`` read gate with bit 2, and the OR2 adds it to bit 2's read value, which release 1.0 gives as 0 for ``CTRL``
   * - ``u_group.u_group_in.rsp_pair_disable_q``, a scan flop on ``clk``
     - on the ungated register leaf nearest the six ``s2_load_predicted`` registers
     - the copy taken at every ``clk`` edge, and so at the edge at which a group is accepted, as ``pair_enable_q`` is
   * - ``eco1_in_base_N_inv``, one inverter for each of base bits 3, 1 and 0 of each slot (18)
     - beside the ``in_base`` flop that it reads
     - the true base bit for the OR4. An INVx1, or an INVx2 where the OR4 stands more than 30 um away (``ECO1_NEAR``). Release 1.0's nets of these bits are left as they are
   * - ``eco1_base_not_rsp_0`` to ``_5`` (OR4), one per slot
     - beside the slot's ``in_base[4s+2]`` flop, whose QN it reads
     - the slot's base is not 4 (bit 3, 1 or 0 set, or bit 2 clear)
   * - repeaters (BUFx4): two on the OR4 output of slot 0, one on each of those of slots 1 to 4, and one after the inverter of ``in_base[23]``, which stands 105 um from the other base bits of slot 5
     - on the straight line between the driver's anchor and the loads' anchor, at the nearest placed cell
     - a new wire is cut every 100 um at most (``ECO1_SEGMENT``), so that its slew at SS stays well within the 320 ps limit
   * - ``eco1_load_predicted_0`` to ``_5`` (OA21), one per slot
     - at the D pin of the slot's ``s2_load_predicted``
     - the load-prediction term, gated by the bit being clear or the base not being RSP

``pair_enable_q`` stands in the central gap beside the ``clk`` trunk, where no new cell may go, so the core copy is placed beside the stage 2 registers that it gates instead. Its leaf must be ungated, because the copy is taken at every edge. No new cell stands within 3 um (``ECO1_KEEP_OUT``) of the ``axi_clk_en`` path, the ``clk`` root or the AXI clock gate, which share the central gap with the AXI register file and carry the block's worst setup path (+4.8 ps at SS in release 1.0). The ECO writes the keep-out areas and the place of every new cell into its reports, and stops if a cell lands inside an area.

The ECO's first build read the true base bits at release 1.0's inverters, which stand beside the registers that they served, and drove the core copy and the long OR4 outputs without repeaters: its sign-off found 16 pins over the 320 ps slew limit at SS, up to 370.8 ps (release 1.1's first run record). The inverters of the ECO's own leave release 1.0's nets of the base bits unchanged, and the repeaters bound every new wire to 100 um.

Each new flop joins a different chain of 504 flops (chains 5 to 15 in release 1.0), after the nearest flop of that chain on its own clock leaf, as the tree stage links the chains. The chains then hold 505 or 504 flops, seven of the first and nine of the second. The ECO writes its own chain list, ``build/eco1/shrimp_mrn/scan_chains.txt``, which the scan check of the ECO reads.

ECO flow
~~~~~~~~

The RTL, model and testbench changes are one patch in ``eco/``, and the ECO is a script on release 1.0's routed database, so that make still rebuilds release 1.0 from the frozen sources and scripts.

.. list-table::
   :header-rows: 1

   * - step
     - make target
     - action
   * - sources
     - ``eco1-src``
     - ``eco/rsp_pair_disable.patch`` is applied to a copy of the frozen ``rtl/``, ``model/`` and ``tb/`` in ``build/eco1/src``. The ECO's design file, ``eco/design.json``, names the patched copies, so the ECO's bench, gate simulation, coverage, mutants and equivalence run on the changed design
   * - reference synthesis
     - ``eco1-synth``
     - the frozen synthesis stage on the patched RTL, into ``build/eco1/synth``. Equivalence compares the ECO's netlist with this netlist
   * - cells and placement
     - ``eco1`` (``eco/eco1.tcl``)
     - release 1.0's ``build/shrimp_mrn/6_final.odb``, rebuilt by make, is read, and the 46 cells are added and connected by name. The two flops are linked into their chains, fillers are taken out, and each new cell is legalized from its anchor cell with every start cell held
   * - hold
     - ``eco1`` (``eco/eco1_hold.tcl``)
     - every register and macro input that a new cell reaches is repaired to 15 ps (``HOLD_MARGIN``) at FF, in a session with FF alone, with ``BUFx2_ASAP7_75t_R`` on new pins only. Untouched nets keep release 1.0's extracted parasitics. The buffers are legalized with every other cell held
   * - route
     - ``eco1``
     - the touched nets are routed incrementally (see below)
   * - final
     - ``eco1``
     - the frozen ``flow/final.tcl`` on the ECO's run folder, ``build/eco1/shrimp_mrn``: fillers, extraction, the final database and its reports
   * - GDS and views
     - ``eco1-gds``, ``eco1-views``, ``eco1-handoff``
     - the frozen targets, with the run folder pointed at the ECO's
   * - own checks
     - ``eco1-checks``
     - the own checks on the ECO's database, with the ECO's chain list, the patched synthesis as the synthesized netlist of the four-state check, and release 1.0's tree database for the tree check before routing, since the ECO leaves the tree as it is
   * - sign-off
     - ``eco1-signoff``
     - ``signoff run signoff/shrimp_mrn_eco1.toml``, then ``eco1-checks``

Hold on the new paths is repaired to the 15 ps of the tree and global-route stages and not to the eco stage's 5 ps. The new ``CTRL`` flop has the hold structure of ``cfg_pair_enable``, which reads +15.7 ps at FF in release 1.0, and on run 3's database a repair to 5 ps read +3.6 ps at FF once routed and extracted. A hold buffer never goes on the pin of a new gate that carries the old, setup-critical path (pin B of each OA21 and pin A of the OR2).

Route
~~~~~

The ECO routes the nets that it touched, listed in ``7_eco1_nets.txt``, and the scan-enable nets, in one session on its own database, and keeps every other wire. The router may move other wires only where its search for violations takes them. It does not use the eco stage's hold route, which routes again every net within 3 um of a new cell (1,304 nets for 9 hold buffers on run 3), nor that stage's fallback, which routes every signal net again and cost 9.1 ps of setup at SS on run 3, more than release 1.0's +4.8 ps.

The scan-enable nets are routed again because of ``DRT-1231``. The router's first pass on a routed block gives a pin to a worker when a wire ends on the pin inside the worker's box, and then needs an access point of that pin inside the box. The SE pin of ``SDFHx1`` is a 1 um M2 strap with its access points at the M1 ends, and release 1.0's route lands most scan-enable wires on the strap away from them, so a box edge across such a cell stops the route. Access points computed again are not the cause: they equal, pin for pin, those that the release's route stored. A scan-enable net routed from scratch starts at the access points, and it carries the constant ``scan_en`` in the functional mode. The run record of release 1.1 gives the tool's lines, the tries and the figures.

Sign-off
~~~~~~~~

The ECO's sign-off configuration is ``signoff/shrimp_mrn_eco1.toml``, named ``shrimp_mrn-eco1``. It includes the same locked limits as release 1.0 and reads the ECO's database, GDS and the patched synthesis. Its ``[frozen]`` table starts from release 1.0's final database and keeps the ports, the pins, the pin order, the outline and the placement of every start cell. Sign-off leaves fillers out of that comparison, so the ECO refills without an exception. The rebuilt check compares the ECO's LEF abstract and Liberty models with those committed in ``views/eco1/``, and the ECO's figures are recorded in ``runs/signoff.csv`` under its own name.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - reason
   * - ``cells_added``
     - at most 60
     - the 46 cells of the change and its hold buffers
   * - ``cells_removed``
     - 0
     - the ECO only adds cells
   * - ``nets_rerouted``
     - at most 1,000
     - only the touched nets and what the router rips up to reach them
   * - ``setup_slack_ns``
     - at least 0.004
     - release 1.0 recorded +4.848 ps at SS on the ``axi_clk_en`` path, which the ECO keeps away from. A goal of 4.8 ps would leave 0.05 ps
   * - ``hold_slack_ns``
     - at least 0.005
     - the eco stage's hold margin, against +7.9 ps at FF in release 1.0

``make signoff`` runs release 1.0's sign-off and then the ECO's, from one clean checkout. The first part (``signoff-release``) builds release 1.0 to GDS and views and runs ``signoff run signoff/shrimp_mrn.toml`` and ``make checks``. The second (``eco1-signoff``) builds the ECO's database, GDS, views and reference synthesis and runs ``signoff run signoff/shrimp_mrn_eco1.toml`` and ``eco1-checks``. Both parts run to the end, and make fails unless both verdicts are SIGNOFF PASS and every own check passes. CI runs the lock, design, bench, mutants and coverage groups of the ECO's configuration on the patched sources (``ci-signoff-eco1``), beside those of release 1.0.

Release 1.2
-----------

Release 1.2 is a new implementation of the whole block, on all layers, with release 1.1's function: ``CTRL.rsp_pair_disable`` is part of ``rtl/``, ``model/`` and ``tb/``. The outline, the macro places and orientations, the pin order and places and the power grid are release 1.0's, so the LEF abstract in ``views/`` stays release 1.0's and the Liberty models are release 1.2's. The sections above describe release 1.0 as built, apart from the bank arbitration (Memories) and the response valids under ``axi_rst_n`` (Resets and scan), which are release 1.3's; this section gives what release 1.2 builds differently, and the figures of the run named in each row. Release 1.2 was released at ``d8cc62d``: ``make signoff`` as one command on a clean checkout, then ``make handoff`` and ``signoff run --release``, all SIGNOFF PASS with every goal and every own check, with the seventh pass's figures and views (Release 1.2 record).

Hold repair
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.2
     - reason
   * - margin of the tree and global-route stages
     - 15 ps
     - 10 ps (``HOLD_MARGIN``)
     - what routing takes is repaired after routing by the eco stage, whose buffers now route incrementally
   * - cells of the hold repair
     - ``BUFx2`` of the first flavour
     - the kit's delay cells ``HB1xp67`` to ``HB4xp67`` of the regular flavour (``HOLD_DELAY_CELLS``), ``BUFx2`` where they cannot serve; the repair chose ``HB4xp67_R`` nearly everywhere
     - at FF and light load an ``HB4xp67_R`` delays about three times as long as a ``BUFx2`` of the first flavour in the kit's tables (33.8 ps against 11.0 ps), in 0.102 um2 against 0.073
   * - ``axi_clk_en`` path
     - ``BUFx2``
     - ``BUFx2`` of the first flavour only (``HOLD_PHASE_BUFFER``), each then swapped to SLVT where hold stays at the margin and setup gains; the global-route stage reports the path and stops under +12 ps of setup at SS (``PHASE_SETUP_MIN``)
     - the path has the narrowest window between setup at SS and hold at FF, and a delay cell costs about twice as much setup at SS for each ps of hold at FF
   * - eco stage hold margin
     - 5 ps
     - 10 ps (``ECO_HOLD_MARGIN``), at FF and then at SS (``ECO_HOLD_CORNERS``); SS since the sixth pass of the full run, whose input port path ``rn_free_preg[5]`` read +4.7 ps at SS in the flow and in sign-off
     - the goal of 5 ps and the drop from the stage's estimate to the extracted block
   * - parasitics of the eco stage's hold session
     - the constraints read before the extracted wires
     - the extracted wires read first, as sign-off reads them
     - the port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read

Eco route
~~~~~~~~~

The eco stage's hold buffers are routed incrementally (``flow/eco_route.tcl``): the nets of the buffers and the scan-enable nets lose their wires and are routed among the wires that stay, as release 1.1's eco routed its nets. Should the router stop with ``DRT-1231`` on a pin of a net that the eco did not touch, ``flow/eco.tcl`` runs the route again with that net among the nets without wires, up to five routes in all (``ECO_ROUTE_ATTEMPTS``), and ``reports/5_3_eco_route_attempts.txt`` lists each route. The first full pass stopped on the SI pin of an ``SDFHx1``, whose wire met its M2 strap 72 to 81 nm from the access point. Routing every such net again is not workable: 50,757 nets of that routed block have a pin met more than 50 nm from its access point. The stage counts the nets whose wires changed by their geometry (``flow/wires.tcl``).

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - action
     - reason
   * - clock wires
     - the tree stage estimates clock wires with the resistance and capacitance of M2 to M7, weighted by release 1.0's routed clock lengths (``CLOCK_LAYER_LENGTHS``, ``flow/clock_wires.tcl``)
     - release 1.0 estimated every clock wire on M5 alone, and its routed skew came to 66.1 ps at SS before the trim
   * - balance
     - after the tree is built, tree cells are swapped by flavour, one at a time, until the estimated spread of ``clk`` at SS is within 40 ps (``CTS_CLOCK_SKEW``, ``flow/clock_balance.tcl``)
     - the builder left the gated half of the tree some 30 ps earlier than the ungated registers
   * - trim
     - the eco stage's trim (``flow/clock_trim.tcl``) first swaps the tree's leaf buffers to the regular flavour (``ECO_CLOCK_LEAF_VT``), then trims the routed spread to 50 ps as in release 1.0
     - the regular flavour takes 3 to 10% less internal power a toggle in the kit's ``BUFx8`` tables at TT
   * - axi clock gate padding, macros, registers on inner buffers
     - as in release 1.0
     - 

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` (stage ``3_3_spares``, between placement and the tree) places 41 clusters on a 25 um grid over the core, macro channels and central gap included, with no cluster within 5 um (``SPARE_KEEP_OUT``) of the ``axi_clk_en`` path, the ``clk`` port and its buffers, or the AXI clock gate; one grid point of 42 falls in that keep-out. Each cluster holds two ``INVx2``, one ``BUFx4``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1`` and two ``SDFHx1`` of the first flavour (``SPARE_CELLS``) with its own ``TIELOx1`` and ``TIEHIx1``, 574 cells in all, named ``spare_<cluster>_<cell>``. Every input is tied to the cluster's tie cells and no output is connected. The flops' clock pins are on ``clk`` before the tree is built, so the tree gives them ungated leaves of the register tree, and their SI and SE pins are tied, so they stand in no scan chain. The cells are fixed and marked do-not-touch, so no repair sizes, moves or buffers them. ``make spares-view`` writes the spare-cell view, ``make check-spares`` checks count, spacing, ties, open outputs and each flop's clock leaf.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - source
   * - hold cells (tree, global route, final)
     - 3,355, 3,445, 3,557 (895 scan links, 1,585 behind input ports, 1,077 functional; 126 of them into ``clk_axi`` registers); release 1.0: 8,757
     - release 1.2 full run record, sixth and seventh passes, seventh pass, ``tests/hold/hold_cells.tcl``
   * - spread of ``clk`` at SS, tree stage's estimate
     - 73.4 ps before the balance, 39.8 ps after eleven swaps, the late branch tried first (43.0 ps after four swaps in the fifth pass, early branch first); the own check reads ``clk_axi`` at 442.5 ps of insertion at SS
     - release 1.2 full run record, sixth and seventh passes, ``reports/4_cts.txt``
   * - spread of ``clk`` at SS, routed
     - 53.9 ps before any swap, 63.6 ps with the leaves in the regular flavour, 49.1 ps after the trim
     - release 1.2 full run record, sixth and seventh passes, ``reports/5_3_eco_clock.txt``
   * - eco stage hold repair and route
     - -1.7 to +10.0 ps at FF with 111 buffers, then +6.7 to +23.8 ps at SS with one; 224 nets of the buffers and 148 scan-enable nets routed incrementally in 17.4 min, 691 nets changed
     - release 1.2 full run record, sixth and seventh passes, seventh pass
   * - ``axi_clk_en`` path
     - +13.4 ps of setup at SS at global route (flow); +30.7 ps of setup at SS and +17.8 ps of hold at FF in sign-off
     - release 1.2 full run record, sixth and seventh passes, seventh pass

Release 1.3
-----------

Release 1.3 is release 1.2's implementation run again from RTL with two changes of function, both specified in the interface document: the bank arbitration of Memories above (Verdicts, training and replay, and Bank arbitration), and ``axi_bvalid`` and ``axi_rvalid`` held low while ``axi_rst_n`` is low (Reset and clear), with the constraint given in Resets and scan. The outline, the macro places and orientations, the pins and the power grid are release 1.2's, so the LEF abstract stays release 1.0's. The spare-cell field and the flow are those of Release 1.2 above. Release 1.3 was released at ``61f66c7``: ``make signoff`` as one command on a clean checkout, then ``make handoff`` and ``signoff run --release``, all SIGNOFF PASS with every goal and every own check, with the figures and views of its full run's second pass (Release 1.3 record).

The release is made by a new full run and not by an ECO on release 1.2's routed database, because the arbitration adds registers and control across the predictor and the training logic:

.. list-table::
   :header-rows: 1

   * - module
     - change
     - register bits added
   * - ``mrn_train``
     - a pending write per table with its row, bank, ways and wait count, held while fetch blocks read its bank, the store-site write data, and a check that drops the write of an unchanged row
     - 69: rows 2 x 8, banks 2, valid bits 2, wait counts 2 x 3, ways 4, store-site data 32, the 7-bit shift register of the wait limits
   * - ``mrn_predictor``
     - the row of the chosen way, with the new entry in its half, is held in ``write_row_q`` and drives the write data of all eight macros, in place of a multiplexer of each macro's own read data
     - 64
   * - ``mrn_csr``
     - ``axi_bvalid`` and ``axi_rvalid`` also gated by ``axi_rst_n``
     - none

Each bit of ``write_row_q`` reaches a write-data pin of all eight predictor macros along the macro row, and the row is assembled from the read data of all eight.

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - measured by
   * - setup slack at SS
     - at least +4 ps
     - sign-off, ``setup_slack_ns``
   * - hold slack at FF
     - at least +5 ps
     - sign-off, ``hold_slack_ns``
   * - hold cells
     - at most 4,000
     - ``make check-hold-cells``
   * - cell area
     - at most 8,800 um2
     - sign-off, ``cell_area_um2``
   * - power at TT, workload run
     - at most 77.4 mW
     - sign-off, ``power_mw``

The goals are release 1.2's, and every locked limit stands. Release 1.2 came in 43.1 um2 under the area goal and 5 uW under the power goal (Release 1.2 record). The change adds 132 flip-flops and 4 clock gates and removes the write-data multiplexer in front of each predictor macro bit. Synthesis gave 13,111.0 um2 with the macros against 13,105.9 um2 for release 1.2's RTL, and the full run's sign-off read 8,697.7 um2 of cells and 77.328 mW at TT (Release 1.3 full run record).
