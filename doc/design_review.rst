Design review
=============

Before design work the plan was reviewed against the requirements alone, by
working concrete cases through it. Each row gives a failing case, its severity,
the fix that the specification now contains, and the test or run that covers
it. Rows R1 to R11 come from that review, rows R12 and R13 from a second
reading of the plan, and row R14 from the design of the scatter bus.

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
       transfer sampled in the last reset cycles is decoded at once against the
       reset state, so a CTRL write is performed and a table write refused with
       ERROR.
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
       minimum length is the synchronizer stages plus two cycles.
     - Testbench run ``ahb_reset`` (tables read 0 after a reset of minimum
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
