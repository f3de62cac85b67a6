Strawberry-MAU specification
============================

Strawberry-MAU is one match-action stage of a switch pipeline. Each cycle it can accept a 512-bit header vector of 32 containers of 16 bits, look the vector up in up to four logical tables held in twelve exact-match banks, read action data and one VLIW instruction word, and let ``NUM_ALUS`` 16-bit ALUs rewrite the containers. A table keyed on another table's result is looked up in a second pass, so the vector goes round the stage twice. The block is built in ASAP7 for a 1.0 GHz clock, implemented flat, and laid out in two outlines (revision A, and revision B, which is 5% shorter). The chip holds 64 instances, four pipelines of 16 stages.

The behaviour seen at the ports and registers is given in the Strawberry-MAU interface specification. This document gives the function, the pipeline and the implementation.

Function
--------

Containers and bytes
~~~~~~~~~~~~~~~~~~~~

Container ``c`` (0 to 31) is bits ``16c+15`` to ``16c`` of the vector. Byte ``i`` (0 to 63) is bits ``8i+7`` to ``8i``.

Passes
~~~~~~

A vector makes one pass through the stage, or two when a second-pass table applies to it. The input of the first pass is the vector as received. The input of the second pass is the output of the first. In each pass:

1. Key ``k`` (0 or 1) of pass ``p`` is built from the pass input by the key select register ``KEY_SELECT[p][k]``: key byte ``j`` (0 to 4, bits ``8j+7`` to ``8j`` of the 40-bit key) is vector byte ``SEL_j``.
2. Every exact-match bank is read at the address given by its hash of its owner's key, and compared.
3. The tables of this pass that apply are resolved: each hits or misses.
4. The instruction word and the action-data banks are read.
5. Each ALU computes its result, and the containers in the predication mask are written.

Tables
~~~~~~

Table ``t`` (0 to 3) belongs to pass ``PASS`` (first or second) and uses key ``KEY``. A table applies to a vector in a pass when it is enabled, belongs to that pass, and its predicate holds. The predicate names a table ``j`` with two bits:

========== ========== =================================================
ON_HIT     ON_MISS    table applies when
========== ========== =================================================
0          0          always
1          0          table ``j`` applied in the first pass and hit
0          1          table ``j`` applied in the first pass and missed
1          1          table ``j`` applied in the first pass
========== ========== =================================================

Results of the first pass are the only results that a predicate reads. A predicate with either bit set is therefore false in the first pass, and false in the second pass when table ``j`` did not apply in the first.

Bank ownership
~~~~~~~~~~~~~~

The owner of exact-match bank ``b`` in pass ``p`` is the lowest-numbered enabled table of pass ``p`` whose ``EM_BANKS`` contains ``b``. The bank is hashed and compared with the owner's key, and its result counts only for the owner. A bank with no owner is not read. Ownership depends only on configuration, not on predicates.

The owner of action-data bank ``b`` in a pass is the lowest-numbered table that applies in that pass and whose ``AD_BANKS`` contains ``b``. The bank is read at the owner's action-data row, or at row 0 when it has no owner.

Hash
~~~~

Bank ``b`` reads row ``h`` (8 bits) for key ``k`` (40 bits) and seed ``s = SEED[b]`` (40 bits). Row bit ``i`` (0 to 7) is the parity of the key bits that the seed, rotated left by ``5i`` bits, selects::

   h[i] = ^(k & rotl(s, 5i))
   rotl(s, n) = ((s << n) | (s >> (40 - n))) & (2**40 - 1), with rotl(s, 0) = s

Each bank's row is a linear function of the key, so two keys collide in a bank exactly when their XOR lies in the null space of that bank's function. Where the functions of several banks are independent, a pair of keys that collides in one bank is no more likely than any other pair to collide in another, so a table's keys can be placed by relocating them between its banks.

A seed of 0 maps every key to row 0, and two banks with the same seed put every key in the same row of both, so the seeds of a table's banks must be nonzero and distinct. A seed whose eight rotations are linearly dependent reaches only part of the rows. A key and its complement differ in all row bits of a bank whose seed has an odd number of ones, and in none otherwise.

The core reset sets the seeds to the following values, chosen by ``scripts/hash_seeds.py``. Each has an odd number of ones and eight linearly independent rotations, and the rotations of any two banks together (16 rows) and of any three (24 rows) are linearly independent.

==== ============ ==== ============
bank reset value  bank reset value
==== ============ ==== ============
0    0x912265B1F5 6    0xA606839EB9
1    0x10C386BBC4 7    0xC338C0C8FD
2    0x787311D8A3 8    0x583BAB6C39
3    0x7C18072E8C 9    0xED4A2F20AA
4    0x9B6EC9D286 10   0xE5552B82F6
5    0x973A902931 11   0x30AB99254A
==== ============ ==== ============

