Strawberry-MAU integration notes
================================

Strawberry-MAU is handed to chip integration as a set of views of each revision. ``make views`` writes them from the revision's final database, the finish stage's ``6_final.odb``, into ``build/views/A`` and ``build/views/B``. Every file name carries the revision, and the timing views also the corner. No view is committed, and a view that cannot be written fails the target.

Views
-----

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
   * - ``mau_A_SS.lib``, ``_TT``, ``_FF``
     - timing model of cell ``mau`` in mode ``func``, library ``mau_A_SS`` and so on
   * - ``mau_A_func.sdc``, ``mau_A_shift.sdc``
     - the block's constraints of each mode, as read on the extracted layout at SS, with port delays referred to the register nearest the mean clock arrival

Timing model
------------

Each corner's model is written by OpenSTA's ``write_timing_model`` in a session that has only that corner's libraries loaded, on the extracted layout, in mode ``func``. Its constraints are those of the block without ``set_driving_cell``, because the tool counts an input's driving cell into every arc from it, the clock port's included. Inputs carry setup and hold checks against the clock port, and outputs carry clock-to-output delays over the output load. Every arc includes the block's clock insertion delay, so the top level sees the block's registers as they are clocked inside it. There is no model of mode ``shift``.

The model differs from flat timing of the same layout in three known ways. The tool sets the timing derates aside while it writes the model, so the 5% derates on the data path and on the capture clock are missing from the input checks. Each clock-to-output arc holds the late arrival only, which hold analysis then takes as the early one. The resets ``rst_n`` and ``rp_rst_n`` are bounded in the block by ``set_max_delay -ignore_clock_latency``, which the model can only hold as a setup check against the clock, so it credits them the insertion delay that the bound leaves out.

``make views-compare`` measures these differences. For each revision and corner it times the database flat and the model in place of the block, each under the constraints that the model was written from and on the same parasitics, and gives the worst slack from and to each port group. Port delays count from the clock port in both, since the model has no register to refer them to, so those slacks are not sign-off's. On the databases of runs a18 and b7, which are not signed off, the model was optimistic by at most the following.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - paths
     - model optimistic by
     - where
   * - inputs, setup
     - 47.8 ps
     - revision A, SS, ``scan_in``. The functional ports took 18.6 to 41.6 ps, the most at SS.
   * - inputs, hold
     - 42.2 ps
     - revision A, SS, ``hv_out_ready``
   * - outputs, setup
     - 3.6 ps
     - revision A, FF, ``scan_out``, and at most 1.3 ps on the functional ports
   * - outputs, hold
     - 28.5 ps
     - revision B, SS, the counter lanes
   * - resets, setup
     - 628.0 ps
     - revision B, SS, ``rst_n``

With the derates left out of both sessions (revision B at SS), the model's input checks matched flat timing to 0.1 ps, and the hold of its outputs stayed 15.9 to 30.1 ps optimistic. A top level that times the block by its model should therefore keep at least the figures above as margin on the block's input paths and on the hold of its output paths, or time those paths flat with the block's netlist and parasitics. The reset bounds are held by the block's own sign-off and do not carry over to the model.
