Strawberry-MAU integration notes
================================

Strawberry-MAU is one match-action stage of the switch pipeline, a hard block of about 100,000 placed cells and 21 SRAM macros in ASAP7 at 1.0 GHz. The chip holds 64 instances, four pipelines of 16 stages. The stages of a pipeline are stacked in a column, so that each stage takes the header vector on its south edge from the stage below and hands it on its north edge to the stage above. The register port, scan and clocks enter on the west edge, and the counter lanes leave on the east edge towards the stateful column.

The block ships in two revisions of one netlist. Revision B moves the east edge west by 5% of revision A's length to make room for a larger stateful column, and keeps every north, south and west pin where revision A has it. The function and the behaviour at the ports are given in the Strawberry-MAU interface specification, and the implementation in the Strawberry-MAU specification.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 18 18

   * - revision
     - die (um)
     - core (um)
     - die area (um2)
     - core area (um2)
   * - A
     - 560 x 118.26
     - 557.82 x 116.10, from (1.08, 1.08)
     - 66,226
     - 64,763
   * - B
     - 532 x 118.26
     - 529.794 x 116.10, from (1.08, 1.08)
     - 62,914
     - 61,509

The outline is set in ``flow/layout.mk`` from revision A's length. The height is 438 rows of 0.27 um, and the core lies four rows inside the die on every side. Revision A has had this outline since commit d778a45. Earlier runs, a18 and b7 among them, were laid out on 560 x 112.32 um and 532 x 112.32 um. The origin of each instance is the lower left corner of its die, and every instance is placed in orientation R0, because the bit order of the header pins and the stacking rely on it.

Pins
----

Signal pins sit on the die edge, on M7 on the north and south edges and on M4 on the west and east edges. The flow places them by ``flow/pins.tcl`` at revision A's coordinates in both revisions, except that the east pins follow the east edge at unchanged heights.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M7
     - 514
     - ``hv_out_data[511:0]``, ``hv_out_valid``, ``hv_out_ready``
   * - south
     - M7
     - 514
     - ``hv_in_data[511:0]``, ``hv_in_valid``, ``hv_in_ready``
   * - west
     - M4
     - 120
     - ``clk``, ``rst_n``, ``rp_clk``, the register port, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - east
     - M4
     - 62
     - ``cnt0_valid``, ``cnt0_index``, ``cnt0_bytes``, and the same of lane 1

North and south edges
~~~~~~~~~~~~~~~~~~~~~

Container ``c`` owns a column of the length that is 0.9 x 0.95 x 560 / 32 = 14.9625 um wide and starts at x = 14.9625 ``c`` um. Bit ``i`` of the container is placed at (``c`` + 0.5) x 14.9625 + (``i`` - 7.5) x 0.448 um and moved to the nearest M7 track (0.064 um pitch from x = 0.016 um). Bits are therefore numbered from west to east, 0.448 um apart within a container, from ``hv_in_data[0]`` at x = 4.112 um to ``hv_in_data[511]`` at x = 474.704 um. Every pin of the header vector lies west of 475 um, inside the west 90% of revision B's edge as well as revision A's.

``hv_out_data[b]`` on the north edge stands at exactly the x of ``hv_in_data[b]`` on the south edge. ``hv_in_valid`` and ``hv_out_valid`` stand at x = 267.344 um, and ``hv_in_ready`` and ``hv_out_ready`` at x = 271.312 um, on either side of the column boundary at 269.325 um, where a pair of M7 power straps runs.

A stage is stacked on another by placing it 118.26 um higher at the same x. The pins of the two stages then meet at the shared edge: each ``hv_out_data[b]`` on ``hv_in_data[b]`` of the stage above, ``hv_out_valid`` on ``hv_in_valid``, and ``hv_out_ready`` of the lower stage on ``hv_in_ready`` of the upper one. Because both revisions keep these pins at revision A's coordinates, revisions A and B can be stacked in any order with their west edges aligned.

