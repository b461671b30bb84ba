IRURTZUN-MLSE specification
===========================

IRURTZUN-MLSE is the sequence detector that sits behind the feed-forward
equalizer of one 53.125 GBd PAM4 lane. It takes six equalized samples per core
cycle from the west, decides them with a bank of four-state trellis decoders
with per-survivor decision feedback, and returns six 2-bit symbols per cycle to
the west (for the equalizer's adaptation) and to the east (for the FEC). The
block is hardened as one flat ASAP7 macro with a 1 GHz core clock (release
2.0; releases 1.0 to 1.3 are the 900 MHz grade), a 250 MHz AHB-Lite register
clock and seven 128x64 single-port SRAMs.

This document is the specification that the RTL, the reference model and the
testbench are written against. The RTL is frozen at NUM_UNITS = 6 with the
outline below. After the freeze, an RTL change needs a reason from a report, a
review or a failing test. The ports and registers are listed in
`interface <interface.rst>`__, and the findings of the plan review in `design_review <design_review.rst>`__.

Data formats
------------

Samples and table entries are 8-bit two's complement. A symbol is a 2-bit code
from 0 to 3. The tables give the level of every symbol, so the mapping from
code to level is a matter of programming, not of the hardware.

An input beat carries six samples. Sample 0 of a beat is the oldest and sits in
bits [7:0]. An output beat carries six symbols, symbol 0 (the oldest) in bits
[1:0].

Streams and blocks
------------------

A stream starts with the first sample accepted after you enable the block and
ends when you disable it. Samples of a stream are numbered from 0.

The stream is cut into blocks of 128 samples. Block *k* covers samples 96k to
96k+127 and decides samples 96k+16 to 96k+111, so consecutive blocks share 32
samples: 16 samples of warm-up at the start of a block and 16 samples of tail
at its end. Samples 0 to 15 of a stream are never decided. Every later sample
is decided exactly once, and the decisions leave the block in stream order.
Because 96 is a multiple of six, an output beat never holds symbols of two
blocks.

A block exists only when all 128 of its samples have been accepted. When you
disable the block, every block whose samples are all in the input banks is
decoded and output, and the remaining samples are dropped.

Trellis
-------

Each block is one trellis run of 128 steps, independent of every other block.
Step *n* uses sample x(n) = sample 96k+n of the stream.

The state is the last symbol, so a step has four states and sixteen branches,
one for each predecessor *p* and new symbol *s*. Let d2 to d5 be the symbols
two to five steps back on the survivor of *p*, that is the symbols at steps
n-2 to n-5 on the path that ends in state *p* at step n-1. The expected sample
of the branch is

.. code-block:: text

   expected(s, p) = E[4s + p] + F1[4 d2 + d3] + F2[4 d4 + d5]

computed exactly (range -384 to 381). The newer symbol of each index is in its
high two bits. E gives the level of the current and previous symbol, F1 the
linear tail of the symbols two and three back, and F2 the square-law tail of
the symbols four and five back.

The branch metric is the absolute error, saturated at 63:

.. code-block:: text

   bm(s, p) = min(|x(n) - expected(s, p)|, 63)

Path metrics are 10 bits wide and wrap modulo 1024. The candidate of branch
(s, p) is (pm(p) + bm(s, p)) mod 1024. Metric *a* is less than metric *b*
when bit 9 of (a - b) mod 1024 is set. Every state reaches every state in one
step, so the spread of the four path metrics stays below 64 and the candidates
of one state differ by at most 126, which keeps the wraparound compare exact.

For state *s* the survivor is chosen in predecessor order: the best is
predecessor 0, and predecessors 1, 2 and 3 replace it only when their candidate
is strictly less. Ties therefore take the lowest predecessor. The chosen
candidate becomes pm(s) and the chosen predecessor is the decision of state *s*
at step n.

Block start
~~~~~~~~~~~

Before step 0 every path metric is 0. The survivor of every state *p* at step
-1 holds *p* as its symbol at step -1 and 0 at every step before that. So, on
any survivor, the symbol at step -2 or earlier is 0, and the symbol at step -1
is the predecessor chosen at step 0. At step 0 the feedback term is
F1[0] + F2[0] for every branch, at step 1 it is F1[4 d2] + F2[0], and from step
4 on every symbol of the history is a decided one.

Traceback
~~~~~~~~~

After step 127 the start state is the state with the least path metric, chosen
by the same rule (ties to the lowest state). The symbol decided at step *n* is
the state at step *n* on the path traced back from the start state through the
decisions: the state at step n-1 is the decision of the state at step *n*. The
block outputs the symbols of steps 16 to 111.

Decision feedback term
~~~~~~~~~~~~~~~~~~~~~~

The feedback term of the survivor of *p* at step *n* depends on the
predecessor *c* that *p* chose at step n-1, which is known only at the end of
the previous cycle. With h1 to h3 the symbols one to three steps before *c* on
the survivor of *c*,

.. code-block:: text

   FB(c) = F1[4c + h1] + F2[4 h2 + h3]

For example, if the survivor of *c* holds symbols 1, 2, 3 and 0 going back from
*c* = 1, the term is F1[4 + 2] + F2[12 + 0]. The reference model's directed case
(tests/cases/model_dr3.txt) checks this step by step.

Tables
------

The three tables (E, F1 and F2) hold 16 entries each. They live in the AHB
register block and are copied into a local copy in every decoder unit each
time you enable the block. You can read them at any time, and you can write
them only while the block is idle. Each entry has a loaded flag, and the block
can be enabled only once every entry has been written since the last AHB reset
(see Table loading).

Throughput
----------

A decoder unit runs one trellis step per cycle and starts a new block every
128 cycles, so it decides 96/128 = 0.75 symbols per cycle. The block has
NUM_UNITS decoder units (a package parameter, 4 to 8, set to 6). Block *k* is
decoded by unit k mod NUM_UNITS. With continuous input the block sustains
0.75 x NUM_UNITS = 4.5 decided symbols per cycle, against 6 samples per cycle
that the west port can deliver, so the input side throttles with
``west_in_ready`` once the input banks are full.

Architecture
------------

The data flows from west to east:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input stage
     - ``mlse_input``
     - captures west beats at the west edge, packs eight samples into a word,
       drives ``west_in_ready``
   * - input banks and scatter
     - ``mlse_scatter``
     - writes words into IB0 to IB3, hands each decoder unit its block one word
       at a time over the shared scatter bus, releases words that every block
       has read
   * - decoder unit (NUM_UNITS)
     - ``mlse_unit``
     - one trellis step per cycle with a local copy of the tables, survivor
       words of eight steps
   * - traceback (two)
     - ``mlse_traceback``
     - one engine per survivor bank, one job per finished block
   * - output reorder
     - ``mlse_reorder``
     - collects traced blocks in OB, sends them in stream order to the west and
       east ports
   * - control
     - ``mlse_control``
     - enable handshake, table copy, drain
   * - registers
     - ``mlse_regs``
     - AHB-Lite slave with control, status and the three tables

Every SRAM, clock gate, synchronizer and reset synchronizer is instantiated
through its wrapper (``mlse_sram``, ``mlse_clock_gate``, ``mlse_sync`` and
``mlse_reset_sync``).

Input stage and scatter
~~~~~~~~~~~~~~~~~~~~~~~

Word *w* of a stream holds samples 8w to 8w+7 (sample 8w+i in bits
[8i+7:8i]) and is written to bank w mod 4, row (w div 4) mod 128. The four
banks form a circular buffer of 512 words. Block *k* is words 12k to 12k+15.

Unit *u* receives the words of blocks u, u+NUM_UNITS, u+2 NUM_UNITS and so on,
in order. Word 0 of a block is sent only when the whole block is in the banks,
so a unit never waits in the middle of a block. Each unit holds three words:
the one it is reading and two queued behind it, and it asks for a word while
fewer than two are queued. The scatter bus carries one read per cycle, unit
reads take priority over input writes, and requests are served round-robin.
A word is released for overwriting only when every block that reads it has
fetched it.

Decoder unit
~~~~~~~~~~~~

The loop that the architecture fixes at one cycle is: the registered decision
of *p* selects one of four precomputed candidate metrics, which is added to the
path metric, compared four ways and selected. Everything else is computed ahead
of it. Relative to the add-compare-select of step *m* in cycle T(m):

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - S0
     - T(m-2)
     - select x(m) from the sample buffer, form D(s, p) = x(m) - E[4s + p]
   * - SH
     - T(m-2)
     - for every pair (c, b), H(c, b) = F1[4c + b] + F2[4 h1(b) + h2(b)]
       from the survivors after step m-3
   * - S1
     - T(m-1)
     - FB(c) = H(c, decision of c), and the 64 candidate metrics
       min(\|D(s, p) - FB(c)\|, 63)
   * - S2
     - T(m)
     - the decision of *p* selects the candidate, add, compare, select; update
       three history symbols per state; shift the decisions into the survivor
       word

The block-start condition travels down the pipeline with the sample. SH forces
the F2 index to 0 for steps 0 to 2, S1 forces the selecting decision to 0 for
steps 0 and 1, and S2 starts step 0 from zero metrics, a zero decision and zero
history. This lets a unit run a new block directly after the last step of the
previous one without a bubble, with no symbol of the previous block reaching
the new one.

Survivor word *w* holds the decisions of steps 8w to 8w+7, the decision of
state *s* at step 8w+i in bits [2(4i+s)+1 : 2(4i+s)]. Words 0 and 1 hold only
warm-up decisions and are not written. A unit holds a finished word while it
fills the next one, so a write may wait up to seven cycles. After word 15 is
written, the unit posts a traceback job with the slot, the start state and the
block's tag.

Memories
--------

All seven memories are fakeram7_128x64 (single port, 7-bit address, 64-bit
word, no write mask). The kit provides no simulation model, so the project
provides one (models/fakeram7_128x64.sv). Read data is used only in the cycle
after the read.

.. list-table::
   :header-rows: 1

   * - memory
     - instance
     - contents
     - address
   * - IB0 to IB3
     - ``u_scatter/u_ib0/u_ram`` to ``u_ib3``
     - input samples, eight per word
     - row (w div 4) mod 128 of bank w mod 4
   * - SB0, SB1
     - ``u_traceback0/u_sb/u_ram``, ``u_traceback1/u_sb/u_ram``
     - survivor decisions, eight steps of one unit per word
     - {u div 2, slot, word}
   * - OB
     - ``u_reorder/u_ob/u_ram``
     - decided symbols, 32 per word, three words per block, 42 block slots
     - 3 tag + j

Unit *u* writes survivor bank u mod 2 and uses two slots of 16 words, one for
the block it is decoding and one for the block that waits for traceback. The
slots alternate from block to block. Unit writes have priority in the survivor
banks, because a unit cannot stall.

Traceback
~~~~~~~~~

Each survivor bank has its own traceback engine, which uses the bank's free
cycles. An engine takes one job per finished block, reads survivor words 15
down to 2, registers each word and traces eight steps per word. It collects
the 32 symbols of steps 16+32j to 47+32j into OB word *j* of the block's slot
(the symbol of step *n* in bits [2(n-16-32j)+1 : 2(n-16-32j)]), for j = 2, 1
and 0.

A slot is rewritten when its unit writes word 2 of the block after next, about
152 cycles after the block ends at NUM_UNITS = 6. That is the deadline of the
block's traceback. An assertion in the RTL checks it.

Output reorder
~~~~~~~~~~~~~~

The two engines finish blocks out of order. The block's tag (block number mod
42) selects its OB slot. The output stage reads the slots in order, and sends
every block as 16 beats of six symbols, on the west and east ports in the same
cycle.

