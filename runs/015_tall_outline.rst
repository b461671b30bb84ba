Runs 39 to 49: release 3.0, the tall outline
=============================================

Release 3.0 is the 1 GHz grade of release 2.0 in a slot 137.70 um wide and
206.55 um tall, for a column of abutted copies. The plan is the
specification's Tall outline section; rows R56 to R65 of
``doc/design_review.rst`` are its review. The part's settings are in
``flow/parts/mlse_1g_tall.toml``, and the wide part of release 2.0 builds from
``flow/parts/mlse_1g.toml`` at the same head.

Every layout run used 8 threads of the router. Setup is at SS and hold at FF,
from the router's extraction of the routed wires unless a row says sign-off.
Runs 40 to 46 changed scripts in the working tree from the commit of the run
before and were not committed; run 47 is the change that was kept.

Run 39: baseline
----------------

Commit bba0a49, ``make PART=mlse_1g_tall finish grt-report``, then a copy of
the build signed off with ``--only slack,clocks,electrical,power,ir,goals,
placement`` (``-D build=`` the copy, ``--out`` of its own). The wide part,
rebuilt from the same commit, gave run 38's DEF again (sha d03eab36).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 38)
     - run 39
   * - worst 100 setup paths at SS on the global routes, before repair
     - 100 add-compare-select loop, worst +13.9 ps
     - 78 add-compare-select loop, 22 block-start flag into it, worst +18.8 ps
   * - setup and hold after routing
     - +28.3, +12.5 ps
     - +25.2, +12.4 ps
   * - setup and hold at sign-off
     - +36.1, +12.2 ps
     - +32.1, +10.6 ps (IB0 ``wd_in[50]``)
   * - global routes
     - no overflow, 14.10% of tracks
     - no overflow, 13.75% of tracks, fullest gcell 102% of what detailed
       routing can fill at (85.5, 90.1) um
   * - routed signal wire
     - 389,925 um
     - 378,447 um
   * - scatter, survivor, gather buses
     - 26,361, 5,873, 3,114 um
     - 29,586, 5,323, 3,477 um
   * - ``clk`` tree
     - 9 levels, 1,095 buffers, mean insertion 242.7 ps
     - 13 levels, 1,330 buffers, mean insertion 262.7 ps
   * - hold buffers (functional, SRAM inputs, scan hops)
     - 595, 39, 375
     - 493, 303, 529
   * - SLVT share
     - 21.74%
     - 21.24%
   * - IR drop at SS, VSS and VDD (sign-off)
     - 2.12%, 1.92%
     - 1.70% at IB0, 1.87% at SB1
   * - power on the workload at SS (sign-off)
     - 59.02 mW
     - 59.52 mW, over the goal of 59.5 mW
   * - cell area (sign-off)
     - 10,081.6 um2
     - 10,120 um2

A first floorplan with a 2.16 um gap between the stacked input banks failed the
floorplan check's spare reach: rows 31.08 um from a cluster at (2.16, 64.94)
um, between IB3 and IB2, whose grid points fall on the banks. The banks of each
pair now touch.

The clock tree is the cause of the power: 4.857 mW against 4.193 mW, with
about 100 small buffers in an extra trunk level (0.36 mW against 0.12 mW) and
168 ungated leaves against 104.

Runs 40 to 46: trials
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - change against run 39
     - result
   * - 40
     - SRAM clock lead target 70 ps in place of 40 ps
     - the same tree levels were chosen; every figure as in run 39
   * - 41
     - ``clk`` at the middle of the east edge (103.3 um)
     - tree of 8 levels, 1,342 buffers; insertion 241.4 ps; setup +16.4 ps,
       hold +11.3 ps; clock cells 5.30 mW against 5.33 mW by the router's
       power report at a default activity
   * - 42
     - run 41 with power priced from placement on (vectorless estimate, 1%
       of power as 1% of area)
     - setup +8.4 ps, hold +12.9 ps; SLVT 17.1%; clock cells 4.93 mW
   * - 43
     - power priced from the clock tree stage on
     - setup +19.0 ps, hold +12.1 ps; SLVT 18.4%; the tree unchanged
   * - 44
     - run 41 with power priced in placement, the price kept by the database
     - setup +10.9 ps; SLVT 14.8%; tree of 1,236 buffers, clock cells 5.07 mW
   * - 45
     - run 44 with the price taken off before the tree stage's repair
     - setup +16.5 ps; SLVT 33.8%, over the limit of 25%
   * - 46
     - run 41 with the estimate kept on through the tree stage's repair
     - setup +9.2 ps, hold +11.3 ps; SLVT 16.1%

