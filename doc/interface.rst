Strawberry-MAU interface specification
======================================

Strawberry-MAU is one match-action stage of a switch pipeline. It takes a 512-bit header vector from the previous stage on its south edge, looks it up in up to four logical tables, rewrites its containers and hands it to the next stage on its north edge. A register port on the west edge configures the stage and reads and writes its tables. Two counter lanes on the east edge report table results to the stateful column. The lookup and the rewrite are defined in the Strawberry-MAU specification, section Function. This document gives what is seen at the ports and registers.

All signals are active high except the two resets. ``clk`` runs at 1.0 GHz in functional mode and at 100 MHz in scan shift. ``rp_clk`` runs at 100 MHz and is asynchronous to ``clk``. ``rp_clk`` may stop while ``rp_req`` and ``rp_ack`` are low and ``rp_rst_n`` is high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 8 44

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``hv_in_valid``
     - in
     - 1
     - ``clk``
     - south
     - A vector is transferred in this cycle.
   * - ``hv_in_data``
     - in
     - 512
     - ``clk``
     - south
     - Header vector. Container ``c`` is bits ``16c+15`` to ``16c``.
   * - ``hv_in_ready``
     - out
     - 1
     - ``clk``
     - south
     - Room for a vector offered in the next cycle.
   * - ``hv_out_valid``
     - out
     - 1
     - ``clk``
     - north
     - A vector is transferred in this cycle.
   * - ``hv_out_data``
     - out
     - 512
     - ``clk``
     - north
     - Header vector, in the layout of ``hv_in_data``.
   * - ``hv_out_ready``
     - in
     - 1
     - ``clk``
     - north
     - The next stage has room for a vector offered in the next cycle.
   * - ``clk``
     - in
     - 1
     -
     - west
     - Main clock.
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - Core reset, active low, asynchronous at the port.
   * - ``rp_clk``
     - in
     - 1
     -
     - west
     - Register port clock.
   * - ``rp_rst_n``
     - in
     - 1
     - none
     - west
     - Register port reset, active low, asynchronous at the port.
   * - ``rp_req``
     - in
     - 1
     - ``rp_clk``
     - west
     - Request of the four-phase handshake.
   * - ``rp_write``
     - in
     - 1
     - ``rp_clk``
     - west
     - High for a write, low for a read.
   * - ``rp_addr``
     - in
     - 16
     - ``rp_clk``
     - west
     - Word address.
   * - ``rp_wdata``
     - in
     - 32
     - ``rp_clk``
     - west
     - Write data.
   * - ``rp_ack``
     - out
     - 1
     - ``rp_clk``
     - west
     - Acknowledge of the four-phase handshake.
   * - ``rp_rdata``
     - out
     - 32
     - ``rp_clk``
     - west
     - Read data, valid while ``rp_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``rp_clk``
     - west
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - ``clk`` (0 to 14), ``rp_clk`` (15)
     - west
     - Bit ``i`` is the input of scan chain ``i``.
   * - ``scan_out``
     - out
     - 16
     - ``clk`` (0 to 14), ``rp_clk`` (15)
     - west
     - Bit ``i`` is the output of scan chain ``i``.
   * - ``cnt0_valid``, ``cnt1_valid``
     - out
     - 1
     - ``clk``
     - east
     - Lane 0 or lane 1 makes a report in this cycle.
   * - ``cnt0_index``, ``cnt1_index``
     - out
     - 16
     - ``clk``
     - east
     - Counter index of the report.
   * - ``cnt0_bytes``, ``cnt1_bytes``
     - out
     - 14
     - ``clk``
     - east
     - Byte count of the report.

Every output is driven from a register, except ``hv_out_valid``, which is the AND of two registers. ``scan_out`` is tied low in the RTL and is connected when the chains are stitched on the synthesized netlist.

The 16 input pins of container ``c`` on the south edge and its 16 output pins on the north edge share one x coordinate, so that stacked stages abut. ``hv_in_valid`` and ``hv_in_ready`` lie at the middle of the south edge, below ``hv_out_valid`` and ``hv_out_ready`` on the north edge. Revision B keeps every north, south and west pin at revision A's coordinates, and keeps the counter-lane pins in order and at their heights on its new east edge.

