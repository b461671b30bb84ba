Runs 50 to 54: release 4.0, the SRAM clock gates
=================================================

Release 4.0 gates the clock of each of the seven SRAMs by its access, on both
parts of the 1 GHz grade, and signs both off again from one head. The plan is
the specification's SRAM clock gates section; rows R66 to R73 of
``doc/design_review.rst`` are its review. The reason for the change is the
power table of run 49, in which the SRAMs took 30.32 mW of 58.89 mW, almost
all of it clock-pin energy that the kit's view charges on every edge.

Every layout run used 8 threads of the router unless a row says otherwise.
Setup is at SS and hold at FF, from the router's extraction of the routed
wires unless a row says sign-off. Sign-off's power and IR checks were run
alone on copies, each with its own ``--out``.

Run 50: baseline
----------------

Commit 7b6c939 (the gated RTL with the released floorplans, pin plans, grids,
spare grids and clock method), ``make PART=mlse_1g finish`` and ``make
PART=mlse_1g_tall finish``, then ``signoff run ... --only power,ir`` on each
part and ``--only slack,electrical`` on the wide part. The clock stage placed
each SRAM gate at its SRAM's clock pin, swapped it for an SLVT ICGx3 and hung
it three to five levels up the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - wide part
     - tall part
     - release 3.0 (tall, run 49)
   * - accesses per cycle over the workload run, IB / SB / OB
     - 0.295 / 0.588 / 0.252
     - 0.295 / 0.588 / 0.252
     - every cycle (free clock)
   * - SRAM power, mW: IB0, IB1, IB2, IB3 / SB0, SB1 / OB
     - 2.436, 2.440, 2.435, 2.440 / 3.221, 3.221 / 2.317
     - 2.441, 2.435, 2.434, 2.437 / 3.221, 3.221 / 2.317
     - 4.331 each
   * - SRAMs in all / SRAM gates
     - 18.51 / 0.039 mW
     - 18.51 / 0.039 mW
     - 30.32 mW / none
   * - power on the workload at SS (sign-off)
     - 47.318 mW
     - 47.331 mW
     - 58.887 mW
   * - clock tree, setup and design repair, units' logic
     - 4.558, 2.956, 11.385 mW
     - 4.539, 2.570, 11.799 mW
     - 4.536, 2.395, 11.781 mW
   * - setup, hold after routing
     - +27.8, +8.4 ps
     - +27.6, +12.0 ps
     - +21.6, +11.9 ps
   * - setup, hold at sign-off
     - +33.4, +8.8 ps (west input ``u_input.beat_q[47]``)
     - not run in this run
     - +27.3, +11.6 ps
   * - gate enables: setup at SS, hold at FF, worst
     - +245.3 ps (OB), +114.2 ps (IB2)
     - +335.0 ps (OB), +126.1 ps (IB1)
     - none
   * - SRAM leads at SS
     - 24.7 to 53.0 ps
     - 26.8 to 49.1 ps
     - 35.7 to 61.0 ps
   * - hold buffers (functional, SRAM inputs, scan hops)
     - 632, 106, 466
     - 789, 96, 503
     - 696, 69, 534
   * - mean insertion of ``clk`` at SS
     - 240.6 ps
     - 252.4 ps
     - 263.0 ps
   * - IR drop at SS, VDD and VSS (sign-off, slot-aligned bumps)
     - not run
     - 1.46% (9.21 mV at SB1), 1.27% (8.02 mV at SB0)
     - 1.85%, 1.69%

The SRAMs fell by 11.81 mW, which is 2.69 mW times the measured idle share
summed over the banks. Every other group moved by less than 0.5 mW. The wide
part missed one goal: its hold at sign-off was +8.8 ps against 10 ps, on a west
input register whose slack fell 6.1 ps from the global routes (14.49 ps) to
the routed wires (8.38 ps), so the repair margin of 12 ps at global route did
not cover it.

Run 51: hold mend after routing
-------------------------------

Commit fa32ad3 adds a scripted step to the finishing stage: every endpoint
below 11 ps of hold at FF in the routing stage's endpoint list gets a
``BUFx2`` at its pin, every other cell locked, and only the split nets are
routed again (8 s for the wide part). The wide part had two such endpoints:

.. code-block:: text

   finish: u_input.beat_q[47]$_DFF_P_/D padded by a buffer on hold_mend_012616
   finish: g_unit[5].u_unit.u_branch.candidate[125]$_DFF_P_/SI padded by a buffer on hold_mend_112617
   finish: router markers after the hold mend: 0

The worst hold became +12.2 ps by the router's extraction, with setup
unchanged at +27.8 ps. The tall part has no endpoint below the floor, and its
final DEF is byte for byte that of run 50 (sha a41b5922).

Run 52: power pricing on each part
----------------------------------

The clock stage's power pricing (``clock.price_power``: the tree built on a
vectorless estimate of power, and 1% of power weighed as 1% of area in every
later repair) was set for the tall part in release 3.0 because its tree was
deeper. With the SRAM clocks gated, each part was built once more with the
other setting from the same commit and signed off on power alone (``--only
power``), and the wide part on slack as well.

.. list-table::
   :header-rows: 1

   * - figure
     - wide, not priced (run 50)
     - wide, priced
     - tall, priced (run 50)
     - tall, not priced
   * - power on the workload at SS (sign-off)
     - 47.318 mW
     - 46.720 mW
     - 47.331 mW
     - 47.548 mW
   * - setup, hold after routing
     - +27.8, +12.2 ps (with the hold mend)
     - +19.0, +11.2 ps
     - +27.6, +12.0 ps
     - +25.5, +11.2 ps
   * - setup, hold at sign-off
     - +33.4, +12.1 ps
     - +24.6, +9.6 ps (scan input into ``g_unit[3]`` ``words[28]``)
     - +31.9, +11.0 ps
     - not run
   * - setup and design repair, units' logic
     - 2.956, 11.385 mW
     - 2.605, 11.152 mW
     - 2.570, 11.799 mW
     - not broken down
   * - hold buffers (functional, SRAM inputs, scan hops)
     - 633, 106, 467
     - 687, 166, 463
     - 789, 96, 503
     - 770, 91, 502

On the tall part pricing saves 0.22 mW and costs no setup, so the tall part
keeps it. On the wide part it saves 0.60 mW, taken from repair and from the
units' cell sizes, but costs 8.8 ps of setup at sign-off and leaves a hold end
below the goal, which the hold mend's floor of 11 ps does not reach (11.16 ps
by the router's extraction, 9.6 ps at sign-off). The power goal holds either
way, so the wide part keeps the tree of release 2.0. Each part file gives the
reason (commit 9b77940); both final DEFs were unchanged by that commit.

Run 53: IR drop with the bump array aligned to the column
---------------------------------------------------------

In a column of 14 tall slots with the bump array aligned to the column's
lower-left corner, slot k sees the array moved up by (-206.55 k) mod 50 um, 14
distinct shifts (``make ir-column``, ``scripts/ir_column``). Each shift needs a
sign-off ir run of its own, which rebuilds the workload simulator: about 29
minutes and 18 GB for one compiler process, so at most two fit side by side.
The shifts were ranked by the largest distance from an edge of the slot to the
nearest row of each rail's bumps, and the worst of each rail at the edge where
the baseline's drop peaked (the survivor banks in the east corners) was run on
the release layout (sha a41b5922), besides the slot-aligned case of run 50.

.. list-table::
   :header-rows: 1

   * - slot
     - shift
     - rows within the slot (VDD, VSS)
     - VDD drop
     - VSS drop
   * - 0 (slot-aligned, run 50)
     - 0.00 um
     - 5, 4; VDD row 2.2 um from the south edge
     - 1.461% (9.21 mV at SB1)
     - 1.273% (8.02 mV at SB0)
   * - 8
     - 47.60 um
     - 4, 4; no VDD row in the south 47.6 um
     - 2.025% (12.8 mV at SB1)
     - 1.172% (7.39 mV at SB1)
   * - 10
     - 34.50 um
     - 4, 4; no VSS row in the north 47.1 um
     - 1.592% (10.0 mV at SB1)
     - 1.368% (8.62 mV at SB0)

Every case analysed is within the 3% limit. The worst, 2.03% on VDD in slot
8, comes where the south-east corner (SB1) has no VDD row within 47.6 um; the
largest VSS drop, 1.37% in slot 10, where the north-east corner (SB0) has no
VSS row within 47.1 um. The other eleven shifts were not run, for want of
time on the machine, so R56 stays open. Among them, slot 4 (no VSS row in the
south 48.8 um) and slot 6 (no VDD row in the north 45.9 um) put the largest
gaps at the other corner of each rail.