West and east edges
~~~~~~~~~~~~~~~~~~~

``clk`` enters at the middle of the west edge, at y = 59.148 um, with ``rst_n`` 1.152 um above it and ``rp_clk`` 1.152 um below it. The other west pins run downwards from y = 56.844 um at a pitch of 0.384 um in this order: ``rp_rst_n``, ``rp_req``, ``rp_write``, ``rp_addr[15]`` to ``rp_addr[0]``, ``rp_wdata[31]`` to ``rp_wdata[0]``, ``rp_ack``, ``rp_rdata[31]`` to ``rp_rdata[0]``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]`` and ``scan_out[0]`` to ``scan_out[15]``, the last at y = 12.300 um.

The counter lanes run downwards from y = 67.148 um at the same pitch: ``cnt0_valid``, ``cnt0_index[15]`` to ``cnt0_index[0]``, ``cnt0_bytes[13]`` to ``cnt0_bytes[0]``, then lane 1 in the same order, the last at y = 43.724 um. They lie below the macro row in both revisions, at x = 560 um in revision A and x = 532 um in revision B.

Pin comparison
~~~~~~~~~~~~~~

``make check-pins CHECK_STAGE=6_final`` reads both revisions' final databases with ``scripts/pin_compare.tcl``. North, south and west pins must match in layer and shape, and east pins in layer, height and order. Its counts are given in section Figures of the final layouts, for the runs named there.

Clocks
------

``clk`` runs the pipeline, the scoreboard, the configuration and the SRAMs at 1.0 GHz in functional mode, and at 100 MHz in scan shift. ``rp_clk`` runs the register port at 100 MHz and is asynchronous to ``clk``. Both enter on the west edge on M4, ``clk`` at mid-height and ``rp_clk`` beside it.

Inside the block ``clk`` runs along a spine of BUFx24 buffers to the middle of the length, where it splits twice into four regions of about 140 um, each with taps for the register clock gates and for the SRAM clock gates. The tree below the taps is built by the flow and trimmed so that the registers on port paths lie within 30 ps of the mean arrival at every corner (the Strawberry-MAU specification, section Clock distribution). ``rp_clk`` drives a tree of its own, trimmed in the same way.

The port budgets in ``constraints/mau.sdc`` count from the mean clock arrival at the block's registers. Each port delay refers to the register nearest that mean, so the 400 ps and 450 ps given to the outside of the clk ports, and the 4.0 ns of the register port, assume that the registers on the other side of the port are clocked at the same mean. The top-level trees must therefore balance each instance's ``clk`` pin against its neighbours by the block's mean insertion delay, not by the pin alone:

* Instances of one revision have the same insertion delay, so their ``clk`` pins must be reached at the same time.
* Between a revision A and a revision B instance, the pin arrivals must differ by the difference of their mean insertion delays.
* The stateful column, which takes the counter lanes, and the register port master, on ``rp_clk``, are balanced against the same means.

Any skew that remains between the mean arrivals of two neighbours comes out of the outside budget of the ports between them. The mean insertion delay, its range over the registers and the SRAM clock pins at each corner are given in section Figures of the final layouts. ``make check-skew CHECK_REVISION=A CHECK_CTS=6_final`` prints the same arrivals with the distance of the port registers from the mean.

Power
-----

The block has one supply, ``VDD``, nominally 0.7 V, with ground ``VSS``. Their pins are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - layer
     - shape
     - purpose
   * - M1, M2
     - rails on every row
     - standard cells
   * - M5
     - 0.216 um straps at 5.4 um, and the macros' own straps
     - reach the macros' M4 supply pins
   * - M6
     - 0.288 um straps at 10.8 um
     - join the M5 straps to M7
   * - M7
     - two pairs of 0.544 um straps on every column boundary
     - between the header pin groups
   * - M8, M9
     - 2 um straps at 6.57 um and 6.4 um
     - the block's pins, fed from the bumps

