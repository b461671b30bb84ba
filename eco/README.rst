Metal-only changes
==================

A later change to a routed base can be made in the metal layers alone, on the
spare cells that the base carries (the specification's Spare cells). Such a
change comes as a gate-level patch, which ``make eco2`` puts on spare cells of
the routed base in ``build/mlse`` and routes on M5 and below, with every other
wire held as it was (``flow/README.rst``)::

    make eco2 ECO2_GATES=PATCH.v ECO2_NETLIST=NEW_NETLIST.v
    make eco2-signoff ECO2_GATES=PATCH.v ECO2_NETLIST=NEW_NETLIST.v ECO2_CONFIG=CONFIG.toml

``ECO2_NETLIST`` is the synthesized netlist of the changed RTL, which names the
register that each new flop implements; the base's own netlist serves a patch
without a flop. ``ECO2_CONFIG`` is the change's sign-off configuration, which
names the base's DEF under ``[frozen]``.

Patch format
------------

One instance a line: a spare kind (``INV``, ``BUF``, ``BUF4``, ``NAND2``,
``NOR2``, ``AOI21``, ``OAI21``, ``AOI22``, ``OAI22``, ``XOR2``, ``AO22`` or
``SDFH``), a label and the pins of the spare cell with their nets. A net that
the base has is tapped as it is; any other net is new. An output on a net of
the base takes that net over from its driver, whose output is left open. The
label of a flop is the RTL register that it implements, and the stage connects
its clock, scan enable and scan input. Net names of a base are those of its own
synthesis, so a patch is written against the netlist of the base that it
changes, and the header of the patch should give the function of every base
net that it names; sign-off's equivalence check proves the result against the
changed RTL.

The stage stops with a plain message where the clusters in reach hold too few
spares of a kind: ``tests/cases/eco_spares_too_many_flops.v`` asks for twenty
flops on the AHB reset's input net, and ``make eco2-spares-cases``, part of
``make signoff``, must see it refused.

Release 1.3 made ``STATUS.error`` so on the release 1.2 base. Its patches (RTL,
benches and the gate-level patch) are in its own commit, ``22b89a0``; from
release 2.0 the function is part of the RTL.