Control
-------

Enable handshake
~~~~~~~~~~~~~~~~

Enable is a four-phase handshake between the register block (hclk) and the core
(clk). Writing ``CTRL.enable`` = 1 sets the busy state and raises the request.
The core acknowledges through a synchronizer, copies the 48 table entries one
per cycle over the table bus into every unit's local copy, and then raises
``west_in_ready``. From idle, ``west_in_ready`` rises at most one ``hclk``
cycle plus 55 ``clk`` cycles after the enabling write completes. When you clear
``CTRL.enable`` the core stops accepting samples, decodes and outputs every
complete block, and then drops its acknowledge. For a running stream the
request falls at the next ``hclk`` edge after the disabling write completes,
and beats are accepted only at the four (or five) ``clk`` edges that follow, as
given below. Busy clears only after enable is 0 and the acknowledge has fallen.

.. list-table::
   :header-rows: 1

   * - register block state
     - request
     - leaves when
   * - idle
     - 0
     - enable is 1 (to request)
   * - request
     - 1
     - the synchronized acknowledge is 1 (to acknowledged), even if enable was
       cleared meanwhile
   * - acknowledged
     - 1
     - enable is 0 (to drop)
   * - drop
     - 0
     - the synchronized acknowledge is 0 (to idle)

Busy is 1 in every state but idle, and also while enable is 1. ``STATUS.idle``
is the inverse of busy. A table write is judged against busy as it stands
after the edge that samples its address phase, and if busy is 1 there it
completes with an ERROR response and changes nothing. A request is never raised while the acknowledge
of the previous one is still high, so writing enable 0 and then 1 during a
drain starts the new stream only after the drain ends.

.. list-table::
   :header-rows: 1

   * - core state
     - acknowledge
     - leaves when
   * - idle
     - 0
     - the synchronized request is 1 (to copy)
   * - copy
     - 1
     - 48 entries copied (to run), or the request falls (back to idle, the
       copy is abandoned)
   * - run
     - 1
     - the request falls (to drain)
   * - drain
     - 1
     - every unit, engine and the output stage have been idle for two cycles
       (to idle)

``west_in_ready`` follows the run state one cycle late. Beats can therefore be
accepted at the first four ``clk`` edges after the request falls (five if the
first synchronizer stage resolves late), at most 30 samples, so no block is
completed. Stream state (pointers, block numbers, slots and tags) is cleared in
the idle and copy states, so every enable starts a new stream with its own
warm-up.

The table bus crosses from hclk to clk. It is a qualified crossing: the
entries change only through an OKAY table write, which is refused while busy is
1, and the core samples them only in the copy state, which follows from the
request synchronizer. Busy is 1 from the rise of the request until the
synchronized acknowledge has fallen, so the entries are static in every cycle
in which the core can sample them.

The table entries have no reset. An AHB reset drops the request at the second
``hclk`` edge after ``hresetn`` is sampled low, when the internal reset first
acts. The core sees it fall only through its synchronizer, up to three ``clk``
cycles later, and can still be copying meanwhile. Because the reset leaves the
entries as they are and holds busy at 1 (the drop state) until the core has
dropped its acknowledge, such a copy reads the same entries as one without the
reset. The core either abandons the copy or finishes it, and the beats that it
can still accept after the request falls (at most 30 samples, against the 128
of a block) complete no block, so no decision comes from that stream. The next
enable copies all 48 entries again.

Table loading
~~~~~~~~~~~~~

The entries are undefined after power-up and after a scan shift. An AHB reset
can also cut a sequence of table writes: a write whose data phase ends after
``hresetn`` is sampled low and up to the first edge of the internal reset is
still performed with whatever ``ahb_hwdata`` holds, which is undefined if the
master is reset too. Every entry must therefore be written after power-up,
after scan and after every AHB reset, before the next enable. The block
enforces this after every AHB reset. After power-up and after scan the flags
themselves are undefined, so ``hresetn`` must be applied before the tables are
loaded.

Each of the 48 entries has a loaded flag, a register with the synchronous AHB
reset that is clocked by ``hclk`` directly, not through the table clock gate,
so the reset reaches it in every cycle. The flags change as follows:

.. list-table::
   :header-rows: 1

   * - event
     - flags
   * - internal AHB reset asserted
     - all cleared, also at an edge where a table write completes
   * - OKAY table write completes
     - the flag of every entry whose byte is written is set (1, 2 or 4 flags
       for a byte, halfword or word)
   * - table write refused with ERROR
     - unchanged
   * - scan shift
     - hold shifted data, undefined until the next AHB reset

``STATUS.loaded`` is the AND of the 48 flags. It is read combinationally in the
data phase of a STATUS read, so a read right after the last table write
returns 1.

A write of 8, 16 or 32 bits to CTRL that includes byte 0 (address 0x00) is
judged in its data phase when ``loaded`` is 0 at its address phase. A larger
size gets ERROR without a wait state, as at any other address. The block drives one wait
state (``ahb_hreadyout`` 0, ``ahb_hresp`` 0), samples ``ahb_hwdata[0]`` and
``loaded`` at the end of it, and then answers:

.. list-table::
   :header-rows: 1

   * - ``ahb_hwdata[0]``
     - ``loaded`` in the wait state
     - response
   * - 0
     - any
     - OKAY, CTRL written
   * - 1
     - 1
     - OKAY, CTRL written, the request rises
   * - 1
     - 0
     - ERROR, CTRL unchanged

The flags are set at the edge that ends the table write's data phase, which is
also the address phase of the next transfer. An enabling CTRL write right after
the last table write therefore waits one cycle and is performed. When
``loaded`` is already 1 at the address phase, a CTRL write has no wait state.
Enable can be 1 only while ``loaded`` is 1, because the AHB reset clears both
and enable is set only through this check, so a disable always finds the
entries that were copied at the enable. Without the check, an enable after an
AHB reset would copy undefined or cut entries, and only the decided symbols
would show it.

Error flag
~~~~~~~~~~

``STATUS.error`` is a register of its own in the register block, clocked by
``hclk`` directly with the synchronous AHB reset. It records that the block
has given an ERROR response since the flag was last cleared. The flag is set
at the edge at which the response flops enter the first cycle of an ERROR
response (``ahb_hreadyout`` 0 and ``ahb_hresp`` 1), which covers every cause
in one place: an unmapped or unaligned address, ``ahb_hsize`` above 2, a table
write while busy, an enable refused at the end of its wait state, and a
transfer held by the AHB reset and refused at the first edge after it.

The flag is cleared by an OKAY write to STATUS whose byte lanes include byte
0 of the word (``lane_enable[0]``, that is, a byte write to 0x04, a halfword
write to 0x04 or a word write) with ``ahb_hwdata[3]`` at 1, at the edge that
ends the write's data phase. Other OKAY writes to STATUS change nothing. An
aligned write to STATUS of at most 32 bits completes with OKAY and no wait
state unless the AHB reset holds it, and an unaligned one or one with
``ahb_hsize`` above 2 gets ERROR like any other. The next state follows the
first row of this table that applies:

.. list-table::
   :header-rows: 1

   * - at an ``hclk`` edge
     - ``error`` after the edge
   * - internal AHB reset asserted
     - 0
   * - the response enters the first cycle of an ERROR response
     - 1
   * - the data phase of a clearing write to STATUS ends
     - 0
   * - otherwise
     - unchanged

A set and a clear meet at one edge when the transfer after a clearing write
gets ERROR without a wait state, because its address phase is the clearing
write's data phase. The set wins, so the refusal is not lost. A refused enable
after a clearing write is set one edge later, at the end of its wait state.
The reset wins over both. The master keeps HTRANS at IDLE while ``hresetn`` is
low, so the latest ERROR before a reset is that of a refused enable sampled at
the last edge before ``hresetn`` is sampled low. Its response ends at the first
edge of the internal reset, which clears the flag that it set, and the flag
reads 0 after the reset. The flag is undefined after power-up and after a scan
shift, until the first AHB reset.

