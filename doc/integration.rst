Shrimp-MRN integration notes
============================

Shrimp-MRN is delivered as one flat hard block, ``shrimp_mrn``, on ASAP7 with signals on M2 to M7 and no geometry above M7. One instance sits beside the register renamer of each core. The ports and their behaviour cycle by cycle are specified in the Shrimp-MRN interface document, and the floorplan, clock structure and budgets in the Shrimp-MRN implementation plan. These notes give what the chip's floorplan, clock tree, power grid and neighbouring units must provide.

Measured figures in these notes come from runs A and B of the run records, two runs of ``make signoff NUM_THREADS=6 SIGNOFF_JOBS=6`` on clean checkouts of ``9eef32a`` whose databases and views were equal byte for byte. Their views are the ones committed in ``views/``. Both runs passed every own check, and their sign-off failed only the rebuilt check, because the views committed at the time were still the closure run's. With the views now committed, that check passes on run B's build. The closure run, ``make signoff`` on a clean checkout of ``3b4d425``, ended SIGNOFF PASS and signed the block off, and it is named only where a statement is about that run. The release run of release 1.0 (``make signoff``, ``make handoff`` and ``signoff run --release`` on a clean checkout of ``e3faf9b``) passed and built every database and view equal byte for byte to those of runs A and B, so every figure here is also the release run's. The SRAM macros have a typical timing view only, and their power is partly taken from the requirements, so every figure that rests on their timing or power is an estimate.

Outline and pins
----------------

The outline is fixed in ``flow/config.mk`` and does not move between builds.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 260.820 x 118.530 um
   * - core
     - 251.316 x 114.210 um, lower-left corner at (4.752, 2.160) in the die
   * - pin layer
     - M5, 0.5 um long at the die edge, on every fourth M5 track (0.192 um) and clear of the M5 straps
   * - supply pins
     - VDD and VSS straps on M7, 0.544 um wide, one pair every 5.4 um
   * - blockage
     - the LEF abstract obstructs M1 to M7 over the core's width and the die's full height, so no chip wire crosses the block

Each pin section is filled evenly, in the order of its file, west to east. In runs A and B ``make check-floorplan-final`` found every pin of the three files on its edge and in order. The files are generated from the ports of ``rtl/shrimp_mrn.sv`` by ``make pins`` (``flow/pins/make_pin_order.tcl``) and must be regenerated when a port changes.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - order file
     - pins
     - contents
   * - north
     - west 74% of the core's width
     - ``flow/pins/north_renamer.txt``
     - 783
     - slot by slot, each slot's group inputs and released-register lane beside its overrides, then ``rn_fb_``, ``fb_``, flush and ``rn_ready``
   * - north
     - east 26%
     - ``flow/pins/north_load_store.txt``
     - 251
     - verdict lane 0, lane 1, replay lanes 0 and 1, ``ls_vd_ready``
   * - south
     - central gap of the macro row (32.26 um)
     - ``flow/pins/south.txt``
     - 144
     - AXI4-Lite, ``clk``, resets, ``axi_clk_en``, scan

Macros
------

The ten SRAM macros stand in one row on the south core edge. The kit has no layout for them, so the block's GDS holds an empty cell of each macro's name at each instance. Chip integration must replace those cells with the memory layout that matches the kit's LEF of the same name (pins, obstructions and size) before chip DRC and LVS.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - orientation
     - lower-left (um)
   * - ``u_predictor.g_way[0].g_bank[0].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - MY
     - (4.752, 2.160)
   * - ``u_predictor.g_way[0].g_bank[1].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - R0
     - (35.188, 2.160)
   * - ``u_predictor.g_way[1].g_bank[0].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - MY
     - (51.908, 2.160)
   * - ``u_predictor.g_way[1].g_bank[1].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - R0
     - (82.344, 2.160)
   * - ``u_predictor.g_way[2].g_bank[0].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - MY
     - (131.320, 2.160)
   * - ``u_predictor.g_way[2].g_bank[1].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - R0
     - (161.756, 2.160)
   * - ``u_predictor.g_way[3].g_bank[0].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - MY
     - (178.476, 2.160)
   * - ``u_predictor.g_way[3].g_bank[1].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - R0
     - (208.912, 2.160)
   * - ``u_store_site.g_bank[0].u_sram.u_macro``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - MY
     - (225.632, 2.160)
   * - ``u_store_site.g_bank[1].u_sram.u_macro``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - R0
     - (247.708, 2.160)

The positions are those of runs A and B (``build/shrimp_mrn/reports/2_2_macros.txt``), with a channel of 13.716 um between the two macros of each facing pair. They follow from the fixed outline and the macro settings, so they repeat in every build.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - port ``clk``
     - 1.25 ns in ``func``, 10 ns in ``scan_shift``
     - both
   * - ``clk_axi``
     - generated on ``u_clock_reset.u_axi_gate.u_icg/GCLK`` from ``clk``, edges 1, 2 and 5
     - 2.5 ns
     - ``func``

