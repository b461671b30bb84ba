Interface
=========

This page lists what you see at the block's ports and registers. The function
behind them is in `spec <spec.rst>`__.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.000 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 4 ``clk`` cycles
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 4.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - asynchronous assertion, release synchronous to ``hclk``
     - AHB reset, active low, at least 4 ``hclk`` cycles
   * - ``west_in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid. Valid and data may change in any cycle, and a beat
       transfers only at an edge where ready is 1.
   * - ``west_in_data``
     - in
     - 48
     - ``clk``
     - six samples, sample 0 (oldest) in bits [7:0]
   * - ``west_in_ready``
     - out
     - 1
     - ``clk``
     - a beat transfers at a rising edge where valid and ready are both 1
   * - ``west_dec_valid``
     - out
     - 1
     - ``clk``
     - decision beat valid
   * - ``west_dec_data``
     - out
     - 12
     - ``clk``
     - six symbols, symbol 0 (oldest) in bits [1:0]
   * - ``east_dec_valid``
     - out
     - 1
     - ``clk``
     - the same beat as ``west_dec_valid``, in the same cycle
   * - ``east_dec_data``
     - out
     - 12
     - ``clk``
     - the same symbols as ``west_dec_data``
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - ``hclk``
     - byte address in the block's 256-byte window
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 0 byte, 1 halfword, 2 word
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has completed
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 0 extends the data phase; 1 from the third ``hclk`` edge at which
       ``hresetn`` is low
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - scan chain outputs

HBURST, HPROT and HMASTLOCK are not ports, because the slave does not use them.
Upper address bits are decoded outside the block into ``ahb_hsel``.

The decision ports have no ready. Decision data is undefined while its valid is
0.

The 16 decision beats of a block come in consecutive cycles. Their latency,
counted from the west beat that carries the block's last sample, grows with the
backlog in the input banks and is bounded for every input pattern that the west
port allows. It is shortest when each block finds its unit free, and it
approaches the bound only while the banks are full, as with ``west_in_valid``
held high. An adaptation loop fed from ``west_dec_*`` can use the bound as the
largest delay of its decisions. The Latency section of `spec <spec.rst>`__ gives the
bound and its derivation.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - offset
     - name
     - access
     - content
   * - 0x00
     - CTRL
     - read/write
     - bit 0 ``enable``; other bits read 0 and ignore writes
   * - 0x04
     - STATUS
     - read, bit 3 write 1 to clear
     - bit 0 ``idle``, bit 1 ``running`` (the synchronized acknowledge of the
       core), bit 2 ``loaded`` (every table entry written since the AHB
       reset), bit 3 ``error`` (an ERROR response was given since the flag
       was last cleared), bits 11:8 NUM_UNITS; every other bit reads 0, and
       writes leave every bit but ``error`` unchanged. Every bit reads as it
       stands in the read's data phase. Just after an ``rst_n`` that meets the
       end of a handshake, ``running`` can read 1 while ``idle`` reads 1. The
       core takes no sample, and a table write cannot meet that copy.
   * - 0x10 to 0x1F
     - E
     - read/write
     - E[i] at byte 0x10 + i
   * - 0x20 to 0x2F
     - F1
     - read/write
     - F1[i] at byte 0x20 + i
   * - 0x30 to 0x3F
     - F2
     - read/write
     - F2[i] at byte 0x30 + i

Table bytes are little-endian within a word, so the word at 0x10 holds E[0] in
bits [7:0] and E[3] in bits [31:24]. CTRL resets to 0. Every access of 8, 16 or
32 bits that is naturally aligned is allowed; a table write changes only the
bytes that it addresses.

The table entries have no reset: they keep their values through an AHB reset,
except that a table write cut by the reset can leave its bytes undefined, and
they are undefined after power-up and scan. Each entry therefore has a loaded
flag, which the AHB reset clears. An OKAY table write sets the flag of every
entry whose byte it writes (one for a byte, two for a halfword, four for a
word), and a write refused with ERROR sets none. ``STATUS.loaded`` is 1 when
all 48 flags are set. A table write that completes at the first edge of the
internal reset changes its bytes but leaves their flags clear.

