Integration
===========

Each lane places 14 copies of IRURTZUN-MLSE between its equalizer, on the
west side of every copy, and its FEC, on the east side. A copy must decide
4.22 symbols per ``clk`` cycle to carry its share of the 53.125 GBd lane, and
the block sustains 4.5 (0.75 per decoder unit in the bench run ``workload``
of run 7). The ports and registers are listed in `interface <interface.rst>`__, and the
function in `spec <spec.rst>`__.

The figures come from run 7 (commit df88ace), which built every stage from
synthesis with ``make signoff THREADS=8`` and passed sign-off. The release run
(see `release <release.rst>`__) rebuilt the same design from a clean checkout. Figures
that run 7 did not measure say where they come from. The kit's SRAM has a
timing view for the typical corner only and an empty layout. Every figure that
rests on them is marked as an estimate.

Release 4.0, the SRAM clock gates
---------------------------------

Release 4.1 has the netlists, layouts and hand-off views of release 4.0 and
needs no change in the lane. It changes only simulation checks and
documents, so the figures below hold for both.

Release 4.0 gates the clock of each SRAM by its access on both parts of the 1
GHz grade. The function, register map, clocks, outlines, pins, port budgets,
feed points and scan ports are those of releases 2.0 (wide part) and 3.0 (tall
part), so a lane takes either part as before. Figures are those of run 54, the
release run of both parts, unless a line says otherwise. Take the tall part's
hand-off views from ``build/mlse_tall/views`` and the wide part's from
``build/mlse/views`` (``make PART=mlse_1g``).

What changes for the lane:

* Power: one tall copy takes 47.33 mW on the workload at SS and a column of
  14 copies 662.6 mW; one wide copy takes 47.32 mW and 14 copies 662.5 mW.
  The seven SRAMs' estimate is 18.51 mW of a tall copy and 18.51 mW of a wide
  one, against 30.32 mW in releases 2.0 and 3.0.