``clk`` is the only clock input. ``clk_axi`` is made inside the block by a clock gate, whose enable is ``axi_clk_en`` registered on ``clk``. ``clk_axi`` rises at a ``clk`` edge *e* when ``axi_clk_en`` was high at edge *e* - 1. The parent must drive ``axi_clk_en`` high and low in alternate cycles, in step with its own 400 MHz AXI clock, so that ``clk_axi`` rises with the AXI master's clock. ``axi_clk_en`` is timed against ``clk`` with an input delay of 1.0 ns, which leaves 0.21 ns inside the block. Its path to the phase register is the block's worst setup path (+4.8 ps at SS in runs A and B), so the 1.0 ns must be met as given. In ``scan_shift`` the gate is held open by ``test_mode`` and the AXI registers are clocked by ``clk``.

Every port budget counts from the mean arrival of the block's own tree at its registers. The chip's tree must therefore treat the ``clk`` pin as a sink with the block's mean insertion delay already inserted (347.7 ps at SS and 202.3 ps at FF in runs A and B), and balance its other sinks against that.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - source
   * - mean arrival of ``clk`` at its registers
     - 347.7 ps
     - 254.3 ps
     - 202.3 ps
     - sign-off, mode ``func``
   * - mean arrival of ``clk_axi`` at its registers
     - 388.6 ps
     - 284.5 ps
     - 227.0 ps
     - sign-off, mode ``func``
   * - earliest and latest ``clk`` register
     - 336.5 and 380.9 ps
     - 
     - 189.9 and 229.1 ps
     - ``make check-clock-tree`` on the routed database
   * - earliest and latest ``clk_axi`` register
     - 389.8 and 407.7 ps
     - 
     - 227.1 and 237.0 ps
     - ``make check-clock-tree`` on the routed database
   * - skew at the port registers of ``clk``
     - 11.2 ps
     - 10.3 ps
     - 9.9 ps
     - sign-off (limit 62.5 ps)
   * - skew at the port registers of ``clk_axi``
     - 10.4 ps
     - 7.4 ps
     - 5.7 ps
     - sign-off (limit 125 ps)

Every figure in the table is from runs A and B. The routed figures of ``clk`` follow the eco stage's clock trim, which took the skew at SS from 66.1 to 44.3 ps.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and asynchronous at the pin. Each passes through two plain flip-flops in its own domain, for assertion and release alike, and the rest of the domain sees only the synchronized reset, apart from ``axi_bvalid`` and ``axi_rvalid``, which ``axi_rst_n`` also takes low directly. The SDC bounds each pin-to-synchronizer path by one period of its domain (1.25 ns and 2.5 ns) and checks no hold on it. The parent must keep a reset low for at least three rising edges of its domain's clock, and ``clk`` must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what the rest of the chip sees
   * - ``rst_n``
     - ``rn_ready`` and ``ls_vd_ready`` low from the second ``clk`` edge after the fall, every other core output 0 one edge later. ``clk_axi`` keeps running, the AXI registers keep their values and AXI traffic goes on, with reads of the counters answered ``SLVERR``. After release ``rn_ready`` is high from the second edge, and ``ls_vd_ready`` stays low for a further 256 cycles while the macros are cleared.
   * - ``axi_rst_n``
     - ``axi_bvalid`` and ``axi_rvalid`` low from the fall, between ``clk_axi`` edges, and the AXI ready outputs low from the second ``clk_axi`` edge after the fall. A pending response is dropped, and ``CTRL`` and ``THRESH`` are back to their defaults one edge later. Groups, fetch blocks and verdicts go on being accepted under the default settings.

No port accepts a transfer while the logic behind it is in reset. The edges are specified in the interface document, section Reset and clear. In test mode both synchronized resets are held inactive, and ``axi_rst_n`` still takes the two valids low.

The two valids fall through one gate each from the ``axi_rst_n`` pin, because the AXI protocol has a slave drive both low during reset. This is a path from an input to two outputs with no register between, and the fall has no launching edge. The functional SDC bounds it by one ``clk_axi`` period from the pin, the output delay of the AXI outputs included, and the scan shift SDC by one shift period, that mode's output delay included (Port budgets). Neither checks hold on it. In the top the path runs from the source of ``axi_rst_n`` through the block to the registers of the AXI master that take the two valids. The block's bound starts at its pin, so the top must time the whole path, its own wire to the pin included, with a bound of its own where the reset is not launched by a clock edge. The fall can reach the master at any time in the cycle, so the master must be reset by the same ``axi_rst_n``, as the AXI protocol has one reset for both ends of an interface.

Scan
----

