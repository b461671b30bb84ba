ECO patches
===========

Release 1.2 is the base of every later change. Its RTL, model, benches,
constraints, flow stages, synthesis script and design file build the 1.2
database unchanged, so a change after it comes as files here, which ``make``
applies to a copy under ``build/eco2/src`` and never to the project's own
files.

.. list-table::
   :header-rows: 1

   * - file
     - release
     - content
   * - ``status_error_rtl.patch``
     - 1.3
     - ``STATUS.error`` in ``rtl/mlse_regs.sv``: the flag register, its set by
       every ERROR response, its write-one-to-clear and its read as STATUS
       bit 3
   * - ``status_error_bench.patch``
     - 1.3
     - the tests of the flag in the top-level bench, the register unit bench
       and the four-state reset bench
   * - ``status_error.v``
     - 1.3
     - the gate-level patch on spare cells that makes the RTL patch in the
       routed base, in the metal layers alone

The ``.patch`` files are unified diffs against the locked files, applied in
this order with ``patch -p1`` in the copy. ``scripts/eco_design.py`` then
writes ``build/eco2/design.json``, which points the RTL, bench and model at the
copy, so sign-off's bench, coverage and mutant checks run on the patched
sources.

The gate-level patch is written by hand against the base's netlist. It names a
spare kind and its pins for each gate, and the base's nets that it taps. The
header of the file gives the function of every base net that it names, and
sign-off's equivalence check proves the patched netlist against the patched
RTL after synthesis. ``flow/README.rst`` describes the stage that puts the
patch on spare cells and routes it.