The grid assumes the chip's flip-chip bumps over every instance on a grid of 64 um east-west, with the first column at x = 6.68 um, and two rows at y = 29.565 um and y = 88.695 um, a quarter and three quarters of the height. ``VDD`` bumps stand on the even columns of the south row and the odd columns of the north row, and ``VSS`` bumps on the others, so that each net has nine bumps on an instance of either revision. Revision B's easternmost column, at x = 518.68 um, lies partly beyond its east edge. Stacked at 118.26 um, the rows of a pipeline fall every 59.13 um and the alternation of the nets continues from one stage to the next. Sign-off feeds each net at the crossings of its M8 and M9 straps that lie wholly under a 30 um pad, 136 points for ``VDD`` and 140 for ``VSS``, as written into ``signoff/power_A.toml`` and ``signoff/power_B.toml`` by ``scripts/power_sources.tcl``.

The static drop of the block is counted from the bumps and is held to 3% of the supply (21 mV) on each rail, at the power of the workload run's one-pass traffic at full rate, with 3 mW added for each 256x64 SRAM and 6 mW for the instruction memory. The package, the bumps and the chip's own distribution are outside that figure, and their drop adds to it. The top level must therefore provide bumps at this pattern over every instance, aligned to the instance's origin, and keep its own drop within the share of the chip's budget that the block's 3% leaves. The power, current and drop are given in section Figures of the final layouts, for the runs named there.

Resets and the register port
----------------------------

Both resets are active low and asynchronous at the port. Each instance synchronizes them itself, so the top level needs no timing of the reset trees against the clocks. Their paths inside the block are bounded to 1 ns from the pin to the first synchronizer stage. The minimum lengths and what each reset clears are given in the Strawberry-MAU interface specification, section Resets:

* ``rst_n`` must be held low for at least 4 ``clk`` cycles (section Core reset).
* ``rp_rst_n`` must be held low for at least 4 ``rp_clk`` cycles (section Register port reset).
* At power-up both must be asserted together and overlap for at least 4 ``clk`` cycles, because only the two together clear a register request that the ``clk`` side has taken.

Instances released by one edge of ``rst_n`` can leave reset in different ``clk`` cycles. The header links need no alignment for this, since a stage in reset holds ``hv_in_ready`` and ``hv_out_valid`` low, and a sender drives valid only after the receiver's ready.

The register port is a four-phase request and acknowledge on ``rp_clk``, with one access at a time. The master holds ``rp_write``, ``rp_addr`` and ``rp_wdata`` with ``rp_req`` until ``rp_ack`` rises, and waits for ``rp_ack`` to fall before the next request. Its timing, the accesses and what happens when requests meet a reset or traffic are given in the interface specification, sections Register port and Requests that meet. In scan shift both clocks run at 100 MHz and every clock gate is open (section Scan).

Spare cells
-----------

Each revision carries groups of spare cells for a change of metal and via layers alone: 159 groups in revision A and 156 in revision B. They are spread over the logic band below the macro row and the SRAM pin channels, so that a spare of every function lies within 20 um, Manhattan distance, of every standard-cell site. The Strawberry-MAU specification, section Spare cells, derives the distance from the wire that a late fix can afford at SS. Group ``g`` holds ten cells:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - instance
     - cell
     - function
   * - ``spare_g_inv``
     - ``INVx1_ASAP7_75t_R``
     - inverter
   * - ``spare_g_buf``
     - ``BUFx2_ASAP7_75t_R``
     - buffer
   * - ``spare_g_nand``
     - ``NAND2x1_ASAP7_75t_R``
     - 2-input NAND
   * - ``spare_g_nor``
     - ``NOR2x1_ASAP7_75t_R``
     - 2-input NOR
   * - ``spare_g_aoi``
     - ``AOI22x1_ASAP7_75t_R``
     - AND-OR-invert
   * - ``spare_g_oai``
     - ``OAI22x1_ASAP7_75t_R``
     - OR-AND-invert
   * - ``spare_g_xor``
     - ``XOR2x2_ASAP7_75t_R``
     - exclusive OR
   * - ``spare_g_mux``
     - ``AO22x1_ASAP7_75t_R``
     - 2:1 multiplexer with both select polarities
   * - ``spare_g_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - flip-flop, output QN
   * - ``spare_g_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - drives net ``spare_g_low``

