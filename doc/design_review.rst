Shrimp-MRN design review
========================

The plan was reviewed before design work in three independent passes, each given only the requirements and the plan. One pass worked ordinary operation through the plan, one worked limits, errors and mode changes, and one recomputed the budgets. Each finding below was shown with a failing case and fixed in the plan before the RTL was written. The last column names the test or run that covers the fix. The closure run is ``make signoff`` on a clean checkout of ``3b4d425``, the run of the run records that signed the block off. Every testbench run named below (``test=...``) passed in the closure run on the RTL and, in the gate-level check, on the synthesised and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A load pairs with a younger store of its own group. With a depth of 32, a load in slot 0 predicted at distance 31 reads the entry that a store in slot 2 of the same group overwrote, so the load is renamed to data that depends on itself.
     - serious
     - A prediction is used only when its distance plus the candidate stores in later slots of the group is less than the depth.
     - ``test=pairing`` (distance plus later stores against the depth, with the load in every slot) and ``test=protocol`` (``no_rule3``)
   * - 2
     - A second overflow in one group gets no sync. With a carried delta of +2040, five pops and then ``ret 2032``, slot 0 overflows and restarts, slot 5 overflows again and its delta wraps to -2016.
     - serious
     - Adjustments over 256 bytes are not absorbed: the slot gets a sync, updates RSP itself, and the delta is 0 after it. After one restart the rest of a group moves the delta by at most 1,536 bytes.
     - ``test=stack`` (carried delta up to +2040, overflow then ``ret 2032``, the same below zero, exact limits)
   * - 3
     - A non-stack write of RSP does not reset the delta. After ``mov rsp, rbp`` the pop and ``ret`` of an epilogue get a delta of -8 and load the wrong words.
     - serious
     - The slots after a non-stack RSP write take their delta from that slot and ignore the carried delta, with no sync.
     - ``test=stack`` (frame-pointer prologue, epilogues with ``mov rsp, rbp`` and ``lea rsp``)
   * - 4
     - One fetch block per group caps throughput. Straight-line blocks of 16 micro-ops give groups of 6, 6 and 4, which is 4.27 G micro-ops/s.
     - serious
     - A group names two fetch blocks with a select per slot, and the prediction buffer has two read ports.
     - ``test=workload``, whose groups span two fetch blocks: ``bench_throughput_muops`` 4,800 in the closure run (goal 4,800). ``test=pairing`` also checks predictions through ``rn_fb_id_next``
   * - 5
     - The fetch port accepts transfers in reset. A fetch block sent in the cycle after ``rst_n`` rises is dropped, and its group reads a stale prediction-buffer entry.
     - serious
     - ``rn_ready`` also qualifies ``fb_`` transfers, and the prediction buffer's valid bits are reset.
     - ``test=reset_core`` (a live prediction-buffer entry before the reset, then a fetch block and a group waiting at release and accepted at the first edge)
   * - 6
     - A core reset stops the AXI clock. The phase register takes the core reset, the clock gate closes, and an AXI read of a counter during the reset hangs instead of returning ``SLVERR``.
     - serious
     - The phase register has no reset.
     - ``test=reset_core`` (AXI reads and writes through the core reset)
   * - 7
     - The candidate sequence number and the store-file index use different moduli when the depth is not 32. With a depth of 24, a pair that straddles the wrap learns distance 43 and never pairs.
     - minor
     - The sequence number is a free-running 6-bit count kept apart from the write pointer.
     - ``make store-file-test``, the unit test of ``mrn_store_file`` at depths 24, 32 and 40 across both wraps, in ``make ci``. It is not part of ``make signoff``
   * - 8
     - The north pins do not fit at every fifth M5 track. 1,100 pins need 264 um, and the renamer's 713 pins did not fit a 70% share once the M5 straps are counted.
     - serious
     - Pins on every fourth M5 track (0.192 um), and the edge split by pin count with 74% for the renamer.
     - ``make check-floorplan`` in CI and ``make check-floorplan-final`` in the closure run: pin sides, order, track and spacing (``pins.*``)
   * - 9
     - The 144 south pins do not fit a 20 um gap in the macro row.
     - minor
     - The gap is about 32 um, and the slack of the row goes to the channels.
     - ``make check-floorplan`` in CI and ``make check-floorplan-final`` in the closure run: central gap 32.26 um, 144 pins on the south edge in order
   * - 10
     - An epoch wrap misses stores written in the same cycle. Stores with epoch 4095 land at the edge at which the next group wraps the epoch, and stay valid until the epoch comes round again.
     - minor
     - The invalidation is made when the wrapping group writes the store file and covers the entries already written and the group's own stores with that base.
     - ``test=epoch_wrap`` (stores in flight at the wrap, every entry held at the wrap)
   * - 11
     - The kit's macro models OR the write data into the row and drive X without chip enable, so the clear after reset leaves X in every row and the four-state check fails.
     - minor
     - The project keeps its own simulation model of each macro, in which a write replaces the row.
     - ``make check-4state`` on the RTL in CI, ``make check-4state-netlist`` and ``make check-4state-final`` in the closure run, and the gate-level check of sign-off in the closure run