Port timing
~~~~~~~~~~~

The budgets below are the delays outside the block, measured from the clock edge at the port. They apply in functional mode.

===================================================== ========= ==========
ports                                                 direction budget
===================================================== ========= ==========
``hv_in_valid``, ``hv_in_data``                       in        400 ps
``hv_out_valid``, ``hv_out_data``                     out       400 ps
``hv_in_ready``                                       out       450 ps
``hv_out_ready``                                      in        450 ps
``cnt0_*``, ``cnt1_*``                                out       450 ps
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``   in        4.0 ns
``rp_ack``, ``rp_rdata``                              out       4.0 ns
===================================================== ========= ==========

Header links
------------

Both header links use the same protocol with a ready latency of one cycle. The block is the receiver on ``hv_in`` and the sender on ``hv_out``.

* Ready high in cycle ``n`` promises room for a vector offered in cycle ``n+1``. The block drives ``hv_in_ready`` from a register and registers ``hv_out_ready`` on entry.
* The sender may drive valid in cycle ``n`` only if ready was high in cycle ``n-1``. It need not use a promise.
* Every cycle with valid high is a transfer, and the receiver must take it. There is no retry and no hold of data across cycles.
* Data is sampled only in cycles with valid high.

Input side
~~~~~~~~~~

A vector offered in cycle ``n`` is written into a three-entry input buffer at the end of cycle ``n``. ``hv_in_ready`` is low in a cycle for one of three reasons:

* The input buffer could overflow. With ``count`` entries in the buffer, ``in`` the vector arriving this cycle, ``deq`` the vector leaving the buffer this cycle and ``ready`` the present value of ``hv_in_ready``, the next value may be high only while ``count + in - deq + ready + 1 <= 3``. This bound allows for a stall in each of the next two cycles, so a promised vector always finds room.
* The pipeline slot that a vector offered in the next cycle would take is claimed by a returning vector, a register bubble or a configuration drain (see Slots and throughput).
* A core reset is in progress (see Resets).

Output side
~~~~~~~~~~~

``hv_out_valid`` in cycle ``n`` is the valid bit of the output head register ANDed with ``hv_out_ready`` of cycle ``n-1``, so the block never offers a vector without a promise. ``hv_out_data`` is the head register. A vector leaves in the cycle in which it is offered, and the next vector moves into the head at the end of that cycle.

The output buffer holds the head and one spare entry. When the head holds a vector that is not leaving and the spare is full, every pass stage of the pipeline holds (a stall). The input buffer then fills, and ``hv_in_ready`` falls by the bound above. A stall delays vectors, register bubbles and counter reports, but it never drops, repeats or reorders them.

Latency
~~~~~~~

Latency is counted from the cycle in which a vector is offered on ``hv_in`` to the first cycle in which it is offered on ``hv_out``. A vector that takes one pass goes through the input buffer and eight pass stages and is offered in cycle 9. A vector that takes a second pass re-enters the pipeline from a return register in cycle 9, is never offered north after its first pass, and is offered in cycle 17.

Returns, register bubbles and drains claim their slots in advance, so an accepted vector waits in the input buffer only behind a stall. While ``hv_out_ready`` stays high, every vector therefore leaves exactly 9 cycles after it was offered, or 17 when it takes two passes. Exactly 9 and 17 hold while no vector that a stall delayed is still in the block. Until then later vectors wait behind those, for as long as the upstream uses every promise. The specification's limits are 10 and 17 cycles.

Slots and throughput
~~~~~~~~~~~~~~~~~~~~

The first pipeline stage (XB) takes one slot in every cycle without a stall, from the return register first, then a register bubble, then the head of the input buffer. A vector uses one slot for each pass, and a register bubble uses one slot. A returning vector takes the slot eight slots after its first, and the chain decision is known four slots ahead. Returns, bubbles and drains claim their slots three slots ahead, and ``hv_in_ready`` is dropped so that no vector arrives for a claimed slot.