A STATUS read returns the flag combinationally in its data phase, like
``loaded``. The earliest read after an ERROR has its address phase in the
second cycle of the response and returns 1, since the flag was set one edge
before. Nothing in the core clock domain reads the flag, so the decisions,
tables, throughput and latency do not depend on it.

Release 1.3 adds the flag to release 1.2 in the metal layers alone, on spare
cells (see Spare cells), and the logic of release 1.2 stays as it is. The new
gates tap existing nets of the register block: the next state of the response
flops for the set, the decoded write, STATUS address and byte lane 0 with
``ahb_hwdata[3]`` for the clear, and the internal reset. They drive two
endpoints, the flag's own next state and read data bit 3, whose gate takes
over the input of the bit's port buffer. The flag is a spare scan flop on an
``hclk`` leaf, and it joins an ``hclk`` chain in one hop, which lengthens that
chain by one flop and inverts its ``scan_out``. The integration notes give the
chain and its polarity. Sign-off's equivalence check proves the patched
netlist against the patched RTL, resynthesized.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.000 ns (1 GHz) from release 2.0; 1.111 ns (900 MHz) in releases 1.0
       to 1.3
     - everything but the register block
   * - ``hclk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - ``mlse_regs``
   * - scan shift
     - 10 ns on both clock ports
     - every scan chain

Either clock, or both, can be stopped at either level in functional operation
and restarted at any phase.

Resets
------

Each reset is synchronized into its own domain by ``mlse_reset_sync``: two
non-scan flops without asynchronous clear, which synchronize both the
assertion and the release. Every other flop with a reset uses a synchronous
reset from the synchronizer's output. Control state is reset. Pure datapath
registers are not, because nothing reads them before they are written, and
neither are the table entries, which must stay as they are while the core can
still copy them (see Enable handshake). ``scan_en`` holds both internal resets
inactive.

The internal reset is asserted in the second cycle after the reset port is
sampled low and released in the second cycle after it is sampled high.
``west_in_ready``, ``west_dec_valid`` and ``east_dec_valid`` are gated with the
internal reset after their port flops, so they are low in every cycle in which
the internal reset is asserted. The gate is driven from the synchronizer's
flop, so these outputs change only after a rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what a reset of this domain alone does
   * - ``rst_n``
     - 4 ``clk`` cycles
     - drops every sample, block and decision in flight, holds
       ``west_in_ready`` and both decision valids low, and puts the core in its
       idle state with the acknowledge low. If ``CTRL.enable`` is still 1 when
       the reset ends, the core copies the tables again and starts a new stream.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - clears ``CTRL.enable``, every loaded flag and ``STATUS.error`` and
       sets busy, and leaves
       the table entries as they are. The core sees the request fall, drains
       as after a disable and drops its acknowledge, and only then does busy
       clear.

The internal reset is asserted for as many edges as the reset port is sampled
low, two edges later. The minimum length of four edges lets the two stages of
the acknowledge synchronizer, which are not reset, refill while the internal
reset still holds the handshake in its drop state.