* SRAM clocks: each SRAM is clocked through a clock gate of its own, enabled
  in exactly the cycles in which that SRAM is accessed. Over the workload run
  an input bank is accessed in 29.5% of the cycles, a survivor bank in 58.8%
  and the output buffer in 25.2%. The gates are placed at the SRAMs' clock
  pins, and each SRAM's clock arrives 25 to 53 ps ahead of the mean register
  arrival at SS (tall part 26.8 to 49.1 ps, wide part 24.7 to 53.0 ps, by the
  router's extraction). The saving rests on the kit's SRAM view, which charges
  clock-pin energy on every edge; a macro with little energy on an idle edge
  saves less.
* Scan: ``scan_en`` opens the SRAM gates in shift, as every other gate, so
  the SRAMs see the shift edges and their contents are undefined after a
  shift, as before. The registers that take SRAM read data (the scatter's
  ``data_q``, the traceback's survivor word, the reorder's low and high words)
  capture unknown values at the first capture edge and must be masked in
  pattern generation. The chains keep their ports and lengths; generate the
  patterns from each part's netlist.
* Clock: the mean insertion of ``clk`` at SS is 252.4 ps in the tall part and
  240.6 ps in the wide part by the router's extraction; balance the lane's
  clock to the part that it takes.
* IR drop of the tall part with the lane's bump array aligned to the column
  (own runs of sign-off's ir on the release layout): slot k sees the array
  shifted up by (-206.55 k) mod 50 um.

.. list-table::
   :header-rows: 1

   * - slot of the column
     - shift
     - VDD drop at SS
     - VSS drop at SS
   * - 0 (the slot-aligned case)
     - 0.00 um
     - 1.46% (SB1)
     - 1.27% (SB0)
   * - 8
     - 47.60 um
     - 2.03% (SB1)
     - 1.17% (SB1)
   * - 10
     - 34.50 um
     - 1.59% (SB1)
     - 1.37% (SB0)

Slots 8 and 10 are the worst of each rail at the corners where the drop
peaks. The other eleven shifts were not analysed.

Release 3.0, the tall part
--------------------------

Release 3.0 is the 1 GHz grade of release 2.0 in a slot for a column: each lane
stacks its 14 copies in one column between the equalizer (west) and the FEC
(east), abutted north to south with the same orientation, and runs the register
bus, test access, clocks and resets in a channel between the column and the
FEC. The function, register map, clocks and port budgets are those of release
2.0. Figures are those of run 49, the release run, unless a line says
otherwise. Take the hand-off views from ``build/mlse_tall/views``; the wide part
of release 2.0 builds at the same head in ``build/mlse`` (``make PART=mlse_1g``).

What the lane needs for the tall part:

* Outline: 137.70 um wide and 206.55 um tall, with the core 2.16 um inside
  every edge. The LEF obstructs the whole outline, as before. ``doc/pins_tall.tsv``
  is the pin table of the release LEF, which the views check holds every
  build to.
* Pins: none on the north and south edges. The 63 ``west_*`` pins are on the
  west edge, their centres from 91.356 to 115.164 um, 0.384 um apart. On the
  east edge, from south to north: ``ahb_*`` with ``hclk`` and ``hresetn`` from
  38.220 to 86.028 um (0.576 um apart), ``east_*`` from 115.980 to 120.588 um
  (0.384 um), ``clk`` at 121.596 um, and ``scan_*`` with ``rst_n`` from 123.420
  to 133.212 um (0.576 um).
  Every pin is on M4, 0.024 um wide and 0.084 um deep, centred on an M4 track,
  and each interface keeps the order of its bits of release 1.1: the south
  edge's order from west to east becomes the east edge's from south to north.
  SB1, OB and SB0 stand at the east edge and block M1 to M4 there from 2.160 to
  23.760 um, 92.448 to 114.048 um and 182.784 to 204.384 um; the channel
  reaches the pins between them.
* Abutment: every shape of the block lies at least 1.79 um inside the north
  and south edges (the closest are the ends of the M7, M8 and M9 straps), so
  copies abut without a gap. ``rules/abutment.drc``, which sign-off's drc runs
  on the tall part, checks every metal and via layer against half its largest
  spacing at each edge and against the copy above. It does not check the front
  end layers, which stay in the rows, 2.16 um inside. The M8 straps run to the
  west and east edges, as in release 2.0, so the equalizer's and the channel's
  metal must keep their spacing from the block's west and east edges on M8.
* Clock: ``clk`` enters on the east edge. Balance the lane's clock to the
  insertion below. The block-start flags stand 11 to 24 ps and the SRAMs 36 to
  61 ps ahead of the mean at SS by design.
* Port budgets: as release 2.0 (west 650 ps, east 450 ps, AHB 2.0 ns outside,
  0 ps for hold, from the mean register arrival).
* Feed points: the lane's bump array, a 50 um grid per rail with a VDD bump on
  the slot's lower-left corner and the VSS grid offset by (25, 25) um, 15 VDD
  and 12 VSS points on the M9 straps (``scripts/feed_points --part
  flow/parts/mlse_1g_tall.toml``). The drop was judged with the array aligned
  to each slot. If the array is aligned to the column instead, it shifts by a
  multiple of 6.55 um from slot to slot; that case was not analysed.
* Scan: seven ``clk`` chains of 1,581 or 1,582 flops (chains 0, 2 and 4
  inverted) and the ``hclk`` chain of 453 flops, inverted at ``scan_out[7]``.
  The order of the flops differs from release 2.0, so test patterns must be
  generated from this netlist.
* Power: one copy takes 58.89 mW on the workload at SS, and a column of 14
  copies 824.4 mW. The seven SRAMs' estimate is 30.32 mW of it. The static
  drop inside the block is VSS 1.69%, VDD 1.85% at SS at SS with the slot's feed points.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival (router's extraction)
     - sign-off's mean
     - release 2.0 mean
   * - ``clk``
     - SS
     - 263.0 ps
     - 261.8 ps
     - 242.7 ps
   * - ``clk``
     - FF
     - 165.9 ps
     - 165.5 ps
     - 148.0 ps
   * - ``hclk``
     - SS
     - 171.1 ps
     - 170.3 ps
     - 163.4 ps
   * - ``hclk``
     - FF
     - 96.9 ps
     - 96.5 ps
     - 92.9 ps


Release 2.0, the 1 GHz grade
----------------------------

Release 2.0 is a second speed grade of the block, for lanes whose DSP runs the
detector at 1 GHz. It has the function and the register map of release 1.3
(``STATUS.error`` included), and it is a drop-in replacement in the lane: the
outline (206.55 x 137.70 um), every pin with its layer, place, shape and order
along its edge, and the M8 and M9 supply straps under the same feed points of
the bump array are those of release 1.1 (the views check compares the LEF
with ``doc/pins_1.1.tsv``). Inside the block the M6 and M7 straps run at 5.4
um in place of 10.8 um, which the lane does not see. The 900 MHz grade stays as
released (release 1.3); figures of run 38, the release run, unless a line says
otherwise. Take the hand-off views from ``build/mlse/views`` (see
`release <release.rst>`__).

What the lane changes for the grade:

* The core clock ``clk`` runs at 1.000 ns, with 33 ps of setup and 8 ps of
  hold uncertainty. ``hclk`` stays at 4.0 ns.
* The west ports get 650 ps outside (65% of the period; 722 ps at 900 MHz) and
  the east outputs 450 ps (45%; 500 ps at 900 MHz), counted from the mean
  register arrival as before, with 0 ps outside for hold. The AHB ports keep
  2.0 ns.
* Take the Liberty views of the grade (``mlse_ss.lib`` and ``mlse_ff.lib``,
  written one corner a session at 1.000 ns); those of release 1.3 describe
  the 900 MHz block.
* Balance the lane's clock to the new insertion below. The tree is built from
  SLVT buffers, so it is about 100 ps shorter than release 1.2's at SS.
* The scan chains keep their ports and clocks: seven ``clk`` chains of 1,581
  or 1,582 flops (chains 0, 2 and 4 inverted) and the ``hclk`` chain of 453
  flops, inverted at ``scan_out[7]``. The order of the flops differs from
  release 1.3, so test patterns must be generated again from the netlist.
* Power rises with the clock: one copy takes 59.02 mW on the workload at SS
  (1.0 ns), against 51.98 mW for release 1.2 at 900 MHz, and a lane of 14
  copies 826.2 mW against 727.7 mW. The seven SRAMs' estimate is 30.32 mW of
  it. The static drop inside the block is 2.12% on VSS and 1.92% on VDD at SS
  with the lane's feed points.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival, release 2.0 (router's extraction)
     - sign-off's mean
     - Liberty least insertion (smallest input slew)
     - Liberty greatest insertion (smallest input slew)
     - release 1.2 and 1.3 mean
   * - ``clk``
     - SS
     - 242.7 ps
     - 242.5 ps
     - 147.5 ps
     - 269.0 ps
     - 344.2 ps
   * - ``clk``
     - FF
     - 148.0 ps
     - 148.3 ps
     - 101.3 ps
     - 167.6 ps
     - 182.7 ps
   * - ``hclk``
     - SS
     - 163.4 ps
     - 162.1 ps
     - 125.9 ps
     - 140.6 ps
     - 219.5 ps
   * - ``hclk``
     - FF
     - 92.9 ps
     - 92.3 ps
     - 73.7 ps
     - 89.7 ps
     - 114.4 ps