The block has full scan in 16 chains of ``SDFHx1`` flops. The chains are stitched after placement and stitched again, leaf by leaf of the clock tree, once the tree is built, so their order changes with every build. The final order is written into ``build/shrimp_mrn/4_cts_scan_chains.txt``, and test patterns must be generated from that file of the delivered build.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 15
   * - scan flops
     - 8,069, chains 0 to 4 of 505 flops and 5 to 15 of 504 (runs A and B)
   * - not scanned
     - the four reset synchronizer flops
   * - ``scan_en``
     - 1 selects the scan input of every scan flop
   * - ``test_mode``
     - 1 opens every clock gate (56 in runs A and B) through its test enable and holds both synchronized resets inactive
   * - shift
     - 10 ns (100 MHz), every input and output budgeted 2.5 ns against ``clk``
   * - functional mode
     - ``scan_en``, ``test_mode`` and ``scan_in`` tied low. ``scan_out`` is forced low whenever ``test_mode`` is low

In runs A and B ``make check-scan`` shifted 1,074 random bits through every chain of the routed netlist in the order of that file and found every bit, and ``scan_out`` low within 16 cycles of ``test_mode`` falling.

Port budgets
------------

The block's SDC gives each port a delay outside the block, counted from the mean clock arrival at the block's registers, with 40 ps of setup uncertainty. The inside column is what the block keeps for itself, and the parent must meet the outside figure. Inputs are assumed to be driven by ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. The path from ``axi_rst_n`` to the two valids is a maximum delay from the pin with the output delay included, which the timer takes without uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ns)
     - inside (ns)
   * - ``rn_`` inputs
     - ``clk``
     - 0.50
     - 0.71
   * - ``fb_`` inputs
     - ``clk``
     - 0.55
     - 0.66
   * - ``ls_vd_`` inputs
     - ``clk``
     - 0.68
     - 0.53
   * - ``ov_`` outputs, ``rn_ready``
     - ``clk``
     - 0.60
     - 0.61
   * - ``ls_rp_`` outputs, ``ls_vd_ready``
     - ``clk``
     - 0.68
     - 0.53
   * - ``axi_clk_en``
     - ``clk``
     - 1.00
     - 0.21
   * - AXI4-Lite inputs and outputs
     - ``clk_axi``
     - 1.00
     - 1.46
   * - ``axi_rst_n`` to ``axi_bvalid`` and ``axi_rvalid``
     - ``clk_axi``
     - 1.00
     - 1.50
   * - every port in ``scan_shift``
     - ``clk``
     - 2.50
     - 7.46
   * - ``axi_rst_n`` to ``axi_bvalid`` and ``axi_rvalid`` in ``scan_shift``
     - ``clk``
     - 2.50
     - 7.50

Views and Liberty models
------------------------

The Liberty models and the LEF abstract are committed in ``views/`` (``shrimp_mrn.lef``, ``shrimp_mrn_SS.lib``, ``shrimp_mrn_TT.lib``, ``shrimp_mrn_FF.lib``). They are written by ``make views`` (``flow/views.tcl``) from the final database of a ``make signoff`` run, and the parent can take them from the checkout without building the block. Every ``make signoff`` builds them again, and the sign-off's rebuilt check compares the committed copies with those just built, the Liberty figures within 1% or 0.5 ps. The committed views are those of runs A and B, the runs that give the figures of these notes. The closure run came before the views were committed, so its rebuilt check had nothing to compare and was not applicable.

The GDS, the netlist, the SPEF and the SDC of each mode are too large to commit. ``make handoff`` builds the block to GDS and writes them into ``build/shrimp_mrn/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - where
     - contents
   * - LEF abstract
     - ``views/``
     - outline, signal pins on M5, supply pins on M7, obstructions on every occupied layer
   * - Liberty, SS, TT and FF
     - ``views/``
     - timing model of the block at each corner, each written in a session of its own corner from the final database, its SPEF and the functional SDC with the tree built
   * - GDS
     - ``build/shrimp_mrn/handoff/``
     - the routed block on the reduced stack, with empty cells for the ten macros
   * - netlist
     - ``build/shrimp_mrn/handoff/``
     - the final Verilog netlist, with scan and the clock tree
   * - SPEF
     - ``build/shrimp_mrn/handoff/``
     - parasitics of the final database
   * - SDC, ``func`` and ``scan_shift``
     - ``build/shrimp_mrn/handoff/``
     - the block's constraints for each mode, as the timer read them, without port drivers and loads