The budget pass found the two loops, the store-file read, the SRAM read path, the port budgets and hold at the SRAM pins within the period at SS by estimate. It could not check the static drop because the plan gave no strap size. The plan then gave a starting strap size. The budgets are covered by sign-off in the closure run, with extracted parasitics: setup +0.8 ps at SS (``axi_clk_en`` to the AXI phase register), hold +5.3 ps at FF (at a predictor macro's write-data pin) and a static drop of 1.89% (VDD) and 1.53% (VSS). The arcs through the SRAM macros rest on their typical view, so the figures on those paths are estimates.

A second review read the plan against the requirements again, after the RTL was written, and reported the five cases below without running anything. The design as it stood followed the plan's wording in all five, so every case held. Each was fixed in the interface document, the reference model and the RTL, and written as a directed test against the fixed specification. The stack test was also run on the earlier RTL and failed there.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - A store-file entry outlives its data register. After ``mov [rbp-8], rax`` with data in P7, a later write of rax retires and P7 is given to rcx. ``mov rdx, [rbp-8]`` still matches the entry and receives P7, rcx's value, and an address check in the load-store unit confirms the pair.
     - serious
     - The renamer reports released registers on six lanes (``rn_free_valid``, ``rn_free_preg``). Entries holding a released register are invalidated, and a load in flight does not pair with a register released up to the edge of its override.
     - ``test=release`` (releases at every edge from the store's write to the load's override, reuse by a later store) and ``test=protocol`` (``identity_verdict``)
   * - 13
     - Pairing ignores the access size. ``movzx ecx, byte [rbp-8]`` after ``mov [rbp-8], rax`` receives the whole 64-bit register, and ``mov ecx, [rbp-8]`` after ``mov [rbp-8], eax`` keeps the upper half that it must clear.
     - serious
     - Only 8-byte accesses are pairable, so narrow stores are never candidates and narrow loads never pair.
     - ``test=release`` (every store size before every load size on one key, push and pop, a narrow store at a store-site position)
   * - 14
     - The RSP delta of a slot with a sync serves two meanings. With a carried delta of -2048 and a push in slot 0, the renamer needs -2048 for the sync and 0 for the push, and one field gave 0, so RSP was left 2,048 bytes wrong.
     - serious
     - ``ov_rsp_delta`` is the delta before the slot and its sync. The sync adds it to RSP, and the slot is then renamed with a delta of 0.
     - ``test=stack`` (overflow, RSP read and large ``ret`` in every slot after a carried delta, with the renamer's RSP tracked from the overrides)
   * - 15
     - The load-store unit cannot tell a candidate store. ``store_cand`` must come back with each learn, but no output marks a candidate, so a unit that ties it low never teaches a distance and one that ties it high never marks a store site.
     - serious
     - Each override carries ``ov_cand``, which the load-store unit keeps with the store's ``csn`` and returns as ``store_cand``.
     - ``test=workload``, ``test=random``, ``test=reset_core`` and ``test=reset_axi``, whose load-store models take ``store_cand`` from ``ov_cand``. ``test=release`` checks ``ov_cand`` for every access size
   * - 16
     - A reset assertion reaches synchronous-reset flops at any time. ``axi_rst_n`` falling just before a ``clk_axi`` edge can reset some enable and threshold bits and not others while the core runs on, and ``rst_n`` alone can change the counter-read error in the middle of an AXI read.
     - serious
     - Each reset passes through two plain flops in its own domain for assertion as well as release, and the ready outputs and the counter-read error come from the synchronized resets.
     - ``test=reset_core`` and ``test=reset_axi`` (the assertion edge, the outputs and the first accesses), and the crossing check of sign-off in the closure run (two reset crossings, none unlisted)

Release 1.1
-----------

The plan's section on release 1.1 was reviewed once before work on the ECO began, in one independent pass that had the requirements, the plan and the released repository. It worked cases through the change in ordinary operation, at limits and mode changes, and against the budgets, and reported the five cases below. Each was checked against the run records and fixed in the plan. The last column names the check that covers each fix. The ECO's first sign-off and own checks ran them all (release 1.1's first ECO run record): each passed, and the sign-off failed only on slew at SS, which no finding concerns. The second build, with inverters of the ECO's own and repeaters, passed sign-off and the own checks (release 1.1's second ECO run record).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The ECO's route cannot meet its goals. The eco stage's hold route routes again every net within 3 um of a new cell (1,304 nets for 9 hold buffers on run 3). Every incremental detailed route tried on this block stopped on ``DRT-1231`` at a pin that no change touched, on the ``HOLD_MARGIN=10`` trial at ``u_group.s2_static_sync[2]``, beside the stage 1 gates of this change. The full route that the eco stage falls back to cost 9.1 ps of setup at SS, against release 1.0's +4.8 ps.
     - serious
     - The ECO routes only the touched nets and what the router must rip up to reach them, with no full-route fallback. The cause of ``DRT-1231`` on untouched pins is found and fixed. New cells keep 3 um from the ``axi_clk_en`` path, the ``clk`` root and the AXI clock gate. ``nets_rerouted`` is at most 1,000.
     - the ECO's run record (nets routed, route time, the ``DRT-1231`` diagnosis), and the ``frozen``, ``slack`` and ``goals`` checks of the ECO's sign-off
   * - 18
     - The scan chains go out of balance and nothing checks them. Chains 0 to 4 have 505 flops and 5 to 15 have 504. A new flop on a 505-flop chain, or both new flops on one chain, leaves one chain two flops longer than another, and ``check-scan`` would shift through release 1.0's chain list, which the ECO does not rewrite.
     - serious
     - Each new flop joins a different 504-flop chain, after a flop of its own clock leaf. The ECO writes its own chain list, and ``make signoff`` runs the own checks on the ECO's database with it.
     - ``check-scan`` and ``check-floorplan-final`` on the ECO's database (``eco1-checks`` in ``make signoff``)
   * - 19
     - The goals lie beyond what the flow delivers. The new ``CTRL`` flop has the hold structure of ``cfg_pair_enable`` (+15.7 ps at FF in release 1.0, after the 15 ps repair of the tree and global-route stages), and a repair to the eco stage's 5 ps read +3.6 ps at FF once routed and extracted on run 3. A setup goal of +4.8 ps leaves 0.05 ps against release 1.0's recorded +4.848 ps.
     - moderate
     - Hold on the new paths is repaired to 15 ps in a session with FF alone. The goals are ``setup_slack_ns`` at least 0.004 and ``hold_slack_ns`` at least 0.005.
     - the ``goals`` and ``slack`` checks of the ECO's sign-off
   * - 20
     - The sign-off configuration fails as first written. Sign-off leaves fillers out of the ``frozen`` comparison, so an exception for fillers matches nothing and fails as listed, and ``record`` finds no rows under the ECO's name in ``runs/signoff.csv``.
     - moderate
     - No exception, and ``cells_removed`` is 0. One ``signoff run --record`` of the ECO is committed.
     - the ``frozen`` and ``record`` checks of the ECO's sign-off
   * - 21
     - Release 1.0's writes of bit 2 change meaning. ``test=axi`` writes 0xFFFF_FFFF to ``CTRL`` and expects 0x0000_000B, but on release 1.1 that write disables RSP pairing and reads back 0x0000_000F. With the patched RTL used only as the reference of equivalence, the ECO's gate-level check and its ``rtl`` check would fail on ``axi_rdata[2]``.
     - moderate
     - The interface document says that bit 2 now acts and that reserved bits must be written 0, the integration notes name the change for software, and the ECO's design file names the patched RTL, model and testbench.
     - the ECO's bench on the RTL and, in the gate-level check, on the synthesised and final netlists, with ``test=axi`` expecting 0x0000_000F and the directed tests of bit 2

Release 1.2
-----------

The plan's section on release 1.2, a new implementation of the whole block with release 1.1's function, fewer hold cells and spare cells, was reviewed once before work began, in one independent pass that had the requirements, the plan and the released repository. It worked cases in ordinary operation, at limits and mode changes, and against the budgets, and checked each fault against the run records and the kit's Liberty files. The five cases below were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The post-route hold repair misses the hold goal. With the pre-route margin lowered, the eco stage repairs what routing leaves at its 5 ps margin on estimated parasitics. On the closure's run 3 such a repair read +5.1 ps in its session and +3.6 ps at FF once routed and extracted, under the goal of +5 ps.
     - serious
     - The eco stage's hold margin is the goal and the measured drop from its estimate to the extracted block, at least 10 ps (``ECO_HOLD_MARGIN``).
     - the hold-margin trial's record, and the ``slack`` check and hold goal of sign-off
   * - 23
     - The incremental route was shown on scan-enable pins only. Release 1.1 routes the scan-enable nets again with its own, but the 10 ps margin trial of release 1.0 stopped on ``DRT-1231`` at a D pin (``u_group.s2_static_sync[2]``), and a lower margin puts eco buffers into every run, so one such stop ends the release build.
     - serious
     - The first run at the lower margin takes its eco buffers through the incremental route to sign-off. A new ``DRT-1231`` is diagnosed at its cause. The full-route fallback is no longer part of the eco stage, and a run that needed it would be a listed miss with its cost in setup.
     - the hold-margin trial's record (route log, nets routed again, minutes)
   * - 24
     - The scan reorder is already spent as a lever. The tree stage has stitched the chains leaf by leaf since the closure (11,637 hold cells down to 8,826), so the 2,970 scan-link cells left come from the margin and from clock-to-Q against hold time and 10 ps, and a target of 4,000 rests on delay cells that no run had measured.
     - serious
     - The reorder is not counted on again. The margins per class and the cell target are confirmed by a trial with the kit's delay cells, taken to routed and extracted hold, before the full run.
     - the hold-margin trial's record (hold cells by class after each stage, routed hold at FF), ``make check-hold-cells``
   * - 25
     - The ``axi_clk_en`` setup goal has 0.33 ps in hand. Release 1.1 read +4.330 ps. The respin builds the tree again and changes the hold cells, the path's setup moves by about 1 ps for each ps of clock arrival, and delay cells cost 2.0 to 2.2 ps at SS for each ps that they give at FF, against 1.7 to 1.9 for ``BUFx2``.
     - serious
     - The path's hold is met with ``BUFx2`` of the first flavour or SLVT, never with delay cells, and a run in which the flow reads the path under +12 ps at SS at global route is not routed.
     - ``reports/5_1_grt_phase.txt`` and the stop of the global-route stage, and the setup goal of sign-off
   * - 26
     - Spare flops on the nearest leaf can be gated or on ``clk_axi``. The middle band holds 56-flop leaves behind the store-file entry gates, and the central gap holds the ``clk_axi`` registers. A spare flop there would be clocked only with an unrelated enable or at 400 MHz, and the tree stage hangs sinks on leaves after the tree is built.
     - serious
     - The spare flops are connected to ``clk`` before the tree is built, so that the builder places them on ungated branches of the register tree, and the spare view gives each flop's clock leaf.
     - ``make check-spares`` (count, spacing, open outputs, ties, keep-out, chains, and the clock of each flop, with four bad inputs)

Release 1.3
-----------

Release 1.3 changes the bank arbitration of the training path and the reset behaviour of the two AXI response valids. The change, as stated in *Shrimp-MRN interface* (Bank arbitration, Reset and clear) and first written in the RTL, was reviewed once in one independent pass that had the requirements, the two faults of release 1.2 that it answers, the changed interface, RTL and constraints, and the plan. The pass drove the RTL with a loop of fetch blocks at one block per edge and both verdict lanes held valid, counted the displaced reads of each block over the last 100 passes, and timed the unplaced netlists at SS. The five cases below were fixed before the layout run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - A loop of nine fetch blocks that all read one bank is still locked out of its training. With sustained training of that bank every access is made at the wait limit, and the accesses recur every 9 edges, so the same block is displaced in 100 of 100 passes, on the store-site table and on the predictor alike.
     - serious
     - A 7-bit shift register lowers both limits by one edge at pseudo-random edges, so the forced accesses have no fixed spacing. The same drive then displaced each block of a 9-block loop in 10 to 28 of the last 100 passes, and the ready bound stayed at 17 edges.
     - ``test=train_loop``, the reference model's displacement check, and ``training_pipeline.m`` (either limit at each edge)
   * - 28
     - The interface claimed that training displaces no fetch read while its bank has a free edge among every eight. An 8-block loop with seven blocks on one predictor bank gave 111 displaced reads in 100 passes, because the next head's wait count rises while its predecessor's write is pending and it reaches its limit at the edge after that write.
     - moderate
     - The claim is removed. The interface says that a displacement happens only at a limit and why a head can reach its limit at the first free edge of its table.
     - ``training_pipeline.m`` (displacement only at a limit)
   * - 29
     - The no-write rule read as covering every operation that leaves its row unchanged, but a learn with ``store_cand`` = 1 that finds its way as it would write it is written.
     - minor
     - The interface names the four kinds that make no write and says that every other operation writes.
     - ``test=protocol`` and the reference model
   * - 30
     - The fetch compare entered the macros' address select. With the write's yield decided from the fetch request, the path from ``fetch_address_q`` to a predictor macro's ``addr_in`` grew from 409 to 535 ps on the unplaced netlist at SS.
     - moderate
     - Busy and the training address come from registers and the head alone, as in release 1.2. A pending write that yields loses the address select to the fetch read, and only its write enable sees the fetch request.
     - sign-off ``slack`` at SS on the macro pins
   * - 31
     - Two constraint comments said that each reset enters only the D pin of its synchronizer, which is no longer true of ``axi_rst_n``.
     - minor
     - The scan-shift comment names the gates of the two valids, the functional file gives them their own lines after the reset lines, and the new path has a maximum delay with its reason in each mode.
     - sign-off ``exceptions`` and ``sdc``
