Shrimp-MRN interface
====================

Shrimp-MRN sits beside the register renamer. For every slot of a six-slot rename group it returns a stack-pointer override and, for a load that is predicted to read a recent store, the physical register that holds the store's data. This document gives everything that is visible at the ports and registers, cycle by cycle, and is the reference for the testbench and the reference model.

Time is counted in rising edges of ``clk``. A transfer is accepted at edge *n* when its valid and ready are high just before that edge. Unless stated otherwise an output changes just after an edge and holds until the next one. The exceptions are ``axi_bvalid`` and ``axi_rvalid``, which also fall as ``axi_rst_n`` falls, in test mode too (Reset and clear).

Ports
-----

Per-slot fields are packed vectors with slot 0 in the low bits. Field ``x`` of slot *i* with width *w* is ``x[w*i +: w]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous assertion
   * - ``axi_clk_en``
     - in
     - 1
     - AXI clock phase, high in the core cycle before each ``clk_axi`` rising edge
   * - ``rn_valid``
     - in
     - 6
     - slot holds a micro-op
   * - ``rn_kind``
     - in
     - 6 x 4
     - micro-op kind, see below
   * - ``rn_reads_rsp``
     - in
     - 6
     - micro-op reads RSP explicitly
   * - ``rn_dest_valid``, ``rn_dest``
     - in
     - 6, 6 x 4
     - architectural destination register
   * - ``rn_base_valid``, ``rn_base``
     - in
     - 6, 6 x 4
     - base register of the memory access
   * - ``rn_indexed``
     - in
     - 6
     - address has an index register
   * - ``rn_disp``
     - in
     - 6 x 32
     - address displacement
   * - ``rn_size``
     - in
     - 6 x 2
     - access size, 2\ :sup:`size` bytes
   * - ``rn_imm``
     - in
     - 6 x 16
     - immediate of ``ret imm16`` (unsigned) and of an RSP adjustment (signed)
   * - ``rn_data_preg``
     - in
     - 6 x 8
     - physical register of a store's data
   * - ``rn_pos``
     - in
     - 6 x 4
     - position of the micro-op in its fetch block
   * - ``rn_fb_id``, ``rn_fb_id_next``
     - in
     - 4, 4
     - the two fetch blocks that the group may span
   * - ``rn_fb_sel``
     - in
     - 6
     - slot belongs to ``rn_fb_id_next`` (1) or ``rn_fb_id`` (0)
   * - ``rn_flush``, ``rn_flush_delta``
     - in
     - 1, 12
     - flush, and the RSP delta of the restored state
   * - ``rn_free_valid``, ``rn_free_preg``
     - in
     - 6, 6 x 8
     - physical registers released by the renamer, six lanes
   * - ``rn_ready``
     - out
     - 1
     - the block accepts ``rn_`` and ``fb_`` transfers
   * - ``ov_valid``
     - out
     - 6
     - override of a slot of a group accepted five edges earlier
   * - ``ov_sync``
     - out
     - 6
     - insert a sync micro-op before the slot
   * - ``ov_rsp_delta``
     - out
     - 6 x 12
     - RSP delta before the slot and its sync, two's complement
   * - ``ov_paired``, ``ov_preg``
     - out
     - 6, 6 x 8
     - load reads the data of physical register ``ov_preg``
   * - ``ov_csn``
     - out
     - 6 x 6
     - candidate sequence number of the slot
   * - ``ov_cand``
     - out
     - 6
     - the slot is a candidate store
   * - ``fb_valid``, ``fb_id``, ``fb_addr``
     - in
     - 1, 4, 42
     - fetch block and its address bits 47 to 6
   * - ``ls_vd_valid``
     - in
     - 2
     - verdict lane holds a verdict
   * - ``ls_vd_kind``
     - in
     - 2 x 2
     - 0 confirm, 1 mispair, 2 learn, 3 ignored
   * - ``ls_vd_rob``
     - in
     - 2 x 8
     - ROB index of the load
   * - ``ls_vd_load_addr``, ``ls_vd_load_pos``, ``ls_vd_load_csn``
     - in
     - 2 x 42, 2 x 4, 2 x 6
     - load's fetch block address, position and ``ov_csn``
   * - ``ls_vd_store_addr``, ``ls_vd_store_pos``, ``ls_vd_store_csn``
     - in
     - 2 x 42, 2 x 4, 2 x 6
     - store's fetch block address, position and ``ov_csn``
   * - ``ls_vd_store_cand``
     - in
     - 2
     - the store's ``ov_cand``
   * - ``ls_vd_ready``
     - out
     - 1
     - the block accepts verdicts on both lanes
   * - ``ls_rp_valid``, ``ls_rp_rob``
     - out
     - 2, 2 x 8
     - replay request for the load at ROB index ``ls_rp_rob``
   * - ``axi_*``
     - 
     - 106
     - AXI4-Lite slave on ``clk_axi``, 12-bit address, 32-bit data, no ``prot``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains; ``scan_out`` is low whenever ``test_mode`` is low