The least insertion of ``clk`` comes from the sinks that stand ahead of the
registers by design: the SRAM clocks, 45 to 85 ps ahead of the mean at SS, and
the six block-start flags, 12 to 26 ps ahead. The registers on port paths stand within 17.8 ps of the
mean in sign-off's clocks check (``clk`` at SS, the worst corner).

Release 1.3
-----------

Release 1.3 (the 900 MHz grade) is release 1.2 with one register bit more, ``STATUS.error``,
made in the metal layers alone on spare cells of the 1.2 base. Cells, their
places, the outline, every pin, the power grid and the clock tree are those of
release 1.2, and so are M6 to M9 with their vias, so the lane floorplan and
the top-level masks from M6 up take release 1.3 as they are. The change needs
new masks for M2 to M5 and V1 to V4; M1 and V5 are unchanged too. Take the
hand-off views from ``build/eco2/views`` (see `release <release.rst>`__).

What software sees:

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``STATUS`` bit 3 ``error``
     - 1 once the block has given an ERROR response since the flag was last
       cleared, whatever the cause; cleared by writing 1 to bit 3 (a byte
       write to 0x04, a halfword write to 0x04 or a word write to STATUS) and
       by the AHB reset; writes to STATUS still complete with OKAY and change
       no other bit

A driver that checks each write's response needs no change. A driver that
cannot see responses, or wants one check for a sequence, clears the flag with
a write of 0x8 to STATUS, makes its accesses and reads STATUS at the end: bit 3
at 1 means that at least one access was refused. The table-loading sequence
of release 1.1 stays as it is, and can end with that read in place of the
check of every table write. In release 1.2 bit 3 read 0, so a driver that
masks STATUS must let bit 3 through, and one that compares the whole word
must mask bit 3. The flag is undefined after power-up and after a scan session
until the AHB reset, which the bring-up sequence applies anyway.