A write of 1 to ``CTRL.enable`` while ``STATUS.loaded`` is 0 is refused with
ERROR and leaves CTRL unchanged, so the block never decides from tables that
were not written since the AHB reset. A write of 0 to ``CTRL.enable`` is always
performed. The flags are not defined before the first AHB reset after power-up
or scan, so you must apply ``hresetn`` after either one before you load the
tables (see `integration <integration.rst>`__ for the sequence).

An OKAY response has no wait state, with two exceptions. A transfer whose
address phase is sampled in the last two cycles of an AHB reset is held until
the reset ends (see `spec <spec.rst>`__, Resets). A write of 8, 16 or 32 bits that
includes byte 0x00 (CTRL bit 0) and whose address phase finds
``STATUS.loaded`` at 0 gets one wait state, because its data is needed to judge
it. In that wait state the block reads ``ahb_hwdata[0]`` and ``loaded``. It
then ends with OKAY if the write clears enable or if ``loaded`` has become 1,
and with ERROR otherwise. A table write whose data phase ends at the CTRL
write's address phase has set its flags by then, so the last table write and
the enabling CTRL write may come back to back. An ERROR response takes two
cycles (``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then both 1) and changes
nothing but ``STATUS.error``. A transfer with ``ahb_hsize`` above 2 gets ERROR
without a wait state, whatever ``loaded`` is. From the first AHB reset on,
``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 in every cycle in which the block
owns no data phase, which covers another slave's data phase as well as IDLE
and BUSY transfers.

