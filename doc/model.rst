Protocol models
===============

The scoreboard, the header links and the register-port handshake are checked in Murphi with Rumur before their RTL is complete. Three models are kept in ``model/murphi``. ``link.m`` and ``regport.m`` describe the messages at the ports, and a message that a state does not expect is an error. ``pipeline.m`` describes the pass pipeline cycle by cycle with its scoreboard tables. ``make model`` (``model/murphi/model.mk``) generates each verifier, compiles it with ``-O2 -mcx16`` and runs it on one thread with a limit of 300 seconds. A run that finds an error, or does not finish, fails the target. Fields that hold no value in a state (an empty slot's pass, a free entry of the input buffer) are undefined, so they do not multiply the states.

Models
------

Header links (``link.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~

One rule firing is one ``clk`` cycle. The model holds the upstream sender, the ``hv_in_ready`` register, the three-entry input buffer, the output head and spare, the registered ``hv_out_ready`` and the four-stage ``rst_n`` synchronizer. The sender drives a vector only when ready was high in the previous cycle, and the downstream ready is free in every cycle. ``rst_n`` is asserted at any cycle and held for at least four cycles, and the first synchronizer stage may take a change one cycle late. Checks:

* no vector is offered on ``hv_in`` and ``hv_out_valid`` is low while the logic reset is high,
* the input buffer and the output buffer never overflow,
* every accepted vector is held in exactly one place until it leaves or a reset clears it (a count of vectors, and one vector chosen freely and tracked),
* from every state, input can reopen and a tracked vector can leave (Rumur liveness).

The pass stages are a bag of up to three vectors, with XB taking the input head and EX finishing a vector at free cycles. Slot claims are a free input that can only lower ready. Order is not checked here.

Register port (``regport.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One rule firing is one edge of ``rp_clk`` or of ``clk``, and the two clocks interleave freely, which covers every ratio of their periods. A two-flop synchronizer is two registers whose first stage may miss a change once. The master raises a request of one of four kinds (low half of an SRAM word, high half, SRAM read, configuration write), waits for the acknowledge, lowers the request and waits for the acknowledge to fall. Each request carries an identifier (0 to 3) that stands for its address and data. The pipeline is abstracted as an access that starts (its bubble slot is claimed, or its drain begins) and finishes at free ``clk`` edges. The core reset is a free level on the ``clk`` side, and ``rp_rst_n`` reaches both domains in either order. Checks:

* every acknowledge answers a raised request, after exactly one access,
* no access is done twice, including across a core reset,
* a high half is written with the low half of the same 64-bit write,
* a read is answered with its own data and never with the data of an earlier request,
* no request is taken while an earlier access is still in the pipeline,
* no access finishes while the core logic is in reset,
* from every state the master can return to idle and the pipeline can finish its access.

Register reads and low-half writes are done at once, as in the design. Addresses, data values and the difference between the exact-match and action-data read stages are not modelled.

Pass pipeline (``pipeline.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One rule firing is one ``clk`` cycle, with the upstream offer, the downstream ready, the chain decision and a register access as the inputs of the cycle. The model holds every table of the plan at full size: the input buffer (3 entries), the stage registers XB, HS, EM, CM, RS, AD and OP as slots (valid, vector or bubble, pass, chain flag), the return register, the output head and spare, the four-entry claim table and the register request. EX is the cycle in which the OP register is written into the output buffer or the return register. The chain flag is chosen when a first-pass vector is written into the RS register, so no decision earlier than RS can read it.

The constant ``MODE`` selects one of four configurations, which ``make model`` runs separately:

============ ===================================== ==============================================================
MODE         inputs                                checks
============ ===================================== ==============================================================
``BUBBLES``  free downstream ready, chaining,      no slot overwritten, no claim collision at XB, buffers never
             SRAM accesses at any idle cycle       overflow, every vector leaves exactly once, no first-pass
                                                   chained vector in the output buffer, liveness
``DRAINS``   free downstream ready, chaining,      as ``BUBBLES``
             configuration writes at any idle
             cycle
``ORDER``    free downstream ready, chaining,      the above, and order: vectors that take one pass leave in
             no register access                    order, vectors that take two passes leave in order, and only
                                                   a single-pass vector overtakes a chained one
``LATENCY``  downstream always ready, chaining,    the above, and each single-pass vector is first offered 9
             no register access                    cycles after it was offered, each chained vector 17
============ ===================================== ==============================================================

Order is checked by marking one accepted vector, chosen freely, and every vector accepted after it. Any marked-later vector that leaves while the marked one is still held is an error unless the marked vector chains and the leaving one does not. Liveness in every configuration is that, from every state, the register request can finish, the marked vector can leave and ``hv_in_ready`` can rise.

Resets are left out of the pipeline model, and so are data values, counter lanes and the SRAM stage at which a bubble does its access (the request is released when the bubble leaves EX). SRAM accesses and configuration writes are checked in separate runs, so the model never holds a bubble and a drain in the same run. Checked in one run, with both kinds of access, the model took 349 seconds. The design takes only one request at a time, so the two never meet. Register traffic is left out of the order and latency configurations, because with it and the marked vectors the run grew past the time limit (it was stopped at 120 seconds with 4.5 million states explored and 1.9 million queued). Stalls hold every stage at once, and register bubbles and drains never carry vectors, so the order within the pass stages does not depend on them.

Results
-------

``make model`` ran every model on one thread with the state packing of Rumur turned off, in 623 seconds in all.

=================== ============ ============ ========
model               states       rules fired  time (s)
=================== ============ ============ ========
link                8,435        173,912      2
regport             122,780      880,826      2
pipeline, BUBBLES   3,454,699    14,406,196   197
pipeline, DRAINS    1,991,639    8,588,176    155
pipeline, ORDER     4,867,691    18,774,362   254
pipeline, LATENCY   256,178      638,066      10
=================== ============ ============ ========

Every model ends with "No error found" in its final form. The counterexamples below were found on the way and led to the decisions in the next section.

Decisions
---------

The specification leaves these points open. The RTL follows them in the form below, and so do the models, except that ``pipeline.m`` applies a configuration write as soon as the pass stages are empty and XB takes nothing, without waiting for the drain's first claimed slot. It holds no data values, so the configuration that a vector sees is not among its checks.

Claim timing and ready
~~~~~~~~~~~~~~~~~~~~~~

The ready value registered at the end of cycle ``n`` is high in cycle ``n+1``, admits a vector in cycle ``n+2`` and gives that vector the XB slot taken at the end of cycle ``n+3``, the fourth edge counted from the end of cycle ``n``. The claim table ``claim[1..4]`` names the XB slots at the next four advancing edges, ``claim[1]`` being the slot taken at the end of this cycle. It shifts by one at every edge that advances the pass stages and holds during a stall. A return claims slot 4 from the RS register and never enters the table, because the RS, AD and OP registers and the return register already hold it.

.. code-block:: systemverilog

   // claims, decided in cycle n
   return_claim = rs_valid & !rs_bubble & (rs_pass == 0) & rs_chain;
   place_bubble = sram_pending & (claim[4] == FREE) & !return_claim;
   place_drain  = config_pending & !apply & (claim[4] == FREE) & !return_claim;
   claim4_next  = place_bubble ? BUBBLE : place_drain ? DRAIN : claim[4];

   // xb source, priority return > bubble > input
   take_return = advance & return_valid;                 // claim[1] is FREE here
   take_bubble = advance & !return_valid & (claim[1] == BUBBLE);
   take_input  = advance & !return_valid & (claim[1] == FREE) & (count != 0);

   // ready register
   credit         = count + hv_in_valid - take_input + hv_in_ready + 1;
   hv_in_ready_d  = (credit <= 3) & !return_claim & (claim4_next == FREE)
                    & !core_early & !logic_reset;

   // configuration drain end
   apply = config_pending & (claim[1] == DRAIN) & stages_xb_to_op_empty
           & !return_valid;

``advance`` is the inverse of the stall. A placed bubble claim turns the access from pending into claimed, and it becomes in flight when XB takes the bubble. On ``apply`` the write is done, every ``DRAIN`` entry of the claim table is freed and input reopens at the next ready decision. Vectors promised before a drain claim and still in the input buffer wait there until the write is applied, and then see the new configuration.

Register request
~~~~~~~~~~~~~~~~

* A new request is taken only when the ``clk`` side is idle, its acknowledge is low and no access is in progress, whether a register bubble is pending, claimed or in the pipeline, or a configuration drain is pending. Checking for a register bubble alone is not enough (case 5).
* The ``rp_clk`` side registers ``rp_write``, ``rp_addr`` and ``rp_wdata`` when the request rises and holds them until the next request. ``rp_rst_n`` does not clear them. The ``clk`` side can still see the request for two cycles after a register-port reset has removed it, and then takes it with these held values (case 1).
* A high-half write is taken with the staging register and the written half together as one 64-bit word, which the access holds until the SRAM takes it. ``rp_rst_n`` clears the staging register but not an access that has started (case 4).
* An SRAM access has started once its bubble slot is claimed, and a configuration write once its drain begins. A register-port reset drops an access that has not started and lets a started one complete without an acknowledge.
* A core reset returns a started SRAM access that has not reached its SRAM to pending, holds a configuration drain, and never clears the handshake. An access completes, and the acknowledge is set, only while the logic reset is low.
* The pipeline releases the request when the bubble leaves EX. A new request can be taken from the next cycle.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

* The ``hv_in_ready`` register is cleared by the logic reset and held low while the second synchronizer stage (``core_early``) is high.
* The registered downstream ready is loaded with ``hv_out_ready & !core_early``, so ``hv_out_valid`` (head valid AND registered ready) is low in the first cycle of the logic reset, when the head has not been cleared yet (case 8).
* The register-port master keeps ``rp_req`` low while ``rp_rst_n`` is asserted, and ``rp_rst_n`` lasts until the ``clk`` side has applied it and seen the request low, and until the acknowledge synchronizer has been cleared. The minimum length of four ``rp_clk`` cycles gives this because ``clk`` is ten times faster. The model takes it as an assumption (cases 2 and 3).

Cases for the testbench
-----------------------

Each counterexample is a case that the testbench must cover. Cases 6 to 11 were found by changing one equation of the final model, to show that its check would catch that fault.

==== ============================================================ ======================================================
case counterexample                                               test
==== ============================================================ ======================================================
1    ``rp_rst_n`` asserted while ``rp_req`` is still in the       register-port reset 0 to 3 ``clk`` cycles after
     synchronizer. The ``clk`` side takes the request after the   ``rp_req`` rises, for each access kind, with the
     master has dropped it and its data have changed.             port's data changing at the reset
2    ``rp_rst_n`` released while ``rp_req`` is still high in      register-port reset at its minimum length, with
     ``clk``. The access is taken a second time.                  the master lowering ``rp_req`` at the reset
3    The ``rp_clk`` side leaves reset before the ``clk`` side     register-port reset at its minimum length while
     has cleared its acknowledge. ``rp_ack`` rises with no        ``rp_ack`` is high, then a new request
     request.
4    High-half write in flight when ``rp_rst_n`` clears the       register-port reset in each cycle of a high-half
     staging register. The word is written as {high, 0}.          write, then read both halves back
5    Register-port reset during a configuration drain, then a     register-port reset during a configuration write
     new request. It is taken while the drain is pending.         under a long downstream stall, then a new write
6    Handshake state cleared by the core reset. The held          core reset in each cycle of a high-half write's
     high-half write is done twice (review finding R8).           handshake, then read back
7    ``hv_in_ready`` dropped from the third synchronizer stage.   core reset at each cycle phase under full-rate
     A promised vector arrives during the logic reset.            traffic (review finding R5)
8    ``hv_out_valid`` high in the first cycle of the logic        core reset with the head valid and
     reset.                                                       ``hv_out_ready`` high
9    Ready not dropped for a return claim. A single-pass vector   mixed chained and single-pass traffic, latency of
     behind a chained one takes 10 cycles.                        every vector
10   Return claim taken from the AD register, one stage late.     every vector chaining, latency figures
     Latency 10.
11   Credit without the ``hv_in_ready`` term. A vector arrives    downstream ready falling during full-rate traffic,
     at a full input buffer.                                      with the buffer at each count
==== ============================================================ ======================================================