``hresetn`` reaches nothing but its reset synchronizer, so no output changes
off an ``hclk`` edge. ``ahb_hreadyout`` comes from a flop that the internal
reset sets at every edge that neither samples a transfer nor follows an edge
that did, so it is 1 from the third ``hclk`` edge at which ``hresetn`` is low.
An edge in reset that samples a transfer (``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` all 1) clears it instead, and the next edge keeps it at 0, so
the transfer stays held while ``ahb_hready`` is 0. An edge in reset ends an
ERROR response with its second cycle (``ahb_hreadyout`` 1, ``ahb_hresp`` 1).
The internal reset ends two edges after ``hresetn`` is sampled high. A
transfer whose address phase is sampled in that window is not taken in reset.
The block holds it with ``ahb_hreadyout`` at 0 and decodes it at the first edge
without reset (the sixth edge after ``hresetn`` is first sampled low, for a
reset of minimum length), against the registers' state after reset. Every
loaded flag is then clear, so a CTRL write of enable 1 is refused with ERROR
and one of enable 0 is performed. For a CTRL write, ``ahb_hwdata[0]`` is
sampled at that same edge, so the hold takes the place of the wait state of
Table loading and adds none. A read of CTRL returns 0, and a table write is refused with
ERROR while busy is 1, that is, until the core has dropped its acknowledge. If
the acknowledge was already low, busy clears at that edge and the table write
is performed and sets its flags. The data phase
therefore has one or two wait states, and no access is lost. The master must
keep HTRANS at IDLE while ``hresetn`` is low, as AHB-Lite requires, so only
the last two edges of the internal reset can sample a transfer. The
address-phase flops are not reset. In reset they sample at every edge at which
no transfer is held, so the idle master clears them, and they keep a held
transfer's address phase while ``ahb_hreadyout`` is 0, as at any other
time.

Scan and clock gating
---------------------

Every flop except the two stages of each synchronizer and reset synchronizer
is a scan flop (SDFHx1). The flops are swapped after the floorplan and stitched
by location after global placement into eight chains: seven for the ``clk``
domain and one for the ``hclk`` domain, each chain in one clock domain. SDFHx1
has only an inverted output, so every chain inverts at each flop.

Once the clock tree is built, the chains are stitched again with the same
members, leaf by leaf. The flops of one leaf keep their order along the chain,
and the chain passes from one leaf to the next only once, so almost every hop
from a flop's output to the next scan input has both ends on one leaf buffer
and sees no skew. In the first stitch, by location alone, half of the 11,500
hops crossed leaves, and those hops took 4,543 hold buffers, three quarters of
all (run 12). A hop that still crosses leaves is padded by hold repair as any
other path.
``scan_en`` opens every clock gate through its test enable and holds the
internal resets inactive. The loaded flags are scan flops on the ``hclk``
chain, so after a scan shift they hold shifted data, and ``hresetn`` must be
applied before the tables are loaded.

Clock gates are ICGx1 cells behind ``mlse_clock_gate``: one per decoder unit
for its datapath while it is idle, one per unit for its local tables, and one
for the register block's tables. Every clock-gate enable but the table gate's
includes the internal reset, so a synchronous reset reaches every gated
register. The register block's table entries have no reset.

Synthesis adds ICGx1 gates of its own for every group of at least 8 register
bits that load under one enable, in place of the multiplexers that would hold
them. In release 1.2 these are some 750 gates over 5,700 bits: the sample
buffer words of each unit, which load once in 8 cycles, the unit and register
tables, the scatter queue and the traceback and reorder words. The gate's
enable is the register's load condition, synchronous reset included, so a
reset reaches every gated bit, and the equivalence proof covers each gate.
Synthesis ties the test enable of its gates low, and the floorplan stage
connects it to ``scan_en``, so every gated register shifts. A gate that
synthesis adds behind an RTL gate (the table entries) only saves area, since
its clock is already stopped in operation. From release 2.0 the units' local
tables get none (some 460 gates over 3,400 bits remain): behind two RVT gates
against the one of the branch metric registers that read them, their leaves
came 5 to 10 ps early at FF, where the tree, balanced at SS, does not track
the gates, and their paths took some 800 hold buffers (Speed grade).

Timing budget
-------------

All targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF.
Setup uncertainty is 33 ps and hold uncertainty 8 ps.

Port budgets count from the mean clock arrival at the block's registers, and
the integrator balances the lane's clock to that mean.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - inside the block
     - structure
   * - ``west_in_*``, ``west_dec_*``
     - 650 ps (722 ps at 900 MHz)
     - 317 ps after uncertainty
     - straight into or out of flops at the west edge, but ``west_in_ready``
       (below)
   * - ``east_dec_*``
     - 450 ps (500 ps at 900 MHz)
     - 517 ps
     - straight out of flops at the east edge
   * - ``ahb_*``
     - 2.0 ns (of 4.0 ns)
     - 1.967 ns
     - register block near the south pins

The decisions come out of OB at the east edge. They reach the west port
through a pipeline register in the middle of the block, and the east port
flops have a matching extra stage, so both ports send a beat in the same
cycle. Port flops are clocked within 30 ps of the mean arrival.

Every port has 0 ps outside for hold, counted from the same mean arrival, so
the west inputs take hold buffers at the port flops.

``west_in_ready`` is the input stage's ready register ANDed with the
synchronized core reset, which holds it low from the first edge of the core
reset (see Resets); its path runs from the reset synchronizer's second stage,
a port register, through that gate, and is timed as any west output.

Flop overhead with RVT scan flops (clock-to-output plus setup) and the
uncertainty take about 150 to 190 ps, and the derates 20 to 50 ps, which leaves
760 to 830 ps of logic and wire in each stage at 1 GHz (871 to 941 ps at 900
MHz). The Speed grade section gives the budget of the add-compare-select
loop.

Floorplan
---------

The outline is a 1.5:1 rectangle whose core gives 46% utilization, counted as
the standard-cell area of the floorplanned netlist, with every flop at the size
of its scan flop, plus the SRAMs, over the core. The floorplan stage derives it
from the synthesized netlist. The outline was fixed at RTL freeze, and the
netlist of run 7, with 25 registers fewer (review rows R15 and R19), rounds to
the same rows:

.. list-table::
   :header-rows: 1

   * - quantity
     - at RTL freeze
     - run 7
   * - standard cells, flops as SDFHx1
     - 9,785.7 um2 (11,500 scan flops, 8 synchronizer flops)
     - 9,737.4 um2 (11,475 scan flops, 8 synchronizer flops)
   * - seven SRAMs
     - 2,528.1 um2
     - 2,528.1 um2
   * - core
     - 200.07 x 133.38 um = 26,685 um2 (46.1%)
     - 200.07 x 133.38 um = 26,685 um2 (45.96%)
   * - die
     - 206.55 x 137.70 um = 28,442 um2
     - 206.55 x 137.70 um = 28,442 um2

The core keeps eight rows of margin above and below and 1.5 times that at the
sides, so the die has the same aspect as the core. The data flows from west to
east:

* The west ports sit in the middle of the west edge. Their capture flops,
  ``west_in_ready`` and the decision flops are held in a 5 um strip at that
  edge.
* IB0 and IB1 stand back to back at the west end of the north edge, IB2 and
  IB3 at the west end of the south edge, 20 um from the west edge. IB0 and IB2
  face the input stage to their west, IB1 and IB3 face the scatter and the
  units to their east.
* SB0 and SB1 sit in the north-east and south-east corners and OB in the
  middle of the east edge, all with their pins facing west. The east ports sit
  just north of OB.
* The AHB, clock, reset and scan ports are on the south edge.
* The decoder units and the buses between them fill the space between the
  SRAM rows. The placer arranges them; there are no fences.

Each SRAM is flush with its core edge with its M4 pins on track. A halo of
1.08 um at its sides and two rows at its ends, and a 5 um soft blockage in
front of its pin edge, keep room for the hold buffers that its inputs need.

From release 1.2 on, the outline and the ports no longer follow the netlist.
The floorplan stage builds the core of release 1.1 (494 rows of 3,705 sites)
and draws every port with the place, layer and shape that it has in the LEF of
release 1.1 (``doc/pins_1.1.tsv``, generated from that LEF by
``scripts/pin_table``). The utilization is then a result: 43.9% for the
floorplanned netlist of run 15, against 46% at RTL freeze. The views check compares
the LEF of every build with the same table and fails on any difference.

This section describes the wide part (``flow/parts/mlse_1g.toml``). The tall
part of release 3.0 has its own core, SRAM places and pin plan, given in Tall
outline.

Power and area recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 takes power and area out of the block of release 1.1 without a
change of function or footprint. The baseline is the 1.1 RTL built by the 1.1
flow (run 12): 55.40 mW on the workload at SS, of which the seven SRAMs take
28.44 mW, and 10,604 um2 of standard cells. Each measure below acts at the
cause that the breakdown of run 12 shows.

.. list-table::
   :header-rows: 1

   * - measure
     - cause in run 12
     - expected gain
   * - scan chains stitched again leaf by leaf after the tree
     - 4,543 hold buffers (367 um2, 0.40 mW) on scan hops between leaves
     - about 3,600 buffers, 290 um2 and 0.3 mW
   * - clock gates from synthesis on register groups with one enable
     - 6,084 flops with a hold multiplexer, clocked in every cycle;
       registers take 9.8 mW, most of it at the clock pin
     - 570 um2 of multiplexers less, less the gates, and 1.8 mW of register
       power
   * - repair margins kept where the measured difference needs them
     - see below
     - none by itself; it bounds the next measure
   * - setup repair to a margin of 15 ps, the slack above it given back
     - 5,078 setup repair cells (2.4 mW) and 0.44 mW of SLVT leakage, sized
       for a margin of 30 ps that sign-off reads 15.5 ps better
     - fewer repair cells, cells sized down and moved to a higher threshold
       voltage where setup keeps its margin
   * - each SRAM clocked about 40 ps ahead of the registers
     - 809 hold buffers on the SRAM inputs, whose hold time is 50 ps, while
       their setup slack at SS is 318 ps or more
     - fewer buffers on the SRAM inputs, paid for by input setup slack

Repair keeps 20 ps of hold in hand. In run 12 hold repair aimed at 20 ps, the
flow's own extraction of the routed block read 12.8 ps and sign-off 11.7 ps at
FF: the placement and global-route estimates lose about 7 ps to the routed
wires, and sign-off's extraction about 1 ps more. The release goal of 10 ps at
FF leaves no room for a smaller margin. Setup repair keeps 15 ps in hand: in
run 12 it read +41.0 ps on the repaired global routes and sign-off +56.5 ps,
so a margin of 15 ps there stands for about 30 ps at sign-off, against the
goal of 25 ps. Setup repair gives the slack above its margin back for power
and area, by smaller cells and higher threshold voltages.

Each SRAM's clock buffer starts on the input net of the nearest leaf buffer
and moves up the tree one level at a time, beside the buffer that drives that
level, to the level whose arrival at SS is nearest 40 ps ahead of the mean
register arrival. One level is 20 to 50 ps, so the SRAMs come out 30 to 110 ps
ahead. The SRAMs' input setup slack at SS was 318 ps or more in run 12, and
their outputs gain what their inputs lose.

The recovery changes no RTL. Synthesis gating, the new chain order and the
repair settings each leave the netlist equal to the RTL by proof, the scan
shift simulation runs through every chain of the final netlist, and the
four-state reset bench runs on the final netlist as well as on the RTL.

Spare cells
~~~~~~~~~~~

The base layers carry 50 clusters of spare cells, so that a small fix can be
made later in the metal layers alone. Each cluster holds 24 spare gates and
flops and 5 tie cells. Every spare input is tied, every spare output is open,
and the cells are fixed and held against the flow's repairs. The spares must
be at least 1% of the placed cells (taps and fill aside). The 1,200 spares are
1.84% of the 65,326 placed cells of run 18, and with their ties they take
151.6 um2.

Grid
^^^^

The clusters stand on a grid of 9 columns and 6 rows over the core, with a
pitch of 22.23 um both ways, the core's width and height divided by 9 and 6.
The first grid point lies half a pitch in from the core's lower left corner,
at (14.36, 13.28) um. A cluster is named after its column and row, from
``c0r0`` at the south-west to ``c8r5`` at the north-east.

The four grid points that fall on an SRAM have no cluster: ``c1r0`` (IB2 and
IB3), ``c1r5`` (IB0 and IB1), ``c8r0`` (SB1) and ``c8r5`` (SB0). A grid point
in an SRAM's keep-out, in a hold-buffer channel or on a tap moves to the
nearest sites where the whole cluster fits. ``c2r0`` and ``c2r5`` move 5.4 um
east, out of the channels in front of IB3 and IB1, and no other cluster moves
more than 1.4 um.

Distance is measured in a straight line from a point of the rows to the centre
of the nearest cluster, the centre of the box around its cells. No point of
the standard-cell rows may lie more than 20 um from a cluster. The farthest
point is 18.97 um from ``c7r5``, in the top row of the hold-buffer channel west
of SB0, at (185.49, 135.41) um.

A cluster fills four rows, 2.92 um wide and 1.08 um high. The cells of each
row abut, and their orientation follows the row.

Cells
^^^^^

Every cluster has the same cells, numbered in this order.

.. list-table::
   :header-rows: 1

   * - numbers
     - cell
     - per cluster
     - in the block
     - inputs tied
   * - 0 to 1
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 100
     - low
   * - 2 to 7
     - ``INVx2_ASAP7_75t_R``
     - 6
     - 300
     - low
   * - 8
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 50
     - high
   * - 9
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - 50
     - high
   * - 10 to 12
     - ``NAND2x1_ASAP7_75t_R``
     - 3
     - 150
     - low
   * - 13 to 16
     - ``NOR2x1_ASAP7_75t_R``
     - 4
     - 200
     - high
   * - 17 to 18
     - ``AOI21x1_ASAP7_75t_R``
     - 2
     - 100
     - low
   * - 19
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 50
     - low
   * - 20
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 50
     - low
   * - 21
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 50
     - low
   * - 22
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 50
     - low
   * - 23
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 50
     - high

The mix is weighted by the patch of release 1.1 and by the usual small fixes.
That patch added 256 gates, 48 ``hclk`` scan flops, four clock leaf buffers and
twelve repair buffers. Most of its gates were inverters, OR gates of two to
five inputs and AO21, which a metal-only change has to build from the spare
gates. Rebuilt that way, the patch takes 633 spare cells: 38% inverters, 26%
NOR2, 14% NAND2, 9% AOI21, 8% flops, 2.5% buffers and 3% AO22, OAI21, OAI22 and
AOI22. The mix keeps the patch's order (inverters, then NOR2 and NAND2, then
AOI21) with less weight on its inverters and NOR2, and has one each of XOR2,
OAI21, AOI22, OAI22 and AO22, which the usual fixes need and the patch used
little or not at all. ASAP7 has no 2-input multiplexer, so AO22 with a spare
inverter on the select takes its place. The two buffers serve as a repair
buffer and, for a few new flops, as a clock leaf buffer. Every spare is RVT,
the flavor of the block's scan flops and the one of its three flavors that
leaks least. Each gate has the smallest drive that repair may use, but the
inverter has x2, for the longer wires of a change, and the second buffer x4.

A fix that needs more cells than one cluster holds takes them from its
neighbours, since a cluster inside the grid has eight others within 32 um.

Ties and names
^^^^^^^^^^^^^^

All inputs of a cell are tied alike, to the level at which the kit's Liberty
gives the cell its least leakage. NOR2, AO22 and the buffers are tied high and
every other cell low, the spare flop's CLK included. Each row of a cluster has
a ``TIELOx1_ASAP7_75t_R`` for the low inputs of that row, and one
``TIEHIx1_ASAP7_75t_R`` serves the 14 high inputs of the whole cluster.

.. list-table::
   :header-rows: 1

   * - object
     - name
   * - spare cell
     - ``spare_c<column>r<row>_<number>``, for example ``spare_c4r2_13``
   * - low tie of row 0 to 3 and its net
     - ``spare_c4r2_tielow0`` on ``spare_c4r2_low0``
   * - high tie and its net
     - ``spare_c4r2_tiehigh`` on ``spare_c4r2_high``

The place stage writes ``reports/spares.rpt`` with the centre of every cluster
and how far it moved from its grid point.

Placement and hold
^^^^^^^^^^^^^^^^^^

The place stage puts the clusters in after the timing-driven global placement
and the synchronizer step, and ahead of repair. Their cells are placed FIRM,
which the DEF writes as FIXED, and the cells, the ties and the tie nets are
dont_touch. The dont_touch flag is kept in the database only, so a check on a
DEF finds the spares by their names and their FIXED status. Repair, detailed
placement, mirroring and the clock tree stage leave the spares with their
masters, places and orientations, from placement to the final layout.

Repair would give most tied pins a tie cell of its own and says that it cannot
(RSZ-9918 in the logs of the place, clock tree and route stages), because the
spares are held. This warning is expected.

Spare flops
^^^^^^^^^^^

The spare flops are on no clock leaf and on no scan chain. Their CLK, D, SI and
SE pins are tied low, so they draw no clock power, and the clock tree builder
never sees them, which also keeps dont_touch from stopping it (ODB-0370). An
idle spare flop is the only register without a clock that the place stage
accepts. The scan tracer and ``scripts/check_floorplan`` count idle spare flops
apart from the chains, and they fail a spare flop whose clock is tied while its
SI or SE is not.

Using a spare
^^^^^^^^^^^^^

To use a spare gate, you clear dont_touch on the cell and on its tie net, take
its input pins off the tie net and connect them and the output to the nets of
the fix. The other cells stay on their ties. The changed nets are then routed
incrementally, and the base layers stay as they were.

A spare flop takes five connections. You connect CLK to the leaf net of its
clock nearest to the flop (a net driven by a leaf buffer of that clock's tree),
and SE to the ``scan_en`` net of the flops around it. D and QN go to the fix.
The flop then joins a chain of its clock in one hop. You take the SI net of a
flop on a leaf near the spare, connect that net to the spare's SI, and connect
the spare's QN to that flop's SI. A ``clk`` flop goes on one of the
shorter chains, because the chains of a clock may differ by one flop at most.
The chain then has one flop more, and since every scan flop inverts, the bit
at its ``scan_out`` port changes polarity. Once its clock is connected, the
scan tracer and the floorplan check hold the flop to the chains like every
other, so a used spare flop must be put on a chain.

Power grid
----------

The block uses VDD and VSS. The grid has M1 and M2 rails in every row, M5
straps at 5.4 um stacked down to M2, M6 and M7 straps at 5.4 um (10.8 um in
the 900 MHz grade; see Speed grade), and an M8 and M9 mesh at 5.4 um with
1.6 um straps. Each SRAM has a macro grid of its own:
M5 straps at 1.08 um across its M4 supply stripes, joined to the core's M6
straps. The M9 straps are the block's supply pins.

The lane feeds the block from its bump array over the M9 straps. Static IR
drop is judged with that array modelled as one feed point per bump, on the
nearest M9 strap of the bump's net: a 50 um grid per rail, VSS offset from VDD
by 25 um in both directions, 12 points per rail. Each SRAM is counted at its
Liberty power plus the 1.5 mW that the limits add, and the drop is judged at the
SS corner (0.63 V), where every target holds. The limit is 3% of the supply on each rail; the block is the only level
of the hierarchy, so the whole limit is its own.

In the tall part the M9 straps stop at the core's north and south edges, and
the bump array is aligned to the slot's lower-left corner (see Tall outline).

Speed grade
-----------

Release 2.0 is a 1 GHz grade of the same block, for lanes whose DSP runs the
detector at 1 GHz. It has the function of release 1.3, the outline, pins and
supply feed points of release 1.1, and spare cells, and it is built from RTL by
the full flow. The core clock is 1.000 ns with 33 ps of setup and 8 ps of hold
uncertainty, 5% OCV, setup at SS 0.63 V 100 C and hold also at FF. The west
ports get 650 ps outside (65% of the period), the east port 450 ps (45%); the
AHB clock, scan shift, IR limit, layers, SLVT limit, throughput and die are as
in the 900 MHz grade. The recursion of each unit stays one cycle.

Baseline
~~~~~~~~

Run 26 built the folded RTL with the release 1.3 flow at 1.000 ns. After the
tree, on the global routes before repair there (``make grt-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
   * - worst setup at SS
     - -17.0 ps; all 100 worst endpoints are paths from the block-start flag
       (``s2_first``, on a free leaf) into the add-compare-select registers of
       the same unit (-17.0 to -3.9 ps)
   * - add-compare-select loop, branch metric into it, into the branch metric
     - +5.5 ps, +26.9 ps, +21.1 ps
   * - west inputs, west outputs, east outputs
     - +61.6 ps, +30.6 ps (from the core reset synchronizer through
       ``west_in_ready``), +133.7 ps
   * - SRAM inputs, SRAM outputs
     - +90.6 ps, +401.8 ps
   * - ``clk`` insertion at SS
     - mean 365.8 ps (349.0 ps by the router's extraction after routing),
       registers 348.2 to 395.6 ps; free leaves mean 369.4 ps, gated leaves
       365.4 ps; every tree cell RVT
   * - SRAM clocks at SS against the mean
     - -108.6 to +21.7 ps (at FF -45.8 to +18.0 ps)
   * - hold buffers after routing
     - 2,057 on functional paths, 1,081 on SRAM inputs, 799 on scan hops
   * - SLVT share
     - 18.57% (12,504 of 67,330 cells)
   * - setup and hold after routing (router's extraction)
     - -6.4 ps at SS, +17.5 ps at FF

The launching flag sits on a free leaf clocked 40 to 60 ps after the gated
leaves of its unit's add-compare-select registers, within the tree's skew bound
of 40 ps, and the 5% derate on 365 ps of insertion costs about 18 ps on every
path whose launch and capture part near the root.

Budget of the add-compare-select loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from a decision register through the branch select, the add and
four-way compare and the select of the metric, back to the decision and metric
registers of the same unit. OCV is 5% on cell and net delays, early 0.95 and
late 1.05, on data and clock alike; the pessimism of the part of the tree that
launch and capture share is removed. The clock term is the launch's late
arrival less the capture's early arrival and that removal. The first column is
the baseline path that the plan was written from (run 26, ``g_unit[2]``,
decision 0 to metric 14, at SS on the global routes, +15.9 ps; the worst loop
path of run 26 was ``g_unit[4]``, decision 2 to metric 9, at +5.5 ps); the
second is the worst loop path of the layout of run 37 (``g_unit[4]``, decision
0 to metric 30, at SS with the routed wires extracted), which the synthesis
of run 35 and the tree of run 27 built:

.. list-table::
   :header-rows: 1

   * - part
     - run 26, global routes (ps)
     - run 37, extracted (ps)
   * - clock to output (SDFHx1, RVT)
     - 85.1
     - 92.0
   * - branch select: the predecessor's decision picks one of four
       candidates (fanout 16)
     - 172.0
     - 114.1
   * - add and compare of the metric gap with the two branch metrics, and
       the lowest of four from the six compares
     - 405.2
     - 402.3
   * - sum and select of the new metric
     - 229.2
     - 289.3
   * - setup (SDFHx1)
     - 32.1
     - 29.6
   * - uncertainty
     - 33.0
     - 33.0
   * - clock term: launch 396.4 and 258.4 ps late, capture 336.5 and 221.8 ps
       early, pessimism removed 32.4 and 25.3 ps
     - 27.5
     - 11.3
   * - slack
     - +15.9
     - +28.3

The loop keeps its logic and closes by the clock: the SLVT tree is about 110
ps shorter, so the 5% derate takes less, and the launch and capture registers
of a unit sit behind the same clock gate on leaves built to one target. The
branch select is faster by the share of the logic that repair now takes to
SLVT first, and the metric's sum and select slower, a trade that synthesis and
repair make between the two halves of the same cycle.

Plan and fixes
~~~~~~~~~~~~~~

Each measure acts on a cause that run 26 showed; rows R46 to R55 of
`design_review <design_review.rst>`__ are the faults that a review of the first plan found,
and the fixes are folded in below.

* The clock tree is built from SLVT buffers, whose delay is about two thirds
  of RVT's, with a skew bound of 20 ps in place of 40 ps. The clock gates stay
  RVT ICGx1, the cell that synthesis infers and the simulation model covers.
  Aim: the mean register insertion of ``clk`` at SS, by the router's
  extraction, at most 300 ps (release 1.2: 344.2 ps); the latest register and
  the arrivals of gated and free leaves by unit at SS and FF are reported
  beside it (``make final-report``). LVT buffers (run 31) gave a mean of
  300.5 ps and RVT buffers with the same bound (run 32) 341.9 ps.
* Each unit's block-start flag is clocked from a buffer of its own, tried up
  to three levels above its leaf, at the level nearest 20 ps ahead of the mean
  arrival of its unit's add-compare-select registers at SS. Its input comes
  from the stage before it through no logic, so the lead costs no setup, and
  hold repair pads its short paths. A lead set by construction holds whatever
  skew the tree leaves (R46).
* The units' local tables get no clock gate from synthesis. Behind two RVT
  gates against the one of the branch metric registers that read them, their
  leaves were balanced at SS but came 5 to 10 ps early at FF, and the paths
  into the branch metric registers, which read the tables, took 765 of 1,089
  functional hold buffers (run 34). The RTL's table gate stops their clock in
  operation, so the second gate saved only area; without it synthesis gives
  them hold multiplexers, about 270 um2 more.
* Hold is repaired once, at FF on the global routes of the routing stage, in
  the functional constraints with ``scan_en`` free, with a margin of 12 ps:
  the goal of 10 ps plus the 2.1 ps that the routed extraction took from the
  1% worst endpoints within 30 ps, endpoint by endpoint (run 27, R49). Every
  routing stage writes the endpoint slack on the global routes and on the
  extracted wires (``route_global_endpoints.tsv``, ``route_endpoints.tsv``),
  and ``scripts/margin_compare`` pairs them. Hold repair on placement's
  estimate (runs 29 and 33) had added buffers that the global routes did not
  need. Aim: at most 1,000 hold buffers on functional paths, the hold buffers
  of the west inputs included, scan hops and SRAM inputs counted apart
  (``scripts/grade_targets``).
* Setup repair keeps 15 ps in hand on the global routes; the routed
  extraction read setup a mean 4.6 ps better, endpoint by endpoint, and at
  worst 2.6 ps worse (run 27).
* SLVT goes to the loop first: repair may take SLVT cells, and the tree's
  SLVT buffers (about 1,300) count into the share, which
  ``scripts/slvt_share`` checks against 25% of all cells but taps, fill and
  SRAMs.
* Each SRAM's clock stays on its own buffer, at the tree level near it whose
  arrival at SS is nearest 40 ps ahead of the mean register arrival. Levels are
  coarse, so the SRAMs come out 45 to 85 ps ahead at SS and 22 to 41 ps at FF
  (run 37), within the inputs' setup slack, and their inputs take few hold
  buffers; the count is kept apart and must stay under run 26's 1,081 (R51).
* Power: run 26 read 58.21 mW on the workload at SS (SRAMs 30.33 mW with their
  added 1.5 mW each, leakage 1.65 mW), against the goal of 59.5 mW.
* IR drop: run 26 read 2.87% on VSS and 2.81% on VDD at SS, the worst nodes at
  the SRAMs (18 mV against 12 mV at the worst cell). The M6 and M7 straps go
  from 10.8 to 5.4 um, which the SRAMs' 16.7 x 21.6 um outline crossed with
  one or two via stacks of each net; on the same currents the drop fell by a
  quarter (run 37). Aim: at most 2.8% on each rail at the measured power
  (R48). M8, M9 and the feed points stay as they are.
* The outline, the pins, the SRAM places and the grid's feed points stay as in
  release 1.1; no macro moved.

The results are in ``runs/014_speed_grade.rst``.

Tall outline
------------

Release 3.0 is a second part of the 1 GHz grade for lanes whose DSP stacks each
lane's fourteen detectors in one column of abutted slots between the equalizer
(west) and the FEC (east). The register bus, test access, clocks and resets of
the column run in a channel between the column and the FEC. A slot is 137.70 um
wide and 206.55 um tall, the area of the wide part turned on its side. The part
has the function, clocks, port budgets and RTL of release 2.0; what differs by
outline is set in ``flow/parts/mlse_1g_tall.toml``, and the wide part of release
2.0 stays in ``flow/parts/mlse_1g.toml``. ``make PART=mlse_1g_tall`` builds the
tall part in ``build/mlse_tall``; the wide part builds in ``build/mlse`` and must
give the DEF of its release run again.

Outline and SRAMs
~~~~~~~~~~~~~~~~~

The core is 749 rows of 2,470 sites (133.38 x 202.23 um, 26,973 um2) with 2.16 um
(8 rows, 45 M4 pitches) inside every edge of the die. The floorplanned netlist
of release 2.0 fills 44.15% of it, against 44.63% of the wide part's core,
which is 288 um2 smaller. The margin keeps every shape of the block at least
1.79 um from the north and south edges, where copies abut (the closest are the
M7 to M9 straps' ends at 204.76 um).

The data still flows from west to east, but across 133 um where the wide part
had 200 um, and the units and buses spread over 202 um of height.

.. list-table::
   :header-rows: 1

   * - SRAM
     - place
     - orientation
     - pins face
   * - IB0, IB1
     - west edge, 0.432 um apart, IB1's lower edge 16 um above the middle
     - MY
     - east
   * - IB2, IB3
     - west edge, 0.432 um apart, IB2's upper edge 16 um below the middle
     - MY
     - east
   * - SB0
     - north-east corner
     - R0
     - west
   * - SB1
     - south-east corner
     - R0
     - west
   * - OB
     - east edge, middle
     - R0
     - west

The input banks form one column at the west edge, with the west ports and the
input stage in the 32 um gap at its middle. Every bank faces east, so its
pins open onto the input stage beside the gap as well as onto the scatter and
the units. The back-to-back pairs of the wide part would put two banks against
the west edge with their pins in a pocket, 100 um away from the west ports in
this outline. The banks of each pair stand 0.432 um apart. A gap of 2.16 um
left rows between them 31 um from the nearest spare cluster, and abutted banks
put the lowest pin of the upper bank within M4 spacing of the lower bank's
obstruction (run 48); 0.432 um is too narrow for a row inside the banks'
halos. SB0, SB1 and OB keep their places of release 2.0 at the east edge.

The spare grid has 6 columns and 9 rows, 22.23 x 22.47 um. Seven grid points
fall on SRAMs (``c0r2``, ``c0r3``, ``c0r5``, ``c0r6`` on the input banks,
``c5r0``, ``c5r4``, ``c5r8`` on SB1, OB and SB0), which leaves 47 clusters,
1,128 spares.

Pin plan
~~~~~~~~

The north and south edges carry no pins. Every signal pin is on M4, 0.084 um
deep and 0.024 um wide, on an M4 track, in groups whose ports keep the order that
the pin table of release 1.1 gives them along their edge (``doc/pins_1.1.tsv``,
by edge and index). The pins of each group go from south to north in that
order, so the south edge's pins of release 1.1, counted from west to east,
stand on the east edge counted from south to north. The floorplan check holds
every pin to the plan of the part file (group, order and place to 1 nm), and the
part's pin table, ``doc/pins_tall.tsv``, written from the LEF of the release
build by ``scripts/pin_table``, holds every later LEF to the released one.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - pin centres (um from the south edge)
     - pitch
     - reason
   * - ``west_*`` (63)
     - west
     - 91.356 to 115.164
     - 0.384 um (8 tracks)
     - centred on the middle, between the input banks
   * - ``ahb_*``, ``hclk``, ``hresetn`` (84)
     - east
     - 38.220 to 86.028
     - 0.576 um (12 tracks)
     - between SB1 and OB, where the register block sits
   * - ``east_*`` (13)
     - east
     - 115.980 to 120.588
     - 0.384 um
     - just north of OB, as in the wide part
   * - ``clk``
     - east
     - 121.596
     - alone
     - 18.3 um above the middle, just north of the ``east_*`` group
   * - ``scan_*``, ``rst_n`` (18)
     - east
     - 123.420 to 133.212
     - 0.576 um
     - north of ``clk``, clear of SB0

The east edge carries 116 pins over 95 um, against 103 pins over 118 um on the
south edge of the wide part. The channel's buses enter between the survivor
banks, which block M1 to M4 at the edge.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has the straps of release 2.0. The M9 straps stop at the core's north
and south edges instead of running to the die's, so that no strap meets the
copy above or below it; M8 runs to the west and east edges as before.
``rules/abutment.drc`` checks the abutment on the GDS: no shape beyond the north
or south edge, none within half its layer's largest spacing of either edge, and
none closer than that spacing to a shape of the copy above. Sign-off's drc runs
it on the tall part, and ``make abutment-cases`` shows it failing on copies with
a shape moved onto or across the edge.

The feed points come from the lane's bump array, a 50 um grid per rail aligned
to the slot's lower-left corner: a VDD bump on the corner and VSS bumps offset
by (25, 25) um. Each point is on the nearest M9 strap of its net, which gives
15 VDD and 12 VSS points (``scripts/feed_points``, whose ``bump_origin`` the part
file sets), against 12 and 12 in the wide part, whose array is centred on the
die. A bump off every strap of its net is modelled on the nearest point of the
nearest one, as in release 2.0: the VDD bumps of the west edge (x = 0) feed
the straps at x = 6.86 um, and those of the south and north rows the straps'
ends at 2.151 um and within the core. The array is aligned to each slot, as
the lane places it. A lane whose array were aligned to the column instead would
shift it by a multiple of 6.55 um from slot to slot, since 206.55 um is not a
multiple of 50 um; that case was not analysed.

Clock
~~~~~

``clk`` enters on the east edge beside OB and the tree keeps the method of
release 2.0: SLVT buffers, a skew bound of 20 ps, each unit's block-start flag
on a buffer of its own 20 ps ahead of its unit's add-compare-select registers,
each SRAM on a buffer of its own at the tree level nearest 40 ps ahead of the
mean, and no synthesis gate on the units' tables. The clock stage derives
every lead on this part's own tree, and hold is repaired on its own global
routes with the margin of release 2.0, which the endpoint comparison of the
routing stage checks again on this build.

Baseline
~~~~~~~~

Run 39 built the tall part with the flow of release 2.0 and this floorplan.
Figures on the global routes are before repair there (``make grt-report``),
figures after routing by the router's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (wide, run 38)
     - run 39 (tall)
   * - worst 100 setup paths at SS on the global routes
     - 100 add-compare-select loop, worst +13.9 ps
     - 78 add-compare-select loop, 22 block-start flag into it, worst +18.8 ps
   * - setup and hold after routing
     - +28.3 ps at SS, +12.5 ps at FF
     - +25.2 ps at SS, +12.4 ps at FF
   * - global routes
     - no overflow (155 tracks short on the first routes), 14.10% of tracks,
       tightest gcell 89%
     - no overflow (9 tracks short on the first routes), 13.75% of tracks,
       tightest gcell 102% at (85.5, 90.1) um
   * - routed wire, signal nets
     - 389,925 um
     - 378,447 um (-2.9%)
   * - scatter, survivor and gather buses, routed
     - 26,361 um, 5,873 um, 3,114 um
     - 29,586 um (+12%), 5,323 um (-9%), 3,477 um (+12%)
   * - ``clk`` insertion at SS, mean
     - 242.7 ps
     - 262.7 ps (latest register 270.3 ps), 1,417 tree cells against 1,186
   * - hold buffers: functional, SRAM inputs, scan hops
     - 595, 39, 375
     - 493, 303, 529
   * - SLVT share
     - 21.74%
     - 21.24%
   * - setup and hold at sign-off
     - +36.1 ps at SS, +12.2 ps at FF
     - +32.1 ps at SS, +10.6 ps at FF (into IB0's ``wd_in[50]``)
   * - power by group: clock tree buffers, setup repair, units' logic
     - 4.193 mW, 2.890 mW, 11.765 mW
     - 4.857 mW, 3.010 mW, 11.479 mW
   * - cell area, spares included (goal 10,680 um2)
     - 10,081.6 um2
     - 10,120 um2
   * - spare cells, farthest row point from a cluster
     - 1,200 (1.77%), 18.97 um
     - 1,128 (1.73%), 19.17 um
   * - port registers from the mean arrival (limit 30 ps)
     - 17.8 ps
     - 9.6 ps
   * - ``clk`` at SS, gated and free leaves (router's extraction)
     - 242.1 ps and 249.6 ps
     - 262.6 ps and 263.2 ps
   * - IR drop at SS, VSS and VDD
     - 2.12%, 1.92%
     - 1.70%, 1.87% (15 VDD and 12 VSS points)
   * - power on the workload at SS
     - 59.02 mW
     - 59.52 mW, over the goal of 59.5 mW

``make bus-report`` counts the bus nets from their source registers through
the logic to the first register of the far end: from ``u_scatter`` to the
units, from each unit's ``sv_*`` registers to the traceback, and from the
traceback's ``ob_*`` registers to the output reorder. The scatter grows because
the units spread over the taller core; the survivor buses shrink because every
unit is closer to the east edge.

Plan and fixes
~~~~~~~~~~~~~~

The baseline meets every target but power, which is 0.02 mW over its goal,
and its hold slack at sign-off is 0.6 ps above the goal. Each fix below acts on
a cause that run 39 showed; rows R56 to R65 of `design_review <design_review.rst>`__ are the
faults that a review of this plan found.

* Power. The clock tree costs 0.66 mW more than in the wide part: the builder
  made a tree of 13 levels with 1,330 buffers for ``clk`` against 9 levels and
  1,095 buffers, with about 100 small buffers in an extra level of the trunk
  (0.36 mW against 0.12 mW) and 168 ungated leaves against 104. Moving ``clk``
  to the middle of the east edge gave a tree of 8 levels but as many buffers
  (run 41, 0.03 mW less by the router's estimate). The tall part therefore
  prices power from its clock tree stage on (``clock.price_power`` in the part
  file): the tree is built with a vectorless power estimate, and the repairs
  from there on weigh 1% of power as 1% of area (``set_opt_config
  -area_per_power 1``, which the database keeps for the routing stage). The
  tree came out the same; the repairs took 0.77 mW out of the units' logic and
  spent 0.39 mW on more repair cells, which gave 59.117 mW, 0.38 mW under the
  goal, with setup +25.3 ps and hold +11.2 ps at sign-off (run 47). Pricing
  power from placement on, or in the tree stage with the estimate kept on
  (runs 42, 44 and 46), lost 14 to 17 ps of setup against run 39, and
  repairing that without the price took SLVT to 34% of the cells (run 45). The
  wide part keeps its flow (R64).
* Hold. The worst hold end at FF was an input of IB0 in runs 39 and 47, 1.8 ps
  and 0.9 ps worse at sign-off than by the router's extraction; in the release
  layout (run 49) it is a traceback queue register into a unit's ``out_step``,
  +11.6 ps at sign-off against +11.9 ps by the router. The endpoint
  comparison of this part's build puts the 1% worst ends within 30 ps at
  -2.37 ps from the global routes to the routed wires
  (``scripts/margin_compare``), within the repair margin of 12 ps, so the
  margin stays (R58).
* SRAM clocks. The input banks at the west edge sit where the levels of the
  tree near them arrive only 12 to 29 ps ahead of the mean at FF, and their
  inputs take 303 hold buffers (IB3 158, IB2 80, IB0 49, OB 13, SB0 3) against
  39 in the wide part. A lead target of 70 ps in place of 40 ps chose the same
  levels (run 40), since the stage tries only the levels above each SRAM's
  nearest leaf. The count is kept apart from the functional target. In the
  release layout (run 49), with the banks of each pair 0.432 um apart, the
  tree came out with 11 levels and 1,223 buffers for ``clk``, the SRAMs' clocks
  19 to 35 ps ahead of the mean at FF, and their inputs took 69 hold buffers.
* The pin plan, the grid and the spare grid stay as in run 39; ``clk`` stays
  18.3 um above the middle. After run 48 the banks of each pair moved 0.432 um
  apart (see Outline and SRAMs); the release layout (run 49) gives 58.887 mW, setup +27.3 ps and hold +11.6 ps at sign-off.

SRAM clock gates
----------------

Release 4.0 gates the clock of each SRAM by its access, on both parts of the
1 GHz grade, with the function, ports, outlines, pin plans and port budgets of
releases 2.0 and 3.0. In release 3.0 (run 49) the seven SRAMs take 30.32 mW of
the block's 58.89 mW on the workload at SS. Of each SRAM's 4.33 mW, 1.5 mW is
the estimate that the specification adds per macro, and almost all of the rest
is clock-pin energy: the kit's view charges 1.345 pJ on each edge of ``clk``,
rising and falling, whether ``ce_in`` is high or not, so a free-running SRAM
clock costs 2.69 mW at 1 GHz.

Gates and enables
~~~~~~~~~~~~~~~~~

Each SRAM's clock passes a gate of its own (``mlse_clock_gate``) whose enable
is that SRAM's access, the signal that also drives its ``ce_in``. The SRAM
therefore sees a rising edge in exactly the cycles in which it reads or writes.

.. list-table::
   :header-rows: 1

   * - SRAM
     - gate
     - enable
     - planned accesses per cycle at six units
   * - IB0 to IB3
     - ``u_scatter.g_bank_clock[b].g_gate.u_gate``
     - ``bank_enable_q[b]``, a flop
     - 0.33 (one write and one read every 6 cycles)
   * - SB0, SB1
     - ``u_tracebackN.g_bank_gate.u_gate``
     - ``write_valid || read_go``: a flop, and the traceback's read decision
       from its own flops (the active flag, the word count and its OB
       request)
     - 0.70 (0.375 unit writes, three units a bank and one word every eight
       steps, and at least 0.33 traceback reads)
   * - OB
     - ``u_reorder.g_buffer_gate.u_gate``
     - ``read_go || write_go``: the valid bit of the read slot (one of 42,
       selected by a 6-bit counter) or a request of either traceback engine
     - 0.28

The saving that the planned rates give is 2.69 mW times the idle share summed
over the banks, 10.7 mW, less the power of the gates and of their clock
buffers, which still toggle in every cycle. The measured rates and the
estimate are given under Baseline below.

Each gated module checks in simulation, in every cycle outside reset and scan
shift, that its SRAM's clock has a rising edge exactly when the SRAM is
accessed. The check watches the gated clock itself, so it fails on a gate that
is closed in an access cycle and on one that is open in an idle cycle (an
enable or test enable stuck at 1). It is written for simulation only
(```ifndef SYNTHESIS``), so the netlists carry no trace of it, and the
netlists' gates are covered by the equivalence proof and by the floorplan
check below.