Every arc of the Liberty models but two is related to ``clk`` and includes the block's clock tree (``min_clock_tree_path`` and ``max_clock_tree_path`` at the ``clk`` pin), so the parent times the model with a propagated clock at the pin and no separate latency. Inputs carry setup and hold checks and outputs clock-to-output arcs. The arcs of the AXI4-Lite ports are related to ``clk`` as well, because ``clk_axi`` is every second rising edge of ``clk`` as ``axi_clk_en`` selects it, and the parent must time them on those edges. The reset inputs carry a setup check only, from the one-period bound of the SDC. The two exceptions are the combinational arcs from ``axi_rst_n`` to ``axi_bvalid`` and ``axi_rvalid`` (Resets). There are no arcs for ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, which are constant in the functional SDC, nor for the inputs that the block does not read or outputs that it holds constant (``axi_wdata[31:7]``, ``axi_wstrb[3:1]``, ``axi_bresp[0]``, ``axi_rresp[0]`` and the six store-address bits of the verdict lanes). The parent times the scan ports against the budgets above, which the hand-off SDC also carries. No port arc passes through an SRAM macro. The macros have a typical timing view only, and the header of each model marks every figure through them as an estimate.

In runs A and B ``make check-views`` passed 39 items: the ports of the netlist, SPEF, LEF and Liberty models against the RTL top, the LEF outline and layers against the GDS, and the setup, hold and clock-to-output figures of each model against the block's own timing report at its corner, within 1% or 5 ps.

Power
-----

The block's grid ends in M7 straps, and the static drop analysis fed it at the chip's bumps as the floorplan assumes them. The requirements give no bump pitch, so chip integration must confirm this array or have the drop analysed again on the real one.

.. list-table::
   :header-rows: 1

   * - rail
     - pitch
     - pad
     - first pad centre (die coordinates)
     - pads over the block
     - feed points
   * - VDD
     - 50 um
     - 16 um on M7
     - (4.752, 2.160), the core's lower-left corner
     - 18 (6 x 3)
     - 208
   * - VSS
     - 50 um
     - 16 um on M7
     - (29.752, 27.160), offset by 25 um both ways
     - 10 (5 x 2)
     - 150

The pitch and pad are ``BUMP_PITCH`` and ``BUMP_PAD`` in ``flow/config.mk``. ``flow/bumps.tcl`` takes every M7 strap of the pad's rail that the pad overlaps, edge included, and sets feed points 4 um apart along the strap within the pad. It writes them into ``build/shrimp_mrn/reports/6_final_power_sources.toml``, and the ``[power]`` table of ``signoff/shrimp_mrn.toml`` holds a copy. The pad and feed-point counts in the table are those of the analysis in runs A and B.

The limit of 3% of 0.7 V (21 mV) per rail covers the block's grid and the chip's grid together, since their drops add. The chip's grid from the bump to the block's M7 straps must stay within what the block leaves.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop
     - worst place
     - left for the chip's grid
     - source
   * - VDD
     - 1.89% (13.2 mV)
     - ``u_store_site.g_bank[0].u_sram.u_macro``
     - 1.11% (7.8 mV)
     - runs A and B, sign-off
   * - VSS
     - 1.53% (10.7 mV)
     - ``u_store_site.g_bank[1].u_sram.u_macro``
     - 1.47% (10.3 mV)
     - runs A and B, sign-off

The power of the sustained workload run (``test=workload``, 4,800 micro-ops per microsecond) at TT:

.. list-table::
   :header-rows: 1

   * - group
     - one instance
     - 128 instances
     - source
   * - total
     - 77.45 mW
     - 9.91 W
     - runs A and B, sign-off
   * - macros (estimate)
     - 58.9 mW
     - 7.54 W
     - runs A and B, sign-off
   * - clock tree
     - 6.4 mW
     - 0.82 W
     - runs A and B, sign-off
   * - registers
     - 6.4 mW
     - 0.81 W
     - runs A and B, sign-off
   * - other logic
     - 5.8 mW
     - 0.74 W
     - runs A and B, sign-off

The macro figure is the macros' Liberty power plus the 4 mW per 256x64 and 2 mW per 256x32 macro that the requirements give, so it is an estimate, and so is the drop that rests on it. The activity comes from a simulation without cell delays, so glitch power is not included.

Reduced-stack kit
-----------------

The block is built on the installed ASAP7 platform with M8, M9 and their vias removed. ``flow/kit/setup_kit.py`` writes the reduced views from ``$FLOW_HOME/platforms/asap7`` and copies nothing into the repository.

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - technology LEF
     - layers and vias V7, M8, V8, M9, V9 and Pad removed
   * - routing tracks
     - tracks of the removed layers dropped
   * - ``setRC.tcl``
     - RC of the removed layers and vias dropped
   * - extraction rules
     - layer count 7, every section above M7 dropped, M7 as the top layer
   * - KLayout technology and layer properties
     - GDS layers 75, 80, 85, 90 and 95 dropped from the layer map and the connections
   * - cell and macro LEF, Liberty, GDS
     - linked from the platform unchanged

It is run as:

::

    make kit
    make kit-qa kit-qa-fault