Micro-op kinds
--------------

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - memory access
     - stack adjustment (bytes)
   * - 0
     - other
     - none
     - 0
   * - 1
     - load
     - load
     - 0
   * - 2
     - store
     - store
     - 0
   * - 3
     - push
     - store
     - -2\ :sup:`size`
   * - 4
     - pop
     - load
     - +2\ :sup:`size`
   * - 5
     - call
     - store
     - -8
   * - 6
     - ret
     - load
     - +8 + ``imm`` (unsigned)
   * - 7
     - RSP adjustment (``add rsp``, ``sub rsp``)
     - none
     - ``imm``, sign-extended
   * - 8 to 15
     - other
     - none
     - 0

Kinds 3 to 7 are the stack kinds. The renamer gives push, pop, call and ret ``base_valid`` = 1 and ``base`` = 4 (RSP). A slot with ``dest_valid`` and ``dest`` = 4 is a non-stack RSP write, whatever its kind, and its own stack adjustment is then taken as 0. An access is pairable when ``base_valid`` is 1, ``indexed`` is 0 and ``size`` is 3 (eight bytes), because an override replaces the whole 64-bit register. The renamer gives call and ret ``size`` = 3. Fields that a kind does not use are ignored. A slot with ``rn_valid`` low has no effect on any state, and its override has ``ov_valid`` low.

Rename group and overrides
--------------------------

A group is accepted at edge *n* when ``rn_ready`` and any ``rn_valid`` bit are high and ``rn_flush`` is low. Its overrides appear on ``ov_`` just after edge *n* + 5 and hold for one cycle. ``ov_valid[i]`` equals the slot's ``rn_valid[i]``. Every field of a slot with ``ov_valid`` low is 0, and in a cycle with no override every ``ov_`` output is 0. A valid slot always carries its ``ov_sync``, ``ov_rsp_delta``, ``ov_csn`` and ``ov_cand``, and ``ov_paired`` and ``ov_preg`` are 0 unless it pairs. ``CTRL.pair_enable``, ``CTRL.rsp_pair_disable``, ``CTRL.all_stores`` and ``THRESH.pair`` are taken at the edge at which the group is accepted. A group sent together with ``rn_flush`` is ignored. The block accepts a group in every cycle.

Stack engine
~~~~~~~~~~~~

The block keeps a 12-bit signed RSP delta *D*, the difference between the true RSP and the RSP that the renamer last wrote, and a 32-bit stack offset *S*, the sum of every stack adjustment since RSP was last written by a non-stack micro-op. Both are 0 after reset. The slots of a group are taken in order 0 to 5, skipping slots with ``rn_valid`` low. For a slot with stack adjustment *a*:

1. ``ov_rsp_delta`` is *D* before the slot.
2. The slot gets a sync (``ov_sync`` = 1) when any of the following holds, and *D* is then taken as 0 for the rest of the slot:

   - ``reads_rsp`` is 1;
   - \|*a*\| > 256 (a large adjustment);
   - *D* + *a* lies outside -2048 to 2047 (an overflow).

3. *D* after the slot is 0 for a non-stack RSP write or a large adjustment, and otherwise *D* + *a*.
4. *S* after the slot is 0 for a non-stack RSP write, and otherwise *S* + *a*, modulo 2\ :sup:`32`.

