# IRURTZUN-MLSE

IRURTZUN-MLSE is the sequence detector behind the feed-forward equalizer of one
53.125 GBd PAM4 lane. It decides six equalized samples per cycle with six
four-state trellis decoders that use per-survivor decision feedback, and returns
six 2-bit symbols per cycle to the equalizer (west) and to the FEC (east). It is
one flat ASAP7 block with a 900 MHz core clock, a 250 MHz AHB-Lite register
clock and seven 128x64 SRAMs. The RTL is frozen at six decoder units. Release
1.2 is a new base with the function of release 1.1, built from RTL, with less
power and area and with spare cells for the next change. Release 1.3 adds an
error flag to the status register in the metal layers alone, on those spare
cells.

![Routed layout](doc/img/layout.png)

The picture shows the routed block of release 1.3 (run 25): input banks at the
west end of the north and south edges, survivor banks in the east corners and
the output buffer in the middle of the east edge. It is
`make build/eco2/final/mlse.png` reduced to 700 pixels and 16 colours; the
block of release 1.2 looks the same, since only wires on M2 to M5 changed.

**Status:** release 1.3 is signed off. `make signoff` rebuilds the release 1.2
base from RTL to GDS and views, signs it off with `signoff/mlse.toml`, then
makes the release 1.3 ECO on its spare cells, runs the project's own checks on
the ECO's layout and signs it off with `signoff/mlse_eco2.toml`. Run 25, a
clean checkout of `f868c6e` with the locked limits beside it, ran `make
signoff THREADS=8 ECO2_SIGNOFF_ARGS=--record`: the base ended `SIGNOFF PASS
mlse: 29 passed` with its record of release 1.2 compared (21 of 21) and the
six goals met, every own check on the ECO passed, and the ECO ended
`SIGNOFF PASS mlse_eco2: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record` with `[frozen]` and all eleven goals met, in 124 minutes for
the whole call. Release 1.3 is commit `22b89a0`, which adds the ECO's record to
`runs/signoff.csv`; its build inputs are those of `f868c6e`. No sign-off item
is pending (there is no `signoff/pending`), and `tb/pending` holds only its
locked row `*`. CI (`.ci/run`, three lanes, now with the patched benches)
passed with an empty `HOME` in a clean checkout of `22b89a0`: 17 steps passed,
0 failed, in 33 minutes, over the 20-minute aim, because the simulator build
of the patched bench inside sign-off's bench check takes about 22 minutes in
one compiler process (see the open items;
[runs/013_spare_eco.rst](runs/013_spare_eco.rst)).

## Targets

Figures are from run 25, the release run of commit `f868c6e` from a clean
checkout (release 1.3 is `22b89a0`, which adds its record): the ECO of release
1.3 as `signoff/mlse_eco2.toml` signed it off. The base in the same run gave
the figures of run 20, release 1.2, to the last digit (its record compared 21
of 21), and the ECO left its timing and area figures as they were and moved power
by 0.001 mW and wire length by 173 um. Runs are described in
[runs/index.rst](runs/index.rst) and
[runs/013_spare_eco.rst](runs/013_spare_eco.rst).