``make kit`` writes the views into ``build/kit/`` (``KIT_DIR``), with ``FLOW_HOME`` defaulting to ``/opt/orfs/flow``. The script can also be run alone as ``python3 flow/kit/setup_kit.py OUTPUT_DIR`` with ``FLOW_HOME`` set. It builds beside the old copy and swaps at the end, so a failed run leaves no partial kit. ``make kit-qa`` checks the views, and ``make kit-qa-fault`` feeds it three views that still hold M8 and expects each to be refused.

Neighbouring units
------------------

The renamer must report every physical register that it returns to its free list on ``rn_free_valid`` and ``rn_free_preg``, and must not release the data register of a store at the edge at which the store's group is accepted or at the two edges after it. The front end must send a fetch block at least three edges before the first group that reads its prediction and keep at most 16 fetch blocks between ``fb_`` and ``rn_``. The load-store unit must return the store's ``ov_cand`` as ``ls_vd_store_cand`` in each learn verdict, check every paired load by store identity, and withdraw the verdict of a load killed by a flush before the next edge. The core must not reuse a flushed ROB index before the replay of that index has left the block.

Release 1.1
-----------

Release 1.1 adds one control bit to release 1.0, ``CTRL.rsp_pair_disable`` (bit 2), as an ECO on release 1.0's routed database. Its files and targets named below are those of commit ``838ad92``, from which it is rebuilt. The figures in the sections above are release 1.0's. The ECO's sign-off passed on its second build (release 1.1's second ECO run record) and again in release 1.1's release run, with SIGNOFF PASS with the release bars and every goal met (Release 1.1 record).

Software
~~~~~~~~

``CTRL`` bit 2, reserved in release 1.0, now acts. While it is 1, loads, pops and rets with base RSP do not pair, so ``PAIRED`` counts fewer overrides. Everything else, the stack engine and stores with base RSP included, works as before. The reset value of ``CTRL`` stays 0x0000_0009, an AXI reset clears the bit and a core reset leaves it. Release 1.0 only said that reserved bits read as 0. They must now be written as 0, so a driver that writes ``CTRL`` with all ones, or with bits it did not read back, must clear bit 2 unless it means to turn RSP pairing off.

.. list-table::
   :header-rows: 1

   * - write of ``CTRL``
     - read back, release 1.0
     - read back, release 1.1
     - RSP pairing in release 1.1
   * - 0x0000_000D
     - 0x0000_0009
     - 0x0000_000D
     - off
   * - 0xFFFF_FFFF
     - 0x0000_000B
     - 0x0000_000F
     - off

The rule and the cases in which a write of the bit meets a group are in the interface document (Load pairing, rule 2, and Where requests meet).

Chip integration
~~~~~~~~~~~~~~~~

The ECO keeps the ports, pins, pin order and outline of release 1.0 and the placement of every one of its cells, and the ``frozen`` check of the ECO's sign-off holds it to that. The outline, pins, macro positions, clocks, resets, port budgets, supply pins and bump array above are the same for both releases, and so are the constraints of both modes. The ECO adds two scan flops, one in each of two chains that had 504 flops, so that 8,071 scan flops stand in seven chains of 505 and nine of 504. Test patterns for release 1.1 must be generated from its own chain list.

Every view of the block is written again for release 1.1 and kept beside release 1.0's, which stay as they are.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.0
     - release 1.1
   * - LEF abstract, Liberty at SS, TT and FF
     - ``views/``
     - ``views/eco1/``
   * - GDS, netlist, SPEF, SDC of each mode
     - ``build/shrimp_mrn/handoff/`` (``make handoff``)
     - ``build/eco1/shrimp_mrn/handoff/`` (``make eco1-handoff``)
   * - scan chain list
     - ``build/shrimp_mrn/4_cts_scan_chains.txt``
     - ``build/eco1/shrimp_mrn/scan_chains.txt``

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS at SS, ``func``
     - +4.848 ps (``axi_clk_en`` to ``u_clock_reset.axi_phase_q``)
     - +4.330 ps, the same path: the same cells and delays, with the tree's arrivals moved by 0.5 ps
   * - hold WNS at FF
     - +7.877 ps
     - +7.892 ps
   * - largest data slew at SS
     - 271.3 ps
     - 271.3 ps, the same pin
   * - mean arrival of ``clk`` and ``clk_axi`` at their registers, SS
     - 347.7 and 388.6 ps
     - 348.1 and 388.9 ps
   * - skew at the port registers of ``clk`` and ``clk_axi``, SS
     - 11.2 and 10.4 ps
     - 11.6 and 10.7 ps
   * - Liberty arcs against release 1.0's models
     - 
     - up to 9.9 ps at SS, 7.1 ps at TT and 5.6 ps at FF, on the setup constraint of ``rn_pos[13]``, whose net the ECO's route lengthened by 2.6 fF; the LEF abstract is unchanged

Release 1.2
-----------