Run 47: candidate
-----------------

Commit e9d4c37 (run 43 as the part setting ``clock.price_power``), ``make
PART=mlse_1g_tall finish``, the same DEF as run 43, signed off on a copy with
``--only power,slack,goals``: 59.117 mW, setup +25.3 ps and hold +11.2 ps at
sign-off. The power breakdown against run 39: units' logic 10.709 mW
(-0.770), setup and design repair 3.404 mW (+0.394, 7,180 cells against
6,256), clock tree 4.828 mW (-0.029), leakage of SLVT cells 0.709 mW against
0.778 mW. The hold comparison of ``scripts/margin_compare`` on run 39's
endpoint files gives -2.37 ps for the 1% worst hold ends within 30 ps, within
the repair margin of 12 ps. The flags' leads on this tree are 15.1 to 29.0 ps
at SS.

Run 48: release run, failed
---------------------------

A clean checkout of d318040 with the locked limits beside it, ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (86 minutes). The wide part gave run 38's DEF
again and every own check of the tall part passed (the layout of run 47), but
sign-off ended ``SIGNOFF FAIL mlse_1g_tall: 27 passed; failed: routing``:

.. code-block:: text

   Metal Spacing/M4: _011725_ and inst:u_scatter.u_ib1.u_ram at 18.868 140.856 um
   Metal Spacing/M4: _011853_ and inst:u_scatter.u_ib3.u_ram at 18.868 65.688 um

Each is the wire of ``rd_out[0]``, the lowest pin of the upper bank of a pair,
within M4 spacing of the obstruction of the bank below it, which touched it.
The router's own check had found no marker. Every other check passed, with
power 59.117 mW, setup +25.3 ps, hold +11.2 ps and cell area 10,136 um2. Its
record in ``runs/signoff.csv`` was not kept.

Run 49: release run
-------------------

Commit 1fa6ac2 puts the banks of each pair 0.432 um apart, too little for a
row. Its layout, built first in the working folder, passed sign-off's routing
check alone (``--only routing``, 322 s) before the release run started: a clean
checkout of 1fa6ac2 with the locked limits beside it, ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. The tall part's DEF equals that of the working
folder (sha 140a3e4e). It ended ``SIGNOFF PASS mlse_1g_tall: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` in 80 minutes for the whole call,
every own check passed, and the wide part's DEF was run 38's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 49
   * - setup at SS, hold at FF (sign-off)
     - +27.3 ps (``g_unit[0]`` decision 0 to metric 8), +11.6 ps
       (``u_traceback0`` queue into ``g_unit[2]`` ``out_step[3]``)
   * - power on the workload at SS
     - 58.887 mW (clock tree 4.536, setup and design repair 2.395, units'
       logic 11.781, SRAMs 30.316)
   * - cell area
     - 10,101.4 um2
   * - IR drop at SS
     - VSS 1.69% (10.7 mV at IB0), VDD 1.85% (11.6 mV at SB1)
   * - ``clk`` tree
     - 11 levels, 1,223 buffers; mean insertion 263.0 ps by the router's
       extraction, 261.8 ps at sign-off
   * - hold buffers (functional, SRAM inputs, scan hops)
     - 696, 69, 534
   * - buses (router's extraction of the routed wires)
     - scatter 24,894 um, survivor 5,230 um, gather 3,312 um, longest net
       147.4 um; all signal nets 377,497 um
   * - flags' leads, SRAM clocks
     - 11.2 to 23.5 ps ahead of their units' add-compare-select registers;
       SRAMs 35.7 to 61.0 ps ahead of the mean at SS, 18.9 to 34.8 ps at FF
   * - hold margin comparison (``scripts/margin_compare``)
     - 1% worst hold ends within 30 ps: -2.42 ps from the global routes to
       the routed wires
   * - port registers from the mean (sign-off, worst)
     - 7.7 ps (``hclk`` at FF)
   * - SLVT share
     - 18.77% (12,755 of 67,955 cells)
   * - coverage, mutants
     - 100% of lines, 99.68% of branches; 90% and 80%
   * - abutment rule
     - 0 markers in sign-off's drc; ``make abutment-cases`` 6 passed

CI
--

``.ci/run`` in a clean checkout of a810ccd with an empty ``HOME``: 17 passed,
0 failed, in 41 minutes (02:25 to 03:07). Lane 3, with both parts through
placement, their floorplan checks, equivalence and the early sign-off, took
9.5 minutes; lane 1 (bench, then coverage) set the time.