The unit testbenches of release 2.0 elaborate the scatter, traceback and
reorder modules alone, and their file lists name neither the gate's wrapper nor
its cell model. Both are locked with the testbench, so the gates stand behind a
parameter (``SRAM_CLOCK_GATES``) that is 0 by default and that the block's top
sets to 1. With 0 the banks take the free clock, which is the behavior of
release 3.0. ``make unit-gated`` runs the same unit testbenches on a copy of
the RTL with the parameter at 1, the wrapper and cell model added and the test
enable held low, and ``make unit-gated-cases`` shows them failing on two
planted faults (a bank gate closed in some writes, the buffer gate open in idle
cycles). A top that loses the parameter would clock an SRAM past its gate: the
floorplan check requires every SRAM clock pin to be driven by a gate of its
own, fed by ``clk`` and opened by ``scan_en``, and the clock stage stops on an
SRAM without one.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

A gate latches its enable while its clock is low, so the enable must settle
before the gate's clock rises. The gate is clocked ahead of its SRAM by its own
delay (20 to 40 ps), and the SRAM about 40 ps ahead of the registers' mean
arrival. An enable launched by a register of the tree therefore has the cycle
less 60 to 80 ps, the 33 ps of setup uncertainty, the gate's setup time, the
launching register's lateness over the mean and 5% of the clock path that the
two do not share, some 850 ps at SS. The input banks' enables are flops and
the survivor banks' enables come from their own flops through a few gates. The
OB enable is the deepest: a 42-to-1 selection of slot valid bits, or a request
of either traceback engine, which come from the survivor-bank corners. The
stage reports of the clock stage, the routing stage and the finishing stage
give each gate's enable setup slack at SS and hold slack at FF. No enable has
to be moved: moving one into a flop a cycle earlier would need the access
decision a cycle earlier too, which changes the traceback and reorder
schedules. Hold at the gate's enable is easy, since the gate's clock is
earlier than the registers that launch the enable.