Release 1.2 is a new implementation of the whole block with release 1.1's function (``CTRL.rsp_pair_disable`` acts as in release 1.1, see Release 1.1 above). It was released at ``d8cc62d`` by ``make signoff`` as one command on a clean checkout, ``make handoff`` and ``signoff run --release``, all SIGNOFF PASS with every goal and every own check (Release 1.2 record), and it is rebuilt from that commit by ``make signoff NUM_THREADS=6``; the figures in the sections above Release 1.1 are release 1.0's, and this section gives what changes for the chip team.

Outline, pins and LEF
~~~~~~~~~~~~~~~~~~~~~

The outline, the pin order and places, the macro places and orientations and the power grid are release 1.0's, and ``views/shrimp_mrn.lef`` is release 1.0's abstract, unchanged. The sign-off's rebuilt check compares it with the abstract that the release 1.2 build writes. A top that took release 1.0 or 1.1 takes release 1.2 with no change to its floorplan, pin assignment or power connection. The clocks, resets, port budgets, modes and the constraints of both modes are release 1.0's. The path from ``axi_rst_n`` to the AXI response valids in Resets and Port budgets above is release 1.3's.

Liberty models
~~~~~~~~~~~~~~

``views/shrimp_mrn_SS.lib``, ``_TT.lib`` and ``_FF.lib`` are release 1.2's, written by ``make views`` (``flow/views.tcl``) from the final database of the run named below. They hold the same cells, pins, arcs and tables as release 1.1's models in ``views/eco1/`` at ``838ad92``; only the values differ. ``runs/scripts/lib_diff.py`` compares two models table by table and gives the largest difference with its place:

``python3 runs/scripts/lib_diff.py OLD NEW --groups`` on release 1.1's models (``git show 838ad92:views/eco1/shrimp_mrn_SS.lib`` and the others) and release 1.2's, those of the full run's seventh pass, found the same 4,428 tables in the same places at each corner. The largest difference is 169.5 ps at SS, on the setup constraint of ``axi_awvalid``, and 120.0 ps at TT and 112.7 ps at FF, on the hold constraint of ``rn_free_preg[5]``. By port group, arc and table, in ps, release 1.2 minus release 1.1 (mean over every value of the group's tables; the output transitions moved by 3.5 ps at most and are left out). The table is written by ``python3 runs/scripts/lib_diff_table.py OLD NEW``, with OLD and NEW the models' paths without ``_SS.lib``:

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - table
     - tables
     - SS, largest / mean
     - TT, largest / mean
     - FF, largest / mean
   * - ``axi_*``
     - setup
     - ``fall_constraint``
     - 39
     - 169.5 / +97.9
     - 109.1 / +63.6
     - 75.0 / +44.5
   * - ``axi_*``
     - setup
     - ``rise_constraint``
     - 39
     - 91.1 / +54.0
     - 57.6 / +34.3
     - 42.6 / +26.4
   * - ``axi_*``
     - hold
     - ``fall_constraint``
     - 38
     - 144.5 / -89.5
     - 93.8 / -59.0
     - 65.9 / -41.9
   * - ``axi_*``
     - hold
     - ``rise_constraint``
     - 38
     - 118.7 / -45.7
     - 82.7 / -31.1
     - 60.9 / -24.3
   * - ``axi_*``
     - clock to output
     - ``cell_fall``
     - 39
     - 48.5 / -8.3
     - 33.7 / -7.9
     - 27.4 / -6.8
   * - ``axi_*``
     - clock to output
     - ``cell_rise``
     - 39
     - 56.9 / -9.1
     - 39.1 / -8.2
     - 30.0 / -6.9
   * - ``clk``
     - clock tree, late
     - ``cell_fall``
     - 1
     - 5.9 / -5.9
     - 7.6 / -7.6
     - 7.4 / -7.4
   * - ``clk``
     - clock tree, late
     - ``cell_rise``
     - 1
     - 4.5 / -4.5
     - 6.0 / -6.0
     - 6.1 / -6.1
   * - ``clk``
     - clock tree, early
     - ``cell_fall``
     - 1
     - 24.1 / -24.1
     - 12.5 / -12.5
     - 3.8 / -3.8
   * - ``clk``
     - clock tree, early
     - ``cell_rise``
     - 1
     - 15.2 / -15.2
     - 9.1 / -9.1
     - 3.7 / -3.7
   * - ``fb_*``
     - setup
     - ``fall_constraint``
     - 47
     - 116.5 / +86.2
     - 71.6 / +51.8
     - 46.7 / +32.6
   * - ``fb_*``
     - setup
     - ``rise_constraint``
     - 47
     - 80.5 / +49.9
     - 49.8 / +30.1
     - 33.2 / +19.3
   * - ``fb_*``
     - hold
     - ``fall_constraint``
     - 47
     - 111.6 / -81.5
     - 69.2 / -48.9
     - 44.7 / -30.6
   * - ``fb_*``
     - hold
     - ``rise_constraint``
     - 47
     - 75.0 / -45.4
     - 46.7 / -27.4
     - 31.2 / -17.4
   * - ``ls_*``
     - setup
     - ``fall_constraint``
     - 226
     - 112.9 / +63.2
     - 69.7 / +37.1
     - 45.1 / +22.1
   * - ``ls_*``
     - setup
     - ``rise_constraint``
     - 226
     - 82.1 / +29.9
     - 59.5 / +16.8
     - 47.4 / +9.7
   * - ``ls_*``
     - hold
     - ``fall_constraint``
     - 226
     - 108.7 / -60.2
     - 66.9 / -35.0
     - 43.2 / -20.9
   * - ``ls_*``
     - hold
     - ``rise_constraint``
     - 226
     - 71.2 / -27.7
     - 44.0 / -15.2
     - 29.4 / -8.7
   * - ``ls_*``
     - clock to output
     - ``cell_fall``
     - 19
     - 59.2 / +5.8
     - 39.2 / +4.7
     - 30.2 / +5.3
   * - ``ls_*``
     - clock to output
     - ``cell_rise``
     - 19
     - 52.1 / +5.0
     - 38.9 / +4.7
     - 32.4 / +5.6
   * - ``ov_*``
     - clock to output
     - ``cell_fall``
     - 180
     - 73.1 / -3.5
     - 52.3 / +0.6
     - 42.6 / +4.5
   * - ``ov_*``
     - clock to output
     - ``cell_rise``
     - 180
     - 66.4 / -4.3
     - 52.5 / +0.6
     - 45.1 / +4.7
   * - ``rn_*``
     - setup
     - ``fall_constraint``
     - 555
     - 150.0 / +75.1
     - 120.0 / +43.8
     - 112.7 / +25.6
   * - ``rn_*``
     - setup
     - ``rise_constraint``
     - 555
     - 137.2 / +43.6
     - 105.8 / +24.5
     - 91.4 / +13.9
   * - ``rn_*``
     - hold
     - ``fall_constraint``
     - 555
     - 152.2 / -71.8
     - 92.3 / -41.8
     - 55.9 / -24.7
   * - ``rn_*``
     - hold
     - ``rise_constraint``
     - 555
     - 128.5 / -40.6
     - 76.5 / -23.2
     - 48.5 / -13.3
   * - ``rn_*``
     - clock to output
     - ``cell_fall``
     - 1
     - 18.9 / +18.8
     - 14.1 / +14.1
     - 12.8 / +12.8
   * - ``rn_*``
     - clock to output
     - ``cell_rise``
     - 1
     - 11.2 / +11.2
     - 11.7 / +11.7
     - 12.4 / +12.4
   * - ``rst_*``
     - setup
     - ``fall_constraint``
     - 1
     - 0.5 / -0.5
     - 2.7 / -2.7
     - 5.2 / -5.2
   * - ``rst_*``
     - setup
     - ``rise_constraint``
     - 1
     - 0.3 / -0.3
     - 2.8 / -2.8
     - 5.2 / -5.2