Every input of a group, the flop's clock, data, scan input and scan enable included, is on the group's tie-low net, and every output is open. The spare flops are in no scan chain and no clock tree reaches them. The logic spares, the tie cells and the tie nets are marked dont_touch, so that no repair of the flow changes them. ``make check-spares`` reads a final database and reports the groups, the mix, the ties, the open outputs and the worst distance.

A metal-only change starts from a fix on the RTL reduced to a few gates, each taken from a group near the logic that it changes. On the routed final database the chosen spares' inputs are taken off the tie net and joined to the fix's nets, and the changed loads to the spares' outputs. No cell is added, moved, resized or removed. The wires of every net whose pins changed are removed, and the global and detailed routers route those nets again with every cell locked, as the ECO stage's routing session does after its repairs. Only the signal layers M2 to M7 and the vias V1 to V6 change. The base layers, that is the wells, fins, gates, local interconnect and contacts, the cells' own M1 and the fill cells, stay as they are, and so do the power straps on M8 and M9. Sign-off's frozen check with ``keep = ["base_layers"]`` against the released database then shows that only metal and vias changed. No metal-only change has been made on the block, and the flow has no stage of its own for one.

Views
-----

Strawberry-MAU is handed to chip integration as a set of views of each revision. ``make views`` writes them from the revision's final database, the finish stage's ``6_final.odb``, into ``build/views/A`` and ``build/views/B``. With ``VIEWS_FLOW`` set to another checkout's ``build/flow``, it writes them from that checkout's final databases as they stand and runs no flow. Every file name carries the revision, and the timing views also the corner and the mode. Each file but the GDS begins with a comment that names the script that wrote it. No view is committed, and a view that cannot be written fails the target.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``mau_A.gds``
     - the layout as streamed by the flow. The SRAMs are empty cells, since the kit has no layout for them.
   * - ``mau_A.lef``
     - abstract of macro ``mau``: outline, pins and the routing layers' obstructions
   * - ``mau_A.v``
     - netlist with scan, without taps, fill and decap cells
   * - ``mau_A_pg.v``
     - netlist with supply pins and every instance, for LVS
   * - ``mau_A_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics. The kit has one set of extraction rules, so the three files hold the same parasitics.
   * - ``mau_A_SS_func_late.lib``, ``mau_A_SS_func_early.lib``, and the same for ``_TT``, ``_FF`` and mode ``shift``
     - timing model of cell ``mau`` at each corner in each mode, with the late and the early clock-to-output delays
   * - ``mau_A_func.sdc``, ``mau_A_shift.sdc``
     - the block's constraints of each mode, as read on the extracted layout at SS, with port delays referred to the register nearest the mean clock arrival

Timing model
~~~~~~~~~~~~

The timing model of each corner and mode is cell ``mau`` in two libraries, one late and one early. Inputs carry setup and hold checks against their clock port, and outputs carry clock-to-output delays over the output load. Every arc includes the block's clock insertion delay, so the top level sees the block's registers as they are clocked inside it, and every arc includes the block's derates. The two libraries hold the same checks, and differ in the clock-to-output delays only, which are the late arrivals in the late library and the early arrivals in the early one.