| target | required | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.111 ns, and at least +25 ps (releases 1.2 and 1.3) | +41.7 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | at least +10 ps at FF (releases 1.2 and 1.3) | +15.5 ps (FF) | met |
| power on the workload at SS | at most 52.5 mW (releases 1.2 and 1.3) | 51.98 mW | met |
| cell area, spare cells included | at most 10,170 um2 (releases 1.2 and 1.3) | 9,877.4 um2 | met |
| metal-only change (release 1.3) | no cell added, removed, moved or resized; base layers, ports, pins, pin order, outline, clock tree and M6 to M9 with their vias unchanged | 0, 0, 0, 0; sign-off's frozen check passes 14 of 14 (the new flop listed as a clock sink) | met |
| nets routed again (release 1.3) | at most 80 | 24 | met |
| spare cells | at least 1% of the placed cells, no row point over 20 um from a cluster | 1,200 cells (1.84%), 18.97 um; 9 used by release 1.3, 1,191 free | met |
| outline and pins | those of release 1.1 | die 206.55 x 137.70 um, 181 pins and 499 shapes as in release 1.1 | met |
| AHB clock `hclk` | 4.0 ns | met in both modes | met |
| scan shift | 10 ns on both clocks | met in the shift mode | met |
| west port budgets | 722 ps outside | met (sign-off port budgets and skew) | met |
| east port budget | 500 ps outside | met | met |
| AHB port budgets | 2.0 ns outside | met | met |
| port registers within 30 ps of the mean clock arrival | 30 ps | 8.2 ps (sign-off, worst over the corners: the new flag flop on `hclk` at SS; `clk` 6.1 ps at FF) | met |
| signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | met |
| static IR drop | 3% per rail, SRAMs at Liberty power plus 1.5 mW | VSS 2.66% at SS, the worse rail (VDD 2.57%) | met (SRAM power is an estimate) |
| SLVT share | at most 25% of cells | 13.29% (8,680 of 65,326 cells) | met |
| sustained throughput | 0.75 symbols per cycle per unit | 0.75 (bench run `workload`) | met |
| decision latency | stated bound: 1108 cycles to a block's last beat, 1093 to its first | 996 and 981 cycles (bench run `workload`), every run checked against the bound | met |
| full scan and clock gating | required | 11,524 scan flops in 8 chains (the `hclk` chain 453, inverted), 533 clock gates (13 in the RTL, 520 from synthesis), scan shift simulation passes | met |
| four-state reset | no control output unknown after the resets | passes on the RTL and on the final netlist | met |
| coverage and mutants | sign-off's bars | on the patched RTL: 100% of lines, 99.7% of branches (308 of 309); mutants 26 of 30 and 16 of 20 in control logic (bars 26 and 14) | met |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS passes | met (SRAM is a black box) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

The SRAM model of the kit has one timing view for all corners and an empty
layout. Its timing, power and IR figures are therefore estimates, and DRC and
LVS see it as a black box.

## Release 1.3