The flag is a spare scan flop, which joins the ``hclk`` chain (chain 7) in
one hop. That chain now holds 453 flops and is inverted: ``scan_out[7]``
gives the complement of the bit that entered ``scan_in[7]`` 453 shift cycles
before, where release 1.2 gave the bit itself. Chains 0 to 6 are unchanged.
Test patterns must be generated again for chain 7. Power and the clock insertion of the table below are those of release 1.2.
The new flop's clock arrives within 1 ps of its leaf's other flops, and as a
register on the path to ``ahb_hrdata[3]`` it stands 8.2 ps after the ``hclk``
mean at SS in sign-off's clocks check of run 25, the worst port register over
the corners (limit 30 ps); the port budgets are met as in release 1.2.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and replaces it in the lane
without a floorplan change. The outline (206.55 x 137.70 um), every pin with
its layer, place, shape and order along its edge, the supply pins and straps
of the power grid, the clocks, the modes and the port budgets are those of
release 1.1; the views check compares the LEF of every build with the pin
table of release 1.1 (``doc/pins_1.1.tsv``). Software sees no change. Take
the hand-off views from ``build/mlse/views`` (see `release <release.rst>`__).

The base has 1,200 spare cells in 50 clusters over the core, with their inputs
tied and their outputs open, so a small change can be made in the metal layers
alone. The specification's Spare cells says how each kind is connected.

Three things change for the lane:

* Power falls. One copy takes 51.98 mW on the workload at SS, against 55.19 mW
  in release 1.1, and a lane of 14 copies 727.7 mW against 772.7 mW. The seven
  SRAMs' estimate of 28.44 mW is unchanged.
* The clock arrives later at the registers, since the clock gates that
  synthesis adds make the tree deeper. Balance the lane's clock to the new
  mean arrival in the table below, which run 20's final layout gives by the
  router's extraction; the Liberty views carry the new insertion tables.
* The scan chains keep their ports and their clocks (seven ``clk`` chains of
  1,581 or 1,582 flops and one ``hclk`` chain of 452), but the order of the
  flops in them differs from release 1.1, so test patterns must be generated
  again from the netlist. The spare flops are on no chain.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival, release 1.2
     - Liberty least insertion
     - Liberty greatest insertion
     - release 1.0 and 1.1 mean
   * - ``clk``
     - SS
     - 344.2 ps
     - 217.4 ps
     - 358.7 ps
     - 297.6 ps
   * - ``clk``
     - FF
     - 182.7 ps
     - 126.7 ps
     - 198.5 ps
     - 162.5 ps
   * - ``hclk``
     - SS
     - 219.5 ps
     - 182.7 ps
     - 207.8 ps
     - 146.2 ps
   * - ``hclk``
     - FF
     - 114.4 ps
     - 97.0 ps
     - 110.2 ps
     - 74.3 ps

The registers on port paths stand within 6.1 ps of the mean in sign-off's
clocks check of run 20 (the worst, ``clk`` at FF; 4.7 ps at SS), whose mean arrivals are 344.9 ps (``clk``) and
218.7 ps (``hclk``) at SS and 183.5 ps and 114.1 ps at FF. Figures in the rest of this page that run 20 did not
change are those of release 1.0, as they say.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
routed 1.0 database: each of the 48 table entries has a loaded flag, and the
block refuses an enable until every entry has been written since the last AHB
reset. Ports, pins, outline, macros and the placement of every 1.0 cell are
unchanged, so a lane floorplan built for 1.0 takes 1.1 as it is. Take the
hand-off views of 1.1 from ``build/eco1/`` of its commit (see `release <release.rst>`__).

What software sees:

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``STATUS`` bit 2 ``loaded``
     - 1 when every table entry has been written by an OKAY write since the
       last AHB reset, 0 after an AHB reset
   * - ``CTRL.enable``
     - a write of 1 while ``loaded`` is 0 ends with ERROR and leaves ``CTRL``
       at 0; a write of 0 is always performed. A write to ``CTRL`` byte 0
       that finds ``loaded`` at 0 has one wait state.

Bring the block up in this order after power-up, after a scan session and
after every AHB reset:

#. Hold ``scan_en`` at 0, and assert ``hresetn`` (and ``rst_n`` after
   power-up or scan) for at least 4 cycles of its clock. After power-up and
   scan the loaded flags are undefined until this reset clears them.
#. Wait until ``STATUS.idle`` reads 1. After an AHB reset in mid-traffic the
   core first drains, and table writes get ERROR meanwhile.
#. Write all 48 entries (12 words, or any mix of bytes and halfwords that
   covers every byte from 0x10 to 0x3F), and check that each write ends with
   OKAY.
#. Read ``STATUS.loaded``, which must be 1, and write ``CTRL.enable`` = 1.
   The enable may also follow the last table write directly.

An enable that ends with ERROR means that an entry was not written since the
last AHB reset: write the tables again. Release 1.0 accepted such an enable
and decided from undefined entries.

