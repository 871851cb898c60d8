Compressor module
=================

The carry-save compressor of the Booth products is written twice, as functions,
in the lane (27 bits) and in the update engine (23 bits). A single module
``carry_save_compressor`` with a ``WIDTH`` parameter was tried in its place,
with both users instantiating it and every register, port and signal name kept.
The function is proven unchanged by an equivalence check of the two synthesized
netlists, so the module replaced the functions (commit f75050c), although ABC
maps it to a slightly different gate netlist.

Equivalence
-----------

``scripts/equiv_compressor.sh HEAD .`` synthesized both versions to Yosys gates,
cut them at the registers and black boxes, and proved every point with
``equiv_simple``, ``equiv_induct`` and ``equiv_status -assert``, at every lane
index the top uses and at the top's lane count::

   PASS  lane LANE_INDEX=0: 2333 equivalence points proven in 10 s
   ...
   PASS  lane LANE_INDEX=5: 2333 equivalence points proven in 9 s
   PASS  update_engine LANES=6: 664 equivalence points proven in 5 s
   7 passed, 0 failed
   RESULT PASS

The negative test ``tests/equiv/test_equiv_compressor.sh`` turns one majority
term of the compressor into ``first & ~third`` in a copy of the RTL. Every check
then fails with unproven points (550 of 4545 in each lane, 424 of 2548 in the
update engine), and a revision that does not exist also fails::

   ok    the damaged compressor leaves unproven points in the lanes and the update engine
   ok    a missing revision fails
   2 passed, 0 failed

Synthesis
---------

Both versions were synthesized with the project's ``flow/stages/synth.tcl`` at
the default six lanes and ``NUM_THREADS=4``, with the flow files of the same
commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Compressor module
   * - Standard cells
     - 44,914
     - 44,864
   * - Synthesis buffers (``BUFx2``)
     - 2,286
     - 2,255
   * - Flops
     - 5,329
     - 5,329
   * - Clock gates
     - 12
     - 12
   * - Macros
     - 8
     - 8
   * - Area with macros
     - 6,758.71 um2
     - 6,767.03 um2

The flops, clock gates and macros are equal, but the module version has 50
cells fewer and 8.33 um2 (0.12%) more area. Yosys flattens both versions before
mapping, so the difference comes from ABC, which maps the same logic differently
when the netlist reaches it in another order. A second form of the module, which
keeps the two original functions inside it and assigns its outputs from them,
gave 44,693 cells and 6,763.75 um2, so the difference does not come from one way
of writing the module. The equivalence proof is the evidence that the function
is unchanged, and the first form was committed. The whole flow is rebuilt from
the new netlist, so every later layout figure comes from it.

Testbench
---------

``signoff run signoff/guastalla_ec.toml --only design,bench`` passed on the
module version (15 of 15 bench items, ``bench_latency_cycles=18`` and
``bench_cycles_per_sample=11``). It was run on a clean checkout of the
committed tree with the three changed RTL files and ``design.json``, because
testbench work in progress elsewhere did not elaborate at the time.

Not run
-------

Placement, timing and sign-off of the module version are reported by the
closure runs that follow it, not here.