With no chaining and no backpressure the block accepts one vector per cycle. When every vector chains it accepts one per two cycles. From an empty pipeline under full-rate chained traffic it accepts eight vectors in eight cycles, then none for the eight cycles in which they return. The bench measures throughput as 1000 times the accepted vectors less one, divided by the cycles from the first to the last acceptance, over at least 4,000 vectors with the upstream always offering and the downstream always ready. The specification asks for at least 999 vectors per 1000 cycles unchained and 499 chained.

Order
~~~~~

Vectors that take one pass leave in the order in which they were accepted, and so do vectors that take two passes. A vector that takes two passes can be overtaken by later vectors that take one. Such a vector re-enters XB exactly eight slots after its first entry, so it can be overtaken only by the one-pass vectors that enter XB in the seven slots between, which is at most seven vectors. Without a stall these are vectors accepted in the seven cycles after it.

Register port
-------------

The register port is a four-phase handshake on ``rp_clk``. One access is done at a time.

1. With ``rp_ack`` low, the master drives ``rp_write``, ``rp_addr`` and ``rp_wdata`` and raises ``rp_req``.
2. The master keeps the request and its address, data and direction stable until ``rp_ack`` rises.
3. At the next ``rp_clk`` edge the block registers the request with its address, data and direction, and holds them until the next request, through a register-port reset too. The registered request is synchronized into ``clk`` by a two-flop synchronizer, the held fields are taken once it is seen, and the access is done. A new request is taken only when the ``clk`` side is idle (no access pending, no configuration drain and no register bubble in the pipeline) and its acknowledge is low.
4. When the access is done, the acknowledge is synchronized back into ``rp_clk`` and ``rp_ack`` rises. A write is done when it is applied or when the SRAM takes it, and a read when its data is registered.
5. The master samples ``rp_rdata`` while ``rp_ack`` is high and lowers ``rp_req``.
6. The block lowers ``rp_ack`` after it sees the request fall. The master waits for ``rp_ack`` to fall before the next request.

``rp_rdata`` is loaded from the ``clk`` side's read register at the ``rp_clk`` edge at which the synchronized acknowledge rises. It is stable in every cycle in which ``rp_ack`` is high for a read, and it does not change until the next acknowledge or a register port reset, which clears it to 0. It is 0 during the acknowledge of a write.

The time to the acknowledge depends on the access and on traffic. An access that needs the pipeline waits as long as a stall lasts.

=============================== ==================================================================
access                          how it is done
=============================== ==================================================================
read below 0x1000               Read directly, with no effect on traffic.
write of a configuration        Configuration drain. XB stops taking vectors, the write is applied
register                        once XB to EX and the return register are empty, and input reopens.
write of an SRAM low half       Held in the staging register, with no effect on traffic or memory.
write of an SRAM high half      One register bubble, which writes the whole word at the memory's
                                read stage.
read of an SRAM word            One register bubble, which reads the memory at its read stage.
=============================== ==================================================================

A register bubble takes one XB slot, the first that no return has claimed, and travels the pipeline as a slot without a vector. It uses the port of an exact-match bank at the EM stage, and that of an action-data bank or of the instruction memory at the AD stage. A configuration drain claims every slot from the next free one until the write is applied.

Registers
---------