The 1.0 and 1.1 databases have no spare cells, so no change to them can be
made in the metal layers alone; the release 1.2 base has them. The ECO added 320 cells (the 48 flags and their logic, four
clock leaf buffers and twelve repair buffers) on free sites beside the AHB
register logic along the south edge, removed 28 gates of the replaced logic,
and routed the touched nets again. The ``hclk`` scan chain grew from 404 to 452
flops. Figures in the rest of this page are those of release 1.0 unless they
say otherwise. Sign-off of the ECO (run 9) is summed up in `release <release.rst>`__.

Outline
-------

The block is a rectangle with its own margin between the core and the die
edge. Coordinates are in um from the lower left corner of the final DEF of
run 7.

.. list-table::
   :header-rows: 1

   * - box
     - lower left
     - upper right
   * - die (outline)
     - (0, 0)
     - (206.55, 137.70)
   * - core (rows)
     - (3.24, 2.16)
     - (203.31, 135.54)

The block keeps its halo inside its outline. The core stops 3.24 um from the
west and east edges and 2.16 um from the north and south edges, so you need to
add none for the block's cells. The abstract
(LEF) obstructs M1 to M9 and the threshold-voltage layers over the whole
outline. You can therefore neither route over the block nor place cells on
it. The block routes its signals on M2 to M7, and run 7 has no signal wire on
M1, M8 or M9. M8 and M9 carry VDD and VSS only.

Pins
----

Every signal pin sits on the die edge. The spans are measured between pin
centres in the final DEF of run 7, along the edge (y on the west and east
edges, x on the south edge). Each pin is 0.024 um wide and reaches 0.084 um
into the block. Pin placement chooses each position within a region of its
edge, so take the exact positions from the abstract that you receive.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``west_in_valid``, ``west_in_data``, ``west_in_ready``
     - west
     - M4
     - 72.540 to 82.140
   * - ``west_dec_valid``, ``west_dec_data``
     - west
     - M4
     - 66.588 to 79.644
   * - ``east_dec_valid``, ``east_dec_data``
     - east
     - M4
     - 80.796 to 83.100
   * - ``ahb_*`` except ``ahb_htrans[0]``
     - south
     - M5
     - 119.580 to 140.316
   * - ``ahb_htrans[0]`` (not read by the block)
     - south
     - M5
     - 179.868
   * - ``clk``
     - south
     - M5
     - 88.092
   * - ``scan_en``
     - south
     - M5
     - 101.916
   * - ``rst_n``
     - south
     - M5
     - 116.892
   * - ``hresetn``
     - south
     - M5
     - 117.660
   * - ``hclk``
     - south
     - M5
     - 119.964
   * - ``scan_in``
     - south
     - M5
     - 62.748 to 162.204
   * - ``scan_out``
     - south
     - M5
     - 63.132 to 180.444

The two west spans overlap, because ``west_dec_valid`` is placed among the
input pins at the top of its span, and ``hclk`` is placed among the AHB pins.
The north edge carries no signal pin. Keep a channel free of the lane's cells
in front of the west, east and south edges, wide enough for the lane's routes
to reach the pins on M4 and M5.

The M8 supply straps reach the west and east edges, and the M9 straps reach
the north and south edges (see Power grid). Metal of the lane on M8 or M9
next to the block must either join a strap end of the same net or keep the
wide-metal spacing from it. Two copies can share their north edges when one is
mirrored about the x axis, because the M9 straps of each net then meet at the
same x.

Clocks
------

The port budgets of the specification (section Timing budget) count from the
mean arrival of each clock at the block's registers, not from the clock pin.
Balance the lane's clock to that mean, so that the block's registers and the
lane's registers on the other end of each port see the same edge. In the
lane's clock tree, give the block's ``clk`` and ``hclk`` pins the mean arrival
below as their insertion delay.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean register arrival
     - Liberty least insertion
     - Liberty greatest insertion
   * - ``clk``
     - SS
     - 297.6 ps
     - 262.5 ps
     - 297.2 ps
   * - ``clk``
     - TT
     - 211.4 ps
     - no view
     - no view
   * - ``clk``
     - FF
     - 162.5 ps
     - 142.3 ps
     - 166.8 ps
   * - ``hclk``
     - SS
     - 146.2 ps
     - 112.5 ps
     - 125.4 ps
   * - ``hclk``
     - TT
     - 99.9 ps
     - no view
     - no view
   * - ``hclk``
     - FF
     - 74.3 ps
     - 59.8 ps
     - 66.7 ps

The mean comes from the sign-off timing of run 7, with each clock port driven
by ``BUFx2_ASAP7_75t_R``. The Liberty views do not carry the mean. They give
the least and the greatest insertion of the rising edge to the block's
registers (``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock
pin) as tables over the slew at the pin, and the table above lists their
values at zero slew. Take the mean from the sign-off figures, and use the
Liberty tables to see how the insertion moves with the slew of your driver.
Note that at zero slew the ``hclk`` range at both corners and the ``clk``
range at SS lie below the mean of the sign-off timing.

