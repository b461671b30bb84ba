ECO patches
===========

Release 1.0 is frozen: its RTL, model, benches, constraints, flow stages,
synthesis script and design file build the 1.0 database unchanged. A change
after release comes as a patch here, which ``make`` applies to a copy of those
files under ``build/`` and never to the files themselves.

.. list-table::
   :header-rows: 1

   * - patch
     - release
     - change
   * - ``loaded_flags.patch``
     - 1.1
     - loaded flags of the 48 table entries in ``STATUS`` bit 2 and the
       refused enable (``rtl/mlse_regs.sv``), with their tests in the
       top-level bench, the four-state reset bench and the register unit bench

The patch is a unified diff against the locked files, to be applied with
``patch -p1`` in the copy. ``flow/README.rst`` describes the ECO stage that
brings the patched RTL into the routed database.