.. code-block:: text

   slot  shift um   VDD %   VSS %  points    ir s
      8     47.60   2.025   1.172   12/12    1702
     10     34.50   1.592   1.368   12/12    1779

   ir_column: worst VDD 2.025 % (12.8 mV) in slot 8, shift 47.60 um, at u_traceback1.u_sb.u_ram (127.18, 12.96)
   ir_column: worst VSS 1.368 % (8.62 mV) in slot 10, shift 34.50 um, at u_traceback0.u_sb.u_ram (127.18, 193.2)

A first run of slot 8 beside two other simulator builds was killed for memory
(its compiler process took 17 GB) and ran again alone with one other run.

Run 54: release run
-------------------

A clean checkout of a30811d with the locked limits beside it, ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (193 minutes for the whole call, the
machine otherwise idle but for the end of run 53's last IR run in its first
minutes). Both final DEFs equal those of the working folder that runs 51 to
53 judged (wide sha 3e2e261d, tall sha a41b5922). Every own check passed on
both parts, and sign-off ended:

.. code-block:: text

   SIGNOFF PASS mlse_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS mlse_1g_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Each configuration's planted gate fault failed the bench (``faults``), and
mutants, coverage, gate-level benches and the abutment rule (tall part) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (wide, run 38)
     - release 3.0 (tall, run 49)
     - release 4.0 wide
     - release 4.0 tall
   * - setup at SS (sign-off)
     - +36.1 ps
     - +27.3 ps
     - +33.4 ps
     - +31.9 ps
   * - hold at FF (sign-off)
     - +12.2 ps
     - +11.6 ps
     - +12.1 ps (FF)
     - +11.0 ps (FF)
   * - power on the workload at SS
     - 59.02 mW
     - 58.89 mW
     - 47.32 mW
     - 47.33 mW
   * - SRAMs: IB0 to IB3 / SB0, SB1 / OB (mW)
     - 4.33 each
     - 4.33 each
     - 2.44, 2.44, 2.44, 2.44 / 3.22, 3.22 / 2.32
     - 2.44, 2.44, 2.43, 2.44 / 3.22, 3.22 / 2.32
   * - cell area
     - 10,081.6 um2
     - 10,101.4 um2
     - 10,100.1 um2
     - 10,117.5 um2
   * - mean insertion of ``clk`` at SS (router / sign-off)
     - 242.7 / 242.5 ps
     - 263.0 / 261.8 ps
     - 240.6 / 240.2 ps
     - 252.4 / 252.6 ps
   * - hold buffers (functional, SRAM inputs, scan hops)
     - 595, 39, 375
     - 696, 69, 534
     - 633, 106, 467
     - 789, 96, 503
   * - IR drop at SS, VDD and VSS (slot-aligned bumps)
     - 1.92%, 2.12%
     - 1.85%, 1.69%
     - VDD 1.26%, VSS 1.65% at SS
     - VDD 1.46%, VSS 1.27% at SS
   * - IR drop, bumps aligned to the column (worst of slots 0, 8, 10)
     - not in a column
     - not analysed
     - not in a column
     - VDD 2.03% (slot 8), VSS 1.37% (slot 10)
   * - SLVT share
     - 21.74%
     - 18.77%
     - 19.77%
     - 19.77%
   * - port registers from the mean (sign-off, worst)
     - 17.8 ps
     - 7.7 ps
     - 8.7 ps (sign-off, worst over the corners)
     - 8.6 ps (sign-off, worst over the corners)
   * - worst setup path (sign-off)
     - add-compare-select loop, ``g_unit[4]``
     - add-compare-select loop, ``g_unit[0]``
     - add-compare-select loop, ``g_unit[2]`` decision 3 to history 7
     - block-start flag of ``g_unit[5]`` into its add-compare-select registers (metric 18)
   * - worst hold path at FF (sign-off)
     - not recorded here
     - traceback queue into ``g_unit[2]``
     - ``u_scatter`` queue into IB2 ``wd_in[50]``
     - ``g_unit[0]`` ``block_tag[3]`` into ``next_tag[1]`` (scan input)

The layout pictures of both parts are ``doc/img/layout.png`` (wide) and
``doc/img/layout_tall.png`` (tall).