A top level reads the late library for max paths and the early one for min paths, with ``read_liberty -max`` and ``read_liberty -min`` in a session of one corner, or with ``define_scene`` and its ``-liberty_max`` and ``-liberty_min`` lists in OpenSTA. It sets the derates of cell ``mau`` to 1 (``set_timing_derate -early 1.0 -cell_delay`` and ``-late 1.0`` on ``[get_lib_cells */mau]``), since the arcs already hold the block's. A top level that leaves its own derates on the cell is pessimistic rather than optimistic, because the late delays grow, the early ones shrink and the checks are not derated. The clocks must be propagated, since OpenSTA takes the model's internal clock latency out of its clock-to-output delays under an ideal clock. The checks of ``rst_n`` and ``rp_rst_n`` hold the delay from the pin to the first synchronizer stage with that stage's setup time, and give the block's 1 ns bound under the block's own ``set_max_delay -ignore_clock_latency`` from the reset ports. A top level that times the resets by the model must carry that exception to the instance's pins, or the checks become setup checks against the clock at the instance.

The model is made in two steps, because OpenSTA's ``write_timing_model`` cannot write it whole. The tool sets the timing derates aside while it searches, so its checks and delays leave out the block's 5% derates on data and clocks. It keeps one clock-to-output delay for each arc, the late arrival, which hold analysis then takes as the early one. Its input checks come from the data delay and the capture clock's latency alone, without the path exceptions, so the resets' bound becomes a setup check that credits the clock insertion delay. None of the three can be changed by a setting of the tool or by the constraints of the session that writes the model, so no session can write the model with them. The project therefore lets the tool write the model and then adds each arc's difference from flat timing with a generator, ``scripts/views_model.tcl``:

#. ``scripts/views_liberty.tcl`` reads the database with only the corner's libraries and the extracted parasitics, under the block's constraints without ``set_driving_cell`` (the tool would count an input's driving cell into every arc from that input, the clock port's included). It times the block flat, with the derates, and keeps the worst slack at every port bit for each transition at the port, each check and each clock edge: from an input to the clock edge that captures it, and to an output from the clock edge that launches it. Then it writes the model with ``write_timing_model``.
#. ``scripts/views_model.tcl`` times the written model in place of the block under the same constraints and takes the same slacks. It raises each check and each late clock-to-output table by the model's excess slack over flat timing, and lowers each early clock-to-output table by it, so that the model gives flat timing's slack at every port bit. The tables keep their shape over the output load. A table whose check only the model makes is kept as written, which is pessimistic. The generator stops if flat timing has a path that no table of the written model holds, if neither timing reaches a table, or if the written model has an arc of a kind that it does not move.

In mode ``shift`` the model's constraints hold ``scan_en`` at 1 on the scan flops' ``SE`` pins rather than on the port, and time no path from the port. OpenSTA carries no clock through the kit's clock gates while their ``SE`` pin is held at 1, so under the block's constraints as they stand no register behind a clock gate is timed in mode ``shift``, ``scan_out`` and the counter lanes included. The clock gates' ``SE`` pins are left free, which passes the clock as the gates do in scan shift. The constraints of mode ``shift`` among the views (``mau_A_shift.sdc``) are the block's own and hold ``scan_en`` at the port.

``make views-compare`` holds every model to flat timing. For each revision, corner and mode it times the database flat and the model in place of the block, each under the constraints that the model was written from and on the same parasitics, and gives the worst slack from and to each port group, with the model's optimism and pessimism. Port delays count from the clock port in both, since the model has no register to refer them to, so those slacks are not sign-off's. The target fails when a group is optimistic by more than 1 ps, when a functional group is pessimistic by more than 10 ps, and when flat timing times no path of a group, other than the resets' hold, which the constraints leave out. The port groups are those of the header links, the register port and the counter lanes (functional), ``scan_en`` with ``scan_in`` and ``scan_out`` (scan), and each reset.

