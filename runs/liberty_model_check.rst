Liberty model check
===================

The Liberty models of the block were timed in OpenSTA at SS, TT and FF with the specification's port budgets, the
``BUFx4_ASAP7_75t_L`` driver and the 4 fF load, and their port slacks were compared with those of the extracted
block timed at the same corner with the same constraints. The database is the final database of
:doc:`first_signoff`. ``make views`` and ``make model-check NUM_THREADS=4`` were run on commit 36a372e in a
scratch worktree whose build folder held only that database.

``scripts/check_model.py`` runs two sessions a corner. The first times the block from its netlist, the corner's
SPEF and ``guastalla_ec_func.sdc``, and writes every port's worst setup and hold slack and the clock arrival at
each reference pin of the port budgets. The second times the late and early models inside a wrapper that only
connects their pins, with the same constraints, where each reference pin is replaced by its arrival at that
corner. The check fails on a port whose slack differs by more than 6 ps, on a port missing from the model or a
model pin that the block lacks, and on any session that does not finish. ``scan_en`` and ``scan_mode`` are held
constant and carry no timing, so they are only required as pins.

Models as OpenSTA writes them
-----------------------------

The models of :doc:`first_signoff`, checked the same way with each late model standing in for its early one,
missed the block by up to 212 ps::

   check_model: SS 376 port checks compared, 372 misses, worst difference +211.78 ps at rst_n setup
   check_model: FF 376 port checks compared, 195 misses, worst difference +134.77 ps at rst_n setup

Three causes were found. ``write_timing_model`` sets every derate aside while it measures, so the setup and hold
values of the inputs lacked the block's 5% derate and read up to 18 ps too generous at SS. It subtracts the
internal clock latency from the setup value of the raw resets, although their bound ignores clock latency, so
``rst_n`` read 212 ps and ``cfg_rst_n`` 83 ps too generous. It gives one clock-to-output arc, from the late path,
so hold at the outputs read up to 31 ps too generous.

``flow/stages/views.tcl`` now rewrites each model after ``write_timing_model``. Each setup and hold value of an
input gets what the derates take from that input's slack in the block. An input under a latency-free bound gets
its data delay and setup time as its setup value. A second library per corner (``guastalla_ec_SS_early.lib`` and
so on) carries the clock-to-output arcs of the early path, for ``read_liberty -min``, because OpenSTA keeps only
one of two parallel arcs in one library. The driving cells are left out of the model session as before, and each
input now gets the slew of its driver instead, which the first models lacked.

.. list-table::
   :header-rows: 1

   * - Difference, model less block (ps)
     - SS before
     - SS after
     - FF before
     - FF after
   * - Inputs on ``clk``, setup
     - +15.6 to +18.4
     - +4.6 to +5.7
     - +11.6 to +13.5
     - +3.3 to +3.9
   * - Inputs on ``clk``, hold
     - +13.5 to +18.3
     - -4.5 to -3.4
     - +5.2 to +7.2
     - -3.9 to -3.0
   * - Outputs on ``clk``, setup
     - -13.1 to -9.6
     - -4.6 to -3.7
     - -9.2 to -8.4
     - -3.8 to -3.1
   * - Outputs on ``clk``, hold
     - +24.8 to +31.4
     - +4.6 to +5.6
     - +16.1 to +18.9
     - +3.2 to +3.8
   * - Ports on ``cfg_clk``, setup and hold
     - -10.8 to +22.6
     - -0.7 to +2.1
     - -6.3 to +13.2
     - -0.5 to +1.2
   * - ``rst_n``, setup
     - +211.8
     - +0.1
     - +134.8
     - +0.1
   * - ``cfg_rst_n``, setup
     - +83.4
     - +0.1
     - +52.7
     - +0.1

The rows give the range over the ports of each kind. The ports on ``cfg_clk`` are the register port and chain 7.
A positive difference means that the model reads more slack than the block.

Port slacks
-----------

Each row gives the worst slack over its ports. The raw resets have their hold cut.

.. list-table:: SS
   :header-rows: 1

   * - Ports
     - Setup, block (ps)
     - Setup, model (ps)
     - Hold, block (ps)
     - Hold, model (ps)
     - Largest difference (ps)
   * - ``rx_*``
     - +337.6
     - +342.3
     - +43.0
     - +39.4
     - +4.82
   * - ``ref_echo_*``
     - +237.1
     - +241.9
     - +35.4
     - +31.9
     - +4.84
   * - ``ref_adj_*``
     - +232.1
     - +236.9
     - +40.1
     - +36.6
     - +4.80
   * - ``out_*``
     - +303.8
     - +299.3
     - +93.4
     - +98.8
     - +5.56
   * - ``reg_*`` inputs
     - +11263.2
     - +11265.0
     - +40.4
     - +40.0
     - +1.87
   * - ``reg_ack``, ``reg_rdata``
     - +11258.7
     - +11258.1
     - +88.8
     - +90.7
     - +2.07
   * - ``scan_in``
     - +317.3
     - +322.6
     - +32.8
     - +32.4
     - +5.69
   * - ``scan_out``
     - +290.8
     - +286.3
     - +109.1
     - +113.7
     - +5.47
   * - ``rst_n``
     - +828.0
     - +828.0
     - not timed
     - not timed
     - +0.08
   * - ``cfg_rst_n``
     - +825.7
     - +825.8
     - not timed
     - not timed
     - +0.09