The clock stage keeps the method of release 2.0. Before the tree is built it
takes each SRAM gate's clock pin off the clock net, so that the tree builder
gives the gates no tree of their own, and places the gate at its SRAM's clock
pin. Synthesis keeps the RVT ICGx1 of the wrapper, which is weak for the SRAM's
25 fF clock pin, so the clock stage swaps it for an SLVT ICGx3 of the same
function. Once the tree stands, the gate is hung on a buffer of its own, which
starts at the gate and moves up the tree one level at a time, up to five
levels, to the level at which the SRAM's clock pin arrives nearest 40 ps ahead
of the mean at SS. One level is 10 to 25 ps, so the leads come out between
about 25 and 55 ps. The gate is kept out of repair (clock gates are not used by
repair, and the tap buffer sits on a clock net), so the lead that the clock
stage reports holds, and the clock reports of the later stages give each
SRAM's arrival against the mean. The lead only saves hold buffers on the SRAM
inputs, whose setup slack is large; those buffers are counted apart from those
of functional paths, as before.

Scan shift and read data
~~~~~~~~~~~~~~~~~~~~~~~~

In scan shift ``scan_en`` opens the SRAM gates through their test enable, like
every other gate. The SRAMs then see every shift edge with whatever ``ce_in``
and ``we_in`` the shifting flops give, as they did in releases 2.0 and 3.0,
whose SRAM clocks were never gated, and their contents are undefined after a
shift in both. This keeps one rule for every gate (the floorplan stage puts
each gate's test enable on ``scan_en``, and the floorplan check refuses any
other), and it leaves shift mode's timing as released. Holding the SRAM gates
closed in shift would need ``scan_en`` in each functional enable. In capture
(``scan_en`` low) the gates follow their functional enables.