What the chip team sees: the inputs' setup constraints grew and their hold constraints shrank by about as much, because the hold cells behind the input ports are now ``HB4xp67`` delay cells, which give more delay at SS for each ps of hold at FF than ``BUFx2``. The block still meets every port budget of the specification at SS with the constraints as they were (sign-off of the seventh pass, release 1.2 full run record, sixth and seventh passes); a parent that times the model sees the larger setup constraints against its own budgets. The clock-to-output arcs moved by -9.1 to +18.8 ps on the mean at SS (``rn_*`` the most), up to 73.1 ps on single ``ov_*`` outputs, whose cause was not analysed, and the clock tree paths at the ``clk`` pin grew shorter by 4.5 to 24.1 ps at SS. The reset inputs' setup constraints moved by under 1 ps at SS.

The models of the fifth pass, which stood in ``views/`` before, differ from the seventh pass's by up to 123.1 ps at SS (``lib_diff.py``, on the hold constraint of ``rn_free_preg[11]``), since the seventh pass's tree was built again.

Scan chains
~~~~~~~~~~~

The chains are stitched again leaf by leaf after the tree, as in release 1.0, so the order differs from release 1.1's. The spare flops are in no chain: 8,071 scan flops stand in sixteen chains. Test patterns for release 1.2 must be generated from its own chain list, ``build/shrimp_mrn/4_cts_scan_chains.txt`` after ``make cts``.