``STATUS.error`` tells you that the block has refused an access since you
last cleared the flag, so a driver can check a whole sequence of writes with
one read at its end. Every ERROR response sets it, whatever its cause, at the
edge that starts the response's first cycle. A write to STATUS whose data
phase writes byte 0x04 (a byte write to 0x04, a halfword write to 0x04 or a
word write) with ``ahb_hwdata[3]`` at 1 clears it at the edge that ends its
data phase. A write with ``ahb_hwdata[3]`` at 0, and a byte write to 0x05 to
0x07 or a halfword write to 0x06, leaves it as it is. An aligned write to
STATUS of at most 32 bits completes with OKAY and no wait state, unless it is
held by the AHB reset; an unaligned one, or one with ``ahb_hsize`` above 2,
gets ERROR and sets the flag like any other. If the transfer after a clearing
write gets ERROR without a wait state, the set and the clear fall on the same
edge and the flag stays set, so no error is lost. A refused enable after a
clearing write sets the flag at the end of its wait state, so the flag is 0
during the wait state and 1 after it. The AHB reset clears the flag at every
edge at which the internal reset is asserted, over a set and a clear at the
same edge. The flag is undefined after power-up and after scan until the first
AHB reset. A STATUS read returns the flag as it stands in the read's data
phase, so a read whose address phase is the second cycle of an ERROR response
returns ``error`` at 1. The block decodes ``ahb_haddr[7:0]`` only, since the
address bits above are decoded outside into ``ahb_hsel``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - table write while ``STATUS.idle`` is 0
     - ERROR, the table and the loaded flags are unchanged
   * - ``CTRL.enable`` written 1 while ``STATUS.loaded`` is 0
     - one wait state, then ERROR; CTRL is unchanged and no request is
       raised
   * - ``CTRL.enable`` written 0 while ``STATUS.loaded`` is 0
     - one wait state, then OKAY; CTRL is written
   * - last missing table entry written, and ``CTRL.enable`` written 1 in the
       next transfer (back to back)
     - the table write completes with OKAY and sets ``loaded``; the CTRL write
       gets one wait state and completes with OKAY, and enable is set
   * - ``CTRL.enable`` written 1 while ``STATUS.loaded`` is 1
     - OKAY without wait state, as in release 1.0
   * - table read at any time, also while the core copies the tables
     - OKAY with the register contents, which are static while busy
   * - read right after a write of the same register or table word
     - returns the written value
   * - access to 0x08 to 0x0F or 0x40 to 0xFF
     - ERROR
   * - ``ahb_hsize`` above 2, or an address not aligned to the size
     - ERROR
   * - write to STATUS
     - OKAY without wait state; bits other than ``error`` are unchanged
   * - ERROR response for an unmapped or unaligned address, ``ahb_hsize``
       above 2, a table write while busy, a refused enable, or a transfer
       held by the AHB reset and refused once the reset has ended
     - ``STATUS.error`` is set at the edge that starts the first cycle of the
       response, for a refused enable at the end of its wait state and for a
       held transfer at the first edge after the reset
   * - STATUS read whose address phase is the second cycle of an ERROR
       response
     - OKAY, ``error`` reads 1
   * - byte write to 0x04, halfword write to 0x04 or word write to 0x04,
       with ``ahb_hwdata[3]`` at 1
     - OKAY, ``STATUS.error`` is cleared at the end of the data phase
   * - the same write with ``ahb_hwdata[3]`` at 0, or a byte write to 0x05 to
       0x07, or a halfword write to 0x06
     - OKAY, ``STATUS.error`` is unchanged
   * - halfword write to 0x05 or 0x07, or a write with ``ahb_hsize`` above 2,
       to STATUS
     - ERROR, ``STATUS.error`` is set, whatever ``ahb_hwdata[3]`` is
   * - clearing write to STATUS followed at once by a transfer that gets
       ERROR without a wait state (its address phase is the clearing write's
       data phase)
     - the set wins, ``STATUS.error`` is 1 after that edge
   * - clearing write to STATUS followed at once by a refused enable
     - ``STATUS.error`` is 0 after the clearing write's data phase, during the
       enable's wait state, and 1 from the end of the wait state
   * - ERROR response that ends at the first edge of the internal AHB reset
       (a refused enable whose address phase is sampled at the last edge
       before ``hresetn`` is sampled low)
     - the response completes, and the reset clears ``STATUS.error`` at that
       edge, so it reads 0 after the reset
   * - ``hresetn`` asserted in mid-traffic with ``STATUS.error`` at 1
     - ``STATUS.error`` is 0 at the first edge of the internal reset and reads
       0 from the first access after the reset, unless that access itself
       gets ERROR
   * - ``CTRL.enable`` written 1 while busy from an earlier stream, with
       ``STATUS.loaded`` at 1 (with ``loaded`` at 0 the row above applies)
     - the request waits until the core has drained and dropped its
       acknowledge; ``STATUS.idle`` stays 0 meanwhile
   * - ``CTRL.enable`` cleared during the table copy
     - the core abandons the copy and drops its acknowledge; no sample is
       accepted
   * - enable set, cleared and a table write in consecutive transfers
     - the table write gets ERROR, because busy stays 1 until the handshake has
       completed
   * - access whose address phase is sampled in the first or second cycle
       after ``hresetn`` rises, while the internal reset is still asserted
     - held with ``ahb_hreadyout`` at 0 until the internal reset has ended,
       then decoded: the reset has cleared every loaded flag, so a CTRL write
       of enable 1 gets ERROR and one of enable 0 is performed; a read of CTRL
       returns 0; a table write gets ERROR while the core has not yet dropped
       its acknowledge, and is performed and sets its flags once it has; from
       the third cycle on, accesses behave as usual
   * - ``west_in_valid`` high in the first cycle after ``rst_n`` rises
     - not accepted; ``west_in_ready`` rises only after the tables have been
       copied
   * - ``rst_n`` asserted in mid-traffic
     - from the first ``clk`` edge after the edge that samples ``rst_n``
       low, ``west_in_ready`` and both decision valids are 0; every sample and block
       in flight is dropped; with enable still 1 a new stream starts after the
       reset
   * - ``hresetn`` asserted in mid-traffic
     - CTRL reads 0, ``STATUS.loaded`` and ``STATUS.error`` read 0 and the
       tables keep their
       contents; the core drains the complete blocks as after a disable;
       ``STATUS.idle`` becomes 1 only after that; enable is refused until all
       48 entries have been written again