On the final databases of runs a25 and b12, the generator moved the arcs by the amounts below, over both revisions and both modes. Each amount is the written model's optimism at one port bit, read as a top level reads the model. The late clock-to-output delays move by the derates that the model's cell no longer takes from the constraints, and the early ones by the difference between the late and the early arrival as well.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 18 16

   * - corner
     - input setup (ps)
     - input hold (ps)
     - late clock to output (ps)
     - early clock to output (ps)
     - resets (ps)
   * - SS
     - +19.7 to +48.5
     - +20.3 to +49.8
     - +27.4 to +54.0
     - -133.2 to -47.3
     - +272.7 to +641.9
   * - TT
     - +15.6 to +38.3
     - +15.9 to +39.2
     - +20.8 to +42.6
     - -90.8 to -34.7
     - +214.0 to +505.4
   * - FF
     - +13.2 to +32.5
     - +13.4 to +33.2
     - +16.8 to +35.9
     - -68.6 to -27.7
     - +181.1 to +424.8

``make views-compare`` on the moved models of the same databases, both revisions at SS, TT and FF in modes ``func`` and ``shift``, found no port group optimistic and none pessimistic. The largest difference between a group's worst slack in the model and in flat timing was 0.0 ps at the table's resolution of 0.1 ps, setup and hold, in the functional, scan and reset groups alike, so the scan and reset groups carry no pessimism either.

Views written as in release 1.1 fail the same comparison on run a25's database. With the model as the tool writes it read as both the late and the early library, every one of the 60 group checks at SS, TT and FF in mode ``func`` fails. At SS the functional groups read 24.1 to 48.7 ps optimistic on setup and 20.3 to 66.3 ps on hold, ``scan_out`` 54.8 ps on setup, ``rst_n`` 633.0 ps and ``rp_rst_n`` 415.2 ps. Part of the outputs' setup figure comes from reading the tool's delays without the derates of the constraints, as a top level now reads the model.

Figures of the final layouts
----------------------------

``make integration-report RUN="..."`` writes the figures below from both revisions' final databases (``6_final.odb`` with its ``6_final.spef``) and from sign-off's reports, and names the runs given in ``RUN``. Timing is flat, in mode ``func``, under ``constraints/mau.sdc`` with the flow's libraries of each corner, one corner in each session. Setup is taken at SS and hold at FF, with one path for each endpoint. The data delay counts from the launch register's clock pin, or from the input port, and the clock skew is the capture clock's arrival less the launch clock's. The last column splits the data delay into the cells, the wire with its routed length and the SRAM's clock to output, and names the skew where it takes more than 10 ps from a setup path or adds to a hold check. A block's share is the period less the outside budget and the setup uncertainty, counted from the mean clock arrival. The resets are held to their 1 ns bound instead, and have no hold check. Power, current and drop are quoted from sign-off's report of the same database. A report that is missing, partial or of another database gives no figure, and the target then fails after naming it. It fails in the same way when a database's outline differs from the flow's settings, since the pins and bumps of these notes would not apply to it.

The SRAM views are typical only, so every timing figure of a path that starts, ends or passes at an SRAM is an estimate and is marked E. The power and the drop are estimates for the same reason, since the SRAMs' power is that of their Liberty views with the specification's allowance added.

.. include:: integration_figures.rst

What was not checked
--------------------

These notes rest on the block's own sign-off. The following was not checked at the block level and is left to the top level:

* Timing of stacked instances together, and the top-level clock trees that balance them.
* Drop in the package, the bumps and the chip's distribution, dynamic drop, and electromigration of the grid.
* Scan shift through several instances. Sign-off times mode ``shift`` of one block, and the tables above give mode ``func`` only.
* The difference between the flow's final SPEF, which the tables use, and sign-off's own extraction. On run b9 both read -6.9 ps on the worst hold endpoint at FF.

Every figure that rests on the typical-only SRAM views is an estimate: the SRAM clock to output and the SRAM input checks in any path marked E, the power, much of which is the SRAMs' allowance, and the static drop.
