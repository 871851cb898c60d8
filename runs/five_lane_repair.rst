Five-lane placement and repair
==============================

This run took the five-lane RTL (``ECHO_LANES`` 3, ``ADJ_LANES`` 2, commit
b2d86db) from synthesis through timing repair and detailed placement with
``make repair picture`` on 8 threads. It is the run that decides the lane
count and the placed timing of the trial netlist.

Size
----

Synthesis gave 48,299 cells with 4,338 flops, 10 clock gates and 7 macros, all
LVT. The core came out at 160.92 x 81.54 um of die. After repair the design
holds 51,728 placed standard cells (5,725 of them buffers) and 2,128 taps, with
7,454 um2 of cell area at 59% utilization::

   Design area 7454 um^2 59% utilization.

Timing
------

Setup at SS and hold at FF after repair and detailed placement, with scan
flops, clock gates, 5% derate, 10% on the macros, the setup uncertainty of
26.634 ps and estimated placement parasitics::

   worst slack max -11.56
   tns max -97.46
   worst slack min 8.75
   tns min 0.00

The WNS of -11.56 ps is 1.3% of the period, inside the goal of -44 ps (5%).
Every failing endpoint is a lane product register or a product register of the
update engine:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``gen_lane[2].u_lane.product_im_q[25]``
     - -11.56
   * - ``gen_lane[1].u_lane.product_im_q[25]``
     - -11.43
   * - ``gen_lane[1].u_lane.product_im_q[24]``
     - -10.47
   * - ``gen_lane[2].u_lane.product_re_q[21]``
     - -6.98
   * - ``u_update_engine.product_im_im_q[19]``
     - -2.19

These paths run from the lane's Booth digit and coefficient registers through
the partial-product select and the carry-save tree to the product register, the
path that the multiplier restructure (commit cd5c1bf) shortened from -40.7 ps
on six lanes. The worst hold endpoints are the macros' write-data and address
pins, which need 63 ps of hold after the 10% derate, met by 8.75 ps.

Not run
-------

The clock tree, routing and sign-off timing with extracted parasitics were not
part of this run. The timing report's first line is an error from a
``report_worst_slack -corner`` call that this version of OpenSTA does not take;
the figures below it come from the calls that worked.
