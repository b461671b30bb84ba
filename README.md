# IRURTZUN-MLSE

IRURTZUN-MLSE is the sequence detector behind the feed-forward equalizer of one
53.125 GBd PAM4 lane. It decides six equalized samples per cycle with six
four-state trellis decoders that use per-survivor decision feedback, and returns
six 2-bit symbols per cycle to the equalizer (west) and to the FEC (east). It is
one flat ASAP7 block with a 250 MHz AHB-Lite register clock and seven 128x64
SRAMs, in two speed grades of the core clock: releases 1.0 to 1.3 run at 900
MHz, and release 2.0 is a 1 GHz grade with the function of release 1.3, the
same outline and pins, and spare cells, built from RTL by the full flow. The
RTL is frozen at six decoder units.

![Routed layout](doc/img/layout.png)

The picture shows the routed block of release 2.0 (run 38): input banks at the
west end of the north and south edges, survivor banks in the east corners and
the output buffer in the middle of the east edge. It is
`make build/mlse/final/mlse.png` reduced to 700 pixels and 16 colours
(ImageMagick's `convert -resize 700x700 -colors 16`).

**Status:** release 2.0, the 1 GHz grade, is signed off. `make signoff` builds
the block from RTL to GDS and views at 1.000 ns, runs the project's own checks
on the final layout and signs it off with `signoff/mlse_1g.toml`. Run 38, a
clean checkout of `982481e` with the locked limits beside it, ran `make
signoff THREADS=8 SIGNOFF_ARGS=--record`: every own check passed and sign-off
ended `SIGNOFF PASS mlse_1g: 28 passed` with the four goals of the grade met,
in 94 minutes for the whole call. Release 2.0 is commit
`9948df3`, which adds the run's record to `runs/signoff.csv`; its build
inputs are those of `982481e`. No sign-off item is pending (there is no
`signoff/pending`), and `tb/pending` holds only its locked row `*`. CI
(`.ci/run`, three lanes) passed with an empty `HOME` in a clean checkout of
`9e8b556`: 16 steps passed, 0 failed, in 36 minutes
([runs/014_speed_grade.rst](runs/014_speed_grade.rst)). The 900 MHz grade stays
as released (release 1.3, commit `22b89a0`).

## Targets

Figures are from run 38, the release run of commit `982481e` from a clean
checkout (release 2.0 is `9948df3`, which adds its record). Runs are
described in [runs/index.rst](runs/index.rst) and
[runs/014_speed_grade.rst](runs/014_speed_grade.rst).

| target | required | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 33 ps uncertainty | 1.000 ns, and at least +10 ps (release 2.0) | +36.1 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | at least +10 ps at FF (release 2.0) | +12.2 ps (FF) | met |
| power on the workload at SS (`+period_ns=1.0`) | at most 59.5 mW | 59.02 mW | met |
| cell area, spare cells included | at most 10,680 um2 | 10,081.6 um2 | met |
| clock insertion of `clk` at SS, router's extraction (own check) | mean at most 300 ps | 242.7 ps (latest register 269.0 ps); sign-off's mean 242.5 ps | met |
| hold buffers on functional paths (own check) | at most 1,000, scan hops apart | 595 (39 on SRAM inputs and 375 on scan hops apart) | met |
| register arrivals on `clk`, gated and free leaves (own report) | stated | SS: gated 242.1 ps mean (233.2 to 269.0), free 249.6 ps (201.7 to 260.0, the six block-start flags 12 to 26 ps early by design) | stated |
| spare cells | at least 1% of the placed cells, no row point over 20 um from a cluster | 1,200 cells (1.77%), 18.97 um | met |
| outline and pins | those of release 1.1 | die 206.55 x 137.70 um, 181 pins and 499 shapes as in release 1.1 | met |
| AHB clock `hclk` | 4.0 ns | met in both modes | met |
| scan shift | 10 ns on both clocks | met in the shift mode; shift simulation through all 8 chains | met |
| west port budgets | 650 ps outside | met (sign-off port budgets and skew) | met |
| east port budget | 450 ps outside | met | met |
| AHB port budgets | 2.0 ns outside | met | met |
| port registers within 30 ps of the mean clock arrival | 30 ps | 17.8 ps (sign-off, worst over the corners: `clk` at SS) | met |
| signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | met |
| static IR drop | 3% per rail, SRAMs at Liberty power plus 1.5 mW | VSS 2.12%, VDD 1.92% at SS | met (SRAM power is an estimate) |
| SLVT share | at most 25% of cells | 21.74% (14,749 of 67,852 cells) | met |
| sustained throughput | 0.75 symbols per cycle per unit | 0.75 (bench run `workload` at 1.0 ns) | met |
| decision latency | stated bound: 1108 cycles to a block's last beat, 1093 to its first | 996 and 981 cycles (bench run `workload`), every run checked against the bound | met |
| full scan and clock gating | required | 11,524 scan flops in 8 chains (7 of 1,581 or 1,582 on `clk`, 453 on `hclk`), 473 clock gates (13 in the RTL, 460 from synthesis), scan shift simulation passes | met |
| four-state reset | no control output unknown after the resets | passes on the RTL and on the final netlist | met |
| coverage and mutants | sign-off's bars | 100% of lines, 99.68% of branches; mutants 90% and 80% in control logic | met |
| DRC and LVS | no class of error beyond a stock block's | 0 violations, LVS passes | met (SRAM is a black box) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | met |

The SRAM model of the kit has one timing view for all corners and an empty
layout. Its timing, power and IR figures are therefore estimates, and DRC and
LVS see it as a black box.

## Release 2.0

Release 2.0 is a faster speed grade of the same block, for lanes whose DSP
runs the detector at 1 GHz: the function of release 1.3 (`STATUS.error`
included), the outline, every pin and the supply feed points of release 1.1,
and the spare clusters of release 1.2, built from RTL by the full flow at
1.000 ns. The west ports get 650 ps outside and the east port 450 ps. The
release 1.3 RTL patch is folded into `rtl/`, and the benches are those that
the patch left, now locked. The plan, its baseline and its review are the
specification's Speed grade section and rows R46 to R55 of
[doc/design_review.rst](doc/design_review.rst); the runs are in
[runs/014_speed_grade.rst](runs/014_speed_grade.rst).

The baseline (run 26: the folded RTL with the release 1.3 flow at 1.000 ns)
missed setup by 6.4 ps after routing, all of its 100 worst endpoints on the
paths from each unit's block-start flag, on a free leaf, into its
add-compare-select registers behind the unit's clock gate. Four changes act
at the causes that its reports showed, and the add-compare-select loop keeps
its logic:

- The clock tree is built from SLVT buffers within a 20 ps skew bound (RVT
  and 40 ps before): the mean insertion of `clk` falls from 349.0 to 242.7 ps,
  so the 5% derate takes less from every path.
- Each unit's block-start flag is clocked from a buffer of its own, 12 to 26
  ps ahead of its unit's add-compare-select registers, by the procedure that
  places the SRAM clocks.
- Synthesis gives the units' local tables no clock gate of its own. Behind
  two RVT gates, against the one of the branch metric registers that read
  them, they arrived 5 to 10 ps early at FF, where the tree balanced at SS
  does not track the gates, and their paths took 765 hold buffers. Hold is
  repaired once, on the global routes, with a margin of 12 ps derived endpoint
  by endpoint.
- The M6 and M7 straps run at 5.4 um in place of 10.8 um: the baseline's drop
  (2.87%) peaked at the SRAMs, which the sparser straps reached with one or two
  via stacks of each net.

| figure | release 1.2 / 1.3 (900 MHz, run 25) | baseline at 1 GHz (run 26) | release 2.0 (run 38) |
|---|---|---|---|
| setup at SS (period) | +41.7 ps (1.111 ns) | -6.4 ps (router's extraction) | +36.1 ps (1.000 ns) |
| hold at FF | +15.5 ps | +17.5 ps (router's extraction) | +12.2 ps |
| power on the workload at SS | 51.98 mW | 58.21 mW | 59.02 mW |
| cell area (cells less SRAMs and taps) | 9,877.4 um2 | about 10,050 um2 | 10,081.6 um2 |
| mean insertion of `clk` at SS, router's extraction | 344.2 ps | 349.0 ps | 242.7 ps |
| hold buffers: functional, SRAM inputs, scan hops | 2,115, 506, 820 | 2,057, 1,081, 799 | 595, 39, 375 |
| IR drop at SS, VSS and VDD | 2.66%, 2.57% | 2.87%, 2.81% | 2.12%, 1.92% |
| SLVT share | 13.29% | 18.57% | 21.74% |
| worst setup path | not recorded | block-start flag into the add-compare-select registers | add-compare-select loop, `g_unit[4]` decision 0 to metric 30 |

Power by group, from `scripts/power_breakdown` on sign-off's per-instance power
(SRAMs with their added 1.5 mW each):

| group | baseline (run 26) mW | release 2.0 (run 38) mW |
|---|---|---|
| seven SRAMs (estimate) | 30.325 | 30.323 |
| decoder units' logic | 11.571 | 11.765 |
| registers (internal power, clock pins included) | 9.062 | 8.972 |
| clock tree buffers | 3.384 | 4.193 |
| setup and design repair | 2.686 | 2.890 |
| hold buffers (functional, SRAM inputs, scan hops) | 0.592 | 0.144 |
| clock gates | 0.117 | 0.206 |
| other logic (scatter, traceback, reorder, input, control, registers, ports) | 0.431 | 0.480 |
| port buffers and spare cells | 0.040 | 0.043 |
| all but taps and fill | 58.207 | 59.017 |

The SLVT tree adds 0.14 mW of leakage at SS and its faster edges some
switching; the hold buffers that go take 0.45 mW back. The lane must balance
its clock to the new insertion and take the new Liberty views
([doc/integration.rst](doc/integration.rst)).

## Releases

| release | grade | commit | sign-off configuration | rebuild from a checkout of the commit |
|---|---|---|---|---|
| 2.0 | 1 GHz | `9948df3` | `signoff/mlse_1g.toml` | `make signoff` (views in `build/mlse/views`) |
| 1.3 | 900 MHz | `22b89a0` | `signoff/mlse_eco2.toml`, with the base on `signoff/mlse.toml` | `make signoff` (the 1.2 base, then the ECO; views in `build/eco2/views`) |
| 1.2 | 900 MHz | `9dc5aa2` | `signoff/mlse.toml` | `make signoff` |
| 1.1 | 900 MHz | `d64c420` | `signoff/mlse_eco1.toml` | `make signoff` (1.0, then the ECO) |
| 1.0 | 900 MHz | `df05afd` | `signoff/mlse.toml` | `make signoff` |

[doc/release.rst](doc/release.rst) gives what each release contains and
where its views are built. Each commit carries its own limits; with the lock
of a later release beside it, an older checkout rebuilds in full and passes
every check but the lock.

## Release 1.3

Release 1.3 (commit `22b89a0`) added `STATUS.error`, bit 3 of STATUS: every
ERROR response sets it, a write of 1 to bit 3 clears it, a new ERROR wins over
a clear at the same edge and the AHB reset wins over both
([doc/interface.rst](doc/interface.rst), and the specification's Error flag).
Rows R40 to R45 of [doc/design_review.rst](doc/design_review.rst) give the
faults that a review found in its text and their tests. It was made as a
metal-only ECO on spare cells of the routed release 1.2 base: nine spares of
cluster `c5r0` took its gates and flop, 24 nets were routed again on M2 to M5,
and M1, V5 and M6 to M9 kept the masks of release 1.2
([runs/013_spare_eco.rst](runs/013_spare_eco.rst)). Its RTL and bench patches
and its gate-level patch are in its commit; from release 2.0 the function is
part of the RTL, and the spare stage takes any gate-level patch on any routed
base ([eco/README.rst](eco/README.rst)).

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

- The mean clock insertion of `clk` is 242.7 ps at SS in release 2.0 (the
  router's extraction of run 38), against 344.2 ps in release 1.2 and 1.3. The
  outline, pins, grid feed points and AHB budgets are unchanged, but a lane
  that takes the 1 GHz grade must balance its clock to the new figure and take
  the new port budgets ([doc/integration.rst](doc/integration.rst)).
- The scan chains keep their ports, but their order and lengths differ from
  release 1.3 (seven `clk` chains of 1,581 or 1,582 flops, the `hclk` chain of
  453, inverted), so test patterns must be generated again.
- Power is 59.02 mW against the goal of 59.5 mW, 0.48 mW in hand; the SRAMs
  take 30.32 mW of it, an estimate from a typical-only timing view and the
  limits' 1.5 mW each.
- The hold margin of 12 ps rests on run 27's endpoint-by-endpoint comparison
  of the global routes with the router's own extraction (1% of the endpoints
  within 30 ps lost 2.1 ps, the worst 6.5 ps); sign-off reports the worst
  endpoint only, so its extraction was compared at the worst end (+12.2 ps
  against the router's +12.5 ps). Hold is 2.2 ps over its goal; no endpoint
  needed the hold ECO after routing, so none is in the flow.
- Each unit's block-start flag is clocked 12 to 26 ps ahead of its unit's
  add-compare-select registers by a lead set at SS on the tree of this build;
  a change of the tree moves it, and the clock stage reports it.
- The units' local tables have no clock gate from synthesis (some 270 um2 of
  hold multiplexers more), which is right while the RTL's table gate stops
  their clock in operation.
- The worst setup path is now the add-compare-select loop itself (+36.1 ps at
  sign-off); the loop keeps its logic, so a faster grade would need the loop's
  arithmetic restructured.
- The SRAMs' clocks are 45 to 85 ps ahead of the mean register arrival at SS
  and 22 to 41 ps at FF (the levels of the tree are coarse), which their setup
  slack covers. Their timing comes from a typical-only view.
- The 900 MHz limits and configurations are no longer in the head: release 1.3
  rebuilds from its own commit, whose lock check fails against the lock of
  release 2.0 beside it, as the older releases' did before.
- The gate-level patch of a metal-only change is written by hand against the
  base's net names; no tool computes a spare-cell patch. The spare stage was
  last used for release 1.3; on the release 2.0 base only its bad case runs.
- CI takes 36 minutes against its 20-minute aim: each simulator build of the
  locked bench (the bench of release 1.3) takes about 17 GB and 9 minutes in
  one compiler process, so the bench and the coverage check run one after the
  other in the first lane; side by side with the mutants' build they were
  killed for memory in the first CI run. Splitting the bench's tests into
  smaller tasks would shorten the builds; the bench is locked.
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
- In the bench, a `STATUS.error` set one edge early, in the address phase of
  the refused transfer, is caught by the register unit bench only, and the
  flag's 0 during a refused enable's wait state after a clear cannot be seen
  at the ports; the unit bench checks both on the flag register.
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
checks (lock, design and bench in one run and coverage after it in the first
lane, mutants in the second), and
the model cases, the four-state reset simulation, the register audit, the unit
testbenches, the scan checks and their bad netlists, the flow through
placement, the floorplan check and its bad inputs, the scan shift simulation
and the four-state reset simulation of the placed netlist, the equivalence
proof of the placed netlist and `signoff run --early` on the placed DEF, one
after another. Every bench run is at 1.000 ns. `.ci/run` runs the same steps
lane by lane and counts them (`make -s ci-lanes` lists the lanes); in a clean
checkout on this machine (15 cores) it took 36 minutes. `make signoff`
builds every stage to GDS, the hand-off views (`build/mlse/views`: LEF,
Liberty at SS and FF, netlist, SPEF, SDC of both modes) and the picture, runs
the project's own checks on the final layout (the views check with the pin
comparison against release 1.1 and its bad copies, scan shift, four-state
reset of the final netlist, the floorplan check with the spare cells, SLVT
share, the grade's insertion and hold-buffer targets and their bad copies,
the final layout's clock and path report, the spare stage's bad patch) and
then the whole sign-off. `make grt-report` groups the worst paths and the
clock arrivals at global route. `make eco2` makes a metal-only change on the
spare cells of the routed base, and `make eco-base` and `make eco` a
functional ECO on free sites of a kept routed base
([flow/README.rst](flow/README.rst)).

The build needs the installed sign-off command `signoff`, the four tools listed
in [tools/README.rst](tools/README.rst) (synthesis, the router, the simulator and
the equivalence checker), OpenROAD for pictures, Verilator, Python 3 with the
klayout module and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The
older ECO stage's patch script runs in a Python environment that `make`
creates in `build/pyenv` with the package python-sat. `build/` holds every
result and is never committed.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAM and the clock gate |
| `model/` | bit-exact reference model and its case runner |
| `tb/` | top-level testbench, unit testbenches and the project's own checks |
| `tests/cases/` | test inputs written for the project |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, spare cells, clock tree, routing, finishing, view, report and ECO stages |
| `eco/` | the format of a gate-level patch for a metal-only change |
| `scripts/` | floorplan, scan, clock, grade target, margin, pin table, power breakdown, feed point, SLVT, ECO patch, DEF splice and layer count scripts |
| `tools/` | every tool command, with versions |
| `signoff/` | sign-off configuration with the release goals, and the locked limits of the grade |
| `doc/` | specification, interface, integration notes, release notes, design review, pin table of release 1.1 |
| `runs/` | run table, records and the recorded sign-off figures |
