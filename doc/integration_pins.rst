.. Written by scripts/pin_table.py from views/guastalla_ec.lef, do not edit

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Pins
     - Edge
     - Layer
     - Count
     - Position along the edge (um)
   * - ``ref_adj_i[9:0]``
     - west
     - M4
     - 10
     - 32.940 to 33.804
   * - ``ref_adj_q[9:0]``
     - west
     - M4
     - 10
     - 33.900 to 34.764
   * - ``ref_adj_valid``
     - west
     - M4
     - 1
     - 34.860
   * - ``rx_i[11:0]``
     - west
     - M4
     - 12
     - 39.756 to 40.812
   * - ``rx_q[11:0]``
     - west
     - M4
     - 12
     - 40.908 to 41.964
   * - ``rx_valid``
     - west
     - M4
     - 1
     - 42.060
   * - ``ref_echo_i[9:0]``
     - west
     - M4
     - 10
     - 48.780 to 49.644
   * - ``ref_echo_q[9:0]``
     - west
     - M4
     - 10
     - 49.740 to 50.604
   * - ``ref_echo_valid``
     - west
     - M4
     - 1
     - 50.700
   * - ``cfg_clk``
     - north
     - M5
     - 1
     - 1.020
   * - ``cfg_rst_n``
     - north
     - M5
     - 1
     - 1.980
   * - ``reg_ack``
     - north
     - M5
     - 1
     - 73.164
   * - ``reg_wdata[31:0]``
     - north
     - M5
     - 32
     - 73.260 to 80.652
   * - ``reg_addr[11:0]``
     - north
     - M5
     - 12
     - 73.356 to 79.404
   * - ``reg_rdata[31:0]``
     - north
     - M5
     - 32
     - 73.548 to 80.556
   * - ``reg_write``
     - north
     - M5
     - 1
     - 74.700
   * - ``reg_req``
     - north
     - M5
     - 1
     - 78.444
   * - ``out_i[11:0]``
     - east
     - M4
     - 12
     - 40.140 to 41.196
   * - ``out_q[11:0]``
     - east
     - M4
     - 12
     - 41.292 to 42.348
   * - ``out_valid``
     - east
     - M4
     - 1
     - 42.444
   * - ``clk``
     - south
     - M5
     - 1
     - 1.020
   * - ``rst_n``
     - south
     - M5
     - 1
     - 1.980
   * - ``scan_in[7:0]``
     - south
     - M5
     - 8
     - 2.076 to 117.996
   * - ``scan_out[7:0]``
     - south
     - M5
     - 8
     - 30.588 to 159.612
   * - ``scan_en``
     - south
     - M5
     - 1
     - 79.788
   * - ``scan_mode``
     - south
     - M5
     - 1
     - 80.652

Positions are pin centres, from the south edge on the west and east edges and from the west edge on the north and south edges, in an outline of 161.46 x 81.81 um.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 10 16 48

   * - Supply
     - Layer
     - Straps
     - Width (um)
     - Extent in x (um)
     - Strap centres in y (um)
   * - ``VDD``
     - M8
     - 8
     - 1.60
     - 1.08 to 160.38
     - 5.08, 15.88, 26.68, 37.48, 48.28, 59.08, 69.88, 80.68
   * - ``VSS``
     - M8
     - 8
     - 1.60
     - 1.08 to 160.38
     - 3.08, 13.88, 24.68, 35.48, 46.28, 57.08, 67.88, 78.68
