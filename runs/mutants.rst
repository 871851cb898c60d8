Mutants and coverage
====================

``signoff run signoff/guastalla_ec.toml --only lock,design,bench,coverage,mutants``
on the six-lane RTL (commit ef494a8, the bench of commit 52d28cb) passed both
checks. The bench caught 27 of the 30 mutants drawn over all modules and
19 of the 20 drawn in control logic. Coverage over all eleven runs reached 100%
of lines and 99.6% of branches.

Survivors
---------

Four mutants survive. Each was read against the design, and none has a test that
can show it at the specification's clocks, so each stays listed here as a
weakness of the bench rather than a change to the design:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run shows it
   * - ``rtl/history.sv:59``, the deferred ring write set during initialization
     - It only writes zeros again into a ring that the initialization is zeroing.
   * - ``rtl/coefficient_ram.sv:12``, ``ce_in`` of lane 4 stuck at 1
     - The macro then reads on idle cycles, and no register takes those reads.
   * - ``rtl/reg_port_core.sv:100``, the acknowledge raised when an access is
       decoded instead of when it completes
     - The acknowledge needs two ``cfg_clk`` cycles (40 ns) to cross, and the
       longest access, a coefficient access waiting for its spare slot, takes at
       most about 13 ``clk`` cycles (12 ns). A test would need a ``cfg_clk``
       faster than the specification's 50 MHz.
   * - ``rtl/lane.sv:86``, the served flag of a port access stuck at 0
     - The lane repeats the same access in an idle slot, which reads or writes
       the same word again.

The only branch left uncovered is the ``scan_mode`` arm of ``reset_sync``,
because every functional run holds ``scan_mode`` at 0. The scan shift
simulation exercises it.