An SRAM's read data changes only at a read edge. With the gate closed it holds
the last word read, as it did in releases 2.0 and 3.0 when ``ce_in`` was low,
and the design uses read data only in the cycle after the read (Memories). No
logic depends on ``rd_out`` in a cycle in which its gate is closed in
operation. After a scan shift, however, an SRAM's contents and read data are
undefined, and the registers that take read data (the scatter's output word ``data_q``,
the traceback's survivor word and the reorder's low and high words) capture
unknown values at the first capture edge. Pattern generation must treat the
SRAM outputs as unknown sources and mask those registers, as it had to in
releases 2.0 and 3.0.

Power and IR
~~~~~~~~~~~~

The saving is measured against the kit's SRAM view, which charges clock-pin
energy on every edge. A macro that spends little energy on an idle clock edge
would save less, so the SRAM figures stay estimates. The static IR drop is
analysed at the workload's power: sign-off adds the specification's 1.5 mW to
each SRAM's power from its view, so an SRAM draws at least 1.5 mW in the
analysis whatever its gate does. The gates lower the view's share, so the
drop near the banks should fall, but only by the part that rests on the view.

Baseline
~~~~~~~~

The baseline (run 50) is the gated RTL through the released floorplans, pin
plans, grids, spare grids and clock method of both parts, built to GDS, with
sign-off's power and IR checks alone. Access rates are taken from the
workload's activity, as the share of all cycles of the workload run (5,186
cycles, start and drain included) in which the SRAM's clock pin rises.