Addresses are 32-bit word addresses. Unlisted addresses read as 0 and ignore writes, and read-only registers ignore writes. Fields not listed read as 0. In the table, ``t`` is a table (0 to 3), ``p`` a pass (0 first, 1 second), ``k`` a key (0 or 1), ``l`` a counter lane (0 or 1), ``b`` a bank, ``r`` a row and ``h`` a half. The reset value is the value after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 20 13 7 13 47

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D415501
     - [31:0] block identifier
   * - 0x0001
     - ``PARAM``
     - RO
     - ``NUM_ALUS``
     - [5:0] ``NUM_ALUS``, the number of ALUs (24 to 32)
   * - 0x0010 + 8t
     - ``TABLE_CTRL``
     - RW
     - 0
     - [0] ENABLE, [1] PASS (0 first, 1 second), [2] KEY, [3] ON_HIT, [4] ON_MISS, [6:5] predicate table ``j``
   * - 0x0011 + 8t
     - ``EM_BANKS``
     - RW
     - 0
     - [11:0] exact-match banks of table ``t``
   * - 0x0012 + 8t
     - ``AD_BANKS``
     - RW
     - 0
     - [7:0] action-data banks of table ``t``
   * - 0x0013 + 8t
     - ``HIT_MASK``
     - RW
     - 0
     - [31:0] containers written on a hit
   * - 0x0014 + 8t
     - ``MISS_MASK``
     - RW
     - 0
     - [31:0] containers written on a miss
   * - 0x0015 + 8t
     - ``MISS``
     - RW
     - 0
     - [5:0] MISS_CODE, [15:8] MISS_ROW
   * - 0x0016 + 8t
     - ``MISS_INDEX``
     - RW
     - 0
     - [15:0] counter index on a miss
   * - 0x0030 + 2p + k
     - ``KEY_SELECT``
     - RW
     - 0
     - [6j+5:6j] SEL_j, the vector byte that gives key byte ``j`` (0 to 4)
   * - 0x0038 + l
     - ``LANE_CTRL``
     - RW
     - 0
     - [0] ENABLE, [2:1] TABLE, [8:4] CONTAINER
   * - 0x0040 + 2b
     - ``SEED_LO``
     - RW
     - by bank
     - [31:0] bits 31 to 0 of the seed of exact-match bank ``b`` (0 to 11)
   * - 0x0041 + 2b
     - ``SEED_HI``
     - RW
     - by bank
     - [7:0] bits 39 to 32 of the seed of exact-match bank ``b``
   * - 0x1000 + 0x200b + 2r + h
     - ``EM``
     - RW
     - kept
     - exact-match bank ``b`` (0 to 11), row ``r`` (0 to 255), half ``h``
   * - 0x4000 + 0x200b + 2r + h
     - ``AD``
     - RW
     - kept
     - action-data bank ``b`` (0 to 7), row ``r`` (0 to 255), half ``h``
   * - 0x6000 + 8r + w
     - ``IMEM``
     - RW
     - kept
     - instruction word ``r`` (0 to 63), bits ``32w+31`` to ``32w``

The registers from 0x0010 to 0x0057 are the configuration, and the meaning of their fields is given in the Strawberry-MAU specification, section Function. A write to any address from 0x0010 to 0x0057, listed or not, is done by a configuration drain, and an unlisted one changes nothing. Other writes below 0x1000 are ignored without a drain, and accesses at or above 0x1000 outside the three memory windows read 0 and ignore writes without a bubble. The memories have no reset. A core reset keeps their contents, and they are undefined until written after power-up.

The seeds reset to nonzero values, one for each bank, as in the following table.

==== ========== ========== ==== ========== ==========
bank SEED_HI    SEED_LO    bank SEED_HI    SEED_LO
==== ========== ========== ==== ========== ==========
0    0x00000091 0x2265B1F5 6    0x000000A6 0x06839EB9
1    0x00000010 0xC386BBC4 7    0x000000C3 0x38C0C8FD
2    0x00000078 0x7311D8A3 8    0x00000058 0x3BAB6C39
3    0x0000007C 0x18072E8C 9    0x000000ED 0x4A2F20AA
4    0x0000009B 0x6EC9D286 10   0x000000E5 0x552B82F6
5    0x00000097 0x3A902931 11   0x00000030 0xAB99254A
==== ========== ========== ==== ========== ==========

Memory words
~~~~~~~~~~~~

Half 0 of a 64-bit word is bits 31 to 0 and half 1 is bits 63 to 32. A write of half 0, or of words 0 to 6 of an instruction word, goes into the staging register. A write of half 1, or of word 7, writes the whole memory word from the staging register and the written data. The staging register is not tied to an address. A read of any half or word reads the memory and returns that part, and leaves the staging register as it is.

=========== =========== ==================================================
bits        field       exact-match word
=========== =========== ==================================================
63          VALID       entry is valid
62:23       KEY         40-bit key
22:17       CODE        action code (instruction address)
16:9        ROW         action-data row
8:0         reserved    stored and read back, no effect
=========== =========== ==================================================

