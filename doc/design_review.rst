Design review
=============

Before design work the plan was reviewed against the requirements alone, by
working concrete cases through it. Each row gives a failing case, its severity,
the fix that the specification now contains, and the test or run that covers
it. Rows R1 to R11 come from that review, rows R12 and R13 from a second
reading of the plan, row R14 from the design of the scatter bus, and rows R15
to R19 from a reading of the signed-off design of run 6. For those, the test
or check was written first and run on the design as it stood (commit
bf6271f); the last column gives that result and the result after the fix.
Rows R20 to R29 come from a review of the release 1.1 change (the loaded flags
and the enable guard) against the requirements and the changed sections of the
specification and interface alone. Each fault was in the text; the RTL of the
patch already behaved as the fix now states, and the covering test is in the
patched testbench (``+test=registers`` runs ``test_loaded`` after
``test_registers``) or the patched register unit bench.
Rows R30 to R39 come from a review of the plan of recovery of release 1.2
(Power and area recovery in the specification's floorplan section) against the
requirements alone, before the recovery was built. Runs 13 to 17 are the
builds of the recovery (``runs/010_recovery.rst``), run 18 the candidate with
the spare cells, and runs 19 and 20 the release runs (``runs/011_release.rst``).
Rows R40 to R45 come from a review of the release 1.3 change (``STATUS.error``)
against the requirements and the changed sections of the specification and
interface alone, before the first gate of the patch was written. Each fault
was in the text, and the patched RTL behaves as the fix states. The covering
tests are in the patched top-level bench (``+test=registers`` runs
``test_error_flag``, and ``+test=ahb_reset`` the reset cases) and the patched
register unit bench.
Rows R46 to R55 come from a review of the release 2.0 plan (the Speed grade
section of the specification, with its clocking, timing budget and power grid
sections) against the requirements alone, after the baseline (run 26) and
before the closure runs. Runs 27 to 36 are the builds that tried the fixes
(``runs/014_speed_grade.rst``), and the release run gives the figures that
cover each row.
Rows R56 to R65 come from a review of the release 3.0 plan (the Tall outline
section of the specification) against the requirements alone, after the
baseline of the tall part (run 39) and the power trials (runs 40 to 46), and
before the candidate (run 47) and the release run (run 49)
(``runs/015_tall_outline.rst``).
Rows R66 to R73 come from a review of the release 4.0 plan (the SRAM clock
gates section of the specification) against the requirements alone, after
the RTL of the gates and before the baseline's power was known. Run 50 is the
baseline of both parts, run 51 the wide part with the hold mend, runs 52 and
53 the power pricing trials and the column-aligned IR analysis, and run 54 the
release run (``runs/016_sram_clock_gates.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One traceback engine serves both survivor banks. At 6 units it needs
       0.656 reads per cycle and gets at most 0.672; at 7 units block 27 is
       traced after its slot has been rewritten.
     - serious
     - One engine per survivor bank. Units never write warm-up words 0 and 1.
       Each SRAM word is registered before its 8-step chain. The slot deadline
       is stated and checked by an assertion in the RTL.
     - Testbench run ``workload`` (continuous input, at least 4 blocks per
       unit, bit-exact, assertion live).
   * - R2
     - Back-to-back blocks in one unit: the candidates of step 1 of block B
       read block A's final survivors, so decisions differ from step 16 on.
       A unit's first block starts from zeroed registers, so a short test
       passes.
     - serious
     - A block-start flag travels with the sample; the history read by the
       first steps of a block is forced to zero and step 0 takes zero metrics.
     - Testbench runs ``workload`` and ``random`` (at least 3 blocks per unit,
       F1 and F2 entries distinct and nonzero), and the decoder unit's own
       testbench.
   * - R3
     - The plan's feedback formula, read as register names, took the symbols
       four to six steps back instead of three to five.
     - minor
     - The formula is restated with h1 to h3 counted from the predecessor's
       own symbol; three history symbols per state suffice.
     - Model case ``tests/cases/model_dr3.txt`` with a hand-computed feedback
       term; every bit-exact bench run.
   * - R4
     - Stage S1 with the table reads (16:1 read, add, subtract, absolute value,
       saturation) needs about 1,170 ps at SS with uncertainty and OCV.
     - serious
     - The table reads move one cycle earlier into stage SH; S1 only selects
       with the predecessor's decision.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       worst S1 and S2 paths in runs/.
   * - R5
     - West outputs were given 390 ps inside the block, but uncertainty leaves
       356 ps (east 578 ps). Clock insertion delay was also charged to the
       port.
     - serious, partly accepted
     - Figures corrected. Insertion delay is not charged, because port budgets
       count from the mean clock arrival; the integration notes state it. Port
       flops sit at their edge within 30 ps of the mean arrival.
     - Placed timing of every port path; sign-off port-budget and clock checks
       in both modes.
   * - R6
     - 160 x 107 um at 46% utilization leaves less than one NAND2 per gate
       once the scan flops and macros are counted.
     - minor
     - The outline is set from the first synthesis.
     - The floorplan check's utilization figure at the first placement.
   * - R7
     - A stage overhead of 150 ps holds only for LVT flops; RVT scan flops
       need 175 to 195 ps.
     - minor
     - The budget uses 190 ps.
     - Placed timing at SS.
   * - R8
     - A write to CTRL in the first cycle after ``hresetn`` rises is lost,
       because the internal reset still holds the slave and HREADYOUT is high.
     - serious
     - HREADYOUT is high in reset; the address-phase flops are not reset; a
       transfer sampled in the last reset cycles is held with wait states and
       decoded after the reset (since R15), so a CTRL write is performed and a
       table write refused with ERROR while the core still holds its
       acknowledge.
     - Testbench run ``ahb_reset`` (an access in the first cycle after the
       reset, performed once), the same after ``rst_n`` alone in run
       ``resets``, and the four-state reset simulation.
   * - R9
     - Enable set, cleared and a table write in consecutive transfers: the
       write completes while the core has already copied the old entry.
     - serious
     - Four-phase handshake with a busy state cleared only after the
       acknowledge has risen and fallen with the core idle; table writes and
       ``STATUS.idle`` follow busy; the core abandons a copy when the request
       falls.
     - Testbench run ``enable`` (the three transfers back to back, then
       traffic checked against the tables read back).
   * - R10
     - The table group's clock gate stays closed during an AHB reset, so the
       synchronous reset never reaches it; gated control flops stay unknown
       after power-on.
     - serious
     - Every clock-gate enable includes the internal reset; each reset's
       minimum length is the synchronizer stages plus two cycles. Since R15
       the table entries have no reset, and their gate opens only for writes.
     - Testbench run ``ahb_reset`` (CTRL reads 0 after a reset of minimum
       length); the four-state reset simulation.
   * - R11
     - ``rst_n`` falls just after a clock edge and beats are accepted while
       the core is already in reset.
     - serious
     - The internal reset gates ``west_in_ready`` and both decision valids
       after their port flops; the specification states the entry latency.
     - Testbench run ``resets`` (``rst_n`` in mid-traffic with valid held
       high; no beat accepted and no decision valid while in reset).
   * - R12
     - An AHB reset alone reports idle while the core is still draining; new
       tables are accepted and a new request rises before the old acknowledge
       has fallen.
     - serious
     - Busy resets to 1 and clears only when the synchronized acknowledge is
       low; a new request waits for that; the core copies tables only from
       its idle state.
     - Testbench run ``ahb_reset`` (reset in mid-traffic, table write refused
       and enable held until the drain ends).
   * - R13
     - Asynchronous assertion of ``rst_n`` reaches the equalizer and the FEC
       through the output gates, inside their setup window, on a path that no
       constraint times.
     - serious
     - The reset synchronizer synchronizes the assertion too, and the output
       gates are driven from its flop, so the ports change only after a clock
       edge. The entry latency is two cycles.
     - Testbench run ``reset_timing`` (``rst_n`` asserted at random points
       within a cycle, outputs checked between edges).
   * - R14
     - With a two-word sample buffer a unit must receive its next word within
       8 cycles of asking, but round-robin arbitration among 6 units plus the
       SRAM read and bus registers can take 9.
     - serious
     - Each unit holds three words and asks while fewer than two are queued,
       which gives 16 cycles.
     - RTL assertion that no block runs short of samples; run ``workload``.
   * - R15
     - An AHB reset in the last cycles of a table copy cleared the entries
       while the core was still copying them, so a unit could hold a mix of
       old and cleared entries. The bench kept its AHB resets away from
       those cycles, and the qualified crossing's reason (the tables cannot
       change while the request is up) did not hold in reset.
     - serious
     - The table entries have no reset. They change only by an OKAY write,
       which busy refuses from the request's rise until the acknowledge has
       fallen, and reset holds busy at 1, so the table bus is static whenever
       the core can sample it. The crossing's reason and the specification
       state the reset case. Entries are undefined after power-up and must be
       written again after an AHB reset that may have cut a table write. A
       review of the changed section against the requirements showed a write
       cut by the reset, power-up without writes and the timing of the
       request's fall to be unstated (now stated), and a transfer sampled in
       the last reset cycles to be taken while the internal reset was still
       asserted (R8). Such a transfer is now held with wait states and
       decoded at the first edge after the reset.
     - Copy sweep in runs ``ahb_reset`` and ``both_resets`` (every hclk cycle
       from the enable write to the cycle after ``west_in_ready`` rises, 54
       points, no cycle excluded). On bf6271f, with the old clearing
       expected, the sweep passed: no decision came from a mixed table. After
       the fix it passes with the tables kept.
   * - R16
     - The decision latency was neither specified nor measured, while the
       equalizer's adaptation loop needs a bound on it.
     - serious
     - The specification derives the bound stage by stage at the worst
       arbitration positions: 1093 cycles to a block's first beat and 1108 to
       its last, from the beat that completes the block. The busy-unit term
       rests on the measured 128-cycle unit period.
     - Every bench run measures every block and fails above the bound. On
       bf6271f the largest was 996 cycles (run ``workload``); after the fix
       the same.
   * - R17
     - Eight mutants survived the sign-off draws: the scatter's word-first,
       phase-mirror and mask logic, the second traceback engine's queue,
       the traceback's group close, the reorder's emit condition and a
       unit's start-state compare.
     - serious
     - No design change. Directed unit tests were added for each (arbiter,
       free-pointer and word-0 models in the scatter bench, a start-state
       run in the unit bench, full-queue, read-ahead and write-arbitration
       phases in the traceback bench), and the reorder's emit mutant is
       proved equivalent by k-induction. Three more draws were run.
     - ``make unit`` (19 runs). On the design as it stood the new tests pass
       and each fails with its mutant applied by hand. Of the survivors of
       four draws, all but four are killed at unit level or proved
       equivalent; ``tb/unit/README.rst`` lists each with its verdict and
       whether a top-level stimulus exists. The draw with seed 2 misses the
       bars (22 of 30, 13 of 20); the default draw of sign-off passes them
       (26 of 30, 16 of 20 in run 7).
   * - R18
     - Both traceback engines requesting an output buffer write in the same
       cycle was never reached by the testbench.
     - minor
     - No design change. The branch is reachable: nothing in the engines'
       request timing keeps them apart, and blocks paced 18 and 32 cycles
       apart in turn brought both requests together in an exploration
       bench. The specification's outcome is that both words are written
       and every block leaves in stream order.
     - Reorder unit bench (reaches the branch 345 times and checks that the
       engine not granted last goes first; three mutants of the branch fail
       it). The top-level bench still does not reach it (coverage 300 of
       301 branches in run 7).
   * - R19
     - Synthesis keeps every register by name, so registers that are
       constant or equal to another stay in the layout as cells without a
       function.
     - minor
     - A second synthesis under the free policy names them, and the register
       audit fails on any constant or unread register. The scatter no longer
       stores the low bits of each unit's block word and tag nor bit 0 of its
       round-robin masks (26 constant). The 26 registers equal to another are
       the reorder's west and east pipelines, one for each port edge, and
       stay.
     - ``make registers``. On bf6271f it failed with 26 constant registers;
       after the fix it passes with 0 constant, 0 unread and 26 allowed
       equal registers (11,508 registers before, 11,483 after, two of them
       added by the held transfer of R15).
   * - R20
     - A transfer sampled at the fourth or fifth edge of a minimum AHB reset
       would see ``ahb_hreadyout`` at 1, since the text said that the
       internal reset sets its flop, and its write would be lost with OKAY.
     - serious (text)
     - The specification states that an edge in reset that samples a
       transfer clears ``ahb_hreadyout`` and that only other edges set it.
     - Bench runs ``reset_timing`` and ``registers`` (held transfers at the
       first, second and third edge after ``hresetn`` rises, with the wait
       states checked cycle by cycle).
   * - R21
     - The address-phase flops were said to sample every cycle in reset, so
       a held table write would be overwritten by the next address that the
       master drives while ``ahb_hready`` is 0.
     - serious (text)
     - The flops sample in reset only while no transfer is held, and keep a
       held address phase as at any other time.
     - Bench run ``registers`` (held table write performed at its own
       address and setting its flags). No test drives the next address
       phase while a transfer is held; this stays open.
   * - R22
     - A CTRL write held by the reset could take its judging wait state on
       top of the hold, which would give three wait states against the
       stated one or two.
     - moderate
     - The decode edge is named (the first edge without reset), and
       ``ahb_hwdata[0]`` is sampled there, so the hold replaces the judging
       wait state.
     - Bench run ``registers`` (held CTRL writes of 1 and 0 at the first,
       second and third edge after ``hresetn`` rises: one or two wait states,
       then ERROR or OKAY); register unit bench.
   * - R23
     - A 64-bit write to 0x00 while ``loaded`` is 0 matched both the judged
       write (one wait state, OKAY for enable 0) and the size rule (ERROR).
     - moderate
     - Only 8, 16 and 32-bit writes are judged; a larger size gets ERROR
       without a wait state.
     - Bench run ``registers`` (every CTRL write is checked against this
       rule, which is no longer optional for oversized writes).
   * - R24
     - "The block enforces this" also covered power-up and scan, where the
       flags may all read 1 and an enable would be accepted.
     - moderate
     - The block enforces the reload after an AHB reset only. After
       power-up and scan the flags are undefined, and ``hresetn`` must be
       applied first; the integration notes give the sequence.
     - Four-state reset simulation (``STATUS.loaded`` is a known 0 after the
       AHB reset); integration notes, software sequence.
   * - R25
     - The flags could be read as clocked through the table clock gate,
       whose enable does not include the reset, so a reset without a table
       write would leave them set.
     - moderate
     - The specification states that the flags are clocked by ``hclk``
       directly.
     - Bench runs ``ahb_reset``, ``both_resets`` and ``registers`` (flags
       cleared by resets of minimum length with no table write in flight);
       the ECO puts the flags on leaves of the ungated hclk tree.
   * - R26
     - The moment at which busy is judged for a table write was not stated,
       and the held-transfer text implied the value after the edge.
     - moderate
     - A table write is judged against busy as it stands after the edge that
       samples its address phase, the same rule as for a held write.
     - Bench runs ``ahb_reset`` and ``registers`` (table writes at the edge
       where the handshake returns to idle); register unit bench.
   * - R27
     - "With one exception" omitted the held transfer as a second source of
       wait states before OKAY.
     - minor
     - The interface names both exceptions.
     - Text only.
   * - R28
     - The rows for an enable while busy and an enable while not loaded
       overlapped after an AHB reset, with outcomes of waiting and of ERROR.
     - minor
     - The busy row applies with ``loaded`` at 1; with ``loaded`` at 0 the
       enable gets ERROR.
     - Bench run ``ahb_reset`` (enable during the drain after an AHB reset
       gets ERROR and CTRL reads 0).
   * - R29
     - The cut table write was placed at the first edge of the internal
       reset, which a master inside the AHB reset cannot reach, and the
       minimum reset length was derived from a wrong count of edges.
     - minor
     - The cut write is any write that completes from the edge where
       ``hresetn`` is first sampled low up to the first edge of the internal
       reset; its flags are cleared by that reset. The minimum length is
       derived from the refill of the acknowledge synchronizer.
     - Bench run ``registers`` (write cut at the first edge of the internal
       reset by a master outside the reset, alone and with ``rst_n``: the
       byte changes and ``loaded`` stays 0 until it is written again).
   * - R30
     - Synthesis gates every group of 8 bits under one enable, port registers
       included. A port register behind a gate is clocked a gate delay later,
       and its enable is checked at the gate's earlier clock pin, so a port
       path could lose that delay from its budget.
     - serious
     - Port registers may sit behind a gate: 384 table bytes on
       ``ahb_hwdata`` (behind the RTL table gate since release 1.0), 3
       ``ahb_hrdata`` and 1 ``east_dec_data`` register in run 14, none on
       the west ports. The tree stage stops when a west or east port register
       is more than 30 ps from the mean arrival, and sign-off holds every port
       group to 30 ps and times each gate's enable at its own clock pin.
     - Sign-off's clocks and slack checks in run 15 (port registers within
       the limit, gating checks met) and the tree stage's own check in every
       run.
   * - R31
     - Each synthesis gate makes a small leaf of its own, so a chain that is
       stitched leaf by leaf crosses more leaves, and gated and free leaves
       differ in insertion delay, so functional hold paths between them need
       padding.
     - serious
     - The second stitch groups flops by the net at their clock pin, so a
       gated leaf is a leaf of its own. The counts are measured, not assumed:
       scan-hop hold buffers fell from 4,543 (run 12) to 940 (run 13) and 916
       (run 15), while functional hold buffers rose from 911 to 1,819 (run
       15), and the tree from 455 to 1,265 buffers.
     - Breakdown of runs 12, 13 and 15 in ``runs/010_recovery.rst``.
   * - R32
     - The hold margin was derived from one worst path, and leaves 1.7 ps over
       the goal of 10 ps at FF in run 12; the measures change which paths are
       worst.
     - serious
     - The hold margin is not lowered; it stays at 20 ps, so the risk of a
       smaller margin does not arise, and every run is judged by sign-off's
       hold at FF against the goal. The correlation was compared at the worst
       ends of each stage, not endpoint by endpoint; that is listed as open.
     - Sign-off hold at FF: 11.7 ps (run 12), 15.9 ps (run 15); the goal in
       ``signoff/mlse.toml``.
   * - R33
     - The setup margin had no measured basis, and giving slack back for power
       could leave a wall of paths at the margin that the next change would
       need.
     - serious
     - The margin is 15 ps on the repaired global routes, from run 12, where
       sign-off read the worst end 15.5 ps above that estimate. Slack is given
       back only above the margin (setup repair's slack spending). A separate
       power recovery pass after repair changed nothing (run 16) and is not
       used. The goal of 25 ps at SS keeps room for the next change.
     - Sign-off setup at SS: +56.5 ps (run 12), +33.9 ps (run 15); the goal
       in ``signoff/mlse.toml``.
   * - R34
     - Clocking the SRAMs one tree level early trades unmeasured input setup
       for part of their hold, and one level differs from macro to macro.
     - serious
     - The SRAM input setup slack was measured first: 318 ps or more at SS in
       run 12. Each SRAM moves up the tree one level at a time to the level
       whose arrival is nearest 40 ps ahead of the mean, measured at each
       step, and its buffer stands beside the tree buffer that it taps, so
       the shared net sees one input pin. The arrivals came out 30 to 107 ps
       ahead at SS (run 15). The SRAM timing is an estimate, from a typical
       view only.
     - Run 15: SRAM input hold buffers 709 (1,378 in run 13), sign-off slack
       met at every corner, and the west port registers within 16.8 ps of the
       mean after a first try that put them at 34 ps.
   * - R35
     - The synthesis gates' test enables are tied low and connected to
       ``scan_en`` later; a gate that is missed passes the equivalence proof,
       which holds ``scan_en`` at 0, and may pass the shift simulation.
     - serious
     - The floorplan stage stops if any clock gate's test enable is not on
       ``scan_en`` once it has connected them, and removes the tie cells. The
       scan tracer checks that the test enable of every clock gate in the
       netlist reaches ``scan_en``.
     - Floorplan log of every run (748 gates opened), ``make scan`` on the
       final netlist, and the tracer's bad case
       ``tests/cases/scan_small_gate_tied.v``, which must fail.
   * - R36
     - A synthesis gate on a crossing's destination, with an enable from the
       other clock, would sample that enable asynchronously.
     - serious
     - Synchronizer stages have no enable and get no gate. The gated groups
       are each in one clock domain: the register block's tables load from
       AHB writes in ``hclk``, and the units' tables from the copy index in
       ``clk``. Sign-off's crossings check reads the final netlist with its
       gates.
     - Sign-off's crossings check in run 15.
   * - R37
     - A synthesis gate whose enable is unknown after reset makes its whole
       group unknown in a four-state netlist simulation, where the
       multiplexer held its reset value; the RTL's reset check cannot see it.
     - minor
     - The four-state reset bench also runs on the final netlist with the
       kit's cell models (``make xcheck-netlist``, in ``make signoff``), and
       on the placed netlist in CI. The gate is treated as any other change
       of the netlist: the locked benches on the netlists (sign-off's
       ``gatesim``), the unit benches, equivalence and the mutant bars all
       run.
     - ``make xcheck-netlist`` on run 15's final netlist: 0 errors; on a copy
       with the west decision valid flop's input unknown: 1,200 errors, XCHECK
       FAIL.
   * - R38
     - The ports are drawn from the pin table and checked against the same
       table, so a table that lost a shape would pass both; the power grid's
       straps and the scan chain order are not covered.
     - serious
     - The table was checked against the LEF of release 1.1 itself (181 pins
       and 499 shapes, VDD and VSS with their strap pins included). The grid
       script is unchanged from release 1.1, and the strap pins are in the
       table. The chains keep their ports, but their order changes, which the
       integration notes state.
     - ``make views-check`` on release 1.1's views and on every build, and
       the bad copies of ``views_bad_inputs.py`` (a moved pin, a pin on
       another layer, a changed outline).
   * - R39
     - The plan's figures do not add up: the gains are gross, the gates' own
       area and power and the spare cells are not counted, and the baseline's
       differences from release 1.1 are not explained.
     - minor
     - The run records give the net figure of each run by group against
       run 12, and run 12's record explains its differences from release 1.1.
       The utilization is stated from the run that reached it.
     - ``runs/009_baseline.rst`` and ``runs/010_recovery.rst``.
   * - R40
     - A STATUS read sampled at the last edge of the AHB reset: the text said
       that the reset sets ``ahb_hreadyout`` at every edge that samples no
       transfer, so at the next edge, which samples none because
       ``ahb_hready`` is 0, the transfer would end early with OKAY and its
       successor would take its response.
     - serious
     - The text now says that the reset keeps ``ahb_hreadyout`` at 0 at the
       edge after one that sampled a transfer, as the register block does, so
       the transfer stays held and is decoded at the first edge after the
       reset.
     - ``+test=ahb_reset``: a transfer in the last cycles of the reset with
       the next address phase waiting, checked for its wait states, its
       response and the response of the transfer after it.
   * - R41
     - A halfword write to 0x05 or a write with ``ahb_hsize`` 3 to 0x04: the
       text said that every write to STATUS completes with OKAY, while the
       alignment and size rules give ERROR.
     - serious
     - Only aligned writes of at most 32 bits that the reset does not hold
       complete with OKAY and no wait state. The rows name the writes that
       keep the flag (a byte write to 0x05 to 0x07, a halfword write to 0x06)
       and those that get ERROR and set it.
     - ``test_error_flag``: unaligned and oversized writes to STATUS, each
       checked for ERROR and the flag set.
   * - R42
     - The text described an ERROR in progress at the first edge of the
       internal reset, which a master that keeps HTRANS at IDLE in reset
       cannot produce, and left open what the reset does to the response.
     - serious
     - The text names the latest ERROR that can meet the reset (a refused
       enable sampled at the last edge before ``hresetn`` is sampled low),
       whose response ends at the first edge of the internal reset, which
       clears the flag.
     - ``+test=ahb_reset``: a refused enable at the last edge before the
       reset, the flag read 0 in the first access after the reset.
   * - R43
     - A clearing write followed by a refused enable: the text said that a set
       and a clear meet whenever the next transfer is refused, but the enable's
       ERROR starts one edge later, after its wait state.
     - minor
     - The meeting is stated for a next transfer that gets ERROR without a
       wait state, and the refused enable's case has a row of its own.
     - ``test_error_flag``: clear then an immediate ERROR (flag 1), and clear
       then a refused enable (flag 0 in the wait state, 1 after it).
   * - R44
     - The release 1.3 paragraph said that the gates tap only the flag's two
       endpoints, which cannot build the set and clear, and left out the
       flop's clock, reset and scan chain.
     - serious
     - The paragraph lists the tapped nets, the two endpoints, the flop's leaf
       and its chain, and the equivalence proof; the integration notes give
       the chain length and polarity.
     - The ECO's run record, sign-off's equiv check, and the scan shift
       simulation on the ECO's netlist.
   * - R45
     - A byte write to 0x104 with bit 3 at 1: the sections did not say how
       many address bits the block decodes, so the write could alias STATUS
       or be refused.
     - minor
     - The block decodes ``ahb_haddr[7:0]``, and the bits above are decoded
       outside into ``ahb_hsel``, as the port table says; the Registers
       section now says it too.
     - The port table (``ahb_haddr`` is 8 bits wide); no test, since the
       block has no upper address bits.
   * - R46
     - Block-start flag: in run 26 the 100 worst endpoints ran from
       ``s2_first`` on a free leaf, clocked up to 40 ps after the gated
       add-compare-select registers of its unit. A skew bound limits the size
       of that lateness, not its sign, so a bound of 20 ps still leaves the
       flag up to 20 ps late, and -17 + 20 + 3 ps is short of the 10 ps goal.
     - serious
     - The flag's lateness is removed by construction: after the tree, the
       clock stage clocks each unit's flag from a buffer of its own, tried up
       to three levels above its leaf, at the level nearest 20 ps ahead of the
       mean arrival of its unit's add-compare-select registers at SS. Its
       input comes from the stage before it through no logic, so the lead
       costs no setup, and hold repair pads its short paths.
     - The clock stage's log gives each flag's lead (12 to 26 ps at SS in run
       36); ``make grt-report`` groups the 100 worst endpoints by kind, and
       sign-off's slack check gives the setup at SS.
   * - R47
     - The loop budget's run 26 column (one path of ``g_unit[2]``) summed to
       +16 ps, while the table of the baseline gave the loop at +5.5 ps (the
       worst loop path, of ``g_unit[4]``); the budget's clock term of 10 ps was
       not backed by any measure, and the table did not say how OCV is
       applied.
     - serious
     - The budget now names its path and sums to its slack; the baseline's
       worst loop path is given beside it. OCV is 5% on cell and net delays,
       early 0.95 and late 1.05 on data and clock, with the pessimism of the
       shared part of the tree removed. The clock term is the difference of
       capture and launch arrival after that removal; it falls with a shorter
       SLVT tree and with the registers of a unit on one target.
     - The release run's loop path at SS (its full report in the run record)
       against the budget, and sign-off's setup slack of at least +10 ps.
   * - R48
     - IR drop: the projection used 57.8 mW, not the goal of 59.5 mW. Scaled
       from release 1.2 (2.66% at 51.98 mW, SRAMs included), 59.5 mW gives
       3.05% on VSS, over the limit of 3%; the straps to add were not sized and
       the aim of "about 2.7%" could not be checked.
     - serious
     - The drop is measured, not scaled: sign-off's ir check on the baseline
       and on each candidate, both rails, at SS with the 12 feed points a rail
       and the SRAMs at Liberty power plus 1.5 mW. The aim is at most 2.8% on
       each rail at the measured power; the grid is changed only where that
       measure shows it short, with the change and its cost on the signal
       layers recorded.
     - Sign-off's ir check on the baseline (run 26) and on the release run,
       both rails.
   * - R49
     - Hold margin: a margin equal to the estimate-to-routed difference alone
       would leave endpoints at 0 ps against a goal of 10 ps, and a margin kept
       per endpoint has no figure for the endpoints of a new netlist.
     - serious
     - One margin for all endpoints: the goal of 10 ps plus the loss that the
       routed extraction takes from the 1% worst endpoints within 30 ps of the
       margin, endpoint by endpoint (2.1 ps in run 27), rounded to 12 ps. Hold
       is repaired once, at FF on the global routes of the routing stage, in
       the functional constraints with ``scan_en`` free, so scan hops are
       repaired too. Every routing stage writes both endpoint files, so the
       comparison is made again on each build. Any hold buffer that an ECO adds
       counts in the totals.
     - Sign-off's hold at every corner (goal +10 ps at FF),
       ``scripts/margin_compare`` on the release run's endpoint files, and the
       hold buffer count by kind (``scripts/power_breakdown``).
   * - R50
     - Port budgets: the table gave outside delays for setup only. With 0 ps
       outside for hold and the port flops up to 30 ps from the mean, the
       west inputs need hold buffers that the plan did not count, and the
       insertion that the lane balances to was given at SS only.
     - minor
     - The constraints give every port 0 ps outside for hold, as in the 900
       MHz grade, and the timing budget now says so. The hold buffers on the
       west inputs are counted among the functional ones. The integration
       notes give the mean insertion at SS and FF, and the Liberty views are
       written one corner a session.
     - Sign-off's port checks at every corner, the clock report of the final
       layout at SS and FF (``build/mlse/reports/finish_clock.rpt``), and the
       views check.
   * - R51
     - SRAM clocks: cutting the SRAMs' lead to about 50 ps at SS would lower
       their lead at FF to about 20 ps and add hold buffers on every SRAM
       input, which already took 1,081 in run 26; no window at FF was given.
     - serious
     - The SRAM clocks keep a lead chosen at SS (nearest 40 ps ahead, from the
       levels near the SRAM), which gave 45 to 84 ps at SS and 22 to 41 ps at
       FF in run 36, within the SRAM inputs' setup slack. The hold buffers on
       SRAM inputs are counted apart and must stay under run 26's 1,081.
     - The clock report's SRAM rows at SS and FF, sign-off's setup at SS and
       hold at FF on the SRAM pins, and the SRAM-input hold buffer count.
   * - R52
     - ``west_in_ready`` is the input stage's ready register ANDed with the
       synchronized core reset, not a flop straight to the port as the timing
       budget said; run 26's worst west output (+30.6 ps) runs from the reset
       synchronizer through that gate.
     - minor
     - The timing budget now says so. The gate holds ``west_in_ready`` low
       from the first edge of the core reset, as the specification's Resets
       section requires, so it stays; its path is timed as any west output,
       and the synchronizer's second stage is a port register within 30 ps of
       the mean arrival.
     - Sign-off's slack and port checks on the west outputs (the release run
       record names the worst).
   * - R53
     - Power: the estimate started from release 1.2 at 900 MHz and not from the
       baseline at 1 GHz, and nothing bounded the SLVT cells that repair may
       add against the share of 25%.
     - serious
     - The baseline's power is measured by sign-off's power check on run 26.
       ``scripts/slvt_share`` counts the SLVT cells of every placed and final
       layout against all cells but taps, fill and SRAMs, and fails over 25%;
       the release run records the share and the power by group.
     - Sign-off's power check on run 26 and on the release run, and the SLVT
       share of the release run.
   * - R54
     - The clock aims named no statistic or corner: insertion of at most
       300 ps could be the mean or the latest register, and "gated and free
       within 20 ps" named no corner, while the RVT clock gates and SLVT
       buffers scale differently from SS to FF.
     - minor
     - The aim is the mean register insertion of ``clk`` at SS by the
       router's extraction, as release 1.2's 344.2 ps was measured; the latest
       register is given beside it. The arrivals of gated and free leaves are
       reported by unit at SS and FF (``scripts/grt_summary``), and the
       difference across corners is what the tables' single gate removes.
     - The release run's clock report and global-route summary.
   * - R55
     - The stage budget's arithmetic: 1000 - 190 - 50 = 760 ps and 1000 -
       150 - 20 = 830 ps, so the range is 760 to 830 ps, and at 900 MHz 871 to
       941 ps, not about 860 ps.
     - minor
     - The timing budget gives the corrected ranges.
     - The text.
   * - R56
     - Feed points. The VDD bumps on the west edge (x = 0) and on the south
       row (y = 0) touch no strap and are modelled on the nearest strap point,
       and only the slot-aligned array is analysed. If the lane's array were
       aligned to the column, slot k would see it shifted by 6.55k um (mod
       50), and slot 8 would have no VDD row in its south 47 um.
     - serious
     - The specification states the model (nearest strap point of the
       bump's net, as in release 2.0) and that the array is aligned to each
       slot, as the lane places it. The column-aligned case is listed open in
       the integration notes; no IR run covers it.
     - Sign-off's ir at the slot-aligned array (run 49). The shifted array:
       not run.
   * - R57
     - The power fix was not measured when the plan was written, and pricing
       power mostly trades SLVT leakage and size, while the excess sits in
       the clock tree (+0.66 mW, 13 levels against 9).
     - serious
     - Measured (run 47): 59.117 mW on the workload at SS, 0.38 mW under the
       goal, setup +25.3 ps and hold +11.2 ps at sign-off. The saving is in
       the units' logic (-0.77 mW) against more repair cells (+0.39 mW); the
       tree is unchanged. Moving ``clk`` (run 41) and pricing from placement on
       (runs 42, 44, 45) are recorded with their figures; no tree structure of
       the wide part's depth was reached. The release layout (run 49), with
       the input banks apart, reads 58.887 mW, its tree 11 levels deep.
     - Sign-off's power and goals (run 49), ``scripts/power_breakdown`` by
       group.
   * - R58
     - Hold margin. Sign-off read hold 1.8 ps worse than the router's
       extraction at IB0's inputs (+10.6 against +12.4 ps), and the endpoint
       comparison covers only the step from global routes to routed wires.
     - serious
     - The comparison was made again on this part's build: the 1% worst hold
       ends within 30 ps lose 2.37 ps from global routes to routed wires, inside
       the margin of 12 ps. The step from the router's extraction to sign-off is
       stated from the worst end at each run (run 47: +12.1 by the router, +11.2
       ps at sign-off); the margin stays.
     - ``scripts/margin_compare`` on the release build's endpoint files, and
       sign-off's hold at FF against the goal of +10 ps (run 49).
   * - R59
     - The global-route figure "tightest gcell 102%" with "no overflow" reads
       as a contradiction, and the spot at OB's south-west corner has no fix.
     - minor
     - The figure is the router's share of what detailed routing can fill in
       the fullest gcell, not an overflow; the global routes have no overflow
       and detailed routing ends with no marker.
     - The routing stage's congestion report and marker count, sign-off's
       routing and drc (run 49).
   * - R60
     - Bus lengths are given as totals, which hide the longest bits, and the
       block-start flags' leads on this tree are not reported.
     - minor
     - ``make bus-report`` also gives each bus's longest net (156.2 um for the
       scatter and survivor buses, 82.2 um for the gather bus in run 47). The
       clock stage prints each flag's lead on this tree (15.1 to 29.0 ps ahead of
       its unit's add-compare-select registers at SS in run 47).
     - The release run's bus report and clock stage log.
   * - R61
     - The abutment rule's cases move shapes only onto or across the edge, so a
       shape inside the half-spacing band is not shown to fail; the SRAMs have
       no layout; M8 runs to the west and east edges.
     - serious
     - ``make abutment-cases`` also moves a shape to 0.9 of half its spacing
       below the north edge, which must fail, and to 1.1 of it, which must pass.
       The SRAMs' outlines lie inside the core, at least 2.16 um from the north
       and south edges (floorplan check). The integration notes state that M8
       reaches the west and east edges. Front-end layers and the kit's deck on
       two stacked copies are not checked.
     - ``make abutment-cases`` and sign-off's drc with the own rule (run 49).
   * - R62
     - The pin table is written from the LEF that it later checks, so it shows
       only that builds repeat, and the direction in which the south edge's
       order of release 1.1 lands on the east edge is not stated.
     - serious
     - The floorplan check holds every pin to the part file's plan (group, order
       from the table of release 1.1, place to 1 nm, edge and layer), apart from
       any LEF; the specification states that the order runs from south to
       north. A bad copy with two AHB pins swapped must fail it.
     - ``check_floorplan`` pin order and ``make check-cases`` (run 49, CI).
   * - R63
     - The baseline claims every target met but gives no cell area, spare
       share and reach, port-register arrivals or IR limit, and the
       utilization is compared with an older netlist's.
     - minor
     - The baseline table gives them (cell area 10,120 um2, 1.73% spares with
       the farthest row point 19.17 um from a cluster, port skew 9.6 ps, IR
       within 3%), and the utilization is compared on the same netlist
       (44.15% against 44.63%).
     - The specification's baseline table; the release run's figures.
   * - R64
     - Power pricing is a flow setting, not outline data, so the part file
       makes the shared stages differ by part.
     - serious
     - The setting sits in the part file with its cause, the tall outline's
       deeper tree. Applying it to the wide part would change the layout of
       release 2.0 and need it signed off again; that is left open.
     - ``make signoff`` checks the wide part's DEF against run 38's (run 49).
   * - R65
     - Figures disagree: ``clk`` is called "beside OB" at 121.6 um, which is
       north of the east group; 1,417 tree cells against 1,330 buffers; the
       SRAM hold buffers by bank do not add up to 303.
     - minor
     - The text gives ``clk`` 18.3 um above the middle, north of the
       ``east_*`` group; 1,417 cells are the 1,330 buffers of ``clk``, 74 of
       ``hclk`` and 13 buffers of the SRAMs and flags; the 303 are IB3 158,
       IB2 80, IB0 49, OB 13 and SB0 3.
     - The text.
   * - R66
     - The check in the plan compared each gate's enable with the SRAM's
       access, which are one net, so a gate open in every cycle (an enable or
       test enable stuck at 1) passes every test at a bit-exact output, and a
       gate closed in an access cycle by anything but its enable is not seen.
     - serious
     - Each gated module checks in simulation that its SRAM's clock has a
       rising edge exactly in the access cycles, watching the gated clock
       itself. Two planted faults, one of each kind, must fail.
     - ``make unit-gated-cases`` (CI): the closed bank gate fails the scatter
       bench, the open buffer gate the reorder and backend benches. Sign-off's
       faults: the closed gate in the wide part's configuration, the open one
       in the tall part's (run 54).
   * - R67
     - The enable budget left out the setup uncertainty, the launching
       register's lateness and OCV on the unshared clock path, and the gate's
       check is stricter than the SRAM's own ``ce_in`` check by the gate's
       delay and setup time.
     - serious
     - The specification states the budget with all of them (some 850 ps at
       SS), and each stage report gives every gate's enable setup slack at SS
       and hold slack at FF with propagated clocks. The survivor banks'
       enables come from their own flops, not from the reorder.
     - Finishing-stage reports of run 50: setup 245.3 ps or more (OB of the
       wide part), hold 114.2 ps or more at FF, on both parts.
   * - R68
     - The fallback of moving a late enable into a flop a cycle earlier would
       close the gate at the access unless ``ce_in`` moved too, which changes
       the traceback and reorder schedules.
     - serious
     - No enable is moved: the slack of R67 leaves every enable as it is, and
       the specification says why a moved enable is no local fix.
     - Run 50 and the release run's stage reports.
   * - R69
     - With ``SRAM_CLOCK_GATES`` at 0 by default every unit bench runs the free
       clock, and a top that lost the parameter would ship ungated with no
       test failing.
     - serious
     - The default stays 0, since the locked unit benches' file lists name no
       gate files. ``make unit-gated`` runs those benches on a copy with the
       gates on; the floorplan check requires a gate of its own, fed by
       ``clk`` and opened by ``scan_en``, at every SRAM clock pin, and the
       clock stage stops on an SRAM without one.
     - ``make unit-gated`` (8 runs pass), ``make check-cases`` with an IB2
       clocked past its gate (CI).
   * - R70
     - The SRAM lead moves in steps of a tree level, has no tolerance, and
       could change after the clock stage if repair resized or moved the
       gate or its buffer.
     - minor
     - Repair does not use clock gates and leaves clock nets alone, so the
       lead holds; the stage clock reports give each SRAM's arrival. The lead
       only saves hold buffers on SRAM inputs, so it gets no bound; those
       buffers are counted apart.
     - Finishing-stage clock reports of run 50: leads 26.8 to 49.1 ps (tall)
       and 24.7 to 53.0 ps (wide) at SS; 96 and 106 hold buffers on SRAM
       inputs.
   * - R71
     - After a scan shift the SRAM contents are undefined, and the registers
       that take read data capture unknown values at the first capture edge,
       so "no logic depends on ``rd_out``" is false in test.
     - minor
     - The specification names those registers (``data_q`` of the scatter,
       the traceback's survivor word, the reorder's low and high words) and
       says that pattern generation must treat SRAM outputs as unknown, as it
       had to before the gates.
     - The text. No four-state capture simulation was run.
   * - R72
     - The planned survivor-bank rate of 0.67 is below what the architecture
       gives (0.375 writes and at least 0.33 reads a cycle), so the saving
       was overstated.
     - minor
     - The rates are derived again (0.70 for the survivor banks, 10.7 mW in
       all), and the measured rates of the workload replace them.
     - Activity of run 50 over the whole workload run: IB 0.295, SB 0.588,
       OB 0.252 accesses a cycle.
   * - R73
     - The IR claim and the net saving rest on figures the plan does not
       give: the specification's 1.5 mW per macro does not fall with gating,
       and the gates and their clock buffers still toggle in every cycle.
     - minor
     - Sign-off adds the 1.5 mW to each SRAM's view power, so each SRAM draws
       at least 1.5 mW in the IR analysis; the power table lists the gates
       apart, and the saving is taken from it.
     - Run 50: SRAMs 30.32 to 18.51 mW (tall), gates 0.039 mW; IR VDD 1.85 to
       1.46%, VSS 1.69 to 1.27% (tall part, slot-aligned bumps).
