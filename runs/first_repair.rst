First timing repair
===================

The flow ran from synthesis to detailed placement on the six-lane RTL of commit
b9d70ba, with ``make repair``. The constraints bound ``scan_en`` and
``scan_mode`` to 6 ns when the flow leaves them free. Placement took 9 minutes
on 8 threads and repair with detailed placement 14 minutes.

Placement
---------

Synthesis gave 56,603 cells. After global placement the design holds 59,167
placed cells (5,283 of them buffers) and 2,442 tap cells, at 8,541 um2 and 59%
utilization. The placer's own repair added 12.7% of cell area. Setup at SS with
estimated parasitics::

   worst slack max -40.69
   tns max -857.85

Repair
------

``repair_design`` fixed 29 slew violations and one long wire. ``repair_timing``
then brought setup from -40.7 ps to -5.9 ps, with 4 endpoints left below zero
(-8.4 ps in all). Hold repair at FF with a 10 ps margin found 488 endpoints and
inserted 1,404 hold buffers::

   0* | ... | -40.686 | -11665.0 | -857.8 | 42 | gen_lane\[1\].u_lane.product_im_q\[21\]$_DF
   final | 7 | 160 | 103 | 0 | 170 | +0.2% | -5.947 | -10522.2 | -8.4 | 4 | gen_lane\[1\].u_lane.product_im_q\[21\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1404 hold buffers.

Detailed placement legalised the design, the slice check passed on it (1,896
registers) and every endpoint stayed constrained. The design area after
repair is 8,658 um2 (60%).

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After repair
   * - Setup WNS at SS (ps)
     - -40.7
     - -5.9
   * - Setup TNS at SS (ps)
     - -858
     - -8.4
   * - Hold WNS at FF (ps)
     - -18.1
     - +10.0 (with the 10 ps margin)
   * - Cell area (um2)
     - 8,541
     - 8,658

The repair figures are the resizer's own, before detailed placement. The
stage then stopped while writing its report (``STA-0562``, ``-corner`` is not
an option of ``report_worst_slack`` in this OpenROAD), so no database or
timing report after detailed placement was kept. The report now uses
``-scenes`` and the database is written before it.

Worst path
----------

The worst path before repair runs from a lane's Booth digit register through
the partial-product select and the carry-save tree to the product register,
28 cells deep::

   Startpoint: gen_lane[1].u_lane.digits_re_q[7]$_DFF_P_
   Endpoint: gen_lane[1].u_lane.product_im_q[21]$_DFF_P_
   ... 866.4 data arrival time, 825.7 data required time, -40.7 slack

The odd lanes (1 and 5) lead the list. Their coefficient macros stand in the
eastern column, so their multiplier logic has less room before their product
columns. A wider ``block_slice_product_offset`` or a pipeline stage in the
carry-save tree would give margin.