A row of action-data bank ``b`` holds the fields of containers ``4b`` to ``4b+3``, the field of container ``4b+f`` in bits ``16f+15`` to ``16f``. Slot ``c`` of an instruction word (bits ``8c+7`` to ``8c``) drives ALU ``c``, with the operation in bits 7 to 4, the operand B source in bit 3, and bits 2 to 0 reserved. The encodings are given in the Strawberry-MAU specification, section Function.

Counter lanes
-------------

Lane ``l`` reports on table ``LANE_CTRL[l].TABLE`` when the lane is enabled and that table applies to the vector. The table belongs to one pass, so the lane makes at most one report per vector. The report is made in the cycle after that pass finishes, which is the cycle after the pass writes its result at EX. Without a stall this is cycle 9 after the vector was offered for a first-pass table, and cycle 17 for a second-pass table. ``cntN_valid`` is high for one cycle per report, and ``cntN_index`` and ``cntN_bytes`` are valid only in that cycle.

=========== ==================================================================================
field       value
=========== ==================================================================================
index, hit  ``{2'b00, t[1:0], bank[3:0], row[7:0]}``, with the winning bank and its hash row
index, miss ``MISS_INDEX`` of the table
bytes       bits 13 to 0 of container ``LANE_CTRL[l].CONTAINER`` of the input of that pass
=========== ==================================================================================

Both lanes can report in the same cycle, and both report when they name the same table. The lanes have no backpressure. Reports are made in pass order, the order in which passes leave EX, so the reports of a two-pass vector's second pass come after those of the vectors that overtook it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rp_rst_n`` the register port. Both pass through reset synchronizers and reach the logic as synchronous resets. Either reset may be asserted alone, or both together, and each must be held for at least its minimum length. At power-up both must be asserted together and overlap for at least 4 ``clk`` cycles, because only the two together clear a register request that the ``clk`` side has taken.

============ ==================== ==========================================================================
reset        minimum length       reason
============ ==================== ==========================================================================
``rst_n``    4 ``clk`` cycles     one cycle of sampling uncertainty, one for the clock-gate enable latch,
                                  one to clear every stage, and one to hold ``hv_in_ready`` low
``rp_rst_n`` 4 ``rp_clk`` cycles  one cycle of sampling uncertainty, two to clear the acknowledge
                                  synchronizer, and one for the ``clk`` side, which takes under one
                                  ``rp_clk`` cycle
============ ==================== ==========================================================================

Core reset
~~~~~~~~~~

The ``rst_n`` synchronizer has four stages, so the logic reset takes effect four ``clk`` edges after ``rst_n`` falls, or five when the first edge misses the change, and ends the same way after ``rst_n`` rises. ``hv_in_ready``, ``hv_out_valid``, ``cnt0_valid`` and ``cnt1_valid`` are low from the cycle before the first cycle of the logic reset, and a counter report due in that cycle is discarded with its vector. A vector promised before that arrives and is captured before the logic reset, and no vector arrives while the logic is in reset.

The logic reset clears the input buffer, every pass stage, the return register, the output buffer, the scoreboard and the counter lanes, and sets every configuration register to its reset value. Vectors accepted and not yet transferred north are discarded, and so are their pending counter reports. While the logic reset lasts, ``hv_in_ready``, ``hv_out_valid``, ``cnt0_valid`` and ``cnt1_valid`` are low and no register request is acknowledged. The memories keep their contents.

A core reset alone leaves the register port's handshake as it stands, including the staging register and the read register. A register bubble that has not reached its memory is cancelled, and the held access is done once after the reset ends and then acknowledged. A configuration write held during the reset is applied after it, on top of the reset values.

After the reset, ``hv_in_ready`` rises and the first vector may be offered in the cycle after the first cycle in which it is high. A register request raised during the reset, or in the first cycle after it, is done and acknowledged after the reset ends.

Register port reset
~~~~~~~~~~~~~~~~~~~

``rp_rst_n`` clears ``rp_ack``, ``rp_rdata`` and the acknowledge synchronizer in ``rp_clk``, and, through a second synchronizer into ``clk``, the ``clk`` side of the handshake: the acknowledge, the staging register and the read register. The pipeline, the configuration, the memories and the header traffic are not affected. The master keeps ``rp_req`` low while ``rp_rst_n`` is asserted.

A request that the ``clk`` side has not yet taken is dropped. An access whose request has been taken, whether waiting for its slot, in a register bubble or in a configuration drain, completes with the address and data that it was given but without an acknowledge, so the master cannot tell whether it was performed. The staging register is cleared at once, since a taken access keeps its own copy of the word. No new request is taken until the access completes, so no stale acknowledge or read data answers a later request. Because ``rp_req`` is a level held until the acknowledge, a request raised in the first cycle after the reset ends is taken once the ``clk`` side leaves reset.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource. A slot is an XB slot, and a pass reads a memory when it reaches that memory's read stage (EM for an exact-match bank, AD for an action-data bank and the instruction memory).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - memory write and lookups of the same word
     - A pass sees the word as it stood when the pass reached the memory's read stage. Passes in slots before the write bubble's slot see the old word, and passes in later slots see the new one. A bubble and a vector never occupy one stage in the same cycle. Every vector offered after ``rp_ack`` rises for the write sees the new word.
   * - memory write and a two-pass vector
     - Each pass reads at its own read stage. When the bubble's slot falls between the vector's two slots, the first pass sees the old word and the second the new one, for the instruction memory and action data as well as for an exact-match bank owned in both passes.
   * - configuration write and traffic
     - The write waits until XB to EX and the return register are empty and is applied between vectors. Every vector sees one configuration through both passes. Vectors that took their first slot before the drain see the old configuration, and vectors that take a slot after it see the new one. Without a stall these are the vectors accepted before and after the drop of ``hv_in_ready`` for the drain.
   * - two-pass vector and later one-pass vectors
     - The one-pass vectors may overtake. Only vectors whose first slot lies in the seven slots between the two-pass vector's slots can overtake it, at most seven vectors. Order within each kind is kept.
   * - return, register bubble and input vector for one slot
     - The return takes the slot. A bubble takes the first slot that no return has claimed. Input waits, with ``hv_in_ready`` dropped for every claimed slot.
   * - two register accesses
     - Strictly sequential by the four-phase handshake. The second request is raised only after the first acknowledge has fallen, and it sees every effect of the first.
   * - register access and core reset
     - A bubble that has not reached its memory is cancelled, and the access is held and done once after the reset. A write that reached its memory before the reset is not repeated. A configuration write applied before the logic reset is cleared by it, and one held through the reset is applied after it, so the configuration is rewritten after every core reset. A read of a configuration register returns the value before or after the reset, depending on when it was done.
   * - register access and register port reset
     - An access in flight may or may not be performed and is never acknowledged. The next request waits until it has left the pipeline and gets its own data. An access already in the pipeline completes with the address and data that it was given, so a memory word is written either whole or not at all.
   * - staged low half and core reset
     - The staging register is kept.
   * - staged low half and register port reset
     - The staging register is cleared to 0.
   * - high-half write without a preceding low half
     - The word is written from whatever the staging register holds, which is 0 after a register port reset and otherwise the last staged data, whatever address it was staged for.
   * - counter reports and stalls
     - A stall delays reports and never repeats or drops them. A lane makes one report for each vector to which its table applies, in pass order.
   * - register read and header traffic
     - A read below 0x1000 is done without waiting for traffic and returns the value at that time. A memory read takes one slot like any bubble.
   * - reports on lane 0 and lane 1
     - The lanes are independent, and a report on one lane has no order with respect to the other beyond its cycle.
   * - header traffic and register port reset
     - No effect.
   * - header traffic and core reset
     - Vectors inside the block are discarded. A vector promised before the reset is captured before the logic reset begins and is discarded with the rest.

Scan
----

The scan ports are for manufacturing test only and must be held inactive in functional mode, with ``scan_en`` low. In scan shift ``scan_en`` is high, ``clk`` and ``rp_clk`` run at 100 MHz, and every clock gate is forced open through its test enable. The 16 chains shift from ``scan_in`` to ``scan_out``, chains 0 to 14 on ``clk`` and chain 15 on ``rp_clk``. The other outputs then follow the shifted contents of their registers and carry no meaning, so neither header link, the register port nor the counter lanes may be read in scan shift. Scan replaces the state of every register, the configuration included, and memory contents are not guaranteed across it. Both resets must be applied before functional use.