Exact-match word
~~~~~~~~~~~~~~~~

============ ========= ===========================================
bits         field     meaning
============ ========= ===========================================
63           VALID     entry is valid
62:23        KEY       40-bit key
22:17        CODE      action code (instruction address)
16:9         ROW       action-data row
8:0          reserved  stored and read back, no effect
============ ========= ===========================================

Bank ``b`` hits when the word at its hash row has ``VALID`` set and ``KEY`` equal to the owner's key. A table hits when any bank that it owns hits. The lowest-numbered hitting bank wins and supplies the table's ``CODE``, ``ROW``, bank number and hash row.

Resolution
~~~~~~~~~~

For each table that applies in a pass, the table's code is the winning entry's ``CODE`` on a hit, and ``MISS_CODE`` on a miss. Its mask is ``HIT_MASK`` on a hit and ``MISS_MASK`` on a miss. Its action-data row is the winning entry's ``ROW`` on a hit and ``MISS_ROW`` on a miss.

The instruction address of the pass is the OR of the codes of all tables that apply in it. The predication mask is the OR of their masks. With no table applying, the address is 0 and the mask is 0. Tables that share a pass are meant to take codes in disjoint address bits, so that the word stored at each combination holds the slots of every table in it. The hardware ORs the codes whatever they are.

A vector takes the second pass when at least one enabled second-pass table applies to it, judged with the first pass's results.

Instruction word and ALUs
~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction memory holds 64 words of 256 bits. Slot ``c`` (bits ``8c+7`` to ``8c``) drives ALU ``c``:

======== ========= ====================================================
bits     field     meaning
======== ========= ====================================================
7:4      OP        operation
3        BSRC      0: operand B is the action-data field of container c;
                   1: operand B is container ``D[4:0]`` of the pass input,
                   where ``D`` is that field
2:0      reserved  no effect
======== ========= ====================================================

Action-data bank ``b`` (0 to 7) holds, in each 64-bit row, the fields of containers ``4b`` to ``4b+3``: the field of container ``4b+f`` is bits ``16f+15`` to ``16f``.

Operand A is container ``c`` of the pass input. All arithmetic is unsigned and 16 bits wide.

==== ====== =====================================
OP   name   result
==== ====== =====================================
0    NOP    A
1    SET    B
2    ADD    (A + B) mod 2^16
3    SUB    (A - B) mod 2^16
4    ADDS   min(A + B, 65535)
5    SUBS   max(A - B, 0)
6    AND    A & B
7    OR     A | B
8    XOR    A ^ B
9    SHL    (A << B[3:0]) mod 2^16
10   SHR    A >> B[3:0]
11   MIN    min(A, B)
12   MAX    max(A, B)
13   NOP    A
14   NOP    A
15   NOP    A
==== ====== =====================================

Container ``c`` of the pass output is the ALU result where the predication mask bit ``c`` is set and ``c < NUM_ALUS``, and the pass input otherwise.

``NUM_ALUS`` may lie between 24 and 32 and is 24. It was set at the first synthesis of the full design, to come nearest the planned 50,000 cells:

============ ============ ===================================
``NUM_ALUS`` cells        standard-cell area (um2)
============ ============ ===================================
32           71,724       9,206
24           62,248       8,135
============ ============ ===================================

Both counts are of the mapped netlist before scan, placement and repair (Yosys in the implementation flow, ASAP7 slow corner). Flip-flops are 11,244 of the 71,724, and 4,096 of them carry the vector from XB to EX and the return register. Reducing ALUs removes only ALU and operand logic, so the count stays above the estimate. The timing fixes that followed (grouped key and operand gathers, SRAM read-back beside each bank) raised the count with 24 ALUs to 69,814.

Counter lanes
~~~~~~~~~~~~~