In run 7 the ``clk`` registers spread over 18.3 ps at SS, and every register
on a port path is clocked within 5.6 ps of the mean at every corner, against
the 30 ps that the specification allows.

``hclk`` is asynchronous to ``clk``, and the lane needs no phase relation
between them. Sign-off of run 7 found these crossings. Each is bounded in the
block's constraints by ``set_max_delay`` of one ``clk`` period (1.000 ns)
without clock latency and with no hold check.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - bits
   * - enable request, ``hclk`` to ``clk``
     - two-flop synchronizer
     - 1
   * - acknowledge, ``clk`` to ``hclk``
     - two-flop synchronizer
     - 1
   * - table bus, ``hclk`` to ``clk``
     - qualified (static while the core reads it)
     - 384
   * - ``rst_n``
     - reset synchronizer
     - 1
   * - ``hresetn``
     - reset synchronizer
     - 1

The Liberty views time ``rst_n`` and ``hresetn`` with setup and hold arcs
against ``clk`` and ``hclk``, because the timing model leaves out the block's
exceptions. Both resets are asynchronous at the block, so constrain them in
the lane as the block does, with a maximum delay of 1.000 ns without clock
latency and no hold check.

In scan shift both clock ports carry the shift clock of 10 ns (100 MHz). Run 7
met shift timing with +618.7 ps of setup slack at SS and +15.8 ps of hold
slack at FF. The Liberty views cover the functional mode only. The shift mode
has its constraints but no timing model, so time the scan paths in the lane
with the netlist and SPEF.

Resets
------

Each reset port reaches only its own two-flop synchronizer, which synchronizes
both the assertion and the release. You can assert either reset at any time,
alone or with the other. Release ``hresetn`` synchronously to ``hclk``, as the
interface requires of the AHB reset, and keep ``ahb_htrans`` at IDLE while
``hresetn`` is low, as AHB-Lite requires.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - drops every sample, block and decision in flight, holds
       ``west_in_ready`` and both decision valids low, and returns the core to
       idle with its acknowledge low. ``CTRL`` and the table entries keep their
       values. If ``CTRL.enable`` is still 1 when the reset ends, the core
       copies the tables again and starts a new stream.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - clears ``CTRL.enable`` and sets busy, and leaves the table entries as
       they are. The core sees the request fall, drains the complete blocks
       as after a disable and drops its acknowledge, and only then does busy
       clear.

.. list-table::
   :header-rows: 1

   * - reset
     - entry
     - exit
   * - ``rst_n``
     - ``west_in_ready`` and both decision valids are 0 from the first
       ``clk`` edge after the edge that samples ``rst_n`` low.
     - The internal reset ends at the second ``clk`` edge after ``rst_n`` is
       sampled high. With ``CTRL.enable`` at 1, ``west_in_ready`` rises once
       the core has copied the 48 table entries, one per cycle.
   * - ``hresetn``
     - The internal reset acts from the second ``hclk`` edge after ``hresetn``
       is sampled low and drops the request, which the core sees up to three
       ``clk`` cycles later. ``ahb_hreadyout`` is 1 from the third ``hclk``
       edge at which ``hresetn`` is low.
     - The internal reset ends two ``hclk`` edges after ``hresetn`` is sampled
       high. A transfer whose address phase is sampled at one of those two
       edges is held with ``ahb_hreadyout`` at 0 and decoded at the first edge
       after the reset. Its data phase has one or two wait states, and no
       access is lost. From the third cycle on
       every transfer behaves as usual.

A transfer held in this way sees the registers as the reset left them. In
release 1.1 the reset has cleared every loaded flag, so a ``CTRL`` write of
enable 1 gets ERROR and one of enable 0 is performed. A read of ``CTRL``
returns 0, and a table write gets ERROR, because busy stays 1 until the core
has dropped its acknowledge.

The table entries have no reset. Their state after each event is listed
below.

.. list-table::
   :header-rows: 1

   * - event
     - table entries
   * - power-up
     - undefined
   * - scan shift
     - undefined
   * - ``rst_n``
     - kept
   * - ``hresetn``
     - kept, except the bytes of a table write that the reset cuts, which are
       undefined

Because an AHB reset can cut a sequence of table writes, write all 48 entries
after power-up, after scan and after every AHB reset, before the next enable.
Release 1.1 refuses the enable until that is done (see Release 1.1 above).
The specification (sections Table loading and Resets) gives the full
behaviour.