For a slot with ``ov_sync`` = 1 the renamer first inserts a sync micro-op that adds ``ov_rsp_delta`` to RSP, and then renames the slot itself with a delta of 0. For a slot without a sync the RSP that the slot sees is the renamer's RSP plus ``ov_rsp_delta``. For example, with *D* = -2048 and a push of 8 bytes in slot 0, slot 0 carries ``ov_sync`` = 1 and ``ov_rsp_delta`` = -2048, the push stores at RSP - 2048 - 8, and *D* is -8 after it. A micro-op with a large adjustment updates RSP itself. After one sync in a group the rest of the group moves *D* by at most 1,536 bytes, so at most one overflow sync can occur in a group. A non-stack RSP write resets *D* without a sync.

Epochs and keys
~~~~~~~~~~~~~~~

Each of the 16 architectural registers has a 12-bit epoch, 0 after reset. Every slot with ``dest_valid`` adds 1 to the epoch of ``dest``, modulo 4,096. The base epoch of a slot is the epoch of its ``base`` after the writes of earlier slots in the group and before its own.

A pairable access has the key (base, base epoch, address offset). The address offset is ``disp`` when the base is not RSP. With base RSP it is *S* before the slot plus ``disp`` for every kind except push and call, which use *S* after the slot plus ``disp``. All sums are modulo 2\ :sup:`32`.

When a group's writes take the epoch of a register from 4,095 to 0, every store-file entry with that base register is invalidated when the group writes the store file, and every one of the group's own candidate stores with that base register is written invalid, including those after the wrapping write.

Candidate stores and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate store is a valid slot of kind store, push or call that is pairable and either has its store-site bit set (see the prediction buffer) or is accepted while ``CTRL.all_stores`` is 1. Its ``ov_cand`` is 1, and the load-store unit returns that bit as ``ls_vd_store_cand`` in the store's verdicts. The block keeps a free-running 6-bit candidate sequence number *C*, 0 after reset. The candidate stores of a group take the numbers *C*, *C* + 1 and so on in slot order, modulo 64. ``ov_csn`` of any valid slot is *C* plus the number of candidate stores in earlier slots of its group, so a candidate store reports its own number and a load reports the number that the next candidate store will take.

The store file holds the last *D* = 24 candidate stores. The depth is a design parameter (``STORE_DEPTH``), accepted from 24 to 40 and set to 24, and ``INFO`` reports it. Each entry holds a valid bit, base, base epoch, address offset and ``data_preg``. Its write pointer *W* counts modulo the depth and is 0 after reset. A group writes its candidate stores at *W*, *W* + 1 and so on, and both *W* and *C* advance by the number of candidate stores.

Load pairing
~~~~~~~~~~~~

A valid slot of kind load, pop or ret that is pairable gets ``ov_paired`` = 1 when all of the following hold:

1. ``CTRL.pair_enable`` is 1 when the group is accepted;
2. ``CTRL.rsp_pair_disable`` is 0 when the group is accepted, or the slot's ``base`` is not 4 (RSP);
3. the slot has a prediction with distance *d* (see the prediction buffer);
4. *d* plus the number of candidate stores in later slots of the group is less than the store-file depth;
5. the store-file entry at *W* + *k* - 1 - *d* modulo the depth, with *k* the number of candidate stores in earlier slots of the group and *W* the pointer before the group, is valid and has the load's key;
6. the entry's ``data_preg`` was not released at edges *g* + 3 to *g* + 5, where *g* is the edge at which the group was accepted (see Released registers).

``ov_preg`` is then that entry's ``data_preg``, else 0. The entry is read after the group's own candidate stores are written and before any later group writes, so a load may pair with an earlier store of its own group. Rule 4 keeps a load from reading an entry that a later store of its own group has overwritten.

Rule 2 acts on loads alone. A store, push or call with base RSP still becomes a candidate, takes its sequence number and is written to the store file whatever ``CTRL.rsp_pair_disable`` holds, and the stack engine, ``ov_sync``, ``ov_rsp_delta``, ``ov_csn``, ``ov_cand``, training, replay and the counters do not depend on it. A load that rule 2 stops gets ``ov_paired`` = 0 and ``ov_preg`` = 0, as a load without a prediction does, and ``PAIRED`` does not count it.