.. list-table:: TT
   :header-rows: 1

   * - Ports
     - Setup, block (ps)
     - Setup, model (ps)
     - Hold, block (ps)
     - Hold, model (ps)
     - Largest difference (ps)
   * - ``rx_*``
     - +388.6
     - +392.8
     - +24.2
     - +20.5
     - +4.36
   * - ``ref_echo_*``
     - +291.2
     - +295.5
     - +20.9
     - +17.1
     - +4.37
   * - ``ref_adj_*``
     - +288.0
     - +292.4
     - +23.2
     - +19.5
     - +4.35
   * - ``out_*``
     - +352.0
     - +347.5
     - +64.3
     - +68.9
     - +4.67
   * - ``reg_*`` inputs
     - +11304.7
     - +11306.2
     - +24.0
     - +23.5
     - +1.57
   * - ``reg_ack``, ``reg_rdata``
     - +11301.9
     - +11301.2
     - +59.9
     - +61.4
     - +1.75
   * - ``scan_in``
     - +373.8
     - +378.2
     - +25.1
     - +21.3
     - +4.80
   * - ``scan_out``
     - +354.9
     - +350.5
     - +71.5
     - +75.6
     - +4.59
   * - ``rst_n``
     - +846.3
     - +846.4
     - not timed
     - not timed
     - +0.08
   * - ``cfg_rst_n``
     - +845.3
     - +845.4
     - not timed
     - not timed
     - +0.09

.. list-table:: FF
   :header-rows: 1

   * - Ports
     - Setup, block (ps)
     - Setup, model (ps)
     - Hold, block (ps)
     - Hold, model (ps)
     - Largest difference (ps)
   * - ``rx_*``
     - +416.1
     - +419.6
     - +12.0
     - +8.8
     - +3.42
   * - ``ref_echo_*``
     - +319.1
     - +322.5
     - +11.5
     - +8.4
     - +3.43
   * - ``ref_adj_*``
     - +317.8
     - +321.2
     - +12.1
     - +9.0
     - +3.41
   * - ``out_*``
     - +379.6
     - +375.8
     - +46.6
     - +50.3
     - -3.83
   * - ``reg_*`` inputs
     - +11327.4
     - +11328.4
     - +13.9
     - +13.6
     - +1.10
   * - ``reg_ack``, ``reg_rdata``
     - +11327.0
     - +11326.6
     - +42.4
     - +43.4
     - +1.19
   * - ``scan_in``
     - +405.0
     - +408.5
     - +16.0
     - +12.8
     - +3.91
   * - ``scan_out``
     - +389.7
     - +386.0
     - +49.6
     - +52.8
     - -3.75
   * - ``rst_n``
     - +855.9
     - +856.0
     - not timed
     - not timed
     - +0.09
   * - ``cfg_rst_n``
     - +855.4
     - +855.5
     - not timed
     - not timed
     - +0.10

::

   check_model: SS 376 port checks compared, 0 misses, worst difference +5.69 ps at scan_in[3] setup
   check_model: TT 376 port checks compared, 0 misses, worst difference +4.80 ps at scan_in[3] setup
   check_model: FF 376 port checks compared, 0 misses, worst difference +3.91 ps at scan_in[3] setup
   RESULT PASS

The worst difference is 5.7 ps at SS, 4.8 ps at TT and 3.9 ps at FF, within the tolerance of 6 ps. What is left
is one offset of the clock. Through the model, the clock reaches the block's registers about 4.5 ps later than
in the block at SS. The ``BUFx4`` on the clock port takes 7.7 ps less into the model's lumped pin capacitance
than into the block's extracted net, and the ideal ramp of the same slew that stands in for it in the model
session makes the internal latency 12 ps longer. The inputs on ``clk`` therefore read up to 5.7 ps more setup
slack and the outputs up to 5.6 ps more hold slack than the block at SS (3.9 and 3.8 ps at FF).

Negative test
-------------

``tests/check_model/test_check_model.sh`` damages copies of the SS models and runs the check on each::

   ok    good model passes
   ok    arc model fails with status 1
         FAIL  SS  rx_i[0] setup: block 340.3 ps, model 325.5 ps, difference -14.7 ps (tolerance 6.0)
   ok    pin model fails with status 1
         FAIL  SS  out_valid: pin missing from the model
   ok    missing model fails with status 1
         check_model: no file build/checks/model_test/missing/guastalla_ec_SS.lib
   4 passed, 0 failed

The arc model has the rise setup value of ``rx_i[0]`` raised by 20 ps, and the pin model has ``out_valid``
removed, in both libraries.

Reproducibility
---------------

``make views`` was run three times from the same database, the last time on commit 36a372e, and each run wrote
every view afresh. The LEF, the six Liberty files and the two SDC files came out equal
byte for byte, and ``signoff run --only rebuilt`` passed on the committed copies (9 of 9 items).

Not checked
-----------

The models describe the functional mode only, and no model was written for ``shift``. All three corners use the
one TT extraction, because the platform's extraction rules hold a single model. The check times the block with
the view SDC, whose reference pins were chosen with all three corners loaded, where sign-off reads
``constraints/func.sdc`` and picks them at each corner alone. The memories' paths in both runs rest on their
typical-only views.