Bus
---

The block decodes ``ahb_haddr[7:0]`` only. Decode the upper address bits into
``ahb_hsel`` in the interconnect. ``ahb_hready`` must be the bus's HREADY,
which is this block's ``ahb_hreadyout`` while it owns the data phase.

Latency
-------

A block leaves as 16 decision beats in consecutive cycles, on both decision
ports at once. The specification (section Latency) bounds its latency for
every input pattern that the west port allows, counted in ``clk`` cycles from
the edge that accepts the west beat carrying the block's last sample. The
bound is derived there, not measured. The last column gives the largest
latency that the bench run ``workload`` measured in run 7.

.. list-table::
   :header-rows: 1

   * - decision beat
     - bound
     - at 1.000 ns
     - workload, run 7
   * - first
     - 1093 cycles
     - 1093.0 ns
     - 981 cycles
   * - last
     - 1108 cycles
     - 1108.0 ns
     - 996 cycles

Latencies near the bound need full input banks, as when ``west_in_valid`` is
held high.

Power
-----

Release 1.2 takes 51.98 mW on the workload at SS, 727.7 mW for a lane of 14
copies, of which the SRAMs' estimate is 28.44 mW a copy (run 20, see Release
1.2 above). The table below gives release 1.0.

The sign-off power check of run 7 ran the bench run ``workload``, the
sustained workload of the testbench, on the final netlist with its extracted
parasitics, in the functional mode at SS (0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - one copy
     - 55.16 mW
   * - seven SRAMs (estimate)
     - 28.44 mW (51.6%)
   * - everything else
     - 26.72 mW
   * - leakage, included above
     - 1.47 mW
   * - 14 copies (one lane)
     - 772.3 mW

Both totals include the SRAM estimate. Each SRAM is counted at 4.06 mW to
4.07 mW. That is the 2.56 mW to 2.57 mW that its typical-only Liberty view
gives on the workload, plus 1.5 mW that the sign-off limits add to every SRAM.
Run 7 did not measure power at TT. Run 5 measured 60.96 mW at TT, on the layout
before each SRAM had a grid of its own.

Power grid
----------

The block uses VDD and VSS only. Its upper grid is a mesh of M8 and M9 straps
over the whole die, VDD and VSS straps alternating 2.7 um apart. The table
gives the straps in the final DEF of run 7.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - width
     - pitch per net
     - in the abstract
   * - M9
     - vertical, die edge to die edge
     - 37 VDD, 37 VSS
     - 1.6 um
     - 5.4 um
     - supply pins over their whole length
   * - M8
     - horizontal, die edge to die edge
     - 24 VDD, 25 VSS
     - 1.6 um
     - 5.4 um
     - supply pins at their ends on the west and east edges

Feed the block from the lane's bump array onto the M9 straps. Static IR drop
was judged with that array modelled as one feed point per bump, on the
nearest M9 strap of the bump's net. The bumps of each rail are on a 50 um
grid, and the VSS grid is offset from the VDD grid by 25 um in x and in y. The
pair is centred on the die, with a VDD bump 12.5 um to the left of and below
the die's centre and a VSS bump 12.5 um to the right of and above it. That
gives 12 feed points per rail, at every combination of the x and y below
(um).

.. list-table::
   :header-rows: 1

   * - rail
     - x
     - y
   * - VDD
     - 40.34, 88.94, 142.94, 191.54
     - 6.35, 56.35, 106.35
   * - VSS
     - 16.04, 64.64, 113.24, 167.24
     - 31.35, 81.35, 131.35

Run 7 judged the drop at SS (0.63 V) with the power of the workload, against
a limit of 3% on each rail. Both figures are estimates. The SRAM currents are
estimates, and the SRAMs' layout is empty, so the drop inside them is not
modelled.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
   * - VDD
     - 2.65% (16.7 mV)
     - IB0 (``u_scatter.u_ib0.u_ram``)
   * - VSS
     - 2.71% (17.1 mV)
     - SB1 (``u_traceback1.u_sb.u_ram``)

If the lane's bump array differs, judge the drop again with its feed points.

1. Print the feed points of your array from the final layout with
   ``scripts/feed_points build/mlse/final/mlse.def --pitch P --offset O``,
   where P is the bump pitch of each rail and O the offset of VSS from VDD,
   both in um. The script centres the pair of grids on the die in the same
   way. For another origin, edit its points by hand.
2. Replace the lines ``sources.VDD`` and ``sources.VSS`` under ``[power]`` in
   ``signoff/mlse.toml`` with its output.
3. Run the drop check alone with
   ``signoff run signoff/mlse.toml --only ir --out DIR``, where DIR is a
   folder of your own. The check fails if either rail drops more than 3%.

Scan
----

The final netlist of run 7 has eight scan chains with 11,475 scan flops in
all. ``scan_in[i]`` feeds chain *i* and ``scan_out[i]`` ends it. Every scan
flop inverts (SDFHx1 has only QN) and timing repair can add inverters, so each
chain has its own polarity. An inverted chain delivers at ``scan_out`` the
complement of what was shifted in at ``scan_in``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan flops
     - polarity
   * - 0
     - ``clk``
     - 1,581
     - inverted
   * - 1
     - ``clk``
     - 1,582
     - not inverted
   * - 2
     - ``clk``
     - 1,581
     - inverted
   * - 3
     - ``clk``
     - 1,582
     - not inverted
   * - 4
     - ``clk``
     - 1,581
     - inverted
   * - 5
     - ``clk``
     - 1,582
     - not inverted
   * - 6
     - ``clk``
     - 1,582
     - not inverted
   * - 7
     - ``hclk``
     - 404
     - not inverted

Shift every chain at 10 ns (100 MHz) on both clock ports. The scan ports have
2.0 ns outside the block in shift and 500 ps in functional operation, counted
from the mean arrival of the chain's clock. The shift simulation of the final
netlist of run 7 moved 1,782 cycles through all eight chains and passed.

Drive ``scan_en`` to 0 in functional operation. At 1 it opens every clock gate
and holds both internal resets inactive. Both modes hold ``scan_en``
constant, so no path from it is timed, and you must change it only while both
clocks are stopped, at either level. After a scan session, drive ``scan_en`` to 0, apply both
resets and write the tables. In release 1.1 the ``hclk`` chain (chain 7) holds
452 flops, the 48 loaded flags included, and in release 1.3 it holds 453 and
is inverted (see Release 1.3).

Estimates
---------

The kit's SRAM model (fakeram7_128x64) has one timing view, at the typical
corner (``tt_1.0_25.0``), which the flow and sign-off use at every corner. Its
layout is empty, and its LEF gives only pins and obstructions. These figures
and views rest on the model and are estimates.

* Every timing path to or from an SRAM, in sign-off and in the Liberty
  views. The constraints derate the SRAM's delays by 10% in place of 5% for
  this reason.
* The SRAM clock pins, which the router's clock report of run 7 places from
  5.9 ps before to 2.4 ps after the mean register arrival at SS.
* The SRAM power (28.44 mW of 55.16 mW in run 7) and so the IR drop, whose worst points
  lie at SRAMs on both rails.
* DRC and LVS, which take each SRAM as a black box of its LEF pins.
* The GDS, in which each of the seven SRAMs is an empty cell, because the kit
  has no layout for it.

Hand-off views
--------------

``make views`` writes the abstract, the timing views, the netlist, the
parasitics and the constraints. ``make finish`` writes the layout, on which
``make views`` depends. ``make views-check`` (``scripts/check_views``) reads
the hand-off views back and compares them with each other and with the final
layout: the top name, the die size against the DEF and the GDS, the pins of
the LEF and Liberty views against the netlist's ports, the supply pins, the two
Liberty corners, the nets of the SPEF, the hand-off SDC against the block's
constraints and the timing arcs of every port. It fails if a view is missing
or cannot be read. ``make signoff`` builds the layout and the views, runs the
views check and the project's other checks on the final layout, and then the
whole sign-off. The views check passed in run 7.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - target
   * - GDS
     - ``build/mlse/final/mlse.gds``
     - ``make finish``
   * - DEF
     - ``build/mlse/final/mlse.def``
     - ``make finish``
   * - LEF abstract
     - ``build/mlse/views/mlse.lef``
     - ``make views``
   * - Liberty at SS and FF
     - ``build/mlse/views/mlse_ss.lib``, ``mlse_ff.lib``
     - ``make views``
   * - netlist without taps and fillers
     - ``build/mlse/views/mlse.v`` (the same as ``build/mlse/final/mlse.v``)
     - ``make views``
   * - SPEF
     - ``build/mlse/views/mlse.spef``
     - ``make views``
   * - SDC of the functional and shift modes
     - ``build/mlse/views/func.sdc``, ``shift.sdc``
     - ``make views``

The SPEF is the router's extraction with the kit's rules, which serve every
corner. Each Liberty view was written in a session of its own corner, with the
functional constraints and without the outside drivers, so that the lane's own
drivers apply. Both SDC files count the port budgets from the mean clock
arrival with ``at_mean_arrival`` of the sign-off command's ``sdc.tcl``, so read
them where that command is installed.