Released registers
~~~~~~~~~~~~~~~~~~

The renamer reports every physical register that it returns to its free list on ``rn_free_valid`` and ``rn_free_preg``, one register a lane. A lane is taken at edge *n* when its valid and ``rn_ready`` are high, whatever the other ``rn_`` inputs carry, flush included. Every store-file entry whose ``data_preg`` equals a register released at edge *n* becomes invalid at edge *n* + 1. A load whose entry holds a register released at edges *g* + 3 to *g* + 5 does not pair, so no override names a register that was released at or before the edge just after which the override is sent.

A register that a group accepted at edge *g* names as the data register of a store must not be released at edges *g* to *g* + 2. A renamer meets this without effort, because it releases a register only when a later writer of the same architectural register retires, long after the store's override. Under that rule a release never meets a candidate store that has not yet been written to the store file, and the block does not compare releases with stores in flight.

Flush
~~~~~

``rn_flush`` is accepted at edge *n* when ``rn_ready`` is high. Groups accepted at edges *n* - 4 to *n* - 1 are killed: their overrides are not sent (``ov_valid`` is low after edges *n* + 1 to *n* + 4), and they change no state after edge *n*. State that those groups changed at or before edge *n* keeps the change, with these exceptions, which take effect at edge *n* + 1: *D* is loaded from ``rn_flush_delta``, every store-file entry and every prediction-buffer entry becomes invalid, and fetch blocks accepted at edges *n* - 2 and *n* - 1 are discarded. The state updates of a group are made at these edges after its acceptance at edge *g*: *D*, *S* and the epochs at *g* + 2, the store file, *W* and *C* at *g* + 3. A fetch block accepted together with the flush is kept. The training queue and the predictor tables are not affected.

Fetch blocks and prediction
---------------------------

A fetch block is accepted at edge *f* when ``fb_valid`` and ``rn_ready`` are high. Its prediction-buffer entry ``fb_id`` is written at edge *f* + 3. A group must be accepted at edge *f* + 3 or later to read it, and the front end keeps at most 16 fetch blocks between ``fb_`` and ``rn_``.

Hashes
~~~~~~