Release 1.3 adds `STATUS.error`, bit 3 of STATUS: every ERROR response sets
it, a write of 1 to bit 3 clears it, a new ERROR wins over a clear at the same
edge and the AHB reset wins over both ([doc/interface.rst](doc/interface.rst),
and the specification's Error flag). A driver can clear it, make a sequence of
accesses and check them all with one read. The text was reviewed before the
patch was written; rows R40 to R45 of
[doc/design_review.rst](doc/design_review.rst) give the faults found in it and
their tests.

The change is a metal-only ECO on the routed release 1.2 base, which `make`
rebuilds unchanged from the locked sources. The RTL and bench changes are
patches in [eco/](eco/README.rst) applied to a copy; the gates are a
hand-written gate-level patch that taps the base's nets at the two changed
endpoints, the flag's next state and read data bit 3. The spare stage put its
nine cells on the nearest cluster, `c5r0`, 4.6 um from the register logic; the
flop is on the `hclk` leaf `clknet_leaf_7_hclk` (its clock 0.6 ps after the
leaf's mean, hold +18.3 ps at FF) and joins the `hclk` chain in one hop, which
now holds 453 flops and is inverted. Only the 24 touched nets were routed
again, on M2 to M5, with every other wire held as it was, so **M1, V5 and M6
to M9 with their vias keep the masks of release 1.2 and the change needs new
masks for M2 to M5 and V1 to V4** (shape count by layer in
[runs/013_spare_eco.rst](runs/013_spare_eco.rst)).

| spare kind | taken (all from `c5r0`) | left |
|---|---|---|
| `SDFHx1` | 1 | 99 |
| `INVx2` | 1 | 299 |
| `NAND2x1` | 1 | 149 |
| `NOR2x1` | 4 | 196 |
| `AOI21x1` | 1 | 99 |
| `OAI21x1` | 1 | 49 |
| `BUFx2`, `BUFx4`, `AOI22x1`, `OAI22x1`, `XOR2x1`, `AO22x1` | 0 | 50 each |

![The changed region](doc/img/eco2_region.png)

The picture shows the region of the change (`make build/eco2/final/region.png`,
reduced to 700 pixels and 16 colours): the nine spares taken and the wires of
the nets that they touch, at the south edge below the AHB register logic.

## Release 1.2

Release 1.2 takes power and area out of the block of release 1.1 without a
change of function or footprint. The loaded flags of release 1.1 are folded
into the RTL and the benches, and the block is built from RTL by the full
flow. Against run 12, the 1.1 RTL built by the 1.1 flow, four changes act at
the causes that its breakdown showed:

- The scan chains are stitched again leaf by leaf once the clock tree stands.
  Half of the scan hops had crossed leaves and taken 4,543 hold buffers; 820
  remain.
- Synthesis gates the clocks of register groups of 8 bits or more that share
  an enable (520 gates over 5,512 bits), with a price on power, in place of
  their hold multiplexers. The floorplan connects the gates' test enables to
  `scan_en`.
- Setup repair keeps 15 ps in hand in place of 30 ps, from the measured
  difference between the router's estimate and sign-off, and gives the slack
  above it back in smaller cells and higher threshold voltages. Hold repair
  keeps its 20 ps.
- Each SRAM is clocked from the tree level whose arrival is nearest 40 ps ahead
  of the registers, which their 318 ps of input setup slack allows, so their
  inputs need fewer hold buffers.

The base also carries 50 clusters of spare cells, and the outline and every
pin are drawn from release 1.1. The plan, its review (rows R30 to R39 of
[doc/design_review.rst](doc/design_review.rst)) and each step are in the
specification's Power and area recovery and in
[runs/010_recovery.rst](runs/010_recovery.rst).

| group | 1.1 (run 12) mW | 1.1 (run 12) um2 | 1.2 (run 20) mW | 1.2 (run 20) um2 |
|---|---|---|---|---|
| decoder units' logic | 10.294 | 4,643.2 | 9.701 | 4,111.2 |
| registers (internal power, clock pins included) | 9.837 | 4,202.5 | 8.165 | 4,202.5 |
| clock tree buffers | 3.372 | 103.2 | 2.858 | 160.1 |
| clock gates | 0.008 | 3.4 | 0.092 | 139.9 |
| setup and slew repair | 2.371 | 392.9 | 1.834 | 287.2 |
| hold buffers on scan hops | 0.399 | 366.7 | 0.063 | 68.2 |
| hold buffers on functional paths | 0.133 | 76.2 | 0.317 | 172.3 |
| hold buffers on SRAM inputs | 0.088 | 66.1 | 0.063 | 43.2 |
| other logic (scatter, traceback, reorder, input, control, register block) | 0.419 | 736.9 | 0.413 | 528.3 |
| port buffers | 0.038 | 13.5 | 0.036 | 12.9 |
| spare cells and their ties | 0.000 | 0.0 | 0.001 | 151.6 |
| seven SRAMs (estimate) | 28.442 | 2,528.1 | 28.435 | 2,528.1 |
| all but taps and fill | 55.401 | 10,604.6 standard cells | 51.978 | 9,877.4 standard cells |

Run 12 is the function and flow of release 1.1, rebuilt in full; release 1.1
itself, an ECO on release 1.0, signed off at 55.19 mW and 10,595.8 um2. The
groups come from `scripts/power_breakdown` on sign-off's per-instance power.
Register power includes the registers' clock pins, and the clock tree's power
includes the charge of every clock net.

### Spare cells

The base has 1,200 spare cells with 250 tie cells, 151.6 um2 in all, in 50
clusters on a grid of 9 columns and 6 rows, 22.23 um apart, less the four
grid points that fall on SRAMs. Each cluster holds 2 scan flops, 6 inverters,
2 buffers, 3 NAND2, 4 NOR2, 2 AOI21, and one each of OAI21, AOI22, OAI22, XOR2
and AO22, weighted by the cells that the release 1.1 patch would have needed.
No point of the rows is farther than 18.97 um from a cluster. The spares are
fixed and held, with every input tied and every output open, and the spare
flops sit on no clock leaf and no scan chain. So a small change can be made in
the metal layers alone; the specification's Spare cells says how to connect
each kind, and the floorplan check counts the spares and their reach.

![Spare clusters](doc/img/spares.png)

The picture shows the clusters (small boxes) on the placed block with the
SRAMs (`make spares-picture`, reduced to 700 pixels and 16 colours (ImageMagick's `convert -resize 700x700 -colors 16`)).

### Releases

| release | commit | sign-off configuration | rebuild |
|---|---|---|---|
| 1.3 | `22b89a0` | `signoff/mlse_eco2.toml`, with the base on `signoff/mlse.toml` | `make signoff` (the 1.2 base, then the ECO) |
| 1.2 | `9dc5aa2` | `signoff/mlse.toml` | `make signoff` |
| 1.1 | `d64c420` | `signoff/mlse_eco1.toml` | `make signoff` (1.0, then the ECO) |
| 1.0 | `df05afd` | `signoff/mlse.toml` | `make signoff` |

[doc/release.rst](doc/release.rst) gives what each release contains and
where its views are built. Release 1.2 replaces release 1.1 in the lane
without a floorplan change; [doc/integration.rst](doc/integration.rst) gives
the new clock insertion and power figures.

## Release 1.1

Release 1.1 is commit `d64c420`: release 1.0 with the loaded flags of the 48
table entries (`STATUS` bit 2, and an enable refused until every entry has been
written), made as an ECO on the routed database of release 1.0, which had no
spare cells. It signed off in run 10 with setup +52.6 ps at SS and hold +15.8
ps at FF, 55.19 mW and 10,595.8 um2 ([runs/008_eco.rst](runs/008_eco.rst)).

## Release 1.0

Release 1.0 is commit `df05afd`. A clean checkout of it gave SIGNOFF PASS with
`make signoff THREADS=8` in run 8, and CI passed on it.

## Open items

- The mean clock insertion of release 1.2 is 344.2 ps (the router's extraction of run 20) at SS against 297.6
  ps in release 1.0 and 1.1, because the clock gates that synthesis adds
  deepen the tree. The outline, pins, grid and port budgets are unchanged,
  but the lane must balance its clock to the new figure in
  [doc/integration.rst](doc/integration.rst).
- The scan chains keep their ports, but their order and the flops' places in
  them differ from release 1.1, so test patterns must be generated again.
- The repair margins were compared with sign-off at the worst end of each
  stage, not endpoint by endpoint. The hold margin was kept at 20 ps for that
  reason.
- The gate-level patch of release 1.3 is written by hand against the base's
  net names, which the rebuild of the locked base reproduces; sign-off's
  equivalence check proves the result. No tool computes a spare-cell patch,
  and the spare stage has made one change. The older ECO stage
  (`make eco`), which places new cells on free sites and needs new base
  masks, stays for larger changes; its trial on this base is run 21
  ([runs/012_eco_trial.rst](runs/012_eco_trial.rst)).
- In the release 1.3 bench, a flag set one edge early, in the address phase
  of the refused transfer, is caught by the register unit bench only, and the
  flag's 0 during a refused enable's wait state after a clear cannot be seen
  at the ports; the unit bench checks both on the flag register.
- The `hclk` scan chain of release 1.3 holds 453 flops and is inverted at
  `scan_out[7]`, so its test patterns must be generated again.
- The SRAMs' clocks are 1 to 117 ps ahead of the mean register arrival at SS
  (the levels of the tree are coarse), which their setup slack covers. Their
  timing comes from a typical-only view.
- CI takes 33 minutes against its 20-minute aim. The first lane runs the
  release 1.2 bench (9 minutes) and then the patched bench of release 1.3,
  whose simulator build in sign-off's bench check took 22 minutes and 17 GB in
  one compiler process, against about 5 for the unpatched bench. The two
  builds run one after the other, because side by side with the other lanes
  they would exceed the machine's 48 GB. Splitting the new tests into smaller
  tasks should shorten the build; that was not tried, since it would change
  the bench that run 25 signed off.
- Sign-off allows 12 bench runs, so the tests of releases 1.1 and 1.3 run
  inside the `registers` and `ahb_reset` runs.
- The mutant draws leave survivors in the scatter's word-first, phase-mirror
  and mask logic, the second traceback engine's queue, the traceback's group
  close, the reorder's emit condition and the start-state compare of a unit.
  They pass the sign-off bars. Directed unit tests and the arguments for those
  that cannot change an output are in [tb/unit/README.rst](tb/unit/README.rst);
  the top-level bench does not catch them.
- One branch of the output buffer's arbitration (both traceback engines
  writing in the same cycle) is never reached by the top-level bench; see
  [tb/unit/README.rst](tb/unit/README.rst).
- The busy-unit term of the decision latency bound rests on the measured
  128-cycle unit period. The scatter's arbitration does not prove that period
  at block boundaries (see the Latency section of the specification).
- The hand-off views model the functional mode only, and the Liberty views keep
  setup and hold arcs on `rst_n` and `hresetn` that the block's constraints
  waive; [doc/integration.rst](doc/integration.rst) says how to constrain them.
- The spare flops are kept off the scan chains because the scan stitcher
  skips every flop whose name starts with `spare_`; a functional flop given
  such a name would be left off a chain too. The farthest point of the rows
  lies 18.97 um from a cluster, 1.03 um inside the 20 um bound, so a floorplan
  change that moves clusters must check the reach again.
- The IR drop rests on the bump alignment chosen for the lane (50 um grid per
  rail, VSS offset 25 um); a different array needs `scripts/feed_points` and
  the ir check again.

## Using the repository

The test command is

    make ci

which runs, in three lanes side by side, the sign-off command's function
checks (lock, design, bench and coverage in one run, mutants in another), the
patched bench of release 1.3 in sign-off's bench check, its patched unit
benches and four-state reset bench, and
the model cases, the four-state reset simulation, the register audit, the unit
testbenches, the scan checks and their bad netlists, the flow through
placement, the floorplan check and its bad inputs, the scan shift simulation
and the four-state reset simulation of the placed netlist, the equivalence
proof of the placed netlist and `signoff run --early` on the placed DEF, one
after another. `.ci/run` runs the same steps lane by lane and counts them
(`make -s ci-lanes` lists the lanes). In a clean checkout on this machine (15
cores) it took 11 to 13 minutes before release 1.3 and 33 minutes with its patched bench, with up to 34 GB of memory in use at once. `make signoff` builds every
stage to GDS, the hand-off views (`build/mlse/views`: LEF, Liberty at SS and
FF, netlist, SPEF, SDC of both modes) and the picture, runs the project's own
checks on the final layout (the views check with the pin comparison against
release 1.1 and its bad copies, scan shift, four-state reset of the final
netlist, the floorplan check with the spare cells, SLVT share) and then the
whole sign-off, and then makes the release 1.3 ECO on the base's spare cells
and runs the project's checks and sign-off on it (`make eco2-signoff`: shape
count by layer, views, scan shift, four-state reset of the ECO's netlist,
patched unit benches, floorplan check with the spares used and free, SLVT
share, the spare stage's bad patch). `make eco-base` and `make eco` make a
functional ECO on free sites of a kept routed base
([flow/README.rst](flow/README.rst)).

The build needs the installed sign-off command `signoff`, the four tools listed
in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), OpenROAD for pictures, Verilator, Python 3 with the
klayout module and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The
ECO's patch script runs in a Python environment that `make` creates in
`build/pyenv` with the package python-sat. `build/` holds every result and is
never committed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAM and the clock gate |
| `model/` | bit-exact reference model and its case runner |
| `tb/` | top-level testbench, unit testbenches and the project's own checks |
| `tests/cases/` | test inputs written for the project |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, spare cells, clock tree, routing, finishing, view and ECO stages |
| `eco/` | patches of release 1.3: RTL, benches and the gate-level patch on spare cells |
| `scripts/` | floorplan, scan, clock, pin table, power breakdown, feed point, SLVT, ECO patch, DEF splice and layer count scripts |
| `tools/` | every tool command, with versions |
| `signoff/` | sign-off configuration with the release goals, and the locked limits |
| `doc/` | specification, interface, integration notes, release notes, design review, pin table of release 1.1 |
| `runs/` | run table, records and the recorded sign-off figures |
