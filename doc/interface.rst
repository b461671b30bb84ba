Interface
=========

This page lists what you see at the block's ports and registers. The function
behind them is in :doc:`spec`.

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
     - core clock, 1.111 ns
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
     - input beat valid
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
largest delay of its decisions. The Latency section of :doc:`spec` gives the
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
     - read only
     - bit 0 ``idle``, bit 1 ``running`` (the synchronized acknowledge of the
       core), bits 11:8 NUM_UNITS; writes are ignored with OKAY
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
bits [7:0] and E[3] in bits [31:24]. CTRL resets to 0. The table entries have no
reset: they keep their values through an AHB reset, except that a table write
cut by the reset can leave its bytes undefined, and they are undefined after
power-up and scan. You must write every entry after power-up, scan or an AHB
reset, before the next enable; otherwise only the decided symbols are
undefined. Every access of
8, 16 or 32 bits that is naturally aligned is allowed; a table write changes
only the bytes that it addresses.

An OKAY response has no wait state. An ERROR response takes two cycles
(``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then both 1) and changes nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - table write while ``STATUS.idle`` is 0
     - ERROR, the table is unchanged
   * - table read at any time, also while the core copies the tables
     - OKAY with the register contents, which are static while busy
   * - access to 0x08 to 0x0F or 0x40 to 0xFF
     - ERROR
   * - ``ahb_hsize`` above 2, or an address not aligned to the size
     - ERROR
   * - write to STATUS
     - OKAY, ignored
   * - ``CTRL.enable`` written 1 while busy from an earlier stream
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
       then decoded: a CTRL write is performed, a read of CTRL returns 0, a
       table write gets ERROR while the core has not yet dropped its
       acknowledge and is performed once it has; from the third cycle on,
       accesses behave as usual
   * - ``west_in_valid`` high in the first cycle after ``rst_n`` rises
     - not accepted; ``west_in_ready`` rises only after the tables have been
       copied
   * - ``rst_n`` asserted in mid-traffic
     - from the second ``clk`` edge after ``rst_n`` is sampled low,
       ``west_in_ready`` and both decision valids are 0; every sample and block
       in flight is dropped; with enable still 1 a new stream starts after the
       reset
   * - ``hresetn`` asserted in mid-traffic
     - CTRL reads 0 and the tables keep their contents; the core drains the
       complete blocks as after a disable; ``STATUS.idle`` becomes 1 only
       after that