Lane ``l`` (0 or 1) reports on table ``LANE_CTRL[l].TABLE`` when the lane is enabled and the table applies in a pass. It reports once in that pass, so once per vector. The index is ``{2'b00, t[1:0], bank[3:0], row[7:0]}`` on a hit, with the winning bank and its hash row, and ``MISS_INDEX`` of the table on a miss. The byte count is bits 13 to 0 of container ``LANE_CTRL[l].CONTAINER`` of that pass's input.

Order
~~~~~

Vectors that take one pass leave in the order in which they were accepted. Vectors that take two passes leave in the order in which they were accepted. A vector that takes two passes can be overtaken by vectors accepted after it that take one. Counter reports of a pass are made in the cycle after that pass finishes, in pass order.

Pass pipeline
-------------

A pass has eight register stages. Edge ``n`` is the rising edge at the end of cycle ``n``. A vector offered in cycle 0 is written into the input buffer at edge 0.

====== ====== ==============================================================================
edge   stage  work
====== ====== ==============================================================================
0      IN     three-entry input buffer, written straight from the pins
1      XB     choose the return register, a register bubble or the input head; build key 0 and key 1
2      HS     keys registered beside the banks; each bank's hash drives its SRAM address
3      EM     exact-match banks read (the SRAM's input register)
4      CM     per-bank compare; hit, code, row and hash row registered at the resolver
5      RS     per-table resolution, predication mask, action-data rows, instruction address, chain decision
6      AD     action-data banks and instruction memory read (the SRAM's input register)
7      OP     per-ALU operation and operand B registered beside each ALU
8      EX     ALU and predicated write-back into the output buffer or the return register
====== ====== ==============================================================================

The vector's containers travel with it from stage to stage. A finished vector is written into the output buffer at edge 8 and is offered in cycle 9, so the latency is 9 cycles. A vector that takes a second pass is written into the return register at edge 8, is taken by XB in cycle 9 and is offered in cycle 17. The return register is never part of the output buffer.

Latency is counted from the cycle in which a vector is offered on ``hv_in`` to the first cycle in which it is offered on ``hv_out``. Without contention it is exactly 9 cycles for one pass and 17 for two. The specification's limits are 10 and 17, so no pass stage can be added.

Link protocol
-------------

Both header links use a ready latency of one cycle. A sender may drive valid in cycle ``n`` only if the receiver's ready was high in cycle ``n-1``. Every cycle with valid high is a transfer, and the receiver must take it.

``hv_in_ready`` comes from a register. High in cycle ``n``, it promises room for a vector offered in cycle ``n+1``. Its next value is decided from the XB slot schedule, the stall flag and the input buffer's count. ``hv_out_ready`` is registered on entry, and ``hv_out_valid`` is the registered valid of the output head ANDed with the registered ``hv_out_ready``.

Scoreboard and accept decision
------------------------------

The scoreboard holds, for each stage from XB to EX and for the return register, a valid bit, the kind of slot (vector or register bubble), the pass, the first pass's results (applied and hit for each table) and the chain flag.

XB takes, in order of priority, the return register, a register bubble, or the head of the input buffer. A return, a register bubble and a configuration drain each claim the XB slot three advances ahead, and ``hv_in_ready`` is dropped so that no vector arrives for a claimed slot:

* A vector whose RS register holds the chain flag claims the slot in which it returns. The chain decision is registered at edge 5 and the return is taken by XB at edge 9.
* A pending SRAM access claims the first slot that no return claims.
* A pending configuration write claims every slot from the next free one until it is applied.

The input buffer holds three entries. With ``count`` entries in the buffer, ``in`` the vector arriving this cycle, ``deq`` the vector leaving for XB this cycle and ``ready`` the current ready, the next value of ``hv_in_ready`` is high exactly when ``count + in - deq + ready + 1 <= 3``, the slot that a vector offered next would reach is not claimed, and neither the early reset stage nor the logic reset is asserted. The bound counts the worst case of a stall in each of the next two cycles, so a promised vector always finds room. After the logic reset ends, ``hv_in_ready`` rises within two cycles.

An accepted vector waits in the input buffer only behind a stall. With no chaining one vector enters per cycle, and when every vector chains one enters per two cycles.

Stall
~~~~~

The output buffer is a head register, written at edge 8, and one spare entry. When the head holds a vector that is not leaving this cycle and the spare is full, every pass stage holds, the return register included. The stall is the AND of three registers (head valid, spare valid, and registered ``hv_out_ready`` low), so it is known at the start of the cycle. It drives the enables of the stage clock gates and of the SRAM clock gates, so that no SRAM reads or writes while its stage holds. The logic reset is ORed into every clock-gate enable, so that a reset also clears stages that a stall holds.

Register port
-------------

The register port is a four-phase request and acknowledge on ``rp_clk``. The master raises ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable, keeps them stable until ``rp_ack`` rises, samples ``rp_rdata`` while ``rp_ack`` is high, lowers ``rp_req``, and waits for ``rp_ack`` to fall before the next request.

``rp_req`` is registered in ``rp_clk``. When it rises while ``rp_ack`` is low, ``rp_write``, ``rp_addr`` and ``rp_wdata`` are registered with it and held until the next request rises. The registered request is synchronized into ``clk`` by a two-flop synchronizer, and the held direction, address and data are taken as qualified data once the synchronized request is seen. The ``clk`` side therefore never samples data that the master has stopped holding. The acknowledge is synchronized back into ``rp_clk`` the same way, and ``rp_rdata`` is loaded in ``rp_clk`` from the ``clk`` side's read register in the cycle in which the synchronized acknowledge rises, so it is stable while ``rp_ack`` is high.

A new request is taken only when its acknowledge is low and no access is in progress. An SRAM access is in progress from when its request is taken until it is answered, whether it waits for its slot, holds a claimed slot or travels in a register bubble, and no new request is taken before the second cycle after its bubble leaves EX. A configuration write is in progress until its drain is applied. If the request falls before the acknowledge rises, the access completes without an acknowledge. For a write, ``rp_rdata`` shows 0 while ``rp_ack`` is high.

Registering the request adds one ``rp_clk`` cycle to every access. An SRAM access is answered one ``clk`` cycle after the pipeline finishes it, which adds at most one more ``rp_clk`` cycle.

Accesses
~~~~~~~~

============================= ==================================================================
access                        how it is done
============================= ==================================================================
read of a register            read directly, no effect on traffic
write of a register           configuration drain: XB stops taking vectors, the write is applied
                              once XB to EX and the return register are empty, and input reopens
write of a low half (SRAM)    held in the staging register, no effect on traffic
write of a high half (SRAM)   one register bubble, which writes the SRAM at its read stage
read of any word (SRAM)       one register bubble, which reads the SRAM at its read stage
============================= ==================================================================

A register bubble takes an XB slot and travels the pipeline as a slot without a vector. For an exact-match bank it uses the SRAM port at the EM stage, and for an action-data bank or the instruction memory at the AD stage. A write is done when the SRAM takes it, and a read when its data is registered. A read cut by a core reset after its SRAM read but before its data is registered is read again after the reset, since a read has no side effect.

An SRAM access is set up in the cycle after its request is taken. Its direction, memory, bank, row and 256-bit write word are decoded from the request and registered then, and the SRAMs are driven from these registers until the next access is set up. A high-half write therefore takes the staging register and the written half together as one word when it is taken, and keeps that word until the SRAM takes it. The pipeline selects the addressed 32-bit word of the read where each word lies in the vector, so that only that word is gathered across the length, and holds it from the end of the read. The register port takes it into its read register in the next cycle, when it answers the access.

Register map
~~~~~~~~~~~~

Addresses are 32-bit word addresses. Unlisted addresses read as 0 and ignore writes. Read-only registers ignore writes. Fields not listed read as 0.

======================== ========== ====== =======================================================================================================
address                  name       access fields
======================== ========== ====== =======================================================================================================
0x0000                   ID         RO     0x4D415501
0x0001                   PARAM      RO     [5:0] ``NUM_ALUS``
0x0010 + 8t              TABLE_CTRL RW     [0] ENABLE, [1] PASS (0 first, 1 second), [2] KEY, [3] ON_HIT, [4] ON_MISS, [6:5] predicate table ``j``
0x0011 + 8t              EM_BANKS   RW     [11:0] exact-match banks of table ``t``
0x0012 + 8t              AD_BANKS   RW     [7:0] action-data banks of table ``t``
0x0013 + 8t              HIT_MASK   RW     [31:0] containers written on a hit
0x0014 + 8t              MISS_MASK  RW     [31:0] containers written on a miss
0x0015 + 8t              MISS       RW     [5:0] MISS_CODE, [15:8] MISS_ROW
0x0016 + 8t              MISS_INDEX RW     [15:0] counter index on a miss
0x0030 + 2p + k          KEY_SELECT RW     [6j+5:6j] SEL_j, j = 0 to 4, for pass ``p``, key ``k``
0x0038 + l               LANE_CTRL  RW     [0] ENABLE, [2:1] TABLE, [8:4] CONTAINER
0x0040 + 2b              SEED_LO    RW     [31:0] bits 31 to 0 of the seed of exact-match bank ``b``
0x0041 + 2b              SEED_HI    RW     [7:0] bits 39 to 32 of the seed of bank ``b``
0x1000 + 0x200b + 2r + h EM         RW     exact-match bank ``b`` (0 to 11), row ``r``, half ``h``
0x4000 + 0x200b + 2r + h AD         RW     action-data bank ``b`` (0 to 7), row ``r``, half ``h``
0x6000 + 8r + w          IMEM       RW     instruction word ``r`` (0 to 63), bits ``32w+31`` to ``32w``
======================== ========== ====== =======================================================================================================

Half 0 of a 64-bit word is bits 31 to 0 and half 1 is bits 63 to 32. An SRAM word is written in order: a write of half 0 (or of words 0 to 6 of an instruction word) goes into the staging register, and a write of half 1 (or of word 7) writes the whole SRAM word from the staging register and the written data. A read of any half or word reads the SRAM and returns that part.

The staging register holds 224 bits. Word ``w`` of an instruction word is staged in bits ``32w+31`` to ``32w``, and half 0 of a bank word in bits 31 to 0. A high-half write takes whatever the staging register holds, whichever address wrote it.

The registers from 0x0010 to 0x0057 are configuration registers. The core reset clears every configuration register except ``SEED_LO`` and ``SEED_HI``, which take the seed reset values given in section Hash. A write to any address from 0x0010 to 0x0057, listed or not, is done by a configuration drain, and an unlisted one changes nothing. Other writes below 0x1000 are ignored without a drain. Accesses at or above 0x1000 outside the three memory windows read 0 and ignore writes without a bubble.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rp_rst_n`` the register port. Both are active low and asynchronous at the port. Each passes through a reset synchronizer and reaches the logic as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. ``rp_rst_n`` has two synchronizers, one into ``rp_clk`` and one into ``clk``.

Core reset
~~~~~~~~~~

The ``rst_n`` synchronizer has four stages, through which both the assertion and the release of the reset pass. Its second stage drops ``hv_in_ready`` two cycles before its fourth stage resets the logic, so that a vector promised before the reset arrives before the logic is reset. The logic reset clears the input buffer, every stage, the return register, the output buffer, the scoreboard and the counter lanes, and sets every configuration register to its reset value. It is ORed into every clock-gate enable. While it lasts, ``hv_in_ready``, ``hv_out_valid``, ``cnt0_valid`` and ``cnt1_valid`` are low and no register request is acknowledged. The memories keep their contents.

A core reset alone leaves the register port's handshake as it is. A register bubble that has not reached its SRAM is cancelled, and the held access is done once after the reset ends. A configuration write held during the reset is applied after it.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``rp_rst_n`` clears the ``rp_clk`` registers (the registered request, ``rp_ack``, ``rp_rdata`` and the acknowledge synchronizer) and, through its synchronizer into ``clk``, the ``clk`` side of the handshake: the request taken, the acknowledge, the staging register and the read register. It does not clear the held direction, address and data. The master keeps ``rp_req`` low while ``rp_rst_n`` is asserted, so the registered request falls at the first ``rp_clk`` edge of the reset and the ``clk`` side sees it low within three ``clk`` cycles.

A request that the ``clk`` side has not taken when the reset reaches it is dropped. Before then, the ``clk`` side can still take a request that the master has dropped at the reset, and it takes the held values, not the port's changed data. An access whose request has been taken (waiting for its slot, in a register bubble, or in a configuration drain) completes with the address and data that it was given but without an acknowledge, so it may or may not have been performed. A high-half write completes with the word that it took from the staging register, although the reset clears the staging register at once. The next request waits until the access has completed. An acknowledge already high when a core reset begins falls as usual when the request falls. The pipeline and traffic are not affected.

Power-up
~~~~~~~~

At power-up both resets must be asserted together, and must overlap for at least 4 ``clk`` cycles. Only the two together clear a taken request, so a reset of one domain alone is meant for a block that has been reset before.

Minimum lengths
~~~~~~~~~~~~~~~

============ ================ ==========================================================================
reset        minimum length   reason
============ ================ ==========================================================================
``rst_n``    4 ``clk`` cycles one cycle of sampling uncertainty, one for the clock-gate enable latch,
                              one to clear every stage, and one to hold ``hv_in_ready`` low
``rp_rst_n`` 4 ``rp_clk``     one cycle of sampling uncertainty, two to clear the acknowledge
             cycles           synchronizer, and one for the ``clk`` side, which takes under one
                              ``rp_clk`` cycle
============ ================ ==========================================================================

Clocks and test
---------------

====== ============================ ========= ==========================================
clock  period                       source    domain
====== ============================ ========= ==========================================
clk    1.0 ns (func), 10 ns (shift) west edge pipeline, scoreboard, configuration, SRAMs
rp_clk 10 ns                        west edge register port
====== ============================ ========= ==========================================

The two clocks are asynchronous. The crossings are the request and acknowledge synchronizers, the qualified request data, the read data, and the ``rp_rst_n`` synchronizer into ``clk``.

Clock gates (``mau_clock_gate``, the kit's integrated clock gate with its test enable on ``scan_en``) are placed for each stage's register group and each SRAM. Full scan uses 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``rp_clk``. The scan ports are in the RTL, with ``scan_out`` tied low until the chains are stitched on the synthesized netlist. No chain ends on a synchronizer's first stage.

Memories
--------

============================ ====================== ===== ==============
use                          macro                  count size (um)
============================ ====================== ===== ==============
exact-match banks            ``fakeram_256x64``     12    16.72 x 42.0
action-data banks            ``fakeram_256x64``     8     16.72 x 42.0
instruction memory           ``fakeram7_64x256``    1     33.25 x 46.8
============================ ====================== ===== ==============

Each macro sits behind a wrapper (``mau_sram_256x64``, ``mau_sram_64x256``) with its own clock gate. The behavioural models used for simulation are the project's own: a read returns the word before any write in the same cycle, a write replaces the word, and with chip enable low the output holds. The Liberty views are typical only, so SRAM timing and power figures are estimates.

Floorplan
---------

Outline
~~~~~~~

Utilization is the area of standard cells, taps and macros over the core area, as the flow and sign-off count it, taken on the floorplan database of the frozen scan netlist. That database holds 11,567 um2 of standard cells and taps and 15,592 um2 of macros, so the starting utilization of 42% needs a core of 64,665 um2. The core lies 1.08 um inside the die on every side, so that the power grid keeps the vias of its outer rails, and the die is then about 66,150 um2.

The aspect follows the routing. The long buses run east-west and the tightest cut lies across the length (section Routing), so its capacity is the number of east-west tracks, which grows with the height, while its demand does not. Extra length adds tracks to no cut and makes every path that crosses the length longer, the RS resolve, the XB return and the crossbars among them. The length therefore stays at 560 um and the height takes the rest of the area: 430 rows of 0.27 um give a core of 557.82 x 116.10 um (64,763 um2, 41.9%) and a die of 560 x 118.26 um (66,226 um2, 4.7:1). Against 571 x 115.8 um at 5:1 and 589 x 112.3 um at the old height, the logic band below the macro row is 2.5 um and 5.9 um taller (4% and 9% more east-west tracks), and no path grows longer, where those outlines lengthen every cross-length path by 2% and 5%. The first outline, 560 x 112.32 um, took 63,000 um2 as the die rather than the core and started at 44.2%, which the utilization script now rejects: it holds the floorplan reading to 42 +- 0.5%.

Revision B moves the east edge west by 5% of revision A's length, to 532 um (62,914 um2), and raises utilization by the same factor, to 44.2%, which the script holds to 42 / 0.95 +- 0.5%. The requirements' figure of about 47% for revision B counts cells over the area outside the macros, and that reading (25%) is reported beside the other. The floorplan, pin, grid and bump scripts take the length and height from the flow's settings and derive the columns, the macro spacing, the straps and the source points from them.

Macro row
~~~~~~~~~

The macros form one row flush with the north edge of the core, west to east:

========= ===================================================
unit      macros
========= ===================================================
1 to 4    exact-match bank b and action-data bank b, b = 0 to 3
5         exact-match banks 4 and 5
6         instruction memory
7 to 10   action-data bank b and exact-match bank b+2, b = 4 to 7
11        exact-match banks 10 and 11
========= ===================================================

Every pin of a macro lies on one vertical edge (M4). In each pair the west macro is mirrored, so that both face a shared pin channel of 12 um, and the instruction memory has a channel of 18 um to its west. A channel carries about 280 pins of two macros. Its M3 and M5 tracks (about 330 and 250 across 12 um) take them north-south with room for the hold buffers of the SRAM inputs. A soft placement blockage keeps logic out of each channel, and a 1 um halo surrounds each macro. The row takes 505.7 um of macros and channels, and the remaining length is shared equally between the eleven units (5.2 um in revision A, 2.4 um in revision B). The logic band below the row is about 73 um tall.

Vector registers
~~~~~~~~~~~~~~~~

Every pipeline copy of the header vector (the three input buffer entries, XB, the return register, HS, EM, CM, RS, AD, OP and the two output buffer entries) is placed in its container's pin column before global placement and held there while the placer runs. The thirteen copies are stacked from the input buffer at the south edge to the output buffer under the macro row, each as two rows of eight registers with gaps between them for their wiring, and the placer then arranges the gathers, hashes, ALUs and control around them. Left free, these registers drifted 40 to 80 um from their columns towards the middle of the length (run a7), so every pass-through stage crossed the middle, where global routing overflowed. Legalization and repair may move them after global placement.

Spare cells
~~~~~~~~~~~

Spare cell groups let a functional fix found after the base layers are made be built by a change of metal and via layers alone. Each group holds one cell of each function that such a fix usually needs, taken from the netlist's own cells:

========= ======================= ===============================
function  cell                    pins tied low
========= ======================= ===============================
inverter  ``INVx1_ASAP7_75t_R``   A
buffer    ``BUFx2_ASAP7_75t_R``   A
NAND      ``NAND2x1_ASAP7_75t_R`` A, B
NOR       ``NOR2x1_ASAP7_75t_R``  A, B
AOI       ``AOI22x1_ASAP7_75t_R`` A1, A2, B1, B2
OAI       ``OAI22x1_ASAP7_75t_R`` A1, A2, B1, B2
XOR       ``XOR2x2_ASAP7_75t_R``  A, B
mux       ``AO22x1_ASAP7_75t_R``  A1, A2, B1, B2
flop      ``SDFHx1_ASAP7_75t_L``  CLK, D, SE, SI
tie       ``TIELOx1_ASAP7_75t_L`` drives the group's inputs
========= ======================= ===============================

Every input of a group is on its own tie-low cell and every output is open. The groups are added after global placement and legalized with the rest, are kept out of the scan chains, and are marked so that no repair sizes, buffers or removes them. The flop is the exception to the last rule, because the tree builder stops on a flop that it may not touch; its clock pin is tied, so no tree reaches it.

The distance from any standard-cell site to the nearest group follows from the wire that a late fix can afford at SS. A fix that passes a net through a spare gate adds the gate and a detour to the group and back. A one-drive cell at SS adds 6.4 ps for each fF of load, and the wire values that the flow repairs with are 0.217 fF and 35.5 ohm per um, so a group ``d`` um away adds about ``21 + 2.8 d`` ps, where the wire's own RC stays below 2 ps at these lengths. A budget of 80 ps, a twelfth of the cycle left after the 30 ps of uncertainty, allows 21 um, and the groups are placed so that every site lies within 20 um, Manhattan distance. A group then serves the diamond of 800 um2 around it. The logic band and the eleven pin channels hold about 45,000 um2 of rows, so a tiling of diamonds needs 56 groups, and the channels, 12 and 18 um wide, and the rows along the macros need more. Each group stands in two rows, centred on its point, so that its cells lie within 2 um of it. The flow lays a lattice of diamonds over the rows, 4 um inside the reach, and adds a group at the site farthest from every group until all lie within 16 um of a group's point. This gives 159 groups of ten cells in revision A and 156 in revision B, about 1.5% of the placed cells, more than the tiling alone because of the channels.

Routing
~~~~~~~

The long buses run east-west, so the horizontal layers carry the load and the middle of the length is the tightest cut. About 2,600 nets cross it (run a16), below the macro row on M2, M4 and M6 and over it on M6 alone. The M6 straps stand at twice the M5 pitch, so that they take 7% of its tracks. Global routing plans every free track of M6, which carries long wires and no pin access, and keeps a reserve of 30% on M2, which holds the cells' pin access, 20% on M3, and 10% on M4, M5 and M7. Those are where the detailed router met most of its violations, M4 where it passes the via stacks under the M5 straps. Every cell is padded by one site on each side in placement, which leaves the router room for pin access and halved the overflow of a trial global route (run a15).

The key crossbar is built to keep that cut narrow. Each group of eight columns adds its own bytes to partial keys, and the partial keys run in two chains, from the west end and from the east end, to the XB key registers, so that only one set of partial keys (80 bits from the return register and 80 from the input head) crosses any point. Each group is a module that synthesis keeps (``keep_hierarchy``), because logic optimization of the flat netlist had merged the groups with the pass input and gathered the whole vector in one place. The operand crossbar and the register read-back are kept apart the same way. Each ALU ORs its operand from four groups of eight containers, and each group is a kept module (``mau_operand_group``), because optimization of the flat netlist had built multiplexer cells from containers up to the whole length apart, which gathered the operand logic of all ALUs in the middle of the band (run a15). A register read selects its 32-bit word where the word lies, in one kept module for each action-data group of four containers and for each exact-match bank (``mau_read_group``), and the word runs in two chains from the ends of the length to the read register, so that 64 nets at most cross any point. ``make report-crossings`` counts the nets across cut lines of a placed database, by span and by driving register.

Pins
~~~~

Container ``c`` owns a column ``0.9 x 0.95 x L / 32`` wide (14.96 um), where ``L`` is revision A's length. Its 16 input pins on the south edge and 16 output pins on the north edge share one x at a pitch of 0.448 um on M7, so that stacked stages abut. Columns of this width keep every north and south pin in the west 90% of revision B's edge as well as revision A's. ``hv_in_valid`` and ``hv_in_ready`` sit at the column boundary nearest the middle, at the same x as ``hv_out_valid`` and ``hv_out_ready`` on the north edge. The clock, resets, register port and scan pins are on M4 on the west edge, with ``clk`` at mid-height, and the counter lanes on M4 on the east edge below the macro row. Every pin is placed at revision A's coordinates in both revisions, and the east pins move only in x.

Power grid
~~~~~~~~~~

======== =================================================== ==============================================
layer    shape                                               purpose
======== =================================================== ==============================================
M1, M2   rails on every row                                  standard cells
M5       0.216 um straps at 5.4 um, own straps over macros   reach the macros' M4 supply pins
M6       0.288 um straps at 10.8 um, also across macros      join the M5 straps to M7
M7       two pairs of 0.544 um straps on column boundaries   between the header pin groups
M8, M9   2 um straps at 6.57 and 6.4 um                      fed from the bumps at sign-off's source points
======== =================================================== ==============================================

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um, from M7 to M8 0.08 um and from M8 to M9 0.114 um, to keep the deck's via spacing. Signals use M1 to M7. Each SRAM carries its own M5 straps, placed from its own edge so that they lie wholly on its M4 supply stripes, and the core's M5 straps stop at the macro halo. The M7 straps lie within 1.5 um of a column boundary, which keeps them more than 5.9 um from every column centre and clear of the valid and ready pins beside the middle boundary. M8 and M9 carry only the supplies, in straps of the deck's greatest width (2 um) at its spacing for wide metal (1 um).

The grid is fed from the chip's flip-chip bumps. The integration is assumed to place them over the block on a grid of 64 um east-west and half the stage height north-south (59.13 um), with VDD and VSS alternating along each row and from one row to the next. The M9 pitch is a tenth of the bump pitch and the M8 pitch a ninth of the row pitch, and each pair of straps is centred on a bump column or row, so that every bump's pad covers the same straps. Two rows fall on every stage (at y = 29.565 and 88.695 um), so that stacked stages see the same bumps. Sign-off feeds each rail at the crossings of its M8 and M9 straps that lie wholly under a 30 um pad, 16 under a bump away from the block's ends. ``scripts/power_sources.tcl`` reads the straps from each revision's floorplan database and writes the points (``make power-sources``), and sign-off's floorplan step fails if the committed copies differ. This gives nine bumps and 136 points for VDD and 140 for VSS in both revisions. The drop is counted from the bumps, so the package and the bumps themselves are outside it. Its limit is 3% of the 0.7 V supply (21 mV) on each rail, at the power of the workload run's one-pass traffic at full rate, with 3 mW added for each 256x64 macro and 6 mW for the instruction memory.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the west edge and ``rp_clk`` beside it. Each stage's register group, each SRAM and each configuration register group has its own clock gate, 161 in all. Port budgets count from the mean clock arrival at the registers, so every register on a port path must lie within 30 ps of that mean at every corner. The stock tree does not meet this (run records a4 and a5), because a stage gate drives 500 to 900 registers spread over the whole length from one place.

The length is divided into four regions of about 140 um. A stage gate whose registers lie in several regions is copied into each of them, beside its registers, with the same enable. A spine of BUFx24 buffers about 140 um apart carries ``clk`` from its pin to the middle of the length and splits it twice, so that every region's tap lies at the same depth. The spine's nets carry a rule of double width and spacing, which also keeps them on M4 to M7 in global routing. Each region has one tap in the middle of the logic band for the register gates and one at the foot of the macro row for the SRAM gates. The tree builder then builds only below the taps and the gates, with its wires estimated on M5. Each SRAM's gate is an ICGx4, sized before the tree is built, because its 25 fF clock pin gave an ICGx1 384 ps of slew at SS (run a18). The tree builder is asked for leaf clusters of at most 25 um across, which it does not always hold, so two later steps bound what a leaf drives. After the tree, each register clock pin more than 45 um from its leaf driver moves onto a copy of that driver, fed from the driver's input net, and delay buffers then bring each gate and each leaf to within 10 ps of the arrival that 95% of the registers reach, and the SRAM gates 20 ps ahead of it, which eases hold at the SRAM inputs. ``rp_clk``'s registers are trimmed in the same way. The SRAM clock pins stay on their own gates and never form a separate macro tree. After routing, the ECO stage times the extraction at TT, the corner of the 60 ps clock slew limit, and divides each leaf with a register clock pin over 54 ps: its register clock pins are cut in two along their longer spread where the two parts spread least, and the part farther from the driver moves to a copy of the driver placed at that part's centre. ``scripts/clock_skew.tcl`` reports the insertion delay and the distance from the mean over the port registers, all registers and the SRAM clock pins at each corner, each corner in its own session.

RTL freeze
----------

The RTL was frozen at commit c06f844, with the exact-match hash of section Hash. Both revisions lay out the netlist synthesized from it, with scan. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, and the run record that makes it gives that reason.

One change has been made since. The key crossbar's groups form two chains along the length and are kept as modules through synthesis (run record a10, which gives the net counts across the middle that called for it). The function is unchanged.