Spare cells and metal-only ECOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block carries 41 clusters of spare cells on a 25 um grid (the plan, Release 1.2, Spare cells). ``views/shrimp_mrn_spares.txt``, written by ``make spares-view`` (``flow/spares_view.tcl``) from the fifth pass's final database and written again, equal, from the seventh pass's, and its copy in ``build/shrimp_mrn/handoff/`` (``make handoff``) give each spare's instance, cell, place and orientation, and for each flop its clock leaf and the tree cells above it. The spare flops hang on ungated leaves of ``clk``, so a flop that a fix takes needs no clock change. A metal-only ECO takes spares from the nearest cluster: it disconnects the inputs it needs from the cluster's tie nets, connects them and the spare's output to the design, destroys the wires of every net it touched and routes them again among the wires that stay, as the eco stage routes its hold buffers (``flow/eco_route.tcl``). The base layers of every cell stay as they are. Each fix then goes through sign-off like any release.

Power and IR
~~~~~~~~~~~~

Sign-off figures of the seventh pass (release 1.2 full run record, sixth and seventh passes), which release 1.2's release run gave again (Release 1.2 record), against release 1.0's above and release 1.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power at TT, workload run
     - 77.48 mW
     - 77.40 mW (77.395, 5 uW under the goal)
   * - of it: macros (estimate), clock, registers, other logic
     - 
     - 58.88, 6.58, 6.46, 5.48 mW
   * - leakage
     - 
     - 1.37 mW
   * - static drop, worst rail
     - 
     - 1.89% (13.2 mV), within the 3% that the block and the chip's grid share
   * - cell area
     - 8,939.8 um2
     - 8,756.9 um2, 574 spare cells included

The bump array, feed points and the split of the drop limit between the block and the chip's grid are release 1.0's (Power above). The spare cells take 0.08 mW, nearly all of it in the 82 spare flops' clock pins (sign-off's power of each instance, second pass). A spare that a metal-only ECO takes into use adds its own switching.

Release 1.3
-----------

Release 1.3 is release 1.2's implementation run again from RTL with two changes of function, and it keeps release 1.2's outline, pin order and places, macro places, power grid and spare-cell field, so ``views/shrimp_mrn.lef`` stays release 1.0's abstract and a top that took release 1.2 takes release 1.3 with no change to its floorplan, pin assignment or power connection. It was released at ``61f66c7``. Its release run, ``make signoff`` on a clean checkout followed by ``make handoff`` and ``signoff run --release``, passed and built every database, the scan chain list and every view equal byte for byte to those of its full run, so ``views/`` holds the release's Liberty models and spare-cell view and the full run's figures are the release's (Release 1.3 record). What changes for the chip team:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - ``axi_bvalid`` and ``axi_rvalid`` when ``axi_rst_n`` falls
     - low from the second ``clk_axi`` edge after the fall, with the ready outputs
     - low from the fall, between edges (Resets)
   * - constraints and timing of the top
     - as in Port budgets, without the reset path
     - a maximum delay from ``axi_rst_n`` to the two valids in each mode (Resets, Port budgets)
   * - a training access and a fetch read of one bank
     - a training write takes its bank two edges after its read and displaces a fetch read there
     - the fetch read wins, and training takes a bank from a fetch read only at a wait limit (interface document, Bank arbitration)
   * - ``DISPLACED``
     - rises whenever a training write meets a fetch read of its bank, and at a training read's wait limit
     - rises only where training takes a bank at a wait limit
   * - ``ls_vd_ready`` outside reset and the clear
     - low for at most 17 edges in a row
     - the same
   * - scan chains
     - 8,071 scan flops
     - 8,203 scan flops in sixteen chains of 512 to 513, for the pending training writes, the predictor's write row and the shift register of the wait limits, so test patterns must come from release 1.3's own chain list

The registers, their addresses and reset values and the verdict and replay protocol are unchanged. The Liberty models are written by ``make views`` as before. The models of release 1.3 carry a combinational arc from ``axi_rst_n`` to each of the two valids at SS, TT and FF. ``make check-views`` compares setup, hold and clock-to-output figures and no arc from an input to an output, so those arcs are not checked against the netlist, and a parent can time the path with the bound in Port budgets instead.

Not checked
-----------

The following were not run or are open:

- Margins are thin in runs A and B. Setup slack at SS is +4.8 ps on ``axi_clk_en`` and +52.1 ps at every other endpoint, hold slack is +7.9 ps at FF, and data slew is 271.3 ps against 320 ps at SS.
- The routed skew of ``clk`` (44.3 ps at SS) rests on the eco stage's clock trim, because the tree is built on one wire capacitance per micron.
- The macros are black boxes. DRC and LVS took them as their LEF pins, their timing has a typical view only and their power is an estimate.
- The kit has no antenna rules, so antennas were not checked.
- The IR analysis is static, with ideal supplies at the assumed feed points. Dynamic drop and electromigration were not analysed.
- Timing has no crosstalk analysis.
- Only scan shift is constrained and simulated. Capture timing, test patterns and fault coverage were not produced.
- The Liberty models were compared with the block's own timing (``make check-views``) and not with timing of the flat block in a parent. They carry no scan arcs.
