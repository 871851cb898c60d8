Mutants and coverage
====================

The bench now watches the pins of all eight memory macros in every run, besides the outputs and the register
port. Four mutants had survived the previous bench (commit 52d28cb) because each one changes only what the macros
see, or, in one case, changes the internal acknowledge at a moment that the 50 MHz ``cfg_clk`` never samples. The
new checks catch all four.

``signoff run signoff/guastalla_ec.toml --only design,bench,coverage,mutants`` on the RTL of commit 1cd2c37, with
the bench of commit 416348c, passed all four checks. The eleven runs take 4.2 s of simulation together. An earlier
run of the same bench on a working copy with the carry-save compressor as its own module, before commit f75050c,
also caught 30 of 30 and 20 of 20, with 612 of 612 lines covered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of commit 52d28cb
     - Bench of commit 416348c
   * - Mutants caught, drawn over all modules
     - 27 of 30
     - 30 of 30 (one more proved equivalent and replaced)
   * - Mutants caught, drawn in control logic
     - 19 of 20
     - 20 of 20 (one more proved equivalent and replaced)
   * - Lines covered
     - 100%
     - 100% (646 of 646)
   * - Branches covered
     - 99.6%
     - 99.6% (259 of 260)

The only branch left uncovered is still the ``scan_mode`` arm of ``reset_sync``, because every functional run
holds ``scan_mode`` at 0. The scan shift simulation exercises it.

Macro pin checks
----------------

The memory models publish the pins that each macro samples at every ``clk`` edge, and the testbench judges them
(``tb/macro_checks.svh``). The models stay self-contained, so the reset and scan simulations still compile them
alone. Coefficient macros are numbered by the order of their instance names, and the rings by the reference that
their names carry. A lane access that lands in another lane's macro fails, so a wrong numbering cannot pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Specification section
   * - Coefficient slots
     - In reset and initialization a macro only writes zeros, and all 32 words are written. In each frame the
       macro reads at E2 to E11, the ten words of one set from tap ``m mod 10``. At E12 it may write the word read
       at E2 (never in frames 0 and 1) or serve a port access. At any other edge it is disabled unless it serves a
       port access to its own lane.
     - Frame schedule, Adaptation, Clock domains and resets
   * - One macro access per port access
     - An I-half read and a Q-half write with its I half staged make exactly one access to the addressed word,
       with the staged word as data. Every other register or coefficient access makes none. After a reset in the
       handshake the count is not judged.
     - Register map
   * - Ring initialization
     - After a core reset each ring macro writes zero to all 256 words on 256 consecutive edges. After that the
       ring is written no more often than reference valids are captured.
     - Clock domains and resets, Reference alignment
   * - Acknowledge after the access
     - ``reg_ack`` of a port access that reaches a macro rises at the earliest at the third ``cfg_clk`` edge after
       the macro edge (core acknowledge, two synchronizer flops, output register).
     - Clock domains and resets, Clocking and timing budget

Edges within two frames before a core reset, where a frame may read and lose its output, are left out.

A request that crosses normally reaches the core one or two ``clk`` cycles after a ``cfg_clk`` edge, and the
longest wait for a spare slot ends well before the next edge, so an early core acknowledge is sampled at the same
edge as a correct one. The new ``reset_core`` trials pulse ``rst_n`` in 24 coefficient reads, each one ``clk``
cycle later against ``cfg_clk``, with frames running as initialization ends. The core then makes the read again at
the end of initialization, at a phase that ``cfg_clk`` does not set, and an acknowledge raised at decode reaches
``reg_ack`` one edge early in 7 of the 24 trials.

Planted faults
--------------

``tb/planted_faults.sh`` copies the sources to a scratch folder, plants each of the four faults by hand in the
copy, builds the bench with Verilator and expects its check to fail. Its run against this commit gave:

.. code-block:: text

   planted_faults: clean: workload passes
   BENCH FAIL lane 4 macro: ce_in 1 we_in 0 addr_in 0 wd_in 000000000000 at edge 4 during reset or initialization
   BENCH FAIL I-half read of 4c0 made macro access 2 at edge 16328, the first was at edge 16327
   BENCH FAIL echo ring: write 1 since initialization at edge 381 (ce_in 1 we_in 1 addr_in 0 wd_in 000000000000),
              with 0 reference valids captured
   BENCH FAIL reg_ack rose 2 cfg_clk edges after the macro access of the I-half read of 400 at edge 72616,
              at least 3 expected
   planted_faults: PASS, every planted fault was caught by its check

In the sign-off run the four former survivors were caught by ``test=registers`` (ring, lane 4 and served flag)
and ``test=reset_core`` (acknowledge).

Not checked
-----------

The gate-level runs were not repeated with the new checks. The checks read only macro pins and top-level ports,
so they apply to a netlist unchanged, provided that its macro instance names keep the lane order and the
reference names. The update enable is not predicted, because a step register write takes effect at a frame start
that the crossing leaves free, so an update write that does not come is not detected here. The outputs still
catch it.
