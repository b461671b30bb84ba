Runs 39 to 48: release 3.0, the tall outline
============================================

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

Run 48: release run
-------------------

See the README's Release 3.0 section, which gives its verdict and figures.