.. list-table::
   :header-rows: 1

   * - figure
     - wide part
     - tall part
     - release 3.0 (tall, run 49)
   * - accesses per cycle, IB0 to IB3 / SB0, SB1 / OB
     - 0.295 / 0.588 / 0.252
     - 0.295 / 0.588 / 0.252
     - 1 (free clock)
   * - SRAM power, mW: each IB / each SB / OB
     - 2.44 / 3.22 / 2.32
     - 2.44 / 3.22 / 2.32
     - 4.33 each
   * - SRAMs in all, mW
     - 18.51
     - 18.51
     - 30.32
   * - SRAM gates, mW
     - 0.039
     - 0.039
     - none
   * - power on the workload at SS, mW (goal 50.0)
     - 47.32
     - 47.33
     - 58.89
   * - enable setup slack at SS, worst gate
     - +245.3 ps (OB)
     - +335.0 ps (OB)
     - none
   * - enable hold slack at FF, worst gate
     - +114.2 ps (IB2)
     - +126.1 ps (IB1)
     - none
   * - SRAM leads at SS, router's extraction
     - 24.7 to 53.0 ps
     - 26.8 to 49.1 ps
     - 35.7 to 61.0 ps
   * - hold buffers: functional / SRAM inputs / scan hops
     - 632 / 106 / 466
     - 789 / 96 / 503
     - 696 / 69 / 534
   * - setup / hold by the router's extraction
     - +27.8 / +8.4 ps
     - +27.6 / +12.0 ps
     - +21.6 / +11.9 ps
   * - IR drop VDD / VSS at SS, slot-aligned bumps
     - not run
     - 1.46 / 1.27%
     - 1.85 / 1.69%

The saving that the measured rates give, 2.69 mW times the idle share summed
over the banks, is 11.81 mW, and the SRAMs fell by exactly that. The rates are
lower than planned because the workload run includes the start, in which the
banks are idle, and the drain. The wide part's worst hold endpoint, a west
input register, lost 6.1 ps from the global routes to the routed wires, and
its hold of +8.8 ps at sign-off missed the goal of 10 ps: the finishing stage
now mends hold at every endpoint below 11 ps by the router's extraction (run
51).

Latency
-------

A block leaves as 16 decision beats in consecutive cycles, each on both
decision ports in the same cycle. Its latency is counted in ``clk`` cycles from
the edge that accepts the west beat carrying the block's last sample (sample
96k+127, in beat 16k+21 of the stream) to the edges that launch its first and
its last decision beat. It grows with the backlog of the units and is bounded
as follows:

.. list-table::
   :header-rows: 1

   * - decision beat
     - bound
     - at 1.000 ns
   * - first
     - 1093 cycles
     - 1093.0 ns
   * - last
     - 1108 cycles
     - 1108.0 ns

The bound holds for every input pattern that the west port allows. Latencies
near it need full input banks, which a source reaches when it delivers more
than the 4.5 samples per cycle that the units decode, as it does with
``west_in_valid`` held high. A stall of the source only lowers the backlog. A
block whose unit is free and that has no earlier block waiting sends its first
beat 170 cycles (170.0 ns) after the completing beat, plus the arbitration
waits.

Every bench run measures the latency of every block, prints the largest
latency to a last beat as ``FIGURE latency_max_cycles`` and fails if a block
exceeds the bound.

Step 0 of block k comes once its unit has finished its earlier blocks and holds
the first two words of block k. A free unit gets there 14 cycles after the
completing beat, plus the waits for the bank and the read bus:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - wait
   * - capture the beat and pack the block's last word
     - 1
     -
   * - write the word into IB3
     - 1
     - up to 6 while units read that bank, each at most once in 20 cycles
   * - count the row and mark the block eligible
     - 2
     -
   * - grant word 0 on the scatter bus
     - 1
     - read-bus wait
   * - grant word 1, five cycles after word 0 at the earliest
     - 5
     - read-bus wait
   * - load word 1 and start step 0
     - 4
     -

A busy unit is limited by the input banks. The input stage offers ready only
while the banks have room for every word still in flight, so when the
completing beat of block k is accepted, every unit has fetched all its words up
to word 7 of block k-42 (the 512 words of the banks hold 42 2/3 blocks). Block
k-42 belongs to the unit of block k, which holds at most three words, so it has
decoded five of those eight words and started block k-42 at least 49 cycles
before the completing beat. It decodes blocks k-42 to k-6 back to back, seven
blocks of 128 cycles, and starts block k at most 7 x 128 - 49 = 847 cycles
after the completing beat. This takes the 128-cycle period of a busy unit from
the Throughput section, which the workload run measures. The scatter's
arbitration does not prove that period at a block boundary, where a unit that
holds word 15 and word 0 of its next block is not yet served first, so this
term rests on measurement; a slip of a few cycles at each of the seven
boundaries would add to the bound. A unit that was last free i blocks before block k
reaches it 14 + 32i cycles plus the waits after the completing beat, far below
847.

The stages from there to the ports are counted at their worst arbitration
positions:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - worst case
   * - start of block k in its unit
     - 847
     - busy unit
   * - 128 steps and the trellis pipeline, survivor word 15 written, job posted
     - 135
     - 133, and 2 while the other two units of the bank write first
   * - traceback queue
     - 67
     - 1, and a job of 33 cycles from each other unit of the bank ahead
   * - traceback of survivor words 15 to 2
     - 33
     - 14 reads, 12 cycles of unit writes into the bank (a word from each unit
       every 8 cycles, up to 2 cycles late) and 7 cycles waiting for OB at the
       ends of groups
   * - last group written into OB
     - 6
     - 3, and two OB reads and a write of the other engine first
   * - OB read into the beat window, output register, middle or east stage
       and port flop
     - 5
     -
   * - first decision beat
     - 1093
     -
   * - last decision beat
     - 1108
     - 15 beats later

The output stage sends blocks in stream order, so a block can also wait for the
block before it. A block takes exactly 16 cycles at the ports, and its
completing beat is accepted at least 16 cycles after that of the block before.
If block k waits for block k-1, its first beat follows 16 cycles after that of
block k-1, so its latency is at most the latency of block k-1. The bound
therefore covers this wait without a stage of its own.
