First placement
===============

The flow ran from synthesis to global placement on the six-lane RTL of commit
0281d8f with the working copy's lane changes (56,680 synthesized cells), with
``make place``. It took 9 minutes 16 seconds on 8 threads, 5 of them in global
placement.

Floorplan
---------

The core came out at 170.10 x 85.05 um (315 rows) for 54% of the synthesized
area, 7,792 um2 with the macros. The core is less than 90 um tall, so the
adjacent history macro stands east of the echo one. The lane bands are 13.50 um
(50 rows) below a north strip of 10 rows::

   Floorplan: cells 6681.0 um2, macros 1110.8 um2, core 170.100 x 85.050 um, 315 rows
   [INFO IFP-0104] Effective utilization:                0.539
   Floorplan: 6 lanes in bands of 13.50 um
   Macros: 8 placed legally
   Supplies: every supply pin is connected

The first grid attempt stopped with ``PDN-0179`` (a 0.49 um channel between the
adjacent history macro's halo and the first coefficient column). With no gap
between the halos there is no such channel. The next stopped in the supply check
(``PSM-0069``) because the rail of the row just outside a coefficient macro's
halo lost its vias to the macro grid. The macro grid's halo is now half the
placement halo, and every supply shape is connected.

Slice placement put 1,896 registers in 6 lanes (316 a lane) and the slice check
passed on the placed database.

Timing after global placement
-----------------------------

With the flow's constraints (``scan_en`` and ``scan_mode`` free and timed as
inputs on ``clk`` with 355 ps of input delay) every worst path runs from
``scan_en`` through its buffer tree to the SE pins of the 4,961 scan flops::

   worst slack max -617.75
   tns max -932739.00
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_reset_cfg.stage2_q$_DFF_P_

This is not a path of either mode. In ``func`` the enable is held at 0, and in
``shift`` it has 10 ns. The flow does not remove it itself. The constraints now
bound ``scan_en`` and ``scan_mode`` to 6 ns when the flow leaves them free, and
the next run (:doc:`first_repair`) no longer shows these paths.

With ``scan_en`` and ``scan_mode`` held at 0 on the same database, setup at SS
is -40.3 ps with -689 ps TNS. The worst paths all end at lane product registers
(lanes 1 and 5 first, then 0, 3 and 4), a few at lane ``write_data_q`` and the
update engine's ``product_*_q`` registers:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``gen_lane[1].u_lane.product_im_q[25]``
     - -40.3
   * - ``gen_lane[1].u_lane.product_re_q[26]``
     - -31.4
   * - ``gen_lane[5].u_lane.product_im_q[23]``
     - -25.9
   * - ``gen_lane[0].u_lane.product_re_q[21]``
     - -17.0
   * - ``gen_lane[2].u_lane.write_data_q[43]``
     - -9.5
   * - ``u_update_engine.product_im_re_q[19]``
     - -6.9

The RTL changed its lane multipliers after this run (commit cd5c1bf), so these
paths are to be read again on the next run.

Flow checks
-----------

Each check of the flow was run once on a damaged copy of this database, in a
scratch session, and stopped the flow with exit status 1:

.. list-table::
   :header-rows: 1

   * - Damage
     - Message
   * - SDC names a port ``scan_enable`` that does not exist
     - ``the constraints do not read cleanly: [WARNING STA-0366] port 'scan_enable' not found.``
   * - SDC without the output delays on ``out_*``
     - ``check_setup reports unconstrained or unclocked timing`` (25 endpoints)
   * - a history macro moved to the die origin
     - ``u_history_adj.u_ram.u_macro lies outside the core``
   * - the two history macros made to overlap
     - ``u_history_adj.u_ram.u_macro overlaps u_history_echo.u_ram.u_macro``
   * - a history macro moved up by 1 nm
     - ``u_history_adj.u_ram.u_macro has rd_out[0] off the M4 tracks``
   * - one cell's VDD pin disconnected
     - ``1 supply pins are not connected``
   * - a product register moved up one row
     - ``Slice check: FAIL, 2 errors in 1896 registers``
   * - a delay-line register moved east by one site
     - ``Slice check: FAIL, 1 errors in 1896 registers``

The undamaged database passed all of them. A macro moved by 1 nm sideways is
still on the manufacturing grid (1 nm) and on its tracks, and passes.

Not run
-------

Timing repair, detailed placement and the hold figures were not reached on this
RTL before it changed. Routing, the clock tree and sign-off are later stages.