With *a* = ``fb_addr`` (or a verdict's load or store address):

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - formula
   * - predictor set
     - 10
     - ``a[9:0] ^ a[19:10] ^ a[29:20]``
   * - predictor tag
     - 18
     - ``a[27:10] ^ {4'b0, a[41:28]}``
   * - store-site index
     - 9
     - ``a[8:0] ^ a[17:9]``
   * - store-site tag
     - 15
     - ``a[23:9] ^ a[41:27]``

Bits 26 to 24 of *a* (address bits 32 to 30) enter neither store-site value, so fetch blocks and store addresses that differ only in those bits share a store-site entry and its tag.

The store-site entry fills a 32-bit macro word with its valid bit, a 15-bit tag and the 16-bit mask, so the 33 bits of *a* from bit 9 up fold into two whole 15-bit fields, bits 23 to 9 and 41 to 27, and the three bits between them are left out. This is allowed because the store-site table is a hint. A false match can only make a store a candidate where none has paired before, and the load-store unit checks every pairing by store identity, so an alias costs prediction accuracy and never a wrong result. For the same reason the six store-address bits of the two verdict lanes that the hash leaves out are unread inputs of the block.

Tables
~~~~~~

The predictor has 1,024 sets of 4 ways. Set bit 0 selects the bank, bits 8 to 1 the row and bit 9 the half of the 64-bit row (bits 31 to 0 for 0). An entry is ``{valid, tag[17:0], load_pos[3:0], distance[5:0], confidence[2:0]}`` from bit 31 down. The store-site table has 512 entries. Index bit 0 selects the bank and bits 8 to 1 the row, and an entry is ``{valid, tag[14:0], mask[15:0]}``. Every entry is invalid after the clear that follows a core reset.

Prediction buffer
~~~~~~~~~~~~~~~~~

A fetch block's read finds, for each way *w* of its predictor set, ``hit[w]`` = valid and tag equal, with that way's load position, distance and confidence, and from its store-site entry the mask when the entry is valid and its tag equal, else 0. These are written to prediction-buffer entry ``fb_id`` with its valid bit set. A read that the clear or a training operation displaced (see below) writes ``hit`` = 0 for the table concerned (predictor) or a mask of 0 (store site).

A slot reads the entry of ``rn_fb_id`` or ``rn_fb_id_next`` as ``rn_fb_sel`` selects. With the entry invalid the slot has no prediction and no store-site bit. Its store-site bit is ``mask[pos]``. It has a prediction when some way has ``hit``, a load position equal to its ``pos`` and a confidence of at least ``THRESH.pair``. The lowest such way gives the distance.

Verdicts, training and replay
-----------------------------

Verdicts are accepted on both lanes at edge *v* when ``ls_vd_ready`` is high. Lane 0 is queued before lane 1. Kind 3 is dropped without effect.

A verdict need not be held while ``ls_vd_ready`` is low, and the load-store unit withdraws the verdict of a load that a flush has killed before the next edge. A learn carries the store's ``ov_cand`` as ``store_cand``, so that a candidate store teaches a distance and any other store marks its store site. The load-store unit checks every paired load by store identity and answers mispair when the youngest older store to the load's address is not the one that the pairing names. It need not compare data, because no override names a released register.

A mispair raises ``ls_rp_valid`` of its lane with ``ls_rp_rob`` = its ``rob`` just after edge *v* + 1, for one cycle. Replay does not depend on the queue or on ``CTRL.train_enable``. A mispair accepted in the flush cycle still raises its replay, and the core ignores a replay for a load that it has flushed. The core must not give that ROB index to a new micro-op before the replay has left, which holds when ROB entries are allocated from the overrides, since the first group after a flush sends its overrides six edges after the flush.

Kinds 0 to 2 enter an 8-entry training queue when ``CTRL.train_enable`` is 1 at edge *v*, and are dropped otherwise. ``THRESH.init`` is also taken at edge *v* and travels with the operation. An operation leaves the queue at the edge at which it reads, and its write is tracked outside the queue. ``ls_vd_ready`` is high when the queue held at most six operations after the last edge, the core is out of reset and the clear has finished. Outside reset and the clear it is never low for more than 17 edges in a row, a bound that follows from the arbitration rules below. A queued operation is applied by a read-modify-write of one table:

.. list-table::
   :header-rows: 1

   * - kind
     - table and index
     - change
   * - confirm
     - predictor, load address
     - the way with valid, equal tag and ``load_pos``: confidence + 1, at most 7
   * - mispair
     - predictor, load address
     - that way: confidence - 2, at least 0
   * - learn, ``store_cand`` = 1
     - predictor, load address
     - that way, else the lowest invalid way, else the lowest way of least confidence: valid, tag, ``load_pos``, distance ``load_csn - store_csn - 1`` modulo 64, confidence ``THRESH.init``
   * - learn, ``store_cand`` = 0
     - store site, store address
     - with valid and equal tag: set ``mask[store_pos]``, else the entry becomes valid with the tag and only that bit

Four kinds of operation make no write and take no bank after their read, because they would leave the row as it is: a confirm or mispair that finds no way, a confirm at confidence 7, a mispair at confidence 0, and a learn with ``store_cand`` = 0 whose entry is valid with an equal tag and already has ``mask[store_pos]`` set. Every other operation writes, including a learn with ``store_cand`` = 1 that finds its way already as it would write it.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank of each table is single-ported. A bank is one bank bit of one table, so predictor bank 0 and store-site bank 0 never conflict. A fetch block accepted at edge *f* reads one bank of each table at edge *f* + 1. The queue is applied in order, one operation at a time from its head, and each table has at most one operation in flight, from its read to its write. The head operation reads all ways of its row at edge *r*. It may read at *r* when every earlier operation of its table has read at *r* - 3 or before and has written before *r* or makes no write, and either no fetch block reads its bank at *r* or it has reached the read limit. The wait count is 0 when the operation becomes the head and rises by one at every edge at which it does not read. The earliest read of an operation queued at edge *v* is at edge *v* + 1, and a new head can read at the edge after its predecessor read when the predecessor trained the other table.

An operation that writes holds its new row from *r* + 2 and writes one macro row at the first edge from *r* + 3 on at which no fetch block reads its bank or it has reached the write limit.

The read limit is a wait count of 8, and the write limit is edge *r* + 8. A 7-bit shift register *L* lowers both by one at some edges, to a wait count of 7 and to edge *r* + 7, when ``L[0]`` is 1 just before the edge. *L* is 1 just after every edge at which the core synchronizer holds the reset, and at every other edge it becomes ``{L[5:0], L[6] ^ L[5]}``, a sequence of period 127. The lowered limits break the fixed spacing that forced accesses would otherwise keep where every fetch block of a loop reads one bank, so that the displaced reads of such a loop move from block to block instead of falling on the same blocks at every pass. A fetch read is displaced only by a training access at one of the limits. A read's wait count also rises while an earlier operation of its table holds it, so a head that waited on its predecessor's write can reach its limit at the first edge at which its table is free. A displaced read affects only its own table, and one fetch block can be displaced on both tables at one edge. Fetch blocks that a flush discards still read the tables, take part in arbitration and can be displaced. A fetch read of the trained row at any edge from *r* + 1 up to the write reads the row before the write.

Reset and clear
---------------

Each reset input is synchronized in its own domain by two flip-flops without an asynchronous clear, for assertion and release alike, and every other flip-flop of that domain sees only the synchronized reset. The synchronized reset is asserted just after the second rising edge of the domain's clock after the input falls, and released just after the second rising edge after it rises. A reset input must stay low for at least three rising edges of its domain's clock, and until then after power-up the outputs of that domain are unknown.

Let edge *p* be the second rising edge of ``clk`` after ``rst_n`` falls. ``rn_ready`` and ``ls_vd_ready`` go low just after edge *p*, so a transfer can still be accepted at edge *p*, and a group or fetch block accepted there is discarded with everything else in flight. Every state of the core domain takes its reset value at edge *p* + 1, and every other output of the core domain is 0 from then on. Let edge *k* be the second rising edge of ``clk`` after ``rst_n`` rises. ``rn_ready`` is high just after edge *k*, so the first transfer can be accepted at edge *k* + 1. The block then writes row *j* of every macro invalid at edge *k* + 1 + *j*, for *j* = 0 to 255. A fetch read at any of those edges is displaced. ``ls_vd_ready`` is high just after edge *k* + 256 when the queue allows, so the first verdict can be accepted at edge *k* + 257. A core reset returns *D*, *S*, the epochs, *W*, *C*, the store file, the prediction buffer, the training queue, the counters and the pipelines to their reset values, and leaves the AXI registers unchanged. While the core synchronizer holds the reset, an AXI read of a counter returns ``SLVERR`` with data 0, and other registers answer as usual.

An AXI reset alone returns the AXI registers to their defaults and the AXI interface to idle, and traffic on the other ports continues with the default settings. Let edge *b* be the second rising edge of ``clk_axi`` after ``axi_rst_n`` falls. ``axi_bvalid`` and ``axi_rvalid`` follow ``axi_rst_n`` itself and are low while it is low, from its fall on, between edges. While ``axi_rst_n`` is low, a response is dropped at a ``clk_axi`` edge at which its ready is high, and until edge *b* the ready outputs follow their usual rules. ``axi_awready``, ``axi_wready`` and ``axi_arready`` go low just after edge *b*, so no AXI transfer is accepted while the AXI domain is in reset, and a response still pending is dropped. The responses, ``CTRL`` and ``THRESH`` take their reset values at edge *b* + 1, so groups, fetch blocks and verdicts accepted at ``clk`` edges after *b* + 1 see the defaults. The ready signals rise again just after the second ``clk_axi`` edge after ``axi_rst_n`` rises.

In test mode both synchronized resets are held inactive, so that scan controls every other flip-flop.

AXI4-Lite registers
-------------------

``axi_clk_en`` is sampled at every rising edge of ``clk``, and ``clk_axi`` rises at edge *e* when ``axi_clk_en`` was high at edge *e* - 1. Driven high and low in alternate cycles, it makes ``clk_axi`` rise on every second edge of ``clk``. The AXI interface is timed on ``clk_axi``, and the edges below are ``clk_axi`` edges.

Write address and write data are accepted independently. ``axi_awready`` is high while no address is held and no response is pending, and ``axi_wready`` likewise for data. The write takes effect at the edge after both are held, and ``axi_bvalid`` rises at that edge. A read address accepted at edge *a* is answered at edge *a* + 1 with ``axi_rvalid``, and ``axi_arready`` is low while an address is held or a read response is pending. ``axi_wstrb`` is honored per byte. An address outside the map (0x00C is a hole), or one that is not 4-byte aligned, answers ``SLVERR``, a read answered with ``SLVERR`` returns data 0, and a write to a read-only register is ignored with ``OKAY``. A counter read answers ``SLVERR`` when the core synchronizer holds the reset at the edge that registers the read data.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - read-write
     - 0x0000_0009
     - 0 ``pair_enable``, 1 ``all_stores``, 2 ``rsp_pair_disable``, 3 ``train_enable``
   * - 0x004
     - ``THRESH``
     - read-write
     - 0x0000_0044
     - 2:0 ``pair``, 6:4 ``init``
   * - 0x008
     - ``INFO``
     - read-only
     - 
     - 31:16 0x4D52, 15:8 store-file depth, 7:0 1
   * - 0x010
     - ``GROUPS``
     - read-only, core
     - 0
     - groups accepted
   * - 0x014
     - ``PAIRED``
     - read-only, core
     - 0
     - overrides sent with ``ov_paired``
   * - 0x018
     - ``SYNCS``
     - read-only, core
     - 0
     - overrides sent with ``ov_sync``
   * - 0x01C
     - ``REPLAYS``
     - read-only, core
     - 0
     - replay requests raised
   * - 0x020
     - ``VERDICTS``
     - read-only, core
     - 0
     - verdicts queued
   * - 0x024
     - ``DISPLACED``
     - read-only, core
     - 0
     - fetch reads displaced by training (not by the clear)

The counters are 32 bits and wrap. A counter may count an event up to four ``clk`` edges after it, so it is exact once traffic has stopped for eight cycles. ``GROUPS`` counts groups that a flush later kills, ``PAIRED`` and ``SYNCS`` count slots of overrides that are sent, and ``DISPLACED`` counts displaced table reads by training, fetch blocks that a flush discards included. Reserved bits read as 0 and must be written as 0. A configuration written at a ``clk_axi`` edge applies to groups, fetch blocks and verdicts accepted at later ``clk`` edges.

``CTRL.rsp_pair_disable`` is new in release 1.1. Release 1.0 kept bit 2 of ``CTRL`` reserved and promised only that it reads as 0, so software that writes 1 to it (a write of 0xFFFF_FFFF, say) now disables the pairing of loads with base RSP and reads the bit back as 1. Like every field of ``CTRL``, the bit is written from ``axi_wdata[2]`` when ``axi_wstrb[0]`` is set, returns to 0 on an AXI reset and keeps its value through a core reset.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address, entry, register or port in the same cycle or in overlapping windows. Edges are ``clk`` edges unless the row names ``clk_axi``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a candidate store and a load of one key in one group
     - the load sees the store when the store is in an earlier slot and rule 4 of load pairing holds. A store in a later slot is never seen
   * - a candidate store in one group and a load of the same key in a later group
     - the load sees the store, because a group writes the store file at *g* + 3 and the next group reads it at *g* + 4
   * - two store-file entries with one key
     - the load reads only the entry that its distance names, whether or not it is the younger one. The load-store unit's identity check answers mispair when that entry is not the youngest older store
   * - several slots of one group writing one architectural register
     - each adds 1 to the epoch. The base epoch of a slot counts the writes of earlier slots and not its own
   * - an epoch wrap and stores with that base, written at the same edge or in the group itself
     - all invalid, see Epochs and keys
   * - a sync for more than one reason in one slot (RSP read, large adjustment, overflow)
     - one sync, and *D* follows rule 3 of the stack engine
   * - a release and a paired load in flight
     - the load does not pair when the release is taken at any edge up to the one at which its override is sent
   * - a release and a store-file entry written at the same edge or earlier
     - the entry is invalid from the edge after the release
   * - a release and a candidate store of that register not yet written
     - excluded: the renamer does not release a store's data register at edges *g* to *g* + 2 of the store's group. An entry written after the release stays valid
   * - one register released on several lanes, or with no entry holding it
     - the same as one release, and no effect beyond the store file
   * - a release together with ``rn_flush``
     - the release is taken. The flush invalidates every entry anyway
   * - ``rn_flush`` together with a group
     - the group is ignored
   * - ``rn_flush`` together with a fetch block
     - the fetch block is kept, and its prediction is written at *f* + 3
   * - ``rn_flush`` and groups, fetch blocks and state updates in flight
     - see Flush. The flush's clear wins over a store-file or prediction-buffer write at the same edge
   * - ``rn_flush`` and verdicts, accepted at the same edge or in flight
     - the verdicts are kept and a mispair still raises its replay
   * - a fetch block and a group that reads its prediction-buffer entry
     - a group accepted at edge *f* + 3 or later sees the entry. An earlier group reads whatever the entry held before
   * - two fetch blocks on one ``fb_id``
     - the later one's entry replaces the earlier one at its edge *f* + 3. A group sees the entry as written at or before its own acceptance edge
   * - a fetch read and a training read of one bank
     - the fetch read wins unless the operation has reached the read limit, and then the fetch read is displaced
   * - a fetch read and a training write of one bank
     - the fetch read wins and the write waits until the write limit (*r* + 7 or *r* + 8), where the write wins and the fetch read is displaced. A fetch read of the trained row before the write reads the row as it was
   * - a training operation on a predictor bank and one on the store-site bank of the same number
     - independent, since they are different macros
   * - two training operations on one bank, including two verdicts on one entry in one cycle
     - applied in queue order, lane 0 first. The later one reads after the earlier one writes, so it sees its result. Two operations of one table never overlap, so this holds for two banks of one table as well
   * - two mispair verdicts in one cycle, on one ROB index or two
     - each lane raises its own replay at *v* + 1
   * - the clear after a core reset and fetch reads
     - every fetch read during the clear is displaced
   * - the clear after a core reset and verdicts
     - none is accepted, since ``ls_vd_ready`` stays low until the clear ends
   * - an AXI write of ``CTRL.rsp_pair_disable`` and a group accepted at the same ``clk`` edge
     - the group sees the old value and a group accepted at the next ``clk`` edge the new one, as for every field of ``CTRL``
   * - ``CTRL.rsp_pair_disable`` and a load with base RSP that would pair with a candidate store of its own group
     - the load does not pair. The store is still a candidate and is written to the store file, so a later load of its key accepted once the bit is 0 can pair with it
   * - ``CTRL.rsp_pair_disable`` with ``CTRL.pair_enable`` 0
     - no load pairs, and the bit has no further effect
   * - ``CTRL.rsp_pair_disable`` and an AXI reset or a core reset
     - an AXI reset returns it to 0 at edge *b* + 1, so groups accepted at ``clk`` edges after *b* + 1 pair loads with base RSP again. A core reset leaves it unchanged
   * - an AXI access and core-side access to one table
     - cannot meet. The AXI slave reaches only ``CTRL``, ``THRESH``, ``INFO`` and the counters
   * - an AXI write of ``CTRL`` or ``THRESH`` and a group, fetch block or verdict
     - a write that takes effect at a ``clk_axi`` edge applies to transfers accepted at later ``clk`` edges. A transfer accepted at that same edge sees the old value
   * - an AXI write and a read of the same register
     - a read whose data is registered at the ``clk_axi`` edge at which the write takes effect returns the old value, and a later read the new one
   * - the AXI write address and write data channels
     - the order is free. The write takes effect at the edge after both are held
   * - a write address or data offered while a write response waits, or a read address while a read response waits
     - accepted from the ``clk_axi`` edge after the edge that takes the response
   * - a counter event and an AXI read of that counter
     - the read may miss events of the last four ``clk`` edges before the edge that registers the read data
   * - a core reset and an AXI read of a counter
     - ``SLVERR`` with data 0 while the core synchronizer holds the reset at the edge that registers the read data
   * - a core reset and an AXI write
     - the write takes effect as usual. A core reset changes no AXI register
   * - an AXI reset and core traffic
     - traffic continues. Transfers accepted at ``clk`` edges after *b* + 1 see the default settings, and the counters keep their counts
